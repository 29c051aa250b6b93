module fs_flow_table
  import fs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              clear_done,

  // lookup, corrected entries two cycles after the request
  input  logic              rd_en,
  input  logic [SET_W-1:0]  rd_set,
  output flow_entry_t       rd_entry  [2],
  output logic              rd_single [2],
  output logic              rd_double [2],
  output logic [2:0]        rd_double_word [2],

  // write back
  input  logic [1:0]        wr_en,
  input  logic [SET_W-1:0]  wr_set,
  input  flow_entry_t       wr_entry [2],

  // error injection window
  input  logic              cfg_wr,
  input  logic              cfg_rd,
  input  logic [9:2]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic [31:0]       cfg_rdata
);

  localparam int WORDS = 6;

  // clear after reset
  logic [SET_W:0] clear_set;

  assign clear_done = clear_set[SET_W];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           clear_set <= '0;
    else if (!clear_done) clear_set <= clear_set + 1'b1;

  // injection registers
  logic [71:0]      inject_mask;
  logic [2:0]       inject_word;
  logic             inject_armed;
  logic             inject_match;
  logic [SET_W-1:0] inject_set;
  logic [WORDS-1:0] inject_hit;
  logic [71:0]      wr_code [WORDS];
  logic [71:0]      wr_stored [WORDS];
  logic [SET_W-1:0] captured_set;
  logic [71:0]      captured_code;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      inject_mask   <= '0;
      inject_word   <= '0;
      inject_armed  <= 1'b0;
      inject_match  <= 1'b0;
      inject_set    <= '0;
      captured_set  <= '0;
      captured_code <= '0;
      cfg_rdata     <= '0;
    end else begin
      if (inject_hit != '0) begin
        inject_armed <= 1'b0;
        captured_set <= wr_set;
      end
      for (int k = 0; k < WORDS; k++)
        if (inject_hit[k]) captured_code <= wr_code[k];
      if (cfg_wr)
        case (cfg_addr)
          8'h00: inject_mask[31:0]  <= cfg_wdata;
          8'h01: inject_mask[63:32] <= cfg_wdata;
          8'h02: inject_mask[71:64] <= cfg_wdata[7:0];
          8'h03: begin
            inject_armed <= cfg_wdata[0];
            inject_word  <= cfg_wdata[6:4];
            inject_match <= cfg_wdata[8];
            inject_set   <= cfg_wdata[16 +: SET_W];
          end
          default: ;
        endcase
      cfg_rdata <= '0;
      if (cfg_rd)
        case (cfg_addr)
          8'h00: cfg_rdata <= inject_mask[31:0];
          8'h01: cfg_rdata <= inject_mask[63:32];
          8'h02: cfg_rdata <= {24'h0, inject_mask[71:64]};
          8'h03: cfg_rdata <= {6'h0, inject_set, 7'h0, inject_match, 1'b0, inject_word, 3'h0, inject_armed};
          8'h04: cfg_rdata <= {31'h0, clear_done};
          8'h05: cfg_rdata <= {22'h0, captured_set};
          8'h06: cfg_rdata <= captured_code[31:0];
          8'h07: cfg_rdata <= captured_code[63:32];
          8'h08: cfg_rdata <= {24'h0, captured_code[71:64]};
          default: ;
        endcase
    end

  // word rams, way w word k is ram 3w + k
  logic [71:0]      raw      [WORDS];
  logic [7:0]       syndrome [WORDS];
  logic [7:0]       syndrome_held [WORDS];
  logic [63:0]      fixed    [WORDS];
  logic [WORDS-1:0] single, double;

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic [63:0] wr_word;
    logic        write;

    assign wr_word = wr_entry[k / 3][64 * (k % 3) +: 64];
    assign write   = !clear_done || wr_en[k / 3];
    assign inject_hit[k] = clear_done && write && inject_armed && inject_word == 3'(k) &&
                           (!inject_match || wr_set == inject_set);

    // the clear writes the zero codeword, gated after the encoder where the
    // injection mask is applied anyway
    assign wr_stored[k] = (clear_done ? wr_code[k] : '0) ^ (inject_hit[k] ? inject_mask : '0);

    fs_secded u_code (
      .enc_data      (wr_word),
      .enc_code      (wr_code[k]),
      .check_code    (raw[k]),
      .check_syndrome(syndrome[k]),
      .fix_word      (raw[k][63:0]),
      .fix_syndrome  (syndrome[k]),
      .fix_data      (fixed[k]),
      .flag_syndrome (syndrome_held[k]),
      .fix_single    (single[k]),
      .fix_double    (double[k])
    );

    always_ff @(posedge clk) syndrome_held[k] <= syndrome[k];

    fs_sram_dp #(.WIDTH(72), .DEPTH(FLOW_SETS)) u_ram (
      .wr_clk (clk),
      .wr_en  (write),
      .wr_addr(clear_done ? wr_set : clear_set[SET_W-1:0]),
      .wr_data(wr_stored[k]),
      .rd_clk (clk),
      .rd_en  (rd_en),
      .rd_addr(rd_set),
      .rd_data(raw[k])
    );
  end

  // corrected entries. the error flags come from the registered syndromes,
  // which takes the flag decode off the ram output path of phase 2
  always_ff @(posedge clk)
    for (int w = 0; w < 2; w++) rd_entry[w] <= {fixed[3 * w + 2], fixed[3 * w + 1], fixed[3 * w]};

  always_comb
    for (int w = 0; w < 2; w++) begin
      rd_single[w]      = |single[3 * w +: 3];
      rd_double[w]      = |double[3 * w +: 3];
      rd_double_word[w] = double[3 * w +: 3];
    end

endmodule
