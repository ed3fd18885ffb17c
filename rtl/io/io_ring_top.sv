// I/O ring of the bridge for pin and clock placement
//
// Every pad, clock and gearbox cell of the real top level sits here with a
// little logic behind it, so that place and route sees the same clock network.
// Each transmit link sends the forwarded clock pattern and an LFSR mixed with
// the synchronized XOR of what its receive link captured. The SPI port shifts
// the same status back out in reg_clk.
module io_ring_top (
  input  logic       osc_clk,
  input  logic       board_reset_n,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       alert_n,
  output logic [3:0] status_led_n,

  input  logic       up_rx_clk,
  input  logic [5:0] up_rx_data,
  output logic       up_tx_clk,
  output logic [5:0] up_tx_data,

  input  logic [2:0] dn_rx_clk,
  input  logic [5:0] dn_rx_data,
  output logic [2:0] dn_tx_clk,
  output logic [5:0] dn_tx_data
);

  localparam int LINKS = 4;
  localparam int LANES_TOTAL = 12;

  // Lane l of the sixteen belongs to link lane_link[l]
  function automatic int lane_link(int lane);
    return (lane < 6) ? 0 : 1 + (lane - 6) / 2;
  endfunction

  logic       reg_clk, core_clk, tx_sclk;
  logic       tx_eclk_bank7, tx_eclk_bank6;
  logic       core_pll_lock, tx_pll_lock;
  logic [3:0] rx_eclk, rx_sclk;
  logic [3:0] rx_eclk_stop, rx_div_reset, rx_div_align;
  logic       tx_eclk_stop;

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
    .rx_div_align  (rx_div_align),
    .rx_eclk       (rx_eclk),
    .rx_sclk       (rx_sclk)
  );

  // Resets
  logic reg_rst_n, core_rst_n, tx_rst_n;
  logic [3:0] rx_rst_n;

  reset_sync reg_reset  (.clk(reg_clk),  .async_rst_n(board_reset_n),                 .rst_n(reg_rst_n));
  reset_sync core_reset (.clk(core_clk), .async_rst_n(board_reset_n & core_pll_lock), .rst_n(core_rst_n));
  reset_sync tx_reset   (.clk(tx_sclk),  .async_rst_n(board_reset_n & tx_pll_lock),   .rst_n(tx_rst_n));

  // Receive clock control in core_clk
  logic [7:0] core_count;
  logic [3:0] rx_hold;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_count <= '0;
      rx_hold    <= '1;
    end else begin
      core_count <= core_count + 8'd1;
      if (core_count == 8'hFF) rx_hold <= '0;
    end
  end

  assign rx_eclk_stop = rx_hold;
  assign rx_div_reset = rx_hold;
  assign tx_eclk_stop = ~core_rst_n;

  // Receive lanes
  logic [LANES_TOTAL-1:0] rx_lane_pad;
  logic [3:0]             rx_word [LANES_TOTAL];
  logic [LANES_TOTAL-1:0] rx_cflag, rx_cflag_seen;
  logic [LANES_TOTAL-1:0] rx_move, rx_direction, rx_loadn, rx_slip;

  assign rx_lane_pad = {dn_rx_data, up_rx_data};

  for (genvar lane = 0; lane < LANES_TOTAL; lane++) begin : g_rx_lane
    localparam int LINK = lane_link(lane);
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) lane_delay (
      .A         (rx_lane_pad[lane]),
      .LOADN     (rx_loadn[lane]),
      .MOVE      (rx_move[lane]),
      .DIRECTION (rx_direction[lane]),
      .Z         (delayed),
      .CFLAG     (rx_cflag[lane])
    );

    IDDRX2F lane_capture (
      .D       (delayed),
      .SCLK    (rx_sclk[LINK]),
      .ECLK    (rx_eclk[LINK]),
      .RST     (~rx_rst_n[LINK]),
      .ALIGNWD (rx_slip[lane]),
      .Q0      (rx_word[lane][0]),
      .Q1      (rx_word[lane][1]),
      .Q2      (rx_word[lane][2]),
      .Q3      (rx_word[lane][3])
    );

    always_ff @(posedge rx_sclk[LINK] or negedge rx_rst_n[LINK]) begin
      if (!rx_rst_n[LINK]) rx_cflag_seen[lane] <= 1'b0;
      else                 rx_cflag_seen[lane] <= rx_cflag[lane];
    end
  end

  // Receive logic per link in rx_sclk
  logic [3:0] rx_parity;

  for (genvar link = 0; link < LINKS; link++) begin : g_rx_link
    localparam int FIRST = (link == 0) ? 0 : 6 + 2 * (link - 1);
    localparam int COUNT = (link == 0) ? 6 : 2;
    logic [3:0] folded;
    logic [3:0] captured;
    logic [5:0] step;

    reset_sync rx_reset (
      .clk         (rx_sclk[link]),
      .async_rst_n (board_reset_n & ~rx_hold[link]),
      .rst_n       (rx_rst_n[link])
    );

    always_comb begin
      folded = '0;
      for (int lane = FIRST; lane < FIRST + COUNT; lane++) folded ^= rx_word[lane];
    end

    always_ff @(posedge rx_sclk[link] or negedge rx_rst_n[link]) begin
      if (!rx_rst_n[link]) begin
        captured          <= '0;
        step              <= '0;
        rx_parity[link]   <= 1'b0;
      end else begin
        captured          <= folded;
        step              <= step + 6'd1;
        rx_parity[link]   <= ^captured;
      end
    end

    for (genvar lane = FIRST; lane < FIRST + COUNT; lane++) begin : g_control
      assign rx_move[lane]      = step[1] ^ captured[lane % 4];
      assign rx_direction[lane] = captured[(lane + 2) % 4] ^ rx_cflag_seen[lane];
      assign rx_loadn[lane]     = rx_rst_n[link];
      assign rx_slip[lane]      = (step == 6'd63) & captured[(lane + 1) % 4];
    end

    assign rx_div_align[link] = (step == 6'd31) & captured[0];
  end

  // Crossings out of each rx_sclk
  logic [3:0] parity_tx, parity_core, parity_reg;

  for (genvar link = 0; link < LINKS; link++) begin : g_cross
    sync_bit to_tx   (.clk(tx_sclk),  .rst_n(tx_rst_n),   .d(rx_parity[link]), .q(parity_tx[link]));
    sync_bit to_core (.clk(core_clk), .rst_n(core_rst_n), .d(rx_parity[link]), .q(parity_core[link]));
    sync_bit to_reg  (.clk(reg_clk),  .rst_n(reg_rst_n),  .d(rx_parity[link]), .q(parity_reg[link]));
  end

  // Transmit pattern per link in tx_sclk
  logic [15:0] tx_lfsr [LINKS];
  logic [3:0]  tx_word [16];

  for (genvar link = 0; link < LINKS; link++) begin : g_tx_link
    always_ff @(posedge tx_sclk or negedge tx_rst_n) begin
      if (!tx_rst_n) tx_lfsr[link] <= 16'hACE1 + 16'(link);
      else           tx_lfsr[link] <= {tx_lfsr[link][11:0],
                                       tx_lfsr[link][15:12] ^ tx_lfsr[link][14:11] ^
                                       tx_lfsr[link][12:9] ^ tx_lfsr[link][3:0] ^ {3'b000, parity_tx[link]}};
    end
  end

  // Transmit pairs: upstream lanes 0..5, port lanes 6..11, then the four clocks
  // Bank 7 holds the upstream group and port 0 lane 0, bank 6 the rest.
  localparam logic [15:0] TX_IN_BANK7 = 16'b0001_0000_0111_1111;
  logic [15:0] tx_pad;

  for (genvar pair = 0; pair < 16; pair++) begin : g_tx_pair
    if (pair < LANES_TOTAL) begin : g_data
      localparam int LINK = lane_link(pair);
      assign tx_word[pair] = tx_lfsr[LINK][4 * (pair % 4) +: 4];
    end else begin : g_clock
      assign tx_word[pair] = 4'b1010;
    end

    logic edge_clock;

    if (TX_IN_BANK7[pair]) begin : g_bank7
      assign edge_clock = tx_eclk_bank7;
    end else begin : g_bank6
      assign edge_clock = tx_eclk_bank6;
    end

    ODDRX2F pair_serializer (
      .SCLK (tx_sclk),
      .ECLK (edge_clock),
      .RST  (~tx_rst_n),
      .D0   (tx_word[pair][0]),
      .D1   (tx_word[pair][1]),
      .D2   (tx_word[pair][2]),
      .D3   (tx_word[pair][3]),
      .Q    (tx_pad[pair])
    );
  end

  assign up_tx_data = tx_pad[5:0];
  assign dn_tx_data = tx_pad[11:6];
  assign up_tx_clk  = tx_pad[12];
  assign dn_tx_clk  = tx_pad[15:13];

  // Status in core_clk
  logic [3:0] led_state;
  logic       alert_state;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      led_state   <= '0;
      alert_state <= 1'b0;
    end else begin
      led_state   <= parity_core;
      alert_state <= ~tx_pll_lock | (|rx_hold);
    end
  end

  assign status_led_n = ~led_state;
  assign alert_n      = ~alert_state;

  // SPI shift register in reg_clk
  logic [2:0] sck_sync, cs_sync, mosi_sync;
  logic [7:0] spi_shift;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      sck_sync  <= '0;
      cs_sync   <= '1;
      mosi_sync <= '0;
      spi_shift <= '0;
    end else begin
      sck_sync  <= {sck_sync[1:0], spi_sck};
      cs_sync   <= {cs_sync[1:0], spi_cs_n};
      mosi_sync <= {mosi_sync[1:0], spi_mosi};
      if (cs_sync[2])
        spi_shift <= {parity_reg, parity_reg ^ 4'b0101};
      else if (sck_sync[2:1] == 2'b01)
        spi_shift <= {spi_shift[6:0], mosi_sync[2]};
    end
  end

  assign spi_miso = ~cs_sync[2] & spi_shift[7];

endmodule
