module fs_dma_chunks
  import fs_pkg::*;
#(
  parameter int CHUNKS = 128,
  parameter int PTR_W  = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        core_epoch,
  input  logic [1:0]        mem_epoch,
  input  logic [19:0]       entry_time,

  // allocation, in order
  input  logic              alloc,
  output logic [PTR_W-1:0]  tail,
  output logic [PTR_W-1:0]  head,
  output logic              space,
  output logic [PTR_W-1:0]  unsent,

  // beats into the buffer, a chunk's last beat commits it
  input  logic              beat_valid,
  input  logic [6:0]        beat_chunk,
  input  logic [1:0]        beat_index,
  input  logic [127:0]      beat_data,
  input  logic [15:0]       beat_meta,

  // retirement, in order, once acknowledged
  output logic              retire_valid,
  output logic              retire_entry,
  input  logic              retire_ready,
  input  logic [6:0]        probe_chunk,
  output logic              probe_acked,

  // fabric write port
  output logic              wr_cmd_valid,
  input  logic              wr_cmd_ready,
  output logic [25:6]       wr_cmd_addr,
  output logic [6:0]        wr_cmd_tag,
  output logic [3:0]        wr_cmd_epoch,
  output logic              wr_dat_valid,
  input  logic              wr_dat_ready,
  output logic [127:0]      wr_dat,
  output logic [15:0]       wr_dat_be,
  input  logic              wr_ack_valid,
  input  logic [6:0]        wr_ack_tag,
  input  logic [3:0]        wr_ack_epoch,
  input  logic              wr_ack_abort,

  // statistics
  output logic              rewrite,
  output logic              stale,
  output logic              stall,
  output logic [4:0]        bytes_sent
);

  localparam int ID_W = $clog2(CHUNKS);

  localparam logic [1:0] KIND_ENTRY = 2'd1;

  logic [PTR_W-1:0]  committed, sent;
  logic              entry_kind [CHUNKS];

  // A chunk is acknowledged when its buffer holds the lap bit of the chunk's own
  // pointer, so retiring needs no write. The lap bits are set apart from the lap of
  // the first chunks after reset, ahead of allocation.
  logic              ack_lap [CHUNKS];
  logic              lap_ready;
  logic [ID_W-1:0]   lap_init;

  function automatic logic lap_of(logic [ID_W-1:0] chunk, logic [PTR_W-1:0] oldest);
    return oldest[ID_W] ^ (chunk < oldest[ID_W-1:0]);
  endfunction

  assign space  = PTR_W'(tail - head) < PTR_W'(CHUNKS) && (lap_ready || lap_init > tail[ID_W-1:0]);
  assign unsent = PTR_W'(tail - sent);

  // chunk store, 128 data bits and 16 bits of metadata per beat
  logic              store_rd_en;
  logic [ID_W+1:0]   store_rd_addr;
  logic [143:0]      store_rd_data;

  fs_sram_dp #(.WIDTH(144), .DEPTH(CHUNKS * 4)) u_store (
    .wr_clk (clk),
    .wr_en  (beat_valid),
    .wr_addr({beat_chunk[ID_W-1:0], beat_index}),
    .wr_data({beat_meta, beat_data}),
    .rd_clk (clk),
    .rd_en  (store_rd_en),
    .rd_addr(store_rd_addr),
    .rd_data(store_rd_data)
  );

  // commit and allocation pointers
  logic commit;
  assign commit = beat_valid && beat_index == 2'd3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tail      <= '0;
      committed <= '0;
    end else begin
      if (alloc)  tail      <= tail + 1'b1;
      if (commit) committed <= committed + 1'b1;
    end

  // sender: a replay after a new memory epoch first, then committed chunks in order
  logic             replaying;
  logic [PTR_W-1:0] replay, replay_end;
  logic             reading;
  logic [1:0]       read_beat;
  logic [ID_W-1:0]  read_chunk;
  logic             pick, pick_replay, skip;
  logic [ID_W-1:0]  pick_chunk;
  logic [3:0]       credit;
  logic             cmd_room;

  logic             back_valid;
  logic [1:0]       back_beat;
  logic [ID_W-1:0]  back_chunk;
  logic [1:0]       read_epoch;
  logic [1:0]       seen_epoch;

  // chunks retire during the replay, so the replay never looks behind the oldest chunk
  logic [PTR_W-1:0] replay_at, replay_behind, replay_left;

  always_comb begin
    replay_behind = replay - head;
    replay_at     = replay_behind[PTR_W-1] ? head : replay;
    replay_left   = replay_end - replay_at;
    pick_replay   = replaying && replay_left != '0 && !replay_left[PTR_W-1];
    skip          = pick_replay && ack_lap[replay_at[ID_W-1:0]] == lap_of(replay_at[ID_W-1:0], head);
    pick_chunk    = pick_replay ? replay_at[ID_W-1:0] : sent[ID_W-1:0];
    pick          = (!reading || read_beat == 2'd3) && credit >= 4'd4 && cmd_room && !skip &&
                    (pick_replay || (!replaying && sent != committed));
    store_rd_en   = pick || (reading && read_beat != 2'd3);
    store_rd_addr = pick ? {pick_chunk, 2'd0} : {read_chunk, read_beat + 2'd1};
  end

  logic start;
  assign start = pick;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sent       <= '0;
      reading    <= 1'b0;
      read_beat  <= '0;
      read_chunk <= '0;
      back_valid <= 1'b0;
      back_beat  <= '0;
      back_chunk <= '0;
      read_epoch <= '0;
      rewrite    <= 1'b0;
    end else begin
      rewrite <= start && pick_replay;
      if (start) begin
        reading    <= 1'b1;
        read_beat  <= '0;
        read_chunk <= pick_chunk;
        read_epoch <= seen_epoch;
        if (!pick_replay) sent <= sent + 1'b1;
      end else if (reading) begin
        read_beat <= read_beat + 1'b1;
        if (read_beat == 2'd3) reading <= 1'b0;
      end
      back_valid <= store_rd_en;
      back_beat  <= start ? 2'd0 : read_beat + 2'd1;
      back_chunk <= start ? pick_chunk : read_chunk;
    end

  // beats back from the store: byte enables, entry time, and the command after beat 2
  logic [1:0]   kind;
  logic [5:0]   first_byte, last_byte;
  logic [15:0]  address_low;
  logic [1:0]   back_kind;
  logic [5:0]   back_first, back_last;
  logic [15:0]  back_be;
  logic [127:0] back_data;
  logic [15:0]  back_meta;

  assign back_meta = store_rd_data[143:128];

  always_comb begin
    back_kind  = back_beat == 2'd0 ? back_meta[15:14] : kind;
    back_first = back_beat == 2'd0 ? back_meta[13:8]  : first_byte;
    back_last  = back_beat == 2'd0 ? back_meta[7:2]   : last_byte;
    for (int b = 0; b < 16; b++)
      back_be[b] = {back_beat, 4'(b)} >= back_first && {back_beat, 4'(b)} <= back_last;
    back_data = store_rd_data[127:0];
    if (back_kind == KIND_ENTRY) back_data[126:107] = entry_time;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      kind        <= '0;
      first_byte  <= '0;
      last_byte   <= '0;
      address_low <= '0;
    end else if (back_valid) begin
      if (back_beat == 2'd0) begin
        kind       <= back_meta[15:14];
        first_byte <= back_meta[13:8];
        last_byte  <= back_meta[7:2];
      end
      if (back_beat == 2'd1) address_low <= back_meta;
    end

  // command and data queues
  logic        cmd_push, cmd_pop;
  logic [28:0] cmd_in, cmd_q [2];
  logic [1:0]  cmd_count;
  logic        cmd_head;

  assign cmd_push = back_valid && back_beat == 2'd2;
  assign cmd_in   = {read_epoch, back_chunk, back_meta[3:0], address_low};
  assign cmd_room = cmd_count != 2'd2;
  assign cmd_pop  = wr_cmd_valid && wr_cmd_ready;

  assign wr_cmd_valid = cmd_count != 2'd0;
  assign wr_cmd_addr  = cmd_q[cmd_head][19:0];
  assign wr_cmd_tag   = cmd_q[cmd_head][26:20];
  assign wr_cmd_epoch = {core_epoch, cmd_q[cmd_head][28:27]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cmd_count <= '0;
      cmd_head  <= 1'b0;
      cmd_q[0]  <= '0;
      cmd_q[1]  <= '0;
    end else begin
      if (cmd_push) cmd_q[cmd_head ^ cmd_count[0]] <= cmd_in;
      if (cmd_pop)  cmd_head <= ~cmd_head;
      cmd_count <= cmd_count + 2'(cmd_push) - 2'(cmd_pop);
    end

  localparam int DATA_DEPTH = 8;

  logic [143:0] data_q [DATA_DEPTH];
  logic [2:0]   data_head, data_tail;
  logic [3:0]   data_count;
  logic         data_pop;

  assign data_pop     = wr_dat_valid && wr_dat_ready;
  assign wr_dat_valid = data_count != '0;
  assign wr_dat       = data_q[data_head][127:0];
  assign wr_dat_be    = data_q[data_head][143:128];

  always_ff @(posedge clk)
    if (back_valid) data_q[data_tail] <= {back_be, back_data};

  // credit counts free data entries less the beats already read for them
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_head  <= '0;
      data_tail  <= '0;
      data_count <= '0;
      credit     <= 4'(DATA_DEPTH);
    end else begin
      if (back_valid) data_tail <= data_tail + 1'b1;
      if (data_pop) data_head <= data_head + 1'b1;
      data_count <= data_count + 4'(back_valid) - 4'(data_pop);
      credit <= credit - (start ? 4'd4 : 4'd0) + 4'(data_pop);
    end

  always_comb begin
    bytes_sent = '0;
    for (int b = 0; b < 16; b++) bytes_sent += 5'(data_pop && wr_dat_be[b]);
  end

  assign stall = (wr_cmd_valid && !wr_cmd_ready) || (wr_dat_valid && !wr_dat_ready);

  // acknowledgements and epochs
  logic ack_current;

  // the epoch of every issue is the one registered here, so a chunk picked in the cycle of a
  // change still counts as sent in the old epoch and is written once more in the new one
  assign ack_current = wr_ack_valid && wr_ack_epoch == {core_epoch, seen_epoch};
  assign stale       = wr_ack_valid && !ack_current;

  // an aborted write is not acknowledged, the replay of its new epoch writes it again
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seen_epoch <= '0;
      replaying  <= 1'b0;
      replay     <= '0;
      replay_end <= '0;
      head       <= '0;
    end else begin
      if (pick_replay && (start || skip)) replay <= replay_at + 1'b1;
      if (replaying && !pick_replay) replaying <= 1'b0;

      // a new memory epoch writes every chunk sent and not acknowledged again
      seen_epoch <= mem_epoch;
      if (seen_epoch != mem_epoch) begin
        replaying  <= 1'b1;
        replay     <= head;
        replay_end <= start && !pick_replay ? sent + 1'b1 : sent;
      end

      if (retire_valid && retire_ready) head <= head + 1'b1;
    end

  logic ack_take;
  assign ack_take = ack_current && !wr_ack_abort;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lap_ready <= 1'b0;
      lap_init  <= '0;
    end else if (!lap_ready && !ack_take) begin
      lap_init <= lap_init + 1'b1;
      if (lap_init == ID_W'(CHUNKS - 1)) lap_ready <= 1'b1;
    end

  always_ff @(posedge clk)
    if (ack_take)        ack_lap[wr_ack_tag[ID_W-1:0]] <= lap_of(wr_ack_tag[ID_W-1:0], head);
    else if (!lap_ready) ack_lap[lap_init] <= 1'b1;

  // beat 3 repeats the kind in its metadata
  always_ff @(posedge clk)
    if (commit) entry_kind[beat_chunk[ID_W-1:0]] <= beat_meta[15:14] == KIND_ENTRY;

  // the kind is read only with a chunk to retire, because entry_kind holds no
  // reset and the slot at head is unwritten until its chunk commits
  assign retire_valid = head != tail && ack_lap[head[ID_W-1:0]] == head[ID_W];
  assign retire_entry = retire_valid && entry_kind[head[ID_W-1:0]];
  assign probe_acked  = ack_lap[probe_chunk[ID_W-1:0]] == lap_of(probe_chunk[ID_W-1:0], head);

endmodule
