module fs_page_dma
  import fs_pkg::*;
#(
  parameter int STORE_LATENCY = 2,
  parameter int CHUNKS        = 128,
  parameter int COMBINE_WAIT  = 32,
  parameter int BACKLOG       = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               core_epoch,
  input  logic [1:0]               mem_epoch,
  input  logic [23:0]              now,
  output logic                     ready,

  // close queue
  input  logic                     close_valid,
  output logic                     close_ready,
  input  close_t                   close,

  // mover completions
  input  logic                     cmpl_valid,
  output logic                     cmpl_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  completion_t              cmpl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [GEN_BITS-1:0]      buffer_gen [SLOTS],

  // page store read port
  output logic                     store_rd_en,
  output logic [SLOT_W+5:0]        store_rd_addr,
  input  logic [511:0]             store_rd_data,

  // fabric write port
  output logic                     wr_cmd_valid,
  input  logic                     wr_cmd_ready,
  output logic [25:6]              wr_cmd_addr,
  output logic [6:0]               wr_cmd_tag,
  output logic [3:0]               wr_cmd_epoch,
  output logic                     wr_dat_valid,
  input  logic                     wr_dat_ready,
  output logic [127:0]             wr_dat,
  output logic [15:0]              wr_dat_be,
  input  logic                     wr_ack_valid,
  input  logic [6:0]               wr_ack_tag,
  input  logic [3:0]               wr_ack_epoch,
  input  logic                     wr_ack_abort,

  // ring publication
  output logic                     publish_valid,
  output logic [RING_W-1:0]        publish_ring,
  output logic [PAGE_W-1:0]        publish_page,
  output logic [ENTRY_W-1:0]       publish_index,
  input  logic [RING_W-1:0]        index_ring,
  output logic [ENTRY_W:0]         index_value,

  // discarded pages back to the pool
  output logic                     discard_valid,
  input  logic                     discard_ready,
  output logic [RING_W-1:0]        discard_ring,
  output logic [PAGE_W-1:0]        discard_page,

  // statistics
  output logic [4:0]               bytes_sent,
  output logic                     stall,
  output logic                     rewrite,
  output logic                     stale,
  output logic                     discarded,
  output logic [15:0]              worst_latency,
  output logic                     gen_error
);

  localparam int ID_W     = $clog2(CHUNKS);
  localparam int PTR_W    = 16;
  localparam int PUB      = 64;
  localparam int PUB_W    = $clog2(PUB);
  localparam int CLEAR_N  = RINGS * RING_ENTRIES / 4;
  localparam int CLEAR_W  = $clog2(CLEAR_N);
  localparam int INFO     = 8;
  localparam int INFO_W   = $clog2(INFO);

  localparam logic [1:0] KIND_DATA = 2'd0, KIND_ENTRY = 2'd1, KIND_CLEAR = 2'd2;
  localparam logic [19:0] PAGE_BLOCK = 20'(PAGE_BASE >> 6);

  // chunk buffers
  logic             alloc, space, retire_valid, retire_entry, retire_ready, probe_acked;
  logic [6:0]       probe_chunk;
  logic [PTR_W-1:0] tail, head, unsent;
  logic             beat_valid;
  logic [6:0]       beat_chunk;
  logic [1:0]       beat_index;
  logic [127:0]     beat_data;
  logic [15:0]      beat_meta;

  fs_dma_chunks #(.CHUNKS(CHUNKS), .PTR_W(PTR_W)) u_chunks (
    .clk, .rst_n, .core_epoch, .mem_epoch,
    .entry_time  (now[23:4]),
    .alloc, .tail, .head, .space, .unsent,
    .beat_valid, .beat_chunk, .beat_index, .beat_data, .beat_meta,
    .retire_valid, .retire_entry, .retire_ready,
    .probe_chunk, .probe_acked,
    .wr_cmd_valid, .wr_cmd_ready, .wr_cmd_addr, .wr_cmd_tag, .wr_cmd_epoch,
    .wr_dat_valid, .wr_dat_ready, .wr_dat, .wr_dat_be,
    .wr_ack_valid, .wr_ack_tag, .wr_ack_epoch, .wr_ack_abort,
    .rewrite, .stale, .stall, .bytes_sent
  );

  // ring clearing after reset
  logic               clearing;
  logic [CLEAR_W-1:0] clear_block;

  // completion taken, decided in the next cycle against its slot's pending row
  logic              deciding, decide_go;
  logic [SLOT_W-1:0] decide_slot;
  logic [PAGE_W-1:0] decide_page;
  logic [11:0]       decide_off;
  logic [12:0]       decide_end;
  logic              decide_empty;

  // the partial last row of each slot's in-order data, not yet copied
  logic [SLOTS-1:0]  pend_valid;
  logic [5:0]        pend_row     [SLOTS];
  logic [5:0]        pend_first   [SLOTS];
  logic [5:0]        pend_end     [SLOTS];
  logic [PAGE_W-1:0] pend_page    [SLOTS];
  logic [6:0]        pend_extents [SLOTS];
  logic [SLOTS-1:0]  pend_settled;

  logic              joins, holds, same_row;
  logic [11:0]       range_start;
  logic [12:0]       range_end;
  logic [6:0]        range_extents, held_extents;

  always_comb begin
    joins = pend_valid[decide_slot] && decide_end != {1'b0, decide_off} &&
            {pend_row[decide_slot], pend_end[decide_slot]} == decide_off;
    holds = decide_end[5:0] != '0 && decide_end != {1'b0, decide_off} &&
            (joins || !pend_valid[decide_slot]);
    range_start   = joins ? {pend_row[decide_slot], pend_first[decide_slot]} : decide_off;
    same_row      = range_start[11:6] == decide_end[11:6];
    range_end     = holds ? {decide_end[12:6], 6'd0} : decide_end;
    decide_empty  = holds && same_row;
    // extents whose bytes are all in the rows copied now
    range_extents = holds ? (joins && !same_row ? pend_extents[decide_slot] : 7'd0)
                          : (joins ? pend_extents[decide_slot] + 7'd1 : 7'd1);
    held_extents  = joins && same_row ? pend_extents[decide_slot] + 7'd1 : 7'd1;
  end

  // copy-out of the range being read
  logic              copying;
  logic [SLOT_W-1:0] copy_slot;
  logic [PAGE_W-1:0] copy_page;
  logic [11:0]       copy_off;
  logic [12:0]       copy_end;
  logic [6:0]        copy_extents;
  logic [5:0]        copy_row, copy_first, copy_last;
  logic [12:0]       copy_next;
  logic              copy_done;

  always_comb begin
    copy_row   = copy_off[11:6];
    copy_first = copy_off[5:0];
    copy_next  = {1'b0, copy_row, 6'd0} + 13'd64;
    copy_done  = copy_next >= copy_end;
    copy_last  = copy_done ? 6'(copy_end - 1'b1) : 6'd63;
  end

  // a closed slot's pending row, picked a cycle ahead of its chunk
  logic              flush_have, flush_ok, flush_start;
  logic [SLOT_W-1:0] flush_slot;
  logic [5:0]        flush_row, flush_first, flush_end;
  logic [PAGE_W-1:0] flush_page;
  logic [6:0]        flush_extents;
  logic              decided, flushed;
  logic [SLOT_W-1:0] decided_slot, flushed_slot;
  logic [SLOTS-1:0]  flush_want_slots, flush_after;
  logic [SLOT_W-1:0] flush_pick, flush_next;

  // entry staging
  logic              staged, flushing, flush_want, add_entry;
  logic [RING_W-1:0] stage_ring;
  logic [7:0]        stage_block;
  logic [1:0]        stage_first;
  logic [2:0]        stage_count;
  logic [127:0]      stage_entry [4];
  logic [127:0]      send_entry  [4];
  logic [PAGE_W-1:0] stage_page  [4];
  logic [15:0]       stage_stamp;
  logic [5:0]        stage_timer;
  logic              info_room;

  // chunk issue, four beats per chunk
  typedef struct packed {
    logic              valid;
    logic              read;
    logic [1:0]        beat;
    logic [6:0]        chunk;
    logic [15:0]       meta;
    logic              entry;
    logic              extent_end;
    logic [6:0]        extents;
    logic [SLOT_W-1:0] slot;
  } issue_t;

  typedef enum logic [1:0] {FROM_CLEAR, FROM_COPY, FROM_ENTRY, FROM_FLUSH} source_e;

  logic       issuing;
  logic [1:0] issue_beat;
  source_e    issue_source;
  logic [6:0] issue_chunk;
  logic [1:0] issue_kind;
  logic [5:0] issue_first, issue_last;
  logic [19:0] issue_addr;
  logic       issue_end;
  logic [6:0] issue_extents;
  logic [SLOT_W-1:0] issue_slot;
  logic [5:0] issue_row;
  logic       start_chunk;
  source_e    start_source;
  issue_t     issue;
  issue_t     pipe [STORE_LATENCY];

  always_comb begin
    start_source = FROM_COPY;
    if (clearing)        start_source = FROM_CLEAR;
    else if (flush_want) start_source = FROM_ENTRY;
    else if (flush_ok)   start_source = FROM_FLUSH;
    // Copied rows wait in the page store rather than in a long send queue, so that an
    // entry chunk is not queued behind more than the backlog of them. A flush is let past
    // the limit because the buffer release waits for it, and a closed page has at most one.
    start_chunk = (!issuing || issue_beat == 2'd3) && space &&
                  (clearing || flush_want || flush_ok || (copying && unsent < PTR_W'(BACKLOG)));
    flush_start = start_chunk && start_source == FROM_FLUSH;
  end

  assign alloc = start_chunk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issuing      <= 1'b0;
      issue_beat   <= '0;
      issue_source <= FROM_CLEAR;
      issue_chunk  <= '0;
      issue_kind   <= '0;
      issue_first  <= '0;
      issue_last   <= '0;
      issue_addr   <= '0;
      issue_end    <= 1'b0;
      issue_extents <= '0;
      issue_slot   <= '0;
      issue_row    <= '0;
    end else if (start_chunk) begin
      issue_slot   <= start_source == FROM_FLUSH ? flush_slot : copy_slot;
      issue_row    <= start_source == FROM_FLUSH ? flush_row : copy_row;
      issue_extents <= start_source == FROM_FLUSH ? flush_extents : copy_extents;
      issuing      <= 1'b1;
      issue_beat   <= '0;
      issue_source <= start_source;
      issue_chunk  <= 7'(tail[ID_W-1:0]);
      case (start_source)
        FROM_CLEAR: begin
          issue_kind  <= KIND_CLEAR;
          issue_first <= 6'd0;
          issue_last  <= 6'd63;
          issue_addr  <= 20'(clear_block);
          issue_end   <= 1'b0;
        end
        FROM_ENTRY: begin
          issue_kind  <= KIND_ENTRY;
          issue_first <= {stage_first, 4'd0};
          issue_last  <= {2'(stage_first + stage_count[1:0] - 1'b1), 4'hf};
          issue_addr  <= {8'd0, stage_ring, stage_block};
          issue_end   <= 1'b0;
        end
        FROM_FLUSH: begin
          issue_kind  <= KIND_DATA;
          issue_first <= flush_first;
          issue_last  <= flush_end - 1'b1;
          issue_addr  <= PAGE_BLOCK + {flush_page, flush_row};
          issue_end   <= 1'b1;
        end
        default: begin
          issue_kind  <= KIND_DATA;
          issue_first <= copy_first;
          issue_last  <= copy_last;
          issue_addr  <= PAGE_BLOCK + {copy_page, copy_row};
          issue_end   <= copy_done && copy_extents != '0;
        end
      endcase
    end else if (issuing) begin
      issue_beat <= issue_beat + 1'b1;
      if (issue_beat == 2'd3) issuing <= 1'b0;
    end

  always_comb begin
    issue.valid      = issuing;
    issue.read       = issue_source == FROM_COPY || issue_source == FROM_FLUSH;
    issue.beat       = issue_beat;
    issue.chunk      = issue_chunk;
    issue.extent_end = issue_beat == 2'd3 && issue_end;
    issue.extents    = issue_extents;
    issue.slot       = issue_slot;
    issue.entry      = issue_source == FROM_ENTRY;
    case (issue_beat)
      2'd0:    issue.meta = {issue_kind, issue_first, issue_last, 2'd0};
      2'd1:    issue.meta = issue_addr[15:0];
      2'd2:    issue.meta = {12'd0, issue_addr[19:16]};
      default: issue.meta = {issue_kind, 14'd0};
    endcase
  end

  assign store_rd_en   = issuing && issue.read;
  assign store_rd_addr = {issue_slot, issue_row};

  // match the page store latency
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < STORE_LATENCY; i++) pipe[i] <= '0;
    end else begin
      pipe[0] <= issuing ? issue : '0;
      for (int i = 1; i < STORE_LATENCY; i++) pipe[i] <= pipe[i - 1];
    end

  // the beat is registered before the chunk buffer, because the page store
  // returns its row straight from RAMs spread over the die
  issue_t       last_stage;
  /* verilator lint_off UNUSEDSIGNAL */
  issue_t       written;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] written_data;

  assign last_stage = pipe[STORE_LATENCY - 1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) written <= '0;
    else        written <= last_stage;

  always_ff @(posedge clk)
    written_data <= last_stage.read  ? store_rd_data[last_stage.beat * 128 +: 128] :
                    last_stage.entry ? send_entry[last_stage.beat] : '0;

  assign beat_valid = written.valid;
  assign beat_chunk = written.chunk;
  assign beat_index = written.beat;
  assign beat_meta  = written.meta;
  assign beat_data  = written_data;

  // slot state of the generation that owns each buffer
  logic [13:0]      left       [SLOTS];
  logic [SLOTS-1:0] closed;
  logic [PUB_W-1:0] close_pos  [SLOTS];

  // Settled rows are picked round robin from the slot after the last flush, so no slot
  // waits behind lower ones that keep closing. The slot being copied is passed over,
  // because it cannot be flushed before its copy ends and would hold the pick. The
  // lowest slot of each set is isolated with an add, so the encoder is a tree.
  logic [SLOTS-1:0] flush_first_after, flush_first_any, flush_onehot;

  always_comb begin
    flush_want_slots = closed & pend_valid & pend_settled;
    if (copying) flush_want_slots[copy_slot] = 1'b0;
    flush_after       = flush_want_slots & ({SLOTS{1'b1}} << flush_next);
    flush_first_after = flush_after & (~flush_after + 1'b1);
    flush_first_any   = flush_want_slots & (~flush_want_slots + 1'b1);
    flush_onehot      = flush_after != '0 ? flush_first_after : flush_first_any;
    for (int k = 0; k < SLOT_W; k++) begin
      flush_pick[k] = 1'b0;
      for (int q = 0; q < SLOTS; q++)
        if (((q >> k) & 1) != 0) flush_pick[k] = flush_pick[k] | flush_onehot[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flush_have <= 1'b0;
      flush_next <= '0;
    end else begin
      flush_have <= flush_want_slots != '0;
      if (flush_start) flush_next <= flush_slot + 1'b1;
    end

  always_ff @(posedge clk) begin
    flush_slot    <= flush_pick;
    flush_row     <= pend_row[flush_pick];
    flush_first   <= pend_first[flush_pick];
    flush_end     <= pend_end[flush_pick];
    flush_page    <= pend_page[flush_pick];
    flush_extents <= pend_extents[flush_pick];
  end

  // The pick shows the state of the cycle before, so a slot changed in that cycle waits.
  // A copy starts only after a decision on its slot, so a slot whose copy starts after
  // it was picked also waits here, and the next pick passes it over.
  assign flush_ok = flush_have && !(decided && decided_slot == flush_slot) &&
                    !(flushed && flushed_slot == flush_slot);

  // closed pages wait in records, each ring's pages linked in close order
  logic [PUB-1:0]    released;
  logic [PTR_W-1:0]  mark [PUB];
  logic [PUB_W-1:0]  next_pos [PUB];

  // ring lists in lut ram: the tail, the counts of pages linked and unlinked, and the
  // head as last written by a link to an empty ring or by an unlink
  logic [PUB_W-1:0]  ring_tail     [RINGS];
  logic [PUB_W:0]    ring_linked   [RINGS];
  logic [PUB_W:0]    ring_unlinked [RINGS];
  logic [PUB_W-1:0]  head_linked   [RINGS];
  logic [PUB_W-1:0]  head_unlinked [RINGS];
  logic [RINGS-1:0]  head_by_unlink;
  logic [PUB_W:0]    count_scan, count_next, count_close;
  logic [PUB_W-1:0]  head_scan, head_next;

  // free record positions, the unused ones first
  logic [PUB_W-1:0]  free_q [PUB];
  logic [PUB_W:0]    fresh, free_rd, free_wr;
  logic              free_any;
  logic [PUB_W-1:0]  free_pos;
  logic [PUB_W-1:0]  record_pos;
  logic [RING_W-1:0] close_ring;

  assign free_any = fresh != (PUB_W + 1)'(PUB) || free_rd != free_wr;
  assign free_pos = fresh != (PUB_W + 1)'(PUB) ? fresh[PUB_W-1:0] : free_q[free_rd[PUB_W-1:0]];

  // one slot event per cycle: an extent read out, or else a close record written
  logic              closing;
  logic [SLOT_W-1:0] close_slot;
  logic [12:0]       close_extents;
  logic              event_extent, event_close, release_now;
  logic [SLOT_W-1:0] event_slot;
  logic [13:0]       left_next;
  logic [PUB_W-1:0]  release_pos;

  always_comb begin
    event_extent = written.extent_end;
    event_close  = closing && !event_extent;
    event_slot   = event_extent ? written.slot : close_slot;
    left_next    = event_extent ? left[event_slot] - 14'(written.extents) : left[event_slot] + 14'(close_extents);
    release_now  = (event_extent && closed[event_slot] || event_close) && left_next == '0;
    release_pos  = event_close ? record_pos : close_pos[event_slot];
  end

  // Close records are registered, then wait in a two-entry slice. Whether a record's
  // generation owns its buffer is decided as it enters the slice and updated by each
  // release, so the acceptance reads a register instead of the 32-way generation
  // compare, and the compare starts from a register of this unit.
  logic                close_in_valid;
  close_t              close_in;
  logic                close_head_valid, close_head_owned, close_spare_valid, close_spare_owned;
  logic                close_take, in_owned, head_owned_next, spare_owned_next;
  close_t              close_head, close_spare;
  logic [GEN_BITS-1:0] gen_after;

  always_comb begin
    gen_after        = buffer_gen[event_slot] + 1'b1;
    in_owned         = release_now && event_slot == close_in.slot ? gen_after == close_in.gen
                                                                  : buffer_gen[close_in.slot] == close_in.gen;
    head_owned_next  = close_head_owned ||
                       (release_now && event_slot == close_head.slot && gen_after == close_head.gen);
    spare_owned_next = close_spare_owned ||
                       (release_now && event_slot == close_spare.slot && gen_after == close_spare.gen);
  end

  assign close_ready = !close_in_valid || !close_spare_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) close_in_valid <= 1'b0;
    else if (close_ready) close_in_valid <= close_valid;

  always_ff @(posedge clk)
    if (close_ready) close_in <= close;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      close_head_valid  <= 1'b0;
      close_head_owned  <= 1'b0;
      close_spare_valid <= 1'b0;
      close_spare_owned <= 1'b0;
    end else begin
      close_spare_owned <= spare_owned_next;
      if (close_take || !close_head_valid) begin
        close_head_valid  <= close_spare_valid || close_in_valid;
        close_head_owned  <= close_spare_valid ? spare_owned_next : in_owned;
        close_spare_valid <= 1'b0;
      end else begin
        close_head_owned <= head_owned_next;
        if (close_in_valid && !close_spare_valid) begin
          close_spare_valid <= 1'b1;
          close_spare_owned <= in_owned;
        end
      end
    end

  always_ff @(posedge clk)
    if (close_take || !close_head_valid) close_head <= close_spare_valid ? close_spare : close_in;
    else if (close_in_valid && !close_spare_valid) close_spare <= close_in;

  // left counts extents decided into a page less those read out, so it runs below zero
  // until the close record arrives
  always_ff @(posedge clk) begin
    if (clearing)                         left[clear_block[SLOT_W-1:0]] <= '0;
    else if (event_extent || event_close) left[event_slot] <= left_next;
    if (event_close) close_pos[event_slot] <= record_pos;
    if (release_now) mark[release_pos] <= tail;
  end

  // A pending row is settled when its extents are all that the closed page still has to
  // read out, so no later extent can join it. Flushing only then keeps the row whole when
  // the close record arrives ahead of the page's last completions.
  logic       holds_now, event_holds;
  logic [6:0] event_pending;

  always_comb begin
    holds_now     = decide_go && holds;
    event_holds   = holds_now && decide_slot == event_slot;
    event_pending = event_holds ? held_extents : pend_extents[event_slot];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pend_settled <= '0;
    end else begin
      if (holds_now && !(event_holds && (event_extent || event_close)))
        pend_settled[decide_slot] <= left[decide_slot] == 14'(held_extents);
      if (event_extent || event_close)
        pend_settled[event_slot] <= left_next == 14'(event_pending);
    end

  // close records, one per word of the record store
  typedef struct packed {
    logic [15:0]       stamp;
    logic              publish;
    logic [RING_W-1:0] ring;
    logic [PAGE_W-1:0] page;
    logic [12:0]       length;
    close_reason_e     reason;
    logic              disc;
    logic [FLOW_W-1:0] flow;
    logic [31:0]       hash;
    logic [31:0]       seq;
  } record_t;

  record_t          close_record, record_in;
  logic             record_rd_en;
  logic [PUB_W-1:0] record_rd_addr;
  record_t          record_rd_data;

  fs_sram_dp #(.WIDTH($bits(record_t)), .DEPTH(PUB)) u_records (
    .wr_clk (clk),
    .wr_en  (closing),
    .wr_addr(record_pos),
    .wr_data(close_record),
    .rd_clk (clk),
    .rd_en  (record_rd_en),
    .rd_addr(record_rd_addr),
    .rd_data(record_rd_data)
  );

  always_comb begin
    record_in.stamp   = now[15:0];
    record_in.publish = close_head.publish;
    record_in.ring    = close_head.ring;
    record_in.page    = close_head.page;
    record_in.length  = close_head.length;
    record_in.reason  = close_head.reason;
    record_in.disc    = close_head.disc;
    record_in.flow    = close_head.flow;
    record_in.hash    = close_head.hash;
    record_in.seq     = close_head.seq;
  end

  assign close_take = close_head_valid && close_head_owned && ready && (!closing || event_close) && free_any;

  // oldest page of a ring
  typedef enum logic [2:0] {H_WAIT, H_READ, H_DECIDE, H_DISCARD} head_e;

  head_e      head_state;
  /* verilator lint_off UNUSEDSIGNAL */
  record_t    head_record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       head_ready;
  logic [PTR_W-1:0] head_mark;
  logic [RING_W-1:0] scan_ring, next_ring;
  logic [PUB_W-1:0]  scan_pos, head_pos;
  logic              scan_valid, scan_live;
  logic              head_done;
  logic [PUB_W-1:0]  after_pos;
  logic              after_live;

  // rings are looked at in turn, and a ring whose oldest page is ready keeps the turn.
  // The oldest position of a ring is registered a cycle before it is looked at, which is
  // safe because only this ring's own unlink moves a head that is already there. The
  // unlink loads the ring's next position itself, so the turn costs no cycle.
  assign next_ring   = scan_ring + 1'b1;

  always_comb begin
    count_scan  = ring_linked[scan_ring] - ring_unlinked[scan_ring];
    count_next  = ring_linked[next_ring] - ring_unlinked[next_ring];
    count_close = ring_linked[close_ring] - ring_unlinked[close_ring];
    head_scan   = head_by_unlink[scan_ring] ? head_unlinked[scan_ring] : head_linked[scan_ring];
    head_next   = head_by_unlink[next_ring] ? head_unlinked[next_ring] : head_linked[next_ring];
  end

  assign head_mark   = mark[scan_pos];
  assign head_ready  = scan_valid && scan_live && released[scan_pos] &&
                       PTR_W'(tail - head) <= PTR_W'(tail - head_mark);
  assign head_done   = add_entry || (head_state == H_DISCARD && discard_ready);
  assign after_pos   = count_scan == (PUB_W + 1)'(1) ? record_pos : next_pos[head_pos];
  assign after_live  = count_scan != (PUB_W + 1)'(1) || (event_close && close_ring == scan_ring);

  // ring lists, a page linked at the tail and the oldest unlinked at the head
  always_ff @(posedge clk) begin
    if (clearing) begin
      ring_linked[clear_block[RING_W-1:0]]   <= '0;
      ring_unlinked[clear_block[RING_W-1:0]] <= '0;
    end else begin
      if (event_close) ring_linked[close_ring]  <= ring_linked[close_ring] + 1'b1;
      if (head_done)   ring_unlinked[scan_ring] <= ring_unlinked[scan_ring] + 1'b1;
    end
    if (event_close)                      ring_tail[close_ring]     <= record_pos;
    if (event_close && count_close == '0) head_linked[close_ring]   <= record_pos;
    if (head_done)                        head_unlinked[scan_ring]  <= after_pos;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_by_unlink <= '0;
    end else begin
      if (event_close && count_close == '0) head_by_unlink[close_ring] <= 1'b0;
      if (head_done)                        head_by_unlink[scan_ring]  <= 1'b1;
    end

  assign record_rd_en   = head_state == H_WAIT && head_ready;
  assign record_rd_addr = scan_pos;

  // the entry for the head page, its index registered when the record is read
  ring_entry_t       new_entry;
  logic [ENTRY_W:0]  new_index;
  logic              fits;

  always_comb begin
    new_entry.seq      = head_record.seq;
    new_entry.hash     = head_record.hash;
    new_entry.page     = head_record.page;
    new_entry.length   = head_record.length;
    new_entry.reason   = head_record.reason;
    new_entry.disc     = head_record.disc;
    new_entry.reserved = 1'b0;
    new_entry.flow     = head_record.flow;
    new_entry.time_    = '0;
    new_entry.phase    = ~new_index[ENTRY_W];
    fits = !staged || (stage_ring == scan_ring && stage_block == new_index[ENTRY_W-1:2] &&
                       2'(stage_first + stage_count[1:0]) == new_index[1:0] && stage_count != 3'd4);
  end

  assign add_entry = head_state == H_DECIDE && head_record.publish && fits && !flush_want;

  assign flush_want = staged && !flushing && info_room &&
                      (stage_timer == '0 || stage_count == 3'd4 ||
                       2'(stage_first + stage_count[1:0]) == 2'd0 ||
                       (head_state == H_DECIDE && head_record.publish && !fits));

  // next entry index and phase of each ring, zeroed while the rings are cleared
  logic [ENTRY_W:0] ring_index [RINGS];

  assign index_value = ring_index[index_ring];

  always_ff @(posedge clk)
    if (clearing)       ring_index[clear_block[RING_W-1:0]] <= '0;
    else if (add_entry) ring_index[scan_ring] <= new_index + 1'b1;

  always_ff @(posedge clk) begin
    if (add_entry) stage_entry[new_index[1:0]] <= new_entry;
    if (start_chunk && start_source == FROM_ENTRY)
      for (int i = 0; i < 4; i++) send_entry[i] <= stage_entry[i];
    if (event_close && count_close != '0) next_pos[ring_tail[close_ring]] <= record_pos;
    if (head_done) free_q[free_wr[PUB_W-1:0]] <= head_pos;
  end

  assign discard_valid = head_state == H_DISCARD;
  assign discard_ring  = head_record.ring;
  assign discard_page  = head_record.page;

  // entries waiting for their chunk's acknowledgement
  typedef struct packed {
    logic [6:0]            chunk;
    logic [RING_W-1:0]     ring;
    logic [7:0]            block;
    logic [1:0]            first;
    logic [2:0]            count;
    logic [4*PAGE_W-1:0]   pages;
    logic [15:0]           stamp;
  } info_t;

  info_t             info_q [INFO];
  logic [INFO_W:0]   info_head, info_tail;
  info_t             info;
  logic [1:0]        emit_k;
  logic              emitting;
  logic [ID_W:0]     emitted;

  assign info_room = (INFO_W + 1)'(info_tail - info_head) != (INFO_W + 1)'(INFO);
  assign info      = info_q[info_head[INFO_W-1:0]];
  assign probe_chunk = info.chunk;

  info_t info_in;

  always_comb begin
    info_in.chunk = 7'(tail[ID_W-1:0]);
    info_in.ring  = stage_ring;
    info_in.block = stage_block;
    info_in.first = stage_first;
    info_in.count = stage_count;
    info_in.pages = {stage_page[3], stage_page[2], stage_page[1], stage_page[0]};
    info_in.stamp = stage_stamp;
  end

  always_ff @(posedge clk)
    if (start_chunk && start_source == FROM_ENTRY) info_q[info_tail[INFO_W-1:0]] <= info_in;

  // entries are published once their chunk is acknowledged, and the chunk retires
  // only after that, so the acknowledgement is still there to be seen
  assign retire_ready = !retire_entry || emitted != '0;

  logic [1:0] emit_pos;
  assign emit_pos      = 2'(info.first + emit_k);
  assign publish_valid = emitting;
  assign publish_ring  = info.ring;
  assign publish_index = {info.block, emit_pos};
  logic [4*PAGE_W-1:0] info_pages;
  assign info_pages    = info.pages;
  assign publish_page  = info_pages[emit_pos * PAGE_W +: PAGE_W];

  // sequential state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready         <= 1'b0;
      clearing      <= 1'b1;
      clear_block   <= '0;
      copying       <= 1'b0;
      copy_slot     <= '0;
      copy_page     <= '0;
      copy_off      <= '0;
      copy_end      <= '0;
      copy_extents  <= '0;
      deciding      <= 1'b0;
      decide_slot   <= '0;
      decide_page   <= '0;
      decide_off    <= '0;
      decide_end    <= '0;
      pend_valid    <= '0;
      decided       <= 1'b0;
      decided_slot  <= '0;
      flushed       <= 1'b0;
      flushed_slot  <= '0;
      closed        <= '0;
      closing       <= 1'b0;
      close_record  <= '0;
      close_slot    <= '0;
      close_extents <= '0;
      released      <= '0;
      fresh         <= '0;
      free_rd       <= '0;
      free_wr       <= '0;
      record_pos    <= '0;
      close_ring    <= '0;
      scan_ring     <= '0;
      scan_pos      <= '0;
      scan_valid    <= 1'b0;
      scan_live     <= 1'b0;
      head_pos      <= '0;
      head_state    <= H_WAIT;
      head_record   <= '0;
      new_index     <= '0;
      staged        <= 1'b0;
      flushing      <= 1'b0;
      stage_ring    <= '0;
      stage_block   <= '0;
      stage_first   <= '0;
      stage_count   <= '0;
      stage_stamp   <= '0;
      stage_timer   <= '0;
      info_head     <= '0;
      info_tail     <= '0;
      emitting      <= 1'b0;
      emitted       <= '0;
      emit_k        <= '0;
      discarded     <= 1'b0;
      worst_latency <= '0;
      gen_error     <= 1'b0;
      for (int i = 0; i < 4; i++) stage_page[i] <= '0;
      for (int q = 0; q < SLOTS; q++) begin
        buffer_gen[q] <= GEN_BITS'(1);
      end
    end else begin
      discarded <= 1'b0;
      gen_error <= 1'b0;

      // clearing, then ready once every zero write has retired
      if (start_chunk && start_source == FROM_CLEAR) begin
        clear_block <= clear_block + 1'b1;
        if (clear_block == CLEAR_W'(CLEAR_N - 1)) clearing <= 1'b0;
      end
      if (!clearing && !issuing && head == tail) ready <= 1'b1;

      // completions
      if (cmpl_valid && cmpl_ready) begin
        deciding    <= 1'b1;
        decide_slot <= cmpl.slot;
        decide_page <= cmpl.page;
        decide_off  <= cmpl.page_off;
        decide_end  <= {1'b0, cmpl.page_off} + {1'b0, cmpl.count};
        gen_error   <= cmpl.gen != buffer_gen[cmpl.slot];
      end else if (decide_go) begin
        deciding <= 1'b0;
      end

      // copy the rows before the partial last one, and keep that row pending
      if (decide_go) begin
        copying      <= !decide_empty;
        copy_slot    <= decide_slot;
        copy_page    <= decide_page;
        copy_off     <= range_start;
        copy_end     <= range_end;
        copy_extents <= range_extents;
      end else if (start_chunk && start_source == FROM_COPY) begin
        copy_off <= copy_next[11:0];
        if (copy_done) copying <= 1'b0;
      end
      if (decide_go && holds) pend_valid[decide_slot] <= 1'b1;
      else if (decide_go && joins) pend_valid[decide_slot] <= 1'b0;
      if (flush_start) pend_valid[flush_slot] <= 1'b0;
      decided      <= decide_go;
      decided_slot <= decide_slot;
      flushed      <= flush_start;
      flushed_slot <= flush_slot;

      // close records
      if (close_take) begin
        closing       <= 1'b1;
        close_slot    <= close_head.slot;
        close_extents <= close_head.extents;
        close_record  <= record_in;
      end else if (event_close) begin
        closing <= 1'b0;
      end
      if (close_take) begin
        record_pos <= free_pos;
        close_ring <= close_head.ring;
        if (fresh != (PUB_W + 1)'(PUB)) fresh <= fresh + 1'b1;
        else                            free_rd <= free_rd + 1'b1;
      end
      if (event_close) begin
        closed[event_slot] <= 1'b1;
        released[record_pos] <= 1'b0;
      end

      if (head_done) free_wr <= free_wr + 1'b1;

      // buffer release
      if (release_now) begin
        buffer_gen[event_slot] <= buffer_gen[event_slot] + 1'b1;
        closed[event_slot]     <= 1'b0;
        released[release_pos]  <= 1'b1;
      end

      // head page
      case (head_state)
        H_WAIT:
          if (!scan_valid) begin
            scan_valid <= 1'b1;
            scan_pos   <= head_scan;
            scan_live  <= count_scan != '0;
          end else if (head_ready) begin
            head_state <= H_READ;
            head_pos   <= scan_pos;
            scan_valid <= 1'b0;
          end else begin
            scan_ring  <= next_ring;
            scan_pos   <= head_next;
            scan_live  <= count_next != '0;
          end
        H_READ: begin
          head_record <= record_rd_data;
          new_index   <= ring_index[scan_ring];
          head_state  <= H_DECIDE;
        end
        H_DECIDE:
          if (!head_record.publish) begin
            head_state <= H_DISCARD;
          end else if (add_entry) begin
            head_state <= H_WAIT;
          end
        H_DISCARD:
          if (discard_ready) begin
            head_state <= H_WAIT;
            discarded  <= 1'b1;
          end
        default: head_state <= H_WAIT;
      endcase
      if (head_done) begin
        scan_valid <= 1'b1;
        scan_pos   <= after_pos;
        scan_live  <= after_live;
      end

      // staging and flushing entries
      if (staged && stage_timer != '0) stage_timer <= stage_timer - 1'b1;
      if (start_chunk && start_source == FROM_ENTRY) begin
        flushing  <= 1'b1;
        staged    <= 1'b0;
        info_tail <= info_tail + 1'b1;
      end
      if (flushing && last_stage.entry && last_stage.beat == 2'd3) flushing <= 1'b0;
      if (add_entry) begin
        stage_page[new_index[1:0]]   <= head_record.page;
        if (!staged) begin
          staged      <= 1'b1;
          stage_ring  <= scan_ring;
          stage_block <= new_index[ENTRY_W-1:2];
          stage_first <= new_index[1:0];
          stage_count <= 3'd1;
          stage_stamp <= head_record.stamp;
          stage_timer <= 6'(COMBINE_WAIT);
        end else begin
          stage_count <= stage_count + 1'b1;
        end
      end

      // publish the entries of an acknowledged entry chunk
      if (!emitting && info_head != info_tail && probe_acked) begin
        emitting <= 1'b1;
        emit_k   <= '0;
        if (16'(now[15:0] - info.stamp) > worst_latency)
          worst_latency <= 16'(now[15:0] - info.stamp);
      end else if (emitting) begin
        emit_k <= emit_k + 1'b1;
        if (3'(emit_k) + 3'd1 == info.count) begin
          emitting  <= 1'b0;
          info_head <= info_head + 1'b1;
        end
      end
      emitted <= emitted + (ID_W + 1)'(emitting && 3'(emit_k) + 3'd1 == info.count)
                         - (ID_W + 1)'(retire_valid && retire_ready && retire_entry);
    end

  always_ff @(posedge clk)
    if (decide_go && holds) begin
      pend_row[decide_slot]     <= decide_end[11:6];
      pend_first[decide_slot]   <= same_row ? range_start[5:0] : 6'd0;
      pend_end[decide_slot]     <= decide_end[5:0];
      pend_page[decide_slot]    <= decide_page;
      pend_extents[decide_slot] <= held_extents;
    end

  // The decision waits for the copy to end and for any flush of its own slot that may
  // start, both seen in registers only. This keeps the chunk buffer out of the path from
  // the completion queue's pop to the pending rows, at no cost in rate because the next
  // copy cannot start before the last chunk's fourth beat.
  assign decide_go  = deciding && !copying && !(flush_ok && flush_slot == decide_slot);
  assign cmpl_ready = ready && (!deciding || decide_go);

endmodule
