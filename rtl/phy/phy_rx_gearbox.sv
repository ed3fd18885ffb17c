// Destriped rows of LANES bytes into 64-bit beats of the byte stream
module phy_rx_gearbox #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        row_valid,
  input  logic [7:0]  row [LANES],
  output logic [63:0] beat,
  output logic        beat_valid
);

  function automatic int gcd(int a, int b);
    return (b == 0) ? a : gcd(b, a % b);
  endfunction

  // Rows repeat their byte positions within a beat after ROWS rows
  localparam int ROWS = 8 / gcd(8, LANES);
  localparam int RW   = (ROWS > 1) ? $clog2(ROWS) : 1;

  logic [RW-1:0] row_index;
  logic [7:0][7:0] pending, pending_next, complete;
  logic          emit;

  always_comb begin
    pending_next = pending;
    complete     = pending;
    emit         = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      if (row_index == RW'(r)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          pending_next[(r * LANES + lane) % 8] = row[lane];
          if ((r * LANES + lane) / 8 == (r * LANES) / 8) begin
            complete[(r * LANES + lane) % 8] = row[lane];
            if ((r * LANES + lane) % 8 == 7) emit = 1'b1;
          end
        end
      end
    end
  end

  // The completed beat goes out in the cycle of its last row
  assign beat       = {complete[7], complete[6], complete[5], complete[4],
                       complete[3], complete[2], complete[1], complete[0]};
  assign beat_valid = enable && row_valid && emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_index <= '0;
    else if (!enable)
      row_index <= '0;
    else if (row_valid)
      row_index <= (row_index == RW'(ROWS - 1)) ? '0 : row_index + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (enable && row_valid) pending <= pending_next;
  end

endmodule
