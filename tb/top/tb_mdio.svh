  // phy management pins
  int mdc_rises = 0;

  always @(posedge mdc) mdc_rises++;

  // one read frame to phy 0, register 1, at the end of the case
  task automatic mdio_smoke();
    logic [31:0] status;
    int          rises;
    if (phy_rst_n !== 4'hf) error($sformatf("phy_rst_n is %b with PHY_RESET at 0", phy_rst_n));
    if (mdc !== 1'b0) error("mdc is not low between frames");
    rises = mdc_rises;
    host_write(16'h4400, 32'h0001_0000);
    do host_read(16'h4404, status); while (status[16]);
    if (mdc_rises - rises != 65) error($sformatf("an mdio frame gave %0d mdc pulses", mdc_rises - rises));
    $display("%t tb_top: mdio frame of %0d mdc pulses, status %08h", $realtime, mdc_rises - rises, status);
  endtask
