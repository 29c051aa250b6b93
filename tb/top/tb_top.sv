`timescale 1ns / 1ps

module tb_top;
  import fs_pkg::*;

  // plusargs
  string case_dir, out_dir, scenario;
  longint timeout_us;
  real    quiet_us;
  real    reset_at_us;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "tb_top: +case=<dir> is required");
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "plain";
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 20000;
    if (!$value$plusargs("quiet_us=%f", quiet_us)) quiet_us = 150.0;
    if (!$value$plusargs("reset_at_us=%f", reset_at_us)) reset_at_us = 300.0;
  end

`ifdef TRACE
  initial
    if ($test$plusargs("dump")) begin
      $dumpfile({out_dir, "/tb_top.fst"});
      $dumpvars(0, tb_top);
    end
`endif

  // board
  logic clk25 = 1'b0;
  logic rst_btn_n = 1'b0;

  always #20 clk25 = ~clk25;

  initial #1000 rst_btn_n = 1'b1;

  wire [3:0]  rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl, phy_rst_n, led;
  wire [15:0] rgmii_rxd, rgmii_txd;
  wire        mdc, mdio;

  wire        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire [1:0]  sdram_a_ba;
  wire [11:0] sdram_a_addr;
  wire [3:0]  sdram_a_dqm;
  wire [31:0] sdram_a_dq;
  wire        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0]  sdram_b_ba;
  wire [11:0] sdram_b_addr;
  wire [3:0]  sdram_b_dqm;
  wire [31:0] sdram_b_dq;

  wire        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [7:0]  usb_d;

  pullup (mdio);

  fs_top u_top (
    .clk25, .rst_btn_n,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_rst_n,
    .sdram_a_clk, .sdram_a_cke, .sdram_a_cs_n, .sdram_a_ras_n, .sdram_a_cas_n, .sdram_a_we_n,
    .sdram_a_ba, .sdram_a_addr, .sdram_a_dqm, .sdram_a_dq,
    .sdram_b_clk, .sdram_b_cke, .sdram_b_cs_n, .sdram_b_ras_n, .sdram_b_cas_n, .sdram_b_we_n,
    .sdram_b_ba, .sdram_b_addr, .sdram_b_dqm, .sdram_b_dq,
    .usb_clk, .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .led
  );

  // memories, controller 0 on the a pins
  fs_sdram_model #(.NAME("sdram_a")) u_sdram_a (
    .clk(sdram_a_clk), .cke(sdram_a_cke), .cs_n(sdram_a_cs_n), .ras_n(sdram_a_ras_n),
    .cas_n(sdram_a_cas_n), .we_n(sdram_a_we_n), .ba(sdram_a_ba), .a(sdram_a_addr),
    .dqm(sdram_a_dqm), .dq(sdram_a_dq)
  );

  fs_sdram_model #(.NAME("sdram_b")) u_sdram_b (
    .clk(sdram_b_clk), .cke(sdram_b_cke), .cs_n(sdram_b_cs_n), .ras_n(sdram_b_ras_n),
    .cas_n(sdram_b_cas_n), .we_n(sdram_b_we_n), .ba(sdram_b_ba), .a(sdram_b_addr),
    .dqm(sdram_b_dqm), .dq(sdram_b_dq)
  );

  function automatic logic [7:0] memory_byte(int unsigned addr);
    return (addr[9] ^ addr[12]) ? u_sdram_b.read_global(addr) : u_sdram_a.read_global(addr);
  endfunction

  // host
  fs_usb_host u_usb (
    .usb_clk, .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  // every register access goes through one semaphore, because the scenario
  // threads and the main sequence share the single USB command stream
  semaphore host_lock = new(1);

  task automatic host_write(input logic [15:0] addr, input logic [31:0] value);
    host_lock.get();
    u_usb.reg_write(addr, value);
    host_lock.put();
  endtask

  task automatic host_read(input logic [15:0] addr, output logic [31:0] value);
    host_lock.get();
    u_usb.reg_read(addr, value);
    host_lock.put();
  endtask

  task automatic host_counter(input logic [15:0] addr, output longint value);
    logic [31:0] low, high;
    host_lock.get();
    u_usb.reg_read(addr, low);
    u_usb.reg_read(addr + 16'd4, high);
    host_lock.put();
    value = {16'h0, high[15:0], low};
  endtask

  // host read data against the words that the sdram models gave out since the command was sent,
  // and no write to a block between the reads of its words
  longint host_read_blocks = 0;
  longint host_read_wrong = 0;

  task automatic check_host_read(int unsigned addr, byte unsigned data [], real sent);
    for (int block = 0; block < data.size() / 64; block++) begin
      int unsigned base = addr + 64 * block;
      real         first = -1.0, last = -1.0;
      bit          wrong = 1'b0;
      for (int i = 0; i < 64; i++) begin
        int unsigned byte_addr = base + i;
        real         at;
        at = (byte_addr[9] ^ byte_addr[12]) ? u_sdram_b.read_matching(byte_addr, sent, data[64 * block + i])
                                             : u_sdram_a.read_matching(byte_addr, sent, data[64 * block + i]);
        if (at < 0.0) begin
          if (!wrong)
            error($sformatf("host read of %07h byte %0d gave %02h, memory held %02h and no read since the command gave it",
                            base, i, data[64 * block + i], memory_byte(byte_addr)));
          wrong = 1'b1;
        end else begin
          if (first < 0.0 || at < first) first = at;
          if (at > last) last = at;
        end
      end
      if (!wrong)
        for (int i = 0; i < 64; i += 4) begin
          int unsigned byte_addr = base + i;
          real         written;
          written = (byte_addr[9] ^ byte_addr[12]) ? u_sdram_b.last_write(byte_addr) : u_sdram_a.last_write(byte_addr);
          if (written > first && written < last) begin
            error($sformatf("host read of %07h was written at %0.1f ns between the reads of its words", base, written));
            wrong = 1'b1;
            break;
          end
        end
      host_read_blocks++;
      if (wrong) host_read_wrong++;
    end
  endtask

  // phys
  localparam int  LINK_HOLD_SYMBOLS = 150_000 / 8;
  localparam real PPM [PORTS]   = '{80.0, -60.0, 25.0, -95.0};
  localparam real DRIFT [PORTS] = '{15.0, 20.0, 40.0, 5.0};

  bit         traffic_go = 1'b0;
  bit [3:0]   clock_stop = '0;
  bit [3:0]   link_hold = '0;
  int         frames_queued [PORTS];
  int         frames_ended [PORTS];
  bit [3:0]   phy_busy;
  bit [3:0]   phy_sending;
  real        pin_time [longint];
  real        clock_back [PORTS];
  real        port_up [PORTS];
  real        first_accept_after [PORTS];
  int         waiting_at_stop [PORTS] = '{default: -1};

  for (genvar p = 0; p < PORTS; p++) begin : g_phy
    fs_rgmii_phy #(.PPM(PPM[p]), .DRIFT_PPM(DRIFT[p]), .DRIFT_PERIOD_US(150.0 + 70.0 * p)) u_phy (
      .rxc(rgmii_rxc[p]), .rxd(rgmii_rxd[4 * p +: 4]), .rx_ctl(rgmii_rx_ctl[p])
    );

    initial begin
      wait (traffic_go);
      u_phy.play_file($sformatf("%s/port%0d.txt", case_dir, p));
      frames_queued[p] = u_phy.frame_log.size();
    end

    always @(clock_stop[p])
      if (clock_stop[p]) u_phy.stop_clock();
      else               u_phy.start_clock();

    // idle line ahead of the queued frames, copied from an idle symbol of a
    // later gap because the symbol type is local to the phy model
    always @(posedge link_hold[p]) begin
      int idle = -1;
      for (int k = 0; k < u_phy.symbols.size() && idle < 0; k++)
        if (!u_phy.symbols[k].dv) idle = k;
      if (idle >= 0)
        for (int i = 0; i < LINK_HOLD_SYMBOLS; i++) u_phy.symbols.push_front(u_phy.symbols[idle + i]);
      link_hold[p] = 1'b0;
    end

    // last byte at the pin, by frame index in the port file
    always @(u_phy.frames_sent) begin
      pin_time[longint'(p) << 32 | longint'(u_phy.frames_started - 1)] = $realtime;
      frames_ended[p] = u_phy.frames_sent;
    end

    always @(u_phy.sending) phy_sending[p] = u_phy.sending;

`ifndef NETLIST
    always @(negedge u_top.rx_down[p]) if (clock_back[p] >= 0.0) port_up[p] = $realtime;
