module fs_sdram_io (
  input  logic        mem_clk,
  input  logic        sdram_clk,

  input  logic [3:0]  sd_cmd,
  input  logic [1:0]  sd_ba,
  input  logic [11:0] sd_a,
  input  logic [31:0] sd_dq_o,
  input  logic        sd_dq_oe,
  input  logic [3:0]  sd_dqm,
  output logic [31:0] sd_dq_i,

  output logic        sdram_clk_pin,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // the pin registers sit in the pio and have no reset, because the
  // controller's outputs fall back to command inhibit, released data and masked bytes as
  // soon as its reset asserts and these registers pass that on at the next
  // edge, so a reset never changes a pin between clock edges. the initial
  // values hold the same state from configuration on
  (* syn_useioff = 1 *) logic        cs_n_q, ras_n_q, cas_n_q, we_n_q;
  (* syn_useioff = 1 *) logic [1:0]  ba_q;
  (* syn_useioff = 1 *) logic [11:0] a_q;
  (* syn_useioff = 1 *) logic [3:0]  dqm_q;
  (* syn_useioff = 1 *) logic [31:0] dq_o_q;
  (* syn_useioff = 1, keep *) logic [31:0] dq_t_q;
  (* syn_useioff = 1 *) logic [31:0] dq_i_q;

  logic [31:0] dq_pad_in;

  initial begin
    {cs_n_q, ras_n_q, cas_n_q, we_n_q} = 4'b1111;
    ba_q   = '0;
    a_q    = '0;
    dqm_q  = '1;
    dq_o_q = '0;
    dq_t_q = '1;
    dq_i_q = '0;
  end

  always_ff @(posedge mem_clk) begin
    {cs_n_q, ras_n_q, cas_n_q, we_n_q} <= sd_cmd;
    ba_q   <= sd_ba;
    a_q    <= sd_a;
    dqm_q  <= sd_dqm;
    dq_o_q <= sd_dq_o;
    dq_i_q <= dq_pad_in;
  end

  // one release register per pad, kept apart so that each sits in its pio.
  // From a single fabric register the enable reaches the farthest pad too
  // late for the first word of a write burst
  for (genvar i = 0; i < 32; i++) begin : g_release
    (* keep *) always_ff @(posedge mem_clk) dq_t_q[i] <= ~sd_dq_oe;
  end

  assign sdram_cke   = 1'b1;
  assign sdram_cs_n  = cs_n_q;
  assign sdram_ras_n = ras_n_q;
  assign sdram_cas_n = cas_n_q;
  assign sdram_we_n  = we_n_q;
  assign sdram_ba    = ba_q;
  assign sdram_a     = a_q;
  assign sdram_dqm   = dqm_q;
  assign sd_dq_i = dq_i_q;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    BB u_pad (.I(dq_o_q[i]), .T(dq_t_q[i]), .O(dq_pad_in[i]), .B(sdram_dq[i]));
  end

  // forwarded clock, in phase with sdram_clk
  ODDRX1F u_clk (.D0(1'b1), .D1(1'b0), .SCLK(sdram_clk), .RST(1'b0), .Q(sdram_clk_pin));

endmodule
