# Second full place and route, with the transmit region

This run repeated the first on the same netlist and the same four seeds with the
fixes that the floorplan can make. tx_sclk now meets 150 MHz on every seed
(176.6 to 184.9 MHz), all four seeds routed, and seeds 2, 3 and 4 meet every
crossing bound. core_clk is unchanged at 55 to 59 MHz against 90, because its
worst paths are logic depth in the link layers and need registers in the RTL.
No seed passes, so the release rule is not met.

## What was run

Same netlist as run 1, sha256
`b0f750608453025e55fca434d926a429c45af658865a329b964439716698bfbe`, and the same
tools and options (nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no
allow-fail or allow-unconstrained option).

```
make pnr PNR_JSON=build/pnr/input/bridge_top.json PNR_DIR=build/pnr/run2
make pnr-check PNR_DIR=build/pnr/run2
```

The floorplan changed in two ways.

- Every flip-flop on tx_sclk, and every LUT that feeds only those flip-flops, is
  held in a region on the left edge, (2, 4) to (20, 94), beside the transmit pads.
  LUT RAMs stay out of it, since they belong with their write port in core_clk.
- Every cell of a carry chain gets the region of most of its constrained cells.
  In run 1, 193 chains were partly inside a region and partly outside, because
  synthesis names some cells after nets of other units. After the change none is.

The receive, link-layer and reorder-buffer regions are those of run 1.

| Seed | Before routing | Routing | Total |
|---|---|---|---|
| 1 (committed) | 726 s | 1,225 s | 1,951 s |
| 2 | 755 s | 1,440 s | 2,195 s |
| 3 | 809 s | 786 s | 1,595 s |
| 4 | 736 s | 1,625 s | 2,361 s |

Resources are those of run 1 (62,970 TRELLIS_COMB, 27,500 flip-flops, 103 EBRs).

## Before and after

| Clock | Target MHz | Run 1 seeds 1 / 2 / 3 / 4 | Run 2 seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 90 | 53.72 / not routed / 55.49 / 58.42 | 56.47 / 55.35 / 55.60 / 58.60 |
| tx_sclk | 150 | 127.98 / not routed / 120.39 / 131.68 | **184.88 / 183.79 / 177.65 / 176.62** |
| rx_sclk[0] | 150 | 186.12 / - / 205.04 / 204.37 | 204.83 / 205.80 / 192.05 / 190.95 |
| rx_sclk[1] | 150 | 213.36 / - / 200.08 / 202.80 | 214.36 / 207.64 / 221.63 / 188.47 |
| rx_sclk[2] | 150 | 202.59 / - / 220.46 / 207.30 | 195.47 / 197.08 / 235.74 / 214.36 |
| rx_sclk[3] | 150 | 201.49 / - / 221.68 / 214.45 | 196.93 / 216.50 / 215.29 / 210.75 |
| reg_clk | 25 | 76.59 / - / 73.66 / 75.18 | 73.01 / 77.85 / 73.29 / 74.16 |

| Figure | Run 1 seeds 1 / 3 / 4 | Run 2 seeds 1 / 2 / 3 / 4 |
|---|---|---|
| core_clk endpoints over 11.1 ns | 7,982 / 7,543 / 7,523 | 7,321 / 7,525 / 7,486 / 8,355 |
| tx_sclk endpoints over 6.67 ns | 290 / 428 / 269 | 0 / 0 / 0 / 0 |
| tx_sclk worst path | 7.81 / 8.31 / 7.59 ns | 5.41 / 5.44 / 5.63 / 5.66 ns |
| core_rst_n into receive base_reset (bound 6.67 ns) | 8.48 / 7.83 / 7.87 ns | 8.82 / 6.44 / 6.48 / 6.22 ns |

No hold violation was reported on any seed, and nextpnr again gave no figure for
the edge clocks. `make pnr-check` listed the committed seed first and failed:

```
== seed 1 (committed): nextpnr exit 1, timing FAIL, crossings FAIL
   $glbnet$core_clk                90.00      90.00     56.47  FAIL
   $glbnet$u_io.tx_sclk           150.00     150.01    184.88  PASS
     28    12    8.818    6.670  FAIL    ^core_rst_n_TRELLIS_FF_Q$ -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.base_reset\.
== seed 2: nextpnr exit 1, timing FAIL, crossings PASS
   crossings: PASS, 44 crossings within their bounds, 12563 arcs all listed
pnr: FAIL, committed seed fails, 0 other seed(s) pass, the release needs the committed seed and at least one other
```

## Worst paths

The transmit region did what it was meant to. The worst tx_sclk path of seed 1 is
now inside the upstream gearbox, from the FIFO read pointer to a nibble register,
5.41 ns with 3.93 ns of routing, and the shared reset reaches the gearboxes in
3.9 to 4.6 ns instead of 7.2 to 8.3 ns. The tx_sclk logic of ports 1 and 2 now
sits at the left edge, and only the core_clk write side of their FIFOs stays
beside their link layers.

core_clk's five worst on seed 1 are the link-layer paths of run 1 again:

| # | ns | Cells | Logic / route ns | From | To |
|---|---|---|---|---|---|
| 1 | 17.71 | 17 | 3.45 / 14.25 | link 2 receive CRC register (link_rx.sv:231) | link 2 frame counters, clock enable |
| 2 | 16.86 | 20 | 4.96 / 11.90 | link 3 receive `word_in` | link 3 receive `tag_hi` register |
| 3 | 16.28 | 12 | 6.24 / 10.04 | link 3 retry ring EBR output `DOA15` | link 3 `out_mem` write data, through the CRC |
| 4 | 16.05 | 23 | 4.72 / 11.34 | upstream transmit `out_wr` | upstream `plan_beats` (link_tx.sv:205) |
| 5 | 16.02 | 13 | 6.42 / 9.60 | upstream retry ring EBR output `DOB7` | upstream `out_mem` write data |

The paths outside the link layers are those of run 1 too (`up_purge` and
`link_up` into the trackers at 14 to 15 ns, the request handshake, the counter
bank, and spread tracker and merge paths of 12 ns), so the register table of run
1 stands unchanged.

## Crossings

Every path between clocks was claimed by a row of `constraints/crossings.tsv`
(12,563 paths), and every row matched paths. On seeds 2, 3 and 4 every crossing
meets its bound. On seed 1 the asynchronous reset input of the receive
base_reset synchronizers misses, 8.82 ns against 6.67 ns. Its source is one
core_clk register and one shared inverter for all four receive links, so the two
right-side links pass or fail by placement luck (6.2 to 6.5 ns on the other
seeds, with little margin). The fix is the per-link register of run 1's table in
`rtl/phy/phy_rx_core.sv`. The largest figures against the other bounds are 13.5
ns of 40 for the in-band bus into reg_clk, 10.9 ns of 22.2 for the fetch bus into
core_clk, 4.3 ns of 6.67 for the transmit FIFO data and 4.1 ns of 6.67 for the
transmit start-up controls.

## What failed first

We first tried larger regions in this run: one per completion port (2, 48)-(62,
93), (62, 48)-(124, 93) and (56, 2)-(124, 45), holding about 14,000 cells each, one
for the upstream link layer, and the reorder buffers of ports 0 and 1 on EBR row
70. The static placer's analytic phase does not see regions, so its strict
legalisation had to pull 44,000 cells into their boxes by random search. After
more than 20 minutes in that step on seeds 1 and 3, and at least 4 minutes on
seeds 2 and 4, none had finished, so we stopped all four and kept only the transmit
region and the chain rule. The default placer was tried once more on seed 1 with
the chain rule. It stopped at its first legalisation again, this time on a LUT
(`Unable to find legal placement for cell 'g_port[0].u_cpl.u_merge.issue_slot_...'
of type 'TRELLIS_COMB' after 10001 attempts`), so it cannot place this netlist at
75% fill with these regions.

## Not checked

The completion ports still spread over most of the die height, and their
12 ns tracker and merge paths stay. Regions around them are the next floorplan
step, but they need a placer that honours regions while it spreads. The LUT RAM
FIFO data crossings are timed from the RAM output onwards, as in run 1.

`placement.png` is seed 1's placement from `--placed-svg`, drawn by
`scripts/pnr/placement_picture.py`.
