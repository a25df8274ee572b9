// Bank rotation between the four banks and the four words of a slot, registered each way.
module fft_xbar (
  input  wire         clk,
  input  wire         read_load,
  input  wire [1:0]   read_rotate,
  input  wire         read_pairs,    // radix 2: halves regrouped by butterfly
  input  wire [255:0] engine_rdata,
  output wire [255:0] read_words,
  input  wire         write_load,
  input  wire [1:0]   write_rotate,
  input  wire [255:0] write_words,
  output wire [255:0] engine_wdata
);

  // Word q of a slot sits in bank (q + rotate) mod 4.
  wire [255:0] rotated;
  wire [255:0] regrouped;

  // A radix-2 slot holds four butterflies of two samples, one in each word.
  // The halves are regrouped so that the low halves carry the butterflies of
  // words 0 and 1 and the high halves those of words 2 and 3, and the pair
  // split works as in the radix-4 passes.
  assign regrouped = {rotated[255:224], rotated[127:96], rotated[191:160], rotated[63:32],
                      rotated[223:192], rotated[95:64], rotated[159:128], rotated[31:0]};

  genvar position;

  generate
    for (position = 0; position < 4; position = position + 1) begin : g_position
      wire [1:0] source_bank = position + read_rotate;
      wire [1:0] source_word = position - write_rotate;

      assign rotated[position * 64 +: 64] = engine_rdata[source_bank * 64 +: 64];

      // READ SIDE
      reg [63:0] word_in;

      always @(posedge clk) begin
        if (read_load)
          word_in <= read_pairs ? regrouped[position * 64 +: 64] : rotated[position * 64 +: 64];
      end

      // WRITE SIDE
      // The bank data is cleared between write-backs, so it is known from the reset on.
      reg [63:0] bank_out;

      always @(posedge clk) begin
        if (!write_load)
          bank_out <= 64'd0;
        else
          bank_out <= write_words[source_word * 64 +: 64];
      end

      assign read_words[position * 64 +: 64] = word_in;
      assign engine_wdata[position * 64 +: 64] = bank_out;
    end
  endgenerate

endmodule
