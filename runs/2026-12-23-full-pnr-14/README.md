# Fourteenth full place and route: the shared configuration type, eight seeds

This run placed and routed the netlist of commit cb394cb, which is the design
of runs/2026-12-23-full-pnr-13 (952fb94) with one definition of the routing
configuration that decode's working copy and the register core's committed
copy share. It ran eight seeds instead of four, to see how far the margin of
the per-unit mapping and the reset tree holds across placements. Every clock
meets its target on all eight, core_clk at 115.63 MHz on the committed seed
and 101.37 to 111.89 MHz on the others, and the committed seed packs.

## What was run

```
make synth
make -j8 pnr-run-1 ... pnr-run-8 PNR_DIR=build/pnr/runE PNR_JSON=build/pnr/runE/input.json
python3 scripts/pnr/seed_summary.py --dir build/pnr/runE --committed 1 --seeds 1 2 3 4 5 6 7 8 \
  --targets constraints/clock_targets.tsv --crossings constraints/crossings.tsv
make bitstream PNR_DIR=build/pnr/runE
```

nextpnr-ecp5 0.11.1, `--placer static --threads 1`, router1, eight seeds side
by side. Netlist sha256 `6c1d3f537cca991b88566254a9f7253d16c31dce8da4ba741ae1662ea5b1af65`:
52,616 LUT4, 38,107 flip-flops, 3,991 CCU2C, 1,175 LUT RAM and 109 EBRs in
synthesis, 70,826 TRELLIS_COMB after packing (84%). The deepest core_clk input
has 9 LUTs (`scripts/synth/lut_depth.py`, in the tracker).

## Results

| Seed | core_clk MHz | tx_sclk MHz | reg_clk MHz | worst core_clk path, ns | run time, s |
|---|---|---|---|---|---|
| **1** | **115.63** | 179.82 | 74.53 | 8.72 | 1,321 |
| 2 | 111.89 | 195.31 | 74.61 | 8.95 | 1,465 |
| 3 | 111.06 | 188.79 | 76.51 | 9.02 | 1,450 |
| 4 | 106.76 | 191.13 | 76.10 | 9.37 | 1,514 |
| 5 | 110.20 | 187.62 | 75.73 | 9.07 | 1,462 |
| 6 | 108.61 | 181.32 | 76.34 | 9.21 | 1,449 |
| 7 | 107.65 | 186.78 | 79.74 | 9.32 | 1,374 |
| 8 | 101.37 | 183.35 | 76.06 | 9.88 | 1,559 |

The four receive clocks reach 192.8 to 236.8 MHz over the eight seeds against
150.

```
pnr: PASS, committed seed 1 and seed(s) [2, 3, 4, 5, 6, 7, 8] meet every check
crossings: PASS, 44 crossings within their bounds, 16981 arcs all listed   (every seed)
```

Each seed's timing line reads `7 clocks meet their targets, no hold
violation`. The committed seed packs into a compressed bitstream of 1,579,395
bytes (not committed).

The first pass of the crossing check failed on every seed: three rows of
`constraints/crossings.tsv` name registers of the register core by source
line, the shared type moved those lines by 16, so the rows matched nothing and
the publication crossing from reg_clk came out unlisted. The rows now give
the new lines (4821e5b), and the check passes on all eight seeds.

## Worst paths, committed seed

| ns | Cells | Route | From, to |
|---|---|---|---|
| 8.72 | 12 | 6.25 | port 1 receiver `own_ack` through a carry chain into its own next value (link_rx.sv:809) |
| 8.59 | 6 | 7.12 | decode's write tally into the window match `port_hit_now` (decode_queues.sv:334) |
| 8.50 | 13 | 5.91 | port 2 transmitter TLP queue read pointer (link_tx.sv:369) |
| 8.48 | 2 | 7.73 | port 2's purge copy into the tracker's outstanding count (bridge_top.sv:322 to cpl_tracker.sv:949) |
| 8.48 | 19 | 5.22 | port 1 tracker `stage_rd` into the link-state logic (cpl_tracker.sv:125 to 949) |

`placement.png` is seed 1, drawn by `scripts/pnr/unit_map.py`, in the colours
of runs/2026-12-22-full-pnr-9.

## Not checked

Hold is read from nextpnr's report, which prints only failing hold paths.
