// Cases of link faults, retraining, late pieces and idle completion latency

  localparam int FAULT_FRAMING   = 'h0C;
  localparam int FAULT_NAKS_SENT = 'h10;
  localparam int FAULT_LAST_DOWN = 'h20;

  // One lane of a downstream pair held at a value, bridge to endpoint (tx) or endpoint to bridge (rx)
  task automatic fault_stick_lane(int p, bit bridge_sends, int lane, bit value, time duration);
    if (bridge_sends)
      case (p)
        0: bridge_to_port0.stick_lane(lane, value, duration);
        1: bridge_to_port1.stick_lane(lane, value, duration);
        default: bridge_to_port2.stick_lane(lane, value, duration);
      endcase
    else
      case (p)
        0: port0_to_bridge.stick_lane(lane, value, duration);
        1: port1_to_bridge.stick_lane(lane, value, duration);
        default: port2_to_bridge.stick_lane(lane, value, duration);
      endcase
  endtask

  // One lane of a downstream link stuck at one with reads outstanding, some partly answered.
  // Every read outstanding at the fault must get its CA within 20 us.
  task automatic case_stuck_lane_one();
    bit ok;
    request_record r;
    int victim = param_int("PORT", 1);
    int lane = param_int("LANE", $urandom_range(1));
    bit bridge_sends = param_string("DIRECTION", "tx") == "tx";
    time stuck_at;
    time answered_at = 0;
    int unsigned lost_seq;
    int outstanding;
    bit [31:0] downs;
    bit [31:0] reason;
    bring_up(ok);
    if (!ok) return;

    // Half the reads answered up to 256 bytes, the other half not at all
    endpoint[victim].hold_after_bytes = 256;
    for (int n = 0; n < 15; n++) host.read(random_address(victim, 512, 0), 512, r);
    wait_pending(victim, 15, 30us);
    #4us;
    endpoint[victim].hold = 1;
    endpoint[victim].hold_after_bytes = 0;
    for (int n = 0; n < 15; n++) begin
      int bytes = 4 * $urandom_range(128, 16);
      host.read(random_address(victim, bytes, 0), bytes, r);
    end
    wait_pending(victim, 30, 30us);
    #2us;

    // The endpoint answers everything from just before the fault, so frames are in flight both ways
    begin
      endpoint_model e = endpoint[victim];
      e.hold = 0;
      for (int k = 0; k < e.pending.size(); k++) begin
        pending_request q = e.pending[k];
        if (q != null) q.hold_after = 0;
      end
    end
    #(1ns * $urandom_range(600));
    lost_seq = model.next_seq;
    outstanding = model.open_before(victim, lost_seq);
    model.port_lost(victim);
    stuck_at = $time;
    fault_stick_lane(victim, bridge_sends, lane, 1'b1, 60us);
    $display("[%0t] tb: port %0d lane %0d %s held at 1 with %0d reads outstanding", $time, victim, lane,
             bridge_sends ? "bridge to endpoint" : "endpoint to bridge", outstanding);
    fork
      random_traffic((victim + 1) % 3, 16, 4, 512, 50, 0, 1500);
      begin
        // New requests keep frames unacknowledged on the failed link, as traffic would
        for (int n = 0; n < 4; n++) begin
          bit [7:0] data[$];
          random_data(64, data);
          host.write(random_address(victim, 64, 0), data);
          host.read(random_address(victim, 64, 0), 64, r);
          #1us;
        end
      end
      begin
        while ($time < stuck_at + 40us && model.open_before(victim, lost_seq) != 0) #50ns;
        if (model.open_before(victim, lost_seq) == 0) answered_at = $time;
      end
    join
    check_read(check_link_reg(victim + 1, CHECK_LINK_DOWNS), downs);
    check_read(check_link_reg(victim + 1, FAULT_LAST_DOWN), reason);
    if (answered_at == 0) begin
      $display("tb: %0d of %0d reads still open 40 us after the fault, LINK_DOWNS %0d, LAST_DOWN %0d",
               model.open_before(victim, lost_seq), outstanding, downs, reason);
      case_fail($sformatf("%0d reads to port %0d still open 40 us after a lane stuck at 1",
                          model.open_before(victim, lost_seq), victim));
    end
    else begin
      $display("tb: last CA %0.2f us after the fault, LINK_DOWNS %0d, LAST_DOWN %0d",
               real'(answered_at - stuck_at) / 1.0e6, downs, reason);
      if (answered_at - stuck_at > 20us)
        case_fail($sformatf("last CA of port %0d %0.2f us after a lane stuck at 1, bound 20 us (LAST_DOWN %0d)",
                            victim, real'(answered_at - stuck_at) / 1.0e6, reason));
    end
    if (downs == 0) case_fail($sformatf("port %0d never went down with a lane stuck at 1", victim));
    #(stuck_at + 61us - $time);
    restore_port(victim, 300us);
    traffic_all_ports(6, 4, 512, 50, 0);
    drain();
  endtask

  // Upstream word stream at the bridge's transmit pins
  // Each lane is sampled a quarter UI into every UI of the forwarded clock. The TS boundary is
  // found on lane 0 in training, data mode starts at the first boundary where no lane shows the
  // marker in rows 0 to 3, and the words are parsed by the receiver rules of the specification,
  // so the first TS word after a loss can be checked against the frame in progress.
  typedef enum int {UP_ALIGN, UP_TRAIN, UP_DATA} fault_up_phase_t;
  typedef enum int {UP_SYNC, UP_FRAME, UP_HUNT} fault_up_state_t;

  fault_up_phase_t up_phase = UP_ALIGN;
  fault_up_state_t up_state = UP_SYNC;
  bit [63:0] up_bits[6];
  int        up_ui = 0;
  int        up_run = 0;
  int        up_words = 0;
  bit [31:0] up_header;
  bit [31:0] up_crc;
  bit        up_control;
  bit        up_expect_crc;
  bit        up_truncated;
  int        up_tlps_left;
  int        up_tlp_position;
  int        up_tlp_left;
  bit        up_armed = 0;
  bit        up_judged = 0;
  bit        up_ts_ok;
  string     up_ts_where;
  string     up_loss_where;
  time       up_loss_at = 0;
  time       up_header_at = 0;
  time       up_judged_header_at = 0;
  time       up_word_at;
  time       up_data_since = 0;
  bit [127:0] up_lane0;
  int        up_frames_cut = 0;

  function automatic bit fault_marker(bit [63:0] bits, int shift);
    return bits[8 * shift +: 32] == {TS_T1, TS_T0, TS_T0, TS_T0};
  endfunction

  function automatic string fault_up_position();
    if (up_state == UP_FRAME && up_truncated)
      return $sformatf("inside frame 0x%08h at word %0d, cut for a resync run", up_header, up_words);
    if (up_state == UP_FRAME)
      return $sformatf("inside frame 0x%08h at word %0d", up_header, up_words);
    if (up_state == UP_HUNT)
      return $sformatf("in hunt after a run of %0d R words", up_run);
    return "at a header position";
  endfunction

  function automatic void fault_up_ts();
    if (up_armed && !up_judged && up_loss_at != 0 && up_data_since != 0 && up_data_since < up_loss_at) begin
      up_judged = 1;
      up_judged_header_at = up_header_at;
      up_ts_ok = up_state == UP_SYNC;
      up_ts_where = fault_up_position();
    end
    up_phase = UP_ALIGN;
    up_state = UP_SYNC;
    up_run = 0;
    up_data_since = 0;
  endfunction

  function automatic void fault_up_start(bit [31:0] w);
    if (w[31:30] == 2'b01) up_header_at = up_word_at;
    up_header = w;
    up_words = 1;
    up_crc = crc_word(32'hFFFF_FFFF, w);
    up_control = w[31:30] == 2'b10;
    up_expect_crc = up_control;
    up_truncated = 0;
    up_tlps_left = int'(w[7:4]) + 1;
    up_tlp_position = 0;
    up_tlp_left = -1;
    up_state = UP_FRAME;
  endfunction

  function automatic void fault_up_word(bit [31:0] w);
    int previous_run = up_run;
    up_run = (w == WORD_RESYNC) ? up_run + 1 : 0;

    // A run of 68 ends a frame, and the first other word after it is a header position
    if (up_state == UP_HUNT) begin
      if (w == WORD_RESYNC) return;
      if (previous_run < RESYNC_DETECT_WORDS) begin
        if (w == WORD_TS_SEEN) fault_up_ts();
        return;
      end
      up_state = UP_SYNC;
    end

    if (up_state == UP_SYNC) begin
      if (w == WORD_IDLE || w == WORD_RESYNC) return;
      if (w == WORD_TS_SEEN) fault_up_ts();
      else if (w[31:30] == 2'b01 || w[31:30] == 2'b10) fault_up_start(w);
      else up_state = UP_HUNT;
      return;
    end

    // Inside a frame
    if (w == WORD_TS_SEEN) begin
      fault_up_ts();
      return;
    end
    if (up_run >= RESYNC_DETECT_WORDS) begin
      up_frames_cut++;
      up_state = UP_HUNT;
      return;
    end
    up_words++;
    if (up_truncated) begin
      if (w != WORD_RESYNC) up_state = UP_HUNT;
      return;
    end
    if (up_expect_crc) begin
      up_state = (w == ~up_crc) ? UP_SYNC : UP_HUNT;
      return;
    end
    if (up_words >= MAX_FRAME_WORDS) begin
      up_state = UP_HUNT;
      return;
    end
    up_crc = crc_word(up_crc, w);
    up_tlp_position++;
    if (up_tlp_position == 2) begin
      if (w == WORD_RESYNC) begin
        up_truncated = 1;
        return;
      end
      if (completion_payload_words(w) < 0) begin
        up_state = UP_HUNT;
        return;
      end
      up_tlp_left = completion_payload_words(w) + 2;
    end
    else if (up_tlp_left > 0) up_tlp_left--;
    if (up_tlp_left == 0) begin
      up_tlp_position = 0;
      up_tlp_left = -1;
      up_tlps_left--;
      if (up_tlps_left == 0) up_expect_crc = 1;
    end
  endfunction

  // One window of 64 UI, eight rows of six bytes. A TS that starts again at another phase shows
  // its marker on lane 0 at some other bit offset, and the search goes back to alignment.
  function automatic void fault_up_window();
    bit marker = 0;
    bit shifted = 0;
    for (int lane = 0; lane < 6; lane++)
      for (int row = 0; row < 4; row++) marker |= fault_marker(up_bits[lane], row);
    for (int shift = 1; shift < 96; shift++)
      shifted |= up_lane0[shift +: 32] == {TS_T1, TS_T0, TS_T0, TS_T0};
    if (up_phase == UP_TRAIN) begin
      if (marker) return;
      if (shifted) begin
        up_phase = UP_ALIGN;
        return;
      end
      up_phase = UP_DATA;
      up_state = UP_SYNC;
      up_run = 0;
      up_data_since = $time;
    end
    for (int word = 0; word < 12 && up_phase == UP_DATA; word++) begin
      bit [31:0] w;
      longint back_ps;
      for (int b = 0; b < 4; b++) begin
        int stream_byte = 4 * word + b;
        w[8 * b +: 8] = up_bits[stream_byte % 6][8 * (stream_byte / 6) +: 8];
      end
      back_ps = longint'(real'(64 - 8 * ((4 * word) / 6)) * NOMINAL_UI_PS);
      up_word_at = $time - back_ps;
      fault_up_word(w);
    end
  endfunction

  task automatic fault_up_monitor();
    forever begin
      @(up_tx_clk);
      #400ps;
      for (int lane = 0; lane < 6; lane++) up_bits[lane] = {up_tx_data[lane], up_bits[lane][63:1]};
      up_lane0 = {up_tx_data[0], up_lane0[127:1]};
      up_ui++;
      if (up_phase == UP_ALIGN) begin
        bit [7:0] control = up_bits[0][47:40];
        if (fault_marker(up_bits[0], 0) && up_bits[0][39:32] == 8'h00 && up_bits[0][55:48] == 8'hFF &&
            up_bits[0][63:56] == ~control) begin
          up_phase = UP_TRAIN;
          up_ui = 0;
        end
      end
      else if (up_ui == 64) begin
        up_ui = 0;
        fault_up_window();
      end
    end
  endtask

  task automatic fault_up_loss_watch();
    forever begin
      @(posedge `TB_CORE_CLOCK);
      if (`TB_CHECK_LINK_DOWN(0) && up_armed && up_loss_at == 0) begin
        up_loss_at = $time;
        up_loss_where = fault_up_position();
      end
    end
  endtask

  // One 256-byte read on an idle bridge, its two pieces in one frame of the endpoint
  task automatic fault_answer_read(int p, output time sent_at, output tlp_item last);
    request_record r;
    pending_request read;
    tlp_item first;
    bit [63:0] address = page_address(p, 'h100);
    host.read(address, 256, r);
    check_wait_endpoint_read(p, address, read);
    if (read == null) return;
    #300ns;
    sent_at = $time;
    fault_piece(p, read, 0, 128, first);
    fault_piece(p, read, 128, 256, last);
    check_finish_read(p, read);
  endtask

  // The upstream link lost while a completion frame goes out cut through: the bridge's TS must
  // start at a header position of the host's receiver, after its frame or after a whole resync
  // run. Each completion is timed from a read answered the same way on the idle bridge, and the
  // loss is aimed at the first few hundred nanoseconds of its frame, while the frame still
  // follows the completion's beats.
  task automatic case_upstream_loss_in_frame();
    bit ok;
    int rounds = param_int("ROUNDS", 6);
    int bad = 0;
    int early = 0;
    time to_frame[3];
    time lag[2] = '{1050ns, 200ns};
    fork
      fault_up_monitor();
      fault_up_loss_watch();
    join_none
    bring_up(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) endpoint[p].hold = 1;
    #5us;

    // First bit of the completion frame at the bridge's pins, from the send of the pieces
    for (int p = 0; p < 3; p++) begin
      time sent_at;
      tlp_item last;
      fault_answer_read(p, sent_at, last);
      drain(20us);
      if (model.completion_latency_ns[p].size() == 0) begin
        case_fail($sformatf("port %0d: no completion latency measured", p));
        return;
      end
      to_frame[p] = last.t_sent_last - sent_at + 1ps * wire_in_ps[p + 1] +
                    1ns * model.completion_latency_ns[p].values[$];
      $display("tb: port %0d completion frame at the pins %0t after the pieces are queued", p, to_frame[p]);
      #3us;
    end

    for (int round = 0; round < rounds; round++) begin
      int p = round % 3;
      bit clock_stop = round % 2 == 0;
      int aim_ns = 20 + (round * 53) % 220;
      time sent_at;
      time trigger_at;
      time offset;
      tlp_item last;
      bit [31:0] reason;
      up_judged = 0;
      up_loss_at = 0;
      up_loss_where = "";
      up_armed = 1;
      fork
        fault_answer_read(p, sent_at, last);
        begin
          wait (sent_at != 0);
          #(to_frame[p] - 55ns + 1ns * aim_ns - lag[clock_stop ? 0 : 1]);
          trigger_at = $time;
          if (clock_stop) host_link.stop_clock(3us);
          else host_link.force_retrain(1);
        end
      join
      while (!up_judged && $time < trigger_at + 30us) #100ns;
      up_armed = 0;
      // A TS inside a frame costs the host a hunt and a second retrain, so the link must stay up a while
      for (int settle = 0; settle < 2; settle++) begin
        wait_host_up(300us);
        if (!host_link.link_up) return;
        #10us;
      end
      read_register(link_register(0, FAULT_LAST_DOWN), reason);
      if (!up_judged || up_loss_at == 0) begin
        case_fail($sformatf("round %0d: no loss, or no TS seen on the upstream pins in data mode after it", round));
        continue;
      end
      if (up_loss_at - trigger_at < 3us) lag[clock_stop ? 0 : 1] = up_loss_at - trigger_at;
      offset = up_loss_at + 40ns - up_judged_header_at;
      if (up_loss_at + 40ns >= up_judged_header_at && offset < 340ns) early++;
      $display("[%0t] tb: round %0d port %0d, %s, LAST_DOWN %0d: loss %0.0f ns after the last frame header at the pins, taken %s, first TS word %s",
               $time, round, p, clock_stop ? "host clock stopped" : "host retrained", reason,
               real'(up_loss_at) / 1000.0 - real'(up_judged_header_at) / 1000.0, up_loss_where, up_ts_where);
      if (!up_ts_ok) begin
        bad++;
        case_fail($sformatf("round %0d (%s): the bridge's TS starts %s", round,
                            clock_stop ? "host clock stop" : "host retrain", up_ts_where));
      end
      drain();
      #3us;
    end
    $display("tb: %0d of %0d rounds lost the link early in a completion frame, %0d frames ended by a resync run, %0d TS starts off a header position",
             early, rounds, up_frames_cut, bad);
    if (early == 0) case_fail("no round lost the upstream link early in a completion frame");
  endtask

  // A far end retrains from a header position on an idle link: one loss with reason 5 and no
  // framing error or hunt counted, on the upstream link and on each downstream link
  task automatic case_far_retrain_counts();
    bit ok;
    int rounds = param_int("ROUNDS", 2);
    bring_up(ok);
    if (!ok) return;
    for (int round = 0; round < rounds; round++)
      for (int link = 3; link >= 0; link--) begin
        bit [31:0] earlier[3];
        bit [31:0] later[3];
        bit [31:0] reason;
        int fields[3] = '{FAULT_FRAMING, FAULT_NAKS_SENT, CHECK_LINK_DOWNS};
        #(1ns * $urandom_range(4000, 2000));
        foreach (fields[k]) read_register(link_register(link, fields[k]), earlier[k]);
        #(1ns * $urandom_range(3000, 1000));
        if (link == 0) begin
          host_link.force_retrain(1);
          #5us;
          wait_host_up(300us);
          if (!host_link.link_up) return;
          #5us;
        end
        else begin
          model.port_lost(link - 1);
          port_link[link - 1].force_retrain(1);
          #5us;
          restore_port(link - 1, 300us);
        end
        foreach (fields[k]) read_register(link_register(link, fields[k]), later[k]);
        read_register(link_register(link, FAULT_LAST_DOWN), reason);
        $display("[%0t] tb: round %0d link %0d far-end retrain: LINK_DOWNS +%0d, LAST_DOWN %0d, FRAMING_ERRORS +%0d, NAKS_SENT +%0d",
                 $time, round, link, later[2] - earlier[2], reason, later[0] - earlier[0], later[1] - earlier[1]);
        if (later[2] != earlier[2] + 1 || reason != 5)
          case_fail($sformatf("link %0d: far-end retrain gave LINK_DOWNS +%0d and LAST_DOWN %0d, expected +1 and 5",
                              link, later[2] - earlier[2], reason));
        if (later[0] != earlier[0])
          case_fail($sformatf("link %0d: far-end retrain counted %0d framing errors", link, later[0] - earlier[0]));
        if (later[1] != earlier[1])
          case_fail($sformatf("link %0d: far-end retrain counted %0d entries into hunt", link, later[1] - earlier[1]));
      end
    traffic_all_ports(6, 4, 512, 50, 0);
    drain();
  endtask

  // One 512-byte read at a time on an idle bridge from OFFSET of a page (0x48C unless given):
  // two pieces to a frame, and the short last piece alone, right behind the frame that completed
  // the middle chunk or up to 300 ns after it
  task automatic fault_piece(int p, pending_request read, int from, int to, output tlp_item t);
    bit [127:0] d = '0;
    bit [7:0] payload[$];
    bit [63:0] first_byte = read.address + 64'(from);
    for (int i = from; i < to; i++) payload.push_back(endpoint[p].read_byte(read.address + 64'(i)));
    d[11:0] = first_byte[11:0];
    d[28:16] = 13'(read.bytes - from);
    d[30] = to == read.bytes;
    d[42:32] = 11'((to - from) / 4);
    d[45:43] = STATUS_SC;
    d[63:48] = read.requester_id;
    d[71:64] = read.tag;
    d[87:72] = endpoint[p].completer_id;
    d[91:89] = read.traffic_class;
    d[94:92] = read.attributes;
    t = make_item(d, payload, 2);
    model.endpoint_piece(read.record, t, to);
    port_link[p].send(t);
    endpoint[p].pieces_sent++;
  endtask

  task automatic case_latency_idle_split();
    bit ok;
    int count = param_int("COUNT", 12);
    int offset = param_int("OFFSET", 'h48C);
    int first = 128 - offset % 128;
    int cuts[$] = '{0, first, first + 128, first + 256, first + 384, 512};
    real worst = 0.0;
    int first_sample[3];
    bring_up(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) begin
      endpoint[p].hold = 1;
      first_sample[p] = model.completion_latency_ns[p].size();
    end
    #5us;
    for (int n = 0; n < count; n++) begin
      int p = n % 3;
      int delay_ns = (count > 1) ? 360 * n / (count - 1) - 60 : 0;
      bit [63:0] address = page_address(p, offset);
      request_record r;
      pending_request read;
      tlp_item t[5];
      host.read(address, 512, r);
      check_wait_endpoint_read(p, address, read);
      if (read == null) return;
      #300ns;
      fault_piece(p, read, cuts[0], cuts[1], t[0]);
      fault_piece(p, read, cuts[1], cuts[2], t[1]);
      while (t[1].t_sent_last == 0) #10ns;
      #200ns;
      fault_piece(p, read, cuts[2], cuts[3], t[2]);
      fault_piece(p, read, cuts[3], cuts[4], t[3]);
      // A negative delay queues the last piece behind the frame in progress, so it follows at once
      if (delay_ns < 0) while (t[3].wire_order == 0) #1ns;
      else begin
        while (t[3].t_sent_last == 0) #1ns;
        #(1ns * delay_ns);
      end
      fault_piece(p, read, cuts[4], cuts[5], t[4]);
      check_finish_read(p, read);
      drain(20us);
      #4us;
    end
    for (int p = 0; p < 3; p++) begin
      sample_list split = new();
      for (int k = first_sample[p]; k < model.completion_latency_ns[p].size(); k++) begin
        split.push(model.completion_latency_ns[p].values[k]);
        if (model.completion_latency_ns[p].values[k] > worst) worst = model.completion_latency_ns[p].values[k];
      end
      report_distribution("completion", p, split, 800.0, 1);
    end
    $display("tb: worst completion latency %0.0f ns after the last needed piece, target 800 ns", worst);
  endtask

  task automatic run_fault_case(string name, output bit found);
    found = 1'b1;
    if (name == "tb_stuck_lane_one") case_stuck_lane_one();
    else if (name == "tb_upstream_loss_in_frame") case_upstream_loss_in_frame();
    else if (name == "tb_far_retrain_counts") case_far_retrain_counts();
    else if (name == "tb_latency_idle_split") case_latency_idle_split();
    else found = 1'b0;
  endtask
