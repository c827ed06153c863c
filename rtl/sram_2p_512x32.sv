module sram_2p_512x32 (
    input  logic        clk,
`ifdef CAPON_GRADE_143
    input  logic        macro_clk,
`endif
    input  logic        rst_n,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data
);

    logic        a_en;
    logic [8:0]  a_addr;
    logic        b_en;
    logic [8:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] a_dout;

    // macro input registers
    // These have no asynchronous reset. The core reset clears the enables at a
    // clock edge, so asserting it never moves a macro pin between edges.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_en <= 1'b0;
            b_en <= 1'b0;
        end else begin
            a_en <= rd_en;
            b_en <= wr_en;
        end
    end

    always_ff @(posedge clk) begin
        a_addr <= rd_addr;
        b_addr <= wr_addr;
        b_din  <= wr_data;
    end

    // port A reads, port B writes
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
`ifdef CAPON_GRADE_143
        .A_CLK       (macro_clk),
`else
        .A_CLK       (clk),
`endif
        .A_MEN       (a_en),
        .A_WEN       (1'b0),
        .A_REN       (a_en),
        .A_ADDR      (a_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
`ifdef CAPON_GRADE_143
        .B_CLK       (macro_clk),
`else
        .B_CLK       (clk),
`endif
        .B_MEN       (b_en),
        .B_WEN       (b_en),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // read data register at the macro pins
    always_ff @(posedge clk) begin
        rd_data <= a_dout;
    end

endmodule
