-- Cycle model of the engine, one rule a clock cycle

const
  NID: 2;
  NREQ: 2;
  NWAY: 3;
  MAXC: 2;
  NLANE: 2;
  NSLOT: 2;
  NODE_SLOTS: 2;
  WORDS: 2;
  LATENCY: 3;
  NONCE_CREDITS: 2;
  PAD_CREDITS: 2;
  MQ: 4;
  RQ: 4;
  HQ: 4;

  -- Fixes found by the message model, kept switchable here as well
  WRITE_ALL_LEVELS: true;
  PIN_WRITE_ROWS: true;

  -- Rules of the design whose removal the fault runs check
  ONE_START_PER_CYCLE: true;  -- at most one object starts in a cycle
  FREE_AFTER_WRITE: true;     -- a buffer frees once the write port has copied it
  WRITE_AFTER_REFUSAL: true;  -- a held buffer goes to the write port after a refused start
  DIRECT_ONLY_UNBEGUN: true;  -- a start reads a buffer only if the write port has not begun it
  START_AFTER_SECOND: true;   -- a buffered object starts only once its second beat is in
  START_FROM_BUFFER: true;    -- a start from a buffer that the port has not begun reads the buffer
  FREE_AFTER_READ: true;      -- a buffer read straight by its lane frees after the last word

  -- The cipher may keep every nonce credit for good once it holds them all
  CIPHER_MAY_STOP: true;

type
  Id: 0..NID-1;
  Line: 0..2;
  Level: 0..1;
  Node: 0..4;
  Top: 0..1;
  Way: 0..NWAY-1;
  Ctr: 0..MAXC;
  Slot: 0..1;
  Lane: 0..NLANE-1;
  LaneSlot: 0..NSLOT-1;
  Buffer: 0..1;
  Obj: enum {OB, OT, OL, UB, UT};
  Op: enum {RD, WR};
  State: enum {FREE, WAIT, ACTIVE};
  Verdict: enum {VNONE, VPASS, VFAIL};
  Path: enum {PNONE, PPASS, PFAIL};

  Copy: record
    ctr: array [Slot] of Ctr;
    sealp: Ctr;
  end;

  Tag: record
    id: Id;
    obj: Obj;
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
    queued: array [Obj] of boolean;
    inlane: array [Obj] of boolean;
    freed: array [Obj] of boolean;
    verd: array [Obj] of Verdict;
    path: Path;
    committed: boolean;
    line_sent: boolean;
    rsp1: boolean;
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
    beats: 0..2;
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
  end;

  LaneSlotState: record
    used: boolean;
    words: 0..WORDS;
    tag: Tag;
  end;

  BufferState: record
    used: boolean;
    second: boolean;
    begun: boolean;
    direct: boolean;
    slot: LaneSlot;
  end;

  LaneState: record
    slot: array [LaneSlot] of LaneSlotState;
    buffer: array [Buffer] of BufferState;
    older: Buffer;
    write_active: boolean;
    write_buffer: Buffer;
    read_count: 0..WORDS;
    read_slot: LaneSlot;
    read_direct: boolean;
    read_buffer: Buffer;
    candidate: boolean;
    candidate_slot: LaneSlot;
    refused: boolean;
    start_from: LaneSlot;
  end;

  HashStage: record
    valid: boolean;
    tag: Tag;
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
  offer: enum {NONE, NODE0, NODE1, LINE0, LINE1};
  offer_id: Id;
  fill_lane: Lane;
  pick_from: Lane;
  grant_from: Lane;
  lanes: array [Lane] of LaneState;
  node_slots: 0..NODE_SLOTS;
  update_queue: array [0..1] of Tag;
  uqn: 0..2;
  nonce_credits: 0..NONCE_CREDITS;
  cipher: array [0..NONCE_CREDITS-1] of Tag;
  cqn: 0..NONCE_CREDITS;
  pads: array [0..PAD_CREDITS-1] of Tag;
  pqn: 0..PAD_CREDITS;
  cipher_stopped: boolean;
  hash_pipe: array [0..LATENCY-1] of HashStage;
  hashes: array [0..HQ-1] of Tag;
  hqn: 0..HQ;
  records: array [0..HQ-1] of Tag;
  recn: 0..HQ;
  root: array [Top] of Ctr;
  honest_mem: array [Node] of Copy;
  logical: array [Node] of Copy;
  writes: array [Line] of Ctr;
  issued: 0..NREQ;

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

function is_node(o: Obj): boolean;
begin
  return o != OL;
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
    if j != i & entry[j].st != FREE & older[j][i] & top_of(entry[i].line) = top_of(entry[j].line) then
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

function objects_done(i: Id): boolean;
begin
  for o: Obj do
    if entry[i].queued[o] | entry[i].inlane[o] then return false; end;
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

