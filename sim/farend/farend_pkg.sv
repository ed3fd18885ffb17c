`timescale 1ps/1ps
// Bit-level model of the far end of one bridge link, host or endpoint side

// Every wait is computed from the oscillator or the sampling point and may be zero
/* verilator lint_off ZERODLY */
package farend_pkg;

  // Figures of the specification
  localparam real         NOMINAL_UI_PS       = 1.0e6 / 600.0;
  localparam bit [7:0]    TS_T0               = 8'hC5;
  localparam bit [7:0]    TS_T1               = 8'h3A;
  localparam bit [31:0]   WORD_IDLE           = 32'h0000_0000;
  localparam bit [31:0]   WORD_RESYNC         = 32'hFFFF_FFFF;
  localparam bit [31:0]   WORD_TS_SEEN        = 32'hC5C5_C5C5;
  localparam int          RESYNC_SEND_WORDS   = 72;
  localparam int          RESYNC_DETECT_WORDS = 68;
  localparam int          MAX_FRAME_WORDS     = 128;
  localparam int          MAX_FRAME_TLPS      = 16;
  localparam int          RETRY_FRAMES        = 64;
  localparam int          SEND_QUEUE_LIMIT    = 256;
  localparam int          REPLAY_LIMIT        = 4;
  localparam int          TS_AFTER_READY      = 4;
  localparam longint      KEEPALIVE_PS        = 1_000_000;
  localparam longint      LIVENESS_PS         = 4_000_000;
  localparam longint      CLOCK_STOP_PS       = 1_000_000;
  localparam longint      WATCHDOG_PS         = 100_000;
  localparam int          CALIBRATION_EDGES   = 48;
  localparam longint      CALIBRATION_PS      = 2_000_000;
  localparam int          EARLY_ACK_WORDS     = 32;

  // Uses of the stream words of one direction, for the rate accounting
  typedef enum int {
    USE_PAYLOAD, USE_DESCRIPTOR, USE_FRAMING, USE_PAD, USE_REPLAY, USE_BAD,
    USE_ACK, USE_CREDIT, USE_KEEPALIVE, USE_NAK, USE_RESYNC,
    USE_IDLE, USE_IDLE_EMPTY, USE_IDLE_CREDIT, USE_IDLE_RETRY, USE_IDLE_OTHER, USE_TRAINING,
    USE_COUNT
  } word_use_t;

  // Reasons for leaving data mode, as counted in down_reasons
  typedef enum int {
    LOSS_CLOCK_STOP, LOSS_NO_LIFE, LOSS_HUNT, LOSS_REPLAYS, LOSS_FAR_TRAIN, LOSS_FORCED,
    LOSS_COUNT
  } loss_reason_t;

  // CRC-32 of IEEE 802.3, reflected, one byte at a time
  bit [31:0] crc_table[256];
  bit        crc_table_ready = 1'b0;

  function automatic void build_crc_table();
    for (int n = 0; n < 256; n++) begin
      bit [31:0] value = 32'(n);
      for (int k = 0; k < 8; k++) value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      crc_table[n] = value;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic bit [31:0] crc_word(bit [31:0] crc, bit [31:0] word);
    for (int b = 0; b < 4; b++) crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ word[8*b +: 8])];
    return crc;
  endfunction

  // Payload words that follow a descriptor, or -1 for a malformed one
  function automatic int request_payload_words(bit [31:0] dw2);
    case (dw2[14:11])
      4'b0000, 4'b0010: return 0;
      4'b0001:          return int'(dw2[10:0]);
      4'b0011:          return 1;
      default:          return -1;
    endcase
  endfunction

  function automatic int completion_payload_words(bit [31:0] dw1);
    return (dw1[10:0] > 64) ? -1 : int'(dw1[10:0]);
  endfunction

  class tlp_item;
    bit [31:0]   dw[$];
    int unsigned tclass;
    time         t_frame_first;
    time         t_frame_last;
    time         t_sent_last;
    int unsigned wire_order;
  endclass

  // Requests that the far end must not start in a new frame, such as reads of a requester
  // that the bridge holds
  virtual class tlp_gate;
    pure virtual function bit withheld(tlp_item t);
  endclass

  // One control frame header taken in, with the hold mask it carries
  class control_record;
    time      at;
    bit [31:0] header;
    bit [8:0] mask;
  endclass

  class farend_cfg;
    int  lanes = 2;
    bit  ack_in_frames = 0;
    real ppm = 0.0;
    int  init_posted_slots = 8;
    int  init_np_slots = 8;
    time hunt_deadline = 8us;
    time replay_timeout = 5us;
    bit  is_host = 0;
    int  peer_posted_slots = 15;
    int  peer_np_slots = 7;
  endclass

  // One TLP frame as the retry buffer keeps it
  class farend_frame;
    bit [9:0] seq;
    tlp_item  tlps[$];
    longint   sent_end = -1;
  endclass

  class farend_link;

    // Public state
    string            name;
    farend_cfg        cfg;
    virtual farend_wires w;
    bit               link_up = 1'b0;
    bit               trace = 1'b0;
    bit               trace_frames = 1'b0;
    event             flush_requested;
    int               frames_tx = 0;
    int               controls_tx = 0;
    int               frames_rx = 0;
    int               crc_errors = 0;
    int               naks_sent = 0;
    int               naks_received = 0;
    int               replays = 0;
    int               retrains = 0;
    int               framing_errors = 0;
    int               credit_violations = 0;
    int               flushes = 0;
    time              longest_hunt = 0;
    int               down_reasons[LOSS_COUNT];
    time              last_retrain = 0;
    loss_reason_t     last_retrain_reason = LOSS_COUNT;
    time              last_ts_start = 0;
    tlp_item          dropped[$];
    longint           tx_use[USE_COUNT];
    longint           rx_use[USE_COUNT];
    longint           sent_by_class[3];
    longint           received_by_class[3];

    // Hold mask of the control frames: taken from every good one, sent at random on request
    tlp_gate          gate;
    bit [8:0]         rx_hold_mask = '0;
    control_record    rx_controls[$];
    int               rx_mask_headers = 0;
    int               rx_bit21_headers = 0;
    int               rx_corrupt_mask_controls = 0;
    int               rx_mask_controls_corrupted = 0;
    bit               tx_random_mask = 1'b0;
    int               tx_mask_headers = 0;
    int unsigned      packed_count = 0;
    int unsigned      packed_at_flush = 0;
    bit               np_in_turn = 1'b0;
    bit [15:0]        last_np_requester = '0;

    // Queues towards and from the testbench
    local tlp_item    send_queue[$];
    local tlp_item    receive_queue[$];
    local int         receive_epoch[$];
    local event       send_space;
    local event       received;

    // Training, shared by both directions
    local int         training_epoch = 0;
    local bit         tx_training = 1'b1;
    local bit         tx_flush_request = 1'b0;
    local bit         tx_retrain_pending = 1'b0;
    local bit         far_asked_flush = 1'b0;
    local bit         flush_done = 1'b0;
    local int         far_ready_count = 0;
    local int         ts_after_ready = 0;

    // Transmit oscillator and pins
    local real        tx_ui_ps;
    local longint     pause_ps = 0;
    local bit [5:0]   ui_bits[64];
    local int         end_ui[$];
    local farend_frame end_frame[$];
    local int         unit_words;
    local int         unit_ui;
    local bit         ts_start_pending = 1'b0;
    local bit         unit_starts_ts = 1'b0;

    // Transmit link layer
    local farend_frame retry[$];
    local bit [9:0]   next_seq = 10'd0;
    local bit [31:0]  frame_words[$];
    local word_use_t  frame_uses[$];
    local word_use_t  word_use;
    local int         frame_position = 0;
    local bit         in_frame = 1'b0;
    local farend_frame frame_record;
    local int         resync_left = 0;
    local bit         run_control_due = 1'b0;
    local int         hunt_step = 0;
    local bit         replaying = 1'b0;
    local int         replay_index = 0;
    local bit         nak_pending = 1'b0;
    local int         consecutive_replays = 0;
    local longint     last_frame_end = 0;
    local longint     last_ack_progress = 0;
    local bit [9:0]   ack_sent = 10'h3FF;
    local longint     ack_due_since = 0;
    local longint     last_advance_end = 0;
    local bit         frame_advances = 1'b0;
    local bit [3:0]   peer_limit[2];
    local bit [3:0]   consumed[2];
    local bit         peer_epoch = 1'b0;
    local int         tx_tlp_frames = 0;
    local int         tx_corrupt_frame[$];
    local int         tx_corrupt_word[$];
    local int         tx_corrupt_bit[$];

    // Receive lane alignment
    local real        rx_ui_ps;
    local real        anchor_time[4];
    local longint     block_count = 0;
    local longint     last_clock_edge = 0;
    local bit [191:0] history[6];
    local bit         calibrated = 1'b0;
    local bit         calibrating = 1'b0;
    local int         settle_blocks = 0;
    local bit         late_phase[6];
    local real        bit_start_offset[6];
    local longint     stuck_until[6];
    local bit         lanes_locked = 1'b0;
    local bit         rx_trained = 1'b0;
    local int         good_ts_blocks = 0;
    local longint     stream_base = 0;
    local longint     lane_offset[6];
    local longint     next_stream_block = 0;
    local bit         rx_data_mode = 1'b0;

    // Receive link layer
    typedef enum int {RX_SYNC, RX_FRAME, RX_HUNT} rx_state_t;
    local rx_state_t  rx_state = RX_SYNC;
    local bit [9:0]   expected_seq = 10'd0;
    local bit [9:0]   rx_ack = 10'h3FF;
    local bit         rx_nak_epoch = 1'b0;
    local bit         nak_drop_pending = 1'b0;
    local bit         drop_nak_armed = 1'b0;
    local int         resync_run = 0;
    local longint     hunt_start = 0;
    local bit         hunt_open = 1'b0;
    local longint     hunt_open_start = 0;
    local longint     last_life = 0;
    local int         freed[2];
    local int         accepted[2];
    local bit [31:0]  rx_header;
    local bit         rx_is_control = 1'b0;
    local bit [31:0]  rx_crc;
    local int         rx_words = 0;
    local int         rx_tlps_left = 0;
    local int         rx_tlp_words_left = 0;
    local int         rx_tlp_position = 0;
    local bit         rx_expect_crc = 1'b0;
    local tlp_item    rx_current;
    local tlp_item    rx_frame_tlps[$];
    local time        rx_frame_first = 0;
    local int         rx_tlp_frames = 0;
    local int         rx_corrupt_frame[$];
    local int         rx_corrupt_word[$];
    local int         rx_corrupt_bit[$];
    local int         rx_frame_number = 0;
    local longint     rx_frame_use[USE_COUNT];
    local bit [9:0]   rx_seen_ack = 10'h3FF;
    local bit [7:0]   rx_seen_limits = 8'h00;
    local bit         rx_pad_due = 1'b0;

    function new(string name, farend_cfg cfg, virtual farend_wires w);
      this.name = name;
      this.cfg = cfg;
      this.w = w;
      if (!crc_table_ready) build_crc_table();
      if (cfg.lanes < 1 || cfg.lanes > 6) $fatal(1, "%s: %0d lanes", name, cfg.lanes);
      tx_ui_ps = NOMINAL_UI_PS / (1.0 + cfg.ppm * 1.0e-6);
      rx_ui_ps = NOMINAL_UI_PS;
      unit_words = 1;
      while ((4 * unit_words) % cfg.lanes != 0) unit_words++;
      unit_ui = 32 * unit_words / cfg.lanes;
      foreach (down_reasons[i]) down_reasons[i] = 0;
      foreach (tx_use[i]) tx_use[i] = 0;
      foreach (sent_by_class[i]) sent_by_class[i] = 0;
      foreach (received_by_class[i]) received_by_class[i] = 0;
      foreach (rx_use[i]) rx_use[i] = 0;
      foreach (rx_frame_use[i]) rx_frame_use[i] = 0;
      for (int lane = 0; lane < 6; lane++) begin
        history[lane] = '0;
        late_phase[lane] = 1'b0;
        bit_start_offset[lane] = 0.0;
        stuck_until[lane] = 0;
        lane_offset[lane] = 0;
      end
      reset_receive_link();
      reset_transmit_link();
    endfunction

    // Testbench side
    task start();
      w.tx_clk = 1'b0;
      w.tx_data = '0;
      fork
        transmit_process();
        receive_process();
        watchdog_process();
      join_none
    endtask

    task send(tlp_item t);
      while (send_queue.size() >= SEND_QUEUE_LIMIT) @(send_space);
      send_queue.push_back(t);
    endtask

    task recv(output tlp_item t);
      while (receive_queue.size() == 0) @(received);
      void'(try_recv(t));
    endtask

    function bit try_recv(output tlp_item t);
      int epoch;
      if (receive_queue.size() == 0) return 1'b0;
      t = receive_queue.pop_front();
      epoch = receive_epoch.pop_front();
      if (t.tclass < 2 && epoch == training_epoch) freed[t.tclass]++;
      return 1'b1;
    endfunction

    function int queued();
      return send_queue.size();
    endfunction

    // Requests of one requester waiting in the send queue, by the requester ID of their descriptor
    function int queued_of(bit [15:0] requester_id);
      int n = 0;
      foreach (send_queue[i]) if (send_queue[i].tclass < 2 && send_queue[i].dw[2][31:16] == requester_id) n++;
      return n;
    endfunction

    function int unacknowledged();
      return retry.size();
    endfunction

    function bit hunting();
      return rx_data_mode && rx_state == RX_HUNT;
    endfunction

    function int credits_left(int tclass);
      return int'(4'(peer_limit[tclass] - consumed[tclass]));
    endfunction

    // Word counts so far, the received frame in progress included under its provisional uses
    function void word_uses(output longint sent[USE_COUNT], output longint received[USE_COUNT]);
      foreach (sent[i]) begin
        sent[i] = tx_use[i];
        received[i] = rx_use[i] + rx_frame_use[i];
      end
    endfunction

    // Faults
    function void corrupt_tx_frame(int frame_offset, int word_index, int bit_index);
      tx_corrupt_frame.push_back(tx_tlp_frames + frame_offset);
      tx_corrupt_word.push_back(word_index);
      tx_corrupt_bit.push_back(bit_index);
    endfunction

    function void corrupt_rx_frame(int frame_offset, int word_index, int bit_index);
      rx_corrupt_frame.push_back(rx_tlp_frames + frame_offset);
      rx_corrupt_word.push_back(word_index);
      rx_corrupt_bit.push_back(bit_index);
    endfunction

    function void drop_next_nak();
      drop_nak_armed = 1'b1;
    endfunction

    function void stop_clock(time duration);
      pause_ps = longint'(duration);
    endfunction

    function void stick_lane(int lane, time duration);
      stuck_until[lane] = longint'($time + duration);
    endfunction

    function void force_retrain(bit flush);
      enter_training(LOSS_FORCED, flush);
    endfunction

    // Leaving data mode
    // The receiver starts alignment again at once. The transmitter finishes its
    // frame, pads to a unit end and sends TS from there.
    local function void note(string text);
      if (trace) $display("%t %s: %s", $time, name, text);
    endfunction

    local function void enter_training(loss_reason_t reason, bit flush);
      note($sformatf("retrain, reason %s", reason.name()));
      if (!tx_training || rx_data_mode) begin
        retrains++;
        down_reasons[reason]++;
        last_retrain = $time;
        last_retrain_reason = reason;
      end
      link_up = 1'b0;
      tx_flush_request = flush;
      if (rx_hold_mask != 0) begin
        control_record c = new();
        c.at = $time;
        rx_controls.push_back(c);
      end
      rx_hold_mask = '0;
      if (!tx_training) tx_retrain_pending = 1'b1;
      training_epoch++;
      far_asked_flush = 1'b0;
      flush_done = 1'b0;
      far_ready_count = 0;
      ts_after_ready = 0;
      reset_receiver();
    endfunction

    local function void reset_receiver();
      lanes_locked = 1'b0;
      rx_trained = 1'b0;
      rx_data_mode = 1'b0;
      good_ts_blocks = 0;
      calibrated = 1'b0;
      reset_receive_link();
    endfunction

    local function void reset_receive_link();
      rx_state = RX_SYNC;
      hunt_open = 1'b0;
      expected_seq = 10'd0;
      rx_ack = 10'h3FF;
      rx_nak_epoch = 1'b0;
      nak_drop_pending = 1'b0;
      resync_run = 0;
      freed[0] = 0;
      freed[1] = 0;
      accepted[0] = 0;
      accepted[1] = 0;
      rx_frame_tlps.delete();
      frame_words_end(USE_BAD);
      rx_pad_due = 1'b0;
      last_life = $time;
    endfunction

    local function void reset_transmit_link();
      next_seq = 10'd0;
      in_frame = 1'b0;
      resync_left = 0;
      run_control_due = 1'b0;
      replaying = 1'b0;
      nak_pending = 1'b0;
      consecutive_replays = 0;
      last_frame_end = $time;
      last_ack_progress = $time;
      ack_sent = 10'h3FF;
      peer_limit[0] = 4'(cfg.peer_posted_slots);
      peer_limit[1] = 4'(cfg.peer_np_slots);
      consumed[0] = 4'd0;
      consumed[1] = 4'd0;
      peer_epoch = 1'b0;
    endfunction

    // Flush asked by the bridge
    // The retry buffer and every queued completion answer requests the bridge has
    // forgotten, so they go to the dropped list with the retry buffer's requests.
    local function void perform_flush();
      tlp_item kept[$];
      foreach (retry[i]) foreach (retry[i].tlps[j]) dropped.push_back(retry[i].tlps[j]);
      retry.delete();
      foreach (send_queue[i]) begin
        if (send_queue[i].tclass == 2) dropped.push_back(send_queue[i]);
        else kept.push_back(send_queue[i]);
      end
      send_queue = kept;
      packed_at_flush = packed_count;
      flushes++;
      flush_done = 1'b1;
      -> flush_requested;
      -> send_space;
    endfunction

    // Transmit pins
    // One wake-up per UI drives every lane and the forwarded clock, which is high
    // in odd UIs (a 0101 pattern, edge-aligned with the data). Words are built one
    // unit ahead, a unit being the shortest run of whole bytes on every lane and
    // whole stream words (16 UI on 2 and 6 lanes), which is also the step at
    // which a retrain may start its TS. The oscillator offset is read once per
    // unit, so the testbench may let it drift.
    local task transmit_process();
      real next_edge;
      int  ui_count;
      next_edge = $realtime + tx_ui_ps;
      forever begin
        tx_ui_ps = NOMINAL_UI_PS / (1.0 + cfg.ppm * 1.0e-6);
        ui_count = build_unit();
        for (int i = 0; i < ui_count; i++) begin
          if (next_edge > $realtime) #(next_edge - $realtime);
          w.tx_data = ui_bits[i];
          w.tx_clk = i[0];
          if (i == 0 && unit_starts_ts) last_ts_start = $time;
          while (end_ui.size() > 0 && end_ui[0] == i) begin
            foreach (end_frame[0].tlps[j]) end_frame[0].tlps[j].t_sent_last = $time;
            void'(end_ui.pop_front());
            void'(end_frame.pop_front());
          end
          next_edge = next_edge + tx_ui_ps;
          if (!i[0] && pause_ps > 0) begin
            #(pause_ps);
            next_edge = next_edge + real'(pause_ps);
            pause_ps = 0;
          end
        end
      end
    endtask

    // One TS of 64 UI in training, otherwise one unit of the word stream
    local function int build_unit();
      int lanes = cfg.lanes;
      int ui_count;
      bit [7:0] lane_bytes[6][8];
      end_ui.delete();
      end_frame.delete();
      unit_starts_ts = 1'b0;
      if (tx_training) begin
        bit [7:0] control;
        control = {5'b00000, rx_trained && (!far_asked_flush || flush_done), tx_flush_request,
                   rx_trained};
        for (int lane = 0; lane < lanes; lane++) begin
          lane_bytes[lane][0] = TS_T0;
          lane_bytes[lane][1] = TS_T0;
          lane_bytes[lane][2] = TS_T0;
          lane_bytes[lane][3] = TS_T1;
          lane_bytes[lane][4] = 8'(lane);
          lane_bytes[lane][5] = control;
          lane_bytes[lane][6] = ~8'(lane);
          lane_bytes[lane][7] = ~control;
        end
        unit_starts_ts = ts_start_pending;
        ts_start_pending = 1'b0;
        ui_count = 64;
        tx_use[USE_TRAINING] += 2 * lanes;
        if (far_ready_count >= 2 && control[0] && control[2]) ts_after_ready++;
        if (ts_after_ready >= TS_AFTER_READY) begin
          tx_training = 1'b0;
          start_data_mode();
        end
      end else begin
        for (int index = 0; index < unit_words; index++) begin
          bit [31:0] word;
          bit        frame_end;
          word = next_tx_word(frame_end);
          tx_use[word_use]++;
          for (int b = 0; b < 4; b++) begin
            int stream_byte = 4 * index + b;
            lane_bytes[stream_byte % lanes][stream_byte / lanes] = word[8*b +: 8];
          end
          if (frame_end) begin
            end_ui.push_back(8 * ((4 * index + 3) / lanes) + 7);
            end_frame.push_back(frame_record);
          end
        end
        ui_count = unit_ui;
        if (tx_retrain_pending && !in_frame) begin
          tx_retrain_pending = 1'b0;
          tx_training = 1'b1;
          ts_start_pending = 1'b1;
        end
      end
      for (int i = 0; i < ui_count; i++) begin
        bit [5:0] bits = '0;
        for (int lane = 0; lane < lanes; lane++) bits[lane] = lane_bytes[lane][i / 8][i % 8];
        ui_bits[i] = bits;
      end
      return ui_count;
    endfunction

    // Data mode after training
    // Sequence numbers restart at 0 on both sides. Without a flush the frames
    // still unacknowledged are sent again as new frames, ahead of the queue.
    local function void start_data_mode();
      note("transmitter in data mode");
      for (int i = retry.size() - 1; i >= 0; i--)
        for (int j = retry[i].tlps.size() - 1; j >= 0; j--) send_queue.push_front(retry[i].tlps[j]);
      retry.delete();
      reset_transmit_link();
      link_up = rx_data_mode;
    endfunction

    local function bit credit_ok(int tclass);
      if (tclass >= 2) return 1'b1;
      return peer_limit[tclass] != consumed[tclass];
    endfunction

    // A dropped NAK goes out as the header before the hunt would have been
    local function bit [31:0] header_fields(bit [31:0] header);
      header[19:10] = rx_ack;
      header[9:8] = nak_to_send();
      if (nak_drop_pending && header[9]) begin
        nak_drop_pending = 1'b0;
        header[9:8] = {1'b0, ~rx_nak_epoch};
      end
      frame_advances = rx_ack != ack_sent;
      ack_sent = rx_ack;
      return header;
    endfunction

    // Ack rule: a pending ack rides in the next TLP frame while the far replay timer allows
    // it, that is while our last frame that advanced the ack ended less than T_land ago or the
    // ack has been due for less than T_due; otherwise it goes in a control frame
    local function bit ack_rides();
      longint t_land = cfg.is_host ? 1_400_000 : 800_000;
      longint t_due = cfg.is_host ? 800_000 : 200_000;
      if (next_frame_words() == 0) return 1'b0;
      return ($time - last_advance_end < t_land) || ($time - ack_due_since < t_due);
    endfunction

    local function bit [3:0] advertised(int tclass);
      int slots = (tclass == 0) ? cfg.init_posted_slots : cfg.init_np_slots;
      return 4'((freed[tclass] + slots) % 16);
    endfunction

    local function void start_frame(farend_frame record, word_use_t reason = USE_FRAMING);
      bit [31:0] header;
      bit [31:0] crc;
      frame_words.delete();
      frame_uses.delete();
      if (record == null) begin
        controls_tx++;
        run_control_due = 1'b0;
        header = 32'h8000_0000;
        header[29:26] = advertised(0);
        header[25:22] = advertised(1);
        if (tx_random_mask) begin
          header[20] = 1'($urandom);
          header[7:0] = 8'($urandom);
          if (header[20] || header[7:0] != 0) tx_mask_headers++;
        end
        frame_words.push_back(header_fields(header));
        frame_uses.push_back(reason);
      end else begin
        bit again = record.sent_end >= 0;
        header = 32'h4000_0000;
        header[29:20] = record.seq;
        header[7:4] = 4'(record.tlps.size() - 1);
        header[3:0] = advertised(int'(record.seq[0]));
        frame_words.push_back(header_fields(header));
        frame_uses.push_back(again ? USE_REPLAY : USE_FRAMING);
        foreach (record.tlps[i]) foreach (record.tlps[i].dw[j]) begin
          frame_words.push_back(record.tlps[i].dw[j]);
          frame_uses.push_back(again ? USE_REPLAY : j < 4 ? USE_DESCRIPTOR : USE_PAYLOAD);
        end
      end
      crc = 32'hFFFF_FFFF;
      foreach (frame_words[i]) crc = crc_word(crc, frame_words[i]);
      frame_words.push_back(~crc);
      frame_uses.push_back(frame_uses[0]);
      if (record != null) begin
        for (int i = tx_corrupt_frame.size() - 1; i >= 0; i--)
          if (tx_corrupt_frame[i] == tx_tlp_frames) begin
            if (tx_corrupt_word[i] < frame_words.size())
              frame_words[tx_corrupt_word[i]][tx_corrupt_bit[i]] ^= 1'b1;
            tx_corrupt_frame.delete(i);
            tx_corrupt_word.delete(i);
            tx_corrupt_bit.delete(i);
          end
        tx_tlp_frames++;
        frames_tx++;
      end
      if (trace_frames) note($sformatf("send %s", record == null ? "control" :
                                       $sformatf("seq %0d", record.seq)));
      frame_record = record;
      frame_position = 0;
      in_frame = 1'b1;
    endfunction

    // Length of the TLP frame that would be sent next, or 0 with none ready
    local function int next_frame_words();
      int words = 2;
      int count = 0;
      bit [3:0] used[2];
      if (send_queue.size() == 0 || retry.size() >= RETRY_FRAMES) return 0;
      used[0] = consumed[0];
      used[1] = consumed[1];
      foreach (send_queue[i]) begin
        int tclass = send_queue[i].tclass;
        if (withheld(send_queue[i])) continue;
        if (count == MAX_FRAME_TLPS || words + send_queue[i].dw.size() > MAX_FRAME_WORDS) break;
        if (tclass < 2) begin
          if (peer_limit[tclass] == used[tclass]) break;
          used[tclass]++;
        end
        words += send_queue[i].dw.size();
        count++;
      end
      return (count == 0) ? 0 : words;
    endfunction

    // A request that the gate withholds stays in the queue and the ones behind it pass it
    local function bit withheld(tlp_item t);
      return gate != null && t.tclass == 1 && gate.withheld(t);
    endfunction

    local function int next_sendable(int from);
      for (int k = from; k < send_queue.size(); k++) if (!withheld(send_queue[k])) return k;
      return -1;
    endfunction

    // With np_in_turn, the next non-posted request goes to the requester after the last one served,
    // in ID order, among the requests that no posted request is queued ahead of, and posted
    // requests pass non-posted ones that wait for a credit
    local function int in_turn(int k);
      int best = -1;
      int wrap = -1;
      if (!np_in_turn || send_queue[k].tclass != 1) return k;
      for (int i = k; i < send_queue.size(); i++) begin
        bit [15:0] id;
        if (send_queue[i].tclass == 0) break;
        if (send_queue[i].tclass != 1 || withheld(send_queue[i])) continue;
        id = send_queue[i].dw[2][31:16];
        if (id > last_np_requester && (best < 0 || id < send_queue[best].dw[2][31:16])) best = i;
        if (wrap < 0 || id < send_queue[wrap].dw[2][31:16]) wrap = i;
      end
      best = best >= 0 ? best : wrap >= 0 ? wrap : k;

      // A posted request behind may pass a non-posted one that waits for a credit
      if (!credit_ok(1))
        for (int i = k + 1; i < send_queue.size(); i++)
          if (send_queue[i].tclass == 0) return i;
      return best;
    endfunction

    local function farend_frame pack_frame();
      farend_frame record;
      int words = 2;
      int k;
      if (send_queue.size() == 0 || retry.size() >= RETRY_FRAMES) return null;
      k = next_sendable(0);
      if (k >= 0) k = in_turn(k);
      if (k < 0 || !credit_ok(send_queue[k].tclass)) return null;
      record = new();
      record.seq = next_seq;
      while (k >= 0 && record.tlps.size() < MAX_FRAME_TLPS &&
             words + send_queue[k].dw.size() <= MAX_FRAME_WORDS && credit_ok(send_queue[k].tclass)) begin
        tlp_item t = send_queue[k];
        send_queue.delete(k);
        if (t.tclass < 2) consumed[t.tclass]++;
        if (t.tclass == 1) last_np_requester = t.dw[2][31:16];
        if (t.wire_order == 0) t.wire_order = ++packed_count;
        sent_by_class[t.tclass]++;
        words += t.dw.size();
        record.tlps.push_back(t);
        k = next_sendable(k);
        if (k >= 0) k = in_turn(k);
      end
      next_seq++;
      retry.push_back(record);
      -> send_space;
      return record;
    endfunction

    // Transmit word stream
    local function bit [31:0] next_tx_word(output bit frame_end);
      bit [31:0] word;
      farend_frame record;
      frame_end = 1'b0;

      // NAK: the far receiver is discarding, so a TLP frame is cut short
      if (in_frame && nak_pending && frame_record != null) begin
        in_frame = 1'b0;
        for (int k = 0; k < frame_position; k++) begin
          tx_use[frame_uses[k]]--;
          tx_use[USE_BAD]++;
        end
      end

      if (in_frame) begin
        word = frame_words[frame_position];
        word_use = frame_uses[frame_position];
        frame_position++;
        if (frame_position == frame_words.size()) begin
          in_frame = 1'b0;
          last_frame_end = $time;
          if (frame_advances) last_advance_end = $time;
          if (frame_record != null) begin
            frame_record.sent_end = $time;
            frame_end = 1'b1;
          end
        end
        return word;
      end

      word_use = USE_IDLE_OTHER;
      if (tx_retrain_pending) return WORD_IDLE;

      // A resync run already started is finished even when our own receiver
      // enters hunt, because a far receiver left in hunt could never see our NAK.
      // A replay due meanwhile takes that run as its own, since a second run
      // straight after it would hold a hunting far receiver for another 72 words.
      if (resync_left > 0 && !hunt_open && (nak_pending || replay_timer_expired()) &&
          !start_replay()) return WORD_IDLE;

      if (resync_left > 0) begin
        resync_left--;
        if (resync_left == 0) run_control_due = 1'b1;
        word_use = USE_RESYNC;
        return WORD_RESYNC;
      end

      // NAK repetition
      // While our receiver hunts, two control frames with the NAK alternate with a
      // resync run, so a lost NAK is repeated within 8 bytes, and when both
      // receivers hunt at once each still finds a resync within one round. TLP
      // frames and replays wait. The rounds go on after the receiver leaves hunt
      // until it takes a frame with a good CRC, so that at the hunt deadline the
      // transmitter is never inside a long frame and its TS starts at once.
      if (hunt_open) begin
        hunt_step = (hunt_step + 1) % 3;
        if (hunt_step == 0) begin
          resync_left = RESYNC_SEND_WORDS - 1;
          word_use = USE_RESYNC;
          return WORD_RESYNC;
        end
        start_frame(null, USE_NAK);
        return next_tx_word(frame_end);
      end

      // Early ack
      // Fields of a TLP frame count only after its CRC. Under the older rule kept for the
      // one-link tests an ack goes alone whenever the next frame is long.
      if (rx_ack != ack_sent && (cfg.ack_in_frames ? !ack_rides()
                                 : (next_frame_words() == 0 || next_frame_words() > EARLY_ACK_WORDS))) begin
        start_frame(null, USE_ACK);
        return next_tx_word(frame_end);
      end

      // A control frame after every resync run gives a far receiver that leaves
      // hunt at the run a good CRC before the replayed frame
      if (run_control_due) begin
        start_frame(null, USE_KEEPALIVE);
        return next_tx_word(frame_end);
      end

      if (nak_pending || replay_timer_expired()) begin
        if (!start_replay()) return WORD_IDLE;
        resync_left = RESYNC_SEND_WORDS - 1;
        word_use = USE_RESYNC;
        return WORD_RESYNC;
      end

      if (replaying) begin
        if (replay_index < retry.size()) begin
          start_frame(retry[replay_index]);
          replay_index++;
          return next_tx_word(frame_end);
        end
        replaying = 1'b0;
      end

      record = pack_frame();
      if (record != null) begin
        start_frame(record);
        return next_tx_word(frame_end);
      end

      if ($time - last_frame_end >= KEEPALIVE_PS) begin
        start_frame(null, USE_KEEPALIVE);
        return next_tx_word(frame_end);
      end

      if (next_sendable(0) < 0) word_use = USE_IDLE_EMPTY;
      else if (retry.size() >= RETRY_FRAMES) word_use = USE_IDLE_RETRY;
      else if (!credit_ok(send_queue[next_sendable(0)].tclass)) word_use = USE_IDLE_CREDIT;
      return WORD_IDLE;
    endfunction

    // Replay from the oldest unacknowledged frame, or link loss at the limit
    local function bit start_replay();
      nak_pending = 1'b0;
      if (retry.size() > 0) begin
        if (consecutive_replays >= REPLAY_LIMIT) begin
          enter_training(LOSS_REPLAYS, 1'b1);
          return 1'b0;
        end
        consecutive_replays++;
      end
      replays++;
      note($sformatf("replay of %0d frames", retry.size()));
      replaying = 1'b1;
      replay_index = 0;
      return 1'b1;
    endfunction

    // Replay timer
    // It runs from the later of the last ack progress and the end of the oldest
    // unacknowledged frame, so new frames sent behind a lost NAK do not hold it off.
    local function bit replay_timer_expired();
      longint since;
      if (retry.size() == 0 || replaying || retry[0].sent_end < 0) return 1'b0;
      since = (last_ack_progress > retry[0].sent_end) ? last_ack_progress : retry[0].sent_end;
      return $time - since >= longint'(cfg.replay_timeout);
    endfunction

    // NAK bit and epoch for the next header
    local function bit [1:0] nak_to_send();
      return {rx_state == RX_HUNT, rx_nak_epoch};
    endfunction

    // Fields of every good header, duplicates included
    local function void take_header_fields(bit [31:0] header, bit is_control, bit [9:0] seq);
      bit [9:0] ack = header[19:10];
      bit nak = header[9];
      bit epoch = header[8];
      bit progressed = 1'b0;

      while (retry.size() > 0 && 10'(ack - retry[0].seq) < 10'd512) begin
        void'(retry.pop_front());
        if (replay_index > 0) replay_index--;
        progressed = 1'b1;
      end
      if (progressed) begin
        last_ack_progress = $time;
        consecutive_replays = 0;
      end

      // A header without nak marks its epoch as handled
      if (!nak || epoch != peer_epoch) begin
        if (nak) begin
          note("NAK received");
          nak_pending = 1'b1;
          naks_received++;
        end
        peer_epoch = epoch;
      end

      if (is_control) begin
        control_record c = new();
        peer_limit[0] = header[29:26];
        peer_limit[1] = header[25:22];
        c.at = $time;
        c.header = header;
        c.mask = {header[20], header[7:0]};
        rx_controls.push_back(c);
        if (rx_controls.size() > 4096) void'(rx_controls.pop_front());
        if (c.mask != 0) rx_mask_headers++;
        if (header[21]) rx_bit21_headers++;
        rx_hold_mask = c.mask;
      end else begin
        peer_limit[seq[0]] = header[3:0];
      end
    endfunction

    // Receive pins
    // The receiver samples every lane a quarter UI after or before the middle of
    // the forwarded clock's UI, whichever lies farther from that lane's data
    // edges, and re-anchors on a clock edge once per 64 UI. A block is taken in
    // only when the next anchor shows the clock ran through it, so bits sampled
    // while the clock had stopped never reach the framer.
    local task receive_process();
      bit [5:0] early_bits[64];
      bit [5:0] late_bits[64];
      real anchor;
      real previous_anchor;
      bit pending;
      bit any_late;
      previous_anchor = -1.0;
      pending = 1'b0;
      forever begin
        @(w.rx_clk);
        anchor = $realtime;
        last_clock_edge = $time;
        if (pending) begin
          real measured = (anchor - previous_anchor) / 64.0;
          if (measured > NOMINAL_UI_PS * 1.005) begin
            for (int lane = 0; lane < 6; lane++) history[lane] = '0;
            if (rx_data_mode) enter_training(LOSS_CLOCK_STOP, 1'b1);
            else if (lanes_locked) reset_receiver();
          end else begin
            if (measured > NOMINAL_UI_PS * 0.995) rx_ui_ps = 0.9 * rx_ui_ps + 0.1 * measured;
            for (int lane = 0; lane < cfg.lanes; lane++) begin
              bit [63:0] lane_bits;
              for (int i = 0; i < 64; i++)
                lane_bits[i] = late_phase[lane] ? late_bits[i][lane] : early_bits[i][lane];
              if (stuck_until[lane] > $time) lane_bits = '0;
              history[lane] = {lane_bits, history[lane][191:64]};
            end
            // Bits taken before the sampling phases were chosen are thrown away
            if (settle_blocks > 0) begin
              settle_blocks--;
              for (int lane = 0; lane < 6; lane++) history[lane] = '0;
            end else if (calibrated) begin
              receive_block();
            end
            block_count++;
          end
        end
        anchor_time[2'(block_count)] = anchor;
        if (!calibrated && !calibrating) fork calibrate(); join_none
        any_late = 1'b0;
        for (int lane = 0; lane < cfg.lanes; lane++) any_late |= late_phase[lane];
        for (int i = 0; i < 64; i++) begin
          real early_time = anchor + (real'(i) + 0.25) * rx_ui_ps;
          if (early_time > $realtime) #(early_time - $realtime);
          early_bits[i] = w.rx_data;
          if (any_late) begin
            #(0.5 * rx_ui_ps);
            late_bits[i] = w.rx_data;
          end
        end
        previous_anchor = anchor;
        pending = 1'b1;
      end
    endtask

    // Phase of the data edges of each lane against the forwarded clock
    local task calibrate();
      int edges[6];
      real first_phase[6];
      real phase_sum[6];
      bit [5:0] previous;
      longint start_time;
      calibrating = 1'b1;
      start_time = $time;
      foreach (edges[lane]) begin
        edges[lane] = 0;
        phase_sum[lane] = 0.0;
      end
      previous = w.rx_data;
      while ($time - start_time < CALIBRATION_PS) begin
        bit done = 1'b1;
        real phase;
        bit [5:0] changed;
        fork
          @(w.rx_data);
          #(CALIBRATION_PS / 4);
        join_any
        disable fork;
        changed = w.rx_data ^ previous;
        previous = w.rx_data;
        phase = $realtime - anchor_time[2'(block_count)];
        while (phase < 0.0) phase += rx_ui_ps;
        while (phase >= rx_ui_ps) phase -= rx_ui_ps;
        for (int lane = 0; lane < cfg.lanes; lane++) begin
          if (changed[lane]) begin
            real unwrapped = phase;
            if (edges[lane] == 0) first_phase[lane] = phase;
            else begin
              if (unwrapped - first_phase[lane] > rx_ui_ps / 2.0) unwrapped -= rx_ui_ps;
              if (first_phase[lane] - unwrapped > rx_ui_ps / 2.0) unwrapped += rx_ui_ps;
            end
            phase_sum[lane] += unwrapped;
            edges[lane]++;
          end
          if (edges[lane] < CALIBRATION_EDGES) done = 1'b0;
        end
        if (done) break;
      end
      for (int lane = 0; lane < cfg.lanes; lane++) begin
        real edge_phase = (edges[lane] > 0) ? phase_sum[lane] / real'(edges[lane]) : 0.0;
        real early_distance;
        real late_distance;
        while (edge_phase < 0.0) edge_phase += rx_ui_ps;
        while (edge_phase >= rx_ui_ps) edge_phase -= rx_ui_ps;
        early_distance = circular_distance(edge_phase, 0.25 * rx_ui_ps);
        late_distance = circular_distance(edge_phase, 0.75 * rx_ui_ps);
        late_phase[lane] = late_distance > early_distance;
        bit_start_offset[lane] = edge_phase;
        if (late_phase[lane] && edge_phase > 0.75 * rx_ui_ps) bit_start_offset[lane] -= rx_ui_ps;
        if (!late_phase[lane] && edge_phase > 0.25 * rx_ui_ps) bit_start_offset[lane] -= rx_ui_ps;
      end
      calibrating = 1'b0;
      calibrated = 1'b1;
      settle_blocks = 2;
    endtask

    local function real circular_distance(real a, real b);
      real d = (a > b) ? a - b : b - a;
      return (d > rx_ui_ps / 2.0) ? rx_ui_ps - d : d;
    endfunction

    // Time at the pins of the start of a bit of one lane
    local function time bit_time(int lane, longint position);
      longint block = position / 64;
      if (block_count - block > 3 || block > block_count) return $time;
      return time'(anchor_time[2'(block)] + (real'(position % 64) + 0.0) * rx_ui_ps +
                   bit_start_offset[lane]);
    endfunction

    local function bit [63:0] lane_block(int lane, longint position);
      longint window_start = 64 * (block_count - 2);
      return 64'(history[lane] >> (position - window_start));
    endfunction

    local function bit ts_valid(bit [63:0] bits, int lane, output bit [7:0] control);
      control = bits[47:40];
      return bits[31:0] == {TS_T1, TS_T0, TS_T0, TS_T0} && bits[39:32] == 8'(lane) &&
             bits[55:48] == ~bits[39:32] && bits[63:56] == ~bits[47:40] && bits[47:43] == 5'b0;
    endfunction

    // Lane lock, deskew and block framing
    local function void receive_block();
      longint window_start = 64 * (block_count - 2);
      longint newest = 64 * block_count + 63;
      int lanes = cfg.lanes;
      if (block_count < 2) return;

      if (!lanes_locked) begin
        longint found[6];
        bit all_found = 1'b1;
        for (int lane = 0; lane < lanes; lane++) begin
          bit [7:0] control;
          found[lane] = -1;
          for (int p = 128; p >= 0 && found[lane] < 0; p--)
            if (ts_valid(64'(history[lane] >> p), lane, control)) found[lane] = window_start + longint'(p);
          if (found[lane] < 0) all_found = 1'b0;
        end
        if (!all_found) return;
        stream_base = found[0];
        lane_offset[0] = 0;
        for (int lane = 1; lane < lanes; lane++) begin
          longint offset = found[lane] - stream_base;
          while (offset >= 32) offset -= 64;
          while (offset < -32) offset += 64;
          lane_offset[lane] = offset;
        end
        next_stream_block = 0;
        while (1) begin
          bit in_window = 1'b1;
          for (int lane = 0; lane < lanes; lane++)
            if (stream_base + 64 * next_stream_block + lane_offset[lane] < window_start) in_window = 1'b0;
          if (in_window) break;
          next_stream_block++;
        end
        lanes_locked = 1'b1;
        good_ts_blocks = 0;
      end

      while (1) begin
        bit complete = 1'b1;
        for (int lane = 0; lane < lanes; lane++)
          if (stream_base + 64 * next_stream_block + lane_offset[lane] + 63 > newest) complete = 1'b0;
        if (!complete) break;
        stream_block();
        if (!lanes_locked) break;
        next_stream_block++;
      end
    endfunction

    local function void stream_block();
      int lanes = cfg.lanes;
      bit [63:0] bits[6];
      bit all_ts = 1'b1;
      bit [7:0] control;
      for (int lane = 0; lane < lanes; lane++) begin
        bit [7:0] lane_control;
        bits[lane] = lane_block(lane, stream_base + 64 * next_stream_block + lane_offset[lane]);
        if (!ts_valid(bits[lane], lane, lane_control)) all_ts = 1'b0;
        if (lane == 0) control = lane_control;
      end

      if (!rx_data_mode && all_ts) begin
        rx_use[USE_TRAINING] += 2 * lanes;
        last_life = $time;
        good_ts_blocks++;
        if (good_ts_blocks >= 2) rx_trained = 1'b1;
        if (rx_trained) far_training(control);
        return;
      end

      if (!rx_data_mode) begin
        if (!rx_trained) begin
          lanes_locked = 1'b0;
          return;
        end
        rx_data_mode = 1'b1;
        note("receiver in data mode");
        reset_receive_link();
        link_up = !tx_training;
      end

      for (int index = 0; index < 2 * lanes; index++) begin
        bit [31:0] word;
        int first_lane = (4 * index) % lanes;
        int last_lane = (4 * index + 3) % lanes;
        int first_byte = (4 * index) / lanes;
        int last_byte = (4 * index + 3) / lanes;
        longint first_position = 8 * longint'(first_byte);
        longint last_position = 8 * longint'(last_byte) + 7;
        longint block_start = stream_base + 64 * next_stream_block;
        for (int b = 0; b < 4; b++) begin
          int stream_byte = 4 * index + b;
          word[8*b +: 8] = bits[stream_byte % lanes][8 * (stream_byte / lanes) +: 8];
        end
        receive_word(word,
                     bit_time(first_lane, block_start + lane_offset[first_lane] + first_position),
                     bit_time(last_lane, block_start + lane_offset[last_lane] + last_position));
        if (!rx_data_mode) return;
      end
    endfunction

    // Training control byte from the bridge
    local function void far_training(bit [7:0] control);
      if (control[1]) far_asked_flush = 1'b1;
      if (far_asked_flush && !flush_done) perform_flush();
      if (control[0] && control[2]) far_ready_count++;
      else begin
        far_ready_count = 0;
        ts_after_ready = 0;
      end
      if (!tx_training && rx_data_mode) link_up = 1'b1;
    endfunction

    // Receive word stream
    local function void enter_hunt(bit framing);
      frame_words_end(USE_BAD);
      if (framing) framing_errors++;
      else crc_errors++;
      rx_frame_tlps.delete();
      note($sformatf("hunt after %s error", framing ? "framing" : "CRC"));
      rx_state = RX_HUNT;
      resync_run = 0;
      hunt_start = $time;
      if (!hunt_open) hunt_open_start = $time;
      hunt_open = 1'b1;
      hunt_step = 0;
      rx_nak_epoch = ~rx_nak_epoch;
      naks_sent++;
      nak_drop_pending = drop_nak_armed;
      drop_nak_armed = 1'b0;
    endfunction

    // Words of the frame in progress go to one use once its end shows what it was
    local function void frame_words_end(word_use_t use_all);
      foreach (rx_frame_use[i]) begin
        rx_use[use_all == USE_COUNT ? word_use_t'(i) : use_all] += rx_frame_use[i];
        rx_frame_use[i] = 0;
      end
    endfunction

    // Use of a word that is not part of a frame, or of a frame word for the frame's tally
    local function void count_word(bit [31:0] word);
      if (rx_state == RX_HUNT && (word == WORD_RESYNC || resync_run < RESYNC_DETECT_WORDS))
        rx_use[word == WORD_RESYNC ? USE_RESYNC : USE_BAD]++;
      else if (rx_state != RX_FRAME) begin
        if (word == WORD_IDLE) rx_use[rx_pad_due ? USE_PAD : USE_IDLE]++;
        else if (word == WORD_RESYNC) rx_use[USE_RESYNC]++;
        else if (word == WORD_TS_SEEN) rx_use[USE_TRAINING]++;
        else rx_frame_use[USE_FRAMING]++;
        rx_pad_due = 1'b0;
      end
      else if (rx_expect_crc) rx_frame_use[USE_FRAMING]++;
      else rx_frame_use[rx_tlp_position < 4 ? USE_DESCRIPTOR : USE_PAYLOAD]++;
    endfunction

    local function void receive_word(bit [31:0] word, time first_bit, time last_bit);
      count_word(word);
      if (rx_state == RX_HUNT) begin
        if (word == WORD_RESYNC) begin
          resync_run++;
          last_life = $time;
          return;
        end
        if (resync_run < RESYNC_DETECT_WORDS) begin
          resync_run = 0;
          return;
        end
        note("resync found");
        if ($time - hunt_start > longest_hunt) longest_hunt = $time - hunt_start;
        rx_state = RX_SYNC;
        nak_drop_pending = 1'b0;
        last_life = $time;
      end

      if (rx_state == RX_SYNC) begin
        resync_run = 0;
        if (word == WORD_IDLE) return;
        if (word == WORD_RESYNC) begin
          last_life = $time;
          return;
        end
        if (word == WORD_TS_SEEN) begin
          enter_training(LOSS_FAR_TRAIN, 1'b1);
          return;
        end
        if (word[31:30] == 2'b01) begin
          rx_frame_number = rx_tlp_frames;
          rx_tlp_frames++;
          word = corrupted(word, 0);
        end
        if (word[31:30] == 2'b10 && rx_corrupt_mask_controls > 0 && {word[20], word[7:0]} != rx_hold_mask) begin
          rx_corrupt_mask_controls--;
          rx_mask_controls_corrupted++;
          word[12] ^= 1'b1;
        end
        last_life = $time;
        rx_header = word;
        rx_words = 1;
        rx_crc = crc_word(32'hFFFF_FFFF, word);
        rx_frame_first = first_bit;
        rx_frame_tlps.delete();
        if (word[31:30] == 2'b10) begin
          rx_is_control = 1'b1;
          rx_expect_crc = 1'b1;
          rx_state = RX_FRAME;
        end else if (word[31:30] == 2'b01) begin
          rx_is_control = 1'b0;
          rx_expect_crc = 1'b0;
          rx_tlps_left = int'(word[7:4]) + 1;
          rx_tlp_position = 0;
          rx_state = RX_FRAME;
        end else begin
          enter_hunt(1'b1);
        end
        return;
      end

      // Inside a frame
      if (!rx_is_control) word = corrupted(word, rx_words);
      rx_words++;
      if (rx_expect_crc) begin
        last_life = $time;
        rx_state = RX_SYNC;
        rx_pad_due = rx_words[0];
        if (word != ~rx_crc) begin
          enter_hunt(1'b0);
          return;
        end
        frame_good(last_bit);
        return;
      end

      if (rx_words >= MAX_FRAME_WORDS) begin
        enter_hunt(1'b1);
        return;
      end
      rx_crc = crc_word(rx_crc, word);
      if (rx_tlp_position == 0) begin
        rx_current = new();
        rx_tlp_words_left = -1;
      end
      rx_current.dw.push_back(word);
      rx_tlp_position++;
      if (cfg.is_host && rx_tlp_position == 2) begin
        int payload = completion_payload_words(word);
        if (payload < 0) begin
          enter_hunt(1'b1);
          return;
        end
        rx_tlp_words_left = payload + 2;
        rx_current.tclass = 2;
      end else if (!cfg.is_host && rx_tlp_position == 3) begin
        int payload = request_payload_words(word);
        if (payload < 0) begin
          enter_hunt(1'b1);
          return;
        end
        rx_tlp_words_left = payload + 1;
        rx_current.tclass = (word[14:11] == 4'b0001) ? 0 : 1;
      end else if (rx_tlp_words_left > 0) begin
        rx_tlp_words_left--;
      end
      if (rx_tlp_words_left == 0) begin
        rx_frame_tlps.push_back(rx_current);
        rx_tlp_position = 0;
        rx_tlps_left--;
        if (rx_tlps_left == 0) rx_expect_crc = 1'b1;
      end
    endfunction

    local function bit [31:0] corrupted(bit [31:0] word, int index);
      for (int i = rx_corrupt_frame.size() - 1; i >= 0; i--)
        if (rx_corrupt_frame[i] == rx_frame_number && rx_corrupt_word[i] == index) begin
          word[rx_corrupt_bit[i]] ^= 1'b1;
          rx_corrupt_frame.delete(i);
          rx_corrupt_word.delete(i);
          rx_corrupt_bit.delete(i);
        end
      return word;
    endfunction

    // A control frame is named by what it brings: a NAK, a newer ack, newer credit limits, or
    // nothing (a keepalive)
    local function void count_header(bit [31:0] header, bit [9:0] seq);
      bit [7:0] limits = rx_seen_limits;
      if (rx_is_control) limits = {header[29:26], header[25:22]};
      else if (seq[0]) limits[3:0] = header[3:0];
      else limits[7:4] = header[3:0];
      if (rx_is_control)
        frame_words_end(header[9] ? USE_NAK : header[19:10] != rx_seen_ack ? USE_ACK :
                        limits != rx_seen_limits ? USE_CREDIT : USE_KEEPALIVE);
      rx_seen_ack = header[19:10];
      rx_seen_limits = limits;
    endfunction

    local function void frame_good(time last_bit);
      bit [9:0] seq = rx_header[29:20];
      hunt_open = 1'b0;
      if (trace_frames) note($sformatf("good %s seq %0d ack %0d nak %0d epoch %0d expected %0d",
                                       rx_is_control ? "control" : "frame", seq, rx_header[19:10],
                                       rx_header[9], rx_header[8], expected_seq));
      count_header(rx_header, seq);
      take_header_fields(rx_header, rx_is_control, seq);
      if (rx_is_control) return;
      if (seq != expected_seq && 10'(expected_seq - seq) < 10'd512) frame_words_end(USE_REPLAY);
      if (seq == expected_seq) begin
        frame_words_end(USE_COUNT);
        foreach (rx_frame_tlps[i]) begin
          tlp_item t = rx_frame_tlps[i];
          received_by_class[t.tclass]++;
          t.t_frame_first = rx_frame_first;
          t.t_frame_last = last_bit;
          if (t.tclass < 2) begin
            accepted[t.tclass]++;
            if (accepted[t.tclass] - freed[t.tclass] >
                ((t.tclass == 0) ? cfg.init_posted_slots : cfg.init_np_slots)) begin
              credit_violations++;
              $display("%t %s: class %0d TLP arrived without a credit", $time, name, t.tclass);
            end
          end
          receive_queue.push_back(t);
          receive_epoch.push_back(training_epoch);
        end
        rx_frame_tlps.delete();
        if (rx_ack == ack_sent) ack_due_since = $time;
        rx_ack = seq;
        expected_seq++;
        frames_rx++;
        -> received;
      end else if (10'(expected_seq - seq) >= 10'd512) begin
        enter_hunt(1'b1);
      end
    endfunction

    // Timers that run without the forwarded clock
    // The wait is cut short before a hunt deadline, so that a retrain starts at
    // the deadline itself and the far end sees its TS as early as it can. The
    // deadline runs from the first entry into hunt until a frame with a good CRC,
    // also while the receiver is back in sync in between.
    local task watchdog_process();
      forever begin
        longint wait_ps = WATCHDOG_PS;
        if (rx_data_mode && hunt_open) begin
          longint left = hunt_open_start + longint'(cfg.hunt_deadline) + 1 - $time;
          if (left > 0 && left < wait_ps) wait_ps = left;
        end
        #(wait_ps);
        if ($time - last_clock_edge > CLOCK_STOP_PS && (lanes_locked || rx_data_mode)) begin
          if (rx_data_mode) enter_training(LOSS_CLOCK_STOP, 1'b1);
          else reset_receiver();
        end else if (rx_data_mode && rx_state != RX_HUNT && $time - last_life > LIVENESS_PS) begin
          enter_training(LOSS_NO_LIFE, 1'b1);
        end else if (rx_data_mode && hunt_open &&
                     $time - hunt_open_start > longint'(cfg.hunt_deadline)) begin
          enter_training(LOSS_HUNT, 1'b1);
        end
      end
    endtask

  endclass

endpackage
/* verilator lint_on ZERODLY */
