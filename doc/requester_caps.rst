Requester caps specification, release 1.1
==========================================

Reads reach the bridge from several requesters behind the host side of the
switch ASIC. Without a cap one requester can fill every tag and every reorder
byte that a port has, up to the port's limit, while the others wait. Release
1.1 counts each requester's reads on all three ports together and holds its
further reads while its count is at its cap. A held read waits in the
non-posted pool, parked, and is never answered with an error, and the reads
behind it pass it. The bridge also tells the far end of the upstream link which
requesters are held, in a mask carried by the link's control frames. A far end
that honours the mask sends no more reads of a held requester, so parked reads
do not take the host's shared non-posted credits from everybody else.

After reset no cap is on and the mask is not sent, so the bridge behaves as
release 1.0, apart from VERSION, which reads 0x0001_0001 so that software can
tell that the table is there.

The RTL of the change is built, and the specification and interface documents
now give its rules as those of release 1.1 (see Release documents). This
document keeps the reasons, the derivations, the review of the far end and the
verification plan. Sections of the other documents are cited here by title.
Every figure below is a derivation or an estimate unless it names the run that
made it.


Requirements
------------

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Requirement
     - How the change meets it
     - Checked by
   * - Per-requester caps on outstanding reads, added after release
     - Nine counts, eight requester entries and the unlisted group, each with a cap that the pool checks at the hand-off of every read
     - Cap check at every hand-off and allocation in the testbench, pool model
   * - The tracker and arbiter grow by a tenth at most
     - About 1,200 logic cells against 2,275, counted in whatever unit they lie
     - ``make unit-table BASE=<netlist of 9befe69>``
   * - The image closes again on the frozen pins
     - No pin moves, every new path between units is registered at both ends, and the idle request path keeps its cycles
     - ``make lpf-frozen``, ``make ooc``, ``make full``
   * - 3.0 Gb/s each way for the promised mix
     - Unchanged with the table at reset. Caps of ceil(33 / R) carry the mix, and the hold mask keeps the other requesters' credits free while one is held
     - tb_rate_full, tb_cap_share, tb_cap_deep_queue, tb_cap_coupling
   * - Every outstanding request answered within 20 µs of a lost link
     - The sweep still owes at most 141 requests, 5.17 of its 5.22 µs, and every read for a down port is marked and gets its CA
     - tb_lost_link_all, tb_cap_down_port, pool model
   * - 500 ns for a request and 800 ns for a completion on an idle link
     - No cycle is added to the request path of a read below its cap, nor to any completion while the mask does not change
     - tb_latency_idle
   * - A reference model exact on tags, byte counts and order
     - Each port is ordered by allocation, and parking is checked on its own
     - Reference model self-test, ``make tb-planted``, tb_cap_parked_order
   * - Protocol rules model-checked before their RTL
     - The pool with parking and marks, and the link model with the mask
     - ``make model``
   * - Outcomes given wherever requests meet
     - Where requests and writes meet, below
     - The cases named there
   * - Later changes reviewed like the plan
     - Design review rows 24 to 29, whose fixes are in this document
     - Design review


Requester table
---------------

The table has eight entries, e = 0 to 7. Each entry holds a requester ID, a
cap, a cap-on bit and a valid bit, all in one register, so one write replaces
an entry whole. A request matches the lowest-numbered valid entry whose ID
equals its requester ID in all 16 bits. A request that matches no entry is
counted in a ninth count, the unlisted group, which has a cap and a cap-on bit
of its own.

We match the whole ID because it names one function, and each function of a
device has its own driver and queues in the host. Eight entries cost about 760
of the 1,200 logic cells that the change adds (see Size), which leaves nearly
half of the budget for the error of the estimate. Eight entries and the
unlisted group also fill the hold mask's nine bits, and the control frame header
has only one more bit free. The unlisted group exists because a requester that
software did not list, or listed under a wrong ID, would otherwise be bounded
by nothing. With the unlisted group capped, every requester has a bound.

Every non-posted request that decode routes to a port counts (MRd, IORd and
IOWr), since each takes a tag as the port's limit counts it. BAR0 accesses and
the reads that decode answers with UR never reach the pool and never count. A
count runs while cap-on is clear, so software can watch a requester before it
sets a cap. After reset every entry is invalid and every cap-on bit is clear,
the unlisted group's included.

The table belongs to the configuration that the register file publishes to the
core's copy. Unlike the windows and limits, an in-band write to the table is
not applied to the core's copy when the register file's core side takes it. It
reaches the copy only by publication, after the write has reached the registers
in reg_clk, about 1 µs after its frame commits. This keeps the core's copy of
the table free of a per-bit choice between the in-band value and the published
one, which would cost about 220 logic cells. The core's copy returns to the
reset values with a core reset and takes the registers' values again with the
first publication, long before any link has retrained.


Counts
------

