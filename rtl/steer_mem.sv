module steer_mem
  import capon_sched_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stv_req,
  input  logic        stv_write,
  input  logic [11:0] stv_addr,
  input  logic [31:0] stv_wdata,
  output logic        stv_done,
  output logic [31:0] stv_rdata,

  input  logic        stv_run,
  input  logic [7:0]  stv_slot,
  input  logic [7:0]  next_base,
  output logic [63:0] sb_stv
);

  localparam int MEMORIES = 4;
  localparam int WORDS    = 8;
  localparam int LATENCY  = 3;

  logic        steer_hit;
  logic        steer_ahead;
  logic [7:0]  own_base;
  logic        own_run;
  logic [2:0]  steer_word;
  logic [3:0]  steer_lane;
  logic [8:0]  steer_pixel;
  logic        steer_read;
  logic        host_go;
  logic        host_busy;

  logic [MEMORIES-1:0] mem_en;
  logic                mem_wr;
  logic [8:0]          mem_addr;
  logic [63:0]         mem_wdata;
  logic [63:0]         mem_mask;
  logic [1:0]          mem_sel;
  logic [63:0]         mem_rdata [MEMORIES];

  logic [1:0]         sel_pipe  [LATENCY];
  logic [LATENCY-1:0] host_pipe;
  logic [LATENCY-1:0] half_pipe;
  logic [63:0]        read_word;

  // steering slot decode
  // Word w of the next generation is read for lane k in slot STEER_SLOT[w] + k.
  always_comb begin
    steer_hit   = 1'b0;
    steer_ahead = 1'b0;
    steer_word  = 3'd0;
    steer_lane  = 4'd0;
    for (int w = 0; w < WORDS; w++) begin
      if (stv_slot >= 8'(STEER_SLOT[w]) && stv_slot < 8'(STEER_SLOT[w] + LANES)) begin
        steer_hit   = 1'b1;
        steer_ahead = STEER_AHEAD[w];
        steer_word = 3'(w);
        steer_lane = 4'(stv_slot - 8'(STEER_SLOT[w]));
      end
    end
  end

  // Words read ahead serve the next generation to start, the others the
  // generation of this period, whose base and run flag are taken at the
  // period's last slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_base <= 8'd0;
      own_run  <= 1'b0;
    end else if (stv_slot == 8'(SLOTS - 1)) begin
      own_base <= next_base;
      own_run  <= stv_run;
    end
  end

  assign steer_pixel = {1'b0, steer_ahead ? next_base : own_base} + {5'd0, steer_lane};
  assign steer_read  = (steer_ahead ? stv_run : own_run) & steer_hit & ~steer_pixel[8];

  // host access in any slot without a steering read
  assign host_go = stv_req & ~host_busy & ~steer_read;

  always_comb begin
    mem_wr    = host_go & stv_write;
    mem_wdata = {stv_wdata, stv_wdata};
    mem_mask  = stv_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (steer_read) begin
      mem_sel  = steer_pixel[7:6];
      mem_addr = {steer_pixel[5:0], steer_word};
    end else begin
      mem_sel  = stv_addr[11:10];
      mem_addr = stv_addr[9:1];
    end
    for (int m = 0; m < MEMORIES; m++) begin
      mem_en[m] = (steer_read | host_go) & (mem_sel == 2'(m));
    end
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : g_mem
    sram_1p_512x64 u_sram (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (mem_en[m]),
      .wr     (mem_wr),
      .addr   (mem_addr),
      .wr_data(mem_wdata),
      .wr_mask(mem_mask),
      .rd_data(mem_rdata[m])
    );
  end

  // read return
  always_ff @(posedge clk) begin
    sel_pipe[0] <= mem_sel;
    for (int i = 1; i < LATENCY; i++) begin
      sel_pipe[i] <= sel_pipe[i-1];
    end
  end

  // The word arrives three cycles after its slot number, in step with the
  // slot bus from the sequencer, and is registered with it in the top.
  assign read_word = mem_rdata[sel_pipe[LATENCY-1]];
  assign sb_stv    = read_word;

  // host handshake
  // host_busy holds from the issue to the cycle of stv_done, and stv_req is
  // dropped in the cycle after stv_done, so one request is never served twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pipe <= '0;
      half_pipe <= '0;
      host_busy <= 1'b0;
      stv_done  <= 1'b0;
      stv_rdata <= 32'd0;
    end else begin
      host_pipe <= {host_pipe[LATENCY-2:0], host_go};
      half_pipe <= {half_pipe[LATENCY-2:0], stv_addr[0]};
      stv_done  <= host_pipe[LATENCY-1];
      if (host_pipe[LATENCY-1]) begin
        stv_rdata <= half_pipe[LATENCY-1] ? read_word[63:32] : read_word[31:0];
      end
      if (host_go) begin
        host_busy <= 1'b1;
      end else if (stv_done) begin
        host_busy <= 1'b0;
      end
    end
  end

endmodule
