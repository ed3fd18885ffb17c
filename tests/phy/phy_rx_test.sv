`timescale 1ps/1ps
// Receive PHY through a skewed channel, trained and held untrained

// Random waits may be zero
/* verilator lint_off ZERODLY */
module phy_rx_test #(
  parameter int LANES = 6,
  parameter int BEATS = 1500,
  parameter longint TIMEOUT_PS = 400_000_000
);

  int skew_ui_max = 8;
  int extra_skew_ui = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Source: far-end oscillator, TS on every lane, then striped data words
  localparam real UI_PS = 1.0e6 / 600.0;
  localparam logic [7:0] CONTROL = 8'h05;

  logic             source_clk = 1'b0;
  logic [LANES-1:0] source_data = '0;
  bit               start_data = 1'b0;
  bit               in_data = 1'b0;
  bit [31:0]        sent_words[$];
  real              ppm = 70.0;

  initial begin
    real next_edge;
    bit [7:0] lane_bytes[LANES][8];
    #($urandom_range(1000, 20000));
    next_edge = $realtime;
    forever begin
      if (start_data) in_data = 1'b1;
      if (!in_data) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_bytes[lane][0] = 8'hC5;
          lane_bytes[lane][1] = 8'hC5;
          lane_bytes[lane][2] = 8'hC5;
          lane_bytes[lane][3] = 8'h3A;
          lane_bytes[lane][4] = 8'(lane);
          lane_bytes[lane][5] = CONTROL;
          lane_bytes[lane][6] = ~8'(lane);
          lane_bytes[lane][7] = ~CONTROL;
        end
      end else begin
        for (int index = 0; index < 2 * LANES; index++) begin
          bit [31:0] word;
          word = $urandom;
          sent_words.push_back(word);
          for (int b = 0; b < 4; b++)
            lane_bytes[(4 * index + b) % LANES][(4 * index + b) / LANES] = word[8*b +: 8];
        end
      end
      for (int i = 0; i < 64; i++) begin
        logic [LANES-1:0] bits;
        next_edge = next_edge + UI_PS / (1.0 + ppm * 1.0e-6);
        #(next_edge - $realtime);
        for (int lane = 0; lane < LANES; lane++) bits[lane] = lane_bytes[lane][i / 8][i % 8];
        source_data = bits;
        source_clk = i[0];
      end
    end
  end

  // Channel and the clock path of one receive link
  logic             pad_clk;
  logic [LANES-1:0] pad_data;

  lvds_channel #(.LANES(LANES)) channel (
    .in_clk(source_clk), .in_data(source_data), .out_clk(pad_clk), .out_data(pad_data)
  );

  // Core clock at 90 MHz with an arbitrary phase
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    #($urandom_range(1, 11000));
    forever #5556 core_clk = ~core_clk;
  end

  initial #300_000 core_rst_n = 1'b1;

  // One receive PHY per mode, each with its own edge clock and divider
  logic [63:0] word [2];
  logic        word_valid [2];
  logic        trained [2];
  logic        data_mode [2];
  logic [7:0]  ts_control [2];

  for (genvar mode = 0; mode < 2; mode++) begin : g_mode
    logic eclk_stop, divider_reset, rx_eclk, rx_sclk, clock_alive;
    logic [8:0]       delay_tap [LANES];
    logic [2:0]       bit_slip [LANES];
    logic [LANES-1:0] lane_trained;

    ECLKSYNCB sync (.ECLKI(pad_clk), .STOP(eclk_stop), .ECLKO(rx_eclk));

    CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) divider (
      .CLKI(rx_eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(rx_sclk)
    );

    phy_rx #(.LANES(LANES)) phy (
      .pad_data       (pad_data),
      .rx_eclk        (rx_eclk),
      .rx_sclk        (rx_sclk),
      .eclk_stop      (eclk_stop),
      .divider_reset  (divider_reset),
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .rx_retrain     (1'b0),
      .rx_word        (word[mode]),
      .rx_word_valid  (word_valid[mode]),
      .rx_trained     (trained[mode]),
      .rx_data_mode   (data_mode[mode]),
      .rx_ts_ctl      (ts_control[mode]),
      .rx_clock_alive (clock_alive),
      .lane_delay_tap (delay_tap),
      .lane_bit_slip  (bit_slip),
      .lane_trained   (lane_trained)
    );
  end

  // Held untrained: every delay at tap 64 and no word slip
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    initial begin
      force g_mode[1].phy.g_lane[lane].lane_delay.tap = 64;
      force g_mode[1].phy.align_word[lane] = 1'b0;
    end
  end

  // Beat checks
  int good_beats [2];
  int bad_beats [2];

  for (genvar mode = 0; mode < 2; mode++) begin : g_check
    int next_word = 0;
    initial begin
      good_beats[mode] = 0;
      bad_beats[mode] = 0;
    end
    always @(posedge core_clk) begin
      if (word_valid[mode] && data_mode[mode]) begin
        if (next_word + 1 < sent_words.size() &&
            word[mode] == {sent_words[next_word + 1], sent_words[next_word]})
          good_beats[mode]++;
        else begin
          if (bad_beats[mode] < 4 && mode == 0)
            $display("%t beat %0d: %h expected %h%h", $time, next_word / 2, word[mode],
                     sent_words[next_word + 1], sent_words[next_word]);
          bad_beats[mode]++;
        end
        next_word += 2;
      end
    end
  end

  initial begin
    longint trained_at;
    void'($value$plusargs("skew_ui_max=%d", skew_ui_max));
    void'($value$plusargs("extra_skew_ui=%d", extra_skew_ui));
    for (int lane = 0; lane < LANES; lane++)
      channel.set_skew(lane, longint'($urandom_range(0, skew_ui_max * 1667)) +
                             ((lane == LANES - 1) ? longint'(extra_skew_ui * 1667) : 0));
    channel.set_jitter(60);
    channel.set_clock_delay(longint'($urandom_range(0, 3333)));

    while (!trained[0] && $time < TIMEOUT_PS) #100_000;
    trained_at = $time;
    $display("%t trained PHY reports trained", $time);
    check(trained[0], "PHY trains through skewed lanes of unknown phase");
    #2_000_000;
    start_data = 1'b1;
    while (good_beats[0] + bad_beats[0] < BEATS && $time < trained_at + 100_000_000) #100_000;
    #1_000_000;

    check(data_mode[0], "trained PHY enters data mode at the first non-TS boundary");
    check(ts_control[0] == CONTROL, "trained PHY reports the TS control byte");
    check(good_beats[0] >= BEATS && bad_beats[0] == 0, "trained PHY delivers every beat unchanged");
    check(!(data_mode[1] && good_beats[1] > 0 && bad_beats[1] == 0),
          "PHY held untrained does not deliver the stream");
    $display("trained: %0d good, %0d bad beats; untrained: %0d good, %0d bad, trained %0b",
             good_beats[0], bad_beats[0], good_beats[1], bad_beats[1], trained[1]);
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d skew %0d ps tap %0d slip %0d", lane, channel.skew_ps[lane],
               g_mode[0].delay_tap[lane], g_mode[0].bit_slip[lane]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "receive PHY checks failed");
    $finish;
  end

endmodule
