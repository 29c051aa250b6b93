module fs_rgmii_tx (
  input  logic       mem_clk,
  input  logic       tx_clk90,
  input  logic       por_n,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       mdc,
  output logic       mdio_out,
  output logic       mdio_oe
);

  logic mem_rst_n, clk90_rst_n;

  fs_reset_sync u_mem_rst   (.clk(mem_clk),  .arst_n(por_n), .rst_n(mem_rst_n));
  fs_reset_sync u_clk90_rst (.clk(tx_clk90), .arst_n(por_n), .rst_n(clk90_rst_n));

  // idle transmit, tx_en and tx_er low in both halves
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (.D0(1'b0), .D1(1'b0), .SCLK(mem_clk), .RST(!mem_rst_n), .Q(rgmii_txd[i]));
  end
  ODDRX1F u_ctl (.D0(1'b0), .D1(1'b0), .SCLK(mem_clk), .RST(!mem_rst_n), .Q(rgmii_tx_ctl));

  // forwarded clock, a quarter period after the data
  ODDRX1F u_txc (.D0(1'b1), .D1(1'b0), .SCLK(tx_clk90), .RST(!clk90_rst_n), .Q(rgmii_txc));

  // management interface parked
  assign mdc      = 1'b0;
  assign mdio_out = 1'b0;
  assign mdio_oe  = 1'b0;

endmodule
