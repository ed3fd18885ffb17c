# Completion latency through the reorder buffer, merge and arbiter

The idle completion latency missed 800 ns by up to 43%, and the stage probes
put the largest share in the reorder buffer and merge (245 ns mean, 600 ns
worst). Traced cycle by cycle, the worst completions are the second of two
merged completions that one commit releases. The endpoint returns the five
pieces of a 512-byte read in two frames, so pieces 3 to 5 or 4 and 5 often
commit together. The second completion then waits while the first streams out
of the merge (34 beats for 256 bytes) and afterwards for the first one's frame
on the upstream link (622 ns for 280 bytes), because the transmitter cuts the
first completion through in a frame of its own. The merge wait is hidden behind
that frame, so a faster merge moves the second completion's wait from the merge
probe to the link probe, and the second completion gains only what the first
one gains.

For example, on 70896ab port 2 committed pieces 4 and 5 at 165,542 ns. The
merge fired the 256-byte completion at 165,620 and the link started its frame
at 165,786. The 64-byte completion fired at 166,064, was in the link's buffer
by 166,297, and its frame started at 166,353, after the first one's frame. It
measured 1,155 ns pin to pin.

## What changed

The merge now starts a completion's payload reads in the cycle it fires, from
addresses loaded while the head waited. The two descriptor beats enter the read
pipeline two stages in, so the first beat is offered three cycles after the
fire instead of seven. A beat that finds the output queue empty goes straight
to the output register. The head's count is also read while a completion
streams, and the stamp's frontier is formed in every cycle so its commit time is
ready at the fire. The arbiter picks from its registered valids straight into
the grant (one-hot round robin, no modulo arithmetic), and a beat that finds its
queue empty goes straight to the head register. Offer to link fell from five
cycles to three.

The first version read the chunk-sequence EBR straight into the candidate
compare, and the completion port fell to 92 MHz out of context. Registering the
sequence number first brought it back to 122 to 136 MHz. A chunk now waits one
more cycle when the chunk before it had at most one payload beat, and the unit
case model_cex catches the stale stamp if that wait is removed.

## Results

`make tb-case CASE=tb_latency_idle` (seed 52), mean / worst in ns over the 180
completion samples, on 70896ab and on 8fa10a6:

| Stage | Before | After |
|---|---|---|
| reorder and merge, all | 246 / 600 | 186 / 511 |
| reorder and merge, first of two completions of a commit | 156 / 156 | 111 / 111 |
| arbiter | 56 / 56 | 33 / 33 |
| link transmit, all | 135 / 1,278 | 161 / 1,322 |
| total, all | 674 / 1,909 | 631 / 1,916 |
| total, first of two completions of a commit | 522 / 633 | 458 / 539 |
| total, second of two completions of a commit | 875 / 1,155 | 809 / 1,080 |
| total, only completion of its commit | 568 / 894 | 511 / 901 |

The rows split by kind leave out the frames that reached the host with a bad
CRC and were replayed: one on 70896ab (1,909 and 1,762 ns), two on 8fa10a6
(1,916, 1,831, 1,770 and 1,684 ns). Requests are unchanged (532 / 548 ns for
reads, 425 / 449 for writes). The only completion of a commit that takes up to
901 ns is the last one of a read whose first four pieces share a frame. The
upstream link needs 1,066 ns for the first two completions, and the fifth piece
lands 640 ns after the first frame.

At the promised load (`make tb-case CASE=tb_latency_load`, seed 53, 300 µs):

| Figure | 70896ab | 8fa10a6 |
|---|---|---|
| completions under 800 ns, per port | 13.8 to 17.3% | 17.9 to 24.2% |
| completion median | 1,315 to 1,333 ns | 1,153 to 1,278 ns |
| completion worst | 2,826 to 3,177 ns | 2,849 to 3,117 ns |
| reorder and merge | 451 / 1,844 ns | 383 / 1,667 ns |
| read request median | 3,579 to 3,953 ns | 3,604 to 3,900 ns |
| completion payload | 3.057 Gb/s | 3.050 Gb/s |

The payload rate did not move beyond the spread between seeds. tb_rate_full
(1 ms, seeds 50, 60 and 61, `build/tb/obj/Vtb_top +TEST=tb_rate_full` with the
list's arguments) measured 3.010, 3.003 and 2.981 Gb/s of completions on 70896ab
and 2.985, 2.972 and 3.000 Gb/s on 8fa10a6, with 3.144 Gb/s of writes on both.

Out of context at 120 MHz (`make cpl-ooc`, seeds 1 to 3) on 8fa10a6:

| Top | MHz | LUT4 before / after | FF before / after | Worst path |
|---|---|---|---|---|
| cpl_merge | 153.9, 141.5, 157.2 | 638 / 768 | 1,046 / 894 | chunk adders into prep_dwords, 12 cells |
| cpl_port | 136.0, 122.3, 131.7 | 8,290 / 8,408 | 5,469 / 5,311 | tracker stage_rd into req_valid, 19 cells |
| cpl_arbiter | 200.5, 195.7, 199.4 | 547 / 652 | 159 / 158 | grant_index into up_tx_beat, 5 cells |

The cell counts are those of synth_ecp5 on each top alone. The merge lost the
upper half of its registered descriptor and the emit registers, and gained the
descriptor entry and the queue bypass. The arbiter's LUTs are the bypass mux
in front of its head register.

The arbiter was run by hand with the command of `make core-ooc`. Before, it
reached 129.6 to 135.1 MHz (runs/2026-12-21-ooc-units), and its synthesized
depth fell from 10.1 to 5.0 cells. The merge alone went from 155.6 to 157.2 MHz
(runs/2026-12-21-ooc-cpl-replicas) to 141.5 to 157.2 MHz, with the same worst
path.

## Checks

On 8fa10a6 unless noted:

| Check | Command | Result |
|---|---|---|
| unit cases | `make cpl-test` | 15 cases, 225,609 checks passed, 0 failed (with the new case latency, on the commit that adds it) |
| new unit case on the old merge | case latency with cpl_merge.sv of 70896ab | fails: 14 cycles from commit to offer, six-cycle gaps |
| stale stamp guard | case model_cex without the one-cycle wait | fails, 17 checks |
| arbiter unit test | `make core-test` | 124 passed, 0 failed |
| lint | `make lint` | clean |
| completion port out of context | `make cpl-ooc` | met on every seed, table above |
| planted fault 6 | `scripts/mutate/run.py --only 6` | caught by tb_rw_sizes (the merge's assertion aborts it) |
| top-level cases | `make tb-case` for tb_rw_sizes, tb_poisoned_piece | pass |
| histogram | tb_histogram | completion bins match bin for bin; request bins differ as before (listed miss) |
| idle latency | tb_latency_idle, tb_latency_idle/short | fail, listed misses (requests 548 and 535 ns) |
| CI set | `make tb-ci TB_JOBS=2` | 43 passed, 6 failed, all six listed misses; the target fails because tb_counters, a listed miss, passed (no unplanted bad-CRC frame this time) |

## Not done

The second completion of a commit can only leave in the first one's frame if
the upstream transmitter cuts a group of two TLPs through, which is a link-layer
change and was not made here. Estimated from the samples above, that gives the
second completion the first one's latency, and the idle worst case would be the
last completion of a read whose first four pieces share a frame, at about 850
to 900 ns. The idle target then also needs about 100 ns less on the path of a
first completion. The bad-CRC frames were not traced.