function free_lane_slots(): 0..NLANE * NSLOT;
var
  count: 0..NLANE * NSLOT;
begin
  count := 0;
  for l: Lane do
    for s: LaneSlot do
      if !lanes[l].slot[s].used then count := count + 1; end;
    end;
  end;
  return count;
end;

function ready(t: Tag): boolean;
begin
  return entry[t.id].pcv[t.obj];
end;

function reading(l: Lane; s: LaneSlot): boolean;
begin
  return lanes[l].read_count > 0 & lanes[l].read_slot = s;
end;

function lane_load(l: Lane): 0..NSLOT;
var
  count: 0..NSLOT;
begin
  count := 0;
  for s: LaneSlot do
    if lanes[l].slot[s].used & ready(lanes[l].slot[s].tag) & !reading(l, s) then count := count + 1; end;
  end;
  return count;
end;

function lane_free(l: Lane): boolean;
begin
  return (exists b: Buffer do !lanes[l].buffer[b].used end)
       & (exists s: LaneSlot do !lanes[l].slot[s].used end);
end;

function ch_in_ready(): boolean;
begin
  if offer = NODE1 | offer = LINE1 then return true; end;
  return exists l: Lane do lane_free(l) end;
end;

-- a buffered object counts as complete in the cycle that its second beat lands (beat)
function buffered(l: Lane; s: LaneSlot; beat: boolean): boolean;
begin
  for b: Buffer do
    if lanes[l].buffer[b].used & !lanes[l].buffer[b].direct & lanes[l].buffer[b].slot = s
       & (lanes[l].buffer[b].second | (beat & fill_lane = l) | !START_AFTER_SECOND) then
      return true;
    end;
  end;
  return false;
end;

-- Row and entry helpers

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

procedure respond_first(i: Id; value: Ctr);
begin
  assert !entry[i].rsp1 "second first response";
  assert value = entry[i].expect "counter differs from the logical tree";
  entry[i].rsp1 := true;
end;

procedure give_node_slots(count: 0..2);
begin
  assert node_slots + count <= NODE_SLOTS "node slot count over its size";
  node_slots := node_slots + count;
end;

procedure take_node_slots(count: 0..2);
begin
  assert node_slots >= count "node slot count below zero";
  node_slots := node_slots - count;
end;

-- Start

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
  offer := NONE;
  undefine offer_id;
  undefine fill_lane;
  for l: Lane do
    undefine lanes[l];
    for s: LaneSlot do
      lanes[l].slot[s].used := false;
    end;
    for b: Buffer do
      lanes[l].buffer[b].used := false;
    end;
    lanes[l].write_active := false;
    lanes[l].read_count := 0;
    lanes[l].candidate := false;
    lanes[l].refused := false;
    lanes[l].start_from := 0;
  end;
  pick_from := 0;
  grant_from := 0;
  for q: 0..LATENCY-1 do
    hash_pipe[q].valid := false;
    undefine hash_pipe[q].tag;
  end;
  node_slots := NODE_SLOTS;
  undefine update_queue;
  uqn := 0;
  nonce_credits := NONCE_CREDITS;
  undefine cipher;
  cqn := 0;
  undefine pads;
  pqn := 0;
  cipher_stopped := false;
  undefine hashes;
  hqn := 0;
  undefine records;
  recn := 0;
  for t: Top do
    root[t] := 0;
  end;
  for n: Node do
    for s: Slot do
      honest_mem[n].ctr[s] := 0;
    end;
    honest_mem[n].sealp := 0;
    logical[n] := honest_mem[n];
  end;
  for l: Line do
    writes[l] := 0;
  end;
  issued := 0;
end;

-- Finish: pairs the oldest hash with the oldest pad and its record

procedure finish_pair();
var
  t: Tag;
  k: Level;
begin
  t := records[0];
  assert hashes[0] = t & pads[0] = t "hash and pad of different objects";
  for q := 0 to HQ - 2 do
    hashes[q] := hashes[q + 1];
    records[q] := records[q + 1];
  end;
  undefine hashes[HQ - 1];
  undefine records[HQ - 1];
  hqn := hqn - 1;
  recn := recn - 1;
  for q := 0 to PAD_CREDITS - 2 do
    pads[q] := pads[q + 1];
  end;
  undefine pads[PAD_CREDITS - 1];
  pqn := pqn - 1;

  alias e: entry[t.id] do
  assert e.st = ACTIVE & e.inlane[t.obj] "result for an object that is not in a lane";
  e.inlane[t.obj] := false;
  if t.obj = OB | t.obj = OT then
    if t.obj = OB then k := 0; else k := 1; end;
    if e.copy[k].sealp = e.pc[t.obj] then e.verd[t.obj] := VPASS; else e.verd[t.obj] := VFAIL; end;
  elsif t.obj = OL then
    assert e.pc[OL] = e.expect "line checked under a wrong counter";
    e.verd[OL] := VPASS;
  else
    if t.obj = UB then k := 0; else k := 1; end;
    assert rows[e.row[k]].valid & rows[e.row[k]].node = node_of(e.line, k)
      "update of a row that the write no longer holds";
    rows[e.row[k]].data := e.newcopy[k];
    rows[e.row[k]].dirty := true;
    e.verd[t.obj] := VPASS;
  end;
  endalias;
