module fs_rgmii_rx (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        line_rst_n,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  input  logic        stop,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        frame_start,
  output logic        frame_end,
  output logic [10:0] frame_bytes,
  output logic        frame_fcs_bad,
  output logic        frame_er,
  output logic        frame_runt,
  output logic        frame_oversize,
  output logic        frame_aborted,
  output logic        line_dv,
  output logic        listening,
  output logic        preamble_lost
);

  localparam logic [7:0]  PREAMBLE    = 8'h55;
  localparam logic [7:0]  SFD         = 8'hd5;
  localparam logic [31:0] CRC_RESIDUE = 32'hdebb20e3;
  localparam int          MIN_BYTES   = 64;
  localparam int          MAX_BYTES   = 1522;

  // ddr capture
  logic [3:0] rxd_rise, rxd_fall;
  logic       ctl_rise, ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_rxd (.D(rgmii_rxd[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end
  IDDRX1F u_ctl (.D(rgmii_rx_ctl), .SCLK(rx_clk), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  logic [7:0] rx_byte;
  logic       rx_dv, rx_er, rx_sfd, rx_preamble;

  // rx_dv resets high, so the wait for an idle line after reset needs a real
  // idle sample rather than the reset value. A port reset leaves this register
  // sampling the line, so that a preamble in the first cycle after the release
  // is preceded by an idle sample and the frame is received.
  always_ff @(posedge rx_clk or negedge line_rst_n)
    if (!line_rst_n) begin
      rx_byte     <= '0;
      rx_dv       <= 1'b1;
      rx_er       <= 1'b0;
      rx_sfd      <= 1'b0;
      rx_preamble <= 1'b0;
    end else begin
      rx_byte     <= {rxd_fall, rxd_rise};
      rx_dv       <= ctl_rise;
      rx_er       <= ctl_rise ^ ctl_fall;
      rx_sfd      <= {rxd_fall, rxd_rise} == SFD;
      rx_preamble <= {rxd_fall, rxd_rise} == PREAMBLE;
    end

  // frame state
  typedef enum logic [2:0] {
    WAIT_IDLE, IDLE, PREAMBLE_BYTES, FRAME, DISCARD, STOPPED
  } state_e;

  state_e      state, state_before;
  logic [31:0] crc;
  logic [10:0] count;
  logic        er_seen;
  logic        ended, end_abort, end_crc_ok;

  function automatic logic [31:0] crc_byte(logic [31:0] c, logic [7:0] b);
    logic [31:0] r;
    r = c ^ {24'h0, b};
    for (int i = 0; i < 8; i++)
      r = (r >> 1) ^ (r[0] ? 32'hedb88320 : 32'h0);
    return r;
  endfunction

  always_ff @(posedge rx_clk or negedge rst_n)
    if (!rst_n) begin
      state       <= WAIT_IDLE;
      crc         <= '1;
      count       <= '0;
      er_seen     <= 1'b0;
      ended       <= 1'b0;
      end_abort   <= 1'b0;
      end_crc_ok  <= 1'b0;
      byte_valid  <= 1'b0;
      byte_data   <= '0;
      frame_start <= 1'b0;
    end else begin
      ended       <= 1'b0;
      end_abort   <= 1'b0;
      byte_valid  <= 1'b0;
      frame_start <= 1'b0;
      byte_data   <= rx_byte;

      unique case (state)
        // The wait ignores the stop, which can fall a cycle after the reset is
        // released, so that the idle sample taken under the reset still
        // counts. IDLE stops the mac if the stop is still high.
        WAIT_IDLE:
          if (!rx_dv) state <= IDLE;

        // RX_DV rising together with a stop is a frame the mac does not
        // hear, and the port counts it as such, so it is not ended here.
        IDLE:
          if (stop) state <= STOPPED;
          else if (rx_dv) begin
            if (rx_sfd) begin
              state       <= FRAME;
              frame_start <= 1'b1;
              crc         <= '1;
              count       <= '0;
              er_seen     <= 1'b0;
            end else if (rx_preamble) state <= PREAMBLE_BYTES;
            else                              state <= DISCARD;
          end

        PREAMBLE_BYTES:
          if (stop) begin
            state     <= STOPPED;
            ended     <= 1'b1;
            end_abort <= 1'b1;
          end else if (!rx_dv) state <= IDLE;
          else if (rx_sfd) begin
            state       <= FRAME;
            frame_start <= 1'b1;
            crc         <= '1;
            count       <= '0;
            er_seen     <= 1'b0;
          end else if (!rx_preamble) state <= DISCARD;

        FRAME:
          if (stop) begin
            state     <= STOPPED;
            ended     <= 1'b1;
            end_abort <= 1'b1;
          end else if (!rx_dv) begin
            state      <= IDLE;
            ended      <= 1'b1;
            end_crc_ok <= crc == CRC_RESIDUE;
          end else begin
            crc     <= crc_byte(crc, rx_byte);
            er_seen <= er_seen | rx_er;
            if (count != 11'(MAX_BYTES + 1)) begin
              count      <= count + 1'b1;
              byte_valid <= 1'b1;
            end
          end

        DISCARD:
          if (stop)        state <= STOPPED;
          else if (!rx_dv) state <= IDLE;

        STOPPED:
          if (!stop) state <= WAIT_IDLE;

        default: state <= WAIT_IDLE;
      endcase
    end

  assign listening = state != WAIT_IDLE && state != STOPPED && !stop;
  assign line_dv   = ctl_rise;

  // A frame that leaves its preamble other than through the sfd leaves no
  // record. It is found from the state a cycle late, to keep it off the
  // byte compares of the next-state logic.
  always_ff @(posedge rx_clk or negedge rst_n)
    if (!rst_n) state_before <= WAIT_IDLE;
    else        state_before <= state;

  assign preamble_lost = (state_before == PREAMBLE_BYTES && (state == IDLE || state == DISCARD)) ||
                         (state_before == IDLE && state == DISCARD);

  // end of frame, one cycle after the last byte
  always_ff @(posedge rx_clk or negedge rst_n)
    if (!rst_n) begin
      frame_end      <= 1'b0;
      frame_bytes    <= '0;
      frame_fcs_bad  <= 1'b0;
      frame_er       <= 1'b0;
      frame_runt     <= 1'b0;
      frame_oversize <= 1'b0;
      frame_aborted  <= 1'b0;
    end else begin
      frame_end      <= ended;
      frame_bytes    <= count;
      frame_fcs_bad  <= !end_crc_ok;
      frame_er       <= er_seen;
      frame_runt     <= count < 11'(MIN_BYTES);
      frame_oversize <= count > 11'(MAX_BYTES);
      frame_aborted  <= end_abort;
    end

endmodule
