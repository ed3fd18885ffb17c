`timescale 1ps/1ps
// Behavioural model of the ECP5 edge clock synchronizer
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic gated = 1'b0;

  // The gate changes only while ECLKI is low, so ECLKO never carries a short pulse
  always @(negedge ECLKI or posedge STOP or negedge STOP) begin
    if (!ECLKI) gated <= STOP;
  end

  assign ECLKO = ECLKI & ~gated;

endmodule
