// Ping-pong sample buffers with their turns, bank mapping and port registers.
module fft_buffer (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  // LOAD PORT
  output wire         load_ready,
  input  wire         load_write,
  input  wire [9:0]   load_word,
  input  wire [63:0]  load_data,
  input  wire         load_done,
  input  wire [3:0]   load_range,
  input  wire [2:0]   load_channel,

  // ENGINE PORT
  output wire         engine_ready,
  input  wire         engine_start,
  output wire [3:0]   engine_range,
  output wire [2:0]   engine_channel,
  input  wire [3:0]   engine_enable,
  input  wire [3:0]   engine_write,
  input  wire [31:0]  engine_address,
  input  wire [255:0] engine_wdata,
  output wire [255:0] engine_rdata,
  input  wire         engine_done,
  input  wire [4:0]   engine_exponent,

  // UNLOAD PORT
  output wire         unload_ready,
  output wire [4:0]   unload_exponent,
  output wire [2:0]   unload_channel,
  input  wire         unload_advance,
  input  wire         unload_read,
  input  wire [10:0]  unload_bin,
  output wire [31:0]  unload_data,
  input  wire         unload_done,

  // STATUS
  output wire         buffers_empty
);

  localparam [1:0] EMPTY = 2'd0;
  localparam [1:0] FULL  = 2'd1;
  localparam [1:0] BUSY  = 2'd2;
  localparam [1:0] DONE  = 2'd3;

  // BUFFER STATE AND TURNS
  reg  [1:0] state_a;
  reg  [1:0] state_b;
  reg        load_turn;                 // 0 for buffer A, 1 for B
  reg        engine_turn;
  reg        unload_turn;
  reg  [3:0] range_a;
  reg  [3:0] range_b;
  reg  [2:0] channel_a;
  reg  [2:0] channel_b;
  reg  [4:0] exponent_a;
  reg  [4:0] exponent_b;

  wire [1:0] load_state = load_turn ? state_b : state_a;
  wire [1:0] engine_state = engine_turn ? state_b : state_a;
  wire [1:0] unload_state = unload_turn ? state_b : state_a;

  assign load_ready = (load_state == EMPTY);
  assign engine_ready = (engine_state == FULL);
  assign unload_ready = (unload_state == DONE);
  assign buffers_empty = (state_a == EMPTY) & (state_b == EMPTY);

  wire load_event = load_done & load_ready;
  wire start_event = engine_start & engine_ready;
  wire done_event = engine_done & (engine_state == BUSY);
  wire unload_event = unload_done & unload_ready;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      state_a <= EMPTY;
      state_b <= EMPTY;
      load_turn <= 1'b0;
      engine_turn <= 1'b0;
      unload_turn <= 1'b0;
    end else begin
      if (load_event & ~load_turn)
        state_a <= FULL;
      else if (start_event & ~engine_turn)
        state_a <= BUSY;
      else if (done_event & ~engine_turn)
        state_a <= DONE;
      else if (unload_event & ~unload_turn)
        state_a <= EMPTY;

      if (load_event & load_turn)
        state_b <= FULL;
      else if (start_event & engine_turn)
        state_b <= BUSY;
      else if (done_event & engine_turn)
        state_b <= DONE;
      else if (unload_event & unload_turn)
        state_b <= EMPTY;

      load_turn <= load_turn ^ load_event;
      engine_turn <= engine_turn ^ done_event;
      unload_turn <= unload_turn ^ unload_event;
    end
  end

  // SYMBOL METADATA
  always @(posedge clk) begin
    if (load_event & ~load_turn) begin
      range_a <= load_range;
      channel_a <= load_channel;
    end
    if (load_event & load_turn) begin
      range_b <= load_range;
      channel_b <= load_channel;
    end
    if (done_event & ~engine_turn)
      exponent_a <= engine_exponent;
    if (done_event & engine_turn)
      exponent_b <= engine_exponent;
  end

  assign engine_range = engine_turn ? range_b : range_a;
  assign engine_channel = engine_turn ? channel_b : channel_a;
  assign unload_exponent = unload_turn ? exponent_b : exponent_a;
  assign unload_channel = unload_turn ? channel_b : channel_a;

  // OWNERS
  // The engine owns its buffer from the cycle of engine_start to that of engine_done.
  wire [1:0] engine_owner;
  wire [1:0] load_owner;
  wire [1:0] unload_owner;

  assign engine_owner[0] = (state_a == BUSY) | (start_event & ~engine_turn);
  assign engine_owner[1] = (state_b == BUSY) | (start_event & engine_turn);
  assign load_owner[0] = (state_a == EMPTY) & ~load_turn;
  assign load_owner[1] = (state_b == EMPTY) & load_turn;
  assign unload_owner[0] = (state_a == DONE);
  assign unload_owner[1] = (state_b == DONE);

  // WORD MAPPING
  // Word m lives in bank (sum of its radix-4 digits) mod 4 at address m[9:2].
  wire [1:0] load_bank = load_word[9:8] + load_word[7:6] + load_word[5:4] + load_word[3:2] + load_word[1:0];
  wire [9:0] unload_word = {unload_bin[1:0], unload_bin[3:2], unload_bin[5:4], unload_bin[7:6], unload_bin[9:8]};
  wire [1:0] unload_bank = unload_word[9:8] + unload_word[7:6] + unload_word[5:4] + unload_word[3:2] + unload_word[1:0];
  wire       unload_request = unload_advance & unload_read;

  // UNLOAD PIPELINE
  // Stage 1 is the bank request, stage 2 the bank read and stage 3 the read
  // register. Every stage moves only with unload_advance.
  reg        unload_valid1;
  reg        unload_buffer1;
  reg  [1:0] unload_bank1;
  reg        unload_half1;
  reg        unload_valid2;
  reg        unload_buffer2;
  reg  [1:0] unload_bank2;
  reg        unload_half2;
  reg        unload_buffer3;
  reg  [1:0] unload_bank3;
  reg        unload_half3;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      unload_valid1 <= 1'b0;
      unload_valid2 <= 1'b0;
    end else if (unload_advance) begin
      unload_valid1 <= unload_read;
      unload_valid2 <= unload_valid1;
    end
  end

  always @(posedge clk) begin
    if (unload_advance) begin
      unload_buffer1 <= unload_turn;
      unload_bank1 <= unload_bank;
      unload_half1 <= unload_bin[10];
      unload_buffer2 <= unload_buffer1;
      unload_bank2 <= unload_bank1;
      unload_half2 <= unload_half1;
      unload_buffer3 <= unload_buffer2;
      unload_bank3 <= unload_bank2;
      unload_half3 <= unload_half2;
    end
  end

  // BANK PORTS
  // Banks 0 to 3 are buffer A, 4 to 7 buffer B. Every macro input comes from
  // a request register beside it, and every macro output goes to a read
  // register beside it. An unload read asserts the macro's enable only in an
  // advance cycle, so the macro output holds through a stall.
  wire [1:0]   buffer_clk;
  wire [1:0]   gate_enable;
  wire [7:0]   bank_enable;
  wire [7:0]   bank_write;
  wire [63:0]  bank_address;
  wire [511:0] bank_wdata;
  wire [511:0] bank_rdata;
  wire [511:0] read_data;
  wire [7:0]   bank_active;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_bank
      localparam       BUFFER = i / 4;
      localparam [1:0] BANK = i[1:0];

      reg        request_enable;
      reg        request_write;
      reg        request_unload;
      reg [7:0]  request_address;
      reg [63:0] request_wdata;
      reg [63:0] read_register;

      wire       engine_side = engine_owner[BUFFER];
      wire       load_side = load_owner[BUFFER];
      wire       unload_side = unload_owner[BUFFER];
      wire       unload_target = unload_request & (unload_turn == BUFFER[0]) & (unload_bank == BANK);
      wire       unload_capture = unload_advance & unload_valid2 & (unload_buffer2 == BUFFER[0]) & (unload_bank2 == BANK);
      wire       capture = engine_side | unload_capture;

      always @(posedge buffer_clk[BUFFER]) begin
        if (!core_rst_n) begin
          request_enable <= 1'b0;
          request_write <= 1'b0;
          request_unload <= 1'b0;
        end else begin
          if (engine_side) begin
            request_enable <= engine_enable[BANK];
            request_write <= engine_write[BANK];
          end else begin
            request_enable <= load_side & load_write & (load_bank == BANK);
            request_write <= load_side;
          end
          if (unload_advance)
            request_unload <= unload_target;
        end
      end

      always @(posedge buffer_clk[BUFFER]) begin
        if (engine_side) begin
          request_address <= engine_address[BANK*8 +: 8];
          request_wdata <= engine_wdata[BANK*64 +: 64];
        end else if (unload_side) begin
          if (unload_advance)
            request_address <= unload_word[9:2];
        end else begin
          request_address <= load_word[9:2];
          request_wdata <= load_data;
        end
        if (capture)
          read_register <= bank_rdata[i*64 +: 64];
      end

      assign bank_enable[i] = request_enable | (request_unload & unload_advance);
      assign bank_write[i] = request_write;
      assign bank_address[i*8 +: 8] = request_address;
      assign bank_wdata[i*64 +: 64] = request_wdata;
      assign read_data[i*64 +: 64] = read_register;
      assign bank_active[i] = request_enable | request_unload;
    end
  endgenerate

  // CLOCK GATES
  // The gate of a buffer also stays open while an unload of it is in flight,
  // which can outlast unload_done by one advance.
  assign gate_enable[0] = ~core_rst_n | engine_owner[0] | unload_owner[0] | (load_owner[0] & load_write)
                        | (|bank_active[3:0]) | (unload_valid2 & ~unload_buffer2);
  assign gate_enable[1] = ~core_rst_n | engine_owner[1] | unload_owner[1] | (load_owner[1] & load_write)
                        | (|bank_active[7:4]) | (unload_valid2 & unload_buffer2);

  clock_gate u_clock_gate_a (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk[0])
  );

  clock_gate u_clock_gate_b (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk[1])
  );

  // BANKS
  ram_256x64 u_bank_a0 (
    .clk     (buffer_clk[0]),
    .enable  (bank_enable[0]),
    .write   (bank_write[0]),
    .address (bank_address[0*8 +: 8]),
    .wdata   (bank_wdata[0*64 +: 64]),
    .rdata   (bank_rdata[0*64 +: 64])
  );

  ram_256x64 u_bank_a1 (
    .clk     (buffer_clk[0]),
    .enable  (bank_enable[1]),
    .write   (bank_write[1]),
    .address (bank_address[1*8 +: 8]),
    .wdata   (bank_wdata[1*64 +: 64]),
    .rdata   (bank_rdata[1*64 +: 64])
  );

  ram_256x64 u_bank_a2 (
    .clk     (buffer_clk[0]),
    .enable  (bank_enable[2]),
    .write   (bank_write[2]),
    .address (bank_address[2*8 +: 8]),
    .wdata   (bank_wdata[2*64 +: 64]),
    .rdata   (bank_rdata[2*64 +: 64])
  );

  ram_256x64 u_bank_a3 (
    .clk     (buffer_clk[0]),
    .enable  (bank_enable[3]),
    .write   (bank_write[3]),
    .address (bank_address[3*8 +: 8]),
    .wdata   (bank_wdata[3*64 +: 64]),
    .rdata   (bank_rdata[3*64 +: 64])
  );

  ram_256x64 u_bank_b0 (
    .clk     (buffer_clk[1]),
    .enable  (bank_enable[4]),
    .write   (bank_write[4]),
    .address (bank_address[4*8 +: 8]),
    .wdata   (bank_wdata[4*64 +: 64]),
    .rdata   (bank_rdata[4*64 +: 64])
  );

  ram_256x64 u_bank_b1 (
    .clk     (buffer_clk[1]),
    .enable  (bank_enable[5]),
    .write   (bank_write[5]),
    .address (bank_address[5*8 +: 8]),
    .wdata   (bank_wdata[5*64 +: 64]),
    .rdata   (bank_rdata[5*64 +: 64])
  );

  ram_256x64 u_bank_b2 (
    .clk     (buffer_clk[1]),
    .enable  (bank_enable[6]),
    .write   (bank_write[6]),
    .address (bank_address[6*8 +: 8]),
    .wdata   (bank_wdata[6*64 +: 64]),
    .rdata   (bank_rdata[6*64 +: 64])
  );

  ram_256x64 u_bank_b3 (
    .clk     (buffer_clk[1]),
    .enable  (bank_enable[7]),
    .write   (bank_write[7]),
    .address (bank_address[7*8 +: 8]),
    .wdata   (bank_wdata[7*64 +: 64]),
    .rdata   (bank_rdata[7*64 +: 64])
  );

  // READ PORTS
  assign engine_rdata = engine_turn ? read_data[511:256] : read_data[255:0];

  wire [63:0] unload_word_data = read_data[{unload_buffer3, unload_bank3}*64 +: 64];

  assign unload_data = unload_half3 ? unload_word_data[63:32] : unload_word_data[31:0];

  // R1 OWNERSHIP CHECK
  // A word holds bins k and k + 1024 and the unload walks upward, so a load
  // write is safe once the unload has read bin k + 1024 or has ended.
  reg  [1:0]  owed;
  reg  [10:0] unload_bin1;
  reg  [10:0] read_bin_a;
  reg  [10:0] read_bin_b;

  wire [10:0] load_upper_bin = {1'b1, load_word[1:0], load_word[3:2], load_word[5:4], load_word[7:6], load_word[9:8]};
  wire        bank_read = unload_advance & unload_valid1;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      owed <= 2'b00;
    end else begin
      if (done_event & ~engine_turn)
        owed[0] <= 1'b1;
      else if (unload_done & ~unload_turn)
        owed[0] <= 1'b0;
      if (done_event & engine_turn)
        owed[1] <= 1'b1;
      else if (unload_done & unload_turn)
        owed[1] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (unload_advance)
      unload_bin1 <= unload_bin;
    if (done_event & ~engine_turn)
      read_bin_a <= 11'd0;
    else if (bank_read & ~unload_buffer1)
      read_bin_a <= unload_bin1;
    if (done_event & engine_turn)
      read_bin_b <= 11'd0;
    else if (bank_read & unload_buffer1)
      read_bin_b <= unload_bin1;
  end

  always @(posedge clk) begin
    if (core_rst_n & load_write & load_ready)
      assert (~owed[load_turn] | ((load_turn ? read_bin_b : read_bin_a) >= load_upper_bin))
        else $error("load writes word %0d of buffer %0d before its unload read bin %0d", load_word, load_turn, load_upper_bin);
  end

  // PORT RULES
  always @(posedge clk) begin
    if (core_rst_n) begin
      assert (~load_done | load_ready)
        else $error("load_done while the buffer in turn is not EMPTY");
      assert (~engine_start | engine_ready)
        else $error("engine_start while the buffer in turn is not FULL");
      assert (~unload_done | unload_ready)
        else $error("unload_done while the buffer in turn is not DONE");
    end
  end

endmodule
