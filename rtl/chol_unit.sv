module chol_unit
    import capon_sched_pkg::*;
(
`ifdef CAPON_LP
    // low-power revision: the engine's clock is gated inside, from clk_free, which the factor
    // memories, the lanes' read path and the hand-over keep
    input  logic        clk_free,
    input  logic        scan_en,
`else
    input  logic        clk,
`endif
    input  logic        rst_n,

    input  logic        ld_valid,
    input  logic        ld_bank,
    input  logic        ld_diag,
    input  logic [6:0]  ld_index,
    input  logic [47:0] ld_data,
    input  logic        ld_last,
    input  logic [22:0] ld_floor,
    input  logic [5:0]  ld_shift,
    input  logic        ld_zero,
    output logic        ld_ready,

    output logic [1:0]  fac_ready,
    output logic [5:0]  fac_shift0,
    output logic [5:0]  fac_shift1,
    output logic        fac_flag0,
    output logic        fac_flag1,
    input  logic [1:0]  fac_free,
    output logic        ev_clamp,
    output logic        ev_zero,

    input  logic        fac_rd_en,
    input  logic        fac_rd_bank,
    input  logic [7:0]  fac_rd_addr,
    output logic [47:0] fac_rd_data
);

`ifdef CAPON_LP
    logic clk;
`endif

    localparam logic [7:0] CROSS_BASE = 8'd136;

    localparam logic [1:0] JOB_DIAG = 2'd0;
    localparam logic [1:0] JOB_TAIL = 2'd1;
    localparam logic [1:0] JOB_HEAD = 2'd2;

    localparam logic [2:0] OP_NONE = 3'd0;
    localparam logic [2:0] OP_INIT = 3'd1;
    localparam logic [2:0] OP_ROW  = 3'd2;
    localparam logic [2:0] OP_PIV  = 3'd3;
    localparam logic [2:0] OP_SQ   = 3'd4;

    // first cross index of each column
    localparam logic [6:0] COLUMN_BASE [16] = '{
        7'd0, 7'd15, 7'd29, 7'd42, 7'd54, 7'd65, 7'd75, 7'd84,
        7'd92, 7'd99, 7'd105, 7'd110, 7'd114, 7'd117, 7'd119, 7'd120
    };

    logic accept;
    logic running;
    logic done;
    logic work_bank;

    assign accept = ld_valid & ld_ready;

    // gate parameters
    logic [22:0] floor_q;
    logic [5:0]  shift_q;
    logic        zero_q;

    always_ff @(posedge clk) begin
        if (accept) begin
            floor_q <= ld_floor;
            shift_q <= ld_shift;
            zero_q  <= ld_zero;
        end
    end

    // job sequence
    // Step c runs the diagonal of column c, then the rows c+1 to 15 of column
    // c-1, then row c+1 of column c (the head). The head gives the last term
    // of the next diagonal, and the tail rows fill the reciprocal square root's
    // latency. A row job reads its loaded word, then L(i,k) and L(j,k) for
    // every k below j; a diagonal job reads its loaded word and L(j,k).
    logic [3:0] step;
    logic [1:0] job;
    logic [3:0] row;
    logic [3:0] k;
    logic       pivot_next;
    logic       started;
    logic       parity;
    logic       finished;
    logic [3:0] column;

    assign column = (job == JOB_TAIL) ? step - 4'd1 : step;

    // operation tags along the pipeline, and the job of each init up to stage 4
    logic [2:0] tag_op     [1:8];
    logic       tag_parity [1:8];
    logic       tag_last   [1:8];
    logic [3:0] tag_row    [1:4];
    logic [3:0] tag_column [1:4];

    // accumulator pair state
    logic       acc_busy   [2];
    logic       acc_final  [2];
    logic [3:0] acc_row    [2];
    logic [3:0] acc_column [2];
    logic       newest;

    // scale pipeline: decision in stage 4, products in 5, write in 6
    logic       scale_now;
    logic       scale_parity;
    logic       scale_valid [5:6];
    logic [3:0] scale_row   [5:6];
    logic [3:0] scale_column [5:6];

    logic        root_fresh;
    logic        root_write;
    logic [4:0]  root_count;
    logic [23:0] rsqrt_value;
    logic        rsqrt_valid;
    logic        rsqrt_clamp;

    // next operation of the job
    logic [2:0] op;
    logic       op_last;
    logic [3:0] read_row;
    logic       init_free;
    logic       hazard;
    logic       port_write;
    logic       issue;

    always_comb begin
        op       = OP_NONE;
        op_last  = 1'b0;
        read_row = row;
        if (running && !finished) begin
            if (!started) begin
                op      = OP_INIT;
                op_last = (column == 4'd0);
            end else if (job == JOB_DIAG) begin
                op       = OP_SQ;
                op_last  = (k == step - 4'd1);
                read_row = step;
            end else if (pivot_next) begin
                op       = OP_PIV;
                op_last  = (k == column - 4'd1);
                read_row = column;
            end else begin
                op = OP_ROW;
            end
        end
    end

    // An init may be issued while its accumulator still holds the sum of two
    // jobs back, when that sum is final by the init's own stage 4, whose free
    // multiplier slot then scales it.
    logic init_pending;
    logic sum_soon;
    logic sum_scalable;

    always_comb begin
        init_pending = 1'b0;
        for (int stage = 1; stage <= 4; stage++) begin
            if (tag_op[stage] == OP_INIT && tag_parity[stage] == parity) init_pending = 1'b1;
        end
        sum_soon = acc_final[parity];
        for (int stage = 4; stage <= 8; stage++) begin
            if (tag_op[stage] != OP_NONE && tag_last[stage] && tag_parity[stage] == parity) sum_soon = 1'b1;
        end
        sum_scalable = (acc_row[parity] != acc_column[parity] + 4'd1) || root_fresh;
        init_free    = !init_pending && (!acc_busy[parity] || (sum_soon && sum_scalable));
    end

    // A read of L(r,k) waits while that word is still an unscaled sum or its
    // write is on the way. A row read is issued only together with its pivot
    // read in the next cycle, which the stage 4 operands need back to back, so
    // both are checked before the row read and no write may come between.
    function automatic logic same(input logic [3:0] a_row, input logic [3:0] a_column,
                                  input logic [3:0] b_row, input logic [3:0] b_column);
        return a_row == b_row && a_column == b_column;
    endfunction

    logic diag_pending;
    logic row_pending;
    logic pivot_pending;

    always_comb begin
        diag_pending  = 1'b0;
        row_pending   = 1'b0;
        pivot_pending = 1'b0;
        for (int p = 0; p < 2; p++) begin
            if (acc_busy[p]) begin
                diag_pending  = diag_pending  | same(acc_row[p], acc_column[p], step, k);
                row_pending   = row_pending   | same(acc_row[p], acc_column[p], row, k);
                pivot_pending = pivot_pending | same(acc_row[p], acc_column[p], column, k);
            end
        end
        for (int stage = 1; stage <= 4; stage++) begin
            if (tag_op[stage] == OP_INIT) begin
                diag_pending  = diag_pending  | same(tag_row[stage], tag_column[stage], step, k);
                row_pending   = row_pending   | same(tag_row[stage], tag_column[stage], row, k);
                pivot_pending = pivot_pending | same(tag_row[stage], tag_column[stage], column, k);
            end
        end
        if (scale_valid[5]) begin
            diag_pending  = diag_pending  | same(scale_row[5], scale_column[5], step, k);
            row_pending   = row_pending   | same(scale_row[5], scale_column[5], row, k);
            pivot_pending = pivot_pending | same(scale_row[5], scale_column[5], column, k);
        end
    end

    logic root_take;

    always_comb begin
        case (op)
            OP_SQ:   hazard = diag_pending;
            OP_ROW:  hazard = row_pending || pivot_pending || scale_valid[5];
            default: hazard = 1'b0;
        endcase
    end

    assign root_take  = root_write && !scale_valid[6] && !pivot_next;
    assign port_write = scale_valid[6] || root_take;
    assign issue      = (op != OP_NONE) && !port_write && ((op == OP_INIT) ? init_free : !hazard);

    // sequence and load hand-shake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            work_bank  <= 1'b0;
            step       <= 4'd0;
            job        <= JOB_DIAG;
            row        <= 4'd0;
            k          <= 4'd0;
            pivot_next <= 1'b0;
            started    <= 1'b0;
            parity     <= 1'b0;
            finished   <= 1'b0;
`ifndef CAPON_LP
            ld_ready   <= 1'b0;
`endif
        end else begin
`ifndef CAPON_LP
            ld_ready <= (!running && !(accept && ld_last)) || done;
`endif

            if (!running) begin
                if (accept && ld_last) begin
                    running    <= 1'b1;
                    work_bank  <= ld_bank;
                    step       <= 4'd0;
                    job        <= JOB_DIAG;
                    row        <= 4'd0;
                    k          <= 4'd0;
                    pivot_next <= 1'b0;
                    started    <= 1'b0;
                    parity     <= 1'b0;
                    finished   <= 1'b0;
                end
            end else if (done) begin
                running <= 1'b0;
            end else if (issue) begin
                if (op == OP_INIT) begin
                    started    <= 1'b1;
                    k          <= 4'd0;
                    pivot_next <= 1'b0;
                end else if (op == OP_ROW) begin
                    pivot_next <= 1'b1;
                end else begin
                    pivot_next <= 1'b0;
                    k          <= k + 4'd1;
                end

                if (op_last) begin
                    started <= 1'b0;
                    parity  <= !parity;
                    case (job)
                        JOB_DIAG: begin
                            if (step == 4'd15) begin
                                finished <= 1'b1;
                            end else if (step == 4'd0) begin
                                job <= JOB_HEAD;
                                row <= 4'd1;
                            end else begin
                                job <= JOB_TAIL;
                                row <= step + 4'd1;
                            end
                        end
                        JOB_TAIL: begin
                            if (row == 4'd15) begin
                                job <= JOB_HEAD;
                                row <= step + 4'd1;
                            end else begin
                                row <= row + 4'd1;
                            end
                        end
                        default: begin
                            job  <= JOB_DIAG;
                            step <= step + 4'd1;
                            row  <= step + 4'd1;
                        end
                    endcase
                end
            end
        end
    end

`ifdef CAPON_LP
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            ld_ready <= 1'b0;
        end else begin
            ld_ready <= (!running && !(accept && ld_last)) || done;
        end
    end

`endif
    // engine access to the bank being loaded or factored
    logic        engine_en;
    logic        engine_wr;
    logic        engine_bank;
    logic [7:0]  engine_addr;
    logic [47:0] engine_wdata;
    logic [47:0] scaled;
    logic [3:0]  slot_row;
    logic [3:0]  slot_column;
    logic [7:0]  slot_l;
    logic [3:0]  slot_index;
    logic [7:0]  slot_r;
    logic [6:0]  cross_index;

    assign cross_index = COLUMN_BASE[column] + 7'(row) - 7'(column) - 7'd1;

    always_comb begin
        slot_row    = read_row;
        slot_column = k;
        slot_index  = step;
        if (!running) begin
            slot_index = ld_index[3:0];
        end else if (scale_valid[6]) begin
            slot_row    = scale_row[6];
            slot_column = scale_column[6];
        end else if (root_take) begin
            slot_index = root_count[3:0];
        end
    end

    assign slot_l = FAC_SLOT_L[slot_row][slot_column];
    assign slot_r = FAC_SLOT_R[slot_index];

    always_comb begin
        engine_en    = 1'b0;
        engine_wr    = 1'b0;
        engine_bank  = work_bank;
        engine_addr  = slot_l;
        engine_wdata = {24'd0, rsqrt_value};
        if (!running) begin
            engine_en    = accept;
            engine_wr    = 1'b1;
            engine_bank  = ld_bank;
            engine_addr  = ld_diag ? slot_r : CROSS_BASE + 8'(ld_index);
            engine_wdata = ld_data;
        end else if (scale_valid[6]) begin
            engine_en    = 1'b1;
            engine_wr    = 1'b1;
            engine_wdata = scaled;
        end else if (root_take) begin
            engine_en   = 1'b1;
            engine_wr   = 1'b1;
            engine_addr = slot_r;
        end else begin
            engine_en = issue;
            if (op == OP_INIT) begin
                engine_addr = (job == JOB_DIAG) ? slot_r : CROSS_BASE + 8'(cross_index);
            end
        end
    end

    // factor memories
    // The sequencer keeps the lanes on the other bank. Were a lane read to meet
    // the unit's own access on one bank, the unit's access would take the port.
    logic [47:0] bank_rdata [2];
    logic        lane_bank_q [1:3];

    for (genvar bank = 0; bank < 2; bank++) begin : memory
        logic       engine_here;
        logic       lane_here;
        logic       mem_en;
        logic [7:0] mem_addr;

        assign engine_here = engine_en && (engine_bank == 1'(bank));
        assign lane_here   = fac_rd_en && (fac_rd_bank == 1'(bank));
        assign mem_en      = engine_here || lane_here;
        assign mem_addr    = engine_here ? engine_addr : fac_rd_addr;

        sram_1p_256x48 u_sram (
`ifdef CAPON_LP
            .clk     (clk_free),
`else
            .clk     (clk),
`endif
            .rst_n   (rst_n),
            .en      (mem_en),
            .wr      (engine_here && engine_wr),
            .addr    (mem_addr),
            .wr_data (engine_wdata),
            .rd_data (bank_rdata[bank])
        );
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(engine_en && fac_rd_en && engine_bank == fac_rd_bank))
                else $error("chol_unit: lane read and own access on bank %0d", engine_bank);
        end
    end

    // lane read data, three cycles after the request
