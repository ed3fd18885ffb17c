// Stage probes on the nets between the PHYs, the link layers and the core

  time_index  probe_deskew[4];
  time_index  probe_commit[4];
  time_index  probe_link_take[4];
  time_index  probe_phy_take[4];
  time_index  probe_np_take[3];
  time_index  probe_tracker_out[3];
  time_index  probe_merge_offer[3];
  word_parser rx_parser[4];
  word_parser tx_parser[4];
  frame_list  rx_waiting[4];

  // Built on first use, because the clocks may tick before an initial block has run
  function automatic void make_probes();
    if (rx_parser[0] != null) return;
    for (int i = 0; i < 4; i++) begin
      probe_deskew[i] = new();
      probe_commit[i] = new();
      probe_link_take[i] = new();
      probe_phy_take[i] = new();
      rx_parser[i] = new(i != 0);
      tx_parser[i] = new(i == 0);
      rx_waiting[i] = new();
    end
    for (int p = 0; p < 3; p++) begin
      probe_np_take[p] = new();
      probe_tracker_out[p] = new();
      probe_merge_offer[p] = new();
    end
  endfunction

`ifndef TB_NETLIST
  for (genvar i = 0; i < 4; i++) begin : g_link_probe
    logic       tx_in_tlp = 0;
    logic [1:0] tx_beat_index = 0;
    bit [31:0]  tx_first_beat[2];
    time        tx_sop_at;

    // Receive side: the beat with the frame's CRC word, then the commit
    always @(posedge dut.core_clk) begin
      make_probes();
      if (!dut.rx_data_mode[i]) begin
        rx_parser[i].restart();
        rx_waiting[i].items.delete();
      end
      else if (dut.rx_word_valid[i]) begin
        for (int half = 0; half < 2; half++) begin
          frame_keys f;
          f = rx_parser[i].word(dut.rx_word[i][32 * half +: 32], $time);
          if (f != null) rx_waiting[i].items.push_back(f);
        end
      end
      if (dut.link_rx_commit[i] || dut.link_rx_abort[i]) begin
        while (rx_waiting[i].items.size() > 1 && rx_waiting[i].items[0].crc_at < $time - 500ns)
          void'(rx_waiting[i].items.pop_front());
        if (rx_waiting[i].items.size() != 0) begin
          frame_keys f;
          f = rx_waiting[i].items.pop_front();
          if (dut.link_rx_commit[i])
            foreach (f.keys[k]) begin
              probe_deskew[i].add(f.keys[k], f.crc_at);
              probe_commit[i].add(f.keys[k], $time);
            end
        end
      end
    end

    // Transmit side: the link layer takes the first beat of a TLP, the PHY takes its frame's header
    always @(posedge dut.core_clk) begin
      make_probes();
      if (dut.link_tx_valid[i] && dut.link_tx_ready[i]) begin
        if (dut.link_tx_beat[i].sop) begin
          tx_first_beat[0] = dut.link_tx_beat[i].data[31:0];
          tx_first_beat[1] = dut.link_tx_beat[i].data[63:32];
          tx_sop_at = $time;
          tx_beat_index = 1;
        end
        else if (tx_beat_index == 1) begin
          probe_link_take[i].add(i == 0 ? completion_key(tx_first_beat[0], tx_first_beat[1], dut.link_tx_beat[i].data[31:0])
                                        : request_key(tx_first_beat[0], tx_first_beat[1], dut.link_tx_beat[i].data[31:0]),
                                 tx_sop_at);
          tx_beat_index = 0;
        end
      end
      if (dut.tx_train[i]) tx_parser[i].restart();
      else if (dut.tx_word_valid[i] && dut.tx_word_ready[i])
        for (int half = 0; half < 2; half++) begin
          frame_keys f;
          f = tx_parser[i].word(dut.tx_word[i][32 * half +: 32], $time);
          if (f != null) foreach (f.keys[k]) probe_phy_take[i].add(f.keys[k], f.header_at);
        end
    end
  end

  // Inside each port: the tracker takes a request from its queue and issues it; the merge offers
  // a completion, keyed once its second beat is seen
  for (genvar p = 0; p < 3; p++) begin : g_port_probe
    logic      tracker_offered = 0;
    logic      merge_offered = 0;
    logic      merge_second = 0;
    time       merge_offer_at;
    bit [31:0] merge_first[2];

    always @(posedge dut.core_clk) begin
      make_probes();
      if (dut.np_valid[p] && dut.np_ready[p])
        probe_np_take[p].add(request_key(dut.np_desc[p][31:0], dut.np_desc[p][63:32], dut.np_desc[p][95:64]), $time);
      // The port's queue holds req_ready low until it has sent both beats, so the tracker's
      // output is timed from the first cycle it offers a request
      if (dut.req_valid[p] && !tracker_offered) begin
        probe_tracker_out[p].add(request_key(dut.req_desc[p][31:0], dut.req_desc[p][63:32], dut.req_desc[p][95:64]),
                                 $time);
        tracker_offered = 1;
      end
      if (dut.req_valid[p] && dut.req_ready[p]) tracker_offered = 0;
      if (dut.merge_valid[p]) begin
        if (dut.merge_beat[p].sop && !merge_offered && !merge_second) begin
          merge_offered = 1;
          merge_offer_at = $time;
        end
        if (dut.merge_ready[p]) begin
          if (dut.merge_beat[p].sop) begin
            merge_first[0] = dut.merge_beat[p].data[31:0];
            merge_first[1] = dut.merge_beat[p].data[63:32];
            merge_offered = 0;
            merge_second = 1;
          end
          else if (merge_second) begin
            probe_merge_offer[p].add(completion_key(merge_first[0], merge_first[1], dut.merge_beat[p].data[31:0]),
                                     merge_offer_at);
            merge_second = 0;
          end
        end
      end
    end
  end
`endif

  // Per-stage latency from the probes, for the samples of the reference model
  class stage_table;
    real total[string];
    real worst[string];
    int  count[string];

    function void add(string stage, time from_time, time to_time);
      real ns;
      if (from_time == 0 || to_time == 0 || to_time < from_time) return;
      ns = real'(to_time - from_time) / 1000.0;
      if (!count.exists(stage)) begin
        total[stage] = 0.0;
        worst[stage] = 0.0;
        count[stage] = 0;
      end
      total[stage] += ns;
      count[stage]++;
      if (ns > worst[stage]) worst[stage] = ns;
    endfunction

    function string text(string stage);
      if (!count.exists(stage) || count[stage] == 0) return "            -";
      return $sformatf("%5.0f / %5.0f", total[stage] / count[stage], worst[stage]);
    endfunction
  endclass

  // Probe times of one completion, pins in to pins out
  class stage_sample;
    int    port;
    string key;
    time   at[7];
  endclass

  function automatic void report_stages();
    stage_table reads = new();
    stage_table writes = new();
    stage_table completions = new();
    stage_table leading = new();
    stage_table following = new();
    tlp_item previous_needed[3];
    string rows[$] = '{"pins to deskew", "deskew to commit", "decode and queue", "tracker", "transmit mux",
                       "reorder and merge", "arbiter", "link transmit", "PHY transmit", "total"};
    int matched = 0;
    int lost[string];
    bit debug = param_int("PROBE_DEBUG", 0) != 0;
    string unmatched = "";
    stage_sample slowest[$];
    make_probes();
    foreach (model.latency_events[k]) begin
      latency_event e = model.latency_events[k];
      int p = e.port;
      bit c = e.is_completion;
      int in_link = c ? p + 1 : 0;
      int out_link = c ? 0 : p + 1;
      string in_key = item_key(e.from_item, c);
      string out_key = item_key(e.to_item, c);
      time pin_in = e.from_item.t_sent_last + 1ps * wire_in_ps[in_link];
      time pin_out = e.to_item.t_frame_first - 1ps * wire_out_ps[out_link];
      time deskew, commit, np_take, tracker_out, offer, link_take, phy_take;
      stage_table sums = c ? completions : e.is_write ? writes : reads;
      stage_table split;

      // A completion whose last needed piece is that of the completion before it left with it
      if (c) begin
        split = e.from_item == previous_needed[p] ? following : leading;
        previous_needed[p] = e.from_item;
      end
      if (in_key == "" || out_key == "") continue;
      deskew = probe_deskew[in_link].find(in_key, pin_in);
      commit = probe_commit[in_link].find(in_key, deskew);
      if (deskew == 0 || commit == 0) begin
        lost["receive"]++;
        if (debug && lost["receive"] <= 3)
          $display("STAGES debug: %s port %0d key %s not seen at receive (sent %0t, %0d keys there)",
                   c ? "completion" : "request", p, in_key, pin_in, probe_deskew[in_link].lists.num());
        continue;
      end
      if (c) begin
        offer = probe_merge_offer[p].take(out_key, commit);
        link_take = probe_link_take[out_link].take(out_key, offer);
      end
      else if (!e.is_write) begin
        np_take = probe_np_take[p].take(in_key, commit);
        tracker_out = probe_tracker_out[p].take(in_key, np_take);
        link_take = probe_link_take[out_link].take(out_key, tracker_out);
      end
      else link_take = probe_link_take[out_link].take(out_key, commit);
      phy_take = probe_phy_take[out_link].take(out_key, link_take);
      if (c && offer == 0) lost["merge"]++;
      else if (!c && !e.is_write && np_take == 0) lost["queue"]++;
      else if (!c && !e.is_write && tracker_out == 0) lost["tracker"]++;
      else if (link_take == 0) begin
        lost["link"]++;
        if (debug && lost["link"] <= 3)
          $display("STAGES debug: %s port %0d key %s not seen at the link after %0t", c ? "completion" : "request", p,
                   out_key, c ? offer : tracker_out);
      end
      else if (phy_take == 0) lost["PHY"]++;
      if (link_take == 0 || phy_take == 0) continue;
      matched++;
      sums.add("pins to deskew", pin_in, deskew);
      sums.add("deskew to commit", deskew, commit);
      if (c) begin
        sums.add("reorder and merge", commit, offer);
        sums.add("arbiter", offer, link_take);
      end
      else if (!e.is_write) begin
        sums.add("decode and queue", commit, np_take);
        sums.add("tracker", np_take, tracker_out);
        sums.add("transmit mux", tracker_out, link_take);
      end
      else sums.add("decode and queue", commit, link_take);
      sums.add("link transmit", link_take, phy_take);
      sums.add("PHY transmit", phy_take, pin_out);
      sums.add("total", pin_in, pin_out);
      if (c) begin
        stage_sample s = new();
        split.add("pins to deskew", pin_in, deskew);
        split.add("deskew to commit", deskew, commit);
        split.add("reorder and merge", commit, offer);
        split.add("arbiter", offer, link_take);
        split.add("link transmit", link_take, phy_take);
        split.add("PHY transmit", phy_take, pin_out);
        split.add("total", pin_in, pin_out);
        s.port = p;
        s.key = out_key;
        s.at = '{pin_in, deskew, commit, offer, link_take, phy_take, pin_out};
        slowest.push_back(s);
      end
    end
    foreach (lost[stage]) unmatched = {unmatched, $sformatf(", %0d lost at %s", lost[stage], stage)};
    $display("STAGES %0d of %0d latency samples matched at every probe%s, mean / worst in ns", matched,
             model.latency_events.size(), unmatched);
    $display("STAGES %-18s %13s  %13s  %13s  %15s  %15s", "stage", "read request", "write", "completion",
             "first of commit", "next of commit");
    foreach (rows[k])
      $display("STAGES %-18s %13s  %13s  %13s  %15s  %15s", rows[k], reads.text(rows[k]), writes.text(rows[k]),
               completions.text(rows[k]), leading.text(rows[k]), following.text(rows[k]));
    slowest.rsort(s) with (s.at[6] - s.at[0]);
    for (int k = 0; k < param_int("STAGE_WORST", 5) && k < slowest.size(); k++)
      $display("STAGES slow completion port %0d %s at %0t: %0.0f ns, %0.0f to deskew, %0.0f to commit, %0.0f to offer, %0.0f to link, %0.0f to PHY, %0.0f to pins",
               slowest[k].port, slowest[k].key, slowest[k].at[0], real'(slowest[k].at[6] - slowest[k].at[0]) / 1000.0,
               real'(slowest[k].at[1] - slowest[k].at[0]) / 1000.0, real'(slowest[k].at[2] - slowest[k].at[1]) / 1000.0,
               real'(slowest[k].at[3] - slowest[k].at[2]) / 1000.0, real'(slowest[k].at[4] - slowest[k].at[3]) / 1000.0,
               real'(slowest[k].at[5] - slowest[k].at[4]) / 1000.0, real'(slowest[k].at[6] - slowest[k].at[5]) / 1000.0);
    if (matched == 0) case_fail("no latency sample matched at every stage probe");
  endfunction
