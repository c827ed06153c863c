module reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n
);

  logic release_q;

  sync_2ff u_release (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (release_q)
  );

  // scan needs the reset pin to reach every flop at once
  assign core_rst_n = test_mode ? rst_n : release_q;

endmodule
