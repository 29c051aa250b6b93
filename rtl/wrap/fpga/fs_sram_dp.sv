module fs_sram_dp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit OUT_REG = 1'b0,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,
  input  logic              rd_clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  // block ram shape, fewest rams first, then fewest depth rows
  function automatic int tile_width(int width, int depth);
    int best, best_count, best_rows, mode, rows, cols;
    best = 36;
    best_count = 1 << 30;
    best_rows = 1 << 30;
    for (int m = 0; m < 6; m++) begin
      mode = m == 0 ? 1 : m == 1 ? 2 : m == 2 ? 4 : m == 3 ? 9 : m == 4 ? 18 : 36;
      rows = (depth + tile_depth(mode) - 1) / tile_depth(mode);
      cols = (width + mode - 1) / mode;
      if (rows * cols < best_count || (rows * cols == best_count && rows < best_rows)) begin
        best = mode;
        best_count = rows * cols;
        best_rows = rows;
      end
    end
    return best;
  endfunction

  function automatic int tile_depth(int width);
    return width == 36 ? 512 : width == 18 ? 1024 : width == 9 ? 2048 : 16384 / width;
  endfunction

  localparam int  TILE_W  = tile_width(WIDTH, DEPTH);
  localparam int  TILE_D  = tile_depth(TILE_W);
  localparam int  TILE_A  = $clog2(TILE_D);
  localparam int  ROWS    = (DEPTH + TILE_D - 1) / TILE_D;
  localparam int  COLS    = (WIDTH + TILE_W - 1) / TILE_W;
  localparam int  LOW_A   = 14 - TILE_A;
  localparam int  ROW_A   = ROWS > 1 ? $clog2(ROWS) : 1;
  localparam bit  USE_LUT = WIDTH * DEPTH < 2048;

  if (USE_LUT) begin : g_lut

    (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_en) mem[wr_addr] <= wr_data;

    logic [WIDTH-1:0] rd_word;

    always_ff @(posedge rd_clk)
      if (rd_en) rd_word <= mem[rd_addr];

    if (OUT_REG) begin : g_out_reg
      always_ff @(posedge rd_clk) rd_data <= rd_word;
    end else begin : g_out_latch
      assign rd_data = rd_word;
    end

  end else begin : g_ebr

    logic [TILE_A-1:0]        wr_low, rd_low;
    logic [ROW_A-1:0]         wr_row, rd_row, rd_row_held;
    logic [COLS*TILE_W-1:0]   wr_wide;
    logic [COLS*TILE_W-1:0]   rd_wide [ROWS];

    // split address into row select and tile address
    if (ADDR_W > TILE_A) begin : g_rows
      assign wr_low = wr_addr[TILE_A-1:0];
      assign rd_low = rd_addr[TILE_A-1:0];
      assign wr_row = ROW_A'(wr_addr[ADDR_W-1:TILE_A]);
      assign rd_row = ROW_A'(rd_addr[ADDR_W-1:TILE_A]);
    end else begin : g_one_row
      assign wr_low = TILE_A'(wr_addr);
      assign rd_low = TILE_A'(rd_addr);
      assign wr_row = '0;
      assign rd_row = '0;
    end

    assign wr_wide = (COLS * TILE_W)'(wr_data);

    // the row select follows the ram output, so it is held with it, and a
    // cycle longer behind the output register
    if (OUT_REG) begin : g_row_reg
      logic [ROW_A-1:0] rd_row_read;

      always_ff @(posedge rd_clk) begin
        if (rd_en) rd_row_read <= rd_row;
        rd_row_held <= rd_row_read;
      end
    end else begin : g_row_latch
      always_ff @(posedge rd_clk)
        if (rd_en) rd_row_held <= rd_row;
    end

    assign rd_data = WIDTH'(rd_wide[ROWS > 1 ? rd_row_held : 0]);

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic wr_hit;

      assign wr_hit = wr_en && wr_row == ROW_A'(r);

      for (genvar c = 0; c < COLS; c++) begin : g_col
        logic [13:0] ad_wr, ad_rd;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [35:0] di, do_;
        /* verilator lint_on UNUSEDSIGNAL */

        // wide modes carry byte enables in the low address bits
        if (TILE_W == 36) begin : g_be36
          assign ad_wr = {wr_low, 1'b0, 4'b1111};
          assign ad_rd = {rd_low, 5'b0};
        end else if (TILE_W == 18) begin : g_be18
          assign ad_wr = {wr_low, 2'b0, 2'b11};
          assign ad_rd = {rd_low, 4'b0};
        end else if (LOW_A > 0) begin : g_narrow
          assign ad_wr = {wr_low, LOW_A'(0)};
          assign ad_rd = {rd_low, LOW_A'(0)};
        end else begin : g_bit
          assign ad_wr = wr_low;
          assign ad_rd = rd_low;
        end

        assign di = 36'(wr_wide[c*TILE_W +: TILE_W]);

        // port b reads, and in the 36-bit mode port a gives the low half
        if (TILE_W == 36) begin : g_out36
          assign rd_wide[r][c*TILE_W +: TILE_W] = do_;
        end else begin : g_out
          assign rd_wide[r][c*TILE_W +: TILE_W] = do_[18 +: TILE_W];
        end

        DP16KD #(
          .DATA_WIDTH_A(TILE_W),
          .DATA_WIDTH_B(TILE_W),
          .REGMODE_A(OUT_REG ? "OUTREG" : "NOREG"),
          .REGMODE_B(OUT_REG ? "OUTREG" : "NOREG"),
          .RESETMODE("SYNC"),
          .ASYNC_RESET_RELEASE("SYNC"),
          .WRITEMODE_A("NORMAL"),
          .WRITEMODE_B("NORMAL"),
          .CSDECODE_A("0b000"),
          .CSDECODE_B("0b000"),
          .GSR("DISABLED")
        ) u_ram (
          .CLKA(wr_clk), .CEA(wr_hit), .OCEA(1'b1), .RSTA(1'b0),
          .WEA(TILE_W == 36 ? 1'b1 : wr_hit),
          .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
          .ADA13(ad_wr[13]), .ADA12(ad_wr[12]), .ADA11(ad_wr[11]), .ADA10(ad_wr[10]),
          .ADA9(ad_wr[9]), .ADA8(ad_wr[8]), .ADA7(ad_wr[7]), .ADA6(ad_wr[6]),
          .ADA5(ad_wr[5]), .ADA4(ad_wr[4]), .ADA3(ad_wr[3]), .ADA2(ad_wr[2]),
          .ADA1(ad_wr[1]), .ADA0(ad_wr[0]),
          .DIA17(di[17]), .DIA16(di[16]), .DIA15(di[15]), .DIA14(di[14]),
          .DIA13(di[13]), .DIA12(di[12]), .DIA11(di[11]), .DIA10(di[10]),
          .DIA9(di[9]), .DIA8(di[8]), .DIA7(di[7]), .DIA6(di[6]),
          .DIA5(di[5]), .DIA4(di[4]), .DIA3(di[3]), .DIA2(di[2]),
          .DIA1(di[1]), .DIA0(di[0]),
          .DOA17(do_[17]), .DOA16(do_[16]), .DOA15(do_[15]), .DOA14(do_[14]),
          .DOA13(do_[13]), .DOA12(do_[12]), .DOA11(do_[11]), .DOA10(do_[10]),
          .DOA9(do_[9]), .DOA8(do_[8]), .DOA7(do_[7]), .DOA6(do_[6]),
          .DOA5(do_[5]), .DOA4(do_[4]), .DOA3(do_[3]), .DOA2(do_[2]),
          .DOA1(do_[1]), .DOA0(do_[0]),
          .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .RSTB(1'b0), .WEB(1'b0),
          .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
          .ADB13(ad_rd[13]), .ADB12(ad_rd[12]), .ADB11(ad_rd[11]), .ADB10(ad_rd[10]),
          .ADB9(ad_rd[9]), .ADB8(ad_rd[8]), .ADB7(ad_rd[7]), .ADB6(ad_rd[6]),
          .ADB5(ad_rd[5]), .ADB4(ad_rd[4]), .ADB3(ad_rd[3]), .ADB2(ad_rd[2]),
          .ADB1(ad_rd[1]), .ADB0(ad_rd[0]),
          .DIB17(di[35]), .DIB16(di[34]), .DIB15(di[33]), .DIB14(di[32]),
          .DIB13(di[31]), .DIB12(di[30]), .DIB11(di[29]), .DIB10(di[28]),
          .DIB9(di[27]), .DIB8(di[26]), .DIB7(di[25]), .DIB6(di[24]),
          .DIB5(di[23]), .DIB4(di[22]), .DIB3(di[21]), .DIB2(di[20]),
          .DIB1(di[19]), .DIB0(di[18]),
          .DOB17(do_[35]), .DOB16(do_[34]), .DOB15(do_[33]), .DOB14(do_[32]),
          .DOB13(do_[31]), .DOB12(do_[30]), .DOB11(do_[29]), .DOB10(do_[28]),
          .DOB9(do_[27]), .DOB8(do_[26]), .DOB7(do_[25]), .DOB6(do_[24]),
          .DOB5(do_[23]), .DOB4(do_[22]), .DOB3(do_[21]), .DOB2(do_[20]),
          .DOB1(do_[19]), .DOB0(do_[18])
        );
      end
    end

  end

endmodule
