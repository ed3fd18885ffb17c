Bridge interface
================

The bridge shows three things to the outside. Its four links carry the frames
and TLPs of the specification, its SPI port and its BAR0 window give the board
controller and the host the same registers, and a few LVCMOS outputs show the
link state. This document gives what can be seen at each of them, fully enough
to verify from, and the outcome wherever two requests meet on one address or
resource. Pin sites and banks are in the pinout document.

Ports
-----

LVDS pairs are named by their positive pin. The N pin is implied by the pair.

=============  ===  =====  ========  =========================================================================================
Port           Dir  Width  Standard  Function
=============  ===  =====  ========  =========================================================================================
osc_clk        in   1      LVCMOS33  25 MHz board oscillator, reference of both PLLs and the register clock
board_reset_n  in   1      LVCMOS33  Board reset, active low, resets every domain and both PLLs
spi_sck        in   1      LVCMOS33  SPI clock, mode 0, up to 5 MHz
spi_cs_n       in   1      LVCMOS33  SPI chip select, active low
spi_mosi       in   1      LVCMOS33  SPI data from the board controller
spi_miso       out  1      LVCMOS33  SPI data to the board controller, driven low while spi_cs_n is high
alert_n        out  1      LVCMOS33  Low while a link is down, other than a disabled port's, or an error counter has saturated
status_led_n   out  4      LVCMOS33  Low while link i is up (bit 0 upstream, bit 1+p port p)
up_rx_clk      in   1      LVDS      Forwarded 300 MHz clock from the host
up_rx_data     in   6      LVDS      Upstream receive lanes 0 to 5
up_tx_clk      out  1      LVDS      Forwarded 300 MHz clock to the host
up_tx_data     out  6      LVDS      Upstream transmit lanes 0 to 5
dn_rx_clk      in   3      LVDS      Forwarded clock from endpoint p on bit p
dn_rx_data     in   6      LVDS      Receive lanes of port p on bits [2p+1:2p], lane 0 on bit 2p
dn_tx_clk      out  3      LVDS      Forwarded clock to endpoint p on bit p
dn_tx_data     out  6      LVDS      Transmit lanes of port p on bits [2p+1:2p], lane 0 on bit 2p
=============  ===  =====  ========  =========================================================================================

Links
-----

Every link pin carries what the specification gives in its section on the
link. Each lane runs at 600 Mb/s and its forwarded clock is a 300 MHz toggle
that changes with the data. Every output group starts from the same ODDRX2F
clocks, so lanes and clock leave together to within the transmit skew of the
timing budgets document. The receiver trains every lane on its own, so any
static skew of up to 8 UI between lanes of one link passes. The PHY loopback
simulation of release 1.0 passes up to 28 UI (runs/2026-12-23-release-1.0). A link whose lanes are more than 32 UI apart
never enters data mode. Its receiver trains, falls back to the eye search once
the far end sends data, and counts a loss with reason 7 each time, so the link
stays down and carries nothing. A receiver is trained about 81 µs after its reset or a retrain.

During training each transmit link sends TS on every lane. The control byte
has flush set, since the bridge asks for a flush on every training, rx_ok once
the link's receiver is trained, and flushed once the bridge has done any flush
the far end asked for. A link is up when both directions are in data mode,
which STATUS and status_led_n show. While the receiver of a link hunts, its
transmitter repeats two control frames with the NAK and a resync run of 72 R
words, as the specification gives under Transmitter.

While HOLD_CONTROL bit 0 is set, every control frame that the bridge sends on
the upstream link carries the hold mask of the requester caps, entry e on
header bit e and the unlisted group on bit 20. A control frame follows each
change of the mask at the next frame boundary, ahead of any TLP frame, and one
follows every resync run, except that changes wait while an error output of a
port holds a completion or a port sweeps. With the bit clear, and always on the
downstream links, bits [20] and [7:0] of every control header are 0 and every
frame is as in release 1.0. The receivers of every link take a control header
whatever its bits [20] and [7:0] hold and ignore them, and still take one with
bit 21 set as a framing error. The header layout and the sender's rules are in
the specification under Frames and Transmitter.

