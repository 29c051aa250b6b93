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
  output logic [127:0] key
);

  // key word i holds key bytes 4i to 4i+3, byte 4i in bits 31:24
  logic [31:0] word [10];
  logic        in_range;

  assign in_range = cfg_addr < 8'd10;

  // an ipv4 four-tuple of 96 bits reaches key bit 126 at most
  assign key = {word[0], word[1], word[2], word[3]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < 10; i++) word[i] <= DEFAULT_KEY[319 - 32 * i -: 32];
      cfg_hit   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (cfg_wr && in_range) word[cfg_addr[5:2]] <= cfg_wdata;
      cfg_hit   <= cfg_rd && in_range;
      cfg_rdata <= cfg_rd && in_range ? word[cfg_addr[5:2]] : '0;
    end

endmodule
