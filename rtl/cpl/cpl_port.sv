// Completion port of one downstream link: tag remap and tracker, reorder buffer and merge.
// Non-posted requests leave remapped onto local tags, the endpoint's split completions are matched and
// stored, and merged completions return in request order. A lost link answers every outstanding and
// every new non-posted request with a CA on the error output.
module cpl_port
  import bridge_pkg::*;
  import cpl_pkg::*;
#(
  parameter int STAMP_W = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [STAMP_W-1:0] now,

  input  logic [127:0] np_desc,
  input  logic [3:0]   np_slot,
  input  logic         np_mark,
  input  logic         np_valid,
  output logic         np_ready,

  output logic [127:0] req_desc,
  output logic         req_valid,
  input  logic         req_ready,

  input  tlp_beat_t    rx_beat,
  input  logic         rx_valid,
  input  logic         rx_commit,
  input  logic         rx_abort,

  output tlp_beat_t    cpl_beat,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [STAMP_W-1:0] cpl_stamp,

  output tlp_beat_t    err_beat,
  output logic         err_valid,
  input  logic         err_ready,

  input  logic         link_up,
  input  logic         up_flush,
  // The same two signals for the merge, from registers of their own loaded in the same cycle
  input  logic         link_up_merge,
  input  logic         up_flush_merge,
  input  logic [8:0]   np_limit,
  input  logic [15:0]  bridge_id,
  input  logic         clear_counters,

  output logic [8:0]   tags_in_use,
  output logic [8:0]   tag_hwm,
  output logic [8:0]   quarantined,
  output logic         sweep_active,
  output logic         retrain_req,
  output logic [31:0]  ca_count,
  output logic [31:0]  ur_count,
  output logic [31:0]  bytecount_errors,
  output logic [31:0]  unexpected,

  // End of each read for the requester counts, registered
  output logic         end_valid,
  output logic [3:0]   end_slot
);

  logic push_valid;
  entry_t push_entry;
  logic head_valid;
  logic [7:0] head_tag, head_seq;
  logic view_valid;
  logic [7:0] view_seq;
  count_t view_slot0, view_slot1;
  logic view_current;
  logic release_valid;
  logic [7:0] release_tag;
  logic [6:0] release_words;
  logic stage_valid, stage_take, stage_mark;
  logic [127:0] stage_desc;
  logic [3:0] stage_slot;
  logic run, port_flush, pipe_idle;
  logic ca_event, ur_event;

  logic wr_lo_en, wr_hi_en;
  logic [WORD_W-1:0] wr_lo_addr, wr_hi_addr, rd_lo_addr, rd_hi_addr;
  logic [31:0] wr_lo_data, wr_hi_data, rd_lo_data, rd_hi_data;
  logic rd_en;
  logic [15:0] frame_seq;
  logic [7:0] seq_tag;
  logic [1:0] seq_chunk;
  chunk_seq_t seq_entry;
  logic [9:0] ring_addr;
  logic [STAMP_W-1:0] ring_stamp;

  cpl_tracker #(.STAMP_W(STAMP_W)) u_tracker (
    .clk, .rst_n, .now,
    .np_desc, .np_slot, .np_mark, .np_valid, .np_ready,
    .req_desc, .req_valid, .req_ready,
    .rx_beat, .rx_valid, .rx_commit, .rx_abort,
    .bridge_id, .np_limit, .link_up, .run, .up_flush, .port_flush, .clear_counters,
    .push_valid, .push_entry,
    .head_valid, .head_tag, .head_seq, .view_valid, .view_seq, .view_slot0, .view_slot1, .view_current,
    .release_valid, .release_tag, .release_words,
    .stage_valid, .stage_desc, .stage_slot, .stage_mark, .stage_take,
    .rob_lo_en (wr_lo_en), .rob_lo_addr (wr_lo_addr), .rob_lo_data (wr_lo_data),
    .rob_hi_en (wr_hi_en), .rob_hi_addr (wr_hi_addr), .rob_hi_data (wr_hi_data),
    .frame_seq, .seq_tag, .seq_chunk, .seq_entry, .ring_addr, .ring_stamp,
    .pipe_idle, .tags_in_use, .tag_hwm, .quarantined, .bytecount_errors, .unexpected
  );

  cpl_rob u_rob (
    .clk,
    .wr_lo_en, .wr_lo_addr, .wr_lo_data,
    .wr_hi_en, .wr_hi_addr, .wr_hi_data,
    .rd_en, .rd_lo_addr, .rd_hi_addr, .rd_lo_data, .rd_hi_data
  );

  cpl_merge #(.STAMP_W(STAMP_W)) u_merge (
    .clk, .rst_n, .now,
    .push_valid, .push_entry,
    .head_valid, .head_tag, .head_seq, .view_valid, .view_seq, .view_slot0, .view_slot1, .view_current,
    .release_valid, .release_tag, .release_words,
    .rob_rd_en (rd_en), .rob_rd_lo_addr (rd_lo_addr), .rob_rd_hi_addr (rd_hi_addr),
    .rob_rd_lo_data (rd_lo_data), .rob_rd_hi_data (rd_hi_data),
    .cpl_beat, .cpl_valid, .cpl_ready, .cpl_stamp,
    .frame_seq, .seq_tag, .seq_chunk, .seq_entry, .ring_addr, .ring_stamp,
    .err_beat, .err_valid, .err_ready,
    .stage_valid, .stage_desc, .stage_slot, .stage_mark, .stage_take,
    .bridge_id, .link_up (link_up_merge), .up_flush (up_flush_merge), .pipe_idle,
    .run, .port_flush, .sweep_active, .ca_event, .ur_event, .end_valid, .end_slot
  );

  // Counters, and a retrain when too many tags are quarantined, since the flush returns them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ca_count <= '0;
      ur_count <= '0;
      retrain_req <= 1'b0;
    end else begin
      retrain_req <= quarantined > 9'(QUARANTINE_MAX);
      if (clear_counters) ca_count <= '0;
      else if (ca_event && ca_count != 32'hFFFF_FFFF) ca_count <= ca_count + 1'b1;
      if (clear_counters) ur_count <= '0;
      else if (ur_event && ur_count != 32'hFFFF_FFFF) ur_count <= ur_count + 1'b1;
    end
  end

endmodule
