// Core-clock side of the register file
//
// Carries in-band register accesses from decode to reg_clk and back, keeps the
// core_clk shadow of the configuration registers, and answers fetches of the
// read-only registers that live in this domain, such as counters, histograms,
// status and training results. Every transfer to or from reg_clk is a
// four-phase handshake whose bus is held stable while its request is high, so
// only the request and acknowledge bits pass through synchronizers.
module reg_core
  import bridge_pkg::*;
#(
  parameter int STAMP_W = 16,
  parameter int LIMIT_W = $clog2(NP_LIMIT_SUM_MAX + 1)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  output logic [STAMP_W-1:0]                now,

  // Decode
  input  logic                              bar0_req,
  input  logic                              bar0_write,
  input  logic [12:2]                       bar0_addr,
  input  logic [31:0]                       bar0_wdata,
  output logic                              bar0_done,
  output logic [31:0]                       bar0_rdata,

  // In-band handshake to reg_clk
  input  logic                              reg_alive,
  output logic                              ib_req,
  output logic                              ib_write,
  output logic [12:2]                       ib_addr,
  output logic [31:0]                       ib_wdata,
  input  logic                              ib_ack,
  input  logic [31:0]                       ib_rdata,

  // Shadow
  input  logic                              pub_req,
  input  logic [63:13]                      pub_bar0_base,
  input  logic [15:0]                       pub_bridge_id,
  input  logic [NUM_PORTS-1:0]              pub_port_enable,
  input  logic [NUM_PORTS-1:0][63:2]        pub_port_base,
  input  logic [NUM_PORTS-1:0][63:2]        pub_port_limit,
  input  logic [NUM_PORTS-1:0][LIMIT_W-1:0] pub_np_limit,
  output logic                              pub_ack,
  output logic                              shadow_valid,
  output logic [63:13]                      cfg_bar0_base,
  output logic [15:0]                       cfg_bridge_id,
  output logic [NUM_PORTS-1:0]              cfg_port_enable,
  output logic [NUM_PORTS-1:0][63:2]        cfg_port_base,
  output logic [NUM_PORTS-1:0][63:2]        cfg_port_limit,
  output logic [NUM_PORTS-1:0][8:0]         cfg_np_limit,

  // Fetch handshake from reg_clk
  input  logic                              fetch_req,
  input  logic [12:2]                       fetch_addr,
  output logic                              fetch_ack,
  output logic [31:0]                       fetch_data,

  input  logic                              clear_counters,

  // Status
  input  logic [NUM_LINKS-1:0]              link_up,
  input  logic [NUM_LINKS-1:0]              rx_trained,
  input  logic [NUM_PORTS-1:0]              sweep_active,
  input  logic [NUM_PORTS-1:0][8:0]         tags_in_use,
  input  logic [NUM_PORTS-1:0][8:0]         tags_quarantined,
  input  logic [NUM_PORTS-1:0][8:0]         tag_high_water,
  input  logic [11:0][15:0]                 train_result,

  // Link counters, kept by the link layers: frames received, frames sent, CRC
  // errors, framing errors, NAKs sent, NAKs received, replays, link downs
  input  logic [NUM_LINKS-1:0][7:0][31:0]   link_counters,

  // Events
  input  logic [NUM_LINKS-1:0]              link_down_event,
  input  logic [NUM_LINKS-1:0][2:0]         link_down_reason,
  input  logic                              ev_malformed,
  input  logic                              ev_ur,
  input  logic [NUM_PORTS-1:0]              ev_ca,
  input  logic [NUM_PORTS-1:0][31:0]        bytecount_errors,
  input  logic [NUM_PORTS-1:0]              ev_posted_dropped,
  input  logic                              ev_unclaimed,
  input  logic [NUM_PORTS-1:0]              req_latency_valid,
  input  logic [NUM_PORTS-1:0][5:0]         req_latency_bin,
  input  logic [NUM_PORTS-1:0]              cpl_latency_valid,
  input  logic [NUM_PORTS-1:0][5:0]         cpl_latency_bin,

  output logic                              counters_saturated
);

  localparam logic [63:0] BAR0_RESET  = 64'h0000_0000_FEB0_0000;
  localparam logic [63:0] ERROR_MASK  = 64'h0000_0FFF_FCFC_FCFC;

  // Time base for latency stamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) now <= '0;
    else        now <= now + 1'b1;
  end

  // In-band accesses
  typedef enum logic [1:0] {IB_IDLE, IB_HIGH, IB_LOW} ib_state_t;
  ib_state_t ib_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_state   <= IB_IDLE;
      ib_req     <= 1'b0;
      ib_write   <= 1'b0;
      ib_addr    <= '0;
      ib_wdata   <= '0;
      bar0_done  <= 1'b0;
      bar0_rdata <= '0;
    end else begin
      bar0_done <= 1'b0;
      case (ib_state)
        IB_IDLE: if (bar0_req && !bar0_done && reg_alive && !ib_ack) begin
          ib_state <= IB_HIGH;
          ib_req   <= 1'b1;
          ib_write <= bar0_write;
          ib_addr  <= bar0_addr;
          ib_wdata <= bar0_wdata;
        end
        IB_HIGH: if (ib_ack) begin
          ib_state   <= IB_LOW;
          ib_req     <= 1'b0;
          bar0_done  <= 1'b1;
          bar0_rdata <= ib_rdata;
        end
        IB_LOW: if (!ib_ack) ib_state <= IB_IDLE;
        default: ib_state <= IB_IDLE;
      endcase
    end
  end

  // Shadow capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pub_ack         <= 1'b0;
      shadow_valid    <= 1'b0;
      cfg_bar0_base   <= BAR0_RESET[63:13];
      cfg_bridge_id   <= 16'h0100;
      cfg_port_enable <= '1;
      cfg_port_base   <= '0;
      cfg_port_limit  <= '0;
      cfg_np_limit    <= {NUM_PORTS{9'(NP_LIMIT_DEFAULT)}};
    end else if (pub_req && !pub_ack) begin
      pub_ack         <= 1'b1;
      shadow_valid    <= 1'b1;
      cfg_bar0_base   <= pub_bar0_base;
      cfg_bridge_id   <= pub_bridge_id;
      cfg_port_enable <= pub_port_enable;
      cfg_port_base   <= pub_port_base;
      cfg_port_limit  <= pub_port_limit;
      for (int p = 0; p < NUM_PORTS; p++) cfg_np_limit[p] <= 9'(pub_np_limit[p]);
    end else if (!pub_req && pub_ack) begin
      pub_ack <= 1'b0;
    end
  end

  // Counters in one RAM, apart from the byte-count errors that the completion
  // ports count. A link counter steps by at most one per cycle, so each change
  // of its lowest bit is one event, and the copy here equals it from every
  // reset or clear on. Multiplexing the link values instead would cost about a
  // thousand LUTs. Every event is registered once before it is counted.
  logic [NUM_LINKS-1:0][7:0] link_bit0, link_bit0_last;
  logic [43:0] events;
  logic        counter_read, counter_read_valid;
  logic [5:0]  counter_index;
  logic [31:0] counter_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_bit0      <= '0;
      link_bit0_last <= '0;
      events         <= '0;
    end else begin
      for (int i = 0; i < NUM_LINKS; i++)
        for (int k = 0; k < 8; k++) link_bit0[i][k] <= link_counters[i][k][0];
      link_bit0_last <= link_bit0;
      events[31:0]   <= link_bit0 ^ link_bit0_last;
      events[32]     <= ev_malformed;
      events[33]     <= ev_ur;
      events[36:34]  <= ev_ca;
      events[39:37]  <= '0;
      events[42:40]  <= ev_posted_dropped;
      events[43]     <= ev_unclaimed;
    end
  end

  counter_bank #(.COUNTERS(44), .ERROR_MASK(ERROR_MASK)) u_counters (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear_counters),
    .events     (events),
    .read_req   (counter_read),
    .read_index (counter_index),
    .read_valid (counter_read_valid),
    .read_data  (counter_data),
    .saturated  (counters_saturated)
  );

  // Last link-down reason per link
  logic [NUM_LINKS-1:0][2:0] down_reason;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) down_reason <= '0;
    else begin
      for (int i = 0; i < NUM_LINKS; i++)
        if (link_down_event[i]) down_reason[i] <= link_down_reason[i];
    end
  end

  // Histograms
  logic [NUM_PORTS-1:0]       hist_read, hist_read_valid, hist_lost;
  logic                       histogram_lost;
  logic [NUM_PORTS-1:0][31:0] hist_data;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_hist
    histogram_bank u_hist (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (clear_counters),
      .req_valid  (req_latency_valid[p]),
      .req_bin    (req_latency_bin[p]),
      .cpl_valid  (cpl_latency_valid[p]),
      .cpl_bin    (cpl_latency_bin[p]),
      .read_req   (hist_read[p]),
      .read_index (fetch_addr[8:2]),
      .read_valid (hist_read_valid[p]),
      .read_data  (hist_data[p]),
      .lost       (hist_lost[p])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)              histogram_lost <= 1'b0;
    else if (clear_counters) histogram_lost <= 1'b0;
    else if (|hist_lost)     histogram_lost <= 1'b1;
  end

  // Status inputs registered before the fetch multiplexer
  logic [NUM_LINKS-1:0]       link_up_q, rx_trained_q;
  logic [NUM_PORTS-1:0]       sweep_active_q;
  logic [NUM_PORTS-1:0][8:0]  tags_in_use_q, tags_quarantined_q, tag_high_water_q;
  logic [11:0][15:0]          train_result_q;
  logic [NUM_PORTS-1:0][31:0] bytecount_errors_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up_q          <= '0;
      rx_trained_q       <= '0;
      sweep_active_q     <= '0;
      tags_in_use_q      <= '0;
      tags_quarantined_q <= '0;
      tag_high_water_q   <= '0;
      train_result_q     <= '0;
      bytecount_errors_q <= '0;
    end else begin
      link_up_q          <= link_up;
      rx_trained_q       <= rx_trained;
      sweep_active_q     <= sweep_active;
      tags_in_use_q      <= tags_in_use;
      tags_quarantined_q <= tags_quarantined;
      tag_high_water_q   <= tag_high_water;
      train_result_q     <= train_result;
      bytecount_errors_q <= bytecount_errors;
    end
  end

  // Fetch decode
  logic        is_link_block, is_error_block, is_train_block, is_hist;
  logic        is_counter;
  logic [1:0]  hist_port;
  logic [31:0] status_value;

  assign is_link_block  = fetch_addr[12:8] == 5'h01;
  assign is_error_block = fetch_addr[12:8] == 5'h03;
  assign is_train_block = fetch_addr[12:8] == 5'h02;
  assign is_hist        = fetch_addr[12] && fetch_addr[11:9] < 3'(NUM_PORTS);
  assign hist_port      = fetch_addr[10:9];
  assign is_counter     = (is_link_block && fetch_addr[5:2] < 4'd8) ||
                          (is_error_block && fetch_addr[7:2] < 6'd12 &&
                           !(fetch_addr[7:2] >= 6'd5 && fetch_addr[7:2] < 6'd8));
  assign counter_index  = is_link_block ? {1'b0, fetch_addr[7:6], fetch_addr[4:2]}
                                        : 6'd32 + fetch_addr[7:2];

  always_comb begin
    status_value = '0;
    if (fetch_addr == 11'h003)
      status_value = {19'd0, histogram_lost, 1'b0, sweep_active_q, rx_trained_q, link_up_q};
    if (is_link_block && fetch_addr[5:2] == 4'd8)
      status_value = {29'd0, down_reason[fetch_addr[7:6]]};
    if (is_train_block && fetch_addr[7:2] < 6'd12)
      status_value = {16'd0, train_result_q[fetch_addr[5:2]]};
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (is_error_block && fetch_addr[7:2] == 6'(5 + p))
        status_value = bytecount_errors_q[p];
      if (fetch_addr[12:5] == 8'(2 + p) && fetch_addr[4:2] == 3'd5)
        status_value = {7'd0, tags_quarantined_q[p], 7'd0, tags_in_use_q[p]};
      if (fetch_addr[12:5] == 8'(2 + p) && fetch_addr[4:2] == 3'd6)
        status_value = {23'd0, tag_high_water_q[p]};
    end
  end

  // Fetch service
  typedef enum logic [1:0] {F_IDLE, F_COUNTER, F_HIST, F_HOLD} fetch_state_t;
  fetch_state_t fetch_state;

  always_comb begin
    counter_read = fetch_state == F_IDLE && fetch_req && !fetch_ack && is_counter;
    hist_read    = '0;
    for (int p = 0; p < NUM_PORTS; p++)
      hist_read[p] = fetch_state == F_IDLE && fetch_req && !fetch_ack && is_hist &&
                     hist_port == 2'(p);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= F_IDLE;
      fetch_ack   <= 1'b0;
      fetch_data  <= '0;
    end else begin
      case (fetch_state)
        F_IDLE: if (fetch_req && !fetch_ack) begin
          if (is_counter)   fetch_state <= F_COUNTER;
          else if (is_hist) fetch_state <= F_HIST;
          else begin
            fetch_state <= F_HOLD;
            fetch_ack   <= 1'b1;
            fetch_data  <= status_value;
          end
        end
        F_COUNTER: if (counter_read_valid) begin
          fetch_state <= F_HOLD;
          fetch_ack   <= 1'b1;
          fetch_data  <= counter_data;
        end
        F_HIST: if (|hist_read_valid) begin
          fetch_state <= F_HOLD;
          fetch_ack   <= 1'b1;
          fetch_data  <= hist_data[hist_port];
        end
        F_HOLD: if (!fetch_req) begin
          fetch_state <= F_IDLE;
          fetch_ack   <= 1'b0;
        end
        default: fetch_state <= F_IDLE;
      endcase
    end
  end

endmodule
