module fs_engine_close_queue
  import fs_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   push,
  input  close_t push_data,
  output logic   out_valid,
  input  logic   out_ready,
  output close_t out_data
);

  localparam int ADDR_W = $clog2(CLOSE_DEPTH);

  logic [ADDR_W-1:0] wr_ptr, rd_ptr;
  logic [ADDR_W:0]   stored;
  logic              fetch, fetched;
  close_t            ram_data;

  // two-entry output stage in front of the ram
  close_t     stage [2];
  logic       stage_head;
  logic [1:0] stage_count;
  logic       pop;

  assign pop       = out_valid && out_ready;
  assign out_valid = stage_count != '0;
  assign out_data  = stage[stage_head];
  assign fetch     = stored != '0 && 2'(stage_count - 2'(pop)) + 2'(fetched) < 2'd2;

  fs_sram_dp #(.WIDTH($bits(close_t)), .DEPTH(CLOSE_DEPTH)) u_ram (
    .wr_clk (clk),
    .wr_en  (push),
    .wr_addr(wr_ptr),
    .wr_data(push_data),
    .rd_clk (clk),
    .rd_en  (fetch),
    .rd_addr(rd_ptr),
    .rd_data(ram_data)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      stored      <= '0;
      fetched     <= 1'b0;
      stage_head  <= 1'b0;
      stage_count <= '0;
    end else begin
      if (push)  wr_ptr <= wr_ptr + 1'b1;
      if (fetch) rd_ptr <= rd_ptr + 1'b1;
      stored  <= stored + (ADDR_W + 1)'(push) - (ADDR_W + 1)'(fetch);
      fetched <= fetch;
      if (pop) stage_head <= !stage_head;
      stage_count <= stage_count + 2'(fetched) - 2'(pop);
    end

  always_ff @(posedge clk)
    if (fetched) stage[stage_head ^ stage_count[0]] <= ram_data;

endmodule
