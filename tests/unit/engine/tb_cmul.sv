`timescale 1ps / 1ps

module tb_cmul;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic [15:0] x_re = 16'd0;
  logic [15:0] x_im = 16'd0;
  logic [15:0] cos_value = 16'd0;
  logic [15:0] sin_value = 16'd0;
  wire [15:0] truncated_re;
  wire [15:0] truncated_im;
  wire [15:0] saturated_re;
  wire [15:0] saturated_im;

  always #444 clk = ~clk;

  cmul #(.SATURATE(0)) u_truncate (
    .clk (clk), .enable (enable), .x_re (x_re), .x_im (x_im),
    .cos_value (cos_value), .sin_value (sin_value), .y_re (truncated_re), .y_im (truncated_im)
  );

  cmul #(.SATURATE(1)) u_saturate (
    .clk (clk), .enable (enable), .x_re (x_re), .x_im (x_im),
    .cos_value (cos_value), .sin_value (sin_value), .y_re (saturated_re), .y_im (saturated_im)
  );

  // REFERENCE
  // (x.re c + x.im s + 2^14) >> 15 and (x.im c - x.re s + 2^14) >> 15
  function automatic longint product_re(logic [63:0] operands);
    longint xr;
    longint xi;
    longint c;
    longint s;
    xr = longint'($signed(operands[15:0]));
    xi = longint'($signed(operands[31:16]));
    c = longint'($signed(operands[47:32]));
    s = longint'($signed(operands[63:48]));
    return (xr * c + xi * s + 64'sd16384) >>> 15;
  endfunction

  function automatic longint product_im(logic [63:0] operands);
    longint xr;
    longint xi;
    longint c;
    longint s;
    xr = longint'($signed(operands[15:0]));
    xi = longint'($signed(operands[31:16]));
    c = longint'($signed(operands[47:32]));
    s = longint'($signed(operands[63:48]));
    return (xi * c - xr * s + 64'sd16384) >>> 15;
  endfunction

  function automatic logic [15:0] saturate(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] pick(int choice);
    case (choice % 6)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      default: return $urandom;
    endcase
  endfunction

  // STIMULUS AND CHECK
  // An input taken in an enabled cycle leaves after the fourth enabled edge.
  logic [63:0] taken [$];
  int errors = 0;
  int checked = 0;
  longint re;
  longint im;

  initial begin
    for (int step = 0; step < 200000; step++) begin
      @(negedge clk);
      enable = step < 1000 ? 1'b1 : ($urandom % 4) != 0;
      if (step % 3 == 0) begin
        x_re = pick($urandom);
        x_im = pick($urandom);
        cos_value = pick($urandom);
        sin_value = pick($urandom);
      end else begin
        x_re = $urandom;
        x_im = $urandom;
        cos_value = $urandom;
        sin_value = $urandom;
      end
      @(posedge clk);
      if (enable) begin
        taken.push_back({sin_value, cos_value, x_im, x_re});
        if (taken.size() > 4)
          void'(taken.pop_front());
        #1;
        if (taken.size() == 4) begin
          re = product_re(taken[0]);
          im = product_im(taken[0]);
          checked++;
          if (truncated_re !== re[15:0] || truncated_im !== im[15:0] ||
              saturated_re !== saturate(re) || saturated_im !== saturate(im)) begin
            if (errors < 5)
              $display("ERROR operands %016h: got %04h %04h %04h %04h expected %04h %04h %04h %04h",
                       taken[0], truncated_re, truncated_im, saturated_re, saturated_im,
                       re[15:0], im[15:0], saturate(re), saturate(im));
            errors++;
          end
        end
      end
    end
    $display("%0d products checked", checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
