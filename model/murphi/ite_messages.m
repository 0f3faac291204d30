-- Message model of the engine, front end, channel and cipher

const
  NID: 2;
  NREQ: 2;
  NWAY: 3;
  MAXC: 3;
  MQ: 6;
  RQ: 4;
  CQ: 3;

  -- Fixes to the protocol, each found by this model. Setting one to false
  -- gives back the protocol without it, and its counterexample.
  WRITE_ALL_LEVELS: true;     -- a write looks up and fetches every level
  RELEASE_AFTER_FILLS: true;  -- a failed request frees its rows after its fills
  FREE_AFTER_FILLS: true;     -- an ID is answered last after its fills and pads
  PIN_WRITE_ROWS: true;       -- a write pins the rows that it fetched

type
  Id: scalarset(NID);
  Line: 0..2;
  Level: 0..1;
  Node: 0..4;
  Top: 0..1;
  Way: 0..NWAY-1;
  Ctr: 0..MAXC;
  Slot: 0..1;
  Obj: enum {OB, OT, OL, UB, UT};
  Op: enum {RD, WR};
  State: enum {FREE, WAIT, ACTIVE};
  Verdict: enum {VNONE, VPASS, VFAIL};
  Path: enum {PNONE, PPASS, PFAIL};

  Copy: record
    ctr: array [Slot] of Ctr;
    sealp: Ctr;
    good: boolean;
  end;

  Entry: record
    st: State;
    op: Op;
    line: Line;
    need: array [Level] of boolean;
    hit: array [Level] of boolean;
    row: array [Level] of Way;
    sent: array [Level] of boolean;
    got: array [Level] of boolean;
    copy: array [Level] of Copy;
    newcopy: array [Level] of Copy;
    pcv: array [Obj] of boolean;
    pc: array [Obj] of Ctr;
    nonce: array [Obj] of boolean;
    verd: array [Obj] of Verdict;
    path: Path;
    committed: boolean;
    line_in: boolean;
    rsp1: boolean;
    dishonest: boolean;
    expect: Ctr;
  end;

  Row: record
    valid: boolean;
    pending: boolean;
    dirty: boolean;
    node: Node;
    owner: Id;
    pins: 0..NID;
    data: Copy;
  end;

  Writeback: record
    node: Node;
    data: Copy;
    owner: Id;
    desc: boolean;
  end;

  Mreq: record
    wr: boolean;
    node: Node;
    id: Id;
    level: Level;
    data: Copy;
  end;

  NodeReturn: record
    id: Id;
    level: Level;
    node: Node;
    data: Copy;
    honest: boolean;
  end;

  Nonce: record
    id: Id;
    obj: Obj;
  end;

var
  entry: array [Id] of Entry;
  older: array [Id] of array [Id] of boolean;
  rows: array [Way] of Row;
  wbq: array [0..1] of Writeback;
  wbn: 0..2;
  mreq: array [0..MQ-1] of Mreq;
  mqn: 0..MQ;
  ret: array [0..RQ-1] of NodeReturn;
  rqn: 0..RQ;
  cph: array [0..CQ-1] of Nonce;
  cqn: 0..CQ;
  root: array [Top] of Ctr;
  mem: array [Node] of Copy;
  honest_mem: array [Node] of Copy;
  prev: array [Node] of Copy;
  has_prev: array [Node] of boolean;
  logical: array [Node] of Copy;
  writes: array [Line] of Ctr;
  issued: 0..NREQ;
  attacks: 0..1;

-- Geometry

function node_of(l: Line; k: Level): Node;
begin
  if k = 0 then return l; end;
  if l = 2 then return 4; end;
  return 3;
end;

function top_of(l: Line): Top;
begin
  if l = 2 then return 1; end;
  return 0;
end;

function slot_of(l: Line): Slot;
begin
  if l = 1 then return 1; end;
  return 0;
end;

function level_of(n: Node): Level;
begin
  if n >= 3 then return 1; end;
  return 0;
end;

function same_top(i: Id; j: Id): boolean;
begin
  return top_of(entry[i].line) = top_of(entry[j].line);
end;

function node_obj(k: Level): Obj;
begin
  if k = 0 then return OB; end;
  return OT;
end;

function update_obj(k: Level): Obj;
begin
  if k = 0 then return UB; end;
  return UT;
end;

-- Request table queries

function write_rows_done(j: Id): boolean;
begin
  return entry[j].committed & entry[j].verd[UB] = VPASS & entry[j].verd[UT] = VPASS;
