// Tag remap and completion tracker of one downstream port.
// A non-posted request takes a free local tag, its reorder-buffer words and an outstanding slot in one
// cycle. Returning pieces are matched by tag in three stages (read, correct, check). Every tag keeps
// two count slots in the banked tag SRAM, one committed and one speculative, so a frame's commit only
// flips per-tag bits, an abort only clears them, and a descriptor always sees the count its
// predecessors left once the event leaving stage C is folded into its snapshot.
module cpl_tracker
  import bridge_pkg::*;
  import cpl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [127:0]      np_desc,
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
  output count_t            view_count,

  input  logic              release_valid,
  input  logic [7:0]        release_tag,
  input  logic [6:0]        release_words,

  output logic              stage_valid,
  output logic [127:0]      stage_desc,
  input  logic              stage_take,

  output logic              rob_lo_en,
  output logic [WORD_W-1:0] rob_lo_addr,
  output logic [31:0]       rob_lo_data,
  output logic              rob_hi_en,
  output logic [WORD_W-1:0] rob_hi_addr,
  output logic [31:0]       rob_hi_data,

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
    logic [6:0]   words;
  } staged_t;

  staged_t stage_q [2];
  staged_t stage_head;
  logic [1:0] stage_count;
  logic stage_rd, stage_wr;
  staged_t np_staged;
  req_desc_t np_fields;
  logic stage_pop;

  always_comb begin
    logic io;
    np_fields = req_desc_t'(np_desc);
    io = np_fields.req_type == REQ_IORD || np_fields.req_type == REQ_IOWR;
    np_staged.desc = np_desc;
    np_staged.iowr = np_fields.req_type == REQ_IOWR;
    np_staged.len = io ? 8'd1 : np_fields.dword_count[7:0];
    np_staged.words = np_staged.iowr ? 7'd0
                    : 7'(({1'b0, np_staged.len} + {8'd0, np_fields.address[0]} + 9'd1) >> 1);
  end

  assign np_ready = stage_count != 2'd2;

  // A ring of two, so a pop moves a pointer and never the entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_rd <= 1'b0;
      stage_wr <= 1'b0;
    end else if (up_flush) begin
      stage_count <= '0;
      stage_rd <= 1'b0;
      stage_wr <= 1'b0;
    end else begin
      if (np_valid && np_ready) stage_wr <= !stage_wr;
      if (stage_pop) stage_rd <= !stage_rd;
      stage_count <= stage_count + 2'(np_valid && np_ready) - 2'(stage_pop);
    end
  end

  logic [6:0] stage_words [2];

  always_ff @(posedge clk) begin
    if (np_valid && np_ready) begin
      stage_q[stage_wr] <= np_staged;
      stage_words[stage_wr] <= np_staged.words;
    end
  end

  assign stage_head = stage_q[stage_rd];
  assign stage_valid = stage_count != 2'd0;
  assign stage_desc = stage_head.desc;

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

  always_ff @(posedge clk) begin
    if (r_valid && r_beat.sop) begin
      h_la <= r_desc.lower_address[11:2];
      h_bc <= r_desc.byte_count;
      h_status <= r_desc.status;
      h_dwc <= r_desc.dword_count;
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
  logic d_done;
  logic [19:0] d_word;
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
  // a bank only when no beat claims it, without waiting for the parser
  logic match_claim;
  assign match_claim = r_valid && !r_beat.sop;

  // Banked count table: two slots per tag, one write port per bank shared by allocation and stage D
  logic [19:0] bank_rd [BANKS];
  logic [BANKS-1:0] bank_we;
  logic [5:0] bank_wr_addr [BANKS];
  logic [19:0] bank_wr_data [BANKS];
  logic [5:0] bank_rd_addr [BANKS];
  logic [19:0] c_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_comb begin
      logic c_here;
      c_here = d_write && d_tag[1:0] == 2'(b);
      bank_we[b] = c_here || (alloc_q && alloc_q_tag[1:0] == 2'(b));
      bank_wr_addr[b] = c_here ? d_tag[7:2] : alloc_q_tag[7:2];
      bank_wr_data[b] = c_here ? d_word : 20'd0;
      bank_rd_addr[b] = (match_claim && a_tag[1:0] == 2'(b)) ? a_tag[7:2] : head_tag[7:2];
    end

    sdp_ram #(.WIDTH(20), .DEPTH(BANK_DEPTH)) u_count (
      .clk,
      .wr_en   (bank_we[b]),
      .wr_addr (bank_wr_addr[b]),
      .wr_data (bank_wr_data[b]),
      .rd_en   (1'b1),
      .rd_addr (bank_rd_addr[b]),
      .rd_data (bank_rd[b])
    );
  end

  // Per-tag bits at the descriptor, first half of the 256 to 1 selection
  logic [3:0] a_group [16];
  logic [3:0] b_group [16];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [7:0] t;
      t = {4'(g), a_tag[3:0]};
      a_group[g] = {held[t], cur[t], spec[t], !held[t] && donec[t]};
    end
  end

  // Stage B
  logic [1:0] b_kind;
  logic [7:0] b_tag;
  logic [9:0] b_la;
  logic [12:0] b_bc;
  logic [2:0] b_status;
  logic [10:0] b_dwc;
  logic b_killed;
  logic [1:0] b_fix_kind;
  logic b_fix_same;
  logic b_fix_pending;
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
    b_killed <= up_flush;
    b_group <= a_group;
    b_fix_kind <= c_kind;
    b_fix_pending <= d_write && d_tag == a_tag;
    b_fix_pending_new <= d_new;
    b_fix_same <= c_write && c_tag == a_tag;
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

  always_comb begin
    logic [3:0] bits;
    logic [19:0] word;
    snap_t s;
    logic sc, ur, ca;

    bits = b_group[b_tag[7:4]];
    word = bank_rd[b_tag[1:0]];
    s.slot1 = word[19:10];
    s.slot0 = word[9:0];
    s.held = bits[3];
    s.cur = bits[2];
    s.spec = bits[1];
    s.free = bits[0];

    // Piece in stage D while this descriptor was read: slot and per-tag bit written at that edge
    if (b_fix_pending) begin
      if (s.cur) s.slot0 = b_fix_pending_new;
      else s.slot1 = b_fix_pending_new;
      s.spec = 1'b1;
    end

    // Event that left stage C while this descriptor was read
    if (b_fix_kind == K_COMMIT && s.spec) begin
      s.cur = !s.cur;
      s.spec = 1'b0;
    end else if (b_fix_kind == K_ABORT) begin
      s.spec = 1'b0;
    end else if (b_fix_kind == K_PIECE && b_fix_same) begin
      if (s.cur) s.slot0 = b_fix_new;
      else s.slot1 = b_fix_new;
      s.spec = 1'b1;
    end

    // Event leaving stage C now; a piece of the same tag cannot be one cycle ahead
    if (c_kind == K_COMMIT && s.spec) begin
      s.cur = !s.cur;
      s.spec = 1'b0;
    end else if (c_kind == K_ABORT) begin
      s.spec = 1'b0;
    end

    if (b_killed || up_flush) s.held = 1'b0;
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
    if (sc) b_shape_ok = s_rd.iowr ? b_dwc == 11'd0 : (b_dwc != 11'd0 && b_dwc <= 11'd64 && !b_lim[8]);
    else b_shape_ok = (ur || ca) && b_dwc == 11'd0;
  end

  // Stage C
  logic c_killed;
  snap_t c_snap;
  static_t c_static;
  logic [7:0] c_t_bc;
  logic c_bc_valid;
  logic [9:0] c_t_la;
  logic [7:0] c_acc;
  logic [7:0] c_lim;
  logic c_shape_ok;
  logic c_sc;
  logic [1:0] c_st;
  logic [7:0] c_dwords;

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
    c_t_bc <= b_t_bc;
    c_bc_valid <= b_bc_valid;
    c_t_la <= b_t_la;
    c_acc <= b_acc;
    c_lim <= b_lim[7:0];
    c_shape_ok <= b_shape_ok;
    c_sc <= b_status == CPL_SC;
    c_st <= b_st;
    c_dwords <= b_dwc[7:0];
  end

  // Stage C: effective count, checks, speculative write
  count_t c_eff;
  logic c_ended;
  logic c_match;
  logic c_done;
  logic c_payload_ok;

  always_comb begin
    c_eff = (c_snap.spec ^ c_snap.cur) ? c_snap.slot1 : c_snap.slot0;
    c_ended = c_snap.free || c_eff.status != ST_SC || c_eff.rcv == c_static.len;
    c_match = c_bc_valid && c_eff.rcv == c_t_bc && c_t_la[9:8] == 2'b00 && c_eff.rcv == c_t_la[7:0]
              && c_shape_ok && (!c_sc || c_eff.rcv <= c_lim);

    if (c_ended) c_new = c_eff;
    else if (!c_match) c_new = '{status: ST_BC, rcv: c_eff.rcv};
    else if (c_sc) c_new = '{status: ST_SC, rcv: c_eff.rcv + c_acc};
    else c_new = '{status: c_st, rcv: c_eff.rcv};

    // Done without waiting for the sum: rcv + acc equals len exactly when rcv equals len - acc
    if (c_ended) c_done = (c_eff.status == ST_SC && c_eff.rcv == c_static.len) || c_eff.status == ST_UR
                          || c_eff.status == ST_CA;
    else if (!c_match) c_done = 1'b0;
    else if (c_sc) c_done = c_eff.rcv == c_lim;
    else c_done = 1'b1;

    // A finished tag rewrites its own value, so only a free tag is left alone
    c_write = c_kind == K_PIECE && !c_snap.free;
    c_slot = !c_snap.cur;
    c_word = c_slot ? {c_new, c_snap.slot0} : {c_snap.slot1, c_new};
    c_payload_ok = !c_ended && c_match && c_sc && !c_static.iowr && c_snap.held && !c_killed;
  end

  // Stage D: the piece's per-tag bits are written one cycle after its count slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_write <= 1'b0;
      d_tag <= '0;
      d_done <= 1'b0;
      d_word <= '0;
      d_new <= '0;
    end else begin
      d_write <= c_write;
      d_tag <= c_tag;
      d_done <= c_done;
      d_word <= c_word;
      d_new <= c_new;
    end
  end

  // Frame counters take effect at commit
  logic [4:0] frame_errors;
  logic c_error;

  assign c_error = c_kind == K_PIECE && !c_ended && !c_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
      quarantined <= '0;
      bytecount_errors <= '0;
      unexpected <= '0;
    end else begin
      if (c_kind == K_COMMIT || c_kind == K_ABORT) frame_errors <= '0;
      else if (c_error) frame_errors <= frame_errors + 1'b1;

      if (port_flush) quarantined <= '0;
      else if (c_kind == K_COMMIT) quarantined <= quarantined + 9'(frame_errors);

      if (clear_counters) bytecount_errors <= '0;
      else if (c_kind == K_COMMIT && bytecount_errors <= 32'hFFFF_FFFF - 32'(frame_errors))
        bytecount_errors <= bytecount_errors + 32'(frame_errors);

      if (clear_counters) unexpected <= '0;
      else if (c_kind == K_PIECE && c_ended && unexpected != 32'hFFFF_FFFF) unexpected <= unexpected + 1'b1;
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
    w_ok <= c_payload_ok && !up_flush;
    w_base <= c_static.base;
    w_pos <= {1'b0, c_eff.rcv} + {8'd0, c_static.addr[0]};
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
        wp_ok <= w_ok && !up_flush;
        wp_half <= w_pos[0];
        wp_left <= w_dwords;
        wp_word <= word_add(w_base, w_pos[8:1]);
        wp_next <= word_add(w_base, w_pos[8:1] + 8'd1);
      end else begin
        if (up_flush) wp_ok <= 1'b0;
        if (pay_valid[2] && wp_left != 8'd0) begin
          wp_left <= (pay_beat[2].hi_valid && wp_left >= 8'd2) ? wp_left - 8'd2 : wp_left - 8'd1;
          wp_word <= wp_next;
          wp_next <= word_inc(wp_next);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pay_beat[0] <= r_beat;
    pay_beat[1] <= pay_beat[0];
    pay_beat[2] <= pay_beat[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rob_lo_en <= 1'b0;
      rob_hi_en <= 1'b0;
    end else begin
      logic go, two;
      go = pay_valid[2] && wp_left != 8'd0 && wp_ok && !up_flush;
      two = pay_beat[2].hi_valid && wp_left >= 8'd2;
      rob_lo_en <= go && (!wp_half || two);
      rob_hi_en <= go && (wp_half || two);
      rob_lo_addr <= wp_half ? wp_next : wp_word;
      rob_hi_addr <= wp_word;
      rob_lo_data <= wp_half ? pay_beat[2].data[63:32] : pay_beat[2].data[31:0];
      rob_hi_data <= wp_half ? pay_beat[2].data[31:0] : pay_beat[2].data[63:32];
    end
  end

  function automatic logic [2:0] first_of_8(input logic [7:0] v);
    for (int i = 7; i >= 0; i--) if (v[i]) return 3'(i);
    return 3'd0;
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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_any <= '0;
      end else begin
        for (int g = 0; g < 8; g++) begin
          logic [7:0] v;
          for (int i = 0; i < 8; i++) v[i] = !held[4*(8*g + i) + b] && donec[4*(8*g + i) + b];
          group_any[g] <= |v;
          group_first[g] <= first_of_8(v);
        end
      end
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
  logic [12:0] free_kept, free_taken;
  logic [6:0] words_kept, words_taken;
  logic fits_kept, fits_taken, fits_answered;

  // Whether next cycle's head fits, for both outcomes of this cycle's allocation
  always_comb begin
    logic [1:0] count_kept;
    free_kept = free_words + (release_valid ? {6'd0, release_words} : 13'd0);
    free_taken = free_kept - {6'd0, stage_words[stage_rd]};
    count_kept = stage_count;
    words_kept = (count_kept == 2'd0) ? np_staged.words : stage_words[stage_rd];
    words_taken = (count_kept == 2'd2) ? stage_words[!stage_rd] : np_staged.words;
    fits_kept = free_kept >= {6'd0, words_kept};
    fits_taken = free_taken >= {6'd0, words_taken};
    fits_answered = free_kept >= {6'd0, words_taken};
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

  always_comb begin
    head_fields = req_desc_t'(stage_head.desc);
    alloc_fire = run && !up_flush && stage_count != 2'd0 && bank_found
                 && head_fits && outstanding < np_limit
                 && (!req_valid || req_ready);
    alloc_tag = {cand_index[alloc_bank], alloc_bank};

    alloc_static.iowr = stage_head.iowr;
    alloc_static.len = stage_head.len;
    alloc_static.addr = head_fields.address[9:0];
    alloc_static.base = alloc_ptr;

    push_entry.local_tag = alloc_tag;
    push_entry.requester_id = head_fields.requester_id;
    push_entry.tag = head_fields.tag;
    push_entry.tc = head_fields.tc;
    push_entry.attr = head_fields.attr;
    push_entry.iowr = stage_head.iowr;
    push_entry.len = stage_head.len;
    push_entry.addr = head_fields.address[9:0];
    push_entry.base = alloc_ptr;
  end

  assign push_valid = alloc_fire;
  assign stage_pop = alloc_fire || (stage_take && stage_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= 13'(ROB_WORDS);
      outstanding <= '0;
      head_fits <= 1'b0;
      tag_hwm <= '0;
      alloc_ptr <= '0;
      rr_bank <= '0;
      req_valid <= 1'b0;
      alloc_q <= 1'b0;
      alloc_q_tag <= '0;
    end else begin
      alloc_q <= alloc_fire;
      alloc_q_tag <= alloc_tag;
      if (up_flush || port_flush) begin
        free_words <= 13'(ROB_WORDS);
        outstanding <= '0;
        head_fits <= 1'b0;
      end else begin
        free_words <= alloc_fire ? free_taken : free_kept;
        outstanding <= outstanding + 9'(alloc_fire) - 9'(release_valid);
        head_fits <= alloc_fire ? fits_taken : stage_pop ? fits_answered : fits_kept;
      end
      if (clear_counters) tag_hwm <= outstanding;
      else if (outstanding > tag_hwm) tag_hwm <= outstanding;
      rr_bank <= rr_next;
      if (alloc_fire) alloc_ptr <= word_add(alloc_ptr, {1'b0, stage_head.words});
      if (!link_up) req_valid <= 1'b0;
      else if (alloc_fire) req_valid <= 1'b1;
      else if (req_ready) req_valid <= 1'b0;
    end
  end

  // The output register follows the staging head while free, so only req_valid depends on allocation
  always_ff @(posedge clk) begin
    if (!req_valid || req_ready) begin
      req_desc_t remapped;
      remapped = head_fields;
      remapped.requester_id = bridge_id;
      remapped.tag = alloc_tag;
      req_desc <= remapped;
    end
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
        else if (c_kind == K_COMMIT || c_kind == K_ABORT) spec[t] <= 1'b0;
        else if (d_hit[t]) spec[t] <= 1'b1;

        if (alloc_hit[t]) cur[t] <= 1'b0;
        else if (c_kind == K_COMMIT && staged[t]) cur[t] <= !cur[t];

        if (port_flush) donec[t] <= 1'b1;
        else if (alloc_hit[t]) donec[t] <= 1'b0;
        else if (c_kind == K_COMMIT && staged[t]) donec[t] <= d_hit[t] ? d_done : dones[t];

        if (d_hit[t]) dones[t] <= d_done;
      end
    end
  end

  // Committed count of the merge head, read when the descriptor leaves its bank alone
  logic v1_issue;
  logic [7:0] v1_seq;
  logic [1:0] v1_bank;
  logic [3:0] v1_select;
  logic v1_group [16];
  logic v_issue;

  assign v_issue = head_valid && !(match_claim && a_tag[1:0] == head_tag[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v1_issue <= 1'b0;
      view_valid <= 1'b0;
    end else begin
      v1_issue <= v_issue;
      view_valid <= v1_issue && head_valid && v1_seq == head_seq;
    end
  end

  always_ff @(posedge clk) begin
    v1_seq <= head_seq;
    v1_bank <= head_tag[1:0];
    v1_select <= head_tag[7:4];
    for (int g = 0; g < 16; g++) v1_group[g] <= cur[16 * g + int'(head_tag[3:0])];
    view_seq <= v1_seq;
    view_count <= v1_group[v1_select] ? bank_rd[v1_bank][19:10] : bank_rd[v1_bank][9:0];
  end

  assign pipe_idle = !r_valid && !r_commit && !r_abort && b_kind == K_NONE && c_kind == K_NONE
                     && !w_new && pay_valid == 3'b000;

`ifndef SYNTHESIS
  // The allocation rule keeps stage C and allocation on different banks
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checking <= 1'b0;
    else checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && d_write && alloc_q && d_tag[1:0] == alloc_q_tag[1:0])
      $error("cpl_tracker: two writes to one count bank");
    if (checking && b_kind == K_PIECE && c_write && c_tag == b_tag)
      $error("cpl_tracker: descriptors of one tag one cycle apart");
    if (checking && alloc_fire && (held[alloc_tag] || !donec[alloc_tag] || (alloc_q && alloc_q_tag == alloc_tag)))
      $error("cpl_tracker: allocated a tag in use");
  end
`endif

endmodule
