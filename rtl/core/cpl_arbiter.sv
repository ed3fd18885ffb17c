// Upstream completion arbiter
//
// Error completions of the lost-link sweeps go first, in turn among the ports,
// and the merged, register and Unsupported Request completions share the rest
// in round robin. A registered grant holds for one whole completion, which
// costs one idle cycle per completion, and a two-entry buffer keeps the link
// interface registered. While the upstream link is down or flushing, every
// source is dropped, a completion in progress too.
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
  input  logic [NUM_PORTS-1:0]              merge_commit,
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

  tlp_beat_t [SOURCES-1:0] beats;
  logic [SOURCES-1:0]      valids, readys;

  assign beats  = {ur_beat, reg_beat, merge_beat, error_beat};
  assign valids = {ur_valid, reg_valid, merge_valid, error_valid};

  assign error_ready = readys[2:0];
  assign merge_ready = readys[5:3];
  assign reg_ready   = readys[6];
  assign ur_ready    = readys[7];

  // Grant
  logic          busy;
  logic [SW-1:0] grant, error_last, share_last;
  logic [SW-1:0] pick;
  logic          pick_valid;

  // The lowest k after the last grant wins, so the loops run downwards
  always_comb begin
    logic [SW-1:0] s;
    pick       = '0;
    pick_valid = 1'b0;
    for (int k = 3; k >= 1; k--) begin
      s = SW'((int'(error_last) + k) % 3);
      if (valids[s]) begin
        pick       = s;
        pick_valid = 1'b1;
      end
    end
    if (!pick_valid) begin
      for (int k = 5; k >= 1; k--) begin
        s = SW'(3 + (int'(share_last) - 3 + k) % 5);
        if (valids[s]) begin
          pick       = s;
          pick_valid = 1'b1;
        end
      end
    end
  end

  // Output buffer
  typedef struct packed {
    tlp_beat_t          beat;
    logic [SW-1:0]      source;
    logic [STAMP_W-1:0] stamp;
  } entry_t;

  entry_t     slot [2];
  logic [1:0] count;
  logic       in_valid, in_ready, in_accept, out_accept;
  entry_t     in_entry;

  assign in_valid  = busy && valids[grant] && !flush;
  assign in_ready  = count != 2'd2;
  assign in_accept = in_valid && in_ready;

  always_comb begin
    readys        = '0;
    readys[grant] = busy && in_ready;
    if (flush) readys = '0;
  end

  // A merged completion is stamped with its port's latest downstream commit as
  // it is first offered, which is the commit of its last needed piece unless
  // the merge output was already backed up
  logic [NUM_PORTS-1:0][STAMP_W-1:0] last_commit, offer_stamp;
  logic [NUM_PORTS-1:0]              offered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_commit <= '0;
      offer_stamp <= '0;
      offered     <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (merge_commit[p]) last_commit[p] <= now;
        if (!offered[p] && merge_valid[p]) begin
          offered[p]     <= 1'b1;
          offer_stamp[p] <= merge_commit[p] ? now : last_commit[p];
        end else if (flush || (merge_valid[p] && merge_ready[p] && merge_beat[p].eop)) begin
          offered[p] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    in_entry.beat   = beats[grant];
    in_entry.source = grant;
    in_entry.stamp  = '0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (grant == SW'(3 + p)) in_entry.stamp = offer_stamp[p];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      grant      <= '0;
      error_last <= SW'(2);
      share_last <= SW'(7);
    end else if (flush) begin
      busy <= 1'b0;
    end else if (!busy) begin
      if (pick_valid) begin
        busy  <= 1'b1;
        grant <= pick;
      end
    end else if (in_accept && beats[grant].eop) begin
      busy <= 1'b0;
      if (grant < SW'(3)) error_last <= grant;
      else                share_last <= grant;
    end
  end

  assign out_accept = up_tx_valid && up_tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count   <= '0;
      slot[0] <= '0;
      slot[1] <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      case ({in_accept, out_accept})
        2'b10: begin
          slot[count[0]] <= in_entry;
          count          <= count + 1'b1;
        end
        2'b01: begin
          slot[0] <= slot[1];
          count   <= count - 1'b1;
        end
        2'b11: begin
          if (count == 2'd1) slot[0] <= in_entry;
          else begin
            slot[0] <= slot[1];
            slot[1] <= in_entry;
          end
        end
        default: ;
      endcase
    end
  end

  assign up_tx_valid = count != 2'd0;
  assign up_tx_beat  = slot[0].beat;
  assign up_tx_class = CLASS_CPL;

  // Counters and completion latency, taken as the link accepts a descriptor
  logic               out_sop;
  logic [2:0]         out_status;
  logic [STAMP_W-1:0] latency;
  logic [SW-1:0]      out_source;

  assign out_sop    = out_accept && slot[0].beat.sop;
  assign out_status = slot[0].beat.data[45:43];
  assign out_source = slot[0].source;
  assign latency    = now - slot[0].stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ur             <= 1'b0;
      ev_ca             <= '0;
      cpl_latency_valid <= '0;
      cpl_latency_bin   <= '0;
    end else begin
      ev_ur <= out_sop && out_status == CPL_UR;
      for (int p = 0; p < NUM_PORTS; p++) begin
        ev_ca[p] <= out_sop && out_status == CPL_CA &&
                    (out_source == SW'(p) || out_source == SW'(3 + p));
        cpl_latency_valid[p] <= out_sop && out_source == SW'(3 + p);
        cpl_latency_bin[p]   <= (latency >= STAMP_W'(252)) ? 6'd63 : latency[7:2];
      end
    end
  end

endmodule
