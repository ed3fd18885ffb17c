# Eighth full place and route: cut-through of every TLP and the serial receive framer

This run placed and routed the netlist of commit 8eff270, which adds to the
netlist of runs/2026-12-22-full-pnr-7 the shorter completion stages, the
transmitter's derived beat deadlines with cut-through of every TLP of known
length, and the one-word receive framer on the two-lane links. core_clk fell
to 80.9 to 85.1 MHz on four seeds. Every other clock met, and every crossing
stayed within its bound.

## What was run

Netlist of commit 8eff270, sha256
`8dfcfe60e2bb0f4d8965149b8619d835221d842a4ad82f23e80eb35e57487a47`: 50,813
LUT4, 3,785 CCU2C, 1,155 LUT RAM, 36,981 flip-flops and 109 EBRs in synthesis,
68,259 TRELLIS_COMB after packing (81%). nextpnr-ecp5 0.11.1, `--placer static
--threads 1`, router1, no allow-fail or allow-unconstrained option.

```
make synth
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr/run12 PNR_JSON=build/pnr/run12/input.json
python3 scripts/pnr/seed_summary.py --dir build/pnr/run12 --committed 1 --seeds 1 2 3 4 \
  --targets constraints/clock_targets.tsv --crossings constraints/crossings.tsv
```

## Results

| Clock | Target MHz | Run 7, a7bdb71, four seeds | This run, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 90 | 86.04 to 89.90 | 85.06 / 81.31 / 82.00 / 80.87 |
| tx_sclk | 150 | 159.1 to 169.4 | 170.01 / 160.72 / 164.88 / 164.58 |
| rx_sclk[0] to [3] | 150 | 194.3 to 231.2 | 185.8 to 221.3 |
| reg_clk | 25 | 74.2 to 77.0 | 75.69 / 74.50 / 77.12 / 73.21 |

| Figure | Seeds 1 / 2 / 3 / 4 |
|---|---|
| core_clk endpoints over 11.11 ns | 6 / 7 / 9 / 13 |
| worst core_clk path | 11.79 / 12.33 / 12.23 / 12.40 ns |
| run time | 2,811 / 2,923 / 6,979 / 2,694 s |

```
crossings: PASS, 44 crossings within their bounds, 16961 arcs all listed
pnr: FAIL, committed seed fails, 0 other seed(s) pass
```

The worst path of every seed is in port 2's link transmitter: from the output
queue's pointers (`out_wr`, `out_rd`, link_tx.sv:508) through the queue's fill
subtract and room compare into the ring read enable and the cut-through beat
count `cut_lead`, 15 cells with 9.0 to 9.6 ns of routing. Port 2's link layer
spreads over x 21 to 118 on seed 1, since only its receive half has a region.
The next paths are the per-port purge replica into the merge's state (15 to 19
cells, 11.09 to 11.25 ns) and the histogram queue's pop (11 to 12 cells, 10.7
to 10.8 ns).

`placement.png` is seed 1, drawn by `scripts/pnr/unit_map.py`.

## Next

Register the output queue's room flags from the fill after each cycle, which
is `out_wr - out_sent`, so that the frame choice and the ring reads start at a
register. That change was written (de48ad5) and passed link-test and
linkit-test with an assertion that holds the flags to the old formula, but it
was reverted before landing because the top-level CI set had not run on it.

## Not checked

No bitstream was packed, because no seed meets core_clk.
