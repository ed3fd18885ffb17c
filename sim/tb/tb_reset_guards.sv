`timescale 1ps/1ps
// Reset guards bound into every crossing of the design: no side takes a transfer while the
// logic on the other side is in reset

// A write taken while the reader is in reset, or a read taken while the writer is
module tb_fifo_guard (
  input logic wr_clk,
  input logic wr_rst_n,
  input logic wr_en,
  input logic wr_full,
  input logic rd_clk,
  input logic rd_rst_n,
  input logic rd_en,
  input logic rd_empty
);
  string where;

  initial where = $sformatf("%m");

  always @(posedge wr_clk)
    if (wr_rst_n === 1'b1 && wr_en === 1'b1 && wr_full === 1'b0 && rd_rst_n !== 1'b1)
      tb_pkg::guard_violation(where, "write taken while the read side is in reset");

  always @(posedge rd_clk)
    if (rd_rst_n === 1'b1 && rd_en === 1'b1 && rd_empty === 1'b0 && wr_rst_n !== 1'b1)
      tb_pkg::guard_violation(where, "read taken while the write side is in reset");
endmodule

// While the source is in reset the destination may take the reset value and nothing else
module tb_bus_sync_guard #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input logic             src_rst_n,
  input logic             dst_clk,
  input logic             dst_rst_n,
  input logic [WIDTH-1:0] dst_data
);
  string where;
  logic [WIDTH-1:0] last;

  initial where = $sformatf("%m");

  always @(posedge dst_clk) begin
    if (dst_rst_n === 1'b1 && src_rst_n !== 1'b1 && dst_data !== last && dst_data !== RESET_VALUE)
      tb_pkg::guard_violation(where, "destination took a new value while the source is in reset");
    last <= dst_data;
  end
endmodule

// No pulse comes out while the source is in reset
module tb_pulse_guard (
  input logic src_rst_n,
  input logic dst_clk,
  input logic dst_rst_n,
  input logic dst_pulse
);
  string where;

  initial where = $sformatf("%m");

  always @(posedge dst_clk)
    if (dst_rst_n === 1'b1 && dst_pulse === 1'b1 && src_rst_n !== 1'b1)
      tb_pkg::guard_violation(where, "pulse delivered while the source is in reset");
endmodule

// Register file: MISO low and no in-band access completed while reg_clk is in reset
module tb_regfile_guard (
  input logic core_clk,
  input logic core_rst_n,
  input logic reg_clk,
  input logic reg_rst_n,
  input logic spi_miso,
  input logic bar0_done
);
  string where;

  initial where = $sformatf("%m");

  always @(posedge reg_clk)
    if (reg_rst_n !== 1'b1 && spi_miso !== 1'b0)
      tb_pkg::guard_violation(where, "MISO not low while the register file is in reset");

  always @(posedge core_clk)
    if (core_rst_n === 1'b1 && bar0_done === 1'b1 && reg_rst_n !== 1'b1)
      tb_pkg::guard_violation(where, "in-band register access completed while the register file is in reset");
endmodule

bind async_fifo tb_fifo_guard reset_guard (.*);
bind phy_bus_sync tb_bus_sync_guard #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) reset_guard (.*);
bind pulse_sync tb_pulse_guard reset_guard (.*);
bind regfile tb_regfile_guard reset_guard (.*);
