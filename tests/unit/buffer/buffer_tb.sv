`timescale 1ns/1ps

module buffer_tb;

  localparam EMPTY = 0;
  localparam FULL  = 1;
  localparam BUSY  = 2;
  localparam DONE  = 3;

  // DUT CONNECTIONS
  reg          clk = 1'b0;
  reg          core_rst_n = 1'b0;
  wire         load_ready;
  reg          load_write = 1'b0;
  reg  [9:0]   load_word = 10'd0;
  reg  [63:0]  load_data = 64'd0;
  reg          load_done = 1'b0;
  reg  [3:0]   load_range = 4'd0;
  reg  [2:0]   load_channel = 3'd0;
  wire         engine_ready;
  reg          engine_start = 1'b0;
  wire [3:0]   engine_range;
  wire [2:0]   engine_channel;
  reg  [3:0]   engine_enable = 4'd0;
  reg  [3:0]   engine_write = 4'd0;
  reg  [31:0]  engine_address = 32'd0;
  reg  [255:0] engine_wdata = 256'd0;
  wire [255:0] engine_rdata;
  reg          engine_done = 1'b0;
  reg  [4:0]   engine_exponent = 5'd0;
  wire         unload_ready;
  wire [4:0]   unload_exponent;
  wire [2:0]   unload_channel;
  reg          unload_advance = 1'b0;
  reg          unload_read = 1'b0;
  reg  [10:0]  unload_bin = 11'd0;
  wire [31:0]  unload_data;
  reg          unload_done = 1'b0;
  wire         buffers_empty;

  fft_buffer dut (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .load_ready      (load_ready),
    .load_write      (load_write),
    .load_word       (load_word),
    .load_data       (load_data),
    .load_done       (load_done),
    .load_range      (load_range),
    .load_channel    (load_channel),
    .engine_ready    (engine_ready),
    .engine_start    (engine_start),
    .engine_range    (engine_range),
    .engine_channel  (engine_channel),
    .engine_enable   (engine_enable),
    .engine_write    (engine_write),
    .engine_address  (engine_address),
    .engine_wdata    (engine_wdata),
    .engine_rdata    (engine_rdata),
    .engine_done     (engine_done),
    .engine_exponent (engine_exponent),
    .unload_ready    (unload_ready),
    .unload_exponent (unload_exponent),
    .unload_channel  (unload_channel),
    .unload_advance  (unload_advance),
    .unload_read     (unload_read),
    .unload_bin      (unload_bin),
    .unload_data     (unload_data),
    .unload_done     (unload_done),
    .buffers_empty   (buffers_empty)
  );

  always #0.5 clk = ~clk;

  integer seed = 1;
  integer symbols = 6;
  integer errors = 0;
  integer cycle = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ADDRESS MAPPING
  function automatic [1:0] bank_of(input [9:0] m);
    bank_of = m[9:8] + m[7:6] + m[5:4] + m[3:2] + m[1:0];
  endfunction

  function automatic [9:0] word_at(input [1:0] bank, input [7:0] address);
    reg [1:0] low;
    low = bank - (address[7:6] + address[5:4] + address[3:2] + address[1:0]);
    word_at = {address, low};
  endfunction

  function automatic [9:0] word_of_bin(input [10:0] k);
    word_of_bin = {k[1:0], k[3:2], k[5:4], k[7:6], k[9:8]};
  endfunction

  // REFERENCE STATE
  // Contents, states and turns as the specification defines them, updated
  // from the events this bench raises.
  reg [63:0] contents [0:1][0:1023];
  integer    state [0:1];
  integer    load_turn = 0;
  integer    engine_turn = 0;
  integer    unload_turn = 0;
  reg [3:0]  saved_range [0:1];
  reg [2:0]  saved_channel [0:1];
  reg [4:0]  saved_exponent [0:1];

  always @(posedge clk) begin
    if (core_rst_n) begin
      cycle = cycle + 1;
      if (load_ready !== (state[load_turn] == EMPTY))
        fail("load_ready differs from the reference");
      if (engine_ready !== (state[engine_turn] == FULL))
        fail("engine_ready differs from the reference");
      if (unload_ready !== (state[unload_turn] == DONE))
        fail("unload_ready differs from the reference");
      if (buffers_empty !== (state[0] == EMPTY && state[1] == EMPTY))
        fail("buffers_empty differs from the reference");
      if (engine_ready && {engine_range, engine_channel} !== {saved_range[engine_turn], saved_channel[engine_turn]})
        fail("engine_range or engine_channel not held from the load");
      if (unload_ready && {unload_exponent, unload_channel} !== {saved_exponent[unload_turn], saved_channel[unload_turn]})
        fail("unload_exponent or unload_channel not held");
    end
  end

  // LOAD SIDE
  integer loads = 0;
  integer load_count = 0;
  integer load_phase = 0;               // 0 waiting, 1 writing, 2 done pulse
  integer load_step = 0;

  always @(posedge clk) begin
    if (core_rst_n) begin
      load_write <= 1'b0;
      load_done <= 1'b0;
      if (load_done) begin
        state[load_turn] = FULL;
        saved_range[load_turn] = load_range;
        saved_channel[load_turn] = load_channel;
        load_turn = 1 - load_turn;
        loads = loads + 1;
      end
      if (load_write) begin
        if (state[load_turn] != EMPTY)
          fail("bench writes a buffer that is not EMPTY");
        contents[load_turn][load_word] = load_data;
      end

      case (load_phase)
        0: if (load_ready && !load_done && load_count < symbols) begin
             load_phase = 1;
             load_step = 0;
           end
        1: if ($urandom_range(0, 7) != 0) begin
             load_write <= 1'b1;
             load_word <= 10'((load_step * 397 + load_count * 11) % 1024);
             load_data <= {$urandom, $urandom};
             load_step = load_step + 1;
             if (load_step == 1024)
               load_phase = 2;
           end
        default: begin
          load_done <= 1'b1;
          load_range <= 4'($urandom);
          load_channel <= 3'($urandom_range(0, 5));
          load_count = load_count + 1;
          load_phase = 0;
        end
      endcase
    end
  end

  // ENGINE SIDE
  // Each symbol gets one pass: read four banks at scattered addresses, check
  // the data three cycles later and write it back changed.
  integer    engine_phase = 0;
  integer    engine_slot = 0;
  integer    engine_wait = 0;
  integer    engine_count = 0;
  reg [7:0]  slot_address [0:3];
  reg [3:0]  slot_banks;
  reg        start_with_read;

  task automatic engine_request(input bit write);
    integer b;
    reg [9:0] m;
    engine_enable <= slot_banks;
    engine_write <= write ? slot_banks : 4'd0;
    for (b = 0; b < 4; b = b + 1) begin
      engine_address[b*8 +: 8] <= slot_address[b];
      m = word_at(b[1:0], slot_address[b]);
      if (write && slot_banks[b]) begin
        engine_wdata[b*64 +: 64] <= ~contents[engine_turn][m] ^ {54'd0, m};
        contents[engine_turn][m] = ~contents[engine_turn][m] ^ {54'd0, m};
      end
    end
  endtask

  task automatic engine_slot_setup();
    integer b;
    for (b = 0; b < 4; b = b + 1)
      slot_address[b] = 8'(engine_slot + 37 * b + engine_count);
    slot_banks = (engine_slot % 5 == 0) ? 4'($urandom_range(1, 15)) : 4'hf;
  endtask

  always @(posedge clk) begin
    integer b;
    reg [9:0] m;
    if (core_rst_n) begin
      engine_start <= 1'b0;
      engine_done <= 1'b0;
      engine_enable <= 4'd0;
      engine_write <= 4'd0;
      if (engine_start)
        state[engine_turn] = BUSY;
      if (engine_done) begin
        state[engine_turn] = DONE;
        saved_exponent[engine_turn] = engine_exponent;
        engine_turn = 1 - engine_turn;
      end

      case (engine_phase)
        0: if (engine_ready && !engine_start && engine_count < symbols && $urandom_range(0, 3) == 0) begin
             engine_start <= 1'b1;
             engine_slot = 0;
             engine_slot_setup();
             start_with_read = $urandom_range(0, 1);
             if (start_with_read) begin
               engine_request(1'b0);
               engine_wait = 0;
               engine_phase = 2;
             end else begin
               engine_phase = 1;
             end
           end
        1: begin
             engine_request(1'b0);
             engine_wait = 0;
             engine_phase = 2;
           end
        2: begin
             engine_wait = engine_wait + 1;
             if (engine_wait == 4) begin
               for (b = 0; b < 4; b = b + 1) begin
                 m = word_at(b[1:0], slot_address[b]);
                 if (slot_banks[b] && engine_rdata[b*64 +: 64] !== contents[engine_turn][m])
                   fail($sformatf("engine read bank %0d address %0d is %h, expected word %0d = %h",
                                  b, slot_address[b], engine_rdata[b*64 +: 64], m, contents[engine_turn][m]));
               end
               engine_request(1'b1);
               engine_slot = engine_slot + 1;
               if (engine_slot == 256) begin
                 engine_done <= 1'b1;
                 engine_exponent <= 5'($urandom);
                 engine_count = engine_count + 1;
                 engine_phase = 0;
               end else begin
                 engine_phase = 3;
               end
             end
           end
        default: begin
          engine_slot_setup();
          engine_request(1'b0);
          engine_wait = 0;
          engine_phase = 2;
        end
      endcase
    end
  end

  // UNLOAD SIDE
  // Walks bins upward with stalls and unread gaps. Every cycle, unload_data
  // must be the bin read three advances back.
  integer    unload_phase = 0;
  integer    unload_count = 0;
  integer    unload_last = 0;
  integer    unload_drain = 0;
  integer    checked_bins = 0;
  reg        history_read [0:2];
  reg [10:0] history_bin [0:2];
  reg [31:0] history_value [0:2];
  reg [63:0] expected_word;
  reg        early_done;
  reg        unload_waiting;
  integer    last_read_advances;

  initial begin
    history_read[0] = 1'b0;
    history_read[1] = 1'b0;
    history_read[2] = 1'b0;
  end

  always @(posedge clk) begin
    if (core_rst_n) begin
      unload_waiting = (unload_phase == 0);
      unload_done <= 1'b0;
      if (unload_done) begin
        state[unload_turn] = EMPTY;
        unload_turn = 1 - unload_turn;
      end

      if (history_read[2]) begin
        if (unload_data !== history_value[2])
          fail($sformatf("unload bin %0d is %h, expected %h", history_bin[2], unload_data, history_value[2]));
        else if (unload_advance)
          checked_bins = checked_bins + 1;
      end

      // The bin's value is taken when it is requested, since a load may follow the unload closely.
      if (unload_advance) begin
        expected_word = contents[unload_turn][word_of_bin(unload_bin)];
        history_read[2] = history_read[1];
        history_bin[2] = history_bin[1];
        history_value[2] = history_value[1];
        history_read[1] = history_read[0];
        history_bin[1] = history_bin[0];
        history_value[1] = history_value[0];
        history_read[0] = unload_read;
        history_bin[0] = unload_bin;
        history_value[0] = unload_bin[10] ? expected_word[63:32] : expected_word[31:0];
      end

      // The buffer is freed either once the last read has reached the bank or once its data has been taken.
      if (unload_phase == 2 && unload_advance) begin
        last_read_advances = last_read_advances + 1;
        if (last_read_advances == (early_done ? 1 : 3)) begin
          unload_done <= 1'b1;
          unload_count = unload_count + 1;
          unload_phase = 0;
        end
      end

      if (unload_advance && unload_phase == 1) begin
        if (unload_bin == 11'(unload_last)) begin
          unload_phase = 2;
          unload_read <= 1'b0;
          last_read_advances = 0;
        end else begin
          unload_bin <= unload_bin + 11'd1;
          unload_read <= ($urandom_range(0, 3) != 0);
        end
      end

      if (unload_waiting && unload_ready && !unload_done && unload_count < symbols && $urandom_range(0, 2) == 0) begin
        unload_phase = 1;
        unload_last = (unload_count % 3 == 0) ? 2047 : $urandom_range(1024, 2047);
        unload_bin <= 11'((unload_count % 3 == 0) ? 0 : $urandom_range(0, 1023));
        unload_read <= 1'b1;
        early_done = $urandom_range(0, 1);
      end

      unload_advance <= ($urandom_range(0, 4) != 0);
    end
  end

  // SEQUENCE
  initial begin
    integer index;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("symbols=%d", symbols));
    void'($urandom(seed));
    state[0] = EMPTY;
    state[1] = EMPTY;

    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;

    index = 0;
    while ((unload_count < symbols || unload_drain < 8) && index < 200000) begin
      @(posedge clk);
      index = index + 1;
      if (unload_count == symbols)
        unload_drain = unload_drain + 1;
    end

    if (unload_count != symbols)
      fail($sformatf("%0d symbols unloaded, expected %0d", unload_count, symbols));
    if (buffers_empty !== 1'b1)
      fail("buffers not empty at the end");
    $display("buffer: %0d symbols loaded, %0d unloaded, %0d bins checked, %0d cycles",
             loads, unload_count, checked_bins, cycle);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
