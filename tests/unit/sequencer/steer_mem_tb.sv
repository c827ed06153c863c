`timescale 1ns / 1ps

module steer_mem_tb;
  import capon_sched_pkg::*;

  localparam int LANES    = 6;
  localparam int PIXELS   = 256;
  localparam int ELEMENTS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        stv_req = 1'b0;
  logic        stv_write = 1'b0;
  logic [11:0] stv_addr = 12'd0;
  logic [31:0] stv_wdata = 32'd0;
  logic        stv_done;
  logic [31:0] stv_rdata;
  logic        stv_run = 1'b0;
  logic [7:0]  stv_slot = 8'd0;
  logic [7:0]  next_base = 8'd0;
  logic [63:0] sb_stv;

  steer_mem #(.LANES(LANES)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .stv_req  (stv_req),
    .stv_write(stv_write),
    .stv_addr (stv_addr),
    .stv_wdata(stv_wdata),
    .stv_done (stv_done),
    .stv_rdata(stv_rdata),
    .stv_run  (stv_run),
    .stv_slot (stv_slot),
    .next_base(next_base),
    .sb_stv   (sb_stv)
  );

  always #3.846 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int steer_checks = 0;
  int host_accesses = 0;
  int worst_wait = 0;
  int wait_max = 0;
  logic [31:0] image [PIXELS * ELEMENTS];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [31:0] pattern(input int element, input int salt);
    return 32'(element * 32'h9e37 + salt * 32'h1234567) ^ 32'(element << 20);
  endfunction

  // the control side drops stv_req in the cycle after stv_done
  always @(posedge clk) begin
    if (stv_done) stv_req <= 1'b0;
  end

  task automatic host_access(input logic write, input int element, input logic [31:0] data);
    int start;
    @(negedge clk);
    stv_req   = 1'b1;
    stv_write = write;
    stv_addr  = 12'(element);
    stv_wdata = data;
    start = cycle;
    @(posedge clk);
    while (!stv_done) @(posedge clk);
    if (cycle - start > worst_wait) worst_wait = cycle - start;
    if (cycle - start > wait_max) fail($sformatf("host access waited %0d cycles", cycle - start));
    host_accesses++;
    if (write) begin
      image[element] = data;
    end else if (stv_rdata != image[element]) begin
      fail($sformatf("element %0d reads %h, expected %h", element, stv_rdata, image[element]));
    end
    @(negedge clk);
    if (stv_done) fail("stv_done longer than one cycle");
  endtask

  // slot source
  bit imaging = 1'b0;
  int base_limit = 120;
  always @(posedge clk) begin
    if (imaging) begin
      stv_run <= 1'b1;
      if (int'(stv_slot) == SLOTS - 1) begin
        stv_slot  <= 8'd0;
        next_base <= (int'(next_base) + LANES > base_limit) ? 8'd0 : next_base + 8'(LANES);
      end else begin
        stv_slot <= stv_slot + 8'd1;
      end
    end else begin
      stv_run  <= 1'b0;
      stv_slot <= 8'd0;
    end
  end

  // steering bus check, three cycles after the slot reaches the memory
  logic       run_pipe [3];
  logic [7:0] slot_pipe [3];
  logic [7:0] base_pipe [3];
  logic [7:0] own_pipe [3];
  logic       own_run_pipe [3];
  logic [7:0] own_base = 8'd0;
  logic       own_run = 1'b0;

  // words not read ahead serve the generation of their own period
  always @(posedge clk) begin
    if (int'(stv_slot) == SLOTS - 1) begin
      own_base <= next_base;
      own_run  <= stv_run;
    end
  end

  always @(posedge clk) begin
    run_pipe[0]     <= stv_run;
    slot_pipe[0]    <= stv_slot;
    base_pipe[0]    <= next_base;
    own_pipe[0]     <= own_base;
    own_run_pipe[0] <= own_run;
    for (int i = 1; i < 3; i++) begin
      run_pipe[i]     <= run_pipe[i-1];
      slot_pipe[i]    <= slot_pipe[i-1];
      base_pipe[i]    <= base_pipe[i-1];
      own_pipe[i]     <= own_pipe[i-1];
      own_run_pipe[i] <= own_run_pipe[i-1];
    end
    if (run_pipe[2]) begin
      for (int w = 0; w < 8; w++) begin
        for (int k = 0; k < LANES; k++) begin
          int pixel;
          pixel = (STEER_AHEAD[w] ? int'(base_pipe[2]) : int'(own_pipe[2])) + k;
          if (int'(slot_pipe[2]) == STEER_SLOT[w] + k && pixel < PIXELS && (STEER_AHEAD[w] || own_run_pipe[2])) begin
            steer_checks++;
            if (sb_stv != {image[pixel * ELEMENTS + 2 * w + 1], image[pixel * ELEMENTS + 2 * w]}) begin
              fail($sformatf("slot %0d: word %0d of pixel %0d is %h", slot_pipe[2], w, pixel, sb_stv));
            end
          end
        end
      end
    end
  end

  // a host access waits at most for the longest run of steering slots
  function automatic int longest_run();
    int run;
    int best;
    run = 0;
    best = 0;
    for (int s = 0; s < SLOTS; s++) begin
      bit used;
      used = 1'b0;
      for (int w = 0; w < 8; w++) begin
        if (s >= STEER_SLOT[w] && s < STEER_SLOT[w] + LANES) used = 1'b1;
      end
      run = used ? run + 1 : 0;
      if (run > best) best = run;
    end
    return best;
  endfunction

  initial begin
    #(2_000_000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait_max = longest_run() + 5;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int e = 0; e < PIXELS * ELEMENTS; e++) begin
      host_access(1'b1, e, pattern(e, 1));
    end
    for (int n = 0; n < 400; n++) begin
      host_access(1'b0, $urandom_range(PIXELS * ELEMENTS - 1), 32'd0);
    end

    // imaging with host traffic; writes go to pixels that the sweep never reads
    imaging = 1'b1;
    for (int n = 0; n < 800; n++) begin
      if (n % 3 == 0) begin
        host_access(1'b1, 200 * ELEMENTS + $urandom_range(56 * ELEMENTS - 1), pattern(n, 7));
      end else begin
        host_access(1'b0, $urandom_range(PIXELS * ELEMENTS - 1), 32'd0);
      end
    end

    // the last generation, whose upper lanes are idle
    base_limit = 255;
    wait (int'(next_base) == ((PIXELS - 1) / LANES) * LANES);
    repeat (2 * SLOTS) @(negedge clk);
    imaging = 1'b0;
    repeat (10) @(negedge clk);

    // a core reset keeps the contents
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int n = 0; n < 50; n++) begin
      host_access(1'b0, $urandom_range(PIXELS * ELEMENTS - 1), 32'd0);
    end

    $display("host accesses %0d, longest wait %0d cycles, steering words checked %0d", host_accesses, worst_wait, steer_checks);
    if (steer_checks < 2000) fail("too few steering words checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
