-- sizes
const
  PIPES: 2;
  RAYS: 3;
  PAGES: 2;
  FRAMES: 2;
  SLOTS: 2;
  QUEUE: 3;
  MISS_NEEDS_FREE: 2;
  FAULT_NEEDS_FREE: 3;
  FROZEN: 2;
  MMU_LIMIT: 2;

  -- set false to check that the model catches the hazard each rule closes
  SAME_CYCLE_RULE: true;
  MARKED_EXCEPTION: true;

type
  Pipe: 0..PIPES-1;
  RayId: 0..RAYS-1;
  Page: 0..PAGES-1;
  Frame: 0..FRAMES-1;
  Slot: 0..SLOTS-1;
  QueueIndex: scalarset(QUEUE);
  FrozenIndex: scalarset(FROZEN);
  MmuIndex: 0..MMU_LIMIT-1;
  MmuCount: 0..MMU_LIMIT;
  QueueCount: 0..QUEUE;

  RayPhase: enum { Idle, Waiting, Notified, Spilled, Restored };

  Ray: record
    phase: RayPhase;
    page: Page;
  end;

  Mapping: record
    mapped: boolean;
    frame: Frame;
  end;

  CacheEntry: record
    valid: boolean;
    frame: Frame;
  end;

  MmuRequest: record
    page: Page;
    walked: boolean;
    fault: boolean;
    frame: Frame;
    slot: Slot;
    marked: boolean;
  end;

  FaultSlot: record
    busy: boolean;
    page: Page;
    pending: MmuCount;
  end;

  QueueState: enum { Unsent, Asked, Ready, Looking, Faulted };

  QueueEntry: record
    valid: boolean;
    ray: RayId;
    state: QueueState;
    slot: Slot;
  end;

  FrozenPhase: enum { Held, Replay, Active };

  FrozenEntry: record
    valid: boolean;
    ray: RayId;
    phase: FrozenPhase;
    slot: Slot;
    resolved: boolean;
    stack_in: boolean;
  end;

  Register: record
    valid: boolean;
    ray: RayId;
  end;

var
  rays: array [RayId] of Ray;
  mapping: array [Page] of Mapping;
  slots: array [Slot] of FaultSlot;
  mmu: array [MmuIndex] of MmuRequest;
  mmu_count: MmuCount;
  invalidate_pending: boolean;
  cache: array [Page] of CacheEntry;
  queue: array [QueueIndex] of QueueEntry;
  frozen: array [FrozenIndex] of FrozenEntry;
  stage1: array [Pipe] of Register;
  side: array [Pipe] of Register;

function pipe_of(r: RayId): Pipe;
begin
  return r % PIPES;
end;

function free_queue(): QueueCount;
var n: QueueCount;
begin
  n := 0;
  for q: QueueIndex do
    if !queue[q].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function has_queue(r: RayId): boolean;
begin
  return exists q: QueueIndex do queue[q].valid & queue[q].ray = r end;
end;

function has_frozen(r: RayId): boolean;
begin
  return exists f: FrozenIndex do frozen[f].valid & frozen[f].ray = r end;
end;

function free_frozen(): boolean;
begin
  return exists f: FrozenIndex do !frozen[f].valid end;
end;

function general_entries(): QueueCount;
var n: QueueCount;
begin
  n := 0;
  for q: QueueIndex do
    if queue[q].valid & !has_frozen(queue[q].ray) then
      n := n + 1;
    end;
  end;
  return n;
end;

function queue_page(q: QueueIndex): Page;
begin
  return rays[queue[q].ray].page;
end;

function asked_unmarked(pg: Page): boolean;
begin
  return exists i: MmuIndex do
    i < mmu_count & mmu[i].page = pg & !mmu[i].marked
  end;
end;

-- table updates

procedure free_queue_of(r: RayId);
begin
  for q: QueueIndex do
    if queue[q].valid & queue[q].ray = r then
      undefine queue[q];
      queue[q].valid := false;
    end;
  end;
end;

procedure free_frozen_of(r: RayId);
begin
  for f: FrozenIndex do
    if frozen[f].valid & frozen[f].ray = r then
      undefine frozen[f];
      frozen[f].valid := false;
    end;
  end;
