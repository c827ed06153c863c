module capon #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [47:0] snap_data,
  input  logic        snap_valid,
  input  logic        snap_sop,
  output logic        snap_ready,

  output logic [47:0] pix_data,
  output logic        pix_valid,
  input  logic        pix_ready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int ACC_LANES  = 4;
  localparam int FIFO_DEPTH = 2 * LANES + 4;

  // scan chains are stitched in the layout flow
  assign scan_out = 8'd0;

  logic core_rst_n;

  reset_ctrl u_reset_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .core_rst_n(core_rst_n)
  );

  // host access
  logic        hs_req;
  logic [15:0] hs_addr;
  logic        hs_write;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_err;
  logic        core_alive;
  logic        irq_src;

  ahb_bridge u_ahb_bridge (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .irq          (irq),
    .hs_req       (hs_req),
    .hs_addr      (hs_addr),
    .hs_write     (hs_write),
    .hs_wdata     (hs_wdata),
    .hs_ack       (hs_ack),
    .hs_rdata     (hs_rdata),
    .hs_err       (hs_err),
    .core_alive   (core_alive),
    .irq_src      (irq_src)
  );

  logic [7:0]  cfg_win_start;
  logic [7:0]  cfg_pulses;
  logic [15:0] cfg_load;
  logic        cfg_cont;
  logic        cfg_irq_en;
  logic        ctrl_start;
  logic        st_busy;
  logic        st_process;
  logic        ev_done;
  logic        ev_stream_err;
  logic        ev_clamp;
  logic        ev_zero;
  logic        ev_zero_norm;
  logic        ev_frame;
  logic [15:0] gate_flags;
  logic        stv_req;
  logic        stv_write;
  logic [11:0] stv_addr;
  logic [31:0] stv_wdata;
  logic        stv_done;
  logic [31:0] stv_rdata;

  csr #(.LANES(LANES)) u_csr (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hs_req       (hs_req),
    .hs_addr      (hs_addr),
    .hs_write     (hs_write),
    .hs_wdata     (hs_wdata),
    .hs_ack       (hs_ack),
    .hs_rdata     (hs_rdata),
    .hs_err       (hs_err),
    .core_alive   (core_alive),
    .irq_src      (irq_src),
    .cfg_win_start(cfg_win_start),
    .cfg_pulses   (cfg_pulses),
    .cfg_load     (cfg_load),
    .cfg_cont     (cfg_cont),
    .cfg_irq_en   (cfg_irq_en),
    .ctrl_start   (ctrl_start),
    .st_busy      (st_busy),
    .st_process   (st_process),
    .ev_done      (ev_done),
    .ev_stream_err(ev_stream_err),
    .ev_clamp     (ev_clamp),
    .ev_zero      (ev_zero),
    .ev_zero_norm (ev_zero_norm),
    .gate_flags   (gate_flags),
    .ev_frame     (ev_frame),
    .stv_req      (stv_req),
    .stv_write    (stv_write),
    .stv_addr     (stv_addr),
    .stv_wdata    (stv_wdata),
    .stv_done     (stv_done),
    .stv_rdata    (stv_rdata)
  );

  // sequencer
  logic        acc_start;
  logic [7:0]  win_start;
  logic [7:0]  pulses;
  logic        acc_done;
  logic        ld_start;
  logic [3:0]  ld_gate;
  logic        ld_start_bank;
  logic [15:0] load_f;
  logic [1:0]  fac_ready;
  logic [5:0]  fac_shift0;
  logic [5:0]  fac_shift1;
  logic        fac_flag0;
  logic        fac_flag1;
  logic [1:0]  fac_free;
  logic        fac_rd_en;
  logic        fac_rd_bank;
  logic [7:0]  fac_rd_addr;
  logic [47:0] fac_rd_data;
  logic        stv_run;
  logic [7:0]  stv_slot;
  logic [7:0]  next_base;
  logic [63:0] stv_word;
  logic        seq_run;
  logic [7:0]  seq_slot;
  logic        seq_early_ok;
  logic        seq_late_ok;
  logic        seq_par;
  logic [7:0]  seq_base;
  logic [3:0]  seq_gate;
  logic [5:0]  seq_shift;
  logic        seq_gflag;
  logic        pix_push;
  logic [5:0]  fifo_free;
  logic        res_valid [LANES+1];
  logic [47:0] res_data [LANES+1];

  frame_seq #(
    .LANES     (LANES),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_frame_seq (
    .clk          (clk),
    .rst_n        (core_rst_n),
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
    .ld_bank      (ld_start_bank),
    .load_f       (load_f),
    .fac_ready    (fac_ready),
    .fac_shift0   (fac_shift0),
    .fac_shift1   (fac_shift1),
    .fac_flag0    (fac_flag0),
    .fac_flag1    (fac_flag1),
    .fac_free     (fac_free),
    .fac_rd_en    (fac_rd_en),
    .fac_rd_bank  (fac_rd_bank),
    .fac_rd_addr  (fac_rd_addr),
    .stv_run      (stv_run),
    .stv_slot     (stv_slot),
    .next_base    (next_base),
    .sb_run       (seq_run),
    .sb_slot      (seq_slot),
    .sb_early_ok  (seq_early_ok),
    .sb_late_ok   (seq_late_ok),
    .sb_par       (seq_par),
    .sb_base      (seq_base),
    .sb_gate      (seq_gate),
    .sb_shift     (seq_shift),
    .sb_gflag     (seq_gflag),
    .pix_push     (pix_push),
    .fifo_free    (fifo_free),
    .res_valid    (res_valid[LANES]),
    .res_zero_norm(res_data[LANES][34]),
    .ev_zero_norm (ev_zero_norm)
  );

  // snapshot input and accumulator lanes
  logic        acc_en;
  logic        acc_valid;
  logic        acc_first;
  logic [8:0]  acc_addr;
  logic [24:0] acc_re [ACC_LANES];
  logic [24:0] acc_im [ACC_LANES];
  logic [15:0] written;
  logic        rd_en [ACC_LANES];
  logic [8:0]  rd_addr;
  logic [31:0] rd_re [ACC_LANES];
  logic [31:0] rd_im [ACC_LANES];

  snap_in u_snap_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
