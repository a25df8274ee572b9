`timescale 1ns/1ps

module scan_shift_tb;

  localparam PORT_CHAINS = 16;
  localparam APB_CHAIN = 15;                      // the one chain on apb_pclk
  localparam MAX_SHIFTS = 65536;
  localparam HALF_PERIOD = 5.0;                   // 100 MHz on both clocks in shift

  reg                    clk = 1'b0;
  reg                    apb_pclk = 1'b0;
  reg [PORT_CHAINS-1:0]  scan_in = {PORT_CHAINS{1'b0}};
  wire [PORT_CHAINS-1:0] scan_out;

  wire [31:0] m_axis_tdata;
  wire [22:0] m_axis_tuser;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  wire        s_axis_tready;
  wire        desc_ready;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  // SHIFT MODE
  // The resets stay released. In test mode the synchronizers pass the pins through, and
  // with scan_en every flop takes its scan input and every clock gate is open.
  rxfft dut (
    .clk           (clk),
    .rst_n         (1'b1),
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
    .apb_presetn   (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // EXPECTED CHAINS
  integer chain_count = 0;
  integer chain_length [0:PORT_CHAINS-1];
  integer chain_inversions [0:PORT_CHAINS-1];
  string  chain_note [0:PORT_CHAINS-1];

  initial begin
`include "chains.vh"
  end

  // STIMULUS AND RESPONSE
  // Pseudo-random bits, different on each chain, flush the unknown start and then run
  // for longer than the longest chain of the clock, so that every chain shifts a whole
  // pattern out.
  localparam SEARCH = 16;                         // lengths tried on each side of the listed one

  reg [PORT_CHAINS-1:0] sent [0:MAX_SHIFTS-1];
  reg [PORT_CHAINS-1:0] received [0:MAX_SHIFTS-1];
  reg [31:0]            random = 32'h2545_f491;
  integer               core_longest;
  integer               core_shifts;
  integer               apb_shifts;
  integer               shift;
  integer               held_changes [0:PORT_CHAINS-1];
  reg [PORT_CHAINS-1:0] previous_out;

  function integer shifts_of(input integer chain);
    shifts_of = chain == APB_CHAIN ? apb_shifts : core_shifts;
  endfunction

  function [8*8-1:0] clock_of(input integer chain);
    clock_of = chain == APB_CHAIN ? "apb_pclk" : "clk";
  endfunction

  function [31:0] xorshift(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  // Counts the shifts at which a chain of the given length and parity would show
  // something other than what came out. Unknowns count as differences.
  function integer differences(input integer chain, input integer length, input integer parity);
    integer index;
    begin
      differences = 0;
      for (index = length; index < shifts_of(chain); index = index + 1)
        if (received[index][chain] !== (sent[index - length][chain] ^ parity[0]))
          differences = differences + 1;
    end
  endfunction

  // CHECK
  integer chain;
  integer length;
  integer parity;
  integer trial;
  integer trial_parity;
  integer measured;
  integer measured_parity;
  integer unknown;
  integer mismatches;
  integer first_mismatch;
  integer failed = 0;
  integer flops = 0;
  reg     actual;

  initial begin
    #0;
    if (chain_count != PORT_CHAINS) begin
      $display("SCAN SHIFT FAIL: the chain file gives %0d chains, the ports carry %0d", chain_count, PORT_CHAINS);
      $fatal(1);
    end
    core_longest = 0;
    for (chain = 0; chain < APB_CHAIN; chain = chain + 1)
      if (chain_length[chain] > core_longest)
        core_longest = chain_length[chain];
    core_shifts = 2 * core_longest + SEARCH + 8;
    apb_shifts = 2 * chain_length[APB_CHAIN] + SEARCH + 8;
    if (core_longest < 1 || chain_length[APB_CHAIN] < 1 || core_shifts > MAX_SHIFTS || apb_shifts > MAX_SHIFTS) begin
      $display("SCAN SHIFT FAIL: chain lengths out of range, longest on clk %0d, on apb_pclk %0d",
               core_longest, chain_length[APB_CHAIN]);
      $fatal(1);
    end
    for (chain = 0; chain < PORT_CHAINS; chain = chain + 1)
      held_changes[chain] = 0;

    // SHIFT
    // Each clock shifts its own chains while the other stays low: first clk for chains
    // 0 to 14, then apb_pclk for chain 15. A flop on the wrong clock then holds its value
    // and breaks its chain, and a chain whose output moves while its clock is stopped is
    // counted. Inputs change and outputs are sampled halfway between rising edges.
    for (shift = 0; shift < core_shifts; shift = shift + 1) begin
      received[shift] = scan_out;
      random = xorshift(random);
      sent[shift] = random[PORT_CHAINS-1:0];
      scan_in[APB_CHAIN-1:0] = sent[shift][APB_CHAIN-1:0];
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      if (shift > 0 && scan_out[APB_CHAIN] !== previous_out[APB_CHAIN])
        held_changes[APB_CHAIN] = held_changes[APB_CHAIN] + 1;
      previous_out = scan_out;
    end

    for (shift = 0; shift < apb_shifts; shift = shift + 1) begin
      received[shift][APB_CHAIN] = scan_out[APB_CHAIN];
      random = xorshift(random);
      sent[shift][APB_CHAIN] = random[APB_CHAIN];
      scan_in[APB_CHAIN] = sent[shift][APB_CHAIN];
      #(HALF_PERIOD);
      apb_pclk = 1'b1;
      #(HALF_PERIOD);
      apb_pclk = 1'b0;
      for (chain = 0; chain < APB_CHAIN; chain = chain + 1)
        if (scan_out[chain] !== previous_out[chain])
          held_changes[chain] = held_changes[chain] + 1;
      previous_out = scan_out;
    end

    // COMPARE
    // After n shifts a chain of length L shows what went in at shift n - L, inverted
    // once for every inversion on the way.
    for (chain = 0; chain < PORT_CHAINS; chain = chain + 1) begin
      length = chain_length[chain];
      parity = chain_inversions[chain] % 2;
      unknown = 0;
      mismatches = 0;
      first_mismatch = -1;
      for (shift = length; shift < shifts_of(chain); shift = shift + 1) begin
        actual = received[shift][chain];
        if (actual !== 1'b0 && actual !== 1'b1)
          unknown = unknown + 1;
        else if (actual !== (sent[shift - length][chain] ^ parity[0])) begin
          mismatches = mismatches + 1;
          if (first_mismatch < 0)
            first_mismatch = shift;
        end
      end
      flops = flops + length;

      if (unknown == 0 && mismatches == 0 && held_changes[chain] == 0 && chain_note[chain] == "")
        $display("PASS chain %2d on %-8s length %0d, %0d inversions", chain, clock_of(chain), length,
                 chain_inversions[chain]);
      else begin
        failed = failed + 1;
        $display("FAIL chain %2d on %-8s length %0d in the chain file, %0d inversions in the netlist", chain,
                 clock_of(chain), length, chain_inversions[chain]);
        if (unknown > 0)
          $display("  %0d unknown values on scan_out[%0d] after the flush", unknown, chain);
        if (mismatches > 0)
          $display("  %0d of %0d shifts on %0s differ, the first at shift %0d", mismatches, shifts_of(chain) - length,
                   clock_of(chain), first_mismatch);
        if (held_changes[chain] > 0)
          $display("  scan_out[%0d] changed %0d times while %0s was stopped", chain, held_changes[chain], clock_of(chain));

        // Which length and parity does scan_out show instead?
        measured = -1;
        measured_parity = 0;
        for (trial = length - SEARCH; trial <= length + SEARCH && measured < 0; trial = trial + 1)
          if (trial > 0 && trial < shifts_of(chain) - SEARCH)
            for (trial_parity = 0; trial_parity < 2 && measured < 0; trial_parity = trial_parity + 1)
              if (differences(chain, trial, trial_parity) == 0) begin
                measured = trial;
                measured_parity = trial_parity;
              end
        if (measured < 0)
          $display("  no length within %0d of %0d reproduces scan_out[%0d]", SEARCH, length, chain);
        else if (measured != length)
          $display("  scan_out[%0d] shows a chain of length %0d", chain, measured);
        else if (measured_parity != parity)
          $display("  scan_out[%0d] is inverted against the netlist's inversions", chain);
        if (chain_note[chain] != "")
          $display("  netlist: %0s", chain_note[chain]);
      end
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shifts on clk and %0d on apb_pclk", PORT_CHAINS, flops,
               core_shifts, apb_shifts);
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, PORT_CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule
