  // rate window counters
  localparam int RATE_COUNTERS = 29;

  localparam logic [15:0] RATE_ADDR [RATE_COUNTERS] = '{
    16'h1108, 16'h1118, 16'h1158,
    16'h1900, 16'h1908, 16'h1918, 16'h1d00,
    16'h3108, 16'h3118,
    16'h3500, 16'h3508, 16'h3518, 16'h3520, 16'h3530, 16'h3538,
    16'h3900, 16'h3908, 16'h3918, 16'h3920, 16'h3930, 16'h3938,
    16'h2118, 16'h2518, 16'h2918, 16'h2d18,
    16'h2140, 16'h2540, 16'h2940, 16'h2d40
  };

  string rate_name [RATE_COUNTERS] = '{
    "engine_accepted", "engine_stalls", "engine_idle_checks",
    "dma_bytes", "dma_entries", "dma_stalls", "consumer_bytes",
    "fabric_commands", "fabric_stalls",
    "a_bytes", "a_blocks", "a_stalls", "a_busy", "a_row_hits", "a_row_misses",
    "b_bytes", "b_blocks", "b_stalls", "b_busy", "b_row_hits", "b_row_misses",
    "port0_stalls", "port1_stalls", "port2_stalls", "port3_stalls",
    "port0_overflow", "port1_overflow", "port2_overflow", "port3_overflow"
  };

  longint rate_value [2][RATE_COUNTERS];
  real    rate_time [2][RATE_COUNTERS];
  longint rate_cycle [2][RATE_COUNTERS];
  longint rate_arrived [2][PORTS];
  longint rate_payload [2][PORTS];
  longint rate_accepted [2][PORTS];
  real    rate_pin_time [2];
  real    rate_warmup_us;
  int     rate_stall;
  bit     rate_sampling = 1'b0;
  longint backlog_max = 0;
  real    backlog_max_time = 0.0;

  initial begin
    if (!$value$plusargs("rate_warmup_us=%f", rate_warmup_us)) rate_warmup_us = 400.0;
    if (!$value$plusargs("stall=%h", rate_stall)) rate_stall = 32'h0001_0007;
  end

  // host memory reads, one command always queued behind the one being answered
  localparam int STREAM_BLOCKS = 16;

  bit     stream_on = 1'b0;
  bit     stream_pause = 1'b0;
  longint stream_bytes = 0;
  longint stream_count [2];
  real    stream_start [2];
  real    stream_stop [2];

  task automatic stream_command(int unsigned addr);
    u_usb.send('{8'h03, addr[7:0], addr[15:8], addr[23:16], addr[31:24], 8'(STREAM_BLOCKS), 8'(STREAM_BLOCKS >> 8)});
  endtask

  task automatic host_stream();
    byte unsigned data [];
    int unsigned  addr = 32'h4_0000;
    int unsigned  asked [$];
    real          sent [$];
    bit           queued;
    while (stream_on) begin
      wait (!stream_pause || !stream_on);
      if (!stream_on) break;
      host_lock.get();
      stream_command(addr);
      asked.push_back(addr);
      sent.push_back($realtime);
      queued = 1'b1;
      while (queued) begin
        addr = addr + 64 * STREAM_BLOCKS >= 32'h400_0000 ? 32'h4_0000 : addr + 64 * STREAM_BLOCKS;
        queued = stream_on && !stream_pause;
        if (queued) begin
          stream_command(addr);
          asked.push_back(addr);
          sent.push_back($realtime);
        end
        u_usb.receive(64 * STREAM_BLOCKS, data);
        check_host_read(asked.pop_front(), data, sent.pop_front());
        stream_bytes += 64 * STREAM_BLOCKS;
      end
      host_lock.put();
    end
  endtask

  // pin figures first, then each counter with its own time and core cycle
  task automatic rate_snapshot(int k);
    logic [31:0] low, high;
    stream_pause = 1'b1;
    host_lock.get();
    stream_stop[k] = $realtime;
    stream_count[k] = stream_bytes;
    rate_pin_time[k] = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      rate_arrived[k][p]  = frames_ended[p];
      rate_accepted[k][p] = accepted[p];
      rate_payload[k][p]  = 0;
      for (int i = 0; i < frames_ended[p] && i < frame_ids[p].size(); i++)
        if (frame_ids[p][i].tcp && !frame_ids[p][i].bad) rate_payload[k][p] += frame_ids[p][i].length;
    end
    for (int i = 0; i < RATE_COUNTERS; i++) begin
      rate_time[k][i]  = $realtime;
      rate_cycle[k][i] = cycle_now;
      u_usb.reg_read(RATE_ADDR[i], low);
      u_usb.reg_read(RATE_ADDR[i] + 16'd4, high);
      rate_value[k][i] = {16'h0, high[15:0], low};
    end
    stream_start[k] = $realtime;
    host_lock.put();
    stream_pause = 1'b0;
  endtask

  // frames past the pins and not yet accepted, sampled through the window
  function automatic longint backlog_now();
    longint total = 0;
    for (int p = 0; p < PORTS; p++) total += frames_ended[p] - accepted[p];
    return total;
  endfunction

  always #(10us)
    if (rate_sampling && backlog_now() > backlog_max) begin
      backlog_max = backlog_now();
      backlog_max_time = $realtime;
    end

  function automatic bit rate_window_over();
    for (int p = 0; p < PORTS; p++)
      if (frames_ended[p] * 10 >= frames_queued[p] * 9) return 1'b1;
    return 1'b0;
  endfunction

  task automatic rate_write();
    int fd;
    fd = $fopen({out_dir, "/rate.txt"}, "w");
    if (fd == 0) $fatal(1, "tb_top: cannot write %s/rate.txt", out_dir);
    $fwrite(fd, "# counter name address first first_ns first_cycle second second_ns second_cycle\n");
    for (int i = 0; i < RATE_COUNTERS; i++)
      $fwrite(fd, "counter %s %04h %0d %0.1f %0d %0d %0.1f %0d\n", rate_name[i], RATE_ADDR[i], rate_value[0][i],
              rate_time[0][i], rate_cycle[0][i], rate_value[1][i], rate_time[1][i], rate_cycle[1][i]);
    $fwrite(fd, "# port p arrived payload accepted at first, the same at second, first_ns second_ns\n");
    for (int p = 0; p < PORTS; p++)
      $fwrite(fd, "port %0d %0d %0d %0d %0d %0d %0d %0.1f %0.1f\n", p, rate_arrived[0][p], rate_payload[0][p],
              rate_accepted[0][p], rate_arrived[1][p], rate_payload[1][p], rate_accepted[1][p], rate_pin_time[0],
              rate_pin_time[1]);
    $fwrite(fd, "backlog_max %0d %0.1f\n", backlog_max, backlog_max_time);
    if (scenario == "rate_hostread")
      $fwrite(fd, "host_read %0d %0.1f %0d %0d\n", stream_count[1] - stream_count[0], stream_stop[1] - stream_start[0],
              host_read_blocks, host_read_wrong);
    $fwrite(fd, "end normal\n");
    $fclose(fd);
  endtask

  task automatic rate_scenario();
    logic [31:0] value;
    int          fd;

    // memory made slow on purpose, with no window
    if (scenario == "dr4_stall") begin
      host_write(16'h3008, rate_stall);
      host_read(16'h3008, value);
      if (value != rate_stall) error($sformatf("stall register reads %08h after %08h was written", value, rate_stall));
      fd = $fopen({out_dir, "/rate.txt"}, "w");
      $fwrite(fd, "stall %08h\nend normal\n", value);
      $fclose(fd);
      return;
    end

    wait (frames_queued[0] != 0 && frames_queued[1] != 0 && frames_queued[2] != 0 && frames_queued[3] != 0);
    if (scenario == "rate_hostread") begin
      stream_on = 1'b1;
      fork host_stream(); join_none
    end

    while ($realtime < traffic_start + rate_warmup_us * 1us) #(1us);
    rate_snapshot(0);
    backlog_max = backlog_now();
    backlog_max_time = $realtime;
    rate_sampling = 1'b1;
    while (!rate_window_over()) #(1us);
    rate_sampling = 1'b0;
    rate_snapshot(1);
    stream_on = 1'b0;
    $display("%t tb_top: rate window %0.1f us to %0.1f us", $realtime, (rate_pin_time[0] - traffic_start) / 1000.0,
             (rate_pin_time[1] - traffic_start) / 1000.0);
    rate_write();
  endtask
