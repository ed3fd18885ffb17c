-- Link replay protocol: two ends, lossy channels, NAK epochs, resync, replay timer, retraining with flush
--
-- Both ends send TLP frames, so acks, NAKs and replays of one direction ride on the frames of the
-- other. Ghost fields check every delivery against the sender's retry buffer (exactly once, in
-- order, right data, nothing from before a retraining) and every ack against the deliveries. A
-- link loss taken by the protocol itself after fewer than two channel faults is an error, and
-- once faults and new traffic stop every state must drain to all frames acknowledged and no
-- hunt deadline running.
--
-- What the model leaves out, to finish in minutes:
--   sequence numbers are modulo 4 with 2 frames in flight (the hardware has 1024 and 64), and a
--   channel holds at most 3 messages; a frame, a control frame and a resync run are one message
--   each, and a frame stands for all its TLPs, so cut-through delivery and abort are not here;
--   credits, keepalive timing, the liveness timer and the clock-stop detector are left out, and a
--   clock stop or silent link appears only as an outside link loss while both ends are up;
--   timers are untimed: the replay timer and the hunt deadline fire only when both channels are
--   empty and nothing useful is left to send, which their lengths guarantee in the hardware;
--   a keepalive is sent only when the far end would learn something from it;
--   training sequences merge into one message, and a link loss during training is not modelled;
--   a transmitter whose receiver enters hunt does not abandon its frame in progress here (the
--   hardware does; the NAK path covers that hazard), and it sends no hunt round but goes on with
--   TLP frames, at both ends alike;
--   a frame cut by a NAK is one bad message, so a training sequence after it is still seen whole
--   and the resync run the hardware sends between them is left out;
--   faults are counted from the last point where everything was acknowledged. The constants below
--   give the full run (one fault). The make target also runs two faults, with later faults only on
--   NAK or resync traffic and no new frames, and three faults with one frame in flight, depth 2
--   and a replay limit of 2;
--   the hold mask is one bit and changes only at one end, at most MASK_CHANGES times per run. The
--   make target changes it twice, with one fault and one frame in flight, because every change
--   repeats the whole state space, and keeps it at zero in the other runs.

const
  SEQ_MOD: 4;
  WINDOW: 2;
  DEPTH: 3;
  FAULT_MAX: 1;
  REPLAY_LIMIT: 4;
  CALM_FAULTS: 0;                           -- faults needed before they may stop
  OUTSIDE_LOSS: true;                       -- clock stop and lost liveness happen
  LATER_ANY: true;                          -- later faults may hit any message, else only recovery
  NEW_AFTER_FAULT: true;                    -- new frames are sent while a fault is recovered
  MASK_CHANGES: 0;                          -- changes of the hold mask per run, at one end
  BUG_IGNORE_EPOCH: false;                  -- planted bug: the sender acts on every NAK
  BUG_NO_CONTROL_AFTER_RESYNC: false;       -- planted bug: no control frame follows a resync run

type
  end_t: scalarset(2);
  seq_t: 0..SEQ_MOD-1;
  kind_t: enum { FRAME, CONTROL, RESYNC, BAD, TS };

  message_t: record
    kind: kind_t;
    seq: seq_t;
    lap: boolean;                           -- ghost: which pass of the sequence space
    ack: seq_t;
    nak: boolean;
    epoch: boolean;
    stale: boolean;                         -- ghost: frame sent before the receiver last retrained
    mask: boolean;                          -- hold mask of a control frame
  end;

  channel_t: record
    count: 0..DEPTH;
    slot: array [0..DEPTH-1] of message_t;
  end;

  entry_t: record
    lap: boolean;
    delivered: boolean;                     -- ghost: the far receiver has taken it
  end;

  tx_state_t: enum { TX_TRAIN, TX_UP };
  rx_state_t: enum { RX_TRAIN, RX_SYNC, RX_HUNT };

  node_t: record
    tx: tx_state_t;
    acked: seq_t;
    count: 0..WINDOW;
    entry: array [0..WINDOW-1] of entry_t;
    next_lap: boolean;
    send_pos: 0..WINDOW;
    resync_due: boolean;
    nak_epoch: boolean;
    replays: 0..REPLAY_LIMIT;
    dirty: boolean;
    flushed: boolean;
    rx: rx_state_t;
    expected: seq_t;
    epoch: boolean;
    trained: boolean;
    far_ready: boolean;
    mask: boolean;
    sent_mask: boolean;
    control_due: boolean;
    far_mask: boolean;
    hunt_open: boolean;                     -- hunt deadline running
  end;

