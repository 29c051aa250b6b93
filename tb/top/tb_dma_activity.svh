  // page dma cycles by activity, between the first and the last publication
  typedef enum int {
    ACT_CYCLES, ACT_PAGES, ACT_ISSUE_DATA, ACT_ISSUE_ENTRY, ACT_ISSUE_BACKLOG, ACT_HEAD_SCAN, ACT_HEAD_READ,
    ACT_HEAD_DECIDE, ACT_HEAD_STAGE_WAIT, ACT_HEAD_DISCARD, ACT_CLOSE_TAKEN, ACT_CLOSE_GEN_WAIT,
    ACT_CLOSE_FULL_WAIT, ACT_FABRIC_COMMANDS, ACT_FABRIC_BEATS, ACT_DATA_CHUNKS, ACT_ENTRY_CHUNKS, ACT_ENTRIES,
    ACT_CONSUMER_READS, ACT_ENGINE_STALL, ACT_COUNT
  } activity_e;

  string activity_name [ACT_COUNT] = '{
    "cycles", "pages", "issue_data_beats", "issue_entry_beats", "copy_held_by_backlog", "head_scan",
    "head_read", "head_decide", "head_stage_wait", "head_discard", "close_taken", "close_gen_wait",
    "close_records_full", "fabric_commands", "fabric_beats", "data_chunks", "entry_chunks", "entries",
    "consumer_reads", "engine_stall"};

  longint activity [ACT_COUNT];
  longint activity_first [ACT_COUNT];
  longint activity_last [ACT_COUNT];
  bit     activity_seen = 1'b0;

  // chunk sources FROM_CLEAR, FROM_COPY, FROM_ENTRY and FROM_FLUSH are 0, 1, 2 and 3
  always @(negedge core_clk)
    if (monitors_on && core_rst_n && u_top.u_core.u_ring_manager.u_dma.ready) begin
      activity[ACT_CYCLES]++;
      if (u_top.u_core.u_ring_manager.u_dma.issuing) begin
        if (int'(u_top.u_core.u_ring_manager.u_dma.issue_source) == 2)
          activity[ACT_ISSUE_ENTRY]++;
        else
          activity[ACT_ISSUE_DATA]++;
      end else if (u_top.u_core.u_ring_manager.u_dma.copying && !u_top.u_core.u_ring_manager.u_dma.start_chunk) begin
        activity[ACT_ISSUE_BACKLOG]++;
      end

      // head states H_WAIT, H_READ, H_DECIDE and H_DISCARD
      case (int'(u_top.u_core.u_ring_manager.u_dma.head_state))
        0: activity[ACT_HEAD_SCAN]++;
        1: activity[ACT_HEAD_READ]++;
        2:
          if (u_top.u_core.u_ring_manager.u_dma.add_entry || !u_top.u_core.u_ring_manager.u_dma.head_record.publish)
            activity[ACT_HEAD_DECIDE]++;
          else
            activity[ACT_HEAD_STAGE_WAIT]++;
        default: activity[ACT_HEAD_DISCARD]++;
      endcase

      if (u_top.u_core.u_ring_manager.u_dma.close_head_valid) begin
        if (u_top.u_core.u_ring_manager.u_dma.close_take)
          activity[ACT_CLOSE_TAKEN]++;
        else if (!u_top.u_core.u_ring_manager.u_dma.close_head_owned)
          activity[ACT_CLOSE_GEN_WAIT]++;
        else if (!u_top.u_core.u_ring_manager.u_dma.free_any)
          activity[ACT_CLOSE_FULL_WAIT]++;
      end

      if (u_top.u_core.u_ring_manager.u_dma.wr_cmd_valid && u_top.u_core.u_ring_manager.u_dma.wr_cmd_ready)
        activity[ACT_FABRIC_COMMANDS]++;
      if (u_top.u_core.u_ring_manager.u_dma.wr_dat_valid && u_top.u_core.u_ring_manager.u_dma.wr_dat_ready)
        activity[ACT_FABRIC_BEATS]++;

      if (u_top.u_core.u_ring_manager.u_dma.start_chunk) begin
        if (int'(u_top.u_core.u_ring_manager.u_dma.start_source) == 2) begin
          activity[ACT_ENTRY_CHUNKS]++;
          activity[ACT_ENTRIES] += u_top.u_core.u_ring_manager.u_dma.stage_count;
        end else if (int'(u_top.u_core.u_ring_manager.u_dma.start_source) inside {1, 3}) begin
          activity[ACT_DATA_CHUNKS]++;
        end
      end

      if (u_top.u_fabric.rd_cmd_valid[0] && u_top.u_fabric.rd_cmd_ready[0]) activity[ACT_CONSUMER_READS]++;
      if (u_top.u_core.u_engine.stalled) activity[ACT_ENGINE_STALL]++;

      if (u_top.u_core.publish_valid) begin
        activity[ACT_PAGES]++;
        if (!activity_seen) activity_first = activity;
        activity_seen = 1'b1;
        activity_last = activity;
      end
    end

  final begin
    int fd;
    longint pages;
    fd = $fopen({out_dir, "/dma_activity.txt"}, "w");
    pages = activity_last[ACT_PAGES] - activity_first[ACT_PAGES];
    for (int i = 0; i < ACT_COUNT; i++)
      $fwrite(fd, "%-20s %10d %8.2f\n", activity_name[i], activity_last[i] - activity_first[i],
              pages == 0 ? 0.0 : real'(activity_last[i] - activity_first[i]) / real'(pages));
    $fclose(fd);
  end
