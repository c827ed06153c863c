module frame_seq
  import capon_sched_pkg::*;
#(
  parameter int LANES      = 6,
  parameter int FIFO_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctrl_start,
  input  logic        cfg_cont,
  input  logic [7:0]  cfg_win_start,
  input  logic [7:0]  cfg_pulses,
  input  logic [15:0] cfg_load,
  output logic        st_busy,
  output logic        st_process,
  output logic        ev_done,
  output logic        ev_frame,
  output logic [15:0] gate_flags,

  output logic        acc_start,
  output logic [7:0]  win_start,
  output logic [7:0]  pulses,
  input  logic        acc_done,

  output logic        ld_start,
  output logic [3:0]  ld_gate,
  output logic        ld_bank,
  output logic [15:0] load_f,

  input  logic [1:0]  fac_ready,
  input  logic [5:0]  fac_shift0,
  input  logic [5:0]  fac_shift1,
  input  logic        fac_flag0,
  input  logic        fac_flag1,
  output logic [1:0]  fac_free,
  output logic        fac_rd_en,
  output logic        fac_rd_bank,
  output logic [7:0]  fac_rd_addr,

  output logic        stv_run,
  output logic [7:0]  stv_slot,
  output logic [7:0]  next_base,

  output logic        sb_run,
  output logic [7:0]  sb_slot,
  output logic        sb_early_ok,
  output logic        sb_late_ok,
  output logic        sb_par,
  output logic [7:0]  sb_base,
  output logic [3:0]  sb_gate,
  output logic [5:0]  sb_shift,
  output logic        sb_gflag,

  input  logic        pix_push,
  input  logic [5:0]  fifo_free,
  input  logic        res_valid,
  input  logic        res_zero_norm,
  output logic        ev_zero_norm
);

  localparam int PIXELS     = 256;
  localparam int GATES      = 16;
  localparam int LEAD       = 4;

  localparam logic [1:0] BANK_FREE    = 2'd0;
  localparam logic [1:0] BANK_LOADING = 2'd1;
  localparam logic [1:0] BANK_READY   = 2'd2;
  localparam logic [1:0] BANK_FREEING = 2'd3;

  logic        proc_go;
  logic        frame_go;
  logic        done_now;
  logic [12:0] pushed;
  logic        push_d;

  logic [4:0]  ld_next;
  logic        chol_busy;
  logic [1:0]  bank_state [2];
  logic [1:0]  bank_ready;
  logic [1:0]  free_now;
  logic        ld_go;

  logic        run_l;
  logic [7:0]  lead_slot;
  logic        period_edge;
  logic        go;
  logic        stop;
  logic        slot_late;

  logic [4:0]  pend_gate;
  logic [7:0]  pend_base;
  logic [8:0]  pend_left;
  logic [3:0]  pend_count;
  logic        pend_last;
  logic [5:0]  pend_shift;
  logic        pend_flag;

  logic        cur_valid;
  logic        cur_last;
  logic [3:0]  cur_gate;
  logic [7:0]  cur_base;
  logic [5:0]  cur_shift;
  logic        cur_gflag;
  logic        prev_valid;
  logic        prev_last;
  logic        prev_bank;

  logic [5:0]  inflight;
  logic [6:0]  room_need;
  logic        room_ok;
  logic [15:0] flags_work;

  logic [LEAD-2:0] run_pipe;
  logic            load_s;

  // frame phases
  // A frame ends only when its last pixel has left the output FIFO, so that
  // STATUS.DONE means the whole image has been transferred.
  assign proc_go  = st_busy & ~st_process & acc_done;
  assign done_now = st_process & ~run_l & pend_gate[4] & (pushed == 13'(PIXELS * GATES))
                  & (fifo_free == 6'(FIFO_DEPTH));
  assign frame_go = (~st_busy & ctrl_start) | (done_now & cfg_cont);
  assign ev_frame = ev_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_busy    <= 1'b0;
      st_process <= 1'b0;
      acc_start  <= 1'b0;
      ev_done    <= 1'b0;
      win_start  <= 8'd0;
      pulses     <= 8'd1;
      load_f     <= 16'h0100;
      gate_flags <= 16'd0;
    end else begin
      acc_start <= frame_go;
      ev_done   <= done_now;

      if (frame_go) begin
        win_start <= cfg_win_start;
        pulses    <= cfg_pulses;
        load_f    <= cfg_load;
      end

      if (frame_go) begin
        st_busy <= 1'b1;
      end else if (done_now) begin
        st_busy <= 1'b0;
      end

      if (proc_go) begin
        st_process <= 1'b1;
      end else if (done_now) begin
        st_process <= 1'b0;
      end

      if (done_now) begin
        gate_flags <= flags_work;
      end
    end
  end

  // pixels of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_d       <= 1'b0;
      pushed       <= 13'd0;
      ev_zero_norm <= 1'b0;
    end else begin
      push_d       <= pix_push;
      ev_zero_norm <= res_valid & res_zero_norm;
      if (proc_go) begin
        pushed <= 13'd0;
      end else if (push_d) begin
        pushed <= pushed + 13'd1;
      end
    end
  end

  // load and factor hand-over
  // A bank leaves BANK_FREEING only once fac_ready has fallen, so that the
  // previous gate's ready level is never taken for the next gate's.
  assign bank_ready[0] = bank_state[0] == BANK_READY;
  assign bank_ready[1] = bank_state[1] == BANK_READY;
  assign ld_go = st_process & ~ld_next[4] & ~chol_busy & (bank_state[ld_next[0]] == BANK_FREE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_start      <= 1'b0;
      ld_gate       <= 4'd0;
      ld_bank       <= 1'b0;
      ld_next       <= 5'd0;
      chol_busy     <= 1'b0;
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      fac_free      <= 2'b00;
    end else begin
      ld_start <= ld_go;
      fac_free <= free_now;

      if (proc_go) begin
        ld_next <= 5'd0;
      end else if (ld_go) begin
        ld_next <= ld_next + 5'd1;
        ld_gate <= ld_next[3:0];
        ld_bank <= ld_next[0];
      end

      if (ld_go) begin
        chol_busy <= 1'b1;
      end else if (bank_state[ld_bank] == BANK_LOADING && fac_ready[ld_bank]) begin
        chol_busy <= 1'b0;
      end

      for (int b = 0; b < 2; b++) begin
        case (bank_state[b])
          BANK_FREE: begin
            if (ld_go && ld_next[0] == 1'(b)) begin
              bank_state[b] <= BANK_LOADING;
            end
          end
          BANK_LOADING: begin
            if (fac_ready[b]) begin
              bank_state[b] <= BANK_READY;
            end
          end
          BANK_READY: begin
            if (free_now[b]) begin
              bank_state[b] <= BANK_FREEING;
            end
          end
          default: begin
            if (!fac_ready[b]) begin
              bank_state[b] <= BANK_FREE;
            end
          end
        endcase
      end
    end
  end

  // generation start decision
  // The lead stage runs LEAD cycles ahead of the slot bus, so that the factor
  // and steering reads issued from it return in the cycle of their slot.
  assign period_edge = run_l ? (lead_slot == 8'(SLOTS - 1)) : proc_go;
  assign pend_left   = 9'(PIXELS) - {1'b0, pend_base};
  assign pend_count  = (pend_left < 9'(LANES)) ? pend_left[3:0] : 4'(LANES);
  assign pend_last   = pend_left <= 9'(LANES);
  assign pend_shift  = pend_gate[0] ? fac_shift1 : fac_shift0;
  assign pend_flag   = pend_gate[0] ? fac_flag1 : fac_flag0;
  assign room_need   = {1'b0, inflight} + {3'd0, pend_count};
  assign room_ok     = {1'b0, fifo_free} >= room_need;
  assign go          = run_l & ~pend_gate[4] & bank_ready[pend_gate[0]] & room_ok;
  assign stop        = run_l & pend_gate[4] & ~cur_valid;

  always_comb begin
    free_now = 2'b00;
    if (period_edge && run_l && prev_valid && prev_last) begin
      free_now[prev_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_l      <= 1'b0;
      lead_slot  <= 8'd0;
      pend_gate  <= 5'd0;
      pend_base  <= 8'd0;
      cur_valid  <= 1'b0;
      cur_last   <= 1'b0;
      cur_gate   <= 4'd0;
      cur_base   <= 8'd0;
      cur_shift  <= 6'd0;
      cur_gflag  <= 1'b0;
      prev_valid <= 1'b0;
      prev_last  <= 1'b0;
      prev_bank  <= 1'b0;
      inflight   <= 6'd0;
      flags_work <= 16'd0;
    end else begin
      inflight <= inflight + ((period_edge && go) ? {2'd0, pend_count} : 6'd0) - {5'd0, push_d};

      if (period_edge) begin
        lead_slot <= 8'd0;
      end else if (run_l) begin
        lead_slot <= lead_slot + 8'd1;
      end

      if (proc_go) begin
        run_l     <= 1'b1;
        pend_gate <= 5'd0;
        pend_base <= 8'd0;
      end else if (period_edge && stop) begin
        run_l <= 1'b0;
      end

      if (period_edge) begin
        prev_valid <= cur_valid & run_l;
        prev_last  <= cur_last;
        prev_bank  <= cur_gate[0];
        cur_valid  <= go;
        cur_last   <= pend_last;
        cur_gate   <= pend_gate[3:0];
        cur_base   <= pend_base;
        cur_shift  <= pend_shift;
        cur_gflag  <= pend_flag;
      end

      if (period_edge && go) begin
        if (pend_last) begin
          pend_gate <= pend_gate + 5'd1;
          pend_base <= 8'd0;
        end else begin
          pend_base <= pend_base + 8'(LANES);
        end
        if (pend_base == 8'd0) begin
          flags_work[pend_gate[3:0]] <= pend_flag;
        end
      end
    end
  end

  // factor and steering reads, three cycles ahead of the slot bus
  assign slot_late = SLOT_LATE[lead_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fac_rd_en   <= 1'b0;
      fac_rd_bank <= 1'b0;
      fac_rd_addr <= 8'd0;
      stv_run     <= 1'b0;
      stv_slot    <= 8'd0;
      next_base   <= 8'd0;
    end else begin
      fac_rd_en   <= run_l & (slot_late ? prev_valid : cur_valid);
      fac_rd_bank <= slot_late ? prev_bank : cur_gate[0];
      fac_rd_addr <= lead_slot;
      stv_run     <= run_l & ~pend_gate[4];
      stv_slot    <= lead_slot;
      next_base   <= pend_base;
    end
  end

  // slot bus head
  assign load_s = run_pipe[LEAD-2] & (~sb_run | (sb_slot == 8'(SLOTS - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_pipe    <= '0;
      sb_run      <= 1'b0;
      sb_slot     <= 8'd0;
      sb_par      <= 1'b0;
      sb_early_ok <= 1'b0;
      sb_late_ok  <= 1'b0;
      sb_base     <= 8'd0;
      sb_gate     <= 4'd0;
      sb_shift    <= 6'd0;
      sb_gflag    <= 1'b0;
    end else begin
      run_pipe <= {run_pipe[LEAD-3:0], run_l};
      sb_run   <= run_pipe[LEAD-2];

      if (load_s || !run_pipe[LEAD-2]) begin
        sb_slot <= 8'd0;
      end else begin
        sb_slot <= sb_slot + 8'd1;
      end

      if (load_s) begin
        sb_par      <= ~sb_par;
        sb_early_ok <= cur_valid;
        sb_late_ok  <= prev_valid;
        sb_base     <= cur_base;
        sb_gate     <= cur_gate;
        sb_shift    <= cur_shift;
        sb_gflag    <= cur_gflag;
      end else if (!run_pipe[LEAD-2]) begin
        sb_early_ok <= 1'b0;
        sb_late_ok  <= 1'b0;
      end
    end
  end

endmodule
