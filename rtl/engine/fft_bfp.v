// Block floating point: the shift of each pass and the exponent of the symbol.
module fft_bfp (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        start,
  input  wire [3:0]  load_range,
  input  wire        pass_begin,
  input  wire        radix2,
  input  wire        range_valid,
  input  wire [14:0] result_range,
  output reg  [1:0]  shift,
  output reg  [4:0]  exponent
);

  // SHIFT SELECTION
  // max(0, g - 12) for the radix-4 passes and max(0, g - 14) for the radix-2 pass.
  reg [14:0] range_bits;

  wire [1:0] first_shift = load_range[3] & load_range[2] ? load_range[1:0] : 2'd0;
  wire [1:0] radix4_shift = range_bits[14] ? 2'd3 : range_bits[13] ? 2'd2 : range_bits[12] ? 2'd1 : 2'd0;
  wire [1:0] radix2_shift = {1'b0, range_bits[14]};
  wire [1:0] next_shift = radix2 ? radix2_shift : radix4_shift;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      shift <= 2'd0;
      exponent <= 5'd0;
      range_bits <= 15'd0;
    end else if (start) begin
      shift <= first_shift;
      exponent <= {3'd0, first_shift};
      range_bits <= 15'd0;
    end else if (pass_begin) begin
      shift <= next_shift;
      exponent <= exponent + {3'd0, next_shift};
      range_bits <= 15'd0;
    end else if (range_valid) begin
      range_bits <= range_bits | result_range;
    end
  end

endmodule
