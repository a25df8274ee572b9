// Receive window that drops the prefix, weights the roll-off head onto the tail and loads the body.
module rx_window (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  // SAMPLE PORT
  input  wire [63:0]  s_axis_tdata,
  input  wire [3:0]   s_axis_tuser,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  // SETTINGS
  input  wire         run,
  input  wire [191:0] channel_config,

  // TABLE BUS
  input  wire         table_request,
  input  wire [1:0]   table_select,
  input  wire         table_write,
  input  wire [7:0]   table_index,
  input  wire [31:0]  table_wdata,
  output wire [31:0]  rc_table_rdata,

  // LOAD PORT
  input  wire         load_ready,
  output reg          load_write,
  output reg  [9:0]   load_word,
  output wire [63:0]  load_data,
  output reg          load_done,
  output wire [3:0]   load_range,
  output reg  [2:0]   load_channel,

  // STATUS
  output wire         window_idle,
  output wire         sos_error
);

  localparam [1:0] BETWEEN = 2'd0;
  localparam [1:0] DROP    = 2'd1;
  localparam [1:0] PREFIX  = 2'd2;
  localparam [1:0] BODY    = 2'd3;

  localparam [1:0] SELECT_RC = 2'd0;

  // CHANNEL SETTINGS
  // Entries 6 and 7 stay disabled, so a symbol start on those channels is dropped.
  wire [7:0]  channel_enable;
  wire [7:0]  channel_prefix_zero;
  wire [7:0]  channel_prefix_one;
  wire [7:0]  channel_head_first;       // the start beat already belongs to the head
  wire [71:0] channel_prefix_left;      // prefix beats after the start beat
  wire [55:0] channel_rolloff_beats;    // zero with the window off
  wire [63:0] channel_rc_base;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_channel
      if (c < 6) begin : gen_used
        wire [31:0] setting = channel_config[c*32 +: 32];
        wire [8:0]  prefix_beats = setting[9:1];
        wire [8:0]  prefix_left = prefix_beats - 9'd1;
        wire [6:0]  rolloff_beats = setting[26] ? setting[17:11] : 7'd0;

        assign channel_enable[c] = setting[27];
        assign channel_prefix_zero[c] = (prefix_beats == 9'd0);
        assign channel_prefix_one[c] = (prefix_beats == 9'd1);
        assign channel_head_first[c] = ({2'b00, rolloff_beats} > prefix_left);
        assign channel_prefix_left[c*9 +: 9] = prefix_left;
        assign channel_rolloff_beats[c*7 +: 7] = rolloff_beats;
        assign channel_rc_base[c*8 +: 8] = setting[25:18];
      end else begin : gen_unused
        assign channel_enable[c] = 1'b0;
        assign channel_prefix_zero[c] = 1'b0;
        assign channel_prefix_one[c] = 1'b0;
        assign channel_head_first[c] = 1'b0;
        assign channel_prefix_left[c*9 +: 9] = 9'd0;
        assign channel_rolloff_beats[c*7 +: 7] = 7'd0;
        assign channel_rc_base[c*8 +: 8] = 8'd0;
      end
    end
  endgenerate

  // CLOCK GATE
  wire window_clk;
  wire gate_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // INPUT STATE
  // The registers that the pins steer live in window_input. Here each of
  // them gets its next value for no beat, a beat without symbol start, and
  // a symbol start on each channel. Whether the next beat belongs to the head
  // or the tail is kept in a flag, set by an equality test one beat ahead.
  localparam CONTROL = 25;
  localparam DATA = 43;

  wire [CONTROL-1:0] control;
  wire [DATA-1:0]    data;
  wire [63:0]        sample1;

  wire       ready = control[0];
  wire [1:0] mode = control[2:1];
  wire [9:0] count = control[12:3];             // prefix beats still to come, or the next body beat
  wire       body_pending = control[13];        // last body beat taken, load not yet done
  wire       head_enable = control[15];
  wire       head_write = control[16];
  wire       body1 = control[17];
  wire       tail1 = control[18];
  wire       last1 = control[19];
  wire       rc_enable = control[20];
  wire       in_head = control[21];             // next prefix beat is a head beat
  wire       in_tail = control[22];             // next body beat is a tail beat
  wire       at_end = control[23];              // next beat is the last of the prefix or the body
  wire       held = control[24];                // start beat of a prefix-0 symbol waits for a buffer
  wire [6:0] rolloff_index = data[6:0];         // next head or tail word
  wire [7:0] symbol_rc_base = data[14:7];
  wire [2:0] symbol_channel = data[17:15];
  wire [6:0] head_address = data[24:18];
  wire [7:0] head_mark = data[32:25];           // count of the last beat before the head
  wire [9:0] tail_mark = data[42:33];           // count of the last beat before the tail

  assign sos_error = control[14];

  wire       rc_request = table_request & (table_select == SELECT_RC);
  wire       between = (mode == BETWEEN) | (mode == DROP);
  wire       pending_next = body_pending & ~load_done;

  // The body may start once the buffer in turn is empty and the previous body has been loaded.
  wire       body_allowed = load_ready & ~body_pending;
  wire       resume = held & body_allowed;

  // No beat
  // tready is set before a beat shows its channel, so a start on a channel of
  // prefix 0 is taken even with no buffer free. The pin registers then hold it
  // as body beat 0, with tready low, until the buffer is free.
  wire       ready_idle = held ? body_allowed
                        : between ? run : ~((mode == BODY) & (count == 10'd0)) | body_allowed;
  wire [CONTROL-1:0] control_idle = {held & ~body_allowed, at_end, in_tail, in_head, rc_request, 2'b00, resume,
                                     3'b000, pending_next, count, mode, ready_idle};
  wire [DATA-1:0]    data_idle = data;

  // Beat without symbol start
  wire       head = (mode == PREFIX) & in_head;
  wire       tail = (mode == BODY) & in_tail;
  wire       prefix_end = (mode == PREFIX) & at_end;
  wire       body_end = (mode == BODY) & at_end;

  reg  [1:0] mode_plain;
  reg  [9:0] count_plain;
  reg        ready_plain;
  reg        in_head_plain;
  reg        in_tail_plain;
  reg        at_end_plain;
  reg  [6:0] rolloff_plain;

  always @(*) begin
    mode_plain = mode;
    count_plain = count;
    ready_plain = 1'b1;
    in_head_plain = 1'b0;
    in_tail_plain = 1'b0;
    at_end_plain = 1'b0;
    rolloff_plain = (head | tail) ? rolloff_index + 7'd1 : rolloff_index;
    if (between) begin
      ready_plain = run;
    end else if (prefix_end) begin
      mode_plain = BODY;
      count_plain = 10'd0;
      ready_plain = body_allowed;
      rolloff_plain = 7'd0;
    end else if (mode == PREFIX) begin
      count_plain = count - 10'd1;
      in_head_plain = in_head | (count == {2'd0, head_mark});
      at_end_plain = (count == 10'd2);
    end else if (body_end) begin
      mode_plain = BETWEEN;
      ready_plain = run;
    end else begin
      count_plain = count + 10'd1;
      in_tail_plain = in_tail | (count == tail_mark);
      at_end_plain = (count == 10'd1022);
    end
  end

  wire [CONTROL-1:0] control_plain = {1'b0, at_end_plain, in_tail_plain, in_head_plain, rc_request | tail,
                                      body_end, tail, mode == BODY, head, head | tail, mode == BETWEEN,
                                      pending_next | body_end, count_plain, mode_plain, ready_plain};
  wire [DATA-1:0]    data_plain = {data[42:25], rolloff_index, data[17:7], rolloff_plain};
  wire [CONTROL-1:0] control_error = control_plain | {{CONTROL-15{1'b0}}, ~between, 14'd0};

  // Symbol start on each channel
  wire [8*CONTROL-1:0] control_start;
  wire [8*DATA-1:0]    data_start;

  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_start
      wire       zero = channel_prefix_zero[c];
      wire       one = channel_prefix_one[c];
      wire       head_first = channel_head_first[c] & ~zero;
      wire [8:0] prefix_left = channel_prefix_left[c*9 +: 9];
      wire [6:0] rolloff_beats = channel_rolloff_beats[c*7 +: 7];
      wire [1:0] mode_start = (zero | one) ? BODY : PREFIX;
      wire [9:0] count_start = zero ? 10'd1 : (one ? 10'd0 : {1'b0, prefix_left});
      wire       ready_start = ~(zero | one) | body_allowed;
      wire       in_head_start = (prefix_left <= {2'd0, rolloff_beats});
      wire       at_end_start = (prefix_left == 9'd1) & ~zero & ~one;
      wire [CONTROL-1:0] control_begin = {zero & ~body_allowed, at_end_start, 1'b0, in_head_start, rc_request,
                                          2'b00, zero & body_allowed, head_first, head_first, 1'b0, pending_next,
                                          count_start, mode_start, ready_start};
      wire [CONTROL-1:0] control_drop = {4'b0000, rc_request, 6'd0, pending_next, count, DROP, run};
      wire [DATA-1:0]    data_begin = {10'd1023 - {3'd0, rolloff_beats}, {1'b0, rolloff_beats} + 8'd1, 7'd0, c[2:0],
                                       channel_rc_base[c*8 +: 8], 6'd0, head_first & ~one};

      assign control_start[c*CONTROL +: CONTROL] = ~between ? control_error
                                                 : (channel_enable[c] ? control_begin : control_drop);
      assign data_start[c*DATA +: DATA] = ~between ? data_plain : (channel_enable[c] ? data_begin : data_idle);
    end
  endgenerate

  window_input #(
    .CONTROL (CONTROL),
    .DATA    (DATA)
  ) u_input (
    .clk           (window_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .hold          (held),
    .control_idle  (control_idle),
    .control_plain (control_plain),
    .control_start (control_start),
    .data_idle     (data_idle),
    .data_plain    (data_plain),
    .data_start    (data_start),
    .control       (control),
    .data          (data),
    .sample        (sample1)
  );

  always @(posedge window_clk)
    if (last1)
      load_channel <= symbol_channel;

  assign window_idle = between & ~body_pending;

  // HEAD AND TABLE ACCESS
  // Both memories are accessed in the stage after the pins, one access a beat.
  reg        rc_write;
  reg  [7:0] rc_address;
  reg  [31:0] rc_wdata;

  always @(posedge window_clk) begin
    if (!core_rst_n)
      rc_write <= 1'b0;
    else
      rc_write <= rc_request & table_write;
  end

  always @(posedge window_clk) begin
    rc_address <= rc_request ? table_index : symbol_rc_base + {1'b0, rolloff_index};
    rc_wdata <= table_wdata;
  end

  wire [63:0] head_rdata;
  wire [31:0] rc_rdata;

  ram_128x64 u_head_ram (
    .clk     (window_clk),
    .enable  (head_enable),
    .write   (head_write),
    .address (head_address),
    .wdata   (sample1),
    .rdata   (head_rdata)
  );

  ram_256x32 u_rc_table (
    .clk     (window_clk),
    .enable  (rc_enable),
    .write   (rc_write),
    .address (rc_address),
    .wdata   (rc_wdata),
    .rdata   (rc_rdata)
  );

  // MEMORY OUTPUT REGISTERS
  reg  [63:0] sample2;
  reg         body2;
  reg         tail2;
  reg         rc_read_done;
  reg  [63:0] sample3;
  reg         body3;
  reg         tail3;
  reg  [63:0] head3;
  reg  [31:0] weight3;

  always @(posedge window_clk) begin
    if (!core_rst_n) begin
      body2 <= 1'b0;
      rc_read_done <= 1'b0;
      body3 <= 1'b0;
    end else begin
      body2 <= body1;
      rc_read_done <= rc_enable & ~rc_write;
      body3 <= body2;
    end
  end

  // The weight register also answers table reads, so it loads only after a read.
  always @(posedge window_clk) begin
    sample2 <= sample1;
    tail2 <= tail1;
    sample3 <= sample2;
    tail3 <= tail2;
    head3 <= head_rdata;
    if (rc_read_done)
      weight3 <= rc_rdata;
  end

  assign rc_table_rdata = weight3;

  // WEIGHTING
  // Each of the four parts (real and imaginary of two samples) goes through
  // window_weight. Beats outside the tail get a zero weight, which passes the
  // body unchanged.
  reg  [63:0] sample4;
  reg  [31:0] weight4;
  reg  [67:0] difference4;
  reg         body4;
  reg         body5;
  reg         body6;
  reg         body7;

  wire [67:0] difference;
  wire [59:0] magnitude;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_part
      wire [15:0] head_part = head3[p*16 +: 16];
      wire [15:0] body_part = sample3[p*16 +: 16];
      wire [15:0] output_part = load_data[p*16 +: 16];

      assign difference[p*17 +: 17] = {head_part[15], head_part} - {body_part[15], body_part};

      window_weight u_weight (
        .clk        (window_clk),
        .difference (difference4[p*17 +: 17]),
        .weight     (weight4[(p/2)*16 +: 16]),
        .body       (sample4[p*16 +: 16]),
        .result     (load_data[p*16 +: 16])
      );

      assign magnitude[p*15 +: 15] = output_part[14:0] ^ {15{output_part[15]}};
    end
  endgenerate

  always @(posedge window_clk) begin
    if (!core_rst_n) begin
      body4 <= 1'b0;
      body5 <= 1'b0;
      body6 <= 1'b0;
      body7 <= 1'b0;
    end else begin
      body4 <= body3;
      body5 <= body4;
      body6 <= body5;
      body7 <= body6;
    end
  end

  always @(posedge window_clk) begin
    difference4 <= difference;
    sample4 <= sample3;
    weight4 <= tail3 ? weight3 : 32'd0;
  end

  // LOAD PORT
  reg  [14:0] range_bits;

  wire [14:0] word_bits = magnitude[14:0] | magnitude[29:15] | magnitude[44:30] | magnitude[59:45];

  always @(posedge window_clk) begin
    if (!core_rst_n) begin
      load_write <= 1'b0;
      load_word <= 10'd0;
      load_done <= 1'b0;
    end else begin
      load_write <= body7;
      if (load_write)
        load_word <= load_word + 10'd1;
      load_done <= load_write & (load_word == 10'd1023);
    end
  end

  always @(posedge window_clk) begin
    if (load_write & (load_word == 10'd0))
      range_bits <= word_bits;
    else if (load_write)
      range_bits <= range_bits | word_bits;
  end

  // Range is the position of the highest set magnitude bit, plus one.
  reg [3:0] range_value;
  integer bit_index;

  always @(*) begin
    range_value = 4'd0;
    for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1)
      if (range_bits[bit_index])
        range_value = bit_index[3:0] + 4'd1;
  end

  assign load_range = range_value;

  // GATE ENABLE
  // The gate stays open while RUN is set, since a beat may arrive in any cycle.
  assign gate_enable = ~core_rst_n | run | ready | ~window_idle | sos_error
                     | rc_request | rc_enable | rc_read_done;

endmodule
