# Link layer out of context, after pipelining

The link layer now reaches 129.6 to 135.6 MHz out of context against the 120 MHz
bar, on both kinds of port and on each of three seeds, where it reached 110.1
to 113.3 MHz before. It is also 200 to 230 LUT4 smaller per link. The full device has
not been placed and routed with it yet.

## What was run

`make link-ooc` synthesizes the link layer twice (`read_slang`, `synth_ecp5
-nowidelut`), as the upstream port (6 lanes, `IS_UPSTREAM=1`) and as a
downstream port (2 lanes), and places and routes each alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120
--threads 1` on seeds 1, 2 and 3 side by side. Tools were yosys with its
built-in slang front end and nextpnr-ecp5 0.11.1. The figures after are from
the RTL of ca8886e. The figures before are from 008801d, where the upstream
port ran with the same options (without `--threads 1`) and the downstream port
was synthesized and routed the same way by hand, since `link-ooc` covered only
the upstream port then.

The cell count of a path counts its start and end registers and every LUT,
carry cell and RAM in between.

| Port | Seed | Before MHz | Before worst path | Cells | After MHz | After worst path | Cells |
|---|---|---|---|---|---|---|---|
| upstream | 1 | 110.50 | credit registers through `tx_ready` and `keep_beat` into `used_p` | 11 | 130.68 | TLP queue read through the planner's length sum into `plan_beats` | 12 |
| upstream | 2 | 110.07 | receive framer through both word steps and the frame-length sum | 15 | 135.56 | frame start into the ring read address | 10 |
| upstream | 3 | 112.85 | realignment into the `bank_odd` LUT RAM | 13 | 130.24 | frame start into the ring read address | 9 |
| downstream | 1 | 111.31 | realignment into the `bank_even` LUT RAM | 13 | 129.65 | TLP queue read into `plan_beats` | 12 |
| downstream | 2 | 111.68 | unacknowledged count and replay rules into the hunt round | 15 | 130.33 | receive framer through both word steps | 11 |
| downstream | 3 | 113.34 | receive framer through both word steps | 15 | 135.23 | receive framer through both word steps | 11 |

`make link-ooc` printed, for example:

```
build/link/synth_up/ooc_1.json: clk 130.68 MHz (target 120.0) met, worst path 12 cells, transmit.tlpq_rd_TRELLIS_FF_Q_1 -> ...
build/link/synth_dn/ooc_2.json: clk 130.33 MHz (target 120.0) met, worst path 11 cells, hunt_deadline_LUT4_D_C_... -> ...
```

The limit on R words as a sign of life (676fc64) touched the receive framer
again, so `make link-ooc` was run once more on f30cef3. Every seed still meets
120 MHz.

| Port | Seed 1 | Seed 2 | Seed 3 | Worst paths | Cells | LUT4 | FF |
|---|---|---|---|---|---|---|---|
| upstream | 136.59 | 126.90 | 128.60 | receive framer through both word steps | 10 to 11 | 3,522 | 1,937 |
| downstream | 129.45 | 133.26 | 131.35 | receive framer, and the framer's tags into the receive CRC | 10 to 11 | 3,417 | 1,927 |

The exact credit register (see Changes) was checked the same way.

| Port | Seed 1 | Seed 2 | Seed 3 | Worst paths | Cells | LUT4 | FF |
|---|---|---|---|---|---|---|---|
| upstream | 134.63 | 137.53 | 131.15 | two carry chains into a transmit register (synthesis named its nets after hunt_deadline), TLP queue read through the planner's sums, receive word into the CRC | 11 | 3,509 | 1,937 |
| downstream | 133.49 | 136.61 | 131.63 | receive framer, receive word into the CRC, TLP queue read into `plan_beats` | 10 to 13 | 3,471 | 1,927 |

Cut-through (6140cdc) and the ack rule with the first-beat hold (44a6ad5)
added logic in front of the retry table and the frame start, and every seed
still meets 120 MHz, with less margin than before.

| Commit | Port | Seed 1 | Seed 2 | Seed 3 | Worst paths | Cells |
|---|---|---|---|---|---|---|
| 6140cdc | upstream | 124.33 | 124.50 | 123.43 | TLP queue read through the planner's sums into the frame start and the retry table | 12 |
| 6140cdc | downstream | 136.61 | 123.05 | 125.61 | TLP queue read through the planner's length sum | 13 |
| 44a6ad5 | upstream | 135.19 | 130.51 | 128.93 | receive framer, TLP queue read into the retry table, next sequence into the replay sequence | 10 to 12 |
| 44a6ad5 | downstream | 132.64 | 130.68 | 123.92 | TLP queue read into the retry table entry, receive queue bank choice | 10 to 12 |
| b698247 | upstream | 131.48 | 124.92 | 129.18 | TLP queue read through the planner's sums | 11 to 13 |
| b698247 | downstream | 136.67 | 136.84 | 132.56 | TLP queue read, TLP queue into tx_ready, receive word into the CRC | 9 to 11 |

At 44a6ad5 synthesis gives 3,666 LUT4 and 2,005 FF upstream and 3,658 LUT4 and
1,992 FF downstream, and placement 5,354 and 5,336 TRELLIS_COMB. At b698247,
which cuts through only TLPs of eight beats or more, it gives 3,663 and 3,659
LUT4 with the same flip-flops, and 5,343 and 5,329 TRELLIS_COMB. The first
cut-through run, before the end of a cut-through TLP was registered ahead of the
retry table, reached only 121.27 MHz on the downstream port's seed 2, with the
descriptor length compare into the retry table's LUT RAM as its worst path.

## Changes

Transmit. Core beats enter through a register, and tx_ready and tx_credit_ok are
flip-flops. At ca8886e the credit check showed a class only while two slots were
left, one slot conservative. That never sends to an endpoint that grants a
single slot, which the top-level case tb_stalls showed (114 requests still open
at its time limit), so the credit register now also counts the request taken
in the same cycle and is exact. The figures after that change are in the last
table below.
The count of unacknowledged frames is a register computed from the next
sequence number and the next oldest frame. Each CRC step is registered before
the CRC takes it. The retry ring's EBR output was already registered in the
fabric before any logic, so storing the CRC with the frame was not needed.

Receive. The framer keeps the frame's remaining room instead of its word count
and keeps the resync-run thresholds as flags. The sequence tests of a frame's
fate are made a stage early against the expected number and the next one. The
realigned queue entries are registered before the bank choice and the LUT RAM
write.

Link state. Every loss cause is registered before it acts, and link_up, tx_train
and tx_ts_ctl are flip-flops. The eight 32-bit counters reset and clear through
the flip-flops' synchronous reset, and the adder's carry out stops a full
counter.

## Size

Synthesis of the link layer alone (`stat` of `make link-synth`):

| Port | Commit | LUT4 | CCU2C | FF | LUT RAM (DPR16X4) | DP16KD |
|---|---|---|---|---|---|---|
| upstream | 008801d | 3,683 | 333 | 1,631 | 96 | 4 |
| upstream | ca8886e | 3,481 | 356 | 1,935 | 96 | 4 |
| downstream | 008801d | 3,674 | 333 | 1,621 | 96 | 2 |
| downstream | ca8886e | 3,445 | 355 | 1,925 | 96 | 2 |

The synchronous counter clear saved 290 to 340 LUT4 per link on its own, and the
pipeline registers cost about 300 flip-flops. After placement a link layer takes
5,025 (upstream) and 4,991 (downstream) TRELLIS_COMB against 5,167 and 5,162
before. The two 64-bit CRC engines cannot be shared, since transmit and receive
run at once. Each is 442 LUT4 alone, and the control-frame CRC, whose header has
only 20 variable bits, costs about 20 LUT4.

## Not checked

No full-device place and route has been made with this link layer. The PHY
interface keeps two unregistered signals: tx_word is read from the output
queue's LUT RAM and tx_word_valid compares two pointers, and the receive decode
takes rx_word through its word compares and length sums before its first
register. Both stay inside the link port, beside the PHY, and were not changed.