end;

procedure clear_stage1(p: Pipe);
begin
  undefine stage1[p];
  stage1[p].valid := false;
end;

procedure clear_side(p: Pipe);
begin
  undefine side[p];
  side[p].valid := false;
end;

procedure ask(pg: Page);
begin
  if !asked_unmarked(pg) & mmu_count < MMU_LIMIT then
    mmu[mmu_count].page := pg;
    mmu[mmu_count].walked := false;
    mmu[mmu_count].marked := false;
    mmu_count := mmu_count + 1;
  end;
  if asked_unmarked(pg) then
    for q: QueueIndex do
      if queue[q].valid & queue[q].state = Unsent & queue_page(q) = pg then
        queue[q].state := Asked;
      end;
    end;
  end;
end;

procedure allocate(r: RayId);
var done: boolean;
begin
  done := false;
  for q: QueueIndex do
    if !done & !queue[q].valid then
      queue[q].valid := true;
      queue[q].ray := r;
      queue[q].state := Unsent;
      done := true;
    end;
  end;
  assert done "no free queue entry";
end;

procedure fault_entry(r: RayId; s: Slot);
begin
  for q: QueueIndex do
    if queue[q].valid & queue[q].ray = r then
      queue[q].state := Faulted;
      queue[q].slot := s;
    end;
  end;
end;

procedure requeue(r: RayId);
begin
  for q: QueueIndex do
    if queue[q].valid & queue[q].ray = r then
      queue[q].state := Unsent;
      undefine queue[q].slot;
    end;
  end;
  ask(rays[r].page);
end;

-- returns as the pipe sees them

procedure return_node(r: RayId; fr: Frame);
begin
  assert rays[r].phase = Waiting | rays[r].phase = Restored "node return without a fetch waiting for it";
  assert invalidate_pending | (mapping[rays[r].page].mapped & mapping[rays[r].page].frame = fr) "node read through a translation not in force";
  rays[r].phase := Idle;
  undefine rays[r].page;
end;

procedure return_stack(r: RayId);
begin
  assert rays[r].phase = Spilled "stack return for a ray whose stack was not spilled";
  rays[r].phase := Restored;
end;

procedure return_notice(r: RayId);
begin
  assert rays[r].phase = Waiting | rays[r].phase = Restored "fault notice for a ray with no fetch waiting";
  rays[r].phase := Notified;
end;

-- bank grant

procedure grant(r: RayId; fr: Frame);
begin
  return_node(r, fr);
  free_queue_of(r);
  free_frozen_of(r);
end;

-- freezing

procedure freeze(r: RayId; s: Slot);
var done: boolean;
begin
  done := false;
  for f: FrozenIndex do
    if !done & !frozen[f].valid then
      frozen[f].valid := true;
      frozen[f].ray := r;
      frozen[f].phase := Held;
      frozen[f].slot := s;
      frozen[f].resolved := false;
      frozen[f].stack_in := false;
      done := true;
    end;
  end;
  assert done "no free frozen entry";
  free_queue_of(r);
  return_notice(r);
end;

-- a replay that faults again goes back to its own entry and the pipe spills the stack again
procedure refreeze(r: RayId; s: Slot);
begin
  for f: FrozenIndex do
    if frozen[f].valid & frozen[f].ray = r then
      frozen[f].phase := Held;
      frozen[f].slot := s;
      frozen[f].resolved := false;
      frozen[f].stack_in := false;
    end;
  end;
  free_queue_of(r);
  return_notice(r);
end;

procedure resolve(s: Slot; fr: Frame);
begin
  mapping[slots[s].page].mapped := true;
  mapping[slots[s].page].frame := fr;
  undefine slots[s];
  slots[s].busy := false;
  slots[s].pending := 0;

  for f: FrozenIndex do
    if frozen[f].valid & frozen[f].phase = Held & frozen[f].slot = s then
      frozen[f].resolved := true;
    end;
  end;

  -- resolved before it was frozen: replays without a notice
  for q: QueueIndex do
    if queue[q].valid & queue[q].state = Faulted & queue[q].slot = s then
      queue[q].state := Ready;
      undefine queue[q].slot;
    end;
  end;
