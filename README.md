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
synth_ecp5 -nowidelut, each core_clk unit mapped to LUTs on its own),
nextpnr-ecp5 and ecppack. It is tested under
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
On a clean clone of 444525d with an empty HOME the whole set took 1,193 s on
this machine's 15 cores, with 16 checks passed and none failed.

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
| core_clk 90 MHz in the full device | 115.63 MHz on the committed seed of cb394cb's netlist and 101.37 to 111.89 MHz on seven others, worst path 8.72 ns on the committed seed | met on all eight seeds | runs/2026-12-23-full-pnr-14 |
| tx_sclk 150 MHz | 179.82 to 195.31 MHz on eight seeds | met | runs/2026-12-23-full-pnr-14 |
| rx_sclk 150 MHz, four links | 192.8 to 236.8 MHz on eight seeds | met | runs/2026-12-23-full-pnr-14 |
| reg_clk 25 MHz | 74.53 to 79.74 MHz on eight seeds | met | runs/2026-12-23-full-pnr-14 |
| Hold | no hold violation printed on any of the eight seeds | met as nextpnr reports it | runs/2026-12-23-full-pnr-14 |
| Crossings within their routed bounds | all 44 crossings listed and within bound on the eight seeds, every arc of the netlist listed | met | runs/2026-12-23-full-pnr-14 |
| core_clk units out of context at 120 MHz | link layer 135.8 to 141.8 (upstream) and 130.3 to 134.8 (downstream); tracker 136.4 to 141.6, merge 145.4 to 148.0, reorder read path 180.1 to 183.5, whole port 122.2 to 129.1; decode 129.0 to 145.9, arbiter 173.3 to 197.3, register core 136.6 to 143.9, three seeds each | met | `make link-ooc` and `make cpl-ooc` on 0301ec3, whose link layer and completion port are those of cb394cb (runs/2026-12-22-full-pnr-9); `make core-ooc` on cb394cb |
| PHY out of context at 200 MHz | receive 221.3 to 243.7, transmit 212.5 to 222.3 MHz, both lane counts, three seeds | met | `make phy-ooc` on 2aba672, whose PHY is that of cb394cb |
| Size | 52,616 LUT4, 3,991 CCU2C, 1,175 LUT RAM, 38,107 FF, 109 EBR in synthesis; 70,826 logic cells after packing (84%) against the plan's 58% | over the estimate | `make synth` on cb394cb, runs/2026-12-23-full-pnr-14 |
| 3.0 Gb/s of payload each way, 256-byte writes and 512-byte reads at any dword alignment, spread over the three ports | writes 3.144 Gb/s, completions 3.038 Gb/s over 1 ms (tb_rate_full) | met | runs/2026-12-23-rate-4, `make tb-full` on 952fb94 and cb394cb |
| Other mixes of the rate table within their predicted band | 256-byte reads aligned 3.032 (band 3.000 to 3.234), not aligned 2.971 (2.682 to 3.069), 128-byte reads 2.716 (2.556 to 2.925) Gb/s of completions, writes within their bands too | met | runs/2026-12-23-rate-4, `make tb-full` on 952fb94 and cb394cb |
| Request under 500 ns, completion under 800 ns (idle) | request worst 492 ns, completion worst 605 ns (tb_latency_idle, seed 52); a request in the same frame as an in-band register write 486 ns (tb_latency_register) | met | runs/2026-12-23-rate-4 on 952fb94 and cb394cb; tb_latency_register in the CI set, clean clone of 444525d |
| The same at the promised load | 0.7% of requests under 500 ns; 16.9 to 24.0% of completions under 800 ns, completion medians 1.16 to 1.48 µs | not met, and contradicts the rate (recorded in the specification) | runs/2026-12-23-rate-4, tb_latency_load on 952fb94 and cb394cb |
| Every outstanding request of a lost port answered within 20 µs | tb_lost_link_one, tb_lost_link_all, tb_stuck_rx_ones, tb_stuck_rx_zeros and tb_limit_sweep (tags in use capped at 128, every link failing) pass | met in simulation | CI set, clean clone of 444525d |
| Each clock domain's reset alone, in mid-traffic, with an access in the first cycle after it | core, register bus, transmit and all four receive domains pass | met | CI set, clean clone of 444525d |
| Short top-level cases (training, sizes, alignment, stalls, errors, resets, drifting clocks, lost links, registers, counters, histograms) | 52 cases, all passed | met | CI set, clean clone of 444525d |
| A completion merged in the wrong order or with a wrong count fails the testbench | every planted reference-model and guard fault caught | met | CI set, clean clone of 444525d |
| Link protocol and tracker pipeline model-checked | model-link passes at one, two and three faults and catches its planted bug; model-tracker passes three configurations and catches seven planted bugs | met | `make model-link model-link-bug model-tracker model-tracker-bug` on 2aba672, whose models and tracker are those of cb394cb |
| Line coverage 90% | 98.7% over the CI set, every file at 90% or more except link_crc32.sv (an elaboration-time function); 93.8% over the full-length runs alone, 98.7% with both | met for the CI set | `make tb-cov` on 952fb94 and cb394cb, `make tb-cov-full` on 952fb94 |
| Netlist smoke test | tb_smoke and tb_bar0_spi pass on the synthesized netlist, with our DP16KD model in place of the library's empty one | met | `make tb-netlist` on cb394cb, whose netlist is that of runs/2026-12-23-full-pnr-14 |
| Four-state run without unknown control outputs after reset | passes; the 60 µs run ends during link training | met for reset and training | `make tb-icarus` on cb394cb |
| Bitstream packs | `make bitstream` packs the committed seed of cb394cb's netlist (1,579,395 bytes, not committed) | met | runs/2026-12-23-full-pnr-14 |
| Planted faults in copies of the design and constraints | 6 of 6 caught (one LPF site, tracker, decode, receive PHY, link transmitter, merge) | met | CI set, clean clone of 444525d |

