# Three-port transaction bridge on the LFE5U-85F

This is the production image of a transaction bridge for the LFE5U-85F (speed
grade 8, CABGA381). One upstream LVDS link from the switch ASIC (six data
pairs and a forwarded clock each way) fans out to three downstream LVDS links
to endpoint controllers (two data pairs and a clock each way), all at
600 Mb/s per lane. Requests are routed by address windows. Reads get a local
tag on their port, the endpoints answer in 128-byte split completions, and
each port's tracker and 48 KB reorder buffer merge them back, in request
order and in pieces of up to 256 bytes, under the host's requester ID and
tag. A register file in an 8 KB BAR0 window is reachable in-band and over
SPI. A lost downstream link answers every request outstanding to it with an
error completion within 20 µs while the other ports carry on.

The design is written in SystemVerilog and built with Yosys (read_slang,
synth_ecp5 -nowidelut), nextpnr-ecp5 and ecppack. It is tested under
Verilator against our own models of the geared I/O primitives, a bit-level
LVDS channel and behavioural far ends, and the link protocol and the tracker
pipeline are model-checked in Murphi.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | formats, link and transaction rules, derived sizes and margins |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/pinout.rst | frozen pin and bank plan |
| doc/clocks_resets.rst | clocks, PLL settings, every crossing and its bound, resets |
| doc/timing_budgets.rst | budgets of the external interfaces, assumed figures marked |
| doc/floorplan.rst | placement regions |
| doc/design_review.rst | faults found in the plan, their fixes and covers |
| runs/ | run records with report excerpts and placement pictures |

## Building and testing

The test command, which CI runs through `.ci/run`, is

```
make ci
```

It lints the whole design, runs every unit test and the bit-level one-link
test, runs the short top-level testbench cases (traffic, resets, lost links,
registers, counters, histograms and error paths) and the planted
reference-model faults, synthesizes the whole design, packs it for the
device, and plants the faults of `scripts/mutate/faults.tsv` in copies of the
tree, each of which must be caught. It ends with one line `N passed, M
failed`. Checks and testbench cases listed in `tests/known_failures.txt`
still run and are reported with their reason, but do not fail the run, and a
listed case that passes fails it, so the list stays current.

