# Fourth full place and route, after pipelining every unit

This run placed and routed the design after the registers of the first three
runs' tables went into the RTL: the link layers pipelined, every interface of
the completion ports, decode, the arbiter and the register file registered, link
state and the upstream purge registered once per destination at the top level,
and a core_clk reset copy beside each receive and transmit link. core_clk rose
from 55 to 59 MHz to 78.0 to 83.5 MHz on the three seeds that routed, and the
failing endpoints fell from 7,300 to 8,400 to 13 to 37. It still misses 90 MHz,
so no seed passes. Every other clock meets its target, and the reset crossing
that failed in run 2 is now 1.4 ns against 6.67.

## What was run

Netlist of commit 585d5b7, synthesized with `make synth` (yosys 0.69,
`synth_ecp5 -nowidelut`), sha256
`cc19429014082c565a69a6d73d445d9cc10cbe3a1076a3242eaad889c01e4f71`, with the
floorplan of run 2 (reorder buffers on the middle and upper EBR rows, the layout
now called `middle`).

```
make synth
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr/run5 PNR_JSON=build/pnr/run5/input.json
make pnr-check PNR_DIR=build/pnr/run5
```

nextpnr-ecp5 0.11.1 ran with `--placer static --threads 1`, router1 and no
allow-fail or allow-unconstrained option. Packing gave 62,805 TRELLIS_COMB (75%),
33,851 flip-flops (40%), 1,132 LUT RAM and 103 EBRs. The netlist carries the
link transmitter's one-slot-conservative credit check, which deadlocks an
endpoint that grants a single slot and was replaced by the exact registered
check in e512b33. That changes function, not the paths below.

| Seed | Total time | Result |
|---|---|---|
| 1 (committed) | 2,407 s | routed |
| 2 | 2,676 s | routed |
| 3 | 2,209 s | routed |
| 4 | more than 3,100 s | router1 still had 100,000 overused wires at 3,094 s |

## Before and after

| Clock | Target MHz | Run 2 seeds 1 / 2 / 3 / 4 | Run 4 seeds 1 / 2 / 3 |
|---|---|---|---|
| core_clk | 90 | 56.47 / 55.35 / 55.60 / 58.60 | **78.04 / 83.54 / 83.31** |
| tx_sclk | 150 | 184.88 / 183.79 / 177.65 / 176.62 | 199.24 / 187.41 / 195.50 |
| rx_sclk[0] | 150 | 204.83 / 205.80 / 192.05 / 190.95 | 204.42 / 198.45 / 201.33 |
| rx_sclk[1] | 150 | 214.36 / 207.64 / 221.63 / 188.47 | 198.49 / 226.55 / 214.18 |
| rx_sclk[2] | 150 | 195.47 / 197.08 / 235.74 / 214.36 | 201.98 / 203.00 / 219.35 |
| rx_sclk[3] | 150 | 196.93 / 216.50 / 215.29 / 210.75 | 210.66 / 221.73 / 209.69 |
| reg_clk | 25 | 73.01 / 77.85 / 73.29 / 74.16 | 77.56 / 80.83 / 77.89 |

| Figure | Run 2 seeds 1 / 2 / 3 / 4 | Run 4 seeds 1 / 2 / 3 |
|---|---|---|
| core_clk endpoints over 11.1 ns | 7,321 / 7,525 / 7,486 / 8,355 | 37 / 13 / 29 |
| core_rst_n into receive base_reset (bound 6.67 ns) | 8.82 / 6.44 / 6.48 / 6.22 ns | 1.38 / 1.35 / 1.42 ns, from the per-link copy |
| tx_sclk worst path | 5.41 / 5.44 / 5.63 / 5.66 ns | 5.02 / 5.34 / 5.12 ns |

No hold violation was printed on any routed seed. `make pnr-check` failed every
seed on core_clk and on the crossings, because one row of
`constraints/crossings.tsv` named a line of `rtl/reg/reg_core.sv` that had moved
(the fetch data into reg_clk), so its paths were unlisted:

