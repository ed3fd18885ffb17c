Bridge specification
====================

The bridge joins one upstream link from the host side of the switch ASIC to
three downstream links, each to an endpoint controller on a storage sled. The
host issues memory and I/O requests, and we route each one by address to a
downstream port or to our own register file. Endpoints are completers only.
Every read gets a fresh local tag on its port and leaves under the bridge's
requester ID. The endpoint answers in split completions of up to 128 bytes, in
any interleaving across requests. The tracker of the port matches each piece to
its tag and keeps the byte count, the reorder buffer stores the piece, and the
merge sends the data back upstream in the order in which the port took the
reads, in pieces of up to 256 bytes, under the requester ID and tag that the
host used. Release 1.1 adds a cap on the outstanding reads of each requester
(see Requester caps). A read at its cap waits in decode while later reads to
its port pass it, so the port takes its reads in request order unless one was
held.

The device is the LFE5U-85F, speed grade 8, CABGA381. Pins and banks are in
the pinout document, clocks and resets in the clocks and resets document, and
what each port and register shows is in the interface document. This document
fixes the formats and rules that every unit and every test is written against,
and derives the main sizes and margins.

.. list-table:: Units
   :header-rows: 1
   :widths: 40 8 12 12 28

   * - Unit
     - Count
     - LUTs each (estimate)
     - EBRs each (estimate)
     - Clocks
   * - Upstream link port (framing, CRC, deskew, retry buffer)
     - 1
     - 4,000
     - 10
     - rx_sclk[0], tx_sclk, core_clk
   * - Downstream link port
     - 3
     - 2,800
     - 6
     - rx_sclk[1..3], tx_sclk, core_clk
   * - Request decode, address windows, ordering queues
     - 1
     - 4,500
     - 8
     - core_clk
   * - Tag remap and completion tracker
     - 3
     - 5,000
     - 8
     - core_clk
   * - Reorder buffer and merge, 48 KB
     - 3
     - 3,500
     - 24
     - core_clk
   * - Completion arbiter and credits
     - 1
     - 2,500
     - 0
     - core_clk
   * - Register file, SPI port, counters, histograms
     - 1
     - 3,500
     - 4
     - reg_clk, core_clk

The estimates add up to 48,400 LUTs (58% of 83,640) and 136 EBRs (65% of 208).
The design is neither padded nor cut to meet them, and the synthesis report
gives the real figure per unit.

Link index ``i`` runs from 0 to 3. Link 0 is upstream and link ``p+1`` is
downstream port ``p``. The core runs at 90 MHz, so 1 µs is 90 core cycles.


Descriptors
-----------

Every TLP is a 4-DW descriptor followed by its payload, dword-aligned, in the
format of the Gen3 DMA paper (section TLP descriptor format). Bytes are
little-endian. DW0 is bytes 0 to 3 of the TLP, and bit ``b`` of the 128-bit
descriptor is bit ``b mod 32`` of DW ``b/32``. Payload DW0 follows DW3.

The direction fixes the kind of TLP. The host sends requests to the bridge and
the bridge sends requests to endpoints. Endpoints send completions to the
bridge and the bridge sends completions to the host.

Request descriptor
~~~~~~~~~~~~~~~~~~

=========  ===================  =========================================================
Bits       Field                Use
=========  ===================  =========================================================
[1:0]      address type         Sent as 0, ignored on receipt
[63:2]     address[63:2]        Byte address of the first dword
[74:64]    dword count          1 to 64 for writes, 1 to 128 for reads, exactly 1 for I/O
[78:75]    request type         0000 MRd, 0001 MWr, 0010 IORd, 0011 IOWr
[79]       poisoned             Forwarded unchanged on writes
[95:80]    requester ID         The host's ID upstream, the BRIDGE_ID register downstream
[103:96]   tag                  The host's tag upstream, the local tag downstream
[119:104]  completer ID         Forwarded unchanged
[120]      requester ID enable  Forwarded unchanged
[123:121]  traffic class        Forwarded unchanged
[126:124]  attributes           Forwarded unchanged
[127]      force ECRC           Sent as 0, a request with 1 is malformed
=========  ===================  =========================================================

The request-type codes and the position of the Req Type field at bits [78:75]
are those of the Gen3 DMA paper, section TLP descriptor format, Table 1. Any
other request type is malformed.

A request must not cross a 4 KB boundary. The bridge forwards a request to an
endpoint with only the requester ID and tag replaced.

Completion descriptor
~~~~~~~~~~~~~~~~~~~~~

========  ======================  ========================================================================
Bits      Field                   Use
========  ======================  ========================================================================
[11:0]    lower address           Address bits [11:0] of the first byte of this completion, [1:0] always 0
[15:12]   error code              0, nonzero only when the status is not SC
[28:16]   byte count              Bytes still owed for the request, this completion included
[29]      locked read completion  Always 0
[30]      request completed       1 on the last completion of the request and on every error completion
[31]      reserved                0, a completion with 1 is malformed
[42:32]   dword count             Payload dwords in this completion, 0 to 64
[45:43]   completion status       000 SC, 001 UR, 100 CA, others malformed
[46]      poisoned                Read from every piece, set on a merged completion that holds a poisoned byte
[47]      reserved                0
[63:48]   requester ID            BRIDGE_ID downstream, the host's requester ID upstream
[71:64]   tag                     Local tag downstream, the host's tag upstream
[87:72]   completer ID            The endpoint's ID downstream, BRIDGE_ID upstream
[88]      reserved                0
[91:89]   traffic class           Copied from the request
[94:92]   attributes              Copied from the request
[95]      reserved                0, a completion with 1 is malformed
[127:96]  reserved                0
========  ======================  ========================================================================

The maximum payload is 256 bytes for writes and for every completion. Reads go
up to 512 bytes. Endpoints split completions at 128-byte address boundaries, so
each piece ends at such a boundary or at the end of the request, and the pieces
of one request arrive in address order. A completion for IOWr has byte count 4
and no data, and one for IORd carries one dword. An error completion (UR or CA)
carries no data, its byte count is what is still owed, its lower address is that
of the first byte still owed, and its request-completed bit is set.

Example
~~~~~~~

The host reads 512 bytes at 0x2000_0644 with requester ID 0x0300 and tag 0x12.
Port 0 gives it local tag 5, and BRIDGE_ID is 0x0100.

=================  ===========  ===========  ===========  ===========
TLP                DW0          DW1          DW2          DW3
=================  ===========  ===========  ===========  ===========
MRd from the host  0x2000_0644  0x0000_0000  0x0300_0080  0x0000_0012
MRd to endpoint 0  0x2000_0644  0x0000_0000  0x0100_0080  0x0000_0005
=================  ===========  ===========  ===========  ===========

The completions of this read are listed in the section on the merge.


Link
----

Lanes and bit order
~~~~~~~~~~~~~~~~~~~

The upstream link has six data lanes each way and a downstream link has two
(``N`` below). Every lane runs at 600 Mb/s, DDR on a 300 MHz edge clock, and an
ODDRX2F or IDDRX2F gears four bits per lane into each 150 MHz cycle. Bit D0 or
Q0 is the earliest on the wire. The transmitter forwards a 300 MHz toggle
(D0 to D3 = 0, 1, 0, 1) edge-aligned with the data, and the receiver centres
each lane by training its DELAYF.

The byte stream is striped over the lanes, byte ``k`` on lane ``k mod N``, and
each byte goes out least significant bit first. The destriped stream is cut into
32-bit words, little-endian, so word ``w`` is bytes ``4w`` to ``4w+3`` with byte
``4w`` in bits [7:0]. The PHY hands the link layer 64-bit beats of two stream
words, word ``2j`` in bits [31:0]. Frames, idles and resync runs are whole words
and a frame may begin in either half of a beat.

Training sequence
~~~~~~~~~~~~~~~~~

During training each lane carries its own training sequence (TS), not striped,
8 bytes repeated back to back. The transmitter starts a TS on every lane in the
same SCLK cycle.

=====  =========  ==  ==  =========  ==  ==  ===  ===
Byte   0          1   2   3          4   5   6    7
=====  =========  ==  ==  =========  ==  ==  ===  ===
Value  T0 = 0xC5  T0  T0  T1 = 0x3A  LN  CT  ~LN  ~CT
=====  =========  ==  ==  =========  ==  ==  ===  ===

LN is the lane number (0 to N-1) and CT is the control byte.

.. table:: TS control byte

   ===  =======  ========================================================================================
   Bit  Name     Meaning
   ===  =======  ========================================================================================
   0    rx_ok    The sender's own receiver is trained, aligned and deskewed
   1    flush    The sender asks the far end to flush before it reports ready
   2    flushed  The sender has done the flush it was asked for (or none was asked) and is ready for data
   7:3  0
   ===  =======  ========================================================================================

For example lane 1 of a downstream link with rx_ok and flushed set sends
C5 C5 C5 3A 01 05 FE FA. A flush drops the far end's pending non-posted
requests and its retry buffer. No bit shift of a TS stream other than the true
one matches T0 T0 T0 T1 for any LN from 0 to 5 and CT from 0 to 7, which a
script in the PHY tests proves.

Receiver training
~~~~~~~~~~~~~~~~~

The receive PHY of a link trains all its lanes together from the TS, in four
steps.

The eye search sweeps the DELAYF of every lane from tap 0 upward, one tap at a
time, until CFLAG is set on every lane. At each tap the PHY waits 24 rx_sclk
cycles for the new delay to settle and then checks 64 cycles, four TS periods.
A tap is good on a lane when every nibble captured in the check equals the one
16 cycles earlier, because each lane repeats its TS every 16 nibbles. The eye
of a lane is its longest run of good taps, and its centre is
start + (length - 1) / 2. If any lane's eye is shorter than 16 taps, the sweep
starts again. One sweep takes about 77 µs (128 taps of about 90 cycles).

Each lane then steps to its centre and looks for T0 T0 T0 T1 in windows of 64
cycles, ignoring the first 12 cycles of each window while the gearbox settles.
The marker is searched at both nibble phases at once, and a lane locks when it
sees the marker twice, 16 cycles apart. After a window without a lock the lane
slips its IDDRX2F word boundary by one bit (ALIGNWD). A lane that has not locked
after 3 slips sends the whole link back to the eye search. The bit-slip field of
the training result holds the nibble select in bit 2 and the slip count in bits
1:0.

Deskew starts from an arm taken in the middle of a TS on lane 0. From its first
TS boundary after the arm, each lane writes its bytes into its own elastic
buffer of 8 bytes, and the buffers are read together, one byte per lane, so the
rows come out deskewed. A byte is written in the cycle its second nibble leaves
the IDDRX2F, and a row is read in the cycle after the latest lane wrote its
byte, so the read point follows the latest lane with no slack. Because the arm
falls in mid-TS, every lane within half a TS (32 UI) of lane 0 starts at the
same boundary. The requirement is 8 UI either way, and the PHY loopback
simulation passes up to 28 UI. A lane more than 32 UI off starts one TS late.
Its TS still look good, so the receiver reports trained, but some lane always
shows the marker where data would begin, so the receiver never enters data
mode. Once the far end sends data, the receiver sees four bad TS and returns to
the eye search, and the link layer counts a loss with reason 7 each time. Such
a link fails safe and carries no data.

A TS is good when every lane shows the marker in the same row, each LN equals
its lane index, the complements agree, and every lane carries the same CT. Four
good TS in a row make the receiver trained, about 81 µs after its reset. Four
bad TS in a row while trained send it back to the eye search. The control byte
handed to the link layer (rx_ts_ctl) changes only when two good TS in a row
carry the same value, so a single corrupted TS never moves it.

Data mode
~~~~~~~~~

A transmitter enters data mode once its own receiver reports rx_ok, it has seen
rx_ok and flushed from the far end in two consecutive TS, and it has then sent
at least four more TS with rx_ok and flushed set. Data mode starts at a TS
boundary, with the first data byte on lane 0 in the cycle where the next TS
would have begun. The bridge's link layer drops tx_train once rx_ts_ctl shows
rx_ok and flushed, which already takes two TS. Its transmit PHY then starts the
data where the fourth TS begun after tx_train fell would end, and it holds
tx_word_ready low outside data mode. While a port is disabled, its link layer
keeps tx_train high and clears rx_ok in its TS, so neither side of that link
enters data mode, and the flush still completes.

A trained receiver that sees a non-TS on all lanes at a TS boundary enters data
mode and counts stream words from there, word 0 starting at lane 0 of that
boundary. The receive PHY takes this decision at the first TS boundary after a
good TS where no lane shows the marker in rows 0 to 3. Only the first rows of
data mode wait for it. They are then all in the row window, and the gearbox
takes a row in every cycle, twice the rate at which rows arrive, so within
eight cycles it has caught up and each row reaches the gearbox in the cycle
after it leaves the elastic buffer. The link is up once both directions are in data mode.

On a downstream link a stream word is exactly two rows. When a beat reaches the
transmit PHY while it is sending an IDLE beat, the beat goes out from the next
word boundary, behind a single IDLE word, and the beats after it keep that
offset of one word until the next IDLE beat. A beat thus waits at most one word
(26.7 ns) for the link instead of a whole beat. The receiver cuts its beats from
the stream without regard to the sender's, so such a beat arrives as the upper
half of one received beat and the lower half of the next. On the upstream link
a row holds a word and a half, and beats start only at beat boundaries.

The PHY latency on an idle link is given below, stage by stage, from the PHY
loopback simulation (``make phy-sim``, both lane counts, four seeds and eight
beats each, commit 402b70e). Receive latency runs from the last bit of a beat
at the receive pins and transmit latency from tx_word being taken to the first
bit at the transmit pins. A register stage ends at the clock edge that loads it,
and the word is handed to the link layer at the edge that loads rx_word. A word
in the lower half of a received beat waits for the word after it, which on two
lanes takes two more rows (26.7 ns). On six lanes it takes at most one more row
(13.3 ns), a case the loopback does not produce because the upstream
transmitter keeps its beats aligned.

.. list-table:: PHY latency on an idle link
   :header-rows: 1
   :widths: 40 24 18 18

   * - Stage
     - Cycles
     - Six lanes (ns)
     - Two lanes (ns)
   * - Last bit at the pins to its row read from the elastic buffer
     - 2 rx_sclk after the nibble leaves the IDDRX2F, and up to 4 more behind a later lane
     - 17.4 to 44.0
     - 16.7 to 36.5
   * - Row read to beat written into the FIFO
     - 1 rx_sclk, 5 when the word is the lower half on two lanes
     - 6.6 to 6.8
     - 6.6 to 6.8, lower half 33.2 to 33.4
   * - Beat written to rx_word (commit into core_clk)
     - 2 to 3 core_clk
     - 22.5 to 33.2
     - 22.5 to 33.1
   * - Receive, pins to rx_word
     -
     - 47.0 to 80.0
     - 46.6 to 73.8, lower half 73.4 to 96.0
   * - tx_word taken to its beat read from the FIFO in tx_sclk
     - 1 core_clk, then 3 to 7 tx_sclk
     - 31.8 to 56.4
     - 31.4 to 53.6
   * - Beat read to the first bit at the pins
     - 1.5 tx_sclk
     - 10.0
     - 10.0
   * - Transmit, tx_word to the pins
     -
     - 41.8 to 66.4
     - 41.4 to 63.6

The transmit rows come from the same simulation at commit 293525c, where the
transmit PHY registers each beat before its FIFO. The same simulation on the
PHY of commit b3c3a84 gave 107.2 to 143.8 ns of receive latency on six lanes
and 107.5 to 133.2 ns on two, and 31.1 to 76.9 ns of transmit latency on two
lanes. Three changes made the difference. The row
window no longer delays the data once the gearbox has caught up (46.7 ns), each
byte is written into the elastic buffer and each row read from it one cycle
earlier (13.3 ns), and a downstream beat waits for a word boundary rather than a
beat boundary (26.7 ns at most).

The receive PHY reports no stuck lane, because in data mode it cannot tell one
from traffic. The stream is neither scrambled nor coded, IDLE is all zeros and
payload bytes are free. A lane of a healthy link can therefore stay at 0 for as
long as the link is idle, since the keepalive control frames repeat the same
bytes and those may be zero on that lane, and at 1 for as long as the payload
holds 0xFF in that lane's byte positions. No bound on the time without a
transition separates a stuck lane from either, so the link layer finds stuck
lanes in the words (see Liveness and link loss). A single stuck lane corrupts
the frames, which end in a bad CRC or a framing error. All lanes at 0 give
IDLE, and all lanes at 1 give R words, which stop counting as life after the
72nd.

After training both sides restart their sequence numbers at 0, the ack field
reads 1023 until a frame has been received, the NAK epoch starts at 0 on both
sides, and both credit counts restart (see Credits).

Retraining
~~~~~~~~~~

To retrain, a transmitter finishes the frame in progress, pads with IDLE words
to a stream position that is a multiple of 4 bytes and of ``N`` bytes, and sends
TS on all lanes. In the bridge the link layer lets its frame finish and then
raises tx_train. A loss also flushes the core's sources, so a cut-through frame
can run out of beats. The bridge then abandons that frame with a whole resync
run of 72 R words and counts as drained only after the run, so the far receiver
ends the frame at the run and meets the TS at a header position. A frame cut by
a NAK as the link stops gets its whole run in the same way. The transmitter sees
the stop one core cycle after the state machine and may still start a frame in
that cycle, and its drained flag reaches the state machine through two
registers. The state machine therefore takes the flag only from the fourth cycle
of the stop. tx_train rises five core cycles after the stop begins when the
transmitter is idle, and otherwise once its frame and queued beats have left, or
after 5 µs. The transmit PHY sends what its FIFO still holds, pads with IDLE to
a multiple of 8 and ``N`` bytes (8 downstream, 24 upstream), a whole number of
beats and rows, and starts the TS there. The PHY sends IDLE whenever its FIFO
runs dry, and the far receiver would parse that IDLE as a frame word, so a frame
must never run the FIFO dry. The Transmitter section gives the deadline of each
beat of a frame that ensures this.

The three T0 bytes that open a TS on every lane destripe to at least one stream
word 0xC5C5_C5C5 at a header position, and since bits [31:30] of that word are
11 it can never be a header. A receiver in data mode that sees 0xC5C5_C5C5 at a
header position, in any framer state but hunt, takes it as a far-end retrain and
declares link loss at once. It discards the rest of the TS, so a far-end retrain
counts no framing error and no entry into hunt. A link loss on either side makes
both directions retrain. The side that lost the link sets flush in its TS,
because the loss was a link loss or its own core reset, and the bridge sets
flush in every training, the first after board reset included.

