module solve_lane
  import capon_sched_pkg::*;
#(
  parameter int LANE  = 0,
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sb_run,
  input  logic [7:0]  sb_slot,
  input  logic        sb_early_ok,
  input  logic        sb_late_ok,
  input  logic        sb_par,
  input  logic [7:0]  sb_base,
  input  logic [3:0]  sb_gate,
  input  logic [5:0]  sb_shift,
  input  logic        sb_gflag,
  input  logic [47:0] sb_fac,
  input  logic [63:0] sb_stv,

  output logic        sb_run_out,
  output logic [7:0]  sb_slot_out,
  output logic        sb_early_ok_out,
  output logic        sb_late_ok_out,
  output logic        sb_par_out,
  output logic [7:0]  sb_base_out,
  output logic [3:0]  sb_gate_out,
  output logic [5:0]  sb_shift_out,
  output logic        sb_gflag_out,
  output logic [47:0] sb_fac_out,
  output logic [63:0] sb_stv_out,

  input  logic        res_valid_in,
  input  logic [47:0] res_data_in,
  output logic        res_valid_out,
  output logic [47:0] res_data_out
);

  localparam int SIZE   = 16;
  localparam int PIXELS = 256;
  localparam int WORDS  = 8;

  localparam logic signed [39:0] STATE_MAX = 40'sd134217727;
  localparam logic signed [39:0] STATE_MIN = -40'sd134217728;

  logic gated_clk;
  logic gate_enable;

`ifdef CAPON_LP
  // Low-power revision: power-only enables. The slot bus and the factor and steering
  // buses pass a lane only while a slot runs on them, the result chain only while a
  // result passes or waits, and the squarer's operands and product hold except in the
  // two cycles of each squared norm, behind the lane's own gate. Each gate is open in reset and in scan
  // shift.
`ifdef CAPON_LP_OPEN
  localparam bit HOLD_OPEN = 1'b1;
`else
  localparam bit HOLD_OPEN = 1'b0;
`endif
  logic bus_clk;
  logic chain_clk;

  clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (sb_run | sb_run_out | ~rst_n | HOLD_OPEN),
    .test_enable(scan_en),
    .gated_clk  (bus_clk)
  );
`endif

  // slot bus registers
`ifdef CAPON_LP
  always_ff @(posedge bus_clk or negedge rst_n) begin
`else
  always_ff @(posedge clk or negedge rst_n) begin
`endif
    if (!rst_n) begin
      sb_run_out      <= 1'b0;
      sb_slot_out     <= 8'd0;
      sb_early_ok_out <= 1'b0;
      sb_late_ok_out  <= 1'b0;
      sb_par_out      <= 1'b0;
      sb_base_out     <= 8'd0;
      sb_gate_out     <= 4'd0;
      sb_shift_out    <= 6'd0;
      sb_gflag_out    <= 1'b0;
    end else begin
      sb_run_out      <= sb_run;
      sb_slot_out     <= sb_slot;
      sb_early_ok_out <= sb_early_ok;
      sb_late_ok_out  <= sb_late_ok;
      sb_par_out      <= sb_par;
      sb_base_out     <= sb_base;
      sb_gate_out     <= sb_gate;
      sb_shift_out    <= sb_shift;
      sb_gflag_out    <= sb_gflag;
    end
  end

`ifdef CAPON_LP
  always_ff @(posedge bus_clk) begin
`else
  always_ff @(posedge clk) begin
