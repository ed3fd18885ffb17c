// Reorder buffer of one port: 48 KB in 12 rows of two EBRs, each dword half addressed on its own.
// The low and high dwords of a word sit in separate memories, so a piece or a completion that starts
// in the middle of a word is written and read without a realignment register. The read side registers
// every EBR output and then narrows 12 rows to one in two registered steps (4 to 1, then 3 to 1).
module cpl_rob
  import cpl_pkg::*;
(
  input  logic              clk,

  input  logic              wr_lo_en,
  input  logic [WORD_W-1:0] wr_lo_addr,
  input  logic [31:0]       wr_lo_data,
  input  logic              wr_hi_en,
  input  logic [WORD_W-1:0] wr_hi_addr,
  input  logic [31:0]       wr_hi_data,

  input  logic              rd_en,
  input  logic [WORD_W-1:0] rd_lo_addr,
  input  logic [WORD_W-1:0] rd_hi_addr,
  output logic [31:0]       rd_lo_data,
  output logic [31:0]       rd_hi_data
);

  logic [31:0] lo_out [ROB_ROWS];
  logic [31:0] hi_out [ROB_ROWS];
  logic [31:0] lo_reg [ROB_ROWS];
  logic [31:0] hi_reg [ROB_ROWS];

  // Rows
  for (genvar row = 0; row < ROB_ROWS; row++) begin : g_row
    sdp_ram #(.WIDTH(32), .DEPTH(ROW_DEPTH)) u_lo (
      .clk,
      .wr_en   (wr_lo_en && wr_lo_addr[12:9] == 4'(row)),
      .wr_addr (wr_lo_addr[8:0]),
      .wr_data (wr_lo_data),
      .rd_en,
      .rd_addr (rd_lo_addr[8:0]),
      .rd_data (lo_out[row])
    );

    sdp_ram #(.WIDTH(32), .DEPTH(ROW_DEPTH)) u_hi (
      .clk,
      .wr_en   (wr_hi_en && wr_hi_addr[12:9] == 4'(row)),
      .wr_addr (wr_hi_addr[8:0]),
      .wr_data (wr_hi_data),
      .rd_en,
      .rd_addr (rd_hi_addr[8:0]),
      .rd_data (hi_out[row])
    );

    always_ff @(posedge clk) begin
      lo_reg[row] <= lo_out[row];
      hi_reg[row] <= hi_out[row];
    end
  end

  // Row selects follow the data
  logic [3:0] lo_row_q [3];
  logic [3:0] hi_row_q [3];

  always_ff @(posedge clk) begin
    lo_row_q[0] <= rd_lo_addr[12:9];
    hi_row_q[0] <= rd_hi_addr[12:9];
    lo_row_q[1] <= lo_row_q[0];
    hi_row_q[1] <= hi_row_q[0];
    lo_row_q[2] <= lo_row_q[1];
    hi_row_q[2] <= hi_row_q[1];
  end

  // Four to one within each group of rows
  logic [31:0] lo_group [3];
  logic [31:0] hi_group [3];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      lo_group[g] <= lo_reg[4*g + int'(lo_row_q[1][1:0])];
      hi_group[g] <= hi_reg[4*g + int'(hi_row_q[1][1:0])];
    end
  end

  // Three to one
  always_ff @(posedge clk) begin
    rd_lo_data <= lo_group[lo_row_q[2][3:2]];
    rd_hi_data <= hi_group[hi_row_q[2][3:2]];
  end

endmodule
