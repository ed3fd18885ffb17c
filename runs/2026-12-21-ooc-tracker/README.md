# Out-of-context timing of the completion port

The tracker, the reorder buffer and the whole completion port (`cpl_port`) were placed and routed
alone with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120`, three seeds
each, run side by side. The target is 120 MHz, a third above the 90 MHz core clock, because the full
device at 58% fill takes that margin back. `make cpl-ooc` repeats the runs and fails unless every seed
of every top reaches 120 MHz.

## Result

| Top | Seed 1 | Seed 2 | Seed 3 | LUT | FF | EBR | LUT-RAM slices |
|---|---|---|---|---|---|---|---|
| cpl_tracker, first build | 71.6 | 68.4 | 68.9 | 6,697 | 2,736 | 1 | 80 |
| cpl_tracker, final | 129.8 | 130.2 | 122.3 | 7,177 | 2,692 | 1 | 116 |
| cpl_rob (read path) | 180.8 | 180.1 | 183.5 | 1,548 | 1,238 | 24 | 0 |
| cpl_port, first build | 69.3 | 68.6 | 69.1 | 9,322 | 4,775 | 27 | 101 |
| cpl_port, before the last merge fix | 121.2 | 124.4 | 117.8 | 9,793 | 4,794 | 27 | 137 |
| cpl_port, final | 120.5 | 124.7 | 121.2 | 9,788 | 4,794 | 27 | 137 |

Figures are in MHz. LUT counts are nextpnr's TRELLIS_COMB cells, which include carry halves and the
logic half of LUT RAM.

The reorder buffer read path met the target from the first build. Every EBR output is registered and
the 12-to-1 row mux is split into two registered steps, so its worst path is a single EBR output into
its register:

```
clk-to-q  4.26 ns  g_row[6].u_hi.mem.0.0.DOB9
routing   0.99 ns  g_row[6].u_hi.mem.0.0.DOB9
logic     0.18 ns  g_row[6].u_hi.rd_data_LUT4_Z_1.B
```

## Causes and fixes in the tracker

The first build reached 68 MHz. Its worst path had 47 steps and ended at the free-tag finder, whose
"lowest free tag" loop was synthesized as a 64-deep chain of multiplexers. We rewrote it as a
two-level tree, which gave 85 to 90 MHz. After that every fix moved the next path. Each row below is
one rebuild with three seeds.

| Step | Worst path before the step | Fix | Seeds (MHz) |
|---|---|---|---|
| 1 | finder loop as a 64-deep chain | tree of 8 groups of 8 | 89.6, 84.9, 88.2 |
| 2 | stage C token, bank choice, tag, 256 per-tag bits | allocation writes its per-tag bits a cycle later | 97.2, 101.3, 94.1 |
| 3 | check result fanned out to 256 per-tag `dones` bits | per-tag bits written from a new stage D | 91.6, 104.7, 102.3 |
| 4 | allocation shifting the two-entry staging queue | staging as a ring, descriptor register loads freely | 101.0, 102.7, 106.7 |
| 5 | staging read, space compare, allocation, free-word adder | space check registered for both outcomes | 107.0, 108.4, 112.3 |
| 6 | new count into the count RAM write data | count RAM written from stage D too | 114.0, 106.7, 105.2 |
| 7 | static-table EBR output (4.26 ns) into the shape check | read started from the input beat, output registered | 117.8, 122.1, 116.0 |
| 8 | bank choice into the remapped tag | bank chosen a cycle ahead | 118.9, 123.8, 118.8 |
| 9 | finder "any free" into the bank choice | finder in two register levels, three-cycle rest per bank | 117.2, 132.1, 127.1 |
| 10 | allocation into the rest counters and bank choice | next bank computed for both outcomes | 112.6, 122.1, 112.7 |
| 11 | check chain into `done` | `done` taken from `rcv == len - acc`, not from the sum | 130.1, 118.9, 122.2 |
| 12 | descriptor tag through the read-port select into LUT RAM | any non-first beat claims its bank, parser not waited for | 129.8, 130.2, 122.3 |

Steps 2, 3, 6 and 9 changed the pipeline that the tracker model checks. The model was updated to the
final pipeline and rerun (see below).

The worst path of the final tracker (seed 3) is the descriptor tag into the count RAM read, with
6.7 ns of its 8.2 ns in routing:

```
routing   1.53 ns  r_beat_TRELLIS_FF_Q_5.Q
routing   1.09 ns  g_bank[0].u_count.rd_addr_LUT4_Z_2.F
routing   0.85 ns  g_bank[0].u_count.mem.0.2_DO_LUT4_D_Z_LUT4_Z.F
routing   0.55 ns  g_bank[0].u_count.mem.0.12$DPRAM_COMB0.F
```

## The whole port

With the tracker fixed, the whole port reached 117.8 to 124.4 MHz. Its worst path was the merge's chunk
arithmetic (add, compare, add) into the register that prepares the next completion. Because a head
always sits on a 256-byte boundary after its first chunk, the chunk end is the smaller of one known
boundary and the length, which needs one add and one compare. The port then met 120 MHz on every seed,
with little margin on seed 1. Its worst path there is the tracker's stage C check into the count RAM
write register of stage D:

```
routing   1.14 ns  u_tracker.c_snap_TRELLIS_FF_Q_22.Q
routing   0.96 ns  u_tracker.c_done_LUT4_Z_C_LUT4_D_Z_LUT4_Z.F
routing   0.89 ns  u_tracker.c_new_LUT4_Z_2_A_LUT4_Z_1.F
routing   1.26 ns  u_tracker.w_ok_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_B_LUT4_B_Z_LUT4_Z.F
```

## Resources against the plan

| Unit | LUT | EBR | Plan LUT | Plan EBR |
|---|---|---|---|---|
| Tag remap and tracker | 7,177 | 1 | 5,000 | 8 |
| Reorder buffer and merge (port less tracker) | 2,611 | 26 | 3,500 | 24 |

The tracker is 44% over its LUT estimate. About 2,600 LUTs are the five bits kept for each of the 256
tags, because a frame's commit or abort acts on every tag at once and each bit needs its own next-state
logic. The fixes above added about 500. The static table is one EBR and the count banks are LUT RAM.
The order table (two EBRs) is counted with the merge, so the reorder buffer and merge hold 26 EBRs
against 24.

## Not checked

Only out-of-context runs were made, with no pins and no neighbouring logic. The clock in these runs
uses local routing, since global promotion is off, so the figures include that penalty but not the
congestion of the full device. Inputs and outputs of the top are unconstrained, so paths from the
ports (for example `req_ready` into allocation) are timed against no external delay.
