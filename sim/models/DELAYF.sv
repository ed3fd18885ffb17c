`timescale 1ps/1ps
// Behavioural model of the ECP5 input delay cell
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0,
  parameter int    TAP_PS    = 25
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  localparam int LAST_TAP = 127;

  int tap = DEL_VALUE;

  initial Z = 1'b0;

  // Tap counter
  always @(negedge LOADN) tap = DEL_VALUE;

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && tap < LAST_TAP) tap = tap + 1;
      else if (DIRECTION && tap > 0) tap = tap - 1;
    end
  end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == LAST_TAP);

  // Transport delay
  // Every edge of A is carried by its own process, so edges closer together
  // than the delay all arrive, as on the real delay line.
  task automatic carry(input logic value, input int delay_ps);
    /* verilator lint_off ZERODLY */
    #(delay_ps) Z = value;
    /* verilator lint_on ZERODLY */
  endtask

  initial forever begin
    @(A);
    if (!LOADN) tap = DEL_VALUE;
    fork
      carry(A, tap * TAP_PS);
    join_none
  end

endmodule
