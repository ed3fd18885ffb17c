# Rate runs with a word-by-word accounting of every link

The rate cases now count every stream word of both directions of all four
links by use, at the far ends, and print it at the end of the case (ACCOUNT
lines). With that we found where the promised mix lost 1.6 to 2.3% against the
specification's 1.016 to 1.019 Gb/s per port. The endpoint links carry the
predicted rate, 1.020 Gb/s of payload each, whenever they are not locked into
ack control frames. The count at the host fell short for two other reasons.
The completion payload held inside the bridge grows through the run, and its
growth over the window comes off the count. A link that has once sent an ack
control frame can also stay locked into sending one behind every TLP frame.
Opening the window after 600 µs instead of 50 µs, once the endpoints' backlog
has built up, takes the promised mix from 3.010 to 3.023 Gb/s of completions,
but the held payload still grows by about 1 KB per ms per port. It grows only
when the endpoints interleave their reads. With endpoints that answer in order
the host counts 3.061 Gb/s, the specification's figure, and why interleaving
makes the bridge hold more and more has not been traced. The 128-byte mix, now
bounded by its mean credit loops, lands inside its band.

## What was run

Verilator 5.046, commit 0739c06 (the accounting, the new bounds and the 600 µs
warm-up of the full rows). Each case ran with `make tb-case CASE=<label>`,
which runs `build/tb/obj/Vtb_top` with the row's parameters from
`tests/cases/tb_full.cases`, `tb_ci.cases` or `tb_planted.cases`. The same
runs on a318871, whose printed bounds differed, gave the same figures word for
word. The 50 µs warm-up run of tb_rate_full uses the same model:

```
build/tb/obj/Vtb_top +TEST=tb_rate_full +SEED=50 +DURATION_US=1000 +TIMEOUT_US=3000 +EP_QUEUE=16 +WARMUP_US=50
```

