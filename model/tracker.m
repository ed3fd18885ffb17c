-- Tracker pipeline of one downstream port, cycle by cycle

const
  TAGS: 2;
  BANKS: 1;
  NREQ: 3;
  LEN: 2;
  ROBSZ: 5;
  MERGE: 2;
  LIMIT: 2;
  FRAMEMAX: 2;
  ERRMAX: 1;
  FLUSHMAX: 1;
  DOWNMAX: 1;
  BUG: 0;

type
  TagT: 0..TAGS-1;
  BankT: 0..BANKS-1;
  ReqT: 0..NREQ-1;
  ReqN: 0..NREQ;
  CntT: 0..LEN;
  UnitT: 0..LEN-1;
  CellT: 0..ROBSZ-1;
  OccT: 0..ROBSZ;
  QIdx: 0..TAGS-1;
  QCnt: 0..TAGS;
  SlotT: 0..1;
  FrameN: 0..FRAMEMAX;
  BeatN: 0..LEN+2;

  Status: enum { ST_SC, ST_UR, ST_CA, ST_BC };
  Fin: enum { F_OPEN, F_DONE };
  PKind: enum { P_GOOD, P_BAD, P_UR };
  TokKind: enum { T_NONE, T_PIECE, T_COMMIT, T_ABORT };
  BeatKind: enum { B_NONE, B_D0, B_D1, B_PAY };
  Mode: enum { M_RUN, M_SWEEP, M_DOWN };
  Act: enum { A_IDLE, A_CONT, A_NEW, A_COMMIT, A_COMMITNEW, A_ABORT };
  Event: enum { E_NONE, E_FLUSH, E_DOWN, E_UP };
  Shape: enum { SH_ONE, SH_TWO, SH_BAD, SH_BAD0, SH_UR };

  Val: record rcv: CntT; st: Status; end;
  Piece: record req: ReqT; start: UnitT; size: CntT; kind: PKind; end;
  Snap: record slot: array[SlotT] of Val; cur: SlotT; spec: boolean; held: boolean; free: boolean; end;
  Tok: record kind: TokKind; tag: TagT; pc: Piece; snap: Snap; killed: boolean; end;
  Beat: record kind: BeatKind; tag: TagT; pc: Piece; unit: UnitT; fe: TokKind; end;
  Pay: record valid: boolean; req: ReqT; unit: UnitT; end;
  Wptr: record valid: boolean; ok: boolean; req: ReqT; base: CellT; off: CntT; left: CntT; killed: boolean; end;
  Data: record req: ReqT; unit: UnitT; end;
  TagSt: record held: boolean; cur: SlotT; spec: boolean; finc: Fin; fins: Fin; end;
  Static: record req: ReqT; base: CellT; end;

  Dut: record
    tg: array[TagT] of TagSt;
    d: array[TagT] of array[SlotT] of Val;
    s: array[TagT] of Static;
    r: Beat;
    b: Tok;
    c: Tok;
    p1: Pay;
    p2: Pay;
    p3: Pay;
    w: Wptr;
    dp: record valid: boolean; tag: TagT; slot: SlotT; val: Val; fin: Fin; end;
    aq: record valid: boolean; tag: TagT; end;
    f1: array[BankT] of record valid: boolean; tag: TagT; end;
    cand: array[BankT] of record valid: boolean; tag: TagT; end;
    cool: array[BankT] of 0..3;
    bfound: boolean;
    bsel: BankT;
    q: array[QIdx] of TagT;
    qh: QIdx;
    qn: QCnt;
    aptr: CellT;
    used: OccT;
    relq: boolean;
    dat: array[CellT] of Data;
    reqout: record valid: boolean; tag: TagT; req: ReqT; end;
    view: record valid: boolean; v: Val; end;
    seen: record valid: boolean; v: Val; end;
    sent: CntT;
    mode: Mode;
  end;

  Env: record
    nextreq: ReqN;
    ep: array[ReqT] of record issued: boolean; dead: boolean; tag: TagT; sent: CntT; com: CntT; end;
    g: array[ReqT] of record good: CntT; err: Status; abandoned: boolean; end;
    frn: FrameN;
    fr: array[0..FRAMEMAX-1] of Piece;
    tlp: Piece;
    active: boolean;
    intlp: boolean;
    bi: BeatN;
    replay: boolean;
    ridx: FrameN;
    exp_req: ReqN;
    exp_sent: CntT;
    towner: array[TagT] of ReqT;
    robown: array[CellT] of ReqT;
    errs: 0..ERRMAX;
    flushes: 0..FLUSHMAX;
    downs: 0..DOWNMAX;
    finished: boolean;
  end;

