Clocks and resets
=================

All bridge clocks come from the 25 MHz board oscillator or from the four
forwarded receive clocks. The transmit PLL in the upper left corner makes the
transmit clocks and the core PLL in the lower left corner makes the core clock.
The oscillator itself is the register clock, and each forwarded clock is its
own pair of receive clocks. Each domain has its own reset,
asserted asynchronously and released in its own clock, and every crossing
between domains goes through one of the synchronizers listed below. This
document describes main, whose clocks and crossings are those of release 1.0
(042c604) and whose handshake buses between core_clk and reg_clk have no
reset since the fixes to release 1.1, with ``constraints/bridge.lpf``,
``constraints/clock_targets.tsv`` and ``constraints/crossings.tsv``, and its
routed figures come from the runs it names.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Clock
     - Frequency
     - Source
     - Drives
   * - osc_clk
     - 25 MHz
     - Board oscillator on pin A6, the input pin of the upper-left PLL
     - Both PLL references and reg_clk
   * - reg_clk
     - 25 MHz
     - osc_clk through a DCCA global buffer
     - Register file and SPI port
   * - core_clk
     - 90 MHz
     - Core PLL CLKOP
     - Transaction core, link layers, core side of every PHY
   * - tx_eclk
     - 300 MHz
     - Transmit PLL CLKOP, through ECLKBRIDGECS and ECLKSYNCB into bank 7 and through ECLKSYNCB into bank 6
     - ECLK of every ODDRX2F
   * - tx_sclk
     - 150 MHz
     - Transmit PLL CLKOS
     - SCLK of every ODDRX2F and the transmit PHY logic
   * - rx_eclk[i]
     - 300 MHz
     - Forwarded clock of link i on its PCLKT pin, through the ECLKSYNCB of its bank
     - ECLK of the IDDRX2F of link i
   * - rx_sclk[i]
     - 150 MHz
     - CLKDIVF with DIV 2.0 on rx_eclk[i]
     - SCLK of the IDDRX2F of link i and its receive PHY logic

.. table:: PLL settings

   =====================================  ========================  ============================
   Setting                                Core PLL                  Transmit PLL
   =====================================  ========================  ============================
   CLKI_DIV                               5                         1
   CLKFB_DIV, feedback from CLKOP         18                        12
   Phase detector                         25 / 5 = 5 MHz            25 MHz
   CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE  7, 3, 0                   2, 1, 0
   VCO                                    90 x 7 = 630 MHz          300 x 2 = 600 MHz
   CLKOP                                  5 x 18 = 90 MHz           25 x 12 = 300 MHz
   CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE  unused                    4, 1, 0
   CLKOS                                                            600 / 4 = 150 MHz
   Lock                                   LOCK into the core reset  LOCK into the transmit reset
   Reset                                  board_reset_n low         board_reset_n low
   =====================================  ========================  ============================

The transmit PLL gives CLKOP and CLKOS the same coarse phase of one VCO cycle, so
every rising edge of tx_sclk falls on a rising edge of tx_eclk at the PLL. At
the gearboxes tx_sclk arrives through the primary clock network and tx_eclk
through the edge clock tree. nextpnr does not time the transfer between them,
so the timing budgets document carries that phase as an assumed window.

nextpnr gives the two edge clocks of a bank to the gearboxes in the order it
meets them, and it meets the transmit gearboxes first. Bank 7 therefore takes
its transmit edge clock through the left ECLKBRIDGECS, which nextpnr always
places on edge clock 1, using only the bridge's CLK0 input. That leaves edge
clock 0 of bank 7 and CLKDIV0 of the left side to the upstream receive link,
and edge clock 1 of bank 6 and CLKDIV1 to port 0. Ports 1 and 2 both receive in
bank 2, on its two edge clocks and the two right CLKDIVF, because a second
receive bank on the right would also ask for CLKDIV0. The I/O-ring build
(runs/2026-12-21-io-ring, on b59cdd9) placed port 1 on edge clock 1 and CLKDIV1
and port 2 on edge clock 0 and CLKDIV0. The release netlist gets the
opposite, port 1 on edge clock 0 and CLKDIV0 and port 2 on edge clock 1 and
CLKDIV1, on all eight seeds placed of it (runs/2026-12-23-release-1.0), as the
netlist of cb394cb did before it. The swap moves no pin and changes no timing.
The readback of every clock cell's placement
(``scripts/pins/read_clock_cells.py``) fails a build in which a CLKDIVF sits on
another index than its edge clock. ``make ring-pnr`` runs it on the I/O-ring
build. The full-design flow does not run it. Run by hand on seeds 1 and 5 of
the release netlist it passes, with the transmit PLL on EHXPLL_UL, the core PLL
on EHXPLL_LL and the edge clocks above.