`ifdef CAPON_LP
    .scan_en      (scan_en),
`endif
    .snap_data    (snap_data),
    .snap_valid   (snap_valid),
    .snap_sop     (snap_sop),
    .snap_ready   (snap_ready),
    .acc_start    (acc_start),
    .win_start    (win_start),
    .pulses       (pulses),
    .acc_done     (acc_done),
    .ev_stream_err(ev_stream_err),
    .written      (written),
    .acc_en       (acc_en),
    .acc_valid    (acc_valid),
    .acc_first    (acc_first),
    .acc_addr     (acc_addr),
    .acc_re_0     (acc_re[0]),
    .acc_im_0     (acc_im[0]),
    .acc_re_1     (acc_re[1]),
    .acc_im_1     (acc_im[1]),
    .acc_re_2     (acc_re[2]),
    .acc_im_2     (acc_im[2]),
    .acc_re_3     (acc_re[3]),
    .acc_im_3     (acc_im[3])
  );

  for (genvar k = 0; k < ACC_LANES; k++) begin : g_acc
    acc_lane u_acc_lane (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .acc_en   (acc_en),
      .acc_valid(acc_valid),
      .acc_first(acc_first),
      .acc_addr (acc_addr),
      .acc_re   (acc_re[k]),
      .acc_im   (acc_im[k]),
      .rd_en    (rd_en[k]),
      .rd_addr  (rd_addr),
      .rd_re    (rd_re[k]),
      .rd_im    (rd_im[k])
    );
  end

  // loading and factorization
  logic        ld_valid;
  logic        ld_ready;
  logic        ld_bank;
  logic        ld_diag;
  logic [6:0]  ld_index;
  logic [47:0] ld_data;
  logic        ld_last;
  logic [22:0] ld_floor;
  logic [5:0]  ld_shift;
  logic        ld_zero;

  load_unit u_load_unit (
`ifdef CAPON_LP
    .clk_free     (clk),
    .scan_en      (scan_en),
`else
    .clk          (clk),
`endif
    .rst_n        (core_rst_n),
    .ld_start     (ld_start),
    .ld_gate      (ld_gate),
    .ld_start_bank(ld_start_bank),
    .load_f       (load_f),
    .written      (written),
    .rd_en_0      (rd_en[0]),
    .rd_en_1      (rd_en[1]),
    .rd_en_2      (rd_en[2]),
    .rd_en_3      (rd_en[3]),
    .rd_addr      (rd_addr),
    .rd_re_0      (rd_re[0]),
    .rd_im_0      (rd_im[0]),
    .rd_re_1      (rd_re[1]),
    .rd_im_1      (rd_im[1]),
    .rd_re_2      (rd_re[2]),
    .rd_im_2      (rd_im[2]),
    .rd_re_3      (rd_re[3]),
    .rd_im_3      (rd_im[3]),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_bank      (ld_bank),
    .ld_diag      (ld_diag),
    .ld_index     (ld_index),
    .ld_data      (ld_data),
    .ld_last      (ld_last),
    .ld_floor     (ld_floor),
    .ld_shift     (ld_shift),
    .ld_zero      (ld_zero)
  );

  chol_unit u_chol_unit (
`ifdef CAPON_LP
    .clk_free   (clk),
    .scan_en    (scan_en),
`else
    .clk        (clk),
`endif
    .rst_n      (core_rst_n),
    .ld_valid   (ld_valid),
    .ld_bank    (ld_bank),
    .ld_diag    (ld_diag),
    .ld_index   (ld_index),
    .ld_data    (ld_data),
    .ld_last    (ld_last),
    .ld_floor   (ld_floor),
    .ld_shift   (ld_shift),
    .ld_zero    (ld_zero),
    .ld_ready   (ld_ready),
    .fac_ready  (fac_ready),
    .fac_shift0 (fac_shift0),
    .fac_shift1 (fac_shift1),
    .fac_flag0  (fac_flag0),
    .fac_flag1  (fac_flag1),
    .fac_free   (fac_free),
    .ev_clamp   (ev_clamp),
    .ev_zero    (ev_zero),
    .fac_rd_en  (fac_rd_en),
    .fac_rd_bank(fac_rd_bank),
    .fac_rd_addr(fac_rd_addr),
    .fac_rd_data(fac_rd_data)
  );

  steer_mem #(.LANES(LANES)) u_steer_mem (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .stv_req  (stv_req),
    .stv_write(stv_write),
    .stv_addr (stv_addr),
    .stv_wdata(stv_wdata),
    .stv_done (stv_done),
    .stv_rdata(stv_rdata),
    .stv_run  (stv_run),
    .stv_slot (stv_slot),
    .next_base(next_base),
    .sb_stv   (stv_word)
  );

  // slot bus head
  // The sequencer's slot bus, the factor word and the steering word line up
  // in one cycle here, and are registered together for the run to lane 0.
  logic        sb_run [LANES+1];
  logic [7:0]  sb_slot [LANES+1];
  logic        sb_early_ok [LANES+1];
  logic        sb_late_ok [LANES+1];
  logic        sb_par [LANES+1];
  logic [7:0]  sb_base [LANES+1];
  logic [3:0]  sb_gate [LANES+1];
  logic [5:0]  sb_shift [LANES+1];
  logic        sb_gflag [LANES+1];
  logic [47:0] sb_fac [LANES+1];
  logic [63:0] sb_stv [LANES+1];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sb_run[0]      <= 1'b0;
      sb_slot[0]     <= 8'd0;
      sb_early_ok[0] <= 1'b0;
      sb_late_ok[0]  <= 1'b0;
      sb_par[0]      <= 1'b0;
      sb_base[0]     <= 8'd0;
      sb_gate[0]     <= 4'd0;
      sb_shift[0]    <= 6'd0;
      sb_gflag[0]    <= 1'b0;
    end else begin
      sb_run[0]      <= seq_run;
      sb_slot[0]     <= seq_slot;
      sb_early_ok[0] <= seq_early_ok;
      sb_late_ok[0]  <= seq_late_ok;
      sb_par[0]      <= seq_par;
      sb_base[0]     <= seq_base;
      sb_gate[0]     <= seq_gate;
      sb_shift[0]    <= seq_shift;
      sb_gflag[0]    <= seq_gflag;
    end
  end

  always_ff @(posedge clk) begin
    sb_fac[0] <= fac_rd_data;
    sb_stv[0] <= stv_word;
  end

  // solver lanes, chained east
  assign res_valid[0] = 1'b0;
  assign res_data[0]  = 48'd0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    solve_lane #(
      .LANE (k),
      .LANES(LANES)
    ) u_solve_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .sb_run         (sb_run[k]),
      .sb_slot        (sb_slot[k]),
      .sb_early_ok    (sb_early_ok[k]),
      .sb_late_ok     (sb_late_ok[k]),
      .sb_par         (sb_par[k]),
      .sb_base        (sb_base[k]),
      .sb_gate        (sb_gate[k]),
      .sb_shift       (sb_shift[k]),
      .sb_gflag       (sb_gflag[k]),
      .sb_fac         (sb_fac[k]),
      .sb_stv         (sb_stv[k]),
      .sb_run_out     (sb_run[k+1]),
      .sb_slot_out    (sb_slot[k+1]),
      .sb_early_ok_out(sb_early_ok[k+1]),
      .sb_late_ok_out (sb_late_ok[k+1]),
      .sb_par_out     (sb_par[k+1]),
      .sb_base_out    (sb_base[k+1]),
      .sb_gate_out    (sb_gate[k+1]),
      .sb_shift_out   (sb_shift[k+1]),
      .sb_gflag_out   (sb_gflag[k+1]),
      .sb_fac_out     (sb_fac[k+1]),
      .sb_stv_out     (sb_stv[k+1]),
      .res_valid_in   (res_valid[k]),
      .res_data_in    (res_data[k]),
      .res_valid_out  (res_valid[k+1]),
      .res_data_out   (res_data[k+1])
    );
  end

  pix_out #(.DEPTH(FIFO_DEPTH)) u_pix_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .res_valid_in(res_valid[LANES]),
    .res_data_in (res_data[LANES]),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_push    (pix_push),
    .fifo_free   (fifo_free)
  );

endmodule