end;

function in_flight(j: Id): boolean;
begin
  if entry[j].st = FREE then return false; end;
  if entry[j].op = RD then return !entry[j].rsp1; end;
  return entry[j].path != PFAIL & !write_rows_done(j);
end;

function held(i: Id): boolean;
begin
  for j: Id do
    if j != i & entry[j].st != FREE & older[j][i] & same_top(i, j) then
      if entry[j].op = WR & in_flight(j) then return true; end;
      if entry[i].op = WR & in_flight(j) then return true; end;
    end;
  end;
  return false;
end;

function fills_done(i: Id): boolean;
begin
  for k: Level do
    if entry[i].need[k] & !entry[i].got[k] then return false; end;
  end;
  return true;
end;

function pads_done(i: Id): boolean;
begin
  for o: Obj do
    if entry[i].nonce[o] then return false; end;
  end;
  return true;
end;

function owns_rows(i: Id): boolean;
begin
  for w: Way do
    if rows[w].pending & rows[w].owner = i then return true; end;
  end;
  return false;
end;

function own_writebacks_sent(i: Id): boolean;
begin
  for q: 0..1 do
    if q < wbn & wbq[q].owner = i & !wbq[q].desc then return false; end;
  end;
  return true;
end;

function in_writeback(n: Node): boolean;
begin
  for q: 0..1 do
    if q < wbn & wbq[q].node = n then return true; end;
  end;
  return false;
end;

function find_row(n: Node): 0..NWAY;
begin
  for w: Way do
    if (rows[w].valid | rows[w].pending) & rows[w].node = n then return w; end;
  end;
  return NWAY;
end;

-- Responses to the front end

procedure respond_first(i: Id; pass: boolean; value: Ctr);
begin
  assert !entry[i].rsp1 "second first response";
  if pass then
    assert value = entry[i].expect "counter differs from the logical tree";
    assert !entry[i].dishonest "pass on a fetched node that memory replayed or corrupted";
  else
    assert entry[i].dishonest "fail on honest memory";
  end;
  entry[i].rsp1 := true;
end;

procedure release_pins(i: Id);
begin
  for k: Level do
    if entry[i].hit[k] then
      assert rows[entry[i].row[k]].pins > 0 "pin count below zero";
      rows[entry[i].row[k]].pins := rows[entry[i].row[k]].pins - 1;
    end;
  end;
end;

procedure forget_row(w: Way);
begin
  undefine rows[w];
  rows[w].valid := false;
  rows[w].pending := false;
  rows[w].dirty := false;
  rows[w].pins := 0;
end;

procedure release_rows(i: Id);
begin
  for k: Level do
    if entry[i].need[k] & rows[entry[i].row[k]].pending & rows[entry[i].row[k]].owner = i then
      forget_row(entry[i].row[k]);
    end;
  end;
end;

procedure clear_entry(i: Id);
begin
  undefine entry[i];
  entry[i].st := FREE;
  for j: Id do
    older[i][j] := false;
    older[j][i] := false;
  end;
end;

-- Start: an initialized tree, everything zero and intact

startstate
begin
  for i: Id do
    clear_entry(i);
  end;
  for w: Way do
    forget_row(w);
  end;
  undefine wbq;
  wbn := 0;
  undefine mreq;
  mqn := 0;
  undefine ret;
  rqn := 0;
  undefine cph;
  cqn := 0;
  for t: Top do
    root[t] := 0;
  end;
  for n: Node do
    for s: Slot do
      mem[n].ctr[s] := 0;
    end;
    mem[n].sealp := 0;
    mem[n].good := true;
    honest_mem[n] := mem[n];
    logical[n] := mem[n];
    undefine prev[n];
    has_prev[n] := false;
  end;
  for l: Line do
    writes[l] := 0;
  end;
  issued := 0;
  attacks := 0;
end;

-- Front end: a request descriptor

