`timescale 1ns / 1ps

module tb_bus_sync;

  localparam int WIDTH = 16;

  logic             src_clk = 0, dst_clk = 0;
  logic             src_rst_n = 0, dst_rst_n = 0;
  logic             src_load = 0;
  logic [WIDTH-1:0] src_data = '0;
  logic             src_busy, dst_valid;
  logic [WIDTH-1:0] dst_data;

  fs_bus_sync #(.WIDTH(WIDTH)) dut (.*);

  // clocks drift by up to 5% around their nominal half periods
  realtime src_nominal = 4.0, dst_nominal = 10.0;
  realtime src_half = 4.0, dst_half = 10.0;

  always #(src_half) src_clk = ~src_clk;
  always #(dst_half) dst_clk = ~dst_clk;

  always #500 begin
    src_half = src_nominal * (0.95 + 0.1 * $urandom_range(1000) / 1000.0);
    dst_half = dst_nominal * (0.95 + 0.1 * $urandom_range(1000) / 1000.0);
  end

  int errors = 0;
  int received = 0;
  bit running = 0;
  logic [WIDTH-1:0] sent [$];
  logic [WIDTH-1:0] last_data = '0;

  task automatic check(bit condition, string what);
    if (!condition) begin
      errors++;
      if (errors <= 10) $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // source, loading random words whenever it is allowed to
  always @(posedge src_clk) begin
    if (!src_rst_n || !dst_rst_n) check(src_busy, "source not busy while a side is in reset");
    if (src_load && !src_busy) sent.push_back(src_data);
    src_load <= running && $urandom_range(3) != 0;
    src_data <= WIDTH'($urandom);
  end

  // a reset of either side drops the word in flight
  always @(negedge src_rst_n or negedge dst_rst_n) sent.delete();

  // destination, in order and unchanged between words
  always @(posedge dst_clk) begin
    if (!src_rst_n || !dst_rst_n) begin
      check(!dst_valid, "word delivered during a reset");
    end else if (dst_valid) begin
      received++;
      if (sent.size() == 0) check(0, "word delivered with none sent");
      else check(dst_data == sent.pop_front(), "word differs from the one loaded");
    end else begin
      check(dst_data == last_data, "data changed without dst_valid");
    end
    last_data = dst_data;
  end

  task automatic reset_source();
    #($urandom_range(2000, 100));
    src_rst_n = 0;
    #($urandom_range(300, 20));
    @(posedge src_clk) src_rst_n <= 1;
  endtask

  task automatic reset_destination();
    #($urandom_range(2000, 100));
    dst_rst_n = 0;
    #($urandom_range(300, 20));
    @(posedge dst_clk) dst_rst_n <= 1;
  endtask

  task automatic traffic(realtime src_period, realtime dst_period);
    int first;
    first = received;
    src_nominal = src_period / 2;
    dst_nominal = dst_period / 2;
    running = 1;
    #5000;
    repeat (4) reset_source();
    repeat (4) reset_destination();
    repeat (4) begin
      fork
        reset_source();
        reset_destination();
      join
    end
    #5000;
    running = 0;
    #2000;
    check(sent.size() == 0, $sformatf("%0d words loaded and never delivered", sent.size()));
    check(received - first > 200, $sformatf("only %0d words delivered", received - first));
  endtask

  initial begin
    #100;
    @(posedge dst_clk) dst_rst_n <= 1;
    @(posedge src_clk) src_rst_n <= 1;

    // fast source, then fast destination
    traffic(8.0, 20.0);
    traffic(20.0, 7.0);

    if (errors == 0) $display("PASS bus_sync: %0d words, each side reset alone and together", received);
    else $display("FAIL bus_sync errors %0d", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL bus_sync time-out");
    $finish;
  end

endmodule
