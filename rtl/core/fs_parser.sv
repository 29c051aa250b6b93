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

  input  logic [319:0]       key,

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
    logic [10:0] fw;
    logic        has_tag;
    logic        type_done;
    logic        ipv4;
    logic [11:0] vlan;
    logic [15:0] prev_hi;
    logic [9:0]  j;
    logic        version_bad;
    logic [3:0]  ihl;
    logic [15:0] total_len;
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
  logic [11:0] end_ip_bytes;
  logic        tail_write;
  logic        tail_over;
  logic [31:0] tail_data;
  logic [2:0]  tail_bytes;

  // staging pointers
  logic [STAGE_AW:0] wr_ptr, commit_ptr, rd_ptr;
  logic              stage_we;
  logic [STAGE_AW-1:0] stage_waddr;
  logic [35:0]       stage_wdata;

  // descriptor queue
  descriptor_t queue [QUEUE_DEPTH];
  logic [1:0]  queue_head, queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push, queue_pop;
  descriptor_t end_desc;

  // input acceptance
  logic room_ok, queue_ok;

  assign room_ok  = (STAGE_AW + 1)'(STAGE_WORDS) - (wr_ptr - rd_ptr) >= (STAGE_AW + 1)'(MAX_WORDS + 1);
  assign queue_ok = queue_count + 3'(end_pending) < 3'(QUEUE_DEPTH);

  // nothing is taken while the core is in reset
  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  assign rx_ready = running && (in_frame || (room_ok && queue_ok));
  assign accept   = rx_valid && rx_ready;

  // word decode
  logic [31:0] ip_word;
  logic        ip_valid;
  logic [3:0]  ihl_now;
  logic        payload_word;
  logic [15:0] pay_left;
  logic [11:0] frame_bytes;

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
    end

    frame_d  = frame_base;
    ip_word  = {frame_base.prev_hi[7:0], frame_base.prev_hi[15:8], rx_data[7:0], rx_data[15:8]};
    ip_valid = frame_base.type_done && frame_base.ipv4 &&
               frame_base.fw >= (frame_base.has_tag ? 11'd5 : 11'd4);
    ihl_now  = frame_base.j == 10'd0 ? ip_word[27:24] : frame_base.ihl;

    frame_d.prev_hi = rx_data[31:16];
    frame_d.fw      = frame_base.fw + 11'd1;

    // ethertype and tag
    if (frame_base.fw == 11'd3) begin
      if ({rx_data[7:0], rx_data[15:8]} == 16'h8100) begin
        frame_d.has_tag = 1'b1;
        frame_d.vlan   = {rx_data[19:16], rx_data[31:24]};
      end else begin
        frame_d.vlan      = '0;
        frame_d.type_done = 1'b1;
        frame_d.ipv4      = {rx_data[7:0], rx_data[15:8]} == 16'h0800;
      end
    end
    if (frame_base.fw == 11'd4 && frame_base.has_tag) begin
      frame_d.type_done = 1'b1;
      frame_d.ipv4      = {rx_data[7:0], rx_data[15:8]} == 16'h0800;
    end

    // ip and tcp header words
    payload_word = 1'b0;
    pay_left     = frame_base.total_len - {4'h0, frame_base.j, 2'b00};
    if (ip_valid) begin
      frame_d.j = frame_base.j + 10'd1;
      case (frame_base.j)
        10'd0: begin
          frame_d.version_bad = ip_word[31:28] != 4'd4;
          frame_d.ihl         = ip_word[27:24];
          frame_d.total_len   = ip_word[15:0];
        end
        10'd1: frame_d.fragment = ip_word[13] || ip_word[12:0] != 13'd0;
        10'd2: frame_d.proto    = ip_word[23:16];
        10'd3: frame_d.src      = ip_word;
        10'd4: frame_d.dst      = ip_word;
        default: ;
      endcase
      if (frame_base.j < {6'h0, ihl_now})
        frame_d.csum = frame_base.csum + {5'h0, ip_word[31:16]} + {5'h0, ip_word[15:0]};
      if (frame_base.ihl >= 4'd5) begin
        if (frame_base.j == {6'h0, frame_base.ihl})         frame_d.ports = ip_word;
        if (frame_base.j == {6'h0, frame_base.ihl} + 10'd1) frame_d.seq   = ip_word;
        if (frame_base.j == {6'h0, frame_base.ihl} + 10'd3) begin
          frame_d.doff = ip_word[31:28];
          frame_d.fin  = ip_word[16];
          frame_d.syn  = ip_word[17];
          frame_d.rst  = ip_word[18];
        end
        payload_word = frame_base.doff >= 4'd5 &&
                       frame_base.j >= {6'h0, frame_base.ihl} + {6'h0, frame_base.doff} &&
                       {4'h0, frame_base.j, 2'b00} < frame_base.total_len;
      end
    end

    if (payload_word) begin
      if (frame_base.pay_words == 9'(MAX_WORDS)) frame_d.overflow = 1'b1;
      else                                      frame_d.pay_words = frame_base.pay_words + 9'd1;
    end

    frame_bytes = {frame_base.fw[9:0], 2'b00} + {10'h0, rx_count} + 12'd1;
  end

  // hash
  logic        hash_load;
  logic [1:0]  hash_index;
  logic [31:0] hash_value;
  logic        hash_done;

  always_comb begin
    hash_load  = 1'b0;
    hash_index = 2'd0;
    if (accept && ip_valid) begin
      if (frame_base.j == 10'd3) begin
        hash_load  = 1'b1;
        hash_index = 2'd0;
      end else if (frame_base.j == 10'd4) begin
        hash_load  = 1'b1;
        hash_index = 2'd1;
      end else if (frame_base.ihl >= 4'd5 && frame_base.j == {6'h0, frame_base.ihl}) begin
        hash_load  = 1'b1;
        hash_index = 2'd2;
      end
    end
  end

  fs_toeplitz u_hash (
    .clk        (clk),
    .rst_n      (rst_n),
    .key        (key),
    .clear      (accept && rx_first),
    .load       (hash_load),
    .load_index (hash_index),
    .load_word  (ip_word),
    .hash       (hash_value),
    .done       (hash_done)
  );

  // the upper half of the last word opens one more ip word
  logic tail_payload;

  assign tail_payload = frame_d.type_done && frame_d.ipv4 && rx_count[1] &&
                        frame_d.ihl >= 4'd5 && frame_d.doff >= 4'd5 &&
                        frame_d.j >= {6'h0, frame_d.ihl} + {6'h0, frame_d.doff} &&
                        {4'h0, frame_d.j, 2'b00} < frame_d.total_len;

  // frame state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_q      <= '0;
      in_frame     <= 1'b0;
      end_pending  <= 1'b0;
      end_ip_bytes <= '0;
      tail_write   <= 1'b0;
      tail_over    <= 1'b0;
      tail_data    <= '0;
      tail_bytes   <= '0;
    end else begin
      // a steered frame runs at least five ip words past its ports, so the
      // six hash steps always end before its last word
`ifndef SYNTHESIS
      if (end_pending && end_class == CLASS_TCP && !hash_done)
        $error("flow hash unfinished at the end of a frame");
`endif
      end_pending <= accept && rx_last;
      if (accept) begin
        frame_q  <= frame_d;
        in_frame <= !rx_last;
      end
      if (accept && rx_last) begin
        end_ip_bytes <= frame_bytes - (frame_d.has_tag ? 12'd18 : 12'd14);
        tail_write   <= tail_payload && !frame_d.overflow && frame_d.pay_words != 9'(MAX_WORDS);
        tail_over    <= tail_payload && frame_d.pay_words == 9'(MAX_WORDS);
        tail_data    <= {16'h0, rx_data[31:16]};
        tail_bytes   <= 3'(frame_d.total_len - {4'h0, frame_d.j, 2'b00});
      end
    end

  // classification at the end of the frame
  class_e      end_class;
  logic [16:0] csum_fold1;
  logic [15:0] csum_fold2;
  logic [15:0] header_bytes;

  always_comb begin
    csum_fold1   = {1'b0, frame_q.csum[15:0]} + {12'h0, frame_q.csum[20:16]};
    csum_fold2   = csum_fold1[15:0] + {15'h0, csum_fold1[16]};
    header_bytes = {10'h0, frame_q.ihl, 2'b00} + {10'h0, frame_q.doff, 2'b00};

    if (!frame_q.type_done)
      end_class = CLASS_MALFORMED;
    else if (!frame_q.ipv4)
      end_class = CLASS_NOT_IPV4;
    else if (frame_q.j == 10'd0 || frame_q.version_bad || frame_q.ihl < 4'd5 ||
             frame_q.total_len < {10'h0, frame_q.ihl, 2'b00} ||
             frame_q.total_len > {4'h0, end_ip_bytes})
      end_class = CLASS_MALFORMED;
    else if (csum_fold2 != 16'hffff)
      end_class = CLASS_BAD_CSUM;
    else if (frame_q.fragment)
      end_class = CLASS_FRAGMENT;
    else if (frame_q.proto != 8'd6)
      end_class = CLASS_NOT_TCP;
    else if (frame_q.doff < 4'd5 || frame_q.total_len < header_bytes ||
             frame_q.overflow || tail_over)
      end_class = CLASS_MALFORMED;
    else
      end_class = CLASS_TCP;

    end_desc = '0;
    end_desc.cls = end_class;
    if (end_class == CLASS_TCP) begin
      end_desc.syn  = frame_q.syn;
      end_desc.fin  = frame_q.fin;
      end_desc.rst  = frame_q.rst;
      end_desc.len  = 11'(frame_q.total_len - header_bytes);
      end_desc.seq  = frame_q.seq;
      end_desc.hash = hash_value;
      end_desc.key  = {frame_q.src, frame_q.dst, frame_q.ports, 8'd6};
      end_desc.vlan = frame_q.vlan;
    end
  end

  // staging writes and commit
  always_comb begin
    stage_we    = 1'b0;
    stage_waddr = wr_ptr[STAGE_AW-1:0];
    stage_wdata = '0;
    if (accept && payload_word && !frame_d.overflow) begin
      stage_we    = 1'b1;
      stage_wdata = {pay_left <= 16'd4, pay_left <= 16'd4 ? pay_left[2:0] : 3'd4,
                     ip_word[7:0], ip_word[15:8], ip_word[23:16], ip_word[31:24]};
    end else if (end_pending && tail_write) begin
      stage_we    = 1'b1;
      stage_wdata = {1'b1, tail_bytes, tail_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
    end else if (end_pending) begin
      if (end_class == CLASS_TCP) begin
        wr_ptr     <= wr_ptr + (STAGE_AW + 1)'(tail_write);
        commit_ptr <= wr_ptr + (STAGE_AW + 1)'(tail_write);
      end else begin
        wr_ptr <= commit_ptr;
      end
    end else if (accept && rx_first && in_frame) begin
      // a frame that never saw its last word is dropped with its payload
      wr_ptr <= commit_ptr;
    end else if (stage_we) begin
      wr_ptr <= wr_ptr + 1'b1;
    end

  // staging ram and read-ahead
  logic                rd_issue, rd_inflight;
  logic [35:0]         ram_q;
  logic [35:0]         ahead [4];
  logic [1:0]          ahead_head, ahead_tail;
  logic [2:0]          ahead_count;
  logic                stage_pop;

  assign stage_pop = stage_valid && stage_ready;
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
      if (stage_pop) ahead_head <= ahead_head + 2'd1;
      ahead_count <= ahead_count + 3'(rd_inflight) - 3'(stage_pop);
    end

  // small queues hold no reset, so they map to distributed ram
  always_ff @(posedge clk)
    if (rd_inflight) ahead[ahead_tail] <= ram_q;

  assign stage_valid = ahead_count != 3'd0;
  assign stage_data  = ahead[ahead_head][31:0];
  assign stage_bytes = ahead[ahead_head][34:32];
  assign stage_end   = ahead[ahead_head][35];

  // descriptor queue
  always_ff @(posedge clk)
    if (queue_push) queue[queue_tail] <= end_desc;

  assign queue_push = end_pending;
  assign queue_pop  = desc_valid && desc_ready;
  assign desc_valid = queue_count != 3'd0;
  assign desc       = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 2'd1;
      if (queue_pop) queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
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
