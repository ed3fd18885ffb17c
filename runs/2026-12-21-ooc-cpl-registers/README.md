# Registered interfaces and shorter paths in the completion port

The full place and route left core_clk at 55 to 59 MHz, and outside the link layers the
completion port failed on two kinds of path: inputs from other units running combinationally into
the tracker's allocation (`req_ready`, `link_up`, `up_flush`), and tracker and merge paths of 5 to
9 cells that spread over the die height. We registered every interface of `cpl_port` and then cut
the paths that the out-of-context runs showed as worst, one rebuild at a time. Out of context the
tracker went from 122-130 to 136-145 MHz, the merge from 149-153 to 157-159 MHz and the whole
port from 120.5-124.7 to 130-145 MHz.

## What was run

On commit 8c31c3d, with Yosys 0.69 and nextpnr-ecp5 0.11.1:

```
make cpl-synth
make cpl-ooc
```

`cpl-ooc` places and routes `cpl_tracker`, `cpl_merge`, `cpl_rob` and `cpl_port` alone with
`--85k --package CABGA381 --speed 8 --out-of-context --freq 120`, seeds 1, 2 and 3 side by side.
The merge is a top of its own from this run on. The cell count of a worst path is the number of
logic steps in nextpnr's report, where each carry half counts as one. `cpl-synth` now also runs
`tests/cpl/logic_depth.py` on each synthesized netlist and fails if any register-to-register path
is deeper than 8 cells. There a LUT, a LUT RAM read and the entry into a carry chain count one
each, and eight CCU2C of ripple count one, because the ripple uses no general routing.

## Result

| Top | Seed 1 | Seed 2 | Seed 3 | Worst path, cells | LUT | FF | EBR |
|---|---|---|---|---|---|---|---|
| cpl_tracker, before | 129.8 | 130.2 | 122.3 | descriptor tag into the count RAM read, 4 | 7,177 | 2,692 | 1 |
| cpl_tracker, after | 144.9 | 135.9 | 143.3 | stage C check into the stage B correction register, 8 | 7,310 | 2,825 | 1 |
| cpl_merge, before | 149.3 | 149.9 | 153.0 | head address through the chunk adders into `prep_lo`, 17 (mostly carry) | 997 | 873 | 2 |
| cpl_merge, after | 157.5 | 159.4 | 158.2 | the same path, 17 | 965 | 972 | 2 |
| cpl_rob, before and after | 180.8 | 180.1 | 183.5 | EBR output into its register, 1 | 1,548 | 1,238 | 24 |
| cpl_port, before | 120.5 | 124.7 | 121.2 | stage C check into the stage D count register, 7 | 9,788 | 4,794 | 27 |
| cpl_port, after | 130.1 | 145.2 | 136.5 | stage C check into the quarantine count, 7 | 9,844 | 5,027 | 27 |

Figures are in MHz, and LUT is nextpnr's TRELLIS_COMB count. The "before" rows of the tracker,
the read path and the port are the final figures of the out-of-context tracker run. The merge had
no run of its own then, and its "before" row was made for this record from the same commit
(008801d) with the same options. The rob is unchanged.

The port's worst path on seed 1 (7.69 ns) is the stage C check of both count slots into the
quarantine counter:

```
routing   1.02 ns  u_tracker.c_snap_TRELLIS_FF_Q_11.Q
routing   0.83 ns  u_tracker.c_check_..._CCU2C_S1_COUT_..._LUT4_D.F
routing   1.45 ns  quarantined_TRELLIS_FF_Q_DI_LUT4_Z_4_D_CCU2C_S1_A0_..._LUT4_Z.F
7 cells, logic 1.26 ns, routing 6.03 ns
```

The synthesized depth of `cpl_port` went from 8.5 cells (7 endpoints over 8) to 8.0, and no path
of the port is deeper than 8.

## Steps

Each row is one rebuild with three seeds of every top.

| Step | Worst path before the step | Change | Tracker (MHz) | Port (MHz) |
|---|---|---|---|---|
| 1 | `req_ready` and `link_up` into allocation, combinational outputs | two-entry request buffer, allocation on its registered flag; registered limit check, `np_ready`, output registers for merged and error completions, registered status; merge count compare and output credits registered | 132.5, 125.0, 130.3 | 126.5, 117.2, 128.1 |
| 2 | descriptor tag through the read-port choice into the count LUT RAM | read addresses, claims and the tag's low nibble registered from the input beat | 143.8, 141.8, 138.7 | 124.7, 132.2, 121.1 |
| 3 | free words: add, subtract and compare in series | released words reach the fit check a cycle later, one subtraction before each compare | 153.5, 143.7, 147.7 | 125.0, 139.8, 120.6 |
| 4 | stage B bank choice after the count registers | slots in separate LUT RAMs, asynchronous read, bank chosen before the registers | 119.0, 143.0, 137.7 | 130.5, 129.5, 128.1 |
| 5 | allocation into the free-word adder; stage B 16-to-1 group choice | both sums formed before the allocation choice; group choice one-hot | 140.4, 149.5, 148.3 | 127.6, 131.9, 127.9 |
| 6 | stage C slot choice ahead of the compares | both slots checked at once, result chosen after | 127.8, 148.7, 142.5 | 135.6, 137.6, 130.1 |
| 7 | stage C `ended` into the 32-bit unexpected-piece counter | event registered before the counter | 144.9, 135.9, 143.3 | 130.1, 145.2, 136.5 |

