  // timeline monitor
  bit timeline_on = 1'b0;
  int timeline_fd;

  initial begin
    #1;
    if ($test$plusargs("timeline")) begin
      timeline_fd = $fopen({out_dir, "/timeline.txt"}, "w");
      if (timeline_fd == 0) $fatal(1, "tb_top: cannot write %s/timeline.txt", out_dir);
      timeline_on = 1'b1;
    end
  end

  // frames through the bridge and into the parser
  int committed [PORTS][$];
  int reading [PORTS] = '{default: -1};

  for (genvar p = 0; p < PORTS; p++) begin : g_timeline
    always @(g_phy[p].u_phy.frames_sent)
      if (timeline_on) $fwrite(timeline_fd, "%0.1f pin %0d %0d\n", $realtime, p, g_phy[p].u_phy.frames_started - 1);

`ifndef RX_NETLIST
    // the bridge's write side runs on the port's own receive clock
    always @(negedge rgmii_rxc[p])
      if (timeline_on) begin
        if (u_top.g_port[p].u_port.u_bridge.queue_we) begin
          committed[p].push_back(g_phy[p].u_phy.frames_started - 1);
          $fwrite(timeline_fd, "%0.1f commit %0d %0d\n", $realtime, p, g_phy[p].u_phy.frames_started - 1);
        end
        if (u_top.g_port[p].u_port.u_bridge.drop_valid)
          $fwrite(timeline_fd, "%0.1f bdrop %0d %0d %0d\n", $realtime, p, g_phy[p].u_phy.frames_started - 1,
                  u_top.g_port[p].u_port.u_bridge.drop_reason);
      end
`endif

    always @(negedge core_clk)
      if (timeline_on && core_rst_n) begin
        if (u_top.rx_valid[p] && u_top.rx_ready[p] && u_top.rx_first[p]) begin
          reading[p] = committed[p].size() != 0 ? committed[p].pop_front() : -1;
          $fwrite(timeline_fd, "%0.1f rstart %0d %0d\n", $realtime, p, reading[p]);
        end
        if (u_top.rx_valid[p] && u_top.rx_ready[p] && u_top.rx_last[p])
          $fwrite(timeline_fd, "%0.1f rend %0d %0d\n", $realtime, p, reading[p]);

        if (u_top.u_core.ext_valid[p] && u_top.u_core.ext_ready[p])
          $fwrite(timeline_fd, "%0.1f ext %0d %0d %0d %0d %0d %0d %0d\n", $realtime, p, u_top.u_core.ext[p].page,
                  u_top.u_core.ext[p].slot, u_top.u_core.ext[p].gen, u_top.u_core.ext[p].page_off,
                  u_top.u_core.ext[p].count, u_top.u_core.ext[p].last);
        if (u_top.u_core.row_valid[p] && u_top.u_core.wr_grant[p])
          $fwrite(timeline_fd, "%0.1f row %0d %0d %0d %0d\n", $realtime, p, u_top.u_core.row_addr[p][10:6],
                  u_top.u_core.row_addr[p][5:0], $countones(u_top.u_core.row_be[p]));
      end

    always @(negedge core_rst_n) committed[p].delete();
  end

  // page dma
  logic [GEN_BITS-1:0] seen_gen [SLOTS];

  always @(negedge core_clk)
    if (timeline_on && core_rst_n) begin
      if (u_top.u_core.cmpl_valid && u_top.u_core.cmpl_ready)
        $fwrite(timeline_fd, "%0.1f cmpl %0d %0d %0d %0d %0d\n", $realtime, u_top.u_core.cmpl.page,
                u_top.u_core.cmpl.slot, u_top.u_core.cmpl.gen, u_top.u_core.cmpl.page_off, u_top.u_core.cmpl.count);
      if (u_top.u_core.u_ring_manager.u_dma.close_take)
        $fwrite(timeline_fd, "%0.1f dclose %0d %0d %0d %0d %0d %0d\n", $realtime,
                u_top.u_core.u_ring_manager.u_dma.close_head.ring, u_top.u_core.u_ring_manager.u_dma.close_head.page,
                u_top.u_core.u_ring_manager.u_dma.close_head.slot, u_top.u_core.u_ring_manager.u_dma.close_head.gen,
                u_top.u_core.u_ring_manager.u_dma.close_head.publish,
                u_top.u_core.u_ring_manager.u_dma.close_head.extents);
      for (int s = 0; s < SLOTS; s++)
        if (u_top.u_core.buffer_gen[s] != seen_gen[s]) begin
          $fwrite(timeline_fd, "%0.1f release %0d %0d\n", $realtime, s, seen_gen[s]);
          seen_gen[s] = u_top.u_core.buffer_gen[s];
        end
      if (u_top.wr_cmd_valid && u_top.wr_cmd_ready)
        $fwrite(timeline_fd, "%0.1f issue %0d %0d %0d\n", $realtime, u_top.wr_cmd_tag, u_top.wr_cmd_addr,
                u_top.wr_cmd_epoch);
      if (u_top.wr_ack_valid)
        $fwrite(timeline_fd, "%0.1f ack %0d %0d %0d\n", $realtime, u_top.wr_ack_tag, u_top.wr_ack_epoch,
                u_top.wr_ack_abort);
    end

  always @(negedge core_rst_n) foreach (seen_gen[s]) seen_gen[s] = 1;

  // stall and traffic counts, written with the occupancies every microsecond
  longint cycles_seen = 0;
  longint gen_wait [PORTS];
  longint turn_wait [PORTS];
  longint starved [PORTS];
  longint engine_stall = 0;
  longint close_blocked = 0;
  longint fabric_busy = 0;
  longint fabric_wait = 0;
  longint blocks_sent = 0;
  longint payload_bytes = 0;

  initial
    for (int p = 0; p < PORTS; p++) begin
      gen_wait[p] = 0;
      turn_wait[p] = 0;
      starved[p] = 0;
    end

  always @(negedge core_clk)
    if (timeline_on && core_rst_n) begin
      cycles_seen++;
      if (u_top.u_core.u_engine.stalled) engine_stall++;
      if (u_top.u_core.close_valid && !u_top.u_core.close_ready) close_blocked++;
      if (u_top.wr_cmd_valid && u_top.wr_cmd_ready) begin
        fabric_busy++;
        blocks_sent++;
      end
      if (u_top.wr_dat_valid && u_top.wr_dat_ready) fabric_busy++;
      if ((u_top.wr_cmd_valid && !u_top.wr_cmd_ready) || (u_top.wr_dat_valid && !u_top.wr_dat_ready)) fabric_wait++;
    end

  for (genvar p = 0; p < PORTS; p++) begin : g_mover_counts
    always @(negedge core_clk)
      if (timeline_on && core_rst_n) begin
        if (u_top.u_core.g_mover[p].u_mover.copying) begin
          if (!u_top.u_core.g_mover[p].u_mover.gen_match) gen_wait[p]++;
          else if (u_top.u_core.g_mover[p].u_mover.row_blocked) turn_wait[p]++;
          else if (!u_top.u_core.stage_valid[p]) starved[p]++;
        end
        if (u_top.u_core.row_valid[p] && u_top.u_core.wr_grant[p])
          payload_bytes += $countones(u_top.u_core.row_be[p]);
      end
  end

  // a synthesized receive port has no bridge pointers to read, so its
  // occupancies are written as -1
  function automatic int bridge_frames(int p);
