module fs_page_pool
  import fs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // pool ranges
  output logic [RING_W-1:0]          range_ring,
  input  logic [PAGE_W-1:0]          range_first,
  input  logic [PAGE_W:0]            range_count,
  input  logic                       rebuild,
  output logic                       ready,

  // engine
  output logic [RINGS-1:0]           pool_avail,
  output logic [PAGE_W-1:0]          pool_page [RINGS],
  input  logic [RINGS-1:0]           pool_take,

  // returned pages
  input  logic                       ret_valid,
  output logic                       ret_ready,
  input  logic [RING_W-1:0]          ret_ring,
  input  logic [PAGE_W-1:0]          ret_page,

  // status
  input  logic [RING_W-1:0]          status_ring,
  output logic [PAGE_W:0]            status_free,
  output logic                       taken,
  output logic                       returned
);

  localparam int WORDS  = 1 << (PAGE_W - 5);
  localparam int WORD_W = PAGE_W - 5;

  typedef enum logic [2:0] {BUILD, IDLE, RETURN_READ, RETURN_WRITE, REFILL_READ, REFILL_DATA,
                            REFILL_WRITE} state_e;

  state_e            state;
  logic [WORD_W-1:0] build_addr;
  logic              filling;

  // two prefetched pages per ring, the older one is offered to the engine
  logic [PAGE_W-1:0] prefetch [RINGS][2];
  logic [RINGS-1:0]  take_side, fill_side;
  logic [1:0]        held     [RINGS];
  logic [RINGS-1:0]  empty;

  // scan pointer and free count of each ring, one update per operation
  logic [PAGE_W-1:0] scan      [RINGS];
  logic [PAGE_W:0]   free_left [RINGS];

  // bitmap, 1 = free
  logic              map_wr_en, map_rd_en;
  logic [WORD_W-1:0] map_wr_addr, map_rd_addr;
  logic [31:0]       map_wr_data, map_rd_data;

  fs_sram_dp #(.WIDTH(32), .DEPTH(WORDS)) u_bitmap (
    .wr_clk (clk),
    .wr_en  (map_wr_en),
    .wr_addr(map_wr_addr),
    .wr_data(map_wr_data),
    .rd_clk (clk),
    .rd_en  (map_rd_en),
    .rd_addr(map_rd_addr),
    .rd_data(map_rd_data)
  );

  always_comb
    for (int r = 0; r < RINGS; r++) begin
      pool_avail[r] = ready && held[r] != 2'd0;
      pool_page[r]  = prefetch[r][take_side[r]];
    end

  assign status_free = free_left[status_ring] + (PAGE_W + 1)'(held[status_ring]);

  // ring to refill, round robin from the one after the last served, registered
  // and checked again when used
  logic [RINGS-1:0]  need;
  logic [RING_W-1:0] pick, pick_q, last_ring;
  logic              refill;

  always_comb begin
    for (int r = 0; r < RINGS; r++) need[r] = held[r] != 2'd2 && !empty[r];
    pick = last_ring;
    for (int i = RINGS; i >= 1; i--)
      if (need[RING_W'(last_ring + RING_W'(i))]) pick = RING_W'(last_ring + RING_W'(i));
  end

  assign refill = need[pick_q];

  // operation registers
  logic [RING_W-1:0] op_ring;
  logic [PAGE_W-1:0] op_page;
  logic [PAGE_W:0]   op_end;
  logic [PAGE_W-1:0] op_first;
  logic [31:0]       op_mask;
  logic              op_in_range;

  // one range read serves the rebuild, a return and a refill
  logic [RING_W-1:0] range_index;
  logic [PAGE_W-1:0] sel_first;
  logic [PAGE_W:0]   sel_end, sel_count;

  always_comb begin
    range_index = state == BUILD ? build_addr[RING_W-1:0] : op_ring;
    range_ring  = range_index;
    sel_first   = range_first;
    sel_count   = range_count;
    sel_end     = {1'b0, sel_first} + sel_count;
  end

  // the word read for a refill keeps bits from the scan pointer up to the range end, and the
  // lowest of them is isolated with an add so the encoder is a tree rather than a chain
  logic [31:0]       word, candidates, lowest;
  logic              found;
  logic [4:0]        found_bit;
  logic [PAGE_W-1:0] found_page;
  logic [PAGE_W:0]   after;

  always_comb begin
    found  = candidates != '0;
    lowest = candidates & (~candidates + 1'b1);
    for (int k = 0; k < 5; k++) begin
      found_bit[k] = 1'b0;
      for (int b = 0; b < 32; b++)
        if (((b >> k) & 1) != 0) found_bit[k] = found_bit[k] | lowest[b];
    end
    found_page = {op_page[PAGE_W-1:5], found_bit};
    after      = found ? {1'b0, found_page} + 1'b1 : {1'b0, op_page[PAGE_W-1:5], 5'd0} + 32;
  end

  // refills go first. a refill and a return together take seven cycles against six per
  // decision, so alternating them let a burst of page opens empty the prefetched pages
  assign ret_ready = state == IDLE && ret_valid && !refill;

  always_comb begin
    map_rd_en   = state == RETURN_READ || state == REFILL_READ;
    map_rd_addr = op_page[PAGE_W-1:5];
    map_wr_en   = 1'b0;
    map_wr_addr = op_page[PAGE_W-1:5];
    map_wr_data = map_rd_data;
    case (state)
      BUILD: begin
        map_wr_en   = 1'b1;
        map_wr_addr = build_addr;
        map_wr_data = '1;
      end
      RETURN_WRITE: begin
        map_wr_en   = 1'b1;
        map_wr_data = map_rd_data | (32'd1 << op_page[4:0]);
      end
      REFILL_WRITE: begin
        map_wr_en   = found;
        map_wr_data = word & ~lowest;
      end
      default: ;
    endcase
  end

  // per-ring scan and count updates
  logic              ring_wr;
  logic [RING_W-1:0] ring_wr_index;
  logic [PAGE_W-1:0] ring_wr_scan;
  logic [PAGE_W:0]   ring_wr_free;

  always_comb begin
    ring_wr       = 1'b0;
    ring_wr_index = op_ring;
    ring_wr_scan  = scan[op_ring];
    ring_wr_free  = free_left[op_ring];
    case (state)
      BUILD: begin
        ring_wr       = build_addr < WORD_W'(RINGS);
        ring_wr_index = build_addr[RING_W-1:0];
        ring_wr_scan  = sel_first;
        ring_wr_free  = sel_count;
      end
      RETURN_WRITE:
        if (!map_rd_data[op_page[4:0]] && op_in_range) begin
          ring_wr      = 1'b1;
          ring_wr_free = free_left[op_ring] + 1'b1;
        end
      REFILL_WRITE: begin
        ring_wr      = 1'b1;
        ring_wr_scan = after >= op_end ? op_first : after[PAGE_W-1:0];
        if (found) ring_wr_free = free_left[op_ring] - 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (ring_wr) begin
      scan[ring_wr_index]      <= ring_wr_scan;
      free_left[ring_wr_index] <= ring_wr_free;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= BUILD;
      build_addr    <= '0;
      filling       <= 1'b0;
      ready         <= 1'b0;
      op_ring       <= '0;
      op_page       <= '0;
      op_end        <= '0;
      op_first      <= '0;
      take_side     <= '0;
      fill_side     <= '0;
      op_mask       <= '0;
      word          <= '0;
      candidates    <= '0;
      op_in_range   <= 1'b0;
      last_ring     <= '0;
      pick_q        <= '0;
      empty         <= '1;
      taken         <= 1'b0;
      returned      <= 1'b0;
      for (int r = 0; r < RINGS; r++) held[r] <= '0;
    end else begin
      pick_q   <= pick;
      taken    <= |(pool_take & pool_avail);
      returned <= 1'b0;

      case (state)
        BUILD: begin
          build_addr <= build_addr + 1'b1;
          if (ring_wr) empty[ring_wr_index] <= ring_wr_free == '0;
          if (build_addr == WORD_W'(WORDS - 1)) begin
            state   <= IDLE;
            filling <= 1'b1;
          end
        end

        IDLE:
          if (ret_ready) begin
            state         <= RETURN_READ;
            op_ring       <= ret_ring;
            op_page       <= ret_page;
          end else if (refill) begin
            state         <= REFILL_READ;
            op_ring       <= pick_q;
            op_page       <= scan[pick_q];
            last_ring     <= pick_q;
          end

        RETURN_READ: begin
          state       <= RETURN_WRITE;
          op_in_range <= op_page >= sel_first && {1'b0, op_page} < sel_end;
        end

        RETURN_WRITE: begin
          state    <= IDLE;
          returned <= 1'b1;
          if (ring_wr) empty[op_ring] <= 1'b0;
        end

        REFILL_READ: begin
          state    <= REFILL_DATA;
          op_first <= sel_first;
          op_end   <= sel_end;
          op_mask  <= 32'hffff_ffff << op_page[4:0];
        end

        REFILL_DATA: begin
          state      <= REFILL_WRITE;
          word       <= map_rd_data;
          candidates <= map_rd_data & op_mask &
                        (op_end[PAGE_W:5] == {1'b0, op_page[PAGE_W-1:5]} ? ~(32'hffff_ffff << op_end[4:0])
                                                                       : 32'hffff_ffff);
        end

        REFILL_WRITE: begin
          state <= IDLE;
          if (found && ring_wr_free == '0) empty[op_ring] <= 1'b1;
        end

        default: state <= IDLE;
      endcase

      // ready once every ring holds its two pages or has no more, because a descriptor
      // taken earlier would find its ring's page still being fetched and be refused
      if (filling && state == IDLE && need == '0) begin
        filling <= 1'b0;
        ready   <= 1'b1;
      end

      // prefetched pages
      for (int r = 0; r < RINGS; r++) begin
        logic pop, push;
        pop  = pool_take[r] && pool_avail[r];
        push = state == REFILL_WRITE && found && op_ring == RING_W'(r);
        if (pop)  take_side[r] <= ~take_side[r];
        if (push) fill_side[r] <= ~fill_side[r];
        held[r] <= held[r] + 2'(push) - 2'(pop);
      end

      // a new range empties the queues and frees every page again
      if (rebuild) begin
        state      <= BUILD;
        build_addr <= '0;
        filling    <= 1'b0;
        ready      <= 1'b0;
        for (int r = 0; r < RINGS; r++) held[r] <= '0;
        take_side <= '0;
        fill_side <= '0;
      end
    end

  always_ff @(posedge clk)
    if (state == REFILL_WRITE && found) prefetch[op_ring][fill_side[op_ring]] <= found_page;

endmodule
