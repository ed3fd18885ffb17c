# Sign-off of the fixes to release 1.1

This run signs off main after the fixes of eight defects of release 1.1
(design review rows 30 to 37). The fixes change the link layers, decode, the
tracker, the register file and the top level, so the design was placed and
routed again from a clean clone and checked as a release is: every clock and
hold on the committed seed and three others by `make pnr-check`, every crossing
within its bound, the clock-cell readback, the bitstream, and
`constraints/bridge.lpf` against the pin plan frozen at b59cdd9. Every clock
meets its target on all four seeds with core_clk at 97.39 to 108.99 MHz, all
44 crossings are within their bounds, the bitstream packs and the LPF is
unchanged.

`make full` did not pass at its first attempt. Two of its targets failed on
the testbench, not on the design. tb-netlist did not compile, because the new
configuration cases named register-bank signals that the netlist does not
keep. tb_cap_random, in tb-full and tb-cov-full, failed in three rounds out of
thirty. In each, an upstream clock stop fell at the very end of a round, and
the testbench's register writes went out in the microsecond before the bridge
saw the stop, so the flush lost them while the testbench counted them written.
In one round it also reported a hold-mask change that waited behind a sweep's
error completions, which the caps document's L_hold leaves out. The
testbench was corrected (6a1d0fb and d097cca), and both targets were run again
on the same RTL. Every other target of `make full` passed at the first
attempt.

The first `.ci/run`, on d097cca, failed two checks of its own, and we stopped
it. known-list-check wrote its log before the testbench build had made the
folder for it, and models-test could no longer plant its far end that sends
TLP frames while hunting, because the far end's hunt-round test had changed.
Both were corrected in 680b884, and `.ci/run` passed on a clean clone of it.

## What was run

| Step | Commit | Where | Result | Elapsed |
|---|---|---|---|---|
| `make full` | 5e282d1 | clean clone, empty build folder and HOME | 8 of 11 targets passed, tb-full, tb-netlist and tb-cov-full failed as above | 5,435 s |
| `make tb-netlist` | 6a1d0fb | clean clone, empty build folder | passed, tb_smoke and tb_bar0_spi | 1,488 s |
| tb_cap_random | d097cca | testbench of d097cca, its own build folder | passed, 30 rounds | 1,129 s |
| `make model` | f9dd603 | clean clone, empty build folder and HOME | passed | 1,075 s |
| `.ci/run` | d097cca | clean clone, empty build folder and HOME | known-list-check and models-test failed, stopped | |
| `.ci/run` | 680b884 | clean clone, empty build folder and HOME | 19 passed, 0 failed; tb-ci 78 of 79 cases passed and tb_latency_idle_split failed as its listed miss, tb-planted 25 of 25 caught, mutate 7 of 7 caught | 1,368 s |

The RTL under `rtl/` is the same in all of these commits, and in main, except
for one lint waiver in `rtl/cpl/cpl_lint.vlt` from 2b8d1fa, which synthesis does
not read. The synthesized netlist of 5e282d1 and of 6a1d0fb has sha256
da46a7e77874edbc5efb6ba4d9c919d9be22d4f756efc07316fc4908185b3823. The tools
are those of release 1.1 (Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 with
`--placer static --threads 1` and router1, Verilator 5.046, Icarus Verilog 13,
Rumur from Debian).

| `make full` target | Result | Elapsed |
|---|---|---|
| synth | pass | 365 s |
| unit-table | pass | 5 s |
| pnr, four seeds side by side | pass | 2,323 s |
| tb-full, thirteen cases | failed on tb_cap_random; tb_latency_load its listed miss | 2,966 s |
| tb-cov | pass, tb_latency_idle_split its listed miss | 2,452 s |
| tb-netlist | did not compile | 33 s |
| tb-icarus | pass | 286 s |
| pnr-check / pnr-controls / bitstream | pass | 53 / 38 / 4 s |
| tb-cov-full | failed on tb_cap_random | 2,104 s |

