-- kvu_engine lookup pipeline, cycle by cycle

const
  -- Compact engine: a PUT or DELETE that owns an entry keeps its key in its
  -- retry row until the entry is released, and the key check reads that row
  -- KEY_DELAY cycles after the header beat. The engine waits four cycles, the
  -- distance from a stage 3 grant to stage 6. Here stage 3 takes one cycle
  -- and stage 6 is folded into stage 5, so that distance is two.
  KEY_IN_ROW: false;
  KEY_DELAY: 2;

  ENTRY_COUNT: 2;
  ROW_COUNT: KEY_IN_ROW ? ENTRY_COUNT + 1 : 2;
  PERSIST_DEPTH: 3;
  SLOT_COUNT: 2;
  REQUEST_COUNT: 4;
  VERSION_COUNT: 4;
  RETRY_LIMIT: 1;

  -- Rule changes that the models forced. Setting one to false restores the
  -- rule as first written and brings back its counterexample.
  ENTRY_WAIT_FIRST: true;
  REMATCH_ENTRY_WAIT: true;
  MATCH_ALL_PERSIST: true;
  JOIN_AT_RELEASE: true;
  SERVE_ENTRY_WAIT: true;
  RESERVE_PERSIST: true;

  -- preloaded record of bucket A
  RECORD_1: REQUEST_COUNT + 1;

type
  EntryId: 0..ENTRY_COUNT-1;
  EntryRef: 0..ENTRY_COUNT;
  RequestId: 0..REQUEST_COUNT-1;
  RequestCount: 0..REQUEST_COUNT;
  RowCount: 0..ROW_COUNT;
  RowId: scalarset(ROW_COUNT);
  KeyDelay: 0..KEY_DELAY;
  SlotPos: 0..SLOT_COUNT-1;
  SlotRef: 0..SLOT_COUNT;
  WayId: 0..1;
  WayRef: 0..2;
  Version: 0..VERSION_COUNT-1;
  PersistIndex: 0..PERSIST_DEPTH-1;
  PersistCount: 0..PERSIST_DEPTH;
  RetryCount: 0..RETRY_LIMIT+1;
  Pointer: 0..REQUEST_COUNT+1;

  Bucket: enum { BUCKET_A, BUCKET_B };
  Key: enum { KEY_0, KEY_1, KEY_2 };
  Opcode: enum { OP_GET, OP_PUT, OP_DELETE };
  Status: enum { ST_OK, ST_NOT_FOUND, ST_FULL, ST_RETRY_LIMIT };

  Kind: enum { GET_A, PUT_0, PUT_1, DELETE_0, DELETE_1, GET_B, PUT_2, DELETE_2 };

  Word: record
    version: Version;
    pointer: Pointer;
  end;

  Slots: array [SlotPos] of Word;

  Way: record
    tag: Bucket;
    valid: array [SlotPos] of boolean;
    slot: Slots;
  end;

  Cache: array [WayId] of Way;

  -- what stage 5 learns about one bucket from a stage 3 read
  View: record
    way: WayRef;
    valid: array [SlotPos] of boolean;
    slot: Slots;
  end;

  Request: record
    op: Opcode;
    key: Key;
    retries: RetryCount;
    logDone: boolean;
  end;

  Completion: record
    request: RequestId;
    status: Status;
    pos: SlotPos;
    word: Word;
    more: boolean;
  end;

  WaitList: record
    item: array [RequestId] of RequestId;
    count: RequestCount;
  end;

  EntryState: enum { REISSUE, IN_PIPE, FILL_BLOCKED, FILL_WAIT, FILL_READY,
                     HEADER_WAIT, KEY_WAIT, COMMIT_WAIT, DONE };

  Entry: record
    owner: RequestId;
    state: EntryState;
    way: WayId;
    present: boolean;
    next: SlotRef;
    target: SlotPos;
    view: Slots;
    fill: Slots;
    readOut: boolean;
    row: RowId;
    keyDelay: KeyDelay;
    result: Completion;
    waiters: WaitList;
  end;

  -- retry row as seen by the key check (holder undefined: free)
  Row: record
    holder: RequestId;
    key: Key;
  end;

  -- stage 4 and stage 5 registers
  Stage: record
    request: RequestId;
    owned: boolean;
    entry: EntryId;
    stale: boolean;
    view: View;
  end;

  PersistKind: enum { WRITE, MARKER };

  PersistEntry: record
    kind: PersistKind;
    bucket: Bucket;
    request: RequestId;
    pos: SlotPos;
    word: Word;
    answered: boolean;
    completion: Completion;
  end;

