# Full-length rate and latency runs on the landing design

We ran every full-length case on the design that lands, commit 952fb94:
decode's working configuration copy and the reset tree of core_clk on top of
the design of runs/2026-12-22-rate-3. Every rate and latency figure below is
the same to the digit as on 71230e8, so neither change moved a request or a
completion in these cases. The request behind an in-band register write,
which is a CI case, now crosses in under 500 ns.

## What was run

Verilator 5.046, commit 952fb94, `make tb-full` (two cases at a time, the
parameters of `tests/cases/tb_full.cases`), and `make tb-ci` on the same
commit for the register case. The same cases on d94fadb (the working copy
without the reset tree) gave the same rate and latency figures.
On cb394cb, where decode and the register core share one configuration type,
`make tb-full` and `make tb-ci` printed every RATE, LATENCY and STAGES line
exactly as on 952fb94.

## Rates

Payload at the host over a 1 ms window opened after 600 µs of warm-up.

| Mix | Direction | Predicted | Band | Measured | Ports |
|---|---|---|---|---|---|
| 512-byte reads, any dword alignment, 256-byte writes (the promise) | writes | 3.141 | 3.000 to 3.236 | 3.144 | 1.047 / 1.049 / 1.049 |
| | completions | 3.050 | 3.000 to 3.141 | 3.038 | 1.017 / 1.019 / 1.002 |
| 256-byte reads, 128-byte aligned | writes | 3.032 | 3.000 to 3.123 | 3.035 | 1.012 / 1.012 / 1.012 |
| | completions | 3.140 | 3.000 to 3.234 | 3.032 | 1.014 / 1.009 / 1.010 |
| 256-byte reads, not 128-byte aligned | writes | 3.056 | 2.751 to 3.148 | 3.060 | 1.020 / 1.020 / 1.020 |
| | completions | 2.980 | 2.682 to 3.069 | 2.971 | 0.993 / 0.989 / 0.989 |
| 128-byte reads, any dword alignment | writes | 2.880 | 2.592 to 2.966 | 2.716 | 0.905 / 0.905 / 0.905 |
| | completions | 2.840 | 2.556 to 2.925 | 2.716 | 0.907 / 0.903 / 0.905 |

All figures in Gb/s.

## Idle latency (tb_latency_idle, seed 52)

| Port | Requests worst / median | Completions worst / median |
|---|---|---|
| 0 | 492 / 466 ns | 602 / 454 ns |
| 1 | 492 / 464 ns | 570 / 454 ns |
| 2 | 490 / 464 ns | 605 / 453 ns |

```
STAGES stage               read request          write     completion  first of commit   next of commit
STAGES pins to deskew        72 /    84     72 /    84     79 /   100     79 /   100       80 /    97
STAGES deskew to commit      94 /   100     94 /   100    106 /   111    106 /   111      106 /   111
STAGES decode and queue     110 /   111    114 /   122              -              -                -
STAGES tracker               33 /    33              -              -              -                -
STAGES transmit mux          33 /    33              -              -              -                -
STAGES reorder and merge              -              -    119 /   211    111 /   111      191 /   211
STAGES arbiter                        -              -     33 /    33     33 /    33       33 /    33
STAGES link transmit         78 /    78     78 /    78     75 /   189     73 /   189       93 /   111
STAGES PHY transmit          58 /    66     58 /    68     57 /    95     57 /    95       62 /    75
STAGES total                478 /   492    416 /   438    470 /   605    459 /   592      564 /   605
```

## Request behind an in-band register write (tb_latency_register, seed 34)

A 64-byte write or read right behind a BRIDGE_ID write in the same frame, on
idle links, six per port: 481, 486 and 479 ns at worst on ports 0, 1 and 2
(medians 457, 454 and 455 ns). The case passes and has left
`tests/known_failures.txt`. Before the working copy it read 594, 594 and 593
ns (d0ed144).

## Loaded latency (tb_latency_load, seed 53, promised load, 300 µs)

| Port | Requests under 500 ns | Request median | Completions under 800 ns | Completion median |
|---|---|---|---|---|
| 0 | 0.7% | 3.52 µs | 24.0% | 1.19 µs |
| 1 | 0.7% | 3.77 µs | 24.0% | 1.16 µs |
| 2 | 0.7% | 3.95 µs | 16.9% | 1.48 µs |

The case fails, as the specification's queueing arithmetic predicts for a
downstream link that carries writes at 98% of its capacity. It stays listed in
`tests/known_failures.txt`.

## Other full-length cases

tb_traffic/long passed with 3,596 posted and 5,404 non-posted requests at the
endpoints, 10,550 completions and no bad CRC at any far end, and
tb_regs_spi_all passed with all 182 registers read both ways.

## Not checked

The full-length cases were not run on the netlist or in Icarus.
