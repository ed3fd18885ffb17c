// Link layer of one link: framing, CRC, sequence numbers, replay, credits and training
//
// The transmit and receive halves run in core_clk at one 64-bit beat per cycle.
// Training drives the PHY's training sequence and carries a flush after every
// reset or link loss; the far end's flush request is answered by dropping the
// retry buffer and telling the core, and only then do we report flushed. A loss
// lets the frame in progress finish, reports its reason and starts training again.
// While hold_train is set, the link is taken down and kept in training. We still
// flush with the far end, but our TS never show rx_ok, so neither side enters data mode.
module link_layer
  import bridge_pkg::*;
#(
  parameter int LANES       = DN_LANES,
  parameter bit IS_UPSTREAM = 1'b0,
  parameter bit RX_REQUESTS = IS_UPSTREAM, // the far end sends requests (the bridge's upstream port)
  parameter int COUNT_W     = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // PHY receive side
  input  logic [63:0] rx_word,
  input  logic        rx_word_valid,
  input  logic        rx_trained,
  input  logic        rx_data_mode,
  input  logic [7:0]  rx_ts_ctl,
  input  logic        rx_clock_alive,
  output logic        rx_retrain,

  // PHY transmit side
  output logic [63:0] tx_word,
  output logic        tx_word_valid,
  input  logic        tx_word_ready,
  output logic        tx_train,
  output logic [7:0]  tx_ts_ctl,
  input  logic        tx_in_data_mode,

  // Core receive stream
  output tlp_beat_t   rx_beat,
  output logic        rx_valid,
  output logic        rx_commit,
  output logic        rx_abort,

  // Core transmit stream
  input  tlp_beat_t   tx_beat,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [1:0]  tx_class,
  input  logic [6:0]  tx_group,
  output logic [1:0]  tx_credit_ok,
  input  logic        credit_free_p,
  input  logic        credit_free_np,

  // Hold mask for the upstream control frames, sent only while hold_enable is set
  input  logic [8:0]  hold_mask,
  input  logic        hold_enable,
  input  logic        hold_wait,

  // Link state
  output logic        link_up,
  output logic        link_down_event,
  output logic [2:0]  down_reason,
  output logic        flush_done_event,
  input  logic        flush_req,
  input  logic        retrain_req,
  input  logic        hold_train,

  // Counters
  input  logic        counter_clear,
  output logic [COUNT_W-1:0] frames_rx,
  output logic [COUNT_W-1:0] frames_tx,
  output logic [COUNT_W-1:0] crc_errors,
  output logic [COUNT_W-1:0] framing_errors,
  output logic [COUNT_W-1:0] naks_sent,
  output logic [COUNT_W-1:0] naks_received,
  output logic [COUNT_W-1:0] replays,
  output logic [COUNT_W-1:0] link_downs
);

  localparam int BUF_BEATS     = IS_UPSTREAM ? 1024 : 512;
  localparam int REPLAY_CYCLES = IS_UPSTREAM ? REPLAY_UP_CYCLES : REPLAY_DN_CYCLES;
  // Ack timing of the specification's Retry buffers section, 0.8 and 1.4 us after the last advance
  // and 0 and 0.5 us after the ack falls due
  localparam int ACK_RIDE_CYCLES = IS_UPSTREAM ? 126 : 72;
  localparam int ACK_DUE_CYCLES  = IS_UPSTREAM ? 45 : 0;
  localparam int HUNT_CYCLES   = IS_UPSTREAM ? HUNT_UP_CYCLES : HUNT_DN_CYCLES;
  localparam int OWN_P_SLOTS   = IS_UPSTREAM ? UP_RX_POSTED_SLOTS : DN_RX_POSTED_SLOTS;
  localparam int OWN_NP_SLOTS  = IS_UPSTREAM ? UP_RX_NP_SLOTS : DN_RX_NP_SLOTS;
  // The host takes only completions from us, so no request credit is needed upstream
  localparam int FAR_P_SLOTS   = IS_UPSTREAM ? 0 : DN_RX_POSTED_SLOTS;
  localparam int FAR_NP_SLOTS  = IS_UPSTREAM ? 0 : DN_RX_NP_SLOTS;
  localparam int SETTLE_CYCLES = 16;
  localparam int DRAIN_CYCLES  = 5 * CYCLES_PER_US;
  localparam int DRAIN_LAG     = 3;

  typedef enum logic [1:0] { L_TRAIN, L_WAIT, L_UP, L_STOP } state_t;

  state_t state, state_next;
  logic   flushed, flushed_next, flush_owed, tx_clear, tx_up, tx_drained;
  logic   rx_clear, rx_active;

  // Halves
  logic [9:0] own_ack, far_ack;
  logic       own_nak, own_epoch, own_resend, far_valid, far_nak, far_epoch;
  logic [3:0] own_limit_p, own_limit_np, far_limit_p, far_limit_np;
  logic       far_p_valid, far_np_valid;
  logic       frame_sent, replay_started, nak_taken, replay_limit;
  logic       frame_good, crc_error, framing_error, hunt_entered, far_retrain, no_life, hunt_deadline;

  link_tx #(
    .LANES         (LANES),
    .BUF_BEATS     (BUF_BEATS),
    .REPLAY_CYCLES (REPLAY_CYCLES),
    .ACK_RIDE_CYCLES (ACK_RIDE_CYCLES),
    .ACK_DUE_CYCLES  (ACK_DUE_CYCLES),
    .FAR_P_SLOTS   (FAR_P_SLOTS),
    .FAR_NP_SLOTS  (FAR_NP_SLOTS),
    .OWN_P_SLOTS   (OWN_P_SLOTS),
    .OWN_NP_SLOTS  (OWN_NP_SLOTS),
    .SEND_REQUESTS    (!RX_REQUESTS),
    .SEND_COMPLETIONS (RX_REQUESTS),
    .SEND_HOLD        (IS_UPSTREAM)
  ) transmit (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear_in       (tx_clear),
    .accept_in      (tx_up),
    .active_in      (tx_up),
    .drained        (tx_drained),
    .tx_beat        (tx_beat),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_class       (tx_class),
    .tx_group       (tx_group),
    .tx_credit_ok   (tx_credit_ok),
    .own_ack_in      (own_ack),
    .own_nak_in      (own_nak),
    .own_epoch_in    (own_epoch),
    .own_limit_p_in  (own_limit_p),
    .own_limit_np_in (own_limit_np),
    .own_resend_in   (own_resend),
    .own_hunt_in     (hunt_entered),
    .hold_in         (hold_mask),
    .hold_enable_in  (hold_enable),
    .hold_wait_in    (hold_wait),
    .far_valid_in    (far_valid),
    .far_ack_in      (far_ack),
    .far_nak_in      (far_nak),
    .far_epoch_in    (far_epoch),
    .far_p_valid_in  (far_p_valid),
    .far_limit_p_in  (far_limit_p),
    .far_np_valid_in (far_np_valid),
    .far_limit_np_in (far_limit_np),
    .tx_word        (tx_word),
    .tx_word_valid  (tx_word_valid),
    .tx_word_ready  (tx_word_ready),
    .frame_sent     (frame_sent),
    .replay_started (replay_started),
    .nak_taken      (nak_taken),
    .replay_limit   (replay_limit)
  );

  link_rx #(
    .RX_REQUESTS  (RX_REQUESTS),
    .HUNT_CYCLES  (HUNT_CYCLES),
    .OWN_P_SLOTS  (OWN_P_SLOTS),
    .OWN_NP_SLOTS (OWN_NP_SLOTS),
    .SERIAL_FRAMER (LANES <= 2)
  ) receive (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear_in       (rx_clear),
    .active_in      (rx_active),
    .data_mode      (rx_data_mode),
    .rx_word        (rx_word),
    .rx_word_valid  (rx_word_valid),
    .rx_beat        (rx_beat),
    .rx_valid       (rx_valid),
    .rx_commit      (rx_commit),
    .rx_abort       (rx_abort),
    .credit_free_p  (credit_free_p),
    .credit_free_np (credit_free_np),
    .own_ack        (own_ack),
    .own_nak        (own_nak),
    .own_epoch      (own_epoch),
    .own_limit_p    (own_limit_p),
    .own_limit_np   (own_limit_np),
    .own_resend     (own_resend),
    .far_valid      (far_valid),
    .far_ack        (far_ack),
    .far_nak        (far_nak),
    .far_epoch      (far_epoch),
    .far_p_valid    (far_p_valid),
    .far_limit_p    (far_limit_p),
    .far_np_valid   (far_np_valid),
    .far_limit_np   (far_limit_np),
    .frame_good     (frame_good),
    .crc_error      (crc_error),
    .framing_error  (framing_error),
    .hunt_entered   (hunt_entered),
    .far_retrain    (far_retrain),
    .no_life        (no_life),
    .hunt_deadline  (hunt_deadline)
  );

  // Causes of a link loss, registered as they arrive, first match wins
  // The halves and the transmit PHY may be placed at either edge of the die, so every signal
  // from them is registered here before it reaches the state. hold_train already leaves a
  // register beside this unit and is taken as it is, so the transmitter stops starting frames
  // before the port's tracker starts its sweep.
  logic       lose, data_seen;
  logic [2:0] reason;
  logic       clock_dead, retrain_asked, far_retrain_seen, training_lost, hunt_late, life_lost;
  logic       replays_out, drained_seen, tx_mode_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_dead       <= 1'b0;
      retrain_asked    <= 1'b0;
      far_retrain_seen <= 1'b0;
      training_lost    <= 1'b0;
      hunt_late        <= 1'b0;
      life_lost        <= 1'b0;
      replays_out      <= 1'b0;
      drained_seen     <= 1'b0;
      tx_mode_seen     <= 1'b0;
    end else begin
      clock_dead       <= !rx_clock_alive;
      retrain_asked    <= retrain_req;
      far_retrain_seen <= far_retrain;
      training_lost    <= !rx_trained || (data_seen && !rx_data_mode);
      hunt_late        <= hunt_deadline;
      life_lost        <= no_life;
      replays_out      <= replay_limit;
      drained_seen     <= tx_drained;
      tx_mode_seen     <= tx_in_data_mode;
    end
  end

  always_comb begin
    lose   = 1'b1;
    reason = DOWN_NONE;
    if (clock_dead)                            reason = DOWN_CLOCK_STOP;
    else if (retrain_asked || hold_train)      reason = DOWN_FORCED;
    else if (far_retrain_seen)                 reason = DOWN_FAR_TRAIN;
    else if (training_lost)                    reason = DOWN_TRAINING;
    else if (hunt_late)                        reason = DOWN_HUNT;
    else if (life_lost)                        reason = DOWN_NO_LIFE;
    else if (replays_out)                      reason = DOWN_REPLAYS;
    else                                       lose   = 1'b0;
    if (state != L_WAIT && state != L_UP)      lose   = 1'b0;
  end

  // Training and link state
  logic [4:0]  settle;
  logic        far_ok, drain_done;
  logic [$clog2(DRAIN_CYCLES+1)-1:0] drain_timer;

  assign far_ok = settle == 5'(SETTLE_CYCLES);

  // The transmitter may start a frame until its registered copy of the state shows the stop,
  // and its drained flag passes two registers, so the flag counts only from the fourth cycle of
  // the stop. Any frame started before then shows in it.
  assign drain_done = (drained_seen && drain_timer >= ($bits(drain_timer))'(DRAIN_LAG))
                      || drain_timer == ($bits(drain_timer))'(DRAIN_CYCLES);

  always_comb begin
    state_next   = state;
    flushed_next = flushed;
    case (state)
      L_TRAIN: begin
        if (far_ok && !flushed) flushed_next = 1'b1;
        if (far_ok && flushed && rx_ts_ctl[TS_RX_OK] && rx_ts_ctl[TS_FLUSHED] && !hold_train)
          state_next = L_WAIT;
      end
      L_WAIT: if (tx_mode_seen) state_next = L_UP;
      L_STOP: if (drain_done) begin
        state_next   = L_TRAIN;
        flushed_next = 1'b0;
      end
      default: ;
    endcase
    if (lose) state_next = L_STOP;
  end

  // The state goes to the halves from registers loaded with the next state, so they see it in
  // the same cycle as the state register does and a single register of their own adds one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_clear  <= 1'b1;
      tx_up     <= 1'b0;
      rx_clear  <= 1'b1;
      rx_active <= 1'b0;
    end else begin
      tx_clear  <= state_next == L_TRAIN;
      tx_up     <= state_next == L_UP;
      rx_clear  <= (state_next == L_TRAIN && !flushed_next) || state_next == L_STOP;
      rx_active <= flushed_next && state_next != L_STOP;
    end
  end

  // Outputs to the PHY and the core follow the state one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_train  <= 1'b1;
      tx_ts_ctl <= '0;
      link_up   <= 1'b0;
    end else begin
      tx_train  <= state == L_TRAIN;
      tx_ts_ctl <= {5'b0, flushed, flush_owed || flush_req, rx_trained && !hold_train};
      link_up   <= state == L_UP && rx_data_mode && !lose;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= L_TRAIN;
      flushed          <= 1'b0;
      flush_owed       <= 1'b1;
      settle           <= '0;
      data_seen        <= 1'b0;
      drain_timer      <= '0;
      rx_retrain       <= 1'b0;
      link_down_event  <= 1'b0;
      down_reason      <= DOWN_NONE;
      flush_done_event <= 1'b0;
    end else begin
      rx_retrain       <= 1'b0;
      link_down_event  <= 1'b0;
      flush_done_event <= 1'b0;

      if (!rx_trained)               settle <= '0;
      else if (!far_ok)              settle <= settle + 5'd1;
      if (state == L_UP && rx_data_mode) data_seen <= 1'b1;

      state   <= state_next;
      flushed <= flushed_next;

      case (state)
        L_TRAIN: begin
          data_seen <= 1'b0;
          if (far_ok && !flushed) flush_done_event <= rx_ts_ctl[TS_FLUSH];
        end
        L_WAIT:  if (tx_mode_seen) flush_owed <= 1'b0;
        L_STOP:  drain_timer <= drain_timer + 1'b1;
        default: ;
      endcase

      if (lose) begin
        flush_owed      <= 1'b1;
        drain_timer     <= '0;
        rx_retrain      <= 1'b1;
        link_down_event <= 1'b1;
        down_reason     <= reason;
      end
    end
  end

  // Counters
  // The halves register their events, so each one only enables its counter here. The counters
  // have no asynchronous reset, so reset and clear use the flip-flops' own synchronous reset and
  // the adder's carry out stops a full counter.
  logic [7:0]         count_event;
  logic [COUNT_W-1:0] count [8];
  logic               lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lost <= 1'b0;
    else        lost <= lose;
  end

  assign count_event = {lost, replay_started, nak_taken, hunt_entered, framing_error, crc_error,
                        frame_sent, frame_good};

  // A counter of width 1 toggles on every event and never saturates, because its reader keeps
  // its own saturating copy and counts each change of the bit.
  for (genvar i = 0; i < 8; i++) begin : g_count
    if (COUNT_W == 1) begin : g_toggle
      always_ff @(posedge clk) begin
        if (!rst_n || counter_clear) count[i] <= '0;
        else if (count_event[i])     count[i] <= ~count[i];
      end
    end else begin : g_saturate
      logic [COUNT_W:0] count_more;

      assign count_more = {1'b0, count[i]} + (COUNT_W + 1)'(1);

      always_ff @(posedge clk) begin
        if (!rst_n || counter_clear)                     count[i] <= '0;
        else if (count_event[i] && !count_more[COUNT_W]) count[i] <= count_more[COUNT_W-1:0];
      end
    end
  end

  assign frames_rx      = count[0];
  assign frames_tx      = count[1];
  assign crc_errors     = count[2];
  assign framing_errors = count[3];
  assign naks_sent      = count[4];
  assign naks_received  = count[5];
  assign replays        = count[6];
  assign link_downs     = count[7];

endmodule
