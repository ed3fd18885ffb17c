`timescale 1ps/1ps
// Transmit PHY through a skewed, jittery channel into the receive PHY
module phy_loopback_tb;

  parameter int LANES = 6;

  localparam int HALF_ECLK_PS = 1666;
  localparam int UI_PS        = HALF_ECLK_PS;
  localparam logic [31:0] TS_WORD = 32'hC5C5_C5C5;
  localparam logic [63:0] MARKER = 64'h8000_0000_0000_0001;

  int seed       = 1;
  int skew_ui    = 8;
  int spread_ui  = -1;
  int jitter_ps  = 60;
  int beats      = 3000;
  int errors     = 0;

  // Clocks
  logic tx_sclk = 1'b0;
  logic tx_pll_eclk = 1'b1;
  logic core_clk = 1'b0;
  int   core_offset_ps;

  always #(HALF_ECLK_PS * 2) tx_sclk = ~tx_sclk;
  always #(HALF_ECLK_PS) tx_pll_eclk = ~tx_pll_eclk;

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("skew_ui=%d", skew_ui)) ;
    if ($value$plusargs("spread_ui=%d", spread_ui)) ;
    if ($value$plusargs("jitter_ps=%d", jitter_ps)) ;
    if ($value$plusargs("beats=%d", beats)) ;
    void'($urandom(seed));
    core_offset_ps = 1 + $urandom % 11_000;
    #(core_offset_ps);
    forever #5555 core_clk = ~core_clk;
  end

  // Resets
  logic board_ok = 1'b0;
  logic core_rst_n, tx_rst_n, tx_eclk_stop, serializer_reset, tx_eclk;

  initial #200_000 board_ok = 1'b1;

  reset_sync core_reset (.clk(core_clk), .async_rst_n(board_ok), .rst_n(core_rst_n));
  reset_sync tx_reset   (.clk(tx_sclk),  .async_rst_n(board_ok), .rst_n(tx_rst_n));

  phy_tx_startup tx_startup (
    .clk              (tx_sclk),
    .rst_n            (tx_rst_n),
    .eclk_stop        (tx_eclk_stop),
    .serializer_reset (serializer_reset)
  );

  ECLKSYNCB tx_sync (.ECLKI(tx_pll_eclk), .STOP(tx_eclk_stop), .ECLKO(tx_eclk));

  // SCLK of each PHY, late by a given shift to plant a wrong phase at its gearboxes
  int   tx_sclk_shift_ps = 0;
  int   rx_sclk_shift_ps = 0;
  logic tx_sclk_late = 1'b0;
  logic rx_sclk_late = 1'b0;
  logic tx_sclk_phy, rx_sclk_phy;
  logic rx_eclk, rx_sclk, rx_eclk_stop, rx_div_reset;

  // The loopback sends random words, not link frames, so the transmitter's frame check is off
  initial tx.core.check_frames = 1'b0;

  initial begin
    if ($value$plusargs("tx_sclk_shift_ps=%d", tx_sclk_shift_ps)) ;
    if ($value$plusargs("rx_sclk_shift_ps=%d", rx_sclk_shift_ps)) ;
  end

  always @(tx_sclk) tx_sclk_late <= #(tx_sclk_shift_ps) tx_sclk;
  always @(rx_sclk) rx_sclk_late <= #(rx_sclk_shift_ps) rx_sclk;

  assign tx_sclk_phy = (tx_sclk_shift_ps == 0) ? tx_sclk : tx_sclk_late;
  assign rx_sclk_phy = (rx_sclk_shift_ps == 0) ? rx_sclk : rx_sclk_late;

  // Transmit PHY
  logic [63:0]      tx_word = '0;
  logic             tx_word_valid = 1'b0;
  logic             tx_word_ready, tx_in_data_mode;
  logic             tx_train = 1'b1;
  logic [7:0]       tx_ts_ctl = 8'h00;
  logic [LANES-1:0] tx_pad;
  logic             tx_clk_pad;

  phy_tx #(.LANES(LANES)) tx (
    .tx_sclk          (tx_sclk_phy),
    .tx_eclk          ({(LANES + 1){tx_eclk}}),
    .tx_rst_n         (tx_rst_n),
    .serializer_reset (serializer_reset),
    .pad_data         (tx_pad),
    .pad_clk          (tx_clk_pad),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_word          (tx_word),
    .tx_word_valid    (tx_word_valid),
    .tx_word_ready    (tx_word_ready),
    .tx_train         (tx_train),
    .tx_ts_ctl        (tx_ts_ctl),
    .tx_in_data_mode  (tx_in_data_mode)
  );

  // Channel with lanes up to 2 * skew_ui UI apart, an unknown clock delay and jitter
  logic [LANES-1:0] line;
  logic             line_clk;

  lvds_channel #(.LANES(LANES)) channel (
    .in_clk   (tx_clk_pad),
    .in_data  (tx_pad),
    .out_clk  (line_clk),
    .out_data (line)
  );

  initial begin
    #1;
    channel.set_clock_delay(longint'($urandom % (2 * UI_PS)));
    channel.set_jitter(jitter_ps);
    for (int lane = 0; lane < LANES; lane++)
      channel.set_skew(lane, longint'($urandom % (2 * skew_ui * UI_PS + 1)));

    // A given spread puts the first and last lanes exactly that far apart
    if (spread_ui >= 0) begin
      for (int lane = 0; lane < LANES; lane++)
        channel.set_skew(lane, longint'($urandom % (spread_ui * UI_PS + 1)));
      channel.set_skew(0, 0);
      channel.set_skew(LANES - 1, longint'(spread_ui * UI_PS));
    end
    $display("channel: seed %0d clock delay %0d ps, core offset %0d ps, jitter %0d ps", seed,
             channel.clock_delay_ps, core_offset_ps, jitter_ps);
    for (int lane = 0; lane < LANES; lane++)
      $display("channel: lane %0d skew %0d ps (%0.2f UI)", lane, channel.skew_ps[lane],
               real'(channel.skew_ps[lane]) / UI_PS);
  end

  // Receive clocks and PHY
  logic        rx_retrain = 1'b0;
  logic [63:0] rx_word;
  logic        rx_word_valid, rx_trained, rx_data_mode, rx_clock_alive;
  logic [7:0]  rx_ts_ctl;
  logic [8:0]  lane_delay_tap [LANES];
  logic [2:0]  lane_bit_slip [LANES];
  logic [LANES-1:0] lane_trained;

  ECLKSYNCB rx_sync (.ECLKI(line_clk), .STOP(rx_eclk_stop), .ECLKO(rx_eclk));

  CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(rx_eclk), .RST(rx_div_reset), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  phy_rx #(.LANES(LANES)) rx (
    .pad_data       (line),
    .rx_eclk        (rx_eclk),
    .rx_sclk        (rx_sclk_phy),
    .eclk_stop      (rx_eclk_stop),
    .divider_reset  (rx_div_reset),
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

  // Beat source
  logic [31:0] sent [$];
  int          to_send = 0;
  int          load_percent = 70;
  bit          marker_beat = 1'b0;

  longint accept_time, tx_pin_time, word_time;
  bit     marker_accepted = 1'b0;

  always @(posedge core_clk) begin
    if (tx_word_valid && tx_word_ready) begin
      sent.push_back(tx_word[31:0]);
      sent.push_back(tx_word[63:32]);
      if (marker_beat) begin
        accept_time     = $time;
        marker_accepted = 1'b1;
        marker_beat     = 1'b0;
      end
    end
    if (!tx_word_valid || tx_word_ready) begin
      if (to_send > 0 && (marker_beat || int'($urandom % 100) < load_percent)) begin
        tx_word       <= marker_beat ? MARKER : {$urandom, $urandom} | 64'h0000_0001_0000_0001;
        tx_word_valid <= 1'b1;
        to_send       <= to_send - 1;
      end else begin
        tx_word_valid <= 1'b0;
      end
    end
  end

  // Receive scoreboard
  // IDLE words are skipped and every other word must be the next one sent. A
  // beat sent behind a single IDLE word arrives split over two beats.
  int  words_since_entry = 0;
  int  first_ts_word = -1;
  int  received = 0;
  bit  rx_data_mode_last = 1'b0;

  always @(posedge core_clk) begin
    rx_data_mode_last <= rx_data_mode;
    if (rx_data_mode && !rx_data_mode_last) begin
      words_since_entry = 0;
      first_ts_word     = -1;
    end
    if (rx_word_valid) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] word;
        word = rx_word[32 * half +: 32];
        if (first_ts_word < 0 && word == TS_WORD) first_ts_word = words_since_entry + half;
        if (first_ts_word < 0 && word != 32'd0) begin
          if (sent.size() == 0) begin
            errors++;
            $display("ERROR %0t: word %h received but none sent", $time, word);
          end else begin
            if (word != sent[0]) begin
              errors++;
              if (errors < 10) $display("ERROR %0t: word %h, expected %h", $time, word, sent[0]);
            end
            void'(sent.pop_front());
            received++;
          end
        end
      end
      words_since_entry += 2;
    end
  end

  // Common tasks
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic expect_within(input string what, input int cycles, ref logic signal, input logic value);
    int count;
    count = 0;
    while (signal !== value) begin
      @(posedge core_clk);
      count++;
      if (count > cycles) $fatal(1, "timeout waiting for %s", what);
    end
    $display("%0t: %s after %0d core cycles", $time, what, count);
  endtask

  task automatic show_training();
    for (int lane = 0; lane < LANES; lane++)
      $display("  lane %0d tap %0d slip %0d trained %0d", lane, lane_delay_tap[lane],
               lane_bit_slip[lane], lane_trained[lane]);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  task automatic enter_data_mode();
    tx_ts_ctl = 8'h05;
    wait_core(40);
    tx_train = 1'b0;
    expect_within("transmitter in data mode", 2000, tx_in_data_mode, 1'b1);
    expect_within("receiver in data mode", 2000, rx_data_mode, 1'b1);
  endtask

  task automatic send_and_check(input int count);
    int start;
    start = received;
    to_send = count;
    while (to_send > 0 || tx_word_valid) @(posedge core_clk);
    wait_core(200);
    check(sent.size() == 0, $sformatf("%0d words sent but not received", sent.size()));
    check(received - start == 2 * count, $sformatf("received %0d words of %0d", received - start, 2 * count));
  endtask

  task automatic return_to_training();
    tx_train = 1'b1;
    expect_within("transmitter back in training", 2000, tx_in_data_mode, 1'b0);
    wait_core(100);
    check(first_ts_word >= 0, "no TS after the last data");
    check((4 * first_ts_word) % LANES == 0,
          $sformatf("first TS at stream byte %0d, not a multiple of %0d", 4 * first_ts_word, LANES));
    $display("%0t: first TS at stream word %0d", $time, first_ts_word);
  endtask

  // Latency of a lone beat on an idle link, stage by stage
  // The marker beat has only its first and last bits set, so the first two rises
  // at the transmit pads name the lanes of its first and last bits. Register
  // stages are timed at the clock edge that loads them, the receive stages at the
  // beat that carries the marker's last word, and the word counts as handed over
  // at the edge that loads rx_word.
  task automatic measure_latency();
    longint           tx_read_time, first_pin_time, last_pin_time, deskew_time, fifo_time;
    int               first_lane, last_lane, rises;
    bit               split;
    string            late;
    logic [LANES-1:0] pads_before;

    wait_core(200 + $urandom % 8);
    marker_accepted = 1'b0;
    marker_beat     = 1'b1;
    to_send         = 1;
    rises           = 0;
    pads_before     = '0;
    wait (marker_accepted);
    fork
      begin
        do @(posedge tx_sclk_phy); while (!(tx.core.fifo_read && tx.core.fifo_data == MARKER));
        tx_read_time = $time;
      end
      while (rises < 2) begin
        @(tx_pad);
        for (int lane = 0; lane < LANES; lane++) begin
          if (tx_pad[lane] && !pads_before[lane]) begin
            if (rises == 0) begin
              first_lane  = lane;
              tx_pin_time = $time;
            end else begin
              last_lane = lane;
            end
            rises++;
          end
        end
        pads_before = tx_pad;
      end
      begin
        wait (rises >= 1);
        @(posedge line[first_lane]);
        first_pin_time = $time;
      end
      begin
        wait (rises >= 2);
        @(posedge line[last_lane]);
        last_pin_time = $time;
        do @(posedge rx_sclk_phy); while (!(rx.core.pop && rx.core.read_byte[last_lane] == 8'h80));
        deskew_time = $time;
      end
      begin
        do @(posedge rx_sclk_phy);
        while (!(rx.core.beat_valid && (rx.core.beat[63:32] == MARKER[63:32] || rx.core.beat[31:0] == MARKER[63:32])));
        fifo_time = $time;
        split     = rx.core.beat[31:0] == MARKER[63:32];
      end
      begin
        do @(posedge core_clk);
        while (!(rx.core.fifo_read && (rx.core.fifo_data[63:32] == MARKER[63:32] || rx.core.fifo_data[31:0] == MARKER[63:32])));
        word_time = $time;
      end
    join
    // A marker whose last word is the low half of a received beat waits for the
    // next word, and its receive figures are kept apart
    late = split ? "_low_half" : "";
    $display("latency: tx_fifo=%0d tx_pin=%0d tx_total=%0d rx_deskew=%0d rx_beat%s=%0d rx_word=%0d rx_from_last%s=%0d rx_from_first%s=%0d",
             tx_read_time - accept_time, tx_pin_time - tx_read_time, tx_pin_time - accept_time,
             deskew_time - last_pin_time, late, fifo_time - deskew_time, word_time - fifo_time,
             late, word_time - last_pin_time, late, word_time - first_pin_time);
  endtask

  // Whole-run limit
  int limit_us = 20_000;

  initial begin
    if ($value$plusargs("limit_us=%d", limit_us)) ;
    #(longint'(limit_us) * 1_000_000);
    $fatal(1, "run limit of %0d us reached", limit_us);
  end

  // Test sequence
  initial begin
    #2;
    tx_ts_ctl = 8'h03;
    expect_within("receiver trained", 200_000, rx_trained, 1'b1);
    show_training();
    check(&lane_trained, "a lane is not trained");
    wait_core(100);
    check(rx_ts_ctl == 8'h03, $sformatf("control byte %h, expected 03", rx_ts_ctl));
    tx_ts_ctl = 8'h06;
    wait_core(100);
    check(rx_ts_ctl == 8'h06, $sformatf("control byte %h, expected 06", rx_ts_ctl));

    enter_data_mode();
    send_and_check(beats);
    repeat (8) measure_latency();
    return_to_training();

    // Receiver retrain while the transmitter sends TS
    rx_retrain = 1'b1;
    wait_core(1);
    rx_retrain = 1'b0;
    expect_within("receiver out of training", 10, rx_trained, 1'b0);
    expect_within("receiver trained again", 200_000, rx_trained, 1'b1);
    enter_data_mode();
    send_and_check(beats / 4);
    return_to_training();

    // Forwarded clock stops for 3 us
    channel.stop(3_000_000);
    expect_within("clock loss seen", 200, rx_clock_alive, 1'b0);
    check(!rx_trained, "still trained without a clock");
    expect_within("clock back", 400, rx_clock_alive, 1'b1);
    expect_within("receiver trained after the clock stop", 200_000, rx_trained, 1'b1);
    show_training();
    enter_data_mode();
    send_and_check(beats / 4);

    if (errors == 0) $display("PASS lanes %0d seed %0d", LANES, seed);
    else $display("FAIL lanes %0d seed %0d: %0d errors", LANES, seed, errors);
    $finish;
  end

endmodule