var
  memory: array [Bucket] of Slots;
  cache: Cache;
  replace: WayId;

  request: array [RequestId] of Request;
  recordKey: array [RequestId] of Key;
  issued: RequestCount;
  front: RequestCount;
  rowsFree: RowCount;
  row: array [RowId] of Row;
  rowWritten: boolean;

  entry: array [EntryId] of Entry;
  entryWait: WaitList;

  stage4: Stage;
  stage5: Stage;

  persist: array [PersistIndex] of PersistEntry;
  persistCount: PersistCount;
  persistReserved: PersistCount;

  reference: array [Bucket] of Slots;
  finished: boolean;

-- keys, records and buckets

function BucketOf(k: Key): Bucket;
begin
  if k = KEY_2 then return BUCKET_B; endif;
  return BUCKET_A;
end;

function RecordKey(p: Pointer): Key;
begin
  if p = RECORD_1 then return KEY_1; endif;
  return recordKey[p - 1];
end;

function RequestBucket(r: RequestId): Bucket;
begin
  return BucketOf(request[r].key);
end;

function KeySlot(s: Slots; k: Key): SlotRef;
begin
  for p: SlotPos do
    if s[p].pointer != 0 then
      if RecordKey(s[p].pointer) = k then return p; endif;
    endif;
  endfor;
  return SLOT_COUNT;
end;

function FirstEmpty(s: Slots): SlotRef;
begin
  for p: SlotPos do
    if s[p].pointer = 0 then return p; endif;
  endfor;
  return SLOT_COUNT;
end;

-- one fingerprint for every key, so any used slot is a candidate
function FirstCandidate(s: Slots; from: SlotRef): SlotRef;
begin
  for p: SlotPos do
    if p >= from & s[p].pointer != 0 then return p; endif;
  endfor;
  return SLOT_COUNT;
end;

function Bump(v: Version): Version;
begin
  return (v + 1) % VERSION_COUNT;
end;

function GetResult(r: RequestId; s: Slots): Completion;
var c: Completion;
begin
  c.request := r;
  for p: SlotPos do
    if s[p].pointer != 0 then
      if isundefined(c.status) then
        c.status := ST_OK;
        c.pos := p;
        c.word := s[p];
        c.more := false;
      else
        c.more := true;
      endif;
    endif;
  endfor;
  if isundefined(c.status) then c.status := ST_NOT_FOUND; endif;
  return c;
end;

function Plain(r: RequestId; status: Status): Completion;
var c: Completion;
begin
  c.request := r;
  c.status := status;
  return c;
end;

-- wait lists

procedure Append(var list: WaitList; r: RequestId);
begin
  list.item[list.count] := r;
  list.count := list.count + 1;
end;

procedure Pop(var list: WaitList);
begin
  for i: RequestId do
    if i + 1 < list.count then list.item[i] := list.item[i + 1]; endif;
  endfor;
  list.count := list.count - 1;
  undefine list.item[list.count];
end;

-- retry rows

function KeyInRow(r: RequestId): boolean;
begin
  return KEY_IN_ROW & request[r].op != OP_GET;
end;

function HasRow(r: RequestId): boolean;
begin
  return exists i: RowId do
    !isundefined(row[i].holder) & row[i].holder = r
  endexists;
end;

function RowOf(r: RequestId): RowId;
begin
  for i: RowId do
    if !isundefined(row[i].holder) then
      if row[i].holder = r then return i; endif;
    endif;
  endfor;
  error "request without a row";
end;

-- Rows are a scalarset, so taking any free one stands for every choice of
-- the free list.
procedure TakeRow(r: RequestId);
var taken: boolean;
begin
  rowsFree := rowsFree - 1;
  if KEY_IN_ROW then
    taken := false;
    for i: RowId do
      if !taken & isundefined(row[i].holder) then
        row[i].holder := r;
        taken := true;
      endif;
    endfor;
    if !taken then error "admission without a free row"; endif;
  endif;
end;

procedure FreeRow(r: RequestId);
begin
  rowsFree := rowsFree + 1;
  if KEY_IN_ROW then
    if !HasRow(r) then error "row freed twice"; endif;
    undefine row[RowOf(r)];
  endif;
end;

-- the context goes into the row at stage 6
procedure WriteRow(r: RequestId);
begin
  if KEY_IN_ROW then
    row[RowOf(r)].key := request[r].key;
    rowWritten := true;
  endif;
end;

-- cache

function FindWay(c: Cache; b: Bucket): WayRef;
begin
  for w: WayId do
    if !isundefined(c[w].tag) then
      if c[w].tag = b then return w; endif;
    endif;
  endfor;
  return 2;
end;

function ViewOf(c: Cache; b: Bucket): View;
var v: View;
begin
  v.way := FindWay(c, b);
  if v.way = 2 then
    for p: SlotPos do v.valid[p] := false; endfor;
  else
    v.valid := c[v.way].valid;
    for p: SlotPos do
      if v.valid[p] then v.slot[p] := c[v.way].slot[p]; endif;
    endfor;
  endif;
  return v;
