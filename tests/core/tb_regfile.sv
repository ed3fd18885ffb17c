`timescale 1ps/1ps
// Register file through SPI and the in-band path, and the register bank alone
module tb_regfile;
  import bridge_pkg::*;
  import tb_core_pkg::*;

  localparam int STAMP_W = 16;

  // SPI timing: 5 MHz, the master samples MISO a setup time before its rising
  // edge, and MISO reaches the master after the pad and board delay (assumed)
  localparam time SPI_HALF    = 100ns;
  localparam time SPI_SETUP   = 10ns;
  localparam time MISO_DELAY  = 15ns;

  logic core_clk = 1'b0, reg_clk = 1'b0;
  logic core_rst_n = 1'b0, reg_rst_n = 1'b0;

  always #5556 core_clk = !core_clk;
  always #20000 reg_clk = !reg_clk;

  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0, spi_miso, miso_board;
  assign #(MISO_DELAY) miso_board = spi_miso;

  logic [STAMP_W-1:0] now;
  logic        bar0_req = 1'b0, bar0_write = 1'b0, bar0_done;
  logic [12:2] bar0_addr = '0;
  logic [31:0] bar0_wdata = '0, bar0_rdata;

  logic                       cfg_valid;
  logic [63:13]               cfg_bar0_base;
  logic [15:0]                cfg_bridge_id;
  logic [NUM_PORTS-1:0]       cfg_port_enable, force_retrain;
  logic [NUM_PORTS-1:0][63:2] cfg_port_base, cfg_port_limit;
  logic [NUM_PORTS-1:0][8:0]  cfg_np_limit;
  logic                       ev_malformed = 1'b0;
  logic [NUM_PORTS-1:0]       req_latency_valid = '0, cpl_latency_valid = '0;
  logic [NUM_PORTS-1:0][5:0]  req_latency_bin = '0, cpl_latency_bin = '0;
  logic [NUM_LINKS-1:0][7:0][31:0] link_counters = '0;
  logic                       saturated, hist_lost;
  logic [NUM_PORTS-1:0][31:0] bytecount_errors = {32'd0, 32'd7, 32'd0};
  logic [NUM_PORTS-1:0][8:0]  tags_in_use = {9'd3, 9'd2, 9'd1};

`ifdef TB_NETLIST
  regfile dut (
`else
  regfile #(.STAMP_W(STAMP_W)) dut (
`endif
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .now                (now),
    .bar0_req           (bar0_req),
    .bar0_write         (bar0_write),
    .bar0_addr          (bar0_addr),
    .bar0_wdata         (bar0_wdata),
    .bar0_done          (bar0_done),
    .bar0_rdata         (bar0_rdata),
    .cfg_valid          (cfg_valid),
    .cfg_bar0_base      (cfg_bar0_base),
    .cfg_bridge_id      (cfg_bridge_id),
    .cfg_port_enable    (cfg_port_enable),
    .cfg_port_base      (cfg_port_base),
    .cfg_port_limit     (cfg_port_limit),
    .cfg_np_limit       (cfg_np_limit),
    .force_retrain      (force_retrain),
    .clear_counters     (),
    .link_up            (4'b1011),
    .rx_trained         (4'b1111),
    .sweep_active       (3'b010),
    .tags_in_use        (tags_in_use),
    .tags_quarantined   ({9'd0, 9'd5, 9'd0}),
    .tag_high_water     ({9'd30, 9'd20, 9'd10}),
    .train_result       ({12{16'h8000}} | 192'h0),
    .link_counters      (link_counters),
    .link_down_event    ('0),
    .link_down_reason   ('0),
    .ev_malformed       (ev_malformed),
    .ev_ur              (1'b0),
    .ev_ca              ('0),
    .bytecount_errors   (bytecount_errors),
    .ev_posted_dropped  ('0),
    .ev_unclaimed       (1'b0),
    .req_latency_valid  (req_latency_valid),
    .req_latency_bin    (req_latency_bin),
    .cpl_latency_valid  (cpl_latency_valid),
    .cpl_latency_bin    (cpl_latency_bin),
    .counters_saturated (saturated)
  );

  // SPI master, each rising edge one picosecond after a reg_clk edge so the
  // synchronizer takes its longest path
  task automatic spi_frame(input bit [7:0] bytes_out[$], output bit [7:0] bytes_in[$]);
    bytes_in.delete();
    @(posedge reg_clk);
    #1;
    spi_cs_n = 1'b0;
    #(20ns);
    foreach (bytes_out[b]) begin
      bit [7:0] in;
      for (int i = 7; i >= 0; i--) begin
        spi_mosi = bytes_out[b][i];
        #(SPI_HALF - SPI_SETUP);
        in[i] = miso_board;
        #(SPI_SETUP);
        spi_sck = 1'b1;
        #(SPI_HALF);
        spi_sck = 1'b0;
      end
      bytes_in.push_back(in);
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(200ns);
  endtask

  // Reset of one domain alone, released on its own clock
  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    #300ns;
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse();
    reg_rst_n = 1'b0;
    #400ns;
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
  endtask

  task automatic spi_write(int offset, bit [31:0] value);
    bit [7:0] ignored[$];
    spi_frame('{8'h02, 8'(offset >> 8) & 8'h1F, 8'(offset), value[31:24], value[23:16],
                value[15:8], value[7:0]}, ignored);
  endtask

  task automatic spi_read(int offset, output bit [31:0] value);
    bit [7:0] got[$];
    spi_frame('{8'h03, 8'(offset >> 8) & 8'h1F, 8'(offset), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, got);
    value = {got[4], got[5], got[6], got[7]};
  endtask

  // In-band access from the core side
  task automatic inband(bit write, int offset, bit [31:0] data, output bit [31:0] value);
    @(posedge core_clk);
    #100;
    bar0_req   = 1'b1;
    bar0_write = write;
    bar0_addr  = 11'(offset >> 2);
    bar0_wdata = data;
    do @(posedge core_clk); while (!bar0_done);
    value = bar0_rdata;
    #100;
    bar0_req = 1'b0;
  endtask

  // Register bank alone, driven cycle by cycle
  logic        bank_spi_req = 1'b0, bank_spi_write = 1'b0, bank_ib_req = 1'b0, bank_ib_write = 1'b0;
  logic [12:2] bank_spi_addr = '0, bank_ib_addr = '0;
  logic [31:0] bank_spi_wdata = '0, bank_ib_wdata = '0;
  logic        bank_ib_ack, bank_pub_req, bank_spi_rvalid;
  logic [31:0] bank_spi_rdata, bank_ib_rdata;
  logic [NUM_PORTS-1:0][$clog2(NP_LIMIT_SUM_MAX + 1)-1:0] bank_np_limit;
  logic [15:0] bank_bridge_id;
  int          same_cycle_seen;

  reg_bank u_bank (
    .clk             (reg_clk),
    .rst_n           (reg_rst_n),
    .spi_req         (bank_spi_req),
    .spi_write       (bank_spi_write),
    .spi_addr        (bank_spi_addr),
    .spi_wdata       (bank_spi_wdata),
    .spi_rvalid      (bank_spi_rvalid),
    .spi_rdata       (bank_spi_rdata),
    .ib_req          (bank_ib_req),
    .ib_write        (bank_ib_write),
    .ib_addr         (bank_ib_addr),
    .ib_wdata        (bank_ib_wdata),
    .ib_ack          (bank_ib_ack),
    .ib_rdata        (bank_ib_rdata),
    .core_alive      (1'b1),
    .pub_req         (bank_pub_req),
    .pub_ack         (bank_pub_req),
    .shadow_valid    (1'b1),
    .pub_bar0_base   (),
    .pub_bridge_id   (bank_bridge_id),
    .pub_port_enable (),
    .pub_port_base   (),
    .pub_port_limit  (),
    .pub_np_limit    (bank_np_limit),
    .fetch_req       (),
    .fetch_addr      (),
    .fetch_ack       (1'b0),
    .fetch_data      ('0),
    .clear_counters  (),
    .force_retrain   ()
  );

  always @(posedge reg_clk) if (u_bank.ib_apply && bank_spi_req && bank_spi_write) same_cycle_seen++;

  // In-band write raised two cycles ahead, so it is applied in the cycle the SPI write arrives
  task automatic same_cycle(int ib_offset, bit [31:0] ib_value, int spi_offset, bit [31:0] spi_value,
                            output bit [15:0] id_after_first,
                            output bit [NUM_PORTS-1:0][$clog2(NP_LIMIT_SUM_MAX + 1)-1:0] limits_after_first);
    @(posedge reg_clk);
    #1;
    bank_ib_req   = 1'b1;
    bank_ib_write = 1'b1;
    bank_ib_addr  = 11'(ib_offset >> 2);
    bank_ib_wdata = ib_value;
    repeat (2) @(posedge reg_clk);
    #1;
    bank_spi_req   = 1'b1;
    bank_spi_write = 1'b1;
    bank_spi_addr  = 11'(spi_offset >> 2);
    bank_spi_wdata = spi_value;
    @(posedge reg_clk);
    #1;
    bank_spi_req       = 1'b0;
    id_after_first     = u_bank.bridge_id;
    limits_after_first = u_bank.np_limit;
    do @(posedge reg_clk); while (!bank_ib_ack);
    #1;
    bank_ib_req = 1'b0;
    do @(posedge reg_clk); while (bank_ib_ack);
  endtask

`ifndef TB_NETLIST
  // Counter bank alone, driven cycle by cycle on core_clk
  logic        count_clear = 1'b0, count_read = 1'b0, count_valid;
  logic [43:0] count_events = '0;
  logic [5:0]  count_index = '0;
  logic [31:0] count_data;

  counter_bank #(.COUNTERS(44)) u_count (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .clear      (count_clear),
    .events     (count_events),
    .read_req   (count_read),
    .read_index (count_index),
    .read_valid (count_valid),
    .read_data  (count_data),
    .saturated  ()
  );

  task automatic count_read_word(int index, output bit [31:0] data);
    @(posedge core_clk);
    #100;
    count_read  = 1'b1;
    count_index = 6'(index);
    @(posedge core_clk);
    #100;
    count_read = 1'b0;
    do @(posedge core_clk); while (!count_valid);
    data = count_data;
  endtask
`endif

  bit [31:0] value, value2;
  bit        watch_id = 1'b0;
  bit [15:0] id_seen[$];

  always @(posedge core_clk) if (watch_id && cfg_bridge_id != $past(cfg_bridge_id)) id_seen.push_back(cfg_bridge_id);
  bit [5:0]  alternate[5] = '{6'd9, 6'd10, 6'd9, 6'd10, 6'd9};
  time       started;
  bit [15:0] id_first;
  bit [NUM_PORTS-1:0][$clog2(NP_LIMIT_SUM_MAX + 1)-1:0] limits_first;

  initial begin
    #100ns;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    wait (cfg_valid);
    #1us;

    // Reads of the local registers over SPI
    spi_read(32'h000, value);
    check(value == 32'h534C_5450, $sformatf("SPI reads ID 0x%08h", value));
    spi_read(32'h004, value);
    check(value == 32'h0001_0001, $sformatf("SPI reads VERSION 0x%08h", value));
    spi_read(32'h008, value);
    check(value == 32'h0000_0007, $sformatf("SPI reads CONTROL 0x%08h", value));
    spi_read(32'h010, value);
    check(value == 32'hFEB0_0000, $sformatf("SPI reads BAR0_BASE_LO 0x%08h", value));
    spi_read(32'h080, value);
    check(value == 32'hFFFF_FFFC, $sformatf("SPI reads PORT2_BASE_LO 0x%08h, window off", value));
    spi_read(32'h084, value);
    check(value == 32'hFFFF_FFFF, $sformatf("SPI reads PORT2_BASE_HI 0x%08h, window off", value));
    spi_read(32'h050, value);
    check(value == NP_LIMIT_DEFAULT, $sformatf("SPI reads PORT0_NP_LIMIT %0d", value));

    // Writes over SPI reach the register and the core shadow
    spi_write(32'h018, 32'h0000_BEEF);
    spi_read(32'h018, value);
    check(value == 32'h0000_BEEF, $sformatf("SPI write then read BRIDGE_ID 0x%08h", value));
    #2us;
    check(cfg_bridge_id == 16'hBEEF, "BRIDGE_ID shadow follows the SPI write");
    inband(0, 32'h018, 0, value);
    check(value == 32'h0000_BEEF, "in-band read sees the SPI write");
    spi_write(32'h064, 32'h1234_5678);
    spi_read(32'h064, value);
    check(value == 32'h1234_5678, $sformatf("SPI write then read PORT1_BASE_HI 0x%08h", value));
    spi_write(32'h040, 32'hFFFF_FFFF);
    spi_read(32'h040, value);
    check(value == 32'hFFFF_FFFC, $sformatf("window base reads dword aligned 0x%08h", value));
    spi_read(32'h0FC, value);
    check(value == 32'h0, "unused offset reads 0");

    // Read-only registers fetched from core_clk within the dummy byte
    spi_read(32'h00C, value);
    check(value == 32'h0000_02FB, $sformatf("SPI reads STATUS 0x%08h", value));
    spi_read(32'h074, value);
    check(value == 32'h0005_0002, $sformatf("SPI reads PORT1_STATUS 0x%08h", value));
    spi_read(32'h098, value);
    check(value == 32'd30, $sformatf("SPI reads PORT2_TAG_HWM %0d", value));
    spi_read(32'h214, value);
    check(value == 32'h0000_8000, $sformatf("SPI reads TRAIN5 0x%08h", value));
    repeat (3) begin
      @(posedge core_clk);
      #100;
      ev_malformed = 1'b1;
      @(posedge core_clk);
      #100;
      ev_malformed = 1'b0;
    end
    // Link counters step by one per event, as the link layers count
    repeat (5) begin
      @(posedge core_clk);
      #100;
      link_counters[2][1] = link_counters[2][1] + 1;
    end
    repeat (2) begin
      repeat (3) @(posedge core_clk);
      #100;
      link_counters[3][7] = link_counters[3][7] + 1;
    end
    repeat (4) begin
      @(posedge core_clk);
      #100;
      req_latency_valid[1] = 1'b1;
      req_latency_bin[1]   = 6'd9;
    end
    // Alternating bins on consecutive cycles need the write of two cycles before
    foreach (alternate[k]) begin
      @(posedge core_clk);
      #100;
      req_latency_bin[1] = alternate[k];
    end
    @(posedge core_clk);
    #100;
    req_latency_valid[1] = 1'b0;
    // Two lone events of one bin leave that bin as the stale head of the empty queue
    repeat (2) begin
      @(posedge core_clk);
      #100;
      req_latency_valid[0] = 1'b1;
      req_latency_bin[0]   = 6'd60;
      cpl_latency_valid[0] = 1'b1;
      cpl_latency_bin[0]   = 6'd63;
      @(posedge core_clk);
      #100;
      req_latency_valid[0] = 1'b0;
      cpl_latency_valid[0] = 1'b0;
      repeat (10) @(posedge core_clk);
    end
    #1us;
    spi_read(32'h300, value);
    check(value == 32'd3, $sformatf("SPI reads ERR_MALFORMED %0d", value));
    spi_read(32'h318, value);
    check(value == 32'd7, $sformatf("SPI reads ERR_BYTECOUNT_1 from its port %0d", value));
    spi_read(32'h184, value);
    check(value == 32'd5, $sformatf("SPI reads LINK2 frames sent %0d", value));
    spi_read(32'h1DC, value);
    check(value == 32'd2, $sformatf("SPI reads LINK3 link downs %0d", value));
    check(!saturated, "no error counter saturated");

    // A CRC error counter two short of saturation takes three more events. The
    // netlist build has no RAM to preset, so it leaves this step out.
`ifndef TB_NETLIST
    dut.u_core.u_counters.u_ram.mem[8 * 1 + 2] = 32'hFFFF_FFFD;
    repeat (3) begin
      repeat (50) @(posedge core_clk);
      #100;
      link_counters[1][2] = link_counters[1][2] + 1;
    end
    #2us;
    check(saturated, "a saturated CRC error counter raises the alert");
    spi_read(32'h148, value);
    check(value == 32'hFFFF_FFFF, $sformatf("the counter holds at its maximum (0x%08h)", value));
`endif
    spi_read(32'h1200 + 4 * 9, value);
    check(value == 32'd7, $sformatf("SPI reads HIST_REQ_1 bin 9 %0d", value));
    inband(0, 32'h1200 + 4 * 10, 0, value);
    check(value == 32'd2, $sformatf("in-band reads HIST_REQ_1 bin 10 %0d", value));
    spi_read(32'h1000 + 4 * 60, value);
    check(value == 32'd2, $sformatf("two lone events read 2 in HIST_REQ_0 bin 60 (%0d)", value));

    // An in-band read right behind an in-band clear reaches the core about 0.5 us
    // after the clear, while the histogram sweep is near word 45 of 128
    spi_read(32'h1100 + 4 * 63, value);
    check(value == 32'd2, $sformatf("HIST_CPL_0 bin 63 reads %0d before the clear", value));
    inband(1, 32'h008, 32'h0000_0107, value);
    inband(0, 32'h1100 + 4 * 63, 0, value);
    check(value == 32'd0, $sformatf("HIST_CPL_0 bin 63 read right behind a clear reads %0d", value));

`ifndef TB_NETLIST
    // A read two cycles behind a clear, long before the sweep reaches its word
    repeat (5) begin
      @(posedge core_clk);
      #100;
      count_events[40] = 1'b1;
      @(posedge core_clk);
      #100;
      count_events[40] = 1'b0;
    end
    repeat (100) @(posedge core_clk);
    count_read_word(40, value);
    check(value == 32'd5, $sformatf("counter bank word 40 reads %0d after 5 events", value));
    @(posedge core_clk);
    #100;
    count_clear = 1'b1;
    @(posedge core_clk);
    #100;
    count_clear = 1'b0;
    count_read_word(40, value);
    check(value == 32'd0, $sformatf("word 40 read two cycles behind a clear reads %0d", value));
    repeat (70) @(posedge core_clk);
    count_read_word(40, value);
    check(value == 32'd0, $sformatf("word 40 reads %0d once the sweep is over", value));
`endif

    // Counters clear
    spi_write(32'h008, 32'h0000_0107);
    #2us;
    spi_read(32'h300, value);
    check(value == 32'd0, "clear counters empties ERR_MALFORMED");
    spi_read(32'h008, value);
    check(value == 32'h0000_0007, "clear bit reads back 0");

    // Limit clamp, with DEF the default limit and MAX the largest sum
    spi_write(32'h050, NP_LIMIT_SUM_MAX);
    spi_read(32'h050, value);
    check(value == NP_LIMIT_SUM_MAX - 2 * NP_LIMIT_DEFAULT,
          $sformatf("PORT0 limit MAX clamps to MAX - 2 DEF (reads %0d)", value));
    spi_write(32'h090, 32'd10);
    inband(1, 32'h050, 32'hFFFF_FFFF, value);
    inband(0, 32'h050, 0, value);
    check(value == NP_LIMIT_SUM_MAX - NP_LIMIT_DEFAULT - 10,
          $sformatf("PORT0 limit all ones clamps to MAX - DEF - 10 (reads %0d)", value));
    spi_write(32'h070, NP_LIMIT_DEFAULT + 1);
    spi_read(32'h070, value);
    check(value == NP_LIMIT_DEFAULT, $sformatf("PORT1 limit DEF + 1 stays at DEF (reads %0d)", value));
    check(cfg_np_limit[0] == 9'(NP_LIMIT_SUM_MAX - NP_LIMIT_DEFAULT - 10) &&
          cfg_np_limit[1] == 9'(NP_LIMIT_DEFAULT) && cfg_np_limit[2] == 9'd10,
          "limit shadow matches the clamped values");
    spi_write(32'h050, 32'd20);
    spi_write(32'h070, NP_LIMIT_SUM_MAX - 30);
    spi_read(32'h070, value);
    check(value == NP_LIMIT_SUM_MAX - 30, $sformatf("PORT1 limit MAX - 30 fits after PORT0 drops (reads %0d)", value));
    spi_read(32'h090, value2);
    spi_read(32'h050, value);
    check(value + value2 + NP_LIMIT_SUM_MAX - 30 == NP_LIMIT_SUM_MAX, "the three limits sum to MAX");

    // In-band write completes in the core within a few cycles, with the shadow already holding it
    started = $time;
    inband(1, 32'h088, 32'h4000_0000, value);
    check($time - started <= 6 * 11112, $sformatf("in-band write completes in %0t", $time - started));
    check(cfg_port_limit[2][31:2] == 30'h1000_0000, "shadow holds the in-band write as it completes");
    inband(0, 32'h088, 0, value);
    check(value == 32'h4000_0000, $sformatf("in-band read right behind it returns the new value (0x%08h)", value));

    // Limits take only bits [7:0], in-band as over SPI
    spi_write(32'h070, 32'd0);
    spi_write(32'h090, 32'd0);
    inband(1, 32'h050, 32'h5555_5555, value);
    check(cfg_np_limit[0] == 9'h55, $sformatf("limit write of 0x5555_5555 gives 0x55 in the shadow (%0d)", cfg_np_limit[0]));
    spi_read(32'h050, value);
    check(value == 32'h55, $sformatf("and 0x55 in the register (%0d)", value));
    spi_write(32'h070, NP_LIMIT_DEFAULT);
    spi_write(32'h090, NP_LIMIT_DEFAULT);
    inband(1, 32'h050, 32'h0000_0101, value);
    check(cfg_np_limit[0] == 9'd1, $sformatf("limit write of 0x101 gives 1 in the shadow (%0d)", cfg_np_limit[0]));
    spi_read(32'h050, value);
    check(value == 32'd1, $sformatf("and 1 in the register (%0d)", value));
    spi_write(32'h050, NP_LIMIT_DEFAULT);

    // Tag cap: ports 0 and 2 hold 44 reads each when their limits drop to 0 and port 1's rises to MAX
    tags_in_use = {9'd44, 9'd0, 9'd44};
    spi_write(32'h050, 32'd0);
    spi_write(32'h090, 32'd0);
    spi_write(32'h070, NP_LIMIT_SUM_MAX);
    spi_read(32'h070, value);
    check(value == NP_LIMIT_SUM_MAX, $sformatf("PORT1 limit reads %0d", value));
    check(cfg_np_limit[1] == 9'd40, $sformatf("port 1 is given %0d with 88 tags in use elsewhere", cfg_np_limit[1]));
    tags_in_use = {9'd0, 9'd100, 9'd0};
    repeat (6) @(posedge core_clk);
    check(cfg_np_limit[1] == 9'd128, $sformatf("port 1 alone is given %0d, the cap", cfg_np_limit[1]));
    tags_in_use = {9'd100, 9'd27, 9'd0};
    repeat (6) @(posedge core_clk);
    check(cfg_np_limit[1] == 9'd28, $sformatf("port 1 is given %0d with 100 tags in use at port 2", cfg_np_limit[1]));
    tags_in_use = {9'd3, 9'd2, 9'd1};
    spi_write(32'h070, NP_LIMIT_DEFAULT);
    spi_write(32'h050, NP_LIMIT_DEFAULT);
    spi_write(32'h090, NP_LIMIT_DEFAULT);
    #2us;
    check(cfg_np_limit == {3{9'(NP_LIMIT_DEFAULT)}}, "default limits given again with few tags in use");

    // A burst of in-band writes while SPI writes publish other registers: the
    // shadow takes every in-band value in order and never an older one
    begin
      bit slow;
      slow = 0;
      id_seen.delete();
      watch_id = 1'b1;
      fork
        for (int k = 1; k <= 16; k++) begin
          started = $time;
          inband(1, 32'h018, 32'h0A00 + k, value);
          if ($time - started > 6 * 11112) slow = 1;
          repeat (k % 3) @(posedge core_clk);
        end
        for (int k = 1; k <= 3; k++) spi_write(32'h04C, 32'h0000_0070 + k);
      join
      #3us;
      watch_id = 1'b0;
      check(!slow, "every write of the burst completes within six cycles, far below one crossing to reg_clk");
      check(id_seen.size() == 16 && id_seen[0] == 16'h0A01 && id_seen[15] == 16'h0A10,
            $sformatf("shadow takes the 16 values in order and nothing else (%p)", id_seen));
      check(cfg_port_limit[0][63:32] == 32'h0000_0073, "and the SPI writes arrive in the shadow");
      inband(0, 32'h018, 0, value);
      check(value == 32'h0000_0A10, $sformatf("the register holds the last in-band value (0x%08h)", value));
    end

    // A port's byte-count error counter at its maximum raises the alert as well
    begin
      bit was_saturated;
      was_saturated = saturated;
      bytecount_errors[2] = 32'hFFFF_FFFF;
      repeat (4) @(posedge core_clk);
      #100;
      check(!was_saturated && saturated, "ERR_BYTECOUNT_2 at its maximum raises the alert");
      bytecount_errors[2] = 32'd0;
    end

    // SPI write to the same register while an in-band write crosses: the later SPI value remains
    fork
      inband(1, 32'h018, 32'h0000_3333, value);
      begin
        repeat (3) @(posedge core_clk);
        #100;
        check(cfg_bridge_id == 16'h3333, "shadow holds the in-band value in the second cycle after the request");
        spi_write(32'h018, 32'h0000_4444);
      end
    join
    #2us;
    check(cfg_bridge_id == 16'h4444, $sformatf("shadow ends with the later SPI value (0x%04h)", cfg_bridge_id));
    inband(0, 32'h018, 0, value);
    spi_read(32'h018, value2);
    check(value == 32'h4444 && value2 == 32'h4444, "both sides read the SPI value");

    // SPI and in-band writes to one register in the same cycle: the SPI value remains
    same_cycle(32'h018, 32'h0000_1111, 32'h018, 32'h0000_2222, id_first, limits_first);
    check(id_first == 16'h1111, "in-band write applied first");
    check(u_bank.bridge_id == 16'h2222, "SPI write applied next and remains");
    #1us;
    check(bank_bridge_id == 16'h2222, "published value is the SPI value");
    same_cycle(32'h050, NP_LIMIT_SUM_MAX, 32'h070, NP_LIMIT_SUM_MAX, id_first, limits_first);
    check(limits_first[0] == NP_LIMIT_SUM_MAX - 2 * NP_LIMIT_DEFAULT &&
          u_bank.np_limit[0] == NP_LIMIT_SUM_MAX - 2 * NP_LIMIT_DEFAULT &&
          u_bank.np_limit[1] == NP_LIMIT_DEFAULT,
          $sformatf("same-cycle limit writes clamp in order (%0d, %0d)", u_bank.np_limit[0], u_bank.np_limit[1]));
    check(same_cycle_seen == 2, "both ties reached the bank in one cycle");

    // Core reset alone: the shadow is republished from the bank, and an in-band
    // read in the first cycle after the reset ends is served
    spi_write(32'h018, 32'h0000_BEEF);
    #2us;
    @(posedge core_clk);
    #100;
    core_reset_pulse();
    check(!cfg_valid, "shadow invalid right after a core reset");
    inband(0, 32'h018, 0, value);
    check(value == 32'h0000_BEEF, $sformatf("in-band read right after a core reset (0x%08h)", value));
    wait (cfg_valid);
    check(cfg_bridge_id == 16'hBEEF, "core shadow republished after a core reset");

`ifndef TB_NETLIST
    // Core reset one reg_clk cycle after the bank first sees an in-band write to
    // PORT0_LIMIT_LO. The bank takes the write in the next cycle from the held
    // bus, so the whole value lands and CONTROL is untouched.
    spi_write(32'h048, 32'h0000_0000);
    #2us;
    fork
      inband(1, 32'h048, 32'h8FFF_FFFF, value);
      begin
        @(posedge dut.reg_ib_req_s);
        @(posedge reg_clk);
        #1;
        core_reset_pulse();
      end
    join
    wait (cfg_valid);
    spi_read(32'h048, value);
    check(value == 32'h8FFF_FFFC, $sformatf("in-band write across a core reset lands whole (0x%08h)", value));
    spi_read(32'h008, value);
    check(value == 32'h0000_0007, $sformatf("and CONTROL is untouched (0x%08h)", value));
    #2us;
    check(cfg_port_limit[0][31:2] == 30'h23FF_FFFF && cfg_port_enable == 3'b111,
          "the shadow holds the same values once republished");

    // Core reset one reg_clk cycle after the bank first sees the answer to a
    // fetch of STATUS, which it takes in the next cycle from the held fetch_data
    fork
      spi_read(32'h00C, value);
      begin
        @(posedge dut.reg_fetch_ack_s);
        @(posedge reg_clk);
        #1;
        core_reset_pulse();
      end
    join
    check(value == 32'h0000_02FB, $sformatf("fetch answered across a core reset reads STATUS (0x%08h)", value));
    wait (cfg_valid);

    // Reg reset in the core cycle before the core takes each of the three buses
    // from reg_clk. Each bus holds, so the core takes the value it was sent.
    fork
      spi_write(32'h018, 32'h0000_5A5A);
      begin
        @(posedge dut.core_pub_req_s);
        #1;
        reg_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        check(cfg_bridge_id == 16'h5A5A && cfg_port_enable == 3'b111,
              $sformatf("publication cut by a reg reset still gives BRIDGE_ID 0x%04h", cfg_bridge_id));
        #400ns;
        @(posedge reg_clk);
        #1;
        reg_rst_n = 1'b1;
      end
    join
    #2us;
    spi_write(32'h018, 32'h0000_5A5A);
    #2us;
    fork
      inband(0, 32'h018, 0, value);
      begin
        @(posedge dut.core_ib_ack_s);
        #1;
        reg_reset_pulse();
      end
    join
    check(value == 32'h0000_5A5A, $sformatf("in-band read answered across a reg reset (0x%08h)", value));
    fork
      spi_read(32'h00C, value);
      begin
        @(posedge dut.core_fetch_req_s);
        #1;
        reg_reset_pulse();
      end
    join
    spi_read(32'h00C, value);
    check(value == 32'h0000_02FB, $sformatf("STATUS reads 0x%08h after a reg reset cut its fetch", value));
`endif

    // Reg reset alone in the middle of an in-band read of a core register; the
    // read completes once reg_clk runs again and the bank returns to its defaults
    started = $time;
    fork
      inband(0, 32'h300, 0, value);
      begin
        repeat (3) @(posedge core_clk);
        reg_reset_pulse();
      end
    join
    check($time - started < 3us, $sformatf("in-band read across a reg reset completes (%0t)", $time - started));
    spi_read(32'h018, value);
    check(value == 32'h0000_0100, $sformatf("SPI read right after a reg reset sees the default (0x%08h)", value));
    #2us;
    check(cfg_bridge_id == 16'h0100, "core shadow follows the bank's defaults after a reg reset");

    summary();
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    failed++;
    summary();
    $finish;
  end

endmodule