var
  dut: Dut;
  env: Env;

function bank(t: TagT): BankT;
begin
  return t % BANKS;
end;

function cell(base: CellT; off: CntT): CellT;
begin
  return (base + off) % ROBSZ;
end;

function chunk_end(sent: CntT): CntT;
var e: 0..LEN+MERGE;
begin
  e := (sent / MERGE + 1) * MERGE;
  if e > LEN then return LEN; end;
  return e;
end;

-- A byte-count error never reaches done, which keeps the tag quarantined until the port flush
function fin_of(v: Val): Fin;
begin
  if v.st = ST_BC then return F_OPEN; end;
  if v.st != ST_SC | v.rcv = LEN then return F_DONE; end;
  return F_OPEN;
end;

function quarantined(t: TagT): boolean;
begin
  return !dut.tg[t].held & dut.tg[t].finc = F_OPEN & dut.d[t][dut.tg[t].cur].st = ST_BC;
end;

function tag_free(t: TagT): boolean;
begin
  return !dut.tg[t].held & dut.tg[t].finc = F_DONE & !(dut.aq.valid & dut.aq.tag = t);
end;

function pipe_empty(): boolean;
begin
  return dut.r.kind = B_NONE & dut.r.fe = T_NONE & dut.b.kind = T_NONE & dut.c.kind = T_NONE
         & !dut.p1.valid & !dut.p2.valid & !dut.p3.valid & !dut.dp.valid;
end;

procedure clear_tok(var k: Tok);
begin
  undefine k;
  k.kind := T_NONE;
end;

procedure clear_pay(var p: Pay);
begin
  undefine p;
  p.valid := false;
end;

-- Correction of a token's snapshot by the event leaving stage C in the same cycle
procedure correct(var k: Tok; ev: TokKind; wtag: TagT; wslot: SlotT; wval: Val; instage_b: boolean;
                  pend: boolean; ptag: TagT; pslot: SlotT; pval: Val);
begin
  if k.kind = T_PIECE then
    -- piece in stage D while this descriptor was read: its slot and bit land at that edge
    if !instage_b & pend & ptag = k.tag & BUG != 7 then
      k.snap.slot[pslot] := pval;
      k.snap.spec := true;
    end;
    if ev = T_COMMIT then
      if k.snap.spec then
        k.snap.cur := 1 - k.snap.cur;
        k.snap.spec := false;
      end;
    elsif ev = T_ABORT then
      k.snap.spec := false;
    elsif ev = T_PIECE & wtag = k.tag & instage_b then
      error "two descriptors of one tag one cycle apart";
    elsif ev = T_PIECE & wtag = k.tag & BUG != 6 then
      assert wslot = 1 - k.snap.cur "writer and reader disagree on the speculative slot";
      k.snap.slot[wslot] := wval;
      k.snap.spec := true;
    end;
  end;
end;

-- Host side: completions must arrive in request order with committed data
procedure finish(r: ReqT; hastag: boolean);
begin
  if hastag & env.g[r].err != ST_BC then
    undefine env.towner[env.ep[r].tag];
  end;
  env.exp_req := env.exp_req + 1;
  env.exp_sent := 0;
end;

procedure host_data(r: ReqT; a: CntT; e: CntT);
begin
  assert r = env.exp_req "completion out of request order";
  assert a = env.exp_sent "completion out of address order";
  assert env.g[r].good >= e "data sent upstream before it was committed";
  env.exp_sent := e;
  if e = LEN then finish(r, true); end;
end;

procedure host_err(r: ReqT; a: CntT; st: Status; sweep: boolean; hastag: boolean);
begin
  assert r = env.exp_req "error completion out of request order";
  assert a = env.exp_sent "error completion for the wrong bytes";
  if !sweep then
    if st = ST_UR then
      assert env.g[r].err = ST_UR "UR completion without an endpoint UR";
    else
      assert env.g[r].err = ST_BC "CA completion without a byte-count error";
    end;
    assert chunk_end(a) > env.g[r].good "error completion sent while a full chunk was committed";
  end;
  finish(r, hastag);
