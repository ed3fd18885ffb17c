# Release 1.1: the requester caps, the full set from one clean checkout

This is the release run of commit e626d39, release 1.1, which adds the
per-requester caps on outstanding reads to release 1.0. We cloned the
repository into a new folder, with no build folder and an empty HOME, and ran
`scripts/release.sh`, which runs `.ci/run`, then `make full`, then
`make model`, and changes nothing in between. Every step passed. Every clock
meets its target on the committed seed and the three others with no hold
violation, all 44 crossings are within their bounds with every arc between
clocks listed, and the bitstream packs, on the pins frozen at b59cdd9. With
the requester table at reset every figure of release 1.0's rate and latency
cases came out the same to the digit, and the caps cases pass: a requester
capped with deep queues no longer takes the others' rate, four requesters
capped at the share the caps document derives still carry the promised mix,
and every count returns to zero after random traffic with losses, flushes and
errors. Loaded latency still misses, as in release 1.0, and the change grows
the design by 44 logic cells more than the caps document budgets, while the
trackers and the arbiter stay well inside the tenth that the requirement
allows.

## What was run

```
git clone /work/main /tmp/rel11 && cd /tmp/rel11
mkdir /tmp/rel11home && HOME=/tmp/rel11home bash scripts/release.sh
```

It ran from 2026-12-23 19:22:28 to 21:14:12 UTC on this machine (15 cores).
Meanwhile the same machine ran documentation and test-code work in the main
work tree, so the elapsed times are those of a lightly loaded machine.

| Item | Value |
|---|---|
| Commit | e626d390e76ff1bfb0f87b9e27a01e53d58aaa53 |
| Yosys | 0.69+post (git sha1 v0.69) with read_slang |
| nextpnr-ecp5 | 0.11.1, `--placer static --threads 1`, router1 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| Rumur | v2025.02.02-1 (Debian) |
| Python | 3.11.7 |
| Netlist sha256 | 6ad59f48eb5c413d28d8501ec36b3db7ee627532923184db009b6fdb1b3acbad |
| VERSION register | 0x0001_0001 |
| `constraints/bridge.lpf` against b59cdd9 (pins frozen) | no difference (`scripts/check_lpf_frozen.sh`, and `make lpf-frozen` in the CI set) |

## Elapsed time