The nine counts and the check sit in decode, in a block beside the non-posted
pool (cap_counts). Every read of the three ports leaves the pool through
one pick, at most one per core cycle, and that is where it is counted. A read
is matched to its entry when decode writes it into the pool, and the entry
number (slot, 4 bits, 8 for the unlisted group) stays with it from then on. It
is held in the pool entry, beside np_desc (np_cap_slot at decode's ports, since
np_slot there already names the pool's write), in the tracker's edge
register and stage, in the merge's order queue entry and beside the tag in the
merge's output beats.

A read counts from its hand-off, the cycle in which the pool picks it for its
port, until it has ended. The hand-off comes four or more core cycles before
the tag allocation, so every read that holds a tag is counted, together with at
most three per port that wait between the pool and the allocation (the load or
offer register and the two places of the tracker's stage). We count at the
hand-off and not at the allocation because the three trackers allocate
independently and could each take a read of one requester in the same cycle,
whereas the pool hands off one read per cycle for all ports. Counting there
makes the cap exact and adds nothing to any tracker's loop.

In each cycle a count takes one hand-off at most and the ends that the three
ports report (at most one per port), so it moves by -3 to +1. A port registers
its end and decode registers it again, so an end reaches its count two cycles
after the port sees it, which only holds a parked read two cycles longer. The
pool checks a room flag per count, set while cap-on is clear or the count is
below the cap.

The count takes a hand-off from the pool's load register, one cycle after the
pick. Two room flags are computed for both outcomes, as the tracker does for
its limit, and the hand-off chooses between them ahead of the room register, so
a hand-off picked in cycle t is counted by the pick of cycle t+2. The pick of
cycle t+1 leaves out the head of any port whose slot is that of the read in the
load register and has cap-on set, so two reads of one capped requester are
never picked in consecutive cycles and each is checked against the exact count.
We first counted in the pick's own cycle, with the pick choosing between the
flags, but that put the pick, the slot's selection and the count's decode on
one path and decode ran out of context at 75 to 80 MHz. Uncapped slots are
never left out, so the table at reset changes no pick. A cap that the core's
copy takes in cycle t reaches decode's register in t+1 and the room flags in
t+2, so it governs the hand-offs picked from cycle t+2 on.

The cap is exact. The testbench checks at every tag allocation that the reads
of the allocated read's entry that hold a tag, the new one included, are no
more than the largest cap that the entry has had in the core's copy from two
core cycles before that read's hand-off up to its allocation, taking no cap
while cap-on is clear. With a cap that does not change this is the cap itself,
with no excess. At every hand-off of a read that is not marked (see Reads for a
port that is down) the count after the hand-off is at most the cap that the
core's copy held two cycles before. No allocation is exempt from the check,
because a marked read never takes a tag.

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

Each counted read gives exactly one end of the first three rows, unless the
last two rows return every count at once. A completion of an IOWr is its last
completion. A quarantined tag still stays out of use until the port's flush,
but its read has ended and no longer counts. A port reports at most one end per
cycle, because the merge releases a tag, loads a sweep CA or answers from the
stage only in states that exclude each other, and an assertion checks it.

The purge clears the counts exactly. Decode's purge begins one core cycle after
the ports see the upstream flush and lasts while the link is down or flushing,
microseconds in all. An end that a port reports up to the cycle in which it
sees the flush reaches its count either before the purge, and is subtracted
before the clear, or inside it, where it is dropped. While decode purges, the
pool hands off nothing, and a read handed off just before is dropped by its
tracker and cleared with its count. After an upstream flush no port reports an
end for a read of before it, because abandoned entries send nothing upstream
and the trackers' stages and the pool are emptied. The counts never go below
zero, and an assertion checks that too.


Held reads and passing
----------------------

A read at its cap must not stop the reads behind it. The bridge keeps three
ordering rules: a read never passes an earlier posted write to its port, posted
writes may pass reads, and reads may pass reads. So the pool parks a held read
and lets the later reads of its port go. Every rule still holds, since a read
is parked only once no earlier posted write to its port is left.

The pool's pick serves one port per cycle, as in release 1.0. For each port it
looks first at the port's parked reads, and only if none of them has room at
the head of its order queue, once that head has no earlier posted write left.
A picked head with room, or a marked one, is handed off as before. A port
picked for its parked reads hands one of them off in two more cycles. The
oldest parked read of the port whose count has room is chosen in the first,
and handed off in the second if its count still has room, otherwise it stays
parked. The pick rests for three cycles, these two and the one that loads the
choice. The choice takes a cycle of its own
because the age order of eight entries and the room of each would not fit in
the pick's cycle, and parked reads leave seldom enough for the three cycles not
to matter. A picked head without room is taken out of the order queue
instead, marked parked and counted in CAP_HELD, and such a head is a candidate
whether or not its port's offer register is free. The pool therefore parks at
most one read per cycle, and CAP_HELD, whose counter takes one event per cycle,
counts every park. The next head is fetched in the next cycle and can be picked
in the one after, so a parked read costs the reads behind it two core cycles,
no more than its own hand-off would have, and costs the other ports at most the
one cycle of its pick.

A parked read keeps its pool entry and its upstream non-posted credit. The pool
keeps the arrival order of its eight entries in an age matrix, written when
decode writes an entry. The pick sees the parked reads of each port by slot
from a register a cycle late. A read parked in the last cycle is missing there,
which is harmless because its port has no head to pass it with until the next
cycle, and a read handed off in the last cycles still shows while its port's
offer register is busy with it. Between ports the pick stays round robin, so once its
count has room a parked read is handed off at the latest the third time its
requester's count has room while its port's offer register is free. Reads in a
tracker's stage are counted already and never wait for a cap, so the stage
keeps its order.

The merge returns completions in the order in which its tracker allocated the
reads, so the completions of a port leave in the order in which its reads were
handed off. That is their arrival order unless a read was parked. The host may
not rely on an order between completions of different reads, so it sees
nothing that the ordering rules do not already allow.


Reads for a port that is down
-----------------------------

A read for a port that is down or disabled must get its CA whatever its
requester's count. Otherwise a cap of 0, or a count held up by reads on the
healthy ports, would keep the read and its host credit for good. Decode
therefore marks such reads. A read is marked when decode writes it into the
pool while it sees its port down or disabled, and every read of a port that is
in the pool, parked or not, is marked in the cycle in which decode sees that
port go down or disabled. When decode sees the port up again, the marks of its
reads still in the pool are cleared, so those reads meet their caps like any
other. The marks are registered, so the pick of the cycle in which decode sees
the change still sees the old marks. A read that this pick parks is marked in
the next cycle, and a read that it hands off unmarked reaches a port that is
down and gets its CA from the stage, as in release 1.0.

A marked read has room whatever its count, so it is handed off at once and
answered with the CA of a down port (error code 0x4). The reads that were in the
pool when decode saw the loss are among the requests that the sweep owes and
are answered within 20 µs. A read that arrives later is answered once the sweep
has ended, as in release 1.0. Marked reads do count, so a count can stand above
its cap until their CAs are sent.

The mark travels with the read beside its slot, through the offer register to
the tracker's edge register and stage, and a marked read never takes a tag. The
tracker folds the mark of the read that becomes the head of its stage into the
registered flag head_fits, so alloc_fire gains no term, and the merge answers
the read from the stage in its down state. A marked read can still reach a
tracker whose port has come up. Decode sees a port come up one cycle after the
tracker does, a read marked on entry can wait in the pool until its frame
commits, and a port that software enables again shows its link up for two core
cycles before the forced retrain takes it down. The merge answers such a read
from idle with the CA of a down port, as its down state would, only while it
holds no read of its own, and an assertion checks that it holds none when it
does. Holding none means an empty order queue, read pipeline and output queue
and no tag being released, so the answer's end never meets another end of the
port in one cycle. Otherwise
the marked read waits at the head of the stage until the merge's reads have
left, so the port's completions stay in the order of hand-off.

Such a read usually finds no read of its port outstanding. A port comes up
again only after training, about 81 µs from its receiver's reset (Receiver
training in the specification), so by then every read of the port handed off
before the marked one has been answered, by the sweep or from the stage, or is
marked as well. A disabled port's link is held in training, so a port enabled
again also comes up only after its link has trained. The merge still checks
that it holds no read before it answers a marked one, because the caps model
lets a port enabled again show its link up for up to three cycles, and there an
unmarked read ahead of the marked one can take a tag (see Model checking).
Every marked read thus gets its CA and its count its end, and no marked read
ever reaches an endpoint.


Hold mask
---------

Format
~~~~~~

The mask has one bit per entry and one for the unlisted group. Bit e is set
while entry e is valid, its cap-on bit is set, and its count is at or above its
cap or one of its reads is parked. The unlisted group's bit follows the same
rule without a valid bit. Counting the parked reads keeps a bit set from the end
that makes room until a parked read has taken that room two or three cycles
later. Without them the bit would fall and rise again around every such
hand-off, each time inviting a read that could only park.

The mask rides in the control frame header, in bits that release 1.0 sends as
0. TLP frames do not change.

.. table:: Control frame header, release 1.1

   =======  ================  ==================================================
   Bits     Field             Meaning
   =======  ================  ==================================================
   [31:30]  type              10
   [29:26]  posted limit      Cumulative posted credit limit, modulo 16
   [25:22]  non-posted limit  Cumulative non-posted credit limit, modulo 16
   [21]     0
   [20]     hold, unlisted    The unlisted group is held
   [19:10]  ack               As in a TLP frame
   [9]      nak               As in a TLP frame
   [8]      epoch             As in a TLP frame
   [7:0]    hold, entries     Entry e is held, on bit e
   =======  ================  ==================================================

With the mask all zero the header is that of release 1.0. For example, the
control frame of the specification's example (posted limit 2, non-posted limit
9, ack 5) with entry 0 and the unlisted group held has the header 0x8A50_1401,
and its bytes in stream order are 01 14 50 8A BF 84 01 35 (CRC 0x3501_84BF).

A receiver of release 1.1 takes a control header whatever its bits [20] and
[7:0] hold, and still takes one with bit 21 set as a framing error. The
bridge's receivers ignore the mask they receive, because the bridge sends reads
only to endpoints, which keep no caps. Its downstream transmitters always send
the mask as zero.

Sending it
~~~~~~~~~~

The upstream transmitter sends the mask only while HOLD_CONTROL bit 0 is set,
and zero otherwise. The bit is clear after reset, so a bridge of release 1.1
puts exactly the frames of release 1.0 on the wire until software sets it.
Software must set it only when the far end is of release 1.1 or later, because
a far end that checks these bits as release 1.0's receivers do, the bridge's
own among them, takes a nonzero mask as a framing error.

