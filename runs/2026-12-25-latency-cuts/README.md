# Sign-off of the latency cuts and the non-posted mark

This run signs off main after two further defects of release 1.1 were mended
(design review rows 36 and 38). A read or I/O write behind an in-band CONTROL
write that disables its port in the same frame now carries decode's working
copy of the enable into the pool, so it is answered with CA and never reaches
the endpoint. Six core cycles came off the idle completion path, so the split
read of tb_latency_idle_split now meets 800 ns. The design was placed and
routed again from a clean clone and checked as a release is. Every clock meets
its target on all four seeds with core_clk at 101.07 to 107.93 MHz, all 44
crossings are within their bounds, the clock cells read back, the bitstream
packs and the LPF is unchanged since b59cdd9.

The split read's cause is the upstream link, not the core. Its last
completion waits behind the read's previous 256-byte completion, a frame of
0.62 µs, and the short last piece arrives only 0.24 µs (12 bytes) or 0.19 µs
(4 bytes) after the frame that released that completion. Each core cycle off
the previous completion's own latency therefore comes off the last one, less
what the 13.3 ns rows of the upstream PHY take back. We cut cycles in three
attempts, each on its own branch and measured alone before they were put
together.

## Attempts on the split read

Worst last completion in ns after its last piece, `tb_latency_idle_split`
(read from 0x48C of a page, 12-byte last piece) and `/four` (from 0x484,
4-byte last piece). Three seeds where given, else seed 407 for the 12-byte
case and 408 for the 4-byte one.

| Attempt | What | 12-byte | 4-byte | Landed |
|---|---|---|---|---|
| none | 5e282d1 (release 1.1 fixes) | 805 to 822 | not run | |
| 1, transmit side | arbiter picks from the sources' valids (one cycle), transmitter picks a TLP as it is stored (one cycle), and the arbiter parks its grant on a source (later completions only) | 809 | | the first two |
| 2, receive side | receiver's output queue bypassed while empty (one cycle), beats formed in the fate stage (one), first of a word pair straight to the output registers (one), merge compares both count slots without a second view register (one) | 795 | | all four |
| 1 and 2 | da397ec, without the grant park | 768 / 755 / 782 on seeds 407 / 408 / 409 | 822 / 816 / 813 | yes |
| 3a | transmitter's copy of the beat stored last, a cycle past the memory's read register | 766 / 736 / 760 | 819 / 790 / 813 | no |
| 3b | arbiter without its head register | 753 | 790 | no |
| 3c | tracker shows a commit in stage B or C to the merge's view | 753 | 790 | no |

Attempt 3a was landed (f5434e3) and taken out again (a99709a). With it the
CI case tb_rate_short read 2.998 Gb/s of completions against 3.000 over its
60 µs window, in the coverage run of `make full` on e71f19b and by hand, while
its measured rate plus in-flight change stayed at 3.072 Gb/s, and it helped
only seed 408 of the 4-byte case. 3b makes a path from each merge's output
register through the arbiter's mux into the link layer's input register across
the die, which no out-of-context run times and whose full-device timing was not
run. 3c passed `make cpl-test` and the tracker model with a new planted bug,
but a hazard (a one-dword piece read in the cycle it is written) was found only
by two top-level cases during its development, and the model never puts a
frame end in stage C right ahead of a commit in stage B, so it was not landed
in the time left. The grant park of attempt 1 would let a parked source's next
completion go ahead of an error completion in one cycle, against the rule that
error outputs go first, and was left out. The 4-byte case stays a listed miss
with 822 ns on seed 407.

## What was run

