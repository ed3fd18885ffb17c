# Release 1.0: the full set from one clean checkout

This is the release run of commit 042c604. We cloned the repository into a
new folder, with no build folder and an empty HOME, and ran
`scripts/release.sh`, which runs `.ci/run`, then `make full`, then
`make model`, and changes nothing in between. Every step passed. Every clock
meets its target on the committed seed and the three others with no hold
violation, all 44 crossings are within their bounds with every arc between
clocks listed, the promised mix reaches 3.144 Gb/s of writes and 3.038 Gb/s of
completions, idle latency is 492 / 605 ns, line coverage is 98.7%, the netlist
smoke test and the four-state run pass, the bitstream packs and both models
pass and catch their planted bugs. Loaded latency misses, as the
specification derives and as `tests/known_failures.txt` lists it.

## What was run

```
git clone /work/main /tmp/rel && cd /tmp/rel
mkdir /tmp/relhome && HOME=/tmp/relhome bash scripts/release.sh
```

`scripts/release.sh` refuses to start on a non-empty build folder, a
non-empty HOME or a changed checkout. It wrote the commit, the tool versions,
a log of each step and the figures below into `build/release`. It ran from
2026-12-23 06:09:35 to 07:54:43 UTC on this machine (15 cores). During
the run the same machine also placed and routed seeds 5 to 8 of the same netlist in another
work tree (see below) and ran documentation and model work, so the elapsed
times are those of a loaded machine.

| Item | Value |
|---|---|
| Commit | 042c60444b82ae7d5c40dbdcb5d0c23f4a3e312c |
| Yosys | 0.69+post (git sha1 v0.69) with read_slang |
| nextpnr-ecp5 | 0.11.1, `--placer static --threads 1`, router1 |
| ecppack | that of the same image (it prints no version) |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| Rumur | v2025.02.02-1 (Debian) |
| Python | 3.11.7 |
| Netlist sha256 | 86d4da5d87bd0565f9b7a124c0d42e52a4d50b507574f375bd0d5e77872da53d |
| `constraints/bridge.lpf` against b59cdd9 (pins frozen) | no difference (`scripts/check_lpf_frozen.sh`, and `make lpf-frozen` in the CI set) |

## Elapsed time

