module fs_sdram_ctrl #(
  parameter int CL             = 3,
  parameter int T_RCD          = 3,
  parameter int T_RP           = 3,
  parameter int T_RAS          = 6,
  parameter int T_RRD          = 2,
  parameter int T_WR           = 2,
  parameter int T_RFC          = 9,
  parameter int T_MRD          = 2,
  parameter int REF_INTERVAL   = 1875,
  parameter int INIT_WAIT      = 12500,
  parameter int WARM_WAIT      = 16,
  parameter int INIT_REFRESHES = 8,
  parameter int RD_DELAY       = CL + 1
) (
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         mem_por_n,
  input  logic         quiesce,
  input  logic         core_up,

  // write blocks, head entry then four beats
  input  logic         wq_valid,
  output logic         wq_ready,
  input  logic [144:0] wq_data,

  // block reads, port 0 consumer, port 1 host
  input  logic [1:0]   rq_valid,
  output logic [1:0]   rq_ready,
  input  logic [18:0]  rq_block [2],

  output logic [1:0]   rd_word_valid,
  output logic [31:0]  rd_word,

  output logic         ack_valid,
  output logic [10:0]  ack_data,

  // to the i/o cells
  // the command starts as command inhibit from configuration on, before the
  // asynchronous reset has been seen at a clock edge
  /* verilator lint_off PROCASSINIT */
  output logic [3:0]   sd_cmd = 4'b1111,
  /* verilator lint_on PROCASSINIT */
  output logic [1:0]   sd_ba,
  output logic [11:0]  sd_a,
  output logic [31:0]  sd_dq_o,
  output logic         sd_dq_oe,
  output logic [3:0]   sd_dqm,
  input  logic [31:0]  sd_dq_i,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [9:2]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP = 4'b1111, CMD_PRE = 4'b0010, CMD_REF = 4'b0001, CMD_MRS = 4'b0000;

  // burst length 8, sequential, programmed write bursts
  localparam logic [11:0] MODE = 12'((CL << 4) | 3);

  localparam int WAIT_W = $clog2(INIT_WAIT + REF_INTERVAL + 2);

  // write buffer fill

  logic [2:0]  fill_ptr, filled_ptr, issue_ptr, free_ptr;
  logic        have_head;
  logic [1:0]  fill_beat, fill_lane;
  logic [18:0] head_block [4];
  logic [10:0] head_tag   [4];
  logic        beat_valid;
  logic [144:0] beat;
  logic        beat_head;
  logic        beat_done;
  logic        buf_room;
  logic        drop_event;

  // the queue output is registered before it is used, so the queue's ram
  // read and pointer compare stay off the buffer and queue enables
  assign wq_ready = !beat_valid || beat_done;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      beat_valid <= 1'b0;
      beat       <= '0;
    end else if (wq_ready) begin
      beat_valid <= wq_valid;
      beat       <= wq_data;
    end

  assign beat_head = beat[144];

  always_comb begin
    beat_done = 1'b0;
    if (beat_valid) begin
      if (beat_head)       beat_done = buf_room;
      else if (!have_head) beat_done = 1'b1;
      else                 beat_done = fill_lane == 2'd3;
    end
  end

  logic        wbuf_we;
  logic [5:0]  wbuf_waddr;
  logic [35:0] wbuf_wdata;
  logic [5:0]  wbuf_raddr;
  logic [35:0] wbuf_rdata;

  assign wbuf_we    = beat_valid && !beat_head && have_head;
  assign wbuf_waddr = {fill_ptr[1:0], fill_beat, fill_lane};
  assign wbuf_wdata = {beat[128 + 4 * fill_lane +: 4], beat[32 * fill_lane +: 32]};

  // the ram's own output register is the write word register, so the route
  // to the pins starts at a register rather than behind the ram's read time.
  // that register pulls the ram to the pins, so its write inputs and read
  // address come from registers of their own as well
  logic        wbuf_we_q;
  logic [5:0]  wbuf_waddr_q;
  logic [35:0] wbuf_wdata_q;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) wbuf_we_q <= 1'b0;
    else            wbuf_we_q <= wbuf_we;

  always_ff @(posedge mem_clk) begin
    wbuf_waddr_q <= wbuf_waddr;
    wbuf_wdata_q <= wbuf_wdata;
  end

  fs_sram_dp #(.WIDTH(36), .DEPTH(64), .OUT_REG(1'b1)) u_wbuf (
    .wr_clk (mem_clk), .wr_en (wbuf_we_q), .wr_addr (wbuf_waddr_q), .wr_data (wbuf_wdata_q),
    .rd_clk (mem_clk), .rd_en (1'b1),      .rd_addr (wbuf_raddr),   .rd_data (wbuf_rdata)
  );

  // a block is offered to the command side only once its last word is in the
  // ram, a cycle after the fill pointer moves
  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) filled_ptr <= '0;
    else            filled_ptr <= fill_ptr;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      fill_ptr   <= '0;
      have_head  <= 1'b0;
      fill_beat  <= '0;
      fill_lane  <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= 1'b0;
      if (beat_done) begin
        if (beat_head) begin
          // a head before the fourth beat means the writer was reset, so the
          // partial block is dropped and its buffer reused
          drop_event <= have_head;
          have_head  <= 1'b1;
          fill_beat  <= '0;
          fill_lane  <= '0;
        end else if (!have_head) begin
          drop_event <= 1'b1;
        end
      end
      if (wbuf_we) begin
        fill_lane <= fill_lane + 1'b1;
        if (fill_lane == 2'd3) begin
          fill_beat <= fill_beat + 1'b1;
          if (fill_beat == 2'd3) begin
            have_head <= 1'b0;
            fill_ptr  <= fill_ptr + 1'b1;
          end
        end
      end
    end

  always_ff @(posedge mem_clk)
    if (beat_done && beat_head) begin
      head_block[fill_ptr[1:0]] <= beat[18:0];
      head_tag[fill_ptr[1:0]]   <= beat[29:19];
    end

  // bank state and timers, each counter with a registered zero flag so that
  // the command choice reads single bits

  logic [3:0]  bank_open;
  logic [11:0] bank_row [4];
  logic [3:0]  act_late;
  logic [11:0] row_late;
  logic [2:0]  rcd_cnt [4];
  logic [3:0]  ras_cnt [4];
  logic [2:0]  rp_cnt  [4];
  logic [3:0]  pre_cnt [4];
  logic [3:0]  rcd_zero, ras_zero, rp_zero, pre_zero;
  logic [2:0]  rrd_cnt;
  logic        rrd_zero;
  logic [3:0]  col_rd_cnt, col_wr_cnt;
  logic        col_rd_zero, col_wr_zero;
  logic [3:0]  pre_ok;

  assign pre_ok = ras_zero & pre_zero;

  // access slots, slot 0 owns the data bus

  typedef enum logic [1:0] {NEED_PRE, NEED_ACT, OPEN} prep_e;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        port;
    logic [1:0]  bank;
    logic [11:0] row;
    logic [4:0]  col;
    logic [1:0]  buffer;
    logic        half;
    logic        live;
    prep_e       prep;
  } slot_t;

  slot_t slot0, slot1, cand, incoming;

  logic        write_ready;
  logic        take_write;
  logic [1:0]  take_read;
  logic        take;
  logic [18:0] take_block;
  logic        run_q;
  logic        ref_pending;
  logic [1:0]  ref_owed;
  logic        quiesce_q;
  logic        col_go, prep0_go, prep1_go, retire;
  logic        enter, advance;
  logic        cand_held;
  logic [3:0]  bank_match;
  logic        slot0_match;

  assign write_ready = issue_ptr != filled_ptr;

  // candidate register, loaded from the queues while it is empty
  always_comb begin
    take_write = 1'b0;
    take_read  = 2'b00;
    if (!cand.valid) begin
      if (write_ready)      take_write   = 1'b1;
      else if (rq_valid[0]) take_read[0] = 1'b1;
      else if (rq_valid[1]) take_read[1] = 1'b1;
    end
  end

  assign take       = take_write || take_read != 2'b00;
  assign rq_ready   = take_read;
  assign take_block = take_write ? head_block[issue_ptr[1:0]] :
                      take_read[0] ? rq_block[0] : rq_block[1];

  // the candidate enters slot 1 only while slot 1 is empty, so the only
  // access ahead of it is slot 0, and a newcomer to the bank of slot 0 sees
  // the row that slot 0 leaves open. slot 1 moves up in the cycle after
  // slot 0 retires, which the bus spacing hides, to keep the move off the
  // command choice
  assign enter   = cand.valid && cand_held && !slot1.valid && run_q && !ref_pending && !quiesce_q;
  assign advance = slot1.valid && !slot0.valid;

  // the row compares of the candidate are registered, so a candidate waits
  // one cycle after it is taken before it may enter. bank_row takes an
  // activation's row a cycle late, so bank_match may miss an ACTIVATE of
  // the two cycles before an entry. That is safe because such an ACTIVATE
  // comes from the access that is in slot 0 at the entry (an access needs
  // far longer to retire), and a newcomer to that bank is judged by
  // slot0_match, which follows slot 1 when it moves up
  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      cand_held   <= 1'b0;
      bank_match  <= '0;
      slot0_match <= 1'b0;
    end else begin
      cand_held   <= !take;
      slot0_match <= (advance ? slot1.row : slot0.row) == cand.row;
      for (int b = 0; b < 4; b++) bank_match[b] <= bank_row[b] == cand.row;
    end

  always_comb begin
    incoming = cand;
    if (slot0.valid && slot0.bank == cand.bank)
      incoming.prep = slot0_match ? OPEN : NEED_PRE;
    else if (!bank_open[cand.bank])
      incoming.prep = NEED_ACT;
    else
      incoming.prep = bank_match[cand.bank] ? OPEN : NEED_PRE;
  end

  // timer flags of each slot's own bank

  // each slot keeps registered copies of the timer flags of its bank,
  // already combined with its own state, so the command choice reads single
  // bits instead of selecting by bank number. The copies are loaded from
  // what the bank flags will be in the next cycle, and only the slot's own
  // commands and those of slot 0 in the same bank can reload its timers
  logic [3:0] rcd_soon, ras_soon, rp_soon, pre_soon;
  logic       col_rd_soon, col_wr_soon;
  logic       slot0_rcd_ok, slot0_bus_ok, slot0_act_ready, slot0_pre_ready;
  logic       slot1_rcd_ok, slot1_act_ready, slot1_pre_ready;

  always_comb
    for (int b = 0; b < 4; b++) begin
      rcd_soon[b] = rcd_zero[b] || rcd_cnt[b] == 1;
      ras_soon[b] = ras_zero[b] || ras_cnt[b] == 1;
      rp_soon[b]  = rp_zero[b]  || rp_cnt[b] == 1;
      pre_soon[b] = pre_zero[b] || pre_cnt[b] == 1;
    end

  assign col_rd_soon = col_rd_zero || col_rd_cnt == 1;
  assign col_wr_soon = col_wr_zero || col_wr_cnt == 1;

  // command choice

  // slot 0 prepares only while it is not open, and slot 1 only while slot 0
  // is empty or open and waiting for the bus, so the three choices exclude
  // each other without a priority chain
  logic col_want, slot1_turn, slot0_data_ok;
  assign col_want = slot0.valid && slot0.prep == OPEN && slot0_rcd_ok && slot0_bus_ok && slot0_data_ok;

  logic act0, pre0, act1, pre1;
  assign act0 = run_q && slot0_act_ready && rrd_zero;
  assign pre0 = run_q && slot0_pre_ready;
  assign act1 = run_q && slot1_turn && slot1_act_ready && rrd_zero;
  assign pre1 = run_q && slot1_turn && slot1_pre_ready;

  assign col_go   = run_q && col_want;
  assign retire   = col_go && slot0.half;
  assign prep0_go = act0 || pre0;
  assign prep1_go = act1 || pre1;

  logic        prep_go, prep_pre;
  logic [11:0] prep_row;
  assign prep_go  = prep0_go || prep1_go;
  assign prep_pre = pre0 || pre1;
  assign prep_row = ({12{prep0_go}} & slot0.row) | ({12{prep1_go}} & slot1.row);

  // initialization and refresh

  typedef enum logic [2:0] {
    S_WAIT, S_INIT_PRE, S_INIT_REF, S_INIT_MRS, S_RUN, S_REF_PRE, S_REF
  } state_e;

  state_e            state;
  logic [WAIT_W-1:0] wait_cnt;
  logic              wait_zero;
  logic [3:0]        refs_left;
  logic [WAIT_W-1:0] ref_timer;
  logic              all_closed_ok;
  logic              maint_pre_all, maint_ref, maint_mrs;
  logic              refresh_done;

  // taken from the flags of the next cycle, because a refresh waits with
  // both slots empty and no command but its own PRECHARGE can reload them
  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) all_closed_ok <= 1'b1;
    else            all_closed_ok <= col_rd_soon && col_wr_soon && &(ras_soon & pre_soon) && &rp_soon;

  assign maint_pre_all = (state == S_INIT_PRE && wait_zero) ||
                         (state == S_REF_PRE && all_closed_ok && bank_open != 0);
  assign maint_ref     = (state == S_INIT_REF || state == S_REF) && wait_zero;
  assign maint_mrs     = state == S_INIT_MRS && wait_zero;
  assign refresh_done  = state == S_REF && wait_zero;

  logic stay0_rcd_ok, stay0_pre_ok, stay0_rp_ok;
  logic stay1_rcd_ok, stay1_pre_ok, stay1_rp_ok;
  logic new1_rcd_ok, new1_pre_ok, new1_rp_ok;
  logic same_stay, same_new;

  always_comb begin
    stay0_rcd_ok = rcd_soon[slot0.bank] && !act0;
    stay0_pre_ok = ras_soon[slot0.bank] && pre_soon[slot0.bank] && !act0 && !col_go;
    stay0_rp_ok  = rp_soon[slot0.bank] && !pre0 && !maint_pre_all;

    same_stay    = slot0.valid && slot0.bank == slot1.bank;
    stay1_rcd_ok = rcd_soon[slot1.bank] && !act1 && !(same_stay && act0);
    stay1_pre_ok = ras_soon[slot1.bank] && pre_soon[slot1.bank] && !act1 && !(same_stay && (act0 || col_go));
    stay1_rp_ok  = rp_soon[slot1.bank] && !pre1 && !(same_stay && pre0) && !maint_pre_all;

    same_new     = slot0.valid && slot0.bank == cand.bank;
    new1_rcd_ok  = rcd_soon[cand.bank] && !(same_new && act0);
    new1_pre_ok  = ras_soon[cand.bank] && pre_soon[cand.bank] && !(same_new && (act0 || col_go));
    new1_rp_ok   = rp_soon[cand.bank] && !(same_new && pre0) && !maint_pre_all;
  end

  // slot 1 prepares while slot 0 is empty, or open, waiting for the bus and
  // in another bank. slot1_turn is only kept for a slot 1 that stays or a
  // candidate that enters, and is stale for an empty slot 1
  logic slot0_bus_ok_next, turn_next, turn_bank_differs;

  always_comb begin
    slot0_bus_ok_next = !col_go && ((advance ? slot1.write : slot0.write) ? col_wr_soon : col_rd_soon);
    turn_bank_differs = slot0.bank != (slot1.valid ? slot1.bank : cand.bank);
    turn_next         = !slot0.valid || (col_go && (slot0.half || turn_bank_differs)) ||
                        ((slot0.prep == OPEN || act0) && turn_bank_differs &&
                         !(slot0.write ? col_wr_soon : col_rd_soon));
  end

  // a slot that issues its PRECHARGE or ACTIVATE is not ready again before
  // its timers are
  logic stay0_act_ready, stay0_pre_ready, stay1_act_ready, stay1_pre_ready;

  always_comb begin
    stay0_act_ready = slot0.valid && slot0.prep == NEED_ACT && !act0 && stay0_rp_ok;
    stay0_pre_ready = slot0.valid && slot0.prep == NEED_PRE && !pre0 && stay0_pre_ok;
    stay1_act_ready = slot1.valid && slot1.prep == NEED_ACT && !act1 && stay1_rp_ok;
    stay1_pre_ready = slot1.valid && slot1.prep == NEED_PRE && !pre1 && stay1_pre_ok;
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      slot0_rcd_ok    <= 1'b1;
      slot0_bus_ok    <= 1'b1;
      slot0_act_ready <= 1'b0;
      slot0_pre_ready <= 1'b0;
      slot1_rcd_ok    <= 1'b1;
      slot1_act_ready <= 1'b0;
      slot1_pre_ready <= 1'b0;
      slot1_turn      <= 1'b1;
    end else begin
      slot0_rcd_ok    <= advance ? stay1_rcd_ok : stay0_rcd_ok;
      slot0_bus_ok    <= slot0_bus_ok_next;
      slot0_act_ready <= advance ? stay1_act_ready : stay0_act_ready;
      slot0_pre_ready <= advance ? stay1_pre_ready : stay0_pre_ready;
      slot1_rcd_ok    <= enter ? new1_rcd_ok : stay1_rcd_ok;
      slot1_act_ready <= enter ? incoming.prep == NEED_ACT && new1_rp_ok :
                         !advance && stay1_act_ready;
      slot1_pre_ready <= enter ? incoming.prep == NEED_PRE && new1_pre_ok :
                         !advance && stay1_pre_ready;
      slot1_turn      <= turn_next;
    end

