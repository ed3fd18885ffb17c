Pin and bank plan
=================

The bridge sits on the LFE5U-85F in the CABGA381 package. Every LVDS pair is on
the left and right sides, in banks that run at 2.5 V. The oscillator, reset, SPI,
alert and LEDs are LVCMOS33 in the two top banks. Bank 8 at the bottom carries
only the configuration pins. This plan was frozen with the I/O-ring build
(runs/2026-12-21-io-ring, on b59cdd9), and no pin has moved since
(``make lpf-frozen``, in the CI set, fails on any difference of the LPF from
that commit). The tables
below are those of ``constraints/bridge.lpf`` as releases 1.0 (042c604) and 1.1
(e626d39) use it, and ``make pins-check`` passes on both (43 ports checked
against the LPF, both top levels and the chip database).

Bank voltages
-------------

==== ===== ==================================================================
Bank VCCIO Contents
==== ===== ==================================================================
0    3.3 V oscillator, board reset, SPI, alert
1    3.3 V link LEDs
2    2.5 V receive of ports 1 and 2
3    2.5 V no signals, kept at 2.5 V as the spare LVDS bank
6    2.5 V receive of port 0, transmit of ports 0 to 2
7    2.5 V receive and transmit of the upstream link, transmit lane 0 of port 0
8    3.3 V configuration only
==== ===== ==================================================================

Pins
----

Each LVDS port is named by its positive pin (the A or C ball of the pair). The
complement is the B or D ball of the same row, which the LPF does not list. The
pair column gives the die row of the pair and its two pin letters. The edge
clock column gives the bank edge clock each gearbox runs on and, for receive
lanes, the CLKDIVF that makes the lane's system clock.

=============== ==== ==== ====== ========= ======== =========================== =============
Port            Ball Bank Pair   Direction Standard Edge clock                  Function
=============== ==== ==== ====== ========= ======== =========================== =============
osc_clk         A6   0    -      in        LVCMOS33 PLL reference               ULC_GPLL1T_IN
board_reset_n   E6   0    -      in        LVCMOS33 -                           -
spi_sck         E7   0    -      in        LVCMOS33 -                           -
spi_cs_n        D7   0    -      in        LVCMOS33 -                           -
spi_mosi        C6   0    -      in        LVCMOS33 -                           -
spi_miso        C7   0    -      out       LVCMOS33 -                           -
alert_n         E8   0    -      out       LVCMOS33 -                           -
status_led_n[0] A12  1    -      out       LVCMOS33 -                           -
status_led_n[1] A13  1    -      out       LVCMOS33 -                           -
status_led_n[2] B13  1    -      out       LVCMOS33 -                           -
status_led_n[3] C13  1    -      out       LVCMOS33 -                           -
up_rx_clk       F2   7    44 C/D in        LVDS     ECLKSYNC0 bank 7            PCLKT7_0
up_rx_data[0]   A3   7    14 C/D in        LVDS     bank 7 ECLK0, CLKDIV0 left  -
up_rx_data[1]   C3   7    17 C/D in        LVDS     bank 7 ECLK0, CLKDIV0 left  -
up_rx_data[2]   E5   7    20 C/D in        LVDS     bank 7 ECLK0, CLKDIV0 left  -
up_rx_data[3]   B2   7    35 C/D in        LVDS     bank 7 ECLK0, CLKDIV0 left  VREF1_7
up_rx_data[4]   D2   7    38 C/D in        LVDS     bank 7 ECLK0, CLKDIV0 left  -
up_rx_data[5]   H5   7    41 C/D in        LVDS     bank 7 ECLK0, CLKDIV0 left  GR_PCLK7_0
up_tx_clk       H4   7    41 A/B out       LVDS     bank 7 ECLK1, tx_sclk       GR_PCLK7_1
up_tx_data[0]   A4   7    11 A/B out       LVDS     bank 7 ECLK1, tx_sclk       ULC_GPLL0T_IN
up_tx_data[1]   C4   7    14 A/B out       LVDS     bank 7 ECLK1, tx_sclk       -
up_tx_data[2]   E4   7    17 A/B out       LVDS     bank 7 ECLK1, tx_sclk       -
up_tx_data[3]   F4   7    20 A/B out       LVDS     bank 7 ECLK1, tx_sclk       -
up_tx_data[4]   A2   7    35 A/B out       LVDS     bank 7 ECLK1, tx_sclk       -
up_tx_data[5]   C1   7    38 A/B out       LVDS     bank 7 ECLK1, tx_sclk       -
dn_rx_clk[0]    H2   6    47 C/D in        LVDS     ECLKSYNC1 bank 6            PCLKT6_0
dn_rx_data[0]   J3   6    50 C/D in        LVDS     bank 6 ECLK1, CLKDIV1 left  GR_PCLK6_1
dn_rx_data[1]   H1   6    53 C/D in        LVDS     bank 6 ECLK1, CLKDIV1 left  -
dn_tx_clk[0]    J4   6    50 A/B out       LVDS     bank 6 ECLK0, tx_sclk       GR_PCLK6_0
dn_tx_data[0]   G3   7    44 A/B out       LVDS     bank 7 ECLK1, tx_sclk       PCLKT7_1
dn_tx_data[1]   G2   6    47 A/B out       LVDS     bank 6 ECLK0, tx_sclk       PCLKT6_1
dn_rx_clk[1]    J20  2    44 C/D in        LVDS     ECLKSYNC0 bank 2            PCLKT2_0
dn_rx_data[2]   F20  2    38 C/D in        LVDS     bank 2 ECLK0, CLKDIV0 right -
dn_rx_data[3]   J18  2    41 C/D in        LVDS     bank 2 ECLK0, CLKDIV0 right GR_PCLK2_0
dn_tx_clk[1]    M4   6    83 A/B out       LVDS     bank 6 ECLK0, tx_sclk       -
dn_tx_data[2]   K2   6    53 A/B out       LVDS     bank 6 ECLK0, tx_sclk       -
dn_tx_data[3]   K4   6    56 A/B out       LVDS     bank 6 ECLK0, tx_sclk       -
dn_rx_clk[2]    J19  2    44 A/B in        LVDS     ECLKSYNC1 bank 2            PCLKT2_1
dn_rx_data[4]   E20  2    38 A/B in        LVDS     bank 2 ECLK1, CLKDIV1 right -
dn_rx_data[5]   G19  2    41 A/B in        LVDS     bank 2 ECLK1, CLKDIV1 right GR_PCLK2_1
dn_tx_clk[2]    P1   6    92 A/B out       LVDS     bank 6 ECLK0, tx_sclk       -
dn_tx_data[4]   N3   6    86 A/B out       LVDS     bank 6 ECLK0, tx_sclk       -
dn_tx_data[5]   N2   6    89 A/B out       LVDS     bank 6 ECLK0, tx_sclk       -
=============== ==== ==== ====== ========= ======== =========================== =============

