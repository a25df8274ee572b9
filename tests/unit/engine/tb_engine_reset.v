`timescale 1ps / 1ps

module tb_engine_reset;

  parameter NUM_CMUL = 3;

  reg clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg engine_ready = 1'b0;
  reg table_request = 1'b0;
  reg table_write = 1'b0;
  reg [7:0] table_index = 8'd0;
  reg [255:0] engine_rdata = 256'd0;

  wire engine_start;
  wire [3:0] engine_enable;
  wire [3:0] engine_write;
  wire [31:0] engine_address;
  wire [255:0] engine_wdata;
  wire engine_done;
  wire [4:0] engine_exponent;
  wire [31:0] twiddle_table_rdata;
  wire engine_idle;

  integer errors = 0;
  integer cycle = 0;
  integer entry;

  always #444 clk = ~clk;

  fft_engine #(
    .NUM_CMUL (NUM_CMUL)
  ) dut (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .engine_ready        (engine_ready),
    .engine_start        (engine_start),
    .engine_range        (4'd15),
    .engine_channel      (3'd0),
    .engine_enable       (engine_enable),
    .engine_write        (engine_write),
    .engine_address      (engine_address),
    .engine_wdata        (engine_wdata),
    .engine_rdata        (engine_rdata),
    .engine_done         (engine_done),
    .engine_exponent     (engine_exponent),
    .table_request       (table_request),
    .table_select        (2'd1),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_wdata         (32'h7fff_0000),
    .twiddle_table_rdata (twiddle_table_rdata),
    .engine_idle         (engine_idle)
  );

  // Every output must be known from the first clock edge in reset on.
  wire [333:0] outputs = {engine_start, engine_enable, engine_write, engine_address, engine_wdata,
                          engine_done, engine_exponent, twiddle_table_rdata, engine_idle};

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > 1 && ^outputs === 1'bx) begin
      $display("ERROR cycle %0d: unknown output %b", cycle, outputs);
      errors = errors + 1;
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;

    // Table writes and a read while idle. The tables have no content after
    // power-up, so every entry is written before the transform.
    for (entry = 0; entry < 256; entry = entry + 1) begin
      @(negedge clk);
      table_request = 1'b1;
      table_write = 1'b1;
      table_index = entry;
      @(negedge clk);
      table_request = 1'b0;
      table_write = 1'b0;
      repeat (6) @(negedge clk);
    end
    table_index = 8'd0;
    table_request = 1'b1;
    @(negedge clk);
    table_request = 1'b0;
    repeat (8) @(negedge clk);

    // Part of a transform, a reset in it, and the idle cycles after
    engine_ready = 1'b1;
    @(negedge clk);
    engine_ready = 1'b0;
    repeat (700) @(negedge clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (30) @(negedge clk);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
