module fs_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* keep, async_reg *) logic [WIDTH-1:0] meta;
  (* keep, async_reg *) logic [WIDTH-1:0] stage;

  // kept on the process too, because merging acts on the flops
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {stage, meta} <= {RESET_VALUE, RESET_VALUE};
    else        {stage, meta} <= {meta, d};

  assign q = stage;

endmodule
