-- Requester caps: counts, the non-posted pool with parking and marks, trackers and merges, cycle by cycle

const
  PORTS: 2;
  READS: 3;
  POOL: 3;
  TAGS: 2;
  CAPMAX: 2;
  POSTEDMAX: 1;
  WRITEMAX: 1;
  DOWNMAX: 1;
  ENABLEMAX: 0;
  FLUSHMAX: 0;
  RESETMAX: 0;
  ERRMAX: 1;
  ABORTMAX: 1;
  BLIP: 2;
  FRAMES: true;
  FIRSTLO: 0;
  FIRSTHI: 3;
  OTHERLO: 0;
  OTHERHI: 3;
  BUG: 0;

type
  PortT: 0..PORTS-1;
  SlotT: 0..1;
  ReqT: 0..1;
  ReadT: 0..READS-1;
  ReadN: 0..READS;
  CapT: 0..CAPMAX;
  Limit: 0..CAPMAX+1;
  Go: 0..2;
  GoSet: 0..8;
  TagN: 0..TAGS;

  Where: enum { R_IDLE, R_PEND, R_QUEUE, R_HEAD, R_PARK, R_LOAD, R_OFFER, R_EDGE, R_STAGE, R_ALLOC, R_GONE };
  Mode: enum { M_RUN, M_SWEEP, M_DOWN };
  Event: enum { E_IDLE, E_READ, E_COMMIT, E_ABORT, E_POSTED, E_SEND, E_DOWN, E_UP, E_ENABLE, E_FREE,
                E_FLUSH, E_RESTORE, E_RESET, E_PUBLISH, E_WRITE };
  Change: enum { W_CAP, W_ON, W_ID, W_VALID };

  Entry: record valid: boolean; id: ReqT; cap: CapT; on: boolean; end;
  Table: array[SlotT] of Entry;

  Read: record
    where: Where;
    port: PortT;
    slot: SlotT;
    mark: boolean;
    wait: 0..POSTEDMAX;
    bound: Limit;
  end;

  EndReg: record valid: boolean; slot: SlotT; end;

  PortSt: record
    link: boolean;
    blip: 0..BLIP;
    seen: boolean;
    view: boolean;
    view_before: boolean;
    mode: Mode;
    alloc: array[0..TAGS-1] of ReadT;
    held: TagN;
    quarantined: TagN;
    abandoned: TagN;
    posted: 0..POSTEDMAX;
    after: array[0..POSTEDMAX] of ReadN;
    reported: EndReg;
    taken: EndReg;
  end;

var
  rd: array[ReadT] of Read;
  port: array[PortT] of PortSt;
  core: Table;
  decode_table: Table;
  registers: Table;
  old_limit: array[SlotT] of Limit;
  count: array[SlotT] of ReadN;
  room: array[SlotT] of boolean;
  last: PortT;
  up_link: boolean;
  up_seen: boolean;
  up_view: boolean;
  next: ReadN;
  used: record posted: 0..POSTEDMAX; writes: 0..WRITEMAX; downs: 0..DOWNMAX; enables: 0..ENABLEMAX;
               flushes: 0..FLUSHMAX; resets: 0..RESETMAX; errors: 0..ERRMAX; aborts: 0..ABORTMAX; end;
  input: record event: Event; port: PortT; requester: ReqT; change: Change; slot: SlotT; value: CapT; end;
  finished: boolean;

-- Helpers

function limit(e: Entry): Limit;
begin
  if e.on then return e.cap; end;
  return CAPMAX + 1;
end;

function slot_of(t: Table; q: ReqT): SlotT;
begin
  if t[0].valid & t[0].id = q then return 0; end;
  return 1;
end;

function in_pool(w: Where): boolean;
begin
  return w = R_PEND | w = R_QUEUE | w = R_HEAD | w = R_PARK;
end;

function go_of(g: GoSet; p: PortT): Go;
begin
  if p = 0 then return g % 3; end;
  return g / 3;
end;

function occupancy(): ReadN;
var n: ReadN;
begin
  n := 0;
  for r: ReadT do
    if in_pool(rd[r].where) | rd[r].where = R_LOAD then n := n + 1; end;
  end;
  return n;
end;

function at(w: Where; p: PortT): ReadN;
begin
  for r: ReadT do
    if rd[r].where = w & rd[r].port = p then return r; end;
  end;
  return READS;
