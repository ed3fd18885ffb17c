// Non-posted requests of all three ports in one pool
//
// The seven upstream non-posted credits bound the requests of all ports
// together, so one eight-entry store serves them, with a queue of entry
// numbers per port for arrival order and visibility from the frame's commit.
// An entry is offered to its port's tracker once every earlier posted write to
// that port has left, which a per-entry count tracks. An offer is loaded in two
// steps, a pick among the ports and then the read into the offer register, and
// only into an empty offer register, so the tracker's ready feeds no pick.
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
  input  logic                              frame_commit,
  input  logic                              frame_rollback,
  input  logic [STAMP_W-1:0]                frame_stamp,
  input  logic                              purge,

  input  logic [NUM_PORTS-1:0][4:0]         posted_unsent,
  input  logic [NUM_PORTS-1:0]              posted_sent,

  output logic [NUM_PORTS-1:0][127:0]       np_desc,
  output logic [NUM_PORTS-1:0][STAMP_W-1:0] np_stamp,
  output logic [NUM_PORTS-1:0]              np_valid,
  input  logic [NUM_PORTS-1:0]              np_ready,
  output logic [NUM_PORTS-1:0]              np_taken,
  output logic                              empty
);

  localparam int IW = $clog2(DEPTH);

  logic [127:0]                   mem [DEPTH];
  logic [STAMP_W-1:0]             stamps [DEPTH];
  logic [DEPTH-1:0]               used, pending, clear;
  logic [DEPTH-1:0][1:0]          owner;
  logic [DEPTH-1:0][4:0]          wait_count;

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

  // Arrival order per port, with each queue's head moved into a register
  logic [NUM_PORTS-1:0][IW-1:0] order_out, order_head;
  logic [NUM_PORTS-1:0]         order_out_valid, order_fetch, order_valid, order_pop;
  logic [NUM_PORTS-1:0]         order_unused_empty, order_full;
  logic [NUM_PORTS-1:0][IW-1:0] order_unused_push, order_unused_head;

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
      end else if (purge) begin
        order_valid[p] <= 1'b0;
      end else if (order_fetch[p]) begin
        order_valid[p] <= 1'b1;
        order_head[p]  <= order_out[p];
      end else if (order_pop[p]) begin
        order_valid[p] <= 1'b0;
      end
    end
  end

  // Second load step, the picked entry moving into its port's offer register
  logic          load_valid;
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

  // Entry state, with a flag for a count of zero kept beside each count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used       <= '0;
      pending    <= '0;
      clear      <= '1;
      owner      <= '0;
      wait_count <= '0;
      for (int i = 0; i < DEPTH; i++) stamps[i] <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (store && free_index == IW'(i)) begin
          used[i]       <= 1'b1;
          pending[i]    <= 1'b1;
          owner[i]      <= write_port;
          wait_count[i] <= posted_unsent[write_port];
          clear[i]      <= posted_unsent[write_port] == 5'd0;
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
        end
      end
    end
  end

  // First load step, the pick of a port whose head has no earlier posted write left
  logic [NUM_PORTS-1:0] candidate;
  logic [1:0]           last_port, pick;
  logic                 pick_valid;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++)
      candidate[p] = order_valid[p] && clear[order_head[p]] && !purge && !np_valid[p] &&
                     !(load_valid && load_port == 2'(p));
    pick       = '0;
    pick_valid = 1'b0;
    for (int k = NUM_PORTS; k >= 1; k--) begin
      automatic logic [1:0] p = 2'((int'(last_port) + k) % NUM_PORTS);
      if (candidate[p]) begin
        pick       = p;
        pick_valid = 1'b1;
      end
    end
    order_pop       = '0;
    order_pop[pick] = pick_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_port  <= '0;
      load_index <= '0;
      last_port  <= 2'(NUM_PORTS - 1);
    end else begin
      load_valid <= pick_valid;
      if (pick_valid) begin
        load_port  <= pick;
        load_index <= order_head[pick];
        last_port  <= pick;
      end
    end
  end

  // Offer registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      np_valid <= '0;
      np_desc  <= '0;
      np_stamp <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (purge) begin
          np_valid[p] <= 1'b0;
        end else if (load_now && load_port == 2'(p)) begin
          np_valid[p] <= 1'b1;
          np_desc[p]  <= mem[load_index];
          np_stamp[p] <= stamps[load_index];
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
`endif

endmodule
