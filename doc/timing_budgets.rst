Timing budgets
==============

Every external interface of the bridge has a budget here. Figures that come
from the design or from arithmetic are plain, and every figure we have not
measured or found in a data sheet is marked *(assumed)*. An assumed figure
stays marked until a measurement or a routed report replaces it. The design
figures are those of release 1.0 (042c604) and ``constraints/bridge.lpf``, and
release 1.1 (e626d39) changes neither the I/O nor the PHY.

LVDS receive
------------

Each lane runs at 600 Mb/s, so one unit interval (UI) is 1,667 ps. The far end
forwards its clock edge-aligned with the data, and the receiver delays each data
lane with its own DELAYF so that the IDDRX2F samples in the middle of the eye.
Training removes every static offset, the clock insertion delay and the board
skew included, so the budget only holds what moves or what training cannot
resolve.

.. table:: Receive eye at the IDDRX2F

   ================================================================  =====  ===============
   Item                                                              ps     Source
   ================================================================  =====  ===============
   Unit interval                                                     1,667  600 Mb/s
   Far-end duty-cycle distortion and data-dependent jitter           150    *(assumed)*
   Far-end random jitter, peak to peak                               100    *(assumed)*
   Board and connector intersymbol interference and crosstalk        150    *(assumed)*
   Jitter of the clock path not shared with the data                 50     *(assumed)*
   Eye left at the sampler                                           1,217
   IDDRX2F setup and hold window                                     300    *(assumed)*
   Tap quantization, one tap of 25 ps                                25     tap *(assumed)*
   Drift of voltage and temperature after training, 100 ps each way  200    *(assumed)*
   Margin                                                            692
   ================================================================  =====  ===============

The training needs at least 16 good taps in a row (400 ps with a 25 ps tap) to
accept an eye, and the eye left at the sampler is 1,217 ps, about 48 taps. The
sweep runs from tap 0 until CFLAG, 128 taps or 3,200 ps, and it must hold a
whole eye wherever the eye falls, so it needs one UI and one eye,
1,667 + 1,217 = 2,884 ps. That leaves 316 ps.

Lane-to-lane skew is taken up by the deskew, which lines up every lane within
half a TS (32 UI) of lane 0 through an elastic buffer of 8 bytes per lane. The
link must pass skews of up to 8 UI (13.3 ns) either way, and the board routes
each group to within 2 UI *(assumed)*. The PHY loopback of release 1.0
passes with its lanes spread over 28 UI on six and on two lanes, four seeds
each (``rtl/phy/run_loopback.py --lanes 6 2 --seeds 1 2 3 4 --extra
+spread_ui=28`` on the binaries that ``make phy-sim`` built in the release run,
runs/2026-12-23-release-1.0), and ``make phy-sim-bad`` shows it failing at
40 UI.

LVDS transmit
-------------

Every transmit pair and every forwarded clock leaves through an ODDRX2F clocked
by tx_sclk and by one of the two transmit edge clocks. The far end trains each
lane, so our output needs only a clean eye and a skew inside the far end's
deskew range.

.. list-table:: Transmit output
   :header-rows: 1
   :widths: 62 18 20

   * - Item
     - Figure
     - Source
   * - Unit interval
     - 1,667 ps
     - 600 Mb/s
   * - Transmit PLL jitter at CLKOP, peak to peak
     - 100 ps
     - *(assumed)*
   * - ODDRX2F duty-cycle distortion
     - 50 ps
     - *(assumed)*
   * - Skew between pairs of one bank
     - 150 ps
     - *(assumed)*
   * - Extra skew between the bank 7 and bank 6 edge clocks, the bank 7 clock passing the ECLKBRIDGECS (port 0 lane 0 against its clock)
     - 300 ps
     - *(assumed)*
   * - Largest static skew within one link
     - 450 ps, 0.27 UI
     - sum of the two above
   * - Far-end deskew range
     - 8 UI either way
     - far-end design

The gearbox takes D0 to D3 on the tx_sclk edge and shifts them out on the four
following tx_eclk edges. The transmit PLL gives its CLKOS and CLKOP the same
coarse phase, so each tx_sclk edge falls on a tx_eclk edge at the PLL. The
primary clock network and the edge clock tree then add different delays. We
assume the ODDRX2F transfers correctly while tx_sclk reaches it no more than
1.2 ns before or after the tx_eclk edge it belongs to *(assumed)*. nextpnr does
not time this transfer. No edge clock is among the clocks it times, and the
I/O-ring build (runs/2026-12-21-io-ring, on b59cdd9) showed that it times the
48 data inputs of the gearboxes against tx_sclk and nothing between tx_sclk
and tx_eclk. The window therefore stays an assumed figure that no routed
report checks. The start-up sequence stops the edge clocks while the
serializers leave reset, so every gearbox starts on the same edge clock cycle.

Our ODDRX2F and IDDRX2F models hold every simulation to the same window. Each
stops the run when a rising SCLK edge comes more than 1.2 ns from a rising ECLK
edge while its edge clock runs and it is out of reset, and ``make phy-sim-bad``
in the release run shows the check firing on each PHY with its SCLK half an edge clock
cycle (1.67 ns) late.

SPI
---

The SPI port is a mode 0 slave at up to 5 MHz, oversampled by reg_clk at 25 MHz
(40 ns). SCK, CS and MOSI each pass a two-flop synchronizer, and the rising SCK
edge is seen when the second flop of SCK is high and its last value was low.
MOSI is taken in the cycle after that, from its own synchronizer, which sampled
the pin at the same clock edge as the first SCK flop. MISO is a register loaded
in that same cycle.

