module fs_mem_fabric #(
  parameter int REF_INTERVAL = 1875,
  parameter int INIT_WAIT    = 12500
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_por_n,
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         mem_por_n,
  input  logic         quiesce,

  // writes
  input  logic         wr_cmd_valid,
  output logic         wr_cmd_ready,
  input  logic [25:6]  wr_cmd_addr,
  input  logic [6:0]   wr_cmd_tag,
  input  logic [3:0]   wr_cmd_epoch,
  input  logic         wr_dat_valid,
  output logic         wr_dat_ready,
  input  logic [127:0] wr_dat,
  input  logic [15:0]  wr_dat_be,
  output logic         wr_ack_valid,
  output logic [6:0]   wr_ack_tag,
  output logic [3:0]   wr_ack_epoch,
  output logic         wr_ack_abort,
  output logic [1:0]   mem_epoch,

  // reads, port 0 consumer, port 1 host
  input  logic [1:0]   rd_cmd_valid,
  output logic [1:0]   rd_cmd_ready,
  input  logic [25:6]  rd_cmd_addr [2],
  output logic [1:0]   rd_dat_valid,
  output logic [127:0] rd_dat [2],

  // register windows, 0 fabric, 1 controller A, 2 controller B
  input  logic [2:0]   cfg_wr,
  input  logic [2:0]   cfg_rd,
  input  logic [9:2]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata [3],

  // to the i/o cells of each sdram, index 0 is A
  output logic [1:0][3:0]  sd_cmd,
  output logic [1:0][1:0]  sd_ba,
  output logic [1:0][11:0] sd_a,
  output logic [1:0][31:0] sd_dq_o,
  output logic [1:0]       sd_dq_oe,
  output logic [1:0][3:0]  sd_dqm,
  input  logic [1:0][31:0] sd_dq_i
);

  localparam int CREDITS = 2;

  // memory domain state seen from the core

  logic mem_up;
  logic mem_up_q;

  // asserted with mem_rst_n, so that no command is taken while the memory
  // side is in reset, and released two core cycles after it
  fs_reset_sync u_mem_up (.clk(core_clk), .arst_n(core_por_n & mem_rst_n), .rst_n(mem_up));

  always_ff @(posedge core_clk or negedge core_por_n)
    if (!core_por_n) begin
      mem_up_q  <= 1'b0;
      mem_epoch <= '0;
    end else begin
      mem_up_q <= mem_up;
      if (mem_up_q && !mem_up) mem_epoch <= mem_epoch + 1'b1;
    end

  // core-side state restarts with every memory reset as well as its own
  logic side_rst_n;
  assign side_rst_n = core_rst_n & mem_up;

  // write split

  logic [1:0]   dq_push, dq_room, cq_room;
  logic         wr_busy, wr_ctrl;
  logic [1:0]   wr_beat;
  logic         cmd_held, held_ctrl, discard;
  logic [29:0]  held_cmd;

  // injected stall, write commands held back for stall_hold of every
  // stall_hold + stall_open cycles. it stays off unless both are nonzero, so a
  // setting can never hold the writer forever
  logic [15:0] stall_hold, stall_open;
  logic [16:0] stall_count, stall_next;
  logic        stall_now;

  assign stall_next = stall_count == 17'(stall_hold) + 17'(stall_open) - 1'b1 ? '0 : stall_count + 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      stall_hold  <= '0;
      stall_open  <= '0;
      stall_count <= '0;
      stall_now   <= 1'b0;
    end else begin
      if (cfg_wr[0] && cfg_addr == 8'h02) {stall_open, stall_hold} <= cfg_wdata;
      if (stall_hold == '0 || stall_open == '0) begin
        stall_count <= '0;
        stall_now   <= 1'b0;
      end else begin
        stall_count <= stall_next;
        stall_now   <= stall_next < 17'(stall_hold);
      end
    end

  // a command waits in a register and is queued beside its first beat, so that the next
  // command is taken while the beats of a block go out and a block takes four core cycles
  assign wr_busy      = wr_beat != 2'd0;
  assign wr_cmd_ready = mem_up && !cmd_held && !stall_now;
  assign wr_dat_ready = mem_up && (wr_busy ? discard || dq_room[wr_ctrl] :
                                             cmd_held && dq_room[held_ctrl] && cq_room[held_ctrl]);

  always_comb begin
    dq_push = 2'b00;
    if (wr_dat_valid && wr_dat_ready && !(wr_busy && discard)) dq_push[wr_busy ? wr_ctrl : held_ctrl] = 1'b1;
  end

  // a memory reset empties both queues, so the rest of a block cut by it is taken from
  // the writer, which stays in step, and dropped, because those beats follow no command
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      cmd_held  <= 1'b0;
      held_ctrl <= 1'b0;
      held_cmd  <= '0;
      wr_ctrl   <= 1'b0;
      wr_beat   <= '0;
      discard   <= 1'b0;
    end else begin
      if (wr_cmd_valid && wr_cmd_ready) begin
        cmd_held  <= 1'b1;
        held_ctrl <= wr_cmd_addr[9] ^ wr_cmd_addr[12];
        held_cmd  <= {wr_cmd_epoch, wr_cmd_tag, wr_cmd_addr[25:10], wr_cmd_addr[8:6]};
      end
      if (wr_dat_valid && wr_dat_ready) begin
        wr_beat <= wr_beat + 1'b1;
        if (!wr_busy) begin
          cmd_held <= 1'b0;
          wr_ctrl  <= held_ctrl;
        end
        if (wr_beat == 2'd3) discard <= 1'b0;
      end
      if (mem_up_q && !mem_up && wr_busy) discard <= 1'b1;
    end

  // reads split, in order per port

  logic [1:0]  rq_push [2];
  logic [1:0]  rq_room [2];
  logic [1:0]  rd_ctrl;
  logic [1:0]  credit [2][2];
  logic [2:0]  order_count [2];
  logic [3:0]  order [2];
  logic [1:0]  order_head;
  logic [1:0]  block_done;
  logic [1:0]  ret_pop [2];
  logic [1:0]  ret_valid [2];
  logic [63:0] ret_pair [2][2];

  for (genvar p = 0; p < 2; p++) begin : g_read_side
    assign rd_ctrl[p]      = rd_cmd_addr[p][9] ^ rd_cmd_addr[p][12];
    assign rd_cmd_ready[p] = mem_up && order_count[p] != 3'd4 && credit[p][rd_ctrl[p]] != 0 &&
                             rq_room[p][rd_ctrl[p]];
    assign order_head[p]   = order[p][0];

    always_comb begin
      rq_push[p] = 2'b00;
      if (rd_cmd_valid[p] && rd_cmd_ready[p]) rq_push[p][rd_ctrl[p]] = 1'b1;
    end

    // words cross in pairs, and a pair is taken at most every other cycle, so
    // a beat still takes at least four cycles
    logic [2:0]  pair_count;
    logic        pair_wait;
    logic [63:0] gather;

    always_comb begin
      ret_pop[p] = 2'b00;
      if (order_count[p] != 0 && !pair_wait) ret_pop[p][order_head[p]] = ret_valid[p][order_head[p]];
    end

    assign block_done[p] = ret_pop[p] != 2'b00 && pair_count == 3'd7;

    always_ff @(posedge core_clk or negedge side_rst_n)
      if (!side_rst_n) begin
        order_count[p]  <= '0;
        order[p]        <= '0;
        credit[p][0]    <= 2'(CREDITS);
        credit[p][1]    <= 2'(CREDITS);
        pair_count      <= '0;
        pair_wait       <= 1'b0;
        gather          <= '0;
        rd_dat_valid[p] <= 1'b0;
        rd_dat[p]       <= '0;
      end else begin
        rd_dat_valid[p] <= 1'b0;
        pair_wait       <= ret_pop[p] != 2'b00;
        if (ret_pop[p] != 2'b00) begin
          pair_count <= pair_count + 1'b1;
          gather     <= ret_pair[p][order_head[p]];
          if (pair_count[0]) begin
            rd_dat_valid[p] <= 1'b1;
            rd_dat[p]       <= {ret_pair[p][order_head[p]], gather};
          end
        end

        case ({rd_cmd_valid[p] && rd_cmd_ready[p], block_done[p]})
          2'b10: begin
            order[p][order_count[p][1:0]] <= rd_ctrl[p];
            order_count[p] <= order_count[p] + 1'b1;
          end
          2'b01: begin
            order[p]       <= {1'b0, order[p][3:1]};
            order_count[p] <= order_count[p] - 1'b1;
          end
          2'b11: begin
            order[p]                             <= {1'b0, order[p][3:1]};
            order[p][order_count[p][1:0] - 1'b1] <= rd_ctrl[p];
          end
          default: ;
        endcase

        for (int c = 0; c < 2; c++)
          case ({rq_push[p][c], block_done[p] && order_head[p] == 1'(c)})
            2'b10:   credit[p][c] <= credit[p][c] - 1'b1;
            2'b01:   credit[p][c] <= credit[p][c] + 1'b1;
            default: ;
          endcase
      end
  end

  // acknowledgements, taken from the two controllers in turn

  logic [1:0]  ack_pop, ack_valid;
  logic [10:0] ack_data [2];
  logic        ack_turn;
  logic        ack_pick;

  assign ack_pick = ack_valid[1] && (!ack_valid[0] || ack_turn);

  always_comb begin
    ack_pop = 2'b00;
    if (mem_up && ack_valid != 2'b00) ack_pop[ack_pick] = 1'b1;
  end

  always_ff @(posedge core_clk or negedge side_rst_n)
    if (!side_rst_n) begin
      ack_turn     <= 1'b0;
      wr_ack_valid <= 1'b0;
      wr_ack_tag   <= '0;
      wr_ack_epoch <= '0;
    end else begin
      wr_ack_valid <= ack_pop != 2'b00;
      if (ack_pop != 2'b00) begin
        {wr_ack_epoch, wr_ack_tag} <= ack_data[ack_pick];
        ack_turn <= ~ack_pick;
      end
    end

  // every write in flight at a memory reset is either done or never
  // performed, and the writer learns of it from mem_epoch
  assign wr_ack_abort = 1'b0;

  // controllers

  // the memory side and each controller take their own copy of mem_rst_n,
  // because one tree reaching every register of both controllers misses
  // mem_clk. assertion stays asynchronous, and every copy releases at the
  // same edge since mem_rst_n itself is released at mem_clk
  logic mem_side_rst_n;
  fs_reset_sync u_mem_rst (.clk(mem_clk), .arst_n(mem_rst_n), .rst_n(mem_side_rst_n));

  logic quiesce_mem, core_up_mem;
  fs_sync u_quiesce (.clk(mem_clk), .rst_n(mem_side_rst_n), .d(quiesce), .q(quiesce_mem));
  fs_sync u_core_up (.clk(mem_clk), .rst_n(mem_side_rst_n), .d(core_rst_n), .q(core_up_mem));

  for (genvar c = 0; c < 2; c++) begin : g_ctrl
    logic         wq_valid, wq_ready;
    logic [144:0] wq_data;
    logic         cq_valid, cq_ready, dq_valid, dq_ready;
    logic [29:0]  cq_data;
    logic [143:0] dq_data;
    logic [2:0]   beats_left;
    logic [1:0]   rq_valid, rq_ready;
    logic [18:0]  rq_block [2];
    logic [1:0]   rd_word_valid;
    logic [31:0]  rd_word;
    logic         ack_push;
    logic [10:0]  ack_word;

    fs_async_fifo #(.WIDTH(30), .ADDR_W(3)) u_cq (
      .wr_clk (core_clk), .wr_rst_n (core_rst_n), .wr_valid (dq_push[c] && !wr_busy), .wr_ready (cq_room[c]),
      .wr_data (held_cmd),
      .rd_clk (mem_clk), .rd_rst_n (mem_side_rst_n), .rd_valid (cq_valid), .rd_ready (cq_ready),
      .rd_data (cq_data)
    );

    fs_async_fifo #(.WIDTH(144), .ADDR_W(4)) u_dq (
      .wr_clk (core_clk), .wr_rst_n (core_rst_n), .wr_valid (dq_push[c]), .wr_ready (dq_room[c]),
      .wr_data ({wr_dat_be, wr_dat}),
      .rd_clk (mem_clk), .rd_rst_n (mem_side_rst_n), .rd_valid (dq_valid), .rd_ready (dq_ready),
      .rd_data (dq_data)
    );

    // the controller sees a head, then four beats. A core reset empties both queues, and the
    // count is held at zero until well after it, before any new entry can cross
    assign wq_valid = beats_left == '0 ? cq_valid : dq_valid;
    // a head carries its command in the low 30 bits and the controller reads
    // nothing above them, so the upper bits pass the data queue unselected
    assign wq_data  = {beats_left == '0, dq_data[143:30], beats_left == '0 ? cq_data : dq_data[29:0]};
    assign cq_ready = beats_left == '0 && wq_ready;
    assign dq_ready = beats_left != '0 && wq_ready;

    always_ff @(posedge mem_clk or negedge mem_side_rst_n)
      if (!mem_side_rst_n)            beats_left <= '0;
      else if (!core_up_mem)          beats_left <= '0;
      else if (wq_valid && wq_ready) beats_left <= beats_left == '0 ? 3'd4 : beats_left - 1'b1;

    for (genvar p = 0; p < 2; p++) begin : g_port
      fs_async_fifo #(.WIDTH(19), .ADDR_W(2)) u_rq (
        .wr_clk (core_clk), .wr_rst_n (core_rst_n), .wr_valid (rq_push[p][c]), .wr_ready (rq_room[p][c]),
        .wr_data ({rd_cmd_addr[p][25:10], rd_cmd_addr[p][8:6]}),
        .rd_clk (mem_clk), .rd_rst_n (mem_side_rst_n), .rd_valid (rq_valid[p]), .rd_ready (rq_ready[p]),
        .rd_data (rq_block[p])
      );

      // words are paired before the crossing, because a 16-entry queue of 64
      // bits needs no multiplexer behind its distributed ram. A burst is eight
      // words, so a pair never spans two blocks. The pairing restarts while
      // the core side is in reset, which can cut a burst
      logic        pair_high;
      logic [31:0] pair_low;

      always_ff @(posedge mem_clk or negedge mem_side_rst_n)
        if (!mem_side_rst_n) begin
          pair_high <= 1'b0;
          pair_low  <= '0;
        end else if (!core_up_mem) begin
          pair_high <= 1'b0;
        end else if (rd_word_valid[p]) begin
          pair_high <= !pair_high;
          if (!pair_high) pair_low <= rd_word;
        end

      // room for CREDITS blocks, so a push never finds it full
      logic unused_room;
      fs_async_fifo #(.WIDTH(64), .ADDR_W(4)) u_ret (
        .wr_clk (mem_clk), .wr_rst_n (mem_side_rst_n),
        .wr_valid (rd_word_valid[p] && pair_high && core_up_mem), .wr_ready (unused_room),
        .wr_data ({rd_word, pair_low}),
        .rd_clk (core_clk), .rd_rst_n (core_rst_n), .rd_valid (ret_valid[p][c]), .rd_ready (ret_pop[p][c]),
        .rd_data (ret_pair[p][c])
      );
    end

    // acknowledgements arrive at most one per 16 memory cycles and leave at
    // least one per two core cycles, so this queue never fills
    logic unused_ack_room;
    fs_async_fifo #(.WIDTH(11), .ADDR_W(2)) u_ack (
      .wr_clk (mem_clk), .wr_rst_n (mem_side_rst_n), .wr_valid (ack_push), .wr_ready (unused_ack_room),
      .wr_data (ack_word),
      .rd_clk (core_clk), .rd_rst_n (core_rst_n), .rd_valid (ack_valid[c]), .rd_ready (ack_pop[c]),
      .rd_data (ack_data[c])
    );

    logic ctrl_rst_n;
    fs_reset_sync u_ctrl_rst (.clk(mem_clk), .arst_n(mem_rst_n), .rst_n(ctrl_rst_n));

    fs_sdram_ctrl #(.REF_INTERVAL(REF_INTERVAL), .INIT_WAIT(INIT_WAIT)) u_ctrl (
      .mem_clk, .mem_rst_n (ctrl_rst_n), .mem_por_n, .quiesce (quiesce_mem), .core_up (core_up_mem),
      .wq_valid, .wq_ready, .wq_data,
      .rq_valid, .rq_ready, .rq_block,
      .rd_word_valid, .rd_word,
      .ack_valid (ack_push), .ack_data (ack_word),
      .sd_cmd (sd_cmd[c]), .sd_ba (sd_ba[c]), .sd_a (sd_a[c]), .sd_dq_o (sd_dq_o[c]),
      .sd_dq_oe (sd_dq_oe[c]), .sd_dqm (sd_dqm[c]), .sd_dq_i (sd_dq_i[c]),
      .core_clk, .core_rst_n,
      .cfg_wr (cfg_wr[c + 1]), .cfg_rd (cfg_rd[c + 1]), .cfg_addr, .cfg_wdata,
      .cfg_rdata (cfg_rdata[c + 1])
    );

  end

  // fabric counters at core_clk, with bytes kept as 64 times the commands
  localparam int COUNTERS = 4;

  logic [47:0] count [1:COUNTERS-1];
  logic [47:0] value [COUNTERS];
  logic [7:0]  in_flight;
  logic [7:0]  reads_taken;
  logic [15:0] high_hold;
  logic        write_taken, ack_seen, stalled;

  assign write_taken = wr_cmd_valid && wr_cmd_ready;
  assign ack_seen    = wr_ack_valid;
  assign stalled     = (wr_cmd_valid && !wr_busy && !wr_cmd_ready) ||
                       (wr_dat_valid && wr_busy && !wr_dat_ready) ||
                       (rd_cmd_valid[0] && !rd_cmd_ready[0]) || (rd_cmd_valid[1] && !rd_cmd_ready[1]);
  assign reads_taken = 8'(rd_cmd_valid[0] && rd_cmd_ready[0]) + 8'(rd_cmd_valid[1] && rd_cmd_ready[1]);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      for (int i = 1; i < COUNTERS; i++) count[i] <= '0;
      in_flight <= '0;
    end else begin
      count[1] <= count[1] + 48'(reads_taken + 8'(write_taken));
      if (stalled) count[3] <= count[3] + 1'b1;
      if (mem_up_q && !mem_up) begin
        count[2]  <= count[2] + 48'(in_flight);
        in_flight <= '0;
      end else if (write_taken && !(ack_seen && in_flight != 0)) begin
        in_flight <= in_flight + 1'b1;
      end else if (!write_taken && ack_seen && in_flight != 0) begin
        in_flight <= in_flight - 1'b1;
      end
    end

  always_comb begin
    value[0] = {count[1][41:0], 6'd0};
    for (int i = 1; i < COUNTERS; i++) value[i] = count[i];
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      cfg_rdata[0] <= '0;
      high_hold    <= '0;
    end else begin
      cfg_rdata[0] <= '0;
      if (cfg_rd[0]) begin
        if (cfg_addr[9:8] == 2'b01 && cfg_addr[7:5] == 3'b000) begin
          if (!cfg_addr[2]) begin
            cfg_rdata[0] <= value[cfg_addr[4:3]][31:0];
            high_hold    <= value[cfg_addr[4:3]][47:32];
          end else begin
            cfg_rdata[0] <= {16'd0, high_hold};
          end
        end else if (cfg_addr == 8'h00) begin
          cfg_rdata[0] <= {29'd0, mem_epoch, mem_up};
        end else if (cfg_addr == 8'h02) begin
          cfg_rdata[0] <= {stall_open, stall_hold};
        end
      end
    end

  logic unused;
  assign unused = ^{wr_cmd_addr[9], rd_cmd_addr[0][9], rd_cmd_addr[1][9]};

endmodule