end;

procedure free_region(base: CellT);
var x: CellT;
begin
  for u: UnitT do
    x := cell(base, u);
    undefine env.robown[x];
    undefine dut.dat[x];
  end;
end;

procedure port_flush();
begin
  for t: TagT do
    dut.tg[t].held := false;
    dut.tg[t].finc := F_DONE;
    dut.tg[t].spec := false;
    dut.tg[t].cur := 0;
    undefine env.towner[t];
  end;
  for x: CellT do
    undefine env.robown[x];
    undefine dut.dat[x];
  end;
  dut.used := 0;
  dut.relq := false;
  dut.qn := 0;
  dut.sent := 0;
  dut.view.valid := false;
  dut.seen.valid := false;
end;

-- Idle fields of free tags hold no information
procedure canonicalize();
begin
  for t: TagT do
    if tag_free(t) then
      undefine dut.d[t];
      undefine dut.s[t];
      undefine dut.tg[t].fins;
      dut.tg[t].cur := 0;
      dut.tg[t].spec := false;
    end;
  end;
  for t: TagT do
    if !tag_free(t) & !dut.tg[t].spec then undefine dut.d[t][1 - dut.tg[t].cur]; end;
  end;
  if dut.b.kind = T_PIECE then
    if !dut.b.snap.spec then undefine dut.b.snap.slot[1 - dut.b.snap.cur]; end;
  end;
  if dut.c.kind = T_PIECE then
    if !dut.c.snap.spec then undefine dut.c.snap.slot[1 - dut.c.snap.cur]; end;
  end;
  if !dut.view.valid then undefine dut.view.v; end;
  if !dut.seen.valid then undefine dut.seen.v; end;
  if dut.w.valid & dut.w.left = 0 then dut.w.valid := false; end;
  if !dut.w.valid then undefine dut.w; dut.w.valid := false; end;
  for r: ReqT do
    if r < env.exp_req & env.ep[r].issued & (env.ep[r].dead | (env.ep[r].com = LEN & env.ep[r].sent = LEN)) then
      undefine env.ep[r];
      env.ep[r].issued := true;
      env.ep[r].dead := true;
      undefine env.g[r];
    end;
  end;
  if dut.qn = 0 then undefine dut.q; dut.qh := 0; end;
  if !dut.reqout.valid then undefine dut.reqout; dut.reqout.valid := false; end;
  for x: BankT do
    if !dut.cand[x].valid then undefine dut.cand[x].tag; end;
    if !dut.f1[x].valid then undefine dut.f1[x].tag; end;
  end;
  if !env.active then undefine env.fr; env.frn := 0; env.replay := false; env.ridx := 0; end;
  if !env.intlp then env.bi := 0; undefine env.tlp; end;
end;

-- One core clock cycle: the input beat chosen by the endpoint, the merge output ready and an event
procedure step(a: Act; pr: ReqT; psz: CntT; pk: PKind; rdy: boolean; ev: Event);
var
  o: Dut;
  k: Tok;
  t: TagT;
  eff: Val;
  nv: Val;
  cev: TokKind;
  ctag: TagT;
  cslot: SlotT;
  cval: Val;
  okp: boolean;
  bcf: CntT;
  laf: CntT;
  nw: Wptr;
  setw: boolean;
  x: CellT;
  ce: CntT;
  released: boolean;
  acted: boolean;
  alloc: boolean;
  ab: BankT;
  found: boolean;
  fe: TokKind;
  pc: Piece;
  nb: Beat;
  r: ReqT;
