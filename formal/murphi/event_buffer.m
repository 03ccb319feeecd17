-- Event buffer slot ownership

const
  SLOTS: 2;
  GENERATIONS: 3;
  RESETS: 3;

  -- fault to plant, 0 for the adopted rules
  FAULT: 0;
  FAULT_SPLIT_WINDOW: 1;
  FAULT_ANY_READOUT_ORDER: 2;
  FAULT_CORE_RESET_FREES_SYS_SLOTS: 3;
  FAULT_SYS_RESET_KEEPS_SLOTS: 4;
  FAULT_BX_RESET_KEEPS_SLOTS: 5;
  FAULT_SYS_RESET_MISSED_IN_CORE_RESET: 6;
  FAULT_BX_KEEPS_WINDOWS: 7;
  FAULT_DECISION_LOST_IN_BX_RESET: 8;
  FAULT_WRITE_ADDRESS_LAGS: 9;
  FAULT_REFUSED_DECISION_WAITS: 10;
  FAULT_HANDOVER_IN_CORE_RESET: 11;

type
  Slot: scalarset(SLOTS);
  -- room for the stale entries that some planted faults leave behind
  Position: 0 .. 2 * SLOTS - 1;
  Count: 0 .. 2 * SLOTS;
  Generation: 0 .. GENERATIONS;
  Domain: enum { CORE, BX, SYS };
  Owner: enum { FREE, WRITING, WAITING, HANDING, WITH_SYS };
  -- core's sight of the last sys reset
  Mark: enum { NONE, PENDING, SEEN };

  Entry: record
    slot: Slot;
    generation: Generation;
    accepted: boolean;
  end;

  Queue: record
    count: Count;
    entry: array [Position] of Entry;
  end;

var
  -- core: slot table and frames in progress, in frame order
  owner: array [Slot] of Owner;
  generation: array [Slot] of Generation;
  frames: Queue;
  last_taken: Slot;

  -- slot memory, holding the generation of the frame written into it
  -- (GENERATIONS while a write is in progress)
  memory: array [Slot] of Generation;

  -- crossings and bx windows, each in order
  decisions: Queue;
  windows: Queue;
  verdicts: Queue;
  readout: Queue;
  releases: Queue;

  -- sys: the slot being read
  reading: boolean;
  read_slot: Slot;
  read_generation: Generation;

  -- resets, which partner has seen each one, and the mark that a sys reset
  -- leaves in core until core has seen it
  in_reset: array [Domain] of boolean;
  seen: array [Domain] of array [Domain] of boolean;
  sys_mark: Mark;
  resets: 0 .. RESETS;

  -- slots accepted ahead of each queued slot and not yet read
  ahead: array [Slot] of array [Slot] of boolean;

-- Only core and bx wait for each other. Sys frees its slots through the
-- mark, which needs no answer.
function partners(d: Domain; p: Domain): boolean;
begin
  return (d = CORE & p = BX) | (d = BX & p = CORE);
end;

-- a domain acts on a partner reset only after its synchronizer shows it
function sees_reset(p: Domain; d: Domain): boolean;
begin
  return in_reset[d] & seen[d][p];
end;

procedure flush(var q: Queue);
begin
  q.count := 0;
  undefine q.entry;
end;

procedure push(var q: Queue; s: Slot; g: Generation; a: boolean);
begin
  assert q.count < 2 * SLOTS "queue overflows";
  q.entry[q.count].slot := s;
  q.entry[q.count].generation := g;
  q.entry[q.count].accepted := a;
  q.count := q.count + 1;
end;

procedure remove(var q: Queue; p: Position);
begin
  for i: Position do
    if i >= p & i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function holds(q: Queue; s: Slot): Count;
