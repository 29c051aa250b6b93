module fs_toeplitz (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  key_head,
  input  logic         key_bank,
  input  logic         key_wr,
  input  logic [4:0]   key_addr,
  input  logic [7:0]   key_byte,
  input  logic         clear,
  input  logic         load,
  input  logic [1:0]   load_index,
  input  logic [31:0]  load_word,
  output logic [31:0]  hash,
  output logic         done,
  output logic         bank
);

  logic [2:0]  present;
  logic [3:0]  step;

  // key bytes s to s + 4 at step s, the first key bit in bit 39. a step
  // shifts in key byte s + 5 from the unit's own copy of key bytes 0 to 15,
  // in the bank taken with the clear
  logic [39:0] window;
  logic [7:0]  key_copy [32];

  // the byte of the current step is fetched one cycle ahead into a register,
  // which keeps the byte select out of the product logic
  logic [7:0]  chunk;
  logic        chunk_ok;
  logic [3:0]  fetch;
  logic        fetch_ok;
  logic [7:0]  lane_byte [4];

  logic        step_go;
  logic [31:0] product;

  assign done     = step == 4'd12;
  assign step_go  = chunk_ok && !done;
  assign fetch    = step + 4'(step_go);
  assign fetch_ok = fetch[3:2] == 2'd0 ? present[0] : fetch[3:2] == 2'd1 ? present[1] : fetch[3:2] == 2'd2 && present[2];

  always_comb begin
    product = '0;
    for (int j = 0; j < 8; j++)
      if (chunk[7 - j]) product ^= window[39 - j -: 32];
  end

  // a clear restarts the hash, and a load in the same cycle still counts. the
  // source address loaded with the clear is its own first byte
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      present  <= '0;
      step     <= '0;
      hash     <= '0;
      window   <= '0;
      chunk    <= '0;
      chunk_ok <= 1'b0;
      bank     <= 1'b0;
    end else begin
      if (clear) begin
        step     <= '0;
        hash     <= '0;
        window   <= key_head;
        bank     <= key_bank;
        chunk    <= load_word[31:24];
        chunk_ok <= load && load_index == 2'd0;
      end else begin
        if (step_go) begin
          step   <= step + 4'd1;
          hash   <= hash ^ product;
          window <= {window[31:0], key_copy[{bank, step + 4'd5}]};
        end
        if (step_go || !chunk_ok) begin
          chunk    <= lane_byte[fetch[1:0]];
          chunk_ok <= fetch_ok;
        end
      end
      if (clear) present <= load ? 3'(1) << load_index : '0;
      else if (load) present[load_index] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (key_wr) key_copy[key_addr] <= key_byte;

  // tuple bytes by lane, word w of lane l holding byte 4w + l in wire order.
  // the lanes hold no reset, so they map to distributed ram
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [7:0] word_byte [4];

    always_ff @(posedge clk)
      if (load) word_byte[load_index] <= load_word[31 - 8 * l -: 8];

    assign lane_byte[l] = word_byte[fetch[3:2]];
  end

endmodule