end;

function SameView(x: View; y: View): boolean;
begin
  if x.way != y.way then return false; endif;
  for p: SlotPos do
    if x.valid[p] != y.valid[p] then return false; endif;
    if x.valid[p] then
      if x.slot[p] != y.slot[p] then return false; endif;
    endif;
  endfor;
  return true;
end;

function FullView(v: View): boolean;
begin
  return v.way != 2 & forall p: SlotPos do v.valid[p] endforall;
end;

procedure ClearWay(w: WayId);
begin
  undefine cache[w];
  for p: SlotPos do cache[w].valid[p] := false; endfor;
end;

-- A tag installation moves every entry that recorded this way off it.
procedure Install(w: WayId; b: Bucket);
begin
  for e: EntryId do
    if !isundefined(entry[e].way) then
      if entry[e].way = w then entry[e].present := false; endif;
    endif;
  endfor;
  ClearWay(w);
  cache[w].tag := b;
end;

-- locks

function LockOf(b: Bucket): EntryRef;
begin
  for e: EntryId do
    if !isundefined(entry[e].owner) then
      if RequestBucket(entry[e].owner) = b then return e; endif;
    endif;
  endfor;
  return ENTRY_COUNT;
end;

function FreeEntry(): EntryRef;
begin
  for e: EntryId do
    if isundefined(entry[e].owner) then return e; endif;
  endfor;
  return ENTRY_COUNT;
end;

-- persist queue

function PersistHoldsWrite(b: Bucket): boolean;
begin
  for i: PersistIndex do
    if i < persistCount then
      if persist[i].kind = WRITE & persist[i].bucket = b then return true; endif;
    endif;
  endfor;
  return false;
end;

function PersistMatch(b: Bucket): boolean;
begin
  for i: PersistIndex do
    if i < persistCount then
      if persist[i].bucket = b & (MATCH_ALL_PERSIST | persist[i].kind = WRITE) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function PersistRoom(): boolean;
begin
  return persistCount + persistReserved < PERSIST_DEPTH;
end;

-- every older request of the bucket has taken effect or has its result queued
function OlderDecided(r: RequestId): boolean;
var b: Bucket;
    queued: boolean;
begin
  b := RequestBucket(r);
  for older: RequestId do
    if older < r & !isundefined(request[older].op) then
      if RequestBucket(older) = b then
        queued := false;
        for i: PersistIndex do
          if i < persistCount then
            if persist[i].request = older then queued := true; endif;
          endif;
        endfor;
        if !queued then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

procedure PushMarker(b: Bucket; c: Completion);
begin
  assert OlderDecided(c.request) "result queued ahead of an older request of its bucket";
  if persistCount = PERSIST_DEPTH then
    error "persist queue overflow";
  endif;
  persist[persistCount].kind := MARKER;
  persist[persistCount].bucket := b;
  persist[persistCount].request := c.request;
  persist[persistCount].completion := c;
  persistCount := persistCount + 1;
end;

function Logical(b: Bucket): Slots;
var s: Slots;
begin
  s := memory[b];
  for i: PersistIndex do
    if i < persistCount then
      if persist[i].kind = WRITE & persist[i].bucket = b then
        s[persist[i].pos] := persist[i].word;
      endif;
    endif;
  endfor;
  return s;
end;

-- completion check against the reference table

procedure Complete(c: Completion);
var r: RequestId;
    b: Bucket;
    p: SlotRef;
    expected: Completion;
begin
  r := c.request;
  b := RequestBucket(r);

  for older: RequestId do
    if older < r & !isundefined(request[older].op) then
      if RequestBucket(older) = b then
        error "completion overtakes an older request of its bucket";
      endif;
    endif;
  endfor;

  switch c.status
  case ST_RETRY_LIMIT:
    assert request[r].retries > RETRY_LIMIT "RETRY_LIMIT before the limit";

  else
    switch request[r].op
    case OP_GET:
      expected := GetResult(r, reference[b]);
      assert c.status = expected.status "GET status disagrees with the table";
      if c.status = ST_OK then
        assert c.pos = expected.pos & c.word = expected.word & c.more = expected.more
          "GET result disagrees with the table";
      endif;

    case OP_PUT:
      p := KeySlot(reference[b], request[r].key);
      if p = SLOT_COUNT then p := FirstEmpty(reference[b]); endif;
      if p = SLOT_COUNT then
        assert c.status = ST_FULL "PUT should complete FULL";
      else
        assert c.status = ST_OK "PUT should complete OK";
        assert c.pos = p "PUT wrote the wrong slot";
        assert c.word.version = Bump(reference[b][p].version) "PUT version is not old plus one";
        assert c.word.pointer = r + 1 "PUT pointer is not its own record";
        reference[b][p] := c.word;
      endif;

    case OP_DELETE:
      p := KeySlot(reference[b], request[r].key);
      if p = SLOT_COUNT then
        assert c.status = ST_NOT_FOUND "DELETE should complete NOT_FOUND";
      else
        assert c.status = ST_OK "DELETE should complete OK";
        assert c.pos = p "DELETE cleared the wrong slot";
        assert c.word.version = Bump(reference[b][p].version) & c.word.pointer = 0
          "DELETE wrote the wrong word";
        reference[b][p] := c.word;
      endif;
    endswitch;
  endswitch;

  undefine request[r];
