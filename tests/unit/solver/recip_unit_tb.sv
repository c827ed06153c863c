`timescale 1ns / 1ps

module recip_unit_tb;

  localparam int CASES = 540;
  localparam int LIMIT = 80;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        start = 1'b0;
  logic [43:0] norm = 44'd0;
  logic [5:0]  shift = 6'd0;
  logic        busy;
  logic        done;
  logic [6:0]  exponent;
  logic [26:0] mantissa;

  logic [83:0] cases [CASES];
  int errors = 0;
  int longest = 0;

  recip_unit dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .norm    (norm),
    .shift   (shift),
    .busy    (busy),
    .done    (done),
    .exponent(exponent),
    .mantissa(mantissa)
  );

  always #3.846 clk = ~clk;

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int cycles;
    $readmemh("tests/cases/solver/recip.hex", cases);
    if ($test$plusargs("corrupt")) begin
      cases[CASES / 2][0] = ~cases[CASES / 2][0];
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int n = 0; n < CASES; n++) begin
      norm  <= cases[n][83:40];
      shift <= cases[n][39:34];
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      norm  <= {12'($urandom), $urandom};
      cycles = 1;
      while (!done && cycles < LIMIT) begin
        @(posedge clk);
        cycles++;
      end
      if (!done) begin
        $display("case %0d: no result after %0d cycles", n, LIMIT);
        errors++;
      end else if (exponent != cases[n][33:27] || mantissa != cases[n][26:0]) begin
        $display("case %0d: norm %0d shift %0d gave %0d/%h, expected %0d/%h", n,
                 cases[n][83:40], $signed(cases[n][39:34]), exponent, mantissa,
                 cases[n][33:27], cases[n][26:0]);
        errors++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end
      @(posedge clk);
      if (busy) begin
        $display("case %0d: still busy after the result", n);
        errors++;
      end
    end

    $display("FIGURE recip_cycles %0d", longest);
    $display("%0d cases, %0d errors", CASES, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
