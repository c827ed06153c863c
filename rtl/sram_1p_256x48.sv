module sram_1p_256x48 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        en,
    input  logic        wr,
    input  logic [7:0]  addr,
    input  logic [47:0] wr_data,
    output logic [47:0] rd_data
);

    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr_q;
    logic [47:0] din;
    logic [47:0] dout;

    // macro input registers
    // These have no asynchronous reset. The core reset clears the enables at a
    // clock edge, so asserting it never moves a macro pin between edges.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            men <= 1'b0;
            wen <= 1'b0;
            ren <= 1'b0;
        end else begin
            men <= en;
            wen <= en & wr;
            ren <= en & ~wr;
        end
    end

    always_ff @(posedge clk) begin
        addr_q <= addr;
        din    <= wr_data;
    end

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr_q),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    // read data register at the macro pins
    always_ff @(posedge clk) begin
        rd_data <= dout;
    end

endmodule
