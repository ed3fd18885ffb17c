# Tenth full place and route: decode's working configuration copy

This run placed and routed the netlist of commit e404ca2, which adds two
changes to the netlist of runs/2026-12-22-full-pnr-9. The ports and the arbiter
take the upstream purge and the port link state from a shared middle register
(2aba672), and decode routes the request behind an in-band register write by a
working copy of the configuration (5249105), which brings the worst request of
tb_latency_register from 594 to 486 ns. core_clk missed on the committed seed
(85.00 MHz) and on seed 2, and met on seeds 3 and 4, so the netlist does not
pass the release rule and the working copy does not land.

## What was run

Netlist of commit e404ca2, sha256
`c5c181558b665bc6579e52d73db1660088e5d33ebe7ceae40b5e5f0ecc21f412`: 51,826
LUT4, 3,936 CCU2C, 1,175 LUT RAM, 37,328 flip-flops and 109 EBRs in synthesis,
69,862 TRELLIS_COMB after packing (83%). nextpnr-ecp5 0.11.1, `--placer static
--threads 1`, router1.

```
make synth
make -j4 pnr-run-1 pnr-run-2 pnr-run-3 pnr-run-4 PNR_DIR=build/pnr/runB PNR_JSON=build/pnr/runB/input.json
python3 scripts/pnr/seed_summary.py --dir build/pnr/runB --committed 1 --seeds 1 2 3 4 \
  --targets constraints/clock_targets.tsv --crossings constraints/crossings.tsv
```

## Results

| Clock | Target MHz | Run 9, 0301ec3 | This run, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 90 | 90.69 / 92.75 / 89.01 / 94.98 | 85.00 / 89.22 / **90.17 / 97.02** |
| tx_sclk | 150 | 162.97 to 168.75 | 166.09 / 171.59 / 160.38 / 168.29 |
| rx_sclk[0] to [3] | 150 | 172.2 to 227.2 | 180.3 to 220.2 |
| reg_clk | 25 | 75.44 to 76.12 | 75.00 / 75.96 / 79.43 / 77.65 |

```
pnr: FAIL, committed seed fails, 2 other seed(s) pass, the release needs the committed seed and at least one other
crossings: PASS, 44 crossings within their bounds, 16961 arcs all listed   (every seed)
```

| Figure | Seeds 1 / 2 / 3 / 4 |
|---|---|
| core_clk endpoints over 11.11 ns | 1 / 1 / 0 / 0 |
| worst core_clk path | 11.76 / 11.21 / 11.09 / 10.31 ns |
| run time | 1,537 / 1,974 / 2,990 / 3,083 s |

## Worst paths

On every seed the worst path is the upstream receiver's two-word framer, from
its registered length sums (link_rx.sv:571) through the steps of the lower and
the upper word into the framer's `remain` count (link_rx.sv:649), 14 cells with
7.4 to 8.9 ns of routing. It was 10.78 to 11.03 ns in run 9 and is a single
endpoint here. Second comes decode's new working-copy logic, from the receive
buffer's frame-end register or the count of writes still on their way to the
committed copy into the window match `port_hit_now` (9 to 10 cells, 10.30 to
10.85 ns). The purge into the merge state, the worst path of run 9, is down to
9.87 ns with the middle register.

`placement.png` is seed 1, drawn by `scripts/pnr/unit_map.py`, in the colours
of runs/2026-12-22-full-pnr-9.

## Next

The framer path decides the committed seed of both netlists. Its 14 cells
come from the two word steps in one cycle. Taking the lower word's mode and
length-word decisions from the stage before, as the length sums already are,
would shorten it, and decode's working copy could then land. Until then
tb_latency_register stays a listed miss at 594 ns.

## Not checked

Nothing of this netlist was packed. Seeds 3 and 4 were read through
`seed_summary.py` and their path lists only.
