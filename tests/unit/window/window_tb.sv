`timescale 1ns/1ps

module window_tb;

  localparam MAX_BEATS = 40000;
  localparam MAX_SYMBOLS = 32;

  // DUT CONNECTIONS
  reg          clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg  [63:0]  s_axis_tdata = 64'd0;
  reg  [3:0]   s_axis_tuser = 4'd0;
  reg          s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  reg          run = 1'b0;
  reg  [191:0] channel_config = 192'd0;
  reg          table_request = 1'b0;
  reg  [1:0]   table_select = 2'd0;
  reg          table_write = 1'b0;
  reg  [7:0]   table_index = 8'd0;
  reg  [31:0]  table_wdata = 32'd0;
  wire [31:0]  rc_table_rdata;
  reg          load_ready = 1'b1;
  wire         load_write;
  wire [9:0]   load_word;
  wire [63:0]  load_data;
  wire         load_done;
  wire [3:0]   load_range;
  wire [2:0]   load_channel;
  wire         window_idle;
  wire         sos_error;

  rx_window dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .run            (run),
    .channel_config (channel_config),
    .table_request  (table_request),
    .table_select   (table_select),
    .table_write    (table_write),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .rc_table_rdata (rc_table_rdata),
    .load_ready     (load_ready),
    .load_write     (load_write),
    .load_word      (load_word),
    .load_data      (load_data),
    .load_done      (load_done),
    .load_range     (load_range),
    .load_channel   (load_channel),
    .window_idle    (window_idle),
    .sos_error      (sos_error)
  );

  always #0.5 clk = ~clk;

  // CASE DATA
  reg [31:0] channels [0:5];
  reg [31:0] rc [0:255];
  reg [71:0] beats [0:MAX_BEATS-1];
  reg [63:0] words [0:MAX_SYMBOLS*1024-1];
  reg [7:0]  meta [0:MAX_SYMBOLS-1];
  reg [31:0] summary [0:4];

  string  folder;
  integer seed = 1;
  integer errors = 0;
  integer beat_count;
  integer symbol_count;
  integer full_rate;
  integer busy_hold;
  integer run_test = 0;
  integer churn = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // TABLE BUS
  // The initial block drives on the falling edge, so that no input changes at a rising edge.
  task automatic table_access(input bit write, input [7:0] index, input [31:0] data);
    @(negedge clk);
    table_request = 1'b1;
    table_select = 2'd0;
    table_write = write;
    table_index = index;
    table_wdata = data;
    @(negedge clk);
    table_request = 1'b0;
    table_select = 2'($urandom_range(1, 3));
    repeat (6) @(negedge clk);
  endtask

  // Reads check that the data is there from the third cycle after the request until the next one.
  task automatic table_read_check(input [7:0] index);
    integer cycle;
    @(negedge clk);
    table_request = 1'b1;
    table_select = 2'd0;
    table_write = 1'b0;
    table_index = index;
    for (cycle = 1; cycle <= 8; cycle = cycle + 1) begin
      @(negedge clk);
      table_request = 1'b0;
      if (cycle >= 3 && rc_table_rdata !== rc[index])
        fail($sformatf("rc entry %0d cycle %0d read %h, expected %h", index, cycle, rc_table_rdata, rc[index]));
    end
  endtask

  // BUFFER MODEL
  // After each load the buffer in turn is busy for a while, as if the engine and unload held it.
  integer   loaded = 0;
  integer   busy_left = 0;
  integer   word_errors = 0;
  reg [9:0] expected_word = 10'd0;
  reg       last_written = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n) begin
      last_written <= load_write & (load_word == 10'd1023);
      if (load_write) begin
        if (!load_ready)
          fail("load write while the buffer is not EMPTY");
        if (load_word !== expected_word)
          fail($sformatf("load word %0d, expected %0d", load_word, expected_word));
        expected_word <= load_word + 10'd1;
        if (load_data !== words[loaded * 1024 + load_word]) begin
          word_errors = word_errors + 1;
          if (word_errors <= 10)
            fail($sformatf("symbol %0d word %0d is %h, expected %h", loaded, load_word, load_data, words[loaded * 1024 + load_word]));
        end
      end
      if (load_done !== last_written)
        fail("load_done is not the cycle after the last write");
      if (load_done) begin
        if ({load_range, load_channel} !== meta[loaded][6:0])
          fail($sformatf("symbol %0d range %0d channel %0d, expected %0d and %0d", loaded, load_range, load_channel, meta[loaded][6:3], meta[loaded][2:0]));
        loaded = loaded + 1;
        if (busy_hold != 0)
          busy_left = busy_hold;
        else
          busy_left = full_rate ? 0 : $urandom_range(0, 3) * $urandom_range(0, 1200);
        load_ready <= (busy_left == 0);
      end else if (busy_left > 0) begin
        busy_left = busy_left - 1;
        load_ready <= (busy_left == 0);
      end
    end
  end

  // ERROR EVENTS AND IDLE
  integer sos_events = 0;

  always @(posedge clk)
    if (core_rst_n && sos_error)
      sos_events = sos_events + 1;

  // SAMPLE DRIVER
  // One clocked process offers the beats and checks every transfer, so the
  // checks see the values of the cycle that has just ended.
  integer    next_beat = 0;
  integer    stalls = 0;
  integer    body_index = 0;
  integer    idle_cycles = 0;
  reg        streaming = 1'b0;
  reg        finished = 1'b0;
  reg        run_before = 1'b0;           // RUN one cycle earlier
  reg        run_cleared = 1'b0;
  reg        start_in_body = 1'b0;        // the symbol has prefix 0, so its start beat is body beat 0
  integer    bodies_taken = 0;
  integer    loads_seen = 0;
  reg        free_now;
  reg        free_before = 1'b0;
  integer    wait_starts = 0;
  integer    wait_starts_zero = 0;
  integer    body_waits = 0;
  integer    hold_left = 0;
  reg [2:0]  symbol_channel = 3'd0;
  reg [31:0] saved_setting;

  wire [3:0] offered_kind = beats[next_beat][71:68];
  wire       offered_between = (offered_kind == 4'd0) | offered_kind[2];
  wire       offered_body = (offered_kind[1:0] == 2'd2) & ~offered_kind[2];
  wire       offered_waits = offered_body & (body_index == (start_in_body ? 1 : 0));

  task automatic offer(input integer index);
    s_axis_tvalid <= 1'b1;
    s_axis_tuser <= beats[index][67:64];
    s_axis_tdata <= beats[index][63:0];
  endtask

  always @(posedge clk) begin
    if (streaming && !finished) begin
      // A buffer is free for the body when the buffer in turn is EMPTY and every earlier body
      // has been loaded. Both counts stop at the edge before, as the window sees them now.
      free_now = load_ready && loads_seen == bodies_taken;

      if (s_axis_tvalid && s_axis_tready) begin
        if (offered_between && !run_before)
          fail($sformatf("beat %0d taken between symbols with RUN clear", next_beat));
        if (offered_body && !free_before)
          fail($sformatf("body beat %0d taken while no buffer is free", next_beat));
        if (offered_kind[2]) begin
          symbol_channel = beats[next_beat][66:64];
          start_in_body = offered_kind[1:0] == 2'd2;
          if (offered_kind[1:0] != 2'd0 && !free_now) begin
            wait_starts = wait_starts + 1;
            if (start_in_body)
              wait_starts_zero = wait_starts_zero + 1;
          end
          if (churn) begin
            saved_setting = channel_config[symbol_channel*32 +: 32];
            channel_config[symbol_channel*32 +: 32] <= {5'b00001, 1'($urandom), 16'($urandom), 10'($urandom)} & ~32'h1 | 32'h2;
          end
          if (run_test && $urandom_range(0, 1)) begin
            run <= 1'b0;
            run_cleared = 1'b1;
          end
        end
        if (offered_kind[1:0] == 2'd2) begin
          body_index = body_index + 1;
          if (body_index == 1024) begin
            body_index = 0;
            bodies_taken = bodies_taken + 1;
            if (churn)
              channel_config[symbol_channel*32 +: 32] <= saved_setting;
            if (run_cleared)
              hold_left = 40;
          end
        end
        next_beat = next_beat + 1;
      end else if (s_axis_tvalid) begin
        stalls = stalls + 1;
        if (offered_waits)
          body_waits = body_waits + 1;
        if (offered_body && !offered_waits)
          fail($sformatf("body beat %0d refused", next_beat));
        if (offered_waits && free_before)
          fail($sformatf("body beat %0d refused while a buffer is free", next_beat));
        if (offered_kind == 4'd1)
          fail($sformatf("prefix beat %0d refused", next_beat));
        if (offered_between && run_before)
          fail($sformatf("beat %0d refused between symbols", next_beat));
      end
      if (load_done)
        loads_seen = loads_seen + 1;

      // RUN stays clear for a while after the symbol ends, with the next beat on offer.
      if (hold_left > 0) begin
        hold_left = hold_left - 1;
        if (hold_left == 0) begin
          run <= 1'b1;
          run_cleared = 1'b0;
        end
      end

      run_before = run;
      free_before = free_now;

      if (next_beat >= beat_count) begin
        s_axis_tvalid <= 1'b0;
        finished = 1'b1;
      end else if (!s_axis_tvalid || s_axis_tready) begin
        if (!full_rate && $urandom_range(0, 9) == 0)
          s_axis_tvalid <= 1'b0;
        else
          offer(next_beat);
      end
    end
  end

  initial begin
    integer index;

    if (!$value$plusargs("case=%s", folder))
      folder = "build/unit/window/mixed";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_test=%d", run_test));
    void'($value$plusargs("churn=%d", churn));
    void'($urandom(seed));
    $readmemh({folder, "/channels.hex"}, channels);
    $readmemh({folder, "/rc.hex"}, rc);
    $readmemh({folder, "/summary.hex"}, summary);
    beat_count = summary[0];
    symbol_count = summary[1];
    full_rate = summary[3];
    busy_hold = summary[4];
    $readmemh({folder, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({folder, "/words.hex"}, words, 0, symbol_count * 1024 - 1);
    $readmemh({folder, "/meta.hex"}, meta, 0, symbol_count - 1);

    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (s_axis_tready !== 1'b0 || window_idle !== 1'b1)
      fail("window not idle with RUN clear after reset");

    // Table contents and read timing
    for (index = 0; index < 256; index = index + 1)
      table_access(1'b1, index[7:0], rc[index]);
    for (index = 0; index < 16; index = index + 1)
      table_read_check(8'($urandom_range(0, 255)));
    table_read_check(8'd0);
    table_read_check(8'd255);

    for (index = 0; index < 6; index = index + 1)
      channel_config[index*32 +: 32] = channels[index];
    @(negedge clk);
    run = 1'b1;
    @(negedge clk);
    streaming = 1'b1;

    index = 0;
    while ((!finished || loaded < symbol_count) && index < 200000) begin
      @(posedge clk);
      index = index + 1;
    end
    repeat (20) @(posedge clk);

    if (loaded != symbol_count)
      fail($sformatf("%0d symbols loaded, expected %0d", loaded, symbol_count));
    if (sos_events != summary[2])
      fail($sformatf("%0d SOS_ERROR events, expected %0d", sos_events, summary[2]));
    if (window_idle !== 1'b1)
      fail("window not idle at the end");
    if (full_rate && stalls != 0)
      fail($sformatf("%0d stall cycles at full rate", stalls));
    if (busy_hold != 0 && (wait_starts == wait_starts_zero || wait_starts_zero == 0))
      fail($sformatf("%0d symbol starts met no free buffer, %0d of them of prefix 0: the case needs both kinds",
                     wait_starts, wait_starts_zero));

    $display("window %s: %0d beats, %0d symbols, %0d SOS_ERROR events, %0d stall cycles",
             folder, beat_count, loaded, sos_events, stalls);
    $display("%0d symbol starts met no free buffer (%0d of prefix 0), %0d cycles of body beats waiting",
             wait_starts, wait_starts_zero, body_waits);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
