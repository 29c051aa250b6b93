`timescale 1ns / 1fs

module tb_rx_port;

  localparam int  BRIDGE_BYTES = 12288;
  localparam real LIMIT_NS     = 1.0e6;

  // clocks
  logic core_clk = 0, mem_clk = 0, tx_clk90 = 0;

  always #10 core_clk = ~core_clk;
  always #4  mem_clk  = ~mem_clk;
  initial begin
    #2;
    forever #4 tx_clk90 = ~tx_clk90;
  end

  // resets, with the reset controller reduced to its receive port rules
  logic por_n = 0, core_rst_n = 0, host_rst = 0, quiesce = 0;
  logic rx_down, rx_rst_n;

  assign rx_rst_n = !(rx_down || host_rst);

  // phy and port
  wire        rxc, rx_ctl;
  wire [3:0]  rxd;
  logic       rx_valid, rx_ready = 0, rx_first, rx_last;
  logic [31:0] rx_data;
  logic [1:0] rx_count;
  logic       cfg_wr = 0, cfg_rd = 0;
  logic [9:2] cfg_addr = '0;
  logic [31:0] cfg_rdata;
  wire        txc, tx_ctl, mdc, mdio_out, mdio_oe;
  wire [3:0]  txd;

  fs_rgmii_phy #(.PPM(100.0), .DRIFT_PPM(50.0), .DRIFT_PERIOD_US(300.0)) phy (
    .rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl)
  );

  fs_rx_port dut (
    .rx_clk(rxc), .rgmii_rxd(rxd), .rgmii_rx_ctl(rx_ctl),
    .rgmii_txc(txc), .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl), .mdc, .mdio_out, .mdio_oe,
    .core_clk, .mem_clk, .tx_clk90, .por_n, .rx_rst_n, .quiesce, .core_rst_n,
    .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_count,
    .rx_down,
    .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata(32'h0), .cfg_rdata
  );

  // results
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // frames
  typedef byte unsigned bytes_t[$];

  typedef struct {
    bytes_t bytes;
    bit     optional;
  } expected_t;

  expected_t expected[$];
  int        delivered = 0, mismatches = 0, protocol_errors = 0;
  bytes_t    delivered_log[$];

  function automatic logic [31:0] crc32(bytes_t b);
    logic [31:0] c = '1;
    foreach (b[i]) begin
      c ^= {24'h0, b[i]};
      for (int k = 0; k < 8; k++) c = (c >> 1) ^ (c[0] ? 32'hedb88320 : 32'h0);
    end
    return ~c;
  endfunction

  function automatic bytes_t make_frame(int length);
    bytes_t      b;
    logic [31:0] fcs;
    b = '{8'h02, 0, 0, 0, 0, 8'h01, 8'h02, 0, 0, 0, 0, 8'h02, 8'h08, 8'h00};
    while (b.size() < length - 4) b.push_back(8'($urandom));
    fcs = crc32(b);
    for (int i = 0; i < 4; i++) b.push_back(fcs[8*i +: 8]);
    return b;
  endfunction

  function automatic bytes_t strip_fcs(bytes_t b);
    bytes_t r = b;
    repeat (4) void'(r.pop_back());
    return r;
  endfunction

  // expected good by the specification's length and error rules
  function automatic bit is_good(bytes_t b, bit fcs, bit er);
    return !fcs && !er && b.size() >= 64 && b.size() <= 1522;
  endfunction

  task automatic send(bytes_t b, int gap = 12, bit fcs = 0, bit er = 0, bit short_preamble = 0,
                      bit expect_it = 1, bit optional = 0);
    expected_t e;
    phy.send_frame(b, gap, fcs, er, short_preamble);
    if (expect_it && is_good(b, fcs, er)) begin
      e.bytes    = strip_fcs(b);
      e.optional = optional;
      expected.push_back(e);
    end
  endtask

  // core side reader
  int     ready_percent = 100;
  bit     stall = 0;
  bit     open = 0;
  bytes_t current;

  always @(negedge core_clk) rx_ready <= !stall && $urandom_range(99) < ready_percent;

  function automatic void frame_done(bytes_t got);
    delivered++;
    delivered_log.push_back(got);
    while (expected.size() != 0 && expected[0].optional && expected[0].bytes != got)
      void'(expected.pop_front());
    if (expected.size() == 0) begin
      mismatches++;
      $display("FAIL %0t: unexpected frame of %0d bytes", $time, got.size());
    end else if (expected[0].bytes != got) begin
      mismatches++;
      $display("FAIL %0t: frame of %0d bytes, expected %0d", $time, got.size(), expected[0].bytes.size());
      foreach (got[i]) if (i < expected[0].bytes.size() && got[i] != expected[0].bytes[i]) begin
        $display("  first difference at byte %0d: %02x, expected %02x", i, got[i], expected[0].bytes[i]);
        break;
      end
      void'(expected.pop_front());
    end else void'(expected.pop_front());
  endfunction

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) open = 0;
    else if (rx_valid && rx_ready) begin
      if (rx_first) begin
        if (open) protocol_errors++;
        current.delete();
        open = 1;
      end else if (!open) protocol_errors++;
      if (!rx_last && rx_count != 2'd3) protocol_errors++;
      for (int i = 0; i <= (rx_last ? int'(rx_count) : 3); i++) current.push_back(rx_data[8*i +: 8]);
      if (rx_last) begin
        open = 0;
        frame_done(current);
      end
    end

  // register access
  task automatic cfg_read(input logic [9:0] address, output logic [31:0] data);
    @(posedge core_clk);
    #1 cfg_rd = 1;
    cfg_addr = address[9:2];
    @(posedge core_clk);
    #1 cfg_rd = 0;
    data = cfg_rdata;
  endtask

  typedef enum int {
    BYTES, FRAMES, DROPS, STALLED, FCS, ER, RUNT, OVERSIZE, OVERFLOW, CLOCK_LOSS, HOST_RESET, LINK_DOWN,
    NOT_LISTENING
  } counter_e;

  localparam int COUNTERS = 13;
  typedef longint counters_t[COUNTERS];

  task automatic read_counter(input int k, output longint value);
    logic [31:0] low, high;
    cfg_read(10'(12'h100 + 8 * k), low);
    cfg_read(10'(12'h104 + 8 * k), high);
    value = {16'h0, high[15:0], low};
  endtask

  task automatic read_counters(output counters_t c);
    for (int k = 0; k < COUNTERS; k++) read_counter(k, c[k]);
  endtask

  function automatic longint delta(counters_t later, counters_t earlier, counter_e k);
    return later[k] - earlier[k];
  endfunction

  // only the named drop counters may move
  task automatic check_drops(counters_t later, counters_t earlier, longint drops, longint fcs, longint er,
                             longint runt, longint oversize, longint overflow, longint loss,
                             longint reset, input string what, input longint unheard = 0);
    check(delta(later, earlier, DROPS) == drops, $sformatf("%s: drops %0d, expected %0d", what,
          delta(later, earlier, DROPS), drops));
    check(delta(later, earlier, FCS) == fcs && delta(later, earlier, ER) == er &&
          delta(later, earlier, RUNT) == runt && delta(later, earlier, OVERSIZE) == oversize &&
          delta(later, earlier, OVERFLOW) == overflow && delta(later, earlier, CLOCK_LOSS) == loss &&
          delta(later, earlier, HOST_RESET) == reset && delta(later, earlier, NOT_LISTENING) == unheard,
          $sformatf("%s: reasons fcs %0d er %0d runt %0d oversize %0d overflow %0d loss %0d reset %0d unheard %0d",
                    what, delta(later, earlier, FCS), delta(later, earlier, ER), delta(later, earlier, RUNT),
                    delta(later, earlier, OVERSIZE), delta(later, earlier, OVERFLOW),
                    delta(later, earlier, CLOCK_LOSS), delta(later, earlier, HOST_RESET),
                    delta(later, earlier, NOT_LISTENING)));
  endtask

  task automatic drain(input real limit_ns = 200000.0, input string what = "drain");
    real start = $realtime;
    phy.wait_idle();
    while (expected.size() != 0 && $realtime - start < limit_ns) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    check(expected.size() == 0 && mismatches == 0 && protocol_errors == 0,
          $sformatf("%s: %0d frames missing, %0d mismatches, %0d protocol errors", what,
                    expected.size(), mismatches, protocol_errors));
    expected.delete();
    mismatches = 0;
    protocol_errors = 0;
  endtask

  task automatic wait_frame_started(int n);
    while (phy.frames_started < n) @(posedge core_clk);
  endtask

  // scenarios
  task automatic line_rate();
    counters_t earlier, later;
    longint    bytes = 0;
    int        frames = 150;
    read_counters(earlier);
    ready_percent = 75;
    for (int i = 0; i < frames; i++) begin
      bytes_t b = make_frame(i % 3 == 0 ? 64 : i % 3 == 1 ? 1522 : 64 + $urandom_range(1458));
      bytes += b.size() - 4;
      send(b);
    end
    drain(2.0e6, "line rate");
    read_counters(later);
    check(delta(later, earlier, FRAMES) == frames && delta(later, earlier, BYTES) == bytes,
          $sformatf("line rate: frames %0d bytes %0d", delta(later, earlier, FRAMES), delta(later, earlier, BYTES)));
    check(delta(later, earlier, STALLED) > 0, "line rate: stalled cycles counted");
    check_drops(later, earlier, 0, 0, 0, 0, 0, 0, 0, 0, "line rate");
    ready_percent = 100;
  endtask

  task automatic errors_from_file();
    counters_t earlier, later;
    int        logged;
    read_counters(earlier);
    logged = phy.frame_log.size();
    phy.play_file("tests/cases/rx_port_errors/port0.txt");
    for (int i = logged; i < phy.frame_log.size(); i++)
      if (is_good(phy.frame_log[i].bytes, phy.frame_log[i].fcs, phy.frame_log[i].er))
        expected.push_back('{strip_fcs(phy.frame_log[i].bytes), 1'b0});
    drain(200000.0, "error file");
    read_counters(later);
    check_drops(later, earlier, 8, 2, 2, 2, 2, 0, 0, 0, "error file");
  endtask

  task automatic overflow(int length, int frames, int capacity_low, int capacity_high);
    counters_t earlier, later;
    int        first, got;
    bytes_t    sent[$];
    read_counters(earlier);
    stall = 1;
    first = delivered_log.size();
    for (int i = 0; i < frames; i++) begin
      sent.push_back(make_frame(length));
      send(sent[i], 12, 0, 0, 0, 1, 1);
    end
    phy.wait_idle();
    repeat (50) @(posedge core_clk);
    stall = 0;
    repeat (8000) @(posedge core_clk);
    got = delivered_log.size() - first;
    for (int i = 0; i < got; i++)
      if (delivered_log[first + i] != strip_fcs(sent[i])) mismatches++;
    read_counters(later);
    check(got >= capacity_low && got <= capacity_high && mismatches == 0,
          $sformatf("overflow %0d: %0d frames kept, %0d mismatches", length, got, mismatches));
    check((length - 4) * got <= BRIDGE_BYTES, "overflow: no more than the bridge holds");
    check_drops(later, earlier, frames - got, 0, 0, 0, 0, frames - got, 0, 0, $sformatf("overflow %0d", length));
    mismatches = 0;

    // the port keeps going once the reader drains
    for (int i = 0; i < 3; i++) send(make_frame(200));
    drain(100000.0, "after overflow");
  endtask

  task automatic clock_loss(real outage_ns, real stall_ns, int early = 0);
    counters_t   earlier, later;
    real         stopped_at, returned_at;
    logic [31:0] status;
    int          started;
    string       what = $sformatf("clock loss %0.0f us", outage_ns / 1000.0);
    read_counters(earlier);

    // committed frames queued behind a stalled reader
    stall = 1;
    for (int i = 0; i < 5; i++) send(make_frame(1000));
    started = phy.frames_started;
    send(make_frame(1518), 12, 0, 0, 0, 0);
    wait_frame_started(started + 6);
    #3000;
    phy.stop_clock();
    stopped_at = $realtime;

    #2500;
    check(rx_down, $sformatf("%s: port down within 2.5 us", what));
    cfg_read(10'h000, status);
    check(status[1:0] == 2'b00, $sformatf("%s: status %0h while stopped", what, status));

    // committed frames still arrive while the port is held in reset
    #(stopped_at + stall_ns - $realtime);
    stall = 0;
    if (outage_ns - stall_ns > 40000.0) begin
      #40000;
      check(expected.size() == 0 && mismatches == 0,
            $sformatf("%s: %0d committed frames missing during the outage", what, expected.size()));
    end

    #(stopped_at + outage_ns - $realtime);
    phy.start_clock();
    returned_at = $realtime;

    // frames sent before the port is up are never seen by the mac
    for (int i = 0; i < early; i++) phy.send_frame(make_frame(200), 12, 0, 0, 0);
    while (rx_down && $realtime - returned_at < 2.0 * LIMIT_NS) @(posedge core_clk);
    check(!rx_down && $realtime - returned_at < LIMIT_NS,
          $sformatf("%s: up %0.1f us after the clock returned", what, ($realtime - returned_at) / 1000.0));
    $display("%s: port up %0.1f us after the clock returned", what, ($realtime - returned_at) / 1000.0);

    #1000;
    cfg_read(10'h000, status);
    check(status[2:0] == 3'b011, $sformatf("%s: status %0h after recovery", what, status));
    for (int i = 0; i < 3; i++) send(make_frame(300));
    drain(100000.0, what);
    read_counters(later);
    check(delta(later, earlier, FRAMES) == 8 && delta(later, earlier, LINK_DOWN) == 1,
          $sformatf("%s: frames %0d link down %0d", what, delta(later, earlier, FRAMES),
                    delta(later, earlier, LINK_DOWN)));
    check_drops(later, earlier, 1 + early, 0, 0, 0, 0, 0, 1, 0, what, early);
  endtask

  task automatic host_reset();
    counters_t earlier, later;
    int        started;
    read_counters(earlier);
    stall = 1;
    for (int i = 0; i < 4; i++) send(make_frame(800));
    started = phy.frames_started;
    send(make_frame(1518), 12, 0, 0, 0, 0);
    wait_frame_started(started + 5);
    #3000;

    // quiesce, reset, and release while the cut frame is still on the wire
    quiesce = 1;
    #200 host_rst = 1;
    #1000;
    host_rst = 0;
    quiesce  = 0;
    #2000 stall = 0;
    drain(100000.0, "host reset: committed frames");
    for (int i = 0; i < 2; i++) send(make_frame(100));
    drain(100000.0, "host reset: after release");
    read_counters(later);
    check(delta(later, earlier, FRAMES) == 6, $sformatf("host reset: frames %0d", delta(later, earlier, FRAMES)));
    check_drops(later, earlier, 1, 0, 0, 0, 0, 0, 0, 1, "host reset");
  endtask

  // release a port reset five bytes into a preamble; that frame was not
  // seen from an idle line and is counted as not received
  task automatic port_release_in_preamble();
    counters_t earlier, later;
    read_counters(earlier);
    quiesce = 1;
    #200 host_rst = 1;
    #500;
    send(make_frame(400), 12, 0, 0, 0, 0);
    @(posedge rx_ctl);
    #40 host_rst = 0;
    quiesce  = 0;
    send(make_frame(400));
    drain(100000.0, "release in preamble");
    read_counters(later);
    check(delta(later, earlier, FRAMES) == 1, $sformatf("release in preamble: frames %0d",
          delta(later, earlier, FRAMES)));
    check_drops(later, earlier, 1, 0, 0, 0, 0, 0, 0, 0, "release in preamble", 1);
  endtask

  // a frame with a damaged preamble byte is discarded by the mac and counted
  task automatic bad_preamble();
    counters_t earlier, later;
    read_counters(earlier);
    send(make_frame(300));
    phy.send_frame(make_frame(300), 12, 0, 0, 0, 1);
    send(make_frame(300));
    drain(100000.0, "bad preamble");
    read_counters(later);
    check(delta(later, earlier, FRAMES) == 2, $sformatf("bad preamble: frames %0d", delta(later, earlier, FRAMES)));
    check_drops(later, earlier, 1, 0, 0, 0, 0, 0, 0, 0, "bad preamble", 1);
  endtask

  task automatic core_reset();
    logic [31:0] value;
    bit          valid_seen;
    ready_percent = 60;
    for (int i = 0; i < 12; i++) send(make_frame(300 + 50 * i), 12, 0, 0, 0, 1, 1);
    #15000;
    ready_percent = 100;

    // reset in mid-traffic, then a register read and a ready reader in the
    // first cycle after the release
    @(posedge core_clk);
    #1 core_rst_n = 0;
    repeat (5) @(posedge core_clk);
    #1 core_rst_n = 1;
    cfg_rd   = 1;
    cfg_addr = 8'h42;
    @(posedge core_clk);
    valid_seen = rx_valid;
    #1 cfg_rd = 0;
    value = cfg_rdata;
    check(value == 0, $sformatf("core reset: frame counter %0d in the first cycle", value));
    check(!valid_seen, "core reset: no word offered in the first cycle");

    for (int i = 0; i < 4; i++) send(make_frame(700));
    drain(200000.0, "core reset");
    ready_percent = 100;
  endtask

  // Edges inside the port, in rx_clk cycles. RX_DV is sampled at the output
  // of the capture cells on the edge that loads it into the byte register.
  // The sweeps use these to find the edge that each step reached, and the
  // expected count follows from that edge by the rules of the receive port
  // chapter.
  longint rx_cycle = 0;
  longint dv_rise_at = -1, dv_fall_at = -1, logic_release_at = -1, line_release_at = -1;
  longint stop_rise_at = -1, stop_fall_at = -1;
  bit     dv_sampled = 1'b0, first_sample_dv = 1'b0;

  always @(posedge rxc) begin
    rx_cycle++;
    if (dut.line_dv && !dv_sampled) dv_rise_at = rx_cycle;
    if (!dut.line_dv && dv_sampled) dv_fall_at = rx_cycle;
    if (rx_cycle == line_release_at + 1) first_sample_dv = dut.line_dv;
    dv_sampled = dut.line_dv;
  end

  always @(posedge dut.rx_logic_rst_n) logic_release_at = rx_cycle;
  always @(posedge dut.rx_ptr_rst_n) line_release_at = rx_cycle;
  always @(posedge dut.stop) stop_rise_at = rx_cycle;
  always @(negedge dut.stop) stop_fall_at = rx_cycle;

  // one frame queued behind a held line, to be let go on a chosen edge
  task automatic hold_frame(bytes_t b);
    phy.hold_start = 1;
    send(b, 12, 0, 0, 0, 1, 1);
    while (!phy.held()) @(posedge rxc);
  endtask

  task automatic let_go();
    #1 phy.hold_start = 0;
  endtask

  task automatic settle();
    phy.wait_idle();
    repeat (200) @(posedge core_clk);
  endtask

  // every frame sent in a step is delivered or counted as exactly one drop
  task automatic check_once(counters_t later, counters_t earlier, int got, int sent, string what);
    check(delta(later, earlier, FRAMES) == got && got + delta(later, earlier, DROPS) == sent &&
          mismatches == 0 && protocol_errors == 0,
          $sformatf("%s: %0d of %0d frames delivered, %0d counted, %0d drops, %0d mismatches", what, got, sent,
                    delta(later, earlier, FRAMES), delta(later, earlier, DROPS), mismatches));
    expected.delete();
    mismatches = 0;
    protocol_errors = 0;
  endtask

  // a commanded reset whose stop reaches the MAC from six cycles before to
  // six cycles after the first preamble byte
  task automatic quiesce_at_frame_start();
    bit reached [int];
    for (int step = -6; step <= 6; step++) begin
      counters_t earlier, later;
      int        first;
      string     what = $sformatf("quiesce at preamble %0d", step);
      read_counters(earlier);
      first = delivered_log.size();
      hold_frame(make_frame(100));
      @(posedge rxc);
      if (step <= 0) begin
        #1 quiesce = 1;
        repeat (-step) @(posedge rxc);
        let_go();
      end else begin
        let_go();
        repeat (step) @(posedge rxc);
        #1 quiesce = 1;
      end
      #1300 host_rst = 1;
      #320;
      host_rst = 0;
      quiesce  = 0;
      settle();
      read_counters(later);
      reached[int'(dv_rise_at - stop_rise_at)] = 1;
      check_once(later, earlier, delivered_log.size() - first, 1, what);
      check(delta(later, earlier, dv_rise_at >= stop_rise_at ? NOT_LISTENING : HOST_RESET) == 1,
            $sformatf("%s: RX_DV rose %0d cycles after the stop, drops %0d, reset %0d, not received %0d", what,
                      dv_rise_at - stop_rise_at, delta(later, earlier, DROPS), delta(later, earlier, HOST_RESET),
                      delta(later, earlier, NOT_LISTENING)));
    end
    check(reached.exists(-1) && reached.exists(0) && reached.exists(1),
          "quiesce at preamble: the stop did not meet the first preamble byte in its own cycle");
  endtask

  // back-to-back minimum frames through a whole commanded reset, its start
  // moved one rx_clk cycle per step across a frame and its gap
  task automatic frames_through_host_reset();
    int total_sent = 0, total_got = 0;
    for (int step = 0; step < 84; step++) begin
      counters_t earlier, later;
      int        first, started;
      read_counters(earlier);
      first   = delivered_log.size();
      started = phy.frames_started;
      for (int i = 0; i < 8; i++) send(make_frame(64), 12, 0, 0, 0, 1, 1);
      wait_frame_started(started + 2);
      @(posedge rxc);
      repeat (step) @(posedge rxc);
      #1 quiesce = 1;
      #1280 host_rst = 1;
      #320;
      host_rst = 0;
      quiesce  = 0;
      settle();
      read_counters(later);
      total_sent += phy.frames_started - started;
      total_got  += delivered_log.size() - first;
      check_once(later, earlier, delivered_log.size() - first, phy.frames_started - started,
                 $sformatf("host reset %0d cycles into a frame", step));
    end
    $display("frames through host resets: %0d sent, %0d delivered", total_sent, total_got);
  endtask

  // the logic reset released with the first preamble byte four cycles before
  // to four cycles after the first cycle after the release, and the stop
  // falling with the release or one cycle later
  task automatic release_at_frame_start();
    bit reached [int];
    for (int lag = 0; lag <= 1; lag++)
      for (int step = -4; step <= 4; step++) begin
        counters_t earlier, later;
        int        first, offset;
        string     what = $sformatf("release, stop %0d late, preamble at %0d", lag, step);
        read_counters(earlier);
        first = delivered_log.size();
        #1 quiesce = 1;
        #200 host_rst = 1;
        #500;
        hold_frame(make_frame(100));
        for (int edge_index = 0; edge_index <= 9; edge_index++) begin
          @(posedge rxc);
          #1;
          if (edge_index == 4 - step) phy.hold_start = 0;
          if (edge_index == 4)        host_rst = 0;
          if (edge_index == 4 + lag)  quiesce = 0;
        end
        settle();
        read_counters(later);
        offset = int'(dv_rise_at - logic_release_at);
        reached[lag * 100 + offset] = 1;
        check_once(later, earlier, delivered_log.size() - first, 1, what);
        check((delivered_log.size() - first == 1) == (offset >= 1) &&
              delta(later, earlier, DROPS) == delta(later, earlier, NOT_LISTENING),
              $sformatf("%s: preamble %0d cycles after the release, %0d delivered", what, offset,
                        delivered_log.size() - first));
      end
    for (int lag = 0; lag <= 1; lag++)
      check(reached.exists(lag * 100) && reached.exists(lag * 100 + 1),
            $sformatf("release: the first preamble byte did not reach the release edge (stop %0d late)", lag));
  endtask

  // rx_clk stopped right after each edge from the one before the first
  // preamble byte to three after it, and from the one before the first idle
  // byte after the frame to five after it
  task automatic clock_stop_at_edges();
    string byte_name [2] = '{"preamble", "idle"};
    bit    reached [int];
    for (int at_end = 0; at_end <= 1; at_end++)
      for (int step = -1; step <= (at_end ? 5 : 3); step++) begin
        counters_t earlier, later;
        int        first;
        longint    target, stopped_after;
        real       back;
        string     what;
        what = $sformatf("clock stop %0d edges after the first %s byte", step, byte_name[at_end]);
        read_counters(earlier);
        first = delivered_log.size();
        hold_frame(make_frame(100));
        @(posedge rxc);
        let_go();
        // the first preamble byte reaches the byte register two edges after its release
        target = rx_cycle + 2 + (at_end ? 8 + 100 : 0) + step;
        while (rx_cycle < target) @(posedge rxc);
        #1 phy.stop_clock();
        stopped_after = rx_cycle;
        if (at_end) reached[100 + int'(rx_cycle - dv_fall_at)] = 1;
        else        reached[int'(rx_cycle - dv_rise_at)] = 1;
        #3000;
        phy.start_clock();
        back = $realtime;
        while (rx_down && $realtime - back < 1.0e6) @(posedge core_clk);
        settle();
        read_counters(later);
        check_once(later, earlier, delivered_log.size() - first, 1, what);
        check(delta(later, earlier, DROPS) == delta(later, earlier, CLOCK_LOSS) + delta(later, earlier, NOT_LISTENING) &&
              delta(later, earlier, LINK_DOWN) == 1,
              $sformatf("%s: drops %0d, clock loss %0d, down %0d", what, delta(later, earlier, DROPS),
                        delta(later, earlier, CLOCK_LOSS), delta(later, earlier, LINK_DOWN)));
        // a frame is open from the cycle after its first byte enters the byte register
        if (!at_end)
          check(delta(later, earlier, step >= 1 ? CLOCK_LOSS : NOT_LISTENING) == 1,
                $sformatf("%s: counted as the wrong reason", what));
        $display("%s: delivered %0d, clock loss %0d, not received %0d", what, delivered_log.size() - first,
                 delta(later, earlier, CLOCK_LOSS), delta(later, earlier, NOT_LISTENING));
      end
    for (int step = 0; step <= 2; step++)
      check(reached.exists(step), $sformatf("clock stop: no stop %0d edges after the first preamble byte", step));
    for (int step = 0; step <= 4; step++)
      check(reached.exists(100 + step), $sformatf("clock stop: no stop %0d edges after the first idle byte", step));
  endtask

  // a core reset released with a frame on the line, or with one starting
  // near the release. A frame on the line is neither delivered nor counted,
  // and one that starts after the release is received
  task automatic core_reset_at_frame();
    bit reached [int];
    int steps [$] = '{-60, -20, -8, -6, -5, -4, -3, -2, -1, 0, 1, 2, 4};
    foreach (steps[i]) begin
      counters_t zero, later;
      int        first;
      bit        after;
      string     what = $sformatf("core reset, frame let go %0d cycles from the release", steps[i]);
      first   = delivered_log.size();
      foreach (zero[k]) zero[k] = 0;
      hold_frame(make_frame(200));
      @(posedge core_clk);
      #1 core_rst_n = 0;
      repeat (5) @(posedge core_clk);
      if (steps[i] < 0) begin
        @(posedge rxc);
        let_go();
        repeat (-steps[i]) @(posedge rxc);
        #1 core_rst_n = 1;
      end else begin
        @(posedge rxc);
        #1 core_rst_n = 1;
        repeat (steps[i]) @(posedge rxc);
        let_go();
      end
      settle();
      read_counters(later);
      after = !first_sample_dv;
      reached[after] = 1;
      check_once(later, zero, delivered_log.size() - first, after, what);
    end
    check(reached.exists(0) && reached.exists(1), "core reset: the frame did not fall on both sides of the release");
  endtask

  initial begin
    logic [31:0] status;
    #100 por_n = 1;
    #200 core_rst_n = 1;
    #2000;
    cfg_read(10'h000, status);
    check(status[2:0] == 3'b011, $sformatf("status %0h after power-on", status));
    check(txc !== 1'bx && txd == 4'h0 && tx_ctl == 1'b0 && mdc == 1'b0 && mdio_oe == 1'b0,
          "transmit side idle");

    line_rate();
    errors_from_file();
    overflow(1518, 20, 8, 8);
    overflow(64, 250, 200, 204);
    clock_loss(10000.0, 4000.0);
    clock_loss(500000.0, 400000.0);
    clock_loss(20000.0, 10000.0, 3);
    host_reset();
    port_release_in_preamble();
    bad_preamble();
    core_reset();
    quiesce_at_frame_start();
    frames_through_host_reset();
    release_at_frame_start();
    clock_stop_at_edges();
    core_reset_at_frame();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "rx_port unit test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "rx_port unit test timed out");
  end

endmodule
