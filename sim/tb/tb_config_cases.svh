// Cases of configuration changes in flight: enables, register writes and core resets

  // In-band register bus at the register bank in reg_clk
  // The netlist keeps no such names, so there the cases stop before they use them
  logic config_no_probe = 1'b0;

`ifndef TB_CONFIG_PATHS
  `define TB_CONFIG_PATHS
`ifdef TB_NETLIST
  `define TB_CONFIG_IB_REQ      config_no_probe
  `define TB_CONFIG_IB_WRITE    config_no_probe
  `define TB_CONFIG_IB_ADDR     config_no_probe
  `define TB_CONFIG_IB_WDATA    config_no_probe
  `define TB_CONFIG_CORE_IB_REQ config_no_probe
`else
  `define TB_CONFIG_IB_REQ      dut.u_regs.u_bank.ib_req
  `define TB_CONFIG_IB_WRITE    dut.u_regs.u_bank.ib_write
  `define TB_CONFIG_IB_ADDR     dut.u_regs.u_bank.ib_addr
  `define TB_CONFIG_IB_WDATA    dut.u_regs.u_bank.ib_wdata
  `define TB_CONFIG_CORE_IB_REQ dut.u_regs.core_ib_req
`endif
`endif

  localparam int CONFIG_LAST_DOWN = 'h20;

  int config_page;
  int config_io;

  // Addresses that no other request of the case uses, so a request is known by its address
  function automatic bit [63:0] config_memory_address(int p, int bytes);
    int offset = 4 * $urandom_range((4096 - bytes) / 4);
    config_page++;
    return default_port_base(p) + 64'h0080_0000 + 64'(config_page) * 4096 + 64'(offset);
  endfunction

  function automatic bit [63:0] config_io_address(int p);
    config_io++;
    return default_port_base(p) + 64'h0060_0000 + 64'(4 * config_io);
  endfunction

  function automatic tlp_item config_write_item(bit [63:0] address, int dwords);
    bit [7:0] data[$];
    random_data(4 * dwords, data);
    return make_item(request_descriptor(KIND_MWR, address, dwords, host.requester_ids[0], 8'h00, 3'd0, 3'd0), data, 0);
  endfunction

  function automatic tlp_item config_register_item(int offset, bit [31:0] value);
    bit [7:0] data[$];
    for (int b = 0; b < 4; b++) data.push_back(value[8*b +: 8]);
    return make_item(request_descriptor(KIND_MWR, model.bar0_base() + 64'(offset), 1, host.requester_ids[0], 8'h00,
                                        3'd0, 3'd0), data, 0);
  endfunction

  // One host frame
  // The agent packs its whole queue into the next frame, so requests queued in one time step
  // with the queue empty travel together. Every TLP of a frame ends at the same time.
  task automatic config_send_frame(tlp_item items[$], string what, output request_record records[$]);
    time stop = $time + 20us;
    records.delete();
    while ((host_link.queued() != 0 || host_link.credits_left(0) < items.size()) && $time < stop) #50ns;
    foreach (items[k]) begin
      request_record r;
      host.send_raw(items[k], r);
      records.push_back(r);
    end
    while (items[$].t_sent_last == 0 && $time < stop) #50ns;
    foreach (items[k])
      if (items[k].t_sent_last == 0 || items[k].t_sent_last != items[0].t_sent_last) begin
        case_fail($sformatf("%s: the host did not send its %0d TLPs in one frame", what, items.size()));
        return;
      end
  endtask

  task automatic config_wait_host_idle(time limit = 40us);
    time stop = $time + limit;
    while ((host_link.queued() != 0 || host_link.unacknowledged() != 0) && $time < stop) #100ns;
  endtask

  // Free posted credits at the host, (limit - consumed) mod 16, once it is idle
  task automatic config_expect_host_credits(string what);
    time stop = $time + 20us;
    config_wait_host_idle();
    while ((host_link.credits_left(0) != 15 || host_link.credits_left(1) != 7) && $time < stop) #100ns;
    if (host_link.credits_left(0) != 15)
      case_fail($sformatf("%s: the host has %0d of 15 posted credits free at idle", what, host_link.credits_left(0)));
    if (host_link.credits_left(1) != 7)
      case_fail($sformatf("%s: the host has %0d of 7 non-posted credits free at idle", what,
                          host_link.credits_left(1)));
  endtask

  task automatic config_wait_sweep_end(int p);
    bit [31:0] status;
    time stop = $time + 40us;
    do begin
      read_register(REG_STATUS, status);
      if (!status[8 + p]) return;
      #500ns;
    end while ($time < stop);
    case_fail($sformatf("port %0d: lost-link sweep still running 40 us after the disable (STATUS 0x%08h)", p, status));
  endtask

  // Writes of one frame behind a CONTROL write, each delivered or dropped and counted once
  class config_burst;
    int        port;
    bit [63:0] address[$];
    int        dropped_before;
    int        received_before;
  endclass

  task automatic config_burst_start(config_burst burst, int p, int writes, bit [31:0] control, string what);
    tlp_item items[$];
    request_record records[$];
    bit [31:0] value;
    burst.port = p;
    burst.address.delete();
    read_register(REG_DROP_POSTED + 4 * p, value);
    burst.dropped_before = int'(value);
    burst.received_before = endpoint[p].writes_received;
    items.push_back(config_register_item(REG_CONTROL, control));
    for (int n = 0; n < writes; n++) begin
      bit [63:0] address = config_memory_address(p, 32);
      burst.address.push_back(address);
      items.push_back(config_write_item(address, 8));
    end
    config_send_frame(items, what, records);
  endtask

  task automatic config_burst_check(config_burst burst, bit none_delivered, string what);
    bit [31:0] value;
    int p = burst.port;
    int delivered = 0;
    int received;
    int dropped;
    foreach (burst.address[k]) if (endpoint[p].memory.exists(burst.address[k])) delivered++;
    received = endpoint[p].writes_received - burst.received_before;
    read_register(REG_DROP_POSTED + 4 * p, value);
    dropped = int'(value) - burst.dropped_before;
    $display("[%0t] tb: %s: %0d writes sent, %0d delivered, %0d received at the endpoint, DROP_POSTED_%0d rose by %0d",
             $time, what, burst.address.size(), delivered, received, p, dropped);
    if (none_delivered && delivered != 0)
      case_fail($sformatf("%s: %0d of %0d writes behind the disabling CONTROL write reached endpoint %0d", what,
                          delivered, burst.address.size(), p));
    if (received != delivered)
      case_fail($sformatf("%s: endpoint %0d received %0d writes for %0d delivered", what, p, received, delivered));
    if (delivered + dropped != burst.address.size())
      case_fail($sformatf("%s: %0d writes sent, %0d delivered and DROP_POSTED_%0d rose by %0d", what,
                          burst.address.size(), delivered, p, dropped));
  endtask

  // Posted writes behind an in-band CONTROL write of the same frame
  // Each round clears one port's enable and sends it one to three writes in that frame.
  // Once every port is off they are enabled again together and the rounds go on.
  task automatic case_enable_inband_off();
    bit ok;
    int rounds = param_int("ROUNDS", 6);
    bring_up(ok);
    if (!ok) return;
    for (int round = 0; round < rounds && case_errors == 0; round++) begin
      config_burst burst = new();
      int p = round % 3;
      int writes = 1 + (round + round / 3) % 3;
      string what = $sformatf("round %0d, port %0d disabled with %0d writes behind", round, p, writes);
      if (!model.port_enabled(p)) begin
        host.register_write(REG_CONTROL, 32'h7);
        for (int q = 0; q < 3; q++) restore_port(q, 300us);
        if (case_errors != 0) return;
      end
      model.port_lost(p);
      config_burst_start(burst, p, writes, model.registers[REG_CONTROL] & ~(32'h1 << p), what);
      config_wait_host_idle();
      #5us;
      config_burst_check(burst, 1, what);
      config_expect_host_credits(what);
    end
  endtask

  // Posted writes behind an in-band CONTROL write that enables their port again. Every port
  // is disabled and settled, then each gets its own frame that enables it with three writes.
  task automatic case_enable_inband_on();
    bit ok;
    int passes = param_int("ROUNDS", 2);
    bring_up(ok);
    if (!ok) return;
    for (int pass = 0; pass < passes && case_errors == 0; pass++) begin
      config_burst burst[3];
      for (int p = 0; p < 3; p++) model.port_lost(p);
      host.register_write(REG_CONTROL, 32'h0);
      for (int p = 0; p < 3; p++) config_wait_sweep_end(p);
      #5us;
      config_expect_host_credits($sformatf("pass %0d, every port disabled", pass));
      if (case_errors != 0) return;
      for (int p = 0; p < 3; p++) begin
        burst[p] = new();
        config_burst_start(burst[p], p, 3, model.registers[REG_CONTROL] | (32'h1 << p),
                           $sformatf("pass %0d, port %0d enabled with 3 writes behind", pass, p));
      end
      for (int p = 0; p < 3; p++) restore_port(p, 300us);
      config_wait_host_idle();
      #5us;
      for (int p = 0; p < 3; p++)
        config_burst_check(burst[p], 0, $sformatf("pass %0d, port %0d enabled with 3 writes behind", pass, p));
      config_expect_host_credits($sformatf("pass %0d, after the enabling frames", pass));
    end
    if (case_errors != 0) return;
    traffic_all_ports(10, 4, 512, 50, 0);
    drain();
  endtask

  // Requests answered with CA against the frames of the downstream link
  // The bridge's transmit probes give the time at which the PHY takes the header of each
  // frame, upstream and downstream alike, so both times are taken at the same point.
  function automatic int config_down_credits_left(int p, bit non_posted);
`ifdef TB_NETLIST
    return -1;
`else
    case (p)
      0: return non_posted ? int'(dut.g_link[1].u_link.transmit.left_np) : int'(dut.g_link[1].u_link.transmit.left_p);
      1: return non_posted ? int'(dut.g_link[2].u_link.transmit.left_np) : int'(dut.g_link[2].u_link.transmit.left_p);
      default: return non_posted ? int'(dut.g_link[3].u_link.transmit.left_np) : int'(dut.g_link[3].u_link.transmit.left_p);
    endcase
`endif
  endfunction

  request_record config_records[$];

  // Failures of the port's state are reported after every round has checked its requests
  string config_state_errors[$];

  function automatic void config_state_fail(string reason);
    config_state_errors.push_back(reason);
    $display("[%0t] tb: state check failed: %s", $time, reason);
  endfunction

  // CA completions by requester and tag, at the time the upstream PHY took their frame header
  function automatic void config_ca_times(time after, time_index at);
    foreach (probe_phy_take[0].lists[key]) begin
      bit [31:0] dw1 = key.substr(9, 16).atohex();
      bit [7:0] tag = 8'(key.substr(17, 18).atohex());
      time_list headers = probe_phy_take[0].lists[key];
      if (key.getc(0) != "c" || dw1[13:11] != STATUS_CA) continue;
      foreach (headers.values[k])
        if (headers.values[k] > after) at.add($sformatf("%0d", bridge_model::key_of(dw1[31:16], tag)), headers.values[k]);
    end
    foreach (at.lists[slot]) at.lists[slot].values.sort();
  endfunction

  task automatic config_check_late(int p, time round_start, string what);
    time_index ca_at = new();
    int answered = 0;
    int framed_before = 0;
    int late = 0;
    config_ca_times(round_start, ca_at);
    foreach (config_records[k]) begin
      request_record r = config_records[k];
      time_list frames;
      string key = item_key(r.host_item, 0);
      time ca = ca_at.find($sformatf("%0d", bridge_model::key_of(r.requester_id, r.tag)), r.t_issue);
      if (ca == 0) continue;
      answered++;
      if (!probe_phy_take[1 + p].lists.exists(key)) continue;
      frames = probe_phy_take[1 + p].lists[key];
      foreach (frames.values[j]) begin
        time framed = frames.values[j];
        if (framed < round_start) continue;
        if (framed <= ca) framed_before++;
        else begin
          late++;
          if (late == 1)
            case_fail($sformatf("%s: %s answered with CA whose frame started upstream at %0t, framed on the downstream link at %0t",
                                what, r.describe(), ca, framed));
        end
      end
    end
    $display("[%0t] tb: %s: %0d of %0d requests answered with CA, %0d of them framed downstream before their CA left, %0d after",
             $time, what, answered, config_records.size(), framed_before, late);
  endtask

  task automatic config_write_control(bit spi_path, bit [31:0] value);
    if (spi_path) begin
      spi.write_register(REG_CONTROL, value);
      #1us;
      model.register_write(REG_CONTROL, value);
    end
    else host.register_write(REG_CONTROL, value);
  endtask

  // Reads and I/O writes to one port, with the CONTROL write that disables it 1 to 6 us
  // after the first of them. The host keeps at most two requests queued, so the write
  // goes out at about its time and the requests after it meet a disabled port.
  task automatic config_disable_round(int p, bit spi_path, time spi_time, int round, output bit ok);
    string what = $sformatf("round %0d, port %0d disabled in-band", round, p);
    int offset_ns = $urandom_range(6000, 1000);
    bit [31:0] downs_before;
    bit [31:0] downs;
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] dropped_before;
    bit [31:0] ca_before;
    time round_start;
    bit [31:0] control = model.registers[REG_CONTROL];
    int flushes_before;
    int errors_before;
    if (spi_path) what = $sformatf("round %0d, port %0d disabled over SPI", round, p);
    ok = 0;

    read_register(link_register(1 + p, LINK_DOWNS), downs_before);
    flushes_before = endpoint[p].flushes;
    config_records.delete();
    round_start = $time;
    $display("[%0t] tb: %s, %0d ns after the first request", $time, what, offset_ns);
    fork
      begin
        if (spi_path) #(spi_time - 1ns * offset_ns);
        for (int k = 0; k < 40; k++) begin
          request_record r;
          while (host_link.queued() >= 2) #20ns;
          if (k % 4 == 3) host.read(config_io_address(p), 4, r, KIND_IOWR, $urandom);
          else begin
            int bytes = random_size(4, 512);
            host.read(config_memory_address(p, bytes), bytes, r);
          end
          config_records.push_back(r);
        end
      end
      begin
        if (!spi_path) #(1ns * offset_ns);
        model.port_lost(p);
        config_write_control(spi_path, control & ~(32'h1 << p));
      end
    join
    begin
      time stop = $time + 60us;
      foreach (config_records[k]) while (!config_records[k].closed && $time < stop) #100ns;
      foreach (config_records[k])
        if (!config_records[k].closed) begin
          case_fail($sformatf("%s: %s not answered 60 us after the disable", what, config_records[k].describe()));
          return;
        end
    end
    config_wait_sweep_end(p);
    #2us;
    config_check_late(p, round_start, what);
    ok = 1;

    // The port's link is down while it is disabled
    read_register(REG_STATUS, status);
    if (status[1 + p])
      config_state_fail($sformatf("%s: STATUS 0x%08h shows the link of the disabled port up", what, status));
    if (status_led_n[1 + p] !== 1'b1)
      config_state_fail($sformatf("%s: status_led_n %b shows the link of the disabled port up", what, status_led_n));
    if (alert_n !== 1'b1) config_state_fail($sformatf("%s: alert_n is low with only a disabled port down", what));
    read_register(link_register(1 + p, LINK_DOWNS), downs);
    if (downs != downs_before + 1)
      config_state_fail($sformatf("%s: LINK_DOWNS of link %0d rose by %0d at the disable, expected 1", what,
                                  1 + p, downs - downs_before));
    read_register(link_register(1 + p, CONFIG_LAST_DOWN), value);
    if (value[2:0] != 3'd6)
      config_state_fail($sformatf("%s: LAST_DOWN of link %0d reads %0d, expected 6", what, 1 + p, value[2:0]));
    if (endpoint[p].flushes == flushes_before)
      config_state_fail($sformatf("%s: the endpoint was not flushed while the port was disabled", what));

    // Enabled again: the link comes up and carries traffic with no further loss
    errors_before = case_errors;
    config_write_control(spi_path, control);
    restore_port(p, 300us);
    if (case_errors != errors_before) begin
      ok = 0;
      return;
    end
    read_register(link_register(1 + p, LINK_DOWNS), value);
    if (value != downs)
      config_state_fail($sformatf("%s: LINK_DOWNS of link %0d rose by %0d at the enable", what, 1 + p, value - downs));
    downs = value;
    read_register(REG_DROP_POSTED + 4 * p, dropped_before);
    read_register(REG_ERR_CA + 4 * p, ca_before);
    random_traffic(p, 20, 4, 512, 50, 0, 200);
    drain();
    read_register(link_register(1 + p, LINK_DOWNS), value);
    if (value != downs)
      config_state_fail($sformatf("%s: link %0d went down under traffic after the enable", what, 1 + p));
    read_register(REG_DROP_POSTED + 4 * p, value);
    if (value != dropped_before)
      config_state_fail($sformatf("%s: DROP_POSTED_%0d rose by %0d under traffic after the enable", what, p,
                                  value - dropped_before));
    read_register(REG_ERR_CA + 4 * p, value);
    if (value != ca_before)
      config_state_fail($sformatf("%s: ERR_CA_%0d rose by %0d under traffic after the enable", what, p,
                                  value - ca_before));

    // Idle: every credit and tag back
    config_expect_host_credits(what);
    #2us;
    if (config_down_credits_left(p, 0) != port_cfg[p].init_posted_slots ||
        config_down_credits_left(p, 1) != port_cfg[p].init_np_slots)
      config_state_fail($sformatf("%s: link %0d has %0d posted and %0d non-posted credits left at idle, expected %0d and %0d",
                                  what, 1 + p, config_down_credits_left(p, 0), config_down_credits_left(p, 1),
                                  port_cfg[p].init_posted_slots, port_cfg[p].init_np_slots));
    read_register(port_register(p, 'h14), value);
    if (value[8:0] != 0 || value[24:16] != 0)
      config_state_fail($sformatf("%s: PORT%0d_STATUS 0x%08h at idle, expected no tag in use or quarantined", what,
                                  p, value));
    if (endpoint[p].pending_count() != 0)
      config_state_fail($sformatf("%s: endpoint %0d still owes %0d reads at idle", what, p, endpoint[p].pending_count()));
  endtask

  task automatic case_disable_no_late_request();
    bit ok;
    bit spi_path = param_string("VIA", "inband") == "spi";
    int rounds = param_int("ROUNDS", 3);
    time spi_time;
    bring_up(ok);
    if (!ok) return;
`ifdef TB_NETLIST
    case_fail("the frame probes are not reachable in the netlist");
    return;
`endif
    for (int p = 0; p < 3; p++) begin
      endpoint[p].min_latency_ns = 20;
      endpoint[p].max_latency_ns = 200;
    end
    // An SPI write of the value CONTROL holds, to time the SPI writes
    begin
      time start = $time;
      spi.write_register(REG_CONTROL, model.registers[REG_CONTROL]);
      spi_time = $time - start;
    end
    config_state_errors.delete();
    for (int round = 0; round < rounds; round++) begin
      bit ok_round;
      config_disable_round((round + 1) % 3, spi_path, spi_time, round, ok_round);
      if (!ok_round) break;
    end
    foreach (config_state_errors[k]) case_fail(config_state_errors[k]);
  endtask

  // Non-posted requests behind an in-band CONTROL write that disables their port
  // Decode must route a request by a CONTROL write ahead of it in the same frame, so the
  // request meets a disabled port and gets only the CA. Each round sends one frame of zero to
  // four window writes with their current values, the CONTROL write and one IOWr or MRd. Each
  // write ahead delays the core's copy in taking the CONTROL write by a few cycles, which
  // widens the time in which only decode's working copy has the port disabled.
  localparam bit [15:0] CONFIG_NP_REQUESTER = 16'h0C31;

  class config_np_round;
    int            port;
    int            writes;
    bit [3:0]      kind;
    int            dwords;
    bit [7:0]      tag;
    bit [63:0]     address;
    request_record record;
    string         what;
    bit            delivery_reported;
    bit            answers_reported;
  endclass

  function automatic string config_ns(time at);
    return $sformatf("%0.1f ns", real'(at) / 1000.0);
  endfunction

  // The request never reaches its endpoint, and the host gets exactly one completion for it, a CA
  function automatic void config_np_check(config_np_round round, bit show);
    int answers = 0;
    int aborts = 0;
    bit arrived = endpoint[round.port].arrived_at.exists(round.address);
    if (arrived && !round.delivery_reported) begin
      round.delivery_reported = 1;
      case_fail($sformatf("%s: the %s to 0x%0h reached endpoint %0d at %s, though the CONTROL write ahead of it in its frame (sent at %s) disabled the port",
                          round.what, kind_name(round.kind), round.address, round.port,
                          config_ns(endpoint[round.port].arrived_at[round.address]),
                          config_ns(round.record.host_item.t_sent_last)));
    end
    foreach (host.completions_kept[k]) begin
      bit [127:0] d = descriptor(host.completions_kept[k]);
      if (d[63:48] != CONFIG_NP_REQUESTER || d[71:64] != round.tag) continue;
      answers++;
      if (d[45:43] == STATUS_CA) aborts++;
    end
    if ((answers != 1 || aborts != 1) && !round.answers_reported) begin
      round.answers_reported = 1;
      case_fail($sformatf("%s: the host got %0d completions for the %s, %0d of them CA, expected exactly one CA",
                          round.what, answers, kind_name(round.kind), aborts));
    end
    if (show) begin
      string where = arrived ? "reached the endpoint" : "did not reach the endpoint";
      $display("[%0t] tb: %s: %0d completions, %0d of them CA, %s", $time, round.what, answers, aborts, where);
    end
  endfunction

  task automatic config_np_round_run(config_np_round round, output bit ok);
    int window_registers[$] = '{port_register(1, 'h0), port_register(0, 'h0), port_register(2, 'h0),
                                port_register(1, 'h8)};
    tlp_item items[$];
    request_record records[$];
    bit [7:0] payload[$];
    int p = round.port;
    int errors_before;
    int case_errors_before;
    time stop;
    ok = 0;

    // Idle bridge
    config_wait_host_idle();
    stop = $time + 20us;
    while (model.open_count() != 0 && $time < stop) #100ns;
    errors_before = model.errors;

    // One frame
    for (int n = 0; n < round.writes; n++)
      items.push_back(config_register_item(window_registers[n], model.registers[window_registers[n]]));
    items.push_back(config_register_item(REG_CONTROL, model.registers[REG_CONTROL] & ~(32'h1 << p)));
    if (round.kind == KIND_IOWR) begin
      round.address = config_io_address(p);
      random_data(4, payload);
    end
    else round.address = config_memory_address(p, 4 * round.dwords);
    items.push_back(make_item(request_descriptor(round.kind, round.address, round.dwords, CONFIG_NP_REQUESTER,
                                                 round.tag, 3'd0, 3'd0), payload, 1));
    model.port_lost(p);
    case_errors_before = case_errors;
    config_send_frame(items, round.what, records);
    round.record = records[$];
    if (case_errors != case_errors_before) return;

    // Its CA, then the end of the sweep
    stop = $time + 40us;
    while (!round.record.closed && $time < stop) #100ns;
    config_wait_sweep_end(p);
    #2us;

    config_np_check(round, 1);
    if (!round.record.closed) begin
      case_fail($sformatf("%s: %s not answered 40 us after its frame", round.what, round.record.describe()));
      return;
    end
    if (model.errors != errors_before)
      case_fail($sformatf("%s: the scoreboard reported %0d errors in the round", round.what,
                          model.errors - errors_before));
    config_expect_host_credits(round.what);
    ok = 1;
  endtask

  // A link needs about 81 us to train again once its port is enabled, so each wave disables the
  // three ports in turn and enables them together. Port 1 goes first, while every port is enabled and up. The waves
  // walk each port through the ten pairs of writes ahead and kind, four waves covering every
  // pair once and ten waves every pair on every port.
  task automatic case_disable_np_inband();
    bit ok;
    int waves = param_int("WAVES", 4);
    int order[3] = '{1, 2, 0};
    int first_pair[3] = '{8, 0, 4};
    int read_dwords[$] = '{1, 16, 5, 12, 3, 9, 14, 7, 2, 11, 4, 15, 8, 13, 6, 10};
    int reads = 0;
    int delivered = 0;
    config_np_round rounds[$];
    bring_up(ok);
    if (!ok) return;
    host.keep_completions = 1;
    for (int p = 0; p < 3; p++) endpoint[p].keep_arrivals = 1;

    for (int wave = 0; wave < waves; wave++) begin
      bit spi_path = wave % 2;
      int errors_before;
      for (int k = 0; k < 3; k++) begin
        config_np_round round = new();
        int p = order[k];
        int pair = (wave + first_pair[p]) % 10;
        round.port = p;
        round.writes = 4 - pair / 2;
        round.kind = (pair % 2) ? KIND_MRD : KIND_IOWR;
        round.dwords = 1;
        if (round.kind == KIND_MRD) begin
          round.dwords = read_dwords[reads % read_dwords.size()];
          reads++;
        end
        round.tag = 8'(rounds.size());
        round.what = $sformatf("round %0d (wave %0d, port %0d, %s, %0d writes ahead)", rounds.size(), wave, p,
                               round.kind == KIND_MRD ? $sformatf("MRd of %0d dwords", round.dwords) : "IOWr",
                               round.writes);
        rounds.push_back(round);
        config_np_round_run(round, ok);
        if (!ok) return;
      end

      // Every port enabled again
      errors_before = case_errors;
      config_write_control(spi_path, 32'h7);
      for (int p = 0; p < 3; p++) restore_port(p, 300us);
      if (case_errors != errors_before) return;
      foreach (rounds[k]) config_np_check(rounds[k], 0);
    end

    traffic_all_ports(4, 4, 512, 50, 0);
    drain();
    foreach (rounds[k]) begin
      config_np_check(rounds[k], 0);
      if (rounds[k].delivery_reported) delivered++;
    end
    $display("[%0t] tb: %0d rounds, %0d requests reached their disabled port's endpoint", $time, rounds.size(),
             delivered);
  endtask

  // Register bus probe
  // While the reg_clk side holds an in-band request, its address, data and write bit must
  // not change, a core reset included. The bus is sampled at every reg_clk edge.
  bit          config_watch_bus;
  int          config_bus_changes;
  string       config_bus_first;
  bit          config_bus_held;
  logic [43:0] config_bus_last;

`ifndef TB_NETLIST
  always @(posedge `TB_REG_CLOCK) begin
    logic [43:0] bus;
    bus = {`TB_CONFIG_IB_WRITE, `TB_CONFIG_IB_ADDR, `TB_CONFIG_IB_WDATA};
    if (!config_watch_bus || `TB_CONFIG_IB_REQ !== 1'b1) config_bus_held = 0;
    else begin
      if (config_bus_held && bus !== config_bus_last) begin
        config_bus_changes++;
        if (config_bus_changes == 1)
          config_bus_first = $sformatf("in-band register bus changed at %0t while its request was pending, write %0b word 0x%03h data 0x%08h to write %0b word 0x%03h data 0x%08h (core reset %0b)",
                                       $time, config_bus_last[43], config_bus_last[42:32], config_bus_last[31:0],
                                       bus[43], bus[42:32], bus[31:0], `TB_CORE_RESET_NET);
      end
      config_bus_last = bus;
      config_bus_held = 1;
    end
  end
`endif

  // Read-write registers whose value the core reset must leave alone
  function automatic void config_rw_registers(output int offsets[$]);
    offsets = '{REG_CONTROL, REG_BAR0_LO, 'h14, REG_BRIDGE_ID, REG_UNLISTED_CAP, REG_HOLD_CONTROL};
    for (int p = 0; p < 3; p++) for (int field = 0; field <= 'h10; field += 4) offsets.push_back(port_register(p, field));
    for (int e = 0; e < 8; e++) offsets.push_back(REG_REQ_CAP + REG_REQ_STRIDE * e);
  endfunction

  // In-band register writes with the core reset alone at many phases
  // Each round queues three writes to window, limit, ID and cap registers and resets the
  // core at its own phase after the first of them reaches the register file's core side.
  // Once the links are back, every read-write register must hold its value from before
  // the round or the value written, and the bus probe must have seen the bus held.
  // Reset edges are clean in simulation, so a write hit by the reset applies whole or with
  // the cleared bus, never with a mix of old and cleared bits, and the read-back cannot show
  // that mix. The probe shows the cause instead: a bus that changes under a pending request
  // lets the routed skew of the reset net mix its bits on the board.
  task automatic case_reset_core_inband_write();
    bit ok;
    int first = param_int("FIRST_ROUND", 0);
    int rounds = param_int("ROUNDS", 3);
    int offsets[$];
    int targets[$] = '{port_register(0, 'h8), port_register(1, 'h0), REG_BRIDGE_ID, port_register(2, 'hC),
                       REG_REQ_CAP + REG_REQ_STRIDE * 3, port_register(1, 'h10), port_register(2, 'h4),
                       REG_UNLISTED_CAP, port_register(0, 'h0)};
    bit [31:0] values[$] = '{32'h8FFF_FFFF, 32'h5A5A_A5A7, 32'h0000_0ABC, 32'h0000_0003, 32'h0012_3456, 32'h0000_001E,
                             32'h0000_0001, 32'h0033_0000, 32'h4000_1004};
    int phases_ns[$] = '{146, 37, 233, 318, 91, 402, 517, 689, 866, 1043};
    int changes_seen = 0;
    bring_up(ok);
    if (!ok) return;
`ifdef TB_NETLIST
    case_fail("the register bus probe is not reachable in the netlist");
    return;
`endif
    config_rw_registers(offsets);
    config_watch_bus = 1;
    for (int round = first; round < first + rounds && round < phases_ns.size(); round++) begin
      bit [31:0] prior[int];
      bit [31:0] written[int];
      request_record reads[$];
      time phase = 1ns * phases_ns[round] + 1ps * $urandom_range(999);
      string what;
      foreach (offsets[k]) prior[offsets[k]] = model.registers.exists(offsets[k]) ? model.registers[offsets[k]] : 0;
      for (int n = 0; n < 3; n++) begin
        int t = (3 * round + n) % targets.size();
        host.register_write(targets[t], values[t] ^ (32'h0101_0100 * round));
      end
      foreach (offsets[k]) written[offsets[k]] = model.registers.exists(offsets[k]) ? model.registers[offsets[k]] : 0;
      what = $sformatf("round %0d, core reset %0t after the first write reached the core side", round, phase);
      // The inner fork keeps disable fork away from the agents' processes
      fork
        begin
          fork
            @(posedge `TB_CONFIG_CORE_IB_REQ);
            #20us;
          join_any
          disable fork;
        end
      join
      if (`TB_CONFIG_CORE_IB_REQ !== 1'b1) begin
        case_fail($sformatf("round %0d: no in-band register request within 20 us", round));
        return;
      end
      #(phase);
      for (int p = 0; p < 3; p++) model.port_lost(p);
      pulse_domain_reset("core", 1us);
      begin
        time stop = $time + 10us;
        while (host_link.link_up && $time < stop) #100ns;
      end
      wait_host_up(300us);
      if (case_errors != 0) return;

      // Read back every read-write register, whose value either outcome may give. BRIDGE_ID
      // is read over SPI first, because every in-band completion carries it.
      begin
        bit [31:0] id;
        spi.read_register(REG_BRIDGE_ID, id);
        model.registers[REG_BRIDGE_ID] = id;
      end
      foreach (offsets[k]) begin
        request_record r;
        host.read(model.bar0_base() + 64'(offsets[k]), 4, r);
        r.register_mask = 0;
        reads.push_back(r);
      end
      begin
        time stop = $time + 100us;
        foreach (reads[k]) while (!reads[k].closed && $time < stop) #100ns;
      end
      foreach (offsets[k]) begin
        int o = offsets[k];
        bit [31:0] got = reads[k].register_value;
        if (!reads[k].closed) begin
          case_fail($sformatf("%s: read of 0x%04h never completed", what, o));
          return;
        end
        if (got != prior[o] && got != written[o])
          case_fail($sformatf("%s: register 0x%04h reads 0x%08h, 0x%08h before the round and 0x%08h written", what, o,
                              got, prior[o], written[o]));
        else if (written[o] != prior[o] && got == written[o])
          $display("[%0t] tb: %s: 0x%04h holds the written value 0x%08h", $time, what, o, got);
        else if (written[o] != prior[o])
          $display("[%0t] tb: %s: 0x%04h holds the old value 0x%08h", $time, what, o, got);
        model.registers[o] = got;
      end
      if (config_bus_changes != changes_seen) begin
        case_fail($sformatf("%s: %s (%0d changes so far)", what, config_bus_first, config_bus_changes));
        changes_seen = config_bus_changes;
      end
    end
    config_watch_bus = 0;

    // The ports come back and route by the registers
    for (int p = 0; p < 3; p++) restore_port(p, 300us);
    if (case_errors != 0) return;
    program_windows();
    traffic_all_ports(5, 4, 512, 50, 0);
    drain();
  endtask

  task automatic run_config_case(string name, output bit found);
    found = 1'b1;
    if (name == "tb_enable_inband_off") case_enable_inband_off();
    else if (name == "tb_enable_inband_on") case_enable_inband_on();
    else if (name == "tb_disable_no_late_request") case_disable_no_late_request();
    else if (name == "tb_disable_np_inband") case_disable_np_inband();
    else if (name == "tb_reset_core_inband_write") case_reset_core_inband_write();
    else found = 1'b0;
  endtask
