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

  localparam int STEPS  = 4;
  localparam int DIGITS = 4;

  typedef enum logic [3:0] {
    IDLE,
    DETECT,
    SCALE,
    SEED,
    MULTIPLY,
    SUB,
    UPDATE,
    FINISH
  } state_t;

  state_t state;
  logic [1:0] step;
  logic [1:0] digit;
  logic       second;

  logic [43:0]        norm_q;
  logic signed [5:0]  shift_q;
  logic [5:0]         lead_q;
  logic [27:0]        mx_q;
  logic [28:0]        z_q;

  logic [43:0]        scaled;
  logic [27:0]        mx;
  logic [28:0]        seed;
  logic [29:0]        t_value;
  logic [29:0]        u_value;
  logic signed [7:0]  exp_value;

  logic [28:0] mul_a;
  logic [31:0] mul_b;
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

  // mitchell seed: 2^-f is taken as 1 - f/2 over the fraction f of the
  // normalized value ("Fast and Low-Power Leading-One Detectors for
  // Energy-Efficient Logarithmic Computing", section 2.2)
  assign seed = 29'h1800_0000 - 29'(mx_q);

  // shared multiplier, one 8-bit digit of b a cycle from the top
  always_ff @(posedge clk) begin
    if (state == MULTIPLY) begin
      if (digit == 2'(DIGITS - 1)) begin
        product <= 58'(mul_a) * 58'(mul_b[31:24]);
      end else begin
        product <= (product << 8) + 58'(mul_a) * 58'(mul_b[31:24]);
      end
    end
  end

  assign t_value = product[56:27];
  assign u_value = 30'h2000_0000 - t_value;

  // result
  // Z ends in (2^27, 2^28] for every normalized input, so it needs no clamp
  // from below and bit 28 alone marks the exact power of two.
  assign exp_value = 8'(shift_q) - 8'(lead_q) + (z_q[28] ? 8'sd106 : 8'sd105);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      step     <= 2'd0;
      digit    <= 2'd0;
      second   <= 1'b0;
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
          state <= SEED;
        end
        SEED: begin
          step   <= 2'd0;
          digit  <= 2'(DIGITS - 1);
          second <= 1'b0;
          state  <= MULTIPLY;
        end
        MULTIPLY: begin
          digit <= digit - 2'd1;
          if (digit == 2'd0) begin
            state <= second ? UPDATE : SUB;
          end
        end
        SUB: begin
          digit  <= 2'(DIGITS - 1);
          second <= 1'b1;
          state  <= MULTIPLY;
        end
        UPDATE: begin
          step   <= step + 2'd1;
          digit  <= 2'(DIGITS - 1);
          second <= 1'b0;
          if (step == 2'(STEPS - 1)) begin
            state <= FINISH;
          end else begin
            state <= MULTIPLY;
          end
        end
        FINISH: begin
          done     <= 1'b1;
          exponent <= exp_value[6:0];
          mantissa <= z_q[28] ? 27'd0 : z_q[26:0];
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

    if (state == SCALE) begin
      mx_q <= mx;
    end

    if (state == SEED) begin
      z_q   <= seed;
      mul_a <= {1'b0, mx_q};
      mul_b <= {3'd0, seed};
    end

    if (state == MULTIPLY) begin
      mul_b <= mul_b << 8;
    end

    if (state == SUB) begin
      mul_a <= z_q;
      mul_b <= {3'd0, u_value[28:0]};
    end

    if (state == UPDATE) begin
      z_q   <= product[56:28];
      mul_a <= {1'b0, mx_q};
      mul_b <= {3'd0, product[56:28]};
    end
  end

endmodule