The receive capture runs on rx_sclk, the CLKDIVF output, and is timed and
simulated with that divided clock and its phase against rx_eclk. The phase is
fixed by the start-up sequence below, which releases every IDDRX2F of a link
together with its CLKDIVF. The gearbox models check the phase at every SCLK
edge, as the timing budgets document describes. The FREQUENCY constraints give the forwarded clocks
at 300 MHz, and nextpnr derives rx_sclk from them through the CLKDIVF.

Receive clock start-up
~~~~~~~~~~~~~~~~~~~~~~

A watch in core_clk sees a toggle made from rx_sclk divided by 16, one change
every 53 ns. After 16 changes the clock counts as running, and a sequence in
core_clk starts the link's capture.

.. table:: Receive start-up, in core cycles

   ====  =======================================================================
   Step  Action
   ====  =======================================================================
   1     Wait for 16 changes of the clock-watch toggle
   2     Stop the edge clock with ECLKSYNCB STOP, 8 cycles
   3     Assert RST of the CLKDIVF and of every IDDRX2F of the link, with STOP still held, 8 cycles
   4     Release RST, with STOP still held, 8 cycles
   5     Release STOP and wait for 2 changes of the toggle
   6     Release the reset of the link's rx_sclk logic
   ====  =======================================================================

The divider and every IDDRX2F of the link thus start on the same edge clock
cycle, which fixes the phase of rx_sclk against rx_eclk. The edge clock is
stopped for 24 cycles, well inside the 90 cycles of the clock-stop test, so the
sequence never shows as a lost clock. A lost clock (no change for 90 core
cycles) or a retrain request from the link layer (rx_retrain) starts it over
from step 1. The ALIGNWD input of the CLKDIVF is not used.

Transmit start-up
~~~~~~~~~~~~~~~~~

When the transmit reset ends after the transmit PLL has locked, logic in
tx_sclk holds both transmit edge clocks stopped for 16 cycles and releases the
ODDRX2F reset at cycle 8, so every serializer starts on the same edge clock
cycle against tx_sclk. Each transmit link takes that reset through its own
tx_sclk register beside its pads (link_serializer_reset), so its serializers
leave reset at cycle 9, seven cycles before the edge clocks restart.

Crossings
---------

Every crossing uses one of the synchronizers below, or is a control of a clock
cell held long enough to need none. Each routed delay in the table runs from the
last register in the source clock to the first register in the destination
clock, and it must not exceed the bound. A script reads these delays from the
nextpnr report of the routed design, because nextpnr ignores false-path
constraints and cannot be told which paths cross.

.. list-table:: Synchronizers
   :header-rows: 1
   :widths: 18 82

   * - Cell
     - Method
   * - sync_bit
     - Two flops for a level, or three where a bus qualified by the level needs two destination periods. The path into the first flop is the crossing.
   * - reset_sync
     - Three flops, cleared asynchronously and released by shifting in ones.
   * - async_fifo
     - Gray-coded pointers through two flops each way. Each side also takes the far side's reset through a sync_bit, which the far reset clears asynchronously and which releases through its two flops. The writer sees full and the reader empty from the moment the far side enters reset until two of their own cycles after it leaves, and the reader returns its pointer to zero while the writer is in reset. The memory is written in the write clock and read without a register in the read clock.
   * - phy_bus_sync
     - A hold register in the source clock, reloaded each time its request toggle has been acknowledged, and a request and an acknowledge toggle through sync_bit. The hold register is stable from its request until the acknowledge returns, and the handshake runs all the time, so the copy recovers by itself from a reset of either side.
   * - pulse_sync
     - A toggle in the source clock through a sync_bit, and an edge detector in the destination. Pulses closer than three destination cycles merge, which the register file never produces.
   * - four-phase handshake
     - A request level through a sync_bit (three flops into core_clk, two into reg_clk) and an acknowledge level back. The bus is loaded in the cycle its request rises, or its acknowledge where it carries the answer, and is held until the other level has fallen.

