module acc_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        acc_en,
    input  logic        acc_valid,
    input  logic        acc_first,
    input  logic [8:0]  acc_addr,
    input  logic [24:0] acc_re,
    input  logic [24:0] acc_im,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_re,
    output logic [31:0] rd_im
);

    // An entry arrives as acc_valid, acc_first and acc_addr in cycle T, and its
    // products on acc_re and acc_im in cycle T + 3, when the old sums leave the
    // memories. A read-out request in cycle C returns rd_re and rd_im in C + 4.

    logic       lane_clk;
    logic       lane_enable;
    logic [2:0] read_busy;

    // lane clock gate
    // The gate stays open while the core is in reset so that the memory input
    // registers load their idle values.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy <= 3'b000;
        end else begin
            read_busy <= {read_busy[1:0], rd_en};
        end
    end

    assign lane_enable = acc_en | rd_en | (|read_busy) | ~rst_n;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

`ifdef CAPON_GRADE_143
    // memory clock gates
    // Each memory has a gate of its own, enabled as the lane's, so that the clock tree can
    // give the memory its read lead without moving the lane's registers.
    logic re_mem_clk;
    logic im_mem_clk;

    clock_gate u_re_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (re_mem_clk)
    );

    clock_gate u_im_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (im_mem_clk)
    );
`endif

    // entry pipeline, three cycles to the read data
    logic [2:0] entry_valid;
    logic [2:0] entry_first;
    logic [8:0] entry_addr [3];

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 3'b000;
        end else begin
            entry_valid <= {entry_valid[1:0], acc_valid};
        end
    end

    always_ff @(posedge lane_clk) begin
        entry_first   <= {entry_first[1:0], acc_first};
        entry_addr[0] <= acc_addr;
        entry_addr[1] <= entry_addr[0];
        entry_addr[2] <= entry_addr[1];
    end

    // read port shared by accumulation and read-out
    logic        mem_rd_en;
    logic [8:0]  mem_rd_addr;
    logic [31:0] re_old;
    logic [31:0] im_old;

    assign mem_rd_en   = rd_en | (acc_valid & ~acc_first);
    assign mem_rd_addr = rd_en ? rd_addr : acc_addr;

    // add products to old sums
    logic [31:0] re_sum;
    logic [31:0] im_sum;
    logic [31:0] re_base;
    logic [31:0] im_base;

    assign re_base = entry_first[2] ? 32'd0 : re_old;
    assign im_base = entry_first[2] ? 32'd0 : im_old;
    assign re_sum  = re_base + {{7{acc_re[24]}}, acc_re};
    assign im_sum  = im_base + {{7{acc_im[24]}}, acc_im};

    sram_2p_512x32 u_re_mem (
        .clk     (lane_clk),
`ifdef CAPON_GRADE_143
        .macro_clk (re_mem_clk),
`endif
        .rst_n   (rst_n),
        .rd_en   (mem_rd_en),
        .rd_addr (mem_rd_addr),
        .rd_data (re_old),
        .wr_en   (entry_valid[2]),
        .wr_addr (entry_addr[2]),
        .wr_data (re_sum)
    );

    sram_2p_512x32 u_im_mem (
        .clk     (lane_clk),
`ifdef CAPON_GRADE_143
        .macro_clk (im_mem_clk),
`endif
        .rst_n   (rst_n),
        .rd_en   (mem_rd_en),
        .rd_addr (mem_rd_addr),
        .rd_data (im_old),
        .wr_en   (entry_valid[2]),
        .wr_addr (entry_addr[2]),
        .wr_data (im_sum)
    );

    // read-out register at the channel mouth
    always_ff @(posedge lane_clk) begin
        rd_re <= re_old;
        rd_im <= im_old;
    end

endmodule