## Timing, four seeds

| Seed | core_clk MHz | tx_sclk MHz | rx_sclk, four links, MHz | reg_clk MHz | worst core_clk path, ns | run time, s |
|---|---|---|---|---|---|---|
| **1** | **104.99** | 197.47 | 185.15 to 215.42 | 73.35 | 9.52 | 1,837 |
| 2 | 108.99 | 179.08 | 192.49 to 203.62 | 75.51 | 9.17 | 1,804 |
| 3 | 108.35 | 195.96 | 200.12 to 222.27 | 74.61 | 9.23 | 1,955 |
| 4 | 97.39 | 200.92 | 191.13 to 222.07 | 74.27 | 10.27 | 2,235 |

```
pnr: PASS, committed seed 1 and seed(s) [2, 3, 4] meet every check
timing: PASS, 7 clocks meet their targets, no hold violation        (each seed)
crossings: PASS, 44 crossings within their bounds, 20165 arcs all listed   (each seed)
```

| core_clk, seeds 1 to 4 | MHz | Margin over 90 MHz |
|---|---|---|
| Release 1.1 (runs/2026-12-23-release-1.1) | 99.90 to 106.91 | 11 to 19% |
| This run | 97.39 to 108.99 | 8 to 21% |

Seed 4 is the slowest of the four, with decode's slot match into the pool's
order queue LUT RAM at 10.27 ns, 8.43 ns of it route. The same path leads on
seeds 2 and 3 at 9.17 and 9.23 ns. On the committed seed:

| ns | Cells | Route, ns | From, to |
|---|---|---|---|
| 9.52 | 8 | 7.87 | decode's `np_slot_entry` (decode_queues.sv:344) to the write data of port 0's order queue LUT RAM in the pool |
| 9.40 | 13 | 6.93 | downstream link 3's `own_ack` (link_rx.sv:814) to a receive register (link_rx.sv:751) |
| 9.20 | 13 | 6.28 | port 1's merge `release_valid` (cpl_merge.sv:662) to its tracker's link-state register (cpl_tracker.sv:988) |

nextpnr prints hold results only for failing paths, and none of the four logs
has one. The clock-cell readback on seed 1
(`python3 scripts/pins/read_clock_cells.py build/pnr/seed-1/routed.json --report
build/pnr/seed-1/report.json`) gives `clock cells: PASS`, with all 16 ODDRX2F
on the transmit PLL's SCLK.

Out of context at 120 MHz, three seeds each, on the RTL of this run:

| Unit | MHz | Release 1.1 | Run |
|---|---|---|---|
| upstream link layer | 128.01 / 129.57 / 121.48 | 133.10 to 137.19 | `make link-ooc` on 5e282d1 |
| downstream link layer | 134.43 / 130.36 / 134.86 | 125.39 to 134.16 | `make link-ooc` on 5e282d1 |
| decode | 132.26 / 129.42 / 125.68 | 122.10 to 131.82 | `make core-ooc` on 85d0f68, whose decode is main's |
| register core | 148.72 / 139.51 / 148.35 | 130.19 to 135.83 | `make core-ooc` on f5229c5, whose register core is main's |
| tracker / merge / whole port | 131.58 to 137.57 / 145.35 to 149.45 / 126.41 to 130.31 | 127.52 to 144.70 / 145.4 to 149.5 / 120.74 to 128.07 | `make cpl-ooc` on 5232981, whose completion RTL is main's |

The upstream link layer's third seed keeps only 1.2% over 120 MHz. Its worst
path runs through the receive framer's tag logic, which the far-end retrain
fix changed.

## Crossings

The crossing table is unchanged. The buses between core_clk and reg_clk lost
their resets, and the rows name the same registers. Row 49, the in-band write
bus into reg_clk, has 10,763 arcs and its worst at 13.21 ns of its 40 ns bound.

