module tb_toeplitz;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;

  initial #1 rst_n = 1'b0;
  logic         cfg_wr = 1'b0, cfg_rd = 1'b0;
  logic [9:2]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_hit;
  logic [31:0]  cfg_rdata;
  logic [39:0]  key_head;
  logic         key_bank;
  logic         key_wr;
  logic [4:0]   key_addr;
  logic [7:0]   key_byte;
  logic         bank;
  logic [319:0] full_key =
    320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;
  logic         clear = 1'b0, load = 1'b0;
  logic [1:0]   load_index = '0;
  logic [31:0]  load_word = '0;
  logic [31:0]  hash;
  logic         done;
  int           passed = 0, failed = 0;

  always #5 clk = !clk;

  // an unfinished hash keeps its bank, as a parser's frame would
  fs_hash_key #(.UNITS(1)) u_key (
    .clk, .rst_n, .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .cfg_hit, .cfg_rdata,
    .key_head, .key_bank, .key_wr, .key_addr, .key_byte, .key_old(!done && bank != key_bank)
  );

  fs_toeplitz dut (
    .clk, .rst_n, .key_head, .key_bank, .key_wr, .key_addr, .key_byte, .clear, .load, .load_index,
    .load_word, .hash, .done, .bank
  );

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %h, want %h", what, got, want);
    end
  endtask

  // words may arrive with gaps and the ports word may come first
  task automatic run_hash(input logic [31:0] src, input logic [31:0] dst, input logic [31:0] ports,
                          input int gap, input bit ports_first, output logic [31:0] result);
    logic [31:0] words [3];
    int order [3];
    words = '{src, dst, ports};
    order = ports_first ? '{2, 0, 1} : '{0, 1, 2};
    @(negedge clk) clear = 1'b1;
    @(negedge clk) clear = 1'b0;
    for (int i = 0; i < 3; i++) begin
      load = 1'b1;
      load_index = 2'(order[i]);
      load_word = words[order[i]];
      @(negedge clk) load = 1'b0;
      repeat (gap) @(negedge clk);
    end
    for (int t = 0; t < 20 && !done; t++) @(negedge clk);
    check("done", 32'(done), 32'd1);
    result = hash;
  endtask

  // tcp over ipv4 vectors of "Verifying the RSS Hash Calculation" (Microsoft
  // network driver design guide), default key: source, destination, hash
  logic [31:0] vec_src   [5] = '{32'h4209_95bb, 32'hc75c_6f02, 32'h1813_c65f, 32'h261b_cd1e, 32'h9927_a3bf};
  logic [31:0] vec_dst   [5] = '{32'ha18e_6450, 32'h4145_8c53, 32'h0c16_cfb8, 32'hd18e_a306, 32'hcabc_7f02};
  logic [31:0] vec_ports [5] = '{{16'd2794, 16'd1766}, {16'd14230, 16'd4739}, {16'd12898, 16'd38024},
                                 {16'd48228, 16'd2217}, {16'd44251, 16'd1303}};
  logic [31:0] vec_hash  [5] = '{32'h51cc_c178, 32'hc626_b0ea, 32'h5c2b_394a, 32'hafc7_327f, 32'h10e8_28a2};

  function automatic logic [31:0] reference(input logic [319:0] k, input logic [95:0] data);
    logic [31:0] r = '0;
    for (int i = 0; i < 96; i++)
      if (data[95 - i]) r ^= k[319 - i -: 32];
    return r;
  endfunction

  initial begin
    logic [31:0] h;
    logic [319:0] other;

    // the key copies fill in the 16 cycles after reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (17) @(negedge clk);

    // published vectors
    for (int v = 0; v < 5; v++) begin
      run_hash(vec_src[v], vec_dst[v], vec_ports[v], v % 3, v == 4, h);
      check($sformatf("vector %0d", v), h, vec_hash[v]);
    end

    // default key read back
    for (int w = 0; w < 10; w++) begin
      @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = 8'(w); end
      @(negedge clk) cfg_rd = 1'b0;
      check($sformatf("key word %0d", w), cfg_rdata, full_key[319 - 32 * w -: 32]);
      check("key hit", 32'(cfg_hit), 32'd1);
    end
    check("key bytes 0 to 4", 32'(key_head == full_key[319 -: 40]), 32'd1);

    // programmed key
    other = {10{32'h9e3779b9}} ^ {full_key[159:0], full_key[319:160]};
    for (int w = 0; w < 10; w++) begin
      @(negedge clk) begin cfg_wr = 1'b1; cfg_addr = 8'(w); cfg_wdata = other[319 - 32 * w -: 32]; end
    end
    @(negedge clk) cfg_wr = 1'b0;
    check("old key until the copy ends", 32'(key_head == full_key[319 -: 40]), 32'd1);
    repeat (18) @(negedge clk);
    check("key written", 32'(key_head == other[319 -: 40]), 32'd1);
    for (int w = 0; w < 10; w++) begin
      @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = 8'(w); end
      @(negedge clk) cfg_rd = 1'b0;
      check($sformatf("written word %0d", w), cfg_rdata, other[319 - 32 * w -: 32]);
    end
    for (int v = 0; v < 5; v++) begin
      run_hash(vec_src[v], vec_dst[v], vec_ports[v], 0, 1'b0, h);
      check($sformatf("programmed key %0d", v), h,
            reference(other, {vec_src[v], vec_dst[v], vec_ports[v]}));
    end

    // words outside the key window
    @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = 8'd10; end
    @(negedge clk) cfg_rd = 1'b0;
    check("no hit past the key", 32'(cfg_hit), 32'd0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "toeplitz test failed");
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
