-- ----------------------------------------------------------------------
-- rmu_messages.m : miss, merge, fill and replay messages
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes and rule switches
-- ======================================================================

const
  PAGES       : 2;
  ENTRIES     : 2;
  SLOTS       : 3;
  WAYS        : 2;
  FIFO_DEPTH  : 1;
  INBOX_DEPTH : 2;

  -- Each switch selects the specified rule when true. The failing
  -- variants under tests/cases/ clear one of them.
  LINGER_ON   : true;
  RESERVE_ON  : true;
  PASS_ON     : true;

type
  Page       : scalarset(PAGES);
  Entry      : scalarset(ENTRIES);
  Slot       : scalarset(SLOTS);
  Way        : 0 .. WAYS - 1;
  Kind       : enum { Descriptor, Translation };
  FifoCount  : 0 .. FIFO_DEPTH;
  InboxCount : 0 .. INBOX_DEPTH;
  Epoch      : 0 .. 1;

-- A value names the key it was read for. It turns stale when software
-- rewrites that table word.
  Value : record
    kind    : Kind;
    page    : Page;
    current : boolean;
  end;

  PacketOp : enum { LineRequest, Invalidate };

  Packet : record
    op    : PacketOp;
    kind  : Kind;
    page  : Page;
    early : boolean;
    epoch : Epoch;
  end;

-- ----------------------------------------------------------------------
-- Line slots
-- ----------------------------------------------------------------------
  SlotOp    : enum { Merged, Forward, Full, Wake, Retry };
  SlotState : enum { Idle, Looking, Searching, Parked, Queued };

  SlotMessage : record
    op    : SlotOp;
    entry : Entry;
    value : Value;
  end;

  LineSlot : record
    state   : SlotState;
    need    : Kind;
    page    : Page;
    early   : boolean;
    entry   : Entry;
    retried : boolean;
    requeue : boolean;
    inbox   : array [0 .. INBOX_DEPTH - 1] of SlotMessage;
    count   : InboxCount;
  end;

  SearchOp : enum { Search, Pass };

  SearchRequest : record
    valid : boolean;
    op    : SearchOp;
    kind  : Kind;
    page  : Page;
  end;

-- ----------------------------------------------------------------------
-- Miss table, walker and caches
-- ----------------------------------------------------------------------
  EntryState : enum { Free, Walking, Filling, Lingering };

  MissEntry : record
    state    : EntryState;
    kind     : Kind;
    page     : Page;
    value    : Value;
    waiters  : array [Slot] of boolean;
    stale    : array [Slot] of boolean;
    reserved : Slot;
  end;

  WalkOp : enum { None, WalkStart, TableRead, WalkDone, Fill, FillDone };

  WalkMessage : record
    op    : WalkOp;
    kind  : Kind;
    page  : Page;
    value : Value;
  end;

  WalkerState : enum { WalkerIdle, Reading };

  CacheWay : record
    valid : boolean;
    value : Value;
  end;

var
  inv_pending : array [Kind] of array [Page] of boolean;
  fifo        : array [0 .. FIFO_DEPTH - 1] of Packet;
  fifo_count  : FifoCount;
  epoch       : Epoch;

  slots       : array [Slot] of LineSlot;
  search      : array [Slot] of SearchRequest;

  entries     : array [Entry] of MissEntry;
  queue       : array [0 .. SLOTS - 1] of Slot;
  queue_count : 0 .. SLOTS;

  walk        : array [Entry] of WalkMessage;
  walker      : array [Entry] of WalkerState;

  cache       : array [Kind] of array [Way] of CacheWay;

-- ======================================================================
-- Messages to a slot
-- ======================================================================

procedure Push(s: Slot; op: SlotOp);
begin
  if slots[s].count = INBOX_DEPTH then
    error "slot inbox overflow";
  endif;
  undefine slots[s].inbox[slots[s].count];
  slots[s].inbox[slots[s].count].op := op;
  slots[s].count := slots[s].count + 1;
end;

procedure SendEntry(s: Slot; op: SlotOp; e: Entry);
begin
  Push(s, op);
  slots[s].inbox[slots[s].count - 1].entry := e;
end;

procedure SendValue(s: Slot; op: SlotOp; v: Value);
begin
  Push(s, op);
  slots[s].inbox[slots[s].count - 1].value := v;