end;

procedure Drain();
var c: Completion;
begin
  while persistCount > 0 & (persist[0].kind = MARKER | persist[0].answered) do
    undefine c;
    if persist[0].kind = MARKER then
      c := persist[0].completion;
    else
      c.request := persist[0].request;
      c.status := ST_OK;
      c.pos := persist[0].pos;
      c.word := persist[0].word;
    endif;
    for i: PersistIndex do
      if i + 1 < persistCount then persist[i] := persist[i + 1]; endif;
    endfor;
    persistCount := persistCount - 1;
    undefine persist[persistCount];
    Complete(c);
  endwhile;
end;

-- a stage 6 completion leaves behind queued results of its bucket
procedure CompleteAtStageSix(b: Bucket; c: Completion);
begin
  if PersistMatch(b) then
    PushMarker(b, c);
  else
    Complete(c);
  endif;
end;

-- entries

procedure Own(e: EntryId; r: RequestId);
var waiters: WaitList;
begin
  waiters := entry[e].waiters;
  undefine entry[e];
  entry[e].waiters := waiters;
  entry[e].owner := r;
  entry[e].state := REISSUE;
  entry[e].next := 0;
  entry[e].readOut := false;
  if KeyInRow(r) then entry[e].row := RowOf(r); endif;
end;

procedure Finish(e: EntryId; c: Completion);
begin
  entry[e].state := DONE;
  entry[e].result := c;
end;

-- The entry wait list head takes a free entry unless its bucket is locked,
-- in which case it moves to that lock's wait list.
procedure ServeEntryWait(e: EntryId);
var r: RequestId;
    holder: EntryRef;
begin
  if REMATCH_ENTRY_WAIT then
    while entryWait.count > 0 & LockOf(RequestBucket(entryWait.item[0])) != ENTRY_COUNT do
      holder := LockOf(RequestBucket(entryWait.item[0]));
      Append(entry[holder].waiters, entryWait.item[0]);
      Pop(entryWait);
    endwhile;
  endif;
  if entryWait.count > 0 then
    r := entryWait.item[0];
    Pop(entryWait);
    if !KeyInRow(r) then FreeRow(r); endif;
    Own(e, r);
  endif;
end;

-- The owner's row is freed here, and a GET that takes the entry frees its
-- own row as well.
procedure Release(e: EntryId);
var r: RequestId;
    waiters: WaitList;
begin
  if KeyInRow(entry[e].owner) then FreeRow(entry[e].owner); endif;
  if entry[e].waiters.count > 0 then
    r := entry[e].waiters.item[0];
    Pop(entry[e].waiters);
    if !KeyInRow(r) then FreeRow(r); endif;
    Own(e, r);
    return;
  endif;
  waiters := entry[e].waiters;
  undefine entry[e];
  entry[e].waiters := waiters;
  ServeEntryWait(e);
end;

-- lookup result for an entry, at stage 5
procedure EntryResult(e: EntryId; v: View);
var r: RequestId;
    b: Bucket;
    p: SlotRef;
begin
  r := entry[e].owner;
  b := RequestBucket(r);

  if !FullView(v) then
    if v.way = 2 then
      undefine entry[e].way;
      undefine entry[e].present;
    else
      entry[e].way := v.way;
      entry[e].present := true;
    endif;
    if PersistHoldsWrite(b) then
      entry[e].state := FILL_BLOCKED;
    else
      entry[e].state := FILL_WAIT;
      entry[e].readOut := true;
    endif;
    return;
  endif;

  entry[e].way := v.way;
  entry[e].present := true;
  entry[e].view := v.slot;
  switch request[r].op
  case OP_GET:
    Finish(e, GetResult(r, v.slot));

  case OP_PUT, OP_DELETE:
    p := FirstCandidate(v.slot, entry[e].next);
    if p != SLOT_COUNT then
      entry[e].target := p;
      entry[e].state := HEADER_WAIT;
      entry[e].readOut := true;
    elsif request[r].op = OP_PUT then
      p := FirstEmpty(v.slot);
      if p = SLOT_COUNT then
        Finish(e, Plain(r, ST_FULL));
      else
        entry[e].target := p;
        entry[e].state := COMMIT_WAIT;
      endif;
    else
      Finish(e, Plain(r, ST_NOT_FOUND));
    endif;
  endswitch;
