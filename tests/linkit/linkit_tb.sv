`timescale 1ps/1ps
// One bridge link at bit level: PHYs and link layer against a far-end agent

// Random waits may be zero
/* verilator lint_off ZERODLY */
module linkit_tb #(
  parameter int LANES = 2
);
  import farend_pkg::*;
  import linkit_pkg::*;

  // A six-lane link is the host link, a two-lane link an endpoint port
  localparam bit     IS_UPSTREAM = (LANES == 6);
  localparam real    UI_PS       = 1.0e6 / 600.0;
  localparam longint US          = 1_000_000;
  localparam longint NS          = 1_000;

  // Limits of the specification
  // Recovery of the far receiver from one bit error follows the specification's
  // table for it: the far frame in progress, the NAK control frame, far
  // transmit and our receive latency, the 10 beats of our abandoned frame
  // already queued for the PHY, our transmit latency, the far receive latency
  // and 68 R words, 6.41 us downstream and 2.48 us upstream. A lost NAK adds
  // the control frame that repeats it. A failed bridge transmit pair is seen at the end of a
  // 512-byte frame, the far end hunts to its deadline and its TS follows within
  // 0.1 us, seen 0.35 us later: 11.9 us on two lanes, and the same sum gives
  // 5.6 us on six. A failed receive pair is seen after the frame in progress,
  // our receive latency and our hunt deadline: 3.41 + 0.23 + 8 = 11.64 us on
  // two lanes and 1.14 + 0.20 + 4 = 5.34 us on six. A stopped clock is seen
  // 1.08 us after the last toggle, and we allow the link layer 0.05 us to
  // report it.
  localparam longint RECOVERY_PS     = IS_UPSTREAM ? 2_478_000 : 6_412_000;
  localparam longint CONTROL_PS      = IS_UPSTREAM ? 18_000 : 53_000;
  localparam longint FAILED_PAIR_PS  = IS_UPSTREAM ? 5_600_000 : 11_900_000;
  localparam longint RX_FAILED_PS    = IS_UPSTREAM ? 5_340_000 : 11_640_000;
  localparam longint CLOCK_STOP_SEEN = 1_130_000;

  // The transmit link layer of the latency budget, 100 ns from the core's first
  // beat to the frame's header at the PHY
  localparam longint LINK_TX_CYCLES  = 9;
  localparam longint HUNT_DEADLINE   = IS_UPSTREAM ? 4 * US : 8 * US;
  localparam longint FRAME_PS        = longint'(128.0 * 32.0 / LANES * UI_PS);
  localparam int     RX_POSTED_SLOTS = IS_UPSTREAM ? bridge_pkg::UP_RX_POSTED_SLOTS : 0;
  localparam int     RX_NP_SLOTS     = IS_UPSTREAM ? bridge_pkg::UP_RX_NP_SLOTS : 0;

  // Run settings
  string  case_name = "train";
  string  bad_input = "";
  int     seed = 1;
  longint limit_us = 4000;
  int     osc_half_ps = 20_000;
  int     bad_skew_ui = 64;

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("ok %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Board oscillator and reset
  logic osc_clk = 1'b0;
  logic board_reset_n = 1'b0;

  // The board oscillator runs 50 ppm fast, exact or 50 ppm slow, by seed
  initial begin
    int run_seed = 1;
    if ($value$plusargs("seed=%d", run_seed)) ;
    osc_half_ps = 19_999 + run_seed % 3;
    if ($value$plusargs("osc_half_ps=%d", osc_half_ps)) ;
    #($urandom_range(1, 20_000));
    forever #(osc_half_ps) osc_clk = ~osc_clk;
  end

  initial #200_000 board_reset_n = 1'b1;

  // Clocks
  logic       core_clk, core_pll_lock, reg_clk;
  logic       tx_sclk, tx_pll_lock, tx_eclk_stop, tx_eclk_bank7, tx_eclk_bank6;
  logic [3:0] rx_eclk, rx_sclk, rx_eclk_stop, rx_div_reset;
  logic       bridge_rx_clk;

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
    .rx_clk_in     ({3'b000, bridge_rx_clk}),
    .rx_eclk_stop  (rx_eclk_stop),
    .rx_div_reset  (rx_div_reset),
    .rx_div_align  (4'b0000),
    .rx_eclk       (rx_eclk),
    .rx_sclk       (rx_sclk)
  );

  assign rx_eclk_stop[3:1] = '0;
  assign rx_div_reset[3:1] = '0;

  // Resets
  logic core_rst_n, tx_rst_n, serializer_reset;

  reset_sync core_reset (.clk(core_clk), .async_rst_n(board_reset_n & core_pll_lock), .rst_n(core_rst_n));
  reset_sync tx_reset   (.clk(tx_sclk),  .async_rst_n(board_reset_n & tx_pll_lock),   .rst_n(tx_rst_n));

  phy_tx_startup tx_startup (
    .clk              (tx_sclk),
    .rst_n            (tx_rst_n),
    .eclk_stop        (tx_eclk_stop),
    .serializer_reset (serializer_reset)
  );

  // Receive PHY
  logic [LANES-1:0] bridge_rx_data;
  logic             rx_retrain;
  logic [63:0]      rx_word;
  logic             rx_word_valid, rx_trained, rx_data_mode, rx_clock_alive;
  logic [7:0]       rx_ts_ctl;
  logic [8:0]       lane_delay_tap [LANES];
  logic [2:0]       lane_bit_slip [LANES];
  logic [LANES-1:0] lane_trained;

  phy_rx #(.LANES(LANES)) rx_phy (
    .pad_data       (bridge_rx_data),
    .rx_eclk        (rx_eclk[0]),
    .rx_sclk        (rx_sclk[0]),
    .eclk_stop      (rx_eclk_stop[0]),
    .divider_reset  (rx_div_reset[0]),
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

  // Transmit PHY, edge clocks wired as on the board: the host link in bank 7,
  // port 0 with its lane 0 in bank 7 and the rest in bank 6
  logic [63:0]      tx_word;
  logic             tx_word_valid, tx_word_ready, tx_train, tx_in_data_mode;
  logic [7:0]       tx_ts_ctl;
  logic [LANES-1:0] bridge_tx_data;
  logic             bridge_tx_clk;
  logic [LANES:0]   tx_edge_clock;

  if (IS_UPSTREAM) begin : g_bank7
    assign tx_edge_clock = {(LANES + 1){tx_eclk_bank7}};
  end else begin : g_port0
    assign tx_edge_clock = {{LANES{tx_eclk_bank6}}, tx_eclk_bank7};
  end

  phy_tx #(.LANES(LANES)) tx_phy (
    .tx_sclk          (tx_sclk),
    .tx_eclk          (tx_edge_clock),
    .tx_rst_n         (tx_rst_n),
    .serializer_reset (serializer_reset),
    .pad_data         (bridge_tx_data),
    .pad_clk          (bridge_tx_clk),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_word          (tx_word),
    .tx_word_valid    (tx_word_valid),
    .tx_word_ready    (tx_word_ready),
    .tx_train         (tx_train),
    .tx_ts_ctl        (tx_ts_ctl),
    .tx_in_data_mode  (tx_in_data_mode)
  );

  // Channels and the far end
  farend_wires far_pins();

  logic [LANES-1:0] far_rx_data;

  lvds_channel #(.LANES(LANES)) to_far (
    .in_clk   (bridge_tx_clk),
    .in_data  (bridge_tx_data),
    .out_clk  (far_pins.rx_clk),
    .out_data (far_rx_data)
  );

  lvds_channel #(.LANES(LANES)) to_bridge (
    .in_clk   (far_pins.tx_clk),
    .in_data  (far_pins.tx_data[LANES-1:0]),
    .out_clk  (bridge_rx_clk),
    .out_data (bridge_rx_data)
  );

  assign far_pins.rx_data = 6'(far_rx_data);

  farend_cfg  far_cfg;
  farend_link far;

  // Link layer
  bridge_pkg::tlp_beat_t rx_beat, tx_beat;
  logic       rx_valid, rx_commit, rx_abort;
  logic       tx_valid = 1'b0;
  logic       tx_ready;
  logic [1:0] tx_class = '0;
  logic [1:0] tx_credit_ok;
  logic       credit_free_p = 1'b0;
  logic       credit_free_np = 1'b0;
  logic       link_up, link_down_event, flush_done_event;
  logic [2:0] down_reason;
  logic [31:0] link_frames_rx, link_frames_tx, link_crc_errors, link_framing_errors;
  logic [31:0] link_naks_sent, link_naks_received, link_replays, link_downs;

  link_layer #(
    .LANES       (LANES),
    .IS_UPSTREAM (IS_UPSTREAM)
  ) link (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .rx_word          (rx_word),
    .rx_word_valid    (rx_word_valid),
    .rx_trained       (rx_trained),
    .rx_data_mode     (rx_data_mode),
    .rx_ts_ctl        (rx_ts_ctl),
    .rx_clock_alive   (rx_clock_alive),
    .rx_retrain       (rx_retrain),
    .tx_word          (tx_word),
    .tx_word_valid    (tx_word_valid),
    .tx_word_ready    (tx_word_ready),
    .tx_train         (tx_train),
    .tx_ts_ctl        (tx_ts_ctl),
    .tx_in_data_mode  (tx_in_data_mode),
    .rx_beat          (rx_beat),
    .rx_valid         (rx_valid),
    .rx_commit        (rx_commit),
    .rx_abort         (rx_abort),
    .tx_beat          (tx_beat),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_class         (tx_class),
    .tx_credit_ok     (tx_credit_ok),
    .credit_free_p    (credit_free_p),
    .credit_free_np   (credit_free_np),
    .link_up          (link_up),
    .link_down_event  (link_down_event),
    .down_reason      (down_reason),
    .flush_done_event (flush_done_event),
    .flush_req        (1'b1),
    .retrain_req      (1'b0),
    .hold_train       (1'b0),
    .counter_clear    (1'b0),
    .frames_rx        (link_frames_rx),
    .frames_tx        (link_frames_tx),
    .crc_errors       (link_crc_errors),
    .framing_errors   (link_framing_errors),
    .naks_sent        (link_naks_sent),
    .naks_received    (link_naks_received),
    .replays          (link_replays),
    .link_downs       (link_downs)
  );

  // Core side state
  // Everything the core side does in a cycle happens in one block, in a fixed
  // order, so the scoreboard never races the link events.
  tlp_item bridge_queue[$];
  tlp_item bridge_sent[$];
  int      bridge_sent_epoch[$];
  int      far_next = 0;
  int      far_excused = 0;
  tlp_item offer;
  int      offer_beat = 0;
  int      gap_left = 0;
  bit      random_gaps = 1'b1;
  int      starve_beat = -1;
  int      starve_cycles = 0;
  int      starve_left = 0;

  tlp_item far_sent[$];
  int      bridge_next = 0;
  tlp_item partial;
  tlp_item pending[$];

  int      down_count = 0;
  longint  down_time[$];
  int      down_why[$];
  int      up_epoch = 0;
  longint  up_time = 0;
  int      flush_done_count = 0;
  longint  flush_done_time[$];
  bit      link_up_last = 1'b0;

  int      commits = 0;
  longint  commit_times[$];
  int      aborts = 0;
  int      commits_since_up = 0;
  int      bridge_received = 0;
  int      far_received = 0;
  int      monitor_errors = 0;
  int      scoreboard_errors = 0;

  int      rx_outstanding[2] = '{0, 0};
  int      rx_outstanding_peak[2] = '{0, 0};
  int      credit_stalls = 0;
  longint  free_due[$];
  int      free_class[$];
  int      rx_free_delay_ns = 600;
  bit      credit_pressure = 1'b0;
  bit      core_hold = 1'b0;

  bit trace_core = 1'b0;

  function automatic void monitor_error(input string text);
    monitor_errors++;
    if (monitor_errors <= 30) $display("%t monitor: %s", $time, text);
  endfunction

  function automatic void scoreboard_error(input string text);
    scoreboard_errors++;
    if (scoreboard_errors <= 30) $display("%t scoreboard: %s", $time, text);
  endfunction

  function automatic bit far_dropped(input tlp_item t);
    foreach (far.dropped[i]) if (far.dropped[i] == t) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bridge_pkg::tlp_beat_t beat_of(input tlp_item t, input int index);
    bridge_pkg::tlp_beat_t beat;
    int low = 2 * index;
    beat.data     = {(low + 1 < t.dw.size()) ? t.dw[low + 1] : 32'd0, t.dw[low]};
    beat.sop      = (index == 0);
    beat.eop      = (low + 2 >= t.dw.size());
    beat.hi_valid = (low + 1 < t.dw.size());
    return beat;
  endfunction

  // A TLP the bridge delivered must be the next the far end sent, or follow
  // ones the far end dropped in a flush
  function automatic void bridge_arrival(input tlp_item t);
    int found = -1;
    bridge_received++;
    for (int j = bridge_next; j < far_sent.size() && found < 0; j++)
      if (same_words(far_sent[j].dw, t.dw)) found = j;
    if (found < 0) begin
      string what = "that the far end never sent";
      for (int j = 0; j < bridge_next; j++) if (same_words(far_sent[j].dw, t.dw)) what = "a second time";
      scoreboard_error($sformatf("bridge delivered a TLP %s (DW0 %h DW2 %h, %0d words)", what,
                                 t.dw[0], t.dw[2], t.dw.size()));
      return;
    end
    for (int k = bridge_next; k < found; k++)
      if (!far_dropped(far_sent[k]))
        scoreboard_error($sformatf("bridge lost TLP %0d of the far end (DW0 %h)", k, far_sent[k].dw[0]));
    bridge_next = found + 1;
  endfunction

  // A TLP the far end received must be the next the bridge accepted, or follow
  // ones accepted before a link loss, and never arrive once the link is up
  // again after that loss
  function automatic void far_arrival(input tlp_item t);
    int found = -1;
    far_received++;
    for (int j = far_next; j < bridge_sent.size() && found < 0; j++)
      if (same_words(bridge_sent[j].dw, t.dw)) found = j;
    if (found < 0) begin
      string what = "that the bridge never accepted";
      for (int j = 0; j < far_next; j++)
        if (same_words(bridge_sent[j].dw, t.dw)) what = "a second time or after its link loss";
      scoreboard_error($sformatf("far end received a TLP %s (DW0 %h DW2 %h, %0d words)", what,
                                 t.dw[0], t.dw[2], t.dw.size()));
      return;
    end
    for (int k = far_next; k < found; k++) begin
      if (bridge_sent_epoch[k] < bridge_sent_epoch[found]) far_excused++;
      else scoreboard_error($sformatf("far end lost TLP %0d of the bridge (DW0 %h)", k, bridge_sent[k].dw[0]));
    end
    if (bridge_sent_epoch[found] < up_epoch && t.t_frame_last > up_time)
      scoreboard_error($sformatf("TLP %0d accepted before link loss %0d arrived after the link came back",
                                 found, bridge_sent_epoch[found] + 1));
    far_next = found + 1;
  endfunction

  // Link events
  function automatic void link_events();
    if (link_down_event) begin
      down_count++;
      down_time.push_back($time);
      down_why.push_back(int'(down_reason));
      $display("%t link down, reason %0d", $time, down_reason);
      free_due.delete();
      free_class.delete();
      rx_outstanding[0] = 0;
      rx_outstanding[1] = 0;
    end
    if (flush_done_event) begin
      flush_done_count++;
      flush_done_time.push_back($time);
    end
    if (link_up && !link_up_last) begin
      up_epoch = down_count;
      up_time = $time;
      commits_since_up = 0;
      $display("%t link up", $time);
      // Whatever was accepted before a loss and has not arrived is gone
      while (far_next < bridge_sent.size() && bridge_sent_epoch[far_next] < down_count) begin
        far_next++;
        far_excused++;
      end
    end
    link_up_last = link_up;
  endfunction

  // Receive stream: beats since the last commit or abort wait for it
  function automatic void receive_monitor();
    if (rx_commit && rx_abort) monitor_error("commit and abort in one cycle");
    if (rx_commit) begin
      if (partial != null) monitor_error("commit inside a TLP");
      if (trace_core) $display("%t bridge: commit of %0d TLPs", $time, pending.size());
      if (pending.size() == 0) monitor_error("commit without a TLP");
      else begin
        commits++;
        commits_since_up++;
        commit_times.push_back($time);
      end
      foreach (pending[i]) begin
        tlp_item t = pending[i];
        int payload = payload_words(t.dw, !IS_UPSTREAM);
        if (payload < 0 || t.dw.size() != 4 + payload)
          monitor_error($sformatf("committed TLP of %0d words, its descriptor says %0d", t.dw.size(), 4 + payload));
        bridge_arrival(t);
        if (IS_UPSTREAM && t.tclass < 2) begin
          rx_outstanding[t.tclass]++;
          if (rx_outstanding[t.tclass] > rx_outstanding_peak[t.tclass])
            rx_outstanding_peak[t.tclass] = rx_outstanding[t.tclass];
          if (rx_outstanding[t.tclass] > ((t.tclass == 0) ? RX_POSTED_SLOTS : RX_NP_SLOTS))
            monitor_error($sformatf("%0d requests of class %0d held, more than the slots granted",
                                    rx_outstanding[t.tclass], t.tclass));
          free_due.push_back($time + longint'($urandom_range(0, rx_free_delay_ns)) * NS);
          free_class.push_back(t.tclass);
        end
      end
      pending.delete();
      partial = null;
    end
    if (rx_abort) begin
      if (trace_core) $display("%t bridge: abort of %0d TLPs", $time, pending.size());
      aborts++;
      pending.delete();
      partial = null;
    end
    if (rx_valid) begin
      if (rx_beat.sop) begin
        if (partial != null) monitor_error("sop inside a TLP");
        partial = new();
      end else if (partial == null) begin
        monitor_error("beat outside a TLP");
        return;
      end
      partial.dw.push_back(rx_beat.data[31:0]);
      if (rx_beat.hi_valid) partial.dw.push_back(rx_beat.data[63:32]);
      else if (!rx_beat.eop) monitor_error("hi_valid low before eop");
      if (rx_beat.eop) begin
        partial.tclass = (IS_UPSTREAM && partial.dw.size() >= 4) ? ((partial.dw[2][14:11] == 4'b0001) ? 0 : 1) : 2;
        pending.push_back(partial);
        partial = null;
      end
    end
  endfunction

  // Receive slots freed by the core some time after delivery
  function automatic void return_credits(output logic posted, output logic non_posted);
    posted = 1'b0;
    non_posted = 1'b0;
    if (core_hold) return;
    for (int i = 0; i < free_due.size(); i++) begin
      if (free_due[i] <= $time && ((free_class[i] == 0) ? !posted : !non_posted)) begin
        if (free_class[i] == 0) posted = 1'b1;
        else non_posted = 1'b1;
        rx_outstanding[free_class[i]]--;
        free_due.delete(i);
        free_class.delete(i);
        i--;
      end
    end
  endfunction

  // Transmit driver: valid stays high from sop to eop, a request starts only
  // with a credit of its class. A starving source pauses once inside each TLP,
  // after the beat given by starve_beat.
  function automatic void transmit_driver();
    if (starve_left > 0) starve_left--;
    if (tx_valid && tx_ready) begin
      // A TLP taken while the link is down is dropped by the link layer, so it
      // belongs to the epoch that has just ended
      if (offer_beat == 0) begin
        bridge_sent.push_back(offer);
        bridge_sent_epoch.push_back(link_up ? down_count : -1);
      end
      offer_beat++;
      if (offer_beat == starve_beat) starve_left = starve_cycles;
      if (2 * offer_beat >= offer.dw.size()) begin
        offer = null;
        gap_left = random_gaps ? $urandom_range(0, 3) : 0;
      end
    end
    if (offer == null) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (bridge_queue.size() > 0 && link_up) begin
        tlp_item head = bridge_queue[0];
        if (head.tclass == 2 || tx_credit_ok[head.tclass]) begin
          offer = bridge_queue.pop_front();
          offer_beat = 0;
        end else begin
          credit_stalls++;
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    logic posted, non_posted;
    link_events();
    receive_monitor();
    return_credits(posted, non_posted);
    transmit_driver();
    credit_free_p  <= posted;
    credit_free_np <= non_posted;
    tx_valid       <= (offer != null) && starve_left == 0;
    if (offer != null) begin
      tx_beat  <= beat_of(offer, offer_beat);
      tx_class <= 2'(offer.tclass);
    end
  end

  // Far-end sink; holding it back keeps the endpoint's receive slots in use,
  // as holding back the core's frees keeps the bridge's in use
  bit far_hold = 1'b0;

  initial begin
    #1;
    forever begin
      tlp_item t;
      while (far_hold) #(100 * NS);
      far.recv(t);
      far_arrival(t);
    end
  end

  // Traffic
  typedef enum int {OFF, MIXED, LONG, SMALL} shape_t;

  shape_t bridge_shape = OFF;
  shape_t far_shape = OFF;
  int     bridge_depth = 6;
  int     far_depth = 6;
  bit     drift = 1'b0;

  function automatic tlp_item make_tlp(input bit as_completion, input shape_t shape);
    case (shape)
      LONG:    return as_completion ? completion(59) : request(4'b0001, 59);
      SMALL:   return as_completion ? completion($urandom_range(0, 2))
                                    : (($urandom_range(0, 1) == 1) ? request(4'b0000, $urandom_range(1, 128))
                                                                   : request(4'b0001, $urandom_range(1, 2)));
      default: return as_completion ? random_completion(64) : random_request(64);
    endcase
  endfunction

  function automatic void bridge_send(input tlp_item t);
    bridge_queue.push_back(t);
  endfunction

  task automatic far_send(input tlp_item t);
    far_sent.push_back(t);
    far.send(t);
  endtask

  initial begin
    #1;
    forever begin
      #(50 * NS);
      while (bridge_shape != OFF && bridge_queue.size() < bridge_depth)
        bridge_send(make_tlp(IS_UPSTREAM, bridge_shape));
      while (far_shape != OFF && far.queued() < far_depth)
        far_send(make_tlp(!IS_UPSTREAM, far_shape));
    end
  end

  initial begin
    #1;
    forever begin
      #($urandom_range(2, 12) * US);
      if (credit_pressure) begin
        if (IS_UPSTREAM) core_hold = 1'b1;
        else far_hold = 1'b1;
        #($urandom_range(500, 4000) * NS);
        core_hold = 1'b0;
        far_hold = 1'b0;
      end
    end
  end

  // Far-end oscillator drifts in steps between -150 and +150 ppm
  initial begin
    #1;
    forever begin
      #(5 * US);
      if (drift) begin
        real step = real'($urandom_range(0, 40)) - 20.0;
        far.cfg.ppm = far.cfg.ppm + step;
        if (far.cfg.ppm > 150.0) far.cfg.ppm = 150.0;
        if (far.cfg.ppm < -150.0) far.cfg.ppm = -150.0;
      end
    end
  end

  // Common tasks
  task automatic wait_ns(input longint ns);
    #(ns * NS);
  endtask

  task automatic wait_link_up(input longint limit_ps, output bit up);
    longint start = $time;
    while (!(link_up === 1'b1 && far.link_up) && $time - start < limit_ps) #(100 * NS);
    up = (link_up === 1'b1) && far.link_up;
  endtask

  function automatic int to_far_pending();
    return bridge_queue.size() + ((offer != null) ? 1 : 0) + bridge_sent.size() - far_next;
  endfunction

  function automatic int to_bridge_pending();
    int count = 0;
    for (int k = bridge_next; k < far_sent.size(); k++) if (!far_dropped(far_sent[k])) count++;
    return count;
  endfunction

  task automatic wait_quiet(input longint limit_ps, output bit quiet);
    longint start = $time;
    while ((to_far_pending() > 0 || to_bridge_pending() > 0 || far.unacknowledged() > 0) &&
           $time - start < limit_ps)
      #(200 * NS);
    quiet = (to_far_pending() == 0 && to_bridge_pending() == 0 && far.unacknowledged() == 0);
  endtask

  task automatic stop_traffic();
    bridge_shape = OFF;
    far_shape = OFF;
    credit_pressure = 1'b0;
  endtask

  // Channel settings: the given spread in UI between the earliest and the
  // latest lane, an unknown clock delay and edge jitter
  task automatic set_channel(input bit towards_bridge, input real spread_ui, input longint jitter_ps);
    int early = $urandom_range(0, LANES - 1);
    int late = (early + 1 + $urandom_range(0, LANES - 2)) % LANES;
    longint spread_ps = longint'(spread_ui * UI_PS);
    longint clock_ps = longint'($urandom_range(0, 2 * int'(UI_PS)));
    string towards = "far end";
    if (towards_bridge) towards = "bridge";
    for (int lane = 0; lane < LANES; lane++) begin
      longint skew = (lane == early) ? 0 : (lane == late) ? spread_ps : longint'($urandom_range(0, int'(spread_ps)));
      if (towards_bridge) to_bridge.set_skew(lane, skew);
      else to_far.set_skew(lane, skew);
      $display("channel to %s: lane %0d skew %0d ps (%0.2f UI)", towards, lane, skew, real'(skew) / UI_PS);
    end
    if (towards_bridge) begin
      to_bridge.set_clock_delay(clock_ps);
      to_bridge.set_jitter(jitter_ps);
    end else begin
      to_far.set_clock_delay(clock_ps);
      to_far.set_jitter(jitter_ps);
    end
  endtask

  `include "linkit_cases.svh"

  // Whole-run limit: a run that has not finished fails
  initial begin
    if ($value$plusargs("limit_us=%d", limit_us)) ;
    #(limit_us * US);
    $display("%t time-out: the case did not finish within %0d us", $time, limit_us);
    failed++;
    $display("FAIL %s lanes %0d", case_name, LANES);
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "time-out");
  end

  initial begin
    bit up;
    if ($value$plusargs("case=%s", case_name)) ;
    if ($value$plusargs("bad=%s", bad_input)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    drift = 1'b1;

    far_cfg = new();
    far_cfg.lanes = LANES;
    far_cfg.is_host = IS_UPSTREAM;
    far_cfg.hunt_deadline = HUNT_DEADLINE;
    far_cfg.replay_timeout = IS_UPSTREAM ? 3 * US : 5 * US;
    far_cfg.init_posted_slots = IS_UPSTREAM ? 15 : bridge_pkg::DN_RX_POSTED_SLOTS;
    far_cfg.init_np_slots = IS_UPSTREAM ? 7 : bridge_pkg::DN_RX_NP_SLOTS;
    far_cfg.peer_posted_slots = bridge_pkg::UP_RX_POSTED_SLOTS;
    far_cfg.peer_np_slots = bridge_pkg::UP_RX_NP_SLOTS;
    far_cfg.ppm = real'($urandom_range(0, 200)) - 100.0;
    far = new("far end", far_cfg, far_pins);
    if ($test$plusargs("trace")) far.trace = 1'b1;
    if ($test$plusargs("trace_frames")) far.trace_frames = 1'b1;
    if ($test$plusargs("trace_core")) trace_core = 1'b1;

    if ($value$plusargs("bad_skew_ui=%d", bad_skew_ui)) ;
    set_channel(1'b1, (bad_input == "skew") ? real'(bad_skew_ui) : 8.0, 40);
    set_channel(1'b0, 8.0, 40);

    // A far end with a CRC table that differs from the specification's
    if (bad_input == "crc") farend_pkg::crc_table[8'h5A] ^= 32'h0000_0100;

    $display("linkit: case %s, lanes %0d, seed %0d, far end %0.0f ppm, oscillator half period %0d ps",
             case_name, LANES, seed, far_cfg.ppm, osc_half_ps);
    far.start();

    wait_link_up(1500 * US, up);
    check(up, "link up at both ends after training");
    if (up) begin
      $display("%t link up at both ends", $time);
      for (int lane = 0; lane < LANES; lane++)
        $display("lane %0d: tap %0d, slip %0d, trained %0d", lane, lane_delay_tap[lane],
                 lane_bit_slip[lane], lane_trained[lane]);
      check(&lane_trained, "every receive lane trained");
      check(far.flushes == 1, "the bridge asked for a flush in its first training");
      run_case();
    end
    finish_run();
  end

endmodule
/* verilator lint_on ZERODLY */