| Step | Commit | Where | Result | Elapsed |
|---|---|---|---|---|
| `make full` | da397ec | clean clone, empty build folder and HOME | 9 of 11 targets passed. tb-full and tb-cov-full failed on tb_cap_coupling, which was not yet listed (known issue 33), besides the listed tb_latency_load | |
| `make tb-cov-full` | da397ec | the same clone, with main's known-failures list | pass, 96.0% alone and 98.7% with the CI set, tb_latency_load and tb_cap_coupling its listed misses | 2,173 s | |
| `make full` | e71f19b (attempt 3a) | clean clone, empty build folder and HOME | pnr (core_clk 102.11 to 106.83 MHz on the four seeds), pnr-check, tb-full and tb-netlist passed, tb-cov failed on tb_rate_short (2.998 Gb/s); stopped before tb-cov-full, and 3a was taken out | |
| `.ci/run` | a99709a | clean clone, empty build folder and HOME | 19 passed, 0 failed; tb-ci 80 of 81 cases passed and tb_latency_idle_split/four failed as its listed miss (822 ns), tb-planted 25 of 25 caught, mutate 7 of 7 caught | 1,524 s |
| `make link-ooc`, `make core-ooc CORE_OOC=cpl_arbiter` | a99709a | main's build folder | every unit met 120 MHz on every seed | |

The RTL of a99709a and of main is that of da397ec; the netlist of the
`make full` on da397ec has sha256
9fbb14e7da7e506f9d4d5e1aafef88c4a27063a5fc78bc6015039c4c92cbb8d0. The Murphi
models are unchanged since f9dd603, where `make model` passed
(runs/2026-12-24-defect-fixes). The tools are those of release 1.1.

| `make full` target on da397ec | Result | Elapsed |
|---|---|---|
| synth | pass | 356 s |
| unit-table | pass | 7 s |
| pnr, four seeds side by side | pass | 2,242 s |
| tb-full, fourteen cases | tb_cap_coupling failed, tb_latency_load its listed miss | 3,110 s |
| tb-cov | pass, 98.7%, tb_latency_idle_split/four its listed miss | 2,662 s |
| tb-netlist | pass, tb_smoke and tb_bar0_spi | 1,354 s |
| tb-icarus | pass | 231 s |
| pnr-check / pnr-controls / bitstream | pass | 49 / 36 / 3 s |

## Timing, four seeds

| Seed | core_clk MHz | tx_sclk MHz | rx_sclk, four links, MHz | reg_clk MHz | worst core_clk path, ns |
|---|---|---|---|---|---|
| **1** | **106.19** | 188.79 | 200.76 to 221.88 | 77.69 | 9.42 |
| 2 | 105.42 | 190.80 | 195.54 to 225.48 | 73.20 | 9.49 |
| 3 | 107.93 | 185.19 | 201.78 to 209.12 | 74.84 | 9.30 |
| 4 | 101.07 | 191.90 | 190.19 to 226.76 | 72.44 | 9.89 |

```
pnr: PASS, committed seed 1 and seed(s) [2, 3, 4] meet every check
timing: PASS, 7 clocks meet their targets, no hold violation        (each seed)
crossings: PASS, 44 crossings within their bounds, 20165 arcs all listed   (each seed)
clock cells: PASS                                                   (seed 1)
lpf: pass, constraints/bridge.lpf equals b59cdd9
```

| core_clk, seeds 1 to 4 | MHz | Margin over 90 MHz |
|---|---|---|
| Before these changes (runs/2026-12-24-defect-fixes) | 97.39 to 108.99 | 8 to 21% |
| This run | 101.07 to 107.93 | 12 to 20% |

On the committed seed the worst path is decode's `np_slot_entry`
(decode_queues.sv) into the write data of port 1's order queue LUT RAM in the
pool, 9.42 ns with 7.58 ns of route, as before. It leads on seeds 2 and 4 too;
seed 3 has port 2's merge `release_valid` into its tracker's link-state logic
at 9.30 ns. nextpnr prints hold results only for failing paths, and none of
the four logs has one. Row 49 of the crossing table, the in-band write bus into
reg_clk, has its worst arc at 12.42 ns of its 40 ns bound.

Out of context at 120 MHz, three seeds each:

| Unit | MHz | Run |
|---|---|---|
| upstream / downstream link layer, main's RTL | 124.01 / 128.83 / 126.55 and 122.20 / 133.98 / 133.30 | `make link-ooc` on a99709a |
| upstream / downstream link layer, transmit cuts alone | 124.94 to 131.44 / 130.53 to 134.37 | branch of attempt 1 |
| upstream / downstream link layer, receive cuts alone | 127.18 to 134.54 / 129.95 to 131.41 | branch of attempt 2 |
| tracker / merge / whole port, main's completion RTL | 125.27 to 144.20 / 145.41 to 147.36 / 122.55 to 125.93 | `make cpl-ooc`, branch of attempt 2 |
| arbiter, main's RTL | 195.50 to 205.63 | `make core-ooc CORE_OOC=cpl_arbiter` on a99709a |

