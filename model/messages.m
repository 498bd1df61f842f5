-- CONSTANTS

const
  LINES: 2;                         -- line addresses, all in one set
  WAYS: 2;
  LFB_COUNT: 2;

  -- Broken rules, one at a time, for the failure runs. FAULT selects one.
  NO_FAULT: 0;
  EARLY_FREE: 1;                    -- buffer freed at its fill write, beats still due
  BIU_KEEPS_TRANSFERS: 2;           -- bus interface unit ignores rst_n
  REQUEST_DURING_EVICTION: 3;       -- fill request sent while the victim line holds the line
  KEPT_FREE_EARLY: 4;               -- released kept buffer freed with beats still due
  RELEASE_UNMATCHED: 5;             -- released kept buffer stops matching before its eviction
  FAULT: NO_FAULT;

-- TYPES

type
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  LfbId: 0..LFB_COUNT-1;
  Half: 0..1;                       -- 64-bit word, one fill or eviction beat

  -- Data is abstracted per word to its relation with the newest store.
  Word: enum { FRESH, STALE, POISON };
  Data: array [Half] of Word;
  Flags: array [Half] of boolean;

  WayEntry: record
    valid: boolean;
    dirty: boolean;
    line: Line;
    data: Data;
  end;

  LfbState: enum { FREE, WAITING, FILLING, KEPT, DRAINING };

  Lfb: record
    state: LfbState;
    line: Line;
    valid: Flags;                   -- word holds bytes, from a beat or a store
    got: Flags;                     -- beat arrived
    data: Data;
    stored: boolean;                -- holds stored bytes not yet written back
    aged: boolean;                  -- kept for 64 cycles or more
    released: boolean;              -- kept, release decided, waiting for the victim line
  end;

  Victim: record
    full: boolean;
    sent: 0..1;                     -- beats transferred
    line: Line;
    data: Data;
  end;

  Request: record
    busy: boolean;
    line: Line;
    pending: Flags;
    data: Data;                     -- memory's line at the request transfer
  end;

  Eviction: record
    active: boolean;                -- beat 0 taken, beat 1 due
    line: Line;
    word: Word;
  end;

-- STATE

var
  ways: array [Way] of WayEntry;
  lfbs: array [LfbId] of Lfb;
  victim: Victim;
  memory: array [Line] of Data;
  requests: array [LfbId] of Request;
  eviction: Eviction;
  all_locked: boolean;              -- both ways locked from here on

-- FUNCTIONS

procedure ClearWay(w: Way);
begin
  ways[w].valid := false;
  undefine ways[w].dirty;
  undefine ways[w].line;
  undefine ways[w].data;
end;

procedure ClearLfb(i: LfbId);
begin
  undefine lfbs[i];
  lfbs[i].state := FREE;
end;

procedure ClearVictim();
begin
  undefine victim;
  victim.full := false;
end;

procedure ClearRequest(i: LfbId);
begin
  undefine requests[i];
  requests[i].busy := false;
end;

procedure ClearEviction();
begin
  undefine eviction;
  eviction.active := false;
end;

function Matching(i: LfbId): boolean;
begin
  if lfbs[i].state = KEPT & lfbs[i].released & FAULT = RELEASE_UNMATCHED then
    return false;
  end;
  return lfbs[i].state = WAITING | lfbs[i].state = FILLING | lfbs[i].state = KEPT;
end;

function HitWay(x: Line): boolean;
begin
  return exists w: Way do ways[w].valid & ways[w].line = x end;
end;

function MatchLfb(x: Line): boolean;
begin
  return exists i: LfbId do Matching(i) & lfbs[i].line = x end;
end;

function FreeLfb(): boolean;
begin
  return exists i: LfbId do lfbs[i].state = FREE end;
end;

function AllValid(i: LfbId): boolean;
begin
  return forall h: Half do lfbs[i].valid[h] end;
end;

function AllGot(i: LfbId): boolean;
begin
  return forall h: Half do lfbs[i].got[h] end;
end;