ruleset i: Id; l: Line; op: Op do
  rule "accept"
    entry[i].st = FREE & issued < NREQ & (op = RD | writes[l] < MAXC)
  ==>
  begin
    undefine entry[i];
    entry[i].st := WAIT;
    entry[i].op := op;
    entry[i].line := l;
    for k: Level do
      entry[i].need[k] := false;
      entry[i].hit[k] := false;
      entry[i].sent[k] := false;
      entry[i].got[k] := false;
    end;
    for o: Obj do
      entry[i].pcv[o] := false;
      entry[i].nonce[o] := false;
      entry[i].verd[o] := VNONE;
    end;
    entry[i].path := PNONE;
    entry[i].committed := false;
    entry[i].line_in := false;
    entry[i].rsp1 := false;
    entry[i].dishonest := false;
    if op = WR then
      writes[l] := writes[l] + 1;
    end;
    entry[i].expect := writes[l];
    for j: Id do
      older[j][i] := j != i & entry[j].st != FREE;
      older[i][j] := false;
    end;
    issued := issued + 1;
  end;
end;

-- Dispatch: hazard check, lookup and atomic claim

ruleset i: Id; v0: Way; v1: Way do
  rule "lookup and claim"
    entry[i].st = WAIT & !held(i)
  ==>
  var
    w: 0..NWAY;
    n: Node;
    stop: boolean;
    blocked: boolean;
    count: 0..2;
    victim: array [Level] of Way;
    dirty_victims: boolean;
    ok: boolean;
  begin
    alias e: entry[i] do
    blocked := false;
    stop := false;
    for k: Level do
      if !stop then
        n := node_of(e.line, k);
        w := find_row(n);
        if in_writeback(n) then
          blocked := true;
        elsif w != NWAY & rows[w].pending then
          blocked := true;
        elsif w != NWAY then
          e.hit[k] := true;
          e.row[k] := w;
          if !(WRITE_ALL_LEVELS & e.op = WR) then stop := true; end;
        else
          e.need[k] := true;
        end;
      end;
    end;

    -- victims for the needed levels, top first, from the two chosen ways
    ok := !blocked;
    count := 0;
    dirty_victims := false;
    for k := 1 to 0 by -1 do
      if ok & e.need[k] then
        if count = 0 then victim[k] := v0; else victim[k] := v1; end;
        count := count + 1;
        w := victim[k];
        if rows[w].pending | rows[w].pins > 0 | (e.hit[0] & e.row[0] = w) | (e.hit[1] & e.row[1] = w) then
          ok := false;
        end;
        if count = 2 & v0 = v1 then ok := false; end;
        if rows[w].valid & rows[w].dirty then dirty_victims := true; end;
      end;
    end;
    if count < 2 & v1 != 0 then ok := false; end;
    if count = 0 & v0 != 0 then ok := false; end;
    if dirty_victims & wbn > 0 then ok := false; end;

    if ok then
      for k := 1 to 0 by -1 do
        if e.need[k] then
          w := victim[k];
          assert !rows[w].pending "victim row is owned by another fetch";
          assert rows[w].pins = 0 "pinned row chosen as victim";
          if rows[w].valid & rows[w].dirty then
            wbq[wbn].node := rows[w].node;
            wbq[wbn].data := rows[w].data;
            wbq[wbn].owner := i;
            wbq[wbn].desc := false;
            wbn := wbn + 1;
          end;
          forget_row(w);
          rows[w].pending := true;
          rows[w].node := node_of(e.line, k);
          rows[w].owner := i;
          e.row[k] := w;
        end;
      end;
      for k: Level do
        if e.hit[k] then
          assert rows[e.row[k]].data = logical[rows[e.row[k]].node] "hit row differs from the logical tree";
          rows[e.row[k]].pins := rows[e.row[k]].pins + 1;
          e.copy[k] := rows[e.row[k]].data;
        end;
      end;
      -- parent counters from the lowest hit row
      if e.hit[1] & e.need[0] then
        e.pcv[OB] := true;
        e.pc[OB] := e.copy[1].ctr[slot_of(e.line)];
      end;
      if e.hit[0] & e.op = RD then
        e.pcv[OL] := true;
        e.pc[OL] := e.copy[0].ctr[0];
      end;
      if !e.need[0] & !e.need[1] then
        e.path := PPASS;
        if e.op = RD then
          respond_first(i, true, e.pc[OL]);
        end;
      end;
      e.st := ACTIVE;
    else
      for k: Level do
        e.need[k] := false;
        e.hit[k] := false;
        undefine e.row[k];
      end;
    end;
    endalias;
  end;
end;

-- Dispatch: fetches, top-down, after the request's own writebacks

