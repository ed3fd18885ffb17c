// Register bank in reg_clk
//
// Holds the read-write registers of the BAR0 window for the SPI port and the
// in-band path from core_clk, and fetches the read-only ones from core_clk by
// a four-phase handshake. Writes are applied one per cycle, and when both
// sources write in one cycle the in-band write goes first, so the SPI value
// remains. Every configuration change is published to the core_clk shadow by
// a second handshake, and an in-band write is acknowledged once the shadow
// holds it. A publication that starts after an in-band write was applied is
// marked as covering it, which lets the core side tell it from older ones.
module reg_bank
  import bridge_pkg::*;
#(
  parameter int LIMIT_W = $clog2(NP_LIMIT_SUM_MAX + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // SPI
  input  logic                       spi_req,
  input  logic                       spi_write,
  input  logic [12:2]                spi_addr,
  input  logic [31:0]                spi_wdata,
  output logic                       spi_rvalid,
  output logic [31:0]                spi_rdata,

  // In-band request, level synchronized, fields stable while it is high
  input  logic                       ib_req,
  input  logic                       ib_write,
  input  logic [12:2]                ib_addr,
  input  logic [31:0]                ib_wdata,
  output logic                       ib_ack,
  output logic [31:0]                ib_rdata,

  // Shadow publication
  input  logic                       core_alive,
  output logic                       pub_req,
  input  logic                       pub_ack,
  input  logic                       shadow_valid,
  output logic [63:13]               pub_bar0_base,
  output logic [15:0]                pub_bridge_id,
  output logic [NUM_PORTS-1:0]       pub_port_enable,
  output logic [NUM_PORTS-1:0][63:2] pub_port_base,
  output logic [NUM_PORTS-1:0][63:2] pub_port_limit,
  output logic [NUM_PORTS-1:0][LIMIT_W-1:0] pub_np_limit,
  output caps_config_t               pub_caps,
  output logic                       pub_covers,

  // Read-only registers in core_clk
  output logic                       fetch_req,
  output logic [12:2]                fetch_addr,
  input  logic                       fetch_ack,
  input  logic [31:0]                fetch_data,

  output logic                       clear_counters,
  output logic [NUM_PORTS-1:0]       force_retrain
);

  localparam logic [31:0]  ID_VALUE      = 32'h534C_5450;
  localparam logic [31:0]  VERSION_VALUE = 32'h0001_0001;
  localparam logic [63:0]  BAR0_RESET    = 64'h0000_0000_FEB0_0000;
  localparam logic [15:0]  ID_RESET      = 16'h0100;
  localparam logic [LIMIT_W-1:0] LIMIT_RESET = LIMIT_W'(NP_LIMIT_DEFAULT);
  localparam logic [LIMIT_W+1:0] LIMIT_SUM   = (LIMIT_W+2)'(NP_LIMIT_SUM_MAX);

  // Registers
  logic [NUM_PORTS-1:0]       port_enable;
  logic [63:13]               bar0_base;
  logic [15:0]                bridge_id;
  logic [NUM_PORTS-1:0][63:2] port_base, port_limit;
  logic [NUM_PORTS-1:0][LIMIT_W-1:0] np_limit;
  caps_config_t               caps;

  // Requester table at 0x0500 + 8e, UNLISTED_CAP at 0x0540 and HOLD_CONTROL at 0x054C
  logic       write_entry;
  logic [3:0] write_slot;

  function automatic logic [32:0] local_read(input logic [12:2] a,
                                             input logic [NUM_PORTS-1:0] enable,
                                             input logic [63:13] bar0,
                                             input logic [15:0] id,
                                             input logic [NUM_PORTS-1:0][63:2] base,
                                             input logic [NUM_PORTS-1:0][63:2] limit,
                                             input logic [NUM_PORTS-1:0][LIMIT_W-1:0] np,
                                             input caps_config_t c);
    logic [32:0] r;
    r = {1'b1, 32'd0};
    case (a)
      11'h150: r[31:0] = {1'b0, c.cap_on[CAP_ENTRIES], 6'd0, c.cap[CAP_ENTRIES], 16'd0};
      11'h153: r[31:0] = {31'd0, c.hold_enable};
      11'h000: r[31:0] = ID_VALUE;
      11'h001: r[31:0] = VERSION_VALUE;
      11'h002: r[31:0] = {29'd0, enable};
      11'h004: r[31:0] = {bar0[31:13], 13'd0};
      11'h005: r[31:0] = bar0[63:32];
      11'h006: r[31:0] = {16'd0, id};
      default: begin
        r[32] = 1'b0;
        if (a[12:6] == 7'h14 && !a[2])
          r = {1'b1, c.valid[a[5:3]], c.cap_on[{1'b0, a[5:3]}], 6'd0, c.cap[{1'b0, a[5:3]}], c.id[a[5:3]]};
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (a[12:5] == 8'(2 + p)) begin
            case (a[4:2])
              3'd0: r = {1'b1, base[p][31:2], 2'b00};
              3'd1: r = {1'b1, base[p][63:32]};
              3'd2: r = {1'b1, limit[p][31:2], 2'b00};
              3'd3: r = {1'b1, limit[p][63:32]};
              3'd4: r = {1'b1, (32-LIMIT_W)'(0), np[p]};
              default: ;
            endcase
          end
        end
      end
    endcase
    return r;
  endfunction

  // Write port, where the in-band write wins a tie and the SPI write waits one cycle
  typedef enum logic [2:0] {IB_IDLE, IB_WRITE, IB_PUBLISH, IB_READ, IB_FETCH, IB_ACK} ib_state_t;
  ib_state_t   ib_state;

  logic        spi_pending;
  logic [12:2] spi_pending_addr;
  logic [31:0] spi_pending_data;
  logic        ib_apply, spi_apply, write_en, dirty;
  logic [12:2] write_addr;
  logic [31:0] write_data;

  assign ib_apply   = ib_state == IB_WRITE && !spi_pending;
  assign spi_apply  = !ib_apply && (spi_pending || (spi_req && spi_write));
  assign write_en   = ib_apply || spi_apply;
  assign write_addr = ib_apply ? ib_addr : spi_pending ? spi_pending_addr : spi_addr;
  assign write_data = ib_apply ? ib_wdata : spi_pending ? spi_pending_data : spi_wdata;
  assign write_entry = write_addr[12:6] == 7'h14 && !write_addr[2];
  assign write_slot  = {1'b0, write_addr[5:3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_pending      <= 1'b0;
      spi_pending_addr <= '0;
      spi_pending_data <= '0;
    end else if (spi_req && spi_write && ib_apply) begin
      spi_pending      <= 1'b1;
      spi_pending_addr <= spi_addr;
      spi_pending_data <= spi_wdata;
    end else if (spi_apply) begin
      spi_pending <= 1'b0;
    end
  end

  // Limit clamp keeping the sum of the three limits within the specification's maximum
  logic [LIMIT_W+1:0] others, room;
  logic [LIMIT_W-1:0] clamped;

  always_comb begin
    others = '0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (write_addr[12:5] != 8'(2 + p)) others = others + {2'b00, np_limit[p]};
    room    = LIMIT_SUM - others;
    clamped = {2'b00, write_data[LIMIT_W-1:0]} > room ? room[LIMIT_W-1:0] : write_data[LIMIT_W-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable    <= '1;
      bar0_base      <= BAR0_RESET[63:13];
      bridge_id      <= ID_RESET;
      port_base      <= '1;
      port_limit     <= '0;
      np_limit       <= {NUM_PORTS{LIMIT_RESET}};
      caps           <= '0;
      clear_counters <= 1'b0;
      force_retrain  <= '0;
    end else begin
      clear_counters <= 1'b0;
      force_retrain  <= '0;
      if (write_en) begin
        case (write_addr)
          11'h002: begin
            port_enable    <= write_data[NUM_PORTS-1:0];
            clear_counters <= write_data[8];
            force_retrain  <= write_data[12 +: NUM_PORTS];
          end
          11'h004: bar0_base[31:13] <= write_data[31:13];
          11'h005: bar0_base[63:32] <= write_data;
          11'h006: bridge_id        <= write_data[15:0];
          11'h150: begin
            caps.cap[CAP_ENTRIES]    <= write_data[23:16];
            caps.cap_on[CAP_ENTRIES] <= write_data[30];
          end
          11'h153: caps.hold_enable <= write_data[0];
          default: begin
            if (write_entry) begin
              caps.id[write_addr[5:3]]    <= write_data[15:0];
              caps.cap[write_slot]        <= write_data[23:16];
              caps.cap_on[write_slot]     <= write_data[30];
              caps.valid[write_addr[5:3]] <= write_data[31];
            end
            for (int p = 0; p < NUM_PORTS; p++) begin
              if (write_addr[12:5] == 8'(2 + p)) begin
                case (write_addr[4:2])
                  3'd0: port_base[p][31:2]   <= write_data[31:2];
                  3'd1: port_base[p][63:32]  <= write_data;
                  3'd2: port_limit[p][31:2]  <= write_data[31:2];
                  3'd3: port_limit[p][63:32] <= write_data;
                  3'd4: np_limit[p]          <= clamped;
                  default: ;
                endcase
              end
            end
          end
        endcase
      end
    end
  end

  // A write that can change the shadow
  logic config_write;

  assign config_write = write_en && (write_addr == 11'h002 || write_addr == 11'h004 ||
                                     write_addr == 11'h005 || write_addr == 11'h006 ||
                                     (write_addr[12:5] >= 8'd2 && write_addr[12:5] < 8'(2 + NUM_PORTS) &&
                                      write_addr[4:2] <= 3'd4) ||
                                     write_entry || write_addr == 11'h150 || write_addr == 11'h153);

  // Publication
  typedef enum logic [1:0] {PUB_IDLE, PUB_HIGH, PUB_LOW} pub_state_t;
  pub_state_t pub_state;

  logic pub_start;

  assign pub_start = pub_state == PUB_IDLE && (dirty || !shadow_valid) && core_alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pub_state <= PUB_IDLE;
      pub_req   <= 1'b0;
      dirty     <= 1'b1;
    end else begin
      case (pub_state)
        PUB_IDLE: if (pub_start) begin
          pub_state <= PUB_HIGH;
          pub_req   <= 1'b1;
        end
        PUB_HIGH: if (pub_ack) begin
          pub_state <= PUB_LOW;
          pub_req   <= 1'b0;
        end
        PUB_LOW: if (!pub_ack) pub_state <= PUB_IDLE;
        default: pub_state <= PUB_IDLE;
      endcase

      if (config_write)   dirty <= 1'b1;
      else if (pub_start) dirty <= 1'b0;
    end
  end

  // The buses to core_clk have no reset, so a reset here never changes one
  // that core_clk may be taking. Each changes only while its request or
  // acknowledge is low.
  always_ff @(posedge clk) begin
    if (pub_start) begin
      pub_bar0_base   <= bar0_base;
      pub_bridge_id   <= bridge_id;
      pub_port_enable <= port_enable;
      pub_port_base   <= port_base;
      pub_port_limit  <= port_limit;
      pub_np_limit    <= np_limit;
      pub_caps        <= caps;
      pub_covers      <= ib_state == IB_PUBLISH;
    end
  end

  // The in-band write is in the shadow once a publication started after it is acknowledged
  logic started_after, covered;

  assign covered = started_after && pub_state == PUB_HIGH && pub_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                   started_after <= 1'b0;
    else if (ib_state != IB_PUBLISH)              started_after <= 1'b0;
    else if (pub_start)                           started_after <= 1'b1;
  end

  // Reads, SPI first, with the registers of core_clk fetched by handshake
  typedef enum logic [1:0] {F_IDLE, F_HIGH, F_LOW} fetch_state_t;
  fetch_state_t fetch_state;

  logic        spi_read_pending, spi_read_remote, fetch_for_spi;
  logic [12:2] spi_read_addr, read_addr;
  logic [32:0] read_local;
  logic        fetch_done, fetch_start;
  logic [31:0] fetch_value;

  // One local read port, the SPI read taking it first
  assign read_addr  = spi_read_pending ? spi_read_addr : ib_addr;
  assign read_local = local_read(read_addr, port_enable, bar0_base, bridge_id,
                                 port_base, port_limit, np_limit, caps);

  assign spi_read_remote = spi_read_pending && !read_local[32];
  assign fetch_start     = fetch_state == F_IDLE &&
                           (spi_read_remote || (ib_state == IB_FETCH && !spi_read_pending));

  // A level from core_clk counts once two successive samples show it. The
  // core reset can cut a request or acknowledge to a pulse in the cycle its
  // bus is loaded, and such a pulse is never seen twice.
  logic ib_req_seen, fetch_ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_req_seen    <= 1'b0;
      fetch_ack_seen <= 1'b0;
    end else begin
      ib_req_seen    <= ib_req;
      fetch_ack_seen <= fetch_ack;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state   <= F_IDLE;
      fetch_req     <= 1'b0;
      fetch_for_spi <= 1'b0;
      fetch_done    <= 1'b0;
      fetch_value   <= '0;
    end else begin
      fetch_done <= 1'b0;
      case (fetch_state)
        F_IDLE: begin
          if (fetch_start) begin
            fetch_for_spi <= spi_read_remote;
            if (core_alive) begin
              fetch_state <= F_HIGH;
              fetch_req   <= 1'b1;
            end else begin
              fetch_done  <= 1'b1;
              fetch_value <= '0;
            end
          end
        end
        F_HIGH: if ((fetch_ack && fetch_ack_seen) || !core_alive) begin
          fetch_state <= F_LOW;
          fetch_req   <= 1'b0;
          fetch_done  <= 1'b1;
          fetch_value <= core_alive ? fetch_data : 32'd0;
        end
        F_LOW: if (!fetch_ack) fetch_state <= F_IDLE;
        default: fetch_state <= F_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) fetch_addr <= spi_read_remote ? spi_read_addr : ib_addr;
  end

  // SPI reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_read_pending <= 1'b0;
      spi_read_addr    <= '0;
      spi_rvalid       <= 1'b0;
      spi_rdata        <= '0;
    end else begin
      spi_rvalid <= 1'b0;
      if (spi_req && !spi_write) begin
        spi_read_pending <= 1'b1;
        spi_read_addr    <= spi_addr;
      end else if (spi_read_pending && read_local[32]) begin
        spi_read_pending <= 1'b0;
        spi_rvalid       <= 1'b1;
        spi_rdata        <= read_local[31:0];
      end else if (fetch_done && fetch_for_spi) begin
        spi_read_pending <= 1'b0;
        spi_rvalid       <= 1'b1;
        spi_rdata        <= fetch_value;
      end
    end
  end

  // In-band requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_state <= IB_IDLE;
      ib_ack   <= 1'b0;
    end else begin
      case (ib_state)
        IB_IDLE: if (ib_req && ib_req_seen) ib_state <= ib_write ? IB_WRITE : IB_READ;
        IB_WRITE: if (ib_apply) ib_state <= IB_PUBLISH;
        IB_PUBLISH: if (covered || (!dirty && pub_state == PUB_IDLE && shadow_valid)) begin
          ib_state <= IB_ACK;
          ib_ack   <= 1'b1;
        end
        IB_READ: if (!spi_read_pending) begin
          if (read_local[32]) begin
            ib_state <= IB_ACK;
            ib_ack   <= 1'b1;
          end else begin
            ib_state <= IB_FETCH;
          end
        end
        IB_FETCH: if (fetch_done && !fetch_for_spi) begin
          ib_state <= IB_ACK;
          ib_ack   <= 1'b1;
        end
        IB_ACK: if (!ib_req) begin
          ib_state <= IB_IDLE;
          ib_ack   <= 1'b0;
        end
        default: ib_state <= IB_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ib_state == IB_READ && !spi_read_pending && read_local[32])
      ib_rdata <= read_local[31:0];
    else if (ib_state == IB_FETCH && fetch_done && !fetch_for_spi)
      ib_rdata <= fetch_value;
  end

`ifndef SYNTHESIS
  // Buses from core_clk hold while they may be taken here, across a core reset too
  logic ib_busy;

  assign ib_busy = ib_state == IB_WRITE || ib_state == IB_READ || ib_state == IB_FETCH;

  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(ib_req || ib_busy) && (ib_req || ib_busy) |-> $stable({ib_write, ib_addr, ib_wdata}))
    else $error("reg_bank: in-band bus changed while its request was pending");
  assert property (@(posedge clk) disable iff (!rst_n) $past(fetch_ack) && fetch_ack |-> $stable(fetch_data))
    else $error("reg_bank: fetch_data changed while fetch_ack was high");
`endif

endmodule
