`timescale 1ns / 1ps

module tb_xcheck;
  import fs_pkg::*;

  logic clk = 0, rst_n = 0;
  always #10 clk = ~clk;

  logic                   ready;
  logic [RINGS-1:0]       pool_avail;
  logic [PAGE_W-1:0]      pool_page [RINGS];
  logic                   close_ready, cmpl_ready;
  logic [GEN_BITS-1:0]    buffer_gen [SLOTS];
  logic                   store_rd_en;
  logic [SLOT_W+5:0]      store_rd_addr;
  logic                   wr_cmd_valid, wr_dat_valid;
  logic [25:6]            wr_cmd_addr;
  logic [6:0]             wr_cmd_tag;
  logic [3:0]             wr_cmd_epoch;
  logic [127:0]           wr_dat;
  logic [15:0]            wr_dat_be;
  logic                   wr_ack_valid;
  logic [6:0]             wr_ack_tag;
  logic [3:0]             wr_ack_epoch;
  logic                   publish_valid;
  logic [RING_W-1:0]      publish_ring;
  logic [PAGE_W-1:0]      publish_page;
  logic [ENTRY_W-1:0]     publish_index;
  logic                   return_valid, return_ready;
  logic [RING_W-1:0]      return_ring;
  logic [PAGE_W-1:0]      return_page;
  logic                   rd_cmd_valid;
  logic [25:6]            rd_cmd_addr;
  logic [31:0]            rm_rdata, pc_rdata;

  fs_ring_manager u_manager (
    .clk, .rst_n, .core_epoch(2'd0), .mem_epoch(2'd0), .ready,
    .pool_avail, .pool_page, .pool_take('0), .pool_refuse(1'b0),
    .close_valid(1'b0), .close_ready, .close('0),
    .cmpl_valid(1'b0), .cmpl_ready, .cmpl('0), .buffer_gen,
    .store_rd_en, .store_rd_addr, .store_rd_data('0),
    .wr_cmd_valid, .wr_cmd_ready(1'b1), .wr_cmd_addr, .wr_cmd_tag, .wr_cmd_epoch,
    .wr_dat_valid, .wr_dat_ready(1'b1), .wr_dat, .wr_dat_be,
    .wr_ack_valid, .wr_ack_tag, .wr_ack_epoch, .wr_ack_abort(1'b0),
    .publish_valid, .publish_ring, .publish_page, .publish_index,
    .page_return_valid(return_valid), .page_return_ready(return_ready),
    .page_return_ring(return_ring), .page_return_page(return_page),
    .cfg_wr(1'b0), .cfg_rd(1'b0), .cfg_addr('0), .cfg_wdata('0), .cfg_rdata(rm_rdata)
  );

  fs_page_consumer u_consumer (
    .clk, .rst_n, .mem_epoch(2'd0),
    .cfg_wr(1'b0), .cfg_rd(1'b0), .cfg_addr('0), .cfg_wdata('0), .cfg_rdata(pc_rdata),
    .publish_valid, .publish_ring, .publish_page, .publish_index,
    .rd_cmd_valid, .rd_cmd_ready(1'b1), .rd_cmd_addr, .rd_dat_valid(1'b0), .rd_dat('0),
    .page_return_valid(return_valid), .page_return_ready(return_ready),
    .page_return_ring(return_ring), .page_return_page(return_page)
  );

  // every command is acknowledged four cycles later with its tag and epoch
  logic [11:0] ack_pipe [4];
  always_ff @(posedge clk) begin
    ack_pipe[0] <= {wr_cmd_valid, wr_cmd_epoch, wr_cmd_tag} & {12{rst_n}};
    for (int i = 1; i < 4; i++) ack_pipe[i] <= ack_pipe[i - 1];
  end
  assign wr_ack_valid = ack_pipe[3][11] === 1'b1;
  assign {wr_ack_epoch, wr_ack_tag} = ack_pipe[3][10:0];

  // control outputs must be known from the first cycle after reset
  int errors = 0, cycles = 0;
  logic [SLOTS*GEN_BITS-1:0] gens;
  always_comb for (int q = 0; q < SLOTS; q++) gens[q * GEN_BITS +: GEN_BITS] = buffer_gen[q];

  always @(negedge clk)
    if (rst_n) begin
      cycles++;
      if ($isunknown({ready, pool_avail, close_ready, cmpl_ready, gens, store_rd_en, wr_cmd_valid,
                      wr_dat_valid, publish_valid, return_valid, return_ready, rd_cmd_valid})) begin
        if (errors < 10) $display("unknown control output at cycle %0d", cycles);
        errors++;
      end
      if (wr_cmd_valid && $isunknown({wr_cmd_addr, wr_cmd_tag, wr_cmd_epoch})) begin
        if (errors < 10) $display("unknown write command at cycle %0d", cycles);
        errors++;
      end
    end

  initial begin
    for (int i = 0; i < 4; i++) ack_pipe[i] = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1;
    fork
      wait (ready === 1'b1);
      repeat (60000) @(posedge clk);
    join_any
    if (ready !== 1'b1) begin
      $display("ready never rose");
      errors++;
    end
    repeat (2000) @(posedge clk);
    $display("%0d cycles, ready at the end %b, %0d unknown outputs", cycles, ready, errors);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $fatal(1, "unknown outputs after reset");
    $finish;
  end

endmodule