begin
  o := dut;
  released := false;
  alloc := false;
  setw := false;
  cev := T_NONE;
  ctag := 0;
  cslot := 0;
  cval.rcv := 0;
  cval.st := ST_SC;
  ab := 0;

  -- Space of a request released last cycle returns now, a cycle before allocation can use it
  if o.relq then
    dut.used := o.used - LEN;
    dut.relq := false;
  end;

  -- Frame end in stage C; a piece still writing from stage D belongs to the frame it ends
  if o.c.kind = T_COMMIT then
    cev := T_COMMIT;
    for u: TagT do
      if o.tg[u].spec | (o.dp.valid & o.dp.tag = u) then
        dut.tg[u].cur := 1 - o.tg[u].cur;
        if o.dp.valid & o.dp.tag = u then dut.tg[u].finc := o.dp.fin; else dut.tg[u].finc := o.tg[u].fins; end;
        dut.tg[u].spec := false;
        if BUG = 5 & dut.tg[u].finc = F_DONE then dut.tg[u].held := false; end;
      end;
    end;
  elsif o.c.kind = T_ABORT then
    cev := T_ABORT;
    for u: TagT do dut.tg[u].spec := false; end;
  end;

  -- Stage D: count slot and per-tag bits of the piece that left stage C last cycle
  if o.dp.valid then
    dut.d[o.dp.tag][o.dp.slot] := o.dp.val;
    dut.tg[o.dp.tag].fins := o.dp.fin;
    if o.c.kind != T_COMMIT & o.c.kind != T_ABORT then dut.tg[o.dp.tag].spec := true; end;
  end;
  undefine dut.dp;
  dut.dp.valid := false;

  -- Stage C: piece check; a finished tag rewrites its own value, a free tag is left alone
  if o.c.kind = T_PIECE then
    k := o.c;
    t := k.tag;
    if k.snap.spec & BUG != 1 then eff := k.snap.slot[1 - k.snap.cur]; else eff := k.snap.slot[k.snap.cur]; end;
    nw.valid := true;
    nw.ok := false;
    nw.req := k.pc.req;
    nw.base := 0;
    nw.off := 0;
    nw.left := k.pc.size;
    nw.killed := k.killed;
    if k.snap.free | eff.st != ST_SC | eff.rcv = LEN then
      assert eff.st = ST_BC | (!isundefined(env.g[k.pc.req].err) & env.g[k.pc.req].err = ST_BC)
        "piece for a finished request";
      nv := eff;
      setw := BUG != 3;
    else
      assert eff.rcv = k.pc.start "stale count at the descriptor";
      -- descriptor fields: bytes remaining and lower address, the bad piece has a wrong address
      bcf := LEN - k.pc.start;
      if k.pc.kind = P_BAD then laf := k.pc.start + 1; else laf := k.pc.start; end;
      okp := bcf = LEN - eff.rcv & laf = eff.rcv
             & (k.pc.kind = P_UR | (k.pc.size >= 1 & eff.rcv + k.pc.size <= LEN));
      if !okp then
        nv.rcv := eff.rcv; nv.st := ST_BC;
      elsif k.pc.kind = P_UR then
        nv.rcv := eff.rcv; nv.st := ST_UR;
      else
        nv.rcv := eff.rcv + k.pc.size; nv.st := ST_SC;
      end;
      nw.ok := okp & k.pc.kind = P_GOOD & k.snap.held & !k.killed;
      nw.req := o.s[t].req;
      nw.base := o.s[t].base;
      nw.off := eff.rcv;
      setw := true;
    end;
    if !k.snap.free then
      cev := T_PIECE;
      ctag := t;
      cslot := 1 - k.snap.cur;
      cval := nv;
      dut.dp.valid := true;
      dut.dp.tag := t;
      dut.dp.slot := cslot;
      dut.dp.val := nv;
      dut.dp.fin := fin_of(nv);
    end;
  end;

  -- Stage B moves to C
  k := o.b;
  correct(k, cev, ctag, cslot, cval, true, false, 0, 0, cval);
  dut.c := k;

  -- Stage A: frame end or descriptor tag from the input register, snapshot read
  clear_tok(k);
  if o.r.fe != T_NONE then
    k.kind := o.r.fe;
  elsif o.r.kind = B_D1 then
    t := o.r.tag;
    k.kind := T_PIECE;
    k.tag := t;
    k.pc := o.r.pc;
    k.killed := false;
    assert !isundefined(o.tg[t].held) "descriptor for an unknown tag";
    k.snap.held := o.tg[t].held;
    k.snap.free := !o.tg[t].held & o.tg[t].finc = F_DONE;
    k.snap.cur := o.tg[t].cur;
    k.snap.spec := o.tg[t].spec;
    k.snap.slot := o.d[t];
  end;
  correct(k, cev, ctag, cslot, cval, false, o.dp.valid, o.dp.tag, o.dp.slot, o.dp.val);
  dut.b := k;

  -- Payload delay line and write into the reorder buffer
  if o.p3.valid then
    assert o.w.valid & o.w.left > 0 "payload without a write pointer";
    assert o.w.req = o.p3.req "payload written under another piece's pointer";
    dut.w.left := o.w.left - 1;
    if o.w.ok & !o.w.killed then
      x := cell(o.w.base, o.w.off);
      assert !isundefined(env.robown[x]) & env.robown[x] = o.w.req "payload outside the reserved region";
      assert o.w.off = o.p3.unit "payload at the wrong offset";
      dut.dat[x].req := o.p3.req;
      dut.dat[x].unit := o.p3.unit;
      dut.w.off := o.w.off + 1;
    end;
  end;
  if setw then dut.w := nw; end;
  dut.p3 := o.p2;
  dut.p2 := o.p1;
  clear_pay(dut.p1);
  if o.r.kind = B_PAY & o.r.fe = T_NONE then
    dut.p1.valid := true;
    dut.p1.req := o.r.pc.req;
    dut.p1.unit := o.r.unit;
  end;

  -- Merge: acts on the count that was read two cycles ago and compared last cycle
  acted := false;
  if o.mode = M_RUN & o.qn > 0 & ev != E_FLUSH & rdy & o.seen.valid then
    t := o.q[o.qh];
    assert o.tg[t].held "order queue entry whose tag was returned";
    r := o.s[t].req;
    ce := chunk_end(o.sent);
    if o.seen.v.rcv >= ce then
      for u: UnitT do
        if u >= o.sent & u < ce then
          x := cell(o.s[t].base, u);
          assert !isundefined(o.dat[x].req) "merge read an unwritten word";
          assert o.dat[x].req = r & o.dat[x].unit = u "merge read the wrong data";
        end;
      end;
      host_data(r, o.sent, ce);
      dut.sent := ce;
      acted := true;
      if ce = LEN then released := true; end;
    elsif o.seen.v.st != ST_SC then
      if o.seen.v.st = ST_UR then host_err(r, o.sent, ST_UR, false, true);
      else host_err(r, o.sent, ST_CA, false, true); end;
      acted := true;
      released := true;
    end;
    if released then
      dut.tg[t].held := false;
      dut.qh := (o.qh + 1) % TAGS;
      dut.qn := o.qn - 1;
      dut.relq := true;
      dut.sent := 0;
      free_region(o.s[t].base);
    end;
  end;
  -- The merge needs at least three cycles to load a new head, so it never reads a tag whose clear
  -- is still pending; any beat that could be a descriptor's second beat takes the read port
  if o.qn > 0 & o.r.kind != B_D1 & o.r.kind != B_PAY & (BUG != 4 | !o.view.valid)
     & !(o.aq.valid & o.aq.tag = o.q[o.qh]) then
    t := o.q[o.qh];
    dut.view.valid := true;
    dut.view.v := o.d[t][o.tg[t].cur];
  end;
  if released then dut.view.valid := false; end;

  -- The compare made while the merge acts is dropped, since the next chunk needs a fresh one
  dut.seen := o.view;
  if acted then dut.seen.valid := false; end;

  -- Lost-link sweep: one CA per outstanding request in request order, then all tags back
  if o.mode = M_SWEEP then
    if o.qn > 0 then
      if rdy then
        t := o.q[o.qh];
        host_err(o.s[t].req, o.sent, ST_CA, true, true);
        dut.qh := (o.qh + 1) % TAGS;
        dut.qn := o.qn - 1;
        dut.sent := 0;
      end;
    elsif pipe_empty() then
      port_flush();
      dut.mode := M_DOWN;
    end;
  end;
  if o.mode = M_DOWN & ev != E_UP & rdy & env.nextreq < NREQ then
    r := env.nextreq;
    host_err(r, 0, ST_CA, true, false);
    env.nextreq := env.nextreq + 1;
  end;

  -- Allocation made last cycle clears its tag now, next to the stage D write of another bank
  if o.aq.valid then
    t := o.aq.tag;
    assert !(o.dp.valid & bank(o.dp.tag) = bank(t)) "two writes to one tag SRAM bank";
    dut.d[t][0].rcv := 0;
    dut.d[t][0].st := ST_SC;
    undefine dut.d[t][1];
    dut.tg[t].held := true;
    dut.tg[t].cur := 0;
    dut.tg[t].spec := false;
    dut.tg[t].finc := F_OPEN;
    undefine dut.tg[t].fins;
  end;
  undefine dut.aq;
  dut.aq.valid := false;

  -- Allocation: the bank chosen last cycle, buffer space and limit, all in this cycle
  if o.mode = M_RUN & ev = E_NONE & env.nextreq < NREQ & o.used + LEN <= ROBSZ & o.qn < LIMIT & o.bfound then
    ab := o.bsel;
    assert o.cand[ab].valid "chosen bank without a candidate";
    t := o.cand[ab].tag;
    r := env.nextreq;
    assert tag_free(t) "allocated a tag in use";
    assert isundefined(env.towner[t]) "tag owned twice";
    for u: UnitT do
      assert isundefined(env.robown[cell(o.aptr, u)]) "buffer region owned twice";
      env.robown[cell(o.aptr, u)] := r;
    end;
    env.towner[t] := r;
    env.ep[r].tag := t;
    dut.aq.valid := true;
    dut.aq.tag := t;
    dut.s[t].req := r;
    dut.s[t].base := o.aptr;
    dut.q[(dut.qh + dut.qn) % TAGS] := t;
    dut.qn := dut.qn + 1;
    dut.aptr := cell(o.aptr, LEN);
    dut.used := dut.used + LEN;
    dut.reqout.valid := true;
    dut.reqout.tag := t;
    dut.reqout.req := r;
    env.nextreq := env.nextreq + 1;
    alloc := true;
  end;
  if !alloc then dut.reqout.valid := false; end;

  -- Free-tag finder in two register levels; a bank rests three cycles after use and the next
  -- bank is chosen a cycle ahead, away from the piece that will then write from stage D
  dut.bfound := false;
  dut.bsel := 0;
  for bb: BankT do
    undefine dut.f1[bb];
    dut.f1[bb].valid := false;
    for u: TagT do
      if !dut.f1[bb].valid & bank(u) = bb & !o.tg[u].held & o.tg[u].finc = F_DONE then
        dut.f1[bb].valid := true;
        dut.f1[bb].tag := u;
      end;
    end;
    dut.cand[bb] := o.f1[bb];
    if alloc & ab = bb then dut.cool[bb] := 3;
    elsif o.cool[bb] > 0 then dut.cool[bb] := o.cool[bb] - 1;
    else dut.cool[bb] := 0; end;
    if !dut.bfound & o.f1[bb].valid & o.cool[bb] <= 1 & !(alloc & ab = bb)
       & (BUG = 2 | o.b.kind != T_PIECE | bank(o.b.tag) != bb) then
      dut.bfound := true;
      dut.bsel := bb;
    end;
  end;

  -- Endpoint takes the remapped request
  if o.reqout.valid & ev != E_DOWN then
    env.ep[o.reqout.req].issued := true;
  end;

  -- Upstream flush: abandon every issued entry
  if ev = E_FLUSH then
    env.flushes := env.flushes + 1;
    for u: TagT do dut.tg[u].held := false; end;
    if dut.b.kind = T_PIECE then dut.b.snap.held := false; dut.b.killed := true; end;
    if dut.c.kind = T_PIECE then dut.c.snap.held := false; dut.c.killed := true; end;
    if dut.w.valid then dut.w.killed := true; end;
    for rr: ReqT do
      if rr < env.nextreq & rr >= env.exp_req then
        env.g[rr].abandoned := true;
        if env.ep[rr].com = LEN & env.g[rr].err != ST_BC then undefine env.towner[env.ep[rr].tag]; end;
      end;
    end;
    env.exp_req := env.nextreq;
    env.exp_sent := 0;
    dut.qn := 0;
    dut.used := 0;
    dut.relq := false;
    dut.sent := 0;
    dut.view.valid := false;
    dut.seen.valid := false;
    for xx: CellT do undefine env.robown[xx]; undefine dut.dat[xx]; end;
  end;

  -- Lost link: the endpoint flushes, the link ends the frame in progress with an abort
  fe := T_NONE;
  undefine nb;
  nb.kind := B_NONE;
  if ev = E_DOWN then
    env.downs := env.downs + 1;
    dut.mode := M_SWEEP;
    dut.reqout.valid := false;
    if env.active then fe := T_ABORT; end;
    env.active := false;
    env.intlp := false;
    for rr: ReqT do
      if env.ep[rr].issued then env.ep[rr].dead := true; end;
    end;
  end;
  if ev = E_UP then
    dut.mode := M_RUN;
  end;

  -- Endpoint: next beat of the stream
  if a = A_CONT then
    pc := env.tlp;
    if env.bi = 1 then
      nb.kind := B_D1;
      nb.tag := env.ep[pc.req].tag;
      nb.pc := pc;
    else
      nb.kind := B_PAY;
      nb.pc.req := pc.req;
      nb.unit := pc.start + env.bi - 2;
    end;
    env.bi := env.bi + 1;
    if env.bi = pc.size + 2 then env.intlp := false; end;
  end;
  if a = A_COMMIT | a = A_COMMITNEW then
    fe := T_COMMIT;
    for i: FrameN do
      if i < env.frn then
        pc := env.fr[i];
        r := pc.req;
        if pc.kind = P_GOOD & env.g[r].err = ST_SC then env.g[r].good := pc.start + pc.size; end;
        if pc.kind = P_BAD & env.g[r].err = ST_SC then env.g[r].err := ST_BC; end;
        if pc.kind = P_UR & env.g[r].err = ST_SC then env.g[r].err := ST_UR; end;
        env.ep[r].com := env.ep[r].sent;
        if env.g[r].abandoned & env.ep[r].com = LEN & env.g[r].err != ST_BC then
          undefine env.towner[env.ep[r].tag];
        end;
      end;
    end;
    env.active := false;
  end;
  if a = A_ABORT then
    fe := T_ABORT;
    env.intlp := false;
    env.replay := true;
    env.ridx := 0;
    for i: FrameN do
      if i < env.frn then env.ep[env.fr[i].req].sent := env.ep[env.fr[i].req].com; end;
    end;
  end;
  if a = A_NEW | a = A_COMMITNEW then
    if a = A_COMMITNEW then undefine env.fr; env.frn := 0; env.replay := false; end;
    if env.replay then
      pc := env.fr[env.ridx];
      env.ridx := env.ridx + 1;
    else
      pc.req := pr;
      pc.start := env.ep[pr].sent;
      pc.size := psz;
      pc.kind := pk;
      if pk != P_GOOD then env.errs := env.errs + 1; end;
      env.fr[env.frn] := pc;
      env.frn := env.frn + 1;
    end;
    if pc.kind = P_UR then env.ep[pc.req].sent := LEN;
    elsif pc.kind = P_BAD then env.ep[pc.req].sent := pc.start + pc.size;
    else env.ep[pc.req].sent := pc.start + pc.size; end;
    env.tlp := pc;
    nb.kind := B_D0;
    env.active := true;
    env.intlp := true;
    env.bi := 1;
  end;
  nb.fe := fe;
  dut.r := nb;

  canonicalize();
