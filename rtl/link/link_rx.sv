// Receive half of the link layer
//
// A framer tags every stream word (header, TLP word, CRC word), reading the TLP
// lengths from the descriptors. On a fast link it walks both words of a beat in
// one cycle, and on a slow one it takes one word per cycle from a short beat
// queue. The stage ahead of it makes every length sum against the frame's
// room, so the framer's own loop holds only muxes and flags. The next
// stage checks the CRC, decides the fate of each frame at its CRC word, and
// realigns the TLP words of in-sequence frames into core beats, which leave
// through a small queue with their commit or abort. A bad frame sends the
// framer into hunt until a run of resync words; such a run also ends any frame
// it lands in.
module link_rx
  import bridge_pkg::*;
  import link_crc_pkg::*;
#(
  parameter bit RX_REQUESTS    = 1'b0,
  parameter int HUNT_CYCLES    = HUNT_DN_CYCLES,
  parameter int OWN_P_SLOTS    = DN_RX_POSTED_SLOTS,
  parameter int OWN_NP_SLOTS   = DN_RX_NP_SLOTS,
  parameter bit SERIAL_FRAMER  = 1'b0    // one word per cycle, for at most a beat every two cycles
) (
  input  logic        clk,
  input  logic        rst_n,

  // Link state
  input  logic        clear_in,         // training: back to sequence 0
  input  logic        active_in,        // the link state lets words be framed
  input  logic        data_mode,        // the PHY is in data mode

  // PHY
  input  logic [63:0] rx_word,
  input  logic        rx_word_valid,

  // Core
  output tlp_beat_t   rx_beat,
  output logic        rx_valid,
  output logic        rx_commit,
  output logic        rx_abort,
  input  logic        credit_free_p,
  input  logic        credit_free_np,

  // Fields for our transmitter
  output logic [9:0]  own_ack,
  output logic        own_nak,
  output logic        own_epoch,
  output logic [3:0]  own_limit_p,
  output logic [3:0]  own_limit_np,
  output logic        own_resend,

  // Fields of every good header from the far end
  output logic        far_valid,
  output logic [9:0]  far_ack,
  output logic        far_nak,
  output logic        far_epoch,
  output logic        far_p_valid,
  output logic [3:0]  far_limit_p,
  output logic        far_np_valid,
  output logic [3:0]  far_limit_np,

  // Events
  output logic        frame_good,
  output logic        crc_error,
  output logic        framing_error,
  output logic        hunt_entered,
  output logic        far_retrain,
  output logic        no_life,
  output logic        hunt_deadline
);

  localparam int LEN_POS     = RX_REQUESTS ? 2 : 1;
  localparam int RUN_WAIT    = 3;
  localparam int FRAME_WORDS = MAX_FRAME_WORDS - 2;
  localparam int OUT_DEPTH   = 32;

  typedef enum logic [1:0] { M_HDR, M_BODY, M_CRC, M_HUNT } mode_t;

  // Link state, registered on entry because the state machine may be placed across the die.
  // The PHY's data mode is taken as it comes, so no word of a dropped link is framed.
  logic clear, allowed, active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear   <= 1'b1;
      allowed <= 1'b0;
    end else begin
      clear   <= clear_in;
      allowed <= active_in;
    end
  end

  assign active = allowed && data_mode;

  typedef struct packed {
    mode_t      mode;
    logic [1:0] pre;                    // words of the current TLP before its length word
    logic       known;                  // the length word has passed
    logic [6:0] remain;                 // words of the current TLP still to come
    logic       remain_one;             // remain is 1
    logic       remain_two;             // remain is 2
    logic [3:0] left;                   // TLPs after the current one
    logic [6:0] room;                   // TLP words the frame can still take after the current TLP
    logic       deliver;                // the frame is the expected one
    logic [6:0] run;                    // resync words in a row
    logic [9:0] expect_seq;             // next sequence, assuming earlier frames pass
    logic [9:0] expect_plus;            // expect_seq + 1
  } framer_t;

  // Everything the framer needs from one word, decoded a stage ahead
  typedef struct packed {
    logic       resync;
    logic       idle;
    logic       ts_seen;
    logic       tlp_header;
    logic       control_header;
    logic       len_bad;
    logic [6:0] len;
    logic [6:0] rest;                   // words after the length word
    logic [3:0] count;
  } decode_t;

  // What the framer's step takes from one word
  typedef struct packed {
    logic       resync;
    logic       idle;
    logic       ts_seen;
    logic       tlp_header;
    logic       control_header;
    logic       len_bad;
    logic [6:0] rest;
    logic       rest_one;
    logic       rest_two;
    logic [3:0] count;
  } word_t;

  // The length sums of a word against the frame's room, a stage ahead of the framer
  typedef struct packed {
    word_t      w;
    logic       fits;                   // len fits the room the framer held a cycle ago
    logic       fits_new;               // len fits an empty frame
    logic [6:0] room_after;
    logic [6:0] room_after_new;
    logic [6:0] rest_less;
    logic       rest_three;
  } prepared_t;

  typedef struct packed {
    logic header;
    logic control;
    logic content;                      // covered by the CRC
    logic tlp;
    logic sop;
    logic eop;
    logic crc;
    logic deliver;
    logic error;
    logic retrain;
    logic life;
    logic resync_exit;
    logic truncated;
  } tag_t;

  typedef struct packed {
    logic [31:0] data;
    decode_t     dec;
    logic [9:0]  seq;
  } stream_word_t;

  function automatic decode_t decode(logic [31:0] word);
    decode_t     d;
    logic [10:0] dwords;
    logic [6:0]  payload;
    dwords           = word[10:0];
    d.resync         = word == WORD_RESYNC;
    d.idle           = word == WORD_IDLE;
    d.ts_seen        = word == WORD_TS_SEEN;
    d.tlp_header     = word[31:30] == HDR_TLP;
    // Bits [20] and [7:0] of a control header carry the far end's hold mask, which we ignore
    d.control_header = word[31:30] == HDR_CTRL && !word[21];
    // A dword count that cannot fit a frame is cut to one word too long for any frame, so the
    // room check turns it into a framing error. Decode judges every other count.
    payload = (dwords > 11'(FRAME_WORDS - 4)) ? 7'(FRAME_WORDS - 3) : dwords[6:0];
    if (RX_REQUESTS) begin
      d.len_bad = word[14:13] != 2'b00;
      if (!word[11]) payload = 7'd0;
    end else begin
      d.len_bad = 1'b0;
    end
    d.len   = payload + 7'd4;
    d.rest  = payload + 7'(3 - LEN_POS);
    d.count = word[7:4];
    return d;
  endfunction

  function automatic prepared_t prepare(decode_t d, logic [6:0] room);
    prepared_t  p;
    logic [7:0] after, after_new;
    after            = {1'b0, room} - {1'b0, d.len};
    after_new        = 8'(FRAME_WORDS) - {1'b0, d.len};
    p.w.resync         = d.resync;
    p.w.idle           = d.idle;
    p.w.ts_seen        = d.ts_seen;
    p.w.tlp_header     = d.tlp_header;
    p.w.control_header = d.control_header;
    p.w.len_bad        = d.len_bad;
    p.w.rest           = d.rest;
    p.w.rest_one       = d.rest == 7'd1;
    p.w.rest_two       = d.rest == 7'd2;
    p.w.count          = d.count;
    p.fits           = !after[7];
    p.fits_new       = !after_new[7];
    p.room_after     = after[6:0];
    p.room_after_new = after_new[6:0];
    p.rest_less      = d.rest - 7'd1;
    p.rest_three     = d.rest == 7'd3;
    return p;
  endfunction

  // Counts down and thresholds in plain gates, so that none of them puts a carry chain into the
  // framer's loop
  function automatic logic [6:0] decrement(logic [6:0] value);
    logic borrow;
    borrow = 1'b1;
    for (int i = 0; i < 7; i++) begin
      decrement[i] = value[i] ^ borrow;
      borrow       = borrow && !value[i];
    end
  endfunction

  function automatic logic [3:0] decrement_left(logic [3:0] value);
    logic borrow;
    borrow = 1'b1;
    for (int i = 0; i < 4; i++) begin
      decrement_left[i] = value[i] ^ borrow;
      borrow            = borrow && !value[i];
    end
  endfunction

  function automatic logic at_least(logic [6:0] value, logic [6:0] bound);
    logic above, equal;
    above = 1'b0;
    equal = 1'b1;
    for (int i = 6; i >= 0; i--) begin
      above = above || (equal && value[i] && !bound[i]);
      equal = equal && (value[i] == bound[i]);
    end
    return above || equal;
  endfunction

  // Counts that the step of one word may take on
  typedef struct packed {
    logic [6:0] remain_less;
    logic       less_one;               // remain_less is 1
    logic       less_two;               // remain_less is 2
    logic       remain_one;
    logic [3:0] left_less;
    logic       left_zero;
    logic       fits;
    logic [6:0] room_after;
  } counts_t;

  // One word of the framer; every sum and compare comes in precomputed, so the two steps of a
  // beat hold no carry chain
  function automatic void framer_step(input framer_t current, input word_t d, input logic seq_match,
                                      input logic forced, input logic run_alive, input counts_t c,
                                      input logic [6:0] run_more,
                                      input logic [9:0] seq_after,
                                      output framer_t next, output tag_t tag);
    mode_t mode;

    next     = current;
    tag      = '0;
    next.run = d.resync ? run_more : 7'd0;
    mode     = forced ? M_HDR : current.mode;

    tag.truncated   = forced && (current.mode == M_BODY || current.mode == M_CRC);
    tag.resync_exit = forced && current.mode == M_HUNT;
    tag.deliver     = current.deliver && !forced;

    case (mode)
      M_HDR: begin
        next.mode = M_HDR;
        if (d.idle) begin
        end else if (d.resync) begin
          tag.life = run_alive;
        end else if (d.ts_seen) begin
          // The rest of the TS would read as framing errors, so it is discarded until the loss
          // takes effect
          tag.retrain  = 1'b1;
          next.mode    = M_HUNT;
          next.deliver = 1'b0;
        end else if (d.tlp_header) begin
          tag.header   = 1'b1;
          tag.content  = 1'b1;
          tag.life     = 1'b1;
          tag.deliver  = seq_match;
          next.mode    = M_BODY;
          next.pre     = '0;
          next.known   = 1'b0;
          next.left    = d.count;
          next.room    = 7'(FRAME_WORDS);
          next.deliver = seq_match;
        end else if (d.control_header) begin
          tag.header   = 1'b1;
          tag.control  = 1'b1;
          tag.content  = 1'b1;
          tag.life     = 1'b1;
          tag.deliver  = 1'b0;
          next.mode    = M_CRC;
          next.deliver = 1'b0;
        end else begin
          tag.error    = 1'b1;
          next.mode    = M_HUNT;
          next.deliver = 1'b0;
        end
      end
      M_BODY: begin
        tag.content = 1'b1;
        tag.tlp     = 1'b1;
        tag.sop     = !current.known && current.pre == 2'd0;
        // A resync word where the length belongs means the sender cut the frame for a run, which
        // it does on a NAK we may have sent before we resynced. We wait for the run to end the
        // frame rather than hunt again, and hunt only if another word comes first.
        if (!current.known && current.pre == 2'(RUN_WAIT)) begin
          tag.tlp = 1'b0;
          if (!d.resync) begin
            tag.error    = 1'b1;
            next.mode    = M_HUNT;
            next.deliver = 1'b0;
          end
        end else if (!current.known && current.pre == 2'(LEN_POS) && d.resync) begin
          tag.tlp  = 1'b0;
          next.pre = 2'(RUN_WAIT);
        end else if (!current.known && current.pre == 2'(LEN_POS)) begin
          if (d.len_bad || !c.fits) begin
            tag.error    = 1'b1;
            tag.tlp      = 1'b0;
            next.mode    = M_HUNT;
            next.deliver = 1'b0;
          end else begin
            next.known      = 1'b1;
            next.remain     = d.rest;
            next.remain_one = d.rest_one;
            next.remain_two = d.rest_two;
            next.room       = c.room_after;
          end
        end else if (!current.known) begin
          next.pre = current.pre + 2'd1;
        end else if (c.remain_one) begin
          tag.eop    = 1'b1;
          next.pre   = '0;
          next.known = 1'b0;
          next.left  = c.left_less;
          if (c.left_zero) next.mode = M_CRC;
        end else begin
          next.remain     = c.remain_less;
          next.remain_one = c.less_one;
          next.remain_two = c.less_two;
        end
      end
      M_CRC: begin
        tag.crc   = 1'b1;
        tag.life  = 1'b1;
        next.mode = M_HDR;
        if (current.deliver) begin
          next.expect_seq  = current.expect_plus;
          next.expect_plus = seq_after;
        end
        next.deliver = 1'b0;
      end
      default: begin
        next.mode = M_HUNT;
      end
    endcase
  endfunction

  // Input register, with both words decoded
  logic [63:0] word_in;
  logic        valid_in;
  decode_t     dec_lo, dec_hi;
  logic [9:0]  seq_lo, seq_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_in  <= '0;
      valid_in <= 1'b0;
      dec_lo   <= '0;
      dec_hi   <= '0;
      seq_lo   <= '0;
      seq_hi   <= '0;
    end else begin
      word_in  <= rx_word;
      valid_in <= rx_word_valid && active && !clear;
      dec_lo   <= decode(rx_word[31:0]);
      dec_hi   <= decode(rx_word[63:32]);
      seq_lo   <= rx_word[29:20];
      seq_hi   <= rx_word[61:52];
    end
  end

  // Framer state and the stage behind it
  framer_t     framer;
  logic        squash;
  logic [9:0]  expected;
  logic [63:0] word_s;
  tag_t        tag_lo_s, tag_hi_s;
  logic        valid_s;

  if (SERIAL_FRAMER) begin : serial
    // Beat queue: the upper word of the beat in progress and one whole beat behind it. The
    // framer drains a beat every two cycles, and the PHY's clock crossing can still hand over
    // two beats in adjacent cycles.
    stream_word_t in_lo, in_hi, fed_lo, fed_hi, upper, held_lo, held_hi, chosen;
    logic         upper_valid, held_valid, start, overrun;

    assign in_lo   = '{data: word_in[31:0], dec: dec_lo, seq: seq_lo};
    assign in_hi   = '{data: word_in[63:32], dec: dec_hi, seq: seq_hi};
    assign fed_lo  = held_valid ? held_lo : in_lo;
    assign fed_hi  = held_valid ? held_hi : in_hi;
    assign start   = !upper_valid && (held_valid || valid_in);
    assign chosen  = upper_valid ? upper : fed_lo;
    assign overrun = valid_in && upper_valid && held_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upper       <= '0;
        upper_valid <= 1'b0;
        held_lo     <= '0;
        held_hi     <= '0;
        held_valid  <= 1'b0;
      end else if (clear || !active) begin
        upper_valid <= 1'b0;
        held_valid  <= 1'b0;
      end else begin
        upper_valid <= start;
        if (start) upper <= fed_hi;
        // A beat that finds the queue full is dropped, and the CRC rejects its frame
        held_valid <= upper_valid ? held_valid || valid_in : held_valid && valid_in;
        if (valid_in && upper_valid != held_valid) begin
          held_lo <= in_lo;
          held_hi <= in_hi;
        end
      end
    end

`ifndef SYNTHESIS
    beat_overrun: assert property (@(posedge clk) disable iff (!rst_n) !overrun)
      else $error("link_rx: beat arrived with the framer's queue full");
`endif

    // Length sums against the room and sequence tests, one stage ahead of the framer. A header
    // in the word just framed starts a fresh frame, so the sums against an empty frame are kept
    // too. A length word is at least four words from the next one, so it never leaves a stale
    // room behind. The expected sequence moves at a delivered CRC word and at a squash, so the
    // number is tested against the value after either.
    prepared_t   prep;
    logic [31:0] word_e, lower_word;
    logic        valid_e, upper_e, room_fresh;
    logic        match_same, match_plus, match_reset, seq_stepped, seq_reset;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_e      <= '0;
        upper_e     <= 1'b0;
        valid_e     <= 1'b0;
        prep        <= '0;
        match_same  <= 1'b0;
        match_plus  <= 1'b0;
        match_reset <= 1'b0;
      end else begin
        word_e      <= chosen.data;
        upper_e     <= upper_valid;
        valid_e     <= (upper_valid || held_valid || valid_in) && active && !clear;
        prep        <= prepare(chosen.dec, framer.room);
        match_same  <= chosen.seq == framer.expect_seq;
        match_plus  <= chosen.seq == framer.expect_plus;
        match_reset <= chosen.seq == expected;
      end
    end

    // Framer, one word per cycle. The lower word's tag waits a cycle for the upper one, and the
    // pair leaves as one beat.
    tag_t       tag, lower_tag;
    framer_t    framer_next;
    counts_t    counts;
    logic       forced, match, run_full, run_alive;
    logic [9:0] seq_after;
    logic [6:0] run_more;

    assign forced    = !prep.w.resync && run_full;
    assign match     = seq_reset ? match_reset : seq_stepped ? match_plus : match_same;
    assign seq_after = framer.expect_plus + 10'd1;
    assign run_more  = (framer.run == 7'd127) ? 7'd127 : framer.run + 7'd1;

    always_comb begin
      counts.remain_less = decrement(framer.remain);
      counts.less_one    = framer.remain_two;
      counts.less_two    = framer.remain == 7'd3;
      counts.remain_one  = framer.remain_one;
      counts.left_less   = decrement_left(framer.left);
      counts.left_zero   = framer.left == 4'd0;
      counts.fits        = room_fresh ? prep.fits_new : prep.fits;
      counts.room_after  = room_fresh ? prep.room_after_new : prep.room_after;

      framer_step(framer, prep.w, match, forced, run_alive, counts, run_more, seq_after,
                  framer_next, tag);
    end

    // The later counts serve only an upper word behind a lower one in the same cycle
    logic unused_prepared;
    assign unused_prepared = ^{prep.rest_less, prep.rest_three};

    // A squash in the lower word's cycle drops that word only, and the upper word is then framed
    // in hunt. A squash in the upper word's cycle drops the beat.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        framer      <= '{mode: M_HDR, expect_plus: 10'd1, default: '0};
        run_full    <= 1'b0;
        run_alive   <= 1'b1;
        room_fresh  <= 1'b0;
        seq_stepped <= 1'b0;
        seq_reset   <= 1'b0;
        lower_word  <= '0;
        lower_tag   <= '0;
        valid_s     <= 1'b0;
        word_s      <= '0;
        tag_lo_s    <= '0;
        tag_hi_s    <= '0;
      end else if (clear || !active) begin
        framer      <= '{mode: M_HDR, expect_plus: 10'd1, default: '0};
        run_full    <= 1'b0;
        run_alive   <= 1'b1;
        room_fresh  <= 1'b0;
        seq_stepped <= 1'b0;
        seq_reset   <= 1'b0;
        valid_s     <= 1'b0;
      end else begin
        valid_s     <= valid_e && upper_e && !squash;
        word_s      <= {word_e, lower_word};
        tag_lo_s    <= lower_tag;
        tag_hi_s    <= tag;
        room_fresh  <= valid_e && !squash && tag.header;
        seq_stepped <= valid_e && !squash && tag.crc && tag.deliver;
        seq_reset   <= squash;
        if (valid_e && !upper_e) begin
          lower_word <= word_e;
          lower_tag  <= squash ? '0 : tag;
        end
        if (valid_e) begin
          run_full  <= prep.w.resync && at_least(framer.run, 7'(RESYNC_DETECT_WORDS - 1));
          run_alive <= !(prep.w.resync && at_least(framer.run, 7'(RESYNC_SEND_WORDS - 1)));
        end
        if (squash) begin
          framer.mode        <= M_HUNT;
          framer.deliver     <= 1'b0;
          framer.expect_seq  <= expected;
          framer.expect_plus <= expected + 10'd1;
          if (valid_e) framer.run <= framer_next.run;
        end else if (valid_e) begin
          framer <= framer_next;
        end
      end
    end

  end else begin : paired
    // Length sums against the room, one stage ahead of the framer. The framer may change its room
    // in the cycle the sums are made: at a header it starts a fresh frame, so the sums against an
    // empty frame are kept too, and at a length word it takes the TLP, but the next length word
    // is at least four words behind, so no word of the following beat needs the room.
    framer_t     framer_mid, framer_next;
    prepared_t   prep_lo, prep_hi;
    logic [63:0] word_e;
    logic [9:0]  seq_e_lo, seq_e_hi;
    logic        valid_e, room_fresh;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_e   <= '0;
        valid_e  <= 1'b0;
        prep_lo  <= '0;
        prep_hi  <= '0;
        seq_e_lo <= '0;
        seq_e_hi <= '0;
      end else begin
        word_e   <= word_in;
        valid_e  <= valid_in && active && !clear;
        prep_lo  <= prepare(dec_lo, framer.room);
        prep_hi  <= prepare(dec_hi, framer.room);
        seq_e_lo <= seq_lo;
        seq_e_hi <= seq_hi;
      end
    end

    // Framer, both words of a beat. The upper word sees the state the lower one leaves, and
    // every count it needs is made beside the lower word's step rather than behind it.
    // R words are life only within the length of a resync run, so lanes stuck at ones look silent.
    tag_t       tag_lo, tag_hi;
    logic       forced_lo, forced_hi, match_lo, match_hi, crc_first;
    logic       run_full, run_near, run_alive, run_alive_hi;
    logic [9:0] seq_after;
    counts_t    counts_lo, counts_hi;
    logic       loaded_lo, counted_lo;
    logic [6:0] run_two, run_hi;

    assign crc_first = framer.mode == M_CRC && !forced_lo;
    assign forced_lo = !prep_lo.w.resync && run_full;
    assign forced_hi = !prep_hi.w.resync && prep_lo.w.resync && run_near;
    assign match_lo  = seq_e_lo == framer.expect_seq;
    assign match_hi  = (crc_first && framer.deliver) ? seq_e_hi == framer.expect_plus
                                                     : seq_e_hi == framer.expect_seq;
    assign seq_after = framer.expect_plus + 10'd1;

    // The run of the lower word is overwritten by the upper one, so only the upper sum is kept
    assign run_two = (framer.run >= 7'd126) ? 7'd127 : framer.run + 7'd2;
    assign run_hi  = prep_lo.w.resync ? run_two : 7'd1;

    always_comb begin
      counts_lo.remain_less = decrement(framer.remain);
      counts_lo.less_one    = framer.remain_two;
      counts_lo.less_two    = framer.remain == 7'd3;
      counts_lo.remain_one  = framer.remain_one;
      counts_lo.left_less   = decrement_left(framer.left);
      counts_lo.left_zero   = framer.left == 4'd0;
      counts_lo.fits        = room_fresh ? prep_lo.fits_new : prep_lo.fits;
      counts_lo.room_after  = room_fresh ? prep_lo.room_after_new : prep_lo.room_after;

      framer_step(framer, prep_lo.w, match_lo, forced_lo, run_alive, counts_lo, 7'd0,
                  seq_after, framer_mid, tag_lo);

      // An upper word that ends a TLP or carries a length follows a lower word that changed
      // neither the TLP count nor the room, so it takes the registered ones
      loaded_lo  = !framer.known && framer_mid.known;
      counted_lo = framer.known && framer_mid.known && framer.mode == M_BODY && !forced_lo;
      counts_hi  = counts_lo;
      if (loaded_lo) begin
        counts_hi.remain_less = prep_lo.rest_less;
        counts_hi.less_one    = prep_lo.w.rest_two;
        counts_hi.less_two    = prep_lo.rest_three;
        counts_hi.remain_one  = prep_lo.w.rest_one;
      end else if (counted_lo) begin
        counts_hi.remain_less = {6'(decrement({1'b0, framer.remain[6:1]})), framer.remain[0]};
        counts_hi.less_one    = framer.remain == 7'd3;
        counts_hi.less_two    = framer.remain == 7'd4;
        counts_hi.remain_one  = framer.remain_two;
      end
      counts_hi.fits       = room_fresh ? prep_hi.fits_new : prep_hi.fits;
      counts_hi.room_after = room_fresh ? prep_hi.room_after_new : prep_hi.room_after;

      framer_step(framer_mid, prep_hi.w, match_hi, forced_hi, !prep_lo.w.resync || run_alive_hi,
                  counts_hi, run_hi, seq_after, framer_next, tag_hi);
    end

    // The run thresholds of the next beat come from the registered run, two words ahead
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        framer       <= '{mode: M_HDR, expect_plus: 10'd1, default: '0};
        run_full     <= 1'b0;
        run_near     <= 1'b0;
        run_alive    <= 1'b1;
        run_alive_hi <= 1'b1;
        room_fresh   <= 1'b0;
        valid_s      <= 1'b0;
        word_s       <= '0;
        tag_lo_s <= '0;
        tag_hi_s <= '0;
      end else if (clear || !active) begin
        framer       <= '{mode: M_HDR, expect_plus: 10'd1, default: '0};
        run_full     <= 1'b0;
        run_near     <= 1'b0;
        run_alive    <= 1'b1;
        run_alive_hi <= 1'b1;
        room_fresh   <= 1'b0;
        valid_s      <= 1'b0;
      end else begin
        valid_s    <= valid_e && !squash;
        word_s     <= word_e;
        tag_lo_s   <= tag_lo;
        tag_hi_s   <= tag_hi;
        room_fresh <= valid_e && !squash && (tag_lo.header || tag_hi.header);
        if (valid_e) begin
          run_full     <= prep_hi.w.resync && prep_lo.w.resync && at_least(framer.run, 7'(RESYNC_DETECT_WORDS - 2));
          run_near     <= prep_hi.w.resync && prep_lo.w.resync && at_least(framer.run, 7'(RESYNC_DETECT_WORDS - 3));
          run_alive    <= !(prep_hi.w.resync && prep_lo.w.resync && at_least(framer.run, 7'(RESYNC_SEND_WORDS - 2)));
          run_alive_hi <= !(prep_hi.w.resync && prep_lo.w.resync && at_least(framer.run, 7'(RESYNC_SEND_WORDS - 3)));
        end
        if (squash) begin
          framer.mode        <= M_HUNT;
          framer.deliver     <= 1'b0;
          framer.expect_seq  <= expected;
          framer.expect_plus <= expected + 10'd1;
          if (valid_e) framer.run <= framer_next.run;
        end else if (valid_e) begin
          framer <= framer_next;
        end
      end
    end

    // An upper word never ends a TLP in the lower word's place, so it needs no later counts
    logic unused_upper;
    assign unused_upper = ^{prep_hi.rest_less, prep_hi.rest_three};
  end

  // CRC of the frame in flight, checked one stage later
  logic [31:0] crc, crc_out, header, header_now;
  logic        crc_at_lo, crc_at_hi, crc_good, crc_word_valid;

  // A frame starting in the upper word is fed with a zero word ahead of its header, and a CRC
  // word in the upper word is fed with the last TLP word, so every step takes two words. A lower
  // word beside such a header can still be tagged as content when a run cut the frame before it,
  // and it must not reach the new frame's CRC.
  logic [31:0] crc_start;
  logic [63:0] crc_data;
  logic        crc_step;

  assign crc_start = tag_lo_s.header ? CRC_INIT : tag_hi_s.header ? CRC_INIT_ODD : crc;
  assign crc_data  = (tag_lo_s.content && !tag_hi_s.header) ? word_s : {word_s[63:32], 32'd0};
  assign crc_step  = tag_lo_s.content || tag_hi_s.header;

  link_crc32 check_crc (
    .crc_in  (crc_start),
    .data    (crc_data),
    .crc_out (crc_out)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc    <= CRC_INIT;
      header <= '0;
    end else if (valid_s) begin
      if (crc_step) crc <= crc_out;
      if (tag_hi_s.header)      header <= word_s[63:32];
      else if (tag_lo_s.header) header <= word_s[31:0];
    end
  end

  logic [63:0] word_c;
  tag_t        tag_lo_c, tag_hi_c;
  logic        valid_c, lo_match, residue_ok;

  // The sequence tests of the fate are made a stage early against the expected number and the
  // one after it, and the fate picks one by whether the previous cycle accepted a frame
  logic [31:0] header_soon;
  logic [9:0]  seq_soon, behind_soon, behind_soon_more;
  logic        seq_is_expected, seq_is_next, seq_behind, seq_behind_next, accepted_d;

  assign header_soon      = (tag_hi_s.crc && tag_lo_s.header) ? word_s[31:0] : header;
  assign seq_soon         = header_soon[29:20];
  assign behind_soon      = expected - seq_soon;
  assign behind_soon_more = expected + 10'd1 - seq_soon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_c     <= '0;
      tag_lo_c   <= '0;
      tag_hi_c   <= '0;
      valid_c         <= 1'b0;
      lo_match        <= 1'b0;
      residue_ok      <= 1'b0;
      header_now      <= '0;
      seq_is_expected <= 1'b0;
      seq_is_next     <= 1'b0;
      seq_behind      <= 1'b0;
      seq_behind_next <= 1'b0;
    end else begin
      word_c          <= word_s;
      tag_lo_c        <= tag_lo_s;
      tag_hi_c        <= tag_hi_s;
      valid_c         <= valid_s && !squash && !clear && active;
      lo_match        <= ~crc == word_s[31:0];
      residue_ok      <= crc_out == CRC_RESIDUE;
      header_now      <= header_soon;
      seq_is_expected <= behind_soon == 10'd0;
      seq_is_next     <= behind_soon_more == 10'd0;
      seq_behind      <= behind_soon != 10'd0 && behind_soon <= 10'd512;
      seq_behind_next <= behind_soon_more != 10'd0 && behind_soon_more <= 10'd512;
    end
  end

  assign crc_at_lo      = valid_c && tag_lo_c.crc;
  assign crc_at_hi      = valid_c && tag_hi_c.crc && !(tag_lo_c.truncated || tag_hi_c.truncated);
  assign crc_word_valid = crc_at_lo || crc_at_hi;
  assign crc_good       = crc_at_lo ? lo_match : residue_ok;

  // The TLP count of a header only matters to the framer, and the sequence only through the flags
  logic unused_fields;
  assign unused_fields = ^{header_now[21], header_now[7:4]};

  // Fate of the frame at its CRC word
  logic       is_control, delivering, in_hunt, in_sequence, behind, seq_odd;
  logic       accepted, duplicate, future, bad, lo_dead;

  assign is_control  = header_now[31:30] == HDR_CTRL;
  assign seq_odd     = header_now[20];
  assign in_sequence = accepted_d ? seq_is_next : seq_is_expected;
  assign behind      = accepted_d ? seq_behind_next : seq_behind;
  assign accepted    = crc_word_valid && crc_good && !is_control && in_sequence;
  assign duplicate   = crc_word_valid && crc_good && !is_control && behind;
  assign future      = crc_word_valid && crc_good && !is_control && !in_sequence && !behind;
  assign bad        = crc_word_valid && !crc_good;
  assign squash     = bad || future;
  assign lo_dead    = crc_at_lo && (bad || future);

  logic error_now, truncated_now, enter_hunt, exit_now;

  assign error_now     = valid_c && (tag_lo_c.error || (tag_hi_c.error && !lo_dead));
  assign truncated_now = valid_c && (tag_lo_c.truncated || (tag_hi_c.truncated && !lo_dead));
  assign exit_now      = valid_c && (tag_lo_c.resync_exit || tag_hi_c.resync_exit);
  assign enter_hunt    = !in_hunt && (bad || future || error_now);

  // Receiver state
  logic [3:0] freed_p, freed_np;
  logic       epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected  <= '0;
      in_hunt   <= 1'b0;
      epoch     <= 1'b0;
      freed_p   <= '0;
      freed_np  <= '0;
    end else if (clear) begin
      expected  <= '0;
      in_hunt   <= 1'b0;
      epoch     <= 1'b0;
      freed_p   <= '0;
      freed_np  <= '0;
    end else begin
      if (accepted) expected <= expected + 10'd1;
      if (enter_hunt) begin
        in_hunt   <= 1'b1;
        epoch     <= !epoch;
      end else if (exit_now) begin
        in_hunt   <= 1'b0;
      end
      // Only a receiver of requests has slots to free
      if (RX_REQUESTS && credit_free_p)  freed_p  <= freed_p + 4'd1;
      if (RX_REQUESTS && credit_free_np) freed_np <= freed_np + 4'd1;
    end
  end

  // Fields for our transmitter and of good far headers, registered before they leave, since
  // the transmitter may be placed at the other edge of the die. Every field takes the same
  // cycle, so they stay in step.
  logic far_good;

  assign far_good = crc_word_valid && crc_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_ack      <= 10'h3FF;
      own_nak      <= 1'b0;
      own_epoch    <= 1'b0;
      own_limit_p  <= 4'(OWN_P_SLOTS);
      own_limit_np <= 4'(OWN_NP_SLOTS);
      own_resend   <= 1'b0;
      far_valid    <= 1'b0;
      far_ack      <= '0;
      far_nak      <= 1'b0;
      far_epoch    <= 1'b0;
      far_p_valid  <= 1'b0;
      far_np_valid <= 1'b0;
      far_limit_p  <= '0;
      far_limit_np <= '0;
    end else begin
      own_ack      <= expected - 10'd1;
      own_nak      <= in_hunt;
      own_epoch    <= epoch;
      own_limit_p  <= 4'(OWN_P_SLOTS) + freed_p;
      own_limit_np <= 4'(OWN_NP_SLOTS) + freed_np;
      own_resend   <= duplicate;
      far_valid    <= far_good;
      far_ack      <= header_now[19:10];
      far_nak      <= header_now[9];
      far_epoch    <= header_now[8];
      far_p_valid  <= far_good && (is_control || !seq_odd);
      far_np_valid <= far_good && (is_control || seq_odd);
      far_limit_p  <= is_control ? header_now[29:26] : header_now[3:0];
      far_limit_np <= is_control ? header_now[25:22] : header_now[3:0];
    end
  end

  // Realignment of delivered TLP words into core beats, straight from the stage that decides the
  // frame's fate. The entries are registered before the queue write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) accepted_d <= 1'b0;
    else accepted_d <= accepted;
  end

  typedef enum logic [1:0] { K_BEAT, K_COMMIT, K_ABORT } kind_t;

  typedef struct packed {
    kind_t     kind;
    tlp_beat_t beat;
  } entry_t;

  logic        carry_valid, carry_sop;
  logic [31:0] carry;

  entry_t      push_entry [2];
  logic [1:0]  push_valid;
  logic        carry_valid_next, carry_sop_next, delivering_next;
  logic [31:0] carry_next;

  // Each word pushes at most one entry: a beat, or the commit or abort of its frame
  always_comb begin
    logic        use_word [2];
    logic [31:0] word [2];
    tag_t        tag [2];

    push_entry       = '{default: entry_t'(0)};
    push_valid       = '0;
    carry_valid_next = carry_valid;
    carry_sop_next   = carry_sop;
    carry_next       = carry;
    delivering_next  = delivering;
    word[0]          = word_c[31:0];
    word[1]          = word_c[63:32];
    tag[0]           = tag_lo_c;
    tag[1]           = tag_hi_c;
    use_word[0]      = valid_c;
    use_word[1]      = valid_c && !lo_dead;

    for (int i = 0; i < 2; i++) begin
      if (use_word[i] && delivering_next && (tag[i].truncated || tag[i].error)) begin
        push_valid[i]      = 1'b1;
        push_entry[i].kind = K_ABORT;
        delivering_next    = 1'b0;
        carry_valid_next   = 1'b0;
      end else if (use_word[i] && delivering_next && tag[i].crc) begin
        push_valid[i]      = 1'b1;
        push_entry[i].kind = accepted ? K_COMMIT : K_ABORT;
        delivering_next    = 1'b0;
        carry_valid_next   = 1'b0;
      end else if (use_word[i] && delivering_next && tag[i].tlp) begin
        if (carry_valid_next && !tag[i].sop) begin
          push_valid[i]               = 1'b1;
          push_entry[i].beat.data     = {word[i], carry_next};
          push_entry[i].beat.sop      = carry_sop_next;
          push_entry[i].beat.eop      = tag[i].eop;
          push_entry[i].beat.hi_valid = 1'b1;
          carry_valid_next            = 1'b0;
        end else if (tag[i].eop) begin
          push_valid[i]               = 1'b1;
          push_entry[i].beat.data     = {32'd0, word[i]};
          push_entry[i].beat.sop      = tag[i].sop;
          push_entry[i].beat.eop      = 1'b1;
          carry_valid_next            = 1'b0;
        end else begin
          carry_valid_next = 1'b1;
          carry_sop_next   = tag[i].sop;
          carry_next       = word[i];
        end
      end
      if (use_word[i] && tag[i].header) begin
        delivering_next  = tag[i].deliver;
        carry_valid_next = 1'b0;
      end
    end
  end

  // The entries are registered before the queue, so the bank choice starts from flip-flops
  entry_t     push_q [2];
  logic [1:0] push_valid_q, push_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid  <= 1'b0;
      carry_sop    <= 1'b0;
      carry        <= '0;
      delivering   <= 1'b0;
      push_q       <= '{default: entry_t'(0)};
      push_valid_q <= '0;
    end else if (clear) begin
      carry_valid  <= 1'b0;
      delivering   <= 1'b0;
      push_valid_q <= '0;
    end else begin
      carry_valid  <= carry_valid_next;
      carry_sop    <= carry_sop_next;
      carry        <= carry_next;
      delivering   <= delivering_next;
      push_q       <= push_entry;
      push_valid_q <= push_kept;
    end
  end

  // Output queue, up to two entries in and one out per cycle. Entries alternate between two
  // LUT-RAM banks, so each bank takes at most one write per cycle.
  localparam int BANK_DEPTH = 16;

  entry_t     bank_even [BANK_DEPTH];
  entry_t     bank_odd [BANK_DEPTH];
  logic [4:0] out_wr, out_rd, second_wr;
  entry_t     head, even_data, odd_data;
  logic       open_frame, even_write, odd_write;
  logic [3:0] even_addr, odd_addr;

  assign second_wr  = out_wr + 5'(push_valid_q[0]);
  assign even_write = (push_valid_q[0] && !out_wr[0]) || (push_valid_q[1] && !second_wr[0]);
  assign odd_write  = (push_valid_q[0] && out_wr[0]) || (push_valid_q[1] && second_wr[0]);
  assign even_data  = (push_valid_q[0] && !out_wr[0]) ? push_q[0] : push_q[1];
  assign odd_data   = (push_valid_q[0] && out_wr[0]) ? push_q[0] : push_q[1];
  assign even_addr  = (push_valid_q[0] && !out_wr[0]) ? out_wr[4:1] : second_wr[4:1];
  assign odd_addr   = (push_valid_q[0] && out_wr[0]) ? out_wr[4:1] : second_wr[4:1];
  assign head       = out_rd[0] ? bank_odd[out_rd[4:1]] : bank_even[out_rd[4:1]];

  // An entry that finds the queue empty goes straight to the output registers. One in the input
  // registers is still written to its bank, and the read pointer steps over it. When those are
  // empty too, the first entry of the stage skips them and only a second one is pushed.
  entry_t     first_in, first_now, out_next;
  logic       queue_empty, in_empty, out_any;

  assign queue_empty = out_wr == out_rd;
  assign in_empty    = push_valid_q == 2'b00;
  assign first_in    = push_valid_q[0] ? push_q[0] : push_q[1];
  assign first_now   = push_valid[0] ? push_entry[0] : push_entry[1];
  assign out_next    = !queue_empty ? head : !in_empty ? first_in : first_now;
  assign out_any     = !queue_empty || !in_empty || push_valid != 2'b00;
  assign push_kept   = (queue_empty && in_empty) ? {push_valid[1] && push_valid[0], 1'b0} : push_valid;

  always_ff @(posedge clk) begin
    if (even_write) bank_even[even_addr] <= even_data;
  end

  always_ff @(posedge clk) begin
    if (odd_write) bank_odd[odd_addr] <= odd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr     <= '0;
      out_rd     <= '0;
      rx_beat    <= '0;
      rx_valid   <= 1'b0;
      rx_commit  <= 1'b0;
      rx_abort   <= 1'b0;
      open_frame <= 1'b0;
    end else if (clear) begin
      out_wr     <= '0;
      out_rd     <= '0;
      rx_valid   <= 1'b0;
      rx_commit  <= 1'b0;
      // A frame cut by the link loss is aborted once
      rx_abort   <= open_frame;
      open_frame <= 1'b0;
    end else begin
      out_wr    <= out_wr + 5'(push_valid_q[0]) + 5'(push_valid_q[1]);
      rx_valid  <= 1'b0;
      rx_commit <= 1'b0;
      rx_abort  <= 1'b0;
      if (out_any) begin
        out_rd     <= out_rd + 5'(!queue_empty || !in_empty);
        rx_beat    <= out_next.beat;
        rx_valid   <= out_next.kind == K_BEAT;
        rx_commit  <= out_next.kind == K_COMMIT;
        rx_abort   <= out_next.kind == K_ABORT;
        open_frame <= out_next.kind == K_BEAT;
      end
    end
  end

`ifndef SYNTHESIS
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n || clear)
                                (out_wr - out_rd) <= 5'(OUT_DEPTH - 2))
    else $error("link_rx: core queue overflow");
`endif

  // Liveness in sync, and the hunt deadline
  // The deadline runs from the first entry into hunt until a frame with a good CRC, in sync
  // too. A lane stuck at one passes every resync run, so the receiver can leave hunt after each
  // NAK and fail on the next frame, and a deadline that started again at each entry would
  // never expire.
  logic [$clog2(LIVENESS_CYCLES+1)-1:0] life_timer;
  logic [$clog2(HUNT_CYCLES+1)-1:0]     hunt_timer;
  logic                                 life_seen, life_over, hunt_over, hunt_open;

  assign life_seen = valid_c && (tag_lo_c.life || tag_hi_c.life);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      life_timer <= '0;
      hunt_timer <= '0;
      hunt_open  <= 1'b0;
    end else begin
      if (clear || !active)   hunt_open <= 1'b0;
      else if (enter_hunt)    hunt_open <= 1'b1;
      else if (far_good)      hunt_open <= 1'b0;

      if (clear || !active || life_seen || in_hunt)  life_timer <= '0;
      else if (!life_over)                           life_timer <= life_timer + 1'b1;
      if (clear || !active || !hunt_open || far_good) hunt_timer <= '0;
      else if (!hunt_over)                           hunt_timer <= hunt_timer + 1'b1;
    end
  end

  assign life_over = life_timer == ($bits(life_timer))'(LIVENESS_CYCLES);
  assign hunt_over = hunt_timer == ($bits(hunt_timer))'(HUNT_CYCLES);

  // Events, registered before they leave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_good    <= 1'b0;
      crc_error     <= 1'b0;
      framing_error <= 1'b0;
      hunt_entered  <= 1'b0;
      far_retrain   <= 1'b0;
      no_life       <= 1'b0;
      hunt_deadline <= 1'b0;
    end else begin
      frame_good    <= accepted;
      crc_error     <= bad;
      framing_error <= error_now || truncated_now;
      hunt_entered  <= enter_hunt;
      far_retrain   <= valid_c && (tag_lo_c.retrain || (tag_hi_c.retrain && !lo_dead));
      no_life       <= life_over;
      hunt_deadline <= hunt_over;
    end
  end

endmodule
