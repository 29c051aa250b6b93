module fs_trace
  import fs_pkg::*;
#(
  parameter int DEPTH = 3072
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        trace_valid,
  input  trace_t      trace_record,

  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [9:2]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int WIDTH   = $bits(trace_t);

  typedef enum logic [1:0] {IDLE, ARMED, TRIGGERED, DONE} state_e;

  state_e             state;
  logic [WIDTH-1:0]   mask, match;
  logic [INDEX_W-1:0] post_count, remaining;
  logic [INDEX_W-1:0] write_index, trigger_index, read_index;
  logic               wrapped, triggered;
  logic [WIDTH-1:0]   read_data;

  logic capture, hit;
  assign hit     = ((trace_record ^ match) & mask) == '0;
  assign capture = trace_valid && (state == ARMED || state == TRIGGERED);

  // capture control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      write_index   <= '0;
      trigger_index <= '0;
      remaining     <= '0;
      wrapped       <= 1'b0;
      triggered     <= 1'b0;
    end else begin
      if (capture) begin
        write_index <= write_index == INDEX_W'(DEPTH - 1) ? '0 : write_index + 1'b1;
        wrapped     <= wrapped | (write_index == INDEX_W'(DEPTH - 1));
      end

      case (state)
        ARMED:
          if (trace_valid && hit) begin
            trigger_index <= write_index;
            triggered     <= 1'b1;
            remaining     <= post_count;
            state         <= post_count == '0 ? DONE : TRIGGERED;
          end
        TRIGGERED:
          if (trace_valid) begin
            remaining <= remaining - 1'b1;
            if (remaining == INDEX_W'(1)) state <= DONE;
          end
        default: ;
      endcase

      // arm restarts the buffer, stop freezes it
      if (cfg_wr && cfg_addr == 8'h00) begin
        if (cfg_wdata[0]) begin
          state       <= ARMED;
          write_index <= '0;
          wrapped     <= 1'b0;
          triggered   <= 1'b0;
        end
        if (cfg_wdata[1]) state <= DONE;
      end
    end

  // settings
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mask       <= '0;
      match      <= '0;
      post_count <= INDEX_W'(DEPTH / 2);
      read_index <= '0;
    end else if (cfg_wr) begin
      case (cfg_addr)
        8'h01: mask[31:0]        <= cfg_wdata;
        8'h02: mask[63:32]       <= cfg_wdata;
        8'h03: mask[WIDTH-1:64]  <= cfg_wdata[WIDTH-65:0];
        8'h04: match[31:0]       <= cfg_wdata;
        8'h05: match[63:32]      <= cfg_wdata;
        8'h06: match[WIDTH-1:64] <= cfg_wdata[WIDTH-65:0];
        8'h07: post_count        <= cfg_wdata[INDEX_W-1:0];
        8'h09: read_index        <= cfg_wdata[INDEX_W-1:0];
        default: ;
      endcase
    end

  // counters: bytes, records, records not captured
  logic [3:0]  count_inc [3];
  logic        counter_hit;
  logic [31:0] counter_data;

  assign count_inc[0] = capture ? 4'd9 : 4'd0;
  assign count_inc[1] = 4'(capture);
  assign count_inc[2] = 4'(trace_valid && !capture);

  fs_counter_bank #(.N(3), .INC_W(4), .BASE(8'h40)) u_counters (
    .clk, .rst_n, .inc(count_inc), .cfg_rd, .cfg_addr,
    .cfg_hit  (counter_hit),
    .cfg_rdata(counter_data)
  );

  fs_sram_dp #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_buffer (
    .wr_clk (clk),
    .wr_en  (capture),
    .wr_addr(write_index),
    .wr_data(trace_record),
    .rd_clk (clk),
    .rd_en  (1'b1),
    .rd_addr(read_index),
    .rd_data(read_data)
  );

  // register reads
  logic [9:2] read_addr;
  logic       read_pending;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_addr    <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= cfg_rd;
      if (cfg_rd) read_addr <= cfg_addr;
    end

  always_comb begin
    cfg_rdata = counter_hit ? counter_data : '0;
    if (read_pending && !counter_hit)
      case (read_addr)
        8'h00: cfg_rdata = {28'd0, wrapped, state == DONE, triggered, state == ARMED};
        8'h01: cfg_rdata = mask[31:0];
        8'h02: cfg_rdata = mask[63:32];
        8'h03: cfg_rdata = 32'(mask[WIDTH-1:64]);
        8'h04: cfg_rdata = match[31:0];
        8'h05: cfg_rdata = match[63:32];
        8'h06: cfg_rdata = 32'(match[WIDTH-1:64]);
        8'h07: cfg_rdata = 32'(post_count);
        8'h08: cfg_rdata = {4'd0, 12'(trigger_index), 4'd0, 12'(write_index)};
        8'h09: cfg_rdata = 32'(read_index);
        8'h0a: cfg_rdata = read_data[31:0];
        8'h0b: cfg_rdata = read_data[63:32];
        8'h0c: cfg_rdata = 32'(read_data[WIDTH-1:64]);
        8'h0d: cfg_rdata = 32'(DEPTH);
        default: cfg_rdata = '0;
      endcase
  end

endmodule
