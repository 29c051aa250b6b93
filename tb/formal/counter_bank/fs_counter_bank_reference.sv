// earlier implementation of fs_counter_bank (f8a4ec9), kept as the reference of the equivalence check
module fs_counter_bank_reference #(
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

  logic [INDEX_W-1:0] pick;
  logic [47:0]        chosen;

  // a bank of eight or more keeps its totals in a small ram, and each counter
  // adds its increments into a short part count that one total per cycle
  // takes in, which saves most of the 48-bit adders
  if (N < 8) begin : flops
    logic [WIDTH-1:0] count [N];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        for (int i = 0; i < N; i++) count[i] <= '0;
      end else begin
        for (int i = 0; i < N; i++) count[i] <= count[i] + WIDTH'(inc[i]);
      end

    assign chosen = 48'(count[pick]);
  end else begin : parts
    // a part count holds the increments of one full turn
    localparam int PART_W = $clog2(longint'(N) * ((longint'(1) << INC_W) - 1) + 1);

    logic [PART_W-1:0]  part  [N];
    logic [WIDTH-1:0]   total [N];
    logic [N-1:0]       filled;
    logic [INDEX_W-1:0] turn;
    logic [WIDTH-1:0]   turn_total;

    assign turn_total = filled[turn] ? total[turn] : '0;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        turn   <= '0;
        filled <= '0;
        for (int i = 0; i < N; i++) part[i] <= '0;
      end else begin
        turn         <= turn == INDEX_W'(N - 1) ? '0 : turn + 1'b1;
        filled[turn] <= 1'b1;
        for (int i = 0; i < N; i++)
          if (INDEX_W'(i) == turn) part[i] <= PART_W'(inc[i]);
          else                     part[i] <= part[i] + PART_W'(inc[i]);
      end

    // the totals hold no reset, so a total counts only once its turn has come
    always_ff @(posedge clk)
      total[turn] <= turn_total + WIDTH'(part[turn]);

    assign chosen = 48'((filled[pick] ? total[pick] : '0) + WIDTH'(part[pick]));
  end

  // read with high-word snapshot
  logic [9:2]  offset;
  logic [7:0]  index;
  logic        in_range;
  logic [15:0] high;

  assign offset   = cfg_addr - BASE;
  assign index    = {1'b0, offset[9:3]};
  assign in_range = cfg_addr >= BASE && index < 8'(N);
  assign pick     = index[INDEX_W-1:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_hit   <= 1'b0;
      cfg_rdata <= '0;
      high      <= '0;
    end else begin
      cfg_hit   <= cfg_rd && in_range;
      cfg_rdata <= '0;
      if (cfg_rd && in_range) begin
        if (!offset[2]) begin
          cfg_rdata <= chosen[31:0];
          high      <= chosen[47:32];
        end else begin
          cfg_rdata <= {16'h0, high};
        end
      end
    end

endmodule
