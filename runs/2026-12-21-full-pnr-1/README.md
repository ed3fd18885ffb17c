# First full place and route

This run placed and routed the whole bridge for the first time, on the committed
seed 1 and on seeds 2, 3 and 4 side by side, one core each. No seed met timing.
core_clk reached 54 to 58 MHz against 90 and tx_sclk 120 to 132 MHz against 150.
Seed 2 never finished routing. Every receive clock and reg_clk met its target, and
no hold violation was reported.

## What was run

The netlist was the synthesized top level (`read_slang`, `synth_ecp5 -nowidelut`)
copied before the run, sha256
`b0f750608453025e55fca434d926a429c45af658865a329b964439716698bfbe`.
Tools were nextpnr-ecp5 0.11.1 on the LFE5U-85F, speed 8, CABGA381.

```
make pnr PNR_JSON=build/pnr/input/bridge_top.json PNR_DIR=build/pnr/run1
make pnr-check PNR_DIR=build/pnr/run1
```

Each seed ran `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf
constraints/bridge.lpf --seed N --placer static --threads 1 --pre-place
constraints/floorplan.py --report ... --detailed-timing-report`, with no
allow-fail or allow-unconstrained option. The floorplan was the one the I/O ring
used, with one fix. Its reorder-buffer rule looked for EBRs whose names contain
"reorder", but the EBRs are named `g_port[p].u_cpl.u_rob.g_row[r].u_lo` and
`u_hi`, so the rule now takes the 24 EBRs under each `u_rob`. The link rule
(`g_link[i].u_link`) matched as written. Run 1 therefore had the receive capture
regions, the link layers of the three ports and the three reorder buffers.

The default placer (`--placer heap`) was tried on seed 1 with the same floorplan.
It stopped after 41 s at its first legalisation with
`Unable to find legal placement for cell '$nextpnr_CCU2C_664$CCU2_COMB0' ... check
constraints and utilisation`, so we kept the static placer.

| Seed | Before routing | Routing | Total | Result |
|---|---|---|---|---|
| 1 (committed) | 639 s | 998 s | 1,637 s | routed, timing fails |
| 2 | 663 s | stopped at 3,324 s | 3,987 s | not routed, 17,000 arcs still congested |
| 3 | 639 s | 1,148 s | 1,787 s | routed, timing fails |
| 4 | 618 s | 741 s | 1,358 s | routed, timing fails |

Seed 2's router went from 263,880 arcs to about 17,000 in 2,200 s and then
stayed between 16,800 and 18,000 for another 1,100 s, so we stopped it. Each
nextpnr took 2.1 GB.

## Resources

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4, carry halves, LUT RAM) | 62,970 | 83,640 (75%) |
| TRELLIS_FF | 27,500 | 83,640 (33%) |
| DP16KD | 103 | 208 (50%) |
| TRELLIS_RAMW | 1,062 | 10,455 |
| IOLOGIC, TRELLIS_IO | 28, 43 | 224, 365 |

Synthesis gave 48,056 LUT4, 3,095 CCU2C, 1,062 TRELLIS_DPR16X4, 27,500 flip-flops
and 103 EBRs. The plan's total is 48,400 LUTs and 136 EBRs.

We split the LUTs by unit with a separate `synth_ecp5 -noflatten` run of our own
(`read_slang --best-effort-hierarchy`, under `build/pnr/units/`). It read a newer
work tree, whose link layer and register file had already changed since the
netlist above, and without flattening nothing is shared across unit boundaries,
so its total is 51,569 LUT4 and 35,385 flip-flops against 48,056 and 27,500. The
split is still a fair guide.

| Unit | Count | LUT4 each | CCU2C | LUT RAM | FF | EBR | Plan LUTs | Plan EBRs |
|---|---|---|---|---|---|---|---|---|
| Upstream link port (link layer and PHY) | 1 | 5,738 | 473 | 140 | 3,319 | 4 | 4,000 | 10 |
| Downstream link port | 3 | 4,849 | 393 | 132 | 2,485 | 2 | 2,800 | 6 |
| Request decode and queues | 1 | 2,398 | 442 | 104 | 2,045 | 8 | 4,500 | 8 |
| Tag remap and tracker | 3 | 6,055 | 176 | 116 | 2,692 | 1 | 5,000 | 8 |
| Reorder buffer and merge | 3 | 2,441 | 122 | 21 | 3,781 | 26 | 3,500 | 24 |
| Completion arbiter | 1 | 633 | 24 | 0 | 296 | 0 | 2,500 | 0 |
| Register file, SPI, counters, histograms | 1 | 2,761 | 260 | 12 | 2,827 | 4 | 3,500 | 4 |

