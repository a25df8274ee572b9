// Single-port 256x64 RAM behind the fakeram_256x64 macro.
module ram_256x64 (
  input  wire              clk,
  input  wire              enable,
  input  wire              write,
  input  wire [7:0]        address,
  input  wire [63:0]       wdata,
  output wire [63:0]       rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