.. list-table:: SPI figures
   :header-rows: 1
   :widths: 62 18 20

   * - Item
     - ns
     - Source
   * - SCK period at 5 MHz
     - 200
     -
   * - SCK high or low time
     - 80 at least
     - master, 40 to 60% duty *(assumed)*
   * - reg_clk period
     - 40
     -
   * - Pin to first synchronizer flop, SCK, CS and MOSI
     - 20 at most, within 10 of each other
     - crossing bound
   * - MISO register to pin, clock to output and pad
     - 3 to 10
     - *(assumed)*
   * - Board delay each way
     - 2
     - *(assumed)*
   * - Master setup on MISO
     - 20
     - *(assumed)*
   * - Master hold on MISO
     - 10
     - *(assumed)*
   * - Master MOSI change after falling SCK, and its skew
     - 0 to 10
     - *(assumed)*
   * - CS low before the first rising SCK
     - 100 at least
     - *(assumed)*
   * - CS high between frames
     - 200 at least
     - *(assumed)*

MISO
~~~~

The first SCK flop samples the rising edge between 0 and 40 ns after it
reaches the flop, and later only by the one cycle that a metastable sample
costs, which is already inside that range. The second flop follows 40 ns later
and MISO loads 40 ns after that. MISO therefore changes between 80 + 3 = 83 ns
and 20 + 40 + 40 + 40 + 10 = 150 ns after the rising SCK edge at our pin, and the
board adds 2 ns. The master samples at the next rising edge, 200 ns later, and
needs its 20 ns of setup, so MISO is valid 200 - 152 - 20 = 28 ns before it is
needed. The master's hold needs MISO to stay 10 ns after the edge it samples
on, and MISO moves no sooner than 83 ns, so hold has 73 ns to spare.

MOSI
~~~~

The master changes MOSI at the falling edges, 100 ns before and 100 ns
after the rising edge (plus its 10 ns). The synchronizer of MOSI samples the pin
at the same clock edge as the first SCK flop, between 0 and 40 ns after the
rising edge reaches it, and the two pin paths differ by 10 ns at most. MOSI is
therefore taken between 10 ns before and 50 ns after the rising edge, inside
the window from 90 ns before to 90 ns after in which it is stable. The late side
has 40 ns to spare and the early side 80 ns.

Chip select
~~~~~~~~~~~

CS and SCK pass identical synchronizers. CS must be seen low no later than the
first rising SCK edge, which needs 40 + 10 = 50 ns, and the master gives 100 ns,
so 50 ns to spare. CS high for 80 ns (two reg_clk cycles) is enough to end a
frame, against 200 ns given.

Read turnaround
~~~~~~~~~~~~~~~

A read request leaves at the 24th rising edge and MISO needs
bit 31 of the value after the 32nd, 8 SCK periods or 1,600 ns later. A register
held in reg_clk answers in 2 cycles (80 ns). A register held in core_clk goes
through the fetch handshake, two synchronizer passes each way and a counter read
in core_clk, about 300 ns, and an in-band fetch that has just started can delay
it by as much again. That is 600 ns at worst, and 1,000 ns remain.

Oscillator
----------

===================================  ===============  ================================
Item                                 Figure           Source
===================================  ===============  ================================
Frequency                            25 MHz
Stability over temperature and life  50 ppm           *(assumed)*
Period jitter, peak to peak          200 ps           *(assumed)*
Duty cycle                           45 to 55%        *(assumed)*
Core PLL phase detector and VCO      5 MHz, 630 MHz   clock_gen settings
Transmit PLL phase detector and VCO  25 MHz, 600 MHz  clock_gen settings
PLL lock time                        10 µs            *(assumed)*, as in the PLL model
===================================  ===============  ================================

Both VCO frequencies lie inside the usual range of the device family, 400 to
800 MHz *(assumed)*. Frequency offsets between our oscillator and the far ends'
need no compensation. Every link is received on its own forwarded clock, and
the core reads each receive FIFO faster than the link fills it (5.76 Gb/s
against 3.6 Gb/s at most), so an offset of 100 ppm between the two ends costs
nothing. The 50 ppm of our own oscillator changes every time in the
specification by 0.005%, which no margin there notices.

Board reset
-----------

board_reset_n is LVCMOS33 with a pull-up. It resets both PLLs through their RST
pins and every domain through its reset synchronizer, asynchronously. The
domains leave reset three cycles of their own clock after the pin goes high
and, for core_clk and tx_sclk, after their PLL locks.

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - Item
     - Figure
     - Source
   * - Low pulse from the board supervisor
     - 1 ms at least
     - *(assumed)*
   * - PLL RST pulse needed
     - 1 µs at least
     - *(assumed)*
   * - Glitches on the pin
     - none
     - supervisor output *(assumed)*
   * - Time from release to reg_clk out of reset
     - 3 cycles, 120 ns
     -
   * - Time from release to core_clk and tx_sclk out of reset
     - PLL lock and 3 cycles, about 10 µs
     - lock *(assumed)*

The design does not filter the pin, so any glitch resets the whole bridge. The
supervisor must hold the pin clean and low for the assumed 1 ms, which covers the
PLL's 1 µs with room to spare.

Status outputs
--------------

alert_n and status_led_n drive LEDs and the board controller's interrupt pin.
They change in core_clk and have no timing requirement beyond being glitch-free
registers.
