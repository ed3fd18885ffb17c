// Shared types and constants of the bridge
package bridge_pkg;

  // Clocks
  localparam int CORE_HZ        = 90_000_000;
  localparam int CYCLES_PER_US  = 90;

  // Links and ports
  localparam int NUM_PORTS      = 3;
  localparam int NUM_LINKS      = 4;          // link 0 upstream, link 1+p port p
  localparam int UP_LANES       = 6;
  localparam int DN_LANES       = 2;

  // Transaction limits
  localparam int MAX_PAYLOAD_BYTES = 256;
  localparam int MAX_READ_BYTES    = 512;
  localparam int RCB_BYTES         = 128;     // endpoint split boundary
  localparam int MERGE_BYTES       = 256;     // upstream completion boundary
  localparam int NUM_TAGS          = 256;
  localparam int NP_LIMIT_DEFAULT  = 44;
  localparam int NP_LIMIT_SUM_MAX  = 132;
  localparam int QUARANTINE_MAX    = 32;
  localparam int ROB_WORDS         = 6144;    // 8-byte words, 48 KB

  // Request types (Req Type field, descriptor bits [78:75])
  localparam logic [3:0] REQ_MRD  = 4'b0000;
  localparam logic [3:0] REQ_MWR  = 4'b0001;
  localparam logic [3:0] REQ_IORD = 4'b0010;
  localparam logic [3:0] REQ_IOWR = 4'b0011;

  // Completion status
  localparam logic [2:0] CPL_SC = 3'b000;
  localparam logic [2:0] CPL_UR = 3'b001;
  localparam logic [2:0] CPL_CA = 3'b100;

  // Link stream words
  localparam logic [31:0] WORD_IDLE    = 32'h0000_0000;
  localparam logic [31:0] WORD_RESYNC  = 32'hFFFF_FFFF;
  localparam logic [31:0] WORD_TS_SEEN = 32'hC5C5_C5C5;
  localparam logic [1:0]  HDR_TLP      = 2'b01;
  localparam logic [1:0]  HDR_CTRL     = 2'b10;
  localparam int RESYNC_SEND_WORDS     = 72;
  localparam int RESYNC_DETECT_WORDS   = 68;
  localparam int MAX_FRAME_WORDS       = 128;
  localparam int MAX_FRAME_TLPS        = 16;
  localparam int RETRY_FRAMES          = 64;

  // Training sequence
  localparam logic [7:0] TS_T0 = 8'hC5;
  localparam logic [7:0] TS_T1 = 8'h3A;
  localparam int TS_RX_OK   = 0;
  localparam int TS_FLUSH   = 1;
  localparam int TS_FLUSHED = 2;

  // Link timers in core cycles
  localparam int KEEPALIVE_CYCLES      = 1 * CYCLES_PER_US;
  localparam int CLOCK_STOP_CYCLES     = 1 * CYCLES_PER_US;
  localparam int LIVENESS_CYCLES       = 4 * CYCLES_PER_US;
  localparam int HUNT_DN_CYCLES        = 8 * CYCLES_PER_US;
  localparam int HUNT_UP_CYCLES        = 4 * CYCLES_PER_US;
  localparam int REPLAY_DN_CYCLES      = 5 * CYCLES_PER_US;
  localparam int REPLAY_UP_CYCLES      = 3 * CYCLES_PER_US;
  localparam int REPLAY_LIMIT          = 4;

  // Credits
  localparam int UP_RX_POSTED_SLOTS = 15;
  localparam int UP_RX_NP_SLOTS     = 7;
  localparam int DN_RX_POSTED_SLOTS = 8;
  localparam int DN_RX_NP_SLOTS     = 8;

  // TLP class on the transmit side
  localparam logic [1:0] CLASS_POSTED = 2'd0;
  localparam logic [1:0] CLASS_NP     = 2'd1;
  localparam logic [1:0] CLASS_CPL    = 2'd2;

  // Link-down reasons
  localparam logic [2:0] DOWN_NONE       = 3'd0;
  localparam logic [2:0] DOWN_CLOCK_STOP = 3'd1;
  localparam logic [2:0] DOWN_NO_LIFE    = 3'd2;
  localparam logic [2:0] DOWN_HUNT       = 3'd3;
  localparam logic [2:0] DOWN_REPLAYS    = 3'd4;
  localparam logic [2:0] DOWN_FAR_TRAIN  = 3'd5;
  localparam logic [2:0] DOWN_FORCED     = 3'd6;
  localparam logic [2:0] DOWN_TRAINING   = 3'd7;

  typedef struct packed {
    logic [63:0] data;
    logic        sop;
    logic        eop;
    logic        hi_valid;
  } tlp_beat_t;

  // Request descriptor fields
  typedef struct packed {
    logic        force_ecrc;     // [127]
    logic [2:0]  attr;           // [126:124]
    logic [2:0]  tc;             // [123:121]
    logic        rid_enable;     // [120]
    logic [15:0] completer_id;   // [119:104]
    logic [7:0]  tag;            // [103:96]
    logic [15:0] requester_id;   // [95:80]
    logic        poisoned;       // [79]
    logic [3:0]  req_type;       // [78:75]
    logic [10:0] dword_count;    // [74:64]
    logic [61:0] address;        // [63:2]
    logic [1:0]  addr_type;      // [1:0]
  } req_desc_t;

  // Completion descriptor fields
  typedef struct packed {
    logic [31:0] reserved3;      // [127:96]
    logic        reserved2;      // [95]
    logic [2:0]  attr;           // [94:92]
    logic [2:0]  tc;             // [91:89]
    logic        reserved1;      // [88]
    logic [15:0] completer_id;   // [87:72]
    logic [7:0]  tag;            // [71:64]
    logic [15:0] requester_id;   // [63:48]
    logic        reserved0;      // [47]
    logic        poisoned;       // [46]
    logic [2:0]  status;         // [45:43]
    logic [10:0] dword_count;    // [42:32]
    logic        reserved_31;    // [31]
    logic        request_done;   // [30]
    logic        locked;         // [29]
    logic [12:0] byte_count;     // [28:16]
    logic [3:0]  error_code;     // [15:12]
    logic [11:0] lower_address;  // [11:0]
  } cpl_desc_t;

  // The configuration that routes requests: decode's working copy and the committed copy
  // that the register file's core side keeps both hold it
  typedef struct packed {
    logic [63:13]               bar0_base;
    logic [15:0]                bridge_id;
    logic [NUM_PORTS-1:0]       port_enable;
    logic [NUM_PORTS-1:0][63:2] port_base;
    logic [NUM_PORTS-1:0][63:2] port_limit;
  } window_config_t;

  // Requester caps: eight table entries and the unlisted group (slot 8), with the bit that
  // sends the hold mask upstream
  localparam int CAP_ENTRIES = 8;
  localparam int CAP_SLOTS   = CAP_ENTRIES + 1;

  typedef struct packed {
    logic [CAP_ENTRIES-1:0]       valid;
    logic [CAP_ENTRIES-1:0][15:0] id;
    logic [CAP_SLOTS-1:0][7:0]    cap;
    logic [CAP_SLOTS-1:0]         cap_on;
    logic                         hold_enable;
  } caps_config_t;

  localparam window_config_t WINDOW_CONFIG_RESET = '{bar0_base: '0, bridge_id: '0, port_enable: '0,
                                                     port_base: '1, port_limit: '0};

  // A BAR0 write of dword address a to one of these registers (CONTROL's port enables,
  // BAR0_BASE, BRIDGE_ID, each port's base and limit), applied to a copy
  function automatic window_config_t apply_window_write(input window_config_t c, input logic [12:2] a,
                                                        input logic [31:0] d);
    window_config_t r;
    r = c;
    case (a)
      11'h002: r.port_enable      = d[NUM_PORTS-1:0];
      11'h004: r.bar0_base[31:13] = d[31:13];
      11'h005: r.bar0_base[63:32] = d;
      11'h006: r.bridge_id        = d[15:0];
      default:
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (a[12:5] == 8'(2 + p)) begin
            case (a[4:2])
              3'd0: r.port_base[p][31:2]   = d[31:2];
              3'd1: r.port_base[p][63:32]  = d;
              3'd2: r.port_limit[p][31:2]  = d[31:2];
              3'd3: r.port_limit[p][63:32] = d;
              default: ;
            endcase
          end
        end
    endcase
    return r;
  endfunction

endpackage