Word counts are taken at the far ends, in words of 26.7 ns on a downstream
link and 8.9 ns on the host link, and the bridge's transmit link layers are
sampled in core_clk for why they had no frame to start. Every direction must
account for its word slots within 0.2%, and every one did. The credit loops are
the mean of the slots in use over the rate of requests (Little's law), counted
from the request's entry into the sender's link layer.

## Accounting, tb_rate_full (seed 50, 600 µs warm-up, 1 ms window)

Share of the word slots of the window, the three ports alike within 0.05%.

| Use | Endpoint to bridge | Bridge to endpoint | Host to bridge | Bridge to host |
|---|---|---|---|---|
| payload | 85.0% | 87.3% | 87.5% | 84.0% |
| descriptors | 13.2% | 8.2% | 8.2% | 7.9% |
| frame header and CRC | 1.8% | 2.7% | 2.7% | 2.1% |
| IDLE after an odd-length frame | 0 | 0 | 0 | 0.42% |
| ack control frames | 0 | 1.8% | 0.04% | 0.22% |
| credit control frames | 0 | 0 | 0 | 0.18% |
| keepalives | 0 | 0 | 0.01% | 0 |
| idle | 0 | 0 | 1.5%, no credit | 5.3% |

```
ACCOUNT port0 to bridge   37503 of 37500 word slots: USE_PAYLOAD 31878 (85.01%) USE_DESCRIPTOR 4957 (13.22%) USE_FRAMING 668 (1.78%)
ACCOUNT port0 to bridge   payload 1.020 Gb/s by words at the far end, 1.024 by the meter at the far end of the bridge
ACCOUNT port0 from bridge 37500 of 37500 word slots: USE_PAYLOAD 32746 (87.32%) USE_DESCRIPTOR 3068 (8.18%) USE_FRAMING 1022 (2.73%) USE_ACK 664 (1.77%)
ACCOUNT host  bridge transmit link layer, 90000 core cycles: TX_SENDING 94.48% TX_STARTING 0.09% TX_ARRIVING 0.01% TX_RETRY_FULL 0.00% TX_NO_CREDIT 0.00% TX_EMPTY 5.42%
ACCOUNT port1 read bytes in flight, start / stop: to the endpoint 1536 / 2048, at the endpoint 2312 / 6052, sent back and not yet at the host 1784 / 5884
```

Every downstream link is full in both directions. Its request direction loses
1.8% to the bridge's ack control frames, one behind each completion frame of
the endpoint, which holds the writes at 1.048 Gb/s per port. The host link is
idle 5.3% of the time from the bridge, with the link layer's queue empty, so
the upstream link is not short of capacity. No endpoint is ever idle.

## Cause

The window. The host offers reads as fast as the downstream links take writes
(1.048 Gb/s per port) and an endpoint returns at most 1.020, so reads pile up at
the endpoints. Our endpoints spread their pieces over their four oldest reads,
and the bridge holds the pieces of the later ones until the oldest is complete.
With the window opened after 50 µs an endpoint held 0.2 to 1 KB and the bridge
0.3 to 0.5 KB per port. Over the window the payload held in the bridge grew to
2.0 to 2.3 KB, and the growth came off the host's count.

```
ACCOUNT port0 to bridge   payload 1.015 Gb/s by words at the far end, 0.998 by the meter at the far end of the bridge
ACCOUNT port0 read bytes in flight, start / stop: to the endpoint 1024 / 1536, at the endpoint 168 / 5280, sent back and not yet at the host 472 / 2196
```

The ack rule. Once a control frame has carried the ack, the TLP frame behind it
has nothing newer to carry, its end lies more than T_land after the last
advance, and so the next ack needs a control frame too. Endpoints and the bridge
both follow the rule of the specification's Transmitter section, and both get
locked this way. In tb_rate_short every endpoint stays locked for the whole
60 µs, 1.5 to 2.0% of its link:

```
ACCOUNT port1 to bridge   2250 of 2250 word slots: USE_PAYLOAD 1866 (82.93%) USE_DESCRIPTOR 296 (13.16%) USE_FRAMING 44 (1.96%) USE_ACK 44 (1.96%)
ACCOUNT port1 to bridge   payload 0.995 Gb/s by words at the far end, 0.956 by the meter at the far end of the bridge
```

In tb_rate_full with the 50 µs warm-up, endpoint 0 spent 0.5% of its link on
acks and endpoints 1 and 2 none. The bridge is locked on every downstream link
in every run (1.7 to 2.6%). The agent breaks no rule here, so it is unchanged.
The state is a property of the rule, and the Payload rate section now counts it.

## Seeds

tb_rate_full with its row's parameters and other seeds, on the same model:

```
build/tb/obj/Vtb_top +TEST=tb_rate_full +SEED=<seed> +DURATION_US=1000 +WARMUP_US=600 +TIMEOUT_US=3000 +EP_QUEUE=16
```

| Seed | Completions at the host | Per port at the host | Per endpoint link, by words | Held past the endpoints, mean over first / second half of the window |
|---|---|---|---|---|
| 50 | 3.023 | 1.024, 0.986, 1.012 | 1.020 | 2.5 / 3.4, 2.0 / 3.1, 2.4 / 3.1 KB |
| 60 | 3.009 | 1.020, 0.978, 1.011 | 1.020 | 2.6 / 2.7, 2.6 / 3.7, 2.7 / 3.2 KB |
| 61 | 3.006 | 1.013, 1.002, 0.991 | 1.020 | 2.6 / 2.9, 2.5 / 2.8, 2.7 / 2.9 KB |
| 62 | 3.020 | 1.002, 1.017, 1.001 | 1.020 | not sampled |

Seeds 50 to 62 ran on 0739c06, and the half-window means come from a second
run of seeds 50, 60 and 61 on e4bc73b, which adds them and gives the same rates.
All four pass. The host's count lies 1.2 to 1.8% under the 3.06 Gb/s that the
endpoint links carry, and the held payload grows in every one of the nine
port-windows, by 0.1 to 1.1 KB between the half-window means.

The growth needs the endpoints' interleaving. The same case with endpoints that
answer their reads in order, on e4bc73b,

```
build/tb/obj/Vtb_top +TEST=tb_rate_full +SEED=<seed> +DURATION_US=1000 +WARMUP_US=600 +TIMEOUT_US=3000 +EP_QUEUE=16 +EP_INTERLEAVE=0
```

| Seed | Completions at the host | Per port | Held, first / second half | Reorder stage, mean / worst | Upstream link transmit, mean / worst | Upstream idle |
|---|---|---|---|---|---|---|
| 50, in order | 3.061 | 1.021, 1.020, 1.020 | 0.3 / 0.3 KB | 473 / 2,344 ns | 517 / 1,811 ns | 3.2% |
| 60, in order | 3.062 | 1.022, 1.020, 1.020 | | 459 / 2,111 ns | 500 / 1,622 ns | |
| 50, interleaved | 3.023 | 1.024, 0.986, 1.012 | 2.0 to 2.5 / 3.1 to 3.4 KB | 2,388 / 21,011 ns | 4,068 / 14,656 ns | 5.3% |

In order, the host counts exactly what the endpoint links carry, the
specification's 3.05 to 3.06 Gb/s. Interleaved, merged completions wait eight
times longer in the upstream link layer although that link is idle 5.3% of the
time.

## Changes

| Change | Where |
|---|---|
| Far-end agent counts every word sent and received by use, idle split by reason, and TLPs by class | sim/farend/farend_pkg.sv |
| Rate cases print the accounting, the bridge transmitters' idle reasons, the read payload by place and the credit loops, and fail when a direction's words do not fill its slots | sim/tb/tb_cases.svh |
| Writes bounded by the downstream links with one bridge ack control frame per endpoint completion frame (3.14, 3.03, 3.06 and 2.88 Gb/s) | sim/tb/tb_cases.svh, specification |
| 128-byte completions bounded by the mean credit loops (3.30 and 3.16 Gb/s), so by the completion table's 2.84, the worst loops stated beside them | sim/tb/tb_cases.svh, specification |
| Full rate rows warm up for 600 µs, derived from the endpoints' backlog | tests/cases/tb_full.cases, specification |
| Locked ack state counted in the completion and request arithmetic, upstream padding and control frames added | specification, Payload rate |

## Results

Gb/s of payload for the three ports. The before rows are the earlier record's
(runs/2026-12-22-rate-latency), on ff6291e and 01cb5f7.

| Case (seed) | Writes, before | Writes, 0739c06 / bound | Completions, before | Completions, 0739c06 / bound | Per port, 0739c06 | Result |
|---|---|---|---|---|---|---|
| tb_rate_full (50), 50 µs warm-up | 3.142 | 3.144 / 3.14 | 2.992 | 3.010 / 3.05 | 0.998, 1.006, 1.007 | pass |
| tb_rate_full (50), 600 µs warm-up | | 3.144 / 3.14 | | 3.023 / 3.05 | 1.024, 0.986, 1.012 | pass |
| tb_rate_short (32), 60 µs | | 3.140 / 3.14 | 2.98 | 2.987 / 3.05 | 0.981, 0.956, 1.050 | fail, listed miss |
| tb_rate_read256 (55) | 3.031 | 3.031 / 3.03 | 3.031 | 3.031 / 3.14 | 1.010 to 1.012 | pass |
| tb_rate_read256u (56) | 3.054 | 3.060 / 3.06 | 2.891 | 2.974 / 2.98 | 0.985 to 0.997 | pass, 99.8% |
| tb_rate_read128 (51) | 2.875 | 2.666 / 2.88 | 2.767 | 2.670 / 2.84 | 0.890 to 0.891 | pass, 94% |

With aligned 256-byte reads the completion links have time to spare, so each
endpoint sends one frame per read, and both ends of every downstream link stay
locked into ack control frames for the whole window, 2.6% of each direction.
The request links are full and hold both directions at 1.010 to 1.012 Gb/s per
port, which the writes bound now gives exactly.

In tb_rate_read128 the host's non-posted credit ran out 27% of the time and the
mean upstream loop came to 2.17 µs, as the specification's mean derivation
gives. The endpoint loops came to 3.9 to 4.0 µs against 7.78 µs derived,
because every endpoint was locked into ack control frames, which carry its
credits at the next frame boundary.

```
ACCOUNT host  non-posted credit loop: 5.63 slots in use on average, 2.599 requests per us, mean loop 2.17 us, none left 26.8% of the time
ACCOUNT port0 non-posted credit loop: 3.38 slots in use on average, 0.867 requests per us, mean loop 3.89 us, none left 5.2% of the time
ACCOUNT port0 to bridge   37499 of 37500 word slots: USE_PAYLOAD 27801 (74.14%) USE_DESCRIPTOR 6824 (18.20%) USE_FRAMING 922 (2.46%) USE_ACK 688 (1.83%) USE_KEEPALIVE 14 (0.04%) USE_IDLE_EMPTY 1250 (3.33%)
```

## Checks seen to fail

The meter's own check, tb_rate_short/throttled (seed 45), fails as it must,
2.289 Gb/s with port 1 at 0.278. The accounting's check was run once with
PLANT_ACCOUNT=1, which leaves the idle words out of the sum, on tb_rate_short
(seed 32), and failed with `host from bridge: 6406 words accounted for in 6750
slots`.

## Not checked

Why the held completion payload keeps growing with interleaving endpoints was
not traced. The endpoints pick their next piece at random among their four
oldest reads, which the bridge must put back in order. That alone would hold a
bounded amount, and the upstream link has capacity to spare, so a steady growth
points at the order in which the merges and the arbiter release completions.
The request direction's figure without the locked ack state was not measured,
because no rule of the specification lets the bridge leave it. The 128-byte
mix still loses 1.2% of the host link to resync runs and hunts and 0.9% of the
bridge's upstream frames end bad, with frames of the bridge cut short as the
likely cause; this was not traced. tb_latency_load, which uses the same case,
keeps its 50 µs warm-up and was not run. The short CI case was not changed and
cannot resolve 1% in 60 µs.
