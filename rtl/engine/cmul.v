// Complex multiply by cos - j sin in four pipeline stages.
module cmul #(
  parameter SATURATE = 0
) (
  input  wire        clk,
  input  wire        enable,
  input  wire [15:0] x_re,
  input  wire [15:0] x_im,
  input  wire [15:0] cos_value,
  input  wire [15:0] sin_value,
  output wire [15:0] y_re,
  output wire [15:0] y_im
);

  // Every product is split at the coefficient's byte boundary into two 16x8
  // partial products, and every sum stays in carry-save form until stage 3, so
  // no stage holds more than four full-adder levels or one carry chain.

  // 3:2 COMPRESSION
  // Returns {carry, sum}.
  function [65:0] compress;
    input [32:0] a;
    input [32:0] b;
    input [32:0] c;
    begin
      compress[32:0] = a ^ b ^ c;
      compress[65:33] = {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0};
    end
  endfunction

  // Nine rows down to two in four levels.
  function [65:0] reduce;
    input [296:0] rows;
    reg [65:0] level1a;
    reg [65:0] level1b;
    reg [65:0] level1c;
    reg [65:0] level2a;
    reg [65:0] level2b;
    reg [65:0] level3;
    begin
      level1a = compress(rows[32:0], rows[65:33], rows[98:66]);
      level1b = compress(rows[131:99], rows[164:132], rows[197:165]);
      level1c = compress(rows[230:198], rows[263:231], rows[296:264]);
      level2a = compress(level1a[32:0], level1a[65:33], level1b[32:0]);
      level2b = compress(level1b[65:33], level1c[32:0], level1c[65:33]);
      level3 = compress(level2a[32:0], level2a[65:33], level2b[32:0]);
      reduce = compress(level3[32:0], level3[65:33], level2b[65:33]);
    end
  endfunction

  // PARTIAL PRODUCT ROWS
  // Row i stands for x * digit[i] * 2^i as the unsigned pattern x + 2^15 with
  // the sign bit inverted, so the rows add up to the partial product plus
  // 255 * 2^15. A signed digit negates its top row: inverted bits, an inverted
  // sign and a one in the ninth row.
  function [296:0] partial_rows;
    input [15:0] x;
    input [7:0]  digit;
    input        signed_digit;
    integer      i;
    reg [15:0]   row;
    begin
      partial_rows = 297'd0;
      for (i = 0; i < 8; i = i + 1) begin
        if (signed_digit && i == 7)
          row = {~(digit[i] & ~x[15]), ~x[14:0] & {15{digit[i]}}};
        else
          row = {~(digit[i] & x[15]), x[14:0] & {15{digit[i]}}};
        partial_rows[i * 33 +: 33] = {17'd0, row} << i;
      end
      if (signed_digit)
        partial_rows[264 +: 33] = {25'd0, digit[7], 7'd0};
    end
  endfunction

  // STAGE 1: PARTIAL PRODUCTS
  wire [65:0] re_cos_high_pair = reduce(partial_rows(x_re, cos_value[15:8], 1'b1));
  wire [65:0] re_cos_low_pair = reduce(partial_rows(x_re, cos_value[7:0], 1'b0));
  wire [65:0] im_sin_high_pair = reduce(partial_rows(x_im, sin_value[15:8], 1'b1));
  wire [65:0] im_sin_low_pair = reduce(partial_rows(x_im, sin_value[7:0], 1'b0));
  wire [65:0] im_cos_high_pair = reduce(partial_rows(x_im, cos_value[15:8], 1'b1));
  wire [65:0] im_cos_low_pair = reduce(partial_rows(x_im, cos_value[7:0], 1'b0));
  wire [65:0] re_sin_high_pair = reduce(partial_rows(x_re, sin_value[15:8], 1'b1));
  wire [65:0] re_sin_low_pair = reduce(partial_rows(x_re, sin_value[7:0], 1'b0));

  // The rows are non-negative and add up to less than 2^24, so 24 bits of
  // each carry-save pair hold the sum exactly.
  reg [47:0] re_cos_high;
  reg [47:0] re_cos_low;
  reg [47:0] im_sin_high;
  reg [47:0] im_sin_low;
  reg [47:0] im_cos_high;
  reg [47:0] im_cos_low;
  reg [47:0] re_sin_high;
  reg [47:0] re_sin_low;

  always @(posedge clk) begin
    if (enable) begin
      re_cos_high <= {re_cos_high_pair[56:33], re_cos_high_pair[23:0]};
      re_cos_low <= {re_cos_low_pair[56:33], re_cos_low_pair[23:0]};
      im_sin_high <= {im_sin_high_pair[56:33], im_sin_high_pair[23:0]};
      im_sin_low <= {im_sin_low_pair[56:33], im_sin_low_pair[23:0]};
      im_cos_high <= {im_cos_high_pair[56:33], im_cos_high_pair[23:0]};
      im_cos_low <= {im_cos_low_pair[56:33], im_cos_low_pair[23:0]};
      re_sin_high <= {re_sin_high_pair[56:33], re_sin_high_pair[23:0]};
      re_sin_low <= {re_sin_low_pair[56:33], re_sin_low_pair[23:0]};
    end
  end

  // STAGE 2: COMPLEX SUM
  // From here on the arithmetic is modulo 2^33. The real part takes back the
  // four offsets of 255 * 2^15 at their weights. In the imaginary part the
  // offsets cancel, and each subtracted row is inverted with a one added.
  localparam [32:0] RE_OFFSET = 33'h1_0001_0000;  // -(2 * 257 * 255 * 2^15) mod 2^33
  localparam [32:0] IM_OFFSET = 33'd4;

  wire [296:0] re_rows = {
    RE_OFFSET,
    {1'b0, im_sin_high[47:24], 8'd0},
    {1'b0, im_sin_high[23:0], 8'd0},
    {9'd0, im_sin_low[47:24]},
    {9'd0, im_sin_low[23:0]},
    {1'b0, re_cos_high[47:24], 8'd0},
    {1'b0, re_cos_high[23:0], 8'd0},
    {9'd0, re_cos_low[47:24]},
    {9'd0, re_cos_low[23:0]}
  };

  wire [296:0] im_rows = {
    IM_OFFSET,
    ~{1'b0, re_sin_high[47:24], 8'd0},
    ~{1'b0, re_sin_high[23:0], 8'd0},
    ~{9'd0, re_sin_low[47:24]},
    ~{9'd0, re_sin_low[23:0]},
    {1'b0, im_cos_high[47:24], 8'd0},
    {1'b0, im_cos_high[23:0], 8'd0},
    {9'd0, im_cos_low[47:24]},
    {9'd0, im_cos_low[23:0]}
  };

  wire [65:0] re_pair = reduce(re_rows);
  wire [65:0] im_pair = reduce(im_rows);

  reg [65:0] re_sum_pair;
  reg [65:0] im_sum_pair;

  always @(posedge clk) begin
    if (enable) begin
      re_sum_pair <= re_pair;
      im_sum_pair <= im_pair;
    end
  end

  // STAGE 3: CARRY PROPAGATION
  // Bits below 14 cannot change (sum + 2^14) >> 15 and are not kept.
  wire [32:0] re_sum = re_sum_pair[32:0] + re_sum_pair[65:33];
  wire [32:0] im_sum = im_sum_pair[32:0] + im_sum_pair[65:33];

  reg signed [18:0] re_scaled;
  reg signed [18:0] im_scaled;

  always @(posedge clk) begin
    if (enable) begin
      re_scaled <= re_sum[32:14];
      im_scaled <= im_sum[32:14];
    end
  end

  // STAGE 4: ROUNDING
  wire signed [19:0] re_plus_half = re_scaled + 20'sd1;
  wire signed [19:0] im_plus_half = im_scaled + 20'sd1;
  wire signed [18:0] re_rounded = re_plus_half[19:1];
  wire signed [18:0] im_rounded = im_plus_half[19:1];

  reg [15:0] re_result;
  reg [15:0] im_result;

  generate
    if (SATURATE != 0) begin : g_saturate
      wire re_high = re_rounded > 19'sd32767;
      wire re_low = re_rounded < -19'sd32768;
      wire im_high = im_rounded > 19'sd32767;
      wire im_low = im_rounded < -19'sd32768;

      always @(posedge clk) begin
        if (enable) begin
          if (re_high)
            re_result <= 16'h7fff;
          else if (re_low)
            re_result <= 16'h8000;
          else
            re_result <= re_rounded[15:0];
          if (im_high)
            im_result <= 16'h7fff;
          else if (im_low)
            im_result <= 16'h8000;
          else
            im_result <= im_rounded[15:0];
        end
      end
    end else begin : g_truncate
      always @(posedge clk) begin
        if (enable) begin
          re_result <= re_rounded[15:0];
          im_result <= im_rounded[15:0];
        end
      end
    end
  endgenerate

  assign y_re = re_result;
  assign y_im = im_result;

endmodule
