module fs_host_regs #(
  parameter logic [31:0] VERSION = 32'h0001_0000,
  parameter int          WINDOWS = 17
) (
  input  logic                clk,
  input  logic                rst_n,

  // byte streams from and to the USB bridge
  input  logic                host_valid,
  output logic                host_ready,
  input  logic [7:0]          host_data,
  output logic                reply_valid,
  input  logic                reply_ready,
  output logic [7:0]          reply_data,

  // core register port, windows 0x0400 to 0x1bff
  output logic                reg_req_valid,
  input  logic                reg_req_ready,
  output logic                reg_req_write,
  output logic [15:0]         reg_req_addr,
  output logic [31:0]         reg_req_wdata,
  input  logic                reg_rsp_valid,
  input  logic [31:0]         reg_rsp_rdata,

  // prototype unit windows, index addr[15:10]
  output logic [WINDOWS-1:0]  cfg_wr,
  output logic [WINDOWS-1:0]  cfg_rd,
  output logic [9:2]          cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [31:0]         cfg_rdata [WINDOWS],

  // host memory read port (fabric read port 1)
  output logic                rd_cmd_valid,
  input  logic                rd_cmd_ready,
  output logic [25:6]         rd_cmd_addr,
  input  logic                rd_dat_valid,
  input  logic [127:0]        rd_dat,

  // global window
  input  logic                pll_locked,
  input  logic [6:0]          reset_busy,
  input  logic [3:0]          rx_down,
  input  logic [1:0]          core_epoch,
  input  logic [1:0]          mem_epoch,
  output logic [6:0]          reset_cmd
);

  localparam logic [31:0] IDENTITY = 32'h4653_5031;
  localparam logic [7:0]  OP_WRITE = 8'h01, OP_READ = 8'h02, OP_MEM_READ = 8'h03;
  localparam int          USB = 2;

  typedef enum logic [3:0] {
    OPCODE, ARGS, ACCESS, CORE_REQ, CORE_RSP, CFG_RSP, SEND, MEM_CMD, MEM_DATA, MEM_SEND
  } state_e;

  state_e       state;
  logic [7:0]   opcode;
  logic [2:0]   arg_left;
  logic [47:0]  args;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  wdata;
  logic [4:0]   window;
  logic [WINDOWS-1:0] window_hit;
  logic [31:0]  window_rdata;
  logic [3:0]   read_epoch;
  logic [2:0]   send_left;
  logic [31:0]  send_word;
  logic [25:6]  block;
  logic [15:0]  blocks_left;
  logic [1:0]   beat;
  logic [5:0]   byte_index;
  logic [127:0] buffer [4];
  logic         stall;

  // global registers
  logic [31:0]  scratch, global_rdata;
  logic         global_wr, global_rd;

  // bridge counters
  logic [47:0]  count_bytes, count_frames, count_drops, count_stalls;
  logic [15:0]  count_high;
  logic [31:0]  bridge_rdata;

  // argument bytes per opcode
  function automatic logic [2:0] arg_bytes(logic [7:0] op);
    case (op)
      OP_WRITE:    return 3'd6;
      OP_READ:     return 3'd2;
      OP_MEM_READ: return 3'd6;
      default:     return 3'd0;
    endcase
  endfunction

  assign host_ready = (state == OPCODE || state == ARGS) && !reset_busy[USB];

  assign addr   = args[15:0];
  assign wdata  = args[47:16];
  assign window = addr[15:10] > 6'(WINDOWS - 1) ? 5'h1f : addr[14:10];

  // reply bytes, least significant first
  always_comb begin
    reply_valid = 1'b0;
    reply_data  = '0;
    if (state == SEND) begin
      reply_valid = 1'b1;
      reply_data  = send_word[7:0];
    end else if (state == MEM_SEND) begin
      reply_valid = 1'b1;
      reply_data  = buffer[byte_index[5:4]][8 * byte_index[3:0] +: 8];
    end
  end

  assign stall = reply_valid && !reply_ready;

  // command sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= OPCODE;
      opcode        <= '0;
      arg_left      <= '0;
      args          <= '0;
      send_left     <= '0;
      send_word     <= '0;
      block         <= '0;
      blocks_left   <= '0;
      beat          <= '0;
      byte_index    <= '0;
      reg_req_valid <= 1'b0;
      reg_req_write <= 1'b0;
      reg_req_addr  <= '0;
      reg_req_wdata <= '0;
      rd_cmd_valid  <= 1'b0;
      read_epoch    <= '0;
    end else if (reset_busy[USB]) begin
      // the bridge queues restart empty, so a half-received command is dropped
      state         <= OPCODE;
      reg_req_valid <= reg_req_valid && !reg_req_ready;
      rd_cmd_valid  <= 1'b0;
    end else begin
      case (state)
        OPCODE:
          if (host_valid) begin
            opcode   <= host_data;
            arg_left <= arg_bytes(host_data);
            args     <= '0;
            if (arg_bytes(host_data) != 0) state <= ARGS;
          end
        ARGS:
          if (host_valid) begin
            args[8 * (arg_bytes(opcode) - arg_left) +: 8] <= host_data;
            arg_left <= arg_left - 1'b1;
            if (arg_left == 1) begin
              if (opcode == OP_MEM_READ) state <= MEM_CMD;
              else                       state <= ACCESS;
            end
          end
        ACCESS:
          if (window >= 1 && window <= 6) begin
            reg_req_valid <= 1'b1;
            reg_req_write <= opcode == OP_WRITE;
            reg_req_addr  <= {addr[15:2], 2'b00};
            reg_req_wdata <= opcode == OP_WRITE ? wdata : '0;
            state         <= CORE_REQ;
          end else begin
            state <= CFG_RSP;
          end
        CORE_REQ:
          if (reg_req_ready) begin
            reg_req_valid <= 1'b0;
            state         <= CORE_RSP;
          end
        CORE_RSP:
          if (reg_rsp_valid) begin
            send_word <= opcode == OP_WRITE ? 32'(OP_WRITE) : reg_rsp_rdata;
            send_left <= opcode == OP_WRITE ? 3'd1 : 3'd4;
            state     <= SEND;
          end
        CFG_RSP: begin
          send_word <= opcode == OP_WRITE ? 32'(OP_WRITE) : window_rdata;
          send_left <= opcode == OP_WRITE ? 3'd1 : 3'd4;
          state     <= SEND;
        end
        SEND:
          if (reply_ready) begin
            send_word <= send_word >> 8;
            send_left <= send_left - 1'b1;
            if (send_left == 1) state <= OPCODE;
          end
        MEM_CMD: begin
          rd_cmd_valid <= 1'b1;
          read_epoch   <= {core_epoch, mem_epoch};
          block        <= args[25:6];
          blocks_left  <= args[47:32];
          beat         <= '0;
          state        <= MEM_DATA;
        end
        MEM_DATA: begin
          if (rd_cmd_valid && rd_cmd_ready) rd_cmd_valid <= 1'b0;

          // a core or memory reset drops a read in flight and this block outlives
          // both, so the block is asked for again. The new request waits for
          // ready, which the fabric holds low until the reset is over
          if ({core_epoch, mem_epoch} != read_epoch) begin
            rd_cmd_valid <= 1'b1;
            read_epoch   <= {core_epoch, mem_epoch};
            beat         <= '0;
          end else if (rd_dat_valid) begin
            beat <= beat + 1'b1;
            if (beat == 3) begin
              byte_index <= '0;
              state      <= MEM_SEND;
            end
          end
        end
        default:
          if (reply_ready) begin
            byte_index <= byte_index + 1'b1;
            if (byte_index == 63) begin
              blocks_left <= blocks_left - 1'b1;
              block       <= block + 1'b1;
              if (blocks_left == 1) state <= OPCODE;
              else begin
                rd_cmd_valid <= 1'b1;
                read_epoch   <= {core_epoch, mem_epoch};
                beat         <= '0;
                state        <= MEM_DATA;
              end
            end
          end
      endcase
    end

  assign rd_cmd_addr = block;

  // block buffer, filled in beat order
  always_ff @(posedge clk)
    if (state == MEM_DATA && rd_dat_valid) buffer[beat] <= rd_dat;

  // read data of the window, selected by a one-hot copy of the window taken
  // in ACCESS. Windows 1 to 6 go to the core port and never reach CFG_RSP,
  // so their inputs are left out
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) window_hit <= '0;
    else
      for (int w = 0; w < WINDOWS; w++) window_hit[w] <= window == 5'(w);

  always_comb begin
    window_rdata = (global_rdata & {32{window_hit[0]}}) | (bridge_rdata & {32{window_hit[16]}});
    for (int w = 7; w < WINDOWS; w++)
      if (w != 16) window_rdata |= cfg_rdata[w] & {32{window_hit[w]}};
  end

  logic unused_rdata;
  assign unused_rdata = ^{cfg_rdata[0], cfg_rdata[1], cfg_rdata[2], cfg_rdata[3], cfg_rdata[4], cfg_rdata[5],
                          cfg_rdata[6], cfg_rdata[16]};

  // unit windows: one strobe, read data the next cycle
  always_comb begin
    cfg_wr = '0;
    cfg_rd = '0;
    if (state == ACCESS && window < 5'(WINDOWS) && !(window >= 1 && window <= 6)) begin
      cfg_wr[window] = opcode == OP_WRITE;
      cfg_rd[window] = opcode == OP_READ;
    end
  end

  assign cfg_addr  = addr[9:2];
  assign cfg_wdata = wdata;
  assign global_wr = cfg_wr[0];
  assign global_rd = cfg_rd[0];

  // global window
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scratch      <= '0;
      reset_cmd    <= '0;
      global_rdata <= '0;
    end else begin
      reset_cmd <= '0;
      if (global_wr)
        case (cfg_addr)
          8'h03: reset_cmd <= wdata[6:0];
          8'h05: scratch   <= wdata;
          default: ;
        endcase
      if (global_rd)
        case (cfg_addr)
          8'h00: global_rdata <= IDENTITY;
          8'h01: global_rdata <= VERSION;
          8'h02: global_rdata <= {4'b0, rx_down, 4'b0, mem_epoch, core_epoch, 1'b0, reset_busy, 7'b0, pll_locked};
          8'h03: global_rdata <= {25'b0, reset_busy};
          8'h04: global_rdata <= {22'b0, mem_epoch, 6'b0, core_epoch};
          8'h05: global_rdata <= scratch;
          default: global_rdata <= '0;
        endcase
    end

  // bridge window counters
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_bytes  <= '0;
      count_frames <= '0;
      count_drops  <= '0;
      count_stalls <= '0;
      count_high   <= '0;
      bridge_rdata <= '0;
    end else begin
      if (host_valid && host_ready) count_bytes <= count_bytes + 1'b1;
      if (state == OPCODE && host_valid && !reset_busy[USB]) begin
        if (arg_bytes(host_data) != 0) count_frames <= count_frames + 1'b1;
        else                           count_drops  <= count_drops + 1'b1;
      end
      if (stall) count_stalls <= count_stalls + 1'b1;
      if (cfg_rd[16])
        case (cfg_addr)
          8'h40: begin bridge_rdata <= count_bytes[31:0];  count_high <= count_bytes[47:32];  end
          8'h42: begin bridge_rdata <= count_frames[31:0]; count_high <= count_frames[47:32]; end
          8'h44: begin bridge_rdata <= count_drops[31:0];  count_high <= count_drops[47:32];  end
          8'h46: begin bridge_rdata <= count_stalls[31:0]; count_high <= count_stalls[47:32]; end
          8'h41, 8'h43, 8'h45, 8'h47: bridge_rdata <= {16'b0, count_high};
          default: bridge_rdata <= '0;
        endcase
    end

endmodule
