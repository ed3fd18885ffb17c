`timescale 1ps/1ps
// Pins of one link at the far end
interface farend_wires;
  logic       tx_clk;
  logic [5:0] tx_data;
  logic       rx_clk;
  logic [5:0] rx_data;
endinterface
