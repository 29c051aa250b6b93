`timescale 1ns / 1ps

module bank_bench #(
  parameter string      NAME  = "bank",
  parameter int         N     = 3,
  parameter int         INC_W = 2,
  parameter logic [9:2] BASE  = 8'h40
) (
  input  logic clk,
  input  bit   short_run,
  output bit   done,
  output int   passed,
  output int   failed
);

  localparam longint unsigned MAX  = (64'd1 << INC_W) - 1;
  localparam longint unsigned MASK = (64'd1 << 48) - 1;
  localparam longint unsigned WORD = 64'd1 << 32;
  localparam int              LAST = int'(BASE) + 2 * N - 1;

  // long enough for the fastest counters to carry into bit 32 twice
  localparam longint LONG_CYCLES = INC_W >= 12 ? longint'(2.2 * real'(WORD) / real'(MAX)) : 20_000;

  logic             rst_n = 1'b0;
  logic [INC_W-1:0] inc [N];
  logic             cfg_rd = 1'b0;
  logic [9:2]       cfg_addr = '0;
  logic             cfg_hit;
  logic [31:0]      cfg_rdata;

  fs_counter_bank #(.N(N), .INC_W(INC_W), .BASE(BASE)) dut (.*);

  initial foreach (inc[i]) inc[i] = '0;

  // reference model
  longint unsigned total [N];
  logic [15:0]     held;
  bit              answer_hit;
  logic [31:0]     answer_data;
  int              since_reset;
  int              last_read;
  bit              low_since_reset;
  int              read_offset;
  int              read_index;
  bit              all_max;
  bit              cfg_rd_was_low;
  int              previous_index;

  // coverage
  longint cycles, reads, low_reads, high_paired, high_unpaired, high_first, outside_reads;
  longint carry_reads, held_nonzero, all_max_cycles, resets, reset_reads;
  longint highest_high;
  bit     early [N][N];

  typedef enum int {RANDOM, ALL_MAX, ZERO, SPARSE, MIXED, STREAM} mode_t;

  function automatic bit in_bank(logic [9:2] address);
    return int'(address) >= int'(BASE) && int'(address) <= LAST;
  endfunction

  function automatic logic [9:2] low_address(int index);
    return 8'(int'(BASE) + 2 * index);
  endfunction

  function automatic logic [9:2] outside_address();
    logic [9:2] address;
    case ($urandom_range(3))
      0: address = BASE - 8'd1;
      1: address = 8'(LAST + 1);
      default: address = 8'($urandom);
    endcase
    while (in_bank(address)) address = 8'($urandom);
    return address;
  endfunction

  task automatic fail(input string what);
    failed++;
    if (failed <= 10) $display("FAIL %s %0t: %s", NAME, $time, what);
  endtask

  // the model takes the inputs at the edge, and the answer to a strobe at
  // that edge is compared 1 ns later, inside the following cycle. The next
  // increments are then drawn in the pattern that the stimulus set a cycle
  // before, so a pattern takes effect one cycle late.
  mode_t count_mode = RANDOM;

  always @(posedge clk) if (!done) begin
    cycles++;
    answer_hit  = 1'b0;
    answer_data = '0;
    if (!rst_n) begin
      foreach (total[i]) total[i] = 0;
      held            = '0;
      since_reset     = 0;
      last_read       = -1;
      low_since_reset = 1'b0;
      if (cfg_rd) reset_reads++;
    end else begin
      if (cfg_rd && in_bank(cfg_addr)) begin
        read_offset = int'(cfg_addr) - int'(BASE);
        read_index  = read_offset / 2;
        answer_hit = 1'b1;
        reads++;
        if (read_offset % 2 == 0) begin
          answer_data = total[read_index][31:0];
          held        = total[read_index][47:32];
          low_reads++;
          if (since_reset < N) early[since_reset][read_index] = 1'b1;
          if (total[read_index] >= WORD && total[read_index][31:0] < 4 * MAX) carry_reads++;
          low_since_reset = 1'b1;
          last_read       = read_offset;
        end else begin
          answer_data = {16'h0, held};
          if (!low_since_reset) high_first++;
          else if (last_read == read_offset - 1) high_paired++;
          else high_unpaired++;
          if (held != 0) held_nonzero++;
          if (held > highest_high) highest_high = held;
          last_read = read_offset;
        end
      end else if (cfg_rd) begin
        outside_reads++;
      end
      all_max = 1'b1;
      foreach (inc[i]) all_max &= inc[i] == '1;
      if (all_max) all_max_cycles++;
      foreach (total[i]) total[i] = (total[i] + inc[i]) & MASK;
      since_reset++;
    end
    #1;
    if (cfg_hit !== answer_hit || cfg_rdata !== answer_data)
      fail($sformatf("cycle %0d after reset: hit %b data %h, expected hit %b data %h", since_reset, cfg_hit,
                     cfg_rdata, answer_hit, answer_data));
    else passed++;

    foreach (inc[i]) inc[i] = draw(count_mode, i);
  end

  // inputs change 2 ns after the edge
  task automatic tick();
    @(posedge clk);
    #2;
  endtask

  // stimulus
  function automatic logic [INC_W-1:0] draw(mode_t mode, int index);
    case (mode)
      ALL_MAX: return '1;
      ZERO:    return '0;
      SPARSE:  return $urandom_range(9) == 0 ? INC_W'($urandom) : '0;
      MIXED:   case ($urandom_range(3))
                 0: return '0;
                 1: return '1;
                 2: return INC_W'(1);
                 default: return INC_W'($urandom);
               endcase
      // counters 0, 3, 6 at the maximum, 1, 4, 7 at it half of the time
      STREAM:  case (index % 3)
                 0: return '1;
                 1: return $urandom_range(1) ? '1 : '0;
                 default: return INC_W'($urandom);
               endcase
      default: return INC_W'($urandom);
    endcase
  endfunction

  task automatic drive_counts(mode_t mode);
    count_mode = mode;
  endtask

  task automatic read_low(int index);
    cfg_rd   = 1'b1;
    cfg_addr = low_address(index);
  endtask

  task automatic read_high(int index);
    cfg_rd   = 1'b1;
    cfg_addr = low_address(index) + 8'd1;
  endtask

  task automatic drive_read(int percent);
    int choice = $urandom_range(99);
    cfg_rd = 1'b0;
    if ($urandom_range(99) >= percent) return;
    if (choice < 40) read_low($urandom_range(N - 1));
    else if (choice < 65 && cfg_rd_was_low) read_high(previous_index);
    else if (choice < 88) read_high($urandom_range(N - 1));
    else begin
      cfg_rd   = 1'b1;
      cfg_addr = outside_address();
    end
  endtask

  task automatic step(mode_t mode, int percent);
    drive_counts(mode);
    drive_read(percent);
    note_read();
    tick();
  endtask

  task automatic note_read();
    cfg_rd_was_low = cfg_rd && in_bank(cfg_addr) && (int'(cfg_addr) - int'(BASE)) % 2 == 0;
    if (cfg_rd_was_low) previous_index = (int'(cfg_addr) - int'(BASE)) / 2;
  endtask

  // reset is asserted between edges and released just after an edge, as the
  // reset synchronizer does, while counting and reads go on
  task automatic reset_now(int length);
    drive_counts(RANDOM);
    drive_read(50);
    note_read();
    #($urandom_range(6, 1));
    rst_n = 1'b0;
    resets++;
    tick();
    repeat (length - 1) begin
      drive_counts(RANDOM);
      drive_read(50);
      note_read();
      tick();
    end
    rst_n = 1'b1;
  endtask

  // every counter first counts far past the width of an increment. After the
  // release one read is made in every cycle, of counter (c + rotation) mod N
  // in cycle c, or a low and high pair of counter (c / 2 + rotation) mod N.
  task automatic early_reads(int rotation, bit with_high, mode_t mode);
    repeat (64 + $urandom_range(255)) step(ALL_MAX, 10);
    reset_now(1 + $urandom_range(3));

    // on odd rotations a second reset ends within the first N cycles
    if (rotation % 2 == 1) begin
      repeat (rotation) step(ALL_MAX, 0);
      reset_now(1);
    end

    for (int c = 0; c < 2 * N + 2; c++) begin
      drive_counts(mode);
      if (!with_high) read_low((c + rotation) % N);
      else if (c == 0) read_high(rotation % N);
      else if (c % 2 == 1) read_low((c / 2 + rotation) % N);
      else read_high(((c - 1) / 2 + rotation) % N);
      note_read();
      tick();
    end
  endtask

  // reads every cycle near a carry into bit 32, else rarely
  task automatic long_run(longint length);
    for (longint c = 0; c < length; c++) begin
      int near = -1;
      drive_counts(STREAM);
      foreach (total[i])
        if (total[i][31:0] >= WORD - 8 * MAX || total[i] >= WORD && total[i][31:0] < 8 * MAX) near = i;
      if (near >= 0) begin
        if (cfg_rd_was_low && previous_index == near) read_high(near);
        else read_low(near);
      end else drive_read(1);
      note_read();
      tick();
    end
  endtask

  task automatic sweep(mode_t mode);
    for (int address = 0; address < 256; address++) begin
      drive_counts(mode);
      cfg_rd   = 1'b1;
      cfg_addr = 8'(address);
      note_read();
      tick();
    end
  endtask

  task automatic report();
    bit early_done = 1'b1;
    foreach (early[c, i]) early_done &= early[c][i];
    if (!early_done) fail("not every counter was read in each of the first N cycles after a reset");
    if (high_paired == 0 || high_unpaired == 0 || high_first == 0)
      fail("a high-word read kind was never made");
    if (outside_reads == 0 || all_max_cycles == 0 || resets < 2 * N) fail("stimulus incomplete");
    if (!short_run && INC_W >= 12 && (carry_reads == 0 || held_nonzero == 0 || highest_high < 2))
      fail("the high word never became non-zero");
    $display("%-9s N=%-2d INC_W=%-2d BASE=0x%03h: %0d cycles, %0d resets, %0d reads (%0d low, high %0d after its low, %0d without, %0d before any low), %0d outside, %0d in reset, %0d cycles all at maximum, %0d low reads just past a carry, %0d non-zero high reads, highest high word %0d, %0d failed",
             NAME, N, INC_W, {BASE, 2'b00}, cycles, resets, reads, low_reads, high_paired, high_unpaired, high_first,
             outside_reads, reset_reads, all_max_cycles, carry_reads, held_nonzero, highest_high, failed);
  endtask

  mode_t modes [5] = '{RANDOM, ALL_MAX, ZERO, SPARSE, MIXED};
  int    rates [3] = '{100, 30, 3};

  initial begin
    // power-on reset with counting and reads under way
    repeat (3) begin
      drive_counts(RANDOM);
      drive_read(50);
      note_read();
      tick();
    end
    rst_n = 1'b1;
    for (int c = 0; c < 2 * N; c++) begin
      drive_counts(MIXED);
      read_low(c % N);
      note_read();
      tick();
    end

    // reads in the first cycles after reset
    for (int rotation = 0; rotation < N; rotation++) begin
      early_reads(rotation, 1'b0, mode_t'(rotation % 2 ? ALL_MAX : MIXED));
      early_reads(rotation, 1'b1, RANDOM);
    end

    // random counting, each increment pattern at each read rate
    foreach (modes[m])
      foreach (rates[r]) begin
        for (int c = 0; c < (short_run ? 150 : 1500); c++) step(modes[m], rates[r]);
        reset_now(1 + $urandom_range(2 * N + 2));
      end
    for (int c = 0; c < (short_run ? 1000 : 20_000); c++) begin
      step(modes[$urandom_range(4)], rates[$urandom_range(2)]);
      if ($urandom_range(1999) == 0) reset_now(1 + $urandom_range(4));
    end

    sweep(MIXED);

    // across bit 32, then every read kind with a non-zero held word
    if (!short_run) long_run(LONG_CYCLES);
    sweep(RANDOM);
    for (int c = 0; c < (short_run ? 500 : 3000); c++) step(RANDOM, 60);

    // a reset with every count past bit 32 clears the counts and the held word
    early_reads(0, 1'b1, ALL_MAX);
    for (int c = 0; c < (short_run ? 500 : 2000); c++) step(MIXED, 50);

    cfg_rd = 1'b0;
    report();
    done = 1'b1;
  end

endmodule