.. list-table:: Crossings of one receive link i
   :header-rows: 1
   :widths: 22 11 11 13 31 12

   * - Crossing
     - From
     - To
     - Cell
     - Source to destination
     - Bound (ns)
   * - Receive beats
     - rx_sclk[i]
     - core_clk
     - async_fifo
     - beat_fifo.wr_gray to wr_gray_r1, beat_fifo.rd_gray to rd_gray_w1
     - 6.67
   * -
     -
     -
     -
     - beat_fifo.mem to the rx_word register
     - 11.1
   * -
     - core_clk
     - rx_sclk[i]
     -
     - fifo_rst_n to beat_fifo.u_rd_alive, data input and clear
     - 6.67
   * -
     - rx_sclk[i]
     - core_clk
     -
     - capture_reset output to beat_fifo.u_wr_alive, data input and clear
     - 11.1
   * - rx_trained, rx_data_mode
     - rx_sclk[i]
     - core_clk
     - sync_bit
     - training sequencer state, decoded, to trained_sync and data_mode_sync
     - 11.1
   * - TS control byte and lane results
     - rx_sclk[i]
     - core_clk
     - phy_bus_sync
     - status_sync.hold to every core_clk register of the link's PHY that takes it (dst_data), status_sync.request to request_sync
     - 11.1
   * -
     - core_clk
     - rx_sclk[i]
     -
     - status_sync.acknowledge to ack_sync
     - 6.67
   * - Clock watch (rx_clock_alive)
     - rx_sclk[i]
     - core_clk
     - sync_bit
     - toggle_count[3] to startup.toggle_sync
     - 11.1
   * - Receive start-up
     - core_clk
     - rx_eclk[i], rx_sclk[i]
     - direct, held 8 cycles
     - startup.eclk_stop to ECLKSYNCB STOP, startup.divider_reset to CLKDIVF RST and every IDDRX2F RST
     - 11.1
   * - Receive logic reset
     - core_clk
     - rx_sclk[i]
     - reset_sync
     - core_reset_local to base_reset, startup.release_capture to capture_reset
     - 6.67

.. list-table:: Crossings of one transmit link i
   :header-rows: 1
   :widths: 22 11 11 13 31 12

   * - Crossing
     - From
     - To
     - Cell
     - Source to destination
     - Bound (ns)
   * - Transmit beats
     - core_clk
     - tx_sclk
     - async_fifo
     - beat_fifo.wr_gray to wr_gray_r1, beat_fifo.rd_gray to rd_gray_w1
     - 6.67
   * -
     -
     -
     -
     - beat_fifo.mem to the row, nibble and beat registers
     - 6.67
   * -
     - core_clk
     - tx_sclk
     -
     - write_reset output to beat_fifo.u_wr_alive, data input and clear
     - 6.67
   * -
     - tx_sclk
     - core_clk
     -
     - data_reset output to beat_fifo.u_rd_alive, data input and clear
     - 11.1
   * - tx_train and TS control byte
     - core_clk
     - tx_sclk
     - phy_bus_sync
     - control_sync.hold to every tx_sclk register of the link's PHY that takes it (dst_data), control_sync.request to request_sync
     - 6.67
   * -
     - tx_sclk
     - core_clk
     -
     - control_sync.acknowledge to ack_sync
     - 11.1
   * - tx_in_data_mode
     - tx_sclk
     - core_clk
     - sync_bit
     - data_mode register to data_mode_sync
     - 11.1
   * - Transmit PHY resets
     - core_clk
     - tx_sclk
     - reset_sync
     - core_reset_local (with tx_rst_n) to data_reset
     - 6.67
   * -
     - tx_sclk
     - core_clk
     - reset_sync
     - tx_reset_local (with core_rst_n) to write_reset
     - 11.1

