`timescale 1ps / 1ps

module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  parameter int    LOCK_CYCLES = 64
) (
  input  logic CLKI, CLKFB,
  input  logic PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // behavioural model: clkop feedback only, static phase only
  realtime in_period, vco_period, last_edge;
  int      stable;
  logic    running;

  initial begin
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL model: only CLKOP feedback is modelled");
    if (DPHASE_SOURCE != "DISABLED") $fatal(1, "EHXPLLL model: dynamic phase is not modelled");
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = '0;
    running = 1'b0;
    stable = 0;
    last_edge = 0;
    in_period = 0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // input period and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable = 0;
      LOCK <= 1'b0;
    end else begin
      realtime now;
      now = $realtime;
      if (last_edge > 0) begin
        if (in_period > 0 && (now - last_edge > in_period * 1.01 || now - last_edge < in_period * 0.99))
          stable = 0;
        in_period = now - last_edge;
        stable = stable + 1;
      end
      last_edge = now;
      vco_period = in_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
      if (stable == 2 && !running) begin
        running = 1'b1;
        fork
          output_clock(0);
          output_clock(1);
          output_clock(2);
          output_clock(3);
        join_none
      end
      LOCK <= stable >= LOCK_CYCLES;
    end
  end

  // missing input edges drop lock
  always begin
    #1000;
    if (LOCK && in_period > 0 && $realtime - last_edge > 2 * in_period) begin
      LOCK <= 1'b0;
      stable = 0;
    end
  end

  task automatic output_clock(input int index);
    int      div, cphase, fphase;
    string   enable;
    realtime shift;
    case (index)
      0: begin div = CLKOP_DIV;  cphase = CLKOP_CPHASE;  fphase = CLKOP_FPHASE;  enable = CLKOP_ENABLE;  end
      1: begin div = CLKOS_DIV;  cphase = CLKOS_CPHASE;  fphase = CLKOS_FPHASE;  enable = CLKOS_ENABLE;  end
      2: begin div = CLKOS2_DIV; cphase = CLKOS2_CPHASE; fphase = CLKOS2_FPHASE; enable = CLKOS2_ENABLE; end
      default: begin div = CLKOS3_DIV; cphase = CLKOS3_CPHASE; fphase = CLKOS3_FPHASE; enable = CLKOS3_ENABLE; end
    endcase
    if (enable != "ENABLED") return;
    shift = (cphase - (div - 1) + fphase / 8.0) * vco_period;
    if (shift < 0) shift = shift + div * vco_period;
    #(shift);
    forever begin
      drive(index, 1'b1);
      #(div * vco_period / 2);
      drive(index, 1'b0);
      #(div * vco_period - div * vco_period / 2);
    end
  endtask

  task automatic drive(input int index, input logic level);
    case (index)
      0: CLKOP = level;
      1: CLKOS = level;
      2: CLKOS2 = level;
      default: CLKOS3 = level;
    endcase
  endtask

endmodule
