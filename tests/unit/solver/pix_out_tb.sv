`timescale 1ns / 1ps

module pix_out_tb #(
  parameter int DEPTH = 32
);

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic        res_valid_in = 1'b0;
  logic [47:0] res_data_in = 48'd0;
  logic [47:0] pix_data;
  logic        pix_valid;
  logic        pix_ready = 1'b0;
  logic        pix_push;
  logic [5:0]  fifo_free;

  pix_out #(.DEPTH(DEPTH)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .res_valid_in(res_valid_in),
    .res_data_in (res_data_in),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_push    (pix_push),
    .fifo_free   (fifo_free)
  );

  always #3.846 clk = ~clk;

  // reference queue
  logic [47:0] queue [$];
  int errors = 0;
  int pushed = 0;
  int popped = 0;
  int full_seen = 0;
  int push_d = 0;
  int mode = 0;
  bit in_reset = 1'b1;
  bit corrupt = 1'b0;

  task automatic fail(input string what);
    if (errors < 20) begin
      $display("cycle check failed at %0t: %s", $time, what);
    end
    errors++;
  endtask

  // checks at each edge, on the values of the cycle that ends there
  always @(posedge clk) begin
    if (in_reset || !rst_n) begin
      if (pix_valid) begin
        fail("pix_valid high in reset");
      end
      if (fifo_free != 6'(DEPTH)) begin
        fail($sformatf("fifo_free %0d in reset, rst_n %0d", fifo_free, rst_n));
      end
    end else begin
      if (pix_valid != (queue.size() != 0)) begin
        fail($sformatf("pix_valid %0d with %0d queued", pix_valid, queue.size()));
      end
      if (int'(fifo_free) != DEPTH - queue.size()) begin
        fail($sformatf("fifo_free %0d with %0d queued", fifo_free, queue.size()));
      end
      if (int'(pix_push) != push_d) begin
        fail("pix_push does not follow the accepted result");
      end
      if (pix_valid && pix_data !== queue[0]) begin
        fail($sformatf("pix_data %h, expected %h", pix_data, queue[0]));
      end
      if (pix_valid && pix_ready) begin
        void'(queue.pop_front());
        popped++;
      end
      push_d = 0;
      if (res_valid_in) begin
        queue.push_back((corrupt && pushed == 500) ? ~res_data_in : res_data_in);
        pushed++;
        push_d = 1;
      end
      if (queue.size() == DEPTH) begin
        full_seen++;
      end
    end
  end

  // stimulus: bursts of results as the lanes deliver them, never more than
  // the free count that the sequencer sees, and a ready that changes by mode
  always @(posedge clk) begin
    int room;
    room = int'(fifo_free) - (res_valid_in ? 1 : 0);
    res_valid_in <= 1'b0;
    res_data_in  <= {$urandom, $urandom};
    if (rst_n && !in_reset && room > 0 && ($urandom % 100) < (mode == 1 ? 90 : 40)) begin
      res_valid_in <= 1'b1;
    end
    case (mode)
      0: pix_ready <= 1'b1;
      1: pix_ready <= ($urandom % 4) == 0;
      2: pix_ready <= 1'b0;
      default: pix_ready <= ($urandom % 2) == 0;
    endcase
    if (!rst_n) begin
      res_valid_in <= ($urandom % 2) == 0;
    end
  end

  initial begin
    corrupt = $test$plusargs("corrupt");

    // resets change on the falling edge so that every check sees one state
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;

    for (int phase = 0; phase < 8; phase++) begin
      mode = phase % 4;
      repeat (CYCLES / 8) @(posedge clk);
    end

    // reset in mid-traffic with entries queued, results offered during it
    mode = 2;
    repeat (200) @(posedge clk);
    if (queue.size() == 0) begin
      fail("no entries queued before the reset");
    end
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    queue.delete();
    push_d = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    mode = 3;
    repeat (2000) @(posedge clk);
    mode = 0;
    repeat (200) @(posedge clk);

    $display("%0d pushed, %0d popped, %0d cycles full, %0d errors", pushed, popped, full_seen, errors);
    if (errors == 0 && full_seen > 0 && popped > 1000 && queue.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
