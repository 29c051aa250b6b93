module tb_mover;
  import fs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial #1 rst_n = 1'b0;

  always #5 clk = !clk;

  // movers
  logic [PORTS-1:0]    ext_valid = '0, ext_ready;
  extent_t             ext [PORTS];
  logic [PORTS-1:0]    stage_valid = '0, stage_ready;
  logic [31:0]         stage_data  [PORTS];
  logic [2:0]          stage_bytes [PORTS];
  logic [PORTS-1:0]    stage_end = '0;
  logic [GEN_BITS-1:0] buffer_gen [SLOTS];
  logic [PORTS-1:0]    wr_grant, wr_valid;
  logic [10:0]         wr_row  [PORTS];
  logic [511:0]        wr_data [PORTS];
  logic [63:0]         wr_be   [PORTS];
  logic [PORTS-1:0]    comp_valid, comp_ready;
  completion_t         comp [PORTS];
  logic                cfg_rd = 1'b0;
  logic [9:2]          cfg_addr = '0;
  logic [PORTS-1:0]    cfg_hit;
  logic [31:0]         cfg_rdata [PORTS];

  for (genvar m = 0; m < PORTS; m++) begin : mover
    fs_mover #(.COUNTER_BASE(8'h40 + 8'(16 * m))) u_mover (
      .clk, .rst_n,
      .ext_valid (ext_valid[m]), .ext_ready (ext_ready[m]), .ext (ext[m]),
      .stage_valid (stage_valid[m]), .stage_ready (stage_ready[m]), .stage_data (stage_data[m]),
      .stage_bytes (stage_bytes[m]), .stage_end (stage_end[m]),
      .buffer_gen,
      .wr_grant (wr_grant[m]), .wr_valid (wr_valid[m]), .wr_row (wr_row[m]),
      .wr_data (wr_data[m]), .wr_be (wr_be[m]),
      .comp_valid (comp_valid[m]), .comp_ready (comp_ready[m]), .comp (comp[m]),
      .cfg_rd, .cfg_addr, .cfg_hit (cfg_hit[m]), .cfg_rdata (cfg_rdata[m])
    );
  end

  // store and completion stream
  logic         init_done;
  logic         rd_valid = 1'b0;
  logic [10:0]  rd_row = '0;
  logic [511:0] rd_data;
  logic         store_hit;
  logic [31:0]  store_rdata;
  logic         out_valid, out_ready = 1'b0;
  completion_t  out_comp;

  fs_page_store u_store (
    .clk, .rst_n, .wr_grant, .wr_valid, .wr_row, .wr_data, .wr_be, .init_done,
    .rd_valid, .rd_row, .rd_data, .cfg_rd, .cfg_addr, .cfg_hit (store_hit), .cfg_rdata (store_rdata)
  );

  fs_completion_arb u_arb (
    .clk, .rst_n, .in_valid (comp_valid), .in_ready (comp_ready), .in_comp (comp),
    .out_valid, .out_ready, .out_comp
  );

  int passed = 0, failed = 0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %h, want %h", what, got, want);
    end
  endtask

  // expected state
  typedef struct {
    logic [31:0] data;
    logic [2:0]  bytes;
    logic        last;
  } word_t;

  byte unsigned page [SLOTS][4096];
  word_t        words [PORTS][$];
  extent_t      extents [PORTS][$];
  completion_t  want_comp [PORTS][$];
  completion_t  seen_comp [$];
  int           next_off [SLOTS];
  int           total_comp;
  longint       bytes_written [PORTS], bytes_dropped [PORTS], extent_count [PORTS];
  int           ext_percent = 60, stage_percent = 70, out_percent = 80;

  // one segment: payload into the staging stream, extents into the queue
  task automatic add_segment(input int m, input int length, input extent_t list [$]);
    byte unsigned pay [$];
    int covered = 0;
    for (int i = 0; i < length; i++) pay.push_back(8'($urandom));
    for (int i = 0; i < length; i += 4) begin
      word_t w;
      w.data = '0;
      w.bytes = 3'(length - i >= 4 ? 4 : length - i);
      w.last = length - i <= 4;
      for (int b = 0; b < int'(w.bytes); b++) w.data[8 * b +: 8] = pay[i + b];
      words[m].push_back(w);
    end
    foreach (list[k]) begin
      extent_t e;
      int from, to, n;
      e = list[k];
      e.last = k == list.size() - 1;
      extents[m].push_back(e);
      extent_count[m]++;
      from = int'(e.seg_off);
      to = int'(e.page_off);
      n = int'(e.count);
      for (int i = 0; i < n; i++) page[e.slot][to + i] = pay[from + i];
      bytes_written[m] += e.count;
      covered += e.count;
      if (e.count != 0) total_comp++;
      if (e.count != 0) want_comp[m].push_back('{page: e.page, count: {1'b0, e.count}, page_off: e.page_off, gen: e.gen,
                                           slot: e.slot});
    end
    bytes_dropped[m] += length - covered;
  endtask

  function automatic extent_t make_extent(input int seg_off, input int count, input int slot, input int page_off);
    extent_t e;
    e.last = 1'b0;
    e.seg_off = 11'(seg_off);
    e.count = 11'(count);
    e.slot = 5'(slot);
    e.gen = buffer_gen[slot];
    e.page_off = 12'(page_off);
    return e;
  endfunction

  // a random segment of mover m with up to six extents, each of its own
  // slots filled from the bottom
  task automatic random_segment(input int m, input int max_length);
    extent_t list [$];
    int length = $urandom_range(1, max_length);
    int at = $urandom_range(0, 3);
    int parts = $urandom_range(1, 6);
    for (int k = 0; k < parts && at < length; k++) begin
      int count = $urandom_range(1, length - at);
      int slot = 8 * m + $urandom_range(0, 7);
      if (count > 400) count = $urandom_range(1, 400);
      if (next_off[slot] + count > 4096) break;
      next_off[slot] += $urandom_range(0, 5);
      if (next_off[slot] + count > 4096) break;
      list.push_back(make_extent(at, count, slot, next_off[slot]));
      next_off[slot] += count;
      at += count + ($urandom_range(3) == 0 ? 0 : $urandom_range(0, 9));
    end
    if (list.size() == 0) list.push_back(make_extent(0, 0, 8 * m, 0));
    add_segment(m, length, list);
  endtask

  // drivers
  for (genvar m = 0; m < PORTS; m++) begin : driver
    always @(negedge clk) begin
      if (!drivers_on) begin
        ext_valid[m] = 1'b0;
        stage_valid[m] = 1'b0;
      end
      if (ext_valid[m] && ext_ready_q[m]) begin
        void'(extents[m].pop_front());
        ext_valid[m] = 1'b0;
      end
      if (drivers_on && !ext_valid[m] && extents[m].size() > 0 && $urandom_range(99) < ext_percent) begin
        ext_valid[m] = 1'b1;
        ext[m] = extents[m][0];
      end
      if (stage_valid[m] && stage_ready_q[m]) begin
        void'(words[m].pop_front());
        stage_valid[m] = 1'b0;
      end
      if (drivers_on && !stage_valid[m] && words[m].size() > 0 && $urandom_range(99) < stage_percent) begin
        stage_valid[m] = 1'b1;
        stage_data[m]  = words[m][0].data;
        stage_bytes[m] = words[m][0].bytes;
        stage_end[m]   = words[m][0].last;
      end
    end
  end

  logic [PORTS-1:0] ext_ready_q = '0, stage_ready_q = '0;
  always @(posedge clk) begin
    ext_ready_q   <= ext_ready & ext_valid;
    stage_ready_q <= stage_ready & stage_valid;
  end

  // completions leave each mover in extent order
  always @(posedge clk)
    for (int m = 0; m < PORTS; m++)
      if (comp_valid[m] && comp_ready[m]) begin
        if (want_comp[m].size() == 0) begin
          failed++;
          $display("FAIL mover %0d completion not expected %h", m, comp[m]);
        end else begin
          completion_t w;
          w = want_comp[m].pop_front();
          check($sformatf("mover %0d completion", m), 64'(comp[m]), 64'(w));
        end
      end

  // the dma side reads every completed extent at once, last row first
  task automatic read_row(input int row, output logic [511:0] data);
    rd_valid = 1'b1;
    rd_row = 11'(row);
    @(negedge clk) rd_valid = 1'b0;
    @(negedge clk) data = rd_data;
  endtask

  task automatic check_extent(input completion_t c);
    logic [511:0] data;
    int first = int'(c.page_off), last = int'(c.page_off) + int'(c.count) - 1;
    int bad = 0;
    for (int row = last / 64; row >= first / 64; row--) begin
      read_row(int'(c.slot) * 64 + row, data);
      for (int b = 0; b < 64; b++)
        if (64 * row + b >= first && 64 * row + b <= last && data[8 * b +: 8] !== page[c.slot][64 * row + b]) begin
          if (bad == 0)
            $display("byte %0d of slot %0d: got %h, want %h (extent %0d to %0d)", 64 * row + b, c.slot,
                     data[8 * b +: 8], page[c.slot][64 * row + b], first, last);
          bad++;
        end
    end
    check($sformatf("extent bytes at completion, slot %0d offset %0d", c.slot, c.page_off), 64'(bad), 64'(0));
  endtask

  bit dma_on = 1'b1;
  bit drivers_on = 1'b1;
  bit dma_busy = 1'b0;

  initial begin
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (dma_on && out_valid && $urandom_range(99) < out_percent) begin
        completion_t c;
        c = out_comp;
        dma_busy = 1'b1;
        out_ready = 1'b1;
        @(negedge clk) out_ready = 1'b0;
        seen_comp.push_back(c);
        check_extent(c);
        dma_busy = 1'b0;
      end
    end
  end

  task automatic wait_idle(input int limit);
    int t = 0;
    while (t < limit && (extents[0].size() + extents[1].size() + extents[2].size() + extents[3].size() +
                         words[0].size() + words[1].size() + words[2].size() + words[3].size() +
                         want_comp[0].size() + want_comp[1].size() + want_comp[2].size() +
                         want_comp[3].size() != 0 || out_valid || dma_busy)) begin
      @(negedge clk);
      t++;
    end
    check("idle in time", 64'(t < limit), 64'(1));
  endtask

  task automatic check_all_pages();
    logic [511:0] data;
    int bad = 0;
    for (int row = 0; row < 2048; row++) begin
      read_row(row, data);
      for (int b = 0; b < 64; b++)
        if (data[8 * b +: 8] !== page[row / 64][64 * (row % 64) + b]) bad++;
    end
    check("every page byte", 64'(bad), 64'(0));
  endtask

  task automatic read_counter(input int m, input int index, output logic [47:0] value);
    @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = 8'h40 + 8'(16 * m + 2 * index); end
    @(negedge clk) begin cfg_rd = 1'b0; value[31:0] = cfg_rdata[m]; end
    @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = 8'h40 + 8'(16 * m + 2 * index + 1); end
    @(negedge clk) begin cfg_rd = 1'b0; value[47:32] = cfg_rdata[m][15:0]; end
  endtask

  // rows written into a slot, seen at the store's write port
  int slot_writes [SLOTS];
  always @(posedge clk)
    for (int m = 0; m < PORTS; m++)
      if (wr_valid[m] && wr_grant[m]) slot_writes[wr_row[m][10:6]]++;

  // cycle of every mover's row turns
  longint cycle = 0;
  longint last_grant [PORTS];
  longint grant_times [PORTS][$];
  int     timing_counts [7] = '{1, 4, 61, 64, 65, 130, 200};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int m = 0; m < PORTS; m++)
      if (wr_valid[m] && wr_grant[m]) begin
        last_grant[m] = cycle;
        grant_times[m].push_back(cycle);
      end
  end

  initial begin
    extent_t list [$];
    logic [47:0] value;
    int writes_before;

    for (int s = 0; s < SLOTS; s++) begin
      buffer_gen[s] = 8'd1;
      next_off[s] = 0;
      for (int b = 0; b < 4096; b++) page[s][b] = 8'h00;
    end
    for (int m = 0; m < PORTS; m++) begin
      ext[m] = '0; stage_data[m] = '0; stage_bytes[m] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (init_done);

    // every page offset and segment offset modulo four, one and many rows
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s++)
        for (int c = 1; c <= 70; c += 23) begin
          int slot = 16 + s;
          list.delete();
          next_off[slot] = (next_off[slot] + 3) / 4 * 4 + p;
          list.push_back(make_extent(s, c, slot, next_off[slot]));
          next_off[slot] += c;
          add_segment(0, s + c + $urandom_range(0, 6), list);
        end
    wait_idle(20000);

    // extents that split at a row end, skip inside a word, and a whole page
    list.delete();
    list.push_back(make_extent(1, 62, 20, 2));
    list.push_back(make_extent(64, 1, 20, 64));
    list.push_back(make_extent(65, 130, 20, 126));
    list.push_back(make_extent(197, 3, 21, 0));
    add_segment(1, 203, list);
    list.delete();
    list.push_back(make_extent(0, 1460, 22, 0));
    add_segment(2, 1460, list);
    list.delete();
    list.push_back(make_extent(0, 1460, 22, 1460));
    add_segment(2, 1460, list);
    list.delete();
    list.push_back(make_extent(0, 1176, 22, 2920));
    list.push_back(make_extent(1176, 284, 23, 0));
    add_segment(2, 1460, list);
    wait_idle(20000);

    // a segment with a count 0 extent is discarded, and the next one is intact
    list.delete();
    list.push_back(make_extent(0, 0, 24, 0));
    add_segment(3, 777, list);
    list.delete();
    list.push_back(make_extent(5, 9, 24, 0));
    add_segment(3, 100, list);
    list.delete();
    list.push_back(make_extent(0, 0, 24, 0));
    add_segment(3, 4, list);
    list.delete();
    list.push_back(make_extent(0, 4, 24, 9));
    add_segment(3, 4, list);
    wait_idle(20000);

    // the buffer of an older generation holds the extent back
    list.delete();
    list.push_back(make_extent(0, 100, 25, 0));
    list[0].gen = 8'd2;
    want_comp[1].delete();
    add_segment(1, 100, list);
    list.delete();
    list.push_back(make_extent(0, 50, 26, 0));
    add_segment(1, 50, list);
    writes_before = slot_writes[25] + slot_writes[26];
    repeat (300) @(negedge clk);
    check("no write before the release", 64'(slot_writes[25] + slot_writes[26] - writes_before), 64'(0));
    check("no completion before the release", 64'(want_comp[1].size()), 64'(2));
    buffer_gen[25] = 8'd2;
    wait_idle(20000);
    read_counter(1, 3, value);
    check("release wait counted", 64'(value >= 290 && value <= 310), 64'(1));

    // a row still waits for its turn while the next extent of the segment
    // waits for the next generation of the same slot
    list.delete();
    list.push_back(make_extent(0, 70, 28, 0));
    list.push_back(make_extent(70, 100, 28, 128));
    list[1].gen = buffer_gen[28] + 8'd1;
    add_segment(0, 170, list);
    writes_before = slot_writes[28];
    repeat (200) @(negedge clk);
    check("rows of the older generation written", 64'(slot_writes[28] - writes_before), 64'(2));
    check("older generation completed, newer held", 64'(want_comp[0].size()), 64'(1));
    buffer_gen[28] = buffer_gen[28] + 8'd1;
    wait_idle(20000);
    check("newer generation written after the release", 64'(slot_writes[28] - writes_before), 64'(4));
    next_off[28] = 228;

    // a completion is visible from the second cycle after the turn of its
    // extent's last row, and a read issued in that cycle returns the bytes
    dma_on = 1'b0;
    foreach (timing_counts[k]) begin
      completion_t c;
      logic [511:0] data;
      int first, last, gap, bad;
      list.delete();
      first = next_off[27] + k % 3;
      last = first + timing_counts[k] - 1;
      list.push_back(make_extent(k % 4, timing_counts[k], 27, first));
      next_off[27] = last + 1;
      add_segment(2, k % 4 + timing_counts[k] + 2, list);
      while (!comp_valid[2]) @(negedge clk);
      gap = int'(cycle - last_grant[2]);
      rd_valid = 1'b1;
      rd_row = 11'(27 * 64 + last / 64);
      @(negedge clk) rd_valid = 1'b0;
      @(negedge clk) data = rd_data;
      bad = 0;
      for (int b = 0; b < 64; b++)
        if (64 * (last / 64) + b >= first && 64 * (last / 64) + b <= last &&
            data[8 * b +: 8] !== page[27][64 * (last / 64) + b]) bad++;
      check($sformatf("cycles from the last turn to the completion, %0d bytes", timing_counts[k]), 64'(gap), 64'(2));
      check($sformatf("row read with the completion, %0d bytes", timing_counts[k]), 64'(bad), 64'(0));
      while (!out_valid) @(negedge clk);
      c = out_comp;
      out_ready = 1'b1;
      @(negedge clk) out_ready = 1'b0;
      seen_comp.push_back(c);
    end
    dma_on = 1'b1;
    wait_idle(20000);

    // with the staging entries always offered, an aligned extent fills a row
    // every 16 cycles and a misaligned one at least every 20
    stage_percent = 100;
    ext_percent = 100;
    grant_times[3].delete();
    list.delete();
    list.push_back(make_extent(0, 1024, 29, 0));
    add_segment(3, 1024, list);
    wait_idle(20000);
    for (int k = 2; k < 16; k++)
      check($sformatf("aligned row %0d after the one before", k), 64'(grant_times[3][k] - grant_times[3][k - 1]), 64'(16));
    grant_times[3].delete();
    list.delete();
    list.push_back(make_extent(0, 1024, 29, 1026));
    add_segment(3, 1024, list);
    wait_idle(20000);
    for (int k = 2; k < 16; k++)
      check($sformatf("misaligned row %0d within 20 cycles", k), 64'(grant_times[3][k] - grant_times[3][k - 1] <= 20), 64'(1));
    next_off[29] = 2050;
    stage_percent = 70;
    ext_percent = 60;

    // all four movers together with random segments and back-pressure
    for (int n = 0; n < 150; n++)
      for (int m = 0; m < PORTS; m++) random_segment(m, n % 10 == 0 ? 1460 : 200);
    wait_idle(400000);
    ext_percent = 100;
    stage_percent = 100;
    out_percent = 100;
    for (int n = 0; n < 100; n++)
      for (int m = 0; m < PORTS; m++) random_segment(m, 300);
    wait_idle(400000);

    // the dma stops taking completions, so the movers must stop
    dma_on = 1'b0;
    for (int n = 0; n < 20; n++)
      for (int m = 0; m < PORTS; m++) random_segment(m, 100);
    repeat (3000) @(negedge clk);
    check("completions held", 64'(out_valid), 64'(1));
    dma_on = 1'b1;
    wait_idle(100000);

    check_all_pages();
    check("completions through the arbiter", 64'(seen_comp.size()), 64'(total_comp));

    // counters
    for (int m = 0; m < PORTS; m++) begin
      read_counter(m, 0, value); check($sformatf("mover %0d bytes", m), value, 64'(bytes_written[m]));
      read_counter(m, 1, value); check($sformatf("mover %0d extents", m), value, 64'(extent_count[m]));
      read_counter(m, 2, value); check($sformatf("mover %0d discarded", m), value, 64'(bytes_dropped[m]));
      read_counter(m, 4, value); check($sformatf("mover %0d turn wait seen", m), 64'(value != 0), 64'(1));
    end

    // a reset in mid-traffic empties the movers and clears the store, and
    // extents offered during the reset are taken once the clear ends
    for (int n = 0; n < 40; n++)
      for (int m = 0; m < PORTS; m++) random_segment(m, 300);
    repeat (600) @(negedge clk);
    dma_on = 1'b0;
    wait (!dma_busy);
    @(negedge clk);
    rst_n = 1'b0;
    drivers_on = 1'b0;
    @(negedge clk);
    check("no row in reset", 64'(wr_valid), 64'(0));
    check("no completion in reset", 64'(comp_valid), 64'(0));
    check("no output in reset", 64'(out_valid), 64'(0));
    for (int m = 0; m < PORTS; m++) begin
      extents[m].delete();
      words[m].delete();
      want_comp[m].delete();
      bytes_written[m] = 0;
      bytes_dropped[m] = 0;
      extent_count[m] = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_off[slot] = 0;
      for (int b = 0; b < 4096; b++) page[slot][b] = 8'h00;
    end
    seen_comp.delete();
    total_comp = 0;
    for (int n = 0; n < 20; n++)
      for (int m = 0; m < PORTS; m++) random_segment(m, 300);
    drivers_on = 1'b1;
    dma_on = 1'b1;
    repeat (3) begin
      @(posedge clk);
      check("nothing taken in reset", 64'({ext_ready, stage_ready, comp_ready}), 64'(0));
    end
    @(negedge clk) rst_n = 1'b1;
    wait_idle(100000);
    check_all_pages();
    check("completions after the reset", 64'(seen_comp.size()), 64'(total_comp));
    for (int m = 0; m < PORTS; m++) begin
      read_counter(m, 0, value); check($sformatf("mover %0d bytes after the reset", m), value, 64'(bytes_written[m]));
      read_counter(m, 1, value); check($sformatf("mover %0d extents after the reset", m), value, 64'(extent_count[m]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mover test failed");
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
