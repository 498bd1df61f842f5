-- CONSTANTS

const
  LINES: 2;                         -- line addresses, all in one set of one bank
  WAYS: 2;
  LFB_COUNT: 2;
  QUEUE_DEPTH: 2;
  LOADS_IN_FLIGHT: 2;               -- loads from REQ to ALN at one time
  VMAX: 2;                          -- newest version a line may reach after renumbering
  BAD: VMAX + 1;                    -- line merged onto the wrong old data
  DRAIN_CYCLES: 40;

  -- Broken rules, one at a time, for the failure runs. FAULT selects one.
  NO_FAULT: 0;
  NO_RECOMPARE: 1;                  -- allocation trusts the compare made at RAM
  NO_VICTIM_GUARD: 2;               -- victim read ignores stores in flight to the set
  FILL_NEXT_CYCLE: 3;               -- fill write at n+1, before the tag check
  STORE_BETWEEN: 4;                 -- store lookup granted between victim read and fill write
  BYPASS_AT_ALN_ONLY: 5;            -- load compares the pending store write at ALN only
  MATCH_AFTER_WRITE: 6;             -- buffer keeps matching after its fill write
  MERGE_INTO_LEAVING: 7;            -- store merges into a tail entry that starts its lookup
  LEAVE_UNGUARDED: 8;               -- released kept buffer leaves while a store is in flight
  HIT_KEEPS_RESERVATION: 9;         -- store hit does not return its reserved buffer
  FAULT: NO_FAULT;

-- TYPES

type
  Line: scalarset(LINES);
  LfbId: scalarset(LFB_COUNT);
  Way: 0..WAYS-1;
  Version: 0..BAD;
  QueueIndex: 0..QUEUE_DEPTH-1;
  RequestKind: enum { IDLE, LOAD, STORE };

  EntryStatus: enum { INVALID, MARKED, CLEAN, DIRTY };

  Entry: record
    status: EntryStatus;
    line: Line;
    version: Version;
  end;

  LfbRef: record
    valid: boolean;
    id: LfbId;
  end;

  Store: record
    line: Line;
    full: boolean;                  -- every byte enable set
    base: Version;                  -- version the bytes apply to
    version: Version;
  end;

  StoreStage: record
    valid: boolean;
    store: Store;
    hit: boolean;
    way: Way;
    current: boolean;               -- line read is the one the bytes apply to
    lfb: LfbId;                     -- reserved at ARB, merge target from SEL
  end;

  LoadStage: record
    valid: boolean;
    line: Line;
    expected: Version;              -- newest version when the load was accepted
    hit: boolean;
    read_newest: boolean;           -- array read gave the expected version
    matched: boolean;
    lfb: LfbId;
    bypassed: boolean;
    bypass_newest: boolean;
    done: boolean;                  -- miss or retry decided at SEL
  end;

  LfbState: enum { FREE, RESERVED, ACTIVE, KEPT, DRAINING };
  DataKind: enum { EMPTY, PARTIAL, COMPLETE };

  Lfb: record
    state: LfbState;
    line: Line;
    kind: DataKind;
    version: Version;
    base: Version;                  -- old version that partial stored bytes apply to
    stored: boolean;
    requested: boolean;
    returned: boolean;              -- both fill beats arrived
    fill: Version;                  -- memory's version at the request transfer
    released: boolean;              -- kept, release decided, not yet left
  end;

  VictimRead: record
    active: boolean;
    lfb: LfbId;
    age: 0..2;                      -- cycles since the victim read
    entries: array [Way] of Entry;
  end;

  VictimLine: record
    full: boolean;
    line: Line;
    version: Version;
  end;

  WriteRegister: record
    valid: boolean;
    way: Way;
    line: Line;
    version: Version;
  end;

-- STATE

var
  ways: array [Way] of Entry;
  memory: array [Line] of Version;
  latest: array [Line] of Version;  -- version of the newest accepted store
  queue: array [QueueIndex] of Store;
  queue_count: 0..QUEUE_DEPTH;
  request: LoadStage;               -- load presented last cycle, in ARB now
  ram_load: LoadStage;
  sel_load: LoadStage;
  aln_load: LoadStage;
  ram_store: StoreStage;
  sel_store: StoreStage;
  mrg_store: StoreStage;
  out_release: LfbRef;              -- kept buffer used by the load at OUT
  psw: WriteRegister;               -- pending store write
  lfbs: array [LfbId] of Lfb;
  victim_read: VictimRead;
  victim: VictimLine;

