module fs_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  DCCA u_dcca (
    .CLKI(clk),
    .CE  (en | test_en),
    .CLKO(gclk)
  );

endmodule