## Known issues

Each entry is a missed target, a failing or unrun check, a part not yet built,
or a weakness found by a test, a review or by reasoning, with its reason.

1. The design is larger than the plan: 70,826 logic cells after packing (84%
   of the device, cb394cb) against the plan's 58%. The pipelining for timing,
   cut-through transmit, grouped completion frames, exact completion stamps and
   the in-band write queue added about 6,300 cells to the 62,805 of
   runs/2026-12-21-full-pnr-4, mapping each core_clk unit on its own about 800
   LUT4 and 770 flip-flops that synthesis no longer merges across the units'
   ports, and decode's working copy about 500 LUT4 (runs/2026-12-23-full-pnr-12
   and -13). At this fill the static placer's strict legalisation does not fit
   regions around whole link layers well (runs/2026-12-22-full-pnr-9). No unit
   was reduced in this work.
2. core_clk has 13 to 28% of margin on eight seeds (101.37 to 115.63 MHz,
   runs/2026-12-23-full-pnr-14; 107.90 to 115.09 on four seeds of 952fb94 in
   runs/2026-12-23-full-pnr-13), where the flat mapping of the same RTL without
   the reset tree gave 85 to 97 MHz and missed on the committed seed
   (runs/2026-12-22-full-pnr-10). The margin depends on the per-unit mapping
   and on the reset tree together: with the per-unit mapping alone six of
   eight seeds missed on the release of the core reset
   (runs/2026-12-23-full-pnr-12), and the tree alone was not placed. The worst
   paths of the committed seed are 8.5 to 8.7 ns, led by a receiver's ack
   count through its carry chain (12 cells), and 9.9 ns on the slowest seed.
3. The BRIDGE_ID carried by a read in the same frame as a BRIDGE_ID write is
   free to be the old or the new one: decode routes the read by its working
   copy, but the tracker remaps it with the committed copy, which takes the
   write about four core cycles after the frame commits (doc/interface.rst
   states this outcome). Posted writes and UR completions of that frame carry
   the new ID.
4. Loaded latency: at the promised load 0.7% of requests meet 500 ns and 17
   to 24% of completions meet 800 ns (tb_latency_load, 952fb94 and cb394cb), which the
   specification's queueing arithmetic derives and records as a contradiction
   between the rate and the latency targets. The case stays a listed miss.
5. The promised mix's completions reach 3.038 Gb/s against 3.0 (tb_rate_full,
   cb394cb), 1.3% of margin. The short CI case reads 3.023 Gb/s on seed 32 and
   has read as low as 2.983 Gb/s on other commits.
6. The slowest idle completion is the second one of a commit whose first is
   under 11 dwords and so leads no grouped frame. It waits about 200 ns in the
   merge, and the worst idle completion is 605 ns against 800.
7. With the promised mix the bridge acks almost every endpoint completion
   frame in its own control frame, 1.8% of the bridge-to-endpoint link, which
   the request-direction arithmetic leaves out (design review row 20).
8. The upstream posted credits are shared by the three ports, so an endpoint
   that withholds its credits blocks posted writes to the other ports at the
   host (doc/interface.rst states this). Writes to a down or disabled port are
   dropped at decode and no longer hold the credits.
9. The link transmitter relies on the PHY's FIFO holding two or three beats
   when a frame starts, because its CRC word follows the last TLP beat three
   core cycles later. An underrun would cost a bad-CRC frame and a replay, not
   wrong data. No far end counted a bad CRC in the full-length runs on
   cb394cb (tb_traffic/long with 9,000 requests and the four rate mixes).
10. The link counters are counted in the register file's RAM and lag the
    events by about 50 core cycles. SPI configuration changes wait while
    in-band configuration writes are queued, up to 6.4 µs.
11. Hold is checked by nextpnr's convention of printing only failing hold
    paths. The transfer from SCLK to ECLK inside the gearboxes is not timed by
    nextpnr and stays an assumed figure in the timing budgets; the gearbox
    models stop on an SCLK edge more than 1.2 ns from an ECLK edge.
12. A lane skew beyond 32 UI leaves a link trained but never in data mode. It
    fails safe, and the requirement is 8 UI; the PHY loopback passes 28 UI.
13. The three-fault run of the link model took 139 s of its 160 s limit
    (`make model-link`), so on a loaded machine it can time out, which counts
    as a failure.
14. The full-length runs reach 93.8% of the lines alone (`make tb-cov-full` on
    952fb94). Below 90% on their own are cpl_port.sv (81.8%), link_layer.sv
    (87.9%) and reg_bank.sv (89.1%), whose missed lines the short cases
    reach (100%, 100% and 98.4% in `make tb-cov`). link_crc32.sv stays at 18.2% because its matrix
    function runs at elaboration.
15. The completion stamps are exact while fewer than 1,023 frames commit after
    the needed one; beyond that a completion reads at least 2,048 cycles old
    and lands in the last bin. No case reaches that limit.
16. The heap placer cannot place this design with its regions: it stops at its
    first legalisation, and with a near-unbounded attempt limit it was still
    legalising after 30 minutes (runs/2026-12-21-full-pnr-4).
17. Some rows of `constraints/crossings.tsv` find register-file registers by
    their source line, where synthesis renamed them. Moving those lines
    breaks the rows; the crossing check then fails on every seed (it did once
    in runs/2026-12-23-full-pnr-14, fixed in 4821e5b), so the fault is caught,
    but each such edit needs the rows updated by hand.
