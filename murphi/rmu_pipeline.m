-- ----------------------------------------------------------------------
-- rmu_pipeline.m : miss handling in the pipeline, cycle by cycle
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes and rule switches
-- ======================================================================

-- Four stages stand for IS to RX: IS reads the descriptor cache, the
-- second stage reads the TLB, and the last one searches the miss table.
-- A fill lands at the end of the cycle after its bubble, so the last
-- stale lookup searches two cycles after the bubble and a linger of 3
-- is the least that covers it. LINGER is the depth plus one, as in the
-- full pipeline.
const
  PAGES       : 2;
  ENTRIES     : 2;
  SLOTS       : 3;
  WAYS        : 2;
  FIFO_DEPTH  : 2;
  DEPTH       : 4;
  LINGER      : 5;
  WALK_MAX    : 2;
  MAX_PASSES  : 5;
  STALL_MAX   : 12;

  -- Each switch selects the specified rule when true. The failing
  -- variants under tests/cases/ clear one of them.
  RESERVE_ON    : true;
  PASS_ON       : true;
  SERIAL_LINGER : true;

type
  Page       : 0 .. PAGES - 1;
  Entry      : 0 .. ENTRIES - 1;
  Slot       : 0 .. SLOTS - 1;
  Way        : 0 .. WAYS - 1;
  Stage      : 1 .. DEPTH - 1;
  Kind       : enum { Descriptor, Translation };
  Epoch      : 0 .. 1;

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

  SlotState : enum { Free, InFlight, Parked, Ready, Queued, Woken };

  LineSlot : record
    state   : SlotState;
    page    : Page;
    need    : Kind;
    early   : boolean;
    forward : Value;
    entry   : Entry;
    retried : boolean;
    requeue : boolean;
    passes  : 0 .. MAX_PASSES + 1;
  end;

-- one stage register: a line pass or a fill bubble
  PassKind : enum { LinePass, FillBubble };

  Pass : record
    valid      : boolean;
    kind       : PassKind;
    slot       : Slot;
    desc_done  : boolean;
    tlb_done   : boolean;
    fill_kind  : Kind;
    fill_value : Value;
  end;

  EntryState : enum { Idle, Walking, FillPending, Lingering };

  MissEntry : record
    state    : EntryState;
    kind     : Kind;
    page     : Page;
    value    : Value;
    waiters  : array [Slot] of boolean;
    age      : 0 .. WALK_MAX;
    linger   : 0 .. LINGER;
    reserved : Slot;
  end;

  CacheWay : record
    valid : boolean;
    value : Value;
  end;

var
  inv_pending : array [Kind] of array [Page] of boolean;
  fifo        : array [0 .. FIFO_DEPTH - 1] of Packet;
  fifo_count  : 0 .. FIFO_DEPTH;
  epoch       : Epoch;

  slots       : array [Slot] of LineSlot;
  stages      : array [Stage] of Pass;
  second_fill : boolean;
  fill_entry  : Entry;

  entries     : array [Entry] of MissEntry;
  queue       : array [0 .. SLOTS - 1] of Slot;
  queue_count : 0 .. SLOTS;

  cache       : array [Kind] of array [Way] of CacheWay;
  lru         : array [Kind] of Way;
  stall       : 0 .. STALL_MAX + 1;

-- ======================================================================
-- Helpers
-- ======================================================================

procedure CheckValue(s: Slot; v: Value; k: Kind);
begin
  assert v.kind = k "value of the wrong kind";
  assert v.page = slots[s].page "value of another page";
  assert v.current | slots[s].early "stale value after an invalidate";
end;

procedure CountPass(s: Slot);
begin
  if slots[s].passes <= MAX_PASSES then
    slots[s].passes := slots[s].passes + 1;
  endif;
end;

function InCache(k: Kind; p: Page): boolean;
begin
  for w: Way do
    if cache[k][w].valid then
      if cache[k][w].value.page = p then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- A lookup returns the hit way's value and makes it most recent.
function Lookup(k: Kind; p: Page; var v: Value): boolean;
begin
  for w: Way do
    if cache[k][w].valid then
      if cache[k][w].value.page = p then
        v := cache[k][w].value;
        lru[k] := 1 - w;
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- A fill takes the first invalid way, else the least recent one.
procedure Fill(k: Kind; v: Value);
var victim: Way;
begin
  victim := lru[k];
  for w := WAYS - 1 to 0 by -1 do
    if !cache[k][w].valid then
      victim := w;
    endif;
  end;
  cache[k][victim].valid := true;
  cache[k][victim].value := v;
  lru[k] := 1 - victim;