end;

function holders(s: SlotT): ReadN;
var n: ReadN;
begin
  n := 0;
  for r: ReadT do
    if rd[r].where = R_ALLOC & rd[r].slot = s then n := n + 1; end;
  end;
  return n;
end;

function in_transit(): boolean;
begin
  return exists r: ReadT do
           rd[r].where = R_LOAD | rd[r].where = R_OFFER | rd[r].where = R_EDGE | rd[r].where = R_STAGE
         endexists
         | exists p: PortT do port[p].reported.valid | port[p].taken.valid endexists;
end;

function reset_table(): Table;
var t: Table;
begin
  for s: SlotT do
    t[s].valid := false;
    t[s].id := 0;
    t[s].cap := 0;
    t[s].on := false;
  end;
  return t;
end;

procedure drop(r: ReadT);
begin
  undefine rd[r];
  rd[r].where := R_GONE;
end;

procedure report(p: PortT; r: ReadT);
begin
  port[p].reported.valid := true;
  port[p].reported.slot := rd[r].slot;
end;

-- Oldest parked read of a port whose count has room, else the head with no earlier posted write
function choice(p: PortT): ReadN;
var h: ReadN;
begin
  h := at(R_HEAD, p);
  if BUG = 7 & h < READS then
    if rd[h].wait = 0 & (room[rd[h].slot] | rd[h].mark) then return h; end;
  end;
  for r: ReadT do
    if rd[r].where = R_PARK & rd[r].port = p & (room[rd[r].slot] | rd[r].mark) then return r; end;
  end;
  if h < READS then
    if rd[h].wait = 0 | (BUG = 9 & !room[rd[h].slot] & !rd[h].mark) then return h; end;
  end;
  return READS;
end;

function parks(r: ReadT): boolean;
begin
  return rd[r].where = R_HEAD & !room[rd[r].slot] & !rd[r].mark;
end;

function offer_free(p: PortT): boolean;
begin
  return at(R_OFFER, p) = READS & at(R_LOAD, p) = READS;
end;

function candidate(p: PortT): boolean;
var c: ReadN;
begin
  c := choice(p);
  if c = READS then return false; end;
  if parks(c) then return BUG != 8; end;
  return offer_free(p);
end;

-- What the merge of a port can do this cycle: 0 nothing, 1 an end, 2 also an end with a byte-count error
function merge_can(p: PortT): Go;
var h: ReadN;
begin
  if !up_seen then return 0; end;
  h := at(R_STAGE, p);
  switch port[p].mode
  case M_RUN:
    if !port[p].seen then return 0; end;
    if h < READS then
      if rd[h].mark & (port[p].held = 0 | BUG = 11) then return 1; end;
    end;
    if port[p].held > 0 then
      if used.errors < ERRMAX then return 2; end;
      return 1;
    end;
  case M_SWEEP:
    if port[p].held > 0 then return 1; end;
  case M_DOWN:
    if !port[p].seen & h < READS then return 1; end;
  end;
  return 0;
end;

-- Every pipeline register and ghost field that holds nothing is left undefined
procedure canonicalize();
begin
  for r: ReadT do
    if rd[r].where = R_IDLE | rd[r].where = R_GONE then
      undefine rd[r].port;
      undefine rd[r].slot;
      undefine rd[r].mark;
      undefine rd[r].wait;
      undefine rd[r].bound;
    else
      if !in_pool(rd[r].where) then undefine rd[r].wait; end;
      if rd[r].where = R_ALLOC then undefine rd[r].mark; end;
      if in_pool(rd[r].where) | rd[r].where = R_ALLOC then undefine rd[r].bound; end;
    end;
  end;
  for p: PortT do
    for i: 0..TAGS-1 do
      if i >= port[p].held then undefine port[p].alloc[i]; end;
    end;
    for i: 0..POSTEDMAX do
      if i >= port[p].posted then undefine port[p].after[i]; end;
    end;
    if !port[p].reported.valid then undefine port[p].reported.slot; end;
    if !port[p].taken.valid then undefine port[p].taken.slot; end;
  end;
end;