```
crossing-controls: each of 44 rows dropped alone leaves arcs unlisted
crossing-controls: row dropped (line 49, 10763 arcs, worst 13.210 ns): the check fails as it must
crossing-controls: bound halved (line 49, 10763 arcs, worst 13.210 ns): the check fails as it must
crossing-controls: PASS
```

## Resources

```
TRELLIS_COMB     71144 /   83640   85.1%
TRELLIS_FF       38629 /   83640   46.2%
TRELLIS_RAMW      1103 /   10455   10.6%
DP16KD             112 /     208   53.8%
```

Synthesis: 54,302 LUT4, 3,535 CCU2C, 1,103 LUT RAM, 38,629 flip-flops and 112
EBRs, 67,990 logic cells. Against the release-1.1 netlist (`make unit-table
BASE=`, with the netlist of v1.1 synthesized again here, sha256 6ad59f48…, the
same as in its release run) the fixes add 143 logic cells: decode +121, the
trackers +33, -1 and +6, the register file +20, the top level +9, the link
ports -24 to +6. The bitstream of the committed seed packs into 1,605,323
bytes (not committed).

## The defect cases

The short cases run in the CI set (`tests/cases/tb_ci.cases`). Each was seen
to fail on the RTL of release 1.1 before its fix:

| Case | On release 1.1 | Now |
|---|---|---|
| tb_enable_inband_off | a write behind the disabling CONTROL write reached the endpoint, and 0 of 15 posted credits were left | pass |
| tb_enable_inband_on | 3 writes sent, 0 delivered, DROP_POSTED unchanged, 6 of 15 credits left after three frames | pass |
| tb_disable_no_late_request/inband and /spi | a read answered with CA was framed downstream 0.46 and 2.1 µs after its CA left | pass |
| tb_reset_core_inband_write/early and /late | the register bus changed while its request was pending (a write to word 0x012 became a write of 0 to word 0x000) | pass |
| tb_stuck_lane_one/tx, /tx2, /rx, /rx2 | last CA 21.05, 23.70, 26.10 and 27.45 µs after the lane stuck at one | last CA 8.70 to 11.25 µs |
| tb_upstream_loss_in_frame | the bridge's TS started inside a completion frame, at words 12 to 48 | pass |
| tb_far_retrain_counts | a far-end retrain counted a framing error and a hunt | pass |
| cpl-test, late_piece | 5 failed: a good piece after the flush counted a byte-count error and a tag stayed quarantined | 537,545 passed |
| tb_latency_idle_split | worst completion 822 ns | 819 ns, listed miss |

## Full-length cases

tb_latency_load, which its known-miss entry now excuses only for a latency
target, passed its rate check and its scoreboard:

```
RATE writes      measured 3.140 Gb/s (ports 1.051 1.044 1.044), predicted 3.141, band 3.000 to 3.236, in-flight change 0.055 Gb/s
RATE completions measured 3.051 Gb/s (ports 1.019 1.016 1.016), predicted 3.050, band 3.000 to 3.141, in-flight change 0.150 Gb/s
refmodel: 1221 completions (142848 payload bytes), 558 posted and 279 non-posted requests at endpoints, 0 UR, CA per port 0/0/0, 0 errors
tb: 0 case errors, 0 scoreboard errors, 6 latency misses
TEST tb_latency_load FAIL: latency target missed: port 0 request latency 7521 ns, target 500 (6 in all)
```

0.7% of requests meet 500 ns on each port, and 20.1, 27.5 and 21.3% of
completions meet 800 ns (medians 1.14 to 1.22 µs).

