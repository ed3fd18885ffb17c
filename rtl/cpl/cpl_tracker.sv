// Tag remap and completion tracker of one downstream port.
// A non-posted request takes a free local tag, its reorder-buffer words and an outstanding slot in one
// cycle. Returning pieces are matched by tag in three stages (read, correct, check). Every tag keeps
// two count slots in the banked tag SRAM, one committed and one speculative, so a frame's commit only
// flips per-tag bits, an abort only clears them, and a descriptor always sees the count its
// predecessors left once the event leaving stage C is folded into its snapshot.
module cpl_tracker
  import bridge_pkg::*;
  import cpl_pkg::*;
#(
  parameter int STAMP_W = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [STAMP_W-1:0] now,

  input  logic [127:0]      np_desc,
  input  logic [3:0]        np_slot,
  input  logic              np_mark,
  input  logic              np_valid,
  output logic              np_ready,

  output logic [127:0]      req_desc,
  output logic              req_valid,
  input  logic              req_ready,

  input  tlp_beat_t         rx_beat,
  input  logic              rx_valid,
  input  logic              rx_commit,
  input  logic              rx_abort,

  input  logic [15:0]       bridge_id,
  input  logic [8:0]        np_limit,
  input  logic              link_up,
  input  logic              run,
  input  logic              up_flush,
  input  logic              port_flush,
  input  logic              clear_counters,

  output logic              push_valid,
  output entry_t            push_entry,

  input  logic              head_valid,
  input  logic [7:0]        head_tag,
  input  logic [7:0]        head_seq,
  output logic              view_valid,
  output logic [7:0]        view_seq,
  output count_t            view_slot0,
  output count_t            view_slot1,
  output logic              view_current,

  input  logic              release_valid,
  input  logic [7:0]        release_tag,
  input  logic [6:0]        release_words,

  output logic              stage_valid,
  output logic [127:0]      stage_desc,
  output logic [3:0]        stage_slot,
  output logic              stage_mark,
  input  logic              stage_take,

  output logic              rob_lo_en,
  output logic [WORD_W-1:0] rob_lo_addr,
  output logic [31:0]       rob_lo_data,
  output logic              rob_hi_en,
  output logic [WORD_W-1:0] rob_hi_addr,
  output logic [31:0]       rob_hi_data,

  output logic [15:0]       frame_seq,
  input  logic [7:0]        seq_tag,
  input  logic [1:0]        seq_chunk,
  output chunk_seq_t        seq_entry,
  input  logic [9:0]        ring_addr,
  output logic [STAMP_W-1:0] ring_stamp,

  output logic              pipe_idle,
  output logic [8:0]        tags_in_use,
  output logic [8:0]        tag_hwm,
  output logic [8:0]        quarantined,
  output logic [31:0]       bytecount_errors,
  output logic [31:0]       unexpected
);

  localparam logic [1:0] K_NONE = 2'd0, K_PIECE = 2'd1, K_COMMIT = 2'd2, K_ABORT = 2'd3;

  // Per-tag state: held until the merge releases it, count slot in use, speculative write
  // in the current frame, committed and speculative done
  logic [255:0] held, cur, spec, donec, dones;

  // Staging of the NP queue head
  typedef struct packed {
    logic [127:0] desc;
    logic         iowr;
    logic [7:0]   len;
    logic         shifted;
    logic [6:0]   words;
  } staged_t;

  staged_t stage_q [2];
  staged_t stage_head;
  logic [1:0] stage_count;
  logic stage_rd, stage_wr;
  staged_t np_staged;
  req_desc_t np_fields;
  logic stage_pop;

  // Edge register of the NP queue head: decode's descriptor reaches no logic before a flip-flop here
  logic [127:0] in_desc;
  logic [3:0] in_slot;
  logic in_mark;
  logic in_valid;

  always_comb begin
    logic io;
    np_fields = req_desc_t'(in_desc);
    io = np_fields.req_type == REQ_IORD || np_fields.req_type == REQ_IOWR;
    np_staged.desc = in_desc;
    np_staged.iowr = np_fields.req_type == REQ_IOWR;
    np_staged.len = io ? 8'd1 : np_fields.dword_count[7:0];
    np_staged.shifted = !io && shifted_read(np_fields.address[5:0], np_staged.len[5:0]);
    np_staged.words = np_staged.iowr ? 7'd0
                    : 7'(({1'b0, np_staged.len} + {8'd0, np_fields.address[0]} + 9'd1) >> 1);
  end

  // A ring of two, so a pop moves a pointer and never the entries. The edge register counts
  // against the ring, so its entry always finds room in the next cycle.
  logic [1:0] stage_count_next;
  logic in_valid_next;

  assign stage_count_next = stage_count + 2'(in_valid) - 2'(stage_pop);
  assign in_valid_next = np_valid && np_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_rd <= 1'b0;
      stage_wr <= 1'b0;
      np_ready <= 1'b0;
      in_valid <= 1'b0;
    end else if (up_flush) begin
      stage_count <= '0;
      stage_rd <= 1'b0;
      stage_wr <= 1'b0;
      np_ready <= 1'b1;
      in_valid <= 1'b0;
    end else begin
      if (in_valid) stage_wr <= !stage_wr;
      if (stage_pop) stage_rd <= !stage_rd;
      stage_count <= stage_count_next;
      in_valid <= in_valid_next;
      np_ready <= 3'(stage_count_next) + 3'(in_valid_next) <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    in_desc <= np_desc;
    in_slot <= np_slot;
    in_mark <= np_mark;
  end

  // The requester slot and the mark of a read for a down port ride beside the stage
  logic [6:0] stage_words [2];
  logic [3:0] stage_slots [2];
  logic [1:0] stage_marks;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_q[stage_wr] <= np_staged;
      stage_words[stage_wr] <= np_staged.words;
      stage_slots[stage_wr] <= in_slot;
      stage_marks[stage_wr] <= in_mark;
    end
  end

  assign stage_head = stage_q[stage_rd];
  assign stage_valid = stage_count != 2'd0;
  assign stage_desc = stage_head.desc;
  assign stage_slot = stage_slots[stage_rd];
  assign stage_mark = stage_marks[stage_rd];

  // Input register and descriptor parser
  tlp_beat_t r_beat;
  logic r_valid, r_commit, r_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_commit <= 1'b0;
      r_abort <= 1'b0;
    end else begin
      r_valid <= rx_valid;
      r_commit <= rx_commit;
      r_abort <= rx_abort;
    end
  end

  always_ff @(posedge clk) r_beat <= rx_beat;

  localparam logic [1:0] P_IDLE = 2'd0, P_DESC1 = 2'd1, P_PAYLOAD = 2'd2;
  logic [1:0] parse_state, parse_now;
  logic [9:0] h_la;
  logic [12:0] h_bc;
  logic [2:0]  h_status;
  logic [10:0] h_dwc;
  logic h_split_short, h_split_eq_count, h_split_eq_block;
  logic h_ep;
  cpl_desc_t r_desc;

  // A beat in the cycle of a commit or abort belongs to the next frame
  assign parse_now = (r_commit || r_abort) ? P_IDLE : parse_state;
  assign r_desc = cpl_desc_t'({64'd0, r_beat.data});

  logic a_piece;
  logic [1:0] a_kind;
  logic [7:0] a_tag;
  logic a_payload;

  always_comb begin
    a_piece = r_valid && !r_beat.sop && parse_now == P_DESC1;
    a_payload = r_valid && !r_beat.sop && parse_now == P_PAYLOAD;
    a_tag = r_beat.data[7:0];
    if (r_commit) a_kind = K_COMMIT;
    else if (r_abort) a_kind = K_ABORT;
    else if (a_piece) a_kind = K_PIECE;
    else a_kind = K_NONE;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= P_IDLE;
    end else if (r_valid) begin
      if (r_beat.sop) parse_state <= r_beat.eop ? P_IDLE : P_DESC1;
      else if (parse_now == P_IDLE) parse_state <= P_IDLE;
      else parse_state <= r_beat.eop ? P_IDLE : P_PAYLOAD;
    end else begin
      parse_state <= parse_now;
    end
  end

  // Split rule as sums on the carry chain: a byte count below 32 - la[6:2] dwords adds to la[6:2]
  // without a carry out of five bits, and a dword count equal to it adds to a multiple of 32
  logic [5:0] split_bc_sum;
  logic [4:0] split_dwc_sum;

  assign split_bc_sum = {1'b0, r_desc.byte_count[6:2]} + {1'b0, r_desc.lower_address[6:2]};
  assign split_dwc_sum = r_desc.dword_count[4:0] + r_desc.lower_address[6:2];

  always_ff @(posedge clk) begin
    if (r_valid && r_beat.sop) begin
      h_la <= r_desc.lower_address[11:2];
      h_bc <= r_desc.byte_count;
      h_status <= r_desc.status;
      h_dwc <= r_desc.dword_count;
      h_ep <= r_desc.poisoned;
      h_split_short <= r_desc.byte_count[12:7] == 6'd0 && !split_bc_sum[5];
      h_split_eq_count <= r_desc.dword_count == r_desc.byte_count[12:2];
      h_split_eq_block <= r_desc.dword_count[10:6] == 5'd0 && split_dwc_sum == 5'd0
                          && r_desc.dword_count[5] == (r_desc.lower_address[6:2] == 5'd0);
    end
  end

  // Event leaving stage C this cycle, folded into younger snapshots
  logic [1:0] c_kind;
  logic [7:0] c_tag;
  logic c_write;
  logic c_slot;
  count_t c_new;
  logic d_write;
  logic [7:0] d_tag;
  logic d_slot;
  count_t d_new;

  // Static table, written at allocation, read at the descriptor
  logic alloc_fire;
  logic [7:0] alloc_tag;

  // Allocation writes its per-tag bits and clears its count slots one cycle later, from registers
  logic alloc_q;
  logic [7:0] alloc_q_tag;
  static_t s_rd;
  static_t s_early;
  static_t alloc_static;

  sdp_ram #(.WIDTH($bits(static_t)), .DEPTH(256)) u_static (
    .clk,
    .wr_en   (alloc_fire),
    .wr_addr (alloc_tag),
    .wr_data (alloc_static),
    .rd_en   (1'b1),
    .rd_addr (rx_beat.data[7:0]),
    .rd_data (s_early)
  );

  // The read starts from the input beat, a cycle before the tag reaches stage A, so the EBR output
  // is registered before any logic sees it
  always_ff @(posedge clk) s_rd <= s_early;

  // Any beat that could be a descriptor's second beat claims its bank's read port; the merge reads
  // a bank only when no beat claims it, without waiting for the parser. Claims, read addresses and
  // the tag's low nibble are registered from the input beat beside r_beat, and the head tag taken
  // a cycle early is the one the merge still waits on, since a head waits two cycles after loading.
  logic [BANKS-1:0] claim;
  logic [5:0] bank_rd_addr [BANKS];
  logic [1:0] head_bank;
  logic [15:0] a_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) claim[b] <= rx_valid && !rx_beat.sop && rx_beat.data[1:0] == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      bank_rd_addr[b] <= (rx_valid && !rx_beat.sop && rx_beat.data[1:0] == 2'(b)) ? rx_beat.data[7:2]
                                                                                   : head_tag[7:2];
    head_bank <= head_tag[1:0];
    a_low <= 16'(1) << rx_beat.data[3:0];
  end

  // Banked count table: two slots per tag, each slot in its own LUT RAM so stage D writes its new
  // count without the other slot, one write address per bank shared by allocation and stage D. The
  // reads are asynchronous and the bank is chosen ahead of the registers, so stage B starts from
  // one registered word for the descriptor and one for the merge head.
  localparam int CW = $bits(count_t);

  logic [2*CW-1:0] bank_out [BANKS];
  logic [BANKS-1:0] bank_we0, bank_we1;
  logic [5:0] bank_wr_addr [BANKS];
  count_t bank_wr_data [BANKS];
  logic [2*CW-1:0] desc_word, view_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    count_t slot0 [BANK_DEPTH];
    count_t slot1 [BANK_DEPTH];

    always_comb begin
      logic c_here, a_here;
      c_here = d_write && d_tag[1:0] == 2'(b);
      a_here = alloc_q && alloc_q_tag[1:0] == 2'(b);
      bank_we0[b] = (c_here && !d_slot) || a_here;
      bank_we1[b] = (c_here && d_slot) || a_here;
      bank_wr_addr[b] = c_here ? d_tag[7:2] : alloc_q_tag[7:2];
      bank_wr_data[b] = c_here ? d_new : '0;
    end

    always_ff @(posedge clk) begin
      if (bank_we0[b]) slot0[bank_wr_addr[b]] <= bank_wr_data[b];
      if (bank_we1[b]) slot1[bank_wr_addr[b]] <= bank_wr_data[b];
    end

    assign bank_out[b] = {slot1[bank_rd_addr[b]], slot0[bank_rd_addr[b]]};
  end

  always_ff @(posedge clk) begin
    desc_word <= bank_out[a_tag[1:0]];
  end

  // Per-tag bits at the descriptor, first half of the 256 to 1 selection
  logic [3:0] a_group [16];
  logic [3:0] b_group [16];
  logic [15:0] b_high;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      a_group[g] = {|(a_low & held[16 * g +: 16]), |(a_low & cur[16 * g +: 16]), |(a_low & spec[16 * g +: 16]),
                    |(a_low & ~held[16 * g +: 16] & donec[16 * g +: 16])};
    end
  end

  // Stage B
  logic [1:0] b_kind;
  logic [7:0] b_tag;
  logic [9:0] b_la;
  logic [12:0] b_bc;
  logic [2:0] b_status;
  logic [10:0] b_dwc;
  logic b_split_ok;
  logic b_ep;
  logic b_killed;
  logic b_flushed;
  logic [1:0] b_fix_kind;
  logic b_same0, b_same1;
  logic b_pending0, b_pending1;
  count_t b_fix_pending_new;
  count_t b_fix_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_kind <= K_NONE;
    end else begin
      b_kind <= a_kind;
    end
  end

  always_ff @(posedge clk) begin
    b_tag <= a_tag;
    b_la <= h_la;
    b_bc <= h_bc;
    b_status <= h_status;
    b_dwc <= h_dwc;
    b_split_ok <= h_split_short ? h_split_eq_count : h_split_eq_block;
    b_ep <= h_ep;
    b_killed <= up_flush;
    b_flushed <= port_flush;
    b_group <= a_group;
    b_high <= 16'(1) << a_tag[7:4];
    b_fix_kind <= c_kind;
    b_pending0 <= d_write && d_tag == a_tag && !d_slot;
    b_pending1 <= d_write && d_tag == a_tag && d_slot;
    b_fix_pending_new <= d_new;
    b_same0 <= c_write && c_tag == a_tag && !c_slot;
    b_same1 <= c_write && c_tag == a_tag && c_slot;
    b_fix_new <= c_new;
  end

  // Stage B: snapshot, its corrections and the checks that do not need the count
  typedef struct packed {
    count_t slot1;
    count_t slot0;
    logic   cur;
    logic   spec;
    logic   held;
    logic   free;
  } snap_t;

  snap_t b_snap;
  logic [7:0] b_t_bc;
  logic b_bc_valid;
  logic [9:0] b_t_la;
  logic [7:0] b_acc;
  logic [8:0] b_lim;
  logic b_shape_ok;
  logic [1:0] b_st;

  logic [3:0] b_bits;

  always_comb begin
    snap_t s;
    logic sc, ur, ca;

    b_bits = '0;
    for (int g = 0; g < 16; g++) b_bits |= b_high[g] ? b_group[g] : 4'd0;
    s.held = b_bits[3];
    s.cur = b_bits[2];
    s.spec = b_bits[1];
    s.free = b_bits[0];

    // Pieces in stage D and leaving stage C while this descriptor was read write the slot that
    // they chose themselves. It is the one this tag's current bit leaves speculative, so the slot
    // words do not wait for the 256 to 1 selection of that bit.
    s.slot0 = b_same0 ? b_fix_new : b_pending0 ? b_fix_pending_new : desc_word[CW-1:0];
    s.slot1 = b_same1 ? b_fix_new : b_pending1 ? b_fix_pending_new : desc_word[2*CW-1:CW];
    if (b_pending0 || b_pending1 || b_same0 || b_same1) s.spec = 1'b1;

    // Frame end that left stage C while this descriptor was read
    if (b_fix_kind == K_COMMIT && s.spec) begin
      s.cur = !s.cur;
      s.spec = 1'b0;
    end else if (b_fix_kind == K_ABORT) begin
      s.spec = 1'b0;
    end

    // Event leaving stage C now; a piece of the same tag cannot be one cycle ahead
    if (c_kind == K_COMMIT && s.spec) begin
      s.cur = !s.cur;
      s.spec = 1'b0;
    end else if (c_kind == K_ABORT) begin
      s.spec = 1'b0;
    end

    if (b_killed || up_flush) s.held = 1'b0;

    // A port flush frees every tag, so a piece that read its tag before the flush sees it free
    // and leaves it alone, as one that reads it after the flush would
    if (b_flushed || port_flush) begin
      s.held = 1'b0;
      s.spec = 1'b0;
      s.free = 1'b1;
    end
    b_snap = s;

    sc = b_status == CPL_SC;
    ur = b_status == CPL_UR;
    ca = b_status == CPL_CA;
    b_st = ur ? ST_UR : ST_CA;
    b_t_bc = 8'(s_rd.len - b_bc[9:2]);
    b_bc_valid = b_bc[1:0] == 2'b00 && b_bc[12:11] == 2'b00 && b_bc[10:2] != 9'd0
                 && b_bc[10:2] <= {1'b0, s_rd.len};
    b_t_la = b_la - s_rd.addr;
    b_acc = s_rd.iowr ? 8'd1 : b_dwc[7:0];
    b_lim = {1'b0, s_rd.len} - {1'b0, b_acc};
    if (sc) b_shape_ok = s_rd.iowr ? b_dwc == 11'd0 : (b_dwc != 11'd0 && b_dwc <= 11'd64 && !b_lim[8] && b_split_ok);
    else b_shape_ok = (ur || ca) && b_dwc == 11'd0;
  end

  // Stage C
  logic c_killed;
  snap_t c_snap;
  static_t c_static;
  logic [5:0] c_grid;
  logic [7:0] c_t_bc;
  logic c_bc_valid;
  logic [9:0] c_t_la;
  logic [7:0] c_acc;
  logic [7:0] c_lim;
  logic c_shape_ok;
  logic c_sc;
  logic [1:0] c_st;
  logic [7:0] c_dwords;
  logic c_ep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_kind <= K_NONE;
    end else begin
      c_kind <= b_kind;
    end
  end

  always_ff @(posedge clk) begin
    c_tag <= b_tag;
    c_killed <= b_killed || up_flush;
    c_snap <= b_snap;
    c_static <= s_rd;
    c_grid <= grid_addr(s_rd.addr[5:0], s_rd.shifted);
    c_t_bc <= b_t_bc;
    c_bc_valid <= b_bc_valid;
    c_t_la <= b_t_la;
    c_acc <= b_acc;
    c_lim <= b_lim[7:0];
    c_shape_ok <= b_shape_ok;
    c_sc <= b_status == CPL_SC;
    c_st <= b_st;
    c_dwords <= b_dwc[7:0];
    c_ep <= b_ep;
  end

  // Stage C: effective count, checks, speculative write. The checks run on both slots at once and
  // the effective slot picks among their results, so the slot choice is not in front of the compares.
  typedef struct packed {
    logic   ended;
    logic   match;
    logic   done;
    count_t next;
  } check_t;

  function automatic check_t check_slot(input count_t eff, input logic free, input logic [7:0] len,
                                        input logic [7:0] t_bc, input logic bc_valid, input logic [9:0] t_la,
                                        input logic shape_ok, input logic sc, input logic [7:0] lim,
                                        input logic [7:0] acc, input logic [1:0] st, input logic [5:0] addr,
                                        input logic ep);
    check_t r;
    logic chunk_start;
    r.ended = free || eff.status != ST_SC || eff.rcv == len;
    r.match = bc_valid && eff.rcv == t_bc && t_la[9:8] == 2'b00 && eff.rcv == t_la[7:0]
              && shape_ok && (!sc || eff.rcv <= lim);

    // A piece that starts a merged chunk clears the poison of the previous one
    chunk_start = eff.rcv == 8'd0 || addr + eff.rcv[5:0] == 6'd0;

    if (r.ended) r.next = eff;
    else if (!r.match) r.next = '{status: ST_BC, poison: eff.poison, rcv: eff.rcv};
    else if (sc) r.next = '{status: ST_SC, poison: (eff.poison && !chunk_start) || ep, rcv: eff.rcv + acc};
    else r.next = '{status: st, poison: eff.poison, rcv: eff.rcv};

    // Done without waiting for the sum: rcv + acc equals len exactly when rcv equals len - acc
    if (r.ended) r.done = (eff.status == ST_SC && eff.rcv == len) || eff.status == ST_UR || eff.status == ST_CA;
    else if (!r.match) r.done = 1'b0;
    else if (sc) r.done = eff.rcv == lim;
    else r.done = 1'b1;
    return r;
  endfunction

  logic [7:0] c_rcv;
  logic c_ended;
  logic c_match;
  logic c_done;
  logic c_payload_ok;
  check_t c_check0, c_check1, c_check;

  always_comb begin
    c_rcv = (c_snap.spec ^ c_snap.cur) ? c_snap.slot1.rcv : c_snap.slot0.rcv;
    c_check0 = check_slot(c_snap.slot0, c_snap.free, c_static.len, c_t_bc, c_bc_valid, c_t_la, c_shape_ok,
                          c_sc, c_lim, c_acc, c_st, c_grid, c_ep);
    c_check1 = check_slot(c_snap.slot1, c_snap.free, c_static.len, c_t_bc, c_bc_valid, c_t_la, c_shape_ok,
                          c_sc, c_lim, c_acc, c_st, c_grid, c_ep);
    c_check = (c_snap.spec ^ c_snap.cur) ? c_check1 : c_check0;
    c_ended = c_check.ended;
    c_match = c_check.match;
    c_new = c_check.next;
    c_done = c_check.done;

    // A finished tag rewrites its own value, so only a free tag is left alone
    c_write = c_kind == K_PIECE && !c_snap.free && !port_flush;
    c_slot = !c_snap.cur;
    c_payload_ok = !c_ended && c_match && c_sc && !c_static.iowr && c_snap.held && !c_killed;
  end

  // Stage D: the piece's per-tag bits are written one cycle after its count slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_write <= 1'b0;
      d_tag <= '0;
      d_slot <= 1'b0;
      d_new <= '0;
    end else begin
      d_write <= c_write;
      d_tag <= c_tag;
      d_slot <= c_slot;
      d_new <= c_new;
    end
  end

  // Chunk stamps: a piece that completes a merged chunk, or ends its request with an error, writes
  // the sequence number of its frame under its tag and chunk, and the frame's commit writes the time
  // of its rx_commit under that number. Pieces never cross a 128-byte boundary, so a piece completes
  // at most the chunk it starts in.
  logic d_open, d_good;
  logic [7:0] d_rcv0, d_len;
  logic [5:0] d_addr;
  logic [1:0] d_chunk;
  logic d_chunk_end, seq_we;
  logic [STAMP_W-1:0] r_now, b_now, c_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_open <= 1'b0;
      frame_seq <= '0;
    end else begin
      d_open <= c_write && !c_ended;
      if (c_kind == K_COMMIT) frame_seq <= frame_seq + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    d_good <= c_match && c_sc;
    d_rcv0 <= c_rcv;
    d_len <= c_static.len;
    d_addr <= c_grid;
    r_now <= now;
    b_now <= r_now;
    c_now <= b_now;
  end

  always_comb begin
    logic [6:0] first;
    first = 7'd64 - {1'b0, d_addr};
    if ({1'b0, d_rcv0} < {2'b00, first}) d_chunk = 2'd0;
    else if ({1'b0, d_rcv0} < {2'b00, first} + 9'd64) d_chunk = 2'd1;
    else d_chunk = 2'd2;
    d_chunk_end = d_new.rcv == d_len || d_addr + d_new.rcv[5:0] == 6'd0;
    seq_we = d_open && (!d_good || d_chunk_end);
  end

  // The merge can start a chunk three cycles after the write of its entry and then needs the entry
  // read in the cycle of that write, so a read of the address being written returns the new entry
  chunk_seq_t seq_read, seq_written;
  logic seq_forward;

  sdp_ram #(.WIDTH($bits(chunk_seq_t)), .DEPTH(1024)) u_chunk_seq (
    .clk,
    .wr_en   (seq_we),
    .wr_addr ({d_tag, d_chunk}),
    .wr_data ({d_good && d_new.poison, frame_seq}),
    .rd_en   (1'b1),
    .rd_addr ({seq_tag, seq_chunk}),
    .rd_data (seq_read)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) seq_forward <= 1'b0;
    else seq_forward <= seq_we && {d_tag, d_chunk} == {seq_tag, seq_chunk};
  end

  always_ff @(posedge clk) seq_written <= {d_good && d_new.poison, frame_seq};

  assign seq_entry = seq_forward ? seq_written : seq_read;

  sdp_ram #(.WIDTH(STAMP_W), .DEPTH(1024)) u_commit_time (
    .clk,
    .wr_en   (c_kind == K_COMMIT),
    .wr_addr (frame_seq[9:0]),
    .wr_data (c_now),
    .rd_en   (1'b1),
    .rd_addr (ring_addr),
    .rd_data (ring_stamp)
  );

  // Frame counters take effect at commit. They count from stage D, a cycle behind the checks, so
  // that no check result drives a counter's enable directly. A port flush frees the tags of the
  // frame's errors so far, so they still count as byte-count errors but no longer as quarantined.
  logic [4:0] frame_errors, frame_quarantines;
  logic [32:0] bytecount_sum;
  logic d_error, d_commit, d_frame_end;
  logic d_unexpected;

  assign bytecount_sum = {1'b0, bytecount_errors} + 33'(frame_errors);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
      frame_quarantines <= '0;
      quarantined <= '0;
      bytecount_errors <= '0;
      unexpected <= '0;
      d_unexpected <= 1'b0;
      d_error <= 1'b0;
      d_commit <= 1'b0;
      d_frame_end <= 1'b0;
    end else begin
      d_unexpected <= c_kind == K_PIECE && (c_ended || port_flush);
      d_error <= c_kind == K_PIECE && !c_ended && !c_match && !port_flush;
      d_commit <= c_kind == K_COMMIT;
      d_frame_end <= c_kind == K_COMMIT || c_kind == K_ABORT;

      if (d_frame_end) frame_errors <= '0;
      else if (d_error) frame_errors <= frame_errors + 1'b1;

      if (d_frame_end || port_flush) frame_quarantines <= '0;
      else if (d_error) frame_quarantines <= frame_quarantines + 1'b1;

      if (port_flush) quarantined <= '0;
      else if (d_commit) quarantined <= quarantined + 9'(frame_quarantines);

      if (clear_counters) bytecount_errors <= '0;
      else if (d_commit) bytecount_errors <= bytecount_sum[32] ? 32'hFFFF_FFFF : bytecount_sum[31:0];

      if (clear_counters) unexpected <= '0;
      else if (d_unexpected && unexpected != 32'hFFFF_FFFF) unexpected <= unexpected + 1'b1;
    end
  end

  // Stage W: first word of the payload
  logic w_new;
  logic w_ok;
  logic [WORD_W-1:0] w_base;
  logic [8:0] w_pos;
  logic [7:0] w_dwords;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_new <= 1'b0;
    end else begin
      w_new <= c_kind == K_PIECE;
    end
  end

  always_ff @(posedge clk) begin
    w_ok <= c_payload_ok && !up_flush && !port_flush;
    w_base <= c_static.base;
    w_pos <= {1'b0, c_rcv} + {8'd0, c_static.addr[0]};
    w_dwords <= c_ended ? 8'd0 : c_dwords;
  end

  // Payload write pointer and delay line, three cycles behind the input register
  tlp_beat_t pay_beat [3];
  logic [2:0] pay_valid;
  logic wp_ok;
  logic wp_half;
  logic [7:0] wp_left;
  logic [WORD_W-1:0] wp_word, wp_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_valid <= '0;
      wp_ok <= 1'b0;
      wp_left <= '0;
    end else begin
      pay_valid <= {pay_valid[1:0], a_payload};
      if (w_new) begin
        wp_ok <= w_ok && !up_flush && !port_flush;
        wp_left <= w_dwords;
      end else begin
        if (up_flush || port_flush) wp_ok <= 1'b0;
        if (pay_valid[2] && wp_left != 8'd0)
          wp_left <= (pay_beat[2].hi_valid && wp_left >= 8'd2) ? wp_left - 8'd2 : wp_left - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_new) begin
      wp_half <= w_pos[0];
      wp_word <= word_add(w_base, w_pos[8:1]);
      wp_next <= word_add(w_base, w_pos[8:1] + 8'd1);
    end else if (pay_valid[2] && wp_left != 8'd0) begin
      wp_word <= wp_next;
      wp_next <= word_inc(wp_next);
    end
  end

  always_ff @(posedge clk) begin
    pay_beat[0] <= r_beat;
    pay_beat[1] <= pay_beat[0];
    pay_beat[2] <= pay_beat[1];
  end

  logic wp_go, wp_two;

  assign wp_go  = pay_valid[2] && wp_left != 8'd0 && wp_ok && !up_flush && !port_flush;
  assign wp_two = pay_beat[2].hi_valid && wp_left >= 8'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rob_lo_en <= 1'b0;
      rob_hi_en <= 1'b0;
    end else begin
      rob_lo_en <= wp_go && (!wp_half || wp_two);
      rob_hi_en <= wp_go && (wp_half || wp_two);
    end
  end

  always_ff @(posedge clk) begin
    rob_lo_addr <= wp_half ? wp_next : wp_word;
    rob_hi_addr <= wp_word;
    rob_lo_data <= wp_half ? pay_beat[2].data[63:32] : pay_beat[2].data[31:0];
    rob_hi_data <= wp_half ? pay_beat[2].data[31:0] : pay_beat[2].data[63:32];
  end

  // Highest set bit of eight, as two levels of halves so it maps to three LUT levels
  function automatic logic [2:0] first_of_8(input logic [7:0] v);
    logic high, middle;
    logic [3:1] half;
    high = |v[7:4];
    half = high ? v[7:5] : v[3:1];
    middle = |half[3:2];
    return {high, middle, middle ? half[3] : half[1]};
  endfunction

  // Free-tag finder: lowest free tag per bank in two registered levels. A bank rests for three cycles
  // after use, until its finder has seen the tag taken.
  logic [BANKS-1:0] cand_rest;
  logic [5:0] cand_index [BANKS];
  logic [1:0] alloc_bank;
  logic [1:0] cooldown [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_finder
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] top;
    logic any;
    logic [1:0] cooldown_next;

    logic [7:0] usable [8];

    always_comb begin
      for (int g = 0; g < 8; g++)
        for (int i = 0; i < 8; i++) usable[g][i] = !held[4*(8*g + i) + b] && donec[4*(8*g + i) + b];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) group_any <= '0;
      else for (int g = 0; g < 8; g++) group_any[g] <= |usable[g];
    end

    always_ff @(posedge clk) begin
      for (int g = 0; g < 8; g++) group_first[g] <= first_of_8(usable[g]);
    end

    always_comb begin
      any = |group_any;
      top = first_of_8(group_any);
      if (alloc_fire && alloc_bank == 2'(b)) cooldown_next = 2'd3;
      else if (cooldown[b] != 2'd0) cooldown_next = cooldown[b] - 2'd1;
      else cooldown_next = 2'd0;

      // Usable next cycle if this cycle does not take it
      cand_rest[b] = any && cooldown[b] <= 2'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cand_index[b] <= '0;
        cooldown[b] <= '0;
      end else begin
        cand_index[b] <= {top, group_first[top]};
        cooldown[b] <= cooldown_next;
      end
    end
  end

  // Allocation: free tag in a bank that stage C leaves alone, reserved words and a slot below the limit
  logic [12:0] free_words;
  logic head_fits;
  logic [12:0] free_taken, free_next, free_kept_next, free_taken_next;
  logic fits_kept, fits_taken, fits_answered;
  logic in_fits_free, in_fits_taken;
  logic [14:0] in_over_free, in_over_taken;

  // Whether next cycle's head fits, for both outcomes of this cycle's allocation. Words released in
  // this cycle count only from the next compare on, which keeps each compare behind one subtraction.
  // A marked head never fits, which keeps the mark out of the allocation itself.
  // The entry in the edge register is checked without its word count: free words cover
  // (len + a0 + 1) / 2 exactly when {free, !a0} > len, so no adder sits in front of the compare,
  // and an I/O read of one dword needs one free word. The compare is {free, !a0} + ~len, whose
  // top bit is clear exactly when it holds, written as a sum to keep it on the carry chain.
  always_comb begin
    logic in_io;
    free_taken = free_words - {6'd0, stage_words[stage_rd]};
    free_kept_next = free_words + (release_valid ? {6'd0, release_words} : 13'd0);
    free_taken_next = free_taken + (release_valid ? {6'd0, release_words} : 13'd0);
    free_next = alloc_fire ? free_taken_next : free_kept_next;
    in_over_free = {1'b0, free_words, !np_fields.address[0]} + {7'h7F, ~np_fields.dword_count[7:0]};
    in_over_taken = {1'b0, free_taken, !np_fields.address[0]} + {7'h7F, ~np_fields.dword_count[7:0]};
    in_io = np_fields.req_type == REQ_IORD || np_fields.req_type == REQ_IOWR;
    in_fits_free = np_staged.iowr || (in_io ? free_words != 13'd0 : !in_over_free[14]);
    in_fits_taken = np_staged.iowr || (in_io ? free_taken != 13'd0 : !in_over_taken[14]);
    fits_kept = (stage_count == 2'd0) ? in_fits_free && !in_mark
                                      : free_words >= {6'd0, stage_words[stage_rd]} && !stage_marks[stage_rd];
    fits_taken = (stage_count == 2'd2) ? free_taken >= {6'd0, stage_words[!stage_rd]} && !stage_marks[!stage_rd]
                                       : in_fits_taken && !in_mark;
    fits_answered = (stage_count == 2'd2) ? free_words >= {6'd0, stage_words[!stage_rd]} && !stage_marks[!stage_rd]
                                          : in_fits_free && !in_mark;
  end
  logic [8:0] outstanding;
  logic [WORD_W-1:0] alloc_ptr;
  logic [1:0] rr_bank;
  logic [BANKS-1:0] ok_kept, ok_taken;
  logic bank_found;
  logic [1:0] rr_next, bank_kept, bank_taken;

  function automatic logic [1:0] rotate_first(input logic [3:0] ok, input logic [1:0] from);
    logic [1:0] pick;
    pick = from;
    for (int k = 3; k >= 0; k--) if (ok[2'(from + 2'(k))]) pick = 2'(from + 2'(k));
    return pick;
  endfunction

  // Next cycle's bank for both outcomes of this cycle's allocation; the piece now in stage B
  // will be writing its bank from stage D while that allocation clears its own
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ok_kept[b] = cand_rest[b] && !(b_kind == K_PIECE && b_tag[1:0] == 2'(b));
      ok_taken[b] = ok_kept[b] && alloc_bank != 2'(b);
    end
    bank_kept = rotate_first(ok_kept, rr_bank);
    bank_taken = rotate_first(ok_taken, alloc_bank + 2'd1);
    rr_next = alloc_fire ? alloc_bank + 2'd1 : rr_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_found <= 1'b0;
      alloc_bank <= '0;
    end else begin
      bank_found <= alloc_fire ? |ok_taken : |ok_kept;
      alloc_bank <= alloc_fire ? bank_taken : bank_kept;
    end
  end
  req_desc_t head_fields;

  // Remapped requests wait in a two-entry buffer, so allocation sees only the registered skid_valid
  // and never req_ready
  logic skid_valid;
  logic [127:0] skid_desc, new_desc;
  logic under_limit;

  always_comb begin
    req_desc_t remapped;
    head_fields = req_desc_t'(stage_head.desc);
    alloc_fire = run && !up_flush && stage_count != 2'd0 && bank_found
                 && head_fits && under_limit && !skid_valid;
    alloc_tag = {cand_index[alloc_bank], alloc_bank};

    remapped = head_fields;
    remapped.requester_id = bridge_id;
    remapped.tag = alloc_tag;
    new_desc = remapped;

    alloc_static.iowr = stage_head.iowr;
    alloc_static.len = stage_head.len;
    alloc_static.addr = head_fields.address[9:0];
    alloc_static.shifted = stage_head.shifted;
    alloc_static.base = alloc_ptr;

    push_entry.slot = stage_slots[stage_rd];
    push_entry.local_tag = alloc_tag;
    push_entry.requester_id = head_fields.requester_id;
    push_entry.tag = head_fields.tag;
    push_entry.tc = head_fields.tc;
    push_entry.attr = head_fields.attr;
    push_entry.iowr = stage_head.iowr;
    push_entry.len = stage_head.len;
    push_entry.addr = head_fields.address[9:0];
    push_entry.shifted = stage_head.shifted;
    push_entry.base = alloc_ptr;
  end

  assign push_valid = alloc_fire;
  assign stage_pop = alloc_fire || (stage_take && stage_count != 2'd0);

  // Limit check for both outcomes of this cycle's allocation
  logic [8:0] outstanding_kept, outstanding_taken;

  always_comb begin
    outstanding_kept = outstanding - 9'(release_valid);
    outstanding_taken = outstanding_kept + 9'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= 13'(ROB_WORDS);
      outstanding <= '0;
      under_limit <= 1'b0;
      head_fits <= 1'b0;
      tag_hwm <= '0;
      alloc_ptr <= '0;
      rr_bank <= '0;
      alloc_q <= 1'b0;
      alloc_q_tag <= '0;
    end else begin
      alloc_q <= alloc_fire;
      alloc_q_tag <= alloc_tag;
      if (up_flush || port_flush) begin
        free_words <= 13'(ROB_WORDS);
        outstanding <= '0;
        under_limit <= 1'b0;
        head_fits <= 1'b0;
      end else begin
        free_words <= free_next;
        outstanding <= alloc_fire ? outstanding_taken : outstanding_kept;
        under_limit <= alloc_fire ? outstanding_taken < np_limit : outstanding_kept < np_limit;
        head_fits <= alloc_fire ? fits_taken : stage_pop ? fits_answered : fits_kept;
      end
      if (clear_counters) tag_hwm <= outstanding;
      else if (outstanding > tag_hwm) tag_hwm <= outstanding;
      rr_bank <= rr_next;
      if (alloc_fire) alloc_ptr <= word_add(alloc_ptr, {1'b0, stage_head.words});
    end
  end

  // Request buffer: req_desc is the output register and skid_desc the second entry
  logic req_take;

  assign req_take = req_valid && req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!link_up) begin
      req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!req_valid || req_take) begin
      req_valid <= skid_valid || alloc_fire;
      skid_valid <= skid_valid && alloc_fire;
    end else if (alloc_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!req_valid || req_take) req_desc <= skid_valid ? skid_desc : new_desc;
    // Only an allocation without a waiting entry loads it, so no allocation enable is needed
    if (!skid_valid) skid_desc <= new_desc;
  end

  assign tags_in_use = outstanding;

  // Per-tag bits, each write port decoded from two nibble one-hots
  logic [255:0] alloc_hit, d_hit, release_hit;
  logic [15:0] alloc_high, alloc_low, d_high, d_low, release_high, release_low;
  logic [255:0] staged;

  always_comb begin
    alloc_high = alloc_q ? 16'(1) << alloc_q_tag[7:4] : 16'd0;
    alloc_low = 16'(1) << alloc_q_tag[3:0];
    d_high = d_write ? 16'(1) << d_tag[7:4] : 16'd0;
    d_low = 16'(1) << d_tag[3:0];
    release_high = release_valid ? 16'(1) << release_tag[7:4] : 16'd0;
    release_low = 16'(1) << release_tag[3:0];
    for (int t = 0; t < 256; t++) begin
      alloc_hit[t] = alloc_high[t / 16] && alloc_low[t % 16];
      d_hit[t] = d_high[t / 16] && d_low[t % 16];
      release_hit[t] = release_high[t / 16] && release_low[t % 16];
      staged[t] = spec[t] || d_hit[t];
    end
  end

  // Frame end and done bit of stage D, one copy per group of 16 tags
  logic [15:0] commit_group, end_group, done_group;

  for (genvar g = 0; g < 16; g++) begin : g_event
    logic commit_replica, end_replica, done_replica;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        commit_replica <= 1'b0;
        end_replica <= 1'b0;
        done_replica <= 1'b0;
      end else begin
        commit_replica <= b_kind == K_COMMIT;
        end_replica <= b_kind == K_COMMIT || b_kind == K_ABORT;
        done_replica <= c_done;
      end
    end

    assign commit_group[g] = commit_replica;
    assign end_group[g] = end_replica;
    assign done_group[g] = done_replica;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      cur <= '0;
      spec <= '0;
      donec <= '1;
      dones <= '1;
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (port_flush || up_flush) held[t] <= 1'b0;
        else if (alloc_hit[t]) held[t] <= 1'b1;
        else if (release_hit[t]) held[t] <= 1'b0;

        // A frame end always follows the pieces still pending in stage D
        if (port_flush || alloc_hit[t]) spec[t] <= 1'b0;
        else if (end_group[t / 16]) spec[t] <= 1'b0;
        else if (d_hit[t]) spec[t] <= 1'b1;

        if (alloc_hit[t]) cur[t] <= 1'b0;
        else if (commit_group[t / 16] && staged[t]) cur[t] <= !cur[t];

        if (port_flush) donec[t] <= 1'b1;
        else if (alloc_hit[t]) donec[t] <= 1'b0;
        else if (commit_group[t / 16] && staged[t]) donec[t] <= d_hit[t] ? done_group[t / 16] : dones[t];

        if (d_hit[t]) dones[t] <= done_group[t / 16];
      end
    end
  end

  // Committed count of the merge head, read when the descriptor leaves its bank alone. The merge
  // compares both count slots and lets the second half of the slot bit's selection pick the result,
  // so the selection runs beside its compares instead of ahead of them.
  // A read that a descriptor blocks keeps the last one of the same head, since a committed count
  // only grows. A head that is ready therefore never waits a cycle for a free bank.
  logic [3:0] view_select;
  logic view_group [16];
  logic v_issue;

  assign v_issue = head_valid && !claim[head_tag[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) view_valid <= 1'b0;
    else view_valid <= v_issue || (view_valid && head_valid);
  end

  always_ff @(posedge clk) begin
    if (v_issue) begin
      view_seq <= head_seq;
      view_select <= head_tag[7:4];
      for (int g = 0; g < 16; g++) view_group[g] <= cur[16 * g + int'(head_tag[3:0])];
      view_word <= bank_out[head_bank];
    end
  end

  assign view_current = view_group[view_select];
  assign view_slot0 = view_word[CW-1:0];
  assign view_slot1 = view_word[2*CW-1:CW];

  assign pipe_idle = !r_valid && !r_commit && !r_abort && b_kind == K_NONE && c_kind == K_NONE
                     && !w_new && pay_valid == 3'b000;

`ifndef SYNTHESIS
  // The allocation rule keeps stage C and allocation on different banks
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checking <= 1'b0;
    else checking <= 1'b1;
  end

  // Tags that a port flush freed and that have not been allocated since. No piece writes one of
  // them, which a piece that read its tag before the flush would do from stage D after it.
  logic [255:0] flushed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) flushed <= '0;
    else if (port_flush) flushed <= '1;
    else if (alloc_q) flushed[alloc_q_tag] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (checking && (d_write || d_open) && flushed[d_tag])
      $error("cpl_tracker: a piece wrote tag %0d after a port flush freed it", d_tag);
    if (checking && d_write && alloc_q && d_tag[1:0] == alloc_q_tag[1:0])
      $error("cpl_tracker: two writes to one count bank");
    if (checking && b_kind == K_PIECE && c_write && c_tag == b_tag)
      $error("cpl_tracker: descriptors of one tag one cycle apart");
    if (checking && b_kind == K_PIECE && !b_bits[0]
        && (((b_pending0 || b_same0) && !b_bits[2]) || ((b_pending1 || b_same1) && b_bits[2])))
      $error("cpl_tracker: corrected write in the current slot of its tag");
    if (checking && alloc_fire && (held[alloc_tag] || !donec[alloc_tag] || (alloc_q && alloc_q_tag == alloc_tag)))
      $error("cpl_tracker: allocated a tag in use");
    if (checking && alloc_fire && stage_mark)
      $error("cpl_tracker: a read marked for a down port took a tag");
  end
`endif

endmodule
