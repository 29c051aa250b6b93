  // monitors of the netlist build. Synthesis keeps no monitor port, so the
  // trace comes from the write port of the trace buffer and the ring entries
  // and pages from the memory models once the run is over

  int latency_fd;

  // trace buffer, three rows of four 18-bit block rams
  logic [2:0]  buffer_write;
  logic [71:0] buffer_record [3];

  assign buffer_write[0] = u_top.\u_trace.u_buffer.g_ebr.g_row[0].g_col[0].u_ram .CEA &&
                           u_top.\u_trace.u_buffer.g_ebr.g_row[0].g_col[0].u_ram .WEA ;
  assign buffer_write[1] = u_top.\u_trace.u_buffer.g_ebr.g_row[1].g_col[0].u_ram .CEA &&
                           u_top.\u_trace.u_buffer.g_ebr.g_row[1].g_col[0].u_ram .WEA ;
  assign buffer_write[2] = u_top.\u_trace.u_buffer.g_ebr.g_row[2].g_col[0].u_ram .CEA &&
                           u_top.\u_trace.u_buffer.g_ebr.g_row[2].g_col[0].u_ram .WEA ;
  assign buffer_record[0] = {u_top.\u_trace.u_buffer.g_ebr.g_row[0].g_col[3].u_ram .dia ,
                             u_top.\u_trace.u_buffer.g_ebr.g_row[0].g_col[2].u_ram .dia ,
                             u_top.\u_trace.u_buffer.g_ebr.g_row[0].g_col[1].u_ram .dia ,
                             u_top.\u_trace.u_buffer.g_ebr.g_row[0].g_col[0].u_ram .dia };
  assign buffer_record[1] = {u_top.\u_trace.u_buffer.g_ebr.g_row[1].g_col[3].u_ram .dia ,
                             u_top.\u_trace.u_buffer.g_ebr.g_row[1].g_col[2].u_ram .dia ,
                             u_top.\u_trace.u_buffer.g_ebr.g_row[1].g_col[1].u_ram .dia ,
                             u_top.\u_trace.u_buffer.g_ebr.g_row[1].g_col[0].u_ram .dia };
  assign buffer_record[2] = {u_top.\u_trace.u_buffer.g_ebr.g_row[2].g_col[3].u_ram .dia ,
                             u_top.\u_trace.u_buffer.g_ebr.g_row[2].g_col[2].u_ram .dia ,
                             u_top.\u_trace.u_buffer.g_ebr.g_row[2].g_col[1].u_ram .dia ,
                             u_top.\u_trace.u_buffer.g_ebr.g_row[2].g_col[0].u_ram .dia };

  always @(negedge core_clk)
    if (monitors_on && !monitors_closed && core_rst_n) begin
      if ($countones(buffer_write) > 1) error("two rows of the trace buffer written at once");
      for (int r = 0; r < 3; r++)
        if (buffer_write[r]) begin
          $fwrite(trace_fd, "%s\n", trace_line(trace_t'(buffer_record[r])));
          trace_lines++;
          last_activity = $realtime;
        end
    end

  // ring entries in index order, each with its page read from memory. A page
  // that is published twice has been overwritten, so it fails the run
  task automatic netlist_entries();
    bit pages [int unsigned];
    for (int unsigned ring = 0; ring < RINGS; ring++)
      for (int unsigned index = 0; index < 1024; index++) begin
        logic [127:0] raw;
        ring_entry_t  entry;
        int unsigned  entry_addr, page_addr;
        entry_addr = ring * 16384 + index * 16;
        for (int i = 0; i < 16; i++) raw[8 * i +: 8] = memory_byte(entry_addr + i);
        if (raw == '0) continue;
        entry = ring_entry_t'(raw);
        if (entry.phase != 1'b1) error($sformatf("ring %0d entry %0d is from a second pass", ring, index));
        if (pages.exists(entry.page)) error($sformatf("page %0d is published twice", entry.page));
        pages[entry.page] = 1'b1;
        $fwrite(entries_fd, "%0d %0d %0d %0d %0d %0d %0d %0d %08x %0d ", ring, index, entry.phase, entry.page,
                entry.length, entry.reason, entry.disc, entry.flow, entry.hash, entry.seq);
        page_addr = 32'h4_0000 + entry.page * 4096;
        for (int i = 0; i < int'(entry.length) && i < 4096; i++)
          $fwrite(entries_fd, "%02x", memory_byte(page_addr + i));
        $fwrite(entries_fd, "\n");
        entry_lines++;
        publishes++;
      end
  endtask

  // the plain scenario only, because the others read the design's internals
  task automatic run_scenario();
    if (scenario != "plain") $fatal(1, "tb_top: scenario %s is not available in the netlist build", scenario);
  endtask

  task automatic trace_setup();
  endtask

  task automatic read_counters();
  endtask

  task automatic mdio_finish();
  endtask

  task automatic latency_results(int fd);
  endtask

  task automatic reset_results(int fd);
  endtask