end;

procedure SendWake(s: Slot; e: Entry; v: Value);
begin
  Push(s, Wake);
  slots[s].inbox[slots[s].count - 1].entry := e;
  slots[s].inbox[slots[s].count - 1].value := v;
end;

procedure PopInbox(s: Slot);
begin
  for i := 0 to INBOX_DEPTH - 2 do
    if i + 1 < slots[s].count then
      slots[s].inbox[i] := slots[s].inbox[i + 1];
    endif;
  end;
  undefine slots[s].inbox[slots[s].count - 1];
  slots[s].count := slots[s].count - 1;
end;

function Pending(s: Slot; op: SlotOp): boolean;
begin
  for i := 0 to INBOX_DEPTH - 1 do
    if i < slots[s].count then
      if slots[s].inbox[i].op = op then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- ======================================================================
-- Slot steps
-- ======================================================================

procedure CheckValue(s: Slot; v: Value);
begin
  assert v.kind = slots[s].need "value of the wrong kind";
  assert v.page = slots[s].page "value of another page";
  assert v.current | slots[s].early "stale value after an invalidate";
end;

procedure SendSearch(s: Slot; op: SearchOp);
begin
  assert !search[s].valid "search channel busy";
  search[s].valid := true;
  search[s].op := op;
  if op = Search then
    search[s].kind := slots[s].need;
    search[s].page := slots[s].page;
  endif;
end;

procedure Complete(s: Slot);
begin
  if slots[s].retried & PASS_ON then
    SendSearch(s, Pass);
  endif;
  assert slots[s].count = 0 "message left for a completed line";
  undefine slots[s];
  slots[s].state := Idle;
  slots[s].count := 0;
end;

-- A descriptor moves the line on to its translation lookup, and a
-- translation completes it.
procedure Resolve(s: Slot; v: Value);
begin
  CheckValue(s, v);
  slots[s].requeue := false;
  if slots[s].need = Descriptor then
    slots[s].need := Translation;
    slots[s].state := Looking;
  else
    Complete(s);
  endif;
end;

-- ======================================================================
-- Miss table steps
-- ======================================================================

function PopQueue(): Slot;
var head: Slot;
begin
  head := queue[0];
  for i := 0 to SLOTS - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  return head;
end;

-- The slot's reservation ends. The entry passes to the next waiter,
-- which is replayed.
procedure DropReservation(s: Slot);
var head: Slot;
begin
  for e: Entry do
    if !isundefined(entries[e].reserved) then
      if entries[e].reserved = s then
        undefine entries[e].reserved;
        if PASS_ON & queue_count > 0 then
          head := PopQueue();
          entries[e].reserved := head;
          Push(head, Retry);
        endif;
      endif;
    endif;
  end;
end;

procedure ReleaseEntry(e: Entry);
var head: Slot;
begin
  undefine entries[e];
  entries[e].state := Free;
  for s: Slot do
    entries[e].waiters[s] := false;
    entries[e].stale[s] := false;
  end;
  if queue_count > 0 then
    head := PopQueue();
    if RESERVE_ON then
      entries[e].reserved := head;
    endif;
    Push(head, Retry);
  endif;
end;

procedure Allocate(s: Slot; e: Entry; k: Kind; p: Page);
begin
  undefine entries[e].reserved;
  DropReservation(s);
  entries[e].state := Walking;
  entries[e].kind := k;
  entries[e].page := p;
  entries[e].waiters[s] := true;
  assert walk[e].op = None "walk message left on a free entry";
  walk[e].op := WalkStart;
  walk[e].kind := k;
  walk[e].page := p;
  SendEntry(s, Merged, e);
end;

function SlotBusy(): boolean;
begin
  for s: Slot do
    if slots[s].state != Idle | search[s].valid then
      return true;
    endif;
  end;
  return false;
end;

function TableBusy(): boolean;
begin
  for e: Entry do
    if entries[e].state != Free then
      return true;
    endif;
  end;
  return false;
end;

procedure PopFifo();
begin
  for i := 0 to FIFO_DEPTH - 1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

-- ======================================================================
-- Start state
-- ======================================================================