var
  node: array [end_t] of node_t;
  chan: array [end_t] of channel_t;         -- chan[e] carries end e to end 1-e
  faults: 0..FAULT_MAX;
  calm: boolean;                            -- ghost: faults and new traffic have stopped
  changes: 0..MASK_CHANGES;
  mask_end: end_t;                          -- only the upstream transmitter sends a mask

function far(e: end_t): end_t;
begin
  for o: end_t do
    if o != e then return o; end;
  end;
  error "no far end";
end;

-- Channel operations
procedure push(e: end_t; m: message_t);
begin
  assert chan[e].count < DEPTH "push into a full channel";
  chan[e].slot[chan[e].count] := m;
  chan[e].count := chan[e].count + 1;
end;

procedure pop(e: end_t);
begin
  for i := 0 to DEPTH - 2 do
    if i + 1 < chan[e].count then
      chan[e].slot[i] := chan[e].slot[i + 1];
    end;
  end;
  chan[e].count := chan[e].count - 1;
  undefine chan[e].slot[chan[e].count];
end;

function tail_is(e: end_t; k: kind_t): boolean;
begin
  return chan[e].count > 0 & chan[e].slot[chan[e].count - 1].kind = k;
end;

-- Header fields from the sender's own receiver
procedure send_header(e: end_t; k: kind_t; s: seq_t; lap: boolean);
var m: message_t;
begin
  undefine m;
  m.kind := k;
  m.ack := (node[e].expected + SEQ_MOD - 1) % SEQ_MOD;
  m.nak := node[e].rx = RX_HUNT;
  m.epoch := node[e].epoch;
  if k = FRAME then
    m.seq := s;
    m.lap := lap;
    m.stale := false;
  else
    m.mask := node[e].mask;
    node[e].sent_mask := node[e].mask;
    node[e].control_due := false;
  end;
  push(e, m);
  node[e].dirty := false;
end;

procedure send_plain(e: end_t; k: kind_t);
var m: message_t;
begin
  undefine m;
  m.kind := k;
  push(e, m);
end;

-- Link loss and the start of training
procedure declare_loss(e: end_t; counted: boolean);
begin
  if counted then
    assert faults >= 2 "a single fault took the link down";
  end;
  node[e].tx := TX_TRAIN;
  node[e].send_pos := 0;
  node[e].resync_due := false;
  node[e].nak_epoch := false;
  node[e].replays := 0;
  node[e].dirty := false;
  node[e].flushed := false;
  node[e].rx := RX_TRAIN;
  node[e].expected := 0;
  node[e].epoch := false;
  node[e].trained := false;
  node[e].far_ready := false;
  node[e].control_due := false;
  node[e].hunt_open := false;

  -- Both ends count the mask as zero from data mode
  node[e].sent_mask := false;
  node[e].far_mask := false;

  for i := 0 to DEPTH - 1 do
    if i < chan[far(e)].count & chan[far(e)].slot[i].kind = FRAME then
      chan[far(e)].slot[i].stale := true;
    end;
  end;
end;

-- A replay with nothing to replay only sends the resync run and is not counted
procedure start_replay(e: end_t);
begin
  if node[e].count = 0 then
    node[e].resync_due := true;
  elsif node[e].replays = REPLAY_LIMIT then
    declare_loss(e, true);
  else
    node[e].replays := node[e].replays + 1;
    node[e].resync_due := true;
    node[e].send_pos := 0;
  end;
end;

