// Single-port 256x32 RAM behind the fakeram7_256x32 macro.
module ram_256x32 (
  input  wire              clk,
  input  wire              enable,
  input  wire              write,
  input  wire [7:0]        address,
  input  wire [31:0]       wdata,
  output wire [31:0]       rdata
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