startstate
begin
  for k: Kind do
    for p: Page do
      inv_pending[k][p] := false;
    end;
    for w: Way do
      cache[k][w].valid := false;
      undefine cache[k][w].value;
    end;
  end;
  undefine fifo;
  fifo_count := 0;
  epoch := 0;
  undefine slots;
  undefine search;
  for s: Slot do
    slots[s].state := Idle;
    slots[s].count := 0;
    search[s].valid := false;
  end;
  undefine entries;
  undefine walk;
  for e: Entry do
    entries[e].state := Free;
    for s: Slot do
      entries[e].waiters[s] := false;
      entries[e].stale[s] := false;
    end;
    walk[e].op := None;
    walker[e] := WalkerIdle;
  end;
  undefine queue;
  queue_count := 0;
end;

-- ======================================================================
-- Transaction layer
-- ======================================================================

ruleset p: Page do
  rule "line request"
    fifo_count < FIFO_DEPTH
  ==>
  var ahead: Epoch;
  begin
    ahead := epoch;
    for i := 0 to FIFO_DEPTH - 1 do
      if i < fifo_count then
        if fifo[i].op = Invalidate then
          ahead := 1 - ahead;
        endif;
      endif;
    end;
    fifo[fifo_count].op := LineRequest;
    fifo[fifo_count].page := p;
    fifo[fifo_count].early := false;
    fifo[fifo_count].epoch := ahead;
    fifo_count := fifo_count + 1;
  end;

  -- Software rewrites one table word, then sends its invalidate. Every
  -- copy of the old word turns stale, and lines sent before it may use
  -- either word. Only translations are rewritten here, because
  -- descriptor invalidates take the same serialization path.
  ruleset k: Kind do
    rule "table update and invalidate"
      k = Translation & fifo_count < FIFO_DEPTH &
      forall x: Kind do forall q: Page do !inv_pending[x][q] end end
    ==>
    begin
      inv_pending[k][p] := true;
      for w: Way do
        if cache[k][w].valid then
          if cache[k][w].value.page = p then
            cache[k][w].value.current := false;
          endif;
        endif;
      end;
      for e: Entry do
        if entries[e].state != Free then
          if entries[e].kind = k & entries[e].page = p & !isundefined(entries[e].value.page) then
            entries[e].value.current := false;
          endif;
        endif;
        if walk[e].op = WalkDone | walk[e].op = Fill then
          if walk[e].value.kind = k & walk[e].value.page = p then
            walk[e].value.current := false;
          endif;
        endif;
      end;
      for s: Slot do
        if slots[s].state != Idle then
          slots[s].early := true;
          for i := 0 to INBOX_DEPTH - 1 do
            if i < slots[s].count then
              if !isundefined(slots[s].inbox[i].value.page) then
                if slots[s].inbox[i].value.kind = k & slots[s].inbox[i].value.page = p then
                  slots[s].inbox[i].value.current := false;
                endif;
              endif;
            endif;
          end;
        endif;
      end;
      for i := 0 to FIFO_DEPTH - 1 do
        if i < fifo_count then
          fifo[i].early := true;
        endif;
      end;
      fifo[fifo_count].op := Invalidate;
      fifo[fifo_count].kind := k;
      fifo[fifo_count].page := p;
      fifo_count := fifo_count + 1;
    end;
  end;
end;

-- ======================================================================
-- Issue and serialization
-- ======================================================================

ruleset s: Slot do
  rule "issue line"
    fifo_count > 0 & fifo[0].op = LineRequest & slots[s].state = Idle & !search[s].valid
  ==>
  begin
    assert fifo[0].epoch = epoch "line overtook a serializing packet";
    slots[s].state := Looking;
    slots[s].need := Descriptor;
    slots[s].page := fifo[0].page;
    slots[s].early := fifo[0].early;
    slots[s].retried := false;
    slots[s].requeue := false;
    PopFifo();
  end;
end;

rule "serializing packet takes effect"
  fifo_count > 0 & fifo[0].op = Invalidate & !SlotBusy() & !TableBusy()
==>
begin
  for w: Way do
    if cache[fifo[0].kind][w].valid then
      if cache[fifo[0].kind][w].value.page = fifo[0].page then
        cache[fifo[0].kind][w].valid := false;
        undefine cache[fifo[0].kind][w].value;
      endif;
    endif;
  end;
  inv_pending[fifo[0].kind][fifo[0].page] := false;
  epoch := 1 - epoch;
  PopFifo();
