module tb_engine;
  import fs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = !clk;

  logic [PORTS-1:0]  desc_valid = '0;
  logic [PORTS-1:0]  desc_ready;
  descriptor_t       desc [PORTS];
  logic [PORTS-1:0]  ext_valid;
  extent_t           ext [PORTS];
  logic              close_valid;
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

  logic        cfg_wr_engine = 0, cfg_rd_engine = 0, cfg_wr_rss = 0, cfg_rd_rss = 0;
  logic        cfg_wr_flow = 0, cfg_rd_flow = 0;
  logic [9:2]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata_engine, cfg_rdata_rss, cfg_rdata_flow;

  fs_engine dut (
    .clk(clk), .rst_n(rst_n), .ready_in(1'b1),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
    .ext_valid(ext_valid), .ext_ready('1), .ext(ext),
    .close_valid(close_valid), .close_ready(1'b1), .close(close),
    .trace_valid(trace_valid), .trace(trace),
    .pool_avail(pool_avail), .pool_page(pool_page), .pool_take(pool_take),
    .mon_accept_valid(mon_accept_valid), .mon_accept_port(mon_accept_port),
    .mon_accept_stamp(mon_accept_stamp), .mon_accept_desc(mon_accept_desc),
    .mon_pool_valid(mon_pool_valid), .mon_pool_ring(mon_pool_ring),
    .mon_pool_page(mon_pool_page), .mon_pool_refused(mon_pool_refused),
    .mon_slot_start(mon_slot_start),
    .cfg_wr_engine(cfg_wr_engine), .cfg_rd_engine(cfg_rd_engine), .cfg_addr_engine(cfg_addr),
    .cfg_wdata_engine(cfg_wdata), .cfg_rdata_engine(cfg_rdata_engine),
    .cfg_wr_rss(cfg_wr_rss), .cfg_rd_rss(cfg_rd_rss), .cfg_addr_rss(cfg_addr),
    .cfg_wdata_rss(cfg_wdata), .cfg_rdata_rss(cfg_rdata_rss),
    .cfg_wr_flow(cfg_wr_flow), .cfg_rd_flow(cfg_rd_flow), .cfg_addr_flow(cfg_addr),
    .cfg_wdata_flow(cfg_wdata), .cfg_rdata_flow(cfg_rdata_flow)
  );

  // page pool, ring r hands out pages 100 r, 100 r + 1, ...
  logic [RINGS-1:0]  pool_enable = '1;
  int                pool_next [RINGS];

  initial for (int r = 0; r < RINGS; r++) pool_next[r] = 100 * r;

  always_comb
    for (int r = 0; r < RINGS; r++) begin
      pool_avail[r] = pool_enable[r];
      pool_page[r]  = PAGE_W'(pool_next[r]);
    end

  always @(posedge clk)
    for (int r = 0; r < RINGS; r++) if (pool_take[r]) pool_next[r] <= pool_next[r] + 1;

  // collected outputs
  trace_t  traces [$];
  extent_t extents [PORTS][$];
  close_t  closes [$];
  int      errors = 0;
  int      checks = 0;
  int      slot_starts = 0;
  int      last_slot_cycle = -1;
  int      cycle = 0;

  logic [PORTS-1:0] taken = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    taken <= desc_valid & desc_ready;
    if (trace_valid) traces.push_back(trace);
    if (close_valid) closes.push_back(close);
    for (int p = 0; p < PORTS; p++) if (ext_valid[p]) extents[p].push_back(ext[p]);
    if (rst_n && mon_slot_start) begin
      if (last_slot_cycle >= 0 && cycle - last_slot_cycle != 6) begin
        $display("ERROR slot start spacing %0d", cycle - last_slot_cycle);
        errors++;
      end
      last_slot_cycle <= cycle;
    end
    if (rst_n && mon_accept_valid && $test$plusargs("verbose"))
      $display("%0d accept port %0d stamp %0d", cycle, mon_accept_port, mon_accept_stamp);
    if (rst_n && trace_valid && $test$plusargs("verbose"))
      $display("%0d trace kind %0d reason %0d flow %0d", cycle, trace.kind, trace.reason, trace.flow);
    if (rst_n && mon_accept_valid && mon_accept_stamp % 6 != 0) begin
      $display("ERROR stamp %0d not a multiple of six", mon_accept_stamp);
      errors++;
    end
  end

  // descriptors
  function automatic logic [KEY_W-1:0] key_of(int n);
    return {32'h0a000000 + 32'(n), 32'h0a000001, 16'(1000 + n), 16'd80, 8'd6};
  endfunction

  task automatic send(int port, int cls, bit syn, bit fin, bit rst, logic [31:0] seq, int len,
                      logic [31:0] hash, logic [KEY_W-1:0] key);
    descriptor_t d;
    d      = '0;
    d.cls  = class_e'(cls);
    d.syn  = syn;
    d.fin  = fin;
    d.rst  = rst;
    d.len  = 11'(len);
    d.seq  = seq;
    d.hash = hash;
    d.key  = key;
    desc[port] = d;
    @(negedge clk);
    desc_valid[port] = 1'b1;
    do begin
      @(posedge clk);
      #1;
    end while (!taken[port]);
    desc_valid[port] = 1'b0;
    repeat (20) @(posedge clk);
  endtask

  task automatic expect_trace(string what, trace_kind_e kind, int reason, bit flag, int port, int flow,
                              int ring, int page, int offset, int length, int slot, int cls);
    trace_t want, got;
    want        = '0;
    want.kind   = kind;
    want.reason = 4'(reason);
    want.flag   = flag;
    want.port   = PORT_W'(port);
    want.flow   = FLOW_W'(flow);
    want.ring   = RING_W'(ring);
    want.page   = PAGE_W'(page);
    want.offset = 13'(offset);
    want.length = 11'(length);
    want.slot   = SLOT_W'(slot);
    want.cls    = 3'(cls);
    checks++;
    if (traces.size() == 0) begin
      $display("ERROR %s: no trace record", what);
      errors++;
      return;
    end
    got = traces.pop_front();
    if (got !== want) begin
      $display("ERROR %s: trace\n  got  kind=%0d reason=%0d flag=%0d port=%0d flow=%0d ring=%0d page=%0d offset=%0d length=%0d slot=%0d class=%0d\n  want kind=%0d reason=%0d flag=%0d port=%0d flow=%0d ring=%0d page=%0d offset=%0d length=%0d slot=%0d class=%0d",
               what, got.kind, got.reason, got.flag, got.port, got.flow, got.ring, got.page, got.offset,
               got.length, got.slot, got.cls, want.kind, want.reason, want.flag, want.port, want.flow,
               want.ring, want.page, want.offset, want.length, want.slot, want.cls);
      errors++;
    end
  endtask

  task automatic expect_extent(string what, int port, bit last, int seg_off, int count, int slot,
                               int gen, int page_off);
    extent_t want, got;
    want          = '0;
    want.last     = last;
    want.seg_off  = 11'(seg_off);
    want.count    = 11'(count);
    want.slot     = SLOT_W'(slot);
    want.gen      = GEN_BITS'(gen);
    want.page_off = 12'(page_off);
    checks++;
    if (extents[port].size() == 0) begin
      $display("ERROR %s: no extent", what);
      errors++;
      return;
    end
    got = extents[port].pop_front();
    // the hand-worked cases leave the sdram page out, the top-level page comparison covers it
    got.page = '0;
    if (got !== want) begin
      $display("ERROR %s: extent got last=%0d seg_off=%0d count=%0d slot=%0d gen=%0d page_off=%0d, want last=%0d seg_off=%0d count=%0d slot=%0d gen=%0d page_off=%0d",
               what, got.last, got.seg_off, got.count, got.slot, got.gen, got.page_off,
               want.last, want.seg_off, want.count, want.slot, want.gen, want.page_off);
      errors++;
    end
  endtask

  task automatic expect_close(string what, int slot, int gen, int extents_, bit publish, int ring, int page,
                              int length, close_reason_e reason, bit disc, int flow, logic [31:0] hash,
                              logic [31:0] seq);
    close_t want, got;
    want         = '0;
    want.slot    = SLOT_W'(slot);
    want.gen     = GEN_BITS'(gen);
    want.extents = 8'(extents_);
    want.publish = publish;
    want.ring    = RING_W'(ring);
    want.page    = PAGE_W'(page);
    want.length  = 13'(length);
    want.reason  = reason;
    want.disc    = disc;
    want.flow    = FLOW_W'(flow);
    want.hash    = hash;
    want.seq     = seq;
    checks++;
    if (closes.size() == 0) begin
      $display("ERROR %s: no close record", what);
      errors++;
      return;
    end
    got = closes.pop_front();
    if (got !== want) begin
      $display("ERROR %s: close got slot=%0d gen=%0d extents=%0d publish=%0d ring=%0d page=%0d length=%0d reason=%0d disc=%0d flow=%0d seq=%0d",
               what, got.slot, got.gen, got.extents, got.publish, got.ring, got.page, got.length,
               got.reason, got.disc, got.flow, got.seq);
      $display("      want slot=%0d gen=%0d extents=%0d publish=%0d ring=%0d page=%0d length=%0d reason=%0d disc=%0d flow=%0d seq=%0d",
               want.slot, want.gen, want.extents, want.publish, want.ring, want.page, want.length,
               want.reason, want.disc, want.flow, want.seq);
      errors++;
    end
  endtask

  task automatic expect_quiet(string what);
    checks++;
    if (traces.size() != 0 || closes.size() != 0 ||
        extents[0].size() + extents[1].size() + extents[2].size() + extents[3].size() != 0) begin
      $display("ERROR %s: %0d trace, %0d close, %0d extent records left over", what,
               traces.size(), closes.size(),
               extents[0].size() + extents[1].size() + extents[2].size() + extents[3].size());
      while (traces.size() != 0) begin
        trace_t t = traces.pop_front();
        $display("  trace kind=%0d reason=%0d flow=%0d slot=%0d offset=%0d length=%0d", t.kind,
                 t.reason, t.flow, t.slot, t.offset, t.length);
      end
      errors++;
      traces.delete();
      closes.delete();
      for (int p = 0; p < PORTS; p++) extents[p].delete();
    end
  endtask

  task automatic cfg_write_engine(int address, logic [31:0] value);
    @(negedge clk);
    cfg_addr = 8'(address >> 2);
    cfg_wdata = value;
    cfg_wr_engine = 1'b1;
    @(negedge clk);
    cfg_wr_engine = 1'b0;
  endtask

  task automatic cfg_write_flow(int address, logic [31:0] value);
    @(negedge clk);
    cfg_addr = 8'(address >> 2);
    cfg_wdata = value;
    cfg_wr_flow = 1'b1;
    @(negedge clk);
    cfg_wr_flow = 1'b0;
  endtask

  task automatic cfg_read_engine(int address, output logic [31:0] value);
    @(negedge clk);
    cfg_addr = 8'(address >> 2);
    cfg_rd_engine = 1'b1;
    @(negedge clk);
    cfg_rd_engine = 1'b0;
    value = cfg_rdata_engine;
  endtask

  task automatic read_counter(int address, output logic [47:0] value);
    logic [31:0] low, high;
    cfg_read_engine(address, low);
    cfg_read_engine(address + 4, high);
    value = {high[15:0], low};
  endtask

  `include "tb_engine_cases.svh"
  `include "tb_engine_rss.svh"

  initial begin
    for (int p = 0; p < PORTS; p++) desc[p] = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    check_rss_load();
    repeat (1100) @(posedge clk);
    run_cases();
    repeat (20) @(posedge clk);
    expect_quiet("end");
    if (errors == 0) $display("PASS tb_engine: %0d checks", checks);
    else             $display("FAIL tb_engine: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_engine: time-out");
    $finish;
  end

endmodule
