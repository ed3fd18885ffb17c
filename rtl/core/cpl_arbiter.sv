// Upstream completion arbiter
//
// Error completions of the lost-link sweeps go first, in turn among the ports,
// and the merged, register and Unsupported Request completions share the rest
// in round robin. A registered grant holds for one whole completion, which
// costs one idle cycle per completion. The pick works on registered copies of
// the valids, every ready is a register, and the beats pass a four-entry queue
// and a head register on their way to the link. While the upstream link is
// down or flushing, every source is dropped, a completion in progress too.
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

  output logic                              ev_ur,
  output logic [NUM_PORTS-1:0]              ev_ca,
  output logic [NUM_PORTS-1:0]              cpl_latency_valid,
  output logic [NUM_PORTS-1:0][5:0]         cpl_latency_bin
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

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      accepts[s] = valids[s] && readys[s];
      endings[s] = accepts[s] && beats[s].eop;
    end
  end

  // Registered valids, without a source whose completion has just ended
  logic [SOURCES-1:0] waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) waiting <= '0;
    else        waiting <= valids & ~endings & {SOURCES{!flush}};
  end

  // Pick, where the lowest k after the last grant wins, so the loops run downwards.
  // The pick is registered, and it leaves out the source granted now, whose
  // completion may be ending, so that it never names a source already done.
  logic [SOURCES-1:0] granted, candidates, pick_onehot;
  logic [SW-1:0]      error_last, share_last, pick, pick_next;
  logic               pick_valid, pick_valid_next, idle;

  assign idle       = granted == '0;
  assign candidates = waiting & ~granted;

  always_comb begin
    logic [SW-1:0] s;
    pick_next       = '0;
    pick_valid_next = 1'b0;
    for (int k = 3; k >= 1; k--) begin
      s = SW'((int'(error_last) + k) % 3);
      if (candidates[s]) begin
        pick_next       = s;
        pick_valid_next = 1'b1;
      end
    end
    if (!pick_valid_next) begin
      for (int k = 5; k >= 1; k--) begin
        s = SW'(3 + (int'(share_last) - 3 + k) % 5);
        if (candidates[s]) begin
          pick_next       = s;
          pick_valid_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick       <= '0;
      pick_valid <= 1'b0;
    end else begin
      pick       <= pick_next;
      pick_valid <= pick_valid_next && !flush;
    end
  end

  always_comb begin
    pick_onehot       = '0;
    pick_onehot[pick] = pick_valid && idle;
  end

  // Grant and ready, one register each per source. A ready is raised only while
  // the queue could take a beat in this cycle and in the next, so that the
  // link's ready never reaches a ready.
  logic [2:0] queued;
  logic       space;

  assign space = queued <= 3'(DEPTH - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted    <= '0;
      readys     <= '0;
      error_last <= SW'(2);
      share_last <= SW'(7);
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        granted[s] <= !flush && ((granted[s] && !endings[s]) || pick_onehot[s]);
        readys[s]  <= !flush && space && ((granted[s] && !endings[s]) || pick_onehot[s]);
      end
      if (pick_valid && idle) begin
        if (pick < SW'(3)) error_last <= pick;
        else               share_last <= pick;
      end
    end
  end

  // Queue of accepted beats
  typedef struct packed {
    tlp_beat_t          beat;
    logic [SW-1:0]      source;
    logic [STAMP_W-1:0] stamp;
  } entry_t;

  entry_t        in_entry, head;
  entry_t        queue [DEPTH];
  logic [1:0]    wr_index, rd_index;
  logic          push, pop, out_accept;

  always_comb begin
    in_entry = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (accepts[s]) begin
        in_entry.beat   = in_entry.beat | beats[s];
        in_entry.source = in_entry.source | SW'(s);
      end
    end
    for (int p = 0; p < NUM_PORTS; p++)
      if (accepts[3 + p]) in_entry.stamp = in_entry.stamp | merge_stamp[p];
  end

  assign push       = |accepts;
  assign out_accept = up_tx_valid && up_tx_ready;
  assign pop        = queued != 3'd0 && (!up_tx_valid || up_tx_ready);

  always_ff @(posedge clk) begin
    if (push) queue[wr_index] <= in_entry;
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
      queued <= queued + {2'd0, push} - {2'd0, pop};
      if (push) wr_index <= wr_index + 1'b1;
      if (pop) begin
        rd_index    <= rd_index + 1'b1;
        up_tx_valid <= 1'b1;
        head        <= queue[rd_index];
      end else if (out_accept) begin
        up_tx_valid <= 1'b0;
      end
    end
  end

  assign up_tx_beat  = head.beat;
  assign up_tx_class = CLASS_CPL;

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

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(push && queued == 3'(DEPTH) && !pop))
    else $error("cpl_arbiter: queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(readys))
    else $error("cpl_arbiter: more than one ready");
`endif

endmodule
