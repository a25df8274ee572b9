// Butterfly datapath: pair split, adds, shift, twiddle multiplies and pair join.
module fft_bfly #(
  parameter NUM_CMUL = 3
) (
  input  wire                   clk,
  input  wire                   radix2,
  input  wire [3:0]             write_radix2,  // copies of radix2, one for each word written back
  input  wire [1:0]             shift,
  input  wire                   split_high,  // second butterfly of the pair
  input  wire [1:0]             lane_step,   // multiplier schedule step with two multipliers
  input  wire [255:0]           read_words,
  input  wire [NUM_CMUL*16-1:0] cos_value,
  input  wire [NUM_CMUL*16-1:0] sin_value,
  output wire [255:0]           write_words,
  output wire [14:0]            result_range
);

  // PAIR SPLIT
  // The first butterfly of the pair takes the low halves of the four words,
  // the second the high halves. The crossbar has regrouped a radix-2 slot so
  // that the same split holds.
  wire [31:0] input0 = split_high ? read_words[63:32] : read_words[31:0];
  wire [31:0] input1 = split_high ? read_words[127:96] : read_words[95:64];
  wire [31:0] input2 = split_high ? read_words[191:160] : read_words[159:128];
  wire [31:0] input3 = split_high ? read_words[255:224] : read_words[223:192];

  wire signed [15:0] a0_re = input0[15:0];
  wire signed [15:0] a0_im = input0[31:16];
  wire signed [15:0] a1_re = input1[15:0];
  wire signed [15:0] a1_im = input1[31:16];
  wire signed [15:0] a2_re = input2[15:0];
  wire signed [15:0] a2_im = input2[31:16];
  wire signed [15:0] a3_re = input3[15:0];
  wire signed [15:0] a3_im = input3[31:16];

  // FIRST ADDS
  // Half of the last place that the shift keeps is added to the first
  // operand of each second add, which makes the shift below rnd(b, s).
  // In radix 2, t2 and t3 are first operands too.
  wire [2:0] round_value = shift == 2'd0 ? 3'd0 : shift == 2'd1 ? 3'd1 : shift == 2'd2 ? 3'd2 : 3'd4;
  wire signed [17:0] round_first = {15'd0, round_value};
  wire signed [17:0] round_second = radix2 ? round_first : 18'sd0;

  reg signed [17:0] t0_re;
  reg signed [17:0] t0_im;
  reg signed [17:0] t1_re;
  reg signed [17:0] t1_im;
  reg signed [17:0] t2_re;
  reg signed [17:0] t2_im;
  reg signed [17:0] t3_re;
  reg signed [17:0] t3_im;

  always @(posedge clk) begin
    t0_re <= a0_re + a2_re + round_first;
    t0_im <= a0_im + a2_im + round_first;
    t1_re <= a0_re - a2_re + round_first;
    t1_im <= a0_im - a2_im + round_first;
    t2_re <= a1_re + a3_re + round_second;
    t2_im <= a1_im + a3_im + round_second;
    t3_re <= a1_re - a3_re + round_second;
    t3_im <= a1_im - a3_im + round_second;
  end

  // SECOND ADDS
  // Radix 2 stops after the first adds, so the second operands are zero and
  // legs 2 and 3 take t2 and t3.
  wire signed [17:0] first2_re = radix2 ? t2_re : t0_re;
  wire signed [17:0] first2_im = radix2 ? t2_im : t0_im;
  wire signed [17:0] first3_re = radix2 ? t3_re : t1_re;
  wire signed [17:0] first3_im = radix2 ? t3_im : t1_im;
  wire signed [17:0] second2_re = radix2 ? 18'sd0 : t2_re;
  wire signed [17:0] second2_im = radix2 ? 18'sd0 : t2_im;
  wire signed [17:0] second3_re = radix2 ? 18'sd0 : t3_re;
  wire signed [17:0] second3_im = radix2 ? 18'sd0 : t3_im;

  reg signed [18:0] b0_re;
  reg signed [18:0] b0_im;
  reg signed [18:0] b1_re;
  reg signed [18:0] b1_im;
  reg signed [18:0] b2_re;
  reg signed [18:0] b2_im;
  reg signed [18:0] b3_re;
  reg signed [18:0] b3_im;

  always @(posedge clk) begin
    b0_re <= t0_re + second2_re;
    b0_im <= t0_im + second2_im;
    b1_re <= t1_re + second3_im;
    b1_im <= t1_im - second3_re;
    b2_re <= first2_re - second2_re;
    b2_im <= first2_im - second2_im;
    b3_re <= first3_re - second3_im;
    b3_im <= first3_im + second3_re;
  end

  // SHIFT
  function [15:0] scale;
    input signed [18:0] value;
    input [1:0] amount;
    reg signed [18:0] shifted;
    begin
      shifted = value >>> amount;
      scale = shifted[15:0];
    end
  endfunction

  wire [31:0] c0 = {scale(b0_im, shift), scale(b0_re, shift)};
  wire [31:0] c1 = {scale(b1_im, shift), scale(b1_re, shift)};
  wire [31:0] c2 = {scale(b2_im, shift), scale(b2_re, shift)};
  wire [31:0] c3 = {scale(b3_im, shift), scale(b3_re, shift)};

  // MULTIPLIER LANES
  // lanes holds the multiplier inputs, lane k at [32*k +: 32]. With two
  // multipliers the six legs of a pair take three steps: (A1, A2), (A3, B1), (B2, B3).
  reg  [31:0]            leg0;
  reg  [31:0]            spare;  // c3 of the last cycle, A3 for step 1 and radix-2 word 1
  reg  [NUM_CMUL*32-1:0] lanes;

  always @(posedge clk) begin
    leg0 <= c0;
    spare <= c3;
  end

  generate
    if (NUM_CMUL == 2) begin : g_two
      always @(posedge clk) begin
        case (radix2 ? 2'd0 : lane_step)
          2'd1: lanes <= {c1, spare};
          2'd2: lanes <= {c3, c2};
          default: lanes <= {c2, c1};
        endcase
      end
    end else begin : g_three
      always @(posedge clk) begin
        lanes <= {c3, c2, c1};
      end
    end
  endgenerate

  // TWIDDLE MULTIPLY
  wire [NUM_CMUL*32-1:0] products;

  genvar lane;

  generate
    for (lane = 0; lane < NUM_CMUL; lane = lane + 1) begin : g_cmul
      cmul #(
        .SATURATE (0)
      ) u_cmul (
        .clk       (clk),
        .enable    (1'b1),
        .x_re      (lanes[lane * 32 +: 16]),
        .x_im      (lanes[lane * 32 + 16 +: 16]),
        .cos_value (cos_value[lane * 16 +: 16]),
        .sin_value (sin_value[lane * 16 +: 16]),
        .y_re      (products[lane * 32 +: 16]),
        .y_im      (products[lane * 32 + 16 +: 16])
      );
    end
  endgenerate

  // Leg 0 is not multiplied and waits out the multiplier latency.
  reg [31:0] leg0_delay1;
  reg [31:0] leg0_delay2;
  reg [31:0] leg0_delay3;
  reg [31:0] leg0_result;

  always @(posedge clk) begin
    leg0_delay1 <= leg0;
    leg0_delay2 <= leg0_delay1;
    leg0_delay3 <= leg0_delay2;
    leg0_result <= leg0_delay3;
  end

  // RESULT RANGE
  // OR of mag() over the parts that leave the multipliers this cycle.
  wire [NUM_CMUL*32+31:0] results = {products, leg0_result};

  reg [14:0] range_bits;
  integer part;

  always @* begin
    range_bits = 15'd0;
    for (part = 0; part < 2 * NUM_CMUL + 2; part = part + 1)
      range_bits = range_bits | (results[part * 16 +: 15] ^ {15{results[part * 16 + 15]}});
  end

  assign result_range = range_bits;

  // PAIR JOIN
  // Four samples arrive each cycle: the radix-2 results, or leg 0 and the
  // products. The write-back takes them with the ones of the cycle before
  // (and, with two multipliers, of the cycle before that).
  wire [127:0] adds_out;
  wire [127:0] multiply_out;

  generate
    if (NUM_CMUL == 2) begin : g_join_two
      assign adds_out = {spare, lanes, leg0};
      assign multiply_out = {spare, products, leg0_result};
    end else begin : g_join_three
      assign adds_out = {lanes, leg0};
      assign multiply_out = {products, leg0_result};
    end
  endgenerate

  wire [127:0] joined = radix2 ? adds_out : multiply_out;

  reg [127:0] joined_before;

  always @(posedge clk) begin
    joined_before <= joined;
  end

  // WORD ASSEMBLY
  wire [31:0] newer0 = joined[31:0];
  wire [31:0] newer1 = joined[63:32];
  wire [31:0] newer2 = joined[95:64];
  wire [31:0] newer3 = joined[127:96];
  wire [31:0] older0 = joined_before[31:0];
  wire [31:0] older1 = joined_before[63:32];
  wire [31:0] older2 = joined_before[95:64];
  wire [31:0] older3 = joined_before[127:96];

  wire [255:0] radix2_words = {newer3, newer2, newer1, newer0, older3, older2, older1, older0};
  wire [255:0] radix4_words;

  generate
    if (NUM_CMUL == 2) begin : g_words_two
      // Steps leave the multipliers as (A0, A1, A2), (B0, A3, B1), (B2, B3).
      reg [95:0] joined_oldest;

      always @(posedge clk) begin
        joined_oldest <= joined_before[95:0];
      end

      assign radix4_words = {newer2, older1, newer1, joined_oldest[95:64],
                             older2, joined_oldest[63:32], older0, joined_oldest[31:0]};
    end else begin : g_words_three
      assign radix4_words = {newer3, older3, newer2, older2, newer1, older1, newer0, older0};
    end
  endgenerate

  // Each word takes its select from a register of its own, since the 256-bit select on one
  // register was the worst path of the block after placement.
  genvar word;

  generate
    for (word = 0; word < 4; word = word + 1) begin : g_write_word
      assign write_words[word * 64 +: 64] = write_radix2[word] ? radix2_words[word * 64 +: 64] : radix4_words[word * 64 +: 64];
    end
  endgenerate

endmodule