`endif

    always #(1us) phy_busy[p] = u_phy.symbols.size() != 0 || u_phy.sending;
  end

  // frame identity for latency, read from the port files
  typedef struct {
    int unsigned seq;
    int          length;
    bit          tcp;
    bit          bad;
  } frame_id_t;

  frame_id_t frame_ids [PORTS][$];
  int        frame_match [PORTS];

  function automatic int hex_value(byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    return c - "A" + 10;
  endfunction

  function automatic int frame_byte(string hex, int i);
    return hex_value(hex[2 * i]) * 16 + hex_value(hex[2 * i + 1]);
  endfunction

  function automatic bit has_flag(string flags, string name);
    string word = "";
    flags = {flags, ","};
    for (int i = 0; i < flags.len(); i++)
      if (flags[i] != ",") word = {word, flags.substr(i, i)};
      else if (word == name) return 1'b1;
      else word = "";
    return 1'b0;
  endfunction

  task automatic read_frame_ids(int p);
    int        fd, gap, count, bytes, ip, ihl, total, tcp, offset;
    string     line, flags, hex;
    frame_id_t id;
    fd = $fopen($sformatf("%s/port%0d.txt", case_dir, p), "r");
    if (fd == 0) $fatal(1, "tb_top: cannot open %s/port%0d.txt", case_dir, p);
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      count = $sscanf(line, "%d %s %s", gap, flags, hex);
      if (count != 3) $fatal(1, "tb_top: port%0d.txt: cannot parse a line", p);
      bytes = hex.len() / 2;
      id = '{seq: 0, length: 0, tcp: 1'b0, bad: 1'b0};
      id.bad = bytes < 64 || bytes > 1522 || has_flag(flags, "fcs") || has_flag(flags, "er") ||
               has_flag(flags, "badpre");
      ip = 14;
      if (bytes > 18 && frame_byte(hex, 12) == 8'h81 && frame_byte(hex, 13) == 8'h00) ip = 18;
      if (bytes >= ip + 24 && frame_byte(hex, ip - 2) == 8'h08 && frame_byte(hex, ip - 1) == 8'h00) begin
        ihl   = (frame_byte(hex, ip) & 15) * 4;
        total = frame_byte(hex, ip + 2) * 256 + frame_byte(hex, ip + 3);
        tcp   = ip + ihl;
        if (frame_byte(hex, ip + 9) == 6 && bytes >= tcp + 20) begin
          offset    = (frame_byte(hex, tcp + 12) >> 4) * 4;
          id.tcp    = 1'b1;
          id.seq    = {8'(frame_byte(hex, tcp + 4)), 8'(frame_byte(hex, tcp + 5)),
                       8'(frame_byte(hex, tcp + 6)), 8'(frame_byte(hex, tcp + 7))};
          id.length = total - ihl - offset;
        end
      end
      frame_ids[p].push_back(id);
    end
    $fclose(fd);
  endtask

  // the file index of the frame behind a steered descriptor
  function automatic int match_frame(int p, int unsigned seq, int length);
    for (int i = frame_match[p]; i < frame_ids[p].size(); i++)
      if (!frame_ids[p][i].bad && frame_ids[p][i].tcp && frame_ids[p][i].seq == seq &&
          frame_ids[p][i].length == length) begin
        frame_match[p] = i + 1;
        return i;
      end
    return -1;
  endfunction

  // monitors
`ifdef NETLIST
  wire core_clk = u_top.\u_core.clk ;
  wire core_rst_n = u_top.\u_core.rst_n ;
