  // page-to-entry latency

  typedef struct {
    real start;
    int  port;
    int  frame;
  } close_start_t;

  int           latency_fd;
  real          latencies [$];
  real          publish_lags [$];
  real          publish_latencies [$];
  longint       slot_frame [longint];
  close_start_t close_start [int];
  int           idle_closes = 0;
  int           unmatched_closes = 0;
  int           outage_pages = 0;
  real          outage_worst = 0.0;

  task automatic latency_accept(int port, int frame, longint stamp);
    slot_frame[stamp] = frame < 0 ? -1 : longint'(port) << 32 | longint'(frame);
    if (timeline_on) $fwrite(timeline_fd, "%0.1f accept %0d %0d %0d\n", $realtime, port, frame, stamp);
  endtask

  task automatic latency_close(trace_t t, longint record_slot);
    longint       frame;
    close_start_t start;
    if (t.kind != KIND_FLUSH && t.kind != KIND_EVICT && t.kind != KIND_COMPLETE) return;
    frame = slot_frame.exists(record_slot) ? slot_frame[record_slot] : -1;
    if (timeline_on)
      $fwrite(timeline_fd, "%0.1f close %0d %0d %0d %0d %0d %0d %0d %0d\n", $realtime, t.ring, t.page, t.slot,
              t.kind, t.reason, t.flag, frame < 0 ? -1 : frame >> 32, frame < 0 ? -1 : frame & 32'hffff_ffff);
    if (!t.flag) return;

    // an idle flush has no segment behind it
    if (t.kind == KIND_FLUSH && t.reason == 4'(CLOSE_IDLE)) begin
      idle_closes++;
      return;
    end
    if (frame < 0 || !pin_time.exists(frame)) begin
      unmatched_closes++;
      error($sformatf("ring %0d page %0d closed by a segment whose frame is not known", t.ring, t.page));
      return;
    end
    start.start = pin_time[frame];
    start.port  = int'(frame >> 32);
    start.frame = int'(frame & 32'hffff_ffff);
    close_start[{18'(t.ring), 14'(t.page)}] = start;
  endtask

  // domain reset outages, from quiesce or reset to the memory taking writes
  // again (memory) or the rings cleared again (core)
  real outage_from [$];
  real outage_to [$];
  bit  memory_out = 1'b0;
  bit  core_out = 1'b0;
  bit  memory_was_reset = 1'b0;
  bit  core_was_reset = 1'b0;

  task automatic outage_open();
    if (outage_to.size() == outage_from.size()) begin
      outage_from.push_back($realtime);
      outage_to.push_back(-1.0);
    end
  endtask

  always @(posedge u_top.mem_quiesce or negedge u_top.mem_rst_n)
    if (traffic_go) begin
      outage_open();
      memory_out = 1'b1;
      if (!u_top.mem_rst_n) memory_was_reset = 1'b1;
    end

  always @(posedge u_top.core_quiesce or negedge u_top.core_rst_n)
    if (traffic_go) begin
      outage_open();
      core_out = 1'b1;
      if (!u_top.core_rst_n) core_was_reset = 1'b1;
    end

  always @(negedge core_clk)
    if (memory_out || core_out) begin
      if (memory_out && memory_was_reset && u_top.mem_rst_n && u_top.wr_ack_valid) begin
        memory_out = 1'b0;
        memory_was_reset = 1'b0;
      end
      if (core_out && core_was_reset && u_top.core_rst_n && u_top.u_core.ready) begin
        core_out = 1'b0;
        core_was_reset = 1'b0;
      end
      if (!memory_out && !core_out) outage_to[$] = $realtime;
    end

  function automatic bit in_outage(real from, real to);
    foreach (outage_from[i])
      if (outage_from[i] <= to && (outage_to[i] < 0.0 || outage_to[i] >= from)) return 1'b1;
    return 1'b0;
  endfunction

  // ring entry writes at the sdram pins. the burst is followed as the memory
  // model follows it, and only words of the ring area (rows 0 to 15) are kept
  real entry_written [2][int unsigned];
  int  burst_length [2] = '{8, 8};
  int  burst_left [2] = '{0, 0};
  bit  burst_write [2];
  int  burst_bank [2], burst_row [2], burst_col [2];
  int  open_row [2][4];

  task automatic sdram_beat(int c, logic [3:0] dqm);
    int col;
    if (burst_left[c] == 0) return;
    col = (burst_col[c] & ~(burst_length[c] - 1)) |
          ((burst_col[c] + burst_length[c] - burst_left[c]) & (burst_length[c] - 1));
    if (burst_write[c] && burst_row[c] < 16 && dqm != 4'hf)
      entry_written[c][(unsigned'(burst_row[c]) << 11) | (unsigned'(burst_bank[c]) << 9) | unsigned'(col)] = $realtime;
    burst_left[c]--;
  endtask

  task automatic sdram_watch(int c, logic cke, logic cs_n, logic [2:0] command, logic [1:0] ba, logic [11:0] a,
                             logic [3:0] dqm);
    if (!cke) return;
    if (cs_n) begin
      sdram_beat(c, dqm);
      return;
    end
    case (command)
      3'b011: begin
        sdram_beat(c, dqm);
        open_row[c][ba] = int'(a);
      end
      3'b101, 3'b100: begin
        burst_write[c] = command == 3'b100;
        burst_bank[c]  = int'(ba);
        burst_row[c]   = open_row[c][ba];
        burst_col[c]   = int'(a[8:0]);
        burst_left[c]  = burst_length[c];
        sdram_beat(c, dqm);
      end
      3'b000: begin
        if (a[2:0] != 3'd3) error("the entry watcher only follows bursts of eight");
        burst_length[c] = 8;
        burst_left[c] = 0;
      end
      3'b110: burst_left[c] = 0;
      default: sdram_beat(c, dqm);
    endcase
  endtask

  always @(posedge sdram_a_clk)
    sdram_watch(0, sdram_a_cke, sdram_a_cs_n, {sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n}, sdram_a_ba, sdram_a_addr,
                sdram_a_dqm);

  always @(posedge sdram_b_clk)
    sdram_watch(1, sdram_b_cke, sdram_b_cs_n, {sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n}, sdram_b_ba, sdram_b_addr,
                sdram_b_dqm);

  // the last of the entry's four words to reach its sdram
  function automatic real entry_write_time(int unsigned entry_addr);
    int unsigned local_addr, key;
    int          c;
    real         last = -1.0;
    c = int'(entry_addr[9] ^ entry_addr[12]);
    local_addr = u_sdram_a.global_to_local(entry_addr);
    for (int word = 0; word < 4; word++) begin
      key = u_sdram_a.local_key(local_addr + 4 * word);
      if (!entry_written[c].exists(key)) return -1.0;
      if (entry_written[c][key] > last) last = entry_written[c][key];
      entry_written[c].delete(key);
    end
    return last;
  endfunction

  task automatic latency_publish(int unsigned ring, int unsigned index, int unsigned page);
    real          written, latency;
    close_start_t start;
    bit           outage;
    written = entry_write_time(ring * 16384 + index * 16);
    if (written < 0.0) error($sformatf("ring %0d entry %0d published without its write at the sdram pins", ring, index));
    if (timeline_on) $fwrite(timeline_fd, "%0.1f publish %0d %0d %0d %0.1f\n", $realtime, ring, index, page, written);
    if (written < 0.0 || !close_start.exists({18'(ring), 14'(page)})) return;

    start = close_start[{18'(ring), 14'(page)}];
    close_start.delete({18'(ring), 14'(page)});
    latency = written - start.start;
    if (latency <= 0.0) error($sformatf("ring %0d entry %0d written before its last byte", ring, index));
    outage = in_outage(start.start, written);
    $fwrite(latency_fd, "%0d %0d %0d %0d %0d %0.1f %0.1f %0.1f %s\n", ring, page, index, start.port, start.frame,
            start.start, written, $realtime, outage ? "outage" : "counted");
    if (outage) begin
      outage_pages++;
      if (latency > outage_worst) outage_worst = latency;
    end else begin
      latencies.push_back(latency);
      publish_latencies.push_back($realtime - start.start);
      publish_lags.push_back($realtime - written);
    end
  endtask

  // a core reset loses every closed page that is not yet published
  task automatic latency_core_reset();
    close_start.delete();
    slot_frame.delete();
  endtask

  task automatic latency_results(int fd);
    real lag_sum = 0.0;
    foreach (publish_lags[i]) lag_sum += publish_lags[i];
    $fwrite(fd, "latency_count %0d\nlatency_worst_us %0.3f\nlatency_p999_us %0.3f\n", latencies.size(),
            percentile(latencies, 1.0) / 1000.0, percentile(latencies, 0.999) / 1000.0);
    $fwrite(fd, "latency_publish_worst_us %0.3f\n", percentile(publish_latencies, 1.0) / 1000.0);
    $fwrite(fd, "latency_publish_lag_us %0.3f %0.3f\n",
            publish_lags.size() == 0 ? 0.0 : lag_sum / publish_lags.size() / 1000.0,
            percentile(publish_lags, 1.0) / 1000.0);
    $fwrite(fd, "latency_idle_pages %0d\nlatency_unmatched %0d\n", idle_closes, unmatched_closes);
    $fwrite(fd, "latency_outage_pages %0d %0.3f\n", outage_pages, outage_worst / 1000.0);
    $fwrite(fd, "latency_outages %0d\n", outage_from.size());
  endtask
