# Eleventh full place and route: the middle register alone

This run placed and routed the netlist of commit 2aba672, which is the netlist
of runs/2026-12-22-full-pnr-9 with one change: the ports and the arbiter take
the upstream purge and the port link state from a shared middle register, so
the first hop of run 9's merge paths is split. It was run to learn whether that
change can land without decode's working copy of runs/2026-12-22-full-pnr-10.
It cannot yet: the committed seed's router did not converge within the time we
had, and of the two seeds that finished, one missed core_clk.

## What was run

Netlist of commit 2aba672, sha256
`f8fa507dbf84fd647f60772cf5e853851ef38656a6a792a46ddc2b94a4cbf021`: 51,153
LUT4, 3,922 CCU2C, 1,160 LUT RAM, 37,232 flip-flops and 109 EBRs in synthesis.
nextpnr-ecp5 0.11.1, `--placer static --threads 1`, router1.

```
make synth
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr/runC PNR_JSON=build/pnr/runC/input.json
python3 scripts/pnr/seed_summary.py --dir build/pnr/runC --committed 2 --seeds 2 4 \
  --targets constraints/clock_targets.tsv --crossings constraints/crossings.tsv
```

## Results

| Seed | core_clk MHz | tx_sclk | reg_clk | Worst core_clk path | Run time |
|---|---|---|---|---|---|
| 1 | stopped in routing after 3,100 s with 260,089 wires still overused, no fall over the last 1,000 s | | | | |
| 2 | **94.63** | 152.84 | 78.16 | 10.57 ns | 3,116 s |
| 3 | stopped in routing after 3,196 s with 44,204 wires still overused | | | | |
| 4 | 88.51 | 159.72 | 76.97 | 11.30 ns, 12 cells | 3,206 s |

Every crossing was within its bound on seeds 2 and 4. The placer's estimate
for seed 1 was 76.8 MHz, against 67.2 for seed 1 of run 9.

The two failing endpoints of seed 4 are in the upstream receiver: its decoded
lower word into the CRC (12 cells) and the two-word framer into its `remain`
count (14 cells, 11.26 ns). The merge's sweep entry, 12 to 17 cells and the
worst path of run 9, is 10.56 ns here with 19 cells.

`placement.png` is seed 2, in the colours of runs/2026-12-22-full-pnr-9.

## Not checked

Seeds 1 and 3 have no timing figure. The routing congestion of seed 1 was not
traced.