function AnyPoison(d: Data): boolean;
begin
  return exists h: Half do d[h] = POISON end;
end;

-- A buffer whose line is written or released waits for its beats before it is reused.
procedure Retire(i: LfbId);
begin
  if AllGot(i) | FAULT = EARLY_FREE then
    ClearLfb(i);
  else
    lfbs[i].state := DRAINING;
    undefine lfbs[i].aged;
    undefine lfbs[i].released;
    lfbs[i].stored := false;
  end;
end;

procedure Release(i: LfbId);
begin
  if lfbs[i].stored then
    lfbs[i].released := true;
  else
    Retire(i);
  end;
end;

-- Every copy of word h of line x but the one just stored becomes stale.
procedure Supersede(x: Line; h: Half);
begin
  for w: Way do
    if ways[w].valid & ways[w].line = x then
      ways[w].data[h] := STALE;
    end;
  end;
  for i: LfbId do
    if lfbs[i].state != FREE & lfbs[i].line = x then
      if !isundefined(lfbs[i].data[h]) then
        lfbs[i].data[h] := STALE;
      end;
    end;
    if requests[i].busy & requests[i].line = x then
      requests[i].data[h] := STALE;
    end;
  end;
  if victim.full & victim.line = x then
    victim.data[h] := STALE;
  end;
  if eviction.active & eviction.line = x & h = 0 then
    eviction.word := STALE;
  end;
  memory[x][h] := STALE;
end;

procedure CheckRead(x: Line; d: Data; need: Flags);
begin
  for h: Half do
    if need[h] then
      assert d[h] != STALE "load returned data older than the last store";
    end;
  end;
end;

-- START STATE

startstate "reset"
begin
  for w: Way do
    ClearWay(w);
  end;
  for i: LfbId do
    ClearLfb(i);
    ClearRequest(i);
  end;
  ClearVictim();
  ClearEviction();
  for x: Line do
    for h: Half do
      memory[x][h] := FRESH;
    end;
  end;
  all_locked := false;
end;

-- LOADS

-- A load needs word 0, word 1 or both (need 1, 2, 3).
ruleset x: Line; need_code: 1..3 do
  rule "load"
    true
  ==>
  var
    need: Flags;
    done: boolean;
    slot: LfbId;
  begin
    need[0] := need_code != 2;
    need[1] := need_code != 1;
    done := false;

    -- array hit
    for w: Way do
      if !done & ways[w].valid & ways[w].line = x then
        CheckRead(x, ways[w].data, need);
        done := true;
      end;
    end;

    -- buffer hit, or retry when short
    for i: LfbId do
      if !done & Matching(i) & lfbs[i].line = x then
        done := true;
        if forall h: Half do !need[h] | lfbs[i].valid[h] end then
          CheckRead(x, lfbs[i].data, need);
          if lfbs[i].state = KEPT & !lfbs[i].released then
            Release(i);
          end;
        end;
      end;
    end;

    -- miss allocates the lowest free buffer, else retry
    if !done & FreeLfb() then
      slot := LFB_COUNT - 1;
      for i := LFB_COUNT - 1 to 0 by -1 do
        if lfbs[i].state = FREE then
          slot := i;
        end;
      end;
      lfbs[slot].state := WAITING;
      lfbs[slot].line := x;
      lfbs[slot].stored := false;
      for h: Half do
        lfbs[slot].valid[h] := false;
        lfbs[slot].got[h] := false;
      end;
    end;
  end;
end;

-- STORES