end;

-- Which endpoint actions are possible in this state
function can_act(a: Act; pr: ReqT; psz: CntT; pk: PKind; ev: Event): boolean;
var fresh: boolean;
begin
  if ev = E_DOWN & a != A_IDLE then return false; end;
  if dut.mode != M_RUN & a != A_IDLE then return false; end;
  if a != A_NEW & a != A_COMMITNEW then
    if pr != 0 | psz != 0 | pk != P_GOOD then return false; end;
  end;
  switch a
  case A_IDLE:
    return true;
  case A_CONT:
    return env.intlp;
  case A_ABORT:
    return env.active;
  case A_COMMIT:
    return env.active & !env.intlp & (!env.replay | env.ridx = env.frn);
  case A_NEW, A_COMMITNEW:
    if env.intlp then return false; end;
    if a = A_COMMITNEW then
      if !(env.active & (!env.replay | env.ridx = env.frn)) then return false; end;
      fresh := true;
    else
      fresh := !env.active;
      if env.active & !env.replay & env.frn >= FRAMEMAX then return false; end;
    end;
    if env.replay & !fresh then
      if env.ridx >= env.frn then return false; end;
      return pr = 0 & psz = 1 & pk = P_GOOD;
    end;
    if !env.ep[pr].issued | env.ep[pr].dead | env.ep[pr].sent = LEN then return false; end;
    switch pk
    case P_GOOD:
      return psz >= 1 & env.ep[pr].sent + psz <= LEN;
    case P_BAD:
      return psz <= 1 & env.errs < ERRMAX;
    case P_UR:
      return psz = 0 & env.errs < ERRMAX;
    end;
  end;
  return false;
