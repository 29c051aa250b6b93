module fs_top
  import fs_pkg::*;
#(
  parameter int LOSS_CYCLES   = 100,
  parameter int STEADY_CYCLES = 5000,
  parameter int REF_INTERVAL  = 1875,
  parameter int INIT_WAIT     = 12500
) (
  input  logic        clk25,
  input  logic        rst_btn_n,
  output logic [3:0]  led,

  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic [3:0]  phy_rst_n,

  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [11:0] sdram_a_addr,
  inout  wire  [31:0] sdram_a_dq,
  output logic [3:0]  sdram_a_dqm,

  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [11:0] sdram_b_addr,
  inout  wire  [31:0] sdram_b_dq,
  output logic [3:0]  sdram_b_dqm,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // clocks
  logic core_clk, mem_clk, tx_clk90, sdram_clk, pll_locked;

  // sdram clock lags mem_clk by half a period, see the sdram interface budget
  fs_pll #(.SDRAM_DELAY_PS(4000)) u_pll (
    .clk25, .core_clk, .mem_clk, .tx_clk90, .sdram_clk, .locked(pll_locked)
  );

  // resets
  logic [6:0] reset_cmd, reset_busy;
  logic [3:0] rx_down, rx_rst_n, rx_quiesce;
  logic [1:0] core_epoch;
  logic       por_n, core_rst_n, mem_rst_n, mem_por_n, usb_rst_n, usb_quiesce, mem_quiesce, core_quiesce;

  /* verilator lint_off PINCONNECTEMPTY */
  fs_reset_ctrl u_reset_ctrl (
    .core_clk, .mem_clk, .usb_clk, .rx_clk(rgmii_rxc),
    .rst_btn_n, .pll_locked, .reset_cmd, .rx_down,
    .por_n, .reset_busy, .core_epoch, .mem_epoch(),
    .core_rst_n, .core_quiesce,
    .mem_rst_n, .mem_por_n, .mem_quiesce,
    .usb_rst_n, .usb_por_n(), .usb_quiesce,
    .rx_rst_n, .rx_por_n(), .rx_quiesce
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register windows of the prototype units
  localparam int WINDOWS = 18;
  localparam int WIN_CONSUMER = 7, WIN_PORT = 8, WIN_FABRIC = 12, WIN_TRACE = 15, WIN_MDIO = 17;

  logic [WINDOWS-1:0] cfg_wr, cfg_rd;
  logic [9:2]         cfg_addr;
  logic [31:0]        cfg_wdata;
  logic [31:0]        cfg_rdata [WINDOWS];

  // receive ports
  logic [PORTS-1:0]   rx_valid, rx_ready, rx_first, rx_last;
  logic [31:0]        rx_data  [PORTS];
  logic [1:0]         rx_count [PORTS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS-1:0]   port_mdc, port_mdio_out, port_mdio_oe;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    fs_rx_port #(.LOSS_CYCLES(LOSS_CYCLES), .STEADY_CYCLES(STEADY_CYCLES)) u_port (
      .rx_clk(rgmii_rxc[port]),
      .rgmii_rxd(rgmii_rxd[4 * port +: 4]), .rgmii_rx_ctl(rgmii_rx_ctl[port]),
      .rgmii_txc(rgmii_txc[port]), .rgmii_txd(rgmii_txd[4 * port +: 4]),
      .rgmii_tx_ctl(rgmii_tx_ctl[port]),
      .mdc(port_mdc[port]), .mdio_out(port_mdio_out[port]), .mdio_oe(port_mdio_oe[port]),
      .core_clk, .mem_clk, .tx_clk90,
      .por_n, .rx_rst_n(rx_rst_n[port]), .quiesce(rx_quiesce[port]),
      .core_rst_n,
      .rx_valid(rx_valid[port]), .rx_ready(rx_ready[port]), .rx_data(rx_data[port]),
      .rx_first(rx_first[port]), .rx_last(rx_last[port]), .rx_count(rx_count[port]),
      .rx_down(rx_down[port]),
      .cfg_wr(cfg_wr[WIN_PORT + port]), .cfg_rd(cfg_rd[WIN_PORT + port]), .cfg_addr, .cfg_wdata,
      .cfg_rdata(cfg_rdata[WIN_PORT + port])
    );
  end

  // phy management, alive through every reset but power-on
  logic mdio_out, mdio_oe;

  fs_mdio u_mdio (
    .clk(core_clk), .rst_n(por_n),
    .cfg_wr(cfg_wr[WIN_MDIO]), .cfg_rd(cfg_rd[WIN_MDIO]), .cfg_addr, .cfg_wdata,
    .cfg_rdata(cfg_rdata[WIN_MDIO]),
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio), .phy_rst_n
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // core
  logic               wr_cmd_valid, wr_cmd_ready, wr_dat_valid, wr_dat_ready;
  logic [25:6]        wr_cmd_addr;
  logic [6:0]         wr_cmd_tag, wr_ack_tag;
  logic [3:0]         wr_cmd_epoch, wr_ack_epoch;
  logic [127:0]       wr_dat;
  logic [15:0]        wr_dat_be;
  logic               wr_ack_valid, wr_ack_abort;
  logic [1:0]         mem_epoch;
  logic               publish_valid, page_return_valid, page_return_ready;
  logic [RING_W-1:0]  publish_ring, page_return_ring;
  logic [PAGE_W-1:0]  publish_page, page_return_page;
  logic [ENTRY_W-1:0] publish_index;
  logic               reg_req_valid, reg_req_ready, reg_req_write, reg_rsp_valid;
  logic [15:0]        reg_req_addr;
  logic [31:0]        reg_req_wdata, reg_rsp_rdata;
  logic               trace_valid;
  trace_t             trace;

  fs_core u_core (
    .clk(core_clk), .rst_n(core_rst_n), .quiesce(core_quiesce), .core_epoch, .mem_epoch,
    .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_count,
    .wr_cmd_valid, .wr_cmd_ready, .wr_cmd_addr, .wr_cmd_tag, .wr_cmd_epoch,
    .wr_dat_valid, .wr_dat_ready, .wr_dat, .wr_dat_be,
    .wr_ack_valid, .wr_ack_tag, .wr_ack_epoch, .wr_ack_abort,
    .publish_valid, .publish_ring, .publish_page, .publish_index,
    .page_return_valid, .page_return_ready, .page_return_ring, .page_return_page,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata,
    .trace_valid, .trace
  );

  // memory fabric and sdram controllers
  logic [1:0]         rd_cmd_valid, rd_cmd_ready, rd_dat_valid;
  logic [25:6]        rd_cmd_addr [2];
  logic [127:0]       rd_dat [2];
  logic [1:0][3:0]    sd_cmd, sd_dqm;
  logic [1:0][1:0]    sd_ba;
  logic [1:0][11:0]   sd_a;
  logic [1:0][31:0]   sd_dq_o, sd_dq_i;
  logic [1:0]         sd_dq_oe;
  logic [31:0]        fabric_rdata [3];

  fs_mem_fabric #(.REF_INTERVAL(REF_INTERVAL), .INIT_WAIT(INIT_WAIT)) u_fabric (
    .core_clk, .core_rst_n, .core_por_n(por_n),
    .mem_clk, .mem_rst_n, .mem_por_n, .quiesce(mem_quiesce),
    .wr_cmd_valid, .wr_cmd_ready, .wr_cmd_addr, .wr_cmd_tag, .wr_cmd_epoch,
    .wr_dat_valid, .wr_dat_ready, .wr_dat, .wr_dat_be,
    .wr_ack_valid, .wr_ack_tag, .wr_ack_epoch, .wr_ack_abort,
    .mem_epoch,
    .rd_cmd_valid, .rd_cmd_ready, .rd_cmd_addr, .rd_dat_valid, .rd_dat,
    .cfg_wr(cfg_wr[WIN_FABRIC +: 3]), .cfg_rd(cfg_rd[WIN_FABRIC +: 3]), .cfg_addr, .cfg_wdata,
    .cfg_rdata(fabric_rdata),
    .sd_cmd, .sd_ba, .sd_a, .sd_dq_o, .sd_dq_oe, .sd_dqm, .sd_dq_i
  );

  for (genvar window = 0; window < 3; window++) begin : g_fabric_rdata
    assign cfg_rdata[WIN_FABRIC + window] = fabric_rdata[window];
  end

  fs_sdram_io u_sdram_a_io (
    .mem_clk, .sdram_clk,
    .sd_cmd(sd_cmd[0]), .sd_ba(sd_ba[0]), .sd_a(sd_a[0]), .sd_dq_o(sd_dq_o[0]),
    .sd_dq_oe(sd_dq_oe[0]), .sd_dqm(sd_dqm[0]), .sd_dq_i(sd_dq_i[0]),
    .sdram_clk_pin(sdram_a_clk), .sdram_cke(sdram_a_cke), .sdram_cs_n(sdram_a_cs_n),
    .sdram_ras_n(sdram_a_ras_n), .sdram_cas_n(sdram_a_cas_n), .sdram_we_n(sdram_a_we_n),
    .sdram_ba(sdram_a_ba), .sdram_a(sdram_a_addr), .sdram_dqm(sdram_a_dqm), .sdram_dq(sdram_a_dq)
  );

  fs_sdram_io u_sdram_b_io (
    .mem_clk, .sdram_clk,
    .sd_cmd(sd_cmd[1]), .sd_ba(sd_ba[1]), .sd_a(sd_a[1]), .sd_dq_o(sd_dq_o[1]),
    .sd_dq_oe(sd_dq_oe[1]), .sd_dqm(sd_dqm[1]), .sd_dq_i(sd_dq_i[1]),
    .sdram_clk_pin(sdram_b_clk), .sdram_cke(sdram_b_cke), .sdram_cs_n(sdram_b_cs_n),
    .sdram_ras_n(sdram_b_ras_n), .sdram_cas_n(sdram_b_cas_n), .sdram_we_n(sdram_b_we_n),
    .sdram_ba(sdram_b_ba), .sdram_a(sdram_b_addr), .sdram_dqm(sdram_b_dqm), .sdram_dq(sdram_b_dq)
  );

  // page consumer, read port 0
  fs_page_consumer u_consumer (
    .clk(core_clk), .rst_n(core_rst_n), .mem_epoch,
    .cfg_wr(cfg_wr[WIN_CONSUMER]), .cfg_rd(cfg_rd[WIN_CONSUMER]), .cfg_addr, .cfg_wdata,
    .cfg_rdata(cfg_rdata[WIN_CONSUMER]),
    .publish_valid, .publish_ring, .publish_page, .publish_index,
    .rd_cmd_valid(rd_cmd_valid[0]), .rd_cmd_ready(rd_cmd_ready[0]), .rd_cmd_addr(rd_cmd_addr[0]),
    .rd_dat_valid(rd_dat_valid[0]), .rd_dat(rd_dat[0]),
    .page_return_valid, .page_return_ready, .page_return_ring, .page_return_page
  );

  // trace capture
  fs_trace u_trace (
    .clk(core_clk), .rst_n(core_rst_n),
    .trace_valid, .trace_record(trace),
    .cfg_wr(cfg_wr[WIN_TRACE]), .cfg_rd(cfg_rd[WIN_TRACE]), .cfg_addr, .cfg_wdata,
    .cfg_rdata(cfg_rdata[WIN_TRACE])
  );

  // host bridge, alive through every reset but power-on
  logic       host_valid, host_ready, reply_valid, reply_ready;
  logic [7:0] host_data, reply_data;

  fs_usb_bridge u_usb_bridge (
    .usb_clk, .usb_rst_n, .usb_quiesce,
    .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .core_clk, .core_rst_n(por_n),
    .host_valid, .host_ready, .host_data, .reply_valid, .reply_ready, .reply_data
  );

  // the lock output of the pll is asynchronous to every clock
  logic pll_locked_core;
  fs_sync u_locked_sync (.clk(core_clk), .rst_n(por_n), .d(pll_locked), .q(pll_locked_core));

  fs_host_regs #(.WINDOWS(WINDOWS)) u_host_regs (
    .clk(core_clk), .rst_n(por_n),
    .host_valid, .host_ready, .host_data, .reply_valid, .reply_ready, .reply_data,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata,
    .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .cfg_rdata,
    .rd_cmd_valid(rd_cmd_valid[1]), .rd_cmd_ready(rd_cmd_ready[1]), .rd_cmd_addr(rd_cmd_addr[1]),
    .rd_dat_valid(rd_dat_valid[1]), .rd_dat(rd_dat[1]),
    .pll_locked(pll_locked_core), .reset_busy, .rx_down, .core_epoch, .mem_epoch,
    .reset_cmd
  );

  // windows served inside the host register block or by the core
  for (genvar window = 0; window < 7; window++) begin : g_unused_rdata
    assign cfg_rdata[window] = '0;
  end
  assign cfg_rdata[16] = '0;

  // status lights
  logic [24:0] heartbeat;
  always_ff @(posedge core_clk or negedge por_n)
    if (!por_n) heartbeat <= '0;
    else        heartbeat <= heartbeat + 1'b1;

  assign led = {heartbeat[24], |rx_down, core_rst_n, pll_locked};

endmodule
