module fs_toeplitz (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] key,
  input  logic         clear,
  input  logic         load,
  input  logic [1:0]   load_index,
  input  logic [31:0]  load_word,
  output logic [31:0]  hash,
  output logic         done
);

  // tuple words in wire order, most significant byte first on the wire
  logic [31:0] tuple [3];
  logic [2:0]  present;
  logic [3:0]  step;

  // key bits from the current tuple byte on, key bit 0 in bit 127
  logic [127:0] window;

  logic        step_go;
  logic [31:0] word;
  // kept apart, because merging the byte select into the product tree
  // costs about 130 more LUTs
  (* keep *) logic [7:0] chunk;
  logic [31:0] product;

  assign done    = step == 4'd12;
  assign step_go = step[3:2] == 2'd0 ? present[0] : step[3:2] == 2'd1 ? present[1] : step[3:2] == 2'd2 && present[2];
  assign word    = step[3] ? tuple[2] : step[2] ? tuple[1] : tuple[0];
  assign chunk   = word[31 - 8 * step[1:0] -: 8];

  always_comb begin
    product = '0;
    for (int j = 0; j < 8; j++)
      if (chunk[7 - j]) product ^= window[127 - j -: 32];
  end

  // a clear restarts the hash, and a load in the same cycle still counts
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      present <= '0;
      step    <= '0;
      hash    <= '0;
      window  <= '0;
      for (int i = 0; i < 3; i++) tuple[i] <= '0;
    end else begin
      if (clear) begin
        step   <= '0;
        hash   <= '0;
        window <= key;
      end else if (step_go) begin
        step   <= step + 4'd1;
        hash   <= hash ^ product;
        window <= window << 8;
      end
      if (load) tuple[load_index] <= load_word;
      if (clear) present <= load ? 3'(1) << load_index : '0;
      else if (load) present[load_index] <= 1'b1;
    end

endmodule
