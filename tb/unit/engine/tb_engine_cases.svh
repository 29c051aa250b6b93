// a new flow's ring is the default rss entry, hash[6:0] mod 16, and ring r
// hands out pages from 100 r

task automatic drain_segment(string what, int port);
  // a new flow opening its page: one merge record and one extent
  if (traces.size() != 1 || traces[0].kind != KIND_MERGE || extents[port].size() != 1) begin
    $display("ERROR %s: expected one merge and one extent, got %0d traces %0d extents", what,
             traces.size(), extents[port].size());
    errors++;
  end
  checks++;
  traces.delete();
  extents[port].delete();
endtask

task automatic run_cases();
  logic [47:0] value;
  int page;

  // flow a: syn, data, hole, fill, fin
  send(0, 0, 1, 0, 0, 1000, 0, 32'h13, key_of(1));
  expect_trace("a syn", KIND_MERGE, MERGE_SYN_NEW, 1, 0, 38, 3, 0, 0, 0, 0, 0);
  expect_quiet("a syn");

  send(0, 0, 0, 0, 0, 1001, 100, 32'h13, key_of(1));
  expect_trace("a first", KIND_MERGE, MERGE_DATA, 0, 0, 38, 3, 300, 0, 100, 0, 0);
  expect_extent("a first", 0, 1, 0, 100, 0, 1, 0);
  expect_quiet("a first");

  send(0, 0, 0, 0, 0, 1201, 100, 32'h13, key_of(1));
  expect_trace("a hold", KIND_HOLD, 0, 0, 0, 38, 3, 300, 200, 100, 0, 0);
  expect_extent("a hold", 0, 1, 0, 100, 0, 1, 200);
  expect_quiet("a hold");

  send(0, 0, 0, 0, 0, 1101, 100, 32'h13, key_of(1));
  expect_trace("a fill", KIND_MERGE, MERGE_DATA, 0, 0, 38, 3, 300, 100, 100, 0, 0);
  expect_extent("a fill", 0, 1, 0, 100, 0, 1, 100);
  expect_quiet("a fill");

  send(1, 0, 0, 1, 0, 1301, 0, 32'h13, key_of(1));
  expect_trace("a fin", KIND_MERGE, MERGE_FIN, 0, 1, 38, 3, 0, 0, 0, 0, 0);
  expect_trace("a fin close", KIND_FLUSH, CLOSE_FIN, 1, 1, 38, 3, 300, 300, 0, 0, 0);
  expect_close("a fin close", 0, 1, 3, 1, 3, 300, 300, CLOSE_FIN, 0, 38, 32'h13, 1001);
  expect_quiet("a fin");

  // not steered and no flow
  send(2, 1, 0, 0, 0, 0, 0, 0, '0);
  expect_trace("not steered", KIND_DROP, DROP_NOT_STEERED, 0, 2, 0, 0, 0, 0, 0, 0, 1);
  expect_quiet("not steered");

  send(0, 0, 0, 0, 0, 1301, 0, 32'h13, key_of(1));
  expect_trace("no flow", KIND_DROP, DROP_NO_FLOW, 0, 0, 38, 0, 0, 0, 0, 0, 0);
  expect_quiet("no flow");

  // flow b: created by data, duplicate, beyond, cross, complete, rst
  send(0, 0, 0, 0, 0, 5000, 200, 32'h105, key_of(2));
  expect_trace("b first", KIND_MERGE, MERGE_DATA, 1, 0, 522, 5, 500, 0, 200, 1, 0);
  expect_extent("b first", 0, 1, 0, 200, 1, 1, 0);
  expect_quiet("b first");

  send(3, 0, 0, 0, 0, 5000, 200, 32'h105, key_of(2));
  expect_trace("b dup", KIND_DROP, DROP_DUPLICATE, 0, 3, 522, 5, 0, 0, 0, 0, 0);
  expect_extent("b dup", 3, 1, 0, 0, 0, 0, 0);
  expect_quiet("b dup");

  send(0, 0, 0, 0, 0, 10200, 10, 32'h105, key_of(2));
  expect_trace("b beyond", KIND_DROP, DROP_BEYOND, 0, 0, 522, 5, 0, 0, 0, 0, 0);
  expect_extent("b beyond", 0, 1, 0, 0, 0, 0, 0);
  expect_quiet("b beyond");

  send(0, 0, 0, 0, 0, 9190, 100, 32'h105, key_of(2));
  expect_trace("b cross flush", KIND_FLUSH, CLOSE_CROSS, 1, 0, 522, 5, 500, 200, 0, 1, 0);
  expect_trace("b cross hold", KIND_HOLD, 0, 0, 0, 522, 5, 501, 3990, 100, 2, 0);
  expect_close("b cross", 1, 1, 1, 1, 5, 500, 200, CLOSE_CROSS, 1, 522, 32'h105, 5000);
  expect_extent("b cross", 0, 1, 0, 100, 2, 1, 3990);
  expect_quiet("b cross");

  send(0, 0, 0, 0, 0, 5200, 2000, 32'h105, key_of(2));
  expect_trace("b merge 1", KIND_MERGE, MERGE_DATA, 0, 0, 522, 5, 501, 0, 2000, 2, 0);
  expect_extent("b merge 1", 0, 1, 0, 2000, 2, 1, 0);
  expect_quiet("b merge 1");

  send(0, 0, 0, 0, 0, 7200, 2000, 32'h105, key_of(2));
  expect_trace("b merge 2", KIND_MERGE, MERGE_DATA, 0, 0, 522, 5, 501, 2000, 1990, 2, 0);
  expect_extent("b merge 2", 0, 1, 0, 1990, 2, 1, 2000);
  expect_quiet("b merge 2");

  send(0, 0, 0, 0, 0, 9290, 100, 32'h105, key_of(2));
  expect_trace("b complete merge", KIND_MERGE, MERGE_DATA, 0, 0, 522, 5, 501, 4090, 100, 2, 0);
  expect_trace("b complete", KIND_COMPLETE, CLOSE_COMPLETE, 1, 0, 522, 5, 501, 4096, 0, 2, 0);
  expect_close("b complete", 2, 1, 4, 1, 5, 501, 4096, CLOSE_COMPLETE, 0, 522, 32'h105, 5200);
  expect_extent("b complete 1", 0, 0, 0, 6, 2, 1, 4090);
  expect_extent("b complete 2", 0, 1, 6, 94, 3, 1, 0);
  expect_quiet("b complete");

  send(0, 0, 0, 0, 1, 9390, 0, 32'h105, key_of(2));
  expect_trace("b rst flush", KIND_FLUSH, CLOSE_RST, 1, 0, 522, 5, 502, 94, 0, 3, 0);
  expect_trace("b rst", KIND_DROP, DROP_RST, 0, 0, 522, 5, 0, 0, 0, 0, 0);
  expect_close("b rst", 3, 1, 1, 1, 5, 502, 94, CLOSE_RST, 0, 522, 32'h105, 9296);
  expect_quiet("b rst");

  // set 512: two ways, replacement
  send(0, 0, 1, 0, 0, 0, 0, 32'h0000_0200, key_of(10));
  expect_trace("c syn", KIND_MERGE, MERGE_SYN_NEW, 1, 0, 1024, 0, 0, 0, 0, 0, 0);
  send(0, 0, 0, 0, 0, 1, 10, 32'h0000_0200, key_of(10));
  expect_trace("c data", KIND_MERGE, MERGE_DATA, 0, 0, 1024, 0, 0, 0, 10, 4, 0);
  expect_extent("c data", 0, 1, 0, 10, 4, 1, 0);
  send(1, 0, 1, 0, 0, 0, 0, 32'h0001_0200, key_of(11));
  expect_trace("d syn", KIND_MERGE, MERGE_SYN_NEW, 1, 1, 1025, 0, 0, 0, 0, 0, 0);
  expect_quiet("c d");

  send(2, 0, 1, 0, 0, 0, 0, 32'h0002_0200, key_of(12));
  expect_trace("e evicts c", KIND_EVICT, CLOSE_EVICT_FLOW, 1, 2, 1024, 0, 0, 10, 0, 4, 0);
  expect_trace("e syn", KIND_MERGE, MERGE_SYN_NEW, 1, 2, 1024, 0, 0, 0, 0, 0, 0);
  expect_close("e evicts c", 4, 1, 1, 1, 0, 0, 10, CLOSE_EVICT_FLOW, 0, 1024, 32'h200, 1);
  expect_quiet("e");

  send(3, 0, 1, 0, 0, 0, 0, 32'h0003_0200, key_of(13));
  expect_trace("f evicts d", KIND_EVICT, CLOSE_EVICT_FLOW, 0, 3, 1025, 0, 0, 0, 0, 0, 0);
  expect_trace("f syn", KIND_MERGE, MERGE_SYN_NEW, 1, 3, 1025, 0, 0, 0, 0, 0, 0);
  expect_quiet("f");

  // pool refusal
  pool_enable[0] = 1'b0;
  send(2, 0, 0, 0, 0, 1, 10, 32'h0002_0200, key_of(12));
  expect_trace("e no page", KIND_DROP, DROP_NO_PAGE, 0, 2, 1024, 0, 0, 0, 0, 0, 0);
  expect_extent("e no page", 2, 1, 0, 0, 0, 0, 0);
  expect_quiet("e no page");
  pool_enable[0] = 1'b1;

  // idle flush
  send(2, 0, 0, 0, 0, 1, 10, 32'h0002_0200, key_of(12));
  expect_trace("e data", KIND_MERGE, MERGE_DATA, 0, 2, 1024, 0, 1, 0, 10, 5, 0);
  expect_extent("e data", 2, 1, 0, 10, 5, 1, 0);
  expect_quiet("e data");
  cfg_write_engine(32'h000, 50);
  repeat (400) @(posedge clk);
  expect_trace("e idle", KIND_FLUSH, CLOSE_IDLE, 1, 0, 1024, 0, 1, 10, 0, 5, 0);
  expect_close("e idle", 5, 1, 1, 1, 0, 1, 10, CLOSE_IDLE, 0, 1024, 32'h0002_0200, 1);
  expect_quiet("e idle");
  cfg_write_engine(32'h000, 0);

  // single-bit error in way 0, state word
  cfg_write_flow(32'h000, 32'h0000_0020);
  cfg_write_flow(32'h004, 0);
  cfg_write_flow(32'h008, 0);
  cfg_write_flow(32'h00c, 32'h0000_0021);
  send(2, 0, 0, 0, 0, 11, 10, 32'h0002_0200, key_of(12));
  expect_trace("e page 2", KIND_MERGE, MERGE_DATA, 0, 2, 1024, 0, 2, 0, 10, 6, 0);
  expect_extent("e page 2", 2, 1, 0, 10, 6, 1, 0);
  send(2, 0, 0, 0, 0, 21, 10, 32'h0002_0200, key_of(12));
  expect_trace("e corrected", KIND_MERGE, MERGE_DATA, 0, 2, 1024, 0, 2, 10, 10, 6, 0);
  expect_extent("e corrected", 2, 1, 0, 10, 6, 1, 10);
  expect_quiet("e corrected");
  read_counter(32'h148, value);
  checks++;
  if (value != 1) begin
    $display("ERROR corrected count %0d", value);
    errors++;
  end

  // double-bit error in way 0, key word: the flow is lost and created again
  cfg_write_flow(32'h000, 32'h0000_0003);
  cfg_write_flow(32'h00c, 32'h0000_0001);
  send(2, 0, 0, 0, 0, 31, 10, 32'h0002_0200, key_of(12));
  expect_trace("e page 2 again", KIND_MERGE, MERGE_DATA, 0, 2, 1024, 0, 2, 20, 10, 6, 0);
  expect_extent("e page 2 again", 2, 1, 0, 10, 6, 1, 20);
  send(2, 0, 0, 0, 0, 41, 10, 32'h0002_0200, key_of(12));
  expect_trace("e recreated", KIND_MERGE, MERGE_DATA, 1, 2, 1024, 0, 3, 0, 10, 7, 0);
  expect_extent("e recreated", 2, 1, 0, 10, 7, 1, 0);
  expect_quiet("e recreated");
  read_counter(32'h150, value);
  checks++;
  if (value != 1) begin
    $display("ERROR uncorrectable count %0d", value);
    errors++;
  end

  // flow g: four islands, union, no island, contained, fill, fin with an island left
  send(1, 0, 1, 0, 0, 0, 0, 32'h307, key_of(20));
  expect_trace("g syn", KIND_MERGE, MERGE_SYN_NEW, 1, 1, 1550, 7, 0, 0, 0, 0, 0);
  send(1, 0, 0, 0, 0, 1, 10, 32'h307, key_of(20));
  expect_trace("g data", KIND_MERGE, MERGE_DATA, 0, 1, 1550, 7, 700, 0, 10, 8, 0);
  expect_extent("g data", 1, 1, 0, 10, 8, 1, 0);
  for (int i = 1; i <= 4; i++) begin
    send(1, 0, 0, 0, 0, 32'(100 * i + 1), 10, 32'h307, key_of(20));
    expect_trace("g island", KIND_HOLD, 0, 0, 1, 1550, 7, 700, 100 * i, 10, 8, 0);
    expect_extent("g island", 1, 1, 0, 10, 8, 1, 100 * i);
  end
  expect_quiet("g islands");

  send(1, 0, 0, 0, 0, 501, 10, 32'h307, key_of(20));
  expect_trace("g no island", KIND_DROP, DROP_NO_ISLAND, 0, 1, 1550, 7, 0, 0, 0, 0, 0);
  expect_extent("g no island", 1, 1, 0, 0, 0, 0, 0);

  send(1, 0, 0, 0, 0, 96, 30, 32'h307, key_of(20));
  expect_trace("g union", KIND_HOLD, 0, 0, 1, 1550, 7, 700, 95, 20, 8, 0);
  expect_extent("g union 1", 1, 0, 0, 5, 8, 1, 95);
  expect_extent("g union 2", 1, 1, 15, 15, 8, 1, 110);

  send(1, 0, 0, 0, 0, 201, 5, 32'h307, key_of(20));
  expect_trace("g contained", KIND_DROP, DROP_DUPLICATE, 0, 1, 1550, 7, 0, 0, 0, 0, 0);
  expect_extent("g contained", 1, 1, 0, 0, 0, 0, 0);
  expect_quiet("g drops");

  send(1, 0, 0, 0, 0, 11, 300, 32'h307, key_of(20));
  expect_trace("g fill", KIND_MERGE, MERGE_DATA, 0, 1, 1550, 7, 700, 10, 250, 8, 0);
  expect_extent("g fill 1", 1, 0, 0, 85, 8, 1, 10);
  expect_extent("g fill 2", 1, 0, 115, 75, 8, 1, 125);
  expect_extent("g fill 3", 1, 1, 200, 90, 8, 1, 210);
  expect_quiet("g fill");

  send(1, 0, 0, 1, 0, 311, 89, 32'h307, key_of(20));
  expect_trace("g fin data", KIND_MERGE, MERGE_DATA, 0, 1, 1550, 7, 700, 310, 89, 8, 0);
  expect_trace("g fin close", KIND_FLUSH, CLOSE_FIN, 1, 1, 1550, 7, 700, 399, 0, 8, 1);
  expect_close("g fin", 8, 1, 11, 1, 7, 700, 399, CLOSE_FIN, 0, 1550, 32'h307, 1);
  expect_extent("g fin", 1, 1, 0, 89, 8, 1, 310);
  expect_quiet("g fin");

  // flow i: syn duplicate, fin early, empty, duplicate, syn restart
  send(3, 0, 1, 0, 0, 50, 0, 32'h111, key_of(30));
  expect_trace("i syn", KIND_MERGE, MERGE_SYN_NEW, 1, 3, 546, 1, 0, 0, 0, 0, 0);
  send(3, 0, 1, 0, 0, 50, 0, 32'h111, key_of(30));
  expect_trace("i syn dup", KIND_DROP, DROP_SYN_DUP, 0, 3, 546, 1, 0, 0, 0, 0, 0);
  send(3, 0, 0, 0, 0, 51, 10, 32'h111, key_of(30));
  expect_trace("i data", KIND_MERGE, MERGE_DATA, 0, 3, 546, 1, 100, 0, 10, 9, 0);
  expect_extent("i data", 3, 1, 0, 10, 9, 1, 0);
  send(3, 0, 0, 1, 0, 71, 0, 32'h111, key_of(30));
  expect_trace("i fin early", KIND_DROP, DROP_FIN_EARLY, 0, 3, 546, 1, 0, 0, 0, 0, 0);
  send(3, 0, 0, 0, 0, 61, 0, 32'h111, key_of(30));
  expect_trace("i empty", KIND_DROP, DROP_EMPTY, 0, 3, 546, 1, 0, 0, 0, 0, 0);
  send(3, 0, 0, 0, 0, 55, 0, 32'h111, key_of(30));
  expect_trace("i old ack", KIND_DROP, DROP_DUPLICATE, 0, 3, 546, 1, 0, 0, 0, 0, 0);
  expect_quiet("i drops");

  send(3, 0, 1, 0, 0, 1000, 0, 32'h111, key_of(30));
  expect_trace("i restart flush", KIND_FLUSH, CLOSE_SYN, 1, 3, 546, 1, 100, 10, 0, 9, 0);
  expect_trace("i restart", KIND_MERGE, MERGE_SYN_RESTART, 0, 3, 546, 1, 0, 0, 0, 0, 0);
  expect_close("i restart", 9, 1, 1, 1, 1, 100, 10, CLOSE_SYN, 0, 546, 32'h111, 51);
  send(3, 0, 0, 0, 0, 1001, 5, 32'h111, key_of(30));
  expect_trace("i after restart", KIND_MERGE, MERGE_DATA, 0, 3, 546, 1, 101, 0, 5, 10, 0);
  expect_extent("i after restart", 3, 1, 0, 5, 10, 1, 0);
  send(3, 0, 0, 1, 0, 1006, 0, 32'h111, key_of(30));
  expect_trace("i fin", KIND_MERGE, MERGE_FIN, 0, 3, 546, 1, 0, 0, 0, 0, 0);
  expect_trace("i fin close", KIND_FLUSH, CLOSE_FIN, 1, 3, 546, 1, 101, 5, 0, 10, 0);
  expect_close("i fin", 10, 1, 1, 1, 1, 101, 5, CLOSE_FIN, 1, 546, 32'h111, 1001);
  expect_quiet("i");

  // fill every slot, then the oldest open slot is evicted
  for (int i = 0; i < 30; i++) begin
    send(i % 4, 0, 0, 0, 0, 7000, 20, 32'(600 + i), key_of(100 + i));
    drain_segment("filler", i % 4);
  end
  expect_quiet("fillers");
  page = pool_next[6];
  send(0, 0, 0, 0, 0, 9000, 30, 32'(630), key_of(130));
  expect_trace("evict slot", KIND_EVICT, CLOSE_EVICT_SLOT, 1, 0, 1024, 0, 2, 30, 0, 6, 0);
  expect_trace("evict slot merge", KIND_MERGE, MERGE_DATA, 1, 0, 1260, 6, page, 0, 30, 6, 0);
  expect_close("evict slot", 6, 1, 3, 1, 0, 2, 30, CLOSE_EVICT_SLOT, 0, 1024, 32'h0002_0200, 11);
  expect_extent("evict slot", 0, 1, 0, 30, 6, 2, 0);
  expect_quiet("evict slot");

  // every page idles out, then the idle check right after an opening segment
  // reads the slot that the segment opened
  cfg_write_engine(32'h000, 1);
  repeat (6 * 32 * 2) @(posedge clk);
  traces.delete();
  closes.delete();
  cfg_write_engine(32'h000, 1);
  begin
    int target, gen;
    target = dut.alloc_ptr;
    gen    = dut.slot_gen[target] + 1;
    page   = pool_next[2];
    do @(negedge clk); while (!(dut.phase == 3'd5 && dut.idle_ptr == 5'(target - 1)));
    send(0, 0, 0, 0, 0, 500, 10, 32'h222, key_of(40));
    expect_trace("opening segment", KIND_MERGE, MERGE_DATA, 1, 0, 1092, 2, page, 0, 10, target, 0);
    expect_trace("idle right after", KIND_FLUSH, CLOSE_IDLE, 1, 0, 1092, 2, page, 10, 0, target, 0);
    expect_close("idle right after", target, gen, 1, 1, 2, page, 10, CLOSE_IDLE, 1, 1092, 32'h222, 500);
    expect_extent("opening segment", 0, 1, 0, 10, target, gen, 0);
    expect_quiet("idle right after");
  end
  cfg_write_engine(32'h000, 0);

  // counters
  read_counter(32'h108, value);
  checks++;
  if (value != 78) begin
    $display("ERROR frames counter %0d", value);
    errors++;
  end
endtask