ruleset i: Id; k: Level do
  rule "send fetch"
    entry[i].st = ACTIVE & entry[i].need[k] & !entry[i].sent[k] & mqn < MQ & own_writebacks_sent(i)
    & (k = 1 | !entry[i].need[1] | entry[i].sent[1])
  ==>
  begin
    mreq[mqn].wr := false;
    mreq[mqn].node := node_of(entry[i].line, k);
    mreq[mqn].id := i;
    mreq[mqn].level := k;
    undefine mreq[mqn].data;
    mqn := mqn + 1;
    entry[i].sent[k] := true;
  end;
end;

-- Writeback: descriptor in order, then both beats

rule "send writeback descriptor"
  exists q: 0..1 do q < wbn & !wbq[q].desc end & mqn < MQ
==>
var
  first: 0..2;
begin
  first := 2;
  for q := 1 to 0 by -1 do
    if q < wbn & !wbq[q].desc then first := q; end;
  end;
  mreq[mqn].wr := true;
  mreq[mqn].node := wbq[first].node;
  undefine mreq[mqn].id;
  mreq[mqn].level := level_of(wbq[first].node);
  mreq[mqn].data := wbq[first].data;
  mqn := mqn + 1;
  wbq[first].desc := true;
end;

rule "writeback beats leave"
  wbn > 0 & wbq[0].desc
==>
begin
  wbq[0] := wbq[1];
  undefine wbq[1];
  wbn := wbn - 1;
end;

-- Channel: metadata requests in transfer order

rule "channel serves"
  mqn > 0 & (mreq[0].wr | rqn < RQ)
==>
var
  n: Node;
begin
  n := mreq[0].node;
  if mreq[0].wr then
    assert mreq[0].data.sealp >= honest_mem[n].sealp "stale writeback overwrites a newer node";
    if mreq[0].data != honest_mem[n] then
      prev[n] := honest_mem[n];
      has_prev[n] := true;
    end;
    honest_mem[n] := mreq[0].data;
    mem[n] := mreq[0].data;
  else
    if mem[n] = honest_mem[n] then
      assert honest_mem[n] = logical[n] "fetch overtakes the writeback of its node";
    end;
    ret[rqn].id := mreq[0].id;
    ret[rqn].level := mreq[0].level;
    ret[rqn].node := n;
    ret[rqn].data := mem[n];
    ret[rqn].honest := mem[n] = honest_mem[n];
    rqn := rqn + 1;
  end;
  for q := 0 to MQ - 2 do
    mreq[q] := mreq[q + 1];
  end;
  undefine mreq[MQ - 1];
  mqn := mqn - 1;
end;

-- Adversary: one replay or corruption, of the node that the channel is about
-- to return. Tampering earlier is seen the same way, and a writeback in between
-- only undoes it.

ruleset replay: boolean do
  rule "memory tampers with the fetched node"
    attacks = 0 & mqn > 0 & !mreq[0].wr
    & (replay -> (has_prev[mreq[0].node] & prev[mreq[0].node] != mem[mreq[0].node]))
  ==>
  begin
    if replay then
      mem[mreq[0].node] := prev[mreq[0].node];
    else
      mem[mreq[0].node].good := false;
    end;
    attacks := 1;
  end;
end;

-- Channel: node returns in request order

rule "node arrives"
  rqn > 0
==>
var
  i: Id;
  k: Level;
begin
  i := ret[0].id;
  k := ret[0].level;
  alias e: entry[i] do
  if e.st != ACTIVE then error "node for an ID without a fetch"; end;
  if !e.need[k] | !e.sent[k] | e.got[k] then error "node that the request does not expect"; end;
  assert ret[0].node = node_of(e.line, k) "node belongs to another request";
  assert rows[e.row[k]].pending & rows[e.row[k]].owner = i "fill into a row that the request does not own";
  rows[e.row[k]].data := ret[0].data;
  e.got[k] := true;
  e.copy[k] := ret[0].data;
  if !ret[0].honest then e.dishonest := true; end;
  if k = 1 & e.need[0] then
    e.pcv[OB] := true;
    e.pc[OB] := ret[0].data.ctr[slot_of(e.line)];
  end;
  if k = 0 & e.op = RD then
    e.pcv[OL] := true;
    e.pc[OL] := ret[0].data.ctr[0];
  end;
  endalias;
  for q := 0 to RQ - 2 do
    ret[q] := ret[q + 1];
  end;
  undefine ret[RQ - 1];
  rqn := rqn - 1;
end;

-- Channel: a data line, any time after acceptance

ruleset i: Id do
  rule "line arrives"
    entry[i].st != FREE & !entry[i].line_in
  ==>
  begin
    entry[i].line_in := true;
  end;
