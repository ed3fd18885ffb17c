// Transmit half of the link layer
//
// TLPs from the core are stored in one EBR ring, which is also the retry
// buffer: a frame is a run of consecutive TLPs in the ring and its space is
// freed only when the far end acknowledges it. A planner gathers complete TLPs
// into the next frame while the current one goes out. With nothing complete
// queued, a frame of one TLP starts as soon as that TLP's length is known from
// its descriptor and follows its beats into the ring (cut-through). A completion
// that the source marks as the first of a group of two takes the second one into
// the same frame. Once a
// frame's first beat has left, every later beat must reach the PHY in time for
// its row, which the first-beat hold ensures for the few frames whose CRC word
// comes too late for a PHY that drains fast (see the hold below). If a beat is
// missing when the frame needs it, the frame ends in a resync run and goes again
// from the ring once the TLP is complete. The engine sends frames, control frames
// and resync runs as 64-bit beats, each frame starting on a beat boundary, and
// computes the CRC as it goes.
module link_tx
  import bridge_pkg::*;
  import link_crc_pkg::*;
#(
  parameter int LANES         = UP_LANES,
  parameter int BUF_BEATS     = 512,
  parameter int REPLAY_CYCLES = REPLAY_DN_CYCLES,
  parameter int ACK_RIDE_CYCLES = 72,
  parameter int ACK_DUE_CYCLES  = 0,
  parameter int FAR_P_SLOTS   = DN_RX_POSTED_SLOTS,
  parameter int FAR_NP_SLOTS  = DN_RX_NP_SLOTS,
  parameter int OWN_P_SLOTS   = DN_RX_POSTED_SLOTS,
  parameter int OWN_NP_SLOTS  = DN_RX_NP_SLOTS,
  parameter bit SEND_REQUESTS    = 1'b1,
  parameter bit SEND_COMPLETIONS = 1'b1,
  parameter bit SEND_HOLD        = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Link state
  input  logic        clear_in,         // training: drop every frame and TLP
  input  logic        accept_in,        // link up: TLPs are stored, else dropped
  input  logic        active_in,        // the engine may start frames
  output logic        drained,          // nothing in progress and nothing waiting for the PHY

  // Core
  input  tlp_beat_t   tx_beat,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [1:0]  tx_class,
  input  logic [6:0]  tx_group,         // words of the TLP that shares this one's frame, with beat 1
  output logic [1:0]  tx_credit_ok,

  // Fields of our receiver
  input  logic [9:0]  own_ack_in,
  input  logic        own_nak_in,
  input  logic        own_epoch_in,
  input  logic [3:0]  own_limit_p_in,
  input  logic [3:0]  own_limit_np_in,
  input  logic        own_resend_in,    // a duplicate arrived, so our ack goes out again
  input  logic        own_hunt_in,      // our receiver has just entered hunt
  input  logic [8:0]  hold_in,          // hold mask of the requester caps, upstream only
  input  logic        hold_enable_in,
  input  logic        hold_wait_in,     // an error output holds a completion or a port sweeps

  // Fields of every good header from the far end
  input  logic        far_valid_in,
  input  logic [9:0]  far_ack_in,
  input  logic        far_nak_in,
  input  logic        far_epoch_in,
  input  logic        far_p_valid_in,
  input  logic [3:0]  far_limit_p_in,
  input  logic        far_np_valid_in,
  input  logic [3:0]  far_limit_np_in,

  // PHY
  output logic [63:0] tx_word,
  output logic        tx_word_valid,
  input  logic        tx_word_ready,

  // Events
  output logic        frame_sent,
  output logic        replay_started,
  output logic        nak_taken,
  output logic        replay_limit
);

  localparam int AW          = $clog2(BUF_BEATS);
  localparam int TLPQ_DEPTH  = 32;
  localparam int OUT_DEPTH   = 8;
  localparam int OUT_LOW     = 1;
  localparam int FRAME_WORDS = MAX_FRAME_WORDS - 2;
  localparam int RESYNC_BEATS = RESYNC_SEND_WORDS / 2;

  // A sender of requests alone has at most one frame unacknowledged per receive slot of the
  // far end, since every frame holds a request and a slot comes back only with an ack that
  // covers it. A far end that grants more slots is held off by the full check.
  localparam int RETRY_DEPTH = SEND_COMPLETIONS ? RETRY_FRAMES : 2 ** $clog2(FAR_P_SLOTS + FAR_NP_SLOTS);
  localparam int RW          = $clog2(RETRY_DEPTH);

  typedef logic [AW:0] ptr_t;

  // Link state and receiver fields, registered on entry
  // The receive half and the state machine may be placed at the other edge of the die, and
  // their outputs leave registers there too. Everything from the receiver takes the same two
  // cycles, so its fields stay in step with each other.
  logic       clear, accept, active;
  logic [9:0] own_ack, far_ack;
  logic       own_nak, own_epoch, own_resend, own_hunt;
  logic [3:0] own_limit_p, own_limit_np, far_limit_p, far_limit_np;
  logic       far_valid, far_nak, far_epoch, far_p_valid, far_np_valid;
  logic [8:0] hold;
  logic       hold_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold         <= '0;
      hold_wait    <= 1'b0;
      clear        <= 1'b1;
      accept       <= 1'b0;
      active       <= 1'b0;
      own_ack      <= 10'h3FF;
      own_nak      <= 1'b0;
      own_epoch    <= 1'b0;
      own_limit_p  <= 4'(OWN_P_SLOTS);
      own_limit_np <= 4'(OWN_NP_SLOTS);
      own_resend   <= 1'b0;
      own_hunt     <= 1'b0;
      far_valid    <= 1'b0;
      far_ack      <= '0;
      far_nak      <= 1'b0;
      far_epoch    <= 1'b0;
      far_p_valid  <= 1'b0;
      far_limit_p  <= '0;
      far_np_valid <= 1'b0;
      far_limit_np <= '0;
    end else begin
      hold         <= (SEND_HOLD && hold_enable_in) ? hold_in : 9'd0;
      hold_wait    <= SEND_HOLD && hold_wait_in;
      clear        <= clear_in;
      accept       <= accept_in;
      active       <= active_in;
      own_ack      <= own_ack_in;
      own_nak      <= own_nak_in;
      own_epoch    <= own_epoch_in;
      own_limit_p  <= own_limit_p_in;
      own_limit_np <= own_limit_np_in;
      own_resend   <= own_resend_in;
      own_hunt     <= own_hunt_in;
      far_valid    <= far_valid_in;
      far_ack      <= far_ack_in;
      far_nak      <= far_nak_in;
      far_epoch    <= far_epoch_in;
      far_p_valid  <= far_p_valid_in;
      far_limit_p  <= far_limit_p_in;
      far_np_valid <= far_np_valid_in;
      far_limit_np <= far_limit_np_in;
    end
  end

  typedef struct packed {
    ptr_t       start;
    logic [6:0] beats;
    logic [3:0] tlps;                   // TLP count minus one
    logic       odd;                    // header and TLP words add up to an odd count
  } frame_t;

  // Core beats are registered on entry, and tx_ready and tx_credit_ok are registered on exit.
  // Ready therefore needs room for the beat in the input register and the beat taken in the
  // same cycle. The credit register counts the request in the input register and the one taken
  // in the same cycle, so it stays exact and a far end that grants a single slot still gets used.
  tlp_beat_t  in_beat;
  logic       in_valid;
  logic [1:0] in_class, core_class;
  logic [6:0] in_group, core_group;

  // Classes the port can carry
  assign core_class = !SEND_REQUESTS    ? CLASS_CPL
                    : !SEND_COMPLETIONS ? {1'b0, tx_class[0]}
                    :                     tx_class;
  assign core_group = SEND_COMPLETIONS ? tx_group : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_beat  <= '0;
      in_valid <= 1'b0;
      in_class <= '0;
      in_group <= '0;
    end else begin
      in_beat  <= tx_beat;
      in_valid <= tx_valid && tx_ready;
      in_class <= core_class;
      in_group <= core_group;
    end
  end

  // Credits of the far receiver
  logic [3:0] limit_p, limit_np, used_p, used_np, left_p, left_np;
  logic       in_sop_p, in_sop_np, take_p, take_np;

  assign left_p  = limit_p - used_p;
  assign left_np = limit_np - used_np;

  // Ring and TLP intake
  typedef enum logic [1:0] { IN_IDLE, IN_KEEP, IN_DROP } intake_t;

  intake_t     intake;
  ptr_t        wr_ptr, free_ptr, ring_used;
  logic        tlpq_empty, keep_beat, in_start;
  logic [5:0]  tlp_beats, tlpq_used, end_beats;
  logic [6:0]  tlp_words, end_words;
  logic [12:0] tlpq [TLPQ_DEPTH];
  logic [5:0]  tlpq_wr, tlpq_rd;
  logic [12:0] tlpq_head;

  assign ring_used  = wr_ptr - free_ptr;
  assign tlpq_used  = tlpq_wr - tlpq_rd;
  assign tlpq_empty = tlpq_wr == tlpq_rd;
  assign in_start   = in_beat.sop && intake != IN_KEEP;
  assign keep_beat  = in_valid && accept && (intake == IN_KEEP || in_start);
  assign in_sop_p   = keep_beat && in_beat.sop && in_class == CLASS_POSTED;
  assign in_sop_np  = keep_beat && in_beat.sop && in_class == CLASS_NP;
  assign take_p     = tx_valid && tx_ready && tx_beat.sop && core_class == CLASS_POSTED;
  assign take_np    = tx_valid && tx_ready && tx_beat.sop && core_class == CLASS_NP;
  assign end_beats  = in_beat.sop ? 6'd1 : tlp_beats + 6'd1;
  assign end_words  = (in_beat.sop ? 7'd0 : tlp_words) + (in_beat.hi_valid ? 7'd2 : 7'd1);

  // A class has credit when at least one slot is left after both pending requests
  function automatic logic slot_left(logic [3:0] left, logic stored, logic taken);
    return left >= 4'd3 || (left == 4'd2 && !(stored && taken)) || (left == 4'd1 && !stored && !taken);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_ready     <= 1'b0;
      tx_credit_ok <= '0;
    end else begin
      tx_ready     <= !accept || (ring_used <= ptr_t'(BUF_BEATS - 3) && tlpq_used <= 6'(TLPQ_DEPTH - 3));
      tx_credit_ok <= {slot_left(left_np, in_sop_np, take_np), slot_left(left_p, in_sop_p, take_p)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake    <= IN_IDLE;
      tlp_beats <= '0;
      tlp_words <= '0;
    end else if (in_valid) begin
      // A sender that flushes can cut a TLP the link had begun to drop, so a
      // first beat always starts a new TLP rather than waiting for an end
      if (in_beat.eop) begin
        intake <= IN_IDLE;
      end else if (in_start) begin
        intake <= accept ? IN_KEEP : IN_DROP;
      end else if (intake == IN_KEEP && !accept) begin
        intake <= IN_DROP;
      end
      if (keep_beat) begin
        tlp_beats <= end_beats;
        tlp_words <= end_words;
      end
    end else if (!accept && intake == IN_KEEP) begin
      intake <= IN_DROP;
    end
  end

  // Credits are taken when a request's first beat is stored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_p   <= '0;
      used_np  <= '0;
      limit_p  <= 4'(FAR_P_SLOTS);
      limit_np <= 4'(FAR_NP_SLOTS);
    end else if (clear) begin
      used_p   <= '0;
      used_np  <= '0;
      limit_p  <= 4'(FAR_P_SLOTS);
      limit_np <= 4'(FAR_NP_SLOTS);
    end else begin
      if (in_sop_p)     used_p   <= used_p + 4'd1;
      if (in_sop_np)    used_np  <= used_np + 4'd1;
      if (far_p_valid)  limit_p  <= far_limit_p;
      if (far_np_valid) limit_np <= far_limit_np;
    end
  end

`ifndef SYNTHESIS
  // The core offers a request only while its class shows credit
  credit_kept: assert property (@(posedge clk) disable iff (!rst_n || clear)
                                !(in_sop_p && limit_p == used_p) && !(in_sop_np && limit_np == used_np))
    else $error("link_tx: request stored without a credit of its class");

  // A TLP is only ever cut while the link drops it
  whole_tlp: assert property (@(posedge clk) disable iff (!rst_n || clear)
                              !(in_valid && in_beat.sop && intake == IN_KEEP))
    else $error("link_tx: first beat of a TLP while the last one is still being stored");
`endif

  // Length of the TLP in the intake, from its descriptor
  // A completion gives its dword count in beat 0, a request in beat 1 with the payload flag of
  // its type. A count that cannot fit a frame is never cut through.
  // A completion whose beat 1 names a TLP to follow (tx_group) shares its cut-through frame with
  // that TLP when it is 8 beats or longer and both fit, and frame_beats then counts both. The
  // source hands the second TLP's first beat over at most two cycles after the first TLP's last,
  // and the lead those 8 beats build covers the gap within the beat deadlines.
  logic       len_known, len_fits, tlp_completion, group, group_fits, len_beat, len_beat_fits;
  logic [6:0] len_words, group_words, frame_beats;

  assign len_beat      = in_beat.sop ? in_class == CLASS_CPL : tlp_beats == 6'd1 && !tlp_completion;
  assign len_beat_fits = in_beat.sop ? in_beat.data[42:32] <= 11'(FRAME_WORDS - 4)
                                     : !in_beat.data[11] || in_beat.data[10:0] <= 11'(FRAME_WORDS - 4);

  assign group_fits = in_group != 7'd0 && frame_beats >= 7'd8 && len_fits
                      && {1'b0, len_words} + {1'b0, in_group} <= 8'(FRAME_WORDS);

  function automatic logic [7:0] descriptor_words(logic [6:0] dwords, logic payload);
    return 8'd4 + (payload ? {1'b0, dwords} : 8'd0);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      len_known      <= 1'b0;
      len_fits       <= 1'b0;
      len_words      <= '0;
      frame_beats    <= '0;
      group          <= 1'b0;
      group_words    <= '0;
      tlp_completion <= 1'b0;
    end else if (keep_beat) begin
      if (in_beat.sop) begin
        tlp_completion <= in_class == CLASS_CPL;
        len_known      <= in_class == CLASS_CPL && !in_beat.eop;
      end else if (tlp_beats == 6'd1 && !tlp_completion) begin
        len_known      <= !in_beat.eop;
      end else if (in_beat.eop) begin
        len_known      <= 1'b0;
      end
      if (len_beat) begin
        len_fits  <= len_beat_fits;
        len_words <= 7'(in_beat.sop ? descriptor_words(in_beat.data[38:32], 1'b1)
                                    : descriptor_words(in_beat.data[6:0], in_beat.data[11]));
        frame_beats <= 7'((in_beat.sop ? descriptor_words(in_beat.data[38:32], 1'b1)
                                       : descriptor_words(in_beat.data[6:0], in_beat.data[11])) + 8'd1 >> 1);
        group       <= 1'b0;
      end else if (tlp_beats == 6'd1 && tlp_completion && group_fits) begin
        frame_beats <= frame_beats + 7'(({1'b0, in_group} + 8'd1) >> 1);
        group       <= 1'b1;
        group_words <= in_group;
      end
    end
  end

  // Complete TLPs wait in order for the planner; a TLP already sent cut through skips the queue.
  // Its end is registered before it moves the plan's start and is checked against the length.
  logic       tlpq_push, tlpq_pop, plan_direct, cut_live, cut_end, cut_end_q, start_cut;
  logic [5:0] end_beats_q;
  logic [6:0] end_words_q;

  assign cut_end   = keep_beat && in_beat.eop && (cut_live || start_cut);
  assign tlpq_push = keep_beat && in_beat.eop && !(cut_live || start_cut) && !plan_direct;
  assign tlpq_head = tlpq[tlpq_rd[4:0]];

  always_ff @(posedge clk) begin
    if (tlpq_push) tlpq[tlpq_wr[4:0]] <= {end_beats, end_words};
  end

  // Ring memory: hi_valid and the data of each beat
  logic          ram_rd_en;
  logic [AW-1:0] ram_rd_addr;
  logic [64:0]   ram_rd_data, ring_beat;

  sdp_ram #(.WIDTH(65), .DEPTH(BUF_BEATS)) ring (
    .clk     (clk),
    .wr_en   (keep_beat),
    .wr_addr (wr_ptr[AW-1:0]),
    .wr_data ({in_beat.hi_valid, in_beat.data}),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data)
  );

  // Plan of the next frame
  // The planner rests in the cycle a frame takes its plan, so that the take does not sit in
  // front of the length sum
  ptr_t       plan_start;
  logic [6:0] plan_beats, plan_words;
  logic [4:0] plan_tlps;
  logic       take_plan, plan_fits;

  assign plan_fits = !tlpq_empty && plan_tlps != 5'(MAX_FRAME_TLPS)
                   && ({1'b0, plan_words} + {1'b0, tlpq_head[6:0]}) <= 8'(FRAME_WORDS);
  assign tlpq_pop  = plan_fits && !take_plan;

  // A TLP that ends while the plan and the TLP queue are empty goes straight into the plan
  assign plan_direct = keep_beat && in_beat.eop && !(cut_live || start_cut) && tlpq_empty && plan_tlps == 5'd0
                       && !take_plan && !cut_end_q && end_words <= 7'(FRAME_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tlpq_wr    <= '0;
      tlpq_rd    <= '0;
      plan_start <= '0;
      plan_beats <= '0;
      plan_words <= '0;
      plan_tlps  <= '0;
      wr_ptr     <= '0;
    end else if (clear) begin
      tlpq_wr    <= '0;
      tlpq_rd    <= '0;
      plan_start <= '0;
      plan_beats <= '0;
      plan_words <= '0;
      plan_tlps  <= '0;
      wr_ptr     <= '0;
    end else begin
      if (keep_beat) wr_ptr <= wr_ptr + 1'b1;
      if (tlpq_push) tlpq_wr <= tlpq_wr + 6'd1;
      if (tlpq_pop)  tlpq_rd <= tlpq_rd + 6'd1;
      if (take_plan) begin
        plan_start <= plan_start + ptr_t'(plan_beats);
        plan_beats <= '0;
        plan_words <= '0;
        plan_tlps  <= '0;
      end else if (cut_end_q) begin
        plan_start <= plan_start + ptr_t'(end_beats_q);
      end else if (plan_direct) begin
        plan_beats <= {1'b0, end_beats};
        plan_words <= end_words;
        plan_tlps  <= 5'd1;
      end else if (tlpq_pop) begin
        plan_beats <= plan_beats + {1'b0, tlpq_head[12:7]};
        plan_words <= plan_words + tlpq_head[6:0];
        plan_tlps  <= plan_tlps + 5'd1;
      end
    end
  end

  // Retry table, one entry per unacknowledged frame
  logic [9:0] next_seq, acked, oldest_seq, replay_seq;
  logic [9:0] unacked;
  frame_t     table_mem [RETRY_DEPTH];
  frame_t     replay_entry, new_entry, fresh_entry, table_entry;
  ptr_t       oldest_start;
  logic [RW-1:0] cut_seq, table_seq;
  logic [5:0] base_beats;
  logic [6:0] cut_expect, next_expect;
  ptr_t       cut_base;
  logic       table_write, cut_wrong, cut_second, cut_tail, tail_lost, cut_done, base_tlps, base_parity;
  logic [1:0] tail_due;

  assign replay_entry = table_mem[replay_seq[RW-1:0]];
  assign oldest_start = table_mem[oldest_seq[RW-1:0]].start;
  assign new_entry    = '{start: plan_start, beats: plan_beats, tlps: 4'(plan_tlps - 5'd1),
                          odd: !plan_words[0]};
  assign fresh_entry  = start_cut ? '{start: plan_start, beats: frame_beats, tlps: {3'd0, group},
                                      odd: group ? len_words[0] == group_words[0] : !len_words[0]}
                                  : new_entry;

  // A cut-through frame's entry is rewritten as each of its TLPs ends, from the lengths really
  // stored, so a replay sends what the ring holds. The first TLP of a group is recorded alone
  // until the second one ends, which covers a second TLP that never comes.
  assign cut_wrong   = cut_end_q && end_words_q != cut_expect;
  assign table_write = take_plan || start_cut || cut_end_q;
  assign table_seq   = (take_plan || start_cut) ? next_seq[RW-1:0] : cut_seq;
  assign table_entry = (take_plan || start_cut) ? fresh_entry
                                                : '{start: cut_base, beats: {1'b0, base_beats} + {1'b0, end_beats_q},
                                                    tlps: {3'd0, base_tlps}, odd: base_parity == end_words_q[0]};

  always_ff @(posedge clk) begin
    if (table_write) table_mem[table_seq] <= table_entry;
  end

  // Header fields
  // Our receiver's fields pass two registers, so that the control frame's CRC is computed
  // from a registered header. Every header uses the same late copy, so what we record as
  // sent is what went out.
  typedef struct packed {
    logic [9:0] ack;
    logic       nak;
    logic       epoch;
    logic [3:0] limit_p;
    logic [3:0] limit_np;
    logic [8:0] hold;
  } fields_t;

  localparam fields_t FIELDS_RESET = '{ack: 10'h3FF, nak: 1'b0, epoch: 1'b0,
                                       limit_p: 4'(OWN_P_SLOTS), limit_np: 4'(OWN_NP_SLOTS), hold: 9'd0};

  fields_t     fields_early, fields;
  logic [31:0] control_word, control_crc, control_crc_early;
  logic [9:0]  sent_ack;
  logic [3:0]  sent_limit_p, sent_limit_np;
  logic        keepalive_due, ack_due, ack_new, limits_due, resend;
  logic [8:0]  sent_hold;
  logic        hold_due, run_owed;

  function automatic logic [31:0] control_header(fields_t f);
    return {HDR_CTRL, f.limit_p, f.limit_np, 1'b0, f.hold[8], f.ack, f.nak, f.epoch, f.hold[7:0]};
  endfunction

  function automatic logic [31:0] tlp_header(logic [9:0] seq, logic [3:0] tlps);
    return {HDR_TLP, seq, fields.ack, fields.nak, fields.epoch, tlps, seq[0] ? fields.limit_np : fields.limit_p};
  endfunction

  link_crc32 control_frame_crc (
    .crc_in  (CRC_INIT_ODD),
    .data    ({control_header(fields_early), 32'd0}),
    .crc_out (control_crc_early)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields_early <= FIELDS_RESET;
      fields       <= FIELDS_RESET;
      control_crc  <= '0;
    end else begin
      fields_early <= '{ack: own_ack, nak: own_nak, epoch: own_epoch, limit_p: own_limit_p,
                        limit_np: own_limit_np, hold: hold};
      fields       <= fields_early;
      control_crc  <= ~control_crc_early;
    end
  end

  assign control_word = control_header(fields);
  assign ack_new      = fields.ack != sent_ack;
  assign ack_due      = ack_new || resend;
  assign limits_due   = fields.limit_p != sent_limit_p || fields.limit_np != sent_limit_np;

  // Hold mask. Control frames are not replayed, so a change goes out at the next frame boundary
  // and the mask goes again after every resync run. Changes wait while a sweep's error
  // completions are still to leave.
  // The compare is registered from the next cycle's mask and last mask sent, which keeps it
  // off the pick.
  logic hold_due_q, hold_differs_sent, hold_differs_kept;

  assign hold_differs_sent = fields_early.hold != fields.hold;
  assign hold_differs_kept = fields_early.hold != sent_hold;

  assign hold_due = hold_due_q;

  // Output queue towards the PHY
  logic [63:0] out_mem [OUT_DEPTH];
  logic [3:0]  out_wr, out_rd, out_sent, out_count, out_queued, out_after, hold_mark;
  logic        out_push, out_room, hold_armed, first_beat, held, out_next;
  logic [1:0]  hold_beats;
  logic        emit_content;
  logic [63:0] out_data;

  // The queue is kept nearly empty, since the PHY's own FIFO covers the gaps and every beat
  // held here delays the NAKs and acks behind it. Up to three ring reads are in flight, and a
  // frame whose first beat is held keeps one beat more, so that its reads do not stall once the
  // hold ends.
  assign out_count     = out_wr - out_rd;
  assign out_queued    = out_count + 4'(tx_word_valid);

  // The room flags are registered from the queue's fill after this cycle, so the engine's
  // frame choice and ring reads start at a register and not at the queue pointers' subtract.
  // The fill counts the boundary stage too, which makes it out_wr - out_sent.
  logic [3:0] queued_next;
  logic       room_low, room_high;

  assign queued_next = out_wr + 4'(out_push) - out_sent - 4'(tx_word_valid && tx_word_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_low  <= 1'b1;
      room_high <= 1'b1;
    end else begin
      room_low  <= queued_next <= 4'(OUT_LOW);
      room_high <= queued_next <= 4'(OUT_LOW) + 4'd1;
    end
  end

  assign out_room = room_low || (hold_beats != 2'd1 && room_high);

  always_ff @(posedge clk) begin
    if (out_push) out_mem[out_wr[2:0]] <= out_data;
  end

  // Boundary register towards the PHY
  // tx_word_ready is a register of the PHY at the far edge of the die, so it only enables this
  // stage. The stage is loaded with the count the queue has after this cycle's push, and a beat
  // pushed into an empty queue goes straight in, so a beat reaches tx_word in the cycle it
  // would have reached the queue's head and the stage adds no latency. out_sent counts the
  // beats the PHY has taken.
  assign out_after = out_count + 4'(out_push);
  assign held      = active && hold_beats != 2'd1
                     && ((hold_armed && out_rd == hold_mark && out_after < 4'(hold_beats))
                         || (emit_content && first_beat && out_count == 4'd0));
  assign out_next  = out_after != 4'd0 && !held;

  always_ff @(posedge clk) begin
    if (!tx_word_valid || tx_word_ready) tx_word <= (out_count == 4'd0) ? out_data : out_mem[out_rd[2:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr        <= '0;
      out_rd        <= '0;
      out_sent      <= '0;
      tx_word_valid <= 1'b0;
    end else begin
      if (out_push) out_wr <= out_wr + 4'd1;
      if (tx_word_valid && tx_word_ready) out_sent <= out_sent + 4'd1;
      if (!tx_word_valid || tx_word_ready) begin
        out_rd        <= out_rd + 4'(out_next);
        tx_word_valid <= out_next;
      end
    end
  end

  // Engine
  typedef enum logic [2:0] { E_IDLE, E_RESYNC, E_FRAME, E_LAST, E_CRC } engine_t;
  typedef enum logic [2:0] { PICK_NONE, PICK_CONTROL, PICK_RUN, PICK_REPLAY, PICK_NEW, PICK_CUT } pick_t;

  engine_t    engine;
  ptr_t       cur_start;
  logic [9:0] cur_seq;
  logic [6:0] issue_left;
  logic [AW-1:0] read_addr;
  logic       ram_valid, ring_valid, carry_valid, cur_acked, cur_odd;
  logic [31:0] carry, crc, crc_next, crc_final, previous_hi;
  logic [5:0] resync_left;
  logic       start_resync, start_replay, start_control, start_new, frame_end, started;
  logic       emit_last, emit_control, emit_resync;
  logic [63:0] content_beat, crc_data, crc_feed;
  logic        crc_feed_valid;
  logic       kill, run_end, run_replay, adopt, replay_go, nak_pending, plan_ready, frame_cut;
  logic       cut_ready, cut_room, cur_cut, cut_wait, starved, abandon, start_fresh, next_ready;
  logic       cut_clear, cut_soon, soon_q, cut_go, plan_soon;
  logic       ack_late, ack_landed, cur_ack_new, run_cut;
  logic [5:0] cut_lead;
  logic [$clog2(ACK_RIDE_CYCLES+1)-1:0] landed_age;
  logic [$clog2(ACK_DUE_CYCLES+2)-1:0]  due_age;
  logic                                 ride_ok, due_stale;
  logic [15:0] abandons;
  logic [1:0] hunt_step;
  pick_t      pick, pick_q;
  logic       pick_hunt, act, nak_act, nak_late, timer_fire;
  logic       header_valid, header_nak, header_epoch;
  logic [9:0] header_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) drained <= 1'b1;
    else        drained <= engine == E_IDLE && !frame_cut && out_count == 4'd0 && !tx_word_valid;
  end

  assign plan_ready = plan_tlps != 5'd0 && unacked < 10'(RETRY_DEPTH);

  // A frame of one TLP may start before that TLP is complete when nothing complete is queued.
  // A TLP ending in this cycle goes to the planner instead, so the cut never races its queue
  // entry.
  assign cut_clear  = !cut_live && tlpq_empty && plan_tlps == 5'd0 && cut_room && unacked < 10'(RETRY_DEPTH);
  assign cut_ready  = cut_clear && intake == IN_KEEP && len_known && len_fits && !(in_valid && in_beat.eop);
  assign next_ready = plan_ready || cut_ready;

  // Early picks
  // The frame choice is registered, so a TLP is picked in the cycle it becomes ready in the plan
  // or in the intake and its frame starts in the next. A TLP that ends into an empty plan, or
  // whose length is in the beat being stored, is picked one cycle sooner, as it is stored, and
  // its frame starts in the cycle it becomes ready. Nothing else can change the plan or the
  // intake between the two cycles. A cut-through frame picked early reads its first beat as
  // the next is stored, a cycle closer than after the usual pick, so it starts only with that
  // next beat arriving and not marked for a group. A group's second TLP may start a cycle late,
  // which would starve a frame with so little lead, so a group frame keeps the usual pick.
  assign plan_soon = plan_direct && unacked < 10'(RETRY_DEPTH);
  assign cut_soon  = cut_clear && keep_beat && len_beat && len_beat_fits && !in_beat.eop;
  assign cut_go    = !soon_q || (in_valid && in_group == 7'd0);

  // A pending ack rides in the next TLP frame while our last frame that advanced the ack ended
  // less than ACK_RIDE_CYCLES ago, because the far replay timer restarted there and a frame of
  // 512 bytes still lands in time, or while the ack has been due for less than ACK_DUE_CYCLES.
  // Otherwise it goes out at once in a control frame.
  assign ack_late   = landed_age == ($bits(landed_age))'(ACK_RIDE_CYCLES);
  assign ack_landed = (start_control && ack_new) || (frame_end && cur_ack_new);
  assign due_stale  = due_age == ($bits(due_age))'(ACK_DUE_CYCLES);
  assign ride_ok    = !ack_late || ack_landed || !due_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_age  <= '0;
      due_age     <= '0;
      cur_ack_new <= 1'b0;
    end else begin
      if (clear || ack_landed) landed_age <= '0;
      else if (!ack_late)      landed_age <= landed_age + 1'b1;
      if (clear || !ack_due)   due_age <= '0;
      else if (!due_stale)     due_age <= due_age + 1'b1;
      if (start_fresh || start_replay) cur_ack_new <= ack_new;
    end
  end

  // Frame selection
  // While our receiver hunts we send two control frames with the NAK and then a resync run,
  // over and over. Otherwise a pending ack that no TLP frame can carry in time goes out in a
  // control frame, then come the resync run of a replay, the replay itself and new frames.
  // Every resync run is followed by a control frame, so a far receiver that leaves hunt at the
  // run has a good CRC to end its hunt deadline without waiting for the replayed frame.
  // The choice is registered and taken at the next frame boundary; events that change it (a
  // start, a NAK, the end of a run) void it for one cycle. A frame started in the cycle a NAK
  // arrives is cut in the next one with any other frame in progress.
  always_comb begin
    pick = PICK_NONE;
    if (!out_room) begin
    end else if (own_nak) begin
      if (hunt_step == 2'd2)                         pick = PICK_RUN;
      else if (fields.nak && fields.epoch == own_epoch) pick = PICK_CONTROL;
    end else if (ack_due && (!next_ready || !ride_ok)) begin
      pick = PICK_CONTROL;
    end else if (run_owed || hold_due) begin
      pick = PICK_CONTROL;
    end else if (nak_pending || timer_fire) begin
      pick = PICK_RUN;
    end else if (replay_seq != next_seq) begin
      pick = PICK_REPLAY;
    end else if (plan_ready || plan_soon) begin
      pick = PICK_NEW;
    end else if (cut_ready || cut_soon) begin
      pick = PICK_CUT;
    end else if (limits_due || keepalive_due) begin
      pick = PICK_CONTROL;
    end
  end

  assign act           = engine == E_IDLE && active && pick_hunt == own_nak;
  assign start_control = act && pick_q == PICK_CONTROL;
  assign start_resync  = act && pick_q == PICK_RUN;
  assign start_replay  = act && pick_q == PICK_REPLAY && replay_seq != next_seq && !cut_live;
  assign start_new     = act && pick_q == PICK_NEW;
  assign start_cut     = act && pick_q == PICK_CUT && cut_go;
  assign start_fresh   = start_new || start_cut;
  assign started       = start_control || start_resync || start_replay || start_fresh;
  assign take_plan     = start_new;

  // Hold flag of the next cycle, as the last mask sent will then stand
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_due_q <= 1'b0;
    else
      hold_due_q <= !(SEND_HOLD && hold_wait_in) &&
                    (clear ? fields_early.hold != 9'd0 : start_control ? hold_differs_sent : hold_differs_kept);
  end

  // Realignment of ring beats behind the header word
  // The ring's output is registered once more, since the EBR's own clock-to-out is long
  always_comb begin
    emit_content = 1'b0;
    content_beat = ring_beat[63:0];
    if (engine == E_FRAME && ring_valid) begin
      if (carry_valid) begin
        emit_content = 1'b1;
        content_beat = {ring_beat[31:0], carry};
      end else if (ring_beat[64]) begin
        emit_content = 1'b1;
      end
    end
  end

  assign emit_last    = (engine == E_CRC || (engine == E_LAST && !crc_feed_valid)) && out_count < 4'(OUT_DEPTH);
  assign emit_control = start_control;
  assign emit_resync  = engine == E_RESYNC && out_room;
  assign run_end      = emit_resync && resync_left == 6'd1;

  // Odd frames are fed to the CRC one word behind the output, starting with a zero word. Each
  // step is registered before the CRC takes it, so the beat's realignment and the CRC's XOR
  // trees fall in different cycles.
  assign crc_data = cur_odd ? {content_beat[31:0], previous_hi} : content_beat;

  link_crc32 frame_crc (
    .crc_in  (crc),
    .data    (crc_feed),
    .crc_out (crc_next)
  );

  // The beat is chosen by the engine state alone, so the queue's fill level gates only the write
  always_comb begin
    case (engine)
      E_FRAME:  out_data = content_beat;
      E_LAST:   out_data = {WORD_IDLE, ~crc};
      E_CRC:    out_data = carry_valid ? {crc_final, carry} : {WORD_IDLE, crc_final};
      E_RESYNC: out_data = {WORD_RESYNC, WORD_RESYNC};
      default:  out_data = {control_crc, control_word};
    endcase
    out_push = emit_content || emit_last || emit_control || emit_resync;
  end

  // A new frame reads its first beat in the cycle it starts, from the plan's start. A cut-through
  // frame reads only beats already written, and its CRC waits for the TLP's end.
  // Should the next beat be missing while the output queue needs one, the frame is abandoned
  // before the PHY can run dry inside it.
  assign cut_wait    = cur_cut && cut_live;
  assign frame_end   = emit_last;
  assign ram_rd_en   = start_fresh
                       || (engine == E_FRAME && issue_left != 7'd0 && out_room && (!cut_wait || cut_lead != 6'd0));
  assign ram_rd_addr = start_fresh ? plan_start[AW-1:0] : read_addr;
  assign starved     = engine == E_FRAME && cut_wait && out_room
                       && (issue_left != 7'd0 ? cut_lead == 6'd0 : !ram_valid && !ring_valid);
  assign abandon     = starved || ((cut_wrong || tail_lost) && cur_cut && engine == E_FRAME);

  // Acknowledgements and NAKs from the far end
  // The far header's fields are compared as they arrive and applied a cycle later. Acks only
  // move forward, so a compare made against the ack of the header just before still holds.
  logic [9:0] ack_step, header_ack_next;
  logic       progress, header_past_replay, limit_hit;
  logic       nak_epoch_seen;
  logic [2:0] replays;

  assign ack_step = far_ack - acked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid       <= 1'b0;
      header_ack         <= '0;
      header_ack_next    <= '0;
      header_nak         <= 1'b0;
      header_epoch       <= 1'b0;
      progress           <= 1'b0;
      header_past_replay <= 1'b0;
    end else begin
      header_valid       <= far_valid && !clear;
      header_ack         <= far_ack;
      header_ack_next    <= far_ack + 10'd1;
      header_nak         <= far_nak;
      header_epoch       <= far_epoch;
      progress           <= far_valid && !clear && ack_step != 10'd0 && ack_step <= unacked;
      header_past_replay <= ((far_ack - replay_seq) & 10'h3FF) < 10'(RETRY_FRAMES);
    end
  end

  // The count of unacknowledged frames is registered from the next sequence and the next oldest
  // frame, since the frame choice and the replay rules all test it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)     unacked <= '0;
    else if (clear) unacked <= '0;
    else            unacked <= next_seq - (progress ? header_ack_next : oldest_seq) + 10'(start_fresh);
  end

  assign nak_act = header_valid && header_nak && header_epoch != nak_epoch_seen;
  assign kill    = nak_late && (engine == E_FRAME || engine == E_LAST || engine == E_CRC);

  // A resync run under way when a replay falls due serves as the replay's run. The run of an
  // abandoned frame does not, since a far receiver that took some of its R words as frame words
  // may never see 68 of them in a row.
  assign adopt     = engine == E_RESYNC && !run_replay && !run_cut && !own_nak && (nak_pending || timer_fire);
  assign replay_go = (start_resync && !own_nak) || adopt;
  assign limit_hit = replay_go && unacked != 10'd0 && replays == 3'(REPLAY_LIMIT);

  // Replay timer and keepalive timer
  // The replay timer runs from the later of the last ack progress and the last end of the
  // oldest unacknowledged frame. It rests while a replay is under way, while our receiver hunts
  // and during any resync run, because the far end's ack may then be waiting behind its replay.
  logic [$clog2(REPLAY_CYCLES+1)-1:0]    replay_timer;
  logic [$clog2(KEEPALIVE_CYCLES+1)-1:0] keepalive_timer;
  logic                                  oldest_end, replaying, end_armed;
  logic [3:0]                            end_mark;

  // The oldest frame's end counts when its last beat leaves for the PHY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_armed <= 1'b0;
      end_mark  <= '0;
    end else if (clear) begin
      end_armed <= 1'b0;
    end else if (frame_end && cur_seq == oldest_seq) begin
      end_armed <= 1'b1;
      end_mark  <= out_wr + 4'd1;
    end else if (oldest_end) begin
      end_armed <= 1'b0;
    end
  end

  assign timer_fire    = replay_timer == ($bits(replay_timer))'(REPLAY_CYCLES) && unacked != 10'd0;
  assign keepalive_due = keepalive_timer == ($bits(keepalive_timer))'(KEEPALIVE_CYCLES);
  assign oldest_end    = end_armed && out_sent == end_mark;
  assign replaying     = replay_seq != next_seq || engine == E_RESYNC || replay_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_timer    <= '0;
      keepalive_timer <= '0;
    end else begin
      if (clear || !active || unacked == 10'd0 || progress || oldest_end || replaying || own_nak)
        replay_timer <= '0;
      else if (!timer_fire)
        replay_timer <= replay_timer + 1'b1;

      if (clear || !active || start_fresh || start_replay || start_control)
        keepalive_timer <= '0;
      else if (!keepalive_due)
        keepalive_timer <= keepalive_timer + 1'b1;
    end
  end

  assign cur_acked = ((acked - cur_seq) & 10'h3FF) < 10'd512;

  // Space is freed up to the oldest unacknowledged frame, never past a frame being read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_ptr <= '0;
    end else if (clear) begin
      free_ptr <= '0;
    end else if ((engine == E_FRAME || engine == E_LAST || engine == E_CRC) && cur_acked) begin
      free_ptr <= cur_start;
    end else if (unacked != 10'd0) begin
      free_ptr <= oldest_start;
    end else begin
      free_ptr <= plan_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine         <= E_IDLE;
      cur_start      <= '0;
      cur_seq        <= '0;
      issue_left     <= '0;
      read_addr      <= '0;
      ram_valid      <= 1'b0;
      ring_valid     <= 1'b0;
      ring_beat      <= '0;
      carry_valid    <= 1'b0;
      carry          <= '0;
      crc            <= CRC_INIT;
      crc_feed       <= '0;
      crc_feed_valid <= 1'b0;
      crc_final      <= '0;
      previous_hi    <= '0;
      cur_odd        <= 1'b0;
      resync_left    <= '0;
      run_replay     <= 1'b0;
      run_cut        <= 1'b0;
      nak_pending    <= 1'b0;
      hunt_step      <= '0;
      pick_q         <= PICK_NONE;
      soon_q         <= 1'b0;
      pick_hunt      <= 1'b0;
      nak_late       <= 1'b0;
      next_seq       <= '0;
      acked          <= 10'h3FF;
      oldest_seq     <= '0;
      replay_seq     <= '0;
      replays        <= '0;
      nak_epoch_seen <= 1'b0;
      sent_ack       <= 10'h3FF;
      sent_limit_p   <= 4'(OWN_P_SLOTS);
      sent_limit_np  <= 4'(OWN_NP_SLOTS);
      resend         <= 1'b0;
      sent_hold      <= '0;
      run_owed       <= 1'b0;
      frame_cut      <= 1'b0;
    end else if (clear) begin
      engine         <= E_IDLE;
      ram_valid      <= 1'b0;
      ring_valid     <= 1'b0;
      carry_valid    <= 1'b0;
      crc_feed_valid <= 1'b0;
      run_replay     <= 1'b0;
      run_cut        <= 1'b0;
      nak_pending    <= 1'b0;
      hunt_step      <= '0;
      pick_q         <= PICK_NONE;
      soon_q         <= 1'b0;
      nak_late       <= 1'b0;
      next_seq       <= '0;
      acked          <= 10'h3FF;
      oldest_seq     <= '0;
      replay_seq     <= '0;
      replays        <= '0;
      nak_epoch_seen <= 1'b0;
      sent_ack       <= 10'h3FF;
      sent_limit_p   <= 4'(OWN_P_SLOTS);
      sent_limit_np  <= 4'(OWN_NP_SLOTS);
      resend         <= 1'b0;
      sent_hold      <= '0;
      run_owed       <= 1'b0;
      frame_cut      <= 1'b0;
    end else begin
      ram_valid  <= ram_rd_en;
      ring_valid <= ram_valid && !kill && !abandon;
      ring_beat  <= ram_rd_data;
      pick_q     <= (started || nak_act || run_end || adopt) ? PICK_NONE : pick;
      soon_q     <= !cut_ready;
      pick_hunt  <= own_nak;
      nak_late   <= nak_act;

      // Far fields, in wire order; a header without nak marks its epoch as handled
      if (header_valid) nak_epoch_seen <= header_epoch;
      if (progress) begin
        acked      <= header_ack;
        oldest_seq <= header_ack_next;
        if (header_past_replay) replay_seq <= header_ack_next;
      end

      // Four replays without progress end the link; a NAK with nothing to replay only resyncs
      if (nak_act) nak_pending <= 1'b1;
      if (progress) replays <= '0;
      if (replay_go) begin
        nak_pending <= 1'b0;
        run_replay  <= 1'b1;
        if (unacked != 10'd0 && replays != 3'(REPLAY_LIMIT))
          replays <= (progress ? 3'd0 : replays) + 3'd1;
      end

      // Hunt round: control, control, resync run
      if (own_hunt) hunt_step <= '0;
      else if (started && own_nak) hunt_step <= (hunt_step == 2'd2) ? 2'd0 : hunt_step + 2'd1;

      // Header fields sent
      if (own_resend) resend <= 1'b1;
      if (start_fresh || start_replay || start_control) begin
        resend   <= own_resend;
        sent_ack <= fields.ack;
      end
      if (start_control || ((start_fresh || start_replay) && !(start_fresh ? next_seq[0] : replay_seq[0])))
        sent_limit_p <= fields.limit_p;
      if (start_control || ((start_fresh || start_replay) && (start_fresh ? next_seq[0] : replay_seq[0])))
        sent_limit_np <= fields.limit_np;
      if (start_control) sent_hold <= fields.hold;
      if (start_control) run_owed <= 1'b0;
      else if (run_end)  run_owed <= 1'b1;

      if (crc_feed_valid) crc <= crc_next;
      crc_feed_valid <= 1'b0;

      if (emit_content) begin
        crc_feed       <= crc_data;
        crc_feed_valid <= 1'b1;
        previous_hi    <= content_beat[63:32];
        if (carry_valid) begin
          carry_valid <= ring_beat[64];
          carry       <= ring_beat[63:32];
        end
      end else if (engine == E_FRAME && ring_valid) begin
        carry_valid <= 1'b1;
        carry       <= ring_beat[31:0];
      end

      if (ram_rd_en) begin
        issue_left <= issue_left - 7'd1;
        read_addr  <= read_addr + 1'b1;
      end

      case (engine)
        E_IDLE: begin
          if (start_resync) begin
            engine      <= E_RESYNC;
            resync_left <= 6'(RESYNC_BEATS);
            run_replay  <= !own_nak;
          end else if (start_replay || start_fresh) begin
            engine      <= E_FRAME;
            cur_start   <= start_fresh ? fresh_entry.start : replay_entry.start;
            cur_odd     <= start_fresh ? fresh_entry.odd : replay_entry.odd;
            previous_hi <= '0;
            cur_seq     <= start_fresh ? next_seq : replay_seq;
            issue_left  <= start_fresh ? fresh_entry.beats - 7'd1 : replay_entry.beats;
            read_addr   <= start_fresh ? plan_start[AW-1:0] + 1'b1 : replay_entry.start[AW-1:0];
            carry_valid <= 1'b1;
            carry       <= start_fresh ? tlp_header(next_seq, fresh_entry.tlps)
                                       : tlp_header(replay_seq, replay_entry.tlps);
            crc         <= (start_fresh ? fresh_entry.odd : replay_entry.odd) ? CRC_INIT_ODD : CRC_INIT;
            replay_seq  <= replay_seq + 10'd1;
            if (start_fresh) next_seq <= next_seq + 10'd1;
          end else if (frame_cut && !active) begin
            engine      <= E_RESYNC;
            resync_left <= 6'(RESYNC_BEATS);
            run_cut     <= 1'b1;
          end
        end
        E_RESYNC: begin
          if (emit_resync) resync_left <= resync_left - 6'd1;
          if (run_end && (run_replay || adopt)) replay_seq <= progress ? header_ack_next : oldest_seq;
          if (run_end) begin
            run_replay <= 1'b0;
            run_cut    <= 1'b0;
            frame_cut  <= 1'b0;
          end

          // A retrain cuts the run at once, since a far receiver in sync sees it as harmless,
          // except behind a frame cut short, where the TS would land inside the frame
          if (run_end || (!active && !frame_cut)) engine <= E_IDLE;
        end
        // An odd frame's last word takes one more CRC step, whose result is registered before
        // the CRC word is queued. An even frame's CRC word goes out from the CRC register.
        E_FRAME: if (issue_left == 7'd0 && !ram_valid && !ring_valid && !cut_wait) begin
          engine         <= E_LAST;
          crc_feed       <= {carry, previous_hi};
          crc_feed_valid <= carry_valid;
        end
        E_LAST: begin
          crc_final <= crc_feed_valid ? ~crc_next : ~crc;
          engine    <= emit_last ? E_IDLE : E_CRC;
        end
        E_CRC:   if (emit_last) engine <= E_IDLE;
        default: engine <= E_IDLE;
      endcase

      // A NAK abandons the frame in progress, since the far receiver discards it
      if (kill) begin
        frame_cut      <= 1'b1;
        engine         <= E_IDLE;
        issue_left     <= '0;
        crc_feed_valid <= 1'b0;
      end

      // A starved cut-through frame ends in a resync run, which the far receiver takes as the
      // frame's end, and goes again from the ring once its TLP is complete. The run is not a
      // replay, so it counts towards no replay limit.
      if (abandon && !kill) begin
        run_cut        <= 1'b1;
        frame_cut      <= 1'b1;
        engine         <= E_RESYNC;
        resync_left    <= 6'(RESYNC_BEATS);
        run_replay     <= 1'b0;
        issue_left     <= '0;
        crc_feed_valid <= 1'b0;
        replay_seq     <= cur_seq;
      end
    end
  end

  // Hold of a frame's first beat
  // Beat k of a frame must reach the PHY within D(k) core cycles of the first, D = 1, 2, 4, 5, 7,
  // 9, 10, 11 for k = 1 to 8 on six lanes and at least 4k on two. The beats go one per cycle,
  // but the CRC word comes one cycle after the last TLP word, or two when they share a beat (an
  // odd frame), and each pair of odd TLPs costs a cycle. On six lanes this misses D only in odd
  // frames of up to six ring beats, so their first beat waits until two beats are queued, and
  // in the frame of a lone 4-word TLP until all three are.
  function automatic logic [1:0] frame_hold(logic [6:0] beats, logic odd);
    if (LANES != UP_LANES) return 2'd1;
    if (beats == 7'd2)     return 2'd3;
    return (odd && beats <= 7'd6) ? 2'd2 : 2'd1;
  endfunction

  // The hold ends once out_rd has passed its beat, a cycle after the beat left the queue, so
  // tx_word_ready does not reach it. At most eight beats are ahead of the held one, so out_rd
  // can only pass hold_mark by leaving it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_armed <= 1'b0;
      hold_mark  <= '0;
      hold_beats <= 2'd1;
      first_beat <= 1'b0;
    end else if (clear) begin
      hold_armed <= 1'b0;
      first_beat <= 1'b0;
    end else begin
      if (start_fresh || start_replay) begin
        first_beat <= 1'b1;
        hold_beats <= start_fresh ? frame_hold(fresh_entry.beats, fresh_entry.odd)
                                  : frame_hold(replay_entry.beats, replay_entry.odd);
      end else if (emit_content) begin
        first_beat <= 1'b0;
      end
      if (emit_content && first_beat) begin
        hold_armed <= 1'b1;
        hold_mark  <= out_wr;
      end else if (out_rd == hold_mark + 4'd1) begin
        hold_armed <= 1'b0;
      end
    end
  end

  // Cut-through state
  // cut_live holds from the start of a cut-through frame until the last beat of its last TLP is
  // stored, and cut_lead counts the beats stored but not yet read for the frame. In a group frame
  // cut_second holds until the first TLP ends and cut_tail until the second one does, and the
  // base fields hold what the frame's entry has ahead of the TLP being stored. A first TLP of the
  // wrong length, or a second one that has not started two cycles after the first ended, ends
  // the group, and the frame is abandoned.
  assign tail_lost = tail_due[1] && cut_tail && !(keep_beat && in_beat.sop);
  assign cut_done  = (cut_end_q && (!cut_second || cut_wrong)) || tail_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_live    <= 1'b0;
      cut_lead    <= '0;
      cut_seq     <= '0;
      cut_room    <= 1'b0;
      cur_cut     <= 1'b0;
      abandons    <= '0;
      cut_end_q   <= 1'b0;
      end_beats_q <= '0;
      end_words_q <= '0;
      cut_second  <= 1'b0;
      cut_tail    <= 1'b0;
      tail_due    <= '0;
      cut_expect  <= '0;
      next_expect <= '0;
      cut_base    <= '0;
      base_beats  <= '0;
      base_tlps   <= 1'b0;
      base_parity <= 1'b0;
    end else if (clear) begin
      cut_live   <= 1'b0;
      cut_lead   <= '0;
      cut_room   <= 1'b0;
      cur_cut    <= 1'b0;
      cut_end_q  <= 1'b0;
      cut_second <= 1'b0;
      cut_tail   <= 1'b0;
      tail_due   <= '0;
    end else begin
      cut_end_q   <= cut_end;
      end_beats_q <= end_beats;
      end_words_q <= end_words;
      cut_room <= ring_used <= ptr_t'(BUF_BEATS - 3 - 64) && tlpq_used <= 6'(TLPQ_DEPTH - 4);
      if (start_cut) begin
        cut_seq  <= next_seq[RW-1:0];
        cut_lead <= tlp_beats + 6'(keep_beat) - 6'd1;
      end else begin
        cut_lead <= cut_lead + 6'(keep_beat && cut_live && !cut_done) - 6'(ram_rd_en);
      end
      if (cut_done)       cut_live <= 1'b0;
      else if (start_cut) cut_live <= 1'b1;

      // Group bookkeeping
      if (start_cut) begin
        cut_second  <= group;
        cut_expect  <= len_words;
        next_expect <= group_words;
        cut_base    <= plan_start;
        base_beats  <= '0;
        base_tlps   <= 1'b0;
        base_parity <= 1'b0;
      end else if (cut_end_q && cut_second) begin
        cut_second <= 1'b0;
        if (!cut_wrong) begin
          cut_tail    <= 1'b1;
          cut_expect  <= next_expect;
          base_beats  <= end_beats_q;
          base_tlps   <= 1'b1;
          base_parity <= end_words_q[0];
        end
      end else if (cut_end_q || tail_lost) begin
        cut_tail <= 1'b0;
      end
      tail_due <= {tail_due[0] && !(keep_beat && in_beat.sop), cut_end && (cut_second || (start_cut && group))};
      if (start_cut)                                       cur_cut <= 1'b1;
      else if (start_new || start_replay || kill || abandon || frame_end) cur_cut <= 1'b0;
      if (abandon && !kill) abandons <= abandons + 16'd1;
    end
  end

`ifndef SYNTHESIS
  // The core delivers a TLP's beats back to back, so a cut-through frame never starves while
  // the link is up. Once the link stops accepting, the rest of the TLP is dropped and its frame
  // is abandoned on purpose. A case that starves one on purpose sets starve_expected.
  bit starve_expected = 1'b0;

  cut_fed: assert property (@(posedge clk) disable iff (!rst_n || clear || !accept || starve_expected) !abandon)
    else $error("link_tx: a cut-through frame ran out of beats and was abandoned");

  room_exact: assert property (@(posedge clk) disable iff (!rst_n)
                               out_room == (out_queued <= 4'(OUT_LOW) + 4'(hold_beats != 2'd1)))
    else $error("link_tx: the registered room flag differs from the queue's fill");

  cut_length: assert property (@(posedge clk) disable iff (!rst_n || clear) !cut_wrong)
    else $error("link_tx: a TLP sent cut through is not as long as its descriptor says");

  hold_due_exact: assert property (@(posedge clk) disable iff (!rst_n)
                                   hold_due_q == (fields.hold != sent_hold && !hold_wait))
    else $error("link_tx: the registered hold flag differs from the mask and the last mask sent");

  group_follows: assert property (@(posedge clk) disable iff (!rst_n || clear || !accept || starve_expected) !tail_lost)
    else $error("link_tx: the second TLP of a group came more than two cycles after the first");
`endif

  // Events, registered before they leave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent     <= 1'b0;
      replay_started <= 1'b0;
      nak_taken      <= 1'b0;
      replay_limit   <= 1'b0;
    end else begin
      frame_sent     <= start_fresh || start_replay;
      replay_started <= replay_go && unacked != 10'd0 && replays != 3'(REPLAY_LIMIT);
      nak_taken      <= nak_act;
      replay_limit   <= limit_hit && !clear;
    end
  end

endmodule
