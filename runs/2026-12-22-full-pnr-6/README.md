# Sixth full place and route: link-layer regions that legalise at 80% fill

The fifth run left the link layers of ports 1 and 2 without regions, because
the old box, one region of 41 by 41 tiles for both of them and their capture
logic, no longer legalised once the design filled 80% of the LUTs. The placer
then spread each of them over most of the die. This run gave each of the two
link layers its own half of the right side and placed and routed the same
netlist as the fifth run's committed seed. Every seed legalised and routed, and
core_clk came to 85.3 to 86.7 MHz on four seeds against 79 to 85 MHz without
regions. It still misses 90 MHz by 1 to 11 endpoints on each seed, all of them
in the link layers.

## What was run

Netlist of commit 27ea173 (sha256
`f2fa63cc2caca1ebb98d677a40668e3d9a21d86c25f00e94eaac27ddea838cd2`, the one of
runs/2026-12-22-full-pnr-5's third attempt). nextpnr-ecp5 0.11.1 with
`--placer static --threads 1`, router1, no allow-fail or allow-unconstrained
option. The floorplan was constraints/floorplan.py with the link regions of
this commit, port 1's link layer in (64, 2, 124, 44) and port 2's in
(64, 50, 124, 94), either whole or its receive half only:

```
make -j2 pnr-run-1 pnr-run-2 PNR_DIR=build/pnr/exp9/a PNR_JSON=build/pnr/exp9/a/input.json PNR_LINKS=whole
make -j2 pnr-run-1 pnr-run-2 PNR_DIR=build/pnr/exp9/b PNR_JSON=build/pnr/exp9/b/input.json PNR_LINKS=receive
python3 scripts/pnr/seed_summary.py --dir build/pnr/exp9/b --committed 1 --seeds 1 2 \
  --targets constraints/clock_targets.tsv --crossings constraints/crossings.tsv
```

(The trial ran with a copy of the floorplan script whose switch was named
differently; the regions and the cell rules were the ones committed.)

## Results

| Region | Seed | core_clk MHz | Endpoints over 11.11 ns | Worst path | Run time |
|---|---|---|---|---|---|
| none (run 5) | 1 / 2 / 3 | 84.99 / 78.87 / 82.37 | 6 / 7 / 10 | 12.06 / 12.97 / 12.44 ns | 1,027 / 1,439 / 2,398 s |
| whole link layer | 1 | **86.70** | 1 | 11.53 ns, 9 cells | 2,961 s |
| whole link layer | 2 | 85.46 | 4 | 11.70 ns, 14 cells | 1,919 s |
| receive half | 1 | 85.32 | 11 | 11.72 ns, 14 cells | 1,604 s |
| receive half | 2 | 86.36 | 6 | 11.58 ns, 10 cells | 1,838 s |

Every other clock met its target on all four seeds (tx_sclk 159.1 to 176.2 MHz,
reg_clk 75.2 to 79.6 MHz, and the receive clocks 191.0 to 220.2 MHz on the
receive-half seeds), no hold violation was printed, and the crossing check
passed on all four seeds:

```
crossings: PASS, 44 crossings within their bounds, 16929 arcs all listed
```

With the regions the link layers stay where they were put (`placement.png`,
seed 1 with whole link layers: port 1's link layer in yellow at the upper right,
port 2's in brown at the lower right). The worst paths are the same two kinds on
every seed:

```
1. 11.53 ns, 9 cells between, logic 2.01 ns, route 9.52 ns, 1 endpoints of this pair fail
   from g_link[3].u_link.transmit.out_rd_TRELLIS_FF_Q.Q [rtl/link/link_tx.sv:429.3]
   route  3.24 ns  g_link[3].u_link.flushed_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_LUT4_D_Z_LUT4_Z_C[2]
   route  2.93 ns  u_io.g_port[2].tx.core.beat_fifo.wr_en
```

The first kind runs between a link layer and its transmit PHY on the left edge
or between the link layer's receive half, its transmit half and its state
machine (the transmit PHY's ready, `flushed`, `far_ack`, `hunt_entered`), with
one or two nets of 3 to 6 ns. No region can shorten these, because the
transmit pads of every port are on the left edge and the receive pads of ports
1 and 2 on the right. The second kind is the receive framer's loop (`tag_lo` to
`tag_hi` to the framer, link_rx.sv:367 and 449), 13 to 14 cells with 8 ns of
routing, which needs fewer cells.

## Next

Both causes go into the RTL: a register at each end of every signal between the
halves of a link layer and between the link layer and its transmit PHY, and a
framer that takes one word per cycle on the two-lane links, which bring a beat
at most every 4.8 core cycles. The receive-half regions became the flow's
default, because they constrain fewer cells and leave the transmit half free to
sit between the decode queues and the transmit pads.

## Not checked

No bitstream was packed from these seeds. The receive clocks of the
whole-link-layer seeds were read only through `seed_summary.py`'s pass line.
