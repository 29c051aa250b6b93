module fs_rx_clock_monitor #(
  parameter int LOSS_CYCLES   = 100,
  parameter int STEADY_CYCLES = 5000
) (
  input  logic rx_clk,
  input  logic core_clk,
  input  logic por_n,
  output logic rx_down,
  output logic clock_present
);

  localparam int QUIET_W  = $clog2(LOSS_CYCLES + 1);
  localparam int STEADY_W = $clog2(STEADY_CYCLES + 1);

  logic rx_por_n, core_por_n;

  fs_reset_sync u_rx_por   (.clk(rx_clk),   .arst_n(por_n), .rst_n(rx_por_n));
  fs_reset_sync u_core_por (.clk(core_clk), .arst_n(por_n), .rst_n(core_por_n));

  // toggle every 8 rx_clk cycles, so each level spans three core_clk cycles
  logic [2:0] divide;
  logic       toggle;

  always_ff @(posedge rx_clk or negedge rx_por_n)
    if (!rx_por_n) begin
      divide <= '0;
      toggle <= 1'b0;
    end else begin
      divide <= divide + 1'b1;
      if (divide == 3'd7) toggle <= ~toggle;
    end

  // edge detect at core_clk
  logic toggle_at_core, toggle_seen, edge_seen;

  fs_sync u_toggle (.clk(core_clk), .rst_n(core_por_n), .d(toggle), .q(toggle_at_core));

  always_ff @(posedge core_clk or negedge core_por_n)
    if (!core_por_n) toggle_seen <= 1'b0;
    else             toggle_seen <= toggle_at_core;

  assign edge_seen = toggle_at_core ^ toggle_seen;

  // loss and recovery timers
  logic [QUIET_W-1:0]  quiet;
  logic [STEADY_W-1:0] steady;

  assign clock_present = quiet != QUIET_W'(LOSS_CYCLES);

  always_ff @(posedge core_clk or negedge core_por_n)
    if (!core_por_n) begin
      quiet   <= '0;
      steady  <= '0;
      rx_down <= 1'b0;
    end else begin
      if (edge_seen)          quiet <= '0;
      else if (clock_present) quiet <= quiet + 1'b1;

      if (!clock_present)                         steady <= '0;
      else if (steady != STEADY_W'(STEADY_CYCLES)) steady <= steady + 1'b1;

      if (!clock_present)                              rx_down <= 1'b1;
      else if (steady == STEADY_W'(STEADY_CYCLES))     rx_down <= 1'b0;
    end

endmodule
