`timescale 1ns / 1ps

module tb_trace;
  import fs_pkg::*;

  logic        clk = 1'b0, rst_n = 1'b0;
  logic        trace_valid = 1'b0;
  trace_t      trace_record = '0;
  logic        cfg_wr = 1'b0, cfg_rd = 1'b0;
  logic [9:2]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0, cfg_rdata;

  always #10 clk = ~clk;

  fs_trace dut (.*);

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // register access
  task automatic write(input logic [9:0] offset, input logic [31:0] data);
    @(posedge clk);
    #1 cfg_wr = 1'b1;
    cfg_addr  = offset[9:2];
    cfg_wdata = data;
    @(posedge clk);
    #1 cfg_wr = 1'b0;
  endtask

  task automatic read(input logic [9:0] offset, output logic [31:0] data);
    @(posedge clk);
    #1 cfg_rd = 1'b1;
    cfg_addr  = offset[9:2];
    @(posedge clk);
    #1 cfg_rd = 1'b0;
    data = cfg_rdata;
  endtask

  task automatic counter(input int index, output longint value);
    logic [31:0] low, high;
    read(10'(12'h100 + 8 * index), low);
    read(10'(12'h104 + 8 * index), high);
    value = {16'h0, high[15:0], low};
  endtask

  task automatic expect_counters(input longint records, input longint missed, input string what);
    longint bytes, written, not_captured, stalled;
    counter(0, bytes);
    counter(1, written);
    counter(2, not_captured);
    counter(3, stalled);
    check(bytes == 9 * records && written == records && not_captured == missed && stalled == 0,
          $sformatf("%s: bytes %0d records %0d not captured %0d stalled %0d, expected %0d records and %0d not captured",
                    what, bytes, written, not_captured, stalled, records, missed));
  endtask

  // records, one every other cycle
  trace_t sent [$];

  task automatic offer(input int count);
    for (int i = 0; i < count; i++) begin
      trace_t record;
      record = trace_t'({$urandom, $urandom, $urandom});
      @(posedge clk);
      #1 trace_valid = 1'b1;
      trace_record = record;
      sent.push_back(record);
      @(posedge clk);
      #1 trace_valid = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] status, word;
    #95 rst_n = 1'b1;

    expect_counters(0, 0, "after reset");

    offer(5);
    expect_counters(0, 5, "idle");

    // arm with mask zero, so the first record is the trigger
    write(10'h000, 32'h1);
    sent.delete();
    offer(100);
    read(10'h000, status);
    check(status[1:0] == 2'b10, $sformatf("triggered, status %0h", status));
    expect_counters(100, 5, "armed");

    // stop and offer more
    write(10'h000, 32'h2);
    offer(7);
    expect_counters(100, 12, "stopped");

    // a captured record reads back
    write(10'h024, 32'd3);
    read(10'h028, word);
    check(word == sent[3][31:0], $sformatf("record 3 reads %08h, sent %08h", word, sent[3][31:0]));

    // a core reset clears the counters, and a read in the first cycle after it returns 0
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    cfg_rd   = 1'b1;
    cfg_addr = 8'h42;
    @(posedge clk);
    #1 cfg_rd = 1'b0;
    check(cfg_rdata == 0, $sformatf("records %0d in the first cycle after reset", cfg_rdata));
    expect_counters(0, 0, "after a core reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
