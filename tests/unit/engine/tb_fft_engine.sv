`timescale 1ps / 1ps

module tb_fft_engine;

  parameter NUM_CMUL = 3;
  parameter CASES = 23;
  parameter MAX_CYCLES = NUM_CMUL == 2 ? 4500 : 3200;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  longint cycle = 0;

  always #444 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ENGINE
  logic         engine_ready = 1'b0;
  logic [3:0]   engine_range = 4'd0;
  logic         table_request = 1'b0;
  logic [1:0]   table_select = 2'd0;
  logic         table_write = 1'b0;
  logic [7:0]   table_index = 8'd0;
  logic [31:0]  table_wdata = 32'd0;
  logic [255:0] engine_rdata;
  wire          engine_start;
  wire [3:0]    engine_enable;
  wire [3:0]    engine_write;
  wire [31:0]   engine_address;
  wire [255:0]  engine_wdata;
  wire          engine_done;
  wire [4:0]    engine_exponent;
  wire [31:0]   twiddle_table_rdata;
  wire          engine_idle;

  fft_engine #(
    .NUM_CMUL (NUM_CMUL)
  ) dut (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .engine_ready        (engine_ready),
    .engine_start        (engine_start),
    .engine_range        (engine_range),
    .engine_channel      (3'd5),
    .engine_enable       (engine_enable),
    .engine_write        (engine_write),
    .engine_address      (engine_address),
    .engine_wdata        (engine_wdata),
    .engine_rdata        (engine_rdata),
    .engine_done         (engine_done),
    .engine_exponent     (engine_exponent),
    .table_request       (table_request),
    .table_select        (table_select),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .twiddle_table_rdata (twiddle_table_rdata),
    .engine_idle         (engine_idle)
  );

  // VECTORS
  logic [63:0] input_words [0:CASES * 1024 - 1];
  logic [63:0] expected_words [0:CASES * 6 * 1024 - 1];
  logic [7:0]  case_values [0:CASES * 2 - 1];
  logic [31:0] twiddle_entries [0:255];
  string       folder;

  int errors = 0;

  function automatic int bank_of(int m);
    return ((m >> 8) + (m >> 6) + (m >> 4) + (m >> 2) + m) & 3;
  endfunction

  // BUFFER MODEL
  // Requests are registered beside the banks, the bank reads in the next cycle
  // and its output is registered once more, so read data is on engine_rdata
  // three cycles after the request. Other cycles carry a marker pattern.
  logic [63:0]  bank_memory [0:3][0:255];
  logic [3:0]   request_enable = 4'd0;
  logic [3:0]   request_write = 4'd0;
  logic [31:0]  request_address;
  logic [255:0] request_wdata;
  logic [63:0]  bank_output [0:3];
  logic [3:0]   bank_read = 4'd0;
  int           bank_writes = 0;
  int           busy_case = -1;
  logic         engine_busy = 1'b0;

  always @(posedge clk) begin
    request_enable <= engine_enable;
    request_write <= engine_write;
    request_address <= engine_address;
    request_wdata <= engine_wdata;
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] <= request_enable[bank] & ~request_write[bank];
      if (request_enable[bank] && request_write[bank])
        bank_memory[bank][request_address[bank * 8 +: 8]] <= request_wdata[bank * 64 +: 64];
      if (request_enable[bank] && !request_write[bank])
        bank_output[bank] <= bank_memory[bank][request_address[bank * 8 +: 8]];
      engine_rdata[bank * 64 +: 64] <= bank_read[bank] ? bank_output[bank] : 64'h5a5a_a5a5_5a5a_a5a5;
    end
    if (request_enable[0] && request_write[0])
      bank_writes <= bank_writes + 1;
  end

  // Every request uses all four banks, and only while a transform runs.
  always @(negedge clk) begin
    if (core_rst_n && engine_enable != 4'd0) begin
      if (engine_enable != 4'hf || (engine_write != 4'h0 && engine_write != 4'hf)) begin
        $display("ERROR cycle %0d: partial request enable %b write %b", cycle, engine_enable, engine_write);
        errors++;
      end
      if (!engine_busy) begin
        $display("ERROR cycle %0d: bank request outside a transform", cycle);
        errors++;
      end
    end
  end

  // PASS CHECK
  // After every 256 write-backs the buffer holds one whole pass of the model.
  int checked_passes = 0;

  task automatic compare_pass(int number, int pass);
    int wrong = 0;
    for (int m = 0; m < 1024; m++) begin
      logic [63:0] expected = expected_words[(number * 6 + pass) * 1024 + m];
      logic [63:0] actual = bank_memory[bank_of(m)][m >> 2];
      if (actual !== expected) begin
        if (wrong < 4)
          $display("ERROR case %0d pass %0d word %0d: got %016h expected %016h", number, pass, m, actual, expected);
        wrong++;
      end
    end
    if (wrong != 0) begin
      $display("ERROR case %0d pass %0d: %0d of 1024 words differ", number, pass, wrong);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (busy_case >= 0 && bank_writes != 0 && bank_writes % 256 == 0 && bank_writes / 256 > checked_passes) begin
      compare_pass(busy_case, bank_writes / 256 - 1);
      checked_passes = bank_writes / 256;
    end
  end

  // TABLE BUS
  task automatic table_access(input logic write, input logic [1:0] select, input logic [7:0] index,
                              input logic [31:0] data);
    @(negedge clk);
    table_request <= 1'b1;
    table_select <= select;
    table_write <= write;
    table_index <= index;
    table_wdata <= data;
    @(negedge clk);
    table_request <= 1'b0;
    table_write <= 1'b0;
    table_wdata <= 32'h5a5a_5a5a;
    repeat (6) @(negedge clk);
  endtask

  // Read data is valid from the third cycle after the request until the next request.
  task automatic table_read_check(input logic [7:0] index, input logic [31:0] expected);
    @(negedge clk);
    table_request <= 1'b1;
    table_select <= 2'd1;
    table_write <= 1'b0;
    table_index <= index;
    @(negedge clk);
    table_request <= 1'b0;
    table_index <= ~index;
    @(negedge clk);
    for (int wait_cycles = 3; wait_cycles < 12; wait_cycles++) begin
      @(negedge clk);
      if (twiddle_table_rdata !== expected) begin
        $display("ERROR table read %0d, cycle %0d after the request: got %08h expected %08h",
                 index, wait_cycles, twiddle_table_rdata, expected);
        errors++;
      end
    end
  endtask

  task automatic load_tables();
    for (int index = 0; index < 256; index++)
      table_access(1'b1, 2'd1, index[7:0], twiddle_entries[index]);

    // Requests for other tables must leave the twiddle tables alone.
    table_access(1'b1, 2'd0, 8'd5, 32'h1234_5678);
    table_access(1'b1, 2'd2, 8'd200, 32'h8765_4321);
    table_access(1'b0, 2'd2, 8'd7, 32'd0);

    table_read_check(8'd0, twiddle_entries[0]);
    table_read_check(8'd5, twiddle_entries[5]);
    table_read_check(8'd200, twiddle_entries[200]);
    table_read_check(8'd255, twiddle_entries[255]);
  endtask

  // TRANSFORM
  task automatic load_symbol(int number);
    for (int m = 0; m < 1024; m++)
      bank_memory[bank_of(m)][m >> 2] = input_words[number * 1024 + m];
  endtask

  task automatic run_case(int number, output longint cycles);
    longint start_cycle;
    load_symbol(number);
    checked_passes = 0;
    @(negedge clk);
    bank_writes <= 0;
    engine_range <= case_values[number * 2][3:0];
    engine_ready <= 1'b1;
    do @(negedge clk); while (!engine_start);
    start_cycle = cycle;
    busy_case = number;
    engine_busy = 1'b1;
    @(negedge clk);
    engine_ready <= 1'b0;
    do begin
      @(negedge clk);
      if (engine_idle && !engine_done) begin
        $display("ERROR case %0d: engine_idle during the transform", number);
        errors++;
      end
      if (cycle - start_cycle > 6000) begin
        $display("ERROR case %0d: no engine_done after 6000 cycles", number);
        $display("BENCH FAIL");
        $finish;
      end
    end while (!engine_done);
    cycles = cycle - start_cycle;
    repeat (2) @(negedge clk);
    busy_case = -1;
    engine_busy = 1'b0;
    if (checked_passes != 6) begin
      $display("ERROR case %0d: %0d passes written back", number, checked_passes);
      errors++;
    end
    if (engine_exponent !== case_values[number * 2 + 1][4:0]) begin
      $display("ERROR case %0d: exponent %0d expected %0d", number, engine_exponent, case_values[number * 2 + 1]);
      errors++;
    end
    if (engine_done || !engine_idle) begin
      $display("ERROR case %0d: engine_done not a pulse or engine not idle after it", number);
      errors++;
    end
  endtask

  // RESET IN A TRANSFORM
  task automatic reset_in_transform(int number);
    load_symbol(number);
    @(negedge clk);
    engine_range <= case_values[number * 2][3:0];
    engine_ready <= 1'b1;
    do @(negedge clk); while (!engine_start);
    engine_busy = 1'b1;
    @(negedge clk);
    engine_ready <= 1'b0;
    repeat (1500) @(negedge clk);
    core_rst_n <= 1'b0;
    repeat (2) @(negedge clk);
    @(negedge clk);
    if (engine_enable != 4'd0 || engine_done || engine_start || !engine_idle || engine_exponent != 5'd0) begin
      $display("ERROR reset in a transform: outputs not cleared");
      errors++;
    end
    engine_busy = 1'b0;
    @(negedge clk);
    core_rst_n <= 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (engine_enable != 4'd0 || engine_done || engine_start) begin
        $display("ERROR reset in a transform: engine active after reset without engine_ready");
        errors++;
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(64'd888 * 64'd400000);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  longint cycles;
  longint slowest = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "vectors";
    $readmemh({folder, "/input.hex"}, input_words);
    $readmemh({folder, "/expected.hex"}, expected_words);
    $readmemh({folder, "/cases.hex"}, case_values);
    $readmemh({folder, "/twiddle.hex"}, twiddle_entries);

    repeat (4) @(negedge clk);
    @(negedge clk);
    if (engine_enable != 4'd0 || engine_start || engine_done || !engine_idle) begin
      $display("ERROR outputs during reset");
      errors++;
    end
    @(negedge clk);
    core_rst_n <= 1'b1;

    load_tables();

    for (int number = 0; number < CASES; number++) begin
      run_case(number, cycles);
      $display("case %0d: %0d cycles from engine_start to engine_done, exponent %0d", number, cycles, engine_exponent);
      if (cycles > slowest)
        slowest = cycles;
      repeat (number % 3) @(negedge clk);
    end

    reset_in_transform(0);
    run_case(1, cycles);
    $display("after reset: %0d cycles, exponent %0d", cycles, engine_exponent);

    $display("FIGURE engine_symbol_cycles %0d", slowest);
    if (slowest > MAX_CYCLES) begin
      $display("ERROR %0d cycles a symbol, more than %0d", slowest, MAX_CYCLES);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