end;

-- Cipher: nonces out when an object and its parent counter are present

ruleset i: Id; o: Obj do
  rule "send nonce"
    entry[i].st = ACTIVE & !entry[i].nonce[o] & entry[i].verd[o] = VNONE & cqn < CQ
    & (entry[i].pcv[o] | (o = OT & entry[i].need[1]))
    & ((o = OB & entry[i].got[0]) | (o = OT & entry[i].got[1]) | (o = OL & entry[i].line_in)
       | o = UB | o = UT)
    & entry[i].path != PFAIL
  ==>
  begin
    if o = OT & !entry[i].committed then
      entry[i].pc[OT] := root[top_of(entry[i].line)];
    end;
    cph[cqn].id := i;
    cph[cqn].obj := o;
    cqn := cqn + 1;
    entry[i].nonce[o] := true;
  end;
end;

-- Cipher: pads come back in nonce order, then the MAC compare

rule "pad arrives"
  cqn > 0
==>
var
  i: Id;
  o: Obj;
  k: Level;
  pass: boolean;
begin
  i := cph[0].id;
  o := cph[0].obj;
  alias e: entry[i] do
  if e.st != ACTIVE | !e.nonce[o] then error "pad that no object expects"; end;
  e.nonce[o] := false;
  if o = OB | o = OT then
    if o = OB then k := 0; else k := 1; end;
    pass := e.copy[k].good & e.copy[k].sealp = e.pc[o];
    if pass then e.verd[o] := VPASS; else e.verd[o] := VFAIL; end;
  elsif o = OL then
    if e.op = RD then
      if e.pc[OL] = e.expect then e.verd[o] := VPASS; else e.verd[o] := VFAIL; end;
    else
      assert e.pc[OL] = e.expect "write tag under a wrong counter";
      e.verd[o] := VPASS;
    end;
  else
    if o = UB then k := 0; else k := 1; end;
    assert rows[e.row[k]].valid & rows[e.row[k]].node = node_of(e.line, k)
      "update of a row that the write no longer holds";
    rows[e.row[k]].data := e.newcopy[k];
    rows[e.row[k]].dirty := true;
    e.verd[o] := VPASS;
  end;
  endalias;
  for q := 0 to CQ - 2 do
    cph[q] := cph[q + 1];
  end;
  undefine cph[CQ - 1];
  cqn := cqn - 1;
end;

-- Finish: all-or-nothing install or release

ruleset i: Id do
  rule "path passes"
    entry[i].st = ACTIVE & entry[i].path = PNONE
    & (entry[i].need[0] -> entry[i].verd[OB] = VPASS)
    & (entry[i].need[1] -> entry[i].verd[OT] = VPASS)
  ==>
  begin
    alias e: entry[i] do
    for k: Level do
      if e.need[k] then
        alias r: rows[e.row[k]] do
        assert r.pending & r.owner = i "install of a row that the request does not own";
        assert r.data = logical[r.node] "install differs from the logical tree";
        r.pending := false;
        r.valid := true;
        r.dirty := false;
        undefine r.owner;
        if PIN_WRITE_ROWS & e.op = WR then
          r.pins := r.pins + 1;
          e.hit[k] := true;
        end;
        endalias;
      end;
    end;
    e.path := PPASS;
    if e.op = RD then
      respond_first(i, true, e.copy[0].ctr[0]);
    end;
    endalias;
  end;

  rule "path fails"
    entry[i].st = ACTIVE & entry[i].path = PNONE
    & (entry[i].verd[OB] = VFAIL | entry[i].verd[OT] = VFAIL)
  ==>
  begin
    alias e: entry[i] do
    e.path := PFAIL;
    if !RELEASE_AFTER_FILLS then
      release_rows(i);
    end;
    if e.op = WR then
      writes[e.line] := writes[e.line] - 1;
      for j: Id do
        if older[i][j] & entry[j].line = e.line then
          entry[j].expect := entry[j].expect - 1;
        end;
      end;
    end;
    if !e.rsp1 then
      respond_first(i, false, 0);
    end;
    endalias;
  end;

  rule "failed request frees its rows"
    entry[i].st = ACTIVE & entry[i].path = PFAIL & fills_done(i)
    & exists k: Level do entry[i].need[k] & rows[entry[i].row[k]].pending
                         & rows[entry[i].row[k]].owner = i end
  ==>
  begin
    release_rows(i);
  end;
end;

-- Finish: a write's counters and new MACs