end;

-- Finish: verdicts, installs, commits and second responses

procedure finish_requests();
var
  t: Top;
begin
  for i: Id do
    alias e: entry[i] do
    if e.st = ACTIVE & e.path = PNONE then
      if e.verd[OB] = VFAIL | e.verd[OT] = VFAIL then
        e.path := PFAIL;
        error "integrity failure on honest memory";
      elsif (e.need[0] -> e.verd[OB] = VPASS) & (e.need[1] -> e.verd[OT] = VPASS) then
        for k: Level do
          if e.need[k] then
            alias r: rows[e.row[k]] do
            assert r.pending & r.owner = i "install of a row that the request does not own";
            assert r.data = logical[r.node] "install differs from the logical tree";
            r.pending := false;
            r.valid := true;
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
          respond_first(i, e.copy[0].ctr[0]);
        end;
      end;
    end;

    if e.st = ACTIVE & e.op = WR & e.path = PPASS & !e.committed & node_slots >= 2 & uqn = 0 then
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
      e.newcopy[0] := rows[e.row[0]].data;
      e.newcopy[0].ctr[0] := e.newcopy[0].ctr[0] + 1;
      e.newcopy[0].sealp := e.newcopy[1].ctr[slot_of(e.line)];
      logical[node_of(e.line, 1)] := e.newcopy[1];
      logical[node_of(e.line, 0)] := e.newcopy[0];
      e.committed := true;
      respond_first(i, e.newcopy[0].ctr[0]);
      e.pcv[UT] := true;
      e.pc[UT] := root[t];
      e.pcv[UB] := true;
      e.pc[UB] := e.newcopy[0].sealp;
      e.pcv[OL] := true;
      e.pc[OL] := e.newcopy[0].ctr[0];
      take_node_slots(2);
      update_queue[0].id := i;
      update_queue[0].obj := UT;
      update_queue[1].id := i;
      update_queue[1].obj := UB;
      uqn := 2;
      e.queued[UT] := true;
      e.queued[UB] := true;
    end;

    if e.st = ACTIVE & e.rsp1 & e.line_sent & e.verd[OL] = VPASS
       & (e.op = RD | write_rows_done(i)) & fills_done(i) & objects_done(i) & !owns_rows(i) then
      for k: Level do
        if e.hit[k] then
          assert rows[e.row[k]].pins > 0 "pin count below zero";
          rows[e.row[k]].pins := rows[e.row[k]].pins - 1;
        end;
      end;
      clear_entry(i);
    end;
    endalias;
  end;
end;

-- Lanes: word reads, the write ports, starts, hash timers and start picks

procedure free_buffer(l: Lane; b: Buffer);
begin
  undefine lanes[l].buffer[b];
  lanes[l].buffer[b].used := false;
  undefine lanes[l].older;
end;

procedure lanes_step(beat: boolean);
var
  granted: boolean;
  first: 0..NLANE;
  begins: array [Lane] of boolean;
  begin_buffer: array [Lane] of Buffer;
  starts: array [Lane] of boolean;
  direct: array [Lane] of boolean;
  direct_buffer: array [Lane] of Buffer;
  may_begin: array [Buffer] of boolean;
  word: 0..WORDS;
  b: Buffer;
  s: LaneSlot;
  t: Tag;