The bridge forwards a request only after the CRC of the frame that carried it
has passed, and it sends a completion only from data whose frames have
committed. A frame that fails its CRC leaves no trace beyond the link counters.
A merged completion that holds a byte of a poisoned piece goes to the host with
its poisoned bit set, and the other completions of the same read go out clean.

SPI port
--------

The SPI port is a mode 0 slave (SCK idles low, data is sampled on the rising
edge and changes after it) with SCK up to 5 MHz. It is oversampled in reg_clk,
so SCK, CS and MOSI pass through synchronizers and every level of SCK must last
at least 80 ns. Bytes go most significant bit first.

.. table:: SPI frame

   ==============  =================================================================================
   Bytes           Contents
   ==============  =================================================================================
   0               Command, 0x02 write or 0x03 read
   1 and 2         Byte offset [12:0] in the BAR0 window, big-endian, bits [15:13] and [1:0] ignored
   3 to 6 (write)  Data, big-endian, applied after the last bit of byte 6
   3 (read)        Dummy byte, MOSI ignored
   4 to 7 (read)   Data on MISO, big-endian
   ==============  =================================================================================

MISO changes as soon as a rising SCK edge is detected, after the master has
sampled, and holds until the next detected rising edge. A write is applied only
when all 56 bits have arrived with CS low. CS going high in the middle of a
frame ends it without effect. Any other command is ignored up to the end of the
frame, and MISO stays low during it. The timing budget of the port is in the
timing budgets document.

Registers
---------

The registers sit in the 8 KB BAR0 window, at BAR0_BASE in-band and from offset
0 over SPI. In-band, BAR0 takes single-dword memory reads and writes. A longer
read gets an Unsupported Request completion and a longer write is dropped and
counted in ERR_UNCLAIMED. A read completion carries status SC, byte count 4, one
dword and BRIDGE_ID as completer ID.

Unused offsets and unused bits read 0 and ignore writes. Writes to read-only
registers are ignored. Reads never have side effects. Counters are 32 bits and
saturate at 0xFFFF_FFFF. Every register has the same reset value, access and
side effect in-band and over SPI. The read-write registers are held in reg_clk,
and the core keeps a copy of the ones it uses (CONTROL port enables, BAR0 base,
BRIDGE_ID, port windows and limits, the requester table and HOLD_CONTROL). An
SPI write reaches that copy by a handshake, within about 0.5 µs. An in-band
write is applied to the copy as soon as the register file's core side takes it,
a few core cycles after its frame commits, and reaches reg_clk about 0.4 µs
later, so the clear and retrain bits of CONTROL act only then. An in-band write
to the requester table, UNLISTED_CAP or HOLD_CONTROL is the exception. It
reaches the core's copy only by the handshake, after it has reached the
registers in reg_clk, about 1 µs after its frame commits. Request decode
applies an in-band write to its own working copy of the configuration already
as it reads the write, so the next request routes by the new values (see Where
requests meet). Decode's working copy holds no part of the requester table. The
read-only registers other than ID and VERSION are held in core_clk and fetched
by a second handshake. ID and VERSION are constants in reg_clk and read as
usual while the core is in reset.

Identification and control
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x534C_5450
     - Identification
   * - 0x0004
     - VERSION
     - RO
     - 0x0001_0001
     - [31:16] major, [15:0] minor. Release 1.1, the first with the requester table.
   * - 0x0008
     - CONTROL
     - RW
     - 0x0000_0007
     - [2:0] port p enabled on bit p. [8] clear counters, write 1, reads 0. [14:12] retrain port p on bit 12+p, write 1, reads 0.
   * - 0x000C
     - STATUS
     - RO
     - 0
     - [3:0] link i up on bit i. [7:4] receiver of link i trained on bit 4+i. [10:8] lost-link sweep of port p in progress on bit 8+p. [12] a histogram event was lost since the counters were last cleared.
   * - 0x0010
     - BAR0_BASE_LO
     - RW
     - 0xFEB0_0000
     - [31:13] BAR0 base bits [31:13], [12:0] read 0
   * - 0x0014
     - BAR0_BASE_HI
     - RW
     - 0
     - BAR0 base bits [63:32]
   * - 0x0018
     - BRIDGE_ID
     - RW
     - 0x0000_0100
     - [15:0] requester ID of every request to an endpoint and completer ID of every completion to the host

