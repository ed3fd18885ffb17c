// Two link layers back to back through word-level lane models
`timescale 1ns/1ps
module link_tb;
  import bridge_pkg::*;

  parameter int RATE_NUM = 5;
  parameter int RATE_DEN = 8;
  parameter bit UP       = 1'b1;          // A is the bridge's upstream port, else an endpoint

  localparam int LANES = UP ? UP_LANES : DN_LANES;
  localparam int A = 0;                     // receives requests: the bridge upstream, or an endpoint
  localparam int B = 1;                     // receives completions: the host, or the bridge downstream

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.556 clk = ~clk;

  // Link layer signals, index A or B
  logic [63:0] rx_word [2], tx_word [2];
  logic        rx_word_valid [2], rx_trained [2], rx_data_mode [2], rx_clock_alive [2], rx_retrain [2];
  logic [7:0]  rx_ts_ctl [2], tx_ts_ctl [2];
  logic        tx_word_valid [2], tx_word_ready [2], tx_train [2], tx_in_data_mode [2];
  tlp_beat_t   rx_beat [2], tx_beat [2];
  logic        rx_valid [2], rx_commit [2], rx_abort [2];
  logic        tx_valid [2], tx_ready [2];
  logic [1:0]  tx_class [2], tx_credit_ok [2];
  logic [6:0]  tx_group [2];
  logic        credit_free_p [2], credit_free_np [2];
  logic        link_up [2], link_down_event [2], flush_done_event [2], retrain_req [2];
  logic [2:0]  down_reason [2];
  logic [31:0] frames_rx [2], frames_tx [2], crc_errors [2], framing_errors [2];
  logic [31:0] naks_sent [2], naks_received [2], replays [2], link_downs [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    link_layer #(
      .LANES       (UP ? UP_LANES : DN_LANES),
      .IS_UPSTREAM (UP && side == A),
      .RX_REQUESTS (side == A)
    ) dut (
      .clk (clk), .rst_n (rst_n),
      .rx_word (rx_word[side]), .rx_word_valid (rx_word_valid[side]), .rx_trained (rx_trained[side]),
      .rx_data_mode (rx_data_mode[side]), .rx_ts_ctl (rx_ts_ctl[side]),
      .rx_clock_alive (rx_clock_alive[side]), .rx_retrain (rx_retrain[side]),
      .tx_word (tx_word[side]), .tx_word_valid (tx_word_valid[side]), .tx_word_ready (tx_word_ready[side]),
      .tx_train (tx_train[side]), .tx_ts_ctl (tx_ts_ctl[side]), .tx_in_data_mode (tx_in_data_mode[side]),
      .rx_beat (rx_beat[side]), .rx_valid (rx_valid[side]), .rx_commit (rx_commit[side]),
      .rx_abort (rx_abort[side]),
      .tx_beat (tx_beat[side]), .tx_valid (tx_valid[side]), .tx_ready (tx_ready[side]),
      .tx_class (tx_class[side]), .tx_group (tx_group[side]), .tx_credit_ok (tx_credit_ok[side]),
      .credit_free_p (credit_free_p[side]), .credit_free_np (credit_free_np[side]),
      .link_up (link_up[side]), .link_down_event (link_down_event[side]), .down_reason (down_reason[side]),
      .flush_done_event (flush_done_event[side]), .flush_req (1'b1), .retrain_req (retrain_req[side]),
      .hold_train (1'b0),
      .counter_clear (1'b0),
      .frames_rx (frames_rx[side]), .frames_tx (frames_tx[side]), .crc_errors (crc_errors[side]),
      .framing_errors (framing_errors[side]), .naks_sent (naks_sent[side]),
      .naks_received (naks_received[side]), .replays (replays[side]), .link_downs (link_downs[side])
    );
  end

  // Wires: B to A carries requests, A to B completions
  link_wire #(.LANES(LANES), .REQUESTS(1'b1)) wire_ba (
    .clk (clk), .rst_n (rst_n),
    .tx_word (tx_word[B]), .tx_word_valid (tx_word_valid[B]), .tx_word_ready (tx_word_ready[B]),
    .tx_train (tx_train[B]), .tx_ts_ctl (tx_ts_ctl[B]), .tx_in_data_mode (tx_in_data_mode[B]),
    .rx_word (rx_word[A]), .rx_word_valid (rx_word_valid[A]), .rx_trained (rx_trained[A]),
    .rx_data_mode (rx_data_mode[A]), .rx_ts_ctl (rx_ts_ctl[A]), .rx_clock_alive (rx_clock_alive[A]),
    .rx_retrain (rx_retrain[A])
  );

  link_wire #(.LANES(LANES), .REQUESTS(1'b0)) wire_ab (
    .clk (clk), .rst_n (rst_n),
    .tx_word (tx_word[A]), .tx_word_valid (tx_word_valid[A]), .tx_word_ready (tx_word_ready[A]),
    .tx_train (tx_train[A]), .tx_ts_ctl (tx_ts_ctl[A]), .tx_in_data_mode (tx_in_data_mode[A]),
    .rx_word (rx_word[B]), .rx_word_valid (rx_word_valid[B]), .rx_trained (rx_trained[B]),
    .rx_data_mode (rx_data_mode[B]), .rx_ts_ctl (rx_ts_ctl[B]), .rx_clock_alive (rx_clock_alive[B]),
    .rx_retrain (rx_retrain[B])
  );

  // Scoreboard
  bit debug = $test$plusargs("debug");
  typedef struct {
    int          id;
    logic [1:0]  tclass;
    int          group;                 // words of the TLP that shares the frame, 0 for none
    logic [31:0] dw [$];
  } tlp_t;

  tlp_t        to_send [2][$];
  tlp_t        in_flight [2][$];        // accepted by the transmitter, oldest first
  logic [31:0] pending [2][$];           // words of the frame being delivered
  int          next_id [2];
  int          delivered [2];
  int          last_id [2];
  int          errors;
  int          downs [2];
  int          flushes [2];
  logic [2:0]  reasons [2][$];
  int          free_p_due [2], free_np_due [2];

  function automatic tlp_t make_tlp(int side, int id);
    tlp_t t;
    int   count, type_code;
    t.id = id;
    if (side == B) begin
      type_code = ($urandom_range(0, 2) == 0) ? 0 : 1;        // MRd or MWr
      count     = $urandom_range(1, 64);
      t.tclass  = type_code[0] ? CLASS_POSTED : CLASS_NP;
      t.dw.push_back({id[29:0], 2'b00});
      t.dw.push_back(32'h0);
      t.dw.push_back({17'h00100, type_code[3:0], count[10:0]});
      t.dw.push_back(32'(id));
      if (type_code[0]) repeat (count) t.dw.push_back($urandom());
    end else begin
      count    = $urandom_range(0, 64);
      t.tclass = CLASS_CPL;
      t.dw.push_back({20'h0, 12'(id * 4)});
      t.dw.push_back({21'h0, count[10:0]});
      t.dw.push_back(32'h0);
      t.dw.push_back(32'(id));
      repeat (count) t.dw.push_back($urandom());
    end
    return t;
  endfunction

  // A TLP of the given dword count and number of payload words. A request from B is an MWr,
  // a completion from A carries the count in DW1.
  function automatic tlp_t make_sized(int side, int id, int count, int payload);
    tlp_t t;
    t.id = id;
    if (side == B) begin
      t.tclass = CLASS_POSTED;
      t.dw.push_back({id[29:0], 2'b00});
      t.dw.push_back(32'h0);
      t.dw.push_back({17'h00100, 4'b0001, 11'(count)});
      t.dw.push_back(32'(id));
    end else begin
      t.tclass = CLASS_CPL;
      t.dw.push_back({20'h0, 12'(id * 4)});
      t.dw.push_back({21'h0, 11'(count)});
      t.dw.push_back(32'h0);
      t.dw.push_back(32'(id));
    end
    repeat (payload) t.dw.push_back($urandom());
    return t;
  endfunction

  // Core transmit drivers, on the falling edge so that ready and credit are settled before the rising one
  for (genvar side = 0; side < 2; side++) begin : g_drive
    bit busy = 1'b0;
    initial begin
      tx_valid[side] = 1'b0;
      tx_beat[side]  = '0;
      tx_class[side] = '0;
      tx_group[side] = '0;
      forever begin
        tlp_t t;
        int   beat;
        @(negedge clk);
        while (to_send[side].size() == 0 || !rst_n) @(negedge clk);
        t = to_send[side].pop_front();
        busy = 1'b1;
        beat = 0;
        // A request starts only while its class shows credit
        #1;
        while (t.tclass != CLASS_CPL && !tx_credit_ok[side][t.tclass[0]]) begin
          @(negedge clk);
          #1;
        end
        while (beat * 2 < t.dw.size()) begin
          tx_valid[side]         = 1'b1;
          tx_class[side]         = t.tclass;
          tx_group[side]         = (beat == 1) ? 7'(t.group) : 7'd0;
          tx_beat[side].sop      = beat == 0;
          tx_beat[side].eop      = (beat + 1) * 2 >= t.dw.size();
          tx_beat[side].hi_valid = beat * 2 + 1 < t.dw.size();
          tx_beat[side].data     = {(beat * 2 + 1 < t.dw.size()) ? t.dw[beat * 2 + 1] : 32'h0,
                                    t.dw[beat * 2]};
          #1;
          while (!tx_ready[side]) begin
            @(negedge clk);
            #1;
          end
          beat++;
          @(negedge clk);
          // The link layer registers each beat before it keeps or drops it, so the first beat's
          // fate is read in the next cycle
          if (beat == 1 && (side == A ? g_side[A].dut.transmit.keep_beat : g_side[B].dut.transmit.keep_beat))
            in_flight[side].push_back(t);
        end
        tx_valid[side] = 1'b0;
        busy = 1'b0;
      end
    end
  end

  // Core receive checkers: side s receives what the other side sent
  task automatic check_frame(int side);
    int   other;
    tlp_t t;
    other = 1 - side;
    while (pending[side].size() != 0) begin
      // Frames lost to a link loss are skipped, but order and content must hold
      while (in_flight[other].size() != 0 && in_flight[other][0].id != int'(pending[side][3])) begin
        if (debug) $display("%0t side %0d skips TLP %0d (got %0d)", $time, side, in_flight[other][0].id, pending[side][3]);
        void'(in_flight[other].pop_front());
      end
      if (in_flight[other].size() == 0) begin
        $display("ERROR side %0d: TLP %0d delivered but not in flight (last %0d)",
                 side, pending[side][3], last_id[side]);
        errors++;
        pending[side].delete();
        return;
      end
      t = in_flight[other].pop_front();
      for (int i = 0; i < t.dw.size(); i++) begin
        if (pending[side].size() == 0 || pending[side][0] !== t.dw[i]) begin
          $display("ERROR side %0d: TLP %0d word %0d differs", side, t.id, i);
          errors++;
          pending[side].delete();
          return;
        end
        void'(pending[side].pop_front());
      end
      if (t.id <= last_id[side]) begin
        $display("ERROR side %0d: TLP %0d delivered after %0d", side, t.id, last_id[side]);
        errors++;
      end
      last_id[side] = t.id;
      delivered[side]++;
      if (side == A && t.tclass == CLASS_POSTED) free_p_due[A]++;
      if (side == A && t.tclass == CLASS_NP)     free_np_due[A]++;
    end
  endtask

  for (genvar side = 0; side < 2; side++) begin : g_check
    logic [31:0] frame_words [$];
    always @(negedge clk) begin
      credit_free_p[side]  = free_p_due[side] > 0;
      credit_free_np[side] = free_np_due[side] > 0;
      if (free_p_due[side] > 0)  free_p_due[side]--;
      if (free_np_due[side] > 0) free_np_due[side]--;
      if (rx_valid[side]) begin
        frame_words.push_back(rx_beat[side].data[31:0]);
        if (rx_beat[side].hi_valid) frame_words.push_back(rx_beat[side].data[63:32]);
      end
      if (rx_commit[side]) begin
        pending[side] = frame_words;
        frame_words.delete();
        check_frame(side);
      end
      if (rx_abort[side]) frame_words.delete();
      if (link_down_event[side]) begin
        if (debug) $display("%0t side %0d link down, reason %0d", $time, side, down_reason[side]);
        downs[side]++;
        reasons[side].push_back(down_reason[side]);
      end
      if (flush_done_event[side]) flushes[side]++;
    end
  end

  // Hunt rules of the transmitter, checked on its frame starts
  // While its receiver hunts, a transmitter starts no TLP frame, every control frame carries
  // the NAK and its current epoch, and a resync run follows at most two control frames.
  for (genvar side = 0; side < 2; side++) begin : g_hunt
    int controls_in_row = 0;
    always @(posedge clk) begin
      if (rst_n && g_side[side].dut.transmit.own_nak) begin
        if (g_side[side].dut.transmit.start_new || g_side[side].dut.transmit.start_replay) begin
          $display("ERROR side %0d: TLP frame started while the receiver hunts", side);
          errors++;
        end
        if (g_side[side].dut.transmit.start_control
            && (!g_side[side].dut.transmit.fields.nak
                || g_side[side].dut.transmit.fields.epoch != g_side[side].dut.transmit.own_epoch)) begin
          $display("ERROR side %0d: control frame without the current NAK while the receiver hunts", side);
          errors++;
        end
        if (g_side[side].dut.transmit.start_control) controls_in_row++;
        if (g_side[side].dut.transmit.start_resync) controls_in_row = 0;
        if (controls_in_row > 2) begin
          $display("ERROR side %0d: more than two control frames in a row without a resync run", side);
          errors++;
          controls_in_row = 0;
        end
      end
      if (g_side[side].dut.transmit.own_hunt) controls_in_row = 0;
    end
  end

  // Cut-through frames that carry a group of two TLPs
  int groups [2];

  for (genvar side = 0; side < 2; side++) begin : g_group
    always @(posedge clk) begin
      if (rst_n && (side == A ? g_side[A].dut.transmit.start_cut && g_side[A].dut.transmit.fresh_entry.tlps == 4'd1
                              : g_side[B].dut.transmit.start_cut && g_side[B].dut.transmit.fresh_entry.tlps == 4'd1))
        groups[side]++;
    end
  end

  // Test control
  int passed = 0, failed = 0;

  task automatic reset_all();
    rst_n = 1'b0;
    retrain_req[A] = 1'b0;
    retrain_req[B] = 1'b0;
    for (int s = 0; s < 2; s++) begin
      to_send[s].delete();
      in_flight[s].delete();
      pending[s].delete();
      reasons[s].delete();
      delivered[s] = 0;
      last_id[s] = -1;
      downs[s] = 0;
      flushes[s] = 0;
      free_p_due[s] = 0;
      free_np_due[s] = 0;
      groups[s] = 0;
    end
    errors = 0;
    wire_ab.flip_skip = -1; wire_ba.flip_skip = -1;
    wire_ab.drop_frames = 0; wire_ba.drop_frames = 0;
    wire_ab.drop_naks = 0; wire_ba.drop_naks = 0;
    wire_ab.faults_done = 0; wire_ba.faults_done = 0;
    wire_ab.underruns = 0; wire_ba.underruns = 0;
    wire_ab.check_dry = 1'b1; wire_ba.check_dry = 1'b1;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_up(int limit_us);
    int cycles;
    cycles = 0;
    while (!(link_up[A] && link_up[B]) && cycles < limit_us * 90) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  task automatic queue_traffic(int count);
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < count; i++) begin
        to_send[s].push_back(make_tlp(s, next_id[s]));
        next_id[s]++;
      end
    end
  endtask

  task automatic drain(int limit_us);
    int cycles;
    cycles = 0;
    while ((to_send[A].size() != 0 || to_send[B].size() != 0 || in_flight[A].size() != 0
            || in_flight[B].size() != 0) && cycles < limit_us * 90) begin
      @(posedge clk);
      cycles++;
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic finish_case(string name, bit ok);
    errors += wire_ab.underruns + wire_ba.underruns;
    if (ok && errors == 0) begin
      passed++;
      $display("PASS %s: delivered %0d/%0d, CRC errors %0d/%0d, framing %0d/%0d, NAKs %0d/%0d, replays %0d/%0d, downs %0d/%0d",
               name, delivered[A], delivered[B], crc_errors[A], crc_errors[B], framing_errors[A],
               framing_errors[B], naks_sent[A], naks_sent[B], replays[A], replays[B], downs[A], downs[B]);
    end else begin
      failed++;
      $display("FAIL %s: delivered %0d/%0d, left in flight %0d/%0d, errors %0d, downs %0d/%0d, replays %0d/%0d",
               name, delivered[A], delivered[B], in_flight[B].size(), in_flight[A].size(), errors,
               downs[A], downs[B], replays[A], replays[B]);
    end
  endtask

  // CRC check value of "123456789"
  logic [31:0] crc_a, crc_b;
  link_crc32 crc_pair (.crc_in(32'hFFFF_FFFF), .data({"8765", "4321"}), .crc_out(crc_a));
  link_crc32 crc_word (.crc_in(link_crc_pkg::CRC_INIT_ODD), .data({"4321", 32'h0}), .crc_out(crc_b));

  function automatic logic [31:0] serial_crc(logic [31:0] state, logic [7:0] data);
    for (int i = 0; i < 8; i++) state = (state[0] ^ data[i]) ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
    return state;
  endfunction

  string only;

  initial begin
    if (!$value$plusargs("case=%s", only)) only = "";
    for (int s = 0; s < 2; s++) next_id[s] = 0;

    // The check string ends in a lone byte, so its last step is done bit by bit here. A lone
    // word goes in behind a zero word from the odd start value, and a frame followed by its
    // own CRC word leaves the residue.
    if (only == "" || only == "crc") begin
      logic [31:0] value, four, residue, fcs;
      #1;
      value = ~serial_crc(crc_a, "9");
      four  = 32'hFFFF_FFFF;
      for (int i = 0; i < 4; i++) four = serial_crc(four, 8'(8'h31 + i));
      fcs     = ~crc_a;
      residue = crc_a;
      for (int i = 0; i < 4; i++) residue = serial_crc(residue, fcs[8*i +: 8]);
      finish_case("crc", value == 32'hCBF4_3926 && crc_b == four && residue == link_crc_pkg::CRC_RESIDUE);
    end

    if (only == "" || only == "traffic") begin
      reset_all();
      wait_up(40);
      queue_traffic(300);
      drain(400);
      finish_case("traffic", link_up[A] && link_up[B] && delivered[A] == 300 && delivered[B] == 300
                  && downs[A] == 0 && downs[B] == 0 && crc_errors[A] == 0 && crc_errors[B] == 0
                  && replays[A] == 0 && replays[B] == 0);
    end

    // Dword counts that break the descriptor rules still frame by their length field. A count of
    // 0 is a TLP of its descriptor alone, and counts up to 122 fit a frame. A count that would run
    // the frame past 128 words is a framing error.
    if (only == "" || only == "length") begin
      int counts [5] = '{0, 65, 100, 122, 1};
      int framing_before;
      reset_all();
      wait_up(40);
      for (int s = 0; s < 2; s++) begin
        foreach (counts[i]) begin
          to_send[s].push_back(make_sized(s, next_id[s], counts[i], counts[i]));
          next_id[s]++;
        end
      end
      drain(200);
      framing_before = framing_errors[A] + framing_errors[B];
      // The frame tracker of the wire follows the descriptor's count, which this TLP breaks
      wire_ba.check_dry = 1'b0;
      to_send[B].push_back(make_sized(B, next_id[B], 123, 0));
      next_id[B]++;
      repeat (2000) @(posedge clk);
      finish_case("length", delivered[A] == 5 && delivered[B] == 5 && framing_before == 0
                  && crc_errors[A] + crc_errors[B] == 0 && framing_errors[A] > 0);
    end

    // Pairs of completions marked as a group, the second two cycles behind the first, leave in one
    // cut-through frame each. The mark is ignored on a first TLP of under 8 beats and on a pair
    // that does not fit one frame.
    if (only == "" || only == "group") begin
      int eligible;
      eligible = 0;
      reset_all();
      wait_up(40);
      for (int k = 0; k < 40; k++) begin
        tlp_t first, second;
        int   count_first, count_second;
        count_first  = $urandom_range(2, 64);
        count_second = $urandom_range(0, 64);
        first  = make_sized(A, next_id[A], count_first, count_first);
        second = make_sized(A, next_id[A] + 1, count_second, count_second);
        next_id[A] += 2;
        first.group = 4 + count_second;
        if (count_first >= 11 && count_first + count_second + 8 <= MAX_FRAME_WORDS - 2) eligible++;
        to_send[A].push_back(first);
        to_send[A].push_back(second);
        while (to_send[A].size() != 0 || in_flight[A].size() != 0) @(posedge clk);
        repeat ($urandom_range(50, 150)) @(posedge clk);
      end
      drain(100);
      finish_case("group", delivered[B] == 80 && groups[A] == eligible && eligible > 10
                  && crc_errors[B] == 0 && framing_errors[B] == 0 && replays[A] == 0
                  && g_side[A].dut.transmit.abandons == 0);
      if (debug) $display("group: %0d of 40 pairs eligible, %0d grouped", eligible, groups[A]);
    end

    // A second TLP that comes too late ends the group: the frame is abandoned and sent again
    // with the first TLP alone, and the second one follows in a frame of its own. The far
    // receiver may count the abandoned frame as a bad one.
    if (only == "" || only == "group_late") begin
      tlp_t first, second;
      reset_all();
      wait_up(40);
      g_side[A].dut.transmit.starve_expected = 1'b1;
      first  = make_sized(A, 0, 40, 40);
      second = make_sized(A, 1, 20, 20);
      next_id[A] = 2;
      first.group = 24;
      to_send[A].push_back(first);
      while (to_send[A].size() != 0 || g_drive[A].busy) @(posedge clk);
      repeat (6) @(posedge clk);
      to_send[A].push_back(second);
      drain(100);
      g_side[A].dut.transmit.starve_expected = 1'b0;
      finish_case("group_late", delivered[B] == 2 && groups[A] == 1 && g_side[A].dut.transmit.abandons == 1
                  && downs[A] == 0 && downs[B] == 0);
    end

    if (only == "" || only == "corrupt") begin
      reset_all();
      wait_up(40);
      queue_traffic(300);
      // Each pair of errors, one per direction, is recovered before the next pair comes
      for (int k = 0; k < 12; k++) begin
        repeat ($urandom_range(1000, 3000) * RATE_DEN / (2 * RATE_NUM)) @(posedge clk);
        wire_ab.flip_word = $urandom_range(0, 1);
        wire_ab.flip_bit  = $urandom_range(0, 31);
        wire_ab.flip_skip = $urandom_range(0, 20);
        wire_ba.flip_word = $urandom_range(0, 1);
        wire_ba.flip_bit  = $urandom_range(0, 31);
        wire_ba.flip_skip = $urandom_range(0, 20);
      end
      drain(600);
      finish_case("corrupt", link_up[A] && link_up[B] && delivered[A] == 300 && delivered[B] == 300
                  && downs[A] == 0 && downs[B] == 0
                  && crc_errors[A] + framing_errors[A] + crc_errors[B] + framing_errors[B] > 0);
    end

    if (only == "" || only == "drop_frame") begin
      reset_all();
      wait_up(40);
      queue_traffic(200);
      for (int k = 0; k < 4; k++) begin
        repeat ($urandom_range(300, 1500) * RATE_DEN / (2 * RATE_NUM)) @(posedge clk);
        wire_ab.drop_frames = 1;
        wire_ba.drop_frames = 1;
      end
      drain(600);
      finish_case("drop_frame", link_up[A] && link_up[B] && delivered[A] == 200 && delivered[B] == 200
                  && downs[A] == 0 && downs[B] == 0 && wire_ab.faults_done + wire_ba.faults_done > 0);
    end

    if (only == "" || only == "lost_nak") begin
      reset_all();
      wait_up(40);
      queue_traffic(150);
      repeat (400) @(posedge clk);
      wire_ba.drop_naks = 1;
      wire_ab.flip_word = 1;
      wire_ab.flip_bit  = 7;
      wire_ab.flip_skip = 2;
      drain(600);
      finish_case("lost_nak", link_up[A] && link_up[B] && delivered[A] == 150 && delivered[B] == 150
                  && downs[A] == 0 && downs[B] == 0 && wire_ba.faults_done == 1 && naks_sent[B] > 0);
    end

    if (only == "" || only == "liveness") begin
      reset_all();
      wait_up(40);
      queue_traffic(100);
      repeat (300) @(posedge clk);
      wire_ba.mute_cycles = 6 * 90;
      wait_up(60);
      repeat (3000) @(posedge clk);
      queue_traffic(100);
      drain(600);
      finish_case("liveness", link_up[A] && link_up[B] && reasons[A].size() > 0
                  && reasons[A][0] == DOWN_NO_LIFE && flushes[A] > 0 && flushes[B] > 0
                  && delivered[A] >= 100 && delivered[B] >= 100 && to_send[A].size() == 0);
    end

    if (only == "" || only == "clock_stop") begin
      reset_all();
      wait_up(40);
      queue_traffic(100);
      repeat (300) @(posedge clk);
      wire_ba.stop_cycles = 3 * 90;
      repeat (400) @(posedge clk);
      wait_up(60);
      repeat (3000) @(posedge clk);
      queue_traffic(100);
      drain(600);
      finish_case("clock_stop", link_up[A] && link_up[B] && reasons[A].size() > 0
                  && reasons[A][0] == DOWN_CLOCK_STOP && reasons[B].size() > 0
                  && reasons[B][0] == DOWN_FAR_TRAIN && flushes[A] > 0 && flushes[B] > 0
                  && delivered[A] >= 100 && delivered[B] >= 100);
    end

    if (only == "" || only == "flush") begin
      reset_all();
      wait_up(40);
      queue_traffic(150);
      repeat (700) @(posedge clk);
      retrain_req[B] = 1'b1;
      @(posedge clk);
      retrain_req[B] = 1'b0;
      repeat (400) @(posedge clk);
      wait_up(60);
      repeat (3000) @(posedge clk);
      queue_traffic(50);
      drain(600);
      finish_case("flush", link_up[A] && link_up[B] && reasons[B].size() > 0
                  && reasons[B][0] == DOWN_FORCED && flushes[A] > 0 && flushes[B] > 0
                  && delivered[A] >= 50 && delivered[B] >= 50);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
