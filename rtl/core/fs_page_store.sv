module fs_page_store
  import fs_pkg::*;
#(
  parameter logic [9:2] COUNTER_BASE = 8'h80
) (
  input  logic          clk,
  input  logic          rst_n,

  // write rotation
  output logic [PORTS-1:0] wr_grant,
  input  logic [PORTS-1:0] wr_valid,
  input  logic [10:0]   wr_row  [PORTS],
  input  logic [511:0]  wr_data [PORTS],
  input  logic [63:0]   wr_be   [PORTS],
  output logic          init_done,

  // row read
  input  logic          rd_valid,
  input  logic [10:0]   rd_row,
  output logic [511:0]  rd_data,

  input  logic          cfg_rd,
  input  logic [9:2]    cfg_addr,
  output logic          cfg_hit,
  output logic [31:0]   cfg_rdata
);

  localparam int GROUPS = 4;
  localparam int ROWS   = SLOTS * PAGE_BYTES / ROW_BYTES;

  // rotation and initial clear
  logic [PORT_W-1:0] turn;
  logic [10:0]       init_row;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      turn      <= '0;
      init_row  <= '0;
      init_done <= 1'b0;
    end else begin
      turn <= turn + 1'b1;
      if (!init_done) begin
        init_row <= init_row + 11'd1;
        if (init_row == 11'(ROWS - 1)) init_done <= 1'b1;
      end
    end

  always_comb
    for (int m = 0; m < PORTS; m++) wr_grant[m] = init_done && turn == PORT_W'(m);

  // one count per row taken
  logic row_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) row_taken <= 1'b0;
    else        row_taken <= init_done && wr_valid[turn];

  // write and read group stages, four banks each. every group takes its
  // part of the granted row straight from the movers, with its own copy of
  // the turn, so the rows meet beside the group rams and no select fans out
  // from one register
  logic [PORT_W-1:0] grp_turn     [GROUPS];
  logic              grp_wr_valid [GROUPS];
  logic [10:0]       grp_wr_row   [GROUPS];
  logic [8:0]        grp_wr_byte  [GROUPS][16];
  logic [15:0]       grp_wr_be    [GROUPS];
  logic              grp_rd_valid [GROUPS];
  logic [10:0]       grp_rd_row   [GROUPS];
  logic [8:0]        ram_q        [64];

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [7:0] wr_byte [16];

    always_comb
      for (int b = 0; b < 16; b++) wr_byte[b] = wr_data[grp_turn[g]][8 * (16 * g + b) +: 8];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        grp_turn[g]     <= '0;
        grp_wr_valid[g] <= 1'b0;
        grp_wr_row[g]   <= '0;
        grp_wr_be[g]    <= '0;
        grp_rd_valid[g] <= 1'b0;
        grp_rd_row[g]   <= '0;
      end else begin
        grp_turn[g]     <= grp_turn[g] + 1'b1;
        grp_rd_valid[g] <= rd_valid;
        grp_rd_row[g]   <= rd_row;
        if (!init_done) begin
          grp_wr_valid[g] <= 1'b1;
          grp_wr_row[g]   <= init_row;
          grp_wr_be[g]    <= '1;
        end else begin
          grp_wr_valid[g] <= wr_valid[grp_turn[g]];
          grp_wr_row[g]   <= wr_row[grp_turn[g]];
          grp_wr_be[g]    <= wr_be[grp_turn[g]][16 * g +: 16];
        end
      end

    // the bytes hold no reset, so the clear after reset maps onto the
    // flip-flops' synchronous clear rather than into the select and parity
    always_ff @(posedge clk)
      for (int b = 0; b < 16; b++) grp_wr_byte[g][b] <= init_done ? {^wr_byte[b], wr_byte[b]} : 9'h000;

    // byte b of the row sits in bank b / 4, lane b mod 4
    for (genvar b = 0; b < 16; b++) begin : lane
      fs_sram_dp #(.WIDTH(9), .DEPTH(ROWS)) u_ram (
        .wr_clk  (clk),
        .wr_en   (grp_wr_valid[g] && grp_wr_be[g][b]),
        .wr_addr (grp_wr_row[g]),
        .wr_data (grp_wr_byte[g][b]),
        .rd_clk  (clk),
        .rd_en   (grp_rd_valid[g]),
        .rd_addr (grp_rd_row[g]),
        .rd_data (ram_q[16 * g + b])
      );
    end
  end

  always_comb
    for (int b = 0; b < 64; b++) rd_data[8 * b +: 8] = ram_q[b][7:0];

  // parity check
  logic       rd_valid_1, rd_valid_2, rd_valid_3;
  logic       parity_bad, parity_bad_q;
  logic [1:0] count_inc [3];

  always_comb begin
    parity_bad = 1'b0;
    for (int b = 0; b < 64; b++) parity_bad |= ^ram_q[b];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_valid_1   <= 1'b0;
      rd_valid_2   <= 1'b0;
      rd_valid_3   <= 1'b0;
      parity_bad_q <= 1'b0;
    end else begin
      rd_valid_1   <= rd_valid;
      rd_valid_2   <= rd_valid_1;
      rd_valid_3   <= rd_valid_2;
      parity_bad_q <= rd_valid_2 && parity_bad;
    end

  // counters: rows written, rows read, rows read with a parity error
  always_comb begin
    count_inc[0] = 2'(row_taken);
    count_inc[1] = 2'(rd_valid_3);
    count_inc[2] = 2'(parity_bad_q);
  end

  fs_counter_bank #(.N(3), .INC_W(2), .BASE(COUNTER_BASE)) u_counters (
    .clk       (clk),
    .rst_n     (rst_n),
    .inc       (count_inc),
    .cfg_rd    (cfg_rd),
    .cfg_addr  (cfg_addr),
    .cfg_hit   (cfg_hit),
    .cfg_rdata (cfg_rdata)
  );

endmodule
