`timescale 1ps/1ps
// Behavioural model of the ECP5 edge clock divider
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  localparam int RATIO = (DIV == "2.0") ? 2 : (DIV == "4.0") ? 4 : 0;

  // Start-up phase
  // Without a reset the divider starts in a random state, so the phase of CDIVX
  // against any other divider or against the data is unknown.
  int   count;
  bit   stretch;
  logic level;

  initial begin
    if (RATIO == 0) $fatal(1, "CLKDIVF model: DIV \"%s\" is not modelled", DIV);
    count = $urandom % RATIO;
    level = (count < RATIO / 2);
    stretch = 1'b0;
  end

  assign CDIVX = level & ~RST;

  // Divider
  // After reset the counter sits two CLKI cycles before a rising edge. ALIGNWD is
  // sampled at each rising CDIVX edge and holds the counter for one CLKI cycle.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count   <= RATIO - 2;
      stretch <= 1'b0;
      level   <= 1'b0;
    end else if (stretch) begin
      stretch <= 1'b0;
    end else begin
      count <= (count + 1) % RATIO;
      level <= ((count + 1) % RATIO) < RATIO / 2;
      if ((count + 1) % RATIO == 0) stretch <= ALIGNWD;
    end
  end

endmodule
