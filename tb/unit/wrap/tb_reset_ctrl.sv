`timescale 1ns / 1ps

module tb_reset_ctrl;

  logic       core_clk = 0, mem_clk = 0, usb_clk = 0;
  logic [3:0] rx_clk = '0;
  logic [3:0] rx_run = '1;
  logic       rst_btn_n = 0, pll_locked = 0;
  logic [6:0] reset_cmd = '0;
  logic [3:0] rx_down = '0;
  logic       por_n;
  logic [6:0] reset_busy;
  logic [1:0] core_epoch, mem_epoch;
  logic       core_rst_n, core_quiesce, mem_rst_n, mem_por_n, mem_quiesce;
  logic       usb_rst_n, usb_por_n, usb_quiesce;
  logic [3:0] rx_rst_n, rx_por_n, rx_quiesce;
  int         errors = 0;

  fs_reset_ctrl dut (.*);

  always #10 core_clk = ~core_clk;
  always #4  mem_clk  = ~mem_clk;
  always #8.33 usb_clk = ~usb_clk;
  for (genvar p = 0; p < 4; p++) begin : g_rx
    always #(4.0 + 0.01 * p) if (rx_run[p]) rx_clk[p] = ~rx_clk[p];
  end

  task automatic check(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  function automatic logic [6:0] all_rst_n();
    return {rx_rst_n, usb_rst_n, mem_rst_n, core_rst_n};
  endfunction

  function automatic logic [6:0] all_quiesce();
    return {rx_quiesce, usb_quiesce, mem_quiesce, core_quiesce};
  endfunction

  task automatic command(int domain);
    @(posedge core_clk);
    reset_cmd[domain] <= 1'b1;
    @(posedge core_clk);
    reset_cmd[domain] <= 1'b0;
  endtask

  // a commanded reset: quiesce first, then reset, then both released,
  // with no other domain touched
  task automatic commanded(int domain, logic domain_clk_probe);
    logic [6:0] others;
    time        quiesce_at, reset_at, release_at;
    logic [1:0] core_before, mem_before;
    core_before = core_epoch;
    mem_before  = mem_epoch;
    others = ~(7'b1 << domain);
    quiesce_at = 0;
    reset_at = 0;
    release_at = 0;
    command(domain);
    fork
      begin
        wait (all_quiesce()[domain]);
        quiesce_at = $time;
        wait (!all_rst_n()[domain]);
        reset_at = $time;
        check(all_quiesce()[domain], "quiesce held through reset");
        wait (all_rst_n()[domain]);
        release_at = $time;
      end
      begin
        repeat (200) @(posedge core_clk);
      end
    join_any
    disable fork;
    check(quiesce_at != 0 && reset_at != 0 && release_at != 0, $sformatf("domain %0d sequence completed", domain));
    check(reset_at - quiesce_at >= 200, $sformatf("domain %0d quiesce leads reset by %0t", domain, reset_at - quiesce_at));
    check(release_at - reset_at >= 200, $sformatf("domain %0d reset held %0t", domain, release_at - reset_at));
    repeat (10) @(posedge core_clk);
    check(!all_quiesce()[domain], "quiesce released");
    check(reset_busy == 0, "busy cleared");
    check(por_n, "controller not reset");
    check(core_epoch == core_before + (domain == 0), "core epoch");
    check(mem_epoch == mem_before + (domain == 1), "memory epoch");
  endtask

  // other domains never reset during a command
  logic [6:0] watch = '0;
  always @(all_rst_n())
    for (int d = 0; d < 7; d++)
      if (watch[d] && !all_rst_n()[d]) check(0, $sformatf("domain %0d reset unexpectedly", d));

  initial begin
    // power-on: everything in reset until button and lock
    #5;
    check(all_rst_n() == 0 && !por_n, "all in reset at power-on");
    #200 rst_btn_n = 1;
    #200;
    check(all_rst_n() == 0, "held until pll lock");
    pll_locked = 1;
    #300;
    check(all_rst_n() == '1 && por_n, "released after lock");
    check(core_epoch == 0 && mem_epoch == 0, "epochs zero after power-on");
    check(all_quiesce() == 0, "no quiesce after power-on");

    // each domain alone
    for (int d = 0; d < 7; d++) begin
      watch = ~(7'b1 << d);
      commanded(d, 1'b0);
      watch = '0;
    end

    // clock loss resets a port at once, with the clock stopped
    watch = 7'b1110111;
    rx_run[0] = 0;
    #500;
    @(posedge core_clk);
    rx_down[0] <= 1;
    repeat (3) @(posedge core_clk);
    check(!rx_rst_n[0], "lost clock port in reset without its clock");
    check(!rx_quiesce[0], "no quiesce on clock loss");
    repeat (20) @(posedge core_clk);
    rx_run[0] = 1;
    repeat (5) @(posedge core_clk);
    rx_down[0] <= 0;
    repeat (5) @(posedge core_clk);
    check(rx_rst_n[0], "port released after clock returns");
    watch = '0;

    // loss of lock asserts every reset with no clock edge needed
    #3;
    pll_locked = 0;
    #1;
    check(all_rst_n() == 0 && !por_n, "loss of lock asserts every reset at once");
    check(mem_por_n == 0 && usb_por_n == 0 && rx_por_n == 0, "loss of lock asserts power-on resets");
    #100 pll_locked = 1;
    #300;
    check(all_rst_n() == '1, "released after relock");
    check(core_epoch == 0 && mem_epoch == 0, "epochs cleared by power-on reset");

    if (errors == 0) $display("PASS reset_ctrl");
    else $display("FAIL reset_ctrl errors %0d", errors);
    $finish;
  end

endmodule