end;

-- ======================================================================
-- Lookups and fills
-- ======================================================================

-- A lookup reads the cache and either resolves the line or sends its
-- miss to the miss table.
ruleset s: Slot do
  rule "cache lookup"
    slots[s].state = Looking
  ==>
  var hit: boolean; v: Value;
  begin
    hit := false;
    for w: Way do
      if cache[slots[s].need][w].valid then
        if cache[slots[s].need][w].value.page = slots[s].page then
          hit := true;
          v := cache[slots[s].need][w].value;
        endif;
      endif;
    end;
    if hit then
      Resolve(s, v);
    else
      slots[s].state := Searching;
      SendSearch(s, Search);
    endif;
  end;
end;

-- A fill takes any invalid way, or any way when none is invalid. Lines
-- that missed before the write and have not yet searched are recorded
-- as stale readers of the entry.
ruleset e: Entry; w: Way do
  rule "cache fill"
    walk[e].op = Fill &
    (!cache[walk[e].kind][w].valid |
     forall x: Way do cache[walk[e].kind][x].valid end)
  ==>
  begin
    if entries[e].state != Filling then
      error "unexpected fill";
    endif;
    cache[walk[e].kind][w].valid := true;
    cache[walk[e].kind][w].value := walk[e].value;
    for s: Slot do
      if slots[s].state = Searching & search[s].valid then
        if search[s].kind = walk[e].kind & search[s].page = walk[e].page then
          entries[e].stale[s] := true;
        endif;
      endif;
    end;
    walk[e].op := FillDone;
    undefine walk[e].kind;
    undefine walk[e].page;
    undefine walk[e].value;
  end;
end;

-- ======================================================================
-- Line slots
-- ======================================================================

ruleset s: Slot do
  rule "slot receives"
    slots[s].count > 0
  ==>
  var m: SlotMessage;
  begin
    m := slots[s].inbox[0];
    PopInbox(s);
    switch m.op
    case Merged:
      if slots[s].state != Searching then
        error "unexpected merge answer";
      endif;
      slots[s].state := Parked;
      slots[s].entry := m.entry;

    case Forward:
      if slots[s].state != Searching then
        error "unexpected forward";
      endif;
      Resolve(s, m.value);

    case Full:
      if slots[s].state != Searching then
        error "unexpected full answer";
      endif;
      assert !slots[s].requeue "replayed waiter queued again";
      slots[s].state := Queued;

    case Wake:
      if slots[s].state != Parked then
        error "unexpected wake-up";
      endif;
      if slots[s].entry != m.entry then
        error "wake-up from another entry";
      endif;
      undefine slots[s].entry;
      Resolve(s, m.value);

    case Retry:
      if slots[s].state != Queued then
        error "unexpected retry";
      endif;
      slots[s].state := Looking;
      slots[s].retried := true;
      slots[s].requeue := true;
    endswitch;
  end;
end;

-- ======================================================================
-- Miss table
-- ======================================================================

ruleset s: Slot do
  rule "miss table search"
    search[s].valid
  ==>
  var k: Kind; p: Page; op: SearchOp; found: boolean; hit: Entry; free: Entry; own: Entry;
  begin
    undefine free;
    undefine own;
    op := search[s].op;
    if op = Search then
      k := search[s].kind;
      p := search[s].page;
    endif;
    undefine search[s];
    search[s].valid := false;

    if op = Pass then
      DropReservation(s);
    else
      if slots[s].retried then
        slots[s].retried := false;
      endif;

      found := false;
      for e: Entry do
        if entries[e].state != Free then
          if entries[e].kind = k & entries[e].page = p then
            found := true;
            hit := e;
          endif;
        endif;
      end;

      if found then
        entries[hit].stale[s] := false;
        if entries[hit].state = Walking then
          entries[hit].waiters[s] := true;
          SendEntry(s, Merged, hit);
        else
          SendValue(s, Forward, entries[hit].value);
        endif;
        DropReservation(s);
      else
        for e: Entry do
          if entries[e].state = Free then
            if isundefined(entries[e].reserved) then
              free := e;
            elsif entries[e].reserved = s then
              own := e;
            endif;
          endif;
        end;

        if !isundefined(own) then
          Allocate(s, own, k, p);
        elsif !isundefined(free) then
          assert queue_count = 0 "allocation overtook a waiting line";
          Allocate(s, free, k, p);
        else
          queue[queue_count] := s;
          queue_count := queue_count + 1;
          Push(s, Full);
        endif;
      endif;
    endif;
  end;
