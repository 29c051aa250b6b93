module fs_usb_bridge (
  input  logic       usb_clk,
  input  logic       usb_rst_n,
  input  logic       usb_quiesce,
  inout  wire  [7:0] usb_d,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       host_valid,
  input  logic       host_ready,
  output logic [7:0] host_data,
  input  logic       reply_valid,
  output logic       reply_ready,
  input  logic [7:0] reply_data
);

  typedef enum logic [1:0] {IDLE, TURN, READ, WRITE} state_e;

  state_e     state, state_next;
  logic [7:0] pad_in;
  logic       in_valid, in_ready;
  logic       out_valid, out_ready;
  logic [7:0] out_data;
  logic [7:0] offered, byte_next;
  logic       read_wanted, accepted;
  logic       rd_n_next, wr_n_next, oe_n_next, drive_next;

  // pin registers, all in the pio. Logic never reads an output register,
  // because a register with a fabric load stays out of the pio
  (* syn_useioff = 1 *) logic [7:0] d_in_q;
  (* syn_useioff = 1 *) logic       rxf_n_q, txe_n_q;
  (* syn_useioff = 1 *) logic [7:0] d_out_q;
  (* syn_useioff = 1 *) logic       rd_n_q, wr_n_q, oe_n_q;

  // inputs are sampled on the falling edge, because the chip's outputs
  // change soon after its rising edge and usb_clk reaches these registers
  // later through the global network, which leaves a rising-edge capture
  // no hold margin. The sample holds the status that the chip acts on at
  // the next rising edge. The clear matches the output registers', since
  // the pio has one for both
  always_ff @(negedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      d_in_q  <= '0;
      rxf_n_q <= 1'b1;
      txe_n_q <= 1'b1;
    end else begin
      d_in_q  <= pad_in;
      rxf_n_q <= usb_rxf_n;
      txe_n_q <= usb_txe_n;
    end

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      d_out_q <= '0;
      rd_n_q  <= 1'b1;
      wr_n_q  <= 1'b1;
      oe_n_q  <= 1'b1;
    end else begin
      d_out_q <= byte_next;
      rd_n_q  <= rd_n_next;
      wr_n_q  <= wr_n_next;
      oe_n_q  <= oe_n_next;
    end

  assign usb_rd_n   = rd_n_q;
  assign usb_wr_n   = wr_n_q;
  assign usb_oe_n   = oe_n_q;
  assign usb_siwu_n = 1'b1;

  // data pads, one release register per pad. keep stops synthesis from
  // merging the eight copies, which would pull them out of the pio
  for (genvar i = 0; i < 8; i++) begin : g_pad
    (* syn_useioff = 1, keep *) logic release_q;

    (* keep *) always_ff @(posedge usb_clk or negedge usb_rst_n)
      if (!usb_rst_n) release_q <= 1'b1;
      else            release_q <= !drive_next;

    BB u_pad (.I(d_out_q[i]), .T(release_q), .O(pad_in[i]), .B(usb_d[i]));
  end

  // byte queues to and from core_clk
  fs_async_fifo #(.WIDTH(8), .ADDR_W(4)) u_in (
    .wr_clk(usb_clk), .wr_rst_n(usb_rst_n), .wr_valid(in_valid), .wr_ready(in_ready), .wr_data(d_in_q),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_valid(host_valid), .rd_ready(host_ready), .rd_data(host_data)
  );

  fs_async_fifo #(.WIDTH(8), .ADDR_W(4)) u_out (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_valid(reply_valid), .wr_ready(reply_ready), .wr_data(reply_data),
    .rd_clk(usb_clk), .rd_rst_n(usb_rst_n), .rd_valid(out_valid), .rd_ready(out_ready), .rd_data(out_data)
  );

  assign read_wanted = !rxf_n_q && in_ready && !usb_quiesce;

  // one byte per read burst, so the queue always has room for it. The chip
  // gives a byte at the edge that ends READ only if rxf_n is low there
  assign in_valid = state == READ && !rxf_n_q;

  // the chip takes a byte at an edge where wr_n and txe_n are both low
  assign accepted = state == WRITE && !txe_n_q;

  always_comb begin
    state_next = state;
    rd_n_next  = 1'b1;
    wr_n_next  = 1'b1;
    oe_n_next  = 1'b1;
    drive_next = 1'b0;
    byte_next  = offered;
    out_ready  = 1'b0;

    unique case (state)
      IDLE:
        if (read_wanted) begin
          oe_n_next  = 1'b0;
          state_next = TURN;
        end else if (out_valid && !txe_n_q && !usb_quiesce) begin
          out_ready  = 1'b1;
          byte_next  = out_data;
          wr_n_next  = 1'b0;
          drive_next = 1'b1;
          state_next = WRITE;
        end

      TURN: begin
        oe_n_next  = 1'b0;
        rd_n_next  = 1'b0;
        state_next = READ;
      end

      READ:
        state_next = IDLE;

      // a byte that was not taken stays on the pins with wr_n low, so it is
      // offered again at the next edge, also during quiesce
      default:
        if (!accepted) begin
          wr_n_next  = 1'b0;
          drive_next = 1'b1;
        end else if (out_valid && !usb_quiesce) begin
          out_ready  = 1'b1;
          byte_next  = out_data;
          wr_n_next  = 1'b0;
          drive_next = 1'b1;
        end else
          state_next = IDLE;
    endcase
  end

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      state   <= IDLE;
      offered <= '0;
    end else begin
      state   <= state_next;
      offered <= byte_next;
    end

endmodule
