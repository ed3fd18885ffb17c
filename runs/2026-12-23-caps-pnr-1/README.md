# Requester caps, first full place and route

This run placed and routed the first whole design with the requester caps,
the RTL of commit 92a72e3 (the record was made from a3ebf1d, which changes
only the caps document). We wanted to know, before the decode timing work
and the testbench were finished, whether the image still closes on the
frozen pins at about 2,150 more logic cells. It does. Every clock meets its
target on the committed seed and three others with no hold violation, and
all 44 crossings are within their bounds. core_clk lost about 8 MHz against
release 1.0, and every worst core_clk path now lies in decode.

## What was run

```
make synth
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr-a3
python3 scripts/pnr/seed_summary.py --dir build/pnr-a3 --committed 1 --seeds 1 2 3 4 \
  --targets constraints/clock_targets.tsv --crossings constraints/crossings.tsv
```

nextpnr-ecp5 0.11.1, `--placer static --threads 1`, router1, four seeds side
by side. Netlist sha256 `0e009dd961698138f0b9a864e9834be25f0ed46dbd0fe2beca12ee0870ac3252`:
54,107 LUT4, 38,559 flip-flops, 3,478 CCU2C, 1,103 LUT RAM and 112 EBRs in
synthesis, 70,783 TRELLIS_COMB after packing (84%). The bitstream was not
packed in this run.

## Results

| Seed | core_clk MHz | tx_sclk MHz | rx_sclk, four links, MHz | reg_clk MHz | worst core_clk path, ns | run time, s |
|---|---|---|---|---|---|---|
| **1** | **97.38** | 184.77 | 200.60 to 225.43 | 73.24 | 10.27 | 1,662 |
| 2 | 95.37 | 184.91 | 187.58 to 215.10 | 75.68 | 10.49 | 1,694 |
| 3 | 96.35 | 179.34 | 191.72 to 207.90 | 77.58 | 10.38 | 1,508 |
| 4 | 95.37 | 180.90 | 199.80 to 217.82 | 78.12 | 10.49 | 1,432 |

```
pnr: PASS, committed seed 1 and seed(s) [2, 3, 4] meet every check
timing: PASS, 7 clocks meet their targets, no hold violation        (each seed)
crossings: PASS, 44 crossings within their bounds, 20165 arcs all listed   (each seed)
```

Against release 1.0 (runs/2026-12-23-release-1.0, same seeds):

| | Release 1.0 | Caps at 92a72e3 |
|---|---|---|
| core_clk, seeds 1 to 4, MHz | 102.34 to 108.51 | 95.37 to 97.38 |
| Margin over 90 MHz | 14 to 21% | 6 to 8% |
| TRELLIS_COMB after packing | 68,526 (81.9%) | 70,783 (84.6%) |
| EBR | 109 | 112 |
| Arcs between clocks | 16,981 | 20,165 |

The 3,184 new arcs between clocks belong to the registers of the caps: the
in-band write path from the core into the new registers in reg_clk (row 49 of
`constraints/crossings.tsv`, 10,763 arcs against 8,147, worst 13.52 ns of
40), the publication of the table and HOLD_CONTROL into the core's copy (row
53, 1,368 against 932) and the fetch of the counts and HOLD_MASK (row 56, 6,886
against 6,754). The existing rows name them by cell, so no row was added.

## Worst paths, committed seed

| ns | Cells | Route, ns | From, to |
|---|---|---|---|
| 10.27 | 9 | 8.25 | receive buffer's marker FIFO (rx_buffer.sv:161) to the enable of a register feeding the window compare (decode_queues.sv:436) |
| 10.27 | 10 | 8.07 | cap_counts' margin registers (cap_counts.sv:127) into the enable of a pool register (np_pool.sv:310) |
| 10.25 | 9 | 8.24 | np_slot_entry (decode_queues.sv:344) into the pool's entry slot register (np_pool.sv:310) |
| 10.19 | 10 | 7.99 | the pool's chosen_take (np_pool.sv:90) to its next choice (np_pool.sv:253) |

All four are inside decode, with 2.0 to 2.2 ns of logic and about 8 ns of
routing. The unit map (placement.png, seed 1) puts decode's middle 80% of
cells over 40 x 48 tiles (x 42 to 82, y 20 to 68), so its paths cross a
large part of the die. The same decoder path met 120 MHz out of context
before the change and still leads here, which matches the out-of-context
result of 92a72e3 (decode at 95.4 to 105.3 MHz against 120). Seeds 2 to 4
lead with the same paths.

## Not checked here

The bitstream, the netlist smoke test and every simulation were not run on
this netlist. The decode timing work and the release run that follow it place
a later netlist.
