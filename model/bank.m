-- sizes
const
  LINES: 3;
  WAYS: 2;
  FILL_DEPTH: 2;
  WAITERS: 4;

  -- set false to check that the model catches a merge into an entry that frees
  ENTRY_FREE_RULE: true;

type
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  EntryIndex: scalarset(FILL_DEPTH);
  WaiterIndex: scalarset(WAITERS);
  EntryCount: 0..FILL_DEPTH;
  WaiterCount: 0..WAITERS;
  Age: 0..2;

  Kind: enum { Lookup, FillRead, FillWrite, WaiterReturn };

  Tag: record
    valid: boolean;
    line: Line;
  end;

  Tags: array [Way] of Tag;

  EntryState: enum { Requested, Filled, Writing, Written };

  Entry: record
    valid: boolean;
    line: Line;
    state: EntryState;
    age: Age;
  end;

  Waiter: record
    valid: boolean;
    entry: EntryIndex;
    line: Line;
    granted: boolean;
  end;

  -- stage 3 is the input register, whose cycle ends with the tag read or write
  Stage3: record
    valid: boolean;
    kind: Kind;
    line: Line;
    waiter: WaiterIndex;
  end;

  -- stage 4 holds what stage 3 read, and ends with the data read or write
  Stage4: record
    valid: boolean;
    kind: Kind;
    line: Line;
    waiter: WaiterIndex;
    entry: EntryIndex;
    read: Tags;
    victim: Way;
  end;

  Output: record
    valid: boolean;
    line: Line;
    data: Line;
  end;

var
  tags: Tags;
  lru: Way;
  data: array [Way] of Line;
  data_valid: array [Way] of boolean;
  entries: array [EntryIndex] of Entry;
  waiters: array [WaiterIndex] of Waiter;
  stage3: Stage3;
  stage4: Stage4;
  output: Output;

  -- scheduler
  entry_credits: EntryCount;
  waiter_credits: WaiterCount;
  fill_asks: EntryCount;
  second_bubble_due: boolean;

function waiters_of(e: EntryIndex): WaiterCount;
var n: WaiterCount;
begin
  n := 0;
  for w: WaiterIndex do
    if waiters[w].valid & waiters[w].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function waiter_ready(w: WaiterIndex): boolean;
begin
  return waiters[w].valid & !waiters[w].granted
         & entries[waiters[w].entry].valid & entries[waiters[w].entry].state = Written;
end;