-- A store writes word 0, word 1 or both. With no buffer free it waits.
ruleset x: Line; mask_code: 1..3 do
  rule "store"
    HitWay(x) | MatchLfb(x) | FreeLfb()
  ==>
  var
    mask: Flags;
    done: boolean;
    slot: LfbId;
  begin
    mask[0] := mask_code != 2;
    mask[1] := mask_code != 1;
    done := false;

    for h: Half do
      if mask[h] then
        Supersede(x, h);
      end;
    end;

    -- array hit
    for w: Way do
      if !done & ways[w].valid & ways[w].line = x then
        for h: Half do
          if mask[h] then
            ways[w].data[h] := FRESH;
          end;
        end;
        ways[w].dirty := true;
        done := true;
      end;
    end;

    -- merge into the matching buffer
    for i: LfbId do
      if !done & Matching(i) & lfbs[i].line = x then
        for h: Half do
          if mask[h] then
            lfbs[i].data[h] := FRESH;
            lfbs[i].valid[h] := true;
          end;
        end;
        lfbs[i].stored := true;
        done := true;
      end;
    end;

    -- miss merges into a new buffer
    if !done then
      slot := LFB_COUNT - 1;
      for i := LFB_COUNT - 1 to 0 by -1 do
        if lfbs[i].state = FREE then
          slot := i;
        end;
      end;
      lfbs[slot].state := WAITING;
      lfbs[slot].line := x;
      lfbs[slot].stored := true;
      for h: Half do
        lfbs[slot].valid[h] := mask[h];
        lfbs[slot].got[h] := false;
        if mask[h] then
          lfbs[slot].data[h] := FRESH;
        end;
      end;
    end;
  end;
end;

-- FILL REQUESTS

ruleset i: LfbId do
  rule "fill request"
    lfbs[i].state = WAITING
    & (FAULT = REQUEST_DURING_EVICTION | !(victim.full & victim.line = lfbs[i].line))
  ==>
  begin
    if requests[i].busy then
      error "fill request for a buffer number that is still outstanding";
    end;
    requests[i].busy := true;
    requests[i].line := lfbs[i].line;
    requests[i].data := memory[lfbs[i].line];
    for h: Half do
      requests[i].pending[h] := true;
    end;
    lfbs[i].state := FILLING;
  end;
end;

-- FILL BEATS

-- A poisoned beat comes from a poisoned memory word or from an error in the bus interface unit.
ruleset i: LfbId; h: Half; poison: boolean do
  rule "fill beat"
    requests[i].busy & requests[i].pending[h]
    & (poison | requests[i].data[h] != POISON)
  ==>
  var
    word: Word;
  begin
    if lfbs[i].state = FREE | lfbs[i].state = WAITING then
      error "fill beat for a buffer that has no request outstanding";
    end;
    if lfbs[i].got[h] then
      error "second fill beat for one word";
    end;

    if lfbs[i].line != requests[i].line then
      word := STALE;
    elsif poison then
      word := POISON;
    else
      word := requests[i].data[h];
    end;

    -- beats never overwrite stored bytes, and a written or kept buffer drops them
    lfbs[i].got[h] := true;
    if lfbs[i].state = FILLING & !lfbs[i].valid[h] then
      assert word != STALE "fill beat carries data older than the last store";
      lfbs[i].data[h] := word;
      lfbs[i].valid[h] := true;
    end;
    if lfbs[i].state = DRAINING & AllGot(i) then
      ClearLfb(i);
    end;

    requests[i].pending[h] := false;
    if forall k: Half do !requests[i].pending[k] end then
      ClearRequest(i);
    end;
  end;
end;

-- FILL PATH

-- The way is chosen from the LRU bit and way lock at this moment, so any way can be taken.
-- Choice WAYS stands for no replaceable way, or allocation off when the buffer was allocated.
ruleset i: LfbId; choice: 0..WAYS do
  rule "fill write or keep"
    lfbs[i].state = FILLING & AllValid(i) & !victim.full
    & (choice = WAYS | !all_locked)
  ==>
  begin
    if choice = WAYS then
      lfbs[i].state := KEPT;
      lfbs[i].aged := false;
      lfbs[i].released := false;
    else
      alias entry: ways[choice] do
        assert !(exists w: Way do ways[w].valid & ways[w].line = lfbs[i].line end)
          "filled line already in the array";
        if entry.valid & entry.dirty then
          victim.full := true;
          victim.sent := 0;
          victim.line := entry.line;
          victim.data := entry.data;
        end;
        entry.valid := true;
        entry.line := lfbs[i].line;
        entry.data := lfbs[i].data;
        entry.dirty := lfbs[i].stored | AnyPoison(lfbs[i].data);
      end;
      Retire(i);
    end;
  end;
