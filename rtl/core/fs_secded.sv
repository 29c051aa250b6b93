module fs_secded (
  input  logic [63:0] enc_data,
  output logic [71:0] enc_code,

  input  logic [71:0] check_code,
  output logic [7:0]  check_syndrome,

  input  logic [63:0] fix_word,
  input  logic [7:0]  fix_syndrome,
  output logic [63:0] fix_data,
  input  logic [7:0]  flag_syndrome,
  output logic        fix_single,
  output logic        fix_double
);

  // extended hamming code: data bit i sits at the i-th position that is not a
  // power of two (3, 5, 6, 7, 9, ...), check bit j covers every position with
  // bit j set, and code bit 71 is the parity of bits 70 to 0. the zero word is
  // a codeword, so a cleared ram reads clean.
  function automatic logic [6:0] data_position(int index);
    int count;
    count = 0;
    for (int p = 3; p < 72; p++)
      if ((p & (p - 1)) != 0) begin
        if (count == index) return 7'(p);
        count++;
      end
    return '0;
  endfunction

  function automatic logic [63:0] check_mask(logic [2:0] bit_index);
    logic [63:0] mask;
    int count;
    mask  = '0;
    count = 0;
    for (int p = 3; p < 72; p++)
      if ((p & (p - 1)) != 0) begin
        mask[count] = p[5'(bit_index)];
        count++;
      end
    return mask;
  endfunction

  localparam logic [63:0] MASK0 = check_mask(3'd0), MASK1 = check_mask(3'd1), MASK2 = check_mask(3'd2),
                          MASK3 = check_mask(3'd3), MASK4 = check_mask(3'd4), MASK5 = check_mask(3'd5),
                          MASK6 = check_mask(3'd6);

  // a data bit enters the check bits once per set position bit, so the
  // parity of the whole code is the parity of the data bits at positions
  // with an even number of set bits
  localparam logic [63:0] EVEN = ~(MASK0 ^ MASK1 ^ MASK2 ^ MASK3 ^ MASK4 ^ MASK5 ^ MASK6);

  function automatic logic [6:0] checks(logic [63:0] data);
    return {^(data & MASK6), ^(data & MASK5), ^(data & MASK4), ^(data & MASK3),
            ^(data & MASK2), ^(data & MASK1), ^(data & MASK0)};
  endfunction

  // encode
  logic [6:0] enc_check;

  assign enc_check = checks(enc_data);
  assign enc_code  = {^(enc_data & EVEN), enc_check, enc_data};

  // syndrome
  assign check_syndrome = {^check_code, checks(check_code[63:0]) ^ check_code[70:64]};

  // correct, the position is decoded in two halves that every data bit shares
  logic [7:0]  low_hot;
  logic [15:0] high_hot;

  always_comb begin
    for (int a = 0; a < 8; a++)  low_hot[a]  = fix_syndrome[2:0] == 3'(a);
    for (int b = 0; b < 16; b++) high_hot[b] = fix_syndrome[6:3] == 4'(b);
  end

  for (genvar i = 0; i < 64; i++) begin : g_fix
    localparam logic [6:0] POSITION = data_position(i);
    assign fix_data[i] = fix_word[i] ^ (fix_syndrome[7] && low_hot[POSITION[2:0]] &&
                                        high_hot[POSITION[6:3]]);
  end

  // odd parity with a syndrome beyond the last position is no single error.
  // the flags take their own syndrome, which the user may register first
  assign fix_single = flag_syndrome[7] && flag_syndrome[6:0] <= 7'd71;
  assign fix_double = flag_syndrome[6:0] != '0 && !fix_single;

endmodule
