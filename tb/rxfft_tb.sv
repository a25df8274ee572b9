`timescale 1ns/1ps

module rxfft_tb;

  // CLOCKS

  real  period_ns = 0.8888;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts 3.7 ns in, so its edges never meet a core edge.
  initial begin
    #3.7;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // DESIGN

  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [63:0] s_axis_tdata = 64'h0;
  logic [3:0]  s_axis_tuser = 4'h0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [63:0] desc_data = 64'h0;
  logic        desc_valid = 1'b0;
  wire         desc_ready;
  wire  [31:0] m_axis_tdata;
  wire  [22:0] m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [11:0] apb_paddr = 12'h0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'h0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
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

  // REGISTER MAP

  localparam logic [11:0] CTRL    = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;
  localparam logic [11:0] CHANNEL = 12'h040;
  localparam logic [11:0] RC      = 12'h400;
  localparam logic [11:0] TWIDDLE = 12'h800;
  localparam logic [11:0] SINE    = 12'hc00;

  localparam logic [31:0] CHANNEL_MASK = 32'h0fff_ffff;

  // BENCH STATE

  longint cycle = 0;
  longint progress_cycle = 0;
  bit     failed = 1'b0;
  string  test_name = "workload";
  string  case_name = "";
  string  expect_file = "expect.txt";
  int     seed = 1;
  real    watchdog_us = 300.0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string describe(input logic [56:0] beat);
    return $sformatf("bin %0d segment %0d exponent %0d channel %0d tlast %0d tuser %06h tdata %08h",
                     beat[42:32], beat[46:43], beat[51:47], beat[54:52], beat[56], beat[55:32], beat[31:0]);
  endfunction

  // CASE FILES

  logic [11:0] config_address[$];
  logic [31:0] config_data[$];
  logic [67:0] input_beats[$];        // {tuser, tdata}
  logic [63:0] descriptors[$];
  logic [56:0] expected[$];           // {tlast, tuser (24), tdata}
  logic [31:0] expected_status = 32'h0;
  string       file_lines[$];

  int symbol_first_beat[$];           // input index of each symbol start
  int symbol_of_beat[$];              // symbol starts up to and including the beat
  int descriptor_beats[$];            // beats that a descriptor sends, from its fields
  int descriptor_first[$];            // expected index of its first beat
  int descriptor_symbol[$];
  bit descriptor_opens[$];            // first descriptor of its symbol
  int symbol_beat_end[$];             // expected beats up to the end of each symbol
  bit segment_end[$];
  bit beat_map_valid = 1'b0;

  task automatic read_file(input string path);
    int    fd;
    string line;
    file_lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read ", path});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r")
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
    int          symbols;
    int          beats;
    int          previous_end;
    int          total;
    bit          opens;

    path = {"tests/cases/", name, "/"};
    config_address.delete();
    config_data.delete();
    input_beats.delete();
    descriptors.delete();
    expected.delete();

    read_file({path, "config.txt"});
    foreach (file_lines[i]) begin
      if ($sscanf(file_lines[i], "%s %h %h", operation, first, second) != 3 || operation != "W")
        fail({"bad line in ", path, "config.txt: ", file_lines[i]});
      config_address.push_back(first[11:0]);
      config_data.push_back(second[31:0]);
    end

    read_file({path, "input.txt"});
    foreach (file_lines[i]) begin
      if ($sscanf(file_lines[i], "%h %h", first, second) != 2)
        fail({"bad line in ", path, "input.txt: ", file_lines[i]});
      input_beats.push_back({first[3:0], second});
    end

    read_file({path, "desc.txt"});
    foreach (file_lines[i]) begin
      if ($sscanf(file_lines[i], "%h", first) != 1)
        fail({"bad line in ", path, "desc.txt: ", file_lines[i]});
      descriptors.push_back(first);
    end

    read_file({path, expect_file});
    foreach (file_lines[i]) begin
      if ($sscanf(file_lines[i], "%h %h %h", first, second, third) != 3)
        fail({"bad line in ", path, expect_file, ": ", file_lines[i]});
      expected.push_back({first[0], second[23:0], third[31:0]});
    end

    read_file({path, "status.txt"});
    if (file_lines.size() != 1 || $sscanf(file_lines[0], "%h", first) != 1)
      fail({"bad ", path, "status.txt"});
    expected_status = first[31:0];

    // Symbols in the input
    symbol_first_beat.delete();
    symbol_of_beat.delete();
    symbols = 0;
    foreach (input_beats[i]) begin
      if (input_beats[i][67]) begin
        symbols++;
        symbol_first_beat.push_back(i);
      end
      symbol_of_beat.push_back(symbols);
    end

    // Beats of each descriptor, for hold-back and pause checks
    descriptor_beats.delete();
    descriptor_first.delete();
    descriptor_symbol.delete();
    descriptor_opens.delete();
    symbol_beat_end.delete();
    total = 0;
    previous_end = -1;
    opens = 1'b1;
    foreach (descriptors[i]) begin
      beats = 0;
      if (!descriptors[i][59] && descriptors[i][21:11] >= descriptors[i][10:0] && int'(descriptors[i][10:0]) > previous_end) begin
        beats = descriptors[i][21:11] - descriptors[i][10:0] + 1;
        previous_end = descriptors[i][21:11];
      end
      descriptor_beats.push_back(beats);
      descriptor_first.push_back(total);
      descriptor_symbol.push_back(symbol_beat_end.size());
      descriptor_opens.push_back(opens);
      total += beats;
      opens = 1'b0;
      if (descriptors[i][58] || descriptors[i][59]) begin
        symbol_beat_end.push_back(total);
        previous_end = -1;
        opens = 1'b1;
      end
    end
    beat_map_valid = total == expected.size() && symbol_beat_end.size() == symbol_first_beat.size();

    // Segment ends in the expected stream
    segment_end.delete();
    foreach (expected[i]) begin
      if (i + 1 == expected.size())
        segment_end.push_back(1'b1);
      else
        segment_end.push_back(expected[i][56] || expected[i + 1][46:43] != expected[i][46:43] ||
                              expected[i + 1][42:32] != expected[i][42:32] + 11'd1);
    end

    $display("case %s: %0d config writes, %0d input beats in %0d symbols, %0d descriptors, %0d output beats, STATUS %0h",
             name, config_address.size(), input_beats.size(), symbols, descriptors.size(), expected.size(), expected_status);
  endtask

  // TRAFFIC CONTROL

  bit   traffic_on = 1'b0;
  int   traffic_epoch = 0;          // a new epoch restarts every stream from its first item
  bit   random_input = 1'b0;
  bit   random_descriptors = 1'b0;
  bit   random_output = 1'b0;
  int   pause_allowed = 32'h3fff_ffff;
  bit   offer_in_reset = 1'b0;
  bit   channel_lock[8] = '{default: 1'b0};

  int   input_position = 0;
  int   desc_position = 0;
  int   output_position = 0;

  function automatic bit input_may_start(input int position);
    if (!input_beats[position][67])
      return 1'b1;
    if (symbol_of_beat[position] > pause_allowed)
      return 1'b0;
    return !channel_lock[input_beats[position][66:64]];
  endfunction

  // SAMPLE DRIVER

  int          input_epoch = 0;
  int          input_planned = -1;
  int          input_gap = 0;
  logic [31:0] input_random = 32'h1234_5678;

  always @(posedge clk) begin : sample_driver
    bit present;
    if (s_axis_tvalid && s_axis_tready) begin
      input_position = input_position + 1;
      progress_cycle = cycle;
    end
    if (input_epoch != traffic_epoch) begin
      input_epoch = traffic_epoch;
      input_position = 0;
      input_planned = -1;
      input_gap = 0;
      s_axis_tvalid <= 1'b0;
    end else if (!traffic_on) begin
      s_axis_tvalid <= offer_in_reset;
      s_axis_tuser <= 4'h8;
      s_axis_tdata <= 64'h1234_5678_9abc_def0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      present = input_position < input_beats.size();
      if (present && input_planned != input_position) begin
        input_planned = input_position;
        input_gap = 0;
        if (random_input) begin
          input_random = xorshift(input_random);
          if (input_beats[input_position][67] && input_random[0])
            input_gap = input_random[9:1];
          else if (input_random[17:10] == 8'd0)
            input_gap = input_random[25:18];
          else if (input_random[28:26] == 3'd0)
            input_gap = 1 + input_random[30:29];
        end
      end
      if (present && !input_may_start(input_position))
        present = 1'b0;
      if (present && input_gap > 0) begin
        input_gap = input_gap - 1;
        present = 1'b0;
      end
      if (present) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tuser <= input_beats[input_position][67:64];
        s_axis_tdata <= input_beats[input_position][63:0];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // DESCRIPTOR DRIVER

  int          desc_epoch = 0;
  int          desc_planned = -1;
  int          desc_hold_beat = 0;
  int          desc_hold_cycles = 0;
  logic [31:0] desc_random = 32'h8765_4321;

  always @(posedge clk) begin : descriptor_driver
    bit present;
    int symbol;
    if (desc_valid && desc_ready) begin
      desc_position = desc_position + 1;
      progress_cycle = cycle;
    end
    if (desc_epoch != traffic_epoch) begin
      desc_epoch = traffic_epoch;
      desc_position = 0;
      desc_planned = -1;
      desc_hold_beat = 0;
      desc_hold_cycles = 0;
      desc_valid <= 1'b0;
    end else if (!traffic_on) begin
      desc_valid <= offer_in_reset;
      desc_data <= 64'h0400_0000_0000_0000;
    end else if (!desc_valid || desc_ready) begin
      present = desc_position < descriptors.size();

      // Hold a descriptor back until its symbol is being unloaded, or its symbol's
      // unload is waiting for it.
      if (present && desc_planned != desc_position) begin
        desc_planned = desc_position;
        desc_hold_beat = 0;
        desc_hold_cycles = 0;
        if (random_descriptors) begin
          desc_random = xorshift(desc_random);
          if (desc_random[2:0] == 3'd0)
            desc_hold_cycles = 1 + desc_random[4:3];
          if (beat_map_valid) begin
            symbol = descriptor_symbol[desc_position];
            if (!descriptor_opens[desc_position] && descriptor_beats[desc_position - 1] > 0 && desc_random[6:5] != 2'd0)
              desc_hold_beat = descriptor_first[desc_position - 1] + int'(desc_random[20:7]) % descriptor_beats[desc_position - 1];
            else if (descriptor_opens[desc_position] && symbol > 0 && desc_random[21]) begin
              desc_hold_beat = symbol_beat_end[symbol - 1];
              desc_hold_cycles = desc_hold_cycles + int'(desc_random[31:22]);
            end
          end
        end
      end
      if (present && output_position < desc_hold_beat)
        present = 1'b0;
      else if (present && desc_hold_cycles > 0) begin
        desc_hold_cycles = desc_hold_cycles - 1;
        present = 1'b0;
      end

      if (present) begin
        desc_valid <= 1'b1;
        desc_data <= descriptors[desc_position];
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  // OUTPUT MONITOR AND READY

  int          output_epoch = 0;
  longint      symbol_start_cycle[$];
  realtime     symbol_start_time[$];
  bit          output_stalled = 1'b0;
  logic [56:0] output_held = 57'h0;
  int          ready_stall = 0;
  int          stalled_position = -1;
  logic [31:0] output_random = 32'h0bad_cafe;

  function automatic bit near_segment_end(input int position);
    for (int i = position - 1; i <= position + 3; i++)
      if (i >= 0 && i < segment_end.size() && segment_end[i])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin : output_monitor
    logic [56:0] beat;
    logic [56:0] want;
    beat = {m_axis_tlast, 1'b0, m_axis_tuser, m_axis_tdata};

    if (output_epoch != traffic_epoch) begin
      output_epoch = traffic_epoch;
      output_position = 0;
      symbol_start_cycle.delete();
      symbol_start_time.delete();
    end

    if (rst_n && output_stalled && (!m_axis_tvalid || beat != output_held))
      fail($sformatf("output beat %0d changed while stalled: was %s, now valid %0d %s",
                     output_position, describe(output_held), m_axis_tvalid, describe(beat)));

    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (output_position >= expected.size())
        fail($sformatf("unexpected output beat %0d: %s", output_position, describe(beat)));
      else begin
        want = expected[output_position];
        if (beat != want)
          fail($sformatf("output beat %0d is %s, expected %s", output_position, describe(beat), describe(want)));
        if (output_position == 0 || expected[output_position - 1][56]) begin
          symbol_start_cycle.push_back(cycle);
          symbol_start_time.push_back($realtime);
        end
      end
      output_position = output_position + 1;
      progress_cycle = cycle;
    end
    output_stalled = rst_n && m_axis_tvalid && !m_axis_tready;
    output_held = beat;

    // Backpressure, with stalls that start near segment and symbol ends
    if (!random_output)
      m_axis_tready <= 1'b1;
    else if (ready_stall > 0) begin
      ready_stall = ready_stall - 1;
      m_axis_tready <= 1'b0;
    end else begin
      output_random = xorshift(output_random);
      if (near_segment_end(output_position) && stalled_position != output_position && output_random[1:0] == 2'd0) begin
        stalled_position = output_position;
        ready_stall = output_random[2] ? 50 : int'(output_random[8:3]);
        m_axis_tready <= 1'b0;
      end else if (output_random[16:9] == 8'd0) begin
        ready_stall = output_random[24:17];
        m_axis_tready <= 1'b0;
      end else
        m_axis_tready <= output_random[27:25] != 3'd0;
    end
  end

  // RESET CHECKS

  bit core_in_reset = 1'b0;
  int release_edges = 0;
  bit apb_in_reset = 1'b0;

  // The readies and the output valid must be low from the first edge in reset
  // until two edges after the release.
  always @(posedge clk) begin : core_reset_check
    if (!rst_n || core_in_reset) begin
      if (core_in_reset && (s_axis_tready || desc_ready || m_axis_tvalid))
        fail($sformatf("core in reset, but s_axis_tready %0d desc_ready %0d m_axis_tvalid %0d",
                       s_axis_tready, desc_ready, m_axis_tvalid));
      if (!rst_n) begin
        core_in_reset = 1'b1;
        release_edges = 0;
      end else begin
        release_edges = release_edges + 1;
        if (release_edges == 2)
          core_in_reset = 1'b0;
      end
    end
  end

  always @(posedge apb_pclk) begin : apb_reset_check
    if (!apb_presetn) begin
      if (apb_in_reset && (apb_pready || apb_pslverr))
        fail($sformatf("APB in reset, but apb_pready %0d apb_pslverr %0d", apb_pready, apb_pslverr));
      apb_in_reset = 1'b1;
    end else
      apb_in_reset = 1'b0;
  end

  // WATCHDOGS

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us: input %0d of %0d, descriptors %0d of %0d, output %0d of %0d",
                   watchdog_us, input_position, input_beats.size(), desc_position, descriptors.size(),
                   output_position, expected.size()));
  end

  always @(posedge clk)
    if (traffic_on && cycle - progress_cycle > 30000)
      fail($sformatf("no transfer for 30000 cycles: input %0d of %0d, descriptors %0d of %0d, output %0d of %0d",
                     input_position, input_beats.size(), desc_position, descriptors.size(),
                     output_position, expected.size()));

  // APB MASTER

  logic [31:0] apb_rdata = 32'h0;
  bit          apb_error = 1'b0;
  bit          apb_aborted = 1'b0;
  int          apb_waits = 0;
  int          apb_transfers = 0;     // completed without error since the last reset
  realtime     apb_last_edge = -1.0;
  realtime     apb_end_time = 0.0;

  logic [31:0] shadow_ctrl = 32'h0;
  logic [31:0] shadow_channel[6] = '{default: 32'h0};
  logic [31:0] shadow_table[3][256];
  bit          table_known[3][256];

  initial
    for (int t = 0; t < 3; t++)
      for (int i = 0; i < 256; i++) begin
        shadow_table[t][i] = 32'h0;
        table_known[t][i] = 1'b0;
      end

  // With now set, the setup phase is driven at once, so that it is sampled at the
  // next edge of apb_pclk. A refusal at once may take one wait state, against
  // about five for an access that crosses to the core.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit now);
    if (now) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? wdata : 32'h0;
    end else begin
      if ($realtime != apb_last_edge)
        @(posedge apb_pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= write;
      apb_paddr <= address;
      apb_pwdata <= write ? wdata : 32'h0;
    end
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    apb_waits = 0;
    apb_aborted = 1'b0;
    forever begin
      @(posedge apb_pclk);
      apb_waits = apb_waits + 1;
      if (!apb_presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready)
        break;
      if (apb_waits > 200) begin
        fail($sformatf("APB %s of %03h never ended", write ? "write" : "read", address));
        break;
      end
    end
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_last_edge = $realtime;
    apb_end_time = $realtime;
    if (!apb_aborted && !apb_error)
      apb_transfers = apb_transfers + 1;
  endtask

  task automatic note_write(input logic [11:0] address, input logic [31:0] data);
    if (address[11:2] == CTRL[11:2])
      shadow_ctrl = data & 32'h1;
    else if (address[11:2] >= CHANNEL[11:2] && address[11:2] < CHANNEL[11:2] + 6)
      shadow_channel[address[11:2] - CHANNEL[11:2]] = data & CHANNEL_MASK;
    else if (address[11:10] != 2'd0) begin
      shadow_table[address[11:10] - 1][address[9:2]] = data;
      table_known[address[11:10] - 1][address[9:2]] = 1'b1;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data, 1'b0);
    if (apb_aborted || apb_error)
      fail($sformatf("write of %08h to %03h ended with PSLVERR", data, address));
    note_write(address, data);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, 1'b0);
    if (apb_aborted || apb_error)
      fail($sformatf("read of %03h ended with PSLVERR", address));
    data = apb_rdata;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("read of %03h returned %08h, expected %08h", address, data, value));
  endtask

  task automatic apb_refused(input bit write, input logic [11:0] address, input logic [31:0] data, input bit at_once);
    apb_access(write, address, data, 1'b0);
    if (apb_aborted || !apb_error)
      fail($sformatf("%s of %03h was not refused with PSLVERR", write ? "write" : "read", address));
    if (at_once && apb_waits > 2)
      fail($sformatf("refused access to %03h took %0d wait states", address, apb_waits - 1));
  endtask

  task automatic check_registers();
    apb_expect(CTRL, shadow_ctrl);
    for (int c = 0; c < 6; c++)
      apb_expect(CHANNEL + 12'(4 * c), shadow_channel[c]);
  endtask

  task automatic clear_shadows();
    shadow_ctrl = 32'h0;
    for (int c = 0; c < 6; c++)
      shadow_channel[c] = 32'h0;
  endtask

  task automatic wait_idle(output logic [31:0] status);
    for (int poll = 0; poll < 2000; poll++) begin
      apb_read(STATUS, status);
      if (status[0])
        return;
    end
    fail($sformatf("STATUS.IDLE never rose: input %0d of %0d, descriptors %0d of %0d, output %0d of %0d",
                   input_position, input_beats.size(), desc_position, descriptors.size(),
                   output_position, expected.size()));
  endtask

  // CASE STEPS

  task automatic configure(input bit tables, input bit registers);
    for (int i = 0; i < config_address.size(); i++)
      if (config_address[i] >= RC ? tables : registers)
        apb_write(config_address[i], config_data[i]);
  endtask

  task automatic start_traffic();
    @(posedge clk);
    traffic_epoch = traffic_epoch + 1;
    traffic_on = 1'b1;
    progress_cycle = cycle;
    while (input_epoch != traffic_epoch || desc_epoch != traffic_epoch || output_epoch != traffic_epoch)
      @(posedge clk);
  endtask

  task automatic wait_output(input int count);
    while (output_position < count)
      @(posedge clk);
  endtask

  task automatic wait_input(input int count);
    while (input_position < count)
      @(posedge clk);
  endtask

  task automatic check_status();
    logic [31:0] status;
    logic [31:0] expect_now;
    wait_idle(status);
    if (status[31:4] != 28'h0 || status[3:1] != expected_status[3:1])
      fail($sformatf("STATUS is %08h after the case, expected sticky bits %0h", status, expected_status[3:1]));
    expect_now = status;
    if (expect_now[3:1] != 3'd0) begin
      apb_write(STATUS, 32'h0);
      apb_expect(STATUS, expect_now);
    end
    for (int b = 1; b < 4; b++)
      if (expect_now[b]) begin
        apb_write(STATUS, 32'h1 << b);
        expect_now[b] = 1'b0;
        apb_expect(STATUS, expect_now);
      end
  endtask

  // Wait for every stream to finish, check STATUS, then watch for stray beats.
  task automatic finish_case();
    while (input_position < input_beats.size() || desc_position < descriptors.size() || output_position < expected.size())
      @(posedge clk);
    check_status();
    repeat (200)
      @(posedge clk);
    traffic_on = 1'b0;
    $display("case %s done at %0.1f ns: %0d beats checked", case_name, $realtime, output_position);
  endtask

  // RESETS

  task automatic channel_lock_take(input int channel);
    channel_lock[channel] = 1'b1;
    @(posedge clk);
    while (s_axis_tvalid && s_axis_tuser[3] && s_axis_tuser[2:0] == 3'(channel))
      @(posedge clk);
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    offer_in_reset = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = CTRL;
    apb_pwdata = 32'h1;
    repeat (24)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    offer_in_reset = 1'b0;
    @(posedge apb_pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    @(posedge apb_pclk);
    #2.3;
    apb_presetn = 1'b1;

    // First access after the release is refused
    apb_access(1'b1, CTRL, 32'h1, 1'b1);
    if (apb_aborted || !apb_error)
      fail("write of CTRL in the first cycle after reset was not refused");
    repeat (5)
      @(posedge apb_pclk);
    apb_transfers = 0;
    clear_shadows();
    check_registers();
    apb_expect(STATUS, 32'h1);
  endtask

  // Core reset alone with the units idle
  task automatic core_reset_idle();
    #(period_ns * 0.61);
    rst_n = 1'b0;
    offer_in_reset = 1'b1;
    apb_refused(1'b0, CTRL, 32'h0, 1'b1);
    repeat (16)
      @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    offer_in_reset = 1'b0;
    apb_access(1'b1, CHANNEL, 32'h0800_0000, 1'b1);
    if (apb_aborted || !apb_error || apb_waits > 2)
      fail("write in the first cycle after the core reset was not refused at once");
    repeat (5)
      @(posedge apb_pclk);
    apb_transfers = 0;
    clear_shadows();
    check_registers();
    apb_expect(STATUS, 32'h1);
  endtask

  // APB reset alone while the core carries traffic. A scratch value parks in a
  // locked channel so that a lost, repeated or invented access shows in the registers.
  task automatic apb_reset_in_traffic(input bit odd, input bit in_progress);
    int          channel;
    logic [31:0] scratch;
    logic [31:0] original;

    channel = input_beats[0][66:64];
    original = shadow_channel[channel];
    scratch = (original ^ 32'h0155_5554) & CHANNEL_MASK;
    channel_lock_take(channel);
    apb_write(CHANNEL + 12'(4 * channel), scratch);
    if (apb_transfers % 2 != int'(odd))
      apb_expect(CTRL, shadow_ctrl);
    $display("APB reset after %0d transfers%s at %0.1f ns", apb_transfers, in_progress ? ", access in progress" : "", $realtime);

    if (in_progress)
      fork
        apb_access(1'b0, CHANNEL + 12'(4 * channel), 32'h0, 1'b0);
        begin
          @(posedge apb_pclk);
          @(posedge apb_pclk);
          #1.3;
          apb_presetn = 1'b0;
        end
      join
    else begin
      @(posedge apb_pclk);
      #1.3;
      apb_presetn = 1'b0;
    end

    // An access offered in reset must not be answered
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = CTRL;
    apb_pwdata = 32'h0;
    repeat (8)
      @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(posedge apb_pclk);
    #2.3;
    apb_presetn = 1'b1;
    apb_transfers = 0;

    apb_access(1'b1, CHANNEL + 12'(4 * channel), original, 1'b1);
    if (apb_aborted || !apb_error)
      fail("write in the first cycle after the APB reset was not refused");
    repeat (5)
      @(posedge apb_pclk);
    check_registers();
    apb_write(CHANNEL + 12'(4 * channel), original);
    apb_expect(CHANNEL + 12'(4 * channel), original);
    channel_lock[channel] = 1'b0;
  endtask

  // Core reset alone while traffic flows, then reconfigure and run the case again
  task automatic core_reset_in_traffic(input bit odd, input bit in_progress);
    int      channel;
    realtime reset_time;

    channel = input_beats[0][66:64];
    if ((apb_transfers + 1) % 2 != int'(odd))
      apb_expect(CTRL, shadow_ctrl);
    apb_write(CHANNEL + 12'(4 * channel), shadow_channel[channel]);
    $display("core reset after %0d transfers%s at %0.1f ns, output beat %0d",
             apb_transfers, in_progress ? ", access in progress" : "", $realtime, output_position);

    if (in_progress) begin
      reset_time = 0.0;
      fork
        apb_access(1'b1, CHANNEL + 12'(4 * channel), shadow_channel[channel], 1'b0);
        begin
          @(posedge apb_pclk);
          @(posedge apb_pclk);
          #1.7;
          rst_n = 1'b0;
          reset_time = $realtime;
        end
      join
      if (apb_end_time < reset_time)
        fail("the access ended before the core reset, so no access was in progress");
      if (apb_aborted || !apb_error)
        fail("an access in progress when the core reset fell did not end with PSLVERR");
    end else begin
      #(period_ns * 0.23);
      rst_n = 1'b0;
    end

    // Restart the streams from their first items while the core is in reset
    repeat (3)
      @(posedge clk);
    traffic_epoch = traffic_epoch + 1;
    progress_cycle = cycle;
    apb_refused(1'b1, CTRL, 32'h1, 1'b1);
    apb_refused(1'b0, STATUS, 32'h0, 1'b1);
    repeat (30)
      @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    apb_access(1'b1, CTRL, 32'h1, 1'b1);
    if (apb_aborted || !apb_error || apb_waits > 2)
      fail("write in the first cycle after the core reset was not refused at once");
    repeat (5)
      @(posedge apb_pclk);
    apb_transfers = 0;
    clear_shadows();
    check_registers();
    apb_expect(STATUS, 32'h1);
    configure(1'b0, 1'b1);
    check_registers();
  endtask

  // RUNS

  task automatic run_case();
    load_case(case_name);
    configure(1'b1, 1'b1);
    check_registers();
    start_traffic();
    finish_case();
  endtask

  task automatic run_workload();
    int     count;
    longint span;
    load_case(case_name);
    configure(1'b1, 1'b1);
    check_registers();
    start_traffic();
    finish_case();

    // The first symbol's interval is left out as the pipeline fills
    count = symbol_start_cycle.size();
    if (count < 8)
      fail($sformatf("only %0d symbols in the workload, at least 8 needed", count));
    else begin
      span = symbol_start_cycle[count - 1] - symbol_start_cycle[1];
      for (int i = 1; i < count; i++)
        $display("symbol %0d starts at cycle %0d, %0d after the one before", i, symbol_start_cycle[i],
                 symbol_start_cycle[i] - symbol_start_cycle[i - 1]);
      $display("FIGURE symbol_cycles %0d", (span + count - 3) / (count - 2));
      $display("FIGURE steady_from_ns %0d", longint'(symbol_start_time[1]));
      $display("FIGURE steady_to_ns %0d", longint'(symbol_start_time[count - 1]));
    end
  endtask

  task automatic run_stalls();
    random_input = 1'b1;
    random_descriptors = 1'b1;
    random_output = 1'b1;
    load_case(case_name);
    if (!beat_map_valid)
      fail("descriptor hold-back needs a case whose descriptors map onto its output");
    configure(1'b1, 1'b1);
    check_registers();
    start_traffic();
    finish_case();
  endtask

  // Each symbol waits until the core is idle, so every symbol must leave on its own
  task automatic run_pause();
    logic [31:0] status;
    load_case(case_name);
    if (!beat_map_valid)
      fail("the pause run needs a case whose descriptors map onto its output");
    configure(1'b1, 1'b1);
    check_registers();
    pause_allowed = 1;
    start_traffic();
    for (int s = 1; s < symbol_first_beat.size(); s++) begin
      wait_input(symbol_first_beat[s]);
      wait_idle(status);
      repeat (64)
        @(posedge clk);
      if (output_position != symbol_beat_end[s - 1])
        fail($sformatf("symbol %0d left %0d beats of %0d while no input followed",
                       s - 1, output_position, symbol_beat_end[s - 1]));
      if (input_position != symbol_first_beat[s])
        fail($sformatf("symbol %0d started while held back", s));
      pause_allowed = s + 1;
    end
    finish_case();
  endtask

  // Settings written while a symbol of the channel is in the window must wait for
  // the channel's next symbol.
  task automatic run_window();
    int          channel;
    logic [31:0] original;
    load_case(case_name);
    configure(1'b1, 1'b1);
    check_registers();
    start_traffic();
    for (int s = 0; s < symbol_first_beat.size() && s < 3; s++) begin
      wait_input(symbol_first_beat[s] + 1);
      channel = input_beats[symbol_first_beat[s]][66:64];
      if (channel > 5)
        continue;
      original = shadow_channel[channel];
      channel_lock_take(channel);
      apb_write(CHANNEL + 12'(4 * channel), original ^ 32'h0400_0004);
      apb_expect(CHANNEL + 12'(4 * channel), original ^ 32'h0400_0004);
      apb_write(CHANNEL + 12'(4 * channel), original);
      channel_lock[channel] = 1'b0;
    end
    finish_case();
  endtask

  task automatic check_tables(input int entries[$]);
    for (int t = 0; t < 3; t++)
      foreach (entries[i])
        if (table_known[t][entries[i]])
          apb_expect(RC + 12'(t * 12'h400 + 4 * entries[i]), shadow_table[t][entries[i]]);
  endtask

  task automatic refuse_tables(input int index, input bit at_once);
    for (int t = 0; t < 3; t++) begin
      apb_refused(1'b1, RC + 12'(t * 12'h400 + 4 * index), ~shadow_table[t][index], at_once);
      apb_refused(1'b0, RC + 12'(t * 12'h400 + 4 * index), 32'h0, at_once);
    end
  endtask

  task automatic run_apb();
    logic [31:0] status;
    logic [31:0] pattern;
    logic [11:0] address;
    int          entries[$];
    logic [11:0] unmapped[$];

    load_case(case_name);

    // Unmapped addresses
    unmapped = '{12'h008, 12'h00c, 12'h010, 12'h020, 12'h03c, 12'h058, 12'h05c, 12'h060, 12'h080, 12'h100, 12'h200, 12'h3fc};
    foreach (unmapped[i]) begin
      apb_refused(1'b1, unmapped[i], 32'hffff_ffff, 1'b0);
      apb_refused(1'b0, unmapped[i], 32'h0, 1'b0);
    end
    check_registers();
    apb_expect(STATUS, 32'h1);

    // Every register, all ones, all zeros and a pattern of its own
    apb_write(CTRL, 32'hffff_ffff);
    apb_expect(CTRL, 32'h1);
    refuse_tables(3, 1'b0);
    apb_write(CTRL, 32'hffff_fffe);
    apb_expect(CTRL, 32'h0);
    apb_write(STATUS, 32'hffff_ffff);
    apb_expect(STATUS, 32'h1);
    for (int c = 0; c < 6; c++)
      apb_write(CHANNEL + 12'(4 * c), 32'hffff_ffff);
    check_registers();
    for (int c = 0; c < 6; c++)
      apb_write(CHANNEL + 12'(4 * c), 32'h0);
    check_registers();
    for (int c = 0; c < 6; c++) begin
      pattern = 32'h0a5c_3961 ^ (32'h0111_1111 * (c + 1));
      address = CHANNEL + 12'(4 * c) + 12'(c % 4);   // bits 1:0 are ignored
      apb_write(address, pattern);
    end
    check_registers();
    for (int c = 0; c < 6; c++)
      apb_write(CHANNEL + 12'(4 * c), 32'h0);

    // Tables, read back at every address bit
    configure(1'b1, 1'b0);
    entries = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 254, 253, 251, 247, 239, 223, 191, 127, 85, 170};
    check_tables(entries);
    for (int t = 0; t < 3; t++) begin
      address = RC + 12'(t * 12'h400 + 4 * 77);
      pattern = shadow_table[t][77];
      apb_write(address, 32'h5a5a_0000 ^ 32'(t));
      apb_expect(address, 32'h5a5a_0000 ^ 32'(t));
      apb_write(address, ~pattern);
      apb_expect(address, ~pattern);
      apb_write(address, pattern);
    end
    check_tables('{77});

    // Refused while RUN is set and while a symbol is in the core
    configure(1'b0, 1'b1);
    check_registers();
    refuse_tables(5, 1'b0);
    start_traffic();
    wait_input(1);
    apb_write(CTRL, 32'h0);
    apb_read(STATUS, status);
    if (status[0])
      fail("STATUS.IDLE is set while a symbol is in the window");
    refuse_tables(9, 1'b0);
    wait_idle(status);
    if (symbol_first_beat.size() > 1 && input_position != symbol_first_beat[1])
      fail($sformatf("input reached beat %0d while RUN was clear, the next symbol starts at %0d",
                     input_position, symbol_first_beat[1]));
    check_tables('{3, 5, 9});
    apb_write(CTRL, 32'h1);
    finish_case();

    // A beat between symbols without symbol start sets SOS_ERROR
    symbol_of_beat.push_back(symbol_first_beat.size());
    input_beats.push_back({4'h0, 64'h0});
    traffic_on = 1'b1;
    progress_cycle = cycle;
    wait_input(input_beats.size());
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(STATUS, status);
      if (status[3])
        break;
    end
    if (status != 32'h9)
      fail($sformatf("STATUS is %08h after a stray beat, expected 00000009", status));
    apb_write(STATUS, 32'h6);
    apb_expect(STATUS, 32'h9);
    apb_write(STATUS, 32'h8);
    apb_expect(STATUS, 32'h1);
    traffic_on = 1'b0;
  endtask

  task automatic run_resets();
    load_case(case_name);
    core_reset_idle();
    configure(1'b1, 1'b1);
    check_registers();

    start_traffic();
    wait_output(expected.size() / 4);
    apb_reset_in_traffic(1'b1, 1'b1);
    wait_output(expected.size() / 2);
    apb_reset_in_traffic(1'b0, 1'b0);
    finish_case();

    start_traffic();
    wait_output(expected.size() / 3);
    core_reset_in_traffic(1'b1, 1'b0);
    finish_case();

    start_traffic();
    wait_output(expected.size() / 2);
    core_reset_in_traffic(1'b0, 1'b1);
    finish_case();
  endtask

  // SEQUENCE

  initial begin : test_sequence
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name == "apb" ? "bfp_tiny" :
                  test_name == "resets" ? "split_eco" :
                  test_name == "stalls" || test_name == "pause" ? "segments" : test_name;
    void'($value$plusargs("expect=%s", expect_file));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    input_random = xorshift(32'h1234_5678 ^ (seed * 32'h9e37_79b9));
    desc_random = xorshift(32'h8765_4321 ^ (seed * 32'h7f4a_7c15));
    output_random = xorshift(32'h0bad_cafe ^ (seed * 32'h5851_f42d));
    $display("test %s, case %s, seed %0d, clk %0.4f ns", test_name, case_name, seed, period_ns);

    reset_both();
    case (test_name)
      "workload": run_workload();
      "stalls":   run_stalls();
      "pause":    run_pause();
      "window":   run_window();
      "apb":      run_apb();
      "resets":   run_resets();
      default:    run_case();
    endcase
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
