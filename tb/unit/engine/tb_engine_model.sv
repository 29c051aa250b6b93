module tb_engine_model;
  import fs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = !clk;

  logic [PORTS-1:0]  desc_valid;
  logic [PORTS-1:0]  desc_ready;
  descriptor_t       desc [PORTS];
  logic [PORTS-1:0]  ext_valid, ext_ready;
  extent_t           ext [PORTS];
  logic              close_valid, close_ready;
  close_t            close;
  logic              trace_valid;
  trace_t            trace;
  logic [RINGS-1:0]  pool_avail;
  logic [PAGE_W-1:0] pool_page [RINGS];
  logic [RINGS-1:0]  pool_take;
  logic              mon_accept_valid, mon_pool_valid, mon_pool_refused, mon_slot_start;
  logic [PORT_W-1:0] mon_accept_port;
  logic [31:0]       mon_accept_stamp;
  descriptor_t       mon_accept_desc;
  logic [RING_W-1:0] mon_pool_ring;
  logic [PAGE_W-1:0] mon_pool_page;

  logic        cfg_wr_engine = 0, cfg_wr_rss = 0, cfg_rd_engine = 0;
  logic [9:2]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata_engine, cfg_rdata_rss, cfg_rdata_flow;

  fs_engine dut (
    .clk(clk), .rst_n(rst_n), .ready_in(1'b1),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
    .ext_valid(ext_valid), .ext_ready(ext_ready), .ext(ext),
    .close_valid(close_valid), .close_ready(close_ready), .close(close),
    .trace_valid(trace_valid), .trace(trace),
    .pool_avail(pool_avail), .pool_page(pool_page), .pool_take(pool_take),
    .mon_accept_valid(mon_accept_valid), .mon_accept_port(mon_accept_port),
    .mon_accept_stamp(mon_accept_stamp), .mon_accept_desc(mon_accept_desc),
    .mon_pool_valid(mon_pool_valid), .mon_pool_ring(mon_pool_ring),
    .mon_pool_page(mon_pool_page), .mon_pool_refused(mon_pool_refused),
    .mon_slot_start(mon_slot_start),
    .cfg_wr_engine(cfg_wr_engine), .cfg_rd_engine(cfg_rd_engine), .cfg_addr_engine(cfg_addr),
    .cfg_wdata_engine(cfg_wdata), .cfg_rdata_engine(cfg_rdata_engine),
    .cfg_wr_rss(cfg_wr_rss), .cfg_rd_rss(1'b0), .cfg_addr_rss(cfg_addr),
    .cfg_wdata_rss(cfg_wdata), .cfg_rdata_rss(cfg_rdata_rss),
    .cfg_wr_flow(1'b0), .cfg_rd_flow(1'b0), .cfg_addr_flow(cfg_addr),
    .cfg_wdata_flow('0), .cfg_rdata_flow(cfg_rdata_flow)
  );

  // descriptors of each port, offered after a random gap
  descriptor_t queue [PORTS][$];
  int          gap [PORTS];
  int          seed = 1;
  int          refuse_percent = 3;

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      desc_valid[p] = rst_n && queue[p].size() != 0 && gap[p] == 0;
      desc[p]       = queue[p].size() != 0 ? queue[p][0] : '0;
    end

  logic [PORTS-1:0] taken = '0;

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      taken[p] <= desc_valid[p] && desc_ready[p];
      if (desc_valid[p] && desc_ready[p]) gap[p] <= $urandom_range(24);
      else if (gap[p] != 0)               gap[p] <= gap[p] - 1;
    end

  // the queue moves on between edges, so that every edge samples a stable descriptor
  always @(negedge clk)
    for (int p = 0; p < PORTS; p++) if (taken[p]) void'(queue[p].pop_front());

  // movers and dma take their records at random, rarely when squeezed
  int squeeze = 0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) ext_ready[p] <= $urandom_range(1 + 6 * squeeze) == 0;
    close_ready <= $urandom_range(3 + 28 * squeeze) < 3;
  end

  // the close queue must never overflow
  int close_peak = 0;
  int room_stalls = 0;

  always @(posedge clk) begin
    if (int'(dut.close_used) > close_peak) close_peak = int'(dut.close_used);
    if (rst_n && (desc_valid & ~dut.room) != '0) room_stalls++;
  end

  always @(posedge clk)
    if (rst_n && dut.close_push && int'(dut.u_close_queue.stored) + int'(dut.u_close_queue.stage_count) +
                                   int'(dut.u_close_queue.fetched) >= CLOSE_DEPTH)
      $fatal(1, "close queue overflow");

  // page pool, a waiting page stays until it is taken
  int page_next [RINGS];
  int pool_first [RINGS];
  int pool_count [RINGS];

  always_comb
    for (int r = 0; r < RINGS; r++) pool_page[r] = PAGE_W'(pool_first[r] + page_next[r] % pool_count[r]);

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pool_avail <= '0;
      for (int r = 0; r < RINGS; r++) page_next[r] <= 0;
    end else begin
      for (int r = 0; r < RINGS; r++)
        if (pool_count[r] == 0) begin
          pool_avail[r] <= 1'b0;
        end else if (pool_take[r]) begin
          if (!pool_avail[r]) $fatal(1, "page taken from ring %0d with none waiting", r);
          page_next[r]  <= page_next[r] + 1;
          pool_avail[r] <= $urandom_range(99) >= refuse_percent;
        end else if (!pool_avail[r]) begin
          pool_avail[r] <= $urandom_range(9) == 0;
        end
    end

  // logs
  int accept_file, trace_file, close_file;
  int cycle = 0;
  bit capture = 1'b1;

  always @(posedge clk) begin
    if (rst_n) cycle <= cycle + 1;
    if (capture && mon_accept_valid)
      $fdisplay(accept_file, "D %0d %0d %050h", mon_accept_stamp, mon_accept_port, 200'(mon_accept_desc));
    if (capture && mon_pool_valid) begin
      if (mon_pool_refused) $fdisplay(accept_file, "P %0d -1", mon_pool_ring);
      else                  $fdisplay(accept_file, "P %0d %0d", mon_pool_ring, mon_pool_page);
    end
    if (capture && trace_valid) $fdisplay(trace_file, "%018h", trace);
    if (capture && dut.close_push && dut.c_close_q.publish) begin
      automatic close_t c = dut.c_close_q;
      $fdisplay(close_file, "%0d %0d %0d %0d %0d %0d %08h %0d", c.ring, c.page, c.length, c.reason,
                c.disc, c.flow, c.hash, c.seq);
    end
  end

`include "tb_engine_counters.svh"

  // extents: one list per steered segment with a payload, ending with last
  int extent_lists [PORTS];
  always @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (ext_valid[p] && ext_ready[p] && ext[p].last) extent_lists[p] <= extent_lists[p] + 1;

  initial begin
    string desc_path, setup_path, out_dir;
    int file, port, count, expected_lists [PORTS];
    logic [199:0] value;
    logic [31:0] idle_limit;
    logic [31:0] rss [16];
    int last_stamp;

    if (!$value$plusargs("desc=%s", desc_path) || !$value$plusargs("setup=%s", setup_path) ||
        !$value$plusargs("out=%s", out_dir))
      $fatal(1, "usage: +desc=<file> +setup=<file> +out=<dir> [+seed=<n>]");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("refuse=%d", refuse_percent));
    void'($value$plusargs("squeeze=%d", squeeze));
    void'($urandom(seed));

    for (int p = 0; p < PORTS; p++) begin
      gap[p] = 0;
      expected_lists[p] = 0;
      extent_lists[p] = 0;
    end
    file = $fopen(desc_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", desc_path);
    while ($fscanf(file, "%d %h\n", port, value) == 2) begin
      automatic descriptor_t d = descriptor_t'(value[196:0]);
      queue[port].push_back(d);
      if (d.cls == CLASS_TCP && d.len != '0) expected_lists[port]++;
    end
    $fclose(file);
    file = $fopen(setup_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", setup_path);
    if ($fscanf(file, "%d\n", idle_limit) != 1) $fatal(1, "bad setup file");
    for (int w = 0; w < 16; w++)
      if ($fscanf(file, "%h", rss[w]) != 1) $fatal(1, "bad setup file");
    for (int r = 0; r < RINGS; r++)
      if ($fscanf(file, "%d %d", pool_first[r], pool_count[r]) != 2) $fatal(1, "bad setup file");
    $fclose(file);

    accept_file = $fopen({out_dir, "/accept.txt"}, "w");
    trace_file  = $fopen({out_dir, "/trace_rtl.txt"}, "w");
    close_file  = $fopen({out_dir, "/closes_rtl.txt"}, "w");

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // registers before the flow table clear ends
    @(negedge clk);
    cfg_addr = '0;
    cfg_wdata = idle_limit;
    cfg_wr_engine = 1'b1;
    @(negedge clk);
    cfg_wr_engine = 1'b0;
    for (int w = 0; w < 16; w++) begin
      cfg_addr = 8'(w);
      cfg_wdata = rss[w];
      cfg_wr_rss = 1'b1;
      @(negedge clk);
    end
    cfg_wr_rss = 1'b0;

    count = 0;
    while (queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() != 0) begin
      @(posedge clk);
      if (++count > 50_000_000) $fatal(1, "descriptors not accepted");
    end
    repeat (2000) @(posedge clk);

    // the run ends with a slot whose records have all been emitted
    do @(posedge clk); while (!mon_slot_start);
    last_stamp = dut.cycle;
    repeat (13) @(posedge clk);
    capture = 1'b0;
    $fdisplay(accept_file, "E %0d", last_stamp);
    repeat (3000) @(posedge clk);
    check_counters();
    $fclose(accept_file);
    $fclose(trace_file);
    $fclose(close_file);

    for (int p = 0; p < PORTS; p++)
      if (extent_lists[p] != expected_lists[p])
        $fatal(1, "port %0d: %0d extent lists for %0d segments with payload", p, extent_lists[p],
               expected_lists[p]);
    $display("DONE tb_engine_model: %0d cycles, %0d cycles waiting for room, close queue peak %0d",
             cycle, room_stalls, close_peak);
    $finish;
  end

endmodule