`endif
    sb_fac_out <= sb_fac;
    sb_stv_out <= sb_stv;
  end

  // generation descriptors, one per bank
  logic       lane_ok;
  logic       slot_zero;
  logic [1:0] gen_lane_ok;
  logic [7:0] gen_pixel [2];
  logic [3:0] gen_gate  [2];
  logic [5:0] gen_shift [2];
  logic [1:0] gen_gflag;

  assign lane_ok   = ({1'b0, sb_base_out} + 9'(LANE)) < 9'(PIXELS);
  assign slot_zero = sb_run_out & (sb_slot_out == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_lane_ok <= 2'b00;
      gen_gflag <= 2'b00;
      for (int b = 0; b < 2; b++) begin
        gen_pixel[b] <= 8'd0;
        gen_gate[b]  <= 4'd0;
        gen_shift[b] <= 6'd0;
      end
    end else if (slot_zero) begin
      gen_lane_ok[sb_par_out] <= lane_ok;
      gen_gflag[sb_par_out] <= sb_gflag_out;
      gen_pixel[sb_par_out] <= sb_base_out + 8'(LANE);
      gen_gate[sb_par_out]  <= sb_gate_out;
      gen_shift[sb_par_out] <= sb_shift_out;
    end
  end

  // slot decode
  logic       op_rsq;
  logic [3:0] op_row;
  logic [3:0] op_col;
  logic       op_late;
  logic       op_first;
  logic       op_bank;
  logic       op_valid;

  assign op_rsq   = SLOT_RSQ[sb_slot_out];
  assign op_row   = SLOT_I[sb_slot_out];
  assign op_col   = SLOT_J[sb_slot_out];
  assign op_late  = SLOT_LATE[sb_slot_out];
  assign op_first = SLOT_FIRST[sb_slot_out];
  assign op_bank  = op_late ? ~sb_par_out : sb_par_out;

  always_comb begin
    if (op_late) begin
      op_valid = sb_run_out & sb_late_ok_out & gen_lane_ok[~sb_par_out];
    end else begin
      op_valid = sb_run_out & sb_early_ok_out & lane_ok;
    end
  end

  // steering hold registers
  // Each word is captured a few slots before its two first uses, and even
  // words alternate with odd ones between the two registers.
  logic [1:0][63:0] hold;
  logic             capture;
  logic [WORDS-1:0] capture_word;
  logic [1:0]       capture_hold;

  always_comb begin
    capture_hold = 2'b00;
    for (int w = 0; w < WORDS; w++) begin
      capture_word[w] = sb_run_out & (sb_slot_out == 8'(STEER_SLOT[w] + LANE));
      capture_hold[w % 2] = capture_hold[w % 2] | capture_word[w];
    end
  end

  assign capture = |capture_hold;

  // Each register is a named flop group of its own, since registers on
  // different gated clocks in one array would be read as a memory.
  for (genvar h = 0; h < 2; h++) begin : g_hold
    logic        hold_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (capture_hold[h]),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      value <= sb_stv_out;
    end

    assign hold[h] = value;
  end

  // register file read
  // Entries that both generations in flight hold at once have a second
  // register for bank 1; all others are shared by the two banks. The read
  // side spans every 5-bit register number, the ones past REGS tied to zero,
  // so that no read can pass the end of the file.
  localparam int FILE = 32;

  logic signed [27:0] file_re [FILE];
  logic signed [27:0] file_im [FILE];
  logic [4:0]         reg_col;
  logic [4:0]         reg_row;

  assign reg_col = op_bank ? ENTRY_SECOND[op_col] : 5'(op_col);
  assign reg_row = op_bank ? ENTRY_SECOND[op_row] : 5'(op_row);

  logic [31:0]        staged;
  logic signed [27:0] staged_re;
  logic signed [27:0] staged_im;
  logic signed [27:0] x_re;
  logic signed [27:0] x_im;
  logic signed [27:0] c_re;
  logic signed [27:0] c_im;
  logic signed [24:0] f_re;
  logic signed [24:0] f_im;

  assign staged    = op_row[0] ? hold[op_row[1]][63:32] : hold[op_row[1]][31:0];
  assign staged_re = 28'(signed'(staged[15:0]));
  assign staged_im = 28'(signed'(staged[31:16]));

  always_comb begin
    if (op_rsq && op_first) begin
      x_re = staged_re;
      x_im = staged_im;
    end else begin
      x_re = file_re[reg_col];
      x_im = file_im[reg_col];
    end

    if (op_first) begin
      c_re = staged_re;
      c_im = staged_im;
    end else begin
      c_re = file_re[reg_row];
      c_im = file_im[reg_row];
    end

    if (op_rsq) begin
      f_re = {1'b0, sb_fac_out[23:0]};
      f_im = 25'sd0;
    end else begin
      f_re = 25'(signed'(sb_fac_out[23:0]));
      f_im = 25'(signed'(sb_fac_out[47:24]));
    end
  end

  // operand stage
  // The complex product takes three real products: re = P1 - P2 and
  // im = P3 - P1 - P2 with P3 = (a_re + a_im)(b_re + b_im). Every sum is
  // exact, so the result is the same as from four products.
  logic               v1;
  logic               v2;
  logic               v3;
  logic signed [27:0] a1_re;
  logic signed [27:0] a1_im;
  logic signed [28:0] a1_sum;
  logic signed [24:0] b1_re;
  logic signed [24:0] b1_im;
  logic signed [25:0] b1_sum;
  logic signed [27:0] c1_re;
  logic signed [27:0] c1_im;
  logic               rsq1;
  logic               bank1;
  logic [4:0]         reg1;
  logic               head1;
  logic               tail1;

  always_ff @(posedge gated_clk) begin
    a1_re  <= x_re;
    a1_im  <= x_im;
    a1_sum <= 29'(x_re) + 29'(x_im);
    b1_re  <= f_re;
    b1_im  <= f_im;
    b1_sum <= 26'(f_re) + 26'(f_im);
    c1_re  <= c_re;
    c1_im  <= c_im;
    rsq1   <= op_rsq;
    bank1  <= op_bank;
    reg1   <= reg_row;
    head1  <= op_rsq & (op_col == 4'd0);
    tail1  <= op_rsq & (op_col == 4'(SIZE - 1));
  end

  // products
  logic signed [52:0] prod_rr;
  logic signed [52:0] prod_ii;
  logic signed [54:0] prod_sum;
  logic signed [27:0] c2_re;
  logic signed [27:0] c2_im;
  logic               rsq2;
  logic               bank2;
  logic [4:0]         reg2;
  logic               head2;
  logic               tail2;

  always_ff @(posedge gated_clk) begin
    prod_rr  <= a1_re * b1_re;
    prod_ii  <= a1_im * b1_im;
    prod_sum <= a1_sum * b1_sum;
    c2_re    <= c1_re;
    c2_im    <= c1_im;
    rsq2     <= rsq1;
    bank2    <= bank1;
    reg2     <= reg1;
    head2    <= head1;
    tail2    <= tail1;
  end

  // complex sum, subtract and shift
  // A mac computes b - ((P1 - P2) >> 22) as ((b << 22) + 2^22 - 1 - P1 + P2) >> 22,
  // which is equal and lets one adder tree take the subtraction. Negated
  // products are inverted here and their ones are added as constants.
  logic [57:0]        negate;
  logic signed [57:0] base_re;
  logic signed [57:0] base_im;
  logic signed [57:0] sum_re;
  logic signed [57:0] sum_im;
  logic signed [39:0] t3_re;
  logic signed [39:0] t3_im;
  logic               rsq3;
  logic               bank3;
  logic [4:0]         reg3;
  logic               head3;
  logic               tail3;

  assign negate  = {58{~rsq2}};
  assign base_re = rsq2 ? 58'sd1 : {8'(c2_re >>> 27), c2_re, 22'h3F_FFFF} + 58'sd1;
  assign base_im = rsq2 ? 58'sd2 : {8'(c2_im >>> 27), c2_im, 22'h3F_FFFF} + 58'sd1;
  assign sum_re  = base_re + (58'(prod_rr) ^ negate) + (58'(prod_ii) ^ ~negate);
  assign sum_im  = base_im + (58'(prod_sum) ^ negate) + (58'(prod_rr) ^ ~negate) + (58'(prod_ii) ^ ~negate);

  always_ff @(posedge gated_clk) begin
    if (rsq2) begin
      t3_re <= 40'(sum_re >>> 15);
      t3_im <= 40'(sum_im >>> 15);
    end else begin
      t3_re <= 40'(sum_re >>> 22);
      t3_im <= 40'(sum_im >>> 22);
    end
    rsq3  <= rsq2;
    bank3 <= bank2;
    reg3  <= reg2;
    head3 <= head2;
    tail3 <= tail2;
  end

  // saturate and write back
  function automatic logic signed [27:0] saturate(input logic signed [39:0] value);
    if (value > STATE_MAX) begin
      return 28'sh7FF_FFFF;
    end
    if (value < STATE_MIN) begin
      return -28'sh800_0000;
    end
    return value[27:0];
  endfunction

  logic signed [27:0] w_re;
  logic signed [27:0] w_im;

  assign w_re = saturate(t3_re);
  assign w_im = saturate(t3_im);

  for (genvar r = 0; r < REGS; r++) begin : g_entry
    logic               entry_clk;
    logic signed [27:0] entry_re;
    logic signed [27:0] entry_im;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (v3 && reg3 == 5'(r)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_re <= w_re;
      entry_im <= w_im;
    end

    assign file_re[r] = entry_re;
    assign file_im[r] = entry_im;
  end

  for (genvar r = REGS; r < FILE; r++) begin : g_spare
    assign file_re[r] = 28'sd0;
    assign file_im[r] = 28'sd0;
  end

  // squared norm
  // One squarer takes the real part in the cycle after the rsq result and
  // the imaginary part in the next, which the schedule allows because rsq
  // slots are at least two apart.
  logic               n1;
  logic               n2;
  logic               n3;
  logic signed [27:0] held_im;
  logic signed [27:0] square_in;
  logic [2:0]         flags1;
  logic [2:0]         flags2;
  logic [2:0]         flags3;

`ifdef CAPON_LP
  logic operand_clk;
  logic square_clk;

  clock_gate u_operand_gate (
    .clk        (gated_clk),
    .enable     ((v3 & rsq3) | n1 | ~rst_n | HOLD_OPEN),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  clock_gate u_square_gate (
    .clk        (gated_clk),
    .enable     (n1 | n2 | ~rst_n | HOLD_OPEN),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (n1) begin
      square_in <= held_im;
    end else begin
      square_in <= w_re;
    end
    held_im <= w_im;
  end

  always_ff @(posedge gated_clk) begin
`else
  always_ff @(posedge gated_clk) begin
    if (n1) begin
      square_in <= held_im;
    end else begin
      square_in <= w_re;
    end
    held_im <= w_im;
`endif
    if (v3 && rsq3) begin
      flags1 <= {bank3, head3, tail3};
    end
    flags2 <= flags1;
    flags3 <= flags2;
  end

  logic [54:0] square;

`ifdef CAPON_LP
  always_ff @(posedge square_clk) begin
`else
  always_ff @(posedge gated_clk) begin
`endif
    square <= 55'(56'(square_in) * 56'(square_in));
  end

  // Each result adds (re^2 + im^2) >> 10. The real square is added first,
  // shifted, and the carry out of the two dropped low parts is added with the
  // imaginary square, which gives the same sum.
  logic        norm_bank;
  logic        norm_head;
  logic        norm_tail;
  logic [9:0]  low_re;
  logic [10:0] low_sum;
  logic        low_carry;

  assign {norm_bank, norm_head, norm_tail} = n3 ? flags3 : flags2;
  assign low_sum   = {1'b0, low_re} + {1'b0, square[9:0]};
  assign low_carry = n3 & low_sum[10];

  always_ff @(posedge gated_clk) begin
    if (n2) begin
      low_re <= square[9:0];
    end
  end

  // A valid factor keeps the squared norm below 2^42, so the 44-bit sum
  // needs no clip.
  logic [43:0] norm_acc [2];
  logic [43:0] norm_base;
  logic [43:0] norm_next;

  assign norm_base = (n2 && norm_head) ? 44'd0 : norm_acc[norm_bank];
  assign norm_next = norm_base + square[53:10] + {43'd0, low_carry};

  always_ff @(posedge gated_clk) begin
    if (n2 || n3) begin
      norm_acc[norm_bank] <= norm_next;
    end
  end

  // brightness
  logic        recip_start;
  logic        recip_busy;
  logic        recip_done;
  logic [6:0]  recip_exponent;
  logic [26:0] recip_mantissa;
  logic        zero_norm;
  logic [43:0] recip_norm;

  assign recip_start = n3 & norm_tail;
  assign zero_norm   = (norm_next == 44'd0);
  assign recip_norm  = zero_norm ? 44'd1 : norm_next;

  recip_unit u_recip (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .start   (recip_start),
    .norm    (recip_norm),
    .shift   (gen_shift[norm_bank]),
    .busy    (recip_busy),
    .done    (recip_done),
    .exponent(recip_exponent),
    .mantissa(recip_mantissa)
  );

  logic [3:0] out_gate;
  logic [7:0] out_pixel;
  logic       out_gflag;
  logic       out_zero;

  always_ff @(posedge gated_clk) begin
    if (recip_start) begin
      out_gate  <= gen_gate[norm_bank];
      out_pixel <= gen_pixel[norm_bank];
      out_gflag <= gen_gflag[norm_bank];
      out_zero  <= zero_norm;
    end
  end

  // result chain
  // The reciprocal's outputs and the descriptor copy hold the result until
  // the next generation's reciprocal ends, long after it has left the lane.
  logic        pending;
  logic [47:0] pending_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (recip_done) begin
      pending <= 1'b1;
    end else if (!res_valid_in) begin
      pending <= 1'b0;
    end
  end

  assign pending_data = {out_gate, out_pixel, out_gflag, out_zero, recip_exponent, recip_mantissa};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_out <= 1'b0;
    end else begin
      res_valid_out <= res_valid_in | pending;
    end
  end

`ifdef CAPON_LP
  clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (res_valid_in | pending | ~rst_n | HOLD_OPEN),
    .test_enable(scan_en),
    .gated_clk  (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
`else
  always_ff @(posedge clk) begin
`endif
    if (res_valid_in) begin
      res_data_out <= res_data_in;
    end else begin
      res_data_out <= pending_data;
    end
  end

  // pipeline valids and clock enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      n1 <= 1'b0;
      n2 <= 1'b0;
      n3 <= 1'b0;
    end else begin
      v1 <= op_valid;
      v2 <= v1;
      v3 <= v2;
      n1 <= v3 & rsq3;
      n2 <= n1;
      n3 <= n2;
    end
  end

  assign gate_enable = op_valid | capture | v1 | v2 | v3 | n1 | n2 | n3
                     | recip_busy | recip_done | pending;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_comb begin
    assert (LANE < LANES);
  end

endmodule
