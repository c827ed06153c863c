module chol_unit
    import capon_sched_pkg::*;
(
    input  logic        clk,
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

    localparam logic [1:0] PHASE_IDLE  = 2'd0;
    localparam logic [1:0] PHASE_READ  = 2'd1;
    localparam logic [1:0] PHASE_WAIT  = 2'd2;
    localparam logic [1:0] PHASE_WRITE = 2'd3;

    localparam logic [7:0] CROSS_BASE = 8'd136;

    logic [1:0]  phase;
    logic [3:0]  column;
    logic        work_bank;
    logic        accept;
    logic        done;

    assign accept = ld_valid & ld_ready;

    // gate parameters and loaded diagonal
    logic [22:0] floor_q;
    logic [5:0]  shift_q;
    logic        zero_q;
    logic [22:0] diag [16];

    always_ff @(posedge clk) begin
        if (accept) begin
            floor_q <= ld_floor;
            shift_q <= ld_shift;
            zero_q  <= ld_zero;
        end
        for (int k = 0; k < 16; k++) begin
            if (accept && ld_diag && ld_index[3:0] == 4'(k)) begin
                diag[k] <= ld_data[22:0];
            end
        end
    end

    // operation sequence of a column
    // A column issues one operation a cycle: the pivot's own diagonal, the
    // pivot row L(j,0..j-1), then for every row i below it A(i,j) followed by
    // L(i,0..j-1). The diagonal takes no memory access.
    logic [3:0] op_row;
    logic [3:0] op_k;
    logic       op_init;
    logic       op_pivot;
    logic       op_last;
    logic [7:0] cross_addr;

    assign op_pivot = (op_row == column);
    assign op_last  = op_init ? (column == 4'd0) : (op_k == column - 4'd1);

    // write-back of a column
    logic [3:0]  feed_row;
    logic        feed_valid;
    logic        root_write;
    logic        result_valid;
    logic [3:0]  result_row;
    logic [47:0] result;
    logic        write_end;

    assign write_end = (column == 4'd15) ? root_write : (result_valid && result_row == 4'd15);
    assign done      = (phase == PHASE_WRITE) && write_end && (column == 4'd15);

    // accumulated sums
    logic        sum_done;
    logic        sum_pivot;
    logic [27:0] acc_re;
    logic [27:0] acc_im;
    logic [3:0]  sum_count;
    logic        root_valid;
    logic [23:0] root;
    logic        clamp_seen;
    logic        rsqrt_valid;
    logic        rsqrt_clamp;

    logic sums_ready;

    assign sums_ready = root_valid && (sum_count == 4'd15 - column);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= PHASE_IDLE;
            column     <= 4'd0;
            work_bank  <= 1'b0;
            op_row     <= 4'd0;
            op_k       <= 4'd0;
            op_init    <= 1'b1;
            cross_addr <= CROSS_BASE;
            feed_row   <= 4'd0;
            feed_valid <= 1'b0;
            root_write <= 1'b0;
            ld_ready   <= 1'b0;
        end else begin
            ld_ready   <= ((phase == PHASE_IDLE) && !(accept && ld_last)) || done;
            root_write <= 1'b0;

            case (phase)
                PHASE_IDLE: begin
                    if (accept && ld_last) begin
                        phase      <= PHASE_READ;
                        work_bank  <= ld_bank;
                        column     <= 4'd0;
                        op_row     <= 4'd0;
                        op_k       <= 4'd0;
                        op_init    <= 1'b1;
                        cross_addr <= CROSS_BASE;
                    end
                end

                PHASE_READ: begin
                    if (op_init && !op_pivot) begin
                        cross_addr <= cross_addr + 8'd1;
                    end
                    if (op_last) begin
                        op_init <= 1'b1;
                        if (op_row == 4'd15) begin
                            phase <= PHASE_WAIT;
                        end else begin
                            op_row <= op_row + 4'd1;
                        end
                    end else if (op_init) begin
                        op_init <= 1'b0;
                        op_k    <= 4'd0;
                    end else begin
                        op_k <= op_k + 4'd1;
                    end
                end

                PHASE_WAIT: begin
                    if (sums_ready) begin
                        phase      <= PHASE_WRITE;
                        root_write <= 1'b1;
                        feed_row   <= column + 4'd1;
                        feed_valid <= (column != 4'd15);
                    end
                end

                default: begin
                    if (feed_valid) begin
                        feed_row   <= feed_row + 4'd1;
                        feed_valid <= (feed_row != 4'd15);
                    end
                    if (write_end) begin
                        if (column == 4'd15) begin
                            phase <= PHASE_IDLE;
                        end else begin
                            phase   <= PHASE_READ;
                            column  <= column + 4'd1;
                            op_row  <= column + 4'd1;
                            op_k    <= 4'd0;
                            op_init <= 1'b1;
                        end
                    end
                end
            endcase
        end
    end

    // engine access to the bank being loaded or factored
    logic        engine_en;
    logic        engine_wr;
    logic        engine_bank;
    logic [7:0]  engine_addr;
    logic [47:0] engine_wdata;

    always_comb begin
        engine_en    = 1'b0;
        engine_wr    = 1'b0;
        engine_bank  = work_bank;
        engine_addr  = FAC_SLOT_L[op_row][op_k];
        engine_wdata = result;
        case (phase)
            PHASE_IDLE: begin
                engine_en    = accept && !ld_diag;
                engine_wr    = 1'b1;
                engine_bank  = ld_bank;
                engine_addr  = CROSS_BASE + 8'(ld_index);
                engine_wdata = ld_data;
            end
            PHASE_READ: begin
                engine_en = !(op_init && op_pivot);
                if (op_init) begin
                    engine_addr = cross_addr;
                end
            end
            PHASE_WRITE: begin
                engine_en = root_write || result_valid;
                engine_wr = 1'b1;
                if (root_write) begin
                    engine_addr  = FAC_SLOT_R[column];
                    engine_wdata = {24'd0, root};
                end else begin
                    engine_addr = FAC_SLOT_L[result_row][column];
                end
            end
            default: begin
            end
        endcase
    end

    // factor memories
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
            .clk     (clk),
            .rst_n   (rst_n),
            .en      (mem_en),
            .wr      (engine_here && engine_wr),
            .addr    (mem_addr),
            .wr_data (engine_wdata),
            .rd_data (bank_rdata[bank])
        );
    end

    // lane read data, three cycles after the request
    always_ff @(posedge clk) begin
        lane_bank_q[1] <= fac_rd_bank;
        lane_bank_q[2] <= lane_bank_q[1];
        lane_bank_q[3] <= lane_bank_q[2];
    end

    assign fac_rd_data = bank_rdata[lane_bank_q[3]];

    // operation tags, aligned with the read data
    logic       tag_valid [1:3];
    logic       tag_pivot [1:3];
    logic       tag_init  [1:3];
    logic       tag_last  [1:3];
    logic [3:0] tag_k     [1:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 3; stage++) begin
                tag_valid[stage] <= 1'b0;
            end
        end else begin
            tag_valid[1] <= (phase == PHASE_READ);
            tag_valid[2] <= tag_valid[1];
            tag_valid[3] <= tag_valid[2];
        end
    end

    always_ff @(posedge clk) begin
        tag_pivot[1] <= op_pivot;
        tag_init[1]  <= op_init;
        tag_last[1]  <= op_last;
        tag_k[1]     <= op_k;
        for (int stage = 2; stage <= 3; stage++) begin
            tag_pivot[stage] <= tag_pivot[stage-1];
            tag_init[stage]  <= tag_init[stage-1];
            tag_last[stage]  <= tag_last[stage-1];
            tag_k[stage]     <= tag_k[stage-1];
        end
    end

    // operands
    // The pivot row is kept as it is read, and each of its words is its own
    // second operand, which gives |L(j,k)|^2 in the real part.
    logic [47:0] word;
    logic [47:0] pivot_row [14];
    logic        mac_valid [1:4];
    logic        mac_init  [1:3];
    logic        mac_last  [1:3];
    logic        mac_pivot [1:4];
    logic [47:0] operand_a;
    logic [47:0] first;
    logic [47:0] second;

    assign word = bank_rdata[work_bank];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 4; stage++) begin
                mac_valid[stage] <= 1'b0;
            end
        end else begin
            mac_valid[1] <= tag_valid[3];
            mac_valid[2] <= mac_valid[1];
            mac_valid[3] <= mac_valid[2];
            mac_valid[4] <= mac_valid[3] && mac_last[3];
        end
    end

    always_ff @(posedge clk) begin
        mac_init[1]  <= tag_init[3];
        mac_last[1]  <= tag_last[3];
        mac_pivot[1] <= tag_pivot[3];
        for (int stage = 2; stage <= 3; stage++) begin
            mac_init[stage]  <= mac_init[stage-1];
            mac_last[stage]  <= mac_last[stage-1];
            mac_pivot[stage] <= mac_pivot[stage-1];
        end
        mac_pivot[4] <= mac_pivot[3];
    end

    // Only a row term reads the kept pivot row, always with k below 14.
    logic [3:0] pivot_index;

    assign pivot_index = (tag_k[3] < 4'd14) ? tag_k[3] : 4'd0;
    assign first       = (tag_init[3] && tag_pivot[3]) ? {25'd0, diag[column]} : word;
    assign second      = tag_pivot[3] ? word : pivot_row[pivot_index];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 14; k++) begin
            if (tag_valid[3] && tag_pivot[3] && !tag_init[3] && tag_k[3] == 4'(k)) begin
                pivot_row[k] <= word;
            end
        end
    end

    // complex multiply, a times the conjugate of b, in three products
    // k1 = br (ar + ai), k2 = ar (br + bi), k3 = ai (br - bi) give
    // re = k1 - k3 and im = k1 - k2 exactly, so each term is still the exact
    // sum of two products before its one shift.
    logic signed [23:0] a_re;
    logic signed [23:0] a_im;
    logic signed [23:0] b_re;
    logic signed [23:0] b_im;
    logic signed [23:0] factor_1;
    logic signed [23:0] factor_2;
    logic signed [23:0] factor_3;
    logic signed [24:0] sum_a;
    logic signed [24:0] sum_b;
    logic signed [24:0] diff_b;

    assign a_re = first[23:0];
    assign a_im = first[47:24];
    assign b_re = second[23:0];
    assign b_im = second[47:24];

    // While a column is written back the first two products scale its sums
    // by r(j). A 28-bit sum is taken as its upper 24 bits times 16 plus its low
    // nibble, whose product with r(j) is added apart.
    logic [55:0]  column_sum [15];
    logic [55:0]  feed_sum;
    logic [3:0]   feed_index;
    logic [3:0]   nibble_re;
    logic [3:0]   nibble_im;

    assign feed_index = feed_row - column - 4'd1;
    assign feed_sum   = column_sum[(feed_index < 4'd15) ? feed_index : 4'd0];

    always_ff @(posedge clk) begin
        operand_a <= first;
        factor_3  <= a_im;
        diff_b    <= 25'(b_re) - 25'(b_im);
        nibble_re <= feed_sum[3:0];
        nibble_im <= feed_sum[31:28];
        if (feed_valid) begin
            factor_1 <= feed_sum[27:4];
            factor_2 <= feed_sum[55:32];
            sum_a    <= {1'b0, root};
            sum_b    <= {1'b0, root};
        end else begin
            factor_1 <= b_re;
            factor_2 <= a_re;
            sum_a    <= 25'(a_re) + 25'(a_im);
            sum_b    <= 25'(b_re) + 25'(b_im);
        end
    end

    // each product is split on its 25-bit operand into a low half (unsigned)
    // and a high half (signed), registered apart
    logic signed [36:0] product_1_low;
    logic signed [36:0] product_1_high;
    logic signed [36:0] product_2_low;
    logic signed [36:0] product_2_high;
    logic signed [36:0] product_3_low;
    logic signed [36:0] product_3_high;
    logic [27:0]        nibble_re_root;
    logic [27:0]        nibble_im_root;
    logic [47:0]        init_value [1:2];

    always_ff @(posedge clk) begin
        product_1_low  <= factor_1 * $signed({1'b0, sum_a[11:0]});
        product_1_high <= factor_1 * $signed(sum_a[24:12]);
        product_2_low  <= factor_2 * $signed({1'b0, sum_b[11:0]});
        product_2_high <= factor_2 * $signed(sum_b[24:12]);
        product_3_low  <= factor_3 * $signed({1'b0, diff_b[11:0]});
        product_3_high <= factor_3 * $signed(diff_b[24:12]);
        nibble_re_root <= nibble_re * root;
        nibble_im_root <= nibble_im * root;
        init_value[1]  <= operand_a;
    end

    // each term is shifted once
    logic signed [48:0] product_1;
    logic signed [48:0] product_2;
    logic signed [48:0] product_3;
    logic signed [48:0] real_sum;
    logic signed [48:0] imag_sum;
    logic signed [26:0] term_re;
    logic signed [26:0] term_im;

    assign product_1 = (49'(product_1_high) <<< 12) + 49'(product_1_low);
    assign product_2 = (49'(product_2_high) <<< 12) + 49'(product_2_low);
    assign product_3 = (49'(product_3_high) <<< 12) + 49'(product_3_low);
    assign real_sum  = product_1 - product_3;
    assign imag_sum  = product_1 - product_2;

    always_ff @(posedge clk) begin
        term_re       <= 27'(real_sum >>> 22);
        term_im       <= 27'(imag_sum >>> 22);
        init_value[2] <= init_value[1];
    end

    // accumulate
    always_ff @(posedge clk) begin
        if (mac_valid[3]) begin
            if (mac_init[3]) begin
                acc_re <= 28'($signed(init_value[2][23:0]));
                acc_im <= 28'($signed(init_value[2][47:24]));
            end else begin
                acc_re <= acc_re - 28'(term_re);
                acc_im <= acc_im - 28'(term_im);
            end
        end
    end

    assign sum_done  = mac_valid[4];
    assign sum_pivot = mac_pivot[4];

    // column sums wait here for the pivot's reciprocal square root
    always_ff @(posedge clk) begin
        if (sum_done && !sum_pivot) begin
            column_sum[sum_count] <= {acc_im, acc_re};
        end
    end

    rsqrt_unit u_rsqrt (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (sum_done && sum_pivot),
        .in_sum    (acc_re),
        .in_floor  (floor_q),
        .out_valid (rsqrt_valid),
        .out_rsqrt (root),
        .out_clamp (rsqrt_clamp)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_count  <= 4'd0;
            root_valid <= 1'b0;
            clamp_seen <= 1'b0;
        end else begin
            if (phase == PHASE_IDLE) begin
                clamp_seen <= 1'b0;
            end else if (rsqrt_valid && rsqrt_clamp) begin
                clamp_seen <= 1'b1;
            end
            if (phase == PHASE_WRITE) begin
                sum_count  <= 4'd0;
                root_valid <= 1'b0;
            end else begin
                if (sum_done && !sum_pivot) begin
                    sum_count <= sum_count + 4'd1;
                end
                if (rsqrt_valid) begin
                    root_valid <= 1'b1;
                end
            end
        end
    end

    // L(i,j) = s(i,j) r(j), saturated
    function automatic logic [23:0] clip(input logic signed [52:0] value);
        logic signed [37:0] shifted;
        shifted = 38'(value >>> 15);
        if (shifted > 38'sd8388607) return 24'h7FFFFF;
        if (shifted < -38'sd8388608) return 24'h800000;
        return shifted[23:0];
    endfunction

    logic signed [52:0] scaled_re;
    logic signed [52:0] scaled_im;
    logic               scale_valid [1:2];
    logic [3:0]         scale_row   [1:2];

    assign scaled_re = (53'(product_1) <<< 4) + 53'(nibble_re_root);
    assign scaled_im = (53'(product_2) <<< 4) + 53'(nibble_im_root);

    always_ff @(posedge clk) begin
        scale_row[1] <= feed_row;
        scale_row[2] <= scale_row[1];
        result_row   <= scale_row[2];
        result       <= {clip(scaled_im), clip(scaled_re)};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_valid[1] <= 1'b0;
            scale_valid[2] <= 1'b0;
            result_valid   <= 1'b0;
        end else begin
            scale_valid[1] <= feed_valid;
            scale_valid[2] <= scale_valid[1];
            result_valid   <= scale_valid[2];
        end
    end

    // hand-over
    always_ff @(posedge clk or negedge rst_n) begin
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

endmodule
