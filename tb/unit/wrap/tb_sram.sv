`timescale 1ns / 1ps

module tb_sram #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 1024,
  parameter bit OUT_REG = 1'b0
);

  localparam int ADDR_W = $clog2(DEPTH);

  logic              wr_clk = 0, rd_clk = 0;
  logic              wr_en = 0, rd_en = 0;
  logic [ADDR_W-1:0] wr_addr = '0, rd_addr = '0;
  logic [WIDTH-1:0]  wr_data = '0, rd_data;
  logic [WIDTH-1:0]  shadow [DEPTH];
  logic              known [DEPTH];
  int                written [$];
  logic [WIDTH-1:0]  expect_data;
  logic              expect_known;
  int                errors = 0, checks = 0;

  fs_sram_dp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUT_REG(OUT_REG)) dut (.*);

  // unrelated clocks, as in the design
  always #5   wr_clk = ~wr_clk;
  always #3.7 rd_clk = ~rd_clk;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH+31:0] word;
    for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom;
    return word[WIDTH-1:0];
  endfunction

  // write phase then mixed read phase, so reads never race writes
  task automatic write_word(int address, logic [WIDTH-1:0] data);
    @(negedge wr_clk);
    wr_en   = 1;
    wr_addr = ADDR_W'(address);
    wr_data = data;
    @(negedge wr_clk);
    wr_en = 0;
    shadow[address] = data;
    if (!known[address]) written.push_back(address);
    known[address]  = 1;
  endtask

  initial begin
    for (int i = 0; i < DEPTH; i++) known[i] = 0;

    // every row boundary and random addresses
    for (int i = 0; i < DEPTH; i += (DEPTH > 256 ? DEPTH / 256 : 1)) write_word(i, random_word());
    write_word(DEPTH - 1, random_word());
    for (int i = 0; i < 200; i++) write_word($urandom_range(DEPTH - 1), random_word());

    // read latency one, two with the output register, output held while
    // rd_en is low
    for (int i = 0; i < 2000; i++) begin
      int address;
      address = written[$urandom_range(written.size() - 1)];
      @(negedge rd_clk);
      rd_en   = 1;
      rd_addr = ADDR_W'(address);
      @(negedge rd_clk);
      rd_en   = 0;
      rd_addr = ADDR_W'($urandom_range(DEPTH - 1));
      if (OUT_REG) @(negedge rd_clk);
      expect_data = shadow[address];
      if (rd_data !== expect_data) begin
        errors++;
        if (errors < 5) $display("FAIL read %0d got %h expected %h", address, rd_data, expect_data);
      end
      checks++;
      repeat ($urandom_range(3)) begin
        @(negedge rd_clk);
        if (rd_data !== expect_data) begin
          errors++;
          if (errors < 5) $display("FAIL hold %0d got %h expected %h", address, rd_data, expect_data);
        end
        checks++;
      end
    end

    // a read every cycle, each word due exactly its latency later
    begin
      logic [WIDTH-1:0] due [$];

      for (int i = 0; i < 500 + 1 + OUT_REG; i++) begin
        @(negedge rd_clk);
        if (due.size() == 1 + OUT_REG) begin
          expect_data = due.pop_front();
          if (rd_data !== expect_data) begin
            errors++;
            if (errors < 5) $display("FAIL stream got %h expected %h", rd_data, expect_data);
          end
          checks++;
        end
        if (i < 500) begin
          int address;
          address = written[$urandom_range(written.size() - 1)];
          rd_en   = 1;
          rd_addr = ADDR_W'(address);
          due.push_back(shadow[address]);
        end else begin
          rd_en = 0;
        end
      end
    end

    if (errors == 0 && checks > 1000) $display("PASS sram %0dx%0d%s checks %0d", DEPTH, WIDTH, OUT_REG ? " registered" : "", checks);
    else $display("FAIL sram %0dx%0d errors %0d checks %0d", DEPTH, WIDTH, errors, checks);
    $finish;
  end

endmodule