A far end retrains when its hunt deadline expires (see Liveness and link loss).
After the frame in progress at its first entry into hunt, and until its receiver
takes a frame with a good CRC, its transmitter sends only the hunt round of
control frames and resync runs (see Transmitter). It keeps to the round while
its receiver is back in sync between two hunts, which a lane stuck at one
causes. At the deadline it therefore finishes a control frame in progress or
cuts a resync run at the next word, pads and sends TS at once. A receiver in
sync sees R words only at header positions, so a run cut short is harmless. The
TS therefore starts within one control frame, at a header position of our
receiver, which takes it as a far-end retrain. A receiver that is itself in hunt
ignores the TS word and learns of the retrain only from its own hunt deadline.
The bridge's transmitter leaves the round as soon as its receiver leaves hunt,
because no bound of the bridge waits for the far end to see the bridge's TS.

Stream words
~~~~~~~~~~~~

.. table:: Words at a header position

   =================  =============================================
   Word               Meaning
   =================  =============================================
   0x0000_0000        IDLE, skipped, not a sign of life
   0xFFFF_FFFF        R, the resync word, counted into a resync run
   0xC5C5_C5C5        Far-end retrain, link loss
   bits [31:30] = 01  Header of a TLP frame
   bits [31:30] = 10  Header of a control frame
   anything else      Framing error, handled as a bad frame
   =================  =============================================

Frames
~~~~~~

A TLP frame is a header word, 1 to 16 TLPs (each a 4-word descriptor and its
payload words) and a CRC word. A control frame is a header word and a CRC word,
8 bytes. No frame exceeds 512 bytes (128 words) with header and CRC.

.. table:: TLP frame header

   =======  ============  ====================================================================
   Bits     Field         Meaning
   =======  ============  ====================================================================
   [31:30]  type          01
   [29:20]  sequence      Sequence number of this frame, modulo 1024
   [19:10]  ack           Sequence number of the last TLP frame received good and in order
   [9]      nak           The sender's receiver is in hunt
   [8]      epoch         Toggles each time the sender's receiver enters hunt
   [7:4]    TLP count     Number of TLPs minus 1
   [3:0]    credit limit  Posted limit when sequence bit 0 is 0, non-posted limit when it is 1
   =======  ============  ====================================================================

.. table:: Control frame header

   =======  ================  =============================================
   Bits     Field             Meaning
   =======  ================  =============================================
   [31:30]  type              10
   [29:26]  posted limit      Cumulative posted credit limit, modulo 16
   [25:22]  non-posted limit  Cumulative non-posted credit limit, modulo 16
   [21]     0
   [20]     hold, unlisted    The unlisted group of the requester caps is held
   [19:10]  ack               As in a TLP frame
   [9]      nak               As in a TLP frame
   [8]      epoch             As in a TLP frame
   [7:0]    hold, entries     Entry e of the requester table is held, on bit e
   =======  ================  =============================================

The hold bits are 0 in every frame of release 1.0, on every downstream link and
on the upstream link while HOLD_CONTROL bit 0 is clear (see Hold mask). A
receiver takes a control header whatever its bits [20] and [7:0] hold, and
takes one with bit 21 set as a framing error. The bridge's receivers ignore the
hold bits they receive, because the bridge sends reads only to endpoints, which
keep no caps.

The receiver finds the length of every TLP from its descriptor. A request
carries payload when its type is MWr or IOWr, and a completion carries its dword
count of payload. The count is taken as it stands, so a write with dword count 0
is its 4-word descriptor alone. A TLP whose count breaks the descriptor rules
still frames by its count and is delivered, and decode drops it as malformed
(see Decode and windows). Only a request type outside 00xx, which cannot be
parsed, or a TLP that would run its frame past 128 words (a dword count above
122 always does) is a framing error.

The CRC is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFF_FFFF, result inverted). It covers the frame bytes in stream order
from the first header byte to the last payload byte, and the CRC word carries
the result least significant byte first, as in an Ethernet FCS. The check value
of the ASCII string "123456789" is 0xCBF4_3926, and the same CRC run over a
whole good frame, CRC word included, always gives 0x2144_DF1C.

For example a control frame with posted limit 2, non-posted limit 9 and ack 5,
without NAK, has the header 0x8A40_1400. Its bytes in stream order are
00 14 40 8A 8B F1 7F C7 (CRC 0xC77F_F18B). On a downstream link lane 0 carries
00 40 8B 7F and lane 1 carries 14 8A F1 C7. The same control frame with entry 0
and the unlisted group held has the header 0x8A50_1401 and the bytes
01 14 50 8A BF 84 01 35 (CRC 0x3501_84BF). A TLP frame header with sequence 6,
ack 5, one TLP and posted limit 3 is 0x4060_1403.

Transmitter
~~~~~~~~~~~

The transmitter packs TLPs that are already complete in its buffer into one
frame, up to 512 bytes and 16 TLPs. When none is complete, it does not wait for
the next TLP to be. It starts a frame of that TLP alone as soon as the TLP's
length is in the buffer, which is the dword count in beat 0 of a completion or
beat 1 of a request, and the frame then follows the TLP's beats into the buffer
(cut-through). A TLP whose length comes in its last beat, such as a read
request, goes straight into the plan of the next frame when nothing else waits,
and the frame reads its first beat in the cycle it starts. The choice of the
next frame is a register, and a TLP is picked as the beat that makes it ready
is stored, so its frame starts in the cycle in which it becomes ready. A request needs a
credit of its class and a completion needs none. Between frames
it sends IDLE. Any frame restarts its keepalive timer, and after 1 µs with
nothing sent it sends a control frame.

The transmit PHY sends IDLE when a row needs a beat and its FIFO is empty, and
inside a frame the far receiver takes that IDLE for a frame word. So once the
first beat of a frame has gone to the PHY, every later beat must reach the PHY
in time for its row. A row lasts two tx_sclk cycles (13.3 ns). On six lanes a
beat starts in rows 0 to 2 of every four, so in the worst alignment beat k of a
frame starts r(k) = 1, 2, 4, 5, 6, 8, 9, 10 rows after beat 0 for k = 1 to 8,
and on two lanes a beat starts every fourth row, r(k) = 4k. A beat handed over w
core cycles (11.1 ns) after beat 0 reaches the rows through the FIFO's pointer
synchronizers at most ceil(11.1 w / 13.3) rows after it. Beat k must therefore
be handed over within D(k) core cycles of beat 0, the largest whole number
below 1.2 r(k).

.. table:: Latest hand-over of beat k, in core cycles after beat 0

   ==========================  ===  ===  ===  ===  ===  ===  ===  ===
   k                           1    2    3    4    5    6    7    8
   ==========================  ===  ===  ===  ===  ===  ===  ===  ===
   Six lanes (3.6 Gb/s)        1    2    4    5    7    9    10   11
   Two lanes (1.2 Gb/s)        4    9    14   19   23   28   33   38
   ==========================  ===  ===  ===  ===  ===  ===  ===  ===

The transmitter hands over the beats of a frame one per core cycle while
tx_word_ready is high, with three delays. Each pair of TLPs of odd word count
in one frame costs a cycle. The CRC word comes one cycle after the last TLP
word when it starts a beat of its own, and two cycles after it when the two
share a beat, because that word takes one more CRC step. On two lanes D(k)
exceeds k by three cycles or more from the first beat on, which covers all of
them. On six lanes D(k) - k is 0, 0, 1, 1, 2, 3, 3, 3 for k = 1 to 8 and then
grows by 0.6 a beat, so only a frame whose header and TLP words add up to an
odd count and that holds at most six beats of the retry buffer can miss the
deadline of its CRC word. Its first beat waits in the transmitter until two
beats of the frame are queued, or until all three for a lone TLP of four words,
whose CRC word comes four cycles after beat 0 against a D(2) of 2. Every other
frame starts at once. The transmitter takes the lane count as a parameter
(LANES of link_tx) and assumes six lanes unless told. The PHY lowers
tx_word_ready only with its FIFO nearly full, and the beats it then holds
outlast the few cycles the ready takes to return, so a stop of the ready does
not count against a deadline. The one-link test models these rows and fails on
an IDLE inside a frame, and the transmit PHY fails a simulation when a fetch
inside a frame finds its FIFO empty. Both allow it only in a frame that the
transmitter abandons, which a resync run follows.

A cut-through frame can also carry a group of two completions. The source marks
the first with the word count of the second (tx_group, valid with beat 1) and
then hands over the second one's first beat at most two cycles after the first
one's last beat. The transmitter takes the second TLP into the frame when it
cuts the first one through, the first one has 8 beats (15 words) or more, and
the two take at most 126 words. The header then counts two TLPs, and the frame
follows both into the buffer. A cut-through frame whose TLP is marked for a
group starts with two beats stored ahead of the one it reads, so the gap of at
most one cycle between the TLPs does not starve it. Any other cut-through
frame starts with one beat stored ahead, and only in a cycle in which the next
beat arrives, since a source hands over the beats of one TLP back to back. The frame loses at most that cycle and one more to a pair
of odd TLPs, and the second TLP starts at beat 8 or later, where D(k) - k is 3
or more, and 5 or more from beat 9 on, which also covers the CRC word's two
cycles. The retry buffer records the frame with the first TLP alone when that
one ends and with both when the second one ends, in each case with the lengths
really stored. A second TLP that has not started two cycles after the first one
ended ends the group. The frame is then
abandoned as described below and sent again with the first TLP alone, and the
second TLP goes into a frame of its own. A mark on a TLP that is not cut through
is ignored, and the planner packs the complete TLPs as usual. Only the upstream
link uses groups, and the downstream links tie tx_group to 0.

The core's sources hand over the beats of a TLP back to back once it has
started, and the core side is faster than any link, so a cut-through frame
does not run short of data. Should a beat still be missing when the frame needs
it, with at most one beat waiting for the PHY in the transmitter (two in a frame
whose first beat was held), the transmitter abandons the frame with a resync
run. It sends the frame again from the retry buffer, under the same
sequence number, once the TLP is complete. The far receiver ends the abandoned
frame at the 68th R word or at its CRC word, which is then an R word. In the
second case it may NAK, and the transmitter replays as for any NAK. The run of
an abandoned frame counts towards no replay limit and holds the replay timer
like any other run. A NAK that arrives during it gets a run of its own, because
a far receiver that took some of the R words for frame words may never see 68
in a row. A TLP whose beats do not match its dword count is abandoned
in the same way and recorded in the retry buffer as it really is. A simulation
assertion in the transmitter fails on every abandoned frame, and the
transmitter counts them.

Every TLP frame stays in the retry buffer until acknowledged, with at most 64
unacknowledged frames. The retry buffer keeps the TLPs and the sequence number
only. The ack, nak, epoch and credit fields are filled in each time a frame is
sent or replayed, and the CRC is computed as the frame goes out. The bridge's
retry buffer holds 512 beats (4 KB) on a downstream link and 1,024 beats (8 KB)
upstream.

A pending ack rides in the header of the next TLP frame when the far replay
timer allows it, which is in two cases. Either our last frame that advanced the
ack ended less than T_land ago (0.8 µs downstream, 1.4 µs upstream), because
the far timer restarted at that advance, or the ack has been due for less than
T_due. A far end takes T_due = 0.2 µs downstream and 0.8 µs upstream. The bridge
takes 0 and 0.5 µs, which also covers a link between two bridges, whose own
latencies are longer. Otherwise, and whenever no TLP frame is ready, the ack
goes out in a control frame at the next frame boundary. The fields of a frame
count only at its CRC. A transmitter whose every frame carries a newer ack, as
under steady traffic from the far end, therefore sends no control frames for
acks. Both ends of every link follow this rule, and its limits are derived
under Retry buffers.

The upstream transmitter also carries the hold mask of the requester caps (see
Hold mask), but only while HOLD_CONTROL bit 0 is set. Otherwise header bits
[20] and [7:0] are 0, and in a downstream transmitter the mask logic folds
away. Control frames are neither numbered nor replayed, so while the bit is set
the transmitter follows three rules.

1. When the mask differs from the one its last control frame carried, it sends
   a control frame at the next frame boundary, ahead of any TLP frame. The frame
   carries the mask of the cycle in which it starts, so changes within one frame
   go out together, and a change undone before the boundary sends nothing.
2. The control frame that follows every resync run (see below) carries the
   current mask. A control frame that fails its CRC at the far end makes the far
   receiver hunt, the NAK brings a resync run, and the control frame after the
   run carries the current mask.
3. At the start of data mode it takes the last mask sent as zero, as the far
   end does, so a mask that is not zero goes out in the first frame.

A change of the mask waits while an error output of a port holds a completion
or a port sweeps (see Lost-link sweep and the limit clamp). The arbiter reports
this through a register that is set while an error output of a port holds a
completion or a port sweeps, and for three cycles after, which covers the cycle
between two answers of one port. The transmitter registers it once more, beside
the mask. Clearing HOLD_CONTROL bit 0 is a change of the mask sent, so a control
frame with a zero mask follows it.

While its own receiver hunts, the transmitter finishes the frame or resync run
in progress and then repeats a round of two control frames and one resync run
of 72 R words until its receiver leaves hunt. Both control frames carry nak = 1
and the current epoch. No TLP frame goes out during the hunt, and afterwards
the transmitter resumes TLP frames, replays first. Each new hunt starts its
round with the control frames. A lost or corrupted NAK is therefore repeated
within one control frame, and the far end acts on the first good header with
nak = 1 and a new epoch. The resync run of the round matters when both
receivers hunt at once, as described under Mutual hunt. A far end in sync
counts those R words as a harmless run.

The transmitter keeps the last epoch it has seen from the far end and takes it
from every good header. A header with nak = 1 whose epoch differs from the kept
one is a new NAK, and a header with nak = 0 marks its epoch as handled. On a
new NAK the transmitter abandons the frame in progress at once (the far
receiver discards it anyway), sends the resync run of 72 R words, replays every
unacknowledged frame from ack + 1 in order, and then goes on with new frames.
Because the epoch is taken from every good header and not from NAKs alone, a
hunt whose NAK never arrived still counts as handled, and a later hunt is never
mistaken for it.

Every resync run, whatever its cause, is followed by a control frame before the
replay or the next frame. A far receiver that leaves hunt at the run thus takes
a frame with a good CRC a few words later, which ends its hunt deadline (see
Liveness and link loss), and does not wait for the CRC of a replayed frame of up
to 3.41 µs.

The replay timer runs while unacknowledged frames exist and no replay is in
progress. It counts from the end of the oldest unacknowledged frame or from the
last advance of the ack, whichever is later, and it expires after T_replay
(5 µs on a downstream link, 3 µs upstream). New frames sent meanwhile do not
restart it, so it fires under load too. On expiry the transmitter finishes the
frame in progress, sends the resync run and replays. A resync run already under
way when a NAK or the replay timer comes due serves as the replay's run, and no
second run follows it. After four replays without the ack advancing, the link
is lost when a fifth would start. The bridge also holds its timer at zero while
its own receiver hunts and while it sends a resync run, so the timer starts
afresh after either.

In the bridge the transmit half, the receive half, the link state machine and
the transmit PHY may be placed at opposite edges of the die, because the
receive pads are on one edge and the transmit pads on the other. Every signal
between them therefore leaves a register and is registered again on arrival.
The fields that our receiver hands the transmitter (ack, nak, epoch, limits, a
duplicate's resend and the entry into hunt) and the fields of every good far
header pass both registers. So a far ack frees retry buffer space and restarts
the replay timer, and a new NAK cuts the frame in progress, two core cycles
later than a direct connection would allow, and our own ack and limits reach
the headers we send 22 ns later. All these fields take the same path, so they
stay in step with each other, and a hunt round still starts with its control
frames. The loss after the fifth replay takes effect two cycles after the replay
would start, because the state machine registers the transmitter's flag once
more.

The transmitter hands its beats to the PHY from a register. That register is
loaded from the output queue as the queue stands after the cycle's push, and a
beat pushed into an empty queue goes straight in, so the register adds no
latency. The PHY registers each beat once more before its FIFO, which adds one
core cycle (11 ns) to the transmit latency. tx_word_ready is a register of the
transmit PHY. It is high while the FIFO has two free slots after the beat in
the PHY's input register, counted against the read pointer as synchronized in
that cycle, so it never depends on the beat offered. A read in tx_sclk
therefore shows in tx_word_ready one core cycle later than in the FIFO's own
flag, and a change of data mode one cycle late. A frame's end counts for the
replay timer when the PHY takes its last beat.

Receiver
~~~~~~~~

The receiver is in one of three states, training, sync (parsing at header
positions) or hunt (discarding).

In sync it skips IDLE and counts R words into a resync run, which is harmless.
It accepts a frame whose CRC is good and whose sequence number is the expected
one, then sets ack to that number and expects the next. A good frame whose
sequence number lies up to 512 behind the expected one is a replay duplicate. It
is dropped and the ack is sent again. The receiver enters hunt, with nak set and
the epoch toggled, on a good frame with any other sequence number, on a bad CRC,
on a frame longer than 512 bytes, on a TLP it cannot parse and on a framing
error.

In hunt it discards every word until a run of at least 68 consecutive R words.
The first non-R word after such a run is a header position, and the receiver
returns to sync and clears nak. The run is counted in every state, inside a
frame too. A frame in which 68 R words arrive in a row has been abandoned by its
sender, so it ends there as a bad frame, and the first non-R word after the run
is again a header position.

The bridge checks the CRC three cycles behind its framer, which parses ahead on
the guess that every frame is good and is set back when one is not. When the
CRC word of a bad frame and every word after it are R, its sender has already
begun a resync run. The receiver then waits for that run without a new NAK, and
it enters hunt only if another word comes before the run reaches 68.

The same holds for an R word where a TLP's length belongs (the second word of a
completion's first beat, the first word of a request's second beat), which no
valid TLP contains. The sender has cut its frame for a resync run, as a far end
does on a NAK that we sent before we left hunt. The receiver waits for the run,
which ends the frame as truncated, and enters hunt only if another word comes
before the run reaches 68.