-- Fields of a good header reach the transmitter of the same end
procedure take_fields(e: end_t; m: message_t; abandon: boolean);
var k: 0..SEQ_MOD-1;
begin
  k := (m.ack + SEQ_MOD - node[e].acked) % SEQ_MOD;
  assert k <= node[e].count "ack of a frame never sent";
  for i := 0 to WINDOW - 1 do
    if i < k then
      assert node[e].entry[i].delivered "ack of a frame not delivered";
    end;
  end;
  if k > 0 then
    for i := 0 to WINDOW - 1 do
      if i + k < WINDOW then
        node[e].entry[i] := node[e].entry[i + k];
      end;
    end;
    for i := 0 to WINDOW - 1 do
      if i >= node[e].count - k then
        undefine node[e].entry[i];
      end;
    end;
    node[e].count := node[e].count - k;
    if node[e].send_pos > k then
      node[e].send_pos := node[e].send_pos - k;
    else
      node[e].send_pos := 0;
    end;
    node[e].acked := m.ack;
    node[e].replays := 0;
  end;

  -- The sender follows the far epoch in every good header, so a hunt whose NAK never
  -- arrived still counts as handled and the next hunt is never mistaken for it.
  if m.nak & (m.epoch != node[e].nak_epoch | BUG_IGNORE_EPOCH) then
    node[e].nak_epoch := m.epoch;
    if abandon & tail_is(e, FRAME) then
      undefine chan[e].slot[chan[e].count - 1];
      chan[e].slot[chan[e].count - 1].kind := BAD;
    end;
    start_replay(e);
  else
    node[e].nak_epoch := m.epoch;
  end;
end;

-- Our own hunt also sends a resync run and replays, uncounted, for a far end that may be hunting
procedure enter_hunt(e: end_t);
begin
  node[e].rx := RX_HUNT;
  node[e].hunt_open := true;
  node[e].epoch := !node[e].epoch;
  node[e].dirty := true;
  if node[e].tx = TX_UP then
    node[e].resync_due := true;
    node[e].send_pos := 0;
  end;
end;

-- Ghost check of a delivery against the sender's retry buffer
procedure deliver(e: end_t; m: message_t);
var p: 0..SEQ_MOD-1;
var s: end_t;
begin
  s := far(e);
  assert !m.stale "frame from before the retraining delivered";
  p := (m.seq + SEQ_MOD - (node[s].acked + 1)) % SEQ_MOD;
  assert p < node[s].count "delivered frame is not in the retry buffer";
  assert node[s].entry[p].lap = m.lap "delivered frame carries other data";
  assert !node[s].entry[p].delivered "frame delivered twice";
  for i := 0 to WINDOW - 1 do
    if i < p then
      assert node[s].entry[i].delivered "frame delivered out of order";
    end;
  end;
  node[s].entry[p].delivered := true;
end;

function is_duplicate(e: end_t; s: seq_t): boolean;
var d: 0..SEQ_MOD-1;
begin
  d := (node[e].expected + SEQ_MOD - s) % SEQ_MOD;
  return d >= 1 & d <= SEQ_MOD / 2;
end;

-- Good frame or control frame in sync
procedure receive_header(e: end_t; m: message_t; abandon: boolean);
begin
  take_fields(e, m, abandon);
  node[e].hunt_open := false;
  if m.kind = CONTROL then
    node[e].far_mask := m.mask;
  end;
  if node[e].rx = RX_SYNC & m.kind = FRAME then
    if m.seq = node[e].expected then
      deliver(e, m);
      node[e].expected := (node[e].expected + 1) % SEQ_MOD;
      node[e].dirty := true;
    elsif is_duplicate(e, m.seq) then
      node[e].dirty := true;
    else
      enter_hunt(e);
    end;
  end;
end;

function all_up(): boolean;
begin
  return forall e: end_t do node[e].tx = TX_UP & node[e].rx != RX_TRAIN end;
end;