end;

ruleset e: Entry do
  rule "miss table receives walk result"
    walk[e].op = WalkDone
  ==>
  begin
    if entries[e].state != Walking then
      error "unexpected walk result";
    endif;
    assert walk[e].value.kind = entries[e].kind & walk[e].value.page = entries[e].page
      "walk returned another key";
    entries[e].value := walk[e].value;
    entries[e].state := Filling;
    walk[e].op := Fill;
  end;

  rule "miss table receives fill done"
    walk[e].op = FillDone
  ==>
  begin
    if entries[e].state != Filling then
      error "unexpected fill done";
    endif;
    walk[e].op := None;
    for s: Slot do
      if entries[e].waiters[s] then
        SendWake(s, e, entries[e].value);
        entries[e].waiters[s] := false;
      endif;
    end;
    entries[e].state := Lingering;
    if !LINGER_ON then
      ReleaseEntry(e);
    endif;
  end;

  -- The entry lingers until every line that missed before its fill has
  -- searched. The pipeline bounds that time by its depth.
  rule "linger ends"
    entries[e].state = Lingering & forall s: Slot do !entries[e].stale[s] end
  ==>
  begin
    ReleaseEntry(e);
  end;
end;

-- ======================================================================
-- Walker and table port
-- ======================================================================

ruleset e: Entry do
  rule "walker starts"
    walk[e].op = WalkStart
  ==>
  begin
    if walker[e] != WalkerIdle then
      error "entry owned by two walks";
    endif;
    walker[e] := Reading;
    walk[e].op := TableRead;
  end;

  -- The table word is read when its response returns.
  rule "walker receives table response"
    walk[e].op = TableRead
  ==>
  begin
    if walker[e] != Reading then
      error "unexpected table response";
    endif;
    walker[e] := WalkerIdle;
    walk[e].value.kind := walk[e].kind;
    walk[e].value.page := walk[e].page;
    walk[e].value.current := true;
    walk[e].op := WalkDone;
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "no page in two ways"
  forall k: Kind do forall w: Way do forall x: Way do
    (w != x & cache[k][w].valid & cache[k][x].valid)
      -> cache[k][w].value.page != cache[k][x].value.page
  end end end;

invariant "cache word holds its own kind"
  forall k: Kind do forall w: Way do
    cache[k][w].valid -> cache[k][w].value.kind = k
  end end;

invariant "no stale cache word without a pending invalidate"
  forall k: Kind do forall w: Way do
    cache[k][w].valid ->
      (cache[k][w].value.current | inv_pending[k][cache[k][w].value.page])
  end end;

invariant "one entry per key"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].state != Free & entries[f].state != Free)
      -> !(entries[e].kind = entries[f].kind & entries[e].page = entries[f].page)
  end end;

invariant "walk belongs to a walking entry"
  forall e: Entry do
    (walk[e].op = WalkStart | walk[e].op = TableRead | walker[e] = Reading)
      -> entries[e].state = Walking
  end;

invariant "slot waits on at most one entry"
  forall s: Slot do forall e: Entry do forall f: Entry do
    (e != f & entries[e].waiters[s]) -> !entries[f].waiters[s]
  end end end;

invariant "parked slot names its entry"
  forall s: Slot do forall e: Entry do
    (entries[e].waiters[s] & slots[s].state = Parked) -> slots[s].entry = e
  end end;

invariant "free entry is reserved while lines wait"
  RESERVE_ON ->
    (queue_count > 0 ->
       forall e: Entry do entries[e].state = Free -> !isundefined(entries[e].reserved) end);

invariant "reservation held by a replaying waiter"
  forall e: Entry do
    !isundefined(entries[e].reserved) ->
      (search[entries[e].reserved].valid | Pending(entries[e].reserved, Retry) |
       (slots[entries[e].reserved].state != Idle & slots[entries[e].reserved].retried))
  end;