begin
  -- every lane has the same latency, so one shift register stands for all
  if hash_pipe[0].valid then
    assert hqn < HQ "hash queue over its size";
    hashes[hqn] := hash_pipe[0].tag;
    hqn := hqn + 1;
  end;
  for q := 0 to LATENCY - 2 do
    hash_pipe[q] := hash_pipe[q + 1];
  end;
  hash_pipe[LATENCY - 1].valid := false;
  undefine hash_pipe[LATENCY - 1].tag;

  -- reads, one word a cycle, from the buffer or from the register file
  for l: Lane do
    alias ln: lanes[l] do
    if ln.read_count > 0 then
      word := WORDS - ln.read_count;
      if ln.read_direct then
        alias bf: ln.buffer[ln.read_buffer] do
        assert bf.used & bf.direct & bf.slot = ln.read_slot "a lane reads a buffer that has lost its object";
        assert word = 0 | bf.second "a lane reads a beat that has not arrived";
        endalias;
      else
        assert ln.slot[ln.read_slot].words > word "a lane reads a word that the write port has not written";
      end;
      ln.read_count := ln.read_count - 1;
      if ln.read_count = 0 then
        t := ln.slot[ln.read_slot].tag;
        if is_node(t.obj) then
          give_node_slots(1);
        end;
        entry[t.id].freed[t.obj] := true;
        for x: Buffer do
          if ln.buffer[x].used & ln.buffer[x].slot = ln.read_slot then
            if FREE_AFTER_READ | !ln.buffer[x].direct then
              free_buffer(l, x);
            end;
          end;
        end;
        undefine ln.slot[ln.read_slot];
        ln.slot[ln.read_slot].used := false;
        undefine ln.read_slot;
        undefine ln.read_direct;
        undefine ln.read_buffer;
      end;
    end;
    endalias;
  end;

  -- the write port leaves alone a buffer that could start now, unless the last start was refused
  for l: Lane do
    alias ln: lanes[l] do
    begins[l] := false;
    if !ln.write_active then
      for x: Buffer do
        may_begin[x] := ln.buffer[x].used & !ln.buffer[x].begun & !ln.buffer[x].direct
          & !(ready(ln.slot[ln.buffer[x].slot].tag) & ln.read_count = 0 & !(WRITE_AFTER_REFUSAL & ln.refused));
      end;
      if may_begin[0] | may_begin[1] then
        begins[l] := true;
        if !ln.buffer[0].used | !ln.buffer[1].used then
          if may_begin[0] then begin_buffer[l] := 0; else begin_buffer[l] := 1; end;
        elsif may_begin[ln.older] then
          begin_buffer[l] := ln.older;
        else
          begin_buffer[l] := 1 - ln.older;
        end;
      end;
    end;
    endalias;
  end;

  -- one start a cycle, granted in rotation from the lane after the last one granted
  first := NLANE;
  for l: Lane do
    if lanes[l].candidate & lanes[l].read_count = 0 then
      if first = NLANE | (first < grant_from & l >= grant_from) then first := l; end;
    end;
  end;
  granted := false;
  for l: Lane do
    alias ln: lanes[l] do
    starts[l] := false;
    direct[l] := false;
    if ln.candidate & ln.read_count = 0 then
      if (l = first | !ONE_START_PER_CYCLE) & nonce_credits > 0 & recn < HQ then
        s := ln.candidate_slot;
        assert ln.slot[s].used & ready(ln.slot[s].tag) "start of a slot that cannot start";
        granted := true;
        starts[l] := true;
        grant_from := (l + 1) % NLANE;
        ln.refused := false;
        for x: Buffer do
          if START_FROM_BUFFER & ln.buffer[x].used & ln.buffer[x].slot = s & ln.slot[s].words < WORDS
             & (!DIRECT_ONLY_UNBEGUN | (!ln.buffer[x].begun & !(begins[l] & begin_buffer[l] = x))) then
            direct[l] := true;
            direct_buffer[l] := x;
          end;
        end;
        nonce_credits := nonce_credits - 1;
        cipher[cqn] := ln.slot[s].tag;
        cqn := cqn + 1;
        records[recn] := ln.slot[s].tag;
        recn := recn + 1;
        hash_pipe[LATENCY - 1].valid := true;
        hash_pipe[LATENCY - 1].tag := ln.slot[s].tag;
      else
        ln.refused := true;
      end;
    else
      ln.refused := false;
    end;
    endalias;
  end;

  -- write port: word 0 comes from beat 0, word 1 waits for beat 1
  for l: Lane do
    alias ln: lanes[l] do
    if ln.write_active then
      b := ln.write_buffer;
      if ln.buffer[b].second then
        ln.slot[ln.buffer[b].slot].words := WORDS;
        ln.write_active := false;
        undefine ln.write_buffer;
        if FREE_AFTER_WRITE & !ln.buffer[b].direct then
          free_buffer(l, b);
        end;
      end;
    elsif begins[l] then
      b := begin_buffer[l];
      ln.buffer[b].begun := true;
      ln.slot[ln.buffer[b].slot].words := 1;
      ln.write_active := true;
      ln.write_buffer := b;
    end;
    endalias;
  end;

  for l: Lane do
    alias ln: lanes[l] do
    if starts[l] then
      ln.read_count := WORDS;
      ln.read_slot := ln.candidate_slot;
      ln.start_from := (ln.candidate_slot + 1) % NSLOT;
      ln.read_direct := direct[l];
      if direct[l] then
        ln.read_buffer := direct_buffer[l];
        if ln.buffer[direct_buffer[l]].used then
          ln.buffer[direct_buffer[l]].direct := true;
        end;
      end;
    end;
    endalias;
  end;

  -- start pick for the next cycle, in rotation from the slot after the last one started
  for l: Lane do
    alias ln: lanes[l] do
    ln.candidate := false;
    undefine ln.candidate_slot;
    for x: LaneSlot do
      if ln.slot[x].used & !reading(l, x) & ready(ln.slot[x].tag)
         & (ln.slot[x].words = WORDS | buffered(l, x, beat)) then
        if !ln.candidate | (ln.candidate_slot < ln.start_from & x >= ln.start_from) then
          ln.candidate := true;
          ln.candidate_slot := x;
        end;
      end;
    end;
    endalias;
  end;