-- One core cycle: an outside event and what each merge does
procedure step(ev: Event; p: PortT; q: ReqT; change: Change; s: SlotT; v: CapT; g: GoSet);
var
  o_rd: array[ReadT] of Read;
  o_port: array[PortT] of PortSt;
  o_room: array[SlotT] of boolean;
  o_count: array[SlotT] of ReadN;
  o_core: Table;
  o_decode_table: Table;
  o_old_limit: array[SlotT] of Limit;
  o_up_seen: boolean;
  o_up_view: boolean;
  chosen: array[PortT] of ReadN;
  picks: 0..PORTS;
  turn: PortT;
  handed: array[SlotT] of 0..PORTS;
  allocated: array[SlotT] of 0..PORTS;
  ends: array[SlotT] of 0..PORTS;
  c: ReadN;
  h: ReadN;
  e: ReadN;
  f: ReadN;
  gone: boolean;
  moved: boolean;
  k: Go;
  x: ReadT;
  n: ReadN;
begin
  -- Pick: one port per cycle in round robin, a hand-off or a park
  picks := 0;
  for pp: PortT do chosen[pp] := READS; end;
  if up_view then
    for i: 1..PORTS do
      turn := (last + i) % PORTS;
      if candidate(turn) & (picks = 0 | BUG = 5) then
        chosen[turn] := choice(turn);
        picks := picks + 1;
      end;
    end;
  end;
  assert picks <= 1 "two picks in one cycle";

  o_rd := rd;
  o_port := port;
  o_room := room;
  o_count := count;
  o_core := core;
  o_decode_table := decode_table;
  o_old_limit := old_limit;
  o_up_seen := up_seen;
  o_up_view := up_view;
  for t: SlotT do handed[t] := 0; allocated[t] := 0; ends[t] := 0; end;

  -- Table copy into decode's register, a cycle behind the core's copy
  decode_table := o_core;
  for t: SlotT do old_limit[t] := limit(o_decode_table[t]); end;

  -- Link views: the ports a cycle behind the link layer, decode a cycle behind the ports
  for pp: PortT do
    port[pp].seen := o_port[pp].link;
    port[pp].view := o_port[pp].seen;
    port[pp].view_before := o_port[pp].view;
    if o_port[pp].blip > 0 then
      port[pp].blip := o_port[pp].blip - 1;
      if o_port[pp].blip = 1 then port[pp].link := false; end;
    end;
  end;
  up_seen := up_link;
  up_view := o_up_seen;

  -- Largest cap each read has met since two cycles before its hand-off
  for r: ReadT do
    if o_rd[r].where = R_LOAD | o_rd[r].where = R_OFFER | o_rd[r].where = R_EDGE | o_rd[r].where = R_STAGE then
      if limit(o_core[o_rd[r].slot]) > o_rd[r].bound then rd[r].bound := limit(o_core[o_rd[r].slot]); end;
    end;
  end;

  -- Ends that decode registered last cycle
  for pp: PortT do
    if o_port[pp].taken.valid then ends[o_port[pp].taken.slot] := ends[o_port[pp].taken.slot] + 1; end;
    port[pp].taken := o_port[pp].reported;
    if BUG != 12 | !o_port[pp].reported.valid | o_port[pp].taken.valid then
      undefine port[pp].reported;
      port[pp].reported.valid := false;
    end;
  end;

  if !o_up_view then
    -- Purge: the pool, the load and offer registers and every count
    for r: ReadT do
      if in_pool(o_rd[r].where) | o_rd[r].where = R_LOAD | o_rd[r].where = R_OFFER then drop(r); end;
    end;
    for pp: PortT do
      undefine port[pp].taken;
      port[pp].taken.valid := false;
    end;
  else
    -- Marks at the loss, cleared when decode sees the port up
    for pp: PortT do
      if o_port[pp].view != o_port[pp].view_before then
        for r: ReadT do
          if in_pool(o_rd[r].where) & o_rd[r].port = pp then rd[r].mark := !o_port[pp].view; end;
        end;
      end;
    end;

    -- Load register into its port's offer register
    for r: ReadT do
      if o_rd[r].where = R_LOAD then rd[r].where := R_OFFER; end;
    end;

    -- Head fetch, a cycle after the head register empties
    for pp: PortT do
      if !exists r: ReadT do o_rd[r].where = R_HEAD & o_rd[r].port = pp endexists then
        c := READS;
        for r: ReadT do
          if c = READS & o_rd[r].where = R_QUEUE & o_rd[r].port = pp then c := r; end;
        end;
        if c < READS then rd[c].where := R_HEAD; end;
      end;
    end;

    -- Picked read parks or is handed off, and counts from its hand-off
    for pp: PortT do
      c := chosen[pp];
      if c < READS then
        last := pp;
        assert o_port[pp].posted = 0 | o_port[pp].after[0] > c "read passed an earlier posted write";
        if o_rd[c].where = R_HEAD & !o_room[o_rd[c].slot] & !o_rd[c].mark then
          rd[c].where := R_PARK;
        else
          for r: ReadT do
            if r < c & o_rd[r].where = R_PARK & o_rd[r].port = pp & (o_room[o_rd[r].slot] | o_rd[r].mark) then
              error "parked read passed by a later read of its port";
            end;
          end;
          rd[c].where := R_LOAD;
          rd[c].mark := o_rd[c].mark;
          rd[c].bound := o_old_limit[o_rd[c].slot];
          if limit(o_decode_table[o_rd[c].slot]) > rd[c].bound then rd[c].bound := limit(o_decode_table[o_rd[c].slot]); end;
          if limit(o_core[o_rd[c].slot]) > rd[c].bound then rd[c].bound := limit(o_core[o_rd[c].slot]); end;
          if BUG != 4 then handed[o_rd[c].slot] := handed[o_rd[c].slot] + 1; end;
          if !o_rd[c].mark & o_old_limit[o_rd[c].slot] != CAPMAX + 1 then
            assert o_count[o_rd[c].slot] + handed[o_rd[c].slot] <= o_old_limit[o_rd[c].slot] "hand-off above the cap";
          end;
        end;
      end;
    end;
  end;

  -- Trackers and merges
  for pp: PortT do
    k := go_of(g, pp);
    h := READS;
    e := READS;
    f := READS;
    for r: ReadT do
      if o_rd[r].where = R_STAGE & o_rd[r].port = pp then h := r; end;
      if o_rd[r].where = R_EDGE & o_rd[r].port = pp then e := r; end;
      if o_rd[r].where = R_OFFER & o_rd[r].port = pp then f := r; end;
    end;
    gone := false;
    if !o_up_seen then
      -- Upstream flush: issued entries abandoned and the stage emptied
      for i: 0..TAGS-1 do
        if i < o_port[pp].held then drop(o_port[pp].alloc[i]); end;
      end;
      port[pp].abandoned := o_port[pp].abandoned + o_port[pp].held;
      port[pp].held := 0;
      if BUG != 10 then
        if h < READS then drop(h); end;
        if e < READS then drop(e); end;
      end;
    else
      switch o_port[pp].mode
      case M_RUN:
        if !o_port[pp].seen then
          port[pp].mode := M_SWEEP;
        else
          if k != 0 & h < READS & o_rd[h].mark & (o_port[pp].held = 0 | BUG = 11) then
            -- A read marked for a port that has come up is answered from the stage
            assert o_port[pp].held = 0 "completion out of hand-off order";
            if BUG != 4 then report(pp, h); end;
            drop(h);
            gone := true;
          elsif k != 0 & o_port[pp].held > 0 then
            x := o_port[pp].alloc[0];
            report(pp, x);
            drop(x);
            for i: 0..TAGS-1 do
              if i + 1 < o_port[pp].held then port[pp].alloc[i] := o_port[pp].alloc[i + 1]; end;
            end;
            port[pp].held := o_port[pp].held - 1;
            if k = 2 then
              port[pp].quarantined := o_port[pp].quarantined + 1;
              used.errors := used.errors + 1;
            end;
          end;
          if h < READS & !gone & o_port[pp].held + o_port[pp].quarantined + o_port[pp].abandoned < TAGS
             & (!o_rd[h].mark | BUG = 2) then
            -- Allocation of a tag to the head of the stage
            assert !o_rd[h].mark "marked read took a tag";
            allocated[o_rd[h].slot] := allocated[o_rd[h].slot] + 1;
            n := 0;
            for r: ReadT do
              if o_rd[r].where = R_ALLOC & o_rd[r].slot = o_rd[h].slot then n := n + 1; end;
            end;
            if rd[h].bound != CAPMAX + 1 then
              assert n + allocated[o_rd[h].slot] <= rd[h].bound "cap exceeded at allocation";
            end;
            if BUG = 4 then handed[o_rd[h].slot] := handed[o_rd[h].slot] + 1; end;
            port[pp].alloc[port[pp].held] := h;
            port[pp].held := port[pp].held + 1;
            rd[h].where := R_ALLOC;
            gone := true;
          end;
        end;
      case M_SWEEP:
        if o_port[pp].held > 0 then
          if k != 0 then
            x := o_port[pp].alloc[0];
            if BUG != 3 then report(pp, x); end;
            drop(x);
            for i: 0..TAGS-1 do
              if i + 1 < o_port[pp].held then port[pp].alloc[i] := o_port[pp].alloc[i + 1]; end;
            end;
            port[pp].held := o_port[pp].held - 1;
          end;
        else
          port[pp].mode := M_DOWN;
          port[pp].quarantined := 0;
          port[pp].abandoned := 0;
        end;
      case M_DOWN:
        if o_port[pp].seen then
          port[pp].mode := M_RUN;
        elsif k != 0 & h < READS then
          if BUG != 4 then report(pp, h); end;
          drop(h);
          gone := true;
        end;
      end;
    end;

    -- Stage, edge register and offer register move up
    if o_up_seen | BUG = 10 then
      moved := false;
      if e < READS & (h = READS | gone) then
        rd[e].where := R_STAGE;
        moved := true;
      end;
      if f < READS & (e = READS | moved) & o_up_seen & o_up_view then
        rd[f].where := R_EDGE;
      end;
    end;
  end;

  -- Counts: this cycle's hand-off, less the ends that decode registered
  for t: SlotT do
    if !o_up_view then
      count[t] := 0;
    else
      assert o_count[t] >= ends[t] "count below zero";
      n := o_count[t] - ends[t];
      count[t] := n + handed[t];
    end;
  end;

  -- Outside event
  switch ev
  case E_IDLE:
  case E_READ:
    -- Matched by decode's register, and marked while decode sees its port down
    if FRAMES then rd[next].where := R_PEND; else rd[next].where := R_QUEUE; end;
    rd[next].port := p;
    rd[next].slot := slot_of(o_decode_table, q);
    rd[next].mark := !o_port[p].view & BUG != 1;
    rd[next].wait := o_port[p].posted;
    next := next + 1;
  case E_COMMIT:
    for r: ReadT do
      if rd[r].where = R_PEND then rd[r].where := R_QUEUE; end;
    end;
  case E_ABORT:
    for r: ReadT do
      if rd[r].where = R_PEND then drop(r); end;
    end;
    used.aborts := used.aborts + 1;
  case E_POSTED:
    port[p].after[port[p].posted] := next;
    port[p].posted := port[p].posted + 1;
    used.posted := used.posted + 1;
  case E_SEND:
    for i: 0..POSTEDMAX do
      if i + 1 < port[p].posted then port[p].after[i] := port[p].after[i + 1]; end;
    end;
    port[p].posted := port[p].posted - 1;
    for r: ReadT do
      if in_pool(rd[r].where) & rd[r].port = p & rd[r].wait > 0 then rd[r].wait := rd[r].wait - 1; end;
    end;
  case E_DOWN:
    port[p].link := false;
    used.downs := used.downs + 1;
  case E_UP:
    port[p].link := true;
  case E_ENABLE:
    -- A port enabled again shows its link up for two cycles before the forced retrain
    port[p].link := true;
    port[p].blip := BLIP;
    used.enables := used.enables + 1;
  case E_FREE:
    port[p].abandoned := port[p].abandoned - 1;
  case E_FLUSH:
    up_link := false;
    used.flushes := used.flushes + 1;
  case E_RESTORE:
    up_link := true;
  case E_RESET:
    -- Core reset: the core's copy of the table back to its reset values until the next publication
    for r: ReadT do
      if rd[r].where != R_IDLE then drop(r); end;
    end;
    for pp: PortT do
      port[pp].link := true;
      port[pp].blip := 0;
      port[pp].seen := true;
      port[pp].view := true;
      port[pp].view_before := true;
      port[pp].mode := M_RUN;
      port[pp].held := 0;
      port[pp].quarantined := 0;
      port[pp].abandoned := 0;
      port[pp].posted := 0;
      port[pp].reported.valid := false;
      port[pp].taken.valid := false;
    end;
    core := reset_table();
    decode_table := reset_table();
    for t: SlotT do
      old_limit[t] := CAPMAX + 1;
      count[t] := 0;
    end;
    last := PORTS - 1;
    up_link := true;
    up_seen := true;
    up_view := true;
    used.resets := used.resets + 1;
  case E_PUBLISH:
    core := registers;
  case E_WRITE:
    -- Table write, published to the core's copy in this cycle
    switch change
    case W_CAP:
      registers[s].cap := v;
    case W_ON:
      registers[s].on := !registers[s].on;
    case W_ID:
      registers[0].id := 1 - registers[0].id;
    case W_VALID:
      registers[0].valid := !registers[0].valid;
    end;
    core := registers;
    used.writes := used.writes + 1;
  end;

  -- Room flags for the next pick, from the new count and decode's register
  for t: SlotT do
    if BUG = 6 then
      room[t] := o_count[t] < limit(o_decode_table[t]);
    else
      room[t] := count[t] < limit(o_decode_table[t]);
    end;
  end;
  if ev = E_RESET then
    for t: SlotT do room[t] := true; end;
  end;

  canonicalize();
