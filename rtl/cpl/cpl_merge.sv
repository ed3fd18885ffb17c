// Merge of one port: rebuilds completions of up to 256 bytes in request order under the host's identity.
// The head entry of the order queue waits until its committed count covers the next 256-byte boundary
// (or the request end), then its descriptor and payload reads enter a pipeline matched to the reorder
// buffer latency, ahead of a small output queue. A lost link sweeps the queue with one CA per entry
// on the error output, and while the port stays down every new non-posted request gets a CA there.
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
  input  count_t            view_count,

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
  output logic              stage_take,

  input  logic [15:0]       bridge_id,
  input  logic              link_up,
  input  logic              up_flush,
  input  logic              pipe_idle,
  output logic              run,
  output logic              port_flush,
  output logic              sweep_active,
  output logic              ca_event,
  output logic              ur_event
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

  assign head_valid = state == H_WAIT;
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

  // After the first chunk, sent always sits on a 256-byte boundary, so the next boundary is
  // either the first one or sent plus 64 dwords, and one compare with the length decides the end
  always_ff @(posedge clk) begin
    logic [8:0] p;
    logic [7:0] first_boundary;
    logic [8:0] boundary;
    logic fits;
    p = {1'b0, sent} + {8'd0, hv.addr[0]};
    first_boundary = 8'd64 - {2'b00, hv.addr[5:0]};
    boundary = (sent == 8'd0) ? {1'b0, first_boundary} : {1'b0, sent} + 9'd64;
    fits = boundary < {1'b0, hv.len};
    prep_addr <= chunk_addr;
    prep_end <= fits ? boundary[7:0] : hv.len;
    prep_last <= !fits;
    prep_byte_count <= hv.iowr ? 13'd4 : {3'd0, remaining, 2'b00};
    prep_dwords <= hv.iowr ? 8'd0 : fits ? ((sent == 8'd0) ? first_boundary : 8'd64) : remaining;
    prep_swap <= p[0];
    prep_hi <= word_add(hv.base, p[8:1]);
    prep_lo <= word_add(hv.base, p[8:1] + 8'(p[0]));
  end

  // The count compare is registered, and only one made while the head waited counts, because the
  // chunk values of a new head or chunk are ready one cycle into H_WAIT
  logic view_ur, view_bc;

  assign view_ok = view_valid && view_seq == head_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ready <= 1'b0;
      error_ready <= 1'b0;
      view_ur <= 1'b0;
      view_bc <= 1'b0;
    end else begin
      data_ready <= state == H_WAIT && view_ok && view_count.rcv >= prep_end;
      error_ready <= state == H_WAIT && view_ok && view_count.status != ST_SC && view_count.rcv < prep_end;
      view_ur <= view_count.status == ST_UR;
      view_bc <= view_count.status == ST_BC;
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
  logic out_push, out_pop;
  logic [3:0] credits;
  logic issue;
  logic last_issue;
  logic slot_free;

  assign slot_free = credits != 4'd0;

  // Slot sequencer: two descriptor beats, then payload beats
  logic [7:0] beats_left;
  logic [1:0] desc_left;
  logic [127:0] cur_desc;
  logic cur_release;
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
  slot_t pipe_slot [ROB_LAT];
  logic [ROB_LAT-1:0] pipe_valid;
  logic [7:0] pipe_tag [ROB_LAT];
  logic [6:0] pipe_words [ROB_LAT];

  // Request being emitted: its tag and words are returned when its last completion leaves
  logic [7:0] emit_tag;
  logic [6:0] emit_words;

  function automatic logic [6:0] region_words(input logic iowr, input logic [7:0] len, input logic addr2);
    return iowr ? 7'd0 : 7'(({1'b0, len} + {8'd0, addr2} + 9'd1) >> 1);
  endfunction

  always_comb begin
    issue = state == H_DATA && (desc_left != 2'd0 || beats_left != 8'd0) && slot_free && !up_flush;
    last_issue = issue && ((desc_left == 2'd1 && beats_left == 8'd0) || (desc_left == 2'd0 && beats_left == 8'd1));
    issue_slot = '0;
    issue_slot.desc = desc_left != 2'd0;
    issue_slot.data = desc_left == 2'd2 ? cur_desc[63:0] : cur_desc[127:64];
    issue_slot.sop = desc_left == 2'd2;
    issue_slot.eop = last_issue;
    issue_slot.hi_valid = desc_left != 2'd0 || beats_left != 8'd1 || cur_last_hi;
    issue_slot.swap = cur_payload_swap;
    issue_slot.release_tag_valid = last_issue && cur_release;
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
    if (state == H_DOWN)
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
  assign stage_take = state == H_DOWN && stage_valid && !err_busy && !link_up;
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
      desc_left <= '0;
      beats_left <= '0;
      hv_loaded <= 1'b0;
      port_flush <= 1'b0;
      ca_event <= 1'b0;
      ur_event <= 1'b0;
      hv <= '0;
      cur_desc <= '0;
      cur_release <= 1'b0;
      cur_last_hi <= 1'b0;
      cur_payload_swap <= 1'b0;
      rd_lo <= '0;
      rd_hi <= '0;
      emit_tag <= '0;
      emit_words <= '0;
    end else begin
      port_flush <= 1'b0;
      ca_event <= 1'b0;
      ur_event <= 1'b0;

      if (push_valid) tail_ptr <= tail_ptr + 1'b1;
      count <= count + 9'(push_valid) - 9'(pop);
      if (pop) head_ptr <= head_ptr + 1'b1;

      if (issue) begin
        if (desc_left != 2'd0) begin
          desc_left <= desc_left - 1'b1;
        end else begin
          beats_left <= beats_left - 1'b1;
          rd_lo <= word_inc(rd_lo);
          rd_hi <= word_inc(rd_hi);
        end
      end

      if (up_flush) begin
        head_ptr <= tail_ptr + 8'(push_valid);
        count <= '0;
        sent <= '0;
        desc_left <= '0;
        beats_left <= '0;
        hv_loaded <= 1'b0;
        if (sweeping) state <= H_SWEEP_READ;
        else if (state != H_DOWN) state <= H_FETCH;
      end else begin
        unique case (state)
          H_FETCH: begin
            hv_loaded <= 1'b0;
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
            if (!link_up) begin
              state <= H_SWEEP_WAIT;
            end else if (data_ready || error_ready) begin
              cur_desc <= cpl_desc(.lower_address({prep_addr, 2'b00}), .byte_count(prep_byte_count),
                                   .done(last), .dword_count({3'd0, dwords}), .status(status),
                                   .error_code(data_ready ? 4'd0 : view_bc ? ERR_BYTE_COUNT : ERR_ENDPOINT),
                                   .requester_id(hv.requester_id), .tag(hv.tag), .completer_id(bridge_id),
                                   .tc(hv.tc), .attr(hv.attr));
              cur_release <= last;
              desc_left <= 2'd2;
              beats_left <= (dwords + 8'd1) >> 1;
              cur_last_hi <= !dwords[0];
              cur_payload_swap <= prep_swap;
              rd_hi <= prep_hi;
              rd_lo <= prep_lo;
              emit_tag <= hv.local_tag;
              emit_words <= region_words(hv.iowr, hv.len, hv.addr[0]);
              if (!data_ready) begin
                if (status == CPL_UR) ur_event <= 1'b1;
                else ca_event <= 1'b1;
              end
              sent <= last ? 8'd0 : prep_end;
              chunk <= chunk + 2'(data_ready && !last);
              state <= H_DATA;
            end
          end

          H_DATA: begin
            if (last_issue) begin
              if (cur_release) hv_loaded <= 1'b0;
              state <= cur_release ? H_FETCH : H_PREP;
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
  // the head waits, and the latest of it and of every earlier completion's is kept as the frontier.
  // The commit time of the frontier is read two cycles later, before the first beat leaves the
  // pipeline. A frontier more than 1023 commits old has left the table of commit times, and then the
  // stamp is the present time less 2048.
  localparam int RING = 1024;

  logic fire;
  logic look_valid, front_valid, stamp_load;
  logic [15:0] look_seq, frontier;
  logic frontier_old;
  logic cur_poison;
  logic [STAMP_W-1:0] cur_stamp;

  assign fire = state == H_WAIT && link_up && !up_flush && (data_ready || error_ready);
  assign seq_tag = hv.local_tag;
  assign seq_chunk = chunk;
  assign ring_addr = frontier[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      front_valid <= 1'b0;
      stamp_load <= 1'b0;
      frontier <= '0;
      frontier_old <= 1'b1;
      cur_poison <= 1'b0;
      cur_stamp <= '0;
    end else begin
      look_valid <= fire;
      front_valid <= look_valid;
      stamp_load <= front_valid;
      if (fire) begin
        look_seq <= seq_entry.seq;
        cur_poison <= data_ready && seq_entry.poison;
      end
      if (look_valid && (frontier_old || frame_seq - look_seq <= frame_seq - frontier)) begin
        frontier <= look_seq;
        frontier_old <= frame_seq - look_seq >= 16'(RING);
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
      pipe_valid <= {pipe_valid[ROB_LAT-2:0], issue};
      credits <= credits - 4'(issue) + 4'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    pipe_slot[0] <= issue_slot;
    pipe_tag[0] <= emit_tag;
    pipe_words[0] <= emit_words;
    for (int i = 1; i < ROB_LAT; i++) begin
      pipe_slot[i] <= pipe_slot[i-1];
      pipe_tag[i] <= pipe_tag[i-1];
      pipe_words[i] <= pipe_words[i-1];
    end
  end

  // Output queue
  typedef struct packed {
    tlp_beat_t beat;
    logic      release_tag_valid;
    logic [7:0] tag;
    logic [6:0] words;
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
    out_in.stamp = cur_stamp;
  end

  // The queue head moves into the output register whenever that is empty or taken
  out_t out_reg;
  logic out_take;

  assign out_push = pipe_valid[ROB_LAT-1] && !up_flush;
  assign out_take = cpl_valid && cpl_ready;
  assign out_pop = out_count != 4'd0 && (!cpl_valid || cpl_ready);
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
    end else begin
      release_valid <= 1'b0;
      if (up_flush) begin
        out_rd <= '0;
        out_wr <= '0;
        out_count <= '0;
        cpl_valid <= 1'b0;
      end else begin
        if (out_push) out_wr <= out_wr + 1'b1;
        if (out_pop) out_rd <= out_rd + 1'b1;
        out_count <= out_count + 4'(out_push) - 4'(out_pop);
        if (!cpl_valid || cpl_ready) begin
          cpl_valid <= out_count != 4'd0;
          out_reg <= out_q[out_rd];
        end
        if (out_take && out_reg.release_tag_valid) begin
          release_valid <= 1'b1;
          release_tag <= out_reg.tag;
          release_words <= out_reg.words;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) out_q[out_wr] <= out_in;
  end

`ifndef SYNTHESIS
  // The credits keep the output queue from overflowing
  always_ff @(posedge clk) begin
    if (!up_flush && out_push && !out_pop && out_count == 4'(OUT_DEPTH))
      $error("cpl_merge: output queue overflow");
  end
`endif

endmodule
