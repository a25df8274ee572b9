// Two-flop synchronizer for one level or toggle signal.
module sync_bit (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg first;
  reg second;

  always @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule
