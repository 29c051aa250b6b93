module fs_ring_manager
  import fs_pkg::*;
#(
  parameter int STORE_LATENCY = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            core_epoch,
  input  logic [1:0]            mem_epoch,
  output logic                  ready,

  // page pool
  output logic [RINGS-1:0]      pool_avail,
  output logic [PAGE_W-1:0]     pool_page [RINGS],
  input  logic [RINGS-1:0]      pool_take,
  input  logic                  pool_refuse,

  // close queue and mover completions
  input  logic                  close_valid,
  output logic                  close_ready,
  input  close_t                close,
  input  logic                  cmpl_valid,
  output logic                  cmpl_ready,
  input  completion_t           cmpl,
  output logic [GEN_BITS-1:0]   buffer_gen [SLOTS],

  // page store read port
  output logic                  store_rd_en,
  output logic [SLOT_W+5:0]     store_rd_addr,
  input  logic [511:0]          store_rd_data,

  // fabric write port
  output logic                  wr_cmd_valid,
  input  logic                  wr_cmd_ready,
  output logic [25:6]           wr_cmd_addr,
  output logic [6:0]            wr_cmd_tag,
  output logic [3:0]            wr_cmd_epoch,
  output logic                  wr_dat_valid,
  input  logic                  wr_dat_ready,
  output logic [127:0]          wr_dat,
  output logic [15:0]           wr_dat_be,
  input  logic                  wr_ack_valid,
  input  logic [6:0]            wr_ack_tag,
  input  logic [3:0]            wr_ack_epoch,
  input  logic                  wr_ack_abort,

  // publication and returned pages
  output logic                  publish_valid,
  output logic [RING_W-1:0]     publish_ring,
  output logic [PAGE_W-1:0]     publish_page,
  output logic [ENTRY_W-1:0]    publish_index,
  input  logic                  page_return_valid,
  output logic                  page_return_ready,
  input  logic [RING_W-1:0]     page_return_ring,
  input  logic [PAGE_W-1:0]     page_return_page,

  // registers, window 0x1800
  input  logic                  cfg_wr,
  input  logic                  cfg_rd,
  input  logic [9:2]            cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           cfg_rdata
);

  localparam int DEFAULT_POOL = PAGES / RINGS;

  // core cycle count for entry times and latency
  logic [23:0] now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) now <= '0;
    else        now <= now + 1'b1;

  // pool ranges in lut ram, each ring on its default range until its register is written
  logic [PAGE_W-1:0] range_first_ram [RINGS];
  logic [PAGE_W:0]   range_count_ram [RINGS];
  logic [RINGS-1:0]  range_set;
  logic              rebuild;

  always_ff @(posedge clk)
    if (cfg_wr && cfg_addr[9:6] == 4'h0) begin
      range_first_ram[cfg_addr[5:2]] <= cfg_wdata[PAGE_W-1:0];
      range_count_ram[cfg_addr[5:2]] <= cfg_wdata[16 +: PAGE_W + 1];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rebuild   <= 1'b0;
      range_set <= '0;
    end else begin
      rebuild <= cfg_wr && cfg_addr[9:6] == 4'h0;
      if (cfg_wr && cfg_addr[9:6] == 4'h0) range_set[cfg_addr[5:2]] <= 1'b1;
    end

  logic [RING_W-1:0] range_ring;
  logic [PAGE_W-1:0] range_first, reg_first;
  logic [PAGE_W:0]   range_count, reg_count;

  always_comb begin
    range_first = range_set[range_ring] ? range_first_ram[range_ring] : PAGE_W'(range_ring) * PAGE_W'(DEFAULT_POOL);
    range_count = range_set[range_ring] ? range_count_ram[range_ring] : (PAGE_W + 1)'(DEFAULT_POOL);
    reg_first   = range_set[cfg_addr[5:2]] ? range_first_ram[cfg_addr[5:2]]
                                           : PAGE_W'(cfg_addr[5:2]) * PAGE_W'(DEFAULT_POOL);
    reg_count   = range_set[cfg_addr[5:2]] ? range_count_ram[cfg_addr[5:2]] : (PAGE_W + 1)'(DEFAULT_POOL);
  end

  // returned pages, discards first
  logic              discard_valid, discard_ready;
  logic [RING_W-1:0] discard_ring;
  logic [PAGE_W-1:0] discard_page;
  logic              ret_valid, ret_ready;

  assign ret_valid         = discard_valid || page_return_valid;
  assign discard_ready     = ret_ready;
  assign page_return_ready = ret_ready && !discard_valid;

  logic            pool_ready, taken, returned;
  logic [PAGE_W:0] status_free;

  logic [RINGS-1:0] avail;

  fs_page_pool u_pool (
    .clk, .rst_n,
    .range_ring, .range_first, .range_count, .rebuild,
    .ready      (pool_ready),
    .pool_avail (avail),
    .pool_page, .pool_take,
    .ret_valid,
    .ret_ready,
    .ret_ring   (discard_valid ? discard_ring : page_return_ring),
    .ret_page   (discard_valid ? discard_page : page_return_page),
    .status_ring (cfg_addr[5:2]),
    .status_free, .taken, .returned
  );

  logic             dma_ready, stall, rewrite, stale, discarded, gen_error;
  logic [4:0]       bytes_sent;
  logic [15:0]      worst_latency;
  logic [ENTRY_W:0] index_value;

  fs_page_dma #(.STORE_LATENCY(STORE_LATENCY)) u_dma (
    .clk, .rst_n, .core_epoch, .mem_epoch, .now,
    .ready (dma_ready),
    .close_valid, .close_ready, .close,
    .cmpl_valid, .cmpl_ready, .cmpl, .buffer_gen,
    .store_rd_en, .store_rd_addr, .store_rd_data,
    .wr_cmd_valid, .wr_cmd_ready, .wr_cmd_addr, .wr_cmd_tag, .wr_cmd_epoch,
    .wr_dat_valid, .wr_dat_ready, .wr_dat, .wr_dat_be,
    .wr_ack_valid, .wr_ack_tag, .wr_ack_epoch, .wr_ack_abort,
    .publish_valid, .publish_ring, .publish_page, .publish_index,
    .index_ring (cfg_addr[5:2]), .index_value,
    .discard_valid, .discard_ready, .discard_ring, .discard_page,
    .bytes_sent, .stall, .rewrite, .stale, .discarded, .worst_latency, .gen_error
  );

  // a take in the cycle of a new range would hand out a page that the rebuild frees again
  assign pool_avail = rebuild ? '0 : avail;
  assign ready      = dma_ready && pool_ready && !rebuild;

  // counters
  logic [4:0]  inc [10];
  logic        counter_hit;
  logic [31:0] counter_data;

  assign inc[0] = bytes_sent;
  assign inc[1] = 5'(publish_valid);
  assign inc[2] = 5'(discarded);
  assign inc[3] = 5'(stall);
  assign inc[4] = 5'(rewrite);
  assign inc[5] = 5'(taken);
  assign inc[6] = 5'(returned);
  assign inc[7] = 5'(pool_refuse);
  assign inc[8] = 5'(gen_error);
  assign inc[9] = 5'(stale);

  fs_counter_bank #(.N(10), .INC_W(5), .BASE(8'h40)) u_counters (
    .clk, .rst_n, .inc, .cfg_rd, .cfg_addr,
    .cfg_hit  (counter_hit),
    .cfg_rdata(counter_data)
  );

  // register reads
  logic [31:0] reg_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reg_data <= '0;
    else begin
      reg_data <= '0;
      if (cfg_rd)
        case (cfg_addr[9:6])
          4'h0: reg_data <= {1'b0, 15'(reg_count), 2'd0, reg_first};
          4'h1: reg_data <= dma_ready ? {21'd0, ~index_value[ENTRY_W], index_value[ENTRY_W-1:0]} : 32'h400;
          4'h2: reg_data <= 32'(status_free);
          4'h3:
            case (cfg_addr[5:2])
              4'h0:    reg_data <= {29'd0, dma_ready, pool_ready, ready};
              4'h1:    reg_data <= {16'd0, worst_latency};
              default: reg_data <= '0;
            endcase
          default: reg_data <= '0;
        endcase
    end

  assign cfg_rdata = counter_hit ? counter_data : reg_data;

endmodule
