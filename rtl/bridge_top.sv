// Top level of the three-port transaction bridge
module bridge_top
  import bridge_pkg::*;
(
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

  localparam int STAMP_W = 16;

  // Clocks, resets and pads
  logic core_clk, core_rst_n, reg_clk, reg_rst_n;
  logic spi_sck_in, spi_cs_n_in, spi_mosi_in, spi_miso_out, alert_n_out;
  logic [3:0] status_led_n_out;

  // PHY side of each link
  logic [3:0]  rx_retrain, rx_word_valid, rx_trained, rx_data_mode, rx_clock_alive;
  logic [63:0] rx_word [4];
  logic [7:0]  rx_ts_ctl [4];
  logic [63:0] tx_word [4];
  logic [3:0]  tx_word_valid, tx_word_ready, tx_train, tx_in_data_mode;
  logic [7:0]  tx_ts_ctl [4];
  logic [8:0]  lane_delay_tap [12];
  logic [2:0]  lane_bit_slip [12];
  logic [11:0] lane_trained;

  bridge_io u_io (
    .osc_clk          (osc_clk),
    .board_reset_n    (board_reset_n),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .alert_n          (alert_n),
    .status_led_n     (status_led_n),
    .up_rx_clk        (up_rx_clk),
    .up_rx_data       (up_rx_data),
    .up_tx_clk        (up_tx_clk),
    .up_tx_data       (up_tx_data),
    .dn_rx_clk        (dn_rx_clk),
    .dn_rx_data       (dn_rx_data),
    .dn_tx_clk        (dn_tx_clk),
    .dn_tx_data       (dn_tx_data),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .spi_sck_in       (spi_sck_in),
    .spi_cs_n_in      (spi_cs_n_in),
    .spi_mosi_in      (spi_mosi_in),
    .spi_miso_out     (spi_miso_out),
    .alert_n_out      (alert_n_out),
    .status_led_n_out (status_led_n_out),
    .rx_retrain       (rx_retrain),
    .rx_word          (rx_word),
    .rx_word_valid    (rx_word_valid),
    .rx_trained       (rx_trained),
    .rx_data_mode     (rx_data_mode),
    .rx_ts_ctl        (rx_ts_ctl),
    .rx_clock_alive   (rx_clock_alive),
    .tx_word          (tx_word),
    .tx_word_valid    (tx_word_valid),
    .tx_word_ready    (tx_word_ready),
    .tx_train         (tx_train),
    .tx_ts_ctl        (tx_ts_ctl),
    .tx_in_data_mode  (tx_in_data_mode),
    .lane_delay_tap   (lane_delay_tap),
    .lane_bit_slip    (lane_bit_slip),
    .lane_trained     (lane_trained)
  );

  // Core side of each link
  tlp_beat_t [NUM_LINKS-1:0]      link_rx_beat, link_tx_beat;
  logic [NUM_LINKS-1:0]           link_rx_valid, link_rx_commit, link_rx_abort;
  logic [NUM_LINKS-1:0]           link_tx_valid, link_tx_ready;
  logic [NUM_LINKS-1:0][1:0]      link_tx_class, link_tx_credit_ok;
  logic [6:0]                     up_tx_group;

  // Requester caps: the core's copy of the table, the live counts and the hold mask
  caps_config_t                   cfg_caps;
  logic [CAP_SLOTS-1:0][7:0]      cap_count;
  logic [CAP_SLOTS-1:0]           hold_mask;
  logic                           ev_cap_held, hold_wait;
  logic [NUM_LINKS-1:0]           link_credit_free_p, link_credit_free_np;
  logic [NUM_LINKS-1:0]           link_up, link_down_event, link_flush_done, link_force_retrain;
  logic [NUM_LINKS-1:0]           link_disabled;
  logic [NUM_LINKS-1:0][2:0]      link_down_reason;
  logic [NUM_LINKS-1:0][7:0][31:0] link_counters;
  logic                           rx_drained, clear_counters;

  // Reset tree of core_clk. core_rst_n leaves its synchronizer beside the core PLL, and every
  // unit turns it into the active-high LSR input of several thousand flip-flops through one
  // LUT, so the release reached the far side of the die through 10 to 11 ns of routing. Each
  // unit takes its own copy, released in the same cycle one core_clk cycle after core_rst_n,
  // which the placer puts beside that unit. Assertion stays asynchronous.
  logic decode_rst_n_replica, arbiter_rst_n_replica, regs_rst_n_replica;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decode_rst_n_replica  <= 1'b0;
      arbiter_rst_n_replica <= 1'b0;
      regs_rst_n_replica    <= 1'b0;
    end else begin
      decode_rst_n_replica  <= 1'b1;
      arbiter_rst_n_replica <= 1'b1;
      regs_rst_n_replica    <= 1'b1;
    end
  end

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_link
    logic retrain_replica, clear_replica, hold_replica, rst_n_replica;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) rst_n_replica <= 1'b0;
      else             rst_n_replica <= 1'b1;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        retrain_replica <= 1'b0;
        clear_replica   <= 1'b0;
        hold_replica    <= 1'b0;
      end else begin
        retrain_replica <= link_force_retrain[i];
        clear_replica   <= clear_counters;
        hold_replica    <= link_disabled[i];
      end
    end

    link_layer #(
      .LANES       (i == 0 ? UP_LANES : DN_LANES),
      .IS_UPSTREAM (i == 0),
      .COUNT_W     (1)
    ) u_link (
      .clk              (core_clk),
      .rst_n            (rst_n_replica),
      .rx_word          (rx_word[i]),
      .rx_word_valid    (rx_word_valid[i]),
      .rx_trained       (rx_trained[i]),
      .rx_data_mode     (rx_data_mode[i]),
      .rx_ts_ctl        (rx_ts_ctl[i]),
      .rx_clock_alive   (rx_clock_alive[i]),
      .rx_retrain       (rx_retrain[i]),
      .tx_word          (tx_word[i]),
      .tx_word_valid    (tx_word_valid[i]),
      .tx_word_ready    (tx_word_ready[i]),
      .tx_train         (tx_train[i]),
      .tx_ts_ctl        (tx_ts_ctl[i]),
      .tx_in_data_mode  (tx_in_data_mode[i]),
      .rx_beat          (link_rx_beat[i]),
      .rx_valid         (link_rx_valid[i]),
      .rx_commit        (link_rx_commit[i]),
      .rx_abort         (link_rx_abort[i]),
      .tx_beat          (link_tx_beat[i]),
      .tx_valid         (link_tx_valid[i]),
      .tx_ready         (link_tx_ready[i]),
      .tx_class         (link_tx_class[i]),
      .tx_group         (i == 0 ? up_tx_group : 7'd0),
      .tx_credit_ok     (link_tx_credit_ok[i]),
      .credit_free_p    (link_credit_free_p[i]),
      .credit_free_np   (link_credit_free_np[i]),
      .hold_mask        (i == 0 ? hold_mask : 9'd0),
      .hold_enable      (i == 0 && cfg_caps.hold_enable),
      .hold_wait        (i == 0 && hold_wait),
      .link_up          (link_up[i]),
      .link_down_event  (link_down_event[i]),
      .down_reason      (link_down_reason[i]),
      .flush_done_event (link_flush_done[i]),
      .flush_req        (1'b1),
      .retrain_req      (retrain_replica),
      .hold_train       (hold_replica),
      .counter_clear    (clear_replica),
      .frames_rx        (link_counters[i][0][0]),
      .frames_tx        (link_counters[i][1][0]),
      .crc_errors       (link_counters[i][2][0]),
      .framing_errors   (link_counters[i][3][0]),
      .naks_sent        (link_counters[i][4][0]),
      .naks_received    (link_counters[i][5][0]),
      .replays          (link_counters[i][6][0]),
      .link_downs       (link_counters[i][7][0])
    );

    // The register file counts each toggle of bit 0 into its own copy
    for (genvar k = 0; k < 8; k++) begin : g_count_upper
      assign link_counters[i][k][31:1] = '0;
    end
  end

  // The upstream link layer has no input yet for decode's drained state, which a
  // new upstream session must wait for while old posted writes still drain
  logic rx_drained_unused;

  assign rx_drained_unused = rx_drained;

  // Completions need no credit upstream, and an endpoint has no requests of ours to flush
  logic [1:0]           up_credit_ok_unused;
  logic [NUM_PORTS-1:0] port_flush_unused;

  assign up_credit_ok_unused = link_tx_credit_ok[0];
  assign port_flush_unused   = link_flush_done[NUM_LINKS-1:1];

  // Endpoints send completions only, so no receive slot of theirs is ever freed here
  assign link_credit_free_p[NUM_LINKS-1:1]  = '0;
  assign link_credit_free_np[NUM_LINKS-1:1] = '0;

  // Register file
  logic [STAMP_W-1:0]         now;
  logic                       bar0_req, bar0_write, bar0_done;
  logic [12:2]                bar0_addr;
  logic [31:0]                bar0_wdata, bar0_rdata;
  logic                       cfg_valid;
  logic [63:13]               cfg_bar0_base;
  logic [15:0]                cfg_bridge_id;
  logic [NUM_PORTS-1:0]       cfg_port_enable;
  logic [NUM_PORTS-1:0][63:2] cfg_port_base, cfg_port_limit;
  logic [NUM_PORTS-1:0][8:0]  cfg_np_limit;
  logic                       counters_saturated;
  logic [11:0][15:0]          train_result;

  always_comb begin
    for (int lane = 0; lane < 12; lane++)
      train_result[lane] = {lane_trained[lane], 3'd0, lane_bit_slip[lane], lane_delay_tap[lane]};
  end

  // Transaction core
  logic [NUM_PORTS-1:0][127:0]       np_desc, req_desc;
  logic [NUM_PORTS-1:0][3:0]         np_cap_slot, end_slot;
  logic [NUM_PORTS-1:0]              np_mark, end_valid;
  logic [NUM_PORTS-1:0]              np_valid, np_ready, req_valid, req_ready;
  tlp_beat_t                         reg_cpl_beat, ur_cpl_beat;
  logic                              reg_cpl_valid, reg_cpl_ready, ur_cpl_valid, ur_cpl_ready;
  tlp_beat_t [NUM_PORTS-1:0]         merge_beat, error_beat;
  logic [NUM_PORTS-1:0]              merge_valid, merge_ready, error_valid, error_ready;
  logic [NUM_PORTS-1:0][STAMP_W-1:0] merge_stamp;
  logic                              ev_malformed, ev_unclaimed, ev_ur;
  logic [NUM_PORTS-1:0]              ev_posted_dropped, ev_ca;
  logic [NUM_PORTS-1:0]              req_latency_valid, cpl_latency_valid;
  logic [NUM_PORTS-1:0][5:0]         req_latency_bin, cpl_latency_bin;
  logic [NUM_PORTS-1:0]              sweep_active;
  logic [NUM_PORTS-1:0][8:0]         tags_in_use, tags_quarantined, tag_high_water;
  logic [NUM_PORTS-1:0]              port_retrain_req, register_retrain;
  logic [NUM_PORTS-1:0][31:0]        bytecount_errors, ca_count_unused, ur_count_unused, unexpected_unused;

  // Link state for each destination
  // Link state and the upstream purge leave one register per destination, so
  // no control net crosses the die into logic. Decode, the ports and the
  // arbiter see each change one cycle after the link layer reports it.
  logic                 up_purge;
  logic [1:0]           up_state_replica;
  logic [NUM_PORTS-1:0] port_up_replica;
  logic                 arbiter_purge_replica;

  assign up_purge = !link_up[0] || link_flush_done[0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_state_replica      <= 2'b00;
      port_up_replica       <= '0;
      arbiter_purge_replica <= 1'b1;
    end else begin
      up_state_replica      <= {link_flush_done[0], link_up[0]};
      port_up_replica       <= link_up[NUM_LINKS-1:1];
      arbiter_purge_replica <= up_purge;
    end
  end

  decode_queues #(.STAMP_W(STAMP_W)) u_decode (
    .clk               (core_clk),
    .rst_n             (decode_rst_n_replica),
    .now               (now),
    .up_rx_beat        (link_rx_beat[0]),
    .up_rx_valid       (link_rx_valid[0]),
    .up_rx_commit      (link_rx_commit[0]),
    .up_rx_abort       (link_rx_abort[0]),
    .up_link_up        (up_state_replica[0]),
    .up_flush_done     (up_state_replica[1]),
    .credit_free_p     (link_credit_free_p[0]),
    .credit_free_np    (link_credit_free_np[0]),
    .rx_drained        (rx_drained),
    .cfg_valid         (cfg_valid),
    .bar0_base         (cfg_bar0_base),
    .port_base         (cfg_port_base),
    .port_limit        (cfg_port_limit),
    .port_enable       (cfg_port_enable),
    .bridge_id         (cfg_bridge_id),
    .caps              (cfg_caps),
    .bar0_req          (bar0_req),
    .bar0_write        (bar0_write),
    .bar0_addr         (bar0_addr),
    .bar0_wdata        (bar0_wdata),
    .bar0_done         (bar0_done),
    .bar0_rdata        (bar0_rdata),
    .reg_cpl_beat      (reg_cpl_beat),
    .reg_cpl_valid     (reg_cpl_valid),
    .reg_cpl_ready     (reg_cpl_ready),
    .ur_cpl_beat       (ur_cpl_beat),
    .ur_cpl_valid      (ur_cpl_valid),
    .ur_cpl_ready      (ur_cpl_ready),
    .port_link_up      (port_up_replica),
    .np_desc           (np_desc),
    .np_cap_slot       (np_cap_slot),
    .np_mark           (np_mark),
    .np_valid          (np_valid),
    .np_ready          (np_ready),
    .end_valid         (end_valid),
    .end_slot          (end_slot),
    .req_desc          (req_desc),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .dn_tx_beat        (link_tx_beat[NUM_LINKS-1:1]),
    .dn_tx_valid       (link_tx_valid[NUM_LINKS-1:1]),
    .dn_tx_ready       (link_tx_ready[NUM_LINKS-1:1]),
    .dn_tx_class       (link_tx_class[NUM_LINKS-1:1]),
    .dn_tx_credit_ok   (link_tx_credit_ok[NUM_LINKS-1:1]),
    .ev_malformed      (ev_malformed),
    .ev_unclaimed      (ev_unclaimed),
    .ev_posted_dropped (ev_posted_dropped),
    .req_latency_valid (req_latency_valid),
    .req_latency_bin   (req_latency_bin),
    .ev_cap_held       (ev_cap_held),
    .cap_count         (cap_count),
    .hold_mask         (hold_mask)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    // While the upstream link is down or flushing, non-posted work for it is dropped
    // The tracker and the merge of a port get copies of their own, loaded in the
    // same cycle, so each copy is placed beside the logic it feeds.
    // The enable reaches them through one register more than it takes to reach the
    // port's link layer, so a disabled port's link starts its last frame in the cycle
    // before the merge can start its sweep and no request follows its CA onto the wire.
    logic purge_replica, purge_merge_replica, enabled_up_replica, enabled_up_merge_replica;
    logic enable_replica, clear_replica, rst_n_replica;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) rst_n_replica <= 1'b0;
      else             rst_n_replica <= 1'b1;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        purge_replica            <= 1'b1;
        purge_merge_replica      <= 1'b1;
        enabled_up_replica       <= 1'b0;
        enabled_up_merge_replica <= 1'b0;
        enable_replica           <= 1'b1;
        clear_replica            <= 1'b0;
      end else begin
        purge_replica            <= up_purge;
        purge_merge_replica      <= up_purge;
        enable_replica           <= cfg_port_enable[p];
        enabled_up_replica       <= link_up[p + 1] && enable_replica;
        enabled_up_merge_replica <= link_up[p + 1] && enable_replica;
        clear_replica            <= clear_counters;
      end
    end

    cpl_port #(.STAMP_W(STAMP_W)) u_cpl (
      .clk              (core_clk),
      .rst_n            (rst_n_replica),
      .now              (now),
      .np_desc          (np_desc[p]),
      .np_slot          (np_cap_slot[p]),
      .np_mark          (np_mark[p]),
      .np_valid         (np_valid[p]),
      .np_ready         (np_ready[p]),
      .req_desc         (req_desc[p]),
      .req_valid        (req_valid[p]),
      .req_ready        (req_ready[p]),
      .rx_beat          (link_rx_beat[p + 1]),
      .rx_valid         (link_rx_valid[p + 1]),
      .rx_commit        (link_rx_commit[p + 1]),
      .rx_abort         (link_rx_abort[p + 1]),
      .cpl_beat         (merge_beat[p]),
      .cpl_valid        (merge_valid[p]),
      .cpl_stamp        (merge_stamp[p]),
      .cpl_ready        (merge_ready[p]),
      .err_beat         (error_beat[p]),
      .err_valid        (error_valid[p]),
      .err_ready        (error_ready[p]),
      .link_up          (enabled_up_replica),
      .up_flush         (purge_replica),
      .link_up_merge    (enabled_up_merge_replica),
      .up_flush_merge   (purge_merge_replica),
      .np_limit         (cfg_np_limit[p]),
      .bridge_id        (cfg_bridge_id),
      .clear_counters   (clear_replica),
      .tags_in_use      (tags_in_use[p]),
      .tag_hwm          (tag_high_water[p]),
      .quarantined      (tags_quarantined[p]),
      .sweep_active     (sweep_active[p]),
      .retrain_req      (port_retrain_req[p]),
      .ca_count         (ca_count_unused[p]),
      .ur_count         (ur_count_unused[p]),
      .bytecount_errors (bytecount_errors[p]),
      .unexpected       (unexpected_unused[p]),
      .end_valid        (end_valid[p]),
      .end_slot         (end_slot[p])
    );
  end

  // A port retrains on the register's request or when its quarantine overflows.
  // A disabled port's link is held in training, which flushes the endpoint of the
  // requests that the sweep answered, so it comes up clean once enabled again.
  assign link_force_retrain = {register_retrain | port_retrain_req, 1'b0};
  assign link_disabled      = {~cfg_port_enable, 1'b0};

  cpl_arbiter #(.STAMP_W(STAMP_W)) u_arbiter (
    .clk               (core_clk),
    .rst_n             (arbiter_rst_n_replica),
    .now               (now),
    .merge_beat        (merge_beat),
    .merge_valid       (merge_valid),
    .merge_ready       (merge_ready),
    .merge_stamp       (merge_stamp),
    .flush             (arbiter_purge_replica),
    .error_beat        (error_beat),
    .error_valid       (error_valid),
    .error_ready       (error_ready),
    .reg_beat          (reg_cpl_beat),
    .reg_valid         (reg_cpl_valid),
    .reg_ready         (reg_cpl_ready),
    .ur_beat           (ur_cpl_beat),
    .ur_valid          (ur_cpl_valid),
    .ur_ready          (ur_cpl_ready),
    .up_tx_beat        (link_tx_beat[0]),
    .up_tx_valid       (link_tx_valid[0]),
    .up_tx_ready       (link_tx_ready[0]),
    .up_tx_class       (link_tx_class[0]),
    .up_tx_group       (up_tx_group),
    .ev_ur             (ev_ur),
    .ev_ca             (ev_ca),
    .cpl_latency_valid (cpl_latency_valid),
    .cpl_latency_bin   (cpl_latency_bin),
    .sweep_active      (sweep_active),
    .hold_wait         (hold_wait)
  );

  regfile #(.STAMP_W(STAMP_W)) u_regs (
    .core_clk           (core_clk),
    .core_rst_n         (regs_rst_n_replica),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .spi_sck            (spi_sck_in),
    .spi_cs_n           (spi_cs_n_in),
    .spi_mosi           (spi_mosi_in),
    .spi_miso           (spi_miso_out),
    .now                (now),
    .bar0_req           (bar0_req),
    .bar0_write         (bar0_write),
    .bar0_addr          (bar0_addr),
    .bar0_wdata         (bar0_wdata),
    .bar0_done          (bar0_done),
    .bar0_rdata         (bar0_rdata),
    .cfg_valid          (cfg_valid),
    .cfg_bar0_base      (cfg_bar0_base),
    .cfg_bridge_id      (cfg_bridge_id),
    .cfg_port_enable    (cfg_port_enable),
    .cfg_port_base      (cfg_port_base),
    .cfg_port_limit     (cfg_port_limit),
    .cfg_np_limit       (cfg_np_limit),
    .cfg_caps           (cfg_caps),
    .force_retrain      (register_retrain),
    .clear_counters     (clear_counters),
    .link_up            (link_up),
    .rx_trained         (rx_trained),
    .sweep_active       (sweep_active),
    .tags_in_use        (tags_in_use),
    .tags_quarantined   (tags_quarantined),
    .tag_high_water     (tag_high_water),
    .train_result       (train_result),
    .cap_count          (cap_count),
    .hold_mask          (hold_mask),
    .link_counters      (link_counters),
    .link_down_event    (link_down_event),
    .link_down_reason   (link_down_reason),
    .ev_malformed       (ev_malformed),
    .ev_ur              (ev_ur),
    .ev_ca              (ev_ca),
    .bytecount_errors   (bytecount_errors),
    .ev_posted_dropped  (ev_posted_dropped),
    .ev_unclaimed       (ev_unclaimed),
    .ev_cap_held        (ev_cap_held),
    .req_latency_valid  (req_latency_valid),
    .req_latency_bin    (req_latency_bin),
    .cpl_latency_valid  (cpl_latency_valid),
    .cpl_latency_bin    (cpl_latency_bin),
    .counters_saturated (counters_saturated)
  );

  // Status outputs, active low. A disabled port's link is down on purpose and raises no alert.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_led_n_out <= '1;
      alert_n_out      <= 1'b0;
    end else begin
      status_led_n_out <= ~link_up;
      alert_n_out      <= (&(link_up | link_disabled)) && !counters_saturated;
    end
  end

endmodule
