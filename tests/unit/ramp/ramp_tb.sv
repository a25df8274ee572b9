`timescale 1ns/1ps

// Unit testbench of the descriptor queue and the phase ramp with a behavioral buffer.
module ramp_tb;

  localparam int MAX_SYMBOLS = 512;
  localparam int MAX_DESCRIPTORS = 16384;
  localparam int MAX_BEATS = 1 << 20;
  localparam int MAX_RUNS = 64;
  localparam int RUN_FIELDS = 6;
  localparam int RUN_CYCLES = 400000;

  // SETTINGS
  string vectors;
  string trace_name;
  int    trace_file;
  longint unsigned stimulus_state;      // per-cycle stimulus
  longint unsigned sequence_state;      // main sequence

  // VECTORS
  logic [31:0] table_words [0:255];
  logic [31:0] bin_words [0:MAX_SYMBOLS * 2048 - 1];
  logic [7:0]  symbol_info [0:MAX_SYMBOLS - 1];
  logic [63:0] descriptor_words [0:MAX_DESCRIPTORS - 1];
  logic [55:0] expected [0:MAX_BEATS - 1];
  logic [31:0] run_info [0:MAX_RUNS * RUN_FIELDS - 1];
  int          descriptor_symbol [0:MAX_DESCRIPTORS - 1];

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #0.4444 clk = !clk;

  // DESIGN
  logic [63:0] desc_data = '0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic        queue_valid;
  logic [63:0] queue_data;
  logic        queue_pop;
  logic [31:0] m_axis_tdata;
  logic [22:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        unload_ready;
  logic [4:0]  unload_exponent;
  logic [2:0]  unload_channel;
  logic        unload_advance;
  logic        unload_read;
  logic [10:0] unload_bin;
  logic [31:0] unload_data;
  logic        unload_done;
  logic        table_request = 1'b0;
  logic [1:0]  table_select = 2'd0;
  logic        table_write = 1'b0;
  logic [7:0]  table_index = '0;
  logic [31:0] table_wdata = '0;
  logic [31:0] sine_table_rdata;
  logic        ramp_idle;
  logic        rsvd_seen;
  logic        desc_error;

  desc_queue u_queue (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .desc_data   (desc_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .queue_valid (queue_valid),
    .queue_data  (queue_data),
    .queue_pop   (queue_pop)
  );

  phase_ramp u_ramp (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .queue_valid      (queue_valid),
    .queue_data       (queue_data),
    .queue_pop        (queue_pop),
    .unload_ready     (unload_ready),
    .unload_exponent  (unload_exponent),
    .unload_channel   (unload_channel),
    .unload_advance   (unload_advance),
    .unload_read      (unload_read),
    .unload_bin       (unload_bin),
    .unload_data      (unload_data),
    .unload_done      (unload_done),
    .table_request    (table_request),
    .table_select     (table_select),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .sine_table_rdata (sine_table_rdata),
    .ramp_idle        (ramp_idle),
    .rsvd_seen        (rsvd_seen),
    .desc_error       (desc_error)
  );

  // RANDOM SOURCE
  // Private generators keep the stimulus identical between builds of different designs.
  function automatic int unsigned next_random(ref longint unsigned state, input int unsigned range);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return int'(state[47:16] % range);
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    return next_random(stimulus_state, range);
  endfunction

  function automatic int unsigned pick(input int unsigned range);
    return next_random(sequence_state, range);
  endfunction

  int errors = 0;

  task automatic fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors > 10)
      $fatal(1, "too many errors");
  endtask

  // RUN STATE
  // Set by the main sequence on the falling edge, used on the rising edge.
  int descriptor_index = 0;
  int descriptor_stop = 0;
  int descriptor_wait = 0;
  int descriptor_mode = 0;
  int turn = 0;
  int turn_stop = 0;
  longint available_at = 0;
  int buffer_delay_max = 4;
  int beat_index = 0;
  int beat_stop = 0;
  int rsvd_count = 0;
  int error_count = 0;
  int done_count = 0;

  // SINK AND COVERAGE STATE
  int  sink_mode = 0;
  int  sink_modes = 7;
  int  sink_left = 0;
  int  stall_left = 0;
  logic ready_next = 1'b1;
  logic pop_seen = 1'b0;
  logic done_seen = 1'b0;
  logic        held_valid = 1'b0;
  logic [55:0] held_beat;
  int cover_start = 0;
  int cover_symbol_end = 0;
  int cover_gap = 0;
  int cover_segment_last = 0;
  int cover_pop = 0;
  int cover_drop = 0;
  int cover_done = 0;
  int cover_waiting = 0;
  int cover_single = 0;
  int cover_back_to_back = 0;
  int cover_descriptor_in_stall = 0;
  int cover_ready_in_stall = 0;
  int cover_reset_in_stall = 0;
  int stall_count = 0;
  int stall_length = 0;
  int since_stall = 100;
  logic stalled_before = 1'b0;
  logic ready_before = 1'b0;
  logic head_before = 1'b0;
  int cover_head_in_stall = 0;

  // TARGETED STALLS
  // Starts a stall in the cycle in which the loop's next step is of the chosen
  // kind. The plan registers are read only when the last cycle advanced, where
  // the two versions hold the same state, so the stimulus stays the same.
  int   target_kind = 0;
  logic aligned = 1'b1;
  logic target_hit;
  logic target_step;

  always_comb begin
    case (target_kind)
      0: target_step = u_ramp.plan_start;
      1: target_step = u_ramp.plan_end || u_ramp.plan_empty;
      2: target_step = u_ramp.plan_step && u_ramp.walking && (!u_ramp.in_segment || u_ramp.at_end);
      3: target_step = u_ramp.refill;
      4: target_step = u_ramp.plan_drop;
      5: target_step = u_ramp.end3;
      6: target_step = u_ramp.slot_valid && u_ramp.in_segment && u_ramp.at_end;
      default: target_step = u_ramp.in_symbol && !(u_ramp.plan_start || u_ramp.plan_step
                                                   || u_ramp.plan_drop || u_ramp.plan_end
                                                   || u_ramp.plan_empty);
    endcase
    target_hit = sink_mode == 7 && stall_left == 0 && aligned && m_axis_tvalid && target_step;
  end

  assign m_axis_tready = ready_next && !target_hit;

  // BUFFER MODEL
  // Symbol turn is DONE from available_at on, and the turn moves on at unload_done.
  logic        request_read;
  logic [10:0] request_bin;
  logic [31:0] bank_data;
  logic [31:0] read_data;
  logic        buffer_ready;

  assign buffer_ready = (turn < turn_stop) && (cycle >= available_at);
  assign unload_ready = buffer_ready;
  assign unload_exponent = symbol_info[turn][4:0];
  assign unload_channel = symbol_info[turn][7:5];
  assign unload_data = read_data;

  always @(posedge clk) begin : stimulus
    logic stalled;

    // BUFFER MODEL
    if (!core_rst_n) begin
      request_read <= 1'b0;
    end else if (unload_advance) begin
      request_read <= unload_read;
      request_bin <= unload_bin;
      if (request_read) begin
        if (!buffer_ready)
          fail("bank read while no buffer is DONE");
        bank_data <= bin_words[turn * 2048 + int'(request_bin)];
      end
      read_data <= bank_data;
    end
    if (core_rst_n && unload_done) begin
      if (!buffer_ready)
        fail("unload_done while no buffer is DONE");
      done_count = done_count + 1;
      turn <= turn + 1;
      available_at <= cycle + 1 + longint'(draw(buffer_delay_max + 1));
    end

    // DESCRIPTOR SOURCE
    // Mode 0 sends at once, 1 with random gaps, 2 holds each symbol's descriptors
    // until its buffer is DONE so that the walk waits for them.
    if (desc_valid && desc_ready)
      descriptor_index = descriptor_index + 1;
    if (desc_valid && !desc_ready && core_rst_n && descriptor_index < descriptor_stop) begin
      desc_valid <= 1'b1;
    end else if (descriptor_index < descriptor_stop && descriptor_wait == 0
                 && (descriptor_mode != 2 || descriptor_symbol[descriptor_index] <= turn)) begin
      desc_valid <= 1'b1;
      desc_data <= descriptor_words[descriptor_index];
      case (descriptor_mode)
        0: descriptor_wait = 0;
        1: descriptor_wait = (draw(4) == 0) ? int'(draw(40)) : 0;
        default: descriptor_wait = int'(draw(12));
      endcase
    end else begin
      desc_valid <= 1'b0;
      desc_data <= {32'(draw(1 << 30)), 32'(draw(1 << 30))};
      if (descriptor_wait > 0)
        descriptor_wait = descriptor_wait - 1;
    end

    // OUTPUT SINK
    // The ready pattern changes every few hundred cycles. Modes: always ready,
    // random, mostly ready, long stalls, single and back-to-back stalls, and
    // stalls started by a pop, the end of an unload or a last beat.
    if (m_axis_tvalid && m_axis_tready) begin
      if (beat_index >= beat_stop)
        fail($sformatf("extra beat tuser %h tdata %h", m_axis_tuser, m_axis_tdata));
      else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != expected[beat_index])
        fail($sformatf("beat %0d: got last %b tuser %h tdata %h, expected %h", beat_index,
                       m_axis_tlast, m_axis_tuser, m_axis_tdata, expected[beat_index]));
      beat_index = beat_index + 1;
    end
    if (core_rst_n && rsvd_seen)
      rsvd_count = rsvd_count + 1;
    if (core_rst_n && desc_error)
      error_count = error_count + 1;

    if (sink_left == 0) begin
      sink_mode = int'(draw(sink_modes));
      sink_left = 100 + int'(draw(1500));
      target_kind = int'(draw(8));
    end else begin
      sink_left = sink_left - 1;
    end
    aligned <= !(m_axis_tvalid && !m_axis_tready);

    if (target_hit) begin
      stall_left = int'(draw(3)) == 0 ? 0 : int'(draw(40));
      ready_next <= stall_left == 0;
      target_kind = int'(draw(8));
    end else if (stall_left > 0) begin
      stall_left = stall_left - 1;
      ready_next <= 1'b0;
    end else begin
      case (sink_mode)
        0: ready_next <= 1'b1;
        1: ready_next <= draw(2) == 0;
        2: ready_next <= draw(8) != 0;
        3: begin
          ready_next <= 1'b1;
          if (draw(60) == 0)
            stall_left = 10 + int'(draw(70));
        end
        4: begin
          ready_next <= 1'b1;
          if (draw(3) == 0) begin
            stall_left = int'(draw(2));
            ready_next <= 1'b0;
          end
        end
        7: ready_next <= 1'b1;
        default: begin
          ready_next <= 1'b1;
          if ((pop_seen || done_seen || (m_axis_tvalid && m_axis_tlast)) && draw(2) == 0) begin
            stall_left = int'(draw(30));
            ready_next <= 1'b0;
          end
        end
      endcase
    end
    pop_seen <= queue_pop;
    done_seen <= unload_done;

    // OUTPUT RULES
    if (core_rst_n && held_valid && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} != held_beat))
      fail("output beat changed while stalled");
    held_valid <= core_rst_n && m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    cycle <= cycle + 1;

    // STALL COVERAGE
    // Counted on the first cycle of each stall, where both versions hold the same state.
    stalled = core_rst_n && m_axis_tvalid && !m_axis_tready;
    if (stalled && !stalled_before) begin
      stall_count = stall_count + 1;
      if (since_stall == 1)
        cover_back_to_back = cover_back_to_back + 1;
      if (u_ramp.plan_start)
        cover_start = cover_start + 1;
      if (u_ramp.plan_end || u_ramp.plan_empty)
        cover_symbol_end = cover_symbol_end + 1;
      if (u_ramp.plan_step && u_ramp.walking && (!u_ramp.in_segment || u_ramp.at_end))
        cover_gap = cover_gap + 1;
      if (u_ramp.slot_valid && u_ramp.in_segment && u_ramp.at_end)
        cover_segment_last = cover_segment_last + 1;
      if (u_ramp.refill)
        cover_pop = cover_pop + 1;
      if (u_ramp.plan_drop)
        cover_drop = cover_drop + 1;
      if (u_ramp.end3)
        cover_done = cover_done + 1;
      if (u_ramp.in_symbol && !(u_ramp.plan_start || u_ramp.plan_step || u_ramp.plan_drop
                                || u_ramp.plan_end || u_ramp.plan_empty))
        cover_waiting = cover_waiting + 1;
    end
    if (stalled)
      stall_length = stall_length + 1;
    if (!stalled && stalled_before) begin
      if (stall_length == 1)
        cover_single = cover_single + 1;
      stall_length = 0;
      since_stall = 0;
    end
    if (!stalled)
      since_stall = since_stall + 1;
    if (stalled && desc_valid && desc_ready)
      cover_descriptor_in_stall = cover_descriptor_in_stall + 1;
    if (stalled && unload_ready && !ready_before)
      cover_ready_in_stall = cover_ready_in_stall + 1;
    if (stalled && queue_valid && !head_before)
      cover_head_in_stall = cover_head_in_stall + 1;
    stalled_before = stalled;
    ready_before = unload_ready;
    head_before = queue_valid;
  end

  // TRACE
  // Every port that the two versions must keep cycle-exact. The unload
  // request and data may differ in time and are left out, and the table read
  // data is written only where it is defined, from the third cycle after a
  // read request until the next request.
  longint table_valid_from = -1;
  string  table_text;

  always @(posedge clk) begin
    if (table_request && table_select == 2'd2)
      table_valid_from <= table_write ? -1 : cycle + 3;
    if (table_valid_from >= 0 && cycle >= table_valid_from)
      table_text = $sformatf("%h", sine_table_rdata);
    else
      table_text = "--------";
    if (trace_file != 0)
      $fdisplay(trace_file, "%0d %b %h %b %b %h %h %b %b %b %b %b %b %h %h %b %b %b %h %h %h %s %b %b %b",
                cycle, core_rst_n, desc_data, desc_valid, desc_ready,
                m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid, m_axis_tready,
                queue_valid, queue_pop, unload_ready, unload_exponent, unload_channel, unload_done,
                table_request, table_write, table_select, table_index, table_wdata, table_text,
                ramp_idle, rsvd_seen, desc_error);
  end

  // RESET CHECKS
  logic reset_before = 1'b1;

  always @(posedge clk) begin
    if (!core_rst_n && reset_before) begin
      if (desc_ready)
        fail("desc_ready high in reset");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high in reset");
    end
    reset_before <= !core_rst_n;
  end

  // TABLE ACCESS
  task automatic table_access(input logic write, input int index, input logic [31:0] data);
    table_request = 1'b1;
    table_select = 2'd2;
    table_write = write;
    table_index = index[7:0];
    table_wdata = data;
    @(negedge clk);
    table_request = 1'b0;
    table_select = 2'(pick(4));
    table_write = 1'(pick(2));
    table_index = 8'(pick(256));
    table_wdata = pick(65536);
    @(negedge clk);
    @(negedge clk);
    if (!write && sine_table_rdata != data)
      fail($sformatf("sine entry %0d reads %h, expected %h", index, sine_table_rdata, data));
    repeat (5) begin
      @(negedge clk);
      if (!write && sine_table_rdata != data)
        fail($sformatf("sine entry %0d not held: %h", index, sine_table_rdata));
    end
  endtask

  task automatic reset_core(input int length);
    if (m_axis_tvalid && !m_axis_tready)
      cover_reset_in_stall = cover_reset_in_stall + 1;
    core_rst_n = 1'b0;
    repeat (length) @(negedge clk);
    core_rst_n = 1'b1;
  endtask

  // MAIN SEQUENCE
  initial begin
    int runs;
    int seed;
    int symbol_base;
    int descriptor_base;
    int beat_base;
    int symbol;
    int limit;
    logic [63:0] word;

    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "no +vectors=DIR");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("gate_open"))
      scan_en = 1'b1;
    if ($test$plusargs("targeted"))
      sink_modes = 8;
    trace_file = 0;
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      $fdisplay(trace_file, "# cycle core_rst_n desc_data desc_valid desc_ready m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready queue_valid queue_pop unload_ready unload_exponent unload_channel unload_done table_request table_write table_select table_index table_wdata sine_table_rdata ramp_idle rsvd_seen desc_error");
    end
    stimulus_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    sequence_state = 64'h2545f4914f6cdd1d ^ longint'(seed);
    if (!$value$plusargs("runs=%d", runs))
      runs = MAX_RUNS;

    $readmemh({vectors, "/table.hex"}, table_words);
    $readmemh({vectors, "/bins.hex"}, bin_words);
    $readmemh({vectors, "/symbols.hex"}, symbol_info);
    $readmemh({vectors, "/desc.hex"}, descriptor_words);
    $readmemh({vectors, "/expect.hex"}, expected);
    for (int i = 0; i < MAX_RUNS * RUN_FIELDS; i++)
      run_info[i] = '1;
    $readmemh({vectors, "/runs.hex"}, run_info);

    // Descriptor to symbol, counted over the whole file
    symbol = 0;
    for (int i = 0; i < MAX_DESCRIPTORS; i++) begin
      descriptor_symbol[i] = symbol;
      word = descriptor_words[i];
      if (word[58] === 1'b1 || word[59] === 1'b1)
        symbol = symbol + 1;
    end

    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int i = 0; i < 256; i++)
      table_access(1'b1, i, table_words[i]);
    for (int i = 0; i < 24; i++) begin
      int index;
      index = (i < 8) ? i * 37 % 256 : int'(pick(256));
      table_access(1'b0, index, table_words[index]);
    end

    symbol_base = 0;
    descriptor_base = 0;
    beat_base = 0;
    for (int run = 0; run < runs && run_info[run * RUN_FIELDS] != '1; run++) begin
      int symbols;
      int descriptors;
      int beats;
      int reserved;
      int malformed;
      int cut;
      symbols = int'(run_info[run * RUN_FIELDS]);
      descriptors = int'(run_info[run * RUN_FIELDS + 1]);
      beats = int'(run_info[run * RUN_FIELDS + 2]);
      reserved = int'(run_info[run * RUN_FIELDS + 3]);
      malformed = int'(run_info[run * RUN_FIELDS + 4]);
      cut = int'(run_info[run * RUN_FIELDS + 5]);

      descriptor_index = descriptor_base;
      descriptor_stop = descriptor_base + descriptors;
      descriptor_mode = int'(pick(3));
      descriptor_wait = int'(pick(20));
      turn = symbol_base;
      turn_stop = symbol_base + symbols;
      buffer_delay_max = (pick(2) == 0) ? 0 : int'(pick(40));
      available_at = cycle + 1 + longint'(pick(60));
      beat_index = beat_base;
      beat_stop = beat_base + beats;
      rsvd_count = 0;
      error_count = 0;
      done_count = 0;

      if (cut != 0) begin
        // Reset after a random share of the beats, often inside a stall
        int target;
        target = beat_base + int'(pick(beats + 1));
        limit = 0;
        while ((beat_index < target || (pick(3) != 0 && !(m_axis_tvalid && !m_axis_tready)))
               && limit < RUN_CYCLES) begin
          @(negedge clk);
          limit = limit + 1;
        end
        $display("run %0d: reset after %0d of %0d beats", run, beat_index - beat_base, beats);
        reset_core(1 + int'(pick(4)));
        descriptor_stop = descriptor_index;
        turn_stop = turn;
        repeat (2) @(negedge clk);
      end else begin
        limit = 0;
        while (!(beat_index == beat_stop && turn == turn_stop && descriptor_index == descriptor_stop
                 && ramp_idle && !queue_valid) && limit < RUN_CYCLES) begin
          @(negedge clk);
          limit = limit + 1;
        end
        if (limit >= RUN_CYCLES)
          fail($sformatf("run %0d stuck: %0d of %0d beats, turn %0d of %0d, descriptor %0d of %0d",
                         run, beat_index - beat_base, beats, turn - symbol_base, symbols,
                         descriptor_index - descriptor_base, descriptors));
        repeat (20) @(negedge clk);
        if (rsvd_count != reserved)
          fail($sformatf("run %0d: %0d rsvd_seen pulses, expected %0d", run, rsvd_count, reserved));
        if (error_count != malformed)
          fail($sformatf("run %0d: %0d desc_error pulses, expected %0d", run, error_count, malformed));
        if (done_count != symbols)
          fail($sformatf("run %0d: %0d unload_done pulses, expected %0d", run, done_count, symbols));
        $display("run %0d: %0d symbols, %0d beats, %0d rsvd, %0d malformed, cycle %0d",
                 run, symbols, beats, reserved, malformed, cycle);
        if (pick(4) == 0) begin
          reset_core(1 + int'(pick(4)));
          repeat (2) @(negedge clk);
        end
      end
      symbol_base = symbol_base + symbols;
      descriptor_base = descriptor_base + descriptors;
      beat_base = beat_base + beats;
    end

    $display("COVER stalls %0d", stall_count);
    $display("COVER stall_before_segment_start %0d", cover_start);
    $display("COVER stall_before_symbol_end %0d", cover_symbol_end);
    $display("COVER stall_before_gap_bin %0d", cover_gap);
    $display("COVER stall_on_segment_last_bin %0d", cover_segment_last);
    $display("COVER stall_before_pop %0d", cover_pop);
    $display("COVER stall_before_drop %0d", cover_drop);
    $display("COVER stall_before_unload_done %0d", cover_done);
    $display("COVER stall_while_waiting_for_descriptor %0d", cover_waiting);
    $display("COVER single_cycle_stalls %0d", cover_single);
    $display("COVER back_to_back_stalls %0d", cover_back_to_back);
    $display("COVER descriptor_accepted_in_stall %0d", cover_descriptor_in_stall);
    $display("COVER buffer_done_in_stall %0d", cover_ready_in_stall);
    $display("COVER queue_head_arrives_in_stall %0d", cover_head_in_stall);
    $display("COVER reset_in_stall %0d", cover_reset_in_stall);
    $display("cycles %0d", cycle);
    if (trace_file != 0)
      $fclose(trace_file);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