end;

-- Fill: an object takes the lower free buffer and the lowest free slot of its lane at its first beat

procedure place(l: Lane; t: Tag; second: boolean);
var
  b: Buffer;
  s: 0..NSLOT;
begin
  alias ln: lanes[l] do
  s := NSLOT;
  for x: LaneSlot do
    if s = NSLOT & !ln.slot[x].used then s := x; end;
  end;
  assert s != NSLOT & !(ln.buffer[0].used & ln.buffer[1].used) "lane without a free buffer and slot";
  if ln.buffer[0].used then b := 1; else b := 0; end;
  ln.slot[s].used := true;
  ln.slot[s].words := 0;
  ln.slot[s].tag := t;
  ln.buffer[b].used := true;
  ln.buffer[b].second := second;
  ln.buffer[b].begun := false;
  ln.buffer[b].direct := false;
  ln.buffer[b].slot := s;
  if ln.buffer[1 - b].used then
    ln.older := 1 - b;
  end;
  endalias;
  entry[t.id].inlane[t.obj] := true;
  entry[t.id].queued[t.obj] := false;
end;

procedure second_beat();
var
  found: boolean;
begin
  found := false;
  for b: Buffer do
    if lanes[fill_lane].buffer[b].used & !lanes[fill_lane].buffer[b].second then
      found := true;
      lanes[fill_lane].buffer[b].second := true;
    end;
  end;
  assert found "second beat without the buffer of its first";
  undefine fill_lane;
end;

-- An object that can start goes to the free lane with the least ready work, a line that
-- waits for its counter to the one with the most, and a tie in rotation from the lane
-- after the last pick
procedure pick_lane(can_start: boolean; skip: 0..NLANE; var chosen: Lane);
var
  best: 0..NSLOT;
  found: boolean;
  want: array [Lane] of boolean;
begin
  found := false;
  for l: Lane do
    if l != skip & lane_free(l) then
      if !found | (can_start & lane_load(l) < best) | (!can_start & lane_load(l) > best) then
        best := lane_load(l);
      end;
      found := true;
    end;
  end;
  if !found then
    error "no lane can take an object";
  end;
  found := false;
  for l: Lane do
    want[l] := l != skip & lane_free(l) & lane_load(l) = best;
    if want[l] & (!found | (chosen < pick_from & l >= pick_from)) then
      chosen := l;
      found := true;
    end;
  end;
  pick_from := (chosen + 1) % NLANE;
end;

-- Channel beats on ch_in

procedure ch_in_step(waits: boolean);
var
  t: Tag;
  k: Level;
  i: Id;
begin
  if offer = NODE0 & ch_in_ready() then
    i := ret[0].id;
    k := ret[0].level;
    alias e: entry[i] do
    if e.st != ACTIVE then error "node for an ID without a fetch"; end;
    if !e.need[k] | !e.sent[k] | e.got[k] then error "node that the request does not expect"; end;
    assert ret[0].node = node_of(e.line, k) "node belongs to another request";
    t.id := i;
    if k = 0 then t.obj := OB; else t.obj := OT; end;
    pick_lane(true, NLANE, fill_lane);
    e.queued[t.obj] := true;
    place(fill_lane, t, false);
    offer := NODE1;
    endalias;
  elsif offer = NODE1 & !waits then
    i := ret[0].id;
    k := ret[0].level;
    alias e: entry[i] do
    assert rows[e.row[k]].pending & rows[e.row[k]].owner = i "fill into a row that the request does not own";
    rows[e.row[k]].data := ret[0].data;
    e.got[k] := true;
    e.copy[k] := ret[0].data;
    if k = 1 & e.need[0] then
      e.pcv[OB] := true;
      e.pc[OB] := ret[0].data.ctr[slot_of(e.line)];
    end;
    if k = 0 & e.op = RD then
      e.pcv[OL] := true;
      e.pc[OL] := ret[0].data.ctr[0];
    end;
    endalias;
    second_beat();
    for q := 0 to RQ - 2 do
      ret[q] := ret[q + 1];
    end;
    undefine ret[RQ - 1];
    rqn := rqn - 1;
    offer := NONE;
  elsif offer = LINE0 & ch_in_ready() then
    t.id := offer_id;
    t.obj := OL;
    pick_lane(entry[offer_id].pcv[OL], NLANE, fill_lane);
    entry[offer_id].queued[OL] := true;
    place(fill_lane, t, false);
    offer := LINE1;
  elsif offer = LINE1 & !waits then
    entry[offer_id].line_sent := true;
    second_beat();
    undefine offer_id;
    offer := NONE;
  end;