The mask leaves decode from a register and is registered again at the upstream
link layer, so it reaches the transmitter six core cycles after the pick or
the port's end report that changed it (decode's count and hold registers, the
link layer's input register and its two header registers). Control frames are neither numbered nor replayed, so
the transmitter follows three rules while HOLD_CONTROL bit 0 is set.

1. When the mask differs from the one its last control frame carried, it sends
   a control frame at the next frame boundary, ahead of any TLP frame. The frame
   carries the mask of the cycle in which it starts, so changes within one frame
   go out together, and a change undone before the boundary sends nothing.
2. After every resync run it sends a control frame before its replay or its
   next frame. A control frame that fails its CRC at the far end makes the far
   receiver hunt, the NAK brings a resync run, and the control frame after the
   run carries the current mask.
3. At the start of data mode it takes the last mask sent as zero, as the far
   end does, so a mask that is not zero goes out in the first frame.

A change waits while an error output of a port holds a completion or a port
sweeps, because the sweep has 0.05 µs to spare and a control frame takes
0.02 µs of the link (see Sweep and limit clamp). The arbiter tells the link
layer so through a register, set while an error output of a port holds a
completion or a port sweeps and for three cycles after, which covers the cycle
between two answers of one port. Error completions that the transmitter
already holds when the register falls do not hold the change back. Clearing
HOLD_CONTROL bit 0 is a change of the mask sent, so a control frame with a zero
mask follows it.

The far end
~~~~~~~~~~~

A far end that honours the mask takes it from every control frame whose CRC
passes, in wire order, as it takes the credit limits, and counts it as zero
from the start of data mode. It keeps its own copy of the table's IDs and valid
bits, written by the software that writes the bridge's table, and matches each
of its requesters to a bit by the bridge's rule, the lowest valid entry with an
equal ID and otherwise the unlisted group. It starts no new read of a held
requester in a frame that it begins more than 0.05 µs after the control frame
has reached it, the time that the specification's link rates allow a sender to
act on a header. Reads that it has already placed in a frame still go out.

A requester that the two copies place differently is held by the wrong bit or
by none. Its reads then park as with a far end that ignores the mask, and the
cap stays exact, because the bridge checks every read itself.

.. table:: From a change of the mask to the far end acting on it, upstream link

   ==========================================================  =====
   Step                                                        µs
   ==========================================================  =====
   Pick or end report to the transmitter, six core cycles       0.07
   Frame in progress, 512 bytes                                 1.14
   Its beats queued for the PHY                                 0.18
   Control frame                                                0.02
   Our transmit latency                                         0.11
   Far receive latency                                          0.15
   Far end acts on the header                                   0.05
   Worst case, L_hold                                           1.72
   On an idle link                                              0.40
   ==========================================================  =====

The far receive and act times are the far-end figures that the specification
assumes under Link rates and latencies. During a recovery the control frame
follows the resync run, and while an error output of a port holds a
completion or a port sweeps it waits, so L_hold holds outside those two cases
only.

Reads in flight at a rise
~~~~~~~~~~~~~~~~~~~~~~~~~

When a bit rises, the reads of its requester that can still park are those
that the far end has sent and the pool has not handed off, and those that the
far end starts within L_hold. Each read that parks keeps an upstream non-posted
credit, so a rise parks at most 7 - n reads, where n is the number of other
reads that hold credits at that moment. Outside a sweep the control frame with
the mask is the first frame that the bridge starts after the bit reaches its
transmitter, so every credit granted after that reaches the far end behind the
mask, and the far end sends the held requester's reads only on credits it
already held. No further read of the requester arrives until its bit has fallen
and the far end has taken that, and the parked reads leave one by one as the
requester's reads end. The same arithmetic bounds the reads that park when
software writes a cap below a count or a cap of 0.

The promised mix gives a smaller figure. In tb_rate_full (seed 50, at 0739c06)
the host held 5.1 of its 7 credits on average over a non-posted loop of 6.6 µs
(Credit loops in the specification), so it had about 1.9 to spare. About 2.2 µs
of that loop is the link and the return of the credit, so a read waits about
4.4 µs between decode and its hand-off and the pool holds about
0.77 M/s x 4.4 µs = 3.4 reads. A far end that serves three requesters in turn
gives the held one a third of each, about 1.1 reads already waiting and 0.6
sent on spare credits. So about 1.7 reads park at a rise in the promised mix,
and each only until the next of its requester's reads ends. The testbench
measures the mean and the peak (see Verification).

Far ends that ignore the mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A far end that ignores the mask, one of release 1.0 or any far end while
HOLD_CONTROL bit 0 is clear, gets the behaviour of design review row 24. Say
requester A is capped at c and always has reads waiting in the far end for
every port, and the far end serves A and the other requesters in turn, one
read per credit. Every read of A beyond its cap parks, and credits come back to
A's turns only as fast as A's reads end, c per read life of about 9.7 µs (Tags
and reorder buffer in the specification). Every other requester is then sent
reads at that rate too, c x 512 bytes per 9.7 µs, which is c x 0.42 Gb/s of
512-byte reads.

.. table:: Each of two other requesters, with a far end that ignores the mask

   ==========  ================  ==========================================
   Cap of A    Rate (Gb/s)       Against the table at reset (1.0 Gb/s each)
   ==========  ================  ==========================================
   0           0 once 7 parked   every read of the host stops
   1           0.42              about five credits under A's parked reads
   2           0.84              16% short
   3 or more   1.27 or more      no loss
   ==========  ================  ==========================================

With a cap of 0 the host can send no read at all once seven of A's reads have
parked, until software raises the cap or clears cap on. The weakness is
bounded. At most seven reads park, posted writes and completions keep flowing,
and the counts, the cap and the sweep stay exact. A testbench case runs a host
model that ignores the mask and measures it (see Verification).


Credits and the promised rate
-----------------------------

Parked reads keep their upstream non-posted credits, so with k reads parked the
other requesters have 7 - k. The promised mix sends 0.73 million 512-byte reads
per second, and tb_rate_full (seed 50, at 0739c06) measured the non-posted loop
of that mix at 6.6 µs, so the others need 0.73 M/s x 6.6 µs = 4.8 credits on
average. Five credits carry 5 / 6.6 µs x 512 bytes = 3.10 Gb/s and four carry
2.48 Gb/s, so the promise to the other requesters holds while at most two reads are parked on
average over a loop. The 3.4 credits that the table of Credit loops derives from
a loop of 4.65 µs leave out the wait behind posted writes that the measured loop
holds, so we take the measured one.

With a far end that honours the mask, reads park only in the short spells after
a rise, about 1.7 at a rise in the promised mix and fewer on average, so the
promise holds. With one that ignores the mask it holds only for caps that do
not bind, as the table above shows. The bridge cannot hold more reads than the
credits it grants. Every read stored beyond them would be one more request that
the lost-link sweep owes, and the sweep has 0.05 µs to spare at 141 requests
(see Sweep and limit clamp). Answering a read over its cap with an error is
ruled out, since the requirement asks for a cap and not for a refusal.


Share for the promised mix
--------------------------

A port carries its 1.02 Gb/s only while its endpoint always has a read to
answer. With the promised mix that takes the 2.4 reads in service plus the up
to 8 queued at the endpoint, which fill its non-posted slots. That is about 11
per port, the figure of Tags and reorder buffer for the tags in use at full
rate, and 33 counted reads for the three ports. Counting from the hand-off adds
a few core cycles to a tag's life of 9.7 µs, which changes nothing here. Spread
over R requesters that each send evenly to the three ports, each needs
ceil(33 / R).

.. table:: Cap enough for the promised mix

   ==========  ==  ==  ==  ==  ==  ==
   Requesters  1   2   3   4   6   8
   Cap each    33  17  11  9   6   5
   ==========  ==  ==  ==  ==  ==  ==

