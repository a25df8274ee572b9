`timescale 1ns/1ps

module reset_sync_tb;

  reg  clk = 1'b0;
  reg  reset_in_n = 1'b1;
  reg  test_mode = 1'b0;
  wire reset_out_n;

  always #5 clk = ~clk;

  reset_sync dut (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_out_n)
  );

  integer errors = 0;
  integer edges;

  task expect_output(input expected, input [8*48-1:0] when);
    if (reset_out_n !== expected) begin
      $display("ERROR %0.1f ns: reset_out_n is %b %0s, expected %b", $realtime, reset_out_n, when, expected);
      errors = errors + 1;
    end
  endtask

  // PULSE AND RELEASE
  // The pulse starts 2 ns after a falling edge and lasts low_time. The output must
  // fall at once, stay low through the first rising edge after the release and
  // rise at the second.
  task pulse(input real low_time, input [8*48-1:0] name);
    begin
      @(negedge clk);
      #2 reset_in_n = 1'b0;
      #0.1 expect_output(1'b0, "at once after the pin fell");
      #(low_time - 0.1) reset_in_n = 1'b1;
      #0.1 expect_output(1'b0, "at once after the pin rose");

      for (edges = 1; edges <= 2; edges = edges + 1) begin
        @(posedge clk);
        #0.1 expect_output(edges == 2, edges == 2 ? "after the second edge" : "after the first edge");
      end

      repeat (4) begin
        @(posedge clk);
        #0.1 expect_output(1'b1, "after the release");
      end
      $display("%0s: %0d errors so far", name, errors);
    end
  endtask

  initial begin
    // First reset after power-up
    pulse(32.0, "power-up reset over three edges");

    // Later resets must take exactly as long
    pulse(62.0, "long reset");
    pulse(1.5, "pulse between two edges");
    pulse(6.0, "pulse over one edge");
    pulse(1.5, "second pulse between two edges");

    // Asserted just after a rising edge, released while the clock is high
    @(posedge clk);
    #1 reset_in_n = 1'b0;
    #0.1 expect_output(1'b0, "at once after the pin fell");
    #12 reset_in_n = 1'b1;
    @(posedge clk);
    #0.1 expect_output(1'b0, "after the first edge");
    @(posedge clk);
    #0.1 expect_output(1'b1, "after the second edge");

    // TEST MODE
    // The pin passes straight through, with no clock edge needed.
    @(negedge clk);
    test_mode = 1'b1;
    #1 reset_in_n = 1'b0;
    #0.1 expect_output(1'b0, "in test mode with the pin low");
    #1 reset_in_n = 1'b1;
    #0.1 expect_output(1'b1, "in test mode with the pin high");
    test_mode = 1'b0;

    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
