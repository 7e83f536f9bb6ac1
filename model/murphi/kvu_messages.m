-- kvu_engine update protocol, message level

const
  -- Compact engine: a PUT or DELETE that owns an entry keeps its key in its
  -- retry row until the entry is released.
  KEY_IN_ROW: false;

  ENTRY_COUNT: 2;
  ROW_COUNT: KEY_IN_ROW ? ENTRY_COUNT + 1 : 2;
  PERSIST_DEPTH: 2;
  SLOT_COUNT: 2;
  REQUEST_COUNT: 4;
  VERSION_COUNT: 4;
  ERROR_BUDGET: 1;

  -- Rule changes that this model forced. Setting one to false restores the
  -- rule as first written and brings back its counterexample.
  ENTRY_WAIT_FIRST: true;
  REMATCH_ENTRY_WAIT: true;
  MATCH_ALL_PERSIST: true;
  ORDER_AFTER_WRITE_ERROR: true;

  -- preloaded records of bucket A
  RECORD_F: REQUEST_COUNT + 1;
  RECORD_1: REQUEST_COUNT + 2;

type
  EntryId: scalarset(ENTRY_COUNT);
  RequestId: 0..REQUEST_COUNT-1;
  RequestCount: 0..REQUEST_COUNT;
  RowCount: 0..ROW_COUNT;
  SlotPos: 0..SLOT_COUNT-1;
  SlotRef: 0..SLOT_COUNT;
  WayId: 0..1;
  WayRef: 0..2;
  Version: 0..VERSION_COUNT-1;
  PersistIndex: 0..PERSIST_DEPTH-1;
  PersistCount: 0..PERSIST_DEPTH;
  ErrorCount: 0..ERROR_BUDGET;
  Pointer: 0..REQUEST_COUNT+2;

  Bucket: enum { BUCKET_A, BUCKET_B, BUCKET_C };
  Key: enum { KEY_0, KEY_1, KEY_2, KEY_3, KEY_F };
  Opcode: enum { OP_GET, OP_PUT, OP_DELETE };
  Status: enum { ST_OK, ST_NOT_FOUND, ST_FULL, ST_RETRY_LIMIT, ST_ERROR };

  -- what the transport may send
  Kind: enum { GET_A, GET_A_FROM_1, PUT_0, PUT_1, DELETE_0, DELETE_1,
               GET_B, PUT_2, DELETE_2, PUT_3 };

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

  Request: record
    op: Opcode;
    key: Key;
    start: SlotPos;
    logOk: boolean;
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

  EntryState: enum { REISSUE, FILL_BLOCKED, FILL_WAIT, HEADER_WAIT, COMMIT_WAIT, DONE };

  Entry: record
    owner: RequestId;
    state: EntryState;
    way: WayId;
    present: boolean;
    next: SlotRef;
    target: SlotPos;
    version: Version;
    poisoned: boolean;
    result: Completion;
    waiters: WaitList;
  end;

  ReadKind: enum { FILL, HEADER };

  ReadRequest: record
    kind: ReadKind;
    bucket: Bucket;
    pointer: Pointer;
  end;

  PersistKind: enum { WRITE, MARKER };

  PersistEntry: record
    kind: PersistKind;
    bucket: Bucket;
    request: RequestId;
    pos: SlotPos;
    word: Word;
    answered: boolean;
    failed: boolean;
    completion: Completion;
  end;

var
  memory: array [Bucket] of Slots;
  cache: array [WayId] of Way;
  replace: WayId;

  request: array [RequestId] of Request;
  recordKey: array [RequestId] of Key;
  issued: RequestCount;
  rowsFree: RowCount;

  entry: array [EntryId] of Entry;
  entryWait: WaitList;
  readRequest: array [EntryId] of ReadRequest;

  persist: array [PersistIndex] of PersistEntry;
  persistCount: PersistCount;

  errorsLeft: ErrorCount;
  reference: array [Bucket] of Slots;
  finished: boolean;

-- keys, records and buckets

function BucketOf(k: Key): Bucket;
begin
  switch k
  case KEY_2: return BUCKET_B;
  case KEY_3: return BUCKET_C;
  else return BUCKET_A;
  endswitch;
end;

function RecordKey(p: Pointer): Key;
begin
  if p = RECORD_F then return KEY_F; endif;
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