| Step | Target | Result | Elapsed |
|---|---|---|---|
| `.ci/run` | the CI set (`make ci`), 18 checks | 18 passed, 0 failed | 1,190 s |
| | of which tb-ci (52 cases) / mutate / tb-planted / synth | pass | 816 / 983 / 414 / 446 s |
| `make full` | synth (the CI step's netlist, found by content) | pass | 0.1 s |
| | unit-table | pass | 7 s |
| | pnr, four seeds side by side | pass | 1,593 s |
| | tb-full, eight cases two at a time | pass, one listed miss | 2,266 s |
| | tb-cov | pass | 1,406 s |
| | tb-netlist | pass | 1,110 s |
| | tb-icarus | pass | 216 s |
| | pnr-check / pnr-controls / bitstream | pass | 44 / 31 / 3 s |
| | tb-cov-full, eight cases two at a time | pass, one listed miss | 2,311 s |
| `make full` in all | 11 targets in three stages, four at a time | 11 passed, 0 failed | 4,577 s |
| `make model` | model-link, model-link-bug, model-tracker, model-tracker-bug | pass | 540 s |
| `scripts/check_lpf_frozen.sh b59cdd9` | the LPF against the frozen pin plan | pass, empty diff | 0 s |

## Timing, four seeds

| Seed | core_clk MHz | tx_sclk MHz | rx_sclk, four links, MHz | reg_clk MHz | worst core_clk path, ns | run time, s |
|---|---|---|---|---|---|---|
| **1** | **102.34** | 186.32 | 197.63 to 217.63 | 74.17 | 9.77 | 1,494 |
| 2 | 108.51 | 195.16 | 188.01 to 221.29 | 76.27 | 9.25 | 1,508 |
| 3 | 106.27 | 180.47 | 194.40 to 226.65 | 78.68 | 9.41 | 1,511 |
| 4 | 105.06 | 175.16 | 195.85 to 217.01 | 72.88 | 9.58 | 1,429 |

Targets are 90 MHz for core_clk, 150 MHz for tx_sclk and each rx_sclk, and
25 MHz for reg_clk.

```
pnr: PASS, committed seed 1 and seed(s) [2, 3, 4] meet every check
timing: PASS, 7 clocks meet their targets, no hold violation        (each seed)
crossings: PASS, 44 crossings within their bounds, 16981 arcs all listed   (each seed)
```

nextpnr prints hold results only for failing paths, and none of the four logs
has one. The transfer from SCLK to ECLK inside the gearboxes is not timed by
nextpnr, and the timing budgets keep it as an assumed window.

Seeds 5 to 8 of the same netlist (same sha256) were placed and routed beside
the release run in the main work tree, with `make -j4 pnr-run-5 ... pnr-run-8`
and `seed_summary.py` on 042c604's RTL. They are not part of the clean-clone
run but give the spread.

| Seed | core_clk MHz | tx_sclk MHz | rx_sclk MHz | reg_clk MHz | worst core_clk path, ns |
|---|---|---|---|---|---|
| 5 | 108.74 | 172.83 | 192.64 to 223.61 | 77.13 | 9.20 |
| 6 | 105.93 | 192.20 | 192.72 to 223.66 | 73.36 | 9.44 |
| 7 | 111.38 | 185.60 | 196.93 to 222.07 | 77.07 | 8.98 |
| 8 | 108.45 | 195.12 | 194.63 to 221.93 | 78.49 | 9.22 |

Every one of those seeds also meets every clock with no hold violation and
passes the crossing check. The committed seed is the slowest of the eight on
core_clk (102.34 MHz), where on the netlist of cb394cb it was the fastest
(115.63 MHz, runs/2026-12-23-full-pnr-14). Over eight seeds the new netlist
gives 102.34 to 111.38 MHz, mean 107.1, against 101.37 to 115.63, mean 109.2,
before the link layers lost their waste. The worst paths of seed 1 are
routing: port 2's merge `release_valid` into its tracker's link-state logic
(9.77 ns, 6.91 ns of it route, 3.49 ns on the one net across the die), then
decode's write tally into its working copy's enable (9.23 ns, 7.58 ns route).

## Crossings, committed seed

`scripts/pnr/check_crossings.py` on seed 1. Every row names cells, none a
source line. Columns are the table line, the arcs it claims, the worst routed
delay and the bound.

```
line paths worst ns bound ns  result  source -> destination
  15    16    1.354    6.670  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.beat_fifo\.wr_gray_TRELLIS -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.beat_fifo\.wr_gray_r1_
  16    16    1.386    6.670  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.beat_fifo\.rd_gray_TRELLIS -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.beat_fifo\.rd_gray_w1_
  17   256    0.118   11.100  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.beat_fifo\.mem\. -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.rx_word_TRELLIS
  18    12    3.030    6.670  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.fifo_rst_n_TRELLIS -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.beat_fifo\.(u_rd_alive\.chain|rd_alive_w_TRELLIS_FF_Q$)
  19    12    1.863   11.100  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\. -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.beat_fifo\.u_wr_alive\.(chain|q_TRELLIS_FF_Q$)
  20    12    1.550   11.100  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\. -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.(trained_sync|data_mode_sync)\.chain
  21   141    1.676   11.100  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.status_sync\.hold_TRELLIS -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.
  22     4    1.589   11.100  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.status_sync\.request_TRELLIS -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.status_sync\.request_sync\.chain
  23     4    1.613    6.670  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.status_sync\.acknowledge_TRELLIS -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.status_sync\.ack_sync\.chain
  24     4    1.443   11.100  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.startup\.clock_toggle_TRELLIS -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.startup\.toggle_sync\.chain
  25     4    2.309   11.100  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.startup\.eclk_stop_TRELLIS -> ^u_io\.clocks\.g_rx\[\d\]\.rx_sync$
  26    16    2.129   11.100  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.startup\.divider_reset_TRELLIS -> ^u_io\.clocks\.g_rx\[\d\]\.rx_divider$|^(up|dn)_rx_data\[\d\]\$tr_io\$IOL$
  27    12    2.090    6.670  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.core_reset_local_TRELLIS -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.base_reset\.
  28    12    2.734    6.670  PASS    ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.startup\.release_capture_TRELLIS -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.(capture_reset\.|beat_fifo\.u_wr_alive\.d_TRELLIS)
  31    16    1.409    6.670  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.beat_fifo\.wr_gray_TRELLIS -> ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.beat_fifo\.wr_gray_r1_
  32    16    1.163    6.670  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.beat_fifo\.rd_gray_TRELLIS -> ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.beat_fifo\.rd_gray_w1_
  33   384    3.648    6.670  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.beat_fifo\.mem\. -> ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.
  34    12    1.946    6.670  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.beat_fifo\.u_wr_alive\.d_TRELLIS -> ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.beat_fifo\.u_wr_alive\.(chain|q_TRELLIS_FF_Q$)
  35    12    2.216   11.100  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.beat_fifo\.rd_rst_n_TRELLIS -> ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.beat_fifo\.(u_rd_alive\.chain|rd_alive_w_TRELLIS_FF_Q$)
  36    36    1.319    6.670  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.control_sync\.hold_TRELLIS -> ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.
  37     4    1.111    6.670  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.control_sync\.request_TRELLIS -> ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.control_sync\.request_sync\.chain
  38     4    1.131   11.100  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.control_sync\.acknowledge_TRELLIS -> ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.control_sync\.ack_sync\.chain
  39     4    1.378   11.100  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.data_mode_TRELLIS -> ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.data_mode_sync\.chain
  40    12    1.995    6.670  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.core_reset_local_TRELLIS -> ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.(data_reset\.chain|beat_fifo\.rd_rst_n)
  41    12    2.153   11.100  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.tx_reset_local_TRELLIS -> ^u_io\.(up_tx|g_port\[\d\]\.tx)\.core\.(write_reset\.chain|beat_fifo\.u_wr_alive\.d_TRELLIS)
  44     2    1.584    6.670  PASS    ^u_io\.tx_startup\.eclk_stop_TRELLIS -> ^u_io\.clocks\.tx_sync_bank[67]$
  45    16    2.316    6.670  PASS    ^u_io\.(up_tx|g_port\[\d\]\.tx)\.link_serializer_reset_TRELLIS -> ^(up|dn)_tx_(data|clk)\[?\d?\]?\$tr_io\$IOL$
  48     1    1.151   40.000  PASS    ^u_regs\.u_core\.ib_req_TRELLIS -> ^u_regs\.u_sync_ib_req\.chain
  49  8147   12.888   40.000  PASS    ^u_regs\.u_core\.ib_(addr|wdata|write)_TRELLIS -> ^u_regs\.(u_bank\.|reg_ib_req_s|reg_fetch_ack_s)
  50     1    1.111   11.100  PASS    ^u_regs\.u_bank\.ib_ack_TRELLIS -> ^u_regs\.u_sync_ib_ack\.chain
  51    32    1.848   22.200  PASS    ^u_regs\.u_bank\.ib_rdata_TRELLIS -> ^u_regs\.u_core\.bar0_rdata_TRELLIS
  52     1    1.139   11.100  PASS    ^u_regs\.u_bank\.pub_req_TRELLIS -> ^u_regs\.u_sync_pub_req\.chain
  53   932    5.640   22.200  PASS    ^u_regs\.u_bank\.pub_ -> ^u_regs\.u_core\.
  54     2    1.534   40.000  PASS    ^u_regs\.u_core\.(pub_ack|shadow_valid)_TRELLIS -> ^u_regs\.u_sync_(pub_ack|shadow_valid)\.chain
  55     1    1.374   11.100  PASS    ^u_regs\.u_bank\.fetch_req_TRELLIS -> ^u_regs\.u_sync_fetch_req\.chain
  56  6754    8.753   22.200  PASS    ^u_regs\.u_bank\.fetch_addr_TRELLIS -> ^u_regs\.u_core\.
  57     1    1.219   40.000  PASS    ^u_regs\.u_core\.fetch_ack_TRELLIS_FF_Q$ -> ^u_regs\.u_sync_fetch_ack\.chain
  58    32    2.042   40.000  PASS    ^u_regs\.u_core\.fetch_data_TRELLIS -> ^u_regs\.u_bank\.
  59     4    1.407   11.100  PASS    ^u_regs\.(u_sync_clear|g_retrain\[\d\]\.u_sync_retrain)\.src_toggle -> ^u_regs\.(u_sync_clear|g_retrain\[\d\]\.u_sync_retrain)\.u_sync\.chain
  60     1    1.110   40.000  PASS    ^regs_rst_n_replica_TRELLIS_FF_Q$ -> ^u_regs\.u_sync_core_alive\.chain
  61     1    1.103   11.100  PASS    ^reg_rst_n_TRELLIS_FF_Q$ -> ^u_regs\.u_sync_reg_alive\.chain
  64     3    3.384   20.000  PASS    ^spi_(sck|cs_n|mosi)\$tr_io$ -> ^u_regs\.u_spi\.u_(sck|cs|mosi)\.chain
  65    15    6.273        -  LISTED  ^board_reset_n\$tr_io$|^u_io\.clocks\.(core|tx)_pll$ -> ^u_io\.(core|reg|tx)_reset\.chain_TRELLIS|^(core|reg)_rst_n_TRELLIS_FF_Q$|^u_io\.g_port\[0\]\.tx\.core\.tx_rst_n_TRELLIS_FF_Q$
  66     2    6.019        -  LISTED  ^board_reset_n\$tr_io$ -> ^u_io\.clocks\.(core|tx)_pll$
crossings: PASS, 44 crossings within their bounds, 16981 arcs all listed
```

`make pnr-controls` on seed 1 (`scripts/pnr/crossing_controls.py`):

```
crossing-controls: each of 44 rows dropped alone leaves arcs unlisted
crossing-controls: row dropped (line 49, 8147 arcs, worst 12.888 ns): the check fails as it must
crossing-controls: bound halved (line 49, 8147 arcs, worst 12.888 ns): the check fails as it must
crossing-controls: PASS
```

## Resources

```
TRELLIS_COMB     68526 /   83640   81.9%
TRELLIS_FF       36976 /   83640   44.2%
TRELLIS_RAMW      1094 /   10455   10%
DP16KD             109 /     208   52.4%
TRELLIS_IO          43 /     365   11.8%
EHXPLLL              2 /       4   50.0%
ECLKSYNCB            6 /      10   60.0%
CLKDIVF              4 /       4  100.0%
DCCA                 7 /      56   12%
```

Synthesis: 52,236 LUT4, 3,364 CCU2C, 1,094 LUT RAM, 36,976 flip-flops and 109
EBRs. Packing: 68,526 logic cells (81.9%), against 70,826 (84%) on cb394cb.

## Cells by unit (`make unit-table`)

```
======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========
Unit                                     LUT4  CCU2C LUT RAM FF    EBR I/O, clock logic cells LUT est. over  EBR est.
======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========
upstream link port                        5705   441     140  3862   4          0        7427     4000  +86%       10
downstream link port 0                    4608   323     105  3146   2          0        5884     2800 +110%        6
downstream link port 1                    4607   323     105  3145   2          0        5883     2800 +110%        6
downstream link port 2                    4595   323     105  3145   2          0        5871     2800 +110%        6
request decode and queues                 3225   477     118  3824   8          0        4887     4500   +9%        8
tracker 0                                 6051   219     133  3163   3          0        7287     5000  +46%        8
tracker 1                                 6069   217     133  3163   3          0        7301     5000  +46%        8
tracker 2                                 6057   219     133  3163   3          0        7293     5000  +46%        8
reorder buffer and merge 0                2356   153      25  2167  26          0        2812     3500  -20%       24
reorder buffer and merge 1                2356   153      25  2167  26          0        2812     3500  -20%       24
reorder buffer and merge 2                2362   153      25  2167  26          0        2818     3500  -19%       24
completion arbiter                         704    15      24   170   0          0         878     2500  -65%        0
register file, SPI, counters, histograms  3481   345      23  3632   4          0        4309     3500  +23%        4
of which counters and histograms           816    92      12   759   4          0        1072
PHY and clock cells                          7     3       0    17   0         54          13
top level                                   53     0       0    45   0          0          53
======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========
total                                    52236  3364    1094 36976 109         54       65528    48400  +35%      136
======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========
unit-table: a unit without cells is refused (build/synth/bridge_top.json: no cells in unit 'downstream link port 1', its instance names have changed)
unit-table: a cell of no unit is refused (build/synth/bridge_top.json: 1 cells in no unit, e.g. u_spare.extra_LUT4_Z)
```

doc/floorplan.rst, section Resources by unit, gives the reason for each unit
more than 20% over its estimate and the savings not made.

## Rates and latency, full-length cases (`make tb-full`)

Rates are payload at the host over 1 ms after 600 µs of warm-up (300 µs after 50 µs for tb_latency_load). Latency is per port.

tb_rate_full:

```
RATE writes      measured 3.144 Gb/s (ports 1.047 1.049 1.049), predicted 3.141, band 3.000 to 3.236, in-flight change 0.002 Gb/s
RATE completions measured 3.038 Gb/s (ports 1.017 1.019 1.002), predicted 3.050, band 3.000 to 3.141, in-flight change 0.108 Gb/s
LATENCY port 0 request    n  1242  min   396  median 11097  p90 12181  p99 12775  max 13205  mean  9389 ns,   0.2% under 500 ns
LATENCY port 0 completion n  1237  min   437  median  6897  p90 17396  p99 23389  max 27982  mean  8017 ns,   7.4% under 800 ns
LATENCY port 1 request    n  1242  min   409  median 11127  p90 12403  p99 13298  max 13618  mean  9553 ns,   0.2% under 500 ns
LATENCY port 1 completion n  1232  min   430  median  5278  p90 15676  p99 24994  max 30835  mean  6989 ns,   8.6% under 800 ns
LATENCY port 2 request    n  1242  min   409  median 11488  p90 13103  p99 14206  max 14578  mean  9897 ns,   0.2% under 500 ns
LATENCY port 2 completion n  1234  min   441  median  6495  p90 16974  p99 25040  max 29254  mean  7805 ns,   8.0% under 800 ns
```

tb_rate_read256:

```
RATE writes      measured 3.035 Gb/s (ports 1.012 1.012 1.012), predicted 3.032, band 3.000 to 3.123, in-flight change -0.002 Gb/s
RATE completions measured 3.032 Gb/s (ports 1.014 1.009 1.010), predicted 3.140, band 3.000 to 3.234, in-flight change -0.003 Gb/s
LATENCY port 0 request    n  1598  min   420  median  2070  p90  3274  p99  3499  max  3708  mean  2213 ns,   0.1% under 500 ns
LATENCY port 0 completion n  1224  min   427  median   868  p90  1552  p99  2235  max  3287  mean   929 ns,  47.5% under 800 ns
LATENCY port 1 request    n  1598  min   405  median 13914  p90 15659  p99 16466  max 17043  mean 12179 ns,   0.1% under 500 ns
LATENCY port 1 completion n  1196  min   431  median   819  p90  1503  p99  2231  max  2692  mean   878 ns,  49.3% under 800 ns
LATENCY port 2 request    n  1598  min   432  median 14466  p90 15558  p99 16099  max 16539  mean 12487 ns,   0.1% under 500 ns
LATENCY port 2 completion n  1200  min   433  median   964  p90  1464  p99  1929  max  2368  mean   919 ns,  42.2% under 800 ns
```

tb_rate_read256u:

```
RATE writes      measured 3.060 Gb/s (ports 1.020 1.020 1.020), predicted 3.056, band 2.751 to 3.148, in-flight change -0.002 Gb/s
RATE completions measured 2.971 Gb/s (ports 0.993 0.989 0.989), predicted 2.980, band 2.682 to 3.069, in-flight change 0.089 Gb/s
LATENCY port 0 request    n  1604  min   408  median  7493  p90  8653  p99 14215  max 20337  mean  6956 ns,   0.1% under 500 ns
LATENCY port 0 completion n  1604  min   435  median  3452  p90  8335  p99 11518  max 14102  mean  4122 ns,   7.9% under 800 ns
LATENCY port 1 request    n  1604  min   394  median  7214  p90  8827  p99 12749  max 15469  mean  6883 ns,   0.1% under 500 ns
LATENCY port 1 completion n  1604  min   430  median  3515  p90  8167  p99 12422  max 16816  mean  4178 ns,   5.3% under 800 ns
LATENCY port 2 request    n  1604  min   421  median  7504  p90  9420  p99 12926  max 17021  mean  7209 ns,   0.1% under 500 ns
LATENCY port 2 completion n  1604  min   435  median  3627  p90  8097  p99 11421  max 14009  mean  4086 ns,   6.0% under 800 ns
```

tb_rate_read128:

```
RATE writes      measured 2.716 Gb/s (ports 0.905 0.905 0.905), predicted 2.880, band 2.592 to 2.966, in-flight change 0.000 Gb/s
RATE completions measured 2.716 Gb/s (ports 0.907 0.903 0.905), predicted 2.840, band 2.556 to 2.925, in-flight change 0.000 Gb/s
LATENCY port 0 request    n  2130  min   391  median  1248  p90  2402  p99  3070  max  3935  mean  1404 ns,   6.2% under 500 ns
LATENCY port 0 completion n  2138  min   427  median   999  p90  1683  p99  2541  max  3577  mean  1077 ns,  29.3% under 800 ns
LATENCY port 1 request    n  2130  min   393  median  1423  p90  2330  p99  2861  max  6203  mean  1441 ns,   6.9% under 500 ns
LATENCY port 1 completion n  2107  min   429  median  1002  p90  1700  p99  2539  max  3592  mean  1070 ns,  31.8% under 800 ns
LATENCY port 2 request    n  2130  min   392  median  1745  p90  2819  p99  3710  max  5298  mean  1763 ns,   6.7% under 500 ns
LATENCY port 2 completion n  2073  min   429  median  1051  p90  1742  p99  2640  max  3964  mean  1119 ns,  25.3% under 800 ns
```

tb_latency_idle:

```
LATENCY port 0 request    n    40  min   400  median   466  p90   486  p99   492  max   492  mean   448 ns, 100.0% under 500 ns
LATENCY port 0 completion n    60  min   430  median   454  p90   556  p99   584  max   602  mean   469 ns, 100.0% under 800 ns
LATENCY port 1 request    n    40  min   399  median   464  p90   485  p99   492  max   492  mean   447 ns, 100.0% under 500 ns
LATENCY port 1 completion n    60  min   433  median   454  p90   469  p99   564  max   570  mean   460 ns, 100.0% under 800 ns
LATENCY port 2 request    n    40  min   397  median   464  p90   484  p99   490  max   490  mean   447 ns, 100.0% under 500 ns
LATENCY port 2 completion n    60  min   434  median   453  p90   503  p99   592  max   605  mean   466 ns, 100.0% under 800 ns
```

tb_latency_load:

```
RATE writes      measured 3.140 Gb/s (ports 1.051 1.044 1.044), predicted 3.141, band 3.000 to 3.236, in-flight change 0.055 Gb/s
RATE completions measured 3.018 Gb/s (ports 1.011 1.010 0.997), predicted 3.050, band 3.000 to 3.141, in-flight change 0.177 Gb/s
LATENCY port 0 request    n   279  min   398  median  3524  p90  6255  p99  7107  max  7521  mean  3645 ns,   0.7% under 500 ns
LATENCY port 0 completion n   275  min   427  median  1187  p90  2382  p99  3308  max  3787  mean  1311 ns,  24.0% under 800 ns
LATENCY port 1 request    n   279  min   412  median  3767  p90  6376  p99  7228  max  8321  mean  3822 ns,   0.7% under 500 ns
LATENCY port 1 completion n   279  min   434  median  1163  p90  2511  p99  3528  max  3915  mean  1341 ns,  24.0% under 800 ns
LATENCY port 2 request    n   279  min   412  median  3953  p90  6508  p99  7094  max  7201  mean  3997 ns,   0.7% under 500 ns
LATENCY port 2 completion n   278  min   436  median  1482  p90  2823  p99  4663  max  5556  mean  1673 ns,  16.9% under 800 ns
```

tb_latency_load fails as a listed miss: at the promised load 0.7% of requests
meet 500 ns on each port and 24.0 / 24.0 / 16.9% of completions meet 800 ns.
The specification's queueing arithmetic (Sizes and margins) derives this, and
the figures are the same to the digit as on 952fb94 and cb394cb
(runs/2026-12-23-rate-4). Every RATE and LATENCY line of the other cases is
also the same as there.

tb_regs_spi_all and tb_traffic/long pass. tb_traffic/long sent 9,017 requests
(3,608 writes) over 4 ms, and every link agent counted no CRC error, no NAK
and no replay.

## Coverage

| File | CI set (`make tb-cov`) | full-length alone | both (`make tb-cov-full`) |
|---|---|---|---|
| rtl/bridge_top.sv | 100.0% | 100.0% | 100.0% |
| rtl/common/async_fifo.sv | 100.0% | 100.0% | 100.0% |
| rtl/common/pulse_sync.sv | 100.0% | 100.0% | 100.0% |
| rtl/common/reset_sync.sv | 100.0% | 100.0% | 100.0% |
| rtl/common/sdp_ram.sv | 100.0% | 100.0% | 100.0% |
| rtl/common/sync_bit.sv | 100.0% | 100.0% | 100.0% |
| rtl/core/block_ram.sv | 100.0% | 100.0% | 100.0% |
| rtl/core/commit_fifo.sv | 100.0% | 100.0% | 100.0% |
| rtl/core/cpl_arbiter.sv | 100.0% | 100.0% | 100.0% |
| rtl/core/decode_queues.sv | 99.2% | 94.1% | 99.2% |
| rtl/core/lut_fifo.sv | 100.0% | 100.0% | 100.0% |
| rtl/core/np_pool.sv | 100.0% | 97.7% | 100.0% |
| rtl/core/port_queues.sv | 96.6% | 92.4% | 96.6% |
| rtl/core/ram_reader.sv | 100.0% | 100.0% | 100.0% |
| rtl/core/rx_buffer.sv | 100.0% | 93.5% | 100.0% |
| rtl/cpl/cpl_merge.sv | 99.7% | 90.3% | 99.7% |
| rtl/cpl/cpl_port.sv | 100.0% | 81.8% | 100.0% |
| rtl/cpl/cpl_rob.sv | 100.0% | 100.0% | 100.0% |
| rtl/cpl/cpl_tracker.sv | 98.8% | 97.1% | 98.8% |
| rtl/io/bridge_io.sv | 100.0% | 100.0% | 100.0% |
| rtl/link/link_crc32.sv | 18.2% | 18.2% | 18.2% |
| rtl/link/link_layer.sv | 100.0% | 87.9% | 100.0% |
| rtl/link/link_rx.sv | 98.6% | 92.3% | 98.6% |
| rtl/link/link_tx.sv | 99.1% | 92.5% | 99.1% |
| rtl/phy/phy_bus_sync.sv | 100.0% | 100.0% | 100.0% |
| rtl/phy/phy_rx_core.sv | 96.3% | 95.8% | 96.3% |
| rtl/phy/phy_rx_gearbox.sv | 90.9% | 90.9% | 90.9% |
| rtl/phy/phy_rx_lane.sv | 100.0% | 99.0% | 100.0% |
| rtl/phy/phy_rx_startup.sv | 100.0% | 95.6% | 100.0% |
| rtl/phy/phy_tx.sv | 100.0% | 100.0% | 100.0% |
| rtl/phy/phy_tx_core.sv | 98.5% | 97.0% | 98.5% |
| rtl/phy/phy_tx_startup.sv | 100.0% | 100.0% | 100.0% |
| rtl/reg/counter_bank.sv | 100.0% | 90.8% | 100.0% |
| rtl/reg/histogram_bank.sv | 97.6% | 94.1% | 97.6% |
| rtl/reg/reg_bank.sv | 98.4% | 89.1% | 98.4% |
| rtl/reg/reg_core.sv | 99.0% | 96.1% | 99.0% |
| rtl/reg/regfile.sv | 100.0% | 100.0% | 100.0% |
| rtl/reg/spi_slave.sv | 100.0% | 91.7% | 100.0% |
| total | 98.7% | 93.9% | 98.7% |

Every file of the CI set is at 90% or more but link_crc32.sv, whose matrix
function runs at elaboration and so leaves 9 of its 11 lines unhit in
simulation. Alone, the full-length cases leave cpl_port.sv, link_layer.sv and
reg_bank.sv below 90%; the short cases reach their missed lines.

## Netlist smoke test and four-state run

`make tb-netlist`: tb_smoke and tb_bar0_spi pass on the synthesized netlist
(2 passed, 0 failed), with our DP16KD model in place of the library's empty
one. `make tb-icarus`: the Icarus run of the netlist ends at 86.4 µs with
`TEST tb_icarus PASS` and `icarus: STATUS 00000000, status LEDs 1111, alert 0`,
with no unknown control output after reset. The run ends during link
training, so it says nothing about data mode.

## Bitstream

`make bitstream` packs the committed seed into a compressed bitstream of
1,561,035 bytes (not committed).

## Models (`make model`)

Both models pass, and each planted bug is caught (540 s in all, with rumur
run on three threads).

```
single: pass, 6520680 states in 45s of 150s
double: pass, 10747669 states in 69s of 200s
triple: pass, 3988279 states in 24s of 100s
ignore_epoch: caught as expected (a single fault took the link down) in 1s
ignore_epoch_triple: caught as expected (a single fault took the link down) in 0s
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
```

The tracker model explored 1,126,227 states (errors, 39 s), 483,716
(abandon, 17 s) and 498,405 (sweep, 16 s). The link model's three-fault size
runs with one unacknowledged frame per end; the specification (Model
checking) says what that leaves out and why.

## Not run or not checked

- The clock-cell readback (`scripts/pins/read_clock_cells.py`) is not part of
  `make full`. Run by hand on seeds 1 and 5 it passes, with every CLKDIVF on
  the index of its edge clock, port 1 on bank 2 ECLK0 and port 2 on ECLK1.
- Hold is as nextpnr reports it, and the SCLK-to-ECLK phase is not timed.
- `make ooc` is not part of the release run; the out-of-context figures of the
  README name their own commits.
- The PHY loopback at 28 UI of lane skew is not part of `make full`.