`else
  wire core_clk = u_top.u_core.clk;
  wire core_rst_n = u_top.u_core.rst_n;
`endif

  typedef struct {
    longint slot;
    string  text;
  } pending_t;

  int       accept_fd, trace_fd, entries_fd, segments_fd;
  pending_t accept_pending [$];
  pending_t trace_pending [$];
  bit       monitors_on = 1'b0;
  bit       monitors_closed = 1'b0;
  bit       core_was_up = 1'b0;
  longint   cycle_now = -1;
  longint   slot_now = -1;
  int       trace_lines = 0;
  int       entry_lines = 0;
  int       accepted [PORTS];
  int       resets = 0;
  int       errors = 0;
  real      last_activity = 0.0;
  longint   publishes = 0;
  longint   steered = 0;

  task automatic error(string what);
    errors++;
    $display("%t tb_top ERROR %s", $realtime, what);
  endtask

`ifndef NETLIST
`include "tb_timeline.svh"
`include "tb_latency.svh"
`endif

  initial
    foreach (first_accept_after[p]) begin
      first_accept_after[p] = -1.0;
      clock_back[p] = -1.0;
      port_up[p] = -1.0;
    end

  function automatic pending_t pending(longint slot, string text);
    pending_t entry;
    entry.slot = slot;
    entry.text = text;
    return entry;
  endfunction