With four requesters capped at 9, the 36 counted reads stand 3 above the 33,
and each port holds about 12, well inside its limit of 44. The sum of the caps
is no limit of its own, and caps adding up to more than 132 are allowed.

With a far end that honours the mask, a requester that reaches its cap is sent
nothing until its bit has fallen and the far end has taken that, up to L_hold
after the end that made room. Each of four requesters is sent a read about
every 5.5 µs in the promised mix (0.18 M/s), so a hold costs it about a third
of a read, which the margin of 9 over 8.25 covers. tb_cap_share checks it.


Completion order and the reference model
----------------------------------------

Within a port, completions leave in the order of hand-off, and the lost-link
sweep follows the same order. It answers the tracker's entries in the order of
their allocation and then the reads handed to the port after them, from the
stage and the pool, in the order of their hand-off. For a read that reaches the
endpoint, allocation order and hand-off order are the same.

The reference model of release 1.0 expects each port's completions, and the CAs
of its sweep, in request order, and fails a completion that overtakes an older
open request of its port. Once a read parks, a correct design fails that check.
The model therefore orders each port's reads by their hand-off, which a probe on
the pool gives, and checks that the port's endpoint model receives its reads in
that order. The order of allocation, seen outside the bridge, is thus tied to
the order of hand-off, and a read that gets its CA without reaching the
endpoint (the sweep of the stage and the pool, a marked read, a read for a down
port) keeps its place in it. A completion that overtakes an older open read of
its port in this order fails, so a completion merged out of allocation order
still fails the testbench.

Parking is checked apart, at every hand-off. A read of a port may be handed
off after a later read of the same port only while it is parked, and the probe
of the pool shows which reads are. No read may be handed off while an earlier
posted write to its port has not been sent, and the endpoint models check as
before that every read arrives behind the posted writes that came before it.


Sweep and limit clamp
---------------------

The caps add no storage and no new owed request. Parked and marked reads occupy
the pool's eight entries under the same seven upstream credits, so besides the
tags in use at most 7 credited and 6 staged requests are owed, 13 as before,
and tags in use, staged and credited requests together stay at
128 + 13 = 141. A cap only holds reads back, a marked read never takes a tag,
and an unmarked read handed off still passes the port's limit, the cap of 128
tags in use and the clamp of the three limits to 132, which the register file
keeps as before. The sweep therefore still needs at most
141 x 36.7 ns = 5.17 µs of the 5.22 µs it has (Lost-link sweep and the limit
clamp in the specification). The reads of a lost port that were in the pool are
marked and handed off without waiting for their caps, so they are among the 13
and are answered after the tracker's entries, as before. Reporting an end costs
the sweep no cycle, since the merge takes the slot from the entry it is
sweeping.

Ends and marked hand-offs change the mask during a sweep, and each change
would cost a control frame of 17.8 ns. So changes wait while an error output
of a port holds a completion or a port sweeps. The transmitter can still hold
error completions then, since the core emits one every 33 ns and the link takes
one every 36.7 ns. In the longest sweep the link starts them only after the
frame in flight and the merged completion of the specification's Time for the
sweep, 1.74 µs, so when the last one reaches the transmitter it holds up to
(1.74 + 141 x 0.0034) / 0.0367 = 60: three frames of 16 not yet started, in
its queue of 32 TLPs and its planned frame, and the rest of the frame in
progress. A control frame with the mask can go ahead of each of those three
frames. One costs the sweep 17.8 ns of its
0.05 µs to spare, and two cost 35.6 ns. Three, if the mask changes again before
each of those frames, cost 53.4 ns, 13 ns more than is left once the 0.01 µs of
transmit latency that the 0.05 µs also covers is taken, and the 1.00 µs kept
in hand covers that. These figures are derived and not simulated. Control
frames for acks and credits stay as in release 1.0.


Timing and latency
------------------

The check sits in the first load step of the pool, the pick of a port, four or
more cycles before the tracker's allocation stage. Each port's head now keeps
its zero-posted flag and its slot, binary and one-hot, in registers of their
own, loaded as the head is fetched, so the pick selects nothing by the head's
index. The room of each port's head and of its parked reads has a register of
its own, loaded from the next head and from the room flags that the counts
register next, and the parked choice takes the room of each entry from a
register in the same way. The pick is one-hot, with every outcome formed per
port. The counts hold the margin of each count below its cap as registered
flags, so no carry chain lies between a register and a room flag. The pick
still ends in the registers it ends in today, so a read that is not at its cap
is handed off in the same cycle as in release 1.0. The counts' adders and
compares and the hold flags run from registers to registers beside the pick,
and none of them is on the path of a hand-off.

A read's slot is found in the cycle in which decode writes the read into the
pool, from the np_slot_entry register, one-hot for the pool entry and as a
number for the order queue, both ORed from the compares. It is ready before the
frame commits and before the read can reach the head of its queue. The tracker
only carries the slot and the mark in registers beside the descriptor, from the
edge register through the stage to push_entry and stage_slot. The mark enters
the next-state logic of head_fits as one more LUT input, and no term is added
to alloc_fire or to any other part of the allocate, match and count loop. The
merge keeps the slot in its order queue entry, which grows from 71 to 75 bits
and takes a third EBR per port, and carries it beside the tag through its read
pipeline and output queue. The upstream transmitter chooses a control frame at
a frame boundary from registered flags, as it does for an ack, and fills bits
[20] and [7:0] of the control header from a register.

Out of context at the 120 MHz target of ``make ooc``, decode runs at 129.0 to
145.9 MHz (``make core-ooc`` on cb394cb), the tracker at 136.4 to 141.6, the
merge at 145.4 to 148.0 and the upstream link layer at 135.8 to 141.8 MHz
(``make cpl-ooc`` and ``make link-ooc`` on 0301ec3), three seeds each. Each
must stay above 120 MHz with the change.

.. list-table:: Out of context with the change, seeds 1 to 3
   :header-rows: 1
   :widths: 22 30 12 36

   * - Unit
     - MHz
     - Result
     - Run
   * - decode
     - 126.6, 131.8, 122.1
     - met
     - ``make core-ooc`` on 05a854b
   * - arbiter
     - 184.5, 202.2, 189.8
     - met
     - ``make core-ooc`` on 05a854b
   * - register core
     - 135.8, 130.2, 134.3
     - met
     - ``make core-ooc`` on 05a854b
   * - tracker
     - 134.6, 127.5, 144.7
     - met
     - ``make cpl-ooc`` on 92a72e3
   * - merge
     - 145.4, 149.5, 146.1
     - met
     - ``make cpl-ooc`` on 92a72e3
   * - completion port
     - 128.1, 121.9, 120.7
     - met
     - ``make cpl-ooc`` on 92a72e3
   * - upstream link layer
     - 133.7, 137.2, 133.1
     - met
     - ``make link-ooc`` on 80b4be2
   * - downstream link layer
     - 134.2, 125.4, 130.6
     - met
     - ``make link-ooc`` on 80b4be2

