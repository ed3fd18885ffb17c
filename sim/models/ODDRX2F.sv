`timescale 1ps/1ps
// Behavioural model of the ECP5 4:1 output gearbox
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);

  logic [3:0] held = 4'b0000;
  logic [3:0] shift = 4'b0000;
  int         position = 0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) held <= 4'b0000;
    else held <= {D3, D2, D1, D0};
  end

  // Serializer
  // The word is loaded on the ECLK falling edge in the high half of SCLK, where
  // SCLK is stable, and D0 leaves on the next rising ECLK edge.
  always @(posedge ECLK or negedge ECLK) begin
    if (RST) begin
      Q <= 1'b0;
      shift <= 4'b0000;
      position <= 0;
    end else if (!ECLK && SCLK) begin
      Q <= shift[3];
      shift <= held;
      position <= 0;
    end else begin
      Q <= shift[position];
      position <= position + 1;
    end
  end

endmodule
