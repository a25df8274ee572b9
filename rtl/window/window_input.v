// Pin registers of the receive window, which pick the next input state by the beat that arrives.
module window_input #(
  parameter CONTROL = 8,
  parameter DATA = 8
) (
  input  wire                 clk,
  input  wire                 core_rst_n,

  // SAMPLE PORT
  input  wire [63:0]          s_axis_tdata,
  input  wire [3:0]           s_axis_tuser,
  input  wire                 s_axis_tvalid,
  output wire                 s_axis_tready,
  input  wire                 hold,           // keep the sample of a held beat

  // NEXT STATE
  // For no beat, a beat without symbol start, and a symbol start on each
  // channel. Bit 0 of the control state is tready.
  input  wire [CONTROL-1:0]   control_idle,
  input  wire [CONTROL-1:0]   control_plain,
  input  wire [8*CONTROL-1:0] control_start,
  input  wire [DATA-1:0]      data_idle,
  input  wire [DATA-1:0]      data_plain,
  input  wire [8*DATA-1:0]    data_start,

  // STATE
  output reg  [CONTROL-1:0]   control,
  output reg  [DATA-1:0]      data,
  output reg  [63:0]          sample
);

  // The pins reach only this selection, which is kept apart from the logic
  // that prepares the choices, so that synthesis cannot move the pins deeper.
  wire accept = s_axis_tvalid & control[0];
  wire start = s_axis_tuser[3];
  wire [2:0] channel = s_axis_tuser[2:0];

  always @(posedge clk) begin
    if (!core_rst_n)
      control <= {CONTROL{1'b0}};
    else if (!accept)
      control <= control_idle;
    else if (start)
      control <= control_start[channel*CONTROL +: CONTROL];
    else
      control <= control_plain;
  end

  always @(posedge clk) begin
    if (!accept)
      data <= data_idle;
    else if (start)
      data <= data_start[channel*DATA +: DATA];
    else
      data <= data_plain;
    if (!hold)
      sample <= s_axis_tdata;
  end

  assign s_axis_tready = control[0];

endmodule
