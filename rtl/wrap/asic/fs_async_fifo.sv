module fs_async_fifo #(
  parameter int WIDTH  = 32,
  parameter int ADDR_W = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [ADDR_W:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [ADDR_W:0] rd_gray_at_wr, wr_gray_at_rd;
  logic            wr_side_n, rd_side_n;
  logic [WIDTH-1:0] mem [DEPTH];

  // each side holds its pointer in reset while the other side is in reset,
  // so the queue empties and both pointers restart together. Either reset
  // asserts both sides at once, because a side that learnt of the other's
  // reset through a synchronizer would still take transfers for two cycles.
  fs_reset_sync u_rd_rst (.clk(wr_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(wr_side_n));
  fs_reset_sync u_wr_rst (.clk(rd_clk), .arst_n(rd_rst_n & wr_rst_n), .rst_n(rd_side_n));

  fs_sync #(.WIDTH(ADDR_W + 1)) u_rd_ptr (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_gray), .q(rd_gray_at_wr));
  fs_sync #(.WIDTH(ADDR_W + 1)) u_wr_ptr (.clk(rd_clk), .rst_n(rd_side_n), .d(wr_gray), .q(wr_gray_at_rd));

  // write side
  assign wr_ready = wr_side_n &&
                    wr_gray != {~rd_gray_at_wr[ADDR_W:ADDR_W-1], rd_gray_at_wr[ADDR_W-2:0]};

  always_ff @(posedge wr_clk or negedge wr_side_n)
    if (!wr_side_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
    end

  always_ff @(posedge wr_clk)
    if (wr_valid && wr_ready) mem[wr_bin[ADDR_W-1:0]] <= wr_data;

  // read side
  assign rd_valid = rd_side_n && rd_gray != wr_gray_at_rd;
  assign rd_data  = mem[rd_bin[ADDR_W-1:0]];

  always_ff @(posedge rd_clk or negedge rd_side_n)
    if (!rd_side_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
    end

endmodule
