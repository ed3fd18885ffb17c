// Pads, clocks, resets and PHYs of link 0 (upstream) and links 1 to 3 (ports 0 to 2)
module bridge_io (
  // Board
  input  logic        osc_clk,
  input  logic        board_reset_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        alert_n,
  output logic [3:0]  status_led_n,

  // Link pads
  input  logic        up_rx_clk,
  input  logic [5:0]  up_rx_data,
  output logic        up_tx_clk,
  output logic [5:0]  up_tx_data,
  input  logic [2:0]  dn_rx_clk,
  input  logic [5:0]  dn_rx_data,
  output logic [2:0]  dn_tx_clk,
  output logic [5:0]  dn_tx_data,

  // Clocks and resets for the core
  output logic        core_clk,
  output logic        core_rst_n,
  output logic        reg_clk,
  output logic        reg_rst_n,

  // Board signals for the core
  output logic        spi_sck_in,
  output logic        spi_cs_n_in,
  output logic        spi_mosi_in,
  input  logic        spi_miso_out,
  input  logic        alert_n_out,
  input  logic [3:0]  status_led_n_out,

  // Receive side per link
  input  logic [3:0]  rx_retrain,
  output logic [63:0] rx_word [4],
  output logic [3:0]  rx_word_valid,
  output logic [3:0]  rx_trained,
  output logic [3:0]  rx_data_mode,
  output logic [7:0]  rx_ts_ctl [4],
  output logic [3:0]  rx_clock_alive,

  // Transmit side per link
  input  logic [63:0] tx_word [4],
  input  logic [3:0]  tx_word_valid,
  output logic [3:0]  tx_word_ready,
  input  logic [3:0]  tx_train,
  input  logic [7:0]  tx_ts_ctl [4],
  output logic [3:0]  tx_in_data_mode,

  // Training results, lanes 0 to 5 upstream, then two per port
  output logic [8:0]  lane_delay_tap [12],
  output logic [2:0]  lane_bit_slip [12],
  output logic [11:0] lane_trained
);

  // Board signals pass straight to the core
  assign spi_sck_in   = spi_sck;
  assign spi_cs_n_in  = spi_cs_n;
  assign spi_mosi_in  = spi_mosi;
  assign spi_miso     = spi_miso_out;
  assign alert_n      = alert_n_out;
  assign status_led_n = status_led_n_out;

  // Clocks
  logic       core_pll_lock, tx_pll_lock, tx_sclk, tx_eclk_stop;
  logic       tx_eclk_bank7, tx_eclk_bank6;
  logic [3:0] rx_eclk, rx_sclk, rx_eclk_stop, rx_div_reset;

  clock_gen clocks (
    .osc_clk       (osc_clk),
    .pll_reset     (~board_reset_n),
    .reg_clk       (reg_clk),
    .core_clk      (core_clk),
    .core_pll_lock (core_pll_lock),
    .tx_eclk_stop  (tx_eclk_stop),
    .tx_eclk_bank7 (tx_eclk_bank7),
    .tx_eclk_bank6 (tx_eclk_bank6),
    .tx_sclk       (tx_sclk),
    .tx_pll_lock   (tx_pll_lock),
    .rx_clk_in     ({dn_rx_clk, up_rx_clk}),
    .rx_eclk_stop  (rx_eclk_stop),
    .rx_div_reset  (rx_div_reset),
    .rx_div_align  (4'b0000),
    .rx_eclk       (rx_eclk),
    .rx_sclk       (rx_sclk)
  );

  // Resets
  logic tx_rst_n, serializer_reset;

  reset_sync core_reset (.clk(core_clk), .async_rst_n(board_reset_n & core_pll_lock), .rst_n(core_rst_n));
  reset_sync reg_reset  (.clk(reg_clk),  .async_rst_n(board_reset_n),                 .rst_n(reg_rst_n));
  reset_sync tx_reset   (.clk(tx_sclk),  .async_rst_n(board_reset_n & tx_pll_lock),   .rst_n(tx_rst_n));

  phy_tx_startup tx_startup (
    .clk              (tx_sclk),
    .rst_n            (tx_rst_n),
    .eclk_stop        (tx_eclk_stop),
    .serializer_reset (serializer_reset)
  );

  // Upstream link
  logic [8:0] up_delay_tap [6];
  logic [2:0] up_bit_slip [6];

  phy_rx #(.LANES(6)) up_rx (
    .pad_data       (up_rx_data),
    .rx_eclk        (rx_eclk[0]),
    .rx_sclk        (rx_sclk[0]),
    .eclk_stop      (rx_eclk_stop[0]),
    .divider_reset  (rx_div_reset[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_retrain     (rx_retrain[0]),
    .rx_word        (rx_word[0]),
    .rx_word_valid  (rx_word_valid[0]),
    .rx_trained     (rx_trained[0]),
    .rx_data_mode   (rx_data_mode[0]),
    .rx_ts_ctl      (rx_ts_ctl[0]),
    .rx_clock_alive (rx_clock_alive[0]),
    .lane_delay_tap (up_delay_tap),
    .lane_bit_slip  (up_bit_slip),
    .lane_trained   (lane_trained[5:0])
  );

  phy_tx #(.LANES(6)) up_tx (
    .tx_sclk          (tx_sclk),
    .tx_eclk          ({7{tx_eclk_bank7}}),
    .tx_rst_n         (tx_rst_n),
    .serializer_reset (serializer_reset),
    .pad_data         (up_tx_data),
    .pad_clk          (up_tx_clk),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_word          (tx_word[0]),
    .tx_word_valid    (tx_word_valid[0]),
    .tx_word_ready    (tx_word_ready[0]),
    .tx_train         (tx_train[0]),
    .tx_ts_ctl        (tx_ts_ctl[0]),
    .tx_in_data_mode  (tx_in_data_mode[0])
  );

  for (genvar lane = 0; lane < 6; lane++) begin : g_up_results
    assign lane_delay_tap[lane] = up_delay_tap[lane];
    assign lane_bit_slip[lane]  = up_bit_slip[lane];
  end

  // Downstream ports
  for (genvar port = 0; port < 3; port++) begin : g_port
    localparam int LINK = port + 1;

    logic [8:0] delay_tap [2];
    logic [2:0] bit_slip [2];
    logic [2:0] edge_clock;

    // Bank 7 holds the upstream transmit group and lane 0 of port 0, every
    // other transmit pair is in bank 6
    assign edge_clock = (port == 0) ? {tx_eclk_bank6, tx_eclk_bank6, tx_eclk_bank7}
                                    : {3{tx_eclk_bank6}};

    phy_rx #(.LANES(2)) rx (
      .pad_data       (dn_rx_data[2 * port +: 2]),
      .rx_eclk        (rx_eclk[LINK]),
      .rx_sclk        (rx_sclk[LINK]),
      .eclk_stop      (rx_eclk_stop[LINK]),
      .divider_reset  (rx_div_reset[LINK]),
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .rx_retrain     (rx_retrain[LINK]),
      .rx_word        (rx_word[LINK]),
      .rx_word_valid  (rx_word_valid[LINK]),
      .rx_trained     (rx_trained[LINK]),
      .rx_data_mode   (rx_data_mode[LINK]),
      .rx_ts_ctl      (rx_ts_ctl[LINK]),
      .rx_clock_alive (rx_clock_alive[LINK]),
      .lane_delay_tap (delay_tap),
      .lane_bit_slip  (bit_slip),
      .lane_trained   (lane_trained[6 + 2 * port +: 2])
    );

    phy_tx #(.LANES(2)) tx (
      .tx_sclk          (tx_sclk),
      .tx_eclk          (edge_clock),
      .tx_rst_n         (tx_rst_n),
      .serializer_reset (serializer_reset),
      .pad_data         (dn_tx_data[2 * port +: 2]),
      .pad_clk          (dn_tx_clk[port]),
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .tx_word          (tx_word[LINK]),
      .tx_word_valid    (tx_word_valid[LINK]),
      .tx_word_ready    (tx_word_ready[LINK]),
      .tx_train         (tx_train[LINK]),
      .tx_ts_ctl        (tx_ts_ctl[LINK]),
      .tx_in_data_mode  (tx_in_data_mode[LINK])
    );

    for (genvar lane = 0; lane < 2; lane++) begin : g_results
      assign lane_delay_tap[6 + 2 * port + lane] = delay_tap[lane];
      assign lane_bit_slip[6 + 2 * port + lane]  = bit_slip[lane];
    end
  end

endmodule