On 92a72e3 decode missed, at 105.2, 105.3 and 95.4 MHz (``make core-ooc``). Its
worst paths on all three seeds were release-1.0 paths of the decoder, from the
receive buffer's marker queue through end_reached, beat_pop and the frame-end
tallies into the enables of the working copy, whose registers feed the window
match. They had 11 LUT levels with 2.4 ns of logic and 7.1 to 8.1 ns of
routing. Before the change the same paths met 120 MHz in a unit of about 1,900
fewer LUT4 and carry cells, but their depth was the cause, so we cut it. The
receive buffer now registers end_reached from the next read count and marker,
and decode registers settled and follow from their next counts, which leaves
the enables a few LUTs from registers. That alone gave 115.9, 113.1 and 119.9
MHz (the commands of ``make core-ooc`` for decode alone, on b6e7cb6), and the
worst paths moved into the caps: the pool's pick from the room flags, the
counts' margin compare behind its carry chains and the match into the pool
entry, 9 to 10 LUT levels each. The counts now register room and the margin
flags, the pool registers the room of each port's head, of its parked reads and
of each entry, and the match gives its slot one-hot beside the number, which
brought the figures of the table. The worst paths left are the match into the
order queue's LUT RAM (seeds 1 and 3) and the counts' next room flags into the
pool's room of each entry (seed 2), 9 cells each with 1.8 to 2.0 ns of logic
and 5.6 to 6.4 ns of routing. Every flag that is now registered equals its
former combinational form in every cycle, which assertions check in simulation,
so no outcome and no cycle count changes. The pool's pick was cut
earlier from 14 LUT levels, with which decode ran at 75 to 80 MHz.

The upstream link layer, which carries the hold mask, missed on seed 2 at 117.9
MHz with the RTL of 92a72e3 (138.3 and 134.5 on seeds 1 and 3). Its worst path
ran inside the transmitter through the pick into replay_seq, 10 cells with 1.8
ns of logic and 6.7 ns of routing, and the mask had added its 9-bit compare
with the last mask sent to the pick's priority chain. The transmitter now
registers that flag from the next cycle's mask and last mask sent, an assertion
checks that it equals the compare in every cycle, and the pick sees it as one
register input like run_owed.

The ends, the slots, the marks, the mask and the table cross between the ports,
the register file, decode and the upstream link layer through registers at both
ends, so every new path between units has a whole cycle. Closure of the image
on the frozen pins is then checked by ``make full`` as for every release.

Neither direction gains a core cycle, so the idle figures of 492 ns for a
request and 605 ns for a completion (tb_latency_idle, seed 52, commit 19a02df)
stand, below 500 and 800 ns. The time that a parked read waits for its cap
counts in its request latency and in the request histogram. A completion can
wait for one control frame of the mask (17.8 ns and the beat it takes in the
link layer), but only when the mask changes, which it never does with the table
at reset.

The mask's control frames cost at most one per TLP frame on the upstream
transmit link, 8 bytes in 288 (2.8%) with the 280-byte completion frames of the
promised mix. In tb_rate_full (seed 50, at 0739c06) the link is 94.7% busy
(Payload rate in the specification), so they fit in what it leaves idle, and
they take nothing from the completion payload that the rate counts. Each change needs a hand-off that
brings a count to its cap or an end that takes it below, so with caps that
seldom bind the mask's control frames are far fewer than the frames.


Registers
---------

Eight entries and the unlisted group count the reads of their requesters on all
three ports together and can cap them. After reset no entry is valid, no cap is
on and the mask is not sent, so no read is ever held.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 8 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0004
     - VERSION
     - RO
     - 0x0001_0001
     - [31:16] major, [15:0] minor. Release 1.1, the first with the requester table.
   * - 0x0500 + 8e
     - REQe_CAP
     - RW
     - 0
     - [15:0] requester ID. [23:16] cap, 0 to 255. [30] cap on. [31] valid. [29:24] read 0.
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

Every non-posted request that decode routes to a port (MRd, IORd and IOWr) is
matched when decode takes it. The lowest-numbered valid entry whose ID equals
the request's requester ID in all 16 bits takes it, and a request that matches
none goes to the unlisted group. The request keeps that entry until it ends,
whatever is written to the table meanwhile. BAR0 accesses and requests that get
decode's UR completion never count.