end;

-- KEPT BUFFERS

ruleset i: LfbId do
  rule "kept buffer ages"
    lfbs[i].state = KEPT & !lfbs[i].aged
  ==>
  begin
    lfbs[i].aged := true;
  end;

  rule "new request releases an aged kept buffer"
    lfbs[i].state = KEPT & lfbs[i].aged & !lfbs[i].released & !FreeLfb()
  ==>
  begin
    Release(i);
  end;

  rule "released kept buffer leaves through the victim line"
    lfbs[i].state = KEPT & lfbs[i].released & !victim.full
  ==>
  begin
    victim.full := true;
    victim.sent := 0;
    victim.line := lfbs[i].line;
    victim.data := lfbs[i].data;
    if FAULT = KEPT_FREE_EARLY then
      ClearLfb(i);
    else
      Retire(i);
    end;
  end;
end;

-- EVICTION

rule "eviction beat 0"
  victim.full & victim.sent = 0
==>
begin
  if eviction.active then
    error "eviction beat 0 while an eviction is half taken";
  end;
  eviction.active := true;
  eviction.line := victim.line;
  eviction.word := victim.data[0];
  victim.sent := 1;
end;

rule "eviction beat 1"
  victim.full & victim.sent = 1
==>
begin
  if !eviction.active | eviction.line != victim.line then
    error "eviction beat 1 without its beat 0";
  end;
  memory[victim.line][0] := eviction.word;
  memory[victim.line][1] := victim.data[1];
  ClearEviction();
  ClearVictim();
end;

-- SETTINGS

rule "lock both ways"
  !all_locked
==>
begin
  all_locked := true;
end;

-- RESET

-- rst_n clears the block and, by the integration rule, the channels of the bus interface unit.
-- Dirty data is lost, so memory's words become the newest.
rule "rst_n"
  true
==>
begin
  for w: Way do
    ClearWay(w);
  end;
  for i: LfbId do
    ClearLfb(i);
  end;
  ClearVictim();
  if FAULT != BIU_KEEPS_TRANSFERS then
    for i: LfbId do
      ClearRequest(i);
    end;
    ClearEviction();
  end;
  for x: Line do
    for h: Half do
      if memory[x][h] = STALE then
        memory[x][h] := FRESH;
      end;
    end;
  end;
end;

-- OWNERSHIP

invariant "one matching buffer per line"
  forall i: LfbId do forall j: LfbId do
    i = j | !Matching(i) | !Matching(j) | lfbs[i].line != lfbs[j].line
  end end;

invariant "a line in one way at most"
  forall v: Way do forall w: Way do
    v = w | !ways[v].valid | !ways[w].valid | ways[v].line != ways[w].line
  end end;

invariant "a line in the array has no matching buffer"
  forall i: LfbId do
    !Matching(i) | !HitWay(lfbs[i].line)
  end;

invariant "a line in the victim line is not in the array"
  !victim.full | !HitWay(victim.line);

-- DATA

-- The newest value of every word survives somewhere, or was replaced by poison.
invariant "no store is lost"
  forall x: Line do forall h: Half do
    (memory[x][h] != STALE)
    | (exists w: Way do ways[w].valid & ways[w].line = x & ways[w].data[h] != STALE end)
    | (exists i: LfbId do
         (Matching(i) | (lfbs[i].state = KEPT)) & lfbs[i].line = x
         & lfbs[i].valid[h] & lfbs[i].data[h] != STALE end)
    | (victim.full & victim.line = x & victim.data[h] != STALE)
    | (eviction.active & eviction.line = x & h = 0 & eviction.word != STALE)
  end end;

-- PROGRESS

liveness "every buffer is freed and the victim line drains"
  (forall i: LfbId do lfbs[i].state = FREE end)
  & !victim.full
  & (forall i: LfbId do !requests[i].busy end);
