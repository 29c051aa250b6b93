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
  logic         key_wr;
  logic [3:0]   key_addr;
  logic [7:0]   key_byte;
  logic         key_hit;
  logic [31:0]  key_rdata;

  int passed = 0, failed = 0;

  always #5 clk = !clk;

  // the key unit at its reset value
  fs_hash_key u_key (
    .clk, .rst_n, .cfg_wr(1'b0), .cfg_rd(1'b0), .cfg_addr(8'h0), .cfg_wdata(32'h0),
    .cfg_hit(key_hit), .cfg_rdata(key_rdata), .key_head, .key_wr, .key_addr, .key_byte
  );

  fs_parser #(.COUNTER_BASE(8'h40)) dut (
    .clk, .rst_n, .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_count,
    .key_head, .key_wr, .key_addr, .key_byte,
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
  endtask

  // input with random gaps
  int gap_percent = 20;

  task automatic send_all();
    while (frames.size() > 0) begin
      bytes_t f = frames.pop_front();
      int words = (f.size() + 3) / 4;
      for (int w = 0; w < words; w++) begin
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
        descriptor_t w;
        w = want_desc.pop_front();
        check($sformatf("descriptor %0d", descs_seen), 256'(desc), 256'(w));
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
