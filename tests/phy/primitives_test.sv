`timescale 1ps/1ps
// Checks of the primitive models against their stated behaviour

// Random waits may be zero, and inputs of clocked cells are written non-blocking
// so they change after the edge that samples them
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */
module primitives_test;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Delay cell
  logic delay_in = 1'b0;
  logic delay_loadn = 1'b1;
  logic delay_move = 1'b0;
  logic delay_direction = 1'b0;
  logic delay_out;
  logic delay_cflag;
  longint delay_out_edge;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) delay_cell (
    .A(delay_in), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delay_out), .CFLAG(delay_cflag)
  );

  always @(posedge delay_out or negedge delay_out) delay_out_edge = $time;

  task automatic delay_pulse_moves(input int count);
    repeat (count) begin
      #3000 delay_move = 1'b1;
      #6667 delay_move = 1'b0;
    end
    #3000;
  endtask

  task automatic measure_delay(output longint delay_ps);
    longint start;
    start = $time;
    delay_in = ~delay_in;
    #5000;
    delay_ps = delay_out_edge - start;
  endtask

  task automatic test_delay_cell();
    longint measured;
    delay_loadn = 1'b0;
    #1000 delay_loadn = 1'b1;
    #1000;
    measure_delay(measured);
    check(measured == 250, "DELAYF loads DEL_VALUE taps of 25 ps");

    delay_direction = 1'b0;
    delay_pulse_moves(5);
    measure_delay(measured);
    check(measured == 375, "DELAYF MOVE with DIRECTION 0 adds a tap");

    delay_direction = 1'b1;
    delay_pulse_moves(3);
    measure_delay(measured);
    check(measured == 300, "DELAYF MOVE with DIRECTION 1 removes a tap");

    check(delay_cflag == 1'b0, "DELAYF CFLAG low inside the range");
    delay_pulse_moves(12);
    check(delay_cflag == 1'b1, "DELAYF CFLAG high at tap 0 moving down");
    delay_pulse_moves(2);
    measure_delay(measured);
    check(measured == 0, "DELAYF stays at tap 0");
    delay_direction = 1'b0;
    #100;
    check(delay_cflag == 1'b0, "DELAYF CFLAG low at tap 0 moving up");

    delay_pulse_moves(130);
    check(delay_cflag == 1'b1, "DELAYF CFLAG high at tap 127 moving up");
    measure_delay(measured);
    check(measured == 127 * 25, "DELAYF stops at tap 127");

    delay_loadn = 1'b0;
    delay_pulse_moves(3);
    delay_loadn = 1'b1;
    measure_delay(measured);
    check(measured == 250, "DELAYF ignores MOVE while LOADN is low");
  endtask

  // Clock divider
  logic divider_clock = 1'b0;
  logic divider_reset = 1'b1;
  logic divider_align = 1'b0;
  logic divider_out;
  logic [15:0] free_dividers;
  longint clock_rises[$];
  longint divider_rises[$];
  longint divider_falls[$];
  bit divider_running = 1'b0;

  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) divider (
    .CLKI(divider_clock), .RST(divider_reset), .ALIGNWD(divider_align), .CDIVX(divider_out)
  );

  for (genvar i = 0; i < 16; i++) begin : g_free
    CLKDIVF #(.DIV("2.0")) free_divider (
      .CLKI(divider_clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(free_dividers[i])
    );
  end

  initial forever begin
    #1667 if (divider_running) divider_clock = ~divider_clock;
  end

  always @(posedge divider_clock) clock_rises.push_back($time);
  always @(posedge divider_out) divider_rises.push_back($time);
  always @(negedge divider_out) divider_falls.push_back($time);

  // The fabric drives ALIGNWD from a flop on CDIVX
  logic align_request = 1'b0;
  always @(posedge divider_out) divider_align <= align_request;

  task automatic test_divider();
    longint release_time;
    int rises_after;
    int high_phase;
    int free_high;
    bit period_ok;
    divider_running = 1'b1;
    #20000;

    free_high = 0;
    for (int i = 0; i < 16; i++) free_high += free_dividers[i];
    check(free_high > 0 && free_high < 16, "CLKDIVF without reset starts in either phase");

    check(divider_out == 1'b0 && divider_rises.size() == 0, "CLKDIVF holds CDIVX low in reset");
    @(negedge divider_clock);
    #500 divider_reset = 1'b0;
    release_time = $time;
    #30000;
    rises_after = 0;
    foreach (clock_rises[i]) if (clock_rises[i] > release_time) begin
      rises_after++;
      if (rises_after == 2)
        check(divider_rises.size() > 0 && divider_rises[0] == clock_rises[i],
              "CLKDIVF first rise on the second CLKI rise after reset");
    end
    period_ok = divider_rises.size() > 3;
    for (int i = 1; i < divider_rises.size(); i++)
      if (divider_rises[i] - divider_rises[i - 1] != 2 * 3334 &&
          divider_rises[i] - divider_rises[i - 1] != 4 * 1667) period_ok = 1'b0;
    check(period_ok, "CLKDIVF divides by two");

    divider_rises.delete();
    divider_falls.delete();
    @(posedge divider_out);
    align_request <= 1'b1;
    @(posedge divider_out);
    align_request <= 1'b0;
    #40000;
    high_phase = 0;
    for (int i = 0; i < divider_rises.size() && i < divider_falls.size(); i++)
      if (divider_falls[i] - divider_rises[i] > 4000) high_phase++;
    check(high_phase == 1, "CLKDIVF ALIGNWD for one cycle stretches one high phase");
    check(divider_falls.size() > 2 && divider_rises.size() > 2, "CLKDIVF keeps running after ALIGNWD");
  endtask

  // Edge clock synchronizer
  logic sync_in = 1'b0;
  logic sync_stop = 1'b0;
  logic sync_out;
  longint sync_rise = 0;
  longint shortest_pulse = 1_000_000;
  int stopped_edges = 0;
  bit sync_stop_held = 1'b0;

  ECLKSYNCB sync_cell (.ECLKI(sync_in), .STOP(sync_stop), .ECLKO(sync_out));

  always @(posedge sync_out) begin
    sync_rise = $time;
    if (sync_stop_held) stopped_edges++;
  end
  always @(negedge sync_out) if ($time - sync_rise < shortest_pulse) shortest_pulse = $time - sync_rise;

  task automatic test_sync();
    int passed_edges;
    fork
      begin
        repeat (2000) #1667 sync_in = ~sync_in;
      end
      begin
        repeat (200) begin
          #($urandom_range(1000, 9000)) sync_stop = ~sync_stop;
        end
        sync_stop = 1'b1;
        #5000 sync_stop_held = 1'b1;
        #50000 sync_stop_held = 1'b0;
        sync_stop = 1'b0;
      end
    join
    check(shortest_pulse >= 1667, "ECLKSYNCB STOP never shortens a pulse");
    check(stopped_edges == 0, "ECLKSYNCB holds ECLKO low while STOP is high");
    passed_edges = 0;
    fork
      repeat (20) #1667 sync_in = ~sync_in;
      repeat (10) @(posedge sync_out) passed_edges++;
    join_any
    check(passed_edges == 10, "ECLKSYNCB passes ECLKI while STOP is low");
  endtask

  // Input gearbox with the divider that feeds it
  logic capture_eclk = 1'b0;
  logic capture_sclk;
  logic capture_reset = 1'b1;
  logic capture_data = 1'b0;
  logic capture_slip = 1'b0;
  logic [3:0] capture_word;
  logic [4095:0] sent_bits;
  int sent_count = 0;
  int data_offset = 833;
  bit capture_running = 1'b0;

  CLKDIVF #(.DIV("2.0")) capture_divider (
    .CLKI(capture_eclk), .RST(capture_reset), .ALIGNWD(1'b0), .CDIVX(capture_sclk)
  );

  IDDRX2F capture_cell (
    .D(capture_data), .SCLK(capture_sclk), .ECLK(capture_eclk), .RST(capture_reset),
    .ALIGNWD(capture_slip), .Q3(capture_word[3]), .Q2(capture_word[2]), .Q1(capture_word[1]),
    .Q0(capture_word[0])
  );

  // ECLK toggles every 1667 ps; each bit starts data_offset after an ECLK edge
  initial forever begin
    #1667;
    if (capture_running) begin
      capture_eclk = ~capture_eclk;
      fork
        begin
          #(data_offset);
          capture_data = sent_bits[sent_count % 4096];
          sent_count++;
        end
      join_none
    end
  end

  logic [3:0] words[$];
  always @(posedge capture_sclk) words.push_back(capture_word);

  // Position in the sent stream that best matches the received words
  task automatic best_alignment(input int first_word, input int length, output int best,
                                output int mismatches);
    logic [3:0] word;
    best = -1;
    mismatches = 4 * length + 1;
    for (int start = 0; start < 2048; start++) begin
      int errors;
      errors = 0;
      for (int w = 0; w < length && errors < mismatches; w++) begin
        word = words[first_word + w];
        for (int b = 0; b < 4; b++)
          if (word[b] !== sent_bits[start + 4 * w + b]) errors++;
      end
      if (errors < mismatches) begin
        mismatches = errors;
        best = start;
      end
    end
  endtask

  task automatic find_alignment(input int first_word, input int length, output int start);
    int mismatches;
    best_alignment(first_word, length, start, mismatches);
    if (mismatches != 0) start = -1;
  endtask

  task automatic count_errors(input int first_word, input int length, input int start,
                              output int errors, output int transitions,
                              output int transition_errors);
    logic [3:0] word;
    int position;
    bit moved;
    bit wrong;
    errors = 0;
    transitions = 0;
    transition_errors = 0;
    for (int w = 0; w < length; w++) begin
      word = words[first_word + w];
      for (int b = 0; b < 4; b++) begin
        position = start + 4 * w + b;
        moved = position > 0 && sent_bits[position] != sent_bits[position - 1];
        wrong = word[b] !== sent_bits[position];
        errors += wrong;
        transitions += moved;
        transition_errors += moved && wrong;
      end
    end
  endtask

  task automatic capture_run(input int offset, input int cycles);
    capture_running = 1'b0;
    capture_reset = 1'b1;
    data_offset = offset;
    sent_count = 0;
    for (int i = 0; i < 4096; i++) sent_bits[i] = 1'($urandom);
    #20000;
    capture_running = 1'b1;
    #10000 capture_reset = 1'b0;
    #5000;
    words.delete();
    repeat (cycles) @(posedge capture_sclk);
  endtask

  task automatic test_capture();
    int start;
    int second_start;
    int errors;
    int transitions;
    int transition_errors;
    int first_latency;

    capture_run(833, 300);
    find_alignment(4, 16, start);
    check(start >= 0, "IDDRX2F centred data gives the sent stream");
    if (start >= 0) begin
      count_errors(4, 250, start, errors, transitions, transition_errors);
      check(errors == 0, "IDDRX2F centred data has no bit errors");
    end

    words.delete();
    @(posedge capture_sclk);
    capture_slip <= 1'b1;
    @(posedge capture_sclk);
    capture_slip <= 1'b0;
    repeat (40) @(posedge capture_sclk);
    find_alignment(10, 16, second_start);
    check(start >= 0 && second_start >= 0 && (second_start - start) % 4 == 1,
          "IDDRX2F ALIGNWD moves the word boundary one bit later");

    words.delete();
    repeat (3) begin
      @(posedge capture_sclk);
      capture_slip <= 1'b1;
      @(posedge capture_sclk);
      capture_slip <= 1'b0;
    end
    repeat (40) @(posedge capture_sclk);
    find_alignment(10, 16, second_start);
    check(second_start >= 0 && (second_start - start) % 4 == 0,
          "IDDRX2F four slips return to the first boundary");

    capture_run(1667 - 60, 300);
    best_alignment(4, 64, start, errors);
    count_errors(4, 250, start, errors, transitions, transition_errors);
    check(transition_errors > transitions / 5 && transition_errors < transitions * 4 / 5,
          "IDDRX2F sample inside the setup window is random");
    check(errors == transition_errors, "IDDRX2F bit without a transition is never corrupted");

    capture_run(60, 300);
    best_alignment(4, 64, start, errors);
    count_errors(4, 250, start, errors, transitions, transition_errors);
    check(transition_errors > transitions / 5 && transition_errors < transitions * 4 / 5,
          "IDDRX2F sample inside the hold window is random");

    capture_run(1667 - 200, 300);
    find_alignment(4, 16, start);
    check(start >= 0, "IDDRX2F data just outside the setup window is clean");

    capture_run(200, 300);
    find_alignment(4, 16, start);
    check(start >= 0, "IDDRX2F data just outside the hold window is clean");

    capture_reset = 1'b1;
    repeat (3) @(posedge capture_eclk);
    check(capture_word == 4'b0000, "IDDRX2F clears its word in reset");
    capture_reset = 1'b0;
  endtask

  // Output gearbox
  logic out_eclk = 1'b0;
  logic out_sclk = 1'b0;
  logic out_reset = 1'b1;
  logic [3:0] out_word = 4'b0000;
  logic out_pad;
  logic [3:0] out_words[$];
  logic out_bits[$];
  bit out_running = 1'b0;

  ODDRX2F out_cell (
    .SCLK(out_sclk), .ECLK(out_eclk), .RST(out_reset),
    .D3(out_word[3]), .D2(out_word[2]), .D1(out_word[1]), .D0(out_word[0]), .Q(out_pad)
  );

  initial forever begin
    #1667;
    if (out_running) begin
      out_eclk = ~out_eclk;
      if (out_eclk) out_sclk = ~out_sclk;
      fork
        #833 out_bits.push_back(out_pad);
      join_none
    end
  end

  always @(posedge out_sclk) begin
    out_word <= 4'($urandom);
    out_words.push_back(out_word);
  end

  task automatic test_serializer();
    logic [3:0] word;
    int found;
    bit toggles;
    out_running = 1'b1;
    #10000 out_reset = 1'b0;
    #1000000;
    found = -1;
    for (int offset = 0; offset < 40 && found < 0; offset++) begin
      bit match = 1'b1;
      for (int w = 8; w < 100; w++) begin
        word = out_words[w];
        for (int b = 0; b < 4; b++)
          if (out_bits[4 * w + b + offset] !== word[b]) match = 1'b0;
      end
      if (match) found = offset;
    end
    check(found >= 0, "ODDRX2F sends every word D0 first");

    out_running = 1'b0;
    #10000;
    out_bits.delete();
    force out_word = 4'b1010;
    out_running = 1'b1;
    #100000;
    release out_word;
    toggles = 1'b1;
    for (int i = 20; i < 50; i++) if (out_bits[i] == out_bits[i - 1]) toggles = 1'b0;
    check(toggles, "ODDRX2F with 0101 makes a clock toggling every UI");
  endtask

  // PLL
  logic pll_reference = 1'b0;
  logic pll_reset = 1'b1;
  logic pll_op, pll_os, pll_lock;
  logic shifted_op, shifted_os, shifted_lock;
  logic core_op, core_lock;
  longint lock_time = -1;
  longint release_time_pll;
  real reference_period = 40000.0;

  EHXPLLL #(
    .PLLRST_ENA("ENABLED"), .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0)
  ) transmit_pll (
    .CLKI(pll_reference), .CLKFB(pll_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_op), .CLKOS(pll_os), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .PLLRST_ENA("ENABLED"), .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(2), .CLKOS_FPHASE(4)
  ) shifted_pll (
    .CLKI(pll_reference), .CLKFB(shifted_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .RST(pll_reset), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(shifted_op), .CLKOS(shifted_os), .CLKOS2(), .CLKOS3(), .LOCK(shifted_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .PLLRST_ENA("ENABLED"), .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
  ) core_pll (
    .CLKI(pll_reference), .CLKFB(core_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_op), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  // Reference 25 MHz, later 100 ppm fast
  initial begin
    real next_edge;
    next_edge = 20000.0;
    forever begin
      #(next_edge - $realtime);
      pll_reference = ~pll_reference;
      next_edge = next_edge + reference_period / 2.0;
    end
  end

  // Edge records
  // Each output keeps its first and last rise and a rise count; coincidence of
  // CLKOS with CLKOP is judged half a CLKOS period later, away from any shared edge.
  longint op_first = -1, op_last = 0, op_count = 0, op_previous = -1;
  longint os_first = -1, os_last = 0, os_count = 0;
  longint core_first = -1, core_last = 0, core_count = 0;
  longint shifted_op_last = -1;
  longint lag_min = 1_000_000, lag_max = -1;
  int os_misaligned = 0;

  always @(posedge pll_op) begin
    if (op_first < 0) op_first = $time;
    op_previous = op_last;
    op_last = $time;
    op_count++;
  end

  always @(posedge pll_os) begin
    if (os_first < 0) os_first = $time;
    os_last = $time;
    os_count++;
  end

  always @(negedge pll_os) if (op_last != os_last && op_previous != os_last) os_misaligned++;

  always @(posedge core_op) begin
    if (core_first < 0) core_first = $time;
    core_last = $time;
    core_count++;
  end

  always @(posedge shifted_op) shifted_op_last = $time;

  always @(posedge shifted_os) if (shifted_op_last >= 0) begin
    if ($time - shifted_op_last < lag_min) lag_min = $time - shifted_op_last;
    if ($time - shifted_op_last > lag_max) lag_max = $time - shifted_op_last;
  end

  always @(posedge pll_lock) lock_time = $time;

  // LOCK must first go low after time zero, so that a four-state simulator shows
  // the fall to every edge-triggered reset behind it whatever order it starts
  // its processes in. A two-state simulator starts LOCK at 0 and sees no edge.
  bit lock_fell_late = 1'b0;

  always @(negedge pll_lock) if ($time > 0) lock_fell_late = 1'b1;

  task automatic test_pll();
    real expected_op;
    real op_period, os_period, core_period;
    reference_period = 40000.0 / (1.0 + 100e-6);
    #100000;
`ifndef VERILATOR
    check(lock_fell_late, "EHXPLLL LOCK falls after time zero in a four-state simulator");
