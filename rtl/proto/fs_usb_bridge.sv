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

  state_e     state;
  logic [7:0] pad_in, pad_out;
  logic       drive;
  logic       in_valid, in_ready;
  logic       out_valid, out_ready;
  logic [7:0] out_data;
  logic       accepted;

  // data pads
  for (genvar i = 0; i < 8; i++) begin : g_pad
    BB u_pad (.I(pad_out[i]), .T(~drive), .O(pad_in[i]), .B(usb_d[i]));
  end

  assign usb_siwu_n = 1'b1;

  // byte queues to and from core_clk
  fs_async_fifo #(.WIDTH(8), .ADDR_W(4)) u_in (
    .wr_clk(usb_clk), .wr_rst_n(usb_rst_n), .wr_valid(in_valid), .wr_ready(in_ready), .wr_data(pad_in),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_valid(host_valid), .rd_ready(host_ready), .rd_data(host_data)
  );

  fs_async_fifo #(.WIDTH(8), .ADDR_W(4)) u_out (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_valid(reply_valid), .wr_ready(reply_ready), .wr_data(reply_data),
    .rd_clk(usb_clk), .rd_rst_n(usb_rst_n), .rd_valid(out_valid), .rd_ready(out_ready), .rd_data(out_data)
  );

  // one byte per read burst, so the queue always has room for it
  assign in_valid  = state == READ && !usb_rxf_n;

  // the chip takes a byte on an edge where WR_N and TXE_N are both low
  assign accepted  = state == WRITE && !usb_txe_n;
  assign out_ready = (state == IDLE && !usb_quiesce && !(!usb_rxf_n && in_ready) && !usb_txe_n) ||
                     (accepted && !usb_quiesce);

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      state    <= IDLE;
      usb_rd_n <= 1'b1;
      usb_wr_n <= 1'b1;
      usb_oe_n <= 1'b1;
      drive    <= 1'b0;
      pad_out  <= '0;
    end else begin
      case (state)
        IDLE:
          if (usb_quiesce) begin
          end else if (!usb_rxf_n && in_ready) begin
            usb_oe_n <= 1'b0;
            state    <= TURN;
          end else if (out_valid && !usb_txe_n) begin
            pad_out  <= out_data;
            drive    <= 1'b1;
            usb_wr_n <= 1'b0;
            state    <= WRITE;
          end
        TURN: begin
          usb_rd_n <= 1'b0;
          state    <= READ;
        end
        READ: begin
          usb_rd_n <= 1'b1;
          usb_oe_n <= 1'b1;
          state    <= IDLE;
        end
        default:
          if (accepted) begin
            if (out_valid && !usb_quiesce) pad_out <= out_data;
            else begin
              usb_wr_n <= 1'b1;
              drive    <= 1'b0;
              state    <= IDLE;
            end
          end
      endcase
    end

endmodule