-- Keepalives go out every microsecond; the model sends one only when the far end would
-- learn something from it, and never to a far receiver that is discarding.
function news_for_far(e: end_t): boolean;
begin
  return node[far(e)].rx = RX_SYNC & node[far(e)].tx = TX_UP
       & (node[far(e)].acked != (node[e].expected + SEQ_MOD - 1) % SEQ_MOD
          | node[far(e)].nak_epoch != node[e].epoch);
end;

-- A change of the mask or a resync run owes a control frame ahead of any TLP frame
function control_owed(e: end_t): boolean;
begin
  return node[e].control_due | node[e].mask != node[e].sent_mask;
end;

-- The replay timer and the hunt deadline are longer than a keepalive period and a round trip
function quiet(e: end_t): boolean;
begin
  return chan[e].count = 0 & chan[far(e)].count = 0 & !node[far(e)].dirty
       & !news_for_far(far(e))
       & !node[far(e)].resync_due & !control_owed(far(e))
       & node[far(e)].send_pos = node[far(e)].count;
end;

-- A later fault while one is being recovered hits a NAK or a resync run, unless LATER_ANY
function may_hit(m: message_t): boolean;
begin
  return faults = 0 | LATER_ANY | m.kind = RESYNC
       | ((m.kind = FRAME | m.kind = CONTROL) & m.nak);
end;

function drained(): boolean;
begin
  return forall e: end_t do
      node[e].tx = TX_UP & node[e].rx = RX_SYNC & !node[e].hunt_open & node[e].count = 0
      & chan[e].count = 0 & !node[e].resync_due & !control_owed(e) & node[e].nak_epoch = node[far(e)].epoch
    end;
end;

-- Faults are counted from the last point where everything was acknowledged
procedure settle();
begin
  if drained() then
    faults := 0;
  end;
end;

