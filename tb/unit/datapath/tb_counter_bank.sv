module tb_counter_bank #(
  parameter int N = 3
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  initial #1 rst_n = 1'b0;
  logic [31:0] inc [N];
  logic        cfg_rd = 1'b0;
  logic [9:2]  cfg_addr = '0;
  logic        cfg_hit;
  logic [31:0] cfg_rdata;
  logic [47:0] model [N];
  int          passed = 0, failed = 0;

  always #5 clk = !clk;

  fs_counter_bank #(.N(N), .INC_W(32), .BASE(8'h40)) dut (
    .clk, .rst_n, .inc, .cfg_rd, .cfg_addr, .cfg_hit, .cfg_rdata
  );

  always @(posedge clk)
    for (int i = 0; i < N; i++)
      if (!rst_n) model[i] <= '0;
      else        model[i] <= model[i] + 48'(inc[i]);

  task automatic check(input string what, input logic [47:0] got, input logic [47:0] want);
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %h, want %h", what, got, want);
    end
  endtask

  // large steps so that the high word changes often
  task automatic busy();
    for (int i = 0; i < N; i++)
      case (i % 3)
        0: inc[i] = 32'hf000_0001;
        1: inc[i] = 32'h0000_0003 + 32'(i);
        default: inc[i] = 32'h8000_0000;
      endcase
  endtask

  task automatic read(input logic [9:2] addr, output logic [31:0] data, output logic hit);
    @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = addr; end
    @(negedge clk) begin cfg_rd = 1'b0; data = cfg_rdata; hit = cfg_hit; end
  endtask

  initial begin
    logic [31:0] low, high, junk;
    logic [47:0] want;
    logic        hit;

    busy();
    repeat (3) @(negedge clk);

    // a read in the first cycle after the reset sees the counts since
    @(negedge clk) begin rst_n = 1'b1; cfg_rd = 1'b1; cfg_addr = 8'h40; end
    @(negedge clk) begin cfg_rd = 1'b0; low = cfg_rdata; hit = cfg_hit; end
    check("first cycle after reset", {16'(hit), low}, 48'h1_0000_0000);
    read(8'h42, low, hit);
    check("second counter early", 48'(low), 48'(model[1]) - 48'(inc[1]));
    repeat (40) @(negedge clk);

    // low then high, with other high-word reads and many increments in between
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < N; i++) begin
        @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = 8'h40 + 8'(2 * i); want = model[i]; end
        @(negedge clk) begin cfg_rd = 1'b0; low = cfg_rdata; hit = cfg_hit; end
        check("low hit", 48'(hit), 48'd1);
        repeat (round * 7) @(negedge clk);
        read(8'h40 + 8'(2 * ((i + 1) % N) + 1), junk, hit);
        read(8'h3e, junk, hit);
        read(8'h40 + 8'(2 * i + 1), high, hit);
        check($sformatf("snapshot %0d round %0d", i, round), {high[15:0], low}, want);
        check("high top bits", 48'(high[31:16]), 48'h0);
      end
    end

    // neither below nor past the bank
    read(8'h3f, junk, hit);
    check("below bank", {16'(hit), junk}, 48'h0);
    read(8'h40 + 8'(2 * N), junk, hit);
    check("past bank", {16'(hit), junk}, 48'h0);

    // a reset clears every counter, and one read per turn position shows it
    for (int first = 0; first < N; first++) begin
      @(negedge clk) rst_n = 1'b0;
      @(negedge clk) begin rst_n = 1'b1; for (int i = 0; i < N; i++) inc[i] = '0; end
      repeat (first) @(negedge clk);
      for (int i = 0; i < N; i++) begin
        read(8'h40 + 8'(2 * ((i + first) % N)), low, hit);
        read(8'h40 + 8'(2 * ((i + first) % N) + 1), high, hit);
        check("cleared", {high[15:0], low}, 48'h0);
      end
      busy();
    end
    for (int i = 0; i < N; i++) inc[i] = 32'(i % 3 + 1);
    repeat (50) @(negedge clk);
    for (int i = 0; i < N; i++) begin
      @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = 8'h40 + 8'(2 * i); want = model[i]; end
      @(negedge clk) begin cfg_rd = 1'b0; low = cfg_rdata; end
      read(8'h40 + 8'(2 * i + 1), high, hit);
      check("counting after resets", {high[15:0], low}, want);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "counter bank test failed");
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
