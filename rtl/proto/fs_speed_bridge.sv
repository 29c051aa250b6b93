module fs_speed_bridge #(
  parameter int WORDS  = 3072,
  parameter int FRAMES = 256
) (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_ptr_rst_n,
  input  logic        wr_stop,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic [10:0] frame_bytes,
  input  logic        frame_fcs_bad,
  input  logic        frame_er,
  input  logic        frame_runt,
  input  logic        frame_oversize,
  input  logic        frame_aborted,
  output logic        drop_valid,
  output logic [2:0]  drop_reason,
  output logic        committed,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  output logic        rx_first,
  output logic        rx_last,
  output logic [1:0]  rx_count
);

  localparam int ADDR_W = $clog2(WORDS);
  localparam int FQ_W   = $clog2(FRAMES);

  // The data pointers run over 2 x WORDS values, which is not a power of two.
  // They cross as the reflected Gray code of value + OFFSET, because the codes
  // of OFFSET and 2^PTR_W - 1 - OFFSET differ in one bit, so the wrap changes
  // one bit like every other step.
  localparam int PTR_W  = ADDR_W + 1;
  localparam int OFFSET = ((1 << PTR_W) - 2 * WORDS) / 2;
  localparam logic [PTR_W-1:0] CODE_FIRST = PTR_W'(OFFSET);
  localparam logic [PTR_W-1:0] CODE_LAST  = PTR_W'(OFFSET + 2 * WORDS - 1);
  localparam logic [PTR_W-1:0] GRAY_FIRST = CODE_FIRST ^ (CODE_FIRST >> 1);

  localparam logic [2:0] DROP_FCS      = 3'd0;
  localparam logic [2:0] DROP_ER       = 3'd1;
  localparam logic [2:0] DROP_RUNT     = 3'd2;
  localparam logic [2:0] DROP_OVERSIZE = 3'd3;
  localparam logic [2:0] DROP_OVERFLOW = 3'd4;
  localparam logic [2:0] DROP_RESET    = 3'd5;

  // Bits below high down to low turn from gray to binary, and bit high must be binary
  // already. Each bit is its own parity of the bits above it, because the usual chain
  // b[i] = b[i+1] ^ g[i] is mapped as one lut per bit in series.
  function automatic logic [PTR_W-1:0] gray_to_bin(logic [PTR_W-1:0] g, int high, int low);
    logic [PTR_W-1:0] b, above;
    b = g;
    for (int i = low; i < high; i++) begin
      above = ((PTR_W'(1) << high) - 1'b1) & ~((PTR_W'(1) << i) - 1'b1);
      b[i]  = g[high] ^ ^(g & above);
    end
    return b;
  endfunction

  // storage
  logic              data_we;
  logic [ADDR_W-1:0] data_waddr;
  logic [31:0]       data_wdata;
  logic              data_re;
  logic [ADDR_W-1:0] data_raddr;
  logic [31:0]       data_rdata;

  fs_sram_dp #(.WIDTH(32), .DEPTH(WORDS)) u_data (
    .wr_clk(wr_clk), .wr_en(data_we), .wr_addr(data_waddr), .wr_data(data_wdata),
    .rd_clk(rd_clk), .rd_en(data_re), .rd_addr(data_raddr), .rd_data(data_rdata)
  );

  logic            queue_we;
  logic [FQ_W-1:0] queue_waddr;
  logic [10:0]     queue_wdata;
  logic            queue_re;
  logic [FQ_W-1:0] queue_raddr;
  logic [10:0]     queue_rdata;

  fs_sram_dp #(.WIDTH(11), .DEPTH(FRAMES)) u_queue (
    .wr_clk(wr_clk), .wr_en(queue_we), .wr_addr(queue_waddr), .wr_data(queue_wdata),
    .rd_clk(rd_clk), .rd_en(queue_re), .rd_addr(queue_raddr), .rd_data(queue_rdata)
  );

  // crossings
  logic [PTR_W-1:0] rd_code_gray, rd_code_gray_at_wr;
  logic [FQ_W:0]    queue_wgray, queue_wgray_at_rd;
  logic [FQ_W:0]    queue_rgray, queue_rgray_at_wr;
  logic             wr_ptr_at_rd_n, rd_side_n;

  fs_sync #(.WIDTH(PTR_W), .RESET_VALUE(GRAY_FIRST)) u_rd_ptr (
    .clk(wr_clk), .rst_n(wr_ptr_rst_n), .d(rd_code_gray), .q(rd_code_gray_at_wr)
  );
  fs_sync #(.WIDTH(FQ_W + 1)) u_queue_rptr (
    .clk(wr_clk), .rst_n(wr_ptr_rst_n), .d(queue_rgray), .q(queue_rgray_at_wr)
  );
  fs_sync #(.WIDTH(FQ_W + 1)) u_queue_wptr (
    .clk(rd_clk), .rst_n(rd_side_n), .d(queue_wgray), .q(queue_wgray_at_rd)
  );

  // the read side stays in reset until the write pointers have been cleared
  fs_sync u_wr_ptr_rst (.clk(rd_clk), .rst_n(rd_rst_n), .d(wr_ptr_rst_n), .q(wr_ptr_at_rd_n));
  assign rd_side_n = rd_rst_n & wr_ptr_at_rd_n;

  // read pointer seen at the write side
  logic [PTR_W-1:0]  rd_code_part, rd_code_bin, rd_index;
  logic [ADDR_W-1:0] rd_addr_at_wr;
  logic              rd_lap_at_wr;

  // The code is turned back into binary over two stages, upper half first, to keep
  // the long route from the synchronizer apart from the xor chain.
  localparam int SPLIT = PTR_W / 2;

  always_ff @(posedge wr_clk or negedge wr_ptr_rst_n)
    if (!wr_ptr_rst_n) begin
      rd_code_part  <= {CODE_FIRST[PTR_W-1:SPLIT], GRAY_FIRST[SPLIT-1:0]};
      rd_code_bin   <= CODE_FIRST;
      rd_index      <= '0;
      rd_addr_at_wr <= '0;
      rd_lap_at_wr  <= 1'b0;
    end else begin
      rd_code_part <= gray_to_bin(rd_code_gray_at_wr, PTR_W - 1, SPLIT);
      rd_code_bin  <= gray_to_bin(rd_code_part, SPLIT, 0);
      rd_index     <= rd_code_bin - CODE_FIRST;
      if (rd_index >= PTR_W'(WORDS)) begin
        rd_addr_at_wr <= ADDR_W'(rd_index - PTR_W'(WORDS));
        rd_lap_at_wr  <= 1'b1;
      end else begin
        rd_addr_at_wr <= ADDR_W'(rd_index);
        rd_lap_at_wr  <= 1'b0;
      end
    end

  // committed pointers, cleared only with the read side
  logic [ADDR_W-1:0] commit_addr;
  logic              commit_lap;
  logic [FQ_W:0]     queue_wbin;

  // frame being written
  logic [ADDR_W-1:0] commit_next_addr;
  logic              commit_next_lap;
  logic [ADDR_W-1:0] wr_addr;
  logic              wr_lap;
  logic [1:0]        lane;
  logic [23:0]       partial;
  logic              overflow;
  logic              data_full, queue_full, commit;

  assign commit = !(frame_aborted || frame_er || frame_runt || frame_oversize ||
                   overflow || queue_full || frame_fcs_bad);

  // Both full flags are registered to keep the pointer compares out of the write enables.
  // The write address moves only at a frame start or a word write, at least four cycles
  // before the next word write, and a frame that can commit lasts at least 64 cycles,
  // so each flag sees a settled write pointer. A read pointer one cycle older only
  // makes the answer more cautious.
  always_ff @(posedge wr_clk or negedge wr_ptr_rst_n)
    if (!wr_ptr_rst_n) data_full <= 1'b0;
    else data_full <= wr_addr == rd_addr_at_wr && wr_lap != rd_lap_at_wr;

  always_ff @(posedge wr_clk or negedge wr_ptr_rst_n)
    if (!wr_ptr_rst_n) queue_full <= 1'b0;
    else queue_full <= queue_wgray == {~queue_rgray_at_wr[FQ_W:FQ_W-1], queue_rgray_at_wr[FQ_W-2:0]};

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_addr     <= '0;
      wr_lap      <= 1'b0;
      lane        <= '0;
      partial     <= '0;
      overflow    <= 1'b0;
      data_we     <= 1'b0;
      data_waddr  <= '0;
      data_wdata  <= '0;
      queue_we    <= 1'b0;
      queue_waddr <= '0;
      queue_wdata <= '0;
      drop_valid  <= 1'b0;
      drop_reason <= '0;
      commit_next_addr <= '0;
      commit_next_lap  <= 1'b0;
    end else begin
      data_we    <= 1'b0;
      queue_we   <= 1'b0;
      drop_valid <= 1'b0;

      // pack bytes
      if (frame_start) begin
        wr_addr  <= commit_addr;
        wr_lap   <= commit_lap;
        lane     <= '0;
        overflow <= 1'b0;
      end else if (byte_valid) begin
        partial <= {byte_data, partial[23:8]};
        lane    <= lane + 1'b1;
        if (lane == 2'd3) begin
          if (data_full || overflow || wr_stop) begin
            overflow <= 1'b1;
          end else begin
            data_we    <= 1'b1;
            data_waddr <= wr_addr;
            data_wdata <= {byte_data, partial};
            wr_addr    <= wr_addr == ADDR_W'(WORDS - 1) ? '0 : wr_addr + 1'b1;
            wr_lap     <= wr_addr == ADDR_W'(WORDS - 1) ? ~wr_lap : wr_lap;
          end
        end
      end

      // commit or drop. The last frame byte is always in a written word
      // because the fcs follows it. When the fcs fills the last written word,
      // that word is left out of the commit, otherwise every written word is kept.
      if (frame_end) begin
        if (commit) begin
          queue_we    <= 1'b1;
          queue_waddr <= queue_wbin[FQ_W-1:0];
          queue_wdata <= frame_bytes - 11'd4;
          if (lane != 2'd0) begin
            commit_next_addr <= wr_addr;
            commit_next_lap  <= wr_lap;
          end else begin
            commit_next_addr <= wr_addr == '0 ? ADDR_W'(WORDS - 1) : wr_addr - 1'b1;
            commit_next_lap  <= wr_addr == '0 ? ~wr_lap : wr_lap;
          end
        end else begin
          drop_valid  <= 1'b1;
          drop_reason <= frame_aborted                ? DROP_RESET    :
                         frame_er                     ? DROP_ER       :
                         frame_runt                   ? DROP_RUNT     :
                         frame_oversize               ? DROP_OVERSIZE :
                         (overflow || queue_full)     ? DROP_OVERFLOW :
                                                        DROP_FCS;
        end
      end
    end

  // The committed pointer moves with the queue entry's write, so that a
  // stopped clock and the port reset that follows it either keep the whole
  // frame or leave both untouched.
  always_ff @(posedge wr_clk or negedge wr_ptr_rst_n)
    if (!wr_ptr_rst_n) begin
      commit_addr <= '0;
      commit_lap  <= 1'b0;
      queue_wbin  <= '0;
      queue_wgray <= '0;
    end else if (queue_we) begin
      commit_addr <= commit_next_addr;
      commit_lap  <= commit_next_lap;
      queue_wbin  <= queue_wbin + 1'b1;
      queue_wgray <= (queue_wbin + 1'b1) ^ ((queue_wbin + 1'b1) >> 1);
    end

  assign committed = queue_we;

  // read side
  typedef enum logic [1:0] {HEADER, LENGTH, WORDS_OUT} rd_state_e;

  rd_state_e         rd_state;
  logic [FQ_W:0]     queue_rbin;
  logic [ADDR_W-1:0] rd_addr;
  logic              rd_lap;
  logic [PTR_W-1:0]  rd_code, rd_code_next;
  logic [8:0]        words_left;
  logic [1:0]        last_count;
  logic              first_pending;
  logic              queue_empty;

  assign queue_empty  = queue_rgray == queue_wgray_at_rd;
  assign rd_code_next = rd_code == CODE_LAST ? CODE_FIRST : rd_code + 1'b1;

  // read issue, with three words of output buffer
  logic       issue, issued, issued_first, issued_last;
  logic [1:0] issued_count;
  logic [1:0] out_count;

  assign issue = rd_state == WORDS_OUT && words_left != '0 &&
                 (out_count + {1'b0, issued}) < 3'd3;

  always_ff @(posedge rd_clk or negedge rd_side_n)
    if (!rd_side_n) begin
      rd_state      <= HEADER;
      queue_rbin    <= '0;
      queue_rgray   <= '0;
      rd_addr       <= '0;
      rd_lap        <= 1'b0;
      rd_code       <= CODE_FIRST;
      rd_code_gray  <= GRAY_FIRST;
      words_left    <= '0;
      last_count    <= '0;
      first_pending <= 1'b0;
      issued        <= 1'b0;
      issued_first  <= 1'b0;
      issued_last   <= 1'b0;
      issued_count  <= '0;
    end else begin
      issued <= issue;

      unique case (rd_state)
        HEADER:
          if (!queue_empty) begin
            rd_state    <= LENGTH;
            queue_rbin  <= queue_rbin + 1'b1;
            queue_rgray <= (queue_rbin + 1'b1) ^ ((queue_rbin + 1'b1) >> 1);
          end

        LENGTH: begin
          rd_state      <= WORDS_OUT;
          words_left    <= 9'((queue_rdata + 11'd3) >> 2);
          last_count    <= 2'(queue_rdata - 11'd1);
          first_pending <= 1'b1;
        end

        WORDS_OUT:
          if (issue) begin
            words_left    <= words_left - 1'b1;
            first_pending <= 1'b0;
            issued_first  <= first_pending;
            issued_last   <= words_left == 9'd1;
            issued_count  <= words_left == 9'd1 ? last_count : 2'd3;
            rd_addr       <= rd_addr == ADDR_W'(WORDS - 1) ? '0 : rd_addr + 1'b1;
            rd_lap        <= rd_addr == ADDR_W'(WORDS - 1) ? ~rd_lap : rd_lap;
            rd_code       <= rd_code_next;
            rd_code_gray  <= rd_code_next ^ (rd_code_next >> 1);
            if (words_left == 9'd1) rd_state <= HEADER;
          end

        default: rd_state <= HEADER;
      endcase
    end

  assign queue_re    = rd_state == HEADER && !queue_empty;
  assign queue_raddr = queue_rbin[FQ_W-1:0];
  assign data_re     = issue;
  assign data_raddr  = rd_addr;

  // output buffer of {data, first, last, count}
  logic [35:0] out_buf [3];
  logic [31:0] arriving;
  logic [1:0]  out_head, out_tail;
  logic        push, pop;

  always_comb begin
    arriving = data_rdata;
    if (issued_last)
      for (int lane_index = 1; lane_index < 4; lane_index++)
        if (lane_index > issued_count) arriving[8*lane_index +: 8] = 8'h00;
  end

  assign push = issued;
  assign pop  = rx_valid && rx_ready;

  always_ff @(posedge rd_clk or negedge rd_side_n)
    if (!rd_side_n) begin
      out_head  <= '0;
      out_tail  <= '0;
      out_count <= '0;
    end else begin
      if (push) out_tail <= out_tail == 2'd2 ? 2'd0 : out_tail + 1'b1;
      if (pop)  out_head <= out_head == 2'd2 ? 2'd0 : out_head + 1'b1;
      out_count <= out_count + {1'b0, push} - {1'b0, pop};
    end

  always_ff @(posedge rd_clk)
    if (push) out_buf[out_tail] <= {arriving, issued_first, issued_last, issued_count};

  assign rx_valid = out_count != '0;
  assign {rx_data, rx_first, rx_last, rx_count} = out_buf[out_head];

endmodule