-- CLEARING

procedure ClearLoad(var stage: LoadStage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearStore(var stage: StoreStage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearRef(var ref: LfbRef);
begin
  undefine ref;
  ref.valid := false;
end;

procedure ClearVictimRead();
begin
  undefine victim_read;
  victim_read.active := false;
end;

procedure ClearVictim();
begin
  undefine victim;
  victim.full := false;
end;

procedure ClearPsw();
begin
  undefine psw;
  psw.valid := false;
end;

-- BUFFER STATE CHANGES

function LoadUses(i: LfbId): boolean;
begin
  return (ram_load.valid & ram_load.matched & ram_load.lfb = i)
       | (sel_load.valid & sel_load.matched & sel_load.lfb = i)
       | (aln_load.valid & aln_load.matched & aln_load.lfb = i);
end;

procedure Allocate(i: LfbId; x: Line);
begin
  undefine lfbs[i];
  lfbs[i].state := ACTIVE;
  lfbs[i].line := x;
  lfbs[i].kind := EMPTY;
  lfbs[i].stored := false;
  lfbs[i].requested := false;
  lfbs[i].returned := false;
end;

-- A freed buffer keeps its data while a load that matched it has yet to reach ALN.
procedure FreeLfb(i: LfbId);
var
  keep: boolean;
  line: Line;
  kind: DataKind;
  version: Version;
begin
  keep := LoadUses(i) & !isundefined(lfbs[i].kind);
  if keep then
    line := lfbs[i].line;
    kind := lfbs[i].kind;
    if kind != EMPTY then
      version := lfbs[i].version;
    end;
  end;
  undefine lfbs[i];
  lfbs[i].state := FREE;
  if keep then
    lfbs[i].line := line;
    lfbs[i].kind := kind;
    if kind != EMPTY then
      lfbs[i].version := version;
    end;
  end;
end;

-- A written or released buffer takes its remaining beats before it is freed.
procedure Retire(i: LfbId);
begin
  if lfbs[i].requested & lfbs[i].returned then
    FreeLfb(i);
  else
    lfbs[i].state := DRAINING;
    lfbs[i].stored := false;
    undefine lfbs[i].released;
  end;
end;

procedure Keep(i: LfbId);
begin
  lfbs[i].state := KEPT;
  lfbs[i].released := false;
  undefine lfbs[i].fill;
end;

-- LOOKUP FUNCTIONS

function Matching(i: LfbId): boolean;
begin
  return lfbs[i].state = ACTIVE | lfbs[i].state = KEPT
       | (FAULT = MATCH_AFTER_WRITE & lfbs[i].state = DRAINING);
end;

function FindMatch(x: Line): LfbRef;
var
  ref: LfbRef;
begin
  ClearRef(ref);
  for i: LfbId do
    if !ref.valid & Matching(i) then
      if lfbs[i].line = x then
        ref.valid := true;
        ref.id := i;
      end;
    end;
  end;
  return ref;
end;

function FindState(state: LfbState): LfbRef;
var
  ref: LfbRef;
begin
  ClearRef(ref);
  for i: LfbId do
    if !ref.valid & lfbs[i].state = state then
      ref.valid := true;
      ref.id := i;
    end;
  end;
  return ref;
end;

function FindKept(released: boolean): LfbRef;
var
  ref: LfbRef;
begin
  ClearRef(ref);
  for i: LfbId do
    if !ref.valid & lfbs[i].state = KEPT then
      if lfbs[i].released = released then
        ref.valid := true;
        ref.id := i;
      end;
    end;
  end;
  return ref;
end;

function FindReady(): LfbRef;
var
  ref: LfbRef;
begin
  ClearRef(ref);
  for i: LfbId do
    if !ref.valid & lfbs[i].state = ACTIVE then
      if lfbs[i].kind = COMPLETE then
        ref.valid := true;
        ref.id := i;
      end;
    end;
  end;
  return ref;
end;

function Holds(e: Entry; x: Line): boolean;
begin
  return (e.status = CLEAN | e.status = DIRTY) & e.line = x;
end;

function ArrayWay(x: Line): 0..WAYS;
begin
  for w: Way do
    if Holds(ways[w], x) then
      return w;
    end;
  end;
  return WAYS;
end;

function StoreInFlight(): boolean;
begin
  return ram_store.valid | sel_store.valid | mrg_store.valid;
end;

function StoreInFlightTo(x: Line): boolean;
begin
  return (ram_store.valid & ram_store.store.line = x)
       | (sel_store.valid & sel_store.store.line = x)
       | (mrg_store.valid & mrg_store.store.line = x);
end;

function OlderStorePending(load: LoadStage): boolean;
begin
  for q: QueueIndex do
    if q < queue_count then
      if queue[q].line = load.line & queue[q].base < load.expected then
        return true;
      end;
    end;
  end;
  return (ram_store.valid & ram_store.store.line = load.line & ram_store.store.base < load.expected)
       | (sel_store.valid & sel_store.store.line = load.line & sel_store.store.base < load.expected)
       | (mrg_store.valid & mrg_store.store.line = load.line & mrg_store.store.base < load.expected);
end;

-- FILL DECISION

function DecisionAge(): 0..2;
begin
  if FAULT = FILL_NEXT_CYCLE then
    return 1;
  end;
  return 2;
end;

-- The fill write takes the bank, so a pending store write would delay it.
function DecisionDue(): boolean;
begin
  return victim_read.active & victim_read.age >= DecisionAge() & !psw.valid;
end;

-- At the decision the choice is way 0, way 1 or none (no replaceable way, or allocation off).
-- LRU and way lock are not modelled, so any unmarked way can be chosen.
function ChoiceAllowed(choice: 0..WAYS): boolean;
begin
  if DecisionDue() then
    if choice = WAYS | FAULT = FILL_NEXT_CYCLE then
      return true;
    end;
    return victim_read.entries[choice].status != MARKED;
  end;
  return choice = 0;
end;

-- DATA

function Merged(current: boolean; s: Store): Version;
begin
  if s.full | current then
    return s.version;
  else
    return BAD;
  end;
end;

procedure MergeIntoLfb(i: LfbId; s: Store);
begin
  assert Matching(i) & lfbs[i].line = s.line "store merged into a buffer that no longer matches";
  if s.full then
    lfbs[i].kind := COMPLETE;
    lfbs[i].version := s.version;
    undefine lfbs[i].base;
    undefine lfbs[i].fill;
  elsif lfbs[i].kind = EMPTY then
    lfbs[i].kind := PARTIAL;
    lfbs[i].base := s.base;
    lfbs[i].version := s.version;
  else
    lfbs[i].version := Merged(lfbs[i].version = s.base, s);
  end;
  lfbs[i].stored := true;
end;

procedure Bypass(var load: LoadStage);
begin
  if load.valid & psw.valid then
    if psw.line = load.line then
      load.bypassed := true;
      load.bypass_newest := psw.version = load.expected;
    end;
  end;
end;

-- RENUMBERING

procedure Lower(var v: Version; d: Version);
begin
  if !isundefined(v) then
    if v != BAD then
      v := v - d;
    end;
  end;
end;

function Least(var v: Version; m: Version): Version;
begin
  if isundefined(v) then
    return m;
  elsif v < m then
    return v;
  else
    return m;
  end;
end;

function OldestVersion(x: Line): Version;
var
  m: Version;
begin
  m := latest[x];
  m := Least(memory[x], m);
  for w: Way do
    if Holds(ways[w], x) then
      m := Least(ways[w].version, m);
    end;
    if victim_read.active then
      if Holds(victim_read.entries[w], x) then
        m := Least(victim_read.entries[w].version, m);
      end;
    end;
  end;
  if victim.full & victim.line = x then
    m := Least(victim.version, m);
  end;
  if psw.valid & psw.line = x then
    m := Least(psw.version, m);
  end;
  for q: QueueIndex do
    if q < queue_count then
      if queue[q].line = x then
        m := Least(queue[q].base, m);
      end;
    end;
  end;
  if ram_store.valid & ram_store.store.line = x then
    m := Least(ram_store.store.base, m);
  end;
  if sel_store.valid & sel_store.store.line = x then
    m := Least(sel_store.store.base, m);
  end;
  if mrg_store.valid & mrg_store.store.line = x then
    m := Least(mrg_store.store.base, m);
  end;
  if request.valid & request.line = x then
    m := Least(request.expected, m);
  end;
  if ram_load.valid & ram_load.line = x then
    m := Least(ram_load.expected, m);
  end;
  if sel_load.valid & sel_load.line = x then
    m := Least(sel_load.expected, m);
  end;
  if aln_load.valid & aln_load.line = x then
    m := Least(aln_load.expected, m);
  end;
  for i: LfbId do
    if !isundefined(lfbs[i].line) then
      if lfbs[i].line = x then
        m := Least(lfbs[i].version, m);
        m := Least(lfbs[i].base, m);
        m := Least(lfbs[i].fill, m);
      end;
    end;
  end;
  return m;
end;

-- Versions only matter in their order, so each line is renumbered from 0 after every cycle.
procedure Renumber(x: Line);
var
  d: Version;
begin
  d := OldestVersion(x);
  if d != 0 then
    Lower(latest[x], d);
    Lower(memory[x], d);
    for w: Way do
      if Holds(ways[w], x) then
        Lower(ways[w].version, d);
      end;
      if victim_read.active then
        if Holds(victim_read.entries[w], x) then
          Lower(victim_read.entries[w].version, d);
        end;
      end;
    end;
    if victim.full & victim.line = x then
      Lower(victim.version, d);
    end;
    if psw.valid & psw.line = x then
      Lower(psw.version, d);
    end;
    for q: QueueIndex do
      if q < queue_count then
        if queue[q].line = x then
          Lower(queue[q].base, d);
          Lower(queue[q].version, d);
        end;
      end;
    end;
    if ram_store.valid & ram_store.store.line = x then
      Lower(ram_store.store.base, d);
      Lower(ram_store.store.version, d);
    end;
    if sel_store.valid & sel_store.store.line = x then
      Lower(sel_store.store.base, d);
      Lower(sel_store.store.version, d);
    end;
    if mrg_store.valid & mrg_store.store.line = x then
      Lower(mrg_store.store.base, d);
      Lower(mrg_store.store.version, d);
    end;
    if request.valid & request.line = x then
      Lower(request.expected, d);
    end;
    if ram_load.valid & ram_load.line = x then
      Lower(ram_load.expected, d);
    end;
    if sel_load.valid & sel_load.line = x then
      Lower(sel_load.expected, d);
    end;
    if aln_load.valid & aln_load.line = x then
      Lower(aln_load.expected, d);
    end;
    for i: LfbId do
      if !isundefined(lfbs[i].line) then
        if lfbs[i].line = x then
          Lower(lfbs[i].version, d);
          Lower(lfbs[i].base, d);
          Lower(lfbs[i].fill, d);
        end;
      end;
    end;
  end;
end;

-- CLOCK CYCLE

-- One call is one cycle of clk. At most one request is presented per cycle: a load or a store of
-- line x, or nothing (IDLE). The choice is the fill path's at its decision.
procedure Cycle(kind: RequestKind; x: Line; full: boolean; choice: 0..WAYS; renumber: boolean);
var
  bank_busy: boolean;
  store_granted: boolean;
  free: LfbRef;
  match: LfbRef;
  slot: LfbRef;
  release: LfbRef;
  release_next: LfbRef;
  leaving: LfbRef;
  ready: LfbRef;
  way: 0..WAYS;
  newest: boolean;
  retry: boolean;
  lost: boolean;
  psw_next: WriteRegister;
  new_load: LoadStage;
  new_store: StoreStage;
  arriving: Store;
  lfb: LfbId;
begin
  undefine psw_next;
  psw_next.valid := false;
  ClearLoad(new_load);
  ClearStore(new_store);
  ClearRef(release);
  ClearRef(release_next);
  bank_busy := false;
  store_granted := false;
  free := FindState(FREE);

  -- ALN: take the newest source and check it
  Bypass(aln_load);
  if aln_load.valid & !aln_load.done then
    retry := false;
    if OlderStorePending(aln_load) then
      retry := true;
    elsif aln_load.bypassed then
      newest := aln_load.bypass_newest;
    elsif aln_load.matched then
      lfb := aln_load.lfb;
      assert lfbs[lfb].line = aln_load.line "load took a reallocated buffer's data";
      if lfbs[lfb].kind = COMPLETE then
        newest := lfbs[lfb].version = aln_load.expected;
        if lfbs[lfb].state = KEPT then
          release_next.valid := true;
          release_next.id := lfb;
        end;
      else
        retry := true;
      end;
    else
      assert aln_load.hit "load reached ALN with no source";
      newest := aln_load.read_newest;
    end;
    if !retry then
      assert newest "load hit returned data that is not the newest in store order";
    end;
  end;

  -- RAM and SEL: compare with the pending store write every cycle
  if FAULT != BYPASS_AT_ALN_ONLY then
    Bypass(ram_load);
    Bypass(sel_load);
  end;

  -- RAM: buffer compare
  if ram_load.valid then
    match := FindMatch(ram_load.line);
    ram_load.matched := match.valid;
    if match.valid then
      ram_load.lfb := match.id;
    end;
  end;

  -- SEL: a load miss compares again with every buffer before it allocates
  if sel_load.valid & !sel_load.matched & !sel_load.hit then
    sel_load.done := true;
    match := FindMatch(sel_load.line);
    if FAULT = NO_RECOMPARE then
      ClearRef(match);
    end;
    if !match.valid then
      if free.valid then
        Allocate(free.id, sel_load.line);
      else
        release := FindKept(false);
      end;
    end;
  end;

  -- SEL: a store returns its reserved buffer on a hit or on a match
  if sel_store.valid then
    lfb := sel_store.lfb;
    if sel_store.hit then
      if FAULT != HIT_KEEPS_RESERVATION then
        undefine lfbs[lfb];
        lfbs[lfb].state := FREE;
      end;
    else
      match := FindMatch(sel_store.store.line);
      if match.valid then
        sel_store.lfb := match.id;
        undefine lfbs[lfb];
        lfbs[lfb].state := FREE;
      else
        Allocate(lfb, sel_store.store.line);
      end;
    end;
  end;

  -- ARB: pending store write first
  if psw.valid then
    bank_busy := true;
    assert Holds(ways[psw.way], psw.line) "pending store write finds its way holding another line";
    ways[psw.way].status := DIRTY;
    ways[psw.way].version := psw.version;
  end;

  -- ARB: fill path
  leaving := FindKept(true);
  ready := FindReady();
  if DecisionDue() then
    lfb := victim_read.lfb;
    if choice = WAYS then
      Keep(lfb);
    else
      bank_busy := true;
      alias entry: ways[choice] do
        assert entry.status != MARKED "fill write over a marked tag entry";
        if victim_read.entries[choice].status = DIRTY then
          assert !victim.full "victim line taken twice";
          victim.full := true;
          victim.line := victim_read.entries[choice].line;
          victim.version := victim_read.entries[choice].version;
        end;
        if lfbs[lfb].stored then
          entry.status := DIRTY;
        else
          entry.status := CLEAN;
        end;
        entry.line := lfbs[lfb].line;
        entry.version := lfbs[lfb].version;
      end;
      Retire(lfb);
    end;
    ClearVictimRead();
  elsif leaving.valid then
    -- a released kept buffer leaves only when no store lookup can still merge into it
    lfb := leaving.id;
    if (!lfbs[lfb].stored | (!victim.full & !victim_read.active))
       & (FAULT = LEAVE_UNGUARDED | !StoreInFlight()) then
      if lfbs[lfb].stored then
        victim.full := true;
        victim.line := lfbs[lfb].line;
        victim.version := lfbs[lfb].version;
      end;
      Retire(lfb);
    end;
  elsif !victim_read.active & ready.valid then
    if !bank_busy & !victim.full & !mrg_store.valid
       & (FAULT = NO_VICTIM_GUARD | !StoreInFlight()) then
      bank_busy := true;
      victim_read.active := true;
      victim_read.lfb := ready.id;
      victim_read.age := 0;
      for w: Way do
        victim_read.entries[w] := ways[w];
      end;
    end;
  end;

  -- ARB: store lookup, with a buffer reserved
  if !bank_busy & queue_count > 0
     & (!victim_read.active | FAULT = STORE_BETWEEN)
     & !StoreInFlightTo(queue[0].line) then
    slot := FindState(FREE);
    if slot.valid then
      bank_busy := true;
      store_granted := true;
      lfbs[slot.id].state := RESERVED;
      way := ArrayWay(queue[0].line);
      new_store.valid := true;
      new_store.store := queue[0];
      new_store.lfb := slot.id;
      new_store.hit := way != WAYS;
      if way != WAYS then
        new_store.way := way;
        new_store.current := ways[way].version = queue[0].base;
      end;
    elsif !release.valid then
      release := FindKept(false);
    end;
  end;

  -- ARB: load
  if !bank_busy & request.valid then
    way := ArrayWay(request.line);
    new_load := request;
    new_load.hit := way != WAYS;
    if way != WAYS then
      new_load.read_newest := ways[way].version = request.expected;
    end;
    new_load.matched := false;
    new_load.bypassed := false;
    new_load.done := false;
  end;

  -- MRG: line to the pending store write, or bytes into the buffer
  if mrg_store.valid then
    if mrg_store.hit then
      psw_next.valid := true;
      psw_next.way := mrg_store.way;
      psw_next.line := mrg_store.store.line;
      psw_next.version := Merged(mrg_store.current, mrg_store.store);
    else
      MergeIntoLfb(mrg_store.lfb, mrg_store.store);
    end;
  end;

  -- KEPT RELEASE: by a hitting load at OUT, or by a request that found no free buffer
  if out_release.valid then
    if lfbs[out_release.id].state = KEPT then
      lfbs[out_release.id].released := true;
    end;
  end;
  if release.valid then
    lfbs[release.id].released := true;
  end;

  -- PIPELINE ADVANCE
  out_release := release_next;
  aln_load := sel_load;
  mrg_store := sel_store;
  sel_load := ram_load;
  sel_store := ram_store;
  ram_load := new_load;
  ram_store := new_store;
  psw := psw_next;
  if victim_read.active & victim_read.age < 2 then
    victim_read.age := victim_read.age + 1;
  end;

  -- STORE QUEUE
  if store_granted then
    for q: QueueIndex do
      if q + 1 < queue_count then
        queue[q] := queue[q + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  end;

  -- the broken variant merges into the head entry that has just left for its lookup
  if kind = STORE then
    arriving.line := x;
    arriving.full := full;
    arriving.base := latest[x];
    arriving.version := latest[x] + 1;
    latest[x] := latest[x] + 1;
    lost := FAULT = MERGE_INTO_LEAVING & store_granted & queue_count = 0;
    if lost then
      lost := new_store.store.line = x;
    end;
    if lost then
      undefine arriving;
    elsif queue_count > 0 & queue[queue_count - 1].line = x then
      queue[queue_count - 1].version := arriving.version;
      queue[queue_count - 1].full := queue[queue_count - 1].full | arriving.full;
    else
      queue[queue_count] := arriving;
      queue_count := queue_count + 1;
    end;
  end;

  -- REQUEST REGISTER
  if kind = LOAD then
    request.valid := true;
    request.line := x;
    request.expected := latest[x];
  else
    ClearLoad(request);
  end;

  -- IDLE FIELDS
  for i: LfbId do
    if (lfbs[i].state = FREE | lfbs[i].state = RESERVED) & !LoadUses(i) then
      undefine lfbs[i].line;
      undefine lfbs[i].kind;
      undefine lfbs[i].version;
    end;
    if lfbs[i].state = DRAINING & !LoadUses(i) & FAULT != MATCH_AFTER_WRITE then
      undefine lfbs[i].kind;
      undefine lfbs[i].version;
      undefine lfbs[i].fill;
    end;
  end;

  if renumber then
    for y: Line do
      Renumber(y);
    end;
  end;
end;

-- BUS INTERFACE UNIT

function MayRequest(i: LfbId): boolean;
begin
  if !(lfbs[i].state = ACTIVE | lfbs[i].state = KEPT | lfbs[i].state = DRAINING) then
    return false;
  end;
  return !lfbs[i].requested & !(victim.full & victim.line = lfbs[i].line);
end;

function MayReturn(i: LfbId): boolean;
begin
  if !(lfbs[i].state = ACTIVE | lfbs[i].state = KEPT | lfbs[i].state = DRAINING) then
    return false;
  end;
  return lfbs[i].requested & !lfbs[i].returned;
end;

-- Beats for a buffer that is already whole are dropped, so their data is not kept.
procedure FillRequest(i: LfbId);
begin
  lfbs[i].requested := true;
  if lfbs[i].state = ACTIVE & lfbs[i].kind != COMPLETE then
    lfbs[i].fill := memory[lfbs[i].line];
  end;
end;

-- Both beats carry the line as it was at the request transfer. Stored bytes are never overwritten.
procedure FillBeats(i: LfbId);
begin
  lfbs[i].returned := true;
  if lfbs[i].state = ACTIVE then
    if lfbs[i].kind = EMPTY then
      lfbs[i].version := lfbs[i].fill;
    elsif lfbs[i].kind = PARTIAL then
      if lfbs[i].fill != lfbs[i].base then
        lfbs[i].version := BAD;
      end;
    end;
    lfbs[i].kind := COMPLETE;
    undefine lfbs[i].base;
    undefine lfbs[i].fill;
  elsif lfbs[i].state = DRAINING then
    FreeLfb(i);
  end;
end;

procedure Evict();
begin
  memory[victim.line] := victim.version;
  ClearVictim();
end;

-- START STATES

ruleset marked: boolean do
  startstate "after tag initialization"
  begin
    for w: Way do
      undefine ways[w];
      ways[w].status := INVALID;
    end;
    if marked then
      ways[1].status := MARKED;
    end;
    for y: Line do
      memory[y] := 0;
      latest[y] := 0;
    end;
    undefine queue;
    queue_count := 0;
    ClearLoad(request);
    ClearLoad(ram_load);
    ClearLoad(sel_load);
    ClearLoad(aln_load);
    ClearStore(ram_store);
    ClearStore(sel_store);
    ClearStore(mrg_store);
    ClearRef(out_release);
    ClearPsw();
    for i: LfbId do
      undefine lfbs[i];
      lfbs[i].state := FREE;
    end;
    ClearVictimRead();
    ClearVictim();
  end;
end;

-- CYCLE RULES

function LoadAllowed(): boolean;
begin
  return (request.valid ? 1 : 0) + (ram_load.valid ? 1 : 0) + (sel_load.valid ? 1 : 0)
       + (aln_load.valid ? 1 : 0) < LOADS_IN_FLIGHT;
end;

function StoreAllowed(x: Line): boolean;
begin
  return queue_count < QUEUE_DEPTH & latest[x] < VMAX;
end;

ruleset choice: 0..WAYS do
  rule "idle cycle"
    ChoiceAllowed(choice)
  ==>
  var
    any: Line;
  begin
    for y: Line do
      any := y;
    end;
    Cycle(IDLE, any, false, choice, true);
  end;

  ruleset x: Line do
    rule "cycle with a load"
      LoadAllowed() & ChoiceAllowed(choice)
    ==>
    begin
      Cycle(LOAD, x, false, choice, true);
    end;

    ruleset full: boolean do
      rule "cycle with a store"
        StoreAllowed(x) & ChoiceAllowed(choice)
      ==>
      begin
        Cycle(STORE, x, full, choice, true);
      end;
    end;
  end;
end;

-- BUS INTERFACE UNIT RULES

ruleset i: LfbId do
  rule "fill request"
    MayRequest(i)
  ==>
  begin
    FillRequest(i);
  end;

  rule "fill beats"
    MayReturn(i)
  ==>
  begin
    FillBeats(i);
  end;
end;

rule "eviction"
  victim.full
==>
begin
  Evict();
end;

-- The release walk of marked entries uses the fill path, so it never falls inside a victim read.
rule "release walk"
  ways[1].status = MARKED & !victim_read.active
==>
begin
  ways[1].status := INVALID;
end;

-- PROGRESS

function Quiet(): boolean;
begin
  return (forall i: LfbId do lfbs[i].state = FREE end)
       & queue_count = 0 & !psw.valid & !victim.full & !victim_read.active
       & !StoreInFlight()
       & !request.valid & !ram_load.valid & !sel_load.valid & !aln_load.valid;
end;

-- From every state, with no new stores and a prompt bus interface unit, the block must drain.
-- Loads are issued only to hit kept buffers, which a hit releases. Versions do not grow without
-- stores, so the drain skips renumbering.
rule "drain"
  true
==>
var
  saved_ways: array [Way] of Entry;
  saved_memory: array [Line] of Version;
  saved_latest: array [Line] of Version;
  saved_queue: array [QueueIndex] of Store;
  saved_queue_count: 0..QUEUE_DEPTH;
  saved_request: LoadStage;
  saved_ram_load: LoadStage;
  saved_sel_load: LoadStage;
  saved_aln_load: LoadStage;
  saved_ram_store: StoreStage;
  saved_sel_store: StoreStage;
  saved_mrg_store: StoreStage;
  saved_out_release: LfbRef;
  saved_psw: WriteRegister;
  saved_lfbs: array [LfbId] of Lfb;
  saved_victim_read: VictimRead;
  saved_victim: VictimLine;
  cycles: 0..DRAIN_CYCLES;
  choice: 0..WAYS;
  target: LfbRef;
  any: Line;
begin
  saved_ways := ways;
  saved_memory := memory;
  saved_latest := latest;
  saved_queue := queue;
  saved_queue_count := queue_count;
  saved_request := request;
  saved_ram_load := ram_load;
  saved_sel_load := sel_load;
  saved_aln_load := aln_load;
  saved_ram_store := ram_store;
  saved_sel_store := sel_store;
  saved_mrg_store := mrg_store;
  saved_out_release := out_release;
  saved_psw := psw;
  saved_lfbs := lfbs;
  saved_victim_read := victim_read;
  saved_victim := victim;

  for y: Line do
    any := y;
  end;
  cycles := 0;
  while !Quiet() & cycles < DRAIN_CYCLES do
    for i: LfbId do
      if MayRequest(i) then
        FillRequest(i);
      elsif MayReturn(i) then
        FillBeats(i);
      end;
    end;
    if victim.full then
      Evict();
    end;
    if ways[1].status = MARKED & !victim_read.active then
      ways[1].status := INVALID;
    end;

    choice := WAYS;
    for w := WAYS - 1 to 0 by -1 do
      if ChoiceAllowed(w) then
        choice := w;
      end;
    end;
    if !DecisionDue() then
      choice := 0;
    end;

    target := FindKept(false);
    if target.valid & queue_count = 0 & !StoreInFlight()
       & !request.valid & !ram_load.valid & !sel_load.valid & !aln_load.valid
       & !out_release.valid then
      Cycle(LOAD, lfbs[target.id].line, false, choice, false);
    else
      Cycle(IDLE, any, false, choice, false);
    end;
    cycles := cycles + 1;
  end;
  assert Quiet() "the block does not drain when no new stores arrive";

  ways := saved_ways;
  memory := saved_memory;
  latest := saved_latest;
  queue := saved_queue;
  queue_count := saved_queue_count;
  request := saved_request;
  ram_load := saved_ram_load;
  sel_load := saved_sel_load;
  aln_load := saved_aln_load;
  ram_store := saved_ram_store;
  sel_store := saved_sel_store;
  mrg_store := saved_mrg_store;
  out_release := saved_out_release;
  psw := saved_psw;
  lfbs := saved_lfbs;
  victim_read := saved_victim_read;
  victim := saved_victim;
end;

-- OWNERSHIP

invariant "one matching buffer per line"
  forall i: LfbId do forall j: LfbId do
    i = j | !Matching(i) | !Matching(j) | lfbs[i].line != lfbs[j].line
  end end;

invariant "a line in one way at most"
  forall v: Way do forall w: Way do
    v = w | !(ways[w].status = CLEAN | ways[w].status = DIRTY) | !Holds(ways[v], ways[w].line)
  end end;

invariant "a line in the array has no matching buffer"
  forall i: LfbId do
    !Matching(i) | ArrayWay(lfbs[i].line) = WAYS
  end;

-- DATA

invariant "no store is lost"
  forall x: Line do
    memory[x] = latest[x]
    | (exists w: Way do Holds(ways[w], x) & ways[w].version = latest[x] end)
    | (exists i: LfbId do
         (lfbs[i].state = ACTIVE | lfbs[i].state = KEPT) & lfbs[i].line = x
         & lfbs[i].kind != EMPTY & lfbs[i].version = latest[x] end)
    | (victim.full & victim.line = x & victim.version = latest[x])
    | (psw.valid & psw.line = x & psw.version = latest[x])
    | (exists q: QueueIndex do q < queue_count & queue[q].line = x & queue[q].version = latest[x] end)
    | (ram_store.valid & ram_store.store.line = x & ram_store.store.version = latest[x])
    | (sel_store.valid & sel_store.store.line = x & sel_store.store.version = latest[x])
    | (mrg_store.valid & mrg_store.store.line = x & mrg_store.store.version = latest[x])
  end;
