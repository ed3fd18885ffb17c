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
// A read that decode found disabled by its working copy is marked too.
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
  input  logic                              write_disabled,
  input  logic [3:0]                        write_slot,
  input  logic [CAP_SLOTS-1:0]              write_hot,
  input  logic                              frame_commit,
  input  logic                              frame_rollback,
  input  logic [STAMP_W-1:0]                frame_stamp,
  input  logic                              purge,

  input  logic [NUM_PORTS-1:0][4:0]         posted_unsent,
  input  logic [NUM_PORTS-1:0]              posted_sent,

  // Requester caps
  input  logic [NUM_PORTS-1:0]              port_down,
  input  logic [CAP_SLOTS-1:0]              cap_on,
  input  logic [CAP_SLOTS-1:0]              room,
  input  logic [CAP_SLOTS-1:0]              room_ahead,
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
  logic [DEPTH-1:0]               disabled;
  logic [STAMP_W-1:0]             stamps [DEPTH];
  logic [DEPTH-1:0]               used, pending, clear, clear_next, parked;
  logic [NUM_PORTS-1:0]           head_clear;
  logic [DEPTH-1:0][1:0]          owner;
  logic [DEPTH-1:0][4:0]          wait_count;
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

  // Marks, a cycle behind decode's view of each port, and the cap-on bits as the counts register them
  logic [NUM_PORTS-1:0] down_q;
  logic [CAP_SLOTS-1:0] on_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_q <= '0;
      on_q   <= '0;
    end else begin
      down_q <= port_down;
      on_q   <= cap_on;
    end
  end

  // Arrival order per port, with each queue's head moved into a register
  logic [NUM_PORTS-1:0][IW-1:0] order_out, order_head;
  logic [NUM_PORTS-1:0][3:0]    order_out_slot;
  logic [NUM_PORTS-1:0]         order_out_valid, order_fetch, order_valid, order_pop;
  logic [NUM_PORTS-1:0]         order_unused_empty, order_full;
  logic [NUM_PORTS-1:0][IW-1:0] order_unused_push, order_unused_head;
  logic [NUM_PORTS-1:0][CAP_SLOTS-1:0] head_hot;
  logic [NUM_PORTS-1:0][3:0]           head_slot;
  logic [DEPTH-1:0][NUM_PORTS-1:0]     head_is;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_order
    // The queue carries each entry's slot beside its number, which saves a selection by the head
    commit_fifo #(.WIDTH(IW + 4), .DEPTH(DEPTH)) u_order (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (store && write_port == 2'(p)),
      .push_data  ({write_slot, free_index}),
      .commit     (frame_commit),
      .rollback   (frame_rollback),
      .drop       (purge),
      .pop        (order_fetch[p]),
      .head       ({order_out_slot[p], order_out[p]}),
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
        head_slot[p]   <= '0;
        for (int i = 0; i < DEPTH; i++) head_is[i][p] <= 1'b0;
      end else if (purge) begin
        order_valid[p] <= 1'b0;
      end else if (order_fetch[p]) begin
        order_valid[p] <= 1'b1;
        order_head[p]  <= order_out[p];
        head_hot[p]    <= CAP_SLOTS'(1) << order_out_slot[p];
        head_slot[p]   <= order_out_slot[p];
        for (int i = 0; i < DEPTH; i++) head_is[i][p] <= order_out[p] == IW'(i);
      end else if (order_pop[p]) begin
        order_valid[p] <= 1'b0;
      end
    end
  end

  // Second load step, the picked entry moving into its port's offer register. The counts take
  // the hand-off here, a cycle after the pick, so a head of the same capped slot waits a cycle.
  logic          load_valid, load_mark, load_parked;
  logic [3:0]    load_slot;
  logic [CAP_SLOTS-1:0] load_hot;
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

  // Parked reads of each port by slot
  logic [NUM_PORTS-1:0][CAP_SLOTS-1:0] parked_by_slot;
  logic [NUM_PORTS-1:0]                parked_any;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      parked_by_slot[p] = '0;
      parked_any[p]     = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (parked[i] && owner_hot[i][p]) begin
          parked_by_slot[p] = parked_by_slot[p] | slot_hot[i];
          parked_any[p]     = 1'b1;
        end
      end
    end
  end

  // Room of each port's head and of its parked reads, registered from the next
  // head and the room flags that the counts register next, so the pick starts
  // from flops. The parked reads are taken a cycle late, and a read parked in
  // the last cycle is missing, which is harmless because its port has no head
  // to pass it with until the next cycle.
  logic [NUM_PORTS-1:0] head_room, parked_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_room    <= '0;
      parked_ready <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        automatic logic [CAP_SLOTS-1:0] hot = order_fetch[p] ? CAP_SLOTS'(1) << order_out_slot[p] : head_hot[p];
        head_room[p]    <= port_down[p] || |(hot & room_ahead);
        parked_ready[p] <= (port_down[p] && parked_any[p]) || |(parked_by_slot[p] & room_ahead);
      end
    end
  end

  // First load step, the pick of a port: a head with no earlier posted write
  // left, handed off with room and parked without, or the port's parked reads
  // once one of them has room. A parked read leaves in two more steps, the
  // choice of the oldest with room and its hand-off, and no other read is
  // picked until the counts have taken it.
  logic [NUM_PORTS-1:0] candidate, offer_free, take_if, park_if, picked, hazard;
  logic [1:0]           last_port, pick;
  logic                 pick_valid, pick_parked, pick_parks, head_take, parked_step;

  // Parked hand-off: port chosen, then entry chosen
  logic                 choose_valid, chosen_valid;
  logic [1:0]           choose_port;
  logic [IW-1:0]        chosen_index;
  logic [3:0]           chosen_slot;
  logic [CAP_SLOTS-1:0] chosen_hot;
  logic                 chosen_take;

  assign parked_step = choose_valid || chosen_valid || (load_valid && load_parked);

  // Every outcome of the pick is formed per port and selected by the one-hot pick
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      offer_free[p]   = !np_valid[p] && !(load_valid && load_port == 2'(p));
      hazard[p]       = load_valid && |(head_hot[p] & load_hot & on_q);
      take_if[p]      = !parked_ready[p] && head_room[p];
      park_if[p]      = !parked_ready[p] && !head_room[p];
      candidate[p]    = !purge && !parked_step &&
                        (parked_ready[p] ? offer_free[p]
                                         : order_valid[p] && head_clear[p] && !hazard[p] &&
                                           (offer_free[p] || !head_room[p]));
    end
    picked = '0;
    for (int k = NUM_PORTS; k >= 1; k--) begin
      automatic logic [1:0] p = 2'((int'(last_port) + k) % NUM_PORTS);
      if (candidate[p]) picked = NUM_PORTS'(1) << p;
    end
    pick        = {picked[2], picked[1]};
    pick_valid  = |picked;
    pick_parked = |(picked & parked_ready);
    pick_parks  = |(picked & park_if);
    head_take   = |(picked & take_if);
    order_pop   = picked & ~parked_ready;
  end

  // Room of each entry's slot, registered from the room flags that the counts
  // register next. An entry stored in the last cycle shows the room of the
  // entry it replaced, which is harmless because it is not parked.
  logic [DEPTH-1:0] entry_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_room <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++)
        entry_room[i] <= |(slot_hot[i] & room_ahead);
    end
  end

  // Oldest parked read of the chosen port whose slot has room
  logic [DEPTH-1:0] eligible, oldest;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      eligible[i] = parked[i] && owner_hot[i][choose_port] && (down_q[choose_port] || entry_room[i]);
    for (int i = 0; i < DEPTH; i++)
      oldest[i] = eligible[i] && !(|(eligible & ahead[i]));
  end

  // The age order is total within a port, so oldest is one-hot and its index and slot are ORed
  logic [IW-1:0]        oldest_index;
  logic [CAP_SLOTS-1:0] oldest_hot;

  always_comb begin
    oldest_index = '0;
    oldest_hot   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (oldest[i]) begin
        oldest_index = oldest_index | IW'(i);
        oldest_hot   = oldest_hot | slot_hot[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choose_valid <= 1'b0;
      choose_port  <= '0;
      chosen_valid <= 1'b0;
      chosen_index <= '0;
      chosen_hot   <= '0;
    end else begin
      choose_valid <= pick_valid && pick_parked && !purge;
      if (pick_valid && pick_parked) choose_port <= pick;
      chosen_valid <= choose_valid && |eligible && !purge;
      chosen_hot   <= oldest_hot;
      if (|eligible) chosen_index <= oldest_index;
    end
  end

  // The chosen read is handed off if its slot still has room, otherwise it stays parked
  assign chosen_take = chosen_valid && !purge && (down_q[choose_port] || |(chosen_hot & room));
  always_comb begin
    chosen_slot = '0;
    for (int k = 0; k < CAP_SLOTS; k++)
      if (chosen_hot[k]) chosen_slot = chosen_slot | 4'(k);
  end

  assign take      = load_now;
  assign take_slot = load_slot;

  // Flag for a count of zero beside each count, and that of each queue head in a register of its
  // own, so the pick selects no entry by the head's index
  // An entry being stored is never a head, so the heads' flags leave out the store and with it
  // the port queues' counts
  logic [DEPTH-1:0] clear_count;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      clear_count[i] = (sent_q[owner[i]] && wait_count[i] != 5'd0) ? wait_count[i] == 5'd1 : clear[i];
      clear_next[i]  = (store && free_index == IW'(i)) ? posted_unsent[write_port] == 5'd0 : clear_count[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear      <= '1;
      head_clear <= '0;
    end else begin
      clear <= clear_next;
      for (int p = 0; p < NUM_PORTS; p++)
        head_clear[p] <= clear_count[order_fetch[p] ? order_out[p] : order_head[p]];
    end
  end

  // Entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used       <= '0;
      pending    <= '0;
      parked     <= '0;
      owner      <= '0;
      owner_hot  <= '0;
      disabled   <= '0;
      wait_count <= '0;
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
          disabled[i]   <= write_disabled;
          wait_count[i] <= posted_unsent[write_port];
          slot_hot[i]   <= write_hot;
          for (int j = 0; j < DEPTH; j++) ahead[i][j] <= used[j] && owner[j] == write_port;
        end else begin
          if (sent_q[owner[i]] && wait_count[i] != 0) begin
            wait_count[i] <= wait_count[i] - 1'b1;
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
          else if (|(picked & park_if & head_is[i])) parked[i] <= 1'b1;
          else if (chosen_take && chosen_index == IW'(i)) parked[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_mark  <= 1'b0;
      load_parked <= 1'b0;
      load_slot  <= '0;
      load_hot   <= '0;
      load_port  <= '0;
      load_index <= '0;
      last_port  <= 2'(NUM_PORTS - 1);
      park       <= 1'b0;
    end else begin
      load_valid  <= head_take || chosen_take;
      load_parked <= chosen_take;
      park        <= pick_valid && pick_parks;
      if (pick_valid) last_port <= pick;
      // A chosen read is loaded only while the pick rests, so its registered flag selects
      if (chosen_valid) begin
        load_port  <= choose_port;
        load_index <= chosen_index;
        load_mark  <= down_q[choose_port];
        load_slot  <= chosen_slot;
        load_hot   <= chosen_hot;
      end else begin
        load_port  <= pick;
        load_index <= '0;
        load_slot  <= '0;
        load_hot   <= '0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (picked[p]) begin
            load_index <= order_head[p];
            load_slot  <= head_slot[p];
            load_hot   <= head_hot[p];
          end
        end
        load_mark  <= |(picked & down_q);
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
          np_slot[p]  <= load_slot;
          np_mark[p]  <= load_mark || disabled[load_index];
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
  assert property (@(posedge clk) disable iff (!rst_n) !(pick_valid && pick_parks && !clear[order_head[pick]]))
    else $error("np_pool: read parked ahead of an earlier posted write");
  assert property (@(posedge clk) disable iff (!rst_n) write |-> write_hot == CAP_SLOTS'(1) << write_slot)
    else $error("np_pool: one-hot slot differs from the slot");
  assert property (@(posedge clk) disable iff (!rst_n) !(head_take && chosen_take))
    else $error("np_pool: two hand-offs in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) (parked & ~used) == '0)
    else $error("np_pool: parked flag on a free entry");
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     head_room[p] == (down_q[p] || |(head_hot[p] & room)) &&
                     parked_ready[p] == ((down_q[p] && $past(parked_any[p])) || |($past(parked_by_slot[p]) & room)))
      else $error("np_pool: registered room of port %0d differs from the room flags", p);
  end
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(oldest) && (|oldest == |eligible))
    else $error("np_pool: age order of the parked reads is not total");
  for (genvar i = 0; i < DEPTH; i++) begin : g_check_entry
    assert property (@(posedge clk) disable iff (!rst_n) parked[i] |-> entry_room[i] == |(slot_hot[i] & room))
      else $error("np_pool: registered room of parked entry %0d differs from the room flags", i);
  end
`endif

endmodule
