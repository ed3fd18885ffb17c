# Requester caps, second full place and route: decode from registers

This run placed and routed the RTL of commit 05a854b, the requester caps
after the decode timing work. The first caps run (runs/2026-12-23-caps-pnr-1,
RTL of 92a72e3) closed with 6 to 8% of core_clk margin, and every worst path
lay in decode. Two changes were made for it, both with every new register
equal to the combinational form it replaces, checked by assertions, so no
cycle and no outcome changes:

- b6e7cb6: the receive buffer registers the frame end from the next read
  count and marker, and decode registers settled and follow the same way.
  This cuts the release-1.0 path from the marker FIFO through the frame end,
  beat_pop and the write tally into the working copy's enables, 11 LUT levels,
  to a few.
- 05a854b: cap_counts registers its room flags and the margin of each count
  below its cap, and the pool registers the room of each port's head, of its
  parked reads and of each entry. The pick, the parked choice and the match
  drop from 9 or 10 LUT levels to 6 to 8.

Decode out of context at 120 MHz went from 105.2 / 105.3 / 95.4 MHz to
126.6 / 131.8 / 122.1 MHz on seeds 1 to 3 (`make core-ooc`), and the whole
design got back the margin of release 1.0.

## What was run

```
make synth
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4
python3 scripts/pnr/seed_summary.py --dir build/pnr --committed 1 --seeds 1 2 3 4 \
  --targets constraints/clock_targets.tsv --crossings constraints/crossings.tsv
```

nextpnr-ecp5 0.11.1, `--placer static --threads 1`, router1, four seeds side
by side, in a checkout of 05a854b. Netlist sha256
`c75a4d7c46e116bf6507088432ec41ebfc0af99df30136fd02debc5b517a6670`: 54,115
LUT4, 38,595 flip-flops, 3,523 CCU2C, 1,103 LUT RAM and 112 EBRs in synthesis,
70,917 TRELLIS_COMB after packing (84.8%). The bitstream was not packed.

## Results

| Seed | core_clk MHz | tx_sclk MHz | rx_sclk, four links, MHz | reg_clk MHz | worst core_clk path, ns | run time, s |
|---|---|---|---|---|---|---|
| **1** | **105.49** | 184.30 | 201.53 to 217.49 | 79.98 | 9.48 | 1,784 |
| 2 | 105.78 | 179.95 | 195.66 to 215.70 | 73.50 | 9.45 | 1,848 |
| 3 | 110.60 | 184.67 | 193.65 to 227.53 | 75.54 | 9.04 | 1,533 |
| 4 | 100.30 | 184.57 | 201.29 to 231.75 | 70.53 | 9.97 | 1,558 |

```
pnr: PASS, committed seed 1 and seed(s) [2, 3, 4] meet every check
timing: PASS, 7 clocks meet their targets, no hold violation        (each seed)
crossings: PASS, 44 crossings within their bounds, 20165 arcs all listed   (each seed)
```

| core_clk, seeds 1 to 4 | MHz | Margin over 90 MHz |
|---|---|---|
| Release 1.0 (runs/2026-12-23-release-1.0) | 102.34 to 108.51 | 14 to 21% |
| Caps at 92a72e3 (runs/2026-12-23-caps-pnr-1) | 95.37 to 97.38 | 6 to 8% |
| Caps at 05a854b, this run | 100.30 to 110.60 | 11 to 23% |

## Worst paths, committed seed

| ns | Cells | Route, ns | From, to |
|---|---|---|---|
| 9.48 | 8 | 7.64 | np_slot_entry (decode_queues.sv:344) to a pool register (np_pool.sv:346) |
| 9.37 | 9 | 7.54 | np_slot_entry to the write data of port 0's order queue LUT RAM in the pool |
| 9.11 | 8 | 7.27 | the decoder's beat register (decode_queues.sv:197) to port_hit (decode_queues.sv:344) |
| 9.08 | 13 | 6.22 | port 0's merge release_valid (cpl_merge.sv:662) to its tracker's link_up (cpl_tracker.sv:973) |

Decode still leads, now from the slot match that rides with each read into
the pool, with about 7.5 ns of routing on 8 or 9 cells. Its middle 80% of
cells spans x 40 to 75 and y 21 to 68 in the unit map (placement.png,
seed 1).

## Not checked here

The bitstream, the netlist smoke test and the simulations were not run on
this netlist; the release run places the release netlist again.
