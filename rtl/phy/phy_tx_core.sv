// Transmit PHY logic of one link in front of its ODDRX2F gearboxes
//
// Each lane sends one byte per row of two tx_sclk cycles, low nibble first. In
// training the rows are each lane's TS, started on all lanes in the same cycle,
// and the fourth TS begun after tx_train falls is followed by row 0 of the byte
// stream, whose beats come from core_clk or are IDLE when none is waiting. When
// tx_train rises the waiting beats go out, IDLE fills up to the end of the group
// of rows (a multiple of 8 and of LANES bytes) and the TS resume there. Where a
// stream word is whole rows (two lanes), a beat that finds the link idle starts
// at the next word boundary rather than the next beat boundary, behind a single
// IDLE word.
module phy_tx_core #(
  parameter int LANES = 6
) (
  input  logic              tx_sclk,
  input  logic              tx_rst_n,
  output logic [3:0]        nibble [LANES],

  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic [63:0]       tx_word,
  input  logic              tx_word_valid,
  output logic              tx_word_ready,
  input  logic              tx_train,
  input  logic [7:0]        tx_ts_ctl,
  output logic              tx_in_data_mode
);

  function automatic int gcd(int a, int b);
    return (b == 0) ? a : gcd(b, a % b);
  endfunction

  // Rows repeat their byte positions within a beat after ROWS rows
  localparam int ROWS      = 8 / gcd(8, LANES);
  localparam int RW        = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int ENTRY_TS  = 4;
  localparam bit WORD_START = (4 % LANES == 0);
  localparam int WORD_ROWS  = WORD_START ? 4 / LANES : 0;

  // Either domain in reset holds both sides of the crossing in reset
  // The far domain's reset reaches each side through a register of this link
  // alone, kept from merging with the other links' copies, so every crossing is
  // one short net and no gate is shared between the links.
  (* keep *) logic core_reset_local, tx_reset_local;
  logic rst_n, write_rst_n;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_reset_local <= 1'b1;
    else             core_reset_local <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge tx_sclk or negedge tx_rst_n) begin
    if (!tx_rst_n) tx_reset_local <= 1'b1;
    else           tx_reset_local <= 1'b0;
  end

  reset_sync data_reset  (.clk(tx_sclk),  .async_rst_n(tx_rst_n && !core_reset_local), .rst_n(rst_n));
  reset_sync write_reset (.clk(core_clk), .async_rst_n(core_rst_n && !tx_reset_local), .rst_n(write_rst_n));

  // Crossings from core_clk
  logic        train, fifo_full, fifo_empty, fifo_read, data_mode, data_mode_core;
  logic [7:0]  ctl;
  logic [63:0] fifo_data;

  phy_bus_sync #(.WIDTH(9), .RESET_VALUE(9'h100)) control_sync (
    .src_clk   (core_clk),
    .src_rst_n (write_rst_n),
    .src_data  ({tx_train, tx_ts_ctl}),
    .dst_clk   (tx_sclk),
    .dst_rst_n (rst_n),
    .dst_data  ({train, ctl})
  );

  // The link layer may sit at the other edge of the die, so its beat is registered on entry
  // and tx_word_ready is a register. Data mode reaches the ready one cycle late.
  async_fifo #(.WIDTH(64), .DEPTH(8), .STAGED_WRITE(1'b1)) beat_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (write_rst_n),
    .wr_en    (tx_word_valid && tx_word_ready),
    .wr_data  (tx_word),
    .wr_hold  (!data_mode_core),
    .wr_full  (fifo_full),
    .rd_clk   (tx_sclk),
    .rd_rst_n (rst_n),
    .rd_en    (fifo_read),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty)
  );

  sync_bit data_mode_sync (.clk(core_clk), .rst_n(write_rst_n), .d(data_mode), .q(data_mode_core));

  assign tx_word_ready   = !fifo_full;
  assign tx_in_data_mode = data_mode_core;

  // Row sequencing
  // Each row lasts two cycles. In the first the next row is planned from the
  // FIFO state and registered, in the second its bytes are assembled and the
  // FIFO is read, so the FIFO flags never reach the row multiplexers directly.
  logic          phase, ts_clean, fetch, fresh_ok;
  logic [2:0]    ts_row, entry_count;
  logic [RW-1:0] data_row;
  logic [7:0]    ts_ctl;
  logic [63:0]   beat, fresh_beat;
  logic [7:0]    row [LANES];
  logic [7:0]    next_row [LANES];
  logic          enter, leave;
  logic [RW-1:0] plan_data_row;
  logic          offset, idle_beat, shift_start, plan_fetch;
  logic [RW-1:0] start_row, other_start_row;

  function automatic logic row_fetches(input logic [RW-1:0] index);
    logic result;
    result = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      if (index == RW'(r))
        result = ((r * LANES) % 8 == 0) || ((r * LANES) / 8 != (r * LANES + LANES - 1) / 8);
    end
    return result;
  endfunction

  assign enter = !data_mode && ts_row == 3'd7 && ts_clean && !train && entry_count == 3'(ENTRY_TS - 1);
  assign leave = data_mode && data_row == RW'(ROWS - 1) && train && fifo_empty && (!offset || idle_beat);
  assign plan_data_row = (!data_mode || data_row == RW'(ROWS - 1)) ? '0 : data_row + 1'b1;

  // Word starts
  // With offset set, beats start at the word boundary in the middle of the group
  // and end in the next group. An IDLE beat is cut at its word boundary when a
  // beat is waiting there, which moves the start of the beats by one word.
  assign start_row       = offset ? RW'(WORD_ROWS) : '0;
  assign other_start_row = offset ? '0 : RW'(WORD_ROWS);
  assign shift_start     = WORD_START && data_mode && !leave && idle_beat && !fifo_empty &&
                           (plan_data_row == other_start_row);
  assign plan_fetch      = WORD_START ? (plan_data_row == start_row) || shift_start
                                      : row_fetches(plan_data_row);

  // A TS counts towards data mode entry only when it began after tx_train fell
  always_ff @(posedge tx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 1'b0;
      data_mode   <= 1'b0;
      ts_row      <= 3'd7;
      data_row    <= '0;
      ts_ctl      <= '0;
      ts_clean    <= 1'b0;
      entry_count <= '0;
      fetch       <= 1'b0;
      fresh_ok    <= 1'b0;
      offset      <= 1'b0;
      idle_beat   <= 1'b1;
    end else begin
      phase <= !phase;
      if (train) entry_count <= '0;
      if (!phase) begin
        fresh_ok <= !fifo_empty;
        if ((data_mode && !leave) || enter) begin
          data_mode <= 1'b1;
          data_row  <= plan_data_row;
          ts_row    <= 3'd7;
          fetch     <= plan_fetch;
          if (shift_start) offset    <= !offset;
          if (plan_fetch)  idle_beat <= fifo_empty;
        end else begin
          data_mode <= 1'b0;
          offset    <= 1'b0;
          idle_beat <= 1'b1;
          ts_row    <= ts_row + 3'd1;
          fetch     <= 1'b0;
          if (ts_row == 3'd7) begin
            ts_ctl   <= ctl;
            ts_clean <= !train;
          end
        end
        if (!data_mode && ts_row == 3'd7) begin
          if (enter)                   entry_count <= '0;
          else if (ts_clean && !train) entry_count <= entry_count + 3'd1;
        end
      end
    end
  end

  // In training the FIFO is drained and its beats dropped. None should be there,
  // since tx_word_ready stays low outside data mode.
  assign fresh_beat = fresh_ok ? fifo_data : 64'd0;
  assign fifo_read  = phase && (data_mode ? (fetch && fresh_ok) : !fifo_empty);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (ts_row)
        3'd3:    next_row[lane] = bridge_pkg::TS_T1;
        3'd4:    next_row[lane] = 8'(lane);
        3'd5:    next_row[lane] = ts_ctl;
        3'd6:    next_row[lane] = ~8'(lane);
        3'd7:    next_row[lane] = ~ts_ctl;
        default: next_row[lane] = bridge_pkg::TS_T0;
      endcase
    end
    // A beat starts on its fetch row with bytes 0 to LANES-1 whatever the offset,
    // so the FIFO output never passes the row and offset multiplexers
    if (data_mode && WORD_START) begin
      for (int r = 0; r < ROWS; r++) begin
        if (data_row == RW'(r)) begin
          for (int lane = 0; lane < LANES; lane++)
            next_row[lane] = offset ? beat[8 * ((r * LANES + lane + 4) % 8) +: 8]
                                    : beat[8 * ((r * LANES + lane) % 8) +: 8];
        end
      end
      if (fetch) begin
        for (int lane = 0; lane < LANES; lane++) next_row[lane] = fresh_beat[8 * lane +: 8];
      end
    end else if (data_mode) begin
      for (int r = 0; r < ROWS; r++) begin
        if (data_row == RW'(r)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if ((r * LANES) % 8 != 0 && (r * LANES + lane) / 8 == (r * LANES) / 8)
              next_row[lane] = beat[8 * ((r * LANES + lane) % 8) +: 8];
            else
              next_row[lane] = fresh_beat[8 * ((r * LANES + lane) % 8) +: 8];
          end
        end
      end
    end
  end

  // Row and nibble registers feeding the ODDRX2F inputs
  always_ff @(posedge tx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        row[lane]    <= '0;
        nibble[lane] <= '0;
      end
    end else if (phase) begin
      if (data_mode && fetch) beat <= fresh_beat;
      for (int lane = 0; lane < LANES; lane++) begin
        row[lane]    <= next_row[lane];
        nibble[lane] <= next_row[lane][3:0];
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) nibble[lane] <= row[lane][7:4];
    end
  end

`ifndef SYNTHESIS
  // Frames as the rows fetch them
  // A fetch that finds the FIFO empty inside a frame sends IDLE where the far receiver expects a
  // frame word. That is allowed only in a frame its sender abandons, which a resync run follows.
  // The upstream link carries completions and a downstream one requests, which give their
  // lengths in different words.
  int  check_state, check_tlps, check_word, check_length, check_run;
  bit  check_dry;
  time check_dry_at;

  function automatic void check_take(logic [31:0] w);
    check_run = (w == 32'hFFFF_FFFF) ? check_run + 1 : 0;
    if (check_state == 0) begin
      if (w[31:30] == 2'b01) begin
        check_tlps   = int'(w[7:4]) + 1;
        check_word   = 0;
        check_length = 4;
        check_state  = 1;
      end else if (w[31:30] == 2'b10) begin
        check_state = 2;
      end
    end else if (check_state == 2 || check_run >= 68) begin
      check_state = 0;
    end else if (check_tlps == 0) begin
      check_state = 0;
    end else begin
      if (LANES == bridge_pkg::UP_LANES && check_word == 1) check_length = 4 + int'(w[10:0]);
      if (LANES != bridge_pkg::UP_LANES && check_word == 2) check_length = 4 + (w[11] ? int'(w[10:0]) : 0);
      check_word++;
      if (check_word == check_length) begin
        check_tlps--;
        check_word   = 0;
        check_length = 4;
      end
    end
  endfunction

  function automatic void check_fetch(logic reset_n, logic live, logic fetched, logic found, logic [63:0] data);
    if (!reset_n || !live) begin
      check_state = 0;
      check_run   = 0;
      check_dry   = 1'b0;
    end else if (fetched && !found) begin
      if (check_state != 0 && !check_dry) begin
        check_dry    = 1'b1;
        check_dry_at = $time;
      end
    end else if (fetched) begin
      if (check_dry && data != '1) $error("phy_tx_core: the beat FIFO ran dry inside a frame at %0t", check_dry_at);
      if (check_dry) check_state = 0;
      check_dry = 1'b0;
      check_take(data[31:0]);
      check_take(data[63:32]);
    end
  endfunction

  // A testbench whose words are not link frames clears check_frames
  bit check_frames = 1'b1;

  always @(posedge tx_sclk) check_fetch(rst_n && check_frames, data_mode, phase && fetch, fresh_ok, fifo_data);
`endif

endmodule