end;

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

procedure WakeHead(e: Entry);
var head: Slot;
begin
  head := PopQueue();
  if RESERVE_ON then
    entries[e].reserved := head;
  endif;
  slots[head].state := Woken;
  slots[head].retried := true;
  slots[head].requeue := true;
end;

-- The reservation ends when its line reaches RX without taking it. The
-- entry passes to the next waiter.
procedure DropReservation(s: Slot);
begin
  for e: Entry do
    if !isundefined(entries[e].reserved) then
      if entries[e].reserved = s then
        undefine entries[e].reserved;
        if PASS_ON & queue_count > 0 then
          WakeHead(e);
        endif;
      endif;
    endif;
  end;
end;

procedure FreeSlot(s: Slot);
begin
  undefine slots[s];
  slots[s].state := Free;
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

function Quiescent(): boolean;
begin
  for s: Slot do
    if slots[s].state != Free then
      return false;
    endif;
  end;
  for e: Entry do
    if entries[e].state = Walking | entries[e].state = FillPending then
      return false;
    endif;
    if SERIAL_LINGER & entries[e].state = Lingering then
      return false;
    endif;
  end;
  return true;
end;

-- Software rewrites one table word before it sends the invalidate, so
-- every copy of the old word turns stale.
procedure TableUpdate(k: Kind; p: Page);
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
    if entries[e].state = FillPending | entries[e].state = Lingering then
      if entries[e].kind = k & entries[e].page = p then
        entries[e].value.current := false;
      endif;
    endif;
  end;
  for s: Slot do
    if slots[s].state != Free then
      slots[s].early := true;
      if !isundefined(slots[s].forward.page) then
        if slots[s].forward.kind = k & slots[s].forward.page = p then
          slots[s].forward.current := false;
        endif;
      endif;
    endif;
  end;
  for g: Stage do
    if stages[g].valid then
      if stages[g].kind = FillBubble then
        if stages[g].fill_kind = k & stages[g].fill_value.page = p then
          stages[g].fill_value.current := false;
        endif;
      endif;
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

procedure AddLine(p: Page);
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

-- ======================================================================
-- RX: miss table search and allocate, one per cycle
-- ======================================================================

procedure Search(s: Slot; k: Kind; p: Page);
var found: boolean; hit: Entry; free: Entry; own: Entry;
begin
  found := false;
  undefine hit;
  undefine free;
  undefine own;
  for e: Entry do
    if entries[e].state != Idle then
      if entries[e].kind = k & entries[e].page = p then
        found := true;
        hit := e;
      endif;
    endif;
  end;

  if found then
    if entries[hit].state = Walking then
      entries[hit].waiters[s] := true;
      slots[s].state := Parked;
      slots[s].entry := hit;
    else
      slots[s].state := Ready;
      slots[s].forward := entries[hit].value;
    endif;
    if slots[s].retried then
      slots[s].retried := false;
      DropReservation(s);
    endif;
    return;
  endif;

  for e: Entry do
    if entries[e].state = Idle then
      if isundefined(entries[e].reserved) then
        free := e;
      elsif entries[e].reserved = s then
        own := e;
      endif;
    endif;
  end;
  if !isundefined(own) then
    free := own;
  endif;

  if isundefined(free) then
    assert !slots[s].requeue "replayed waiter queued again";
    queue[queue_count] := s;
    queue_count := queue_count + 1;
    slots[s].state := Queued;
    slots[s].retried := false;
    return;
  endif;

  assert queue_count = 0 | !isundefined(own) "allocation overtook a waiting line";
  assert !InCache(k, p) "second walk for a cached page";
  undefine entries[free].reserved;
  if slots[s].retried then
    slots[s].retried := false;
    DropReservation(s);
  endif;
  entries[free].state := Walking;
  entries[free].kind := k;
  entries[free].page := p;
  entries[free].age := 0;
  entries[free].waiters[s] := true;
  slots[s].state := Parked;
  slots[s].entry := free;
end;

