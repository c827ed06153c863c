`timescale 1ns/1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   pulses = 0;
  int   errors = 0;

  clock_gate dut (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always #3.846 clk = ~clk;

  always @(posedge gated_clk) begin
    pulses++;
  end

  task automatic expect_pulses(string what, int want);
    if (pulses != want) begin
      $display("CHECK-FAIL clock_gate: %s gave %0d clock pulses, expected %0d", what, pulses, want);
      errors++;
    end
    pulses = 0;
  endtask

  initial begin
    repeat (2) @(negedge clk);
    pulses = 0;
    repeat (4) @(negedge clk);
    expect_pulses("enable low", 0);

    enable = 1'b1;
    repeat (5) @(negedge clk);
    expect_pulses("enable high", 5);

    enable = 1'b0;
    repeat (5) @(negedge clk);
    expect_pulses("enable low again", 0);

    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    expect_pulses("test enable high", 3);
    test_enable = 1'b0;

    // an enable pulse inside the high phase must not reach the output
    @(posedge clk);
    #1.0;
    enable = 1'b1;
    #1.0;
    enable = 1'b0;
    @(negedge clk);
    #0.5;
    expect_pulses("enable glitch while clk is high", 0);
    if (gated_clk !== 1'b0) begin
      $display("CHECK-FAIL clock_gate: gated_clk is %b with the gate closed", gated_clk);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
