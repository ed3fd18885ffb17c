// Eye statistics, bit and TS alignment and the elastic buffer of one receive lane
//
// The lane keeps its last sixteen nibbles, one TS period, and in the delay sweep
// a tap is good when every nibble equals the one a period earlier for the whole
// check window. Alignment takes the place where T0 T0 T0 T1 shows in the newest
// eight nibbles and comes back exactly one period later, slipping the capture
// word by one bit after each window without it. From the TS boundary after the
// deskew arm the lane writes its bytes into a buffer read for all lanes at once.
module phy_rx_lane #(
  parameter int MIN_EYE_TAPS  = 16,
  parameter int DESKEW_DEPTH  = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Gearbox and delay cell
  input  logic [3:0]  nibble,
  input  logic        cflag,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        align_word,

  // Sweep and centring
  input  logic        delay_load,
  input  logic        sweep_clear,
  input  logic        sweep_move,
  input  logic        check_clear,
  input  logic        check_active,
  input  logic        tap_judge,
  input  logic        centre_move,
  output logic        at_range_end,
  output logic        eye_found,
  output logic        at_centre,

  // Alignment
  input  logic        align_start,
  input  logic        align_look,
  input  logic        align_next,
  input  logic        cycle_parity,
  output logic        locked,
  output logic        align_failed,
  output logic [3:0]  position,

  // Elastic buffer
  input  logic        deskew_arm,
  input  logic        pop,
  input  logic [$clog2(DESKEW_DEPTH)-1:0] read_pointer,
  output logic        buffer_ready,
  output logic        overflow,
  output logic [7:0]  read_byte,

  // Results
  output logic [6:0]  tap,
  output logic [2:0]  bit_slip
);

  localparam int AW = $clog2(DESKEW_DEPTH);
  localparam logic [31:0] MARKER = {bridge_pkg::TS_T1, {3{bridge_pkg::TS_T0}}};
  localparam logic [6:0] TAP_MAX = 7'd127;

  logic [63:0] history;
  logic        marker;

  // Capture history, newest nibble in the top bits, and the marker test of
  // the newest eight nibbles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      marker  <= 1'b0;
    end else begin
      history <= {nibble, history[63:4]};
      marker  <= ({nibble, history[63:36]} == MARKER);
    end
  end

  // Delay cell control
  logic [6:0] centre, centre_next;
  logic       move_now;

  assign move_now = sweep_move || (centre_move && !at_centre);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_loadn  <= 1'b1;
      delay_move   <= 1'b0;
      tap          <= '0;
      at_range_end <= 1'b0;
    end else begin
      delay_loadn  <= !delay_load;
      delay_move   <= move_now;
      at_range_end <= cflag;
      if (delay_load)                     tap <= '0;
      else if (move_now && tap != TAP_MAX) tap <= tap + 7'd1;
    end
  end

  // Eye statistics
  logic       mismatch;
  logic [7:0] run_length, best_length;
  logic [6:0] run_start, best_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch    <= 1'b0;
      run_length  <= '0;
      run_start   <= '0;
      best_length <= '0;
      best_start  <= '0;
    end else begin
      if (check_clear)       mismatch <= 1'b0;
      else if (check_active) mismatch <= mismatch || (nibble != history[3:0]);

      if (sweep_clear) begin
        run_length  <= '0;
        best_length <= '0;
      end else if (tap_judge) begin
        if (mismatch) begin
          run_length <= '0;
        end else begin
          run_length <= run_length + 8'd1;
          if (run_length == 0) run_start <= tap;
          if (run_length >= best_length) begin
            best_length <= run_length + 8'd1;
            best_start  <= (run_length == 0) ? tap : run_start;
          end
        end
      end
    end
  end

  // The centre is registered, it settles long before the sweep ends
  assign centre_next = best_start + 7'((best_length - 8'd1) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre    <= '0;
      eye_found <= 1'b0;
      at_centre <= 1'b0;
    end else begin
      centre    <= centre_next;
      eye_found <= (best_length >= 8'(MIN_EYE_TAPS));
      at_centre <= (tap == centre);
    end
  end

  // Bit and TS alignment
  // The link paces the search: align_look opens the part of each 64-cycle
  // window after the gearbox has settled, and align_next starts the next window,
  // with a slip of one bit unless the lane has locked.
  logic [1:0] slips;
  logic       candidate, nibble_select, at_seven, anchor;

  assign anchor = align_look && !locked && !align_failed && marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slips         <= '0;
      candidate     <= 1'b0;
      locked        <= 1'b0;
      align_failed  <= 1'b0;
      align_word    <= 1'b0;
      nibble_select <= 1'b0;
      position      <= '0;
      at_seven      <= 1'b0;
    end else begin
      align_word <= 1'b0;
      position   <= anchor ? 4'd8 : position + 4'd1;
      at_seven   <= !anchor && (position == 4'd6);

      if (align_start) begin
        slips        <= '0;
        candidate    <= 1'b0;
        locked       <= 1'b0;
        align_failed <= 1'b0;
      end else if (align_next && !locked) begin
        candidate <= 1'b0;
        if (slips == 2'd3) begin
          align_failed <= 1'b1;
        end else begin
          slips      <= slips + 2'd1;
          align_word <= 1'b1;
        end
      end else if (anchor) begin
        candidate <= 1'b1;
        if (candidate && at_seven) begin
          locked        <= 1'b1;
          nibble_select <= cycle_parity;
        end
      end else if (candidate && at_seven) begin
        candidate <= 1'b0;
      end
    end
  end

  assign bit_slip = {nibble_select, slips};

  // Elastic buffer, written from the first TS boundary after the arm
  // A byte is written in the cycle its second nibble arrives, one cycle before
  // it would reach the top of the history.
  logic [7:0]  buffer [DESKEW_DEPTH];
  logic [AW-1:0] write_pointer;
  logic [AW:0] level;
  logic        write, started;

  assign write     = deskew_arm && !position[0] && (started || position == 4'd0);
  assign read_byte = buffer[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= 1'b0;
      write_pointer <= '0;
      level         <= '0;
      overflow      <= 1'b0;
    end else if (!deskew_arm) begin
      started       <= 1'b0;
      write_pointer <= '0;
      level         <= '0;
      overflow      <= 1'b0;
    end else begin
      overflow <= write && !pop && (level == (AW+1)'(DESKEW_DEPTH));
      if (write) begin
        started       <= 1'b1;
        write_pointer <= write_pointer + 1'b1;
      end
      if (write && !pop)      level <= level + 1'b1;
      else if (!write && pop) level <= level - 1'b1;
    end
  end

  // A byte is there to pop in the next cycle
  assign buffer_ready = (level > (AW+1)'(pop)) || write;

  always_ff @(posedge clk) begin
    if (write) buffer[write_pointer] <= {nibble, history[63:60]};
  end

endmodule
