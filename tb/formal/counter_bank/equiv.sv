module equiv #(
  parameter int N     = 13,
  parameter int INC_W = 3,
  parameter int WIDTH = 24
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

  always_comb if (started) assert (hit == hit_ref && rdata == rdata_ref);

endmodule