-- every key in the model shares one fingerprint, so any used slot is a candidate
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
    if p >= request[r].start & s[p].pointer != 0 then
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

function KeyInRow(r: RequestId): boolean;
begin
  return KEY_IN_ROW & request[r].op != OP_GET;
end;

-- cache

function FindWay(b: Bucket): WayRef;
begin
  for w: WayId do
    if !isundefined(cache[w].tag) then
      if cache[w].tag = b then return w; endif;
    endif;
  endfor;
  return 2;
end;

function FullyValid(w: WayId): boolean;
begin
  return forall p: SlotPos do cache[w].valid[p] endforall;
end;

function HitsFullBucket(b: Bucket): boolean;
var w: WayRef;
begin
  w := FindWay(b);
  if w = 2 then return false; endif;
  return FullyValid(w);
end;

procedure ClearWay(w: WayId);
begin
  undefine cache[w];
  for p: SlotPos do cache[w].valid[p] := false; endfor;
end;

-- A tag installation moves every entry that recorded this way off it.
procedure Evict(w: WayId);
begin
  for e: EntryId do
    if !isundefined(entry[e].way) then
      if entry[e].way = w then entry[e].present := false; endif;
    endif;
  endfor;
end;

procedure Install(w: WayId; b: Bucket);
begin
  Evict(w);
  ClearWay(w);
  cache[w].tag := b;
end;

-- locks and persist queue

function Locked(b: Bucket): boolean;
begin
  return exists e: EntryId do
    !isundefined(entry[e].owner) & RequestBucket(entry[e].owner) = b
  endexists;
end;

function Holder(b: Bucket): EntryId;
begin
  for e: EntryId do
    if !isundefined(entry[e].owner) then
      if RequestBucket(entry[e].owner) = b then return e; endif;
    endif;
  endfor;
  error "bucket has no lock";
end;

function AnyFree(): boolean;
begin
  return exists e: EntryId do isundefined(entry[e].owner) endexists;
end;

function FreeEntry(): EntryId;
begin
  for e: EntryId do
    if isundefined(entry[e].owner) then return e; endif;
  endfor;
  error "no free entry";
end;

function PersistHoldsWrite(b: Bucket): boolean;
begin
  for i: PersistIndex do
    if i < persistCount then
      if persist[i].kind = WRITE & persist[i].bucket = b then return true; endif;
    endif;
  endfor;
  return false;
end;

function PersistHoldsAny(b: Bucket): boolean;
begin
  for i: PersistIndex do
    if i < persistCount then
      if persist[i].bucket = b then return true; endif;
    endif;
  endfor;
  return false;
end;

-- stage 6 looks up the bucket in the persist queue before a GET leaves
function PersistMatch(b: Bucket): boolean;
begin
  if MATCH_ALL_PERSIST then return PersistHoldsAny(b); endif;
  return PersistHoldsWrite(b);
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
  persist[persistCount].kind := MARKER;
  persist[persistCount].bucket := b;
  persist[persistCount].request := c.request;
  persist[persistCount].completion := c;
  persistCount := persistCount + 1;
end;

procedure PopPersist();
begin
  for i: PersistIndex do
    if i + 1 < persistCount then persist[i] := persist[i + 1]; endif;
  endfor;
  persistCount := persistCount - 1;
  undefine persist[persistCount];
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

  assert c.status != ST_RETRY_LIMIT "retry limit without a stale lookup";

  if c.status = ST_ERROR then
    assert errorsLeft < ERROR_BUDGET "ERROR without an AXI error";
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
  endif;

  undefine request[r];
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
  entry[e].poisoned := false;
end;

procedure Finish(e: EntryId; c: Completion);
begin
  entry[e].state := DONE;
  entry[e].result := c;
end;

procedure Restart(e: EntryId);
begin
  entry[e].state := REISSUE;
  entry[e].next := 0;
  undefine entry[e].way;
  undefine entry[e].present;
  undefine entry[e].target;
  undefine entry[e].version;
  undefine entry[e].result;
end;

-- The lock passes to the bucket's oldest waiter, then to the entry wait list.
-- A key owner's row is freed here, and a GET that takes the entry frees its
-- own row too.
procedure Release(e: EntryId);
var r: RequestId;
    holder: EntryId;
    waiters: WaitList;
