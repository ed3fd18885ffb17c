`timescale 1ps/1ps
// One direction of a source-synchronous LVDS link: forwarded clock and data lanes

// Delays of zero are legal settings of the channel
/* verilator lint_off ZERODLY */
module lvds_channel #(
  parameter int     LANES   = 2,
  parameter longint BASE_PS = 2000
) (
  input  logic             in_clk,
  input  logic [LANES-1:0] in_data,
  output logic             out_clk,
  output logic [LANES-1:0] out_data
);

  // Settings
  longint skew_ps[LANES] = '{default: 0};
  longint clock_delay_ps = 0;
  longint jitter_ps = 0;

  task automatic set_skew(input int lane, input longint ps);
    if (ps < 0) $fatal(1, "lvds_channel: negative skew");
    skew_ps[lane] = ps;
  endtask

  task automatic set_jitter(input longint ps);
    if (ps < 0 || ps > BASE_PS) $fatal(1, "lvds_channel: jitter %0d ps out of range", ps);
    jitter_ps = ps;
  endtask

  task automatic set_clock_delay(input longint ps);
    if (ps < 0) $fatal(1, "lvds_channel: negative clock delay");
    clock_delay_ps = ps;
  endtask

  function automatic longint jitter_sample();
    if (jitter_ps == 0) return 0;
    return longint'($urandom_range(0, 32'(2 * jitter_ps))) - jitter_ps;
  endfunction

  // Transport delay of each wire
  // Each edge is carried by its own process, so a change of skew while edges are
  // in flight can reorder them; the settings are meant to be static.
  logic             carried_clk = 1'b0;
  logic [LANES-1:0] carried_data = '0;

  task automatic carry_clock(input logic value, input longint delay_ps);
    #(delay_ps) carried_clk = value;
  endtask

  task automatic carry_lane(input int lane, input logic value, input longint delay_ps);
    #(delay_ps) carried_data[lane] = value;
  endtask

  initial forever begin
    @(in_clk);
    fork
      carry_clock(in_clk, BASE_PS + clock_delay_ps + jitter_sample());
    join_none
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial forever begin
      @(in_data[lane]);
      fork
        carry_lane(lane, in_data[lane], BASE_PS + skew_ps[lane] + jitter_sample());
      join_none
    end
  end

  // Faults
  // A flipped bit is the UI that starts at the next input clock edge, inverted at
  // the output for one UI after that lane's delay. With jitter on, its ends are
  // not jittered, which the receiver sees as a little more jitter.
  logic [LANES-1:0] flip_window = '0;
  logic [LANES-1:0] stuck = '0;
  logic [LANES-1:0] stuck_value = '0;
  logic             stopped = 1'b0;
  logic [LANES-1:0] frozen_data = '0;

  task automatic flip_window_set(input int lane, input logic value, input longint delay_ps);
    #(delay_ps) flip_window[lane] = value;
  endtask

  task automatic flip_next_bit(input int lane);
    fork
      begin
        @(in_clk);
        fork
          flip_window_set(lane, 1'b1, BASE_PS + skew_ps[lane]);
        join_none
        @(in_clk);
        fork
          flip_window_set(lane, 1'b0, BASE_PS + skew_ps[lane]);
        join_none
      end
    join_none
  endtask

  task automatic stick_lane(input int lane, input logic value, input time duration);
    fork
      begin
        stuck_value[lane] = value;
        stuck[lane] = 1'b1;
        #(duration);
        stuck[lane] = 1'b0;
      end
    join_none
  endtask

  task automatic stop(input time duration);
    fork
      begin
        frozen_data = out_data;
        stopped = 1'b1;
        #(duration);
        stopped = 1'b0;
      end
    join_none
  endtask

  // Outputs
  assign out_clk = carried_clk & ~stopped;
  assign out_data = stopped ? frozen_data
                  : (((carried_data ^ flip_window) & ~stuck) | (stuck_value & stuck));

endmodule
/* verilator lint_on ZERODLY */