function free_entries(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for e: EntryIndex do
    if !entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_waiters(): WaiterCount;
var n: WaiterCount;
begin
  n := 0;
  for w: WaiterIndex do
    if !waiters[w].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function lookups_in_flight(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  if stage3.valid & stage3.kind = Lookup then
    n := n + 1;
  end;
  if stage4.valid & stage4.kind = Lookup then
    n := n + 1;
  end;
  return n;
end;

procedure add_waiter(e: EntryIndex; l: Line);
var done: boolean;
begin
  done := false;
  for w: WaiterIndex do
    if !done & !waiters[w].valid then
      waiters[w].valid := true;
      waiters[w].entry := e;
      waiters[w].line := l;
      waiters[w].granted := false;
      done := true;
    end;
  end;
  assert done "lookup found no free waiter";
end;

-- one clock cycle of the bank and its scheduler

procedure cycle(grant: boolean; kind: Kind; var line: Line; var waiter: WaiterIndex; fill_arrives: boolean; fill_entry: EntryIndex);
var
  old4: Stage4;
  freeing: array [EntryIndex] of boolean;
  entry_back: EntryCount;
  waiter_back: WaiterCount;
  hit: boolean;
  way: Way;
  matched: boolean;
  done: boolean;
begin
  entry_back := 0;
  waiter_back := 0;

  -- stage 5: node at the bank output
  if output.valid then
    assert output.data = output.line "lookup returned the wrong line";
  end;
  undefine output;
  output.valid := false;

  -- entry free, from this cycle's state
  for e: EntryIndex do
    freeing[e] := entries[e].valid & entries[e].state = Written & entries[e].age = 2 & waiters_of(e) = 0;
    if ENTRY_FREE_RULE & stage4.valid & stage4.kind = Lookup then
      if freeing[e] & entries[e].line = stage4.line then
        freeing[e] := false;
      end;
    end;
  end;

  -- stage 4: compare, data read or write
  old4 := stage4;
  if stage4.valid then
    switch stage4.kind
    case Lookup:
      hit := false;
      for w: Way do
        if stage4.read[w].valid then
          if stage4.read[w].line = stage4.line then
            hit := true;
            way := w;
          end;
        end;
      end;
      if hit then
        assert data_valid[way] "hit on a way with no data";
        output.valid := true;
        output.line := stage4.line;
        output.data := data[way];
        lru := 1 - way;
        entry_back := entry_back + 1;
        waiter_back := waiter_back + 1;
      else
        matched := false;
        for e: EntryIndex do
          if entries[e].valid & entries[e].line = stage4.line then
            assert !matched "line held by two entries";
            matched := true;
            add_waiter(e, stage4.line);
          end;
        end;
        if matched then
          entry_back := entry_back + 1;
        else
          done := false;
          for e: EntryIndex do
            if !done & !entries[e].valid then
              entries[e].valid := true;
              entries[e].line := stage4.line;
              entries[e].state := Requested;
              entries[e].age := 0;
              add_waiter(e, stage4.line);
              done := true;
            end;
          end;
          assert done "lookup found no free entry";
        end;
      end;
    case FillRead:
    case FillWrite:
      data[stage4.victim] := entries[stage4.entry].line;
      data_valid[stage4.victim] := true;
      entries[stage4.entry].state := Written;
      entries[stage4.entry].age := 0;
    case WaiterReturn:
      assert waiters[stage4.waiter].valid "waiter bubble with no waiter";
      assert entries[waiters[stage4.waiter].entry].valid "waiter returned from a freed entry";
      output.valid := true;
      output.line := waiters[stage4.waiter].line;
      output.data := entries[waiters[stage4.waiter].entry].line;
      undefine waiters[stage4.waiter];
      waiters[stage4.waiter].valid := false;
      waiter_back := waiter_back + 1;
    end;
  end;
  undefine stage4;
  stage4.valid := false;

  -- stage 3: tag read, or the second fill bubble's tag write
  if stage3.valid then
    stage4.valid := true;
    stage4.kind := stage3.kind;
    switch stage3.kind
    case Lookup:
      stage4.line := stage3.line;
      stage4.read := tags;
    case FillRead:
      done := false;
      for e: EntryIndex do
        if !done & entries[e].valid & entries[e].state = Filled then
          entries[e].state := Writing;
          stage4.entry := e;
          done := true;
        end;
      end;
      assert done "fill bubble with no filled entry";
      stage4.read := tags;
    case FillWrite:
      assert old4.valid & old4.kind = FillRead "second fill bubble without the first";
      stage4.entry := old4.entry;
      if !old4.read[0].valid then
        stage4.victim := 0;
      elsif !old4.read[1].valid then
        stage4.victim := 1;
      else
        stage4.victim := lru;
      end;
      tags := old4.read;
      tags[stage4.victim].valid := true;
      tags[stage4.victim].line := entries[old4.entry].line;
      lru := 1 - stage4.victim;
    case WaiterReturn:
      stage4.waiter := stage3.waiter;
    end;
  end;
  undefine stage3;
  stage3.valid := false;

  -- scheduler grant into the bank input register
  if grant then
    stage3.valid := true;
    stage3.kind := kind;
    switch kind
    case Lookup:
      stage3.line := line;
      entry_credits := entry_credits - 1;
      waiter_credits := waiter_credits - 1;
    case FillRead:
      fill_asks := fill_asks - 1;
      second_bubble_due := true;
    case FillWrite:
      second_bubble_due := false;
    case WaiterReturn:
      stage3.waiter := waiter;
      waiters[waiter].granted := true;
    end;
  end;

  -- entries freed and written entries aged
  for e: EntryIndex do
    if freeing[e] then
      undefine entries[e];
      entries[e].valid := false;
      entry_back := entry_back + 1;
    elsif entries[e].valid & entries[e].state = Written & entries[e].age < 2 then
      entries[e].age := entries[e].age + 1;
    end;
  end;

  -- fill beats from the L1
  if fill_arrives then
    entries[fill_entry].state := Filled;
    fill_asks := fill_asks + 1;
  end;

  -- credits given back
  entry_credits := entry_credits + entry_back;
  waiter_credits := waiter_credits + waiter_back;
end;

startstate "reset"
begin
  for w: Way do
    tags[w].valid := false;
    undefine tags[w].line;
    undefine data[w];
    data_valid[w] := false;
  end;
  lru := 0;
  for e: EntryIndex do
    undefine entries[e];
    entries[e].valid := false;
  end;
  for w: WaiterIndex do
    undefine waiters[w];
    waiters[w].valid := false;
  end;
  undefine stage3;
  stage3.valid := false;
  undefine stage4;
  stage4.valid := false;
  undefine output;
  output.valid := false;
  entry_credits := FILL_DEPTH;
  waiter_credits := WAITERS;
  fill_asks := 0;
  second_bubble_due := false;
end;

-- the scheduler's choice for the cycle, and whether a fill completes in it

ruleset arrives: boolean; e: EntryIndex do
  alias fill_ok: !arrives | (entries[e].valid & entries[e].state = Requested) do

    rule "idle cycle"
      !second_bubble_due & fill_ok
    ==>
    var line: Line; waiter: WaiterIndex;
    begin
      undefine line;
      undefine waiter;
      cycle(false, Lookup, line, waiter, arrives, e);
    end;

    ruleset l: Line do
      rule "lookup granted"
        !second_bubble_due & entry_credits > 0 & waiter_credits > 0 & fill_ok
      ==>
      var line: Line; waiter: WaiterIndex;
      begin
        line := l;
        undefine waiter;
        cycle(true, Lookup, line, waiter, arrives, e);
      end;
    end;

    rule "first fill bubble granted"
      !second_bubble_due & fill_asks > 0 & fill_ok
    ==>
    var line: Line; waiter: WaiterIndex;
    begin
      undefine line;
      undefine waiter;
      cycle(true, FillRead, line, waiter, arrives, e);
    end;

    rule "second fill bubble granted"
      second_bubble_due & fill_ok
    ==>
    var line: Line; waiter: WaiterIndex;
    begin
      undefine line;
      undefine waiter;
      cycle(true, FillWrite, line, waiter, arrives, e);
    end;

    ruleset w: WaiterIndex do
      rule "waiter bubble granted"
        !second_bubble_due & waiter_ready(w) & fill_ok
      ==>
      var line: Line; waiter: WaiterIndex;
      begin
        undefine line;
        waiter := w;
        cycle(true, WaiterReturn, line, waiter, arrives, e);
      end;
    end;

  end;
end;

-- tags, data and entries

invariant "tag against data"
  forall w: Way do
    (tags[w].valid & !(stage4.valid & stage4.kind = FillWrite & stage4.victim = w))
      -> (data_valid[w] & data[w] = tags[w].line)
  end;

invariant "no line in both ways"
  !(tags[0].valid & tags[1].valid & tags[0].line = tags[1].line);

invariant "no line allocated twice"
  forall e: EntryIndex do
    forall f: EntryIndex do
      (entries[e].valid & entries[f].valid & entries[e].line = entries[f].line) -> e = f
    end
  end;

invariant "no line both cached and requested"
  forall e: EntryIndex do
    forall w: Way do
      !(entries[e].valid & entries[e].state = Requested & tags[w].valid & tags[w].line = entries[e].line)
    end
  end;

invariant "every waiter has its entry"
  forall w: WaiterIndex do
    waiters[w].valid -> (entries[waiters[w].entry].valid & entries[waiters[w].entry].line = waiters[w].line)
  end;

invariant "credits cover the tables"
  entry_credits + lookups_in_flight() <= free_entries()
  & waiter_credits + lookups_in_flight() <= free_waiters();

-- deadlock

liveness "bank drains"
  !stage3.valid & !stage4.valid & !output.valid
  & forall e: EntryIndex do !entries[e].valid end
  & forall w: WaiterIndex do !waiters[w].valid end
  & entry_credits = FILL_DEPTH & waiter_credits = WAITERS;