end;

-- stage 3 writes

procedure FillInstall(e: EntryId);
var b: Bucket;
    w: WayId;
begin
  b := RequestBucket(entry[e].owner);
  if isundefined(entry[e].present) then
    w := replace;
    replace := 1 - replace;
  elsif !entry[e].present then
    w := replace;
    replace := 1 - replace;
  else
    w := entry[e].way;
  endif;
  Install(w, b);
  cache[w].slot := entry[e].fill;
  for p: SlotPos do cache[w].valid[p] := true; endfor;
  undefine entry[e].fill;
  undefine entry[e].way;
  undefine entry[e].present;
  entry[e].state := REISSUE;
end;

procedure Commit(e: EntryId);
var r: RequestId;
    b: Bucket;
    p: SlotPos;
    w: WayId;
    word: Word;
begin
  r := entry[e].owner;
  b := RequestBucket(r);
  p := entry[e].target;

  -- the lookup the commit rests on must still describe the bucket
  assert Logical(b) = entry[e].view "commit rests on a stale lookup";

  word.version := Bump(entry[e].view[p].version);
  word.pointer := (request[r].op = OP_PUT) ? r + 1 : 0;

  if entry[e].present then
    w := entry[e].way;
    cache[w].slot[p] := word;
  else
    w := replace;
    replace := 1 - replace;
    Install(w, b);
    cache[w].valid[p] := true;
    cache[w].slot[p] := word;
  endif;

  assert OlderDecided(r) "commit ahead of an older request of its bucket";
  persist[persistCount].kind := WRITE;
  persist[persistCount].bucket := b;
  persist[persistCount].request := r;
  persist[persistCount].pos := p;
  persist[persistCount].word := word;
  persist[persistCount].answered := false;
  persistCount := persistCount + 1;

  Release(e);
end;

function CommitReady(e: EntryId): boolean;
begin
  if isundefined(entry[e].owner) then return false; endif;
  if entry[e].state != COMMIT_WAIT then return false; endif;
  if request[entry[e].owner].op = OP_PUT & !request[entry[e].owner].logDone then return false; endif;
  return PersistRoom();
end;

function Wants(e: EntryId; s: EntryState): boolean;
begin
  if isundefined(entry[e].owner) then return false; endif;
  return entry[e].state = s;
end;

function Quiet(): boolean;
begin
  return persistCount = 0 & isundefined(stage4.request) & isundefined(stage5.request)
    & forall r: RequestId do isundefined(request[r].op) endforall;
end;

-- start: empty cache, bucket A holding key 1 in slot 1

startstate "reset"
begin
  undefine memory;
  for b: Bucket do
    for p: SlotPos do
      memory[b][p].version := 0;
      memory[b][p].pointer := 0;
    endfor;
  endfor;
  memory[BUCKET_A][1].pointer := RECORD_1;
  reference := memory;

  for w: WayId do ClearWay(w); endfor;
  replace := 0;

  undefine request;
  undefine recordKey;
  issued := 0;
  front := 0;
  rowsFree := ROW_COUNT;
  undefine row;
  rowWritten := false;

  undefine entry;
  for e: EntryId do entry[e].waiters.count := 0; endfor;
  undefine entryWait;
  entryWait.count := 0;

  undefine stage4;
  undefine stage5;

  undefine persist;
  persistCount := 0;
  persistReserved := 0;
  finished := false;
endstartstate;

-- transport: a hashed request waits at the stage 3 input

function KindOp(kind: Kind): Opcode;
begin
  switch kind
  case GET_A, GET_B: return OP_GET;
  case PUT_0, PUT_1, PUT_2: return OP_PUT;
  else return OP_DELETE;
  endswitch;
end;

function KindKey(kind: Kind): Key;
begin
  switch kind
  case PUT_1, DELETE_1: return KEY_1;
  case GET_B, PUT_2, DELETE_2: return KEY_2;
  else return KEY_0;
  endswitch;
end;

ruleset kind: Kind do
  rule "request arrives"
    issued < REQUEST_COUNT & front = issued
  ==>
  begin
    request[issued].op := KindOp(kind);
    request[issued].key := KindKey(kind);
    request[issued].retries := 0;
    if KindOp(kind) = OP_PUT then
      request[issued].logDone := false;
      recordKey[issued] := KindKey(kind);
    endif;
    issued := issued + 1;
  endrule;
