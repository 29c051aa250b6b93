module fs_mover
  import fs_pkg::*;
#(
  parameter logic [9:2] COUNTER_BASE = 8'h40
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                ext_valid,
  output logic                ext_ready,
  input  extent_t             ext,

  input  logic                stage_valid,
  output logic                stage_ready,
  input  logic [31:0]         stage_data,
  input  logic [2:0]          stage_bytes,
  input  logic                stage_end,

  input  logic [GEN_BITS-1:0] buffer_gen [SLOTS],

  input  logic                wr_grant,
  output logic                wr_valid,
  output logic [10:0]         wr_row,
  output logic [511:0]        wr_data,
  output logic [63:0]         wr_be,

  output logic                comp_valid,
  input  logic                comp_ready,
  output completion_t         comp,

  input  logic                cfg_rd,
  input  logic [9:2]          cfg_addr,
  output logic                cfg_hit,
  output logic [31:0]         cfg_rdata
);

  localparam int COMP_DEPTH = 4;

  // extent and stream position
  completion_t cur;
  logic        cur_last;
  logic        have_ext;
  logic        gen_match;
  logic        draining;
  logic        seg_done;
  logic [10:0] pos;
  logic [10:0] skip_left;
  logic [10:0] count_left;
  logic [11:0] page_pos;
  logic [1:0]  word_off;

  // row buffer
  logic [511:0] row_data;
  logic [63:0]  row_be;
  logic         row_empty;
  logic [10:0]  row_addr;
  logic         row_pending;
  logic         row_comp;

  // completion delay and queue
  logic        delay_valid;
  completion_t delay_rec;
  completion_t comp_queue  [COMP_DEPTH];
  logic [1:0]  comp_head, comp_tail;
  logic [2:0]  comp_count;
  logic [2:0]  comp_used;

  assign comp_used = comp_count + 3'(delay_valid) + 3'(row_pending && row_comp);

  // nothing is taken while the core is in reset
  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  // two-entry skid buffer on the stage input, so the step decode starts from
  // registers of the mover and the parser sees a registered ready
  logic        head_valid, spare_valid, spare_next;
  logic [35:0] head_entry, spare_entry;
  logic [31:0] head_data;
  logic [2:0]  head_bytes;
  logic        head_end;
  logic        stage_take;

  assign head_data  = head_entry[31:0];
  assign head_bytes = head_entry[34:32];
  assign head_end   = head_entry[35];
  assign stage_take = stage_valid && stage_ready;

  // step decode
  logic [5:0]  row_pos;
  logic        skipping, copying, zero_done;
  logic        row_blocked;
  logic        skip_high, count_high, count_small, row_tail;
  logic [3:0]  head_mask, skip_mask, count_mask, row_mask, take_mask;
  logic [2:0]  take;
  logic        take_ok;
  logic        extent_end, row_end;
  logic        consume;
  logic        pop;
  logic        load;
  logic        row_fresh;
  logic [31:0] rotated;
  logic [3:0]  first_lanes, second_lanes;
  logic [15:0] first_word, second_word;
  logic [63:0] new_en;

  // the byte counts of a step are kept as masks, bit k set when at least
  // k + 1 bytes are left, so the limits of the step combine with an AND.
  // Wide compares against the 11-bit counters would put three carry chains
  // in series ahead of the row buffer enables
  function automatic logic [3:0] left_mask(input logic [2:0] value, input logic high);
    for (int k = 0; k < 4; k++) left_mask[k] = high || value > 3'(k);
  endfunction

  always_comb begin
    row_pos = page_pos[5:0];

    skipping  = have_ext && !draining && skip_left != '0;
    copying   = have_ext && !draining && skip_left == '0 && count_left != '0;
    zero_done = have_ext && !draining && skip_left == '0 && count_left == '0;

    row_blocked = row_pending && !wr_grant;

    // bytes moved this cycle
    skip_high   = skip_left[10:3] != '0;
    count_high  = count_left[10:3] != '0;
    count_small = !count_high && count_left[2:0] <= 3'd4;
    row_tail    = row_pos[5:2] == 4'hf;

    for (int k = 0; k < 4; k++) head_mask[k] = head_bytes > 3'(k) + {1'b0, word_off};
    skip_mask  = left_mask(skip_left[2:0], skip_high);
    count_mask = left_mask(count_left[2:0], count_high);
    row_mask   = left_mask(3'd4 - {1'b0, row_pos[1:0]}, !row_tail);

    take_mask = head_mask;
    if (skipping) take_mask = take_mask & skip_mask;
    if (copying)  take_mask = take_mask & count_mask & row_mask;
    take = 3'(take_mask[0]) + 3'(take_mask[1]) + 3'(take_mask[2]) + 3'(take_mask[3]);

    extent_end = copying && count_small && (count_mask & ~take_mask) == '0;
    row_end    = copying && row_tail && (row_mask & ~take_mask) == '0;

    take_ok = 1'b0;
    if (head_valid) begin
      if (draining && !seg_done) take_ok = 1'b1;
      if (skipping)              take_ok = 1'b1;
      if (copying && gen_match && !row_blocked &&
          (!extent_end || comp_used < 3'(COMP_DEPTH)))
        take_ok = 1'b1;
    end

    consume = take_ok;
    pop     = consume && (head_mask & ~take_mask) == '0;
    load    = running && !have_ext && !draining && ext_valid;

    // byte placement, lanes from row_pos[1:0] up in the word at row_pos,
    // the lanes below it in the next word. The take_mask index is unsigned and
    // wraps in two bits, because a signed two-bit index reads lanes 2 and 3 as
    // negative, which a four-state simulator returns as unknown
    row_fresh = row_empty || (row_pending && wr_grant);
    for (int lane = 0; lane < 4; lane++) begin
      rotated[8 * lane +: 8] = head_data[8 * ((lane - int'(row_pos[1:0]) + int'(word_off)) & 3) +: 8];
      first_lanes[lane]  = 2'(lane) >= row_pos[1:0] && take_mask[2'(lane) - row_pos[1:0]];
      second_lanes[lane] = 2'(lane) < row_pos[1:0] && take_mask[2'(lane) - row_pos[1:0]];
    end
    for (int word = 0; word < 16; word++) begin
      first_word[word]  = row_pos[5:2] == 4'(word);
      second_word[word] = word > 0 && row_pos[5:2] == 4'(word - 1);
    end
    for (int i = 0; i < 64; i++)
      new_en[i] = consume && copying &&
                  ((first_word[i / 4] && first_lanes[i % 4]) || (second_word[i / 4] && second_lanes[i % 4]));
  end

  assign ext_ready = load;

  assign spare_next = !(pop || !head_valid) && (spare_valid || stage_take);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      stage_ready <= 1'b0;
    end else begin
      if (pop || !head_valid) head_valid <= spare_valid || stage_take;
      spare_valid <= spare_next;
      stage_ready <= !spare_next;
    end

  always_ff @(posedge clk)
    if (pop || !head_valid) head_entry  <= spare_valid ? spare_entry : {stage_end, stage_bytes, stage_data};
    else if (stage_take)    spare_entry <= {stage_end, stage_bytes, stage_data};

  // stream and extent state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cur        <= '0;
      cur_last   <= 1'b0;
      have_ext   <= 1'b0;
      gen_match  <= 1'b0;
      draining   <= 1'b0;
      seg_done   <= 1'b0;
      pos        <= '0;
      skip_left  <= '0;
      count_left <= '0;
      page_pos   <= '0;
      word_off   <= '0;
    end else begin
      gen_match <= have_ext && !load && buffer_gen[cur.slot] == cur.gen;

      if (load) begin
        cur        <= '{page: ext.page, count: {1'b0, ext.count}, page_off: ext.page_off, gen: ext.gen,
                         slot: ext.slot};
        cur_last   <= ext.last;
        have_ext   <= 1'b1;
        skip_left  <= ext.seg_off - pos;
        count_left <= ext.count;
        page_pos   <= ext.page_off;
      end

      if (consume) begin
        word_off <= pop ? 2'd0 : word_off + take[1:0];
        pos      <= pos + {8'h0, take};
        if (skipping) skip_left <= skip_left - {8'h0, take};
        if (copying) begin
          count_left <= count_left - {8'h0, take};
          page_pos   <= page_pos + {9'h0, take};
        end
        if (pop && head_end) seg_done <= 1'b1;
      end

      // end of an extent, then of its segment
      if ((consume && extent_end) || zero_done) begin
        have_ext <= 1'b0;
        if (cur_last) draining <= 1'b1;
      end
      if (draining && (seg_done || (consume && pop && head_end))) begin
        draining <= 1'b0;
        seg_done <= 1'b0;
        pos      <= '0;
        word_off <= '0;
      end
    end

  // row buffer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_data    <= '0;
      row_be      <= '0;
      row_empty   <= 1'b1;
      row_addr    <= '0;
      row_pending <= 1'b0;
      row_comp    <= 1'b0;
    end else begin
      if (row_pending && wr_grant) begin
        row_pending <= 1'b0;
        row_comp    <= 1'b0;
        row_be      <= '0;
        row_empty   <= 1'b1;
      end
      if (consume && copying) begin
        row_be    <= (row_fresh ? 64'h0 : row_be) | new_en;
        row_empty <= 1'b0;
        for (int i = 0; i < 64; i++)
          if (new_en[i]) row_data[8 * i +: 8] <= rotated[8 * (i % 4) +: 8];
        if (row_fresh) row_addr <= {cur.slot, page_pos[11:6]};
        if (row_end || extent_end) begin
          row_pending <= 1'b1;
          row_comp    <= extent_end;
        end
      end
    end

  assign wr_valid = row_pending;
  assign wr_row   = row_addr;
  assign wr_data  = row_data;
  assign wr_be    = row_be;

  // the store writes its rams on the edge after the grant, and a completion
  // enters the queue on that same edge, so the dma never reads a row before
  // its write
  completion_t row_done_rec;
  logic        comp_pop;

  assign comp_pop = comp_valid && comp_ready;

  // the pending row keeps its own record, because the next extent may load
  // before the row is granted
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) row_done_rec <= '0;
    else if (consume && extent_end)
      row_done_rec <= cur;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_rec   <= '0;
      comp_head  <= '0;
      comp_tail  <= '0;
      comp_count <= '0;
    end else begin
      delay_valid <= row_pending && wr_grant && row_comp;
      delay_rec   <= row_done_rec;
      if (delay_valid) comp_tail <= comp_tail + 2'd1;
      if (comp_pop) comp_head <= comp_head + 2'd1;
      comp_count <= comp_count + 3'(delay_valid) - 3'(comp_pop);
    end

  always_ff @(posedge clk)
    if (delay_valid) comp_queue[comp_tail] <= delay_rec;

  assign comp_valid = comp_count != 3'd0;
  assign comp       = comp_queue[comp_head];

  // counters: bytes written, extents, bytes discarded, release wait, turn wait
  logic [2:0] count_inc [5];

  always_comb begin
    count_inc[0] = consume && copying ? take : 3'd0;
    count_inc[1] = 3'(load);
    count_inc[2] = consume && !copying ? take : 3'd0;
    count_inc[3] = 3'(copying && !gen_match);
    count_inc[4] = 3'(row_blocked);
  end

  fs_counter_bank #(.N(5), .INC_W(3), .BASE(COUNTER_BASE)) u_counters (
    .clk       (clk),
    .rst_n     (rst_n),
    .inc       (count_inc),
    .cfg_rd    (cfg_rd),
    .cfg_addr  (cfg_addr),
    .cfg_hit   (cfg_hit),
    .cfg_rdata (cfg_rdata)
  );

endmodule