| Step | Target | Result | Elapsed |
|---|---|---|---|
| `.ci/run` | the CI set (`make ci`), 18 checks | 18 passed, 0 failed | 1,230 s |
| | of which tb-ci (66 cases) / mutate / tb-planted / synth | pass | 937 / 956 / 358 / 394 s |
| `make full` | synth (the CI step's netlist, found by content) | pass | 0.1 s |
| | unit-table | pass | 7 s |
| | pnr, four seeds side by side | pass | 1,840 s |
| | tb-full, thirteen cases three at a time | pass, one listed miss | 2,474 s |
| | tb-cov | pass | 1,920 s |
| | tb-netlist | pass | 1,215 s |
| | tb-icarus | pass | 228 s |
| | pnr-check / pnr-controls / bitstream | pass | 51 / 32 / 2 s |
| | tb-cov-full, thirteen cases four at a time | pass, one listed miss | 2,077 s |
| `make full` in all | 11 targets in three stages, four at a time | 11 passed, 0 failed | 4,552 s |
| `make model` | model-link, model-link-bug, model-tracker, model-tracker-bug, model-caps, model-caps-bug | pass | 921 s |

## Timing, four seeds

| Seed | core_clk MHz | tx_sclk MHz | rx_sclk, four links, MHz | reg_clk MHz | worst core_clk path, ns | run time, s |
|---|---|---|---|---|---|---|
| **1** | **106.91** | 195.50 | 197.43 to 219.20 | 77.60 | 9.35 | 1,775 |
| 2 | 99.90 | 184.50 | 196.31 to 230.15 | 77.59 | 10.01 | 1,567 |
| 3 | 105.85 | 183.65 | 190.69 to 212.81 | 73.17 | 9.45 | 1,776 |
| 4 | 104.22 | 192.46 | 202.14 to 218.20 | 76.65 | 9.60 | 1,594 |

Targets are 90 MHz for core_clk, 150 MHz for tx_sclk and each rx_sclk, and
25 MHz for reg_clk.

```
pnr: PASS, committed seed 1 and seed(s) [2, 3, 4] meet every check
timing: PASS, 7 clocks meet their targets, no hold violation        (each seed)
crossings: PASS, 44 crossings within their bounds, 20165 arcs all listed   (each seed)
```

| core_clk, seeds 1 to 4 | MHz | Margin over 90 MHz |
|---|---|---|
| Release 1.0 (runs/2026-12-23-release-1.0) | 102.34 to 108.51 | 14 to 21% |
| First caps netlist, 92a72e3 (runs/2026-12-23-caps-pnr-1) | 95.37 to 97.38 | 6 to 8% |
| Decode from registers, 05a854b (runs/2026-12-23-caps-pnr-2) | 100.30 to 110.60 | 11 to 23% |
| Release 1.1, this run | 99.90 to 106.91 | 11 to 19% |

nextpnr prints hold results only for failing paths, and none of the four logs
has one. The worst paths of the committed seed:

| ns | Cells | Route, ns | From, to |
|---|---|---|---|
| 9.35 | 15 | 6.20 | port 1's tracker `stage_rd` (cpl_tracker.sv:131) to its link-state register (cpl_tracker.sv:973) |
| 9.24 | 9 | 7.41 | decode's `np_slot_entry` (decode_queues.sv:344) to the write data of port 2's order queue LUT RAM in the pool |
| 9.01 | 7 | 7.35 | port 0's tracker `c_snap` (cpl_tracker.sv:512) to a register of its group finder |
| 8.96 | 7 | 6.99 | downstream link 3's `own_nak` (link_tx.sv:113) to a transmit register (link_tx.sv:893) |

The leading path is the tracker's of known issue 19, a release-1.0 path. The
caps' own paths follow it at 9.24 ns.

## Crossings

The crossing table is that of release 1.0, and its rows, which name cells,
take the new arcs of the caps registers without a change. Against release
1.0 the rows that grew are the in-band write path into reg_clk (row 49,
10,763 arcs against 8,147, worst 12.32 ns of 40), the publication into the
core's copy (row 53, 1,368 against 932, worst 6.28 ns of 22.2) and the fetch of
read-only registers (row 56, 6,886 against 6,754, worst 8.53 ns of 22.2).

```
crossing-controls: each of 44 rows dropped alone leaves arcs unlisted
crossing-controls: row dropped (line 49, 10763 arcs, worst 12.319 ns): the check fails as it must
crossing-controls: bound halved (line 49, 10763 arcs, worst 12.319 ns): the check fails as it must
crossing-controls: PASS
```

## Resources

```
TRELLIS_COMB     70985 /   83640   84.9%
TRELLIS_FF       38595 /   83640   46.1%
TRELLIS_RAMW      1103 /   10455   10.6%
DP16KD             112 /     208   53.8%
TRELLIS_IO          43 /     365   11.8%
EHXPLLL              2 /       4   50.0%
ECLKSYNCB            6 /      10   60.0%
CLKDIVF              4 /       4  100.0%
DCCA                 7 /      56   12.5%
```

Synthesis: 54,183 LUT4, 3,523 CCU2C, 1,103 LUT RAM, 38,595 flip-flops and 112
EBRs, against 52,236, 3,364, 1,094, 36,976 and 109 in release 1.0. The
bitstream of the committed seed packs into 1,600,266 bytes (not committed).

## Growth by unit over release 1.0

`python3 scripts/synth/unit_table.py build/synth/bridge_top.json --base
<netlist of release 1.0, sha256 86d4da5d…>`, which is `make unit-table BASE=…`,
on the release netlist (the CI step's synthesis, the same sha256 as this
run's):

```
======================================== ===== ===== ======= ===== === ========== =========== ======== ==== ========
Unit                                     LUT4  CCU2C LUT RAM FF    EBR I/O, clock logic cells LUT est. over EBR est.
======================================== ===== ===== ======= ===== === ========== =========== ======== ==== ========
upstream link port                         +53    +0      +0   +39  +0         +0         +53
downstream link port 0                     +38    +0      +0    +0  +0         +0         +38
downstream link port 1                     +34    +0      +0    +0  +0         +0         +34
downstream link port 2                     +26    +0      +0    +0  +0         +0         +26
request decode and queues                +1411  +162      +3  +691  +0         +0       +1753
tracker 0                                  -12    +0      +1    +7  +0         +0          -6
tracker 1                                   -1    +0      +1    +7  +0         +0          +5
tracker 2                                  -10    +0      +1    +7  +0         +0          -4
reorder buffer and merge 0                 +37    +0      +1   +41  +1         +0         +43
reorder buffer and merge 1                 +37    +0      +1   +41  +1         +0         +43
reorder buffer and merge 2                 +37    +0      +1   +41  +1         +0         +43
completion arbiter                          +8    +0      +0    +3  +0         +0          +8
register file, SPI, counters, histograms  +293    -3      +0  +742  +0         +0        +287
of which counters and histograms           +39    +3      +0   +32  +0         +0         +45
PHY and clock cells                         +0    +0      +0    +0  +0         +0          +0
top level                                   -4    +0      +0    +0  +0         +0          -4
======================================== ===== ===== ======= ===== === ========== =========== ======== ==== ========
total                                    +1947  +159      +9 +1619  +3         +0       +2319
======================================== ===== ===== ======= ===== === ========== =========== ======== ==== ========
```

The unit table itself, from `make unit-table` in `make full`:

```
======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========
Unit                                     LUT4  CCU2C LUT RAM FF    EBR I/O, clock logic cells LUT est. over  EBR est.
======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========
upstream link port                        5758   441     140  3901   4          0        7480     4000  +87%       10
downstream link port 0                    4646   323     105  3146   2          0        5922     2800 +112%        6
downstream link port 1                    4641   323     105  3145   2          0        5917     2800 +111%        6
downstream link port 2                    4621   323     105  3145   2          0        5897     2800 +111%        6
request decode and queues                 4636   639     121  4515   8          0        6640     4500  +48%        8
tracker 0                                 6039   219     134  3170   3          0        7281     5000  +46%        8
tracker 1                                 6068   217     134  3170   3          0        7306     5000  +46%        8
tracker 2                                 6047   219     134  3170   3          0        7289     5000  +46%        8
reorder buffer and merge 0                2393   153      26  2208  27          0        2855     3500  -18%       24
reorder buffer and merge 1                2393   153      26  2208  27          0        2855     3500  -18%       24
reorder buffer and merge 2                2399   153      26  2208  27          0        2861     3500  -18%       24
completion arbiter                         712    15      24   173   0          0         886     2500  -65%        0
register file, SPI, counters, histograms  3774   342      23  4374   4          0        4596     3500  +31%        4
of which counters and histograms           855    95      12   791   4          0        1117
PHY and clock cells                          7     3       0    17   0         54          13
top level                                   49     0       0    45   0          0          49
======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========
total                                    54183  3523    1103 38595 112         54       67847    48400  +40%      136
======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========
unit-table: a unit without cells is refused (build/synth/bridge_top.json: no cells in unit 'downstream link port 1', its instance names have changed)
unit-table: a cell of no unit is refused (build/synth/bridge_top.json: 1 cells in no unit, e.g. u_spare.extra_LUT4_Z)
```

| Unit the requirement limits | Release 1.0, logic cells | Growth | Allowed (a tenth) |
|---|---|---|---|
| tracker 0 | 7,287 | -6 | 728 |
| tracker 1 | 7,301 | +5 | 730 |
| tracker 2 | 7,293 | -4 | 729 |
| completion arbiter | 878 | +8 | 87 |

No tracker and not the arbiter gains an EBR. The three EBRs of the change are
one per merge, whose order queue entry grows from 71 to 75 bits. The caps
document budgets every cell that the change adds, wherever it lies, at the
2,275 that a tenth of the trackers and the arbiter make together, and the
whole growth of 2,319 misses that by 44 (README, known issues).

## Requester caps cases

Short cases in the CI set: the fourteen tb_cap_* cases of
`tests/cases/tb_ci.cases` pass among 66 passed, 0 failed, and the thirteen
planted checks of the caps in `tests/cases/tb_planted.cases` are each caught for
their listed reason (`make tb-planted`). Fault 7 of `scripts/mutate/faults.tsv`,
drawn in the counts (`taken_next[s]` compare inverted), fails core-test, and
`make mutate` reports 7 of 7 planted faults caught. Full-length cases, from
`make tb-full`:

tb_cap_deep_queue, requester A (0x0300) with deep queues on all three ports,
B and C running, a switch model that honours the mask:

```
RATE table at reset, requester 0x0400: 1.779 Gb/s (reads 0.755), read latency 184731 ns mean over 73 reads
RATE table at reset, requester 0x0500: 1.789 Gb/s (reads 0.765), read latency 183824 ns mean over 75 reads
RATE A capped at 1, requester 0x0400: 2.990 Gb/s (reads 1.413), read latency 51850 ns mean over 138 reads
RATE A capped at 1, requester 0x0500: 2.964 Gb/s (reads 1.403), read latency 54169 ns mean over 137 reads
RATE A capped at 1, all: writes 3.139 Gb/s, completions 2.908 Gb/s, parked reads 2.74 mean and 5 peak, host without a non-posted credit 44.2% of the time
```

The cap takes B and C from 1.78 to 2.96 Gb/s or more and their read latency
from 184 µs to 52 to 54 µs.

tb_cap_deep_queue_old, the same with a switch that ignores the mask (the case
of design review row 24):

```
RATE A capped at 1, requester 0x0400: 1.469 Gb/s (reads 0.737), read latency 6813 ns mean over 72 reads
RATE A capped at 1, requester 0x0500: 1.454 Gb/s (reads 0.727), read latency 9825 ns mean over 71 reads
RATE A capped at 1, all: writes 1.459 Gb/s, completions 2.196 Gb/s, parked reads 6.23 mean and 7 peak, host without a non-posted credit 94.5% of the time
RATE A's mean read life 5.54 us over 71 reads, so 512 bytes per life is 0.740 Gb/s
```

B and C read at 0.737 and 0.727 Gb/s, A's capped rate of 0.740 Gb/s, as the
caps document derives for a switch that ignores the mask.

tb_cap_coupling, three requesters with reads of a fourth parked:

```
RATE reads of the three: 2.817 Gb/s at reset, 2.862 with two parked, 2.867 with three parked (four credits carry 2.48)
```

tb_cap_share, the promised mix with its reads spread over four requesters,
each capped at 9, the share for four requesters in the caps document:

```
RATE four requesters capped at 9, all: writes 3.090 Gb/s, completions 3.027 Gb/s, parked reads 1.93 mean and 6 peak, host without a non-posted credit 21.3% of the time
```

The case's writes all come from requester 0x0300, so its per-requester lines
show that requester at 3.8 Gb/s; the reads are spread evenly (0.73 to 0.84
Gb/s each). Parked reads average 1.93 against the caps document's estimate of
about 1.7 at a rise.

tb_cap_random, thirty rounds of random reads from seven requesters, five of
them in the table with caps of 0 to 4 (cap on in two draws of three) and two in
the unlisted group capped at 1 to 3, the table rewritten every third round, with
link losses, upstream flushes,
unsupported requests and byte-count errors, each round drained and every live
count read back against the testbench's count:

```
tb: caps checks: 3214 hand-offs (148 marked), 1299 parks (most parked at once 7), 2609 bound checks at hand-off, 3066 allocations (2609 under a cap), 3044 ends reported, 3688681 count comparisons, ...
refmodel: 6115 completions (720792 payload bytes), 534 posted and 3066 non-posted requests at endpoints, 101 UR, CA per port 79/35/124, 0 errors
TEST tb_cap_random PASS
```

## Release 1.0 cases with the table at reset

Every RATE and LATENCY line of tb_rate_full, tb_rate_read256,
tb_rate_read256u, tb_rate_read128, tb_latency_idle and tb_latency_load is the
same to the digit as in runs/2026-12-23-release-1.0:

```
RATE writes      measured 3.144 Gb/s (ports 1.047 1.049 1.049), predicted 3.141, band 3.000 to 3.236
RATE completions measured 3.038 Gb/s (ports 1.017 1.019 1.002), predicted 3.050, band 3.000 to 3.141
```

tb_latency_idle gives requests at 492, 492 and 490 ns at worst and completions
at 602, 570 and 605 ns. tb_latency_load fails as the listed miss it was: 0.7%
of requests meet 500 ns on each port and 24.0 / 24.0 / 16.9% of completions
meet 800 ns. tb_regs_spi_all passes, and tb_traffic/long sent 9,026 requests
(3,608 writes) against 9,017 in release 1.0 on the same seed. The host model
changed for the caps, and we did not trace which change moves the count.
Every link agent counted no CRC error, no NAK and no replay.

## Coverage

`make tb-cov` over the CI set: 98.8% of lines (4,426 of 4,481), with
cap_counts.sv and np_pool.sv at 100%, decode_queues.sv at 99.2% and
link_tx.sv at 99.1%. `make tb-cov-full`: the thirteen full-length cases alone
reach 96.0% (against 93.9% in release 1.0, before the caps cases), and 98.8%
together with the CI set. Alone they leave cpl_port.sv at 81.8% and
link_crc32.sv at 18.2%, whose matrix function runs at elaboration; the short
cases reach cpl_port.sv's missed lines.

## Netlist smoke test and four-state run

`make tb-netlist`: tb_smoke and tb_bar0_spi pass on the synthesized netlist (2
passed, 0 failed). `make tb-icarus`: `TEST tb_icarus PASS` and `icarus: STATUS
00000000, status LEDs 1111, alert 0`. The run ends during link training, as in
release 1.0.

## Models (`make model`)

All three models pass, and each planted bug is caught (921 s in all, with
rumur on three threads).

```
single: pass, 6005624 states in 44s of 150s
double: pass, 9047545 states in 65s of 200s
triple: pass, 3606760 states in 23s of 100s
mask: pass, 11159020 states in 84s of 260s
ignore_epoch: caught as expected (a single fault took the link down) in 1s
ignore_epoch_triple: caught as expected (a single fault took the link down) in 1s
no_control_after_resync: caught as expected (far hold mask is stale) in 0s
model errors: no error found
model abandon: no error found
model sweep: no error found
model bug1: caught: Assertion failed: build/cpl/model/bug1.m:389.7-65: stale count at the descriptor
model bug2: caught: Assertion failed: build/cpl/model/bug2.m:542.5-85: two writes to one tag SRAM bank
model bug3: caught: Assertion failed: build/cpl/model/bug3.m:448.5-69: payload without a write pointer
model bug4: caught: deadlock
model bug5: caught: Assertion failed: build/cpl/model/bug5.m:474.5-66: order queue entry whose tag was returned
model bug6: caught: build/cpl/model/bug6.m:383.22-27: read of undefined value in eff.st within rule "cycle"
model bug7: caught: Assertion failed: build/cpl/model/bug7.m:389.7-65: stale count at the descriptor
park: pass, 1929828 states in 30s of 100s
writes: pass, 2133502 states in 30s of 100s
down: pass, 2789700 states in 39s of 130s
flush: pass, 1729586 states in 24s of 80s
bug1: caught as expected (deadlock) in 12s, 1257314 states
bug2: caught as expected (marked read took a tag) in 0s, 114107 states
bug3: caught as expected (count differs from the reads outstanding) in 0s, 13344 states
bug4: caught as expected (cap exceeded at allocation) in 1s, 90635 states
bug5: caught as expected (two picks in one cycle) in 0s, 19505 states
bug6: caught as expected (hand-off above the cap) in 0s, 3378 states
bug7: caught as expected (parked read passed by a later read) in 7s, 799306 states
bug8: caught as expected (deadlock) in 1s, 122617 states
bug9: caught as expected (read passed an earlier posted write) in 0s, 4657 states
bug10: caught as expected (count differs from the reads outstanding) in 1s, 77707 states
bug11: caught as expected (completion out of hand-off order) in 3s, 329381 states
bug12: caught as expected (count below zero) in 2s, 228728 states
```

The link model's
mask size runs with one fault, one frame in flight and two changes of the
mask; the three earlier sizes keep the mask at zero (the specification, Model
checking).

## Not run or not checked

- `make ooc` is not part of the release run. The out-of-context figures of the
  changed units come from `make core-ooc` on 05a854b and `make link-ooc` on
  80b4be2, whose RTL is that of this commit, and `make cpl-ooc` on 92a72e3,
  whose completion RTL is that of this commit (the caps document, Timing and
  latency).
- The clock-cell readback is not part of `make full`. Run by hand on seed 1
  after the run (`python3 scripts/pins/read_clock_cells.py
  build/pnr/seed-1/routed.json --report build/pnr/seed-1/report.json`) it
  passes: every CLKDIVF on the index of its edge clock, all 16 ODDRX2F on the
  transmit PLL's SCLK, `clock cells: PASS`.
- Hold is as nextpnr reports it, and the SCLK-to-ECLK phase is not timed.
- No case changes the hold mask during link training.