end;

-- Update objects of a write enter a free lane that ch_in does not use in the cycle

procedure update_step();
var
  skip: 0..NLANE;
  l: Lane;
begin
  skip := NLANE;
  if offer = NODE1 | offer = LINE1 then skip := fill_lane; end;
  if uqn > 0 & exists l: Lane do l != skip & lane_free(l) end then
    pick_lane(true, skip, l);
    place(l, update_queue[0], true);
    update_queue[0] := update_queue[1];
    undefine update_queue[1];
    uqn := uqn - 1;
  end;
end;

-- Dispatch: the oldest request that is not held looks up and claims at once

procedure dispatch_step();
var
  chosen: 0..NID;
  w: 0..NWAY;
  n: Node;
  stop: boolean;
  blocked: boolean;
  count: 0..2;
  victim: array [Level] of Way;
  dirty_victims: boolean;
  taken: array [Way] of boolean;
  found: boolean;
  ok: boolean;
begin
  chosen := NID;
  for i: Id do
    if entry[i].st = WAIT & !held(i) then
      if chosen = NID then
        chosen := i;
      elsif older[i][chosen] then
        chosen := i;
      end;
    end;
  end;
  if chosen != NID then
    alias e: entry[chosen] do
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

    -- victims: invalid first, then the lowest way that is free
    ok := !blocked;
    count := 0;
    dirty_victims := false;
    for x: Way do
      taken[x] := (e.hit[0] & e.row[0] = x) | (e.hit[1] & e.row[1] = x);
    end;
    for k := 1 to 0 by -1 do
      if ok & e.need[k] then
        found := false;
        for x: Way do
          if !found & !taken[x] & !rows[x].pending & rows[x].pins = 0 & !rows[x].valid then
            found := true;
            victim[k] := x;
          end;
        end;
        for x: Way do
          if !found & !taken[x] & !rows[x].pending & rows[x].pins = 0 then
            found := true;
            victim[k] := x;
          end;
        end;
        if found then
          taken[victim[k]] := true;
          count := count + 1;
          if rows[victim[k]].valid & rows[victim[k]].dirty then dirty_victims := true; end;
        else
          ok := false;
        end;
      end;
    end;
    if dirty_victims & wbn > 0 then ok := false; end;
    if count > node_slots then ok := false; end;

    if ok then
      take_node_slots(count);
      for k := 1 to 0 by -1 do
        if e.need[k] then
          w := victim[k];
          if rows[w].valid & rows[w].dirty then
            wbq[wbn].node := rows[w].node;
            wbq[wbn].data := rows[w].data;
            wbq[wbn].owner := chosen;
            wbq[wbn].desc := false;
            wbq[wbn].beats := 0;
            wbn := wbn + 1;
          end;
          forget_row(w);
          rows[w].pending := true;
          rows[w].node := node_of(e.line, k);
          rows[w].owner := chosen;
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
      if e.hit[1] & e.need[0] then
        e.pcv[OB] := true;
        e.pc[OB] := e.copy[1].ctr[slot_of(e.line)];
      end;
      if e.need[1] then
        e.pcv[OT] := true;
        e.pc[OT] := root[top_of(e.line)];
      end;
      if e.hit[0] & e.op = RD then
        e.pcv[OL] := true;
        e.pc[OL] := e.copy[0].ctr[0];
      end;
      if !e.need[0] & !e.need[1] then
        e.path := PPASS;
        if e.op = RD then
          respond_first(chosen, e.pc[OL]);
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

-- ch_mreq: writeback descriptors first, then fetches top-down, one a cycle

procedure mreq_step();
var
  done: boolean;
begin
  done := false;
  for q: 0..1 do
    if !done & q < wbn & !wbq[q].desc & mqn < MQ then
      done := true;
      mreq[mqn].wr := true;
      mreq[mqn].node := wbq[q].node;
      undefine mreq[mqn].id;
      mreq[mqn].level := level_of(wbq[q].node);
      mreq[mqn].data := wbq[q].data;
      mqn := mqn + 1;
      wbq[q].desc := true;
    end;
  end;
  for i: Id do
    for k := 1 to 0 by -1 do
      if !done & entry[i].st = ACTIVE & entry[i].need[k] & !entry[i].sent[k] & mqn < MQ
         & own_writebacks_sent(i) & (k = 1 | !entry[i].need[1] | entry[i].sent[1]) then
        done := true;
        mreq[mqn].wr := false;
        mreq[mqn].node := node_of(entry[i].line, k);
        mreq[mqn].id := i;
        mreq[mqn].level := k;
        undefine mreq[mqn].data;
        mqn := mqn + 1;
        entry[i].sent[k] := true;
      end;
    end;
  end;
