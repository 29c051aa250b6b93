module fs_engine_queue #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 16,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0]  entry [DEPTH];
  logic [ADDR_W-1:0] head, tail;
  logic [ADDR_W:0]   count;
  logic              held, take;

  // the head entry waits in an output register, so a reader sees no ram
  // read or pointer logic. an entry pushed into an empty queue is offered
  // two cycles later
  assign held = count != '0;
  assign take = !out_valid || out_ready;

  always_ff @(posedge clk)
    if (push) entry[tail] <= push_data;

  always_ff @(posedge clk)
    if (take) out_data <= entry[head];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      head      <= '0;
      tail      <= '0;
      count     <= '0;
    end else begin
      if (take) out_valid <= held;
      if (push) tail <= tail + 1'b1;
      if (take && held) head <= head + 1'b1;
      count <= count + (ADDR_W + 1)'(push) - (ADDR_W + 1)'(take && held);
    end

endmodule