`ifdef CAPON_LP
    always_ff @(posedge clk_free) begin
`else
    always_ff @(posedge clk) begin
`endif
        lane_bank_q[1] <= fac_rd_bank;
        lane_bank_q[2] <= lane_bank_q[1];
        lane_bank_q[3] <= lane_bank_q[2];
    end

    assign fac_rd_data = bank_rdata[lane_bank_q[3]];

    // tags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 8; stage++) begin
                tag_op[stage] <= OP_NONE;
            end
        end else begin
            tag_op[1] <= issue ? op : OP_NONE;
            for (int stage = 2; stage <= 8; stage++) begin
                tag_op[stage] <= tag_op[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        tag_parity[1] <= parity;
        tag_last[1]   <= op_last;
        tag_row[1]    <= (job == JOB_DIAG) ? step : row;
        tag_column[1] <= column;
        for (int stage = 2; stage <= 8; stage++) begin
            tag_parity[stage] <= tag_parity[stage-1];
            tag_last[stage]   <= tag_last[stage-1];
        end
        for (int stage = 2; stage <= 4; stage++) begin
            tag_row[stage]    <= tag_row[stage-1];
            tag_column[stage] <= tag_column[stage-1];
        end
    end

    // operands
    // Stage 3 takes the read word. In stage 4 a row word moves to A with its
    // pivot word, read one cycle later, in B. A row product takes two cycles:
    // re = ar br + ai bi first, then A turns to (ai, -ar) for
    // im = ai br - ar bi. A diagonal word is its own second operand.
    logic [47:0]        word;
    logic [47:0]        staged;
    logic signed [27:0] a_first;
    logic signed [27:0] a_second;
    logic signed [24:0] b_first;
    logic signed [24:0] b_second;
    logic [27:0]        acc_re [2];
    logic [27:0]        acc_im [2];

    assign word = bank_rdata[work_bank];

    always_ff @(posedge clk) begin
        if (tag_op[3] == OP_INIT || tag_op[3] == OP_ROW || tag_op[3] == OP_SQ) begin
            staged <= word;
        end
    end

    // sums
    // A scale takes a free multiplier slot: stage 4 holds an init or no
    // operation. The older of the two sums goes first, and a head waits for a
    // fresh reciprocal square root, which then becomes the column's root.
    logic        older;
    logic        older_ready;
    logic        newer_ready;
    logic        scale_head;
    logic [23:0] root;

    logic sum_ready [2];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            sum_ready[p] = acc_busy[p] && (acc_row[p] != acc_column[p]) &&
                           (acc_final[p] || (tag_op[8] != OP_NONE && tag_last[8] && tag_parity[8] == 1'(p)));
        end
    end

    assign older       = !newest;
    assign older_ready = sum_ready[older];
    assign newer_ready = sum_ready[newest] && !acc_busy[older];

    always_comb begin
        scale_parity = older_ready ? older : newest;
        scale_head   = acc_row[scale_parity] == acc_column[scale_parity] + 4'd1;
        scale_now    = (tag_op[4] == OP_NONE || tag_op[4] == OP_INIT) &&
                       (older_ready || newer_ready) && (!scale_head || root_fresh);
    end

    always_ff @(posedge clk) begin
        case (tag_op[4])
            OP_ROW: begin
                a_first  <= 28'($signed(staged[23:0]));
                a_second <= 28'($signed(staged[47:24]));
                b_first  <= 25'($signed(word[23:0]));
                b_second <= 25'($signed(word[47:24]));
            end
            OP_SQ: begin
                a_first  <= 28'($signed(staged[23:0]));
                a_second <= 28'($signed(staged[47:24]));
                b_first  <= 25'($signed(staged[23:0]));
                b_second <= 25'($signed(staged[47:24]));
            end
            OP_PIV: begin
                a_first  <= a_second;
                a_second <= -a_first;
            end
            default: begin
                if (scale_now) begin
                    a_first  <= acc_re[scale_parity];
                    a_second <= acc_im[scale_parity];
                    b_first  <= scale_head ? {1'b0, rsqrt_value} : {1'b0, root};
                    b_second <= scale_head ? {1'b0, rsqrt_value} : {1'b0, root};
                end
            end
        endcase
        if (scale_now && scale_head) begin
            root <= rsqrt_value;
        end
    end

    // products
    // Each product is split on its 25-bit operand into a low half (unsigned)
    // and a high half (signed), registered apart, to keep it within one period
    // at the slow corner.
    logic signed [40:0] first_low;
    logic signed [40:0] first_high;
    logic signed [40:0] second_low;
    logic signed [40:0] second_high;

    always_ff @(posedge clk) begin
        first_low   <= a_first * $signed({1'b0, b_first[11:0]});
        first_high  <= a_first * $signed(b_first[24:12]);
        second_low  <= a_second * $signed({1'b0, b_second[11:0]});
        second_high <= a_second * $signed(b_second[24:12]);
    end

    // Each term is the exact sum of two products, shifted once.
    logic signed [52:0] first_product;
    logic signed [52:0] second_product;
    logic signed [53:0] pair_sum;
    logic signed [26:0] term;

    assign first_product  = (53'(first_high) <<< 12) + 53'(first_low);
    assign second_product = (53'(second_high) <<< 12) + 53'(second_low);
    assign pair_sum       = 54'(first_product) + 54'(second_product);

    always_ff @(posedge clk) begin
        term <= 27'(pair_sum >>> 22);
    end

    // L(i,j) = s(i,j) r(j), saturated
    function automatic logic [23:0] clip(input logic signed [52:0] value);
        logic signed [37:0] shifted;
        shifted = 38'(value >>> 15);
        if (shifted > 38'sd8388607) return 24'h7FFFFF;
        if (shifted < -38'sd8388608) return 24'h800000;
        return shifted[23:0];
    endfunction

    assign scaled = {clip(second_product), clip(first_product)};

    // accumulate
    logic [27:0] acc_pick_re;
    logic [27:0] acc_pick_im;

    assign acc_pick_re = acc_re[tag_parity[7]];
    assign acc_pick_im = acc_im[tag_parity[7]];

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (tag_op[4] == OP_INIT && tag_parity[4] == 1'(p)) begin
                acc_re[p] <= 28'($signed(staged[23:0]));
                acc_im[p] <= 28'($signed(staged[47:24]));
            end else if (tag_parity[7] == 1'(p)) begin
                if (tag_op[7] == OP_ROW || tag_op[7] == OP_SQ) begin
                    acc_re[p] <= acc_pick_re - 28'(term);
                end
                if (tag_op[7] == OP_PIV) begin
                    acc_im[p] <= acc_pick_im - 28'(term);
                end
            end
        end
    end

    // A diagonal sum leaves for the reciprocal square root in stage 8, and a
    // row sum waits there until it is scaled.
    logic diag_done;

    assign diag_done = tag_op[8] != OP_NONE && tag_last[8] &&
                       acc_row[tag_parity[8]] == acc_column[tag_parity[8]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 2; p++) begin
                acc_busy[p]  <= 1'b0;
                acc_final[p] <= 1'b0;
            end
            newest <= 1'b0;
            for (int stage = 5; stage <= 6; stage++) begin
                scale_valid[stage] <= 1'b0;
            end
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (tag_op[4] == OP_INIT && tag_parity[4] == 1'(p)) begin
                    acc_busy[p]  <= 1'b1;
                    acc_final[p] <= 1'b0;
                end else if ((scale_now && scale_parity == 1'(p)) || (diag_done && tag_parity[8] == 1'(p))) begin
                    acc_busy[p]  <= 1'b0;
                    acc_final[p] <= 1'b0;
                end else if (tag_op[8] != OP_NONE && tag_last[8] && tag_parity[8] == 1'(p)) begin
                    acc_final[p] <= 1'b1;
                end
            end
            if (tag_op[4] == OP_INIT) begin
                newest <= tag_parity[4];
            end
            scale_valid[5] <= scale_now;
            scale_valid[6] <= scale_valid[5];
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (tag_op[4] == OP_INIT && tag_parity[4] == 1'(p)) begin
                acc_row[p]    <= tag_row[4];
                acc_column[p] <= tag_column[4];
            end
        end
        scale_row[5]    <= acc_row[scale_parity];
        scale_column[5] <= acc_column[scale_parity];
        scale_row[6]    <= scale_row[5];
        scale_column[6] <= scale_column[5];
    end

    always_ff @(posedge clk) begin
        if (rst_n && tag_op[4] == OP_INIT) begin
            assert (!acc_busy[tag_parity[4]] || (scale_now && scale_parity == tag_parity[4]) ||
                    (diag_done && tag_parity[8] == tag_parity[4]))
                else $error("chol_unit: sum overwritten before use");
        end
    end

    rsqrt_unit u_rsqrt (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (diag_done),
        .in_sum    (acc_re[tag_parity[8]]),
        .in_floor  (floor_q),
        .out_valid (rsqrt_valid),
        .out_rsqrt (rsqrt_value),
        .out_clamp (rsqrt_clamp)
    );

    // reciprocal square roots
    // Each root is written to its slot in a cycle without a scale write, and
    // stays fresh until its head row is scaled.
    logic clamp_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_fresh <= 1'b0;
            root_write <= 1'b0;
            root_count <= 5'd0;
            clamp_seen <= 1'b0;
        end else if (!running) begin
            root_fresh <= 1'b0;
            root_write <= 1'b0;
            root_count <= 5'd0;
            clamp_seen <= 1'b0;
        end else begin
            if (rsqrt_valid) begin
                root_fresh <= 1'b1;
                root_write <= 1'b1;
            end else begin
                if (scale_now && scale_head) begin
                    root_fresh <= 1'b0;
                end
                if (root_take) begin
                    root_write <= 1'b0;
                    root_count <= root_count + 5'd1;
                end
            end
            if (rsqrt_valid && rsqrt_clamp) begin
                clamp_seen <= 1'b1;
            end
        end
    end

    assign done = running && finished && root_count == 5'd16;

    // hand-over
`ifdef CAPON_LP
    always_ff @(posedge clk_free or negedge rst_n) begin
