module fs_rx_port #(
  parameter int LOSS_CYCLES   = 100,
  parameter int STEADY_CYCLES = 5000
) (
  input  logic        rx_clk,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,

  input  logic        core_clk,
  input  logic        mem_clk,
  input  logic        tx_clk90,
  input  logic        por_n,
  input  logic        rx_rst_n,
  input  logic        quiesce,
  input  logic        core_rst_n,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  output logic        rx_first,
  output logic        rx_last,
  output logic [1:0]  rx_count,

  output logic        rx_down,

  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [9:2]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata
);

  // receive domain resets
  logic rx_ptr_rst_n, rx_logic_rst_n, stop;

  fs_reset_sync u_rx_ptr_rst   (.clk(rx_clk), .arst_n(por_n & core_rst_n),            .rst_n(rx_ptr_rst_n));
  fs_reset_sync u_rx_logic_rst (.clk(rx_clk), .arst_n(por_n & core_rst_n & rx_rst_n), .rst_n(rx_logic_rst_n));
  fs_sync       u_quiesce      (.clk(rx_clk), .rst_n(rx_ptr_rst_n), .d(quiesce), .q(stop));

  // the core side watches a copy of the logic reset, so that the placer keeps
  // the synchronizer beside the port logic it releases instead of pulling it
  // towards the core
  logic rx_logic_core_n;

  always_ff @(posedge rx_clk or negedge rx_logic_rst_n)
    if (!rx_logic_rst_n) rx_logic_core_n <= 1'b0;
    else                 rx_logic_core_n <= 1'b1;

  // mac
  logic        byte_valid, frame_start, frame_end;
  logic [7:0]  byte_data;
  logic [10:0] frame_bytes;
  logic        frame_fcs_bad, frame_er, frame_runt, frame_oversize, frame_aborted;
  logic        line_dv, listening, preamble_lost;

  fs_rgmii_rx u_mac (
    .rx_clk, .rst_n(rx_logic_rst_n), .line_rst_n(rx_ptr_rst_n), .rgmii_rxd, .rgmii_rx_ctl, .stop,
    .byte_valid, .byte_data, .frame_start, .frame_end, .frame_bytes,
    .frame_fcs_bad, .frame_er, .frame_runt, .frame_oversize, .frame_aborted,
    .line_dv, .listening, .preamble_lost
  );

  // bridge
  logic       drop_valid, committed;
  logic [2:0] drop_reason;

  fs_speed_bridge u_bridge (
    .wr_clk(rx_clk), .wr_rst_n(rx_logic_rst_n), .wr_ptr_rst_n(rx_ptr_rst_n), .wr_stop(stop),
    .byte_valid, .byte_data, .frame_start, .frame_end, .frame_bytes,
    .frame_fcs_bad, .frame_er, .frame_runt, .frame_oversize, .frame_aborted,
    .drop_valid, .drop_reason, .committed,
    .rd_clk(core_clk), .rd_rst_n(core_rst_n),
    .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_count
  );

  // A frame whose RX_DV rises while the MAC is held in reset, stopped or
  // still waiting for an idle line is never seen by it. These flops run
  // through the port reset so that such a frame is still counted, and so is
  // a frame that the MAC drops in its preamble.
  localparam logic [2:0] DROP_NOT_LISTENING = 3'd6;

  logic dv_seen, dv_before, unheard, unheard_pending;
  logic record_write, record_room;

  assign unheard      = (dv_seen && !dv_before && !listening) || preamble_lost;
  assign record_write = drop_valid || unheard_pending;

  always_ff @(posedge rx_clk or negedge rx_ptr_rst_n)
    if (!rx_ptr_rst_n) begin
      dv_seen         <= 1'b1;
      dv_before       <= 1'b1;
      unheard_pending <= 1'b0;
    end else begin
      dv_seen         <= line_dv;
      dv_before       <= dv_seen;
      unheard_pending <= unheard || (unheard_pending && (drop_valid || !record_room));
    end

  // A frame that the MAC hears is open from the cycle after its first byte
  // until it is committed, its drop is recorded or its preamble is lost. A
  // stopped clock can end it in between, with the MAC and bridge then reset,
  // so the core counts it when the port goes down. In the first cycle of the
  // returning clock the logic is still in reset and the flag is cleared.
  logic rx_active, frame_open, heard, frame_closed;

  always_ff @(posedge rx_clk or negedge rx_logic_rst_n)
    if (!rx_logic_rst_n) rx_active <= 1'b0;
    else                 rx_active <= 1'b1;

  assign heard        = dv_seen && !dv_before && listening;
  assign frame_closed = committed || drop_valid || preamble_lost;

  always_ff @(posedge rx_clk or negedge rx_ptr_rst_n)
    if (!rx_ptr_rst_n) frame_open <= 1'b0;
    else               frame_open <= heard || (frame_open && rx_active && !frame_closed);

  // drop records to core_clk, the bridge's first
  logic       record_valid;
  logic [2:0] record_reason;

  fs_async_fifo #(.WIDTH(3), .ADDR_W(3)) u_records (
    .wr_clk(rx_clk), .wr_rst_n(rx_ptr_rst_n), .wr_valid(record_write), .wr_ready(record_room),
    .wr_data(drop_valid ? drop_reason : DROP_NOT_LISTENING),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_valid(record_valid), .rd_ready(1'b1), .rd_data(record_reason)
  );

  // clock loss
  logic clock_present;

  fs_rx_clock_monitor #(.LOSS_CYCLES(LOSS_CYCLES), .STEADY_CYCLES(STEADY_CYCLES)) u_monitor (
    .rx_clk, .core_clk, .por_n, .rx_down, .clock_present
  );

  // transmit
  fs_rgmii_tx u_tx (
    .mem_clk, .tx_clk90, .por_n, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .mdc, .mdio_out, .mdio_oe
  );

  // status at core_clk
  logic frame_open_at_core, logic_rst_at_core_n, down_seen, down_rise, loss_drop;

  fs_sync u_frame_open (.clk(core_clk), .rst_n(core_rst_n), .d(frame_open),     .q(frame_open_at_core));
  fs_sync u_logic_rst  (.clk(core_clk), .rst_n(core_rst_n), .d(rx_logic_core_n), .q(logic_rst_at_core_n));

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) down_seen <= 1'b0;
    else             down_seen <= rx_down;

  assign down_rise = rx_down && !down_seen;
  assign loss_drop = down_rise && frame_open_at_core;

  // counters
  localparam int COUNTERS = 13;
  localparam int C_BYTES = 0, C_FRAMES = 1, C_DROPS = 2, C_STALLED = 3, C_FCS = 4, C_ER = 5,
                 C_RUNT = 6, C_OVERSIZE = 7, C_OVERFLOW = 8, C_CLOCK_LOSS = 9, C_RESET = 10,
                 C_LINK_DOWN = 11, C_NOT_LISTENING = 12;

  logic [2:0]  increment [COUNTERS];
  logic        transfer;

  assign transfer = rx_valid && rx_ready;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) increment[k] = '0;
    if (transfer) increment[C_BYTES] = rx_last ? {1'b0, rx_count} + 3'd1 : 3'd4;
    increment[C_FRAMES]     = {2'b0, transfer && rx_last};
    increment[C_DROPS]      = {2'b0, record_valid} + {2'b0, loss_drop};
    increment[C_STALLED]    = {2'b0, rx_valid && !rx_ready};
    increment[C_CLOCK_LOSS] = {2'b0, loss_drop};
    increment[C_LINK_DOWN]  = {2'b0, down_rise};
    if (record_valid)
      unique case (record_reason)
        3'd0:    increment[C_FCS]           = 3'd1;
        3'd1:    increment[C_ER]            = 3'd1;
        3'd2:    increment[C_RUNT]          = 3'd1;
        3'd3:    increment[C_OVERSIZE]      = 3'd1;
        3'd4:    increment[C_OVERFLOW]      = 3'd1;
        3'd6:    increment[C_NOT_LISTENING] = 3'd1;
        default: increment[C_RESET]         = 3'd1;
      endcase
  end

  logic        counter_hit;
  logic [31:0] counter_data;

  fs_counter_bank #(.N(COUNTERS), .INC_W(3), .BASE(8'h40)) u_counters (
    .clk(core_clk), .rst_n(core_rst_n), .inc(increment), .cfg_rd, .cfg_addr,
    .cfg_hit(counter_hit), .cfg_rdata(counter_data)
  );

  // nothing is writable
  logic unused;

  assign unused = ^{cfg_wr, cfg_wdata};

  // status register
  logic [31:0] status_data;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) status_data <= '0;
    else             status_data <= cfg_rd && cfg_addr == 8'h00 ?
                                    {29'b0, !logic_rst_at_core_n, clock_present, !rx_down} : '0;

  assign cfg_rdata = counter_hit ? counter_data : status_data;

endmodule