begin
  if KeyInRow(entry[e].owner) then rowsFree := rowsFree + 1; endif;
  if entry[e].waiters.count > 0 then
    r := entry[e].waiters.item[0];
    Pop(entry[e].waiters);
    if !KeyInRow(r) then rowsFree := rowsFree + 1; endif;
    Own(e, r);
    return;
  endif;

  waiters := entry[e].waiters;
  undefine entry[e];
  entry[e].waiters := waiters;

  -- A waiter whose bucket was locked meanwhile joins that lock's list
  -- instead of taking a second lock on its bucket.
  if REMATCH_ENTRY_WAIT then
    while entryWait.count > 0 & Locked(RequestBucket(entryWait.item[0])) do
      holder := Holder(RequestBucket(entryWait.item[0]));
      Append(entry[holder].waiters, entryWait.item[0]);
      Pop(entryWait);
    endwhile;
  endif;

  if entryWait.count > 0 then
    r := entryWait.item[0];
    Pop(entryWait);
    if !KeyInRow(r) then rowsFree := rowsFree + 1; endif;
    Own(e, r);
  endif;
end;

procedure ReadFor(e: EntryId; kind: ReadKind; b: Bucket; pointer: Pointer);
begin
  if !isundefined(readRequest[e].kind) then
    error "second read outstanding on one ID";
  endif;
  readRequest[e].kind := kind;
  readRequest[e].bucket := b;
  if kind = HEADER then readRequest[e].pointer := pointer; endif;
end;

procedure Lookup(e: EntryId);
var r: RequestId;
    b: Bucket;
    w: WayRef;
    p: SlotRef;
begin
  r := entry[e].owner;
  b := RequestBucket(r);
  w := FindWay(b);

  -- miss or partly valid bucket
  if w = 2 | !FullyValid(w) then
    if PersistHoldsWrite(b) then
      entry[e].state := FILL_BLOCKED;
    else
      ReadFor(e, FILL, b, 0);
      entry[e].state := FILL_WAIT;
    endif;
    return;
  endif;

  -- hit on a fully valid bucket
  entry[e].way := w;
  entry[e].present := true;
  switch request[r].op
  case OP_GET:
    Finish(e, GetResult(r, cache[w].slot));

  case OP_PUT, OP_DELETE:
    p := FirstCandidate(cache[w].slot, entry[e].next);
    if p != SLOT_COUNT then
      entry[e].target := p;
      entry[e].version := cache[w].slot[p].version;
      ReadFor(e, HEADER, b, cache[w].slot[p].pointer);
      entry[e].state := HEADER_WAIT;
    elsif request[r].op = OP_PUT then
      p := FirstEmpty(cache[w].slot);
      if p = SLOT_COUNT then
        Finish(e, Plain(r, ST_FULL));
      else
        entry[e].target := p;
        entry[e].version := cache[w].slot[p].version;
        entry[e].state := COMMIT_WAIT;
      endif;
    else
      Finish(e, Plain(r, ST_NOT_FOUND));
    endif;
  endswitch;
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
  word.version := Bump(entry[e].version);
  word.pointer := (request[r].op = OP_PUT) ? r + 1 : 0;

  -- present: slot alone, and only while the way still holds the slot
  if entry[e].present then
    w := entry[e].way;
    if cache[w].valid[p] then cache[w].slot[p] := word; endif;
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

-- A failed write-through voids every decision taken on the cache since its
-- commit: queued results of its bucket turn to ERROR and the lock holder
-- starts its candidate search again.
procedure WriteFailed(b: Bucket);
var holder: EntryId;
begin
  for w: WayId do ClearWay(w); endfor;

  if ORDER_AFTER_WRITE_ERROR then
    for i: PersistIndex do
      if i < persistCount then
        if persist[i].kind = MARKER & persist[i].bucket = b then
          persist[i].completion := Plain(persist[i].request, ST_ERROR);
        endif;
      endif;
    endfor;

    if Locked(b) then
      holder := Holder(b);
      switch entry[holder].state
      case HEADER_WAIT:
        entry[holder].poisoned := true;
      case FILL_WAIT:
        entry[holder].next := 0;
      case DONE:
        if entry[holder].result.status != ST_ERROR then Restart(holder); endif;
      else
        Restart(holder);
      endswitch;
    endif;
  endif;
end;

-- results leave the persist queue head in order
procedure Drain();
var head: PersistEntry;
    c: Completion;