ruleset e: end_t do

  -- Transmitter
  rule "send resync"
    node[e].tx = TX_UP & node[e].resync_due & chan[e].count < DEPTH
  ==>
  begin
    send_plain(e, RESYNC);
    node[e].resync_due := false;
    node[e].control_due := !BUG_NO_CONTROL_AFTER_RESYNC;
    settle();
  end;

  rule "replay frame"
    node[e].tx = TX_UP & !node[e].resync_due & !control_owed(e)
    & node[e].send_pos < node[e].count & chan[e].count < DEPTH
  ==>
  var p: 0..WINDOW;
  begin
    p := node[e].send_pos;
    send_header(e, FRAME, (node[e].acked + 1 + p) % SEQ_MOD, node[e].entry[p].lap);
    node[e].send_pos := p + 1;
    settle();
  end;

  rule "send new frame"
    !calm & (faults = 0 | NEW_AFTER_FAULT)
    & node[e].tx = TX_UP & !node[e].resync_due & !control_owed(e) & node[e].send_pos = node[e].count
    & node[e].count < WINDOW & chan[e].count < DEPTH
  ==>
  var s: seq_t;
  begin
    s := (node[e].acked + 1 + node[e].count) % SEQ_MOD;
    node[e].entry[node[e].count].lap := node[e].next_lap;
    node[e].entry[node[e].count].delivered := false;
    send_header(e, FRAME, s, node[e].next_lap);
    node[e].count := node[e].count + 1;
    node[e].send_pos := node[e].count;
    if s = SEQ_MOD - 1 then
      node[e].next_lap := !node[e].next_lap;
    end;
    settle();
  end;

  rule "send control frame"
    node[e].tx = TX_UP & !node[e].resync_due & chan[e].count < DEPTH
    & (node[e].dirty | control_owed(e) | (chan[e].count = 0 & news_for_far(e)))
  ==>
  begin
    send_header(e, CONTROL, 0, false);
    settle();
  end;

  rule "replay timer"
    node[e].tx = TX_UP & node[e].count > 0 & node[e].send_pos = node[e].count
    & !node[e].resync_due & node[far(e)].tx = TX_UP & quiet(e)
  ==>
  begin
    start_replay(e);
    settle();
  end;

  rule "hold mask changes"
    !calm & changes < MASK_CHANGES & (isundefined(mask_end) | mask_end = e)
  ==>
  begin
    node[e].mask := !node[e].mask;
    changes := changes + 1;
    mask_end := e;
    settle();
  end;

  -- Training
  rule "send training sequence"
    node[e].tx = TX_TRAIN & !tail_is(e, TS) & chan[e].count < DEPTH
  ==>
  begin
    send_plain(e, TS);
    settle();
  end;

  rule "flush on request"
    node[e].tx = TX_TRAIN & node[e].trained & !node[e].flushed
  ==>
  begin
    node[e].count := 0;
    node[e].send_pos := 0;
    undefine node[e].entry;
    node[e].acked := SEQ_MOD - 1;
    node[e].next_lap := false;
    node[e].flushed := true;
    settle();
  end;

  rule "enter data mode"
    node[e].tx = TX_TRAIN & node[e].trained & node[e].far_ready & node[e].flushed
  ==>
  begin
    node[e].tx := TX_UP;
    settle();
  end;

  -- Receiver
  rule "receive"
    chan[far(e)].count > 0 & !(node[e].rx = RX_TRAIN & chan[far(e)].slot[0].kind = TS)
  ==>
  var m: message_t;
  begin
    m := chan[far(e)].slot[0];
    pop(far(e));
    switch node[e].rx
    case RX_TRAIN:
    case RX_SYNC:
      switch m.kind
      case FRAME, CONTROL:
        receive_header(e, m, false);
      case RESYNC:
      case BAD:
        enter_hunt(e);
      case TS:
        declare_loss(e, false);
      end;
    case RX_HUNT:
      switch m.kind
      case RESYNC:
        node[e].rx := RX_SYNC;
        node[e].dirty := true;
      case TS:
        declare_loss(e, false);
      else
      end;
    end;
    settle();
  end;

  rule "receive NAK and abandon the frame in progress"
    chan[far(e)].count > 0 & node[e].rx = RX_SYNC
    & (chan[far(e)].slot[0].kind = FRAME | chan[far(e)].slot[0].kind = CONTROL)
    & chan[far(e)].slot[0].nak & tail_is(e, FRAME)
  ==>
  var m: message_t;
  begin
    m := chan[far(e)].slot[0];
    pop(far(e));
    receive_header(e, m, true);
    settle();
  end;

  -- A run of resync words is recognised even inside a bad frame, so the frame ends there
  rule "bad frame cut short by resync"
    node[e].rx = RX_SYNC & chan[far(e)].count > 1
    & chan[far(e)].slot[0].kind = BAD & chan[far(e)].slot[1].kind = RESYNC
  ==>
  begin
    pop(far(e));
    pop(far(e));
    settle();
  end;

  rule "see training sequence"
    node[e].rx = RX_TRAIN & chan[far(e)].count > 0 & chan[far(e)].slot[0].kind = TS
    & (!node[e].trained | node[e].far_ready != (node[far(e)].trained & node[far(e)].flushed))
  ==>
  begin
    node[e].trained := true;
    node[e].far_ready := node[far(e)].trained & node[far(e)].flushed;
    settle();
  end;

  rule "receiver enters data mode"
    node[e].rx = RX_TRAIN & node[e].trained & chan[far(e)].count > 0
    & chan[far(e)].slot[0].kind = TS & (chan[far(e)].count > 1 | node[far(e)].tx = TX_UP)
  ==>
  begin
    pop(far(e));
    node[e].far_ready := node[far(e)].trained & node[far(e)].flushed;
    node[e].rx := RX_SYNC;
    settle();
  end;

  -- Back in sync the deadline runs on until a good frame. The model sends a keepalive only with
  -- news, and counts on no other, because a busy link sends none.
  rule "hunt deadline"
    (node[e].rx = RX_HUNT & chan[far(e)].count = 0 & node[far(e)].tx = TX_UP
     & !node[far(e)].resync_due & node[far(e)].send_pos = node[far(e)].count
     & (node[far(e)].nak_epoch = node[e].epoch
        | (node[far(e)].rx = RX_HUNT & node[far(e)].count = 0)))
    | (node[e].rx = RX_SYNC & node[e].hunt_open & node[far(e)].tx = TX_UP & quiet(e))
  ==>
  begin
    declare_loss(e, true);
    settle();
  end;

  -- Channel faults
  rule "corrupt"
    !calm & faults < FAULT_MAX & chan[e].count > 0 & may_hit(chan[e].slot[0])
    & (chan[e].slot[0].kind = FRAME | chan[e].slot[0].kind = CONTROL | chan[e].slot[0].kind = RESYNC)
  ==>
  begin
    undefine chan[e].slot[0];
    chan[e].slot[0].kind := BAD;
    faults := faults + 1;
    settle();
  end;

  -- A control frame vanishes only if both its words arrive as IDLE, and one that carries a
  -- change of the mask would then leave the far copy stale until the next control frame, so a
  -- change is lost here only to a bad CRC.
  rule "drop"
    !calm & faults < FAULT_MAX & chan[e].count > 0 & may_hit(chan[e].slot[0])
    & (chan[e].slot[0].kind = FRAME
       | (chan[e].slot[0].kind = CONTROL
          & (node[far(e)].rx != RX_SYNC | chan[e].slot[0].mask = node[far(e)].far_mask)))
  ==>
  begin
    pop(e);
    faults := faults + 1;
    settle();
  end;

  -- The header leaves as if its receiver had not yet entered hunt
  rule "drop NAK"
    !calm & faults < FAULT_MAX & chan[e].count > 0 & may_hit(chan[e].slot[0])
    & (chan[e].slot[0].kind = FRAME | chan[e].slot[0].kind = CONTROL) & chan[e].slot[0].nak
    & chan[e].slot[0].epoch != node[far(e)].nak_epoch
  ==>
  begin
    chan[e].slot[0].nak := false;
    chan[e].slot[0].epoch := !chan[e].slot[0].epoch;
    faults := faults + 1;
    settle();
  end;

  rule "link lost outside"
    OUTSIDE_LOSS & !calm & faults < FAULT_MAX & all_up()
  ==>
  begin
    faults := faults + 1;
    declare_loss(e, false);
    settle();
  end;
