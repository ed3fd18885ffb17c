// Requester counts, room flags and hold flags of the requester caps
//
// Ports (slot s = 0..7 is a table entry, s = 8 the unlisted group):
//   purge                  upstream link down or flushing, every count held at 0
//   entry_valid, entry_id  the core's copy of the table, cap and cap_on per slot
//   match_id, match_slot   lowest valid entry with an equal ID, else 8 (combinational)
//   take, take_slot        the pool's hand-off of this cycle, at most one
//   end_valid, end_slot    one end per port and cycle, as each port registers it
//   parked                 a read of the slot is parked in the pool
//   room                   per slot, for the pick of this cycle
//   hold                   registered per slot, a cycle behind room
//   count                  registered per slot, a hand-off shown a cycle after room shows it
//
// We keep decode's register of the core's table copy, match against it and run
// nine counts. A count takes the ends that we registered a cycle earlier, so
// an end reaches its count two cycles after its port saw it. A hand-off is
// registered beside two room flags computed for both of its outcomes, and the
// registered hand-off picks between them, so the pick of the next cycle sees
// its own hand-off without the pick being on the path of any count.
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

  input  logic                           take,
  input  logic [3:0]                     take_slot,
  input  logic [NUM_PORTS-1:0]           end_valid,
  input  logic [NUM_PORTS-1:0][3:0]      end_slot,
  input  logic [ENTRIES:0]               parked,

  output logic [ENTRIES:0]               room,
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
  always_comb begin
    match_slot = 4'(ENTRIES);
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (valid_q[e] && id_q[e] == match_id) match_slot = 4'(e);
  end

  // Ends, registered again on our side
  logic [NUM_PORTS-1:0]      end_q;
  logic [NUM_PORTS-1:0][3:0] end_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_q      <= '0;
      end_slot_q <= '0;
    end else begin
      end_q      <= purge ? '0 : end_valid;
      end_slot_q <= end_slot;
    end
  end

  // Counts without the last cycle's hand-off, and room flags for both of its outcomes. Each flag
  // compares the margin to the cap with the cycle's change, which takes the ends' decode off the
  // compare's carry chain.
  logic [SLOTS-1:0]             taken_q, room_keep, room_take;
  logic [SLOTS-1:0][7:0]        next;
  logic [SLOTS-1:0][2:0]        change;
  logic signed [9:0]            margin [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      automatic logic [1:0] ends = '0;
      for (int p = 0; p < NUM_PORTS; p++)
        ends += 2'(end_q[p] && end_slot_q[p] == 4'(s));
      change[s] = 3'(taken_q[s]) - 3'(ends);
      next[s]   = count[s] + {{5{change[s][2]}}, change[s]};
      margin[s] = $signed({2'b00, cap_q[s]}) - $signed({2'b00, count[s]});
    end
  end

  // Margin above each change of a cycle, -3 (three ends) to +2 (a hand-off, counted for
  // room_take). Only the two low bits of the margin tell these apart, so the compares share
  // one test of its high bits.
  logic [SLOTS-1:0][5:0] above;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      automatic logic       negative = margin[s][9];
      automatic logic       far      = negative ? !(&margin[s][8:2]) : |margin[s][8:2];
      automatic logic [1:0] low      = margin[s][1:0];
      for (int k = 0; k < 3; k++) begin
        above[s][k]     = !negative || (!far && low > 2'(k + 1));
        above[s][k + 3] = !negative && (far || low > 2'(k));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      taken_q   <= '0;
      room_keep <= '1;
      room_take <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        taken_q[s] <= take && !purge && take_slot == 4'(s);
        if (purge) begin
          count[s]     <= '0;
          room_keep[s] <= !on_q[s] || cap_q[s] != 8'd0;
          room_take[s] <= !on_q[s] || cap_q[s] > 8'd1;
        end else begin
          count[s]     <= next[s];
          room_keep[s] <= !on_q[s] || above[s][3'(change[s] + 3'd3)];
          room_take[s] <= !on_q[s] || above[s][3'(change[s] + 3'd4)];
        end
      end
    end
  end

  assign room = (taken_q & room_take) | (~taken_q & room_keep);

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
    logic [2:0] ends_seen;
    always_comb begin
      ends_seen = '0;
      for (int p = 0; p < NUM_PORTS; p++)
        ends_seen += 3'(end_q[p] && end_slot_q[p] == 4'(s));
    end
    assert property (@(posedge clk) disable iff (!rst_n) purge || 9'(ends_seen) <= 9'(count[s]) + 9'(taken_q[s]))
      else $error("cap_counts: count %0d below zero", s);
    assert property (@(posedge clk) disable iff (!rst_n) !(taken_q[s] && next[s] == 8'd0))
      else $error("cap_counts: count %0d overflow", s);
  end
  assert property (@(posedge clk) disable iff (!rst_n) !(take && take_slot > 4'(ENTRIES)))
    else $error("cap_counts: hand-off with slot %0d", take_slot);
`endif

endmodule
