# Seventh full place and route: registers between the halves of every link layer

The sixth run showed two kinds of worst path left in the link layers: nets of 3
to 6 ns between a link layer's receive half, its transmit half, its state
machine and its transmit PHY, and the receive framer's loop. This run placed
and routed the design after the first fix. Every signal between the halves, the
state machine and the transmit PHY now leaves a register and arrives at a
register (commit 66e325e and 293525c), and the transmit PHY's ready comes from
a register computed from the FIFO's next write pointer. core_clk rose to 86.0
to 89.9 MHz on four seeds. Seed 2 misses by one endpoint and 0.01 ns. The
receive framer's loop and the merge's stamp compare are the worst paths left.

## What was run

Netlist of commit a7bdb71 (the link-layer registers, the reset bridge of every
asynchronous FIFO, the register-file fixes and the receive-half regions of
runs/2026-12-22-full-pnr-6), sha256
`63c52bca2121379af96830e7f31803137bdb78c1244981fd2f78c661baed5357`: 50,181
LUT4, 3,779 CCU2C, 1,155 LUT RAM, 37,077 flip-flops and 109 EBRs in synthesis,
67,623 TRELLIS_COMB after packing (80%). nextpnr-ecp5 0.11.1, `--placer static
--threads 1`, router1, no allow-fail or allow-unconstrained option.

```
make synth
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr/run10 PNR_JSON=build/pnr/run10/input.json
python3 scripts/pnr/seed_summary.py --dir build/pnr/run10 --committed 1 --seeds 1 2 3 4 \
  --targets constraints/clock_targets.tsv --crossings constraints/crossings.tsv
```

## Results

| Clock | Target MHz | Run 6, 27ea173, four seeds | This run, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 90 | 85.32 to 86.70 | 89.21 / **89.90** / 88.78 / 86.04 |
| tx_sclk | 150 | 159.1 to 176.2 | 163.32 / 167.93 / 159.08 / 169.43 |
| rx_sclk[0] to [3] | 150 | 191.0 to 220.2 | 194.3 to 231.2 |
| reg_clk | 25 | 75.2 to 79.6 | 77.01 / 74.15 / 76.40 / 76.73 |

| Figure | Seeds 1 / 2 / 3 / 4 |
|---|---|
| core_clk endpoints over 11.11 ns | 14 / 1 / 15 / 19 |
| worst core_clk path | 11.51 / 11.12 / 11.56 / 11.72 ns |
| run time | 1,272 / 1,729 / 1,744 / 1,523 s |

Every seed placed and routed. No hold violation was printed. The crossing
check first reported one row missing and 32 unlisted arcs on every seed,
because the register file's fetch block had moved from line 480 to line 501 of
reg_core.sv and its row names the source by line. With the row following it:

```
crossings: PASS, 44 crossings within their bounds, 16961 arcs all listed
```

No path between the halves of a link layer or into a transmit PHY is among the
worst any more. What is left:

| Seed | ns | Cells | From | To | Cause |
|---|---|---|---|---|---|
| 1 | 11.51 | 15 | port 0 tracker `frame_seq` (cpl_tracker.sv:596) | merge `look_valid` compare, `frontier` (cpl_merge.sv:471) | stamp candidate compare, a carry chain after the tracker's register |
| 4 | 11.72 | 15 | port 0 merge `look_seq` (cpl_merge.sv:471) | merge `frontier` enable | the same compare |
| 2 | 11.12 | 15 | port 1 link receiver `tag_lo` (link_rx.sv) | `tag_hi`, framer | receive framer loop, two words a cycle |
| 3 | 11.24 | 15 | port 0 link receiver `tag_hi` | framer | the same loop |
| 4 | 11.02 | 14 | port 1 link transmitter `out_next` | output queue | transmit output queue, 13 to 17 cells |
| 1 | 10.56 | 13 | register file histogram queue `pop` (lut_fifo.sv:26) | queue read pointer | histogram collector |

`placement.png` is seed 2, drawn by `scripts/pnr/unit_map.py` (links red to
brown, completion ports blue, cyan and purple, decode green, register file
pink, arbiter black, PHY grey). Port 1's link layer spans x 45 to 113 and y 3
to 36, port 2's x 63 to 118 and y 52 to 91.

## Next

The merge's stamp compare was registered a stage earlier on the branch that
shortened the completion stages (8fa10a6), which this netlist predates. The
framer loop goes to one word per cycle on the two-lane links, which bring a
beat at most every 4.8 core cycles.

## Not checked

No bitstream was packed from this run, because no seed meets core_clk.
