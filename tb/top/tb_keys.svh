  // key of each bank of the hash units, taken from the key unit's words when
  // the bank turns over. a hash takes the current bank at its source address
  // and the frame's key is queued when the frame ends, because the bank can
  // be filled again once the hash is done
  string key_of_bank [2];
  string key_of_hash [PORTS];
  string key_config = "6d5a56da 255b0ec2 4167253d 43a38fb0 d0ca2bcb ae7b30b4 77cb2da3 8030f20c 6a42b73b beac01fa";
  string key_told [PORTS] = '{default: "6d5a56da 255b0ec2 4167253d 43a38fb0 d0ca2bcb ae7b30b4 77cb2da3 8030f20c 6a42b73b beac01fa"};
  string key_pending [PORTS][$];
  int    key_lines [PORTS];
  bit    key_bank_seen = 1'b0;
  bit    key_bank_last;

`ifndef NETLIST
  function automatic string key_words();
    string text = "";
    for (int i = 0; i < 10; i++)
      text = {text, i == 0 ? "" : " ", $sformatf("%08h", u_top.u_core.u_hash_key.word[i])};
    return text;
  endfunction

  function automatic logic [PORTS-1:0] frame_ends();
    return {u_top.u_core.g_parser[3].u_parser.end_pending, u_top.u_core.g_parser[2].u_parser.end_pending,
            u_top.u_core.g_parser[1].u_parser.end_pending, u_top.u_core.g_parser[0].u_parser.end_pending};
  endfunction

  function automatic logic [PORTS-1:0] hash_starts();
    return {u_top.u_core.g_parser[3].u_parser.u_hash.clear, u_top.u_core.g_parser[2].u_parser.u_hash.clear,
            u_top.u_core.g_parser[1].u_parser.u_hash.clear, u_top.u_core.g_parser[0].u_parser.u_hash.clear};
  endfunction

  always @(negedge core_clk)
    if (!core_rst_n) begin
      key_bank_seen = 1'b0;
      foreach (key_pending[p]) key_pending[p].delete();
    end else begin
      logic [PORTS-1:0] ends, starts;
      if (!key_bank_seen || u_top.u_core.u_hash_key.key_bank != key_bank_last)
        key_of_bank[u_top.u_core.u_hash_key.key_bank] = key_words();
      key_bank_seen = 1'b1;
      key_bank_last = u_top.u_core.u_hash_key.key_bank;
      ends   = frame_ends();
      starts = hash_starts();
      for (int p = 0; p < PORTS; p++) begin
        if (ends[p]) key_pending[p].push_back(key_of_hash[p]);
        if (starts[p]) key_of_hash[p] = key_of_bank[u_top.u_core.u_hash_key.key_bank];
      end
    end

  // a K line goes ahead of the first steered descriptor of a port hashed
  // with another key than the last one named for it
  task automatic key_accept(int p, descriptor_t d, longint slot);
    string key;
    if (key_pending[p].size() == 0) begin
      error($sformatf("port %0d descriptor accepted with no frame end seen", p));
      return;
    end
    key = key_pending[p].pop_front();
    if (d.cls == CLASS_TCP && key != key_told[p]) begin
      accept_pending.push_back(pending(slot, $sformatf("K %0d %s", p, key)));
      key_told[p] = key;
      key_lines[p]++;
    end
  endtask
`endif

  function automatic void key_core_reset();
    foreach (key_told[p]) key_told[p] = key_config;
  endfunction

  function automatic logic [31:0] key_scenario_word(int round, int i);
    return 32'h9e37_79b9 * (round * 16 + i + 1) ^ 32'h5bd1_e995;
  endfunction

  // the scenario writes three keys while every port carries traffic
  task automatic key_write_scenario();
    for (int round = 1; round <= 3; round++) begin
      #(120us);
      $display("%t tb_top: hash key write %0d", $realtime, round);
      if (round < 3)
        for (int i = 0; i < 10; i++) host_write(16'h0400 + 16'(4 * i), key_scenario_word(round, i));
      else begin
        // two writes back to back, so that the second meets the bank copy of the first
        host_lock.get();
        u_usb.reg_writes('{16'h0400, 16'h0404}, '{key_scenario_word(round, 0), key_scenario_word(round, 1)});
        host_lock.put();
      end
    end
  endtask

  task automatic key_results(int fd);
    $fwrite(fd, "key_lines %0d %0d %0d %0d\n", key_lines[0], key_lines[1], key_lines[2], key_lines[3]);
    if (scenario == "key_write")
      foreach (key_lines[p])
        if (key_lines[p] < 3) error($sformatf("port %0d took %0d new keys, the scenario wrote 3", p, key_lines[p]));
  endtask
