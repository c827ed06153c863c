module recip_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [43:0] norm,
  input  logic [5:0]  shift,

  output logic        busy,
  output logic        done,
  output logic [6:0]  exponent,
  output logic [26:0] mantissa
);

  localparam int STEPS = 4;

  typedef enum logic [3:0] {
    IDLE,
    DETECT,
    SCALE,
    MUL_T,
    WAIT_T,
    SUB,
    MUL_U,
    WAIT_U,
    UPDATE,
    FINISH
  } state_t;

  state_t state;
  logic [1:0] step;

  logic [43:0]        norm_q;
  logic signed [5:0]  shift_q;
  logic [5:0]         lead_q;
  logic [27:0]        mx_q;
  logic [28:0]        z_q;
  logic [28:0]        u_q;

  logic [43:0]        scaled;
  logic [27:0]        mx;
  logic [29:0]        t_value;
  logic [29:0]        u_value;
  logic [28:0]        z_clamped;
  logic signed [7:0]  exp_value;

  logic [28:0] mul_a;
  logic [28:0] mul_b;
  logic [43:0] part_hi;
  logic [42:0] part_lo;
  logic [57:0] product;

  function automatic logic [5:0] leading_one(input logic [43:0] value);
    logic [5:0] position;
    position = 6'd0;
    for (int b = 0; b < 44; b++) begin
      if (value[b]) begin
        position = 6'(b);
      end
    end
    return position;
  endfunction

  // normalize to [2^27, 2^28)
  assign scaled = norm_q << (6'd43 - lead_q);
  assign mx     = scaled[43:16];

  // shared multiplier, two stages
  assign mul_a = (state == MUL_U) ? z_q : {1'b0, mx_q};
  assign mul_b = (state == MUL_U) ? u_q : z_q;

  always_ff @(posedge clk) begin
    part_hi <= 44'(mul_a[28:14]) * 44'(mul_b);
    part_lo <= 43'(mul_a[13:0]) * 43'(mul_b);
    product <= (58'(part_hi) << 14) + 58'(part_lo);
  end

  assign t_value = product[56:27];
  assign u_value = 30'h2000_0000 - t_value;

  // result
  always_comb begin
    z_clamped = z_q;
    if (z_q < 29'h0800_0000) begin
      z_clamped = 29'h0800_0000;
    end
  end

  assign exp_value = 8'(shift_q) - 8'(lead_q) + (z_q[28] ? 8'sd106 : 8'sd105);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      step     <= 2'd0;
      done     <= 1'b0;
      exponent <= 7'd0;
      mantissa <= 27'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DETECT;
          end
        end
        DETECT: begin
          state <= SCALE;
        end
        SCALE: begin
          step  <= 2'd0;
          state <= MUL_T;
        end
        MUL_T: begin
          state <= WAIT_T;
        end
        WAIT_T: begin
          state <= SUB;
        end
        SUB: begin
          state <= MUL_U;
        end
        MUL_U: begin
          state <= WAIT_U;
        end
        WAIT_U: begin
          state <= UPDATE;
        end
        UPDATE: begin
          step <= step + 2'd1;
          if (step == 2'(STEPS - 1)) begin
            state <= FINISH;
          end else begin
            state <= MUL_T;
          end
        end
        FINISH: begin
          done     <= 1'b1;
          exponent <= exp_value[6:0];
          mantissa <= z_q[28] ? 27'd0 : z_clamped[26:0];
          state    <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // datapath registers
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      norm_q  <= norm;
      shift_q <= shift;
    end

    if (state == DETECT) begin
      lead_q <= leading_one(norm_q);
    end

    // mitchell seed: 2^-f is taken as 1 - f/2 over the fraction f of the
    // normalized value ("Fast and Low-Power Leading-One Detectors for
    // Energy-Efficient Logarithmic Computing", section 2.2)
    if (state == SCALE) begin
      mx_q <= mx;
      z_q  <= 29'h1800_0000 - 29'(mx);
    end

    if (state == SUB) begin
      u_q <= u_value[28:0];
    end

    if (state == UPDATE) begin
      z_q <= product[56:28];
    end
  end

endmodule
