# Thirteenth full place and route: per-unit mapping with a core reset tree

This run placed and routed the netlist of commit 952fb94: the RTL of main
(1629bf0) with decode's working configuration copy (81834a9) and a reset tree
of core_clk (952fb94, one register per unit released in the same cycle),
synthesized with every core_clk unit mapped on its own (bb49158). Every clock
meets its target on all four seeds, with core_clk at 107.90 MHz on the
committed seed and 105 to 115 MHz on the others, all 44 crossings are within
bound, and the committed seed packs. For comparison the same run was made on
the netlist without the working copy (df8a39b, netlist D), which meets every
clock on every seed too.

## What was run

```
make synth
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr/runC PNR_JSON=build/pnr/runC/input.json
python3 scripts/pnr/seed_summary.py --dir build/pnr/runC --committed 1 --seeds 1 2 3 4 \
  --targets constraints/clock_targets.tsv --crossings constraints/crossings.tsv
make bitstream PNR_DIR=build/pnr/runC
```

nextpnr-ecp5 0.11.1, `--placer static --threads 1`, router1, the eight seeds
of both netlists side by side.

| Netlist | sha256 | LUT4 | FF | CCU2C | LUT RAM | EBR | TRELLIS_COMB after packing |
|---|---|---|---|---|---|---|---|
| 952fb94 (lands) | c158398b... | 52,581 | 38,107 | 3,991 | 1,175 | 109 | 70,791 (84%) |
| D, df8a39b | 9817b676... | 52,063 | 38,011 | 3,977 | 1,160 | 109 | 70,135 (83%) |

## Results

| Clock | Target MHz | 952fb94, seeds 1 / 2 / 3 / 4 | D, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 90 | **107.90** / 115.09 / 111.31 / 109.99 | 108.18 / 105.04 / 105.73 / 111.87 |
| tx_sclk | 150 | 192.27 / 170.44 / 182.08 / 183.05 | 191.13 / 179.05 / 186.15 / 186.92 |
| rx_sclk[0] to [3] | 150 | 196.2 to 234.2 | |
| reg_clk | 25 | 79.04 / 77.92 / 74.94 / 74.47 | 76.79 / 75.08 / 76.48 / 73.70 |

```
952fb94: pnr: PASS, committed seed 1 and seed(s) [2, 3, 4] meet every check
D:       pnr: PASS, committed seed 1 and seed(s) [2, 3, 4] meet every check
crossings: PASS, 44 crossings within their bounds, 16981 arcs all listed   (every seed of both)
```

Each seed's timing line reads `7 clocks meet their targets, no hold
violation`. The committed seed of 952fb94 packs into a compressed bitstream
of 1,579,597 bytes (not committed).

| Figure, 952fb94 | Seeds 1 / 2 / 3 / 4 |
|---|---|
| core_clk endpoints over 11.11 ns | 0 / 0 / 0 / 0 |
| worst core_clk path, ns | 9.27 / 8.76 / 9.02 / 9.09 |
| run time, s | 1,483 / 1,368 / 1,434 / 1,379 |

## Worst paths, committed seed

| ns | Cells | Route | From, to |
|---|---|---|---|
| 9.27 | 13 | 6.41 | port 0 merge `release_valid` into the tracker's link-state logic (cpl_merge.sv:641 to cpl_tracker.sv:949) |
| 8.64 | 14 | 6.12 | port 2 receiver `own_ack` through a carry chain into its own next value (link_rx.sv:809) |
| 8.60 | 17 | 5.40 | port 1 tracker `stage_rd` into the link-state logic (cpl_tracker.sv:125 to 949) |
| 8.59 | 11 | 6.32 | port 2 merge's link-state copy into the merge state (bridge_top.sv:322 to cpl_merge.sv:364) |
| 8.48 | 7 | 6.82 | decode `beat` into the window match `port_hit_now` (decode_queues.sv:224 to 371) |

The release of the core reset is off the list. Read from the routed delays of
the committed seed, the longest arc from a unit's reset copy to its inverter
is 3.06 ns (port 0's tracker) and the longest arc from an inverter to an LSR
input 4.40 ns (the same tracker), against 6.11 ns from core_rst_n to port 2's
tracker inverter and 4.29 ns on from that inverter on the committed seed of
netlist B in runs/2026-12-23-full-pnr-12. On the transmit clock the
worst path is 5.20 ns (a transmit FIFO's read pointer into the gearbox row
select, phy_tx_core.sv:139).

`placement.png` is seed 1, drawn by `scripts/pnr/unit_map.py`, in the colours
of runs/2026-12-22-full-pnr-9.

## Not checked

Hold is read from nextpnr's report, which prints only failing hold paths.
Netlist D was not packed.
