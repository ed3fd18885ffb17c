`timescale 1ps/1ps
// Top-level testbench of the bridge
module tb_top;
  import farend_pkg::*;
  import refmodel_pkg::*;
  import tb_pkg::*;

  // Board pins
  logic       osc_clk = 0;
  logic       board_reset_n = 0;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       alert_n;
  logic [3:0] status_led_n;
  logic       up_rx_clk;
  logic [5:0] up_rx_data;
  logic       up_tx_clk;
  logic [5:0] up_tx_data;
  logic [2:0] dn_rx_clk;
  logic [5:0] dn_rx_data;
  logic [2:0] dn_tx_clk;
  logic [5:0] dn_tx_data;

  bridge_top dut (
    .osc_clk(osc_clk), .board_reset_n(board_reset_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .alert_n(alert_n), .status_led_n(status_led_n),
    .up_rx_clk(up_rx_clk), .up_rx_data(up_rx_data), .up_tx_clk(up_tx_clk), .up_tx_data(up_tx_data),
    .dn_rx_clk(dn_rx_clk), .dn_rx_data(dn_rx_data), .dn_tx_clk(dn_tx_clk), .dn_tx_data(dn_tx_data)
  );

  spi_master spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // Far ends and their channels
  farend_wires host_wires ();
  farend_wires port0_wires ();
  farend_wires port1_wires ();
  farend_wires port2_wires ();

  lvds_channel #(.LANES(6)) host_to_bridge (
    .in_clk(host_wires.tx_clk), .in_data(host_wires.tx_data[5:0]), .out_clk(up_rx_clk), .out_data(up_rx_data));
  lvds_channel #(.LANES(6)) bridge_to_host (
    .in_clk(up_tx_clk), .in_data(up_tx_data), .out_clk(host_wires.rx_clk), .out_data(host_wires.rx_data[5:0]));

  lvds_channel #(.LANES(2)) port0_to_bridge (
    .in_clk(port0_wires.tx_clk), .in_data(port0_wires.tx_data[1:0]), .out_clk(dn_rx_clk[0]), .out_data(dn_rx_data[1:0]));
  lvds_channel #(.LANES(2)) bridge_to_port0 (
    .in_clk(dn_tx_clk[0]), .in_data(dn_tx_data[1:0]), .out_clk(port0_wires.rx_clk), .out_data(port0_wires.rx_data[1:0]));
  lvds_channel #(.LANES(2)) port1_to_bridge (
    .in_clk(port1_wires.tx_clk), .in_data(port1_wires.tx_data[1:0]), .out_clk(dn_rx_clk[1]), .out_data(dn_rx_data[3:2]));
  lvds_channel #(.LANES(2)) bridge_to_port1 (
    .in_clk(dn_tx_clk[1]), .in_data(dn_tx_data[3:2]), .out_clk(port1_wires.rx_clk), .out_data(port1_wires.rx_data[1:0]));
  lvds_channel #(.LANES(2)) port2_to_bridge (
    .in_clk(port2_wires.tx_clk), .in_data(port2_wires.tx_data[1:0]), .out_clk(dn_rx_clk[2]), .out_data(dn_rx_data[5:4]));
  lvds_channel #(.LANES(2)) bridge_to_port2 (
    .in_clk(dn_tx_clk[2]), .in_data(dn_tx_data[5:4]), .out_clk(port2_wires.rx_clk), .out_data(port2_wires.rx_data[1:0]));

  assign port0_wires.rx_data[5:2] = '0;
  assign port1_wires.rx_data[5:2] = '0;
  assign port2_wires.rx_data[5:2] = '0;

  // Board oscillator with its own offset
  real osc_ppm = 0.0;
  initial begin
    forever begin
      #(20000.0 * (1.0 + osc_ppm * 1e-6) * 1ps);
      osc_clk = ~osc_clk;
    end
  end

  // Environment
  bridge_model    model;
  host_model      host;
  endpoint_model  endpoint[3];
  farend_link     host_link;
  farend_link     port_link[3];
  farend_cfg      host_cfg;
  farend_cfg      port_cfg[3];

  string          test_name;
  string          case_error;
  int             case_errors;
  string          latency_miss;
  int             latency_misses;
  int             seed;
  time            case_start_wall;

  function automatic int param_int(string name, int fallback);
    int value;
    string format = {name, "=%d"};
    if ($value$plusargs(format, value)) return value;
    return fallback;
  endfunction

  function automatic string param_string(string name, string fallback);
    string value;
    string format = {name, "=%s"};
    if ($value$plusargs(format, value)) return value;
    return fallback;
  endfunction

  function automatic void case_fail(string reason);
    case_errors++;
    if (case_errors == 1) case_error = reason;
    $display("[%0t] CASE ERROR: %s", $time, reason);
  endfunction

  // A latency target missed is judged apart from every other error, so that a
  // known latency miss can never hide a data, order or rate error of the case
  function automatic void latency_fail(string reason);
    latency_misses++;
    if (latency_misses == 1) latency_miss = reason;
    $display("[%0t] LATENCY MISS: %s", $time, reason);
  endfunction

  function automatic void build_environment();
    real ppm_spread = real'(param_int("PPM", 100));
    osc_ppm = real'(param_int("OSC_PPM", 0));
    model = new();
    model.verbose = param_int("VERBOSE", 0) != 0;
    model.keep_latency_events = 1;

    host_cfg = new();
    host_cfg.lanes = 6;
    host_cfg.is_host = 1;
    host_cfg.hunt_deadline = 4us;
    host_cfg.replay_timeout = 3us;
    host_cfg.ack_in_frames = param_int("OLD_ACK_RULE", 0) == 0;
    host_cfg.ppm = ($urandom_range(2000) / 1000.0 - 1.0) * ppm_spread;
    host_link = new("host", host_cfg, host_wires);
    host = new(host_link, model);
    host.plant = param_string("PLANT", "");
    host.plant_after = param_int("PLANT_AFTER", 20);

    for (int p = 0; p < 3; p++) begin
      port_cfg[p] = new();
      port_cfg[p].lanes = 2;
      port_cfg[p].ack_in_frames = param_int("OLD_ACK_RULE", 0) == 0;
      port_cfg[p].ppm = ($urandom_range(2000) / 1000.0 - 1.0) * ppm_spread;
      port_cfg[p].init_posted_slots = param_int("EP_POSTED_SLOTS", 8);
      port_cfg[p].init_np_slots = param_int("EP_NP_SLOTS", 8);
    end
    port_link[0] = new("port0", port_cfg[0], port0_wires);
    port_link[1] = new("port1", port_cfg[1], port1_wires);
    port_link[2] = new("port2", port_cfg[2], port2_wires);
    for (int p = 0; p < 3; p++) begin
      endpoint[p] = new(p, port_link[p], model);
      endpoint[p].min_latency_ns = param_int("EP_MIN_NS", 40);
      endpoint[p].max_latency_ns = param_int("EP_MAX_NS", 600);
      endpoint[p].burst_percent = param_int("EP_BURST", 25);
      endpoint[p].interleave = param_int("EP_INTERLEAVE", 1) != 0;
      endpoint[p].interleave_window = param_int("EP_WINDOW", 4);
      endpoint[p].max_queued = param_int("EP_QUEUE", 6);
    end
    if (param_int("TRACE_LINK", -1) == 0) host_link.trace = 1;
    for (int p = 0; p < 3; p++) if (param_int("TRACE_LINK", -1) == p + 1) port_link[p].trace = 1;
    $display("tb: far-end offsets host %0.1f ppm, ports %0.1f/%0.1f/%0.1f ppm, oscillator %0.1f ppm",
             host_cfg.ppm, port_cfg[0].ppm, port_cfg[1].ppm, port_cfg[2].ppm, osc_ppm);
  endfunction

  // Lane skew and jitter of every channel
  task automatic configure_channels(int skew_ps, int jitter_ps);
    for (int lane = 0; lane < 6; lane++) begin
      host_to_bridge.set_skew(lane, $urandom_range(skew_ps));
      bridge_to_host.set_skew(lane, $urandom_range(skew_ps));
    end
    for (int lane = 0; lane < 2; lane++) begin
      port0_to_bridge.set_skew(lane, $urandom_range(skew_ps));
      bridge_to_port0.set_skew(lane, $urandom_range(skew_ps));
      port1_to_bridge.set_skew(lane, $urandom_range(skew_ps));
      bridge_to_port1.set_skew(lane, $urandom_range(skew_ps));
      port2_to_bridge.set_skew(lane, $urandom_range(skew_ps));
      bridge_to_port2.set_skew(lane, $urandom_range(skew_ps));
    end
    set_wire_delays();
    host_to_bridge.set_jitter(jitter_ps);
    bridge_to_host.set_jitter(jitter_ps);
    port0_to_bridge.set_jitter(jitter_ps);
    bridge_to_port0.set_jitter(jitter_ps);
    port1_to_bridge.set_jitter(jitter_ps);
    bridge_to_port1.set_jitter(jitter_ps);
    port2_to_bridge.set_jitter(jitter_ps);
    bridge_to_port2.set_jitter(jitter_ps);
  endtask

  // Latency runs pin to pin at the bridge. The shortest lane delay of each channel is taken
  // off, so a figure is high by at most the lane skew and the jitter.
  `define TB_LANE_FLOOR(channel, lanes, result) \
    begin \
      result = channel.skew_ps[0]; \
      for (int lane = 1; lane < lanes; lane++) if (channel.skew_ps[lane] < result) result = channel.skew_ps[lane]; \
      result += channel.BASE_PS; \
    end

  longint wire_in_ps[4];
  longint wire_out_ps[4];

  function automatic void set_wire_delays();
    `TB_LANE_FLOOR(host_to_bridge, 6, wire_in_ps[0])
    `TB_LANE_FLOOR(bridge_to_host, 6, wire_out_ps[0])
    `TB_LANE_FLOOR(port0_to_bridge, 2, wire_in_ps[1])
    `TB_LANE_FLOOR(port1_to_bridge, 2, wire_in_ps[2])
    `TB_LANE_FLOOR(port2_to_bridge, 2, wire_in_ps[3])
    `TB_LANE_FLOOR(bridge_to_port0, 2, wire_out_ps[1])
    `TB_LANE_FLOOR(bridge_to_port1, 2, wire_out_ps[2])
    `TB_LANE_FLOOR(bridge_to_port2, 2, wire_out_ps[3])
    for (int p = 0; p < 3; p++) begin
      model.request_wire[p] = 1ps * (wire_in_ps[0] + wire_out_ps[p + 1]);
      model.completion_wire[p] = 1ps * (wire_in_ps[p + 1] + wire_out_ps[0]);
    end
  endfunction

  function automatic bit all_links_up();
    return host_link.link_up && port_link[0].link_up && port_link[1].link_up && port_link[2].link_up;
  endfunction

  task automatic wait_links_up(time limit, output bit ok);
    time stop = $time + limit;
    while (!all_links_up() && $time < stop) #200ns;
    ok = all_links_up();
  endtask

  task automatic wait_port_up(int p, time limit, output bit ok);
    time stop = $time + limit;
    while (!port_link[p].link_up && $time < stop) #200ns;
    ok = port_link[p].link_up;
  endtask

  // Windows of the three ports, then a read as a fence
  task automatic program_windows();
    bit [31:0] value;
    bit ok;
    for (int p = 0; p < 3; p++) begin
      bit [63:0] base = default_port_base(p);
      bit [63:0] limit = base + WINDOW_BYTES - 4;
      int r = REG_PORT_BASE + REG_PORT_STRIDE * p;
      host.register_write(r + 'h0, base[31:0]);
      host.register_write(r + 'h4, base[63:32]);
      host.register_write(r + 'h8, limit[31:0]);
      host.register_write(r + 'hC, limit[63:32]);
    end
    host.register_read(REG_ID, value, ok);
  endtask

  task automatic bring_up(output bit ok, input bit windows = 1);
    int skew = param_int("SKEW_PS", 1200);
    int jitter = param_int("JITTER_PS", 40);
    configure_channels(skew, jitter);
    board_reset_n = 0;
    host_link.start();
    for (int p = 0; p < 3; p++) port_link[p].start();
    host.start();
    for (int p = 0; p < 3; p++) endpoint[p].start();
    #2us;
    board_reset_n = 1;
    wait_links_up(1us * param_int("TRAIN_US", 400), ok);
    if (!ok) begin
      case_fail($sformatf("links not up after training time: host %0d ports %0d%0d%0d", host_link.link_up,
                          port_link[0].link_up, port_link[1].link_up, port_link[2].link_up));
      return;
    end
    $display("[%0t] tb: all four links up", $time);
    if (windows) program_windows();
  endtask

  // Random request addresses inside one 4 KB page of a port window
  function automatic bit [63:0] random_address(int p, int bytes, bit aligned, int region_kb = 1024);
    int page = $urandom_range(region_kb / 4 - 1);
    int page_offset = aligned ? 256 * $urandom_range(15) : 4 * $urandom_range(1023);
    if (page_offset + bytes > 4096) page_offset = 4096 - bytes;
    return default_port_base(p) + 64'(page) * 4096 + 64'(page_offset);
  endfunction

  // Address at a given offset inside a random page of the first region_kb of a window
  function automatic bit [63:0] page_address(int p, int offset, int region_kb = 1024);
    return default_port_base(p) + 64'(4096) * 64'($urandom_range(region_kb / 4 - 1)) + 64'(offset);
  endfunction

  function automatic int random_size(int min_bytes, int max_bytes);
    return 4 * $urandom_range(max_bytes / 4, min_bytes / 4);
  endfunction

  function automatic void random_data(int bytes, output bit [7:0] data[$]);
    data.delete();
    for (int i = 0; i < bytes; i++) data.push_back(8'($urandom));
  endfunction

  task automatic random_traffic(int p, int count, int min_bytes, int max_bytes, int write_percent,
                                bit aligned, int gap_ns = 0);
    for (int n = 0; n < count; n++) begin
      request_record r;
      if ($urandom_range(99) < write_percent) begin
        bit [7:0] data[$];
        int bytes = random_size(min_bytes, (max_bytes > 256) ? 256 : max_bytes);
        random_data(bytes, data);
        host.write(random_address(p, bytes, aligned), data);
      end
      else begin
        int bytes = random_size(min_bytes, max_bytes);
        host.read(random_address(p, bytes, aligned), bytes, r);
      end
      if (gap_ns != 0) #(1ns * $urandom_range(gap_ns));
    end
  endtask

  // The ports take turns, so that the host's single queue spreads the load over all three
  task automatic traffic_all_ports(int count, int min_bytes, int max_bytes, int write_percent, bit aligned,
                                   int gap_ns = 0);
    for (int n = 0; n < count; n++)
      for (int p = 0; p < 3; p++) random_traffic(p, 1, min_bytes, max_bytes, write_percent, aligned, gap_ns / 3);
  endtask

  task automatic expect_register(int offset, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] got;
    bit ok;
    host.register_read(offset, got, ok);
    if (ok && (got & mask) != (value & mask))
      case_fail($sformatf("%s: register 0x%04h is 0x%08h, expected 0x%08h under mask 0x%08h", what, offset,
                          got, value, mask));
  endtask

  task automatic read_register(int offset, output bit [31:0] value);
    bit ok;
    host.register_read(offset, value, ok);
  endtask

  task automatic drain(time limit = 200us);
    time stop = $time + limit;
    time report = $time + 50us;
    while ((model.open_count() != 0 || model.posted_pending() != 0) && $time < stop) begin
      #100ns;
      if ($time >= report) begin
        $display("[%0t] tb: draining, %0d requests open (ports %0d/%0d/%0d), %0d writes undelivered", $time,
                 model.open_count(), model.open_count_port(0), model.open_count_port(1), model.open_count_port(2),
                 model.posted_pending());
        report = $time + 50us;
      end
    end
    if (model.open_count() != 0) case_fail($sformatf("%0d requests still open after %0t", model.open_count(), limit));
    else if (model.posted_pending() != 0)
      case_fail($sformatf("%0d posted writes undelivered after %0t", model.posted_pending(), limit));
  endtask

  `include "tb_paths.svh"
  `include "tb_probes.svh"
  `include "tb_checks.svh"
  `include "tb_caps.svh"
  `include "tb_cap_cases.svh"
  `include "tb_config_cases.svh"
  `include "tb_fault_cases.svh"
  `include "tb_cases.svh"

  // Run one case and report
  initial begin
    int timeout_us;
    if (!$value$plusargs("TEST=%s", test_name)) test_name = "tb_smoke";
    seed = param_int("SEED", 1);
    void'($urandom(seed));
    timeout_us = param_int("TIMEOUT_US", 2000);
    build_environment();
    $display("tb: case %s, seed %0d", test_name, seed);

    fork
      begin
        #(1us * timeout_us);
        case_fail($sformatf("time-out after %0d us of simulated time", timeout_us));
        report_and_finish();
      end
    join_none

    caps_start();
    run_case(test_name);
    caps_final_checks();
    model.finish();
    report_and_finish();
  end

  function automatic void report_and_finish();
    model.summary();
    $display("tb: host sent %0d requests (%0d writes), endpoints received %0d/%0d/%0d reads and sent %0d/%0d/%0d pieces",
             host.requests_sent, host.writes_sent, endpoint[0].reads_received, endpoint[1].reads_received,
             endpoint[2].reads_received, endpoint[0].pieces_sent, endpoint[1].pieces_sent, endpoint[2].pieces_sent);
    $display("tb: link agents host frames tx/rx %0d/%0d control frames tx %0d crc %0d naks %0d/%0d replays %0d retrains %0d flushes %0d",
             host_link.frames_tx, host_link.frames_rx, host_link.controls_tx, host_link.crc_errors, host_link.naks_sent,
             host_link.naks_received, host_link.replays, host_link.retrains, host.flushes);
    for (int p = 0; p < 3; p++)
      $display("tb: link agents port%0d frames tx/rx %0d/%0d control frames tx %0d crc %0d naks %0d/%0d replays %0d retrains %0d flushes %0d, endpoint owes %0d reads, %0d pieces queued",
               p, port_link[p].frames_tx, port_link[p].frames_rx, port_link[p].controls_tx, port_link[p].crc_errors, port_link[p].naks_sent,
               port_link[p].naks_received, port_link[p].replays, port_link[p].retrains, endpoint[p].flushes,
               endpoint[p].pending_count(), endpoint[p].queued.size());
    // A guard that fired names the failure, whatever else went wrong after it
    if (guard_violations != 0) begin
      case_fail($sformatf("%s (%0d in all)", guard_first, guard_violations));
      case_error = $sformatf("%s (%0d in all)", guard_first, guard_violations);
    end
    $display("tb: %0d case errors, %0d scoreboard errors, %0d latency misses", case_errors, model.errors,
             latency_misses);
    if (model.errors == 0 && case_errors == 0 && latency_misses == 0) $display("TEST %s PASS", test_name);
    else if (case_errors != 0) $display("TEST %s FAIL: %s", test_name, case_error);
    else if (model.errors != 0) $display("TEST %s FAIL: %s", test_name, model.first_error);
    else $display("TEST %s FAIL: latency target missed: %s (%0d in all)", test_name, latency_miss, latency_misses);
    $finish;
  endfunction

endmodule