endruleset;

-- the record header's key against the request key
procedure KeyCheck(e: EntryId; k: Key);
begin
  if RecordKey(entry[e].view[entry[e].target].pointer) = k then
    entry[e].state := COMMIT_WAIT;
  else
    entry[e].next := entry[e].target + 1;
    undefine entry[e].target;
    undefine entry[e].view;
    undefine entry[e].way;
    undefine entry[e].present;
    undefine entry[e].keyDelay;
    entry[e].state := REISSUE;
  endif;
end;

-- a header beat registered in this cycle
function BeatRegistered(): boolean;
begin
  for e: EntryId do
    if Wants(e, KEY_WAIT) then
      if entry[e].keyDelay = KEY_DELAY then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure ReadKey(e: EntryId);
var i: RowId;
begin
  i := entry[e].row;
  assert !isundefined(row[i].holder) "key check reads a free row";
  assert row[i].holder = entry[e].owner "key check reads a row that its owner does not hold";
  assert !isundefined(row[i].key) "key check reads a row before its context";
  assert row[i].key = request[entry[e].owner].key "key check reads another key";
  assert !rowWritten "key read meets a row write on the retry port";
  undefine entry[e].keyDelay;
  KeyCheck(e, row[i].key);
end;

-- memory, with any latency; the read channel takes one header beat a cycle

ruleset e: EntryId do
  rule "read response"
    !isundefined(entry[e].owner) & entry[e].readOut
    & !(entry[e].state = HEADER_WAIT & BeatRegistered())
  ==>
  var r: RequestId;
  begin
    r := entry[e].owner;
    entry[e].readOut := false;
    if entry[e].state = FILL_WAIT then
      entry[e].fill := memory[RequestBucket(r)];
      entry[e].state := FILL_READY;
    elsif entry[e].state = HEADER_WAIT then
      if KEY_IN_ROW then
        entry[e].state := KEY_WAIT;
        entry[e].keyDelay := KEY_DELAY;
      else
        KeyCheck(e, request[r].key);
      endif;
    else
      error "read response that the entry does not expect";
    endif;
  endrule;
endruleset;

function OldestLog(): RequestCount;
begin
  for r: RequestId do
    if !isundefined(request[r].logDone) then
      if !request[r].logDone then return r; endif;
    endif;
  endfor;
  return REQUEST_COUNT;
end;

rule "log write answered"
  OldestLog() != REQUEST_COUNT
==>
begin
  request[OldestLog()].logDone := true;
endrule;

function OldestUnanswered(): PersistCount;
begin
  for i: PersistIndex do
    if i < persistCount then
      if persist[i].kind = WRITE then
        if !persist[i].answered then return i; endif;
      endif;
    endif;
  endfor;
  return PERSIST_DEPTH;
end;

rule "write-through answered"
  OldestUnanswered() != PERSIST_DEPTH
==>
var i: PersistIndex;
begin
  i := OldestUnanswered();
  memory[persist[i].bucket][persist[i].pos] := persist[i].word;
  persist[i].answered := true;
  Drain();
endrule;

-- one clock cycle of stages 3 to 6

rule "clock"
  !(issued = REQUEST_COUNT & Quiet())
==>
var old: array [EntryId] of Entry;
    oldEntryWait: WaitList;
    wrote: boolean;
    pushed: boolean;
    winner: EntryRef;
    read: Stage;
    s: Stage;
    r: RequestId;
    b: Bucket;
    stale: boolean;
    holder: EntryRef;
    e: EntryRef;
    beat: boolean;