end;

-- stage 1 lookup with the cache as it was before this cycle's response

procedure stale_lookup(p: Pipe; was_valid: boolean; was_frame: Frame);
var r: RayId;
begin
  r := stage1[p].ray;
  clear_stage1(p);
  if was_valid then
    grant(r, was_frame);
  elsif has_queue(r) then
    for q: QueueIndex do
      if queue[q].valid & queue[q].ray = r then
        queue[q].state := Asked;
      end;
    end;
  elsif has_frozen(r) | free_queue() >= MISS_NEEDS_FREE then
    allocate(r);
    for q: QueueIndex do
      if queue[q].valid & queue[q].ray = r then
        queue[q].state := Asked;
      end;
    end;
  else
    side[p].valid := true;
    side[p].ray := r;
  end;
end;

-- the MMU and the fault buffer

procedure take_response(also_resolve: boolean; resolve_frame: Frame);
var
  pg: Page;
  fault: boolean;
  fr: Frame;
  s: Slot;
  marked: boolean;
  was_valid: boolean;
  was_frame: Frame;
  r: RayId;
  late: array [Pipe] of boolean;
begin
  pg := mmu[0].page;
  fault := mmu[0].fault;
  marked := mmu[0].marked;
  if fault then
    s := mmu[0].slot;
    slots[s].pending := slots[s].pending - 1;
  else
    fr := mmu[0].frame;
  end;
  for i: MmuIndex do
    if i + 1 < mmu_count then
      mmu[i] := mmu[i + 1];
    end;
  end;
  mmu_count := mmu_count - 1;
  undefine mmu[mmu_count];

  was_valid := cache[pg].valid;
  if was_valid then
    was_frame := cache[pg].frame;
  end;
  if !marked & !fault then
    cache[pg].valid := true;
    cache[pg].frame := fr;
  end;

  -- same-cycle stage 1 request for this page
  for p: Pipe do
    late[p] := false;
    if stage1[p].valid then
      r := stage1[p].ray;
      if rays[r].page = pg then
        if !SAME_CYCLE_RULE then
          late[p] := true;
        elsif marked & MARKED_EXCEPTION then
          -- left to its own lookup, which misses and asks again
        elsif !fault then
          clear_stage1(p);
          grant(r, fr);
        elsif has_frozen(r) then
          clear_stage1(p);
          refreeze(r, s);
        elsif has_queue(r) then
          clear_stage1(p);
          fault_entry(r, s);
        elsif free_queue() >= FAULT_NEEDS_FREE then
          clear_stage1(p);
          allocate(r);
          fault_entry(r, s);
        end;
      end;
    end;
  end;

  -- requests waiting on this page
  for q: QueueIndex do
    if queue[q].valid & queue[q].state = Asked then
      if queue_page(q) = pg then
        if marked | !fault then
          queue[q].state := Ready;
        elsif has_frozen(queue[q].ray) then
          refreeze(queue[q].ray, s);
        else
          queue[q].state := Faulted;
          queue[q].slot := s;
        end;
      end;
    end;
  end;

  for p: Pipe do
    if late[p] then
      stale_lookup(p, was_valid, was_frame);
    end;
  end;

  if also_resolve then
    resolve(s, resolve_frame);
  end;
end;

-- initial state

startstate "reset"
begin
  for r: RayId do
    rays[r].phase := Idle;
    undefine rays[r].page;
  end;
  for pg: Page do
    mapping[pg].mapped := false;
    undefine mapping[pg].frame;
    cache[pg].valid := false;
    undefine cache[pg].frame;
  end;
  mapping[0].mapped := true;
  mapping[0].frame := 0;
  for s: Slot do
    slots[s].busy := false;
    undefine slots[s].page;
    slots[s].pending := 0;
  end;
  for i: MmuIndex do
    undefine mmu[i];
  end;
  mmu_count := 0;
  invalidate_pending := false;
  for q: QueueIndex do
    undefine queue[q];
    queue[q].valid := false;
  end;
  for f: FrozenIndex do
    undefine frozen[f];
    frozen[f].valid := false;
  end;
  for p: Pipe do
    undefine stage1[p];
    stage1[p].valid := false;
    undefine side[p];
    side[p].valid := false;
  end;
