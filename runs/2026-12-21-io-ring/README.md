# I/O-ring build

This run proved the pin and bank plan on the LFE5U-85F (speed 8, CABGA381) before
the plan was frozen. The ring top level (`rtl/io/io_ring_top.sv`) has the ports of
the bridge, the clock generator and every pad cell of the real design: a DELAYF and
an IDDRX2F on each of the 12 receive data pairs, an ECLKSYNCB and a CLKDIVF on
each of the 4 forwarded receive clocks, and an ODDRX2F on each of the 16 transmit
pairs. An LFSR per transmit link, an XOR of each link's received words and an SPI
shift register keep every clock domain busy.

Commands, from a clean checkout:

```
make ring-synth ring-pnr pins-check pins-check-bad
```

Tools were Yosys 0.69+post with its built-in read_slang, nextpnr-ecp5 0.11.1 and
ecppll from Project Trellis 1.4-12-ge821bcb. Place and route used seed 1 with the
default placer and no allow-fail or allow-unconstrained option.

## Attempts

| Attempt | Clock network | Result |
|---|---|---|
| 1 | plan as written, port 2 receive in bank 3, no bridge | packing fails: `failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI` |
| 2 | bank 7 transmit through ECLKBRIDGECS with both inputs tied to CLKOP, port 2 receive in bank 2 | global routing fails: `Unable to route edge clock source 'dn_rx_clk[0]$TRELLIS_IO_IN' to pin 'clocks.g_rx[1].rx_sync.ECLKI' using dedicated routing` |
| 3 | bridge input CLK0 only, port 2 receive in bank 2 | routes, every clock meets its target |

Attempt 1 failed because nextpnr hands out the two edge clocks of a bank in the
order it meets the gearboxes, and it meets the transmit gearboxes before the
receive lanes (a DELAYF makes the receive lane's IOLOGIC first, and the edge clock
pass walks the cells in the reverse order). Transmit took edge clock 0 in banks 7
and 6, so both left receive links asked for CLKDIV1. On the right each of banks 2
and 3 had a single user, which always gets edge clock 0, so both right receive
links asked for CLKDIV0. The log showed the allotment:

```
Info: Promoted 'tx_eclk_bank7' to bank 7 ECLK0.
Info: Promoted 'tx_eclk_bank6' to bank 6 ECLK0.
Info: Promoted 'rx_eclk[0]' to bank 7 ECLK1.
Info: Promoted 'rx_eclk[3]' to bank 3 ECLK0.
Info: Promoted 'rx_eclk[1]' to bank 6 ECLK1.
Info: Promoted 'rx_eclk[2]' to bank 2 ECLK0.
```

The fix has two parts. The bank 7 transmit clock goes through the left
ECLKBRIDGECS, which nextpnr always places on edge clock 1, and port 2 receives in
bank 2 beside port 1 on the A/B pairs with its clock on PCLKT2_1. Attempt 2 then
showed that input CLK1 of the left bridge is fed by the same mux as edge clock 1 of
bank 6, which the port 0 clock needs, so only CLK0 is connected. The plan's
fallback (downstream transmit on the right with a second PLL) was not built. By
the same allotment rule it would put transmit on edge clock 0 in banks 2 and 3 and
leave both right receive links on CLKDIV1, so it does not avoid the fault.

## Where the clock cells landed

| Cell | BEL | Notes |
|---|---|---|
| transmit PLL | X1/Y4/EHXPLL_UL | fed from A6 (ULC_GPLL1T_IN) |
| core PLL | X2/Y94/EHXPLL_LL | |
| transmit bridge | X0/Y46/ECLKBRIDGECS1 | CLK0 only |
| bank 7 transmit ECLKSYNCB | X0/Y46/BRGECLKSYNC1 | bank 7 ECLK1 |
| bank 6 transmit ECLKSYNCB | X0/Y47/ECLKSYNC0_BK6 | bank 6 ECLK0 |
| upstream receive ECLKSYNCB, CLKDIVF | X0/Y46/ECLKSYNC0_BK7, X0/Y46/CLKDIV0 | |
| port 0 receive ECLKSYNCB, CLKDIVF | X0/Y47/ECLKSYNC1_BK6, X0/Y46/CLKDIV1 | |
| port 1 receive ECLKSYNCB, CLKDIVF | X126/Y46/ECLKSYNC1_BK2, X126/Y46/CLKDIV1 | |
| port 2 receive ECLKSYNCB, CLKDIVF | X126/Y46/ECLKSYNC0_BK2, X126/Y46/CLKDIV0 | |
| reg_clk DCCA | X3/Y46/LDCC0 | |

