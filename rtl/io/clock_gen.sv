// Clock generation of the bridge
//
// The transmit PLL on the left side makes the 300 MHz edge clock, which enters
// one ECLKSYNCB in each of banks 7 and 6, and a phase-aligned 150 MHz system
// clock for every transmit gearbox. The core PLL makes core_clk and the
// oscillator itself, through a global buffer, is reg_clk. Each forwarded receive
// clock enters its own ECLKSYNCB and is halved by a CLKDIVF for the capture logic.
// Unused PLL outputs and the bridge's CLK1 input are left open on purpose
// verilator lint_off PINCONNECTEMPTY
module clock_gen (
  input  logic       osc_clk,
  input  logic       pll_reset,

  output logic       reg_clk,
  output logic       core_clk,
  output logic       core_pll_lock,

  input  logic       tx_eclk_stop,
  output logic       tx_eclk_bank7,
  output logic       tx_eclk_bank6,
  output logic       tx_sclk,
  output logic       tx_pll_lock,

  input  logic [3:0] rx_clk_in,
  input  logic [3:0] rx_eclk_stop,
  input  logic [3:0] rx_div_reset,
  input  logic [3:0] rx_div_align,
  output logic [3:0] rx_eclk,
  output logic [3:0] rx_sclk
);

  logic tx_pll_op;

  // Register clock
  DCCA reg_buffer (
    .CLKI (osc_clk),
    .CE   (1'b1),
    .CLKO (reg_clk)
  );

  // Transmit PLL, VCO 600 MHz
  // CLKOP_CPHASE and CLKOS_CPHASE are equal, so both outputs wait the same number
  // of VCO cycles and every CLKOS rising edge falls on a CLKOP rising edge.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "300" *)
  (* FREQUENCY_PIN_CLKOS = "150" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("ENABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (12),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (2),
    .CLKOP_CPHASE     (1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (1),
    .CLKOS_FPHASE     (0)
  ) tx_pll (
    .CLKI         (osc_clk),
    .CLKFB        (tx_pll_op),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_reset),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_pll_op),
    .CLKOS        (tx_sclk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (tx_pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Transmit edge clocks
  // Bank 7 takes its edge clock through the side's bridge, which nextpnr always
  // assigns to ECLK1 on the left. That leaves ECLK0 and CLKDIV0 of bank 7 to the
  // upstream receive clock and ECLK1 and CLKDIV1 of bank 6 to port 0. CLK1 stays
  // open because its input mux is the one bank 6 needs for the port 0 clock.
  logic tx_bridge_out;

  ECLKBRIDGECS tx_bridge (
    .CLK0   (tx_pll_op),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (tx_bridge_out)
  );

  ECLKSYNCB tx_sync_bank7 (
    .ECLKI (tx_bridge_out),
    .STOP  (tx_eclk_stop),
    .ECLKO (tx_eclk_bank7)
  );

  ECLKSYNCB tx_sync_bank6 (
    .ECLKI (tx_pll_op),
    .STOP  (tx_eclk_stop),
    .ECLKO (tx_eclk_bank6)
  );

  // Core PLL, VCO 630 MHz
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "90" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("ENABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (5),
    .CLKFB_DIV        (18),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (7),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0)
  ) core_pll (
    .CLKI         (osc_clk),
    .CLKFB        (core_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_reset),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (core_pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Receive edge and system clocks
  for (genvar link = 0; link < 4; link++) begin : g_rx
    ECLKSYNCB rx_sync (
      .ECLKI (rx_clk_in[link]),
      .STOP  (rx_eclk_stop[link]),
      .ECLKO (rx_eclk[link])
    );

    CLKDIVF #(
      .DIV ("2.0"),
      .GSR ("DISABLED")
    ) rx_divider (
      .CLKI    (rx_eclk[link]),
      .RST     (rx_div_reset[link]),
      .ALIGNWD (rx_div_align[link]),
      .CDIVX   (rx_sclk[link])
    );
  end

endmodule
// verilator lint_on PINCONNECTEMPTY