`else
    always_ff @(posedge clk or negedge rst_n) begin
`endif
        if (!rst_n) begin
            fac_ready  <= 2'b00;
            fac_shift0 <= 6'd0;
            fac_shift1 <= 6'd0;
            fac_flag0  <= 1'b0;
            fac_flag1  <= 1'b0;
            ev_clamp   <= 1'b0;
            ev_zero    <= 1'b0;
        end else begin
            ev_clamp <= done && clamp_seen;
            ev_zero  <= done && zero_q;
            for (int bank = 0; bank < 2; bank++) begin
                if (done && work_bank == 1'(bank)) begin
                    fac_ready[bank] <= 1'b1;
                end else if (fac_free[bank]) begin
                    fac_ready[bank] <= 1'b0;
                end
            end
            if (done && !work_bank) begin
                fac_shift0 <= shift_q;
                fac_flag0  <= zero_q || clamp_seen;
            end
            if (done && work_bank) begin
                fac_shift1 <= shift_q;
                fac_flag1  <= zero_q || clamp_seen;
            end
        end
    end

`ifdef CAPON_LP
    // Low-power revision: the engine, its reciprocal square root included, is clocked while a
    // gate's words are loaded into it and while it factors (a power-only enable); the factor
    // memories, the lanes' read path, ld_ready and the hand-over stay on clk_free. Open in reset
    // and in scan shift.
`ifdef CAPON_LP_OPEN
    localparam bit HOLD_OPEN = 1'b1;
`else
    localparam bit HOLD_OPEN = 1'b0;
`endif

    clock_gate u_unit_gate (
        .clk        (clk_free),
        .enable     (ld_valid | running | ~rst_n | HOLD_OPEN),
        .test_enable(scan_en),
        .gated_clk  (clk)
    );
`endif

endmodule