procedure Receive(g: Pass);
var s: Slot;
begin
  s := g.slot;
  if !g.desc_done then
    Search(s, Descriptor, slots[s].page);
  elsif !g.tlb_done then
    slots[s].need := Translation;
    Search(s, Translation, slots[s].page);
  else
    if slots[s].retried & PASS_ON then
      DropReservation(s);
    endif;
    FreeSlot(s);
  endif;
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
    lru[k] := 0;
  end;
  undefine fifo;
  fifo_count := 0;
  epoch := 0;
  for s: Slot do
    undefine slots[s];
    slots[s].state := Free;
  end;
  for g: Stage do
    undefine stages[g];
    stages[g].valid := false;
  end;
  second_fill := false;
  undefine fill_entry;
  for e: Entry do
    undefine entries[e];
    entries[e].state := Idle;
    for s: Slot do
      entries[e].waiters[s] := false;
    end;
  end;
  undefine queue;
  queue_count := 0;
  stall := 0;
end;

-- ======================================================================
-- One core cycle
-- ======================================================================

-- The arrival (none, a line request, or a table update with its
-- invalidate) and the walk response are the cycle's inputs. A walk
-- answers one or WALK_MAX cycles after it starts, one response a cycle.
ruleset arrival: 0 .. 3 * PAGES; response: 0 .. ENTRIES do
  rule "clock"
    (arrival = 0 | fifo_count < FIFO_DEPTH) &
    (arrival <= PAGES |
     forall k: Kind do forall q: Page do !inv_pending[k][q] end end) &
    (response = 0 |
     (entries[response - 1].state = Walking & entries[response - 1].age >= 1)) &
    (response != 0 |
     forall e: Entry do !(entries[e].state = Walking & entries[e].age = WALK_MAX) end)
  ==>
  var issued: Pass; v: Value; s: Slot; chosen: boolean; last: Pass; e: Entry;
  begin
    undefine issued;
    issued.valid := false;
    chosen := false;

    -- IS: second descriptor bubble, fill bubble, replay, FIFO head
    if second_fill then
      Fill(Descriptor, entries[fill_entry].value);
      second_fill := false;
      undefine fill_entry;
      chosen := true;
    endif;

    if !chosen then
      for f: Entry do
        if !chosen & entries[f].state = FillPending then
          chosen := true;
          entries[f].state := Lingering;
          entries[f].linger := LINGER;
          for w: Slot do
            if entries[f].waiters[w] then
              entries[f].waiters[w] := false;
              slots[w].state := Ready;
              slots[w].forward := entries[f].value;
              undefine slots[w].entry;
            endif;
          end;
          if entries[f].kind = Descriptor then
            second_fill := true;
            fill_entry := f;
          else
            issued.valid := true;
            issued.kind := FillBubble;
            issued.fill_kind := Translation;
            issued.fill_value := entries[f].value;
          endif;
        endif;
      end;
    endif;

    if !chosen then
      for r: Slot do
        if !chosen & (slots[r].state = Ready | slots[r].state = Woken) then
          chosen := true;
          s := r;
        endif;
      end;
      if !chosen & fifo_count > 0 then
        if fifo[0].op = LineRequest then
          for r: Slot do
            if !chosen & slots[r].state = Free then
              chosen := true;
              s := r;
            endif;
          end;
          if chosen then
            assert fifo[0].epoch = epoch "line overtook a serializing packet";
            slots[s].page := fifo[0].page;
            slots[s].need := Descriptor;
            slots[s].early := fifo[0].early;
            slots[s].retried := false;
            slots[s].requeue := false;
            slots[s].passes := 0;
            PopFifo();
          endif;
        elsif Quiescent() then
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
        endif;
      endif;

      if chosen then
        CountPass(s);
        issued.valid := true;
        issued.kind := LinePass;
        issued.slot := s;
        issued.tlb_done := false;
        if slots[s].need = Translation then
          issued.desc_done := true;
        elsif slots[s].state = Ready then
          CheckValue(s, slots[s].forward, Descriptor);
          slots[s].requeue := false;
          undefine slots[s].forward;
          issued.desc_done := true;
        else
          issued.desc_done := Lookup(Descriptor, slots[s].page, v);
          if issued.desc_done then
            CheckValue(s, v, Descriptor);
            slots[s].requeue := false;
          endif;
        endif;
        slots[s].state := InFlight;
      endif;
    endif;

    -- Second stage: TLB read, or TLB fill write
    if stages[1].valid then
      if stages[1].kind = FillBubble then
        Fill(Translation, stages[1].fill_value);
      elsif stages[1].desc_done then
        s := stages[1].slot;
        if !isundefined(slots[s].forward.page) then
          CheckValue(s, slots[s].forward, Translation);
          undefine slots[s].forward;
          stages[1].tlb_done := true;
        else
          stages[1].tlb_done := Lookup(Translation, slots[s].page, v);
          if stages[1].tlb_done then
            CheckValue(s, v, Translation);
          endif;
        endif;
      endif;
    endif;

    -- RX
    last := stages[DEPTH - 1];
    if last.valid then
      if last.kind = LinePass then
        Receive(last);
      endif;
    endif;

    -- Linger ends and releases
    for f: Entry do
      if entries[f].state = Lingering then
        if entries[f].linger <= 1 then
          undefine entries[f];
          entries[f].state := Idle;
          for w: Slot do
            entries[f].waiters[w] := false;
          end;
          if queue_count > 0 then
            WakeHead(f);
          endif;
        else
          entries[f].linger := entries[f].linger - 1;
        endif;
      endif;
    end;

    -- Walks
    for f: Entry do
      if entries[f].state = Walking & entries[f].age < WALK_MAX then
        entries[f].age := entries[f].age + 1;
      endif;
    end;
    if response != 0 then
      e := response - 1;
      entries[e].state := FillPending;
      undefine entries[e].age;
      entries[e].value.kind := entries[e].kind;
      entries[e].value.page := entries[e].page;
      entries[e].value.current := true;
    endif;

    -- Shift
    for g := DEPTH - 1 to 2 by -1 do
      stages[g] := stages[g - 1];
    end;
    stages[1] := issued;
    if !issued.valid then
      undefine stages[1];
      stages[1].valid := false;
    endif;

    -- Stall count
    -- Cycles with lines open and no pass in the pipeline and no walk
    -- answer are counted. Waiting lines may sit through a walk and a
    -- linger, so the bound is the sum of those times and the depth.
    if issued.valid | second_fill | response != 0 |
       exists g: Stage do stages[g].valid end |
       forall r: Slot do slots[r].state = Free end then
      stall := 0;
    elsif stall <= STALL_MAX then
      stall := stall + 1;
    endif;

    -- Inputs
    if arrival >= 1 & arrival <= PAGES then
      AddLine(arrival - 1);
    elsif arrival > 2 * PAGES then
      TableUpdate(Descriptor, arrival - 2 * PAGES - 1);
    elsif arrival > PAGES then
      TableUpdate(Translation, arrival - PAGES - 1);
    endif;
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

