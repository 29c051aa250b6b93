module fs_engine
  import fs_pkg::*;
#(
  parameter int EXTENT_DEPTH = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ready_in,

  // descriptors
  input  logic [PORTS-1:0]    desc_valid,
  output logic [PORTS-1:0]    desc_ready,
  input  descriptor_t         desc [PORTS],

  // extents to the movers
  output logic [PORTS-1:0]    ext_valid,
  input  logic [PORTS-1:0]    ext_ready,
  output extent_t             ext [PORTS],

  // close records to the dma
  output logic                close_valid,
  input  logic                close_ready,
  output close_t              close,

  // trace
  output logic                trace_valid,
  output trace_t              trace,

  // page pool
  input  logic [RINGS-1:0]    pool_avail,
  input  logic [PAGE_W-1:0]   pool_page [RINGS],
  output logic [RINGS-1:0]    pool_take,

  // monitor
  output logic                mon_accept_valid,
  output logic [PORT_W-1:0]   mon_accept_port,
  output logic [31:0]         mon_accept_stamp,
  output descriptor_t         mon_accept_desc,
  output logic                mon_pool_valid,
  output logic [RING_W-1:0]   mon_pool_ring,
  output logic [PAGE_W-1:0]   mon_pool_page,
  output logic                mon_pool_refused,
  output logic                mon_slot_start,

  // engine window
  input  logic                cfg_wr_engine,
  input  logic                cfg_rd_engine,
  input  logic [9:2]          cfg_addr_engine,
  input  logic [31:0]         cfg_wdata_engine,
  output logic [31:0]         cfg_rdata_engine,

  // rss window
  input  logic                cfg_wr_rss,
  input  logic                cfg_rd_rss,
  input  logic [9:2]          cfg_addr_rss,
  input  logic [31:0]         cfg_wdata_rss,
  output logic [31:0]         cfg_rdata_rss,

  // flow table window
  input  logic                cfg_wr_flow,
  input  logic                cfg_rd_flow,
  input  logic [9:2]          cfg_addr_flow,
  input  logic [31:0]         cfg_wdata_flow,
  output logic [31:0]         cfg_rdata_flow
);

  localparam logic [12:0] FULL = 13'd4096;

  typedef struct packed {
    logic [FLOW_W-1:0]  owner;
    logic [RING_W-1:0]  ring;
    logic [PAGE_W-1:0]  page;
    logic [31:0]        base;
    logic [12:0]        prefix;
    logic [2:0]         islands;
    logic [3:0][12:0]   isl_start;
    logic [3:0][12:0]   isl_end;
    logic [31:0]        last_touch;
    logic               disc;
    logic [31:0]        hash;
    logic [12:0]        extents;
  } body_t;

  // the body array is split by the phase that first needs a field. the
  // fields of phase 3 and the island bounds are in distributed ram, read
  // asynchronously, the rest is in block ram and arrives in phase 4
  typedef struct packed {
    logic [FLOW_W-1:0]  owner;
    logic [31:0]        base;
    logic [3:0][12:0]   isl_start;
    logic [3:0][12:0]   isl_end;
    logic [31:0]        last_touch;
  } body_near_t;

  typedef struct packed {
    logic [RING_W-1:0]  ring;
    logic [PAGE_W-1:0]  page;
    logic [12:0]        prefix;
    logic [2:0]         islands;
    logic               disc;
    logic [31:0]        hash;
    logic [12:0]        extents;
  } body_far_t;

  function automatic body_t join_body(body_near_t near, body_far_t far);
    body_t b;
    b.owner      = near.owner;
    b.base       = near.base;
    b.isl_start  = near.isl_start;
    b.isl_end    = near.isl_end;
    b.last_touch = near.last_touch;
    b.ring       = far.ring;
    b.page       = far.page;
    b.prefix     = far.prefix;
    b.islands    = far.islands;
    b.disc       = far.disc;
    b.hash       = far.hash;
    b.extents    = far.extents;
    return b;
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  function automatic body_near_t near_part(body_t b);
    body_near_t near;
    near.owner      = b.owner;
    near.base       = b.base;
    near.isl_start  = b.isl_start;
    near.isl_end    = b.isl_end;
    near.last_touch = b.last_touch;
    return near;
  endfunction

  function automatic body_far_t far_part(body_t b);
    body_far_t far;
    far.ring    = b.ring;
    far.page    = b.page;
    far.prefix  = b.prefix;
    far.islands = b.islands;
    far.disc    = b.disc;
    far.hash    = b.hash;
    far.extents = b.extents;
    return far;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // slot clock

  logic [2:0]  phase;
  logic [31:0] cycle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= '0;
      cycle <= '0;
    end else begin
      phase <= phase == 3'(ENGINE_SLOT - 1) ? '0 : phase + 1'b1;
      cycle <= cycle + 1'b1;
    end

  assign mon_slot_start = phase == '0 && rst_n;

  // state

  logic                decide, opened;
  logic [SLOTS-1:0]    slot_open;
  logic [GEN_BITS-1:0] slot_gen  [SLOTS];
  logic [SLOT_W-1:0]   age_order [SLOTS];
  logic [SLOT_W-1:0]   alloc_ptr, idle_ptr;
  logic [31:0]         idle_limit;
  logic [6:0]          close_used;
  logic [5:0]          open_count;
  logic [5:0]          ext_used [PORTS];

  body_near_t          body_mem [SLOTS];
  logic [SLOT_W-1:0]   body_addr_a, body_addr_b, gen_addr_b;
  body_near_t          body_a, body_b;
  body_far_t           far_a, far_b;

  assign body_a = body_mem[body_addr_a];
  assign body_b = body_mem[body_addr_b];

  logic                flow_clear_done;

  // accept, phase 0

  logic [PORTS-1:0]  room, offer;
  logic [PORT_W-1:0] rr_ptr, pick;
  logic              accept;

  // room is registered a cycle ahead, which only understates it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      room <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        room[p] <= ext_used[p] <= 6'(EXTENT_DEPTH - MAX_EXTENTS) &&
                   7'(close_used) + 7'(open_count) <= 7'(CLOSE_DEPTH - 2);
    end

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      offer[p] = desc_valid[p] && room[p] && ready_in && flow_clear_done;
    pick = rr_ptr;
    for (int i = PORTS - 1; i >= 0; i--)
      if (offer[PORT_W'(rr_ptr + PORT_W'(i))]) pick = PORT_W'(rr_ptr + PORT_W'(i));
    accept = phase == '0 && offer != '0;
    for (int p = 0; p < PORTS; p++) desc_ready[p] = accept && pick == PORT_W'(p);
  end

  logic              d_have;
  logic [PORT_W-1:0] d_port;
  descriptor_t       d;
  logic [31:0]       d_stamp;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rr_ptr  <= '0;
      d_have  <= 1'b0;
      d_port  <= '0;
      d       <= '0;
      d_stamp <= '0;
    end else if (phase == '0) begin
      d_have  <= accept;
      d_port  <= pick;
      d       <= accept ? desc[pick] : '0;
      d_stamp <= cycle;
      if (accept) rr_ptr <= pick + 1'b1;
    end

  assign mon_accept_valid = accept;
  assign mon_accept_port  = pick;
  assign mon_accept_stamp = cycle;
  assign mon_accept_desc  = desc[pick];

  logic steered;
  assign steered = d_have && d.cls == CLASS_TCP;

  // phase 1: flow table read, rss, slot search

  logic [RING_W-1:0] rss_ring;
  logic [31:0]       rss_lookup;
  logic [31:0]       d_end;
  logic              free_any;
  logic [SLOT_W-1:0] free_slot, victim_slot;
  body_t             victim_body;
  body_near_t        victim_near;
  body_far_t         victim_far;

  flow_entry_t       ft_entry  [2];
  logic              ft_single [2];
  logic              ft_double [2];
  logic [2:0]        ft_double_word [2];
  logic [1:0]        ft_wr_en;
  flow_entry_t       ft_wr_entry [2];
  logic [SET_W-1:0]  set;

  assign set = d.hash[SET_W-1:0];

  fs_flow_table u_flow_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear_done    (flow_clear_done),
    .rd_en         (phase == 3'd1 && steered),
    .rd_set        (set),
    .rd_entry      (ft_entry),
    .rd_single     (ft_single),
    .rd_double     (ft_double),
    .rd_double_word(ft_double_word),
    .wr_en         (ft_wr_en),
    .wr_set        (set),
    .wr_entry      (ft_wr_entry),
    .cfg_wr        (cfg_wr_flow),
    .cfg_rd        (cfg_rd_flow),
    .cfg_addr      (cfg_addr_flow),
    .cfg_wdata     (cfg_wdata_flow),
    .cfg_rdata     (cfg_rdata_flow)
  );

  // first closed slot from the allocation pointer, oldest open slot
  logic              search_any;
  logic [SLOT_W-1:0] search_slot;

  logic [SLOTS-1:0] closed, closed_above, candidates;

  always_comb begin
    closed       = ~slot_open;
    closed_above = closed & ({SLOTS{1'b1}} << alloc_ptr);
    candidates   = closed_above != '0 ? closed_above : closed;
    search_any   = closed != '0;
    search_slot  = '0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (candidates[i]) search_slot = SLOT_W'(i);
  end

  always_ff @(posedge clk)
    if (phase == 3'd1) begin
      rss_ring    <= rss_lookup[4 * d.hash[2:0] +: 4];
      d_end       <= d.seq + 32'(d.len);
      free_any    <= search_any;
      free_slot   <= search_slot;
      victim_slot <= age_order[0];
    end

  // phase 2: victim body on port a, its block ram part in phase 3
  always_ff @(posedge clk) begin
    if (phase == 3'd2) victim_near <= body_a;
    if (phase == 3'd3) victim_far  <= far_a;
  end

  assign victim_body = join_body(victim_near, victim_far);

  // phase 3: both ways

  logic [1:0]        w_usable, w_hit, w_holds, w_double;
  flow_entry_t       w_entry [2];
  body_near_t        w_body  [2];
  logic [1:0]        w_d1_neg, w_d1_zero, w_d1_next, w_d2_neg, w_d2_zero, w_d2_big;
  logic [13:0]       w_d1 [2];
  logic [13:0]       w_d2 [2];
  logic [13:0]       w_start [2];
  logic [13:0]       w_stop  [2];
  logic [1:0]        w_stop_over;
  logic              w_repl;
  logic              idle_due;

  // verilator lint_off UNUSEDSIGNAL
  flow_entry_t way0, way1;
  // verilator lint_on UNUSEDSIGNAL

  assign way0 = ft_entry[0];
  assign way1 = ft_entry[1];

  always_comb begin
    body_addr_a = victim_slot;
    if (phase == 3'd3) body_addr_a = d_have ? way0.slot : idle_ptr;
    body_addr_b = phase == 3'd2 ? idle_ptr : way1.slot;
    gen_addr_b  = phase == 3'd2 ? free_slot : way1.slot;
  end

  // generations, a distributed ram read on the slots of both ways and, in
  // phase 2, on the victim and the first closed slot. it is zeroed in the 32
  // cycles after reset, long before the flow table clear lets the first
  // descriptor in
  logic [SLOT_W:0]     gen_fill;
  logic [GEN_BITS-1:0] gen_a, gen_b, gen_free, gen_victim;
  logic [GEN_BITS-1:0] w_gen [2];

  assign gen_a = slot_gen[body_addr_a];
  assign gen_b = slot_gen[gen_addr_b];

  // the idle pointer's age is taken on port b in phase 2, after the body
  // write of phase 1 and away from the flow table's output
  logic [31:0] idle_age;

  always_ff @(posedge clk)
    if (phase == 3'd2) begin
      gen_victim <= gen_a;
      gen_free   <= gen_b;
      idle_age   <= d_stamp - body_b.last_touch;
    end

  always_ff @(posedge clk)
    if (phase == 3'd3) begin : ways
      flow_entry_t e;
      body_near_t  b;
      logic [31:0] d1, d2, stop;
      logic [13:0] start;

      for (int w = 0; w < 2; w++) begin
        e     = ft_entry[w];
        b     = w == 0 ? body_a : body_b;
        d1    = d.seq - e.expected;
        d2    = d_end - e.expected;
        start = 14'(d.seq - b.base);
        stop  = d_end - b.base;
        w_entry[w]   <= e;
        w_body[w]    <= b;
        w_usable[w]  <= e.valid && !ft_double[w];
        w_hit[w]     <= e.valid && !ft_double[w] && e.key == d.key;
        w_holds[w]   <= e.valid && !ft_double[w] && e.slot_valid && slot_open[e.slot] &&
                        b.owner == {set, w == 1} && (w == 0 ? gen_a : gen_b) == e.gen;
        w_gen[w]     <= w == 0 ? gen_a : gen_b;
        w_double[w]  <= ft_double[w];
        w_d1[w]      <= d1[13:0];
        w_d2[w]      <= d2[13:0];
        w_d1_neg[w]  <= d1[31];
        w_d1_zero[w] <= d1 == '0;
        w_d1_next[w] <= d1 == 32'hffff_ffff;
        w_d2_neg[w]  <= d2[31];
        w_d2_zero[w] <= d2 == '0;
        w_d2_big[w]  <= !d2[31] && (d2[30:13] != '0 || (d2[12] && d2[11:0] != '0));
        w_start[w]   <= start;
        w_stop[w]    <= stop[13:0];
        w_stop_over[w] <= stop[31:13] != '0 || (stop[12] && stop[11:0] != '0);
      end
      w_repl   <= way0.repl && !ft_double_word[0][1];
      idle_due <= slot_open[idle_ptr] && idle_limit != '0 && idle_age > idle_limit;
    end

  // phase 4: decision, rule and island comparisons

  logic              a_way, a_hit, a_alloc, a_replace, a_replace_close, a_no_flow;
  logic              a_held;
  flow_entry_t       a_entry;
  body_t             a_body;
  logic [RING_W-1:0] a_ring;
  logic              a_rst_hit, a_syn_dup, a_syn_restart, a_syn_new;
  logic              a_fin_merge, a_fin_early, a_empty, a_dup, a_dup_fin;
  logic              a_merge, a_hold_new, a_hold_in, a_cross, a_beyond, a_no_room;
  logic              a_contained, a_no_island;
  logic              a_complete, a_remainder, a_reach_end;
  logic [13:0]       a_e_merge, a_seg_start, a_lo, a_hi;
  logic [2:0]        a_joined, a_count;
  logic [2:0]        a_below, a_touch;
  logic [2:0]        a_union_count;
  logic              a_need_open, a_freed;
  logic              a_pool_avail;
  logic [PAGE_W-1:0] a_pool_page;
  logic [GEN_BITS-1:0] a_gen_entry, a_gen_free, a_gen_victim;
  logic [31:0]       a_expected_lo;

  always_ff @(posedge clk)
    if (phase == 3'd4) begin : decide_rules
      logic way, hit, alloc, held, usable;
      flow_entry_t entry;
      body_t body;
      logic d1_neg, d1_zero, d1_pos, d1_next, d2_nonpos, d2_zero, d2_big;
      logic [13:0] d1, d2, prefix, s_held, e_held;
      logic [2:0] n;
      logic data, hold, hold_in, crossing, e_over, merge, complete, reached;
      logic [1:0] held_full, held_contained, held_reach_end;
      logic [1:0][2:0] held_below, held_above, held_joined;
      logic [3:0][12:0] ist, ien;

      // islands of each way against the new range as if the way held the
      // page, ahead of the way choice. a page that is not held has no islands
      for (int w = 0; w < 2; w++) begin
        body              = join_body(w_body[w], w == 0 ? far_a : far_b);
        ist               = body.isl_start;
        ien               = body.isl_end;
        held_full[w]      = w_stop[w] >= 14'd4096;
        held_contained[w] = 1'b0;
        held_reach_end[w] = 1'b1;
        held_below[w]     = '0;
        held_above[w]     = '0;
        held_joined[w]    = '0;
        for (int i = 0; i < 4; i++)
          if (3'(i) < body.islands) begin
            reached = 14'(ist[i]) <= w_stop[w];
            if (14'(ist[i]) <= w_start[w] && w_stop[w] <= 14'(ien[i])) held_contained[w] = 1'b1;
            if (14'(ien[i]) < w_start[w]) held_below[w] = held_below[w] + 1'b1;
            if (!reached) held_above[w] = held_above[w] + 1'b1;
            if (reached) begin
              held_joined[w] = held_joined[w] + 1'b1;
              if (ien[i] == FULL) held_full[w] = 1'b1;
              if (14'(ien[i]) > w_stop[w]) held_reach_end[w] = 1'b0;
            end
          end
      end

      hit    = w_hit != '0;
      way    = w_hit[1] ? 1'b1 : w_hit[0] ? 1'b0 : !w_usable[0] ? 1'b0 : !w_usable[1] ? 1'b1 : w_repl;
      entry  = w_entry[way];
      body   = join_body(w_body[way], way ? far_b : far_a);
      usable = w_usable[way];
      held   = hit && w_holds[way];
      alloc  = steered && !hit && !(d.rst || (d.len == '0 && !d.syn));

      a_way           <= way;
      a_hit           <= steered && hit;
      a_alloc         <= alloc;
      a_no_flow       <= steered && !hit && !alloc;
      a_replace       <= alloc && usable;
      a_replace_close <= alloc && usable && w_holds[way];
      a_held          <= held;
      a_entry         <= entry;
      a_body          <= d_have ? body : join_body(w_body[0], far_a);
      a_ring          <= hit ? entry.ring : rss_ring;

      // distances to E, a new flow starts at the segment
      if (hit) begin
        d1 = w_d1[way];  d1_neg = w_d1_neg[way];  d1_zero = w_d1_zero[way];
        d1_next = w_d1_next[way];
        d2 = w_d2[way];  d2_zero = w_d2_zero[way];  d2_big = w_d2_big[way];
        d2_nonpos = w_d2_neg[way] || w_d2_zero[way];
      end else begin
        d1 = '0;  d1_neg = 1'b0;  d1_zero = 1'b1;  d1_next = 1'b0;
        d2 = 14'(d.len);  d2_zero = d.len == '0;  d2_big = 1'b0;  d2_nonpos = d.len == '0;
      end
      d1_pos = !d1_neg && !d1_zero;

      // rules 4 and 5
      a_rst_hit     <= steered && hit && d.rst;
      a_syn_dup     <= steered && hit && !d.rst && d.syn && d1_next;
      a_syn_restart <= steered && hit && !d.rst && d.syn && !d1_next;
      a_syn_new     <= alloc && d.syn;
      a_fin_merge   <= steered && hit && !d.rst && !d.syn && d.len == '0 && d.fin && d1_zero;
      a_empty       <= steered && hit && !d.rst && !d.syn && d.len == '0 && !d.fin && !d1_neg;

      // rule 6
      data = steered && ((hit && !d.rst && !d.syn && d.len != '0) || (alloc && !d.syn));
      a_fin_early <= steered && hit && !d.rst && !d.syn && d.fin && d1_pos && (d.len == '0 || !d2_nonpos);
      a_dup       <= (steered && hit && !d.rst && !d.syn && d.len == '0 && d1_neg) || (data && d2_nonpos);
      a_dup_fin   <= data && d2_nonpos && d.fin && d2_zero;
      merge = data && !d2_nonpos && !d1_pos;
      hold  = data && !d2_nonpos && d1_pos && !d.fin;

      // held page, offsets from its base
      n      = held ? body.islands : '0;
      prefix = held ? 14'(body.prefix) : '0;
      s_held = held ? w_start[way] : d1;
      e_held = held ? w_stop[way] : d2;
      e_over = d2_big || (held && w_stop_over[way]);

      crossing = hold && held && n == '0 && e_over && !d2_big;
      hold_in  = hold && held && !e_over;
      a_no_room  <= hold && held && n != '0 && e_over;
      a_beyond   <= hold && d2_big && !(held && n != '0);
      a_cross    <= crossing;
      a_hold_new <= hold && ((!held && !d2_big) || crossing);
      a_hold_in  <= hold_in;
      a_merge    <= merge;
      a_count    <= n;

      // islands against the new range
      complete = held ? held_full[way] : hit && d2 >= 14'd4096;
      if (held) begin
        a_contained   <= held_contained[way];
        a_no_island   <= held_below[way] + held_above[way] >= 3'd4;
        a_union_count <= merge ? n - held_joined[way] : held_below[way] + held_above[way] + 1'b1;
        a_below       <= held_below[way];
        a_touch       <= n - held_below[way] - held_above[way];
        a_joined      <= held_joined[way];
        a_reach_end   <= held_reach_end[way];
      end else begin
        a_contained   <= 1'b0;
        a_no_island   <= 1'b0;
        a_union_count <= merge ? '0 : 3'd1;
        a_below       <= '0;
        a_touch       <= '0;
        a_joined      <= '0;
        a_reach_end   <= 1'b1;
      end
      a_e_merge <= e_held;
      a_complete    <= merge && complete;
      a_remainder   <= merge && e_held > 14'd4096;

      // write range in page offsets
      if (merge) begin
        a_lo <= prefix;
        a_hi <= e_held > 14'd4096 ? 14'd4096 : e_held;
      end else if (hold_in) begin
        a_lo <= s_held;
        a_hi <= e_held;
      end else begin
        a_lo <= d1;
        a_hi <= d2;
      end
      a_seg_start <= (merge || hold_in) ? s_held : d1;

      a_need_open <= (merge && !held) || (hold && ((!held && !d2_big) || crossing)) ||
                     (merge && e_held > 14'd4096);
      a_freed     <= (alloc && usable && w_holds[way]) || crossing || (merge && complete);

      // inputs of the page open and of the new E, ready for phase 5
      a_pool_avail  <= pool_avail[hit ? entry.ring : rss_ring];
      a_pool_page   <= pool_page[hit ? entry.ring : rss_ring];
      a_gen_entry   <= w_gen[way] + 1'b1;
      a_gen_free    <= gen_free + 1'b1;
      a_gen_victim  <= gen_victim + 1'b1;
      a_expected_lo <= (alloc ? d.seq : entry.expected) - 32'(prefix);
    end

  // phase 5: decision, island list, write runs and page slot

  logic [12:0]       a_reach;
  logic [3:0][12:0]  a_union_start, a_union_end;
  logic [4:0][12:0]  a_run_start, a_run_end;
  logic [4:0]        a_run_valid;
  logic [SLOT_W-1:0] a_open_slot;
  logic [GEN_BITS-1:0] a_open_gen;
  logic              a_evict;
  logic              a_idle_close;
  logic              a_opened, a_fin_acts, a_young;
  logic [SLOT_W-1:0] a_touched;
  logic [SLOTS-1:0]  a_shift, a_open_next;
  flow_entry_t       f_entry [2];
  logic [1:0]        f_write;

  always_ff @(posedge clk)
    if (phase == 3'd5) begin : decide_ranges
      logic [3:0][12:0] ist, ien;
      logic [12:0] s_held, e_held;
      logic [SLOT_W-1:0] dist_free, dist_freed, open_slot;
      logic [GEN_BITS-1:0] open_gen;
      logic listed, refused, opens, evict, freed_wins, fin_acts;
      logic [2:0] index;
      logic [SLOTS-1:0] shift_entry, shift_free, open_next;
      logic [13:0] reach;
      logic [12:0] gap_start, gap_end;
      flow_entry_t fresh, kept, other, way0_now, way1_now;

      ist    = a_body.isl_start;
      ien    = a_body.isl_end;
      s_held = a_lo[12:0];
      e_held = a_hi[12:0];

      // island list after the segment. a merge drops the joined islands,
      // otherwise the islands below, the merged range and those above remain
      for (int j = 0; j < 4; j++) begin
        if (a_merge)             index = 3'(j) + a_joined;
        else if (3'(j) > a_below) index = 3'(j - 1) + a_touch;
        else                     index = 3'(j);
        if (a_merge && index[2]) begin
          a_union_start[j] <= '0;
          a_union_end[j]   <= '0;
        end else if (!a_merge && 3'(j) == a_below) begin
          a_union_start[j] <= a_touch != '0 && ist[index[1:0]] < s_held ? ist[index[1:0]] : s_held;
          a_union_end[j]   <= a_touch != '0 && ien[2'(a_below + a_touch - 1'b1)] > e_held ?
                              ien[2'(a_below + a_touch - 1'b1)] : e_held;
        end else begin
          a_union_start[j] <= ist[index[1:0]];
          a_union_end[j]   <= ien[index[1:0]];
        end
      end

      // prefix after a merge
      a_reach <= a_reach_end ? a_e_merge[12:0] : ien[2'(a_joined - 1'b1)];

      // runs between islands, clipped to the write range
      listed = a_merge || a_hold_in;
      for (int j = 0; j < 5; j++) begin
        gap_start = j == 0 ? 13'd0 : ien[j - 1];
        gap_end   = 3'(j) < a_count && j < 4 ? ist[j] : FULL;
        a_run_valid[j] <= listed ? 3'(j) <= a_count : j == 0;
        a_run_start[j] <= listed && 14'(gap_start) > a_lo ? gap_start : a_lo[12:0];
        a_run_end[j]   <= listed && 14'(gap_end) < a_hi ? gap_end : a_hi[12:0];
      end

      // page slot, a slot freed by this decision competes with the free search
      dist_free  = free_slot - alloc_ptr;
      dist_freed = a_entry.slot - alloc_ptr;
      freed_wins = a_freed && (!free_any || dist_freed < dist_free);
      evict      = !a_freed && !free_any;
      if (freed_wins) begin
        open_slot = a_entry.slot;
        open_gen  = a_gen_entry;
      end else if (free_any) begin
        open_slot = free_slot;
        open_gen  = a_gen_free;
      end else begin
        open_slot = victim_slot;
        open_gen  = a_gen_victim;
      end
      a_open_slot  <= open_slot;
      a_open_gen   <= open_gen;
      a_evict      <= evict;
      a_idle_close <= !d_have && idle_due;

      refused  = a_need_open && !a_pool_avail;
      opens   = a_need_open && a_pool_avail;
      fin_acts = a_fin_merge || a_dup_fin ||
                 (a_merge && d.fin && a_reach_end && !(refused && (a_remainder || !a_held)));
      a_opened   <= opens;
      a_fin_acts <= fin_acts;

      // slot flags after the decision, applied in phase 0
      open_next = slot_open;
      if (!d_have && idle_due) open_next[idle_ptr] = 1'b0;
      if (a_replace_close || (a_held && (a_rst_hit || a_syn_restart || a_cross)) || a_complete)
        open_next[a_entry.slot] = 1'b0;
      if (opens) open_next[open_slot] = 1'b1;
      if (fin_acts) begin
        if (opens)                     open_next[open_slot] = 1'b0;
        else if (a_held && !a_complete) open_next[a_entry.slot] = 1'b0;
      end
      a_open_next <= open_next;

      // age order positions that move down when a slot is touched, one
      // vector per candidate so that the pool answer only selects
      shift_entry = '0;
      shift_free  = '0;
      for (int r = 0; r < SLOTS; r++) begin
        shift_entry[r] = (r > 0 && shift_entry[r - 1]) || age_order[r] == a_entry.slot;
        shift_free[r]  = (r > 0 && shift_free[r - 1]) || age_order[r] == free_slot;
      end
      a_young   <= opens || (a_held && !a_complete &&
                              (a_merge || (a_hold_in && !a_contained && !a_no_island)));
      a_touched <= opens ? open_slot : a_entry.slot;
      a_shift   <= !opens || freed_wins ? shift_entry : free_any ? shift_free : '1;

      // new flow entry, written back in phase 0
      fresh = a_entry;
      if (a_alloc) begin
        fresh          = '0;
        fresh.valid    = 1'b1;
        fresh.ring     = rss_ring;
        fresh.expected = d.syn ? d.seq + 1'b1 : d.seq;
        fresh.disc     = !d.syn;
      end
      if (a_syn_restart) begin
        fresh.expected   = d.seq + 1'b1;
        fresh.disc       = 1'b1;
        fresh.slot_valid = 1'b0;
      end
      reach = a_reach_end ? a_e_merge : 14'(ien[2'(a_joined - 1'b1)]);
      if (a_merge && !((!a_held || a_cross) && refused)) begin
        fresh.expected = a_expected_lo + (a_remainder && refused ? 32'd4096 : 32'(reach));
        fresh.disc     = 1'b0;
      end
      if (a_need_open && a_pool_avail) begin
        fresh.slot       = open_slot;
        fresh.gen        = open_gen;
        fresh.slot_valid = 1'b1;
      end
      if (a_rst_hit || a_fin_merge || a_dup_fin ||
          (a_merge && d.fin && a_reach_end && !(refused && (a_remainder || !a_held))))
        fresh.valid = 1'b0;

      way0_now  = w_entry[0];
      way1_now  = w_entry[1];
      kept      = a_way ? way0_now : fresh;
      kept.repl = a_hit || a_alloc ? !a_way : w_repl;
      other     = a_way ? fresh : way1_now;

      // a hit way already holds the key, so only an allocated way takes a new one
      kept.key   = a_alloc && !a_way ? d.key : way0_now.key;
      kept.vlan  = a_alloc && !a_way ? d.vlan : way0_now.vlan;
      other.key  = a_alloc && a_way ? d.key : way1_now.key;
      other.vlan = a_alloc && a_way ? d.vlan : way1_now.vlan;
      f_entry[0] <= kept;
      f_entry[1] <= other;

      // an uncorrectable way keeps its bad word unless it is allocated
      f_write[0] <= steered && (!w_double[0] || ((a_hit || a_alloc) && !a_way));
      f_write[1] <= steered && (!w_double[1] || ((a_hit || a_alloc) && a_way));
    end

  // phase 0 of the next slot: decision, second half

  logic warm;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)             warm <= 1'b0;
    else if (phase == 3'd5) warm <= 1'b1;

  logic refused, page_new, fin_acts, pre_held;
  logic [SLOT_W-1:0]   page_slot;
  logic [GEN_BITS-1:0] page_gen;

  always_comb begin
    decide   = phase == '0 && warm;
    refused  = a_need_open && !a_opened;
    opened   = a_opened;
    page_new = !a_held || a_cross;
    page_slot = page_new ? a_open_slot : a_entry.slot;
    page_gen  = page_new ? a_open_gen : a_entry.gen;
    pre_held  = a_held && (a_rst_hit || a_syn_restart || a_cross);
    fin_acts  = a_fin_acts;
  end

  always_ff @(posedge clk)
    if (decide && opened)     slot_gen[a_open_slot] <= a_open_gen;
    else if (!gen_fill[SLOT_W]) slot_gen[gen_fill[SLOT_W-1:0]] <= '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                                        gen_fill <= '0;
    else if (!gen_fill[SLOT_W] && !(decide && opened)) gen_fill <= gen_fill + 1'b1;

  // slot flags in decision order
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_open  <= '0;
      alloc_ptr  <= '0;
      idle_ptr   <= '0;
      open_count <= '0;
      for (int i = 0; i < SLOTS; i++) age_order[i] <= SLOT_W'(i);
    end else if (decide) begin
      slot_open  <= a_open_next;
      open_count <= 6'($countones(a_open_next));

      if (opened) alloc_ptr <= a_open_slot + 1'b1;

      // the page written last becomes the youngest
      if (a_young)
        for (int r = 0; r < SLOTS; r++)
          if (a_shift[r]) age_order[r] <= r == SLOTS - 1 ? a_touched : age_order[(r + 1) % SLOTS];

      if (!d_have) idle_ptr <= idle_ptr + 1'b1;
    end

  logic              pool_take_q;
  logic [RING_W-1:0] pool_take_ring;
  logic [PAGE_W-1:0] pool_take_page;
  logic              pool_answer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pool_take_q <= 1'b0;
      pool_answer <= 1'b0;
    end else begin
      pool_take_q <= decide && opened;
      pool_answer <= decide && a_need_open;
    end

  always_ff @(posedge clk)
    if (decide) begin
      pool_take_ring <= a_ring;
      pool_take_page <= a_pool_page;
    end

  assign pool_take        = pool_take_q ? RINGS'(1) << pool_take_ring : '0;
  assign mon_pool_valid   = pool_answer;
  assign mon_pool_ring    = pool_take_ring;
  assign mon_pool_page    = pool_take_page;
  assign mon_pool_refused = !pool_take_q;

  // record and extents of the segment
  logic                     b_valid, b_have, b_payload;
  logic [PORT_W-1:0]        b_port;
  logic [31:0]              b_stamp;
  logic [31:0]              b_seq, b_hash;
  logic                     b_syn;
  class_e                   b_cls;
  logic                     b_opened, b_evict, b_seg_write, b_page_new, b_rem, b_fin_acts;
  logic                     b_pre_held;
  logic [SLOT_W-1:0]        b_open_slot, b_page_slot, b_idle_slot;
  logic [GEN_BITS-1:0]      b_open_gen;
  logic [PAGE_W-1:0]        b_page;
  trace_kind_e              b_kind;
  logic [3:0]               b_reason;
  logic [FLOW_W-1:0]        b_flow;
  logic [5:0]               b_ext_valid;
  logic [5:0][10:0]         b_ext_count;
  logic [13:0]              b_seg_start;
  logic [SLOT_W-1:0]        b_run_slot;
  logic [GEN_BITS-1:0]      b_run_gen;
  logic [PAGE_W-1:0]        b_run_page;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) b_valid <= 1'b0;
    else        b_valid <= decide;

  always_ff @(posedge clk)
    if (decide) begin : record
      logic seg_write, valid;
      logic [13:0] span;

      seg_write = (a_merge || a_hold_new || (a_hold_in && !a_contained && !a_no_island)) &&
                  !(page_new && refused);

      b_have      <= d_have;
      b_port      <= d_port;
      b_stamp     <= d_stamp;
      b_seq       <= d.seq;
      b_hash      <= d.hash;
      b_syn       <= d.syn;
      b_cls       <= d.cls;
      b_payload   <= steered && d.len != '0;
      b_opened    <= opened;
      b_evict     <= opened && a_evict;
      b_seg_write <= seg_write;
      b_page_new  <= page_new;
      b_page_slot <= page_slot;
      b_open_slot <= a_open_slot;
      b_open_gen  <= a_open_gen;
      b_page      <= a_pool_page;
      b_rem       <= a_remainder && opened;
      b_fin_acts  <= fin_acts;
      b_pre_held  <= pre_held;
      b_idle_slot <= idle_ptr;

      // a run is written when its end lies above its start
      for (int j = 0; j < 5; j++) begin
        span  = {1'b0, a_run_end[j]} - {1'b0, a_run_start[j]};
        valid = seg_write && a_run_valid[j] && !span[13] && span[12:0] != '0;
        b_ext_valid[j] <= valid;
        b_ext_count[j] <= valid ? 11'(span) : '0;
      end
      b_ext_valid[5]    <= seg_write && a_remainder && opened;
      b_ext_count[5]    <= seg_write && a_remainder && opened ? 11'(a_e_merge - 14'd4096) : '0;
      b_seg_start       <= a_seg_start;
      b_run_slot        <= page_slot;
      b_run_gen         <= page_gen;
      b_run_page        <= page_new ? a_pool_page : a_body.page;

      b_flow <= !steered ? '0 : a_no_flow ? {set, 1'b0} : {set, a_way};
      if (!steered) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_NOT_STEERED;
      end else if (a_no_flow) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_NO_FLOW;
      end else if (a_syn_new) begin
        b_kind <= KIND_MERGE; b_reason <= MERGE_SYN_NEW;
      end else if (a_rst_hit) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_RST;
      end else if (a_syn_dup) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_SYN_DUP;
      end else if (a_syn_restart) begin
        b_kind <= KIND_MERGE; b_reason <= MERGE_SYN_RESTART;
      end else if (a_fin_merge) begin
        b_kind <= KIND_MERGE; b_reason <= MERGE_FIN;
      end else if (a_fin_early) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_FIN_EARLY;
      end else if (a_empty) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_EMPTY;
      end else if (a_dup) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_DUPLICATE;
      end else if (a_beyond) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_BEYOND;
      end else if (a_no_room) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_NO_ROOM;
      end else if ((a_merge || a_hold_new) && page_new && refused) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_NO_PAGE;
      end else if (a_merge) begin
        b_kind <= KIND_MERGE; b_reason <= MERGE_DATA;
      end else if (a_hold_new) begin
        b_kind <= KIND_HOLD;  b_reason <= '0;
      end else if (a_contained) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_DUPLICATE;
      end else if (a_no_island) begin
        b_kind <= KIND_DROP;  b_reason <= DROP_NO_ISLAND;
      end else begin
        b_kind <= KIND_HOLD;  b_reason <= '0;
      end
    end

  // flow table write back, at the end of phase 0 so that the next read sees it
  assign ft_wr_entry = f_entry;
  assign ft_wr_en    = decide ? f_write : '0;

  // phase 1: closes, trace records, page update

  logic [2:0]        c_close_valid;
  close_t            c_close_q;
  logic [4:0]        c_trace_valid;
  trace_t            c_trace_q;
  logic [2:0]        c_fin_islands;
  logic [12:0]       c_bytes;
  logic              c_ext_release;
  logic [2:0]        c_ext_unused;
  logic [PORT_W-1:0] c_port;
  logic              steered_b;

  assign steered_b = b_have && b_cls == CLASS_TCP;

  // verilator lint_off UNUSEDSIGNAL
  function automatic close_t make_close(logic [SLOT_W-1:0] slot, logic [GEN_BITS-1:0] gen,
                                        close_reason_e reason, body_t b);
    close_t c;
    c.slot    = slot;
    c.gen     = gen;
    c.extents = b.extents;
    c.publish = b.prefix != '0;
    c.ring    = b.ring;
    c.page    = b.page;
    c.length  = b.prefix;
    c.reason  = reason;
    c.disc    = b.disc;
    c.flow    = b.owner;
    c.hash    = b.hash;
    c.seq     = b.base;
    return c;
  endfunction

  function automatic trace_t close_trace(trace_kind_e kind, close_reason_e reason,
                                         logic [PORT_W-1:0] port, logic [SLOT_W-1:0] slot, body_t b);
    trace_t t;
    t        = '0;
    t.kind   = kind;
    t.reason = 4'(reason);
    t.flag   = b.prefix != '0;
    t.port   = port;
    t.flow   = b.owner;
    t.ring   = b.ring;
    t.page   = b.page;
    t.offset = b.prefix;
    t.slot   = slot;
    t.cls    = 4'(b.islands);
    return t;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // bodies after the decision, from registers that hold until phase 3
  body_t       body_page, finished, full, last;
  logic [SLOT_W-1:0] body_slot;
  logic        body_write;
  logic [2:0]  runs;
  logic [12:0] bytes, first;

  always_comb begin : bodies
    body_t       fresh;
    logic [31:0] expected;

    expected = a_alloc ? b_seq : a_entry.expected;

    runs  = 3'($countones(b_ext_valid[4:0]));
    bytes = (13'(b_ext_count[0]) + 13'(b_ext_count[1])) + (13'(b_ext_count[2]) + 13'(b_ext_count[3])) +
            13'(b_ext_count[4]);
    first = '0;
    for (int j = 4; j >= 0; j--)
      if (b_ext_valid[j]) first = {1'b0, 12'(a_run_start[j])};

    // page that the segment opened
    fresh            = '0;
    fresh.owner      = b_flow;
    fresh.ring       = a_ring;
    fresh.page       = b_page;
    fresh.base       = expected;
    fresh.last_touch = b_stamp;
    fresh.disc       = a_alloc ? !b_syn : a_entry.disc;
    fresh.hash       = b_hash;
    fresh.extents    = 13'(runs);
    if (a_merge) begin
      fresh.prefix = a_reach[12:0];
    end else begin
      fresh.islands      = 3'd1;
      fresh.isl_start[0] = a_run_start[0];
      fresh.isl_end[0]   = a_run_end[0];
    end

    // held page after the segment
    body_page            = a_body;
    body_page.last_touch = b_stamp;
    body_page.extents    = a_body.extents + 13'(runs);
    body_page.islands    = a_union_count;
    body_page.isl_start  = a_union_start;
    body_page.isl_end    = a_union_end;
    if (a_merge) body_page.prefix = a_reach[12:0];

    // page that the remainder opened
    finished = b_page_new ? fresh : body_page;
    if (b_rem) begin
      finished         = fresh;
      finished.base    = a_body.base + 32'd4096;
      finished.prefix  = 13'(a_e_merge - 14'd4096);
      finished.islands = '0;
      finished.extents = 13'd1;
      finished.disc    = 1'b0;
    end

    full         = body_page;
    full.prefix  = FULL;
    full.islands = '0;
    last         = b_seg_write ? finished : a_body;
  end

  always_ff @(posedge clk)
    if (b_valid && b_seg_write) body_mem[body_slot] <= near_part(finished);

  assign body_slot  = b_rem || b_page_new ? b_open_slot : a_entry.slot;
  assign body_write = b_valid && b_seg_write;

  // one copy per read port
  fs_sram_dp #(.WIDTH($bits(body_far_t)), .DEPTH(SLOTS)) u_body_far_a (
    .wr_clk (clk),
    .wr_en  (body_write),
    .wr_addr(body_slot),
    .wr_data(far_part(finished)),
    .rd_clk (clk),
    .rd_en  (phase == 3'd2 || phase == 3'd3),
    .rd_addr(body_addr_a),
    .rd_data(far_a)
  );

  fs_sram_dp #(.WIDTH($bits(body_far_t)), .DEPTH(SLOTS)) u_body_far_b (
    .wr_clk (clk),
    .wr_en  (body_write),
    .wr_addr(body_slot),
    .wr_data(far_part(finished)),
    .rd_clk (clk),
    .rd_en  (phase == 3'd3),
    .rd_addr(body_addr_b),
    .rd_data(far_b)
  );

  // which records the slot has, settled in phase 1
  always_ff @(posedge clk)
    if (b_valid) begin
      c_close_valid    <= '0;
      c_trace_valid    <= '0;
      c_trace_valid[0] <= b_have && a_replace && !a_replace_close;
      if (!b_have && a_idle_close) begin
        c_close_valid[0] <= 1'b1;
        c_trace_valid[2] <= 1'b1;
      end else if (b_have && a_replace_close) begin
        c_close_valid[0] <= 1'b1;
        c_trace_valid[0] <= 1'b1;
      end else if (b_have && (b_pre_held || b_evict)) begin
        c_close_valid[0] <= 1'b1;
        c_trace_valid[1] <= 1'b1;
      end
      if (b_have) c_trace_valid[2] <= 1'b1;
      if (b_have && a_complete) begin
        c_close_valid[1] <= 1'b1;
        c_trace_valid[3] <= 1'b1;
      end
      if (b_have && b_fin_acts && (b_opened || (a_held && !a_complete))) begin
        c_close_valid[2] <= 1'b1;
        c_trace_valid[4] <= 1'b1;
      end
      c_fin_islands <= last.islands;

      c_bytes       <= bytes + 13'(b_ext_count[5]);
      c_port        <= b_port;
      c_ext_release <= b_have;
      c_ext_unused  <= !b_payload ? 3'd6 : b_ext_valid == '0 ? 3'd5 : 3'(6 - $countones(b_ext_valid));
    end

  // each record is formed in the cycle before it leaves, so one register
  // serves the three closes and one the five trace records. the bodies
  // hold until phase 3, the fin trace comes from the fin close
  always_ff @(posedge clk) begin : records
    close_reason_e reason;
    trace_t        seg, replaced, fin;

    if (a_rst_hit)          reason = CLOSE_RST;
    else if (a_syn_restart) reason = CLOSE_SYN;
    else                    reason = CLOSE_CROSS;

    case (phase)
      3'd1: begin
        replaced        = '0;
        replaced.kind   = KIND_EVICT;
        replaced.reason = 4'(CLOSE_EVICT_FLOW);
        replaced.port   = b_port;
        replaced.flow   = b_flow;
        c_trace_q <= replaced;
        if (!b_have) begin
          c_close_q <= make_close(b_idle_slot, w_gen[0], CLOSE_IDLE, a_body);
        end else if (a_replace_close) begin
          c_close_q <= make_close(a_entry.slot, a_entry.gen, CLOSE_EVICT_FLOW, a_body);
          c_trace_q <= close_trace(KIND_EVICT, CLOSE_EVICT_FLOW, b_port, a_entry.slot, a_body);
        end else if (b_pre_held) begin
          c_close_q <= make_close(a_entry.slot, a_entry.gen, reason, a_body);
        end else begin
          c_close_q <= make_close(b_open_slot, b_open_gen - 1'b1, CLOSE_EVICT_SLOT, victim_body);
        end
      end
      3'd2: begin
        c_close_q <= make_close(a_entry.slot, a_entry.gen, CLOSE_COMPLETE, full);
        if (b_pre_held) c_trace_q <= close_trace(KIND_FLUSH, reason, b_port, a_entry.slot, a_body);
        else            c_trace_q <= close_trace(KIND_EVICT, CLOSE_EVICT_SLOT, b_port, b_open_slot, victim_body);
      end
      3'd3: begin
        c_close_q <= make_close(b_opened ? b_open_slot : a_entry.slot, b_opened ? b_open_gen : a_entry.gen,
                                CLOSE_FIN, last);
        seg        = '0;
        seg.kind   = b_kind;
        seg.reason = b_reason;
        seg.flag   = a_alloc;
        seg.port   = b_port;
        seg.flow   = b_flow;
        seg.ring   = !steered_b || a_no_flow ? '0 : a_ring;
        seg.cls    = !steered_b ? 4'(b_cls) : '0;
        if (b_seg_write) begin
          seg.page   = b_page_new ? b_page : a_body.page;
          seg.slot   = b_page_slot;
          seg.offset = a_merge ? a_lo[12:0] : first;
          seg.length = 11'(bytes + 13'(b_ext_count[5]));
        end
        if (b_have) c_trace_q <= seg;
        else        c_trace_q <= close_trace(KIND_FLUSH, CLOSE_IDLE, '0, b_idle_slot, a_body);
      end
      3'd4: c_trace_q <= close_trace(KIND_COMPLETE, CLOSE_COMPLETE, b_port, a_entry.slot, full);
      3'd5: begin
        fin        = '0;
        fin.kind   = KIND_FLUSH;
        fin.reason = 4'(CLOSE_FIN);
        fin.flag   = c_close_q.publish;
        fin.port   = b_port;
        fin.flow   = c_close_q.flow;
        fin.ring   = c_close_q.ring;
        fin.page   = c_close_q.page;
        fin.offset = c_close_q.length;
        fin.slot   = c_close_q.slot;
        fin.cls    = 4'(c_fin_islands);
        c_trace_q <= fin;
      end
      default: ;
    endcase
  end

  // emission over the following slot

  logic c_live, e_live;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      c_live <= 1'b0;
      e_live <= 1'b0;
    end else begin
      if (b_valid)         c_live <= 1'b1;
      else if (phase == '0) c_live <= 1'b0;
      if (decide)          e_live <= 1'b1;
      else if (phase == '0) e_live <= 1'b0;
    end

  // extents, entry j in phase j + 1
  logic [2:0]  ext_index;
  logic [5:0]  ext_later;
  logic [13:0] run_start;
  logic        ext_push;
  extent_t     ext_entry;

  always_comb begin
    ext_index = phase == '0 ? 3'd5 : phase - 1'b1;

    // the runs hold until phase 5, and the remainder starts at the page end
    run_start = 14'd4096;
    for (int j = 0; j < 5; j++)
      if (ext_index == 3'(j)) run_start = 14'(a_run_start[j]);
    for (int j = 0; j < 6; j++) ext_later[j] = (b_ext_valid >> (j + 1)) != '0;
    ext_entry          = '0;
    ext_entry.last     = !ext_later[ext_index];
    ext_entry.seg_off  = 11'(run_start - b_seg_start);
    ext_entry.count    = b_ext_count[ext_index];
    ext_entry.slot     = ext_index == 3'd5 ? b_open_slot : b_run_slot;
    ext_entry.gen      = ext_index == 3'd5 ? b_open_gen : b_run_gen;
    ext_entry.page_off = 12'(run_start);
    ext_entry.page     = ext_index == 3'd5 ? b_page : b_run_page;
    ext_push = e_live && b_payload && b_ext_valid[ext_index];
    if (e_live && b_payload && b_ext_valid == '0 && ext_index == '0) begin
      ext_entry      = '0;
      ext_entry.last = 1'b1;
      ext_push       = 1'b1;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_extent
    fs_engine_queue #(.WIDTH($bits(extent_t)), .DEPTH(EXTENT_DEPTH)) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (ext_push && b_port == PORT_W'(p)),
      .push_data(ext_entry),
      .out_valid(ext_valid[p]),
      .out_ready(ext_ready[p]),
      .out_data (ext[p])
    );
  end

  // closes in phases 2 to 4, trace records in phases 2 to 5 and 0
  logic [2:0] trace_index;
  logic [1:0] close_index;
  logic       close_push;

  always_comb begin
    close_index = phase == 3'd3 ? 2'd1 : phase == 3'd4 ? 2'd2 : 2'd0;
    close_push  = c_live && phase >= 3'd2 && phase <= 3'd4 && c_close_valid[close_index];
    trace_index = phase == '0 ? 3'd4 : phase - 3'd2;
    trace_valid = c_live && phase != 3'd1 && c_trace_valid[trace_index];
    trace       = c_trace_q;
  end

  fs_engine_close_queue u_close_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (close_push),
    .push_data(c_close_q),
    .out_valid(close_valid),
    .out_ready(close_ready),
    .out_data (close)
  );

  // queue room, reserved at accept and settled once the slot's records are known
  logic settle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) settle <= 1'b0;
    else        settle <= b_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      close_used <= '0;
      for (int p = 0; p < PORTS; p++) ext_used[p] <= '0;
    end else begin
      close_used <= close_used + (accept ? 7'd2 : 7'd0) - 7'(close_valid && close_ready)
                    + (settle ? 7'($countones(c_close_valid)) : 7'd0)
                    - (settle && c_ext_release ? 7'd2 : 7'd0);
      for (int p = 0; p < PORTS; p++)
        ext_used[p] <= ext_used[p] + (accept && pick == PORT_W'(p) ? 6'd6 : 6'd0)
                       - 6'(ext_valid[p] && ext_ready[p])
                       - (settle && c_ext_release && c_port == PORT_W'(p) ? 6'(c_ext_unused) : 6'd0);
    end

  // registers and counters

  localparam int COUNTERS = 12;

  logic [12:0] count_inc [COUNTERS];
  logic        counter_hit;
  logic [31:0] counter_data;
  logic        stalled;
  logic        lookup;

  assign stalled = (desc_valid & ~room) != '0;
  assign lookup  = phase == 3'd3 && steered;

  always_comb begin
    count_inc[0]  = settle ? c_bytes : '0;
    count_inc[1]  = 13'(accept);
    count_inc[2]  = 13'(trace_valid && trace.kind == KIND_DROP);
    count_inc[3]  = 13'(stalled);
    count_inc[4]  = 13'(trace_valid && trace.kind == KIND_MERGE);
    count_inc[5]  = 13'(trace_valid && trace.kind == KIND_HOLD);
    count_inc[6]  = 13'(trace_valid && trace.kind == KIND_FLUSH);
    count_inc[7]  = 13'(trace_valid && trace.kind == KIND_EVICT);
    count_inc[8]  = 13'(trace_valid && trace.kind == KIND_COMPLETE);
    count_inc[9]  = lookup ? 13'(ft_single[0]) + 13'(ft_single[1]) : '0;
    count_inc[10] = lookup ? 13'(ft_double[0]) + 13'(ft_double[1]) : '0;
    count_inc[11] = 13'(decide && !d_have);
  end

  fs_counter_bank #(.N(COUNTERS), .INC_W(13), .BASE(8'h40)) u_counters (
    .clk     (clk),
    .rst_n   (rst_n),
    .inc     (count_inc),
    .cfg_rd  (cfg_rd_engine),
    .cfg_addr(cfg_addr_engine),
    .cfg_hit (counter_hit),
    .cfg_rdata(counter_data)
  );

  logic [31:0] engine_rdata;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      idle_limit   <= '0;
      engine_rdata <= '0;
    end else begin
      if (cfg_wr_engine && cfg_addr_engine == 8'h00) idle_limit <= cfg_wdata_engine;
      engine_rdata <= '0;
      if (cfg_rd_engine)
        case (cfg_addr_engine)
          8'h00: engine_rdata <= idle_limit;
          8'h01: engine_rdata <= {16'h0, 2'b0, open_count, 5'h0, flow_clear_done, ready_in, warm};
          8'h02: engine_rdata <= {9'h0, close_used, 3'h0, alloc_ptr, 3'h0, idle_ptr};
          default: ;
        endcase
    end

  assign cfg_rdata_engine = counter_hit ? counter_data : engine_rdata;

  // rss table, entry i in nibble i mod 8 of word i / 8

  // the table is a distributed ram without reset, so it is loaded with the
  // reset values in the 16 cycles after reset. words that the host writes
  // meanwhile are skipped, and words not yet loaded read as their reset value
  logic [31:0] rss_mem [16];
  logic [4:0]  rss_fill;
  logic [15:0] rss_kept;
  logic        rss_host_wr, rss_fill_wr, rss_host_hit;
  logic [3:0]  rss_host_addr;

  assign rss_host_addr = cfg_addr_rss[5:2];
  assign rss_host_hit  = cfg_addr_rss[9:6] == '0;
  assign rss_host_wr   = cfg_wr_rss && rss_host_hit;
  assign rss_fill_wr   = !rss_fill[4] && !rss_host_wr && !rss_kept[rss_fill[3:0]];
  assign rss_lookup    = rss_mem[d.hash[6:3]];

  always_ff @(posedge clk)
    if (rss_host_wr)      rss_mem[rss_host_addr]  <= cfg_wdata_rss;
    else if (rss_fill_wr) rss_mem[rss_fill[3:0]] <= rss_fill[0] ? 32'hfedc_ba98 : 32'h7654_3210;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rss_fill      <= '0;
      rss_kept      <= '0;
      cfg_rdata_rss <= '0;
    end else begin
      if (!rss_fill[4] && !rss_host_wr) rss_fill <= rss_fill + 1'b1;
      if (!rss_fill[4] && rss_host_wr) rss_kept[rss_host_addr] <= 1'b1;
      cfg_rdata_rss <= '0;
      if (cfg_rd_rss && rss_host_hit)
        cfg_rdata_rss <= !rss_fill[4] && !rss_kept[rss_host_addr] && 5'(rss_host_addr) >= rss_fill ?
                         (rss_host_addr[0] ? 32'hfedc_ba98 : 32'h7654_3210) : rss_mem[rss_host_addr];
    end

endmodule