end;

function can_event(ev: Event): boolean;
begin
  switch ev
  case E_NONE: return true;
  case E_FLUSH: return dut.mode = M_RUN & env.flushes < FLUSHMAX;
  case E_DOWN: return dut.mode = M_RUN & env.downs < DOWNMAX;
  case E_UP: return dut.mode = M_DOWN;
  end;
  return false;
end;

function shape_size(sh: Shape): CntT;
begin
  switch sh
  case SH_ONE, SH_BAD: return 1;
  case SH_TWO: return 2;
  end;
  return 0;
end;

function shape_kind(sh: Shape): PKind;
begin
  switch sh
  case SH_BAD, SH_BAD0: return P_BAD;
  case SH_UR: return P_UR;
  end;
  return P_GOOD;
end;

-- Everything answered and every tag back: the only state allowed to stutter
function all_done(): boolean;
begin
  return env.exp_req = NREQ & dut.qn = 0 & dut.mode = M_RUN & pipe_empty() & !env.active
         & forall t: TagT do tag_free(t) | quarantined(t) endforall;
end;

rule "finished"
  all_done()
==>
begin
  env.finished := !env.finished;
end;

ruleset a: Act; rdy: boolean do
  rule "cycle"
    a != A_NEW & a != A_COMMITNEW & can_act(a, 0, 0, P_GOOD, E_NONE)
  ==>
  begin
    step(a, 0, 0, P_GOOD, rdy, E_NONE);
  end;