begin
  -- stage 5 matches against the table as registered
  old := entry;
  oldEntryWait := entryWait;
  wrote := false;
  pushed := false;
  undefine read;

  -- No request that may write its row at stage 6 enters stage 3 in the cycle
  -- of a header beat, so that the row write cannot meet the key read.
  beat := BeatRegistered();

  -- stage 3 port: fill install, commit, entry reissue, new request
  winner := ENTRY_COUNT;
  for i: EntryId do
    if winner = ENTRY_COUNT & Wants(i, FILL_READY) then winner := i; endif;
  endfor;
  if winner != ENTRY_COUNT then
    FillInstall(winner);
    wrote := true;
  else
    for i: EntryId do
      if winner = ENTRY_COUNT & CommitReady(i) then winner := i; endif;
    endfor;
    if winner != ENTRY_COUNT then
      Commit(winner);
      wrote := true;
      pushed := true;
    else
      for i: EntryId do
        if winner = ENTRY_COUNT & Wants(i, REISSUE) then winner := i; endif;
      endfor;
      if winner != ENTRY_COUNT then
        entry[winner].state := IN_PIPE;
        read.request := entry[winner].owner;
        read.owned := true;
        read.entry := winner;
        read.stale := false;
        read.view := ViewOf(cache, RequestBucket(entry[winner].owner));
      elsif front < issued & rowsFree > 0 & (!RESERVE_PERSIST | PersistRoom()) & !beat then
        TakeRow(front);
        if RESERVE_PERSIST then persistReserved := persistReserved + 1; endif;
        read.request := front;
        read.owned := false;
        read.stale := false;
        read.view := ViewOf(cache, RequestBucket(front));
        front := front + 1;
      endif;
    endif;
  endif;

  -- one completion marker from an entry when no commit took the queue
  if !pushed then
    winner := ENTRY_COUNT;
    for i: EntryId do
      if winner = ENTRY_COUNT & Wants(i, DONE) & PersistRoom() then winner := i; endif;
    endfor;
    if winner != ENTRY_COUNT then
      PushMarker(RequestBucket(entry[winner].owner), entry[winner].result);
      Release(winner);
    endif;
  endif;

  -- a fill that waited for a write-through looks up again
  for i: EntryId do
    if Wants(i, FILL_BLOCKED) then
      if !PersistHoldsWrite(RequestBucket(entry[i].owner)) then entry[i].state := REISSUE; endif;
    endif;
  endfor;

  -- stage 5: a write to the set in this cycle or the last makes the lookup stale
  s := stage5;
  if !isundefined(s.request) then
    r := s.request;
    b := RequestBucket(r);
    stale := s.stale | wrote;
    if !stale then
      assert SameView(ViewOf(cache, b), s.view) "lookup used after a write to its bucket";
    endif;

    if s.owned then
      if stale then
        request[r].retries := request[r].retries + 1;
        if request[r].retries > RETRY_LIMIT then
          Finish(s.entry, Plain(r, ST_RETRY_LIMIT));
        else
          entry[s.entry].state := REISSUE;
        endif;
      else
        EntryResult(s.entry, s.view);
      endif;

    else
      if RESERVE_PERSIST then persistReserved := persistReserved - 1; endif;
      holder := ENTRY_COUNT;
      for i: EntryId do
        if !isundefined(old[i].owner) then
          if RequestBucket(old[i].owner) = b then holder := i; endif;
        endif;
      endfor;
      e := ENTRY_COUNT;
      for i: EntryId do
        if e = ENTRY_COUNT & isundefined(old[i].owner) then e := i; endif;
      endfor;

      if ENTRY_WAIT_FIRST & oldEntryWait.count > 0 then
        WriteRow(r);
        Append(entryWait, r);

      elsif holder != ENTRY_COUNT then
        -- the lock may have been released in this very cycle
        if isundefined(entry[holder].owner) & JOIN_AT_RELEASE then
          if KeyInRow(r) then WriteRow(r); else FreeRow(r); endif;
          Own(holder, r);
        elsif LockOf(b) != ENTRY_COUNT | !JOIN_AT_RELEASE then
          WriteRow(r);
          Append(entry[holder].waiters, r);
        else
          WriteRow(r);
          Append(entryWait, r);
        endif;

      elsif oldEntryWait.count > 0 | e = ENTRY_COUNT then
        WriteRow(r);
        Append(entryWait, r);

      elsif stale then
        request[r].retries := request[r].retries + 1;
        if request[r].retries > RETRY_LIMIT then
          FreeRow(r);
          CompleteAtStageSix(b, Plain(r, ST_RETRY_LIMIT));
        else
          WriteRow(r);
          Append(entryWait, r);
        endif;

      elsif request[r].op = OP_GET & FullView(s.view) then
        FreeRow(r);
        CompleteAtStageSix(b, GetResult(r, s.view.slot));

      else
        if !isundefined(entry[e].owner) then
          error "allocated entry was taken in the same cycle";
        endif;
        if KeyInRow(r) then WriteRow(r); else FreeRow(r); endif;
        Own(e, r);
        EntryResult(e, s.view);
      endif;
    endif;
  endif;

  -- pipeline advance
  if !isundefined(stage4.request) & wrote then stage4.stale := true; endif;
  stage5 := stage4;
  stage4 := read;

  -- key reads of the row, KEY_DELAY cycles after the beat
  for i: EntryId do
    if Wants(i, KEY_WAIT) then
      if entry[i].keyDelay = 0 then
        ReadKey(i);
      else
        entry[i].keyDelay := entry[i].keyDelay - 1;
      endif;
    endif;
  endfor;

  -- a waiter for an entry takes one that is free
  if SERVE_ENTRY_WAIT & entryWait.count > 0 & FreeEntry() != ENTRY_COUNT & !beat then
    ServeEntryWait(FreeEntry());
  endif;

  rowWritten := false;
  Drain();