end;

-- ch_wb: both beats of the oldest writeback whose descriptor has gone

procedure wb_step(ready: boolean);
begin
  if ready & wbn > 0 & wbq[0].desc then
    wbq[0].beats := wbq[0].beats + 1;
    if wbq[0].beats = 2 then
      wbq[0] := wbq[1];
      undefine wbq[1];
      wbn := wbn - 1;
    end;
  end;
end;

-- Channel: serves one metadata request a cycle in transfer order

procedure channel_step();
var
  n: Node;
begin
  if mqn > 0 & (mreq[0].wr | rqn < RQ) then
    n := mreq[0].node;
    if mreq[0].wr then
      assert mreq[0].data.sealp >= honest_mem[n].sealp "stale writeback overwrites a newer node";
      honest_mem[n] := mreq[0].data;
    else
      assert honest_mem[n] = logical[n] "fetch overtakes the writeback of its node";
      ret[rqn].id := mreq[0].id;
      ret[rqn].level := mreq[0].level;
      ret[rqn].node := n;
      ret[rqn].data := honest_mem[n];
      rqn := rqn + 1;
    end;
    for q := 0 to MQ - 2 do
      mreq[q] := mreq[q + 1];
    end;
    undefine mreq[MQ - 1];
    mqn := mqn - 1;
  end;
end;

-- Cipher: pads in nonce order when it has a pad credit

procedure cipher_step(pad: boolean);
begin
  if pad & !cipher_stopped & cqn > 0 & pqn < PAD_CREDITS then
    pads[pqn] := cipher[0];
    pqn := pqn + 1;
    for q: 0..NONCE_CREDITS - 1 do
      if q + 1 < NONCE_CREDITS then
        cipher[q] := cipher[q + 1];
      end;
    end;
    undefine cipher[NONCE_CREDITS - 1];
    cqn := cqn - 1;
    assert nonce_credits < NONCE_CREDITS "nonce credit count over its size";
    nonce_credits := nonce_credits + 1;
  end;
end;

-- Front end: a descriptor on the lowest free ID

procedure accept(op: Op; l: Line);
var
  i: Id;
  found: boolean;
begin
  found := false;
  for j: Id do
    if !found & entry[j].st = FREE then
      found := true;
      i := j;
    end;
  end;
  assert found "no free ID";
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
    entry[i].queued[o] := false;
    entry[i].inlane[o] := false;
    entry[i].freed[o] := false;
    entry[i].verd[o] := VNONE;
  end;
  entry[i].path := PNONE;
  entry[i].committed := false;
  entry[i].line_sent := false;
  entry[i].rsp1 := false;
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

-- One clock cycle

ruleset request: 0..6; line_offer: 0..NID; channel_waits: boolean; wb_ready: boolean; pad: boolean do
  rule "cycle"
    (request = 0 | (issued < NREQ & exists j: Id do entry[j].st = FREE end))
    & (line_offer = 0 | (offer = NONE & entry[line_offer - 1].st != FREE & !entry[line_offer - 1].line_sent
                         & !entry[line_offer - 1].queued[OL] & !entry[line_offer - 1].inlane[OL]))
    -- a neighbour's choice that changes nothing is taken one way only
    & (!channel_waits | (offer = NONE & line_offer = 0 & rqn > 0) | offer = NODE1 | offer = LINE1)
    & (!wb_ready | wbn > 0)
    & (!pad | (!cipher_stopped & (cqn > 0 | exists l: Lane do lanes[l].candidate end)))
  ==>
  begin
    -- the channel raises valid with a node or a line and holds it until taken, and it may
    -- wait before a node return or between the beats of an object
    if offer = NONE & line_offer > 0 then
      offer := LINE0;
      offer_id := line_offer - 1;
    elsif offer = NONE & rqn > 0 & !channel_waits then
      offer := NODE0;
    end;

    if hqn > 0 & pqn > 0 then
      finish_pair();
    end;
    finish_requests();
    lanes_step((offer = NODE1 | offer = LINE1) & !channel_waits);
    ch_in_step(channel_waits);
    update_step();
    mreq_step();
    wb_step(wb_ready);
    channel_step();
    cipher_step(pad);
    dispatch_step();
    if request > 0 then
      if request <= 3 then accept(RD, request - 1); else accept(WR, request - 4); end;
    end;
  end;
end;

-- Nonce credits can stay away for any time, so the cipher may hold them all for good
rule "the cipher stops"
  CIPHER_MAY_STOP & !cipher_stopped & nonce_credits = 0
==>
begin
  cipher_stopped := true;
end;

-- Properties

function node_objects(): 0..2 * NID + 2;
var
  count: 0..2 * NID + 2;