invariant "no stale cache word without a pending invalidate"
  forall k: Kind do forall w: Way do
    cache[k][w].valid ->
      (cache[k][w].value.current | inv_pending[k][cache[k][w].value.page])
  end end;

invariant "one entry per key"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].state != Idle & entries[f].state != Idle)
      -> !(entries[e].kind = entries[f].kind & entries[e].page = entries[f].page)
  end end;

invariant "slot waits on at most one entry"
  forall s: Slot do forall e: Entry do forall f: Entry do
    (e != f & entries[e].waiters[s]) -> !entries[f].waiters[s]
  end end end;

invariant "parked slot and its entry agree"
  forall s: Slot do
    slots[s].state = Parked ->
      ((entries[slots[s].entry].state = Walking | entries[slots[s].entry].state = FillPending) &
       entries[slots[s].entry].waiters[s])
  end;

invariant "free entry is reserved while lines wait"
  RESERVE_ON ->
    (queue_count > 0 ->
       forall e: Entry do entries[e].state = Idle -> !isundefined(entries[e].reserved) end);

invariant "reservation held by a replaying waiter"
  forall e: Entry do
    !isundefined(entries[e].reserved) ->
      (slots[entries[e].reserved].state != Free & slots[entries[e].reserved].retried)
  end;

invariant "bounded passes per line"
  forall s: Slot do slots[s].state != Free -> slots[s].passes <= MAX_PASSES end;

invariant "bounded stall"
  stall <= STALL_MAX;
