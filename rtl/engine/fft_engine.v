// In-place 2048-point FFT engine with block floating point and octant twiddle tables.
module fft_engine #(
  parameter NUM_CMUL = 3
) (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         engine_ready,
  output reg          engine_start,
  input  wire [3:0]   engine_range,
  input  wire [2:0]   engine_channel,
  output wire [3:0]   engine_enable,
  output wire [3:0]   engine_write,
  output wire [31:0]  engine_address,
  output wire [255:0] engine_wdata,
  input  wire [255:0] engine_rdata,
  output reg          engine_done,
  output wire [4:0]   engine_exponent,
  input  wire         table_request,
  input  wire [1:0]   table_select,
  input  wire         table_write,
  input  wire [7:0]   table_index,
  input  wire [31:0]  table_wdata,
  output wire [31:0]  twiddle_table_rdata,
  output reg          engine_idle
);

  // TRANSFORM CONTROL
  // These registers stay on the free clock, since they must see engine_ready
  // and table requests while the datapath clock is stopped.
  reg [3:0] load_range;
  reg [1:0] table_pending;

  wire busy = ~engine_idle;
  wire finish;
  wire table_hit = table_request && table_select == 2'd1 && !busy;
  wire launch = engine_ready && !busy && !engine_done && !table_hit && table_pending == 2'b00;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      engine_start <= 1'b0;
      engine_done <= 1'b0;
      engine_idle <= 1'b1;
      load_range <= 4'd0;
      table_pending <= 2'b00;
    end else begin
      engine_start <= launch;
      engine_done <= finish;
      table_pending <= {table_pending[0], table_hit};
      if (launch) begin
        engine_idle <= 1'b0;
        load_range <= engine_range;
      end else if (finish) begin
        engine_idle <= 1'b1;
      end
    end
  end

  // CLOCK GATE
  // A table access keeps the clock running until the read data register is loaded.
  wire gated_clk;
  wire gate_enable = busy | table_hit | table_pending[0] | table_pending[1] | ~core_rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ADDRESS GENERATION
  wire [2:0] pass;
  wire       radix2;
  wire [3:0] write_radix2;
  wire       pass_begin;
  wire       read_load;
  wire [1:0] read_rotate;
  wire       split_high;
  wire [1:0] lane_step;
  wire       range_valid;
  wire       write_load;
  wire [1:0] write_rotate;
  wire [7:0] twiddle_slot;
  wire [2:0] twiddle_lookup;
  wire [2:0] twiddle_half;
  wire [5:0] twiddle_leg;
  wire [1:0] twiddle_route;

  fft_agu #(
    .NUM_CMUL (NUM_CMUL)
  ) u_agu (
    .clk            (gated_clk),
    .core_rst_n     (core_rst_n),
    .start          (engine_start),
    .engine_enable  (engine_enable),
    .engine_write   (engine_write),
    .engine_address (engine_address),
    .pass           (pass),
    .radix2         (radix2),
    .write_radix2   (write_radix2),
    .pass_begin     (pass_begin),
    .finish         (finish),
    .read_load      (read_load),
    .read_rotate    (read_rotate),
    .split_high     (split_high),
    .lane_step      (lane_step),
    .range_valid    (range_valid),
    .write_load     (write_load),
    .write_rotate   (write_rotate),
    .twiddle_slot   (twiddle_slot),
    .twiddle_lookup (twiddle_lookup),
    .twiddle_half   (twiddle_half),
    .twiddle_leg    (twiddle_leg),
    .twiddle_route  (twiddle_route)
  );

  // CROSSBAR
  wire [255:0] read_words;
  wire [255:0] write_words;

  fft_xbar u_xbar (
    .clk          (gated_clk),
    .read_load    (read_load),
    .read_rotate  (read_rotate),
    .read_pairs   (radix2),
    .engine_rdata (engine_rdata),
    .read_words   (read_words),
    .write_load   (write_load),
    .write_rotate (write_rotate),
    .write_words  (write_words),
    .engine_wdata (engine_wdata)
  );

  // TWIDDLE TABLES
  // One bus write fills all three tables, and a bus read returns table 1.
  // Table m serves twiddle leg m. With three multipliers lane m-1 reads table m;
  // with two, each lane takes its twiddle from the table of its leg (see fft_agu).
  reg        table_writing;
  reg [31:0] table_value;

  always @(posedge gated_clk) begin
    if (!core_rst_n)
      table_writing <= 1'b0;
    else
      table_writing <= table_hit & table_write;
  end

  always @(posedge gated_clk) begin
    table_value <= table_wdata;
  end

  wire [2:0]  table_enable;
  wire [23:0] table_address;
  wire [95:0] table_rdata;
  wire [95:0] table_data;
  wire [47:0] lookup_cos;
  wire [47:0] lookup_sin;
  wire [47:0] fold_cos;
  wire [47:0] fold_sin;

  ram_256x32 u_twiddle1 (
    .clk     (gated_clk),
    .enable  (table_enable[0]),
    .write   (table_writing),
    .address (table_address[7:0]),
    .wdata   (table_value),
    .rdata   (table_rdata[31:0])
  );

  ram_256x32 u_twiddle2 (
    .clk     (gated_clk),
    .enable  (table_enable[1]),
    .write   (table_writing),
    .address (table_address[15:8]),
    .wdata   (table_value),
    .rdata   (table_rdata[63:32])
  );

  ram_256x32 u_twiddle3 (
    .clk     (gated_clk),
    .enable  (table_enable[2]),
    .write   (table_writing),
    .address (table_address[23:16]),
    .wdata   (table_value),
    .rdata   (table_rdata[95:64])
  );

  genvar lane;

  generate
    for (lane = 0; lane < 3; lane = lane + 1) begin : g_twiddle
      twiddle u_lookup (
        .clk           (gated_clk),
        .core_rst_n    (core_rst_n),
        .lookup        (twiddle_lookup[lane]),
        .pass          (pass),
        .slot          (twiddle_slot),
        .half          (twiddle_half[lane]),
        .leg           (twiddle_leg[lane * 2 +: 2]),
        .table_access  (table_hit),
        .table_writing (table_writing),
        .table_index   (table_index),
        .table_enable  (table_enable[lane]),
        .table_address (table_address[lane * 8 +: 8]),
        .table_rdata   (table_rdata[lane * 32 +: 32]),
        .table_data    (table_data[lane * 32 +: 32]),
        .cos_value     (lookup_cos[lane * 16 +: 16]),
        .sin_value     (lookup_sin[lane * 16 +: 16]),
        .fold_cos      (fold_cos[lane * 16 +: 16]),
        .fold_sin      (fold_sin[lane * 16 +: 16])
      );
    end
  endgenerate

  assign twiddle_table_rdata = table_data[31:0];

  // LANE ROUTE
  // With two multipliers the lanes take (table 1, table 2), then (3, 1), then (2, 3),
  // registered from the tables' folded values in the cycle before the multiply.
  wire [NUM_CMUL*16-1:0] lane_cos;
  wire [NUM_CMUL*16-1:0] lane_sin;

  generate
    if (NUM_CMUL == 2) begin : g_route
      reg [31:0] route_cos;
      reg [31:0] route_sin;

      always @(posedge gated_clk) begin
        case (twiddle_route)
          2'd1: begin
            route_cos <= {fold_cos[15:0], fold_cos[47:32]};
            route_sin <= {fold_sin[15:0], fold_sin[47:32]};
          end
          2'd2: begin
            route_cos <= {fold_cos[47:32], fold_cos[31:16]};
            route_sin <= {fold_sin[47:32], fold_sin[31:16]};
          end
          default: begin
            route_cos <= {fold_cos[31:16], fold_cos[15:0]};
            route_sin <= {fold_sin[31:16], fold_sin[15:0]};
          end
        endcase
      end

      assign lane_cos = route_cos;
      assign lane_sin = route_sin;
    end else begin : g_direct
      assign lane_cos = lookup_cos[NUM_CMUL * 16 - 1:0];
      assign lane_sin = lookup_sin[NUM_CMUL * 16 - 1:0];
    end
  endgenerate

  // BUTTERFLY
  wire [1:0]  shift;
  wire [14:0] result_range;

  fft_bfly #(
    .NUM_CMUL (NUM_CMUL)
  ) u_bfly (
    .clk          (gated_clk),
    .radix2       (radix2),
    .write_radix2 (write_radix2),
    .shift        (shift),
    .split_high   (split_high),
    .lane_step    (lane_step),
    .read_words   (read_words),
    .cos_value    (lane_cos),
    .sin_value    (lane_sin),
    .write_words  (write_words),
    .result_range (result_range)
  );

  // BLOCK EXPONENT
  fft_bfp u_bfp (
    .clk          (gated_clk),
    .core_rst_n   (core_rst_n),
    .start        (engine_start),
    .load_range   (load_range),
    .pass_begin   (pass_begin),
    .radix2       (radix2),
    .range_valid  (range_valid),
    .result_range (result_range),
    .shift        (shift),
    .exponent     (engine_exponent)
  );

endmodule
