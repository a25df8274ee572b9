// Descriptor queue at the west pins, carried across the die to a receive FIFO beside the ramp.
module desc_queue (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  // DESCRIPTOR PORT
  input  wire [63:0] desc_data,
  input  wire        desc_valid,
  output reg         desc_ready,

  // QUEUE HEAD
  output wire        queue_valid,
  output wire [63:0] queue_data,
  input  wire        queue_pop
);

  localparam [4:0] DEPTH = 5'd16;
  localparam [2:0] RECEIVE_DEPTH = 3'd4;

  // CLOCK GATE
  // The pin registers stay on the free clock, so that an accepted descriptor
  // never waits for the gate to open.
  wire queue_clk;
  wire gate_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // PIN REGISTERS
  wire       accept = desc_valid & desc_ready;
  reg        input_valid;
  reg [63:0] input_data;

  always @(posedge clk) begin
    if (!core_rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= accept;
  end

  always @(posedge clk) begin
    input_data <= desc_data;
  end

  // WEST QUEUE
  reg [63:0] entry [0:15];
  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;
  reg [4:0]  count;
  reg [2:0]  credit;
  reg        return_east;               // credit leaving the ramp side
  reg        return_middle;             // credit halfway back

  wire       send = (count != 5'd0) & (credit != 3'd0);
  wire [4:0] count_next = count + {4'd0, input_valid} - {4'd0, send};

  always @(posedge queue_clk) begin
    if (input_valid)
      entry[write_pointer] <= input_data;
  end

  always @(posedge queue_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      credit <= RECEIVE_DEPTH;
    end else begin
      if (input_valid)
        write_pointer <= write_pointer + 4'd1;
      if (send)
        read_pointer <= read_pointer + 4'd1;
      count <= count_next;
      credit <= credit - {2'd0, send} + {2'd0, return_middle};
    end
  end

  // Ready counts the pin register as well as the queue.
  always @(posedge clk) begin
    if (!core_rst_n)
      desc_ready <= 1'b0;
    else if (accept)
      desc_ready <= count_next < DEPTH - 5'd1;
    else
      desc_ready <= count_next < DEPTH;
  end

  // CROSSING STAGES
  reg        west_valid;
  reg [63:0] west_data;
  reg        middle_valid;
  reg [63:0] middle_data;

  always @(posedge queue_clk) begin
    if (!core_rst_n) begin
      west_valid <= 1'b0;
      middle_valid <= 1'b0;
      return_east <= 1'b0;
      return_middle <= 1'b0;
    end else begin
      west_valid <= send;
      middle_valid <= west_valid;
      return_east <= queue_pop;
      return_middle <= return_east;
    end
  end

  always @(posedge queue_clk) begin
    if (send)
      west_data <= entry[read_pointer];
    if (west_valid)
      middle_data <= west_data;
  end

  // RECEIVE FIFO
  reg [63:0] receive [0:3];
  reg [1:0]  receive_write;
  reg [1:0]  receive_read;
  reg [2:0]  receive_count;

  always @(posedge queue_clk) begin
    if (middle_valid)
      receive[receive_write] <= middle_data;
  end

  always @(posedge queue_clk) begin
    if (!core_rst_n) begin
      receive_write <= 2'd0;
      receive_read <= 2'd0;
      receive_count <= 3'd0;
    end else begin
      if (middle_valid)
        receive_write <= receive_write + 2'd1;
      if (queue_pop)
        receive_read <= receive_read + 2'd1;
      receive_count <= receive_count + {2'd0, middle_valid} - {2'd0, queue_pop};
    end
  end

  assign queue_valid = receive_count != 3'd0;
  assign queue_data = receive[receive_read];

  // GATE ENABLE
  assign gate_enable = !core_rst_n | input_valid | (count != 5'd0) | west_valid | middle_valid
                     | queue_valid | return_east | return_middle;

endmodule
