# Fifth full place and route, after the second round of registers

This run placed and routed the design after the fourth run's worst paths were
cut: the receive framer's length sums moved a register stage ahead, decode's
descriptor checks went into a registered flag stage, the trackers took
per-slot correction flags and replicated decodes, and port 2's reorder buffer
moved to the third EBR row. It took two attempts. With the link-layer regions
of the earlier runs the static placer could not legalise any seed, because the
design had grown to 80% of the LUTs. Without them, seed 2 reached 89.25 MHz on
core_clk against 90, with 4 endpoints failing by at most 0.09 ns, seed 3
83.38 MHz and seed 4 86.84 MHz. A third attempt on the newer netlist of commit 27ea173 routed the
committed seed 1 at 84.99 MHz, and its configuration packs into a bitstream with
`make bitstream`. Every seed misses the target, so no seed passes.

## What was run

Netlist of commit c19b334, synthesized with `make synth` (yosys 0.69,
`synth_ecp5 -nowidelut`): 49,522 LUT4, 3,724 CCU2C, 1,155 LUT RAM, 36,103
flip-flops and 109 EBRs, sha256
`341549cd6b2c0288e00b88872ca1c01167acb997e788950e8aeace6750898385`. Packing gave
66,802 TRELLIS_COMB (79.9%) against 62,805 in runs/2026-12-21-full-pnr-4.

```
make synth
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr/run6 PNR_JSON=build/pnr/run6/input.json
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr/run7 PNR_JSON=build/pnr/run7/input.json PNR_LINKS=off
make synth    # commit 27ea173, where PNR_LINKS=off became the default
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr/run8 PNR_JSON=build/pnr/run8/input.json
make bitstream PNR_DIR=build/pnr/run8
```

The netlist of 27ea173 (sha256
`f2fa63cc2caca1ebb98d677a40668e3d9a21d86c25f00e94eaac27ddea838cd2`, 49,569 LUT4)
adds cut-through only for TLPs of eight beats or more (b698247) to that of
c19b334.

nextpnr-ecp5 0.11.1 ran with `--placer static --threads 1`, router1 and no
allow-fail or allow-unconstrained option. The first attempt (run6) used the
floorplan of commit 8e93dbb with the link-layer regions. Every seed stopped after
about 820 s:

