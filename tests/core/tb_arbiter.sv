`timescale 1ps/1ps
// Completion arbiter: error completions first, round robin among the rest, whole completions
module tb_arbiter;
  import bridge_pkg::*;
  import tb_core_pkg::*;

  localparam int STAMP_W = 16;

  logic clk = 1'b0, rst_n = 1'b0;
  always #5556 clk = !clk;

  logic [STAMP_W-1:0] now = '0;
  always @(posedge clk) now <= now + 1'b1;

  // Sources: errors 0..2, merges 3..5, registers 6, unsupported 7
  tlp_beat_t [7:0] beat;
  logic [7:0]      valid, ready;
  int              sent_beats [8];
  int              length [8];
  int              remaining [8];
  int              total [8];
  logic [NUM_PORTS-1:0][STAMP_W-1:0] merge_stamp;
  logic                 flush;

  tlp_beat_t  up_beat;
  logic       up_valid, up_ready;
  logic [1:0] up_class;
  logic       ev_ur;
  logic [NUM_PORTS-1:0]      ev_ca, lat_valid;
  logic [NUM_PORTS-1:0][5:0] lat_bin;

  cpl_arbiter #(.STAMP_W(STAMP_W)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .now               (now),
    .merge_beat        (beat[5:3]),
    .merge_valid       (valid[5:3]),
    .merge_ready       (ready[5:3]),
    .merge_stamp       (merge_stamp),
    .flush             (flush),
    .error_beat        (beat[2:0]),
    .error_valid       (valid[2:0]),
    .error_ready       (ready[2:0]),
    .reg_beat          (beat[6]),
    .reg_valid         (valid[6]),
    .reg_ready         (ready[6]),
    .ur_beat           (beat[7]),
    .ur_valid          (valid[7]),
    .ur_ready          (ready[7]),
    .up_tx_beat        (up_beat),
    .up_tx_valid       (up_valid),
    .up_tx_ready       (up_ready),
    .up_tx_class       (up_class),
    .ev_ur             (ev_ur),
    .ev_ca             (ev_ca),
    .cpl_latency_valid (lat_valid),
    .cpl_latency_bin   (lat_bin)
  );

  // Each source offers completions of its own length; data carries the source and beat index
  for (genvar s = 0; s < 8; s++) begin : g_source
    always_comb begin
      automatic int index = (total[s] - remaining[s]) % length[s];
      beat[s]          = '0;
      beat[s].sop      = index == 0;
      beat[s].eop      = index == length[s] - 1;
      beat[s].hi_valid = 1'b1;
      beat[s].data     = {32'd0, 8'(s), 8'(index), 16'd0};
      if (index == 0) beat[s].data[45:43] = (s < 3) ? CPL_CA : (s == 7) ? CPL_UR : CPL_SC;
      valid[s]         = remaining[s] > 0;
    end
    always @(posedge clk) if (valid[s] && ready[s]) remaining[s] <= remaining[s] - 1;
  end

  // Output order of whole completions
  int order[$];
  int current = -1;
  bit interleaved;
  int ur_events, ca_events, lat_events;
  int lat_bins[$], lat_expected[$];

  always @(posedge clk) begin
    if (up_valid && up_ready) begin
      int s = int'(up_beat.data[31:24]);
      if (up_beat.sop) current = s;
      if (up_beat.sop && s >= 3 && s <= 5) begin
        automatic int elapsed = int'(STAMP_W'(now - merge_stamp[s - 3]));
        lat_expected.push_back(elapsed >= 252 ? 63 : elapsed / 4);
      end
      else if (s != current) interleaved = 1;
      if (up_beat.eop) order.push_back(s);
    end
    if (ev_ur) ur_events++;
    ca_events += $countones(ev_ca);
    for (int p = 0; p < NUM_PORTS; p++) if (lat_valid[p]) begin
      lat_events++;
      lat_bins.push_back(int'(lat_bin[p]));
    end
  end

  task automatic offer(int s, int beats, int completions);
    length[s]    = beats;
    total[s]     = beats * completions;
    remaining[s] = beats * completions;
  endtask

  int ready_gaps;
  bit always_ready;
  always @(posedge clk) up_ready <= always_ready || ($urandom_range(0, 3) != 0);

  // Cycles from the first to the last beat of each completion on the link
  int first_beat_cycle, last_span, cycle_count;
  always @(posedge clk) begin
    cycle_count++;
    if (up_valid && up_ready && up_beat.sop) first_beat_cycle = cycle_count;
    if (up_valid && up_ready && up_beat.eop) last_span = cycle_count - first_beat_cycle;
  end

  initial begin
    for (int s = 0; s < 8; s++) begin
      length[s]    = 1;
      total[s]     = 0;
      remaining[s] = 0;
    end
    merge_stamp  = '0;
    flush        = 1'b0;
    #50ns;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Every source busy: the three error sources drain before any other. The
    // merged completions carry stamps 40, 100 and 300 cycles before they are offered.
    @(negedge clk);
    merge_stamp[0] = now - 16'd40;
    merge_stamp[1] = now - 16'd100;
    merge_stamp[2] = now - 16'd300;
    for (int s = 0; s < 8; s++) offer(s, 2 + s % 3, 2);
    repeat (300) @(posedge clk);
    check(order.size() == 16, $sformatf("all 16 completions leave (%0d)", order.size()));
    check(!interleaved, "completions never interleave");
    begin
      bit errors_first = 1;
      for (int i = 0; i < 6; i++) if (order[i] > 2) errors_first = 0;
      check(errors_first, $sformatf("error completions go first (%p)", order));
      check(order[0] != order[1] && order[1] != order[2], "error sources taken in turn");
      check(order[6] != order[7] && order[7] != order[8] && order[8] != order[9] && order[9] != order[10],
            "the other five taken in turn");
    end
    check(ur_events == 2 && ca_events == 6, $sformatf("UR and CA counted (%0d, %0d)", ur_events, ca_events));
    check(lat_events == 6, $sformatf("latency taken for merged completions only (%0d)", lat_events));
    begin
      bit bins_ok = 1;
      foreach (lat_bins[i]) if (lat_bins[i] != lat_expected[i]) bins_ok = 0;
      check(bins_ok && lat_bins.size() == lat_expected.size(),
            $sformatf("latency bins are now minus the stamp at the first beat (%p, expected %p)",
                      lat_bins, lat_expected));
      check(lat_bins.size() == 6 && 63 inside {lat_bins}, "a stamp 300 cycles old falls in bin 63");
    end
    check(dut.up_tx_class == CLASS_CPL, "transmit class is completion");

    // An error completion arriving mid-stream goes before the next merged one
    order.delete();
    @(negedge clk);
    offer(3, 30, 1);
    offer(4, 2, 3);
    repeat (5) @(posedge clk);
    @(negedge clk);
    offer(1, 2, 1);
    repeat (200) @(posedge clk);
    check(order.size() == 5 && order[0] == 3 && order[1] == 1, $sformatf("late error completion goes next (%p)", order));

    // A link that always takes sees a long completion at one beat per cycle
    order.delete();
    always_ready = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    offer(6, 30, 1);
    repeat (60) @(posedge clk);
    check(order.size() == 1 && last_span == 29, $sformatf("30 beats leave in 30 cycles (span %0d)", last_span));
    always_ready = 1'b0;

    // An upstream flush drops a completion in progress and everything offered
    order.delete();
    @(negedge clk);
    offer(4, 20, 1);
    repeat (8) @(posedge clk);
    @(negedge clk);
    flush = 1'b1;
    remaining[4] = 0;
    repeat (4) @(negedge clk);
    flush = 1'b0;
    offer(5, 2, 1);
    repeat (30) @(posedge clk);
    check(order.size() == 1 && order[0] == 5 && !up_valid, $sformatf("flush drops the completion in progress (%p)", order));

    summary();
    $finish;
  end

endmodule
