module snap_in (
    input  logic        clk,
    input  logic        rst_n,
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
    logic [23:0] chan [2][16];
    logic [1:0]  full;
    logic [3:0]  buf_gate [2];
    logic        fill_ptr;
    logic        proc_ptr;

    // entry issue
    logic       busy;
    logic [4:0] count;
    logic       first_held;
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
    logic       active;
    logic [4:0] entry;
    logic [3:0] entry_gate;
    logic       entry_first;
    logic       entry_last;

    assign active      = busy | full[proc_ptr];
    assign entry       = busy ? count : 5'd0;
    assign entry_gate  = buf_gate[proc_ptr];
    assign entry_first = busy ? first_held : ~written[entry_gate];
    assign entry_last  = active & (entry == 5'd31);

    // next buffer state, for the registered ready
    logic [1:0] full_next;
    logic [1:0] phase_next;

    always_comb begin
        full_next = full;
        if (entry_last) begin
            full_next[proc_ptr] = 1'b0;
        end
        if (snapshot_complete) begin
            full_next[fill_ptr] = 1'b1;
        end
        phase_next = phase;
        if (acc_start) begin
            phase_next = PHASE_SEEK;
            full_next  = 2'b00;
        end else if (phase == PHASE_SEEK && take_sop) begin
            phase_next = PHASE_RUN;
        end else if (end_by_sop || end_by_window) begin
            phase_next = PHASE_DRAIN;
        end else if (phase == PHASE_DRAIN && !active && full == 2'b00 && tail == 3'd0) begin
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
            snap_ready    <= (phase_next == PHASE_SEEK || phase_next == PHASE_RUN) && (full_next != 2'b11);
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
            full        <= 2'b00;
            fill_ptr    <= 1'b0;
            proc_ptr    <= 1'b0;
            buf_gate[0] <= 4'd0;
            buf_gate[1] <= 4'd0;
        end else begin
            full <= full_next;
            if (acc_start) begin
                fill_ptr <= 1'b0;
                proc_ptr <= 1'b0;
            end else begin
                if (snapshot_complete) begin
                    fill_ptr           <= ~fill_ptr;
                    buf_gate[fill_ptr] <= win_gate;
                end
                if (entry_last) begin
                    proc_ptr <= ~proc_ptr;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            for (int r = 0; r < 8; r++) begin
                if (window_beat && fill_ptr == 1'(b) && beat_row == 3'(r)) begin
                    chan[b][2*r]   <= snap_data[23:0];
                    chan[b][2*r+1] <= snap_data[47:24];
                end
            end
        end
    end

    // entry issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            count      <= 5'd0;
            first_held <= 1'b0;
            tail       <= 3'd0;
            written    <= 16'd0;
            acc_valid  <= 1'b0;
            acc_first  <= 1'b0;
            acc_addr   <= 9'd0;
            acc_en     <= 1'b0;
        end else begin
            acc_valid <= active & ~acc_start;
            acc_first <= entry_first;
            acc_addr  <= {entry_gate, entry};
            acc_en    <= active | (tail != 3'd0);
            if (acc_start) begin
                busy    <= 1'b0;
                count   <= 5'd0;
                written <= 16'd0;
            end else if (active) begin
                busy  <= ~entry_last;
                count <= entry + 5'd1;
                if (!busy) begin
                    first_held           <= ~written[entry_gate];
                    written[entry_gate]  <= 1'b1;
                end
            end
            if (active) begin
                tail <= TAIL_CYCLES;
            end else if (tail != 3'd0) begin
                tail <= tail - 3'd1;
            end
        end
    end

    // channel select, one cycle after issue
    logic [3:0] sel_i [4];
    logic [3:0] sel_j [4];
    logic       sel_buf;
    logic       sel_diag;

    always_ff @(posedge clk) begin
        sel_buf  <= proc_ptr;
        sel_diag <= (entry < 5'd2);
        for (int k = 0; k < 4; k++) begin
            sel_j[k] <= PAIRS[(4*entry + k)*8 +: 4];
            sel_i[k] <= PAIRS[(4*entry + k)*8 + 4 +: 4];
        end
    end

    logic [23:0] x_i [4];
    logic [23:0] x_j [4];
    logic        opnd_diag;

    always_ff @(posedge clk) begin
        opnd_diag <= sel_diag;
        for (int k = 0; k < 4; k++) begin
            x_i[k] <= chan[sel_buf][sel_i[k]];
            x_j[k] <= chan[sel_buf][sel_j[k]];
        end
    end

    // products
    // A diagonal entry pair (2m+1, 2m) takes I(2m)^2 + Q(2m)^2 in the real word
    // and I(2m+1)^2 + Q(2m+1)^2 in the imaginary word, on the same multipliers.
    logic signed [23:0] prod_a [4];
    logic signed [23:0] prod_b [4];
    logic signed [23:0] prod_c [4];
    logic signed [23:0] prod_d [4];
    logic               prod_diag;

    always_ff @(posedge clk) begin
        prod_diag <= opnd_diag;
        for (int k = 0; k < 4; k++) begin
            prod_a[k] <= $signed(opnd_diag ? x_j[k][11:0] : x_i[k][11:0]) * $signed(x_j[k][11:0]);
            prod_b[k] <= $signed(opnd_diag ? x_j[k][23:12] : x_i[k][23:12]) * $signed(x_j[k][23:12]);
            prod_c[k] <= $signed(opnd_diag ? x_i[k][11:0] : x_i[k][23:12]) * $signed(opnd_diag ? x_i[k][11:0] : x_j[k][11:0]);
            prod_d[k] <= $signed(opnd_diag ? x_i[k][23:12] : x_i[k][11:0]) * $signed(opnd_diag ? x_i[k][23:12] : x_j[k][23:12]);
        end
    end

    // sums to the lanes
    logic signed [24:0] sum_re [4];
    logic signed [24:0] sum_im [4];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            sum_re[k] <= 25'(prod_a[k]) + 25'(prod_b[k]);
            sum_im[k] <= prod_diag ? 25'(prod_c[k]) + 25'(prod_d[k]) : 25'(prod_c[k]) - 25'(prod_d[k]);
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
