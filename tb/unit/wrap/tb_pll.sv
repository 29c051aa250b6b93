`timescale 1ps / 1ps

module tb_pll;

  logic clk25 = 0;
  logic core_clk, mem_clk, tx_clk90, sdram_clk, locked;
  int   errors = 0;

  fs_pll #(.SDRAM_DELAY_PS(1250)) dut (.*);

  always #20000 clk25 = ~clk25;

  function automatic bit near(realtime value, realtime target);
    return value > target - 20 && value < target + 20;
  endfunction

  task automatic check(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  realtime core_rise [2], mem_rise, tx_rise, sdram_rise;

  initial begin
    wait (locked);
    repeat (3) @(posedge core_clk);
    @(posedge core_clk) core_rise[0] = $realtime;
    @(posedge core_clk) core_rise[1] = $realtime;
    check(near(core_rise[1] - core_rise[0], 20000), $sformatf("core_clk period %0t", core_rise[1] - core_rise[0]));

    // lags are taken to the next edge after a mem_clk edge, under one period
    @(posedge mem_clk) mem_rise = $realtime;
    @(posedge mem_clk) check(near($realtime - mem_rise, 8000), "mem_clk period");
    mem_rise = $realtime;
    fork
      @(posedge tx_clk90) tx_rise = $realtime;
      @(posedge sdram_clk) sdram_rise = $realtime;
    join
    check(near(tx_rise - mem_rise, 2000), $sformatf("tx_clk90 lags mem_clk by %0t", tx_rise - mem_rise));
    check(near(sdram_rise - mem_rise, 1250), $sformatf("sdram_clk lags mem_clk by %0t", sdram_rise - mem_rise));

    if (errors == 0) $display("PASS pll");
    else $display("FAIL pll errors %0d", errors);
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL pll no lock");
    $finish;
  end

endmodule
