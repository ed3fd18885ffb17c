// Requester counts, room flags and hold flags of the requester caps
//
// Ports (slot s = 0..7 is a table entry, s = 8 the unlisted group):
//   purge                  upstream link down or flushing, every count held at 0
//   entry_valid, entry_id  the core's copy of the table, cap and cap_on per slot
//   match_id, match_slot   lowest valid entry with an equal ID, else 8 (combinational)
//   match_hot              the same slot one-hot, decoded from the compares rather than from match_slot
//   take, take_slot        the pool's hand-off of this cycle, at most one
//   end_valid, end_slot    one end per port and cycle, as each port registers it
//   parked                 a read of the slot is parked in the pool
//   room                   per slot, for the pick of this cycle
//   room_ahead             the room flags of the next cycle, ahead of their register
//   hold                   registered per slot, a cycle behind room
//   count                  registered per slot, a hand-off shown a cycle after room shows it
//
// We keep decode's register of the core's table copy, match against it and run
// nine counts. A count takes the ends that we registered a cycle earlier, so
// an end reaches its count two cycles after its port saw it. The hand-off comes
// from the pool's load register and picks between room flags computed for both
// of its outcomes just ahead of the room register, so the pick of the next
// cycle sees its own hand-off from a flop and is on the path of no count. The
// margin of each count below its cap is held as registered flags, so no carry
// chain lies between a register and a room flag.
module cap_counts
  import bridge_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           purge,

  input  logic [ENTRIES-1:0]             entry_valid,
  input  logic [ENTRIES-1:0][15:0]       entry_id,
  input  logic [ENTRIES:0][7:0]          cap,
  input  logic [ENTRIES:0]               cap_on,

  input  logic [15:0]                    match_id,
  output logic [3:0]                     match_slot,
  output logic [ENTRIES:0]               match_hot,

  input  logic                           take,
  input  logic [3:0]                     take_slot,
  input  logic [NUM_PORTS-1:0]           end_valid,
  input  logic [NUM_PORTS-1:0][3:0]      end_slot,
  input  logic [ENTRIES:0]               parked,

  output logic [ENTRIES:0]               room,
  output logic [ENTRIES:0]               room_ahead,
  output logic [ENTRIES:0]               hold,
  output logic [ENTRIES:0][7:0]          count
);

  localparam int SLOTS = ENTRIES + 1;

  // Decode's register of the core's copy
  logic [ENTRIES-1:0]       valid_q;
  logic [ENTRIES-1:0][15:0] id_q;
  logic [SLOTS-1:0][7:0]    cap_q;
  logic [SLOTS-1:0]         on_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      id_q    <= '0;
      cap_q   <= '0;
      on_q    <= '0;
    end else begin
      valid_q <= entry_valid;
      id_q    <= entry_id;
      cap_q   <= cap;
      on_q    <= cap_on;
    end
  end

  // Match
  logic [ENTRIES-1:0] hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      hit[e] = valid_q[e] && id_q[e] == match_id;
    for (int e = 0; e < ENTRIES; e++)
      match_hot[e] = hit[e] && (hit & ENTRIES'((1 << e) - 1)) == '0;
    match_hot[ENTRIES] = hit == '0;
    match_slot = '0;
    for (int e = 0; e <= ENTRIES; e++)
      if (match_hot[e]) match_slot = match_slot | 4'(e);
  end

  // Ends, registered again on our side and decoded by slot
  logic [NUM_PORTS-1:0][SLOTS-1:0] end_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_hit <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++)
        for (int s = 0; s < SLOTS; s++)
          end_hit[p][s] <= !purge && end_valid[p] && end_slot[p] == 4'(s);
    end
  end

  // Next counts, with the last cycle's hand-off and this cycle's ends
  logic [SLOTS-1:0]             taken_q, taken_next, room_keep, room_take;
  logic [SLOTS-1:0][7:0]        next;
  logic [SLOTS-1:0][2:0]        change;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      automatic logic [1:0] ends = '0;
      for (int p = 0; p < NUM_PORTS; p++)
        ends += 2'(end_hit[p][s]);
      change[s] = 3'(taken_q[s]) - 3'(ends);
      next[s]   = count[s] + {{5{change[s][2]}}, change[s]};
    end
  end

  // Margin flags, registered from the next count and the cap that cap_q takes. The change is
  // subtracted last, off the path from the count, and a count never exceeds 141, so the
  // margin equals the cap less the next count.
  logic [SLOTS-1:0]      negative, far;
  logic [SLOTS-1:0][1:0] low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative <= '0;
      far      <= '0;
      low      <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        automatic logic signed [9:0] margin = purge ? $signed({2'b00, cap[s]}) :
          $signed({2'b00, cap[s]}) - $signed({2'b00, count[s]}) - $signed({{7{change[s][2]}}, change[s]});
        negative[s] <= margin[9];
        far[s]      <= margin[9] ? !(&margin[8:2]) : |margin[8:2];
        low[s]      <= margin[1:0];
      end
    end
  end

  // Margin above each change of a cycle, -3 (three ends) to +2 (a hand-off, counted for
  // room_take). Only the two low bits of the margin tell these apart, so the compares share
  // one test of its high bits.
  logic [SLOTS-1:0][5:0] above;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 3; k++) begin
        above[s][k]     = !negative[s] || (!far[s] && low[s] > 2'(k + 1));
        above[s][k + 3] = !negative[s] && (far[s] || low[s] > 2'(k));
      end
    end
  end

  // Room flags for both outcomes of the hand-off
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      taken_next[s] = take && !purge && take_slot == 4'(s);
      if (purge) begin
        room_keep[s] = !on_q[s] || cap_q[s] != 8'd0;
        room_take[s] = !on_q[s] || cap_q[s] > 8'd1;
      end else begin
        room_keep[s] = !on_q[s] || above[s][3'(change[s] + 3'd3)];
        room_take[s] = !on_q[s] || above[s][3'(change[s] + 3'd4)];
      end
    end
  end

  assign room_ahead = (taken_next & room_take) | (~taken_next & room_keep);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count   <= '0;
      taken_q <= '0;
      room    <= '1;
    end else begin
      taken_q <= taken_next;
      room    <= room_ahead;
      for (int s = 0; s < SLOTS; s++)
        count[s] <= purge ? 8'd0 : next[s];
    end
  end

  // Hold flags, where a slot with cap on and no room is at or above its cap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++)
        hold[s] <= (s == ENTRIES || valid_q[s % ENTRIES]) && on_q[s] && (!room[s] || parked[s]);
    end
  end

`ifndef SYNTHESIS
  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    logic [2:0]        ends_seen;
    logic signed [9:0] margin_now;
    always_comb begin
      ends_seen = '0;
      for (int p = 0; p < NUM_PORTS; p++)
        ends_seen += 3'(end_hit[p][s]);
      margin_now = $signed({2'b00, cap_q[s]}) - $signed({2'b00, count[s]});
    end
    assert property (@(posedge clk) disable iff (!rst_n) negative[s] == margin_now[9] && low[s] == margin_now[1:0] &&
                                                        far[s] == (margin_now[9] ? !(&margin_now[8:2]) : |margin_now[8:2]))
      else $error("cap_counts: margin flags of %0d differ from cap and count", s);
    assert property (@(posedge clk) disable iff (!rst_n) purge || 9'(ends_seen) <= 9'(count[s]) + 9'(taken_q[s]))
      else $error("cap_counts: count %0d below zero", s);
    assert property (@(posedge clk) disable iff (!rst_n) !(taken_q[s] && next[s] == 8'd0))
      else $error("cap_counts: count %0d overflow", s);
  end
  assert property (@(posedge clk) disable iff (!rst_n) !(take && take_slot > 4'(ENTRIES)))
    else $error("cap_counts: hand-off with slot %0d", take_slot);
`endif

endmodule
