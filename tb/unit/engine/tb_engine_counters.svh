  // engine counters against the engine's own outputs
  longint seen_accepts = 0, seen_bytes = 0;
  longint seen_kind [8] = '{default: 0};

  always @(posedge clk)
    if (rst_n) begin
      if (mon_accept_valid) seen_accepts++;
      if (trace_valid) begin
        seen_kind[trace.kind]++;
        if (trace.kind == KIND_MERGE || trace.kind == KIND_HOLD) seen_bytes += trace.length;
      end
    end

  task automatic engine_counter(input int index, output longint value);
    logic [31:0] low;
    @(negedge clk);
    cfg_addr = 8'(8'h40 + 2 * index);
    cfg_rd_engine = 1'b1;
    @(negedge clk);
    cfg_rd_engine = 1'b0;
    low = cfg_rdata_engine;
    cfg_addr = 8'(8'h41 + 2 * index);
    cfg_rd_engine = 1'b1;
    @(negedge clk);
    cfg_rd_engine = 1'b0;
    value = {cfg_rdata_engine[15:0], low};
  endtask

  task automatic check_counters();
    longint value, accepted, idle;
    int     at;
    string  names [8] = '{"MERGE", "HOLD", "DROP", "FLUSH", "EVICT", "COMPLETE", "", ""};
    int     index [8] = '{4, 5, 2, 6, 7, 8, -1, -1};

    engine_counter(0, value);
    if (value != seen_bytes) $fatal(1, "engine bytes counter %0d, records carry %0d bytes", value, seen_bytes);
    for (int k = 0; k < 6; k++) begin
      engine_counter(index[k], value);
      if (value != seen_kind[k]) $fatal(1, "%s counter %0d, %0d records", names[k], value, seen_kind[k]);
    end

    // every slot is a descriptor or an idle check
    engine_counter(1, accepted);
    if (accepted != seen_accepts) $fatal(1, "descriptor counter %0d, %0d accepted", accepted, seen_accepts);
    engine_counter(11, idle);
    at = cycle;
    if (accepted + idle > at / 6 + 2 || accepted + idle + 2 < at / 6)
      $fatal(1, "%0d descriptors and %0d idle checks in %0d cycles", accepted, idle, at);
    $display("counters: %0d bytes, %0d descriptors, %0d idle checks", seen_bytes, accepted, idle);
  endtask
