`timescale 1ps/1ps
// Behavioural model of the ECP5 4:1 output gearbox
module ODDRX2F #(
  parameter GSR = "ENABLED",
  parameter longint SCLK_WINDOW_PS = 1200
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

  // SCLK phase
  // Every rising SCLK edge must come within SCLK_WINDOW_PS of a rising ECLK
  // edge, as it does when SCLK is the CLKDIVF output of this ECLK or a PLL
  // output in phase with it. The check runs once ECLK has run for a whole SCLK
  // cycle, so a stopped edge clock or a held gearbox is never flagged.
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
      $fatal(1, "ODDRX2F %m: SCLK edge at %0d ps comes %0d ps after an ECLK rising edge, outside its %0d ps window",
             sclk_edge, sclk_edge - eclk_rise, SCLK_WINDOW_PS);
  endtask

  always @(posedge SCLK) begin
    if (sclk_rise >= 0) sclk_period = $time - sclk_rise;
    sclk_rise = $time;
    if (!RST) fork check_sclk_phase($time, sclk_period); join_none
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
