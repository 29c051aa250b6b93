module equiv #(
  parameter int N     = 13,
  parameter int INC_W = 3,
  parameter int WIDTH = 48,
  parameter bit INVARIANTS = 1
) (
  input logic             clk,
  input logic             reset_any,
  input logic [INC_W-1:0] inc [N],
  input logic             cfg_rd,
  input logic [9:2]       cfg_addr
);

  logic        rst_n;
  logic        hit, hit_ref;
  logic [31:0] rdata, rdata_ref;
  logic        started = 1'b0;

  fs_counter_bank #(.N(N), .INC_W(INC_W), .BASE(8'h40), .WIDTH(WIDTH)) dut (
    .clk, .rst_n, .inc, .cfg_rd, .cfg_addr, .cfg_hit(hit), .cfg_rdata(rdata)
  );

  fs_counter_bank_reference #(.N(N), .INC_W(INC_W), .BASE(8'h40), .WIDTH(WIDTH)) reference (
    .clk, .rst_n, .inc, .cfg_rd, .cfg_addr, .cfg_hit(hit_ref), .cfg_rdata(rdata_ref)
  );

  // both banks start in reset, then reset and traffic are free
  assign rst_n = started && reset_any;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb if (started) answers_match: assert (hit == hit_ref && rdata == rdata_ref);

  // Invariants for the induction. Each is asserted and so proved with the
  // outputs. They tie the two banks' counts together and bound what a low or
  // part count can hold, since the step from an arbitrary state would
  // otherwise find counts that differ unread or a low part that wraps twice.
  // The planted task leaves them out, so that it fails on the answers alone.
  if (INVARIANTS) begin : invariants
    localparam int INDEX_W = N > 1 ? $clog2(N) : 1;
    localparam int LOW_W   = $clog2(longint'(N) * ((longint'(1) << INC_W) - 1) + 1);
    localparam int HIGH_W  = WIDTH - LOW_W;
    localparam longint MOST = (longint'(1) << INC_W) - 1;

    logic [WIDTH-1:0] count     [N];
    logic [WIDTH-1:0] count_ref [N];
    logic [N-1:0]     written;
    longint           age       [N];

    // cycles since the turn last visited each counter, 1 to N
    always_comb
      for (int i = 0; i < N; i++) begin
        written[i] = dut.swept || INDEX_W'(i) < dut.turn;
        age[i]     = (longint'(dut.turn) - i - 1 + N) % N + 1;
        count[i]   = WIDTH'({HIGH_W'(written[i] ? dut.high[i] : '0) + HIGH_W'(dut.carry[i]), dut.low[i]});
      end

    always_comb begin
      turn_in_range: assert (longint'(dut.turn) < N);
      held_match: assert (dut.held == reference.high);
      for (int i = 0; i < N; i++) begin
        assert (count[i] == count_ref[i]);
        // one wrap of a low part at most between two visits
        assert (!dut.carry[i] || longint'(dut.low[i]) < MOST * age[i]);
      end
    end

    if (N < 8) begin : flop_reference
      always_comb
        for (int i = 0; i < N; i++) count_ref[i] = reference.flops.count[i];
    end else begin : part_reference
      always_comb
        for (int i = 0; i < N; i++)
          count_ref[i] = (reference.parts.filled[i] ? reference.parts.total[i] : '0) +
                         WIDTH'(reference.parts.part[i]);

      always_comb begin
        turn_match: assert (reference.parts.turn == dut.turn);
        filled_match: assert (reference.parts.filled == written);
        for (int i = 0; i < N; i++) assert (longint'(reference.parts.part[i]) <= MOST * age[i]);
      end
    end
  end

endmodule
