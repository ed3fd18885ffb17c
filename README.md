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
test, runs the 31 short top-level testbench cases and the planted
reference-model faults, synthesizes the whole design, packs it for the
device, and plants the faults of `scripts/mutate/faults.tsv` in copies of the
tree, each of which must be caught. It ends with one line `N passed, M
failed`. Checks listed in `tests/known_failures.txt` still run and count as
failed, but do not fail the run.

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
| core_clk 90 MHz in the full device | 56.5, 55.4, 55.6, 58.6 MHz (seeds 1 to 4) | not met | runs/2026-12-21-full-pnr-2 |
| tx_sclk 150 MHz | 184.9, 183.8, 177.7, 176.6 MHz with the transmit region (120 to 132 MHz without it) | met | runs/2026-12-21-full-pnr-2 |
| rx_sclk 150 MHz, four links | 188 to 236 MHz | met | runs/2026-12-21-full-pnr-2 |
| reg_clk 25 MHz | 73 to 78 MHz | met | runs/2026-12-21-full-pnr-2 |
| Hold | no hold violation printed on any routed seed | met as nextpnr reports it | runs/2026-12-21-full-pnr-1 and -2 |
| Crossings within their routed bounds | every crossing matched; all within bound on seeds 2 to 4; on the committed seed 1, core_rst_n into a receive base_reset takes 8.82 ns against 6.67 | not met on seed 1 | runs/2026-12-21-full-pnr-2 |
| Tracker and reorder read path out of context at 120 MHz | tracker 122 to 130, read path 180 to 184, whole port 120.5 to 124.7 MHz | met | runs/2026-12-21-ooc-tracker |
| Other units out of context (a third above their clock) | PHY 216 to 246 MHz at 200, decode 133 to 135, arbiter 130 to 135, link layer 110 to 113 at 120 | link layer not met | runs/2026-12-21-ooc-units |
| Size | 47,352 LUT4, 3,105 CCU2C, 1,062 LUT RAM, 29,780 FF, 103 EBR in synthesis; 62,346 logic cells after packing (74.5%) against the plan's 58% | over the estimate | CI set on a clean clone of edbec88 |
| Short top-level testbench cases (training, sizes, alignment, stalls, errors, resets, drifting clocks, lost links) | 31 passed, 0 failed | met | CI set on a clean clone of edbec88 (15 passed, 0 failed, 15 minutes) |
| Every outstanding request of a lost port answered within 20 µs, all three ports at the largest limits | tb_lost_link_one, tb_lost_link_all pass | met in simulation | CI set on a clean clone of edbec88 |
| A completion merged in the wrong order or with a wrong count fails the testbench | planted reference-model faults all caught | met | CI set on a clean clone of edbec88 |
| Link protocol and tracker pipeline model-checked | model-link passes at one, two and three faults and catches its planted bug; model-tracker passes three configurations and catches seven planted bugs | met | `make model` on edbec88 |
| 3.0 Gb/s of payload each way | not shown: on 732880b tb_rate_full left 14 reads open at its drain limit; with the host model's send order fixed as committed in edbec88 it drains and measures 0.98 Gb/s of completions, limited by the host model sending most traffic to port 0 | not met | tb_rate_full (SEED=50) on 732880b, and on 732880b with the host-model change of edbec88 |
| Request under 500 ns, completion under 800 ns | idle request latency 558 ns on port 0; the loaded figures were not measured | not met | tb-full on commit 732880b |
| Line coverage 90%, netlist smoke test, four-state run, bitstream | not run at full size | open | |
| Planted faults in copies of the design and constraints | 6 of 6 caught (one LPF site, tracker, decode, receive PHY, link transmitter, merge) | met | CI set on a clean clone of edbec88 |

## Known issues

Each entry is a missed target, a failing or unrun check, a part not yet built,
or a weakness found by a test or by reasoning, with its reason.

1. core_clk does not close in the full device: 58.6 MHz at best against
   90 MHz (runs/2026-12-21-full-pnr-1 and -2). The worst paths are in
   the link layers (16 to 26 cells through the receive parser and the transmit
   CRC) and in four unregistered control paths: the upstream purge into every
   tracker, each port's link state into its tracker, the link's transmit ready
   into the tracker's allocation, and the counter bank's add after its EBR.
   The run record lists the register for each. The link layer committed after
   that netlist already registers its header fields and counter events.
