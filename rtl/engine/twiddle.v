// Twiddle exponent, octant fold and table pipeline of one multiplier lane.
module twiddle (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        lookup,         // engine reads an entry this cycle
  input  wire [2:0]  pass,
  input  wire [7:0]  slot,
  input  wire        half,           // second butterfly of the pair
  input  wire [1:0]  leg,            // m = 1 to 3
  input  wire        table_access,   // table bus request for the twiddle tables
  input  wire        table_writing,  // registered write strobe shared by the tables
  input  wire [7:0]  table_index,
  output reg         table_enable,
  output reg  [7:0]  table_address,
  input  wire [31:0] table_rdata,
  output reg  [31:0] table_data,
  output reg  [15:0] cos_value,
  output reg  [15:0] sin_value,
  output wire [15:0] fold_cos,       // cos_value one cycle early, for a lane route
  output wire [15:0] fold_sin
);

  // EXPONENT
  // j * 4^p keeps the butterfly index bits below the pass digit, shifted up by 2p.
  reg [8:0] step;

  always @* begin
    case (pass)
      3'd0: step = {slot[7:0], half};
      3'd1: step = {slot[5:0], half, 2'b00};
      3'd2: step = {slot[3:0], half, 4'b0000};
      3'd3: step = {slot[1:0], half, 6'b000000};
      default: step = {half, 8'b00000000};
    endcase
  end

  wire [10:0] step_once = leg[0] ? {2'b00, step} : 11'd0;
  wire [10:0] step_twice = leg[1] ? {1'b0, step, 1'b0} : 11'd0;

  reg [10:0] exponent;
  reg        exponent_valid;

  always @(posedge clk) begin
    exponent <= step_once + step_twice;
  end

  // OCTANT FOLD ADDRESS
  wire [2:0] octant = exponent[10:8];
  wire [8:0] mirror = 9'd256 - {1'b0, exponent[7:0]};
  wire [8:0] index = octant[0] ? mirror : {1'b0, exponent[7:0]};

  reg [2:0] octant_address;
  reg [2:0] octant_data;
  reg [2:0] octant_fold;
  reg       constant_address;  // T(256), which the table does not hold
  reg       constant_data;
  reg       constant_fold;
  reg       table_reading;

  always @(posedge clk) begin
    if (exponent_valid)
      table_address <= index[7:0];
    else
      table_address <= table_index;
    octant_address <= octant;
    constant_address <= index[8];
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      exponent_valid <= 1'b0;
      table_enable <= 1'b0;
      table_reading <= 1'b0;
    end else begin
      exponent_valid <= lookup;
      table_enable <= exponent_valid | table_access;
      table_reading <= table_enable & ~table_writing;
    end
  end

  // TABLE DATA
  // The register holds the last read, so a bus read stays valid until the next request.
  always @(posedge clk) begin
    if (!core_rst_n)
      table_data <= 32'd0;
    else if (table_reading)
      table_data <= table_rdata;
  end

  always @(posedge clk) begin
    octant_data <= octant_address;
    octant_fold <= octant_data;
    constant_data <= constant_address;
    constant_fold <= constant_data;
  end

  // FOLD
  wire [15:0] entry_cos = constant_fold ? 16'd23170 : table_data[31:16];
  wire [15:0] entry_sin = constant_fold ? 16'd23170 : table_data[15:0];
  wire        swap = octant_fold[0] ^ octant_fold[1];
  wire        negate_cos = octant_fold[1] ^ octant_fold[2];
  wire        negate_sin = octant_fold[2];
  wire [15:0] cos_pick = swap ? entry_sin : entry_cos;
  wire [15:0] sin_pick = swap ? entry_cos : entry_sin;

  assign fold_cos = negate_cos ? 16'd0 - cos_pick : cos_pick;
  assign fold_sin = negate_sin ? 16'd0 - sin_pick : sin_pick;

  always @(posedge clk) begin
    cos_value <= fold_cos;
    sin_value <= fold_sin;
  end

endmodule
