package fs_reset_check_pkg;

  int violations = 0;

  // two-state simulation starts every flop at zero, so nothing is checked
  // before each domain has left its power-on reset once
  bit armed = 0;

  function automatic void report(string where, string what);
    if (!armed) return;
    violations++;
    if (violations <= 20) $display("%t fs_reset_checker ERROR %s: %s", $realtime, where, what);
  endfunction

endpackage

// a port of the top level takes a transfer while the logic behind it is in reset
module fs_reset_checker (
  input logic        core_clk,
  input logic        mem_clk,
  input logic        usb_clk,
  input logic [3:0]  rgmii_rxc,
  input logic        core_rst_n,
  input logic        mem_rst_n,
  input logic        usb_rst_n,
  input logic [3:0]  rx_rst_n,

  input logic [3:0]  rx_valid,
  input logic [3:0]  rx_ready,
`ifndef RX_NETLIST
  input logic [3:0]  mac_byte_valid,
`endif
  input logic        wr_cmd_valid,
  input logic        wr_cmd_ready,
  input logic        wr_dat_valid,
  input logic        wr_dat_ready,
  input logic [1:0]  rd_cmd_valid,
  input logic [1:0]  rd_cmd_ready,
  input logic [1:0]  rd_dat_valid,
  input logic        wr_ack_valid,
  input logic        reg_req_valid,
  input logic        reg_req_ready,
  input logic        host_valid,
  input logic        host_ready,
  input logic        reply_valid,
  input logic        reply_ready,
  input logic [1:0][3:0] sd_cmd,
  input logic        usb_rd_n,
  input logic        usb_wr_n,
  input logic        usb_rxf_n,
  input logic        usb_txe_n
);
  import fs_reset_check_pkg::report;

  localparam logic [3:0] SDRAM_NOP = 4'b1111;

  always @(posedge core_clk)
    if (core_rst_n && mem_rst_n && usb_rst_n && &rx_rst_n) fs_reset_check_pkg::armed = 1'b1;

  // core_clk ports
  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++)
      if (rx_valid[p] && rx_ready[p] && !core_rst_n)
        report($sformatf("rx_frame[%0d]", p), "word taken in a core reset");

    if (wr_cmd_valid && wr_cmd_ready && !(mem_rst_n && core_rst_n))
      report("mem_write", $sformatf("command taken, core reset %b, memory reset %b", !core_rst_n, !mem_rst_n));
    if (wr_dat_valid && wr_dat_ready && !(mem_rst_n && core_rst_n))
      report("mem_write", $sformatf("data beat taken, core reset %b, memory reset %b", !core_rst_n, !mem_rst_n));
    if (rd_cmd_valid[0] && rd_cmd_ready[0] && !(mem_rst_n && core_rst_n))
      report("consumer read", $sformatf("command taken, core reset %b, memory reset %b", !core_rst_n, !mem_rst_n));
    if (rd_cmd_valid[1] && rd_cmd_ready[1] && !(mem_rst_n && core_rst_n))
      report("host memory read", $sformatf("command taken, core reset %b, memory reset %b", !core_rst_n, !mem_rst_n));

    // returns have no ready, so any beat counts
    if (wr_ack_valid && !(mem_rst_n && core_rst_n))
      report("mem_ack", $sformatf("acknowledgement, core reset %b, memory reset %b", !core_rst_n, !mem_rst_n));
    if (rd_dat_valid[0] && !(mem_rst_n && core_rst_n))
      report("consumer read", $sformatf("data beat, core reset %b, memory reset %b", !core_rst_n, !mem_rst_n));
    if (rd_dat_valid[1] && !(mem_rst_n && core_rst_n))
      report("host memory read", $sformatf("data beat, core reset %b, memory reset %b", !core_rst_n, !mem_rst_n));

    if (reg_req_valid && reg_req_ready && !core_rst_n)
      report("reg", "request taken in a core reset");

    if (host_valid && host_ready && !usb_rst_n)
      report("host command bytes", "byte taken in a usb reset");
    if (reply_valid && reply_ready && !usb_rst_n)
      report("reply bytes", "byte taken in a usb reset");
  end

  // memory pins
  always @(posedge mem_clk)
    for (int c = 0; c < 2; c++)
      if (sd_cmd[c] != SDRAM_NOP && !mem_rst_n)
        report($sformatf("sdram %s", c == 0 ? "a" : "b"), $sformatf("command %b in a memory reset", sd_cmd[c]));

  // usb fifo pins
  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_rxf_n && !usb_rst_n) report("usb fifo", "byte read in a usb reset");
    if (!usb_wr_n && !usb_txe_n && !usb_rst_n) report("usb fifo", "byte written in a usb reset");
  end

`ifndef RX_NETLIST
  // receive mac into the bridge
  for (genvar p = 0; p < 4; p++) begin : g_port
    always @(posedge rgmii_rxc[p])
      if (mac_byte_valid[p] && !rx_rst_n[p])
        report($sformatf("receive port %0d", p), "byte written in a port reset");
  end
`endif

endmodule

// every dual-clock fifo shows full to its writer and empty to its reader
// while either side is in reset
module fs_fifo_reset_checker (
  input logic wr_clk,
  input logic wr_rst_n,
  input logic wr_valid,
  input logic wr_ready,
  input logic rd_clk,
  input logic rd_rst_n,
  input logic rd_valid,
  input logic rd_ready
);
  import fs_reset_check_pkg::report;

  always @(posedge wr_clk)
    if (wr_valid && wr_ready && !(wr_rst_n && rd_rst_n))
      report($sformatf("%m"), $sformatf("write taken, writer reset %b, reader reset %b", !wr_rst_n, !rd_rst_n));

  always @(posedge rd_clk)
    if (rd_valid && rd_ready && !(wr_rst_n && rd_rst_n))
      report($sformatf("%m"), $sformatf("read taken, writer reset %b, reader reset %b", !wr_rst_n, !rd_rst_n));

endmodule

`ifdef RX_NETLIST
bind fs_top fs_reset_checker u_reset_checker (.*);
`else
bind fs_top fs_reset_checker u_reset_checker (
  .*,
  .mac_byte_valid({g_port[3].u_port.byte_valid, g_port[2].u_port.byte_valid,
                   g_port[1].u_port.byte_valid, g_port[0].u_port.byte_valid})
);
`endif

bind fs_async_fifo fs_fifo_reset_checker u_reset_checker (.*);
