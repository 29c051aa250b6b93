module fs_sram_dp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit OUT_REG = 1'b0,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,
  input  logic              rd_clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wr_clk)
    if (wr_en) mem[wr_addr] <= wr_data;

  logic [WIDTH-1:0] rd_word;

  always_ff @(posedge rd_clk)
    if (rd_en) rd_word <= mem[rd_addr];

  if (OUT_REG) begin : g_out_reg
    always_ff @(posedge rd_clk) rd_data <= rd_word;
  end else begin : g_out_latch
    assign rd_data = rd_word;
  end

endmodule