A disabled port behaves as a port whose link is lost. Its outstanding reads
are swept with CA completions, its posted writes are dropped and counted, and
its new non-posted requests get CA completions. Its link is taken down at the
disable and held in training while the port is disabled, which flushes the
endpoint of the requests answered with CA. LINK_DOWNS counts one loss with
LAST_DOWN 6, STATUS and status_led_n show the link down, and alert_n ignores
it. When the port is enabled again, its link trains and comes up with no
further loss counted. The retrain bits take the port's link down at once (loss
reason 6), with the sweep of a lost link, and the link then trains again with
flush. Clearing the counters sets every counter and histogram bin to 0, and
each tag high-water mark to the tags in use at that moment.

Ports
~~~~~

Each port p has eight registers at 0x0040 + 0x20p.

======  ==============  ======  ===========  ==================================================================
Offset  Name            Access  Reset        Fields
======  ==============  ======  ===========  ==================================================================
+0x00   PORTp_BASE_LO   RW      0xFFFF_FFFC  Window base bits [31:2], [1:0] read 0
+0x04   PORTp_BASE_HI   RW      0xFFFF_FFFF  Window base bits [63:32]
+0x08   PORTp_LIMIT_LO  RW      0            Window limit bits [31:2], inclusive, [1:0] read 0
+0x0C   PORTp_LIMIT_HI  RW      0            Window limit bits [63:32]
+0x10   PORTp_NP_LIMIT  RW      44           [7:0] most reads outstanding at once, clamped and capped (see below), [31:8] ignored
+0x14   PORTp_STATUS    RO      0            [8:0] tags in use, [24:16] tags quarantined
+0x18   PORTp_TAG_HWM   RO      0            [8:0] highest count of tags in use since the counters were cleared
======  ==============  ======  ===========  ==================================================================

A request is routed to port p when the address of its first dword lies between
base and limit. The window is off while its limit is below its base, so every
window is off after reset until the host programs it. Where windows overlap the
lowest port wins, and BAR0 wins over every port window.

Tags in use counts the port's live requests, allocated and not yet answered
upstream. A port issues a read only while that count is below its limit and
the tags in use of the three ports add up to less than 128, and only once the
non-posted pool has handed the read to it, which a requester cap can delay
(see Requester caps). Abandoned and
quarantined tags are not free but are not counted there. Quarantined tags are
shown apart.

Link counters
~~~~~~~~~~~~~

Each link i has nine registers at 0x0100 + 0x40i, link 0 upstream and link 1+p
port p.

======  ==============  ==================================================================
Offset  Name            Counts
======  ==============  ==================================================================
+0x00   FRAMES_RX       TLP frames received with good CRC and the expected sequence number
+0x04   FRAMES_TX       TLP frames sent, replays included
+0x08   CRC_ERRORS      Frames received with a bad CRC
+0x0C   FRAMING_ERRORS  Framing errors and unparsable TLPs
+0x10   NAKS_SENT       Entries into hunt
+0x14   NAKS_RECEIVED   New NAKs acted on
+0x18   REPLAYS         Replays of at least one frame started, by a NAK or by the replay timer. A NAK that finds no unacknowledged frame is followed by a resync run but counts no replay.
+0x1C   LINK_DOWNS      Link losses
+0x20   LAST_DOWN       [2:0] reason of the last link loss (not a counter)
======  ==============  ==================================================================

A loss counts in LINK_DOWNS, with its reason, once the link layer has seen
rx_ok and flushed from the far end and dropped tx_train, even if the link never
came up. A stop during the eye search counts nothing.

.. table:: Loss reasons

   ====  =======================================
   Code  Reason
   ====  =======================================
   0     No loss yet
   1     Clock stop
   2     No sign of life for 4 µs
   3     Hunt deadline
   4     Four replays without progress
   5     Far-end retrain
   6     Forced, by CONTROL or a full quarantine
   7     Training lost
   ====  =======================================

Training results
~~~~~~~~~~~~~~~~

TRAINl at 0x0200 + 4l gives the training of lane l, lanes 0 to 5 upstream and
lanes 6 + 2p and 7 + 2p for port p.