On the upstream link the framer takes both words of a beat in one cycle. A
downstream link brings at most one beat every 4.8 core cycles, so there the
framer takes one word per cycle, the lower word of a beat and then the upper
word, and the beat leaves the framer one cycle later than it would upstream.
The three cycles of the CRC check then count from the upper word. When a bad
frame sets the framer back in the cycle of a lower word, that word is
discarded and the upper word is parsed in hunt. Beats wait in a queue that holds
one beat besides the one being framed, because the receive PHY's clock crossing
can still deliver two beats in adjacent cycles. A beat that arrives with the
queue full is dropped, so its frame fails the CRC, and a simulation assertion
fails on it.

The TLPs of a frame whose sequence number is the expected one go to the core as
they arrive. Beats, commits and aborts are formed in the stage that decides the
frame's fate, and while the receiver's output queue is empty they go straight
to its output registers, so the queue adds no latency on an idle link. At the frame end the receiver pulses commit when the CRC is good
and abort on a bad CRC, a truncated frame, a framing error or a link loss. A
frame with any other sequence number is not delivered at all. The receiver
takes the ack, nak, epoch and credit fields from every frame with a good CRC,
duplicates included, in wire order, so the fields only move forward. It ignores
the fields of a frame with a bad CRC.

In the bridge the receiver registers its fields and events before they leave
(see Transmitter for the fields). A far-end retrain, the end of the liveness
time and the hunt deadline therefore reach the link state machine one cycle
later than they are found, and the loss takes effect two core cycles after its
cause. The link state reaches the receiver through a register of its own, so
the receiver starts framing and is cleared one core cycle after the state
machine changes state. The PHY's data mode gates the words directly, so no
word that arrives after the PHY has left data mode is framed.

Resync run
~~~~~~~~~~

The resync run must be something no frame can contain, so that payload can
never imitate it, even in a stored trace replayed into a receiver that is in
hunt. A header is never all ones (its type is 01 or 10). Within a request, DW0
has address type 0, DW2 has a request type of 00xx and DW3 has bit 127 clear.
Within a completion, DW0 has bits [1:0] and [31] clear, DW1 has bit 47 clear,
DW2 has bit 95 clear and DW3 is zero. So in valid traffic the longest run of R
words is 64 payload words and a CRC word, 65 words. If we honour only the
fields that already make a TLP unparsable, a completion could hold DW2, DW3, 64
payload words and the CRC, 67 words. A run of 68 is therefore longer than
anything in any frame that keeps the descriptor rules.

A malformed request that frames by its dword count (see Frames) can carry up
to 122 payload words. If 67 or more of them in a row are all ones, the receiver
ends its frame as abandoned, the sender's replays meet the same end, and the
four-replay rule takes the link down. Only a sender that breaks the descriptor
rules can cause this.

The sender sends 72 so that the receiver still sees 68 in a row when a bit error
hits any of the first four R words. An error further in breaks the run, and the
receiver then stays in hunt until its deadline. That takes a second bit error
within one recovery, which we accept.

Liveness and link loss
~~~~~~~~~~~~~~~~~~~~~~

A sign of life is a frame start, a frame end (bad CRC included), a control frame
or one of the first 72 R words of a run, the length of a resync run. IDLE is
not, and neither is an R word after the 72nd in a row. The link is lost when
any of the following happens.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Cause
     - Rule
   * - Clock stop
     - No toggle of rx_sclk / 16 seen in core_clk for 90 cycles (1 µs)
   * - No life in sync
     - No sign of life for 4 µs
   * - Hunt deadline
     - No frame with a good CRC within D_hunt of the first entry into hunt, 8 µs downstream and 4 µs upstream (the 4 µs test does not run in hunt)
   * - Far-end retrain
     - 0xC5C5_C5C5 at a header position
   * - Replays
     - Four replays in a row without ack progress, when a fifth would start
   * - Training lost
     - The PHY drops rx_trained or leaves data mode in either direction
   * - Quarantine full
     - More than 32 quarantined tags on a downstream port
   * - Forced
     - A CONTROL register write asks the port to retrain or disables it

A frame with a bad CRC is still a sign of life. The sizes of these timers are
derived in the section on sizes and margins.

The hunt deadline starts at the first entry into hunt after a frame with a good
CRC. It keeps running when the receiver returns to sync and when it enters hunt
again, and only a frame with a good CRC stops it, a control frame or a
duplicate included.
A single lane stuck at one passes the R words of every resync run unchanged
and spoils every frame, so such a receiver leaves hunt after each NAK and fails
again on the next frame. A deadline that started again at each entry would
never expire, while this one ends the link as if the receiver had stayed in
hunt. On six lanes a control frame puts only one or two bytes on a lane, so
with a lane stuck at one about one control frame in 256 still passes its CRC
and starts the deadline afresh.

A receive link whose lanes are all stuck at one or all at zero while its clock
runs is therefore lost like a silent one. Stuck ones read as an endless run of
R words and stuck zeros as IDLE. At header positions the liveness timer ends
the link 4 µs after the last sign of life, which at most 72 R words delay
(1.92 µs downstream). Inside a frame the frame ends in a bad CRC or a framing
error and the hunt deadline ends the link, as for a failed receive pair under
Lost-link detection. Without the limit on R words, lanes stuck at one during a
resync run would keep a dead link up, and only the four-replay rule would ever
take it down.

The bridge registers every cause before acting on it, so a loss takes effect
one core cycle after its cause, and link_down_event and the fall of link_up
reach the core one cycle after that. A far-end retrain, the end of the
liveness time, the hunt deadline and the replay limit are found in the link
layer's halves and registered there first, so these take effect two core
cycles after their cause. link_up rises one cycle after the link state comes
up.

Credits
~~~~~~~

Only requests use credits, in two classes, posted and non-posted. Each receiver
advertises per class a cumulative limit modulo 16, equal to the initial slots
plus the slots freed so far. A sender may send a TLP of class ``c`` while
``(limit_c - consumed_c) mod 16`` is not zero. No class ever has more than 15
slots. After training ``consumed`` is 0 and the limit is the initial slot count
on both sides.

The bridge's link layer registers its check. tx_credit_ok shows a class while
at least one slot is left after the request in the link layer's input register
and any request taken in the same cycle, so the registered check loses no slot
and a far end that grants a single slot is still served. The core offers the
first beat of a request only while tx_credit_ok shows its class, and the link
layer takes every beat offered while tx_ready is high without looking at its
class (a testbench assertion checks that no request is stored without credit).
A new credit shows on tx_credit_ok three core cycles after the header that
brings it is believed, because the far header's fields pass the receiver's
output register and the transmitter's input register on the way (see
Transmitter). tx_ready is a register too. It is high while the retry buffer
has room for three more beats and the TLP queue for three more TLPs, because
the link layer registers each beat before storing it, and it does not depend on
the beat offered.

.. table:: Initial receive slots

   =========================  ==============================  ==========
   Receiver                   Posted                          Non-posted
   =========================  ==============================  ==========
   Bridge, from the host      15 (up to 16 + 256 bytes each)  7
   Endpoint, from the bridge  8                               8
   =========================  ==============================  ==========

Completions have unlimited credit both ways. The host grants them to the
bridge, and the bridge grants them to its endpoints because a read's space is
reserved before the read leaves. The credit fields sent to a far end that sends
no requests (the host's fields to the bridge and the bridge's to an endpoint)
are ignored.

The bridge frees a posted slot when the write leaves its port's posted queue
for the downstream link, is dropped at a down port, is complete in the register
file, or is dropped at decode. It frees a non-posted slot when the tracker
takes the request from its port's non-posted queue, when decode's UR completion
or the register file's read completion has been handed to the arbiter, or when
decode drops the request. The receive buffer in front of decode holds 512
beats, enough for 14 writes and 7 reads while decode waits for the register
writes of an earlier frame.


Transaction core
----------------

The core datapath is 64 bits at 90 MHz (5.76 Gb/s), above the raw rate of every
link. A descriptor takes two beats, and beat 0 holds DW1:DW0.

Decode and windows
~~~~~~~~~~~~~~~~~~

Request decode checks each request against the BAR0 window and the three port
windows. BAR0 is 8 KB of 32-bit registers at BAR0_BASE. A port window runs from
its base to its limit, both inclusive, and is off while its limit is below its
base. Every port window is off after reset, with base 0xFFFF_FFFF_FFFF_FFFC and
limit 0, so no request reaches a port before the host has programmed its
window. A request is routed by the address of its first dword. BAR0 takes memory
requests only and wins over any port window, and where port windows overlap,
the lower port number wins.

A request that breaks a rule of the descriptor format is malformed, and so is
an I/O request above 4 GB and a TLP that carries payload where its type has
none or lacks it where its type needs it. Malformed requests are dropped and
counted in ERR_MALFORMED.

BAR0 takes single-dword reads and writes. A longer BAR0 read gets an
Unsupported Request completion, and a longer or poisoned BAR0 write is dropped
and counted in ERR_UNCLAIMED.

Decode keeps its own working copy of the configuration it reads, which is the
BAR0 base, the port windows, the port enables of CONTROL and BRIDGE_ID. Every
other unit (the ports, the trackers, the merges, the arbiter and the link-state
gating) reads the committed copy, which the register file's core side keeps.
Decode applies an in-band BAR0 write to its working copy in the cycle in which
it takes the write's data beat, without waiting for the commit of the write's
frame, and decodes the next request of the same frame with the new values. A
write that moves a window therefore takes effect for the request right behind
it, and that request crosses the bridge as fast as any other. For example, a
frame that holds a write to PORT1_BASE_LO and then a 64-byte write into the new
window sends the data write to port 1 from the same commit as if the register
write were not there.

BAR0 reads and writes enter one queue of 32 register accesses in their order of
arrival. As with the port queues, an access is written into the queue as
decode takes it, the commit of its frame makes it visible and an abort removes
it. The register engine hands the committed accesses to the register file's
core side one at a time and in order. The core side applies a write to the
committed copy as it takes it, four core cycles after the commit for the first
write of a frame and about four more for each further one, and the write then
joins a queue of 16 in-band writes on their way to the registers in reg_clk. An
aborted write therefore never reaches the committed copy or the registers. A
read reaches the registers only after every earlier write, so it returns the
written value, and a read ahead of a write returns the value before it. The
upstream credits bound the queue to 15 writes and 7 reads, so it never fills.
While the upstream link is down or flushing, queued reads are discarded
without a completion and committed writes still go to the registers.

An abort restores the working copy from the committed copy in the cycle in
which the queues roll back to the last commit. No request decoded with a value
of an aborted write ever leaves the bridge, and the replayed frame is decoded
with the committed values. For this to hold, every write of an earlier frame
must be in the committed copy when a later frame aborts, so decode takes the
first beat of a frame only once the writes of the frames before it have
reached the committed copy. A request in the frame right behind one with
register writes can wait about four core cycles per write, and longer when a
BAR0 read is queued ahead of those writes.

While no frame with an uncommitted in-band write of its own is being decoded
and every committed write is in the committed copy, the working copy follows
the committed copy. An SPI change then reaches the working copy in the same
cycle as decode's registered view of the committed copy, one core cycle after
the committed copy itself. While a frame holding an uncommitted in-band write
is in flight, the working copy holds. It takes the committed copy, SPI changes
included, once that frame has committed and its writes have reached the
committed copy, or in the cycle in which the queues roll back if it aborts.

Decode puts BRIDGE_ID from its working copy into the requester ID of a posted
write and into the completer ID of its UR completions. A tracker puts the
committed BRIDGE_ID into the read requests it remaps, and the register file's
read completions and the merges use the committed value too. A read in the same
frame as a BRIDGE_ID write therefore leaves with the new ID when its tracker
takes it after the committed copy has taken the write, and with the old one
otherwise.

The port enables of the working copy decide both kinds of request to a port.
A posted write to a port that the working copy has disabled, or whose link is
down, is skipped and counted as dropped. A read or I/O write carries the working
copy's enable of its port into the non-posted pool, and the pool marks it for a
CA at its hand-off if that enable is clear or the committed copy shows the port
disabled or down. Such a request commits with the frame of the write that
disabled its port and can be handed off before the committed copy takes the
write, so the committed copy alone would let it reach the endpoint.

A non-posted
request that matches no window gets an Unsupported Request completion, and a
posted one is dropped and counted in ERR_UNCLAIMED. Decode's UR completion carries status UR and error code 0, no data, the byte
count and lower address of the whole request, the request-completed bit,
BRIDGE_ID as completer ID, and the requester ID, tag, traffic class and
attributes of the request. For example, an unmatched 33-dword read at
0x3_0000_0124 gets byte count 132 and lower address 0x124.

A posted write to a port that is down or disabled is dropped at decode, skipped
in the receive buffer and counted in DROP_POSTED, so it frees its upstream
posted credit at its frame's commit and the other ports carry on at full rate.
A write already in the port's posted queue when the port goes down is dropped
at the head of that queue and counted the same way. A non-posted request to
such a port gets a Completer Abort completion. Disabling a port takes its link
down (loss reason 6), with the sweep, and holds the link in training until the
port is enabled again. That training carries a flush, so the endpoint drops the
reads it still holds before their tags come back, and the link comes up after
the enable with no further loss. The cleared enable reaches the link layer one
core cycle before the tracker and merge, so the link starts its last frame two
cycles after the enable falls, a cycle before the merge can start the sweep.
Every request not yet in a frame is then dropped by the link layer, and none
reaches the wire after its CA.

Decode writes each request into the queue of its target as it arrives, and the
frame's commit makes it visible. An abort rolls the queues back to the last
commit, so nothing of a bad frame ever leaves the bridge.

