module fs_mdio #(
  parameter int MDC_HALF = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [9:2]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic [3:0]  phy_rst_n
);

  localparam int BIT_CYCLES  = 2 * MDC_HALF;
  localparam int PHASE_W     = $clog2(BIT_CYCLES);
  localparam int IDLE_BIT    = 64;
  localparam int RELEASE_BIT = 46;
  localparam int TURNAROUND  = 47;
  localparam int DATA_FIRST  = 48;

  // command
  logic        write;
  logic [4:0]  phy_address, register_address;
  logic [15:0] write_data;

  // frame sequencer
  logic               busy;
  logic [PHASE_W-1:0] phase;
  logic [6:0]         bit_index;
  logic [63:0]        frame;
  logic               drive, sample, mdio_sync;

  // status
  logic [15:0] read_shift, read_data;
  logic        turnaround_high, no_answer, dropped;
  logic [3:0]  phy_reset;

  // counters
  logic [47:0] frames, drops, unanswered;
  logic [15:0] high_word;

  logic command_write, reset_write, accept, frame_end;

  assign command_write = cfg_wr && cfg_addr == 8'h00;
  assign reset_write   = cfg_wr && cfg_addr == 8'h02;
  assign accept        = command_write && !busy;
  assign frame_end     = busy && phase == PHASE_W'(BIT_CYCLES - 1) && bit_index == 7'(IDLE_BIT);

  // the idle bit ends every frame with mdio released for a whole mdc cycle, so
  // a phy still driving the last read bit never meets the next preamble
  assign frame = {32'hffff_ffff, 2'b01, write ? 2'b01 : 2'b10, phy_address, register_address,
                  2'b10, write_data};
  assign drive = busy && bit_index < 7'(write ? IDLE_BIT : RELEASE_BIT);

  // the pin value two cycles before the edge that raises mdc
  fs_sync u_mdio_sync (.clk, .rst_n, .d(mdio_in), .q(mdio_sync));

  assign sample = busy && !write && phase == PHASE_W'(MDC_HALF);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write            <= 1'b0;
      phy_address      <= '0;
      register_address <= '0;
      write_data       <= '0;
      busy             <= 1'b0;
      phase            <= '0;
      bit_index        <= '0;
      read_shift       <= '0;
      read_data        <= '0;
      turnaround_high  <= 1'b0;
      no_answer        <= 1'b0;
      dropped          <= 1'b0;
    end else begin
      if (accept) begin
        write            <= cfg_wdata[31];
        phy_address      <= cfg_wdata[28:24];
        register_address <= cfg_wdata[20:16];
        write_data       <= cfg_wdata[15:0];
        busy             <= 1'b1;
        phase            <= '0;
        bit_index        <= '0;
        no_answer        <= 1'b0;
        dropped          <= 1'b0;
      end else if (busy) begin
        phase <= phase == PHASE_W'(BIT_CYCLES - 1) ? '0 : phase + 1'b1;
        if (phase == PHASE_W'(BIT_CYCLES - 1) && !frame_end) bit_index <= bit_index + 1'b1;
        if (frame_end) busy <= 1'b0;
      end

      if (command_write && busy) dropped <= 1'b1;

      // read bits
      if (sample && bit_index == 7'(TURNAROUND)) turnaround_high <= mdio_sync;
      if (sample && bit_index >= 7'(DATA_FIRST) && bit_index < 7'(IDLE_BIT))
        read_shift <= {read_shift[14:0], mdio_sync};
      if (frame_end && !write) begin
        read_data <= read_shift;
        no_answer <= turnaround_high;
      end
    end

  // pins, registered. the bit index steps in the cycle where mdc is computed
  // low, so mdio changes on the same edge as the falling mdc
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mdc       <= 1'b0;
      mdio_out  <= 1'b0;
      mdio_oe   <= 1'b0;
      phy_rst_n <= '0;
      phy_reset <= '0;
    end else begin
      mdc      <= busy && phase >= PHASE_W'(MDC_HALF);
      mdio_out <= frame[6'(63 - bit_index)];
      mdio_oe  <= drive;

      if (reset_write) begin
        phy_reset <= cfg_wdata[3:0];
        phy_rst_n <= ~cfg_wdata[3:0];
      end else begin
        phy_rst_n <= ~phy_reset;
      end
    end

  // counters
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frames     <= '0;
      drops      <= '0;
      unanswered <= '0;
    end else begin
      frames     <= frames + 48'(frame_end);
      drops      <= drops + 48'(command_write && busy);
      unanswered <= unanswered + 48'(frame_end && !write && turnaround_high);
    end

  // register reads, a low counter word holds its high half
  logic [47:0] bytes;
  assign bytes = {frames[46:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_rdata <= '0;
      high_word <= '0;
    end else begin
      cfg_rdata <= '0;
      if (cfg_rd)
        case (cfg_addr)
          8'h00: cfg_rdata <= {write, 2'b0, phy_address, 3'b0, register_address, write_data};
          8'h01: cfg_rdata <= {13'b0, dropped, no_answer, busy, read_data};
          8'h02: cfg_rdata <= {28'b0, phy_reset};
          8'h40: begin cfg_rdata <= bytes[31:0];      high_word <= bytes[47:32];      end
          8'h42: begin cfg_rdata <= frames[31:0];     high_word <= frames[47:32];     end
          8'h44: begin cfg_rdata <= drops[31:0];      high_word <= drops[47:32];      end
          8'h46: high_word <= '0;
          8'h48: begin cfg_rdata <= unanswered[31:0]; high_word <= unanswered[47:32]; end
          8'h41, 8'h43, 8'h45, 8'h47, 8'h49: cfg_rdata <= {16'b0, high_word};
          default: ;
        endcase
    end

endmodule
