# Third full place and route, router2

Routing took 13 to 27 minutes a seed in run 2, and in run 1 seed 2 never
converged, so we tried nextpnr's second router on the same placements. It did
not converge on any seed, and the flow keeps the default router.

## What was run

Same netlist as runs 1 and 2 (sha256
`b0f750608453025e55fca434d926a429c45af658865a329b964439716698bfbe`), the same
floorplan and options as run 2, and `--router router2`:

```
make pnr PNR_JSON=build/pnr/input/bridge_top.json PNR_DIR=build/pnr/run3 PNR_OPTIONS="--router router2"
```

The static placer is deterministic for a given seed and floorplan, so each seed
started routing from the placement it had in run 2.

## Result

router2 cut the overused wires from about 71,000 to a few hundred within 40
iterations on every seed. After that the count rose again instead of falling, and
we stopped all four seeds about 14 minutes into routing (1,587 s in all).

| Seed | Overused wires at iteration 40 | Lowest | Last iteration | Overused wires then |
|---|---|---|---|---|
| 1 | 471 | 455 | 87 | 2,791 |
| 2 | 220 | 162 | 124 | 1,824 |
| 3 | 295 | 217 | 98 | 1,388 |
| 4 | 142 | 72 | 143 | 2,274 |

Router1 routed all four of these placements in run 2, in 786 to 1,625 s. We keep
it, and the congestion that stopped seed 2 of run 1 stays an open point of the
placement, not of the router.

## Not checked

We did not try router2 with `--tmg-ripup` or its alternative weights.