begin
  while persistCount > 0 & (persist[0].kind = MARKER | persist[0].answered) do
    head := persist[0];
    PopPersist();
    undefine c;
    if head.kind = MARKER then
      Complete(head.completion);
    elsif head.failed then
      WriteFailed(head.bucket);
      Complete(Plain(head.request, ST_ERROR));
    else
      c.request := head.request;
      c.status := ST_OK;
      c.pos := head.pos;
      c.word := head.word;
      Complete(c);
    endif;
  endwhile;
end;

function Quiet(): boolean;
begin
  return persistCount = 0
    & forall r: RequestId do isundefined(request[r].op) endforall;
end;

-- start: empty cache, bucket A preloaded one of two ways

ruleset preload: 0..1 do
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
    if preload = 1 then
      memory[BUCKET_A][0].pointer := RECORD_F;
    endif;
    reference := memory;

    for w: WayId do ClearWay(w); endfor;
    replace := 0;

    undefine request;
    undefine recordKey;
    issued := 0;
    rowsFree := ROW_COUNT;

    undefine entry;
    for e: EntryId do entry[e].waiters.count := 0; endfor;
    undefine entryWait;
    entryWait.count := 0;
    undefine readRequest;

    undefine persist;
    persistCount := 0;

    errorsLeft := ERROR_BUDGET;
    finished := false;
  endstartstate;
endruleset;

-- transport; narrowing the request mix here helps to chase a long counterexample

function Offered(kind: Kind): boolean;
begin
  return true;
end;

function KindOp(kind: Kind): Opcode;
begin
  switch kind
  case GET_A, GET_A_FROM_1, GET_B: return OP_GET;
  case PUT_0, PUT_1, PUT_2, PUT_3: return OP_PUT;
  else return OP_DELETE;
  endswitch;
end;

function KindKey(kind: Kind): Key;
begin
  switch kind
  case PUT_1, DELETE_1: return KEY_1;
  case GET_B, PUT_2, DELETE_2: return KEY_2;
  case PUT_3: return KEY_3;
  else return KEY_0;
  endswitch;
end;

-- The persist queue place that a new request reserves is used only by a GET
-- that completes behind queued results of its bucket.
function MarkerWithoutRoom(kind: Kind): boolean;
var b: Bucket;
begin
  b := BucketOf(KindKey(kind));
  if KindOp(kind) != OP_GET | Locked(b) | entryWait.count > 0 | !AnyFree() then
    return false;
  endif;
  return HitsFullBucket(b) & PersistMatch(b) & persistCount = PERSIST_DEPTH;
end;

-- A request arrives and takes its stage 5 decision in one step, in arrival
-- order, once a retry row is free. The log write of a PUT is answered at
-- once, which covers every later answer because the commit waits for it
-- anyway.
ruleset kind: Kind; logOk: boolean do
  rule "request arrives"
    Offered(kind) & issued < REQUEST_COUNT & rowsFree > 0
    & !MarkerWithoutRoom(kind)
    & (KindOp(kind) = OP_PUT | logOk)
    & (logOk | errorsLeft > 0)
  ==>
  var r: RequestId;
      b: Bucket;
      e: EntryId;
  begin
    r := issued;
    issued := issued + 1;
    request[r].op := KindOp(kind);
    request[r].key := KindKey(kind);
    request[r].start := (kind = GET_A_FROM_1) ? 1 : 0;
    if request[r].op = OP_PUT then
      request[r].logOk := logOk;
      recordKey[r] := request[r].key;
      if !logOk then errorsLeft := errorsLeft - 1; endif;
    endif;

    b := RequestBucket(r);
    if ENTRY_WAIT_FIRST & entryWait.count > 0 then
      Append(entryWait, r);
      rowsFree := rowsFree - 1;
    elsif Locked(b) then
      Append(entry[Holder(b)].waiters, r);
      rowsFree := rowsFree - 1;
    elsif entryWait.count > 0 | !AnyFree() then
      Append(entryWait, r);
      rowsFree := rowsFree - 1;
    elsif request[r].op = OP_GET & HitsFullBucket(b) then
      if PersistMatch(b) then
        PushMarker(b, GetResult(r, cache[FindWay(b)].slot));
      else
        Complete(GetResult(r, cache[FindWay(b)].slot));
      endif;
    else
      if KeyInRow(r) then rowsFree := rowsFree - 1; endif;
      e := FreeEntry();
      Own(e, r);
      Lookup(e);
    endif;
  endrule;