.. list-table:: Other crossings
   :header-rows: 1
   :widths: 22 11 11 13 31 12

   * - Crossing
     - From
     - To
     - Cell
     - Source to destination
     - Bound (ns)
   * - Transmit start-up
     - tx_sclk
     - tx_eclk
     - direct, held 8 and 16 cycles
     - tx_startup.eclk_stop to both transmit ECLKSYNCB STOP, each link's link_serializer_reset to its ODDRX2F RST
     - 6.67
   * - In-band access request of decode
     - core_clk
     - reg_clk
     - sync_bit
     - reg_core.ib_req to u_sync_ib_req
     - 40
   * -
     -
     -
     - bus
     - the ib_write, ib_addr and ib_wdata registers of reg_core into every register of reg_bank that takes them, stable while ib_req is high
     - 40
   * - In-band access answer
     - reg_clk
     - core_clk
     - sync_bit, 3 stages
     - reg_bank.ib_ack to u_sync_ib_ack
     - 11.1
   * -
     -
     -
     - bus
     - reg_bank.ib_rdata to reg_core.bar0_rdata
     - 22.2
   * - Configuration publication
     - reg_clk
     - core_clk
     - sync_bit, 3 stages
     - reg_bank.pub_req to u_sync_pub_req
     - 11.1
   * -
     -
     -
     - bus
     - the pub_* registers of reg_bank into every register of reg_core that takes them (the cfg_* shadow)
     - 22.2
   * -
     - core_clk
     - reg_clk
     - sync_bit
     - reg_core.pub_ack and shadow_valid to u_sync_pub_ack and u_sync_shadow_valid
     - 40
   * - Fetch of a core_clk register
     - reg_clk
     - core_clk
     - sync_bit, 3 stages
     - reg_bank.fetch_req to u_sync_fetch_req
     - 11.1
   * -
     -
     -
     - bus
     - the fetch_addr register of reg_bank into every register of reg_core that takes it, through its decode to fetch_data and the counter and histogram RAM addresses
     - 22.2
   * -
     - core_clk
     - reg_clk
     - sync_bit
     - reg_core.fetch_ack to u_sync_fetch_ack
     - 40
   * -
     -
     -
     - bus
     - the fetch_data register of reg_core into every register of reg_bank that takes it
     - 40
   * - Clear counters, retrain port p
     - reg_clk
     - core_clk
     - pulse_sync
     - u_sync_clear and g_retrain[p].u_sync_retrain toggles to their sync_bit
     - 11.1
   * - Far domain in reset
     - core_clk
     - reg_clk
     - sync_bit
     - regs_rst_n_replica (the register file's copy of core_rst_n) to u_sync_core_alive
     - 40
   * -
     - reg_clk
     - core_clk
     - sync_bit
     - reg_rst_n to u_sync_reg_alive
     - 11.1
   * - SPI pins
     - pads
     - reg_clk
     - sync_bit
     - spi_sck, spi_cs_n, spi_mosi to u_spi.u_sck, u_spi.u_cs, u_spi.u_mosi, each path
     - 20, and within 10 of each other
   * - Domain resets
     - board_reset_n, PLL LOCK
     - each domain
     - reset_sync
     - the chains of core_reset, reg_reset and tx_reset
     - asynchronous, no bound
   * - PLL resets
     - board_reset_n
     - both PLLs
     - direct
     - PLL RST pins
     - asynchronous, no bound

The bounds are one period of the destination clock for a level, a pointer or a
reset release, and one period of the faster clock for the Gray pointers, so at
most one pointer bit is ever in flight. A bus of a four-phase handshake is held
stable while its request is high. Into core_clk its request passes three flops,
so the bus has two core periods (22.2 ns) to settle. Into reg_clk the register
bank acts on a level only once two successive samples of its sync_bit show it,
so the bus has two reg_clk periods, and we bound it at one. FIFO data has two
destination cycles behind the pointer, and we bound it at one to keep margin. The hold register of a phy_bus_sync is sampled
two destination cycles after its request toggle at the earliest, and we bound
it at one as well. The start-up controls are each held for 8 cycles of their
clock, so a bound of one period keeps their order. The SPI bounds come from the
SPI timing budget.

The registers that hold the bus of a four-phase handshake have no reset. A
reset asserts asynchronously and reaches the bits of a bus over routes of
different length, so a reset of the source during a crossing would let the
destination take a mix of old and cleared bits. An in-band write to
PORT0_LIMIT_LO (word 0x012) that loses one address bit would land in CONTROL
(word 0x002), for example. Each bus register (ib_write, ib_addr, ib_wdata and
fetch_data in core_clk, the pub_* registers, fetch_addr and ib_rdata in
reg_clk) changes only while its own level is low, so a reset leaves it as it
was. The core reset can still cut ib_req or fetch_ack to a pulse of a few
nanoseconds in the cycle that loads their bus, and reg_bank ignores such a
pulse because it waits for two samples of each level. reg_clk is reset only
with board_reset_n, which resets core_clk too, so the levels into core_clk need
no such wait. Assertions in reg_bank and reg_core check in simulation that
every bus holds while the far side can take it, including across a reset of its
source.

Two sources break the rule that a register drives the first synchronizer flop
directly. The levels rx_trained and rx_data_mode are decoded from the state
register of the receive training sequencer in front of their sync_bit, and a
decode can glitch while several state bits change. A glitch shows as one core
cycle of trained or data mode at most. The link layer ignores such a pulse in
training, since it waits for rx_trained to hold for 16 cycles before it reads
the control byte and leaves for the drain on any loss of rx_trained first. The
transmit PHY resets take the AND of their own domain's reset and the far
domain's local copy as their asynchronous input. That gate can glitch only
while one input rises and the other falls, and the falling one asserts the
reset anyway. The release still passes the three flops of reset_sync.
The two sync_bit cells of each async_fifo that carry the far side's reset are
cleared by the AND of both sides' resets, the same kind of gate, and release
through their own two flops.

The reader of an async_fifo sets its pointer to zero in its first cycle after
the writer's reset asserts, and that jump of several Gray bits crosses to the
writer. The writer's pointer synchronizer must still be held in reset when the
jump arrives, at most one read cycle plus the 6.67 ns bound after the reset
asserts. It is, because each writer reset comes from a reset_sync, which holds
it for more than two cycles after its cause ends, and each cause is a register
that stays asserted for at least one cycle of its own clock.

The receive writer's reset (capture_reset) follows release_capture, a core_clk
register, so it lasts at least 11.1 ns plus two rx_sclk cycles (24.4 ns),
against 17.8 ns for a core cycle plus the bound. The transmit writer's reset
(write_reset) follows tx_reset_local, a tx_sclk register, so it lasts at least
6.67 ns plus two core cycles (28.9 ns), against 13.3 ns.

The resets of the far domain reach each PHY through registers of that PHY
alone. Every receive link copies core_rst_n into its own core_clk register
(core_reset_local), and every transmit link copies core_rst_n into a core_clk
register and tx_rst_n into a tx_sclk register (core_reset_local and
tx_reset_local). Each copy is set asynchronously by its domain reset and
released one cycle after it. Its only loads are the synchronizer it feeds, so
the placer can put it beside them. The keep attribute stops synthesis from merging the copies of
different links, so each crossing is one short net. Before this, one core_clk
register and one inverter drove the base_reset synchronizers of all four
receive links, and the two right-side links met their 6.67 ns bound or missed
it by placement alone (8.82 ns on the committed seed of
runs/2026-12-21-full-pnr-2, before b3c3a84 gave each link its copy).

Inside core_clk the units take core_rst_n through a reset tree of one
register per unit: each link layer, each completion port, decode, the arbiter
and the register file's core side (``rst_n_replica`` in ``g_link`` and
``g_port``, ``decode_rst_n_replica``, ``arbiter_rst_n_replica`` and
``regs_rst_n_replica`` in ``bridge_top``). Each copy is asserted asynchronously
by core_rst_n and released one core_clk cycle after it, so every unit leaves
reset in the same cycle. The PHYs' core_reset_local copies release in that
cycle too, and they start the far-domain synchronizers of each PHY (base_reset
in rx_sclk[i], data_reset in tx_sclk). The core_clk logic of each receive PHY
stays on core_rst_n, and that of each transmit PHY leaves reset through
write_reset, three core cycles after both core_rst_n and tx_reset_local have
released. A unit turns its reset into the active-high LSR input of all its
flip-flops through one LUT of its own. Without the tree one register and its inverters fed several thousand
LSR inputs all over the die, and the release reached port 2's tracker through
10.3 to 11.0 ns of routing against the 11.1 ns period. Those were the only
failing core_clk paths on the six of eight seeds that missed in
runs/2026-12-23-full-pnr-12 (two netlists before 952fb94, four seeds each).
The registers of the top level itself, the copies of link state and purge and
the status outputs among them, stay on core_rst_n and leave reset one cycle
earlier, holding their reset values until the units behind them run.

