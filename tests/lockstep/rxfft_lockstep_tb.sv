`timescale 1ns/1ps

// Lockstep harness of the whole block: seeded traffic from a test case, every port traced each clock.
module rxfft_lockstep_tb;

  localparam int RUN_CYCLES = 2000000;

  // SETTINGS
  string case_name;
  string trace_name;
  int    trace_file = 0;
  int    seed = 1;
  bit    core_reset_run = 1'b0;
  longint unsigned stimulus_state;
  longint unsigned sequence_state;

  // CLOCKS
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  longint cycle = 0;

  always #0.4444 clk = !clk;
  always #5.0 apb_pclk = !apb_pclk;

  // DESIGN
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [63:0] desc_data = '0;
  logic        desc_valid = 1'b0;
  wire         desc_ready;
  wire  [31:0] m_axis_tdata;
  wire  [22:0] m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  logic        apb_presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  rxfft dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RANDOM SOURCE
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

  // CASE FILES
  logic [11:0] config_address [$];
  logic [31:0] config_data [$];
  logic [67:0] input_beats [$];
  logic [63:0] descriptors [$];
  logic [55:0] expected [$];
  logic [31:0] expected_status;
  string       file_lines [$];

  task automatic read_file(input string path);
    int    fd;
    string line;
    file_lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot read %s", path);
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      file_lines.push_back(line);
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string       path;
    string       operation;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;

    path = {"tests/cases/", name, "/"};
    read_file({path, "config.txt"});
    foreach (file_lines[i]) begin
      void'($sscanf(file_lines[i], "%s %h %h", operation, first, second));
      config_address.push_back(first[11:0]);
      config_data.push_back(second[31:0]);
    end
    read_file({path, "input.txt"});
    foreach (file_lines[i]) begin
      void'($sscanf(file_lines[i], "%h %h", first, second));
      input_beats.push_back({first[3:0], second});
    end
    read_file({path, "desc.txt"});
    foreach (file_lines[i]) begin
      void'($sscanf(file_lines[i], "%h", first));
      descriptors.push_back(first);
    end
    read_file({path, "expect.txt"});
    foreach (file_lines[i]) begin
      void'($sscanf(file_lines[i], "%h %h %h", first, second, third));
      expected.push_back({first[0], second[22:0], third[31:0]});
    end
    read_file({path, "status.txt"});
    void'($sscanf(file_lines[0], "%h", first));
    expected_status = first[31:0];
  endtask

  // TRAFFIC STATE
  // Changed by the main sequence on the falling edge of clk only.
  bit traffic = 1'b0;
  int input_index = 0;
  int input_wait = 0;
  int input_mode = 0;
  int descriptor_index = 0;
  int descriptor_wait = 0;
  int descriptor_mode = 0;
  int held_back = 0;
  int beat_index = 0;

  // SINK STATE
  int   sink_mode = 0;
  int   sink_left = 0;
  int   stall_left = 0;
  int   target_kind = 0;
  logic ready_next = 1'b1;
  logic aligned = 1'b1;
  logic target_hit;
  logic target_step;

  // TARGETED STALLS
  // The ramp's plan registers are read only when the last cycle advanced,
  // where both versions hold the same state.
  always_comb begin
    case (target_kind)
      0: target_step = dut.u_ramp.plan_start;
      1: target_step = dut.u_ramp.plan_end || dut.u_ramp.plan_empty;
      2: target_step = dut.u_ramp.plan_step && dut.u_ramp.walking && (!dut.u_ramp.in_segment || dut.u_ramp.at_end);
      3: target_step = dut.u_ramp.refill;
      4: target_step = dut.u_ramp.plan_drop;
      5: target_step = dut.u_ramp.end3;
      6: target_step = dut.u_ramp.slot_valid && dut.u_ramp.in_segment && dut.u_ramp.at_end;
      default: target_step = dut.u_ramp.in_symbol && !(dut.u_ramp.plan_start || dut.u_ramp.plan_step
                                                       || dut.u_ramp.plan_drop || dut.u_ramp.plan_end
                                                       || dut.u_ramp.plan_empty);
    endcase
    target_hit = sink_mode == 6 && stall_left == 0 && aligned && m_axis_tvalid && target_step;
  end

  assign m_axis_tready = ready_next && !target_hit;

  // PER-CYCLE STIMULUS
  always @(posedge clk) begin : stimulus
    // SAMPLE SOURCE
    if (s_axis_tvalid && s_axis_tready)
      input_index = input_index + 1;
    if (s_axis_tvalid && !s_axis_tready && rst_n && traffic) begin
      s_axis_tvalid <= 1'b1;
    end else if (traffic && input_index < input_beats.size() && input_wait == 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= input_beats[input_index][67:64];
      s_axis_tdata <= input_beats[input_index][63:0];
      input_wait = (input_mode == 0 || draw(3) != 0) ? 0 : int'(draw(4));
    end else begin
      s_axis_tvalid <= 1'b0;
      if (input_wait > 0)
        input_wait = input_wait - 1;
    end

    // DESCRIPTOR SOURCE
    // Mode 3 offers a descriptor only inside an output stall, or after a
    // long wait, so that descriptors reach a waiting ramp while it stalls.
    if (desc_valid && desc_ready)
      descriptor_index = descriptor_index + 1;
    if (desc_valid && !desc_ready && rst_n && traffic) begin
      desc_valid <= 1'b1;
    end else if (descriptor_mode == 3 && !(m_axis_tvalid && !m_axis_tready) && held_back < 300) begin
      held_back = held_back + 1;
      desc_valid <= 1'b0;
    end else if (traffic && descriptor_index < descriptors.size() && descriptor_wait == 0) begin
      held_back = 0;
      desc_valid <= 1'b1;
      desc_data <= descriptors[descriptor_index];
      descriptor_wait = descriptor_mode == 0 || descriptor_mode == 3 ? 0 : int'(draw(descriptor_mode == 1 ? 40 : 3000));
    end else begin
      desc_valid <= 1'b0;
      if (descriptor_wait > 0)
        descriptor_wait = descriptor_wait - 1;
    end

    // OUTPUT SINK
    if (m_axis_tvalid && m_axis_tready) begin
      if (beat_index >= expected.size())
        fail($sformatf("extra beat tuser %h tdata %h", m_axis_tuser, m_axis_tdata));
      else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != expected[beat_index])
        fail($sformatf("beat %0d: got last %b tuser %h tdata %h, expected %h", beat_index,
                       m_axis_tlast, m_axis_tuser, m_axis_tdata, expected[beat_index]));
      beat_index = beat_index + 1;
    end
    if (sink_left == 0) begin
      sink_mode = int'(draw(7));
      sink_left = 100 + int'(draw(3000));
      target_kind = int'(draw(8));
    end else begin
      sink_left = sink_left - 1;
    end
    aligned <= !(m_axis_tvalid && !m_axis_tready);
    if (target_hit) begin
      stall_left = draw(3) == 0 ? 0 : int'(draw(60));
      if ((target_kind == 1 || target_kind == 5) && draw(2) == 0)
        stall_left = int'(draw(4000));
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
            stall_left = 10 + int'(draw(200));
        end
        4: begin
          ready_next <= 1'b1;
          if (draw(3) == 0) begin
            stall_left = int'(draw(2));
            ready_next <= 1'b0;
          end
        end
        default: ready_next <= 1'b1;
      endcase
    end
    cycle <= cycle + 1;
  end

  // STALL COVERAGE
  int counts[string];
  logic stalled_before = 1'b0;
  logic head_before = 1'b0;
  logic ready_before = 1'b0;
  logic tready_before = 1'b0;

  always @(posedge clk) begin : coverage
    logic stalled;
    stalled = rst_n && m_axis_tvalid && !m_axis_tready;
    if (stalled && !stalled_before) begin
      counts["stalls"] = counts["stalls"] + 1;
      if (dut.u_ramp.plan_start)
        counts["stall_before_segment_start"] = counts["stall_before_segment_start"] + 1;
      if (dut.u_ramp.plan_end || dut.u_ramp.plan_empty)
        counts["stall_before_symbol_end"] = counts["stall_before_symbol_end"] + 1;
      if (dut.u_ramp.plan_step && dut.u_ramp.walking && (!dut.u_ramp.in_segment || dut.u_ramp.at_end))
        counts["stall_before_gap_bin"] = counts["stall_before_gap_bin"] + 1;
      if (dut.u_ramp.slot_valid && dut.u_ramp.in_segment && dut.u_ramp.at_end)
        counts["stall_on_segment_last_bin"] = counts["stall_on_segment_last_bin"] + 1;
      if (dut.u_ramp.refill)
        counts["stall_before_pop"] = counts["stall_before_pop"] + 1;
      if (dut.u_ramp.end3)
        counts["stall_before_unload_done"] = counts["stall_before_unload_done"] + 1;
      if (!tready_before)
        counts["back_to_back_stalls"] = counts["back_to_back_stalls"] + 1;
    end
    if (stalled && dut.queue_valid && !head_before)
      counts["queue_head_arrives_in_stall"] = counts["queue_head_arrives_in_stall"] + 1;
    if (stalled && dut.unload_ready && !ready_before)
      counts["buffer_done_in_stall"] = counts["buffer_done_in_stall"] + 1;
    if (stalled && s_axis_tvalid && s_axis_tready)
      counts["sample_accepted_in_stall"] = counts["sample_accepted_in_stall"] + 1;
    stalled_before = stalled;
    head_before = dut.queue_valid;
    ready_before = dut.unload_ready;
    tready_before = m_axis_tready;
  end

  // TRACE
  always @(posedge clk) begin
    if (trace_file != 0)
      $fdisplay(trace_file, "%0d %b %h %h %b %b %h %b %b %h %h %b %b %b %b %h %b %b %b %h %h %b %b %b %b %h %h",
                cycle, rst_n, s_axis_tdata, s_axis_tuser, s_axis_tvalid, s_axis_tready,
                desc_data, desc_valid, desc_ready,
                m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid, m_axis_tready,
                apb_presetn, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata,
                apb_prdata, apb_pready, apb_pslverr,
                test_mode, scan_en, scan_in, scan_out);
  end

  // APB MASTER
  logic [31:0] apb_rdata;
  bit          apb_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    int waits;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 32'h0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits = waits + 1;
    end while (!apb_pready && waits < 200);
    if (waits >= 200)
      fail($sformatf("APB access to %03h never ended", address));
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic configure(input bit tables);
    foreach (config_address[i]) begin
      if (tables || config_address[i][11:10] == 2'd0) begin
        apb_access(1'b1, config_address[i], config_data[i]);
        if (apb_error)
          fail($sformatf("write to %03h refused", config_address[i]));
      end
    end
  endtask

  task automatic start_traffic();
    @(negedge clk);
    input_index = 0;
    input_wait = int'(pick(50));
    input_mode = int'(pick(2));
    descriptor_index = 0;
    descriptor_wait = int'(pick(50));
    descriptor_mode = int'(pick(4));
    beat_index = 0;
    traffic = 1'b1;
  endtask

  // MAIN SEQUENCE
  initial begin
    longint limit;
    int     cut;

    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "no +case=NAME");
    void'($value$plusargs("seed=%d", seed));
    core_reset_run = $test$plusargs("core_reset");
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      $fdisplay(trace_file, "# cycle rst_n s_axis_tdata s_axis_tuser s_axis_tvalid s_axis_tready desc_data desc_valid desc_ready m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready apb_presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr test_mode scan_en scan_in scan_out");
    end
    stimulus_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    sequence_state = 64'h2545f4914f6cdd1d ^ longint'(seed);
    load_case(case_name);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge apb_pclk);
    apb_presetn <= 1'b1;
    repeat (6) @(posedge apb_pclk);
    configure(1'b1);
    start_traffic();

    // A core reset in mid-traffic, then the case again from its start
    if (core_reset_run) begin
      cut = int'(pick(expected.size()));
      limit = 0;
      while ((beat_index < cut || (pick(4) != 0 && !(m_axis_tvalid && !m_axis_tready))) && limit < RUN_CYCLES) begin
        @(negedge clk);
        limit = limit + 1;
      end
      $display("core reset after %0d of %0d beats, stalled %0d", beat_index, expected.size(),
               m_axis_tvalid && !m_axis_tready);
      traffic = 1'b0;
      rst_n = 1'b0;
      repeat (1 + pick(6)) @(negedge clk);
      rst_n = 1'b1;
      repeat (6) @(posedge apb_pclk);
      configure(1'b0);
      start_traffic();
    end

    // STATUS is read now and then while the traffic runs
    limit = 0;
    while (beat_index < expected.size() && limit < RUN_CYCLES / 12) begin
      if (pick(4) == 0) begin
        apb_access(1'b0, 12'h004, 32'h0);
      end else begin
        repeat (1 + pick(30)) @(posedge apb_pclk);
      end
      limit = limit + 1;
    end
    if (beat_index < expected.size())
      fail($sformatf("%0d of %0d beats after the time limit", beat_index, expected.size()));
    repeat (200) @(negedge clk);
    apb_access(1'b0, 12'h004, 32'h0);
    if ((apb_rdata & 32'he) != (expected_status & 32'he))
      fail($sformatf("STATUS %08h, expected %08h", apb_rdata, expected_status));

    foreach (counts[name])
      $display("COVER %s %0d", name, counts[name]);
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
