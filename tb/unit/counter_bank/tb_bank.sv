`timescale 1ns / 1ps

module tb_bank;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  bit short_run = 1'b0;
  initial short_run = $test$plusargs("short");

  // the parameter sets of the units, each bank at its own base
  localparam int BENCHES = 8;
  bit done [BENCHES];
  int passed [BENCHES], failed [BENCHES];

  bank_bench #(.NAME("store"),    .N(3),  .INC_W(2),  .BASE(8'h80)) store    (.clk, .short_run, .done(done[0]), .passed(passed[0]), .failed(failed[0]));
  bank_bench #(.NAME("trace"),    .N(3),  .INC_W(4),  .BASE(8'h40)) trace    (.clk, .short_run, .done(done[1]), .passed(passed[1]), .failed(failed[1]));
  bank_bench #(.NAME("mover"),    .N(5),  .INC_W(3),  .BASE(8'h70)) mover    (.clk, .short_run, .done(done[2]), .passed(passed[2]), .failed(failed[2]));
  bank_bench #(.NAME("consumer"), .N(6),  .INC_W(12), .BASE(8'h40)) consumer (.clk, .short_run, .done(done[3]), .passed(passed[3]), .failed(failed[3]));
  bank_bench #(.NAME("parser"),   .N(9),  .INC_W(3),  .BASE(8'hA0)) parser   (.clk, .short_run, .done(done[4]), .passed(passed[4]), .failed(failed[4]));
  bank_bench #(.NAME("ring"),     .N(10), .INC_W(5),  .BASE(8'h40)) ring     (.clk, .short_run, .done(done[5]), .passed(passed[5]), .failed(failed[5]));
  bank_bench #(.NAME("engine"),   .N(12), .INC_W(13), .BASE(8'h40)) engine   (.clk, .short_run, .done(done[6]), .passed(passed[6]), .failed(failed[6]));
  bank_bench #(.NAME("rx_port"),  .N(13), .INC_W(3),  .BASE(8'h40)) rx_port  (.clk, .short_run, .done(done[7]), .passed(passed[7]), .failed(failed[7]));

  int total_passed = 0, total_failed = 0;

  initial begin
    bit all_done;
    do begin
      @(posedge clk);
      all_done = 1'b1;
      foreach (done[b]) all_done &= done[b];
    end while (!all_done);
    foreach (done[b]) begin
      total_passed += passed[b];
      total_failed += failed[b];
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
