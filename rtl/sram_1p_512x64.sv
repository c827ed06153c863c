module sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        wr,
  input  logic [8:0]  addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  output logic [63:0] rd_data
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] bm_q;
  logic [63:0] dout;

  // macro input registers
  // These take their idle value synchronously and have no asynchronous reset,
  // so a core reset never moves a macro pin between clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= en;
      wen_q <= en & wr;
      ren_q <= en & ~wr;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      addr_q <= addr;
      din_q  <= wr_data;
      bm_q   <= wr_mask;
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men_q),
    .A_WEN      (wen_q),
    .A_REN      (ren_q),
    .A_ADDR     (addr_q),
    .A_DIN      (din_q),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (bm_q),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // read data register at the macro pins
  always_ff @(posedge clk) begin
    rd_data <= dout;
  end

endmodule
