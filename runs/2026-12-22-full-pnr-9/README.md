# Ninth full place and route: registered room flags and per-unit purge copies

This run placed and routed the netlist of commit 0301ec3. Against the netlist
of runs/2026-12-22-full-pnr-8 it adds the grouped completion frames and the
shifted merge grid, the link transmitter's registered output-queue room flags,
and a second copy of the upstream purge and of each port's link state for the
merge, loaded in the same cycle as the tracker's copy. core_clk met 90 MHz on
seeds 1, 2 and 4 and missed by 0.16 ns on seed 3, so the committed seed and two
others pass every timing and crossing check. This is the first netlist that
passes `pnr-check`.

## What was run

Netlist of commit 0301ec3, sha256
`15696bcca7c235ece406bf6bb13ea4d437c1cf072f5984e0cb00665a3799e93e`: 51,210
LUT4, 3,926 CCU2C, 1,160 LUT RAM, 37,228 flip-flops and 109 EBRs in synthesis,
69,124 TRELLIS_COMB after packing (82%). nextpnr-ecp5 0.11.1, `--placer static
--threads 1`, router1, no allow-fail or allow-unconstrained option.

```
make synth
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr/runA PNR_JSON=build/pnr/runA/input.json
make -j2 pnr-run-1 pnr-run-2 PNR_DIR=build/pnr/runA-whole PNR_JSON=build/pnr/runA-whole/input.json PNR_LINKS=whole
python3 scripts/pnr/seed_summary.py --dir build/pnr/runA --committed 1 --seeds 1 2 3 4 \
  --targets constraints/clock_targets.tsv --crossings constraints/crossings.tsv
make bitstream PNR_DIR=build/pnr/runA
```

## Results

| Clock | Target MHz | Run 8, 8eff270, seeds 1 to 4 | This run, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 90 | 85.06 / 81.31 / 82.00 / 80.87 | **90.69 / 92.75** / 89.01 / **94.98** |
| tx_sclk | 150 | 160.7 to 170.0 | 168.46 / 168.75 / 163.43 / 162.97 |
| rx_sclk[0] to [3] | 150 | 185.8 to 221.3 | 172.2 to 227.2 |
| reg_clk | 25 | 73.2 to 77.1 | 75.86 / 75.69 / 75.44 / 76.12 |

| Figure | Seeds 1 / 2 / 3 / 4 |
|---|---|
| core_clk endpoints over 11.11 ns | 0 / 0 / 4 / 0 |
| worst core_clk path | 11.03 / 10.81 / 11.27 / 10.56 ns |
| run time | 2,160 / 2,736 / 2,295 / 2,412 s |

```
crossings: PASS, 44 crossings within their bounds, 16961 arcs all listed   (every seed)
timing: PASS, 7 clocks meet their targets, no hold violation                (seeds 1, 2, 4)
pnr: PASS, committed seed 1 and seed(s) [2, 4] meet every check
```

The committed seed packs: `ecppack --compress` wrote a 1,564,942-byte bitstream
(not committed).

The same netlist with the whole link layers of ports 1 and 2 in their regions
(`PNR_LINKS=whole`) reached 88.26 and 89.80 MHz on seeds 1 and 2, so the
receive-half regions stay.

## Worst core_clk paths

Ten worst of the four seeds, cells between the two registers, with the share of
routing:

| Seed | ns | Cells | Route | From, to |
|---|---|---|---|---|
| 3 | 11.27 | 12 | 8.39 | port 0 merge's copy of the link state, into the merge state (sweep entry, cpl_merge.sv:364) |
| 1 | 11.03 | 14 | 8.11 | upstream receive `tag_lo`, into `tag_hi` (link_rx.sv:571 to 649) |
| 2 | 10.81 | 17 | 7.95 | port 2 merge's purge copy, into the merge state (cpl_merge.sv:364) |
| 2 | 10.78 | 14 | 7.87 | upstream receive `tag_lo`, into `tag_hi` |
| 4 | 10.56 | 15 | 7.57 | port 0 merge's purge copy, into the merge state |
| 1 | 10.47 | 10 | 8.28 | arbiter `out_accept`, into the upstream transmitter's output data |
| 4 | 10.40 | 12 | 7.85 | port 1 transmitter `own_epoch`, into `replay_seq` (link_tx.sv:840) |
| 3 | 10.31 | 11 | 7.94 | port 0 transmitter `next_seq`, into `replay_seq` |
| 1 | 10.27 | 12 | 7.71 | port 1 transmitter `next_seq`, into `replay_seq` |
| 1 | 10.22 | 13 | 7.95 | register core `request_addr`, into the shadow registers' enables (reg_core.sv:159 to 270) |

Routing is 70 to 79% of every one of them. The histogram queues' pop (10.0 to
10.2 ns, 12 to 13 cells) and the core reset into the upstream transmitter (9.9
ns, one cell, 9.1 ns of routing) follow. The old worst path, port 2's output
queue room compare, is gone from the lists.

`placement.png` is seed 1, drawn by `scripts/pnr/unit_map.py`: upstream link
layer red, port 0, 1 and 2 link layers orange, yellow and brown, the
completion ports of ports 0, 1 and 2 blue, cyan and violet, decode green,
arbiter black, register file pink, PHYs and clocks grey.

## Units out of context on this commit

`make link-ooc` and `make cpl-ooc` on 0301ec3, three seeds each, 120 MHz
target:

| Unit | MHz | Worst path |
|---|---|---|
| upstream link layer | 135.83 to 141.76 | 9 to 12 cells, transmitter TLP queue read into the table and output data |
| downstream link layer | 130.26 to 134.77 | 9 to 12 cells, receive `tag_hi_s` into the CRC, transmitter table into the output data |
| tracker | 136.39 to 141.62 | 14 cells |
| merge | 145.41 to 148.04 | |
| reorder read path | 180.12 to 183.49 | EBR clock to out into the output register, one cell |
| whole completion port | 122.22 to 129.07 | 16 cells, tracker `stage_words` through a carry chain into the merge's link-state logic |

## Next

The merge state's sweep entry from the purge and link-state copies is now the
worst path on two seeds (12 to 17 cells). Registering the sweep decision, or
splitting the state register so that the purge drives a narrow next-state
term, would take it off the list. The upstream receiver's `tag_lo` into `tag_hi`
comes next.

## Not checked

Seed 3 misses core_clk by 0.16 ns on four endpoints. Hold is read from
nextpnr's report, which prints only failing hold paths. The `make core-ooc`
units (decode, arbiter, register core) were not rerun for this record.