`ifdef RX_NETLIST
    return -1;
`else
    case (p)
      0: return int'($unsigned(u_top.g_port[0].u_port.u_bridge.queue_wbin - u_top.g_port[0].u_port.u_bridge.queue_rbin));
      1: return int'($unsigned(u_top.g_port[1].u_port.u_bridge.queue_wbin - u_top.g_port[1].u_port.u_bridge.queue_rbin));
      2: return int'($unsigned(u_top.g_port[2].u_port.u_bridge.queue_wbin - u_top.g_port[2].u_port.u_bridge.queue_rbin));
      default: return int'($unsigned(u_top.g_port[3].u_port.u_bridge.queue_wbin - u_top.g_port[3].u_port.u_bridge.queue_rbin));
    endcase
`endif
  endfunction

  // words between the committed pointer and the read pointer
  localparam int BRIDGE_WORDS = 3072;

  function automatic int bridge_words(int p);
`ifdef RX_NETLIST
    return -1;
`else
    int commit_at, read_at;
    bit same_lap;
    case (p)
      0: begin
        commit_at = int'(u_top.g_port[0].u_port.u_bridge.commit_addr);
        read_at   = int'(u_top.g_port[0].u_port.u_bridge.rd_addr);
        same_lap  = u_top.g_port[0].u_port.u_bridge.commit_lap == u_top.g_port[0].u_port.u_bridge.rd_lap;
      end
      1: begin
        commit_at = int'(u_top.g_port[1].u_port.u_bridge.commit_addr);
        read_at   = int'(u_top.g_port[1].u_port.u_bridge.rd_addr);
        same_lap  = u_top.g_port[1].u_port.u_bridge.commit_lap == u_top.g_port[1].u_port.u_bridge.rd_lap;
      end
      2: begin
        commit_at = int'(u_top.g_port[2].u_port.u_bridge.commit_addr);
        read_at   = int'(u_top.g_port[2].u_port.u_bridge.rd_addr);
        same_lap  = u_top.g_port[2].u_port.u_bridge.commit_lap == u_top.g_port[2].u_port.u_bridge.rd_lap;
      end
      default: begin
        commit_at = int'(u_top.g_port[3].u_port.u_bridge.commit_addr);
        read_at   = int'(u_top.g_port[3].u_port.u_bridge.rd_addr);
        same_lap  = u_top.g_port[3].u_port.u_bridge.commit_lap == u_top.g_port[3].u_port.u_bridge.rd_lap;
      end
    endcase
    return same_lap ? commit_at - read_at : BRIDGE_WORDS - read_at + commit_at;
`endif
  endfunction

  function automatic int staging_words(int p);
    case (p)
      0: return int'($unsigned(u_top.u_core.g_parser[0].u_parser.wr_ptr - u_top.u_core.g_parser[0].u_parser.rd_ptr));
      1: return int'($unsigned(u_top.u_core.g_parser[1].u_parser.wr_ptr - u_top.u_core.g_parser[1].u_parser.rd_ptr));
      2: return int'($unsigned(u_top.u_core.g_parser[2].u_parser.wr_ptr - u_top.u_core.g_parser[2].u_parser.rd_ptr));
      default: return int'($unsigned(u_top.u_core.g_parser[3].u_parser.wr_ptr - u_top.u_core.g_parser[3].u_parser.rd_ptr));
    endcase
  endfunction

  initial begin
    string line;
    wait (timeline_on);
    forever begin
        #(1us);
        line = $sformatf("%0.1f sample cycles=%0d engine_stall=%0d close_blocked=%0d fabric_busy=%0d fabric_wait=%0d",
                         $realtime, cycles_seen, engine_stall, close_blocked, fabric_busy, fabric_wait);
        line = {line, $sformatf(" blocks=%0d payload=%0d chunks=%0d", blocks_sent, payload_bytes,
                                16'(u_top.u_core.u_ring_manager.u_dma.tail - u_top.u_core.u_ring_manager.u_dma.head))};
        for (int p = 0; p < PORTS; p++)
          line = {line, $sformatf(" gen_wait%0d=%0d turn_wait%0d=%0d starved%0d=%0d bridge_frames%0d=%0d bridge_words%0d=%0d staging%0d=%0d",
                                  p, gen_wait[p], p, turn_wait[p], p, starved[p], p, bridge_frames(p), p,
                                  bridge_words(p), p, staging_words(p))};
        line = {line, $sformatf(" sdram_a=%0d/%0d sdram_b=%0d/%0d", u_sdram_a.reads + u_sdram_a.writes,
                                u_sdram_a.edge_count, u_sdram_b.reads + u_sdram_b.writes, u_sdram_b.edge_count)};
        $fwrite(timeline_fd, "%s\n", line);
      end
  end
