module fs_clock_div #(
  parameter int DIV = 2
) (
  input  logic clk_in,
  input  logic rst_n,
  output logic clk_out
);

  localparam int CNT_W = $clog2(DIV) + 1;

  logic [CNT_W-1:0] count;
  logic             level;

  // even divide only, so the output duty cycle is exactly half
  always_ff @(posedge clk_in or negedge rst_n)
    if (!rst_n) begin
      count <= '0;
      level <= 1'b0;
    end else if (count == CNT_W'(DIV / 2 - 1)) begin
      count <= '0;
      level <= ~level;
    end else begin
      count <= count + 1'b1;
    end

  assign clk_out = level;

endmodule
