  // refusal check, from the ring manager's pool ports and register writes
  localparam int POOL_SETTLE_PER_WORD = 128;
  localparam int POOL_TAKE_WINDOW = 32;

  int     pool_range [16];
  longint pool_free [16];
  longint pool_returned_at [16][$];
  longint pool_taken_at [16][$];
  bit     pool_building = 1'b1;
  bit     pool_ready_seen = 1'b0;
  longint pool_cycle = 0;
  longint pool_write_cycle = -1;
  longint pool_ready_cycle = -1;
  longint pool_first_open = -1;
  int     pool_refusals = 0;
  int     pool_refusals_settled = 0;
  int     pool_spurious = 0;
  int     pool_empty_takes = 0;

  // cycles from a return until its page must be offered
  function automatic longint pool_settle(int ring);
    return POOL_SETTLE_PER_WORD * ((pool_range[ring] + 31) / 32 + 2);
  endfunction

  // free pages of a ring that have been free for the settling time
  function automatic longint pool_settled(int ring);
    longint settled;
    settled = pool_free[ring];
    foreach (pool_returned_at[ring][i])
      if (pool_cycle - pool_returned_at[ring][i] < pool_settle(ring)) settled--;
    return settled;
  endfunction

  task automatic pool_rebuild();
    for (int r = 0; r < 16; r++) begin
      pool_free[r] = pool_range[r];
      pool_returned_at[r].delete();
      pool_taken_at[r].delete();
    end
    pool_building = 1'b1;
  endtask

  initial begin
    for (int r = 0; r < 16; r++) pool_range[r] = 1020;
    pool_rebuild();
  end

  always @(negedge core_clk) begin
    int     ring;
    longint settled;
    pool_cycle++;
    if (!core_rst_n) begin
      for (int r = 0; r < 16; r++) pool_range[r] = 1020;
      pool_rebuild();
    end else begin
      // range write, every ring rebuilt
      if (u_top.u_core.u_ring_manager.cfg_wr && u_top.u_core.u_ring_manager.cfg_addr[9:6] == 4'h0) begin
        pool_range[u_top.u_core.u_ring_manager.cfg_addr[5:2]] =
          int'(u_top.u_core.u_ring_manager.cfg_wdata[30:16]);
        pool_rebuild();
        pool_write_cycle = pool_cycle;
        $display("%t tb_top: pool range write, ring %0d, core cycle %0d", $realtime,
                 u_top.u_core.u_ring_manager.cfg_addr[5:2], pool_cycle);
      end else if (pool_building && u_top.u_core.u_ring_manager.ready &&
                   pool_cycle > pool_write_cycle + 1) begin
        pool_building = 1'b0;
        pool_ready_cycle = pool_cycle;
        pool_first_open = -1;
        $display("%t tb_top: ring manager ready at core cycle %0d, %0d after the last range write", $realtime,
                 pool_cycle, pool_write_cycle < 0 ? -1 : pool_cycle - pool_write_cycle);
      end

      // returns from the consumer, never more than the range
      if (u_top.u_core.u_ring_manager.page_return_valid && u_top.u_core.u_ring_manager.page_return_ready) begin
        ring = int'(u_top.u_core.u_ring_manager.page_return_ring);
        if (pool_free[ring] < pool_range[ring]) begin
          pool_free[ring]++;
          pool_returned_at[ring].push_back(pool_cycle);
        end
      end
      for (int r = 0; r < 16; r++) begin
        while (pool_returned_at[r].size() != 0 && pool_cycle - pool_returned_at[r][0] >= pool_settle(r))
          void'(pool_returned_at[r].pop_front());
        while (pool_taken_at[r].size() != 0 && pool_cycle - pool_taken_at[r][0] >= POOL_TAKE_WINDOW)
          void'(pool_taken_at[r].pop_front());
      end

      // takes
      for (int r = 0; r < 16; r++)
        if (u_top.u_core.u_ring_manager.pool_take[r] && u_top.u_core.u_ring_manager.pool_avail[r]) begin
          if (pool_free[r] <= 0) begin
            pool_empty_takes++;
            error($sformatf("ring %0d took a page with no free page left in its pool of %0d", r, pool_range[r]));
          end
          pool_free[r]--;
          pool_taken_at[r].push_back(pool_cycle);
          if (pool_first_open < 0) begin
            pool_first_open = pool_cycle;
            $display("%t tb_top: first page taken at core cycle %0d, %0d after ready", $realtime, pool_cycle,
                     pool_cycle - pool_ready_cycle);
          end
        end

      // every refusal against the pool's free pages
      if (u_top.u_core.u_engine.mon_pool_valid && u_top.u_core.u_engine.mon_pool_refused) begin
        ring = int'(u_top.u_core.u_engine.mon_pool_ring);
        settled = pool_settled(ring);
        pool_refusals++;
        if (pool_first_open < 0) pool_first_open = pool_cycle;
        // the pool's own state is printed for diagnosis only, the check uses the ports
        $display("%t tb_top: refusal on ring %0d at core cycle %0d, %0d after ready, %0d after the last range write, %0d free, %0d settled, pool state %0d, %0d pages prefetched",
                 $realtime, ring, pool_cycle, pool_ready_cycle < 0 ? -1 : pool_cycle - pool_ready_cycle,
                 pool_write_cycle < 0 ? -1 : pool_cycle - pool_write_cycle, pool_free[ring], settled,
                 int'(u_top.u_core.u_ring_manager.u_pool.state), u_top.u_core.u_ring_manager.u_pool.held[ring]);
        // both prefetched pages taken just before, the refill may not have landed yet
        if (!pool_building && pool_taken_at[ring].size() < 2) begin
          pool_refusals_settled++;
          if (settled > 0) begin
            pool_spurious++;
            error($sformatf("ring %0d refused a page open with %0d of its %0d free pages free for %0d cycles",
                            ring, settled, pool_free[ring], pool_settle(ring)));
          end
        end
      end
    end
  end

  task automatic pool_results(int fd);
    $fwrite(fd, "pool_refusals %0d\npool_refusals_checked %0d\npool_refusals_spurious %0d\npool_empty_takes %0d\n",
            pool_refusals, pool_refusals_settled, pool_spurious, pool_empty_takes);
  endtask