end;

ruleset a: Act; pr: ReqT; sh: Shape; rdy: boolean do
  rule "piece"
    (a = A_NEW | a = A_COMMITNEW) & can_act(a, pr, shape_size(sh), shape_kind(sh), E_NONE)
  ==>
  begin
    step(a, pr, shape_size(sh), shape_kind(sh), rdy, E_NONE);
  end;
end;

ruleset ev: Event; rdy: boolean do
  rule "event"
    ev != E_NONE & can_event(ev)
  ==>
  begin
    step(A_IDLE, 0, 0, P_GOOD, rdy, ev);
  end;
end;

startstate
begin
  undefine dut;
  undefine env;
  for t: TagT do
    dut.tg[t].held := false;
    dut.tg[t].cur := 0;
    dut.tg[t].spec := false;
    dut.tg[t].finc := F_DONE;
  end;
  undefine dut.r;
  dut.r.kind := B_NONE;
  dut.r.fe := T_NONE;
  clear_tok(dut.b);
  clear_tok(dut.c);
  clear_pay(dut.p1);
  clear_pay(dut.p2);
  clear_pay(dut.p3);
  dut.w.valid := false;
  dut.dp.valid := false;
  dut.aq.valid := false;
  for bb: BankT do
    dut.cand[bb].valid := false;
    dut.f1[bb].valid := false;
    dut.cool[bb] := 0;
  end;
  dut.bfound := false;
  dut.bsel := 0;
  dut.qh := 0;
  dut.qn := 0;
  dut.aptr := 0;
  dut.used := 0;
  dut.relq := false;
  dut.reqout.valid := false;
  dut.view.valid := false;
  dut.seen.valid := false;
  dut.sent := 0;
  dut.mode := M_RUN;
  env.nextreq := 0;
  for r: ReqT do
    env.ep[r].issued := false;
    env.ep[r].dead := false;
    env.ep[r].sent := 0;
    env.ep[r].com := 0;
    env.g[r].good := 0;
    env.g[r].err := ST_SC;
    env.g[r].abandoned := false;
  end;
  env.frn := 0;
  env.active := false;
  env.intlp := false;
  env.bi := 0;
  env.replay := false;
  env.ridx := 0;
  env.exp_req := 0;
  env.exp_sent := 0;
  env.errs := 0;
  env.flushes := 0;
  env.downs := 0;
  env.finished := false;
  canonicalize();
end;

invariant "outstanding within the limit"
  dut.qn <= LIMIT;

invariant "buffer use matches the order queue"
  dut.mode != M_RUN | dut.used = (dut.relq ? dut.qn + 1 : dut.qn) * LEN;
