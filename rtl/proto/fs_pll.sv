module fs_pll #(
  parameter int SDRAM_DELAY_PS = 0
) (
  input  logic clk25,
  output logic core_clk,
  output logic mem_clk,
  output logic tx_clk90,
  output logic sdram_clk,
  output logic locked
);

  // 25 MHz in, 500 MHz vco with clkop as feedback (25 x 5 x 4)
  localparam int VCO_PS = 2000;

  // a zero-phase output has cphase = div - 1, and every extra vco cycle
  // (cphase) or eighth of one (fphase) delays that output
  localparam int SDRAM_EIGHTHS = SDRAM_DELAY_PS / (VCO_PS / 8);

  if (SDRAM_DELAY_PS % (VCO_PS / 8) != 0 || SDRAM_DELAY_PS < 0 || SDRAM_DELAY_PS >= 8000) begin : g_bad_delay
    $error("SDRAM_DELAY_PS must be a multiple of 250 below 8000");
  end

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "50",
     FREQUENCY_PIN_CLKOS2 = "125", FREQUENCY_PIN_CLKOS3 = "125" *)
  EHXPLLL #(
    .PLLRST_ENA     ("DISABLED"),
    .INTFB_WAKE     ("DISABLED"),
    .STDBY_ENABLE   ("DISABLED"),
    .DPHASE_SOURCE  ("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .FEEDBK_PATH    ("CLKOP"),
    .CLKI_DIV       (1),
    .CLKFB_DIV      (5),
    .CLKOP_ENABLE   ("ENABLED"),
    .CLKOP_DIV      (4),
    .CLKOP_CPHASE   (3),
    .CLKOP_FPHASE   (0),
    .CLKOS_ENABLE   ("ENABLED"),
    .CLKOS_DIV      (10),
    .CLKOS_CPHASE   (9),
    .CLKOS_FPHASE   (0),
    .CLKOS2_ENABLE  ("ENABLED"),
    .CLKOS2_DIV     (4),
    .CLKOS2_CPHASE  (4),
    .CLKOS2_FPHASE  (0),
    .CLKOS3_ENABLE  ("ENABLED"),
    .CLKOS3_DIV     (4),
    .CLKOS3_CPHASE  (3 + SDRAM_EIGHTHS / 8),
    .CLKOS3_FPHASE  (SDRAM_EIGHTHS % 8)
  ) u_pll (
    .CLKI        (clk25),
    .CLKFB       (mem_clk),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (mem_clk),
    .CLKOS       (core_clk),
    .CLKOS2      (tx_clk90),
    .CLKOS3      (sdram_clk),
    .LOCK        (locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

endmodule
