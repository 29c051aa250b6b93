module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string GSR = "DISABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // behavioural model: equal port widths, chip selects tied low, normal
  // write mode, reset pins unused. In the 36-bit mode both output halves
  // come from the read port, so their output registers take its clock
  localparam int W     = DATA_WIDTH_A;
  localparam int SHIFT = W == 36 ? 5 : W == 18 ? 4 : W == 9 ? 3 : W == 4 ? 2 : W == 2 ? 1 : 0;
  localparam int WORDS = 16384 >> SHIFT;

  logic [W-1:0]  mem [WORDS];
  logic [13:0]   ada, adb;
  logic [17:0]   dia, dib, doa, dob, doa_port, dob_port, doa_raw, dob_raw;
  logic [17:0]   doa_reg, dob_reg;
  logic [35:0]   wide_out;
  logic [35:0]   wide_in;
  logic [W-1:0]  word_a, word_b;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B) $fatal(1, "DP16KD model: port widths differ");
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") $fatal(1, "DP16KD model: bad REGMODE_A");
    if (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") $fatal(1, "DP16KD model: bad REGMODE_B");
    if (WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL") $fatal(1, "DP16KD model: only NORMAL write mode");
    if (W != 1 && W != 2 && W != 4 && W != 9 && W != 18 && W != 36) $fatal(1, "DP16KD model: bad width %0d", W);
    doa_port = '0;
    dob_port = '0;
    wide_out = '0;
    doa_reg  = '0;
    dob_reg  = '0;
  end

  assign ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
  assign wide_in = {dib, dia};
  assign doa_raw = W == 36 ? wide_out[17:0] : doa_port;
  assign dob_raw = W == 36 ? wide_out[35:18] : dob_port;
  assign doa     = REGMODE_A == "OUTREG" ? doa_reg : doa_raw;
  assign dob     = REGMODE_B == "OUTREG" ? dob_reg : dob_raw;

  // output registers
  if (W == 36) begin : g_reg36
    always @(posedge CLKB)
      if (OCEB) begin
        doa_reg <= doa_raw;
        dob_reg <= dob_raw;
      end
  end else begin : g_reg
    always @(posedge CLKA)
      if (OCEA) doa_reg <= doa_raw;

    always @(posedge CLKB)
      if (OCEB) dob_reg <= dob_raw;
  end

  // byte enables in the low address bits of the 18 and 36 bit modes
  function automatic logic [W-1:0] merge(logic [W-1:0] old, logic [W-1:0] new_, logic [3:0] be);
    logic [W-1:0] result;
    result = old;
    for (int b = 0; b < (W + 8) / 9; b++)
      if (be[b])
        for (int i = 0; i < 9 && b * 9 + i < W; i++) result[b * 9 + i] = new_[b * 9 + i];
    return result;
  endfunction

  always @(posedge CLKA)
    if (CEA && {CSA2, CSA1, CSA0} == 3'b000) begin
      if (W == 36) begin
        if (WEA) mem[ada[13:5]] <= merge(mem[ada[13:5]], W'(wide_in), ada[3:0]);
      end else if (WEA) begin
        mem[ada >> SHIFT] <= merge(mem[ada >> SHIFT], W'(dia), W == 18 ? {2'b00, ada[1:0]} : 4'b0001);
      end else begin
        doa_port <= 18'(mem[ada >> SHIFT]);
      end
    end

  always @(posedge CLKB)
    if (CEB && {CSB2, CSB1, CSB0} == 3'b000) begin
      if (W == 36) begin
        if (!WEB) wide_out <= 36'(mem[adb[13:5]]);
      end else if (WEB) begin
        mem[adb >> SHIFT] <= merge(mem[adb >> SHIFT], W'(dib), W == 18 ? {2'b00, adb[1:0]} : 4'b0001);
      end else begin
        dob_port <= 18'(mem[adb >> SHIFT]);
      end
    end

endmodule
