`timescale 1ps/1ps
// Behavioural model of the ECP5 PLL
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter longint LOCK_TIME_PS    = 10_000_000
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  /* verilator lint_off WIDTHEXPAND */
  localparam int FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV :
      (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
  /* verilator lint_on WIDTHEXPAND */

  // Phase of each output in eighths of a VCO cycle, CLKOP being the reference
  localparam int PHASE_OP  = 0;
  localparam int PHASE_OS  = 8 * (CLKOS_CPHASE - CLKOP_CPHASE) + CLKOS_FPHASE - CLKOP_FPHASE;
  localparam int PHASE_OS2 = 8 * (CLKOS2_CPHASE - CLKOP_CPHASE) + CLKOS2_FPHASE - CLKOP_FPHASE;
  localparam int PHASE_OS3 = 8 * (CLKOS3_CPHASE - CLKOP_CPHASE) + CLKOS3_FPHASE - CLKOP_FPHASE;

  wire in_reset = (PLLRST_ENA == "ENABLED") && RST;

  // Reference measurement
  // The input period is averaged over the reference edges seen before lock. The
  // output frequencies are then fixed, so a later change of CLKI is not followed.
  longint first_edge = -1;
  longint last_edge = -1;
  longint edges = 0;
  longint start_time = 0;
  longint input_period_fs = 0;
  longint origin_fs = 0;
  bit     running = 1'b0;
  event   outputs_start;

  // Power-up
  // The outputs are first set at 1 ps, so a four-state simulator shows them
  // unknown until the PLL has power and LOCK falls after time zero. Every
  // edge-triggered reset behind LOCK then sees that fall, whatever order the
  // simulator starts its processes in, and a reset held from time zero leaves
  // LOCK alone until then. A two-state simulator starts them at 0.
  bit powered = 1'b0;

  initial begin
    #1 {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = 5'b00000;
    powered = 1'b1;
  end

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  always @(posedge CLKI or posedge in_reset) begin
    if (in_reset) begin
      running = 1'b0;
      if (powered) LOCK = 1'b0;
      edges = 0;
      first_edge = -1;
    end else begin
      if (first_edge < 0) begin
        first_edge = $time;
        start_time = $time;
      end
      last_edge = $time;
      edges = edges + 1;
      if (!running && edges > 4 && $time - start_time >= LOCK_TIME_PS) begin
        input_period_fs = ((last_edge - first_edge) * 1000) / (edges - 1);
        origin_fs = longint'($time) * 1000;
        running = 1'b1;
        LOCK = 1'b1;
        -> outputs_start;
      end
    end
  end

  // Output dividers
  // Each edge time is computed afresh from the lock origin, counted in eighths of
  // a VCO cycle, so no rounding builds up and edges of two outputs that coincide
  // in the VCO fall in the same picosecond.
  task automatic run_output(input int divider, input int phase_eighths, input int which);
    longint half_eighths;
    longint offset_eighths;
    longint edge_fs;
    longint count;
    half_eighths = 4 * divider;
    offset_eighths = longint'(phase_eighths);
    while (offset_eighths < 0) offset_eighths = offset_eighths + 2 * half_eighths;
    count = 0;
    while (running) begin
      edge_fs = origin_fs + ((offset_eighths + count * half_eighths) * input_period_fs * CLKI_DIV) /
                            (CLKFB_DIV * FEEDBACK_DIV * 8);
      if (edge_fs / 1000 > $time) begin
        /* verilator lint_off ZERODLY */
        #(edge_fs / 1000 - $time);
        /* verilator lint_on ZERODLY */
      end
      if (!running) break;
      case (which)
        0: CLKOP = ~count[0];
        1: CLKOS = ~count[0];
        2: CLKOS2 = ~count[0];
        default: CLKOS3 = ~count[0];
      endcase
      count = count + 1;
    end
    case (which)
      0: CLKOP = 1'b0;
      1: CLKOS = 1'b0;
      2: CLKOS2 = 1'b0;
      default: CLKOS3 = 1'b0;
    endcase
  endtask

  initial forever begin
    @(outputs_start);
    if (CLKOP_ENABLE == "ENABLED") fork run_output(CLKOP_DIV, PHASE_OP, 0); join_none
    if (CLKOS_ENABLE == "ENABLED") fork run_output(CLKOS_DIV, PHASE_OS, 1); join_none
    if (CLKOS2_ENABLE == "ENABLED") fork run_output(CLKOS2_DIV, PHASE_OS2, 2); join_none
    if (CLKOS3_ENABLE == "ENABLED") fork run_output(CLKOS3_DIV, PHASE_OS3, 3); join_none
  end

endmodule
