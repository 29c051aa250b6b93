module fs_toeplitz (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] key,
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
  logic [2:0]  step;

  logic        step_go;
  logic [15:0] chunk;
  logic [46:0] window;
  logic [31:0] product;

  assign step_go = step < 3'd6 && present[step[2:1]];
  assign chunk   = step[0] ? tuple[step[2:1]][15:0] : tuple[step[2:1]][31:16];
  assign window  = key[319 - 16 * step -: 47];
  assign done    = step == 3'd6;

  always_comb begin
    product = '0;
    for (int j = 0; j < 16; j++)
      if (chunk[15 - j]) product ^= window[46 - j -: 32];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      present <= '0;
      step    <= '0;
      hash    <= '0;
      for (int i = 0; i < 3; i++) tuple[i] <= '0;
    end else if (clear) begin
      present <= '0;
      step    <= '0;
      hash    <= '0;
    end else begin
      if (load) begin
        tuple[load_index]   <= load_word;
        present[load_index] <= 1'b1;
      end
      if (step_go) begin
        hash <= hash ^ product;
        step <= step + 3'd1;
      end
    end

endmodule
