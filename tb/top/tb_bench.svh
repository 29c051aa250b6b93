  // register reads of the bench bring-up, with the values that its tables give
  int bench_published [RINGS] = '{default: 0};

  always @(negedge core_clk)
    if (u_top.u_core.publish_valid) bench_published[u_top.u_core.publish_ring]++;

  task automatic bench_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    host_read(addr, value);
    if (value != expected)
      error($sformatf("bench read of %04h gave %08h, expected %08h", addr, value, expected));
  endtask

  function automatic logic [31:0] bench_ring_index(int published);
    return {21'd0, ~1'(published / RING_ENTRIES), 10'(published % RING_ENTRIES)};
  endfunction

  // before the configuration: identity, lock, memory, engine, rings and ports
  task automatic bench_idle_reads();
    bench_expect(16'h0000, 32'h4653_5031);
    bench_expect(16'h0004, 32'h0001_0000);
    bench_expect(16'h0008, 32'h0000_0001);
    bench_expect(16'h3000, 32'h0000_0001);
    bench_expect(16'h3400, 32'h0000_0003);
    bench_expect(16'h3404, 32'h3075_030d);
    bench_expect(16'h3800, 32'h0000_0003);
    bench_expect(16'h3804, 32'h3075_030d);
    bench_expect(16'h1004, 32'h0000_0007);
    bench_expect(16'h18c0, 32'h0000_0007);
    for (int p = 0; p < PORTS; p++) bench_expect(16'h2000 + 16'(16'h400 * p), 32'h0000_0003);
    for (int r = 0; r < RINGS; r++) bench_expect(16'h1840 + 16'(4 * r), 32'h0000_0400);
    $display("%t tb_top: bench reads before the configuration done", $realtime);
  endtask

  // the pool ranges rebuild the pool, and traffic waits for the ready bits
  task automatic bench_pools_ready();
    logic [31:0] value;
    int          polls = 0;
    do begin
      host_read(16'h18c0, value);
      polls++;
    end while (value != 32'h0000_0007 && polls < 100);
    if (value != 32'h0000_0007) error($sformatf("ring manager status %08h after %0d reads", value, polls));
    $display("%t tb_top: bench pools ready after %0d reads", $realtime, polls);
  endtask

  // at rest: each ring's next entry, and the first entry of a ring read from memory
  task automatic bench_traffic_reads();
    byte unsigned data [];
    ring_entry_t  entry;
    logic [127:0] raw;
    int           ring = -1;
    for (int r = 0; r < RINGS; r++) begin
      bench_expect(16'h1840 + 16'(4 * r), bench_ring_index(bench_published[r]));
      if (ring < 0 && bench_published[r] != 0) ring = r;
    end
    if (ring < 0) begin
      error("bench: no ring entry was published");
      return;
    end
    host_lock.get();
    u_usb.mem_read(26'(ring * 16384), 1, data);
    host_lock.put();
    for (int i = 0; i < 16; i++) raw[8 * i +: 8] = data[i];
    entry = ring_entry_t'(raw);
    if (!entry.phase || entry.length == 0 || entry.length > 13'd4096 ||
        entry.page < PAGE_W'(1020 * ring) || entry.page >= PAGE_W'(1020 * ring + 1020))
      error($sformatf("bench: ring %0d entry 0 reads %032h", ring, raw));
    $display("%t tb_top: bench reads after traffic done, ring %0d entry 0 page %0d length %0d", $realtime, ring,
             entry.page, entry.length);
  endtask
