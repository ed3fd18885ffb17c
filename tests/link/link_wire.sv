// Word-level stand-in for one direction of a link: transmit PHY, lanes and receive PHY
//
// The transmit side follows the PHY's own timing. Rows of two tx_sclk cycles come five in every six
// core cycles, a beat starts on rows 0 to 2 of every four on six lanes and on every fourth row on
// two, and a beat becomes visible to the rows VISIBLE core cycles after it is written, as it does
// through the beat FIFO's pointer synchronizers. A fetch that finds no visible beat sends IDLE,
// which inside a frame is an underrun unless a resync run follows, as it does after an abandoned
// frame. The row grid's phase against core_clk is drawn per run.
module link_wire #(
  parameter int LANES      = 6,
  parameter int VISIBLE    = 3,         // core cycles from a beat written to a row that can fetch it
  parameter int LATENCY    = 4,         // beat slots from transmitter to receiver, as the receive PHY
  parameter bit REQUESTS   = 1'b1       // the direction carries requests, else completions
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] tx_word,
  input  logic        tx_word_valid,
  output logic        tx_word_ready,
  input  logic        tx_train,
  input  logic [7:0]  tx_ts_ctl,
  output logic        tx_in_data_mode,

  output logic [63:0] rx_word,
  output logic        rx_word_valid,
  output logic        rx_trained,
  output logic        rx_data_mode,
  output logic [7:0]  rx_ts_ctl,
  output logic        rx_clock_alive,
  input  logic        rx_retrain
);

  // Depth of the transmit PHY's beat FIFO
  localparam int FIFO_DEPTH = 8;
  localparam logic [31:0] TS_WORD = 32'hC5C5_C5C5;

  typedef struct {
    bit          ts;
    logic [63:0] data;
    logic [7:0]  ctl;
  } symbol_t;

  typedef struct {
    logic [63:0] data;
    longint      cycle;
  } entry_t;

  entry_t      fifo [$];
  symbol_t     line [$];
  int          row_phase;
  int          row;
  longint      cycle;
  int          underruns = 0;
  bit          check_dry = 1'b1;
  bit          idle_in_frame = 0;
  int          ts_since_train;
  int          rx_ts_count;
  int          rx_state;                  // 0 down, 1 trained, 2 data

  // Faults set by the testbench
  int          flip_skip = -1;
  int          flip_word, flip_bit;
  int          drop_frames = 0;
  int          drop_naks = 0;
  int          mute_cycles = 0;
  int          stop_cycles = 0;
  int          stopped_for = 0;
  int          faults_done = 0;
  bit          last_epoch = 0;

  // Frame tracker for dropping whole frames
  bit          dropping = 0;
  int          tlps_left, word_pos, tlp_len;
  bit          in_frame = 0, want_crc = 0;

  function automatic logic [31:0] crc32_word(logic [31:0] word);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < 32; i++) begin
      state = (state[0] ^ word[i]) ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
    end
    return ~state;
  endfunction

  // Returns 1 when the word ends the frame
  function automatic bit track_word(logic [31:0] word);
    if (!in_frame) begin
      if (word[31:30] == 2'b01) begin
        in_frame  = 1;
        want_crc  = 0;
        tlps_left = int'(word[7:4]) + 1;
        word_pos  = 0;
        tlp_len   = 127;
      end else if (word[31:30] == 2'b10) begin
        in_frame = 1;
        want_crc = 1;
      end
      return 0;
    end
    if (want_crc) begin
      in_frame = 0;
      return 1;
    end
    if (REQUESTS && word_pos == 2) tlp_len = 4 + (word[11] ? int'(word[10:0]) : 0);
    if (!REQUESTS && word_pos == 1) tlp_len = 4 + int'(word[10:0]);
    if (word_pos == tlp_len - 1) begin
      word_pos = 0;
      tlp_len  = 127;
      tlps_left--;
      if (tlps_left == 0) want_crc = 1;
    end else begin
      word_pos++;
    end
    return 0;
  endfunction

  function automatic logic [63:0] apply_faults(logic [63:0] beat);
    bit ends;
    logic [63:0] original;
    original = beat;

    // Lost NAK: a control frame with a new epoch leaves without its NAK, as if sent before the hunt
    if (beat[31:30] == 2'b10 && !in_frame) begin
      if (beat[9] && beat[8] != last_epoch && drop_naks > 0) begin
        drop_naks--;
        faults_done++;
        beat[9] = 1'b0;
        beat[8] = last_epoch;
        beat[63:32] = crc32_word(beat[31:0]);
      end else begin
        last_epoch = beat[8];
      end
    end else if (beat[31:30] == 2'b01 && !in_frame) begin
      last_epoch = beat[8];
    end

    // Whole frames are replaced by IDLE; a resync run ends a frame cut short by its sender
    if (beat == '1) begin
      in_frame = 0;
      dropping = 0;
    end
    if (!in_frame && original[31:30] == 2'b01 && drop_frames > 0) begin
      drop_frames--;
      faults_done++;
      dropping = 1;
    end
    ends = track_word(original[31:0]);
    if (!ends) ends = track_word(original[63:32]);
    if (dropping) begin
      beat = '0;
      if (ends) dropping = 0;
    end

    // Bit flips in beats that carry something
    if (flip_skip >= 0 && original != '0) begin
      if (flip_skip == 0) begin
        beat[flip_word*32 + flip_bit] = ~beat[flip_word*32 + flip_bit];
        faults_done++;
      end
      flip_skip--;
    end
    return beat;
  endfunction

  assign tx_word_ready = tx_in_data_mode && fifo.size() < FIFO_DEPTH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo.delete();
      line.delete();
      row_phase       <= $urandom_range(0, 5);
      row             <= 0;
      cycle           <= 0;
      idle_in_frame   = 0;
      ts_since_train  <= 0;
      tx_in_data_mode <= 1'b0;
      rx_state        <= 0;
      rx_ts_count     <= 0;
      rx_word         <= '0;
      rx_word_valid   <= 1'b0;
      rx_ts_ctl       <= '0;
      rx_clock_alive  <= 1'b1;
      in_frame        = 0;
      dropping        = 0;
    end else begin
      symbol_t symbol;
      bit      slot;

      entry_t  written;

      cycle <= cycle + 1;
      if (tx_word_valid && tx_word_ready) begin
        written.data  = tx_word;
        written.cycle = cycle;
        fifo.push_back(written);
      end

      // A row is planned in five of every six core cycles; only some rows start a beat
      slot = 1'b0;
      row_phase <= (row_phase + 5) % 6;
      if (row_phase + 5 >= 6) begin
        row  <= (row + 1) % 4;
        slot = (LANES == 2) ? row == 0 : row != 3;
      end

      if (tx_train) begin
        tx_in_data_mode <= 1'b0;
        ts_since_train  <= 0;
      end

      rx_word_valid <= 1'b0;

      if (slot) begin
        if (fifo.size() != 0 && fifo[0].cycle + VISIBLE <= cycle) begin
          symbol.ts   = 0;
          if (idle_in_frame && fifo[0].data != '1) begin
            underruns++;
            $display("%0t ERROR %m: the PHY ran dry inside a frame", $time);
          end
          idle_in_frame = 0;
          written     = fifo.pop_front();
          symbol.data = apply_faults(written.data);
        end else if (tx_in_data_mode) begin
          symbol.ts   = 0;
          symbol.data = '0;
          if (in_frame && !dropping && check_dry) idle_in_frame = 1;
          void'(apply_faults('0));
        end else begin
          in_frame    = 0;
          dropping    = 0;
          idle_in_frame = 0;
          symbol.ts   = 1;
          symbol.data = {TS_WORD, TS_WORD};
          symbol.ctl  = tx_ts_ctl;
          if (!tx_train) begin
            ts_since_train <= ts_since_train + 1;
            if (ts_since_train >= 3) tx_in_data_mode <= 1'b1;
          end
        end
        line.push_back(symbol);

        if (line.size() > LATENCY) begin
          symbol_t arriving;
          arriving = line.pop_front();
          if (mute_cycles == 0 && stop_cycles == 0) begin
            if (arriving.ts) begin
              if (rx_state == 2) begin
                rx_word       <= arriving.data;
                rx_word_valid <= 1'b1;
              end else begin
                rx_ts_ctl   <= arriving.ctl;
                rx_ts_count <= rx_ts_count + 1;
                if (rx_ts_count >= 3) rx_state <= 1;
              end
            end else if (rx_state == 1 || rx_state == 2) begin
              rx_state      <= 2;
              rx_word       <= arriving.data;
              rx_word_valid <= 1'b1;
            end
          end
        end
      end

      if (mute_cycles > 0) mute_cycles <= mute_cycles - 1;
      if (stop_cycles > 0) begin
        stop_cycles <= stop_cycles - 1;
        stopped_for <= stopped_for + 1;
        if (stopped_for >= 90) begin
          rx_clock_alive <= 1'b0;
          rx_state       <= 0;
          rx_ts_count    <= 0;
        end
      end else begin
        stopped_for    <= 0;
        rx_clock_alive <= 1'b1;
      end

      if (rx_retrain) begin
        rx_state      <= 0;
        rx_ts_count   <= 0;
        rx_word_valid <= 1'b0;
      end
    end
  end

  assign rx_trained   = rx_state != 0;
  assign rx_data_mode = rx_state == 2;

endmodule
