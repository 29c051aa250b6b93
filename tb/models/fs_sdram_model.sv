`timescale 1ns / 1ps

module fs_sdram_model #(
  parameter string NAME        = "sdram",
  parameter real   T_RCD       = 18.0,
  parameter real   T_RP        = 18.0,
  parameter real   T_RAS       = 42.0,
  parameter real   T_RC        = 60.0,
  parameter real   T_RRD       = 12.0,
  parameter real   T_WR        = 12.0,
  parameter real   T_RFC       = 66.0,
  parameter int    T_MRD       = 2,
  parameter real   T_AC        = 5.4,
  parameter real   T_OH        = 2.5,
  parameter real   T_IS        = 1.5,
  parameter real   T_IH        = 0.8,
  // fpga clock output delay and board round trip, added to read data
  parameter real   BOARD_DELAY = 4.5,
  parameter real   T_POWER_UP  = 100000.0,
  parameter real   REF_WINDOW  = 64.0e6,
  parameter int    REF_ROWS    = 4096
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  int errors   = 0;
  int commands = 0;
  int refreshes = 0;
  int reads    = 0;
  int writes   = 0;

  logic [31:0] mem [int unsigned];

  // the last two reads of every word and the last write, for the host read check
  logic [31:0] read_word [int unsigned];
  real         read_at [int unsigned];
  logic [31:0] read_word_before [int unsigned];
  real         read_at_before [int unsigned];
  real         written_at [int unsigned];

  // mode
  bit  mode_set = 0;
  int  cas_latency = 3;
  int  burst_length = 8;
  bit  single_write = 0;
  real t_mrs = -1.0e9;
  int  edge_mrs = -100;

  // banks
  bit  active [4];
  int  open_row [4];
  real t_act [4];
  real t_pre [4];
  real t_write_end [4];
  real t_last_act = -1.0e9;
  real t_ref = -1.0e9;
  int  init_refreshes = 0;
  bit  first_command = 1;

  // refresh rows
  real last_ref [REF_ROWS];
  int  ref_row = 0;

  // bursts
  bit  burst_write;
  int  burst_left = 0;
  int  burst_bank, burst_row, burst_col;
  int  edge_count = 0;
  int  read_until = -1;

  // read words by the edge at which they are sampled
  logic [31:0] out_word [int];
  logic [3:0]  dqm_at [int];

  logic        drive = 0;
  logic [31:0] drive_word = '0;
  assign dq = drive ? drive_word : 'z;

  real t_input_change = -1.0e9;
  real t_edge = -1.0e9;

  initial begin
    for (int b = 0; b < 4; b++) begin
      active[b]      = 0;
      t_act[b]       = -1.0e9;
      t_pre[b]       = -1.0e9;
      t_write_end[b] = -1.0e9;
    end
    for (int r = 0; r < REF_ROWS; r++) last_ref[r] = 0.0;
  end

  task automatic fail(string what);
    errors++;
    $display("%t %s ERROR %s", $realtime, NAME, what);
  endtask

  function automatic int unsigned word_key(int bank, int row, int col);
    return (unsigned'(row) << 11) | (unsigned'(bank) << 9) | unsigned'(col);
  endfunction

  // setup and hold of the inputs
  always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    t_input_change = $realtime;
    if (cke && $realtime - t_edge < T_IH && $realtime > T_IH)
      fail($sformatf("input hold %0.2f ns", $realtime - t_edge));
  end

  function automatic bit is_since(real t, real limit);
    return $realtime - t >= limit - 0.001;
  endfunction

  task automatic check_since(real t, real limit, string what);
    if (!is_since(t, limit)) fail($sformatf("%s %0.2f ns below %0.2f ns", what, $realtime - t, limit));
  endtask

  task automatic start_burst(bit write, int bank, int col);
    burst_write = write;
    burst_bank  = bank;
    burst_row   = open_row[bank];
    burst_col   = col;
    burst_left  = burst_length;
  endtask

  // one burst beat at this edge
  task automatic burst_beat();
    int col;
    int unsigned key;
    if (burst_left == 0) return;
    col = burst_length == 512 ? (burst_col + (burst_length - burst_left)) % 512 :
          (burst_col & ~(burst_length - 1)) | ((burst_col + burst_length - burst_left) & (burst_length - 1));
    key = word_key(burst_bank, burst_row, col);
    if (burst_write) begin
      logic [31:0] old;
      old = mem.exists(key) ? mem[key] : default_word(key);
      for (int i = 0; i < 4; i++)
        if (!dqm[i]) old[8 * i +: 8] = dq[8 * i +: 8];
      mem[key] = old;
      written_at[key] = $realtime;
      if (!single_write || burst_left == burst_length)
        t_write_end[burst_bank] = $realtime;
      if (single_write) burst_left = 1;
    end else begin
      out_word[edge_count + cas_latency] = mem.exists(key) ? mem[key] : default_word(key);
      if (read_at.exists(key)) begin
        read_word_before[key] = read_word[key];
        read_at_before[key]   = read_at[key];
      end
      read_word[key] = out_word[edge_count + cas_latency];
      read_at[key]   = $realtime;
    end
    burst_left--;
  endtask

  function automatic logic [31:0] default_word(int unsigned key);
    return key * 32'h9E37_79B9;
  endfunction

  always @(posedge clk) begin
    t_edge = $realtime;
    edge_count++;
    dqm_at[edge_count] = dqm;
    dqm_at.delete(edge_count - 4);
    out_word.delete(edge_count - 1);
    if (cke && $realtime - t_input_change < T_IS)
      fail($sformatf("input setup %0.2f ns", $realtime - t_input_change));

    if (cke && !cs_n) decode();
    else if (cke) burst_beat();

    // read data for the next edge, masked by the dqm of two edges before it
    fork
      begin
        #(T_OH + BOARD_DELAY) drive = 1'b0;
      end
      begin
        automatic int next = edge_count + 1;
        automatic bit due = out_word.exists(next) && dqm_at.exists(next - 2) && dqm_at[next - 2] != 4'hf;
        automatic logic [31:0] word = due ? out_word[next] : '0;
        #(T_AC + BOARD_DELAY);
        if (due) begin
          drive_word = word;
          drive      = 1'b1;
        end
      end
    join_none
  end

  task automatic decode();
    logic [2:0] cmd;
    cmd = {ras_n, cas_n, we_n};
    if (cmd != 3'b111) commands++;
    if (cmd != 3'b111 && first_command) begin
      first_command = 0;
      if ($realtime < T_POWER_UP) fail("command before the power-up wait");
    end
    if (cmd != 3'b111 && edge_count - edge_mrs < T_MRD && cmd != 3'b111)
      fail("command within tMRD of mode register set");

    case (cmd)
      3'b111: burst_beat();

      3'b011: begin
        burst_beat();
        if (active[ba]) fail($sformatf("activate to active bank %0d", ba));
        check_since(t_pre[ba], T_RP, "tRP");
        check_since(t_act[ba], T_RC, "tRC");
        check_since(t_last_act, T_RRD, "tRRD");
        check_since(t_ref, T_RFC, "tRFC");
        active[ba]   = 1;
        open_row[ba] = a;
        t_act[ba]    = $realtime;
        t_last_act   = $realtime;
      end

      3'b101, 3'b100: begin
        bit write;
        write = cmd == 3'b100;
        if (!mode_set) fail("access before mode register set");
        if (!active[ba]) fail($sformatf("%s to idle bank %0d", write ? "write" : "read", ba));
        if (a[10]) fail("auto precharge is not expected");
        check_since(t_act[ba], T_RCD, "tRCD");
        if (write && read_until >= edge_count)
          fail("write data collides with a read burst");
        if (write) writes++;
        else       reads++;
        start_burst(write, ba, a[8:0]);
        burst_beat();
        if (!write) read_until = edge_count + cas_latency + burst_length - 1;
      end

      3'b010: begin
        burst_beat();
        for (int b = 0; b < 4; b++)
          if (a[10] || ba == 2'(b)) begin
            if (active[b]) begin
              check_since(t_act[b], T_RAS, "tRAS");
              check_since(t_write_end[b], T_WR, "tWR");
              if (burst_left > 0 && burst_bank == b)
                fail($sformatf("precharge cuts a burst in bank %0d", b));
              if (!burst_write && read_until >= edge_count + cas_latency && burst_bank == b)
                fail($sformatf("precharge cuts read data in bank %0d", b));
            end
            active[b] = 0;
            t_pre[b]  = $realtime;
          end
      end

      3'b001: begin
        burst_beat();
        for (int b = 0; b < 4; b++) begin
          if (active[b]) fail($sformatf("refresh with bank %0d active", b));
          check_since(t_pre[b], T_RP, "tRP before refresh");
        end
        check_since(t_ref, T_RFC, "tRFC");
        if ($realtime - last_ref[ref_row] > REF_WINDOW)
          fail($sformatf("row %0d refreshed after %0.0f ns", ref_row, $realtime - last_ref[ref_row]));
        last_ref[ref_row] = $realtime;
        ref_row = (ref_row + 1) % REF_ROWS;
        t_ref = $realtime;
        refreshes++;
        if (!mode_set) init_refreshes++;
      end

      3'b000: begin
        for (int b = 0; b < 4; b++)
          if (active[b]) fail("mode register set with a bank active");
        if (init_refreshes < 2 && !mode_set) fail("mode register set before two auto refreshes");
        check_since(t_ref, T_RFC, "tRFC before mode register set");
        cas_latency  = int'(a[6:4]);
        burst_length = a[2:0] == 3'd7 ? 512 : 1 << a[2:0];
        single_write = a[9];
        if (a[3]) fail("interleaved bursts are not modelled");
        if (cas_latency < 2 || cas_latency > 3) fail("cas latency not 2 or 3");
        mode_set = 1;
        edge_mrs = edge_count;
        burst_left = 0;
      end

      3'b110: burst_left = 0;

      default: ;
    endcase
  endtask

  // every row must have been refreshed within the window up to now
  task automatic check_refresh_window();
    for (int r = 0; r < REF_ROWS; r++)
      if ($realtime - last_ref[r] > REF_WINDOW) begin
        fail($sformatf("row %0d not refreshed for %0.0f ns", r, $realtime - last_ref[r]));
        break;
      end
  endtask

  // testbench access by controller-local byte address
  function automatic int unsigned local_key(int unsigned local_addr);
    int col, bank, row;
    col  = (local_addr >> 2) & 9'h1ff;
    bank = ((local_addr >> 11) ^ (local_addr >> 13)) & 3;
    row  = (local_addr >> 13) & 12'hfff;
    return word_key(bank, row, col);
  endfunction

  function automatic bit written_local(int unsigned local_addr);
    return mem.exists(local_key(local_addr));
  endfunction

  function automatic logic [7:0] read_local(int unsigned local_addr);
    int unsigned key;
    logic [31:0] word;
    key  = local_key(local_addr);
    word = mem.exists(key) ? mem[key] : default_word(key);
    return word[8 * (local_addr & 3) +: 8];
  endfunction

  // global byte address, for the controller given by bit 9 xor bit 12
  function automatic int unsigned global_to_local(int unsigned addr);
    return ((addr >> 10) << 9) | (addr & 9'h1ff);
  endfunction

  function automatic logic [7:0] read_global(int unsigned addr);
    return read_local(global_to_local(addr));
  endfunction

  // the time of a read of the word at a global byte address since a given time that returned
  // the expected byte, the later of the last two reads first, or -1
  function automatic real read_matching(int unsigned addr, real since, logic [7:0] value);
    int unsigned key;
    int          lane;
    key  = local_key(global_to_local(addr));
    lane = int'(addr & 3);
    if (read_at.exists(key) && read_at[key] >= since && read_word[key][8 * lane +: 8] == value)
      return read_at[key];
    if (read_at_before.exists(key) && read_at_before[key] >= since &&
        read_word_before[key][8 * lane +: 8] == value)
      return read_at_before[key];
    return -1.0;
  endfunction

  function automatic real last_write(int unsigned addr);
    int unsigned key;
    key = local_key(global_to_local(addr));
    return written_at.exists(key) ? written_at[key] : -1.0;
  endfunction

  task automatic dump(string path);
    int fd;
    fd = $fopen(path, "w");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fdisplay(fd, "# bank row column word");
    foreach (mem[key])
      $fdisplay(fd, "%0d %0d %0d %08x", (key >> 9) & 3, key >> 11, key & 9'h1ff, mem[key]);
    $fclose(fd);
  endtask

endmodule
