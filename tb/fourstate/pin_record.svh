  // pin record for the four-state replay, written with +record=<file>. Each
  // line holds the time in ps, a stream number and the stream's value in hex.
  // A stream is written once per time step, with the value it settled on.
  int     record_fd = 0;
  longint record_time [18];
  logic [63:0] record_value [18];

  initial begin
    string path;
    foreach (record_time[i]) record_time[i] = -1;
    if ($value$plusargs("record=%s", path)) begin
      record_fd = $fopen(path, "w");
      if (record_fd == 0) $fatal(1, "tb_top: cannot write %s", path);
    end
  end

  function automatic longint record_now();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  task automatic record(int stream, logic [63:0] value);
    longint now;
    if (record_fd == 0) return;
    now = record_now();
    if (record_time[stream] >= 0 && record_time[stream] != now)
      $fwrite(record_fd, "%0d %0d %0h\n", record_time[stream], stream, record_value[stream]);
    record_time[stream]  = now;
    record_value[stream] = value;
  endtask

  final
    if (record_fd != 0) begin
      foreach (record_time[i])
        if (record_time[i] >= 0) $fwrite(record_fd, "%0d %0d %0h\n", record_time[i], i, record_value[i]);
      $fwrite(record_fd, "%0d 15 0\n", record_now());
      $fclose(record_fd);
    end

  // inputs, and the sides of the shared lines that the models drive
  logic [63:0] pins_out;

  always @(clk25) record(0, 64'(clk25));
  always @(rst_btn_n) record(1, 64'(rst_btn_n));
  for (genvar p = 0; p < PORTS; p++) begin : g_record_phy
    always @(rgmii_rxc[p] or rgmii_rx_ctl[p] or rgmii_rxd[4 * p +: 4])
      record(2 + p, 64'({rgmii_rxc[p], rgmii_rx_ctl[p], rgmii_rxd[4 * p +: 4]}));
  end
  always @(u_sdram_a.drive or u_sdram_a.drive_word) record(6, 64'({u_sdram_a.drive, u_sdram_a.drive_word}));
  always @(u_sdram_b.drive or u_sdram_b.drive_word) record(7, 64'({u_sdram_b.drive, u_sdram_b.drive_word}));
  always @(usb_clk) record(8, 64'(usb_clk));
  always @(usb_rxf_n or usb_txe_n) record(9, 64'({usb_rxf_n, usb_txe_n}));
  always @(usb_oe_n or usb_d) record(10, 64'({!usb_oe_n, usb_oe_n ? 8'h00 : usb_d}));
  always @(mdio_phy_drive or mdio) record(11, 64'({|mdio_phy_drive, mdio}));

  // the pll's outputs, which the replay takes in place of its own pll model,
  // because the model's edges land a picosecond apart in the two simulators
  always @(u_top.u_pll.u_pll.CLKOP or u_top.u_pll.u_pll.CLKOS or u_top.u_pll.u_pll.CLKOS2 or
           u_top.u_pll.u_pll.CLKOS3 or u_top.u_pll.u_pll.LOCK)
    record(14, 64'({u_top.u_pll.u_pll.LOCK, u_top.u_pll.u_pll.CLKOS3, u_top.u_pll.u_pll.CLKOS2,
                    u_top.u_pll.u_pll.CLKOS, u_top.u_pll.u_pll.CLKOP}));

  // outputs other than clocks and usb strobes, for the replay to compare
  assign pins_out = 64'({sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n, sdram_a_ba,
                         sdram_a_addr, sdram_a_dqm, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n,
                         sdram_b_we_n, sdram_b_ba, sdram_b_addr, sdram_b_dqm, usb_siwu_n, mdc, phy_rst_n});
  always @(pins_out) record(12, pins_out);
  always @(rgmii_tx_ctl or rgmii_txd or led) record(13, 64'({rgmii_tx_ctl, rgmii_txd, led}));

  // usb strobes, and each byte that the chip took from the bridge, for the
  // replay's host side
  always @(usb_rd_n or usb_wr_n or usb_oe_n) record(16, 64'({usb_rd_n, usb_wr_n, usb_oe_n}));
  always @(posedge usb_clk) if (!usb_wr_n && !usb_txe_n) record(17, 64'(usb_d));
