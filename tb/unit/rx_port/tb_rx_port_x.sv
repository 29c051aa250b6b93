`timescale 1ns / 1ps

module tb_rx_port_x;

  logic rx_clk = 0, core_clk = 0, mem_clk = 0, tx_clk90 = 0;
  logic por_n = 0, core_rst_n = 0;
  logic cfg_rd = 0;
  logic [9:2] cfg_addr = '0;

  always #4  rx_clk   = ~rx_clk;
  always #10 core_clk = ~core_clk;
  always #4  mem_clk  = ~mem_clk;
  initial begin
    #2;
    forever #4 tx_clk90 = ~tx_clk90;
  end

  wire        rx_valid, rx_first, rx_last, rx_down;
  wire [31:0] rx_data, cfg_rdata;
  wire [1:0]  rx_count;
  wire        txc, tx_ctl, mdc, mdio_out, mdio_oe;
  wire [3:0]  txd;

  fs_rx_port dut (
    .rx_clk, .rgmii_rxd(4'h0), .rgmii_rx_ctl(1'b0),
    .rgmii_txc(txc), .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl), .mdc, .mdio_out, .mdio_oe,
    .core_clk, .mem_clk, .tx_clk90, .por_n, .rx_rst_n(!rx_down), .quiesce(1'b0), .core_rst_n,
    .rx_valid, .rx_ready(1'b1), .rx_data, .rx_first, .rx_last, .rx_count,
    .rx_down,
    .cfg_wr(1'b0), .cfg_rd, .cfg_addr, .cfg_wdata(32'h0), .cfg_rdata
  );

  int failed = 0;

  // every control output is known from the first core cycle after reset
  initial begin
    #100 por_n = 1;
    #100 core_rst_n = 1;
    repeat (400) begin
      @(posedge core_clk);
      #1;
      if ((^{rx_valid, rx_down, cfg_rdata, txd, tx_ctl, mdc, mdio_oe}) === 1'bx) failed++;
      cfg_rd   = !cfg_rd;
      cfg_addr = cfg_addr + 8'd1;
    end
    if ((txc === 1'bx)) failed++;
    $display("%0d passed, %0d failed", failed == 0 ? 1 : 0, failed == 0 ? 0 : 1);
    if (failed != 0) $fatal(1, "unknown control output after reset");
    $finish;
  end

endmodule
