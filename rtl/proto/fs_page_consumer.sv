module fs_page_consumer
  import fs_pkg::*;
#(
  parameter int OUTSTANDING = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          mem_epoch,

  // registers, window 0x1c00
  input  logic                cfg_wr,
  input  logic                cfg_rd,
  input  logic [9:2]          cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]         cfg_rdata,

  // published entries
  input  logic                publish_valid,
  input  logic [RING_W-1:0]   publish_ring,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PAGE_W-1:0]   publish_page,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ENTRY_W-1:0]  publish_index,

  // fabric read port 0
  output logic                rd_cmd_valid,
  input  logic                rd_cmd_ready,
  output logic [25:6]         rd_cmd_addr,
  input  logic                rd_dat_valid,
  input  logic [127:0]        rd_dat,

  // pages given back
  output logic                page_return_valid,
  input  logic                page_return_ready,
  output logic [RING_W-1:0]   page_return_ring,
  output logic [PAGE_W-1:0]   page_return_page
);

  localparam int HOLD      = 8;
  localparam int HOLD_W    = $clog2(HOLD);
  localparam int INDEX_W   = ENTRY_W + 1;
  localparam int PENDING_W = $clog2(OUTSTANDING);

  logic [31:0] now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) now <= '0;
    else        now <= now + 1'b1;

  // per ring: delay, publish count, fetch and read pointers with a pass bit, and the
  // count of entries received, each in lut ram
  logic [19:0]        delay     [RINGS];
  logic [INDEX_W-1:0] published [RINGS];
  logic [INDEX_W-1:0] fetched   [RINGS];
  logic [INDEX_W-1:0] consumed  [RINGS];
  logic [3:0]         received  [RINGS];
  logic [RINGS-1:0]   delay_set;

  // The pointer rams cannot be reset, so they are written to zero in the first cycles
  // after reset. The ring manager publishes nothing for thousands of cycles after reset.
  logic              clearing;
  logic [RING_W-1:0] clear_ring;

  // entry store, page and time of each held entry
  typedef struct packed {
    logic              skip;
    logic [PAGE_W-1:0] page;
    logic [19:0]       time_;
  } held_t;

  // kept in lut ram, because the registered read would otherwise be taken for a block ram
  (* ram_style = "distributed" *) held_t held_entry [RINGS * HOLD];

  // block reads in flight, in order
  typedef struct packed {
    logic [RING_W-1:0]  ring;
    logic [INDEX_W-1:0] first;
    logic [2:0]         count;
  } read_t;

  read_t                read_queue [OUTSTANDING];
  logic [PENDING_W:0]   read_count;
  logic [PENDING_W-1:0] read_head, read_tail;
  logic [1:0]           beat;

  // rings are looked at one per cycle for published entries not yet fetched and room to hold them
  logic [RING_W-1:0]  fetch_ring;
  logic               fetch_any;
  logic [INDEX_W-1:0] block_end;

  always_comb begin
    block_end = {fetched[fetch_ring][INDEX_W-1:2] + 1'b1, 2'b00};
    // nothing is looked at while the pointers are cleared, so that the rings not yet
    // cleared cannot hold fetch_ring
    fetch_any = !clearing && published[fetch_ring] != fetched[fetch_ring] &&
                INDEX_W'(block_end - consumed[fetch_ring]) <= INDEX_W'(HOLD) &&
                read_count != (PENDING_W + 1)'(OUTSTANDING);
  end

  logic               cmd_pending;
  logic [INDEX_W-1:0] cmd_limit;
  logic               issue;
  read_t              read_in;

  // reads in flight at a memory reset return nothing, so a new memory epoch rewinds each
  // ring's fetch pointer to the first entry not yet received, newest read first
  logic [1:0]           seen_epoch;
  logic                 rewinding, epoch_change;
  logic [PENDING_W-1:0] rewind_at;
  read_t                rewind_read;
  logic [INDEX_W-1:0]   rewind_first;

  assign epoch_change = seen_epoch != mem_epoch;
  assign issue        = (!cmd_pending || rd_cmd_ready) && fetch_any && !rewinding && !epoch_change && !clearing;

  // no read is offered in the cycle of a new epoch, so every read dropped by the rewind
  // belongs to the old one
  assign rd_cmd_valid = cmd_pending && !epoch_change;

  always_comb begin
    cmd_limit = INDEX_W'(published[fetch_ring] - fetched[fetch_ring]) <
                INDEX_W'(block_end - fetched[fetch_ring])
              ? published[fetch_ring] : block_end;
    read_in.ring  = fetch_ring;
    read_in.first = fetched[fetch_ring];
    read_in.count = 3'(cmd_limit - fetched[fetch_ring]);
  end

  // the entry at the read pointer of one ring at a time is read into registers, judged
  // in the next cycle, then returned from registers in a third step
  logic [RING_W-1:0]    return_ring;
  logic [HOLD_W-1:0]    return_slot;
  held_t                head;
  logic                 head_held;
  logic [19:0]          head_delay;
  logic                 head_loaded;
  logic                 head_due, head_skip;
  logic                 returning, returning_skip;

  assign return_slot = consumed[return_ring][HOLD_W-1:0];

  // The entry read and the age compare sit in different cycles for timing, so each ring
  // takes two cycles of the scan and a page can be returned up to 16 cycles later.
  always_ff @(posedge clk) begin
    head       <= held_entry[{return_ring, return_slot}];
    head_held  <= received[return_ring] != consumed[return_ring][3:0];
    head_delay <= delay_set[return_ring] ? delay[return_ring] : '0;
  end

  assign head_due = head_loaded && head_held && !head.skip && head_delay != '1 &&
                    20'(now[23:4] - head.time_) >= head_delay;

  // an entry with the wrong phase is counted and passed over, its page is not returned
  assign head_skip = head_loaded && head_held && head.skip;

  logic return_done;
  assign return_done       = returning && (returning_skip || page_return_ready);
  assign page_return_valid = returning && !returning_skip;
  assign page_return_ring  = return_ring;

  // beats of the oldest read
  read_t              beat_read;
  logic [INDEX_W-1:0] beat_index;
  logic               beat_keep;
  /* verilator lint_off UNUSEDSIGNAL */
  ring_entry_t        beat_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               phase_wrong;

  assign beat_read   = read_queue[read_head];
  assign rewind_read = read_queue[rewind_at];
  // the oldest read may have delivered some of its entries, but never past its own count
  logic [2:0] rewind_kept;

  always_comb begin
    rewind_kept = '0;
    if (rewind_at == read_head && beat > rewind_read.first[1:0])
      rewind_kept = 3'(beat - rewind_read.first[1:0]);
    if (rewind_kept > rewind_read.count) rewind_kept = rewind_read.count;
    rewind_first = rewind_read.first + INDEX_W'(rewind_kept);
  end
  assign beat_index  = {beat_read.first[INDEX_W-1:2], beat};
  assign beat_keep   = rd_dat_valid && beat >= beat_read.first[1:0] &&
                       {1'b0, beat} < {1'b0, beat_read.first[1:0]} + beat_read.count;
  assign beat_entry  = ring_entry_t'(rd_dat);
  assign phase_wrong = beat_entry.phase == beat_index[ENTRY_W];

  held_t held_in;

  always_comb begin
    held_in.skip  = phase_wrong;
    held_in.page  = beat_entry.page;
    held_in.time_ = beat_entry.time_;
  end

  always_ff @(posedge clk)
    if (beat_keep) held_entry[{beat_read.ring, beat_index[HOLD_W-1:0]}] <= held_in;

  logic order_wrong;
  assign order_wrong = publish_valid && publish_index != published[publish_ring][ENTRY_W-1:0];

  // pointer rams, one write port each
  always_ff @(posedge clk) begin
    if (clearing) begin
      published[clear_ring] <= '0;
      fetched[clear_ring]   <= '0;
      consumed[clear_ring]  <= '0;
      received[clear_ring]  <= '0;
    end else begin
      if (publish_valid)
        published[publish_ring] <= published[publish_ring] + 1'b1;
      if (issue)
        fetched[fetch_ring] <= cmd_limit;
      else if (rewinding && !epoch_change)
        fetched[rewind_read.ring] <= rewind_first;
      if (return_done)
        consumed[return_ring] <= consumed[return_ring] + 1'b1;
      if (beat_keep)
        received[beat_read.ring] <= received[beat_read.ring] + 1'b1;
    end
    if (cfg_wr && cfg_addr[9:6] == 4'd0)
      delay[cfg_addr[5:2]] <= cfg_wdata[19:0];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_ring  <= '0;
      delay_set   <= '0;
      cmd_pending <= 1'b0;
      rd_cmd_addr <= '0;
      seen_epoch  <= '0;
      rewinding   <= 1'b0;
      rewind_at   <= '0;
      fetch_ring  <= '0;
      read_count  <= '0;
      read_head   <= '0;
      read_tail   <= '0;
      beat        <= '0;
      return_ring <= '0;
      head_loaded <= 1'b0;
      returning   <= 1'b0;
      returning_skip <= 1'b0;
      page_return_page <= '0;
      for (int i = 0; i < OUTSTANDING; i++) read_queue[i] <= '0;
    end else begin
      clear_ring <= clear_ring + 1'b1;
      if (clear_ring == RING_W'(RINGS - 1)) clearing <= 1'b0;

      if (cfg_wr && cfg_addr[9:6] == 4'd0)
        delay_set[cfg_addr[5:2]] <= 1'b1;

      // issue a block read
      if (cmd_pending && rd_cmd_ready)
        cmd_pending <= 1'b0;
      if (issue) begin
        cmd_pending <= 1'b1;
        rd_cmd_addr <= {8'd0, fetch_ring, fetched[fetch_ring][ENTRY_W-1:2]};
        read_queue[read_tail] <= read_in;
        read_tail <= read_tail + 1'b1;
      end
      if (!fetch_any) fetch_ring <= fetch_ring + 1'b1;

      // take the beats of the oldest read
      if (rd_dat_valid) begin
        beat <= beat + 1'b1;
        if (beat == 2'd3)
          read_head <= read_head + 1'b1;
      end
      read_count <= read_count + (PENDING_W + 1)'(issue) - (PENDING_W + 1)'(rd_dat_valid && beat == 2'd3);

      // a new memory epoch drops the reads in flight
      seen_epoch <= mem_epoch;
      if (epoch_change) begin
        cmd_pending <= 1'b0;
        rewinding   <= read_count != '0;
        rewind_at   <= read_tail - 1'b1;
      end else if (rewinding) begin
        rewind_at <= rewind_at - 1'b1;
        if (rewind_at == read_head) begin
          rewinding  <= 1'b0;
          read_head  <= read_tail;
          read_count <= '0;
          beat       <= '0;
        end
      end

      // return pages whose delay has passed
      if (returning) begin
        if (return_done) begin
          returning   <= 1'b0;
          return_ring <= return_ring + 1'b1;
        end
      end else if (!head_loaded) begin
        head_loaded <= !clearing;
      end else begin
        head_loaded <= 1'b0;
        if (head_due || head_skip) begin
          returning        <= 1'b1;
          returning_skip   <= head_skip;
          page_return_page <= head.page;
        end else begin
          return_ring <= return_ring + 1'b1;
        end
      end
    end

  // counters: bytes read, entries read, phase errors, stalled cycles, pages returned, order errors
  logic [11:0] inc [6];
  logic        counter_hit;
  logic [31:0] counter_data;

  assign inc[0] = rd_dat_valid ? 12'd16 : 12'd0;
  assign inc[1] = 12'(beat_keep);
  assign inc[2] = 12'(beat_keep && phase_wrong);
  assign inc[3] = 12'((cmd_pending && !rd_cmd_ready) || (page_return_valid && !page_return_ready));
  assign inc[4] = 12'(page_return_valid && page_return_ready);
  assign inc[5] = 12'(order_wrong);

  fs_counter_bank #(.N(6), .INC_W(12), .BASE(8'h40)) u_counters (
    .clk     (clk),
    .rst_n   (rst_n),
    .inc     (inc),
    .cfg_rd  (cfg_rd),
    .cfg_addr(cfg_addr),
    .cfg_hit  (counter_hit),
    .cfg_rdata(counter_data)
  );

  // register reads
  logic [31:0] reg_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reg_data <= '0;
    else begin
      reg_data <= '0;
      if (cfg_rd && cfg_addr[9:6] == 4'd0 && delay_set[cfg_addr[5:2]])
        reg_data <= {12'd0, delay[cfg_addr[5:2]]};
    end

  assign cfg_rdata = counter_hit ? counter_data : reg_data;

endmodule
