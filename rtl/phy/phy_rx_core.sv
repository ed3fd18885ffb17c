// Receive PHY logic of one link behind its IDDRX2F gearboxes
//
// All lanes sweep their DELAYF from tap 0 up to CFLAG, then step to the centre
// of their own widest eye and find their bit and TS alignment. An arm taken in
// the middle of a TS on lane 0 starts every lane's elastic buffer at the same
// TS boundary, so rows of one byte per lane come out deskewed. Four good TS in
// a row train the link, and a boundary without the marker on any lane right
// after a good TS starts data mode, whose rows are cut into 64-bit beats.
module phy_rx_core #(
  parameter int LANES         = 6,
  parameter int CHECK_PERIODS = 4,
  parameter int MIN_EYE_TAPS  = 16,
  parameter int DESKEW_DEPTH  = 8
) (
  // Capture cells
  input  logic              rx_sclk,
  input  logic [3:0]        nibble [LANES],
  input  logic [LANES-1:0]  cflag,
  output logic [LANES-1:0]  delay_loadn,
  output logic [LANES-1:0]  delay_move,
  output logic [LANES-1:0]  align_word,
  output logic              eclk_stop,
  output logic              divider_reset,

  // Core side
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              rx_retrain,
  output logic [63:0]       rx_word,
  output logic              rx_word_valid,
  output logic              rx_trained,
  output logic              rx_data_mode,
  output logic [7:0]        rx_ts_ctl,
  output logic              rx_clock_alive,
  output logic [8:0]        lane_delay_tap [LANES],
  output logic [2:0]        lane_bit_slip [LANES],
  output logic [LANES-1:0]  lane_trained
);

  localparam int SETTLE_CYCLES = 24;
  localparam int CHECK_CYCLES  = 16 * CHECK_PERIODS;
  localparam int TRAIN_TS      = 4;
  localparam int LOST_TS       = 4;
  localparam int AW            = $clog2(DESKEW_DEPTH);

  // Resets
  // Every link takes core_rst_n through its own core_clk register, which the
  // placer puts beside the link, so the crossing into base_reset is one short
  // net. The keep stops synthesis from merging the four copies into one.
  logic core_reset_local, base_rst_n, rst_n, release_capture;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_reset_local <= 1'b1;
    else             core_reset_local <= 1'b0;
  end

  reset_sync base_reset    (.clk(rx_sclk), .async_rst_n(!core_reset_local), .rst_n(base_rst_n));
  reset_sync capture_reset (.clk(rx_sclk), .async_rst_n(release_capture), .rst_n(rst_n));

  // Clock watch toggle and start-up sequence
  logic [3:0] toggle_count;

  always_ff @(posedge rx_sclk or negedge base_rst_n) begin
    if (!base_rst_n) toggle_count <= '0;
    else             toggle_count <= toggle_count + 4'd1;
  end

  phy_rx_startup startup (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .clock_toggle    (toggle_count[3]),
    .retrain         (rx_retrain),
    .clock_alive     (rx_clock_alive),
    .eclk_stop       (eclk_stop),
    .divider_reset   (divider_reset),
    .release_capture (release_capture)
  );

  // Training sequencer
  typedef enum logic [3:0] {
    LOAD, SETTLE, CHECK, JUDGE, MOVE, CENTRE, STEP, ALIGN_WAIT, ALIGN, DESKEW, TRAINED, DATA
  } state_t;

  state_t     state;
  logic [7:0] timer;
  logic       parity;

  logic [LANES-1:0] at_range_end, eye_found, at_centre, locked, align_failed;
  logic [LANES-1:0] buffer_ready, overflow;
  logic [3:0]       position [LANES];
  logic [7:0]       read_byte [LANES];
  logic [6:0]       tap [LANES];
  logic [2:0]       bit_slip [LANES];

  logic delay_load, sweep_clear, sweep_move, check_clear, check_active, tap_judge;
  logic centre_move, align_start, align_look, align_next;
  logic [5:0] align_count;

  // Centring moves every lane not yet at its centre on alternate cycles, each
  // lane's at-centre flag being registered in the cycle between two moves
  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) centre_move <= 1'b0;
    else        centre_move <= (state == STEP) && !parity && (|timer[7:2]);
  end

  // Alignment windows of 64 cycles, the first twelve left for the gearbox to settle
  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      align_count <= '0;
      align_look  <= 1'b0;
      align_next  <= 1'b0;
    end else begin
      align_count <= (state == ALIGN) ? align_count + 6'd1 : '0;
      align_look  <= (state == ALIGN) && (align_count >= 6'd11) && (align_count != 6'd63);
      align_next  <= (state == ALIGN) && (align_count == 6'd63);
    end
  end

  // Lane summaries, registered to keep the lanes out of the sequencer's paths
  logic all_range_end, all_eye_found, all_at_centre, all_locked, any_failed, any_overflow;
  logic streaming, arm_now;

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      all_range_end <= 1'b0;
      all_eye_found <= 1'b0;
      all_at_centre <= 1'b0;
      all_locked    <= 1'b0;
      any_failed    <= 1'b0;
      any_overflow  <= 1'b0;
      streaming     <= 1'b0;
      arm_now       <= 1'b0;
    end else begin
      all_range_end <= &at_range_end;
      all_eye_found <= &eye_found;
      all_at_centre <= &at_centre;
      all_locked    <= &locked;
      any_failed    <= |align_failed;
      any_overflow  <= |overflow;
      streaming     <= (state == DESKEW) || (state == TRAINED) || (state == DATA);
      arm_now       <= (state == DESKEW) && (position[0] == 4'd6);
    end
  end

  // Lane controls follow the sequencer state one cycle later
  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      delay_load   <= 1'b0;
      sweep_clear  <= 1'b0;
      sweep_move   <= 1'b0;
      check_clear  <= 1'b0;
      check_active <= 1'b0;
      tap_judge    <= 1'b0;
      align_start  <= 1'b0;
    end else begin
      delay_load   <= (state == LOAD) || (state == CENTRE && timer == 8'd3 && all_eye_found);
      sweep_clear  <= (state == LOAD);
      sweep_move   <= (state == MOVE);
      check_clear  <= (state == SETTLE);
      check_active <= (state == CHECK);
      tap_judge    <= (state == JUDGE);
      align_start  <= (state == ALIGN_WAIT);
    end
  end

  // A beat the FIFO cannot take, like an elastic buffer overflow, ends data mode
  logic beat_lost;

  // Elastic buffer read and TS checks
  // A row is read at most every other cycle, in the cycle after its last byte
  // was written. One cycle later the lanes are compared, and in the cycle after
  // that the checks act on the row window, which holds still until the next read.
  logic          armed, reading, pop, row_step, row_check;
  logic [AW-1:0] read_pointer;
  logic [2:0]    row_position;
  logic [31:0]   row_window [LANES];
  logic [LANES-1:0] marker_lanes, info_lanes;
  logic          marker_seen, ts_verdict, ts_good, last_good, enter_data, enter_next, consume, take;
  logic [7:0]    row_ctl, last_ctl;
  logic          ctl_repeated;
  logic [LANES-1:0] marker_now;
  logic [2:0]    good_count, bad_count;
  logic [7:0]    ts_ctl;


  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      reading      <= 1'b0;
      pop          <= 1'b0;
      read_pointer <= '0;
      row_position <= '0;
      row_step     <= 1'b0;
      row_check    <= 1'b0;
      marker_lanes <= '0;
      info_lanes   <= '0;
      marker_seen  <= 1'b0;
      ts_verdict   <= 1'b0;
      ts_good      <= 1'b0;
      row_ctl      <= '0;
      last_ctl     <= '0;
      enter_next   <= 1'b0;
      consume      <= 1'b0;
      last_good    <= 1'b0;
    end else begin
      row_step  <= pop;
      row_check <= row_step;
      pop <= armed && !pop && (&buffer_ready);
      if (!streaming) begin
        armed        <= 1'b0;
        reading      <= 1'b0;
        pop          <= 1'b0;
        read_pointer <= '0;
      end else begin
        if (arm_now) armed <= 1'b1;
        if (pop) begin
          reading      <= 1'b1;
          read_pointer <= read_pointer + 1'b1;
          row_position <= reading ? row_position + 3'd1 : 3'd0;
        end
      end
      if (state != TRAINED && state != DATA) begin
        enter_next <= 1'b0;
        consume    <= 1'b0;
      end else begin
        if (row_step)
          enter_next <= !consume && (state == TRAINED) && last_good && (row_position == 3'd3) && !(|marker_now);
        if (enter_data) consume <= 1'b1;
      end
      if (row_step) begin
        marker_lanes <= marker_now;
        for (int lane = 0; lane < LANES; lane++) begin
          info_lanes[lane]   <= (row_window[lane][7:0]   == 8'(lane)) &&
                                (row_window[lane][23:16] == ~8'(lane)) &&
                                (row_window[lane][31:24] == ~row_window[lane][15:8]) &&
                                (row_window[lane][15:8]  == row_window[0][15:8]);
        end
      end
      if (row_check && row_position == 3'd3) marker_seen <= &marker_lanes;

      // The verdict on a whole TS is taken one cycle after its last row was checked
      ts_verdict <= row_check && (row_position == 3'd7);
      ts_good    <= marker_seen && (&info_lanes);
      row_ctl    <= row_window[0][15:8];
      if (ts_verdict) begin
        last_good <= ts_good;
        last_ctl  <= row_ctl;
      end
    end
  end

  assign enter_data = row_check && enter_next;

  // The control byte is taken only when two good TS in a row carry it
  assign ctl_repeated = last_good && (row_ctl == last_ctl);

  // Marker flags are kept per row as the bytes enter the window, so the marker
  // test itself is a single gate
  logic [3:0] t0_rows [LANES];
  logic [3:0] t1_rows [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      marker_now[lane] = &t0_rows[lane][2:0] && t1_rows[lane][3];
  end

  always_ff @(posedge rx_sclk) begin
    if (pop) begin
      for (int lane = 0; lane < LANES; lane++) begin
        row_window[lane] <= {read_byte[lane], row_window[lane][31:8]};
        t0_rows[lane]    <= {read_byte[lane] == bridge_pkg::TS_T0, t0_rows[lane][3:1]};
        t1_rows[lane]    <= {read_byte[lane] == bridge_pkg::TS_T1, t1_rows[lane][3:1]};
      end
    end
  end

  // Sequencer
  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= LOAD;
      timer      <= '0;
      parity     <= 1'b0;
      good_count <= '0;
      bad_count  <= '0;
      ts_ctl     <= '0;
    end else begin
      parity <= !parity;
      timer  <= timer + 8'd1;

      case (state)
        LOAD: begin
          state <= SETTLE;
          timer <= '0;
        end
        SETTLE: if (timer == 8'(SETTLE_CYCLES - 1)) begin
          state <= CHECK;
          timer <= '0;
        end
        CHECK: if (timer == 8'(CHECK_CYCLES - 1)) state <= JUDGE;
        JUDGE: begin
          if (all_range_end) state <= CENTRE;
          else               state <= MOVE;
          timer <= '0;
        end
        MOVE: begin
          state <= SETTLE;
          timer <= '0;
        end
        CENTRE: if (timer == 8'd3) begin
          if (all_eye_found) state <= STEP;
          else               state <= LOAD;
          timer <= '0;
        end
        STEP: if (all_at_centre && !parity && (|timer[7:3])) begin
          state <= ALIGN_WAIT;
          timer <= '0;
        end
        ALIGN_WAIT: if (timer == 8'(SETTLE_CYCLES - 1)) state <= ALIGN;
        ALIGN: begin
          if (any_failed)      state <= LOAD;
          else if (all_locked) state <= DESKEW;
          good_count <= '0;
          bad_count  <= '0;
        end
        DESKEW: begin
          if (any_overflow || (ts_verdict && !ts_good)) begin
            state <= LOAD;
          end else if (ts_verdict) begin
            if (ctl_repeated) ts_ctl <= row_ctl;
            good_count <= good_count + 3'd1;
            if (good_count == 3'(TRAIN_TS - 1)) state <= TRAINED;
          end
        end
        TRAINED: begin
          if (any_overflow) begin
            state <= LOAD;
          end else if (enter_data) begin
            state <= DATA;
          end else if (ts_verdict && ts_good) begin
            if (ctl_repeated) ts_ctl <= row_ctl;
            bad_count <= '0;
          end else if (ts_verdict) begin
            bad_count <= bad_count + 3'd1;
            if (bad_count == 3'(LOST_TS - 1)) state <= LOAD;
          end
        end
        DATA: if (any_overflow || beat_lost) state <= LOAD;
        default: ;
      endcase
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    phy_rx_lane #(
      .MIN_EYE_TAPS (MIN_EYE_TAPS),
      .DESKEW_DEPTH (DESKEW_DEPTH)
    ) lane_logic (
      .clk          (rx_sclk),
      .rst_n        (rst_n),
      .nibble       (nibble[lane]),
      .cflag        (cflag[lane]),
      .delay_loadn  (delay_loadn[lane]),
      .delay_move   (delay_move[lane]),
      .align_word   (align_word[lane]),
      .delay_load   (delay_load),
      .sweep_clear  (sweep_clear),
      .sweep_move   (sweep_move),
      .check_clear  (check_clear),
      .check_active (check_active),
      .tap_judge    (tap_judge),
      .centre_move  (centre_move),
      .at_range_end (at_range_end[lane]),
      .eye_found    (eye_found[lane]),
      .at_centre    (at_centre[lane]),
      .align_start  (align_start),
      .align_look   (align_look),
      .align_next   (align_next),
      .cycle_parity (parity),
      .locked       (locked[lane]),
      .align_failed (align_failed[lane]),
      .position     (position[lane]),
      .deskew_arm   (armed),
      .pop          (pop),
      .read_pointer (read_pointer),
      .buffer_ready (buffer_ready[lane]),
      .overflow     (overflow[lane]),
      .read_byte    (read_byte[lane]),
      .tap          (tap[lane]),
      .bit_slip     (bit_slip[lane])
    );
  end

  // Beats of the byte stream
  // Data mode starts with rows 0 to 3 of its boundary in the row window, and a
  // fifth may arrive in the cycle of the decision. The gearbox takes one row in
  // every cycle, twice the row rate, until it has caught up, and from then on
  // it takes each row in the cycle after it was read. Its row is registered, so
  // the gearbox and the FIFO see only registers. rows_left counts the rows in
  // the window behind it, the oldest of which is the same row whether or not
  // the window shifts, so the read does not reach the multiplexer.
  logic [7:0]  stream_row [LANES];
  logic [2:0]  rows_left;
  logic [63:0] beat;
  logic        beat_valid, data_mode;

  assign data_mode = (state == DATA);

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      take      <= 1'b0;
      rows_left <= '0;
    end else if (enter_data) begin
      take      <= 1'b1;
      rows_left <= 3'd3 + 3'(pop);
    end else if (consume && (state == TRAINED || state == DATA)) begin
      take      <= (rows_left != 3'd0) || pop;
      rows_left <= (rows_left != 3'd0) ? rows_left - 3'd1 + 3'(pop) : 3'd0;
    end else begin
      take      <= 1'b0;
      rows_left <= '0;
    end
  end

  // Before entry the register holds the oldest row, row 0 when entry is decided
  always_ff @(posedge rx_sclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!consume) begin
        stream_row[lane] <= row_window[lane][7:0];
      end else begin
        case (rows_left)
          3'd0:    stream_row[lane] <= read_byte[lane];
          3'd1:    stream_row[lane] <= row_window[lane][31:24];
          3'd2:    stream_row[lane] <= row_window[lane][23:16];
          3'd3:    stream_row[lane] <= row_window[lane][15:8];
          default: stream_row[lane] <= row_window[lane][7:0];
        endcase
      end
    end
  end

  phy_rx_gearbox #(.LANES(LANES)) gearbox (
    .clk        (rx_sclk),
    .rst_n      (rst_n),
    .enable     (consume),
    .row_valid  (take),
    .row        (stream_row),
    .beat       (beat),
    .beat_valid (beat_valid)
  );

  // Crossings to core_clk
  logic        fifo_empty, fifo_full, fifo_read, data_mode_core;
  logic [63:0] fifo_data;
  logic        fifo_rst_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) fifo_rst_n <= 1'b0;
    else             fifo_rst_n <= release_capture;
  end

  async_fifo #(.WIDTH(64), .DEPTH(8)) beat_fifo (
    .wr_clk   (rx_sclk),
    .wr_rst_n (rst_n),
    .wr_en    (beat_valid),
    .wr_data  (beat),
    .wr_full  (fifo_full),
    .rd_clk   (core_clk),
    .rd_rst_n (fifo_rst_n),
    .rd_en    (fifo_read),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty)
  );

  // Status drops in the cycle the clock is seen lost, ahead of the reset
  logic trained_core, capture_running;

  sync_bit trained_sync   (.clk(core_clk), .rst_n(core_rst_n), .d(state == TRAINED || data_mode), .q(trained_core));
  sync_bit data_mode_sync (.clk(core_clk), .rst_n(core_rst_n), .d(data_mode), .q(data_mode_core));

  assign capture_running = release_capture && rx_clock_alive;
  assign rx_trained      = trained_core && capture_running;
  assign rx_data_mode    = data_mode_core && capture_running;
  assign beat_lost       = beat_valid && fifo_full;
  assign fifo_read       = !fifo_empty && rx_data_mode;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) rx_word_valid <= 1'b0;
    else             rx_word_valid <= fifo_read;
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read) rx_word <= fifo_data;
  end

  // Status bundle: control byte and per-lane results
  localparam int LANE_BITS   = 11;
  localparam int STATUS_BITS = 8 + LANES * LANE_BITS;

  logic [STATUS_BITS-1:0] status_rx, status_core;

  always_comb begin
    status_rx[7:0] = ts_ctl;
    for (int lane = 0; lane < LANES; lane++)
      status_rx[8 + lane * LANE_BITS +: LANE_BITS] = {locked[lane], bit_slip[lane], tap[lane]};
  end

  phy_bus_sync #(.WIDTH(STATUS_BITS)) status_sync (
    .src_clk   (rx_sclk),
    .src_rst_n (rst_n),
    .src_data  (status_rx),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_data  (status_core)
  );

  assign rx_ts_ctl = status_core[7:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_delay_tap[lane] = {2'b00, status_core[8 + lane * LANE_BITS +: 7]};
      lane_bit_slip[lane]  = status_core[8 + lane * LANE_BITS + 7 +: 3];
      lane_trained[lane]   = status_core[8 + lane * LANE_BITS + 10];
    end
  end

endmodule
