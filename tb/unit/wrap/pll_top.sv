module pll_top (
  input  logic       clk25,
  input  logic       rst_btn_n,
  input  logic       usb_clk,
  input  logic [3:0] rgmii_rxc,
  output logic [3:0] led,
  output logic       sdram_a_clk,
  inout  wire  [7:0] usb_d,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n
);

  logic core_clk, mem_clk, tx_clk90, sdram_clk, locked;
  logic core_rst_n, mem_rst_n, usb_rst_n, por_n;
  logic [3:0] rx_rst_n;
  logic [1:0] core_epoch, mem_epoch;
  logic [6:0] reset_busy;
  logic [3:0] rx_por_n, rx_quiesce;
  logic       core_quiesce, mem_por_n, mem_quiesce, usb_por_n, usb_quiesce;
  logic [23:0] core_count, mem_count, tx_count, usb_count;
  logic [23:0] rx_count [4];
  logic [6:0]  reset_cmd;
  logic        host_valid, host_ready, reply_valid, reply_ready;
  logic [7:0]  host_data, reply_data;
  logic        reg_req_valid, reg_req_write, rsp_valid;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata, scratch;
  logic [16:0] cfg_wr, cfg_rd;
  logic [9:2]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata [17];
  logic        rd_cmd_valid, rd_dat_valid;
  logic [25:6] rd_cmd_addr;
  logic [1:0]  beats;

  fs_pll u_pll (.*);

  fs_reset_ctrl u_reset (
    .core_clk, .mem_clk, .usb_clk, .rx_clk(rgmii_rxc), .rst_btn_n, .pll_locked(locked),
    .reset_cmd, .rx_down(4'b0), .por_n, .reset_busy, .core_epoch, .mem_epoch,
    .core_rst_n, .core_quiesce, .mem_rst_n, .mem_por_n, .mem_quiesce, .usb_rst_n, .usb_por_n,
    .usb_quiesce, .rx_rst_n, .rx_por_n, .rx_quiesce
  );

  fs_usb_bridge u_bridge (
    .usb_clk, .usb_rst_n, .usb_quiesce, .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .usb_siwu_n, .core_clk, .core_rst_n(por_n), .host_valid, .host_ready, .host_data, .reply_valid,
    .reply_ready, .reply_data
  );

  fs_host_regs u_regs (
    .clk(core_clk), .rst_n(por_n), .host_valid, .host_ready, .host_data, .reply_valid, .reply_ready,
    .reply_data, .reg_req_valid, .reg_req_ready(core_rst_n), .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid(rsp_valid), .reg_rsp_rdata(scratch), .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .cfg_rdata,
    .rd_cmd_valid, .rd_cmd_ready(1'b1), .rd_cmd_addr, .rd_dat_valid, .rd_dat({4{12'b0, rd_cmd_addr}}),
    .pll_locked(locked), .reset_busy, .rx_down(4'b0), .core_epoch, .mem_epoch, .reset_cmd
  );

  // stand-ins for the core register port and the fabric read port
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      scratch   <= '0;
    end else begin
      rsp_valid <= reg_req_valid;
      if (reg_req_valid && reg_req_write) scratch <= reg_req_wdata ^ 32'(reg_req_addr);
    end

  always_ff @(posedge core_clk or negedge por_n)
    if (!por_n) begin
      rd_dat_valid <= 1'b0;
      beats        <= '0;
    end else begin
      if (rd_cmd_valid) rd_dat_valid <= 1'b1;
      else if (beats == 3) rd_dat_valid <= 1'b0;
      if (rd_dat_valid) beats <= beats + 1'b1;
    end

  for (genvar w = 0; w < 17; w++) begin : g_cfg
    always_ff @(posedge core_clk)
      if (cfg_rd[w]) cfg_rdata[w] <= cfg_wr[w] ? cfg_wdata : {cfg_addr, 24'(w)};
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) core_count <= '0; else core_count <= core_count + 1'b1;
  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) mem_count <= '0; else mem_count <= mem_count + 1'b1;
  always_ff @(posedge tx_clk90 or negedge mem_rst_n)
    if (!mem_rst_n) tx_count <= '0; else tx_count <= tx_count + 1'b1;
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) usb_count <= '0; else usb_count <= usb_count + 1'b1;
  for (genvar p = 0; p < 4; p++) begin : g_rx
    always_ff @(posedge rgmii_rxc[p] or negedge rx_rst_n[p])
      if (!rx_rst_n[p]) rx_count[p] <= '0; else rx_count[p] <= rx_count[p] + 1'b1;
  end

  assign led = {core_count[23] ^ usb_count[23], mem_count[23] ^ tx_count[23],
                rx_count[0][23] ^ rx_count[1][23], rx_count[2][23] ^ rx_count[3][23] ^ core_epoch[0] ^ mem_epoch[0]};

  ODDRX1F u_sdram_clk (.D0(1'b1), .D1(1'b0), .SCLK(sdram_clk), .RST(1'b0), .Q(sdram_a_clk));

endmodule
