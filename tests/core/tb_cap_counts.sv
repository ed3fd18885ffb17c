`timescale 1ps/1ps
// Requester counts: every way a read ends, the room and hold flags, the match and the exact cap
module tb_cap_counts;
  import bridge_pkg::*;
  import tb_core_pkg::*;

  localparam int ENTRIES = 8;
  localparam int SLOTS = ENTRIES + 1;
  localparam int UNLISTED = ENTRIES;

  logic clk = 1'b0, rst_n = 1'b0;
  always #5556 clk = !clk;

  logic                           purge;
  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0][15:0]       entry_id;
  logic [ENTRIES:0][7:0]          cap;
  logic [ENTRIES:0]               cap_on;
  logic [15:0]                    match_id;
  logic [3:0]                     match_slot;
  logic                           take;
  logic [3:0]                     take_slot;
  logic [NUM_PORTS-1:0]           end_valid;
  logic [NUM_PORTS-1:0][3:0]      end_slot;
  logic [ENTRIES:0]               parked;
  logic [ENTRIES:0]               room, hold;
  logic [ENTRIES:0][7:0]          count;

  cap_counts #(.ENTRIES(ENTRIES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .purge       (purge),
    .entry_valid (entry_valid),
    .entry_id    (entry_id),
    .cap         (cap),
    .cap_on      (cap_on),
    .match_id    (match_id),
    .match_slot  (match_slot),
    .take        (take),
    .take_slot   (take_slot),
    .end_valid   (end_valid),
    .end_slot    (end_slot),
    .parked      (parked),
    .room        (room),
    .hold        (hold),
    .count       (count)
  );

  // Planted faults in the expectations, each of which must fail the test
  string fault = "";

  // Core's copy of the table, one value per cycle, newest last
  typedef struct {
    bit [ENTRIES-1:0]       valid;
    bit [ENTRIES-1:0][15:0] id;
    bit [SLOTS-1:0][7:0]    cap;
    bit [SLOTS-1:0]         on;
  } table_t;

  table_t copy_now;
  table_t copy_history[$];

  // Reads of the environment: matched in the pool, handed off to a port, ended by that port
  typedef struct {
    int slot;
    int port;
    bit marked;
    int handed_cycle;
  } read_t;

  read_t waiting[$];
  read_t parked_reads[$];
  // One queue for all ports, since arrays of queues lose elements in Verilator 5.046
  read_t outstanding[$];

  // What the specification lets the counts be: handed off before this cycle, less the ends
  // that the ports reported two or more cycles ago, all cleared by a purge or a reset
  int handed[SLOTS];
  int ended_late[SLOTS];
  int ended_recent[SLOTS];
  int ended_now[SLOTS];
  int handed_now[SLOTS];
  int handed_last[SLOTS];

  // The count register may take a hand-off one cycle after the room flags do. Which of the two
  // it does is fixed by the first cycle that tells them apart, and held from then on.
  int count_lag = -1;
  int cycle;

  // Cap bound checked on the count of the cycle after each unmarked hand-off
  typedef struct {
    int slot;
    int limit;
    int at;
  } bound_t;
  bound_t bounds[$];

  // Per-cycle stimulus knobs
  int end_percent = 40;
  int arrive_percent = 60;
  int mark_percent = 5;
  bit free_running;
  int handoffs, parks, ends_total, three_end_cycles, bound_checks, hold_seen, room_low_seen;

  function automatic table_t copy_at(int back);
    int k = copy_history.size() - 1 - back;
    if (k < 0) k = 0;
    return copy_history[k];
  endfunction

  function automatic int expected_match(table_t t, bit [15:0] id);
    for (int e = 0; e < ENTRIES; e++) if (t.valid[e] && t.id[e] == id) return e;
    return UNLISTED;
  endfunction

  function automatic int live(int s);
    return handed[s] - ended_late[s];
  endfunction

  function automatic int shown(int s);
    return live(s) - (count_lag == 1 ? handed_last[s] : 0);
  endfunction

  function automatic bit parked_slot(int s);
    foreach (parked_reads[k]) if (parked_reads[k].slot == s) return 1;
    return 0;
  endfunction

  function automatic void apply_copy();
    entry_valid = copy_now.valid;
    entry_id    = copy_now.id;
    cap         = copy_now.cap;
    cap_on      = copy_now.on;
  endfunction

  function automatic void clear_counted();
    outstanding.delete();
    for (int s = 0; s < SLOTS; s++) begin
      handed[s] = 0;
      ended_late[s] = 0;
      ended_recent[s] = 0;
    end
    bounds.delete();
  endfunction

  function automatic void clear_reads();
    waiting.delete();
    parked_reads.delete();
    clear_counted();
  endfunction

  // Registered outputs of this cycle against the specification. The history's newest value is
  // the copy of the last cycle, which decode's register now holds.
  int prior_count[SLOTS];
  bit [SLOTS-1:0] prior_full;
  bit [SLOTS-1:0] prior_parked;

  function automatic void check_outputs();
    table_t older = copy_at(1);
    if (failed > 20) return;
    for (int s = 0; s < SLOTS; s++) begin
      int want_count;
      bit want_room, want_hold;
      if (count_lag < 0 && handed_last[s] != 0 && int'(count[s]) == live(s) - handed_last[s]) count_lag = 1;
      else if (count_lag < 0 && handed_last[s] != 0) count_lag = 0;
      want_count = shown(s);
      if (fault == "count") want_count++;
      if (int'(count[s]) != want_count) begin
        check(0, $sformatf("cycle %0d: count %0d is %0d, expected %0d (handed %0d, ended %0d)", cycle, s,
                           count[s], want_count, handed[s], ended_late[s]));
        return;
      end
      // Room while the count after the last cycle's hand-off is below the cap that the core's
      // copy held two cycles before that hand-off
      want_room = !older.on[s] || live(s) < int'(older.cap[s]);
      if (room[s] !== want_room) begin
        check(0, $sformatf("cycle %0d: room %0d is %0d, expected %0d (count %0d, cap %0d on %0d)", cycle, s,
                           room[s], want_room, want_count, older.cap[s], older.on[s]));
        return;
      end
      // Hold from the last cycle's count, as its room flag saw it, and parked reads, registered
      // once more
      want_hold = (s == UNLISTED || older.valid[s % ENTRIES]) && older.on[s] && (prior_full[s] || prior_parked[s]);
      if (fault == "hold" && s == 0) want_hold = !want_hold;
      if (hold[s] !== want_hold) begin
        check(0, $sformatf("cycle %0d: hold %0d is %0d, expected %0d (at its cap %0d, cap on %0d, valid %0d, parked %0d)",
                           cycle, s, hold[s], want_hold, prior_full[s], older.on[s], older.valid[s % ENTRIES],
                           prior_parked[s]));
        return;
      end
      if (hold[s]) hold_seen++;
      prior_full[s] = older.on[s] && live(s) >= int'(older.cap[s]);
      if (!room[s]) room_low_seen++;
    end
    passed++;

    // Reads counted after each unmarked hand-off of the last cycle
    foreach (bounds[k]) if (bounds[k].at == cycle) begin
      int limit = bounds[k].limit - (fault == "bound" ? 1 : 0);
      bound_checks++;
      if (live(bounds[k].slot) > limit)
        check(0, $sformatf("cycle %0d: slot %0d counts %0d after a hand-off, above the cap %0d of two cycles before it",
                           cycle - 1, bounds[k].slot, live(bounds[k].slot), limit));
    end
    bounds = bounds.find(b) with (b.at > cycle);
  endfunction

  // One pick per cycle: the oldest parked read whose count has room, else the next read, which is
  // handed off with room or a mark and parked without
  function automatic void pick(output bit handed_off, output read_t r);
    handed_off = 0;
    foreach (parked_reads[k])
      if (room[parked_reads[k].slot]) begin
        r = parked_reads[k];
        parked_reads.delete(k);
        handed_off = 1;
        return;
      end
    if (waiting.size() == 0) return;
    r = waiting.pop_front();
    if (r.marked || room[r.slot]) begin
      handed_off = 1;
      return;
    end
    parked_reads.push_back(r);
    parks++;
  endfunction

  // Inputs set after a step, purge and table writes, belong to the cycle that step drove, so the
  // expectations follow each cycle at the start of the next
  function automatic void account_cycle();
    for (int s = 0; s < SLOTS; s++) handed_last[s] = purge ? 0 : handed_now[s];
    if (purge) clear_counted();
    else
      for (int s = 0; s < SLOTS; s++) begin
        handed[s] += handed_now[s];
        ended_late[s] += ended_recent[s];
        ended_recent[s] = ended_now[s];
      end
    for (int s = 0; s < SLOTS; s++) begin
      handed_now[s] = 0;
      ended_now[s] = 0;
    end
  endfunction

  // Drive one cycle
  task automatic step(input bit [NUM_PORTS-1:0] force_end = '0, input int force_end_slot = -1);
    read_t r;
    bit handed_off;
    @(negedge clk);
    cycle++;
    account_cycle();
    copy_history.push_back(copy_now);
    if (copy_history.size() > 4) void'(copy_history.pop_front());
    check_outputs();
    for (int s = 0; s < SLOTS; s++) prior_count[s] = int'(count[s]);

    // New read, matched against decode's register of the table
    match_id = copy_now.id[$urandom_range(ENTRIES - 1)];
    if ($urandom_range(3) == 0) match_id = 16'($urandom_range(16'hFFFF));
    #1;
    if (int'(match_slot) != expected_match(copy_at(0), match_id))
      check(0, $sformatf("cycle %0d: ID 0x%04h matched slot %0d, expected %0d", cycle, match_id, match_slot,
                         expected_match(copy_at(0), match_id)));
    if (free_running && $urandom_range(99) < arrive_percent && waiting.size() + parked_reads.size() < 8) begin
      read_t n;
      n.slot = int'(match_slot);
      n.port = $urandom_range(NUM_PORTS - 1);
      n.marked = $urandom_range(99) < mark_percent;
      waiting.push_back(n);
    end

    // Hand-off
    take = 1'b0;
    take_slot = '0;
    pick(handed_off, r);
    if (handed_off) begin
      table_t older = copy_at(1);
      take = 1'b1;
      take_slot = 4'(r.slot);
      r.handed_cycle = cycle;
      outstanding.push_back(r);
      handed_now[r.slot]++;
      handoffs++;
      if (!r.marked && older.on[r.slot]) begin
        bound_t b;
        b.slot = r.slot;
        b.limit = int'(older.cap[r.slot]);
        b.at = cycle + 1;
        bounds.push_back(b);
      end
    end
    parked = '0;
    foreach (parked_reads[k]) parked[parked_reads[k].slot] = 1'b1;
    prior_parked = parked;

    // Ends, at most one per port, for reads handed off at least four cycles ago
    end_valid = '0;
    end_slot = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      bit go = force_end[p] || (free_running && $urandom_range(99) < end_percent);
      if (!go) continue;
      foreach (outstanding[k])
        if (outstanding[k].port == p && outstanding[k].handed_cycle <= cycle - 4 &&
            (force_end_slot < 0 || outstanding[k].slot == force_end_slot)) begin
          end_valid[p] = 1'b1;
          end_slot[p] = 4'(outstanding[k].slot);
          ended_now[outstanding[k].slot]++;
          ends_total++;
          outstanding.delete(k);
          break;
        end
    end
    if (end_valid == '1) three_end_cycles++;

  endtask

  task automatic cycles(int n);
    repeat (n) step();
  endtask

  task automatic write_entry(int e, bit valid, bit [15:0] id, int cap_value, bit on);
    copy_now.valid[e] = valid;
    copy_now.id[e] = id;
    copy_now.cap[e] = 8'(cap_value);
    copy_now.on[e] = on;
    apply_copy();
  endtask

  task automatic write_unlisted(int cap_value, bit on);
    copy_now.cap[UNLISTED] = 8'(cap_value);
    copy_now.on[UNLISTED] = on;
    apply_copy();
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    take = 1'b0;
    end_valid = '0;
    parked = '0;
    copy_now = '{default: '0};
    apply_copy();
    clear_reads();
    for (int s = 0; s < SLOTS; s++) begin
      handed_now[s] = 0;
      handed_last[s] = 0;
      ended_now[s] = 0;
    end
    copy_history.delete();
    repeat (3) copy_history.push_back(copy_now);
    for (int s = 0; s < SLOTS; s++) begin
      prior_count[s] = 0;
      prior_parked[s] = 0;
    end
    bounds.delete();
    prior_full = '0;
    #20ns;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A read of a slot waiting in the pool, for the directed parts
  task automatic queue_read(int slot, int port, bit marked = 0);
    read_t n;
    n.slot = slot;
    n.port = port;
    n.marked = marked;
    waiting.push_back(n);
  endtask

  function automatic int outstanding_of(int slot);
    int n = 0;
    foreach (outstanding[k]) if (outstanding[k].slot == slot) n++;
    return n;
  endfunction

  initial begin
    void'($value$plusargs("FAULT=%s", fault));
    purge = 1'b0;
    take = 1'b0;
    take_slot = '0;
    end_valid = '0;
    end_slot = '0;
    parked = '0;
    match_id = '0;
    reset_all();
    cycles(4);

    // After reset every count is 0 with room, no hold, and every ID goes to the unlisted group
    check(count == '0 && room == '1 && hold == '0, "reset: counts 0, every room flag set, no hold");

    // Counts run while cap on is clear, one hand-off per cycle
    write_entry(0, 1, 16'h0300, 4, 0);
    cycles(2);
    for (int k = 0; k < 6; k++) queue_read(0, k % NUM_PORTS);
    cycles(8);
    check(count[0] == 8'd6 && room[0] && !hold[0], $sformatf("six reads counted with cap on clear (count %0d)", count[0]));

    // Three ends of one slot and a hand-off of it in the same cycle move the count by -2
    queue_read(0, 1);
    step(3'b111, 0);
    cycles(3);
    check(count[0] == 8'd4, $sformatf("three ends and one hand-off in one cycle leave 4 (count %0d)", count[0]));

    // Cap written below the count: no room two cycles after the copy takes it, hold rises, count only falls
    write_entry(0, 1, 16'h0300, 2, 1);
    step();
    check(room[0], "room still set in the cycle after the copy takes a lower cap");
    step();
    check(!room[0], "no room two cycles after the copy takes a cap below the count");
    step();
    check(hold[0], "hold rises once decode's register holds a cap below the count");
    queue_read(0, 0);
    queue_read(0, 1);
    cycles(4);
    check(count[0] == 8'd4 && parked_reads.size() == 2, $sformatf("reads park while over the cap (count %0d, parked %0d)",
                                                                   count[0], parked_reads.size()));
    repeat (2) step(3'b111, 0);
    cycles(6);
    check(count[0] == 8'd2 && parked_reads.size() == 0,
          $sformatf("parked reads leave as the count falls and the cap holds exactly (count %0d, parked %0d)",
                    count[0], parked_reads.size()));

    // Cap of 0: every read parks at once, a marked one still goes and counts above the cap
    write_entry(1, 1, 16'h0400, 0, 1);
    cycles(2);
    queue_read(1, 2);
    queue_read(1, 2, 1);
    cycles(4);
    check(count[1] == 8'd1 && parked_reads.size() == 1 && hold[1],
          $sformatf("cap 0 parks unmarked reads and holds, a marked read is counted (count %0d)", count[1]));
    write_entry(1, 1, 16'h0400, 1, 0);
    cycles(4);
    check(count[1] == 8'd2 && parked_reads.size() == 0 && !hold[1], "clearing cap on releases the parked read");

    // Two reads of one slot handed off in consecutive cycles are checked against the exact count
    write_entry(2, 1, 16'h0500, 2, 1);
    cycles(3);
    queue_read(2, 0);
    queue_read(2, 1);
    queue_read(2, 2);
    cycles(5);
    check(count[2] == 8'd2 && parked_reads.size() == 1,
          $sformatf("a cap of 2 takes two reads in consecutive cycles and parks the third (count %0d)", count[2]));

    // ID rewritten: the count stays with the entry and the new ID matches from the next cycle
    match_id = 16'h0600;
    #1;
    check(match_slot == 4'(UNLISTED), "an ID of no entry goes to the unlisted group");
    write_entry(2, 1, 16'h0600, 2, 1);
    step();
    match_id = 16'h0600;
    #1;
    check(match_slot == 4'd2, $sformatf("a rewritten ID matches in the cycle after the copy takes it (slot %0d)", match_slot));
    cycles(4);
    check(count[2] == 8'd2, "a rewritten ID keeps its entry's count");
    step(3'b111, 2);
    cycles(6);
    check(count[2] == 8'd1 && parked_reads.size() == 0, $sformatf("the parked read of the old ID leaves under the entry (count %0d)", count[2]));

    // Valid cleared: no new match, the hold bit drops, the count falls as reads end
    write_entry(2, 0, 16'h0600, 2, 1);
    cycles(3);
    check(!hold[2], "no hold once the entry is not valid");
    while (outstanding_of(2) > 0) step(3'b111, 2);
    cycles(3);
    check(count[2] == 8'd0, "count of an entry made invalid falls to 0 as its reads end");

    // Upstream flush: ends reported around it are dropped, every count 0 and stays 0
    for (int k = 0; k < 4; k++) queue_read(UNLISTED, k % NUM_PORTS);
    cycles(8);
    step(3'b111);
    purge = 1'b1;
    step(3'b111);
    step();
    check(count == '0, "counts 0 while decode purges");
    step(3'b101);
    purge = 1'b0;
    step();
    check(count == '0, "counts 0 after the purge");

    // Core reset with counts outstanding
    for (int k = 0; k < 5; k++) queue_read(UNLISTED, k % NUM_PORTS);
    cycles(8);
    reset_all();
    step();
    check(count == '0 && room == '1 && hold == '0, "core reset returns every count to 0");

    // Random traffic with table writes, purges and resets around it
    free_running = 1'b1;
    for (int round = 0; round < 200; round++) begin
      for (int e = 0; e < ENTRIES; e++)
        write_entry(e, $urandom_range(3) != 0, 16'h0100 * 16'($urandom_range(5)), $urandom_range(5),
                    $urandom_range(3) != 0);
      write_unlisted($urandom_range(4), $urandom_range(1));
      end_percent = $urandom_range(90, 10);
      arrive_percent = $urandom_range(90, 30);
      for (int k = 0; k < 200; k++) begin
        if ($urandom_range(40) == 0) begin
          automatic int e = $urandom_range(ENTRIES - 1);
          write_entry(e, copy_now.valid[e], copy_now.id[e], $urandom_range(5), copy_now.on[e]);
        end
        if ($urandom_range(400) == 0) purge = 1'b1;
        else if (purge && $urandom_range(3) == 0) purge = 1'b0;
        step();
      end
      purge = 1'b0;
      if (round % 25 == 24) begin
        reset_all();
        free_running = 1'b1;
      end
    end
    free_running = 1'b0;
    $display("tb_cap_counts: count register %s the room flags, %0d hand-offs, %0d parks, %0d ends, %0d cycles with three ends, %0d bound checks, %0d hold and %0d no-room slot cycles",
             count_lag == 1 ? string'("a cycle behind") : string'("in step with"), handoffs, parks, ends_total, three_end_cycles, bound_checks, hold_seen, room_low_seen);
    check(three_end_cycles > 50 && parks > 1000 && bound_checks > 5000 && hold_seen > 10000 && room_low_seen > 10000,
          "random traffic reached three ends per cycle, parks, bound checks, holds and full counts");

    summary();
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: time-out");
    failed++;
    summary();
    $finish;
  end

endmodule