=======  ===========================================================
Bits     Field
=======  ===========================================================
[8:0]    DELAYF tap at the centre of the eye, 0 to 127
[10:9]   Bit slips applied by ALIGNWD, 0 to 3
[11]     Nibble select, which of two rx_sclk cycles starts a byte
[15]     Lane locked to the TS marker
=======  ===========================================================

The values follow the receiver within a few hundred nanoseconds and keep the
last training while the link is up. During a new training they show the
search in progress.

Error counters
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Offset
     - Name
     - Counts
   * - 0x0300
     - ERR_MALFORMED
     - Malformed requests dropped
   * - 0x0304
     - ERR_UR
     - UR completions sent upstream
   * - 0x0308 + 4p
     - ERR_CA_p
     - CA completions sent upstream for port p
   * - 0x0314 + 4p
     - ERR_BYTECOUNT_p
     - Byte-count and order errors on port p, counted when their frame commits
   * - 0x0320 + 4p
     - DROP_POSTED_p
     - Posted writes dropped at port p while it was down or disabled
   * - 0x032C
     - ERR_UNCLAIMED
     - Posted writes dropped at decode, because they matched no window or were BAR0 writes longer than one dword

The error counters and the link counters of errors, NAKs, replays and losses
(every link counter but the two frame counts) raise alert_n when they saturate.
Clearing the counters ends that alert. alert_n is also low while any link is
down, except the link of a disabled port, and while the core is in reset, when
status_led_n is all high. Both are registers in core_clk.

Latency histograms
~~~~~~~~~~~~~~~~~~

HIST_REQ_p at 0x1000 + 0x200p and HIST_CPL_p at 0x1100 + 0x200p hold 64 bins
each, bin k at +4k. Bin k counts latencies of 4k to 4k + 3 core cycles (44.4 ns
per bin) and bin 63 also counts everything longer. A request is counted when
the downstream link takes its descriptor, from the commit of the frame that
carried it. A merged completion of port p is counted when the upstream link
takes its descriptor, error completions of the merge included, from the commit
of the frame that carried its last needed piece. The port stamps each merged
completion with the core time of that commit, and the latency is the core time
at which the upstream link takes the descriptor minus the stamp. For example, a
completion whose last piece committed at time 1000 and whose descriptor leaves
at time 1030 is counted in bin 7. Error completions of a lost-link sweep are not
counted.

Outstanding limit clamp
~~~~~~~~~~~~~~~~~~~~~~~

The three PORTp_NP_LIMIT values never add up to more than 132. A write that
would take the sum above 132 stores 132 minus the other two limits instead, and
reads back that value. For example, with 44 on every port a write of 60 to port
0 stores 44. After writes of 0 to ports 1 and 2, a write of 200 to port 0 stores
132. A port whose limit is 0 issues no reads, and reads routed to it wait in its
non-posted queue, where they hold upstream non-posted credits. Lowering a limit
below the tags in use stops new reads until enough have finished, and tags
already issued are never taken back.

Because a lowered limit keeps its tags, the limits alone do not bound the tags
in use. The tags in use of the three ports are therefore capped at 128
together. The cap sees the other ports' counts five core cycles late, so the
sum can pass 128 by the few reads taken in that time, which the sweep
arithmetic of the specification (Lost-link sweep and the limit clamp) allows
for. For example, if ports 0 and 2 hold 44 reads each when their limits are
set to 0 and port 1's to 132, port 1 issues at most 40 reads until theirs
finish. With the default limits of 44 the cap acts only when all three ports
are nearly full. PORTp_NP_LIMIT reads back the clamped value and never the
cap.

Requester caps
~~~~~~~~~~~~~~

Eight table entries and the unlisted group count the reads of their requesters
on all three ports together, and each can cap them. After reset no entry is
valid, no cap is on and the mask is not sent, so no read is ever held.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 8 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0500 + 8e
     - REQe_CAP
     - RW
     - 0
     - [15:0] requester ID. [23:16] cap, 0 to 255. [29:24] read 0. [30] cap on. [31] valid.
   * - 0x0504 + 8e
     - REQe_COUNT
     - RO
     - 0
     - [7:0] live count of entry e
   * - 0x0540
     - UNLISTED_CAP
     - RW
     - 0
     - [23:16] cap, 0 to 255. [30] cap on. Other bits read 0.
   * - 0x0544
     - UNLISTED_COUNT
     - RO
     - 0
     - [7:0] live count of the reads that match no entry
   * - 0x0548
     - CAP_HELD
     - RO
     - 0
     - Reads parked at a cap, each counted once
   * - 0x054C
     - HOLD_CONTROL
     - RW
     - 0
     - [0] send the hold mask on the upstream link. Other bits read 0.
   * - 0x0550
     - HOLD_MASK
     - RO
     - 0
     - [7:0] hold bit of entry e on bit e. [8] hold bit of the unlisted group. The mask as decode computes it, whether or not it is sent.

