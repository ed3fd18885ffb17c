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
| core_clk 90 MHz in the full device | 85.06, 81.31, 82.00 and 80.87 MHz on seeds 1 to 4 of 8eff270's netlist (worst path in port 2's link transmitter output queue, 15 cells); 89.21, 89.90, 88.78 and 86.04 MHz on seeds 1 to 4 of the earlier netlist of a7bdb71 | not met | runs/2026-12-22-full-pnr-8, runs/2026-12-22-full-pnr-7 |
| tx_sclk 150 MHz | 178.7 to 190.2 MHz on the six routed seeds | met | runs/2026-12-22-full-pnr-5 |
| rx_sclk 150 MHz, four links | 175.0 to 231.8 MHz on the six routed seeds | met | runs/2026-12-22-full-pnr-5 |
| reg_clk 25 MHz | 76.5 to 81.8 MHz on the six routed seeds | met | runs/2026-12-22-full-pnr-5 |
| Hold | no hold violation printed on any routed seed | met as nextpnr reports it | runs/2026-12-21-full-pnr-1, -2 and -4, runs/2026-12-22-full-pnr-5 |
| Crossings within their routed bounds | all 44 crossings listed and within bound on the six routed seeds (receive base_reset 1.37 to 1.93 ns against 6.67), after two rows of the register file were made to name their registers as synthesis now calls them | met on the routed seeds | runs/2026-12-22-full-pnr-5 |
| core_clk units out of context at 120 MHz | link layer 124.9 to 136.8 (both ports, b698247); tracker 125.0 to 139.5, merge 155.6 to 157.2, reorder read path 180 to 184, whole port 130.2 to 133.5 (43ac737); decode 148.6 on seed 1 of db08643 (its seeds 2 and 3 were stopped) and 143.1 to 152.5 on the code just before it, arbiter 136.8 to 137.7 and register core 139.7 to 144.5 (09e1b7b) | met | runs/2026-12-21-ooc-link, runs/2026-12-21-ooc-cpl-replicas, `make core-ooc` on the commits named |
| PHY out of context at 200 MHz | receive 216.5 to 242.1, transmit 216.5 to 238.8 MHz, both lane counts | met | `make phy-ooc` on 402b70e |
| Size | 49,522 LUT4, 3,724 CCU2C, 1,155 LUT RAM, 36,103 FF, 109 EBR in synthesis; 66,802 logic cells after packing (79.9%) against the plan's 58% | over the estimate | `make synth` on c19b334 |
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
| Bitstream packs | `make bitstream` packs the committed seed of 27ea173's netlist (1,543,927 bytes, not committed) | packs; the seed misses core_clk | runs/2026-12-22-full-pnr-5 |
| Planted faults in copies of the design and constraints | 6 of 6 caught (one LPF site, tracker, decode, receive PHY, link transmitter, merge) | met | CI set, clean clone of 32ccb4c |

## Known issues

Each entry is a missed target, a failing or unrun check, a part not yet built,
or a weakness found by a test, a review or by reasoning, with its reason.

1. core_clk does not close in the full device. The landing netlist (8eff270)
   reaches 80.87 to 85.06 MHz on four seeds (runs/2026-12-22-full-pnr-8),
   down from 86.04 to 89.90 MHz on the netlist of a7bdb71
   (runs/2026-12-22-full-pnr-7, seed 2 one endpoint over by 0.01 ns). The
   worst path of every seed of the landing netlist runs from port 2's link
   transmitter output queue pointers through the fill subtract and room compare
   into the ring read enable, 15 cells with 9.0 to 9.6 ns of routing, and port
   2's link layer spreads across the die because only its receive half has a
   region. A registered form of the room flags was written and passed the link
   tests but was not run through the top-level CI set, so it does not land.
   The grouped completion frames and the shifted merge grid of 19a02df, which
   land with this commit, were timed out of context only (every core_clk unit
   121.5 MHz or more) and not placed and routed in the full device.
   Earlier attempts took core_clk from 55 to 59 MHz (floorplan only) to 78 to
   84 MHz (registers on every unit boundary) and to 86 to 90 MHz (registers
   between the halves of every link layer).
2. No seed passes the release rule, because core_clk misses on every seed.
3. The design is larger than the plan: 66,802 logic cells after packing (79.9%
   of the device, c19b334) against the plan's 58%. The pipelining of this
   work, cut-through transmit, exact completion stamps and the in-band write
   queue added about 4,000 cells to the 62,805 of runs/2026-12-21-full-pnr-4.
   At this fill the static placer's strict legalisation no longer fits the
   link-layer regions, and router1 has left one seed unrouted in each of the
   last two runs.
4. Fixed: completions reach 3.038 Gb/s at the host in tb_rate_full on
   19a02df, once the merge releases 256-byte chunks on a grid shifted to the
   read's first 128-byte boundary. The short CI case reads 3.023 Gb/s on seed
   32 but has read as low as 2.983 Gb/s on other commits, so its margin is
   small.
5. Fixed: the 128-byte read mix carries 2.716 Gb/s, within its band of 2.556
   to 2.925 (tb_rate_read128 on 19a02df).
6. Idle latency meets its targets on 19a02df (requests 492 ns, completions
   605 ns at worst). A request in the same frame as an in-band register write
   takes 486 ns at worst on 5249105 (tb_latency_register), since decode routes
   it by its own working copy of the configuration (594 ns before). The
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
