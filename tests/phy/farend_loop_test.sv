`timescale 1ps/1ps
// Two far-end agents back to back through two channels, with link faults

// Random waits may be zero
/* verilator lint_off ZERODLY */
module farend_loop_test #(
  parameter int LANES = 2,
  parameter int TLPS_EACH_WAY = 1500
);
  import farend_pkg::*;

  int skew_ui_max = 8;
  int extra_skew_ui = 0;
  longint time_limit_us = 4000;
  longint hunt_deadline_ns = (LANES == 6) ? 4000 : 8000;

  // Limits of the specification
  // A lost NAK must end its hunt well inside the hunt deadline. A failed pair is
  // seen at the end of a 512-byte frame, the hunt runs to its deadline and the TS
  // follows within 0.1 us, seen 0.35 us later. That is 12 us on two lanes, and
  // the same sum gives 5.6 us on six.
  localparam longint LOST_NAK_HUNT_PS = (LANES == 6) ? 3_500_000 : 6_500_000;
  localparam longint DETECTION_PS     = (LANES == 6) ? 5_600_000 : 12_000_000;
  localparam longint TS_START_PS      = 100_000;
  localparam longint LONGEST_FRAME_PS = longint'(4.0 * MAX_FRAME_WORDS / LANES * 8.0 * NOMINAL_UI_PS);
  localparam longint RECEIVE_DELAY_PS = 300_000;

  farend_wires host_pins();
  farend_wires endpoint_pins();

  wire [LANES-1:0] endpoint_rx_data;
  wire [LANES-1:0] host_rx_data;

  lvds_channel #(.LANES(LANES)) downstream (
    .in_clk(host_pins.tx_clk), .in_data(host_pins.tx_data[LANES-1:0]),
    .out_clk(endpoint_pins.rx_clk), .out_data(endpoint_rx_data)
  );

  lvds_channel #(.LANES(LANES)) upstream (
    .in_clk(endpoint_pins.tx_clk), .in_data(endpoint_pins.tx_data[LANES-1:0]),
    .out_clk(host_pins.rx_clk), .out_data(host_rx_data)
  );

  assign endpoint_pins.rx_data = 6'(endpoint_rx_data);
  assign host_pins.rx_data = 6'(host_rx_data);

  farend_link host;
  farend_link endpoint;
  tlp_item host_sent[$];
  tlp_item endpoint_sent[$];
  int host_received = 0;
  int endpoint_received = 0;
  int host_last = -1;
  int endpoint_last = -1;
  int passed = 0;
  int failed = 0;
  int order_errors = 0;
  int content_errors = 0;
  int lost = 0;
  bit sending_done = 1'b0;
  bit faults_done = 1'b0;
  bit traffic_paused = 1'b0;
  int flush_events = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("ok %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Traffic
  // DW3 of every TLP carries its index in the sender's list.
  function automatic tlp_item make_request(int index);
    tlp_item t = new();
    bit write = $urandom_range(0, 9) < 6;
    int length = ($urandom_range(0, 9) < 7) ? $urandom_range(1, 16) : $urandom_range(17, 64);
    t.dw.push_back($urandom & 32'hFFFF_FFFC);
    t.dw.push_back($urandom);
    t.dw.push_back({16'($urandom), 1'b0, write ? 4'b0001 : 4'b0000,
                    write ? 11'(length) : 11'($urandom_range(1, 128))});
    t.dw.push_back(32'(index));
    if (write) repeat (length) t.dw.push_back($urandom);
    t.tclass = write ? 0 : 1;
    return t;
  endfunction

  function automatic tlp_item make_write(int index, int length);
    tlp_item t = new();
    t.dw.push_back($urandom & 32'hFFFF_FFFC);
    t.dw.push_back($urandom);
    t.dw.push_back({16'($urandom), 1'b0, 4'b0001, 11'(length)});
    t.dw.push_back(32'(index));
    repeat (length) t.dw.push_back($urandom);
    t.tclass = 0;
    return t;
  endfunction

  function automatic tlp_item make_completion(int index);
    int length = ($urandom_range(0, 9) < 7) ? $urandom_range(0, 16) : $urandom_range(17, 64);
    return make_sized_completion(index, length);
  endfunction

  function automatic tlp_item make_sized_completion(int index, int length);
    tlp_item t = new();
    t.dw.push_back($urandom);
    t.dw.push_back({21'($urandom), 11'(length)});
    t.dw.push_back($urandom);
    t.dw.push_back(32'(index));
    repeat (length) t.dw.push_back($urandom);
    t.tclass = 2;
    return t;
  endfunction

  // Two TLPs of 59 dwords fill a 512-byte frame
  task automatic queue_long_writes(int count);
    repeat (count) begin
      tlp_item t = make_write(host_sent.size(), 59);
      host_sent.push_back(t);
      host.send(t);
    end
  endtask

  task automatic queue_long_completions(int count);
    repeat (count) begin
      tlp_item t = make_sized_completion(endpoint_sent.size(), 59);
      endpoint_sent.push_back(t);
      endpoint.send(t);
    end
  endtask

  // Each sender keeps a few TLPs queued and goes on until the faults are done
  task automatic host_traffic();
    for (int i = 0; i < TLPS_EACH_WAY || !faults_done; i++) begin
      tlp_item t;
      while (host.queued() >= 8 || traffic_paused) #100_000;
      t = make_request(host_sent.size());
      host_sent.push_back(t);
      host.send(t);
      if ($urandom_range(0, 7) == 0) #($urandom_range(1, 400) * 1000);
    end
  endtask

  task automatic endpoint_traffic();
    for (int i = 0; i < TLPS_EACH_WAY || !faults_done; i++) begin
      tlp_item t;
      while (endpoint.queued() >= 8 || traffic_paused) #100_000;
      t = make_completion(endpoint_sent.size());
      endpoint_sent.push_back(t);
      endpoint.send(t);
      if ($urandom_range(0, 7) == 0) #($urandom_range(1, 400) * 1000);
    end
  endtask

  // Scoreboard
  // Arrivals must follow the send order with no repeat; any TLP skipped must be
  // one that its sender dropped in a flush.
  function automatic bit was_dropped(farend_link sender, tlp_item t);
    foreach (sender.dropped[i]) if (sender.dropped[i] == t) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void arrival(tlp_item t, ref tlp_item sent[$], farend_link sender,
                                  ref int last);
    int index = int'(t.dw[3]);
    if (index <= last || index >= sent.size()) begin
      order_errors++;
      $display("%t out of order: index %0d after %0d", $time, index, last);
      return;
    end
    for (int skipped = last + 1; skipped < index; skipped++)
      if (!was_dropped(sender, sent[skipped])) begin
        lost++;
        $display("%t lost: index %0d", $time, skipped);
      end
    if (t.dw.size() != sent[index].dw.size() || t.dw != sent[index].dw) begin
      content_errors++;
      $display("%t content differs: index %0d", $time, index);
    end
    if (t.t_frame_last < t.t_frame_first || t.t_frame_last > $time) begin
      content_errors++;
      $display("%t bad time stamps: index %0d", $time, index);
    end
    last = index;
  endfunction

  task automatic host_sink();
    forever begin
      tlp_item t;
      host.recv(t);
      host_received++;
      arrival(t, endpoint_sent, endpoint, host_last);
    end
  endtask

  task automatic endpoint_sink();
    forever begin
      tlp_item t;
      endpoint.recv(t);
      endpoint_received++;
      arrival(t, host_sent, host, endpoint_last);
    end
  endtask

  // Faults while traffic runs
  task automatic wait_link_up(input longint limit_ps, output bit up);
    longint start = $time;
    while (!(host.link_up && endpoint.link_up) && $time - start < limit_ps) #100000;
    up = host.link_up && endpoint.link_up;
  endtask

  task automatic wait_quiet(input longint limit_ps);
    longint start = $time;
    while ((host.queued() + host.unacknowledged() + endpoint.queued() + endpoint.unacknowledged() > 0)
           && $time - start < limit_ps) #100000;
  endtask

  // Mutual hunt
  // Both sides send 512-byte frames back to back, the endpoint's from the start
  // and the host's from host_offset_ns later. One bit error lands in the payload
  // of the first endpoint frame and one in the payload of the first host frame
  // gap_ns later, so each receiver sees its CRC fail while the other's NAK is
  // still held behind the frame in progress. Neither can then act on a NAK, and
  // only the resync runs sent while hunting bring them back.
  task automatic mutual_hunt(input int gap_ns, input int host_offset_ns);
    string label = $sformatf("mutual hunt, errors %0d ns apart", gap_ns);
    bit up;
    bit both_hunting;
    int retrains_earlier;
    int naks_earlier;
    int errors_earlier;
    int dropped_earlier;
    int host_received_earlier;
    int endpoint_received_earlier;
    int host_sent_earlier;
    int endpoint_sent_earlier;
    longint start;
    longint overlap = 0;

    traffic_paused = 1'b1;
    wait_quiet(100_000_000);
    #2_000_000;
    retrains_earlier = host.retrains + endpoint.retrains;
    naks_earlier = host.naks_received + endpoint.naks_received;
    errors_earlier = order_errors + lost + content_errors;
    dropped_earlier = host.dropped.size() + endpoint.dropped.size();
    host_received_earlier = host_received;
    endpoint_received_earlier = endpoint_received;
    host_sent_earlier = host_sent.size();
    endpoint_sent_earlier = endpoint_sent.size();
    host.longest_hunt = 0;
    endpoint.longest_hunt = 0;

    start = $time;
    queue_long_completions(16);
    fork
      begin
        #(longint'(host_offset_ns) * 1000);
        queue_long_writes(16);
      end
      begin
        #500_000;
        upstream.flip_next_bit(0);
        #(longint'(gap_ns) * 1000);
        downstream.flip_next_bit(LANES - 1);
      end
    join

    while (!(host.hunting() && endpoint.hunting()) && $time - start < 12_000_000) #10_000;
    both_hunting = host.hunting() && endpoint.hunting();
    check(both_hunting && host.naks_received + endpoint.naks_received == naks_earlier,
          $sformatf("%s: both receivers hunt before either sees a NAK", label));
    while ((host.hunting() || endpoint.hunting()) && $time - start < 30_000_000) begin
      if (host.hunting() && endpoint.hunting()) overlap += 10_000;
      #10_000;
    end
    wait_quiet(100_000_000);
    #1_000_000;

    check(host.retrains + endpoint.retrains == retrains_earlier &&
          host.longest_hunt > 0 && endpoint.longest_hunt > 0,
          $sformatf("%s: both receivers recover by resync without a retrain", label));
    check(order_errors + lost + content_errors == errors_earlier &&
          host.dropped.size() + endpoint.dropped.size() == dropped_earlier &&
          host_received - host_received_earlier == endpoint_sent.size() - endpoint_sent_earlier &&
          endpoint_received - endpoint_received_earlier == host_sent.size() - host_sent_earlier,
          $sformatf("%s: every TLP arrives exactly once and in order", label));
    $display("mutual hunt on %0d lanes, errors %0d ns apart: host hunt %0d ns, endpoint hunt %0d ns, both hunting for %0d ns, deadline %0d ns",
             LANES, gap_ns, host.longest_hunt / 1000, endpoint.longest_hunt / 1000, overlap / 1000,
             host.cfg.hunt_deadline / 1000);
    wait_link_up(60_000_000, up);
  endtask

  task automatic fault_sequence();
    bit up;
    int earlier;
    int retrains_earlier;
    int frames_earlier;
    longint stick_time;
    longint sample_time[$];
    int sample_frames[$];

    // Single bit errors on the wire, alternately in each direction
    for (int k = 0; k < 6; k++) begin
      #10_000_000;
      earlier = (k % 2 == 0) ? endpoint.naks_sent : host.naks_sent;
      retrains_earlier = host.retrains + endpoint.retrains;
      if (k % 2 == 0) downstream.flip_next_bit(k % LANES);
      else upstream.flip_next_bit(k % LANES);
      #10_000_000;
      check(((k % 2 == 0) ? endpoint.naks_sent : host.naks_sent) > earlier,
            $sformatf("bit error %0d makes the receiver NAK", k));
      check(host.retrains + endpoint.retrains == retrains_earlier,
            $sformatf("bit error %0d is recovered by replay", k));
    end

    // Corrupted frames at the transmitter and at the receiver
    earlier = endpoint.crc_errors + endpoint.framing_errors;
    host.corrupt_tx_frame(0, 0, 21);
    #15_000_000;
    host.corrupt_tx_frame(1, 4, 9);
    #15_000_000;
    check(endpoint.crc_errors + endpoint.framing_errors >= earlier + 2,
          "frames corrupted at the transmitter are rejected");
    earlier = host.crc_errors + host.framing_errors;
    host.corrupt_rx_frame(0, 5, 3);
    #15_000_000;
    check(host.crc_errors + host.framing_errors > earlier, "frame corrupted at the receiver is rejected");

    // Lost NAK while the endpoint sends long frames
    // The endpoint finishes its frame in progress and then sends control frames
    // only. The first one loses its NAK and the next one carries it.
    traffic_paused = 1'b1;
    wait_quiet(100_000_000);
    #2_000_000;
    earlier = host.replays;
    retrains_earlier = endpoint.retrains;
    frames_earlier = endpoint.frames_tx;
    queue_long_completions(8);
    while (endpoint.frames_tx == frames_earlier) #1000;
    #1_000_000;
    endpoint.longest_hunt = 0;
    endpoint.drop_next_nak();
    endpoint.corrupt_rx_frame(0, 2, 7);
    begin
      tlp_item t = make_request(host_sent.size());
      host_sent.push_back(t);
      host.send(t);
    end
    #25_000_000;
    check(host.replays > earlier, "lost NAK is repeated and answered by a replay");
    check(endpoint.retrains == retrains_earlier, "lost NAK is recovered without a retrain");
    check(endpoint.longest_hunt > 0 && endpoint.longest_hunt <= LOST_NAK_HUNT_PS,
          $sformatf("hunt after a lost NAK ends within %0d ns", LOST_NAK_HUNT_PS / 1000));
    $display("lost NAK on %0d lanes: longest hunt %0d ns, limit %0d ns, deadline %0d ns", LANES,
             endpoint.longest_hunt / 1000, LOST_NAK_HUNT_PS / 1000, endpoint.cfg.hunt_deadline / 1000);
    wait_link_up(60_000_000, up);
    check(up, "link is up after the lost NAK");

    mutual_hunt(1400, 950);
    mutual_hunt(400, 500);
    traffic_paused = 1'b0;

    // Clock stop and forced retrain
    #10_000_000;
    earlier = endpoint.retrains;
    host.stop_clock(2us);
    #3_000_000;
    check(endpoint.retrains > earlier, "a stopped clock makes the far receiver retrain");
    wait_link_up(60_000_000, up);
    check(up, "link comes back after the clock stop");

    #10_000_000;
    earlier = host.retrains;
    endpoint.force_retrain(1'b1);
    #6_000_000;
    check(host.retrains > earlier, "a forced retrain is seen by the other side");
    wait_link_up(60_000_000, up);
    check(up, "link comes back after a forced retrain");

    // Stuck lane towards the host
    // The lane sticks just after the header of a 512-byte frame, so the host sees
    // the damage at its CRC, hunts to the deadline and retrains. Its long writes
    // must wait while it hunts, and its TS must follow the control frame in
    // progress.
    #10_000_000;
    traffic_paused = 1'b1;
    wait_quiet(100_000_000);
    #2_000_000;
    earlier = host.retrains;
    retrains_earlier = endpoint.retrains;
    queue_long_writes(12);
    frames_earlier = endpoint.frames_tx;
    queue_long_completions(2);
    while (endpoint.frames_tx == frames_earlier) #1000;
    #250_000;
    stick_time = $time;
    host.stick_lane(LANES - 1, 12us);
    sample_time.delete();
    sample_frames.delete();
    while (endpoint.retrains == retrains_earlier && $time - stick_time < 30_000_000) begin
      sample_time.push_back($time);
      sample_frames.push_back(endpoint.frames_rx);
      #50_000;
    end
    check(host.retrains > earlier && host.last_retrain_reason == LOSS_HUNT,
          "a stuck receive lane makes its receiver retrain at the hunt deadline");
    check(endpoint.retrains > retrains_earlier && endpoint.last_retrain_reason == LOSS_FAR_TRAIN,
          "the far end sees the TS of the retrain");
    begin
      longint hunt_start = host.last_retrain - longint'(host.cfg.hunt_deadline);
      longint quiet_from = hunt_start + LONGEST_FRAME_PS + RECEIVE_DELAY_PS;
      longint detection = endpoint.last_retrain - stick_time;
      longint ts_start = host.last_ts_start - host.last_retrain;
      int frames_at_start = -1;
      int frames_at_end = -1;
      // The count runs until the far end sees the TS, because a TLP frame in
      // progress at the retrain is still finished ahead of it.
      foreach (sample_time[i])
        if (frames_at_start < 0 && sample_time[i] >= quiet_from) frames_at_start = sample_frames[i];
      if (sample_frames.size() > 0) frames_at_end = sample_frames[$];
      check(frames_at_start >= 0 && frames_at_end == frames_at_start,
            "a hunting far end sends no TLP frame after the one in progress");
      check(ts_start >= 0 && ts_start <= TS_START_PS,
            $sformatf("TS starts within %0d ns of the retrain", TS_START_PS / 1000));
      check(detection > 0 && detection <= DETECTION_PS,
            $sformatf("far end sees the TS within %0d ns of the lane sticking", DETECTION_PS / 1000));
      $display("stuck lane on %0d lanes: damage seen after %0d ns, hunt %0d ns, TS after %0d ns, seen by the far end after %0d ns; detection %0d ns, limit %0d ns",
               LANES, (hunt_start - stick_time) / 1000, host.cfg.hunt_deadline / 1000, ts_start / 1000,
               (endpoint.last_retrain - host.last_ts_start) / 1000, detection / 1000,
               DETECTION_PS / 1000);
    end
    wait_link_up(60_000_000, up);
    check(up, "link comes back after the stuck lane clears");
    traffic_paused = 1'b0;
    faults_done = 1'b1;
  endtask

  always @(host.flush_requested) flush_events++;

  // Time limit
  initial begin
    #1;
    #(time_limit_us * 1_000_000);
    check(1'b0, $sformatf("test ends within %0d us", time_limit_us));
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "far-end loop test timed out");
  end

  initial begin
    farend_cfg host_cfg;
    farend_cfg endpoint_cfg;
    bit up;
    longint drain_start;

    void'($value$plusargs("skew_ui_max=%d", skew_ui_max));
    void'($value$plusargs("extra_skew_ui=%d", extra_skew_ui));
    void'($value$plusargs("time_limit_us=%d", time_limit_us));
    void'($value$plusargs("hunt_deadline_ns=%d", hunt_deadline_ns));
    host_cfg = new();
    host_cfg.lanes = LANES;
    host_cfg.ppm = 80.0;
    host_cfg.is_host = 1'b1;
    host_cfg.hunt_deadline = hunt_deadline_ns * 1000;
    host_cfg.replay_timeout = (LANES == 6) ? 3_000_000 : 5_000_000;
    endpoint_cfg = new();
    endpoint_cfg.lanes = LANES;
    endpoint_cfg.ppm = -60.0;
    endpoint_cfg.init_posted_slots = 15;
    endpoint_cfg.init_np_slots = 7;
    endpoint_cfg.hunt_deadline = host_cfg.hunt_deadline;
    endpoint_cfg.replay_timeout = host_cfg.replay_timeout;

    for (int lane = 0; lane < LANES; lane++) begin
      downstream.set_skew(lane, longint'($urandom_range(0, skew_ui_max * 1667)) +
                                ((lane == LANES - 1) ? longint'(extra_skew_ui * 1667) : 0));
      upstream.set_skew(lane, longint'($urandom_range(0, skew_ui_max * 1667)));
    end
    downstream.set_jitter(60);
    upstream.set_jitter(60);
    downstream.set_clock_delay(longint'($urandom_range(0, 3000)));
    upstream.set_clock_delay(longint'($urandom_range(0, 3000)));

    // CRC-32 check value of the bytes "12345678", in stream order
    build_crc_table();
    check(~crc_word(crc_word(32'hFFFF_FFFF, 32'h3433_3231), 32'h3837_3635) == 32'h9AE0_DAAF,
          "frame CRC is IEEE 802.3 over bytes in stream order");

    host = new("host", host_cfg, host_pins);
    host.trace = $test$plusargs("trace");
    host.trace_frames = $test$plusargs("frames");
    endpoint = new("endpoint", endpoint_cfg, endpoint_pins);
    endpoint.trace = $test$plusargs("trace");
    endpoint.trace_frames = $test$plusargs("frames");
    host.start();
    endpoint.start();

    wait_link_up(40_000_000, up);
    check(up, "both far ends train through skewed lanes");
    if (up) begin
      $display("%t link up", $time);
      fork
        host_sink();
        endpoint_sink();
      join_none
      fork
        host_traffic();
        endpoint_traffic();
        fault_sequence();
      join
      sending_done = 1'b1;

      drain_start = $time;
      while ((host.queued() + host.unacknowledged() + endpoint.queued() +
              endpoint.unacknowledged() > 0 || !host.link_up || !endpoint.link_up) &&
             $time - drain_start < 200_000_000) #1_000_000;
      #5_000_000;

      for (int skipped = endpoint_last + 1; skipped < host_sent.size(); skipped++)
        if (!was_dropped(host, host_sent[skipped])) lost++;
      for (int skipped = host_last + 1; skipped < endpoint_sent.size(); skipped++)
        if (!was_dropped(endpoint, endpoint_sent[skipped])) lost++;

      check(order_errors == 0, "every TLP arrives at most once and in order");
      check(content_errors == 0, "every TLP arrives unchanged with its time stamps");
      check(lost == 0, "every TLP not dropped by a flush arrives");
      check(endpoint_received + host.dropped.size() >= TLPS_EACH_WAY &&
            host_received + endpoint.dropped.size() >= TLPS_EACH_WAY, "arrival counts add up");
      check(host.credit_violations == 0 && endpoint.credit_violations == 0,
            "no TLP is sent without a credit");
      check(host.naks_received > 0 && endpoint.naks_received > 0, "NAKs are seen both ways");
      check(host.replays > 0 && endpoint.replays > 0, "replays happen both ways");
      check(flush_events > 0 && host.flushes > 0 && endpoint.flushes > 0,
            "retraining carries a flush both ways");
      $display("host: sent %0d received %0d frames tx %0d rx %0d crc %0d framing %0d naks %0d/%0d replays %0d retrains %0d dropped %0d",
               host_sent.size(), host_received, host.frames_tx, host.frames_rx, host.crc_errors,
               host.framing_errors, host.naks_sent, host.naks_received, host.replays,
               host.retrains, host.dropped.size());
      $display("endpoint: sent %0d received %0d frames tx %0d rx %0d crc %0d framing %0d naks %0d/%0d replays %0d retrains %0d dropped %0d",
               endpoint_sent.size(), endpoint_received, endpoint.frames_tx, endpoint.frames_rx,
               endpoint.crc_errors, endpoint.framing_errors, endpoint.naks_sent,
               endpoint.naks_received, endpoint.replays, endpoint.retrains,
               endpoint.dropped.size());
      $display("host down reasons %p, endpoint down reasons %p", host.down_reasons,
               endpoint.down_reasons);
      $display("simulated %0d us", $time / 1_000_000);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "far-end loop checks failed");
    $finish;
  end

endmodule