endruleset;

-- entries

ruleset e: EntryId do
  rule "entry reissues its lookup"
    !isundefined(entry[e].owner) & entry[e].state = REISSUE
  ==>
  begin
    Lookup(e);
  endrule;

  rule "blocked fill retries"
    !isundefined(entry[e].owner) & entry[e].state = FILL_BLOCKED
    & !PersistHoldsWrite(RequestBucket(entry[e].owner))
  ==>
  begin
    entry[e].state := REISSUE;
  endrule;

  rule "commit"
    !isundefined(entry[e].owner) & entry[e].state = COMMIT_WAIT
    & (request[entry[e].owner].op = OP_DELETE | request[entry[e].owner].logOk)
    & persistCount < PERSIST_DEPTH
    & (ORDER_AFTER_WRITE_ERROR -> !PersistHoldsWrite(RequestBucket(entry[e].owner)))
  ==>
  begin
    Commit(e);
  endrule;

  rule "log write failed"
    !isundefined(entry[e].owner) & entry[e].state = COMMIT_WAIT
    & request[entry[e].owner].op = OP_PUT & !request[entry[e].owner].logOk
  ==>
  begin
    Finish(e, Plain(entry[e].owner, ST_ERROR));
  endrule;

  rule "completion marker queued"
    !isundefined(entry[e].owner) & entry[e].state = DONE & persistCount < PERSIST_DEPTH
  ==>
  begin
    PushMarker(RequestBucket(entry[e].owner), entry[e].result);
    Release(e);
    Drain();
  endrule;

  -- memory answers the entry's read (RID = entry number)
  ruleset ok: boolean do
    rule "read response"
      !isundefined(readRequest[e].kind) & (ok | errorsLeft > 0)
    ==>
    var ask: ReadRequest;
        r: RequestId;
        w: WayRef;
    begin
      ask := readRequest[e];
      undefine readRequest[e];
      if !ok then errorsLeft := errorsLeft - 1; endif;
      if isundefined(entry[e].owner) then
        error "read response for a free entry";
      endif;
      r := entry[e].owner;

      if entry[e].state = FILL_WAIT & ask.kind = FILL then
        if !ok then
          Finish(e, Plain(r, ST_ERROR));
        else
          w := FindWay(ask.bucket);
          if w = 2 then
            w := replace;
            replace := 1 - replace;
          endif;
          Install(w, ask.bucket);
          cache[w].slot := memory[ask.bucket];
          for p: SlotPos do cache[w].valid[p] := true; endfor;
          entry[e].state := REISSUE;
        endif;

      elsif entry[e].state = HEADER_WAIT & ask.kind = HEADER then
        if !ok then
          Finish(e, Plain(r, ST_ERROR));
        elsif entry[e].poisoned then
          entry[e].poisoned := false;
          Restart(e);
        elsif RecordKey(ask.pointer) = request[r].key then
          entry[e].state := COMMIT_WAIT;
        else
          entry[e].next := entry[e].target + 1;
          undefine entry[e].target;
          undefine entry[e].version;
          undefine entry[e].way;
          undefine entry[e].present;
          entry[e].state := REISSUE;
        endif;

      else
        error "read response that the entry does not expect";
      endif;
    endrule;
  endruleset;
endruleset;

-- slot write-throughs (ID 63): AW, W and B of the oldest in one step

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

ruleset ok: boolean do
  rule "write-through answered"
    OldestUnanswered() != PERSIST_DEPTH & (ok | errorsLeft > 0)
  ==>
  var i: PersistIndex;
  begin
    i := OldestUnanswered();
    if ok then
      memory[persist[i].bucket][persist[i].pos] := persist[i].word;
    else
      errorsLeft := errorsLeft - 1;
    endif;
    persist[i].answered := true;
    persist[i].failed := !ok;
    Drain();
  endrule;
endruleset;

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

function RowsHeld(): RequestCount;
var n: RequestCount;
begin
  n := entryWait.count;
  for e: EntryId do
    n := n + entry[e].waiters.count;
    if !isundefined(entry[e].owner) then
      if KeyInRow(entry[e].owner) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "rows free are those not held by waiters or key owners"
  rowsFree = ROW_COUNT - RowsHeld();
