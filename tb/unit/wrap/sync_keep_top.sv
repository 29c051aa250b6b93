module sync_keep_top (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_n,
  input  logic       level,
  input  logic       enable,
  output logic [1:0] q,
  output logic       rst_b_n,
  output logic       gclk
);

  // two synchronizers of one signal must stay separate
  fs_sync u_first  (.clk(clk_b), .rst_n(rst_n), .d(level), .q(q[0]));
  fs_sync u_second (.clk(clk_b), .rst_n(rst_n), .d(level), .q(q[1]));

  fs_reset_sync u_reset (.clk(clk_b), .arst_n(rst_n), .rst_n(rst_b_n));

  fs_clock_gate u_gate (.clk(clk_a), .en(enable), .test_en(1'b0), .gclk(gclk));

endmodule