end;

-- Each merge does only what it can, so no two rules give one successor
function go_ok(g: GoSet): boolean;
var errors: 0..PORTS;
begin
  errors := 0;
  for p: PortT do
    if go_of(g, p) > merge_can(p) then return false; end;
    if go_of(g, p) = 2 then errors := errors + 1; end;
  end;
  return used.errors + errors <= ERRMAX;
end;

function up_ok(p: PortT): boolean;
begin
  -- Training after a loss takes far longer than answering what was handed to the port
  return !port[p].link & port[p].blip = 0 & port[p].mode = M_DOWN
         & !exists r: ReadT do
              rd[r].where != R_IDLE & rd[r].where != R_GONE & rd[r].port = p
              & (rd[r].where = R_PARK
                 | (!rd[r].mark & (rd[r].where = R_LOAD | rd[r].where = R_OFFER | rd[r].where = R_EDGE
                                   | rd[r].where = R_STAGE)))
            endexists;
end;

function link_steady(): boolean;
begin
  return up_link & up_seen & up_view;
end;

function pending(): boolean;
begin
  return exists r: ReadT do rd[r].where = R_PEND endexists;
end;

-- Nothing left to do but reads parked at a cap that stays full, on a port that is up
function rest(): boolean;
begin
  return link_steady()
         & forall r: ReadT do
             rd[r].where = R_IDLE | rd[r].where = R_GONE
             | (rd[r].where = R_PARK & !rd[r].mark & !room[rd[r].slot] & port[rd[r].port].link
                & port[rd[r].port].view)
           endforall
         & forall p: PortT do
             !port[p].reported.valid & !port[p].taken.valid & port[p].abandoned = 0 & port[p].blip = 0
           endforall;
