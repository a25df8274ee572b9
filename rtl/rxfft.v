// Upstream OFDMA receive FFT for six channels: window, buffers, engine, phase ramp and registers.
module rxfft #(
  parameter NUM_CMUL = 2
) (
  // CORE CLOCK AND RESET
  input  wire        clk,
  input  wire        rst_n,

  // SAMPLES IN
  input  wire [63:0] s_axis_tdata,
  input  wire [3:0]  s_axis_tuser,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,

  // DESCRIPTORS IN
  input  wire [63:0] desc_data,
  input  wire        desc_valid,
  output wire        desc_ready,

  // OUTPUT
  output wire [31:0] m_axis_tdata,
  output wire [22:0] m_axis_tuser,
  output wire        m_axis_tlast,
  output wire        m_axis_tvalid,
  input  wire        m_axis_tready,

  // REGISTERS
  input  wire        apb_pclk,
  input  wire        apb_presetn,
  input  wire [11:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  // TEST
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // CORE RESET
  wire core_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // The chains are stitched after placement.
  assign scan_out = 16'd0;

  // INTERNAL BUSES
  wire         run;
  wire [191:0] channel_config;

  wire         table_request;
  wire [1:0]   table_select;
  wire         table_write;
  wire [7:0]   table_index;
  wire [31:0]  table_wdata;
  wire [31:0]  rc_table_rdata;
  wire [31:0]  twiddle_table_rdata;
  wire [31:0]  sine_table_rdata;

  wire         queue_valid;
  wire [63:0]  queue_data;
  wire         queue_pop;

  wire         load_ready;
  wire         load_write;
  wire [9:0]   load_word;
  wire [63:0]  load_data;
  wire         load_done;
  wire [3:0]   load_range;
  wire [2:0]   load_channel;

  wire         engine_ready;
  wire         engine_start;
  wire [3:0]   engine_range;
  wire [2:0]   engine_channel;
  wire [3:0]   engine_enable;
  wire [3:0]   engine_write;
  wire [31:0]  engine_address;
  wire [255:0] engine_wdata;
  wire [255:0] engine_rdata;
  wire         engine_done;
  wire [4:0]   engine_exponent;

  wire         unload_ready;
  wire [4:0]   unload_exponent;
  wire [2:0]   unload_channel;
  wire         unload_advance;
  wire         unload_read;
  wire [10:0]  unload_bin;
  wire [31:0]  unload_data;
  wire         unload_done;

  wire         window_idle;
  wire         buffers_empty;
  wire         engine_idle;
  wire         ramp_idle;
  wire         sos_error;
  wire         rsvd_seen;
  wire         desc_error;

  wire         core_idle = window_idle & buffers_empty & engine_idle & ramp_idle;

  // REGISTERS
  rxfft_apb u_apb (
    .apb_pclk            (apb_pclk),
    .apb_presetn         (apb_presetn),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .run                 (run),
    .channel_config      (channel_config),
    .table_request       (table_request),
    .table_select        (table_select),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .rc_table_rdata      (rc_table_rdata),
    .twiddle_table_rdata (twiddle_table_rdata),
    .sine_table_rdata    (sine_table_rdata),
    .core_idle           (core_idle),
    .rsvd_seen           (rsvd_seen),
    .desc_error          (desc_error),
    .sos_error           (sos_error)
  );

  // DESCRIPTOR QUEUE
  desc_queue u_desc_queue (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .desc_data   (desc_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .queue_valid (queue_valid),
    .queue_data  (queue_data),
    .queue_pop   (queue_pop)
  );

  // RECEIVE WINDOW
  rx_window u_window (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .run            (run),
    .channel_config (channel_config),
    .table_request  (table_request),
    .table_select   (table_select),
    .table_write    (table_write),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .rc_table_rdata (rc_table_rdata),
    .load_ready     (load_ready),
    .load_write     (load_write),
    .load_word      (load_word),
    .load_data      (load_data),
    .load_done      (load_done),
    .load_range     (load_range),
    .load_channel   (load_channel),
    .window_idle    (window_idle),
    .sos_error      (sos_error)
  );

  // BUFFERS
  fft_buffer u_buffer (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .load_ready      (load_ready),
    .load_write      (load_write),
    .load_word       (load_word),
    .load_data       (load_data),
    .load_done       (load_done),
    .load_range      (load_range),
    .load_channel    (load_channel),
    .engine_ready    (engine_ready),
    .engine_start    (engine_start),
    .engine_range    (engine_range),
    .engine_channel  (engine_channel),
    .engine_enable   (engine_enable),
    .engine_write    (engine_write),
    .engine_address  (engine_address),
    .engine_wdata    (engine_wdata),
    .engine_rdata    (engine_rdata),
    .engine_done     (engine_done),
    .engine_exponent (engine_exponent),
    .unload_ready    (unload_ready),
    .unload_exponent (unload_exponent),
    .unload_channel  (unload_channel),
    .unload_advance  (unload_advance),
    .unload_read     (unload_read),
    .unload_bin      (unload_bin),
    .unload_data     (unload_data),
    .unload_done     (unload_done),
    .buffers_empty   (buffers_empty)
  );

  // FFT ENGINE
  fft_engine #(
    .NUM_CMUL (NUM_CMUL)
  ) u_engine (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .engine_ready        (engine_ready),
    .engine_start        (engine_start),
    .engine_range        (engine_range),
    .engine_channel      (engine_channel),
    .engine_enable       (engine_enable),
    .engine_write        (engine_write),
    .engine_address      (engine_address),
    .engine_wdata        (engine_wdata),
    .engine_rdata        (engine_rdata),
    .engine_done         (engine_done),
    .engine_exponent     (engine_exponent),
    .table_request       (table_request),
    .table_select        (table_select),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .twiddle_table_rdata (twiddle_table_rdata),
    .engine_idle         (engine_idle)
  );

  // PHASE RAMP
  phase_ramp u_ramp (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .queue_valid      (queue_valid),
    .queue_data       (queue_data),
    .queue_pop        (queue_pop),
    .unload_ready     (unload_ready),
    .unload_exponent  (unload_exponent),
    .unload_channel   (unload_channel),
    .unload_advance   (unload_advance),
    .unload_read      (unload_read),
    .unload_bin       (unload_bin),
    .unload_data      (unload_data),
    .unload_done      (unload_done),
    .table_request    (table_request),
    .table_select     (table_select),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .sine_table_rdata (sine_table_rdata),
    .ramp_idle        (ramp_idle),
    .rsvd_seen        (rsvd_seen),
    .desc_error       (desc_error)
  );

endmodule
