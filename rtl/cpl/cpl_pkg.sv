// Types shared by the units of the completion port
package cpl_pkg;

  localparam int BANKS      = 4;
  localparam int BANK_DEPTH = 64;
  localparam int WORD_W     = 13;
  localparam int ROB_ROWS   = 12;
  localparam int ROW_DEPTH  = 512;
  localparam int ROB_LAT    = 4;

  // Count status of a tag
  localparam logic [1:0] ST_SC = 2'd0;
  localparam logic [1:0] ST_UR = 2'd1;
  localparam logic [1:0] ST_CA = 2'd2;
  localparam logic [1:0] ST_BC = 2'd3;

  // Dwords accounted for a request, how it ended, and whether a piece of the chunk being received
  // was poisoned
  typedef struct packed {
    logic [1:0] status;
    logic       poison;
    logic [7:0] rcv;
  } count_t;

  // Frame sequence of the commit that completed a chunk, and whether the chunk holds poisoned data
  typedef struct packed {
    logic        poison;
    logic [15:0] seq;
  } chunk_seq_t;

  // Error codes of the completions the port generates
  localparam logic [3:0] ERR_ENDPOINT   = 4'h1;
  localparam logic [3:0] ERR_BYTE_COUNT = 4'h2;
  localparam logic [3:0] ERR_LINK_LOST  = 4'h3;
  localparam logic [3:0] ERR_PORT_DOWN  = 4'h4;

  // Order queue entry, written at allocation and read by the merge
  typedef struct packed {
    logic [3:0]  slot;
    logic [7:0]  local_tag;
    logic [15:0] requester_id;
    logic [7:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic        iowr;
    logic [7:0]  len;
    logic [9:0]  addr;
    logic        shifted;
    logic [12:0] base;
  } entry_t;

  // Static part of a tag, read when its descriptor arrives
  typedef struct packed {
    logic        iowr;
    logic [7:0]  len;
    logic [9:0]  addr;
    logic        shifted;
    logic [12:0] base;
  } static_t;

  // Place of a request's first dword in the grid of merged chunks. A request that starts and ends
  // in the lower half of a 256-byte block (shifted) is merged in 256-byte chunks from its first
  // 128-byte boundary, which gives it as many completions and leaves less of it to go out ahead of
  // its last piece.
  function automatic logic [5:0] grid_addr(input logic [5:0] addr, input logic shifted);
    return {addr[5] | shifted, addr[4:0]};
  endfunction

  // A read is shifted when its first and last dwords both lie in the lower half of a block
  function automatic logic shifted_read(input logic [5:0] addr, input logic [5:0] len);
    logic [5:0] last;
    last = addr + len - 6'd1;
    return addr < 6'd32 && last < 6'd32;
  endfunction

  function automatic logic [WORD_W-1:0] word_add(input logic [WORD_W-1:0] base, input logic [7:0] offset);
    logic [WORD_W:0] sum;
    sum = {1'b0, base} + {6'd0, offset};
    if (sum >= 14'(bridge_pkg::ROB_WORDS)) sum = sum - 14'(bridge_pkg::ROB_WORDS);
    return sum[WORD_W-1:0];
  endfunction

  function automatic logic [WORD_W-1:0] word_inc(input logic [WORD_W-1:0] word);
    return (word == WORD_W'(bridge_pkg::ROB_WORDS - 1)) ? '0 : word + 1'b1;
  endfunction

  // Completion descriptor as two beats
  function automatic logic [127:0] cpl_desc(
    input logic [11:0] lower_address, input logic [12:0] byte_count, input logic done,
    input logic [10:0] dword_count, input logic [2:0] status, input logic [3:0] error_code,
    input logic [15:0] requester_id, input logic [7:0] tag, input logic [15:0] completer_id,
    input logic [2:0] tc, input logic [2:0] attr);
    bridge_pkg::cpl_desc_t d;
    d = '0;
    d.lower_address = lower_address;
    d.error_code    = error_code;
    d.byte_count    = byte_count;
    d.request_done  = done;
    d.dword_count   = dword_count;
    d.status        = status;
    d.requester_id  = requester_id;
    d.tag           = tag;
    d.completer_id  = completer_id;
    d.tc            = tc;
    d.attr          = attr;
    return d;
  endfunction

endpackage