end;

rule "finished"
  rest() & input.event = E_IDLE
==>
begin
  finished := !finished;
end;

-- Outside events are latched between cycles, at most one per cycle, and the next cycle takes them
procedure latch(event: Event; p: PortT; q: ReqT; change: Change; s: SlotT; v: CapT);
begin
  input.event := event;
  input.port := p;
  input.requester := q;
  input.change := change;
  input.slot := s;
  input.value := v;
end;

ruleset g: GoSet do
  rule "cycle"
    go_ok(g)
  ==>
  begin
    step(input.event, input.port, input.requester, input.change, input.slot, input.value, g);
    undefine input;
    input.event := E_IDLE;
  end;
end;

rule "commit"
  input.event = E_IDLE & pending()
==>
begin
  latch(E_COMMIT, 0, 0, W_CAP, 0, 0);
end;

rule "abort"
  input.event = E_IDLE & pending() & used.aborts < ABORTMAX
==>
begin
  latch(E_ABORT, 0, 0, W_CAP, 0, 0);
end;

rule "upstream flush"
  input.event = E_IDLE & link_steady() & used.flushes < FLUSHMAX
==>
begin
  latch(E_FLUSH, 0, 0, W_CAP, 0, 0);
end;

rule "upstream up"
  input.event = E_IDLE & !up_link & !up_view