`ifndef SYNTHESIS
  // checked from the first reset on, because registers may start random
  bit flags_checked;

  initial flags_checked = 1'b0;

  always @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n)
      flags_checked <= 1'b1;
    else if (flags_checked &&
             ((slot0.valid && {slot0_rcd_ok, slot0_bus_ok, slot0_act_ready, slot0_pre_ready} !=
                              {rcd_zero[slot0.bank], slot0.write ? col_wr_zero : col_rd_zero,
                               slot0.prep == NEED_ACT && rp_zero[slot0.bank],
                               slot0.prep == NEED_PRE && pre_ok[slot0.bank]}) ||
              (slot1.valid && {slot1_rcd_ok, slot1_act_ready, slot1_pre_ready} !=
                              {rcd_zero[slot1.bank], slot1.prep == NEED_ACT && rp_zero[slot1.bank],
                               slot1.prep == NEED_PRE && pre_ok[slot1.bank]}) ||
              (slot1.valid && slot1_turn !=
                              (!slot0.valid || (slot0.prep == OPEN && !slot0_bus_ok &&
                                                slot0.bank != slot1.bank))) ||
              (state == S_REF_PRE &&
               all_closed_ok != (col_rd_zero && col_wr_zero && &pre_ok && &rp_zero)) ||
              (buf_room != (fill_ptr - free_ptr != 3'd4)) ||
              (!slot0.valid && {slot0_act_ready, slot0_pre_ready} != 2'b00) ||
              (!slot1.valid && {slot1_act_ready, slot1_pre_ready} != 2'b00)))
      $error("registered choice flags differ from the state they copy");
`endif

  logic [3:0]  next_cmd;
  logic [1:0]  next_ba;
  logic [11:0] next_a;

  // the choices are exclusive, so the command is an and-or of them
  logic [3:0] maint_cmd;
  assign maint_cmd = maint_pre_all ? CMD_PRE : maint_ref ? CMD_REF : maint_mrs ? CMD_MRS : CMD_NOP;

  always_comb begin
    next_cmd = (col_go || prep_go) ? {1'b0, col_go, !col_go, col_go ? !slot0.write : !prep_pre} : maint_cmd;
    next_ba  = ({2{col_go || prep0_go}} & slot0.bank) | ({2{prep1_go}} & slot1.bank);
    next_a   = ({12{col_go}} & {3'b000, slot0.col, slot0.half, 3'b000}) |
               ({12{prep_go && !prep_pre}} & prep_row) |
               ({12{maint_pre_all}} & 12'h400) | ({12{maint_mrs}} & MODE);
  end

  // the sdram stays powered and clocked through a memory reset that is not
  // power-on, so after one the power-up wait is cut to cover the last
  // refresh or row still under way. warm is cleared only by the power-on
  // reset and set when an initialization ends
  logic warm, restart;

  always_ff @(posedge mem_clk or negedge mem_por_n)
    if (!mem_por_n) warm <= 1'b0;
    else if (state == S_INIT_MRS && wait_zero) warm <= 1'b1;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      state     <= S_WAIT;
      wait_cnt  <= WAIT_W'(INIT_WAIT);
      wait_zero <= 1'b0;
      refs_left <= '0;
      run_q     <= 1'b0;
      restart   <= 1'b1;
    end else begin
      restart <= 1'b0;
      if (!wait_zero) begin
        wait_cnt  <= wait_cnt - 1'b1;
        wait_zero <= wait_cnt == 1;
      end
      case (state)
        S_WAIT:
          if (restart && warm) wait_cnt <= WAIT_W'(WARM_WAIT);
          else if (wait_zero)  state <= S_INIT_PRE;
        S_INIT_PRE:
          if (wait_zero) begin
            state     <= S_INIT_REF;
            wait_cnt  <= WAIT_W'(T_RP - 1);
            wait_zero <= 1'b0;
            refs_left <= 4'(INIT_REFRESHES - 1);
          end
        S_INIT_REF:
          if (wait_zero) begin
            wait_cnt  <= WAIT_W'(T_RFC - 1);
            wait_zero <= 1'b0;
            if (refs_left == 0) state <= S_INIT_MRS;
            else                refs_left <= refs_left - 1'b1;
          end
        S_INIT_MRS:
          if (wait_zero) begin
            state     <= S_RUN;
            wait_cnt  <= WAIT_W'(T_MRD - 1);
            wait_zero <= 1'b0;
          end
        S_RUN:
          if (ref_pending && !slot0.valid && !slot1.valid && wait_zero) state <= S_REF_PRE;
        S_REF_PRE:
          if (all_closed_ok) begin
            state     <= S_REF;
            wait_cnt  <= bank_open != 0 ? WAIT_W'(T_RP - 1) : '0;
            wait_zero <= bank_open == 0;
          end
        S_REF:
          if (wait_zero) begin
            state     <= S_RUN;
            wait_cnt  <= WAIT_W'(T_RFC - 1);
            wait_zero <= 1'b0;
          end
        default: state <= S_WAIT;
      endcase

      // accesses run in S_RUN once its wait is over, and stop in the cycle
      // that leaves for a refresh
      run_q <= state == S_RUN && !(ref_pending && !slot0.valid && !slot1.valid && wait_zero) &&
               (wait_zero || wait_cnt == 1);
    end

  // refreshes owed, so that one held up behind traffic is never lost
  logic ref_due;
  assign ref_due     = ref_timer == 0 && state != S_INIT_MRS;
  assign ref_pending = ref_owed != 0;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      ref_timer <= WAIT_W'(REF_INTERVAL - 1);
      ref_owed  <= '0;
    end else begin
      if (state == S_INIT_MRS || ref_timer == 0) ref_timer <= WAIT_W'(REF_INTERVAL - 1);
      else                                       ref_timer <= ref_timer - 1'b1;
      if (state == S_INIT_MRS)
        ref_owed <= '0;
      else
        case ({ref_due, refresh_done})
          2'b10:   if (ref_owed != 2'd3) ref_owed <= ref_owed + 1'b1;
          2'b01:   ref_owed <= ref_owed - 1'b1;
          default: ;
        endcase
    end

  // slots
  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      cand      <= '0;
      slot0     <= '0;
      slot1     <= '0;
      issue_ptr <= '0;
      quiesce_q <= 1'b0;
    end else begin
      quiesce_q <= quiesce;
      if (take_write) issue_ptr <= issue_ptr + 1'b1;

      if (take) begin
        cand.valid  <= 1'b1;
        cand.write  <= take_write;
        cand.port   <= take_read[1];
        cand.bank   <= take_block[6:5] ^ take_block[8:7];
        cand.row    <= take_block[18:7];
        cand.col    <= take_block[4:0];
        cand.buffer <= issue_ptr[1:0];
        cand.half   <= 1'b0;
        cand.live   <= core_up;
        cand.prep   <= NEED_ACT;
      end else if (enter) begin
        cand.valid <= 1'b0;
      end

      if (col_go) slot0.half <= 1'b1;
      if (prep0_go) slot0.prep <= slot0.prep == NEED_PRE ? NEED_ACT : OPEN;
      if (prep1_go) slot1.prep <= slot1.prep == NEED_PRE ? NEED_ACT : OPEN;

      if (advance) begin
        slot0 <= slot1;
        if (prep1_go) slot0.prep <= slot1.prep == NEED_PRE ? NEED_ACT : OPEN;
      end else if (retire) begin
        slot0.valid <= 1'b0;
      end

      if (enter)        slot1 <= incoming;
      else if (advance) slot1.valid <= 1'b0;

      // reads taken before a core reset return nothing, or their words
      // would be taken as the answer to a later command
      if (!core_up) begin
        cand.live  <= 1'b0;
        slot0.live <= 1'b0;
        slot1.live <= 1'b0;
      end
    end

  // bank bookkeeping, from the choice signals and per-slot bank decodes
  // rather than the command code, which is deeper
  logic [3:0] act_bank, pre_bank, rd_bank, wr_bank;
  logic [3:0] slot0_at, slot1_at;

  always_comb
    for (int b = 0; b < 4; b++) begin
      slot0_at[b] = slot0.valid && slot0.bank == 2'(b);
      slot1_at[b] = slot1.valid && slot1.bank == 2'(b);
      act_bank[b] = (act0 && slot0_at[b]) || (act1 && slot1_at[b]);
      pre_bank[b] = (pre0 && slot0_at[b]) || (pre1 && slot1_at[b]) || maint_pre_all;
      wr_bank[b]  = col_go && slot0.write && slot0_at[b];
      rd_bank[b]  = col_go && !slot0.write && slot0_at[b];
    end

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      bank_open   <= '0;
      rrd_cnt     <= '0;
      rrd_zero    <= 1'b1;
      col_rd_cnt  <= '0;
      col_wr_cnt  <= '0;
      col_rd_zero <= 1'b1;
      col_wr_zero <= 1'b1;
      rcd_zero    <= '1;
      ras_zero    <= '1;
      rp_zero     <= '1;
      pre_zero    <= '1;
      act_late    <= '0;
      row_late    <= '0;
      for (int b = 0; b < 4; b++) begin
        bank_row[b] <= '0;
        rcd_cnt[b]  <= '0;
        ras_cnt[b]  <= '0;
        rp_cnt[b]   <= '0;
        pre_cnt[b]  <= '0;
      end
    end else begin
      if (prep_go && !prep_pre) begin
        rrd_cnt  <= 3'(T_RRD - 1);
        rrd_zero <= T_RRD <= 1;
      end else if (!rrd_zero) begin
        rrd_cnt  <= rrd_cnt - 1'b1;
        rrd_zero <= rrd_cnt == 1;
      end

      if (col_go) begin
        col_rd_cnt  <= 4'd7;
        col_rd_zero <= 1'b0;
        col_wr_cnt  <= slot0.write ? 4'd7 : 4'(CL + 8);
        col_wr_zero <= 1'b0;
      end else begin
        if (!col_rd_zero) begin
          col_rd_cnt  <= col_rd_cnt - 1'b1;
          col_rd_zero <= col_rd_cnt == 1;
        end
        if (!col_wr_zero) begin
          col_wr_cnt  <= col_wr_cnt - 1'b1;
          col_wr_zero <= col_wr_cnt == 1;
        end
      end

      // the row of an activation is recorded a cycle late, which only
      // bank_match reads (see there)
      act_late <= act_bank;
      row_late <= prep_row;

      for (int b = 0; b < 4; b++) begin
        if (act_late[b]) bank_row[b] <= row_late;

        if (act_bank[b]) begin
          bank_open[b] <= 1'b1;
          rcd_cnt[b]   <= 3'(T_RCD - 1);
          rcd_zero[b]  <= 1'b0;
          ras_cnt[b]   <= 4'(T_RAS - 1);
          ras_zero[b]  <= 1'b0;
        end else begin
          if (!rcd_zero[b]) begin
            rcd_cnt[b]  <= rcd_cnt[b] - 1'b1;
            rcd_zero[b] <= rcd_cnt[b] == 1;
          end
          if (!ras_zero[b]) begin
            ras_cnt[b]  <= ras_cnt[b] - 1'b1;
            ras_zero[b] <= ras_cnt[b] == 1;
          end
        end

        // the refresh itself is held off by wait_cnt for tRFC
        if (pre_bank[b]) begin
          bank_open[b] <= 1'b0;
          rp_cnt[b]    <= 3'(T_RP - 1);
          rp_zero[b]   <= 1'b0;
        end else if (!rp_zero[b]) begin
          rp_cnt[b]  <= rp_cnt[b] - 1'b1;
          rp_zero[b] <= rp_cnt[b] == 1;
        end

        // write recovery after the last word, and a read burst left whole
        if (wr_bank[b] || rd_bank[b]) begin
          pre_cnt[b]  <= wr_bank[b] ? 4'(7 + T_WR - 1) : 4'd7;
          pre_zero[b] <= 1'b0;
        end else if (!pre_zero[b]) begin
          pre_cnt[b]  <= pre_cnt[b] - 1'b1;
          pre_zero[b] <= pre_cnt[b] == 1;
        end
      end
    end

  // command register
  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      sd_cmd <= CMD_NOP;
      sd_ba  <= '0;
      sd_a   <= '0;
    end else begin
      sd_cmd <= next_cmd;
      sd_ba  <= next_ba;
      sd_a   <= next_a;
    end

  // write data
  logic       wr_go;
  assign wr_go = col_go && slot0.write;

  logic [3:0] wseq_left;
  logic       wseq_active;
  logic       wseq_next;

  assign wseq_next = wr_go || wseq_left != 0;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      wseq_left   <= '0;
      wseq_active <= 1'b0;
    end else begin
      wseq_active <= wseq_next;
      if (wr_go)                wseq_left <= 4'd7;
      else if (wseq_left != 0)  wseq_left <= wseq_left - 1'b1;
    end

  // buffer read address. a word reaches the pins three cycles after its
  // address is chosen, so the first two words of a burst are read before the
  // WRITE is chosen. while no burst streams, the address rests on word 0 of
  // the half that slot 0 will hold in the next cycle, and steps to word 1
  // when the flags of slot 0 will all be set in the next cycle. a WRITE may
  // go only in a cycle that reads word 1 after word 0 (slot0_data_ok), and
  // wr_go then steps on through words 2 to 7. a slot that moves up waits at
  // least one cycle on word 0
  logic [2:0] fetch_left;
  logic [1:0] fetch_buffer;
  logic       fetch_half;
  logic [5:0] fetch_first;
  logic       fetch_stream;
  logic [5:0] raddr_next;
  logic       slot0_write_next;
  logic       fetch_step;

  assign {fetch_buffer, fetch_half} = advance ? {slot1.buffer, slot1.half} : {slot0.buffer, slot0.half};
  assign fetch_first      = {fetch_buffer, fetch_half, 3'b000};
  assign fetch_stream     = wr_go || fetch_left != 0;
  assign slot0_write_next = advance ? slot1.write : slot0.write;
  assign fetch_step       = !advance && slot0.valid && slot0.write && slot0.prep == OPEN &&
                            stay0_rcd_ok && slot0_bus_ok_next && wbuf_raddr == fetch_first;

  always_comb
    if (fetch_stream)                    raddr_next = {wbuf_raddr[5:3], wbuf_raddr[2:0] + 3'd1};
    else if (fetch_step)                 raddr_next = fetch_first | 6'd1;
    else                                 raddr_next = fetch_first;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      wbuf_raddr    <= '0;
      fetch_left    <= '0;
      slot0_data_ok <= 1'b0;
    end else begin
      wbuf_raddr    <= raddr_next;
      fetch_left    <= wr_go ? 3'd5 : fetch_left - 3'(fetch_left != 0);
      slot0_data_ok <= !slot0_write_next || (!fetch_stream && fetch_step);
    end

  logic [31:0] wr_word;
  logic [3:0]  wr_enables;

  assign wr_word    = wbuf_rdata[31:0];
  assign wr_enables = wbuf_rdata[35:32];

  // the masks are gated behind their register by the flag that also drives
  // the output enable, so the choice of a WRITE reaches no register through
  // the mask logic. The pins see the same values as from a gated register.
  // the bytes stay masked while the controller is in reset, because a reset
  // without quiesce leaves the SDRAM to finish a cut burst from a released bus
  logic reset_mask;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) reset_mask <= 1'b1;
    else            reset_mask <= 1'b0;

  assign sd_dq_o  = wr_word;
  assign sd_dqm   = wseq_active ? ~wr_enables : {4{reset_mask}};
  assign sd_dq_oe = wseq_active;

  // acknowledge once the last word has left the i/o register
  logic [3:0] ack_wait;
  logic [1:0] ack_buffer;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      ack_wait   <= '0;
      ack_valid  <= 1'b0;
      ack_data   <= '0;
      ack_buffer <= '0;
      free_ptr   <= '0;
    end else begin
      ack_valid <= ack_wait == 4'd1;
      if (ack_wait == 4'd1) begin
        ack_data <= head_tag[ack_buffer];
        free_ptr <= free_ptr + 1'b1;
      end

      // the next block's second burst is at least 16 cycles away, so a
      // reload never meets the end of the count
      if (wr_go && slot0.half) begin
        ack_wait   <= 4'd9;
        ack_buffer <= slot0.buffer;
      end else if (ack_wait != 0) begin
        ack_wait <= ack_wait - 1'b1;
      end
    end

  // room in the write buffer, registered because it gates the queue read
  logic fill_done;
  assign fill_done = wbuf_we && fill_lane == 2'd3 && fill_beat == 2'd3;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) buf_room <= 1'b1;
    else            buf_room <= fill_ptr + 3'(fill_done) - free_ptr - 3'(ack_wait == 4'd1) != 3'd4;

  // read data return
  logic [RD_DELAY:0] rpipe_valid;
  logic [RD_DELAY:0] rpipe_port;
  logic [3:0]        rseq_left;
  logic              rseq_port;
  logic              rseq_live;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      rseq_left     <= '0;
      rseq_port     <= 1'b0;
      rseq_live     <= 1'b0;
      rpipe_valid   <= '0;
      rpipe_port    <= '0;
      rd_word_valid <= '0;
      rd_word       <= '0;
    end else begin
      if (col_go && !slot0.write) begin
        rseq_left <= 4'd8;
        rseq_port <= slot0.port;
        rseq_live <= slot0.live && core_up;
      end else if (rseq_left != 0) begin
        rseq_left <= rseq_left - 1'b1;
      end
      if (!core_up) rseq_live <= 1'b0;
      rpipe_valid <= {rpipe_valid[RD_DELAY-1:0], rseq_left != 0 && rseq_live && core_up};
      if (!core_up) rpipe_valid <= '0;
      rpipe_port  <= {rpipe_port[RD_DELAY-1:0], rseq_port};
      rd_word_valid <= {rpipe_valid[RD_DELAY] && rpipe_port[RD_DELAY],
                        rpipe_valid[RD_DELAY] && !rpipe_port[RD_DELAY]};
      rd_word       <= sd_dq_i;
    end

  // counters, with bytes kept as 64 times the blocks
  localparam int COUNTERS = 8;

  logic [47:0]         count [1:COUNTERS-1];
  logic [COUNTERS-1:1] count_inc, count_inc_q;
  logic                waiting_q;

  assign count_inc[1] = retire;
  assign count_inc[2] = drop_event;
  assign count_inc[3] = waiting_q && sd_cmd == CMD_NOP;
  assign count_inc[4] = wseq_active || rseq_left != 0;
  assign count_inc[5] = maint_ref;
  assign count_inc[6] = enter && incoming.prep == OPEN;
  assign count_inc[7] = enter && incoming.prep != OPEN;

  // events are registered once before the adders, off the command path, and
  // a stalled cycle is judged from the command register a cycle late
  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      waiting_q   <= 1'b0;
      count_inc_q <= '0;
      for (int i = 1; i < COUNTERS; i++) count[i] <= '0;
    end else begin
      waiting_q   <= run_q && slot0.valid;
      count_inc_q <= count_inc;
      for (int i = 1; i < COUNTERS; i++)
        if (count_inc_q[i]) count[i] <= count[i] + 1'b1;
    end

  // counter snapshot, reloaded whenever the crossing is free
  logic [48*(COUNTERS-1)-1:0] snapshot_mem, snapshot_core;
  logic                       snapshot_busy, snapshot_valid;
  logic [47:0]                held [COUNTERS];

  always_comb
    for (int i = 1; i < COUNTERS; i++) snapshot_mem[48 * (i - 1) +: 48] = count[i];

  fs_bus_sync #(.WIDTH(48 * (COUNTERS - 1))) u_snapshot (
    .src_clk (mem_clk),  .src_rst_n (mem_rst_n),  .src_load (1'b1), .src_busy (snapshot_busy),
    .src_data (snapshot_mem),
    .dst_clk (core_clk), .dst_rst_n (core_rst_n), .dst_valid (snapshot_valid), .dst_data (snapshot_core)
  );

  always_comb begin
    for (int i = 1; i < COUNTERS; i++) held[i] = snapshot_core[48 * (i - 1) +: 48];
    held[0] = {held[1][41:0], 6'd0};
  end

  logic [15:0] high_hold;
  logic [2:0]  status_core;
  logic [2:0]  status_mem;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) status_mem <= '0;
    else            status_mem <= {quiesce_q && !slot0.valid && !slot1.valid && ack_wait == 0 &&
                                   !wseq_active && rseq_left == 0,
                                   run_q, state == S_RUN || state == S_REF_PRE || state == S_REF};

  fs_sync #(.WIDTH(3)) u_status (.clk(core_clk), .rst_n(core_rst_n), .d(status_mem), .q(status_core));

  // register window
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      cfg_rdata <= '0;
      high_hold <= '0;
    end else begin
      cfg_rdata <= '0;
      if (cfg_rd) begin
        if (cfg_addr[9:8] == 2'b01 && cfg_addr[7:6] == 2'b00) begin
          if (!cfg_addr[2]) begin
            cfg_rdata <= held[cfg_addr[5:3]][31:0];
            high_hold <= held[cfg_addr[5:3]][47:32];
          end else begin
            cfg_rdata <= {16'd0, high_hold};
          end
        end else if (cfg_addr == 8'h00) begin
          cfg_rdata <= {29'd0, status_core};
        end else if (cfg_addr == 8'h01) begin
          cfg_rdata <= {4'(CL), 12'(REF_INTERVAL >> 4), 16'(INIT_WAIT >> 4)};
        end
      end
    end

  logic unused;
  assign unused = ^{cfg_wr, cfg_wdata, snapshot_busy, snapshot_valid};

endmodule
