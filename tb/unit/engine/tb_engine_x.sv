module tb_engine_x;
  import fs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = !clk;

  logic [PORTS-1:0]  desc_valid, desc_ready, ext_valid;
  descriptor_t       desc [PORTS];
  extent_t           ext [PORTS];
  logic              close_valid, trace_valid;
  close_t            close;
  trace_t            trace;
  logic [RINGS-1:0]  pool_take;
  logic [PAGE_W-1:0] pool_page [RINGS];
  logic              mon_accept_valid, mon_pool_valid, mon_pool_refused, mon_slot_start;
  logic [PORT_W-1:0] mon_accept_port;
  logic [31:0]       mon_accept_stamp;
  descriptor_t       mon_accept_desc;
  logic [RING_W-1:0] mon_pool_ring;
  logic [PAGE_W-1:0] mon_pool_page;
  logic [31:0]       rdata_engine, rdata_rss, rdata_flow;

  fs_engine dut (
    .clk(clk), .rst_n(rst_n), .ready_in(1'b1),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
    .ext_valid(ext_valid), .ext_ready(4'b1111), .ext(ext),
    .close_valid(close_valid), .close_ready(1'b1), .close(close),
    .trace_valid(trace_valid), .trace(trace),
    .pool_avail(16'hffff), .pool_page(pool_page), .pool_take(pool_take),
    .mon_accept_valid(mon_accept_valid), .mon_accept_port(mon_accept_port),
    .mon_accept_stamp(mon_accept_stamp), .mon_accept_desc(mon_accept_desc),
    .mon_pool_valid(mon_pool_valid), .mon_pool_ring(mon_pool_ring), .mon_pool_page(mon_pool_page),
    .mon_pool_refused(mon_pool_refused), .mon_slot_start(mon_slot_start),
    .cfg_wr_engine(1'b0), .cfg_rd_engine(1'b1), .cfg_addr_engine(8'h42), .cfg_wdata_engine(32'h0),
    .cfg_rdata_engine(rdata_engine),
    .cfg_wr_rss(1'b0), .cfg_rd_rss(1'b1), .cfg_addr_rss(8'h03), .cfg_wdata_rss(32'h0),
    .cfg_rdata_rss(rdata_rss),
    .cfg_wr_flow(1'b0), .cfg_rd_flow(1'b1), .cfg_addr_flow(8'h04), .cfg_wdata_flow(32'h0),
    .cfg_rdata_flow(rdata_flow)
  );

  // one flow per port, in order, with a fin now and then
  logic [31:0] seq [PORTS];
  int          sent = 0;
  int          unknown = 0;

  function automatic descriptor_t make_desc(int port, logic [31:0] start);
    descriptor_t d;
    d      = '0;
    d.len  = 11'(100 + 300 * port);
    d.seq  = start;
    d.hash = 32'(32'h1035 * port);
    d.key  = {32'(32'h0a000001 + port), 72'h0};
    d.fin  = start[12];
    return d;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign desc[p]       = make_desc(p, seq[p]);
    assign desc_valid[p] = 1'b1;
  end

  initial for (int r = 0; r < RINGS; r++) pool_page[r] = PAGE_W'(r);

  always @(posedge clk)
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) seq[p] <= 32'(32'h100 * p);
    end else begin
      for (int p = 0; p < PORTS; p++)
        if (desc_ready[p]) begin
          seq[p] <= seq[p] + 32'(100 + 300 * p);
          sent   <= sent + 1;
        end
    end

  // every control output known from the first cycle after reset, and data known when valid
  always @(posedge clk)
    if (rst_n) begin
      if ($isunknown({desc_ready, ext_valid, close_valid, trace_valid, pool_take, mon_accept_valid,
                      mon_pool_valid, mon_slot_start, rdata_engine, rdata_rss, rdata_flow}))
        unknown++;
      for (int p = 0; p < PORTS; p++)
        if (ext_valid[p] && $isunknown(ext[p])) unknown++;
      if (close_valid && $isunknown(close)) unknown++;
      if (trace_valid && $isunknown(trace)) unknown++;
    end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (6000) @(posedge clk);
    if (unknown == 0 && sent > 100) $display("PASS tb_engine_x: %0d descriptors, no unknown output", sent);
    else $display("FAIL tb_engine_x: %0d cycles with an unknown output, %0d descriptors", unknown, sent);
    $finish;
  end

endmodule
