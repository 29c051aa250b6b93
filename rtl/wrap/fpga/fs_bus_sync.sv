module fs_bus_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,
  output logic             src_busy,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // the toggles and both words are kept, so that each synchronizer and each
  // destination bit keeps one named source register for the crossing check
  (* keep *) logic             src_request, dst_ack;
  (* keep *) logic [WIDTH-1:0] src_hold, dst_word;
  logic                        src_ack, dst_request;
  logic                        src_side_n, dst_side_n;

  // a reset of either side resets both at once, so no word from a source in
  // reset is taken and the handshake restarts from zero
  fs_reset_sync u_src_rst (.clk(src_clk), .arst_n(src_rst_n & dst_rst_n), .rst_n(src_side_n));
  fs_reset_sync u_dst_rst (.clk(dst_clk), .arst_n(src_rst_n & dst_rst_n), .rst_n(dst_side_n));

  fs_sync u_request (.clk(dst_clk), .rst_n(dst_side_n), .d(src_request), .q(dst_request));
  fs_sync u_ack     (.clk(src_clk), .rst_n(src_side_n), .d(dst_ack),     .q(src_ack));

  // source side
  assign src_busy = !src_side_n || src_request != src_ack;

  always_ff @(posedge src_clk or negedge src_side_n)
    if (!src_side_n) begin
      src_request <= 1'b0;
      src_hold    <= '0;
    end else if (src_load && !src_busy) begin
      src_request <= ~src_request;
      src_hold    <= src_data;
    end

  // destination side
  always_ff @(posedge dst_clk or negedge dst_side_n)
    if (!dst_side_n) begin
      dst_ack   <= 1'b0;
      dst_valid <= 1'b0;
      dst_word  <= '0;
    end else begin
      dst_ack   <= dst_request;
      dst_valid <= dst_request != dst_ack;
      if (dst_request != dst_ack) dst_word <= src_hold;
    end

  assign dst_data = dst_word;

endmodule