| Target | What it runs |
|---|---|
| `make full` | place and route on the committed seed and three others, timing and crossing checks, long simulations, coverage, the netlist smoke test, the four-state run, the bitstream |
| `make model` | the Murphi models of the link replay protocol and the tracker pipeline (needs Debian's rumur) |
| `make ooc` | out-of-context timing of each unit |
| `make ring-pnr` | the I/O-ring build that proved the pin plan |

The FPGA tools are those of this machine's image: Yosys 0.69 with read_slang,
nextpnr-ecp5 0.11.1, ecppack and the Trellis database, Verilator 5.046 and
Icarus Verilog 13. `.ci/run` installs the Debian packages it needs and fails
if one of these tools is missing. `build/` may be a link to a cache folder;
every stage is redone when the content of its inputs changes.

## Status

Figures come from the runs named beside them. `runs/` holds each record with
its commands, report excerpts and placement picture.

| Target (the specification's) | Figure | State | Run |
|---|---|---|---|
| Pin and bank plan frozen, every clock cell placed | all 16 transmit and 16 receive pairs, 2 PLLs, 6 ECLKSYNCB, 4 CLKDIVF, ECLKBRIDGECS placed and routed, every ring clock met | met | runs/2026-12-21-io-ring, commit b59cdd9 |
| Single transmit clock from the PLL | all 16 ODDRX2F pack, place and route on tx_sclk from CLKOS; the SCLK-to-ECLK phase is not timed by nextpnr and stays assumed | met, phase assumed | runs/2026-12-21-io-ring |
| core_clk 90 MHz in the full device | 90.69, 92.75, 89.01 and 94.98 MHz on seeds 1 to 4 of 0301ec3's netlist; the committed seed and seeds 2 and 4 meet it, seed 3 misses by 0.16 ns | met on the committed seed and two others | runs/2026-12-22-full-pnr-9 |
| tx_sclk 150 MHz | 162.97 to 168.75 MHz on four seeds | met | runs/2026-12-22-full-pnr-9 |
| rx_sclk 150 MHz, four links | 172.2 to 227.2 MHz on four seeds | met | runs/2026-12-22-full-pnr-9 |
| reg_clk 25 MHz | 75.44 to 76.12 MHz on four seeds | met | runs/2026-12-22-full-pnr-9 |
| Hold | no hold violation printed on any of the four seeds | met as nextpnr reports it | runs/2026-12-22-full-pnr-9 |
| Crossings within their routed bounds | all 44 crossings listed and within bound on the four seeds, every arc of the netlist listed | met | runs/2026-12-22-full-pnr-9 |
| core_clk units out of context at 120 MHz | link layer 124.9 to 136.8 (both ports, b698247); tracker 125.0 to 139.5, merge 155.6 to 157.2, reorder read path 180 to 184, whole port 130.2 to 133.5 (43ac737); decode 148.6 on seed 1 of db08643 (its seeds 2 and 3 were stopped) and 143.1 to 152.5 on the code just before it, arbiter 136.8 to 137.7 and register core 139.7 to 144.5 (09e1b7b) | met | runs/2026-12-21-ooc-link, runs/2026-12-21-ooc-cpl-replicas, `make core-ooc` on the commits named |
| PHY out of context at 200 MHz | receive 216.5 to 242.1, transmit 216.5 to 238.8 MHz, both lane counts | met | `make phy-ooc` on 402b70e |
| Size | 51,210 LUT4, 3,926 CCU2C, 1,160 LUT RAM, 37,228 FF, 109 EBR in synthesis; 69,124 logic cells after packing (82%) against the plan's 58% | over the estimate | `make synth` on 0301ec3, runs/2026-12-22-full-pnr-9 |
| 3.0 Gb/s of payload each way, 256-byte writes and 512-byte reads at any dword alignment, spread over the three ports | completions 3.038 Gb/s (tb_rate_full); earlier 2.982 on 5bdd94f | met | tb_rate_full on 19a02df, the design that lands |
| Other mixes of the rate table within their predicted band | 128-byte reads 2.716 Gb/s within the band 2.556 to 2.925; the 256-byte mixes 3.031 (aligned) and 2.974 (not aligned) on 0739c06, not rerun | 128-byte mix met; 256-byte mixes not rerun on the landing design | tb_rate_read128 on 19a02df |
| Request under 500 ns, completion under 800 ns (idle) | request worst 492 ns (mean 470), completion worst 605 ns, in tb_latency_idle (seed 52) and its short case | met | tb_latency_idle on 19a02df |
| The same at the promised load | 0.7% of requests under 500 ns; 17 to 24% of completions under 800 ns, completion medians 1.16 to 1.48 µs | not met, and contradicts the rate (recorded in the specification) | tb_latency_load on 19a02df |
| Every outstanding request of a lost port answered within 20 µs | tb_lost_link_one, tb_lost_link_all, tb_stuck_rx_ones, tb_stuck_rx_zeros pass; limits can be set so that 227 completions are owed (design review row 23) | met in simulation for the limits tested | CI set, clean clone of 32ccb4c |
| Each clock domain's reset alone, in mid-traffic, with an access in the first cycle after it | core, register bus, transmit and all four receive domains pass, except the upstream receive reset, where the FIFO hands the core one beat in the two cycles the reset takes to reach its reader | upstream receive reset not met | CI set, clean clone of 32ccb4c |
| Short top-level cases (training, sizes, alignment, stalls, errors, resets, drifting clocks, lost links, registers, counters, histograms) | 49 cases: 42 passed and 7 failed, 6 of them listed misses (rate, idle and register-write latency, the upstream receive reset, request histograms, credit withholding) and tb_counters, listed since (item 9) | not met, every failure listed | CI set, clean clone of 32ccb4c |
| A completion merged in the wrong order or with a wrong count fails the testbench | every planted reference-model and guard fault caught | met | CI set, clean clone of 32ccb4c |
| Link protocol and tracker pipeline model-checked | model-link passes at one, two and three faults and catches its planted bug; model-tracker passes three configurations and catches seven planted bugs | met | `make model-link` on 6577956 (model/link.m unchanged since) and `make model-tracker` on 43ac737 |
| Line coverage 90% | 98.2% over the CI set, every file at 90% or more except link_crc32.sv (an elaboration-time function); 93.2% over the full-length runs alone | met for the CI set | `make tb-cov` and `make tb-cov-full` on d3a3086 |
| Netlist smoke test | tb_smoke and tb_bar0_spi pass on the synthesized netlist, with our DP16KD model in place of the library's empty one | met | `make tb-netlist` on the netlist of c19b334 |
| Four-state run without unknown control outputs after reset | passes; the 60 µs run ends during link training | met for reset and training | `make tb-icarus` on d3a3086 |
| Bitstream packs | `make bitstream` packs the committed seed of 0301ec3's netlist (1,564,942 bytes, not committed) | met | runs/2026-12-22-full-pnr-9 |
| Planted faults in copies of the design and constraints | 6 of 6 caught (one LPF site, tracker, decode, receive PHY, link transmitter, merge) | met | CI set, clean clone of 32ccb4c |

## Known issues

Each entry is a missed target, a failing or unrun check, a part not yet built,
or a weakness found by a test, a review or by reasoning, with its reason.

1. core_clk closes with little margin. The netlist of 0301ec3 meets 90 MHz
   on the committed seed (90.69 MHz) and on seeds 2 and 4 (92.75, 94.98), and
   misses by 0.16 ns on seed 3 (89.01 MHz, four endpoints), in
   runs/2026-12-22-full-pnr-9. Its worst paths run from the merge's copies of
   the upstream purge and of the port's link state into the merge state (12 to
   17 cells) and through the upstream receiver's two-word framer (14 cells),
   with 70 to 79% of each path in routing. Earlier netlists reached 55 to 59
   MHz (floorplan only), 78 to 84 MHz (registers on every unit boundary), 86 to
   90 MHz (registers between the halves of every link layer) and 81 to 85 MHz
   (cut-through of every TLP, runs/2026-12-22-full-pnr-8).
2. Seed 3 of the four misses core_clk, so a change of the netlist can move the
   committed seed across the target. Every later netlist must be placed and
   routed again before it lands.
3. The design is larger than the plan: 69,124 logic cells after packing (82%
   of the device, 0301ec3) against the plan's 58%. The pipelining for timing,
   cut-through transmit, grouped completion frames, exact completion stamps and
   the in-band write queue added about 6,300 cells to the 62,805 of
   runs/2026-12-21-full-pnr-4. At this fill the static placer's strict
   legalisation does not fit regions around whole link layers well (88.3 and
   89.8 MHz against 90.7 and 92.8 with the receive halves only, in
   runs/2026-12-22-full-pnr-9).
4. Fixed: completions reach 3.038 Gb/s at the host in tb_rate_full on
   19a02df, once the merge releases 256-byte chunks on a grid shifted to the
   read's first 128-byte boundary. The short CI case reads 3.023 Gb/s on seed
   32 but has read as low as 2.983 Gb/s on other commits, so its margin is
   small.
5. Fixed: the 128-byte read mix carries 2.716 Gb/s, within its band of 2.556
   to 2.925 (tb_rate_read128 on 19a02df).
6. Idle latency meets its targets on 19a02df (requests 492 ns, completions
   605 ns at worst), but a request in the same frame as an in-band register
   write takes 594 ns against 500 ns (tb_latency_register, a listed miss). The
   slowest idle completion is now the second one of a commit whose first is
   under 11 dwords and so leads no grouped frame; it waits about 200 ns in the
   merge.
7. Loaded latency: at the promised load 0.7% of requests meet 500 ns and 17
   to 24% of completions meet 800 ns (tb_latency_load on 19a02df), which the
   specification's queueing arithmetic derives and records as a contradiction
   between the rate and the latency targets.
8. Fixed: tb_reset_rx_up passes in `make tb-ci` on 8eff270, since every
   asynchronous FIFO now bridges its reset to the read side.
9. tb_counters passes in `make tb-ci` on 8eff270. The unplanted bad-CRC
   frames were not seen again after the transmitter's beat deadlines were
   derived, but no long run was made to show they are gone.
10. Fixed: tb_histogram passes in `make tb-ci` on 8eff270.
11. tb_port_down_rate passes in `make tb-ci` on 8eff270.
12. Fixed: tags in use are capped at 128, and tb_limit_sweep passes in
    `make tb-ci` on 8eff270.
13. Fixed: a read during a counter clear returns 0, and tb_clear_read
    passes in `make tb-ci` on 8eff270.
14. With the promised mix the bridge acks almost every endpoint completion
    frame in its own control frame, 1.8% of the bridge-to-endpoint link, which
    the request-direction arithmetic leaves out (design review row 20).
15. The upstream posted credits are shared by the three ports, so an endpoint
    that withholds its credits blocks posted writes to the other ports at the
    host (doc/interface.rst states this). Writes to a down or disabled port are
    dropped at decode and no longer hold the credits.
16. The link transmitter relies on the PHY's FIFO holding two or three beats
    when a frame starts, because its CRC word follows the last TLP beat three
    core cycles later. An underrun would cost a bad-CRC frame and a replay, not
    wrong data. The top-level idle case saw none after cut-through was limited
    to TLPs of eight beats or more, but item 9 may be one.
17. The link counters are counted in the register file's RAM and lag the
    events by about 50 core cycles. SPI configuration changes wait while
    in-band configuration writes are queued, up to 6.4 µs.
18. Hold is checked by nextpnr's convention of printing only failing hold
    paths. The transfer from SCLK to ECLK inside the gearboxes is not timed by
    nextpnr and stays an assumed figure in the timing budgets; the gearbox
    models stop on an SCLK edge more than 1.2 ns from an ECLK edge.
19. A lane skew beyond 32 UI leaves a link trained but never in data mode. It
    fails safe, and the requirement is 8 UI; the PHY loopback passes 28 UI.
20. The three-fault run of the link model takes about 126 s of its 160 s limit
    on an idle machine, so on a loaded machine it can time out, which counts as
    a failure.
21. The full-length runs reach 93.2% of the lines alone; SPI, register,
    link-loss and sweep lines are reached only by the short cases.
    link_crc32.sv stays at 18.2% because its matrix function runs at
    elaboration.
22. The completion stamps are exact while fewer than 1,023 frames commit after
    the needed one; beyond that a completion reads at least 2,048 cycles old
    and lands in the last bin. No case reaches that limit.
23. The CI set took 1,034 s on a clean clone of 70896ab, after the
    testbench's coroutine files were compiled at -O0. `make tb-ci` on 8eff270
    gave 50 passed and 2 listed misses (tb_latency_register 594 ns,
    tb_latency_idle/short completions 1,061 ns). No CI run was made on the
    landing commit itself.
24. The heap placer cannot place this design with its regions: it stops at its
    first legalisation, and with a near-unbounded attempt limit it was still
    legalising after 30 minutes (runs/2026-12-21-full-pnr-4).
