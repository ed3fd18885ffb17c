Floorplan
=========

The bridge's pads fix where each link starts. The upstream link and the
transmit side of every port sit on the left edge, and the receive side of ports 1
and 2 sits on the right edge in bank 2. Port 0 receives on the left in bank 6.
The clock cells that serve them are at the middle of each edge, in the ECLK tiles
at die rows 46 and 47.

Clock cells
-----------

===================== =========================================== ===================
Function              Cell location                               Serves
===================== =========================================== ===================
transmit PLL          upper-left PLL                              every transmit pair
core PLL              lower-left PLL                              core_clk
bank 7 transmit ECLK  left bridge, bank 7 ECLK1                   rows 11 to 44, A/B
bank 6 transmit ECLK  bank 6 ECLKSYNC0                            rows 47 to 92, A/B
upstream receive      bank 7 ECLKSYNC0, left CLKDIV0              rows 14 to 44, C/D
port 0 receive        bank 6 ECLKSYNC1, left CLKDIV1              rows 47 to 53, C/D
ports 1 and 2 receive bank 2 ECLKSYNC0 and 1, right CLKDIV0 and 1 rows 38 to 44
===================== =========================================== ===================

Logic placement
---------------

Each receive link's capture, deskew and gearbox run in its own rx_sclk and
must stay beside its pads, because the IDDRX2F outputs reach the fabric only
through the routing next to the edge. The asynchronous FIFO into core_clk is the
natural boundary. The same holds for the transmit gearboxes on tx_sclk, whose
pads all sit on the left edge, including those of ports 1 and 2. The link layer
of a port, its tracker and its reorder buffer then sit between the port's receive
pads and the EBR row that holds its reorder buffer.

Regions
-------

``constraints/floorplan.py`` runs before placement and fixes these regions.
Coordinates are tiles, and each box includes its edges. A link's capture and
gearbox logic is found by its clock (every flip-flop on the clock and every LUT
that feeds only those flip-flops), so that rule does not depend on instance names.

============================ ======================= ==================================
Cells                        Region (x0, y0, x1, y1) Reason
============================ ======================= ==================================
rx_sclk[0] capture           (2, 8, 24, 46)          upstream pads, bank 7
rx_sclk[1] capture           (2, 44, 24, 62)         port 0 pads, bank 6
rx_sclk[2] and [3] capture   (100, 28, 124, 52)      port 1 and 2 pads, bank 2
tx_sclk gearboxes and resets (2, 4, 20, 94)          every transmit pad, banks 6 and 7
port 1 link receive half     (64, 2, 124, 44)        upper right, beside bank 2 and port 1
port 2 link receive half     (64, 50, 124, 94)       lower right, beside bank 2 and port 2
reorder buffer of port 0     EBR row 46, x 2 to 62   left half of the middle row
reorder buffer of port 1     EBR row 46, x 64 to 124 right half of the middle row
reorder buffer of port 2     EBR row 70, x 36 to 96  middle of the third row, beside its tracker
============================ ======================= ==================================

The LFE5U-85F has its 208 EBRs in four rows of 52 (die rows 22, 46, 70 and 82),
so half a row holds the 24 EBRs of one reorder buffer with two to spare. Port 2's
buffer first sat on the upper row, beside its link layer. Its tracker, the
largest part of the port at about 9,500 cells, was then placed at the bottom of
the die, so the port spanned the whole die height and its tracker and merge
paths carried 9 ns of routing. With the buffer on the third row the placer keeps
port 2 in the lower right and port 1 in the upper right. ``FLOORPLAN_ROB=middle``
gives the earlier layout back. The link
and reorder rules find their cells by the instance names of the top level
(``g_link[i].u_link`` and the 24 EBRs under ``g_port[p].u_cpl.u_rob``). In the
full design every rule must catch cells, or the script stops nextpnr, so a
renamed instance cannot drop out of the floorplan unnoticed.

