# Out-of-context timing of the units

Each unit was placed and routed alone with `nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --out-of-context`, at a target a third above its clock
(120 MHz for core_clk units, 200 MHz for the 150 MHz link clocks), because the
full device takes that margin back. The tracker and completion port have their
own record in `runs/2026-12-21-ooc-tracker/`. The figures below are those the
units' make targets printed on the commits named, one core per seed.

| Unit | Target | Make target | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met |
|---|---|---|---|---|---|---|---|---|
| phy_rx_core, 6 lanes (rx_sclk) | 200 | `make phy-ooc` | f75d04b | 245.8 | 228.7 | 234.1 | 220.7 | yes |
| phy_tx_core, 6 lanes (tx_sclk) | 200 | `make phy-ooc` | f75d04b | 218.4 | 215.8 | 223.7 | 230.0 | yes |
| decode_queues (core_clk) | 120 | `make core-ooc` | ff51875 | 135.3 | 133.2 | 134.3 | | yes |
| cpl_arbiter (core_clk) | 120 | `make core-ooc` | ff51875 | 131.0 | 135.1 | 129.6 | | yes |
| link_layer, upstream (core_clk) | 120 | `make link-ooc` | a41c7f7 | 79.65 | | | | no |
| link_layer, upstream (core_clk) | 120 | `make link-ooc` | 40c743c | 110.50 | 110.07 | 112.85 | | no |

The PHY's core_clk side reached 228 to 276 MHz in every run, and the 2-lane
PHY cores 258 MHz (receive) and 276 MHz (transmit) on seed 1. The register
file, not asked of this flow, reached 131.9 MHz on core_clk and 74 MHz on
reg_clk.

The link layer is the one unit short of its margin. Between the two commits
its critical path moved from the retry-table read through frame selection and
the control-frame CRC (fixed by registering the control header two cycles
ahead and registering the frame choice) to routing-heavy paths from the credit
registers through the transmit ready signal, the receive framer's length and
room check, and the transmit CRC. Registering the credit check would make
`tx_credit_ok` one slot conservative, which was not done.

Nothing else was checked here: these runs have no I/O, no floorplan and none
of the other units competing for routing.