end;

-- pipes

ruleset r: RayId; pg: Page do
  rule "pipe sends a fetch"
    rays[r].phase = Idle & !stage1[pipe_of(r)].valid & !side[pipe_of(r)].valid
  ==>
  begin
    rays[r].phase := Waiting;
    rays[r].page := pg;
    stage1[pipe_of(r)].valid := true;
    stage1[pipe_of(r)].ray := r;
  end;
end;

ruleset r: RayId do
  rule "pipe spills a stack"
    rays[r].phase = Notified
  ==>
  var found: boolean;
  begin
    found := false;
    for f: FrozenIndex do
      if frozen[f].valid & frozen[f].ray = r & frozen[f].phase = Held & !frozen[f].stack_in then
        frozen[f].stack_in := true;
        found := true;
      end;
    end;
    assert found "spilled stack with no frozen entry waiting for it";
    rays[r].phase := Spilled;
  end;
end;

-- stage 1

ruleset p: Pipe do
  rule "stage 1 lookup"
    stage1[p].valid
  ==>
  var r: RayId; pg: Page;
  begin
    r := stage1[p].ray;
    pg := rays[r].page;
    clear_stage1(p);
    if cache[pg].valid then
      grant(r, cache[pg].frame);
    elsif has_queue(r) then
      requeue(r);
    elsif has_frozen(r) then
      if free_queue() >= 1 then
        allocate(r);
        ask(pg);
      else
        for f: FrozenIndex do
          if frozen[f].valid & frozen[f].ray = r then
            frozen[f].phase := Replay;
          end;
        end;
      end;
    elsif free_queue() >= MISS_NEEDS_FREE then
      allocate(r);
      ask(pg);
    else
      assert !side[p].valid "side register already full";
      side[p].valid := true;
      side[p].ray := r;
    end;
  end;

  rule "side register re-enters stage 1"
    side[p].valid & !stage1[p].valid & free_queue() >= MISS_NEEDS_FREE
  ==>
  begin
    stage1[p] := side[p];
    clear_side(p);
  end;
end;

ruleset q: QueueIndex do
  rule "translated request re-enters stage 1"
    queue[q].valid & queue[q].state = Ready & !stage1[pipe_of(queue[q].ray)].valid
  ==>
  begin
    stage1[pipe_of(queue[q].ray)].valid := true;
    stage1[pipe_of(queue[q].ray)].ray := queue[q].ray;
    queue[q].state := Looking;
  end;

  rule "queue sends a request"
    queue[q].valid & queue[q].state = Unsent & mmu_count < MMU_LIMIT
  ==>
  begin
    ask(queue_page(q));
  end;

  rule "faulted request is frozen"
    queue[q].valid & queue[q].state = Faulted & free_frozen()
  ==>
  begin
    freeze(queue[q].ray, queue[q].slot);
  end;
end;

-- frozen-ray table

ruleset f: FrozenIndex do
  rule "stack returns"
    frozen[f].valid & frozen[f].phase = Held & frozen[f].resolved & frozen[f].stack_in
  ==>
  begin
    return_stack(frozen[f].ray);
    frozen[f].phase := Replay;
    frozen[f].resolved := false;
    frozen[f].stack_in := false;
    undefine frozen[f].slot;
  end;

  rule "replay enters stage 1"
    frozen[f].valid & frozen[f].phase = Replay & !stage1[pipe_of(frozen[f].ray)].valid
  ==>
  begin
    stage1[pipe_of(frozen[f].ray)].valid := true;
    stage1[pipe_of(frozen[f].ray)].ray := frozen[f].ray;
    frozen[f].phase := Active;
  end;

  rule "time-out"
    frozen[f].valid & frozen[f].phase = Held & frozen[f].stack_in & !frozen[f].resolved
  ==>
  begin
    frozen[f].resolved := true;
  end;
end;

-- MMU and fault buffer

rule "mmu walks the page table"
  exists i: MmuIndex do i < mmu_count & !mmu[i].walked end
