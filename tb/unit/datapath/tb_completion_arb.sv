module tb_completion_arb;
  import fs_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;

  initial #1 rst_n = 1'b0;
  logic [PORTS-1:0] in_valid = '0, in_ready;
  completion_t      in_comp [PORTS];
  logic             out_valid, out_ready = 1'b0;
  completion_t      out_comp;

  int passed = 0, failed = 0;
  int sent [PORTS], received [PORTS];
  int valid_percent = 50, ready_percent = 50;
  int limit = 2000;
  bit stream_on = 1'b0;

  always #5 clk = !clk;

  fs_completion_arb dut (.clk, .rst_n, .in_valid, .in_ready, .in_comp, .out_valid, .out_ready, .out_comp);

  task automatic check(input string what, input int got, input int want);
    if (got == want) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %0d, want %0d", what, got, want);
    end
  endtask

  // the source port is in the slot field and its running number in count
  function automatic completion_t record(input int port, input int number);
    completion_t c;
    c = '0;
    c.slot = 5'(port);
    c.count = 12'(number);
    c.page_off = 12'($urandom);
    c.gen = 8'($urandom);
    return c;
  endfunction

  for (genvar m = 0; m < PORTS; m++) begin : source
    always @(negedge clk) begin
      if (in_valid[m] && taken[m]) begin
        sent[m]++;
        in_valid[m] = 1'b0;
      end
      if (stream_on && !in_valid[m] && sent[m] < limit && $urandom_range(99) < valid_percent) begin
        in_valid[m] = 1'b1;
        in_comp[m] = record(m, sent[m]);
      end
    end
  end

  logic [PORTS-1:0] taken = '0;
  int order [$];

  always @(posedge clk) begin
    taken <= in_valid & in_ready;
    for (int m = 0; m < PORTS; m++) if (in_valid[m] && in_ready[m]) order.push_back(m);
    if (out_valid && out_ready) begin
      int port = int'(out_comp.slot);
      check("in order per port", int'(out_comp.count), received[port]);
      received[port]++;
    end
  end

  always @(negedge clk) out_ready <= $urandom_range(99) < ready_percent;

  initial begin
    for (int m = 0; m < PORTS; m++) in_comp[m] = '0;
    in_valid = '1;
    @(negedge clk);
    repeat (3) begin
      @(posedge clk);
      check("nothing taken in reset", int'(in_ready), 0);
    end
    in_valid = '0;
    @(negedge clk) rst_n = 1'b1;

    // random traffic
    stream_on = 1'b1;
    wait (sent[0] + sent[1] + sent[2] + sent[3] == 4 * limit);
    ready_percent = 100;
    repeat (20) @(negedge clk);
    for (int m = 0; m < PORTS; m++) check($sformatf("port %0d delivered", m), received[m], limit);

    // every port busy: strict rotation
    order.delete();
    limit = 2400;
    valid_percent = 100;
    repeat (200) @(negedge clk);
    for (int k = 8; k < order.size(); k++)
      check("rotation", order[k], (order[k - 1] + 1) % PORTS);
    wait (sent[0] + sent[1] + sent[2] + sent[3] == 4 * limit);
    repeat (20) @(negedge clk);
    for (int m = 0; m < PORTS; m++) check($sformatf("port %0d delivered", m), received[m], limit);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "completion arbiter test failed");
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
