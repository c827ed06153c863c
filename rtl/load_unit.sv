module load_unit (
`ifdef CAPON_LP
    // low-power revision: the unit's clock is gated inside, from clk_free
    input  logic        clk_free,
    input  logic        scan_en,
`else
    input  logic        clk,
`endif
    input  logic        rst_n,
    input  logic        ld_start,
    input  logic [3:0]  ld_gate,
    input  logic        ld_start_bank,
    input  logic [15:0] load_f,
    input  logic [15:0] written,
    output logic        rd_en_0,
    output logic        rd_en_1,
    output logic        rd_en_2,
    output logic        rd_en_3,
    output logic [8:0]  rd_addr,
    input  logic [31:0] rd_re_0,
    input  logic [31:0] rd_im_0,
    input  logic [31:0] rd_re_1,
    input  logic [31:0] rd_im_1,
    input  logic [31:0] rd_re_2,
    input  logic [31:0] rd_im_2,
    input  logic [31:0] rd_re_3,
    input  logic [31:0] rd_im_3,
    output logic        ld_valid,
    input  logic        ld_ready,
    output logic        ld_bank,
    output logic        ld_diag,
    output logic [6:0]  ld_index,
    output logic [47:0] ld_data,
    output logic        ld_last,
    output logic [22:0] ld_floor,
    output logic [5:0]  ld_shift,
    output logic        ld_zero
);

`ifdef CAPON_LP
    logic clk;
`endif

    localparam logic [1:0] STATE_IDLE   = 2'd0;
    localparam logic [1:0] STATE_SCAN   = 2'd1;
    localparam logic [1:0] STATE_STREAM = 2'd2;

    // Scan steps. The eight diagonal entries are read at steps 0 to 7, the
    // last one returns at step 12, and the largest diagonal is final after
    // step 14. The exponent and the normalized maximum follow, and the load
    // takes one bit of F a step.
    localparam logic [5:0] STEP_EXPONENT = 6'd15;
    localparam logic [5:0] STEP_TOP      = 6'd16;
    localparam logic [5:0] STEP_LOAD     = 6'd17;
    localparam logic [5:0] STEP_LAST     = 6'd33;

    localparam logic [7:0] ITEMS      = 8'd136;
    localparam int         READ_DELAY = 5;

    // Leading one of a 32-bit word by LOD design III of "Fast and Low-Power
    // Leading-One Detectors for Energy-Efficient Logarithmic Computing",
    // section 3.4, applied at every halving: an OR tree over the upper half
    // gives one bit of the position and selects the half that is searched next.
    function automatic logic [4:0] lead_one(input logic [31:0] value);
        logic [4:0]  position;
        logic [15:0] half16;
        logic [7:0]  half8;
        logic [3:0]  half4;
        position[4] = |value[31:16];
        half16      = position[4] ? value[31:16] : value[15:0];
        position[3] = |half16[15:8];
        half8       = position[3] ? half16[15:8] : half16[7:0];
        position[2] = |half8[7:4];
        half4       = position[2] ? half8[7:4] : half8[3:0];
        position[1] = |half4[3:2];
        position[0] = position[1] ? half4[3] : half4[1];
        return position;
    endfunction

    // v >> (p - 21) for p >= 21, else v << (21 - p)
    function automatic logic [23:0] normalize(input logic [31:0] value, input logic [4:0] exponent);
        logic signed [52:0] wide;
        wide = $signed({value, 21'd0}) >>> exponent;
        return wide[23:0];
    endfunction

    logic [1:0]  state;
    logic [5:0]  step;
    logic [3:0]  gate;
    logic        unwritten;
    logic [15:0] load_held;
    logic [7:0]  issue_count;
    logic [7:0]  out_count;

    // issue
    // An item that reaches the output while ld_ready holds the previous one is
    // dropped, and the reads restart from it. The reads have no side effect,
    // so no queue is needed for the words in flight.
    logic       issue;
    logic       issue_scan;
    logic [6:0] issue_entry;
    logic       issue_word;
    logic       pop;
    logic       rewind;
    logic [7:0] rewind_item;

    assign pop        = ld_valid & ld_ready;
    assign issue_scan = (state == STATE_SCAN) && (step < 6'd8);
    assign issue      = issue_scan || ((state == STATE_STREAM) && (issue_count != ITEMS));

    always_comb begin
        if (state == STATE_SCAN) begin
            issue_entry = {4'd0, step[2:0]};
            issue_word  = 1'b0;
        end else if (issue_count < 8'd16) begin
            issue_entry = {3'd0, issue_count[4:1]};
            issue_word  = issue_count[0];
        end else begin
            issue_entry = 7'(issue_count - 8'd8);
            issue_word  = 1'b0;
        end
    end

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= STATE_IDLE;
            step        <= 6'd0;
            gate        <= 4'd0;
            unwritten   <= 1'b0;
            load_held   <= 16'd0;
            ld_bank     <= 1'b0;
            issue_count <= 8'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (ld_start) begin
                        state     <= STATE_SCAN;
                        step      <= 6'd0;
                        gate      <= ld_gate;
                        unwritten <= ~written[ld_gate];
                        load_held <= load_f;
                        ld_bank   <= ld_start_bank;
                    end
                end
                STATE_SCAN: begin
                    step <= step + 6'd1;
                    if (step == STEP_LAST) begin
                        state       <= STATE_STREAM;
                        issue_count <= 8'd0;
                    end
                end
                default: begin
                    if (rewind) begin
                        issue_count <= rewind_item;
                    end else if (issue) begin
                        issue_count <= issue_count + 8'd1;
                    end
                    if (pop && ld_last) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // lane read requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en_0 <= 1'b0;
            rd_en_1 <= 1'b0;
            rd_en_2 <= 1'b0;
            rd_en_3 <= 1'b0;
            rd_addr <= 9'd0;
        end else begin
            rd_en_0 <= issue & ~unwritten & (issue_entry[1:0] == 2'd0);
            rd_en_1 <= issue & ~unwritten & (issue_entry[1:0] == 2'd1);
            rd_en_2 <= issue & ~unwritten & (issue_entry[1:0] == 2'd2);
            rd_en_3 <= issue & ~unwritten & (issue_entry[1:0] == 2'd3);
            if (issue) begin
                rd_addr <= {gate, issue_entry[6:2]};
            end
        end
    end

    // read return tracking, request register plus the lane latency of four
    logic [READ_DELAY-1:0] ret_valid;
    logic [READ_DELAY-1:0] ret_scan;
    logic [READ_DELAY-1:0] ret_word;
    logic [1:0]            ret_lane [READ_DELAY];
    logic [7:0]            ret_item [READ_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ret_valid <= '0;
        end else begin
            ret_valid <= {ret_valid[READ_DELAY-2:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        ret_scan    <= {ret_scan[READ_DELAY-2:0], issue_scan};
        ret_word    <= {ret_word[READ_DELAY-2:0], issue_word};
        ret_lane[0] <= issue_entry[1:0];
        ret_item[0] <= issue_count;
        for (int n = 1; n < READ_DELAY; n++) begin
            ret_lane[n] <= ret_lane[n-1];
            ret_item[n] <= ret_item[n-1];
        end
    end

    // capture the returning lane
    logic        raw_valid;
    logic        raw_scan;
    logic        raw_word;
    logic [7:0]  raw_item;
    logic [31:0] raw_re;
    logic [31:0] raw_im;
    logic [31:0] lane_re;
    logic [31:0] lane_im;

    always_comb begin
        case (ret_lane[READ_DELAY-1])
            2'd0: begin
                lane_re = rd_re_0;
                lane_im = rd_im_0;
            end
            2'd1: begin
                lane_re = rd_re_1;
                lane_im = rd_im_1;
            end
            2'd2: begin
                lane_re = rd_re_2;
                lane_im = rd_im_2;
            end
            default: begin
                lane_re = rd_re_3;
                lane_im = rd_im_3;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_valid <= 1'b0;
        end else begin
            raw_valid <= ret_valid[READ_DELAY-1];
        end
    end

    always_ff @(posedge clk) begin
        raw_scan <= ret_scan[READ_DELAY-1];
        raw_word <= ret_word[READ_DELAY-1];
        raw_item <= ret_item[READ_DELAY-1];
        raw_re   <= unwritten ? 32'd0 : lane_re;
        raw_im   <= unwritten ? 32'd0 : lane_im;
    end

    // largest diagonal
    logic        cand_valid;
    logic [31:0] candidate;
    logic [31:0] largest;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            candidate  <= 32'd0;
            largest    <= 32'd0;
        end else begin
            cand_valid <= raw_valid & raw_scan;
            candidate  <= (raw_im > raw_re) ? raw_im : raw_re;
            if (state == STATE_IDLE) begin
                largest <= 32'd0;
            end else if (cand_valid && candidate > largest) begin
                largest <= candidate;
            end
        end
    end

    // exponent, normalized maximum and load
    // The load (M * F) >> 16 is formed from the low bit of F up, halving the
    // partial sum at every step, which drops exactly the bits below 2^16.
    logic [4:0]  exponent;
    logic        zero_gate;
    logic [21:0] top;
    logic [22:0] load_sum;
    logic [3:0]  load_bit;

    assign load_bit = 4'(step - STEP_LOAD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent  <= 5'd0;
            zero_gate <= 1'b0;
            top       <= 22'd0;
            ld_floor  <= 23'd0;
            ld_shift  <= 6'd0;
            ld_zero   <= 1'b0;
        end else if (state == STATE_SCAN) begin
            if (step == STEP_EXPONENT) begin
                exponent  <= lead_one(largest);
                zero_gate <= (largest == 32'd0);
            end
            if (step == STEP_TOP) begin
                top      <= zero_gate ? 22'h200000 : 22'(normalize(largest, exponent));
                ld_shift <= zero_gate ? 6'd0 : 6'(exponent) - 6'd21;
                ld_zero  <= zero_gate;
                ld_floor <= 23'd0;
            end
            if (step >= STEP_LOAD && step < STEP_LAST) begin
                ld_floor <= load_sum;
            end
        end
    end

    assign load_sum = 23'((24'(ld_floor) + (load_held[load_bit] ? 24'(top) : 24'd0)) >> 1);

    // normalize and load the diagonal
    logic [23:0] norm_re;
    logic [23:0] norm_im;
    logic [23:0] norm_diag;
    logic        raw_diag;
    logic        out_free;

    assign norm_re     = normalize(raw_re, exponent);
    assign norm_im     = normalize(raw_im, exponent);
    assign norm_diag   = (raw_word ? norm_im : norm_re) + {1'b0, ld_floor};
    assign raw_diag    = (raw_item < 8'd16);
    assign out_free    = !ld_valid || ld_ready;
    assign rewind      = raw_valid && !raw_scan && (raw_item == out_count) && !out_free;
    assign rewind_item = raw_item;

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count <= 8'd0;
            ld_valid  <= 1'b0;
            ld_diag   <= 1'b0;
            ld_index  <= 7'd0;
            ld_last   <= 1'b0;
            ld_data   <= 48'd0;
        end else begin
            if (state == STATE_IDLE) begin
                out_count <= 8'd0;
            end
            if (raw_valid && !raw_scan && raw_item == out_count && out_free) begin
                out_count <= out_count + 8'd1;
                ld_valid  <= 1'b1;
                ld_data   <= raw_diag ? {24'd0, norm_diag} : {norm_im, norm_re};
                ld_diag   <= raw_diag;
                ld_index  <= raw_diag ? raw_item[6:0] : 7'(raw_item - 8'd16);
                ld_last   <= (raw_item == ITEMS - 8'd1);
            end else if (pop) begin
                ld_valid <= 1'b0;
            end
        end
    end

`ifdef CAPON_LP
    // Low-power revision: the whole unit is clocked only from ld_start, one cycle ahead of its
    // first edge, until its state is idle and its read pipeline and output are empty (a
    // power-only enable); open in reset and in scan shift.
`ifdef CAPON_LP_OPEN
    localparam bit HOLD_OPEN = 1'b1;
`else
    localparam bit HOLD_OPEN = 1'b0;
`endif

    clock_gate u_unit_gate (
        .clk        (clk_free),
        .enable     (ld_start | (state != STATE_IDLE) | (|ret_valid) | raw_valid | cand_valid | ld_valid
                     | ~rst_n | HOLD_OPEN),
        .test_enable(scan_en),
        .gated_clk  (clk)
    );
`endif

endmodule
