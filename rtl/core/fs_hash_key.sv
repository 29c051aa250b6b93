module fs_hash_key #(
  parameter logic [319:0] DEFAULT_KEY =
    320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa,
  parameter int           UNITS       = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_wr,
  input  logic             cfg_rd,
  input  logic [9:2]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_hit,
  output logic [31:0]      cfg_rdata,
  output logic [39:0]      key_head,
  output logic             key_bank,
  output logic             key_wr,
  output logic [4:0]       key_addr,
  output logic [7:0]       key_byte,
  input  logic [UNITS-1:0] key_old
);

  // key word i holds key bytes 4i to 4i+3, byte 4i in bits 31:24
  logic [31:0] word [10];
  logic        in_range, tuple_write;

  assign in_range    = cfg_addr < 8'd10;
  assign tuple_write = cfg_wr && cfg_addr[9:4] == '0;

  // an ipv4 four-tuple reaches key byte 15 at most. every hash unit keeps
  // bytes 0 to 15 in two banks of its own ram and takes the bank named by
  // key_bank when a hash starts. a new key is copied into the other bank one
  // byte per cycle, once no unit still hashes with that bank's older key,
  // and key_bank turns over when the copy ends
  logic [4:0] sweep;
  logic       pending;
  logic       fill_live;
  logic [7:0] word_byte;
  logic [7:0] reset_byte;

  assign word_byte  = word[{2'b00, sweep[3:2]}][31 - 8 * sweep[1:0] -: 8];
  assign reset_byte = DEFAULT_KEY[319 - 8 * sweep[3:0] -: 8];
  assign key_wr     = !sweep[4];
  assign key_addr   = {fill_live ? key_bank : !key_bank, sweep[3:0]};
  assign key_byte   = fill_live ? reset_byte : word_byte;

  // after a reset no hash holds an older key, so the live bank is filled
  // from the reset value and the copy leads the first hash
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < 10; i++) word[i] <= DEFAULT_KEY[319 - 32 * i -: 32];
      cfg_hit   <= 1'b0;
      cfg_rdata <= '0;
      sweep     <= '0;
      pending   <= 1'b0;
      fill_live <= 1'b1;
      key_bank  <= 1'b0;
      key_head  <= DEFAULT_KEY[319 -: 40];
    end else begin
      if (fill_live) begin
        sweep <= sweep + 5'd1;
        if (sweep == 5'd15) fill_live <= 1'b0;
        if (tuple_write) pending <= 1'b1;
      end else if (!sweep[4] && !tuple_write) begin
        sweep <= sweep + 5'd1;
        if (sweep == 5'd15) begin
          key_bank <= !key_bank;
          key_head <= {word[0], word[1][31:24]};
        end
      end else if (!sweep[4]) begin
        // a write during the copy starts it again, so a bank never holds a
        // mix of two keys
        sweep   <= 5'd16;
        pending <= 1'b1;
      end else if (tuple_write) begin
        pending <= 1'b1;
      end else if (pending && key_old == '0) begin
        sweep   <= '0;
        pending <= 1'b0;
      end

      if (cfg_wr && in_range) word[cfg_addr[5:2]] <= cfg_wdata;
      cfg_hit   <= cfg_rd && in_range;
      cfg_rdata <= cfg_rd && in_range ? word[cfg_addr[5:2]] : '0;
    end

endmodule
