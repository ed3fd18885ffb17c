// Cases of the one-link testbench, included in linkit_tb

  int downs_before_fault = 0;
  int retrains_before_fault = 0;

  task automatic note_link_state();
    downs_before_fault = down_count;
    retrains_before_fault = far.retrains;
  endtask

  task automatic check_link_held(input string label);
    check(down_count == downs_before_fault && far.retrains == retrains_before_fault,
          $sformatf("%s: no link loss at either end", label));
  endtask

  // On a clean link every ack arrives before the far replay timer expires,
  // which the early control frame after a frame in progress guarantees
  task automatic check_no_replay();
    check(far.replays == 0, $sformatf("the far end never replays on a clean link (%0d replays)", far.replays));
    check(link_replays == 0, $sformatf("the bridge never replays on a clean link (%0d replays)", link_replays));
  endtask

  task automatic wait_until_far(input int which, input int earlier, input longint limit_ps, output bit seen);
    longint start = $time;
    int value;
    seen = 1'b0;
    while (!seen && $time - start < limit_ps) begin
      #(10 * NS);
      case (which)
        0:       value = far.frames_tx;
        1:       value = far.naks_received;
        2:       value = far.naks_sent;
        default: value = far.frames_rx;
      endcase
      seen = (value > earlier);
    end
  endtask

  task automatic wait_far_recovered(input longint limit_ps);
    longint start = $time;
    while (far.hunting() && $time - start < limit_ps) #(10 * NS);
  endtask

  task automatic wait_down(input int earlier, input longint limit_ps, output bit seen);
    longint start = $time;
    while (down_count == earlier && $time - start < limit_ps) @(posedge core_clk);
    seen = (down_count > earlier);
  endtask

  // The faulted direction goes quiet so that the damaged frame starts with
  // the TLP given
  task automatic quiet_direction(input bit towards_bridge);
    string towards = "far end";
    bit quiet;
    longint start = $time;
    if (towards_bridge) towards = "bridge";
    if (towards_bridge) far_shape = OFF;
    else bridge_shape = OFF;
    while ($time - start < 200 * US &&
           (towards_bridge ? (to_bridge_pending() > 0 || far.unacknowledged() > 0) : to_far_pending() > 0))
      #(100 * NS);
    quiet = towards_bridge ? (to_bridge_pending() == 0 && far.unacknowledged() == 0) : (to_far_pending() == 0);
    check(quiet, $sformatf("direction to the %s drains before the fault", towards));
  endtask

  // One bit of a frame towards the bridge, flipped at the far transmitter
  task automatic fault_to_bridge(input string label, input tlp_item first, input int word_index,
                                 input int bit_index, input shape_t restart);
    int naks = far.naks_received;
    int replays = far.replays;
    int frames = far.frames_tx;
    bit seen;
    quiet_direction(1'b1);
    far.corrupt_tx_frame(0, word_index, bit_index);
    far_send(first);
    wait_until_far(0, frames, 20 * US, seen);
    far_shape = restart;
    wait_until_far(1, naks, 30 * US, seen);
    #(20 * US);
    check(far.naks_received == naks + 1, $sformatf("%s: the far end gets one NAK from the bridge", label));
    check(far.replays > replays, $sformatf("%s: the far end replays", label));
  endtask

  // One bit of a frame towards the far end, flipped at the far receiver
  task automatic fault_to_far(input string label, input tlp_item first, input int word_index,
                              input int bit_index, input shape_t restart, input bit lose_nak);
    int naks = far.naks_sent;
    bit seen;
    quiet_direction(1'b0);
    far.longest_hunt = 0;
    if (lose_nak) far.drop_next_nak();
    far.corrupt_rx_frame(0, word_index, bit_index);
    bridge_send(first);
    wait_until_far(2, naks, 30 * US, seen);
    bridge_shape = restart;
    wait_far_recovered(20 * US);
    #(20 * US);
    check(far.naks_sent == naks + 1, $sformatf("%s: the far end hunts once", label));
    check(far.longest_hunt > 0 && far.longest_hunt <= RECOVERY_PS + (lose_nak ? CONTROL_PS : 0),
          $sformatf("%s: hunt ends within %0d ns (took %0d ns)", label,
                    (RECOVERY_PS + (lose_nak ? CONTROL_PS : 0)) / NS, far.longest_hunt / NS));
  endtask

  // Training with skew and drift, then light traffic while the far clock drifts
  task automatic case_train();
    bit quiet;
    note_link_state();
    bridge_depth = 2;
    far_depth = 2;
    bridge_shape = MIXED;
    far_shape = MIXED;
    #(200 * US);
    stop_traffic();
    wait_quiet(100 * US, quiet);
    check(quiet, "light traffic drains");
    check_link_held("200 us of drifting clocks");
    check(far.crc_errors + far.framing_errors == 0 && aborts == 0, "no frame damaged either way");
    check_no_replay();
    check(bridge_received > 20 && far_received > 20,
          $sformatf("traffic flows both ways (%0d to the bridge, %0d to the far end)", bridge_received, far_received));
  endtask

  // Traffic both ways with credit stalls, bursts that must be packed, then full load
  task automatic burst(input bit towards_bridge, output int tlps);
    bit completions = towards_bridge ? !IS_UPSTREAM : IS_UPSTREAM;
    tlp_item burst_tlps[$];
    burst_tlps.push_back(make_tlp(completions, LONG));
    burst_tlps.push_back(make_tlp(completions, LONG));
    if (completions) begin
      repeat (40) burst_tlps.push_back(completion($urandom_range(0, 2)));
    end else begin
      int posted = towards_bridge ? bridge_pkg::UP_RX_POSTED_SLOTS : bridge_pkg::DN_RX_POSTED_SLOTS;
      int non_posted = towards_bridge ? bridge_pkg::UP_RX_NP_SLOTS : bridge_pkg::DN_RX_NP_SLOTS;
      repeat (posted - 2) burst_tlps.push_back(request(4'b0001, $urandom_range(1, 2)));
      repeat (non_posted) burst_tlps.push_back(request(4'b0000, $urandom_range(1, 128)));
    end
    foreach (burst_tlps[i]) begin
      if (towards_bridge) far_send(burst_tlps[i]);
      else bridge_send(burst_tlps[i]);
    end
    tlps = burst_tlps.size();
  endtask

  int controls_counted = 0;
  int frames_counted = 0;

  always @(posedge core_clk) begin
    if (link.transmit.start_control) controls_counted++;
    if (link.transmit.frame_sent) frames_counted++;
  end

  task automatic case_traffic();
    bit quiet;
    int tlps_to_far, tlps_to_bridge, frames_far, commits_bridge, received_far, received_bridge;
    note_link_state();
    bridge_depth = 8;
    far_depth = 8;
    credit_pressure = 1'b1;
    bridge_shape = MIXED;
    far_shape = MIXED;
    #(150 * US);
    stop_traffic();
    wait_quiet(200 * US, quiet);
    check(quiet, "mixed traffic drains");
    if (IS_UPSTREAM)
      check(rx_outstanding_peak[0] == RX_POSTED_SLOTS || rx_outstanding_peak[1] == RX_NP_SLOTS,
            $sformatf("the far end used every receive slot of a class (peaks %0d posted, %0d non-posted)",
                      rx_outstanding_peak[0], rx_outstanding_peak[1]));
    else
      check(credit_stalls > 0, $sformatf("requests waited for credits (%0d cycles)", credit_stalls));

    frames_far = far.frames_rx;
    received_far = far_received;
    commits_bridge = commits;
    received_bridge = bridge_received;
    random_gaps = 1'b0;
    burst(1'b0, tlps_to_far);
    burst(1'b1, tlps_to_bridge);
    wait_quiet(200 * US, quiet);
    random_gaps = 1'b1;
    check(quiet, "bursts drain");
    $display("bursts: %0d TLPs in %0d frames to the far end, %0d TLPs in %0d frames to the bridge",
             far_received - received_far, far.frames_rx - frames_far,
             bridge_received - received_bridge, commits - commits_bridge);
    check(far_received - received_far == tlps_to_far &&
          2 * (far.frames_rx - frames_far) <= tlps_to_far,
          "the bridge packs queued TLPs, two or more per frame on average");
    check(bridge_received - received_bridge == tlps_to_bridge &&
          2 * (commits - commits_bridge) <= tlps_to_bridge,
          "the bridge delivers packed frames whole");

    // Frames of 512 bytes both ways, where acks take longest. On the host link
    // the bridge acks in its frame headers and sends few control frames. On an
    // endpoint link a far frame as long as ours needs a control frame for its
    // ack (specification, Retry buffers), so the count is only shown.
    bridge_shape = LONG;
    far_shape = LONG;
    #(20 * US);
    controls_counted = 0;
    frames_counted = 0;
    #(130 * US);
    $display("full load: the bridge sent %0d control frames and %0d TLP frames", controls_counted, frames_counted);
    if (IS_UPSTREAM)
      check(frames_counted > 0 && 10 * controls_counted <= frames_counted,
            $sformatf("under full load acks ride in frame headers (%0d control frames for %0d TLP frames)",
                      controls_counted, frames_counted));
    stop_traffic();
    wait_quiet(200 * US, quiet);
    check(quiet, "full load drains");

    check_link_held("mixed traffic, bursts and full load");
    check(far.crc_errors + far.framing_errors == 0 && aborts == 0, "no frame damaged either way");
    check_no_replay();
  endtask

  // A bit of a descriptor's length or type field flipped in each direction
  task automatic case_flip(input bit type_field);
    bit towards_bridge_completions = !IS_UPSTREAM;
    int length_bits[3] = '{0, 3, 6};
    int type_bits[3] = '{11, 12, 13};
    int header_bits[3] = '{31, 30, 5};
    string field_name = "length";
    if (type_field) field_name = "type";
    note_link_state();
    bridge_shape = MIXED;
    far_shape = MIXED;
    #(20 * US);

    for (int k = 0; k < 3; k++) begin
      string label;
      tlp_item first;
      int word, bit_index;

      // Towards the bridge
      if (towards_bridge_completions) begin
        first = completion(20);
        word = type_field ? 0 : 2;
        bit_index = type_field ? header_bits[k] : length_bits[k];
      end else begin
        first = request(4'b0001, 20);
        word = 3;
        bit_index = type_field ? type_bits[k] : length_bits[k];
      end
      label = $sformatf("to the bridge, %s bit %0d of word %0d", field_name, bit_index, word);
      fault_to_bridge(label, first, word, bit_index, MIXED);

      // Towards the far end
      if (!towards_bridge_completions) begin
        first = completion(20);
        word = type_field ? 0 : 2;
        bit_index = type_field ? header_bits[k] : length_bits[k];
      end else begin
        first = request(4'b0001, 20);
        word = 3;
        bit_index = type_field ? type_bits[k] : length_bits[k];
      end
      label = $sformatf("to the far end, %s bit %0d of word %0d", field_name, bit_index, word);
      fault_to_far(label, first, word, bit_index, MIXED, 1'b0);
    end
    check_link_held("flipped fields");
  endtask

  // The far end's NAK header is lost and the next control frame repeats it
  task automatic case_lost_nak();
    shape_t loads[3] = '{OFF, MIXED, LONG};
    note_link_state();
    far_shape = MIXED;
    for (int k = 0; k < 3; k++) begin
      bridge_shape = loads[k];
      #(10 * US);
      fault_to_far($sformatf("lost NAK, bridge load %s", loads[k].name()), make_tlp(IS_UPSTREAM, LONG),
                   1, 7 + k, loads[k], 1'b1);
    end
    check_link_held("lost NAKs");
  endtask

  // Every second frame fails its CRC under full load, first towards the bridge,
  // then towards the far end
  task automatic case_crc_pairs();
    localparam int PAIRS = 12;
    int naks, frames, sent;
    bit seen;
    note_link_state();
    bridge_shape = LONG;
    far_shape = LONG;
    bridge_depth = 8;
    far_depth = 8;
    #(20 * US);

    // Each damaged frame is the one after the frame being started, and the
    // next is armed once the replay has begun, so the frame a replay starts
    // with, which the previous error spoilt, always gets through.
    naks = far.naks_received;
    sent = 0;
    for (int k = 0; k < PAIRS; k++) begin
      int naks_now = far.naks_received;
      far.corrupt_tx_frame(1, (k % 2 == 0) ? 1 : 0, (k % 2 == 0) ? $urandom_range(2, 31) : 10 + k % 10);
      wait_until_far(1, naks_now, 30 * US, seen);
      if (seen) begin
        frames = far.frames_tx;
        wait_until_far(0, frames, 30 * US, seen);
      end
      if (seen) sent++;
    end
    #(20 * US);
    check(sent == PAIRS, $sformatf("every damaged frame towards the bridge is NAKed and replayed (%0d of %0d)",
                                   sent, PAIRS));
    check(far.naks_received == naks + PAIRS,
          $sformatf("the far end gets a NAK for each damaged frame (%0d NAKs for %0d)", far.naks_received - naks, PAIRS));

    naks = far.naks_sent;
    frames = far.frames_rx;
    for (int k = 0; k < PAIRS; k++)
      far.corrupt_rx_frame(2 * k + 1, (k % 2 == 0) ? 1 : 0, (k % 2 == 0) ? $urandom_range(2, 31) : 10 + k % 10);
    wait_until_far(3, frames + PAIRS + 1, 400 * US, seen);
    #(20 * US);
    check(seen, "frames towards the far end keep arriving between damaged ones");
    check(far.naks_sent >= naks + PAIRS,
          $sformatf("the far end NAKs each damaged frame (%0d NAKs for %0d)", far.naks_sent - naks, PAIRS));
    check_link_held("one bad CRC per frame pair");
  endtask

  // The bridge's receive clock stops for 5 us
  task automatic case_clock_stop();
    int downs = down_count;
    int flushes = far.flushes;
    int flush_events = flush_done_count;
    longint start;
    bit seen, up;
    bridge_shape = MIXED;
    far_shape = MIXED;
    credit_pressure = 1'b1;
    #(30 * US);

    start = $time;
    to_bridge.stop(5 * US);
    wait_down(downs, 20 * US, seen);
    check(seen, "clock stop: the bridge declares link loss");
    if (seen) begin
      check(down_why[downs] == int'(bridge_pkg::DOWN_CLOCK_STOP),
            $sformatf("clock stop: reason %0d, expected %0d", down_why[downs], bridge_pkg::DOWN_CLOCK_STOP));
      check(down_time[downs] - start <= CLOCK_STOP_SEEN,
            $sformatf("clock stop: seen after %0d ns, limit %0d ns", (down_time[downs] - start) / NS,
                      CLOCK_STOP_SEEN / NS));
    end
    wait_link_up(1500 * US, up);
    check(up, "clock stop: the link trains again");
    check(far.flushes > flushes, "clock stop: the bridge asks the far end to flush");
    check(far.last_retrain_reason == LOSS_FAR_TRAIN, "clock stop: the far end retrains on the bridge's TS");
    check(flush_done_count > flush_events && flush_done_time[$] > down_time[$],
          "clock stop: flush_done_event after the far end asked for a flush");

    note_link_state();
    #(50 * US);
    check_link_held("traffic after the clock stop");
  endtask

  // A lane of the far end's receiver reads zero, as a failed bridge transmit pair
  task automatic case_stuck_lane();
    int downs = down_count;
    int lane = $urandom_range(0, LANES - 1);
    longint start;
    bit seen, up;
    bridge_shape = LONG;
    far_shape = MIXED;
    #(30 * US);

    start = $time;
    far.stick_lane(lane, 40 * US);
    wait_down(downs, 30 * US, seen);
    check(seen, $sformatf("stuck lane %0d: the bridge declares link loss", lane));
    if (seen) begin
      check(down_why[downs] == int'(bridge_pkg::DOWN_FAR_TRAIN),
            $sformatf("stuck lane: reason %0d, expected %0d (far-end retrain)", down_why[downs],
                      bridge_pkg::DOWN_FAR_TRAIN));
      check(down_time[downs] - start <= FAILED_PAIR_PS,
            $sformatf("stuck lane: loss seen after %0d ns, limit %0d ns", (down_time[downs] - start) / NS,
                      FAILED_PAIR_PS / NS));
    end
    check(far.last_retrain_reason == LOSS_HUNT, "stuck lane: the far end retrains at its hunt deadline");
    wait_link_up(1500 * US, up);
    check(up, "stuck lane: the link trains again once the lane works");

    note_link_state();
    #(50 * US);
    check_link_held("traffic after the stuck lane");
  endtask

  // Every lane towards the bridge reads ones or zeros while its clock runs: with
  // the far end idle, in the middle of its long frames, and from inside the
  // resync run of its hunt round, where stuck ones continue the run without a
  // break. R words count as life only up to a resync run, so every start is a
  // loss by the liveness timer in sync or by the hunt deadline inside a frame.
  task automatic case_stuck_receive(input logic value);
    string  starts[3] = '{"far end idle", "far long frames", "far resync run"};
    longint word_ps = longint'(32.0 / LANES * UI_PS);
    bridge_shape = MIXED;
    for (int k = 0; k < 3; k++) begin
      string  label = $sformatf("receive stuck at %0d, %s", value, starts[k]);
      int     downs = down_count;
      longint start;
      bit     seen, up;
      far_shape = (k == 1) ? LONG : OFF;
      bridge_shape = (k == 2) ? OFF : MIXED;
      #(30 * US);

      // The far receiver hunts after a damaged frame, and its transmitter sends
      // two control frames and then 72 R words; the lanes stick 30 words in
      if (k == 2) begin
        far.corrupt_rx_frame(0, 1, 5);
        bridge_send(make_tlp(IS_UPSTREAM, LONG));
        start = $time;
        while (!far.hunting() && $time - start < 20 * US) #(1 * NS);
        check(far.hunting(), $sformatf("%s: the far receiver hunts", label));
        #(90 * NS + 34 * word_ps);
      end

      start = $time;
      for (int lane = 0; lane < LANES; lane++) to_bridge.stick_lane(lane, value, 40 * US);
      wait_down(downs, 30 * US, seen);
      check(seen, $sformatf("%s: the bridge declares link loss", label));
      if (seen) begin
        check(down_why[downs] == int'(bridge_pkg::DOWN_NO_LIFE) || down_why[downs] == int'(bridge_pkg::DOWN_HUNT),
              $sformatf("%s: reason %0d, expected %0d (no life) or %0d (hunt deadline)", label, down_why[downs],
                        bridge_pkg::DOWN_NO_LIFE, bridge_pkg::DOWN_HUNT));
        check(down_time[downs] - start <= RX_FAILED_PS,
              $sformatf("%s: loss seen after %0d ns, limit %0d ns", label, (down_time[downs] - start) / NS,
                        RX_FAILED_PS / NS));
      end
      #(40 * US);
      wait_link_up(1500 * US, up);
      check(up, $sformatf("%s: the link trains again once the lanes work", label));
    end

    bridge_shape = MIXED;
    note_link_state();
    #(50 * US);
    check_link_held($sformatf("traffic after the receive stuck at %0d", value));
  endtask

  // Errors both ways while both transmitters are busy with long frames, so each
  // NAK waits behind a frame the other receiver discards
  task automatic case_mutual_hunt();
    real gaps[3] = '{1.0, 0.85, 1.15};
    longint base_gap = IS_UPSTREAM ? 470 * NS : 1400 * NS;
    note_link_state();
    bridge_shape = LONG;
    far_shape = LONG;
    bridge_depth = 8;
    far_depth = 8;
    #(20 * US);
    for (int k = 0; k < 3; k++) begin
      longint gap = longint'(gaps[k] * real'(base_gap));
      string label = $sformatf("mutual hunt, errors %0d ns apart", gap / NS);
      int naks = far.naks_received;
      int replays = far.replays;
      longint start;
      int frames = far.frames_tx;
      bit seen;
      far.longest_hunt = 0;

      // The first error lands in the payload of a far frame just begun, so
      // the bridge hunts only at that frame's end, after the second error
      wait_until_far(0, frames, 20 * US, seen);
      #(200 * NS);
      to_bridge.flip_next_bit($urandom_range(0, LANES - 1));
      #(gap);
      to_far.flip_next_bit($urandom_range(0, LANES - 1));
      start = $time;
      while (!far.hunting() && $time - start < 3 * FRAME_PS) #(10 * NS);
      check(far.hunting() && far.naks_received == naks,
            $sformatf("%s: the far end hunts before the bridge's NAK reaches it", label));
      wait_far_recovered(2 * HUNT_DEADLINE);
      #(30 * US);
      check(far.replays > replays, $sformatf("%s: the bridge rejected the far end's frame", label));
      check(far.longest_hunt > 0 && far.longest_hunt < HUNT_DEADLINE,
            $sformatf("%s: the far end resyncs in %0d ns, inside its deadline", label, far.longest_hunt / NS));
      check_link_held(label);
    end
  endtask

  // The bridge's receiver hunts while the ack of its last frame is on its way:
  // the far end acks in a control frame right behind a frame the bridge
  // rejects, so the ack comes again only in the far end's replay. The bridge's
  // replay timer rests during the hunt and its resync runs, so it must not fire
  // before that ack arrives.
  task automatic case_hunt_timer();
    note_link_state();
    bridge_shape = OFF;
    far_shape = LONG;
    far_depth = 8;
    #(20 * US);
    for (int k = 0; k < 3; k++) begin
      string label = $sformatf("hunt with an ack on its way %0d", k);
      int hunts = link_naks_sent;
      int naks = link_naks_received;
      int replays = link_replays;
      int frames = far.frames_tx;
      int received = far_received;
      bit seen;

      // A short frame from the bridge reaches the far end while the far frame
      // it is sending carries a flipped bit
      wait_until_far(0, frames, 20 * US, seen);
      bridge_send(make_tlp(IS_UPSTREAM, SMALL));
      #(200 * NS);
      to_bridge.flip_next_bit($urandom_range(0, LANES - 1));
      #(30 * US);
      check(far_received == received + 1, $sformatf("%s: the far end receives the bridge's TLP", label));
      check(link_naks_sent == hunts + 1, $sformatf("%s: the bridge hunts once (%0d)", label, link_naks_sent - hunts));
      check(link_replays - replays == link_naks_received - naks,
            $sformatf("%s: the bridge replays only on NAKs (%0d replays, %0d NAKs)", label,
                      link_replays - replays, link_naks_received - naks));
    end
    check_link_held("hunts with acks on their way");
  endtask

  // Latency of the link layer on an idle link. Transmit runs from the core's
  // first beat taken to the frame's header taken by the PHY, receive from the
  // last beat of the frame leaving the PHY to its commit.
  longint core_cycle = 0;
  longint sop_cycle = -1;
  longint header_cycle = -1;
  longint busy_cycle = -1;
  longint commit_cycle = -1;
  longint commit_wait = -1;

  always @(posedge core_clk) begin
    core_cycle++;
    if (sop_cycle < 0 && tx_valid && tx_ready && tx_beat.sop) sop_cycle = core_cycle;
    if (sop_cycle >= 0 && header_cycle < 0 && tx_word_valid && tx_word_ready && tx_word[31:30] == 2'b01)
      header_cycle = core_cycle;
    if (rx_word_valid && rx_word != 64'd0) busy_cycle = core_cycle;
    if (rx_commit && commit_cycle < 0) begin
      commit_cycle = core_cycle;
      commit_wait = core_cycle - busy_cycle;
    end
  end

  task automatic case_latency();
    int sizes[2] = '{16, 64};
    note_link_state();
    foreach (sizes[i]) begin
      longint worst = 0;
      longint total = 0;
      for (int k = 0; k < 8; k++) begin
        bit quiet;
        wait_quiet(20 * US, quiet);
        #($urandom_range(2000, 3000) * NS);
        sop_cycle = -1;
        header_cycle = -1;
        bridge_send(IS_UPSTREAM ? completion(sizes[i]) : request(4'b0001, sizes[i]));
        while (header_cycle < 0) @(posedge core_clk);
        total += header_cycle - sop_cycle;
        if (header_cycle - sop_cycle > worst) worst = header_cycle - sop_cycle;
      end
      $display("latency: %0d-dword TLP, first beat to header at the PHY, mean %0.1f, worst %0d core cycles",
               sizes[i], real'(total) / 8.0, worst);
      check(worst <= LINK_TX_CYCLES, $sformatf("a %0d-dword TLP leaves in %0d core cycles at most (took %0d)",
                                               sizes[i], LINK_TX_CYCLES, worst));
    end
    foreach (sizes[i]) begin
      longint worst = 0;
      longint total = 0;
      for (int k = 0; k < 8; k++) begin
        bit quiet;
        wait_quiet(20 * US, quiet);
        #($urandom_range(2000, 3000) * NS);
        commit_cycle = -1;
        far_send(IS_UPSTREAM ? request(4'b0001, sizes[i]) : completion(sizes[i]));
        while (commit_cycle < 0) @(posedge core_clk);
        total += commit_wait;
        if (commit_wait > worst) worst = commit_wait;
      end
      $display("latency: %0d-dword TLP, last frame beat from the PHY to commit, mean %0.1f, worst %0d core cycles",
               sizes[i], real'(total) / 8.0, worst);
    end
    check_link_held("idle latency");
  endtask

  // A source that pauses inside a TLP starves a frame that began before the
  // TLP was complete, which then ends in a resync run and goes again whole
  task automatic case_starve();
    bit quiet;
    int resent;
    note_link_state();
    link.transmit.starve_expected = 1'b1;
    random_gaps = 1'b1;
    starve_beat = 4;
    starve_cycles = 40;
    for (int k = 0; k < 6; k++) begin
      wait_quiet(50 * US, quiet);
      #($urandom_range(1000, 3000) * NS);
      bridge_send(IS_UPSTREAM ? completion(40) : request(4'b0001, 40));
    end
    wait_quiet(50 * US, quiet);
    check(quiet, "starved TLPs are delivered");
    resent = link.transmit.abandons;
    check(resent == 6, $sformatf("each starved frame is abandoned once (%0d of 6)", resent));
    starve_beat = -1;
    bridge_shape = MIXED;
    far_shape = MIXED;
    #(50 * US);
    stop_traffic();
    wait_quiet(100 * US, quiet);
    check(quiet, "traffic after the starved TLPs drains");
    check(link.transmit.abandons == resent, "a source without pauses starves no frame");
    link.transmit.starve_expected = 1'b0;
    check_link_held("starved TLPs");
  endtask

  // Payloads of resync words and of frame images, in sync and while the
  // bridge's receiver hunts. A hunt whose NAK the far end cannot see, because
  // the lanes towards it read zero for a while, leaves the bridge hunting
  // through whole frames of them.
  task automatic resync_burst(input bit towards_bridge, input bit [9:0] seq, input int pairs, output tlp_item last);
    bit completions = towards_bridge ? !IS_UPSTREAM : IS_UPSTREAM;
    repeat (pairs) begin
      tlp_item r = completions ? resync_completion() : resync_request();
      tlp_item image = frame_image(completions, seq);
      if (towards_bridge) begin
        far_send(r);
        far_send(image);
      end else begin
        bridge_send(r);
        bridge_send(image);
      end
      last = image;
    end
  endtask

  function automatic longint first_commit_after(input longint start);
    foreach (commit_times[i]) if (commit_times[i] > start) return commit_times[i];
    return -1;
  endfunction

  task automatic case_resync_payload();
    longint stick = IS_UPSTREAM ? 1200 * NS : 3200 * NS;
    int exposed = 0;
    bit quiet;
    tlp_item last;
    note_link_state();

    // In sync
    repeat (3) begin
      resync_burst(1'b1, 10'(commits_since_up + 1), 2, last);
      resync_burst(1'b0, 10'd0, 2, last);
      far_send(make_tlp(!IS_UPSTREAM, MIXED));
      bridge_send(make_tlp(IS_UPSTREAM, MIXED));
    end
    wait_quiet(200 * US, quiet);
    check(quiet, "resync payloads in sync are delivered");
    check(far.crc_errors + far.framing_errors == 0 && aborts == 0, "resync payloads in sync cause no bad frame");

    // The bridge hunts while they arrive; the frame images carry the sequence
    // number the hunting receiver expects
    for (int k = 0; k < 6; k++) begin
      bit with_stick = (k >= 3);
      int naks_far = far.naks_received;
      int naks_bridge = link_naks_sent;
      int frames = far.frames_tx;
      longint fault_time, burst_end, first_commit;
      bit [9:0] seq;
      bit seen;
      string label = $sformatf("resync payload %0d while the bridge hunts", k);
      if (with_stick) label = {label, ", its NAK held off"};
      quiet_direction(1'b1);
      seq = 10'(commits_since_up);

      // A frame from the bridge just before the lanes go quiet keeps the far
      // end's liveness timer clear of the time they read zero
      if (with_stick) begin
        int received = far.frames_rx;
        bridge_send(make_tlp(IS_UPSTREAM, SMALL));
        wait_until_far(3, received, 20 * US, seen);
      end
      far.corrupt_tx_frame(0, 1, 9);
      far_send(make_tlp(!IS_UPSTREAM, SMALL));
      wait_until_far(0, frames, 20 * US, seen);
      fault_time = $time;
      if (with_stick)
        for (int lane = 0; lane < LANES; lane++) to_far.stick_lane(lane, 1'b0, stick);
      resync_burst(1'b1, seq, 1, last);
      while (last.t_sent_last == 0 && $time - fault_time < 30 * US) #(10 * NS);
      burst_end = last.t_sent_last;
      wait_quiet(100 * US, quiet);
      first_commit = first_commit_after(fault_time);
      check(quiet, $sformatf("%s: every TLP delivered", label));
      check(link_naks_sent == naks_bridge + 1,
            $sformatf("%s: the bridge hunts once, no false resync (%0d hunts)", label, link_naks_sent - naks_bridge));
      if (!with_stick)
        check(far.naks_received == naks_far + 1, $sformatf("%s: the far end sees one NAK", label));
      $display("%s: frame image first sent by %0d ns, first commit at %0d ns", label, burst_end / NS,
               first_commit / NS);
      if (with_stick && burst_end > 0 && first_commit > burst_end) exposed++;
    end
    check(exposed > 0, $sformatf("the bridge hunted through a whole resync payload and frame image in %0d of 3 tries",
                                 exposed));

    // The far end hunts while the bridge sends them
    for (int k = 0; k < 2; k++) begin
      int naks = far.naks_sent;
      bit seen;
      quiet_direction(1'b0);
      far.corrupt_rx_frame(0, 1, 9);
      bridge_send(make_tlp(IS_UPSTREAM, SMALL));
      resync_burst(1'b0, 10'd1, 2, last);
      wait_until_far(2, naks, 30 * US, seen);
      wait_quiet(100 * US, quiet);
      check(quiet && far.naks_sent == naks + 1,
            $sformatf("resync payload %0d from the bridge while the far end hunts", k));
    end
    check_link_held("resync payloads");
  endtask

  // Both receivers hunt while the far end sends a frame of twelve completions
  // of 6 words (74 words with header and CRC). The lanes to the bridge read
  // ones from the middle of word 22 of that frame (payload of the fourth
  // completion) to word 110, which is inside the far end's
  // first resync run after two control frames, as when the far end cuts its
  // frame for a run on a NAK that the bridge sent before it resynced. The run
  // lands on a later TLP's length word, and the bridge must end the frame at
  // the run without hunting again, or each new NAK cuts the far end's next
  // replay the same way. The word timing is set for 2 lanes.
  task automatic case_run_cut();
    longint word_ps = longint'(32.0 / LANES * UI_PS);
    note_link_state();
    bridge_shape = OFF;
    far_shape = OFF;
    #(20 * US);
    for (int k = 0; k < 3; k++) begin
      string label = $sformatf("far frame cut by a resync run %0d", k);
      int hunts = link_naks_sent;
      int received = bridge_received;
      int frames = far.frames_tx;
      longint start;
      bit seen, quiet;
      quiet_direction(1'b1);
      quiet_direction(1'b0);

      far.corrupt_rx_frame(0, 1, 9);
      bridge_send(make_tlp(IS_UPSTREAM, SMALL));
      repeat (12) far_send(completion(2));
      wait_until_far(0, frames, 20 * US, seen);
      start = $time;
      #(45 * word_ps / 2);
      for (int lane = 0; lane < LANES; lane++) to_bridge.stick_lane(lane, 1'b1, 88 * word_ps);
      while (!far.hunting() && $time - start < 70 * word_ps) #(1 * NS);
      check(far.hunting(), $sformatf("%s: the far receiver hunts before its frame ends", label));

      wait_quiet(100 * US, quiet);
      check(quiet && bridge_received == received + 12,
            $sformatf("%s: every TLP delivered once (%0d of 12)", label, bridge_received - received));
      check(link_naks_sent == hunts, $sformatf("%s: the bridge does not hunt (%0d hunts)", label,
                                              link_naks_sent - hunts));
    end
    check_link_held("far frames cut by resync runs");
  endtask

  task automatic run_case();
    case (case_name)
      "train":          case_train();
      "traffic":        case_traffic();
      "flip_length":    case_flip(1'b0);
      "flip_type":      case_flip(1'b1);
      "lost_nak":       case_lost_nak();
      "crc_pairs":      case_crc_pairs();
      "clock_stop":     case_clock_stop();
      "stuck_lane":     case_stuck_lane();
      "stuck_ones":     case_stuck_receive(1'b1);
      "stuck_zeros":    case_stuck_receive(1'b0);
      "mutual_hunt":    case_mutual_hunt();
      "resync_payload": case_resync_payload();
      "hunt_timer":     case_hunt_timer();
      "latency":        case_latency();
      "starve":         case_starve();
      "run_cut":        case_run_cut();
      default:          check(1'b0, $sformatf("case %s exists", case_name));
    endcase
  endtask

  // Drain, then the checks every case shares
  task automatic finish_run();
    bit quiet;
    stop_traffic();
    wait_quiet(200 * US, quiet);
    check(quiet, "every queued TLP is delivered at the end");
    check(monitor_errors == 0, $sformatf("receive stream keeps the beat, commit and slot rules (%0d errors)",
                                         monitor_errors));
    check(scoreboard_errors == 0, $sformatf("every TLP arrives exactly once and in order (%0d errors)",
                                            scoreboard_errors));
    check(far.credit_violations == 0, "the bridge sends no request without a credit");
    $display("totals: %0d TLPs to the far end (%0d lost to link losses), %0d to the bridge (%0d dropped by flushes)",
             far_received, far_excused, bridge_received, far.dropped.size());
    $display("totals: bridge %0d commits, %0d aborts, %0d link downs, %0d flush events",
             commits, aborts, down_count, flush_done_count);
    $display("totals: bridge counters %0d frames in, %0d out, %0d CRC errors, %0d framing errors, %0d NAKs out, %0d in, %0d replays",
             link_frames_rx, link_frames_tx, link_crc_errors, link_framing_errors, link_naks_sent,
             link_naks_received, link_replays);
    $display("totals: far end %0d frames out, %0d in, %0d CRC errors, %0d framing errors, %0d NAKs out, %0d in, %0d replays, %0d retrains",
             far.frames_tx, far.frames_rx, far.crc_errors, far.framing_errors, far.naks_sent,
             far.naks_received, far.replays, far.retrains);
    if (failed == 0) $display("PASS %s lanes %0d", case_name, LANES);
    else $display("FAIL %s lanes %0d", case_name, LANES);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "%0d checks failed", failed);
    $finish;
  endtask
