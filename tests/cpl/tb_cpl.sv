// Developer testbench of cpl_port against a small endpoint model
`timescale 1ps/1ps

module tb_cpl;
  import bridge_pkg::*;

  localparam logic [15:0] BRIDGE_ID = 16'h0100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5556 clk = ~clk;

  // DUT
  logic [127:0] np_desc;
  logic np_valid, np_ready;
  logic [127:0] req_desc;
  logic req_valid, req_ready;
  tlp_beat_t rx_beat;
  logic rx_valid, rx_commit, rx_abort;
  tlp_beat_t cpl_beat, err_beat;
  logic cpl_valid, cpl_ready, err_valid, err_ready;
  logic link_up, up_flush;
  logic port_link_up, port_flush;
  logic [8:0] np_limit;
  logic [8:0] tags_in_use, tag_hwm, quarantined;
  logic sweep_active, retrain_req;
  logic [31:0] ca_count, ur_count, bytecount_errors, unexpected;
  logic [15:0] now, cpl_stamp;

  // Free-running time, from an odd start so that it wraps during a case
  longint cycle = 0;
  longint time_offset = 64'hFE80;

  always_ff @(posedge clk) cycle <= cycle + 1;
  assign now = 16'(cycle + time_offset);

  cpl_port dut (
    .clk, .rst_n, .now, .cpl_stamp,
    .np_desc, .np_valid, .np_ready,
    .req_desc, .req_valid, .req_ready,
    .rx_beat, .rx_valid, .rx_commit, .rx_abort,
    .cpl_beat, .cpl_valid, .cpl_ready (cpl_ready && !port_flush),
    .err_beat, .err_valid, .err_ready (err_ready && !port_flush),
    .link_up (port_link_up), .up_flush (port_flush), .link_up_merge (port_link_up), .up_flush_merge (port_flush), .np_limit, .bridge_id (BRIDGE_ID), .clear_counters (1'b0),
    .tags_in_use, .tag_hwm, .quarantined, .sweep_active, .retrain_req,
    .ca_count, .ur_count, .bytecount_errors, .unexpected
  );

  // The top level registers link_up and up_flush beside the port, and the arbiter takes nothing
  // while the flush is high
  always_ff @(posedge clk) begin
    port_link_up <= link_up;
    port_flush <= up_flush;
  end

  // Results
  string case_name;
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %s: %s at %0t", case_name, what, $time);
    end
  endfunction

  // Host requests and what the host must see for each
  typedef enum int { PLAN_OK, PLAN_UR, PLAN_BADCOUNT, PLAN_ZERO, PLAN_SHORT, PLAN_LONG, PLAN_POISON } plan_t;

  typedef struct {
    int        uid;
    logic [3:0] rtype;
    logic [63:0] addr;
    int        len;
    logic [15:0] rid;
    logic [7:0] tag;
    logic [2:0] tc;
    logic [2:0] attr;
    plan_t     plan;
    int        plan_at;
    int        sent;
    bit        accepted;
    bit        abandoned;
    bit        finished;
    bit        late_down;
    longint    chunk_time[3];
    longint    error_time;
  } host_req_t;

  host_req_t reqs[$];
  bit late_down = 0;
  int next_np = 0;
  int next_expect = 0;

  function automatic logic [31:0] data_word(int uid, int index);
    return {uid[15:0], 16'(index)} ^ 32'h5A00_00A5;
  endfunction

  function automatic int accounted(host_req_t r);
    return (r.rtype == REQ_IORD || r.rtype == REQ_IOWR) ? 1 : r.len;
  endfunction

  // End of the chunk the merge sends from dword offset sent. A read whose first and last dwords
  // lie in the lower half of a 256-byte block has its grid moved up by 128 bytes.
  function automatic int chunk_end(host_req_t r, int sent);
    int first, last, a, shift, to_boundary, rest;
    first = int'(r.addr[11:2]);
    last = first + accounted(r) - 1;
    a = first + sent;
    shift = (r.rtype == REQ_MRD && first % 64 < 32 && last % 64 < 32) ? 32 : 0;
    to_boundary = 64 - ((a + shift) % 64);
    rest = accounted(r) - sent;
    return sent + (to_boundary < rest ? to_boundary : rest);
  endfunction

  function automatic int chunk_of(host_req_t r, int position);
    int k, at;
    k = 0;
    at = 0;
    while (at < accounted(r)) begin
      at = chunk_end(r, at);
      if (position < at) return k;
      k++;
    end
    return k;
  endfunction

  function automatic void add_request(logic [3:0] rtype, logic [63:0] addr, int len, plan_t plan, int plan_at);
    host_req_t r;
    r.uid = reqs.size();
    r.rtype = rtype;
    r.addr = addr;
    r.len = len;
    r.rid = 16'h2000 + 16'(r.uid % 7);
    r.tag = 8'(r.uid);
    r.tc = 3'(r.uid % 8);
    r.attr = 3'((r.uid / 3) % 8);
    r.plan = plan;
    r.plan_at = plan_at;
    r.sent = 0;
    r.accepted = 0;
    r.abandoned = 0;
    r.finished = 0;
    r.late_down = late_down;
    r.chunk_time = '{-1, -1, -1};
    r.error_time = -1;
    reqs.push_back(r);
  endfunction

  function automatic logic [127:0] make_np(host_req_t r);
    req_desc_t d;
    d = '0;
    d.address = r.addr[63:2];
    d.dword_count = (r.rtype == REQ_MRD) ? 11'(r.len) : 11'd1;
    d.req_type = r.rtype;
    d.requester_id = r.rid;
    d.tag = r.tag;
    d.completer_id = 16'(r.uid);
    d.tc = r.tc;
    d.attr = r.attr;
    return d;
  endfunction

  // Host driver
  int np_gap = 0;
  bit np_hold = 0;

  always @(posedge clk) begin
    if (rst_n && np_valid && np_ready) begin
      reqs[next_np].accepted = 1;
      next_np++;
    end
  end

  always @(negedge clk) begin
    np_valid <= 1'b0;
    if (rst_n && !np_hold && next_np < reqs.size() && ($urandom_range(99) >= np_gap)) begin
      np_valid <= 1'b1;
      np_desc <= make_np(reqs[next_np]);
    end
  end

  // Upstream side: reassemble TLPs from both outputs and check them in request order
  int cpl_stall = 0;
  logic [31:0] cpl_dw[$];
  logic [31:0] err_dw[$];

  always @(negedge clk) begin
    cpl_ready <= $urandom_range(99) >= cpl_stall;
    err_ready <= $urandom_range(99) >= cpl_stall;
  end

  function automatic void skip_abandoned();
    while (next_expect < reqs.size() && reqs[next_expect].abandoned) next_expect++;
  endfunction

  // Latest commit among the needed pieces of every completion sent so far
  longint last_needed = -1;

  function automatic void check_tlp(logic [31:0] dw[$], bit on_error_output, logic [15:0] stamp);
    cpl_desc_t d;
    host_req_t r;
    int n, want_end, want_sent;
    bit is_io;
    longint needed;
    d = cpl_desc_t'({dw[3], dw[2], dw[1], dw[0]});
    skip_abandoned();
    if (next_expect >= reqs.size()) begin
      check(0, $sformatf("completion with no request outstanding (tag %0h)", d.tag));
      return;
    end
    r = reqs[next_expect];
    is_io = r.rtype == REQ_IORD || r.rtype == REQ_IOWR;
    check(d.requester_id == r.rid && d.tag == r.tag && d.tc == r.tc && d.attr == r.attr,
          $sformatf("identity of request %0d", r.uid));
    check(d.completer_id == BRIDGE_ID, "completer ID");
    check(d.lower_address == 12'(r.addr[11:0] + 12'(4 * r.sent)), $sformatf("lower address of request %0d", r.uid));
    check(d.byte_count == (r.rtype == REQ_IOWR ? 13'd4 : 13'(4 * (accounted(r) - r.sent))),
          $sformatf("byte count of request %0d (got %0d, sent %0d)", r.uid, d.byte_count, r.sent));
    if (d.status == CPL_SC) begin
      check(!on_error_output, "data completion on the error output");
      want_end = chunk_end(r, r.sent);
      n = (r.rtype == REQ_IOWR) ? 0 : want_end - r.sent;
      check(d.dword_count == 11'(n), $sformatf("dword count of request %0d (got %0d, want %0d)", r.uid, d.dword_count, n));
      check(dw.size() == 4 + int'(d.dword_count), "payload length");
      for (int i = 0; i < int'(d.dword_count) && 4 + i < dw.size(); i++)
        check(dw[4 + i] == data_word(r.uid, r.sent + i), $sformatf("payload of request %0d dword %0d", r.uid, r.sent + i));
      if (r.plan == PLAN_UR || r.plan == PLAN_BADCOUNT || r.plan == PLAN_ZERO)
        check(want_end <= r.plan_at, $sformatf("data past the error point of request %0d", r.uid));
      reqs[next_expect].sent = want_end;
      check(d.request_done == (want_end == accounted(r)), "request completed bit");
      check(d.error_code == 4'd0, "error code 0 on data");
      check(d.poisoned == (r.plan == PLAN_POISON && r.sent <= r.plan_at && r.plan_at < want_end),
            $sformatf("poisoned bit of request %0d from dword %0d", r.uid, r.sent));
      needed = r.chunk_time[chunk_of(r, r.sent)];
      if (want_end == accounted(r)) begin
        reqs[next_expect].finished = 1;
        next_expect++;
      end
    end else begin
      check(d.dword_count == 0 && dw.size() == 4 && d.request_done && !d.poisoned, "error completion shape");
      needed = r.error_time;
      if (on_error_output) begin
        check(d.status == CPL_CA, "lost-link completion is CA");
        if (r.late_down) check(d.error_code == 4'h4, $sformatf("request %0d answered by a down port", r.uid));
        else if (r.sent != 0) check(d.error_code == 4'h3, $sformatf("request %0d answered by the sweep", r.uid));
        else check(d.error_code == 4'h3 || d.error_code == 4'h4, $sformatf("request %0d lost-link code", r.uid));
      end else begin
        want_sent = 0;
        while (want_sent < accounted(r) && chunk_end(r, want_sent) <= r.plan_at) want_sent = chunk_end(r, want_sent);
        check(r.sent == want_sent, $sformatf("error of request %0d after %0d dwords, expected after %0d", r.uid, r.sent, want_sent));
        if (r.plan == PLAN_UR) check(d.status == CPL_UR && d.error_code == 4'h1, "UR forwarded");
        else check(d.status == CPL_CA && d.error_code == 4'h2 && r.plan != PLAN_OK && r.plan != PLAN_POISON,
                   $sformatf("CA for request %0d", r.uid));
      end
      reqs[next_expect].finished = 1;
      next_expect++;
    end
    if (!on_error_output) begin
      check(needed >= 0, $sformatf("needed piece of request %0d committed", r.uid));
      if (needed > last_needed) last_needed = needed;
      check(stamp == 16'(last_needed + time_offset),
            $sformatf("stamp of request %0d from dword %0d (got %04h, want %04h)", r.uid, r.sent, stamp,
                      16'(last_needed + time_offset)));
    end
  endfunction

  // A completion cut by a flush is dropped by the arbiter, so framing restarts there
  bit cpl_open = 0;
  bit err_open = 0;
  logic [15:0] sop_stamp;

  // Group mark in descriptor bits [127:96]: a marked completion has 11 dwords or more, the next
  // completion has the word count it gives, both fit a frame of 126 words, and while the output
  // is taken the next one starts at most two cycles after the marked one ends
  int group_due = 0;
  int group_wait = -1;
  int group_marks = 0;

  always @(posedge clk) begin
    if (port_flush) begin
      cpl_open = 0;
      err_open = 0;
      group_due = 0;
      group_wait = -1;
    end
    if (group_wait >= 0) begin
      if (!cpl_ready) group_wait = -1;
      else if (cpl_valid && cpl_beat.sop) group_wait = -1;
      else if (++group_wait > 1) begin
        check(0, "completion of a group two cycles behind the first");
        group_wait = -1;
      end
    end
    if (rst_n && cpl_valid && cpl_ready && !port_flush) begin
      check(cpl_beat.sop != cpl_open, "merged completion framing");
      cpl_open = !cpl_beat.eop;
      if (cpl_beat.sop) begin
        cpl_dw.delete();
        sop_stamp = cpl_stamp;
      end
      check(cpl_stamp == sop_stamp, "stamp held through the completion");
      cpl_dw.push_back(cpl_beat.data[31:0]);
      if (cpl_beat.hi_valid) cpl_dw.push_back(cpl_beat.data[63:32]);
      if (cpl_beat.eop) begin
        if (group_due != 0) check(cpl_dw.size() == group_due, $sformatf("grouped completion of %0d words, %0d marked",
                                                                          cpl_dw.size(), group_due));
        group_due = 0;
        if (cpl_dw[3][31]) begin
          group_marks++;
          group_due = int'(cpl_dw[3][6:0]);
          group_wait = 0;
          check(cpl_dw.size() >= 15 && cpl_dw.size() + group_due <= 126 && cpl_dw[3][30:7] == 0,
                $sformatf("group mark of %0d words behind %0d", group_due, cpl_dw.size()));
        end else begin
          check(cpl_dw[3] == 0, "reserved descriptor bits [127:96]");
        end
        cpl_dw[3] = 0;
        check_tlp(cpl_dw, 0, sop_stamp);
      end
    end
    if (rst_n && err_valid && err_ready && !port_flush) begin
      check(err_beat.sop != err_open, "error completion framing");
      err_open = !err_beat.eop;
      if (err_beat.sop) err_dw.delete();
      err_dw.push_back(err_beat.data[31:0]);
      if (err_beat.hi_valid) err_dw.push_back(err_beat.data[63:32]);
      if (err_beat.eop) check_tlp(err_dw, 1, 16'd0);
    end
  end

  // Endpoint model: keeps every remapped request it received and answers in pieces
  typedef struct {
    int uid;
    logic [7:0] ltag;
    int off;
    int committed;
    bit bad_sent;
  } ep_req_t;

  ep_req_t ep[$];
  int ep_req_ready = 100;
  bit ep_hold = 0;

  always @(negedge clk) req_ready <= $urandom_range(99) < ep_req_ready;

  always @(posedge clk) begin
    if (rst_n && req_valid && req_ready && link_up) begin
      req_desc_t d;
      ep_req_t e;
      d = req_desc_t'(req_desc);
      e.uid = int'(d.completer_id);
      e.ltag = d.tag;
      e.off = 0;
      e.committed = 0;
      e.bad_sent = 0;
      check(d.requester_id == BRIDGE_ID, "request leaves under the bridge ID");
      check(d.address == reqs[e.uid].addr[63:2] && d.req_type == reqs[e.uid].rtype, "request forwarded unchanged");
      foreach (ep[i]) check(ep[i].ltag != d.tag, $sformatf("local tag %0d reused while outstanding", d.tag));
      ep.push_back(e);
    end
  end

  typedef struct {
    int         index;
    int         uid;
    int         start;
    int         len;
    logic [2:0] status;
    bit         bad;
    bit         zero;
    bit         split;
    bit         poison;
  } piece_t;

  int frame_max = 4;
  int abort_pct = 0;
  int rx_gap = 0;
  int commit_join_pct = 30;

  function automatic piece_t next_piece(int index);
    piece_t p;
    host_req_t r;
    int a, to_rcb, rest;
    r = reqs[ep[index].uid];
    p.index = index;
    p.uid = ep[index].uid;
    p.start = ep[index].off;
    p.status = CPL_SC;
    p.bad = 0;
    p.zero = 0;
    p.split = 0;
    p.poison = 0;
    rest = accounted(r) - p.start;
    a = int'(r.addr[11:2]) + p.start;
    to_rcb = 32 - (a % 32);
    p.len = to_rcb;
    if (p.len > rest) p.len = rest;
    if (r.plan == PLAN_UR && p.start >= r.plan_at) begin
      p.status = CPL_UR;
      p.len = rest;
      reqs[ep[index].uid].plan_at = p.start;
    end else if (r.plan == PLAN_BADCOUNT && p.start == r.plan_at && !ep[index].bad_sent) begin
      p.bad = 1;
    end else if (r.plan == PLAN_ZERO && p.start == r.plan_at && !ep[index].bad_sent) begin
      p.zero = 1;
    end else if (r.plan == PLAN_SHORT && p.start == r.plan_at && !ep[index].bad_sent) begin
      // ends one dword before the 128-byte boundary, or before the end of the request
      p.split = 1;
      p.len = p.len - 1;
    end else if (r.plan == PLAN_LONG && p.start == r.plan_at && !ep[index].bad_sent) begin
      // runs one dword past the 128-byte boundary
      p.split = 1;
      p.len = p.len + 1;
    end else if (r.plan == PLAN_POISON && p.start == r.plan_at) begin
      p.poison = 1;
    end
    return p;
  endfunction

  function automatic void piece_beats(piece_t p, ref tlp_beat_t beats[$]);
    host_req_t r;
    cpl_desc_t d;
    logic [31:0] dw[$];
    int payload;
    tlp_beat_t b;
    r = reqs[ep[p.index].uid];
    payload = (p.status != CPL_SC || r.rtype == REQ_IOWR || p.zero) ? 0 : p.len;
    d = '0;
    d.lower_address = 12'(r.addr[11:0] + 12'(4 * p.start));
    d.byte_count = (r.rtype == REQ_IOWR) ? 13'd4 : 13'(4 * (accounted(r) - p.start));
    if (p.bad) d.byte_count = d.byte_count + 13'd4;
    d.request_done = p.status != CPL_SC || p.start + p.len == accounted(r);
    d.dword_count = 11'(payload);
    d.status = p.status;
    d.poisoned = p.poison;
    d.requester_id = BRIDGE_ID;
    d.tag = ep[p.index].ltag;
    d.completer_id = 16'h0777;
    dw = '{d[31:0], d[63:32], d[95:64], d[127:96]};
    for (int i = 0; i < payload; i++) dw.push_back(data_word(r.uid, p.start + i));
    for (int i = 0; i < dw.size(); i += 2) begin
      b.data = {(i + 1 < dw.size()) ? dw[i + 1] : 32'd0, dw[i]};
      b.sop = i == 0;
      b.eop = i + 2 >= dw.size();
      b.hi_valid = i + 1 < dw.size();
      beats.push_back(b);
    end
  endfunction

  // Progress a piece leaves at the endpoint once its frame is acknowledged
  function automatic void advance(piece_t p);
    host_req_t r;
    r = reqs[ep[p.index].uid];
    if (p.bad || p.zero || p.split) begin
      ep[p.index].bad_sent = 1;
      return;
    end
    ep[p.index].off = (p.status != CPL_SC) ? accounted(r) : p.start + p.len;
  endfunction

  // Pieces of frames sent but not yet committed, and the commit time each needed piece leaves
  piece_t awaiting[$];

  function automatic void commit_pieces();
    foreach (awaiting[i]) begin
      piece_t p;
      p = awaiting[i];
      if (p.status != CPL_SC || p.bad || p.zero || p.split) begin
        if (reqs[p.uid].error_time < 0) reqs[p.uid].error_time = cycle;
      end else begin
        host_req_t r;
        int k;
        r = reqs[p.uid];
        k = chunk_of(r, p.start);
        if (k < 3) r.chunk_time[k] = cycle;
        reqs[p.uid] = r;
      end
    end
    awaiting.delete();
  endfunction

  task automatic rx_cycle(bit valid, tlp_beat_t beat, bit commit, bit abort);
    if (commit) commit_pieces();
    rx_valid <= valid;
    rx_beat <= beat;
    rx_commit <= commit;
    rx_abort <= abort;
    @(negedge clk);
    rx_valid <= 1'b0;
    rx_commit <= 1'b0;
    rx_abort <= 1'b0;
  endtask

  bit pending_commit = 0;
  int frames_sent = 0;
  piece_t replay_pieces[$];

  // One frame: pieces from several requests, several pieces of one tag allowed, possibly aborted
  task automatic send_frame();
    piece_t pieces[$];
    tlp_beat_t beats[$];
    int saved_off[$];
    int saved_bad[$];
    int n, k, cut;
    bit aborting;
    n = $urandom_range(frame_max, 1);
    foreach (ep[i]) begin
      saved_off.push_back(ep[i].off);
      saved_bad.push_back(ep[i].bad_sent);
    end
    if (replay_pieces.size() != 0) begin
      // the link replays the frame that failed, piece for piece
      pieces = replay_pieces;
      replay_pieces.delete();
      foreach (pieces[i]) advance(pieces[i]);
    end else begin
      for (int i = 0; i < n; i++) begin
        int cand[$];
        foreach (ep[j]) if (ep[j].off < accounted(reqs[ep[j].uid])) cand.push_back(j);
        if (cand.size() == 0) break;
        k = cand[$urandom_range(cand.size() - 1)];
        pieces.push_back(next_piece(k));
        advance(pieces[$]);
      end
    end
    if (pieces.size() == 0) return;
    foreach (pieces[i]) piece_beats(pieces[i], beats);
    aborting = $urandom_range(99) < abort_pct;
    cut = aborting ? $urandom_range(beats.size() - 1) : beats.size();

    for (int i = 0; i < cut; i++) begin
      while ($urandom_range(99) < rx_gap) begin
        rx_cycle(0, beats[i], pending_commit, 0);
        pending_commit = 0;
      end
      rx_cycle(1, beats[i], pending_commit && beats[i].sop, 0);
      if (beats[i].sop) pending_commit = 0;
    end
    if (pending_commit) begin
      rx_cycle(0, beats[0], 1, 0);
      pending_commit = 0;
    end
    if (aborting) begin
      rx_cycle(0, beats[0], 0, 1);
      foreach (ep[i]) begin
        ep[i].off = saved_off[i];
        ep[i].bad_sent = saved_bad[i];
      end
      replay_pieces = pieces;
      repeat ($urandom_range(6)) rx_cycle(0, beats[0], 0, 0);
    end else begin
      foreach (pieces[i]) awaiting.push_back(pieces[i]);
      if ($urandom_range(99) < commit_join_pct) pending_commit = 1;
      else rx_cycle(0, beats[0], 1, 0);
      frames_sent++;
    end
  endtask

  task automatic flush_commit();
    tlp_beat_t b;
    b = '0;
    if (pending_commit) rx_cycle(0, b, 1, 0);
    pending_commit = 0;
  endtask

  // Drop requests the endpoint has fully answered
  function automatic void ep_retire();
    for (int i = ep.size() - 1; i >= 0; i--)
      if (ep[i].off >= accounted(reqs[ep[i].uid])) ep.delete(i);
  endfunction

  bit ep_run = 0;

  initial begin
    tlp_beat_t idle;
    idle = '0;
    rx_valid = 0;
    rx_commit = 0;
    rx_abort = 0;
    rx_beat = idle;
    forever begin
      @(negedge clk);
      if (ep_run && link_up && !ep_hold && ep.size() != 0) begin
        send_frame();
        ep_retire();
      end else begin
        flush_commit();
      end
    end
  end

  // Case tasks
  task automatic reset_dut();
    rst_n = 1'b0;
    link_up = 1'b1;
    up_flush = 1'b0;
    np_limit = 9'd30;
    ep_run = 0;
    ep.delete();
    reqs.delete();
    awaiting.delete();
    last_needed = -1;
    late_down = 0;
    next_np = 0;
    next_expect = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    ep_run = 1;
  endtask

  function automatic logic [63:0] random_addr(int len);
    logic [63:0] a;
    int off;
    off = $urandom_range(1023 - len + 1, 0);
    a = {32'h0000_0001, 4'h0, 16'($urandom), 12'd0};
    return a + 64'(4 * off);
  endfunction

  task automatic wait_done(int limit_cycles);
    int n;
    n = 0;
    while (n < limit_cycles) begin
      skip_abandoned();
      if (next_expect >= reqs.size() && next_np >= reqs.size()) break;
      @(negedge clk);
      n++;
    end
    check(n < limit_cycles, $sformatf("all requests answered (%0d of %0d)", next_expect, reqs.size()));
    repeat (20) @(negedge clk);
  endtask

  task automatic finish_case(bit expect_idle);
    if (expect_idle) begin
      check(tags_in_use == 0, $sformatf("no request left outstanding (%0d)", tags_in_use));
    end
    if (group_marks != 0) $display("%s: %0d group marks", case_name, group_marks);
    $display("%s: %0d passed, %0d failed", case_name, passed, failed);
  endtask

  // Cases
  task automatic case_interleave();
    reset_dut();
    frame_max = 4;
    rx_gap = 20;
    cpl_stall = 20;
    for (int i = 0; i < 120; i++) begin
      int len;
      len = $urandom_range(128, 1);
      add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
    end
    wait_done(200000);
    check(bytecount_errors == 0 && ca_count == 0, "no error completion");
    finish_case(1);
  endtask

  task automatic case_back_to_back();
    reset_dut();
    frame_max = 8;
    rx_gap = 0;
    cpl_stall = 0;
    commit_join_pct = 60;
    // Few requests outstanding, each of several 128-byte pieces, so one tag's pieces follow each other
    np_limit = 9'd3;
    for (int i = 0; i < 80; i++) begin
      int len;
      logic [3:0] t;
      t = (i % 5 == 3) ? REQ_IORD : (i % 5 == 4) ? REQ_IOWR : REQ_MRD;
      len = (i % 2 == 0) ? $urandom_range(128, 33) : $urandom_range(16, 1);
      add_request(t, random_addr(len), len, PLAN_OK, 0);
    end
    wait_done(200000);
    check(bytecount_errors == 0 && unexpected == 0, "no stale count");
    finish_case(1);
  endtask

  task automatic case_frame_abort();
    reset_dut();
    frame_max = 6;
    abort_pct = 40;
    rx_gap = 5;
    for (int i = 0; i < 40; i++) begin
      int len;
      len = $urandom_range(40, 2);
      add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
    end
    wait_done(300000);
    check(bytecount_errors == 0 && ca_count == 0, "replayed pieces matched from committed counts");
    finish_case(1);
  endtask

  task automatic case_byte_count();
    reset_dut();
    frame_max = 3;
    abort_pct = 10;
    for (int i = 0; i < 30; i++) begin
      int len;
      len = $urandom_range(128, 40);
      if (i % 6 == 2) add_request(REQ_MRD, random_addr(len), len, PLAN_BADCOUNT, 32 - int'(0));
      else if (i % 6 == 4) add_request(REQ_MRD, random_addr(len), len, PLAN_UR, 8);
      else if (i % 6 == 5) add_request(REQ_MRD, random_addr(len), len, PLAN_ZERO, 0);
      else add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
    end
    foreach (reqs[i]) if (reqs[i].plan == PLAN_BADCOUNT) begin
      int a;
      a = int'(reqs[i].addr[11:2]);
      reqs[i].plan_at = 32 - (a % 32);
    end
    wait_done(300000);
    check(bytecount_errors == 10, $sformatf("byte-count errors counted (%0d)", bytecount_errors));
    check(quarantined == 10, $sformatf("tags quarantined (%0d)", quarantined));
    check(ur_count == 5, $sformatf("UR forwarded (%0d)", ur_count));
    finish_case(1);
  endtask

  // The byte-count error count saturates at all ones, also when one frame commits several errors.
  // It starts 7 below saturation, and the first piece of every request is bad, so frames of three
  // pieces carry up to three errors. Every commit is followed against a saturating sum.
  bit          watch_count;
  logic [32:0] count_want;

  always @(posedge clk) if (watch_count) begin
    check(bytecount_errors == count_want[31:0],
          $sformatf("byte-count errors %h after a commit, want %h", bytecount_errors, count_want[31:0]));
    if (dut.u_tracker.d_commit) begin
      count_want = count_want + 33'(dut.u_tracker.frame_errors);
      if (count_want[32]) count_want = {1'b0, 32'hFFFF_FFFF};
    end
  end

  task automatic case_count_saturation();
    reset_dut();
    force dut.u_tracker.bytecount_errors = 32'hFFFF_FFF8;
    @(negedge clk);
    release dut.u_tracker.bytecount_errors;
    count_want = {1'b0, 32'hFFFF_FFF8};
    watch_count = 1;
    frame_max = 3;
    abort_pct = 0;
    for (int i = 0; i < 30; i++) begin
      int len;
      len = $urandom_range(128, 40);
      add_request(REQ_MRD, random_addr(len), len, PLAN_BADCOUNT, 0);
    end
    wait_done(300000);
    watch_count = 0;
    check(bytecount_errors == 32'hFFFF_FFFF, $sformatf("byte-count errors saturate (%h)", bytecount_errors));
    finish_case(1);
  endtask

  // Pieces that break the 128-byte split rule end their request with a byte-count error, and a
  // poisoned piece poisons exactly the merged completion that holds its bytes
  task automatic case_split_poison();
    reset_dut();
    frame_max = 3;
    abort_pct = 10;
    for (int i = 0; i < 36; i++) begin
      int len;
      len = $urandom_range(128, 72);
      if (i % 3 == 0) add_request(REQ_MRD, random_addr(len), len, PLAN_SHORT, 0);
      else if (i % 3 == 1) add_request(REQ_MRD, random_addr(len), len, PLAN_LONG, 0);
      else add_request(REQ_MRD, random_addr(len), len, PLAN_POISON, 0);
    end
    // The rule is broken or the poison set on a middle piece, which always spans a whole 128-byte block
    foreach (reqs[i]) begin
      int a, piece;
      a = int'(reqs[i].addr[11:2]);
      piece = $urandom_range(1, 2);
      reqs[i].plan_at = 32 - (a % 32) + 32 * (piece - 1);
    end
    wait_done(300000);
    check(bytecount_errors == 24, $sformatf("split errors counted (%0d)", bytecount_errors));
    check(quarantined == 24, $sformatf("tags quarantined (%0d)", quarantined));
    check(ca_count == 24, $sformatf("CA completions (%0d)", ca_count));
    finish_case(1);
  endtask

  // Completion stamps against their definition: pieces of many requests interleave and commit out of
  // request order, with long gaps and aborted frames, while the upstream side stalls
  task automatic case_stamps();
    reset_dut();
    np_limit = 9'd40;
    frame_max = 6;
    abort_pct = 15;
    rx_gap = 30;
    cpl_stall = 40;
    ep_hold = 1;
    for (int i = 0; i < 40; i++) begin
      int len;
      len = $urandom_range(128, 1);
      add_request(i % 9 == 4 ? REQ_IORD : REQ_MRD, random_addr(len), i % 9 == 4 ? 1 : len, PLAN_OK, 0);
    end
    repeat (300) @(negedge clk);
    ep_hold = 0;
    wait_done(300000);
    for (int i = 0; i < 60; i++) begin
      int len;
      len = $urandom_range(128, 1);
      if (i % 10 == 3) add_request(REQ_MRD, random_addr(len), len, PLAN_UR, 0);
      else if (i % 10 == 7) add_request(REQ_IOWR, random_addr(1), 1, PLAN_OK, 0);
      else add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
    end
    // The UR answers the second piece, so a first chunk may already have gone out
    foreach (reqs[i]) if (reqs[i].plan == PLAN_UR) reqs[i].plan_at = 32 - (int'(reqs[i].addr[11:2]) % 32);
    wait_done(300000);
    finish_case(1);
  endtask

  task automatic case_tag_pool();
    reset_dut();
    np_limit = 9'd256;
    ep_hold = 1;
    for (int i = 0; i < 300; i++) add_request(REQ_MRD, random_addr(1), 1, PLAN_OK, 0);
    repeat (600) @(negedge clk);
    check(tags_in_use == 256, $sformatf("all 256 tags in use (%0d)", tags_in_use));
    check(next_np <= 258, "requests wait for a free tag");
    ep_hold = 0;
    wait_done(200000);
    check(tag_hwm == 256, "high-water mark");
    finish_case(1);
    np_limit = 9'd1;
  endtask

  task automatic case_buffer_full();
    reset_dut();
    np_limit = 9'd256;
    ep_hold = 1;
    for (int i = 0; i < 130; i++) add_request(REQ_MRD, {32'd1, 20'h12345, 12'h004}, 128, PLAN_OK, 0);
    repeat (600) @(negedge clk);
    check(tags_in_use == 94, $sformatf("buffer holds 94 unaligned 512-byte reads (%0d)", tags_in_use));
    ep_hold = 0;
    wait_done(400000);
    finish_case(1);
  endtask

  task automatic case_tag_return();
    int violations;
    reset_dut();
    np_limit = 9'd1;
    violations = 0;
    for (int i = 0; i < 20; i++) add_request(REQ_MRD, random_addr(8), 8, PLAN_OK, 0);
    fork
      begin
        while (next_expect < reqs.size()) begin
          @(posedge clk);
          if (req_valid && req_ready) begin
            req_desc_t d;
            d = req_desc_t'(req_desc);
            if (int'(d.completer_id) > next_expect) violations++;
          end
        end
      end
      wait_done(100000);
    join
    check(violations == 0, "a tag leaves again only after the last completion went upstream");
    finish_case(1);
  endtask

  task automatic case_link_down();
    reset_dut();
    np_limit = 9'd60;
    rx_gap = 10;
    cpl_stall = 10;
    for (int i = 0; i < 80; i++) begin
      int len;
      len = $urandom_range(128, 1);
      add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
    end
    repeat (3000) @(negedge clk);
    link_up = 1'b0;
    ep.delete();
    repeat (40) @(negedge clk);
    check(sweep_active || next_expect >= reqs.size() || next_np > 0, "sweep runs");
    wait_done(100000);
    check(tags_in_use == 0, "tags returned by the sweep");
    for (int i = 0; i < 10; i++) add_request(REQ_MRD, random_addr(16), 16, PLAN_OK, 0);
    wait_done(20000);
    link_up = 1'b1;
    repeat (20) @(negedge clk);
    for (int i = 0; i < 20; i++) begin
      int len;
      len = $urandom_range(64, 1);
      add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
    end
    wait_done(100000);
    check(unexpected == 0, "no stale piece after the flush");
    finish_case(1);
  endtask

  task automatic case_up_flush();
    int abandoned;
    reset_dut();
    np_limit = 9'd60;
    rx_gap = 10;
    for (int i = 0; i < 60; i++) begin
      int len;
      len = $urandom_range(128, 1);
      add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
    end
    repeat (2500) @(negedge clk);
    np_hold = 1;
    @(negedge clk);
    up_flush = 1'b1;
    @(negedge clk);
    up_flush = 1'b0;
    abandoned = 0;
    foreach (reqs[i]) if (reqs[i].accepted && !reqs[i].finished) begin
      reqs[i].abandoned = 1;
      abandoned++;
    end
    // requests never accepted were emptied from the queue with the flush
    for (int i = next_np; i < reqs.size(); i++) reqs[i].abandoned = 1;
    next_np = reqs.size();
    np_hold = 0;
    check(abandoned > 0, "requests outstanding at the flush");
    wait_done(200000);
    repeat (2000) @(negedge clk);
    for (int i = 0; i < 40; i++) begin
      int len;
      len = $urandom_range(64, 1);
      add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
    end
    wait_done(200000);
    check(tags_in_use == 0, "nothing outstanding");
    check(dut.u_tracker.held == '0, "abandoned tags returned after their last piece");
    finish_case(1);
  endtask

  // Upstream flushes at every offset against allocations and commits in every cycle. The port sees
  // the flush a cycle after the host side, so a completion may still finish in that cycle and an
  // allocation may still be made.
  task automatic case_flush_edge();
    reset_dut();
    np_limit = 9'd60;
    frame_max = 4;
    rx_gap = 0;
    cpl_stall = 10;
    commit_join_pct = 60;
    for (int round = 0; round < 24; round++) begin
      for (int i = 0; i < 16; i++) begin
        int len;
        len = $urandom_range(24, 1);
        add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
      end
      repeat (30 + round) @(negedge clk);
      np_hold = 1;
      @(negedge clk);
      up_flush = 1'b1;
      @(negedge clk);
      up_flush = 1'b0;
      foreach (reqs[i]) if (reqs[i].accepted && !reqs[i].finished) reqs[i].abandoned = 1;
      for (int i = next_np; i < reqs.size(); i++) reqs[i].abandoned = 1;
      next_np = reqs.size();
      np_hold = 0;
      repeat (3) @(negedge clk);
    end
    wait_done(200000);
    repeat (3000) @(negedge clk);
    for (int i = 0; i < 30; i++) begin
      int len;
      len = $urandom_range(64, 1);
      add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
    end
    wait_done(200000);
    check(tags_in_use == 0, "nothing outstanding");
    check(dut.u_tracker.held == '0, "abandoned tags returned after their last piece");
    finish_case(1);
  endtask

  // Link losses at every offset; the port sees each loss a cycle after the link, so a request may
  // still leave for a link that is gone and is then answered by the sweep
  task automatic case_link_edge();
    reset_dut();
    np_limit = 9'd60;
    frame_max = 4;
    rx_gap = 0;
    cpl_stall = 10;
    for (int round = 0; round < 16; round++) begin
      for (int i = 0; i < 16; i++) begin
        int len;
        len = $urandom_range(24, 1);
        add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
      end
      repeat (20 + round) @(negedge clk);
      link_up = 1'b0;
      ep.delete();
      wait_done(50000);
      check(tags_in_use == 0, $sformatf("tags returned by the sweep in round %0d", round));
      link_up = 1'b1;
      repeat (5) @(negedge clk);
    end
    for (int i = 0; i < 20; i++) begin
      int len;
      len = $urandom_range(64, 1);
      add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
    end
    wait_done(100000);
    check(unexpected == 0, "no stale piece after the flushes");
    finish_case(1);
  endtask

  // Pieces of swept reads keep arriving while a disabled port's link stays up. Each round
  // takes the link down with eight 512-byte reads answered up to their first 128 bytes, and
  // sends a frame with the next two pieces of one of them a given number of cycles later, the
  // offsets sweeping the cycle in which the port flush rises. Its last piece follows in a frame
  // of its own. Every late piece must be discarded, and afterwards all 256 tags must be
  // allocatable and their reads answered without a byte-count error.
  longint flush_at = -1;
  longint late_tag_at = -1;
  bit late_watch = 0;

  always @(posedge clk) begin
    if (rst_n && dut.port_flush && flush_at < 0) flush_at = cycle;
    if (rst_n && late_watch && rx_valid && !rx_beat.sop && late_tag_at < 0) late_tag_at = cycle;
  end

  // Beats spaced as a two-lane link delivers them, so the pipe can look idle between them
  task automatic send_spaced(piece_t pieces[$], int gap);
    tlp_beat_t beats[$];
    foreach (pieces[i]) piece_beats(pieces[i], beats);
    foreach (beats[i]) begin
      rx_cycle(1, beats[i], 0, 0);
      repeat (gap) rx_cycle(0, beats[i], 0, 0);
    end
    foreach (pieces[i]) awaiting.push_back(pieces[i]);
    rx_cycle(0, beats[0], 1, 0);
  endtask

  task automatic late_piece_round(int offset, output longint flush_after, output longint piece_after);
    piece_t f[$];
    longint down_at;
    reset_dut();
    np_limit = 9'd60;
    cpl_stall = 0;
    ep_hold = 1;
    for (int i = 0; i < 8; i++) add_request(REQ_MRD, 64'h1_0000_8000 + 64'(i * 'h1000), 128, PLAN_OK, 0);
    wait (ep.size() == 8);
    repeat (4) @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      f.delete();
      f.push_back(next_piece(i));
      advance(f[0]);
      send_directed(f);
    end
    repeat (30) @(negedge clk);

    flush_at = -1;
    late_tag_at = -1;
    link_up = 1'b0;
    down_at = cycle;
    if (offset >= 0) begin
      while (cycle < down_at + offset) @(negedge clk);
      late_watch = 1;
      f.delete();
      for (int k = 0; k < 2; k++) begin
        f.push_back(next_piece(5));
        advance(f[k]);
      end
      send_spaced(f, 3);
      late_watch = 0;
      repeat (40) @(negedge clk);
      f.delete();
      f.push_back(next_piece(5));
      advance(f[0]);
      send_directed(f);
    end
    wait_done(20000);
    flush_after = flush_at < 0 ? -1 : flush_at - down_at;
    piece_after = late_tag_at < 0 ? -1 : late_tag_at - down_at;
    check(flush_at >= 0, $sformatf("port flush after the sweep (offset %0d)", offset));
    check(bytecount_errors == 0, $sformatf("late pieces of a swept read raise no byte-count error (offset %0d, %0d)",
                                           offset, bytecount_errors));
    check(quarantined == 0, $sformatf("late pieces quarantine no tag (offset %0d, %0d)", offset, quarantined));

    // Every tag again, each read answered by the endpoint model once all are taken
    ep.delete();
    link_up = 1'b1;
    np_limit = 9'd256;
    repeat (10) @(negedge clk);
    for (int i = 0; i < 256; i++) add_request(REQ_MRD, random_addr(1), 1, PLAN_OK, 0);
    repeat (800) @(negedge clk);
    check(tags_in_use == 256, $sformatf("all 256 tags allocatable after the flush (offset %0d, %0d)", offset,
                                        tags_in_use));
    ep_hold = 0;
    wait_done(100000);
    check(bytecount_errors == 0, $sformatf("no byte-count error on the reads after the flush (offset %0d, %0d)",
                                           offset, bytecount_errors));
    check(quarantined == 0 && tags_in_use == 0 && dut.u_tracker.held == '0,
          $sformatf("every tag free at the end (offset %0d)", offset));
  endtask

  task automatic case_late_piece();
    longint reference, flush_after, piece_after;
    int hits = 0;
    late_piece_round(-1, reference, piece_after);
    $display("late_piece: port flush %0d cycles after the link fell, no late piece", reference);
    for (int offset = reference - 10; offset <= reference + 2; offset++) begin
      if (offset < 0) continue;
      late_piece_round(offset, flush_after, piece_after);
      $display("late_piece: piece sent at +%0d, its tag beat at +%0d, port flush at +%0d", offset, piece_after,
               flush_after);
      if (piece_after == reference - 1) hits++;
    end
    check(hits != 0, "a late piece reached the tracker in the cycle the port flush was raised without one");
    finish_case(0);
  endtask

  // Frames sent by hand, every piece given, beats back to back, committed
  task automatic send_directed(piece_t pieces[$]);
    tlp_beat_t beats[$];
    foreach (pieces[i]) piece_beats(pieces[i], beats);
    foreach (beats[i]) rx_cycle(1, beats[i], 0, 0);
    foreach (pieces[i]) awaiting.push_back(pieces[i]);
    rx_cycle(0, beats[0], 1, 0);
  endtask

  function automatic piece_t directed_piece(int uid, int start, int len, bit zero);
    piece_t p;
    p.index = -1;
    foreach (ep[i]) if (ep[i].uid == uid) p.index = i;
    p.uid = uid;
    p.start = start;
    p.len = len;
    p.status = CPL_SC;
    p.bad = 0;
    p.zero = zero;
    p.split = 0;
    p.poison = 0;
    return p;
  endfunction

  // Merge timing on an idle port: the first beat is offered at most nine cycles after the commit,
  // and the completions that one commit releases leave back to back
  localparam int COMMIT_TO_OFFER = 9;

  longint commit_at = -1;
  longint offer_at[$];
  longint end_at[$];

  always @(posedge clk) begin
    if (rst_n && rx_commit) commit_at = cycle;
    if (rst_n && cpl_valid && cpl_beat.sop && (offer_at.size() == end_at.size())) offer_at.push_back(cycle);
    if (rst_n && cpl_valid && cpl_ready && cpl_beat.eop) end_at.push_back(cycle);
  end

  task automatic case_latency();
    piece_t f[$];
    longint committed;
    reset_dut();
    cpl_stall = 0;
    ep_hold = 1;

    // 96 dwords from dword 48 of a 256-byte block: pieces of 16, 32, 32 and 16 dwords and
    // completions of 16, 64 and 16 dwords, all in one frame
    for (int round = 0; round < 4; round++) begin
      int uid;
      uid = reqs.size();
      offer_at.delete();
      end_at.delete();
      add_request(REQ_MRD, 64'h1_0000_2000 + 64'(round * 'h1000) + 64'(48 * 4), 96, PLAN_OK, 0);
      wait (ep.size() == 1);
      repeat (10 + 7 * round) @(negedge clk);
      f.delete();
      f.push_back(directed_piece(uid, 0, 16, 0));
      f.push_back(directed_piece(uid, 16, 32, 0));
      f.push_back(directed_piece(uid, 48, 32, 0));
      f.push_back(directed_piece(uid, 80, 16, 0));
      send_directed(f);
      committed = commit_at;
      ep[0].off = 96;
      ep_retire();
      wait_done(2000);
      check(offer_at.size() == 3 && end_at.size() == 3, $sformatf("three completions (%0d)", offer_at.size()));
      if (offer_at.size() == 3 && end_at.size() == 3) begin
        check(offer_at[0] - committed <= COMMIT_TO_OFFER,
              $sformatf("first beat offered %0d cycles after the commit, at most %0d", offer_at[0] - committed,
                        COMMIT_TO_OFFER));
        check(offer_at[1] == end_at[0] + 1 && offer_at[2] == end_at[1] + 1,
              $sformatf("completions of one commit back to back (ends %p, offers %p)", end_at, offer_at));
        check(end_at[2] - offer_at[0] == 10 + 34 + 10 - 1, "54 beats in 54 cycles");
      end
    end
    finish_case(1);
  endtask

  // Counterexamples of the tracker model, replayed on the RTL
  task automatic case_model_cex();
    piece_t f[$];
    reset_dut();

    // Allocation every cycle while pieces stream through stage C on every bank
    np_limit = 9'd64;
    frame_max = 8;
    for (int i = 0; i < 400; i++) begin
      int len;
      len = $urandom_range(4, 1);
      add_request(REQ_MRD, random_addr(len), len, PLAN_OK, 0);
    end
    wait_done(200000);

    // A zero-length malformed piece and, one descriptor later, a piece of the same tag
    ep_hold = 1;
    cpl_stall = 100;
    add_request(REQ_MRD, 64'h1_0000_4000, 16, PLAN_ZERO, 0);
    add_request(REQ_MRD, 64'h1_0000_5000, 16, PLAN_OK, 0);
    add_request(REQ_MRD, 64'h1_0000_6000, 16, PLAN_OK, 0);
    wait (ep.size() == 3);
    repeat (4) @(negedge clk);
    f.delete();
    f.push_back(directed_piece(400, 0, 0, 1));
    f.push_back(directed_piece(400, 0, 16, 0));
    send_directed(f);

    // Then the two good requests, and a stray piece with payload for the quarantined tag, whose
    // payload must not land behind the last written piece
    f.delete();
    f.push_back(directed_piece(402, 0, 16, 0));
    f.push_back(directed_piece(401, 0, 16, 0));
    send_directed(f);
    f.delete();
    f.push_back(directed_piece(400, 0, 16, 0));
    send_directed(f);
    repeat (20) @(negedge clk);
    check(quarantined == 1, $sformatf("tag quarantined (%0d)", quarantined));
    check(unexpected == 2, $sformatf("later pieces of the quarantined tag discarded (%0d)", unexpected));
    cpl_stall = 0;
    ep.delete();
    wait_done(20000);
    finish_case(1);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "interleave";
    np_valid = 0;
    cpl_ready = 0;
    err_ready = 0;
    req_ready = 0;
    link_up = 1;
    up_flush = 0;
    np_limit = 30;
    case (case_name)
      "interleave":    case_interleave();
      "back_to_back":  case_back_to_back();
      "frame_abort":   case_frame_abort();
      "byte_count":    case_byte_count();
      "count_saturation": case_count_saturation();
      "tag_pool":      case_tag_pool();
      "buffer_full":   case_buffer_full();
      "tag_return":    case_tag_return();
      "link_down":     case_link_down();
      "up_flush":      case_up_flush();
      "model_cex":     case_model_cex();
      "split_poison":  case_split_poison();
      "stamps":        case_stamps();
      "flush_edge":    case_flush_edge();
      "link_edge":     case_link_edge();
      "latency":       case_latency();
      "late_piece":    case_late_piece();
      default: begin
        failed++;
        $display("%s: unknown case", case_name);
      end
    endcase
    $finish;
  end

endmodule
