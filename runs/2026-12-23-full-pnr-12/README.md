# Twelfth full place and route: every core_clk unit mapped to LUTs on its own

This run placed and routed two netlists made with the synthesis script of
bb49158, which maps each core_clk unit and the register bank to LUTs on its
own and flattens the design after mapping. Netlist A is the RTL of main
(1629bf0, the design of runs/2026-12-22-full-pnr-9); netlist B adds decode's
working configuration copy (81834a9 and its tests, the RTL of 5249105). No
logic path of either misses core_clk on any seed any more. The only failing
core_clk paths are the release of core_rst_n into the LSR inputs of port 2's
tracker, one register and one LUT with 10.3 to 11.0 ns of routing, and they
decide six of the eight seeds. Neither netlist passes the release rule.

## Why the mapping changed

ABC maps a module for its slowest path and then trades depth for area on
every other path up to that delay. With the whole design in one module,
the slowest path (7,817 ps in ABC's delay model) let every unit's logic grow
to 14 LUTs on core_clk: the upstream receiver's framer had 14 LUTs between
registers in the flat netlist and 8 when link_rx was synthesized alone. The
script now keeps link_layer, link_rx, link_tx, cpl_port, cpl_tracker,
cpl_merge, cpl_rob, decode_queues, cpl_arbiter, reg_core and reg_bank as
modules through `synth_ecp5`, so each is mapped on its own, and flattens them
afterwards with the usual cell names. LUT levels in front of core_clk flip-flops
in the synthesized netlist, counted by `scripts/synth/lut_depth.py` (a carry
chain counts one level where it is entered, none along the chain):

| Netlist | Deepest core_clk input | Inputs at 10 LUTs or more |
|---|---|---|
| flat, main (0301ec3 RTL) | 14 (link_rx.sv, lut_fifo.sv) | 379 |
| A | 8 | 0 |
| B | 9 | 0 |

## What was run

```
make synth
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr/runX PNR_JSON=build/pnr/runX/input.json
python3 scripts/pnr/seed_summary.py --dir build/pnr/runX --committed 1 --seeds 1 2 3 4 \
  --targets constraints/clock_targets.tsv --crossings constraints/crossings.tsv
```

nextpnr-ecp5 0.11.1, `--placer static --threads 1`, router1, both netlists'
eight seeds side by side.

| Netlist | sha256 | LUT4 | FF | CCU2C | LUT RAM | TRELLIS_COMB after packing |
|---|---|---|---|---|---|---|
| flat, 0301ec3 (run 9) | 15696bcc... | 51,210 | 37,228 | 3,926 | 1,160 | 69,124 (82%) |
| A | 7edff3c6... | 52,025 | 38,001 | 3,977 | 1,160 | 70,097 (83%) |
| B | d59841b4... | 52,499 | 38,097 | 3,991 | 1,175 | 70,709 (84%) |

Mapping the units apart costs 815 LUT4 and 773 flip-flops on the same RTL,
because synthesis no longer merges or removes logic across their ports.

## Results

| Clock | Target MHz | A, seeds 1 / 2 / 3 / 4 | B, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 90 | **101.33** / 84.15 / 86.23 / 84.67 | 88.81 / **104.88** / 87.71 / 89.57 |
| tx_sclk | 150 | 168.89 / 185.49 / 187.55 / 178.60 | 182.15 / 181.95 / 179.60 / 185.63 |
| rx_sclk[0] to [3] | 150 | 193.8 to 220.7 | 197.3 to 229.1 |
| reg_clk | 25 | 72.69 to 77.81 | 73.86 to 77.49 |

```
A: pnr: FAIL, committed seed passes, 0 other seed(s) pass, the release needs the committed seed and at least one other
B: pnr: FAIL, committed seed fails, 1 other seed(s) pass, the release needs the committed seed and at least one other
crossings: PASS, 44 crossings within their bounds, 16981 arcs all listed   (every seed of both)
```

| Figure | A, seeds 1 / 2 / 3 / 4 | B, seeds 1 / 2 / 3 / 4 |
|---|---|---|
| core_clk endpoints over 11.11 ns | 0 / 30 / 46 / 60 | 28 / 0 / 34 / 1 |
| worst core_clk path, ns | 9.87 / 11.88 / 11.60 / 11.81 | 11.26 / 9.54 / 11.40 / 11.17 |
| run time, s | 1,519 / 1,399 / 1,655 / 1,559 | 1,375 / 1,504 / 1,506 / 1,378 |

## Worst paths

On every seed that misses, every failing endpoint is an LSR input of port 2's
tracker (`bytecount_errors`, `tag_hwm`, `outstanding`, cpl_tracker.sv:656 and
949), reached from `core_rst_n` (reset_sync.sv:12) through one LUT, the
inverter in front of the active-high LSR inputs, with 10.3 to 11.0 ns of
routing. The same release into link 3's receiver follows at 9.4 to 10.1 ns.
The worst logic paths are

| Netlist, seed | ns | Cells | Route | From, to |
|---|---|---|---|---|
| A, 2 | 9.85 | 13 | 6.99 | port 2 merge `release_valid` into the tracker's link-state logic (cpl_merge.sv:641 to cpl_tracker.sv:949) |
| A, 4 | 9.85 | 13 | 7.58 | port 1 merge's link-state copy into the merge state (bridge_top.sv:293 to cpl_merge.sv:364) |
| A, 1 | 9.79 | 13 | 6.82 | port 2 merge `release_valid` into the tracker |
| B, 3 | 9.76 | 9 | 7.72 | register core `request_addr` into the shadow registers' enables (reg_core.sv:159 to 270) |
| B, 2 | 9.15 | 13 | 6.23 | port 2 merge `release_valid` into the tracker |

The upstream receiver's framer (link_rx.sv:571 to 649), the worst path of
runs/2026-12-22-full-pnr-10 at 11.76 ns, and decode's working-copy window
match (10.85 ns there) are no longer among the first eight of any seed.

`placement.png` is seed 1 of A, drawn by `scripts/pnr/unit_map.py`, in the
colours of runs/2026-12-22-full-pnr-9.

## Next

Each unit gets its own copy of the core reset, released in the same cycle,
so that no LSR net spans the die (952fb94).

## Not checked

Neither netlist was packed into a bitstream, and neither was simulated as a
netlist. Hold is read from nextpnr's report, which prints only failing hold
paths.
