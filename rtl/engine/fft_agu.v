// Pass sequencing, bank addressing and pipeline strobes of the transform.
module fft_agu #(
  parameter NUM_CMUL = 3
) (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        start,
  output reg  [3:0]  engine_enable,
  output reg  [3:0]  engine_write,
  output reg  [31:0] engine_address,
  output reg  [2:0]  pass,
  (* keep *)
  output reg         radix2,
  output wire [3:0]  write_radix2,    // copies of radix2 for the write-back select, one for each word
  output reg         pass_begin,      // first cycle of passes 1 to 5
  output reg         finish,          // last write-back of the transform is on the port
  output wire        read_load,
  output wire [1:0]  read_rotate,
  output wire        split_high,
  output wire [1:0]  lane_step,
  output wire        range_valid,
  output wire        write_load,
  output wire [1:0]  write_rotate,
  output wire [7:0]  twiddle_slot,
  output wire [2:0]  twiddle_lookup,
  output wire [2:0]  twiddle_half,
  output wire [5:0]  twiddle_leg,
  output wire [1:0]  twiddle_route   // with two multipliers: which tables feed the lanes next cycle
);

  // Cycles from a pair's read on the port to its write-back on the port. Reads
  // come every second cycle (radix 2, or three multipliers) or every third, so
  // the latency is odd or not a multiple of three, and a write-back never meets a read.
  localparam RADIX4_LATENCY = NUM_CMUL == 2 ? 14 : 13;
  localparam RADIX2_LATENCY = 9;

  // SLOT COUNTERS
  // The rotation of a slot is its digit sum mod 4. It is kept in a register
  // beside each slot counter, so neither the bank addresses nor the write-back
  // crossbar wait for the digit adders.
  reg        reading;
  reg [1:0]  phase;
  reg [7:0]  read_slot;
  reg [7:0]  write_slot;
  reg [1:0]  read_rotation;
  reg [1:0]  write_rotation;
  reg [15:0] read_pipe;  // bit k: the port carried a read k cycles ago

  wire slow_slots = NUM_CMUL == 2 && !radix2;
  wire period_end = slow_slots ? phase == 2'd2 : phase == 2'd1;
  wire issue_read = reading && phase == 2'd0;
  wire issue_write = radix2 ? read_pipe[RADIX2_LATENCY - 1] : read_pipe[RADIX4_LATENCY - 1];
  wire last_write = issue_write && write_slot == 8'd255;

  wire [7:0] next_read_slot = read_slot + 8'd1;
  wire [7:0] next_write_slot = write_slot + 8'd1;
  wire [1:0] next_read_rotation = next_read_slot[7:6] + next_read_slot[5:4] + next_read_slot[3:2] + next_read_slot[1:0];
  wire [1:0] next_write_rotation = next_write_slot[7:6] + next_write_slot[5:4] + next_write_slot[3:2] + next_write_slot[1:0];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      pass <= 3'd0;
      radix2 <= 1'b0;
      reading <= 1'b0;
      phase <= 2'd0;
      read_slot <= 8'd0;
      write_slot <= 8'd0;
      read_rotation <= 2'd0;
      write_rotation <= 2'd0;
      read_pipe <= 16'd0;
      pass_begin <= 1'b0;
      finish <= 1'b0;
    end else begin
      // The clock stops with the last reads still in read_pipe, so start clears it.
      read_pipe <= start ? 16'd0 : {read_pipe[14:0], issue_read};
      pass_begin <= last_write && !radix2;
      finish <= last_write && radix2;
      if (start) begin
        pass <= 3'd0;
        radix2 <= 1'b0;
        reading <= 1'b1;
        phase <= 2'd0;
        read_slot <= 8'd0;
        write_slot <= 8'd0;
        read_rotation <= 2'd0;
        write_rotation <= 2'd0;
      end else if (last_write && !radix2) begin
        pass <= pass + 3'd1;
        radix2 <= pass == 3'd4;
        reading <= 1'b1;
        phase <= 2'd0;
        write_slot <= 8'd0;
        write_rotation <= 2'd0;
      end else begin
        if (reading)
          phase <= period_end ? 2'd0 : phase + 2'd1;
        if (issue_read) begin
          read_slot <= next_read_slot;
          read_rotation <= next_read_rotation;
        end
        if (issue_read && read_slot == 8'd255)
          reading <= 1'b0;
        if (issue_write) begin
          write_slot <= next_write_slot;
          write_rotation <= next_write_rotation;
        end
      end
    end
  end

  // WRITE-BACK SELECT
  // The copies and radix2 are marked keep, since synthesis would otherwise merge them.
  genvar word;

  generate
    for (word = 0; word < 4; word = word + 1) begin : g_write_radix2
      (* keep *) reg copy;

      always @(posedge clk) begin
        if (!core_rst_n || start)
          copy <= 1'b0;
        else if (last_write && !radix2)
          copy <= pass == 3'd4;
      end

      assign write_radix2[word] = copy;
    end
  endgenerate

  // BANK ADDRESSES
  // The slot is the word index m with the pass digit taken out. Word q of the
  // slot has q put back as that digit, and lies in bank (q + rotation) mod 4.
  wire [7:0] slot = issue_write ? write_slot : read_slot;
  wire [1:0] rotation = issue_write ? write_rotation : read_rotation;

  reg [31:0] bank_address;
  reg [1:0]  digit;
  integer    bank;

  always @* begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      digit = bank[1:0] - rotation;
      case (pass)
        3'd0: bank_address[bank * 8 +: 8] = {digit, slot[7:2]};
        3'd1: bank_address[bank * 8 +: 8] = {slot[7:6], digit, slot[5:2]};
        3'd2: bank_address[bank * 8 +: 8] = {slot[7:4], digit, slot[3:2]};
        3'd3: bank_address[bank * 8 +: 8] = {slot[7:2], digit};
        default: bank_address[bank * 8 +: 8] = slot;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      engine_enable <= 4'd0;
      engine_write <= 4'd0;
      engine_address <= 32'd0;
    end else begin
      engine_enable <= {4{issue_read | issue_write}};
      engine_write <= {4{issue_write}};
      engine_address <= bank_address;
    end
  end

  // READ ROTATION AND TWIDDLE SLOT
  reg [7:0] rotation_pipe;  // rotations of the last four reads, newest in bits 1:0
  reg [7:0] slot_read;
  reg [7:0] slot_delayed;
  reg [7:0] slot_twiddle;

  always @(posedge clk) begin
    rotation_pipe <= {rotation_pipe[5:0], rotation};
    slot_delayed <= slot_read;
    slot_twiddle <= slot_delayed;
    if (issue_read)
      slot_read <= read_slot;
  end

  // PIPELINE STROBES
  // Named by the cycle after the read in which they act: read data is on the
  // port in cycle 3, the first butterfly of the pair enters the multipliers in
  // cycle 7 and its products leave them in cycle 11.
  assign read_load = read_pipe[3];
  assign read_rotate = rotation_pipe[7:6];
  assign write_load = issue_write;
  assign write_rotate = write_rotation;
  assign twiddle_slot = slot_twiddle;

  generate
    if (NUM_CMUL == 2) begin : g_two
      assign split_high = radix2 ? read_pipe[5] : read_pipe[5] | read_pipe[6];
      assign lane_step = read_pipe[7] ? 2'd1 : read_pipe[8] ? 2'd2 : 2'd0;
      assign range_valid = !radix2 && (read_pipe[11] || read_pipe[12] || read_pipe[13]);
      // Lane 0 takes legs A1, A3, B2 and lane 1 takes A2, B1, B3. Table m serves
      // leg m of both butterflies, so each cycle reads two different tables:
      // (1, 2) in cycle 2, (3, 1) in cycle 3 and (2, 3) in cycle 4.
      assign twiddle_lookup = {3{!radix2}} & {read_pipe[3] | read_pipe[4], read_pipe[2] | read_pipe[4], read_pipe[2] | read_pipe[3]};
      assign twiddle_half = {read_pipe[4], read_pipe[4], read_pipe[3]};
      assign twiddle_leg = {2'd3, 2'd2, 2'd1};
      assign twiddle_route = read_pipe[7] ? 2'd1 : read_pipe[8] ? 2'd2 : 2'd0;
    end else begin : g_three
      assign split_high = read_pipe[5];
      assign lane_step = 2'd0;
      assign range_valid = !radix2 && (read_pipe[11] || read_pipe[12]);
      assign twiddle_lookup = {3{!radix2 && (read_pipe[2] || read_pipe[3])}};
      assign twiddle_half = {3{read_pipe[3]}};
      assign twiddle_leg = {2'd3, 2'd2, 2'd1};
      assign twiddle_route = 2'd0;
    end
  endgenerate

  // READ TO WRITE-BACK CHECK
  // Pairs are written back in read order, so a pair has waited more than 16
  // cycles exactly when more pairs are open than reads were made in the last 16.
  reg [8:0] pairs_open;

  wire [8:0] pairs_after = pairs_open + {8'd0, engine_enable[0] & ~engine_write[0]} - {8'd0, engine_write[0]};

  function [4:0] recent_reads;
    input [15:0] history;
    integer age;
    begin
      recent_reads = 5'd0;
      for (age = 0; age < 16; age = age + 1)
        recent_reads = recent_reads + {4'd0, history[age]};
    end
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n)
      pairs_open <= 9'd0;
    else
      pairs_open <= pairs_after;
  end

  always @(posedge clk) begin
    if (core_rst_n) begin
      assert (pairs_after <= {4'd0, recent_reads(read_pipe)})
      else $error("fft_agu: pass %0d has a pair not written back 16 cycles after its read", pass);
      assert (!(issue_read && issue_write))
      else $error("fft_agu: read and write-back meet in one cycle");
    end
  end

endmodule
