// Requester caps: probes of the pool, the trackers and the merges, and the testbench's own count

  localparam int CAPS_SLOTS = 9;
  localparam int CAPS_UNLISTED = 8;
  localparam time L_HOLD = 1690ns;

  // The pool's pick hands a read to its port, or with the caps parks it
  `define TB_POOL dut.u_decode.u_np_pool
`ifdef TB_CAPS_RTL
  `define TB_CAPS_ROOM(s)  dut.u_decode.cap_room[s]
  `define TB_STAGE_MARK(p) dut.g_port[p].u_cpl.u_tracker.stage_mark
`else
  `define TB_STAGE_MARK(p) 1'b0
`endif
  `define TB_MERGE(p)   dut.g_port[p].u_cpl.u_merge
  `define TB_TRACKER(p) dut.g_port[p].u_cpl.u_tracker

  // Ends: the last completion releases its tag, the sweep loads a CA, the stage answers a read
  `define CAPS_PORT_ENDS(p) \
    begin \
      if (`TB_MERGE(p).release_valid) caps_end(p, caps_tag_owner[p][`TB_MERGE(p).release_tag], "release"); \
      if (`TB_MERGE(p).sweeping && `TB_MERGE(p).pop && !`TB_MERGE(p).up_flush) \
        caps_end(p, caps_record(`TB_MERGE(p).hv.requester_id, `TB_MERGE(p).hv.tag), "sweep CA"); \
      if (`TB_MERGE(p).stage_take) \
        caps_end(p, caps_record(`TB_MERGE(p).stage_desc[95:80], `TB_MERGE(p).stage_desc[103:96]), "CA from the stage"); \
    end

  // Allocations: the tracker gives the head of its stage a tag
  `define CAPS_ALLOCATION(p) \
    if (`TB_TRACKER(p).alloc_fire) \
      caps_allocated(p, `TB_TRACKER(p).stage_head.desc, `TB_TRACKER(p).alloc_tag, `TB_STAGE_MARK(p));

  // The core's copy of the table, from the cycle in which it took each value
  class caps_table;
    longint    from;
    bit [7:0]  valid;
    bit [15:0] id[8];
    int        cap[CAPS_SLOTS];
    bit        on[CAPS_SLOTS];
    bit        hold_enable;

    function bit same(caps_table other);
      if (other == null || valid != other.valid || hold_enable != other.hold_enable) return 0;
      foreach (id[e]) if (id[e] != other.id[e]) return 0;
      foreach (cap[s]) if (cap[s] != other.cap[s] || on[s] != other.on[s]) return 0;
      return 1;
    endfunction

    function int match(bit [15:0] requester_id);
      for (int e = 0; e < 8; e++) if (valid[e] && id[e] == requester_id) return e;
      return CAPS_UNLISTED;
    endfunction

    function string text(int s);
      if (s == CAPS_UNLISTED) return $sformatf("unlisted cap %0d on %0d", cap[s], on[s]);
      return $sformatf("entry %0d valid %0d id 0x%04h cap %0d on %0d", s, valid[s], id[s], cap[s], on[s]);
    endfunction
  endclass

  bit            caps_on;
  string         caps_fault;
  longint        caps_cycle;
  caps_table     caps_tables[$];
  request_list   caps_live;
  request_list   caps_recent;
  request_record caps_tag_owner[3][256];
  longint        caps_last_event[CAPS_SLOTS];
  longint        caps_last_purge = -1000;
  time           caps_flush_at = -1ns;
  int            caps_expected_slot[8];
  int            caps_pending_end_slot[3];
  int            caps_parks;
  longint        caps_park_cycles[3];
  int            caps_consecutive_parks;
  int            caps_parks_by_slot[CAPS_SLOTS];
  int            caps_handoffs;
  int            caps_marked_handoffs;
  int            caps_bound_checks;
  int            caps_alloc_checks;
  int            caps_alloc_bounded;
  int            caps_count_checks;
  int            caps_end_checks;
  int            caps_errors;
  int            caps_max_parked;
  int            caps_max_count[CAPS_SLOTS];
  int            caps_copy_at_handoff;
  int            caps_copy_at_alloc;
  int            caps_mask_checks;
  int            caps_mask_skipped;
  bit            caps_hold_ever;
  bit            caps_keep_ended;
  request_record cap_ended[$];

  function automatic void caps_fail(string reason);
    caps_errors++;
    if (caps_errors <= 20) case_fail(reason);
  endfunction

  // Largest cap that a slot had over a span of cycles, or -1 when cap on was clear in any of them
  function automatic int caps_max_cap(int s, longint first, longint last);
    int best = -1;
    for (int k = caps_tables.size() - 1; k >= 0; k--) begin
      caps_table t = caps_tables[k];
      longint last_held = (k == caps_tables.size() - 1) ? caps_cycle : caps_tables[k + 1].from - 1;
      if (last_held < first) break;
      if (t.from > last) continue;
      if (!t.on[s]) return -1;
      if (t.cap[s] > best) best = t.cap[s];
    end
    return best;
  endfunction

  function automatic caps_table caps_table_at(longint cycle);
    for (int k = caps_tables.size() - 1; k >= 0; k--) if (caps_tables[k].from <= cycle) return caps_tables[k];
    return caps_tables.size() != 0 ? caps_tables[0] : null;
  endfunction

  // Reads of a slot counted at a cycle: handed off by then, less those whose end had reached the
  // count, two cycles after the port saw it
  function automatic int caps_count_at(int s, longint cycle, bit tagged_only = 0, longint tag_cycle = 0);
    int n = 0;
    for (int k = 0; k < caps_live.size(); k++) begin
      request_record r = caps_live.at(k);
      if (r.slot != s || r.handoff_cycle > cycle) continue;
      if (tagged_only && (r.alloc_cycle < 0 || r.alloc_cycle > tag_cycle)) continue;
      n++;
    end
    for (int k = 0; k < caps_recent.size(); k++) begin
      request_record r = caps_recent.at(k);
      if (r.slot != s || r.handoff_cycle > cycle) continue;
      if (tagged_only) continue;
      if (r.end_cycle + 2 > cycle) n++;
    end
    return n;
  endfunction

  function automatic request_record caps_record(bit [15:0] requester_id, bit [7:0] tag);
    int key = bridge_model::key_of(requester_id, tag);
    if (model.open_requests.exists(key)) return model.open_requests[key];
    return null;
  endfunction

  // A read the model no longer holds is acceptable only around an upstream flush
  function automatic bit caps_near_flush();
    return caps_flush_at >= 0 && $time - caps_flush_at < 20us;
  endfunction

  function automatic void caps_end(int p, request_record r, string how);
    if (r == null) begin
      if (!caps_near_flush()) caps_fail($sformatf("port %0d: %s of a read the testbench does not hold", p, how));
      return;
    end
    if (r.end_cycle >= 0) begin
      if (caps_cycle - r.end_cycle > 4 || caps_last_purge != r.end_cycle)
        caps_fail($sformatf("port %0d: %s of %s, which ended at cycle %0d already", p, how, r.describe(), r.end_cycle));
      return;
    end
    if (r.handoff_index < 0) begin
      caps_fail($sformatf("port %0d: %s of %s, which was never handed off", p, how, r.describe()));
      return;
    end
    r.end_cycle = caps_cycle;
    r.ended_at = $time;
    if (caps_keep_ended) cap_ended.push_back(r);
    caps_live.remove(r);
    caps_recent.push(r);
    if (r.slot >= 0) caps_last_event[r.slot] = caps_cycle;
    if (caps_pending_end_slot[p] >= 0) caps_fail($sformatf("port %0d: two reads ended in one cycle", p));
    caps_pending_end_slot[p] = r.slot;
  endfunction

  function automatic void caps_purge(string why);
    while (caps_live.size() != 0) begin
      request_record r = caps_live.pop();
      r.end_cycle = caps_cycle;
    end
    caps_recent.items.delete();
    caps_last_purge = caps_cycle;
  endfunction

  // Posted writes taken by the downstream link layers, for the order check at each hand-off
  bit [31:0] caps_posted_first[3][2];
  bit        caps_posted_second[3];

`ifndef TB_NETLIST
  always @(posedge dut.core_clk) begin
    caps_cycle++;

    // Table of the core's copy
`ifdef TB_CAPS_RTL
    begin
      automatic caps_table t = new();
      t.from = caps_cycle;
      t.valid = dut.cfg_caps.valid;
      for (int e = 0; e < 8; e++) t.id[e] = dut.cfg_caps.id[e];
      for (int s = 0; s < CAPS_SLOTS; s++) begin
        t.cap[s] = int'(dut.cfg_caps.cap[s]);
        t.on[s] = dut.cfg_caps.cap_on[s];
      end
      t.hold_enable = dut.cfg_caps.hold_enable;
      if (caps_tables.size() == 0 || !t.same(caps_tables[caps_tables.size() - 1])) begin
        caps_tables.push_back(t);
        if (caps_tables.size() > 4096) void'(caps_tables.pop_front());
      end
    end
`endif
    if (caps_on) caps_cycle_checks();
  end

  // A posted write leaves its port's queue towards the link, or is dropped for a port that is down
  for (genvar p = 0; p < 3; p++) begin : g_caps_posted
    always @(posedge dut.core_clk)
      if (dut.u_decode.g_port[p].u_port.posted_pop) begin
        automatic bridge_pkg::tlp_beat_t beat = dut.u_decode.g_port[p].u_port.posted_head;
        if (beat.sop) begin
          caps_posted_first[p][0] = beat.data[31:0];
          caps_posted_first[p][1] = beat.data[63:32];
          caps_posted_second[p] = 1;
        end
        else if (caps_posted_second[p]) begin
          automatic bit [63:0] address = {caps_posted_first[p][1], caps_posted_first[p][0][31:2], 2'b00};
          caps_posted_second[p] = 0;
          if (caps_on && caps_fault != "posted") model.posted_sent(p, address, 4 * int'(beat.data[10:0]));
          if (param_int("CAPS_DEBUG", 0) != 0) $display("[%0t] caps: posted write to port %0d addr 0x%0h len %0d left its queue", $time, p, address, 4 * int'(beat.data[10:0]));
        end
      end
  end
`endif

  // Every event of a core cycle, in order: the ports' ends, the pick, the allocations
  function automatic void caps_cycle_checks();
`ifndef TB_NETLIST
    bit purge = !`TB_CORE_RESET_NET || dut.u_decode.purge;
    if (purge) begin
      if (caps_live.size() != 0) caps_purge("purge");
      caps_last_purge = caps_cycle;
    end
    while (caps_recent.size() != 0 && caps_recent.at(0).end_cycle < caps_cycle - 8) void'(caps_recent.pop());

    // Ends the ports reported in the last cycle, against the reads that ended there
`ifdef TB_CAPS_RTL
    for (int p = 0; p < 3; p++) begin
      bit want = caps_pending_end_slot[p] >= 0;
      if (!`TB_CORE_RESET_NET) break;
      if (dut.end_valid[p] !== want && !purge && caps_cycle - caps_last_purge > 4)
        caps_fail($sformatf("port %0d reported %0s end of a read, the testbench saw %0s", p,
                            dut.end_valid[p] ? "an" : "no", want ? "one" : "none"));
      else if (want && (caps_pending_end_slot[p] + (caps_fault == "end_slot" ? 1 : 0)) != int'(dut.end_slot[p]) && !purge)
        caps_fail($sformatf("port %0d reported the end of a read of slot %0d, which was handed off with slot %0d", p,
                            dut.end_slot[p], caps_pending_end_slot[p]));
      if (want) caps_end_checks++;
      caps_pending_end_slot[p] = -1;
    end
`endif

    for (int p = 0; p < 3; p++) caps_port_ends(p);
    if (!purge) caps_pick();
    for (int p = 0; p < 3; p++) caps_allocation(p);
`ifdef TB_CAPS_RTL
    caps_compare_counts(purge);
    caps_follow_mask();
`endif
`endif
  endfunction

`ifndef TB_NETLIST
  // Ends: the last completion releases its tag, the sweep loads a CA, the stage answers a read
  function automatic void caps_port_ends(int p);
    case (p)
      0: `CAPS_PORT_ENDS(0)
      1: `CAPS_PORT_ENDS(1)
      default: `CAPS_PORT_ENDS(2)
    endcase
  endfunction

  // Allocations: the tracker gives the head of its stage a tag
  function automatic void caps_allocation(int p);
    case (p)
      0: `CAPS_ALLOCATION(0)
      1: `CAPS_ALLOCATION(1)
      default: `CAPS_ALLOCATION(2)
    endcase
  endfunction

  function automatic void caps_allocated(int p, bit [127:0] desc, bit [7:0] local_tag, bit stage_mark);
    request_record r = caps_record(desc[95:80], desc[103:96]);
    if (r == null) begin
      if (!caps_near_flush()) caps_fail($sformatf("port %0d allocated tag 0x%02h to a read the testbench does not hold", p, local_tag));
      return;
    end
    if (r.handoff_index < 0) caps_fail($sformatf("port %0d allocated a tag to %s, which was never handed off", p, r.describe()));
    if (stage_mark || r.marked || caps_fault == "mark") caps_fail($sformatf("port %0d: marked read %s took tag 0x%02h", p, r.describe(), local_tag));
    r.alloc_cycle = caps_cycle;
    caps_tag_owner[p][local_tag] = r;
    if (r.slot < 0 || r.handoff_index < 0) return;

    // Reads of the entry that hold a tag, the new one included, within the largest cap since
    // two cycles before the pool decided on this read, a cycle before it reached the load register
    begin
      int holders = caps_count_at(r.slot, caps_cycle, 1, caps_cycle);
      int bound = caps_max_cap(r.slot, r.handoff_cycle - 3, caps_cycle);
      caps_alloc_checks++;
      if (caps_table_at(caps_cycle) != null && caps_table_at(caps_cycle).from == caps_cycle) caps_copy_at_alloc++;
      if (bound >= 0) begin
        caps_alloc_bounded++;
        if (caps_fault == "alloc_bound") bound--;
        if (holders > bound)
          caps_fail($sformatf("port %0d: %0d reads of slot %0d hold tags after %s took one, above the cap %0d",
                              p, holders, r.slot, r.describe(), bound));
      end
    end
  endfunction

  // The pool's decisions of this cycle. A head is handed off in the cycle of its pick and a
  // parked read two cycles after its port's pick, once chosen as the oldest with room, and either
  // reaches the load register, where the counts take it, one cycle later.
  function automatic request_record caps_pool_record(int index);
    bit [127:0] d = `TB_POOL.mem[index];
    return caps_record(d[95:80], d[103:96]);
  endfunction

  function automatic void caps_parked_list(int except, output request_record parked_now[$]);
    parked_now.delete();
`ifdef TB_CAPS_RTL
    for (int i = 0; i < 8; i++)
      if (`TB_POOL.used[i] && `TB_POOL.parked[i] && i != except) begin
        request_record e = caps_pool_record(i);
        if (e != null) parked_now.push_back(e);
      end
`endif
  endfunction

  function automatic void caps_pick();
`ifdef TB_CAPS_RTL
    if (`TB_POOL.head_take) caps_passing(int'(`TB_POOL.pick), int'(`TB_POOL.order_head[`TB_POOL.pick]), 0);
    if (`TB_POOL.chosen_take) caps_passing(int'(`TB_POOL.choose_port), int'(`TB_POOL.chosen_index), 1);
    if (`TB_POOL.pick_valid && `TB_POOL.pick_parks) caps_park(int'(`TB_POOL.pick), int'(`TB_POOL.order_head[`TB_POOL.pick]));
    if (`TB_POOL.take)
      caps_handoff(int'(`TB_POOL.load_port), int'(`TB_POOL.load_index), int'(`TB_POOL.load_slot), `TB_POOL.load_mark);
`else
    if (`TB_POOL.pick_valid) caps_handoff(int'(`TB_POOL.pick), int'(`TB_POOL.order_head[`TB_POOL.pick]), -1, 0);
`endif
  endfunction

  // A parked read of the port whose count has room goes before any later read of the port
  function automatic void caps_passing(int p, int index, bit parked_path);
`ifdef TB_CAPS_RTL
    request_record r = caps_pool_record(index);
    if (r == null) return;
    for (int i = 0; i < 8; i++)
      if (`TB_POOL.used[i] && `TB_POOL.parked[i] && i != index && int'(`TB_POOL.owner[i]) == p) begin
        request_record e = caps_pool_record(i);
        bit ready = `TB_CAPS_ROOM(caps_expected_slot[i]) || `TB_POOL.down_q[p] || caps_fault == "parked_room";
        if (e != null && ready && (!parked_path || e.wired_before(r)))
          caps_fail($sformatf("%s chosen for port %0d ahead of the parked read %s, whose count has room", r.describe(),
                              p, e.describe()));
      end
`endif
  endfunction

  function automatic void caps_park(int p, int index);
    request_record r = caps_pool_record(index);
    request_record parked_now[$];
    if (r == null) begin
      if (!caps_near_flush()) caps_fail($sformatf("pool parked a read for port %0d that the testbench does not hold", p));
      return;
    end
`ifdef TB_CAPS_RTL
    if (`TB_POOL.down_q[p]) caps_fail($sformatf("read %s parked for port %0d, which decode sees down", r.describe(), p));
`endif
    if (r.parked) caps_fail($sformatf("%s parked a second time", r.describe()));
    if (r.slot < 0) r.slot = caps_expected_slot[index];
    r.parked = 1;
    r.parks++;
    caps_parks++;
    if (r.slot >= 0) caps_parks_by_slot[r.slot]++;
    caps_park_cycles = '{caps_park_cycles[1], caps_park_cycles[2], caps_cycle};
    if (caps_park_cycles[0] == caps_cycle - 2 && caps_park_cycles[1] == caps_cycle - 1) caps_consecutive_parks++;
    model.parked(p, r);
    caps_parked_list(-1, parked_now);
    if (parked_now.size() + 1 > caps_max_parked) caps_max_parked = parked_now.size() + 1;
  endfunction

  // The read in the load register, decided on in the cycle before
  function automatic void caps_handoff(int p, int index, int slot, bit mark);
    request_record r = caps_pool_record(index);
    request_record parked_now[$];
    if (r == null) begin
      if (!caps_near_flush())
        caps_fail($sformatf("pool handed a read to port %0d that the testbench does not hold (entry %0d)", p, index));
      return;
    end
    if (slot >= 0) begin
      if (r.slot < 0) r.slot = slot;
      else if (r.slot != slot)
        caps_fail($sformatf("%s carries slot %0d at the hand-off, matched to %0d", r.describe(), slot, r.slot));
    end
    r.marked = mark;
    caps_parked_list(index, parked_now);
    model.handoff(p, r, parked_now, caps_cycle);
    r.handed_at = $time;
    caps_handoffs++;
    caps_live.push(r);
    if (r.slot < 0) return;
    caps_last_event[r.slot] = caps_cycle;
    if (r.marked) begin
      caps_marked_handoffs++;
      return;
    end

    // The count after the hand-off within the cap that the core's copy held two cycles before
    // the pool decided on it
    begin
      caps_table older = caps_table_at(caps_cycle - 3);
      int count = caps_count_at(r.slot, caps_cycle + 1);
      if (count > caps_max_count[r.slot]) caps_max_count[r.slot] = count;
      if (caps_table_at(caps_cycle - 1) != null && caps_table_at(caps_cycle - 1).from >= caps_cycle - 2) caps_copy_at_handoff++;
      if (older != null && older.on[r.slot]) begin
        int cap = older.cap[r.slot] - (caps_fault == "handoff_bound" ? 1 : 0);
        caps_bound_checks++;
        if (count > cap)
          caps_fail($sformatf("slot %0d counts %0d after %s was handed to port %0d, above the cap %0d of two cycles before",
                              r.slot, count, r.describe(), p, cap));
      end
    end
  endfunction

  // Live counts against the testbench's own, whenever a slot has been quiet for eight cycles
  function automatic void caps_compare_counts(bit purge);
`ifdef TB_CAPS_RTL
    if (purge || caps_cycle - caps_last_purge < 8 || !`TB_CORE_RESET_NET) return;
    for (int s = 0; s < CAPS_SLOTS; s++) begin
      int want;
      if (caps_cycle - caps_last_event[s] < 8) continue;
      want = caps_count_at(s, caps_cycle) + (caps_fault == "count" && s == 0 ? 1 : 0);
      caps_count_checks++;
      if (int'(dut.cap_count[s]) != want)
        caps_fail($sformatf("slot %0d live count %0d, the testbench counts %0d reads outstanding", s,
                            dut.cap_count[s], want));
    end
`endif
  endfunction

  // Hold mask: each change that the bridge sends must reach the host within L_hold, outside a
  // recovery and a sweep
  bit [8:0]  caps_mask_sent;
  time       caps_mask_changed_at;
  bit        caps_mask_pending;
  int        caps_recoveries;

  function automatic int caps_recovery_events();
    return host_link.naks_received + host_link.naks_sent + host_link.replays + host_link.retrains;
  endfunction

  function automatic void caps_follow_mask();
`ifdef TB_CAPS_RTL
    bit [8:0] sent = dut.cfg_caps.hold_enable ? 9'(dut.hold_mask) : 9'd0;
    // The mask waits while a port sweeps or an error output holds a completion
    bit sweeping = |dut.sweep_active || dut.hold_wait;
    if (sent != caps_mask_sent) begin
      caps_mask_sent = sent;
      caps_mask_changed_at = $time;
      caps_mask_pending = 1;
      caps_recoveries = caps_recovery_events();
    end
    if (caps_mask_pending && (sweeping || bridge_hunting(0) || host_link.hunting() ||
                              caps_recovery_events() != caps_recoveries || !host_link.link_up)) begin
      caps_mask_pending = 0;
      caps_mask_skipped++;
    end
    // A change undone before the next frame boundary sends nothing, and the host already holds it
    if (caps_mask_pending && host_link.rx_hold_mask == caps_mask_sent) begin
      caps_mask_pending = 0;
      caps_mask_checks++;
    end
    if (caps_mask_pending && $time - caps_mask_changed_at > L_HOLD - (caps_fault == "mask" ? 1500ns : 0ns)) begin
      caps_mask_pending = 0;
      caps_fail($sformatf("hold mask 0x%03h sent from %0t not at the host after %0t (host holds 0x%03h)",
                          caps_mask_sent, caps_mask_changed_at, L_HOLD, host_link.rx_hold_mask));
    end
`endif
  endfunction
`endif

  // Matched slot of each read written into the pool, by the table of the cycle before
`ifndef TB_NETLIST
`ifdef TB_CAPS_RTL
  always @(posedge dut.core_clk)
    if (caps_on && `TB_POOL.store) begin
      automatic caps_table older = caps_table_at(caps_cycle - 1);
      automatic bit [127:0] d = `TB_POOL.write_entry;
      automatic int want = older == null ? CAPS_UNLISTED : older.match(d[95:80]);
      if (caps_fault == "slot") want = (want + 1) % CAPS_SLOTS;
      if (int'(`TB_POOL.write_slot) != want)
        caps_fail($sformatf("read of requester 0x%04h tag 0x%02h matched slot %0d, the table of the cycle before gives %0d (%s)",
                            d[95:80], d[103:96], `TB_POOL.write_slot, want, older == null ? "reset" : older.text(want)));
      caps_expected_slot[`TB_POOL.free_index] = want;
    end
`endif
`endif

  // Start the probes with the first case step
  function automatic void caps_start();
    caps_fault = param_string("CHECK_FAULT", "");
    for (int s = 0; s < CAPS_SLOTS; s++) caps_last_event[s] = 0;
    for (int p = 0; p < 3; p++) caps_pending_end_slot[p] = -1;
    if (caps_live == null) begin
      caps_live = new();
      caps_recent = new();
    end
`ifndef TB_NETLIST
    caps_on = 1;
    model.track_handoff = 1;
`endif
  endfunction

  function automatic bit caps_built();
`ifdef TB_CAPS_RTL
    return 1;
`else
    return 0;
`endif
  endfunction

  // Cases that need the requester caps fail at once without them
  function automatic bit caps_require();
`ifdef TB_NETLIST
    case_fail("the requester caps probes are not reachable in the netlist");
    return 0;
`else
    if (!caps_built()) begin
      case_fail("the requester caps probes are not built: the design has no requester table");
      return 0;
    end
    return 1;
`endif
  endfunction

  // Register access to the table, mirrored into the host's copy as software would keep it
  function automatic bit [31:0] caps_entry_value(bit valid, bit [15:0] id, int cap, bit on);
    return {valid, on, 6'd0, 8'(cap), id};
  endfunction

  task automatic caps_write_entry(int e, bit valid, bit [15:0] id, int cap, bit on, bit over_spi = 0);
    bit [31:0] value = caps_entry_value(valid, id, cap, on);
    if (over_spi) check_spi_write(REG_REQ_CAP + REG_REQ_STRIDE * e, value);
    else host.register_write(REG_REQ_CAP + REG_REQ_STRIDE * e, value);
    host.table_valid[e] = valid;
    host.table_id[e] = id;
  endtask

  task automatic caps_write_unlisted(int cap, bit on);
    host.register_write(REG_UNLISTED_CAP, {1'b0, on, 6'd0, 8'(cap), 16'd0});
  endtask

  task automatic caps_hold_control(bit enable);
    host.register_write(REG_HOLD_CONTROL, 32'(enable));
  endtask

  // Wait until the core's copy holds what the registers hold
  task automatic caps_wait_published(time limit = 10us);
`ifdef TB_CAPS_RTL
    time stop = $time + limit;
    bit same = 0;
    while (!same && $time < stop) begin
      caps_table t;
      #100ns;
      t = caps_tables[caps_tables.size() - 1];
      same = t.hold_enable == model.registers[REG_HOLD_CONTROL][0];
      for (int e = 0; e < 8; e++) begin
        bit [31:0] v = model.registers.exists(REG_REQ_CAP + REG_REQ_STRIDE * e) ?
                       model.registers[REG_REQ_CAP + REG_REQ_STRIDE * e] : 32'h0;
        if (t.valid[e] != v[31] || t.on[e] != v[30] || t.cap[e] != int'(v[23:16]) || t.id[e] != v[15:0]) same = 0;
      end
      begin
        bit [31:0] v = model.registers.exists(REG_UNLISTED_CAP) ? model.registers[REG_UNLISTED_CAP] : 32'h0;
        if (t.on[CAPS_UNLISTED] != v[30] || t.cap[CAPS_UNLISTED] != int'(v[23:16])) same = 0;
      end
    end
    if (!same) case_fail($sformatf("the core's copy of the requester table did not take the registers within %0t", limit));
`endif
  endtask

  // Nothing waits at the host, and every request that went onto the wire has been answered. The
  // model does not count as owed the reads that the host still held at an upstream flush, but
  // they go out after it and are counted like any other. A request packed before the last upstream
  // flush is never answered, because the bridge abandons every request it holds at a flush.
  function automatic bit caps_bridge_idle();
    if (host_link.queued() != 0) return 0;
    if (caps_on && caps_live.size() != 0) return 0;
    foreach (model.open_requests[k])
      if (model.open_requests[k].host_item != null &&
          model.open_requests[k].host_item.wire_order > host_link.packed_at_flush) return 0;
    return 1;
  endfunction

  // Every live count register against the testbench's count, on a quiet bridge
  task automatic caps_expect_counts(string when, bit expect_zero = 0);
    int offsets[$];
    bit [31:0] values[$];
`ifndef TB_NETLIST
    if (expect_zero && caps_on) begin
      time stop = $time + 1ms;
      while (!caps_bridge_idle() && $time < stop) #200ns;
      if (host_link.queued() != 0)
        case_fail($sformatf("%s: %0d requests still wait at the host after 1 ms, host mask 0x%03h, bridge mask 0x%03h",
                            when, host_link.queued(), host_link.rx_hold_mask, caps_mask_sent));
      else if (caps_live.size() != 0)
        case_fail($sformatf("%s: %0d reads handed off have not ended, the first %s", when, caps_live.size(),
                            caps_live.at(0).describe()));
      #1us;
    end
`endif
    for (int e = 0; e < 8; e++) offsets.push_back(REG_REQ_COUNT + REG_REQ_STRIDE * e);
    offsets.push_back(REG_UNLISTED_COUNT);
    check_read_many(offsets, values);
    foreach (values[s]) begin
      int want = 0;
      if (!expect_zero) want = caps_count_at(s, caps_cycle);
      if (caps_fault == "count" && s == 0) want++;
      if (values[s][31:8] != 0 || int'(values[s][7:0]) != want)
        case_fail($sformatf("%s: count register of slot %0d reads 0x%08h, the testbench counts %0d", when, s,
                            values[s], caps_count_at(s, caps_cycle)));
    end
  endtask

  // Whatever a case did, the bridge ends idle with every count at zero, no far end saw mask
  // bits it should not, and every read the testbench counted has ended
  task automatic caps_final_checks();
    bit ok;
    if (case_errors != 0 || model.errors != 0) return;
    for (int p = 0; p < 3; p++)
      if (port_link[p].rx_mask_headers != 0 || port_link[p].rx_bit21_headers != 0)
        case_fail($sformatf("port %0d endpoint took %0d control headers with hold bits and %0d with bit 21 set", p,
                            port_link[p].rx_mask_headers, port_link[p].rx_bit21_headers));
    if (host_link.rx_bit21_headers != 0)
      case_fail($sformatf("host took %0d control headers with bit 21 set", host_link.rx_bit21_headers));
    if (!caps_hold_ever && host_link.rx_mask_headers != 0)
      case_fail($sformatf("host took %0d control headers with hold bits while HOLD_CONTROL bit 0 was never set",
                          host_link.rx_mask_headers));
    if (!host_link.link_up) begin
      $display("tb: count registers not read at the end, the host link is down");
      return;
    end
    host.wait_idle(50us, ok);
    if (!ok) return;
    #1us;
    caps_expect_counts("idle at the end", 1);
`ifndef TB_NETLIST
    if (caps_on && caps_live.size() != 0)
      case_fail($sformatf("%0d reads handed off have not ended, the first %s", caps_live.size(), caps_live.at(0).describe()));
`endif
    $display("tb: caps checks: %0d hand-offs (%0d marked), %0d parks (most parked at once %0d), %0d bound checks at hand-off, %0d allocations (%0d under a cap), %0d ends reported, %0d count comparisons, %0d mask changes followed and %0d skipped, table changes in %0d hand-off and %0d allocation cycles",
             caps_handoffs, caps_marked_handoffs, caps_parks, caps_max_parked, caps_bound_checks, caps_alloc_checks,
             caps_alloc_bounded, caps_end_checks, caps_count_checks, caps_mask_checks, caps_mask_skipped,
             caps_copy_at_handoff, caps_copy_at_alloc);
  endtask

