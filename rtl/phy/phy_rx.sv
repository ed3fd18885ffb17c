// Receive PHY of one link: DELAYF and IDDRX2F per lane and the logic behind them
module phy_rx #(
  parameter int LANES         = 6,
  parameter int CHECK_PERIODS = 4
) (
  input  logic [LANES-1:0]  pad_data,
  input  logic              rx_eclk,
  input  logic              rx_sclk,
  output logic              eclk_stop,
  output logic              divider_reset,

  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              rx_retrain,
  output logic [63:0]       rx_word,
  output logic              rx_word_valid,
  output logic              rx_trained,
  output logic              rx_data_mode,
  output logic [7:0]        rx_ts_ctl,
  output logic              rx_clock_alive,
  output logic [8:0]        lane_delay_tap [LANES],
  output logic [2:0]        lane_bit_slip [LANES],
  output logic [LANES-1:0]  lane_trained
);

  logic [3:0]       nibble [LANES];
  logic [LANES-1:0] cflag, delay_loadn, delay_move, align_word;

  // Capture cells
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) lane_delay (
      .A         (pad_data[lane]),
      .LOADN     (delay_loadn[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (1'b0),
      .Z         (delayed),
      .CFLAG     (cflag[lane])
    );

    IDDRX2F lane_capture (
      .D       (delayed),
      .SCLK    (rx_sclk),
      .ECLK    (rx_eclk),
      .RST     (divider_reset),
      .ALIGNWD (align_word[lane]),
      .Q0      (nibble[lane][0]),
      .Q1      (nibble[lane][1]),
      .Q2      (nibble[lane][2]),
      .Q3      (nibble[lane][3])
    );
  end

  phy_rx_core #(
    .LANES         (LANES),
    .CHECK_PERIODS (CHECK_PERIODS)
  ) core (
    .rx_sclk        (rx_sclk),
    .nibble         (nibble),
    .cflag          (cflag),
    .delay_loadn    (delay_loadn),
    .delay_move     (delay_move),
    .align_word     (align_word),
    .eclk_stop      (eclk_stop),
    .divider_reset  (divider_reset),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_retrain     (rx_retrain),
    .rx_word        (rx_word),
    .rx_word_valid  (rx_word_valid),
    .rx_trained     (rx_trained),
    .rx_data_mode   (rx_data_mode),
    .rx_ts_ctl      (rx_ts_ctl),
    .rx_clock_alive (rx_clock_alive),
    .lane_delay_tap (lane_delay_tap),
    .lane_bit_slip  (lane_bit_slip),
    .lane_trained   (lane_trained)
  );

endmodule