Steps 1 and 3 changed the cycle behaviour that the tracker model mirrors: the merge now acts on a
count compared in a register, and freed space returns to allocation one cycle later. The model was
updated and `make model-tracker` passes all three configurations, and `make model-tracker-bug`
catches all seven planted bugs. Steps 2, 4, 5 and 6 keep every cycle as it was.

## Resources

Synthesis figures (`make cpl-synth`), before on 008801d and after on 8c31c3d:

| Top | LUT4 | CCU2C | LUT RAM (DPR16X4) | FF | EBR |
|---|---|---|---|---|---|
| cpl_tracker before | 6,013 | 176 | 116 | 2,692 | 1 |
| cpl_tracker after | 5,982 | 200 | 132 | 2,825 | 1 |
| cpl_merge before | 613 | 90 | 21 | 873 | 2 |
| cpl_merge after | 591 | 87 | 21 | 972 | 2 |
| cpl_port before | 8,182 | 294 | 137 | 4,794 | 27 |
| cpl_port after | 8,084 | 315 | 153 | 5,027 | 27 |

The tracker stays about 20% over its estimate of 5,000 LUTs. The per-tag bits, with their
next-state logic for allocation, piece, commit, abort and release, are most of it, and we
removed no function. We looked for logic that synthesis duplicates and for LUT RAM that belongs
in EBR and found neither. The count slots (96 DPR16X4) are read and corrected in the same cycle
of the tracker loop, so an EBR with its 4.26 ns clock to output would need a pipeline stage and a
new bypass. The staging ring (36 DPR16X4 for two entries of 144 bits) is cheaper as LUT RAM than as
288 flip-flops and their multiplexers. Splitting the slots into two RAMs added 16 DPR16X4.

## Tests

`make cpl-test` (12 cases, 164,058 checks, all passing), `make model-tracker`,
`make model-tracker-bug` (7 of 7 caught), `make lint` and `make tb-case CASE=tb_rw_sizes` pass on
8c31c3d. The unit testbench now drives `link_up` and `up_flush` through a register, as the top
level will, and holds the completion outputs while the registered flush is high, as the arbiter
does. Two cases cover the cycle that moved: `flush_edge` flushes at 24 offsets against
allocations and commits in every cycle, and `link_edge` drops the link at 16 offsets. A
framing check on both completion outputs was seen to fail on a merge that kept its output valid
through a flush.

Planted faults 2 and 6 were run with `scripts/mutate/run.py --only 2,6`. Fault 2 was caught. Fault
6 first survived: the merge ignoring its credits overflowed its output queue, the host link
then retrained and `tb_rw_sizes` passed with every request abandoned, since that case does not
check for a link loss. A simulation assertion on the output queue now stops the case. With it
the fault is caught (`%Error: cpl_merge.sv:536: ... output queue overflow` at 197.4 µs), run by
hand on a copy of the tree with the same mutation and `make tb-case CASE=tb_rw_sizes`.

## Not checked

These are out-of-context runs with unconstrained inputs and outputs. The full device was not
placed again, so the effect on the 12 ns tracker and merge paths of the full place and route is
not measured. The top level does not register `link_up` and `up_flush` yet, so the top-level
testbench still drives the port with the combinational signals.

## After the latency stamps, poison and split rule

Commit 0f2d486 adds the frame-sequence and commit-time tables (one EBR each in the tracker), the
frontier and stamp registers of the merge, a poison bit in every count slot and the split-rule
check at the first descriptor beat. The same `make cpl-synth` and `make cpl-ooc` gave:

| Top | Seed 1 | Seed 2 | Seed 3 | Worst path, cells | LUT4 (synthesis) | FF | EBR |
|---|---|---|---|---|---|---|---|
| cpl_tracker | 146.5 | 152.1 | 145.3 | staging pointer through allocation into a flush-cleared register, 14 (carry) | 6,095 | 3,013 | 3 |
| cpl_merge | 155.6 | 156.5 | 157.2 | chunk adders into `prep_lo`, 17 (carry) | 638 | 1,046 | 2 |
| cpl_port | 126.7 | 131.4 | 143.8 | descriptor beat through the split-rule compare into `h_split_ok`, 17 (carry) | 8,280 | 5,286 | 29 |

The read path is unchanged (180.1 to 183.5 MHz). The two tables bring the tracker to 3 EBRs
against the plan's 8. On the same commit `make cpl-test` passes all 14 cases (225,550 checks),
the 31 cases of the top-level CI list pass (`make tb-ci`), and planted faults 2 and 6 are caught
as before. The top level does not connect `now` and `cpl_stamp` yet, so `make lint` of the
whole design reports the two missing pins of `cpl_port` until it does.