Entry e runs from 0 to 7. One write to REQe_CAP replaces the entry whole, ID,
cap and both bits together.

Every non-posted request that decode routes to a port (MRd, IORd and IOWr) is
matched as decode writes it into the non-posted pool. The lowest-numbered valid
entry whose ID equals the request's requester ID in all 16 bits takes it, and a
request that matches none goes to the unlisted group. The request keeps that
entry until it ends, whatever is written to the table meanwhile. BAR0 accesses
and requests that get decode's UR completion never count.

The entry's count rises when the non-posted pool hands the read to its port's
tracker, four or more core cycles before its tag allocation, and falls when the
read ends. A read ends when its last completion is handed to the arbiter (data,
the endpoint's UR or CA, or the CA after a byte-count error), when a lost-link
sweep sends its CA, or when it gets the CA of a down port. Every count returns
to 0 and stays there while the upstream link is down or flushing, and at a core
reset. A count therefore also covers up to three reads per port that wait
between the pool and their allocation, and it never exceeds 141. A count runs
whether or not its cap is on.

While cap on is set, a read whose entry's count has reached the cap waits in
the non-posted pool, parked, and is counted once in CAP_HELD. Later reads to
its port pass it, and it is handed off, before those later reads, once the count
is below the cap. A parked read keeps its upstream non-posted credit and is
never answered with an error. For example, with REQ0_CAP = 0xC004_0300 (valid,
cap on, cap 4, requester 0x0300), the host's fifth read from requester 0x0300
waits until one of the first four has ended, while the reads of requester
0x0400 to the same port go ahead. A cap of 141 or more never holds a read, and
caps are not clamped. A read for a port that is down or disabled is never held
and gets its CA as in release 1.0.

A value of the table governs the reads that the pool hands off from two core
cycles after the core's copy takes it. An in-band write to the table reaches
the core's copy only by the handshake (see Registers), and the register engine
takes the next in-band register access only after that, so an access behind the
write reaches the registers after it.

CAP_HELD is kept in word 37 of the counter RAM beside the counters of 0x0300,
so it saturates, clears with CONTROL bit 8 and lags as they do. Its bit in the
counter bank's error mask is clear (0x0000_0FDF_FCFC_FCFC), so a saturated
CAP_HELD never pulls alert_n low. Clearing the counters leaves the live counts
alone.

HOLD_MASK bit e is set while entry e is valid with cap on and its count is at
or above its cap or one of its reads is parked, and bit 8 likewise for the
unlisted group without a valid bit. HOLD_CONTROL bit 0 sends the mask on the
upstream link (see Links). It must be set only towards a far end of release 1.1
or later, because a receiver of release 1.0 takes a nonzero mask as a framing
error. The far end's use of the mask is given in the requester caps document
under Hold mask.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - SPI and in-band writes to one register in the same reg_clk cycle
     - The in-band write is applied first and the SPI write in the next cycle, so the SPI value remains. The in-band write still completes, and each side's read afterwards returns the SPI value.
   * - SPI and in-band reads of one register in the same cycle
     - Both return the same value. Their order is free.
   * - A read and a write of one register from the two sides at about the same time
     - A read returns the register as it is in the reg_clk cycle in which the register file serves it. An SPI read is served in the cycle after its last address bit is taken, and an in-band read in the cycle after its request reaches reg_clk, behind a waiting SPI read. A write applied in an earlier cycle is seen and one applied in the same cycle is not.
   * - In-band BAR0 write that moves a port window, then at once a request into the new range
     - Decode applies the write to its working copy in the cycle in which it reads the write's data, and routes the next request by it, in the same frame or a later one, so the request goes to the port of the new window and is not delayed. The rest of the core takes the write into its copy of the configuration a few core cycles after the frame commits, and the registers in reg_clk about 0.4 µs later, through a queue of 16 writes. If the frame fails its CRC, neither the write nor the request behind it takes effect, and the replayed frame is decoded again from the start.
   * - In-band BAR0 read behind an in-band BAR0 write
     - The read waits until every queued in-band write is in the registers in reg_clk, so it returns the written value, or the SPI value where an SPI write to the same register came later.
   * - SPI write to a register while an in-band write to the same register crosses
     - The register file applies the two in the order they reach reg_clk, the in-band write first in a tie, so the later one remains. The core's copy holds the in-band value from the moment it is taken, and the remaining value once that write and every in-band write queued behind it have crossed, about 0.4 µs per write. Decode's working copy holds the in-band value from the moment decode reads the write and follows the core's copy from the end of the write's frame on.
   * - In-band write that moves BAR0 itself, then at once a BAR0 access at the new base
     - The access reaches the registers at the new base. One at the old base is decoded against the port windows.
   * - SPI write to a window register while in-band requests flow
     - The core's copy changes between two requests. A request decoded before it uses the old window, one after it the new. The boundary is not tied to any in-band request. While in-band writes to configuration registers are queued or crossing, the change waits until they have crossed. While decode reads a frame that holds an in-band configuration write, decode's working copy keeps the in-band values and takes the SPI change only once that frame has committed and its writes are in the core's copy, or when the frame fails its CRC.
   * - Two completions ready in one cycle at the arbiter
     - Error completions of a lost-link sweep go first, in turn among the ports. Otherwise the merges of the three ports, the register file and decode's UR share the link in round robin, one whole completion per grant. Order between ports is free. Within one port completions leave in the order in which the reads were handed to its tracker, which is request order unless a read was parked at its cap.
   * - Write followed by a read of the same endpoint address
     - The read never passes the write, so the endpoint sees the write first and the read returns the written data.
   * - Read followed by a write of the same endpoint address
     - The write may pass the read while the read waits for a tag, buffer space, its limit, its requester's cap or a credit. The read then returns either the old or the new data, and the order is free.
   * - Limit writes whose sum exceeds 132
     - The write is reduced to the remainder, as in the clamp above. Writes from SPI and in-band are clamped the same way, in the order they are applied.
   * - Non-posted request to a port that is going down
     - It always gets a completion. If it entered the port's queue or tracker before the sweep began, the sweep answers it with CA. Otherwise it waits for the end of the sweep and gets CA then. Data already sent upstream stays valid and the CA covers only the rest.
   * - Posted write to a port that is going down
     - A write that left the posted queue before the loss, or in the two core cycles before decode sees the loss, may be delivered or lost with the retry buffer, and is not counted. A write still in the queue after that is dropped and counted in DROP_POSTED.
   * - Posted write to a port that is down or disabled
     - Decode drops it as it reads it and counts it in DROP_POSTED, and its upstream posted credit returns at the commit of its frame, so writes to the other ports go on at full rate.
   * - Requests behind an in-band CONTROL write that disables their port, in the same frame
     - Decode judges them by its working copy, which already holds the write. Posted writes are dropped and counted as above. Every read and I/O write gets a CA and never reaches the endpoint, however many configuration writes precede the CONTROL write in the frame, because decode records the disabled enable with the request and the tracker answers such a request without sending it. Requests ahead of the write in the frame are treated as requests to a port that is going down.
   * - One endpoint returns no posted credits while its link stays up
     - The bridge sends that port as many writes as the endpoint has free posted slots (8 when it holds none), and one more for each slot the endpoint frees later. Every further write to that port waits in its posted queue and holds one of the 15 posted slots that the host shares among all ports until it leaves for the link. While W writes wait there, the host has 15 - W slots for the other ports, and their writes still reach their endpoints because each frees its slot as it leaves its own posted queue. With one slot left they pass one at a time. The stalled port can hold all 15 slots, and once 15 writes wait there the host can send no posted write to any port. For example, an endpoint that takes one more write after it stops returning credits and then holds 8 lets 9 through, so the 24th write to its port blocks the host. Reads to that port wait behind its writes and hold non-posted credits, so after 7 of them the host can send no read either. Completions keep flowing. The block lasts until the endpoint returns credits, its link is lost or the port is disabled, which drops the waiting writes and counts them in DROP_POSTED. The credits are shared because the link counts them per class and not per port, and a write that cannot be stored must wait in front of every request behind it.
   * - Requests to a port while the host link goes down
     - Writes already committed are delivered. Reads queued or issued get no completion, their entries are abandoned and their local tags return only after the endpoint's last piece or the port's next flush.
   * - Counter read while it counts
     - The register file counts every step of each link layer's counters again, and keeps those counts, the error counters at 0x0300 and CAP_HELD in one block RAM that a scanner updates one counter per core cycle. A count therefore lags its events by at most 50 core cycles (0.56 µs) plus one cycle per register read in that time, and a read returns all 32 bits of one RAM word. A count never goes backwards except by clearing.
   * - Histogram bin read while it counts
     - Events are queued two deep, and events of one bin that follow each other are gathered and added together, so a bin lags its events by a few cycles after the last of them. A read returns one RAM word. An event that finds its queue full is lost and sets STATUS bit 12.
   * - Clear counters while events occur
     - The clear writes 0 into every counter word, link counters included, in 64 core cycles and every histogram word in 128, and events during that time are lost. Events after it count from 0. A read that reaches the counters or histograms while they are being cleared returns 0. The clear reaches the core side within two reg_clk and four core_clk cycles of its write being applied in reg_clk, and a later read from the same side as the write reaches the core after that, so a read right behind the clearing write returns 0, over SPI and in-band alike.
   * - SPI read of a register held in core_clk while the core is in reset
     - The read returns 0.
   * - Force retrain of a port that is already down
     - Nothing more happens. The link keeps training.
   * - Port disabled and enabled again while its endpoint still holds reads
     - The reads were answered with CA when the port was disabled. Its link went down then and trained with flush while the port was disabled, so the endpoint dropped those reads and no late answer can meet a reused tag.
   * - Read from BAR0 while a BAR0 write waits for its frame to commit
     - Decode goes on with the requests behind the write. The read waits behind the write in decode's queue of register accesses, both are handed to the register file after their frames commit, in order, and the read reaches the registers after the write. A read ahead of a write in the same frame returns the value before it.
   * - Request in the same frame as a BRIDGE_ID write, behind it
     - A posted write carries the new ID as requester ID, and decode's UR completion the new ID as completer ID. A read to a port carries the ID that the core's copy holds when the port's tracker remaps it, which is the new one only if the copy has taken the write by then, about four core cycles after the commit for each register write of the frame. The ID of such a read is free.
   * - Frame holding an in-band BAR0 write fails its CRC
     - The write never reaches the registers or the core's copy, no request of the frame leaves the bridge, and the replayed frame is decoded with the configuration of the last committed frame.
   * - Cap written below its entry's count
     - No read of the entry is handed off until its count is below the new cap. Reads already handed off keep their places and tags, and none is taken back. A read handed off in the cycle in which the core's copy takes the new cap, or in the next, was checked against the old cap and counts like the others. From then on the count only falls, by one for each read that ends. The entry's hold bit rises with the new cap.
   * - Cap of 0 with cap on
     - Every read of the entry parks and stays parked until the cap is raised or cap on is cleared, and reads of other requesters pass them. The hold bit rises with the cap, so a far end that honours it sends no more, and only the reads already on their way park, under the credits they hold. With a far end that ignores the mask, once seven wait the host can send no read to any port, as with a port limit of 0. Reads of the entry for a port that is down are marked and answered with CA.
   * - Requester ID of an entry rewritten while it has reads outstanding
     - The count stays with the entry. Reads matched to it before the write, handed off or still in the pool, stay with it, the queued ones are held by its new cap, and each returns its count to the entry when it ends. Requests that decode writes into the pool from one core cycle after the core's copy holds the write match by the new table, so reads of the new ID start from the old requester's count and reads of the old ID go to another entry or the unlisted group. The hold bit stays with the entry and holds the new requester at a far end that has taken the new ID. To start an entry from zero, software clears its valid bit, waits until REQe_COUNT reads 0 and then writes the new ID.
   * - Valid bit of an entry cleared while it has reads outstanding
     - The entry takes no new request, and its count falls as its reads end. Its cap still holds the reads matched to it until cap on is cleared or the cap is raised. Its hold bit is 0 from two core cycles after the core's copy takes the write.
   * - Two valid entries with one requester ID
     - The lower entry takes every request of that ID, and the higher one counts nothing new.
   * - More requesters than valid entries
     - Every requester without an entry shares the unlisted group's count, cap and hold bit.
   * - SPI and in-band writes to one table register in the same reg_clk cycle
     - As for every register, the in-band write is applied first and the SPI write in the next cycle, so the SPI value remains, with its ID, cap and bits together. The core's copy can hold the in-band value for one handshake before the SPI value, and reads handed off meanwhile are checked against it. It never holds the ID of one write with the cap of the other.
   * - Table value taken by the core's copy in the cycle of a hand-off or of a tag allocation
     - A hand-off in the cycle t in which the core's copy takes the value, or in t+1, is checked against the old value, and a hand-off from t+2 on against the new one. A tag allocation reads no cap and goes ahead in any of these cycles, since its read was checked at its hand-off. A changed ID matches the requests that decode writes into the pool from t+1 on.
   * - Reads of a requester in the same frame as an in-band write to its table entry
     - The write reaches the core's copy only after the frame has committed and the write has crossed to reg_clk and back, so those reads are checked against the old value unless they wait in the pool until then. Which value a read meets is free.
   * - Read parked at its cap, then later reads and posted writes to its port
     - Later reads of other entries are handed off ahead of it, and their completions return ahead of its own. A posted write that came after the parked read may pass it. A read never passes a posted write that came before it. Once its count has room, the parked read is handed off before every later read to its port.
   * - Heads of three order queues without room in one cycle
     - The pool parks one of them per cycle in its round-robin order, and CAP_HELD rises by 3.
   * - Port lost or disabled while reads are parked or queued for it
     - Every read of the port that is in the pool when decode sees the loss is marked, handed off whatever its count and answered with CA after the sweep, within 20 µs. A read that arrives for the port while decode sees it down is marked too and gets its CA once the sweep has ended. A non-posted request to a port that is going down therefore always gets a completion, as in release 1.0.
   * - Port comes up, or is enabled again, while marked reads are on their way to it
     - Reads of the port still in the pool are no longer marked once decode sees the port up, and they meet their caps. A read already handed off with its mark gets the CA of a down port from the stage and never takes a tag, even once the port's link is up.
   * - Upstream link lost or flushed while reads are counted or parked
     - Parked reads are dropped without a completion, as every queued read is, and every count returns to 0 and stays there until the link is up again. The mask restarts from zero with the link, so the first control frame carries any bit that a cap of 0 sets.
   * - Core reset or register bus reset with caps in effect
     - A core reset returns every count to 0, and the registers keep the table, which the core's copy takes again with its first handshake. A reset of reg_clk returns the table and HOLD_CONTROL to their reset values, so no cap is on once the core's copy takes them, parked reads go, the mask is no longer sent and the counts keep running.
   * - Hold bit rises while the upstream transmitter sends a frame
     - The next frame is a control frame with the new mask, ahead of any TLP frame. Reads of the requester that the far end sent before it took the mask park until their count has room.
   * - Hold bit rises and falls within one frame
     - The control frame carries the mask of the cycle in which it starts, and none is sent if that equals the mask last sent.
   * - Control frame with a change of the mask fails its CRC at the far end
     - The far receiver hunts and ignores the frame, its NAK brings a resync run, and the control frame sent right after the run carries the current mask.
   * - Mask changes while an error output of a port holds a completion or a port sweeps
     - The control frame waits until no error output holds a completion and no port sweeps, and can then go ahead of error completions that the transmitter already holds. The far end may meanwhile send reads of a requester that is now held, which park.
   * - HOLD_CONTROL bit 0 cleared while bits are held
     - A control frame with a zero mask follows at the next frame boundary, and the far end may send every requester's reads again. Caps still hold their reads in the pool.
   * - Control frame from the far end with bits [20] or [7:0] set
     - The bridge takes it as a good control frame and ignores those bits, on every link. Bit 21 set is a framing error, as in release 1.0.
