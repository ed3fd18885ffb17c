// Named test cases, selected with +TEST

  localparam int LINK_DOWNS = 'h1C;
  localparam int LINK_REPLAYS = 'h18;

  function automatic int link_register(int link, int field);
    return REG_LINK_BASE + 'h40 * link + field;
  endfunction

  function automatic int port_register(int p, int field);
    return REG_PORT_BASE + REG_PORT_STRIDE * p + field;
  endfunction

  // Link-down counters of the bridge and retrains of the far ends stay at zero
  task automatic expect_no_link_loss(string what);
    bit [31:0] downs;
    for (int i = 0; i < 4; i++) begin
      read_register(link_register(i, LINK_DOWNS), downs);
      if (downs != 0) case_fail($sformatf("%s: link %0d went down %0d times", what, i, downs));
    end
    if (host_link.retrains != 0) case_fail($sformatf("%s: host link retrained %0d times", what, host_link.retrains));
    for (int p = 0; p < 3; p++)
      if (port_link[p].retrains != 0)
        case_fail($sformatf("%s: port %0d link retrained %0d times", what, p, port_link[p].retrains));
  endtask

  task automatic wait_pending(int p, int count, time limit);
    time stop = $time + limit;
    while (endpoint[p].pending_count() < count && $time < stop) #100ns;
    if (endpoint[p].pending_count() < count)
      case_fail($sformatf("port %0d endpoint holds %0d reads, expected %0d", p, endpoint[p].pending_count(), count));
  endtask

  task automatic wait_port_open(int p, int count, time limit);
    time stop = $time + limit;
    while (model.open_count_port(p) > count && $time < stop) #100ns;
  endtask

  // Port p comes back: far end trained, bridge reports it up and no sweep runs
  task automatic restore_port(int p, time limit);
    bit [31:0] status;
    time stop = $time + limit;
    bit ok = 0;
    while (!ok && $time < stop) begin
      #2us;
      if (!port_link[p].link_up || !host_link.link_up) continue;
      read_register(REG_STATUS, status);
      ok = status[1 + p] && !status[8 + p];
    end
    if (!ok) begin
      case_fail($sformatf("port %0d not back up %0t after the loss (STATUS 0x%08h, far end up %0d)", p, limit, status,
                          port_link[p].link_up));
      return;
    end
    model.port_restored(p);
  endtask

  task automatic wait_host_up(time limit);
    time stop = $time + limit;
    while (!host_link.link_up && $time < stop) #200ns;
    if (!host_link.link_up) case_fail("host link did not retrain");
  endtask

  // Reads and writes across all sizes and alignments, read back
  task automatic sweep_sizes(int p);
    int sizes[$] = '{4, 8, 60, 64, 124, 128, 132, 252, 256, 260, 384, 508, 512};
    int offsets[$] = '{0, 4, 124, 252};
    int page = 16;
    foreach (sizes[s]) begin
      foreach (offsets[o]) begin
        bit [63:0] address;
        bit [7:0] data[$];
        request_record r;
        int page_offset = offsets[o] + 512 * (s % 6);
        if (page_offset + sizes[s] > 4096) page_offset = 4096 - sizes[s];
        address = default_port_base(p) + 64'(page) * 4096 + 64'(page_offset);
        page++;
        random_data(sizes[s], data);
        if (sizes[s] <= 256) host.write(address, data);
        else begin
          bit [7:0] low[$] = data[0:255];
          bit [7:0] high[$] = data[256:$];
          host.write(address, low);
          host.write(address + 256, high);
        end
        host.read(address, sizes[s], r);
        if (o == 1) host.read(address + 64'h0010_0000, sizes[s], r);
      end
    end
  endtask

  task automatic case_smoke();
    bit ok;
    bring_up(ok);
    if (!ok) return;
    traffic_all_ports(10, 4, 512, 50, 0);
    drain();
  endtask

  task automatic case_link_training();
    bit ok;
    bit [31:0] value;
    bring_up(ok);
    if (!ok) return;
    read_register(REG_STATUS, value);
    if (value[7:0] != 8'hFF) case_fail($sformatf("STATUS 0x%08h after training, expected links up and trained", value));
    for (int lane = 0; lane < 12; lane++) begin
      read_register(REG_TRAIN_BASE + 4 * lane, value);
      if (!value[15]) case_fail($sformatf("lane %0d not reported trained (0x%08h)", lane, value));
      $display("tb: lane %0d tap %0d slips %0d nibble %0d", lane, value[8:0], value[10:9], value[11]);
    end
    spi.read_register(REG_STATUS, value);
    if (value[7:0] != 8'hFF) case_fail($sformatf("STATUS over SPI 0x%08h", value));
    if (status_led_n != 4'b0000) case_fail($sformatf("status LEDs %b with every link up", status_led_n));
    if (alert_n !== 1'b1) case_fail("alert asserted with every link up");
    traffic_all_ports(param_int("COUNT", 40), 4, 512, 50, 0, 200);
    drain();
    expect_no_link_loss("after training");
  endtask

  task automatic case_rw_sizes();
    bit ok;
    bring_up(ok);
    if (!ok) return;
    fork
      sweep_sizes(0);
      sweep_sizes(1);
      sweep_sizes(2);
    join
    drain(400us);
  endtask

  // Generic mixed traffic; the case list sets the endpoint behaviour
  task automatic case_traffic();
    bit ok;
    int count = param_int("COUNT", 100);
    bring_up(ok);
    if (!ok) return;
    traffic_all_ports(count, param_int("MIN_BYTES", 4), param_int("MAX_BYTES", 512),
                      param_int("WRITE_PERCENT", 40), param_int("ALIGNED", 0) != 0, param_int("GAP_NS", 0));
    drain(400us);
    expect_no_link_loss("after traffic");
  endtask

  task automatic case_io();
    bit ok;
    request_record r;
    bring_up(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++)
      for (int k = 0; k < 8; k++) begin
        bit [63:0] address = default_port_base(p) + 64'h40_0000 + 64'(16 * k);
        host.read(address, 4, r, KIND_IOWR, $urandom);
        host.read(address, 4, r, KIND_IORD);
        host.read(address + 4, 4, r, KIND_IORD);
      end
    drain();
  endtask

  task automatic case_stalls();
    bit ok;
    bring_up(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) endpoint[p].receive_stall_percent = 20;
    fork
      traffic_all_ports(param_int("COUNT", 80), 4, 512, 50, 0);
      begin
        repeat (20) begin
          #(1ns * $urandom_range(3000, 500));
          host.receive_paused = 1;
          #(1ns * $urandom_range(2000, 200));
          host.receive_paused = 0;
        end
      end
    join
    host.receive_paused = 0;
    for (int p = 0; p < 3; p++) endpoint[p].receive_stall_percent = 0;
    drain(400us);
    expect_no_link_loss("after stalls");
  endtask

  task automatic case_tag_pool_full();
    bit ok;
    bit [31:0] value;
    int writes_before;
    int limit;
    request_record r;
    bring_up(ok);
    if (!ok) return;
    limit = model.np_limit(0);
    endpoint[0].hold = 1;
    for (int k = 0; k < limit + 5; k++) host.read(random_address(0, 64, 0), 64, r);
    wait_pending(0, limit, 40us);
    #5us;
    if (endpoint[0].pending_count() != limit)
      case_fail($sformatf("endpoint holds %0d reads with the limit at %0d", endpoint[0].pending_count(), limit));
    read_register(port_register(0, 'h14), value);
    if (value[8:0] != 9'(limit)) case_fail($sformatf("PORT0_STATUS tags in use %0d, expected %0d", value[8:0], limit));

    // Posted writes pass the reads stalled for tags
    writes_before = endpoint[0].writes_received;
    for (int k = 0; k < 8; k++) begin
      bit [7:0] data[$];
      random_data(128, data);
      host.write(random_address(0, 128, 1), data);
    end
    #10us;
    if (endpoint[0].writes_received != writes_before + 8)
      case_fail($sformatf("%0d of 8 posted writes passed the stalled reads", endpoint[0].writes_received - writes_before));

    // Reads to another port still complete
    for (int k = 0; k < 4; k++) host.read(random_address(1, 64, 0), 64, r);
    endpoint[0].hold = 0;
    drain();
    read_register(port_register(0, 'h18), value);
    if (value[8:0] != 9'(limit)) case_fail($sformatf("PORT0_TAG_HWM %0d, expected %0d", value[8:0], limit));
    if (endpoint[0].max_pending > limit)
      case_fail($sformatf("endpoint saw %0d reads outstanding with the limit at %0d", endpoint[0].max_pending, limit));
    read_register(port_register(0, 'h14), value);
    if (value[8:0] != 0) case_fail($sformatf("PORT0_STATUS tags in use %0d after draining", value[8:0]));
  endtask

  // One port with the whole limit and unaligned 512-byte reads held at the endpoint: 94 reads of
  // 65 words fit the 6,144-word buffer and the next waits for space. Most held reads then end
  // with an error status from the endpoint, which frees their space without moving 48 KB.
  task automatic case_rob_full();
    bit ok;
    bit [31:0] value;
    int fit = 6144 / 65;
    int reads = fit + 6;
    request_record r;
    bring_up(ok);
    if (!ok) return;
    host.register_write(port_register(1, 'h10), 0);
    host.register_write(port_register(2, 'h10), 0);
    host.register_write(port_register(0, 'h10), 500);
    expect_register(port_register(0, 'h10), 132, '1, "NP limit after the clamp");
    endpoint[0].hold = 1;
    for (int k = 0; k < reads; k++) host.read(page_address(0, 4 + 8 * $urandom_range(63)), 512, r);
    begin
      time stop = $time + 100us;
      while (endpoint[0].reads_received < fit && $time < stop) #100ns;
    end
    #20us;
    if (endpoint[0].reads_received != fit)
      case_fail($sformatf("%0d reads reached the endpoint with room for %0d in the reorder buffer",
                          endpoint[0].reads_received, fit));
    read_register(port_register(0, 'h14), value);
    if (value[8:0] != 9'(fit)) case_fail($sformatf("PORT0_STATUS tags in use %0d, expected %0d", value[8:0], fit));
    endpoint[0].fail_pending(fit - 8, STATUS_UR);
    endpoint[0].hold = 0;
    drain(300us);
    if (endpoint[0].reads_received != reads)
      case_fail($sformatf("%0d of %0d reads reached the endpoint", endpoint[0].reads_received, reads));
  endtask

  task automatic case_bar0_inband();
    bit ok;
    request_record r;
    int unused[$] = '{'h001C, 'h0020, 'h003C, 'h005C, 'h007C, 'h00A0, 'h0124, 'h0230, 'h0330, 'h0FFC, 'h1FFC};
    bring_up(ok, 0);
    if (!ok) return;

    // Windows are off after reset
    for (int p = 0; p < 3; p++) begin
      expect_register(port_register(p, 'h0), 32'hFFFF_FFFC, '1, "window base low reset value");
      expect_register(port_register(p, 'h4), 32'hFFFF_FFFF, '1, "window base high reset value");
      expect_register(port_register(p, 'h8), 0, '1, "window limit low reset value");
      expect_register(port_register(p, 'hC), 0, '1, "window limit high reset value");
    end
    host.read(64'h0, 4, r);
    host.read(64'h0000_0000_4000_0000, 64, r);
    drain();
    program_windows();
    expect_register(REG_ID, 32'h534C_5450, '1, "ID");
    expect_register(REG_VERSION, 32'h0001_0001, '1, "VERSION");
    expect_register(REG_CONTROL, 32'h7, '1, "CONTROL reset value");
    expect_register(REG_BAR0_LO, 32'hFEB0_0000, '1, "BAR0_BASE_LO reset value");
    expect_register(REG_BRIDGE_ID, 32'h100, '1, "BRIDGE_ID reset value");
    for (int p = 0; p < 3; p++) expect_register(port_register(p, 'h10), 44, '1, "NP limit reset value");
    foreach (unused[k]) expect_register(unused[k], 0, '1, "unused offset");

    // Read-only registers ignore writes
    host.register_write(REG_ID, 32'hDEAD_BEEF);
    host.register_write(REG_VERSION, 32'h1234_5678);
    host.register_write('h0300, 32'h5555_5555);
    expect_register(REG_ID, 32'h534C_5450, '1, "ID after a write");
    expect_register('h0300, 0, '1, "ERR_MALFORMED after a write");

    // Read-write registers, the model checks every read
    host.register_write(REG_BRIDGE_ID, 32'hFFFF_1234);
    expect_register(REG_BRIDGE_ID, 32'h1234, '1, "BRIDGE_ID");
    for (int p = 0; p < 3; p++) host.read(random_address(p, 256, 0), 256, r);
    drain();
    host.register_write(REG_BRIDGE_ID, 32'h0100);
    host.register_write(REG_CONTROL, 32'h0000_0107);
    expect_register(REG_CONTROL, 32'h7, '1, "CONTROL after clearing counters");

    // Outstanding limits are clamped to a sum of 132
    host.register_write(port_register(0, 'h10), 60);
    expect_register(port_register(0, 'h10), 44, '1, "port 0 limit clamped");
    host.register_write(port_register(1, 'h10), 10);
    host.register_write(port_register(0, 'h10), 90);
    expect_register(port_register(0, 'h10), 78, '1, "port 0 limit clamped to the remainder");
    host.register_write(port_register(1, 'h10), 0);
    host.register_write(port_register(2, 'h10), 0);
    host.register_write(port_register(0, 'h10), 500);
    expect_register(port_register(0, 'h10), 132, '1, "port 0 limit with the whole sum, bits [7:0] of 500");
    host.register_write(port_register(0, 'h10), 44);
    host.register_write(port_register(1, 'h10), 44);
    host.register_write(port_register(2, 'h10), 44);
    expect_register(port_register(2, 'h10), 44, '1, "limits restored");

    // Window registers drop the low address bits, BAR0 takes single dwords only
    host.register_write(port_register(2, 'h8), default_port_base(2) + WINDOW_BYTES - 1);
    expect_register(port_register(2, 'h8), default_port_base(2) + WINDOW_BYTES - 4, '1, "limit bits [1:0] read 0");
    host.read(model.bar0_base(), 8, r);
    begin
      bit [7:0] data[$];
      random_data(8, data);
      host.write(model.bar0_base() + REG_BRIDGE_ID, data);
    end
    expect_register(REG_BRIDGE_ID, 32'h100, '1, "BRIDGE_ID after a two-dword write");

    // BAR0 itself moves
    host.register_write(REG_BAR0_LO, 32'hFEC0_1FFF);
    expect_register(REG_ID, 32'h534C_5450, '1, "ID through the moved BAR0");
    expect_register(REG_BAR0_LO, 32'hFEC0_0000, '1, "BAR0_BASE_LO low bits read 0");
    host.read(64'hFEB0_0000, 4, r);
    host.register_write(REG_BAR0_LO, 32'hFEB0_0000);
    expect_register(REG_ID, 32'h534C_5450, '1, "ID through BAR0 moved back");
    for (int p = 0; p < 3; p++) host.read(random_address(p, 64, 0), 64, r);
    drain();
  endtask

  task automatic spi_expect(int offset, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] got;
    spi.read_register(offset, got);
    if ((got & mask) != (value & mask))
      case_fail($sformatf("%s: SPI read of 0x%04h gave 0x%08h, expected 0x%08h", what, offset, got, value));
  endtask

  task automatic spi_write(int offset, bit [31:0] value);
    spi.write_register(offset, value);
    model.register_write(offset, value);
  endtask

  task automatic case_bar0_spi();
    bit ok;
    request_record r;
    bring_up(ok);
    if (!ok) return;
    spi_expect(REG_ID, 32'h534C_5450, '1, "ID");
    spi_expect(REG_VERSION, 32'h0001_0001, '1, "VERSION");
    spi_expect(REG_CONTROL, 32'h7, '1, "CONTROL");
    spi_expect(REG_BAR0_LO, 32'hFEB0_0000, '1, "BAR0_BASE_LO");
    spi_expect(port_register(1, 0), default_port_base(1), '1, "PORT1_BASE_LO written in-band");
    spi_expect(port_register(1, 4), default_port_base(1) >> 32, '1, "PORT1_BASE_HI written in-band");
    spi_expect('h0FFC, 0, '1, "unused offset");

    // SPI writes seen in-band and in-band writes seen over SPI
    spi_write(REG_BRIDGE_ID, 32'h0000_0BEE);
    expect_register(REG_BRIDGE_ID, 32'h0BEE, '1, "BRIDGE_ID written over SPI");
    for (int p = 0; p < 3; p++) host.read(random_address(p, 128, 0), 128, r);
    drain();
    host.register_write(port_register(2, 'h10), 17);
    expect_register(port_register(2, 'h10), 17, '1, "limit written in-band");
    spi_expect(port_register(2, 'h10), 17, '1, "limit written in-band, read over SPI");
    spi_write(port_register(2, 'h10), 90);
    spi_expect(port_register(2, 'h10), 44, '1, "limit clamped when written over SPI");
    spi_write(REG_BRIDGE_ID, 32'h100);
    spi_write(REG_ID, 32'h0);
    spi_expect(REG_ID, 32'h534C_5450, '1, "ID after an SPI write");

    // 5 MHz with MISO sampled late, at every phase against reg_clk
    spi.sample_lead = 1ns * param_int("SPI_LEAD_NS", 8);
    for (int phase = 0; phase < 40; phase += 5) begin
      #(1ns * phase);
      spi_expect(REG_BAR0_LO, 32'hFEB0_0000, '1, $sformatf("BAR0_BASE_LO at phase %0d ns", phase));
    end
    spi.sample_lead = 0;
    drain();
  endtask

  // A window moved by a posted register write applies to the very next request
  task automatic case_window_move();
    bit ok;
    request_record r;
    bit [63:0] old_base = default_port_base(1);
    bit [63:0] new_base = 64'h0000_0020_0000_0000;
    bring_up(ok);
    if (!ok) return;
    for (int round = 0; round < 4; round++) begin
      bit [63:0] base = (round % 2 == 0) ? new_base : old_base;
      bit [63:0] other = (round % 2 == 0) ? old_base : new_base;
      bit [63:0] limit = base + WINDOW_BYTES - 4;
      bit [7:0] data[$];
      random_data(64, data);
      host.register_write(port_register(1, 'h4), base[63:32]);
      host.register_write(port_register(1, 'h0), base[31:0]);
      host.register_write(port_register(1, 'hC), limit[63:32]);
      host.register_write(port_register(1, 'h8), limit[31:0]);
      host.write(base + 64'h100, data);
      host.read(base + 64'h100, 64, r);
      host.read(other + 64'h100, 64, r);
      host.read(base + 64'h2000, 512, r);
      drain();
    end
    expect_register(port_register(1, 'h0), old_base[31:0], '1, "window back in place");
  endtask

  task automatic case_unsupported();
    bit ok;
    request_record r;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] unclaimed_before;
    bit [31:0] unclaimed_after;
    int ur_before;
    int dropped_before;
    int writes_before[3];
    bit [63:0] outside[$] = '{64'h0000_0030_0000_0000, 64'h0000_0000_0000_1000, 64'h0000_0000_FEB0_2000,
                             64'h0000_0000_7000_0000, 64'hFFFF_FFFF_FFFF_F000};
    bring_up(ok);
    if (!ok) return;
    read_register(REG_ERR_UR, count_before);
    read_register(REG_ERR_UNCLAIMED, unclaimed_before);
    ur_before = model.ur_seen;
    dropped_before = model.posted_dropped_expected;
    for (int p = 0; p < 3; p++) writes_before[p] = endpoint[p].writes_received;
    foreach (outside[k]) begin
      bit [7:0] data[$];
      random_data(32, data);
      host.read(outside[k], 4, r);
      host.read(outside[k] + 64'h40, 512, r);
      host.read(outside[k] + 64'h80, 4, r, KIND_IORD);
      host.read(outside[k] + 64'h84, 4, r, KIND_IOWR, 32'h1234_5678);
      host.write(outside[k], data);
      host.read(default_port_base(k % 3) + 64'h8000, 128, r);
    end
    host.read(model.bar0_base() + 64'h10, 8, r);
    drain();
    #2us;
    read_register(REG_ERR_UR, count_after);
    read_register(REG_ERR_UNCLAIMED, unclaimed_after);
    if (model.ur_seen - ur_before < 3 * outside.size())
      case_fail($sformatf("only %0d UR completions seen", model.ur_seen - ur_before));
    if (count_after - count_before != model.ur_seen - ur_before)
      case_fail($sformatf("ERR_UR counted %0d, host saw %0d", count_after - count_before, model.ur_seen - ur_before));
    if (unclaimed_after - unclaimed_before != model.posted_dropped_expected - dropped_before)
      case_fail($sformatf("ERR_UNCLAIMED counted %0d, expected %0d", unclaimed_after - unclaimed_before,
                          model.posted_dropped_expected - dropped_before));
    for (int p = 0; p < 3; p++)
      if (endpoint[p].writes_received != writes_before[p])
        case_fail($sformatf("port %0d received a write addressed outside every window", p));
  endtask

  // Bit flips in the length and type fields of a descriptor, each link and direction
  task automatic case_descriptor_bitflip();
    bit ok;
    request_record r;
    int request_bits[$] = '{0, 5, 10, 11, 14};
    int completion_bits[$] = '{0, 6, 10, 12};
    bring_up(ok);
    if (!ok) return;
    foreach (request_bits[k]) begin
      host_link.corrupt_tx_frame(0, 3, request_bits[k]);
      for (int p = 0; p < 3; p++) host.read(random_address(p, 256, 0), 256, r);
      drain();
      for (int p = 0; p < 3; p++) port_link[p].corrupt_rx_frame(0, 3, request_bits[k]);
      for (int p = 0; p < 3; p++) host.read(random_address(p, 256, 0), 256, r);
      drain();
    end
    foreach (completion_bits[k]) begin
      for (int p = 0; p < 3; p++) port_link[p].corrupt_tx_frame(0, 2, completion_bits[k]);
      for (int p = 0; p < 3; p++) host.read(random_address(p, 512, 0), 512, r);
      drain();
      host_link.corrupt_rx_frame(0, 2, completion_bits[k]);
      for (int p = 0; p < 3; p++) host.read(random_address(p, 512, 0), 512, r);
      drain();
      host_link.corrupt_rx_frame(0, 1, 16 + completion_bits[k]);
      host.read(random_address(0, 512, 0), 512, r);
      drain();
    end
    if (host_link.naks_received == 0 || host_link.naks_sent == 0)
      case_fail("host link agent saw no NAK in either direction");
    for (int p = 0; p < 3; p++)
      if (port_link[p].naks_received == 0 || port_link[p].naks_sent == 0)
        case_fail($sformatf("port %0d link agent saw no NAK in either direction", p));
    expect_no_link_loss("after descriptor bit flips");
  endtask

  // A NAK that never arrives: the replay timer recovers
  task automatic case_lost_nak();
    bit ok;
    request_record r;
    bit [31:0] replays;
    bring_up(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) begin
      port_link[p].drop_next_nak();
      port_link[p].corrupt_rx_frame(0, 1, 9);
      host.read(random_address(p, 128, 0), 128, r);
      host.read(random_address(p, 128, 0), 128, r);
      drain();
    end
    host_link.drop_next_nak();
    host_link.corrupt_rx_frame(0, 3, 2);
    for (int p = 0; p < 3; p++) host.read(random_address(p, 256, 0), 256, r);
    drain();
    for (int p = 0; p < 3; p++) begin
      read_register(link_register(1 + p, LINK_REPLAYS), replays);
      if (replays == 0) case_fail($sformatf("port %0d: no replay counted after the lost NAK", p));
    end
    read_register(link_register(0, LINK_REPLAYS), replays);
    if (replays == 0) case_fail("upstream: no replay counted after the lost NAK");
    expect_no_link_loss("after lost NAKs");
  endtask

  // Bad CRC on a frame carrying several pieces of one tag, and a corrupted tag field
  task automatic case_crc_multi_piece();
    bit ok;
    request_record r;
    bring_up(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) begin
      endpoint[p].burst_percent = 100;
      endpoint[p].interleave = 0;
      endpoint[p].max_queued = 8;
    end
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < 3; p++) endpoint[p].hold = 1;
      for (int p = 0; p < 3; p++) begin
        host.read(page_address(p, 'h40, 64), 512, r);
        host.read(page_address(p, 4 * $urandom_range(896), 64), 512, r);
      end
      for (int p = 0; p < 3; p++) wait_pending(p, 2, 20us);
      // Word 21 is the second piece's first descriptor word when the first piece has 64 bytes
      for (int p = 0; p < 3; p++)
        case (round % 3)
          0: port_link[p].corrupt_tx_frame(0, 21, 18 + round);
          1: port_link[p].corrupt_tx_frame(0, 23, round % 8);
          2: port_link[p].corrupt_tx_frame(0, 30, 7);
        endcase
      for (int p = 0; p < 3; p++) endpoint[p].hold = 0;
      drain();
    end
    for (int p = 0; p < 3; p++)
      if (port_link[p].naks_received == 0) case_fail($sformatf("port %0d: corrupted frames were never NAKed", p));
    expect_no_link_loss("after bad CRCs on multi-piece frames");
  endtask

  // One bad CRC in every pair of frames while the load runs. After each bad frame the
  // recovery is awaited, so a replayed frame is never the one spoiled.
  bit load_running;

  task automatic corrupt_pairs(farend_link link, bit far_receive, int word, int wanted);
    int injected = 0;
    int recovered = 0;
    while (load_running && recovered < wanted) begin
      int mark;
      int seen = far_receive ? link.naks_sent : link.naks_received;
      time limit = $time + 20us;
      injected++;
      if (model.verbose) $display("[%0t] tb: %s: spoiling the next frame %s", $time, link.name,
                                  far_receive ? "from the bridge" : "to the bridge");
      if (far_receive) link.corrupt_rx_frame(0, word, $urandom_range(31));
      else link.corrupt_tx_frame(0, word, $urandom_range(31));
      while ((far_receive ? link.naks_sent : link.naks_received) == seen && $time < limit && load_running) #50ns;
      if ((far_receive ? link.naks_sent : link.naks_received) != seen) recovered++;
      mark = far_receive ? link.frames_rx : link.frames_tx;
      while ((far_receive ? link.frames_rx : link.frames_tx) < mark + 1 && $time < limit && load_running) #50ns;
    end
    $display("tb: %s %s: %0d frames spoiled and recovered under load", link.name,
             far_receive ? "bridge to agent" : "agent to bridge", recovered);
    if (recovered < wanted)
      case_fail($sformatf("%s: only %0d of %0d spoiled frames were NAKed under load", link.name, recovered, wanted));
  endtask

  task automatic case_crc_under_load();
    bit ok;
    int wanted = param_int("ERRORS", 6);
    bring_up(ok);
    if (!ok) return;
    load_running = 1;
    fork
      begin
        traffic_all_ports(param_int("COUNT", 60), 256, 512, 40, 0);
        drain(400us);
        load_running = 0;
      end
      corrupt_pairs(port_link[0], 0, 3, wanted);
      corrupt_pairs(port_link[1], 0, 3, wanted);
      corrupt_pairs(port_link[2], 1, 3, wanted);
      corrupt_pairs(host_link, 0, 3, wanted);
      corrupt_pairs(host_link, 1, 3, wanted);
    join
    drain(400us);
    expect_no_link_loss("under one bad CRC per frame pair");
  endtask

  // Downstream clock stops with reads pending, retrains with a flush, tags are reused
  task automatic case_clock_stop_flush();
    bit ok;
    request_record r;
    int flushes_before;
    int victim = param_int("PORT", 1);
    bring_up(ok);
    if (!ok) return;
    endpoint[victim].hold = 1;
    for (int k = 0; k < 20; k++) host.read(random_address(victim, 512, 0), 512, r);
    wait_pending(victim, 20, 30us);
    flushes_before = endpoint[victim].flushes;
    model.port_lost(victim);
    port_link[victim].stop_clock(1ns * param_int("STOP_NS", 5000));
    fork
      random_traffic((victim + 1) % 3, 30, 4, 512, 50, 0, 300);
      random_traffic((victim + 2) % 3, 30, 4, 512, 50, 0, 300);
    join
    wait_port_open(victim, 0, 25us);
    if (model.open_count_port(victim) != 0)
      case_fail($sformatf("%0d requests of the stopped port still open", model.open_count_port(victim)));
    restore_port(victim, 200us);
    if (endpoint[victim].flushes == flushes_before) case_fail("retraining carried no flush to the endpoint");
    endpoint[victim].hold = 0;
    for (int k = 0; k < 24; k++) host.read(random_address(victim, 512, 0), 512, r);
    drain();
  endtask

  // Lost-link sweeps at the largest permitted limits
  task automatic case_lost_link(bit all_ports);
    bit ok;
    request_record r;
    int limit[3];
    int held[3] = '{0, 0, 0};
    int down[$];
    time lost_at;
    int unsigned lost_seq;
    bit [31:0] value;
    bring_up(ok);
    if (!ok) return;
    if (all_ports) begin
      for (int p = 0; p < 3; p++) host.register_write(port_register(p, 'h10), 500);
      down = '{0, 1, 2};
    end
    else begin
      host.register_write(port_register(1, 'h10), 0);
      host.register_write(port_register(2, 'h10), 0);
      host.register_write(port_register(0, 'h10), 500);
      down = '{0};
    end
    for (int p = 0; p < 3; p++) limit[p] = model.np_limit(p);
    $display("tb: limits %0d/%0d/%0d", limit[0], limit[1], limit[2]);
    foreach (down[k]) endpoint[down[k]].hold = 1;
    // Reads of 256 bytes, so that the reorder buffer never limits the tags in use
    foreach (down[k])
      for (int n = 0; n < limit[down[k]]; n++) host.read(random_address(down[k], 256, 0), 256, r);
    for (int n = 0; n < 6; n++) host.read(random_address(down[0], 256, 0), 256, r);
    // The three ports hold at most 128 tags together, taken in the order the reads are sent
    begin
      int room = 128;
      foreach (down[k]) begin
        held[down[k]] = (limit[down[k]] < room) ? limit[down[k]] : room;
        room -= held[down[k]];
      end
    end
    foreach (down[k]) wait_pending(down[k], held[down[k]], 60us);
    #3us;
    foreach (down[k])
      if (endpoint[down[k]].pending_count() > held[down[k]])
        case_fail($sformatf("port %0d endpoint holds %0d reads, above the %0d that its limit and the tag cap allow",
                            down[k], endpoint[down[k]].pending_count(), held[down[k]]));

    lost_at = $time;
    lost_seq = model.next_seq;
    foreach (down[k]) begin
      model.port_lost(down[k]);
      port_link[down[k]].stop_clock(30us);
    end
    fork
      begin
        repeat (40) begin
          host.read(random_address(down[$urandom_range(down.size() - 1)], 64, 0), 64, r);
          #250ns;
        end
      end
      begin
        time swept_at = 0;
        while ($time < lost_at + 20us) begin
          int open = 0;
          foreach (down[k]) open += model.open_before(down[k], lost_seq);
          if (open == 0) break;
          #50ns;
        end
        swept_at = $time;
        begin
          int open = 0;
          foreach (down[k]) open += model.open_before(down[k], lost_seq);
          if (open != 0) case_fail($sformatf("%0d requests to lost ports still open 20 us after the loss", open));
        end
        $display("tb: requests outstanding at the loss all answered %0t after it", swept_at - lost_at);
      end
    join
    wait_port_open(down[0], 0, 25us);
    foreach (down[k]) begin
      read_register(port_register(down[k], 'h14), value);
      if (value[8:0] != 0) case_fail($sformatf("port %0d holds %0d tags after the sweep", down[k], value[8:0]));
    end
    foreach (down[k]) endpoint[down[k]].hold = 0;
    foreach (down[k]) restore_port(down[k], 300us);
    for (int p = 0; p < 3; p++) host.register_write(port_register(p, 'h10), 44);
    traffic_all_ports(20, 4, 512, 50, 0);
    drain();
  endtask

  // One bit error on a lane while frames of 512 bytes are on the wire
  task automatic case_bit_error_512();
    bit ok;
    request_record r;
    bring_up(ok);
    if (!ok) return;
    fork
      for (int n = 0; n < 60; n++)
        for (int p = 0; p < 3; p++) begin
          bit [7:0] data[$];
          random_data(236, data);
          host.write(random_address(p, 236, 0), data);
          if (n % 2 == 0) host.read(random_address(p, 512, 0), 512, r);
        end
      begin
        #10us;
        host_to_bridge.flip_next_bit($urandom_range(5));
        #7us;
        port0_to_bridge.flip_next_bit(0);
        port1_to_bridge.flip_next_bit(1);
        #5us;
        bridge_to_port2.flip_next_bit(0);
        bridge_to_host.flip_next_bit($urandom_range(5));
      end
    join
    drain(400us);
    expect_no_link_loss("after single bit errors");
  endtask

  // Host link lost with reads pending at the endpoints; host tags are reused at once
  task automatic case_host_loss_pending();
    bit ok;
    request_record r;
    int host_flushes;
    bring_up(ok);
    if (!ok) return;
    host.requester_ids = '{16'h0008};
    host.sequential_tags = 1;
    endpoint[0].hold = 1;
    endpoint[1].hold = 1;
    for (int k = 0; k < 12; k++) begin
      host.read(random_address(0, 512, 0), 512, r);
      host.read(random_address(1, 256, 0), 256, r);
    end
    wait_pending(0, 12, 30us);
    wait_pending(1, 12, 30us);
    host_flushes = host.flushes;
    host_link.stop_clock(3us);
    #4us;
    wait_host_up(200us);
    if (host.flushes == host_flushes) case_fail("host link retrained without a flush");
    #2us;
    for (int k = 0; k < 40; k++) host.read(random_address(k % 3, 512, 0), 512, r);
    endpoint[0].hold = 0;
    endpoint[1].hold = 0;
    drain();
    for (int k = 0; k < 40; k++) host.read(random_address(k % 3, 256, 0), 256, r);
    drain();
  endtask

  // Link lost after part of a read went upstream
  task automatic case_lost_after_partial();
    bit ok;
    request_record r;
    bring_up(ok);
    if (!ok) return;
    endpoint[1].hold_after_bytes = 256;
    for (int k = 0; k < 8; k++) host.read(page_address(1, (k < 4) ? 256 * k : 4 + 60 * k, 64), 512, r);
    wait_pending(1, 8, 20us);
    #10us;
    model.port_lost(1);
    port_link[1].stop_clock(25us);
    wait_port_open(1, 0, 25us);
    if (model.open_count_port(1) != 0) case_fail("partially delivered reads not ended page_offset 20 us");
    endpoint[1].hold_after_bytes = 0;
    restore_port(1, 300us);
    traffic_all_ports(20, 4, 512, 50, 0);
    drain();
  endtask

  // A bridge transmit pair stuck: the endpoint hears nothing and the port must be swept
  task automatic case_stuck_tx_lane();
    bit ok;
    request_record r;
    bring_up(ok);
    if (!ok) return;
    endpoint[2].hold = 1;
    for (int k = 0; k < 20; k++) host.read(random_address(2, 512, 0), 512, r);
    wait_pending(2, 20, 30us);
    model.port_lost(2);
    port_link[2].stick_lane(1, 40us);
    fork
      random_traffic(0, 20, 4, 512, 50, 0, 500);
      random_traffic(2, 10, 4, 512, 50, 0, 1000);
    join
    wait_port_open(2, 0, 25us);
    if (model.open_count_port(2) != 0) case_fail("reads to the port with a stuck lane still open");
    endpoint[2].hold = 0;
    #40us;
    restore_port(2, 300us);
    traffic_all_ports(20, 4, 512, 50, 0);
    drain();
  endtask

  // Byte-count error: CA for what is owed, quarantine until the flush, then tag reuse
  task automatic case_bytecount_error();
    bit ok;
    request_record r;
    bit [31:0] value;
    bring_up(ok);
    if (!ok) return;
    endpoint[1].byte_count_faults = 1;
    host.read(random_address(1, 512, 1), 512, r);
    for (int k = 0; k < 10; k++) host.read(random_address(1, 256, 0), 256, r);
    drain();
    #2us;
    read_register(REG_ERR_BYTECOUNT + 4, value);
    $display("tb: ERR_BYTECOUNT_1 = %0d after one bad piece and its discarded followers", value);
    if (value == 0) case_fail("ERR_BYTECOUNT_1 did not count the byte-count error");
    read_register(port_register(1, 'h14), value);
    if (value[24:16] != 1) case_fail($sformatf("PORT1_STATUS quarantined tags %0d, expected 1", value[24:16]));
    model.port_lost(1);
    host.register_write(REG_CONTROL, 32'h0000_2007);
    #2us;
    restore_port(1, 200us);
    read_register(port_register(1, 'h14), value);
    if (value[24:16] != 0) case_fail($sformatf("PORT1_STATUS quarantined tags %0d after the flush", value[24:16]));
    for (int k = 0; k < 300; k++) host.read(random_address(1, 4, 0), 4, r);
    drain();
  endtask

  // Split a line of a stored trace into words
  function automatic void split_words(string line, output string words[$]);
    string word = "";
    words.delete();
    for (int k = 0; k < line.len(); k++) begin
      byte c = line.getc(k);
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end
      else word = {word, string'(c)};
    end
    if (word.len() != 0) words.push_back(word);
  endfunction

  // Stored trace of requests whose payload carries resync words
  task automatic case_resync_payload();
    bit ok;
    int fd;
    int line_number = 0;
    string path = param_string("TRACE", "tests/cases/resync_payload.trace");
    bring_up(ok);
    if (!ok) return;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      case_fail({"cannot open trace ", path});
      return;
    end
    while (!$feof(fd)) begin
      string line;
      string words[$];
      void'($fgets(line, fd));
      line_number++;
      split_words(line, words);
      if (words.size() == 0 || words[0].getc(0) == "#") continue;
      if (words[0] == "drain") drain();
      else if (words[0] == "corrupt_host_tx" && words.size() == 3)
        host_link.corrupt_tx_frame(0, words[1].atoi(), words[2].atoi());
      else if (words[0] == "corrupt_port_rx" && words.size() == 4)
        port_link[words[1].atoi()].corrupt_rx_frame(0, words[2].atoi(), words[3].atoi());
      else if (words[0] == "corrupt_port_tx" && words.size() == 4)
        port_link[words[1].atoi()].corrupt_tx_frame(0, words[2].atoi(), words[3].atoi());
      else if (words[0] == "tlp" && words.size() >= 6) begin
        tlp_item t = new();
        request_record r;
        t.tclass = words[1].atoi();
        for (int k = 2; k < words.size(); k++) t.dw.push_back(words[k].atohex());
        host.send_raw(t, r);
      end
      else begin
        case_fail($sformatf("%s line %0d cannot be parsed", path, line_number));
        break;
      end
    end
    $fclose(fd);
    drain();
    expect_no_link_loss("after resync words in payload");
  endtask

  // Each domain's reset alone in mid-traffic
  // The register file resets while the ports carry traffic. The core routes with its old
  // copy of the windows until the reset ends, so the traffic stops before then. Register
  // reads sent during the reset wait in decode, with everything behind them, and are answered
  // in the first cycles after it, with reset values; SPI reads in the first reg_clk cycle.
  task automatic case_reset_reg();
    bit ok;
    bit [31:0] value;
    request_record waiting;
    time reset_at;
    bring_up(ok);
    if (!ok) return;
    reset_at = $time + 3us;
    fork
      begin
        while ($time < reset_at + 4us) random_traffic($urandom_range(2), 1, 4, 512, 50, 0, 1000);
        while (host_link.queued() != 0) #100ns;
        if ($time > reset_at + 9us) case_fail("traffic still queued at the host near the end of the reset");
      end
      begin
        #(reset_at - $time);
        pulse_domain_reset("reg", 12us);
      end
      begin
        #(reset_at - $time + 10us);
        repeat (4) begin
          request_record r;
          host.read(model.bar0_base() + REG_ID, 4, r);
          #150ns;
        end
        host.read(model.bar0_base() + 64'(port_register(0, 'h0)), 4, waiting);
        waiting.register_mask = 0;
      end
      begin
        #(reset_at - $time);
        wait_reset_end("reg");
        model.reset_registers();
        spi.read_register(REG_ID, value);
        if (value != 32'h534C_5450) case_fail($sformatf("SPI read in the first reg_clk cycle after reset: 0x%08h", value));
      end
    join
    drain();
    if (!waiting.closed) case_fail("window register read held across the reset was not answered");
    else if (waiting.register_value != 32'hFFFF_FFFC)
      case_fail($sformatf("window base read right after the reset gave 0x%08h, reset value 0xFFFFFFFC",
                          waiting.register_value));
    expect_register(REG_CONTROL, 32'h7, '1, "CONTROL after reg reset");
    expect_register(port_register(0, 'h8), 0, '1, "window limit after reg reset");
    program_windows();
    traffic_all_ports(20, 4, 512, 50, 0);
    drain();
  endtask

  task automatic case_reset_core();
    bit ok;
    bit [31:0] value;
    request_record r;
    bring_up(ok);
    if (!ok) return;
    endpoint[0].hold = 1;
    for (int k = 0; k < 10; k++) host.read(random_address(0, 512, 0), 512, r);
    wait_pending(0, 10, 20us);
    fork
      traffic_all_ports(10, 4, 256, 50, 0, 100);
    join_none
    #2us;
    for (int p = 0; p < 3; p++) model.port_lost(p);
    fork
      pulse_domain_reset("core", 2us);
      begin
        wait_reset_end("core");
        spi.read_register(REG_STATUS, value);
        $display("tb: STATUS over SPI in the first core cycle after reset: 0x%08h", value);
        if ($isunknown(value)) case_fail("STATUS read over SPI right after core reset is unknown");
      end
    join
    wait_host_up(300us);
    for (int p = 0; p < 3; p++) restore_port(p, 300us);
    endpoint[0].hold = 0;
    traffic_all_ports(30, 4, 512, 50, 0);
    drain();
    for (int p = 0; p < 3; p++)
      if (endpoint[p].flushes == 0) case_fail($sformatf("port %0d endpoint saw no flush after core reset", p));
  endtask

  // A reset of one link's receive domain, or of the transmit domain that every link shares
  task automatic case_reset_link(string domain, bit [3:0] links);
    bit ok;
    bring_up(ok);
    if (!ok) return;
    fork
      traffic_all_ports(30, 4, 512, 50, 0, 200);
      begin
        #3us;
        for (int p = 0; p < 3; p++) if (links[1 + p]) model.port_lost(p);
        pulse_domain_reset(domain, 1us);
      end
      begin
        bit [31:0] value;
        #3us;
        wait_reset_end(domain);
        spi.read_register(REG_STATUS, value);
        $display("tb: STATUS over SPI from the first %s cycle after its reset: 0x%08h", domain, value);
        if ($isunknown(value)) case_fail("STATUS read right after the reset is unknown");
      end
    join
    if (links[0]) wait_host_up(300us);
    for (int p = 0; p < 3; p++) if (links[1 + p]) restore_port(p, 300us);
    traffic_all_ports(20, 4, 512, 50, 0);
    drain();
    if (links[0] && host.flushes == 0) case_fail("host link came back without a flush");
    for (int p = 0; p < 3; p++)
      if (links[1 + p] && endpoint[p].flushes == 0) case_fail($sformatf("port %0d came back without a flush", p));
  endtask

  task automatic case_planted();
    case_traffic();
    if (host.plant != "" && !host.plant_done) case_fail({"planted fault ", host.plant, " was never applied"});
  endtask

  // Both receivers of one downstream link hunt at once: a bad CRC in each direction within
  // about one frame, under writes one way and completions the other. Each hunt must end in a
  // resync well before the 8 us deadline and the link must stay up.
  task automatic case_mutual_hunt();
    bit ok;
    bring_up(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) begin
      time overlap = 0;
      time longest = 0;
      int attempt = 0;
      while (overlap == 0 && attempt < 4) begin
        time bridge_since = 0;
        attempt++;
        fork
          random_traffic(p, 24, 256, 512, 50, 0, 300);
          begin
            #(1ns * $urandom_range(6000, 3000));
            port_link[p].corrupt_tx_frame(0, 5, 3 + attempt);
            port_link[p].corrupt_rx_frame(0, 5, 3 + attempt);
            repeat (2000) begin
              #10ns;
              if (bridge_hunting(p + 1)) begin
                if (bridge_since == 0) bridge_since = $time;
                if ($time - bridge_since > longest) longest = $time - bridge_since;
                if (port_link[p].hunting()) overlap += 10ns;
              end
              else bridge_since = 0;
            end
          end
        join
        drain();
      end
      $display("tb: port %0d mutual hunt after %0d attempts, both hunting for %0t, longest bridge hunt %0t, far end %0t",
               p, attempt, overlap, longest, port_link[p].longest_hunt);
      if (overlap == 0) case_fail($sformatf("port %0d: the two receivers never hunted at once", p));
      if (longest >= 8us) case_fail($sformatf("port %0d: bridge hunted for %0t", p, longest));
      if (port_link[p].longest_hunt >= 8us) case_fail($sformatf("port %0d: far end hunted for %0t", p,
                                                               port_link[p].longest_hunt));
    end
    expect_no_link_loss("after mutual hunts");
  endtask

  // A transfer planted across a crossing while its far side is in reset must trip a guard
  task automatic case_reset_guard();
    bit ok;
    request_record r;
    bring_up(ok);
    if (!ok) return;
    fork
      traffic_all_ports(10, 4, 512, 50, 0, 200);
      begin
        #2us;
        plant_guard_violation();
      end
    join
    #20us;
    if (guard_violations == 0) case_fail("planted transfer into a crossing in reset went unseen");
  endtask

  // Rate runs
  // Each round sends every port the same requests in turn, one request per port at a
  // time, so the load is spread evenly over the ports in simulated time and the bytes
  // asked for match the bytes written. The host keeps its own queue short, so that the
  // bridge and not the host queue sets the pace and the latency.
  function automatic bit [63:0] rate_address(int p, int bytes, string alignment);
    int page = $urandom_range(255);
    int offset;
    if (alignment == "128") offset = 128 * $urandom_range((4096 - bytes) / 128);
    else begin
      offset = 4 * $urandom_range((4096 - bytes) / 4);
      if (alignment == "off128") while (offset % 128 == 0) offset = 4 * $urandom_range((4096 - bytes) / 4);
    end
    return default_port_base(p) + 64'(page) * 4096 + 64'(offset);
  endfunction

  task automatic rate_traffic(int read_bytes, string alignment, time stop_at);
    int writes = (read_bytes > 256) ? read_bytes / 256 : 1;
    int reads = (read_bytes < 256) ? 256 / read_bytes : 1;
    int depth = param_int("HOST_QUEUE", 12);
    if (param_int("READS_ONLY", 0) != 0) writes = 0;
    while ($time < stop_at) begin
      repeat (writes)
        for (int p = 0; p < 3; p++) begin
          bit [7:0] data[$];
          random_data(256, data);
          while (host_link.queued() >= depth) #20ns;
          host.write(rate_address(p, 256, "128"), data);
        end
      repeat (reads)
        for (int p = 0; p < 3; p++) begin
          request_record r;
          while (host_link.queued() >= depth) #20ns;
          host.read(rate_address(p, read_bytes, alignment), read_bytes, r);
        end
    end
  endtask

  // Payload on the wire between the far ends at time t: reads and writes the host has sent
  // and whose data has not yet arrived at its far end
  function automatic void payload_in_flight(output longint read_bytes, output longint write_bytes);
    read_bytes = 0;
    write_bytes = 0;
    foreach (model.open_requests[k]) begin
      request_record r = model.open_requests[k];
      if (r.kind == KIND_MRD && r.target >= 0 && r.target < 3 && r.host_item != null &&
          r.host_item.t_sent_last != 0)
        read_bytes += r.bytes - r.bytes_done;
    end
    for (int p = 0; p < 3; p++)
      for (int k = 0; k < model.posted_expect[p].size(); k++) begin
        request_record w = model.posted_expect[p].at(k);
        if (!w.delivered && w.host_item != null && w.host_item.t_sent_last != 0) write_bytes += w.bytes;
      end
  endfunction

  // Read payload in flight to one port by place: on its way to the endpoint, waiting there, and
  // sent by the endpoint but not yet at the host
  longint rate_read_places[3][3][3];
  longint rate_held_sum[2][3];
  int     rate_held_samples[2];

  function automatic void read_bytes_by_place(int edge_index);
    foreach (rate_read_places[edge_index][p]) rate_read_places[edge_index][p] = '{0, 0, 0};
    foreach (model.open_requests[k]) begin
      request_record r = model.open_requests[k];
      int sent = 0;
      int p;
      p = r.target;
      if (r.kind != KIND_MRD || p < 0 || p > 2 || r.host_item == null || r.host_item.t_sent_last == 0) continue;
      foreach (r.endpoint_pieces[j])
        if (r.endpoint_pieces[j].t_sent_last != 0 && r.endpoint_piece_end[j] > sent) sent = r.endpoint_piece_end[j];
      if (r.endpoint_item == null) rate_read_places[edge_index][p][0] += r.bytes - r.bytes_done;
      else begin
        rate_read_places[edge_index][p][1] += r.bytes - sent;
        rate_read_places[edge_index][p][2] += sent - r.bytes_done;
      end
    end
  endfunction

  // Mean of the payload held past the endpoints over each half of the window, sampled every
  // microsecond, to tell a trend from the scatter at the window's edges
  task automatic sample_held(time duration);
    repeat (int'(duration / 1us)) begin
      int half = ($time - meter_window_start) * 2 >= duration;
      read_bytes_by_place(2);
      for (int p = 0; p < 3; p++) rate_held_sum[half][p] += rate_read_places[2][p][2];
      rate_held_samples[half]++;
      #1us;
    end
  endtask

  time meter_window_start;

  // Rate accounting
  // The far ends count every stream word of both directions of their link by use, and the
  // bridge's transmit link layers are sampled in core_clk for why they had no frame to send.
  // Link 0 is the host link and link p+1 the link of port p.
  typedef enum int {
    TX_SENDING, TX_STARTING, TX_ARRIVING, TX_RETRY_FULL, TX_NO_CREDIT, TX_EMPTY, TX_STATES
  } bridge_tx_state_t;

  longint rate_uses[2][4][2][USE_COUNT];
  longint rate_tx_cycles[4][TX_STATES];
  bit     rate_sampling;

  // Request credits in use, summed over the core cycles of the window, and cycles with none left
  longint rate_credit_use[4][2];
  longint rate_credit_out[4][2];
  longint rate_requests[2][4][2];

  function automatic void sample_credit(int link, int tclass, int left, int slots);
    rate_credit_use[link][tclass] += slots - left;
    if (left == 0) rate_credit_out[link][tclass]++;
  endfunction

  function automatic void rate_snapshot(int edge_index);
    longint sent[USE_COUNT];
    longint received[USE_COUNT];
    for (int link = 0; link < 4; link++) begin
      if (link == 0) host_link.word_uses(sent, received);
      else port_link[link - 1].word_uses(sent, received);
      for (int c = 0; c < 2; c++)
        rate_requests[edge_index][link][c] = link == 0 ? host_link.sent_by_class[c]
                                                       : port_link[link - 1].received_by_class[c];
      foreach (sent[u]) begin
        rate_uses[edge_index][link][0][u] = sent[u];
        rate_uses[edge_index][link][1][u] = received[u];
      end
    end
  endfunction

  function automatic bridge_tx_state_t bridge_tx_state(bit sending, bit retry_full, bit starting, bit arriving,
                                                       bit offered, bit [1:0] credit_ok, bit downstream);
    if (sending) return TX_SENDING;
    if (retry_full) return TX_RETRY_FULL;
    if (starting) return TX_STARTING;
    if (arriving) return TX_ARRIVING;
    if (downstream && !offered && credit_ok != 2'b11) return TX_NO_CREDIT;
    return TX_EMPTY;
  endfunction

`ifndef TB_NETLIST
  `define RATE_SAMPLE_LINK(i) \
    rate_tx_cycles[i][bridge_tx_state( \
      dut.g_link[i].u_link.transmit.engine != 0 || dut.g_link[i].u_link.transmit.out_count != 0, \
      dut.g_link[i].u_link.transmit.plan_tlps != 0 && dut.g_link[i].u_link.transmit.unacked >= (i == 0 ? 64 : 16), \
      dut.g_link[i].u_link.transmit.plan_ready || dut.g_link[i].u_link.transmit.cut_ready, \
      dut.g_link[i].u_link.transmit.intake == 1, dut.link_tx_valid[i], dut.link_tx_credit_ok[i], i != 0)]++;

  `define RATE_SAMPLE_CREDITS(i) \
    sample_credit(i, 0, int'(dut.g_link[i].u_link.transmit.left_p), port_cfg[i - 1].init_posted_slots); \
    sample_credit(i, 1, int'(dut.g_link[i].u_link.transmit.left_np), port_cfg[i - 1].init_np_slots);

  always @(posedge dut.core_clk)
    if (rate_sampling) begin
      `RATE_SAMPLE_LINK(0)
      `RATE_SAMPLE_LINK(1)
      `RATE_SAMPLE_LINK(2)
      `RATE_SAMPLE_LINK(3)
      sample_credit(0, 0, host_link.credits_left(0), host_cfg.peer_posted_slots);
      sample_credit(0, 1, host_link.credits_left(1), host_cfg.peer_np_slots);
      `RATE_SAMPLE_CREDITS(1)
      `RATE_SAMPLE_CREDITS(2)
      `RATE_SAMPLE_CREDITS(3)
    end
  `undef RATE_SAMPLE_LINK
  `undef RATE_SAMPLE_CREDITS
`endif

  // Every word slot of the window must be accounted for, within the units that the far end
  // builds ahead of its pins and the blocks its receiver holds
  function automatic void report_accounting(time duration, rate_meter meter);
    string link_name[4] = '{"host", "port0", "port1", "port2"};
    string side[2] = '{"to bridge", "from bridge"};
    for (int link = 0; link < 4; link++) begin
      real word_ns = (link == 0 ? 32.0 / 6.0 : 32.0 / 2.0) * NOMINAL_UI_PS / 1000.0;
      real slots = real'(duration) / 1000.0 / word_ns;
      longint cycles = 0;
      string line;
      for (int d = 0; d < 2; d++) begin
        longint total = 0;
        longint words[USE_COUNT];
        for (int u = 0; u < USE_COUNT; u++) begin
          words[u] = rate_uses[1][link][d][u] - rate_uses[0][link][d][u];
          total += words[u];
        end
        // Planted fault for the check below: idle words left out of the sum
        if (param_int("PLANT_ACCOUNT", 0) != 0) total -= words[USE_IDLE] + words[USE_IDLE_EMPTY];
        line = "";
        for (int u = 0; u < USE_COUNT; u++) begin
          word_use_t use_kind = word_use_t'(u);
          if (words[u] != 0) line = {line, $sformatf(" %s %0d (%0.2f%%)", use_kind.name(), words[u],
                                                     100.0 * real'(words[u]) / slots)};
        end
        $display("ACCOUNT %-5s %-11s %0d of %0.0f word slots:%s", link_name[link], side[d], total, slots, line);
        $display("ACCOUNT %-5s %-11s payload %0.3f Gb/s by words at the far end, %0.3f by the meter at the far end of %s",
                 link_name[link], side[d], real'(words[USE_PAYLOAD]) * 32.0 / (real'(duration) * 1e-3),
                 d == 1 ? (link == 0 ? meter.completion_gbps() : meter.write_gbps(link - 1))
                        : (link == 0 ? meter.write_gbps() : meter.completion_gbps(link - 1)),
                 d == 1 ? "this link" : "the bridge");
        if (real'(total) < 0.998 * slots - 8.0 || real'(total) > 1.002 * slots + 8.0)
          case_fail($sformatf("%s %s: %0d words accounted for in %0.0f slots", link_name[link], side[d], total, slots));
      end
      if (link != 0)
        $display("ACCOUNT %-5s read bytes in flight, start / stop: to the endpoint %0d / %0d, at the endpoint %0d / %0d, sent back and not yet at the host %0d / %0d",
                 link_name[link], rate_read_places[0][link - 1][0], rate_read_places[1][link - 1][0],
                 rate_read_places[0][link - 1][1], rate_read_places[1][link - 1][1],
                 rate_read_places[0][link - 1][2], rate_read_places[1][link - 1][2]);
      if (link != 0 && rate_held_samples[0] != 0 && rate_held_samples[1] != 0)
        $display("ACCOUNT %-5s read bytes sent back and not yet at the host, mean over the first / second half of the window: %0d / %0d",
                 link_name[link], rate_held_sum[0][link - 1] / rate_held_samples[0],
                 rate_held_sum[1][link - 1] / rate_held_samples[1]);
`ifndef TB_NETLIST
      line = "";
      for (int k = 0; k < TX_STATES; k++) cycles += rate_tx_cycles[link][k];
      for (int k = 0; k < TX_STATES; k++) begin
        bridge_tx_state_t state = bridge_tx_state_t'(k);
        line = {line, $sformatf(" %s %0.2f%%", state.name(),
                                cycles == 0 ? 0.0 : 100.0 * real'(rate_tx_cycles[link][k]) / real'(cycles))};
      end
      $display("ACCOUNT %-5s bridge transmit link layer, %0d core cycles:%s", link_name[link], cycles, line);
      if (cycles == 0) case_fail($sformatf("%s: bridge transmitter never sampled", link_name[link]));
      // Little's law: the mean loop of a credit is the mean of the slots in use over the rate of requests
      for (int c = 0; c < 2; c++) begin
        longint requests = rate_requests[1][link][c] - rate_requests[0][link][c];
        real in_use = cycles == 0 ? 0.0 : real'(rate_credit_use[link][c]) / real'(cycles);
        real per_us = real'(requests) / (real'(duration) * 1e-6);
        $display("ACCOUNT %-5s %s credit loop: %0.2f slots in use on average, %0.3f requests per us, mean loop %0.2f us, none left %0.1f%% of the time",
                 link_name[link], c == 0 ? "posted    " : "non-posted", in_use, per_us,
                 per_us == 0.0 ? 0.0 : in_use / per_us,
                 cycles == 0 ? 0.0 : 100.0 * real'(rate_credit_out[link][c]) / real'(cycles));
      end
`endif
    end
  endfunction

  // Traffic mixes of the specification's payload-rate table. A promised mix must carry
  // 3.0 Gb/s each way; any other must land between 90% and 103% of its prediction.
  task automatic case_rate(int read_bytes, string alignment);
    bit ok;
    bit promised;
    real predicted;
    real downstream;
    real frames_per_read;
    real bounds[4];
    real rates[2];
    longint in_flight_start[2];
    longint in_flight_stop[2];
    string direction[2] = '{"writes", "completions"};
    time warmup = 1us * param_int("WARMUP_US", 50);
    time duration = 1us * param_int("DURATION_US", 1000);
    time start;
    rate_meter meter;
    int throttled = param_int("THROTTLE_PORT", -1);
    real drift_percent = real'(param_int("DRIFT_PERCENT", 1));
    bring_up(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) begin
      endpoint[p].min_latency_ns = 40;
      endpoint[p].max_latency_ns = 120;
    end
    if (throttled >= 0) begin
      endpoint[throttled].piece_gap_ns = param_int("THROTTLE_GAP_NS", 1500);
      endpoint[throttled].receive_stall_percent = 30;
      $display("tb: endpoint %0d throttled, %0d ns after every piece and receive stalls", throttled,
               endpoint[throttled].piece_gap_ns);
    end
    host.max_outstanding = 200;
    start = $time;
    meter = new(start + warmup, start + warmup + duration);
    host.meter = meter;
    for (int p = 0; p < 3; p++) endpoint[p].meter = meter;
    fork
      rate_traffic(read_bytes, alignment, start + warmup + duration);
      begin
        #(warmup);
        payload_in_flight(in_flight_start[1], in_flight_start[0]);
        rate_snapshot(0);
        read_bytes_by_place(0);
        rate_sampling = 1;
        meter_window_start = $time;
        fork sample_held(duration); join_none
        #(duration);
        rate_sampling = 0;
        rate_snapshot(1);
        read_bytes_by_place(1);
        payload_in_flight(in_flight_stop[1], in_flight_stop[0]);
      end
    join
    #20us;
    drain(400us);
    rates[0] = meter.write_gbps();
    rates[1] = meter.completion_gbps();

    // Predictions, Gb/s of payload each way for three ports
    promised = read_bytes == 512 || (read_bytes == 256 && alignment == "128");
    if (read_bytes == 512) bounds[0] = 3.05;
    else if (read_bytes == 256 && alignment == "128") bounds[0] = 3.14;
    else if (read_bytes == 256) bounds[0] = 2.98;
    else bounds[0] = 2.84;
    bounds[1] = 3.6 / (280.0 / 256.0 + 16.0 / real'(read_bytes));
    // The bridge acks each completion frame of the endpoint with a control frame. A busy endpoint
    // packs about 440 bytes of TLPs per frame, an idle one the reads of one bridge frame.
    if (read_bytes == 512) frames_per_read = 592.0 / 440.0;
    else if (read_bytes == 256 && alignment == "off128") frames_per_read = 304.0 / 440.0;
    else frames_per_read = real'(read_bytes) / 256.0;
    downstream = 3.0 * 1.2 * 256.0 / (280.0 + 256.0 / real'(read_bytes) * (16.0 + 8.0 * frames_per_read));
    if (downstream < bounds[1]) bounds[1] = downstream;
    // Credit loops at their mean length; the longer loops of larger reads bind nothing
    bounds[2] = (read_bytes == 128) ? 7.0 / 2.17e-6 * real'(read_bytes) * 8.0 / 1e9 : 3.6;
    bounds[3] = (read_bytes == 128) ? 3.0 * 8.0 / 7.78e-6 * real'(read_bytes) * 8.0 / 1e9 : 3.6;
    predicted = bounds[0];
    foreach (bounds[k]) if (k != 1 && bounds[k] < predicted) predicted = bounds[k];
    $display("RATE mix %0d-byte reads, %s alignment, with 256-byte writes, window %0t after %0t of warm-up",
             read_bytes, alignment == "dword" ? "random dword" : alignment == "128" ? "128-byte" : "not 128-byte",
             duration, warmup);
    $display("RATE bounds %0.3f (completion link) %0.3f (request links) %0.3f (upstream credits) %0.3f (endpoint credits)",
             bounds[0], bounds[1], bounds[2], bounds[3]);
    for (int d = 0; d < 2; d++) begin
      real drift = real'(d == 0 ? in_flight_stop[0] - in_flight_start[0] : in_flight_stop[1] - in_flight_start[1]) *
                   8.0 / (real'(duration) * 1e-12) / 1e9;
      // Writes are bounded by the request link, completions by the rest
      real expected = (d == 0) ? bounds[1] : predicted;
      real low = promised ? 3.0 : 0.90 * expected;
      real high = 1.03 * expected;
      $display("RATE %-11s measured %0.3f Gb/s (ports %0.3f %0.3f %0.3f), predicted %0.3f, band %0.3f to %0.3f, in-flight change %0.3f Gb/s",
               direction[d], rates[d],
               d == 0 ? meter.write_gbps(0) : meter.completion_gbps(0),
               d == 0 ? meter.write_gbps(1) : meter.completion_gbps(1),
               d == 0 ? meter.write_gbps(2) : meter.completion_gbps(2), expected, low, high, drift);
      if (rates[d] < low)
        case_fail($sformatf("%s payload %0.3f Gb/s below %0.3f", direction[d], rates[d], low));
      if (rates[d] > high)
        case_fail($sformatf("%s payload %0.3f Gb/s above the predicted %0.3f", direction[d], rates[d], expected));
      // Only a fall of the payload in flight can raise the count above the steady rate
      if (drift < -0.01 * drift_percent * rates[d])
        case_fail($sformatf("%s in flight fell by %0.3f Gb/s over the window, not a steady state", direction[d],
                            -drift));
    end
    report_accounting(duration, meter);
    report_latency(param_int("LATENCY_CHECK", 0) != 0);
    report_stages();
    if (param_int("LATENCY_CHECK", 0) != 0) report_histograms();
  endtask

  // Latency distribution of each port, pins to pins
  function automatic real percentile(real sorted[$], real fraction);
    int k;
    if (sorted.size() == 0) return 0.0;
    k = int'($floor(fraction * real'(sorted.size() - 1) + 0.5));
    return sorted[k];
  endfunction

  function automatic void report_distribution(string what, int p, sample_list samples, real target, bit check);
    real sorted[$] = samples.values;
    real mean = 0.0;
    int under = 0;
    sorted.sort();
    foreach (sorted[k]) begin
      mean += sorted[k];
      if (sorted[k] < target) under++;
    end
    if (sorted.size() != 0) mean /= sorted.size();
    $display("LATENCY port %0d %-10s n %5d  min %5.0f  median %5.0f  p90 %5.0f  p99 %5.0f  max %5.0f  mean %5.0f ns, %5.1f%% under %0.0f ns",
             p, what, sorted.size(), percentile(sorted, 0.0), percentile(sorted, 0.5), percentile(sorted, 0.9),
             percentile(sorted, 0.99), percentile(sorted, 1.0), mean,
             sorted.size() == 0 ? 0.0 : 100.0 * under / sorted.size(), target);
    if (!check) return;
    if (sorted.size() == 0) case_fail($sformatf("port %0d: no %s latency measured", p, what));
    else if (sorted[$] >= target)
      latency_fail($sformatf("port %0d %s latency %0.0f ns, target %0.0f", p, what, sorted[$], target));
  endfunction

  function automatic void report_latency(bit check);
    for (int p = 0; p < 3; p++) begin
      report_distribution("request", p, model.request_latency_ns[p], 500.0, check);
      report_distribution("completion", p, model.completion_latency_ns[p], 800.0, check);
    end
  endfunction

  // The bridge's own histograms as a cross-check: mean of each, in ns, from the bin centres
  task automatic report_histograms();
    request_record records[$];
    for (int p = 0; p < 3; p++)
      for (int kind = 0; kind < 2; kind++)
        for (int bin = 0; bin < 64; bin++) begin
          request_record r;
          host.read(model.bar0_base() + 64'(REG_HIST_BASE + 'h200 * p + 'h100 * kind + 4 * bin), 4, r);
          records.push_back(r);
        end
    drain();
    for (int p = 0; p < 3; p++)
      for (int kind = 0; kind < 2; kind++) begin
        real total = 0.0;
        int count = 0;
        int last = 0;
        for (int bin = 0; bin < 64; bin++) begin
          int n = int'(records[128 * p + 64 * kind + bin].register_value);
          count += n;
          total += real'(n) * (4.0 * bin + 2.0) * 1e3 / 90.0;
          if (n != 0) last = bin;
        end
        $display("HISTOGRAM port %0d %s: %0d events, mean %0.0f ns inside the core, highest bin %0d (%0.0f ns)", p,
                 kind == 0 ? "request" : "completion", count, count == 0 ? 0.0 : total / count, last,
                 (4.0 * last + 4.0) * 1e3 / 90.0);
      end
  endtask

  // Idle links: one request at a time on each port, each read answered after a fixed delay
  task automatic case_latency_idle();
    bit ok;
    request_record r;
    bring_up(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) begin
      endpoint[p].min_latency_ns = 100;
      endpoint[p].max_latency_ns = 100;
    end
    for (int n = 0; n < param_int("COUNT", 20); n++)
      for (int p = 0; p < 3; p++) begin
        bit [7:0] data[$];
        random_data(64, data);
        host.write(random_address(p, 64, 0), data);
        #3us;
        host.read(rate_address(p, 512, "dword"), 512, r);
        #8us;
      end
    drain();
    report_histograms();
    report_latency(1);
    report_stages();
  endtask

  // A request right behind an in-band register write, in the same frame, on idle links
  task automatic case_latency_register();
    bit ok;
    request_record r;
    int first_sample[3];
    bring_up(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) first_sample[p] = model.request_latency_ns[p].size();
    for (int n = 0; n < param_int("COUNT", 6); n++)
      for (int p = 0; p < 3; p++) begin
        bit [7:0] data[$];
        random_data(64, data);
        host.register_write(REG_BRIDGE_ID, 32'h0100);
        if (n % 2 == 0) host.write(random_address(p, 64, 0), data);
        else host.read(random_address(p, 64, 0), 64, r);
        #6us;
      end
    drain();
    for (int p = 0; p < 3; p++) begin
      sample_list behind = new();
      for (int k = first_sample[p]; k < model.request_latency_ns[p].size(); k++)
        behind.push(model.request_latency_ns[p].values[k]);
      report_distribution("request", p, behind, 500.0, 1);
    end
  endtask

  // Dispatch
  task automatic run_case(string name);
    if (name == "tb_smoke") case_smoke();
    else if (name == "tb_link_training") case_link_training();
    else if (name == "tb_rw_sizes") case_rw_sizes();
    else if (name == "tb_io") case_io();
    else if (name == "tb_back_to_back") case_traffic();
    else if (name == "tb_traffic") case_traffic();
    else if (name == "tb_tag_pool_full") case_tag_pool_full();
    else if (name == "tb_rob_full") case_rob_full();
    else if (name == "tb_stalls") case_stalls();
    else if (name == "tb_bar0_inband") case_bar0_inband();
    else if (name == "tb_bar0_spi") case_bar0_spi();
    else if (name == "tb_window_move") case_window_move();
    else if (name == "tb_unsupported") case_unsupported();
    else if (name == "tb_descriptor_bitflip") case_descriptor_bitflip();
    else if (name == "tb_lost_nak") case_lost_nak();
    else if (name == "tb_crc_multi_piece") case_crc_multi_piece();
    else if (name == "tb_crc_under_load") case_crc_under_load();
    else if (name == "tb_clock_stop_flush") case_clock_stop_flush();
    else if (name == "tb_lost_link_one") case_lost_link(0);
    else if (name == "tb_lost_link_all") case_lost_link(1);
    else if (name == "tb_bit_error_512") case_bit_error_512();
    else if (name == "tb_host_loss_pending") case_host_loss_pending();
    else if (name == "tb_lost_after_partial") case_lost_after_partial();
    else if (name == "tb_stuck_tx_lane") case_stuck_tx_lane();
    else if (name == "tb_bytecount_error") case_bytecount_error();
    else if (name == "tb_resync_payload") case_resync_payload();
    else if (name == "tb_reset_reg") case_reset_reg();
    else if (name == "tb_reset_core") case_reset_core();
    else if (name == "tb_reset_tx") case_reset_link("tx", 4'b1111);
    else if (name == "tb_reset_rx_up") case_reset_link("rx0", 4'b0001);
    else if (name == "tb_reset_rx_port") case_reset_link("rx2", 4'b0100);
    else if (name == "tb_reset_rx_port0") case_reset_link("rx1", 4'b0010);
    else if (name == "tb_reset_rx_port2") case_reset_link("rx3", 4'b1000);
    else if (name == "tb_reset_guard") case_reset_guard();
    else if (name == "tb_mutual_hunt") case_mutual_hunt();
    else if (name == "tb_planted") case_planted();
    else if (name == "tb_rate_full") case_rate(512, "dword");
    else if (name == "tb_rate_short") case_rate(512, "dword");
    else if (name == "tb_rate_read256") case_rate(256, "128");
    else if (name == "tb_rate_read256u") case_rate(256, "off128");
    else if (name == "tb_rate_read128") case_rate(128, "dword");
    else if (name == "tb_latency_idle") case_latency_idle();
    else if (name == "tb_latency_load") case_rate(512, "dword");
    else if (name == "tb_latency_register") case_latency_register();
    else begin
      bit found;
      run_check_case(name, found);
      if (!found) run_cap_case(name, found);
      if (!found) run_config_case(name, found);
      if (!found) run_fault_case(name, found);
      if (!found) case_fail({"unknown case ", name});
    end
  endtask