2. No seed passes the release rule. core_clk misses on all four seeds and the
   committed seed also misses the crossing of item 3. In the second run every
   seed routed and tx_sclk met 150 MHz on all four with a left-edge region for
   its registers (runs/2026-12-21-full-pnr-2).
3. The crossing from core_rst_n into each receive link's base_reset
   synchronizer takes 8.82 ns against its 6.67 ns bound on seed 1 of the second
   run (6.22 to 6.48 ns on seeds 2 to 4). A core_clk register near each link is
   the fix.
4. core_clk stayed at 55 to 59 MHz in the second run, which had floorplan
   fixes only, and a third run with nextpnr's second router on the same
   placements did not converge (runs/2026-12-21-full-pnr-3). Its paths need
   registers in the RTL rather than placement, and no run on a netlist with
   those registers has been made yet.
5. The link layer reaches 110 to 113 MHz out of context against 120 MHz
   (runs/2026-12-21-ooc-units). Its remaining paths run from the credit
   registers through the transmit ready signal and through the receive framer.
6. The design is larger than the plan: 62,346 logic cells (74.5% of the
   device, CI set at edbec88) against the plan's 58%. Each downstream link port is 4,849 LUT4 against 2,800
   and the upstream one 5,738 against 4,000 (two 64-bit CRC engines and eight
   32-bit counters per link), and each tracker 6,055 against 5,000 (per-tag
   next-state logic for commit and abort in one cycle). The tracker and merge
   use 27 EBRs per port against 32 planned, and the links 2 to 4 against 6 to 10.
7. The payload rate of 3.0 Gb/s each way has not been shown. tb_rate_full
   measured 0.98 Gb/s of completions (SEED=50, with the host model of edbec88)
   because the host model fills its link
   queue with port-0 requests in zero simulated time before the other streams
   start, so one 1.2 Gb/s downstream link carries almost all the load. The
   measured write rate also prints 0.000, a measurement fault of the host
   model. tb_rate_read128 measured 0.92 against the predicted 2.28 Gb/s for
   the same reason.
8. The idle request latency on port 0 is 558 ns against 500 ns (tb_latency_idle).
   The receive PHY takes 149 to 201 ns from the pin, against the plan's
   estimate of 120 ns, because of its four-row data-mode decision and deskew.
   A request directly behind an in-band register write also waits about 0.43 µs
   for the write to reach the core's copy. The loaded latency was not
   measured. The specification's arithmetic shows that at the promised load
   only about 7% of requests and 51% of completions can meet the targets, which
   it records as a contradiction between the rate and latency figures.
9. In the one-link bit-level test, the lost-NAK case on 2 lanes recovers in
   6.4 µs against its 5.93 µs bound, because the transmit PHY's beat FIFO
   (0.43 µs on 2 lanes) drains the abandoned frame before the resync run goes
   out. The 8 µs hunt deadline still holds, so the link stays up. The case runs
   in CI as a listed miss.
10. Line coverage, the smoke test on the synthesized netlist, the four-state
    Icarus run and the bitstream have not been run at full size. The two
    place-and-route runs did not write a configuration file, and reloading
    their routed netlists into nextpnr to write one aborted, so the bitstream
    needs the next `make pnr`, which now writes it.
11. The latency histograms are approximate for completions: the completion
    port has no time-stamp sideband, so a completion is stamped with the port's
    latest downstream commit when it is first offered, which reads short when
    the merge output is backed up.
12. Poisoned completion pieces reach the host as good data, the error-code
    field of error completions is sent as 0, and the 128-byte split rule of
    endpoint pieces is not checked.
13. A receive link stuck at all ones on every lane looks alive, because R words
    count as a sign of life. Only the clock watch and training protect it.
14. The upstream posted credits are shared by the three ports, so a port whose
    endpoint is slow can hold up writes to the other ports at the host.
15. There is no top-level testbench case for a mutual hunt. It is covered by
    the far-end self-test and the one-link test.
16. Hold is checked by nextpnr's convention of printing only failing hold
    paths, and the check was seen to fail only on a made-up log. The transfer
    from SCLK to ECLK inside the transmit gearboxes is not timed by nextpnr and
    stays an assumed figure in the timing budgets.
17. A lane skew beyond 32 UI leaves a link trained but never in data mode. It
    fails safe, and the requirement is 8 UI.
18. The three-fault run of the link model takes 126 s of its 160 s limit on an
    idle machine, so on a loaded machine it can time out, which counts as a
    failure.
