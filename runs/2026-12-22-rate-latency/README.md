# Full-length rate and latency runs

These runs measure the payload rate of every mix of the specification's rate
table and the request and completion latency, idle and at the promised load,
pin to pin at the bridge. 256-byte writes with 512-byte reads at random dword
alignment reach 3.142 Gb/s of writes and 2.992 Gb/s of completions, just short
of the 3.0 promise. Idle latency misses both targets, requests by a few percent
and completions by up to 43%.

## What was run

The cases of `tests/cases/tb_full.cases` (`make tb-full`), built with Verilator
5.046, on commit 01cb5f7 and again for tb_rate_full and tb_latency_idle on
ff6291e, after the cut-through transmitter and the new ack rule:

```
python3 sim/tb/run_cases.py --sim build/tb/obj/Vtb_top --list tests/cases/tb_full.cases --jobs 2
```

A rate is the payload counted at the far-end receive pins by the last bit of
its frame, over a 1 ms window after 50 µs of warm-up, which the specification's
Payload rate section explains. A check of the meter itself,
tb_rate_short/throttled, throttles endpoint 1 and must fail, and it does
(2.100 Gb/s of completions, port 1 at 0.056).

## Rate

| Case (seed) | Mix | Writes / bound | Completions / predicted | Per port | Result |
|---|---|---|---|---|---|
| tb_rate_full (50), ff6291e | 512-byte reads, random dword | 3.142 / 3.20 | 2.992 / 3.05, promise 3.0 | 0.993 to 1.000 | fail |
| tb_rate_full (50), 01cb5f7 | the same, old ack rule | 3.135 / 3.20 | 2.957 / 3.05 | 0.982 to 0.988 | fail |
| tb_rate_read256 (55) | 256-byte reads, aligned to 128 | 3.031 / 3.11 | 3.031 / 3.14, promise 3.0 | 1.010 to 1.012 | pass |
| tb_rate_read256u (56) | 256-byte reads, not aligned | 3.054 / 3.11 | 2.891 / 2.98 | 0.957 to 0.968 | pass, 97% |
| tb_rate_read128 (51) | 128-byte reads, random dword | 2.875 / 2.95 | 2.767 / 2.23 (credit loop) | 0.918 to 0.925 | fail, 124% of the prediction |

Figures are Gb/s of payload for the three ports. Under the old ack rule each
endpoint sent about 406 control frames per run for its acks, and under the new
one 61 to 66, which raised the completions from 2.957 to 2.992 Gb/s. The ports
then carry 0.993 to 1.000 Gb/s each, at the specification's own 0.998 to 1.001
for this mix, so nothing is left for keepalives and gaps. The 128-byte mix beats
its prediction because the credit-loop arithmetic takes three frames per credit
return in the worst case.

## Latency

| Run | Requests worst / median | Under 500 ns | Completions worst / median | Under 800 ns |
|---|---|---|---|---|
| idle, tb_latency_idle (52), 01cb5f7 | 564 / 502 to 506 ns | 50% | 1,493 / 839 to 854 ns | 37 to 38% |
| idle, tb_latency_idle (52), ff6291e | 516 ns | 75 to 78% | 1,145 ns | 75 to 86% |
| load, tb_rate_full (50), 01cb5f7 | 3,186 / 1,304 to 1,320 ns | 0% | 29,680 / 4,146 to 4,614 ns | 0.4 to 1.7% |
| load, tb_latency_load (53, 300 µs), 01cb5f7 | 1.9 to 3.2 µs / 1.29 to 1.30 µs | 0% | 3.9 to 5.4 µs / 1.5 to 1.7 µs | 2.6 to 4.1% |

The specification predicts 7% of requests and 51% of completions within target
at the promised load. Over the 1 ms run the completions fall behind the reads
(completion payload in flight rose by 0.177 Gb/s over the window on 01cb5f7),
so the completion latency grows through the run.

Stages on ff6291e, idle, mean / worst ns (read request, write, completion):

| Stage | Read request | Write | Completion |
|---|---|---|---|
| pins to deskew | 72 / 84 | 72 / 84 | 79 / 100 |
| deskew to commit | 83 / 89 | 83 / 89 | 83 / 89 |
| decode and queue | 87 / 89 | 106 / 111 | - |
| tracker and transmit mux | 66 / 66 | - | - |
| reorder buffer and merge | - | - | 245 / 600 |
| arbiter | - | - | 56 / 56 |
| link transmit | 144 / 144 | 100 / 100 | 120 / 356 |
| PHY transmit | 45 / 57 | 47 / 57 | 52 / 106 |
| total | 499 / 516 | 408 / 427 | 636 / 1,145 |

The receive PHY fell from 133 to 72 ns mean and the completion's link transmit
stage from 395 to 120 ns between the two commits. The reorder buffer and merge
now hold the largest share of a completion.

## Not checked

tb_rate_read256, tb_rate_read256u, tb_rate_read128 and tb_latency_load were not
repeated on ff6291e or later. None of these runs is on the landing commit, whose
link receiver changed after them.