nextpnr prints hold results only for paths that fail, so a routed report
without a hold line means that no hold violation was found. The timing check
fails on any hold line. No real hold violation has yet occurred, so the check
was shown to fail only on a constructed log.

Every row of ``constraints/crossings.tsv`` names cells by their instance path,
and the check refuses a row that names a source line. On the netlist of
release 1.0 every row is within its bound on the four seeds of the release run
and on four more, with all 16,981 arcs between clocks claimed by a row, and no
seed reported a hold violation (runs/2026-12-23-release-1.0). The requester
caps of release 1.1 add no synchronizer. Their registers cross by the rows of
the in-band write path, the publication and the fetch, which grow to 20,165
arcs in all, every one claimed and within its bound on the four seeds of
runs/2026-12-23-release-1.1, again with no hold violation. ``make pnr-controls``
shows on the committed seed that the check fails when any one row is dropped,
and when the largest row is dropped or its bound halved.

Resets
------

.. list-table:: Reset sources
   :header-rows: 1
   :widths: 16 36 48

   * - Reset
     - Asserted while
     - Synchronizer
   * - core_rst_n
     - board_reset_n low or the core PLL out of lock
     - reset_sync in core_clk
   * - reg_rst_n
     - board_reset_n low
     - reset_sync in reg_clk
   * - tx_rst_n
     - board_reset_n low or the transmit PLL out of lock
     - reset_sync in tx_sclk
   * - receive logic of link i
     - core_rst_n low, the receive clock not running, the start-up sequence not finished, or a retrain request
     - reset_sync in rx_sclk[i]
   * - both PLLs
     - board_reset_n low
     - PLL RST pin, asynchronous