| Case | Figure | Release 1.1 |
|---|---|---|
| tb_rate_full | writes 3.144, completions 3.024 Gb/s | 3.144, 3.038 |
| tb_rate_read256 | 3.033, 3.031 | 3.032 (completions) |
| tb_rate_read256u | 3.060, 2.983 | 2.971 (completions) |
| tb_rate_read128 | 2.693, 2.693 | 2.716 (completions) |
| tb_latency_idle | requests 489 to 491 ns, completions 567 to 586 ns at worst | 492, 605 |
| tb_cap_share | writes 3.078, completions 3.006 Gb/s, 2.09 reads parked on average and 6 at most | 3.090, 3.027, 1.93 |
| tb_cap_deep_queue | the other two at 2.982 and 2.984 Gb/s against 1.768 and 1.751 with the table at reset, latency 54.5 and 55.4 µs against 185 µs | 2.964 to 2.990 |
| tb_cap_deep_queue_old | the other two at 0.655 Gb/s, A's capped rate 0.659 | 0.727 to 0.737 |
| tb_cap_coupling | 2.779, 2.909 and 2.821 Gb/s | 2.817, 2.862, 2.867 |
| tb_traffic/long | 9,026 requests, 0 scoreboard errors, no CRC error at any far end | the same count |
| tb_regs_spi_all | pass | pass |

Every figure falls within its band. The promised mix keeps 0.8% over 3.0 Gb/s
in tb_rate_full and 0.2% in tb_cap_share, where release 1.1 had 1.3 and
0.9%. We did not trace how far each fix moves these figures.

tb_cap_random, run again on d097cca with the testbench fixes and the RTL of
this run:

```
tb: caps checks: 3212 hand-offs (128 marked), 1326 parks (most parked at once 7), 2632 bound checks at hand-off, 3083 allocations (2631 under a cap), 3084 ends reported, 3630991 count comparisons, 1308 mask changes followed and 69 skipped, ...
refmodel: 6242 completions (745620 payload bytes), 537 posted and 3083 non-posted requests at endpoints, 110 UR, CA per port 75/43/93, 0 errors
TEST tb_cap_random PASS
```

tb-cov-full was not run again after the fix, so its figures below include
the failing run of tb_cap_random, whose lines still count.

## Coverage, netlist and four-state run

`make tb-cov`: 98.7% of lines over the CI set (4,458 of 4,517). The
full-length cases alone reach 95.9%, and 98.7% with the CI set. `make
tb-netlist` on 6a1d0fb: tb_smoke and tb_bar0_spi pass on the synthesized
netlist. `make tb-icarus`: `TEST tb_icarus PASS`, the run ending during link
training.

## Models

`make model` on f9dd603, whose link model runs the hunt deadline from the
first entry into hunt until a good frame:

```
single: pass, 6238584 states in 47s of 150s
double: pass, 9113849 states in 65s of 200s
triple: pass, 3714792 states in 29s of 100s
mask: pass, 11927020 states in 103s of 260s
ignore_epoch: caught as expected (a single fault took the link down) in 2s
ignore_epoch_triple: caught as expected (a single fault took the link down) in 0s
no_control_after_resync: caught as expected (far hold mask is stale) in 0s
no_control_after_resync_deadline: caught as expected (a single fault took the link down) in 1s
```

The tracker model passes its three configurations and catches its seven
planted bugs. The caps model passes its four configurations and catches its
twelve planted bugs.

## Not run or not checked

- `make ooc` did not run as a whole. The figures above come from the units'
  own targets on the commits named.
- The link model leaves out the far end's hunt rounds and a TS after a frame
  cut by a NAK, and its new deadline branch is reached only by the planted
  sender (the specification, Model checking).
- The tracker model does not model a piece in flight across a port flush. The
  unit case late_piece and an assertion in the tracker cover it.
- The race of a late piece and a port flush was not reached at top level. It
  falls in one cycle, about once in 240 disables.
- The core-reset register cases cannot show a mix of bits in simulation,
  because reset edges are clean there. They show that the bus holds while its
  request is pending, which the assertions in the register bank also check.
- Hold is as nextpnr reports it, and the SCLK-to-ECLK phase is not timed.
