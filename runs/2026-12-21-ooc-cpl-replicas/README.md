# Shorter routes in the completion tracker

The fourth full place and route (runs/2026-12-21-full-pnr-4) left core_clk at 78.0 MHz (seed 1) and 83.3 MHz (seed 3) against
90 MHz. Three of its worst paths were in the completion port, and each had little logic but long
routes, because a tracker of about 9,500 cells spreads over most of the die height (port 2's over
rows 7 to 90):

```
10.97 ns, 6 cells, route 9.50 ns  g_port[2].u_cpl.u_tracker.b_group -> c_snap
10.43 ns, 4 cells, route 9.31 ns  g_port[2].u_cpl.u_tracker.b_fix_pending -> c_snap
10.64 ns, 20 cells, route 7.70 ns u_decode.u_np_pool.np_desc -> np_staged -> fit compare -> head_fits
10.43 ns, 8 cells, route 8.59 ns  g_port[0].u_cpl.u_tracker.c_snap -> c_check -> frame error counter enable
```

That netlist was built from commit 8c31c3d, so its line numbers are those of that commit. We cut
each of these paths and replicated the tracker's high-fanout registers, on commit 0f2d486 plus
the changes below.

## Changes

| Path or net | Cause | Change |
|---|---|---|
| stage B snapshot into `c_snap` | the count words waited for the 256-to-1 selection of the tag's current-slot bit, and `b_fix_pending` drove 25 loads | the corrections use the slot that the earlier piece chose (`d_slot`, `c_slot`), registered as one flag per slot, so each slot word depends only on local registers. A simulation assertion checks that this slot is the one the current bit leaves free |
| `np_desc` into the fit check | decode's descriptor ran through the word adder and two compares | edge register `in_desc` before any logic; the entry in it is checked as {free, !a0} > length on the carry chain, with no adder in front |
| `c_snap` into the frame error counter | check result straight into the counter's enable | the counters take registered stage D events, one cycle later |
| split rule at the first descriptor beat (7.5 cells) | a subtraction, a compare and a choice in series | three registered results from sums on the carry chain, chosen in stage B |
| `c_kind` decode for the per-tag bits, 256 and 276 loads; `d_done`, 256 loads | one driver for 256 tags | 16 copies each (`g_event[*].commit_replica`, `end_replica`, `done_replica`), one per group of 16 tags |
| `alloc_fire` as enable of `skid_desc`, 188 loads | the second request entry loaded only on an allocation | the entry loads whenever it is empty, which gives the same value, since an allocation needs it empty |

Only the edge register changes cycle behaviour that can be seen at the ports. A request waits one
more cycle before its allocation, so the tracker takes 4 cycles (44 ns) from np_valid to
req_valid on an idle port, inside the 45 ns of the specification's latency budget. The pieces and
counts of the tracker loop keep every cycle, so the tracker model is unchanged, and its correction
already writes the slot of the earlier piece. The quarantine and byte-count counts follow a frame's
commit one cycle later.

`make cpl-synth` now marks `*_replica` flip-flops `keep` before synthesis, as the full flow does,
so the out-of-context figures include the copies.

## Results

On the changes above, with Yosys 0.69 and nextpnr-ecp5 0.11.1, `make cpl-synth` and
`make cpl-ooc` (seeds 1, 2 and 3 side by side at 120 MHz):

| Top | Before (0f2d486), MHz | After, MHz | Worst path after |
|---|---|---|---|
| cpl_tracker | 146.5, 152.1, 145.3 | 139.5, 125.0, 135.7 | staging pointer through the free-word subtraction and the fit compare into `head_fits`, 19 cells (two carry chains) |
| cpl_merge | 155.6, 156.5, 157.2 | 155.6, 156.5, 157.2 | chunk adders into `prep_lo`, 17 (carry) |
| cpl_rob | 180.8, 180.1, 183.5 | 180.8, 180.1, 183.5 | EBR output into its register, 1 |
| cpl_port | 126.7, 131.4, 143.8 | 130.2, 133.5, 132.7 | the same staging path as in the tracker, 17 cells |

The merge and the read path are unchanged. The tracker lost 7 to 27 MHz on its own. Its worst
path is now the fit check of the entry in the edge register for the case that the head is
allocated in the same cycle: the free words less the head's words, then the compare against the
entry's length, two carry chains in series from the staging pointer. The whole port gained 4 MHz
at its worst seed and lost 11 at its best.

Synthesis figures (`make cpl-synth`):

| Top | LUT4 | CCU2C | LUT RAM | FF | EBR | deepest path (cells) |
|---|---|---|---|---|---|---|
| cpl_tracker before | 6,095 | | | 3,013 | 3 | 7.5 |
| cpl_tracker after | 6,114 | 245 | 132 | 3,196 | 3 | 7.9 |
| cpl_port before | 8,280 | | | 5,286 | 29 | 7.5 |
| cpl_port after | 8,276 | 395 | 157 | 5,469 | 29 | 7.5 |

The "before" rows are those of the record of 0f2d486 (runs/2026-12-21-ooc-cpl-registers), which
gives no carry or LUT RAM counts for that commit. The depth is that of `tests/cpl/logic_depth.py`
on the netlists of `make cpl-synth`. Of the 183 new flip-flops, 128 are the edge register and 48
the copies.

Nets of the synthesized tracker with more than 64 loads, counted from the netlist:

| Net | Before | After |
|---|---|---|
| commit decode of `c_kind` (per-tag `cur`, `donec`) | 276 | 16 copies, 32 each |
| frame-end decode of `c_kind` (per-tag `spec`) | 256 | 16 copies, 16 each |
| `d_done` | 256 | 16 copies, 32 each |
| `alloc_fire` | 188 | under 64 |
| `port_flush`, from the merge | 524 | 779 |
| flush into `held` | 536 | 536 |
| `req_ready` into the `req_desc` enable | 129 | 129 |
| `skid_valid` | 130 | 130 |

## Tests

On commit 43ac737:

| Check | Command | Outcome |
|---|---|---|
| unit cases | `make cpl-test` | 14 cases, 223,663 checks passed, 0 failed |
| tracker model | `make model-tracker` | errors, abandon and sweep: no error found |
| planted model bugs | `make model-tracker-bug` | 7 of 7 caught |
| lint of the whole design | `make lint` | clean |
| planted fault 2 | `scripts/mutate/run.py --only 2` | caught |
| planted fault 6 | `make tb-case CASE=tb_rw_sizes` on a copy of the tree with the fault's mutation | caught, `cpl_merge: output queue overflow` at 181.5 µs |
| top-level CI cases | `make tb-ci TB_JOBS=3` | 31 passed, 0 failed |

The new slot assertion was seen to fail once. With the slot flags of the pending stage D write
swapped in a copy of the tree, the unit case back_to_back stopped at 11.18 µs with
`cpl_tracker: corrected write in the current slot of its tag`.

## Not done

The full device was not placed again, so the effect on the routes of the fifth run is not
measured. The register-to-register depth of the tracker is still 7 to 8 cells on 58 endpoints,
most of them the stage C check, against the 6 that the full device needs at 75% fill. The
tracker's new worst path could lose its second carry chain if the entry in the edge register were
not checked for the case that the head is allocated in the same cycle, at the cost of a cycle for
that request, which was not tried. `port_flush` (a merge register with 779 loads, one LUT in front
of the per-tag bits) and `req_ready` (an input, 129 enables of `req_desc`) were not replicated.
