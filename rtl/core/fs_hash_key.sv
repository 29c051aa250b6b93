module fs_hash_key #(
  parameter logic [319:0] DEFAULT_KEY =
    320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [9:2]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_hit,
  output logic [31:0]  cfg_rdata,
  output logic [39:0]  key_head,
  output logic         key_wr,
  output logic [3:0]   key_addr,
  output logic [7:0]   key_byte
);

  // key word i holds key bytes 4i to 4i+3, byte 4i in bits 31:24
  logic [31:0] word [10];
  logic        in_range;

  assign in_range = cfg_addr < 8'd10;

  // an ipv4 four-tuple reaches key byte 15 at most. bytes 0 to 4 go to the
  // hash units as they are, and bytes 0 to 15 are copied into each unit's own
  // ram one byte per cycle after a reset and after every write to them
  logic [4:0] sweep;

  assign key_head = {word[0], word[1][31:24]};
  assign key_wr   = !sweep[4];
  assign key_addr = sweep[3:0];
  assign key_byte = word[{2'b00, sweep[3:2]}][31 - 8 * sweep[1:0] -: 8];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < 10; i++) word[i] <= DEFAULT_KEY[319 - 32 * i -: 32];
      cfg_hit   <= 1'b0;
      cfg_rdata <= '0;
      sweep     <= '0;
    end else begin
      if (cfg_wr && cfg_addr[9:4] == '0) sweep <= '0;
      else if (!sweep[4])            sweep <= sweep + 5'd1;
      if (cfg_wr && in_range) word[cfg_addr[5:2]] <= cfg_wdata;
      cfg_hit   <= cfg_rd && in_range;
      cfg_rdata <= cfg_rd && in_range ? word[cfg_addr[5:2]] : '0;
    end

endmodule
