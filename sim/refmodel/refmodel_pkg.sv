`timescale 1ps/1ps
// Transaction-level reference model and scoreboard of the bridge
package refmodel_pkg;
  import farend_pkg::*;

  // Request types and completion status
  localparam bit [3:0] KIND_MRD  = 4'b0000;
  localparam bit [3:0] KIND_MWR  = 4'b0001;
  localparam bit [3:0] KIND_IORD = 4'b0010;
  localparam bit [3:0] KIND_IOWR = 4'b0011;
  localparam bit [2:0] STATUS_SC = 3'b000;
  localparam bit [2:0] STATUS_UR = 3'b001;
  localparam bit [2:0] STATUS_CA = 3'b100;

  // Figures of the specification
  localparam int MERGE_BOUNDARY   = 256;
  localparam int SPLIT_BOUNDARY   = 128;
  localparam int BAR0_BYTES       = 8192;
  localparam int NP_LIMIT_SUM     = 132;
  localparam int NP_LIMIT_RESET   = 44;
  localparam time LOST_LINK_BOUND = 20us;

  // Register offsets
  localparam int REG_ID           = 'h0000;
  localparam int REG_VERSION      = 'h0004;
  localparam int REG_CONTROL      = 'h0008;
  localparam int REG_STATUS       = 'h000C;
  localparam int REG_BAR0_LO      = 'h0010;
  localparam int REG_BAR0_HI      = 'h0014;
  localparam int REG_BRIDGE_ID    = 'h0018;
  localparam int REG_PORT_BASE    = 'h0040;
  localparam int REG_PORT_STRIDE  = 'h0020;
  localparam int REG_LINK_BASE    = 'h0100;
  localparam int REG_TRAIN_BASE   = 'h0200;
  localparam int REG_ERR_MALFORMED = 'h0300;
  localparam int REG_ERR_UR       = 'h0304;
  localparam int REG_ERR_CA       = 'h0308;
  localparam int REG_ERR_BYTECOUNT = 'h0314;
  localparam int REG_DROP_POSTED  = 'h0320;
  localparam int REG_ERR_UNCLAIMED = 'h032C;
  localparam int REG_HIST_BASE    = 'h1000;

  // Requester caps
  localparam int REG_REQ_CAP        = 'h0500;
  localparam int REG_REQ_COUNT      = 'h0504;
  localparam int REG_REQ_STRIDE     = 'h0008;
  localparam int REG_UNLISTED_CAP   = 'h0540;
  localparam int REG_UNLISTED_COUNT = 'h0544;
  localparam int REG_CAP_HELD       = 'h0548;
  localparam int REG_HOLD_CONTROL   = 'h054C;
  localparam int REG_HOLD_MASK      = 'h0550;
  localparam int CAP_HELD_WORD      = 37;

  localparam int TARGET_NONE = -1;
  localparam int TARGET_BAR0 = 3;

  // Endpoint memory contents before any write
  function automatic bit [7:0] initial_byte(int port, bit io_space, bit [63:0] address);
    bit [63:0] x;
    x = address * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (64'(port + 1) * 64'hC2B2_AE3D_27D4_EB4F) ^ (io_space ? 64'h1656_67B1_9E37_79F9 : 64'h0);
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    return x[47:40];
  endfunction

  // Descriptor access
  function automatic bit [127:0] descriptor(tlp_item t);
    bit [127:0] d;
    for (int i = 0; i < 4; i++) d[32*i +: 32] = (i < t.dw.size()) ? t.dw[i] : 32'h0;
    return d;
  endfunction

  function automatic bit [7:0] payload_byte(tlp_item t, int index);
    bit [31:0] word;
    word = t.dw[4 + index / 4];
    return word[8 * (index % 4) +: 8];
  endfunction

  function automatic string kind_name(bit [3:0] kind);
    case (kind)
      KIND_MRD:  return "MRd";
      KIND_MWR:  return "MWr";
      KIND_IORD: return "IORd";
      KIND_IOWR: return "IOWr";
      default:   return $sformatf("type%0d", kind);
    endcase
  endfunction

  // Byte memory of one endpoint as the host has written it
  class memory_shadow;
    bit [7:0] value[bit [63:0]];
    bit       unknown[bit [63:0]];
    int       port;
    bit       io_space;

    function new(int port, bit io_space);
      this.port = port;
      this.io_space = io_space;
    endfunction

    function bit [7:0] read(bit [63:0] address);
      if (value.exists(address)) return value[address];
      return initial_byte(port, io_space, address);
    endfunction

    function bit known(bit [63:0] address);
      return !unknown.exists(address);
    endfunction

    function void write(bit [63:0] address, bit [7:0] data);
      value[address] = data;
      if (unknown.exists(address)) unknown.delete(address);
    endfunction

    function void forget(bit [63:0] address);
      unknown[address] = 1;
    endfunction
  endclass

  // One host request and what the bridge owes for it
  class request_record;
    int unsigned seq;
    bit [3:0]    kind;
    bit [63:0]   address;
    int          bytes;
    bit [15:0]   requester_id;
    bit [7:0]    tag;
    bit [2:0]    traffic_class;
    bit [2:0]    attributes;
    bit          poisoned;
    bit [15:0]   completer_field;
    bit          rid_enable;
    int          target;
    bit [15:0]   bridge_id;
    bit [7:0]    data[$];
    bit          data_known[$];
    bit [31:0]   register_value;
    bit [31:0]   register_mask;

    // Progress
    int          bytes_done;
    int          completions_seen;
    bit          closed;
    bit          abandoned;
    bit          may_vanish;
    bit          optional_delivery;
    bit          delivered;

    // Error completions the model accepts
    bit          may_abort;
    bit          must_abort;
    time         deadline;
    bit          expect_error;
    bit [2:0]    error_status;

    // Timing
    time         t_issue;
    time         t_closed;
    tlp_item     host_item;
    tlp_item     endpoint_item;
    int          local_tag = -1;
    tlp_item     endpoint_pieces[$];
    int          endpoint_piece_end[$];

    // Hand-off from the non-posted pool to its port, and the requester caps
    int          handoff_index = -1;
    longint      handoff_cycle;
    int          slot = -1;
    bit          marked;
    bit          parked;
    int          parks;
    bit          bridge_sent;
    longint      alloc_cycle = -1;
    longint      end_cycle = -1;
    time         handed_at;
    time         ended_at;

    function string describe();
      return $sformatf("#%0d %s addr=0x%0h len=%0d rid=0x%04h tag=0x%02h target=%0d sent at %0t",
                       seq, kind_name(kind), address, bytes, requester_id, tag, target,
                       host_item == null ? 0 : host_item.t_sent_last);
    endfunction

    function bit is_non_posted();
      return kind != KIND_MWR;
    endfunction

    // Went into a frame before another request, by the host's wire order
    function bit wired_before(request_record other);
      if (host_item == null || other.host_item == null || host_item.wire_order == 0) return 0;
      return other.host_item.wire_order == 0 || host_item.wire_order < other.host_item.wire_order;
    endfunction
  endclass

  // Queue of requests. Arrays of queues lose elements in Verilator 5.046, so each queue is an object.
  class request_list;
    request_record items[$];

    function void push(request_record r);
      items.push_back(r);
    endfunction

    function request_record pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function request_record at(int k);
      return items[k];
    endfunction

    function void remove(request_record r);
      foreach (items[k]) if (items[k] == r) begin
        items.delete(k);
        return;
      end
    endfunction
  endclass

  class sample_list;
    real values[$];

    function void push(real value);
      values.push_back(value);
    endfunction

    function int size();
      return values.size();
    endfunction
  endclass

  // One latency sample with the far-end items that bound it
  class latency_event;
    int      port;
    bit      is_completion;
    bit      is_write;
    tlp_item from_item;
    tlp_item to_item;
    real     ns;
  endclass

  // Reference model: decode, register file, ordering and completion prediction
  class bridge_model;
    bit [31:0]      registers[int];
    memory_shadow   memory[3];
    memory_shadow   io_memory[3];
    int             port_mode[3];
    time            port_lost_at[3];
    int unsigned    last_sweep_seq[3];
    bit             sweep_seen[3];
    int unsigned    next_seq;
    time            last_needed[3];
    tlp_item        last_needed_item[3];

    request_record  open_requests[int];
    request_list    port_order[3];
    request_list    posted_expect[3];
    request_list    np_expect[3];
    request_record  register_order[$];
    request_record  ur_order[$];

    // Each port's reads in the order the pool hands them to it, when the testbench probes the
    // pool; without the probe, request order stands for it
    bit             track_handoff;
    request_list    handoff_order[3];
    request_list    np_handed[3];
    int             handoffs[3];
    int             last_sweep_index[3];

    // Results
    int             errors;
    string          first_error;
    int             max_messages = 20;
    int             completions_checked;
    int             completion_bytes_checked;
    int             posted_checked;
    int             np_checked;
    int             ur_seen;
    int             ca_seen[3];
    int             posted_dropped_expected;
    int             malformed_sent;
    sample_list     request_latency_ns[3];
    sample_list     completion_latency_ns[3];
    latency_event   latency_events[$];
    bit             keep_latency_events;
    bit             verbose;

    // Channel delays between the far-end pins and the bridge's pins, taken off every latency
    time            request_wire[3];
    time            completion_wire[3];

    localparam int MODE_UP   = 0;
    localparam int MODE_LOST = 1;
    localparam int MODE_DOWN = 2;

    function new();
      for (int p = 0; p < 3; p++) begin
        memory[p] = new(p, 0);
        io_memory[p] = new(p, 1);
        port_mode[p] = MODE_UP;
        port_order[p] = new();
        handoff_order[p] = new();
        np_handed[p] = new();
        posted_expect[p] = new();
        np_expect[p] = new();
        request_latency_ns[p] = new();
        completion_latency_ns[p] = new();
      end
      reset_registers();
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      if (errors <= max_messages) $display("[%0t] REFMODEL ERROR: %s", $time, message);
      else if (errors == max_messages + 1) $display("[%0t] REFMODEL: further errors suppressed", $time);
    endfunction

    function void note(string message);
      if (verbose) $display("[%0t] refmodel: %s", $time, message);
    endfunction

    // Register file
    function void reset_registers();
      registers.delete();
      registers[REG_CONTROL] = 32'h0000_0007;
      registers[REG_BAR0_LO] = 32'hFEB0_0000;
      registers[REG_BAR0_HI] = 32'h0;
      registers[REG_BRIDGE_ID] = 32'h0000_0100;
      for (int p = 0; p < 3; p++) begin
        registers[REG_PORT_BASE + REG_PORT_STRIDE * p + 'h0] = 32'hFFFF_FFFC;
        registers[REG_PORT_BASE + REG_PORT_STRIDE * p + 'h4] = 32'hFFFF_FFFF;
        registers[REG_PORT_BASE + REG_PORT_STRIDE * p + 'h8] = 32'h0;
        registers[REG_PORT_BASE + REG_PORT_STRIDE * p + 'hC] = 32'h0;
        registers[REG_PORT_BASE + REG_PORT_STRIDE * p + 'h10] = NP_LIMIT_RESET;
      end
    endfunction

    function bit [15:0] bridge_id();
      return registers[REG_BRIDGE_ID][15:0];
    endfunction

    function bit [63:0] bar0_base();
      return {registers[REG_BAR0_HI], registers[REG_BAR0_LO] & 32'hFFFF_E000};
    endfunction

    function bit [63:0] port_base(int p);
      int r = REG_PORT_BASE + REG_PORT_STRIDE * p;
      return {registers[r + 4], registers[r]};
    endfunction

    function bit [63:0] port_limit(int p);
      int r = REG_PORT_BASE + REG_PORT_STRIDE * p;
      return {registers[r + 'hC], registers[r + 8]};
    endfunction

    function int np_limit(int p);
      return registers[REG_PORT_BASE + REG_PORT_STRIDE * p + 'h10];
    endfunction

    function void register_write(int offset, bit [31:0] value);
      int port_reg;
      offset = offset & 'h1FFC;
      note($sformatf("register write 0x%04h = 0x%08h", offset, value));
      case (offset)
        REG_CONTROL:   registers[REG_CONTROL] = value & 32'h7;
        REG_BAR0_LO:   registers[REG_BAR0_LO] = value & 32'hFFFF_E000;
        REG_BAR0_HI:   registers[REG_BAR0_HI] = value;
        REG_BRIDGE_ID: registers[REG_BRIDGE_ID] = value & 32'hFFFF;
        REG_UNLISTED_CAP: registers[REG_UNLISTED_CAP] = value & 32'h40FF_0000;
        REG_HOLD_CONTROL: registers[REG_HOLD_CONTROL] = value & 32'h1;
        default: begin
          if (offset >= REG_REQ_CAP && offset < REG_REQ_CAP + 8 * REG_REQ_STRIDE && offset % REG_REQ_STRIDE == 0)
            registers[offset] = value & 32'hC0FF_FFFF;
          if (offset >= REG_PORT_BASE && offset < REG_PORT_BASE + 3 * REG_PORT_STRIDE) begin
            int p = (offset - REG_PORT_BASE) / REG_PORT_STRIDE;
            port_reg = (offset - REG_PORT_BASE) % REG_PORT_STRIDE;
            if (port_reg == 'h0 || port_reg == 'h8) registers[offset] = value & 32'hFFFF_FFFC;
            else if (port_reg < 'h10) registers[offset] = value;
            else if (port_reg == 'h10) begin
              int others = 0;
              int granted;
              for (int q = 0; q < 3; q++) if (q != p) others += np_limit(q);
              granted = int'(value & 32'hFF);
              if (granted > NP_LIMIT_SUM - others) granted = NP_LIMIT_SUM - others;
              registers[offset] = granted;
            end
          end
        end
      endcase
    endfunction

    // Expected read value and the bits that are predictable
    function void register_expect(int offset, output bit [31:0] value, output bit [31:0] mask);
      offset = offset & 'h1FFC;
      value = 0;
      mask = 32'hFFFF_FFFF;
      if (offset == REG_ID) value = 32'h534C_5450;
      else if (offset == REG_VERSION) value = 32'h0001_0001;
      else if (registers.exists(offset)) value = registers[offset];
      else if (register_is_volatile(offset)) mask = 0;
    endfunction

    function bit register_is_volatile(int offset);
      if (offset == REG_STATUS) return 1;
      for (int p = 0; p < 3; p++)
        if (offset == REG_PORT_BASE + REG_PORT_STRIDE * p + 'h14 ||
            offset == REG_PORT_BASE + REG_PORT_STRIDE * p + 'h18) return 1;
      if (offset >= REG_LINK_BASE && offset < REG_LINK_BASE + 4 * 'h40 &&
          ((offset - REG_LINK_BASE) % 'h40) <= 'h20) return 1;
      if (offset >= REG_TRAIN_BASE && offset < REG_TRAIN_BASE + 12 * 4) return 1;
      if (offset >= REG_ERR_MALFORMED && offset <= REG_ERR_UNCLAIMED) return 1;
      if (offset >= REG_REQ_COUNT && offset < REG_REQ_CAP + 8 * REG_REQ_STRIDE && offset % REG_REQ_STRIDE == 4) return 1;
      if (offset == REG_UNLISTED_COUNT || offset == REG_CAP_HELD || offset == REG_HOLD_MASK) return 1;
      for (int p = 0; p < 3; p++)
        if (offset >= REG_HIST_BASE + 'h200 * p && offset < REG_HIST_BASE + 'h200 * p + 'h200) return 1;
      return 0;
    endfunction

    // Address decode in the order the bridge sees requests, by the first dword
    function int decode(bit [3:0] kind, bit [63:0] address);
      if ((kind == KIND_MRD || kind == KIND_MWR) && address >= bar0_base() && address < bar0_base() + BAR0_BYTES)
        return TARGET_BAR0;
      for (int p = 0; p < 3; p++) begin
        if (port_limit(p) < port_base(p)) continue;
        if (address >= port_base(p) && address <= port_limit(p)) return p;
      end
      return TARGET_NONE;
    endfunction

    function bit port_enabled(int p);
      return registers[REG_CONTROL][p];
    endfunction

    // Merged completion boundaries of a read. A read whose first and last bytes both lie in the
    // lower half of a 256-byte block is merged in 256-byte steps from its first 128-byte boundary.
    function int merged_end(request_record r, int start);
      bit [63:0] first_byte, last_byte, shift;
      bit [63:0] boundary;
      first_byte = r.address + 64'(start);
      last_byte = r.address + 64'(r.bytes) - 64'd1;
      shift = (!r.address[7] && !last_byte[7]) ? 64'(MERGE_BOUNDARY / 2) : 64'd0;
      boundary = ((first_byte + shift) / MERGE_BOUNDARY + 1) * MERGE_BOUNDARY - shift;
      if (boundary > r.address + 64'(r.bytes)) return r.bytes;
      return int'(boundary - r.address);
    endfunction

    static function int key_of(bit [15:0] requester_id, bit [7:0] tag);
      return {8'h0, requester_id, tag};
    endfunction

    // Host request entering the bridge, in wire order
    function request_record host_request(tlp_item t);
      bit [127:0] d;
      request_record r;
      int key;
      d = descriptor(t);
      r = new();
      r.seq = next_seq++;
      r.kind = d[78:75];
      r.address = {d[63:2], 2'b00};
      r.bytes = 4 * int'(d[74:64]);
      r.poisoned = d[79];
      r.requester_id = d[95:80];
      r.tag = d[103:96];
      r.completer_field = d[119:104];
      r.rid_enable = d[120];
      r.traffic_class = d[123:121];
      r.attributes = d[126:124];
      r.bridge_id = bridge_id();
      r.t_issue = $time;
      r.host_item = t;

      if (r.kind > KIND_IOWR || d[127] || r.bytes == 0 ||
          ((r.kind == KIND_IORD || r.kind == KIND_IOWR) && r.bytes != 4) ||
          (r.kind == KIND_MWR && r.bytes > 256) || (r.kind == KIND_MRD && r.bytes > 512) ||
          (r.kind == KIND_MRD && (r.address[11:0] + r.bytes > 4096)) ||
          ((r.kind == KIND_IORD || r.kind == KIND_IOWR) && r.address[63:32] != 0)) begin
        malformed_sent++;
        r.target = TARGET_NONE;
        r.closed = 1;
        note($sformatf("malformed request sent %s", r.describe()));
        return r;
      end

      r.target = decode(r.kind, r.address);
      note($sformatf("host request %s", r.describe()));

      if (r.kind == KIND_MWR) begin
        for (int i = 0; i < r.bytes; i++) r.data.push_back(payload_byte(t, i));
        if (r.target == TARGET_BAR0) begin
          if (r.bytes == 4) register_write(int'(r.address - bar0_base()), t.dw[4]);
          else posted_dropped_expected++;
        end
        else if (r.target >= 0 && !port_enabled(r.target)) posted_dropped_expected++;
        else if (r.target >= 0) begin
          int p = r.target;
          forget_open_reads(p, r.address, r.bytes);
          if (port_mode[p] == MODE_UP) begin
            for (int i = 0; i < r.bytes; i++) memory[p].write(r.address + 64'(i), r.data[i]);
          end
          else begin
            r.optional_delivery = 1;
            for (int i = 0; i < r.bytes; i++) memory[p].forget(r.address + 64'(i));
          end
          posted_expect[p].push(r);
        end
        else posted_dropped_expected++;
        r.closed = 1;
        return r;
      end

      key = key_of(r.requester_id, r.tag);
      if (open_requests.exists(key))
        fail($sformatf("host reused an open tag: %s", r.describe()));
      open_requests[key] = r;

      if (r.target == TARGET_BAR0) begin
        if (r.bytes == 4) begin
          register_expect(int'(r.address - bar0_base()), r.register_value, r.register_mask);
          register_order.push_back(r);
        end
        else ur_order.push_back(r);
      end
      else if (r.target >= 0 && !port_enabled(r.target)) begin
        r.must_abort = 1;
        r.deadline = $time + LOST_LINK_BOUND;
        port_order[r.target].push(r);
      end
      else if (r.target >= 0) begin
        int p = r.target;
        if (r.kind == KIND_MRD) begin
          for (int i = 0; i < r.bytes; i++) begin
            r.data.push_back(memory[p].read(r.address + 64'(i)));
            r.data_known.push_back(memory[p].known(r.address + 64'(i)));
          end
        end
        else if (r.kind == KIND_IORD) begin
          for (int i = 0; i < 4; i++) begin
            r.data.push_back(io_memory[p].read(r.address + 64'(i)));
            r.data_known.push_back(io_memory[p].known(r.address + 64'(i)));
          end
        end
        else begin
          for (int i = 0; i < 4; i++) begin
            r.data.push_back(payload_byte(t, i));
            if (port_mode[p] == MODE_UP) io_memory[p].write(r.address + 64'(i), r.data[i]);
            else io_memory[p].forget(r.address + 64'(i));
          end
        end
        if (port_mode[p] != MODE_UP) begin
          r.may_abort = 1;
          r.deadline = $time + LOST_LINK_BOUND;
          r.optional_delivery = 1;
          if (port_mode[p] == MODE_DOWN) r.must_abort = 1;
        end
        port_order[p].push(r);
        np_expect[p].push(r);
      end
      else ur_order.push_back(r);
      return r;
    endfunction

    // A posted write issued behind an open read makes the read's bytes uncertain
    function void forget_open_reads(int p, bit [63:0] address, int bytes);
      for (int k = 0; k < port_order[p].size(); k++) begin
        request_record r = port_order[p].at(k);
        if (r.kind != KIND_MRD) continue;
        for (int i = 0; i < r.bytes; i++) begin
          bit [63:0] a = r.address + 64'(i);
          if (a >= address && a < address + 64'(bytes)) r.data_known[i] = 0;
        end
      end
    endfunction

    // Completion seen by the host
    function request_record host_completion(tlp_item t);
      bit [127:0] d;
      bit [11:0] lower_address;
      bit [3:0] error_code;
      int byte_count;
      bit done;
      int dword_count;
      bit [2:0] status;
      bit [15:0] requester_id;
      bit [7:0] tag;
      bit [15:0] completer_id;
      bit [2:0] traffic_class;
      bit [2:0] attributes;
      int key;
      request_record r;
      string who;

      d = descriptor(t);
      lower_address = d[11:0];
      error_code = d[15:12];
      byte_count = int'(d[28:16]);
      done = d[30];
      dword_count = int'(d[42:32]);
      status = d[45:43];
      requester_id = d[63:48];
      tag = d[71:64];
      completer_id = d[87:72];
      traffic_class = d[91:89];
      attributes = d[94:92];
      completions_checked++;

      if (t.dw.size() != 4 + dword_count)
        fail($sformatf("completion rid=0x%04h tag=0x%02h: %0d payload words for dword count %0d",
                       requester_id, tag, t.dw.size() - 4, dword_count));
      if (d[29] || d[31] || d[47] || d[88] || d[95] || d[127:96] != 0)
        fail($sformatf("completion rid=0x%04h tag=0x%02h: reserved or locked bit set (desc %032h)",
                       requester_id, tag, d));

      key = key_of(requester_id, tag);
      if (!open_requests.exists(key)) begin
        fail($sformatf("completion for no open request: rid=0x%04h tag=0x%02h status=%0d bc=%0d la=0x%03h",
                       requester_id, tag, status, byte_count, lower_address));
        return null;
      end
      r = open_requests[key];
      who = r.describe();

      if (completer_id != r.bridge_id)
        fail($sformatf("%s: completer ID 0x%04h, expected bridge ID 0x%04h", who, completer_id, r.bridge_id));
      if (traffic_class != r.traffic_class || attributes != r.attributes)
        fail($sformatf("%s: TC/attributes %0d/%0d, expected %0d/%0d", who, traffic_class, attributes,
                       r.traffic_class, r.attributes));
      if (status == STATUS_SC && error_code != 0)
        fail($sformatf("%s: error code %0d on a successful completion", who, error_code));

      if (d[46] && (status != STATUS_SC || r.target == TARGET_BAR0 || r.target == TARGET_NONE))
        fail($sformatf("%s: poisoned bit set on a completion without endpoint data", r.describe()));
      if (status == STATUS_SC) check_success(r, t, lower_address, byte_count, done, dword_count);
      else check_error(r, status, lower_address, byte_count, done, dword_count);

      r.completions_seen++;
      if (r.closed) close(r);
      return r;
    endfunction

    function void check_success(request_record r, tlp_item t, bit [11:0] lower_address, int byte_count,
                                bit done, int dword_count);
      string who = r.describe();
      int start = r.bytes_done;
      int stop;

      if (r.target == TARGET_NONE) begin
        fail($sformatf("%s: successful completion for an address outside every window", who));
        r.closed = 1;
        return;
      end

      if (r.target == TARGET_BAR0) begin
        bit [31:0] got;
        foreach (register_order[k])
          if (register_order[k] != r && register_order[k].wired_before(r)) begin
            fail($sformatf("%s: register completion ahead of %s", who, register_order[k].describe()));
            break;
          end
        if (r.kind != KIND_MRD || r.bytes != 4) begin
          fail($sformatf("%s: successful completion for a BAR0 read longer than one dword", who));
          r.closed = 1;
          return;
        end
        if (byte_count != 4 || dword_count != 1 || !done || lower_address != r.address[11:0])
          fail($sformatf("%s: register completion bc=%0d dwc=%0d done=%0d la=0x%03h", who,
                         byte_count, dword_count, done, lower_address));
        got = (t.dw.size() > 4) ? t.dw[4] : 32'hX;
        if ((got & r.register_mask) != (r.register_value & r.register_mask))
          fail($sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h (mask 0x%08h)", who,
                         int'(r.address - bar0_base()), got, r.register_value, r.register_mask));
        r.register_value = got;
        r.closed = 1;
        return;
      end

      if (r.must_abort)
        fail($sformatf("%s: successful completion from a port that is down", who));
      check_port_order(r);

      if (r.kind == KIND_MRD) stop = merged_end(r, start);
      else stop = 4;
      if (start >= r.bytes) begin
        fail($sformatf("%s: completion after all bytes were delivered", who));
        r.closed = 1;
        return;
      end

      if (t.dw[1][14] != poisoned_between(r, start, stop))
        fail($sformatf("%s: piece %0d poisoned bit %0d, expected %0d", who, r.completions_seen, t.dw[1][14],
                       poisoned_between(r, start, stop)));
      if (lower_address != 12'(r.address + 64'(start)))
        fail($sformatf("%s: piece %0d lower address 0x%03h, expected 0x%03h", who, r.completions_seen,
                       lower_address, 12'(r.address + 64'(start))));
      if (byte_count != r.bytes - start)
        fail($sformatf("%s: piece %0d byte count %0d, expected %0d", who, r.completions_seen,
                       byte_count, r.bytes - start));
      if (r.kind == KIND_IOWR) begin
        if (dword_count != 0)
          fail($sformatf("%s: IOWr completion with %0d dwords", who, dword_count));
        stop = 4;
      end
      else begin
        if (dword_count * 4 != stop - start)
          fail($sformatf("%s: piece %0d carries %0d bytes, expected %0d (merge boundary)", who,
                         r.completions_seen, dword_count * 4, stop - start));
        for (int i = 0; i < dword_count * 4 && start + i < r.bytes && 4 + i / 4 < t.dw.size(); i++) begin
          bit [7:0] got = payload_byte(t, i);
          if (r.data_known[start + i] && got !== r.data[start + i]) begin
            fail($sformatf("%s: byte at 0x%0h read 0x%02h, expected 0x%02h", who,
                           r.address + 64'(start + i), got, r.data[start + i]));
            break;
          end
        end
        completion_bytes_checked += dword_count * 4;
      end
      if (done != (stop == r.bytes))
        fail($sformatf("%s: request-completed flag %0d on piece ending at byte %0d of %0d", who, done,
                       stop, r.bytes));

      record_completion_latency(r, t, stop);
      r.bytes_done = stop;
      if (stop >= r.bytes || done) r.closed = 1;
    endfunction

    // A merged completion is poisoned when any endpoint piece with a byte in [start, stop) was
    function bit poisoned_between(request_record r, int start, int stop);
      int piece_start = 0;
      foreach (r.endpoint_pieces[k]) begin
        int piece_stop = r.endpoint_piece_end[k];
        if (piece_start < stop && piece_stop > start && r.endpoint_pieces[k].dw.size() > 1 &&
            r.endpoint_pieces[k].dw[1][14])
          return 1;
        piece_start = piece_stop;
      end
      return 0;
    endfunction

    function void check_error(request_record r, bit [2:0] status, bit [11:0] lower_address, int byte_count,
                              bit done, int dword_count);
      string who = r.describe();
      int owed = r.bytes - r.bytes_done;

      if (r.target == TARGET_NONE || (r.target == TARGET_BAR0 && r.bytes != 4)) begin
        if (status != STATUS_UR)
          fail($sformatf("%s: status %0d for an address outside every window, expected UR", who, status));
        foreach (ur_order[k])
          if (ur_order[k] != r && ur_order[k].wired_before(r)) begin
            fail($sformatf("%s: UR completion ahead of %s", who, ur_order[k].describe()));
            break;
          end
        ur_seen++;
      end
      else if (r.target == TARGET_BAR0) begin
        fail($sformatf("%s: error status %0d from the register file", who, status));
      end
      else begin
        int p = r.target;
        bit allowed = 0;
        if ((r.may_abort || r.must_abort) && status == STATUS_CA) begin
          allowed = 1;
          if (track_handoff) begin
            if (r.handoff_index < 0)
              fail($sformatf("%s: lost-link CA for a read never handed to its port", who));
            else if (sweep_seen[p] && r.handoff_index < last_sweep_index[p])
              fail($sformatf("%s: lost-link CA out of hand-off order (after hand-off %0d)", who, last_sweep_index[p]));
            last_sweep_index[p] = r.handoff_index;
          end
          else if (sweep_seen[p] && r.seq < last_sweep_seq[p])
            fail($sformatf("%s: lost-link CA out of request order (after #%0d)", who, last_sweep_seq[p]));
          sweep_seen[p] = 1;
          last_sweep_seq[p] = r.seq;
          // A request still in the host's queue at the loss is owed its answer from its sending
          if ($time > r.deadline && $time > r.host_item.t_sent_last + LOST_LINK_BOUND)
            fail($sformatf("%s: lost-link CA %0t after its 20 us bound", who, $time - r.deadline));
        end
        if (r.expect_error && (status == STATUS_CA || status == r.error_status)) allowed = 1;
        if (!allowed)
          fail($sformatf("%s: unexpected error completion, status %0d, bc=%0d", who, status, byte_count));
        if (status == STATUS_CA) ca_seen[p]++;
      end

      if (byte_count != owed)
        fail($sformatf("%s: error completion byte count %0d, expected %0d still owed", who, byte_count, owed));
      if (lower_address != 12'(r.address + 64'(r.bytes_done)))
        fail($sformatf("%s: error completion lower address 0x%03h, expected 0x%03h", who, lower_address,
                       12'(r.address + 64'(r.bytes_done))));
      if (dword_count != 0 || !done)
        fail($sformatf("%s: error completion with dwc=%0d done=%0d", who, dword_count, done));
      r.closed = 1;
    endfunction

    // Completions of one port leave in the order of hand-off, which is request order unless a
    // read was parked
    function void check_port_order(request_record r);
      int p = r.target;
      if (track_handoff) begin
        if (r.handoff_index < 0) begin
          fail($sformatf("%s: completion for a read never handed to its port", r.describe()));
          return;
        end
        for (int k = 0; k < handoff_order[p].size(); k++) begin
          request_record e = handoff_order[p].at(k);
          if (e == r) return;
          if (e.expect_error || e.closed || e.may_vanish) continue;
          fail($sformatf("%s: completion overtook the read %s handed to port %0d before it", r.describe(),
                         e.describe(), p));
          return;
        end
        return;
      end
      for (int k = 0; k < port_order[p].size(); k++) begin
        request_record e = port_order[p].at(k);
        if (e == r) return;
        if (e.expect_error || e.closed || e.may_vanish) continue;
        fail($sformatf("%s: completion overtook the older open request %s of port %0d", r.describe(),
                       e.describe(), p));
        return;
      end
    endfunction

    function void close(request_record r);
      int key = key_of(r.requester_id, r.tag);
      r.t_closed = $time;
      if (open_requests.exists(key) && open_requests[key] == r) open_requests.delete(key);
      remove_from(r);
    endfunction

    function void remove_from(request_record r);
      if (r.target >= 0 && r.target < 3) begin
        int p = r.target;
        port_order[p].remove(r);
        handoff_order[p].remove(r);
      end
      foreach (register_order[k]) if (register_order[k] == r) begin register_order.delete(k); break; end
      foreach (ur_order[k]) if (ur_order[k] == r) begin ur_order.delete(k); break; end
    endfunction

    // Request arriving at endpoint p
    function request_record endpoint_request(int p, tlp_item t);
      bit [127:0] d;
      bit [3:0] kind;
      bit [63:0] address;
      int bytes;
      request_record r;
      d = descriptor(t);
      kind = d[78:75];
      address = {d[63:2], 2'b00};
      bytes = 4 * int'(d[74:64]);

      if (d[1:0] != 0 || d[127])
        fail($sformatf("port %0d: request with address type %0d or force ECRC set", p, d[1:0]));

      if (kind == KIND_MWR) begin
        while (posted_expect[p].size() != 0) begin
          r = posted_expect[p].pop();
          if (r.address == address && r.bytes == bytes) break;
          if (!r.optional_delivery) begin
            fail($sformatf("port %0d: posted write addr=0x%0h len=%0d arrived, expected %s", p, address,
                           bytes, r.describe()));
            return null;
          end
          r = null;
        end
        if (r == null) begin
          fail($sformatf("port %0d: unexpected posted write addr=0x%0h len=%0d", p, address, bytes));
          return null;
        end
        check_forwarded_fields(p, r, d);
        if (t.dw.size() != 4 + bytes / 4)
          fail($sformatf("port %0d: %s forwarded with %0d payload words", p, r.describe(), t.dw.size() - 4));
        else
          for (int i = 0; i < bytes; i++)
            if (payload_byte(t, i) !== r.data[i]) begin
              fail($sformatf("port %0d: %s byte %0d is 0x%02h, expected 0x%02h", p, r.describe(), i,
                             payload_byte(t, i), r.data[i]));
              break;
            end
        r.delivered = 1;
        r.endpoint_item = t;
        posted_checked++;
        note_request_latency(p, r, t, 1);
        return r;
      end

      // Reads reach the endpoint in the order of hand-off, each after the posted writes before it
      while (!track_handoff && np_expect[p].size() != 0) begin
        r = np_expect[p].pop();
        if (r.address == address && r.bytes == bytes && r.kind == kind) break;
        if (!r.optional_delivery && !r.abandoned) begin
          fail($sformatf("port %0d: %s addr=0x%0h len=%0d arrived, expected %s", p, kind_name(kind), address,
                         bytes, r.describe()));
          return null;
        end
        r = null;
      end
      while (track_handoff && np_handed[p].size() != 0) begin
        r = np_handed[p].pop();
        if (r.address == address && r.bytes == bytes && r.kind == kind && !r.delivered) break;
        // Reads answered without reaching the endpoint keep no place in its order
        if (!r.optional_delivery && !r.abandoned && !r.must_abort && !(r.closed && !r.delivered)) begin
          fail($sformatf("port %0d: %s addr=0x%0h len=%0d arrived, expected %s, the next read handed off", p,
                         kind_name(kind), address, bytes, r.describe()));
          return null;
        end
        r = null;
      end
      if (track_handoff && r != null) np_expect[p].remove(r);
      if (r == null) begin
        fail($sformatf("port %0d: unexpected %s addr=0x%0h len=%0d%s", p, kind_name(kind), address, bytes,
                       track_handoff ? ", no such read handed off" : ""));
        return null;
      end
      for (int k = 0; k < posted_expect[p].size(); k++) begin
        request_record w = posted_expect[p].at(k);
        if (w.seq < r.seq && !w.optional_delivery) begin
          fail($sformatf("port %0d: %s passed the earlier posted write %s", p, r.describe(), w.describe()));
          break;
        end
      end
      check_forwarded_fields(p, r, d);
      if (d[95:80] != r.bridge_id)
        fail($sformatf("port %0d: %s forwarded with requester ID 0x%04h, expected bridge ID 0x%04h", p,
                       r.describe(), d[95:80], r.bridge_id));
      if (kind == KIND_IOWR && (t.dw.size() != 5 || t.dw[4] != {r.data[3], r.data[2], r.data[1], r.data[0]}))
        fail($sformatf("port %0d: %s forwarded with wrong data", p, r.describe()));
      r.delivered = 1;
      r.endpoint_item = t;
      r.local_tag = d[103:96];
      np_checked++;
      note_request_latency(p, r, t, 0);
      return r;
    endfunction

    function void note_request_latency(int p, request_record r, tlp_item t, bit is_write);
      latency_event e;
      real ns;
      if (t.t_frame_first == 0 || r.host_item.t_sent_last == 0) return;
      ns = real'(t.t_frame_first - r.host_item.t_sent_last - request_wire[p]) / 1000.0;
      request_latency_ns[p].push(ns);
      if (!keep_latency_events) return;
      e = new();
      e.port = p;
      e.is_write = is_write;
      e.from_item = r.host_item;
      e.to_item = t;
      e.ns = ns;
      latency_events.push_back(e);
    endfunction

    function void check_forwarded_fields(int p, request_record r, bit [127:0] d);
      if (d[78:75] != r.kind || d[79] != r.poisoned || d[119:104] != r.completer_field ||
          d[120] != r.rid_enable || d[123:121] != r.traffic_class || d[126:124] != r.attributes)
        fail($sformatf("port %0d: %s forwarded with changed fields (desc %032h)", p, r.describe(), d));
    endfunction

    // Piece sent by an endpoint, for completion latency
    function void endpoint_piece(request_record r, tlp_item t, int end_offset);
      if (r == null) return;
      r.endpoint_pieces.push_back(t);
      r.endpoint_piece_end.push_back(end_offset);
    endfunction

    // The last needed piece is the latest of this completion's pieces and of every earlier one of the port
    function void record_completion_latency(request_record r, tlp_item t, int stop);
      int p = r.target;
      time needed;
      tlp_item needed_item;
      bit complete = 0;
      if (p < 0 || p > 2) return;
      needed = last_needed[p];
      needed_item = last_needed_item[p];
      foreach (r.endpoint_pieces[k]) begin
        if (r.endpoint_pieces[k].t_sent_last == 0) return;
        if (r.endpoint_pieces[k].t_sent_last > needed) begin
          needed = r.endpoint_pieces[k].t_sent_last;
          needed_item = r.endpoint_pieces[k];
        end
        if (r.endpoint_piece_end[k] >= stop) begin
          complete = 1;
          break;
        end
      end
      if (!complete) return;
      last_needed[p] = needed;
      last_needed_item[p] = needed_item;
      if (t.t_frame_first != 0 && t.t_frame_first > needed) begin
        real ns = real'(t.t_frame_first - needed - completion_wire[p]) / 1000.0;
        completion_latency_ns[p].push(ns);
        if (keep_latency_events && needed_item != null) begin
          latency_event e = new();
          e.port = p;
          e.is_completion = 1;
          e.from_item = needed_item;
          e.to_item = t;
          e.ns = ns;
          latency_events.push_back(e);
        end
      end
    endfunction

    // The pool hands a read to its port. A read may fall behind a later read of its port only
    // while it is parked, and never passes a posted write to its port that came before it.
    function void handoff(int p, request_record r, request_record parked_now[$], longint cycle);
      if (r.target != p) begin
        fail($sformatf("%s handed to port %0d", r.describe(), p));
        return;
      end
      if (r.handoff_index >= 0) begin
        fail($sformatf("%s handed off a second time", r.describe()));
        return;
      end
      for (int k = 0; k < port_order[p].size(); k++) begin
        request_record e = port_order[p].at(k);
        bit parked = 0;
        if (e == r || e.handoff_index >= 0 || e.closed || e.abandoned || e.may_vanish || !e.wired_before(r)) continue;
        foreach (parked_now[j]) if (parked_now[j] == e) parked = 1;
        if (!parked) begin
          fail($sformatf("%s handed to port %0d ahead of the earlier read %s, which is not parked", r.describe(), p,
                         e.describe()));
          break;
        end
      end
      for (int k = 0; k < posted_expect[p].size(); k++) begin
        request_record w = posted_expect[p].at(k);
        if (w.wired_before(r) && !w.bridge_sent && !w.optional_delivery) begin
          fail($sformatf("%s handed to port %0d before the earlier posted write %s left for it", r.describe(), p,
                         w.describe()));
          break;
        end
      end
      r.handoff_index = handoffs[p]++;
      r.handoff_cycle = cycle;
      r.parked = 0;
      handoff_order[p].push(r);
      np_handed[p].push(r);
      note($sformatf("hand-off %0d of port %0d: %s", r.handoff_index, p, r.describe()));
    endfunction

    // A read parked at its cap, which must not pass a posted write to its port either
    function void parked(int p, request_record r);
      for (int k = 0; k < posted_expect[p].size(); k++) begin
        request_record w = posted_expect[p].at(k);
        if (w.wired_before(r) && !w.bridge_sent && !w.optional_delivery) begin
          fail($sformatf("%s parked for port %0d before the earlier posted write %s left for it", r.describe(), p,
                         w.describe()));
          break;
        end
      end
      note($sformatf("parked for port %0d: %s", p, r.describe()));
    endfunction

    // A posted write leaves the queue of its port, matched to the oldest one of its address
    // and length not yet gone
    function void posted_sent(int p, bit [63:0] address, int bytes);
      for (int k = 0; k < posted_expect[p].size(); k++) begin
        request_record w = posted_expect[p].at(k);
        if (!w.bridge_sent && w.address == address && w.bytes == bytes) begin
          w.bridge_sent = 1;
          return;
        end
      end
    endfunction

    // Port p lost its link: open requests may end in CA within the bound
    function void port_lost(int p);
      port_mode[p] = MODE_LOST;
      port_lost_at[p] = $time;
      sweep_seen[p] = 0;
      note($sformatf("port %0d lost", p));
      for (int k = 0; k < port_order[p].size(); k++) begin
        request_record r = port_order[p].at(k);
        r.may_abort = 1;
        r.deadline = $time + LOST_LINK_BOUND;
        r.optional_delivery = 1;
      end
      for (int k = 0; k < np_expect[p].size(); k++) np_expect[p].at(k).optional_delivery = 1;
      for (int k = 0; k < posted_expect[p].size(); k++) begin
        request_record w = posted_expect[p].at(k);
        w.optional_delivery = 1;
        for (int i = 0; i < w.bytes; i++) memory[p].forget(w.address + 64'(i));
        forget_open_reads(p, w.address, w.bytes);
      end
    endfunction

    // The sweep is over and the port answers at once
    function void port_down(int p);
      port_mode[p] = MODE_DOWN;
    endfunction

    function void port_restored(int p);
      port_mode[p] = MODE_UP;
      note($sformatf("port %0d restored", p));
    endfunction

    // Host link retrained with a flush: the bridge abandons everything sent before it.
    // A request still unsent in the host's queue may go out afterwards or vanish.
    function void host_flushed();
      int keys[$];
      note("host link flushed");
      foreach (open_requests[k]) keys.push_back(k);
      foreach (keys[i]) begin
        request_record r = open_requests[keys[i]];
        if (r.host_item.t_sent_last == 0) begin
          r.may_vanish = 1;
          continue;
        end
        r.abandoned = 1;
        r.optional_delivery = 1;
        r.closed = 1;
        close(r);
      end
      // A write lost with the retry buffer leaves older data for the reads queued behind it
      for (int p = 0; p < 3; p++) begin
        for (int k = 0; k < np_expect[p].size(); k++) np_expect[p].at(k).optional_delivery = 1;
        for (int k = 0; k < posted_expect[p].size(); k++) begin
          request_record w = posted_expect[p].at(k);
          w.optional_delivery = 1;
          for (int i = 0; i < w.bytes; i++) memory[p].forget(w.address + 64'(i));
          forget_open_reads(p, w.address, w.bytes);
        end
      end
    endfunction

    // Endpoint p dropped its pending non-posted work
    function void endpoint_flushed(int p);
      for (int k = 0; k < np_expect[p].size(); k++) np_expect[p].at(k).optional_delivery = 1;
    endfunction

    function int open_count();
      int count = 0;
      foreach (open_requests[k]) if (!open_requests[k].may_vanish) count++;
      return count;
    endfunction

    function int open_count_port(int p);
      return port_order[p].size();
    endfunction

    // Posted writes the endpoints still have to receive
    function int posted_pending();
      int count = 0;
      for (int p = 0; p < 3; p++)
        for (int k = 0; k < posted_expect[p].size(); k++) if (!posted_expect[p].at(k).optional_delivery) count++;
      return count;
    endfunction

    // Open requests of port p issued before a given sequence number
    function int open_before(int p, int unsigned seq);
      int count = 0;
      for (int k = 0; k < port_order[p].size(); k++) if (port_order[p].at(k).seq < seq) count++;
      return count;
    endfunction

    // End of test: nothing may remain owed
    function void finish();
      int shown = 0;
      foreach (open_requests[k]) begin
        request_record r = open_requests[k];
        if (r.may_vanish) continue;
        if (shown++ < 8) fail($sformatf("no final completion for %s (issued at %0t)", r.describe(), r.t_issue));
        else errors++;
      end
      for (int p = 0; p < 3; p++)
        for (int k = 0; k < posted_expect[p].size(); k++)
          if (!posted_expect[p].at(k).optional_delivery) begin
            fail($sformatf("port %0d: posted write never delivered: %s", p, posted_expect[p].at(k).describe()));
            break;
          end
    endfunction

    function void summary();
      $display("refmodel: %0d completions (%0d payload bytes), %0d posted and %0d non-posted requests at endpoints, %0d UR, CA per port %0d/%0d/%0d, %0d errors",
               completions_checked, completion_bytes_checked, posted_checked, np_checked, ur_seen,
               ca_seen[0], ca_seen[1], ca_seen[2], errors);
    endfunction
  endclass

endpackage
