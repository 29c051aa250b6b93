module bank_reference #(
  parameter int         N     = 4,
  parameter int         INC_W = 12,
  parameter logic [9:2] BASE  = 8'h40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [INC_W-1:0] inc [N],
  input  logic             cfg_rd,
  input  logic [9:2]       cfg_addr,
  output logic             cfg_hit,
  output logic [31:0]      cfg_rdata
);

  logic [31:0] low [N];
  logic [15:0] high [N];
  logic [32:0] low_sum [N];
  logic [15:0] held;

  for (genvar i = 0; i < N; i++) begin : g_sum
    assign low_sum[i] = {1'b0, low[i]} + 33'(inc[i]);
  end

  // address decode
  logic [8:0] offset;
  logic       hit;
  logic [7:0] index;
  assign offset = {1'b0, cfg_addr} - {1'b0, BASE};
  assign hit    = cfg_rd && cfg_addr >= BASE && offset < 9'(2 * N);
  assign index  = offset[8:1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        low[i]  <= '0;
        high[i] <= '0;
      end
      held      <= '0;
      cfg_hit   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        low[i]  <= low_sum[i][31:0];
        high[i] <= high[i] + 16'(low_sum[i][32]);
      end
      cfg_hit   <= hit;
      cfg_rdata <= '0;
      if (hit && !offset[0]) begin
        cfg_rdata <= low[index];
        held      <= high[index];
      end
      if (hit && offset[0]) cfg_rdata <= {16'h0, held};
    end

endmodule
