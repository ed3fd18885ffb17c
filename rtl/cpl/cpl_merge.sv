// Merge of one port: rebuilds completions of up to 256 bytes in request order under the host's identity.
// The head entry of the order queue waits until its committed count covers the end of its next chunk
// (the next boundary of its 256-byte grid, or the request end), then its payload reads enter a
// pipeline matched to the reorder buffer latency and its descriptor joins them two stages in, ahead
// of a small output queue. A lost link sweeps the queue with one CA per entry on the error output,
// and while the port stays down every new non-posted request gets a CA there. Each read reports its
// end to the requester counts once, with the slot it carries: when its last completion leaves, when
// the sweep sends its CA, or when it is answered from the stage.
module cpl_merge
  import bridge_pkg::*;
  import cpl_pkg::*;
#(
  parameter int STAMP_W = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [STAMP_W-1:0] now,

  input  logic              push_valid,
  input  entry_t            push_entry,

  output logic              head_valid,
  output logic [7:0]        head_tag,
  output logic [7:0]        head_seq,
  input  logic              view_valid,
  input  logic [7:0]        view_seq,
  input  count_t            view_slot0,
  input  count_t            view_slot1,
  input  logic              view_current,

  output logic              release_valid,
  output logic [7:0]        release_tag,
  output logic [6:0]        release_words,

  output logic              rob_rd_en,
  output logic [WORD_W-1:0] rob_rd_lo_addr,
  output logic [WORD_W-1:0] rob_rd_hi_addr,
  input  logic [31:0]       rob_rd_lo_data,
  input  logic [31:0]       rob_rd_hi_data,

  output tlp_beat_t         cpl_beat,
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [STAMP_W-1:0] cpl_stamp,

  input  logic [15:0]       frame_seq,
  output logic [7:0]        seq_tag,
  output logic [1:0]        seq_chunk,
  input  chunk_seq_t        seq_entry,
  output logic [9:0]        ring_addr,
  input  logic [STAMP_W-1:0] ring_stamp,

  output tlp_beat_t         err_beat,
  output logic              err_valid,
  input  logic              err_ready,

  input  logic              stage_valid,
  input  logic [127:0]      stage_desc,
  input  logic [3:0]        stage_slot,
  input  logic              stage_mark,
  output logic              stage_take,

  input  logic [15:0]       bridge_id,
  input  logic              link_up,
  input  logic              up_flush,
  input  logic              pipe_idle,
  output logic              run,
  output logic              port_flush,
  output logic              sweep_active,
  output logic              ca_event,
  output logic              ur_event,
  output logic              end_valid,
  output logic [3:0]        end_slot
);

  localparam int OUT_DEPTH = 8;

  // Order queue
  logic [7:0] head_ptr, tail_ptr;
  logic [8:0] count;
  entry_t table_rd;
  logic [7:0] table_rd_addr;

  sdp_ram #(.WIDTH($bits(entry_t)), .DEPTH(256)) u_order (
    .clk,
    .wr_en   (push_valid),
    .wr_addr (tail_ptr),
    .wr_data (push_entry),
    .rd_en   (1'b1),
    .rd_addr (table_rd_addr),
    .rd_data (table_rd)
  );

  // Head processing
  typedef enum logic [3:0] {
    H_FETCH, H_LOAD, H_PREP, H_WAIT, H_DATA, H_SWEEP_WAIT, H_SWEEP_READ, H_SWEEP_LOAD, H_SWEEP_EMIT, H_DOWN
  } head_state_t;
  head_state_t state;
  entry_t hv;
  logic [7:0] sent;
  logic [1:0] chunk;
  logic pop;

  // The count is also read while a completion of the head streams, so the compare for its next chunk
  // is ready as it starts waiting. The tracker takes the tag a cycle ahead of head_valid, which
  // H_PREP gives a new head.
  assign head_valid = state == H_WAIT || state == H_DATA;
  assign head_tag = hv.local_tag;
  assign head_seq = head_ptr;
  assign table_rd_addr = head_ptr;

  // Head position for descriptors
  logic [9:0] chunk_addr;
  logic [7:0] remaining;
  logic data_ready;
  logic error_ready;
  logic view_ok;

  always_comb begin
    chunk_addr = hv.addr + {2'b00, sent};
    remaining = hv.len - sent;
  end

  // Chunk values registered in H_PREP, before the head waits on its count
  logic [9:0] prep_addr;
  logic [7:0] prep_end;
  logic prep_last;
  logic [12:0] prep_byte_count;
  logic [7:0] prep_dwords;
  logic prep_swap;
  logic [WORD_W-1:0] prep_hi, prep_lo;
  logic [7:0] prep_rest;
  logic prep_any, prep_one;
  logic [8:0] prep_next_boundary;
  logic [6:0] prep_next_words;
  logic prep_group;

  // After the first chunk, sent always sits on a boundary of the grid, so the next boundary is
  // either the first one or sent plus 64 dwords, and one compare with the length decides the end.
  // A chunk may lead a group with the next one when it has 11 dwords or more and both together
  // take at most 118, which leaves both TLPs in one 126-word frame. Together they run from sent
  // to the earlier of the boundary after next and the length.
  always_ff @(posedge clk) begin
    logic [8:0] p;
    logic [7:0] first_boundary;
    logic [8:0] boundary;
    logic fits;
    p = {1'b0, sent} + {8'd0, hv.addr[0]};
    first_boundary = 8'd64 - {2'b00, grid_addr(hv.addr[5:0], hv.shifted)};
    boundary = (sent == 8'd0) ? {1'b0, first_boundary} : {1'b0, sent} + 9'd64;
    fits = boundary < {1'b0, hv.len};
    prep_next_boundary <= (sent == 8'd0) ? {1'b0, first_boundary} + 9'd64 : {1'b0, sent} + 9'd128;
    prep_group <= fits && !hv.iowr && ((sent == 8'd0) ? first_boundary >= 8'd11 && (first_boundary <= 8'd54 || hv.len <= 8'd118)
                                                      : remaining <= 8'd118);
    prep_addr <= chunk_addr;
    prep_end <= fits ? boundary[7:0] : hv.len;
    prep_last <= !fits;
    prep_byte_count <= hv.iowr ? 13'd4 : {3'd0, remaining, 2'b00};
    prep_dwords <= hv.iowr ? 8'd0 : fits ? ((sent == 8'd0) ? first_boundary : 8'd64) : remaining;
    prep_swap <= p[0];
    prep_hi <= word_add(hv.base, p[8:1]);
    prep_lo <= word_add(hv.base, p[8:1] + 8'(p[0]));
  end

  // Payload beats of the chunk, a cycle behind its dwords, which is still before it can fire
  always_ff @(posedge clk) begin
    prep_any <= prep_dwords != 8'd0;
    prep_one <= prep_dwords == 8'd1 || prep_dwords == 8'd2;
    prep_rest <= ((prep_dwords + 8'd1) >> 1) - 8'd1;
    prep_next_words <= 7'(9'd4 + ((prep_next_boundary < {1'b0, hv.len}) ? prep_next_boundary : {1'b0, hv.len})
                          - {1'b0, prep_end});
  end

  // The count compare is registered, and only one made while the head waited counts, because the
  // chunk values of a new head or chunk are loaded as it enters H_WAIT. Both count slots are
  // compared, and the tracker's slot bit picks the results.
  logic view_ur, view_bc, group_ready;
  logic [1:0] covers_end, covers_group, status_sc, status_ur, status_bc;

  assign view_ok = view_valid && view_seq == head_ptr;

  always_comb begin
    count_t slot [2];
    slot[0] = view_slot0;
    slot[1] = view_slot1;
    for (int s = 0; s < 2; s++) begin
      covers_end[s] = slot[s].rcv >= prep_end;
      covers_group[s] = {1'b0, slot[s].rcv} >= prep_next_boundary || slot[s].rcv >= hv.len;
      status_sc[s] = slot[s].status == ST_SC;
      status_ur[s] = slot[s].status == ST_UR;
      status_bc[s] = slot[s].status == ST_BC;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ready <= 1'b0;
      error_ready <= 1'b0;
      group_ready <= 1'b0;
      view_ur <= 1'b0;
      view_bc <= 1'b0;
    end else begin
      data_ready <= state == H_WAIT && view_ok && covers_end[view_current];
      group_ready <= state == H_WAIT && view_ok && prep_group && covers_group[view_current];
      error_ready <= state == H_WAIT && view_ok && !status_sc[view_current] && !covers_end[view_current];
      view_ur <= status_ur[view_current];
      view_bc <= status_bc[view_current];
    end
  end

  // Completion about to start from the head
  logic last;
  logic [2:0] status;
  logic [7:0] dwords;

  always_comb begin
    last = error_ready || prep_last;
    status = !data_ready ? (view_ur ? CPL_UR : CPL_CA) : CPL_SC;
    dwords = data_ready ? prep_dwords : 8'd0;
  end

  // Read pipeline credits against the output queue
  logic [3:0] out_count;
  logic out_push, out_pop, out_bypass;
  logic [3:0] credits;
  logic fire;
  logic payload_issue;
  logic inject;
  logic last_issue;

  // Slot sequencer. The payload reads start in the cycle the completion fires, from addresses
  // loaded while the head waited, and the two descriptor beats enter the pipeline two stages
  // later, so that they still lead the payload.
  localparam int INJECT = ROB_LAT - 2;

  logic [7:0] beats_left;
  logic desc_second;
  logic [127:0] fire_desc;
  logic [63:0] cur_second;
  logic cur_release;
  logic cur_payload;
  logic cur_payload_swap;
  logic cur_last_hi;
  logic [WORD_W-1:0] rd_lo, rd_hi;

  typedef struct packed {
    logic         desc;
    logic [63:0]  data;
    logic         sop;
    logic         eop;
    logic         hi_valid;
    logic         swap;
    logic         release_tag_valid;
  } slot_t;

  slot_t issue_slot;
  slot_t inject_slot;
  slot_t pipe_slot [ROB_LAT];
  logic [ROB_LAT-1:0] pipe_valid;
  logic [7:0] pipe_tag [ROB_LAT];
  logic [6:0] pipe_words [ROB_LAT];
  logic [3:0] pipe_slot_of [ROB_LAT];

  // The head's tag and words are returned when its last completion leaves
  function automatic logic [6:0] region_words(input logic iowr, input logic [7:0] len, input logic addr2);
    return iowr ? 7'd0 : 7'(({1'b0, len} + {8'd0, addr2} + 9'd1) >> 1);
  endfunction

  // A completion fires only into an empty injection stage and with room for both of its first two
  // cycles, two slots each. It also waits until the stamp's candidate has seen the chunk, which
  // holds back only a chunk whose predecessor had at most one payload beat.
  logic [2:0] fired;

  // A completion whose next chunk is already committed leads a group (see the arbiter): beat 1 of
  // its descriptor carries bit 127 and the next one's word count in bits [102:96]. The link then
  // counts on the next one right behind it, so that one fires even if the port's link has just
  // gone down, and the sweep starts after it.
  logic group_fire, group_owed;

  assign group_fire = data_ready && group_ready;

  assign fire = state == H_WAIT && (link_up || group_owed) && !up_flush && (data_ready || error_ready)
                && credits >= 4'd4 && !pipe_valid[INJECT-2] && !pipe_valid[INJECT-1] && !fired[2];

  always_comb begin
    logic data_issue, one_left, release_now, last_hi;
    fire_desc = cpl_desc(.lower_address({prep_addr, 2'b00}), .byte_count(prep_byte_count),
                         .done(last), .dword_count({3'd0, dwords}), .status(status),
                         .error_code(data_ready ? 4'd0 : view_bc ? ERR_BYTE_COUNT : ERR_ENDPOINT),
                         .requester_id(hv.requester_id), .tag(hv.tag), .completer_id(bridge_id),
                         .tc(hv.tc), .attr(hv.attr));

    // Payload slot
    one_left = fire ? prep_one : beats_left == 8'd1;
    release_now = fire ? last : cur_release;
    last_hi = fire ? !dwords[0] : cur_last_hi;
    data_issue = state == H_DATA && beats_left != 8'd0 && credits > {3'd0, desc_second} && !up_flush;
    payload_issue = fire ? data_ready && prep_any : data_issue;
    last_issue = state == H_DATA && (beats_left == 8'd0 || (beats_left == 8'd1 && payload_issue));
    issue_slot = '0;
    issue_slot.eop = one_left;
    issue_slot.hi_valid = !one_left || last_hi;
    issue_slot.swap = fire ? prep_swap : cur_payload_swap;
    issue_slot.release_tag_valid = one_left && release_now;

    // Descriptor slot
    inject = fire || (desc_second && !up_flush);
    inject_slot = '0;
    inject_slot.desc = 1'b1;
    inject_slot.data = fire ? fire_desc[63:0] : cur_second;
    inject_slot.sop = fire;
    inject_slot.eop = !fire && !cur_payload;
    inject_slot.hi_valid = 1'b1;
    inject_slot.release_tag_valid = !fire && !cur_payload && cur_release;
  end

  assign rob_rd_en = 1'b1;
  assign rob_rd_lo_addr = rd_lo;
  assign rob_rd_hi_addr = rd_hi;

  // Sweep and down-port answers share one error descriptor register and the error output register
  logic [127:0] err_next;
  logic [63:0] err_second;
  logic err_busy;
  logic err_load;

  assign err_busy = err_valid;

  req_desc_t down_fields;
  logic hv_loaded;
  logic down_io;

  assign down_fields = req_desc_t'(stage_desc);
  assign down_io = down_fields.req_type == REQ_IORD || down_fields.req_type == REQ_IOWR;

  always_comb begin
    err_load = (state == H_SWEEP_EMIT && !err_busy) || stage_take;
    if (state != H_SWEEP_EMIT)
      err_next = cpl_desc(.lower_address({down_fields.address[9:0], 2'b00}),
                          .byte_count(down_io ? 13'd4 : {down_fields.dword_count, 2'b00}),
                          .done(1'b1), .dword_count(11'd0), .status(CPL_CA), .error_code(ERR_PORT_DOWN),
                          .requester_id(down_fields.requester_id), .tag(down_fields.tag),
                          .completer_id(bridge_id), .tc(down_fields.tc), .attr(down_fields.attr));
    else
      err_next = cpl_desc(.lower_address({chunk_addr, 2'b00}),
                          .byte_count(hv.iowr ? 13'd4 : {3'd0, remaining, 2'b00}),
                          .done(1'b1), .dword_count(11'd0), .status(CPL_CA), .error_code(ERR_LINK_LOST),
                          .requester_id(hv.requester_id), .tag(hv.tag),
                          .completer_id(bridge_id), .tc(hv.tc), .attr(hv.attr));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_beat <= '0;
      err_second <= '0;
    end else if (up_flush) begin
      err_valid <= 1'b0;
    end else if (err_load) begin
      err_valid <= 1'b1;
      err_second <= err_next[127:64];
      err_beat.data <= err_next[63:0];
      err_beat.sop <= 1'b1;
      err_beat.eop <= 1'b0;
      err_beat.hi_valid <= 1'b1;
    end else if (err_valid && err_ready) begin
      err_valid <= !err_beat.eop;
      err_beat.data <= err_second;
      err_beat.sop <= 1'b0;
      err_beat.eop <= 1'b1;
    end
  end
  assign run = link_up && (state == H_FETCH || state == H_LOAD || state == H_PREP || state == H_WAIT
                           || state == H_DATA);
  logic sweeping;

  assign sweeping = state == H_SWEEP_WAIT || state == H_SWEEP_READ || state == H_SWEEP_LOAD
                    || state == H_SWEEP_EMIT;
  // A read marked for a down port can reach a port that has come up again. It is answered from the
  // stage only while the merge holds no read, so the port's completions keep the order of hand-off.
  logic drained;

  assign drained    = count == 9'd0 && out_count == 4'd0 && pipe_valid == '0 && !cpl_valid && !release_valid;
  assign stage_take = stage_valid && !err_busy
                      && ((state == H_DOWN && !link_up)
                          || (stage_mark && drained && (state == H_DOWN || (state == H_FETCH && link_up))));
  assign pop = (last_issue && cur_release) || (state == H_SWEEP_EMIT && !err_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sweep_active <= 1'b0;
    else sweep_active <= sweeping;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= H_FETCH;
      head_ptr <= '0;
      tail_ptr <= '0;
      count <= '0;
      sent <= '0;
      chunk <= '0;
      desc_second <= 1'b0;
      beats_left <= '0;
      hv_loaded <= 1'b0;
      group_owed <= 1'b0;
      port_flush <= 1'b0;
      ca_event <= 1'b0;
      ur_event <= 1'b0;
      hv <= '0;
      cur_second <= '0;
      cur_release <= 1'b0;
      cur_payload <= 1'b0;
      cur_last_hi <= 1'b0;
      cur_payload_swap <= 1'b0;
      rd_lo <= '0;
      rd_hi <= '0;
    end else begin
      port_flush <= 1'b0;
      ca_event <= 1'b0;
      ur_event <= 1'b0;

      if (push_valid) tail_ptr <= tail_ptr + 1'b1;
      count <= count + 9'(push_valid) - 9'(pop);
      if (pop) head_ptr <= head_ptr + 1'b1;

      desc_second <= fire;
      if (payload_issue) begin
        rd_lo <= word_inc(rd_lo);
        rd_hi <= word_inc(rd_hi);
        if (!fire) beats_left <= beats_left - 1'b1;
      end

      if (up_flush) begin
        head_ptr <= tail_ptr + 8'(push_valid);
        count <= '0;
        sent <= '0;
        desc_second <= 1'b0;
        beats_left <= '0;
        hv_loaded <= 1'b0;
        group_owed <= 1'b0;
        if (sweeping) state <= H_SWEEP_READ;
        else if (state != H_DOWN) state <= H_FETCH;
      end else begin
        unique case (state)
          H_FETCH: begin
            hv_loaded <= 1'b0;
            if (stage_take) ca_event <= 1'b1;
            if (!link_up) state <= H_SWEEP_WAIT;
            else if (count != 9'd0) state <= H_LOAD;
          end

          H_LOAD: begin
            hv <= table_rd;
            hv_loaded <= 1'b1;
            sent <= '0;
            chunk <= '0;
            state <= link_up ? H_PREP : H_SWEEP_WAIT;
          end

          H_PREP: begin
            state <= link_up ? H_WAIT : H_SWEEP_WAIT;
          end

          H_WAIT: begin
            if (!fire) begin
              rd_hi <= prep_hi;
              rd_lo <= prep_lo;
            end
            if (!link_up && !group_owed) begin
              state <= H_SWEEP_WAIT;
            end else if (fire) begin
              cur_second <= fire_desc[127:64];
              if (group_fire) begin
                cur_second[63] <= 1'b1;
                cur_second[38:32] <= prep_next_words;
              end
              group_owed <= group_fire;
              cur_release <= last;
              cur_payload <= data_ready && prep_any;
              beats_left <= data_ready && prep_any ? prep_rest : 8'd0;
              cur_last_hi <= !dwords[0];
              cur_payload_swap <= prep_swap;
              if (!data_ready) begin
                if (status == CPL_UR) ur_event <= 1'b1;
                else ca_event <= 1'b1;
              end
              sent <= last ? 8'd0 : prep_end;
              chunk <= chunk + 2'(data_ready && !last);
              state <= H_DATA;
            end
          end

          // The next chunk's values are registered in the first cycle here, so it can wait at once
          H_DATA: begin
            if (last_issue) begin
              if (cur_release) hv_loaded <= 1'b0;
              state <= cur_release ? H_FETCH : H_WAIT;
            end
          end

          // Lost link: the merged output drains, then one CA per outstanding request
          H_SWEEP_WAIT: begin
            if (out_count == 4'd0 && pipe_valid == '0 && !cpl_valid && !release_valid)
              state <= hv_loaded ? H_SWEEP_EMIT : H_SWEEP_READ;
          end

          H_SWEEP_READ: begin
            if (count == 9'd0) begin
              if (pipe_idle && !err_busy) begin
                port_flush <= 1'b1;
                state <= H_DOWN;
              end
            end else begin
              state <= H_SWEEP_LOAD;
            end
          end

          H_SWEEP_LOAD: begin
            hv <= table_rd;
            sent <= '0;
            state <= H_SWEEP_EMIT;
          end

          H_SWEEP_EMIT: begin
            if (!err_busy) begin
              ca_event <= 1'b1;
              hv_loaded <= 1'b0;
              sent <= '0;
              state <= H_SWEEP_READ;
            end
          end

          // Down: every new non-posted request is answered at once
          H_DOWN: begin
            if (stage_take) begin
              ca_event <= 1'b1;
            end else if (link_up && !err_busy) begin
              state <= H_FETCH;
            end
          end

          default: state <= H_FETCH;
        endcase
      end
    end
  end

  // Latency stamp and poison of the completion being emitted. The chunk's frame sequence is read while
  // the head waits and registered, and the later of it and of every earlier completion's frontier is
  // formed in every cycle, so the commit time of that candidate is already being read when the
  // completion fires, and the candidate becomes the frontier. A frontier more than 1023 commits old
  // has left the table of commit times, and then the stamp is the present time less 2048.
  localparam int RING = 1024;

  logic [15:0] chunk_seq;
  logic stamp_load;
  logic [15:0] candidate, frontier;
  logic candidate_old, frontier_old;
  logic cur_poison;
  logic [STAMP_W-1:0] cur_stamp;

  assign seq_tag = hv.local_tag;
  assign seq_chunk = chunk;
  assign ring_addr = candidate[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fired <= '0;
      chunk_seq <= '0;
      stamp_load <= 1'b0;
      candidate <= '0;
      candidate_old <= 1'b1;
      frontier <= '0;
      frontier_old <= 1'b1;
      cur_poison <= 1'b0;
      cur_stamp <= '0;
    end else begin
      fired <= {fired[1:0], fire};
      chunk_seq <= seq_entry.seq;
      stamp_load <= fire;
      if (frontier_old || frame_seq - chunk_seq <= frame_seq - frontier) begin
        candidate <= chunk_seq;
        candidate_old <= frame_seq - chunk_seq >= 16'(RING);
      end else begin
        candidate <= frontier;
        candidate_old <= frontier_old || frame_seq - frontier >= 16'(RING);
      end
      if (fire) begin
        frontier <= candidate;
        frontier_old <= candidate_old;
        cur_poison <= data_ready && seq_entry.poison;
      end else begin
        frontier_old <= frontier_old || frame_seq - frontier >= 16'(RING);
      end
      if (stamp_load) cur_stamp <= frontier_old ? now - STAMP_W'(2 * RING) : ring_stamp;
    end
  end

  // Pipeline matched to the reorder buffer latency
  // Credits count the free places of the output queue less the slots in the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      credits <= 4'(OUT_DEPTH);
    end else if (up_flush) begin
      pipe_valid <= '0;
      credits <= 4'(OUT_DEPTH);
    end else begin
      pipe_valid <= {pipe_valid[ROB_LAT-2:0], payload_issue};
      if (inject) pipe_valid[INJECT] <= 1'b1;
      credits <= credits - 4'(payload_issue) - 4'(inject) + 4'(out_pop || out_bypass);
    end
  end

  always_ff @(posedge clk) begin
    pipe_slot[0] <= issue_slot;
    pipe_tag[0] <= hv.local_tag;
    pipe_words[0] <= region_words(hv.iowr, hv.len, hv.addr[0]);
    pipe_slot_of[0] <= hv.slot;
    for (int i = 1; i < ROB_LAT; i++) begin
      pipe_slot[i] <= pipe_slot[i-1];
      pipe_tag[i] <= pipe_tag[i-1];
      pipe_words[i] <= pipe_words[i-1];
      pipe_slot_of[i] <= pipe_slot_of[i-1];
    end
    if (inject) begin
      pipe_slot[INJECT] <= inject_slot;
      pipe_tag[INJECT] <= hv.local_tag;
      pipe_words[INJECT] <= region_words(hv.iowr, hv.len, hv.addr[0]);
      pipe_slot_of[INJECT] <= hv.slot;
    end
  end

  // Output queue
  typedef struct packed {
    tlp_beat_t beat;
    logic      release_tag_valid;
    logic [7:0] tag;
    logic [6:0] words;
    logic [3:0] slot;
    logic [STAMP_W-1:0] stamp;
  } out_t;

  out_t out_q [OUT_DEPTH];
  logic [2:0] out_rd, out_wr;
  out_t out_in;

  always_comb begin
    slot_t s;
    s = pipe_slot[ROB_LAT-1];
    out_in.beat.data = s.desc ? s.data
                     : (s.swap ? {rob_rd_lo_data, rob_rd_hi_data} : {rob_rd_hi_data, rob_rd_lo_data});
    // Poisoned data sets EP in the second descriptor dword, which leaves with the first beat
    if (s.desc && s.sop) out_in.beat.data[46] = cur_poison;
    out_in.beat.sop = s.sop;
    out_in.beat.eop = s.eop;
    out_in.beat.hi_valid = s.hi_valid;
    out_in.release_tag_valid = s.release_tag_valid;
    out_in.tag = pipe_tag[ROB_LAT-1];
    out_in.words = pipe_words[ROB_LAT-1];
    out_in.slot = pipe_slot_of[ROB_LAT-1];
    out_in.stamp = cur_stamp;
  end

  // The queue head moves into the output register whenever that is empty or taken, and a beat that
  // finds the queue empty goes straight there
  out_t out_reg;
  logic out_take;
  logic [3:0] release_slot;

  assign out_push = pipe_valid[ROB_LAT-1] && !up_flush;
  assign out_take = cpl_valid && cpl_ready;
  assign out_pop = out_count != 4'd0 && (!cpl_valid || cpl_ready);
  assign out_bypass = out_push && out_count == 4'd0 && (!cpl_valid || cpl_ready);
  assign cpl_beat = out_reg.beat;
  assign cpl_stamp = out_reg.stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_rd <= '0;
      out_wr <= '0;
      out_count <= '0;
      cpl_valid <= 1'b0;
      out_reg <= '0;
      release_valid <= 1'b0;
      release_tag <= '0;
      release_words <= '0;
      release_slot <= '0;
    end else begin
      release_valid <= 1'b0;
      if (up_flush) begin
        out_rd <= '0;
        out_wr <= '0;
        out_count <= '0;
        cpl_valid <= 1'b0;
      end else begin
        if (out_push && !out_bypass) out_wr <= out_wr + 1'b1;
        if (out_pop) out_rd <= out_rd + 1'b1;
        out_count <= out_count + 4'(out_push && !out_bypass) - 4'(out_pop);
        if (!cpl_valid || cpl_ready) begin
          cpl_valid <= out_count != 4'd0 || out_bypass;
          out_reg <= out_count != 4'd0 ? out_q[out_rd] : out_in;
        end
        if (out_take && out_reg.release_tag_valid) begin
          release_valid <= 1'b1;
          release_tag <= out_reg.tag;
          release_words <= out_reg.words;
          release_slot <= out_reg.slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_push && !out_bypass) out_q[out_wr] <= out_in;
  end

  // End of a read for the requester counts, at most one per cycle since the release, the sweep and
  // the answers from the stage run in states that exclude each other
  logic sweep_end;

  assign sweep_end = state == H_SWEEP_EMIT && !err_busy && !up_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_slot  <= '0;
    end else begin
      end_valid <= release_valid || sweep_end || stage_take;
      end_slot  <= release_valid ? release_slot : sweep_end ? hv.slot : stage_slot;
    end
  end

`ifndef SYNTHESIS
  // The credits keep the output queue from overflowing
  always_ff @(posedge clk) begin
    if (!up_flush && out_push && !out_pop && out_count == 4'(OUT_DEPTH))
      $error("cpl_merge: output queue overflow");
    if (!up_flush && inject && pipe_valid[INJECT-1])
      $error("cpl_merge: descriptor beat injected over a payload beat");
    if (rst_n && 2'(release_valid) + 2'(sweep_end) + 2'(stage_take) > 2'd1)
      $error("cpl_merge: two ends of reads in one cycle");
    if (rst_n && stage_take && stage_mark && count != 9'd0)
      $error("cpl_merge: a marked read answered while the merge holds reads");
  end
`endif

endmodule
