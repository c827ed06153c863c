`timescale 1ns / 1ps

module solve_lane_tb;
  import capon_sched_pkg::*;

  parameter int LANES = 6;

  localparam int GATES    = 3;
  localparam int PIXELS   = 256;
  localparam int SIZE     = 16;
  localparam int WORDS    = 8;
  localparam int GEN_GATE = (PIXELS + LANES - 1) / LANES;
  localparam int GENS     = GATES * GEN_GATE;
  localparam int RESULTS  = GATES * PIXELS;
  localparam int PAUSE    = 37;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  // chain of lanes
  logic        run   [LANES + 1];
  logic [7:0]  slot  [LANES + 1];
  logic        early [LANES + 1];
  logic        late  [LANES + 1];
  logic        par   [LANES + 1];
  logic [7:0]  base  [LANES + 1];
  logic [3:0]  gate  [LANES + 1];
  logic [5:0]  shift [LANES + 1];
  logic        gflag [LANES + 1];
  logic [47:0] fac   [LANES + 1];
  logic [63:0] stv   [LANES + 1];
  logic        rvalid [LANES + 1];
  logic [47:0] rdata  [LANES + 1];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    solve_lane #(.LANE(k), .LANES(LANES)) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .sb_run         (run[k]),
      .sb_slot        (slot[k]),
      .sb_early_ok    (early[k]),
      .sb_late_ok     (late[k]),
      .sb_par         (par[k]),
      .sb_base        (base[k]),
      .sb_gate        (gate[k]),
      .sb_shift       (shift[k]),
      .sb_gflag       (gflag[k]),
      .sb_fac         (fac[k]),
      .sb_stv         (stv[k]),
      .sb_run_out     (run[k + 1]),
      .sb_slot_out    (slot[k + 1]),
      .sb_early_ok_out(early[k + 1]),
      .sb_late_ok_out (late[k + 1]),
      .sb_par_out     (par[k + 1]),
      .sb_base_out    (base[k + 1]),
      .sb_gate_out    (gate[k + 1]),
      .sb_shift_out   (shift[k + 1]),
      .sb_gflag_out   (gflag[k + 1]),
      .sb_fac_out     (fac[k + 1]),
      .sb_stv_out     (stv[k + 1]),
      .res_valid_in   (rvalid[k]),
      .res_data_in    (rdata[k]),
      .res_valid_out  (rvalid[k + 1]),
      .res_data_out   (rdata[k + 1])
    );
  end

  assign rvalid[0] = 1'b0;
  assign rdata[0]  = 48'd0;

  always #3.846 clk = ~clk;

  // vectors
  logic [10:0] gate_info [GATES];
  logic [47:0] factor [GATES * SLOTS];
  logic [31:0] steer  [PIXELS * SIZE];
  logic [47:0] expect_word [RESULTS];

  // generation plan: gate g, base b, in order
  int plan_gate [GENS];
  int plan_base [GENS];
  int next_gen = 0;

  int cur_gen  = -1;
  int prev_gen = -1;
  int started  = 0;
  int skipped  = 0;
  int pause_left = 0;
  bit fresh = 1'b1;
  longint cycle = 0;
  longint start_cycle [GENS];

  int seed = 1;
  int skip_percent = 15;

  function automatic logic [47:0] fac_word(input int gen, input int s);
    if (gen < 0) begin
      return {$urandom, $urandom};
    end
    return factor[plan_gate[gen] * SLOTS + s];
  endfunction

  function automatic logic [63:0] stv_word(input int s);
    logic [63:0] word;
    int pixel;
    int gen;
    word = {$urandom, $urandom};
    for (int w = 0; w < WORDS; w++) begin
      // a word read ahead serves the next generation to start, the others
      // the generation of this period
      gen = STEER_AHEAD[w] ? next_gen : cur_gen;
      for (int k = 0; k < LANES; k++) begin
        if (s == STEER_SLOT[w] + k && gen >= 0 && gen < GENS) begin
          pixel = plan_base[gen] + k;
          if (pixel < PIXELS) begin
            word = {steer[pixel * SIZE + 2 * w + 1], steer[pixel * SIZE + 2 * w]};
          end
        end
      end
    end
    return word;
  endfunction

  // slot bus driver, playing the sequencer, factor and steering memories
  task automatic period_start();
    prev_gen = cur_gen;
    cur_gen  = -1;
    // the first period of a run only loads the staging registers
    if (next_gen < GENS && !fresh && ($urandom % 100) >= skip_percent) begin
      cur_gen = next_gen;
      next_gen++;
      started++;
    end else if (next_gen < GENS && !fresh) begin
      skipped++;
    end
    fresh = 1'b0;
    par[0]   <= ~par[0];
    early[0] <= (cur_gen >= 0);
    late[0]  <= (prev_gen >= 0);
    if (cur_gen >= 0) begin
      base[0]  <= 8'(plan_base[cur_gen]);
      gate[0]  <= gate_info[plan_gate[cur_gen]][3:0];
      shift[0] <= gate_info[plan_gate[cur_gen]][9:4];
      gflag[0] <= gate_info[plan_gate[cur_gen]][10];
    end else begin
      base[0]  <= 8'($urandom);
      gate[0]  <= 4'($urandom);
      shift[0] <= 6'($urandom);
      gflag[0] <= 1'($urandom);
    end
  endtask

  task automatic drive(input int s);
    slot[0] <= 8'(s);
    fac[0]  <= SLOT_LATE[s] ? fac_word(prev_gen, s) : fac_word(cur_gen, s);
    stv[0]  <= stv_word(s);
  endtask

  initial begin
    run[0]   = 1'b0;
    slot[0]  = 8'd0;
    early[0] = 1'b0;
    late[0]  = 1'b0;
    par[0]   = 1'b0;
    base[0]  = 8'd0;
    gate[0]  = 4'd0;
    shift[0] = 6'd0;
    gflag[0] = 1'b0;
    fac[0]   = 48'd0;
    stv[0]   = 64'd0;
  end

  initial begin
    int s;
    int n;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("skip=%d", skip_percent));
    void'($urandom(seed));
    $readmemh("tests/cases/solver/gates.hex", gate_info);
    $readmemh("tests/cases/solver/factor.hex", factor);
    $readmemh("tests/cases/solver/steer.hex", steer);
    $readmemh("tests/cases/solver/pixels.hex", expect_word);
    if ($test$plusargs("corrupt")) begin
      expect_word[300][0] = ~expect_word[300][0];
    end
    n = 0;
    for (int g = 0; g < GATES; g++) begin
      for (int b = 0; b < PIXELS; b += LANES) begin
        plan_gate[n] = g;
        plan_base[n] = b;
        n++;
      end
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // The run stops once after gate 1, as at the end of a frame, and restarts
    // with stale bank state in every lane.
    s = 0;
    run[0] <= 1'b1;
    period_start();
    drive(0);
    forever begin
      @(posedge clk);
      s++;
      if (s == SLOTS) begin
        s = 0;
        if (next_gen == GENS && cur_gen < 0) begin
          break;
        end
        if (next_gen == 2 * GEN_GATE && cur_gen < 0 && pause_left == 0) begin
          pause_left = PAUSE;
          run[0]   <= 1'b0;
          slot[0]  <= 8'd0;
          early[0] <= 1'b0;
          late[0]  <= 1'b0;
          prev_gen = -1;
          while (pause_left > 0) begin
            @(posedge clk);
            pause_left--;
          end
          pause_left = -1;
          fresh = 1'b1;
          run[0] <= 1'b1;
        end
        period_start();
      end
      drive(s);
    end
    run[0]   <= 1'b0;
    slot[0]  <= 8'd0;
    early[0] <= 1'b0;
    late[0]  <= 1'b0;
  end

  // result check
  int received = 0;
  int errors = 0;
  int first_latency = 0;
  int last_latency = 0;
  longint last_cycle = 0;

  // slot 0 of each started generation as lane 0 sees it
  int seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (run[0] && slot[0] == 8'd0 && early[0] && seen < GENS) begin
      start_cycle[seen] <= cycle;
      seen <= seen + 1;
    end
  end

  always @(posedge clk) begin
    int gen;
    int position;
    if (rst_n && rvalid[LANES]) begin
      if (received >= RESULTS) begin
        $display("extra result %h", rdata[LANES]);
        errors++;
      end else begin
        gen    = (received / PIXELS) * GEN_GATE + (received % PIXELS) / LANES;
        position = (received % PIXELS) % LANES;
        if (rdata[LANES] !== expect_word[received]) begin
          if (errors < 20) begin
            $display("result %0d: %h, expected %h", received, rdata[LANES], expect_word[received]);
          end
          errors++;
        end
        if (position == 0 && int'(cycle - start_cycle[gen]) > first_latency) begin
          first_latency = int'(cycle - start_cycle[gen]);
        end
        if (position != 0 && cycle != last_cycle + 1) begin
          $display("result %0d: not on the position after the previous one", received);
          errors++;
        end
        if (int'(cycle - start_cycle[gen]) > last_latency) begin
          last_latency = int'(cycle - start_cycle[gen]);
        end
        last_cycle = cycle;
      end
      received++;
    end
  end

  initial begin
    wait (received == RESULTS);
    repeat (400) @(posedge clk);
    $display("FIGURE first_result_cycles %0d", first_latency);
    $display("FIGURE last_result_cycles %0d", last_latency);
    $display("lanes %0d: %0d generations started, %0d skipped, %0d results, %0d errors",
             LANES, started, skipped, received, errors);
    if (errors == 0 && received == RESULTS && skipped > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog after %0d results", received);
    $finish;
  end

endmodule
