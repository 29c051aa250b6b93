module fs_reset_ctrl #(
  parameter int QUIESCE_CYCLES = 64,
  parameter int RESET_CYCLES   = 16
) (
  input  logic       core_clk,
  input  logic       mem_clk,
  input  logic       usb_clk,
  input  logic [3:0] rx_clk,
  input  logic       rst_btn_n,
  input  logic       pll_locked,
  input  logic [6:0] reset_cmd,
  input  logic [3:0] rx_down,
  output logic       por_n,
  output logic [6:0] reset_busy,
  output logic [1:0] core_epoch,
  output logic [1:0] mem_epoch,
  output logic       core_rst_n,
  output logic       core_quiesce,
  output logic       mem_rst_n,
  output logic       mem_por_n,
  output logic       mem_quiesce,
  output logic       usb_rst_n,
  output logic       usb_por_n,
  output logic       usb_quiesce,
  output logic [3:0] rx_rst_n,
  output logic [3:0] rx_por_n,
  output logic [3:0] rx_quiesce
);

  localparam int CORE = 0, MEM = 1, USB = 2, RX = 3, DOMAINS = 7;
  localparam int COUNT_W = $clog2(QUIESCE_CYCLES > RESET_CYCLES ? QUIESCE_CYCLES : RESET_CYCLES) + 1;

  typedef enum logic [1:0] {IDLE, QUIESCE, RESET} phase_e;

  logic                   por_arst_n;
  phase_e                 phase [DOMAINS];
  logic [COUNT_W-1:0]     count [DOMAINS];
  logic [DOMAINS-1:0]     quiesce_req, reset_req, reset_hold, quiesce_hold;
  logic [DOMAINS-1:0]     domain_arst_n, domain_por_n, domain_rst_n, domain_quiesce;
  logic [DOMAINS-1:0]     domain_clk;

  // power-on reset: board button and pll lock, released in core_clk
  assign por_arst_n = rst_btn_n & pll_locked;

  fs_reset_sync u_por (.clk(core_clk), .arst_n(por_arst_n), .rst_n(por_n));

  // commanded reset sequence, one per domain
  for (genvar d = 0; d < DOMAINS; d++) begin : g_seq
    always_ff @(posedge core_clk or negedge por_n)
      if (!por_n) begin
        phase[d] <= IDLE;
        count[d] <= '0;
      end else begin
        case (phase[d])
          IDLE:
            if (reset_cmd[d]) begin
              phase[d] <= QUIESCE;
              count[d] <= COUNT_W'(QUIESCE_CYCLES - 1);
            end
          QUIESCE:
            if (count[d] != 0) count[d] <= count[d] - 1'b1;
            else begin
              phase[d] <= RESET;
              count[d] <= COUNT_W'(RESET_CYCLES - 1);
            end
          default:
            if (count[d] != 0) count[d] <= count[d] - 1'b1;
            else phase[d] <= IDLE;
        endcase
      end

    assign quiesce_req[d] = phase[d] != IDLE;
    assign reset_req[d]   = phase[d] == RESET;
    assign reset_busy[d]  = phase[d] != IDLE;
  end

  // clock loss holds a receive port in reset without quiesce. both levels leave
  // a flop, because a decode of the phase can glitch on its way into another clock
  always_ff @(posedge core_clk or negedge por_n)
    if (!por_n) begin
      reset_hold   <= '0;
      quiesce_hold <= '0;
    end else begin
      reset_hold   <= reset_req | {rx_down, 3'b000};
      quiesce_hold <= quiesce_req;
    end

  // epochs count the resets of their domain
  always_ff @(posedge core_clk or negedge por_n)
    if (!por_n) begin
      core_epoch <= '0;
      mem_epoch  <= '0;
    end else begin
      if (phase[CORE] == QUIESCE && count[CORE] == 0) core_epoch <= core_epoch + 1'b1;
      if (phase[MEM] == QUIESCE && count[MEM] == 0)   mem_epoch  <= mem_epoch + 1'b1;
    end

  // domain resets: asserted at once, released in the domain clock
  assign domain_clk = {rx_clk, usb_clk, mem_clk, core_clk};

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    assign domain_arst_n[d] = por_arst_n & ~reset_hold[d];

    fs_reset_sync u_por_sync (.clk(domain_clk[d]), .arst_n(por_arst_n), .rst_n(domain_por_n[d]));
    fs_reset_sync u_rst_sync (.clk(domain_clk[d]), .arst_n(domain_arst_n[d]), .rst_n(domain_rst_n[d]));
    fs_sync u_quiesce (.clk(domain_clk[d]), .rst_n(domain_por_n[d]), .d(quiesce_hold[d]), .q(domain_quiesce[d]));
  end

  assign core_rst_n   = domain_rst_n[CORE];
  assign core_quiesce = domain_quiesce[CORE];
  assign mem_rst_n    = domain_rst_n[MEM];
  assign mem_por_n    = domain_por_n[MEM];
  assign mem_quiesce  = domain_quiesce[MEM];
  assign usb_rst_n    = domain_rst_n[USB];
  assign usb_por_n    = domain_por_n[USB];
  assign usb_quiesce  = domain_quiesce[USB];
  assign rx_rst_n     = domain_rst_n[RX +: 4];
  assign rx_por_n     = domain_por_n[RX +: 4];
  assign rx_quiesce   = domain_quiesce[RX +: 4];

endmodule
