`timescale 1ps/1ps
// Host and endpoint models of the bridge testbench
package tb_pkg;
  import farend_pkg::*;
  import refmodel_pkg::*;

  // Reset guards bound into the design report here
  int    guard_violations;
  string guard_first;

  function automatic void guard_violation(string where, string what);
    guard_violations++;
    if (guard_violations == 1) guard_first = $sformatf("reset guard %s: %s", where, what);
    if (guard_violations <= 10) $display("[%0t] RESET GUARD %s: %s", $time, where, what);
  endfunction

  // Window plan used by every case
  // Windows stay below 4 GB because I/O requests above it are malformed
  function automatic bit [63:0] default_port_base(int p);
    return 64'h0000_0000_4000_0000 + 64'(p) * 64'h0000_0000_1000_0000;
  endfunction
  localparam longint unsigned WINDOW_BYTES = 64'h0100_0000;

  function automatic bit [127:0] request_descriptor(bit [3:0] kind, bit [63:0] address, int dwords,
                                                    bit [15:0] requester_id, bit [7:0] tag,
                                                    bit [2:0] traffic_class, bit [2:0] attributes);
    bit [127:0] d = '0;
    d[63:2] = address[63:2];
    d[74:64] = 11'(dwords);
    d[78:75] = kind;
    d[95:80] = requester_id;
    d[103:96] = tag;
    d[119:104] = 16'h0;
    d[123:121] = traffic_class;
    d[126:124] = attributes;
    return d;
  endfunction

  function automatic tlp_item make_item(bit [127:0] d, bit [7:0] payload[$], int unsigned tclass);
    tlp_item t = new();
    for (int i = 0; i < 4; i++) t.dw.push_back(d[32*i +: 32]);
    for (int w = 0; w < (payload.size() + 3) / 4; w++) begin
      bit [31:0] word = 0;
      for (int b = 0; b < 4; b++)
        if (4 * w + b < payload.size()) word[8*b +: 8] = payload[4 * w + b];
      t.dw.push_back(word);
    end
    t.tclass = tclass;
    return t;
  endfunction

  // Payload counted at the far-end receive pins, by the last bit of the carrying frame
  class rate_meter;
    time    window_start;
    time    window_stop;
    longint write_bytes[3];
    longint completion_bytes[3];
    longint requester_write_bytes[int];
    longint requester_completion_bytes[int];
    real    requester_latency_sum[int];
    int     requester_reads[int];

    // Mean time from a read's last bit at the host to its last completion there
    function real requester_latency_ns(int requester_id);
      if (!requester_reads.exists(requester_id) || requester_reads[requester_id] == 0) return 0.0;
      return requester_latency_sum[requester_id] / real'(requester_reads[requester_id]);
    endfunction

    function real requester_gbps(int requester_id);
      longint bytes = 0;
      if (requester_write_bytes.exists(requester_id)) bytes += requester_write_bytes[requester_id];
      if (requester_completion_bytes.exists(requester_id)) bytes += requester_completion_bytes[requester_id];
      return gbps(bytes);
    endfunction

    function real requester_read_gbps(int requester_id);
      return requester_completion_bytes.exists(requester_id) ? gbps(requester_completion_bytes[requester_id]) : 0.0;
    endfunction

    function new(time window_start, time window_stop);
      this.window_start = window_start;
      this.window_stop = window_stop;
    endfunction

    function bit counts(tlp_item t);
      return t.t_frame_last >= window_start && t.t_frame_last < window_stop;
    endfunction

    function real gbps(longint bytes);
      return real'(bytes) * 8.0 / (real'(window_stop - window_start) * 1e-12) / 1e9;
    endfunction

    function real write_gbps(int p = -1);
      longint total = 0;
      for (int k = 0; k < 3; k++) if (p < 0 || p == k) total += write_bytes[k];
      return gbps(total);
    endfunction

    function real completion_gbps(int p = -1);
      longint total = 0;
      for (int k = 0; k < 3; k++) if (p < 0 || p == k) total += completion_bytes[k];
      return gbps(total);
    endfunction
  endclass

  // Host: issues requests with its own tags and checks every completion. It keeps a copy of the
  // bridge's requester table and starts no new read of a requester whose hold bit it has taken.
  class host_model extends tlp_gate;
    farend_link   link;
    bridge_model  model;
    int           next_ticket;
    int           now_serving;
    bit [15:0]    requester_ids[$];
    bit           tag_busy[int];
    int           outstanding;
    int           max_outstanding = 512;
    bit           sequential_tags;
    int           requests_sent;
    int           writes_sent;
    int           flushes;
    bit           receive_paused;

    // Planted scoreboard-input fault
    string        plant;
    int           plant_after = 20;
    int           plant_seen;
    bit           plant_done;
    tlp_item      plant_held;
    time          plant_held_at;

    // Completion payload per port, when a case measures the rate
    rate_meter    meter;

    // Every completion as it arrives, while a case keeps them
    bit           keep_completions;
    tlp_item      completions_kept[$];

    // Requester table as software wrote it, and the requesters whose reads go out whatever the mask
    bit           honour_mask = 1;
    bit [15:0]    ignore_mask_ids[$];
    bit           table_valid[8];
    bit [15:0]    table_id[8];
    int           register_requester = -1;

    function new(farend_link link, bridge_model model);
      this.link = link;
      this.model = model;
      requester_ids = '{16'h0008, 16'h0010, 16'h0A21};
      link.gate = this;
    endfunction

    // Slot of a requester by the bridge's rule: the lowest valid entry with its ID, else the unlisted group
    function int slot_of(bit [15:0] requester_id);
      for (int e = 0; e < 8; e++) if (table_valid[e] && table_id[e] == requester_id) return e;
      return 8;
    endfunction

    function bit requester_held(bit [15:0] requester_id);
      if (!honour_mask) return 0;
      foreach (ignore_mask_ids[k]) if (ignore_mask_ids[k] == requester_id) return 0;
      return link.rx_hold_mask[slot_of(requester_id)];
    endfunction

    virtual function bit withheld(tlp_item t);
      return t.dw.size() > 2 && requester_held(t.dw[2][31:16]);
    endfunction

    task start();
      fork
        receive_loop();
        flush_loop();
        plant_release_loop();
      join_none
    endtask

    // Requests still in the agent's queue may yet be sent after the flush, so they stay open
    task automatic flush_loop();
      forever begin
        @(link.flush_requested);
        flushes++;
        model.host_flushed();
        tag_busy.delete();
        outstanding = 0;
        foreach (model.open_requests[k]) begin
          tag_busy[k] = 1;
          outstanding++;
        end
      end
    endtask

    task automatic receive_loop();
      tlp_item t;
      forever begin
        while (receive_paused) #50ns;
        link.recv(t);
        if (keep_completions) completions_kept.push_back(t);
        if (plant != "") planted_input(t);
        else deliver(t);
      end
    endtask

    function void deliver(tlp_item t);
      request_record r;
      int dwords = t.dw.size() - 4;
      r = model.host_completion(t);
      if (r == null) return;
      if (meter != null)
        if (r.target >= 0 && r.target < 3 && meter.counts(t)) begin
          meter.completion_bytes[r.target] += 4 * dwords;
          if (!meter.requester_completion_bytes.exists(int'(r.requester_id)))
            meter.requester_completion_bytes[int'(r.requester_id)] = 0;
          meter.requester_completion_bytes[int'(r.requester_id)] += 4 * dwords;
          if (r.closed && r.host_item.t_sent_last != 0) begin
            if (!meter.requester_reads.exists(int'(r.requester_id))) begin
              meter.requester_reads[int'(r.requester_id)] = 0;
              meter.requester_latency_sum[int'(r.requester_id)] = 0.0;
            end
            meter.requester_reads[int'(r.requester_id)]++;
            meter.requester_latency_sum[int'(r.requester_id)] += real'($time - r.host_item.t_sent_last) / 1000.0;
          end
        end
      if (r.closed) release_tag(r);
    endfunction

    function void release_tag(request_record r);
      int key = bridge_model::key_of(r.requester_id, r.tag);
      if (tag_busy.exists(key)) begin
        tag_busy.delete(key);
        outstanding--;
      end
    endfunction

    // Faults planted in the scoreboard input; each must make the case fail
    function void planted_input(tlp_item t);
      bit [127:0] d = descriptor(t);
      bit is_partial = (d[45:43] == STATUS_SC) && !d[30] && d[42:32] != 0;
      if (plant_done) begin
        deliver(t);
        return;
      end
      if (plant_held != null) begin
        bit [127:0] h = descriptor(plant_held);
        bit same_tag = (h[71:48] == d[71:48]);
        bit same_port = (target_of(h) == target_of(d)) && target_of(d) >= 0;
        if ((plant == "swap_pieces" && same_tag) || (plant == "swap_requests" && !same_tag && same_port)) begin
          $display("[%0t] PLANTED: delivering completion tag 0x%02h ahead of held tag 0x%02h", $time, d[71:64],
                   h[71:64]);
          deliver(t);
          deliver(plant_held);
          plant_held = null;
          plant_done = 1;
        end
        else deliver(t);
        return;
      end
      if (d[45:43] == STATUS_SC && d[42:32] != 0) plant_seen++;
      if (plant_seen < plant_after || d[45:43] != STATUS_SC || d[42:32] == 0) begin
        deliver(t);
        return;
      end
      if (plant == "swap_pieces") begin
        if (is_partial) begin
          plant_held = t;
          plant_held_at = $time;
          return;
        end
      end
      else if (plant == "swap_requests") begin
        if (d[30]) begin
          $display("[%0t] PLANTED: holding the last completion of rid 0x%04h tag 0x%02h", $time, d[63:48], d[71:64]);
          plant_held = t;
          plant_held_at = $time;
          return;
        end
      end
      else if (plant == "byte_count") begin
        d[28:16] = d[28:16] + 13'd4;
        t.dw[0] = d[31:0];
        plant_done = 1;
        $display("[%0t] PLANTED: byte count of tag 0x%02h raised by 4", $time, d[71:64]);
      end
      else if (plant == "lower_address") begin
        d[11:0] = d[11:0] + 12'd4;
        t.dw[0] = d[31:0];
        plant_done = 1;
        $display("[%0t] PLANTED: lower address of tag 0x%02h moved by 4", $time, d[71:64]);
      end
      else if (plant == "data_address" && t.dw.size() > 5) begin
        bit [31:0] first = t.dw[4];
        t.dw.delete(4);
        t.dw.push_back(first);
        plant_done = 1;
        $display("[%0t] PLANTED: payload of tag 0x%02h taken one dword off", $time, d[71:64]);
      end
      deliver(t);
    endfunction

    function int target_of(bit [127:0] d);
      int key = bridge_model::key_of(d[63:48], d[71:64]);
      if (!model.open_requests.exists(key)) return -1;
      return model.open_requests[key].target;
    endfunction

    task automatic plant_release_loop();
      forever begin
        #1us;
        if (plant_held != null && $time - plant_held_at > 20us) begin
          deliver(plant_held);
          plant_held = null;
        end
      end
    endtask

    // Wire order equals model order
    // Senders are served in arrival order. A lock would let the sender that
    // releases it take it again at once whenever the agent's queue is full,
    // so one stream would starve the others.
    task automatic send_request(tlp_item t, output request_record r);
      int ticket;
      while (!link.link_up) #100ns;
      ticket = next_ticket++;
      wait (now_serving == ticket);
      r = model.host_request(t);
      link.send(t);
      now_serving++;
      requests_sent++;
      if (t.tclass == 0) writes_sent++;
    endtask

    task automatic write(bit [63:0] address, bit [7:0] data[$], bit [2:0] traffic_class = 0,
                         bit [2:0] attributes = 0, int requester = -1);
      request_record r;
      bit [127:0] d;
      d = request_descriptor(KIND_MWR, address, data.size() / 4, requester >= 0 ? 16'(requester) : requester_ids[0],
                             8'h00, traffic_class, attributes);
      send_request(make_item(d, data, 0), r);
    endtask

    // A request built elsewhere, with the tag it carries
    task automatic send_raw(tlp_item t, output request_record r);
      bit [127:0] d = descriptor(t);
      if (t.tclass != 0) begin
        int key = bridge_model::key_of(d[95:80], d[103:96]);
        while (tag_busy.exists(key)) #20ns;
        tag_busy[key] = 1;
        outstanding++;
      end
      send_request(t, r);
    endtask

    // A requester of the list at random, or the one given
    task automatic allocate_tag(output bit [15:0] requester_id, output bit [7:0] tag, input int given = -1);
      forever begin
        if (outstanding < max_outstanding) begin
          for (int attempt = 0; attempt < (sequential_tags ? 256 : 64); attempt++) begin
            int k = sequential_tags ? 0 : given >= 0 ? 0 : $urandom_range(requester_ids.size() - 1);
            bit [15:0] candidate_id = given >= 0 ? 16'(given) : requester_ids[k];
            bit [7:0] candidate = sequential_tags ? 8'(attempt) : 8'($urandom_range(255));
            int key = bridge_model::key_of(candidate_id, candidate);
            if (!tag_busy.exists(key)) begin
              tag_busy[key] = 1;
              outstanding++;
              requester_id = candidate_id;
              tag = candidate;
              return;
            end
          end
        end
        #20ns;
      end
    endtask

    task automatic read(bit [63:0] address, int bytes, output request_record r,
                        input bit [3:0] kind = KIND_MRD, input bit [31:0] io_data = 0,
                        input bit [2:0] traffic_class = 0, input bit [2:0] attributes = 0,
                        input int requester = -1);
      bit [15:0] requester_id;
      bit [7:0] tag;
      bit [127:0] d;
      bit [7:0] payload[$];
      allocate_tag(requester_id, tag, requester);
      d = request_descriptor(kind, address, bytes / 4, requester_id, tag, traffic_class, attributes);
      if (kind == KIND_IOWR) for (int b = 0; b < 4; b++) payload.push_back(io_data[8*b +: 8]);
      send_request(make_item(d, payload, 1), r);
    endtask

    // Register access through BAR0
    task automatic register_write(int offset, bit [31:0] value);
      bit [7:0] data[$];
      for (int b = 0; b < 4; b++) data.push_back(value[8*b +: 8]);
      write(model.bar0_base() + 64'(offset), data);
    endtask

    task automatic register_read(int offset, output bit [31:0] value, output bit ok, input time limit = 20us);
      request_record r;
      time stop;
      read(model.bar0_base() + 64'(offset), 4, r, .requester(register_requester));
      stop = $time + limit;
      while (!r.closed && $time < stop) #20ns;
      ok = r.closed;
      value = r.register_value;
      if (!ok) model.fail($sformatf("register read 0x%04h timed out", offset));
    endtask

    task automatic wait_idle(time limit, output bit ok);
      time stop = $time + limit;
      while (model.open_count() != 0 && $time < stop) #100ns;
      ok = (model.open_count() == 0);
    endtask
  endclass

  // One read an endpoint still owes pieces for
  class pending_request;
    request_record record;
    bit [3:0]      kind;
    bit [63:0]     address;
    int            bytes;
    int            offset;
    bit [7:0]      tag;
    bit [15:0]     requester_id;
    bit [2:0]      traffic_class;
    bit [2:0]      attributes;
    time           ready_at;
    bit            byte_count_fault;
    bit [2:0]      status_fault;
    int            hold_after;
  endclass

  // Endpoint: memory-backed completer with 128-byte split completions
  class endpoint_model;
    int             port;
    farend_link     link;
    bridge_model    model;
    bit [7:0]       memory[bit [63:0]];
    bit [7:0]       io_memory[bit [63:0]];
    pending_request pending[$];
    bit             tag_pending[256];
    tlp_item        queued[$];
    bit [15:0]      completer_id;

    // Behaviour
    int             min_latency_ns = 40;
    int             max_latency_ns = 600;
    bit             interleave = 1;
    int             interleave_window = 4;
    int             burst_percent = 25;
    int             max_queued = 6;
    bit             hold;
    bit             hold_oldest;
    int             hold_after_bytes;
    int             byte_count_faults;
    int             status_faults;
    bit [2:0]       fault_status = STATUS_CA;
    time            receive_stall_until;
    int             receive_stall_percent;
    int             piece_gap_ns;
    rate_meter      meter;

    // Observations
    int             flushes;
    int             reads_received;
    int             writes_received;
    int             pieces_sent;
    int             max_pending;
    int             reused_tags;

    // Arrival time of each non-posted request by its address, while a case keeps them
    bit             keep_arrivals;
    time            arrived_at[bit [63:0]];

    function new(int port, farend_link link, bridge_model model);
      this.port = port;
      this.link = link;
      this.model = model;
      completer_id = 16'h0200 + 16'(port);
    endfunction

    function bit [7:0] read_byte(bit [63:0] address);
      if (memory.exists(address)) return memory[address];
      return initial_byte(port, 0, address);
    endfunction

    function bit [7:0] read_io(bit [63:0] address);
      if (io_memory.exists(address)) return io_memory[address];
      return initial_byte(port, 1, address);
    endfunction

    task start();
      fork
        receive_loop();
        completer_loop();
        flush_loop();
      join_none
    endtask

    task automatic flush_loop();
      forever begin
        @(link.flush_requested);
        flushes++;
        pending.delete();
        foreach (tag_pending[k]) tag_pending[k] = 0;
        queued.delete();
        model.endpoint_flushed(port);
      end
    endtask

    task automatic receive_loop();
      tlp_item t;
      forever begin
        while ($time < receive_stall_until) #50ns;
        if (receive_stall_percent != 0 && $urandom_range(99) < receive_stall_percent)
          receive_stall_until = $time + 1ns * $urandom_range(2000, 200);
        link.recv(t);
        accept(t);
      end
    endtask

    function void accept(tlp_item t);
      bit [127:0] d = descriptor(t);
      bit [3:0] kind = d[78:75];
      bit [63:0] address = {d[63:2], 2'b00};
      int bytes = 4 * int'(d[74:64]);
      request_record r = model.endpoint_request(port, t);
      pending_request p;

      if (kind == KIND_MWR) begin
        writes_received++;
        if (meter != null)
          if (meter.counts(t)) begin
            int rid = (r != null) ? int'(r.requester_id) : int'(d[95:80]);
            meter.write_bytes[port] += 4 * (t.dw.size() - 4);
            if (!meter.requester_write_bytes.exists(rid)) meter.requester_write_bytes[rid] = 0;
            meter.requester_write_bytes[rid] += 4 * (t.dw.size() - 4);
          end
        for (int i = 0; i < bytes && 4 + i / 4 < t.dw.size(); i++) memory[address + 64'(i)] = payload_byte(t, i);
        return;
      end

      reads_received++;
      if (keep_arrivals && !arrived_at.exists(address)) arrived_at[address] = $time;
      if (tag_pending[d[103:96]]) begin
        reused_tags++;
        model.fail($sformatf("port %0d: local tag 0x%02h reused while the endpoint still owes it", port, d[103:96]));
      end
      tag_pending[d[103:96]] = 1;
      if (kind == KIND_IOWR && t.dw.size() > 4)
        for (int b = 0; b < 4; b++) io_memory[address + 64'(b)] = t.dw[4][8*b +: 8];

      p = new();
      p.record = r;
      p.kind = kind;
      p.address = address;
      p.bytes = bytes;
      p.tag = d[103:96];
      p.requester_id = d[95:80];
      p.traffic_class = d[123:121];
      p.attributes = d[126:124];
      p.ready_at = $time + 1ns * $urandom_range(max_latency_ns, min_latency_ns);
      p.hold_after = hold_after_bytes;
      if (status_faults > 0) begin
        status_faults--;
        p.status_fault = fault_status;
        if (r != null) begin
          r.expect_error = 1;
          r.error_status = fault_status;
        end
      end
      else if (byte_count_faults > 0 && kind == KIND_MRD) begin
        byte_count_faults--;
        p.byte_count_fault = 1;
        if (r != null) r.expect_error = 1;
      end
      pending.push_back(p);
      if (pending.size() > max_pending) max_pending = pending.size();
    endfunction

    function tlp_item build_piece(pending_request p, output int end_offset);
      bit [127:0] d = '0;
      bit [7:0] payload[$];
      bit [63:0] first_byte = p.address + 64'(p.offset);
      int stop;
      if (p.kind == KIND_MRD) begin
        bit [63:0] boundary = (first_byte / SPLIT_BOUNDARY + 1) * SPLIT_BOUNDARY;
        stop = (boundary >= p.address + 64'(p.bytes)) ? p.bytes : int'(boundary - p.address);
        for (int i = p.offset; i < stop; i++) payload.push_back(read_byte(p.address + 64'(i)));
      end
      else begin
        stop = 4;
        if (p.kind == KIND_IORD) for (int i = 0; i < 4; i++) payload.push_back(read_io(p.address + 64'(i)));
      end
      d[11:0] = first_byte[11:0];
      d[28:16] = 13'(p.bytes - p.offset);
      d[30] = (stop == p.bytes);
      d[42:32] = 11'(payload.size() / 4);
      d[45:43] = STATUS_SC;
      d[63:48] = p.requester_id;
      d[71:64] = p.tag;
      d[87:72] = completer_id;
      d[91:89] = p.traffic_class;
      d[94:92] = p.attributes;
      if (p.byte_count_fault && (p.offset != 0 || stop == p.bytes)) begin
        d[28:16] = d[28:16] + 13'd128;
        p.byte_count_fault = 0;
        $display("[%0t] port %0d endpoint: byte count fault on tag 0x%02h", $time, port, p.tag);
      end
      end_offset = stop;
      return make_item(d, payload, 2);
    endfunction

    function tlp_item build_error(pending_request p);
      bit [127:0] d = '0;
      bit [7:0] none[$];
      bit [63:0] first_byte = p.address + 64'(p.offset);
      d[11:0] = first_byte[11:0];
      d[28:16] = 13'(p.bytes - p.offset);
      d[30] = 1;
      d[45:43] = p.status_fault;
      d[63:48] = p.requester_id;
      d[71:64] = p.tag;
      d[87:72] = completer_id;
      d[91:89] = p.traffic_class;
      d[94:92] = p.attributes;
      return make_item(d, none, 2);
    endfunction

    function bit eligible(int k);
      pending_request p = pending[k];
      if (hold) return 0;
      if (hold_oldest && k == 0) return 0;
      if (p.ready_at > $time) return 0;
      if (p.hold_after != 0 && p.offset >= p.hold_after) return 0;
      return 1;
    endfunction

    task automatic completer_loop();
      forever begin
        int candidates[$];
        int k;
        int pieces;
        pending_request p;
        // Pieces interleave among the oldest few requests, as a completer working roughly in order would
        foreach (pending[i]) if (eligible(i) && candidates.size() < interleave_window) candidates.push_back(i);
        if (candidates.size() == 0) begin
          #20ns;
          continue;
        end
        k = interleave ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
        p = pending[k];
        pieces = ($urandom_range(99) < burst_percent) ? 8 : 1;
        while (pieces > 0 && p.offset < p.bytes) begin
          tlp_item t;
          int stop;
          pieces--;
          if (p.hold_after != 0 && p.offset >= p.hold_after) break;
          if (p.status_fault != 0) begin
            t = build_error(p);
            stop = p.bytes;
          end
          else t = build_piece(p, stop);
          model.endpoint_piece(p.record, t, stop);
          wait_queue_room();
          if (!pending_contains(p)) break;
          link.send(t);
          queued.push_back(t);
          pieces_sent++;
          p.offset = stop;
          if (piece_gap_ns != 0) #(1ns * piece_gap_ns);
        end
        if (p.offset >= p.bytes) retire(p);
      end
    endtask

    function bit pending_contains(pending_request p);
      foreach (pending[i]) if (pending[i] == p) return 1;
      return 0;
    endfunction

    function void retire(pending_request p);
      foreach (pending[i]) if (pending[i] == p) begin
        pending.delete(i);
        tag_pending[p.tag] = 0;
        return;
      end
    endfunction

    // Keep the agent's transmit queue short so that a flush leaves little behind
    task automatic wait_queue_room();
      time stuck_since = $time;
      forever begin
        while (queued.size() != 0 && queued[0].t_sent_last != 0) void'(queued.pop_front());
        if (queued.size() < max_queued) return;
        if ($time - stuck_since > 30us) begin
          queued.delete();
          return;
        end
        #10ns;
      end
    endtask

    // Answer the oldest held reads with an error status instead of data
    function void fail_pending(int count, bit [2:0] status);
      foreach (pending[k]) begin
        if (count == 0) break;
        if (pending[k].kind != KIND_MRD || pending[k].offset != 0) continue;
        pending[k].status_fault = status;
        if (pending[k].record != null) begin
          pending[k].record.expect_error = 1;
          pending[k].record.error_status = status;
        end
        count--;
      end
    endfunction

    function int pending_count();
      return pending.size();
    endfunction
  endclass

  // Latency probes
  // Keys name a TLP by the descriptor fields that the bridge does not rewrite. A request keeps
  // its address, length and type; a completion keeps DW0, DW1 and its tag.
  function automatic string request_key(bit [31:0] dw0, bit [31:0] dw1, bit [31:0] dw2);
    return $sformatf("r%08h%08h%04h", dw0, dw1, dw2[15:0]);
  endfunction

  function automatic string completion_key(bit [31:0] dw0, bit [31:0] dw1, bit [31:0] dw2);
    return $sformatf("c%08h%08h%02h", dw0, dw1, dw2[7:0]);
  endfunction

  function automatic string item_key(tlp_item t, bit is_completion);
    if (t == null || t.dw.size() < 4) return "";
    return is_completion ? completion_key(t.dw[0], t.dw[1], t.dw[2]) : request_key(t.dw[0], t.dw[1], t.dw[2]);
  endfunction

  class time_list;
    time values[$];
  endclass

  // Probe times by key, each taken once, earliest first
  class time_index;
    time_list lists[string];

    function void add(string key, time t);
      if (!lists.exists(key)) lists[key] = new();
      lists[key].values.push_back(t);
    endfunction

    // A piece can be the last needed one of more than one completion, so receive times stay
    function time find(string key, time after);
      if (!lists.exists(key)) return 0;
      foreach (lists[key].values[k]) if (lists[key].values[k] >= after) return lists[key].values[k];
      return 0;
    endfunction

    function time take(string key, time after);
      if (!lists.exists(key)) return 0;
      foreach (lists[key].values[k])
        if (lists[key].values[k] >= after) begin
          time t = lists[key].values[k];
          lists[key].values.delete(k);
          return t;
        end
      return 0;
    endfunction
  endclass

  class frame_keys;
    string keys[$];
    time   header_at;
    time   crc_at;
  endclass

  class frame_list;
    frame_keys items[$];
  endclass

  // Follows the stream words of one link direction as a receiver in sync would, and hands
  // back each TLP frame with the keys of its TLPs
  class word_parser;
    bit        completions;
    int        state;
    int        tlps_left;
    int        position;
    int        payload_left;
    int        resync_run;
    bit [31:0] descriptor[4];
    frame_keys current;

    function new(bit completions);
      this.completions = completions;
    endfunction

    function void restart();
      state = 0;
      resync_run = 0;
    endfunction

    function frame_keys word(bit [31:0] w, time now);
      frame_keys done;
      if (w == 32'hFFFF_FFFF) resync_run++;
      else begin
        if (resync_run >= 68) state = 0;
        resync_run = 0;
      end
      case (state)
        0: begin
          if (w[31:30] == 2'b01 && w != 32'hFFFF_FFFF) begin
            current = new();
            current.header_at = now;
            tlps_left = int'(w[7:4]) + 1;
            position = 0;
            state = 1;
          end
          else if (w[31:30] == 2'b10 && w != 32'hFFFF_FFFF) state = 2;
        end
        1: begin
          if (tlps_left == 0) begin
            current.crc_at = now;
            done = current;
            state = 0;
          end
          else if (position < 4) begin
            descriptor[position] = w;
            position++;
            if (position == 4) begin
              if (completions) begin
                payload_left = int'(descriptor[1][10:0]);
                current.keys.push_back(completion_key(descriptor[0], descriptor[1], descriptor[2]));
              end
              else begin
                bit [3:0] kind = descriptor[2][14:11];
                payload_left = (kind == 4'b0001 || kind == 4'b0011) ? int'(descriptor[2][10:0]) : 0;
                current.keys.push_back(request_key(descriptor[0], descriptor[1], descriptor[2]));
              end
              if (payload_left == 0) begin
                tlps_left--;
                position = 0;
              end
            end
          end
          else begin
            payload_left--;
            if (payload_left == 0) begin
              tlps_left--;
              position = 0;
            end
          end
        end
        default: state = 0;
      endcase
      return done;
    endfunction
  endclass

endpackage
