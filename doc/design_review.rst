Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and recomputed its budgets, and each
row below is a fault they could show, with the fix now in the specification.
Rows 1 to 10 come from the review of the plan and rows 11 to 16 from the review
of the changes that followed it. Row 17 was found while building the far-end
model of the link, and row 18 by the I/O-ring build that proved the pin plan.
Rows 19 to 23 come from the same kind of review of the changes made for timing
closure, latency and rate (cut-through transmit, the ack rule, in-band writes
applied at once, registered link state), with row 23 an older fault found while
redoing the sweep budget.
Rows 24 to 29 review the change of release 1.1 that the requester caps
specification gave ahead of its RTL. The review recomputed the size budget
(2,275 logic cells against the estimate of 1,053 it was given), the sweep (141
error completions in 5.17 of 5.22 µs) and the table of caps for the promised
mix, and found them as stated. The fixes of these rows are in the requester caps
specification, which puts the change at about 1,204 logic cells with them. The
change as built grew by 2,319 logic cells, and its tests and models ran in the
release run of release 1.1 (runs/2026-12-23-release-1.1).
Rows 30 to 37 are defects of release 1.1, each shown by an input driven at its
pins against the interface and the specification.
The tests are testbench cases run with ``+TEST=<name>``, and the other covers
are make targets. The status gives the result of each cover that has been run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - A bit error in a descriptor's length or type moves the expected CRC. The receiver can no longer find frame starts, every later frame fails and a healthy port is taken down with all its reads aborted.
     - high
     - On a bad CRC the receiver discards until a resync run. The sender sends the resync run before every replay. The NAK is repeated while the receiver hunts, and the sender replays on a timer when no NAK gets through.
     - tb_descriptor_bitflip, tb_lost_nak
     - passed in the CI set on a clean clone of 444525d
   * - 2
     - A piece is counted when it is matched, then its frame fails the CRC. The replayed piece disagrees with the lowered count and the host gets an error for good data. A corrupted tag lowers another entry's count.
     - high
     - The match only gives the write offset. The count check, the decrement and any error take effect at the frame's commit, an abort leaves the table untouched, and the bypass covers the uncommitted pieces of the frame.
     - make model-tracker, tb_crc_multi_piece
     - model-tracker passed, testbench case passed in the CI set on a clean clone of 444525d
   * - 3
     - A downstream clock stops while the endpoint holds reads. The bridge aborts them and frees the tags, the link retrains, a tag is reused and the endpoint's old answer is merged as good data. A core reset alone does the same.
     - high
     - Training after a link loss or a core reset carries a flush, and the far end drops its pending reads and its retry buffer before it reports ready.
     - make model-link, tb_clock_stop_flush, tb_reset_core
     - model-link passed at one, two and three faults, testbench cases passed in the CI set on a clean clone of 444525d
   * - 4
     - With large limits on every port, three ports lost together need hundreds of error completions at 24 bytes each, about twice the 20 µs. New reads to a down port share the sweep's priority and slow it further.
     - high
     - Error completions are packed at 16 bytes each, the hardware clamps the sum of the limits, and requests for a down port are answered after the sweep.
     - tb_lost_link_all, tb_bar0_inband
     - passed in the CI set on a clean clone of 444525d
   * - 5
     - Two short frames with one bad CRC leave no good frame for longer than a 2 µs liveness timeout, and a keepalive due just after a frame start adds to the gap, so a healthy port goes down.
     - high
     - Frame starts and ends, bad ones included, control frames and R words count as life, with a 4 µs timeout against a longest frame of 3.41 µs. Four replays without progress also take the link down.
     - tb_crc_under_load
     - passed in the CI set on a clean clone of 444525d
   * - 6
     - At full load a control frame every microsecond and unaligned 512-byte reads in five pieces each bring the completion direction below 3.0 Gb/s.
     - high
     - Any frame restarts the keepalive timer, and frames pack queued TLPs up to 512 bytes. The specification records the traffic mix that the promise covers.
     - tb_rate_full
     - passed: completions 3.038 Gb/s and writes 3.144 over 1 ms (tb_rate_full, runs/2026-12-23-release-1.0)
   * - 7
     - 256-byte writes and 128-byte reads at 3.0 Gb/s each need 107% of the upstream receive link, which the plan's arithmetic hid by assuming 512-byte reads.
     - medium
     - The specification states the mix the promise holds for, with the arithmetic against the customer's figure.
     - tb_rate_full, tb_rate_read128
     - passed: the 512-byte mix as in row 6, the 128-byte mix 2.716 Gb/s within its band of 2.556 to 2.925 (tb_rate_read128, runs/2026-12-23-release-1.0)
   * - 8
     - The host widens a window with a posted register write and writes into the new range right after. The register write is still crossing to reg_clk, so the data write is decoded against the old window and lost.
     - medium
     - Decode applies an in-band register write to its own working copy as it reads the write, so the next request is routed by it, and the rest of the core takes the write when its frame commits.
     - tb_window_move
     - passed in the CI set on a clean clone of 444525d
   * - 9
     - MISO changed on the synchronized falling SCK edge is valid 80 to 128 ns after it, but the master samples 100 ns after it at 5 MHz.
     - medium
     - MISO changes as soon as a rising edge is detected.
     - SPI budget in the timing budgets document, tb_bar0_spi
     - passed in the CI set on a clean clone of 444525d
   * - 10
     - A completion ready just after another 280-byte frame starts waits 622 ns for it, and a read behind a posted write to its port waits 1.87 µs. The plan quoted only the idle figure.
     - medium
     - The specification gives both latencies, idle and at full load, with the queueing arithmetic, and records where rate and latency contradict.
     - tb_latency_idle, tb_latency_load
     - idle passed: requests 492 ns and completions 605 ns at worst (tb_latency_idle, runs/2026-12-23-release-1.0); loaded failed as the specification derives: 0.7% of requests under 500 ns and 17 to 24% of completions under 800 ns (tb_latency_load, runs/2026-12-23-release-1.0, README known issues)
   * - 11
     - Port 0 is busy both ways with frames near 512 bytes when one bit error spoils a completion frame. The NAK can leave only after the bridge's frame in progress and the endpoint finishes its own frame before the resync, about 6.8 µs of discarding, and the port is declared down after 4 µs.
     - high
     - A hunt deadline (8 µs downstream, 4 µs upstream) replaces the liveness test in hunt. The NAK goes out in a control frame right after the frame in progress and the sender abandons its frame at once on a NAK, so recovery takes at most 5.85 µs. The limit sum is lowered to fit the longer detection.
     - tb_bit_error_512, make model-link
     - model-link passed at one, two and three faults, testbench case passed in the CI set on a clean clone of 444525d
   * - 12
     - Endpoint 0 holds a 512-byte read under local tag 5 when the host link drops. Pending reads are dropped but port 0 is not flushed, so when tag 5 is reused the old pieces match the new entry.
     - high
     - Every issued entry is marked abandoned, its pieces are discarded and its tag stays out of use until its last piece arrives or the port is flushed.
     - tb_host_loss_pending, make model-tracker
     - model-tracker passed, testbench case passed in the CI set on a clean clone of 444525d
   * - 13
     - Lost-link aborts carried the bytes received rather than the bytes not yet sent upstream. Read A has 384 bytes received and 256 sent, read B is fully received with none sent, and both get the wrong byte count.
     - high
     - The error completion carries the bytes not yet sent upstream, and an entry stays until its last completion has gone upstream.
     - tb_lost_after_partial
     - passed in the CI set on a clean clone of 444525d
   * - 14
     - A failed transmit pair from the bridge to endpoint 0 is noticed only by the rule of four replays, about 27 µs.
     - high
     - The endpoint retrains when its receiver passes its hunt deadline, its TS starts within one control frame, and the bridge takes the training pattern as link loss, 11.9 µs at worst. The sum of the limits is clamped at 132 so that this detection and the sweep fit 20 µs.
     - tb_stuck_tx_lane
     - passed in the CI set on a clean clone of 444525d
   * - 15
     - A tag ended by a byte-count error is freed and reused while its old pieces are still arriving, and they land in the new request.
     - high
     - The buffer space is freed but the tag is quarantined until the port's next flush, and the port retrains when more than 32 tags are quarantined.
     - tb_bytecount_error, make model-tracker
     - model-tracker passed, testbench case passed in the CI set on a clean clone of 444525d
   * - 16
     - During recovery, payload in a stored link trace looks like the single resync word, and the receiver takes a payload word for a header position.
     - high
     - The resync is a run of 68 R words or more, longer than any frame can hold, sent as 72 and searched for in every state, inside frames too.
     - tb_resync_payload
     - passed in the CI set on a clean clone of 444525d
   * - 17
     - Bit errors spoil a frame in each direction of port 0 within one frame time, so both receivers hunt at once. A hunting transmitter sends only control frames, which the hunting far receiver discards, so neither receiver ever sees a resync run and both deadlines take a healthy port down.
     - high
     - While its receiver hunts, a transmitter repeats two control frames with the NAK and a resync run of 72 R words, so each receiver finds a run within one round (2.03 µs on two lanes). A resync run already under way serves as a replay's run. The worst case measured on two lanes, 7.68 µs, sets the downstream hunt deadline at 8 µs, and the limit clamp follows from the longer detection.
     - make models-test, make linkit-test (case mutual_hunt)
     - passed in the CI set on a clean clone of 444525d
   * - 18
     - The plan puts the receive links of ports 1 and 2 in banks 2 and 3. nextpnr gives a bank's edge clocks to the transmit gearboxes first and gives a bank with one user edge clock 0, so both left receive links ask for CLKDIV1, both right ones for CLKDIV0, and packing fails.
     - high
     - The bank 7 transmit edge clock passes the left ECLKBRIDGECS, which nextpnr places on edge clock 1, and ports 1 and 2 both receive in bank 2. The placement of every clock cell is read back from the routed design.
     - make ring-synth ring-pnr pins-check
     - passed
   * - 19
     - Cut-through raised the idle latency budget to 511 ns for a request and 543 ns for a completion, but the table of latency at full load, its shares and the known weaknesses still start from 456 and 499 ns. Redone from 511 ns no request meets 500 ns even on an idle link, and about 44% of loaded completions rather than 51% meet 800 ns.
     - medium
     - Redo the loaded table and the contradiction text from the measured stages, and list the idle request target as missed. A two-lane link could release a short frame's first beat once its last TLP beat is stored, since each beat lasts 4.8 core cycles on the wire.
     - tb_latency_idle, tb_latency_load, make linkit-test (case latency)
     - loaded table and contradiction redone from the measured stages; idle targets met and the loaded ones missed as row 10 gives
   * - 20
     - Under the promised mix the bridge's write frames leave every 1.97 µs and the endpoint's completion frames arrive every 3.03 µs. With T_due 0 downstream an ack rides only within 0.8 µs of the last advancing frame, so from the second exchange on every completion frame is acked by a control frame, 1.8% of the bridge-to-endpoint link, and the request direction needs 95.5 to 96.8% of it rather than 94 to 95%.
     - low
     - Let an ack ride while the time since the last advance plus the frame's own time on the wire stays within T_land plus the longest frame (4.74 µs worst case as before), or count the 1.8% in the rate arithmetic.
     - make linkit-test with 280-byte bridge frames against 440-byte far frames on two lanes, counting ack control frames; tb_rate_full
     - open, in the README's known issues
   * - 21
     - The Merge section sets the poisoned bit on a merged completion that holds a poisoned byte, while the descriptor table said bit 46 is 0 on every completion the bridge sends, so a model written from the table fails the design.
     - low
     - The descriptor table and the interface document now give the Merge section's rule.
     - tb_cpl case split_poison, tb_poisoned_piece
     - documents fixed
   * - 22
     - The host writes CONTROL bit 8 to clear the counters and reads a link counter at once. The read waits only until the write reaches reg_clk, the clear then takes 64 core cycles to scan the counter RAM, and a read in that window returns the count from before the clear. The table of where requests meet gives no outcome for this.
     - low
     - Answer 0 for a word the scan has not reached, or hold the fetch until the scan ends (0.71 µs), and state the outcome.
     - tb_clear_read
     - passed in the CI set on a clean clone of 444525d
   * - 23
     - The clamp keeps the three limits within 132 but not the tags in use. Ports 0 and 2 hold 44 live reads each, the host sets their limits to 0 and port 1's to 132, and port 1 fills. All three links then fail with 227 error completions to send, and the last leaves at 22.1 µs, past 20 µs.
     - medium
     - Bound the tags in use, for example by stopping allocation while the registered sum of the three live counts is 129 or more, or clamp with the larger of each other port's limit and its tags in use.
     - tb_limit_sweep
     - passed in the CI set on a clean clone of 444525d
   * - 24
     - Requester A is capped at 1 and has reads queued in the switch for all three ports, while requesters B and C run the promised mix. The switch cannot see the caps and sends a read whenever the bridge grants a non-posted credit, in turn among A, B and C. Every read of A beyond its cap parks on one of the host's seven credits, so parked reads pile up until credits come back only as fast as A's reads end, one per read life of about 9.7 µs (Tags and reorder buffer). B and C then get one read each per 9.7 µs, 0.42 Gb/s each, where with the table at reset each of the three gets 1.0 Gb/s. About five of the seven credits sit under A's parked reads, not the three or fewer that the specification expects the switch to keep to. With any switch that serves its requesters in turn, a capped requester holds every other one to its own rate of cap / 9.7 µs.
     - high
     - The upstream control frames carry a hold mask in bits [7:0] (entry e on bit e) and [20] (unlisted group), which release 1.0 sends as 0. A bit is set while its entry is valid with cap on and its count is at or above its cap or one of its reads is parked. A change goes out in a control frame at the next frame boundary, a control frame follows every resync run, and changes wait while a sweep sends its error completions. HOLD_CONTROL bit 0 enables the mask and is clear after reset, so frames are those of release 1.0 until software sets it. A far end that honours the mask sends no new read of a held requester. The reads already sent when a bit rises park, at most 7 less the others' credited reads, since no credit granted after the rise overtakes the mask, which acts within 1.72 µs (about 1.7 reads at a rise in the promised mix). A far end that ignores it gets this row's case, c x 0.42 Gb/s for each other requester with at most seven parked, listed as a known weakness. The cap stays exact, and the link model gains the mask.
     - tb_cap_deep_queue with a host that honours the mask (pass when the others carry their rate with the table at reset), tb_cap_deep_queue_old with one that ignores it (measured against c x 512 bytes per read life), tb_cap_mask_crc, make model-link (the mask size)
     - fixed, all pass in runs/2026-12-23-release-1.1: with A capped at 1 the others carry 2.96 to 2.99 Gb/s against 1.78 at reset, and with the mask ignored they read at A's 0.74 Gb/s as derived; model-link with the mask passes and catches its planted sender
   * - 25
     - The promise to the other requesters is said to hold with up to three reads parked, because the four credits left exceed the 3.4 that the table of Credit loops derives for 512-byte reads from a loop of 4.65 µs. The same section measured the non-posted loop of the promised mix in tb_rate_full at 6.6 µs, with 5.1 of 7 slots in use and the host already short of a credit 15% of the time. Four credits then carry 4 / 6.6 µs x 512 bytes = 2.48 Gb/s of reads, not 3.0.
     - medium
     - The allowance comes from the measured loop. 0.73 million reads per second for 6.6 µs need 4.8 credits, so the promise to the others holds with at most two reads parked on average over a loop (five credits, 3.10 Gb/s, where four carry 2.48). The coupling case passes or fails with two parked and reports three as a measured figure.
     - tb_cap_coupling with two and with three reads parked
     - fixed, passes in runs/2026-12-23-release-1.1: 2.862 and 2.867 Gb/s with two and three parked against 2.817 at reset
   * - 26
     - The reference model expects the completions of each port, and the CAs of its lost-link sweep, in request order, and fails a completion that overtakes an older open request of its port. Once a read parks, its tracker allocates later reads of the port first and the merge and the sweep follow that order, so a correct design fails every case with a parked read, the share and coupling cases included. The Lost link section still gives the sweep's order as request order.
     - medium
     - The model orders each port's reads by their hand-off, from a probe on the pool, and checks that the endpoint model receives them in that order, so its order is allocation order and the reads answered without reaching the endpoint keep their places. A completion that overtakes an older open read of its port in that order fails. A separate check at every hand-off lets a read fall behind later reads of its port only while it is parked and never ahead of an earlier posted write. The sweep answers the tracker's entries in allocation order and then the reads of the stage and pool in hand-off order, which the specification's Lost link section now states.
     - tb_cap_parked_order (a parked read, later reads and posted writes to its port, then the port lost), and a completion merged out of allocation order in the reference model's self-test and make tb-planted, which must fail
     - fixed, tb_cap_parked_order passes and its planted swap and latency faults are caught, in the CI set of runs/2026-12-23-release-1.1
   * - 27
     - Requester A has cap on with a cap of 0, and port 1 is down after its sweep. A read of A for port 1 waits for room that never comes, so it gets no completion and holds a host credit until software raises the cap, and seven such reads stop every read of the host. The interface still says that a non-posted request to a port that is going down always gets a completion. With a cap above 0 the same read waits for A's reads on the healthy ports to end, although it will never take a tag.
     - low
     - A read is marked as decode writes it into the pool while it sees its port down or disabled, besides every read in the pool when decode sees the loss, and the marks still in the pool are cleared when decode sees the port up. A marked read has room whatever its count and gets its CA after the sweep, as in release 1.0, so a request to a port that is going down always gets a completion again.
     - tb_cap_down_port (caps of 0 and 2, reads arriving for a port after its sweep and around its coming up, each answered). make model-caps, and make model-caps-bug with marks given only at the loss (bug 1)
     - fixed, tb_cap_down_port passes in the CI set of runs/2026-12-23-release-1.1; model-caps passes and model-caps-bug catches bug 1 in its make model
   * - 28
     - Port 0 is disabled while reads of requester A at its cap are parked for it, so they are marked and handed off over the cap. Software enables the port again while one of them waits in the tracker's stage. In release 1.1 the port saw its link up for two core cycles before a forced retrain took it down, the merge could leave its down state in the first and the tracker could give that read a tag in the second. The sweep then answers it with one CA, so its count stays right, but a marked read has taken a tag over its cap, which the specification rules out and the testbench's check at every allocation reports.
     - low
     - The mark travels with the read to the tracker's stage, and a marked read never takes a tag whatever its port's state. The tracker folds the mark into the registered head_fits, so alloc_fire gains no term, and the merge answers the read with the CA of a down port, going from idle to its down state for it if the port has come up, once it holds no read of its own. This also covers a read marked on entry that waits for its frame's commit while its port finishes training, which holding the port down after a re-enable would not. The check at every allocation keeps no exemption.
     - tb_cap_port_reenable (port disabled with parked reads, enabled again in each cycle of their drain), tb_cap_down_port. make model-caps, and make model-caps-bug with a mark that does not reach the stage (bug 2)
     - fixed, tb_cap_port_reenable and tb_cap_down_port pass in the CI set of runs/2026-12-23-release-1.1; model-caps-bug catches bug 2 in its make model
   * - 29
     - Requester A is at its cap when three of its reads, one for each port in one frame with no posted write ahead, reach the heads of the three order queues in the same cycle. All three park in that cycle, but the counter RAM takes at most one event per counter and cycle, so CAP_HELD rises by 1 instead of 3. The word it is given, that of port 0's byte-count errors, also has its bit set in the error mask, so a saturated CAP_HELD would pull alert_n low, which the interface rules out.
     - low
     - Parking is an outcome of the pool's pick, which serves one port per cycle, so at most one read parks per cycle and CAP_HELD counts every park with the counter bank's single event. It keeps word 37, whose bit is cleared in the error mask (0x0000_0FDF_FCFC_FCFC), so it saturates with alert_n high.
     - tb_cap_held_count (three heads without room in one cycle, CAP_HELD started 8 below saturation)
     - fixed, passes in the CI set of runs/2026-12-23-release-1.1
   * - 30
     - A host frame holds an in-band CONTROL write that clears port p's enable and then posted writes to port p. Decode counts the writes as dropped and frees their credits by its working copy of the enables, but queues them by the committed copy, so they reach the endpoint and free their credits again. Behind a write that sets the enable they are neither queued nor counted. Either way the host loses posted credits until it blocks.
     - high
     - Decode chooses between the posted queue and the skip by the working copy's enables, the same test as its drop tally.
     - tb_enable_inband_off, tb_enable_inband_on
     - fixed, both pass in the CI set of runs/2026-12-24-defect-fixes
   * - 31
     - A disabled port kept its link up, so requests waiting in the port's holding register, its output buffer and the link layer's queue went out after the sweep had answered them with CA. An I/O write could be performed after the host was told that it failed.
     - high
     - A disabled port's link is taken down with loss reason 6 and held in training, with its flush, until the port is enabled again. The cleared enable reaches the link layer a cycle before the tracker and merge, so the link starts its last frame before the sweep can start, and every request not yet in a frame is dropped.
     - tb_disable_no_late_request/inband, tb_disable_no_late_request/spi
     - fixed, both pass in the CI set of runs/2026-12-24-defect-fixes
   * - 32
     - One lane of a downstream pair stuck at one passes every resync run unchanged. A hunting receiver finds each run that its NAK draws, returns to sync, fails on the next frame and hunts again, and a hunt deadline that started again at each entry never expired. The link fell only to the replay limit, 20.5 to 28 µs after the failure.
     - high
     - The hunt deadline runs from the first entry into hunt until a frame with a good CRC, at both ends. Every resync run is followed by a control frame, so a receiver back in sync meets a good CRC at once, and a far end sends only hunt rounds until its receiver takes a good CRC.
     - tb_stuck_lane_one/tx, /rx, /tx2 and /rx2
     - fixed, all four pass in the CI set of runs/2026-12-24-defect-fixes
   * - 33
     - The upstream link is lost while a cut-through completion frame goes out. The flushed source starves the frame, it is abandoned with a resync run, and the stop cut that run short, so the TS started inside the frame's length and the host met it at no header position.
     - medium
     - A frame cut short gets its whole resync run before the TS, and the transmitter counts as drained only after the run.
     - tb_upstream_loss_in_frame
     - fixed, passes in the CI set of runs/2026-12-24-defect-fixes
   * - 34
     - A far-end retrain (TS at a header position) left the receiver's framer expecting a header, so the next TS word counted a framing error and a hunt.
     - low
     - The framer discards the rest of the TS until the loss takes effect.
     - tb_far_retrain_counts
     - fixed, passes in the CI set of runs/2026-12-24-defect-fixes
   * - 35
     - A piece that entered the tracker in the cycle of a port flush read its tag's state from before the flush and set it again after it, leaving the tag neither held nor free. The next good piece on that tag counted a byte-count error and the tag stayed quarantined.
     - medium
     - A piece still in the tracker's stages at a port flush writes nothing. An assertion checks that no piece writes a tag freed by a flush before the tag is allocated again.
     - make cpl-test, case late_piece (a late piece swept across the flush cycle)
     - fixed, passes in the CI set of runs/2026-12-24-defect-fixes
   * - 36
     - On an idle bridge the last completion of a 512-byte read from 0x48C of a page, merged as 116, 256 and 140 bytes, waits on the upstream link behind the read's previous completion, a frame of 0.62 µs, when the endpoint sends the 12-byte last piece in a frame of its own right behind the one that completed the middle chunk. It started 805 to 822 ns after that piece.
     - medium
     - The wait itself stays, since the completions of one read leave in order. The previous completion now starts sooner. The receiver forms beats, commits and aborts in its fate stage and passes them straight to its output registers while its queue is empty (three core cycles), the merge compares both count slots of its head without a second view register (one), the arbiter picks from the sources' valids without a copy of them (one), and the transmitter picks a TLP as it is stored (one). A 4-byte last piece arrives 53 ns sooner than a 12-byte one and still misses.
     - tb_latency_idle_split, tb_latency_idle_split/four
     - fixed for the 12-byte piece in runs/2026-12-25-latency-cuts; open for the 4-byte piece, listed as a known miss
   * - 37
     - A core reset alone during an in-band register write cleared the core_clk address and data registers bit by bit while reg_clk sampled them, so the write could apply a mix of old and cleared bits, for example a write to PORT0_LIMIT_LO decoding as a write to CONTROL.
     - high
     - The handshake buses between core_clk and reg_clk have no reset and change only under their handshake, and the register bank takes a request or an answer only after two samples show it. Assertions in both halves check that a bus holds while its request is pending.
     - tb_reset_core_inband_write/early and /late; the core-reset and register-reset cases of tb_regfile in make core-test
     - fixed, all pass in the CI set of runs/2026-12-24-defect-fixes
   * - 38
     - A host frame holds zero to four configuration writes, an in-band CONTROL write that clears port p's enable and then a read or I/O write to port p. The pool marks a non-posted request for a CA by the committed copy of the enables at its hand-off, and the request commits with the write's frame, so it can be handed off unmarked before the committed copy takes the write. Each configuration write ahead widens that window, to 200 ns with three. The request reached endpoint p and was performed, and the host also got a CA for it from the sweep.
     - high
     - Decode records the working copy's enable of the request's port in the pool beside the entry, and the pool marks the request at its hand-off if either that enable or the committed copy says the port is disabled or down. The tracker answers a marked request with CA and never sends it.
     - tb_disable_np_inband and, in make full, tb_disable_np_inband/full
     - fixed, both pass in runs/2026-12-25-latency-cuts

The open point of the review, whether ODDRX2F accepts an SCLK taken from the
PLL rather than from a CLKDIVF, was settled by the I/O-ring build. All 16
transmit gearboxes packed, placed and routed on tx_sclk from the transmit PLL's
CLKOS, so the single transmit clock stands. nextpnr does not time the transfer
from SCLK to ECLK inside the gearboxes, so that phase stays an assumed figure of
the timing budgets.
