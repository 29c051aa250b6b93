  // flow table injection window and engine counters
  localparam logic [15:0] ECC_MASK          = 16'h0c00;
  localparam logic [15:0] ECC_CONTROL       = 16'h0c0c;
  localparam logic [15:0] ECC_CAPTURED_SET  = 16'h0c14;
  localparam logic [15:0] ECC_CAPTURED_CODE = 16'h0c18;
  localparam logic [15:0] ECC_CORRECTED     = 16'h1148;
  localparam logic [15:0] ECC_UNCORRECTABLE = 16'h1150;

  localparam int ECC_VALID_BIT = 56;  // word 1
  localparam int ECC_FLAG_BIT  = 60;  // word 1, spare
  localparam int ECC_STATE_BIT = 45;  // word 2, spare

  // a write that the mask changed, on the accept log after the D line of the
  // descriptor whose write back it was, so the model applies it from the next one
  function automatic void ecc_monitor();
    logic [5:0] hit;
    hit = u_top.u_core.u_engine.u_flow_table.inject_hit;
    for (int k = 0; k < 6; k++)
      if (hit[k])
        accept_pending.push_back(pending(slot_now - 6, $sformatf("F %0d %0d %0d %0d",
            u_top.u_core.u_engine.u_flow_table.wr_set, k / 3, k % 3,
            $countones(u_top.u_core.u_engine.u_flow_table.inject_mask))));
  endfunction

  // flows of the latest ring entries in memory, per way, and flows that must
  // publish a flagged page after a double error
  int ecc_live_flow [2] = '{-1, -1};
  bit ecc_flag_due [int];

  always @(negedge core_clk)
    if (monitors_on && core_rst_n && u_top.u_core.publish_valid) begin
      logic [127:0] raw;
      ring_entry_t  entry;
      int unsigned  address;
      address = u_top.u_core.publish_ring * 16384 + u_top.u_core.publish_index * 16;
      for (int i = 0; i < 16; i++) raw[8 * i +: 8] = memory_byte(address + i);
      entry = ring_entry_t'(raw);
      if (entry.reason != CLOSE_FIN && entry.reason != CLOSE_RST && entry.reason != CLOSE_EVICT_FLOW)
        ecc_live_flow[entry.flow % 2] = entry.flow;
      if (entry.disc && ecc_flag_due.exists(entry.flow)) ecc_flag_due.delete(entry.flow);
    end

  // errors seen by size, data or check bit and direction, each index 1 for double, check and 0 to 1
  bit ecc_seen [2][2][2];
  int ecc_injections = 0;

  task automatic ecc_counts(output longint corrected, output longint uncorrectable);
    host_counter(ECC_CORRECTED, corrected);
    host_counter(ECC_UNCORRECTABLE, uncorrectable);
  endtask

  // arm one injection into a set, wait until a write takes it and the next lookup counts it
  task automatic ecc_inject(string name, int set, int way, int word, int positions [$],
                            output logic [71:0] code);
    logic [71:0] mask = '0;
    logic [31:0] value;
    longint      corrected_before, uncorrectable_before, corrected, uncorrectable;
    real         start;
    bit          double;

    foreach (positions[i]) mask[positions[i]] = 1'b1;
    double = positions.size() == 2;
    code = '0;
    ecc_counts(corrected_before, uncorrectable_before);
    host_write(ECC_MASK, mask[31:0]);
    host_write(ECC_MASK + 16'd4, mask[63:32]);
    host_write(ECC_MASK + 16'd8, {24'h0, mask[71:64]});
    host_write(ECC_CONTROL, {6'h0, 10'(set), 7'h0, 1'b1, 1'b0, 3'(3 * way + word), 3'h0, 1'b1});

    // stored
    start = $realtime;
    do begin
      #(2us);
      host_read(ECC_CONTROL, value);
    end while (value[0] && $realtime - start < 400us);
    if (value[0]) begin
      error($sformatf("ecc %s: no write of set %0d took the mask within 400 us", name, set));
      host_write(ECC_CONTROL, '0);
      return;
    end
    host_read(ECC_CAPTURED_SET, value);
    if (value[9:0] != 10'(set)) error($sformatf("ecc %s: mask stored in set %0d, not %0d", name, value[9:0], set));
    host_read(ECC_CAPTURED_CODE, value);
    code[31:0] = value;
    host_read(ECC_CAPTURED_CODE + 16'd4, value);
    code[63:32] = value;
    host_read(ECC_CAPTURED_CODE + 16'd8, value);
    code[71:64] = value[7:0];
    foreach (positions[i]) ecc_seen[double][positions[i] >= 64][!code[positions[i]]] = 1'b1;
    if (double) ecc_flag_due[set * 2 + way] = 1'b1;
    ecc_injections++;

    // counted by the next lookup of the set
    start = $realtime;
    do begin
      #(2us);
      ecc_counts(corrected, uncorrectable);
    end while (corrected == corrected_before && uncorrectable == uncorrectable_before && $realtime - start < 400us);
    #(50us);
    ecc_counts(corrected, uncorrectable);
    $display("%t tb_top: ecc %s in set %0d way %0d word %0d, corrected +%0d, uncorrectable +%0d", $realtime, name,
             set, way, word, corrected - corrected_before, uncorrectable - uncorrectable_before);
    if (!double && (corrected != corrected_before + 1 || uncorrectable != uncorrectable_before))
      error($sformatf("ecc %s: corrected +%0d and uncorrectable +%0d, expected +1 and +0", name,
                      corrected - corrected_before, uncorrectable - uncorrectable_before));
    if (double && (corrected != corrected_before || uncorrectable == uncorrectable_before))
      error($sformatf("ecc %s: corrected +%0d and uncorrectable +%0d, expected +0 and at least +1", name,
                      corrected - corrected_before, uncorrectable - uncorrectable_before));
  endtask

  task automatic ecc_target(int way, output int set);
    while (ecc_live_flow[way] < 0) #(5us);
    set = ecc_live_flow[way] / 2;
  endtask

  // a check bit of the code that holds the given value, -1 if none
  function automatic int ecc_check_bit(logic [71:0] code, logic value, int skip = -1);
    for (int j = 64; j < 72; j++)
      if (code[j] == value && j != skip) return j;
    return -1;
  endfunction

  task automatic ecc_scenario();
    logic [71:0] code, key_code;
    longint      corrected, uncorrectable;
    int          set, bit_one, bit_zero;

    #(100us);

    // single errors in data bits, both directions and both ways. the captured
    // word must show a live flow's valid bit and a spare bit as encoded
    ecc_target(0, set);
    ecc_inject("single data 0 to 1", set, 0, 1, '{ECC_FLAG_BIT}, code);
    if (code[ECC_FLAG_BIT] !== 1'b0) error("ecc: the captured word has a spare bit set");
    ecc_target(1, set);
    ecc_inject("single data 1 to 0", set, 1, 1, '{ECC_VALID_BIT}, code);
    if (code[ECC_VALID_BIT] !== 1'b1) error("ecc: the captured word of a live flow is not valid");

    // the key word keeps its code while the flow lives, so a first check bit
    // error reads it and the next ones choose bits of known value
    ecc_target(0, set);
    ecc_inject("single check", set, 0, 0, '{64}, key_code);
    bit_one = ecc_check_bit(key_code, 1'b1);
    bit_zero = ecc_check_bit(key_code, 1'b0);
    if (bit_one < 0 || bit_zero < 0) begin
      error("ecc: the key word's check bits all hold one value");
    end else begin
      ecc_inject("single check, other value", set, 0, 0, '{key_code[64] ? bit_zero : bit_one}, code);
      if (code !== key_code) error("ecc: the key word was captured with another code");
      ecc_inject("double check", set, 0, 0, '{bit_one, bit_zero}, code);
      if (code !== key_code) error("ecc: the key word was captured with another code");
    end

    // double errors in data bits and in a data and a check bit
    ecc_target(1, set);
    ecc_inject("double data", set, 1, 1, '{ECC_VALID_BIT, ECC_FLAG_BIT + 1}, code);
    ecc_target(0, set);
    ecc_inject("double data and check", set, 0, 2, '{ECC_STATE_BIT, 66}, code);

    // end of traffic, then the counts for the model
    while (!traffic_done() || $realtime - last_activity < quiet_us * 1us) #(5us);
    for (int double = 0; double < 2; double++)
      for (int check = 0; check < 2; check++)
        for (int rising = 0; rising < 2; rising++)
          if (!ecc_seen[double][check][rising])
            error($sformatf("ecc: no %s error in a %s bit from %0d to %0d", double ? "double" : "single",
                            check ? "check" : "data", !rising, rising));
    foreach (ecc_flag_due[flow]) error($sformatf("ecc: flow %0d published no flagged page after its double error", flow));
    ecc_counts(corrected, uncorrectable);
    $fwrite(results_fd, "ecc_injections %0d\n", ecc_injections);
    $fwrite(results_fd, "count_flow_corrected %0d\ncount_flow_uncorrectable %0d\n", corrected, uncorrectable);
  endtask
