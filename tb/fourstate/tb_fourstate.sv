`timescale 1ns / 1ps

module tb_fourstate;

  // board
  logic        clk25 = 1'b0;
  logic        rst_btn_n = 1'b0;
  logic [3:0]  rgmii_rxc = '0, rgmii_rx_ctl = '0;
  logic [15:0] rgmii_rxd = '0;
  logic        usb_clk = 1'b0, usb_rxf_n = 1'b1, usb_txe_n = 1'b1;

  wire [3:0]   rgmii_txc, rgmii_tx_ctl, phy_rst_n, led;
  wire [15:0]  rgmii_txd;
  wire         mdc, mdio;
  wire         sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire [1:0]   sdram_a_ba;
  wire [11:0]  sdram_a_addr;
  wire [3:0]   sdram_a_dqm;
  wire [31:0]  sdram_a_dq;
  wire         sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0]   sdram_b_ba;
  wire [11:0]  sdram_b_addr;
  wire [3:0]   sdram_b_dqm;
  wire [31:0]  sdram_b_dq;
  wire         usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [7:0]   usb_d;

  // lock and the four clocks of the pll, as recorded
  logic [4:0]  pll_outputs = '0;

  // the model sides of the shared lines, as recorded
  logic        a_drive = 1'b0, b_drive = 1'b0, m_drive = 1'b0, m_value = 1'b1;
  logic [31:0] a_word = '0, b_word = '0;

  assign sdram_a_dq = a_drive ? a_word : 32'hz;
  assign sdram_b_dq = b_drive ? b_word : 32'hz;
  assign mdio       = m_drive ? m_value : 1'bz;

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

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic bit has_x(input logic [31:0] value);
    for (int i = 0; i < 32; i++)
      if (value[i] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  // unknown values after every reset has ended
  int     unknown_samples = 0;
  bit     checking = 1'b0;
  longint check_start = -1;
  longint end_time = -1;
  longint last_scan = -1;

`include "watch.svh"

  // per signal: first and last scan that found it unknown, and its value then
  longint first_unknown [WATCH_CHECKS];
  longint last_unknown [WATCH_CHECKS];
  string  unknown_name [WATCH_CHECKS];
  string  unknown_value [WATCH_CHECKS];

  initial
    for (int i = 0; i < WATCH_CHECKS; i++) first_unknown[i] = -1;

  task automatic note_unknown(int index, string name, string value);
    if (first_unknown[index] < 0) begin
      first_unknown[index] = now_ps();
      unknown_name[index]  = name;
      unknown_value[index] = value;
      $display("%t tb_fourstate: UNKNOWN %s = %s", $realtime, name, value);
    end
    last_unknown[index] = now_ps();
  endtask

  initial begin
    wait (u_top.\core_rst_n === 1'b1 && u_top.\mem_rst_n === 1'b1 && u_top.\usb_rst_n === 1'b1 &&
          u_top.\rx_rst_n === 4'hf);
    check_start = now_ps();
    checking = 1'b1;
    $display("%t tb_fourstate: every reset has ended, checking starts", $realtime);
  end

  // sampled every nanosecond, and again 1 ps later so that a value caught
  // within its time step is not taken for an unknown one. Each signal is
  // looked at once a microsecond while anything is unknown
  function automatic bit any_unknown();
    return $isunknown(watch_controls) || $isunknown(watch_outputs) || has_x(sdram_a_dq) || has_x(sdram_b_dq) ||
           has_x({24'h0, usb_d}) || has_x({31'h0, mdio});
  endfunction

  initial begin
    #0.3;
    forever begin
      #1;
      if (checking && any_unknown()) begin
        #0.001;
        if (any_unknown()) begin
          if (last_scan < 0 || now_ps() - last_scan >= 1000000) begin
            scan_unknown();
            last_scan = now_ps();
          end
          unknown_samples++;
        end
      end
    end
  end

  initial
    forever begin
      #100000;
      $display("%t tb_fourstate: %0d samples with unknown values", $realtime, unknown_samples);
      $fflush();
    end

  // replay of the recorded pins
  string  inputs_path, outputs0_path, outputs1_path;
  int     mismatches = 0;
  int     compared [2] = '{0, 0};

  initial begin
    int          fd, stream, count;
    longint      time_ps, at;
    logic [63:0] value;
    if (!$value$plusargs("inputs=%s", inputs_path)) $fatal(1, "tb_fourstate: +inputs=<file> is required");
    fd = $fopen(inputs_path, "r");
    if (fd == 0) $fatal(1, "tb_fourstate: cannot open %s", inputs_path);
    at = 0;
    forever begin
      count = $fscanf(fd, "%d %d %h\n", time_ps, stream, value);
      if (count != 3) $fatal(1, "tb_fourstate: %s: cannot parse a line after %0d ps", inputs_path, at);
      if (time_ps > at) begin
        #((time_ps - at) / 1000.0);
        at = time_ps;
      end
      case (stream)
        0: clk25 = value[0];
        1: rst_btn_n = value[0];
        2, 3, 4, 5: {rgmii_rxc[stream - 2], rgmii_rx_ctl[stream - 2], rgmii_rxd[4 * (stream - 2) +: 4]} = value[5:0];
        6: {a_drive, a_word} = value[32:0];
        7: {b_drive, b_word} = value[32:0];
        8: usb_clk = value[0];
        9: usb_txe_n = value[0];
        10: ;  // the host side of usb_d is answered from the host bytes
        11: {m_drive, m_value} = value[1:0];
        14: pll_outputs = value[4:0];
        15: begin
          end_time = time_ps;
          finish();
        end
        default: $fatal(1, "tb_fourstate: unknown stream %0d", stream);
      endcase
    end
  end

  // the host's side of the FIFO answers the design as the chip model does,
  // because a clock crossing of the bridge can resolve a cycle apart in the
  // two simulators and a replayed handshake would then no longer fit. Each
  // byte that the recorded run took becomes available when the host's queue
  // last filled before it was taken. An empty queue drives zero, as the
  // two-state run saw. Bytes that the design writes must be those that the
  // recorded host took, in order, at whatever time
  localparam int HOST_BYTES = 1 << 16;

  longint      host_available [HOST_BYTES];
  logic [7:0]  host_byte [HOST_BYTES];
  int          host_count = 0;
  int          host_head = 0;
  logic        host_empty = 1'b1;
  logic [7:0]  host_front = '0;

  assign usb_d = !usb_oe_n ? host_front : 8'hz;

  initial begin
    string       path;
    int          fd;
    longint      at;
    logic [7:0]  data;
    if (!$value$plusargs("host=%s", path)) $fatal(1, "tb_fourstate: +host=<file> is required");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_fourstate: cannot open %s", path);
    while ($fscanf(fd, "%d %h\n", at, data) == 2) begin
      if (host_count == HOST_BYTES) $fatal(1, "tb_fourstate: more than %0d host bytes", HOST_BYTES);
      host_available[host_count] = at;
      host_byte[host_count] = data;
      host_count++;
    end
    $fclose(fd);
  end

  task automatic host_look();
    host_empty = host_head >= host_count || host_available[host_head] > now_ps();
    host_front = host_head < host_count ? host_byte[host_head] : 8'h00;
  endtask

  // bytes that the recorded host took from the design
  localparam longint HOST_SLACK_PS = 1000000;

  longint      received_at [HOST_BYTES];
  logic [7:0]  received_byte [HOST_BYTES];
  int          received_count = 0;
  int          received_next = 0;
  int          host_errors = 0;

  initial begin
    string       path;
    int          fd;
    longint      at;
    logic [7:0]  data;
    if (!$value$plusargs("received=%s", path)) $fatal(1, "tb_fourstate: +received=<file> is required");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_fourstate: cannot open %s", path);
    while ($fscanf(fd, "%d %h\n", at, data) == 2) begin
      if (received_count == HOST_BYTES) $fatal(1, "tb_fourstate: more than %0d received bytes", HOST_BYTES);
      received_at[received_count] = at;
      received_byte[received_count] = data;
      received_count++;
    end
    $fclose(fd);
  end

  task automatic host_receive(logic [7:0] data);
    if (mismatches != 0) return;
    if (received_next >= received_count) begin
      $display("%t tb_fourstate: MISMATCH the design wrote byte %h to the host after the %0d bytes of the recorded run",
               $realtime, data, received_count);
      mismatches++;
    end else if (data !== received_byte[received_next]) begin
      $display("%t tb_fourstate: MISMATCH the design wrote byte %0d to the host as %h, the recorded run had %h at %0d ps",
               $realtime, received_next, data, received_byte[received_next], received_at[received_next]);
      mismatches++;
    end
    received_next++;
  endtask

  always @(negedge usb_clk) host_look();

  always @(posedge usb_clk) begin
    bit take;
    take = !usb_rd_n && !usb_rxf_n && !host_empty;
    if (checking && (!usb_rd_n && usb_oe_n || !usb_wr_n && !usb_oe_n)) host_errors++;
    if (!usb_wr_n && !usb_txe_n) host_receive(usb_d);
    #1;
    if (take) host_head++;
    host_look();
    usb_rxf_n <= host_empty;
  end

  // outputs against the recorded run, one value per time step, from the time
  // checking starts. Every value must follow in the recorded order. A change
  // more than SKEW_PS away from its recorded time counts as shifted, which
  // happens where a clock-domain crossing resolves a cycle apart in the two
  // simulators. A different value means that the replay no longer fits the
  // design, so only the first is reported
  logic [63:0] outputs [2];
  assign outputs[0] = 64'({sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n, sdram_a_ba,
                           sdram_a_addr, sdram_a_dqm, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n,
                           sdram_b_we_n, sdram_b_ba, sdram_b_addr, sdram_b_dqm, usb_siwu_n, mdc, phy_rst_n});
  assign outputs[1] = 64'({rgmii_tx_ctl, rgmii_txd, led});

  // the pll model rounds its edges to the picosecond in either simulator
  localparam longint SKEW_PS = 5;

  longint      worst_shift = 0;
  int          shifted = 0;
  int          expected_fd [2];
  longint      pending_time [2] = '{-1, -1};
  logic [63:0] pending_value [2];

  // the last value of each side, so that a time step that ends on the value
  // it started with counts as no change on either side. Changes within
  // SKEW_PS before checking starts are compared too, because the resets of
  // the two runs can end a picosecond apart
  logic [63:0] settled [2];
  logic [63:0] recorded_last [2];

  function automatic bit recorded_change(int index, longint want_time, logic [63:0] want);
    bit change;
    change = want_time >= check_start - SKEW_PS && want !== recorded_last[index];
    recorded_last[index] = want;
    return change;
  endfunction

  task automatic commit(int index, longint time_ps, logic [63:0] value);
    longint      want_time, shift;
    logic [63:0] want;
    int          stream;
    if (mismatches != 0) return;
    if (check_start < 0 || time_ps < check_start - SKEW_PS || value === settled[index]) begin
      settled[index] = value;
      return;
    end
    settled[index] = value;
    do begin
      if ($fscanf(expected_fd[index], "%d %d %h\n", want_time, stream, want) != 3) begin
        $display("%t tb_fourstate: MISMATCH stream %0d changed at %0d ps to %h after the recorded run ended",
                 $realtime, 12 + index, time_ps, value);
        mismatches++;
        return;
      end
    end while (!recorded_change(index, want_time, want));
    compared[index]++;
    if (want !== value) begin
      $display("%t tb_fourstate: MISMATCH stream %0d at %0d ps is %h, the recorded run has %h at %0d ps",
               $realtime, 12 + index, time_ps, value, want, want_time);
      mismatches++;
      return;
    end
    shift = time_ps > want_time ? time_ps - want_time : want_time - time_ps;
    if (shift > SKEW_PS) begin
      if (shifted == 0)
        $display("%t tb_fourstate: stream %0d first shifted at %0d ps, recorded at %0d ps", $realtime, 12 + index,
                 time_ps, want_time);
      shifted++;
    end
    if (shift > worst_shift) worst_shift = shift;
  endtask

  initial begin
    if (!$value$plusargs("outputs0=%s", outputs0_path)) $fatal(1, "tb_fourstate: +outputs0=<file> is required");
    if (!$value$plusargs("outputs1=%s", outputs1_path)) $fatal(1, "tb_fourstate: +outputs1=<file> is required");
    expected_fd[0] = $fopen(outputs0_path, "r");
    expected_fd[1] = $fopen(outputs1_path, "r");
    if (expected_fd[0] == 0 || expected_fd[1] == 0) $fatal(1, "tb_fourstate: cannot open the recorded outputs");
  end

  for (genvar i = 0; i < 2; i++) begin : g_compare
    always @(outputs[i]) begin
      if (pending_time[i] >= 0 && pending_time[i] != now_ps()) commit(i, pending_time[i], pending_value[i]);
      pending_time[i]  = now_ps();
      pending_value[i] = outputs[i];
    end
  end

  // a recorded change that a shifted design has not yet made when the replay
  // ends is left out
  task automatic finish();
    longint      want_time;
    logic [63:0] want;
    int          stream;
    for (int i = 0; i < 2; i++) begin
      if (pending_time[i] >= 0 && pending_time[i] < end_time) commit(i, pending_time[i], pending_value[i]);
      while (mismatches == 0 && $fscanf(expected_fd[i], "%d %d %h\n", want_time, stream, want) == 3)
        if (recorded_change(i, want_time, want) && want_time < end_time - worst_shift - SKEW_PS) begin
          $display("%t tb_fourstate: MISMATCH stream %0d has a recorded change to %h at %0d ps that did not happen",
                   $realtime, 12 + i, want, want_time);
          mismatches++;
        end
    end
    // the host's exchange, up to the slack that a shifted bridge may still owe
    if (mismatches == 0 && received_next < received_count &&
        received_at[received_next] < end_time - HOST_SLACK_PS) begin
      $display("%t tb_fourstate: MISMATCH the design wrote %0d of the %0d bytes that the recorded host took by %0d ps",
               $realtime, received_next, received_count, end_time - HOST_SLACK_PS);
      mismatches++;
    end
    if (mismatches == 0 && host_head < host_count && host_available[host_head] < end_time - HOST_SLACK_PS) begin
      $display("%t tb_fourstate: MISMATCH the design took %0d of the %0d host bytes, byte %0d waiting from %0d ps",
               $realtime, host_head, host_count, host_head, host_available[host_head]);
      mismatches++;
    end
    if (host_errors != 0) $display("tb_fourstate: %0d USB strobe errors", host_errors);
    for (int i = 0; i < WATCH_CHECKS; i++)
      if (first_unknown[i] >= 0)
        $display("tb_fourstate: unknown from %0.3f to %0.3f us: %s (first %s)", first_unknown[i] / 1.0e6,
                 last_unknown[i] / 1.0e6, unknown_name[i], unknown_value[i]);
    if (check_start < 0) $display("tb_fourstate: FAIL the resets never ended");
    else if (unknown_samples != 0 || mismatches != 0 || host_errors != 0)
      $display("tb_fourstate: FAIL %0d samples with unknown values, %0d output differences, %0d USB strobe errors, from %0.1f to %0.1f us, %0d output changes shifted by up to %0d ps",
               unknown_samples, mismatches, host_errors, check_start / 1.0e6, end_time / 1.0e6, shifted, worst_shift);
    else
      $display("tb_fourstate: PASS %0d control signals (%0d bits) and every pin known from %0.1f to %0.1f us, %0d output changes in the recorded order, %0d of them shifted by up to %0d ps, %0d and %0d bytes to and from the host",
               WATCH_SIGNALS, WATCH_BITS, check_start / 1.0e6, end_time / 1.0e6, compared[0] + compared[1],
               shifted, worst_shift, host_head, received_next);
    $finish;
  endtask

endmodule
