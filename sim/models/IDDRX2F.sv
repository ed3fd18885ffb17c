`timescale 1ps/1ps
// Behavioural model of the ECP5 4:1 input gearbox
module IDDRX2F #(
  parameter GSR       = "ENABLED",
  parameter longint SETUP_PS = 150,
  parameter longint HOLD_PS  = 150,
  parameter longint SCLK_WINDOW_PS = 1200
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  // Capture on both ECLK edges
  // A sample closer to an edge of D than the setup or hold time returns a random
  // bit. The hold check runs when D moves after the sample, so no extra wake-up
  // is needed.
  logic [15:0] samples = '0;
  longint      last_d_edge = -1_000_000;
  longint      last_sample = -1_000_000;
  int          slip = 0;
  int          base;
  logic        sample_bit;

  always @(posedge D or negedge D) begin
    last_d_edge = $time;
    if ($time - last_sample < HOLD_PS) samples[0] = 1'($urandom);
  end

  always @(posedge ECLK or negedge ECLK) begin
    last_sample = $time;
    if ($time - last_d_edge < SETUP_PS) sample_bit = 1'($urandom);
    else sample_bit = D;
    samples = {samples[14:0], sample_bit};
  end

  // SCLK phase
  // Every rising SCLK edge must come within SCLK_WINDOW_PS of a rising ECLK
  // edge, as it does when SCLK is the CLKDIVF output of this ECLK. The check
  // runs once ECLK has run for a whole SCLK cycle, so a stopped edge clock or a
  // held gearbox is never flagged.
  longint eclk_rise = -1_000_000_000;
  longint eclk_rise_before = -1_000_000_000;
  longint sclk_rise = -1;
  longint sclk_period = 0;

  always @(posedge ECLK) begin
    eclk_rise_before = eclk_rise;
    eclk_rise = $time;
  end

  task automatic check_sclk_phase(input longint sclk_edge, input longint period);
    #(SCLK_WINDOW_PS);
    if (!RST && period > 0 && eclk_rise_before > sclk_edge - period - SCLK_WINDOW_PS &&
        eclk_rise < sclk_edge - SCLK_WINDOW_PS)
      $fatal(1, "IDDRX2F %m: SCLK edge at %0d ps comes %0d ps after an ECLK rising edge, outside its %0d ps window",
             sclk_edge, sclk_edge - eclk_rise, SCLK_WINDOW_PS);
  endtask

  always @(posedge SCLK) begin
    if (sclk_rise >= 0) sclk_period = $time - sclk_rise;
    sclk_rise = $time;
    if (!RST) fork check_sclk_phase($time, sclk_period); join_none
  end

  // Word output
  // The word is built from the bits sampled strictly before this SCLK edge,
  // whatever order the simulator runs the coincident ECLK edge in. Each slip moves
  // the boundary one bit later; after four the model is back at its first boundary.
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      slip <= 0;
      {Q3, Q2, Q1, Q0} <= 4'b0000;
    end else begin
      base = ((last_sample == $time) ? 1 : 0) + 3 - slip;
      Q3 <= samples[base];
      Q2 <= samples[base + 1];
      Q1 <= samples[base + 2];
      Q0 <= samples[base + 3];
      if (ALIGNWD) slip <= (slip + 1) % 4;
    end
  end

endmodule