The entry's count rises when the non-posted pool hands the read to its port's
tracker, which is four or more core cycles before its tag allocation, and falls
when the read ends. A read ends when its last completion is handed to the
arbiter (data, the endpoint's UR or CA, or the CA after a byte-count error),
when a lost-link sweep sends its CA, or when it gets the CA of a down port.
Every count returns to 0 when the upstream link is lost or flushed and at a core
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

Tags in use counts the port's live requests, as in release 1.0. A port issues a
read only while that count is below its limit and the tags in use of the three
ports add up to less than 128, and only once the pool has handed the read to
it, which a requester cap can delay.

A value of the table governs the reads that are handed off from two core cycles
after the core's copy takes it. An in-band write to the table reaches the
core's copy only by the handshake, about 1 µs after its frame commits, and the
register engine takes the next in-band register access only after that, so an
access behind the write reaches the registers after it. CAP_HELD is kept in
word 37 of the counter RAM beside the counters of 0x0300, so it saturates,
clears with CONTROL bit 8 and lags as they do. Its bit in the counter bank's
error mask is clear (0x0000_0FDF_FCFC_FCFC), so a saturated CAP_HELD never pulls
alert_n low. Clearing the counters leaves the live counts alone.

HOLD_MASK bit e is set while entry e is valid with cap on and its count is at
or above its cap or one of its reads is parked, and bit 8 likewise for the
unlisted group without a valid bit. While HOLD_CONTROL bit 0 is set, the
upstream link carries the mask in every control frame, and a control frame
follows each change at the next frame boundary, except while an error output
of a port holds a completion or a port sweeps. Bit 0 must be set only towards a
far end of release 1.1 or later. With it clear every frame on every link is as
in release 1.0.


Where requests and writes meet
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Cap written below its entry's count
     - No read of the entry is handed off until its count is below the new cap. Reads already handed off keep their places and tags, and none is taken back. A read handed off in the cycle in which the core's copy takes the new cap, or in the next, was checked against the old cap and counts like the others. From then on the count only falls, by one for each read that ends. The entry's hold bit rises with the new cap.
   * - Cap of 0 with cap on
     - Every read of the entry parks and stays parked until the cap is raised or cap on is cleared, and reads of other requesters pass them. The hold bit is set at once, so a far end that honours it sends no more, and only the reads already on their way park, under the credits they hold. With a far end that ignores the mask, once seven wait the host can send no read to any port, as with a port limit of 0. Reads of the entry for a port that is down are marked and answered with CA.
   * - Requester ID of an entry rewritten while it has reads outstanding
     - The count stays with the entry. Reads matched to it before the write, handed off or still in the pool, stay with it, the queued ones are held by its new cap, and each returns its count to the entry when it ends. Requests that decode takes from one core cycle after the core's copy holds the write match by the new table, so reads of the new ID start from the old requester's count and reads of the old ID go to another entry or the unlisted group. The hold bit stays with the entry and holds the new requester at a far end that has taken the new ID. To start an entry from zero, software clears its valid bit, waits until REQe_COUNT reads 0 and then writes the new ID.
   * - Valid bit of an entry cleared while it has reads outstanding
     - The entry takes no new request, and its count falls as its reads end. Its cap still holds the reads matched to it until cap on is cleared or the cap is raised. Its hold bit is 0 from the cycle in which the core's copy takes the write.
   * - Two valid entries with one requester ID
     - The lower entry takes every request of that ID, and the higher one counts nothing new.
   * - More requesters than valid entries
     - Every requester without an entry shares the unlisted group's count, cap and hold bit.
   * - SPI and in-band writes to one table register in the same reg_clk cycle
     - As for every register, the in-band write is applied first and the SPI write in the next cycle, so the SPI value remains, with its ID, cap and bits together. The core's copy can hold the in-band value for one handshake before the SPI value, and reads handed off meanwhile are checked against it. It never holds the ID of one write with the cap of the other.
   * - Table value taken by the core's copy in the cycle of a hand-off or of a tag allocation
     - A hand-off in the cycle t in which the core's copy takes the value, or in t+1, is checked against the old value, and a hand-off from t+2 on against the new one. A tag allocation reads no cap and goes ahead in any of these cycles, since its read was checked at its hand-off. A changed ID matches the requests that decode takes from t+1 on.
   * - Reads of a requester in the same frame as an in-band write to its table entry
     - The write reaches the core's copy only after the frame has committed and the write has crossed to reg_clk and back, so those reads are checked against the old value unless they wait in the pool until then. Which value a read meets is free.
   * - Read parked at its cap, then later reads and posted writes to its port
     - Later reads of other entries are handed off ahead of it, and their completions return ahead of its own. A posted write that came after the parked read may pass it. A read never passes a posted write that came before it. Once its count has room, the parked read is handed off before every later read to its port.
   * - Heads of three order queues without room in one cycle
     - The pick parks one of them per cycle in its round-robin order, and CAP_HELD rises by 3.
   * - Two completions of one port ready at the arbiter
     - Within one port completions leave in the order in which the reads were handed to its tracker, which is request order unless a read was parked at its cap. Between ports, and for the register file and decode's UR, the order stays free as in release 1.0.
   * - Read followed by a write of the same endpoint address
     - The write may pass the read while the read waits for a tag, buffer space, its limit, its requester's cap or a credit. The read then returns either the old or the new data, and the order is free.
   * - Counter read while it counts
     - CAP_HELD is a word of the counter RAM like the counters of 0x0300, so it lags its parks by at most 50 core cycles plus one cycle per register read in that time, and a read returns all 32 bits of one word.
   * - Port lost or disabled while reads are parked or queued for it
     - Every read of the port that is in the pool when decode sees the loss is marked, handed off whatever its count and answered with CA after the sweep, within 20 µs. A read that arrives for the port while decode sees it down is marked as it enters the pool and gets its CA once the sweep has ended. A non-posted request to a port that is going down therefore always gets a completion, as in release 1.0.
   * - Port comes up, or is enabled again, while marked reads are on their way to it
     - Marks of the port's reads still in the pool are cleared when decode sees the port up, and those reads meet their caps. A read already handed off with its mark gets the CA of a down port from the stage and never takes a tag, even once the port's link is up.
   * - Upstream link lost or flushed while reads are counted or parked
     - Parked reads are dropped without a completion, as every queued read is, and every count returns to 0 and stays there until the link is up again. The mask restarts from zero with the link, so the first control frame carries any bit that a cap of 0 sets.
   * - Core reset or register bus reset with caps in effect
     - A core reset returns every count to 0, and the registers keep the table. A reset of reg_clk returns the table and HOLD_CONTROL to their reset values, so no cap is on once the core's copy takes them, parked reads go, the mask is no longer sent and the counts keep running.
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


Size
----

The change may grow the trackers and the arbiter by a tenth. On the synthesized
netlist of 042c604, whose RTL is that of 9befe69, the trackers take 7,287,
7,301 and 7,293 logic cells and the arbiter 878 (``make unit-table``), 22,759
in all, so the budget is 2,275 logic cells. Every cell that the change adds
counts against it, wherever it lies, so moving logic out of the trackers hides
nothing. The growth is the total row of ``make unit-table BASE=<netlist of
9befe69>``, which shows every unit at once. The estimate below counts LUT4 as
one cell, CCU2C as two and a 16 x 4 LUT RAM as six, as the table does.

.. list-table:: Estimated growth
   :header-rows: 1
   :widths: 62 18 20

   * - Part
     - Unit
     - Logic cells
   * - Ten read-write registers in reg_clk (the table and HOLD_CONTROL), their write decode and read multiplexer
     - register file
     - 115
   * - Read-back multiplexer of the nine counts and HOLD_MASK, and the CAP_HELD event into word 37 of the counter RAM (the core's copy of the table is flip-flops only)
     - register file
     - 48
   * - Matcher, eight 16-bit compares with their valid bits and a priority encoder
     - decode
     - 100
   * - Nine counts, each with end decode (8), two adders (20), two compares (20) and selects (10)
     - decode
     - 9 x 58 = 522
   * - Pool: room selection per entry (32), parking as an outcome of the pick (20), age order and parked pick (110), choice and load (25), marks on entry, at a loss and cleared at up (20)
     - decode
     - 207
   * - Hold flags: parked reads per entry from a one-hot slot in each pool entry (54), nine flags with their register (12)
     - decode
     - 66
   * - Mask in the upstream transmitter: input register, last mask sent and its compare, control frames on a change and after a resync run, the wait for a sweep, header bits [20] and [7:0]
     - upstream link port
     - 38
   * - Slot and mark through the edge register, the stage and push_entry, and the mark in head_fits
     - trackers
     - 3 x 11 = 33
   * - Slot through the read pipeline and output queue, the end select, and the answer to a marked read in the down state
     - merges
     - 3 x 25 = 75
   * - Arbiter, apart from one register for the sweep's wait
     - arbiter
     - 0
   * - Total
     -
     - 1,204

The synthesized netlist of 92a72e3 (``make synth``, then ``unit_table.py
--base`` with the netlist of 9befe69) grows by 2,153 logic cells, 95% of the
budget: decode 1,636 (the pool 874 LUT4, the counts and match 549 LUT4 and 117
carry cells), the register file 287, the merges 40 each, the upstream link port
51, the downstream link ports 28 to 37 each, the arbiter 9 and the trackers -23
to +1. The estimate below missed the pool's parked choice, age order and
per-port room flags by about 650 cells.

The netlist of 05a854b (``make synth``, then ``unit_table.py --base`` with the
release-1.0 netlist, whose RTL is that of 9befe69) grew by 2,251 logic cells.
The registered flags that bring decode to 120 MHz out of context (b6e7cb6
and 05a854b) add 121 cells to decode, 90 of them in carry cells, mostly because
each count's margin is now subtracted on a chain of its own beside the count's
adder.

The release netlist (``make synth`` and ``make unit-table
BASE=<release-1.0 netlist>`` on 80b4be2, which adds the upstream transmitter's
registered hold flag) grows by 2,319 logic cells, 44 over the budget (102%):

.. list-table:: Growth over release 1.0, logic cells
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Growth
     - Release 1.0
   * - request decode and queues
     - +1,753
     -
   * - register file, SPI, counters, histograms
     - +287
     -
   * - reorder buffer and merge, each port
     - +43
     -
   * - upstream link port
     - +53
     -
   * - downstream link ports
     - +26 to +38
     -
   * - trackers
     - -6 to +5
     - 7,287 to 7,301
   * - completion arbiter
     - +8
     - 878
   * - Total
     - +2,319
     - budget 2,275

The trackers and the arbiter, which the requirement limits to a tenth, grow by
at most 5 and 8 cells (0.1% and 0.9%), and by no EBR bit. The whole change
misses the budget that this document sets on every cell it adds, wherever it
lies. The link ports, trackers and merges carry no change of RTL since 92a72e3
apart from a few cells in the upstream transmitter, and yet the upstream link
port went from -18 on 05a854b to +53 here and the downstream ports move by up to
10 cells between netlists, so synthesis alone moves the total by some 70 cells.
The overrun is listed in the README's known issues.

The estimate was 53% of the budget, so it could be off by a factor of 1.9 and
the change still fits. The receivers' control header check loses nine compared
bits, which saves a few cells that the estimate does not count. Each entry costs
about 95 (register 12, match 12, count 58, read-back 3, hold flag 7, mask bit 3),
and a ninth entry would take bit 21, the last free bit of the control header.
The change also adds about 1,330 flip-flops, most of them the four copies of the
218 table and control bits (the registers in reg_clk, the publication
register, the core's copy and decode's register), and three EBRs, one per merge,
which brings the design from 109 to 112 of 208. No pin moves, and
constraints/bridge.lpf stays as it was frozen.


Verification
------------

Models
~~~~~~

The caps logic is model-checked in Murphi before its RTL is written, as Model
checking below describes.

The link model carries the mask as well, because its delivery rests on the
rules that the model already holds, lossy channels, hunt and NAK epochs, resync
runs and retraining. A control frame is neither numbered nor replayed, and a
lost one is repaired only by the control frame after the next resync run. The
model is message-level, with a control frame as one message, which is the level
at which that repair happens, and one bit of mask is enough, since only the last
value matters. The sender keeps the mask and the mask of its last control frame
and follows rules 1 to 3 of Sending it, and the far end keeps its copy, cleared
at training. The model checks that whenever both channels are empty, nothing is
left to send and the far receiver is in sync, the far copy equals the sender's
mask. Timing lies outside the model, as for the hunt round, and the testbench
checks L_hold.

The mask was planned to change twice at the first two sizes of the link model
and once at the third. Each change repeats the whole state space, and those
sizes with the mask did not finish in the time tried (see the specification
under Model checking), so the mask runs as a fourth size instead, with one
fault, two changes and one unacknowledged frame per end. It passed with
11,159,020 states in 83 s, and a sender that sends no control frame
after a resync run was caught at the first size with one change (``make
model-link model-link-bug`` on f478eaf). The mask is not checked with two
frames in flight, with more than one fault, or against a control frame lost
whole rather than to a bad CRC. The specification gives the runs and the cuts
under Model checking.

Testbench
~~~~~~~~~

The host model honours the mask in every case except tb_cap_deep_queue_old and
for the parked requester of tb_cap_coupling. It keeps a copy of the
table written with the bridge's, holds each requester whose bit it has taken,
and serves its requesters in turn, one read per credit. It checks that bit 21 of
every control header is 0, that bits [20] and [7:0] are 0 while HOLD_CONTROL bit
0 is clear, and that each change of HOLD_MASK reaches it within L_hold (1.72 µs)
except during a recovery or a sweep. The endpoint models check that every
control header on the downstream links has those bits at 0. In one case the
host model sets random mask bits in its own control frames, and the bridge must
count no framing error.

The top-level testbench checks:

- the bound of Counts at every tag allocation and at every hand-off, in every
  case with a table entry in use, and that no marked read takes a tag,
- that every count reads 0 whenever the bridge has been idle for 1 µs, after
  every case, and after a port loss, an upstream flush and a core reset,
- each port's completions in the order of allocation, with parking checked
  apart (see Completion order and the reference model), where the reference
  model's self-test and ``make tb-planted`` each gain a completion merged out of
  allocation order after a parked read, which must fail,
- the short cases: a cap lowered below its count, a cap of 0, every entry in
  use with a ninth requester in the unlisted group, an entry's ID rewritten
  with reads outstanding and in the pool, in-band and SPI writes to one entry
  in the same reg_clk cycle, a cap that reaches the core's copy in the cycle of
  a hand-off and in the cycle of an allocation, a parked read with later reads
  and posted writes to its port (the later reads' request latency no longer
  than in the same case with no cap), and a byte-count error and an endpoint UR
  on a capped requester.

.. list-table:: Cases of the design review and of the rates
   :header-rows: 1
   :widths: 24 54 22

   * - Case
     - What it runs
     - Pass
   * - tb_cap_deep_queue
     - Requester A capped at 1 with reads queued for every port, B and C at the promised mix, host honouring the mask. Reports each requester's rate and the mean and peak of parked reads.
     - B and C each carry at least their rate in the same case with the table at reset
   * - tb_cap_deep_queue_old
     - The same with a host model that ignores the mask. Reports the rates, the parked reads, A's mean read life T and the time the host waits for a credit.
     - B and C each within 90 to 110% of 512 bytes / T, and never more than 7 parked
   * - tb_cap_coupling
     - Three requesters at the promised mix and a fourth capped at 0, whose reads the host model sends regardless of the mask, two and then three of them kept parked
     - With two parked, the three carry at least their rate with the table at reset. Three is reported, against the 2.48 Gb/s of reads that four credits carry
   * - tb_cap_share
     - Four requesters capped at 9, 512-byte reads evenly over the ports with 256-byte writes, host honouring the mask
     - 3.0 Gb/s of payload each way, as the promised mix with no cap
   * - tb_cap_parked_order
     - A parked read, later reads and posted writes to its port, then the port lost
     - Completions and sweep CAs in allocation order, parking checked apart
   * - tb_cap_down_port
     - Caps of 0 and 2, reads arriving for a port after its sweep and in the cycles around its coming up
     - Every read answered, with CA while the port was down in decode's view
   * - tb_cap_port_reenable
     - Port disabled with parked reads, enabled again in each cycle of their drain, and once as the sweep ends with an unmarked read handed off just before the disable still in the stage and a marked one behind it (the trace of planted bug 11 of the model)
     - No marked read takes a tag, every read answered, completions in the order of hand-off
   * - tb_cap_held_count
     - Three reads parked in three consecutive cycles from one frame, then CAP_HELD started 8 below saturation and run past it
     - CAP_HELD rises by every park and saturates with alert_n high
   * - tb_cap_mask_crc
     - Bit errors on control frames that carry a change of the mask
     - The host model's copy equals the bridge's mask within L_hold of the end of each resync run

The short cases run in ``make ci`` and the full-length ones in ``make full``, and
the release run record of release 1.1 gives their results. The figures of this
document that name no run are estimates and derivations.


Model checking
--------------

``model/caps.m`` follows the rules of this document cycle by cycle, before the
RTL exists. It holds the counts of table entry 0 and of the unlisted group with
their room flags, the core's copy of the table and decode's register of it, and
the pool with its order queues, head registers and parked reads. The pick
serves one port per cycle in round robin and hands off or parks. The read then
passes the load and offer registers to the tracker's edge register and stage,
where it takes a tag or, marked, is answered from the stage. The merge reports
each end, its last completion (data, or the endpoint's UR or CA), a CA after a
byte-count error with its tag quarantined, a sweep CA or an answer from the
stage, through the port's register and decode's register to its count. Around
this the model has posted writes with the wait counts of the reads behind them,
frames that commit or abort, table writes, port losses, a port enabled again,
an upstream flush with decode's purge, and a core reset with the publication
after it. A field that holds nothing is left undefined.

The model is sized so that requests collide: two ports, three reads, a pool of
three entries, two tags per port, and caps of 0 to 2 or none. Outside events
come at most one per cycle, and each merge may wait in any cycle, as when the
arbiter is busy. A port comes up again only after training (see Reads for a
port that is down), so the model lets it come up only once no read of the port
is parked and every unmarked read handed to it has been answered. A read for a
port that is down and never gets its CA therefore keeps its port down until
nothing else can happen, which the model reports as a deadlock.

.. list-table:: Checks of the caps model
   :header-rows: 1
   :widths: 30 58 12

   * - Message
     - Rule
     - Planted bug
   * - count differs from the reads outstanding while nothing is in transit
     - While no read is between the pick and a tag, no end is between a port and decode, and the upstream link is steady, each count equals the reads of its entry that hold tags
     - 3, 10
   * - count below zero
     - No count takes more ends than it holds
     - 12
   * - hand-off above the cap
     - An unmarked hand-off, with the other hand-offs of its cycle, takes its count at most to the cap that the core's copy held two cycles before
     - 6
   * - cap exceeded at allocation
     - At every tag allocation the reads of the entry that hold tags, the new one included, are at most the largest cap from two cycles before the hand-off to the allocation
     - 4
   * - two picks in one cycle
     - At most one read is handed off or parked per cycle
     - 5
   * - marked read took a tag
     - No marked read is allocated
     - 2
   * - read passed an earlier posted write
     - No read is handed off or parked while a posted write to its port that came before it is unsent
     - 9
   * - parked read passed by a later read of its port
     - No read is handed off while an earlier parked read of its port has room
     - 7
   * - completion out of hand-off order
     - A merge answers a marked read only while it holds no read
     - 11
   * - deadlock
     - Every read is answered or parked at a full cap on a port that is up, once the outside events stop
     - 1, 8

Four configurations keep each run near half a minute on three threads.

.. list-table:: Runs of ``make model-caps model-caps-bug`` on 75fb466
   :header-rows: 1
   :widths: 12 52 14 10 12

   * - Run
     - What it adds
     - States
     - Time (s)
     - Time-out (s)
   * - park
     - One posted write to either port and one byte-count error, caps of 0 to 2 on entry 0 and 2 or none on the unlisted group
     - 1,929,828
     - 29
     - 100
   * - writes
     - One table write of any kind (cap, cap on, ID, valid) in any cycle, caps of 0 to 2 on entry 0 and 1 or 2 on the unlisted group
     - 2,133,502
     - 30
     - 100
   * - down
     - One port lost, then trained or enabled again, frames that commit or abort, cap 0 or 1 on entry 0 and none on the unlisted group
     - 2,789,700
     - 38
     - 130
   * - flush
     - One upstream flush, one core reset and the publication after it, one byte-count error, frames, caps as in down
     - 1,729,586
     - 22
     - 80

``make model-caps-bug`` plants twelve bugs through the model's BUG constant and
fails unless each is caught with its message. In the same run each was caught in
12 s or less. ``make model-caps CAPS_EXTRA=BUG=6`` fails at the first run with
hand-off above the cap, and ``make model-caps-bug CAPS_EXTRA=BUG=0`` fails at
the first bug, which is then not caught.

.. list-table:: Planted bugs
   :header-rows: 1
   :widths: 6 64 30

   * - Bug
     - Fault
     - Run and message
   * - 1
     - A read is marked only at the loss, not as it enters the pool (design review row 27)
     - down, deadlock
   * - 2
     - The mark does not reach the stage (design review row 28)
     - down, marked read took a tag
   * - 3
     - A sweep CA returns no count
     - down, count differs
   * - 4
     - Counted at the allocation instead of the hand-off
     - park, cap exceeded at allocation
   * - 5
     - Each port picks on its own
     - park, two picks in one cycle
   * - 6
     - Room flags from the count before the cycle's hand-off
     - park, hand-off above the cap
   * - 7
     - The head is picked before a parked read with room
     - park, parked read passed
   * - 8
     - A head at its cap waits instead of parking
     - park, deadlock
   * - 9
     - A head is parked while an earlier posted write to its port is unsent
     - park, read passed an earlier posted write
   * - 10
     - The trackers keep their stages over an upstream flush
     - flush, count differs
   * - 11
     - The merge answers a marked read while it holds reads, with a port up for three cycles when enabled again
     - down, completion out of hand-off order
   * - 12
     - A port reports each end in two cycles
     - park, count below zero

Writing the model settled three points, which Reads for a port that is down
states. The merge answers a marked read from idle only while it holds no read of
its own, because a port enabled again can give a tag to an unmarked read still
in the stage, and with a third cycle of link up the model finds the marked read
behind it at the head of the stage while the merge holds that read (bug 11).
The model keeps those cycles of link up at a re-enable, which the design no
longer has because a disabled port's link stays in training, so it checks more
than the design can do.
The marks are registered, so the pick in the cycle in which decode sees a port
change still uses the old marks. And a marked read finds the merge idle only
because training takes far longer than the sweep and the answers from the stage.

The model leaves out:

- the hold mask and CAP_HELD, which feed nothing back into the counts. Reads
  arrive whatever the mask, as from a far end that ignores it,
- seven of the eight entries and the match between entries, and the third
  port, so a count takes at most two ends per cycle rather than three,
- the register file, so a table write reaches the core's copy in the cycle in
  which it is made, and writes from the SPI port and in-band writes never meet,
- the port's limit, reorder buffer space and the tag finder. A tag is free
  while the port holds fewer than two tags,
- upstream credits, so only the three pool entries bound the reads waiting,
- the cycle by which the pool counts down a sent posted write late,
- the round-robin bound on how long a parked read with room waits, beyond its
  leaving at all, and the merge's chunks, which the tracker model covers,
- any two of posted writes, table writes, a port loss and an upstream flush in
  one run, and four reads. With four reads and a pool of four entries the park
  run had 17.6 million states and a growing queue when its 300 s ran out
  (``model/caps_run.sh`` with READS=4 POOL=4 on 75fb466).


Known weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Weakness
     - Effect
   * - Far end that ignores the hold mask (release 1.0, or HOLD_CONTROL bit 0 clear)
     - A requester capped at c with a deep queue holds each other requester to c x 0.42 Gb/s of 512-byte reads, and a cap of 0 stops every read once seven have parked. At most seven reads park, and counts, cap and sweep stay exact (see Far ends that ignore the mask)
   * - Far end of release 1.0 that checks the zero bits of a control header
     - Takes a nonzero mask as a framing error, so HOLD_CONTROL bit 0 must stay clear towards it and it gets the row above
   * - Reads in flight when a hold bit rises
     - They park under the credits they hold, at most 7 less the other reads that hold credits, about 1.7 at a rise in the promised mix
   * - Far end whose copy of the table differs from the bridge's
     - A requester placed differently is held by the wrong bit or by none, and its reads park as with a far end that ignores the mask
   * - Mask changes during a lost-link sweep
     - They wait while an error output of a port holds a completion or a port sweeps, and the far end may meanwhile send reads of a held requester. Control frames can then go ahead of the error completions that the transmitter still holds, up to three of 17.8 ns in the longest sweep, 13 ns past its spare time (see Sweep and limit clamp)
   * - Cap below ceil(33 / R)
     - The requester cannot carry its share of the promised mix, as intended


Decisions
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Decision
     - Reason
   * - Count at the pool's hand-off
     - One read per cycle leaves the pool for all ports, so the cap is exact with nothing in the trackers' loops
   * - Park a held read in the pool and let later reads pass
     - Keeps the three ordering rules and removes head-of-line blocking, without storage beyond the credits
   * - Never answer a read over its cap with an error
     - The requirement asks for a cap, and an error completion would reach the requester as a failed read
   * - Hold mask in the control frame header, bits [20] and [7:0]
     - The only free bits of a frame that both ends of every link already parse, with every frame of release 1.0 unchanged while the mask is zero
   * - Mask set at the cap or while a read is parked, not counting reads still waiting in the pool
     - Keeps the meaning of a cap and the share table. Counting the waiting reads would cut the reads that park at a rise by about 1.1 in the promised mix, but would cost about 240 logic cells and would hold a requester while its reads still wait behind posted writes
   * - HOLD_CONTROL bit 0 clear after reset
     - A far end that checks the zero bits would take a nonzero mask as a framing error, so software enables the mask only towards a far end of release 1.1
   * - A control frame after every resync run, and changes held during a sweep
     - Control frames are not replayed, and a lost one always leads to a resync run. The sweep has 0.05 µs to spare
   * - One park per cycle, as an outcome of the pick
     - The pick already serves one port per cycle, so CAP_HELD counts every park with the counter bank's one event per cycle
   * - Mark on entry and at the loss, cleared when the port is up, carried to the stage
     - A read for a down port always gets its CA, and a marked read never takes a tag whatever the ports' states do in between, so the check at allocation needs no exemption
   * - Table reaches the core's copy only by publication
     - Saves about 220 logic cells of per-bit choice, at the cost of about 1 µs before an in-band write governs reads


Release documents
-----------------

The specification and the interface document carry the rules of release 1.1,
the specification in its section Requester caps and the sections that the
caps change, the interface under Links, Registers and Where requests meet.
Where they differ from this document, they describe the RTL as built. This
document keeps the reasons for each decision, the derivations of the mask's
timing, the credits and the share, the review of the far end, the size
estimate, and the model checking and verification plan.
