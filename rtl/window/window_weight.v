// Roll-off weighting of one sample part, b + ((h - b) * w + 2^14) >> 15 saturated, in carry-save form.
module window_weight (
  input  wire        clk,
  input  wire [16:0] difference,        // h - b
  input  wire [15:0] weight,
  input  wire [15:0] body,
  output reg  [15:0] result
);

  // The whole result is one sum T = b * 2^15 + (h - b) * w + 2^14, kept in
  // carry-save form until stage 3, so that no stage holds more than four
  // full-adder levels or one 15-bit carry chain. A zero weight gives b.

  // Returns {carry, sum} of three rows, modulo 2^35.
  function [69:0] compress;
    input [34:0] a;
    input [34:0] b;
    input [34:0] c;
    begin
      compress[34:0] = a ^ b ^ c;
      compress[69:35] = {(a[33:0] & b[33:0]) | (a[33:0] & c[33:0]) | (b[33:0] & c[33:0]), 1'b0};
    end
  endfunction

  // Row i stands for (h - b) * w[i] + 2^16 as an unsigned 17-bit pattern: the
  // difference with its sign bit inverted, or 2^16 alone for a clear bit.
  function [34:0] row;
    input [16:0] value;
    input        bit_set;
    input integer shift;
    begin
      row = {18'd0, ~(bit_set & value[16]), value[15:0] & {16{bit_set}}} << shift;
    end
  endfunction

  // The sixteen rows carry 2^16 * (2^16 - 1) and the body row carries 2^30
  // on top of T, so the constant row takes them back and adds the 2^14.
  localparam [34:0] OFFSET = 35'h6_c001_4000;

  // STAGE 1: TWO GROUPS OF ROWS
  // Weight bits 0 to 7 form one group. Bits 8 to 15 and the body, shifted
  // down by eight, form the other.
  wire [34:0] body_row = {19'd0, ~body[15], body[14:0]} << 7;

  wire [559:0] rows;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : gen_row
      assign rows[i*35 +: 35] = row(difference, weight[i], i % 8);
    end
  endgenerate

  wire [69:0] low_a = compress(rows[0*35 +: 35], rows[1*35 +: 35], rows[2*35 +: 35]);
  wire [69:0] low_b = compress(rows[3*35 +: 35], rows[4*35 +: 35], rows[5*35 +: 35]);
  wire [69:0] low_c = compress(low_a[34:0], low_a[69:35], low_b[34:0]);
  wire [69:0] low_d = compress(low_b[69:35], rows[6*35 +: 35], rows[7*35 +: 35]);
  wire [69:0] low_e = compress(low_c[34:0], low_c[69:35], low_d[34:0]);
  wire [69:0] low_f = compress(low_e[34:0], low_e[69:35], low_d[69:35]);

  wire [69:0] high_a = compress(rows[8*35 +: 35], rows[9*35 +: 35], rows[10*35 +: 35]);
  wire [69:0] high_b = compress(rows[11*35 +: 35], rows[12*35 +: 35], rows[13*35 +: 35]);
  wire [69:0] high_c = compress(rows[14*35 +: 35], rows[15*35 +: 35], body_row);
  wire [69:0] high_d = compress(high_a[34:0], high_a[69:35], high_b[34:0]);
  wire [69:0] high_e = compress(high_b[69:35], high_c[34:0], high_c[69:35]);
  wire [69:0] high_f = compress(high_d[34:0], high_d[69:35], high_e[34:0]);
  wire [69:0] high_g = compress(high_f[34:0], high_f[69:35], high_e[69:35]);

  // Both groups are non-negative and below 2^25 and 2^26, so those widths
  // hold each half of their carry-save pairs exactly.
  reg [24:0] low_sum;
  reg [24:0] low_carry;
  reg [25:0] high_sum;
  reg [25:0] high_carry;

  always @(posedge clk) begin
    low_sum <= low_f[24:0];
    low_carry <= low_f[59:35];
    high_sum <= high_g[25:0];
    high_carry <= high_g[60:35];
  end

  // STAGE 2: ONE CARRY-SAVE PAIR
  wire [69:0] total_a = compress({10'd0, low_sum}, {10'd0, low_carry}, {1'd0, high_sum, 8'd0});
  wire [69:0] total_b = compress(total_a[34:0], total_a[69:35], {1'd0, high_carry, 8'd0});
  wire [69:0] total_c = compress(total_b[34:0], total_b[69:35], OFFSET);

  reg [34:0] total_sum;
  reg [34:0] total_carry;

  always @(posedge clk) begin
    total_sum <= total_c[34:0];
    total_carry <= total_c[69:35];
  end

  // STAGE 3: CARRY SELECT
  // Only T[34:15] is kept. The 15-bit carry selects between the two sums of
  // bits 24 to 15, whose carry then selects between those of bits 34 to 25.
  wire [15:0] low_add = {1'b0, total_sum[14:0]} + {1'b0, total_carry[14:0]};
  wire [10:0] middle_add = {1'b0, total_sum[24:15]} + {1'b0, total_carry[24:15]};
  wire [10:0] middle_add_one = {1'b0, total_sum[24:15]} + {1'b0, total_carry[24:15]} + 11'd1;
  wire [9:0]  top_add = total_sum[34:25] + total_carry[34:25];
  wire [9:0]  top_add_one = total_sum[34:25] + total_carry[34:25] + 10'd1;
  wire [10:0] middle = low_add[15] ? middle_add_one : middle_add;
  wire [9:0]  top = middle[10] ? top_add_one : top_add;

  reg [19:0] scaled;                    // T >> 15

  always @(posedge clk)
    scaled <= {top, middle[9:0]};

  // STAGE 4: SATURATION
  wire above = ~scaled[19] & (scaled[18:15] != 4'h0);
  wire below = scaled[19] & (scaled[18:15] != 4'hf);

  always @(posedge clk)
    result <= above ? 16'h7fff : (below ? 16'h8000 : scaled[15:0]);

endmodule