The link ports are well over their estimates (a downstream port 73% over), the
tracker 21% over, and decode and the arbiter well under. The link layers keep
their retry buffers in EBR and everything else in LUTs, so they use 2 to 4 EBRs
against 6 to 10 planned.

## Timing

| Clock | Target MHz | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 90 | 53.72 | 55.49 | 58.42 |
| tx_sclk | 150 | 127.98 | 120.39 | 131.68 |
| rx_sclk[0] | 150 | 186.12 | 205.04 | 204.37 |
| rx_sclk[1] | 150 | 213.36 | 200.08 | 202.80 |
| rx_sclk[2] | 150 | 202.59 | 220.46 | 207.30 |
| rx_sclk[3] | 150 | 201.49 | 221.68 | 214.45 |
| reg_clk | 25 | 76.59 | 73.66 | 75.18 |

nextpnr reports no figure for the edge clocks (tx_eclk_bank6, tx_eclk_bank7 and
rx_eclk[i]). It does not time the gearbox transfer between a sclk and its ECLK,
so those stay in the timing budgets as assumed figures. No hold line appeared in
the post-route timing pass of any seed. Before routing, seed 2 was estimated at
44.8 MHz for core_clk and 82.3 MHz for tx_sclk.

`make pnr-check` listed the four seeds with the committed one first and failed:

```
== seed 1 (committed): nextpnr exit 1, timing FAIL, crossings FAIL
   $glbnet$core_clk                90.00      90.00     53.72  FAIL
   $glbnet$u_io.tx_sclk           150.00     150.01    127.98  FAIL
== seed 2: nextpnr exit 143, timing FAIL, crossings FAIL
pnr: FAIL, committed seed fails, 0 other seed(s) pass, the release needs the committed seed and at least one other
```

## Worst paths

nextpnr reports one critical path per clock, so we timed every endpoint again
from the routed delays (`scripts/pnr/worst_paths.py`, which agrees with nextpnr's
own worst path of each clock to the picosecond) and kept the worst path of each
pair of start and end source lines. On seed 1, 7,982 core_clk endpoints miss
11.1 ns. These are its five worst, and the sixth shows the worst outside the link
layers.

| # | ns | Cells | Logic / route ns | From | To |
|---|---|---|---|---|---|
| 1 | 18.61 | 16 | 3.27 / 15.34 | link 3 receive tag register (link_rx.sv:231) | link 3 frame counters, clock enable (link_layer.sv:275), placed beside the register file |
| 2 | 17.13 | 22 | 3.89 / 13.24 | link 3 receive header register (link_rx.sv:341) | link 3 transmit output LUT RAM `out_mem` write data, through the CRC |
| 3 | 17.11 | 20 | 4.84 / 12.27 | link 3 receive `word_in` | link 3 receive `tag_hi` register |
| 4 | 16.39 | 13 | 6.42 / 9.97 | upstream retry ring EBR output `DOB13` (4.26 ns clock to out) | upstream `out_mem` write data, through the CRC |
| 5 | 15.77 | 17 | 3.27 / 12.49 | link 3 receive tag register | link 3 receive LUT RAM `bank_odd` write data, 3,456 endpoints |
| 6 | 14.71 | 13 | 2.73 / 11.97 | upstream clock watch (phy_rx_startup.sv:37) | decode's non-posted pool read pointer, through `link_up[0]` and `up_purge` |

The worst path of seed 1, as nextpnr printed it (names shortened):

