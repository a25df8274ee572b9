`timescale 1ps / 1ps

module tb_engine_gates;

  parameter NUM_CMUL = 2;

  localparam BUTTERFLIES = 5 * 512;              // radix-4 butterflies of a transform

  reg clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg engine_ready = 1'b0;
  reg table_request = 1'b0;
  reg table_write = 1'b0;
  reg [7:0] table_index = 8'd0;

  wire engine_start;
  wire [3:0] engine_enable;
  wire [3:0] engine_write;
  wire [31:0] engine_address;
  wire [255:0] engine_wdata;
  wire engine_done;
  wire [4:0] engine_exponent;
  wire [31:0] twiddle_table_rdata;
  wire engine_idle;

  always #444 clk = ~clk;

  fft_engine #(
    .NUM_CMUL (NUM_CMUL)
  ) dut (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .engine_ready        (engine_ready),
    .engine_start        (engine_start),
    .engine_range        (4'd15),
    .engine_channel      (3'd0),
    .engine_enable       (engine_enable),
    .engine_write        (engine_write),
    .engine_address      (engine_address),
    .engine_wdata        (engine_wdata),
    .engine_rdata        (256'd0),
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

  // PROBES
  // The engine's gated clock and the pins of the three twiddle macros.
  wire       gated_clk = dut.gated_clk;
  wire [2:0] macro_enable = {dut.u_twiddle3.u_macro.ce_in, dut.u_twiddle2.u_macro.ce_in, dut.u_twiddle1.u_macro.ce_in};
  wire [2:0] macro_write = {dut.u_twiddle3.u_macro.we_in, dut.u_twiddle2.u_macro.we_in, dut.u_twiddle1.u_macro.we_in};

  integer errors = 0;
  integer clock_edges = 0;
  integer gated_edges = 0;
  integer busy_edges = 0;
  integer reads [0:2];
  integer writes [0:2];
  integer number;
  integer access;

  initial
    for (number = 0; number < 3; number = number + 1) begin
      reads[number] = 0;
      writes[number] = 0;
    end

  always @(posedge clk) begin
    clock_edges = clock_edges + 1;
    if (engine_idle === 1'b0)
      busy_edges = busy_edges + 1;
  end

  // Macro pins are taken as the macros see them, at the gated edge.
  always @(posedge gated_clk) begin
    gated_edges = gated_edges + 1;
    for (number = 0; number < 3; number = number + 1) begin
      if (core_rst_n && (macro_enable[number] === 1'bx || (macro_enable[number] && macro_write[number] === 1'bx))) begin
        $display("ERROR cycle %0d: twiddle table %0d has enable %b, write %b", clock_edges, number + 1,
                 macro_enable[number], macro_write[number]);
        errors = errors + 1;
      end
      if (macro_enable[number] === 1'b1 && macro_write[number] === 1'b1)
        writes[number] = writes[number] + 1;
      if (macro_enable[number] === 1'b1 && macro_write[number] === 1'b0)
        reads[number] = reads[number] + 1;
    end
  end

  // COUNTS
  task restart_counts;
    begin
      clock_edges = 0;
      gated_edges = 0;
      busy_edges = 0;
      for (number = 0; number < 3; number = number + 1) begin
        reads[number] = 0;
        writes[number] = 0;
      end
    end
  endtask

  task expect_count(input [8*80-1:0] what, input integer found, input integer expected);
    if (found != expected) begin
      $display("ERROR %0s: %0d, expected %0d", what, found, expected);
      errors = errors + 1;
    end
  endtask

  task expect_tables(input [8*40-1:0] phase, input integer expected_reads, input integer expected_writes);
    for (number = 0; number < 3; number = number + 1) begin
      if (reads[number] != expected_reads || writes[number] != expected_writes) begin
        $display("ERROR %0s: twiddle table %0d enabled for %0d reads and %0d writes, expected %0d and %0d",
                 phase, number + 1, reads[number], writes[number], expected_reads, expected_writes);
        errors = errors + 1;
      end
    end
  endtask

  task idle(input integer count, input [8*40-1:0] phase);
    begin
      restart_counts;
      repeat (count) @(negedge clk);
      $display("%0s: %0d gated edges in %0d cycles", phase, gated_edges, clock_edges);
      expect_count({phase, ", gated edges"}, gated_edges, 0);
      expect_tables(phase, 0, 0);
    end
  endtask

  initial begin
    // RESET
    // Every gate is open in reset, so the gated registers see it.
    restart_counts;
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    expect_count("gated edges in reset", gated_edges, clock_edges);
    idle(100, "idle after reset");

    // TABLE ACCESSES
    // One write fills all three tables and one read reads all three. The clock runs
    // from the request until the read data register is loaded, three edges.
    restart_counts;
    for (access = 0; access < 12; access = access + 1) begin
      table_request = 1'b1;
      table_write = access < 8;
      table_index = access * 29;
      @(negedge clk);
      table_request = 1'b0;
      table_write = 1'b0;
      repeat (7) @(negedge clk);
    end
    $display("table accesses: %0d gated edges in %0d cycles, table 3 read %0d times", gated_edges, clock_edges, reads[2]);
    expect_count("gated edges for 12 table accesses", gated_edges, 3 * 12);
    expect_tables("12 table accesses", 4, 8);
    idle(100, "idle after table accesses");

    // SCAN ENABLE
    // The test enable opens the gate whatever the engine does.
    restart_counts;
    scan_en = 1'b1;
    repeat (20) @(negedge clk);
    scan_en = 1'b0;
    expect_count("gated edges with scan_en", gated_edges, 20);
    idle(50, "idle after scan_en");

    // TRANSFORM
    // The clock runs in every cycle of the transform. Each table is read once for
    // every radix-4 butterfly, for the leg that it serves, and never written.
    restart_counts;
    engine_ready = 1'b1;
    @(posedge engine_start);
    @(negedge clk);
    engine_ready = 1'b0;
    @(posedge engine_done);
    repeat (4) @(negedge clk);
    $display("transform: %0d gated edges, %0d busy cycles, tables read %0d, %0d and %0d times", gated_edges,
             busy_edges, reads[0], reads[1], reads[2]);
    expect_count("gated edges in the transform", gated_edges, busy_edges);
    expect_tables("transform", BUTTERFLIES, 0);
    idle(100, "idle after the transform");

    // RESET IN A TRANSFORM
    engine_ready = 1'b1;
    @(posedge engine_start);
    @(negedge clk);
    engine_ready = 1'b0;
    repeat (700) @(negedge clk);
    restart_counts;
    core_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    expect_count("gated edges in a reset in the transform", gated_edges, clock_edges);
    idle(100, "idle after a reset in the transform");

    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
