`timescale 1ps/1ps
// Request decode, queues, completion arbiter and register file together
module tb_decode;
  import bridge_pkg::*;
  import tb_core_pkg::*;

  localparam int STAMP_W = 16;
  localparam logic [63:0] BAR0 = 64'hFEB0_0000;

  logic core_clk = 1'b0, reg_clk = 1'b0;
  logic core_rst_n = 1'b0, reg_rst_n = 1'b0;

  always #5556 core_clk = !core_clk;
  always #20000 reg_clk = !reg_clk;

  // Upstream receive
  tlp_beat_t up_rx_beat;
  logic      up_rx_valid, up_rx_commit, up_rx_abort, up_link_up, up_flush_done;
  logic      credit_free_p, credit_free_np, rx_drained;

  // Configuration
  logic                       cfg_valid;
  logic [63:13]               cfg_bar0_base;
  logic [15:0]                cfg_bridge_id;
  logic [NUM_PORTS-1:0]       cfg_port_enable, force_retrain;
  logic [NUM_PORTS-1:0][63:2] cfg_port_base, cfg_port_limit;
  logic [NUM_PORTS-1:0][8:0]  cfg_np_limit;

  logic        bar0_req, bar0_write, bar0_done;
  logic [12:2] bar0_addr;
  logic [31:0] bar0_wdata, bar0_rdata;
  logic [STAMP_W-1:0] now;

  tlp_beat_t reg_cpl_beat, ur_cpl_beat;
  logic      reg_cpl_valid, reg_cpl_ready, ur_cpl_valid, ur_cpl_ready;

  logic [NUM_PORTS-1:0]              port_link_up;
  logic [NUM_PORTS-1:0][127:0]       np_desc, req_desc;
  logic [NUM_PORTS-1:0]              np_valid, np_ready, req_valid, req_ready;
  tlp_beat_t [NUM_PORTS-1:0]         dn_tx_beat;
  logic [NUM_PORTS-1:0]              dn_tx_valid, dn_tx_ready;
  logic [NUM_PORTS-1:0][1:0]         dn_tx_class, dn_tx_credit_ok;
  logic                              ev_malformed, ev_unclaimed, ev_ur;
  logic [NUM_PORTS-1:0]              ev_posted_dropped, ev_ca;
  logic [NUM_PORTS-1:0]              req_latency_valid, cpl_latency_valid;
  logic [NUM_PORTS-1:0][5:0]         req_latency_bin, cpl_latency_bin;
  logic                              saturated, hist_lost;

  tlp_beat_t up_tx_beat;
  logic      up_tx_valid, up_tx_ready;
  logic [1:0] up_tx_class;

  // The netlist build takes each unit as synthesized, without parameters
`ifdef TB_NETLIST
  `define TB_STAMP
`else
  `define TB_STAMP #(.STAMP_W(STAMP_W))
`endif

  decode_queues `TB_STAMP dut (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .now               (now),
    .up_rx_beat        (up_rx_beat),
    .up_rx_valid       (up_rx_valid),
    .up_rx_commit      (up_rx_commit),
    .up_rx_abort       (up_rx_abort),
    .up_link_up        (up_link_up),
    .up_flush_done     (up_flush_done),
    .credit_free_p     (credit_free_p),
    .credit_free_np    (credit_free_np),
    .rx_drained        (rx_drained),
    .cfg_valid         (cfg_valid),
    .bar0_base         (cfg_bar0_base),
    .port_base         (cfg_port_base),
    .port_limit        (cfg_port_limit),
    .port_enable       (cfg_port_enable),
    .bridge_id         (cfg_bridge_id),
    .bar0_req          (bar0_req),
    .bar0_write        (bar0_write),
    .bar0_addr         (bar0_addr),
    .bar0_wdata        (bar0_wdata),
    .bar0_done         (bar0_done),
    .bar0_rdata        (bar0_rdata),
    .reg_cpl_beat      (reg_cpl_beat),
    .reg_cpl_valid     (reg_cpl_valid),
    .reg_cpl_ready     (reg_cpl_ready),
    .ur_cpl_beat       (ur_cpl_beat),
    .ur_cpl_valid      (ur_cpl_valid),
    .ur_cpl_ready      (ur_cpl_ready),
    .port_link_up      (port_link_up),
    .np_desc           (np_desc),
    .np_valid          (np_valid),
    .np_ready          (np_ready),
    .req_desc          (req_desc),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .dn_tx_beat        (dn_tx_beat),
    .dn_tx_valid       (dn_tx_valid),
    .dn_tx_ready       (dn_tx_ready),
    .dn_tx_class       (dn_tx_class),
    .dn_tx_credit_ok   (dn_tx_credit_ok),
    .ev_malformed      (ev_malformed),
    .ev_unclaimed      (ev_unclaimed),
    .ev_posted_dropped (ev_posted_dropped),
    .req_latency_valid (req_latency_valid),
    .req_latency_bin   (req_latency_bin)
  );

  regfile `TB_STAMP u_regs (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .spi_sck            (1'b0),
    .spi_cs_n           (1'b1),
    .spi_mosi           (1'b0),
    .spi_miso           (),
    .now                (now),
    .bar0_req           (bar0_req),
    .bar0_write         (bar0_write),
    .bar0_addr          (bar0_addr),
    .bar0_wdata         (bar0_wdata),
    .bar0_done          (bar0_done),
    .bar0_rdata         (bar0_rdata),
    .cfg_valid          (cfg_valid),
    .cfg_bar0_base      (cfg_bar0_base),
    .cfg_bridge_id      (cfg_bridge_id),
    .cfg_port_enable    (cfg_port_enable),
    .cfg_port_base      (cfg_port_base),
    .cfg_port_limit     (cfg_port_limit),
    .cfg_np_limit       (cfg_np_limit),
    .force_retrain      (force_retrain),
    .clear_counters     (),
    .link_up            ({port_link_up, up_link_up}),
    .rx_trained         (4'hF),
    .sweep_active       (3'd0),
    .tags_in_use        ('0),
    .tags_quarantined   ('0),
    .tag_high_water     ('0),
    .train_result       ('0),
    .link_counters      ('0),
    .link_down_event    ('0),
    .link_down_reason   ('0),
    .ev_malformed       (ev_malformed),
    .ev_ur              (ev_ur),
    .ev_ca              (ev_ca),
    .bytecount_errors   ('0),
    .ev_posted_dropped  (ev_posted_dropped),
    .ev_unclaimed       (ev_unclaimed),
    .req_latency_valid  (req_latency_valid),
    .req_latency_bin    (req_latency_bin),
    .cpl_latency_valid  (cpl_latency_valid),
    .cpl_latency_bin    (cpl_latency_bin),
    .counters_saturated (saturated)
  );

  cpl_arbiter `TB_STAMP u_arbiter (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .now               (now),
    .merge_beat        ('0),
    .merge_valid       ('0),
    .merge_ready       (),
    .merge_stamp       ('0),
    .flush             (!up_link_up || up_flush_done),
    .error_beat        ('0),
    .error_valid       ('0),
    .error_ready       (),
    .reg_beat          (reg_cpl_beat),
    .reg_valid         (reg_cpl_valid),
    .reg_ready         (reg_cpl_ready),
    .ur_beat           (ur_cpl_beat),
    .ur_valid          (ur_cpl_valid),
    .ur_ready          (ur_cpl_ready),
    .up_tx_beat        (up_tx_beat),
    .up_tx_valid       (up_tx_valid),
    .up_tx_ready       (up_tx_ready),
    .up_tx_class       (up_tx_class),
    .ev_ur             (ev_ur),
    .ev_ca             (ev_ca),
    .cpl_latency_valid (cpl_latency_valid),
    .cpl_latency_bin   (cpl_latency_bin)
  );

  // Tracker stand-ins: one request at a time, local tags counting up
  logic [NUM_PORTS-1:0] tracker_stall;
  logic [NUM_PORTS-1:0][7:0] local_tag;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_tracker
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        req_valid[p] <= 1'b0;
        req_desc[p]  <= '0;
        local_tag[p] <= '0;
      end else begin
        if (np_valid[p] && np_ready[p]) begin
          req_valid[p]           <= 1'b1;
          req_desc[p]            <= np_desc[p];
          req_desc[p][95:80]     <= cfg_bridge_id;
          req_desc[p][103:96]    <= local_tag[p];
          local_tag[p]           <= local_tag[p] + 1'b1;
        end else if (req_ready[p]) begin
          req_valid[p] <= 1'b0;
        end
      end
    end
    assign np_ready[p] = !req_valid[p] && !tracker_stall[p];
  end

  // Monitors
  typedef struct {
    bit [31:0] dw[$];
    int        tclass;
    time       at;
  } seen_t;

  seen_t port_seen[NUM_PORTS][$];
  seen_t up_seen[$];
  int    credits_p, credits_np, rewinds;

`ifndef TB_NETLIST
  always @(posedge core_clk) if (dut.u_rx.finish_abort && !dut.u_rx.reader_inside) rewinds++;
`endif

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_monitor
    bit [31:0] words[$];
    int        cls;
    always @(posedge core_clk) begin
      if (dn_tx_valid[p] && dn_tx_ready[p]) begin
        if (dn_tx_beat[p].sop) begin
          words.delete();
          cls = int'(dn_tx_class[p]);
        end
        words.push_back(dn_tx_beat[p].data[31:0]);
        if (dn_tx_beat[p].hi_valid) words.push_back(dn_tx_beat[p].data[63:32]);
        if (dn_tx_beat[p].eop) port_seen[p].push_back('{dw: words, tclass: cls, at: $time});
      end
    end
  end

  bit [31:0] up_words[$];
  int drop_pulses;
  always @(posedge core_clk) if (ev_posted_dropped[2]) drop_pulses++;
  always @(posedge core_clk) begin
    if (up_tx_valid && up_tx_ready) begin
      if (up_tx_beat.sop) up_words.delete();
      up_words.push_back(up_tx_beat.data[31:0]);
      if (up_tx_beat.hi_valid) up_words.push_back(up_tx_beat.data[63:32]);
      if (up_tx_beat.eop) up_seen.push_back('{dw: up_words, tclass: 2, at: $time});
    end
    if (credit_free_p)  credits_p++;
    if (credit_free_np) credits_np++;
  end

  // Frame ends as decode samples them
  time commit_edge, abort_edge;
  always @(posedge core_clk) begin
    if (up_rx_commit) commit_edge = $time;
    if (up_rx_abort)  abort_edge  = $time;
  end

  // Register side, one entry per access handed to the register file
  typedef struct {
    bit        write;
    bit [12:2] addr;
    bit [31:0] data;
    time       at;
  } bar0_access_t;

  bar0_access_t bar0_log[$];
  logic         bar0_req_q, bar0_done_q;

  always @(posedge core_clk) begin
    if (bar0_req && (!bar0_req_q || bar0_done_q))
      bar0_log.push_back('{write: bar0_write, addr: bar0_addr, data: bar0_wdata, at: $time});
    bar0_req_q  <= bar0_req;
    bar0_done_q <= bar0_done;
  end

  // Committed copy of port 1's window
  typedef struct {
    bit [63:2] base;
    bit [63:2] limit;
    time       at;
  } window_change_t;

  window_change_t port1_window_log[$];
  always @(posedge core_clk)
    if (port1_window_log.size() == 0 || cfg_port_base[1] != port1_window_log[$].base ||
        cfg_port_limit[1] != port1_window_log[$].limit)
      port1_window_log.push_back('{base: cfg_port_base[1], limit: cfg_port_limit[1], at: $time});

`ifndef TB_NETLIST
  // Queue writes of decode, seen on the ports of the queues
  typedef struct {
    int  port;
    bit  posted;
    time at;
  } queued_t;

  queued_t queued[$];
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_queued
    always @(posedge core_clk)
      if (dut.g_port[p].u_port.posted_write && dut.g_port[p].u_port.posted_first)
        queued.push_back('{port: p, posted: 1'b1, at: $time});
  end
  always @(posedge core_clk)
    if (dut.u_np_pool.write) queued.push_back('{port: int'(dut.u_np_pool.write_port), posted: 1'b0, at: $time});

  // First queue write to port p at or after a time, 0 if none
  function automatic time first_queued(int p, time from);
    foreach (queued[i]) if (queued[i].port == p && queued[i].at >= from) return queued[i].at;
    return 0;
  endfunction
`endif

  // Stimulus
  bit [31:0] frame[$];
  int        frame_tlps;
  bit [1:0]  frame_beat_flags[$];

  task automatic add_tlp(bit [127:0] desc, bit [31:0] payload[$]);
    for (int i = 0; i < 4; i++) frame.push_back(desc[32*i +: 32]);
    foreach (payload[i]) frame.push_back(payload[i]);
    frame_tlps++;
    frame_beat_flags.push_back(2'(payload.size() % 2));
  endtask

  // Drives the queued TLPs as one frame, one beat per cycle
  int committed_posted, committed_np;

  task automatic send_frame(bit abort = 0, int abort_after = -1, int hold = 0);
    int index = 0;
    int sent = 0;
    bit [31:0] words[$];
    words = frame;
    for (int t = 0; t < frame_tlps; t++) begin
      bit [3:0] kind = words[index + 2][14:11];
      int dwords = 4 + int'(words[index + 2][10:0]) * int'(words[index + 2][14:11] inside {4'd1, 4'd3});
      if (!abort && kind == REQ_MWR) committed_posted++;
      else if (!abort && kind inside {REQ_MRD, REQ_IORD, REQ_IOWR}) committed_np++;
      for (int w = 0; w < dwords; w += 2) begin
        if (abort_after >= 0 && sent == abort_after) break;
        @(posedge core_clk);
        #100;
        up_rx_valid          = 1'b1;
        up_rx_beat.sop       = (w == 0);
        up_rx_beat.eop       = (w + 2 >= dwords);
        up_rx_beat.hi_valid  = (w + 1 < dwords);
        up_rx_beat.data      = {(w + 1 < dwords) ? words[index + w + 1] : 32'd0, words[index + w]};
        sent++;
      end
      index += dwords;
    end
    @(posedge core_clk);
    #100;
    up_rx_valid  = 1'b0;
    for (int i = 0; i < hold; i++) begin
      @(posedge core_clk);
      #100;
    end
    up_rx_commit = !abort;
    up_rx_abort  = abort;
    @(posedge core_clk);
    #100;
    up_rx_commit = 1'b0;
    up_rx_abort  = 1'b0;
    frame.delete();
    frame_beat_flags.delete();
    frame_tlps = 0;
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic bar0_write32(int offset, bit [31:0] value);
    add_tlp(request(REQ_MWR, BAR0 + 64'(offset), 1, 16'h0008, 8'h00), '{value});
  endtask

  // Reads a register through the in-band path and waits for its completion
  task automatic bar0_read32(int offset, output bit [31:0] value, input bit [7:0] tag = 8'h55);
    int seen_count = up_seen.size();
    add_tlp(request(REQ_MRD, BAR0 + 64'(offset), 1, 16'h0008, tag), none);
    send_frame();
    for (int i = 0; i < 2000 && up_seen.size() == seen_count; i++) cycles(1);
    if (up_seen.size() == seen_count) begin
      value = 32'hDEAD_DEAD;
      check(0, $sformatf("no completion for register read at 0x%0h", offset));
    end else begin
      value = up_seen[seen_count].dw[4];
    end
  endtask

  function automatic bit [127:0] with_requester(bit [127:0] d, bit [15:0] id, int tag = -1);
    d[95:80] = id;
    if (tag >= 0) d[103:96] = 8'(tag);
    return d;
  endfunction

  function automatic bit same_tlp(seen_t s, bit [127:0] desc, bit [31:0] payload[$]);
    if (s.dw.size() != 4 + payload.size()) return 0;
    for (int i = 0; i < 4; i++) if (s.dw[i] != desc[32*i +: 32]) return 0;
    foreach (payload[i]) if (s.dw[4 + i] != payload[i]) return 0;
    return 1;
  endfunction

  function automatic bit [63:0] window_base(int p);
    return 64'h0000_0010_0000_0000 + 64'(p) * 64'h0100_0000;
  endfunction

  task automatic open_windows();
    for (int p = 0; p < NUM_PORTS; p++) begin
      bit [63:0] base = window_base(p);
      bit [63:0] limit = base + 64'h00FF_FFFC;
      bar0_write32(32'h40 + 32'h20 * p, base[31:0]);
      bar0_write32(32'h44 + 32'h20 * p, base[63:32]);
      bar0_write32(32'h48 + 32'h20 * p, limit[31:0]);
      bar0_write32(32'h4C + 32'h20 * p, limit[63:32]);
    end
    send_frame();
  endtask

  task automatic wait_port(int p, int count, int limit = 3000);
    for (int i = 0; i < limit && port_seen[p].size() < count; i++) cycles(1);
  endtask

  // Register side and upstream completions since a point of the test
  function automatic int bar0_writes_since(int first, int offset = -1);
    int count = 0;
    for (int i = first; i < bar0_log.size(); i++)
      if (bar0_log[i].write && (offset < 0 || bar0_log[i].addr == 11'(offset >> 2))) count++;
    return count;
  endfunction

  function automatic int completions_tagged(int first, bit [7:0] tag);
    int count = 0;
    for (int i = first; i < up_seen.size(); i++) if (up_seen[i].dw[2][7:0] == tag) count++;
    return count;
  endfunction

  function automatic bit [63:2] window_field(bit [63:0] address);
    return address[63:2];
  endfunction

  task automatic wait_upstream(int count, int limit = 1000);
    for (int i = 0; i < limit && up_seen.size() < count; i++) cycles(1);
  endtask

  // Commit or abort held back this many cycles behind a frame's last beat
  localparam int CYCLE_PS = 11112;
  localparam int HOLD     = 40;

  // In port 2's window, and in port 1's while PORT1_BASE_HI is 0
  localparam logic [63:0] SHARED = 64'h0000_0000_8000_1000;

  // Past port 1's limit while PORT1_LIMIT_HI is 0x20, inside it from 0x30
  localparam logic [63:0] BEYOND = 64'h0000_0030_0000_1000;

  bit [31:0] value;
  bit [31:0] data[$];
  bit [31:0] none[$];
  bit [127:0] d0, d1, d2;
  int  credits_before_p, credits_before_np;

  initial begin
    up_rx_beat      = '0;
    up_rx_valid     = 1'b0;
    up_rx_commit    = 1'b0;
    up_rx_abort     = 1'b0;
    up_link_up      = 1'b1;
    up_flush_done   = 1'b0;
    port_link_up    = '1;
    dn_tx_ready     = '1;
    dn_tx_credit_ok = {NUM_PORTS{2'b11}};
    up_tx_ready     = 1'b1;
    tracker_stall   = '0;
    #100ns;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    wait (cfg_valid);
    cycles(20);

    // Identification through the in-band path
    bar0_read32(0, value);
    check(value == 32'h534C_5450, $sformatf("ID register reads 0x%08h", value));
    check(up_seen[0].dw[2][7:0] == 8'h55 && up_seen[0].dw[1][31:16] == 16'h0008 &&
          up_seen[0].dw[0][28:16] == 13'd4 && up_seen[0].dw[1][10:0] == 11'd1 &&
          up_seen[0].dw[2][23:8] == 16'h0100,
          "register completion carries requester, tag, byte count and bridge ID");

    // Windows and routing of writes and reads to each port
    open_windows();
    cycles(50);
    for (int p = 0; p < NUM_PORTS; p++) begin
      data = '{32'h1000 + p, 32'h2000 + p, 32'h3000 + p};
      d0 = request(REQ_MWR, window_base(p) + 64'h40, 3, 16'h0010, 8'h10 + 8'(p));
      add_tlp(d0, data);
      send_frame();
      wait_port(p, 1);
      check(port_seen[p].size() == 1 && same_tlp(port_seen[p][0], with_requester(d0, 16'h0100), data) &&
            port_seen[p][0].tclass == 0, $sformatf("posted write routed to port %0d", p));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      d0 = request(REQ_MRD, window_base(p) + 64'h00FF_FFFC - 64'h1FC, 128, 16'h0010, 8'h20 + 8'(p));
      add_tlp(d0, none);
      send_frame();
      wait_port(p, 2);
      check(port_seen[p].size() == 2 && same_tlp(port_seen[p][1], with_requester(d0, 16'h0100, 0), none) &&
            port_seen[p][1].tclass == 1, $sformatf("read at the window limit routed to port %0d", p));
    end

    // A write just past port 2's limit matches nothing and is counted
    d0 = request(REQ_MWR, window_base(2) + 64'h0100_0000, 1, 16'h0010, 8'h30);
    add_tlp(d0, '{32'hABCD});
    send_frame();
    cycles(100);
    check(port_seen[2].size() == 2, "write past the inclusive limit is not delivered");

    // A register write that widens a window, and a write into the new range in the same frame.
    // The write behind them leaves within 30 cycles of the frame's commit, far from the
    // register file's crossing to reg_clk and back.
    begin
      time committed;
      bar0_write32(32'h48, 32'h01FF_FFFC + window_base(0));
      bar0_write32(32'h4C, 32'h0000_0010);
      d0 = request(REQ_MWR, window_base(0) + 64'h0180_0000, 2, 16'h0010, 8'h31);
      data = '{32'h5555_0001, 32'h5555_0002};
      add_tlp(d0, data);
      send_frame();
      committed = $time;
      wait_port(0, 3);
      check(port_seen[0].size() == 3 && same_tlp(port_seen[0][2], with_requester(d0, 16'h0100), data),
            "register write takes effect for the next request of its frame");
      check(port_seen[0].size() == 3 && port_seen[0][2].at - committed < 30 * 11112,
            $sformatf("request behind two register writes leaves %0d ns after the commit",
                      (port_seen[0][2].at - committed) / 1000));
      $display("request behind two register writes: %0d ns from commit to the port",
               (port_seen[0][2].at - committed) / 1000);
    end

    // The same across back-to-back frames, moving port 1's window to a new base
    bar0_write32(32'h60, 32'h0000_0000);
    bar0_write32(32'h64, 32'h0000_0020);
    bar0_write32(32'h68, 32'h00FF_FFFC);
    bar0_write32(32'h6C, 32'h0000_0020);
    send_frame();
    d0 = request(REQ_MRD, 64'h0000_0020_0000_1000, 4, 16'h0010, 8'h32);
    add_tlp(d0, none);
    send_frame();
    wait_port(1, 3);
    check(port_seen[1].size() == 3 && same_tlp(port_seen[1][2], with_requester(d0, 16'h0100, 1), none),
          "register write in one frame takes effect for a read in the next frame");

    // Ordering: a read waits behind a posted write that has no credit yet
    dn_tx_credit_ok[0] = 2'b10;
    d0 = request(REQ_MWR, window_base(0) + 64'h100, 2, 16'h0010, 8'h40);
    d1 = request(REQ_MRD, window_base(0) + 64'h200, 8, 16'h0010, 8'h41);
    add_tlp(d0, '{32'h1, 32'h2});
    add_tlp(d1, none);
    send_frame();
    cycles(200);
    check(port_seen[0].size() == 3 && !req_valid[0], "read held behind a write without credit");
    dn_tx_credit_ok[0] = 2'b11;
    wait_port(0, 5);
    check(port_seen[0].size() == 5 && port_seen[0][3].tclass == 0 && port_seen[0][4].tclass == 1 &&
          port_seen[0][4].dw[2][15:0] == d1[79:64], "write then read leave in arrival order");

    // Ordering: a write passes a read stalled in the tracker
    tracker_stall[1] = 1'b1;
    d0 = request(REQ_MRD, 64'h0000_0020_0000_0400, 16, 16'h0010, 8'h42);
    d1 = request(REQ_MWR, 64'h0000_0020_0000_0800, 1, 16'h0010, 8'h43);
    add_tlp(d0, none);
    add_tlp(d1, '{32'h77});
    send_frame();
    wait_port(1, 4);
    check(port_seen[1].size() == 4 && port_seen[1][3].tclass == 0, "write passes a read stalled in the tracker");
    tracker_stall[1] = 1'b0;
    wait_port(1, 5);
    check(port_seen[1].size() == 5 && port_seen[1][4].tclass == 1, "stalled read follows once the tracker frees");

    // Reads and writes with no credit of their own class do not block the other class
    dn_tx_credit_ok[2] = 2'b01;
    d0 = request(REQ_MRD, window_base(2) + 64'h40, 1, 16'h0010, 8'h44);
    d1 = request(REQ_MWR, window_base(2) + 64'h80, 1, 16'h0010, 8'h45);
    add_tlp(d0, none);
    send_frame();
    cycles(20);
    add_tlp(d1, '{32'h99});
    send_frame();
    wait_port(2, 3);
    check(port_seen[2].size() == 3 && port_seen[2][2].tclass == 0, "write goes while reads have no credit");
    dn_tx_credit_ok[2] = 2'b11;
    wait_port(2, 4);
    check(port_seen[2].size() == 4 && port_seen[2][3].tclass == 1, "read goes once its credit returns");

    // Unsupported Request for a read that matches no window
    begin
      int seen_count;
      seen_count = up_seen.size();
      d0 = request(REQ_MRD, 64'h0000_0300_0000_0124, 33, 16'h0A21, 8'h66);
      add_tlp(d0, none);
      send_frame();
      for (int i = 0; i < 500 && up_seen.size() == seen_count; i++) cycles(1);
      check(up_seen.size() == seen_count + 1 && up_seen[seen_count].dw.size() == 4 &&
            up_seen[seen_count].dw[1][13:11] == CPL_UR && up_seen[seen_count].dw[0][28:16] == 13'd132 &&
            up_seen[seen_count].dw[0][11:0] == 12'h124 && up_seen[seen_count].dw[0][30] &&
            up_seen[seen_count].dw[1][31:16] == 16'h0A21 && up_seen[seen_count].dw[2][7:0] == 8'h66 &&
            up_seen[seen_count].dw[2][23:8] == 16'h0100, "UR completion for an unmatched read");
      check(up_seen.size() == seen_count + 1 && up_seen[seen_count].dw[0][15:12] == 4'd0 &&
            up_seen[seen_count].dw[0][31] == 1'b0 && up_seen[seen_count].dw[0][29] == 1'b0 &&
            up_seen[seen_count].dw[1][10:0] == 11'd0 && up_seen[seen_count].dw[1][15:14] == 2'b00 &&
            up_seen[seen_count].dw[2][24] == 1'b0 && up_seen[seen_count].dw[2][27:25] == 3'd2 &&
            up_seen[seen_count].dw[2][30:28] == 3'd1 && up_seen[seen_count].dw[2][31] == 1'b0 &&
            up_seen[seen_count].dw[3] == 32'd0,
            "UR completion has error code 0, no data, copied TC and attributes, reserved bits 0");

      // An I/O read that matches no window owes four bytes
      seen_count = up_seen.size();
      add_tlp(request(REQ_IORD, 64'h0000_0000_7000_0008, 1, 16'h0A22, 8'h67), none);
      send_frame();
      for (int i = 0; i < 500 && up_seen.size() == seen_count; i++) cycles(1);
      check(up_seen.size() == seen_count + 1 && up_seen[seen_count].dw[1][13:11] == CPL_UR &&
            up_seen[seen_count].dw[0][28:16] == 13'd4 && up_seen[seen_count].dw[0][11:0] == 12'h008 &&
            up_seen[seen_count].dw[0][30] && up_seen[seen_count].dw[0][15:12] == 4'd0 &&
            up_seen[seen_count].dw[1][31:16] == 16'h0A22 && up_seen[seen_count].dw[2][7:0] == 8'h67,
            "UR completion for an unmatched I/O read owes 4 bytes at its address");
    end

    // I/O above 4 GB is malformed, so port 2's window moves below it for an I/O write
    d0 = request(REQ_IOWR, window_base(2) + 64'h10, 1, 16'h0010, 8'h46);
    add_tlp(d0, '{32'h1});
    send_frame();
    bar0_write32(32'h80, 32'h8000_0000);
    bar0_write32(32'h84, 32'h0);
    bar0_write32(32'h88, 32'h80FF_FFFC);
    bar0_write32(32'h8C, 32'h0);
    send_frame();
    d0 = request(REQ_IOWR, 64'h8000_0010, 1, 16'h0010, 8'h46);
    add_tlp(d0, '{32'hCAFE_F00D});
    send_frame();
    wait_port(2, 5);
    check(port_seen[2].size() == 5 && same_tlp(port_seen[2][4], with_requester(d0, 16'h0100, 2), '{32'hCAFE_F00D}),
          "I/O write delivered with its data");

    // Malformed requests are dropped and counted
    add_tlp(request(4'b0101, window_base(0), 1, 16'h0010, 8'h50), none);
    add_tlp(request(REQ_MRD, window_base(0), 0, 16'h0010, 8'h51), none);
    add_tlp(request(REQ_MRD, window_base(0) + 64'hFF0, 8, 16'h0010, 8'h52), none);
    d0 = request(REQ_MWR, window_base(0), 1, 16'h0010, 8'h53);
    d0[127] = 1'b1;
    add_tlp(d0, '{32'h1});
    add_tlp(request(REQ_MWR, window_base(0), 65, 16'h0010, 8'h54), '{65{32'h0}});
    add_tlp(request(REQ_IORD, window_base(0), 2, 16'h0010, 8'h55), none);
    send_frame();
    cycles(200);
    check(port_seen[0].size() == 5, "malformed requests are not delivered");
    bar0_read32(32'h300, value);
    check(value == 32'd7, $sformatf("ERR_MALFORMED counts 7 (reads %0d)", value));
    bar0_read32(32'h304, value);
    check(value == 32'd2, $sformatf("ERR_UR counts 2 (reads %0d)", value));
    bar0_read32(32'h32C, value);
    check(value == 32'd1, $sformatf("unclaimed posted writes count 1 (reads %0d)", value));

    // An aborted frame leaves nothing behind, and its replay is delivered once
    d0 = request(REQ_MWR, window_base(1) + 64'h0, 4, 16'h0010, 8'h60);
    d0 = request(REQ_MWR, 64'h0000_0020_0000_0000, 4, 16'h0010, 8'h60);
    d1 = request(REQ_MRD, 64'h0000_0020_0000_0040, 4, 16'h0010, 8'h61);
    data = '{32'hA0, 32'hA1, 32'hA2, 32'hA3};
    cycles(20);
    credits_before_p  = credits_p;
    credits_before_np = credits_np;
    add_tlp(d0, data);
    add_tlp(d1, none);
    send_frame(1, 4);
    cycles(100);
    check(port_seen[1].size() == 5 && credits_p == credits_before_p && credits_np == credits_before_np,
          "aborted frame delivers nothing and returns no credit");
    add_tlp(d0, data);
    add_tlp(d1, none);
    send_frame();
    wait_port(1, 7);
    check(port_seen[1].size() == 7 && same_tlp(port_seen[1][5], with_requester(d0, 16'h0100), data),
          "replayed frame delivered once");
    cycles(20);
    check(credits_p == credits_before_p + 1 && credits_np == credits_before_np + 1,
          "replayed frame returns one credit per request");

    // A register write with poisoned data never takes effect
    d0 = request(REQ_MWR, BAR0 + 64'h18, 1, 16'h0008, 8'h00);
    d0[79] = 1'b1;
    add_tlp(d0, '{32'h0000_0BAD});
    send_frame();
    cycles(100);
    bar0_read32(32'h18, value);
    check(value == 32'h0000_0100, $sformatf("poisoned register write is dropped (BRIDGE_ID 0x%08h)", value));
    bar0_read32(32'h32C, value);
    check(value == 32'd2, $sformatf("and counted with the unclaimed writes (%0d)", value));

    // A register write in an aborted frame never takes effect
    bar0_write32(32'h18, 32'h0000_0BAD);
    add_tlp(request(REQ_MWR, 64'h0000_0020_0000_0040, 40, 16'h0010, 8'h62), '{40{32'h5A}});
    send_frame(1, 20);
    cycles(200);
    bar0_read32(32'h18, value);
    check(value == 32'h0000_0100, $sformatf("register write of an aborted frame is dropped (BRIDGE_ID 0x%08h)", value));

    // An aborted frame that arrives while decode waits on a register write is removed unread
    begin
      int rewinds_before;
      rewinds_before = rewinds;
      // The register read ahead of the write keeps decode waiting for its crossing
      add_tlp(request(REQ_MRD, BAR0, 1, 16'h0008, 8'h5A), none);
      bar0_write32(32'h18, 32'h0000_0100);
      send_frame();
      d1 = request(REQ_MWR, 64'h0000_0020_0000_0080, 4, 16'h0010, 8'h64);
      add_tlp(d1, '{32'hC0, 32'hC1, 32'hC2, 32'hC3});
      send_frame();
      d0 = request(REQ_MWR, 64'h0000_0020_0000_0100, 6, 16'h0010, 8'h63);
      data = '{32'hB0, 32'hB1, 32'hB2, 32'hB3, 32'hB4, 32'hB5};
      add_tlp(d0, data);
      send_frame(1);
      add_tlp(d0, data);
      send_frame();
      wait_port(1, 9);
      cycles(100);
`ifndef TB_NETLIST
      check(rewinds == rewinds_before + 1, "aborted frame behind a register write is removed from the buffer");
`endif
      check(port_seen[1].size() == 9 && same_tlp(port_seen[1][8], with_requester(d0, 16'h0100), data),
            "its replay is delivered once");
    end

    // A down port drops posted writes and still hands reads to its tracker
    port_link_up[2] = 1'b0;
    add_tlp(request(REQ_MWR, 64'h8000_0100, 1, 16'h0010, 8'h70), '{32'h1});
    add_tlp(request(REQ_MRD, 64'h8000_0100, 1, 16'h0010, 8'h71), none);
    send_frame();
    cycles(100);
    check(local_tag[2] == 8'd4, "read reaches the tracker of a down port");
    bar0_read32(32'h328, value);
    check(value == 32'd1, $sformatf("DROP_POSTED_2 counts 1 (reads %0d)", value));

    // Writes to the down port are dropped at decode and return their credits at
    // once, while a write to port 0 behind them is delivered
    begin
      int seen0;
      seen0 = port_seen[0].size();
      credits_before_p = credits_p;
      for (int k = 0; k < 12; k++)
        add_tlp(request(REQ_MWR, 64'h8000_0200 + 64'(16 * k), 4, 16'h0010, 8'h74), '{4{32'h0D0D_0D0D}});
      d0 = request(REQ_MWR, window_base(0) + 64'h500, 1, 16'h0010, 8'h75);
      add_tlp(d0, '{32'h0000_5005});
      send_frame();
      cycles(20);
      check(credits_p == credits_before_p + 12,
            $sformatf("the 12 dropped writes return their credits within 20 cycles (%0d)", credits_p - credits_before_p));
      wait_port(0, seen0 + 1);
      check(port_seen[0].size() == seen0 + 1 && same_tlp(port_seen[0][seen0], with_requester(d0, 16'h0100), '{32'h0000_5005}),
            "a write to port 0 behind them is delivered");
      // A count lags its events by up to 50 cycles
      cycles(50);
      bar0_read32(32'h328, value);
      check(value == 32'd13, $sformatf("DROP_POSTED_2 counts 13 (reads %0d, %0d pulses)", value, drop_pulses));

    end
    port_link_up[2] = 1'b1;

    // An upstream flush empties the non-posted queues
    tracker_stall[0] = 1'b1;
    add_tlp(request(REQ_MRD, window_base(0) + 64'h100, 1, 16'h0010, 8'h72), none);
    add_tlp(request(REQ_MRD, window_base(0) + 64'h140, 1, 16'h0010, 8'h73), none);
    send_frame();
    cycles(50);
    check(np_valid[0], "reads wait in the non-posted queue");
    @(posedge core_clk);
    #100;
    up_flush_done = 1'b1;
    @(posedge core_clk);
    #100;
    up_flush_done = 1'b0;
    cycles(5);
    check(!np_valid[0], "flush empties the non-posted queue");
    tracker_stall[0] = 1'b0;
    cycles(50);
    check(port_seen[0].size() == 6, "flushed reads never leave");

    // Request latency histogram has seen every request
    begin
      int total, late;
      total = 0;
      late  = 0;
      for (int k = 0; k < 64; k++) begin
        bar0_read32(32'h1000 + 4 * k, value, 8'(k));
        total += int'(value);
        if (k >= 45) late += int'(value);
      end
      check(total == 6, $sformatf("port 0 request histogram holds 6 requests (holds %0d)", total));
      // A write and a read were held about 200 cycles for credit
      check(late == 2, $sformatf("two requests fall past bin 45 (%0d)", late));
    end

    // Reads of all ports wait together in the non-posted pool and leave in order per port
    begin
      int seen0, seen1, seen2;
      seen0 = port_seen[0].size();
      seen1 = port_seen[1].size();
      seen2 = port_seen[2].size();
      tracker_stall = '1;
      add_tlp(request(REQ_MRD, window_base(0) + 64'h300, 1, 16'h0010, 8'hA0), none);
      add_tlp(request(REQ_MRD, 64'h0000_0020_0000_0300, 1, 16'h0010, 8'hA1), none);
      add_tlp(request(REQ_MWR, window_base(0) + 64'h340, 1, 16'h0010, 8'hA2), '{32'hA2});
      add_tlp(request(REQ_MRD, window_base(0) + 64'h380, 1, 16'h0010, 8'hA3), none);
      add_tlp(request(REQ_MRD, 64'h8000_0300, 1, 16'h0010, 8'hA4), none);
      add_tlp(request(REQ_MRD, 64'h0000_0020_0000_0380, 1, 16'h0010, 8'hA5), none);
      add_tlp(request(REQ_MRD, window_base(0) + 64'h3C0, 1, 16'h0010, 8'hA6), none);
      send_frame();
      cycles(100);
      check(port_seen[0].size() == seen0 + 1 && port_seen[0][seen0].tclass == 0,
            "the write passes reads held in the pool");
      tracker_stall[1] = 1'b0;
      wait_port(1, seen1 + 2);
      check(port_seen[1].size() == seen1 + 2 && port_seen[1][seen1].dw[1] == 32'h20 &&
            port_seen[1][seen1].dw[0] == 32'h300 && port_seen[1][seen1 + 1].dw[0] == 32'h380,
            "port 1 reads leave in arrival order");
      tracker_stall[0] = 1'b0;
      wait_port(0, seen0 + 4);
      check(port_seen[0].size() == seen0 + 4 && port_seen[0][seen0 + 1].dw[0] == 32'h300 &&
            port_seen[0][seen0 + 2].dw[0] == 32'h380 && port_seen[0][seen0 + 3].dw[0] == 32'h3C0,
            "port 0 reads leave in arrival order");
      check(port_seen[2].size() == seen2, "port 2 read still held by its tracker");
      tracker_stall[2] = 1'b0;
      wait_port(2, seen2 + 1);
      check(port_seen[2].size() == seen2 + 1 && port_seen[2][seen2].dw[0] == 32'h8000_0300, "port 2 read leaves last");
    end

    // In-band register writes with requests behind them in one frame. Decode
    // routes a request with the values written ahead of it before the frame
    // commits, and an abort takes those values back together with the queues.
    // The commit or abort is held back HOLD cycles, so an early request shows.
    begin
      int  seen[NUM_PORTS];
      int  ups, bar0s, windows, tag1, write_index, read_index, lead;
      time started, queued_at, reference_delay, delay;

      // Reference: a request behind a plain posted write
      seen[1] = port_seen[1].size();
      d0 = request(REQ_MWR, window_base(0) + 64'h600, 1, 16'h0010, 8'h80);
      d1 = request(REQ_MWR, 64'h0000_0020_0000_2000, 2, 16'h0010, 8'h81);
      data = '{32'h8181_0001, 32'h8181_0002};
      add_tlp(d0, '{32'h8080_0001});
      add_tlp(d1, data);
      send_frame(0, -1, HOLD);
      wait_port(1, seen[1] + 1);
      reference_delay = port_seen[1].size() > seen[1] ? port_seen[1][seen[1]].at - commit_edge : 0;
      check(port_seen[1].size() == seen[1] + 1 && same_tlp(port_seen[1][seen[1]], with_requester(d1, 16'h0100), data),
            "regwrite_route_before_commit: a write behind a plain write reaches port 1 (reference)");

      // Route before commit: PORT1_BASE_HI to 0 puts SHARED in port 1's window
      foreach (seen[p]) seen[p] = port_seen[p].size();
      bar0s   = bar0_log.size();
      windows = port1_window_log.size();
      started = $time;
      bar0_write32(32'h64, 32'h0);
      d0 = request(REQ_MWR, SHARED, 2, 16'h0010, 8'h82);
      data = '{32'h8282_0001, 32'h8282_0002};
      add_tlp(d0, data);
      send_frame(0, -1, HOLD);
      wait_port(1, seen[1] + 1);
      cycles(20);
      check(port_seen[1].size() == seen[1] + 1 && port_seen[2].size() == seen[2] &&
            same_tlp(port_seen[1][seen[1]], with_requester(d0, 16'h0100), data),
            "regwrite_route_before_commit: the request behind the write goes to port 1 by the new window");
`ifndef TB_NETLIST
      queued_at = first_queued(1, started);
      lead = queued_at == 0 ? 0 : int'((longint'(commit_edge) - longint'(queued_at)) / CYCLE_PS);
      check(queued_at != 0 && queued_at < commit_edge,
            $sformatf("regwrite_route_before_commit: the request enters port 1's queue before the commit (%0d cycles ahead)",
                      lead));
      $display("request behind a register write: queued %0d cycles ahead of the commit", lead);
`endif
      delay = port_seen[1].size() > seen[1] ? port_seen[1][seen[1]].at - commit_edge : 0;
      check(port_seen[1].size() > seen[1] && delay <= reference_delay + 2 * CYCLE_PS,
            $sformatf("regwrite_route_before_commit: %0d cycles from commit to port 1, %0d behind a plain write",
                      delay / CYCLE_PS, reference_delay / CYCLE_PS));
      $display("request behind a register write: %0d cycles from commit to port 1, %0d behind a plain write",
               delay / CYCLE_PS, reference_delay / CYCLE_PS);
      check(bar0_writes_since(bar0s, 32'h64) == 1 && bar0_log[bar0s].at > commit_edge &&
            port1_window_log.size() == windows + 1 && port1_window_log[$].base == window_field(64'h0) &&
            port1_window_log[$].at > commit_edge,
            "regwrite_route_before_commit: register file and committed window take the write only after the commit");
      if (bar0_log.size() > bar0s)
        $display("register write behind its commit: handed over after %0d cycles, committed window after %0d",
                 (bar0_log[bar0s].at - commit_edge) / CYCLE_PS, (port1_window_log[$].at - commit_edge) / CYCLE_PS);

      // Port 1's base back to 0x20, so SHARED is port 2's again
      foreach (seen[p]) seen[p] = port_seen[p].size();
      bar0_write32(32'h64, 32'h20);
      send_frame();
      cycles(20);
      d0 = request(REQ_MWR, SHARED, 1, 16'h0010, 8'h83);
      add_tlp(d0, '{32'h8383_0001});
      send_frame();
      wait_port(2, seen[2] + 1);
      cycles(20);
      check(port_seen[1].size() == seen[1] && port_seen[2].size() == seen[2] + 1 &&
            same_tlp(port_seen[2][seen[2]], with_requester(d0, 16'h0100), '{32'h8383_0001}),
            "regwrite_route_before_commit: with PORT1_BASE_HI back at 0x20 SHARED goes to port 2");

      // Abort restores: the same frame aborted, then the request alone
      foreach (seen[p]) seen[p] = port_seen[p].size();
      ups               = up_seen.size();
      bar0s             = bar0_log.size();
      windows           = port1_window_log.size();
      credits_before_p  = credits_p;
      credits_before_np = credits_np;
      started           = $time;
      bar0_write32(32'h64, 32'h0);
      d0 = request(REQ_MWR, SHARED, 2, 16'h0010, 8'h84);
      data = '{32'h8484_0001, 32'h8484_0002};
      add_tlp(d0, data);
      send_frame(1, -1, HOLD);
`ifndef TB_NETLIST
      queued_at = first_queued(1, started);
      check(queued_at != 0 && queued_at < abort_edge,
            "regwrite_abort_restores: the request of the aborted frame enters port 1's queue before the abort");
`endif
      d1 = request(REQ_MWR, SHARED, 2, 16'h0010, 8'h85);
      add_tlp(d1, data);
      send_frame();
      wait_port(2, seen[2] + 1);
      cycles(100);
      check(port_seen[0].size() == seen[0] && port_seen[1].size() == seen[1] && up_seen.size() == ups &&
            credits_p == credits_before_p + 1 && credits_np == credits_before_np,
            "regwrite_abort_restores: nothing of the aborted frame leaves a queue or returns a credit");
      check(bar0_writes_since(bar0s) == 0 && port1_window_log.size() == windows,
            "regwrite_abort_restores: the aborted write reaches neither the register file nor the committed window");
      check(port_seen[2].size() == seen[2] + 1 && same_tlp(port_seen[2][seen[2]], with_requester(d1, 16'h0100), data),
            "regwrite_abort_restores: the request right behind the abort goes to port 2 by the old window");
      bar0_read32(32'h64, value, 8'h86);
      check(value == 32'h20, $sformatf("regwrite_abort_restores: PORT1_BASE_HI still reads 0x20 (0x%0h)", value));

      // Two writes to one register, a request, an abort, then the request alone
      seen[1] = port_seen[1].size();
      ups     = up_seen.size();
      bar0s   = bar0_log.size();
      started = $time;
      bar0_write32(32'h6C, 32'h30);
      bar0_write32(32'h6C, 32'h40);
      add_tlp(request(REQ_MRD, BEYOND, 4, 16'h0010, 8'h90), none);
      send_frame(1, -1, HOLD);
`ifndef TB_NETLIST
      queued_at = first_queued(1, started);
      check(queued_at != 0 && queued_at < abort_edge,
            "regwrite_double_write_abort: the read of the aborted frame enters port 1's queue before the abort");
`endif
      add_tlp(request(REQ_MRD, BEYOND, 4, 16'h0010, 8'h91), none);
      send_frame();
      wait_upstream(ups + 1);
      cycles(50);
      check(port_seen[1].size() == seen[1] && bar0_writes_since(bar0s) == 0 && completions_tagged(ups, 8'h90) == 0,
            "regwrite_double_write_abort: nothing of the aborted frame leaves, and neither write reaches the register file");
      check(up_seen.size() == ups + 1 && up_seen[ups].dw[1][13:11] == CPL_UR && up_seen[ups].dw[2][7:0] == 8'h91,
            "regwrite_double_write_abort: the next read gets UR by the old limit 0x20");

      // Abort after a commit: limit 0x30 committed, then 0x20 committed (frame A),
      // then 0x30 with a read in frame B, aborted
      seen[1] = port_seen[1].size();
      tag1    = int'(local_tag[1]);
      bar0_write32(32'h6C, 32'h30);
      send_frame();
      cycles(20);
      d0 = request(REQ_MRD, BEYOND, 4, 16'h0010, 8'hA0);
      add_tlp(d0, none);
      send_frame();
      wait_port(1, seen[1] + 1);
      check(port_seen[1].size() == seen[1] + 1 && same_tlp(port_seen[1][seen[1]], with_requester(d0, 16'h0100, tag1), none),
            "regwrite_abort_after_commit: a committed PORT1_LIMIT_HI of 0x30 routes BEYOND to port 1");
      seen[1] = port_seen[1].size();
      ups     = up_seen.size();
      bar0s   = bar0_log.size();
      bar0_write32(32'h6C, 32'h20);
      send_frame();
      started = $time;
      bar0_write32(32'h6C, 32'h30);
      add_tlp(request(REQ_MRD, BEYOND, 4, 16'h0010, 8'hA1), none);
      send_frame(1, -1, HOLD);
`ifndef TB_NETLIST
      queued_at = first_queued(1, started);
      check(queued_at != 0 && queued_at < abort_edge,
            "regwrite_abort_after_commit: the read of frame B enters port 1's queue before the abort");
`endif
      add_tlp(request(REQ_MRD, BEYOND, 4, 16'h0010, 8'hA2), none);
      send_frame();
      wait_upstream(ups + 1);
      cycles(50);
      check(port_seen[1].size() == seen[1] && up_seen.size() == ups + 1 && up_seen[ups].dw[1][13:11] == CPL_UR &&
            up_seen[ups].dw[2][7:0] == 8'hA2 && bar0_writes_since(bar0s) == 1 && bar0_log[bar0s].data == 32'h20,
            "regwrite_abort_after_commit: after frame B's abort the read gets UR by frame A's limit 0x20");

      // The same with the three frames back to back and the abort right behind the read
      seen[1] = port_seen[1].size();
      ups     = up_seen.size();
      bar0_write32(32'h6C, 32'h30);
      send_frame();
      bar0_write32(32'h6C, 32'h20);
      send_frame();
      bar0_write32(32'h6C, 32'h30);
      add_tlp(request(REQ_MRD, BEYOND, 4, 16'h0010, 8'hA3), none);
      send_frame(1);
      add_tlp(request(REQ_MRD, BEYOND, 4, 16'h0010, 8'hA4), none);
      send_frame();
      wait_upstream(ups + 1);
      cycles(50);
      check(port_seen[1].size() == seen[1] && up_seen.size() == ups + 1 && up_seen[ups].dw[1][13:11] == CPL_UR &&
            up_seen[ups].dw[2][7:0] == 8'hA4,
            "regwrite_abort_after_commit: back to back with no hold the read still gets UR by frame A's limit");

      // Again with frame B holding the write alone, so its abort comes sooner after frame A's commit
      seen[1] = port_seen[1].size();
      ups     = up_seen.size();
      bar0_write32(32'h6C, 32'h30);
      send_frame();
      bar0_write32(32'h6C, 32'h20);
      send_frame();
      bar0_write32(32'h6C, 32'h30);
      send_frame(1);
      add_tlp(request(REQ_MRD, BEYOND, 4, 16'h0010, 8'hA5), none);
      send_frame();
      wait_upstream(ups + 1);
      cycles(50);
      check(port_seen[1].size() == seen[1] && up_seen.size() == ups + 1 && up_seen[ups].dw[1][13:11] == CPL_UR &&
            up_seen[ups].dw[2][7:0] == 8'hA5,
            "regwrite_abort_after_commit: with frame B a lone write the read behind it still gets UR by frame A's limit");

      // A BAR0 read behind a write in one frame, committed and aborted
      ups     = up_seen.size();
      bar0s   = bar0_log.size();
      bar0_write32(32'h6C, 32'h25);
      add_tlp(request(REQ_MRD, BAR0 + 64'h6C, 1, 16'h0008, 8'hB0), none);
      send_frame(0, -1, HOLD);
      wait_upstream(ups + 1);
      check(up_seen.size() == ups + 1 && up_seen[ups].dw[2][7:0] == 8'hB0 && up_seen[ups].dw.size() == 5 &&
            up_seen[ups].dw[4] == 32'h25,
            $sformatf("regwrite_read_behind_write: the read returns the value written ahead of it (0x%0h)",
                      up_seen.size() > ups && up_seen[ups].dw.size() > 4 ? up_seen[ups].dw[4] : 32'hDEAD_DEAD));
      check(up_seen.size() == ups + 1 && up_seen[ups].at > commit_edge,
            "regwrite_read_behind_write: the read is answered only after its frame's commit");
      write_index = -1;
      read_index  = -1;
      for (int i = bar0s; i < bar0_log.size(); i++) begin
        if (bar0_log[i].write && bar0_log[i].addr == 11'(32'h6C >> 2) && write_index < 0) write_index = i;
        if (!bar0_log[i].write && bar0_log[i].addr == 11'(32'h6C >> 2) && read_index < 0) read_index = i;
      end
      check(write_index >= 0 && read_index > write_index && bar0_log[write_index].at > commit_edge,
            "regwrite_read_behind_write: the read reaches the register file after the commit and behind the write");

      ups   = up_seen.size();
      bar0s = bar0_log.size();
      bar0_write32(32'h6C, 32'h30);
      add_tlp(request(REQ_MRD, BAR0 + 64'h6C, 1, 16'h0008, 8'hB1), none);
      send_frame(1, -1, HOLD);
      add_tlp(request(REQ_MRD, BAR0 + 64'h6C, 1, 16'h0008, 8'hB2), none);
      send_frame(1, -1, HOLD);
      cycles(500);
      check(up_seen.size() == ups && bar0_log.size() == bar0s,
            "regwrite_read_behind_write: reads of aborted frames are never answered and never reach the register file");
      bar0_read32(32'h6C, value, 8'hB3);
      check(value == 32'h25, $sformatf("regwrite_read_behind_write: the aborted write leaves PORT1_LIMIT_HI at 0x25 (0x%0h)", value));

      bar0_write32(32'h6C, 32'h20);
      send_frame();
    end

    cycles(50);
    check(rx_drained, "decode drains when idle");
    // Every committed request returned its credit except the two reads removed by the flush
    check(credits_p == committed_posted && credits_np == committed_np - 2,
          $sformatf("credits returned: posted %0d of %0d, non-posted %0d of %0d", credits_p, committed_posted,
                    credits_np, committed_np - 2));
    summary();
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    failed++;
    summary();
    $finish;
  end

endmodule