```
  clk-to-q  0.40  0.40 Source g_link[3].u_link.receive.tag_lo_TRELLIS_FF_DI.Q
   routing  0.78  1.17 Net g_link[3].u_link.receive.crc_out_LUT4_Z_25_D_LUT4_Z_1_B[0] (109,25) -> (111,24)
   ...
     logic  0.18 14.19 Source g_link[3].u_link.lose_LUT4_Z.F
   routing  3.25 17.44 Net g_link[3].u_link.count_event[7] (93,30) -> (27,38)
   routing  1.00 18.61 Net g_link[1].u_link.receive.even_addr_CCU2C_... (27,38) -> (20,41)
     setup  0.00 18.61 Source g_link[1].u_link.receive.even_addr_..._TRELLIS_FF_Q_3.CE
3.28 ns logic, 15.34 ns routing
```

The end register is a counter of link 3 (its source line is link_layer.sv:275),
although synthesis named it after a net of link 1. Seeds 3 and 4 end the same way
at 18.02 and 17.12 ns.

tx_sclk failed on one path type in every seed. On seed 1 its worst is 7.81 ns,
0.86 ns of logic and 6.95 ns of routing: the reset output of the transmit PHYs
(synthesis merged the equal reset synchronizers of the four links into one) goes
through a LUT at (26,61) and on to flip-flops of the upstream gearbox at (5,3).
Of the 290 tx_sclk endpoints that fail on seed 1, most are on this reset, and the
rest are gearbox flip-flops of ports 1 and 2 that were placed at x 84 to 113
beside their link layers, while their pads are on the left edge.

## Crossings

`scripts/pnr/check_crossings.py` timed every path from a register of one clock to
a register of another on the routed netlist (12,527 paths on seed 1) and matched
them against `constraints/crossings.tsv`, one row per crossing of the clocks and
resets document. Every path was claimed by a row and every row matched paths, on
seeds 1, 3 and 4. One crossing misses its bound on all three:

```
line paths worst ns bound ns  result  source -> destination
  28    12    8.476    6.670  FAIL    ^core_rst_n_TRELLIS_FF_Q$ -> ^u_io\.(up_rx|g_port\[\d\]\.rx)\.core\.base_reset\.
```

| Crossing | Bound ns | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Receive Gray pointers, both ways | 6.67 | 1.40 | 1.52 | 1.88 |
| Receive FIFO data to rx_word (from the RAM output) | 11.1 | 0.12 | 0.12 | 0.12 |
| Receive alive and reset levels into the FIFO | 6.67 and 11.1 | 1.46 | 2.05 | 1.81 |
| rx_trained, rx_data_mode, TS byte, handshakes, clock watch | 6.67 and 11.1 | 1.57 | 1.56 | 1.54 |
| Receive start-up controls (ECLK stop, divider and IDDR resets) | 11.1 | 3.09 | 3.05 | 2.64 |
| core_rst_n into the receive base_reset | 6.67 | **8.48** | **7.83** | **7.87** |
| release_capture into capture_reset | 6.67 | 2.66 | 2.86 | 2.66 |
| Transmit Gray pointers | 6.67 | 1.57 | 1.58 | 1.59 |
| Transmit FIFO data to the gearbox registers (from the RAM output) | 6.67 | 4.23 | 4.03 | 4.37 |
| Transmit control handshake, data mode, alive levels | 6.67 and 11.1 | 2.46 | 1.90 | 1.85 |
| Transmit PHY resets | 6.67 and 11.1 | 3.64 | 3.99 | 2.80 |
| Transmit start-up (ECLK stop, ODDR reset) | 6.67 | 4.34 | 4.57 | 4.33 |
| In-band request and bus, fetch data into reg_clk | 40 | 12.90 | 13.85 | 13.48 |
| In-band answer, publication and fetch buses into core_clk | 22.2 | 10.36 | 11.10 | 10.75 |
| Register file request, acknowledge, pulse and alive levels | 11.1 and 40 | 2.88 | 3.20 | 3.19 |
| SPI pins into reg_clk | 20, spread 10 | 2.50 | 2.87 | 2.76 |
| Board reset and PLL lock into the domain resets | none | 5.39 | 5.52 | 5.53 |

The failing crossing is the asynchronous reset input of each receive link's
base_reset synchronizer. core_rst_n comes from one register at (6,30), passes an
inverter that serves all four links, and reaches the right-side links 115 tiles
away.

## Causes and fixes

