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