`endif
    check(op_count == 0 && pll_lock == 1'b0, "EHXPLLL gives no clock in reset");
    pll_reset = 1'b0;
    release_time_pll = $time;
    #9000000;
    check(pll_lock == 1'b0 && op_count == 0, "EHXPLLL not locked before its lock time");
    #1500000;
    check(lock_time >= release_time_pll + 10_000_000 &&
          lock_time <= release_time_pll + 10_000_000 + 41000, "EHXPLLL locks after 10 us");
    #20000000;
    expected_op = reference_period / 12.0;
    op_period = real'(op_last - op_first) / real'(op_count - 1);
    os_period = real'(os_last - os_first) / real'(os_count - 1);
    core_period = real'(core_last - core_first) / real'(core_count - 1);
    check(op_period > expected_op - 0.01 && op_period < expected_op + 0.01,
          "EHXPLLL CLKOP is CLKI times CLKFB_DIV");
    check(os_period > 2 * expected_op - 0.02 && os_period < 2 * expected_op + 0.02,
          "EHXPLLL CLKOS follows CLKOS_DIV");
    check(core_period > reference_period * 5.0 / 18.0 - 0.05 &&
          core_period < reference_period * 5.0 / 18.0 + 0.05,
          "EHXPLLL core divider settings give 90 MHz");
    check(os_count > 1000 && os_misaligned == 0,
          "EHXPLLL equal CPHASE puts every CLKOS rise on a CLKOP rise");
    check(lag_min >= 2082 && lag_max <= 2084,
          "EHXPLLL CPHASE and FPHASE delay CLKOS by 1.25 VCO cycles");
  endtask

  initial begin
    test_delay_cell();
    test_divider();
    test_sync();
    test_capture();
    test_serializer();
    test_pll();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "primitive model checks failed");
    $finish;
  end

endmodule
