`timescale 1ps/1ps
// Behavioural model of the ECP5 global clock buffer with enable
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enabled = 1'b1;

  always @(negedge CLKI or posedge CE or negedge CE) begin
    if (!CLKI) enabled <= CE;
  end

  assign CLKO = CLKI & enabled;

endmodule
