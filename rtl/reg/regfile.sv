// Register file with its SPI port, its core_clk side and every crossing between the two
module regfile
  import bridge_pkg::*;
#(
  parameter int STAMP_W = 16
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,

  // SPI pads
  input  logic                        spi_sck,
  input  logic                        spi_cs_n,
  input  logic                        spi_mosi,
  output logic                        spi_miso,

  // Core side, all in core_clk
  output logic [STAMP_W-1:0]          now,
  input  logic                        bar0_req,
  input  logic                        bar0_write,
  input  logic [12:2]                 bar0_addr,
  input  logic [31:0]                 bar0_wdata,
  output logic                        bar0_done,
  output logic [31:0]                 bar0_rdata,

  output logic                        cfg_valid,
  output logic [63:13]                cfg_bar0_base,
  output logic [15:0]                 cfg_bridge_id,
  output logic [NUM_PORTS-1:0]        cfg_port_enable,
  output logic [NUM_PORTS-1:0][63:2]  cfg_port_base,
  output logic [NUM_PORTS-1:0][63:2]  cfg_port_limit,
  output logic [NUM_PORTS-1:0][8:0]   cfg_np_limit,
  output caps_config_t                cfg_caps,
  output logic [NUM_PORTS-1:0]        force_retrain,
  output logic                        clear_counters,

  input  logic [NUM_LINKS-1:0]        link_up,
  input  logic [NUM_LINKS-1:0]        rx_trained,
  input  logic [NUM_PORTS-1:0]        sweep_active,
  input  logic [NUM_PORTS-1:0][8:0]   tags_in_use,
  input  logic [NUM_PORTS-1:0][8:0]   tags_quarantined,
  input  logic [NUM_PORTS-1:0][8:0]   tag_high_water,
  input  logic [11:0][15:0]           train_result,
  input  logic [CAP_SLOTS-1:0][7:0]   cap_count,
  input  logic [CAP_SLOTS-1:0]        hold_mask,

  input  logic [NUM_LINKS-1:0][7:0][31:0] link_counters,
  input  logic [NUM_LINKS-1:0]        link_down_event,
  input  logic [NUM_LINKS-1:0][2:0]   link_down_reason,
  input  logic                        ev_malformed,
  input  logic                        ev_ur,
  input  logic [NUM_PORTS-1:0]        ev_ca,
  input  logic [NUM_PORTS-1:0][31:0]  bytecount_errors,
  input  logic [NUM_PORTS-1:0]        ev_posted_dropped,
  input  logic                        ev_unclaimed,
  input  logic                        ev_cap_held,
  input  logic [NUM_PORTS-1:0]        req_latency_valid,
  input  logic [NUM_PORTS-1:0][5:0]   req_latency_bin,
  input  logic [NUM_PORTS-1:0]        cpl_latency_valid,
  input  logic [NUM_PORTS-1:0][5:0]   cpl_latency_bin,

  output logic                        counters_saturated
);

  // SPI
  logic        spi_req, spi_write, spi_rvalid;
  logic [12:2] spi_addr;
  logic [31:0] spi_wdata, spi_rdata;

  spi_slave u_spi (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .req      (spi_req),
    .write    (spi_write),
    .addr     (spi_addr),
    .wdata    (spi_wdata),
    .rvalid   (spi_rvalid),
    .rdata    (spi_rdata)
  );

  // Handshake signals, named by their source domain
  logic        core_ib_req, core_ib_write, core_pub_ack, core_fetch_ack, core_shadow_valid;
  logic [12:2] core_ib_addr;
  logic [31:0] core_ib_wdata, core_fetch_data;
  logic        reg_ib_ack, reg_pub_req, reg_fetch_req;
  logic [31:0] reg_ib_rdata;
  logic [12:2] reg_fetch_addr;
  logic        reg_clear, core_clear_pulse, core_clear;
  logic [NUM_PORTS-1:0] reg_retrain, core_retrain_pulse;

  logic [63:13]               reg_pub_bar0_base;
  logic [15:0]                reg_pub_bridge_id;
  logic [NUM_PORTS-1:0]       reg_pub_port_enable;
  logic [NUM_PORTS-1:0][63:2] reg_pub_port_base, reg_pub_port_limit;
  logic [NUM_PORTS-1:0][$clog2(NP_LIMIT_SUM_MAX + 1)-1:0] reg_pub_np_limit;
  logic                       reg_pub_covers;
  caps_config_t               reg_pub_caps;

  // Synchronized copies, named by their destination domain
  logic reg_ib_req_s, reg_pub_ack_s, reg_fetch_ack_s, reg_shadow_valid_s, reg_core_alive;
  logic core_ib_ack_s, core_pub_req_s, core_fetch_req_s, core_reg_alive;

  // Crossings into reg_clk
  sync_bit u_sync_ib_req       (.clk(reg_clk), .rst_n(reg_rst_n), .d(core_ib_req),       .q(reg_ib_req_s));
  sync_bit u_sync_pub_ack      (.clk(reg_clk), .rst_n(reg_rst_n), .d(core_pub_ack),      .q(reg_pub_ack_s));
  sync_bit u_sync_fetch_ack    (.clk(reg_clk), .rst_n(reg_rst_n), .d(core_fetch_ack),    .q(reg_fetch_ack_s));
  sync_bit u_sync_shadow_valid (.clk(reg_clk), .rst_n(reg_rst_n), .d(core_shadow_valid), .q(reg_shadow_valid_s));
  sync_bit u_sync_core_alive   (.clk(reg_clk), .rst_n(reg_rst_n), .d(core_rst_n),        .q(reg_core_alive));

  // Crossings into core_clk, where three stages give each qualified bus two core periods
  sync_bit #(.STAGES(3)) u_sync_ib_ack    (.clk(core_clk), .rst_n(core_rst_n), .d(reg_ib_ack),    .q(core_ib_ack_s));
  sync_bit #(.STAGES(3)) u_sync_pub_req   (.clk(core_clk), .rst_n(core_rst_n), .d(reg_pub_req),   .q(core_pub_req_s));
  sync_bit #(.STAGES(3)) u_sync_fetch_req (.clk(core_clk), .rst_n(core_rst_n), .d(reg_fetch_req), .q(core_fetch_req_s));
  sync_bit u_sync_reg_alive (.clk(core_clk), .rst_n(core_rst_n), .d(reg_rst_n), .q(core_reg_alive));

  pulse_sync u_sync_clear (
    .src_clk   (reg_clk),
    .src_rst_n (reg_rst_n),
    .src_pulse (reg_clear),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (core_clear_pulse)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_retrain
    pulse_sync u_sync_retrain (
      .src_clk   (reg_clk),
      .src_rst_n (reg_rst_n),
      .src_pulse (reg_retrain[p]),
      .dst_clk   (core_clk),
      .dst_rst_n (core_rst_n),
      .dst_pulse (core_retrain_pulse[p])
    );
  end

  // The pulses leave for the links and ports from registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_clear    <= 1'b0;
      force_retrain <= '0;
    end else begin
      core_clear    <= core_clear_pulse;
      force_retrain <= core_retrain_pulse;
    end
  end

  // Register bank in reg_clk
  reg_bank u_bank (
    .clk             (reg_clk),
    .rst_n           (reg_rst_n),
    .spi_req         (spi_req),
    .spi_write       (spi_write),
    .spi_addr        (spi_addr),
    .spi_wdata       (spi_wdata),
    .spi_rvalid      (spi_rvalid),
    .spi_rdata       (spi_rdata),
    .ib_req          (reg_ib_req_s),
    .ib_write        (core_ib_write),
    .ib_addr         (core_ib_addr),
    .ib_wdata        (core_ib_wdata),
    .ib_ack          (reg_ib_ack),
    .ib_rdata        (reg_ib_rdata),
    .core_alive      (reg_core_alive),
    .pub_req         (reg_pub_req),
    .pub_ack         (reg_pub_ack_s),
    .shadow_valid    (reg_shadow_valid_s),
    .pub_bar0_base   (reg_pub_bar0_base),
    .pub_bridge_id   (reg_pub_bridge_id),
    .pub_port_enable (reg_pub_port_enable),
    .pub_port_base   (reg_pub_port_base),
    .pub_port_limit  (reg_pub_port_limit),
    .pub_np_limit    (reg_pub_np_limit),
    .pub_caps        (reg_pub_caps),
    .pub_covers      (reg_pub_covers),
    .fetch_req       (reg_fetch_req),
    .fetch_addr      (reg_fetch_addr),
    .fetch_ack       (reg_fetch_ack_s),
    .fetch_data      (core_fetch_data),
    .clear_counters  (reg_clear),
    .force_retrain   (reg_retrain)
  );

  // Core side
  reg_core #(.STAMP_W(STAMP_W)) u_core (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .now                (now),
    .bar0_req           (bar0_req),
    .bar0_write         (bar0_write),
    .bar0_addr          (bar0_addr),
    .bar0_wdata         (bar0_wdata),
    .bar0_done          (bar0_done),
    .bar0_rdata         (bar0_rdata),
    .reg_alive          (core_reg_alive),
    .ib_req             (core_ib_req),
    .ib_write           (core_ib_write),
    .ib_addr            (core_ib_addr),
    .ib_wdata           (core_ib_wdata),
    .ib_ack             (core_ib_ack_s),
    .ib_rdata           (reg_ib_rdata),
    .pub_req            (core_pub_req_s),
    .pub_bar0_base      (reg_pub_bar0_base),
    .pub_bridge_id      (reg_pub_bridge_id),
    .pub_port_enable    (reg_pub_port_enable),
    .pub_port_base      (reg_pub_port_base),
    .pub_port_limit     (reg_pub_port_limit),
    .pub_np_limit       (reg_pub_np_limit),
    .pub_caps           (reg_pub_caps),
    .pub_covers         (reg_pub_covers),
    .pub_ack            (core_pub_ack),
    .shadow_valid       (core_shadow_valid),
    .cfg_bar0_base      (cfg_bar0_base),
    .cfg_bridge_id      (cfg_bridge_id),
    .cfg_port_enable    (cfg_port_enable),
    .cfg_port_base      (cfg_port_base),
    .cfg_port_limit     (cfg_port_limit),
    .cfg_np_limit       (cfg_np_limit),
    .cfg_caps           (cfg_caps),
    .fetch_req          (core_fetch_req_s),
    .fetch_addr         (reg_fetch_addr),
    .fetch_ack          (core_fetch_ack),
    .fetch_data         (core_fetch_data),
    .clear_counters     (core_clear),
    .link_up            (link_up),
    .rx_trained         (rx_trained),
    .sweep_active       (sweep_active),
    .tags_in_use        (tags_in_use),
    .tags_quarantined   (tags_quarantined),
    .tag_high_water     (tag_high_water),
    .train_result       (train_result),
    .cap_count          (cap_count),
    .hold_mask          (hold_mask),
    .link_counters      (link_counters),
    .link_down_event    (link_down_event),
    .link_down_reason   (link_down_reason),
    .ev_malformed       (ev_malformed),
    .ev_ur              (ev_ur),
    .ev_ca              (ev_ca),
    .bytecount_errors   (bytecount_errors),
    .ev_posted_dropped  (ev_posted_dropped),
    .ev_unclaimed       (ev_unclaimed),
    .ev_cap_held        (ev_cap_held),
    .req_latency_valid  (req_latency_valid),
    .req_latency_bin    (req_latency_bin),
    .cpl_latency_valid  (cpl_latency_valid),
    .cpl_latency_bin    (cpl_latency_bin),
    .counters_saturated (counters_saturated)
  );

  assign cfg_valid      = core_shadow_valid;
  assign clear_counters = core_clear;

endmodule
