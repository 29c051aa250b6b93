module fs_completion_arb
  import fs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [PORTS-1:0] in_valid,
  output logic [PORTS-1:0] in_ready,
  input  completion_t      in_comp [PORTS],

  output logic             out_valid,
  input  logic             out_ready,
  output completion_t      out_comp
);

  completion_t       queue [2];
  logic              head, tail;
  logic [1:0]        count;
  logic [PORT_W-1:0] next;
  logic [PORT_W-1:0] pick;
  logic              any;
  logic              push, pop;

  // round robin from the port after the last one served
  always_comb begin
    any  = 1'b0;
    pick = next;
    // the index wraps in PORT_W bits and stays unsigned, so that a four-state
    // simulator never indexes outside in_valid
    for (int k = PORTS - 1; k >= 0; k--)
      if (in_valid[next + PORT_W'(k)]) begin
        any  = 1'b1;
        pick = next + PORT_W'(k);
      end
  end

  // nothing is taken while the core is in reset
  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  assign push = running && any && count != 2'd2;
  assign pop  = out_valid && out_ready;

  always_comb
    for (int m = 0; m < PORTS; m++) in_ready[m] = push && pick == PORT_W'(m);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
      head     <= 1'b0;
      tail     <= 1'b0;
      count    <= '0;
      next     <= '0;
    end else begin
      if (push) begin
        queue[tail] <= in_comp[pick];
        tail        <= !tail;
        next        <= pick + 1'b1;
      end
      if (pop) head <= !head;
      count <= count + 2'(push) - 2'(pop);
    end

  assign out_valid = count != 2'd0;
  assign out_comp  = queue[head];

endmodule