board_reset_n resets every domain and both PLLs. After a core reset alone the
core's copy of the configuration is marked invalid, and decode takes no request
until the register file has published its current values again. Any other reset
acts on its own domain alone, and the table below gives what each does. No port accepts a
transfer while the logic behind it is in reset, because each crossing refuses
transfers from the moment its far side enters reset and the transmit PHY holds
both of its sides in reset when either tx_rst_n or core_rst_n is low.

.. list-table:: One domain in reset
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - What happens
   * - core_clk
     - The transaction core, the link layers and the core side of every PHY restart, and so do the receive logic and the transmit PHY logic, which follow core_rst_n. The forwarded clocks keep running and the data lanes send zeros, so every far end sees IDLE and, within 4 µs, loses the link or sees the bridge's TS. Every link then trains with flush, the endpoints drop the reads they hold and the host drops what it had sent. The register file keeps its contents, and an in-band write that is crossing to reg_clk when the reset asserts is applied whole or not at all.
   * - tx_sclk
     - The transmit PHYs and both sides of their FIFOs hold in reset, tx_word_ready and tx_in_data_mode fall, and the edge clocks stop, so every forwarded transmit clock stops. The link layers take the fall of tx_in_data_mode as a loss of all four links (reason 7), with the sweeps of lost downstream links and the abandoning of entries of a lost upstream link, and every far end sees its clock stop and retrains within about 1 µs. The core keeps its state and delivers committed posted writes once the links are back.
   * - rx_sclk[i]
     - The capture logic of link i restarts, and its FIFO shows empty from the moment the reset asserts, with the read pointer back at zero. rx_trained falls, the link layer declares link i lost (reason 7, or 1 when the clock has stopped) and the link trains again.
   * - reg_clk
     - The registers return to their reset values and the SPI port drives MISO low and ignores the bus. In-band BAR0 accesses wait in decode until the register file is out of reset. The core keeps its copy of the configuration meanwhile, so routing goes on, and when the reset ends the register file publishes its reset values to that copy. From then on every port window is off, as after board reset, until the host programs it again.

A test of each reset alone asserts it in the middle of traffic and then makes
an access in the first cycle after it ends. That access must be refused by the
crossing or served correctly, never half taken.