==>
begin
  latch(E_RESTORE, 0, 0, W_CAP, 0, 0);
end;

rule "core reset"
  input.event = E_IDLE & used.resets < RESETMAX
==>
begin
  latch(E_RESET, 0, 0, W_CAP, 0, 0);
end;

rule "publish"
  input.event = E_IDLE & core != registers
==>
begin
  latch(E_PUBLISH, 0, 0, W_CAP, 0, 0);
end;

ruleset p: PortT; q: ReqT do
  rule "read"
    input.event = E_IDLE & next < READS & occupancy() < POOL & up_link & up_view
  ==>
  begin
    latch(E_READ, p, q, W_CAP, 0, 0);
  end;
end;

ruleset p: PortT do
  rule "posted write"
    input.event = E_IDLE & used.posted < POSTEDMAX & !pending() & up_link & up_view
  ==>
  begin
    latch(E_POSTED, p, 0, W_CAP, 0, 0);
  end;

  rule "posted write sent"
    input.event = E_IDLE & port[p].posted > 0
  ==>
  begin
    latch(E_SEND, p, 0, W_CAP, 0, 0);
  end;

  rule "port down"
    input.event = E_IDLE & port[p].link & port[p].blip = 0 & used.downs < DOWNMAX
  ==>
  begin
    latch(E_DOWN, p, 0, W_CAP, 0, 0);
  end;

  rule "port up"
    input.event = E_IDLE & up_ok(p)
  ==>
  begin
    latch(E_UP, p, 0, W_CAP, 0, 0);
  end;

  rule "port enabled"
    input.event = E_IDLE & !port[p].link & port[p].blip = 0 & port[p].mode = M_DOWN & used.enables < ENABLEMAX
  ==>
  begin
    latch(E_ENABLE, p, 0, W_CAP, 0, 0);
  end;

  rule "abandoned tag back"
    input.event = E_IDLE & port[p].abandoned > 0
  ==>
  begin
    latch(E_FREE, p, 0, W_CAP, 0, 0);
  end;
