// Single-port 128x64 RAM behind the fakeram7_128x64 macro.
module ram_128x64 (
  input  wire              clk,
  input  wire              enable,
  input  wire              write,
  input  wire [6:0]        address,
  input  wire [63:0]       wdata,
  output wire [63:0]       rdata
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
