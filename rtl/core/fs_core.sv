module fs_core
  import fs_pkg::*;
#(
  parameter int STORE_LATENCY = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                quiesce,
  input  logic [1:0]          core_epoch,
  input  logic [1:0]          mem_epoch,

  // received frames
  input  logic [PORTS-1:0]    rx_valid,
  output logic [PORTS-1:0]    rx_ready,
  input  logic [31:0]         rx_data  [PORTS],
  input  logic [PORTS-1:0]    rx_first,
  input  logic [PORTS-1:0]    rx_last,
  input  logic [1:0]          rx_count [PORTS],

  // memory writes and acknowledgements
  output logic                wr_cmd_valid,
  input  logic                wr_cmd_ready,
  output logic [25:6]         wr_cmd_addr,
  output logic [6:0]          wr_cmd_tag,
  output logic [3:0]          wr_cmd_epoch,
  output logic                wr_dat_valid,
  input  logic                wr_dat_ready,
  output logic [127:0]        wr_dat,
  output logic [15:0]         wr_dat_be,
  input  logic                wr_ack_valid,
  input  logic [6:0]          wr_ack_tag,
  input  logic [3:0]          wr_ack_epoch,
  input  logic                wr_ack_abort,

  // ring publication and returned pages
  output logic                publish_valid,
  output logic [RING_W-1:0]   publish_ring,
  output logic [PAGE_W-1:0]   publish_page,
  output logic [ENTRY_W-1:0]  publish_index,
  input  logic                page_return_valid,
  output logic                page_return_ready,
  input  logic [RING_W-1:0]   page_return_ring,
  input  logic [PAGE_W-1:0]   page_return_page,

  // register bus
  input  logic                reg_req_valid,
  output logic                reg_req_ready,
  input  logic                reg_req_write,
  input  logic [15:0]         reg_req_addr,
  input  logic [31:0]         reg_req_wdata,
  output logic                reg_rsp_valid,
  output logic [31:0]         reg_rsp_rdata,

  // decisions
  output logic                trace_valid,
  output trace_t              trace
);

  localparam int WINDOWS = 6;

  // register windows 0x0400 to 0x1bff
  logic [WINDOWS-1:0] cfg_wr, cfg_rd;
  logic [9:2]         cfg_addr;
  logic [31:0]        cfg_wdata;
  logic [31:0]        cfg_rdata [WINDOWS];

  fs_core_regs #(.WINDOWS(WINDOWS)) u_regs (
    .clk, .rst_n, .quiesce,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata,
    .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .cfg_rdata
  );

  // hash key and parsers, window 0x0400
  logic [39:0]        key_head;
  logic               key_bank;
  logic               key_wr;
  logic [4:0]         key_addr;
  logic [7:0]         key_byte;
  logic [PORTS-1:0]   key_old;
  logic               key_hit;
  logic [31:0]        key_rdata;
  logic [PORTS-1:0]   parser_hit;
  logic [31:0]        parser_rdata [PORTS];

  fs_hash_key #(.UNITS(PORTS)) u_hash_key (
    .clk, .rst_n,
    .cfg_wr(cfg_wr[0]), .cfg_rd(cfg_rd[0]), .cfg_addr, .cfg_wdata,
    .cfg_hit(key_hit), .cfg_rdata(key_rdata), .key_head, .key_bank, .key_wr, .key_addr, .key_byte,
    .key_old
  );

  logic [PORTS-1:0]   desc_valid, desc_ready;
  descriptor_t        desc [PORTS];
  logic [PORTS-1:0]   stage_valid, stage_ready, stage_end;
  logic [31:0]        stage_data  [PORTS];
  logic [2:0]         stage_bytes [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_parser
    fs_parser #(.COUNTER_BASE(8'(8'h40 + 8'h20 * port))) u_parser (
      .clk, .rst_n,
      .rx_valid(rx_valid[port]), .rx_ready(rx_ready[port]), .rx_data(rx_data[port]),
      .rx_first(rx_first[port]), .rx_last(rx_last[port]), .rx_count(rx_count[port]),
      .key_head, .key_bank, .key_wr, .key_addr, .key_byte, .key_old(key_old[port]),
      .desc_valid(desc_valid[port]), .desc_ready(desc_ready[port]), .desc(desc[port]),
      .stage_valid(stage_valid[port]), .stage_ready(stage_ready[port]),
      .stage_data(stage_data[port]), .stage_bytes(stage_bytes[port]), .stage_end(stage_end[port]),
      .cfg_rd(cfg_rd[0]), .cfg_addr, .cfg_hit(parser_hit[port]), .cfg_rdata(parser_rdata[port])
    );
  end

  always_comb begin
    cfg_rdata[0] = key_hit ? key_rdata : '0;
    for (int port = 0; port < PORTS; port++)
      if (parser_hit[port]) cfg_rdata[0] = parser_rdata[port];
  end

  // engine, windows 0x0800 rss, 0x0c00 flow table, 0x1000 engine
  logic [PORTS-1:0]   ext_valid, ext_ready;
  extent_t            ext [PORTS];
  logic               close_valid, close_ready;
  close_t             close;
  logic [RINGS-1:0]   pool_avail, pool_take;
  logic [PAGE_W-1:0]  pool_page [RINGS];
  logic               pool_answer, pool_refused;
  logic               ready;

  /* verilator lint_off PINCONNECTEMPTY */
  fs_engine u_engine (
    .clk, .rst_n,
    .ready_in(ready),
    .desc_valid, .desc_ready, .desc,
    .ext_valid, .ext_ready, .ext,
    .close_valid, .close_ready, .close,
    .trace_valid, .trace,
    .pool_avail, .pool_page, .pool_take,
    .mon_accept_valid(), .mon_accept_port(), .mon_accept_stamp(), .mon_accept_desc(),
    .mon_pool_valid(pool_answer), .mon_pool_ring(), .mon_pool_page(), .mon_pool_refused(pool_refused),
    .mon_slot_start(),
    .cfg_wr_rss(cfg_wr[1]), .cfg_rd_rss(cfg_rd[1]), .cfg_addr_rss(cfg_addr),
    .cfg_wdata_rss(cfg_wdata), .cfg_rdata_rss(cfg_rdata[1]),
    .cfg_wr_flow(cfg_wr[2]), .cfg_rd_flow(cfg_rd[2]), .cfg_addr_flow(cfg_addr),
    .cfg_wdata_flow(cfg_wdata), .cfg_rdata_flow(cfg_rdata[2]),
    .cfg_wr_engine(cfg_wr[3]), .cfg_rd_engine(cfg_rd[3]), .cfg_addr_engine(cfg_addr),
    .cfg_wdata_engine(cfg_wdata), .cfg_rdata_engine(cfg_rdata[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // movers and page store, window 0x1400, counters only
  logic unused_store_write;
  assign unused_store_write = cfg_wr[4];

  logic [GEN_BITS-1:0] buffer_gen [SLOTS];
  logic [PORTS-1:0]    wr_grant, row_valid, comp_valid, comp_ready, mover_hit;
  logic [10:0]         row_addr [PORTS];
  logic [511:0]        row_data [PORTS];
  logic [63:0]         row_be   [PORTS];
  completion_t         comp     [PORTS];
  logic [31:0]         mover_rdata [PORTS];
  logic                store_hit;
  logic [31:0]         store_rdata;

  for (genvar port = 0; port < PORTS; port++) begin : g_mover
    fs_mover #(.COUNTER_BASE(8'(8'h40 + 8'h10 * port))) u_mover (
      .clk, .rst_n,
      .ext_valid(ext_valid[port]), .ext_ready(ext_ready[port]), .ext(ext[port]),
      .stage_valid(stage_valid[port]), .stage_ready(stage_ready[port]),
      .stage_data(stage_data[port]), .stage_bytes(stage_bytes[port]), .stage_end(stage_end[port]),
      .buffer_gen,
      .wr_grant(wr_grant[port]), .wr_valid(row_valid[port]), .wr_row(row_addr[port]),
      .wr_data(row_data[port]), .wr_be(row_be[port]),
      .comp_valid(comp_valid[port]), .comp_ready(comp_ready[port]), .comp(comp[port]),
      .cfg_rd(cfg_rd[4]), .cfg_addr, .cfg_hit(mover_hit[port]), .cfg_rdata(mover_rdata[port])
    );
  end

  logic               store_rd_en;
  logic [SLOT_W+5:0]  store_rd_addr;
  logic [511:0]       store_rd_data;

  /* verilator lint_off PINCONNECTEMPTY */
  fs_page_store u_page_store (
    .clk, .rst_n,
    .wr_grant, .wr_valid(row_valid), .wr_row(row_addr), .wr_data(row_data), .wr_be(row_be),
    .init_done(),
    .rd_valid(store_rd_en), .rd_row(store_rd_addr), .rd_data(store_rd_data),
    .cfg_rd(cfg_rd[4]), .cfg_addr, .cfg_hit(store_hit), .cfg_rdata(store_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    cfg_rdata[4] = store_hit ? store_rdata : '0;
    for (int port = 0; port < PORTS; port++)
      if (mover_hit[port]) cfg_rdata[4] = mover_rdata[port];
  end

  logic        cmpl_valid, cmpl_ready;
  completion_t cmpl;

  fs_completion_arb u_completion_arb (
    .clk, .rst_n,
    .in_valid(comp_valid), .in_ready(comp_ready), .in_comp(comp),
    .out_valid(cmpl_valid), .out_ready(cmpl_ready), .out_comp(cmpl)
  );

  // ring manager and page dma, window 0x1800
  fs_ring_manager #(.STORE_LATENCY(STORE_LATENCY)) u_ring_manager (
    .clk, .rst_n, .core_epoch, .mem_epoch,
    .ready,
    .pool_avail, .pool_page, .pool_take, .pool_refuse(pool_answer && pool_refused),
    .close_valid, .close_ready, .close,
    .cmpl_valid, .cmpl_ready, .cmpl,
    .buffer_gen,
    .store_rd_en, .store_rd_addr, .store_rd_data,
    .wr_cmd_valid, .wr_cmd_ready, .wr_cmd_addr, .wr_cmd_tag, .wr_cmd_epoch,
    .wr_dat_valid, .wr_dat_ready, .wr_dat, .wr_dat_be,
    .wr_ack_valid, .wr_ack_tag, .wr_ack_epoch, .wr_ack_abort,
    .publish_valid, .publish_ring, .publish_page, .publish_index,
    .page_return_valid, .page_return_ready, .page_return_ring, .page_return_page,
    .cfg_wr(cfg_wr[5]), .cfg_rd(cfg_rd[5]), .cfg_addr, .cfg_wdata, .cfg_rdata(cfg_rdata[5])
  );

endmodule
