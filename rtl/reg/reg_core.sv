// Core-clock side of the register file
//
// Carries in-band register accesses from decode to reg_clk and back, keeps the
// core_clk shadow of the configuration registers, and answers fetches of the
// read-only registers that live in this domain, such as counters, histograms,
// status and training results. Every transfer to or from reg_clk is a
// four-phase handshake whose bus is held stable while its request is high, so
// only the request and acknowledge bits pass through synchronizers.
//
// An in-band write arrives once its frame has committed. It is taken into a
// queue and applied to the shadow at once, and the queue then carries it to reg_clk.
// While a configuration write waits in the queue or crosses, publications
// from reg_clk are acknowledged but not taken, since they may predate it. The
// one that covers the last such write brings every SPI change made meanwhile.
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
  input  caps_config_t                      pub_caps,
  input  logic                              pub_covers,
  output logic                              pub_ack,
  output logic                              shadow_valid,
  output logic [63:13]                      cfg_bar0_base,
  output logic [15:0]                       cfg_bridge_id,
  output logic [NUM_PORTS-1:0]              cfg_port_enable,
  output logic [NUM_PORTS-1:0][63:2]        cfg_port_base,
  output logic [NUM_PORTS-1:0][63:2]        cfg_port_limit,
  output logic [NUM_PORTS-1:0][8:0]         cfg_np_limit,
  output caps_config_t                      cfg_caps,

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
  input  logic [CAP_SLOTS-1:0][7:0]         cap_count,
  input  logic [CAP_SLOTS-1:0]              hold_mask,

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
  input  logic                              ev_cap_held,
  input  logic [NUM_PORTS-1:0]              req_latency_valid,
  input  logic [NUM_PORTS-1:0][5:0]         req_latency_bin,
  input  logic [NUM_PORTS-1:0]              cpl_latency_valid,
  input  logic [NUM_PORTS-1:0][5:0]         cpl_latency_bin,

  output logic                              counters_saturated
);

  localparam logic [63:0] BAR0_RESET  = 64'h0000_0000_FEB0_0000;
  localparam logic [63:0] ERROR_MASK  = 64'h0000_0FDF_FCFC_FCFC;

  // Time base for latency stamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) now <= '0;
    else        now <= now + 1'b1;
  end

  // Configuration registers that the shadow holds: the routing windows that decode's
  // working copy holds too, the non-posted limits and the requester table
  typedef struct packed {
    window_config_t                    win;
    logic [NUM_PORTS-1:0][LIMIT_W-1:0] np_limit;
    caps_config_t                      caps;
  } config_t;

  // A table write is counted with the others but reaches the shadow only by publication
  function automatic logic is_config(input logic [12:2] a);
    return a == 11'h002 || a == 11'h004 || a == 11'h005 || a == 11'h006 ||
           (a[12:5] >= 8'd2 && a[12:5] < 8'(2 + NUM_PORTS) && a[4:2] <= 3'd4) ||
           (a[12:6] == 7'h14 && !a[2]) || a == 11'h150 || a == 11'h153;
  endfunction

  // The write as the register bank applies it, limit clamp included. The windows are
  // applied as decode applies them to its working copy.
  function automatic config_t apply_write(input config_t c, input logic [12:2] a, input logic [31:0] d);
    logic [LIMIT_W+1:0] others, room;
    config_t r;
    r     = c;
    r.win = apply_window_write(c.win, a, d);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (a[12:5] == 8'(2 + p) && a[4:2] == 3'd4) begin
        others = '0;
        for (int q = 0; q < NUM_PORTS; q++)
          if (q != p) others = others + {2'b00, c.np_limit[q]};
        room = (LIMIT_W+2)'(NP_LIMIT_SUM_MAX) - others;
        r.np_limit[p] = {2'b00, d[LIMIT_W-1:0]} > room ? room[LIMIT_W-1:0] : d[LIMIT_W-1:0];
      end
    end
    return r;
  endfunction

  // Decode's request, registered on arrival and served once while it stays high. Whether
  // it writes configuration is decoded here too, to keep that decode off the path into the shadow.
  logic        request, request_write, request_config, served;
  logic [12:2] request_addr;
  logic [31:0] request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request        <= 1'b0;
      request_write  <= 1'b0;
      request_config <= 1'b0;
      request_addr   <= '0;
      request_data   <= '0;
    end else begin
      request        <= bar0_req;
      request_write  <= bar0_write;
      request_config <= is_config(bar0_addr);
      request_addr   <= bar0_addr;
      request_data   <= bar0_wdata;
    end
  end

  // In-band write queue
  localparam int WQ_DEPTH = 16;

  logic        write_take, queue_full, queue_valid, queue_pop, local_config;
  logic [43:0] queue_head;
  logic [4:0]  queued_config;
  logic        flight_config;

  assign write_take   = request && request_write && !served && reg_alive && !queue_full;
  assign local_config = write_take && request_config;

  lut_fifo #(.WIDTH(44), .DEPTH(WQ_DEPTH)) u_write_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .push       (write_take),
    .push_data  ({request_config, request_addr, request_data}),
    .pop        (queue_pop),
    .head       (queue_head),
    .head_valid (queue_valid),
    .full       (queue_full)
  );

  // In-band accesses, queued writes first and a read only behind all of them
  typedef enum logic [1:0] {IB_IDLE, IB_HIGH, IB_LOW} ib_state_t;
  ib_state_t ib_state;
  logic      read_take;

  assign queue_pop = ib_state == IB_IDLE && queue_valid && reg_alive && !ib_ack;
  assign read_take = ib_state == IB_IDLE && !queue_valid && request && !request_write && !served &&
                     reg_alive && !ib_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_state      <= IB_IDLE;
      ib_req        <= 1'b0;
      bar0_done     <= 1'b0;
      bar0_rdata    <= '0;
      flight_config <= 1'b0;
      queued_config <= '0;
      served        <= 1'b0;
    end else begin
      bar0_done <= write_take;
      if (write_take || read_take) served <= 1'b1;
      else if (!request)           served <= 1'b0;
      queued_config <= queued_config + {4'd0, local_config} - {4'd0, queue_pop && queue_head[43]};
      case (ib_state)
        IB_IDLE: begin
          if (queue_pop) begin
            ib_state      <= IB_HIGH;
            ib_req        <= 1'b1;
            flight_config <= queue_head[43];
          end else if (read_take) begin
            ib_state <= IB_HIGH;
            ib_req   <= 1'b1;
          end
        end
        IB_HIGH: if (ib_ack) begin
          ib_state      <= IB_LOW;
          ib_req        <= 1'b0;
          flight_config <= 1'b0;
          if (!ib_write) begin
            bar0_done  <= 1'b1;
            bar0_rdata <= ib_rdata;
          end
        end
        IB_LOW: if (!ib_ack) ib_state <= IB_IDLE;
        default: ib_state <= IB_IDLE;
      endcase
    end
  end

  // Bus of the in-band access. It has no reset, because reg_clk may still be
  // taking it when the core reset asserts, and a reset would reach its bits at
  // different times. It changes only while no request is out.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      ib_write <= 1'b1;
      ib_addr  <= queue_head[42:32];
      ib_wdata <= queue_head[31:0];
    end else if (read_take) begin
      ib_write <= 1'b0;
      ib_addr  <= request_addr;
    end
  end

  // Shadow. A publication is taken only when no configuration write is newer
  // than it, where one that covers the write in flight is older only than the
  // writes still queued.
  config_t shadow, published;
  logic    take_publication;

  always_comb begin
    published.win.bar0_base   = pub_bar0_base;
    published.win.bridge_id   = pub_bridge_id;
    published.win.port_enable = pub_port_enable;
    published.win.port_base   = pub_port_base;
    published.win.port_limit  = pub_port_limit;
    published.np_limit        = pub_np_limit;
    published.caps            = pub_caps;
  end

  assign take_publication = queued_config == 0 && !local_config && (pub_covers || !flight_config);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pub_ack      <= 1'b0;
      shadow_valid <= 1'b0;
      shadow       <= '{win:      '{bar0_base:   BAR0_RESET[63:13],
                                     bridge_id:   16'h0100,
                                     port_enable: '1,
                                     port_base:   '1,
                                     port_limit:  '0},
                        np_limit: {NUM_PORTS{LIMIT_W'(NP_LIMIT_DEFAULT)}},
                        caps:     '0};
    end else begin
      if (pub_req && !pub_ack) begin
        pub_ack      <= 1'b1;
        shadow_valid <= 1'b1;
        if (take_publication) shadow <= published;
      end else if (!pub_req && pub_ack) begin
        pub_ack <= 1'b0;
      end
      if (local_config) shadow <= apply_write(shadow, request_addr, request_data);
    end
  end

  assign cfg_bar0_base   = shadow.win.bar0_base;
  assign cfg_bridge_id   = shadow.win.bridge_id;
  assign cfg_port_enable = shadow.win.port_enable;
  assign cfg_port_base   = shadow.win.port_base;
  assign cfg_port_limit  = shadow.win.port_limit;
  assign cfg_caps        = shadow.caps;


`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) queued_config <= 5'(WQ_DEPTH))
    else $error("reg_core: more configuration writes counted than queued");
`endif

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
  logic        bank_saturated;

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
      events[37]     <= ev_cap_held;
      events[39:38]  <= '0;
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
    .saturated  (bank_saturated)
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
  logic [CAP_SLOTS-1:0][7:0]  cap_count_q;
  logic [CAP_SLOTS-1:0]       hold_mask_q;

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
      cap_count_q        <= '0;
      hold_mask_q        <= '0;
    end else begin
      link_up_q          <= link_up;
      rx_trained_q       <= rx_trained;
      sweep_active_q     <= sweep_active;
      tags_in_use_q      <= tags_in_use;
      tags_quarantined_q <= tags_quarantined;
      tag_high_water_q   <= tag_high_water;
      train_result_q     <= train_result;
      bytecount_errors_q <= bytecount_errors;
      cap_count_q        <= cap_count;
      hold_mask_q        <= hold_mask;
    end
  end

  // Tag cap. Each port is given the smaller of its limit and what the other two
  // ports leave of TAG_CAP, so it takes a tag only while the three hold fewer.
  // The other ports' counts arrive five cycles late. The sweep bound allows for
  // that, because a request handed to a tracker in those cycles cannot yet have
  // been replaced by a new one from the host.
  localparam int TAG_CAP = 128;

  logic [NUM_PORTS-1:0][9:0]         others_in_use;
  logic [NUM_PORTS-1:0][LIMIT_W-1:0] tag_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      others_in_use <= '0;
      tag_room      <= '0;
      cfg_np_limit  <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        others_in_use[p] <= 10'(tags_in_use_q[(p + 1) % NUM_PORTS]) + 10'(tags_in_use_q[(p + 2) % NUM_PORTS]);
        tag_room[p]      <= (others_in_use[p] >= 10'(TAG_CAP)) ? '0 : LIMIT_W'(10'(TAG_CAP) - others_in_use[p]);
        cfg_np_limit[p]  <= 9'((shadow.np_limit[p] < tag_room[p]) ? shadow.np_limit[p] : tag_room[p]);
      end
    end
  end

  // The byte-count errors are counted in the ports, so their saturation is added here
  logic bytecount_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytecount_full     <= 1'b0;
      counters_saturated <= 1'b0;
    end else begin
      bytecount_full <= 1'b0;
      for (int p = 0; p < NUM_PORTS; p++)
        if (bytecount_errors_q[p] == '1) bytecount_full <= 1'b1;
      counters_saturated <= bank_saturated || bytecount_full;
    end
  end

  // Fetch decode
  logic        is_link_block, is_error_block, is_train_block, is_hist;
  logic        is_counter, is_cap_held;
  logic [1:0]  hist_port;
  logic [31:0] status_value;

  assign is_link_block  = fetch_addr[12:8] == 5'h01;
  assign is_error_block = fetch_addr[12:8] == 5'h03;
  assign is_train_block = fetch_addr[12:8] == 5'h02;
  assign is_hist        = fetch_addr[12] && fetch_addr[11:9] < 3'(NUM_PORTS);
  assign hist_port      = fetch_addr[10:9];
  assign is_cap_held    = fetch_addr == 11'h152;
  assign is_counter     = (is_link_block && fetch_addr[5:2] < 4'd8) ||
                          (is_error_block && fetch_addr[7:2] < 6'd12 &&
                           !(fetch_addr[7:2] >= 6'd5 && fetch_addr[7:2] < 6'd8)) || is_cap_held;

  // CAP_HELD is word 37 of the counter RAM, a word that the error block leaves free
  assign counter_index  = is_link_block ? {1'b0, fetch_addr[7:6], fetch_addr[4:2]}
                        : is_cap_held   ? 6'd37 : 6'd32 + fetch_addr[7:2];

  always_comb begin
    status_value = '0;
    if (fetch_addr == 11'h003)
      status_value = {19'd0, histogram_lost, 1'b0, sweep_active_q, rx_trained_q, link_up_q};
    if (is_link_block && fetch_addr[5:2] == 4'd8)
      status_value = {29'd0, down_reason[fetch_addr[7:6]]};
    if (is_train_block && fetch_addr[7:2] < 6'd12)
      status_value = {16'd0, train_result_q[fetch_addr[5:2]]};
    if (fetch_addr[12:6] == 7'h14 && fetch_addr[2])
      status_value = {24'd0, cap_count_q[fetch_addr[5:3]]};
    if (fetch_addr == 11'h151)
      status_value = {24'd0, cap_count_q[CAP_ENTRIES]};
    if (fetch_addr == 11'h154)
      status_value = {23'd0, hold_mask_q};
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
    end else begin
      case (fetch_state)
        F_IDLE: if (fetch_req && !fetch_ack) begin
          if (is_counter)   fetch_state <= F_COUNTER;
          else if (is_hist) fetch_state <= F_HIST;
          else begin
            fetch_state <= F_HOLD;
            fetch_ack   <= 1'b1;
          end
        end
        F_COUNTER: if (counter_read_valid) begin
          fetch_state <= F_HOLD;
          fetch_ack   <= 1'b1;
        end
        F_HIST: if (|hist_read_valid) begin
          fetch_state <= F_HOLD;
          fetch_ack   <= 1'b1;
        end
        F_HOLD: if (!fetch_req) begin
          fetch_state <= F_IDLE;
          fetch_ack   <= 1'b0;
        end
        default: fetch_state <= F_IDLE;
      endcase
    end
  end

  // Fetch answer, kept out of the core reset like the in-band bus
  always_ff @(posedge clk) begin
    if (fetch_state == F_IDLE && fetch_req && !fetch_ack && !is_counter && !is_hist)
      fetch_data <= status_value;
    else if (fetch_state == F_COUNTER && counter_read_valid)
      fetch_data <= counter_data;
    else if (fetch_state == F_HIST && |hist_read_valid)
      fetch_data <= hist_data[hist_port];
  end

`ifndef SYNTHESIS
  // Buses from reg_clk hold while their request or acknowledge is seen here, across a reg_clk reset too
  assert property (@(posedge clk) disable iff (!rst_n) fetch_req |-> $stable(fetch_addr))
    else $error("reg_core: fetch_addr changed while fetch_req was high");
  assert property (@(posedge clk) disable iff (!rst_n) ib_ack |-> $stable(ib_rdata))
    else $error("reg_core: ib_rdata changed while ib_ack was high");
  assert property (@(posedge clk) disable iff (!rst_n) pub_req |-> $stable({published, pub_covers}))
    else $error("reg_core: publication changed while pub_req was high");
`endif

endmodule
