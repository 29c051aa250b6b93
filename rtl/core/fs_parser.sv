module fs_parser
  import fs_pkg::*;
#(
  parameter logic [9:2] COUNTER_BASE = 8'h40
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               rx_valid,
  output logic               rx_ready,
  input  logic [31:0]        rx_data,
  input  logic               rx_first,
  input  logic               rx_last,
  input  logic [1:0]         rx_count,

  input  logic [39:0]        key_head,
  input  logic               key_bank,
  input  logic               key_wr,
  input  logic [4:0]         key_addr,
  input  logic [7:0]         key_byte,
  output logic               key_old,

  output logic               desc_valid,
  input  logic               desc_ready,
  output descriptor_t        desc,

  output logic               stage_valid,
  input  logic               stage_ready,
  output logic [31:0]        stage_data,
  output logic [2:0]         stage_bytes,
  output logic               stage_end,

  input  logic               cfg_rd,
  input  logic [9:2]         cfg_addr,
  output logic               cfg_hit,
  output logic [31:0]        cfg_rdata
);

  localparam int STAGE_WORDS = 1024;
  localparam int STAGE_AW    = 10;
  // payload of a 1,522-byte frame with minimum headers
  localparam int MAX_WORDS   = 367;
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [2:0]  fw;
    logic        has_tag;
    logic        type_done;
    logic        ipv4;
    logic [11:0] vlan;
    logic [15:0] prev_hi;
    logic [4:0]  j;
    logic        version_bad;
    logic [3:0]  ihl;
    logic [15:0] total_len;
    logic [16:0] left;
    logic        in_payload;
    logic        fragment;
    logic [7:0]  proto;
    logic [20:0] csum;
    logic [31:0] src;
    logic [31:0] dst;
    logic [31:0] ports;
    logic [31:0] seq;
    logic [3:0]  doff;
    logic        fin;
    logic        syn;
    logic        rst;
    logic [8:0]  pay_words;
    logic        overflow;
  } frame_t;

  frame_t frame_q, frame_base, frame_d;
  logic   in_frame;
  logic   accept;

  // end-of-frame record, acted on in the cycle after the last word
  logic        end_pending;
  logic        end_long;
  logic        tail_write;
  logic        tail_over;
  logic [2:0]  tail_bytes;

  // staging pointers
  logic [STAGE_AW:0] wr_ptr, commit_ptr, rd_ptr;
  logic              stage_we;
  logic [STAGE_AW-1:0] stage_waddr;
  logic [35:0]       stage_wdata;

  // descriptor queue
  logic [1:0]  queue_head, queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push, queue_pop;

  // input acceptance
  // ready is decided a cycle ahead, so the bridge's pop starts at a register.
  // the room check takes one word off for the write of the cycle between, and
  // the queue check counts the end of a frame taken now but no pop
  logic room_ok, queue_ok, in_frame_next;

  assign room_ok       = wr_ptr - rd_ptr <= (STAGE_AW + 1)'(STAGE_WORDS - MAX_WORDS - 2);
  assign queue_ok      = queue_count + 3'(end_pending) + 3'(accept && rx_last) < 3'(QUEUE_DEPTH);
  assign in_frame_next = accept ? !rx_last : in_frame;

  // nothing is taken while the core is in reset
  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running  <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      running  <= 1'b1;
      rx_ready <= running && (in_frame_next || (room_ok && queue_ok));
    end

  assign accept = rx_valid && rx_ready;

  // word decode
  logic [31:0] ip_word;
  logic        ip_valid;
  logic [3:0]  ihl_now;
  logic        payload_word;

  always_comb begin
    // header fields are rewritten by every frame that reaches them, so only
    // the control fields restart
    frame_base = frame_q;
    if (rx_first) begin
      frame_base.fw        = '0;
      frame_base.has_tag   = 1'b0;
      frame_base.type_done = 1'b0;
      frame_base.ipv4      = 1'b0;
      frame_base.j         = '0;
      frame_base.ihl       = '0;
      frame_base.csum      = '0;
      frame_base.pay_words = '0;
      frame_base.overflow  = 1'b0;
      frame_base.in_payload = 1'b0;
    end

    frame_d  = frame_base;
    ip_word  = {frame_base.prev_hi[7:0], frame_base.prev_hi[15:8], rx_data[7:0], rx_data[15:8]};
    ip_valid = frame_base.type_done && frame_base.ipv4 &&
               frame_base.fw >= (frame_base.has_tag ? 3'd5 : 3'd4);
    ihl_now  = frame_base.j == 5'd0 ? ip_word[27:24] : frame_base.ihl;

    // both word counts stop at their largest value, which lies past every
    // position they are compared with
    frame_d.prev_hi = rx_data[31:16];
    frame_d.fw      = frame_base.fw + 3'(frame_base.fw != 3'd7);

    // ethertype and tag
    if (frame_base.fw == 3'd3) begin
      if ({rx_data[7:0], rx_data[15:8]} == 16'h8100) begin
        frame_d.has_tag = 1'b1;
        frame_d.vlan   = {rx_data[19:16], rx_data[31:24]};
      end else begin
        frame_d.vlan      = '0;
        frame_d.type_done = 1'b1;
        frame_d.ipv4      = {rx_data[7:0], rx_data[15:8]} == 16'h0800;
      end
    end
    if (frame_base.fw == 3'd4 && frame_base.has_tag) begin
      frame_d.type_done = 1'b1;
      frame_d.ipv4      = {rx_data[7:0], rx_data[15:8]} == 16'h0800;
    end

    // ip and tcp header words
    // left is the total length less the ip bytes taken so far
    payload_word = 1'b0;
    if (ip_valid) begin
      frame_d.j    = frame_base.j + 5'(frame_base.j != 5'd31);
      frame_d.left = (frame_base.j == 5'd0 ? {1'b0, ip_word[15:0]} : frame_base.left) - 17'd4;
      case (frame_base.j)
        5'd0: begin
          frame_d.version_bad = ip_word[31:28] != 4'd4;
          frame_d.ihl         = ip_word[27:24];
          frame_d.total_len   = ip_word[15:0];
        end
        5'd1: frame_d.fragment = ip_word[13] || ip_word[12:0] != 13'd0;
        5'd2: frame_d.proto    = ip_word[23:16];
        5'd3: frame_d.src      = ip_word;
        5'd4: frame_d.dst      = ip_word;
        default: ;
      endcase
      if (frame_base.j < {1'b0, ihl_now})
        frame_d.csum = frame_base.csum + {5'h0, ip_word[31:16]} + {5'h0, ip_word[15:0]};
      if (frame_base.ihl >= 4'd5) begin
        if (frame_base.j == {1'b0, frame_base.ihl})        frame_d.ports = ip_word;
        if (frame_base.j == {1'b0, frame_base.ihl} + 5'd1) frame_d.seq   = ip_word;
        if (frame_base.j == {1'b0, frame_base.ihl} + 5'd3) begin
          frame_d.doff = ip_word[31:28];
          frame_d.fin  = ip_word[16];
          frame_d.syn  = ip_word[17];
          frame_d.rst  = ip_word[18];
        end
        payload_word = frame_base.in_payload;
      end
    end

    if (payload_word) begin
      if (frame_base.pay_words == 9'(MAX_WORDS)) frame_d.overflow = 1'b1;
      else                                      frame_d.pay_words = frame_base.pay_words + 9'd1;
    end

    // the next ip word is payload, decided once on the new state
    frame_d.in_payload = frame_d.ihl >= 4'd5 && frame_d.doff >= 4'd5 &&
                         frame_d.j >= {1'b0, frame_d.ihl} + {1'b0, frame_d.doff} &&
                         !frame_d.left[16] && frame_d.left != '0;
  end

  // hash
  logic        hash_load, hash_load_q;
  logic [1:0]  hash_index, hash_index_q;
  logic [31:0] hash_word_q;
  logic [31:0] hash_value;
  logic        hash_done;
  logic        hash_bank;

  always_comb begin
    hash_load  = 1'b0;
    hash_index = 2'd0;
    if (accept && ip_valid) begin
      if (frame_base.j == 5'd3) begin
        hash_load  = 1'b1;
        hash_index = 2'd0;
      end else if (frame_base.j == 5'd4) begin
        hash_load  = 1'b1;
        hash_index = 2'd1;
      end else if (frame_base.ihl >= 4'd5 && frame_base.j == {1'b0, frame_base.ihl}) begin
        hash_load  = 1'b1;
        hash_index = 2'd2;
      end
    end
  end

  // tuple words reach the hash a cycle after they are taken, to keep the
  // frame decode off the hash unit's enables
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) hash_load_q <= 1'b0;
    else        hash_load_q <= hash_load;

  always_ff @(posedge clk)
    if (hash_load) begin
      hash_index_q <= hash_index;
      hash_word_q  <= ip_word;
    end

  // the source address restarts the hash, so it runs on past the frame's
  // end until the next frame's source address
  fs_toeplitz u_hash (
    .clk        (clk),
    .rst_n      (rst_n),
    .key_head   (key_head),
    .key_bank   (key_bank),
    .key_wr     (key_wr),
    .key_addr   (key_addr),
    .key_byte   (key_byte),
    .clear      (hash_load_q && hash_index_q == 2'd0),
    .load       (hash_load_q),
    .load_index (hash_index_q),
    .load_word  (hash_word_q),
    .hash       (hash_value),
    .done       (hash_done),
    .bank       (hash_bank)
  );

  // the upper half of the last word opens one more ip word
  logic tail_payload;

  assign tail_payload = frame_d.type_done && frame_d.ipv4 && rx_count[1] && frame_d.in_payload;

  // frame state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_q      <= '0;
      in_frame     <= 1'b0;
      end_pending  <= 1'b0;
      end_long     <= 1'b0;
      tail_write   <= 1'b0;
      tail_over    <= 1'b0;
      tail_bytes   <= '0;
    end else begin
      end_pending <= accept && rx_last;
      if (accept) begin
        frame_q  <= frame_d;
        in_frame <= !rx_last;
      end
      if (accept && rx_last) begin
        // the frame's ip bytes number 4j + rx_count - 1, so the total length
        // passes them when left is at least rx_count
        end_long     <= !frame_d.left[16] && (frame_d.left[16:2] != '0 || frame_d.left[1:0] >= rx_count);
        tail_write   <= tail_payload && !frame_d.overflow && frame_d.pay_words != 9'(MAX_WORDS);
        tail_over    <= tail_payload && frame_d.pay_words == 9'(MAX_WORDS);
        tail_bytes   <= frame_d.left[2:0];
      end
    end

  // classification at the end of the frame
  class_e      end_class;
  logic        end_tcp;
  logic        csum_good;
  logic [6:0]  header_bytes;

  // the sum folds to 0xffff exactly when its low half and its carries add
  // up to 0xffff, so the fold needs no adder
  always_comb begin
    csum_good    = frame_q.csum[15:0] == {11'h7ff, ~frame_q.csum[20:16]};
    header_bytes = {1'b0, frame_q.ihl, 2'b00} + {1'b0, frame_q.doff, 2'b00};

    if (!frame_q.type_done)
      end_class = CLASS_MALFORMED;
    else if (!frame_q.ipv4)
      end_class = CLASS_NOT_IPV4;
    else if (frame_q.j == 5'd0 || frame_q.version_bad || frame_q.ihl < 4'd5 ||
             frame_q.total_len[15:6] == '0 && frame_q.total_len[5:0] < {frame_q.ihl, 2'b00} ||
             end_long)
      end_class = CLASS_MALFORMED;
    else if (!csum_good)
      end_class = CLASS_BAD_CSUM;
    else if (frame_q.fragment)
      end_class = CLASS_FRAGMENT;
    else if (frame_q.proto != 8'd6)
      end_class = CLASS_NOT_TCP;
    else if (frame_q.doff < 4'd5 ||
             frame_q.total_len[15:7] == '0 && frame_q.total_len[6:0] < header_bytes ||
             frame_q.overflow || tail_over)
      end_class = CLASS_MALFORMED;
    else
      end_class = CLASS_TCP;
  end

  assign end_tcp = end_class == CLASS_TCP;

  // staging writes and commit
  // a payload entry and a tail entry both start with the held upper half of
  // the previous word. the lanes of a tail entry past its two bytes carry
  // whatever is on rx_data, because no reader takes bytes past the count
  assign stage_we    = accept && payload_word && !frame_d.overflow || end_pending && tail_write;
  assign stage_waddr = wr_ptr[STAGE_AW-1:0];
  assign stage_wdata = end_pending ? {1'b1, tail_bytes, rx_data[15:0], frame_base.prev_hi} :
                                     {frame_base.left <= 17'd4, frame_base.left <= 17'd4 ? frame_base.left[2:0] : 3'd4,
                                      rx_data[15:0], frame_base.prev_hi};

  // a frame that is not class 0, or never saw its last word, is dropped with
  // its payload
  logic [STAGE_AW:0] wr_next;
  logic              roll_back;

  assign wr_next   = wr_ptr + (STAGE_AW + 1)'(stage_we);
  assign roll_back = end_pending ? !end_tcp : accept && rx_first && in_frame;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
    end else begin
      wr_ptr <= roll_back ? commit_ptr : wr_next;
      if (end_pending && end_tcp) commit_ptr <= wr_next;
    end

  // staging ram and read-ahead
  logic                rd_issue, rd_inflight;
  logic [35:0]         ram_q;
  logic [35:0]         ahead [4];
  logic [1:0]          ahead_head, ahead_tail;
  logic [2:0]          ahead_count;
  logic                ahead_valid, ahead_pop;

  assign ahead_valid = ahead_count != 3'd0;
  assign rd_issue  = commit_ptr != rd_ptr && ahead_count + 3'(rd_inflight) <= 3'd2;

  fs_sram_dp #(.WIDTH(36), .DEPTH(STAGE_WORDS)) u_stage (
    .wr_clk  (clk),
    .wr_en   (stage_we),
    .wr_addr (stage_waddr),
    .wr_data (stage_wdata),
    .rd_clk  (clk),
    .rd_en   (rd_issue),
    .rd_addr (rd_ptr[STAGE_AW-1:0]),
    .rd_data (ram_q)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_ptr      <= '0;
      rd_inflight <= 1'b0;
      ahead_head  <= '0;
      ahead_tail  <= '0;
      ahead_count <= '0;
    end else begin
      rd_inflight <= rd_issue;
      if (rd_issue) rd_ptr <= rd_ptr + 1'b1;
      if (rd_inflight) ahead_tail <= ahead_tail + 2'd1;
      if (ahead_pop) ahead_head <= ahead_head + 2'd1;
      ahead_count <= ahead_count + 3'(rd_inflight) - 3'(ahead_pop);
    end

  // small queues hold no reset, so they map to distributed ram
  always_ff @(posedge clk)
    if (rd_inflight) ahead[ahead_tail] <= ram_q;

  // two-entry skid buffer on the stage output, so the mover's ready ends
  // here and the mover reads registers
  logic        skid_full;
  logic [35:0] skid_entry, stage_entry;

  assign ahead_pop = ahead_valid && !skid_full;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_valid <= 1'b0;
      skid_full   <= 1'b0;
    end else begin
      if (stage_ready || !stage_valid) begin
        stage_valid <= skid_full || ahead_valid;
        skid_full   <= 1'b0;
      end else if (ahead_pop) begin
        skid_full <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (stage_ready || !stage_valid) stage_entry <= skid_full ? skid_entry : ahead[ahead_head];
    else if (ahead_pop)              skid_entry  <= ahead[ahead_head];

  assign stage_data  = stage_entry[31:0];
  assign stage_bytes = stage_entry[34:32];
  assign stage_end   = stage_entry[35];

  // descriptor queue
  typedef struct packed {
    logic [11:0] vlan;
    logic [95:0] tuple;
    logic [31:0] seq;
    logic [10:0] len;
    logic        rst;
    logic        fin;
    logic        syn;
  } fields_t;

  // fields of a descriptor that is not class 0 read as zero from slot 4. the
  // slot is written in the first cycle after reset, when the frame state and
  // the hash still hold their reset zeros, so no field needs a mask
  localparam logic [2:0] ZERO_SLOT = 3'd4;

  class_e      queue_class [QUEUE_DEPTH];
  fields_t     queue_fields [5];
  logic [31:0] queue_hash [5];
  fields_t     end_fields;
  logic        head_tcp;
  logic [2:0]  head_slot;
  logic        fields_we, hash_we;
  logic [2:0]  fields_waddr, hash_waddr;

  // a class 0 descriptor whose hash is still running waits in its slot
  logic        hash_wait;
  logic [1:0]  wait_slot;

  // a hash still needed by its frame holds the key bank that it started
  // with. one that its frame left unfinished, because the frame was not
  // class 0, holds nothing
  assign key_old = !hash_done && hash_bank != key_bank && (in_frame || end_pending || hash_wait);

  assign end_fields = '{vlan: frame_q.vlan, tuple: {frame_q.src, frame_q.dst, frame_q.ports},
                        seq: frame_q.seq, len: frame_q.total_len[10:0] - {4'h0, header_bytes},
                        rst: frame_q.rst, fin: frame_q.fin, syn: frame_q.syn};

  assign fields_we    = !running || (end_pending && end_tcp);
  assign fields_waddr = running ? {1'b0, queue_tail} : ZERO_SLOT;
  assign hash_we      = !running || (hash_done && (hash_wait || (end_pending && end_tcp)));
  assign hash_waddr   = !running ? ZERO_SLOT : {1'b0, hash_wait ? wait_slot : queue_tail};

  always_ff @(posedge clk) begin
    if (queue_push) queue_class[queue_tail] <= end_class;
    if (fields_we) queue_fields[fields_waddr] <= end_fields;
    if (hash_we) queue_hash[hash_waddr] <= hash_value;
  end

  assign queue_push = end_pending;
  assign queue_pop  = desc_valid && desc_ready;
  assign desc_valid = queue_count != 3'd0 && !(hash_wait && queue_head == wait_slot);
  assign head_tcp   = queue_class[queue_head] == CLASS_TCP;
  assign head_slot  = head_tcp ? {1'b0, queue_head} : ZERO_SLOT;

  always_comb begin
    desc      = '0;
    desc.cls  = queue_class[queue_head];
    desc.vlan = queue_fields[head_slot].vlan;
    desc.key  = {queue_fields[head_slot].tuple, 5'h0, head_tcp, head_tcp, 1'b0};
    desc.hash = queue_hash[head_slot];
    desc.seq  = queue_fields[head_slot].seq;
    desc.len  = queue_fields[head_slot].len;
    desc.rst  = queue_fields[head_slot].rst;
    desc.fin  = queue_fields[head_slot].fin;
    desc.syn  = queue_fields[head_slot].syn;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      hash_wait   <= 1'b0;
      wait_slot   <= '0;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 2'd1;
      if (queue_pop) queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (end_pending && end_tcp && !hash_done) begin
        hash_wait <= 1'b1;
        wait_slot <= queue_tail;
      end else if (hash_done) begin
        hash_wait <= 1'b0;
      end

`ifndef SYNTHESIS
      // the early ready never starts a frame that the checks of this cycle refuse
      if (accept && !in_frame &&
          !(wr_ptr - rd_ptr <= (STAGE_AW + 1)'(STAGE_WORDS - MAX_WORDS - 1) &&
            queue_count + 3'(end_pending) < 3'(QUEUE_DEPTH)))
        $error("frame started without staging room or a free descriptor entry");

      // a class 0 frame is at least 14 words long and its hash ends 13
      // cycles after its source address is taken, so the hash is done before
      // the next frame's source address restarts it
      if (hash_wait && (hash_load_q && hash_index_q == 2'd0 || end_pending && end_tcp))
        $error("flow hash restarted before its descriptor took it");
`endif
    end

  // counters: bytes, frames, drops, stalled cycles, then drops of classes 1 to 5
  logic [2:0] count_inc [9];

  always_comb begin
    count_inc[0] = accept ? (rx_last ? {1'b0, rx_count} + 3'd1 : 3'd4) : 3'd0;
    count_inc[1] = 3'(end_pending);
    count_inc[2] = 3'(end_pending && end_class != CLASS_TCP);
    count_inc[3] = 3'(rx_valid && !rx_ready);
    for (int c = 1; c <= 5; c++)
      count_inc[3 + c] = 3'(end_pending && end_class == class_e'(c));
  end

  fs_counter_bank #(.N(9), .INC_W(3), .BASE(COUNTER_BASE)) u_counters (
    .clk      (clk),
    .rst_n    (rst_n),
    .inc      (count_inc),
    .cfg_rd   (cfg_rd),
    .cfg_addr (cfg_addr),
    .cfg_hit  (cfg_hit),
    .cfg_rdata (cfg_rdata)
  );

endmodule