var n: Count;
begin
  n := 0;
  for i: Position do
    if i < q.count then
      if q.entry[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function owners(s: Slot): 0 .. 8;
var n: 0 .. 8;
begin
  n := holds(readout, s) + holds(releases, s);
  if owner[s] = HANDING then
    n := n + 1;
  end;
  if !in_reset[CORE] & (owner[s] = FREE | owner[s] = WRITING | owner[s] = WAITING) then
    n := n + 1;
  end;
  if reading then
    if read_slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return sys_mark = NONE & forall d: Domain do !in_reset[d] end;
end;

function sys_owned(s: Slot): boolean;
begin
  return owner[s] = HANDING | owner[s] = WITH_SYS;
end;

procedure forget_order(s: Slot);
begin
  for t: Slot do
    ahead[t][s] := false;
  end;
end;

procedure drop_readout();
begin
  for i: Position do
    if i < readout.count then
      forget_order(readout.entry[i].slot);
    end;
  end;
  flush(readout);
end;

procedure free(s: Slot);
begin
  owner[s] := FREE;
end;

-- Reset actions
procedure assert_reset(d: Domain);
begin
  in_reset[d] := true;
  for p: Domain do
    seen[d][p] := false;
  end;

  switch d
  case CORE:
    for s: Slot do
      if !sys_owned(s) then
        free(s);
      elsif FAULT = FAULT_CORE_RESET_FREES_SYS_SLOTS then
        free(s);
      end;
    end;
    flush(frames);
    flush(decisions);
    flush(verdicts);
    if FAULT = FAULT_HANDOVER_IN_CORE_RESET then
      for s: Slot do
        if owner[s] = HANDING then
          free(s);
          push(readout, s, generation[s], true);
        end;
      end;
    end;
  case BX:
    flush(decisions);
    flush(windows);
    flush(verdicts);
  case SYS:
    if reading then
      forget_order(read_slot);
    end;
    reading := false;
    undefine read_slot;
    undefine read_generation;
    drop_readout();
    flush(releases);
    if sys_mark = NONE then
      sys_mark := PENDING;
    end;
  end;
end;

procedure see_reset(p: Domain; d: Domain);
begin
  seen[d][p] := true;

  -- bx drops every window when core is reset
  if d = CORE & p = BX then
    flush(decisions);
    if FAULT != FAULT_BX_KEEPS_WINDOWS then
      flush(windows);
    end;
    flush(verdicts);
  end;

  -- core takes back the slots that the reset partner held
  if d = BX & p = CORE then
    flush(decisions);
    flush(verdicts);
    if FAULT != FAULT_BX_RESET_KEEPS_SLOTS then
      for s: Slot do
        if owner[s] = WAITING then
          free(s);
        end;
      end;
    end;
  end;
end;

startstate "power up"
begin
  for s: Slot do
    owner[s] := FREE;
    generation[s] := 0;
    memory[s] := 0;
    for t: Slot do
      ahead[s][t] := false;
    end;
  end;
  flush(frames);
  undefine last_taken;
  flush(decisions);
  flush(windows);
  flush(verdicts);
  flush(readout);
  flush(releases);
  reading := false;
  undefine read_slot;
  undefine read_generation;
  sys_mark := NONE;
  resets := 0;
  for d: Domain do
    in_reset[d] := false;
    for p: Domain do
      seen[d][p] := false;
    end;
  end;
end;

-- Core
ruleset s: Slot do
  rule "core takes a free slot at a frame header"
    !in_reset[CORE] & owner[s] = FREE
  ==>
  begin
    owner[s] := WRITING;
    generation[s] := (generation[s] + 1) % GENERATIONS;
    if FAULT = FAULT_WRITE_ADDRESS_LAGS & !isundefined(last_taken) then
      memory[last_taken] := GENERATIONS;
    else
      memory[s] := GENERATIONS;
    end;
    if FAULT = FAULT_WRITE_ADDRESS_LAGS then
      last_taken := s;
    end;
    push(frames, s, generation[s], false);
  end;
end;

rule "core sends the decision of its oldest frame"
  !in_reset[CORE] & frames.count > 0
==>
var s: Slot;
begin
  s := frames.entry[0].slot;
  memory[s] := generation[s];
  remove(frames, 0);

  -- no window can open while bx is in reset, so the slot goes back at once
  if sees_reset(CORE, BX) then
    if FAULT != FAULT_DECISION_LOST_IN_BX_RESET then
      free(s);
    end;
  else
    owner[s] := WAITING;
    push(decisions, s, generation[s], false);
  end;
end;

-- The decision FIFO refuses a decision when it is full, or when bx has
-- started a reset that core does not see yet. Its fill depends on stamps
-- and crossing delays that the model leaves out, so it may refuse any
-- decision. No window opens, and core frees the slot in the next cycle.
rule "the decision FIFO refuses the decision of the oldest frame"
  !in_reset[CORE] & frames.count > 0
==>
var s: Slot;
begin
  s := frames.entry[0].slot;
  remove(frames, 0);
  if FAULT = FAULT_REFUSED_DECISION_WAITS then
    owner[s] := WAITING;
  else
    free(s);
  end;
end;

rule "core takes a verdict"
  !in_reset[CORE] & verdicts.count > 0
==>
var e: Entry;
begin
  e := verdicts.entry[0];
  remove(verdicts, 0);

  if owner[e.slot] != WAITING then
    if FAULT != FAULT_SPLIT_WINDOW then
      error "verdict for a slot that is not waiting";
    end;
  else
    assert e.generation = generation[e.slot] "an accept that meets the end of its window has one outcome";
    if !e.accepted | sys_mark = SEEN then
      free(e.slot);
    else
      owner[e.slot] := HANDING;
    end;
  end;
end;

-- The handover register writes the queue entry and gives the slot to sys in
-- one step. It belongs to sys, so a core reset does not clear it. Between a
-- sys reset and core's sight of it the queue is in reset and the entry is
-- lost, and the slot waits for the sight.
ruleset s: Slot do
  rule "the handover gives the slot to sys"
    owner[s] = HANDING
  ==>
  begin
    owner[s] := WITH_SYS;
    if sys_mark = NONE then
      for t: Slot do
        ahead[s][t] := holds(readout, t) > 0;
      end;
      push(readout, s, generation[s], true);
    end;
  end;
end;

-- Releases are taken in core's reset as well, because the slots are sys's
rule "core takes a release"
  releases.count > 0
==>
var s: Slot;
begin
  s := releases.entry[0].slot;
  remove(releases, 0);
  if owner[s] != WITH_SYS then
    error "release for a slot that sys does not hold";
  end;
  free(s);
end;

-- Core sees the mark of a sys reset through its synchronizer, in or out of
-- its own reset, and frees every slot that sys held. The sight lasts until
-- sys is out of reset.
rule "core sees the sys reset"
  sys_mark = PENDING
  & !(FAULT = FAULT_SYS_RESET_MISSED_IN_CORE_RESET & in_reset[CORE])
==>
begin
  sys_mark := SEEN;
  if FAULT != FAULT_SYS_RESET_KEEPS_SLOTS then
    for s: Slot do
      if sys_owned(s) then
        free(s);
      end;
    end;
  end;
end;

rule "core's sight of the sys reset ends"
  sys_mark = SEEN & !in_reset[SYS]
==>
begin
  sys_mark := NONE;
end;

-- The fault clears the mark with a core reset, as a synchronizer that core
-- resets would
rule "core reset clears the mark"
  FAULT = FAULT_SYS_RESET_MISSED_IN_CORE_RESET & in_reset[CORE] & sys_mark = PENDING
==>
begin
  sys_mark := NONE;
end;

-- The split-window design frees the slot on a core timer while bx still
-- forwards a late accept.
ruleset s: Slot do
  rule "core window timer expires"
    FAULT = FAULT_SPLIT_WINDOW & !in_reset[CORE] & owner[s] = WAITING
  ==>
  begin
    free(s);
  end;
end;

-- Bx
rule "bx opens the window of a decision"
  !in_reset[BX] & decisions.count > 0
==>
var e: Entry;
begin
  e := decisions.entry[0];
  remove(decisions, 0);
  push(windows, e.slot, e.generation, false);
end;

-- One sample of the accept pin ends each window. A change of the accept
-- latency can end a newer window first, so any open window may end.
ruleset p: Position; accepted: boolean do
  rule "bx ends a window"
    !in_reset[BX] & p < windows.count
    & !(FAULT = FAULT_SPLIT_WINDOW & !accepted)
  ==>
  var e: Entry;
  begin
    e := windows.entry[p];
    remove(windows, p);
    push(verdicts, e.slot, e.generation, accepted);
  end;
end;

-- Sys
ruleset p: Position do
  rule "sys starts reading a queued slot"
    !in_reset[SYS] & !reading & p < readout.count
    & (p = 0 | FAULT = FAULT_ANY_READOUT_ORDER)
  ==>
  var e: Entry;
  begin
    e := readout.entry[p];
    remove(readout, p);
    assert forall t: Slot do !ahead[e.slot][t] end "readout follows accept order";
    assert memory[e.slot] = e.generation "a slot read out holds the frame it was accepted for";
    reading := true;
    read_slot := e.slot;
    read_generation := e.generation;
  end;
end;

rule "sys finishes reading and releases the slot"
  !in_reset[SYS] & reading
==>
begin
  assert memory[read_slot] = read_generation "a slot read out holds the frame it was accepted for";
  forget_order(read_slot);
  push(releases, read_slot, read_generation, false);
  reading := false;
  undefine read_slot;
  undefine read_generation;
end;

-- Resets of each domain alone
ruleset d: Domain do
  rule "reset asserted"
    !in_reset[d] & resets < RESETS
  ==>
  begin
    resets := resets + 1;
    assert_reset(d);
  end;

  -- A partner in its own reset needs no acknowledge, because its reset
  -- clears what the acknowledge would.
  rule "reset released"
    in_reset[d]
    & forall p: Domain do
        !partners(d, p) | seen[d][p] | in_reset[p]
      end
  ==>
  begin
    in_reset[d] := false;
    for p: Domain do
      seen[d][p] := false;
    end;
  end;
end;

ruleset d: Domain; p: Domain do
  rule "partner sees the reset"
    in_reset[d] & partners(d, p) & !seen[d][p]
  ==>
  begin
    see_reset(p, d);
  end;
end;

-- Properties
invariant "a slot has at most one owner"
  forall s: Slot do owners(s) <= 1 end;

invariant "a slot has exactly one owner while no reset is in progress"
  quiet() -> forall s: Slot do owners(s) = 1 end;

invariant "a slot that sys holds stays with sys through core and bx resets"
  forall s: Slot do
    (holds(readout, s) + holds(releases, s) + (reading & read_slot = s ? 1 : 0) > 0 -> owner[s] = WITH_SYS)
    & (sys_mark = NONE & owner[s] = WITH_SYS
       -> holds(readout, s) + holds(releases, s) + (reading & read_slot = s ? 1 : 0) = 1)
  end;

invariant "every waiting slot has its window open in bx"
  quiet() -> forall s: Slot do
    owner[s] = WAITING -> holds(decisions, s) + holds(windows, s) + holds(verdicts, s) > 0
  end;

liveness "every slot can return to the free pool"
  forall s: Slot do owner[s] = FREE end;