Synthesis names many LUTs and flip-flops after a net they drive, and that net
can belong to another unit. A counter of link 3, for example, came out named
after a signal of port 0's merge. Name rules therefore catch most, not all, of a
unit, and they can catch a few cells of a neighbour. This matters for carry
chains, because the placer moves a chain as one piece and cannot legalise a chain
whose cells belong to different regions or lie partly outside its region. The
script therefore gives every cell of a chain the region of most of its
constrained cells.

Technology mapping
------------------

ABC, which maps the logic to LUTs, maps a module for its slowest path and then
trades depth for area on every other path up to that delay. In one flat module
the slowest path of the whole design therefore set the depth that every unit's
logic could grow to: 14 LUTs between core_clk registers, in the upstream
receiver's framer among others, which had 8 when its module was synthesized
alone. ``scripts/synth/synth.tcl`` keeps the core_clk units (link_layer,
link_rx, link_tx, cpl_port, cpl_tracker, cpl_merge, cpl_rob, decode_queues,
cpl_arbiter, reg_core) and the register bank as modules through
``synth_ecp5``, so that each is mapped on its own, and flattens them after
mapping, so the routed netlist carries the same hierarchical cell names as
before. The deepest core_clk input fell from 14 to 8 or 9 LUTs, at a cost of
about 800 LUT4 and 770 flip-flops that synthesis no longer merges or removes
across the units' ports (runs/2026-12-23-full-pnr-12).
``scripts/synth/lut_depth.py`` counts the LUT levels in front of every
flip-flop of a synthesized netlist, grouped by clock and source file.

Resources by unit
-----------------

The table below counts the cells of the synthesized netlist of release 1.0
(042c604, sha256 86d4da5d…) by unit of the requirements' unit table, beside the
requirements' estimates. ``make unit-table`` prints it from
``build/synth/bridge_top.json`` with ``scripts/synth/unit_table.py``, which
places each cell by its instance path. Logic cells are counted as the packer
fills them, one for a LUT4, two for a CCU2C and six for a 16x4 LUT RAM, so they
compare with the requirements' LUTs. Each link port row holds its link layer
and the core side of its PHY, and the PHY and clock row holds only the I/O and
clock primitives and their few glue cells. Packing reports 68,526 logic cells,
2,998 more than the total here, because the packer adds carry cells at the
ends of chains, which no unit owns (runs/2026-12-23-release-1.0). ``make unit-table BASE=other.json`` prints the growth
of this netlist against another one, for the next change.

.. code-block:: text

   ======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========
   Unit                                     LUT4  CCU2C LUT RAM FF    EBR I/O, clock logic cells LUT est. over  EBR est.
   ======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========
   upstream link port                        5705   441     140  3862   4          0        7427     4000  +86%       10
   downstream link port 0                    4608   323     105  3146   2          0        5884     2800 +110%        6
   downstream link port 1                    4607   323     105  3145   2          0        5883     2800 +110%        6
   downstream link port 2                    4595   323     105  3145   2          0        5871     2800 +110%        6
   request decode and queues                 3225   477     118  3824   8          0        4887     4500   +9%        8
   tracker 0                                 6051   219     133  3163   3          0        7287     5000  +46%        8
   tracker 1                                 6069   217     133  3163   3          0        7301     5000  +46%        8
   tracker 2                                 6057   219     133  3163   3          0        7293     5000  +46%        8
   reorder buffer and merge 0                2356   153      25  2167  26          0        2812     3500  -20%       24
   reorder buffer and merge 1                2356   153      25  2167  26          0        2812     3500  -20%       24
   reorder buffer and merge 2                2362   153      25  2167  26          0        2818     3500  -19%       24
   completion arbiter                         704    15      24   170   0          0         878     2500  -65%        0
   register file, SPI, counters, histograms  3481   345      23  3632   4          0        4309     3500  +23%        4
   of which counters and histograms           816    92      12   759   4          0        1072
   PHY and clock cells                          7     3       0    17   0         54          13
   top level                                   53     0       0    45   0          0          53
   ======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========
   total                                    52236  3364    1094 36976 109         54       65528    48400  +35%      136
   ======================================== ===== ===== ======= ===== === ========== =========== ======== ===== ========

