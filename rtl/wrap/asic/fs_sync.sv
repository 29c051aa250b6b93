module fs_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {q, meta} <= {RESET_VALUE, RESET_VALUE};
    else        {q, meta} <= {meta, d};

endmodule
