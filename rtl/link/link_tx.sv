// Transmit half of the link layer
//
// TLPs from the core are stored whole in one EBR ring, which is also the retry
// buffer: a frame is a run of consecutive TLPs in the ring and its space is
// freed only when the far end acknowledges it. A planner gathers complete TLPs
// into the next frame while the current one goes out, so a frame never waits for
// data. The engine sends frames, control frames and resync runs as 64-bit beats,
// each frame starting on a beat boundary, and computes the CRC as it goes.
module link_tx
  import bridge_pkg::*;
  import link_crc_pkg::*;
#(
  parameter int BUF_BEATS     = 512,
  parameter int REPLAY_CYCLES = REPLAY_DN_CYCLES,
  parameter int FAR_P_SLOTS   = DN_RX_POSTED_SLOTS,
  parameter int FAR_NP_SLOTS  = DN_RX_NP_SLOTS,
  parameter int OWN_P_SLOTS   = DN_RX_POSTED_SLOTS,
  parameter int OWN_NP_SLOTS  = DN_RX_NP_SLOTS
) (
  input  logic        clk,
  input  logic        rst_n,

  // Link state
  input  logic        clear,            // training: drop every frame and TLP
  input  logic        accept,           // link up: TLPs are stored, else dropped
  input  logic        active,           // the engine may start frames
  output logic        drained,          // nothing in progress and nothing waiting for the PHY

  // Core
  input  tlp_beat_t   tx_beat,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [1:0]  tx_class,
  output logic [1:0]  tx_credit_ok,

  // Fields of our receiver
  input  logic [9:0]  own_ack,
  input  logic        own_nak,
  input  logic        own_epoch,
  input  logic [3:0]  own_limit_p,
  input  logic [3:0]  own_limit_np,
  input  logic        own_resend,       // a duplicate arrived, so our ack goes out again
  input  logic        own_hunt,         // our receiver has just entered hunt

  // Fields of every good header from the far end
  input  logic        far_valid,
  input  logic [9:0]  far_ack,
  input  logic        far_nak,
  input  logic        far_epoch,
  input  logic        far_p_valid,
  input  logic [3:0]  far_limit_p,
  input  logic        far_np_valid,
  input  logic [3:0]  far_limit_np,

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
  localparam int FRAME_WORDS = MAX_FRAME_WORDS - 2;
  localparam int RESYNC_BEATS = RESYNC_SEND_WORDS / 2;

  typedef logic [AW:0] ptr_t;

  typedef struct packed {
    ptr_t       start;
    logic [6:0] beats;
    logic [3:0] tlps;                   // TLP count minus one
    logic       odd;                    // header and TLP words add up to an odd count
  } frame_t;

  // Credits of the far receiver
  logic [3:0] limit_p, limit_np, used_p, used_np;
  logic       credit_p, credit_np;

  assign credit_p     = (limit_p - used_p) != 4'd0;
  assign credit_np    = (limit_np - used_np) != 4'd0;
  assign tx_credit_ok = {credit_np, credit_p};

  // Ring and TLP intake
  typedef enum logic [1:0] { IN_IDLE, IN_KEEP, IN_DROP } intake_t;

  intake_t     intake;
  ptr_t        wr_ptr, free_ptr;
  logic        space_ok, class_ok, tlpq_full, tlpq_empty, sop_ok, keep_beat;
  logic [5:0]  tlp_beats;
  logic [6:0]  tlp_words;
  logic [12:0] tlpq [TLPQ_DEPTH];
  logic [5:0]  tlpq_wr, tlpq_rd;
  logic [12:0] tlpq_head;

  assign space_ok   = (wr_ptr - free_ptr) < ptr_t'(BUF_BEATS);
  assign tlpq_full  = (tlpq_wr - tlpq_rd) == 6'(TLPQ_DEPTH);
  assign tlpq_empty = tlpq_wr == tlpq_rd;
  assign class_ok   = (tx_class == CLASS_POSTED) ? credit_p
                    : (tx_class == CLASS_NP)     ? credit_np : 1'b1;
  assign sop_ok     = class_ok && !tlpq_full && space_ok;

  always_comb begin
    tx_ready = 1'b1;
    if (accept) begin
      case (intake)
        IN_KEEP: tx_ready = space_ok;
        IN_IDLE: tx_ready = !tx_beat.sop || sop_ok;
        default: tx_ready = 1'b1;
      endcase
    end
  end

  assign keep_beat = tx_valid && tx_ready && accept
                   && (intake == IN_KEEP || (intake == IN_IDLE && tx_beat.sop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake    <= IN_IDLE;
      tlp_beats <= '0;
      tlp_words <= '0;
    end else if (tx_valid && tx_ready) begin
      if (tx_beat.eop) begin
        intake <= IN_IDLE;
      end else if (intake == IN_IDLE && tx_beat.sop) begin
        intake <= accept ? IN_KEEP : IN_DROP;
      end else if (intake == IN_KEEP && !accept) begin
        intake <= IN_DROP;
      end
      if (keep_beat) begin
        tlp_beats <= tx_beat.sop ? 6'd1 : tlp_beats + 6'd1;
        tlp_words <= (tx_beat.sop ? 7'd0 : tlp_words) + (tx_beat.hi_valid ? 7'd2 : 7'd1);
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
      if (keep_beat && tx_beat.sop && tx_class == CLASS_POSTED) used_p  <= used_p + 4'd1;
      if (keep_beat && tx_beat.sop && tx_class == CLASS_NP)     used_np <= used_np + 4'd1;
      if (far_p_valid)  limit_p  <= far_limit_p;
      if (far_np_valid) limit_np <= far_limit_np;
    end
  end

  // Complete TLPs wait in order for the planner
  logic tlpq_push, tlpq_pop;

  assign tlpq_push = keep_beat && tx_beat.eop;
  assign tlpq_head = tlpq[tlpq_rd[4:0]];

  always_ff @(posedge clk) begin
    if (tlpq_push) tlpq[tlpq_wr[4:0]] <= {tx_beat.sop ? 6'd1 : tlp_beats + 6'd1,
                                          (tx_beat.sop ? 7'd0 : tlp_words) + (tx_beat.hi_valid ? 7'd2 : 7'd1)};
  end

  // Ring memory: hi_valid and the data of each beat
  logic          ram_rd_en;
  logic [AW-1:0] ram_rd_addr;
  logic [64:0]   ram_rd_data, ring_beat;

  sdp_ram #(.WIDTH(65), .DEPTH(BUF_BEATS)) ring (
    .clk     (clk),
    .wr_en   (keep_beat),
    .wr_addr (wr_ptr[AW-1:0]),
    .wr_data ({tx_beat.hi_valid, tx_beat.data}),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data)
  );

  // Plan of the next frame
  ptr_t       plan_start;
  logic [6:0] plan_beats, plan_words;
  logic [4:0] plan_tlps;
  logic       take_plan;
  logic [6:0] base_beats, base_words;
  logic [4:0] base_tlps;

  assign base_beats = take_plan ? 7'd0 : plan_beats;
  assign base_words = take_plan ? 7'd0 : plan_words;
  assign base_tlps  = take_plan ? 5'd0 : plan_tlps;
  assign tlpq_pop   = !tlpq_empty && base_tlps != 5'(MAX_FRAME_TLPS)
                    && ({1'b0, base_words} + {1'b0, tlpq_head[6:0]}) <= 8'(FRAME_WORDS);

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
      if (take_plan) plan_start <= plan_start + ptr_t'(plan_beats);
      plan_beats <= base_beats + (tlpq_pop ? {1'b0, tlpq_head[12:7]} : 7'd0);
      plan_words <= base_words + (tlpq_pop ? tlpq_head[6:0] : 7'd0);
      plan_tlps  <= base_tlps + (tlpq_pop ? 5'd1 : 5'd0);
    end
  end

  // Retry table, one entry per unacknowledged frame
  logic [9:0] next_seq, acked, replay_seq;
  logic [9:0] unacked;
  frame_t     table_mem [RETRY_FRAMES];
  frame_t     replay_entry, new_entry;
  ptr_t       oldest_start;

  assign unacked      = next_seq - acked - 10'd1;
  assign replay_entry = table_mem[replay_seq[5:0]];
  assign oldest_start = table_mem[6'(acked + 10'd1)].start;
  assign new_entry    = '{start: plan_start, beats: plan_beats, tlps: 4'(plan_tlps - 5'd1),
                          odd: !plan_words[0]};

  always_ff @(posedge clk) begin
    if (take_plan) table_mem[next_seq[5:0]] <= new_entry;
  end

  // Header fields
  logic [9:0] sent_ack;
  logic       sent_nak, sent_epoch;
  logic [3:0] sent_limit_p, sent_limit_np;
  logic       keepalive_due, urgent, fields_due, resend, after_resync;

  assign urgent     = own_nak != sent_nak || own_epoch != sent_epoch;
  assign fields_due = urgent || own_ack != sent_ack || own_limit_p != sent_limit_p
                   || own_limit_np != sent_limit_np || keepalive_due || resend;

  function automatic logic [31:0] tlp_header(logic [9:0] seq, logic [3:0] tlps);
    return {HDR_TLP, seq, own_ack, own_nak, own_epoch, tlps, seq[0] ? own_limit_np : own_limit_p};
  endfunction

  function automatic logic [31:0] control_header();
    return {HDR_CTRL, own_limit_p, own_limit_np, 2'b00, own_ack, own_nak, own_epoch, 8'h00};
  endfunction

  // Output queue towards the PHY
  logic [63:0] out_mem [OUT_DEPTH];
  logic [3:0]  out_wr, out_rd, out_count;
  logic        out_push, out_room;
  logic [63:0] out_data;

  assign out_count     = out_wr - out_rd;
  assign out_room      = out_count <= 4'(OUT_DEPTH - 3);
  assign tx_word       = out_mem[out_rd[2:0]];
  assign tx_word_valid = out_count != 4'd0;

  always_ff @(posedge clk) begin
    if (out_push) out_mem[out_wr[2:0]] <= out_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr <= '0;
      out_rd <= '0;
    end else begin
      if (out_push) out_wr <= out_wr + 4'd1;
      if (tx_word_valid && tx_word_ready) out_rd <= out_rd + 4'd1;
    end
  end

  // Engine
  typedef enum logic [1:0] { E_IDLE, E_RESYNC, E_FRAME, E_LAST } engine_t;

  engine_t    engine;
  ptr_t       cur_start;
  logic [6:0] cur_beats;
  logic [9:0] cur_seq;
  logic [6:0] issue_left;
  logic       ram_valid, ring_valid, carry_valid, first_beat, resync_due, cur_acked, cur_odd;
  logic [31:0] carry, crc, crc_base, crc_next, previous_hi;
  logic [5:0] resync_left;
  logic       start_resync, start_replay, start_control, start_new, frame_end;
  logic       emit_content, emit_last, emit_control, emit_resync;
  logic [63:0] content_beat, crc_data;
  logic       kill;

  assign drained = engine == E_IDLE && out_count == 4'd0;

  // Frame selection at a frame boundary; a new NAK goes out ahead of everything
  always_comb begin
    start_resync  = 1'b0;
    start_replay  = 1'b0;
    start_control = 1'b0;
    start_new     = 1'b0;
    if (engine == E_IDLE && active && out_room) begin
      if (urgent || after_resync)                                start_control = 1'b1;
      else if (resync_due)                                       start_resync  = 1'b1;
      else if (replay_seq != next_seq)                           start_replay  = 1'b1;
      else if (plan_tlps != 5'd0 && unacked < 10'(RETRY_FRAMES)) start_new     = 1'b1;
      else if (fields_due)                                       start_control = 1'b1;
    end
  end

  assign take_plan = start_new;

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

  assign emit_last    = engine == E_LAST && out_count < 4'(OUT_DEPTH);
  assign emit_control = start_control;
  assign emit_resync  = engine == E_RESYNC && out_count < 4'(OUT_DEPTH);
  assign crc_base     = first_beat ? (cur_odd ? CRC_INIT_ODD : CRC_INIT) : crc;

  // Odd frames are fed to the CRC one word behind the output, starting with a zero word
  always_comb begin
    crc_data = cur_odd ? {content_beat[31:0], previous_hi} : content_beat;
    if (emit_control)   crc_data = {control_header(), 32'd0};
    else if (emit_last) crc_data = {carry, previous_hi};
  end

  link_crc32 frame_crc (
    .crc_in  (emit_control ? CRC_INIT_ODD : crc_base),
    .data    (crc_data),
    .crc_out (crc_next)
  );

  always_comb begin
    out_push = 1'b0;
    out_data = content_beat;
    if (emit_content) begin
      out_push = 1'b1;
    end else if (emit_last) begin
      out_push = 1'b1;
      out_data = carry_valid ? {~crc_next, carry} : {WORD_IDLE, ~crc};
    end else if (emit_control) begin
      out_push = 1'b1;
      out_data = {~crc_next, control_header()};
    end else if (emit_resync) begin
      out_push = 1'b1;
      out_data = {WORD_RESYNC, WORD_RESYNC};
    end
  end

  assign frame_end   = emit_last;
  assign ram_rd_en   = engine == E_FRAME && issue_left != 7'd0 && out_room;
  assign ram_rd_addr = cur_start[AW-1:0] + AW'(cur_beats - issue_left);

  // Acknowledgements and NAKs from the far end
  logic [9:0] ack_step;
  logic       progress, nak_act, timer_fire, trigger, nak_epoch_seen;
  logic [2:0] replays;
  logic [9:0] unacked_after;

  assign ack_step      = far_ack - acked;
  assign progress      = far_valid && ack_step != 10'd0 && ack_step <= unacked;
  assign unacked_after = progress ? next_seq - far_ack - 10'd1 : unacked;
  assign nak_act       = far_valid && far_nak && far_epoch != nak_epoch_seen;
  assign trigger       = nak_act || timer_fire;
  assign kill          = (nak_act || own_hunt) && (engine == E_FRAME || engine == E_LAST);

  // Replay timer and keepalive timer
  logic [$clog2(REPLAY_CYCLES+1)-1:0]    replay_timer;
  logic [$clog2(KEEPALIVE_CYCLES+1)-1:0] keepalive_timer;

  assign timer_fire    = replay_timer == ($bits(replay_timer))'(REPLAY_CYCLES) && unacked != 10'd0;
  assign keepalive_due = keepalive_timer == ($bits(keepalive_timer))'(KEEPALIVE_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_timer    <= '0;
      keepalive_timer <= '0;
    end else begin
      if (clear || !active || unacked_after == 10'd0 || progress || frame_end || trigger
          || engine == E_RESYNC)
        replay_timer <= '0;
      else if (!timer_fire)
        replay_timer <= replay_timer + 1'b1;

      if (clear || !active || start_new || start_replay || start_control)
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
    end else if ((engine == E_FRAME || engine == E_LAST) && cur_acked) begin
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
      cur_beats      <= '0;
      cur_seq        <= '0;
      issue_left     <= '0;
      ram_valid      <= 1'b0;
      ring_valid     <= 1'b0;
      ring_beat      <= '0;
      carry_valid    <= 1'b0;
      carry          <= '0;
      crc            <= CRC_INIT;
      previous_hi    <= '0;
      cur_odd        <= 1'b0;
      first_beat     <= 1'b0;
      resync_left    <= '0;
      resync_due     <= 1'b0;
      next_seq       <= '0;
      acked          <= 10'h3FF;
      replay_seq     <= '0;
      replays        <= '0;
      nak_epoch_seen <= 1'b0;
      sent_ack       <= 10'h3FF;
      sent_nak       <= 1'b0;
      sent_epoch     <= 1'b0;
      sent_limit_p   <= 4'(OWN_P_SLOTS);
      sent_limit_np  <= 4'(OWN_NP_SLOTS);
      resend         <= 1'b0;
      after_resync   <= 1'b0;
    end else if (clear) begin
      engine         <= E_IDLE;
      ram_valid      <= 1'b0;
      ring_valid     <= 1'b0;
      carry_valid    <= 1'b0;
      resync_due     <= 1'b0;
      next_seq       <= '0;
      acked          <= 10'h3FF;
      replay_seq     <= '0;
      replays        <= '0;
      nak_epoch_seen <= 1'b0;
      sent_ack       <= 10'h3FF;
      sent_nak       <= 1'b0;
      sent_epoch     <= 1'b0;
      sent_limit_p   <= 4'(OWN_P_SLOTS);
      sent_limit_np  <= 4'(OWN_NP_SLOTS);
      resend         <= 1'b0;
      after_resync   <= 1'b0;
    end else begin
      ram_valid  <= ram_rd_en;
      ring_valid <= ram_valid && !kill;
      ring_beat  <= ram_rd_data;

      // Far fields, in wire order
      if (far_valid) nak_epoch_seen <= far_epoch;
      if (progress) begin
        acked <= far_ack;
        if (((far_ack - replay_seq) & 10'h3FF) < 10'(RETRY_FRAMES)) replay_seq <= far_ack + 10'd1;
      end

      // Four replays without progress end the link; a NAK with nothing to replay only resyncs
      if (progress) replays <= '0;
      // Our own hunt also abandons the frame in progress and sends a resync run and a
      // replay, since the far receiver may be hunting too and would discard our NAK
      // otherwise; it is not counted as a replay. A control frame follows every resync run,
      // so that a far receiver just out of hunt learns our fields at once.
      if (start_control) after_resync <= 1'b0;
      if (own_hunt && engine != E_RESYNC) resync_due <= 1'b1;
      if (trigger) begin
        resync_due <= engine != E_RESYNC;
        if (unacked_after != 10'd0 && replays != 3'(REPLAY_LIMIT))
          replays <= (progress ? 3'd0 : replays) + 3'd1;
      end

      // Header fields sent
      if (own_resend) resend <= 1'b1;
      if (start_new || start_replay || start_control) begin
        resend     <= own_resend;
        sent_ack   <= own_ack;
        sent_nak   <= own_nak;
        sent_epoch <= own_epoch;
      end
      if (start_control || ((start_new || start_replay) && !(start_new ? next_seq[0] : replay_seq[0])))
        sent_limit_p <= own_limit_p;
      if (start_control || ((start_new || start_replay) && (start_new ? next_seq[0] : replay_seq[0])))
        sent_limit_np <= own_limit_np;

      if (emit_content) begin
        crc         <= crc_next;
        first_beat  <= 1'b0;
        previous_hi <= content_beat[63:32];
        if (carry_valid) begin
          carry_valid <= ring_beat[64];
          carry       <= ring_beat[63:32];
        end
      end else if (engine == E_FRAME && ring_valid) begin
        carry_valid <= 1'b1;
        carry       <= ring_beat[31:0];
      end

      if (ram_rd_en) issue_left <= issue_left - 7'd1;

      case (engine)
        E_IDLE: begin
          if (start_resync) begin
            engine      <= E_RESYNC;
            resync_left <= 6'(RESYNC_BEATS);
            resync_due  <= 1'b0;
          end else if (start_replay || start_new) begin
            engine      <= E_FRAME;
            cur_start   <= start_new ? new_entry.start : replay_entry.start;
            cur_beats   <= start_new ? new_entry.beats : replay_entry.beats;
            cur_odd     <= start_new ? new_entry.odd : replay_entry.odd;
            previous_hi <= '0;
            cur_seq     <= start_new ? next_seq : replay_seq;
            issue_left  <= start_new ? plan_beats : replay_entry.beats;
            carry_valid <= 1'b1;
            carry       <= start_new ? tlp_header(next_seq, 4'(plan_tlps - 5'd1))
                                     : tlp_header(replay_seq, replay_entry.tlps);
            first_beat  <= 1'b1;
            replay_seq  <= replay_seq + 10'd1;
            if (start_new) next_seq <= next_seq + 10'd1;
          end
        end
        E_RESYNC: if (emit_resync) begin
          resync_left <= resync_left - 6'd1;
          if (resync_left == 6'd1) begin
            engine       <= E_IDLE;
            after_resync <= 1'b1;
            replay_seq <= progress ? far_ack + 10'd1 : acked + 10'd1;
          end
        end
        E_FRAME: if (issue_left == 7'd0 && !ram_valid && !ring_valid) engine <= E_LAST;
        E_LAST:  if (emit_last) engine <= E_IDLE;
        default: engine <= E_IDLE;
      endcase

      // A NAK abandons the frame in progress, since the far receiver discards it
      if (kill) begin
        engine     <= E_IDLE;
        issue_left <= '0;
      end
    end
  end

  // Events
  assign frame_sent     = start_new || start_replay;
  assign replay_started = trigger && unacked_after != 10'd0 && replays != 3'(REPLAY_LIMIT);
  assign nak_taken      = nak_act;
  assign replay_limit   = trigger && unacked_after != 10'd0 && replays == 3'(REPLAY_LIMIT);

endmodule