end;

ruleset change: Change; s: SlotT; v: CapT do
  rule "table write"
    input.event = E_IDLE & used.writes < WRITEMAX
    & (change = W_CAP & v != registers[s].cap | change = W_ON & v = 0 | (change = W_ID | change = W_VALID) & s = 0 & v = 0)
  ==>
  begin
    latch(E_WRITE, 0, 0, change, s, v);
  end;
end;

-- Entry 0 holds requester 0 and the unlisted group takes requester 1; CAPMAX+1 leaves a cap off
ruleset first: FIRSTLO..FIRSTHI; other: OTHERLO..OTHERHI do
  startstate "table"
  begin
    undefine rd;
    for r: ReadT do rd[r].where := R_IDLE; end;
    for p: PortT do
      undefine port[p];
      port[p].link := true;
      port[p].blip := 0;
      port[p].seen := true;
      port[p].view := true;
      port[p].view_before := true;
      port[p].mode := M_RUN;
      port[p].held := 0;
      port[p].quarantined := 0;
      port[p].abandoned := 0;
      port[p].posted := 0;
      port[p].reported.valid := false;
      port[p].taken.valid := false;
    end;
    registers := reset_table();
    registers[0].valid := true;
    registers[0].id := 0;
    if first <= CAPMAX then registers[0].cap := first; registers[0].on := true; end;
    if other <= CAPMAX then registers[1].cap := other; registers[1].on := true; end;
    core := registers;
    decode_table := registers;
    for t: SlotT do
      old_limit[t] := limit(registers[t]);
      count[t] := 0;
      room[t] := 0 < limit(registers[t]);
    end;
    last := PORTS - 1;
    up_link := true;
    up_seen := true;
    up_view := true;
    next := 0;
    used.posted := 0;
    used.writes := 0;
    used.downs := 0;
    used.enables := 0;
    used.flushes := 0;
    used.resets := 0;
    used.errors := 0;
    used.aborts := 0;
    finished := false;
    undefine input;
    input.event := E_IDLE;
    canonicalize();
  end;
end;

invariant "count differs from the reads outstanding while nothing is in transit"
  (in_transit() | !link_steady()) | forall t: SlotT do count[t] = holders(t) endforall;
