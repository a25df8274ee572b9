// APB3 register port with toggle handshakes into the core clock domain.
module rxfft_apb (
  // APB PORT
  input  wire         apb_pclk,
  input  wire         apb_presetn,
  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  // CORE CLOCK AND RESETS
  input  wire         clk,
  input  wire         rst_n,
  input  wire         core_rst_n,
  input  wire         test_mode,

  // SETTINGS
  output wire         run,
  output wire [191:0] channel_config,

  // TABLE BUS
  output reg          table_request,
  output reg  [1:0]   table_select,
  output reg          table_write,
  output reg  [7:0]   table_index,
  output reg  [31:0]  table_wdata,
  input  wire [31:0]  rc_table_rdata,
  input  wire [31:0]  twiddle_table_rdata,
  input  wire [31:0]  sine_table_rdata,

  // STATUS
  input  wire         core_idle,
  input  wire         rsvd_seen,
  input  wire         desc_error,
  input  wire         sos_error
);

  // RESETS
  // The port runs on apb_presetn alone. Each end of the handshake is held in
  // reset while either raw reset is low, so both ends restart with equal
  // toggles and no access is repeated or invented.
  wire port_rst_n;
  wire apb_link_rst_n;
  wire core_link_rst_n;
  wire link_reset_n = apb_presetn & rst_n;

  reset_sync u_port_reset (
    .clk         (apb_pclk),
    .reset_in_n  (apb_presetn),
    .test_mode   (test_mode),
    .reset_out_n (port_rst_n)
  );

  reset_sync u_apb_link_reset (
    .clk         (apb_pclk),
    .reset_in_n  (link_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (apb_link_rst_n)
  );

  reset_sync u_core_link_reset (
    .clk         (clk),
    .reset_in_n  (link_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (core_link_rst_n)
  );

  // APB SIDE
  reg        request_toggle;
  reg  [1:0] link_delay;                // link usable two cycles after its reset
  reg        waiting;
  reg        ready;
  reg        error;
  reg [31:0] read_data;
  reg  [9:0] held_address;
  reg        held_write;
  reg [31:0] held_wdata;
  reg        core_error;
  reg [31:0] core_rdata;
  reg        ack_toggle;

  wire       ack_seen;
  wire       link_up = link_delay[1];
  wire       start = apb_psel & ~waiting & ~ready;
  wire       answered = waiting & (ack_seen == request_toggle);

  sync_bit u_ack_sync (
    .clk (apb_pclk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  always @(posedge apb_pclk) begin
    if (!apb_link_rst_n) begin
      link_delay <= 2'b00;
      request_toggle <= 1'b0;
    end else begin
      link_delay <= {link_delay[0], 1'b1};
      if (start & link_up)
        request_toggle <= ~request_toggle;
    end
  end

  // An access that finds the link down ends at once with an error. So does
  // one that is waiting when the link goes down.
  always @(posedge apb_pclk) begin
    if (!port_rst_n) begin
      waiting <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
    end else if (ready) begin
      if (apb_penable) begin
        ready <= 1'b0;
        error <= 1'b0;
      end
    end else if (start) begin
      waiting <= link_up;
      ready <= ~link_up;
      error <= ~link_up;
    end else if (waiting & ~link_up) begin
      waiting <= 1'b0;
      ready <= 1'b1;
      error <= 1'b1;
    end else if (answered) begin
      waiting <= 1'b0;
      ready <= 1'b1;
      error <= core_error;
    end
  end

  // Address, write flag and data stay put until the acknowledge returns.
  always @(posedge apb_pclk) begin
    if (start & link_up) begin
      held_address <= apb_paddr[11:2];
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
    end
    if (answered)
      read_data <= core_rdata;
  end

  assign apb_pready = ready & port_rst_n;
  assign apb_pslverr = error & port_rst_n;
  assign apb_prdata = read_data;

  // CORE SIDE
  wire request_seen;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  reg        table_busy;
  reg  [2:0] table_step;

  // The core end does nothing while its handshake is in reset, since the
  // request toggle may still show a transfer from before the reset.
  wire       pending = core_link_rst_n & (request_seen != ack_toggle) & ~table_busy;

  // ADDRESS DECODE
  wire       is_ctrl = (held_address == 10'h000);
  wire       is_status = (held_address == 10'h001);
  wire       is_channel = (held_address[9:3] == 7'h02) & (held_address[2:0] < 3'd6);
  wire       is_table = (held_address[9:8] != 2'b00);

  // Tables are open only while the core is stopped and empty.
  reg        run_bit;
  reg  [2:0] sticky;                    // SOS_ERROR, DESC_ERROR, RSVD_SEEN
  reg [27:0] channel_0;
  reg [27:0] channel_1;
  reg [27:0] channel_2;
  reg [27:0] channel_3;
  reg [27:0] channel_4;
  reg [27:0] channel_5;

  wire       table_open = ~run_bit & core_idle;
  wire       table_go = pending & is_table & table_open;
  wire       register_go = pending & ~(is_table & table_open);
  wire       refused = ~(is_ctrl | is_status | is_channel | is_table) | is_table;
  wire       register_write = register_go & held_write & ~refused;
  wire       table_done = table_busy & (table_step == 3'd4);

  always @(posedge clk) begin
    if (!core_link_rst_n) begin
      ack_toggle <= 1'b0;
      table_busy <= 1'b0;
      table_step <= 3'd0;
      table_request <= 1'b0;
    end else begin
      table_request <= table_go;
      if (table_go)
        table_busy <= 1'b1;
      else if (table_done)
        table_busy <= 1'b0;
      if (table_go)
        table_step <= 3'd0;
      else if (table_busy)
        table_step <= table_step + 3'd1;
      if (register_go | table_done)
        ack_toggle <= ~ack_toggle;
    end
  end

  always @(posedge clk) begin
    if (table_go) begin
      table_select <= held_address[9:8] - 2'd1;
      table_write <= held_write;
      table_index <= held_address[7:0];
      table_wdata <= held_wdata;
    end
  end

  // REGISTERS
  wire [31:0] status_value = {28'd0, sticky, core_idle};
  wire [2:0]  status_clear = (register_write & is_status) ? held_wdata[3:1] : 3'b000;
  wire [2:0]  status_set = {sos_error, desc_error, rsvd_seen};

  always @(posedge clk) begin
    if (!core_rst_n) begin
      run_bit <= 1'b0;
      sticky <= 3'b000;
      channel_0 <= 28'd0;
      channel_1 <= 28'd0;
      channel_2 <= 28'd0;
      channel_3 <= 28'd0;
      channel_4 <= 28'd0;
      channel_5 <= 28'd0;
    end else begin
      if (register_write & is_ctrl)
        run_bit <= held_wdata[0];
      sticky <= (sticky & ~status_clear) | status_set;
      if (register_write & is_channel & (held_address[2:0] == 3'd0))
        channel_0 <= held_wdata[27:0];
      if (register_write & is_channel & (held_address[2:0] == 3'd1))
        channel_1 <= held_wdata[27:0];
      if (register_write & is_channel & (held_address[2:0] == 3'd2))
        channel_2 <= held_wdata[27:0];
      if (register_write & is_channel & (held_address[2:0] == 3'd3))
        channel_3 <= held_wdata[27:0];
      if (register_write & is_channel & (held_address[2:0] == 3'd4))
        channel_4 <= held_wdata[27:0];
      if (register_write & is_channel & (held_address[2:0] == 3'd5))
        channel_5 <= held_wdata[27:0];
    end
  end

  assign run = run_bit;
  assign channel_config = {4'd0, channel_5, 4'd0, channel_4, 4'd0, channel_3,
                           4'd0, channel_2, 4'd0, channel_1, 4'd0, channel_0};

  // READ DATA
  // Held in the core until the next access, so the APB side can take it
  // once the acknowledge has crossed.
  reg [31:0] register_value;

  always @(*) begin
    register_value = 32'd0;
    if (is_ctrl)
      register_value = {31'd0, run_bit};
    if (is_status)
      register_value = status_value;
    if (is_channel)
      register_value = channel_config[held_address[2:0]*32 +: 32];
  end

  wire [31:0] table_value = (table_select == 2'd0) ? rc_table_rdata
                          : (table_select == 2'd1) ? twiddle_table_rdata
                          : sine_table_rdata;

  always @(posedge clk) begin
    if (register_go) begin
      core_rdata <= (held_write | refused) ? 32'd0 : register_value;
      core_error <= refused;
    end else if (table_done) begin
      core_rdata <= table_write ? 32'd0 : table_value;
      core_error <= 1'b0;
    end
  end

endmodule
