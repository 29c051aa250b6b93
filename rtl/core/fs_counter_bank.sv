module fs_counter_bank #(
  parameter int N     = 4,
  parameter int INC_W = 12,
  parameter logic [9:2] BASE = 8'h40,
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [INC_W-1:0] inc [N],
  input  logic             cfg_rd,
  input  logic [9:2]       cfg_addr,
  output logic             cfg_hit,
  output logic [31:0]      cfg_rdata
);

  localparam int INDEX_W = N > 1 ? $clog2(N) : 1;

  // each count is a short low part in flops, which takes its increments, and
  // a high part in a small ram. The low part holds the increments of a full
  // turn, so it wraps at most once between two visits of the turn, and the
  // visit adds that carry into the high part.
  localparam int LOW_W  = $clog2(longint'(N) * ((longint'(1) << INC_W) - 1) + 1);
  localparam int HIGH_W = WIDTH - LOW_W;

  // masked increment, written out bit by bit so that the mask and the sum
  // share one lut per bit instead of a carry chain and a row of and gates
  function automatic logic [HIGH_W-1:0] step(logic [HIGH_W-1:0] value, logic keep, logic add);
    logic ones;

    ones = add;
    for (int b = 0; b < HIGH_W; b++) begin
      step[b] = keep && value[b] ^ ones || b == 0 && !keep && add;
      ones    = ones && value[b];
    end
  endfunction

  logic [LOW_W-1:0]   low   [N];
  logic [N-1:0]       carry;
  logic [HIGH_W-1:0]  high  [N];
  logic [INDEX_W-1:0] turn;
  logic               swept;

  // low parts and carries
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      turn  <= '0;
      swept <= 1'b0;
      carry <= '0;
      for (int i = 0; i < N; i++) low[i] <= '0;
    end else begin
      turn <= turn == INDEX_W'(N - 1) ? '0 : turn + 1'b1;
      if (turn == INDEX_W'(N - 1)) swept <= 1'b1;
      for (int i = 0; i < N; i++) begin
        logic [LOW_W:0] sum;

        sum    = {1'b0, low[i]} + (LOW_W + 1)'(inc[i]);
        low[i] <= sum[LOW_W-1:0];
        if (INDEX_W'(i) == turn) carry[i] <= sum[LOW_W];
        else                     carry[i] <= carry[i] | sum[LOW_W];
      end
    end

  // the high parts have no reset, so the first turn after a reset writes each
  // one from its carry alone, and until then a read takes the carry alone
  always_ff @(posedge clk)
    high[turn] <= step(high[turn], swept, carry[turn]);

  // read with high-word snapshot
  logic [9:2]         offset;
  logic [7:0]         index;
  logic               in_range;
  logic [INDEX_W-1:0] pick;
  logic               written;
  logic [HIGH_W-1:0]  pick_sum;
  logic [47:0]        full, fresh, chosen;
  logic [15:0]        held;

  assign offset   = cfg_addr - BASE;
  assign index    = {1'b0, offset[9:3]};
  assign in_range = cfg_addr >= BASE && index < 8'(N);
  assign pick     = index[INDEX_W-1:0];
  assign written  = swept || pick < turn;

  // a high part not yet written since the reset is left out at the output,
  // where the read select already gates every bit
  assign pick_sum = high[pick] + HIGH_W'(carry[pick]);
  assign full     = 48'({pick_sum, low[pick]});
  assign fresh    = 48'({carry[pick], low[pick]});
  assign chosen   = written ? full : fresh;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_hit   <= 1'b0;
      cfg_rdata <= '0;
      held      <= '0;
    end else begin
      cfg_hit   <= cfg_rd && in_range;
      cfg_rdata <= '0;
      if (cfg_rd && in_range) begin
        if (!offset[2]) begin
          cfg_rdata <= chosen[31:0];
          held      <= chosen[47:32];
        end else begin
          cfg_rdata <= {16'h0, held};
        end
      end
    end

endmodule