```
== seed 1 (committed): nextpnr exit 1, timing FAIL, crossings FAIL
   $glbnet$core_clk                90.00      90.00     78.04  FAIL
   crossings: FAIL, 2 problems
  57     0        -   40.000  MISSING src:^rtl/reg/reg_core\.sv:286\. -> src:^rtl/reg/reg_bank\.sv:
pnr: FAIL, committed seed fails, 0 other seed(s) pass, the release needs the committed seed and at least one other
```

Every other row matched paths and met its bound on all three seeds. The rows
now follow the moved lines (commit cf0e1ef).

## Worst paths

| # | Seed | ns | Cells | Logic / route ns | From | To |
|---|---|---|---|---|---|---|
| 1 | 1 | 12.81 | 20 | 3.53 / 9.28 | link 3 receive `dec_hi` (link_rx.sv:241) | link 3 receive tag register (link_rx.sv:323), through both word steps of the framer |
| 2 | 2 | 12.12 | 15 | 3.24 / 8.88 | upstream receive tag register | upstream receive `tag_lo` |
| 3 | 3 | 12.00 | 17 | 3.29 / 8.71 | link 3 receive tag register | link 3 receive `tag_lo` |
| 4 | 1 | 11.39 | 12 | 2.88 / 8.51 | decode's receive head register (ram_reader.sv:27) | decode's `posted_write`, through the window and type decode |
| 5 | 3 | 10.88 | 20 | 2.94 / 7.94 | decode's `np_desc` register | port 2 tracker staging (cpl_tracker.sv:812), through a carry chain |
| 6 | 2 | 10.80 | 4 | 1.11 / 9.39 | port 2 tracker `b_fix_pending` (cpl_tracker.sv:337) | port 2 tracker `c_snap` (cpl_tracker.sv:454) |
| 7 | 1 | 10.85 | 13 | 2.73 / 8.11 | histogram event queue (lut_fifo.sv:26) | histogram index enable |
| 8 | 3 | 10.53 | 12 | 2.55 / 7.98 | decode order FIFO RAM output (np_pool.sv:104) | order FIFO read pointer enable |
| 9 | 3 | 10.43 | 8 | 1.83 / 8.59 | port 0 tracker `c_snap` | port 0 tracker `w_ok` enable (cpl_tracker.sv:550) |
| 10 | 2 | 10.39 | 6 | 1.48 / 8.91 | link 3 transmit `out_rd` | its own enable (link_tx.sv:345) |

Cells are the cells between the two registers, carry cells included. Three kinds
of path remain. The receive framer steps both 32-bit words of a beat in one
cycle and is 15 to 20 cells deep. Decode works on the raw descriptor in its
head register, so the window and type decode sits in front of every decision.
The trackers are short paths with long wires, because each tracker of about
9,500 cells is spread over the die height.

`placement.png` is seed 3, drawn by `scripts/pnr/unit_map.py` with one colour per
unit (links red to brown, completion ports 0, 1 and 2 blue, cyan and purple,
decode green, register file pink, arbiter black, PHY grey). Port 2's completion
logic is split between the upper right, beside its reorder buffer on EBR row 22,
and the bottom middle, where its tracker went.

## Floorplan and placer trials on this netlist

- Port 2's reorder buffer on EBR row 70, x 36 to 96, beside where its tracker
  goes (the layout `apart`), placed only, seeds 1 and 3: the placer's core_clk
  estimate rose from 65.7 and 66.2 MHz to 68.4 MHz on both, and wirelength fell
  from 362,000 and 359,000 to 338,000 to 342,000. Port 2 then sits at y 66 to 90
  and port 1 at y 4 to 50 instead of both spanning the die. The next run uses it.
- The heap placer with the same regions stopped at its first legalisation
  (`Unable to find legal placement for cell 'u_io.g_port[2].rx.core.streaming_...'
  of type 'TRELLIS_FF' after 10001 attempts`). With
  `--placer-heap-cell-placement-timeout 1` (about 10^9 attempts per cell) it was
  still in that legalisation after 30 minutes and was stopped.

## Not checked

Seed 4 did not finish routing in the time of this run, so it has no figures.
The crossing check of the new rows has not been run on a netlist yet. The
bitstream of seed 1 was not packed from this run, since no seed passes and
the next netlist follows at once.