end;

-- Progress: once faults and new traffic stop, every state drains to one where all frames are
-- acknowledged and no hunt deadline runs (a link loss on the way is allowed, its flush empties
-- the retry buffers). The drain has no cycles, so a state from which it cannot finish is
-- reported as a deadlock.
rule "faults stop"
  !calm & faults >= CALM_FAULTS & !drained()
==>
begin
  calm := true;
end;

rule "drained"
  calm & drained()
==>
begin
  calm := false;
end;

startstate "both ends training"
begin
  undefine node;
  undefine chan;
  for e: end_t do
    chan[e].count := 0;
  end;
  for e: end_t do
    node[e].acked := SEQ_MOD - 1;
    node[e].count := 0;
    node[e].next_lap := false;
    node[e].mask := false;
    declare_loss(e, false);
  end;
  faults := 0;
  calm := false;
  changes := 0;
  undefine mask_end;
end;

-- Window of the sender and position of the far receiver agree
invariant "receiver expects a frame inside the sender's window"
  forall e: end_t do
    (node[e].tx = TX_UP & node[far(e)].rx != RX_TRAIN)
    -> (node[far(e)].expected + SEQ_MOD - (node[e].acked + 1)) % SEQ_MOD <= node[e].count
  end;

-- Control frames are neither numbered nor replayed, so a lost change is repaired only by the
-- control frame after the resync run. Keepalives are not counted on, because a busy link sends none.
invariant "far hold mask is stale with nothing left to send"
  forall e: end_t do
    (chan[e].count = 0 & chan[far(e)].count = 0 & node[e].tx = TX_UP & !node[e].resync_due
     & !control_owed(e) & !node[e].dirty & node[e].send_pos = node[e].count
     & node[far(e)].rx = RX_SYNC)
    -> node[far(e)].far_mask = node[e].mask
  end;
