// Bank rotation between the four banks and the four words of a slot, registered each way.
module fft_xbar (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         read_load,
  input  wire [1:0]   read_rotate,
  input  wire [255:0] engine_rdata,
  output wire [255:0] read_words,
  input  wire         write_load,
  input  wire [1:0]   write_rotate,
  input  wire [255:0] write_words,
  output wire [255:0] engine_wdata
);

  // Word q of a slot sits in bank (q + rotate) mod 4.
  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [1:0] source_bank = lane + read_rotate;
      wire [1:0] source_word = lane - write_rotate;

      // READ SIDE
      reg [63:0] word_in;

      always @(posedge clk) begin
        if (read_load)
          word_in <= engine_rdata[source_bank * 64 +: 64];
      end

      // WRITE SIDE
      // The bank data is cleared between write-backs, so the port is never unknown after reset.
      reg [63:0] bank_out;

      always @(posedge clk) begin
        if (!core_rst_n || !write_load)
          bank_out <= 64'd0;
        else
          bank_out <= write_words[source_word * 64 +: 64];
      end

      assign read_words[lane * 64 +: 64] = word_in;
      assign engine_wdata[lane * 64 +: 64] = bank_out;
    end
  endgenerate

endmodule
