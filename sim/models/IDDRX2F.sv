`timescale 1ps/1ps
// Behavioural model of the ECP5 4:1 input gearbox
module IDDRX2F #(
  parameter GSR       = "ENABLED",
  parameter longint SETUP_PS = 150,
  parameter longint HOLD_PS  = 150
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