nextpnr derived every internal clock by itself from the oscillator and the
forwarded clocks, so the LPF needs no FREQUENCY NET line:

```
Info:     Derived frequency constraint of 300.0 MHz for net clocks.tx_pll_op
Info:     Derived frequency constraint of 150.0 MHz for net tx_sclk
Info:     Derived frequency constraint of 25.0 MHz for net reg_clk
Info:     Derived frequency constraint of 90.0 MHz for net core_clk
Info:     Derived frequency constraint of 150.0 MHz for net rx_sclk[0]
Info:     Derived frequency constraint of 300.0 MHz for net tx_eclk_bank7$eclk7_1
```

## Transmit SCLK from the PLL

ODDRX2F accepts an SCLK taken from the PLL's CLKOS. All 16 gearboxes packed,
placed and routed with `tx_sclk` on a global buffer (X67/Y0/TDCC3). nextpnr times
the 48 data inputs of the gearboxes against `tx_sclk` (the 4 clock pairs carry
constants). It does not time the SCLK to ECLK transfer inside the gearbox at all,
since no edge clock appears among the timed clocks. That phase therefore stays an
assumed figure of the transmit timing budget.

## Results

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| core_clk | 90 | 178.64 |
| tx_sclk | 150 | 159.52 |
| rx_sclk[0] | 150 | 280.19 |
| rx_sclk[1] | 150 | 358.68 |
| rx_sclk[2] | 150 | 164.12 |
| rx_sclk[3] | 150 | 156.86 |
| reg_clk | 25 | 177.21 |

No hold violation was reported. The slowest paths are reset fan-outs of the ring's
own logic that cross the die. They belong to the ring, not to the pads.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 174 | 83,640 |
| TRELLIS_FF | 192 | 83,640 |
| TRELLIS_IO | 43 | 365 |
| IOLOGIC | 28 | 224 |
| EHXPLLL | 2 | 4 |
| ECLKSYNCB | 6 | 10 |
| ECLKBRIDGECS | 1 | 2 |
| CLKDIVF | 4 | 4 |
| DCCA | 7 | 56 |

`placement.png` is the placement drawn by nextpnr.

## Not checked

The ring was run on one seed. The edge clock allotment on the left depends on
nextpnr meeting the transmit gearboxes before the receive lanes, so the full design
must carry a DELAYF on every receive data lane and none on transmit. The placement
readback (`scripts/pins/read_clock_cells.py`) fails any build in which a CLKDIVF
sits on another index than its edge clock, and it was seen to fail on a copy of the
routed netlist with the upstream divider moved to CLKDIV1. The two right-side
receive links take edge clocks 0 and 1 in whichever order nextpnr meets them. A
pack-only run of the PHY's `bridge_io` (its core-side ports left unplaced for that
run alone) gave the same allotment as the ring on both sides.

## Flow checks on the ring

`make pnr-ring` ran the full-design flow on the ring netlist: four seeds side by
side, one core each, with the floorplan script and `--placer static`. Every seed
met every clock, the three listed crossings stayed within their bounds and no
crossing arc was left unlisted.

| Seed | core_clk | tx_sclk | rx_sclk[0] | rx_sclk[1] | rx_sclk[2] | rx_sclk[3] |
|---|---|---|---|---|---|---|
| 1 (committed) | 393.08 | 293.43 | 262.95 | 265.25 | 272.63 | 277.16 |
| 2 | 448.03 | 298.60 | 263.71 | 310.85 | 289.18 | 326.48 |
| 3 | 404.53 | 229.73 | 225.23 | 327.44 | 293.60 | 328.41 |
| 4 | 396.04 | 259.94 | 279.33 | 297.35 | 325.63 | 303.49 |

With the floorplan, seed 1 took 4.6 s with the default placer and 4.9 s with
`--placer static`, nearly all of it spent loading the chip database, and both met
every clock. The ring is too small to choose between them. The flow starts with
the static placer (`PNR_PLACER` in `mk/pnr.mk`), and the first full-design run must
time both placers and record the choice.

No hold violation appeared in any run. nextpnr prints hold results only when a
path fails, so the hold part of `scripts/pnr/check_timing.py` was seen to fail only
on a constructed log (`tests/cases/pnr/hold_violation.case`), not on a real
violation.
