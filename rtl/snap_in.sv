module snap_in (
    input  logic        clk,
    input  logic        rst_n,
`ifdef CAPON_LP
    input  logic        scan_en,
`endif
    input  logic [47:0] snap_data,
    input  logic        snap_valid,
    input  logic        snap_sop,
    output logic        snap_ready,
    input  logic        acc_start,
    input  logic [7:0]  win_start,
    input  logic [7:0]  pulses,
    output logic        acc_done,
    output logic        ev_stream_err,
    output logic [15:0] written,
    output logic        acc_en,
    output logic        acc_valid,
    output logic        acc_first,
    output logic [8:0]  acc_addr,
    output logic [24:0] acc_re_0,
    output logic [24:0] acc_im_0,
    output logic [24:0] acc_re_1,
    output logic [24:0] acc_im_1,
    output logic [24:0] acc_re_2,
    output logic [24:0] acc_im_2,
    output logic [24:0] acc_re_3,
    output logic [24:0] acc_im_3
);

    localparam logic [1:0] PHASE_IDLE  = 2'd0;
    localparam logic [1:0] PHASE_SEEK  = 2'd1;
    localparam logic [1:0] PHASE_RUN   = 2'd2;
    localparam logic [1:0] PHASE_DRAIN = 2'd3;

    // Cycles that the lane clocks stay on after the last entry, so that the
    // last write reaches the memories before acc_done.
    localparam logic [2:0] TAIL_CYCLES = 3'd7;

    // channel pair (i, j) of entry e, diagonal pairs first, then the cross
    // terms down the columns of the lower triangle
    function automatic logic [1023:0] pair_table();
        logic [1023:0] pairs;
        int            e;
        pairs = '0;
        for (int m = 0; m < 8; m++) begin
            pairs[m*8 +: 4]     = 4'(2 * m);
            pairs[m*8 + 4 +: 4] = 4'(2 * m + 1);
        end
        e = 8;
        for (int j = 0; j < 15; j++) begin
            for (int i = j + 1; i < 16; i++) begin
                pairs[e*8 +: 4]     = 4'(j);
                pairs[e*8 + 4 +: 4] = 4'(i);
                e = e + 1;
            end
        end
        return pairs;
    endfunction

    localparam logic [1023:0] PAIRS = pair_table();

    // frame state
    logic [1:0] phase;
    logic [7:0] win_first;
    logic [7:0] pulse_total;
    logic [7:0] pulse_count;
    logic [2:0] beat_pos;
    logic [7:0] skip;
    logic [3:0] win_gate;
    logic       win_done;

    // snapshot double buffer
    // Beats fill one buffer, which is copied into the other at the end of the
    // cycle that issues the snapshot's first entry, so the channel selects
    // read only one buffer.
    logic [47:0] fill [8];
    logic        fill_full;
    logic [3:0]  fill_gate;
    logic [23:0] chan [16];

    // entry issue, which acc_valid, acc_addr and acc_first show
    logic       issue;
    logic [4:0] count;
    logic [3:0] issue_gate;
    logic [2:0] tail;

    // beat classification
    logic       take;
    logic       take_sop;
    logic       take_beat;
    logic       in_frame;
    logic       last_pulse;
    logic       window_beat;
    logic [2:0] beat_row;
    logic       gate_complete;
    logic       snapshot_complete;
    logic       end_by_sop;
    logic       end_by_window;

    assign take          = snap_valid & snap_ready;
    assign take_sop      = take & snap_sop;
    assign take_beat     = take & ~snap_sop;
    assign in_frame      = (phase == PHASE_RUN);
    assign last_pulse    = (pulse_count == pulse_total);
    assign gate_complete = take_beat & in_frame & (beat_pos == 3'd7);
    assign beat_row      = snap_sop ? 3'd0 : beat_pos;

    always_comb begin
        window_beat = 1'b0;
        if (take_sop) begin
            window_beat = (phase == PHASE_SEEK || phase == PHASE_RUN) && (win_first == 8'd0) && !(in_frame && !win_done && last_pulse);
        end else if (take_beat) begin
            window_beat = in_frame && (skip == 8'd0) && !win_done;
        end
    end

    assign snapshot_complete = window_beat & ~snap_sop & (beat_pos == 3'd7);
    assign end_by_sop        = take_sop & in_frame & ~win_done & last_pulse;
    assign end_by_window     = snapshot_complete & (win_gate == 4'd15) & last_pulse;

    // entry issue control
    logic       issue_last;
    logic       start;
    logic [3:0] start_gate;
    logic       fill_full_next;
    logic [1:0] phase_next;

    assign issue_last = issue & (count == 5'd31);
    assign start      = (fill_full | snapshot_complete) & (~issue | issue_last) & ~acc_start;
    assign start_gate = fill_full ? fill_gate : win_gate;

    always_comb begin
        fill_full_next = (fill_full | snapshot_complete) & ~start;
        phase_next     = phase;
        if (acc_start) begin
            phase_next     = PHASE_SEEK;
            fill_full_next = 1'b0;
        end else if (phase == PHASE_SEEK && take_sop) begin
            phase_next = PHASE_RUN;
        end else if (end_by_sop || end_by_window) begin
            phase_next = PHASE_DRAIN;
        end else if (phase == PHASE_DRAIN && !issue && !fill_full && tail == 3'd0) begin
            phase_next = PHASE_IDLE;
        end
    end

    // frame sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= PHASE_IDLE;
            win_first     <= 8'd0;
            pulse_total   <= 8'd0;
            pulse_count   <= 8'd0;
            beat_pos      <= 3'd0;
            skip          <= 8'd0;
            win_gate      <= 4'd0;
            win_done      <= 1'b0;
            snap_ready    <= 1'b0;
            ev_stream_err <= 1'b0;
            acc_done      <= 1'b0;
        end else begin
            phase         <= phase_next;
            snap_ready    <= (phase_next == PHASE_SEEK || phase_next == PHASE_RUN) && !fill_full_next;
            ev_stream_err <= take_sop & in_frame & ~win_done & ~acc_start;
            acc_done      <= (phase == PHASE_DRAIN) && (phase_next == PHASE_IDLE);

            if (acc_start) begin
                win_first   <= win_start;
                pulse_total <= pulses;
                pulse_count <= 8'd0;
                win_done    <= 1'b0;
            end else if (take_sop && !end_by_sop) begin
                pulse_count <= pulse_count + 8'd1;
                beat_pos    <= 3'd1;
                skip        <= win_first;
                win_gate    <= 4'd0;
                win_done    <= 1'b0;
            end else if (take_beat && in_frame) begin
                beat_pos <= beat_pos + 3'd1;
                if (gate_complete && skip != 8'd0) begin
                    skip <= skip - 8'd1;
                end
                if (snapshot_complete) begin
                    win_gate <= win_gate + 4'd1;
                    if (win_gate == 4'd15) begin
                        win_done <= 1'b1;
                    end
                end
            end
        end
    end

    // buffer fill
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_full <= 1'b0;
            fill_gate <= 4'd0;
        end else begin
            fill_full <= fill_full_next;
            if (snapshot_complete) begin
                fill_gate <= win_gate;
            end
        end
    end

`ifdef CAPON_LP
    // Low-power revision: the snapshot buffer and the channel copy are clocked only by
    // their load enables (gates that replace load enables), and the operand pipeline
    // below only while the accumulator lanes' clocks run (a power-only enable). Each
    // gate is open in reset and in scan shift.
`ifdef CAPON_LP_OPEN
    localparam bit HOLD_OPEN = 1'b1;
`else
    localparam bit HOLD_OPEN = 1'b0;
`endif
    // the reset term of the two load-enable gates only loads words that nothing reads; the
    // register-by-register proof against design.json's RTL (CAPON_LP_OPEN) leaves it out
    localparam bit RESET_LOADS = !HOLD_OPEN;
    logic fill_clk;
    logic chan_clk;
    logic pipe_clk;

    clock_gate u_fill_gate (
        .clk        (clk),
        .enable     (window_beat | (~rst_n & RESET_LOADS)),
        .test_enable(scan_en),
        .gated_clk  (fill_clk)
    );

    clock_gate u_chan_gate (
        .clk        (clk),
        .enable     ((issue & (count == 5'd0)) | (~rst_n & RESET_LOADS)),
        .test_enable(scan_en),
        .gated_clk  (chan_clk)
    );

    clock_gate u_pipe_gate (
        .clk        (clk),
        .enable     (acc_en | ~rst_n | HOLD_OPEN),
        .test_enable(scan_en),
        .gated_clk  (pipe_clk)
    );

    always_ff @(posedge fill_clk) begin
        for (int r = 0; r < 8; r++) begin
            if (beat_row == 3'(r)) begin
                fill[r] <= snap_data;
            end
        end
    end

    always_ff @(posedge chan_clk) begin
        for (int r = 0; r < 8; r++) begin
            chan[2*r]   <= fill[r][23:0];
            chan[2*r+1] <= fill[r][47:24];
        end
    end
`else
    always_ff @(posedge clk) begin
        for (int r = 0; r < 8; r++) begin
            if (window_beat && beat_row == 3'(r)) begin
                fill[r] <= snap_data;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue && count == 5'd0) begin
            for (int r = 0; r < 8; r++) begin
                chan[2*r]   <= fill[r][23:0];
                chan[2*r+1] <= fill[r][47:24];
            end
        end
    end
`endif

    // entry issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue      <= 1'b0;
            count      <= 5'd0;
            issue_gate <= 4'd0;
            acc_first  <= 1'b0;
            tail       <= 3'd0;
            written    <= 16'd0;
            acc_en     <= 1'b0;
        end else begin
            acc_en <= start | (issue & ~issue_last) | (tail != 3'd0);
            if (acc_start) begin
                issue   <= 1'b0;
                written <= 16'd0;
            end else if (start) begin
                issue               <= 1'b1;
                count               <= 5'd0;
                issue_gate          <= start_gate;
                acc_first           <= ~written[start_gate];
                written[start_gate] <= 1'b1;
            end else if (issue) begin
                issue <= ~issue_last;
                count <= count + 5'd1;
            end
            if (issue) begin
                tail <= TAIL_CYCLES;
            end else if (tail != 3'd0) begin
                tail <= tail - 3'd1;
            end
        end
    end

    assign acc_valid = issue;
    assign acc_addr  = {issue_gate, count};

    // channel select, one cycle after issue
    logic [3:0] sel_i [4];
    logic [3:0] sel_j [4];
    logic       sel_diag;

`ifdef CAPON_LP
    always_ff @(posedge pipe_clk) begin
`else
    always_ff @(posedge clk) begin
`endif
        sel_diag <= (count < 5'd2);
        for (int k = 0; k < 4; k++) begin
            sel_j[k] <= PAIRS[(4*count + k)*8 +: 4];
            sel_i[k] <= PAIRS[(4*count + k)*8 + 4 +: 4];
        end
    end

    logic [23:0] x_i [4];
    logic [23:0] x_j [4];
    logic        opnd_diag;

`ifdef CAPON_LP
    always_ff @(posedge pipe_clk) begin
`else
    always_ff @(posedge clk) begin
`endif
        opnd_diag <= sel_diag;
        for (int k = 0; k < 4; k++) begin
            x_i[k] <= chan[sel_i[k]];
            x_j[k] <= chan[sel_j[k]];
        end
    end

    // products, three cycles after issue
    // A diagonal entry pair (2m+1, 2m) takes I(2m)^2 + Q(2m)^2 in the real word
    // and I(2m+1)^2 + Q(2m+1)^2 in the imaginary word, on the same multipliers.
    logic signed [11:0] op_a1 [4];
    logic signed [11:0] op_a2 [4];
    logic signed [11:0] op_b1 [4];
    logic signed [11:0] op_b2 [4];
    logic signed [11:0] op_c1 [4];
    logic signed [11:0] op_c2 [4];
    logic signed [11:0] op_d1 [4];
    logic signed [12:0] op_d2 [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            op_a1[k] = opnd_diag ? x_j[k][11:0] : x_i[k][11:0];
            op_a2[k] = x_j[k][11:0];
            op_b1[k] = opnd_diag ? x_j[k][23:12] : x_i[k][23:12];
            op_b2[k] = x_j[k][23:12];
            op_c1[k] = x_i[k][23:12];
            op_c2[k] = opnd_diag ? x_i[k][23:12] : x_j[k][11:0];
            op_d1[k] = x_i[k][11:0];
            op_d2[k] = opnd_diag ? 13'(op_d1[k]) : -13'(op_b2[k]);
        end
    end

    logic signed [24:0] sum_re [4];
    logic signed [24:0] sum_im [4];

`ifdef CAPON_LP
    always_ff @(posedge pipe_clk) begin
`else
    always_ff @(posedge clk) begin
`endif
        for (int k = 0; k < 4; k++) begin
            sum_re[k] <= op_a1[k] * op_a2[k] + op_b1[k] * op_b2[k];
            sum_im[k] <= op_c1[k] * op_c2[k] + op_d1[k] * op_d2[k];
        end
    end

    assign acc_re_0 = sum_re[0];
    assign acc_im_0 = sum_im[0];
    assign acc_re_1 = sum_re[1];
    assign acc_im_1 = sum_im[1];
    assign acc_re_2 = sum_re[2];
    assign acc_im_2 = sum_im[2];
    assign acc_re_3 = sum_re[3];
    assign acc_im_3 = sum_im[3];

endmodule
