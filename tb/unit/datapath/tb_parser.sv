module tb_parser;
  import fs_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  initial #1 rst_n = 1'b0;
  logic        rx_valid = 1'b0, rx_ready;
  logic [31:0] rx_data = '0;
  logic        rx_first = 1'b0, rx_last = 1'b0;
  logic [1:0]  rx_count = '0;
  logic        desc_valid, desc_ready = 1'b0;
  descriptor_t desc;
  logic        stage_valid, stage_ready = 1'b0;
  logic [31:0] stage_data;
  logic [2:0]  stage_bytes;
  logic        stage_end;
  logic        cfg_rd = 1'b0;
  logic [9:2]  cfg_addr = '0;
  logic        cfg_hit;
  logic [31:0] cfg_rdata;
  logic [319:0] full_key =
    320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;
  logic [39:0]  key_head;
  logic         key_bank;
  logic         key_wr;
  logic [4:0]   key_addr;
  logic [7:0]   key_byte;
  logic         key_old;
  logic         key_hit;
  logic [31:0]  key_rdata;
  logic         key_cfg_wr = 1'b0;
  logic [9:2]   key_cfg_addr = '0;
  logic [31:0]  key_cfg_wdata = '0;

  int passed = 0, failed = 0;

  always #5 clk = !clk;

  fs_hash_key #(.UNITS(1)) u_key (
    .clk, .rst_n, .cfg_wr(key_cfg_wr), .cfg_rd(1'b0), .cfg_addr(key_cfg_addr), .cfg_wdata(key_cfg_wdata),
    .cfg_hit(key_hit), .cfg_rdata(key_rdata), .key_head, .key_bank, .key_wr, .key_addr, .key_byte,
    .key_old
  );

  fs_parser #(.COUNTER_BASE(8'h40)) dut (
    .clk, .rst_n, .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_count,
    .key_head, .key_bank, .key_wr, .key_addr, .key_byte, .key_old,
    .desc_valid, .desc_ready, .desc, .stage_valid, .stage_ready, .stage_data, .stage_bytes,
    .stage_end, .cfg_rd, .cfg_addr, .cfg_hit, .cfg_rdata
  );

  task automatic check(input string what, input logic [255:0] got, input logic [255:0] want);
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %h, want %h", what, got, want);
    end
  endtask

  typedef struct {
    bit          vlan;
    bit [11:0]   vid;
    bit [15:0]   etype;
    bit [3:0]    version;
    bit [3:0]    ihl;
    int          total_adjust;
    bit          mf;
    bit [12:0]   frag_off;
    bit [7:0]    proto;
    bit          bad_csum;
    bit [31:0]   src, dst;
    bit [15:0]   sport, dport;
    bit [31:0]   seq;
    bit [3:0]    doff;
    bit [7:0]    tcp_flags;
    int          payload;
    int          cut;
  } spec_t;

  typedef struct {
    logic [31:0] data;
    logic [2:0]  bytes;
    logic        last;
  } word_t;

  typedef byte unsigned bytes_t [$];

  bytes_t      frames [$];
  int          src_words [$];
  descriptor_t want_desc [$];
  word_t       want_words [$];
  longint      tally_bytes, tally_frames, tally_drops, tally_stall;
  longint      tally_class [8];
  int          frames_sent, descs_seen;

  function automatic logic [31:0] toeplitz(input logic [319:0] k, input logic [95:0] data);
    logic [31:0] r = '0;
    for (int i = 0; i < 96; i++)
      if (data[95 - i]) r ^= k[319 - i -: 32];
    return r;
  endfunction

  function automatic spec_t tcp_spec(input int payload);
    spec_t s;
    s.vlan = 0; s.vid = 0; s.etype = 16'h0800; s.version = 4; s.ihl = 5; s.total_adjust = 0;
    s.mf = 0; s.frag_off = 0; s.proto = 6; s.bad_csum = 0;
    s.src = $urandom; s.dst = $urandom; s.sport = 16'($urandom); s.dport = 16'($urandom);
    s.seq = $urandom; s.doff = 5; s.tcp_flags = 8'h10; s.payload = payload; s.cut = 0;
    return s;
  endfunction

  // builds the frame and queues what the parser must produce for it
  task automatic add_frame(input spec_t s);
    bytes_t f;
    byte unsigned pay [$];
    int ip_start, total, ip_bytes, sum, head;
    class_e cls;
    descriptor_t d;

    repeat (12) f.push_back(8'($urandom));
    if (s.vlan) begin
      f.push_back(8'h81); f.push_back(8'h00);
      f.push_back({4'h0, s.vid[11:8]}); f.push_back(s.vid[7:0]);
    end
    f.push_back(s.etype[15:8]); f.push_back(s.etype[7:0]);
    ip_start = f.size();
    for (int i = 0; i < s.payload; i++) pay.push_back(8'($urandom));
    total = 4 * s.ihl + 4 * s.doff + s.payload + s.total_adjust;

    if (s.etype == 16'h0800) begin
      f.push_back({s.version, s.ihl}); f.push_back(8'h00);
      f.push_back(8'(total >> 8)); f.push_back(8'(total));
      f.push_back(8'h12); f.push_back(8'h34);
      f.push_back({2'b00, s.mf, s.frag_off[12:8]}); f.push_back(s.frag_off[7:0]);
      f.push_back(8'd64); f.push_back(s.proto); f.push_back(8'h00); f.push_back(8'h00);
      for (int i = 3; i >= 0; i--) f.push_back(8'(s.src >> (8 * i)));
      for (int i = 3; i >= 0; i--) f.push_back(8'(s.dst >> (8 * i)));
      for (int i = 20; i < 4 * s.ihl; i++) f.push_back(8'h01);
      while (f.size() < ip_start + 4 * s.ihl) f.push_back(8'h00);
      while (f.size() > ip_start + 4 * s.ihl) void'(f.pop_back());
      sum = 0;
      for (int i = 0; i < 4 * s.ihl; i += 2) sum += {f[ip_start + i], f[ip_start + i + 1]};
      while (sum > 16'hffff) sum = (sum & 16'hffff) + (sum >> 16);
      sum = ~sum & 16'hffff;
      if (s.bad_csum) sum ^= 16'h0100;
      f[ip_start + 10] = 8'(sum >> 8); f[ip_start + 11] = 8'(sum);

      head = f.size();
      f.push_back(s.sport[15:8]); f.push_back(s.sport[7:0]);
      f.push_back(s.dport[15:8]); f.push_back(s.dport[7:0]);
      for (int i = 3; i >= 0; i--) f.push_back(8'(s.seq >> (8 * i)));
      repeat (4) f.push_back(8'($urandom));
      f.push_back({s.doff, 4'h0}); f.push_back(s.tcp_flags);
      repeat (6) f.push_back(8'($urandom));
      while (f.size() < head + 4 * s.doff) f.push_back(8'h01);
      while (f.size() > head + 4 * s.doff) void'(f.pop_back());
    end
    foreach (pay[i]) f.push_back(pay[i]);
    while (f.size() < 60) f.push_back(8'h00);
    if (s.cut > 0) while (f.size() > s.cut) void'(f.pop_back());

    // expected class, in the order of the design document
    ip_bytes = f.size() - ip_start;
    if (s.etype != 16'h0800)                                     cls = CLASS_NOT_IPV4;
    else if (s.version != 4 || s.ihl < 5 || total < 4 * s.ihl || total > ip_bytes)
                                                                 cls = CLASS_MALFORMED;
    else if (s.bad_csum)                                         cls = CLASS_BAD_CSUM;
    else if (s.mf || s.frag_off != 0)                            cls = CLASS_FRAGMENT;
    else if (s.proto != 6)                                       cls = CLASS_NOT_TCP;
    else if (s.doff < 5 || total < 4 * (s.ihl + s.doff))        cls = CLASS_MALFORMED;
    else                                                         cls = CLASS_TCP;

    d = '0;
    d.cls = cls;
    if (cls == CLASS_TCP) begin
      int len = total - 4 * (s.ihl + s.doff);
      d.syn  = s.tcp_flags[1];
      d.fin  = s.tcp_flags[0];
      d.rst  = s.tcp_flags[2];
      d.len  = 11'(len);
      d.seq  = s.seq;
      d.hash = toeplitz(full_key, {s.src, s.dst, s.sport, s.dport});
      d.key  = {s.src, s.dst, s.sport, s.dport, 8'd6};
      d.vlan = s.vlan ? s.vid : 12'h0;
      for (int i = 0; i < len; i += 4) begin
        word_t w;
        w.data = '0;
        w.bytes = 3'(len - i >= 4 ? 4 : len - i);
        w.last = len - i <= 4;
        for (int b = 0; b < 4 && i + b < len; b++) w.data[8 * b +: 8] = pay[i + b];
        want_words.push_back(w);
      end
    end else begin
      tally_drops++;
    end
    tally_class[cls]++;
    tally_frames++;
    tally_bytes += f.size();
    want_desc.push_back(d);
    frames.push_back(f);
    src_words.push_back((ip_start + 15) / 4);
  endtask

  // input with random gaps
  int gap_percent = 20;
  int sending_word = -1, sending_src_word = -1;

  // key writes during traffic. the host's key after each write is kept with
  // the cycle of its write strobe, and every steered frame records the cycle
  // in which its source address word was taken
  typedef logic [319:0] key_t;
  key_t   key_states [$];
  longint key_cycles [$];
  longint src_cycles [$];
  longint cycle = 0;
  longint frame_src;
  bit     key_mode = 1'b0;
  bit     key_exact = 1'b0;
  int     key_used = 0;
  int     key_frames [4];
  int     boundary_seen [2];

  int     copy_waits = 0;

  always @(negedge clk) cycle++;
  always @(posedge clk) if (u_key.pending && u_key.sweep[4] && key_old) copy_waits++;

  always @(posedge clk) begin
    if (rst_n && rx_valid && rx_ready && sending_word == sending_src_word) frame_src = cycle;
    if (key_cfg_wr && key_cfg_addr[9:4] == '0) begin
      key_t k;
      k = key_states[key_states.size() - 1];
      k[319 - 32 * int'(key_cfg_addr[3:2]) -: 32] = key_cfg_wdata;
      key_states.push_back(k);
      key_cycles.push_back(cycle);
    end
  end

  task automatic key_write(input int word, input logic [31:0] value);
    @(negedge clk) begin key_cfg_wr = 1'b1; key_cfg_addr = 8'(word); key_cfg_wdata = value; end
    @(negedge clk) key_cfg_wr = 1'b0;
  endtask

  // a hash takes a key written at least 17 cycles before its source address
  // and never one older than the key of an earlier frame. with isolated
  // writes it takes exactly the newest such key
  task automatic check_key(input descriptor_t got, input longint src);
    int newest, found;
    newest = 0;
    for (int i = 1; i < key_states.size(); i++) if (key_cycles[i] + 17 <= src) newest = i;
    found = -1;
    for (int i = newest; i >= key_used && found < 0; i--)
      if (toeplitz(key_states[i], got.key[103:8]) == got.hash) found = i;
    if (found < 0) begin
      failed++;
      $display("FAIL hash %h of a frame with its source address at cycle %0d matches no key from %0d to %0d",
               got.hash, src, key_used, newest);
      for (int i = 0; i < key_states.size(); i++)
        if (toeplitz(key_states[i], got.key[103:8]) == got.hash || (i > newest - 4 && i < newest + 4))
          $display("  key %0d written at %0d matches %0d", i, key_cycles[i],
                   toeplitz(key_states[i], got.key[103:8]) == got.hash);
    end else if (key_exact && found != newest) begin
      failed++;
      $display("FAIL source address %0d cycles after the write took key %0d, want %0d",
               src - key_cycles[newest < key_cycles.size() - 1 ? newest + 1 : newest], found, newest);
    end else begin
      passed++;
      key_used = found;
    end
  endtask

  task automatic send_all();
    while (frames.size() > 0) begin
      bytes_t f = frames.pop_front();
      int words = (f.size() + 3) / 4;
      sending_src_word = src_words.pop_front();
      frame_src = -1;
      for (int w = 0; w < words; w++) begin
        sending_word = w;
        while ($urandom_range(99) < gap_percent) begin
          rx_valid = 1'b0;
          @(negedge clk);
        end
        rx_valid = 1'b1;
        rx_first = w == 0;
        rx_last  = w == words - 1;
        rx_count = 2'(rx_last ? f.size() - 4 * w - 1 : 3);
        rx_data  = '0;
        for (int b = 0; b < 4 && 4 * w + b < f.size(); b++) rx_data[8 * b +: 8] = f[4 * w + b];
        @(posedge clk);
        while (!rx_ready) begin
          if (rst_n) tally_stall++;
          @(posedge clk);
        end
        @(negedge clk);
      end
      rx_valid = 1'b0;
      rx_first = 1'b0;
      rx_last  = 1'b0;
      sending_word = -1;
      src_cycles.push_back(frame_src);
      frames_sent++;
    end
  endtask

  // outputs with random back-pressure
  int desc_ready_percent = 70, stage_ready_percent = 70;

  always @(negedge clk) begin
    desc_ready  <= $urandom_range(99) < desc_ready_percent;
    stage_ready <= $urandom_range(99) < stage_ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && desc_valid && desc_ready) begin
      descs_seen++;
      if (want_desc.size() == 0) begin
        failed++;
        $display("FAIL unexpected descriptor %h", desc);
      end else begin
        descriptor_t w, got;
        longint      src;
        w = want_desc.pop_front();
        got = desc;
        src = src_cycles.pop_front();
        if (key_mode && w.cls == CLASS_TCP) begin
          check_key(got, src);
          got.hash = w.hash;
        end
        check($sformatf("descriptor %0d", descs_seen), 256'(got), 256'(w));
      end
    end
    if (rst_n && stage_valid && stage_ready) begin
      if (want_words.size() == 0) begin
        failed++;
        $display("FAIL unexpected staging word %h", stage_data);
      end else begin
        word_t w;
        logic [31:0] mask;
        w = want_words.pop_front();
        mask = 32'hffff_ffff >> (8 * (4 - int'(w.bytes)));
        check("staging bytes", 256'(stage_bytes), 256'(w.bytes));
        check("staging data", 256'(stage_data & mask), 256'(w.data));
        check("staging end", 256'(stage_end), 256'(w.last));
      end
    end
  end

  task automatic drain();
    for (int t = 0; t < 20000 && (want_desc.size() != 0 || want_words.size() != 0); t++)
      @(negedge clk);
    check("all descriptors out", 256'(want_desc.size()), 256'(0));
    check("all payload out", 256'(want_words.size()), 256'(0));
  endtask

  task automatic read_counter(input int index, output logic [47:0] value);
    @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = 8'h40 + 8'(2 * index); end
    @(negedge clk) begin cfg_rd = 1'b0; value[31:0] = cfg_rdata; end
    @(negedge clk) begin cfg_rd = 1'b1; cfg_addr = 8'h40 + 8'(2 * index + 1); end
    @(negedge clk) begin cfg_rd = 1'b0; value[47:32] = cfg_rdata[15:0]; end
  endtask

  initial begin
    spec_t s;
    logic [47:0] value;
    int base;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // directed frames
    add_frame(tcp_spec(100));
    s = tcp_spec(37); s.vlan = 1; s.vid = 12'h5a3; add_frame(s);
    s = tcp_spec(5); s.ihl = 8; s.doff = 8; add_frame(s);
    s = tcp_spec(2); add_frame(s);
    s = tcp_spec(0); s.tcp_flags = 8'h02; add_frame(s);
    s = tcp_spec(0); s.tcp_flags = 8'h11; add_frame(s);
    s = tcp_spec(9); s.tcp_flags = 8'h14; add_frame(s);
    s = tcp_spec(1460); add_frame(s);
    s = tcp_spec(1456); s.vlan = 1; s.vid = 12'hfff; add_frame(s);
    s = tcp_spec(3); s.vlan = 1; s.ihl = 15; s.doff = 15; add_frame(s);
    s = tcp_spec(40); s.etype = 16'h0806; add_frame(s);
    s = tcp_spec(60); s.etype = 16'h86dd; add_frame(s);
    s = tcp_spec(60); s.vlan = 1; s.etype = 16'h86dd; add_frame(s);
    s = tcp_spec(30); s.proto = 17; add_frame(s);
    s = tcp_spec(30); s.mf = 1; add_frame(s);
    s = tcp_spec(30); s.frag_off = 13'd185; add_frame(s);
    s = tcp_spec(30); s.bad_csum = 1; add_frame(s);
    s = tcp_spec(30); s.ihl = 4; add_frame(s);
    s = tcp_spec(30); s.version = 6; add_frame(s);
    s = tcp_spec(30); s.doff = 4; add_frame(s);
    s = tcp_spec(30); s.total_adjust = 1; add_frame(s);
    s = tcp_spec(300); s.total_adjust = 3; add_frame(s);
    s = tcp_spec(30); s.cut = 50; add_frame(s);
    s = tcp_spec(0); s.cut = 40; add_frame(s);
    s = tcp_spec(8); s.total_adjust = -10; add_frame(s);
    add_frame(tcp_spec(11));

    // frames carrying the published hash vectors
    s = tcp_spec(21); s.src = 32'h4209_95bb; s.dst = 32'ha18e_6450; s.sport = 2794; s.dport = 1766;
    add_frame(s);
    check("published vector", 256'(want_desc[want_desc.size() - 1].hash), 256'(32'h51cc_c178));
    s = tcp_spec(22); s.vlan = 1; s.ihl = 6; s.src = 32'h9927_a3bf; s.dst = 32'hcabc_7f02;
    s.sport = 44251; s.dport = 1303;
    add_frame(s);
    check("published vector", 256'(want_desc[want_desc.size() - 1].hash), 256'(32'h10e8_28a2));
    send_all();
    drain();

    // random mix with heavy back-pressure
    desc_ready_percent = 30;
    stage_ready_percent = 25;
    for (int n = 0; n < 400; n++) begin
      int kind = $urandom_range(19);
      s = tcp_spec($urandom_range(99) < 15 ? $urandom_range(1200, 1460) : $urandom_range(0, 80));
      s.vlan = $urandom_range(1);
      s.vid  = 12'($urandom);
      if ($urandom_range(3) == 0) s.ihl  = 4'($urandom_range(5, 7));
      if ($urandom_range(3) == 0) s.doff = 4'($urandom_range(5, 8));
      s.tcp_flags = 8'($urandom);
      if (kind == 0) s.etype = 16'h0806;
      if (kind == 1) s.proto = 17;
      if (kind == 2) s.mf = 1;
      if (kind == 3) s.bad_csum = 1;
      if (kind == 4) s.total_adjust = $urandom_range(1, 5);
      if (kind == 5) s.doff = 4'($urandom_range(0, 4));
      add_frame(s);
    end
    send_all();
    drain();

    // a stalled engine and mover hold the input once three payloads of 250
    // words leave less than 368 of the 1,024 staging words
    desc_ready_percent = 0;
    stage_ready_percent = 0;
    gap_percent = 0;
    for (int n = 0; n < 6; n++) add_frame(tcp_spec(1000));
    base = frames_sent;
    fork
      send_all();
      begin
        repeat (3000) @(negedge clk);
        check("frames accepted while stalled", 256'(frames_sent - base), 256'(3));
        desc_ready_percent = 100;
        repeat (3000) @(negedge clk);
        check("frames accepted with a stalled mover", 256'(frames_sent - base), 256'(3));
        stage_ready_percent = 100;
      end
    join
    drain();
    for (int n = 0; n < 9; n++) add_frame(tcp_spec(0));
    desc_ready_percent = 0;
    base = frames_sent;
    fork
      send_all();
      begin
        repeat (500) @(negedge clk);
        check("descriptor queue holds four", 256'(dut.queue_count), 256'(4));
        check("frames accepted with a full queue", 256'(frames_sent - base), 256'(4));
        desc_ready_percent = 100;
      end
    join
    drain();

    // a reset in mid-frame empties the parser, and a frame offered during the
    // reset is taken once it ends
    desc_ready_percent = 70;
    stage_ready_percent = 70;
    gap_percent = 10;
    for (int n = 0; n < 30; n++) add_frame(tcp_spec($urandom_range(0, 300)));
    fork
      send_all();
      repeat (400) @(negedge clk);
    join_any
    disable fork;
    rst_n = 1'b0;
    @(negedge clk);
    check("no descriptor in reset", 256'(desc_valid), 256'(0));
    check("no payload in reset", 256'(stage_valid), 256'(0));
    frames.delete();
    src_words.delete();
    src_cycles.delete();
    want_desc.delete();
    want_words.delete();
    tally_bytes = 0; tally_frames = 0; tally_drops = 0; tally_stall = 0;
    foreach (tally_class[c]) tally_class[c] = 0;
    for (int n = 0; n < 20; n++) add_frame(tcp_spec($urandom_range(0, 300)));
    gap_percent = 0;
    fork
      send_all();
      begin
        repeat (3) begin
          @(posedge clk);
          check("nothing taken in reset", 256'(rx_ready), 256'(0));
        end
        @(negedge clk) rst_n = 1'b1;
      end
    join
    drain();

    // counters
    read_counter(0, value); check("byte counter", 256'(value), 256'(tally_bytes));
    read_counter(1, value); check("frame counter", 256'(value), 256'(tally_frames));
    read_counter(2, value); check("drop counter", 256'(value), 256'(tally_drops));
    read_counter(3, value); check("stall counter", 256'(value), 256'(tally_stall));
    for (int c = 1; c <= 5; c++) begin
      read_counter(3 + c, value);
      check($sformatf("class %0d counter", c), 256'(value), 256'(tally_class[c]));
    end

    // key write against the source address, one isolated write per frame
    // with the frame started 2 to 16 cycles after it, so that the source
    // address is taken 9 to 23 cycles after the write
    key_states = '{full_key};
    key_cycles = '{-1000};
    key_used = 0;
    key_mode = 1'b1;
    key_exact = 1'b1;
    desc_ready_percent = 100;
    stage_ready_percent = 100;
    gap_percent = 0;
    repeat (50) @(negedge clk);
    for (int offset = 2; offset <= 16; offset++) begin
      add_frame(tcp_spec(20));
      fork
        key_write(0, $urandom);
        begin
          repeat (offset) @(negedge clk);
          send_all();
        end
      join
      repeat (60) @(negedge clk);
      if (frame_src - key_cycles[key_cycles.size() - 1] == 16) boundary_seen[0]++;
      if (frame_src - key_cycles[key_cycles.size() - 1] == 17) boundary_seen[1]++;
    end
    drain();
    check("source address 16 cycles after a write", 256'(boundary_seen[0] > 0), 256'(1));
    check("source address 17 cycles after a write", 256'(boundary_seen[1] > 0), 256'(1));

    // slow frames with long IP headers, whose hash waits for the ports word
    // while a second write follows the first. the copy of the second key
    // must wait for a hash still running with the key it replaces
    key_exact = 1'b0;
    gap_percent = 85;
    desc_ready_percent = 70;
    stage_ready_percent = 70;
    for (int n = 0; n < 40; n++) begin
      int first_at;
      s = tcp_spec($urandom_range(0, 40));
      s.vlan = n % 2;
      s.ihl = 15;
      add_frame(s);
      first_at = $urandom_range(0, 60);
      fork
        send_all();
        begin
          repeat (first_at) @(negedge clk);
          key_write($urandom_range(3), $urandom);
          repeat ($urandom_range(18, 40)) @(negedge clk);
          key_write($urandom_range(3), $urandom);
        end
      join
    end
    drain();
    check("a key copy waited for a running hash", 256'(copy_waits > 0), 256'(1));

    // random frames and random writes, some inside the 16-cycle copy
    gap_percent = 20;
    for (int n = 0; n < 300; n++) begin
      s = tcp_spec($urandom_range(99) < 10 ? $urandom_range(600, 1460) : $urandom_range(0, 80));
      s.vlan = $urandom_range(1);
      if ($urandom_range(3) == 0) s.ihl = 4'($urandom_range(5, 15));
      if ($urandom_range(9) == 0) s.proto = 17;
      if ($urandom_range(9) == 0) s.cut = 40;
      add_frame(s);
    end
    fork
      send_all();
      for (int n = 0; n < 150; n++) begin
        repeat ($urandom_range(99) < 30 ? $urandom_range(1, 16) : $urandom_range(20, 400)) @(negedge clk);
        key_write($urandom_range(3), $urandom);
      end
    join
    drain();

    // once the writes stop, every frame takes the last key
    repeat (200) @(negedge clk);
    key_exact = 1'b1;
    for (int n = 0; n < 8; n++) add_frame(tcp_spec($urandom_range(0, 200)));
    send_all();
    drain();
    check("last key taken", 256'(key_used), 256'(key_states.size() - 1));
    $display("key writes: %0d keys, %0d cycles in which a copy waited", key_states.size() - 1, copy_waits);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "parser test failed");
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