==>
var done: boolean; pg: Page; found: boolean;
begin
  done := false;
  for i: MmuIndex do
    if !done & i < mmu_count & !mmu[i].walked then
      done := true;
      pg := mmu[i].page;
      mmu[i].walked := true;
      mmu[i].fault := !mapping[pg].mapped;
      if mapping[pg].mapped then
        mmu[i].frame := mapping[pg].frame;
      else
        found := false;
        for s: Slot do
          if !found & slots[s].busy & slots[s].page = pg then
            found := true;
            mmu[i].slot := s;
            slots[s].pending := slots[s].pending + 1;
          end;
        end;
        for s: Slot do
          if !found & !slots[s].busy then
            found := true;
            mmu[i].slot := s;
            slots[s].busy := true;
            slots[s].page := pg;
            slots[s].pending := 1;
          end;
        end;
        assert found "no free fault slot";
      end;
    end;
  end;
end;

rule "mmu response"
  mmu_count > 0 & mmu[0].walked
==>
begin
  take_response(false, 0);
end;

ruleset fr: Frame do
  rule "mmu fault response and its resolution in one cycle"
    mmu_count > 0 & mmu[0].walked & mmu[0].fault & slots[mmu[0].slot].pending = 1
  ==>
  begin
    take_response(true, fr);
  end;
end;

ruleset s: Slot; fr: Frame do
  rule "fault buffer resolves a slot"
    slots[s].busy & slots[s].pending = 0
  ==>
  begin
    resolve(s, fr);
  end;
end;

-- remapping a page, followed by an INVALIDATE write

ruleset pg: Page; fr: Frame do
  rule "page is remapped"
    mapping[pg].mapped & mapping[pg].frame != fr
  ==>
  begin
    mapping[pg].frame := fr;
    invalidate_pending := true;
  end;
end;

rule "invalidate"
  invalidate_pending
==>
begin
  for pg: Page do
    cache[pg].valid := false;
    undefine cache[pg].frame;
  end;
  for i: MmuIndex do
    if i < mmu_count then
      mmu[i].marked := true;
    end;
  end;
  invalidate_pending := false;
end;

rule "translation entry replaced"
  exists pg: Page do cache[pg].valid end
==>
begin
  for pg: Page do
    cache[pg].valid := false;
    undefine cache[pg].frame;
  end;
end;

-- ownership

invariant "one frozen entry per ray"
  forall r: RayId do
    forall f: FrozenIndex do
      forall g: FrozenIndex do
        (frozen[f].valid & frozen[g].valid & frozen[f].ray = r & frozen[g].ray = r) -> f = g
      end
    end
  end;

invariant "one queue entry per ray"
  forall r: RayId do
    forall q: QueueIndex do
      forall u: QueueIndex do
        (queue[q].valid & queue[u].valid & queue[q].ray = r & queue[u].ray = r) -> q = u
      end
    end
  end;

invariant "frozen entry for every frozen ray"
  forall r: RayId do
    (rays[r].phase = Notified | rays[r].phase = Spilled | rays[r].phase = Restored) -> has_frozen(r)
  end;

invariant "no entry outlives its fetch"
  forall r: RayId do
    rays[r].phase = Idle ->
      (!has_frozen(r) & !has_queue(r)
       & forall p: Pipe do !(stage1[p].valid & stage1[p].ray = r) & !(side[p].valid & side[p].ray = r) end)
  end;

invariant "every fetch is held somewhere"
  forall r: RayId do
    rays[r].phase != Idle ->
      (has_frozen(r) | has_queue(r)
       | exists p: Pipe do (stage1[p].valid & stage1[p].ray = r) | (side[p].valid & side[p].ray = r) end)
  end;

invariant "replay keeps its frozen entry"
  forall f: FrozenIndex do
    (frozen[f].valid & frozen[f].phase = Active) ->
      (has_queue(frozen[f].ray) | exists p: Pipe do stage1[p].valid & stage1[p].ray = frozen[f].ray end)
  end;

invariant "entry kept for replays"
  general_entries() < QUEUE;

-- deadlock, given fair resolution

liveness "every ray can finish"
  forall r: RayId do rays[r].phase = Idle end;
