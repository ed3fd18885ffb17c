// Transmit PHY of one link: ODDRX2F per lane, the forwarded clock and the logic behind them
module phy_tx #(
  parameter int LANES = 6
) (
  input  logic              tx_sclk,
  input  logic [LANES:0]    tx_eclk,
  input  logic              tx_rst_n,
  input  logic              serializer_reset,
  output logic [LANES-1:0]  pad_data,
  output logic              pad_clk,

  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic [63:0]       tx_word,
  input  logic              tx_word_valid,
  output logic              tx_word_ready,
  input  logic              tx_train,
  input  logic [7:0]        tx_ts_ctl,
  output logic              tx_in_data_mode
);

  localparam logic [3:0] CLOCK_PATTERN = 4'b1010;

  logic [3:0] nibble [LANES];
  logic       link_serializer_reset;

  // Serializer reset of this link
  // A copy per link keeps the shared start-up register from driving gearboxes
  // along the whole left edge. It lags by one cycle, and the edge clocks still
  // restart seven cycles after the release.
  (* keep *)
  always_ff @(posedge tx_sclk or negedge tx_rst_n) begin
    if (!tx_rst_n) link_serializer_reset <= 1'b1;
    else           link_serializer_reset <= serializer_reset;
  end

  phy_tx_core #(.LANES(LANES)) core (
    .tx_sclk         (tx_sclk),
    .tx_rst_n        (tx_rst_n),
    .nibble          (nibble),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tx_word         (tx_word),
    .tx_word_valid   (tx_word_valid),
    .tx_word_ready   (tx_word_ready),
    .tx_train        (tx_train),
    .tx_ts_ctl       (tx_ts_ctl),
    .tx_in_data_mode (tx_in_data_mode)
  );

  // Data lanes, D0 leaves first
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ODDRX2F lane_serializer (
      .SCLK (tx_sclk),
      .ECLK (tx_eclk[lane]),
      .RST  (link_serializer_reset),
      .D0   (nibble[lane][0]),
      .D1   (nibble[lane][1]),
      .D2   (nibble[lane][2]),
      .D3   (nibble[lane][3]),
      .Q    (pad_data[lane])
    );
  end

  // Forwarded clock, edge-aligned with the data
  ODDRX2F clock_serializer (
    .SCLK (tx_sclk),
    .ECLK (tx_eclk[LANES]),
    .RST  (link_serializer_reset),
    .D0   (CLOCK_PATTERN[0]),
    .D1   (CLOCK_PATTERN[1]),
    .D2   (CLOCK_PATTERN[2]),
    .D3   (CLOCK_PATTERN[3]),
    .Q    (pad_clk)
  );

endmodule
