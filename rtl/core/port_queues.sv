// Posted queue of one downstream port, and its transmit mux
//
// Posted writes are stored whole in block RAM and become visible at their
// frame's commit. The count of posted writes not yet sent lets the non-posted
// pool hold a read until every earlier write to this port has left. The
// tracker's request is taken into a holding register, and the transmit mux
// alternates between the posted head and that request at TLP boundaries, each
// only while the link holds a credit of its class, and drops posted writes at
// the head while the port is down. Beats reach the link from a two-entry
// output buffer, so every signal to the link and the tracker is a register.
module port_queues
  import bridge_pkg::*;
#(
  parameter int STAMP_W      = 16,
  parameter int POSTED_DEPTH = 512
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [STAMP_W-1:0] now,
  input  logic               port_up,

  // Decode side
  input  logic               posted_write,
  input  logic               posted_first,
  input  tlp_beat_t          posted_beat,
  input  logic               frame_commit,
  input  logic               frame_rollback,
  input  logic [STAMP_W-1:0] frame_stamp,
  output logic [4:0]         posted_unsent,
  output logic               posted_sent_now,

  // Tracker side
  input  logic               np_taken,
  input  logic [STAMP_W-1:0] np_stamp,
  input  logic               purge,
  input  logic [127:0]       req_desc,
  input  logic               req_valid,
  output logic               req_ready,

  // Downstream link
  output tlp_beat_t          tx_beat,
  output logic               tx_valid,
  input  logic               tx_ready,
  output logic [1:0]         tx_class,
  input  logic [1:0]         tx_credit_ok,

  // Events
  output logic               posted_freed,
  output logic               posted_dropped,
  output logic               latency_valid,
  output logic [5:0]         latency_bin,
  output logic               idle
);

  localparam int PAW    = $clog2(POSTED_DEPTH);
  localparam int BEAT_W = $bits(tlp_beat_t);
  localparam int SF_W   = 5 + STAMP_W;

  typedef enum logic [2:0] {
    TX_IDLE, TX_POSTED, TX_DROP, TX_NP0, TX_NP1, TX_NP2
  } tx_state_t;

  tx_state_t tx_state;

  // Posted store
  logic [PAW:0]      posted_wr, posted_commit, posted_rd, posted_wr_next;
  logic              posted_fetch, posted_head_valid, posted_pop, posted_store, posted_reader_empty;
  logic [BEAT_W-1:0] posted_ram_out, posted_head_word;
  tlp_beat_t         posted_head;

  assign posted_store   = posted_write && !frame_rollback;
  assign posted_wr_next = frame_rollback ? posted_commit : posted_wr + {{PAW{1'b0}}, posted_store};

  block_ram #(.WIDTH(BEAT_W), .DEPTH(POSTED_DEPTH)) u_posted_ram (
    .clk     (clk),
    .wr_en   (posted_store),
    .wr_addr (posted_wr[PAW-1:0]),
    .wr_data (posted_beat),
    .rd_en   (posted_fetch),
    .rd_addr (posted_rd[PAW-1:0]),
    .rd_data (posted_ram_out)
  );

  ram_reader #(.WIDTH(BEAT_W)) u_posted_reader (
    .clk        (clk),
    .rst_n      (rst_n),
    .available  (posted_rd != posted_commit),
    .hold       (1'b0),
    .fetch      (posted_fetch),
    .ram_out    (posted_ram_out),
    .head       (posted_head_word),
    .head_valid (posted_head_valid),
    .pop        (posted_pop),
    .empty      (posted_reader_empty)
  );

  assign posted_head = posted_head_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_wr         <= '0;
      posted_commit     <= '0;
      posted_rd         <= '0;
    end else begin
      posted_wr <= posted_wr_next;
      if (frame_commit) posted_commit <= posted_wr_next;
      if (posted_fetch) posted_rd <= posted_rd + 1'b1;
    end
  end

  // TLP counts for ordering and time stamps. Decode never writes in a commit
  // cycle, so the frame's stamp entry takes the registered counts.
  logic [4:0] posted_written, posted_written_committed, posted_sent;
  logic [4:0] posted_frame_tlps, posted_frame_next;

  assign posted_frame_next = posted_frame_tlps + {4'd0, posted_first && !frame_rollback};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_written           <= '0;
      posted_written_committed <= '0;
      posted_sent              <= '0;
      posted_frame_tlps        <= '0;
    end else begin
      if (frame_rollback)    posted_written <= posted_written_committed;
      else if (posted_first) posted_written <= posted_written + 1'b1;
      if (frame_commit) posted_written_committed <= posted_written + {4'd0, posted_first};
      if (posted_sent_now) posted_sent <= posted_sent + 1'b1;

      if (frame_commit || frame_rollback) posted_frame_tlps <= '0;
      else                                posted_frame_tlps <= posted_frame_next;
    end
  end

  // Posted time stamps, one entry per committed frame
  logic [SF_W-1:0] posted_stamp_head;
  logic            posted_stamp_valid, posted_stamp_pop, posted_stamp_full;
  logic [4:0]      posted_taken;
  logic            posted_start;

  lut_fifo #(.WIDTH(SF_W), .DEPTH(16)) u_posted_stamps (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .push       (frame_commit && posted_frame_tlps != 0),
    .push_data  ({posted_frame_tlps, frame_stamp}),
    .pop        (posted_stamp_pop),
    .head       (posted_stamp_head),
    .head_valid (posted_stamp_valid),
    .full       (posted_stamp_full)
  );

  assign posted_stamp_pop = posted_start && (posted_taken + 1'b1 == posted_stamp_head[SF_W-1:STAMP_W]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                posted_taken <= '0;
    else if (posted_stamp_pop) posted_taken <= '0;
    else if (posted_start)     posted_taken <= posted_taken + 1'b1;
  end

  assign posted_unsent = posted_written - posted_sent;

  // Stamps of requests the tracker has taken, matched to its requests in order.
  // The tracker issues in the order it takes and answers a down port itself, so
  // the queue is emptied while the port is down or the upstream flushes.
  logic [STAMP_W-1:0] req_stamp;
  logic               req_stamp_valid, req_stamp_full, req_stamp_pop;

  lut_fifo #(.WIDTH(STAMP_W), .DEPTH(16)) u_req_stamps (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (!port_up || purge),
    .push       (np_taken),
    .push_data  (np_stamp),
    .pop        (req_stamp_pop),
    .head       (req_stamp),
    .head_valid (req_stamp_valid),
    .full       (req_stamp_full)
  );

  // Request holding register, empty while req_ready is high
  logic [127:0] np_hold;
  logic         np_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b1;
      np_hold   <= '0;
    end else if (req_valid && req_ready) begin
      req_ready <= 1'b0;
      np_hold   <= req_desc;
    end else if (np_done) begin
      req_ready <= 1'b1;
    end
  end

  // Link side registers, taken a cycle late because the link enforces credits itself
  logic [1:0] credit_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) credit_ok <= '0;
    else        credit_ok <= tx_credit_ok;
  end

  // Transmit mux
  typedef struct packed {
    tlp_beat_t          beat;
    logic [1:0]         tclass;
    logic               stamped;
    logic [STAMP_W-1:0] stamp;
  } out_t;

  logic       prefer_np;
  logic       want_posted, want_np, req_is_iowr;
  logic       in_valid, in_ready, in_accept, out_accept;
  tlp_beat_t  np_beat;
  out_t       in_entry, out_head, out_skid;
  logic       skid_valid;

  assign req_is_iowr = np_hold[78:75] == REQ_IOWR;
  assign want_posted = posted_head_valid && port_up && credit_ok[0];
  assign want_np     = !req_ready && credit_ok[1];

  // An I/O write carries its data dword in the upper address half through the
  // tracker, which decode makes safe by refusing I/O addresses above 4 GB.
  always_comb begin
    np_beat = '0;
    case (tx_state)
      TX_NP0: begin
        np_beat.data     = {32'd0, np_hold[31:0]};
        np_beat.sop      = 1'b1;
        np_beat.hi_valid = 1'b1;
        if (!req_is_iowr) np_beat.data[63:32] = np_hold[63:32];
      end
      TX_NP1: begin
        np_beat.data     = np_hold[127:64];
        np_beat.eop      = !req_is_iowr;
        np_beat.hi_valid = 1'b1;
      end
      default: begin
        np_beat.data = {32'd0, np_hold[63:32]};
        np_beat.eop  = 1'b1;
      end
    endcase
  end

  always_comb begin
    in_valid         = 1'b0;
    in_entry.beat    = posted_head;
    in_entry.tclass  = CLASS_POSTED;
    in_entry.stamped = posted_head.sop;
    in_entry.stamp   = posted_stamp_head[STAMP_W-1:0];
    posted_pop       = 1'b0;
    case (tx_state)
      TX_POSTED: begin
        in_valid   = posted_head_valid;
        posted_pop = in_accept;
      end
      TX_DROP: posted_pop = posted_head_valid;
      TX_NP0, TX_NP1, TX_NP2: begin
        in_valid         = 1'b1;
        in_entry.beat    = np_beat;
        in_entry.tclass  = CLASS_NP;
        in_entry.stamped = tx_state == TX_NP0 && req_stamp_valid;
        in_entry.stamp   = req_stamp;
      end
      default: ;
    endcase
  end

  assign in_ready      = !skid_valid;
  assign in_accept     = in_valid && in_ready;
  assign np_done       = in_accept && tx_state != TX_POSTED && np_beat.eop;
  assign req_stamp_pop = tx_state == TX_NP0 && in_accept;

  assign posted_start    = posted_pop && posted_head.sop;
  assign posted_sent_now = posted_pop && posted_head.eop;
  assign posted_freed    = posted_sent_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state       <= TX_IDLE;
      prefer_np      <= 1'b0;
      posted_dropped <= 1'b0;
    end else begin
      posted_dropped <= tx_state == TX_DROP && posted_start;
      case (tx_state)
        TX_IDLE: begin
          if (posted_head_valid && !port_up) begin
            tx_state <= TX_DROP;
          end else if (want_posted && (!want_np || !prefer_np)) begin
            tx_state  <= TX_POSTED;
            prefer_np <= 1'b1;
          end else if (want_np) begin
            tx_state  <= TX_NP0;
            prefer_np <= 1'b0;
          end
        end
        TX_POSTED, TX_DROP: if (posted_sent_now) tx_state <= TX_IDLE;
        TX_NP0: if (in_accept) tx_state <= TX_NP1;
        TX_NP1: if (in_accept) tx_state <= req_is_iowr ? TX_NP2 : TX_IDLE;
        TX_NP2: if (in_accept) tx_state <= TX_IDLE;
        default: tx_state <= TX_IDLE;
      endcase
    end
  end

  // Output buffer, its head driving the link
  assign out_accept = tx_valid && tx_ready;
  assign tx_beat    = out_head.beat;
  assign tx_class   = out_head.tclass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid   <= 1'b0;
      skid_valid <= 1'b0;
      out_head   <= '0;
      out_skid   <= '0;
    end else if (!tx_valid || out_accept) begin
      tx_valid   <= skid_valid || in_accept;
      skid_valid <= 1'b0;
      out_head   <= skid_valid ? out_skid : in_entry;
    end else if (in_accept) begin
      skid_valid <= 1'b1;
      out_skid   <= in_entry;
    end
  end

  // Request latency from frame commit to the link taking the descriptor
  logic               latency_event;
  logic [STAMP_W-1:0] latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_event <= 1'b0;
      latency       <= '0;
      latency_valid <= 1'b0;
      latency_bin   <= '0;
    end else begin
      latency_event <= out_accept && out_head.beat.sop && out_head.stamped;
      latency       <= now - out_head.stamp;
      latency_valid <= latency_event;
      latency_bin   <= (latency >= STAMP_W'(252)) ? 6'd63 : latency[7:2];
    end
  end

  assign idle = (posted_wr == posted_rd) && posted_reader_empty && tx_state == TX_IDLE && !tx_valid &&
                req_ready;

`ifndef SYNTHESIS
  assert property (@(posedge clk)
                   !(posted_store && (posted_wr - posted_rd) == (PAW+1)'(POSTED_DEPTH)))
    else $error("port_queues: posted store overflow");
  assert property (@(posedge clk)
                   !(frame_commit && posted_frame_tlps != 0 && posted_stamp_full))
    else $error("port_queues: time stamp queue overflow");
  assert property (@(posedge clk) frame_commit |-> !posted_first)
    else $error("port_queues: write in a commit cycle");
  assert property (@(posedge clk) !(np_taken && req_stamp_full && port_up && !purge))
    else $error("port_queues: request stamp queue overflow");
  assert property (@(posedge clk) posted_start |-> posted_stamp_valid)
    else $error("port_queues: posted write without time stamp");
`endif

endmodule
