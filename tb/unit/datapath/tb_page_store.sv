module tb_page_store;
  import fs_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;

  initial #1 rst_n = 1'b0;
  logic [PORTS-1:0] wr_grant;
  logic [PORTS-1:0] wr_valid = '0;
  logic [10:0]      wr_row  [PORTS];
  logic [511:0]     wr_data [PORTS];
  logic [63:0]      wr_be   [PORTS];
  logic             init_done;
  logic             rd_valid = 1'b0;
  logic [10:0]      rd_row = '0;
  logic [511:0]     rd_data;
  logic             cfg_rd = 1'b0;
  logic [9:2]       cfg_addr = '0;
  logic             cfg_hit;
  logic [31:0]      cfg_rdata;

  logic [511:0] model [2048];
  int           passed = 0, failed = 0;
  longint       rows_written, rows_read;
  longint       cycle;

  always #5 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  fs_page_store #(.COUNTER_BASE(8'h80)) dut (
    .clk, .rst_n, .wr_grant, .wr_valid, .wr_row, .wr_data, .wr_be, .init_done,
    .rd_valid, .rd_row, .rd_data, .cfg_rd, .cfg_addr, .cfg_hit, .cfg_rdata
  );

  task automatic check(input string what, input logic [511:0] got, input logic [511:0] want);
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %h, want %h", what, got, want);
    end
  endtask

  // reads every given row back to back, data two cycles after each address
  task automatic read_rows(input int rows [$]);
    int n = rows.size();
    for (int k = 0; k < n + 2; k++) begin
      @(negedge clk);
      if (k >= 2) check($sformatf("row %0d", rows[k - 2]), rd_data, model[rows[k - 2]]);
      rd_valid = k < n;
      rd_row   = k < n ? 11'(rows[k]) : 11'h0;
      if (k < n) rows_read++;
    end
    @(negedge clk) rd_valid = 1'b0;
  endtask

  // one port writes a row at its own turn
  task automatic write_row(input int port, input int row, input logic [511:0] data, input logic [63:0] be);
    @(negedge clk);
    wr_valid[port] = 1'b1;
    wr_row[port]   = 11'(row);
    wr_data[port]  = data;
    wr_be[port]    = be;
    while (!wr_grant[port]) @(negedge clk);
    for (int b = 0; b < 64; b++) if (be[b]) model[row][8 * b +: 8] = data[8 * b +: 8];
    rows_written++;
    @(negedge clk) wr_valid[port] = 1'b0;
  endtask

  function automatic logic [511:0] random_row();
    logic [511:0] r;
    for (int i = 0; i < 16; i++) r[32 * i +: 32] = $urandom;
    return r;
  endfunction

  task automatic read_counter(input int index, output logic [47:0] value);
    @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = 8'h80 + 8'(2 * index); end
    @(negedge clk) begin cfg_rd = 1'b0; value[31:0] = cfg_rdata; end
    @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = 8'h80 + 8'(2 * index + 1); end
    @(negedge clk) begin cfg_rd = 1'b0; value[47:32] = cfg_rdata[15:0]; end
  endtask

  initial begin
    int rows [$];
    int start;
    logic [47:0] value;
    logic [511:0] data;

    for (int p = 0; p < PORTS; p++) begin
      wr_row[p] = '0; wr_data[p] = '0; wr_be[p] = '0;
    end
    for (int r = 0; r < 2048; r++) model[r] = '0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // initial clear holds the rotation
    start = int'(cycle);
    while (!init_done) begin
      @(negedge clk);
      if (!init_done && wr_grant != '0) begin
        failed++;
        $display("FAIL grant during the clear");
        break;
      end
    end
    check("clear length", 512'(int'(cycle) - start), 512'(2048));
    repeat (3) @(negedge clk);
    for (int r = 0; r < 2048; r++) rows.push_back(r);
    read_rows(rows);

    // fixed rotation
    for (int k = 0; k < 8; k++) begin
      @(negedge clk);
      check("one grant", 512'($countones(wr_grant)), 512'(1));
      if (k > 0) check("rotation", 512'(wr_grant), 512'({wr_grant_q[2:0], wr_grant_q[3]}));
      wr_grant_q = wr_grant;
    end

    // byte enables from every port
    for (int n = 0; n < 600; n++) begin
      logic [63:0] be;
      be = {$urandom, $urandom};
      if (n % 7 == 0) be = '1;
      if (n % 11 == 0) be = 64'h1 << $urandom_range(63);
      write_row(n % PORTS, $urandom_range(2047), random_row(), be);
    end
    rows.delete();
    for (int n = 0; n < 500; n++) rows.push_back($urandom_range(2047));
    read_rows(rows);

    // ports offering rows together are taken one per cycle
    wr_grant_q = '0;
    for (int p = 0; p < PORTS; p++) begin
      wr_row[p] = 11'(100 + p); wr_data[p] = random_row(); wr_be[p] = '1;
    end
    for (int p = 0; p < PORTS; p++) wr_valid[p] = 1'b1;
    for (int k = 0; k <= PORTS; k++) begin
      if (k > 0) @(negedge clk);
      wr_valid &= ~wr_grant_q;
      if ($countones(wr_grant) != 1) begin failed++; $display("FAIL grants %b", wr_grant); end
      for (int p = 0; p < PORTS; p++)
        if (wr_grant[p] && wr_valid[p]) begin
          model[100 + p] = wr_data[p];
          rows_written++;
        end
      wr_grant_q = wr_grant;
    end
    check("every port written once", 512'(wr_valid), 512'(0));
    read_rows('{100, 101, 102, 103});

    // a read issued one cycle after the grant sees the row. a read in the
    // turn cycle meets the write at the rams and is not checked
    @(negedge clk);
    data = random_row();
    wr_valid[2] = 1'b1; wr_row[2] = 11'd700; wr_data[2] = data; wr_be[2] = '1;
    while (!wr_grant[2]) @(negedge clk);
    rd_valid = 1'b1; rd_row = 11'd700;
    @(negedge clk) wr_valid[2] = 1'b0;
    @(negedge clk) rd_valid = 1'b0;
    @(negedge clk) check("read one cycle after the grant", rd_data, data);
    model[700] = data;
    rows_written++;
    rows_read += 2;

    // parity errors are counted and the data is passed on
    dut.group[1].lane[5].u_ram.mem[11'd42] ^= 9'h004;
    dut.group[3].lane[0].u_ram.mem[11'd43] ^= 9'h100;
    model[42][8 * 21 +: 8] ^= 8'h04;
    read_rows('{41, 42, 43, 44});

    // counters
    repeat (4) @(negedge clk);
    read_counter(0, value); check("rows written", 512'(value), 512'(rows_written));
    read_counter(1, value); check("rows read", 512'(value), 512'(rows_read));
    read_counter(2, value); check("parity errors", 512'(value), 512'(2));

    // a core reset in mid-rotation, one cycle after port 1's turn, while the
    // group stages hold its row and the other ports still offer theirs
    for (int p = 0; p < PORTS; p++) begin
      wr_row[p] = 11'(1000 + p); wr_data[p] = random_row(); wr_be[p] = '1;
    end
    wr_valid = '1;
    while (!wr_grant[1]) @(negedge clk);
    @(negedge clk) begin
      rst_n = 1'b0;
      wr_valid = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int r = 0; r < 2048; r++) model[r] = '0;
    start = int'(cycle);
    while (!init_done) begin
      @(negedge clk);
      if (!init_done && wr_grant != '0) begin
        failed++;
        $display("FAIL grant during the clear after a reset");
        break;
      end
    end
    check("clear length after a reset", 512'(int'(cycle) - start), 512'(2048));
    rows.delete();
    for (int r = 0; r < 2048; r++) rows.push_back(r);
    read_rows(rows);

    // the last and first rows of neighbouring slots from consecutive turns
    wr_row[0] = 11'd63; wr_row[1] = 11'd64; wr_row[2] = 11'd2047; wr_row[3] = 11'd0;
    for (int p = 0; p < PORTS; p++) begin
      wr_data[p] = random_row(); wr_be[p] = '1;
      model[wr_row[p]] = wr_data[p];
    end
    wr_grant_q = '0;
    wr_valid = '1;
    for (int k = 0; k <= PORTS; k++) begin
      if (k > 0) @(negedge clk);
      wr_valid &= ~wr_grant_q;
      wr_grant_q = wr_grant;
    end
    check("every port written once after a reset", 512'(wr_valid), 512'(0));
    read_rows('{62, 63, 64, 65, 2046, 2047, 0, 1});
    repeat (4) @(negedge clk);
    read_counter(0, value); check("rows written after a reset", 512'(value), 512'(4));
    check("turn copies equal to the turn", 512'(turn_mismatches), 512'(0));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "page store test failed");
    $finish;
  end

  logic [PORTS-1:0] wr_grant_q;

  // the groups' copies of the turn follow the one that drives wr_grant
  int turn_mismatches = 0;

  always @(posedge clk)
    for (int g = 0; g < 4; g++)
      if (dut.grp_turn[g] !== dut.turn) turn_mismatches++;

  initial begin
    #10000000;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