Decode also gives every non-posted request that it writes into the pool its
requester slot (see Requester table). The registered entry that decode writes
is matched against decode's register of the committed copy of the table in the
same cycle, so the slot is known long before the frame commits and before the
read can reach the head of its queue. The slot (np_cap_slot at decode's ports)
stays with the read until it ends. The table is no part of the working copy,
so an in-band table write never changes the slot of a request behind it in the
same frame.

Decode registers every signal it takes from another unit before using it. The
top level registers the link states once on their way, so decode acts on a
change of a port's link state, the upstream link state or a flush two core
cycles after the link layer makes it. Its working copy follows the
committed copy one cycle after that copy changes, and it takes an in-band
register write in the cycle after the write's data beat, which is the earliest
cycle in which decode can take the address beat of the next request.

Every beat passes one decode stage on its way from the receive buffer to the
decoder. The stage registers the beat together with the checks of its request
type, dword count, payload shape, 4 KB boundary and I/O address, so the decoder
acts on registered flags and never on the buffer's head. The checks of the
second descriptor beat take the address from the first beat, which the stage
register still holds at that point. The window matches are made from the stage
register in the cycle in which the decoder takes the address beat, so they use
the configuration of that cycle and not that of the cycle the beat entered the
stage. The frame ends of the receive buffer count the beats the decoder has
taken, so an abort or commit reaches the decoder behind the last beat of its
frame. The stage adds up to one core cycle (11 ns) to the request latency.

Ordering
~~~~~~~~

Each port has a posted queue of 512 beats (4 KB) in block RAM. The non-posted
requests of all three ports share one pool of 8 descriptors, since the 7
upstream non-posted credits bound them all together, and a queue of entry
numbers per port keeps their arrival order. The head of each of these queues is
moved into a register before the pool picks a port, and every entry keeps a
registered flag that its count of earlier posted writes is zero. The register
adds one core cycle (11 ns) between a frame's commit and the offer of its
non-posted request. A non-posted request is offered to
its port's tracker only after every earlier posted write to the same port has
left, so it never passes one. A read whose requester is at its cap is parked in
the pool instead, and the later reads of its port pass it (see Held reads and
passing). When both a posted write and a request from the tracker are ready,
the port's transmit mux alternates between them at TLP boundaries, each only
while the link holds a credit of its class. A posted write may pass a
non-posted request that is stalled for a tag, buffer space, the port's limit,
its requester's cap or a downstream credit.

Every signal between the port queues and their neighbours leaves a register.
The tracker's request is taken into a holding register, and req_ready is high
exactly while that register is empty. The mux hands its beats to a two-entry
output buffer whose head drives the link, and the credit flags of the link are
registered before the mux looks at them. The link itself refuses a TLP
without a credit, so a TLP that entered the buffer on a stale flag only waits
there. A non-posted request reaches the link three cycles after the tracker
offers it on an idle port, and a posted write two cycles after it reaches the
head of its queue. A posted write counts as sent, for ordering and for its
credit, when it enters the output buffer. Completions of one port go upstream in
the order in which the pool handed their reads to the port's tracker, which is
request order unless a read was parked. The host may not rely on an order
between completions of different reads, so a parked read shows it nothing that
these rules do not already allow. Completions of different ports, and those of
the register file and of decode, have no order among each other.

A write followed by a read of the same endpoint address therefore reaches the
endpoint first, and the read returns the written data as long as the endpoint
serves its requests in arrival order, which ours do.

Tracker
~~~~~~~

Each downstream port has a tracker of 256 local tags held in a banked tag SRAM,
four banks by tag bits [1:0]. A read leaves the non-posted queue only when a tag
is free, its bytes are reserved in the reorder buffer, the port has fewer reads
outstanding than its limit and the request buffer has room, all in the same
cycle. I/O requests take a tag in the same way. The descriptor at the head of
the queue is taken into a register at the tracker's edge before any logic sees
it, and up to two requests taken from the queue, that register included, wait
in the tracker for their allocation. A request still in the edge register is
checked against the free space without its word count. It needs
(length + a0 + 1) / 2 words, rounded down, where a0 is bit 0 of its dword
address, and that is at most the free words exactly when
2 × free + 1 − a0 > length, so the compare has no adder in front of it.

Every read arrives with its requester slot and its mark (np_slot and np_mark,
see Requester caps), which ride in registers beside the descriptor through the
edge register and the stage. The slot goes on into the order queue entry
(push_entry), and the head of the stage shows both to the merge (stage_slot
and stage_mark). A marked read never takes a tag. The
tracker folds the mark of the read that becomes the head of its stage into the
registered flag head_fits, as one more input of its next-state logic, so
alloc_fire gains no term and the allocate, match and count loop is unchanged.
A simulation assertion fails on an allocation of a marked read.

The remapped request goes into a buffer of two entries, and the first entry
drives req_desc and req_valid towards the port's transmit mux. An allocation
needs only the registered flag of the second entry, so req_ready and the link's
transmit ready never reach it. The limit is compared in a register for both
outcomes of each cycle's allocation, so a new limit takes effect one cycle after
it arrives. np_ready comes from a flip-flop, and so does every status output of
the port.

.. table:: Tracker entry

   =================================  ================================================================
   Field                              Use
   =================================  ================================================================
   requester ID, tag, TC, attributes  Identity of the host's request, restored on every completion
   type, length, address[11:0]        Expected pieces, lower address and byte count of each completion
   reorder buffer offset              First word of the entry's reserved region
   bytes received                     Committed bytes, checked against each piece
   bytes sent upstream                Bytes whose merged completion has gone to the arbiter
   state                              Live, abandoned or quarantined
   =================================  ================================================================

A returning piece is matched by tag as soon as its descriptor arrives, and the
match only gives the write offset into the reorder buffer. The check of the
byte count and the lower address, the new count and any error take effect when
the frame commits. An aborted frame leaves the committed counts untouched, and
its replay is matched again from them.

Each tag has two count slots in its bank of the tag SRAM. Two bits per tag name
the slot that holds the committed count and tell whether the frame in progress
has written the other one. A piece is read, corrected and checked in three
stages, and its new count goes into the slot that is not committed. A commit
flips the committed slot of every tag the frame wrote and an abort clears their
written bits, so neither touches the SRAM. A descriptor read while an older
piece or a frame end is still in the stages is corrected from it, so
back-to-back pieces for one tag see the count the earlier piece left. The
correction writes the slot that the earlier piece chose for itself. That is
always the slot the tag's committed-slot bit leaves free, so the count words of
the snapshot do not wait for the 256-to-1 selection of that bit, and a
simulation assertion checks that the two agree. Allocate,
match and update can each happen in every cycle. Payload writes never leave the
region reserved for the entry.

A finder keeps the lowest free tag of each bank in a register, two registered
levels behind the per-tag bits, and a bank rests for three cycles after an
allocation until its finder has seen the tag taken. The allocation takes the
banks in turn and skips the bank that a piece will write in the same cycle as
the allocation clears its count slots, so no bank of the tag SRAM ever takes two
writes at once.

The port's limit counts its live requests, those allocated and not yet
answered upstream. Abandoned and quarantined tags are not free, but they do not
count against the limit, because no host request waits on them.

A piece is good when its lower address equals the entry's address plus the
bytes received, its byte count equals the bytes still to come, its dword count
lies between 1 and 64 and does not exceed the bytes still to come, and it keeps
the split rule. A completion of an I/O write carries no data. A piece with
status UR or CA ends the request.

The split rule follows from the endpoints' 128-byte split completions. A
successful memory read piece must end at the first 128-byte address boundary
after its lower address, or at the end of the request if that comes first, so
its dword count equals the smaller of its own byte count in dwords and
32 - lower address[6:2]. A piece that is shorter or longer breaks the rule and
is a byte-count error, even when its other fields agree. The check needs only
the piece's own descriptor, so the parser makes it at the first descriptor beat.
For example, a piece with lower address 0x644 and byte count 512 must carry
15 dwords, and one carrying 16 ends the request with a CA completion. Because
every piece then lies inside one 128-byte block, a piece never spans two merged
completions.

A piece with the poisoned bit set is stored and counted like any other. Each
count slot also holds a poison bit for the merge chunk being received (see
Merge). A piece that starts a chunk sets the bit to its own poisoned bit, and
later pieces of the chunk add theirs, so the bit follows commits and aborts
with the count. The merge still sends, as normal data, every complete chunk
already received, and then one completion of that status for the rest. A
good piece whose counts disagree, that breaks the split rule, or that arrives out
of address order, is a byte-count error. The request then ends in the same way, with complete pieces
sent and one CA completion for the rest, its buffer space is freed and its tag
is quarantined, so any later piece for it is discarded. A quarantined tag comes
back only at the port's next flush, and more than 32 of them retrain the port.
The quarantine and byte-count error counts take a frame's errors one cycle
after its commit.
A piece for a tag that is free or whose request has already ended is discarded.
So is a piece still in the tracker's stages when the port flushes, even though
it read its tag before the flush, and it counts as unexpected. The flush has
freed the tag, so no piece writes it again until it is allocated. Byte-count
errors of a frame that commits after the flush still count in ERR_BYTECOUNT,
but no longer as quarantined tags.

A tag returns to the free pool only when the last completion of its request has
been handed to the arbiter (or its error completion has), never when the last
piece arrives. Until then the entry can still answer for unsent bytes if the
link is lost.

The top level registers link_up and up_flush beside each port, so the port sees
a link loss or an upstream flush one core cycle after its link layer reports it.
In that cycle the tracker can still allocate, and the new request can enter the
buffer of a link that is already down. The buffer is emptied when the port sees
the loss, and the sweep answers the request with CA like any other outstanding
one. After an upstream flush such a request is abandoned with the others. A
frame that commits in that cycle still updates the counts, and its pieces count
as received.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer of each port is 48 KB in 24 EBRs, 12 rows of two EBRs, 6,144
words of 8 bytes. The low and high dwords of each word sit in separate EBRs
with their own addresses, so a piece or a completion that starts in the middle
of a word is written and read without a realignment register. Space is a
circular buffer in allocation order, freed as completions leave. A read reserves
``ceil((addr mod 8 + length) / 8)`` words, so a 512-byte read at a multiple of 8
takes 64 words and one at an odd dword takes 65. An IOWr reserves none. Payload
is written as it arrives and counts as received only once its frame commits.
The read side registers every EBR output and narrows the 12 rows to one in two
registered steps, 4 to 1 and then 3 to 1, ahead of the arbiter's mux.

Merge
~~~~~

The merge works on the head request of its port and returns it in chunks, one
completion each. A chunk ends at the next 256-byte address boundary or at the
end of the request, and the merge emits its completion as soon as all of its
bytes have been received. Each completion carries the host's requester ID, tag,
TC and attributes, BRIDGE_ID as completer ID, the byte count still owed before
it and the lower address of its first byte. The last one has request-completed
set.

A read whose first and last bytes both lie in the lower half of a 256-byte
block (address bit 7 clear) is shifted, and its chunks end 128 bytes past each
256-byte boundary instead. Its first and last bytes sit in the same blocks of
either grid, so it gets as many completions either way, but a shifted read
leaves less of its data to go out ahead of its last piece. A 512-byte read
that starts 56 bytes below a 128-byte boundary, for example, returns 56, 256
and 200 bytes rather than 184, 256 and 72, and when the endpoint packs the
first four pieces into one frame, the first two completions take 782 ns on the
upstream link instead of 1,067 (see Latency budget). The tracker marks a read
as shifted when it allocates the tag, and the mark stays with the tag and with
the request in the order queue.

For the read of the descriptor example the endpoint returns five pieces.

.. table:: Pieces from endpoint 0 (local tag 5)

   ==============  =============  ==========  ======  ===========  ===========
   Bytes           Lower address  Byte count  Dwords  DW0          DW1
   ==============  =============  ==========  ======  ===========  ===========
   0x644 to 0x67F  0x644          512         15      0x0200_0644  0x0100_000F
   0x680 to 0x6FF  0x680          452         32      0x01C4_0680  0x0100_0020
   0x700 to 0x77F  0x700          324         32      0x0144_0700  0x0100_0020
   0x780 to 0x7FF  0x780          196         32      0x00C4_0780  0x0100_0020
   0x800 to 0x843  0x800          68          17      0x4044_0800  0x0100_0011
   ==============  =============  ==========  ======  ===========  ===========

Its first and last bytes (0x644 and 0x843) lie in the lower halves of their
blocks, so the read is shifted. The bridge returns three completions to the
host, with DW2 = 0x0001_0012 on each.

.. table:: Merged completions (host tag 0x12)

   ==============  =============  ==========  ======  ===========  ===========  ========================
   Bytes           Lower address  Byte count  Dwords  DW0          DW1          Sent once received up to
   ==============  =============  ==========  ======  ===========  ===========  ========================
   0x644 to 0x67F  0x644          512         15      0x0200_0644  0x0300_000F  0x67F (piece 1)
   0x680 to 0x77F  0x680          452         64      0x01C4_0680  0x0300_0040  0x77F (pieces 2 and 3)
   0x780 to 0x843  0x780          196         49      0x40C4_0780  0x0300_0031  0x843 (pieces 4 and 5)
   ==============  =============  ==========  ======  ===========  ===========  ========================

The read reserves 65 words (0x644 is 4 past a multiple of 8).

The merge reads the committed count of its head whenever no descriptor claims
the bank, from the second cycle after the head is loaded, while it waits and
while its completions stream. In a cycle in which a descriptor claims the bank
it keeps the head's last count, which can only be lower than the true one. The
tracker hands over both count slots of the head and the merge compares each
with the end of the next chunk, and the slot bit picks the registered result,
so a chunk starts at the earliest two cycles after its count was read. The read addresses of the chunk's first payload beat are loaded
while it waits, so its payload reads enter the reorder buffer's read pipeline
in the cycle it starts. Its two descriptor beats join the pipeline two stages
later and still lead the payload, and the first beat is offered three cycles
after the start. A chunk starts only when those two stages are empty and the
output queue has room for four beats, so the next completion of the head
follows the last payload beat of the one before without a gap. On an idle port
the first beat is offered at most nine cycles after the commit of the last
needed piece, and the completions that one commit releases leave back to back.

A completion leads a group with the next one when the committed count already
covers that next chunk of the same request as it starts, it has 11 dwords or
more, and the two take at most 118 dwords, so that both fit one frame. The
merge marks it in beat 1 with descriptor bit 127 and the next completion's word
count in bits [102:96]. These bits are reserved on the wire, and the arbiter
clears them. The next completion starts three cycles after the marked one's
last payload beat and follows it without a gap. It starts even if the port's
link has just gone down, because the upstream link counts on it, and the sweep
begins after it. In the descriptor example the first completion (15 dwords)
leads a group with the second (64 dwords) when the commit that releases it also
covers pieces 2 and 3.

Merged completions leave through a queue of eight beats and an output register,
and a beat that finds the queue empty goes straight to the register. Error
completions leave through their own output register. Both valid flags fall one
cycle after the port sees up_flush.
The arbiter takes no beat while the port's up_flush is high, so a beat still
offered in that cycle is never taken.

Every merged completion, error completions of the merge included, leaves with a
latency stamp on cpl_stamp, which holds for all its beats. The stamp is the
value of now in the cycle in which the frame that carried the completion's last
needed piece asserted rx_commit, with the last needed piece as the Latency
section defines it. The arbiter takes the latency as now minus cpl_stamp when
the upstream link takes the first beat.

The tracker numbers the committed frames of its port in a 16-bit sequence. The
piece that completes a chunk, or that ends its request with an error,
writes the sequence number of its frame into a table by tag and chunk, and each
commit writes its time into a second table by sequence number. Both tables have
1,024 entries and sit in one EBR each. While the head waits, the merge reads
and registers the sequence number of the chunk, forms in every cycle the later
of it and the previous completion's frontier, and reads the commit time of that
candidate. When the chunk starts, the candidate becomes the frontier and its
time is already there. A chunk whose predecessor started three cycles before
waits one cycle, until the candidate has seen it. This is exact because the
pieces of one request commit in address order, so the piece that completes a
chunk is the last of the chunk's pieces to commit. For an error
completion the number comes from the piece that ended the request.

The time table keeps the last 1,024 commits. If 1,023 or more frames have
committed after the frontier's frame, the stamp is now at the lookup less 2,048,
so the latency still reads as at least 2,048 cycles and falls in the last
histogram bin. Every frame carries at least one piece. A port has at most 132
live reads of at most five pieces each and at most 33 quarantined tags with
four pieces still to come, so at most 792 pieces can arrive while a completion
waits, unless the endpoint answers tags it does not hold.

A merged completion that holds any byte of a poisoned piece has the poisoned
bit set. The piece that completes a chunk writes the chunk's poison bit beside
its sequence number, and the merge sets the bit in the descriptor as the first
beat leaves the read pipeline. Error completions carry no data and never have
the poisoned bit set.

The merge keeps each read's requester slot in its order queue entry and
carries it beside the tag through the read pipeline and the output queue. It
reports the end of every read with its slot (end_valid and end_slot, registered
at the port) exactly once: in the cycle of release_valid for the last
completion, in the cycle in which the sweep loads a CA into the error output,
or in the cycle of stage_take for a read answered from the stage. The merge
releases a tag, loads a sweep CA and answers from the stage only in states that
exclude each other, so a port reports at most one end per cycle, and an
assertion checks it.

The merge answers the head of the stage with the CA of a down port in its down
state, as in release 1.0, and also answers a marked read that reaches a port
whose link is up (see Reads for a port that is down). It answers such a read only while the
merge holds no read of its own, in its down state or from idle. Holding none
means an empty order queue, read pipeline and output queue and no tag being
released, so the answer's end never meets another end of the port in one
cycle. Otherwise the marked read waits at the head of the stage until the
merge's reads have left, so the port's completions keep the order of hand-off.
An assertion fails if the merge answers a marked read while its order queue
holds a read.

Every error completion of the port carries one of the codes below, and every SC
completion carries error code 0.

.. table:: Error codes of the port's completions

   ====  ========  ===========================================================================
   Code  Status    Cause
   ====  ========  ===========================================================================
   0x1   UR or CA  The endpoint ended the request with that status, and the merge forwards it
   0x2   CA        Byte-count, order or split-rule error in a piece, and the tag is quarantined
   0x3   CA        Lost-link sweep of a request that was outstanding on the port
   0x4   CA        Request for a port that is down or disabled, or marked for one, answered after the sweep
   ====  ========  ===========================================================================

Arbiter
~~~~~~~

The completion arbiter feeds the upstream link from the three merge outputs,
the three error outputs of the ports, the register file and decode's UR
completions. Error outputs go first, in round robin among themselves. All other
sources share the link in round robin per completion, and the pointer moves to
the source after the one served. A completion, once started, is never
interrupted. The grant is registered and held for one whole completion, which
costs one idle cycle per completion. A completion that the merge marks as
leading a group keeps the grant over its last beat, so the next completion of
the same source follows without the idle cycle. The arbiter clears the mark in
beat 1 and hands its word count to the link as tx_group with that beat. If the
next completion has not started two cycles after the marked one ended, the
grant is given up. The credit counters of each link live in its link layer.

The arbiter picks from the sources' valid signals, each of which leaves a
register in its source, straight into the registered grant, and every ready is
a register. A ready is raised only
while the arbiter's four-entry queue holds two beats or fewer, so the queue has
room for the beat of the cycle in which the ready is decided and for the beat
of the next, and the link's ready never reaches a source. The beats pass the
queue into a head register that drives the link, at one beat per cycle while
the link takes them, and a beat that finds the queue empty goes straight to the
head register. A completion offered to an idle arbiter reaches the link two
cycles after its first beat is offered, and a source's next completion starts
at the earliest two cycles after its last beat. The cycle after a flush picks
nothing, because a source drops its beats a cycle after the arbiter sees the
flush.
Each merged completion carries the port's stamp of the commit of its last
needed piece, which the arbiter keeps with the beat for the completion latency
histogram.


Lost link
---------

Downstream
~~~~~~~~~~

When a downstream link is lost, its port drops new posted traffic and sends one
CA completion per outstanding request, tracker entries first in the order of
their allocation, then the reads handed to the port after them, from its stage
and from the pool, in the order of their hand-off. The pool marks the port's
reads, parked ones included, and hands them off whatever their requesters'
counts (see Reads for a port that is down). Each CA covers the bytes not yet sent
upstream, with the lower address of the first of them. Merged completions already
in the port's output queue leave first. The port discards what its reorder
buffer holds, returns all tags, quarantined and abandoned ones included, and
after the sweep answers new non-posted requests at once with CA.
The other ports carry on. Retraining then carries a flush, so the endpoint drops
the reads it still holds and no answer to an old tag can follow.

For example, port 0 holds two reads when it goes down. Read A, 512 bytes at
0x2000_0400, has 384 bytes received and its first merged completion of 256
bytes sent. Read B, 512 bytes at 0x2000_0800, is fully received but waits behind
A, so none of it is sent. A gets one CA with byte count 256 and lower address
0x500, and B gets one CA with byte count 512 and lower address 0x800. The bytes
received but not sent are discarded.

Requests that arrive for a down port after the sweep has begun wait until it
ends. While they wait, decode may pause the host's non-posted stream for at most
the sweep time. Posted writes to the other ports keep flowing. Writes still in
the port's retry buffer are lost with it.

Upstream
~~~~~~~~

When the upstream link is lost, or the host asks for a flush in training, every
issued tracker entry on every port is marked abandoned. Its later pieces are
discarded and nothing goes upstream for it, and its local tag stays out of use
until its last piece arrives (a good piece with request completed set, or an
error status) or its port is flushed. The reorder buffers are emptied, the
non-posted pool is emptied without answers, parked reads included, every
requester count returns to 0 (see Counts), and posted writes already committed
are still delivered to their ports. The downstream links stay up.

Without this rule old data could answer a new read. Say endpoint 0 holds a
512-byte read under local tag 5 when the host link drops. Port 0 is not
flushed, so if tag 5 were freed and reused, the old pieces would match the new
entry.


Requester caps
--------------

Reads reach the bridge from several requesters behind the host side of the
switch ASIC, and without a cap one of them can fill every tag and reorder byte
that a port has while the others wait. Release 1.1 counts the reads of each
requester on all three ports together and holds its further reads while its
count is at its cap. A held read waits in the non-posted pool, parked, and the
reads behind it pass it. The bridge also tells the far end of the upstream link
which requesters are held, in a mask carried by the control frames, so that a
far end that honours it sends no more reads of them. After reset no cap is on
and the mask is not sent, so the bridge behaves as release 1.0 apart from
VERSION. The reasons behind each choice, the review of the far end and the
verification plan are in the requester caps document.

Requester table
~~~~~~~~~~~~~~~

The table has eight entries, e = 0 to 7. Each holds a requester ID, a cap of 0
to 255, a cap-on bit and a valid bit in one register (REQe_CAP), so one write
replaces an entry whole. A request matches the lowest-numbered valid entry
whose ID equals its requester ID in all 16 bits. A request that matches no
entry belongs to the unlisted group, which has a cap and a cap-on bit of its
own (UNLISTED_CAP) and so bounds every requester that software did not list.
The entry or group of a read is its slot, 0 to 7 for the entries and 8 for the
unlisted group, and decode finds it as it writes the read into the pool (see
Decode and windows).

Every non-posted request that decode routes to a port counts (MRd, IORd and
IOWr), since each takes a tag. BAR0 accesses and the requests that decode
answers with UR never reach the pool and never count. After reset every entry
is invalid and every cap-on bit is clear, the unlisted group's included.

The table and HOLD_CONTROL belong to the configuration that the register file
publishes to the core's copy. Unlike the windows and limits, an in-band write
to them is not applied to the core's copy when the register file's core side
takes it. It reaches the copy only by publication, after it has reached the
registers in reg_clk, which keeps a per-bit choice between the in-band and the
published value out of the copy. Decode and the pool work from decode's
register of the core's copy, one core cycle behind it. A core reset returns the
copy to the reset values until the first publication, long before any link has
retrained. The outcomes of table writes against hand-offs, allocations and each
other are in the interface document under Where requests meet.

Counts
~~~~~~

Nine counts, one per slot, sit in decode beside the non-posted pool
(cap_counts). A read counts from its hand-off, the cycle in which the pool
picks it for its port, until it has ended. The pool hands off at most one read
per core cycle for all three ports, whereas the three trackers allocate tags
independently, so counting at the hand-off makes the cap exact and adds nothing
to any tracker's loop. The hand-off comes four or more core cycles before the
tag allocation, so a count covers every read of its slot that holds a tag and
up to three per port that wait between the pool and the allocation (the load or
offer register and the two places of the tracker's stage).

A slot has room while its cap-on bit is clear or its count is below its cap.
The counts take a hand-off from the pool's load register, a cycle after the
pick, and register two room flags beside it, one for each outcome of the
cycle's hand-off, as the tracker does for its limit. The registered hand-off
then chooses between the flags, so a hand-off picked in cycle t is counted by
the pick of cycle t+2. The pick of cycle t+1 leaves out the head of any port
whose slot is that of the read in the load register and has cap on, so no
head is handed off on a count that misses the hand-off before it. A parked read
is checked again when it leaves (see Held reads and passing). Uncapped slots are never left out, so the table at reset
changes no pick. A value that the core's copy takes in cycle t reaches decode's
register in t+1 and the room flags in t+2, so it governs the hand-offs picked
from t+2 on.

.. list-table:: How a counted read ends
   :header-rows: 1
   :widths: 44 26 30

   * - End
     - Reported by
     - Cycle
   * - Last completion handed to the arbiter (SC, the endpoint's UR or CA, or the CA after a byte-count error that quarantines its tag)
     - merge of the read's port, from the slot carried beside the tag
     - the cycle of release_valid, in which its tag is released
   * - Lost-link sweep CA
     - merge, from the slot of the entry it sweeps
     - the cycle in which the sweep loads the CA into its error output
   * - CA for a marked read, or for a read handed to a port that is down
     - merge, from stage_slot
     - the cycle of stage_take
   * - Upstream link lost or flushed
     - decode
     - every count goes to 0 and stays there while decode purges
   * - Core reset
     - decode
     - every count resets to 0

Each counted read gives exactly one end of the first three rows, unless one of
the last two returns every count at once. A completion of an IOWr is its last
completion. A quarantined tag stays out of use until the port's flush, but its
read has ended and no longer counts. A port reports at most one end per cycle
(see Merge) and registers it, and decode registers it again, so a count moves
by -3 to +1 in a cycle and takes an end two cycles after the port has it.

Decode purges from one core cycle after the ports see an upstream loss or
flush, for as long as the link is down or flushing. An end that a port reports
up to the cycle in which it sees the flush reaches its count either before the
purge, and is subtracted before the clear, or inside it, where it is dropped.
While decode purges, the pool hands off nothing, and a read handed off just
before is dropped by its tracker and cleared with its count. After the flush no
port reports an end for an earlier read, because abandoned entries send nothing
upstream and the stages and the pool are emptied. Counts are 8 bits and never
exceed 141 (see Lost-link sweep and the limit clamp). Simulation assertions
check that no count goes below zero or overflows.

The testbench checks the cap at every tag allocation. The reads of the
allocated read's slot that hold a tag, the new one included, must be no more
than the largest cap that the slot has had in the core's copy from two core
cycles before that read's hand-off up to its allocation, taking no cap while
cap-on is clear. With a cap that does not change this is the cap itself. At
every hand-off of a read that is not marked, the count after the hand-off must
be at most the cap that the core's copy held two cycles before. No allocation
is exempt, because a marked read never takes a tag.

Held reads and passing
~~~~~~~~~~~~~~~~~~~~~~

A read at its cap must not stop the reads behind it. The bridge keeps three
ordering rules (see Ordering): a read never passes an earlier posted write to
its port, posted writes may pass reads, and reads may pass reads. So the pool
parks a held read and lets the later reads of its port go. Every rule still
holds, since a read is parked only once no earlier posted write to its port is
left.

The pick serves one port per cycle in round robin, as in release 1.0. While one
of a port's parked reads has room, the port is a candidate for it once its
offer register is free. Only while none has room is the port a candidate for
the head of its order queue, once that head has no earlier posted write left.
A picked head with room, or a marked one, is handed off as before. A picked
head without room is taken out of the order queue instead, marked parked and
counted in CAP_HELD, and such a head is a candidate whether or not its port's
offer register is free. The pool therefore
parks at most one read per cycle, and CAP_HELD, whose counter takes one event
per cycle, counts every park. The next head is fetched in the next cycle and
can be picked in the one after, so a parked read costs the reads behind it two
core cycles, no more than its own hand-off would have, and costs the other
ports at most the one cycle of its pick.

A port picked for its parked reads hands one of them off in two further steps.
In the next cycle the pool chooses the port's oldest parked read whose slot has
room, and in the cycle after that the read goes to the load register if its
slot still has room and otherwise stays parked. The choice takes a cycle of its
own because the age order of eight entries and the room of each do not fit in
the pick's cycle. The pick rests from the cycle after it until the counts have
taken the hand-off, three cycles, and parked reads leave seldom enough for that
not to matter. The pool keeps the arrival order of its eight entries in an age
matrix, written when decode writes an entry. The pick sees the parked reads of
each port by slot from a register, a cycle late. A read parked in the last
cycle is missing there, which is harmless because its port has no head to pass
it with until the next cycle.

A parked read keeps its pool entry and its upstream non-posted credit, and it
is never answered with an error. Once its slot has room it is handed off before
every later read of its port. Between ports the pick stays round robin, so it
leaves at the latest the third time its slot has room while its port's offer
register is free. Reads in a tracker's stage are counted already and never wait
for a cap, so the stage keeps its order, and the port's completions leave in
the order of hand-off (see Ordering).

Reads for a port that is down
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read for a port that is down or disabled must get its CA whatever its
requester's count, or a cap of 0, or a count held up by reads on the healthy
ports, would keep the read and its host credit for good. Such reads are
therefore marked, and a marked read has room whatever its count. The pool
registers decode's view of each port's state once more, and a read that it
picks while that register shows the port down or disabled is marked. This is
the same as marking a read as decode writes it into the pool while it sees the
port down, marking every read of the port in the pool, parked or not, when
decode sees the loss, and clearing the marks when decode sees the port up, with
the marks registered. The pick of the cycle in which decode sees a change still
uses the old state. A read that this pick parks has room in the next cycle, and
a read that it hands off unmarked reaches a port that is down and gets its CA
from the stage, as in release 1.0.

A marked read is handed off at once and answered with the CA of a down port
(error code 0x4). The reads that were in the pool when decode saw the loss are
among the requests that the sweep owes and are answered within 20 µs. A read
that arrives later is answered once the sweep has ended, as in release 1.0.
Marked reads do count, so a count can stand above its cap until their CAs are
sent.

The mark travels with the read beside its slot, through the load and offer
registers to the tracker, and a marked read never takes a tag (see Tracker). A
marked read can still reach a tracker whose port has come up. Decode sees a
port come up one cycle after the tracker does, and a read can wait in the pool
until its frame commits. The merge then answers it as if it were down, once it
holds no read of its own (see Merge). The requester caps document works through
why, under Reads for a port that is down. Every marked read thus gets its CA and its count its end, and no marked
read ever reaches an endpoint.

Hold mask
~~~~~~~~~

The mask has one bit per table entry and one for the unlisted group. Bit e is
set while entry e is valid, its cap-on bit is set, and its slot has no room or
one of its reads is parked. Bit 8 follows the same rule without a valid bit.
Counting the parked reads keeps a bit set from the end that makes room until a
parked read has taken that room, instead of letting it fall and rise again
around every such hand-off, each time inviting a read that could only park.
Decode registers the mask beside the counts, and HOLD_MASK shows it whether or
not it is sent.

The upstream link carries the mask in control frame header bits [7:0] and [20]
(see Frames) while HOLD_CONTROL bit 0 is set, by the rules under Transmitter.
The bit is clear after reset, so a bridge of release 1.1 puts exactly the
frames of release 1.0 on the wire until software sets it. Software must set it
only towards a far end of release 1.1 or later, because a receiver that checks
these bits as those of release 1.0 do takes a nonzero mask as a framing error.
The mask passes the upstream link layer's input register and the two registers
of the header fields, as our ack and limits do, so a control frame can carry a
change six core cycles after the pick or the port's end report that caused it.

A far end that honours the mask takes it from every control frame whose CRC
passes, in wire order, and counts it as zero from the start of data mode. It
keeps its own copy of the table's IDs and valid bits, places each of its
requesters by the bridge's rule. It starts no new read of a held requester in
a frame that it begins once the control frame has reached it and the time that
Link rates and latencies allows a sender to act on a header has passed. The time from a change to the far end acting on it, the reads that park
when a bit rises, and what a far end that ignores the mask gets are derived in
the requester caps document under Hold mask. The bridge checks every read
itself, so the caps stay exact whatever the far end does.

Credits and share
~~~~~~~~~~~~~~~~~

Parked reads keep their upstream non-posted credits, and the promise to the
other requesters holds while at most two are parked on average (see Credit
loops). With a far end that honours the mask, reads park only in the short
spells after a bit rises, at most 7 less the other reads that hold credits and
fewer in the promised mix (see Known weaknesses), so the promise holds. With
one that ignores it, the promise holds only for caps that do not bind. The
bridge cannot hold more reads than the credits it grants, because every read
stored beyond them would be one more request that the lost-link sweep owes. An
error completion for a read over its cap is ruled out too, as the requirement
asks for a cap and not for a refusal.

A port carries its 1.02 Gb/s only while its endpoint always has a read to
answer, which takes about 11 reads per port (see Tags and reorder buffer), 33
for the three. R requesters that each send evenly to the three ports therefore
need a cap of ceil(33 / R) each.

.. table:: Cap enough for the promised mix

   ==========  ==  ==  ==  ==  ==  ==
   Requesters  1   2   3   4   6   8
   Cap each    33  17  11  9   6   5
   ==========  ==  ==  ==  ==  ==  ==

The sum of the caps is no limit of its own, and caps that add up to more than
132 are allowed. With a far end that honours the mask, a requester at its cap
is sent nothing until its bit has fallen and the far end has taken that. Four
requesters capped at 9 each get a read about every 5.5 µs in the promised mix,
so such a hold costs a requester about a third of a read, which the margin of
9 over 8.25 covers.

The caps add no owed request to the lost-link sweep, and changes of the mask
wait while an error output of a port holds a completion or a port sweeps (see
Lost-link sweep and the limit clamp).

Timing and size
~~~~~~~~~~~~~~~

The cap is checked in the pool's pick, four or more core cycles before the
tracker's allocation stage. Each port's head keeps its zero-posted flag and its
slot, binary and one-hot, in registers of their own, loaded as the head is
fetched, so the pick selects nothing by the head's index, and its room is the
one-hot slot ANDed with the room flags. The pick ends in the same registers as
in release 1.0, so a read that is not at its cap is handed off in the same
cycle, and neither direction gains a core cycle. The counts' adders and
compares and the hold flags run from registers to registers beside the pick.
The ends, slots, marks, mask and table cross between the ports, the register
file, decode and the upstream link layer through registers at both ends, so
every new path between units has a whole cycle. The time that a parked read
waits for its cap counts in its request latency and in the request histogram. A
completion can wait for one control frame of the mask, but only when the mask
changes, which it never does with the table at reset. Closure out of context
is recorded in the requester caps document under Timing and latency.

The change may grow the trackers and the arbiter by a tenth. On the synthesized
netlist of 042c604, whose RTL is that of 9befe69, they take 22,759 logic cells
(``make unit-table``), so the budget is 2,275. Every cell that the change adds
counts against it, wherever it lies, so the growth is the total row of the unit
table against the netlist of 9befe69. The synthesized netlist of 92a72e3
(``make synth``, then ``unit_table.py --base`` with the netlist of 9befe69)
grows by 2,153 logic cells, 95% of the budget. Its breakdown by unit and the
estimate made before the RTL are in the requester caps document under Size. No
pin moves, and constraints/bridge.lpf stays as it was frozen.


Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously in its own clock. No port accepts a transfer while the logic
behind it is in reset. Every crossing refuses transfers while its far side is in
reset, the asynchronous FIFOs by showing full to the writer and empty to the
reader.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 26 56

   * - Domain
     - Asserted by
     - Effect
   * - core_clk
     - board reset, core PLL out of lock
     - Queues, trackers, reorder buffers, arbiter and all four link layers restart. Every link retrains with flush, so endpoints drop the reads they hold and the host learns that no completion will come for requests it sent before. Register contents are kept.
   * - tx_sclk
     - board reset, transmit PLL out of lock
     - All transmit gearboxes and forwarded clocks stop and the core-to-PHY FIFOs show full. The link layers take the fall of tx_in_data_mode as a loss of all four links, with the effects described under Lost link, and every far end sees its clock stop and retrains. The core keeps its state.
   * - rx_sclk[i]
     - board reset, receive clock absent, retraining of link i
     - The capture logic of link i restarts, rx_trained drops and its FIFO shows empty. The link layer declares link i lost, with the effects of a downstream or upstream link loss.
   * - reg_clk
     - board reset
     - Registers return to their reset values. The SPI port ignores the bus and drives MISO low, and in-band BAR0 accesses wait in decode until the register file is out of reset. The core keeps routing with its copy of the old configuration while reg_clk is in reset and takes the reset values as soon as it ends, which turn every port window off, so the host must program the windows again.

The receive capture logic runs on the CLKDIVF output and is timed and simulated
with that divided clock and its phase against rx_eclk, never with an ideal
150 MHz clock.


Latency
-------

Request latency runs from the last bit of the frame that carries the request at
the upstream receive pins to the first bit of the frame that carries it at the
downstream transmit pins. Completion latency runs from the last bit of the frame
that carries the last needed piece at the downstream receive pins to the first
bit of the frame that carries the completion at the upstream transmit pins. The
last needed piece is the last to arrive of the pieces of this completion and of
every earlier completion of the same port. Neither figure includes the
serialization of the forwarded frame. Both are measured in simulation per port.
The histograms count the part inside the core, in core cycles, from the commit
of the carrying frame to the output link taking the first beat of the
descriptor, as the interface document gives in detail.

The targets are 500 ns for a request and 800 ns for a completion. The idle and
loaded figures are derived in the section on sizes and margins.


Sizes and margins
-----------------

Link rates and latencies
~~~~~~~~~~~~~~~~~~~~~~~~

A downstream link carries 2 x 600 Mb/s = 1.2 Gb/s, 150 MB/s or 6.67 ns per
byte. The upstream link carries 3.6 Gb/s, 450 MB/s or 2.22 ns per byte. A
512-byte frame lasts 3.41 µs downstream and 1.14 µs upstream. A 280-byte frame
(one 256-byte write or completion) lasts 1.87 µs downstream and 0.62 µs
upstream. One stream word lasts 26.7 ns downstream and 8.9 ns upstream.

The bridge's own link latencies come from the latency budget at the end of this
section. Its receive latency, from the last bit at the pins to the frame's
commit, is 0.20 µs upstream and 0.23 µs downstream. Its transmit latency, from
the link layer taking a beat to the first bit at the pins, is 0.11 µs upstream
and 0.14 µs downstream, with the PHY's input register. A far header's fields
and our receiver's own fields reach our transmitter 0.02 µs (two core cycles)
after the receiver has them (see Transmitter). For the far ends we assume
0.15 µs to receive, 0.09 µs to transmit and 0.05 µs for a sender to act on a
header.

Payload rate
~~~~~~~~~~~~

The customer's figure of 3.2 Gb/s is 3.6 x 128 / 144, 128-byte pieces behind a
16-byte descriptor with no framing. Framing adds 8 bytes per frame. Three
144-byte pieces fill a 440-byte frame and a fourth does not fit, so aligned
128-byte pieces carry 1.2 x 384 / 440 = 1.047 Gb/s per port, 3.14 Gb/s for
three ports. The 3.2 figure is therefore 2% high, and the promise of 3.0 is what
we check.

A 512-byte read at an address that is not a multiple of 128 comes back in five
pieces, 592 bytes of TLPs for 512 of payload (for example 64, 128, 128, 128 and
64 bytes). Without packing each piece would take its own frame and the port
would carry 1.2 x 512 / 632 = 0.972 Gb/s. With packing under load, a frame
closes only when the next TLP does not fit, so it holds at least
504 - 144 + 4 = 364 bytes of TLPs and the framing costs at most 8 / 364 = 2.2%.
The port then carries at least 1.2 x 512 / (592 x 1.022) = 1.016 Gb/s, and
1.019 Gb/s for the packer's usual order at every dword alignment. Three ports
carry 3.05 to 3.06 Gb/s.

.. table:: Completion direction, per port and for three ports

   ======================================  ===============  ==============  ============
   Traffic                                 Without framing  With packing    Three ports
   ======================================  ===============  ==============  ============
   512-byte reads, aligned to 128          1.067            1.047           3.14
   512-byte reads, any dword alignment     1.038            1.016 to 1.019  3.05 to 3.06
   256-byte reads, aligned to 128          1.067            1.047           3.14
   256-byte reads, not aligned to 128      1.011            0.993           2.98
   128-byte reads, random dword alignment  0.963            0.947           2.84
   ======================================  ===============  ==============  ============

Figures are Gb/s of payload. Unaligned 256-byte reads come back in three pieces,
304 bytes of TLPs for 256 of payload. With no framing at all they would carry
3.03 Gb/s and just meet the promise, and it is the framing that puts them 0.7%
short.

The table counts no control frames, which holds only while acks ride in frame
headers. Under the ack rule of the Transmitter section a link is in one of two
steady states. While every TLP frame of the endpoint starts with a newer ack,
which the bridge's write frames (one every 1.9 µs) make the usual case, each
frame's ack advance lets the next frame carry the ack, and no control frame
goes out. Once a control frame has carried the ack, for example after a pause
in the endpoint's traffic, the TLP frame right behind it has nothing newer to
carry. At its end the last advance lies a whole frame ago, 2 to 3.4 µs and more
than T_land, and the pending ack is older than T_due, so another control frame
goes out and the state repeats. It ends only when a bridge frame lands inside
the 53 ns of a control frame. In that state each TLP frame of some 450 bytes
costs 8 bytes more, 1.8% of the link, and the 1.016 to 1.019 Gb/s of packed
512-byte reads fall to 0.998 to 1.001 Gb/s per port, 3.00 Gb/s for three ports
with nothing to spare.

The rate cases print every stream word of every link by use. In tb_rate_short
(seed 32, 60 µs, ``make tb-case CASE=tb_rate_short`` at 0739c06) every endpoint
stays in the second state, with 1.5 to 2.0% of its link in ack control frames
and 0.995 to 1.004 Gb/s of payload. In tb_rate_full (seed 50, at 0739c06) no
endpoint sends an ack control frame in the 1 ms window, and every endpoint link
carries 1.020 Gb/s of payload (85.0% of its words, against 1.019 predicted
above). With the window opened after 50 µs instead, endpoint 0 still spends
0.5% of its link on acks. The bridge itself is always in the second state on
the downstream links, whose write frames (1.87 µs) are longer than T_land and
whose T_due is 0 (see below).

The request direction carries the writes and the read requests. 3.0 Gb/s of
256-byte writes is 1.465 million writes per second in 280-byte frames (two
272-byte TLPs do not fit one frame), 3.28 Gb/s on the upstream wire. Reads of
512 bytes at 3.0 Gb/s add 0.73 million 16-byte requests per second, 0.094 Gb/s
packed into write frames or 0.141 Gb/s in frames of their own. The upstream
receive link is then 94 to 95% busy. Each downstream link gets a third of this,
94 to 95% of 1.2 Gb/s, and the bridge's own ack control frames on top. Because
the bridge stays in the second ack state there, it sends one 8-byte control
frame for each completion frame of the endpoint. A busy endpoint packs about
440 bytes of TLPs into a frame, so a 512-byte read costs 592 / 440 = 1.35
control frames, 1.8% of the link, and a downstream link is 96 to 97% busy at
the promise. An endpoint with time to spare sends the pieces of the reads that
came in one bridge frame together, one frame for a 256-byte read and one for
two 128-byte reads. With the host offering writes as fast as the links take
them, each downstream link then carries at most
1.2 x 256 / (280 + 256 / R x (16 + 8 n)) Gb/s of writes, for R-byte reads
packed behind them and n endpoint frames per read. For three ports that is
3.14 Gb/s with 512-byte reads, 3.03 with aligned and 3.06 with unaligned
256-byte reads (n = 1 and 0.69) and 2.88 with 128-byte reads (n = 0.5), below
the upstream link's 3.20, 3.11 and 2.95 Gb/s in every case. The rate cases at
0739c06 measure the control frames at 1.7 to 1.8% of the link for 512-byte and
unaligned 256-byte reads, 2.6% for aligned 256-byte reads and 2.2 to 2.3% for
128-byte reads, and tb_rate_full measures 3.144 Gb/s of writes with every
downstream link 100% busy.

The upstream transmit link carries the merged completions. An aligned 512-byte
read returns as two 272-byte completions, 91% of the link at 3.0 Gb/s. An
unaligned one returns as three completions, 560 bytes of TLPs, which is 95% when
every completion takes its own frame and 93% with packing. Two costs come on
top. A frame of an odd number of words ends in an IDLE word, because every
frame starts on a beat boundary, and the bridge sends control frames for acks
and for the host's returned credits. In tb_rate_full they take 0.42% and 0.40%
of the link, which is 94.7% busy and idle for the rest.

With 128-byte reads the request direction fails. 3.0 Gb/s of 256-byte writes
plus 3.0 Gb/s of 128-byte reads is 2.93 million read requests per second, and
the upstream receive link needs 3.84 Gb/s (107%) with reads in their own frames,
3.66 Gb/s (102%) packed. The credit loops below leave this mix little margin.

The 3.0 Gb/s promise each way, with traffic spread evenly over the three ports,
therefore holds for 256-byte writes together with 512-byte reads at any dword
alignment. It also holds with 256-byte reads aligned to 128 bytes, whose 1.465
million requests per second bring the upstream receive link to 96% packed or
99% in frames of their own. It does not hold for 256-byte reads at other
alignments (2.98 Gb/s) nor for 128-byte reads, which fall short on the links
and come close to binding the credit loops below. An endpoint locked into ack control frames leaves
the promised mix exactly 3.00 Gb/s, with no room for keepalives or gaps.

The rate is measured in simulation over a window of 1 ms that opens after
600 µs of traffic. The host sends the three ports the same requests in turn,
one request per port at a time, so the load is even over the ports at every
moment, and it asks for as many bytes as it writes. The testbench counts the
payload of every write and completion whose frame ends at the far-end receive
pins inside the window.

The warm-up is set by the slowest thing that settles, which is not a credit
loop. In the promised mix the host offers reads as fast as the downstream links
take writes, 1.048 Gb/s per port, while an endpoint link returns at most
1.020 Gb/s, so reads pile up at the endpoints by about 3.5 KB per ms per port
until the port's limit stops them. Our endpoints work on their four oldest
reads at once, and the bridge holds the pieces of the later ones until the
oldest is complete. With fewer than four reads waiting at an endpoint it holds
less. After 50 µs of traffic an endpoint holds 0.2 to 1 KB, and in the 1 ms
after that the completion payload held between the endpoint's pins and the
host's rose from 0.3 to 0.5 KB to 2.0 to 2.3 KB per port (tb_rate_full, seed
50, with a 50 µs warm-up at 0739c06). That rise came straight off the count,
1.3 to 1.6% of each port's completions. The host counted 0.998 to 1.007 Gb/s
per port while the endpoint links carried 1.015 to 1.020, so the rise was most
of the shortfall against the 1.016 to 1.019 Gb/s above. Four reads are 2 KB,
which an endpoint holds after about 0.6 ms, hence the 600 µs.

The longer warm-up removes only part of that loss. Over four seeds
(tb_rate_full, seeds 50, 60, 61 and 62, at 0739c06) every endpoint link
carries 1.020 Gb/s of payload, and the host counts 3.006 to 3.023 Gb/s, 1.2 to
1.8% under the 3.06 Gb/s of the three links, because the held payload keeps
growing while the endpoints' backlog does. On every port of seeds 50, 60 and 61
its mean over the second half of the window lies 0.1 to 1.1 KB above its mean
over the first half, about 1 KB per ms per port (at e4bc73b). It grows only
while the endpoints interleave their reads. With endpoints that answer in order
(EP_INTERLEAVE=0, seeds 50 and 60) it stays at 0.3 KB per port and the host
counts 3.061 and 3.062 Gb/s, the completion table's figure. With interleaving,
a merged completion waits 2.4 µs in the reorder stage and 4.1 µs in the
upstream link layer on average, against 0.47 and 0.52 µs in order, while the
upstream link is idle 5.3% of the time. Why the held payload then keeps growing
has not been traced. Until it is, the steady rate of the promised mix is known
only to lie between the host's count and the 3.06 Gb/s of the endpoint links,
and the rate cases print both, the second as the payload counted in words at
the far end of each link.

Payload is in flight at both edges of the window, so the count differs from the
steady rate by the change of that payload across the window. At the default
limits the change can reach 44 reads of 512 bytes per port and the writes that
the credits allow, about 75 KB, against the 375 KB that 3.0 Gb/s carries in
1 ms. The testbench therefore measures the payload in flight
at both edges and fails a run in which it falls by more than 1% of the bytes
counted. Only a fall can raise the count above the rate carried in a steady
state, while a rise means that the bridge takes requests faster than it answers
them and the count is already on the low side. With that check the window is
long enough once it holds enough requests to average the packing at random
alignments, and 1 ms holds about 730 reads and 1,460 writes. A shorter window of
60 µs, opened after 50 µs of traffic, runs in CI and accepts a fall of up to 5%. Over 60 µs the held payload
moves the count of a port by up to 0.5 Gb/s, so the short case shows that the
rates are in place but cannot tell 3.0 from 3.05 Gb/s.

The requester caps change no frame while HOLD_CONTROL bit 0 is clear, and with
the table at reset no read parks and the mask never changes, so every figure
of this section holds for release 1.1 as it stands. With the mask sent, each
change of it costs one control frame of 8 bytes on the upstream transmit link,
at most one per TLP frame, in time that the completions leave idle. A change
needs a hand-off that brings a count to its cap or an end that takes it below,
so with caps that seldom bind such frames are rare. Their cost is worked out in
the requester caps document under Timing and latency.

A mix inside the promise passes at 3.0 Gb/s or more each way. A mix outside it
passes when each direction lands between 90% and 103% of its own bound. The
writes are bounded by the lower of the upstream link,
3.6 / (280 / 256 + 16 / R) Gb/s, and the three downstream links with the
bridge's ack control frames as given above, which are the lower in every mix.
The completions are
bounded by the lowest of the three-port figure of the completion table and the
two credit loops below at their mean length. For 128-byte reads the loops allow
3.29 Gb/s upstream and 3.16 Gb/s at the endpoints, so the completion table's
2.84 Gb/s is the bound. At their worst length the same loops would allow only
1.34 and 2.23 Gb/s. The endpoint's worst loop was the bound before, and the
measured rate exceeded it by 20 to 24%.

Credit loops
~~~~~~~~~~~~

A credit comes back in the next header of its class. A TLP frame carries the
posted limit only on even sequence numbers and the non-posted limit only on odd
ones, and the far end believes a header only when the frame's CRC passes. In the
worst case a slot is freed just after a header of its class left, so the news
waits for the rest of that frame, one frame of the other class and the whole
frame that carries it, three frames in all. On average the slot is freed
halfway through the frame in progress and the next frame is of its class half
the time, so the news waits two frames. A control frame carries both limits, so
on a link locked into ack control frames (see Payload rate) the news leaves at
the next frame boundary, half a frame on average. Idle links return credits in
the keepalive control frame within 1 µs. The loops below use the latencies given
under link rates, and the worst case unless they say otherwise.

The bridge's own credit check is registered (see Credits). It still uses every
slot an endpoint grants. A returned credit reaches it three core cycles after
the header is believed and the request it releases is stored one cycle later,
44 ns in all, which the endpoint rows add. The upstream rows add the 0.02 µs
in which our own limit reaches the transmitter.

.. list-table:: Credit loops at 3.0 Gb/s
   :header-rows: 1
   :widths: 26 32 10 12 10 10

   * - Class
     - Loop
     - Rate
     - Slots needed
     - Slots granted
     - Margin
   * - Upstream posted, 256-byte writes
     - 0.62 frame + 0.20 + 0.08 decode + 0.02 + 0.11 + 3 x 1.14 + 0.15 + 0.05 = 4.65 µs
     - 1.465 M/s
     - 6.8, plus about 3 waiting for their ports
     - 15
     - 5.2
   * - Upstream non-posted, 512-byte reads
     - 4.65 µs
     - 0.73 M/s
     - 3.4
     - 7
     - 3.6
   * - Upstream non-posted, 128-byte reads
     - 0.69 frame + 0.09 + 0.20 + 0.21 decode and order + 2 x 0.34 + 0.11 + 0.15 + 0.05 = 2.18 µs mean, 5.37 µs worst
     - 2.93 M/s
     - 6.4 mean, 15.7 worst
     - 7
     - 0.6 mean, short worst
   * - Endpoint posted, 256-byte writes
     - 1.87 frame + 0.15 + 0.1 endpoint + 0.09 + 3 x 3.41 + 0.23 + 0.05 + 0.04 = 12.76 µs
     - 0.49 M/s
     - 6.2
     - 8
     - 1.8
   * - Endpoint non-posted, 512-byte reads
     - 12.76 µs
     - 0.24 M/s
     - 3.1
     - 8
     - 4.9
   * - Endpoint non-posted, 128-byte reads
     - 0.84 wait + 1.97 frame + 0.13 + 0.15 + 0.1 endpoint + 0.09 + 2 x 2.1 + 0.23 + 0.05 + 0.02 = 7.78 µs mean, 11.0 µs worst
     - 0.98 M/s
     - 7.6 mean, 10.8 worst
     - 8
     - 0.4 mean, short worst

The endpoint's time to free a slot (0.1 µs) is assumed. The promised mix fits
every loop, with the least margin (1.8 slots) on the endpoint's posted credits.

The mean loops of 128-byte reads take the mix as it runs. The host packs a
write and two reads per port into frames of 312 bytes (0.69 µs). Decode and the
wait for the earlier write to the same port take 0.21 µs, the stage table's
mean for a read request in tb_rate_read128. The bridge sends each merged
completion of 144 bytes in its own cut-through frame of 152 bytes (0.34 µs).
Downstream, a read finds a write frame half done on a 90% busy link (0.84 µs)
and leaves packed behind the next write (296 bytes, 1.97 µs), and the
endpoint's completion frames hold about 320 bytes (2.1 µs) because its queue
runs short in this mix. 128-byte reads at 3.0 Gb/s then fit both loops on
average, by 0.6 and 0.4 slots, and fit neither at its worst. The loops allow
7 / 2.18 µs x 128 bytes = 3.29 Gb/s upstream and
3 x 8 / 7.78 µs x 128 bytes = 3.16 Gb/s at the endpoints, both above the
completion table's 2.84 Gb/s, which is therefore the bound of this mix. With so
little margin the loops still stall the host in their slow phases. In
tb_rate_read128 (seed 51, at 0739c06) the host's non-posted credit ran out
27% of the time, and the testbench measured loops of 2.17 µs upstream and
3.9 to 4.0 µs at the endpoints, as the mean of the slots in use over the rate of
requests. The endpoint loops come out shorter than 7.78 µs because every
endpoint was locked into ack control frames, which carry its credits at the
next frame boundary (about 4.7 µs by the terms above). That loop counts from
the request's entry into the link layer, so on a saturated link it also holds
the wait for the wire. In tb_rate_full, whose downstream links are 100% busy,
the endpoint's posted slots all show in use 85% of the time for that reason,
and the writes are held by the link and not by the credits. The upstream loops
of that case are longer than the table's too, 7.3 µs posted and 6.6 µs
non-posted with 11.2 of 15 and 5.1 of 7 slots in use, because every request
waits in the bridge's queues for a full downstream link before its slot is
freed. The host then waits for a non-posted credit 15% of the time, which
costs nothing while the downstream links hold the rate.

A read parked at its requester's cap keeps its upstream non-posted credit until
it is handed off, so k parked reads leave the other requesters 7 - k. On the
measured loop of 6.6 µs, not the 4.65 µs of the table, which leaves out the wait
behind posted writes, the promised mix needs 0.73 M/s x 6.6 µs = 4.8 credits on
average. Five credits carry 5 / 6.6 µs x 512 bytes = 3.10 Gb/s and four carry
2.48 Gb/s, so the promise to the other requesters holds while at most two reads
are parked on average over a loop. How many park is under Credits and share.

Retry buffers
~~~~~~~~~~~~~

A frame stays in the retry buffer until its ack is believed. The replay timer
counts from the later of the end of the oldest unacknowledged frame and the last
advance of the ack, so an ack that rides in a frame is in time in both cases of
the Transmitter section. After an advance, the next frame starts within T_land
and lands within T_land, a 512-byte frame and the beats of it queued for the
PHY, 0.8 + 3.41 + 0.53 = 4.74 µs downstream and 1.4 + 1.14 + 0.18 = 2.72 µs
upstream, since both frames take the same path. An ack due for at most T_due
lands after the far transmit latency, our receive latency, the path of our ack
to our transmitter, T_due, a 512-byte frame, the queued beats, our transmit
latency and the far receive latency, 0.09 + 0.23 + 0.02 + 0.2 + 3.41 + 0.53 +
0.14 + 0.15 = 4.77 µs downstream and 0.09 + 0.20 + 0.02 + 0.8 + 1.14 + 0.18 +
0.11 + 0.15 = 2.69 µs upstream. The same sums hold with the roles swapped,
since the far ack then takes the same 0.02 µs to reach our transmitter.
Otherwise a control frame carries the ack. The worst case is then an ack that
falls due just after the sender began a 512-byte frame that did not advance the
ack, 0.09 + 0.23 + 0.02 + 3.41 + 0.05 + 0.53 + 0.14 + 0.15 = 4.62 µs
downstream and 0.09 + 0.20 + 0.02 + 1.14 + 0.02 + 0.18 + 0.11 + 0.15 =
1.91 µs upstream. T_replay (5 µs and 3 µs) is longer in every case, so a
healthy link never replays by timer, with at least 0.23 µs to spare downstream
and 0.28 µs upstream. Without the control frame the ack could wait for a whole
second frame of 512 bytes (7.42 µs downstream), past the timer. A far frame that
advanced the ack but failed its CRC restarts no timer, and a replay that may
follow is harmless.

When the far end's frames are as long as ours, as with 512-byte frames both
ways on a downstream link, T_due is too short for them to carry the ack and a
control frame follows nearly every frame, 8 bytes in 520 or 1.5% of the link.
The one-link test (``make linkit-test``, case traffic, seed 1, at 44a6ad5)
counts 37 control frames for 37 TLP frames there and none for 114 TLP frames on
the host link, where the earlier rule sent 112 for 112.

.. table:: Retry buffer demand

   ==========================================  ==============================  ========
   Case                                        Downstream                      Upstream
   ==========================================  ==============================  ========
   Bytes sent in the ack time, plus one frame  1,228                           1,736
   Bytes sent in T_replay, plus one frame      1,262                           1,862
   Frames of 24 bytes sent in the ack time     30, and at most 16 by credits   52
   Frames of 24 bytes sent in T_replay         32, and at most 16 by credits   57
   ==========================================  ==============================  ========

Every case fits the limit of 64 unacknowledged frames. A downstream transmitter
sends only requests and never has more than 8 posted and 8 non-posted TLPs
uncredited, so at most 16 frames and 2,368 bytes (8 writes of 272 bytes and
8 reads of 16, with headers), inside its buffer of 4 KB. Its retry table
therefore holds 16 frames, and a transmitter whose table is full waits for
an ack, so a far end that grants more slots slows the link but loses nothing.
The upstream transmitter sends completions, which have no credit, so its
table holds 64 frames and its bound is the byte demand above, about 1.9 KB
against a buffer of 8 KB.

Tags and reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~

At 1.0 Gb/s of 512-byte reads a port issues a read every 4.1 µs. A tag lives
from allocation until the last merged completion leaves, about 1.87 (behind a
write) + 0.46 + 1.0 (endpoint service, assumed) + 4.03 (five pieces on the
link) + 0.50 + 1.87 (three upstream completions) = 9.7 µs, so 2.4 reads are
outstanding, plus up to 8 waiting at the endpoint for its non-posted slots.
About 11 tags are in use at full rate, well inside the default limit of 44.

With the largest reservation of 65 words, a reorder buffer holds
6,144 / 65 = 94 reads of 512 bytes. At the default limit a port reserves at most
44 x 65 = 2,860 words, less than half its buffer, so a read never waits for
space. A port given more than 94 of the 132 that the three limits may add up to
can fill its buffer with 512-byte reads. Its next read then waits for space,
which the allocation rule allows, and nothing else changes.

Hunt deadline
~~~~~~~~~~~~~

The hunt deadline must cover the recovery from one bit error at full load both
ways, from the entry into hunt to the good CRC of the control frame that follows
the sender's resync run. We take the worst case of the review. Port 0 is busy in
both directions with frames near 512 bytes and one bit error spoils a completion
frame. When the bridge's receiver enters hunt, its transmitter has just begun a
512-byte frame.

.. table:: Recovery from one bit error

   ========================================================  ===============  =============
   Step                                                      Downstream (µs)  Upstream (µs)
   ========================================================  ===============  =============
   Our transmitter finishes its frame                        3.413            1.138
   Control frame with the NAK                                0.053            0.018
   Our transmit latency and the far receive latency          0.278            0.248
   Far transmitter abandons its frame, its transmit latency  0.090            0.090
   Our PHY and FIFO latency for the R words                  0.201            0.178
   68 R words                                                1.813            0.604
   Last 4 R words, a gap of 2 cycles, the control frame      0.182            0.076
   Our framer and CRC check of the control frame             0.067            0.056
   Total                                                     6.10             2.41
   Deadline, margin                                          8, 1.90          4, 1.59
   ========================================================  ===============  =============

Three rules of the transmitter matter here. If the far end finished its frame
instead of abandoning it, 3.41 µs would be added (9.51 µs downstream). If the
NAK waited for the next TLP frame and its CRC, another 3.36 µs would be added
(9.46 µs). Without the control frame after the resync run, the deadline would
end only at the CRC of the replayed frame, up to 3.41 µs later again. Each of
these would take a healthy port down on one bit error, which is the failing
case of the review.

Because every control frame of the hunt round carries the NAK, a lost NAK costs
one control frame, 0.05 µs downstream. The replay timer stays as the backstop
for a NAK that never gets through. The oldest unacknowledged frame is then the
bad one, which left the sender 0.32 µs before our receiver entered hunt (the far
transmit latency and our receive latency). On an idle link the control frame
after the resync run is then checked 5 - 0.32 + 0.09 + 1.81 + 0.20 + 0.18 + 0.07
= 7.03 µs after the hunt began, inside 8 µs, and upstream 3 - 0.29 + 0.09 + 0.60
+ 0.18 + 0.08 + 0.06 = 3.72 µs against 4 µs. When the sender is busy it first
finishes its frame, up to 3.41 µs more, and the deadline expires. That takes a
second fault in the same recovery.

With the roles swapped the same steps give the recovery of the far receiver,
which the one-link test measures. Our transmitter then abandons its frame, and
the beats of that frame already queued for the PHY still go out ahead of the
resync run. They are at most 10 beats, 8 in the transmit PHY's beat FIFO, 1 in
the link layer's output queue and 1 being serialized, which take 0.533 µs
downstream and 0.178 µs upstream.

.. table:: Recovery of the far receiver from one bit error

   ========================================================  ===============  =============
   Step                                                      Downstream (µs)  Upstream (µs)
   ========================================================  ===============  =============
   Far transmitter finishes its frame                        3.413            1.138
   Control frame with the NAK                                0.053            0.018
   Far transmit latency and our receive latency              0.320            0.290
   Beats of our abandoned frame queued for the PHY           0.533            0.178
   Our transmit latency and the far receive latency          0.280            0.250
   68 R words                                                1.813            0.604
   Last 4 R words, a gap of 2 cycles, the control frame      0.182            0.076
   Far framer and CRC check, taken as ours                   0.067            0.056
   Total                                                     6.66             2.61
   With a lost NAK, one more control frame                   6.71             2.63
   Deadline, margin with a lost NAK                          8, 1.29          4, 1.37
   ========================================================  ===============  =============

This table corrects an earlier derivation, which took our transmit latency
from an empty PHY FIFO and left out the queued beats. It gave 5.88 µs
downstream (5.93 µs with a lost NAK) and 2.30 µs upstream, and the one-link
test measured 6.4 µs for a lost NAK on two lanes against it. The figures with
the control frame after the run still leave more than 1.2 µs to the hunt
deadline on both kinds of link. The 20 µs lost-link sweep does not change,
because its slowest detection, the failed transmit pair, waits for the far
end's hunt deadline and not for a recovery, and the queued beats of a frame in flight are part of that frame's
time on the wire, which the sweep already counts.

Mutual hunt
~~~~~~~~~~~

Both receivers of a link hunt at once when bit errors spoil a frame in each
direction within about one frame time. Each transmitter then sends into a
receiver that discards everything, its NAKs included. If a hunting transmitter
sent only control frames, neither receiver would ever see a resync run, and
both would wait until their deadlines took the link down. The far-end model
showed this stall. The hunt round of two control frames and a resync run of 72
words ends it, because each receiver then finds a resync run within one round,
2.03 µs on two lanes (16 + 288 bytes) and 0.68 µs on six.

On two lanes the far-end model measured mutual hunts of up to 7.68 µs. Our
receiver hunts while our transmitter finishes its frame (3.41 µs) and sends one
round (2.03 µs), whose resync run brings the far receiver back. The far end
then reads our next NAK (0.1 µs) and replays behind a resync run of its own
(1.92 µs). These terms add up to 7.46 µs, and the link latencies make up the
rest. The deadline ends only at the good CRC of the control frame behind the far
end's run, 0.25 µs later (the last 4 R words, the control frame and the CRC
check), so this case takes 7.93 µs. The downstream deadline is 8 µs so that it
passes, with 0.07 µs to spare. On six lanes the same terms give 1.14 + 0.68 +
0.1 + 0.64 + 0.13 = 2.69 µs against 4 µs. The current self-tests of the models, with the two errors 400 ns
and 1,400 ns apart, hunt for at most 5.23 µs on two lanes and 1.81 µs on six.

Lost-link detection
~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst detection of a downstream link loss
   :header-rows: 1
   :widths: 40 46 14

   * - Failure
     - Detection
     - µs
   * - Receive clock stops
     - 1 µs after the last toggle of rx_sclk / 16 (53 ns apart), with synchronization
     - 1.08
   * - Link silent
     - 4 µs without a sign of life
     - 4.0
   * - Endpoint resets or retrains
     - Its frame in progress 3.41, TS started within 0.1 and seen 0.35 later
     - 3.86
   * - Receive pair fails (endpoint to bridge)
     - Frame in progress 3.41, receive latency 0.23, hunt deadline 8 from the first entry into hunt
     - 11.64
   * - One receive lane stuck at one
     - As a failed receive pair. The receiver leaves hunt at each resync run and fails on the next frame, but no frame passes its CRC, so the deadline of the first entry expires
     - 11.64
   * - Transmit pair fails (bridge to endpoint)
     - Damage seen by the endpoint at the end of a 512-byte frame 3.41, its hunt deadline 8 from its first entry into hunt, its TS started within 0.1 and seen 0.35 later
     - 11.86
   * - One transmit lane stuck at one
     - As a failed transmit pair. The endpoint's receiver loops through hunt in the same way, and its transmitter stays in the hunt round, so its TS still starts within 0.1
     - 11.86
   * - Replays make no progress
     - 4 x (5 + 1.92) at least
     - 27.7

The failed transmit pair is the slowest case that the 20 µs bound must cover,
and we take it as 11.9 µs. It relies on the endpoint retraining as soon as its
hunt deadline expires, which runs from its first entry into hunt until a frame
with a good CRC, on its TS starting within one control frame as described under
Retraining, and on our receiver taking the TS word as a far-end retrain. A lane
stuck at one changes none of these figures, because the deadline of the first
entry into hunt expires whatever the receiver does between hunts, and the
endpoint's transmitter keeps to the hunt round until then. On two lanes every
control frame has a byte on each lane that is not all ones (the header's type
byte on one, the zero hold mask byte on the other), and a TLP frame passes only
if all its bytes on the stuck lane, two CRC bytes included, already are. The 0.35 µs for seeing the TS covers the far transmit latency,
our receive PHY and the framer, 0.09 + 0.20 + 0.03 = 0.32 µs. The one-link test
(``make linkit-test``, case stuck_lane, seed 1) sees a lane of a two-lane
transmit pair stuck at zero as a loss after 9.77 µs. The
four-replay rule is only a backstop and lies outside the bound.

Lost-link sweep and the limit clamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request outstanding to a port gets an error completion within 20 µs, also
when all three ports fail together at any register setting. An error completion
is a bare descriptor of 16 bytes, and 16 of them fill a 264-byte frame, so each
costs 16.5 bytes or 36.7 ns upstream.

.. table:: Time for the sweep

   ===========================================================  =====
   Item                                                         µs
   ===========================================================  =====
   Bound                                                        20.00
   Worst detection (failed transmit pair)                       11.90
   Core reaction, about 4 cycles (assumed)                      0.05
   Upstream frame in flight, 512 bytes                          1.14
   Merged completion already started at the arbiter, 272 bytes  0.60
   Transmit latency to the pins                                 0.09
   Kept in hand                                                 1.00
   Left for error completions                                   5.22
   ===========================================================  =====

That leaves room for 5.22 / 0.0367 = 142 error completions. Besides the tags
in use, 13 requests can be owed. The upstream non-posted credits cover 7
requests between the host and the trackers, and each tracker's input register
and two-entry stage hold 2 more whose credits have already been returned.

The limits alone do not bound the tags in use, because a lowered limit takes
no tag back. With 44 reads held on each of ports 0 and 2, the host can set
their limits to 0 and port 1's to 132, and the three ports could then hold 220.
So the register file gives each tracker the smaller of its limit and 128 minus
the tags in use of the other two ports, and a port takes a tag only while the
three hold fewer than 128 together. The other ports' counts reach that cap five
core cycles late, so in those cycles the ports can take tags that the cap does
not yet count. Every such tag comes out of a tracker's stage, which refills
from the credited requests, and the credits they free cannot come back from
the host as new requests within five cycles. Tags in use, staged and credited
requests together therefore never exceed 128 + 13 = 141. The register clamp
keeps the sum of the three limits at 132 or below whatever is written, and the
default limit of 44 per port fills that sum, so with the default limits the
cap acts only when all three ports are nearly full.

The core emits an error completion every three cycles (33 ns, two beats and
the arbiter's idle cycle), faster than the link takes them, so the link sets
the pace. The whole sweep then needs 141 x 36.7 ns = 5.17 µs, 0.05 µs less
than it has. The limits were derived with a transmit latency of 0.09 µs. The
latency budget below gives 0.10 µs upstream, 45 ns of link layer (estimated)
and up to 53 ns of PHY (measured), and the 0.05 µs left over covers the
difference.

The requester caps add no storage and no owed request. Parked and marked reads
occupy the pool's eight entries under the same seven credits, a cap only holds
reads back, a marked read never takes a tag, and an unmarked read handed off
still passes the port's limit and the cap of 128 tags in use, so the 141 stand.
The reads of a lost port that are in the pool are marked and handed off
without waiting for their caps, so they are among the 13 and are answered after
the tracker's entries. Reporting an end costs the sweep no cycle, since the
merge takes the slot from the entry it sweeps. Ends and marked hand-offs change
the hold mask during a sweep, and each change would cost a control frame of
17.8 ns, a third of the 0.05 µs to spare, so changes wait while an error output
of a port holds a completion or a port sweeps (see Transmitter). The
transmitter can still hold error completions of the sweep then, and a control
frame can go ahead of each of their frames that has not started. In the longest
sweep that can take 13 ns of the 1.00 µs kept in hand, as the caps document
derives under Sweep and limit clamp. Control frames for acks and credits stay
as in release 1.0.

Latency budget
~~~~~~~~~~~~~~

.. list-table:: Latency on an idle output link (tb_latency_idle, seed 52, commit da397ec), mean / worst
   :header-rows: 1
   :widths: 34 16 16 34

   * - Stage
     - Request (ns)
     - Completion (ns)
     - Measured from and to
   * - Receive PHY, deskew and FIFO
     - 72 / 84
     - 79 / 99
     - last bit at the pins to the frame's CRC word at rx_word
   * - CRC and commit
     - 61 / 67
     - 73 / 78
     - CRC word to rx_commit
   * - Decode and queue
     - 110 / 111
     -
     - commit to the tracker taking the read (a write reaches the link in 115 / 122)
   * - Tracker
     - 66 / 66
     -
     - allocation 33 and transmit mux 33
   * - Reorder buffer read and merge
     -
     - 107 / 189
     - commit to the merge offering the first beat, 100 / 100 for the first completion that a commit releases
   * - Arbiter
     -
     - 22 / 22
     - offer to the link taking the first beat
   * - Transmit link layer
     - 67 / 67
     - 69 / 189
     - first beat taken to the frame's header at the PHY
   * - Transmit PHY
     - 55 / 68
     - 56 / 95
     - header taken by the PHY to its first bit at the pins
   * - Total
     - 431 / 447
     - 406 / 531
     - pins to pins, measured and not the sum of the rows

The figures are the mean and the worst over the samples of the top-level idle
case (``make tb-case CASE=tb_latency_idle``, seed 52) in the sign-off run of
commit da397ec (runs/2026-12-25-latency-cuts), read requests for the request
column. The case sends each port in turn a 64-byte write and a 512-byte read at
a random dword address, one at a time, and the stages come from probes on the
nets between the PHYs, the link layers and the core. A read request takes
431 ns on average and 447 ns at worst, and a posted write 368 / 389 ns, so both
meet 500 ns. A completion takes 406 ns on average and 531 ns at worst, which
meets 800 ns. The stage rows cover 256 of the 299 samples. The PHY probe keys a
completion to its frame's header, which leaves before the link takes the first
beat of the second completion of a group, so the probe reports those 43 as lost
at the PHY and they have no stage figures. The completion's CRC and commit row
is one core cycle longer than the request's because the endpoint links take the
serial receive framer (see Receiver). Commit 19a02df, before the receive,
merge, arbiter and transmit cuts of six core cycles, gave 492 ns for a request
and 605 ns for a completion at worst.

A request right behind an in-band register write in the same frame crosses as
fast as one without it, because decode routes it by its working copy (see
Decode and windows). The register case (``make tb-case
CASE=tb_latency_register``, seed 34, a 64-byte write or read behind a BRIDGE_ID
write on idle links) finds 481, 486 and 479 ns at worst on ports 0, 1 and 2 on
commit 952fb94 (runs/2026-12-23-rate-4). On d0ed144, where decode held the
request until the write was in the committed copy after the frame's commit, it
found 594, 594 and 593 ns.

The endpoint packs the five pieces of a read into two frames, so one commit can
release two merged completions. Before the upstream link sent such a pair in
one frame (8fa10a6), the second waited for the first one's frame and took up to
1,080 ns. With group frames (51e180a) the slowest completion became the third
one of a read whose first frame carries pieces 1 to 4, which needs a first
piece of 14 dwords or less. With a first piece of p bytes the fifth piece has
128 - p bytes and lands (152 - p) / 0.15 ns after the first frame, 640 ns for
p = 56. On the plain 256-byte grid the first commit of a 512-byte read that
starts in the lower half of a block releases p + 128 and 256 bytes, one frame
of (p + 424) / 0.45 ns (1,067 ns for p = 56), and the third completion waits
for it, up to 427 ns more than the first one's own latency. The shifted grid
(see Merge) releases p and 256 bytes, a frame of (p + 296) / 0.45 ns (782 ns),
and the third completion waits at most 142 ns more than the first.

.. table:: Slowest idle completion by stage, ns (tb_latency_idle, seed 52)

   =============================  ================  ================  ================
   Stage                          93c3dbe, 881 ns   5b49022, 591 ns   19a02df, 605 ns
   =============================  ================  ================  ================
   Receive PHY, deskew and FIFO   93                98                96
   CRC and commit                 89                89                100
   Reorder buffer read and merge  144               211               211
   Arbiter                        33                33                33
   Transmit link layer            444               89                89
   Transmit PHY                   77                71                75
   =============================  ================  ================  ================

At 93c3dbe the slowest completion is the 72-byte third one of a read with a
56-byte first piece, which waits 444 ns in the transmit link layer for the
frame of the first two. The short CI case (tb_latency_idle/short, seed 33)
finds 850 ns on 93c3dbe, 591 ns on 5b49022 and 605 ns on 19a02df. Since the
shifted grid the slowest completions are of two kinds. The second completion of
a commit whose first one has fewer than 11 dwords, and so leads no group, waits
in the merge for the beats of the first (200 to 211 ns from commit to offer)
and takes up to 605 ns. The third completion of a read waits up to 189 ns in
the transmit link layer for the group frame of the first two and takes up to
592 ns. Commit 19a02df adds the serial receive framer of the endpoint links to
5b49022, which puts 11 ns on the CRC and commit row of every completion.

The transmit link layer row runs from the core's first beat to the frame's
header at the PHY. A frame starts once the TLP's length is stored, which takes
beat 1 of a request and beat 0 of a completion, or once a TLP whose length
comes in its last beat is stored. It reads its first beat from the retry buffer
in the cycle it starts, and that beat passes the buffer's read pipeline and goes
to the PHY at once, unless the frame is one of the few that the Transmitter
section holds. The one-link test (``make linkit-test``, case latency, seed 1,
both lane counts) measures this stage at 6 core cycles on two lanes and 5 on
six at a99709a, for 16-dword and 64-dword TLPs alike, and at 7 core cycles
(78 ns) on two lanes and 6 to 7 on six at 5971e34. The same case
measured 9 core cycles on two lanes and 8 on six at 66e325e, 9 and 7 to 8 at
44a6ad5, and before frames were cut through (e512b33) 17 core cycles (189 ns)
for a 64-byte write and 41 (456 ns) for a 272-byte completion. The loopback
simulation of the transmit PHY with its input register (``make phy-test`` at
66e325e, four seeds and 32 beats per lane count) measures 41.4 to 63.6 ns on two
lanes and 41.8 to 66.4 ns on six.

The table below gives the transmit stage and the total of the same case (seed
52) at two earlier commits, before and after the transmitter's hold was
derived. The receive and core stages are the same on
both commits to within 5 ns (250 to 255 / 600 ns for the reorder buffer and
merge of a completion), and the transmit PHY's worst figure for a completion
fell from 1,204 to 104 ns with the replays gone.

.. list-table:: Idle latency by stage (tb_latency_idle, seed 52), mean / worst in ns
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage, commit
     - Read request
     - Write
     - Completion
   * - Link transmit, a7bdb71
     - 144 / 144
     - 100 / 100
     - 142 / 378
   * - Link transmit, 5971e34
     - 122 / 122
     - 78 / 78
     - 109 / 344
   * - Total, a7bdb71
     - 540 / 554
     - 439 / 461
     - 695 / 2,321
   * - Total, 5971e34
     - 517 / 531
     - 416 / 438
     - 653 / 1,135

At a7bdb71 the upstream PHY ran dry inside two completion frames, and those
completions waited for a replay (2,291 and 2,321 ns). At 5971e34 no fetch
inside a frame finds the FIFO empty. The worst completion in the transmit stage
most likely waited for the frame of another completion, which was not traced.
The downstream links of 5971e34 still hold a read request for its whole frame,
because the link layer does not pass its lane count to the transmitter, which
then takes the six-lane rule. The two-lane rule holds no frame, which saves the
read request the four cycles (44 ns) of that hold. The link rates
above still take 25 ns for the receive link layer, and 45 ns for a beat that is
already in the link layer, such as the header of a control frame or the last
beat of a frame. Both are estimates.

Under the promised load each downstream link is 95% busy with 280-byte write
frames of 1.87 µs, and the upstream link is about 95% busy with 280-byte
completion frames of 0.62 µs. A request or completion that finds a frame in
progress waits for the rest of it. With frames of constant length the mean
wait is 0.95 x half a frame. The table starts from the idle means measured on
19a02df, 478 ns for a read request and 459 ns for the first completion that a
commit releases.

.. list-table:: Latency at full load
   :header-rows: 1
   :widths: 52 24 24

   * - Case
     - Request (ns)
     - Completion (ns)
   * - Idle link
     - 478
     - 459
   * - Mean, frame in progress only
     - 478 + 887 = 1,365
     - 459 + 296 = 755
   * - One 280-byte frame in progress
     - 478 + 1,867 = 2,345
     - 459 + 622 = 1,081
   * - Largest frame of the mix in progress (504 bytes down, 512 up)
     - 478 + 3,360 = 3,838
     - 459 + 1,138 = 1,597
   * - Completion behind one completion of each other port
     -
     - 459 + 622 + 2 x 622 = 2,325
   * - Read behind k posted writes to its port
     - 2,345 + k x 1,867
     -
   * - Share meeting the target
     - 5% of reads, 9% of writes
     - 57%

A read request (478 ns idle) meets 500 ns only if it waits no more than 22 ns,
which happens on an idle link (5% of the time) or in the last 22 ns of a frame
(0.95 x 22 / 1,867), 5% in all. A posted write (416 ns idle) meets it if it
waits no more than 84 ns, 9% in all. A completion meets 800 ns only if it waits
no more than 341 ns, 0.05 + 0.95 x 341 / 622 = 57% in all, and less when other
ports have completions queued or when it waits behind another completion of its
own read.

The rate and latency figures contradict each other. Carrying 3.0 Gb/s keeps each
downstream link 95% busy with frames of 1.87 µs, so the mean read request
latency is 1.37 µs. To bound a write's wait by 84 ns every frame would have to
be shorter than 13 bytes, and the shortest frame carrying a request is 24 bytes.
The completion target of 800 ns is met on average at full load, by 45 ns, but
not in the worst case. We keep both targets and report the idle and loaded
figures measured per port.

The design therefore meets neither target in the worst case. On idle links it
meets the request target but not the completion target: a short last piece
alone in a frame right behind the frame that completed earlier completions of
its read waits for them on the upstream link, and the completion can start
about 1.15 µs after that piece (see Known weaknesses). At the promised load it
misses both. README
known issues 4, 6 and 25 give the measured figures. The loaded case (``make
tb-case CASE=tb_latency_load``) has the host offer as fast as the bridge's
credits allow, with up to 12 TLPs waiting to be sent, in rounds of
a 256-byte write aligned to 128 bytes to each port, twice over, and then a
512-byte read at a random dword alignment to each port. Each endpoint answers
a read 40 to 120 ns after it arrives, in pieces split at 128-byte boundaries,
picks at random among its four oldest ready reads and holds at most 16 TLPs
queued to send (EP_QUEUE=16). Traffic runs for 50 µs of warm-up and a 300 µs
window, and the latencies cover every request and completion of both. The
share of completions within target is below the 57% above, because a loaded
completion also waits behind the other completions of its read and of the other
ports, 442 ns on average in the merge and 156 ns in the arbiter.


Register map
------------

The BAR0 window is 8 KB of 32-bit registers, reached in-band at BAR0_BASE and
from offset 0 through the SPI port. The interface document gives every field,
reset value and access rule.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Offsets
     - Registers
   * - 0x0000 to 0x0018
     - ID, VERSION, CONTROL, STATUS, BAR0_BASE_LO, BAR0_BASE_HI, BRIDGE_ID
   * - 0x0040 + 0x20p
     - Window base and limit, outstanding read limit (44 after reset), tags in use and quarantined, tag high-water mark of port p
   * - 0x0100 + 0x40i
     - Nine counters of link i (frames, CRC and framing errors, NAKs, replays, losses, last loss reason)
   * - 0x0200 + 4l
     - Training result of lane l, 12 lanes
   * - 0x0300 to 0x032C
     - Malformed requests, UR and CA completions, byte-count errors and dropped writes per port, unclaimed writes
   * - 0x0500 + 8e
     - Requester table entry e (ID, cap, cap on, valid) and its live count, e = 0 to 7
   * - 0x0540 to 0x0550
     - Cap and live count of the unlisted group, reads parked at a cap, hold mask control and hold mask
   * - 0x1000 + 0x200p
     - 64 bins of request latency of port p
   * - 0x1100 + 0x200p
     - 64 bins of completion latency of port p

Unused offsets read 0 and ignore writes, and reads never have side effects.


Model checking
--------------

The link replay protocol is model-checked in Murphi (``make model-link``) ahead
of its RTL. The model has two ends with lossy channels, NAK epochs, the resync
run, the replay timer and retraining with flush. It checks that every delivered
frame is the next one from the sender's retry buffer, delivered once and in
order, that no frame sent before a retraining is delivered after it, that every
ack covers only delivered frames, that the receiver always expects a frame
inside the sender's window, that every frame is in the end acknowledged or
dropped by a flush and every hunt deadline stopped, and that a single fault
never takes the link down. It also
checks the delivery of the hold mask, as described below.

To keep each run under five minutes the model leaves things out. Sequence
numbers run modulo 4 with at most 2 unacknowledged frames, each channel holds
at most 3 messages, and a frame, a control frame or a resync run is one message,
so cut-through delivery, commit and abort are not modelled. Credits, the
liveness timer, the clock-stop detector and keepalive timing are left out, and a
clock stop or lost liveness appears only as an outside link loss. Timers fire
only when both channels are empty and nothing useful is left to send, which
their lengths guarantee in hardware. The hunt deadline follows the rule under
Liveness and link loss. It runs from the first entry into hunt until a frame or
control frame with a good CRC, also while the receiver is back in sync, where
it fires once nothing more is to come from the far end. No keepalive is counted
on there, as for the hold mask below. Training sequences merge into one message,
and a link loss during training is not modelled. The model is untimed, so the
hunt round and the mutual-hunt stall, which depend on frame lengths and
deadlines, lie outside it. The ends of the model keep sending TLP frames while
their receivers hunt. A frame cut by a NAK is one bad message, so the resync
run between a cut frame and a TS is not modelled. The self-tests of the far-end
model and the testbench cover them.

The make target runs three sizes, each counting faults from the last point
where everything was acknowledged. The first allows one fault anywhere. The
second allows two, the later one hitting only NAK or resync traffic and no new
frames being sent meanwhile. The third allows three under the same rules,
with one unacknowledged frame per end, channels of 2 messages and a replay
limit of 2. With one frame in flight it leaves out everything that needs two
unacknowledged frames at once: a frame arriving after its lost predecessor, an
ack covering part of the retry buffer and a replay of more than one frame. The
first two sizes check these with up to two faults. The third run was cut to one
frame because at two it explored 21.8 million states in 147 s with a synthesis
running beside it (``model/link_run.sh`` with the third size's constants and a
window of 2, on the model of release 1.0), half of the five minutes the
requirements allow a model and too close to them on a loaded machine.

The model carries the hold mask as one bit at one end, because only the
upstream transmitter sends it. The sender keeps the mask and the mask of its
last control frame. It owes a control frame when the two differ and after every
resync run, and sends it ahead of any TLP frame. Every control frame carries the
current mask. The far end takes the mask from every good control frame in sync,
and both ends count it as zero from training on. The model checks that whenever
both channels are empty, nothing is left to send and the far receiver is in
sync, the far copy equals the sender's mask. Keepalives are not counted on,
because a busy link sends none.

A control frame is dropped whole in the model only if its mask equals the far
copy or the far receiver is out of sync, so a change of the mask is lost only to a bad CRC. In the hardware a
control frame vanishes only if both its words arrive as IDLE. The far copy then
stays stale until the next control frame, which on a busy link may be long in
coming, and the model does not cover that case. With the condition removed, the
first size with one change finds the stale copy after 171 states, where the
first control frame with the mask is dropped (``model/link_run.sh`` on f478eaf
with the condition taken out of the drop rule).

Each change of the mask repeats the whole state space, so the mask runs as a
fourth size. It has the first size's single fault and outside loss, two changes
of the mask and one unacknowledged frame per end, and the other three sizes keep
the mask at zero. Their senders still send the control frame after every resync
run. With the mask at one end, two changes at the first size, one change at
the first size and one change at the third size each passed 11 million states
without finishing in 240 s with rumur on one thread, against 6.0 and 3.6 million
states with the mask at zero (``model/link_run.sh`` on the model of 4c947b4).
The second size was not tried. The mask is therefore not checked with two
frames in flight or with more than one fault.

.. list-table:: Runs of ``make model-link model-link-bug`` on ae95f09
   :header-rows: 1
   :widths: 12 24 16 10 12 26

   * - Run
     - Mask changes, frames in flight
     - States
     - Time (s)
     - Time-out (s)
     - Before the mask, 01aa475
   * - single
     - 0, 2
     - 6,238,584
     - 46
     - 150
     - 6,520,680 states in 43 s
   * - double
     - 0, 2
     - 9,113,849
     - 63
     - 200
     - 10,747,669 states in 73 s
   * - triple
     - 0, 1
     - 3,714,792
     - 25
     - 100
     - 3,988,279 states in 25 s
   * - mask
     - 2, 1
     - 11,927,020
     - 96
     - 260
     -

The last column is ``make model-link`` on 01aa475, run on the same machine.
Each time-out is about three times the run's
time. The three sizes with the mask at zero explore fewer states than before,
although their senders send more control frames. The replay now waits for the
control frame after its resync run, and faults are counted afresh only once
owed control frames have gone out. We take these to remove interleavings, but
neither was measured apart.

``make model-link-bug`` plants two senders. One acts on every NAK, and the
model must find the link taken down by a single fault at the first and the
third size. The other sends no control frame after a resync run, and with one
change of the mask the model must find a stale far copy at the first size. In
the run above it did so after 15,469 states, a count that varies from run to run
on three threads. In its trace the mask changes in training,
the first control frame fails its CRC, the NAK brings the resync run, and the far
receiver returns to sync with a zero copy and nothing more to come. With the
mask at zero the same sender must let the hunt deadline take the link down after
a single fault at the first size, which it did after 297,807 states. A control
frame fails its CRC, the far end has nothing to replay and sends only the run,
and the receiver returns to sync and waits for a good frame that never comes.
With the control frame after every run, the deadline never fires in sync at
any of the four sizes (checked once with an assertion in that branch of the
rule).

Writing the model settled three rules stated above. The sender takes the far
epoch from every good header and not from NAKs alone. A resync run is
recognised inside a frame and ends it. A transmitter sends a control frame when
its receiver enters or leaves hunt.

The tracker pipeline of one port is model-checked cycle by cycle, with its tag
table, the speculative and committed counts of each tag, the bypass from the
update stage, the reorder buffer, the merge, the upstream flush and the
lost-link sweep. The model checks that completions reach the host in request
order and address order and only with committed data, that every error
completion covers exactly the bytes still owed and has a cause, that no count
read at a descriptor is stale, that payload lands at its own offset inside its
own region, that no tag and no buffer word is owned twice, that no bank takes
two writes in one cycle, that the limit holds, and that every request is
answered and every tag comes back. It runs with 2 tags in one bank, 3 requests
of 2 units each, a buffer of 5 units, merge chunks of 2 units, a limit of 2, up
to 2 pieces per frame and one endpoint error. The run is made twice, once with
one upstream flush and once with one link loss, so a flush and a link loss in
one run are not checked. Writing it settled the allocation rule against bank
conflicts and the order in which an ended request sends its complete pieces
before its error completion.

The requester caps are model-checked cycle by cycle (``make model-caps``),
from a model written before their RTL. It holds the counts of one table entry
and of the unlisted group with their room flags, the core's copy of the table
and decode's register of it, the pool with its order queues, head registers,
parked reads and marks, the one pick per cycle, the trackers' stages and tags,
and the merges' ends, sweep and down state. Posted writes, table writes, frames
that commit or abort, port losses and re-enables, an upstream flush and a core
reset act on it. It checks exact counts, the cap at every hand-off and
allocation, that no marked read takes a tag, posted-write and parked-read
order, completions in the order of hand-off, and deadlock, with two ports,
three reads, a pool of three entries and two tags per port. Its four runs took
22 to 38 s each, and ``make model-caps-bug`` caught each of its twelve planted
bugs in 12 s or less (``make model-caps model-caps-bug`` on 75fb466). The model
gives each read its own mark, set on entry and at the loss and cleared when
decode sees the port up, which behaves as the pool's registered port state
does (see Reads for a port that is down). Writing it settled that the merge
answers a marked read only while it holds no read and that the marks are
registered. Its runs, its checks and what it leaves out are listed in the
requester caps document under Model checking.


Known weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Weakness
     - Effect
   * - Bit error inside a resync run past its fourth word, or in both NAK control frames of every round while the sender is busy
     - With a second error in one recovery the hunt deadline can expire, and the port goes down with its requests aborted
   * - Lanes of one link skewed by more than 32 UI
     - The link never enters data mode. Its receiver trains, falls back to the eye search once the far end sends data, and counts a loss with reason 7 each time, so the link stays down and carries nothing
   * - Idle request latency
     - The worst idle read request takes 447 ns against 500 ns, a margin of 53 ns or about five core cycles (see Latency budget)
   * - Idle completion behind an earlier completion of its read
     - A short last piece alone in a frame right behind the frame that completed earlier completions of its read waits for them on the upstream link. They hold up to 384 bytes (about 0.95 µs), so the completion can start about 1.15 µs after that piece (a 384-byte read from 0x84 past a 256-byte boundary, merged as 124, 256 and 4 bytes, whose first three pieces share a frame; derived, not simulated). The 800 ns target for idle completions is not met (see Latency budget)
   * - Loaded latency
     - 500 ns and 800 ns are not met in the worst case at 3.0 Gb/s, see Latency budget
   * - Far end that ignores the hold mask (release 1.0, or HOLD_CONTROL bit 0 clear)
     - A requester capped at c with a deep queue holds each other requester to c x 0.42 Gb/s of 512-byte reads, and a cap of 0 stops every read of the host once seven have parked. At most seven reads park, and counts, caps and sweep stay exact (see Credits and share)
   * - Far end of release 1.0 that checks the zero bits of a control header
     - Takes a nonzero mask as a framing error, so HOLD_CONTROL bit 0 must stay clear towards it and it gets the row above
   * - Reads in flight when a hold bit rises
     - They park under the credits they hold, at most 7 less the other reads that hold credits, about 1.7 at a rise in the promised mix
   * - Far end whose copy of the table differs from the bridge's
     - A requester placed differently is held by the wrong bit or by none, and its reads park as with a far end that ignores the mask
   * - Mask changes during a lost-link sweep
     - They wait while an error output of a port holds a completion or a port sweeps, and the far end may meanwhile send reads of a held requester, which park. Control frames can then go ahead of the error completions that the transmitter still holds, up to three in the longest sweep, 13 ns past its spare time (see Lost-link sweep and the limit clamp)
   * - Control frame with a change of the mask lost whole, both its words read as IDLE
     - No CRC fails, so no resync run repairs it, and the far end keeps the old mask until the bridge's next control frame (an ack, a credit return or a keepalive). A held requester stays held that long, or a released one sends reads that park. The link model leaves this case out (see Model checking)
   * - Cap below ceil(33 / R) for R requesters
     - The requester cannot carry its share of the promised mix, as intended
   * - Decode out of context with the requester caps
     - Decode misses the 120 MHz target of ``make ooc``, on release-1.0 paths of the decoder that the larger unit spreads out, see the requester caps document under Timing and latency