Four units are more than 20% over their estimates.

* The upstream link port (+86%) carries function the estimate left out: the
  resynchronisation, hunt and flush rules of the link, NAK epochs, cut-through
  delivery and TLP packing, acknowledgement timing, the liveness and credit
  logic, and the registers that carry its paths across the die. Its six-lane
  PHY adds the eye search and deskew of every lane, about 2,300 cells.
* Each downstream link port (+110%) is the upstream port's 64-bit link layer
  carrying 13 bits a cycle, with two 64-bit CRC steps of about 440 LUT4 each, the
  64-bit realignment and the two-bank queue. A narrower datapath would save
  about 700 to 1,000 cells a port, but it rewrites the receive stage that holds
  the worst core_clk path (the receiver's ``own_ack``), so it is listed below
  and not done.
* Each tracker (+46%) commits its updates at the frame CRC, which the estimate
  did not count: five 256-bit arrays of per-tag state in flip-flops with about
  3,000 LUT4 of next-state logic, four 256-to-1 selects (about 950), the
  two-level free-tag finder (about 650) and the dual-slot count table in LUT RAM
  (about 1,080). About 400 LUT4 are copies that keep the tracker loop inside
  core_clk.
* The register file (+23%) keeps two copies of the routing configuration, the
  published one in reg_clk and the shadow in core_clk, and a queue for in-band
  writes across the crossing. Counters and histograms take 1,072 of its cells.

The decode unit is 9% over its estimate, and the reorder buffers and the
arbiter are below theirs.

Three kinds of waste were removed in release 1.0. The link layers counted each
event in a 32-bit counter of their own, although the register file keeps the
saturating counts and reads one toggling bit. Each downstream transmitter kept
a retry table of 64 frames where its credits allow 16. Request and completion
classes that a port cannot carry were built as logic. Against the netlist of cb394cb this
removed 2,120 logic cells and 1,131 flip-flops, as ``make unit-table
BASE=…`` with the netlist of cb394cb (sha256 6c1d3f53…) prints it. The
register file lost 56 LUT4 where the link counters' upper bits became
constants. The trackers moved by a few tens of cells with the byte-count error
count, which now saturates when one frame commits several errors.

.. code-block:: text

   ======================================== ==== ===== ======= ===== === ========== =========== ======== ==== ========
   Unit                                     LUT4 CCU2C LUT RAM FF    EBR I/O, clock logic cells LUT est. over EBR est.
   ======================================== ==== ===== ======= ===== === ========== =========== ======== ==== ========
   upstream link port                        +27  -136      +0  -249  +0         +0        -245
   downstream link port 0                   -124  -148     -27  -294  +0         +0        -582
   downstream link port 1                   -139  -148     -27  -294  +0         +0        -597
   downstream link port 2                   -150  -148     -27  -294  +0         +0        -608
   request decode and queues                 +14    +0      +0    +0  +0         +0         +14
   tracker 0                                  -7   -15      +0    +0  +0         +0         -37
   tracker 1                                 +20   -17      +0    +0  +0         +0         -14
   tracker 2                                 +26   -15      +0    +0  +0         +0          -4
   reorder buffer and merge 0                 -3    +0      +0    +0  +0         +0          -3
   reorder buffer and merge 1                 -3    +0      +0    +0  +0         +0          -3
   reorder buffer and merge 2                 +1    +0      +0    +0  +0         +0          +1
   completion arbiter                         +0    +0      +0    +0  +0         +0          +0
   register file, SPI, counters, histograms  -56    +0      +0   -12  +0         +0         -56
   of which counters and histograms           -3    -3      +0   -12  +0         +0          -9
   PHY and clock cells                        +0    +0      +0    +0  +0         +0          +0
   top level                                 +14    +0      +0   +12  +0         +0         +14
   ======================================== ==== ===== ======= ===== === ========== =========== ======== ==== ========
   total                                    -380  -627     -81 -1131  +0         +0       -2120
   ======================================== ==== ===== ======= ===== === ========== =========== ======== ==== ========

The link layers alone then reached 132.4 to 132.6 MHz upstream and 134.2 to
134.9 MHz downstream in ``make link-ooc`` on 9befe69, a third above core_clk as
the flow asks, and the release run records the whole design's timing.

Other savings are known and not made, because each touches one of the five
worst core_clk paths on the committed seed of runs/2026-12-23-full-pnr-14, or
needs a new rate run:

* the downstream transmit TLP queue from 32 to 16 entries, whose read pointer
  is the third-worst path;
* the upstream retry ring from 1,024 to 512 beats (2 EBR), which needs the
  rate cases run again to show that the promised mix keeps its margin;
* the tracker's two-entry request ring from LUT RAM to logic, whose read
  pointer ``stage_rd`` starts the fifth path in that list;
* the narrower downstream datapath above.

Release 1.1 adds the requester caps, which grow the netlist by 2,319 logic
cells over the table above (``make unit-table BASE=…`` with the release-1.0
netlist, on 80b4be2). Decode takes 1,753 of them and the register file 287,
each merge 43, and the trackers and the arbiter move by -6 to +8. The
requester caps document (Size) gives the table by unit and why it is over
its budget, and decode (4,887 + 1,753 = 6,640 logic cells) is now 48% over
the requirements' estimate of 4,500, because its estimate has no caps in it.

Results and limits
------------------

On the I/O ring the receive regions raised the two right-side receive clocks from
about 158 MHz to above 260 MHz on all four seeds, because their capture logic no
longer strays towards the left edge.

On the whole design without the transmit region, the placer pulled the transmit
gearboxes of ports 1 and 2 to the right side beside their link layers, and the
reset gate of the transmit PHYs to the middle of the die. tx_sclk then reached
120 to 132 MHz against 150, with 6.5 to 7.4 ns of its 7.6 to 8.3 ns worst path in
routing. With the transmit region it reached 177 to 185 MHz on all four seeds.

Regions around whole units do not pay off with the static placer. We tried one
region per completion port (about 14,000 cells each) and one for the upstream link
layer. The analytic phase of that placer ignores regions, so its strict
legalisation then has to pull tens of thousands of cells into their boxes by
random search, and it ran for more than 20 minutes without finishing. The default
placer honours regions while it spreads, but it stops at its first legalisation
on this netlist (75% of the LUTs used), with or without the carry chain rule. The
completion ports therefore still spread over most of the die height, and their
tracker and merge paths carry 10 ns of routing.

After the pipelining of every unit the design grew to 80% of the LUTs, and the
static placer's strict legalisation then failed on all four seeds with the
earlier link-layer regions, which put both right-hand link layers and their
capture logic into one box of 41 by 41 tiles ("Unable to find legal placement
for all cells"). Without link regions every seed legalised, but the placer
spread the link layers of ports 1 and 2 over most of the die, because each
talks to its receive pads on the right edge and to its transmit pads on the
left.

The regions now give each of these two link layers half of the right side, 61
tiles wide, port 1 in the upper half and port 2 in the lower, where their
completion ports sit. Boxes of this size legalise at 80% fill. Either the whole
link layer (``FLOORPLAN_LINKS=whole``) or only its receive half
(``FLOORPLAN_LINKS=receive``, the default) can be constrained. On the netlist of
27ea173 the two forms gave 85.5 and 85.3 to 86.4 MHz on core_clk, against 79 to
85 MHz without regions (runs/2026-12-22-full-pnr-6). The receive half is the
smaller constraint and leaves the transmit half free to sit between the decode
queues and the transmit pads, so it is the default, and ``FLOORPLAN_LINKS=off``
leaves the regions out. On the netlist of 0301ec3 the receive halves gave
89.0 to 95.0 MHz on four seeds and the whole link layers 88.3 and 89.8 MHz on
two (runs/2026-12-22-full-pnr-9), so the default stays.

The run records under ``runs/`` give the figures of each run and its worst paths.