`include "tb_keys.svh"

  // pool answers trail their descriptor by one slot, so the queue is not in
  // slot order and a cut has to look at every line
  task automatic cut_pending(longint last);
    pending_t kept [$];
    foreach (accept_pending[i]) if (accept_pending[i].slot <= last) kept.push_back(accept_pending[i]);
    accept_pending = kept;
    kept = {};
    foreach (trace_pending[i]) if (trace_pending[i].slot <= last) kept.push_back(trace_pending[i]);
    trace_pending = kept;
  endtask

  // lines of slots that may still be cut by a core reset are held back
  task automatic flush_pending(longint upto);
    while (accept_pending.size() != 0 && accept_pending[0].slot <= upto) begin
      $fwrite(accept_fd, "%s\n", accept_pending[0].text);
      void'(accept_pending.pop_front());
    end
    while (trace_pending.size() != 0 && trace_pending[0].slot <= upto) begin
      $fwrite(trace_fd, "%s\n", trace_pending[0].text);
      trace_lines++;
      void'(trace_pending.pop_front());
    end
  endtask

  function automatic string trace_line(trace_t t);
    return $sformatf("%018h kind=%0d reason=%0d flag=%0d port=%0d flow=%0d ring=%0d page=%0d offset=%0d length=%0d slot=%0d class=%0d",
                     72'(t), t.kind, t.reason, t.flag, t.port, t.flow, t.ring, t.page, t.offset, t.length,
                     t.slot, t.cls);
  endfunction

`ifndef NETLIST
  // a slot is decided in phase 0 of the next slot. its pool answers come in
  // phase 1 and its records from phase 2 to phase 0 of the slot after, so a
  // slot is complete once the phase 0 two slots later has been sampled
  always @(negedge core_clk) begin
    if (monitors_on && !monitors_closed) begin
      if (!core_rst_n) begin
        if (core_was_up) begin
          cut_pending(slot_now - 12);
          flush_pending(64'h7fff_ffff_ffff_ffff);
          $fwrite(accept_fd, "R\n");
          $fwrite(segments_fd, "reset %0d %0d\n", trace_lines, entry_lines);
          latency_core_reset();
          key_core_reset();
          resets++;
        end
        core_was_up = 1'b0;
        cycle_now = -1;
        slot_now = -1;
      end else begin
        logic   [31:0] stamp;
        longint record_slot;
        core_was_up = 1'b1;
        stamp = u_top.u_core.u_engine.mon_accept_stamp;
        cycle_now = longint'(stamp);
        if (u_top.u_core.u_engine.mon_slot_start) slot_now = cycle_now;
        record_slot = u_top.u_core.u_engine.mon_slot_start ? slot_now - 12 : slot_now - 6;

        if (u_top.u_core.trace_valid) begin
          trace_t t;
          t = u_top.u_core.trace;
          trace_pending.push_back(pending(record_slot, trace_line(t)));
          last_activity = $realtime;
          latency_close(t, record_slot);
        end

        if (u_top.u_core.u_engine.mon_pool_valid) begin
          accept_pending.push_back(pending(record_slot, $sformatf("P %0d %0d", u_top.u_core.u_engine.mon_pool_ring,
              u_top.u_core.u_engine.mon_pool_refused ? -1 : int'(u_top.u_core.u_engine.mon_pool_page))));
        end

        ecc_monitor();
        if (u_top.u_core.u_engine.mon_accept_valid) begin
          descriptor_t d;
          int          p, index;
          d = u_top.u_core.u_engine.mon_accept_desc;
          p = int'(u_top.u_core.u_engine.mon_accept_port);
          key_accept(p, d, cycle_now);
          accept_pending.push_back(pending(cycle_now, $sformatf("D %0d %0d %050h", stamp, p, {3'b000, d})));
          last_activity = $realtime;
          accepted[p]++;
          if (first_accept_after[p] < 0.0 && clock_back[p] >= 0.0) first_accept_after[p] = $realtime;
          if (d.cls == CLASS_TCP) begin
            steered++;
            index = match_frame(p, d.seq, int'(d.len));
            latency_accept(p, index, cycle_now);
          end
        end

        if (u_top.u_core.u_engine.mon_slot_start) begin
          flush_pending(slot_now - 18);
          slot_frame.delete(slot_now - 60);
        end
      end
    end
  end

  // ring publication, with the entry and page read from the memory models
  always @(negedge core_clk)
    if (monitors_on && core_rst_n && u_top.u_core.publish_valid) begin
      int unsigned ring, index, page, entry_addr, page_addr;
      logic [127:0] raw;
      ring_entry_t  entry;
      ring  = u_top.u_core.publish_ring;
      index = u_top.u_core.publish_index;
      page  = u_top.u_core.publish_page;
      entry_addr = ring * 16384 + index * 16;
      for (int i = 0; i < 16; i++) raw[8 * i +: 8] = memory_byte(entry_addr + i);
      entry = ring_entry_t'(raw);
      if (entry.page != page)
        error($sformatf("ring %0d entry %0d holds page %0d where page %0d was published", ring, index,
                        entry.page, page));
      $fwrite(entries_fd, "%0d %0d %0d %0d %0d %0d %0d %0d %08x %0d ", ring, index, entry.phase, entry.page,
              entry.length, entry.reason, entry.disc, entry.flow, entry.hash, entry.seq);
      page_addr = 32'h4_0000 + entry.page * 4096;
      for (int i = 0; i < int'(entry.length) && i < 4096; i++) $fwrite(entries_fd, "%02x", memory_byte(page_addr + i));
      $fwrite(entries_fd, "\n");
      entry_lines++;
      publishes++;
      last_activity = $realtime;
      latency_publish(ring, index, page);
    end

`include "tb/top/tb_dma_activity.svh"
`include "tb/top/tb_pool.svh"
`endif

  // close queue overflow
  bit close_overflow = 1'b0;

`ifndef NETLIST
  always @(negedge core_clk)
    if (monitors_on && core_rst_n && u_top.u_core.u_engine.u_close_queue.push &&
        u_top.u_core.u_engine.u_close_queue.stored >= CLOSE_DEPTH && !u_top.u_core.u_engine.u_close_queue.fetch) begin
      if (!close_overflow) error("close queue written while full");
      close_overflow = 1'b1;
    end
`endif

  // configuration from config.txt, kept for the register scenario, over the
  // reset values
  logic [31:0] config_idle, config_rss [16], config_key [10], config_pool [16], config_delay [16];
  bit          config_key_set;

  task automatic apply_config();
    int    fd, count, ring, value, first, pages;
    string line, name;
    logic [31:0] w [16];
    config_idle = '0;
    config_key_set = 1'b0;
    for (int i = 0; i < 16; i++) begin
      config_rss[i]   = i % 2 ? 32'hfedc_ba98 : 32'h7654_3210;
      config_pool[i]  = (32'd1020 << 16) | 32'(1020 * i);
      config_delay[i] = '0;
    end
    fd = $fopen({case_dir, "/config.txt"}, "r");
    if (fd == 0) $fatal(1, "tb_top: cannot open %s/config.txt", case_dir);
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      void'($sscanf(line, "%s", name));
      if (name == "idle_limit") begin
        if ($sscanf(line, "idle_limit %d", value) != 1) $fatal(1, "tb_top: config: %s", line);
        host_write(16'h1000, value);
        config_idle = value;
      end else if (name == "rss") begin
        count = $sscanf(line, "rss %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", w[0], w[1], w[2], w[3],
                        w[4], w[5], w[6], w[7], w[8], w[9], w[10], w[11], w[12], w[13], w[14], w[15]);
        if (count != 16) $fatal(1, "tb_top: config: %s", line);
        for (int i = 0; i < 16; i++) host_write(16'h0800 + 16'(4 * i), w[i]);
        config_rss = w;
      end else if (name == "hash_key") begin
        count = $sscanf(line, "hash_key %h %h %h %h %h %h %h %h %h %h", w[0], w[1], w[2], w[3], w[4], w[5], w[6],
                        w[7], w[8], w[9]);
        if (count != 10) $fatal(1, "tb_top: config: %s", line);
        key_config = $sformatf("%08h %08h %08h %08h %08h %08h %08h %08h %08h %08h", w[0], w[1], w[2], w[3], w[4],
                               w[5], w[6], w[7], w[8], w[9]);
        foreach (key_told[p]) key_told[p] = key_config;
        for (int i = 0; i < 10; i++) host_write(16'h0400 + 16'(4 * i), w[i]);
        for (int i = 0; i < 10; i++) config_key[i] = w[i];
        config_key_set = 1'b1;
      end else if (name == "ring_delay") begin
        if ($sscanf(line, "ring_delay %d %d", ring, value) != 2) $fatal(1, "tb_top: config: %s", line);
        host_write(16'h1c00 + 16'(4 * ring), scenario_delay(value));
        config_delay[ring] = scenario_delay(value);
      end else if (name == "pool") begin
        if ($sscanf(line, "pool %d %d %d", ring, first, pages) != 3) $fatal(1, "tb_top: config: %s", line);
        host_write(16'h1800 + 16'(4 * ring), (pages << 16) | first);
        config_pool[ring] = (pages << 16) | first;
      end else $fatal(1, "tb_top: config: unknown line %s", line);
    end
    $fclose(fd);
  endtask

  // the second dr4 run takes a different consumer delay
  function automatic int scenario_delay(int value);
    return scenario == "dr4_load" ? value * 3 + 17 : value;
  endfunction

  // two-state simulation starts the bridge flops at zero, so the chip model
  // can see a strobe before the first clock edge in reset. only errors after
  // the host's first good access count
  int usb_errors_at_start = 0;

  // the host starts as after any bridge reset: it drops what is queued,
  // sends zero bytes and reads the identity register until it answers
  task automatic resync();
    logic [31:0] value = '0;
    for (int attempt = 0; attempt < 10 && value != 32'h4653_5031; attempt++) begin
      u_usb.flush();
      u_usb.send('{8'h00, 8'h00, 8'h00, 8'h00});
      #(5us);
      u_usb.flush();
      u_usb.reg_read(16'h0000, value);
    end
    if (value != 32'h4653_5031) $fatal(1, "tb_top: identity register reads %08h", value);
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    #(20us);
    host_lock.get();
    resync();
    host_lock.put();
    usb_errors_at_start = u_usb.protocol_errors;
    do begin
      #(2us);
      host_read(16'h0008, value);
    end while (!value[0] || value[14:8] != '0);
    $display("%t tb_top: status %08h", $realtime, value);
    do begin
      #(5us);
      host_read(16'h1004, value);
    end while (value[2:1] != 2'b11);
    $display("%t tb_top: engine ready, %08h", $realtime, value);
  endtask

  // counters
  longint drops [PORTS];
  longint drops_before [PORTS];

  task automatic read_drops(output longint values [PORTS]);
    for (int p = 0; p < PORTS; p++) host_counter(16'h2110 + 16'(p * 16'h400), values[p]);
  endtask

`ifndef NETLIST
  `include "tb/top/tb_counters.svh"
`endif

  // scenarios
  real traffic_start;

  // the start of a frame, or an error once the port has no frame left
  task automatic wait_frame(int p);
    while (!phy_sending[p]) begin
      if (!phy_busy[p]) begin
        error($sformatf("port %0d has no frame left for the event", p));
        return;
      end
      #(20ns);
    end
  endtask

  // a partner whose link went down with the clock sends nothing for 150 us
  // after the clock returns, which covers the port's 100 us recovery.
  task automatic stop_mid_frame(int p, real length_us);
    wait_frame(p);
    #(1us);
    clock_stop[p] = 1'b1;
    waiting_at_stop[p] = frames_ended[p] - accepted[p];
    #(10ns);
    link_hold[p] = 1'b1;
    $display("%t tb_top: port %0d clock stopped for %0.1f us", $realtime, p, length_us);
    #(length_us * 1us);
    clock_stop[p] = 1'b0;
    clock_back[p] = $realtime;
  endtask

  task automatic host_reset(int domain);
    $display("%t tb_top: host reset of domain %0d", $realtime, domain);
    host_write(16'h000c, 32'h1 << domain);
  endtask

  // hold host read load on the memory until stopped
  bit load_on = 1'b0;

  task automatic read_load();
    byte unsigned data [];
    int unsigned  addr = 32'h4_0000;
    while (load_on) begin
      real sent;
      host_lock.get();
      sent = $realtime;
      u_usb.mem_read(26'(addr), 16, data);
      host_lock.put();
      check_host_read(addr, data, sent);
      addr = addr + 16 * 64 >= 32'h400_0000 ? 32'h4_0000 : addr + 16 * 64;
    end
  endtask

  // the access is sent once the domain reset is seen asserted, so that it
  // waits at the domain's port and is taken in the first cycles after the
  // release. the memory domain gets a host memory read, the core a register
  // read
  real release_time = -1.0;
  real access_time = -1.0;
  int  access_domain = -1;

`ifndef NETLIST

  task automatic reset_with_access(int domain, bit early = 1'b0);
    byte unsigned ack [];
    byte unsigned data [];
    real          sent;
    host_lock.get();
    $display("%t tb_top: host reset of domain %0d with an access behind it", $realtime, domain);
    access_domain = domain;
    u_usb.send('{8'h01, 8'h0c, 8'h00, 8'(1 << domain), 8'h00, 8'h00, 8'h00});
    fork
      begin
        if (early)            #(1ns);
        else if (domain == 1) wait (!u_top.mem_rst_n);
        else                  wait (!u_top.core_rst_n);
      end
      begin
        #(20us);
        error($sformatf("domain %0d reset not seen", domain));
      end
    join_any
    disable fork;
    sent = $realtime;
    if (domain == 1) u_usb.send('{8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00});
    else             u_usb.send('{8'h02, 8'h00, 8'h10});
    u_usb.receive(1, ack);
    u_usb.receive(domain == 1 ? 64 : 4, data);
    host_lock.put();
    if (domain == 1) check_host_read(0, data, sent);
    if (ack[0] != 8'h01) error("reset command not acknowledged");
    $display("%t tb_top: access behind the reset of domain %0d completed", $realtime, domain);
  endtask

  always @(posedge u_top.core_rst_n) if (access_domain == 0) release_time = $realtime;
  always @(posedge u_top.mem_rst_n) if (access_domain == 1) release_time = $realtime;
  always @(posedge u_top.usb_rst_n) if (access_domain == 2) release_time = $realtime;

  always @(posedge usb_clk)
    if (access_domain == 2 && release_time >= 0.0 && access_time < 0.0 && !usb_rd_n) access_time = $realtime;

  always @(posedge core_clk)
    if (access_domain < 2 && release_time >= 0.0 && access_time < 0.0 &&
        (access_domain == 0 ? u_top.u_core.reg_req_valid && u_top.u_core.reg_req_ready :
                              u_top.rd_cmd_valid[1] && u_top.rd_cmd_ready[1]))
      access_time = $realtime;

`include "tb_rate.svh"
`include "tb_resets.svh"
`include "tb_bench.svh"
`include "tb_ecc.svh"
`include "tb_registers.svh"
`include "tb_reset_read.svh"

  task automatic run_scenario();
`ifdef RX_NETLIST
    // plain cases only with the receive ports as synthesized. the other
    // scenarios inline into one coroutine that takes gcc about eight minutes
    // at -O2, against under one minute for the rest of the build
    if (scenario != "plain") $fatal(1, "tb_top: scenario %s needs the rtl receive ports", scenario);
`else
    case (scenario)
      "plain", "dr4_base", "bench": ;
      "rate", "rate_hostread", "dr4_stall": rate_scenario();
      "ecc": ecc_scenario();
      "registers": registers_scenario();
      "core_reset_read": reset_read_scenario();
      "dr4_load": begin
        load_on = 1'b1;
        fork read_load(); join_none
      end
      "dr1_rx_reset": begin
        // a memory outage holds the core, so committed frames queue in the bridge
        #(150us);
        host_reset(1);
        #(40us);
        stop_mid_frame(0, 20.0);
        #(300us);
        host_reset(1);
        #(40us);
        wait_frame(0);
        #(2us);
        host_reset(3);
      end
      "dr2_clock_loss": begin
        #(100us);
        stop_mid_frame(1, 10.0);
        #(50us);
        stop_mid_frame(2, 500.0);
      end
      "dr9_memory": begin
        #(reset_at_us * 1us);
        reset_with_access(1);
      end
      "dr9_usb": begin
        // the write that resets the bridge may go unanswered, and the read
        // sent while the reset is asserted must be answered after it
        #(reset_at_us * 1us);
        host_lock.get();
        $display("%t tb_top: host reset of domain 2 with a read behind it", $realtime);
        access_domain = 2;
        u_usb.send('{8'h01, 8'h0c, 8'h00, 8'h04, 8'h00, 8'h00, 8'h00});
        wait (!u_top.usb_rst_n);
        u_usb.send('{8'h02, 8'h00, 8'h00});
        #(10us);
        if (u_usb.from_fpga.size() < 4 || u_usb.from_fpga[$] != 8'h46 || u_usb.from_fpga[$-1] != 8'h53 ||
            u_usb.from_fpga[$-2] != 8'h50 || u_usb.from_fpga[$-3] != 8'h31)
          error($sformatf("no identity after the usb reset, %0d bytes came back", u_usb.from_fpga.size()));
        resync();
        host_lock.put();
      end
      "dr9_memory_early": begin
        // the read reaches the fabric during the quiesce phase, before the reset
        #(reset_at_us * 1us);
        reset_with_access(1, 1'b1);
      end
      "mdio": mdio_scenario();
      "key_write": key_write_scenario();
      "dr9_core": begin
        #(reset_at_us * 1us);
        read_drops(drops_before);
        reset_with_access(0);
        apply_config();
        wait_ready();
      end
      "trace_wrap", "trace_captures", "trace_edges": trace_run();
      default: reset_scenario();
    endcase
`endif
  endtask

  `include "tb_trace.svh"
`else
`include "tb/netlist/tb_netlist.svh"
`endif
`ifdef TRACE_ALL
`include "tb/netlist/tb_trace_all.svh"
`endif
`ifdef PIN_RECORD
`include "tb/fourstate/pin_record.svh"
`endif

  // percentile of the measured latencies
  function automatic real percentile(real values [$], real fraction);
    real sorted [$];
    int  index;
    if (values.size() == 0) return 0.0;
    sorted = values;
    sorted.sort();
    index = int'($ceil(fraction * sorted.size())) - 1;
    if (index < 0) index = 0;
    return sorted[index];
  endfunction

  function automatic bit traffic_done();
    for (int p = 0; p < PORTS; p++)
      if (phy_busy[p] || clock_stop[p]) return 1'b0;
    return 1'b1;
  endfunction

  `include "tb/top/tb_mdio.svh"
`ifndef NETLIST
  `include "tb/top/tb_mdio_checks.svh"
`endif

  // main sequence
  int results_fd;
  bit scenario_done = 1'b0;

  initial begin
    longint end_stamp;
    logic [31:0] status;
    #1;
    accept_fd   = $fopen({out_dir, "/accept.txt"}, "w");
    trace_fd    = $fopen({out_dir, "/trace.txt"}, "w");
    entries_fd  = $fopen({out_dir, "/entries.txt"}, "w");
    segments_fd = $fopen({out_dir, "/segments.txt"}, "w");
    latency_fd  = $fopen({out_dir, "/latency.txt"}, "w");
    results_fd  = $fopen({out_dir, "/results.txt"}, "w");
    if (accept_fd == 0 || trace_fd == 0 || entries_fd == 0 || segments_fd == 0 || latency_fd == 0 ||
        results_fd == 0)
      $fatal(1, "tb_top: cannot write to %s", out_dir);
    $fwrite(accept_fd, "# accept log of %s, scenario %s\n", case_dir, scenario);
    for (int p = 0; p < PORTS; p++) read_frame_ids(p);
    foreach (drops_before[p]) drops_before[p] = 0;

    monitors_on = 1'b1;
    wait_ready();
`ifndef NETLIST
    if (scenario == "bench") bench_idle_reads();
`endif
    apply_config();
`ifndef NETLIST
    if (scenario == "bench") bench_pools_ready();
`endif
    $display("%t tb_top: configured, traffic starts", $realtime);
    trace_setup();
`ifdef TRACE_ALL
    trace_capture_all();
`endif
    traffic_start = $realtime;
    traffic_go = 1'b1;
    fork
      begin
        run_scenario();
        scenario_done = 1'b1;
      end
    join_none

    // end of traffic, then a quiet period with no decision and no entry
    #(10us);
    wait (scenario_done);
    while (!traffic_done() || $realtime - last_activity < quiet_us * 1us) #(5us);
    load_on = 1'b0;

`ifdef NETLIST
    monitors_closed = 1'b1;
    netlist_entries();
`else
    // the last slot whose records are all out
    @(negedge core_clk);
    while (!u_top.u_core.u_engine.mon_slot_start) @(negedge core_clk);
    end_stamp = slot_now;
    repeat (14) @(negedge core_clk);
    foreach (accept_pending[i])
      if (accept_pending[i].slot > end_stamp) error("descriptor accepted after the end of the run");
    cut_pending(end_stamp);
    flush_pending(64'h7fff_ffff_ffff_ffff);
    monitors_closed = 1'b1;
    $fwrite(accept_fd, "E %0d\n", end_stamp);
`endif

    #(20us);
    mdio_smoke();
    read_drops(drops);
    host_read(16'h0008, status);
    read_counters();
`ifndef NETLIST
    if (scenario == "bench") bench_traffic_reads();
`endif
    mdio_finish();

    $fwrite(results_fd, "case %s\nscenario %s\n", case_dir, scenario);
    $fwrite(results_fd, "sim_time_us %0.1f\ntraffic_start_us %0.1f\n", $realtime / 1000.0, traffic_start / 1000.0);
    for (int p = 0; p < PORTS; p++) begin
      $fwrite(results_fd, "frames_port%0d %0d\n", p, frames_queued[p]);
      $fwrite(results_fd, "frames_ended_port%0d %0d\n", p, frames_ended[p]);
`ifndef NETLIST
      $fwrite(results_fd, "accepted_port%0d %0d\n", p, accepted[p]);
`endif
      $fwrite(results_fd, "drops_port%0d %0d\n", p, drops[p] + drops_before[p]);
      if (clock_back[p] >= 0.0) begin
        $fwrite(results_fd, "frames_waiting_at_stop_port%0d %0d\n", p, waiting_at_stop[p]);
        $fwrite(results_fd, "port_up_us_port%0d %0.1f\n", p,
                port_up[p] < 0.0 ? -1.0 : (port_up[p] - clock_back[p]) / 1000.0);
        $fwrite(results_fd, "first_accept_us_port%0d %0.1f\n", p,
                first_accept_after[p] < 0.0 ? -1.0 : (first_accept_after[p] - clock_back[p]) / 1000.0);
      end
    end
`ifdef NETLIST
    $fwrite(results_fd, "published %0d\n", publishes);
`else
    $fwrite(results_fd, "steered %0d\npublished %0d\ncore_resets %0d\n", steered, publishes, resets);
`endif
    $fwrite(results_fd, "rx_down %0h\nepochs %0h\n", status[27:24], status[19:16]);
    if (release_time >= 0.0)
      $fwrite(results_fd, "access_after_reset_ns %0.1f\n", access_time < 0.0 ? -1.0 : access_time - release_time);
    latency_results(results_fd);
    u_sdram_a.check_refresh_window();
    u_sdram_b.check_refresh_window();
    $fwrite(results_fd, "sdram_errors %0d %0d\n", u_sdram_a.errors, u_sdram_b.errors);
    $fwrite(results_fd, "usb_protocol_errors %0d\n", u_usb.protocol_errors - usb_errors_at_start);
`ifndef NETLIST
    $fwrite(results_fd, "close_overflow %0d\n", close_overflow);
    pool_results(results_fd);
    if (scenario == "registers") $fwrite(results_fd, "register_checks %0d\n", register_checks);
    if (scenario == "core_reset_read") reset_read_results(results_fd);
`endif
    $fwrite(results_fd, "host_read_blocks %0d\nhost_read_wrong %0d\n", host_read_blocks, host_read_wrong);
    reset_results(results_fd);
    key_results(results_fd);
    $fwrite(results_fd, "tb_errors %0d\n", errors);
    $fwrite(results_fd, "end normal\n");
    $fclose(accept_fd);
    $fclose(trace_fd);
    $fclose(entries_fd);
    $fclose(segments_fd);
    $fclose(latency_fd);
    $fclose(results_fd);
    $display("%t tb_top: done, %0d published, %0d errors", $realtime, publishes, errors);
    $finish;
  end

  // time-out
  initial begin
    #1;
    #(real'(timeout_us) * 1us);
    $display("%t tb_top ERROR time-out after %0d us", $realtime, timeout_us);
    $fatal(1, "tb_top: time-out");
  end

  // progress
  initial
    forever begin
      #(100us);
      $display("%t tb_top: %0d %0d %0d %0d accepted, %0d published", $realtime, accepted[0], accepted[1],
               accepted[2], accepted[3], publishes);
    end

endmodule
