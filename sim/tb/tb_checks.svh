// Register, counter, histogram and error-path cases

  // Core-side link signals of the top level, and the storage the saturation case deposits into
`ifndef TB_CHECK_PATHS
  `define TB_CHECK_PATHS
  `define TB_CHECK_RX_VALID(i)  dut.link_rx_valid[i]
  `define TB_CHECK_RX_BEAT(i)   dut.link_rx_beat[i]
  `define TB_CHECK_RX_COMMIT(i) dut.link_rx_commit[i]
  `define TB_CHECK_RX_ABORT(i)  dut.link_rx_abort[i]
  `define TB_CHECK_TX_VALID(i)  dut.link_tx_valid[i]
  `define TB_CHECK_TX_READY(i)  dut.link_tx_ready[i]
  `define TB_CHECK_TX_BEAT(i)   dut.link_tx_beat[i]
  `define TB_CHECK_SPI_WRITE    (dut.u_regs.spi_req && dut.u_regs.spi_write)
  `define TB_CHECK_IB_WRITE     (dut.u_regs.u_bank.ib_state == 3'd1)
  `define TB_CHECK_IB_READ      (dut.u_regs.u_bank.ib_state == 3'd3)
  `define TB_CHECK_COUNTER_WORD dut.u_regs.u_core.u_counters.u_ram.mem
  `define TB_CHECK_HIST_WORD(p) dut.u_regs.u_core.g_hist[p].u_hist.u_ram.mem
  `define TB_CHECK_LINK_DOWN(i) dut.link_down_event[i]
`endif

  localparam int CHECK_LINK_FRAMES_RX = 'h00;
  localparam int CHECK_LINK_FRAMES_TX = 'h04;
  localparam int CHECK_LINK_CRC       = 'h08;
  localparam int CHECK_LINK_FRAMING   = 'h0C;
  localparam int CHECK_LINK_NAKS_SENT = 'h10;
  localparam int CHECK_LINK_NAKS_RX   = 'h14;
  localparam int CHECK_LINK_REPLAYS   = 'h18;
  localparam int CHECK_LINK_DOWNS     = 'h1C;
  localparam int CHECK_LINK_LAST_DOWN = 'h20;
  localparam int CHECK_HIST_CPL       = 'h100;

  string check_fault;

  function automatic int check_link_reg(int link, int field);
    return REG_LINK_BASE + 'h40 * link + field;
  endfunction

  function automatic int check_port_reg(int p, int field);
    return REG_PORT_BASE + REG_PORT_STRIDE * p + field;
  endfunction

  function automatic bit check_planted(string name);
    return check_fault == name;
  endfunction

  // Register access
  // Reads are issued back to back and collected once all have completed
  task automatic check_read_many(int offsets[$], output bit [31:0] values[$]);
    request_record records[$];
    time stop;
    values.delete();
    foreach (offsets[k]) begin
      request_record r;
      host.read(model.bar0_base() + 64'(offsets[k]), 4, r);
      records.push_back(r);
    end
    stop = $time + 200us;
    foreach (records[k]) while (!records[k].closed && $time < stop) #50ns;
    foreach (records[k]) begin
      if (!records[k].closed) case_fail($sformatf("register read of 0x%04h never completed", offsets[k]));
      values.push_back(records[k].register_value);
    end
  endtask

  task automatic check_read(int offset, output bit [31:0] value);
    int offsets[$] = '{offset};
    bit [31:0] values[$];
    check_read_many(offsets, values);
    value = values[0];
  endtask

  task automatic check_expect(int offset, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    check_read(offset, value);
    if ((value & mask) !== (expected & mask))
      case_fail($sformatf("%s: in-band read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, offset,
                          value, expected, mask));
  endtask

  task automatic check_spi_expect(int offset, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    spi.read_register(offset, value);
    if ((value & mask) !== (expected & mask))
      case_fail($sformatf("%s: SPI read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, offset,
                          value, expected, mask));
  endtask

  // A write over SPI also goes into the reference model, which predicts every in-band read
  task automatic check_spi_write(int offset, bit [31:0] value);
    spi.write_register(offset, value);
    model.register_write(offset, value);
  endtask

  // One SPI frame of any bytes, with the bytes seen on MISO
  task automatic check_spi_frame(bit [7:0] bytes_out[$], output bit [7:0] bytes_in[$]);
    bytes_in.delete();
    spi.frame_start();
    foreach (bytes_out[k]) begin
      bit [7:0] in;
      spi.shift_byte(bytes_out[k], in);
      bytes_in.push_back(in);
    end
    spi.frame_end();
  endtask

  task automatic check_wait_quiet(time limit = 100us);
    bit ok;
    host.wait_idle(limit, ok);
    if (!ok) case_fail($sformatf("%0d requests still open after %0t", model.open_count(), limit));
    #2us;
  endtask

  task automatic check_clear_counters();
    host.register_write(REG_CONTROL, model.registers[REG_CONTROL] | 32'h100);
    check_expect(REG_CONTROL, model.registers[REG_CONTROL], '1, "CONTROL after a counter clear");
    #3us;
  endtask

  // Core-side probes
  // A TLP is seen on the core side of a link as two descriptor beats. Requests of the
  // upstream link and pieces of the downstream links wait for the commit of their frame,
  // and the output link taking the first descriptor beat closes the latency.
  typedef struct packed {
    logic [1:0]   link;
    logic [127:0] desc;
    logic [63:0]  commit;
  } check_tlp_t;

  bit          check_probes_on;
  longint      check_cycle;
  check_tlp_t  check_open[$];
  check_tlp_t  check_requests[$];
  check_tlp_t  check_pieces[$];
  logic [63:0] check_rx_first[4];
  bit          check_rx_second[4];
  logic [63:0] check_tx_first[4];
  longint      check_tx_sop[4];
  bit          check_tx_second[4];
  int          check_req_hist[3][64];
  int          check_cpl_hist[3][64];
  longint      check_cpl_stamp[3];
  int          check_req_events[3];
  int          check_cpl_events[3];
  int          check_unmatched;
  string       check_unmatched_what;

  function automatic void check_probes_start();
    check_open.delete();
    check_requests.delete();
    check_pieces.delete();
    for (int i = 0; i < 4; i++) begin
      check_rx_second[i] = 0;
      check_tx_second[i] = 0;
    end
    for (int p = 0; p < 3; p++) begin
      check_cpl_stamp[p] = 0;
      check_req_events[p] = 0;
      check_cpl_events[p] = 0;
      for (int bin = 0; bin < 64; bin++) begin
        check_req_hist[p][bin] = 0;
        check_cpl_hist[p][bin] = 0;
      end
    end
    check_unmatched = 0;
    check_probes_on = 1;
  endfunction

  function automatic int check_bin(longint cycles);
    if (cycles < 0) return 0;
    return (cycles / 4 > 63) ? 63 : int'(cycles / 4);
  endfunction

  function automatic void check_request_taken(int p, logic [127:0] d, longint cycle);
    foreach (check_requests[k]) begin
      logic [127:0] u = check_requests[k].desc;
      if (u[63:2] == d[63:2] && u[78:64] == d[78:64]) begin
        int bin = check_bin(cycle - longint'(check_requests[k].commit));
        check_req_hist[p][bin]++;
        check_req_events[p]++;
        check_requests.delete(k);
        return;
      end
    end
    check_unmatched++;
    check_unmatched_what = $sformatf("port %0d request 0x%032h taken without a committed request", p, d);
  endfunction

  // The last needed piece is the latest of this completion's pieces and of those of every
  // earlier completion of the port. A piece is needed while it holds bytes in front of
  // the completion's end, that is while its byte count exceeds the count left behind.
  function automatic void check_completion_taken(logic [127:0] d, longint cycle);
    int key = bridge_model::key_of(d[63:48], d[71:64]);
    request_record r;
    int p;
    int left;
    bit found = 0;
    longint stamp;
    if (!model.open_requests.exists(key)) return;
    r = model.open_requests[key];
    if (r.target < 0 || r.target > 2) return;
    p = r.target;
    stamp = check_cpl_stamp[p];
    left = (d[45:43] == STATUS_SC && d[42:32] != 0) ? int'(d[28:16]) - 4 * int'(d[42:32]) : -1;
    for (int k = check_pieces.size() - 1; k >= 0; k--) begin
      logic [127:0] piece = check_pieces[k].desc;
      int piece_count = int'(piece[28:16]);
      int piece_end = piece_count - 4 * int'(piece[42:32]);
      if (check_pieces[k].link != 2'(p + 1) || int'(piece[71:64]) != r.local_tag) continue;
      if (piece_count <= left) continue;
      found = 1;
      if (longint'(check_pieces[k].commit) > stamp) stamp = longint'(check_pieces[k].commit);
      if (left < 0 || piece_end >= left) check_pieces.delete(k);
    end
    if (!found && stamp == 0) begin
      check_unmatched++;
      check_unmatched_what = $sformatf("port %0d completion 0x%032h left without a committed piece", p, d);
      return;
    end
    check_cpl_stamp[p] = stamp;
    check_cpl_hist[p][check_bin(cycle - stamp)]++;
    check_cpl_events[p]++;
  endfunction

`ifndef TB_NETLIST
  function automatic void check_probe_cycle();
    check_cycle++;
    for (int i = 0; i < 4; i++) begin
      bridge_pkg::tlp_beat_t beat;
      beat = `TB_CHECK_RX_BEAT(i);
      if (`TB_CHECK_RX_VALID(i)) begin
        if (beat.sop) begin
          check_rx_first[i] = beat.data;
          check_rx_second[i] = 1;
        end
        else if (check_rx_second[i]) begin
          check_tlp_t t;
          t.link = 2'(i);
          t.desc = {beat.data, check_rx_first[i]};
          t.commit = 64'(check_cycle);
          check_open.push_back(t);
          check_rx_second[i] = 0;
        end
      end
      if (`TB_CHECK_RX_COMMIT(i) || `TB_CHECK_RX_ABORT(i)) begin
        for (int k = 0; k < check_open.size(); k++) begin
          if (check_open[k].link != 2'(i)) continue;
          if (`TB_CHECK_RX_COMMIT(i)) begin
            check_tlp_t t = check_open[k];
            t.commit = 64'(check_cycle);
            if (i == 0) check_requests.push_back(t);
            else check_pieces.push_back(t);
          end
          check_open.delete(k);
          k--;
        end
      end
      if (`TB_CHECK_TX_VALID(i) && `TB_CHECK_TX_READY(i)) begin
        beat = `TB_CHECK_TX_BEAT(i);
        if (beat.sop) begin
          check_tx_first[i] = beat.data;
          check_tx_sop[i] = check_cycle;
          check_tx_second[i] = 1;
        end
        else if (check_tx_second[i]) begin
          check_tx_second[i] = 0;
          if (i == 0) check_completion_taken({beat.data, check_tx_first[i]}, check_tx_sop[i]);
          else check_request_taken(i - 1, {beat.data, check_tx_first[i]}, check_tx_sop[i]);
        end
      end
    end
  endfunction

  always @(posedge `TB_CORE_CLOCK) if (check_probes_on) check_probe_cycle();

  // Upstream transmit words as the link layer hands them to the PHY, parsed into frames
  // whose CRC is checked here, to tell a bad frame of the link layer from one of the PHY
  int        check_crc_state;
  bit [31:0] check_crc_value;
  int        check_crc_tlps;
  int        check_crc_word;
  int        check_crc_length;
  int        check_crc_bad;
  int        check_crc_frames;
  bit        check_crc_on;
  initial check_crc_on = param_int("CHECK_TX_CRC", 0) != 0;

  function automatic void check_crc_take(bit [31:0] w);
    case (check_crc_state)
      0: begin
        if (w == 32'h0 || w == 32'hFFFF_FFFF) return;
        check_crc_value = crc_word(32'hFFFF_FFFF, w);
        if (w[31:30] == 2'b01) begin
          check_crc_tlps = int'(w[7:4]) + 1;
          check_crc_word = 0;
          check_crc_length = 4;
          check_crc_state = 1;
        end
        else if (w[31:30] == 2'b10) check_crc_state = 2;
        else $display("[%0t] check: upstream transmit word 0x%08h at a header position", $time, w);
      end
      1: begin
        if (check_crc_tlps == 0) begin
          check_crc_frames++;
          if (w != ~check_crc_value) begin
            check_crc_bad++;
            $display("[%0t] check: upstream TLP frame leaves the link layer with CRC 0x%08h, its words give 0x%08h",
                     $time, w, ~check_crc_value);
          end
          check_crc_state = 0;
          return;
        end
        check_crc_value = crc_word(check_crc_value, w);
        if (check_crc_word == 1) check_crc_length = 4 + int'(w[10:0]);
        check_crc_word++;
        if (check_crc_word == check_crc_length) begin
          check_crc_tlps--;
          check_crc_word = 0;
          check_crc_length = 4;
        end
      end
      default: begin
        if (w != ~check_crc_value) begin
          check_crc_bad++;
          $display("[%0t] check: upstream control frame leaves the link layer with CRC 0x%08h, expected 0x%08h", $time,
                   w, ~check_crc_value);
        end
        check_crc_state = 0;
      end
    endcase
  endfunction

  int check_crc_gaps;

  always @(posedge `TB_CORE_CLOCK) if (check_crc_on) begin
    if (!dut.tx_in_data_mode[0]) check_crc_state = 0;
    else if (check_crc_state != 0 && !dut.tx_word_valid[0] && dut.tx_word_ready[0]) begin
      check_crc_gaps++;
      $display("[%0t] check: upstream tx_word_valid low inside a frame while the PHY is ready", $time);
    end
    else if (dut.tx_word_valid[0] && dut.tx_word_ready[0]) begin
      check_crc_take(dut.tx_word[0][31:0]);
      check_crc_take(dut.tx_word[0][63:32]);
    end
  end

  // Same-cycle register writes, seen at the register bank in reg_clk
  bit     check_collision_on;
  longint check_reg_cycle;
  longint check_spi_write_cycle;
  longint check_ib_write_cycle;
  longint check_ib_read_cycle;

  always @(posedge `TB_REG_CLOCK) begin
    if (check_collision_on) begin
      check_reg_cycle++;
      if (`TB_CHECK_SPI_WRITE && check_spi_write_cycle < 0) check_spi_write_cycle = check_reg_cycle;
      if (`TB_CHECK_IB_WRITE && check_ib_write_cycle < 0) check_ib_write_cycle = check_reg_cycle;
      if (`TB_CHECK_IB_READ && check_ib_read_cycle < 0) check_ib_read_cycle = check_reg_cycle;
    end
  end

  task automatic check_deposit_counter(int index, bit [31:0] value);
    `TB_CHECK_COUNTER_WORD[index] = value;
  endtask

  task automatic check_deposit_histogram(int p, int index, bit [31:0] value);
    case (p)
      0: `TB_CHECK_HIST_WORD(0)[index] = value;
      1: `TB_CHECK_HIST_WORD(1)[index] = value;
      default: `TB_CHECK_HIST_WORD(2)[index] = value;
    endcase
  endtask
`endif

  // Completions to the host, seen before the reference model
  // The host model's own receive loop is parked, so every completion passes here first,
  // and then goes on unchanged to the reference model, which checks the poisoned bit too.
  typedef struct {
    int        key;
    bit [127:0] desc;
    int        start;
    int        target;
    time       at;
  } check_seen_t;

  bit           check_monitor_on;
  check_seen_t  check_seen[$];
  int           check_poison_from[int];
  int           check_poison_to[int];
  int           check_poison_missing;
  int           check_poison_extra;

  task automatic check_monitor_start();
    bit [31:0] value;
    bit ok;
    host.receive_paused = 1;
    host.register_read(REG_ID, value, ok);
    #200ns;
    check_monitor_on = 1;
    fork
      forever begin
        tlp_item t;
        host_link.recv(t);
        check_monitor_item(t);
        host.deliver(t);
      end
    join_none
  endtask

  function automatic void check_monitor_item(tlp_item t);
    bit [127:0] d = descriptor(t);
    check_seen_t s;
    int key = bridge_model::key_of(d[63:48], d[71:64]);
    s.key = key;
    s.desc = d;
    s.at = $time;
    s.target = -2;
    s.start = -1;
    if (model.open_requests.exists(key)) begin
      request_record r = model.open_requests[key];
      s.target = r.target;
      s.start = r.bytes - int'(d[28:16]);
      if (check_poison_from.exists(key) && d[45:43] == STATUS_SC) begin
        int stop = s.start + 4 * int'(d[42:32]);
        bit want = (s.start < check_poison_to[key]) && (stop > check_poison_from[key]);
        if (want && !d[46]) begin
          check_poison_missing++;
          $display("[%0t] check: completion of %s bytes %0d to %0d carries poisoned data without EP", $time,
                   r.describe(), s.start, stop);
        end
        if (!want && d[46]) begin
          check_poison_extra++;
          $display("[%0t] check: completion of %s bytes %0d to %0d has EP without poisoned data", $time,
                   r.describe(), s.start, stop);
        end
      end
    end
    check_seen.push_back(s);
  endfunction

  // Endpoint pieces built here
  // The endpoint holds its reads and the case answers them piece by piece, cut where it
  // says and with EP set where it says.
  task automatic check_wait_endpoint_read(int p, bit [63:0] address, output pending_request found,
                                          input time limit = 30us);
    time stop = $time + limit;
    found = null;
    while (found == null && $time < stop) begin
      foreach (endpoint[p].pending[k])
        if (endpoint[p].pending[k].address == address) found = endpoint[p].pending[k];
      if (found == null) #100ns;
    end
    if (found == null) case_fail($sformatf("port %0d endpoint never received the read at 0x%0h", p, address));
  endtask

  task automatic check_send_piece(int p, pending_request read, int from, int to, bit poisoned);
    bit [127:0] d = '0;
    bit [7:0] payload[$];
    bit [63:0] first_byte = read.address + 64'(from);
    tlp_item t;
    for (int i = from; i < to; i++) payload.push_back(endpoint[p].read_byte(read.address + 64'(i)));
    d[11:0] = first_byte[11:0];
    d[28:16] = 13'(read.bytes - from);
    d[30] = (to == read.bytes);
    d[42:32] = 11'((to - from) / 4);
    d[45:43] = STATUS_SC;
    d[46] = poisoned;
    d[63:48] = read.requester_id;
    d[71:64] = read.tag;
    d[87:72] = endpoint[p].completer_id;
    d[91:89] = read.traffic_class;
    d[94:92] = read.attributes;
    t = make_item(d, payload, 2);
    model.endpoint_piece(read.record, t, to);
    port_link[p].send(t);
    endpoint[p].pieces_sent++;
  endtask

  task automatic check_finish_read(int p, pending_request read);
    endpoint[p].retire(read);
  endtask

  // Registers in-band
  // Every register of the map: reset value, writable bits, read-only and unused
  // offsets, and reads without side effects. Port windows are checked at their reset
  // values before the testbench programs them.
  typedef struct {
    int        offset;
    bit [31:0] reset;
    bit [31:0] writable;
    bit        reset_known;
  } check_reg_t;

  function automatic void check_rw_registers(output check_reg_t regs[$]);
    regs.delete();
    regs.push_back('{REG_CONTROL, 32'h0000_0007, 32'h0000_0007, 1});
    regs.push_back('{REG_BAR0_LO, 32'hFEB0_0000, 32'hFFFF_E000, 1});
    regs.push_back('{REG_BAR0_HI, 32'h0, 32'hFFFF_FFFF, 1});
    regs.push_back('{REG_BRIDGE_ID, 32'h0000_0100, 32'h0000_FFFF, 1});
    for (int p = 0; p < 3; p++) begin
      regs.push_back('{check_port_reg(p, 'h0), 32'hFFFF_FFFC, 32'hFFFF_FFFC, 1});
      regs.push_back('{check_port_reg(p, 'h4), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1});
      regs.push_back('{check_port_reg(p, 'h8), 32'h0, 32'hFFFF_FFFC, 1});
      regs.push_back('{check_port_reg(p, 'hC), 32'h0, 32'hFFFF_FFFF, 1});
      regs.push_back('{check_port_reg(p, 'h10), 32'd44, 32'h0000_00FF, 1});
    end
  endfunction

  // Read-only registers, with the bits that may be nonzero
  function automatic void check_ro_registers(output check_reg_t regs[$]);
    regs.delete();
    regs.push_back('{REG_ID, 32'h534C_5450, 32'hFFFF_FFFF, 1});
    regs.push_back('{REG_VERSION, 32'h0001_0001, 32'hFFFF_FFFF, 1});
    regs.push_back('{REG_STATUS, 32'h0, 32'h0000_17FF, 0});
    for (int p = 0; p < 3; p++) begin
      regs.push_back('{check_port_reg(p, 'h14), 32'h0, 32'h01FF_01FF, 1});
      regs.push_back('{check_port_reg(p, 'h18), 32'h0, 32'h0000_01FF, 1});
    end
    for (int i = 0; i < 4; i++) begin
      for (int field = 0; field < 'h20; field += 4)
        regs.push_back('{check_link_reg(i, field), 32'h0, '1, i != 0 || field > CHECK_LINK_FRAMES_TX});
      regs.push_back('{check_link_reg(i, CHECK_LINK_LAST_DOWN), 32'h0, 32'h7, 1});
    end
    for (int lane = 0; lane < 12; lane++) regs.push_back('{REG_TRAIN_BASE + 4 * lane, 32'h0, 32'h0000_8FFF, 0});
    for (int offset = 'h300; offset <= 'h32C; offset += 4) regs.push_back('{offset, 32'h0, '1, 1});
    for (int p = 0; p < 3; p++)
      for (int bin = 0; bin < 64; bin += 21) begin
        regs.push_back('{REG_HIST_BASE + 'h200 * p + 4 * bin, 32'h0, '1, 0});
        regs.push_back('{REG_HIST_BASE + 'h200 * p + CHECK_HIST_CPL + 4 * bin, 32'h0, '1, 0});
      end
  endfunction

  function automatic void check_unused_offsets(output int offsets[$]);
    offsets = '{'h001C, 'h0020, 'h0030, 'h003C, 'h005C, 'h007C, 'h009C, 'h00A0, 'h00C0, 'h00FC,
                'h0124, 'h013C, 'h0164, 'h01A8, 'h01FC, 'h0230, 'h0280, 'h02FC, 'h0330, 'h0400,
                'h0800, 'h0FFC, 'h1600, 'h17FC, 'h1800, 'h1C00, 'h1FFC};
  endfunction

  task automatic case_regs_inband();
    bit ok;
    check_reg_t rw[$];
    check_reg_t ro[$];
    int unused[$];
    int offsets[$];
    bit [31:0] first[$];
    bit [31:0] second[$];
    bit [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA};
    bring_up(ok, 0);
    if (!ok) return;
    check_rw_registers(rw);
    check_ro_registers(ro);
    check_unused_offsets(unused);

    // Reset values, read before any register write
    offsets.delete();
    foreach (rw[k]) offsets.push_back(rw[k].offset);
    foreach (ro[k]) offsets.push_back(ro[k].offset);
    check_read_many(offsets, first);
    foreach (rw[k]) begin
      bit [31:0] expected = rw[k].reset;
      if (check_planted("reset") && k == 3) expected ^= 32'h1;
      if (first[k] !== expected)
        case_fail($sformatf("reset value of 0x%04h is 0x%08h, expected 0x%08h", rw[k].offset, first[k], expected));
    end
    foreach (ro[k]) begin
      bit [31:0] value = first[rw.size() + k];
      if (check_planted("walk") && ro[k].offset == check_link_reg(3, CHECK_LINK_CRC)) value ^= 32'h1;
      if (ro[k].reset_known && ro[k].offset != REG_STATUS && value !== ro[k].reset)
        case_fail($sformatf("read-only 0x%04h reads 0x%08h after reset, expected 0x%08h", ro[k].offset, value,
                            ro[k].reset));
      if ((value & ~ro[k].writable) != 0)
        case_fail($sformatf("read-only 0x%04h reads 0x%08h, unused bits set (mask 0x%08h)", ro[k].offset, value,
                            ro[k].writable));
    end
    if (first[rw.size() + 2][7:0] !== 8'hFF)
      case_fail($sformatf("STATUS 0x%08h with every link up and trained", first[rw.size() + 2]));
    for (int lane = 0; lane < 12; lane++)
      if (!first[rw.size() + 9 + 36 + lane][15])
        case_fail($sformatf("TRAIN of lane %0d 0x%08h without its lock bit", lane, first[rw.size() + 9 + 36 + lane]));

    // Every histogram bin, request and completion, before any traffic to a port
    offsets.delete();
    for (int p = 0; p < 3; p++) for (int bin = 0; bin < 128; bin++) offsets.push_back(REG_HIST_BASE + 'h200 * p + 4 * bin);
    check_read_many(offsets, second);
    if (check_planted("walk")) second[200] ^= 32'h1;
    foreach (second[k])
      if (second[k] !== 0) case_fail($sformatf("histogram word 0x%04h reads %0d after reset", offsets[k], second[k]));
    $display("tb: not checked in-band: 0x000C STATUS reset value 0, because an in-band access needs the host link up (tb_regs_spi reads it over SPI)");
    $display("tb: not checked in-band: 0x0100 and 0x0104 upstream FRAMES_RX and FRAMES_TX reset value 0, because they count these very reads");
    $display("tb: not checked in-band: 0x0200 to 0x022C TRAIN reset values, because the table gives none and every lane trains before the first access");

    // Writable bits: every pattern reads back through the register's mask. The port
    // windows, BAR0 and the enables move traffic, so nothing else is in flight meanwhile.
    foreach (patterns[n]) begin
      foreach (rw[k]) begin
        bit [31:0] value = patterns[n];
        if (rw[k].offset == REG_CONTROL) value = (value & ~32'h0000_7107) | 32'h7;
        if (rw[k].offset == REG_BAR0_LO && value[31:13] == 0) value = 32'h8000_1FFF;
        // The reference model decodes BAR0 without wrapping past the top of the address space
        if (rw[k].offset == REG_BAR0_HI) value[31] = 1'b0;
        host.register_write(rw[k].offset, value);
      end
      offsets.delete();
      foreach (rw[k]) offsets.push_back(rw[k].offset);
      check_read_many(offsets, second);
      foreach (rw[k]) begin
        bit [31:0] expected = model.registers[rw[k].offset];
        if (check_planted("writable") && n == 2 && k == 4) expected ^= 32'h4;
        if (second[k] !== expected)
          case_fail($sformatf("0x%04h reads 0x%08h after pattern 0x%08h, expected 0x%08h", rw[k].offset, second[k],
                              patterns[n], expected));
      end
    end
    host.register_write(REG_BAR0_HI, 0);
    host.register_write(REG_BAR0_LO, 32'hFEB0_0000);
    host.register_write(REG_BRIDGE_ID, 32'h100);
    host.register_write(REG_CONTROL, 32'h7);

    // Outstanding limits: bits [7:0] hold the value and the sum is clamped to 132
    for (int p = 0; p < 3; p++) host.register_write(check_port_reg(p, 'h10), 44);
    host.register_write(check_port_reg(2, 'h10), 32'h0000_0101);
    check_expect(check_port_reg(2, 'h10), 1, '1, "limit written 0x101, field [7:0]");
    model.registers[check_port_reg(2, 'h10)] = 44;
    host.register_write(check_port_reg(2, 'h10), 44);
    host.register_write(check_port_reg(1, 'h10), 50);
    check_expect(check_port_reg(1, 'h10), 44, '1, "limit clamped to 132 minus the others");
    host.register_write(check_port_reg(0, 'h10), 10);
    host.register_write(check_port_reg(1, 'h10), 90);
    check_expect(check_port_reg(1, 'h10), 78, '1, "limit clamped to the remainder");
    host.register_write(check_port_reg(1, 'h10), 44);
    host.register_write(check_port_reg(0, 'h10), 44);
    program_windows();

    // Read-only registers ignore writes, reads have no side effects
    for (int p = 0; p < 3; p++) begin
      request_record r;
      host.read(random_address(p, 512, 0), 512, r);
    end
    check_wait_quiet();
    offsets.delete();
    foreach (ro[k]) offsets.push_back(ro[k].offset);
    check_read_many(offsets, first);
    foreach (ro[k]) host.register_write(ro[k].offset, 32'hFFFF_FFFF);
    check_read_many(offsets, second);
    foreach (ro[k]) begin
      // Frames of the upstream link move with these very accesses
      if (ro[k].offset == check_link_reg(0, CHECK_LINK_FRAMES_RX) ||
          ro[k].offset == check_link_reg(0, CHECK_LINK_FRAMES_TX)) begin
        if (second[k] == 32'hFFFF_FFFF) case_fail($sformatf("0x%04h took a write of all ones", ro[k].offset));
        continue;
      end
      if (check_planted("readonly") && k == 0) second[k] ^= 32'h1;
      if (second[k] !== first[k])
        case_fail($sformatf("read-only 0x%04h went from 0x%08h to 0x%08h across a write of all ones", ro[k].offset,
                            first[k], second[k]));
    end

    // Unused offsets read 0 and ignore writes
    foreach (unused[k]) host.register_write(unused[k], 32'hFFFF_FFFF);
    check_read_many(unused, second);
    foreach (unused[k])
      if (second[k] !== 0) case_fail($sformatf("unused offset 0x%04h reads 0x%08h", unused[k], second[k]));

    // Single dwords only: a longer read gets UR, a longer write is dropped
    begin
      request_record r;
      bit [7:0] data[$];
      random_data(8, data);
      host.read(model.bar0_base() + REG_BRIDGE_ID, 8, r);
      host.write(model.bar0_base() + REG_BRIDGE_ID, data);
    end
    check_expect(REG_BRIDGE_ID, 32'h100, '1, "BRIDGE_ID after a two-dword write");
    check_wait_quiet();

    // CONTROL bit 8 clears the counters and reads 0
    begin
      bit [31:0] value;
      check_read(REG_ERR_UR, value);
      if (value == 0) case_fail("ERR_UR reads 0 before the clear");
      check_clear_counters();
      check_expect(REG_ERR_UR, check_planted("walk") ? 1 : 0, '1, "ERR_UR after an in-band clear");
      check_expect(REG_ERR_UNCLAIMED, 0, '1, "ERR_UNCLAIMED after an in-band clear");
    end

    // CONTROL bits [14:12] retrain a port with loss reason 6 and read 0
    begin
      bit [31:0] downs;
      check_read(check_link_reg(1, CHECK_LINK_DOWNS), downs);
      model.port_lost(0);
      host.register_write(REG_CONTROL, 32'h0000_1007);
      check_expect(REG_CONTROL, 32'h7, '1, "CONTROL after a retrain of port 0");
      check_wait_status(1, 0, 20us);
      restore_port(0, 300us);
      check_expect(check_link_reg(1, CHECK_LINK_DOWNS), downs + 1, '1, "port 0 LINK_DOWNS after a retrain");
      check_expect(check_link_reg(1, CHECK_LINK_LAST_DOWN), check_planted("walk") ? 5 : 6, '1,
                   "port 0 LAST_DOWN after a retrain");
    end
    traffic_all_ports(4, 4, 512, 50, 0);
    drain();
  endtask

  // Registers over SPI at 5 MHz, mode 0
  // The reset values are read while the links still train, so that no in-band access
  // has touched a register yet.
  task automatic case_regs_spi();
    bit ok;
    bit [31:0] value;
    bit [7:0] in[$];
    check_reg_t rw[$];
    bit walk = param_int("SPI_WALK", 0) != 0;
    if (spi.half_period != 100ns) case_fail("SPI master not at 5 MHz");
    check_rw_registers(rw);
    fork
      bring_up(ok, 0);
      if (!walk) begin
        wait (board_reset_n === 1'b1);
`ifndef TB_NETLIST
        wait (`TB_REG_RESET_NET === 1'b1);
`endif
        #1us;
        if (spi_miso !== 1'b0) case_fail("MISO not low while CS is high");
        check_spi_expect(REG_STATUS, check_planted("walk") ? 32'h10 : 32'h0, '1, "STATUS before any receiver has trained");
        check_spi_expect(REG_ID, 32'h534C_5450, '1, "ID");
        check_spi_expect(REG_VERSION, 32'h0001_0001, '1, "VERSION");
        foreach (rw[k]) begin
          bit [31:0] expected = rw[k].reset;
          if (check_planted("reset") && k == 0) expected ^= 32'h2;
          check_spi_expect(rw[k].offset, expected, '1, "reset value");
        end
        for (int p = 0; p < 3; p++) begin
          check_spi_expect(check_port_reg(p, 'h14), 0, '1, "PORTp_STATUS after reset");
          check_spi_expect(check_port_reg(p, 'h18), (check_planted("walk") && p == 2) ? 1 : 0, '1,
                           "PORTp_TAG_HWM after reset");
        end
        for (int i = 0; i < 4; i++) check_spi_expect(check_link_reg(i, CHECK_LINK_LAST_DOWN), 0, '1, "LAST_DOWN after reset");
        check_spi_expect(check_link_reg(2, CHECK_LINK_CRC), 0, '1, "CRC_ERRORS of port 1 after reset");
        check_spi_expect(REG_ERR_UR, 0, '1, "ERR_UR after reset");
        check_spi_expect(REG_HIST_BASE + 'h200 + 4 * 5, 0, '1, "histogram bin after reset");
        $display("tb: not checked over SPI: reset values of the link counters other than 0x0188, of 0x0300 and 0x0308 to 0x032C and of the histogram words other than 0x1214, at 12.8 us per SPI read (tb_regs_inband reads them in-band)");
        $display("tb: not checked over SPI: 0x0200 to 0x022C TRAIN reset values, because the table gives none");
      end
    join
    if (!ok) return;
    program_windows();
    if (walk) begin
      check_spi_walk();
      traffic_all_ports(4, 4, 512, 50, 0);
      drain();
      return;
    end

    // Read-write registers written over SPI and read both ways
    check_spi_expect(check_port_reg(2, 'h0), default_port_base(2), '1, "PORT2_BASE_LO written in-band");
    check_spi_write(REG_BRIDGE_ID, 32'hFFFF_0A5A);
    check_spi_expect(REG_BRIDGE_ID, 32'h0A5A, '1, "BRIDGE_ID written over SPI");
    check_expect(REG_BRIDGE_ID, 32'h0A5A, '1, "BRIDGE_ID written over SPI, read in-band");
    check_spi_write(check_port_reg(1, 'hC), 32'h0000_0000);
    check_spi_write(check_port_reg(1, 'h8), 32'h5000_0003);
    check_spi_expect(check_port_reg(1, 'h8), 32'h5000_0000, '1, "limit bits [1:0] written over SPI");
    check_spi_write(check_port_reg(0, 'h10), 32'd60);
    check_spi_expect(check_port_reg(0, 'h10), 32'd44, '1, "limit clamped over SPI");
    check_spi_write(REG_BAR0_LO, 32'hFEB0_1FFF);
    check_spi_expect(REG_BAR0_LO, 32'hFEB0_0000, '1, "BAR0_BASE_LO bits [12:0] over SPI");
    check_spi_write(REG_BRIDGE_ID, 32'h100);
    program_windows();

    // Read-only and unused registers ignore SPI writes
    spi.write_register(REG_ID, 32'h0);
    spi.write_register(REG_ERR_UR, 32'hFFFF_FFFF);
    spi.write_register('h0FFC, 32'hFFFF_FFFF);
    check_spi_expect(REG_ID, 32'h534C_5450, '1, "ID after an SPI write");
    check_spi_expect(REG_ERR_UR, 0, '1, "ERR_UR after an SPI write");
    check_spi_expect('h0FFC, 0, '1, "unused offset after an SPI write");

    // Offset bits [15:13] and [1:0] are ignored
    check_spi_frame('{8'h03, 8'hE0, 8'h1B, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, in);
    value = {in[4], in[5], in[6], in[7]};
    if (check_planted("offset")) value ^= 32'h100;
    if (value !== 32'h0000_0100) case_fail($sformatf("SPI read at 0xE01B gave 0x%08h, expected BRIDGE_ID", value));

    // Another command is ignored and MISO stays low through it
    check_spi_frame('{8'h05, 8'h00, 8'h18, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, in);
    foreach (in[k]) if (in[k] != 0) case_fail($sformatf("MISO byte %0d is 0x%02h during command 0x05", k, in[k]));
    check_spi_frame('{8'h82, 8'h00, 8'h18, 8'h12, 8'h34, 8'h56, 8'h78}, in);
    check_spi_expect(REG_BRIDGE_ID, 32'h100, '1, "BRIDGE_ID after a write with command 0x82");

    // A write cut by CS has no effect
    check_spi_frame('{8'h02, 8'h00, 8'h18, 8'h00, 8'h00, 8'h0B}, in);
    check_spi_expect(REG_BRIDGE_ID, 32'h100, '1, "BRIDGE_ID after a write cut at 48 bits");
    if (spi_miso !== 1'b0) case_fail("MISO not low while CS is high");

    // Side effects through SPI: the counter clear
    begin
      request_record r;
      host.read(64'h0000_0030_0000_0000, 4, r);
    end
    check_wait_quiet();
    check_spi_expect(REG_ERR_UR, 1, '1, "ERR_UR after one UR");
    spi.write_register(REG_CONTROL, 32'h0000_0107);
    #2us;
    check_spi_expect(REG_ERR_UR, 0, '1, "ERR_UR after a clear over SPI");
    check_spi_expect(REG_CONTROL, 32'h7, '1, "CONTROL clear bit reads 0");
    $display("tb: every writable field over SPI is walked with +SPI_WALK=1");
    traffic_all_ports(4, 4, 512, 50, 0);
    drain();
  endtask

  // Every writable field over SPI, read back over SPI and in-band, with its side effect
  task automatic check_spi_walk();
    request_record r;
    int offsets[$];
    bit [31:0] was[$];
    bit [31:0] now[$];

    // Identification and BAR0: an in-band access follows BAR0 to its new base
    check_spi_write(REG_BRIDGE_ID, 32'hFFFF_C3A5);
    check_spi_expect(REG_BRIDGE_ID, 32'h0000_C3A5, '1, "BRIDGE_ID over SPI");
    check_expect(REG_BRIDGE_ID, 32'h0000_C3A5, '1, "BRIDGE_ID over SPI, read in-band");
    check_spi_write(REG_BRIDGE_ID, 32'h100);
    check_spi_write(REG_BAR0_HI, 32'h0000_0001);
    check_spi_expect(REG_BAR0_HI, check_planted("walk") ? 32'h0000_0003 : 32'h0000_0001, '1, "BAR0_BASE_HI over SPI");
    check_expect(REG_ID, 32'h534C_5450, '1, "ID at the BAR0 base moved above 4 GB over SPI");
    check_expect(REG_BAR0_HI, 32'h0000_0001, '1, "BAR0_BASE_HI over SPI, read in-band");
    check_spi_write(REG_BAR0_HI, 32'h0);
    check_spi_write(REG_BAR0_LO, 32'hFEA0_1FFF);
    check_spi_expect(REG_BAR0_LO, 32'hFEA0_0000, '1, "BAR0_BASE_LO over SPI");
    check_expect(REG_ID, 32'h534C_5450, '1, "ID at the BAR0 base moved over SPI");
    check_expect(REG_BAR0_LO, 32'hFEA0_0000, '1, "BAR0_BASE_LO over SPI, read in-band");
    check_spi_write(REG_BAR0_LO, 32'hFEB0_0000);

    // Port windows: base above limit turns a window off, so its old range gets UR
    for (int p = 0; p < 3; p++) begin
      bit [31:0] pattern = 32'h1111_1111 * (p + 1);
      check_spi_write(check_port_reg(p, 'h0), 32'h8765_4323 ^ pattern);
      check_spi_write(check_port_reg(p, 'h4), 32'h0000_0012 + p);
      check_spi_write(check_port_reg(p, 'h8), 32'h0123_4567 ^ pattern);
      check_spi_write(check_port_reg(p, 'hC), 32'h0000_0011 + p);
      check_spi_expect(check_port_reg(p, 'h0), (32'h8765_4323 ^ pattern) & 32'hFFFF_FFFC, '1, "PORTp_BASE_LO over SPI");
      check_spi_expect(check_port_reg(p, 'h4), 32'h0000_0012 + p, '1, "PORTp_BASE_HI over SPI");
      check_spi_expect(check_port_reg(p, 'h8), (32'h0123_4567 ^ pattern) & 32'hFFFF_FFFC, '1, "PORTp_LIMIT_LO over SPI");
      check_spi_expect(check_port_reg(p, 'hC), 32'h0000_0011 + p, '1, "PORTp_LIMIT_HI over SPI");
    end
    offsets.delete();
    for (int p = 0; p < 3; p++) for (int field = 0; field < 'h10; field += 4) offsets.push_back(check_port_reg(p, field));
    check_read_many(offsets, now);
    foreach (offsets[k])
      if (now[k] !== model.registers[offsets[k]])
        case_fail($sformatf("0x%04h reads 0x%08h in-band after an SPI write, expected 0x%08h", offsets[k], now[k],
                            model.registers[offsets[k]]));
    for (int p = 0; p < 3; p++) host.read(default_port_base(p) + 64'h100, 64, r);
    check_wait_quiet();

    // Outstanding limits: bits [31:8] ignored, each value within the clamp
    for (int p = 0; p < 3; p++) check_spi_write(check_port_reg(p, 'h10), 32'h0000_3320 + p);
    for (int p = 0; p < 3; p++) begin
      check_spi_expect(check_port_reg(p, 'h10), 32'h20 + p, '1, "PORTp_NP_LIMIT over SPI");
      check_expect(check_port_reg(p, 'h10), 32'h20 + p, '1, "PORTp_NP_LIMIT over SPI, read in-band");
    end
    for (int p = 0; p < 3; p++) check_spi_write(check_port_reg(p, 'h10), 44);
    program_windows();

    // CONTROL enable bits: a disabled port answers reads with CA, and its link comes
    // up again once it is enabled
    check_spi_write(REG_CONTROL, 32'h0000_0003);
    check_spi_expect(REG_CONTROL, 32'h3, '1, "CONTROL with port 2 disabled over SPI");
    check_expect(REG_CONTROL, 32'h3, '1, "CONTROL with port 2 disabled over SPI, read in-band");
    begin
      int ca_before = model.ca_seen[2];
      host.read(page_address(2, 'h100), 64, r);
      check_wait_quiet();
      if (check_planted("walk")) ca_before++;
      if (model.ca_seen[2] != ca_before + 1) case_fail("a read to port 2 disabled over SPI did not end in CA");
    end
    model.port_lost(2);
    check_spi_write(REG_CONTROL, 32'h0000_0007);
    #2us;
    restore_port(2, 300us);

    // CONTROL retrain bit over SPI: the port's link goes down with reason 6, and the bit reads 0
    begin
      bit [31:0] downs;
      check_read(check_link_reg(2, CHECK_LINK_DOWNS), downs);
      model.port_lost(1);
      check_spi_write(REG_CONTROL, 32'h0000_2007);
      check_spi_expect(REG_CONTROL, 32'h7, '1, "CONTROL retrain bit reads 0 over SPI");
      restore_port(1, 300us);
      check_spi_expect(check_link_reg(2, CHECK_LINK_DOWNS), downs + 1, '1, "port 1 LINK_DOWNS after an SPI retrain");
      check_spi_expect(check_link_reg(2, CHECK_LINK_LAST_DOWN), check_planted("walk") ? 5 : 6, '1,
                       "port 1 LAST_DOWN after an SPI retrain");
    end

    // CONTROL clear over SPI sets each tag high-water mark to the tags in use
    endpoint[0].hold = 1;
    for (int n = 0; n < 8; n++) host.read(page_address(0, 'h100 * n), 64, r);
    wait_pending(0, 8, 20us);
    endpoint[0].hold = 0;
    check_wait_quiet();
    endpoint[0].hold = 1;
    for (int n = 0; n < 5; n++) host.read(page_address(0, 'h100 * n), 64, r);
    wait_pending(0, 5, 20us);
    check_spi_expect(check_port_reg(0, 'h18), 8, '1, "PORT0_TAG_HWM after 8 reads held");
    spi.write_register(REG_CONTROL, 32'h0000_0107);
    #2us;
    check_spi_expect(check_port_reg(0, 'h18), check_planted("walk") ? 8 : 5, '1,
                     "PORT0_TAG_HWM after an SPI clear, with 5 tags in use");
    endpoint[0].hold = 0;
    check_wait_quiet();

    // Read-only registers ignore SPI writes
    offsets = '{REG_VERSION, REG_STATUS, check_port_reg(0, 'h14), check_port_reg(0, 'h18),
                check_link_reg(1, CHECK_LINK_FRAMES_RX), check_link_reg(1, CHECK_LINK_CRC),
                check_link_reg(1, CHECK_LINK_DOWNS), check_link_reg(1, CHECK_LINK_LAST_DOWN), REG_TRAIN_BASE,
                REG_ERR_MALFORMED, REG_ERR_UNCLAIMED, REG_HIST_BASE, REG_HIST_BASE + 'h400 + CHECK_HIST_CPL + 4 * 63};
    check_read_many(offsets, was);
    foreach (offsets[k]) spi.write_register(offsets[k], 32'hFFFF_FFFF);
    check_read_many(offsets, now);
    foreach (offsets[k]) begin
      if (check_planted("walk") && k == 2) now[k] ^= 32'h1;
      if (now[k] !== was[k])
        case_fail($sformatf("read-only 0x%04h went from 0x%08h to 0x%08h across an SPI write of all ones", offsets[k],
                            was[k], now[k]));
    end
    $display("tb: not checked over SPI: writes to PORT1 and PORT2 STATUS and TAG_HWM, to the link registers other than 0x0140, 0x0148, 0x015C and 0x0160, to TRAIN lanes 1 to 11, to 0x0304 to 0x0328, and to the histogram words other than 0x1000 and 0x15FC, at 11.2 us per SPI write (tb_regs_inband writes every one in-band, and tb_regs_spi writes 0x0000 and 0x0304)");
    $display("tb: not checked: write-one-to-clear and clear-on-write, because the register table has neither; CONTROL bits 8 and [14:12] are write 1, read 0");
  endtask

  // Every register over SPI against the same register in-band, on a quiet bridge. This
  // takes under 3 ms of simulated time for 182 registers at 13 us per SPI read, too long for CI.
  task automatic case_regs_spi_all();
    bit ok;
    check_reg_t rw[$];
    check_reg_t ro[$];
    int offsets[$];
    int unused[$];
    bit [31:0] inband[$];
    bring_up(ok);
    if (!ok) return;
    check_rw_registers(rw);
    check_ro_registers(ro);
    check_unused_offsets(unused);
    foreach (rw[k]) offsets.push_back(rw[k].offset);
    foreach (ro[k])
      if (ro[k].offset != check_link_reg(0, CHECK_LINK_FRAMES_RX) &&
          ro[k].offset != check_link_reg(0, CHECK_LINK_FRAMES_TX)) offsets.push_back(ro[k].offset);
    for (int p = 0; p < 3; p++)
      for (int bin = 0; bin < 128; bin += 9) offsets.push_back(REG_HIST_BASE + 'h200 * p + 4 * bin);
    foreach (unused[k]) offsets.push_back(unused[k]);
    check_wait_quiet();
    check_read_many(offsets, inband);
    foreach (offsets[k]) begin
      bit [31:0] value;
      spi.read_register(offsets[k], value);
      if (check_planted("spi") && k == 5) value ^= 32'h8;
      if (value !== inband[k])
        case_fail($sformatf("0x%04h reads 0x%08h over SPI and 0x%08h in-band", offsets[k], value, inband[k]));
    end
    $display("tb: %0d registers read both ways", offsets.size());
  endtask

  // In-band and SPI writes to one register in the same reg_clk cycle
  // The SPI write's last bit is fixed and the in-band write is launched so that it
  // reaches the register bank near that cycle, a few reg_clk cycles either way. Each
  // trial is classed by the cycles the bank saw the two writes and checked against
  // the outcome that class has in the interface document.
  task automatic case_regs_collision();
    bit ok;
    time spi_latency;
    time inband_latency;
    int same = 0;
    int spi_first = 0;
    int inband_first = 0;
    int trials = param_int("TRIALS", 13);
    int step_ns = param_int("STEP_NS", 10);
    bring_up(ok);
    if (!ok) return;
`ifdef TB_NETLIST
    case_fail("the collision probes are not reachable in the netlist");
    return;
`else
    check_collision_on = 1;

    // Each side's own delay to the bank, measured alone
    begin
      time start;
      check_spi_write_cycle = -1;
      start = $time;
      fork spi.write_register(REG_BRIDGE_ID, 32'h0102); join_none
      wait (check_spi_write_cycle >= 0);
      spi_latency = $time - start;
      #2us;
      model.register_write(REG_BRIDGE_ID, 32'h0102);
    end
    begin
      time start = $time;
      check_ib_write_cycle = -1;
      host.register_write(REG_BRIDGE_ID, 32'h0103);
      wait (check_ib_write_cycle >= 0);
      inband_latency = $time - start;
    end
    #2us;
    $display("tb: SPI write reaches the bank %0t after its frame starts, an in-band write %0t after it is sent",
             spi_latency, inband_latency);

    for (int n = 0; n < trials; n++) begin
      bit [31:0] spi_value = 32'h0A00 + 32'(n);
      bit [31:0] inband_value = 32'h0B00 + 32'(n);
      bit [31:0] expected;
      bit [31:0] got_inband;
      bit [31:0] got_spi;
      time offset = 1ns * (step_ns * (n - trials / 2));
      time launch = spi_latency - inband_latency + offset;
      string order;
      check_spi_write_cycle = -1;
      check_ib_write_cycle = -1;
      fork
        spi.write_register(REG_BRIDGE_ID, spi_value);
        begin
          #(launch);
          host.register_write(REG_BRIDGE_ID, inband_value);
        end
      join
      wait (check_ib_write_cycle >= 0 && check_spi_write_cycle >= 0);
      #2us;
      if (check_spi_write_cycle == check_ib_write_cycle) begin
        same++;
        order = "same cycle";
        expected = spi_value;
      end
      else if (check_spi_write_cycle < check_ib_write_cycle) begin
        spi_first++;
        order = "SPI first";
        expected = inband_value;
      end
      else begin
        inband_first++;
        order = "in-band first";
        expected = spi_value;
      end
      if (check_planted("collision") && order == "same cycle") expected = inband_value;
      model.registers[REG_BRIDGE_ID] = expected;
      check_read(REG_BRIDGE_ID, got_inband);
      spi.read_register(REG_BRIDGE_ID, got_spi);
      $display("tb: trial %0d offset %0d ns: %s (SPI cycle %0d, in-band cycle %0d), reads 0x%04h in-band, 0x%04h over SPI",
               n, step_ns * (n - trials / 2), order, check_spi_write_cycle, check_ib_write_cycle, got_inband, got_spi);
      if (got_inband !== expected || got_spi !== expected)
        case_fail($sformatf("%s: BRIDGE_ID reads 0x%08h in-band and 0x%08h over SPI, expected 0x%08h", order,
                            got_inband, got_spi, expected));
    end
    $display("tb: %0d trials in the same cycle, %0d with SPI first, %0d with in-band first", same, spi_first,
             inband_first);
    if (same == 0) case_fail("no trial put both writes into the same reg_clk cycle");
    if (spi_first == 0 || inband_first == 0) case_fail("the trials did not cover both orders");

    // Reads of one register from both sides at once return the same value
    for (int n = 0; n < 6; n++) begin
      bit [31:0] got_inband;
      bit [31:0] got_spi;
      request_record r;
      fork
        spi.read_register(REG_BRIDGE_ID, got_spi);
        begin
          #(spi_latency - inband_latency + 1ns * (20 * n - 60));
          host.read(model.bar0_base() + REG_BRIDGE_ID, 4, r);
        end
      join
      check_wait_quiet();
      got_inband = r.register_value;
      if (got_inband !== got_spi || got_spi !== model.registers[REG_BRIDGE_ID])
        case_fail($sformatf("reads at once gave 0x%08h in-band and 0x%08h over SPI", got_inband, got_spi));
    end
    check_collision_on = 0;
    host.register_write(REG_BRIDGE_ID, 32'h100);
    traffic_all_ports(4, 4, 512, 50, 0);
    drain();
`endif
  endtask

  // Counters
  // The far-end agents keep their own count of every link event, and the case keeps
  // its own count of every error it provokes. Bad frames are provoked one at a time
  // with nothing else unacknowledged, so that a replay carries only the bad frame.
  typedef struct {
    int bad;
    int frames_tx;
    int frames_rx;
    int naks_sent;
    int naks_received;
    int replays;
    int retrains;
  } check_agent_t;

  int check_bad_tx[4];
  int check_bad_framing[4];
  int check_bad_rx[4];

  // Frames the agent found bad, each of which the bridge counted as sent
  function automatic int check_agent_bad(int link);
    farend_link a = check_agent(link);
    return a.crc_errors + a.framing_errors;
  endfunction

  function automatic farend_link check_agent(int link);
    return (link == 0) ? host_link : port_link[link - 1];
  endfunction

  function automatic check_agent_t check_snapshot(int link);
    farend_link a = check_agent(link);
    check_agent_t s;
    s.bad = a.crc_errors + a.framing_errors;
    s.frames_tx = a.frames_tx;
    s.frames_rx = a.frames_rx;
    s.naks_sent = a.naks_sent;
    s.naks_received = a.naks_received;
    s.replays = a.replays;
    s.retrains = a.retrains;
    return s;
  endfunction

  task automatic check_settle_link(int link);
    farend_link a = check_agent(link);
    time stop = $time + 20us;
    while (a.unacknowledged() != 0 && $time < stop) #100ns;
    #1us;
  endtask

  // One read whose request frame, completion frame or both are spoiled on the wire
  task automatic check_spoiled_read(int link, bit spoil_request, bit spoil_completion, bit framing);
    farend_link a = check_agent(link);
    request_record r;
    bit [31:0] value;
    bit ok;
    check_settle_link(link);
    if (link == 0) begin
      if (spoil_request) begin
        a.corrupt_tx_frame(0, framing ? 0 : 3, framing ? 31 : 20);
        if (framing) check_bad_framing[0]++;
        else check_bad_tx[0]++;
      end
      if (spoil_completion) begin
        a.corrupt_rx_frame(0, 3, 20);
        check_bad_rx[0]++;
      end
      host.register_read(REG_ID, value, ok);
    end
    else begin
      if (spoil_request) begin
        a.corrupt_rx_frame(0, 3, 20);
        check_bad_rx[link]++;
      end
      if (spoil_completion) begin
        a.corrupt_tx_frame(0, framing ? 0 : 3, framing ? 31 : 20);
        if (framing) check_bad_framing[link]++;
        else check_bad_tx[link]++;
      end
      host.read(page_address(link - 1, 'h100), 4, r);
    end
    check_wait_quiet();
    check_settle_link(link);
  endtask

  task automatic check_wait_status(int bit_index, bit value, time limit);
    bit [31:0] status;
    time stop = $time + limit;
    do begin
      check_read(REG_STATUS, status);
      if (status[bit_index] == value) return;
      #500ns;
    end while ($time < stop);
    case_fail($sformatf("STATUS bit %0d never became %0d (0x%08h)", bit_index, value, status));
  endtask

  task automatic check_posted_writes(int p, int count);
    for (int n = 0; n < count; n++) begin
      bit [7:0] data[$];
      random_data(64, data);
      host.write(page_address(p, 'h200 + 64 * n), data);
    end
  endtask

  task automatic case_counters();
    bit ok;
    check_agent_t base[4];
    check_agent_t now[4];
    int ur_before;
    int ca_before[3];
    int malformed = 0;
    int unclaimed = 0;
    int endpoint_ur = 0;
    int dropped[3] = '{0, 0, 0};
    bit [31:0] values[$];
    int offsets[$];
    request_record r;
    bring_up(ok);
    if (!ok) return;
    if (param_int("TRACE_FRAMES", -1) >= 0) check_agent(param_int("TRACE_FRAMES", 0)).trace_frames = 1;
    check_wait_quiet();
    foreach (check_bad_tx[i]) begin
      check_bad_tx[i] = 0;
      check_bad_rx[i] = 0;
      check_bad_framing[i] = 0;
    end
    host.register_write(REG_CONTROL, 32'h0000_0107);
    #3us;
    for (int i = 0; i < 4; i++) base[i] = check_snapshot(i);
    ur_before = model.ur_seen;
    for (int p = 0; p < 3; p++) ca_before[p] = model.ca_seen[p];

    // Good frames each way
    traffic_all_ports(6, 4, 512, 50, 0);
    drain();

    // Bad frames each way on every link, and one framing error into the bridge
    for (int i = 0; i < 4; i++) begin
      check_spoiled_read(i, 1, 0, 0);
      check_spoiled_read(i, 0, 1, 0);
      check_spoiled_read(i, 1, 1, 0);
      check_spoiled_read(i, i == 0, i != 0, 1);
    end

    // Malformed requests, all dropped at decode
    begin
      bit [7:0] no_payload[$];
      bit [7:0] data[$];
      bit [127:0] d;
      random_data(64, data);
      d = request_descriptor(KIND_MWR, page_address(0, 'h300), 16, 16'h0008, 8'h0, 0, 0);
      d[127] = 1;
      host.send_raw(make_item(d, data, 0), r);
      malformed++;
      d = request_descriptor(KIND_IORD, page_address(1, 'h40_0000), 2, 16'h0010, 8'hF6, 0, 0);
      host.send_raw(make_item(d, no_payload, 1), r);
      malformed++;
      d = request_descriptor(KIND_MRD, page_address(2, 'hF00), 128, 16'h0010, 8'hF5, 0, 0);
      host.send_raw(make_item(d, no_payload, 1), r);
      malformed++;
      data.delete();
      for (int b = 0; b < 4; b++) data.push_back(8'(b));
      d = request_descriptor(KIND_IOWR, 64'h0000_0001_4000_0000, 1, 16'h0010, 8'hF7, 0, 0);
      host.send_raw(make_item(d, data, 1), r);
      malformed++;
    end

    // Unsupported requests and unclaimed writes
    begin
      bit [7:0] data[$];
      bit [127:0] d;
      random_data(64, data);
      host.read(64'h0000_0030_0000_0000, 64, r);
      host.read(64'h0000_0000_0000_1000, 4, r, KIND_IORD);
      host.read(model.bar0_base() + REG_BRIDGE_ID, 8, r);
      host.write(64'h0000_0030_0000_0000, data);
      host.write(64'h0000_0000_7000_0000, data);
      unclaimed += 2;
      data = data[0:7];
      host.write(model.bar0_base() + REG_BRIDGE_ID, data);
      unclaimed++;
      data = data[0:3];
      d = request_descriptor(KIND_MWR, model.bar0_base() + REG_BRIDGE_ID, 1, 16'h0008, 8'h0, 0, 0);
      d[79] = 1;
      host.send_raw(make_item(d, data, 0), r);
      model.registers[REG_BRIDGE_ID] = 32'h100;
      unclaimed++;
    end
    check_wait_quiet();

    // Byte-count errors on every port, and one UR answer from endpoint 2
    for (int p = 0; p < 3; p++) begin
      endpoint[p].byte_count_faults = 1;
      host.read(page_address(p, 'h400), 512, r);
    end
    check_wait_quiet();
    endpoint[2].status_faults = 1;
    endpoint[2].fault_status = STATUS_UR;
    host.read(page_address(2, 'h800), 256, r);
    endpoint_ur++;
    check_wait_quiet();

    // Link losses: port 1's clock stops and port 2 is retrained by CONTROL. Writes that
    // reach a port while it is down are dropped and counted.
    model.port_lost(1);
    model.port_lost(2);
    port_link[1].stop_clock(3us);
    host.register_write(REG_CONTROL, 32'h0000_4007);
    check_wait_status(2, 0, 20us);
    check_wait_status(3, 0, 20us);
    check_posted_writes(1, 3);
    check_posted_writes(2, 2);
    dropped[1] += 3;
    dropped[2] += 2;
    check_wait_quiet();
    restore_port(1, 300us);
    restore_port(2, 300us);
    traffic_all_ports(2, 4, 256, 50, 0);
    drain();

    // Every counter against the testbench's own count
    for (int i = 1; i < 4; i++) begin
      now[i] = check_snapshot(i);
      for (int field = 0; field <= 'h20; field += 4) offsets.push_back(check_link_reg(i, field));
    end
    for (int offset = 'h300; offset <= 'h32C; offset += 4) offsets.push_back(offset);
    check_read_many(offsets, values);
    for (int i = 1; i < 4; i++) begin
      int k = 9 * (i - 1);
      int expected[9];
      expected[0] = now[i].frames_tx - base[i].frames_tx - check_bad_tx[i] - check_bad_framing[i];
      expected[1] = now[i].frames_rx - base[i].frames_rx + now[i].bad - base[i].bad;
      if (now[i].bad - base[i].bad != check_bad_rx[i])
        case_fail($sformatf("link %0d: the agent received %0d bad frames from the bridge, %0d spoiled by the testbench",
                            i, now[i].bad - base[i].bad, check_bad_rx[i]));
      expected[2] = check_bad_tx[i];
      expected[3] = check_bad_framing[i];
      expected[4] = now[i].naks_received - base[i].naks_received;
      expected[5] = now[i].naks_sent - base[i].naks_sent;
      expected[6] = now[i].naks_sent - base[i].naks_sent;
      expected[7] = now[i].retrains - base[i].retrains;
      expected[8] = (i == 2) ? 1 : (i == 3) ? 6 : (expected[7] == 0) ? 0 : int'(values[k + 8]);
      if (expected[4] != check_bad_tx[i] + check_bad_framing[i] || expected[5] != check_bad_rx[i])
        case_fail($sformatf("link %0d: the agent saw %0d/%0d NAKs for %0d/%0d spoiled frames", i, expected[4],
                            expected[5], check_bad_tx[i] + check_bad_framing[i], check_bad_rx[i]));
      if (check_planted("count") && i == 2) expected[2]++;
      for (int f = 0; f < 9; f++)
        if (values[k + f] != 32'(expected[f]))
          case_fail($sformatf("link %0d counter +0x%02h reads %0d, the testbench counted %0d", i, 4 * f,
                              values[k + f], expected[f]));
    end
    begin
      int k = 27;
      int expected[12];
      expected[0] = malformed;
      expected[1] = model.ur_seen - ur_before + endpoint_ur;
      for (int p = 0; p < 3; p++) begin
        expected[2 + p] = model.ca_seen[p] - ca_before[p];
        expected[5 + p] = 1;
        expected[8 + p] = dropped[p];
      end
      expected[11] = unclaimed;
      for (int f = 0; f < 12; f++)
        if (values[k + f] != 32'(expected[f]))
          case_fail($sformatf("error counter 0x%04h reads %0d, the testbench counted %0d", 'h300 + 4 * f,
                              values[k + f], expected[f]));
    end

    // The upstream link: each frame counter read alone. A count lags its events by up to 50
    // core cycles (interface document, counters), so the frame carrying the read itself may or
    // may not be counted yet.
    begin
      bit [31:0] value;
      int sent;
      check_settle_link(0);
      now[0] = check_snapshot(0);
      check_read(check_link_reg(0, CHECK_LINK_FRAMES_RX), value);
      sent = now[0].frames_tx - base[0].frames_tx - check_bad_tx[0] - check_bad_framing[0];
      if (value != 32'(sent) && value != 32'(sent + 1))
        case_fail($sformatf("upstream FRAMES_RX reads %0d, the host agent sent %0d good frames before the read and 1 with it",
                            value, sent));
      check_settle_link(0);
      now[0] = check_snapshot(0);
      check_read(check_link_reg(0, CHECK_LINK_FRAMES_TX), value);
      if (value != 32'(now[0].frames_rx - base[0].frames_rx + now[0].bad - base[0].bad))
        case_fail($sformatf("upstream FRAMES_TX reads %0d, the host agent received %0d good and %0d bad frames",
                            value, now[0].frames_rx - base[0].frames_rx, now[0].bad - base[0].bad));
      if (now[0].bad - base[0].bad != check_bad_rx[0])
        case_fail($sformatf("the host agent received %0d bad frames from the bridge, %0d spoiled by the testbench",
                            now[0].bad - base[0].bad, check_bad_rx[0]));
      offsets.delete();
      for (int field = 'h08; field <= 'h20; field += 4) offsets.push_back(check_link_reg(0, field));
      check_read_many(offsets, values);
      now[0] = check_snapshot(0);
      if (values[0] != 32'(check_bad_tx[0]) || values[1] != 32'(check_bad_framing[0]) ||
          values[2] != 32'(now[0].naks_received - base[0].naks_received) ||
          values[3] != 32'(now[0].naks_sent - base[0].naks_sent) ||
          values[4] != 32'(now[0].naks_sent - base[0].naks_sent) ||
          values[5] != 32'(now[0].retrains - base[0].retrains) || values[6] != 0)
        case_fail($sformatf("upstream counters %p, testbench %0d CRC %0d framing %0d/%0d NAKs %0d retrains",
                            values, check_bad_tx[0], check_bad_framing[0], now[0].naks_received - base[0].naks_received,
                            now[0].naks_sent - base[0].naks_sent, now[0].retrains - base[0].retrains));
    end

    // A clear sets every counter to 0 and each high-water mark to the tags in use
    endpoint[2].hold = 1;
    for (int n = 0; n < 5; n++) host.read(page_address(2, 'h100 * n), 64, r);
    wait_pending(2, 5, 20us);
    host.register_write(REG_CONTROL, 32'h0000_0107);
    #3us;
    offsets.delete();
    for (int i = 0; i < 4; i++) for (int field = 'h04; field < 'h20; field += 4) offsets.push_back(check_link_reg(i, field));
    for (int offset = 'h300; offset <= 'h32C; offset += 4) offsets.push_back(offset);
    offsets.push_back(check_port_reg(2, 'h18));
    offsets.push_back(check_port_reg(1, 'h18));
    check_read_many(offsets, values);
    foreach (values[k]) begin
      bit [31:0] expected = (k == values.size() - 2) ? 5 : 0;
      if (values[k] != expected)
        case_fail($sformatf("0x%04h reads %0d after a clear, expected %0d", offsets[k], values[k], expected));
    end
    endpoint[2].hold = 0;
    check_wait_quiet();

`ifdef TB_NETLIST
    case_fail("counter storage is not reachable in the netlist");
`else
    // Saturation. The interface cannot move a counter near its end, and 2^32 events
    // would take 48 s at one per core cycle, so the counter words are deposited.
    begin
      bit [31:0] value;
      if (alert_n !== 1'b1) case_fail("alert_n low with every link up and no counter saturated");
      check_deposit_counter(33, 32'hFFFF_FFFC);
      check_deposit_counter(8 * 2 + 2, 32'hFFFF_FFFD);
      for (int n = 0; n < 3; n++) host.read(64'h0000_0030_0000_0000 + 64'(16 * n), 4, r);
      for (int n = 0; n < 3; n++) check_spoiled_read(2, 0, 1, 0);
      check_wait_quiet();
      #2us;
      check_read(REG_ERR_UR, value);
      if (value != 32'hFFFF_FFFF) case_fail($sformatf("ERR_UR 0x%08h after 3 UR from 0xFFFF_FFFC", value));
      check_read(check_link_reg(2, CHECK_LINK_CRC), value);
      if (value != 32'hFFFF_FFFF) case_fail($sformatf("port 1 CRC_ERRORS 0x%08h after 3 errors from 0xFFFF_FFFD", value));
      if (alert_n !== 1'b0) case_fail("alert_n high with saturated error counters");
      host.register_write(REG_CONTROL, 32'h0000_0107);
      #3us;
      if (alert_n !== 1'b1) case_fail("alert_n still low after the counter clear");
      check_read(REG_ERR_UR, value);
      if (value != 0) case_fail($sformatf("ERR_UR 0x%08h after the clear", value));
    end
`endif

    // Port 0 disabled: writes dropped and counted, reads answered with CA
    begin
      bit [31:0] value;
      int ca_start = model.ca_seen[0];
      host.register_write(REG_CONTROL, 32'h0000_0107);
      #3us;
      host.register_write(REG_CONTROL, 32'h0000_0006);
      check_wait_quiet();
      check_posted_writes(0, 2);
      host.read(page_address(0, 'h100), 64, r);
      host.read(page_address(0, 'h200), 512, r);
      check_wait_quiet();
      check_read(REG_DROP_POSTED, value);
      if (value != 2) case_fail($sformatf("DROP_POSTED_0 reads %0d after 2 writes to the disabled port", value));
      check_read(REG_ERR_CA, value);
      if (value != 32'(model.ca_seen[0] - ca_start))
        case_fail($sformatf("ERR_CA_0 reads %0d, the host received %0d CA", value, model.ca_seen[0] - ca_start));
      if (model.ca_seen[0] - ca_start != 2) case_fail("reads to the disabled port did not end in CA");
    end
  endtask

  // Writes whose dword count breaks the descriptor format
  // The frame parses by its dword count, so the request reaches decode, which drops it
  // as malformed. The link must stay up.
  task automatic case_malformed_length();
    bit ok;
    request_record r;
    bit [31:0] value;
    int counts[2] = '{65, 0};
    bring_up(ok);
    if (!ok) return;
    check_clear_counters();
    foreach (counts[k]) begin
      bit [7:0] data[$];
      bit [127:0] d;
      random_data(4 * counts[k], data);
      d = request_descriptor(KIND_MWR, page_address(k, 'h300), counts[k], 16'h0008, 8'h0, 0, 0);
      host.send_raw(make_item(d, data, 0), r);
      traffic_all_ports(2, 4, 256, 50, 0);
      drain(60us);
    end
    check_read(REG_ERR_MALFORMED, value);
    if (value != 32'd2)
      case_fail($sformatf("ERR_MALFORMED reads %0d after %0d malformed writes", value, 2));
    check_read(check_link_reg(0, CHECK_LINK_DOWNS), value);
    if (value != 0 || host_link.retrains != 0)
      case_fail($sformatf("the upstream link went down %0d times (host retrains %0d)", value, host_link.retrains));
  endtask

  // Latency histograms, bin for bin
  // The testbench stamps every request at the commit of its upstream frame and every
  // endpoint piece at the commit of its downstream frame, and takes the latency when
  // the output link takes the first descriptor beat, in core cycles. A completion
  // starts at the commit of its last needed piece.
  task automatic check_histogram_traffic();
    request_record r;
    fork
      traffic_all_ports(param_int("COUNT", 10), 4, 512, 40, 0, 600);
      begin
        for (int k = 0; k < 3; k++) begin
          host.read(page_address(k, 'h40_0000), 4, r, KIND_IORD);
          host.read(page_address(k, 'h40_0010), 4, r, KIND_IOWR, 32'h1234_0000 + k);
          #1us;
        end
      end
    join
    drain();

    // Queueing: a burst of writes ahead of reads, and reads held until all their pieces wait
    for (int p = 0; p < 3; p++) endpoint[p].hold = 1;
    for (int p = 0; p < 3; p++) begin
      bit [7:0] data[$];
      random_data(256, data);
      host.write(random_address(p, 256, 0), data);
      host.write(random_address(p, 256, 0), data);
      host.read(random_address(p, 512, 0), 512, r);
      host.read(random_address(p, 256, 0), 256, r);
      host.read(random_address(p, 64, 0), 64, r);
    end
    for (int p = 0; p < 3; p++) wait_pending(p, 3, 30us);
    endpoint[1].status_faults = 1;
    endpoint[1].fault_status = STATUS_UR;
    host.read(random_address(1, 128, 0), 128, r);
    wait_pending(1, 4, 30us);
    #2us;
    for (int p = 0; p < 3; p++) endpoint[p].hold = 0;
    drain();

    // Every port answers six reads at once at its full link rate, more than the upstream
    // link carries, so merged completions wait at the arbiter while later pieces commit
    for (int p = 0; p < 3; p++) begin
      endpoint[p].hold = 1;
      endpoint[p].interleave = 0;
      endpoint[p].burst_percent = 100;
      endpoint[p].max_queued = 12;
    end
    for (int n = 0; n < 6; n++)
      for (int p = 0; p < 3; p++) host.read(random_address(p, 512, 0), 512, r);
    for (int p = 0; p < 3; p++) wait_pending(p, 6, 30us);
    #2us;
    for (int p = 0; p < 3; p++) endpoint[p].hold = 0;
    drain();
  endtask

  task automatic case_histogram();
    bit ok;
    bit [31:0] values[$];
    int offsets[$];
    bit [31:0] status;
    int mismatches = 0;
    bring_up(ok);
    if (!ok) return;
`ifdef TB_NETLIST
    case_fail("the core-side probes are not reachable in the netlist");
    return;
`else
    check_wait_quiet();
    check_clear_counters();
    check_probes_start();
    check_histogram_traffic();
    #3us;
    check_probes_on = 0;
    if (check_unmatched != 0) case_fail($sformatf("%0d events without a start: %s", check_unmatched, check_unmatched_what));
    for (int p = 0; p < 3; p++)
      for (int bin = 0; bin < 128; bin++) offsets.push_back(REG_HIST_BASE + 'h200 * p + 4 * bin);
    check_read_many(offsets, values);
    check_read(REG_STATUS, status);
    if (status[12]) case_fail("STATUS shows a lost histogram event");
    for (int p = 0; p < 3; p++) begin
      int total[2] = '{0, 0};
      if (check_planted("bin")) check_req_hist[p][3]++;
      for (int kind = 0; kind < 2; kind++) begin
        string line = "";
        for (int bin = 0; bin < 64; bin++) begin
          int measured = int'(values[128 * p + 64 * kind + bin]);
          int own = (kind == 0) ? check_req_hist[p][bin] : check_cpl_hist[p][bin];
          total[kind] += measured;
          if (measured != 0 || own != 0) line = {line, $sformatf(" %0d:%0d/%0d", bin, measured, own)};
          if (measured != own) mismatches++;
        end
        $display("HISTOGRAM port %0d %s, bin:design/testbench%s", p, kind == 0 ? "request" : "completion", line);
      end
      if (check_req_events[p] == 0 || check_cpl_events[p] == 0)
        case_fail($sformatf("port %0d: no request or no completion measured", p));
    end
    if (mismatches != 0) case_fail($sformatf("%0d histogram bins differ from the testbench's measurement", mismatches));

    // Saturation of the bins. Every request bin of port 2 is deposited one below the top,
    // and a few writes then step some of them to the top and never past it.
    check_probes_start();
    for (int bin = 0; bin < 64; bin++) check_deposit_histogram(2, bin, 32'hFFFF_FFFE);
    for (int n = 0; n < 4; n++) begin
      bit [7:0] data[$];
      random_data(256, data);
      host.write(random_address(2, 256, 0), data);
    end
    drain();
    #3us;
    check_probes_on = 0;
    offsets.delete();
    for (int bin = 0; bin < 64; bin++) offsets.push_back(REG_HIST_BASE + 'h400 + 4 * bin);
    check_read_many(offsets, values);
    for (int bin = 0; bin < 64; bin++) begin
      bit [31:0] expected = (check_req_hist[2][bin] != 0) ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
      if (values[bin] != expected)
        case_fail($sformatf("port 2 request bin %0d reads 0x%08h after %0d events from 0xFFFF_FFFE", bin, values[bin],
                            check_req_hist[2][bin]));
    end
`endif
  endtask

  // Poisoned pieces
  // Every merged completion holding a byte of a poisoned piece reaches the host with EP set
  task automatic case_poisoned();
    bit ok;
    request_record r;
    pending_request read;
    bit [63:0] address[3];
    int bytes[3] = '{512, 256, 128};
    int cuts[3][5] = '{'{0, 128, 256, 384, 512}, '{0, 60, 188, 256, -1}, '{0, 64, 128, -1, -1}};
    int poison[3] = '{1, 2, 0};
    bring_up(ok);
    if (!ok) return;
    check_monitor_start();
    check_poison_missing = 0;
    check_poison_extra = 0;
    address[0] = page_address(0, 'h000);
    address[1] = page_address(1, 'h044);
    address[2] = page_address(2, 'h040);
    for (int p = 0; p < 3; p++) endpoint[p].hold = 1;
    for (int p = 0; p < 3; p++) begin
      int key;
      host.read(address[p], bytes[p], r);
      key = bridge_model::key_of(r.requester_id, r.tag);
      check_poison_from[key] = cuts[p][poison[p]];
      check_poison_to[key] = cuts[p][poison[p] + 1];
      if (check_planted("poison")) check_poison_to[key] = check_poison_from[key];
    end
    for (int p = 0; p < 3; p++) begin
      check_wait_endpoint_read(p, address[p], read);
      if (read == null) return;
      for (int k = 0; k < 4 && cuts[p][k + 1] > 0; k++)
        check_send_piece(p, read, cuts[p][k], cuts[p][k + 1], k == poison[p]);
      check_finish_read(p, read);
    end
    for (int p = 0; p < 3; p++) endpoint[p].hold = 0;
    drain();
    if (check_poison_missing != 0)
      case_fail($sformatf("%0d merged completions with poisoned data reached the host without EP", check_poison_missing));
    if (check_poison_extra != 0)
      case_fail($sformatf("%0d merged completions without poisoned data reached the host with EP", check_poison_extra));
    traffic_all_ports(4, 4, 512, 50, 0);
    drain();
  endtask

  // Error completions: the status and error code the specification gives for each cause,
  // code 0 on decode's UR and the port's table of codes otherwise
  function automatic int check_error_code(string cause);
    if (cause == "read outside every window" || cause == "BAR0 read of two dwords") return 0;
    if (cause == "UR from the endpoint" || cause == "CA from the endpoint") return 1;
    if (cause == "byte-count error" || cause == "split-rule error") return 2;
    if (cause == "lost-link sweep") return 3;
    if (cause == "read to a disabled port") return 4;
    return -1;
  endfunction

  // The host reuses a tag once its read has ended, so a request's error completion is the
  // first one with its key among the completions seen after the request was sent
  task automatic check_expect_error(int key, int from, bit [2:0] status, string cause);
    bit seen = 0;
    for (int k = from; k < check_seen.size() && !seen; k++) begin
      bit [127:0] d = check_seen[k].desc;
      int code = check_error_code(cause);
      if (check_seen[k].key != key || d[45:43] == STATUS_SC) continue;
      seen = 1;
      if (check_planted("status")) status ^= 3'b101;
      if (d[45:43] != status)
        case_fail($sformatf("%s: completion status %0d, expected %0d", cause, d[45:43], status));
      if (code < 0) case_fail($sformatf("%s: the specification gives no error code (completion has %0d)", cause,
                                        d[15:12]));
      else if (d[15:12] != 4'(code))
        case_fail($sformatf("%s: error code %0d, expected %0d", cause, d[15:12], code));
      if (!d[30] || d[42:32] != 0) case_fail($sformatf("%s: error completion not final or carrying data", cause));
    end
    if (!seen) case_fail($sformatf("%s: no error completion reached the host", cause));
  endtask

  task automatic case_error_status();
    bit ok;
    request_record r;
    int keys[string];
    int from[string];
    bring_up(ok);
    if (!ok) return;
    check_monitor_start();
    from["read outside every window"] = check_seen.size();
    host.read(64'h0000_0030_0000_0000, 64, r);
    keys["read outside every window"] = bridge_model::key_of(r.requester_id, r.tag);
    from["BAR0 read of two dwords"] = check_seen.size();
    host.read(model.bar0_base() + REG_ID, 8, r);
    keys["BAR0 read of two dwords"] = bridge_model::key_of(r.requester_id, r.tag);
    endpoint[0].status_faults = 1;
    endpoint[0].fault_status = STATUS_UR;
    from["UR from the endpoint"] = check_seen.size();
    host.read(page_address(0, 'h100), 256, r);
    keys["UR from the endpoint"] = bridge_model::key_of(r.requester_id, r.tag);
    check_wait_quiet();
    endpoint[1].status_faults = 1;
    endpoint[1].fault_status = STATUS_CA;
    from["CA from the endpoint"] = check_seen.size();
    host.read(page_address(1, 'h100), 512, r);
    keys["CA from the endpoint"] = bridge_model::key_of(r.requester_id, r.tag);
    check_wait_quiet();
    endpoint[2].byte_count_faults = 1;
    from["byte-count error"] = check_seen.size();
    host.read(page_address(2, 'h100), 512, r);
    keys["byte-count error"] = bridge_model::key_of(r.requester_id, r.tag);
    check_wait_quiet();

    // Lost link and disabled port, which end the case because neither port comes back
    endpoint[1].hold = 1;
    from["lost-link sweep"] = check_seen.size();
    host.read(page_address(1, 'h800), 512, r);
    keys["lost-link sweep"] = bridge_model::key_of(r.requester_id, r.tag);
    wait_pending(1, 1, 20us);
    model.port_lost(1);
    port_link[1].stop_clock(30us);
    host.register_write(REG_CONTROL, 32'h0000_0006);
    check_wait_quiet();
    from["read to a disabled port"] = check_seen.size();
    host.read(page_address(0, 'h900), 64, r);
    keys["read to a disabled port"] = bridge_model::key_of(r.requester_id, r.tag);
    check_wait_quiet(40us);
    check_expect_error(keys["read outside every window"], from["read outside every window"], STATUS_UR, "read outside every window");
    check_expect_error(keys["BAR0 read of two dwords"], from["BAR0 read of two dwords"], STATUS_UR, "BAR0 read of two dwords");
    check_expect_error(keys["UR from the endpoint"], from["UR from the endpoint"], STATUS_UR, "UR from the endpoint");
    check_expect_error(keys["CA from the endpoint"], from["CA from the endpoint"], STATUS_CA, "CA from the endpoint");
    check_expect_error(keys["byte-count error"], from["byte-count error"], STATUS_CA, "byte-count error");
    check_expect_error(keys["lost-link sweep"], from["lost-link sweep"], STATUS_CA, "lost-link sweep");
    check_expect_error(keys["read to a disabled port"], from["read to a disabled port"], STATUS_CA, "read to a disabled port");
    endpoint[1].hold = 0;
  endtask

  // Pieces that break the 128-byte split rule
  // A piece must end at a 128-byte address boundary or at the end of its request. One
  // that does not is a byte-count error: the complete 256-byte pieces already received
  // still go upstream, one CA covers the rest, the error is counted and the tag is
  // quarantined, so later pieces for it are discarded.
  task automatic case_split_rule();
    bit ok;
    request_record r[3];
    pending_request read;
    bit [31:0] values[$];
    int offsets[$];
    int cuts[3][6] = '{'{0, 128, 256, 384, 512, -1}, '{0, 64, 128, 256, 384, 512}, '{0, 128, 256, 448, 512, -1}};
    int bad[3] = '{-1, 0, 2};
    bring_up(ok);
    if (!ok) return;
    check_monitor_start();
    check_clear_counters();
    for (int p = 0; p < 3; p++) endpoint[p].hold = 1;
    for (int p = 0; p < 3; p++) begin
      host.read(page_address(p, 'h000), 512, r[p]);
      if (bad[p] >= 0 && !check_planted("split")) begin
        r[p].expect_error = 1;
        r[p].error_status = STATUS_CA;
      end
    end
    for (int p = 0; p < 3; p++) begin
      check_wait_endpoint_read(p, r[p].address, read);
      if (read == null) return;
      for (int k = 0; k < 5 && cuts[p][k + 1] > 0; k++) begin
        check_send_piece(p, read, cuts[p][k], cuts[p][k + 1], 0);
        #300ns;
      end
      check_finish_read(p, read);
    end
    for (int p = 0; p < 3; p++) endpoint[p].hold = 0;
    drain();
    for (int p = 0; p < 3; p++) begin
      offsets.push_back(REG_ERR_BYTECOUNT + 4 * p);
      offsets.push_back(REG_ERR_CA + 4 * p);
      offsets.push_back(check_port_reg(p, 'h14));
    end
    check_read_many(offsets, values);
    for (int p = 0; p < 3; p++) begin
      int expected = (bad[p] >= 0) ? 1 : 0;
      if (values[3 * p] != 32'(expected))
        case_fail($sformatf("ERR_BYTECOUNT_%0d reads %0d, expected %0d", p, values[3 * p], expected));
      if (values[3 * p + 1] != 32'(expected))
        case_fail($sformatf("ERR_CA_%0d reads %0d, expected %0d", p, values[3 * p + 1], expected));
      if (values[3 * p + 2][24:16] != 9'(expected))
        case_fail($sformatf("port %0d quarantines %0d tags, expected %0d", p, values[3 * p + 2][24:16], expected));
      if (bad[p] >= 0) check_expect_error(bridge_model::key_of(r[p].requester_id, r[p].tag), 0, STATUS_CA, "split-rule error");
    end
    traffic_all_ports(4, 4, 512, 50, 0);
    drain();
  endtask

  // Receive link stuck on every lane with its clock running
  // The port must go down, every request outstanding to it must be answered within
  // 20 us of the fault, and the other ports must carry on.
  task automatic check_stick_port(int p, bit value, time duration);
    case (p)
      0: begin port0_to_bridge.stick_lane(0, value, duration); port0_to_bridge.stick_lane(1, value, duration); end
      1: begin port1_to_bridge.stick_lane(0, value, duration); port1_to_bridge.stick_lane(1, value, duration); end
      default: begin port2_to_bridge.stick_lane(0, value, duration); port2_to_bridge.stick_lane(1, value, duration); end
    endcase
  endtask

  task automatic case_stuck_rx(bit value);
    bit ok;
    request_record r;
    int victim = param_int("PORT", 1);
    int others[2];
    time stuck_at;
    time answered_at = 0;
    int unsigned lost_seq;
    bit [31:0] downs;
    bit [31:0] reason;
    int delivered_before[2];
    bring_up(ok);
    if (!ok) return;
    others[0] = (victim + 1) % 3;
    others[1] = (victim + 2) % 3;
    endpoint[victim].hold = 1;
    for (int n = 0; n < 12; n++) host.read(random_address(victim, 256, 0), 256, r);
    wait_pending(victim, 12, 30us);
    #2us;

    lost_seq = model.next_seq;
    model.port_lost(victim);
    stuck_at = $time;
    if (!check_planted("healthy")) check_stick_port(victim, value, 40us);
    foreach (others[k]) delivered_before[k] = endpoint[others[k]].writes_received + endpoint[others[k]].reads_received;
    fork
      random_traffic(others[0], 16, 4, 512, 50, 0, 1500);
      random_traffic(others[1], 16, 4, 512, 50, 0, 1500);
      begin
        // New requests to the port keep frames unacknowledged while its receiver is stuck
        for (int n = 0; n < 4; n++) begin
          bit [7:0] data[$];
          random_data(64, data);
          host.write(random_address(victim, 64, 0), data);
          host.read(random_address(victim, 64, 0), 64, r);
          #1us;
        end
      end
      begin
        while ($time < stuck_at + 20us && model.open_before(victim, lost_seq) != 0) #50ns;
        if (model.open_before(victim, lost_seq) != 0)
          case_fail($sformatf("%0d requests to port %0d still open 20 us after its receive lanes stuck at %0d",
                              model.open_before(victim, lost_seq), victim, value));
        else answered_at = $time;
      end
    join
    if (answered_at != 0)
      $display("tb: requests outstanding at the fault all answered %0t after it", answered_at - stuck_at);
    foreach (others[k])
      if (endpoint[others[k]].writes_received + endpoint[others[k]].reads_received == delivered_before[k])
        case_fail($sformatf("port %0d carried nothing while port %0d was stuck", others[k], victim));
    check_read(check_link_reg(victim + 1, CHECK_LINK_DOWNS), downs);
    check_read(check_link_reg(victim + 1, CHECK_LINK_LAST_DOWN), reason);
    $display("tb: port %0d LINK_DOWNS %0d, LAST_DOWN %0d", victim, downs, reason);
    if (downs == 0) case_fail($sformatf("port %0d never went down with its receive lanes stuck at %0d", victim, value));
    endpoint[victim].hold = 0;
    #(stuck_at + 41us - $time);
    restore_port(victim, 300us);
    traffic_all_ports(6, 4, 512, 50, 0);
    drain();
    foreach (others[k]) begin
      check_read(check_link_reg(others[k] + 1, CHECK_LINK_DOWNS), downs);
      if (downs != 0) case_fail($sformatf("port %0d went down %0d times meanwhile", others[k], downs));
    end
  endtask

  // Write rates with a port down and with an endpoint withholding credits
  // The host keeps its queue short and sends 256-byte writes in a fixed pattern of
  // ports, and each endpoint's received writes are counted over the window.
  task automatic check_write_stream(int pattern[$], time stop_at, input int depth = 12);
    bit [7:0] data[$];
    random_data(256, data);
    while ($time < stop_at)
      foreach (pattern[k]) begin
        while (host_link.queued() >= depth && $time < stop_at) #20ns;
        if ($time >= stop_at) break;
        host.write(random_address(pattern[k], 256, 1), data);
      end
  endtask

  task automatic check_measure_writes(int pattern[$], time warmup, time window, output real gbps[3]);
    int start_count[3];
    time stop_at = $time + warmup + window;
    fork
      check_write_stream(pattern, stop_at);
      begin
        #(warmup);
        for (int p = 0; p < 3; p++) start_count[p] = endpoint[p].writes_received;
        #(window);
        for (int p = 0; p < 3; p++)
          gbps[p] = real'(endpoint[p].writes_received - start_count[p]) * 256.0 * 8.0 / (real'(window) * 1e-12) / 1e9;
      end
    join
  endtask

  task automatic case_port_down_rate();
    bit ok;
    real reference[3];
    real down[3];
    real withheld[3];
    real link_rate = 1.2 * 256.0 / 280.0;
    time window = 1us * param_int("WINDOW_US", 60);
    bit [31:0] value;
    int dropped_before;
    bring_up(ok);
    if (!ok) return;
    for (int p = 0; p < 3; p++) begin
      endpoint[p].min_latency_ns = 40;
      endpoint[p].max_latency_ns = 120;
    end

    // Reference: ports 1 and 2 alone
    check_measure_writes('{1, 2}, 10us, window, reference);
    drain();

    // Port 0 disabled while the host still sends it every third write
    host.register_write(REG_CONTROL, 32'h0000_0006);
    check_wait_quiet();
    check_read(REG_DROP_POSTED, value);
    dropped_before = model.posted_dropped_expected;
    check_measure_writes('{1, 2, 0}, 10us, window, down);
    drain();
    check_read(REG_DROP_POSTED, value);
    $display("RATE ports 1/2 alone %0.3f/%0.3f Gb/s, with port 0 down %0.3f/%0.3f Gb/s, downstream link %0.3f",
             reference[1], reference[2], down[1], down[2], link_rate);
    for (int p = 1; p < 3; p++) begin
      real floor_rate = check_planted("rate") ? 1.2 : 0.95 * link_rate;
      if (reference[p] < floor_rate)
        case_fail($sformatf("port %0d alone carries %0.3f Gb/s of writes, below 95%% of its link's %0.3f", p,
                            reference[p], link_rate));
      if (down[p] < 0.95 * reference[p])
        case_fail($sformatf("port %0d carries %0.3f Gb/s with port 0 down against %0.3f alone", p, down[p],
                            reference[p]));
    end
    if (value != 32'(model.posted_dropped_expected - dropped_before))
      case_fail($sformatf("DROP_POSTED_0 reads %0d, the host sent %0d writes to the disabled port", value,
                          model.posted_dropped_expected - dropped_before));

    // Endpoint 1 withholds its posted credits. Its receive loop is already waiting for a
    // TLP when the stall begins, so it takes one write and frees that slot before it stops,
    // and then holds the 8 writes its credits allow. 15 more wait in port 1's queue, each
    // holding one of the host's 15 posted slots, so by the interface document the host can
    // then send no posted write to any port while completions keep flowing. Port 0 is still
    // disabled, so port 2 carries the read.
    begin
      request_record read;
      int port1_start;
      int port2_start;
      int port2_writes;
      int allowed = check_planted("blocked") ? -1 : 0;
      time blocked_window = 20us;
      endpoint[2].hold = 1;
      host.read(random_address(2, 256, 0), 256, read);
      wait_pending(2, 1, 20us);
      endpoint[1].receive_stall_until = $time + 1ms;
      port1_start = endpoint[1].writes_received;
      for (int n = 0; n < 1 + 8 + 15; n++) begin
        bit [7:0] data[$];
        random_data(256, data);
        host.write(random_address(1, 256, 1), data);
      end
      begin
        time stop = $time + 60us;
        while (host_link.queued() != 0 && $time < stop) #100ns;
        if (host_link.queued() != 0) case_fail("the host could not send 24 writes to port 1 against 9 + 15 slots");
      end
      #5us;
      if (endpoint[1].writes_received - port1_start != 1)
        case_fail($sformatf("endpoint 1 took %0d writes after its stall began, the case expects 1",
                            endpoint[1].writes_received - port1_start));
      port2_start = endpoint[2].writes_received;
      for (int n = 0; n < 2; n++) begin
        bit [7:0] data[$];
        random_data(256, data);
        host.write(random_address(2, 256, 1), data);
      end
      endpoint[2].hold = 0;
      #(blocked_window);
      port2_writes = endpoint[2].writes_received - port2_start;
      withheld[2] = real'(port2_writes) * 2048.0 / (real'(blocked_window) * 1e-12) / 1e9;
      $display("RATE with endpoint 1 withholding credits, port 2 carries %0.3f Gb/s (%0d writes in %0t, %0.3f alone)",
               withheld[2], port2_writes, blocked_window, reference[2]);
      if (port2_writes > allowed)
        case_fail($sformatf("port 2 took %0d writes while the host's posted credits were held at port 1",
                            port2_writes));
      if (!read.closed) case_fail("a completion did not reach the host while posted credits were held");
    end

    // The block lasts until the endpoint returns credits, and then every write arrives
    endpoint[1].receive_stall_until = 0;
    drain();
  endtask

  // Counter clear, then a read at once
  // Events of port 2, an unsupported read and an unclaimed write make the counters below
  // non-zero. Each trial clears them with CONTROL bit 8 and reads them at once. No event
  // follows the clear and no tag is in use, so every read must return 0.
  task automatic check_clear_events(bit [7:0] data[$]);
    request_record r;
    for (int n = 0; n < 4; n++) begin
      host.write(page_address(2, 'h100 + 64 * n), data);
      host.read(page_address(2, 'h400 + 64 * n), 64, r);
    end
    host.read(64'h0000_0030_0000_0000, 4, r);
    host.write(64'h0000_0000_7000_0000, data);
    check_wait_quiet();
  endtask

  task automatic check_clear_targets(output int targets[$], output string names[$]);
    bit [31:0] values[$];
    int offsets[$];
    int request_bin = -1;
    int completion_bin = -1;
    for (int bin = 0; bin < 16; bin++) offsets.push_back(REG_HIST_BASE + 'h400 + 4 * bin);
    for (int bin = 0; bin < 48; bin++) offsets.push_back(REG_HIST_BASE + 'h500 + 4 * bin);
    check_read_many(offsets, values);
    foreach (values[k]) if (values[k] != 0) begin
      if (k < 16 && request_bin < 0) request_bin = k;
      if (k >= 16) completion_bin = k - 16;
    end
    if (request_bin < 0 || completion_bin < 0) case_fail("the traffic of port 2 reached no histogram bin");

    // The bins and counters cleared last come first, so the first reads are the quickest
    targets = '{REG_HIST_BASE + 'h500 + 4 * completion_bin, REG_ERR_UNCLAIMED, REG_ERR_UR,
                check_link_reg(3, CHECK_LINK_FRAMES_TX), check_link_reg(3, CHECK_LINK_FRAMES_RX),
                check_port_reg(2, 'h18), REG_HIST_BASE + 'h400 + 4 * request_bin};
    names = '{$sformatf("HIST_CPL_2 bin %0d", completion_bin), "ERR_UNCLAIMED", "ERR_UR", "port 2 FRAMES_TX",
              "port 2 FRAMES_RX", "PORT2_TAG_HWM", $sformatf("HIST_REQ_2 bin %0d", request_bin)};
  endtask

  task automatic check_clear_before(int targets[$], string names[$]);
    bit [31:0] values[$];
    check_read_many(targets, values);
    foreach (values[k])
      if (values[k] == 0) case_fail($sformatf("%s reads 0 before the clear, so the clear cannot be seen", names[k]));
  endtask

  task automatic check_clear_after(string how, int targets[$], string names[$], bit [31:0] values[$]);
    foreach (targets[k]) begin
      bit [31:0] expected = check_planted("clear") ? 32'h1 : 32'h0;
      $display("tb: %s: %s reads %0d", how, names[k], values[k]);
      if (values[k] !== expected)
        case_fail($sformatf("%s: %s reads %0d right after the counter clear, expected %0d", how, names[k], values[k],
                            expected));
    end
  endtask

  task automatic case_clear_read();
    bit ok;
    bit [7:0] data[$];
    int targets[$];
    string names[$];
    bring_up(ok);
    if (!ok) return;
    random_data(64, data);

    // In-band: the write and the reads leave in one upstream frame
    repeat (param_int("TRIALS", 1)) begin
      request_record records[$];
      bit [31:0] values[$];
      int frames;
      check_clear_events(data);
      check_clear_targets(targets, names);
      check_clear_before(targets, names);
      check_settle_link(0);
      frames = host_link.frames_tx;
      host.register_write(REG_CONTROL, 32'h0000_0107);
      foreach (targets[k]) begin
        request_record r;
        host.read(model.bar0_base() + 64'(targets[k]), 4, r);
        records.push_back(r);
      end
      check_wait_quiet();
      if (host_link.frames_tx - frames != 1)
        case_fail($sformatf("the clear and its reads took %0d upstream frames, not one", host_link.frames_tx - frames));
      foreach (records[k]) values.push_back(records[k].register_value);
      check_clear_after("in-band clear, reads in the same frame", targets, names, values);
    end

    // SPI clear, and one in-band read that reaches the register file a few reg_clk
    // cycles after the SPI write is applied, so that the register file serves it after
    // the clear. Each side's delay to the register bank is measured alone first.
`ifndef TB_NETLIST
    begin
      time spi_latency;
      time read_latency;
      int after[$] = '{1, 3, 8};
      int judged = 0;
      check_collision_on = 1;
      begin
        time start = $time;
        check_spi_write_cycle = -1;
        fork spi.write_register(REG_CONTROL, 32'h0000_0007); join_none
        wait (check_spi_write_cycle >= 0);
        spi_latency = $time - start;
        #2us;
      end
      begin
        request_record r;
        time start;
        check_settle_link(0);
        start = $time;
        check_ib_read_cycle = -1;
        host.read(model.bar0_base() + REG_ID, 4, r);
        wait (check_ib_read_cycle >= 0);
        read_latency = $time - start;
        check_wait_quiet();
      end
      $display("tb: SPI write reaches the bank %0t after its frame starts, an in-band read %0t after it is sent",
               spi_latency, read_latency);
      foreach (after[n]) begin
        int k = n % 3;
        request_record r;
        bit [31:0] values[$];
        int one_target[$];
        string one_name[$];
        check_clear_events(data);
        check_clear_targets(targets, names);
        check_clear_before(targets, names);
        one_target = '{targets[k]};
        one_name = '{names[k]};
        check_settle_link(0);
        check_spi_write_cycle = -1;
        check_ib_read_cycle = -1;
        fork
          spi.write_register(REG_CONTROL, 32'h0000_0107);
          begin
            #(spi_latency - read_latency + 40ns * after[n]);
            host.read(model.bar0_base() + 64'(targets[k]), 4, r);
          end
        join
        check_wait_quiet();
        values.push_back(r.register_value);
        $display("tb: SPI clear in reg_clk cycle %0d, in-band read of %s in cycle %0d", check_spi_write_cycle,
                 names[k], check_ib_read_cycle);
        if (check_ib_read_cycle > check_spi_write_cycle) begin
          judged++;
          check_clear_after($sformatf("SPI clear, in-band read %0d cycles later", check_ib_read_cycle -
                                      check_spi_write_cycle), one_target, one_name, values);
        end
        else $display("tb: the read reached the bank before the clear was applied, so it is not judged");
      end
      if (judged == 0) case_fail("no in-band read reached the register bank after the SPI clear");
      check_collision_on = 0;
    end
`else
    case_fail("the register bank probes are not reachable in the netlist");
`endif

    // SPI clear, then SPI reads, the first in the next frame
    begin
      bit [31:0] values[$];
      check_clear_events(data);
      check_clear_targets(targets, names);
      check_clear_before(targets, names);
      spi.write_register(REG_CONTROL, 32'h0000_0107);
      targets = targets[0:2];
      names = names[0:2];
      foreach (targets[k]) begin
        bit [31:0] value;
        spi.read_register(targets[k], value);
        values.push_back(value);
      end
      check_clear_after("SPI clear, SPI reads at once", targets, names, values);
    end
    check_expect(REG_CONTROL, 32'h7, '1, "CONTROL after the clears");
    traffic_all_ports(4, 4, 512, 50, 0);
    drain();
  endtask

  // Limits moved under load, then all three links lost
  // Ports 0 and 2 hold 44 reads each when their limits drop to 0 and port 1's rises to
  // 132, and port 1 is then offered 132 reads. At most 135 tags may be in use on the three
  // ports, the 142 error completions that fit the sweep less the 7 requests the non-posted
  // queues can hold. Every transmit pair then fails, the slowest loss to detect, and every
  // read outstanding at the fault must end within 20 us of it, and within the 8.10 us left
  // after the worst detection of 11.90 us.
  localparam int  CHECK_TAGS_ALLOWED = 135;
  localparam time CHECK_SWEEP_AFTER_DETECTION = 20us - 11.9us;

  time check_down_at[3];
  bit  check_down_watch;
  time check_write_taken_at[3];
  bit  check_write_watch;
  int  check_tags_peak;
  time check_tags_peak_at;
  bit  check_tags_watch;

`ifndef TB_NETLIST
  always @(posedge `TB_CORE_CLOCK)
    if (check_down_watch)
      for (int p = 0; p < 3; p++) if (`TB_CHECK_LINK_DOWN(p + 1) && check_down_at[p] == 0) check_down_at[p] = $time;

  always @(posedge `TB_CORE_CLOCK)
    if (check_write_watch)
      for (int p = 0; p < 3; p++)
        if (`TB_CHECK_TX_VALID(p + 1) && `TB_CHECK_TX_READY(p + 1) && `TB_CHECK_TX_BEAT(p + 1).sop &&
            check_write_taken_at[p] == 0)
          check_write_taken_at[p] = $time;
`endif

  // The endpoints hold every read, so the reads they hold are tags the bridge has in use
  task automatic check_watch_tags();
    check_tags_peak = 0;
    check_tags_watch = 1;
    fork
      while (check_tags_watch) begin
        int sum = 0;
        for (int p = 0; p < 3; p++) sum += endpoint[p].pending_count();
        if (sum > check_tags_peak) begin
          check_tags_peak = sum;
          check_tags_peak_at = $time;
        end
        #20ns;
      end
    join_none
  endtask

  task automatic check_wait_settled(time limit);
    time stop = $time + limit;
    time still_since = $time;
    int last = -1;
    while ($time < stop && $time - still_since < 10us) begin
      int sum = 0;
      for (int p = 0; p < 3; p++) sum += endpoint[p].reads_received;
      if (sum != last || host_link.queued() != 0) begin
        last = sum;
        still_since = $time;
      end
      #200ns;
    end
    if ($time - still_since < 10us) case_fail($sformatf("reads still reaching the endpoints after %0t", limit));
  endtask

  task automatic case_limit_sweep();
    bit ok;
    request_record r;
    bit [31:0] values[$];
    int offsets[$];
    int lowered_reads[2];
    int ca_before[3];
    int in_use = 0;
    int owed = 0;
    time fault_at[3];
    int unsigned lost_seq;
    time answered_at[3];
    int queued_reads = param_int("QUEUED_READS", 2);
    bring_up(ok);
    if (!ok) return;
`ifdef TB_NETLIST
    case_fail("the link-loss probe is not reachable in the netlist");
    return;
`else
    for (int p = 0; p < 3; p++) endpoint[p].hold = 1;
    check_watch_tags();

    // Ports 0 and 2 fill to their default limit
    for (int n = 0; n < 44; n++) begin
      host.read(random_address(0, 256, 0), 256, r);
      host.read(random_address(2, 256, 0), 256, r);
    end
    wait_pending(0, 44, 60us);
    wait_pending(2, 44, 60us);

    // Two limits lowered below the tags in use, the third raised to the whole sum
    host.register_write(check_port_reg(0, 'h10), 0);
    host.register_write(check_port_reg(2, 'h10), 0);
    host.register_write(check_port_reg(1, 'h10), param_int("PORT1_LIMIT", 132));
    offsets = '{check_port_reg(0, 'h10), check_port_reg(1, 'h10), check_port_reg(2, 'h10)};
    check_read_many(offsets, values);
    $display("tb: limits now %0d/%0d/%0d", values[0], values[1], values[2]);
    lowered_reads[0] = endpoint[0].reads_received;
    lowered_reads[1] = endpoint[2].reads_received;

    // Port 1 is offered its whole limit four reads at a time, until a group fails to reach
    // the endpoint. Reads the bridge holds back keep upstream non-posted credits, and the
    // host agent sends in order, so a longer backlog would block the rest of the case.
    begin
      int offered = 0;
      int start = endpoint[1].reads_received;
      bit taken = 1;
      while (offered < 132 && taken) begin
        int group = endpoint[1].reads_received;
        time stop;
        for (int n = 0; n < 4; n++) host.read(random_address(1, 256, 0), 256, r);
        offered += 4;
        stop = $time + 10us;
        while (endpoint[1].reads_received < group + 4 && $time < stop) #100ns;
        taken = endpoint[1].reads_received == group + 4;
      end
      $display("tb: port 1 offered %0d reads and issued %0d", offered, endpoint[1].reads_received - start);
    end

    // A few reads wait for the lowered ports
    for (int n = 0; n < queued_reads; n++) host.read(random_address((n % 2) * 2, 256, 0), 256, r);
    check_wait_settled(150us);

    offsets = '{check_port_reg(0, 'h14), check_port_reg(1, 'h14), check_port_reg(2, 'h14)};
    check_read_many(offsets, values);
    foreach (values[p]) in_use += int'(values[p][8:0]);
    $display("tb: tags in use %0d/%0d/%0d, %0d in all; the endpoints hold %0d/%0d/%0d", values[0][8:0],
             values[1][8:0], values[2][8:0], in_use, endpoint[0].pending_count(), endpoint[1].pending_count(),
             endpoint[2].pending_count());
    if (check_planted("tags")) in_use = CHECK_TAGS_ALLOWED + 1;
    if (in_use > CHECK_TAGS_ALLOWED)
      case_fail($sformatf("PORTp_STATUS shows %0d tags in use on the three ports, more than the %0d the sweep allows",
                          in_use, CHECK_TAGS_ALLOWED));
    if (endpoint[0].reads_received != lowered_reads[0] || endpoint[2].reads_received != lowered_reads[1])
      case_fail($sformatf("ports 0 and 2 issued %0d and %0d reads after their limits dropped to 0",
                          endpoint[0].reads_received - lowered_reads[0], endpoint[2].reads_received - lowered_reads[1]));

    // Every transmit pair fails inside a write frame, past its descriptor, so that each
    // endpoint finds the damage only at the frame's CRC. It then hunts to its deadline
    // and retrains, the slowest loss to detect.
    check_tags_watch = 0;
    for (int p = 0; p < 3; p++) begin
      owed += model.open_count_port(p);
      ca_before[p] = model.ca_seen[p];
      check_down_at[p] = 0;
      check_write_taken_at[p] = 0;
      answered_at[p] = 0;
      fault_at[p] = 0;
    end
    check_down_watch = 1;
    check_write_watch = 1;
    lost_seq = model.next_seq;
    for (int p = 0; p < 3; p++) begin
      bit [7:0] data[$];
      random_data(256, data);
      host.write(page_address(p, 'h800), data);
    end
    for (int p = 0; p < 3; p++) begin
      fork
        automatic int q = p;
        begin
          time stop = $time + 20us;
          while (check_write_taken_at[q] == 0 && $time < stop) #10ns;
          if (check_write_taken_at[q] == 0) case_fail($sformatf("port %0d never started the write frame", q));
          else #(check_write_taken_at[q] + 1ns * param_int("STICK_NS", 350) - $time);
          fault_at[q] = $time;
          model.port_lost(q);
          port_link[q].stick_lane(1, 40us);
        end
      join_none
    end
    begin
      time stop = $time + 50us;
      bit all = 0;
      while (!all && $time < stop) begin
        all = 1;
        for (int p = 0; p < 3; p++) begin
          if (fault_at[p] != 0 && answered_at[p] == 0 && model.open_before(p, lost_seq) == 0) answered_at[p] = $time;
          if (answered_at[p] == 0) all = 0;
        end
        #20ns;
      end
    end
    check_down_watch = 0;
    check_write_watch = 0;

    $display("tb: %0d reads owed at the fault, peak of %0d held at the endpoints at %0t", owed, check_tags_peak,
             check_tags_peak_at);
    if (check_tags_peak > CHECK_TAGS_ALLOWED)
      case_fail($sformatf("the endpoints held %0d reads at once, more than the %0d tags in use the sweep allows",
                          check_tags_peak, CHECK_TAGS_ALLOWED));
    for (int p = 0; p < 3; p++) begin
      $display("tb: port %0d: fault %0t after its write frame started, loss seen %0t after the fault, last answer %0t after it, %0d CA",
               p, fault_at[p] - check_write_taken_at[p], check_down_at[p] - fault_at[p], answered_at[p] - fault_at[p],
               model.ca_seen[p] - ca_before[p]);
      if (check_down_at[p] == 0) case_fail($sformatf("port %0d never saw its link lost", p));
      if (answered_at[p] == 0 || answered_at[p] > fault_at[p] + 20us)
        case_fail($sformatf("port %0d: reads outstanding at the fault answered %0t after it, beyond 20 us", p,
                            (answered_at[p] == 0) ? $time - fault_at[p] : answered_at[p] - fault_at[p]));
      else if (check_down_at[p] != 0 && answered_at[p] > check_down_at[p] + CHECK_SWEEP_AFTER_DETECTION)
        case_fail($sformatf("port %0d: sweep ends %0t after the loss was seen, beyond the %0t left after the worst detection",
                            p, answered_at[p] - check_down_at[p], CHECK_SWEEP_AFTER_DETECTION));
    end

    // The ports come back with their tags free
    for (int p = 0; p < 3; p++) wait_port_open(p, 0, 20us);
    offsets = '{check_port_reg(0, 'h14), check_port_reg(1, 'h14), check_port_reg(2, 'h14)};
    check_read_many(offsets, values);
    foreach (values[p]) if (values[p][8:0] != 0) case_fail($sformatf("port %0d holds %0d tags after the sweep", p,
                                                                     values[p][8:0]));
    for (int p = 0; p < 3; p++) endpoint[p].hold = 0;
    #(fault_at[2] + 41us - $time);
    for (int p = 0; p < 3; p++) restore_port(p, 300us);
    host.register_write(check_port_reg(1, 'h10), 44);
    host.register_write(check_port_reg(0, 'h10), 44);
    host.register_write(check_port_reg(2, 'h10), 44);
    traffic_all_ports(6, 4, 512, 50, 0);
    drain();
`endif
  endtask

  // Dispatch
  task automatic run_check_case(string name, output bit found);
    found = 1'b1;
    check_fault = param_string("CHECK_FAULT", "");
    if (name == "tb_regs_inband") case_regs_inband();
    else if (name == "tb_regs_spi") case_regs_spi();
    else if (name == "tb_regs_spi_all") case_regs_spi_all();
    else if (name == "tb_regs_collision") case_regs_collision();
    else if (name == "tb_counters") case_counters();
    else if (name == "tb_malformed_length") case_malformed_length();
    else if (name == "tb_histogram") case_histogram();
    else if (name == "tb_poisoned_piece") case_poisoned();
    else if (name == "tb_error_status") case_error_status();
    else if (name == "tb_split_rule") case_split_rule();
    else if (name == "tb_stuck_rx_ones") case_stuck_rx(1);
    else if (name == "tb_stuck_rx_zeros") case_stuck_rx(0);
    else if (name == "tb_port_down_rate") case_port_down_rate();
    else if (name == "tb_clear_read") case_clear_read();
    else if (name == "tb_limit_sweep") case_limit_sweep();
    else found = 1'b0;
`ifndef TB_NETLIST
    if (check_crc_on)
      $display("tb: %0d upstream TLP frames checked at the link layer's output, %0d with a bad CRC, %0d gaps",
               check_crc_frames, check_crc_bad, check_crc_gaps);
`endif
  endtask