```
Info: Strict legalising 64858 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The second attempt (run7) left the link-layer regions out and kept the receive,
transmit and reorder-buffer regions. Every seed legalised. Two more seeds with
the earlier reorder-buffer layout (`PNR_ROB=middle`) were placed for comparison
and stopped before routing: the placer estimated core_clk at 57.3 and 57.7 MHz
against 61.0 to 65.6 MHz with the third-row layout.

## Results

| Clock | Target MHz | Run 4 seeds 1 / 2 / 3 | This run, c19b334, seeds 2 / 3 / 4 | This run, 27ea173, seeds 1 / 2 / 3 |
|---|---|---|---|---|
| core_clk | 90 | 78.04 / 83.54 / 83.31 | **89.25** / 83.38 / 86.84 | 84.99 / 78.87 / 82.37 |
| tx_sclk | 150 | 199.24 / 187.41 / 195.50 | 179.53 / 179.79 / 190.19 | 188.43 / 178.70 / 181.49 |
| rx_sclk[0] | 150 | 204.42 / 198.45 / 201.33 | 195.35 / 174.95 / 197.32 | 202.18 / 215.38 / 213.17 |
| rx_sclk[1] | 150 | 198.49 / 226.55 / 214.18 | 219.68 / 202.22 / 227.63 | 229.52 / 223.71 / 205.59 |
| rx_sclk[2] | 150 | 201.98 / 203.00 / 219.35 | 208.38 / 213.58 / 226.86 | 231.80 / 214.36 / 215.10 |
| rx_sclk[3] | 150 | 210.66 / 221.73 / 209.69 | 201.37 / 201.57 / 205.76 | 201.01 / 201.98 / 195.54 |
| reg_clk | 25 | 77.56 / 80.83 / 77.89 | 76.45 / 78.00 / 81.75 | 78.59 / 81.26 / 80.26 |

| Figure | Run 4 seeds 1 / 2 / 3 | c19b334 seeds 2 / 3 / 4 | 27ea173 seeds 1 / 2 / 3 |
|---|---|---|---|
| core_clk endpoints over 11.1 ns | 37 / 13 / 29 | 4 / 16 / 8 | 6 / 7 / 10 |
| worst core_clk path | 12.81 / 12.12 / 12.00 ns | 11.20 / 12.0 / 11.51 ns | 12.06 / 12.97 / 12.44 ns |
| tx_sclk worst path | 5.02 / 5.34 / 5.12 ns | 5.57 / 5.31 / 5.26 ns | 5.31 / 5.60 / 5.51 ns |
| receive base_reset crossing (bound 6.67 ns) | 1.38 / 1.35 / 1.42 ns | 1.93 / 1.59 / 1.38 ns | 1.86 / 1.37 / 1.62 ns |

Seeds 2 and 4 of c19b334 routed in 1,769 and 3,335 s, and seeds 1 to 3 of
27ea173 in 1,027, 1,439 and 2,398 s. Seed 1 of c19b334 and seed 4 of 27ea173 were
stopped in router1 after about 50 minutes with tens of thousands of overused
wires, so they have no figures.

No hold violation was printed. The crossing check first reported one row
missing and 20 unlisted publication paths, because synthesis had named some
registers of the publication bus after the synchronized request. With that row
also naming its source block (commit after c19b334) the check on the same
routed netlist gives the line below. On 27ea173's seed 1 one more row had to take
register-clock registers that synthesis named after the fetch acknowledge; with
both rows the six routed seeds give:

```
crossings: PASS, 44 crossings within their bounds, 16929 arcs all listed
```

## Worst paths of seed 2

| # | ns | Cells | Logic / route ns | From | To |
|---|---|---|---|---|---|
| 1 | 11.20 | 10 | 2.19 / 9.01 | port 1 link layer `flushed` | port 1 link transmitter `replay_seq` (link_tx.sv:703) |
| 2 | 11.03 | 13 | 2.73 / 8.30 | port 2 link receiver `tag_lo` (link_rx.sv:367) | its `tag_hi` (link_rx.sv:449) |
| 3 | 10.96 | 9 | 2.01 / 8.95 | port 1 link receiver `tag_hi_c` (link_rx.sv:539) | port 1 `nak_taken` enable (link_tx.sv:703) |
| 4 | 10.87 | 9 | 2.01 / 8.86 | port 1 link transmitter `out_wr` (link_tx.sv:429) | port 1 `flushed` enable (link_layer.sv:248) |
| 5 | 10.84 | 12 | 2.27 / 8.57 | port 1 `flushed` | port 1 transmitter `end_beats` (link_tx.sv:916) |

Every path of the ten worst is inside the link layers of ports 1 and 2, with 8
to 9 ns of routing for 9 to 13 cells. Without their regions the placer spread
these two link layers over most of the die (`placement.png`, yellow and
brown: port 1's link layer spans x 11 to 109 and y 4 to 80). Seed 1 of 27ea173
fails the same way, with its eight worst paths in port 1's link layer (9 to 14
cells, 8.1 to 9.4 ns of routing). The logic is short enough. The next fix is placement: a region for each of these two link layers
that the strict legalisation can fit at 80% fill, or fewer cells in them.

`placement.png` is seed 2, drawn by `scripts/pnr/unit_map.py` (links red to
brown, completion ports 0, 1 and 2 blue, cyan and purple, decode green, register
file pink, arbiter black, PHY grey).

## Not checked

`make bitstream PNR_DIR=build/pnr/run8` packed the committed seed's
configuration into a 1,543,927-byte bitstream (not committed), and seed 2 of
c19b334 packs as well. The landing commit adds to 27ea173 the link receiver's
wait for a resync run at a TLP's length position, which was not placed and
routed here.
