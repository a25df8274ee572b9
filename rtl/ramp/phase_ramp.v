// Phase-ramp corrector that holds its pipeline on a registered stall and a one-entry output skid.
module phase_ramp (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  // OUTPUT PORT
  output reg  [31:0] m_axis_tdata,
  output reg  [22:0] m_axis_tuser,
  output reg         m_axis_tlast,
  output reg         m_axis_tvalid,
  input  wire        m_axis_tready,

  // QUEUE HEAD
  input  wire        queue_valid,
  input  wire [63:0] queue_data,
  output wire        queue_pop,

  // UNLOAD PORT
  input  wire        unload_ready,
  input  wire [4:0]  unload_exponent,
  input  wire [2:0]  unload_channel,
  output wire        unload_advance,
  output wire        unload_read,
  output wire [10:0] unload_bin,
  input  wire [31:0] unload_data,
  output wire        unload_done,

  // TABLE BUS
  input  wire        table_request,
  input  wire [1:0]  table_select,
  input  wire        table_write,
  input  wire [7:0]  table_index,
  input  wire [31:0] table_wdata,
  output wire [31:0] sine_table_rdata,

  // STATUS
  output wire        ramp_idle,
  output wire        rsvd_seen,
  output wire        desc_error
);

  localparam [1:0]  SELECT_SINE = 2'd2;
  localparam [2:0]  FLUSH_STEPS = 3'd5;
  localparam [15:0] FOLD_CONSTANT = 16'd23170;

  // CLOCK GATE
  wire ramp_clk;
  wire gate_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (ramp_clk)
  );

  // OUTPUT STALL
  // Only the output register, the stall flop and the event commits see the pin.
  // Everything else steps on run, which is the registered copy of the stall.
  wire advance = m_axis_tready | !m_axis_tvalid;
  reg  stall;
  wire run = !stall;

  always @(posedge ramp_clk) begin
    if (!core_rst_n)
      stall <= 1'b0;
    else
      stall <= !advance;
  end

  // INPUT REGISTERS
  // Loaded every cycle, so that the first step after a stall sees the inputs
  // of the cycle in which the output moved again. A pipeline that holds as a
  // whole on the pin sees the same inputs at every step.
  reg        head_valid;
  reg [63:0] head_data;
  reg        ready_seen;
  reg [4:0]  ready_exponent;
  reg [2:0]  ready_channel;

  always @(posedge ramp_clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      head_valid <= queue_valid;
      ready_seen <= unload_ready;
    end
  end

  always @(posedge ramp_clk) begin
    head_data <= queue_data;
    ready_exponent <= unload_exponent;
    ready_channel <= unload_channel;
  end

  // LOOP STATE
  reg        in_symbol;                 // buffer taken, last descriptor not yet done
  reg        walking;                   // a segment of this symbol has been sent
  reg        in_segment;                // bin lies inside the current segment
  reg        at_end;                    // bin is the current segment's end
  reg        current_last;              // current descriptor ends the symbol
  reg        popped;                    // head was taken in the last step
  reg [2:0]  flush;
  reg [3:0]  segment_count;
  reg [3:0]  current_segment;
  reg [10:0] bin;
  reg [10:0] bin_plus;                  // bin + 1
  reg [10:0] bin_plus2;                 // bin + 2
  reg [10:0] current_end;
  reg [19:0] phase;
  reg [19:0] delta;
  reg [4:0]  symbol_exponent;
  reg [2:0]  symbol_channel;

  // PLAN FOR THE NEXT STEP
  reg        plan_start;
  reg        reload;                    // next bin loads phi
  reg        plan_step;
  reg        plan_drop;
  reg        plan_end;
  reg        plan_empty;

  // NEXT DESCRIPTOR
  reg        next_valid;
  reg [10:0] next_start;
  reg [10:0] next_end;
  reg [15:0] next_phi;
  reg [19:0] next_delta;
  reg        next_last;
  reg        next_empty;
  reg        next_inverted;             // end below start
  reg        next_single;               // one bin long
  reg        next_reserved;             // bit 63

  // SLOT LEAVING THE LOOP
  reg        slot_valid;
  reg        slot_last;
  reg        slot_end;

  // STEP
  // The next descriptor is refilled only while its register is empty, so
  // that the refill select comes straight from flops.
  wire head_usable = head_valid & !popped;
  wire consume = plan_start | plan_drop | plan_empty;
  wire refill = head_usable & !next_valid;
  wire symbol_end = plan_end | plan_empty;
  // After a symbol's end, ready_seen is ignored for FLUSH_STEPS steps. The end
  // reaches unload_done three steps later, and the buffer's next state shows
  // in ready_seen two cycles after that.
  wire begin_symbol = !in_symbol & (flush == 3'd0) & ready_seen;

  wire [10:0] head_start = head_data[10:0];
  wire [10:0] head_end = head_data[21:11];

  reg        next_valid_d;
  reg [10:0] next_start_d;
  reg [10:0] next_end_d;
  reg        next_last_d;
  reg        next_empty_d;
  reg        next_inverted_d;
  reg        next_single_d;
  reg        next_reserved_d;
  reg        in_symbol_d;
  reg        walking_d;
  reg        in_segment_d;
  reg        current_last_d;
  reg [10:0] bin_d;
  reg [10:0] bin_plus_d;
  reg [10:0] bin_plus2_d;
  reg [10:0] current_end_d;
  reg        at_end_d;
  reg        slot_valid_d;
  reg        mid_segment;
  reg        finished;
  reg        choose;
  reg        overlap;
  reg        descriptor_bad;
  reg [10:0] following;
  reg        gap_ahead;
  reg        plan_start_d;
  reg        plan_step_d;
  reg        plan_drop_d;
  reg        plan_end_d;
  reg        plan_empty_d;

  always @* begin
    next_valid_d = refill | (next_valid & !consume);
    next_start_d = refill ? head_start : next_start;
    next_end_d = refill ? head_end : next_end;
    next_last_d = refill ? head_data[58] : next_last;
    next_empty_d = refill ? head_data[59] : next_empty;
    next_inverted_d = refill ? (head_end < head_start) : next_inverted;
    next_single_d = refill ? (head_end == head_start) : next_single;
    next_reserved_d = refill ? head_data[63] : next_reserved;

    in_symbol_d = (in_symbol | begin_symbol) & !symbol_end;
    walking_d = (walking | plan_start) & !symbol_end;
    in_segment_d = plan_start | (in_segment & !(plan_step & at_end));
    current_last_d = (plan_start | plan_drop) ? next_last : (current_last & !symbol_end);

    bin_d = plan_start ? next_start : (plan_step ? bin_plus : bin);
    bin_plus_d = plan_start ? next_start + 11'd1 : (plan_step ? bin_plus2 : bin_plus);
    bin_plus2_d = plan_start ? next_start + 11'd2 : (plan_step ? bin_plus2 + 11'd1 : bin_plus2);
    current_end_d = plan_start ? next_end : current_end;
    at_end_d = plan_start ? next_single : (plan_step ? (bin_plus == current_end) : at_end);
    slot_valid_d = plan_start | (plan_step & in_segment & !at_end);

    // Next plan, from the state after this step.
    // A step that consumes the next descriptor leaves none to choose, so the
    // tests below can use the current end before this step.
    mid_segment = walking_d & in_segment_d & !at_end_d;
    finished = current_last_d & (!walking_d | in_segment_d);
    choose = in_symbol_d & !mid_segment & !finished & next_valid_d;
    overlap = refill ? (head_start <= current_end) : (next_start <= current_end);
    descriptor_bad = next_inverted_d | (walking_d & overlap);
    following = plan_step ? bin_plus2 : bin_plus;
    gap_ahead = walking_d & (following != next_start_d);
    plan_step_d = (in_symbol_d & mid_segment) | (choose & !next_empty_d & !descriptor_bad & gap_ahead);
    plan_start_d = choose & !next_empty_d & !descriptor_bad & !gap_ahead;
    plan_drop_d = choose & !next_empty_d & descriptor_bad;
    plan_empty_d = choose & next_empty_d;
    plan_end_d = in_symbol_d & !mid_segment & finished;
  end

  always @(posedge ramp_clk) begin
    if (!core_rst_n) begin
      in_symbol <= 1'b0;
      walking <= 1'b0;
      in_segment <= 1'b0;
      at_end <= 1'b0;
      current_last <= 1'b0;
      popped <= 1'b0;
      flush <= 3'd0;
      segment_count <= 4'd0;
      next_valid <= 1'b0;
      plan_start <= 1'b0;
      reload <= 1'b0;
      plan_step <= 1'b0;
      plan_drop <= 1'b0;
      plan_end <= 1'b0;
      plan_empty <= 1'b0;
      slot_valid <= 1'b0;
      slot_last <= 1'b0;
      slot_end <= 1'b0;
    end else if (run) begin
      in_symbol <= in_symbol_d;
      walking <= walking_d;
      in_segment <= in_segment_d;
      at_end <= at_end_d;
      current_last <= current_last_d;
      popped <= refill;
      if (symbol_end)
        flush <= FLUSH_STEPS;
      else if (flush != 3'd0)
        flush <= flush - 3'd1;
      if (symbol_end)
        segment_count <= 4'd0;
      else if (plan_start | plan_drop)
        segment_count <= segment_count + 4'd1;
      next_valid <= next_valid_d;
      plan_start <= plan_start_d;
      reload <= plan_start_d;
      plan_step <= plan_step_d;
      plan_drop <= plan_drop_d;
      plan_end <= plan_end_d;
      plan_empty <= plan_empty_d;
      slot_valid <= slot_valid_d;
      slot_last <= slot_valid_d & at_end_d & current_last_d;
      slot_end <= symbol_end;
    end
  end

  always @(posedge ramp_clk) begin
    if (run) begin
      next_start <= next_start_d;
      next_end <= next_end_d;
      next_last <= next_last_d;
      next_empty <= next_empty_d;
      next_inverted <= next_inverted_d;
      next_single <= next_single_d;
      next_reserved <= next_reserved_d;
      if (refill) begin
        next_phi <= head_data[37:22];
        next_delta <= head_data[57:38];
      end
      bin <= bin_d;
      bin_plus <= bin_plus_d;
      bin_plus2 <= bin_plus2_d;
      current_end <= current_end_d;
      if (reload)
        phase <= {next_phi, 4'd0};
      else if (plan_step | plan_start)
        phase <= phase + delta;
      if (plan_start) begin
        delta <= next_delta;
        current_segment <= segment_count;
      end
      if (begin_symbol) begin
        symbol_exponent <= ready_exponent;
        symbol_channel <= ready_channel;
      end
    end
  end

  // UNLOAD REQUEST
  assign unload_advance = run;
  assign unload_read = slot_valid;
  assign unload_bin = bin;

  // SINE ADDRESS
  // The address register is the only stage between the loop and the table.
  wire [19:0] phase_rounded = phase + 20'd256;
  wire [2:0]  octant = phase_rounded[19:17];
  wire [7:0]  residue = phase_rounded[16:9];
  wire [7:0]  fold_address = octant[0] ? 8'd0 - residue : residue;
  wire        table_hit = table_request & (table_select == SELECT_SINE);

  reg        valid2;
  reg        last2;
  reg        end2;
  reg [22:0] user2;
  reg [7:0]  sine_address;
  reg        swap2;
  reg        negate_cos2;
  reg        negate_sin2;
  reg        constant2;
  reg        table_access;
  reg        table_write_q;
  reg [31:0] table_wdata_q;
  reg        table_read_done;

  always @(posedge ramp_clk) begin
    if (!core_rst_n) begin
      valid2 <= 1'b0;
      last2 <= 1'b0;
      end2 <= 1'b0;
      table_access <= 1'b0;
      table_write_q <= 1'b0;
      table_read_done <= 1'b0;
    end else begin
      if (run) begin
        valid2 <= slot_valid;
        last2 <= slot_last;
        end2 <= slot_end;
      end
      table_access <= table_hit;
      if (table_hit)
        table_write_q <= table_write;
      table_read_done <= table_access & !table_write_q;
    end
  end

  always @(posedge ramp_clk) begin
    if (table_hit)
      sine_address <= table_index;
    else if (run)
      sine_address <= fold_address;
    if (table_hit)
      table_wdata_q <= table_wdata;
    if (run) begin
      user2 <= {symbol_channel, symbol_exponent, current_segment, bin};
      swap2 <= octant[0] ^ octant[1];
      negate_cos2 <= octant[1] ^ octant[2];
      negate_sin2 <= octant[2];
      constant2 <= octant[0] & (residue == 8'd0);
    end
  end

  // SINE TABLE
  wire        sine_enable = table_access | (run & valid2);
  wire [31:0] sine_rdata;

  ram_256x32 u_sine (
    .clk     (ramp_clk),
    .enable  (sine_enable),
    .write   (table_access & table_write_q),
    .address (sine_address),
    .wdata   (table_wdata_q),
    .rdata   (sine_rdata)
  );

  reg        valid3;
  reg        last3;
  reg        end3;
  reg [22:0] user3;
  reg        swap3;
  reg        negate_cos3;
  reg        negate_sin3;
  reg        constant3;
  reg        valid4;
  reg        last4;
  reg [22:0] user4;
  reg        swap4;
  reg        negate_cos4;
  reg        negate_sin4;
  reg        constant4;
  reg [31:0] sine_data;
  reg [31:0] table_rdata;

  always @(posedge ramp_clk) begin
    if (!core_rst_n) begin
      valid3 <= 1'b0;
      last3 <= 1'b0;
      end3 <= 1'b0;
      valid4 <= 1'b0;
      last4 <= 1'b0;
    end else if (run) begin
      valid3 <= valid2;
      last3 <= last2;
      end3 <= end2;
      valid4 <= valid3;
      last4 <= last3;
    end
  end

  always @(posedge ramp_clk) begin
    if (run) begin
      user3 <= user2;
      swap3 <= swap2;
      negate_cos3 <= negate_cos2;
      negate_sin3 <= negate_sin2;
      constant3 <= constant2;
      user4 <= user3;
      swap4 <= swap3;
      negate_cos4 <= negate_cos3;
      negate_sin4 <= negate_sin3;
      constant4 <= constant3;
    end
    if (run)
      sine_data <= sine_rdata;
    if (table_read_done)
      table_rdata <= sine_rdata;
  end

  assign sine_table_rdata = table_rdata;

  // OCTANT FOLD AND SAMPLE
  wire [15:0] table_cos = constant4 ? FOLD_CONSTANT : sine_data[31:16];
  wire [15:0] table_sin = constant4 ? FOLD_CONSTANT : sine_data[15:0];
  wire [15:0] cos_pick = swap4 ? table_sin : table_cos;
  wire [15:0] sin_pick = swap4 ? table_cos : table_sin;

  reg        valid5;
  reg        last5;
  reg [22:0] user5;
  reg [15:0] cos_value;
  reg [15:0] sin_value;
  reg [31:0] sample;

  always @(posedge ramp_clk) begin
    if (!core_rst_n) begin
      valid5 <= 1'b0;
      last5 <= 1'b0;
    end else if (run) begin
      valid5 <= valid4;
      last5 <= last4;
    end
  end

  always @(posedge ramp_clk) begin
    if (run) begin
      user5 <= user4;
      cos_value <= negate_cos4 ? 16'd0 - cos_pick : cos_pick;
      sin_value <= negate_sin4 ? 16'd0 - sin_pick : sin_pick;
      sample <= unload_data;
    end
  end

  // ROTATOR
  wire [15:0] rotated_re;
  wire [15:0] rotated_im;

  cmul #(
    .SATURATE (1)
  ) u_rotator (
    .clk       (ramp_clk),
    .enable    (run),
    .x_re      (sample[15:0]),
    .x_im      (sample[31:16]),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .y_re      (rotated_re),
    .y_im      (rotated_im)
  );

  reg [3:0]  valid_delay;
  reg [3:0]  last_delay;
  reg [22:0] user6;
  reg [22:0] user7;
  reg [22:0] user8;
  reg [22:0] user9;

  always @(posedge ramp_clk) begin
    if (!core_rst_n) begin
      valid_delay <= 4'd0;
      last_delay <= 4'd0;
    end else if (run) begin
      valid_delay <= {valid_delay[2:0], valid5};
      last_delay <= {last_delay[2:0], last5};
    end
  end

  always @(posedge ramp_clk) begin
    if (run) begin
      user6 <= user5;
      user7 <= user6;
      user8 <= user7;
      user9 <= user8;
    end
  end

  wire        valid9 = valid_delay[3];
  wire        last9 = last_delay[3];
  wire [31:0] rotated = {rotated_im, rotated_re};

  // OUTPUT SKID
  // Catches the step taken in the first cycle of a stall, bubble or beat alike.
  reg        skid_valid;
  reg        skid_last;
  reg [31:0] skid_data;
  reg [22:0] skid_user;

  always @(posedge ramp_clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (run) begin
      skid_valid <= valid9;
      skid_last <= last9;
    end
  end

  always @(posedge ramp_clk) begin
    if (run) begin
      skid_data <= rotated;
      skid_user <= user9;
    end
  end

  // OUTPUT REGISTER
  wire        offer_valid = stall ? skid_valid : valid9;
  wire        offer_last = stall ? skid_last : last9;
  wire [31:0] offer_data = stall ? skid_data : rotated;
  wire [22:0] offer_user = stall ? skid_user : user9;

  always @(posedge ramp_clk) begin
    if (!core_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (advance) begin
      m_axis_tvalid <= offer_valid;
      if (offer_valid)
        m_axis_tlast <= offer_last;
    end
  end

  always @(posedge ramp_clk) begin
    if (advance & offer_valid) begin
      m_axis_tdata <= offer_data;
      m_axis_tuser <= offer_user;
    end
  end

  // EVENT COMMIT
  // A step taken in the first cycle of a stall parks its events here, so that
  // they leave in the cycle in which the output moves again.
  reg pop_pending;
  reg done_pending;
  reg rsvd_pending;
  reg error_pending;
  reg done_event;
  reg rsvd_event;
  reg error_event;

  always @(posedge ramp_clk) begin
    if (!core_rst_n) begin
      pop_pending <= 1'b0;
      done_pending <= 1'b0;
      rsvd_pending <= 1'b0;
      error_pending <= 1'b0;
    end else if (run) begin
      pop_pending <= refill;
      done_pending <= end3;
      rsvd_pending <= consume & next_reserved;
      error_pending <= plan_drop;
    end
  end

  always @(posedge ramp_clk) begin
    if (!core_rst_n) begin
      done_event <= 1'b0;
      rsvd_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      done_event <= advance & (run ? end3 : done_pending);
      rsvd_event <= advance & (run ? consume & next_reserved : rsvd_pending);
      error_event <= advance & (run ? plan_drop : error_pending);
    end
  end

  assign queue_pop = advance & (run ? refill : pop_pending);
  assign unload_done = done_event;
  assign rsvd_seen = rsvd_event;
  assign desc_error = error_event;

  // IDLE AND GATE ENABLE
  wire pipeline_busy = slot_valid | slot_end | valid2 | end2 | valid3 | end3 | valid4 | valid5 | (valid_delay != 4'd0);
  wire active = in_symbol | (flush != 3'd0) | pipeline_busy | m_axis_tvalid | done_event;

  assign ramp_idle = !active;
  assign gate_enable = !core_rst_n | active | popped | rsvd_event | error_event
                     | queue_valid | head_valid | unload_ready | ready_seen
                     | table_hit | table_access | table_read_done;

endmodule
