  // domain resets after traffic starts, against their causes
  localparam int DOMAINS = 7;

  wire [DOMAINS-1:0] domain_rst_n = {u_top.rx_rst_n, u_top.usb_rst_n, u_top.mem_rst_n, u_top.core_rst_n};

  int domain_asserted [DOMAINS];
  int domain_commanded [DOMAINS];
  int domain_clock_loss [DOMAINS];

  // a board reset in a case's last steps resets every domain at once, so the
  // single-domain checks stop there
  bit board_reset = 1'b0;

  always @(negedge rst_btn_n) if (traffic_go) board_reset = 1'b1;

  always @(posedge core_clk)
    if (traffic_go && !board_reset)
      for (int d = 0; d < DOMAINS; d++)
        if (u_top.reset_cmd[d] && !u_top.reset_busy[d]) domain_commanded[d]++;

  // what a domain reset leaves alone
  longint      survivor_before [DOMAINS][$];
  int          survivor_checks = 0;
  bit          page_open [int];
  int unsigned page_sum [int];
  int          page_checks = 0;

  always @(negedge core_clk)
    if (monitors_on && core_rst_n) begin
      if (u_top.u_core.publish_valid)
        page_open[int'(u_top.u_core.publish_ring) << 16 | int'(u_top.u_core.publish_page)] = 1'b1;
      if (u_top.page_return_valid && u_top.page_return_ready)
        page_open.delete(int'(u_top.page_return_ring) << 16 | int'(u_top.page_return_page));
    end

  // fnv-1a over the whole page
  function automatic int unsigned page_checksum(int unsigned page);
    int unsigned sum = 32'h811c_9dc5;
    for (int i = 0; i < 4096; i++) sum = (sum ^ memory_byte(32'h4_0000 + page * 4096 + i)) * 32'h0100_0193;
    return sum;
  endfunction

`ifndef RX_NETLIST
  // a receive port counter, read from its bank as the register read would
  function automatic longint bank_count(bit written, longint high, bit carry, longint low, int low_bits);
    return (((written ? high : 0) + longint'(carry)) << low_bits | low) & 64'hffff_ffff_ffff;
  endfunction

`define FS_PORT_COUNT(P) bank_count(u_top.g_port[P].u_port.u_counters.swept || k < int'(u_top.g_port[P].u_port.u_counters.turn), \
    longint'(u_top.g_port[P].u_port.u_counters.high[k]), u_top.g_port[P].u_port.u_counters.carry[k], \
    longint'(u_top.g_port[P].u_port.u_counters.low[k]), $bits(u_top.g_port[P].u_port.u_counters.low[0]))

  function automatic longint port_count(int p, int k);
    case (p)
      0: return `FS_PORT_COUNT(0);
      1: return `FS_PORT_COUNT(1);
      2: return `FS_PORT_COUNT(2);
      3: return `FS_PORT_COUNT(3);
      default: return 0;
    endcase
  endfunction

`undef FS_PORT_COUNT
`endif

  // counters that only the power-on reset and the core reset clear, and the
  // host bridge counters that only the power-on reset clears
  longint survivor_values [$];

  task automatic survivors(int domain);
    longint values [$];
    values.push_back(u_top.u_host_regs.count_bytes);
    values.push_back(u_top.u_host_regs.count_frames);
    values.push_back(u_top.u_host_regs.count_drops);
    values.push_back(u_top.u_host_regs.count_stalls);
    if (domain != 0) begin
      for (int k = 0; k < 4; k++) values.push_back(u_top.u_fabric.value[k]);
`ifndef RX_NETLIST
      for (int k = 0; k < 12; k++)
        for (int p = 0; p < PORTS; p++) values.push_back(port_count(p, k));
`endif
    end
    survivor_values = values;
  endtask

  task automatic check_survivors(int domain);
    longint after [$];
    survivors(domain);
    after = survivor_values;
    foreach (after[i]) begin
      survivor_checks++;
      if (after[i] < survivor_before[domain][i])
        error($sformatf("counter %0d fell from %0d to %0d across the reset of domain %0d", i,
                        survivor_before[domain][i], after[i], domain));
    end
    if (domain <= 1)
      foreach (page_sum[key])
        if (page_open.exists(key)) begin
          page_checks++;
          if (page_checksum(key & 16'hffff) != page_sum[key])
            error($sformatf("page %0d of ring %0d changed across the reset of domain %0d", key & 16'hffff,
                            key >> 16, domain));
        end
  endtask

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain_watch
    always @(negedge domain_rst_n[d])
      if (traffic_go && !board_reset) begin
        domain_asserted[d]++;
        survivors(d);
        survivor_before[d] = survivor_values;
        if (d <= 1) begin
          page_sum.delete();
          foreach (page_open[key]) page_sum[key] = page_checksum(key & 16'hffff);
        end
      end

    always @(posedge domain_rst_n[d])
      if (traffic_go && !board_reset)
        fork
          begin
            #(1us);
            check_survivors(d);
          end
        join_none
  end

  // receive port reset with a frame offered at the release
  int  reset_port = -1;
  real port_release [PORTS];
  real port_preamble [PORTS];
  real port_frame_start [PORTS];
  real port_accept [PORTS];
  int  accepted_at_release [PORTS];

  initial begin
    if (!$value$plusargs("reset_port=%d", reset_port)) reset_port = -1;
    foreach (port_release[p]) begin
      port_release[p]     = -1.0;
      port_preamble[p]    = -1.0;
      port_frame_start[p] = -1.0;
      port_accept[p]      = -1.0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_watch
    always @(posedge u_top.rx_down[p]) if (traffic_go) domain_clock_loss[3 + p]++;

    // the line finishes its frame and stays idle from the quiesce of the
    // port to the release, so that the next preamble starts at the release
    always @(posedge u_top.u_reset_ctrl.quiesce_hold[3 + p])
      if (reset_port == p && port_release[p] < 0.0) g_phy[p].u_phy.hold_start = 1'b1;

    always @(posedge u_top.rx_rst_n[p])
      if (g_phy[p].u_phy.hold_start) begin
        g_phy[p].u_phy.hold_start = 1'b0;
        port_release[p] = $realtime;
        accepted_at_release[p] = accepted[p];
      end

    always @(g_phy[p].u_phy.frames_started)
      if (port_release[p] >= 0.0 && port_preamble[p] < 0.0) port_preamble[p] = $realtime;

`ifndef RX_NETLIST
    always @(posedge u_top.g_port[p].u_port.frame_start)
      if (port_release[p] >= 0.0 && port_frame_start[p] < 0.0) port_frame_start[p] = $realtime;
`endif

    always @(accepted[p])
      if (port_release[p] >= 0.0 && port_accept[p] < 0.0 && accepted[p] > accepted_at_release[p])
        port_accept[p] = $realtime;
  end

  task automatic port_reset(int p);
    if (p < 0 || p >= PORTS) $fatal(1, "tb_top: +reset_port=<0..3> is required");
    #(reset_at_us * 1us);
    wait_frame(p);
    #(200ns);
    host_reset(3 + p);
    wait (port_accept[p] >= 0.0);
  endtask

  // receive clock loss, mid-frame or in the gap between two frames
  typedef struct {
    int  port;
    bit  mid_frame;
    real stop_us;
    real up_us;
    real accept_us;
    int  loss_drops;
    int  downs;
  } clock_event_t;

  clock_event_t clock_events [$];
  longint       loss_drops [PORTS];
  longint       link_downs [PORTS];
  bit           watch_accept [PORTS];
  real          accept_after [PORTS];
  real          port_down_end [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_loss_count
`ifndef RX_NETLIST
    always @(posedge core_clk) begin
      loss_drops[p] = port_count(p, 9);
      link_downs[p] = port_count(p, 11);
    end
`endif
    always @(accepted[p]) if (watch_accept[p] && accept_after[p] < 0.0) accept_after[p] = $realtime;
    always @(negedge u_top.rx_down[p]) port_down_end[p] = $realtime;
  end

  task automatic clock_loss_event(int p, bit mid_frame, real length_us);
    clock_event_t record;
    longint       loss_before, down_before;
    real          back;
    string        kind = mid_frame ? "mid-frame" : "between frames";
    record.port      = p;
    record.mid_frame = mid_frame;
    record.stop_us   = length_us;

    wait_frame(p);
    if (mid_frame) #(1us);
    else begin
      // six symbols into the gap the mac has seen the end of the frame
      while (phy_sending[p]) #(2ns);
      #(48ns);
    end
    loss_before = loss_drops[p];
    down_before = link_downs[p];
    clock_stop[p] = 1'b1;
    #(10ns);
    link_hold[p] = 1'b1;
    $display("%t tb_top: port %0d clock stopped %s for %0.1f us", $realtime, p, kind, length_us);

    #(length_us * 1us);
    clock_stop[p] = 1'b0;
    back = $realtime;
    accept_after[p] = -1.0;
    watch_accept[p] = 1'b1;
    while ((u_top.rx_down[p] || accept_after[p] < 0.0) && $realtime - back < 1000_000.0) #(1us);
    watch_accept[p] = 1'b0;
    record.up_us     = port_up_after(p, back);
    record.accept_us = accept_after[p] < 0.0 ? -1.0 : (accept_after[p] - back) / 1000.0;
    #(1us);
    record.loss_drops = int'(loss_drops[p] - loss_before);
    record.downs      = int'(link_downs[p] - down_before);
    clock_events.push_back(record);
    $display("%t tb_top: port %0d up %0.1f us and first frame %0.1f us after its clock returned", $realtime, p,
             record.up_us, record.accept_us);

    if (record.up_us < 0.0 || record.accept_us < 0.0 || record.accept_us >= 1000.0)
      error($sformatf("port %0d did not carry a frame within 1 ms of its clock", p));
    if (record.loss_drops != int'(mid_frame))
      error($sformatf("port %0d counted %0d clock-loss drops for a stop %s", p, record.loss_drops, kind));
    if (record.downs != 1) error($sformatf("port %0d went down %0d times for one stop", p, record.downs));
  endtask

  // a stop on an exact edge of a frame, counted from the edge that loads its
  // first preamble byte or the first idle byte behind it into the MAC's byte
  // register
  longint rx_edges [PORTS];
  int     dv_rises [PORTS];
  int     dv_falls [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_edge_watch
    initial begin
      rx_edges[p] = 0;
      dv_rises[p] = 0;
      dv_falls[p] = 0;
    end
    always @(posedge rgmii_rxc[p]) rx_edges[p]++;
`ifndef RX_NETLIST
    always @(posedge u_top.g_port[p].u_port.u_mac.rx_dv) dv_rises[p]++;
    always @(negedge u_top.g_port[p].u_port.u_mac.rx_dv) dv_falls[p]++;
`endif
  end

  task automatic clock_loss_at_edge(int p, bit at_end, int edges, int loss_expected);
    clock_event_t record;
    longint       loss_before, down_before, target;
    int           seen;
    real          back;
    string        byte_name [2] = '{"preamble", "idle"};
    string        kind = $sformatf("%0d edges after the first %s byte", edges, byte_name[at_end]);
    record.port      = p;
    record.mid_frame = 1'b1;
    record.stop_us   = 10.0;

    wait_frame(p);
    if (at_end) begin
      seen = dv_falls[p];
      wait (dv_falls[p] != seen);
    end else begin
      while (phy_sending[p]) #(2ns);
      seen = dv_rises[p];
      wait (dv_rises[p] != seen);
    end
    target = rx_edges[p] + edges;
    wait (rx_edges[p] >= target);
    loss_before = loss_drops[p];
    down_before = link_downs[p];
    #(1ns);
    clock_stop[p] = 1'b1;
    #(10ns);
    link_hold[p] = 1'b1;
    $display("%t tb_top: port %0d clock stopped %s", $realtime, p, kind);

    #(10us);
    clock_stop[p] = 1'b0;
    back = $realtime;
    accept_after[p] = -1.0;
    watch_accept[p] = 1'b1;
    while ((u_top.rx_down[p] || accept_after[p] < 0.0) && $realtime - back < 1000_000.0) #(1us);
    watch_accept[p] = 1'b0;
    record.up_us     = port_up_after(p, back);
    record.accept_us = accept_after[p] < 0.0 ? -1.0 : (accept_after[p] - back) / 1000.0;
    #(1us);
    record.loss_drops = int'(loss_drops[p] - loss_before);
    record.downs      = int'(link_downs[p] - down_before);
    clock_events.push_back(record);

    if (record.up_us < 0.0 || record.accept_us < 0.0 || record.accept_us >= 1000.0)
      error($sformatf("port %0d did not carry a frame within 1 ms of its clock", p));
    if (record.loss_drops != loss_expected)
      error($sformatf("port %0d counted %0d clock-loss drops for a stop %s", p, record.loss_drops, kind));
    if (record.downs != 1) error($sformatf("port %0d went down %0d times for one stop", p, record.downs));
  endtask

  function automatic real port_up_after(int p, real back);
    return port_down_end[p] >= back ? (port_down_end[p] - back) / 1000.0 : -1.0;
  endfunction

  task automatic reset_scenario();
    case (scenario)
      "port_reset": port_reset(reset_port);
      "clock_loss": begin
        #(50us);
        fork
          begin
            clock_loss_event(0, 1'b1, 10.0);
            clock_loss_event(3, 1'b0, 50.0);
            clock_loss_event(0, 1'b0, 100.0);
            clock_loss_event(3, 1'b1, 10.0);
          end
          begin
            clock_loss_at_edge(1, 1'b0, 1, 1);
            clock_loss_at_edge(2, 1'b1, 2, 1);
          end
        join
      end
      default: $fatal(1, "tb_top: unknown scenario %s", scenario);
    endcase
  endtask

  task automatic reset_results(int fd);
    errors += fs_reset_check_pkg::violations;
    $fwrite(fd, "reset_violations %0d\n", fs_reset_check_pkg::violations);

    for (int d = 0; d < DOMAINS; d++)
      if (domain_asserted[d] != domain_commanded[d] + domain_clock_loss[d])
        error($sformatf("domain %0d reset %0d times for %0d commands and %0d clock losses", d, domain_asserted[d],
                        domain_commanded[d], domain_clock_loss[d]));
    $fwrite(fd, "domain_resets");
    foreach (domain_asserted[d]) $fwrite(fd, " %0d", domain_asserted[d]);
    $fwrite(fd, "\n");
    $fwrite(fd, "survivor_checks %0d\npage_checks %0d\n", survivor_checks, page_checks);

    if (scenario == "port_reset") begin
      int p = reset_port;
      if (port_release[p] < 0.0) error($sformatf("port %0d was not reset", p));
      else if (port_preamble[p] < 0.0 || port_preamble[p] - port_release[p] > 8.1)
        error($sformatf("no preamble on port %0d in the first cycle after its reset", p));
      else if (port_frame_start[p] < 0.0 || port_frame_start[p] - port_preamble[p] > 120.0)
        error($sformatf("port %0d did not take the frame that started at its release", p));
      $fwrite(fd, "port_reset_port%0d release_to_preamble_ns %0.1f release_to_frame_start_ns %0.1f release_to_accept_ns %0.1f\n",
              p, port_preamble[p] - port_release[p], port_frame_start[p] - port_release[p],
              port_accept[p] - port_release[p]);
    end

    foreach (clock_events[i]) begin
      string kind = clock_events[i].mid_frame ? "mid-frame" : "idle";
      $fwrite(fd, "clock_loss_%0d port %0d %s stop_us %0.1f up_us %0.1f first_accept_us %0.1f loss_drops %0d\n", i,
              clock_events[i].port, kind, clock_events[i].stop_us, clock_events[i].up_us, clock_events[i].accept_us,
              clock_events[i].loss_drops);
    end
  endtask