ruleset i: Id do
  rule "write commits"
    entry[i].st = ACTIVE & entry[i].op = WR & entry[i].path = PPASS & !entry[i].committed
  ==>
  var
    t: Top;
  begin
    alias e: entry[i] do
    for k: Level do
      if !e.need[k] & !e.hit[k] then error "write finds no row for a level of its path"; end;
      assert rows[e.row[k]].valid & rows[e.row[k]].node = node_of(e.line, k)
        "write reads a row that holds another node";
    end;
    t := top_of(e.line);
    root[t] := root[t] + 1;
    e.newcopy[1] := rows[e.row[1]].data;
    e.newcopy[1].ctr[slot_of(e.line)] := e.newcopy[1].ctr[slot_of(e.line)] + 1;
    e.newcopy[1].sealp := root[t];
    e.newcopy[1].good := true;
    e.newcopy[0] := rows[e.row[0]].data;
    e.newcopy[0].ctr[0] := e.newcopy[0].ctr[0] + 1;
    e.newcopy[0].sealp := e.newcopy[1].ctr[slot_of(e.line)];
    e.newcopy[0].good := true;
    logical[node_of(e.line, 1)] := e.newcopy[1];
    logical[node_of(e.line, 0)] := e.newcopy[0];
    e.committed := true;
    respond_first(i, true, e.newcopy[0].ctr[0]);
    e.pcv[UT] := true;
    e.pc[UT] := root[t];
    e.pcv[UB] := true;
    e.pc[UB] := e.newcopy[0].sealp;
    e.pcv[OL] := true;
    e.pc[OL] := e.newcopy[0].ctr[0];
    endalias;
  end;
end;

-- Finish: second response, then the ID is free

ruleset i: Id do
  rule "second response"
    entry[i].st = ACTIVE & entry[i].rsp1 & entry[i].line_in
    & (entry[i].path = PFAIL | entry[i].verd[OL] != VNONE)
    & (entry[i].op = RD | entry[i].path = PFAIL | write_rows_done(i))
    & (!FREE_AFTER_FILLS | (fills_done(i) & pads_done(i) & !owns_rows(i)))
  ==>
  begin
    if entry[i].path = PPASS & entry[i].op = RD then
      assert entry[i].verd[OL] = VPASS "line check fails on an honest line";
    end;
    release_pins(i);
    clear_entry(i);
  end;
end;

-- Properties

function pin_count(w: Way): 0..2 * NID;
var
  count: 0..2 * NID;
begin
  count := 0;
  for i: Id do
    for k: Level do
      if entry[i].st = ACTIVE & entry[i].hit[k] & entry[i].row[k] = w then count := count + 1; end;
    end;
  end;
  return count;
end;

invariant "a row is owned by one fetch at most"
  forall w: Way do
    rows[w].pending -> (entry[rows[w].owner].st = ACTIVE & entry[rows[w].owner].need[level_of(rows[w].node)]
                        & entry[rows[w].owner].row[level_of(rows[w].node)] = w)
  end;

invariant "one row per node"
  forall w: Way do forall x: Way do
    (w != x & (rows[w].valid | rows[w].pending) & (rows[x].valid | rows[x].pending)) -> rows[w].node != rows[x].node
  end end;

invariant "pin counts match the request table"
  forall w: Way do rows[w].pins = pin_count(w) end;

invariant "a pinned row stays valid"
  forall w: Way do
    rows[w].pins > 0 -> rows[w].valid
  end;

liveness "every request can drain"
  (forall i: Id do entry[i].st = FREE end) & wbn = 0 & mqn = 0 & rqn = 0 & cqn = 0;

-- only a run of three requests reaches a replay (write, evict, fetch again)
cover "a replayed node is fetched"
  NREQ < 3 | exists q: 0..RQ-1 do q < rqn & !ret[q].honest & ret[q].data.good end;

cover "a request fails while another waits on its rows"
  NID < 2 | exists i: Id do entry[i].st = ACTIVE & entry[i].path = PFAIL & owns_rows(i) end & exists j: Id do entry[j].st = WAIT end;

cover "a dirty victim is queued for writeback"
  wbn > 0;

cover "a write hits every level"
  exists i: Id do entry[i].st = ACTIVE & entry[i].op = WR & entry[i].hit[0] & entry[i].hit[1] & !entry[i].need[0] end;

cover "a write commits"
  exists i: Id do entry[i].st = ACTIVE & entry[i].committed end;
