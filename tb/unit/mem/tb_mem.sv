`timescale 1ns / 1ps

module tb_mem #(
  parameter real BOARD_DELAY = 4.5
);

  localparam int  REF_INTERVAL = 120;
  localparam int  INIT_WAIT    = 400;
  localparam real REF_WINDOW   = 4096.0 * REF_INTERVAL * 8.0 * 64.0 / 61.44;

  // clocks, sdram_clk lags mem_clk by 180 degrees
  logic core_clk = 0, mem_clk = 0, sdram_clk = 0;
  always #10.013 core_clk = ~core_clk;
  always #4 mem_clk = ~mem_clk;
  initial begin
    #56;
    forever begin
      sdram_clk = 1; #4;
      sdram_clk = 0; #4;
    end
  end

  // resets
  logic por_arst_n = 1, core_arst_n = 1, mem_arst_n = 1;
  logic core_por_n, core_rst_n, mem_rst_n, mem_por_n;
  logic quiesce = 0;

  fs_reset_sync u_por_sync  (.clk(core_clk), .arst_n(por_arst_n), .rst_n(core_por_n));
  fs_reset_sync u_core_sync (.clk(core_clk), .arst_n(por_arst_n & core_arst_n), .rst_n(core_rst_n));
  fs_reset_sync u_mem_sync  (.clk(mem_clk),  .arst_n(por_arst_n & mem_arst_n), .rst_n(mem_rst_n));
  fs_reset_sync u_mem_por   (.clk(mem_clk),  .arst_n(por_arst_n), .rst_n(mem_por_n));

  // core side
  logic         wr_cmd_valid = 0, wr_cmd_ready;
  logic [25:6]  wr_cmd_addr = '0;
  logic [6:0]   wr_cmd_tag = '0;
  logic [3:0]   wr_cmd_epoch = '0;
  logic         wr_dat_valid = 0, wr_dat_ready;
  logic [127:0] wr_dat = '0;
  logic [15:0]  wr_dat_be = '0;
  logic         wr_ack_valid;
  logic [6:0]   wr_ack_tag;
  logic [3:0]   wr_ack_epoch;
  logic         wr_ack_abort;
  logic [1:0]   mem_epoch;
  logic [1:0]   rd_cmd_valid = '0, rd_cmd_ready;
  logic [25:6]  rd_cmd_addr [2];
  logic [1:0]   rd_dat_valid;
  logic [127:0] rd_dat [2];
  logic [2:0]   cfg_wr = '0, cfg_rd = '0;
  logic [9:2]   cfg_addr = '0;
  logic [31:0]  cfg_rdata [3];

  logic [1:0][3:0]   sd_cmd;
  logic [1:0][1:0]   sd_ba;
  logic [1:0][11:0]  sd_a;
  logic [1:0][31:0]  sd_dq_o, sd_dq_i;
  logic [1:0]        sd_dq_oe;
  logic [1:0][3:0]   sd_dqm;
  logic [1:0]        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0][1:0]   sdram_ba;
  logic [1:0][11:0]  sdram_a;
  logic [1:0][3:0]   sdram_dqm;
  wire  [1:0][31:0]  sdram_dq;

  initial begin
    rd_cmd_addr[0] = '0;
    rd_cmd_addr[1] = '0;
  end

  fs_mem_fabric #(.REF_INTERVAL(REF_INTERVAL), .INIT_WAIT(INIT_WAIT)) dut (
    .core_clk, .core_rst_n, .core_por_n, .mem_clk, .mem_rst_n, .mem_por_n, .quiesce,
    .wr_cmd_valid, .wr_cmd_ready, .wr_cmd_addr, .wr_cmd_tag, .wr_cmd_epoch,
    .wr_dat_valid, .wr_dat_ready, .wr_dat, .wr_dat_be,
    .wr_ack_valid, .wr_ack_tag, .wr_ack_epoch, .wr_ack_abort, .mem_epoch,
    .rd_cmd_valid, .rd_cmd_ready, .rd_cmd_addr, .rd_dat_valid, .rd_dat,
    .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata (32'd0), .cfg_rdata,
    .sd_cmd, .sd_ba, .sd_a, .sd_dq_o, .sd_dq_oe, .sd_dqm, .sd_dq_i
  );

  for (genvar c = 0; c < 2; c++) begin : g_io
    fs_sdram_io u_io (
      .mem_clk, .sdram_clk,
      .sd_cmd (sd_cmd[c]), .sd_ba (sd_ba[c]), .sd_a (sd_a[c]), .sd_dq_o (sd_dq_o[c]),
      .sd_dq_oe (sd_dq_oe[c]), .sd_dqm (sd_dqm[c]), .sd_dq_i (sd_dq_i[c]),
      .sdram_clk_pin (sdram_clk_pin[c]), .sdram_cke (sdram_cke[c]),
      .sdram_cs_n (sdram_cs_n[c]), .sdram_ras_n (sdram_ras_n[c]), .sdram_cas_n (sdram_cas_n[c]),
      .sdram_we_n (sdram_we_n[c]), .sdram_ba (sdram_ba[c]), .sdram_a (sdram_a[c]),
      .sdram_dqm (sdram_dqm[c]), .sdram_dq (sdram_dq[c])
    );
  end

  fs_sdram_model #(.NAME("sdram_a"), .T_POWER_UP(INIT_WAIT * 8.0 + 100.0), .REF_WINDOW(REF_WINDOW),
                  .BOARD_DELAY(BOARD_DELAY)) u_sdram_a (
    .clk (sdram_clk_pin[0]), .cke (sdram_cke[0]), .cs_n (sdram_cs_n[0]), .ras_n (sdram_ras_n[0]),
    .cas_n (sdram_cas_n[0]), .we_n (sdram_we_n[0]), .ba (sdram_ba[0]), .a (sdram_a[0]),
    .dqm (sdram_dqm[0]), .dq (sdram_dq[0])
  );

  fs_sdram_model #(.NAME("sdram_b"), .T_POWER_UP(INIT_WAIT * 8.0 + 100.0), .REF_WINDOW(REF_WINDOW),
                  .BOARD_DELAY(BOARD_DELAY)) u_sdram_b (
    .clk (sdram_clk_pin[1]), .cke (sdram_cke[1]), .cs_n (sdram_cs_n[1]), .ras_n (sdram_ras_n[1]),
    .cas_n (sdram_cas_n[1]), .we_n (sdram_we_n[1]), .ba (sdram_ba[1]), .a (sdram_a[1]),
    .dqm (sdram_dqm[1]), .dq (sdram_dq[1])
  );

  // memory cycles from the release of the memory reset to the first
  // PRECHARGE of each controller, the start of its initialization
  localparam int WARM_WAIT = 16;
  int restart_cycles [2] = '{-1, -1};
  int mode_cycles [2] = '{-1, -1};
  int since_release = -1;

  always @(posedge mem_clk)
    if (!mem_rst_n) since_release = -1;
    else begin
      if (since_release < 0) begin
        since_release = 0;
        restart_cycles = '{-1, -1};
        mode_cycles = '{-1, -1};
      end else since_release++;
      for (int c = 0; c < 2; c++) begin
        if (restart_cycles[c] < 0 && sd_cmd[c] == 4'b0010) restart_cycles[c] = since_release;
        if (mode_cycles[c] < 0 && sd_cmd[c] == 4'b0000) mode_cycles[c] = since_release;
      end
    end

  // results

  int passed = 0, failed = 0;

  task automatic check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  int errors_seen = 0;
  task automatic error(string what);
    errors_seen++;
    if (errors_seen <= 20) $display("%t ERROR %s", $realtime, what);
  endtask

  // reference memory and bookkeeping

  logic [7:0]   ref_mem [int unsigned];
  int           blk_writes [int unsigned];
  int           blk_reads [int unsigned];

  bit           tag_busy [128];
  int unsigned  tag_blk [128];
  logic [127:0] tag_data [128][4];
  logic [15:0]  tag_be [128][4];
  logic [7:0]   tag_old [128][64];
  logic [3:0]   tag_epoch [128];
  int           tags_busy = 0;
  int           rewrite_q [$];

  int unsigned  rd_expect [2][$];
  int           beat_count [2];
  int           reads_done = 0, writes_done = 0, stale_acks = 0;

  function automatic logic [7:0] model_byte(int unsigned addr);
    if (addr[9] ^ addr[12]) return u_sdram_b.read_global(addr);
    else                    return u_sdram_a.read_global(addr);
  endfunction

  function automatic bit blk_free(int unsigned blk);
    return (!blk_writes.exists(blk) || blk_writes[blk] == 0) && (!blk_reads.exists(blk) || blk_reads[blk] == 0);
  endfunction

  // blocks from pages and rings, so that rows, banks and controllers mix
  int unsigned addr_mask_ctrl = 2;   // 2 any, 0 or 1 that controller only

  function automatic int unsigned pick_blk();
    int unsigned blk, addr;
    for (int tries = 0; tries < 1000; tries++) begin
      if ($urandom_range(0, 7) == 0)
        addr = $urandom_range(0, 16 * 4 - 1) * 16384 + $urandom_range(0, 63) * 64;
      else
        addr = 32'h4_0000 + $urandom_range(0, 47) * 4096 * 5 + $urandom_range(0, 63) * 64;
      addr = addr & 26'h3FF_FFC0;
      if (addr_mask_ctrl != 2 && (addr[9] ^ addr[12]) != addr_mask_ctrl[0]) continue;
      blk = addr >> 6;
      if (blk_free(blk)) return blk;
    end
    return 32'hFFFF_FFFF;
  endfunction

  // write driver

  bit writer_on = 0;
  int write_gap = 3;

  // every testbench drive happens at a falling edge, and a ready is read
  // 2 ns later, when it is settled until the rising edge that transfers
  // a core reset abandons the transfer, as the writer's own reset would
  // a command still offered when the memory reset asserts goes out in the
  // new epoch, so the reset must not queue it for a rewrite as well
  int offered_tag = -1;

  task automatic send_write(int tag);
    wr_cmd_valid = 1'b1;
    wr_cmd_addr  = 20'(tag_blk[tag]);
    wr_cmd_tag   = 7'(tag);
    offered_tag  = tag;
    forever begin
      wr_cmd_epoch = {2'(core_epoch), mem_epoch};
      #2;
      if (core_down) begin
        wr_cmd_valid = 1'b0;
        // a write picked after the reset began was never offered
        if (!tag_orphan[tag]) begin
          tag_busy[tag] = 0;
          tags_busy--;
          blk_writes[tag_blk[tag]]--;
        end
        offered_tag = -1;
        return;
      end
      if (wr_cmd_ready) break;
      @(negedge core_clk);
    end
    tag_epoch[tag] = wr_cmd_epoch;
    offered_tag = -1;
    @(negedge core_clk);
    wr_cmd_valid = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 3)) @(negedge core_clk);
      wr_dat_valid = 1'b1;
      wr_dat       = tag_data[tag][b];
      wr_dat_be    = tag_be[tag][b];
      forever begin
        #2;
        if (core_down) begin
          wr_dat_valid = 1'b0;
          return;
        end
        if (wr_dat_ready) break;
        @(negedge core_clk);
      end
      @(negedge core_clk);
      wr_dat_valid = 1'b0;
    end
  endtask

  task automatic new_write();
    int tag;
    int unsigned blk;
    tag = -1;
    for (int t = 0; t < 128; t++)
      if (!tag_busy[t]) begin
        tag = t;
        break;
      end
    if (tag < 0) return;
    blk = pick_blk();
    if (blk == 32'hFFFF_FFFF) begin
      @(negedge core_clk);
      return;
    end
    tag_busy[tag] = 1;
    tags_busy++;
    tag_blk[tag] = blk;
    for (int b = 0; b < 4; b++) begin
      tag_data[tag][b] = {$urandom, $urandom, $urandom, $urandom};
      case ($urandom_range(0, 3))
        0:       tag_be[tag][b] = 16'hFFFF;
        1:       tag_be[tag][b] = 16'h0000;
        default: tag_be[tag][b] = 16'($urandom);
      endcase
    end
    for (int i = 0; i < 64; i++) tag_old[tag][i] = model_byte(blk * 64 + i);
    blk_writes[blk] = blk_writes.exists(blk) ? blk_writes[blk] + 1 : 1;
    send_write(tag);
  endtask

  bit powered = 0;
  bit core_down = 0;
  bit tag_orphan [128];
  int core_epoch = 0;

  initial begin
    wait (powered);
    @(negedge core_clk);
    forever begin
      if (core_down) begin
        @(negedge core_clk);
      end else if (rewrite_q.size() != 0) begin
        send_write(rewrite_q.pop_front());
      end else if (!writer_on) begin
        @(negedge core_clk);
      end else begin
        if (write_gap != 0) repeat ($urandom_range(0, write_gap)) @(negedge core_clk);
        new_write();
        if (tags_busy == 128) @(negedge core_clk);
      end
    end
  end

  // acknowledgements
  always @(negedge core_clk)
    if (wr_ack_valid) begin
      if (wr_ack_abort) error("acknowledgement marked aborted");
      if (wr_ack_epoch[1:0] != mem_epoch || wr_ack_epoch[3:2] != 2'(core_epoch)) begin
        stale_acks++;
      end else if (!tag_busy[wr_ack_tag]) begin
        error($sformatf("acknowledgement of idle tag %0d", wr_ack_tag));
      end else if (wr_ack_epoch != tag_epoch[wr_ack_tag]) begin
        error($sformatf("acknowledgement epoch %0d, sent %0d", wr_ack_epoch, tag_epoch[wr_ack_tag]));
      end else begin
        int unsigned blk;
        blk = tag_blk[wr_ack_tag];
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 16; i++)
            if (tag_be[wr_ack_tag][b][i])
              ref_mem[blk * 64 + b * 16 + i] = tag_data[wr_ack_tag][b][8 * i +: 8];
        // the block must hold the data already
        for (int i = 0; i < 64; i++)
          if (ref_mem.exists(blk * 64 + i) && model_byte(blk * 64 + i) !== ref_mem[blk * 64 + i]) begin
            error($sformatf("block %x byte %0d not in memory at acknowledgement", blk * 64, i));
            break;
          end
        blk_writes[blk]--;
        tag_busy[wr_ack_tag] = 0;
        tags_busy--;
        writes_done++;
      end
    end

  // readers

  bit reader_on [2];
  int read_gap = 6;

  task automatic new_read(int port);
    int unsigned blk;
    blk = pick_blk();
    if (blk == 32'hFFFF_FFFF) begin
      @(negedge core_clk);
      return;
    end
    blk_reads[blk] = blk_reads.exists(blk) ? blk_reads[blk] + 1 : 1;
    rd_cmd_valid[port] = 1'b1;
    rd_cmd_addr[port]  = 20'(blk);
    forever begin
      #2;
      if (core_down) begin
        rd_cmd_valid[port] = 1'b0;
        blk_reads[blk]--;
        return;
      end
      if (rd_cmd_ready[port]) break;
      @(negedge core_clk);
    end
    rd_expect[port].push_back(blk);
    @(negedge core_clk);
    rd_cmd_valid[port] = 1'b0;
  endtask

  for (genvar p = 0; p < 2; p++) begin : g_reader
    initial begin
      reader_on[p] = 0;
      beat_count[p] = 0;
      wait (powered);
      @(negedge core_clk);
      forever begin
        if (!reader_on[p] || core_down) begin
          @(negedge core_clk);
        end else begin
          if (read_gap != 0) repeat ($urandom_range(0, read_gap)) @(negedge core_clk);
          new_read(p);
        end
      end
    end

    always @(negedge core_clk)
      if (rd_dat_valid[p]) begin
        if (rd_expect[p].size() == 0) begin
          error($sformatf("read data on port %0d with no command", p));
        end else begin
          int unsigned blk;
          blk = rd_expect[p][0];
          for (int i = 0; i < 16; i++) begin
            int unsigned addr;
            logic [7:0] want;
            addr = blk * 64 + beat_count[p] * 16 + i;
            want = ref_mem.exists(addr) ? ref_mem[addr] : model_byte(addr);
            if (rd_dat[p][8 * i +: 8] !== want) begin
              error($sformatf("port %0d read %x byte %0d got %x want %x", p, blk * 64, beat_count[p] * 16 + i,
                              rd_dat[p][8 * i +: 8], want));
              break;
            end
          end
          beat_count[p]++;
          if (beat_count[p] == 4) begin
            beat_count[p] = 0;
            void'(rd_expect[p].pop_front());
            blk_reads[blk]--;
            reads_done++;
          end
        end
      end
  end

  // nothing is accepted or returned while the memory domain is in reset
  int reset_leaks = 0;
  always @(negedge core_clk)
    if (core_por_n && !dut.mem_up &&
        (wr_cmd_ready || wr_dat_ready || rd_cmd_ready != 0 || wr_ack_valid || rd_dat_valid != 0))
      reset_leaks++;

  // data bus contention at the pins
  int contention = 0;
  always @(posedge mem_clk)
    for (int c = 0; c < 2; c++)
      if (c == 0 ? (u_sdram_a.drive && g_io[0].u_io.dq_t_q[0] == 1'b0)
                 : (u_sdram_b.drive && g_io[1].u_io.dq_t_q[0] == 1'b0))
        contention++;

  // register reads

  task automatic cfg_read(int window, int offset, output logic [31:0] value);
    @(negedge core_clk);
    cfg_rd[window] = 1'b1;
    cfg_addr       = 8'(offset >> 2);
    @(negedge core_clk);
    cfg_rd[window] = 1'b0;
    value = cfg_rdata[window];
  endtask

  task automatic read_counter(int window, int offset, output longint value);
    logic [31:0] low, high;
    cfg_read(window, offset, low);
    cfg_read(window, offset + 4, high);
    value = {16'd0, high[15:0], low};
  endtask

  task automatic drain(int limit_us);
    realtime start;
    start = $realtime;
    while ((tags_busy != 0 || rd_expect[0].size() != 0 || rd_expect[1].size() != 0 ||
            rewrite_q.size() != 0) && $realtime - start < limit_us * 1000.0)
      @(posedge core_clk);
    check(tags_busy == 0 && rd_expect[0].size() == 0 && rd_expect[1].size() == 0,
          $sformatf("traffic drains within %0d us (%0d writes, %0d/%0d reads open)", limit_us, tags_busy,
                    rd_expect[0].size(), rd_expect[1].size()));
  endtask

  task automatic traffic(bit on);
    writer_on    = on;
    reader_on[0] = on;
    reader_on[1] = on;
  endtask

  // memory reset with quiesce, as the reset controller does it. with
  // in_fill the reset asserts after the shortest quiesce, in the cycle that
  // registers a word for controller A's write buffer
  task automatic memory_reset(bit in_fill = 0);
    logic [1:0] epoch_before;
    int         ok_blocks, bad_blocks;
    epoch_before = mem_epoch;
    quiesce = 1;
    if (!in_fill) #2000;
    else begin
      realtime start;
      #1000;
      start = $realtime;
      do @(posedge mem_clk); while (!dut.g_ctrl[0].u_ctrl.wbuf_we_q && $realtime - start < 5000.0);
      #1;
      check(dut.g_ctrl[0].u_ctrl.wbuf_we_q, "memory reset asserted with a buffer word registered");
    end
    mem_arst_n = 0;
    quiesce = 0;
    wait (mem_epoch != epoch_before);
    @(negedge core_clk);
    check(mem_epoch == epoch_before + 1'b1, "mem_epoch counts one memory reset");

    // every write not acknowledged is wholly done or not done at all
    ok_blocks  = 0;
    bad_blocks = 0;
    for (int t = 0; t < 128; t++)
      if (tag_busy[t] && t != offered_tag) begin
        bit all_new, all_old;
        all_new = 1;
        all_old = 1;
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 16; i++)
            if (tag_be[t][b][i]) begin
              logic [7:0] now;
              now = model_byte(tag_blk[t] * 64 + b * 16 + i);
              if (now !== tag_data[t][b][8 * i +: 8]) all_new = 0;
              if (now !== tag_old[t][b * 16 + i]) all_old = 0;
            end
        if (all_new || all_old) ok_blocks++;
        else                    bad_blocks++;
        rewrite_q.push_back(t);
      end
    check(bad_blocks == 0, $sformatf("%0d of %0d writes cut by the memory reset are partial", bad_blocks,
                                     ok_blocks + bad_blocks));
    $display("%t memory reset caught %0d unacknowledged writes", $realtime, ok_blocks + bad_blocks);

    // reads in flight are lost and are issued again by their owner
    for (int p = 0; p < 2; p++) begin
      foreach (rd_expect[p][i]) blk_reads[rd_expect[p][i]]--;
      rd_expect[p].delete();
      beat_count[p] = 0;
    end

    #300;
    mem_arst_n = 1;
  endtask

  // power-on reset, as at a loss of lock, asserted inside a write burst of
  // controller A. the SDRAM finishes the cut burst by itself, so no byte
  // outside the enables of an unacknowledged write may change
  task automatic power_on_reset_in_burst();
    int cut, outside;
    do @(posedge mem_clk); while (sd_dq_oe[0]);
    do @(posedge mem_clk); while (!sd_dq_oe[0]);
    repeat ($urandom_range(0, 5)) @(posedge mem_clk);
    #1;
    check(sd_dq_oe[0], "power-on reset asserted inside a write burst");
    por_arst_n = 0;
    #1000;
    cut = 0;
    outside = 0;
    for (int t = 0; t < 128; t++)
      if (tag_busy[t]) begin
        cut++;
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 16; i++)
            if (!tag_be[t][b][i] && model_byte(tag_blk[t] * 64 + b * 16 + i) !== tag_old[t][b * 16 + i]) outside++;
      end
    check(outside == 0, $sformatf("%0d bytes outside the enables of %0d cut writes changed", outside, cut));
  endtask

  // core reset alone, after which writes in flight are whole or absent,
  // reads in flight never return and traffic restarts in the first cycle
  int   orphan_tags [$];
  logic [1:0] epoch_at_core_reset;

  task automatic core_reset();
    epoch_at_core_reset = mem_epoch;
    core_down = 1;
    core_arst_n = 0;
    #1;
    for (int p = 0; p < 2; p++) begin
      foreach (rd_expect[p][i]) blk_reads[rd_expect[p][i]]--;
      rd_expect[p].delete();
      beat_count[p] = 0;
    end
    for (int t = 0; t < 128; t++)
      if (tag_busy[t]) begin
        orphan_tags.push_back(t);
        tag_orphan[t] = 1;
      end
    rewrite_q.delete();
    #300;
    core_arst_n = 1;
    core_epoch++;
    @(posedge core_rst_n);
    core_down = 0;
  endtask

  // the outcome of each orphaned write is taken into the reference once the
  // controllers have settled
  task automatic settle_orphans();
    int bad;
    bad = 0;
    foreach (orphan_tags[k]) begin
      int t;
      bit all_new, all_old;
      t = orphan_tags[k];
      all_new = 1;
      all_old = 1;
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 16; i++)
          if (tag_be[t][b][i]) begin
            int unsigned addr;
            logic [7:0] now;
            addr = tag_blk[t] * 64 + b * 16 + i;
            now  = model_byte(addr);
            if (now !== tag_data[t][b][8 * i +: 8]) all_new = 0;
            if (now !== tag_old[t][b * 16 + i]) all_old = 0;
            ref_mem[addr] = now;
          end
      if (!all_new && !all_old) bad++;
      blk_writes[tag_blk[t]]--;
      tag_busy[t] = 0;
      tag_orphan[t] = 0;
      tags_busy--;
    end
    check(bad == 0, $sformatf("%0d of %0d writes cut by the core reset are partial", bad, orphan_tags.size()));
    $display("%t core reset caught %0d unacknowledged writes", $realtime, orphan_tags.size());
    orphan_tags.delete();
  endtask

  // main sequence

  realtime t0;
  longint  value;
  int      reads_before;
  int      frames_a, frames_b, refs_a, refs_b;

  // the reset synchronizers run for a few edges before power-on reset, so
  // that every flip-flop sees its reset assert
  initial begin
    #40;
    por_arst_n = 0;
    #60;
    por_arst_n = 1;

    // an access in the first cycle after power-on
    @(posedge core_rst_n);
    powered = 1;
    writer_on = 1;
    reader_on[1] = 1;
    #10000;
    traffic(1);

    $display("%t power-on: PRECHARGE %0d and %0d, mode register %0d and %0d cycles after the release", $realtime,
             restart_cycles[0], restart_cycles[1], mode_cycles[0], mode_cycles[1]);
    check(restart_cycles[0] >= INIT_WAIT && restart_cycles[1] >= INIT_WAIT,
          $sformatf("power-on waits %0d and %0d cycles before PRECHARGE, at least %0d", restart_cycles[0],
                    restart_cycles[1], INIT_WAIT));

    // random masked traffic across both controllers
    #300000;
    traffic(0);
    drain(50);
    check(writes_done > 1000 && reads_done > 500,
          $sformatf("random traffic moved %0d writes and %0d reads", writes_done, reads_done));
    check(u_sdram_a.refreshes > 0 && u_sdram_b.refreshes > 0, "refresh runs under load");

    // back-pressure, with writes as fast as the core side takes them
    write_gap = 0;
    read_gap  = 0;
    traffic(1);
    #20000;
    traffic(0);
    drain(50);
    check(dut.count[3] > 0, "fabric counted stalled cycles under back-pressure");

    // command rate, one controller saturated with short accesses
    addr_mask_ctrl = 0;
    write_gap = 0;
    read_gap  = 4;
    traffic(1);
    #5000;
    frames_a = int'(dut.g_ctrl[0].u_ctrl.count[1]);
    t0 = $realtime;
    #40000;
    frames_a = int'(dut.g_ctrl[0].u_ctrl.count[1]) - frames_a;
    traffic(0);
    drain(50);
    addr_mask_ctrl = 2;
    begin
      real cycles_per_access;
      cycles_per_access = (40000.0 / 8.0) / frames_a;
      $display("%t command rate: %0d accesses in 5000 memory cycles, %0.1f cycles each", $realtime,
               frames_a, cycles_per_access);
      check(cycles_per_access <= 23.3, $sformatf("command rate %0.1f cycles per access, budget 28 with margin",
                                                 cycles_per_access));
    end

    // memory reset in mid-traffic, then an access in the first cycle after it
    write_gap = 2;
    read_gap  = 6;
    traffic(1);
    #20000;
    memory_reset();
    @(posedge core_clk);
    #25000;
    $display("%t memory reset: PRECHARGE %0d and %0d, mode register %0d and %0d cycles after the release",
             $realtime, restart_cycles[0], restart_cycles[1], mode_cycles[0], mode_cycles[1]);
    check(restart_cycles[0] >= WARM_WAIT && restart_cycles[0] <= WARM_WAIT + 6 &&
          restart_cycles[1] >= WARM_WAIT && restart_cycles[1] <= WARM_WAIT + 6,
          $sformatf("memory reset waits %0d and %0d cycles before PRECHARGE, %0d to %0d", restart_cycles[0],
                    restart_cycles[1], WARM_WAIT, WARM_WAIT + 6));
    traffic(0);
    drain(100);

    // memory reset in the cycle that registers a buffer word, with writes
    // slow enough that the buffer is still filling after the quiesce
    write_gap = 40;
    traffic(1);
    #20000;
    memory_reset(1);
    @(posedge core_clk);
    #25000;
    traffic(0);
    drain(100);
    write_gap = 2;

    // core reset alone in mid-traffic, then an access in its first cycle
    traffic(1);
    #20000;
    core_reset();
    #5000;
    settle_orphans();
    check(mem_epoch == epoch_at_core_reset, "a core reset leaves mem_epoch alone");
    #20000;
    traffic(0);
    drain(100);

    // core reset with reads inside the controllers and nothing ahead of
    // them, so their words would come back after the reset if not dropped
    for (int round = 0; round < 4; round++) begin
      fork
        new_read(0);
        new_read(1);
      join
    end
    repeat (6) @(negedge core_clk);
    reads_before = reads_done;
    core_reset();
    #3000;
    settle_orphans();
    check(reads_done == reads_before, $sformatf("%0d reads completed across a core reset", reads_done - reads_before));
    traffic(1);
    #5000;
    traffic(0);
    drain(100);

    // counters read low then high through the window
    refs_a = u_sdram_a.refreshes;
    #2000;
    read_counter(1, 'h108, value);
    frames_a = int'(value);
    read_counter(2, 'h108, value);
    frames_b = int'(value);
    check(frames_a == (u_sdram_a.reads + u_sdram_a.writes - reset_base_a) / 2,
          $sformatf("controller A frames counter %0d, model %0d", frames_a,
                    (u_sdram_a.reads + u_sdram_a.writes - reset_base_a) / 2));
    check(frames_b == (u_sdram_b.reads + u_sdram_b.writes - reset_base_b) / 2,
          $sformatf("controller B frames counter %0d, model %0d", frames_b,
                    (u_sdram_b.reads + u_sdram_b.writes - reset_base_b) / 2));
    read_counter(1, 'h128, value);
    check(value > 0 && value <= longint'(u_sdram_a.refreshes), $sformatf("controller A refresh counter %0d", value));

    // refresh window, long enough for every row
    traffic(1);
    write_gap = 20;
    read_gap  = 40;
    wait ($realtime > REF_WINDOW * 1.1);
    traffic(0);
    drain(100);
    u_sdram_a.check_refresh_window();
    u_sdram_b.check_refresh_window();

    // a memory reset during the power-on wait keeps the whole wait, because
    // that sdram may not have been initialized
    #2000;
    por_arst_n = 0;
    #60;
    por_arst_n = 1;
    #(INIT_WAIT * 4.0);
    memory_reset();
    #(INIT_WAIT * 8.0 + 2000);
    check(restart_cycles[0] >= INIT_WAIT && restart_cycles[1] >= INIT_WAIT,
          $sformatf("memory reset in the power-on wait waits %0d and %0d cycles, at least %0d", restart_cycles[0],
                    restart_cycles[1], INIT_WAIT));

    // memory against the reference, byte for byte
    begin
      int mismatches;
      mismatches = 0;
      foreach (ref_mem[addr])
        if (model_byte(addr) !== ref_mem[addr]) mismatches++;
      check(mismatches == 0, $sformatf("%0d of %0d written bytes differ in memory", mismatches, ref_mem.size()));
    end

    // power-on reset inside a write burst, as the last event of the run
    traffic(1);
    #5000;
    power_on_reset_in_burst();

    check(errors_seen == 0, $sformatf("%0d data or acknowledgement errors", errors_seen));
    check(reset_leaks == 0, $sformatf("%0d transfers while the memory domain was in reset", reset_leaks));
    check(contention == 0, $sformatf("%0d cycles of data bus contention", contention));
    check(u_sdram_a.errors == 0, $sformatf("sdram A model errors %0d", u_sdram_a.errors));
    check(u_sdram_b.errors == 0, $sformatf("sdram B model errors %0d", u_sdram_b.errors));
    $display("writes %0d, reads %0d, stale acknowledgements %0d, refreshes %0d and %0d",
             writes_done, reads_done, stale_acks, u_sdram_a.refreshes, u_sdram_b.refreshes);
    u_sdram_a.dump("sdram_a.txt");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "memory unit testbench failed");
    $finish;
  end

  // model command counts at the last memory reset, since counters restart there
  int reset_base_a = 0, reset_base_b = 0;
  always @(negedge mem_rst_n) begin
    reset_base_a = u_sdram_a.reads + u_sdram_a.writes;
    reset_base_b = u_sdram_b.reads + u_sdram_b.writes;
  end

  initial begin
    #20ms;
    $display("0 passed, 1 failed");
    $fatal(1, "time-out");
  end

endmodule
