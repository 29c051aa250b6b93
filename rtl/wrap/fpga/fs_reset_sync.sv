module fs_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  (* keep, async_reg *) logic meta;
  (* keep, async_reg *) logic stage;

  (* keep *)
  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) {stage, meta} <= 2'b00;
    else         {stage, meta} <= {meta, 1'b1};

  assign rst_n = stage;

endmodule
