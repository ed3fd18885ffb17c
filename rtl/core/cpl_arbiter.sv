// Upstream completion arbiter
//
// Error completions of the lost-link sweeps go first, in turn among the ports,
// and the merged, register and Unsupported Request completions share the rest
// in round robin. A registered grant holds for one whole completion, which
// costs one idle cycle per completion, or for two when the merge marks the
// first as a group with the next (see below). The pick works on the valids as the
// sources drive them from their registers, every ready is a register, and the beats
// pass a four-entry queue, or go straight past it when it is empty, into a head
// register that drives the link. While the upstream link is down or flushing, every source is dropped, a
// completion in progress too.
module cpl_arbiter
  import bridge_pkg::*;
#(
  parameter int STAMP_W = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [STAMP_W-1:0]                now,

  input  tlp_beat_t [NUM_PORTS-1:0]         merge_beat,
  input  logic [NUM_PORTS-1:0]              merge_valid,
  output logic [NUM_PORTS-1:0]              merge_ready,
  input  logic [NUM_PORTS-1:0][STAMP_W-1:0] merge_stamp,
  input  logic                              flush,

  input  tlp_beat_t [NUM_PORTS-1:0]         error_beat,
  input  logic [NUM_PORTS-1:0]              error_valid,
  output logic [NUM_PORTS-1:0]              error_ready,

  input  tlp_beat_t                         reg_beat,
  input  logic                              reg_valid,
  output logic                              reg_ready,

  input  tlp_beat_t                         ur_beat,
  input  logic                              ur_valid,
  output logic                              ur_ready,

  output tlp_beat_t                         up_tx_beat,
  output logic                              up_tx_valid,
  input  logic                              up_tx_ready,
  output logic [1:0]                        up_tx_class,
  output logic [6:0]                        up_tx_group,

  output logic                              ev_ur,
  output logic [NUM_PORTS-1:0]              ev_ca,
  output logic [NUM_PORTS-1:0]              cpl_latency_valid,
  output logic [NUM_PORTS-1:0][5:0]         cpl_latency_bin,

  // Lost-link sweeps under way, and their error completions still to leave
  input  logic [NUM_PORTS-1:0]              sweep_active,
  output logic                              hold_wait
);

  // Sources by number (errors 0 to 2, merges 3 to 5, registers 6, unsupported 7)
  localparam int SOURCES = 8;
  localparam int SW      = 3;
  localparam int DEPTH   = 4;

  tlp_beat_t [SOURCES-1:0] beats;
  logic [SOURCES-1:0]      valids, readys, accepts, endings;

  assign beats  = {ur_beat, reg_beat, merge_beat, error_beat};
  assign valids = {ur_valid, reg_valid, merge_valid, error_valid};

  assign error_ready = readys[2:0];
  assign merge_ready = readys[5:3];
  assign reg_ready   = readys[6];
  assign ur_ready    = readys[7];

  // Group mark
  // A merge marks a completion whose next one is already committed by setting descriptor bit 127
  // and the next one's word count in bits [102:96], which sit in the high half of beat 1. The
  // grant then holds over the completion's end, so the next one follows at once and the link
  // can send both in one frame. The bits are reserved on the wire, so they are cleared here and
  // the count goes on as up_tx_group with that beat. Should the next completion not start within
  // two cycles, the grant is given up rather than wait on a source that stopped.
  logic       hold, second, mark, tail, give_up;
  logic [1:0] tail_age;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      accepts[s] = valids[s] && readys[s];
      endings[s] = accepts[s] && beats[s].eop && !hold;
    end
  end

  // Requests
  // Every valid leaves a register in its source, so the pick takes it as it is. A source may
  // drop its beats a cycle after the arbiter sees a flush, so the cycle after one picks nothing.
  logic [SOURCES-1:0] waiting;
  logic               flushed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) flushed <= 1'b0;
    else        flushed <= flush;
  end

  assign waiting = valids & {SOURCES{!flush && !flushed}};

  // Pick, one-hot: in each group the first request above the last one served, else
  // the first request. It is taken only while no source is granted.
  logic [SOURCES-1:0] granted, pick_onehot;
  logic [2:0]         error_above, error_pick;
  logic [4:0]         share_above, share_pick;
  logic [SW-1:0]      pick_next, grant_index;
  logic               pick_valid_next, pick_error, idle;

  function automatic logic [4:0] lowest(input logic [4:0] requests);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 5; i++) begin
      lowest[i] = requests[i] && !seen;
      seen = seen || requests[i];
    end
  endfunction

  function automatic logic [4:0] above(input logic [4:0] onehot);
    for (int i = 0; i < 5; i++) above[i] = i > 0 && |(onehot & 5'((1 << i) - 1));
  endfunction

  assign idle = granted == '0;

  always_comb begin
    logic [2:0] errors, error_turn;
    logic [4:0] shares;
    errors = waiting[2:0];
    shares = waiting[7:3];
    error_turn = (errors & error_above) != 3'd0 ? errors & error_above : errors;
    error_pick = {error_turn[2] && error_turn[1:0] == 2'd0, error_turn[1] && !error_turn[0], error_turn[0]};
    share_pick = lowest((shares & share_above) != 5'd0 ? shares & share_above : shares);
    pick_error = errors != 3'd0;
    pick_valid_next = waiting != '0;
    pick_onehot = (pick_error ? {5'd0, error_pick} : {share_pick, 3'd0}) & {SOURCES{idle}};
    pick_next = '0;
    for (int k = 0; k < 3; k++) if (pick_error && error_pick[k]) pick_next = SW'(k);
    for (int k = 0; k < 5; k++) if (!pick_error && share_pick[k]) pick_next = SW'(3 + k);
  end

  // Grant and ready, one register each per source. A ready is raised only while
  // the queue could take a beat in this cycle and in the next, so that the
  // link's ready never reaches a ready.
  logic [2:0] queued;
  logic       space;

  assign space = queued <= 3'(DEPTH - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted     <= '0;
      readys      <= '0;
      grant_index <= '0;
      error_above <= '0;
      share_above <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        granted[s] <= !flush && ((granted[s] && !endings[s] && !give_up) || pick_onehot[s]);
        readys[s]  <= !flush && space && ((granted[s] && !endings[s] && !give_up) || pick_onehot[s]);
      end
      if (pick_valid_next && idle) begin
        grant_index <= pick_next;
        if (pick_error) error_above <= {error_pick[1:0] != 2'd0, error_pick[0], 1'b0};
        else            share_above <= above(share_pick);
      end
    end
  end

  // Queue of accepted beats
  typedef struct packed {
    tlp_beat_t          beat;
    logic [SW-1:0]      source;
    logic [STAMP_W-1:0] stamp;
    logic [6:0]         group;
  } entry_t;

  // Only the granted source can be ready, so its registered index selects the beat
  entry_t        in_entry, head;
  entry_t        queue [DEPTH];
  logic [1:0]    wr_index, rd_index;
  logic          push, pop, bypass, out_accept;

  always_comb begin
    in_entry        = '0;
    in_entry.beat   = beats[grant_index];
    in_entry.source = grant_index;
    if (second) in_entry.beat.data[63:32] = '0;
    if (mark)   in_entry.group = beats[grant_index].data[38:32];
    for (int p = 0; p < NUM_PORTS; p++)
      if (grant_index == SW'(3 + p)) in_entry.stamp = merge_stamp[p];
  end

  assign push       = |accepts;
  assign mark       = second && beats[grant_index].data[63];
  assign give_up    = tail && tail_age == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second   <= 1'b0;
      hold     <= 1'b0;
      tail     <= 1'b0;
      tail_age <= '0;
    end else if (flush) begin
      second   <= 1'b0;
      hold     <= 1'b0;
      tail     <= 1'b0;
      tail_age <= '0;
    end else if (push) begin
      second   <= in_entry.beat.sop && !in_entry.beat.eop;
      hold     <= hold ? !in_entry.beat.eop : mark && !in_entry.beat.eop;
      tail     <= hold && in_entry.beat.eop;
      tail_age <= '0;
    end else begin
      tail     <= tail && !give_up;
      tail_age <= tail ? tail_age + 2'd1 : 2'd0;
    end
  end
  assign out_accept = up_tx_valid && up_tx_ready;
  assign pop        = queued != 3'd0 && (!up_tx_valid || up_tx_ready);
  assign bypass     = push && queued == 3'd0 && (!up_tx_valid || up_tx_ready);

  always_ff @(posedge clk) begin
    if (push && !bypass) queue[wr_index] <= in_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= '0;
      wr_index    <= '0;
      rd_index    <= '0;
      up_tx_valid <= 1'b0;
      head        <= '0;
    end else if (flush) begin
      queued      <= '0;
      wr_index    <= '0;
      rd_index    <= '0;
      up_tx_valid <= 1'b0;
    end else begin
      queued <= queued + {2'd0, push && !bypass} - {2'd0, pop};
      if (push && !bypass) wr_index <= wr_index + 1'b1;
      if (pop) rd_index <= rd_index + 1'b1;
      if (pop || bypass) begin
        up_tx_valid <= 1'b1;
        head        <= pop ? queue[rd_index] : in_entry;
      end else if (out_accept) begin
        up_tx_valid <= 1'b0;
      end
    end
  end

  assign up_tx_beat  = head.beat;
  assign up_tx_class = CLASS_CPL;
  assign up_tx_group = head.group;

  // Counters and completion latency, taken as the link accepts a descriptor
  logic               head_taken;
  logic [SW-1:0]      taken_source;
  logic [STAMP_W-1:0] latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ur             <= 1'b0;
      ev_ca             <= '0;
      head_taken        <= 1'b0;
      taken_source      <= '0;
      latency           <= '0;
      cpl_latency_valid <= '0;
      cpl_latency_bin   <= '0;
    end else begin
      ev_ur        <= out_accept && head.beat.sop && head.beat.data[45:43] == CPL_UR;
      head_taken   <= out_accept && head.beat.sop;
      taken_source <= head.source;
      latency      <= now - head.stamp;
      for (int p = 0; p < NUM_PORTS; p++) begin
        ev_ca[p] <= out_accept && head.beat.sop && head.beat.data[45:43] == CPL_CA &&
                    (head.source == SW'(p) || head.source == SW'(3 + p));
        cpl_latency_valid[p] <= head_taken && taken_source == SW'(3 + p);
        cpl_latency_bin[p]   <= (latency >= STAMP_W'(252)) ? 6'd63 : latency[7:2];
      end
    end
  end

  // Mask changes wait while an error output holds a completion or a port sweeps, past the gaps
  // between one port's answers; the link layer can still hold error completions when they go.
  logic [1:0] wait_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_left <= '0;
      hold_wait <= 1'b0;
    end else begin
      if ((|error_valid) || (|sweep_active)) wait_left <= 2'd3;
      else if (wait_left != 2'd0)            wait_left <= wait_left - 2'd1;
      hold_wait <= (|error_valid) || (|sweep_active) || wait_left != 2'd0;
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !bypass && queued == 3'(DEPTH) && !pop))
    else $error("cpl_arbiter: queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(readys))
    else $error("cpl_arbiter: more than one ready");
`endif

endmodule
