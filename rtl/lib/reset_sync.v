// Reset synchronizer: asserts at once, releases after two clock edges.
module reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_out_n
);

  reg first;
  reg second;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan controls the reset from the pin
  assign reset_out_n = test_mode ? reset_in_n : second;

endmodule