begin
  count := 0;
  for i: Id do
    if entry[i].st = ACTIVE then
      for k: Level do
        if entry[i].need[k] & !entry[i].freed[k = 0 ? OB : OT] then count := count + 1; end;
      end;
      if entry[i].committed then
        if !entry[i].freed[UB] then count := count + 1; end;
        if !entry[i].freed[UT] then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

function objects_to_come(): 0..2 * NID + 2 + NID;
var
  count: 0..2 * NID + 2 + NID;
begin
  count := 0;
  for i: Id do
    if entry[i].st != FREE then
      for k: Level do
        if entry[i].need[k] & !entry[i].inlane[k = 0 ? OB : OT] & entry[i].verd[k = 0 ? OB : OT] = VNONE then
          count := count + 1;
        end;
      end;
      for o: Obj do
        if o != OB & o != OT & entry[i].queued[o] then count := count + 1; end;
      end;
      if !entry[i].line_sent & !entry[i].inlane[OL] & !entry[i].queued[OL] & entry[i].verd[OL] = VNONE then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "a row is owned by one fetch at most"
  forall w: Way do
    rows[w].pending -> (entry[rows[w].owner].st = ACTIVE & entry[rows[w].owner].need[level_of(rows[w].node)]
                        & entry[rows[w].owner].row[level_of(rows[w].node)] = w)
  end;

invariant "a pinned row stays valid"
  forall w: Way do rows[w].pins > 0 -> rows[w].valid end;

invariant "node slot count matches the objects that hold one"
  node_slots + node_objects() = NODE_SLOTS;

invariant "reserved slots cover every object still to come"
  objects_to_come() <= free_lane_slots();

invariant "credits and queues agree"
  nonce_credits + cqn <= NONCE_CREDITS & hqn <= recn & pqn <= recn;

invariant "a buffer holds an object in a slot of its own, and its lane reads it once started"
  forall l: Lane do
    forall b: Buffer do
      lanes[l].buffer[b].used
      -> (lanes[l].slot[lanes[l].buffer[b].slot].used
          & (lanes[l].buffer[1 - b].used -> lanes[l].buffer[1 - b].slot != lanes[l].buffer[b].slot)
          & (lanes[l].buffer[b].direct
             -> (lanes[l].read_count > 0 & lanes[l].read_direct & lanes[l].read_buffer = b
                 & lanes[l].read_slot = lanes[l].buffer[b].slot)))
    end
  end;

-- holds also while the cipher keeps every nonce credit
liveness "ch_in takes a waiting beat"
  offer = NONE | ch_in_ready();

liveness "every request can drain"
  cipher_stopped
  | ((forall i: Id do entry[i].st = FREE end) & wbn = 0 & mqn = 0 & rqn = 0 & offer = NONE);

-- with one ID there is neither a second request nor a shortage of lane room
cover "two requests in the table at once"
  NID < 2 | entry[0].st = ACTIVE & entry[1].st = ACTIVE;

cover "a dirty victim waits for ch_wb"
  wbn > 0 & wbq[0].desc;

-- with two slots a lane every used buffer holds a used slot, so a lane with a free
-- slot also has a free buffer and ch_in is refused only with more slots
cover "ch_in is refused for a cycle"
  NID < 2 | NSLOT < 3 | offer != NONE & !ch_in_ready();

cover "a line is in a lane before the node that gives its counter"
  exists i: Id do entry[i].st = ACTIVE & entry[i].inlane[OL] & !entry[i].pcv[OL] end;

cover "a write rehashes its nodes"
  exists i: Id do entry[i].st = ACTIVE & entry[i].committed & !write_rows_done(i) end;

cover "a request finds too few node slots"
  NID < 2 | exists i: Id do entry[i].st = WAIT end & node_slots < 2;

cover "an object starts straight from its buffer"
  exists l: Lane do lanes[l].read_count > 0 & lanes[l].read_direct end;

-- without the write after a refused start the port begins a ready object only while its
-- lane reads, and has written it by the time the lane is free
cover "a lane reads a slot behind the write port"
  !WRITE_AFTER_REFUSAL | exists l: Lane do
    lanes[l].read_count > 0 & !lanes[l].read_direct & lanes[l].slot[lanes[l].read_slot].words < WORDS
  end;

cover "both buffers of a lane hold objects"
  exists l: Lane do lanes[l].buffer[0].used & lanes[l].buffer[1].used end;

cover "an object that can start is written while its lane is idle"
  exists l: Lane do
    lanes[l].write_active & lanes[l].read_count = 0
    & ready(lanes[l].slot[lanes[l].buffer[lanes[l].write_buffer].slot].tag)
  end;

cover "the cipher keeps every nonce credit"
  !CIPHER_MAY_STOP | cipher_stopped;