The downstream link layer keeps 1.8% over 120 MHz on one seed, with its worst
path in the receiver's hunt logic, and the whole port 2.1%, with its worst path
in the tracker's allocation (`stage_words` to the mark). Neither runs through
the logic that the cuts changed.

## Resources

```
TRELLIS_COMB     72369 /   83640   86.5%
TRELLIS_FF       38265 /   83640   45.7%
TRELLIS_RAMW      1103 /   10455   10.6%
DP16KD             112 /     208   53.8%
```

Synthesis: 55,427 LUT4, 3,569 CCU2C, 1,103 LUT RAM, 38,265 flip-flops and 112
EBRs, 69,183 logic cells, 1,193 more than runs/2026-12-24-defect-fixes. The
link layers take most of it: synthesized alone, the receive cuts grow the
upstream link layer from 5,827 to 6,112 LUT4 and a downstream one from 5,165 to
5,425. The bitstream of the committed seed packs into 1,617,844 bytes (not
committed).

## The defect cases

| Case | Before its fix | Now |
|---|---|---|
| tb_disable_np_inband (CI, 12 rounds) and /full (30 rounds) | on edaf216, 7 of 12 and 15 of 30 requests reached their endpoint, for example an IOWr with four writes ahead at endpoint 1 0.75 µs after its frame | pass, none delivered |
| tb_latency_idle_split | 805 to 822 ns | 718 to 782 ns, worst per seed 768 / 755 / 782 |
| tb_latency_idle_split/four | not run | 771 to 822 ns, worst per seed 822 / 816 / 813, listed miss |

## Full-length cases

| Case | Figure | Before (runs/2026-12-24-defect-fixes) |
|---|---|---|
| tb_rate_full | writes 3.144, completions 3.041 Gb/s | 3.144, 3.024 |
| tb_rate_read256 | 3.031, 3.031 | 3.033, 3.031 |
| tb_rate_read256u | 3.060, 2.987 | 3.060, 2.983 |
| tb_rate_read128 | 2.742, 2.733 | 2.693 (completions) |
| tb_latency_idle | requests 445 to 447 ns, completions 524 to 531 ns at worst | 491, 586 |
| tb_latency_load | 1.1% of requests and 27.8 to 37.2% of completions within target, completion medians 0.97 to 1.09 µs; rate 3.140 / 3.043 Gb/s, 0 scoreboard errors | 0.7%, 20.1 to 27.5% |
| tb_cap_share | writes 3.103, completions 3.032 Gb/s, 1.86 reads parked on average and 6 at most | 3.078, 3.006, 2.09 |
| tb_cap_deep_queue | the other two at 2.984 and 2.966 Gb/s against 1.789 and 1.787 with the table at reset, latency 59.3 and 57.8 µs against 185 µs | 2.982, 2.984 |
| tb_cap_deep_queue_old | the other two read 0.732 and 0.727 Gb/s, A's capped rate 0.727 against 0.739 from its read life | 0.655, 0.659 |
| tb_cap_coupling | the three read 2.843 Gb/s at reset, 2.798 with two parked (fails its check), 2.880 with three | 2.779, 2.909, 2.821 |
| tb_cap_random | 30 rounds, 3,227 hand-offs (149 marked), 1,292 parks, 3.6 million count comparisons | 3,212, 1,326 |
| tb_traffic/long | 9,026 requests, 0 scoreboard errors, no CRC error at any far end | the same count |
| tb_disable_np_inband/full | pass | new |

tb_cap_coupling was run by hand on seeds 223, 224 and 225 on main's RTL and
on seed 223 on edaf216. Every run failed the same check, by 0.4 to 1.4%,
on reads or on writes, so its 300 µs window does not resolve the comparison
(README known issue 33).

## Not run or not checked

- `make model` was not run again; the models are unchanged since f9dd603.
- The full-device timing of attempts 3b and 3c was never run.
- The 4-byte split read was measured on three seeds only, and an endpoint that
  packs three pieces ahead of a short last piece was not simulated.
