// Non-posted requests of all three ports in one pool
//
// The seven upstream non-posted credits bound the requests of all ports
// together, so one eight-entry store serves them, with a queue of entry
// numbers per port for arrival order and visibility from the frame's commit.
// An entry is offered to its port's tracker once every earlier posted write to
// that port has left, which a per-entry count tracks. An offer is loaded in two
// steps, a pick among the ports and then the read into the offer register, and
// only into an empty offer register, so the tracker's ready feeds no pick.
//
// Every entry carries its requester slot. The pick of a port takes the port's
// oldest parked read whose slot has room, else its queue head. A head without
// room is parked instead, so it keeps its entry and the reads behind it go
// ahead. Reads of a port that decode sees down are marked and always have room.
module np_pool
  import bridge_pkg::*;
#(
  parameter int STAMP_W = 16,
  parameter int DEPTH   = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              write,
  input  logic [1:0]                        write_port,
  input  logic [127:0]                      write_entry,
  input  logic [3:0]                        write_slot,
  input  logic                              frame_commit,
  input  logic                              frame_rollback,
  input  logic [STAMP_W-1:0]                frame_stamp,
  input  logic                              purge,

  input  logic [NUM_PORTS-1:0][4:0]         posted_unsent,
  input  logic [NUM_PORTS-1:0]              posted_sent,

  // Requester caps
  input  logic [NUM_PORTS-1:0]              port_down,
  input  logic [CAP_SLOTS-1:0]              room,
  output logic                              take,
  output logic [3:0]                        take_slot,
  output logic                              park,
  output logic [CAP_SLOTS-1:0]              parked_slots,

  output logic [NUM_PORTS-1:0][127:0]       np_desc,
  output logic [NUM_PORTS-1:0][3:0]         np_slot,
  output logic [NUM_PORTS-1:0]              np_mark,
  output logic [NUM_PORTS-1:0][STAMP_W-1:0] np_stamp,
  output logic [NUM_PORTS-1:0]              np_valid,
  input  logic [NUM_PORTS-1:0]              np_ready,
  output logic [NUM_PORTS-1:0]              np_taken,
  output logic                              empty
);

  localparam int IW = $clog2(DEPTH);

  logic [127:0]                   mem [DEPTH];
  logic [STAMP_W-1:0]             stamps [DEPTH];
  logic [DEPTH-1:0]               used, pending, clear, parked;
  logic [DEPTH-1:0][1:0]          owner;
  logic [DEPTH-1:0][4:0]          wait_count;
  logic [DEPTH-1:0][3:0]          slot;
  logic [DEPTH-1:0][CAP_SLOTS-1:0] slot_hot;
  logic [DEPTH-1:0][NUM_PORTS-1:0] owner_hot;

  // ahead[i][j]: entry j holds a read of the same port that arrived before entry i's
  logic [DEPTH-1:0][DEPTH-1:0]    ahead;

  // Allocation of the lowest free entry
  logic [IW-1:0] free_index;
  logic          pool_full, store;

  always_comb begin
    free_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (!used[i]) free_index = IW'(i);
  end

  assign pool_full = &used;
  assign store     = write && !frame_rollback && !pool_full;

  always_ff @(posedge clk) begin
    if (store) mem[free_index] <= write_entry;
  end

  // Marks, a cycle behind decode's view of each port
  logic [NUM_PORTS-1:0] down_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) down_q <= '0;
    else        down_q <= port_down;
  end

  // Arrival order per port, with each queue's head moved into a register
  logic [NUM_PORTS-1:0][IW-1:0] order_out, order_head;
  logic [NUM_PORTS-1:0]         order_out_valid, order_fetch, order_valid, order_pop;
  logic [NUM_PORTS-1:0]         order_unused_empty, order_full;
  logic [NUM_PORTS-1:0][IW-1:0] order_unused_push, order_unused_head;
  logic [NUM_PORTS-1:0][CAP_SLOTS-1:0] head_hot;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_order
    commit_fifo #(.WIDTH(IW), .DEPTH(DEPTH)) u_order (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (store && write_port == 2'(p)),
      .push_data  (free_index),
      .commit     (frame_commit),
      .rollback   (frame_rollback),
      .drop       (purge),
      .pop        (order_fetch[p]),
      .head       (order_out[p]),
      .head_valid (order_out_valid[p]),
      .push_index (order_unused_push[p]),
      .head_index (order_unused_head[p]),
      .empty      (order_unused_empty[p]),
      .full       (order_full[p])
    );

    // A port is picked again only after its offer is taken, so fetching into an empty register costs nothing
    assign order_fetch[p] = order_out_valid[p] && !order_valid[p] && !purge;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        order_valid[p] <= 1'b0;
        order_head[p]  <= '0;
        head_hot[p]    <= '0;
      end else if (purge) begin
        order_valid[p] <= 1'b0;
      end else if (order_fetch[p]) begin
        order_valid[p] <= 1'b1;
        order_head[p]  <= order_out[p];
        head_hot[p]    <= slot_hot[order_out[p]];
      end else if (order_pop[p]) begin
        order_valid[p] <= 1'b0;
      end
    end
  end

  // Second load step, the picked entry moving into its port's offer register
  logic          load_valid, load_mark;
  logic [1:0]    load_port;
  logic [IW-1:0] load_index;
  logic          load_now;

  assign load_now = load_valid && !purge;

  // Sends are counted down a cycle late, and a new entry's count already holds them
  logic [NUM_PORTS-1:0] sent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sent_q <= '0;
    else        sent_q <= posted_sent;
  end

  // First load step, the pick of a port: a parked read with room, or a head
  // with no earlier posted write left, which parks when it has no room
  logic [NUM_PORTS-1:0]           candidate, head_room, parked_ready, offer_free;
  logic [NUM_PORTS-1:0][IW-1:0]   parked_index;
  logic [NUM_PORTS-1:0][3:0]      choice_slot;
  logic [DEPTH-1:0]               entry_room, eligible;
  logic [1:0]                     last_port, pick;
  logic                           pick_valid, pick_parked, pick_parks;
  logic [IW-1:0]                  pick_index;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_room[i] = |(slot_hot[i] & room);
      eligible[i]   = parked[i] && (entry_room[i] || down_q[owner[i]]);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      head_room[p]    = down_q[p] || |(head_hot[p] & room);
      offer_free[p]   = !np_valid[p] && !(load_valid && load_port == 2'(p));
      parked_ready[p] = 1'b0;
      parked_index[p] = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (eligible[i] && owner_hot[i][p] && !(|(eligible & ahead[i]))) parked_index[p] = IW'(i);
        if (eligible[i] && owner_hot[i][p]) parked_ready[p] = 1'b1;
      end
      choice_slot[p] = parked_ready[p] ? slot[parked_index[p]] : slot[order_head[p]];
      candidate[p]   = !purge && (parked_ready[p] ? offer_free[p]
                                                  : order_valid[p] && clear[order_head[p]] &&
                                                    (offer_free[p] || !head_room[p]));
    end
    pick       = '0;
    pick_valid = 1'b0;
    for (int k = NUM_PORTS; k >= 1; k--) begin
      automatic logic [1:0] p = 2'((int'(last_port) + k) % NUM_PORTS);
      if (candidate[p]) begin
        pick       = p;
        pick_valid = 1'b1;
      end
    end
    pick_parked     = parked_ready[pick];
    pick_parks      = !pick_parked && !head_room[pick];
    pick_index      = pick_parked ? parked_index[pick] : order_head[pick];
    order_pop       = '0;
    order_pop[pick] = pick_valid && !pick_parked;
    take            = pick_valid && !pick_parks;
    take_slot       = choice_slot[pick];
  end

  // Entry state, with a flag for a count of zero kept beside each count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used       <= '0;
      pending    <= '0;
      clear      <= '1;
      parked     <= '0;
      owner      <= '0;
      owner_hot  <= '0;
      wait_count <= '0;
      slot       <= '0;
      slot_hot   <= '0;
      ahead      <= '0;
      for (int i = 0; i < DEPTH; i++) stamps[i] <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (store && free_index == IW'(i)) begin
          used[i]       <= 1'b1;
          pending[i]    <= 1'b1;
          parked[i]     <= 1'b0;
          owner[i]      <= write_port;
          owner_hot[i]  <= NUM_PORTS'(1) << write_port;
          wait_count[i] <= posted_unsent[write_port];
          clear[i]      <= posted_unsent[write_port] == 5'd0;
          slot[i]       <= write_slot;
          slot_hot[i]   <= CAP_SLOTS'(1) << write_slot;
          for (int j = 0; j < DEPTH; j++) ahead[i][j] <= used[j] && owner[j] == write_port;
        end else begin
          if (sent_q[owner[i]] && wait_count[i] != 0) begin
            wait_count[i] <= wait_count[i] - 1'b1;
            clear[i]      <= wait_count[i] == 5'd1;
          end
          if (frame_commit && pending[i]) begin
            pending[i] <= 1'b0;
            stamps[i]  <= frame_stamp;
          end
          if (frame_rollback && pending[i]) begin
            pending[i] <= 1'b0;
            used[i]    <= 1'b0;
          end
          if ((purge && !pending[i]) || (load_now && load_index == IW'(i))) used[i] <= 1'b0;
          if (store) ahead[i][free_index] <= 1'b0;
          if (purge) parked[i] <= 1'b0;
          else if (pick_valid && pick_index == IW'(i)) parked[i] <= pick_parks;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_mark  <= 1'b0;
      load_port  <= '0;
      load_index <= '0;
      last_port  <= 2'(NUM_PORTS - 1);
      park       <= 1'b0;
    end else begin
      load_valid <= take;
      park       <= pick_valid && pick_parks;
      if (pick_valid) last_port <= pick;
      if (take) begin
        load_port  <= pick;
        load_index <= pick_index;
        load_mark  <= down_q[pick];
      end
    end
  end

  // Parked reads per slot, for the hold flags
  always_comb begin
    parked_slots = '0;
    for (int i = 0; i < DEPTH; i++)
      if (parked[i]) parked_slots = parked_slots | slot_hot[i];
  end

  // Offer registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      np_valid <= '0;
      np_desc  <= '0;
      np_stamp <= '0;
      np_slot  <= '0;
      np_mark  <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (purge) begin
          np_valid[p] <= 1'b0;
        end else if (load_now && load_port == 2'(p)) begin
          np_valid[p] <= 1'b1;
          np_desc[p]  <= mem[load_index];
          np_stamp[p] <= stamps[load_index];
          np_slot[p]  <= slot[load_index];
          np_mark[p]  <= load_mark;
        end else if (np_ready[p]) begin
          np_valid[p] <= 1'b0;
        end
      end
    end
  end

  assign np_taken = np_valid & np_ready;
  assign empty    = used == '0 && np_valid == '0 && !load_valid;

`ifndef SYNTHESIS
  assert property (@(posedge clk) !(write && !frame_rollback && pool_full))
    else $error("np_pool: pool overflow");
  assert property (@(posedge clk) !(store && order_full[write_port]))
    else $error("np_pool: order queue overflow");
  assert property (@(posedge clk) !(write && frame_commit))
    else $error("np_pool: write in a commit cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !(pick_valid && pick_parks && !clear[pick_index]))
    else $error("np_pool: read parked ahead of an earlier posted write");
  assert property (@(posedge clk) disable iff (!rst_n) (parked & ~used) == '0)
    else $error("np_pool: parked flag on a free entry");
`endif

endmodule
