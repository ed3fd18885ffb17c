// Requester caps cases, selected with +TEST

`ifdef TB_NETLIST
  task automatic run_cap_case(string name, output bit found);
    found = name.len() > 7 && name.substr(0, 6) == "tb_cap_";
    if (found) case_fail("the requester caps cases need the probes, which the netlist lacks");
  endtask
`else

  localparam bit [15:0] CAP_A = 16'h0300;
  localparam bit [15:0] CAP_B = 16'h0400;
  localparam bit [15:0] CAP_C = 16'h0500;
  localparam bit [15:0] CAP_D = 16'h0600;
  localparam bit [15:0] CAP_E = 16'h0700;
  localparam bit [15:0] CAP_REGISTERS = 16'h0001;

  // Reads parked in the pool now
  function automatic int cap_parked_now();
`ifdef TB_CAPS_RTL
    return $countones(`TB_POOL.parked & `TB_POOL.used);
`else
    return 0;
`endif
  endfunction

  // Reads of one requester at random sizes, ports and gaps, some to no window at all
  int cap_running;

  task automatic cap_requester_reads(bit [15:0] id, int count, int gap_ns, bit unsupported);
    cap_running++;
    repeat (count) begin
      request_record r;
      int p = $urandom_range(2);
      int bytes = random_size(4, 512);
      if (unsupported && $urandom_range(29) == 0)
        host.read(64'h0000_0000_8000_0000 + 64'(4096 * $urandom_range(255)), 64, r, .requester(id));
      else host.read(random_address(p, bytes, 0), bytes, r, .requester(id));
      #(1ns * $urandom_range(gap_ns));
    end
    cap_running--;
  endtask

  // Forked generators are awaited by their count, not by wait fork, which this Verilator
  // cannot build inside these cases
  task automatic cap_wait_generators();
    #1ns;
    while (cap_running != 0) #100ns;
  endtask

  task automatic cap_start(output bit ok);
    ok = 0;
    if (!caps_require()) return;
    bring_up(ok);
    if (!ok) return;
    host.register_requester = CAP_REGISTERS;
    host_link.np_in_turn = param_int("NP_IN_TURN", 1) != 0;
  endtask

  task automatic cap_reads(int requester, int p, int count, int bytes = 256, int gap_ns = 0);
    request_record r;
    repeat (count) begin
      host.read(random_address(p, bytes, 0), bytes, r, .requester(requester));
      if (gap_ns != 0) #(1ns * gap_ns);
    end
  endtask

  task automatic cap_writes(int p, int count, int bytes = 128);
    repeat (count) begin
      bit [7:0] data[$];
      random_data(bytes, data);
      host.write(random_address(p, bytes, 0), data);
    end
  endtask

  task automatic cap_wait_parked(int count, time limit);
    time stop = $time + limit;
    while (cap_parked_now() < count && $time < stop) #100ns;
    if (cap_parked_now() < count)
      case_fail($sformatf("%0d reads parked after %0t, expected %0d", cap_parked_now(), limit, count));
  endtask

  task automatic cap_wait_count(int slot, int count, time limit);
    time stop = $time + limit;
    while (caps_count_at(slot, caps_cycle) != count && $time < stop) #100ns;
    if (caps_count_at(slot, caps_cycle) != count)
      case_fail($sformatf("slot %0d counts %0d reads after %0t, expected %0d", slot, caps_count_at(slot, caps_cycle),
                          limit, count));
  endtask

  // Reads of one requester still in the host's queue, not yet in any frame
  function automatic int cap_host_waiting(bit [15:0] requester);
    int n = 0;
    foreach (model.open_requests[k]) begin
      request_record r = model.open_requests[k];
      if (r.requester_id == requester && r.host_item != null && r.host_item.wire_order == 0) n++;
    end
    return n;
  endfunction

  task automatic cap_expect_mask(bit [8:0] mask, string what);
    expect_register(REG_HOLD_MASK, 32'(mask), 32'h1FF, what);
  endtask

  task automatic cap_finish();
    for (int p = 0; p < 3; p++) endpoint[p].hold = 0;
    drain(400us);
    #2us;
    caps_expect_counts("after draining", 1);
  endtask

  // Reset values, writable bits and read-only registers of the table, in-band and over SPI
  task automatic case_cap_registers();
    bit ok;
    bit [31:0] value;
    int rw[$];
    int others[$] = '{REG_UNLISTED_CAP, REG_UNLISTED_COUNT, REG_CAP_HELD, REG_HOLD_CONTROL, REG_HOLD_MASK};
    int read_only[$] = '{REG_UNLISTED_COUNT, REG_CAP_HELD, REG_HOLD_MASK};
    if (!caps_require()) return;

    // Reset values over SPI while the links train, before any in-band access
    fork
      bring_up(ok);
      begin
        wait (board_reset_n === 1'b1);
        wait (`TB_REG_RESET_NET === 1'b1);
        #1us;
        check_spi_expect(REG_VERSION, 32'h0001_0001, '1, "VERSION over SPI");
        for (int e = 0; e < 8; e += 7) begin
          check_spi_expect(REG_REQ_CAP + REG_REQ_STRIDE * e, 32'h0, '1, "REQ_CAP after reset, over SPI");
          check_spi_expect(REG_REQ_COUNT + REG_REQ_STRIDE * e, 32'h0, '1, "REQ_COUNT after reset, over SPI");
        end
        foreach (others[k]) check_spi_expect(others[k], 32'h0, '1, "caps register after reset, over SPI");
      end
    join
    if (!ok) return;
    host.register_requester = CAP_REGISTERS;
    check_expect(REG_VERSION, 32'h0001_0001, '1, "VERSION in-band");
    for (int e = 0; e < 8; e++) check_expect(REG_REQ_CAP + REG_REQ_STRIDE * e, 32'h0, '1, "REQ_CAP after reset");
    foreach (others[k]) check_expect(others[k], 32'h0, '1, "caps register after reset");

    // Writable bits: every bit set, then every bit clear, with the model holding the expected masks
    for (int e = 0; e < 8; e++) rw.push_back(REG_REQ_CAP + REG_REQ_STRIDE * e);
    rw.push_back(REG_UNLISTED_CAP);
    rw.push_back(REG_HOLD_CONTROL);
    foreach (rw[k]) host.register_write(rw[k], 32'hFFFF_FFFF);
    foreach (rw[k]) check_expect(rw[k], model.registers[rw[k]], '1, "caps register with every bit written");
    check_expect(REG_REQ_CAP, 32'hC0FF_FFFF, '1, "REQ0_CAP with every bit written");
    check_expect(REG_UNLISTED_CAP, 32'h40FF_0000, '1, "UNLISTED_CAP with every bit written");
    check_expect(REG_HOLD_CONTROL, 32'h1, '1, "HOLD_CONTROL with every bit written");
    foreach (rw[k]) host.register_write(rw[k], 32'h0);
    foreach (rw[k]) check_expect(rw[k], 32'h0, '1, "caps register cleared");

    // Read-only registers keep their values when written
    for (int e = 0; e < 8; e++) host.register_write(REG_REQ_COUNT + REG_REQ_STRIDE * e, 32'hFFFF_FFFF);
    foreach (read_only[k]) host.register_write(read_only[k], 32'hFFFF_FFFF);
    caps_expect_counts("count registers after writes to them", 1);
    check_expect(REG_CAP_HELD, 32'h0, '1, "CAP_HELD after a write to it");
    check_expect(REG_HOLD_MASK, 32'h0, '1, "HOLD_MASK after a write to it");

    // Entries over SPI, read in-band, and the core's copy taking them whole
    for (int e = 0; e < 8; e++) caps_write_entry(e, e % 2 == 0, 16'h1000 + 16'(e), 10 + e, e % 3 == 0, 1);
    check_spi_write(REG_UNLISTED_CAP, 32'h4007_0000);
    for (int e = 0; e < 8; e++)
      check_expect(REG_REQ_CAP + REG_REQ_STRIDE * e, caps_entry_value(e % 2 == 0, 16'h1000 + 16'(e), 10 + e, e % 3 == 0),
                   '1, "entry written over SPI, read in-band");
    caps_wait_published();

    // A cap of 0 sets its hold bit, the unlisted group's on bit 8
    caps_write_entry(2, 1, CAP_A, 0, 1);
    caps_write_unlisted(0, 1);
    caps_wait_published();
    #1us;
    cap_expect_mask(9'h104, "HOLD_MASK with entry 2 and the unlisted group at a cap of 0");
    for (int e = 0; e < 8; e++) caps_write_entry(e, 0, 16'h0, 0, 0);
    caps_write_unlisted(0, 0);
    caps_wait_published();
    #1us;
    cap_expect_mask(9'h000, "HOLD_MASK with the table cleared");
    traffic_all_ports(6, 4, 512, 50, 0);
    drain();
  endtask

  // A cap written below the live count: nothing of the entry goes until the count is below it
  task automatic case_cap_lowered();
    bit ok;
    int parks_before;
    bit [31:0] value;
    cap_start(ok);
    if (!ok) return;
    caps_write_entry(0, 1, CAP_A, 0, 0);
    caps_wait_published();
    for (int p = 0; p < 3; p++) endpoint[p].hold = 1;
    for (int p = 0; p < 3; p++) cap_reads(CAP_A, p, 3);
    for (int p = 0; p < 3; p++) wait_pending(p, 3, 30us);
    cap_wait_count(0, 9, 10us);
    caps_expect_counts("nine reads outstanding with cap on clear");

    // Cap of 3, mid-traffic, with more reads of A and others behind it
    parks_before = caps_parks;
    caps_write_entry(0, 1, CAP_A, 3, 1);
    caps_wait_published();
    #1us;
    cap_expect_mask(9'h001, "hold bit of entry 0 with its count above the new cap");
    fork
      for (int p = 0; p < 3; p++) cap_reads(CAP_A, p, 2);
      for (int p = 0; p < 3; p++) cap_reads(CAP_B, p, 2);
    join
    for (int p = 0; p < 3; p++) wait_pending(p, 5, 30us);
    cap_wait_parked(6, 20us);
    if (caps_count_at(0, caps_cycle) != 9)
      case_fail($sformatf("entry 0 counts %0d with its reads held above the cap, expected 9", caps_count_at(0, caps_cycle)));

    // The count falls one by one as reads end, and the parked reads go only below 3
    for (int p = 0; p < 3; p++) begin
      endpoint[p].hold = 0;
      #15us;
      endpoint[p].hold = 1;
    end
    for (int p = 0; p < 3; p++) endpoint[p].hold = 0;
    cap_finish();
    #2us;
    read_register(REG_CAP_HELD, value);
    if (int'(value) != caps_parks - parks_before || caps_parks - parks_before != 6)
      case_fail($sformatf("CAP_HELD reads %0d, the testbench saw %0d parks, expected 6", value, caps_parks - parks_before));
  endtask

  // A cap of 0: every read of the entry parks, others pass, the host holds the requester once
  // it has taken the mask, and raising the cap lets everything go
  task automatic case_cap_zero();
    bit ok;
    time stop;
    cap_start(ok);
    if (!ok) return;
    caps_write_entry(0, 1, CAP_A, 0, 1);
    caps_write_entry(1, 1, CAP_B, 2, 1);
    caps_wait_published();
    for (int p = 0; p < 3; p++) cap_reads(CAP_A, p, 1);
    cap_wait_parked(3, 20us);
    for (int p = 0; p < 3; p++) cap_reads(CAP_B, p, 3);
    host.wait_idle(1us, ok);
    stop = $time + 60us;
    while (model.open_count() > 3 && $time < stop) #200ns;
    if (model.open_count() != 3 || cap_parked_now() != 3)
      case_fail($sformatf("%0d requests open and %0d parked after B's reads, expected A's three parked",
                          model.open_count(), cap_parked_now()));
    cap_expect_mask(9'h001, "hold bit of entry 0 at a cap of 0");

    // The mask goes out, and the host starts no more reads of A
    caps_hold_ever = 1;
    caps_hold_control(1);
    caps_wait_published();
    #3us;
    if (host_link.rx_hold_mask != 9'h001) case_fail($sformatf("host holds mask 0x%03h, expected 0x001", host_link.rx_hold_mask));
    for (int p = 0; p < 3; p++) cap_reads(CAP_A, p, 1);
    for (int p = 0; p < 3; p++) cap_reads(CAP_C, p, 2);
    #20us;
    if (cap_host_waiting(CAP_A) != 3 || cap_parked_now() != 3)
      case_fail($sformatf("%0d reads of A held at the host and %0d parked, expected 3 and 3", cap_host_waiting(CAP_A),
                          cap_parked_now()));

    // Cap raised: the parked reads go, the mask falls and the host sends the rest
    caps_write_entry(0, 1, CAP_A, 2, 1);
    cap_finish();
    if (host_link.rx_hold_mask != 0) case_fail($sformatf("host still holds mask 0x%03h", host_link.rx_hold_mask));
    caps_hold_control(0);
  endtask

  // Every entry in use, two of them with one ID, and requesters without an entry sharing the
  // unlisted group, under random traffic with the mask sent
  task automatic case_cap_all_entries();
    bit ok;
    bit [15:0] ids[$];
    cap_start(ok);
    if (!ok) return;
    for (int e = 0; e < 7; e++) begin
      caps_write_entry(e, 1, 16'h0100 + 16'h0100 * 16'(e), 1 + e % 4, 1);
      ids.push_back(16'h0100 + 16'h0100 * 16'(e));
    end
    caps_write_entry(7, 1, 16'h0700, 3, 1);
    caps_write_unlisted(2, 1);
    ids.push_back(16'h0A00);
    ids.push_back(16'h0B00);
    caps_hold_ever = 1;
    caps_hold_control(1);
    caps_wait_published();
    for (int p = 0; p < 3; p++) begin
      endpoint[p].min_latency_ns = 500;
      endpoint[p].max_latency_ns = 3000;
    end
    fork
      foreach (ids[k]) begin
        automatic bit [15:0] id = ids[k];
        fork cap_requester_reads(id, 10, 600, 0); join_none
      end
      traffic_all_ports(10, 4, 256, 100, 0, 1500);
    join
    cap_wait_generators();
    cap_finish();
    for (int s = 0; s < CAPS_SLOTS; s++) $display("tb: slot %0d: most counted %0d, %0d parks", s, caps_max_count[s], caps_parks_by_slot[s]);
    if (caps_parks_by_slot[0] == 0 || caps_parks_by_slot[CAPS_UNLISTED] == 0) case_fail("no read of entry 0 or of the unlisted group parked");
    if (caps_parks_by_slot[7] != 0 || caps_max_count[7] != 0) case_fail("entry 7, whose ID entry 6 has too, counted reads");
    caps_hold_control(0);
  endtask

  // An entry's ID rewritten with its reads outstanding and parked
  task automatic case_cap_id_rewrite();
    bit ok;
    cap_start(ok);
    if (!ok) return;
    caps_write_entry(0, 1, CAP_A, 2, 1);
    caps_wait_published();
    endpoint[0].hold = 1;
    cap_reads(CAP_A, 0, 4);
    wait_pending(0, 2, 20us);
    cap_wait_parked(2, 20us);

    // Entry 0 now names B: A's four reads stay with it, new reads of A go to the unlisted group,
    // and B starts from A's count
    caps_write_entry(0, 1, CAP_B, 2, 1);
    caps_wait_published();
    cap_reads(CAP_A, 0, 2);
    cap_reads(CAP_B, 0, 2);
    wait_pending(0, 4, 20us);
    cap_wait_parked(4, 20us);
    cap_wait_count(0, 2, 5us);
    cap_wait_count(CAPS_UNLISTED, 2, 5us);
    caps_expect_counts("entry 0 rewritten with its reads outstanding");
    cap_expect_mask(9'h001, "hold bit stays with entry 0");

    // Starting the entry from zero: valid cleared, count down to 0, then a new ID
    endpoint[0].hold = 0;
    host.wait_idle(100us, ok);
    caps_write_entry(0, 0, CAP_B, 2, 1);
    caps_wait_published();
    cap_expect_mask(9'h000, "no hold bit for an entry that is not valid");
    caps_expect_counts("entry 0 not valid, every read ended", 1);
    caps_write_entry(0, 1, CAP_C, 1, 1);
    fork
      cap_reads(CAP_C, 1, 4);
      cap_reads(CAP_A, 2, 4);
    join
    cap_finish();
  endtask

  // In-band and SPI writes to one entry in the same reg_clk cycle. The SPI value remains, and
  // the core's copy only ever holds one whole value of the entry.
  task automatic case_cap_collision();
    bit ok;
    time spi_latency, inband_latency;
    int same = 0;
    int trials = param_int("TRIALS", 9);
    cap_start(ok);
    if (!ok) return;
    check_collision_on = 1;
    begin
      time start;
      check_spi_write_cycle = -1;
      start = $time;
      fork spi.write_register(REG_REQ_CAP, 32'h0); join_none
      wait (check_spi_write_cycle >= 0);
      spi_latency = $time - start;
      #2us;
      model.register_write(REG_REQ_CAP, 32'h0);
      start = $time;
      check_ib_write_cycle = -1;
      host.register_write(REG_REQ_CAP, 32'h0);
      wait (check_ib_write_cycle >= 0);
      inband_latency = $time - start;
    end
    #2us;
    fork
      begin
        for (int n = 0; n < trials; n++) begin
          bit [31:0] spi_value = caps_entry_value(1, CAP_A, 1 + n % 3, 1);
          bit [31:0] inband_value = caps_entry_value(1, CAP_B, 4 + n % 2, n % 2);
          bit [31:0] old_value = model.registers.exists(REG_REQ_CAP) ? model.registers[REG_REQ_CAP] : 32'h0;
          bit [31:0] expected;
          bit [31:0] got;
          int tables_before = caps_tables.size();
          time launch = spi_latency - inband_latency + 1ns * (10 * (n - trials / 2));
          check_spi_write_cycle = -1;
          check_ib_write_cycle = -1;
          fork
            spi.write_register(REG_REQ_CAP, spi_value);
            begin
              #(launch);
              host.register_write(REG_REQ_CAP, inband_value);
            end
          join
          wait (check_ib_write_cycle >= 0 && check_spi_write_cycle >= 0);
          #3us;
          expected = check_spi_write_cycle < check_ib_write_cycle ? inband_value : spi_value;
          if (check_spi_write_cycle == check_ib_write_cycle) same++;
          if (caps_fault == "collision" && check_spi_write_cycle == check_ib_write_cycle) expected = inband_value;
          model.registers[REG_REQ_CAP] = expected;
          host.table_valid[0] = 1;
          host.table_id[0] = expected[15:0];
          check_read(REG_REQ_CAP, got);
          if (got !== expected)
            case_fail($sformatf("trial %0d: REQ0_CAP reads 0x%08h, expected 0x%08h (SPI cycle %0d, in-band cycle %0d)", n,
                                got, expected, check_spi_write_cycle, check_ib_write_cycle));
          for (int k = tables_before; k < caps_tables.size(); k++) begin
            caps_table t = caps_tables[k];
            bit [31:0] held = caps_entry_value(t.valid[0], t.id[0], t.cap[0], t.on[0]);
            if (held != old_value && held != spi_value && held != inband_value)
              case_fail($sformatf("trial %0d: the core's copy held entry 0 as 0x%08h, no value written whole", n, held));
          end
          if (caps_tables[caps_tables.size() - 1].id[0] != expected[15:0])
            case_fail($sformatf("trial %0d: the core's copy ends with ID 0x%04h, expected 0x%04h", n,
                                caps_tables[caps_tables.size() - 1].id[0], expected[15:0]));
        end
      end
      repeat (3 * trials) begin
        cap_reads(CAP_A, $urandom_range(2), 1, 128);
        cap_reads(CAP_B, $urandom_range(2), 1, 128);
        #2us;
      end
    join
    check_collision_on = 0;
    $display("tb: %0d of %0d trials put both writes into one reg_clk cycle", same, trials);
    if (same == 0) case_fail("no trial put both writes into the same reg_clk cycle");
    cap_finish();
  endtask

  // Caps that reach the core's copy in the cycle of a hand-off and of an allocation of the entry.
  // Most caps do not bind, so the entry's reads flow while the table changes under them, and
  // every tenth write binds for a while. The writes go over SPI, because decode takes no request
  // while an in-band register write is on its way, so an in-band write never lands among hand-offs.
  task automatic case_cap_write_cycle();
    bit ok;
    int writes = 0;
    int want = param_int("COINCIDENCES", 2);
    bit done = 0;
    cap_start(ok);
    if (!ok) return;
    caps_write_entry(0, 1, CAP_A, 30, 1);
    caps_wait_published();
    for (int p = 0; p < 3; p++) begin
      endpoint[p].min_latency_ns = 40;
      endpoint[p].max_latency_ns = 300;
    end
    fork
      begin
        while ((caps_copy_at_handoff < want || caps_copy_at_alloc < want) && writes < 200) begin
          caps_write_entry(0, 1, CAP_A, writes % 10 == 9 ? 2 : 30 + writes % 2, 1, 1);
          writes++;
          #(1ns * $urandom_range(300));
        end
        done = 1;
      end
      while (!done) begin
        request_record r;
        if (host_link.queued_of(CAP_A) < 4) host.read(random_address($urandom_range(2), 64, 0), 64, r, .requester(CAP_A));
        else #20ns;
      end
    join
    $display("tb: %0d cap writes, the copy changed in %0d hand-off and %0d allocation cycles", writes,
             caps_copy_at_handoff, caps_copy_at_alloc);
    if (caps_copy_at_handoff < want || caps_copy_at_alloc < want)
      case_fail($sformatf("the copy changed in %0d hand-off and %0d allocation cycles, fewer than %0d", caps_copy_at_handoff,
                          caps_copy_at_alloc, want));
    cap_finish();
  endtask

  // Request latency of a port's reads, from the model's samples taken since a mark
  function automatic real cap_mean_latency(int p, int from);
    real sum = 0.0;
    int n = 0;
    for (int k = from; k < model.request_latency_ns[p].size(); k++) begin
      sum += model.request_latency_ns[p].values[k];
      n++;
    end
    return n == 0 ? 0.0 : sum / real'(n);
  endfunction

  // Reads of B one at a time to port 0, each alone on idle links, with A's second read to the
  // port held at the endpoint or parked, and posted writes between them
  task automatic cap_passing_reads(output real mean_ns, output int count);
    int from;
    request_record r;
    from = model.request_latency_ns[0].size();
    count = 0;
    repeat (8) begin
      host.read(random_address(0, 64, 0), 64, r, .requester(CAP_B));
      wait_pending(0, endpoint[0].pending_count() + 1, 10us);
      #3us;
      cap_writes(0, 1, 64);
      #3us;
    end
    mean_ns = cap_mean_latency(0, from);
    count = model.request_latency_ns[0].size() - from;
  endtask

  // A parked read with later reads and posted writes to its port, then the port lost
  task automatic case_cap_parked_order();
    bit ok;
    real free_ns, capped_ns;
    int n;
    request_record first, held;
    cap_start(ok);
    if (!ok) return;
    endpoint[0].hold_oldest = 1;

    // Without a cap: A's two reads reach the endpoint, B's pass the first one held there
    caps_write_entry(0, 1, CAP_A, 1, 0);
    caps_wait_published();
    host.read(random_address(0, 256, 0), 256, first, .requester(CAP_A));
    host.read(random_address(0, 256, 0), 256, held, .requester(CAP_A));
    wait_pending(0, 2, 20us);
    #3us;
    cap_passing_reads(free_ns, n);
    endpoint[0].hold_oldest = 0;
    host.wait_idle(100us, ok);

    // With a cap of 1: A's second read parks and B's reads and the writes pass it
    endpoint[0].hold_oldest = 1;
    caps_write_entry(0, 1, CAP_A, 1, 1);
    caps_wait_published();
    host.read(random_address(0, 256, 0), 256, first, .requester(CAP_A));
    host.read(random_address(0, 256, 0), 256, held, .requester(CAP_A));
    wait_pending(0, 1, 20us);
    cap_wait_parked(1, 20us);
    cap_passing_reads(capped_ns, n);
    $display("tb: B's reads to port 0 past A's read take %0.1f ns mean without the cap and %0.1f ns with it parked (%0d reads)",
             free_ns, capped_ns, n);
    if (capped_ns > free_ns + 22.2 + (caps_fault == "latency" ? -30.0 : 0.0))
      case_fail($sformatf("reads passing a parked read take %0.1f ns, more than two core cycles over the %0.1f ns without the cap",
                          capped_ns, free_ns));
    if (held.handoff_index >= 0) case_fail("A's second read left the pool while its first held the cap");

    // Port 0 lost: the read held at the endpoint gets the sweep's CA, then the parked one
    model.port_lost(0);
    port_link[0].stop_clock(25us);
    wait_port_open(0, 0, 30us);
    if (model.open_count_port(0) != 0) case_fail($sformatf("%0d reads of the lost port still open", model.open_count_port(0)));
    endpoint[0].hold_oldest = 0;
    restore_port(0, 300us);

    // Reads of both past parked reads of A, whose completions now flow
    if (caps_fault == "swap") begin
      // Planted for the scoreboard: a completion of the port goes ahead of the one before it
      host.plant = "swap_requests";
      host.plant_after = 0;
    end
    cap_reads(CAP_A, 0, 3);
    cap_reads(CAP_B, 0, 3);
    cap_finish();
  endtask

  // A byte-count error and an endpoint UR end reads of a capped requester
  task automatic case_cap_errors();
    bit ok;
    cap_start(ok);
    if (!ok) return;
    caps_write_entry(0, 1, CAP_A, 1, 1);
    caps_wait_published();
    endpoint[1].byte_count_faults = 1;
    endpoint[0].status_faults = 1;
    endpoint[0].fault_status = STATUS_UR;
    cap_reads(CAP_A, 1, 3, 512);
    cap_reads(CAP_A, 0, 3, 256);
    cap_reads(CAP_B, 2, 3, 256);
    drain(200us);
    caps_expect_counts("after a byte-count error and a UR", 1);
    model.port_lost(1);
    host.register_write(REG_CONTROL, 32'h0000_2007);
    #2us;
    restore_port(1, 200us);
    cap_reads(CAP_A, 1, 4);
    cap_finish();
  endtask

  // Reads for a port that is down get their CA whatever their requester's cap
  task automatic case_cap_down_port();
    bit ok;
    time stop;
    cap_start(ok);
    if (!ok) return;
    caps_write_entry(0, 1, CAP_A, 0, 1);
    caps_write_entry(1, 1, CAP_B, 2, 1);
    caps_wait_published();
    endpoint[1].hold = 1;
    cap_reads(CAP_B, 1, 4);
    cap_reads(CAP_A, 0, 2);
    wait_pending(1, 2, 20us);
    cap_wait_parked(4, 20us);

    // Port 1 lost with B's reads outstanding and parked, and A's parked for port 0
    model.port_lost(1);
    port_link[1].stop_clock(60us);
    wait_port_open(1, 0, 30us);
    if (model.open_count_port(1) != 0) case_fail($sformatf("%0d reads of the lost port still open", model.open_count_port(1)));
    model.port_down(1);
    #2us;

    // After the sweep: reads of both for port 1 get CA at once, A's for port 0 stay parked
    cap_reads(CAP_A, 1, 3);
    cap_reads(CAP_B, 1, 3);
    wait_port_open(1, 0, 30us);
    if (model.open_count_port(1) != 0) case_fail($sformatf("%0d reads for the port that is down still open", model.open_count_port(1)));
    if (cap_parked_now() != 2) case_fail($sformatf("%0d reads parked, expected A's two for port 0", cap_parked_now()));

    // Reads around its coming up: each gets CA or data
    endpoint[1].hold = 0;
    stop = $time + 150us;
    fork
      while ($time < stop && model.port_mode[1] != 0) begin
        request_record r;
        host.read(random_address(1, 64, 0), 64, r, .requester($urandom_range(1) ? CAP_A : CAP_B));
        r.must_abort = 0;
        r.may_abort = 1;
        r.optional_delivery = 1;
        r.deadline = $time + 100us;
        #(1ns * $urandom_range(900, 200));
      end
      restore_port(1, 150us);
    join
    caps_write_entry(0, 1, CAP_A, 4, 1);
    cap_reads(CAP_A, 1, 4);
    cap_finish();
  endtask

  // A port disabled with parked reads and enabled again at a range of offsets while they drain
  task automatic case_cap_port_reenable();
    bit ok;
    int trials = param_int("TRIALS", 6);
    time spi_latency, inband_latency;
    cap_start(ok);
    if (!ok) return;
    caps_write_entry(0, 1, CAP_A, 1, 1);
    caps_wait_published();
    check_collision_on = 1;
    begin
      time start;
      check_spi_write_cycle = -1;
      start = $time;
      fork spi.write_register(REG_CONTROL, 32'h7); join_none
      wait (check_spi_write_cycle >= 0);
      spi_latency = $time - start;
      #2us;
      start = $time;
      check_ib_write_cycle = -1;
      host.register_write(REG_CONTROL, 32'h7);
      wait (check_ib_write_cycle >= 0);
      inband_latency = $time - start;
    end
    for (int n = 0; n < trials; n++) begin
      int marked_before = caps_marked_handoffs;
      endpoint[0].hold = 1;
      cap_reads(CAP_A, 0, 4);
      cap_reads(CAP_B, 0, 1);
      wait_pending(0, 2, 20us);
      cap_wait_parked(3, 20us);

      // Disable in-band, enable over SPI landing a little later each trial
      model.port_lost(0);
      fork
        spi.write_register(REG_CONTROL, 32'h7);
        begin
          #(spi_latency - inband_latency - 1ns * (40 + 40 * n));
          host.register_write(REG_CONTROL, 32'h6);
        end
      join
      model.registers[REG_CONTROL] = 32'h7;
      wait_port_open(0, 0, 40us);
      if (model.open_count_port(0) != 0) case_fail($sformatf("trial %0d: %0d reads of the port still open", n,
                                                            model.open_count_port(0)));
      $display("tb: trial %0d: %0d marked hand-offs", n, caps_marked_handoffs - marked_before);
      endpoint[0].hold = 0;
      restore_port(0, 300us);
    end
    check_collision_on = 0;
    cap_finish();
  endtask

  // Three heads without room in one cycle park in three consecutive cycles, and CAP_HELD counts
  // each from 8 below saturation to saturation with alert_n high
  task automatic case_cap_held_count();
    bit ok;
    bit [31:0] value;
    longint park_cycles[$];
    int runs = 0;
    cap_start(ok);
    if (!ok) return;
    caps_write_entry(0, 1, CAP_A, 1, 1);
    caps_wait_published();
    endpoint[0].hold = 1;
    cap_reads(CAP_A, 0, 1);
    wait_pending(0, 1, 20us);
    #2us;
    check_deposit_counter(CAP_HELD_WORD, 32'hFFFF_FFF8);
    // One read of A for each port, sent together so that one frame carries them, behind a read of
    // A held at the endpoint; the endpoint then lets everything go before the next round
    for (int round = 0; round < 3; round++) begin
      if (round != 0) begin
        endpoint[0].hold = 1;
        cap_reads(CAP_A, 0, 1);
        wait_pending(0, 1, 20us);
        #2us;
      end
      for (int p = 0; p < 3; p++) cap_reads(CAP_A, p, 1, 64);
      cap_wait_parked(3, 20us);
      endpoint[0].hold = 0;
      host.wait_idle(60us, ok);
    end
    #3us;
    read_register(REG_CAP_HELD, value);
    $display("tb: CAP_HELD reads 0x%08h after %0d parks, alert_n %b", value, caps_parks, alert_n);
    if (value != 32'hFFFF_FFFF) case_fail($sformatf("CAP_HELD reads 0x%08h after 9 parks from 0xFFFFFFF8", value));
    if (alert_n !== 1'b1) case_fail("alert_n pulled low by a saturated CAP_HELD");
    if (caps_consecutive_parks < 1) case_fail("three reads never parked in three consecutive cycles");

    // A counter clear clears CAP_HELD and leaves the live counts alone
    check_clear_counters();
    read_register(REG_CAP_HELD, value);
    if (value != 0) case_fail($sformatf("CAP_HELD reads 0x%08h after the counter clear", value));
    caps_expect_counts("live counts after the counter clear");
    cap_finish();
  endtask

  // Bit errors on control frames that carry a change of the mask: the control frame after the
  // resync run brings the host's copy level with the bridge's mask within L_hold. Each round
  // turns cap on of a cap of 0 on or off, one change of the mask, and spoils its control frame.
  task automatic case_cap_mask_crc();
    bit ok;
    int rounds = param_int("ROUNDS", 8);
    int checked = 0;
    cap_start(ok);
    if (!ok) return;
    caps_hold_ever = 1;
    caps_hold_control(1);
    caps_wait_published();
    for (int n = 0; n < rounds; n++) begin
      int corrupted = host_link.rx_mask_controls_corrupted;
      time resync_end;
      time stop = $time + 30us;
      host_link.rx_corrupt_mask_controls = 1;
      caps_write_entry(0, 1, CAP_A, 0, n % 2 == 0);
      while (host_link.rx_mask_controls_corrupted == corrupted && $time < stop) #50ns;
      if (host_link.rx_mask_controls_corrupted == corrupted) begin
        case_fail($sformatf("round %0d: no control frame with a change of the mask reached the host", n));
        break;
      end
      while (!host_link.hunting() && $time < stop) #10ns;
      while (host_link.hunting() && $time < stop) #10ns;
      resync_end = $time;
      #(L_HOLD);
      if (caps_mask_changed_at < resync_end) begin
        checked++;
        if (host_link.rx_hold_mask != caps_mask_sent || caps_fault == "mask_crc")
          case_fail($sformatf("round %0d: host holds mask 0x%03h %0t after the resync run, the bridge sends 0x%03h", n,
                              host_link.rx_hold_mask, L_HOLD, caps_mask_sent));
      end
      cap_reads(CAP_B, n % 3, 2, 128);
      host.wait_idle(40us, ok);
    end
    $display("tb: %0d control frames with a mask change spoiled, %0d checked after their resync run",
             host_link.rx_mask_controls_corrupted, checked);
    if (checked < rounds / 2) case_fail($sformatf("only %0d of %0d resync runs were followed by a steady mask", checked, rounds));
    caps_write_entry(0, 0, CAP_A, 0, 0);
    caps_hold_control(0);
    cap_finish();
  endtask

  // The host sets random hold bits in its own control frames, which the bridge ignores
  task automatic case_cap_mask_from_host();
    bit ok;
    bit [31:0] value;
    cap_start(ok);
    if (!ok) return;
    host_link.tx_random_mask = 1;
    caps_write_entry(0, 1, CAP_A, 2, 1);
    caps_wait_published();
    fork
      traffic_all_ports(20, 4, 512, 50, 0, 600);
      for (int p = 0; p < 3; p++) cap_reads(CAP_A, p, 4, 128, 300);
    join
    cap_finish();
    read_register(check_link_reg(0, CHECK_LINK_FRAMING), value);
    $display("tb: host sent %0d control frames with hold bits, the bridge counted %0d framing errors",
             host_link.tx_mask_headers, value);
    if (host_link.tx_mask_headers < 20) case_fail($sformatf("only %0d control frames carried hold bits", host_link.tx_mask_headers));
    if (value != 0) case_fail($sformatf("bridge counted %0d framing errors on the host link", value));
    expect_no_link_loss("with hold bits from the host");
  endtask

  // Full-length runs
  // Each requester has its own generator, which keeps at most `depth` of its requests waiting at
  // the host, so that each requester queues on its own and the bridge sets the pace. A generator
  // at the promised mix sends 512-byte reads at any dword alignment and 256-byte writes, in turn
  // over the three ports, as fast as the bridge takes them.
  task automatic cap_generator(bit [15:0] requester, time stop_at, int depth, bit reads_only = 0);
    int p = $urandom_range(2);
    while ($time < stop_at) begin
      request_record r;
      while (host_link.queued_of(requester) >= depth && $time < stop_at) #20ns;
      if ($time >= stop_at) break;
      if (!reads_only) begin
        bit [7:0] data[$];
        random_data(256, data);
        host.write(rate_address(p, 256, "128"), data, .requester(requester));
        random_data(256, data);
        host.write(rate_address(p, 256, "128"), data, .requester(requester));
      end
      host.read(rate_address(p, 512, "dword"), 512, r, .requester(requester));
      p = (p + 1) % 3;
    end
  endtask

  // Parked reads and the host's non-posted credits, sampled every 100 ns over a window
  real    cap_parked_sum;
  int     cap_parked_samples;
  int     cap_parked_peak;
  longint cap_credit_out;
  longint cap_credit_samples;

  task automatic cap_sample(time duration);
    cap_parked_sum = 0.0;
    cap_parked_samples = 0;
    cap_parked_peak = 0;
    cap_credit_out = 0;
    cap_credit_samples = 0;
    repeat (int'(duration / 100ns)) begin
      int n = cap_parked_now();
      cap_parked_sum += real'(n);
      cap_parked_samples++;
      if (n > cap_parked_peak) cap_parked_peak = n;
      cap_credit_samples++;
      if (host_link.credits_left(1) == 0) cap_credit_out++;
      #100ns;
    end
  endtask

  // One measured window of generators after a warm-up, and the drain after it
  task automatic cap_window(bit [15:0] requesters[$], int depths[$], bit reads_only[$], output rate_meter meter);
    time warmup = 1us * param_int("WARMUP_US", 50);
    time duration = 1us * param_int("DURATION_US", 200);
    time start = $time;
    meter = new(start + warmup, start + warmup + duration);
    host.meter = meter;
    for (int p = 0; p < 3; p++) endpoint[p].meter = meter;
    fork
      foreach (requesters[k]) begin
        automatic int j = k;
        fork
          begin
            cap_running++;
            cap_generator(requesters[j], start + warmup + duration, depths[j], reads_only[j]);
            cap_running--;
          end
        join_none
      end
      begin
        #(warmup);
        cap_sample(duration);
      end
    join
    cap_wait_generators();
    cap_drain_to_parked(400us);
  endtask

  // Every request answered but those parked on purpose, which stay open
  task automatic cap_drain_to_parked(time limit);
    time stop = $time + limit;
    while ((model.open_count() > cap_parked_now() || model.posted_pending() != 0) && $time < stop) #100ns;
    if (model.open_count() > cap_parked_now())
      case_fail($sformatf("%0d requests still open after %0t, %0d of them parked", model.open_count(), limit,
                          cap_parked_now()));
  endtask

  function automatic void cap_report(string phase, rate_meter meter, bit [15:0] requesters[$]);
    foreach (requesters[k])
      $display("RATE %s, requester 0x%04h: %0.3f Gb/s (reads %0.3f), read latency %0.0f ns mean over %0d reads", phase,
               requesters[k], meter.requester_gbps(requesters[k]), meter.requester_read_gbps(requesters[k]),
               meter.requester_latency_ns(requesters[k]),
               meter.requester_reads.exists(int'(requesters[k])) ? meter.requester_reads[int'(requesters[k])] : 0);
    $display("RATE %s, all: writes %0.3f Gb/s, completions %0.3f Gb/s, parked reads %0.2f mean and %0d peak, host without a non-posted credit %0.1f%% of the time",
             phase, meter.write_gbps(), meter.completion_gbps(),
             cap_parked_samples == 0 ? 0.0 : cap_parked_sum / cap_parked_samples, cap_parked_peak,
             cap_credit_samples == 0 ? 0.0 : 100.0 * real'(cap_credit_out) / real'(cap_credit_samples));
  endfunction

  // Reads of a requester that ended in a window, and their mean life in ns from hand-off to end
  function automatic real cap_read_life(bit [15:0] requester, time from, time to, output int count);
    real sum = 0.0;
    count = 0;
    foreach (cap_ended[k]) begin
      request_record r = cap_ended[k];
      if (r.requester_id != requester || r.ended_at < from || r.ended_at >= to) continue;
      sum += real'(r.ended_at - r.handed_at) / 1000.0;
      count++;
    end
    return count == 0 ? 0.0 : sum / real'(count);
  endfunction

  // A capped at 1 with reads queued for every port while B and C run the promised mix, once with
  // the table at reset and once with the cap. With a host that honours the mask the cap must
  // leave B and C no slower; with one that ignores it they get one read per read life of A.
  task automatic case_cap_deep_queue(bit honour);
    bit ok;
    rate_meter free, capped;
    bit [15:0] ids[$] = '{CAP_A, CAP_B, CAP_C};
    int depths[$] = '{12, 6, 6};
    bit reads_only[$] = '{1, 0, 0};
    cap_start(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) begin
      endpoint[p].min_latency_ns = 40;
      endpoint[p].max_latency_ns = 120;
    end
    host.max_outstanding = 200;
    host.honour_mask = honour;
    caps_hold_ever = 1;
    caps_hold_control(honour);
    caps_write_entry(0, 1, CAP_A, 1, 0);
    caps_wait_published();
    cap_window(ids, depths, reads_only, free);
    cap_report("table at reset", free, ids);
    caps_write_entry(0, 1, CAP_A, 1, 1);
    caps_wait_published();
    caps_keep_ended = 1;
    cap_window(ids, depths, reads_only, capped);
    caps_keep_ended = 0;
    cap_report("A capped at 1", capped, ids);
    if (honour) begin
      for (int k = 1; k < 3; k++) begin
        real earlier = free.requester_gbps(ids[k]);
        real after = capped.requester_gbps(ids[k]) + (caps_fault == "rate" ? -1.0 : 0.0);
        if (after < earlier)
          case_fail($sformatf("requester 0x%04h carries %0.3f Gb/s with A capped, %0.3f with the table at reset", ids[k],
                              after, earlier));
        if (capped.requester_latency_ns(ids[k]) > free.requester_latency_ns(ids[k]))
          case_fail($sformatf("requester 0x%04h reads take %0.0f ns with A capped, %0.0f with the table at reset", ids[k],
                              capped.requester_latency_ns(ids[k]), free.requester_latency_ns(ids[k])));
      end
    end
    else begin
      int lives;
      real life = cap_read_life(CAP_A, capped.window_start, capped.window_stop, lives);
      $display("RATE A's mean read life %0.2f us over %0d reads, so 512 bytes per life is %0.3f Gb/s", life / 1000.0,
               lives, life == 0.0 ? 0.0 : 512.0 * 8.0 / life);
      if (lives == 0) case_fail("no read of A ended in the window");
      for (int k = 1; k < 3 && lives != 0; k++) begin
        real expected = 512.0 * 8.0 / life;
        real got = capped.requester_read_gbps(ids[k]);
        if (got < 0.9 * expected || got > 1.1 * expected)
          case_fail($sformatf("requester 0x%04h reads at %0.3f Gb/s, outside 90 to 110%% of %0.3f", ids[k], got, expected));
      end
      if (caps_max_parked > 7) case_fail($sformatf("%0d reads parked at once, more than the seven credits", caps_max_parked));
    end
    caps_hold_control(0);
  endtask

  // Three requesters at the promised mix and a fourth capped at 0, whose reads the host sends
  // whatever the mask; two of them kept parked and then three
  task automatic case_cap_coupling();
    bit ok;
    rate_meter base, two, three;
    bit [15:0] ids[$] = '{CAP_B, CAP_C, CAP_D};
    int depths[$] = '{6, 6, 6};
    bit reads_only[$] = '{0, 0, 0};
    cap_start(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) begin
      endpoint[p].min_latency_ns = 40;
      endpoint[p].max_latency_ns = 120;
    end
    host.max_outstanding = 200;
    host.ignore_mask_ids = '{CAP_A};
    caps_hold_ever = 1;
    caps_hold_control(1);
    caps_write_entry(0, 1, CAP_A, 0, 1);
    caps_wait_published();
    cap_window(ids, depths, reads_only, base);
    cap_report("table at reset for the three", base, ids);
    cap_reads(CAP_A, 0, 1);
    cap_reads(CAP_A, 1, 1);
    cap_wait_parked(2, 20us);
    cap_window(ids, depths, reads_only, two);
    cap_report("two reads of A parked", two, ids);
    cap_reads(CAP_A, 2, 1);
    cap_wait_parked(3, 20us);
    cap_window(ids, depths, reads_only, three);
    cap_report("three reads of A parked", three, ids);
    $display("RATE reads of the three: %0.3f Gb/s at reset, %0.3f with two parked, %0.3f with three parked (four credits carry 2.48)",
             base.completion_gbps(), two.completion_gbps(), three.completion_gbps());
    if (two.completion_gbps() + (caps_fault == "rate" ? -1.0 : 0.0) < base.completion_gbps())
      case_fail($sformatf("with two reads parked the three read %0.3f Gb/s, below their %0.3f with the table at reset",
                          two.completion_gbps(), base.completion_gbps()));
    if (two.write_gbps() < base.write_gbps())
      case_fail($sformatf("with two reads parked the three write %0.3f Gb/s, below their %0.3f with the table at reset",
                          two.write_gbps(), base.write_gbps()));
    caps_write_entry(0, 1, CAP_A, 0, 0);
    cap_finish();
    caps_hold_control(0);
  endtask

  // Four requesters each capped at their share of the promised mix still carry 3.0 Gb/s each way.
  // The traffic is that of tb_rate_full, its reads spread over the four requesters at random.
  task automatic case_cap_share();
    bit ok;
    rate_meter meter;
    bit [15:0] ids[$] = '{CAP_A, CAP_B, CAP_C, CAP_D};
    int share = param_int("CAP", 9);
    time warmup = 1us * param_int("WARMUP_US", 50);
    time duration = 1us * param_int("DURATION_US", 200);
    time start;
    cap_start(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) begin
      endpoint[p].min_latency_ns = 40;
      endpoint[p].max_latency_ns = 120;
    end
    host.max_outstanding = 200;
    foreach (ids[k]) caps_write_entry(k, 1, ids[k], share, 1);
    caps_hold_ever = 1;
    caps_hold_control(1);
    caps_wait_published();
    host.requester_ids = ids;
    start = $time;
    meter = new(start + warmup, start + warmup + duration);
    host.meter = meter;
    for (int p = 0; p < 3; p++) endpoint[p].meter = meter;
    fork
      rate_traffic(512, "dword", start + warmup + duration);
      begin
        #(warmup);
        cap_sample(duration);
      end
    join
    drain(400us);
    cap_report($sformatf("four requesters capped at %0d", share), meter, ids);
    for (int s = 0; s < 4; s++) $display("RATE slot %0d: most counted %0d, %0d parks", s, caps_max_count[s], caps_parks_by_slot[s]);
    if (meter.write_gbps() < 3.0) case_fail($sformatf("writes %0.3f Gb/s below 3.0", meter.write_gbps()));
    if (meter.completion_gbps() < 3.0) case_fail($sformatf("completions %0.3f Gb/s below 3.0", meter.completion_gbps()));
    caps_hold_control(0);
  endtask

  // Random traffic from several requesters with link losses, upstream flushes, unsupported
  // requests and byte-count errors, then idle with every count back to 0
  task automatic case_cap_random();
    bit ok;
    bit [15:0] ids[$] = '{CAP_A, CAP_B, CAP_C, CAP_D, CAP_E, 16'h0A00, 16'h0B00};
    int rounds = param_int("ROUNDS", 12);
    int caps[5];
    bit hold[5];
    cap_start(ok);
    if (!ok) return;
    caps_hold_ever = 1;
    for (int round = 0; round < rounds; round++) begin
      string event_name = "none";
      if (round % 3 == 0) begin
        for (int e = 0; e < 5; e++) begin
          caps[e] = $urandom_range(4);
          hold[e] = $urandom_range(3) != 0;
          caps_write_entry(e, 1, ids[e], caps[e], hold[e]);
        end
        caps_write_unlisted(1 + $urandom_range(2), 1);
        caps_hold_control($urandom_range(1));
        caps_wait_published();
      end
      for (int p = 0; p < 3; p++) begin
        endpoint[p].min_latency_ns = 40;
        endpoint[p].max_latency_ns = 2000;
        if ($urandom_range(2) == 0) endpoint[p].byte_count_faults = 1;
        if ($urandom_range(2) == 0) begin
          endpoint[p].status_faults = 1;
          endpoint[p].fault_status = $urandom_range(1) ? STATUS_UR : STATUS_CA;
        end
      end
      fork
        foreach (ids[k]) begin
          automatic bit [15:0] id = ids[k];
          fork cap_requester_reads(id, param_int("COUNT", 12), 800, 1); join_none
        end
        traffic_all_ports(6, 4, 256, 100, 0, 1200);
        begin
          #(1ns * $urandom_range(20000, 5000));
          case ($urandom_range(3))
            0: begin
              int p = $urandom_range(2);
              event_name = $sformatf("port %0d lost", p);
              model.port_lost(p);
              port_link[p].stop_clock(5us);
            end
            1: begin
              // The round ends only once the bridge has seen the stop, so that the
              // register writes after it wait for the link to come up again
              time stop;
              event_name = "upstream flush";
              host_link.stop_clock(3us);
              stop = $time + 20us;
              while (host_link.link_up && $time < stop) #100ns;
            end
            default: ;
          endcase
        end
      join
      cap_wait_generators();
      $display("[%0t] tb: round %0d, event %s", $time, round, event_name);
      if (event_name == "upstream flush") wait_host_up(300us);
      for (int p = 0; p < 3; p++) if (model.port_mode[p] != 0) restore_port(p, 300us);
      for (int p = 0; p < 3; p++) begin
        endpoint[p].byte_count_faults = 0;
        endpoint[p].status_faults = 0;
      end

      // Reads at a cap of 0 wait for good, so those caps are lifted to 1 for the drain
      for (int e = 0; e < 5; e++)
        if (caps[e] == 0) begin
          caps[e] = 1;
          caps_write_entry(e, 1, ids[e], 1, hold[e]);
        end
      caps_wait_published();
      drain(400us);
      #2us;
      caps_expect_counts($sformatf("idle after round %0d (%s)", round, event_name), 1);
    end

    // Quarantined tags go with a retrain of every port
    for (int p = 0; p < 3; p++) model.port_lost(p);
    host.register_write(REG_CONTROL, 32'h0000_7007);
    #2us;
    for (int p = 0; p < 3; p++) restore_port(p, 300us);
    caps_hold_control(0);
    cap_finish();
  endtask

  task automatic run_cap_case(string name, output bit found);
    found = 1'b1;
    if (name == "tb_cap_registers") case_cap_registers();
    else if (name == "tb_cap_lowered") case_cap_lowered();
    else if (name == "tb_cap_zero") case_cap_zero();
    else if (name == "tb_cap_all_entries") case_cap_all_entries();
    else if (name == "tb_cap_id_rewrite") case_cap_id_rewrite();
    else if (name == "tb_cap_collision") case_cap_collision();
    else if (name == "tb_cap_write_cycle") case_cap_write_cycle();
    else if (name == "tb_cap_parked_order") case_cap_parked_order();
    else if (name == "tb_cap_errors") case_cap_errors();
    else if (name == "tb_cap_down_port") case_cap_down_port();
    else if (name == "tb_cap_port_reenable") case_cap_port_reenable();
    else if (name == "tb_cap_held_count") case_cap_held_count();
    else if (name == "tb_cap_mask_crc") case_cap_mask_crc();
    else if (name == "tb_cap_mask_from_host") case_cap_mask_from_host();
    else if (name == "tb_cap_deep_queue") case_cap_deep_queue(1);
    else if (name == "tb_cap_deep_queue_old") case_cap_deep_queue(0);
    else if (name == "tb_cap_coupling") case_cap_coupling();
    else if (name == "tb_cap_share") case_cap_share();
    else if (name == "tb_cap_random") case_cap_random();
    else found = 1'b0;
  endtask
`endif
