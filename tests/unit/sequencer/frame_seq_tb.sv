`timescale 1ns / 1ps

module frame_seq_tb;
  import capon_sched_pkg::*;

  localparam int LANES       = 6;
  localparam int GATES       = 16;
  localparam int PIXELS      = 256;
  localparam int FIFO_DEPTH  = 32;
  localparam int RESULT_WAIT = 40;
  localparam int GATE_LIMIT  = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        ctrl_start = 1'b0;
  logic        cfg_cont = 1'b0;
  logic [7:0]  cfg_win_start = 8'd3;
  logic [7:0]  cfg_pulses = 8'd1;
  logic [15:0] cfg_load = 16'd100;
  logic        st_busy;
  logic        st_process;
  logic        ev_done;
  logic        ev_frame;
  logic [15:0] gate_flags;
  logic        acc_start;
  logic [7:0]  win_start;
  logic [7:0]  pulses;
  logic        acc_done = 1'b0;
  logic        ld_start;
  logic [3:0]  ld_gate;
  logic        ld_bank;
  logic [15:0] load_f;
  logic [1:0]  fac_ready = 2'b00;
  logic [5:0]  fac_shift [2];
  logic        fac_flag [2];
  logic [1:0]  fac_free;
  logic        fac_rd_en;
  logic        fac_rd_bank;
  logic [7:0]  fac_rd_addr;
  logic        stv_run;
  logic [7:0]  stv_slot;
  logic [7:0]  next_base;
  logic        sb_run;
  logic [7:0]  sb_slot;
  logic        sb_early_ok;
  logic        sb_late_ok;
  logic        sb_par;
  logic [7:0]  sb_base;
  logic [3:0]  sb_gate;
  logic [5:0]  sb_shift;
  logic        sb_gflag;
  logic        pix_push = 1'b0;
  logic [5:0]  fifo_free = 6'(FIFO_DEPTH);
  logic        pix_ready = 1'b1;
  logic        res_valid = 1'b0;
  logic        res_zero_norm = 1'b0;
  logic        ev_zero_norm;

  frame_seq #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctrl_start   (ctrl_start),
    .cfg_cont     (cfg_cont),
    .cfg_win_start(cfg_win_start),
    .cfg_pulses   (cfg_pulses),
    .cfg_load     (cfg_load),
    .st_busy      (st_busy),
    .st_process   (st_process),
    .ev_done      (ev_done),
    .ev_frame     (ev_frame),
    .gate_flags   (gate_flags),
    .acc_start    (acc_start),
    .win_start    (win_start),
    .pulses       (pulses),
    .acc_done     (acc_done),
    .ld_start     (ld_start),
    .ld_gate      (ld_gate),
    .ld_bank      (ld_bank),
    .load_f       (load_f),
    .fac_ready    (fac_ready),
    .fac_shift0   (fac_shift[0]),
    .fac_shift1   (fac_shift[1]),
    .fac_flag0    (fac_flag[0]),
    .fac_flag1    (fac_flag[1]),
    .fac_free     (fac_free),
    .fac_rd_en    (fac_rd_en),
    .fac_rd_bank  (fac_rd_bank),
    .fac_rd_addr  (fac_rd_addr),
    .stv_run      (stv_run),
    .stv_slot     (stv_slot),
    .next_base    (next_base),
    .sb_run       (sb_run),
    .sb_slot      (sb_slot),
    .sb_early_ok  (sb_early_ok),
    .sb_late_ok   (sb_late_ok),
    .sb_par       (sb_par),
    .sb_base      (sb_base),
    .sb_gate      (sb_gate),
    .sb_shift     (sb_shift),
    .sb_gflag     (sb_gflag),
    .pix_push     (pix_push),
    .fifo_free    (fifo_free),
    .res_valid    (res_valid),
    .res_zero_norm(res_zero_norm),
    .ev_zero_norm (ev_zero_norm)
  );

  always #3.846 clk = ~clk;

  int   errors = 0;
  int   cycle = 0;
  bit   stalls = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [5:0] gate_shift(input int gate);
    return 6'(gate * 3 - 20);
  endfunction

  function automatic logic gate_flag(input int gate);
    return (gate % 5) == 2;
  endfunction

  // accumulate stub
  int acc_count = -1;
  always @(posedge clk) begin
    acc_done <= 1'b0;
    if (acc_start) begin
      acc_count <= 300;
      if (win_start != cfg_win_start || pulses != cfg_pulses || load_f != cfg_load) begin
        fail("configuration not latched at frame start");
      end
    end else if (acc_count > 0) begin
      acc_count <= acc_count - 1;
    end else if (acc_count == 0) begin
      acc_done  <= 1'b1;
      acc_count <= -1;
    end
  end

  // load and factor stub
  int chol_wait = -1;
  int chol_bank = 0;
  int chol_gate = 0;
  int bank_gate [2] = '{-1, -1};
  int expect_ld_gate = 0;
  always @(posedge clk) begin
    if (acc_start) begin
      expect_ld_gate = 0;
    end
    for (int b = 0; b < 2; b++) begin
      if (fac_free[b]) begin
        if (!fac_ready[b]) fail($sformatf("bank %0d freed while not ready", b));
        fac_ready[b] <= 1'b0;
      end
    end
    if (ld_start) begin
      if (chol_wait >= 0) fail("load started while a factorization runs");
      if (fac_ready[ld_bank]) fail($sformatf("load into ready bank %0d", ld_bank));
      if (int'(ld_gate) != expect_ld_gate) fail($sformatf("load of gate %0d, expected %0d", ld_gate, expect_ld_gate));
      if (ld_bank != ld_gate[0]) fail("gate loaded into the wrong bank");
      expect_ld_gate++;
      chol_wait <= 1500 + (int'(ld_gate) * 37) % 400;
      chol_bank <= int'(ld_bank);
      chol_gate <= int'(ld_gate);
    end else if (chol_wait > 0) begin
      chol_wait <= chol_wait - 1;
    end else if (chol_wait == 0) begin
      fac_ready[chol_bank] <= 1'b1;
      fac_shift[chol_bank] <= gate_shift(chol_gate);
      fac_flag[chol_bank]  <= gate_flag(chol_gate);
      bank_gate[chol_bank] = chol_gate;
      chol_wait <= -1;
    end
  end

  // factor read port, three cycles
  logic       rd_valid [3];
  int         rd_gate [3];
  logic [7:0] rd_addr [3];
  always @(posedge clk) begin
    if (fac_rd_en && !fac_ready[fac_rd_bank]) fail($sformatf("factor read of bank %0d, which is not ready", fac_rd_bank));
    rd_valid[0] <= fac_rd_en;
    rd_gate[0]  <= bank_gate[fac_rd_bank];
    rd_addr[0]  <= fac_rd_addr;
    for (int i = 1; i < 3; i++) begin
      rd_valid[i] <= rd_valid[i-1];
      rd_gate[i]  <= rd_gate[i-1];
      rd_addr[i]  <= rd_addr[i-1];
    end
  end

  // slot bus checks and generation tracking
  typedef struct {
    int gate;
    int base;
    int due;
  } generation_t;

  generation_t results [$];
  int  expect_gate = 0;
  int  expect_base = 0;
  int  period_gate = 0;
  int  last_gate = 0;
  int  last_early = 0;
  logic last_par = 1'b0;
  int  slot_expect = 0;
  int  skips = 0;
  int  periods = 0;
  int  generations = 0;
  int  phase_generations = 0;

  always @(posedge clk) begin
    if (sb_run) begin
      if (int'(sb_slot) != slot_expect) fail($sformatf("slot %0d, expected %0d", sb_slot, slot_expect));
      slot_expect = (int'(sb_slot) + 1) % SLOTS;
      if (sb_slot == 8'd0) begin
        periods++;
        if (periods > 1 && sb_par == last_par) fail("sb_par did not toggle");
        if (periods > 1 && int'(sb_late_ok) != last_early) fail("sb_late_ok is not the previous period's sb_early_ok");
        if (periods == 1 && (sb_late_ok || sb_early_ok)) fail("first period of the phase starts a generation");
        last_par   = sb_par;
        last_early = int'(sb_early_ok);
        last_gate  = period_gate;
        period_gate = int'(sb_gate);
        if (sb_early_ok) begin
          generations++;
          phase_generations++;
          if (int'(sb_gate) != expect_gate || int'(sb_base) != expect_base) begin
            fail($sformatf("generation gate %0d base %0d, expected %0d %0d", sb_gate, sb_base, expect_gate, expect_base));
          end
          if (sb_shift != gate_shift(int'(sb_gate)) || sb_gflag != gate_flag(int'(sb_gate))) begin
            fail("generation carries the wrong shift or flag");
          end
          results.push_back('{gate: int'(sb_gate), base: int'(sb_base), due: cycle + SLOTS + RESULT_WAIT});
          expect_base += LANES;
          if (expect_base >= PIXELS) begin
            expect_base = 0;
            expect_gate = (expect_gate + 1) % GATES;
          end
        end else if (phase_generations > 0 && phase_generations < GATES * ((PIXELS + LANES - 1) / LANES)) begin
          skips++;
        end
      end
      begin
        logic late;
        logic used;
        late = SLOT_LATE[sb_slot];
        used = late ? sb_late_ok : sb_early_ok;
        if (used != rd_valid[2]) begin
          fail($sformatf("slot %0d: factor read valid %0d, operation valid %0d", sb_slot, rd_valid[2], used));
        end else if (used) begin
          if (rd_addr[2] != sb_slot) fail($sformatf("factor word of slot %0d arrives in slot %0d", rd_addr[2], sb_slot));
          if (rd_gate[2] != (late ? last_gate : int'(sb_gate))) begin
            fail($sformatf("slot %0d reads the factor of gate %0d", sb_slot, rd_gate[2]));
          end
        end
      end
    end else begin
      slot_expect = 0;
      periods = 0;
      phase_generations = 0;
      if (rd_valid[2]) fail("factor read outside imaging");
    end
  end

  // result chain and output FIFO
  int fifo_gate [$];
  int fifo_pixel [$];
  int push_pixel = 0;
  int out_gate = 0;
  int out_pixel = 0;
  int out_total = 0;
  int gate_end [$];
  logic zero_norm_seen = 1'b0;

  always @(posedge clk) begin
    logic pushed;
    pushed = 1'b0;
    if (results.size() > 0 && cycle >= results[0].due) begin
      if (fifo_gate.size() >= FIFO_DEPTH) fail("output FIFO overflow");
      fifo_gate.push_back(results[0].gate);
      fifo_pixel.push_back(results[0].base + push_pixel);
      pushed = 1'b1;
      push_pixel++;
      if (push_pixel == LANES || results[0].base + push_pixel >= PIXELS) begin
        push_pixel = 0;
        void'(results.pop_front());
      end
    end
    if (pix_ready && fifo_gate.size() > 0) begin
      if (fifo_gate[0] != out_gate || fifo_pixel[0] != out_pixel) begin
        fail($sformatf("pixel %0d of gate %0d out, expected %0d of %0d", fifo_pixel[0], fifo_gate[0], out_pixel, out_gate));
      end
      void'(fifo_gate.pop_front());
      void'(fifo_pixel.pop_front());
      out_total++;
      out_pixel++;
      if (out_pixel == PIXELS) begin
        out_pixel = 0;
        out_gate = (out_gate + 1) % GATES;
        gate_end.push_back(cycle);
      end
    end
    if (ev_zero_norm != zero_norm_seen) fail("ev_zero_norm does not follow the result chain");
    zero_norm_seen = res_valid && res_zero_norm;
    res_valid     <= pushed;
    res_zero_norm <= pushed && (fifo_pixel[fifo_pixel.size() - 1] % 37 == 5);
    pix_push  <= pushed;
    fifo_free <= 6'(FIFO_DEPTH - fifo_gate.size());
  end

  // stall pattern, with a hold at the end of each frame
  int push_total = 0;
  int end_hold = 0;
  always @(posedge clk) begin
    if (pix_push) begin
      push_total++;
      if (push_total % (GATES * PIXELS) == GATES * PIXELS - 3) end_hold = 300;
    end
    if (end_hold > 0) end_hold--;
    if (stalls) begin
      pix_ready <= !((cycle % 9000) inside {[4000:7000]}) && ($urandom_range(3) != 0) && end_hold == 0;
    end
  end

  // frames
  int frame_start;
  int done_cycle [$];
  int flags_seen [$];
  int frames = 0;
  always @(posedge clk) begin
    if (acc_start) frame_start = cycle;
    if (ev_done) begin
      done_cycle.push_back(cycle);
      flags_seen.push_back(int'(gate_flags));
    end
    if (ev_frame) frames++;
    if (ev_done && (out_total % (GATES * PIXELS)) != 0) fail("frame done before its last pixel left");
  end

  initial begin
    int limit;
    int worst;
    int expect_flags;
    stalls = $test$plusargs("stalls");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (st_busy || sb_run || fac_rd_en) fail("not idle after reset");

    cfg_cont   = 1'b1;
    ctrl_start = 1'b1;
    @(negedge clk);
    ctrl_start = 1'b0;

    limit = cycle + 400000;
    wait (done_cycle.size() == 1 || cycle > limit);
    @(negedge clk);
    cfg_cont = 1'b0;
    cfg_win_start = 8'd9;
    wait (done_cycle.size() == 2 || cycle > limit);
    repeat (2000) @(negedge clk);

    if (done_cycle.size() != 2) fail($sformatf("%0d frames done, expected 2", done_cycle.size()));
    if (st_busy) fail("busy after the last frame without continuous mode");
    if (frames != 2) fail("frame count events");
    if (out_total != 2 * GATES * PIXELS) fail($sformatf("%0d pixels out, expected %0d", out_total, 2 * GATES * PIXELS));
    if (generations != 2 * GATES * ((PIXELS + LANES - 1) / LANES)) fail("generation count");
    expect_flags = 0;
    for (int g = 0; g < GATES; g++) expect_flags |= int'(gate_flag(g)) << g;
    foreach (flags_seen[i]) begin
      if (flags_seen[i] != expect_flags) fail($sformatf("GATE_FLAGS %h, expected %h", flags_seen[i], expect_flags));
    end
    if (stalls && skips == 0) fail("stalls caused no skipped generation");
    if (!stalls && skips > 0) fail($sformatf("%0d generations skipped with pix_ready high", skips));

    worst = 0;
    for (int i = 1; i < gate_end.size(); i++) begin
      if (i % GATES != 0 && gate_end[i] - gate_end[i-1] > worst) worst = gate_end[i] - gate_end[i-1];
    end
    $display("gates %0d, skipped periods %0d, frame %0d cycles (start to done)", gate_end.size(), skips, done_cycle[1] - frame_start);
    $display("FIGURE gate_cycles %0d", worst);
    if (!stalls && worst > GATE_LIMIT) fail($sformatf("gate took %0d cycles, limit %0d", worst, GATE_LIMIT));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
