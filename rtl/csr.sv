module csr #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hs_req,
  input  logic [15:0] hs_addr,
  input  logic        hs_write,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic [31:0] hs_rdata,
  output logic        hs_err,
  output logic        core_alive,
  output logic        irq_src,
  output logic [7:0]  cfg_win_start,
  output logic [7:0]  cfg_pulses,
  output logic [15:0] cfg_load,
  output logic        cfg_cont,
  output logic        cfg_irq_en,
  output logic        ctrl_start,
  input  logic        st_busy,
  input  logic        st_process,
  input  logic        ev_done,
  input  logic        ev_stream_err,
  input  logic        ev_clamp,
  input  logic        ev_zero,
  input  logic        ev_zero_norm,
  input  logic [15:0] gate_flags,
  input  logic        ev_frame,
  output logic        stv_req,
  output logic        stv_write,
  output logic [11:0] stv_addr,
  output logic [31:0] stv_wdata,
  input  logic        stv_done,
  input  logic [31:0] stv_rdata
);

  localparam logic [23:0] ID_CODE = 24'hCA9011;

  localparam logic [5:0] REG_ID         = 6'h00;
  localparam logic [5:0] REG_CTRL       = 6'h01;
  localparam logic [5:0] REG_STATUS     = 6'h02;
  localparam logic [5:0] REG_WIN_START  = 6'h03;
  localparam logic [5:0] REG_PULSES     = 6'h04;
  localparam logic [5:0] REG_LOAD       = 6'h05;
  localparam logic [5:0] REG_GATE_FLAGS = 6'h06;
  localparam logic [5:0] REG_FRAMES     = 6'h07;

  typedef enum logic [1:0] {
    IDLE,
    STEER,
    ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        start_access;
  logic        steer_hit;
  logic        reg_hit;
  logic [5:0]  offset;
  logic        reg_write;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic [4:0]  sticky;
  logic [4:0]  sticky_clear;
  logic [4:0]  sticky_set;
  logic [15:0] frames;
`ifdef CAPON_ERR_IRQ
  // CTRL.ERR_IRQ_EN, the error interrupt's enable (release 1.1, a metal-only change)
  logic        cfg_err_irq_en;
`endif
`ifdef CAPON_ALIVE_LATE
  logic        alive_early;
`endif

  sync_2ff u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_req),
    .q    (req_sync)
  );

`ifdef CAPON_ALIVE_LATE
  // The 143 MHz grade sets the flag one clk cycle later. At 7.0 ns the third
  // clk edge comes early enough for an access 34 ns after rst_n rises to get
  // OKAY, inside the interface's 35 ns bound for ERROR.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_early <= 1'b0;
      core_alive  <= 1'b0;
    end else begin
      alive_early <= 1'b1;
      core_alive  <= alive_early;
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end
`endif

  // request decode, qualified by the synchronized request
  assign start_access = (state == IDLE) & req_sync;
  assign steer_hit    = hs_addr[15:14] == 2'b10;
  assign reg_hit      = hs_addr[15:8] == 8'h00;
  assign offset       = hs_addr[7:2];

  always_comb begin
    reg_error = 1'b0;
    if (!reg_hit) begin
      reg_error = 1'b1;
    end else if (offset > REG_FRAMES) begin
      reg_error = 1'b1;
    end else if (hs_write && offset == REG_PULSES && hs_wdata[7:0] == 8'd0) begin
      reg_error = 1'b1;
    end else if (hs_write && offset == REG_LOAD && hs_wdata[15:0] == 16'd0) begin
      reg_error = 1'b1;
    end
  end

  assign reg_write = start_access & !steer_hit & hs_write & !reg_error;

  // read mux
  always_comb begin
    reg_rdata = 32'd0;
    case (offset)
      REG_ID: begin
        reg_rdata = {ID_CODE, 8'(LANES)};
      end
      REG_CTRL: begin
        reg_rdata[1] = cfg_cont;
        reg_rdata[2] = cfg_irq_en;
`ifdef CAPON_ERR_IRQ
        reg_rdata[3] = cfg_err_irq_en;
`endif
      end
      REG_STATUS: begin
        reg_rdata[0]   = st_busy;
        reg_rdata[1]   = st_process;
        reg_rdata[6:2] = sticky;
      end
      REG_WIN_START: begin
        reg_rdata[7:0] = cfg_win_start;
      end
      REG_PULSES: begin
        reg_rdata[7:0] = cfg_pulses;
      end
      REG_LOAD: begin
        reg_rdata[15:0] = cfg_load;
      end
      REG_GATE_FLAGS: begin
        reg_rdata[15:0] = gate_flags;
      end
      REG_FRAMES: begin
        reg_rdata[15:0] = frames;
      end
      default: begin
        reg_rdata = 32'd0;
      end
    endcase
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      hs_ack  <= 1'b0;
      stv_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            if (steer_hit) begin
              state   <= STEER;
              stv_req <= 1'b1;
            end else begin
              state  <= ACK;
              hs_ack <= 1'b1;
            end
          end
        end

        STEER: begin
          if (stv_done) begin
            state   <= ACK;
            stv_req <= 1'b0;
            hs_ack  <= 1'b1;
          end
        end

        default: begin
          if (!req_sync) begin
            state  <= IDLE;
            hs_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // response, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (start_access && !steer_hit) begin
      hs_rdata <= reg_rdata;
      hs_err   <= reg_error;
    end else if (state == STEER && stv_done) begin
      hs_rdata <= stv_rdata;
      hs_err   <= 1'b0;
    end
  end

  // steering request, held until done
  always_ff @(posedge clk) begin
    if (start_access && steer_hit) begin
      stv_write <= hs_write;
      stv_addr  <= hs_addr[13:2];
      stv_wdata <= hs_wdata;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cont      <= 1'b0;
      cfg_irq_en    <= 1'b0;
      ctrl_start    <= 1'b0;
      cfg_win_start <= 8'd0;
      cfg_pulses    <= 8'd1;
      cfg_load      <= 16'h0100;
    end else begin
      ctrl_start <= 1'b0;
      if (reg_write) begin
        case (offset)
          REG_CTRL: begin
            ctrl_start <= hs_wdata[0];
            cfg_cont   <= hs_wdata[1];
            cfg_irq_en <= hs_wdata[2];
          end
          REG_WIN_START: begin
            cfg_win_start <= hs_wdata[7:0];
          end
          REG_PULSES: begin
            cfg_pulses <= hs_wdata[7:0];
          end
          REG_LOAD: begin
            cfg_load <= hs_wdata[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

`ifdef CAPON_ERR_IRQ
  // written like CONT and IRQ_EN, so the write that sets START sets it too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_err_irq_en <= 1'b0;
    end else if (reg_write && offset == REG_CTRL) begin
      cfg_err_irq_en <= hs_wdata[3];
    end
  end
`endif

  // sticky status, an event wins over a clear in the same cycle
  assign sticky_set   = {ev_zero_norm, ev_zero, ev_clamp, ev_stream_err, ev_done};
  assign sticky_clear = (reg_write && offset == REG_STATUS) ? hs_wdata[6:2] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 16'd0;
    end else if (ev_frame) begin
      frames <= frames + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_src <= 1'b0;
    end else begin
`ifdef CAPON_ERR_IRQ
      irq_src <= (sticky[0] & cfg_irq_en) | (sticky[1] & cfg_err_irq_en);
`else
      irq_src <= sticky[0] & cfg_irq_en;
`endif
    end
  end

endmodule