I/O settings
------------

================== =============================================================
Group              Setting
================== =============================================================
LVDS receive pairs on-die 100 ohm differential termination (``DIFFRESISTOR=100``)
LVDS transmit      no termination at the bridge, the far end terminates
LVCMOS33 outputs   8 mA drive, slow slew
board_reset_n      pull-up
spi_cs_n           pull-up
spi_sck, spi_mosi  pull-down
osc_clk            no pull
================== =============================================================

Why the links land where they do
--------------------------------

The left side has exactly 16 bonded A/B pairs and only A/B pairs can drive true
LVDS, so all 16 transmit pairs are on the left. One transmit PLL on the left
(the upper-left PLL, fed straight from ``osc_clk`` on its input pin A6) then
serves every transmit pair, and a single ``tx_sclk`` drives every transmit
gearbox. The upstream transmit group takes the top seven pairs of bank 7, lanes
in row order with the clock pair last. Lane 0 of port 0 takes the last A/B pair of
bank 7 (row 44) and the other eight transmit pairs fill bank 6 in row order, one
port after another, each group with its clock pair last.

Each bank has two edge clocks and each side has two CLKDIVF dividers. CLKDIV0
takes edge clock 0 of either bank on its side and CLKDIV1 takes edge clock 1. A
receive link needs one edge clock in the bank of its data pins and one CLKDIVF,
and a forwarded clock can reach any edge clock synchronizer of its side from a
PCLKT pin. Banks 7 and 6 also hold transmit pairs, so each of them gives one edge
clock to transmit and one to receive, and the two receive links on the left must
use different indices. Bank 7 receives the upstream link on edge clock 0 and
CLKDIV0 and bank 6 receives port 0 on edge clock 1 and CLKDIV1.

We control the indices through the way nextpnr allots edge clocks. It gives
each bank its edge clocks in the order it meets the gearboxes, and it meets the
transmit gearboxes before the receive lanes because the receive lanes carry a
DELAYF. So transmit would take edge clock 0 in both left banks. The bank 7
transmit clock therefore goes through the left ECLKBRIDGECS, which nextpnr always
places on edge clock 1, and the receive links then fall on the indices above.
Only input CLK0 of the bridge is used, because the mux of its CLK1 input is the
one that feeds edge clock 1 of bank 6 from the port 0 clock pin.

On the right side a bank with a single edge clock user always gets edge clock
0, so two receive links in banks 2 and 3 would both ask for CLKDIV0 and the
placement fails. Ports 1 and 2 therefore both receive in bank 2. Port 1 uses the
C/D pairs of rows 38, 41 and 44 with its clock on PCLKT2_0, and port 2 uses the
A/B pairs of the same rows with its clock on PCLKT2_1. Both pair types are true
differential inputs. The two links get edge clocks 0 and 1 in whichever order
nextpnr meets them. The I/O-ring build gave port 1 edge clock 1 and port 2 edge
clock 0, and the release netlist gets the opposite, which the table shows.
Every seed placed of that netlist (runs/2026-12-23-release-1.0) reports the
allotment as follows.

.. code-block:: text

   Info: Promoted 'u_io.rx_eclk[2]' to bank 2 ECLK0.
   Info: Promoted 'u_io.rx_eclk[3]' to bank 2 ECLK1.

A swap between them moves no pin and changes no timing. Bank 3 is left empty.

Every receive lane sits in the bank of its own clock. The upstream lanes are in
row order towards the clock pair at row 44, and the port lanes sit in the two
rows next to their clock.
