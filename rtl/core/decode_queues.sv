// Request decode and per-port ordering queues
//
// Each upstream request is checked, routed by address to the register window,
// a port window or nowhere, and written at once into the queue of its target,
// where its frame's commit makes it visible and an abort removes it again.
// Routing uses decode's own working copy of the configuration, which takes an
// in-band register write as soon as decode reads it, while the write itself
// waits in the register access queue for its frame's commit like any request.
// Unclaimed reads get an Unsupported Request completion, and every freed
// receive slot returns an upstream credit.
module decode_queues
  import bridge_pkg::*;
#(
  parameter int STAMP_W = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [STAMP_W-1:0]             now,

  // Upstream receive
  input  tlp_beat_t                      up_rx_beat,
  input  logic                           up_rx_valid,
  input  logic                           up_rx_commit,
  input  logic                           up_rx_abort,
  input  logic                           up_link_up,
  input  logic                           up_flush_done,
  output logic                           credit_free_p,
  output logic                           credit_free_np,
  output logic                           rx_drained,

  // Configuration shadow
  input  logic                           cfg_valid,
  input  logic [63:13]                   bar0_base,
  input  logic [NUM_PORTS-1:0][63:2]     port_base,
  input  logic [NUM_PORTS-1:0][63:2]     port_limit,
  input  logic [NUM_PORTS-1:0]           port_enable,
  input  logic [15:0]                    bridge_id,
  input  caps_config_t                   caps,

  // In-band register access
  output logic                           bar0_req,
  output logic                           bar0_write,
  output logic [12:2]                    bar0_addr,
  output logic [31:0]                    bar0_wdata,
  input  logic                           bar0_done,
  input  logic [31:0]                    bar0_rdata,

  // Local completions
  output tlp_beat_t                      reg_cpl_beat,
  output logic                           reg_cpl_valid,
  input  logic                           reg_cpl_ready,
  output tlp_beat_t                      ur_cpl_beat,
  output logic                           ur_cpl_valid,
  input  logic                           ur_cpl_ready,

  // Ports
  input  logic [NUM_PORTS-1:0]           port_link_up,
  output logic [NUM_PORTS-1:0][127:0]    np_desc,
  output logic [NUM_PORTS-1:0][3:0]      np_cap_slot,
  output logic [NUM_PORTS-1:0]           np_mark,
  output logic [NUM_PORTS-1:0]           np_valid,
  input  logic [NUM_PORTS-1:0]           np_ready,
  input  logic [NUM_PORTS-1:0]           end_valid,
  input  logic [NUM_PORTS-1:0][3:0]      end_slot,
  input  logic [NUM_PORTS-1:0][127:0]    req_desc,
  input  logic [NUM_PORTS-1:0]           req_valid,
  output logic [NUM_PORTS-1:0]           req_ready,
  output tlp_beat_t [NUM_PORTS-1:0]      dn_tx_beat,
  output logic [NUM_PORTS-1:0]           dn_tx_valid,
  input  logic [NUM_PORTS-1:0]           dn_tx_ready,
  output logic [NUM_PORTS-1:0][1:0]      dn_tx_class,
  input  logic [NUM_PORTS-1:0][1:0]      dn_tx_credit_ok,

  // Events
  output logic                           ev_malformed,
  output logic                           ev_unclaimed,
  output logic [NUM_PORTS-1:0]           ev_posted_dropped,
  output logic [NUM_PORTS-1:0]           req_latency_valid,
  output logic [NUM_PORTS-1:0][5:0]      req_latency_bin,
  output logic                           ev_cap_held,

  // Requester caps
  output logic [CAP_SLOTS-1:0][7:0]      cap_count,
  output logic [CAP_SLOTS-1:0]           hold_mask
);

  typedef enum logic [3:0] {
    S_DESC0, S_DESC1, S_PW0, S_PW1, S_PDATA, S_SKIP, S_NPDATA, S_BWDATA
  } state_t;

  localparam int UR_FIELDS_W = 10 + 13 + 16 + 8 + 3 + 3;
  localparam int UR_W        = UR_FIELDS_W + 16;
  localparam int ACC_W       = 1 + 11 + 32;
  localparam int READ_W      = 10 + 16 + 8 + 3 + 3;

  state_t state;

  // Inputs from other units are registered before they fan out
  logic                 purge, up_link_q, cfg_ready;
  logic [NUM_PORTS-1:0] port_up, route_up;
  window_config_t       committed_in, committed, working;

  assign committed_in = '{bar0_base: bar0_base, bridge_id: bridge_id, port_enable: port_enable,
                          port_base: port_base, port_limit: port_limit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      purge     <= 1'b1;
      up_link_q <= 1'b0;
      cfg_ready <= 1'b0;
      committed <= WINDOW_CONFIG_RESET;
      port_up   <= '0;
      route_up  <= '0;
    end else begin
      purge     <= !up_link_up || up_flush_done;
      up_link_q <= up_link_up;
      cfg_ready <= cfg_valid;
      committed <= committed_in;
      port_up   <= port_link_up & committed.port_enable;
      route_up  <= port_link_up & working.port_enable;
    end
  end

  // Receive buffer
  tlp_beat_t head;
  logic      head_valid, head_pop, beat_pop;
  logic      unused_end_known, end_commit, end_reached;
  logic [STAMP_W-1:0] end_stamp, frame_stamp;
  logic      rx_empty, rx_overflow;
  logic      apply_commit, apply_abort;

  rx_buffer #(.STAMP_W(STAMP_W)) u_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .now         (now),
    .in_beat     (up_rx_beat),
    .in_valid    (up_rx_valid),
    .in_commit   (up_rx_commit),
    .in_abort    (up_rx_abort),
    .head        (head),
    .head_valid  (head_valid),
    .head_pop    (head_pop),
    .beat_done   (beat_pop),
    .end_known   (unused_end_known),
    .end_commit  (end_commit),
    .end_stamp   (end_stamp),
    .end_reached (end_reached),
    .end_pop     (end_reached),
    .empty       (rx_empty),
    .overflow    (rx_overflow)
  );

  assign apply_commit = end_reached && end_commit;
  assign apply_abort  = end_reached && !end_commit;

  // Queues take the frame outcome one cycle later, a cycle in which decode writes nothing
  logic queue_commit, queue_rollback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_commit   <= 1'b0;
      queue_rollback <= 1'b0;
      frame_stamp    <= '0;
    end else begin
      queue_commit   <= apply_commit;
      queue_rollback <= apply_abort;
      frame_stamp    <= end_stamp;
    end
  end

  // Decode stage. Each beat is checked as it leaves the receive buffer's head,
  // so the decoder sees registered flags. The checks of a descriptor's second
  // beat take the first from the stage register, which still holds it.
  tlp_beat_t    beat;
  logic         beat_valid, beat_load;
  logic [10:0]  room;
  logic         high_set;
  logic         is_mwr, is_iowr, is_io, has_data, type_ok, fields_bad, crosses_4k, bar0_shape_bad;

  logic [3:0]   next_type;
  logic [10:0]  next_dwords;
  logic         next_mrd, next_mwr, next_iord, next_iowr, next_count_ok, next_shape_ok;

  assign next_type     = head.data[14:11];
  assign next_dwords   = head.data[10:0];
  assign next_mrd      = next_type == REQ_MRD;
  assign next_mwr      = next_type == REQ_MWR;
  assign next_iord     = next_type == REQ_IORD;
  assign next_iowr     = next_type == REQ_IOWR;
  assign next_count_ok = next_mwr ? (next_dwords >= 11'd1 && next_dwords <= 11'd64) :
                         next_mrd ? (next_dwords >= 11'd1 && next_dwords <= 11'd128) : (next_dwords == 11'd1);
  assign next_shape_ok = (next_mwr || next_iowr) ? !head.eop : head.eop;

  assign beat_load = head_valid && (!beat_valid || beat_pop);
  assign head_pop  = beat_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat           <= '0;
      beat_valid     <= 1'b0;
      room           <= '0;
      high_set       <= 1'b0;
      is_mwr         <= 1'b0;
      is_iowr        <= 1'b0;
      is_io          <= 1'b0;
      has_data       <= 1'b0;
      type_ok        <= 1'b0;
      fields_bad     <= 1'b0;
      crosses_4k     <= 1'b0;
      bar0_shape_bad <= 1'b0;
    end else begin
      if (beat_load) begin
        beat           <= head;
        beat_valid     <= 1'b1;
        room           <= 11'd1024 - {1'b0, head.data[11:2]};
        high_set       <= head.data[63:32] != 32'd0;
        is_mwr         <= next_mwr;
        is_iowr        <= next_iowr;
        is_io          <= next_iord || next_iowr;
        has_data       <= next_mwr || next_iowr;
        type_ok        <= next_type[3:2] == 2'b00;
        fields_bad     <= next_type[3:2] != 2'b00 || !next_count_ok || head.data[63] || !next_shape_ok ||
                          head.sop || ((next_iord || next_iowr) && high_set);
        crosses_4k     <= next_dwords > room;
        bar0_shape_bad <= next_dwords != 11'd1 || (next_mwr && head.data[15]);
      end else if (beat_pop) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // Window match on the address beat
  logic [NUM_PORTS-1:0] port_hit_now, port_hit;
  logic                 bar0_hit_now, bar0_hit;

  always_comb begin
    bar0_hit_now = beat.data[63:13] == working.bar0_base;
    for (int p = 0; p < NUM_PORTS; p++)
      port_hit_now[p] = (beat.data[63:2] >= working.port_base[p]) && (beat.data[63:2] <= working.port_limit[p]);
  end

  // Descriptor fields
  logic [63:0]  desc_lo, desc_hi;
  logic [10:0]  dwords;
  logic         malformed;

  assign dwords    = beat.data[10:0];
  assign malformed = fields_bad || crosses_4k;

  logic [1:0] first_port;
  logic       any_port;

  always_comb begin
    any_port   = |port_hit;
    first_port = 2'd0;
    for (int p = NUM_PORTS - 1; p >= 0; p--)
      if (port_hit[p]) first_port = 2'(p);
  end

  // Registered slots written one cycle after the decision
  logic               np_slot, ur_slot, acc_slot;
  logic               np_slot_disabled;
  logic [1:0]         np_slot_port;
  logic [127:0]       np_slot_entry;
  logic [UR_W-1:0]    ur_slot_entry;
  logic [ACC_W-1:0]   acc_slot_entry;
  logic [1:0]         target;

  // Per-frame tallies applied at commit
  logic [4:0] frame_free_p, frame_free_np, frame_malformed, frame_unclaimed;
  logic       tally_free_p, tally_free_np, tally_malformed, tally_unclaimed, tally_dropped;
  logic [NUM_PORTS-1:0][4:0] frame_dropped;

  // Posted write into a port queue
  logic      posted_write, posted_first;
  tlp_beat_t posted_beat;

  // Posted beat chosen by state alone, with the frame-end gating in the write enable
  always_comb begin
    case (state)
      S_PW0:   posted_beat = '{data: desc_lo, sop: 1'b1, eop: 1'b0, hi_valid: 1'b1};
      S_PW1:   posted_beat = '{data: {desc_hi[63:32], working.bridge_id, desc_hi[15:0]},
                               sop: 1'b0, eop: 1'b0, hi_valid: 1'b1};
      default: posted_beat = beat;
    endcase
  end

  // Register engine
  typedef enum logic [1:0] {E_IDLE, E_READ, E_WRITE} engine_t;
  engine_t          engine;
  logic             write_done, read_done, read_purged, read_served;
  logic             acc_valid, acc_empty, acc_full, acc_pop, acc_discard;
  logic [ACC_W-1:0] acc_head;
  logic             reg_cpl_busy, reg_cpl_done, reg_cpl_load;

  // In-band writes not yet in the committed copy, those of the frame being
  // decoded and those of committed frames still on their way
  logic       write_take, settled, follow;
  logic [4:0] frame_writes;
  logic [5:0] settling;

  // Decoder
  always_comb begin
    beat_pop        = 1'b0;
    posted_write    = 1'b0;
    posted_first    = 1'b0;
    tally_free_p    = 1'b0;
    tally_free_np   = 1'b0;
    tally_malformed = 1'b0;
    tally_unclaimed = 1'b0;
    tally_dropped   = 1'b0;
    if (!end_reached) begin
      case (state)
        S_DESC0:  beat_pop = beat_valid && cfg_ready && settled;
        S_DESC1, S_PDATA, S_SKIP, S_NPDATA, S_BWDATA: beat_pop = beat_valid;
        default: ;
      endcase

      case (state)
        S_DESC0: if (beat_pop && beat.sop && beat.eop) tally_malformed = 1'b1;
        S_DESC1: if (beat_pop) begin
          if (malformed) begin
            tally_malformed = 1'b1;
            tally_free_p    = type_ok && is_mwr;
            tally_free_np   = type_ok && !is_mwr;
          end else if (is_mwr && (bar0_hit ? bar0_shape_bad : !any_port)) begin
            tally_unclaimed = 1'b1;
            tally_free_p    = 1'b1;
          end else if (is_mwr && !bar0_hit && !route_up[first_port]) begin
            tally_dropped = 1'b1;
            tally_free_p  = 1'b1;
          end
        end
        S_PW0: begin
          posted_write = 1'b1;
          posted_first = 1'b1;
        end
        S_PW1: posted_write = 1'b1;
        S_PDATA:  posted_write = beat_pop;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_DESC0;
      desc_lo        <= '0;
      desc_hi        <= '0;
      bar0_hit       <= 1'b0;
      port_hit       <= '0;
      target         <= '0;
      np_slot        <= 1'b0;
      ur_slot        <= 1'b0;
      acc_slot       <= 1'b0;
      np_slot_port   <= '0;
      np_slot_disabled <= 1'b0;
      np_slot_entry  <= '0;
      ur_slot_entry  <= '0;
      acc_slot_entry <= '0;
    end else begin
      np_slot  <= 1'b0;
      ur_slot  <= 1'b0;
      acc_slot <= 1'b0;

      if (end_reached) begin
        if (!end_commit) state <= S_DESC0;
      end else begin
        case (state)
          S_DESC0: if (beat_pop) begin
            desc_lo  <= beat.data;
            bar0_hit <= bar0_hit_now;
            port_hit <= port_hit_now;
            if (beat.sop && !beat.eop) state <= S_DESC1;
            else if (!beat.eop)        state <= S_SKIP;
          end

          S_DESC1: if (beat_pop) begin
            desc_hi        <= beat.data;
            target         <= first_port;
            np_slot_port   <= first_port;
            np_slot_entry  <= {beat.data, desc_lo};
            // A request of the frame that disables its port can be handed off before the
            // committed copy takes the write, so it carries the working copy's enable to the pool
            np_slot_disabled <= !working.port_enable[first_port];
            ur_slot_entry  <= {working.bridge_id, desc_lo[11:2], dwords, 2'b00, beat.data[31:16],
                               beat.data[39:32], beat.data[59:57], beat.data[62:60]};
            acc_slot_entry <= {1'b0, desc_lo[12:2], 2'b00, beat.data[31:16], beat.data[39:32],
                               beat.data[59:57], beat.data[62:60]};
            state          <= beat.eop ? S_DESC0 : S_SKIP;
            if (!malformed) begin
              // A register write with poisoned data is dropped like an unclaimed one
              if (bar0_hit && !is_io) begin
                if (bar0_shape_bad) begin
                  if (!has_data) ur_slot <= !purge;
                end else if (is_mwr) begin
                  state <= S_BWDATA;
                end else begin
                  acc_slot <= !purge;
                end
              end else if (any_port) begin
                // A write to a down port is skipped here and never holds a posted credit.
                // It follows the working copy, as its drop tally does, so an enable written
                // earlier in the same frame decides both.
                if (is_mwr)       state <= route_up[first_port] ? S_PW0 : S_SKIP;
                else if (is_iowr) state <= S_NPDATA;
                else              np_slot <= !purge;
              end else if (!is_mwr) begin
                ur_slot <= !purge;
              end
            end
          end

          S_PW0:  state <= S_PW1;
          S_PW1:  state <= S_PDATA;
          S_PDATA, S_SKIP: if (beat_pop && beat.eop) state <= S_DESC0;

          S_NPDATA: if (beat_pop) begin
            np_slot       <= !purge;
            np_slot_entry <= {desc_hi, beat.data[31:0], desc_lo[31:0]};
            state         <= beat.eop ? S_DESC0 : S_SKIP;
          end

          S_BWDATA: if (beat_pop) begin
            acc_slot       <= beat.eop;
            acc_slot_entry <= {1'b1, desc_lo[12:2], beat.data[31:0]};
            state          <= beat.eop ? S_DESC0 : S_SKIP;
          end

          default: state <= S_DESC0;
        endcase
      end
    end
  end

  // Working copy. A register write is applied as decode takes its data beat.
  // An abort clears frame_writes, so the cycle in which the queues roll back
  // reloads the copy from the committed one. Settled and follow are registered
  // from the next counts, which keeps the copy's enables a LUT or two from registers.
  logic [4:0] frame_writes_next;
  logic [5:0] settling_next;

  assign write_take = state == S_BWDATA && beat_pop && beat.eop;

  always_comb begin
    frame_writes_next = frame_writes;
    if (end_reached)     frame_writes_next = '0;
    else if (write_take) frame_writes_next = frame_writes + 5'd1;

    settling_next = settling + (apply_commit ? {1'b0, frame_writes} : 6'd0) - {5'd0, write_done};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      working      <= WINDOW_CONFIG_RESET;
      frame_writes <= '0;
      settling     <= '0;
      settled      <= 1'b1;
      follow       <= 1'b1;
    end else begin
      if (write_take)  working <= apply_window_write(working, desc_lo[12:2], beat.data[31:0]);
      else if (follow) working <= committed_in;

      frame_writes <= frame_writes_next;
      settling     <= settling_next;
      settled      <= settling_next == 6'd0;
      follow       <= settling_next == 6'd0 && frame_writes_next == 5'd0;
    end
  end

  // Tallies of dropped requests are registered and then summed per frame, and
  // the total at the frame end includes a tally still in the register
  logic tally_free_p_q, tally_free_np_q, tally_malformed_q, tally_unclaimed_q, tally_dropped_q;
  logic [1:0] tally_dropped_port;
  logic [4:0] total_free_p, total_free_np, total_malformed, total_unclaimed;
  logic [NUM_PORTS-1:0][4:0] total_dropped;

  assign total_free_p    = frame_free_p + {4'd0, tally_free_p_q};
  assign total_free_np   = frame_free_np + {4'd0, tally_free_np_q};
  assign total_malformed = frame_malformed + {4'd0, tally_malformed_q};
  assign total_unclaimed = frame_unclaimed + {4'd0, tally_unclaimed_q};

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++)
      total_dropped[p] = frame_dropped[p] + {4'd0, tally_dropped_q && tally_dropped_port == 2'(p)};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tally_free_p_q    <= 1'b0;
      tally_free_np_q   <= 1'b0;
      tally_malformed_q <= 1'b0;
      tally_unclaimed_q <= 1'b0;
      tally_dropped_q   <= 1'b0;
      tally_dropped_port <= '0;
      frame_dropped     <= '0;
      frame_free_p      <= '0;
      frame_free_np     <= '0;
      frame_malformed   <= '0;
      frame_unclaimed   <= '0;
    end else begin
      tally_free_p_q    <= tally_free_p;
      tally_free_np_q   <= tally_free_np;
      tally_malformed_q <= tally_malformed;
      tally_unclaimed_q <= tally_unclaimed;
      tally_dropped_q   <= tally_dropped;
      tally_dropped_port <= first_port;
      if (end_reached) begin
        frame_free_p    <= '0;
        frame_free_np   <= '0;
        frame_malformed <= '0;
        frame_unclaimed <= '0;
        frame_dropped   <= '0;
      end else begin
        frame_free_p    <= total_free_p;
        frame_free_np   <= total_free_np;
        frame_malformed <= total_malformed;
        frame_unclaimed <= total_unclaimed;
        frame_dropped   <= total_dropped;
      end
    end
  end

  // Posted writes reach the port queues through a register, ahead of the delayed commit
  logic      pw_write, pw_first;
  logic [1:0] pw_target;
  tlp_beat_t pw_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_write  <= 1'b0;
      pw_first  <= 1'b0;
      pw_target <= '0;
      pw_beat   <= '0;
    end else begin
      pw_write  <= posted_write;
      pw_first  <= posted_first;
      pw_target <= target;
      pw_beat   <= posted_beat;
    end
  end

  // Ports
  logic [NUM_PORTS-1:0]      port_idle, posted_freed, np_freed, posted_sent, head_dropped;
  logic [NUM_PORTS-1:0][4:0] posted_unsent;
  logic [NUM_PORTS-1:0][STAMP_W-1:0] np_stamp;
  logic                      pool_empty;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    port_queues #(.STAMP_W(STAMP_W)) u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .now            (now),
      .port_up        (port_up[p]),
      .posted_write   (pw_write && pw_target == 2'(p)),
      .posted_first   (pw_first && pw_target == 2'(p)),
      .posted_beat    (pw_beat),
      .frame_commit   (queue_commit),
      .frame_rollback (queue_rollback),
      .frame_stamp    (frame_stamp),
      .posted_unsent  (posted_unsent[p]),
      .posted_sent_now (posted_sent[p]),
      .np_taken       (np_freed[p]),
      .np_stamp       (np_stamp[p]),
      .purge          (purge),
      .req_desc       (req_desc[p]),
      .req_valid      (req_valid[p]),
      .req_ready      (req_ready[p]),
      .tx_beat        (dn_tx_beat[p]),
      .tx_valid       (dn_tx_valid[p]),
      .tx_ready       (dn_tx_ready[p]),
      .tx_class       (dn_tx_class[p]),
      .tx_credit_ok   (dn_tx_credit_ok[p]),
      .posted_freed   (posted_freed[p]),
      .posted_dropped (head_dropped[p]),
      .latency_valid  (req_latency_valid[p]),
      .latency_bin    (req_latency_bin[p]),
      .idle           (port_idle[p])
    );
  end

  // Requester caps. A read is matched as it is written into the pool, from the
  // registered entry, and counted when the pool hands it off.
  logic                 cap_take, hold_enable_unused;
  logic [3:0]           cap_take_slot, cap_match_slot;
  logic [CAP_SLOTS-1:0] cap_match_hot;
  logic [CAP_SLOTS-1:0] cap_room, cap_room_ahead, cap_parked;

  assign hold_enable_unused = caps.hold_enable;

  cap_counts u_cap_counts (
    .clk         (clk),
    .rst_n       (rst_n),
    .purge       (purge),
    .entry_valid (caps.valid),
    .entry_id    (caps.id),
    .cap         (caps.cap),
    .cap_on      (caps.cap_on),
    .match_id    (np_slot_entry[95:80]),
    .match_slot  (cap_match_slot),
    .match_hot   (cap_match_hot),
    .take        (cap_take),
    .take_slot   (cap_take_slot),
    .end_valid   (end_valid),
    .end_slot    (end_slot),
    .parked      (cap_parked),
    .room        (cap_room),
    .room_ahead  (cap_room_ahead),
    .hold        (hold_mask),
    .count       (cap_count)
  );

  np_pool #(.STAMP_W(STAMP_W)) u_np_pool (
    .clk            (clk),
    .rst_n          (rst_n),
    .write          (np_slot),
    .write_port     (np_slot_port),
    .write_entry    (np_slot_entry),
    .write_disabled (np_slot_disabled),
    .write_slot     (cap_match_slot),
    .write_hot      (cap_match_hot),
    .frame_commit   (queue_commit),
    .frame_rollback (queue_rollback),
    .frame_stamp    (frame_stamp),
    .purge          (purge),
    .posted_unsent  (posted_unsent),
    .posted_sent    (posted_sent),
    .port_down      (~port_up),
    .cap_on         (caps.cap_on),
    .room           (cap_room),
    .room_ahead     (cap_room_ahead),
    .take           (cap_take),
    .take_slot      (cap_take_slot),
    .park           (ev_cap_held),
    .parked_slots   (cap_parked),
    .np_desc        (np_desc),
    .np_slot        (np_cap_slot),
    .np_mark        (np_mark),
    .np_stamp       (np_stamp),
    .np_valid       (np_valid),
    .np_ready       (np_ready),
    .np_taken       (np_freed),
    .empty          (pool_empty)
  );

  function automatic logic [127:0] completion(input logic [11:0] lower_address,
                                              input logic [12:0] byte_count,
                                              input logic [2:0]  status,
                                              input logic [10:0] dword_count,
                                              input logic [15:0] requester_id,
                                              input logic [7:0]  tag,
                                              input logic [2:0]  traffic_class,
                                              input logic [2:0]  attributes,
                                              input logic [15:0] completer_id);
    cpl_desc_t c;
    c               = '0;
    c.lower_address = lower_address;
    c.byte_count    = byte_count;
    c.request_done  = 1'b1;
    c.dword_count   = dword_count;
    c.status        = status;
    c.requester_id  = requester_id;
    c.tag           = tag;
    c.completer_id  = completer_id;
    c.tc            = traffic_class;
    c.attr          = attributes;
    return c;
  endfunction

  // Unsupported Request completions
  logic [UR_W-1:0] ur_head;
  logic            ur_valid, ur_empty, ur_full, ur_pop, ur_beat1;
  logic [127:0]    ur_desc;
  logic [2:0]      ur_unused_index_w, ur_unused_index_r;

  commit_fifo #(.WIDTH(UR_W), .DEPTH(8)) u_ur_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (ur_slot),
    .push_data  (ur_slot_entry),
    .commit     (queue_commit),
    .rollback   (queue_rollback),
    .drop       (purge),
    .pop        (ur_pop),
    .head       (ur_head),
    .head_valid (ur_valid),
    .push_index (ur_unused_index_w),
    .head_index (ur_unused_index_r),
    .empty      (ur_empty),
    .full       (ur_full)
  );

  assign ur_desc = completion({ur_head[UR_FIELDS_W-1 -: 10], 2'b00}, ur_head[42:30], CPL_UR, 11'd0,
                              ur_head[29:14], ur_head[13:6], ur_head[5:3], ur_head[2:0],
                              ur_head[UR_W-1 -: 16]);

  // Beats leave from a register that takes the next one as the arbiter takes the last
  logic ur_load;

  assign ur_load = !ur_cpl_valid || ur_cpl_ready;
  assign ur_pop  = ur_load && ur_valid && ur_beat1 && !purge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ur_beat1     <= 1'b0;
      ur_cpl_valid <= 1'b0;
      ur_cpl_beat  <= '0;
    end else if (purge) begin
      ur_beat1     <= 1'b0;
      ur_cpl_valid <= 1'b0;
    end else if (ur_load) begin
      ur_cpl_valid <= ur_valid;
      if (ur_valid) begin
        ur_beat1    <= !ur_beat1;
        ur_cpl_beat <= ur_beat1 ? '{data: ur_desc[127:64], sop: 1'b0, eop: 1'b1, hi_valid: 1'b1}
                                : '{data: ur_desc[63:0],   sop: 1'b1, eop: 1'b0, hi_valid: 1'b1};
      end
    end
  end

  // Register reads and writes in order, each visible once its frame commits
  logic [4:0] acc_unused_index_w, acc_unused_index_r;

  commit_fifo #(.WIDTH(ACC_W), .DEPTH(32)) u_access_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (acc_slot),
    .push_data  (acc_slot_entry),
    .commit     (queue_commit),
    .rollback   (queue_rollback),
    .drop       (1'b0),
    .pop        (acc_pop),
    .head       (acc_head),
    .head_valid (acc_valid),
    .push_index (acc_unused_index_w),
    .head_index (acc_unused_index_r),
    .empty      (acc_empty),
    .full       (acc_full)
  );

  // Register engine. Committed writes still go out while the upstream link is
  // down, and reads are then discarded, since their completions have nowhere to go.
  logic [READ_W-1:0] read_entry;
  logic [127:0]      reg_cpl_desc;
  logic [31:0]       reg_cpl_data;
  logic [1:0]        reg_cpl_beat_index;

  assign acc_discard = engine == E_IDLE && acc_valid && !acc_head[ACC_W-1] && purge;
  assign write_done  = engine == E_WRITE && bar0_done;
  assign read_done   = engine == E_READ && bar0_done;
  assign read_served = read_done && !purge && !read_purged;
  assign acc_pop     = acc_discard || write_done || read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine      <= E_IDLE;
      bar0_req    <= 1'b0;
      bar0_write  <= 1'b0;
      bar0_addr   <= '0;
      bar0_wdata  <= '0;
      read_entry  <= '0;
      read_purged <= 1'b0;
    end else begin
      case (engine)
        E_IDLE: begin
          read_purged <= 1'b0;
          if (acc_valid && acc_head[ACC_W-1]) begin
            engine     <= E_WRITE;
            bar0_req   <= 1'b1;
            bar0_write <= 1'b1;
            bar0_addr  <= acc_head[ACC_W-2 -: 11];
            bar0_wdata <= acc_head[31:0];
          end else if (acc_valid && !reg_cpl_busy && !purge) begin
            engine     <= E_READ;
            bar0_req   <= 1'b1;
            bar0_write <= 1'b0;
            bar0_addr  <= acc_head[ACC_W-2 -: 11];
            read_entry <= {acc_head[ACC_W-3 -: 10], acc_head[READ_W-11:0]};
          end
        end
        E_READ: begin
          if (purge) read_purged <= 1'b1;
          if (bar0_done) begin
            engine   <= E_IDLE;
            bar0_req <= 1'b0;
          end
        end
        E_WRITE: if (bar0_done) begin
          engine   <= E_IDLE;
          bar0_req <= 1'b0;
        end
        default: engine <= E_IDLE;
      endcase
    end
  end

  // Register read completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_cpl_busy       <= 1'b0;
      reg_cpl_desc       <= '0;
      reg_cpl_data       <= '0;
      reg_cpl_beat_index <= '0;
    end else begin
      if (read_served) begin
        reg_cpl_busy       <= 1'b1;
        reg_cpl_beat_index <= 2'd0;
        reg_cpl_data       <= bar0_rdata;
        reg_cpl_desc       <= completion({read_entry[READ_W-1 -: 10], 2'b00}, 13'd4, CPL_SC, 11'd1,
                                         read_entry[29:14], read_entry[13:6], read_entry[5:3],
                                         read_entry[2:0], committed.bridge_id);
      end else if (purge) begin
        reg_cpl_busy <= 1'b0;
      end else if (reg_cpl_load && reg_cpl_busy) begin
        reg_cpl_beat_index <= reg_cpl_beat_index + 1'b1;
        if (reg_cpl_beat_index == 2'd2) reg_cpl_busy <= 1'b0;
      end
    end
  end

  // Beats leave from a register, as the UR completions do
  assign reg_cpl_load = !reg_cpl_valid || reg_cpl_ready;
  assign reg_cpl_done = reg_cpl_load && reg_cpl_busy && reg_cpl_beat_index == 2'd2 && !purge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_cpl_valid <= 1'b0;
      reg_cpl_beat  <= '0;
    end else if (purge) begin
      reg_cpl_valid <= 1'b0;
    end else if (reg_cpl_load) begin
      reg_cpl_valid <= reg_cpl_busy;
      case (reg_cpl_beat_index)
        2'd0:    reg_cpl_beat <= '{data: reg_cpl_desc[63:0],   sop: 1'b1, eop: 1'b0, hi_valid: 1'b1};
        2'd1:    reg_cpl_beat <= '{data: reg_cpl_desc[127:64], sop: 1'b0, eop: 1'b0, hi_valid: 1'b1};
        default: reg_cpl_beat <= '{data: {32'd0, reg_cpl_data}, sop: 1'b0, eop: 1'b1, hi_valid: 1'b0};
      endcase
    end
  end

  // Credit return to the upstream link, one slot per cycle. Freed slots and
  // the tallies of a committed frame are registered first and counted a cycle later.
  logic [5:0]           return_p, return_np, add_p, add_np;
  logic [5:0]           drain_malformed, drain_unclaimed;
  logic [NUM_PORTS-1:0] posted_freed_q, np_freed_q, head_dropped_q;
  logic                 write_done_q, ur_pop_q, reg_cpl_done_q;
  logic [4:0]           commit_free_p_q, commit_free_np_q, commit_malformed_q, commit_unclaimed_q;
  logic [NUM_PORTS-1:0][4:0] commit_dropped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_freed_q     <= '0;
      np_freed_q         <= '0;
      head_dropped_q     <= '0;
      write_done_q       <= 1'b0;
      ur_pop_q           <= 1'b0;
      reg_cpl_done_q     <= 1'b0;
      commit_free_p_q    <= '0;
      commit_free_np_q   <= '0;
      commit_malformed_q <= '0;
      commit_unclaimed_q <= '0;
      commit_dropped_q   <= '0;
    end else begin
      posted_freed_q     <= posted_freed;
      np_freed_q         <= np_freed;
      head_dropped_q     <= head_dropped;
      write_done_q       <= write_done;
      ur_pop_q           <= ur_pop;
      reg_cpl_done_q     <= reg_cpl_done;
      commit_free_p_q    <= apply_commit ? total_free_p : 5'd0;
      commit_free_np_q   <= apply_commit ? total_free_np : 5'd0;
      commit_malformed_q <= apply_commit ? total_malformed : 5'd0;
      commit_unclaimed_q <= apply_commit ? total_unclaimed : 5'd0;
      for (int p = 0; p < NUM_PORTS; p++) commit_dropped_q[p] <= apply_commit ? total_dropped[p] : 5'd0;
    end
  end

  always_comb begin
    add_p  = {5'd0, write_done_q} + {1'b0, commit_free_p_q};
    add_np = {5'd0, ur_pop_q} + {5'd0, reg_cpl_done_q} + {1'b0, commit_free_np_q};
    for (int p = 0; p < NUM_PORTS; p++) begin
      add_p  = add_p + {5'd0, posted_freed_q[p]};
      add_np = add_np + {5'd0, np_freed_q[p]};
    end
  end

  // Each output pulse is registered from the count it leaves behind. The first
  // credit of a commit is sent from the commit cycle itself, ahead of its count.
  logic [5:0] return_p_next, return_np_next, drain_malformed_next, drain_unclaimed_next;
  logic       commit_p, commit_np;

  assign commit_p  = apply_commit && (frame_free_p != 5'd0 || tally_free_p_q);
  assign commit_np = apply_commit && (frame_free_np != 5'd0 || tally_free_np_q);
  logic [NUM_PORTS-1:0][5:0] drain_dropped, drain_dropped_next;

  always_comb begin
    return_p_next        = up_link_q ? return_p + add_p - {5'd0, credit_free_p} : 6'd0;
    return_np_next       = up_link_q ? return_np + add_np - {5'd0, credit_free_np} : 6'd0;
    drain_malformed_next = drain_malformed - {5'd0, ev_malformed} + {1'b0, commit_malformed_q};
    drain_unclaimed_next = drain_unclaimed - {5'd0, ev_unclaimed} + {1'b0, commit_unclaimed_q};
    for (int p = 0; p < NUM_PORTS; p++)
      drain_dropped_next[p] = drain_dropped[p] - {5'd0, ev_posted_dropped[p]} + {5'd0, head_dropped_q[p]} +
                              {1'b0, commit_dropped_q[p]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_p        <= '0;
      return_np       <= '0;
      drain_malformed <= '0;
      drain_unclaimed <= '0;
      drain_dropped   <= '0;
      ev_posted_dropped <= '0;
      credit_free_p   <= 1'b0;
      credit_free_np  <= 1'b0;
      ev_malformed    <= 1'b0;
      ev_unclaimed    <= 1'b0;
    end else begin
      return_p        <= return_p_next;
      return_np       <= return_np_next;
      drain_malformed <= drain_malformed_next;
      drain_unclaimed <= drain_unclaimed_next;
      drain_dropped   <= drain_dropped_next;
      for (int p = 0; p < NUM_PORTS; p++) ev_posted_dropped[p] <= drain_dropped_next[p] != 0;
      credit_free_p   <= up_link_q && up_link_up && (return_p_next != 0 || commit_p);
      credit_free_np  <= up_link_q && up_link_up && (return_np_next != 0 || commit_np);
      ev_malformed    <= drain_malformed_next != 0;
      ev_unclaimed    <= drain_unclaimed_next != 0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rx_drained <= 1'b0;
    else        rx_drained <= rx_empty && !beat_valid && state == S_DESC0 && !np_slot && !ur_slot && !acc_slot && !pw_write &&
                              (&port_idle) && pool_empty && ur_empty && acc_empty && engine == E_IDLE &&
                              !reg_cpl_busy && !reg_cpl_valid && !ur_cpl_valid;
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) !rx_overflow)
    else $error("decode_queues: receive buffer overflow");
  assert property (@(posedge clk) !(ur_slot && ur_full))
    else $error("decode_queues: UR queue overflow");
  assert property (@(posedge clk) !(acc_slot && acc_full))
    else $error("decode_queues: register access queue overflow");
  assert property (@(posedge clk) apply_commit |-> state == S_DESC0)
    else $error("decode_queues: commit inside a TLP");
  assert property (@(posedge clk) disable iff (!rst_n) !(write_done && settling == 6'd0))
    else $error("decode_queues: register write done that no commit counted");
  assert property (@(posedge clk) disable iff (!rst_n) settled == (settling == 6'd0) &&
                                                      follow == (settled && frame_writes == 5'd0))
    else $error("decode_queues: registered settled or follow differs from the counts");
  assert property (@(posedge clk) disable iff (!rst_n) queue_rollback && settled |=> working == committed)
    else $error("decode_queues: working copy differs from the committed copy after an abort");
`endif

endmodule