core_clk fails in the link layers first. Their worst paths run through 16 to 26
cells: the receive CRC and parser into the loss decision and the frame counters,
the ack and credit fields of the receiver into the transmit header, its CRC and
the `out_mem` LUT RAM, and the retry ring's EBR output (4.26 ns clock to out)
straight into the CRC. At 0.18 ns a cell and about 0.7 ns a hop inside one
region, 16 cells already need 14 ns, so no floorplan closes them. They need
registers in the RTL. The link layer committed since this netlist registers the
counter events, the header fields and the ring output, and its out-of-context run
went from 80 to 110 MHz, so the next netlist should move these paths. Part of
path 1 is placement, though. The counters of link 3 carry names of other units,
so the link rule missed them and the placer put them beside the register file,
3.25 ns away.

Outside the link layers, four kinds of path miss by 1 to 3.5 ns. The upstream
link state reaches the trackers of all three ports, the merge and decode through
the combinational `up_purge`, whose net alone takes 2.8 to 5.5 ns. A port's
`link_up` goes the same way into its tracker. The request handshake runs from the
link's `tx_ready` through decode's `req_ready` into the tracker's allocation and
`outstanding` in one cycle. The counter bank of the register file adds the EBR
read data into a 32-bit sum and a saturation test in one cycle, 32 cells. These
need registers as well, listed below. The rest are tracker and merge paths of
5 to 9 cells with 10 to 11 ns of routing, because each completion port spread
over most of the die height (port 2 from row 5 to row 92). That is placement.

tx_sclk fails on placement alone. The transmit PHYs of ports 1 and 2 were pulled
to the right side beside their link layers, and the shared transmit reset gate
into the middle of the die. Run 2 adds a region that keeps every tx_sclk
flip-flop and the LUTs feeding only them on the left edge.

The failing crossing needs a register near each receive link. The base_reset
synchronizer of each receive link takes core_rst_n from one flip-flop in the
lower left, and the two right-side links are 7.8 to 8.5 ns away.

Seed 2's routing congestion was not investigated further.

These registers would remove the paths we cannot place away (the RTL belongs to
its units):

| Where | Register to add | Paths it cuts |
|---|---|---|
| `rtl/bridge_top.sv` | register `up_purge` (now `!link_up[0] \|\| link_flush_done[0]`) in core_clk, and give decode the same registered signal in place of its own `purge` | link state into all three trackers, merge and the non-posted pool, 14.7 ns |
| `rtl/bridge_top.sv` | register each port's `link_up[p + 1] && cfg_port_enable[p]` before `cpl_port` and decode | port link state into the tracker's allocation, 13 ns |
| `rtl/core/port_queues.sv` and `rtl/cpl/cpl_tracker.sv` | a two-entry buffer on the remapped request between the tracker and the port's transmit mux, so that allocation waits on a registered "space" flag and not on `req_ready`, which is `tx_accept && eop` of the link | `tx_ready` to `outstanding`, 14.1 ns |
| `rtl/reg/counter_bank.sv` | register the counter RAM's read data before the add and saturation, with a bypass for back-to-back events on one counter | EBR to counter write, 14.4 ns |
| `rtl/phy/phy_rx_core.sv` | a core_clk flip-flop per link, cleared by core_rst_n and set a cycle after it rises, to drive `base_reset` | core_rst_n into base_reset, 8.5 ns against 6.67 |
| `rtl/link/link_rx.sv` | split the header parse from `word_in` to `tag_lo` and `tag_hi` over two cycles | 20 to 23 cells, 17.1 ns |
| `rtl/link/link_tx.sv` | register the frame word between the choice of word and `crc_next`, and write `out_mem` a cycle later | 19 to 22 cells, 17.1 ns |

## Not checked

Seed 2 was not routed, so it has no timing or crossing figures. The crossing
list did not exist yet when the run was made, and the figures above come from
checking its routed netlists against the list afterwards. The per-unit
split comes from a newer work tree than the netlist. The LUT RAM cells have no
write-clock-to-output delay in nextpnr, so the FIFO data crossings are timed from
the RAM output onwards.

`placement.png` is seed 1's placement from `--placed-svg`, drawn by
`scripts/pnr/placement_picture.py`. Darker areas hold more used sites.
