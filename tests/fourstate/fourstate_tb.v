`timescale 1ns/1ps

module fourstate_tb;

  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg rst_n = 1'b0;
  reg apb_presetn = 1'b0;

  always #0.4444 clk = ~clk;

  initial begin
    #2.7;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // IDLE TRAFFIC
  wire [31:0] m_axis_tdata;
  wire [22:0] m_axis_tuser;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  wire        s_axis_tready;
  wire        desc_ready;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [15:0] scan_out;

  rxfft dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (4'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .desc_data     (64'd0),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUT CHECK
  wire [5:0] control = {s_axis_tready, desc_ready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr};
  reg        checking = 1'b0;
  integer    unknown = 0;

  always @(negedge clk)
    if (checking && ^control === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("%0t: unknown control output: s_axis_tready %b desc_ready %b m_axis_tvalid %b m_axis_tlast %b apb_pready %b apb_pslverr %b",
                 $time, s_axis_tready, desc_ready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr);
    end

  // CLOCK GATES IN RESET
  // A gate closed during reset would leave its registers unreset, but Icarus
  // clocks them anyway when the enable is unknown, since 0 to x is a rising
  // edge. So every gate enable must be 1 while the core reset is applied.
  wire [5:0] gate_enable = {dut.u_window.u_clock_gate.enable,
                            dut.u_buffer.u_clock_gate_a.enable,
                            dut.u_buffer.u_clock_gate_b.enable,
                            dut.u_engine.u_clock_gate.enable,
                            dut.u_desc_queue.u_clock_gate.enable,
                            dut.u_ramp.u_clock_gate.enable};
  integer    closed = 0;

  always @(negedge clk)
    if (dut.core_rst_n === 1'b0 && gate_enable !== 6'b111111) begin
      closed = closed + 1;
      if (closed <= 10)
        $display("%0t: clock gate not open in reset: window %b buffer A %b buffer B %b engine %b queue %b ramp %b",
                 $time, gate_enable[5], gate_enable[4], gate_enable[3], gate_enable[2], gate_enable[1], gate_enable[0]);
    end

  // Checking starts two clock cycles after a release and stops when the next reset falls.
  task release_and_check;
    begin
      repeat (2) @(posedge clk);
      checking = 1'b1;
      repeat (300) @(posedge clk);
    end
  endtask

  initial begin
    // Both resets from power-up
    repeat (20) @(negedge clk);
    repeat (3) @(negedge apb_pclk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    release_and_check;

    // Core reset alone
    checking = 1'b0;
    #3.1 rst_n = 1'b0;
    repeat (25) @(negedge clk);
    rst_n = 1'b1;
    release_and_check;

    // APB reset alone
    checking = 1'b0;
    #1.7 apb_presetn = 1'b0;
    repeat (3) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    release_and_check;

    if (unknown == 0 && closed == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output, %0d with a gate closed in reset", unknown, closed);
    $finish;
  end

endmodule
