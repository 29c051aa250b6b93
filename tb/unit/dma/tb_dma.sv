module tb_dma
  import fs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                core_epoch,
  input  logic [1:0]                mem_epoch,
  output logic                      ready,

  output logic [RINGS-1:0]          pool_avail,
  output logic [RINGS*PAGE_W-1:0]   pool_page_flat,
  input  logic [RINGS-1:0]          pool_take,
  input  logic                      pool_refuse,

  input  logic                      close_valid,
  output logic                      close_ready,
  input  logic [$bits(close_t)-1:0] close_bits,
  input  logic                      cmpl_valid,
  output logic                      cmpl_ready,
  input  logic [$bits(completion_t)-1:0] cmpl_bits,
  output logic [SLOTS*GEN_BITS-1:0] buffer_gen_flat,

  output logic                      store_rd_en,
  output logic [SLOT_W+5:0]         store_rd_addr,
  input  logic [511:0]              store_rd_data,

  output logic                      wr_cmd_valid,
  input  logic                      wr_cmd_ready,
  output logic [25:6]               wr_cmd_addr,
  output logic [6:0]                wr_cmd_tag,
  output logic [3:0]                wr_cmd_epoch,
  output logic                      wr_dat_valid,
  input  logic                      wr_dat_ready,
  output logic [127:0]              wr_dat,
  output logic [15:0]               wr_dat_be,
  input  logic                      wr_ack_valid,
  input  logic [6:0]                wr_ack_tag,
  input  logic [3:0]                wr_ack_epoch,
  input  logic                      wr_ack_abort,

  output logic                      publish_valid,
  output logic [RING_W-1:0]         publish_ring,
  output logic [PAGE_W-1:0]         publish_page,
  output logic [ENTRY_W-1:0]        publish_index,

  output logic                      return_valid,
  output logic                      return_ready,
  output logic [RING_W-1:0]         return_ring,
  output logic [PAGE_W-1:0]         return_page,
  output logic                      discard_fire,
  output logic [PAGE_W-1:0]         discard_page,
  output logic                      flush_held,
  output logic                      own_flush_wait,
  output logic                      owned_wrong,

  output logic                      rd_cmd_valid,
  input  logic                      rd_cmd_ready,
  output logic [25:6]               rd_cmd_addr,
  input  logic                      rd_dat_valid,
  input  logic [127:0]              rd_dat,

  input  logic                      rm_cfg_wr,
  input  logic                      rm_cfg_rd,
  input  logic [9:2]                rm_cfg_addr,
  input  logic [31:0]               rm_cfg_wdata,
  output logic [31:0]               rm_cfg_rdata,
  input  logic                      pc_cfg_wr,
  input  logic                      pc_cfg_rd,
  input  logic [9:2]                pc_cfg_addr,
  input  logic [31:0]               pc_cfg_wdata,
  output logic [31:0]               pc_cfg_rdata
);

  logic [PAGE_W-1:0]   pool_page  [RINGS];
  logic [GEN_BITS-1:0] buffer_gen [SLOTS];

  always_comb begin
    for (int r = 0; r < RINGS; r++) pool_page_flat[r * PAGE_W +: PAGE_W] = pool_page[r];
    for (int q = 0; q < SLOTS; q++) buffer_gen_flat[q * GEN_BITS +: GEN_BITS] = buffer_gen[q];
  end

  fs_ring_manager u_manager (
    .clk, .rst_n, .core_epoch, .mem_epoch, .ready,
    .pool_avail, .pool_page, .pool_take, .pool_refuse,
    .close_valid, .close_ready, .close(close_t'(close_bits)),
    .cmpl_valid, .cmpl_ready, .cmpl(completion_t'(cmpl_bits)), .buffer_gen,
    .store_rd_en, .store_rd_addr, .store_rd_data,
    .wr_cmd_valid, .wr_cmd_ready, .wr_cmd_addr, .wr_cmd_tag, .wr_cmd_epoch,
    .wr_dat_valid, .wr_dat_ready, .wr_dat, .wr_dat_be,
    .wr_ack_valid, .wr_ack_tag, .wr_ack_epoch, .wr_ack_abort,
    .publish_valid, .publish_ring, .publish_page, .publish_index,
    .page_return_valid(return_valid), .page_return_ready(return_ready),
    .page_return_ring(return_ring), .page_return_page(return_page),
    .cfg_wr(rm_cfg_wr), .cfg_rd(rm_cfg_rd), .cfg_addr(rm_cfg_addr),
    .cfg_wdata(rm_cfg_wdata), .cfg_rdata(rm_cfg_rdata)
  );

  fs_page_consumer u_consumer (
    .clk, .rst_n, .mem_epoch,
    .cfg_wr(pc_cfg_wr), .cfg_rd(pc_cfg_rd), .cfg_addr(pc_cfg_addr),
    .cfg_wdata(pc_cfg_wdata), .cfg_rdata(pc_cfg_rdata),
    .publish_valid, .publish_ring, .publish_page, .publish_index,
    .rd_cmd_valid, .rd_cmd_ready, .rd_cmd_addr, .rd_dat_valid, .rd_dat,
    .page_return_valid(return_valid), .page_return_ready(return_ready),
    .page_return_ring(return_ring), .page_return_page(return_page)
  );

  // discarded pages leave the dma inside the manager
  assign discard_fire = u_manager.discard_valid && u_manager.discard_ready;
  assign discard_page = u_manager.discard_page;

  // the flush pick sits on the slot being copied while another closed slot has a
  // settled row
  logic [SLOTS-1:0] settled_rows;
  // the ownership bit of the close slice's head against the generation compare it stands for
  assign owned_wrong = u_manager.u_dma.close_head_valid &&
                       u_manager.u_dma.close_head_owned !=
                       (buffer_gen[u_manager.u_dma.close_head.slot] == u_manager.u_dma.close_head.gen);

  assign settled_rows = u_manager.u_dma.closed & u_manager.u_dma.pend_valid & u_manager.u_dma.pend_settled;
  assign flush_held   = u_manager.u_dma.flush_have && u_manager.u_dma.copying &&
                        u_manager.u_dma.copy_slot == u_manager.u_dma.flush_slot &&
                        (settled_rows & ~(SLOTS'(1) << u_manager.u_dma.flush_slot)) != '0;

  // a completion held back only because a flush of its own slot is ready
  assign own_flush_wait = u_manager.u_dma.deciding && !u_manager.u_dma.copying &&
                          u_manager.u_dma.flush_ok &&
                          u_manager.u_dma.flush_slot == u_manager.u_dma.decide_slot;

endmodule