endrule;

-- A finished run toggles this flag, so that the deadlock check, which looks
-- for a state whose every rule leaves it unchanged, passes over it.
rule "inputs stopped"
  issued = REQUEST_COUNT & Quiet()
==>
begin
  finished := !finished;
endrule;

-- properties

invariant "one lock per bucket"
  forall e1: EntryId do forall e2: EntryId do
    (e1 != e2 & !isundefined(entry[e1].owner) & !isundefined(entry[e2].owner))
    -> RequestBucket(entry[e1].owner) != RequestBucket(entry[e2].owner)
  endforall endforall;

invariant "a free entry has no waiters"
  forall e: EntryId do
    isundefined(entry[e].owner) -> entry[e].waiters.count = 0
  endforall;

function PendingWrite(b: Bucket; p: SlotPos): PersistCount;
var found: PersistCount;
begin
  found := PERSIST_DEPTH;
  for i: PersistIndex do
    if i < persistCount then
      if persist[i].kind = WRITE & persist[i].bucket = b & persist[i].pos = p then
        found := i;
      endif;
    endif;
  endfor;
  return found;
end;

invariant "cache agrees with memory or with the newest pending write-through"
  forall w: WayId do forall p: SlotPos do
    cache[w].valid[p] ->
      (PendingWrite(cache[w].tag, p) = PERSIST_DEPTH
        ? cache[w].slot[p] = memory[cache[w].tag][p]
        : cache[w].slot[p] = persist[PendingWrite(cache[w].tag, p)].word)
  endforall endforall;

invariant "a key is stored once in a bucket"
  forall b: Bucket do forall p1: SlotPos do forall p2: SlotPos do
    p1 < p2 ->
      ((memory[b][p1].pointer != 0 & memory[b][p2].pointer != 0
         -> RecordKey(memory[b][p1].pointer) != RecordKey(memory[b][p2].pointer))
       & (reference[b][p1].pointer != 0 & reference[b][p2].pointer != 0
         -> RecordKey(reference[b][p1].pointer) != RecordKey(reference[b][p2].pointer)))
  endforall endforall endforall;

invariant "a bucket is in one way"
  (!isundefined(cache[0].tag) & !isundefined(cache[1].tag)) -> cache[0].tag != cache[1].tag;

invariant "a present entry names its own way"
  forall e: EntryId do
    (!isundefined(entry[e].owner) & !isundefined(entry[e].present))
    -> ((entry[e].present & !isundefined(cache[entry[e].way].tag))
        -> cache[entry[e].way].tag = RequestBucket(entry[e].owner))
  endforall;

invariant "memory holds the reference table when idle"
  Quiet() -> forall b: Bucket do memory[b] = reference[b] endforall;

-- retry rows

function WaitingRows(): RequestCount;
var n: RequestCount;
begin
  n := entryWait.count;
  for e: EntryId do
    n := n + entry[e].waiters.count;
    if !isundefined(entry[e].owner) then
      if KeyInRow(entry[e].owner) then n := n + 1; endif;
    endif;
  endfor;
  if !isundefined(stage4.request) then
    if !stage4.owned then n := n + 1; endif;
  endif;
  if !isundefined(stage5.request) then
    if !stage5.owned then n := n + 1; endif;
  endif;
  return n;
end;

invariant "rows free are those not held by waiters, key owners or stages 3 to 5"
  rowsFree = ROW_COUNT - WaitingRows();

function RowsHeld(): RowCount;
var n: RowCount;
begin
  n := 0;
  for i: RowId do
    if !isundefined(row[i].holder) then n := n + 1; endif;
  endfor;
  return n;
end;

-- request r holds a row with its own key
function RowHolds(r: RequestId): boolean;
var i: RowId;
begin
  if !HasRow(r) then return false; endif;
  i := RowOf(r);
  if isundefined(row[i].key) then return false; endif;
  return row[i].key = request[r].key;
end;

invariant "the row count matches the rows"
  KEY_IN_ROW -> rowsFree = ROW_COUNT - RowsHeld();

invariant "a key owner holds the row it recorded, with its key"
  forall e: EntryId do
    (KEY_IN_ROW & !isundefined(entry[e].owner))
    -> (KeyInRow(entry[e].owner)
        -> (RowHolds(entry[e].owner) & entry[e].row = RowOf(entry[e].owner)))
  endforall;

invariant "a waiting request holds its row, with its key"
  KEY_IN_ROW ->
    ((forall i: RequestId do i < entryWait.count -> RowHolds(entryWait.item[i]) endforall)
     & forall e: EntryId do forall i: RequestId do
         i < entry[e].waiters.count -> RowHolds(entry[e].waiters.item[i])
       endforall endforall);
