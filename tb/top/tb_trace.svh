  localparam logic [15:0] TRACE_WINDOW = 16'h3c00;
  localparam int          TRACE_DEPTH  = 3072;
  localparam int          TRACE_BATCH  = 32;

  typedef struct {
    string  label;
    trace_t mask;
    trace_t match;
    int     post;
    real    stop_us;
  } trace_capture_t;

  trace_capture_t trace_plan [$];
  int             trace_offered = 0;
  int             trace_arm_points [$];
  bit             trace_arm_cycle_records [$];
  int             trace_stop_point = -1;
  bit             trace_stop_cycle_record;

  // a record offered in the cycle of an arm or stop write counts before its
  // point. it is not part of a new capture but is still written before a stop
  always @(negedge core_clk)
    if (core_rst_n) begin
      if (u_top.u_trace.cfg_wr && u_top.u_trace.cfg_addr == 8'h00 && u_top.u_trace.cfg_wdata[1:0] == 2'b01) begin
        trace_arm_points.push_back(trace_offered + int'(u_top.u_trace.trace_valid));
        trace_arm_cycle_records.push_back(u_top.u_trace.trace_valid);
      end
      if (u_top.u_trace.cfg_wr && u_top.u_trace.cfg_addr == 8'h00 && u_top.u_trace.cfg_wdata[1]) begin
        trace_stop_point = trace_offered + int'(u_top.u_trace.trace_valid);
        trace_stop_cycle_record = u_top.u_trace.trace_valid;
      end
      if (u_top.u_trace.trace_valid) trace_offered++;
    end

  // trigger on one field of the record
  function automatic trace_capture_t trace_on(string label, string field, int value, int post);
    trace_t         mask = '0;
    trace_t         match = '0;
    trace_capture_t capture;
    case (field)
      "kind": begin mask.kind = trace_kind_e'(3'b111); match.kind = trace_kind_e'(value); end
      "flow": begin mask.flow = '1; match.flow = FLOW_W'(value); end
      "ring": begin mask.ring = '1; match.ring = RING_W'(value); end
      "none": ;
      default: $fatal(1, "tb_trace: no trigger on field %s", field);
    endcase
    capture.label = label;
    capture.mask  = mask;
    capture.match = match;
    capture.post  = post;
    capture.stop_us = 0.0;
    return capture;
  endfunction

  // the host stops the capture this long after arming it
  function automatic trace_capture_t trace_stopped(trace_capture_t capture, real stop_us);
    capture.stop_us = stop_us;
    return capture;
  endfunction

  // captures of each scenario, the first armed before traffic and each
  // later one armed once the one before it has been read back. a kind of 7
  // (MARK) never comes from the engine, so that trigger never fires
  function automatic bit trace_scenario();
    case (scenario)
      "trace_wrap": trace_plan = '{trace_on("kind wrap", "kind", KIND_EVICT, 3071)};
      "trace_captures": trace_plan = '{
        trace_on("immediate", "none", 0, 200),
        trace_on("kind wrap rearm", "kind", KIND_EVICT, 3071),
        trace_on("flow rearm", "flow", 214, 200),
        trace_on("ring rearm", "ring", 15, 200),
        trace_on("never rearm", "kind", KIND_MARK, 1536)};
      "trace_edges": trace_plan = '{
        trace_on("kind nopost", "kind", KIND_EVICT, 0),
        trace_on("kind overwrite rearm", "kind", KIND_EVICT, 4000),
        trace_stopped(trace_on("stop rearm", "kind", KIND_MARK, 1536), 100.0),
        trace_stopped(trace_on("flow stop rearm", "flow", 214, 4000), 100.0)};
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  task automatic trace_program(trace_capture_t capture);
    host_write(TRACE_WINDOW + 16'h004, capture.mask[31:0]);
    host_write(TRACE_WINDOW + 16'h008, capture.mask[63:32]);
    host_write(TRACE_WINDOW + 16'h00c, 32'(capture.mask[71:64]));
    host_write(TRACE_WINDOW + 16'h010, capture.match[31:0]);
    host_write(TRACE_WINDOW + 16'h014, capture.match[63:32]);
    host_write(TRACE_WINDOW + 16'h018, 32'(capture.match[71:64]));
    host_write(TRACE_WINDOW + 16'h01c, capture.post);
    host_write(TRACE_WINDOW + 16'h000, 32'h1);
  endtask

  // first capture armed before the first frame
  task automatic trace_setup();
    if (!trace_scenario()) return;
    trace_program(trace_plan[0]);
  endtask

  // whole buffer, TRACE_BATCH records per burst of commands
  task automatic trace_read_buffer(int fd);
    byte unsigned reply [];
    host_lock.get();
    for (int first = 0; first < TRACE_DEPTH; first += TRACE_BATCH) begin
      for (int index = first; index < first + TRACE_BATCH; index++) begin
        logic [15:0] addr = TRACE_WINDOW + 16'h024;
        u_usb.send('{8'h01, addr[7:0], addr[15:8], 8'(index), 8'(index >> 8), 8'h00, 8'h00});
        for (int word = 0; word < 3; word++) begin
          addr = TRACE_WINDOW + 16'h028 + 16'(4 * word);
          u_usb.send('{8'h02, addr[7:0], addr[15:8]});
        end
      end
      u_usb.receive(13 * TRACE_BATCH, reply);
      for (int k = 0; k < TRACE_BATCH; k++) begin
        if (reply[13 * k] != 8'h01) error($sformatf("trace read index %0d not acknowledged", first + k));
        $fwrite(fd, "record %0d", first + k);
        for (int word = 0; word < 3; word++)
          $fwrite(fd, " %02x%02x%02x%02x", reply[13 * k + 4 * word + 4], reply[13 * k + 4 * word + 3],
                  reply[13 * k + 4 * word + 2], reply[13 * k + 4 * word + 1]);
        $fwrite(fd, "\n");
      end
    end
    host_lock.put();
  endtask

  task automatic trace_read_registers(int fd, string name);
    logic [31:0] value;
    $fwrite(fd, "%s", name);
    for (int offset = 0; offset <= 'h34; offset += 4) begin
      host_read(TRACE_WINDOW + 16'(offset), value);
      $fwrite(fd, " %08x", value);
    end
    $fwrite(fd, "\n");
  endtask

  task automatic trace_read_counters(int fd);
    longint value;
    $fwrite(fd, "counters");
    for (int offset = 'h100; offset <= 'h118; offset += 8) begin
      host_counter(TRACE_WINDOW + 16'(offset), value);
      $fwrite(fd, " %0d", value);
    end
    $fwrite(fd, "\n");
  endtask

  function automatic bit trace_quiet();
    return traffic_done() && $realtime - last_activity >= quiet_us * 1us;
  endfunction

  task automatic trace_run();
    logic [31:0] status;
    int          fd, stop_point;
    bit          stop_cycle_record;
    foreach (trace_plan[n]) begin
      if (n > 0) trace_program(trace_plan[n]);

      stop_point = -1;
      stop_cycle_record = 1'b0;
      if (trace_plan[n].stop_us > 0.0) begin
        #(trace_plan[n].stop_us * 1us);
        host_write(TRACE_WINDOW, 32'h2);
        stop_point = trace_stop_point;
        stop_cycle_record = trace_stop_cycle_record;
      end

      // done, or the end of traffic for a trigger that never fires
      do begin
        #(5us);
        host_read(TRACE_WINDOW, status);
      end while (!status[2] && !trace_quiet());

      fd = $fopen($sformatf("%s/trace_capture%0d.txt", out_dir, n), "w");
      if (fd == 0) $fatal(1, "tb_top: cannot write to %s", out_dir);
      $fwrite(fd, "label %s\n", trace_plan[n].label);
      $fwrite(fd, "arm %0d\nstop %0d\n", trace_arm_points.size() > n ? trace_arm_points[n] : -1, stop_point);
      $fwrite(fd, "record_in_cycle %0d %0d\n", trace_arm_cycle_records.size() > n ? trace_arm_cycle_records[n] : 0,
              stop_cycle_record);
      $fwrite(fd, "program %018x %018x %0d\n", 72'(trace_plan[n].mask), 72'(trace_plan[n].match),
              trace_plan[n].post);
      trace_read_registers(fd, "before");
      trace_read_counters(fd);
      $display("%t tb_top: trace capture %0d (%s) reading back", $realtime, n, trace_plan[n].label);
      trace_read_buffer(fd);
      trace_read_registers(fd, "after");
      $fclose(fd);
    end

    // every record offered is either written or counted as not captured
    while (!trace_quiet()) #(5us);
    fd = $fopen({out_dir, "/trace_unit.txt"}, "w");
    trace_read_counters(fd);
    $fwrite(fd, "captures %0d\noffered %0d\narms %0d\ncore_resets %0d\n", trace_plan.size(), trace_offered,
            trace_arm_points.size(), resets);
    $fclose(fd);
  endtask
