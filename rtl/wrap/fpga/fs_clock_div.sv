module fs_clock_div #(
  parameter int DIV = 2
) (
  input  logic clk_in,
  input  logic rst_n,
  output logic clk_out
);

  // the pll already gives core_clk, so the divide is not repeated here
  assign clk_out = clk_in;

endmodule
