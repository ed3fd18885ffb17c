// Receive buffer in front of request decode
//
// Beats are written as they arrive and are normally read a few cycles later,
// and the buffer fills only while decode waits for the register writes of an
// earlier frame, as far as the upstream credits allow. Each frame end is queued with its
// position and the time of the link's commit, so decode learns a frame's
// outcome before reading all of it. The position of a frame end is compared with
// the beats that decode reports done, which lag the head by decode's own stage.
// An aborted frame that decode has not yet started is removed here, and one it
// has started is cut at the fetch position.
module rx_buffer
  import bridge_pkg::*;
#(
  parameter int DEPTH   = 512,
  parameter int MARKERS = 32,
  parameter int STAMP_W = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [STAMP_W-1:0] now,

  input  tlp_beat_t in_beat,
  input  logic      in_valid,
  input  logic      in_commit,
  input  logic      in_abort,

  output tlp_beat_t head,
  output logic      head_valid,
  input  logic      head_pop,
  input  logic      beat_done,

  output logic      end_known,
  output logic      end_commit,
  output logic [STAMP_W-1:0] end_stamp,
  output logic      end_reached,
  input  logic      end_pop,

  output logic      empty,
  output logic      overflow
);

  localparam int AW     = $clog2(DEPTH);
  localparam int BEAT_W = $bits(tlp_beat_t);

  tlp_beat_t          beat_q;
  logic               valid_q, commit_q, abort_q;
  logic [STAMP_W-1:0] stamp_q;

  logic [AW:0] wr_ptr, frame_ptr, rd_ptr, read_count, read_next;
  logic [AW:0] wr_after;
  logic        frame_overflow, full, write, frame_bad, frame_written, reader_inside_q;
  logic        finish_commit, finish_abort, reader_inside, fetch;

  logic [STAMP_W+AW+1:0] marker_in, marker_head;
  logic          marker_push, marker_full;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q   <= '0;
      valid_q  <= 1'b0;
      commit_q <= 1'b0;
      abort_q  <= 1'b0;
      stamp_q  <= '0;
    end else begin
      beat_q   <= in_beat;
      stamp_q  <= now;
      valid_q  <= in_valid;
      commit_q <= in_commit;
      abort_q  <= in_abort;
    end
  end

  // Write side
  // Full is registered with a margin of four words, which the credit bound leaves unused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) full <= 1'b0;
    else        full <= (wr_ptr - rd_ptr) >= (AW+1)'(DEPTH - 4);
  end

  assign write     = valid_q && !abort_q && !full && !frame_overflow;
  assign frame_bad = frame_overflow || (valid_q && !abort_q && full);
  assign wr_after  = wr_ptr + {{AW{1'b0}}, write};

  assign finish_commit = commit_q && !frame_bad;
  assign finish_abort  = abort_q || (commit_q && frame_bad);
  assign reader_inside = reader_inside_q;

  always_comb begin
    marker_push = 1'b0;
    marker_in   = {stamp_q, wr_after, 1'b1};
    if (finish_commit && (frame_written || write)) begin
      marker_push = 1'b1;
    end else if (finish_abort && reader_inside) begin
      marker_push = 1'b1;
      marker_in   = {stamp_q, rd_ptr, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr          <= '0;
      frame_ptr       <= '0;
      frame_overflow  <= 1'b0;
      frame_written   <= 1'b0;
      reader_inside_q <= 1'b0;
    end else begin
      if (finish_commit) begin
        wr_ptr    <= wr_after;
        frame_ptr <= wr_after;
      end else if (finish_abort) begin
        wr_ptr    <= reader_inside ? rd_ptr : frame_ptr;
        frame_ptr <= reader_inside ? rd_ptr : frame_ptr;
      end else begin
        wr_ptr <= wr_after;
      end

      if (finish_commit || finish_abort) frame_overflow <= 1'b0;
      else if (frame_bad)                frame_overflow <= 1'b1;

      if (finish_commit || finish_abort) frame_written <= 1'b0;
      else if (write)                    frame_written <= 1'b1;

      // The reader is inside the frame once it has fetched the frame's first beat
      if (finish_commit || finish_abort)     reader_inside_q <= 1'b0;
      else if (fetch && rd_ptr == frame_ptr) reader_inside_q <= 1'b1;
    end
  end

  assign overflow = valid_q && !abort_q && full;

  // Read side, with fetching paused in an abort cycle so the cut position holds
  logic [BEAT_W-1:0] ram_out, head_word;
  logic              reader_empty;

  ram_reader #(.WIDTH(BEAT_W)) u_reader (
    .clk        (clk),
    .rst_n      (rst_n),
    .available  (rd_ptr != wr_ptr),
    .hold       (finish_abort),
    .fetch      (fetch),
    .ram_out    (ram_out),
    .head       (head_word),
    .head_valid (head_valid),
    .pop        (head_pop),
    .empty      (reader_empty)
  );

  block_ram #(.WIDTH(BEAT_W), .DEPTH(DEPTH)) u_ram (
    .clk     (clk),
    .wr_en   (write),
    .wr_addr (wr_ptr[AW-1:0]),
    .wr_data (beat_q),
    .rd_en   (fetch),
    .rd_addr (rd_ptr[AW-1:0]),
    .rd_data (ram_out)
  );

  assign head = head_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr     <= '0;
      read_count <= '0;
      read_next  <= (AW+1)'(1);
    end else begin
      if (fetch) rd_ptr <= rd_ptr + 1'b1;
      if (beat_done) begin
        read_count <= read_next;
        read_next  <= read_next + 1'b1;
      end
    end
  end

  // Frame ends, the oldest held in a register
  logic                  marker_valid, marker_load;
  logic [STAMP_W+AW+1:0] marker_reg;

  lut_fifo #(.WIDTH(STAMP_W+AW+2), .DEPTH(MARKERS)) u_markers (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .push       (marker_push),
    .push_data  (marker_in),
    .pop        (marker_load),
    .head       (marker_head),
    .head_valid (marker_valid),
    .full       (marker_full)
  );

  assign marker_load = marker_valid && (!end_known || end_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_known  <= 1'b0;
      marker_reg <= '0;
    end else if (marker_load) begin
      end_known  <= 1'b1;
      marker_reg <= marker_head;
    end else if (end_pop) begin
      end_known  <= 1'b0;
    end
  end

  assign end_commit = marker_reg[0];
  assign end_stamp  = marker_reg[STAMP_W+AW+1 -: STAMP_W];

  // Frame end reached, registered from the next count and marker because decode's
  // pop, its tallies and the enables of its working copy all hang on it. The count
  // and the count plus one are both compared, and the beat done picks between them last.
  logic [AW:0] end_position, head_position;
  logic        reached_next;

  assign end_position  = marker_reg[AW+1:1];
  assign head_position = marker_head[AW+1:1];

  always_comb begin
    if (marker_load)
      reached_next = beat_done ? read_next == head_position : read_count == head_position;
    else if (end_pop)
      reached_next = 1'b0;
    else
      reached_next = end_known && (beat_done ? read_next == end_position : read_count == end_position);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) end_reached <= 1'b0;
    else        end_reached <= reached_next;
  end

  assign empty = (wr_ptr == frame_ptr) && (rd_ptr == wr_ptr) && reader_empty && !end_known && !marker_valid &&
                 !valid_q && !commit_q && !abort_q;

`ifndef SYNTHESIS
  assert property (@(posedge clk) !(marker_push && marker_full))
    else $error("rx_buffer: frame-end queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) end_reached == (end_known && read_count == end_position))
    else $error("rx_buffer: registered frame end differs from the count");
  assert property (@(posedge clk) disable iff (!rst_n) read_next == read_count + 1'b1)
    else $error("rx_buffer: read count pair out of step");
`endif

endmodule
