-- ============================================================================
-- ctx_pipeline.m   Context pipeline, cache and bank ports by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- The replay check runs at the sizes below. The cache check of release 3.0
-- sets 4 connections, 2 banks, 3 entries, bank 1 fenced, a stall bound of 3,
-- isolation on and no replay connections.
const
  ConnectionCount   : 2;
  BankCount         : 1;
  EntryCount        : 1;
  FencedBank        : 0;
  StallLimit        : 5;
  Isolation         : 0;

  -- replay credit, rule 1 of release 3.1 or rule 0 of release 3.0
  ReplayRule        : 1;
  ReplayDepth       : 4;
  ReplayConnections : 2;
  WaitBound         : 4;
  TimeoutWaitBound  : 6;

  -- choices of a cycle rule
  SelectionCount    : ConnectionCount + 1 + 2 * ReplayConnections;
  InputCount        : (ReplayConnections > 0) ? 6 : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  connection_t : 0..ConnectionCount-1;
  arrival_t    : 0..ConnectionCount;
  bank_t       : 0..BankCount-1;
  entry_t      : scalarset(EntryCount);
  depth_t      : 0..ReplayDepth;
  wait_t       : 0..TimeoutWaitBound+1;

  -- Transmit stands for every event that needs no replay credit.
  source_t     : enum { Transmit, Nak, Timeout };

  -- A selection is a transmit event on a connection, no event, or a NAK or
  -- a timeout on a replay connection. The inputs are rpl_ready and the next
  -- header at the head with its alternation.
  selection_t  : 0..SelectionCount-1;
  input_t      : 0..InputCount-1;

  -- Each copy of a context counts the updates it lags the latest one,
  -- saturated at 1. No decision depends on the context value itself.
  age_t        : 0..1;

  -- one pipeline register; fenced events pass as bubbles
  stage_t : record
    valid      : boolean;
    fenced     : boolean;
    connection : connection_t;
    entry      : entry_t;
    hit        : boolean;
    operand    : age_t;
    match      : boolean;
    result     : age_t;
    reserve    : boolean;
  end;

  entry_rec_t : record
    valid : boolean;
    dirty : boolean;
    tag   : connection_t;
    data  : age_t;
  end;

  command_kind_t : enum { Idle, Read, Write };

  command_t : record
    kind : command_kind_t;
    row  : connection_t;
    data : age_t;
  end;

  fence_state_t : enum { Open, Draining, Isolated, Clearing };

  controller_action_t : enum { Wait, RaiseIso, LowerIso };

  case_t : enum { WriteYields, DrainCancelledByRead, DrainWrites,
                  FencedWhileDraining, NakDroppedStalled, WaitFifoEmpty,
                  WaitRefusal, WaitFull, WaitFullTimeout, TimeoutPasses };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- pipeline registers, input of each stage
  p1, p2, p3, p4, p5 : stage_t;
  result_register    : age_t;

  -- in-flight cache
  entries            : array [entry_t] of entry_rec_t;
  drain_pending      : boolean;
  drain_select       : entry_t;

  -- banks
  bank_data          : array [connection_t] of age_t;
  bank_command       : array [bank_t] of command_t;
  bank_out           : array [bank_t] of age_t;

  -- isolation
  fence_state        : fence_state_t;
  iso_request        : boolean;

  -- consecutive cycles with P1 stalled
  stall_cycles       : 0..StallLimit;

  -- arbiter and replay output
  prefer_transmit    : boolean;
  replay_count       : depth_t;
  refused_last       : boolean;
  refused_before     : boolean;
  stalled_once       : boolean;

  -- NAK at the head of the header FIFO, with its counted wait
  nak_at_head        : boolean;
  nak_wait           : wait_t;
  slot_taken         : boolean;

  -- choices of the cycle rules, undefined between cycles
  allocate_choice    : entry_t;
  drain_choice       : entry_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function BankOf(c: connection_t): bank_t;
begin
  return c % BankCount;
end;

function Applied(s: stage_t): boolean;
begin
  return s.valid & !s.fenced;
end;

function Refers(s: stage_t; e: entry_t): boolean;
begin
  return Applied(s) & s.entry = e;
end;

function Holds(e: entry_t; c: connection_t): boolean;
begin
  return entries[e].valid & entries[e].tag = c;
end;

function Replaceable(e: entry_t): boolean;
begin
  return !entries[e].valid
       | (!entries[e].dirty
          & !Refers(p2, e) & !Refers(p3, e) & !Refers(p4, e) & !Refers(p5, e));
end;

function Allocates(): boolean;
begin
  return Applied(p1) & !(exists e: entry_t do Holds(e, p1.connection) end);
end;

function Stalled(): boolean;
begin
  return Allocates() & !(exists e: entry_t do Replaceable(e) end);
end;

function DrainCandidate(e: entry_t): boolean;
begin
  return entries[e].valid & entries[e].dirty;
end;

function AnyDirty(): boolean;
begin
  return exists e: entry_t do DrainCandidate(e) end;
end;

function InFlight(b: bank_t): boolean;
begin
  return (Applied(p1) & BankOf(p1.connection) = b)
       | (Applied(p2) & BankOf(p2.connection) = b)
       | (Applied(p3) & BankOf(p3.connection) = b)
       | (Applied(p4) & BankOf(p4.connection) = b)
       | (Applied(p5) & BankOf(p5.connection) = b);
end;

function Tracked(c: connection_t): boolean;
begin
  return BankOf(c) != FencedBank | fence_state = Open | fence_state = Draining;
end;

function Reserves(s: stage_t): boolean;
begin
  return s.valid & s.reserve;
end;

function Reservations(): 0..5;
var n: 0..5;
begin
  n := 0;
  if Reserves(p1) then n := n + 1; end;
  if Reserves(p2) then n := n + 1; end;
  if Reserves(p3) then n := n + 1; end;
  if Reserves(p4) then n := n + 1; end;
  if Reserves(p5) then n := n + 1; end;
  return n;
end;

function ReplayCredit(): boolean;
begin
  return Reservations() < ReplayDepth - replay_count;
end;

function OutputStalled(): boolean;
begin
  return refused_last & refused_before;
end;

-- Release 3.0 selects a NAK without a credit at once and drops it.
function NakSelectable(): boolean;
begin
  return nak_at_head
       & (ReplayCredit() | OutputStalled() | ReplayRule = 0);
end;

procedure ClearStage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearEntry(e: entry_t);
begin
  undefine entries[e];
  entries[e].valid := false;
  entries[e].dirty := false;
end;

procedure LoadRead(b: bank_t; row: connection_t);
begin
  assert bank_command[b].kind = Idle "two commands on one bank in one cycle";
  bank_command[b].kind := Read;
  bank_command[b].row := row;
end;

procedure LoadWrite(b: bank_t; row: connection_t; data: age_t);
begin
  assert bank_command[b].kind = Idle "two commands on one bank in one cycle";
  bank_command[b].kind := Write;
  bank_command[b].row := row;
  bank_command[b].data := data;
end;

-- Every copy of connection c made before its update is one update behind.
procedure AgeCopies(c: connection_t);
begin
  for e: entry_t do
    if Holds(e, c) & !isundefined(entries[e].data) then
      entries[e].data := 1;
    end;
  end;
  if !isundefined(bank_data[c]) then
    bank_data[c] := 1;
  end;
  for k: bank_t do
    if bank_command[k].kind = Write & bank_command[k].row = c then
      bank_command[k].data := 1;
    end;
    if !isundefined(bank_out[k]) & Applied(p3) & p3.connection = c then
      bank_out[k] := 1;
    end;
  end;
  if Applied(p4) & p4.connection = c & !isundefined(p4.operand) then
    p4.operand := 1;
  end;
end;

function ArrivalOf(s: selection_t): arrival_t;
begin
  if s <= ConnectionCount then
    return s;
  end;
  return (s - ConnectionCount - 1) % ReplayConnections;
end;

function SourceOf(s: selection_t): source_t;
begin
  if s <= ConnectionCount then
    return Transmit;
  elsif s <= ConnectionCount + ReplayConnections then
    return Nak;
  end;
  return Timeout;
end;

function ReadyOf(i: input_t): boolean;
begin
  return i % 2 = 1;
end;

-- no NAK, a NAK after a received header, or a NAK after a transmit event
function HeadOf(i: input_t): 0..2;
begin
  return i / 2;
end;

-- Each check runs at sizes at which some of these cases can't occur, and the
-- other check reaches them. Its start state marks them hit, since the
-- verifier fails on a cover that is not hit.
procedure CoverCase(c: case_t);
begin
  switch c
    case WriteYields:
      cover "write-through yields to a read" true;
    case DrainCancelledByRead:
      cover "drain cancelled by a read" true;
    case DrainWrites:
      cover "drain writes an entry" true;
    case FencedWhileDraining:
      cover "fenced event while the fence drains" true;
    case NakDroppedStalled:
      cover "NAK dropped on a stalled output" true;
    case WaitFifoEmpty:
      cover "NAK waits with the replay FIFO empty" true;
    case WaitRefusal:
      cover "NAK waits through a refusal" true;
    case WaitFull:
      cover "NAK waits the full bound" true;
    case WaitFullTimeout:
      cover "NAK waits the full bound behind a timeout" true;
    case TimeoutPasses:
      cover "timeout passes a waiting NAK" true;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Cycle(selection: selection_t; inputs: input_t;
                action: controller_action_t);
var arrival            : arrival_t;
    source             : source_t;
    ready              : boolean;
    nak_arrives        : boolean;
    transmit_first     : boolean;
    o1, o2, o3, o4, o5 : stage_t;
    old_entries        : array [entry_t] of entry_rec_t;
    old_out            : array [bank_t] of age_t;
    old_result         : age_t;
    old_pending        : boolean;
    old_drain          : entry_t;
    any_dirty          : boolean;
    stall              : boolean;
    hit                : boolean;
    read_bank          : arrival_t;
    write_bank         : arrival_t;
    operand            : age_t;
    b                  : bank_t;
    credit             : boolean;
    output_stalled     : boolean;
    nak_selectable     : boolean;
    selected           : boolean;
    push               : boolean;
    pop                : boolean;
begin
  arrival := ArrivalOf(selection);
  source := SourceOf(selection);
  ready := ReadyOf(inputs);
  nak_arrives := HeadOf(inputs) != 0;
  transmit_first := HeadOf(inputs) = 2;
  o1 := p1;
  o2 := p2;
  o3 := p3;
  o4 := p4;
  o5 := p5;
  old_entries := entries;
  old_out := bank_out;
  if !isundefined(result_register) then
    old_result := result_register;
  end;
  old_pending := drain_pending;
  if old_pending then
    old_drain := drain_select;
  end;
  stall := Stalled();
  any_dirty := AnyDirty();
  credit := ReplayCredit();
  output_stalled := OutputStalled();
  nak_selectable := NakSelectable();
  selected := !stall & arrival != ConnectionCount;
  push := Applied(o5) & o5.reserve;

  -- macros execute last cycle's commands
  for k: bank_t do
    undefine bank_out[k];
    if !(k = FencedBank & fence_state = Isolated) then
      switch bank_command[k].kind
        case Read:
          bank_out[k] := bank_data[bank_command[k].row];
        case Write:
          bank_data[bank_command[k].row] := bank_command[k].data;
        else
      end;
    end;
    undefine bank_command[k];
    bank_command[k].kind := Idle;
  end;

  -- P1 lookup, allocation and read command
  read_bank := ConnectionCount;
  ClearStage(p2);
  if o1.valid & o1.fenced then
    p2 := o1;
  elsif Applied(o1) then
    hit := false;
    for e: entry_t do
      if Holds(e, o1.connection) then
        hit := true;
        p2 := o1;
        p2.entry := e;
        p2.hit := true;
      end;
    end;
    if !hit & !stall then
      if entries[allocate_choice].valid then
        cover "clean entry replaced" true;
      end;
      ClearEntry(allocate_choice);
      entries[allocate_choice].valid := true;
      entries[allocate_choice].tag := o1.connection;
      read_bank := BankOf(o1.connection);
      LoadRead(read_bank, o1.connection);
      p2 := o1;
      p2.entry := allocate_choice;
      p2.hit := false;
    elsif !hit then
      cover "P1 stalls" true;
    end;
  end;

  -- P5 write-through, unless P1 reads the bank
  write_bank := ConnectionCount;
  if Applied(o5) then
    b := BankOf(o5.connection);
    if read_bank = b then
      CoverCase(WriteYields);
    else
      write_bank := b;
      LoadWrite(b, o5.connection, o5.result);
      entries[o5.entry].dirty := false;
    end;
  end;

  -- drain port, chosen last cycle
  -- The drain also gives way to a write-through on its bank, or two writes
  -- would meet in one bank register.
  if old_pending then
    if old_entries[old_drain].valid & old_entries[old_drain].dirty then
      b := BankOf(old_entries[old_drain].tag);
      if read_bank = b then
        CoverCase(DrainCancelledByRead);
      elsif write_bank = b then
        cover "drain cancelled by a write-through" true;
      else
        CoverCase(DrainWrites);
        LoadWrite(b, old_entries[old_drain].tag, old_entries[old_drain].data);
        entries[old_drain].dirty := false;
      end;
    end;
  end;

  -- P4 update, forwarding from the result register
  ClearStage(p5);
  if Applied(o4) then
    if o4.match then
      operand := old_result;
      cover "forward from the result register" true;
    else
      operand := o4.operand;
    end;
    assert operand = 0 "update lost";
    p5 := o4;
    undefine p5.operand;
    undefine p5.match;
  elsif o4.valid then
    p5 := o4;
  end;

  -- P3 read, match flag against P4
  -- A fenced event in P4 writes no result, so it never matches.
  ClearStage(p4);
  if Applied(o3) then
    p4 := o3;
    undefine p4.hit;
    p4.match := Applied(o4) & o4.connection = o3.connection;
    if p4.match then
      undefine p4.operand;
    elsif o3.hit then
      p4.operand := old_entries[o3.entry].data;
      cover "entry read after an update two ahead"
        Applied(o5) & o5.connection = o3.connection;
    else
      p4.operand := old_out[BankOf(o3.connection)];
    end;
  elsif o3.valid then
    p4 := o3;
  end;

  -- P2 access
  p3 := o2;

  -- P0 select
  if !stall then
    ClearStage(p1);
    if arrival != ConnectionCount then
      p1.valid := true;
      p1.connection := arrival;
      p1.fenced := fence_state != Open & BankOf(arrival) = FencedBank;
      p1.reserve := source = Timeout | (source = Nak & credit);
      if p1.fenced & fence_state = Draining then
        CoverCase(FencedWhileDraining);
      end;
    end;
  end;

  -- NAK selected without a credit, dropped in P4
  if selected & source = Nak & !credit then
    assert stalled_once "NAK lost with the output never stalled";
    assert output_stalled "NAK dropped while the replay output moves";
    CoverCase(NakDroppedStalled);
  end;

  -- wait of the NAK at the head
  -- A cycle that the alternation gives to a transmit event is not counted.
  -- The cycle in which a timeout takes the credit is.
  if nak_at_head & !stall then
    if selected & source = Timeout then
      if nak_wait > 0 then
        CoverCase(TimeoutPasses);
      end;
      slot_taken := true;
    end;
    if !(selected & source = Nak)
       & !(selected & source = Transmit & prefer_transmit) then
      nak_wait := nak_wait + 1;
      if !nak_selectable & replay_count = 0 then
        CoverCase(WaitFifoEmpty);
      end;
      if !nak_selectable & refused_last then
        CoverCase(WaitRefusal);
      end;
      if nak_wait = WaitBound & !slot_taken then
        CoverCase(WaitFull);
      end;
      if nak_wait = TimeoutWaitBound & slot_taken then
        CoverCase(WaitFullTimeout);
      end;
    end;
  end;

  -- alternation of received headers and transmit events
  if nak_at_head & selected & source = Transmit then
    prefer_transmit := false;
  end;

  -- next header at the head
  -- The alternation matters only while a NAK is at the head. A NAK arrives
  -- with either preference, since received data headers are left out.
  if !nak_at_head | (selected & source = Nak) then
    nak_at_head := nak_arrives;
    undefine nak_wait;
    undefine slot_taken;
    undefine prefer_transmit;
    if nak_arrives then
      nak_wait := 0;
      slot_taken := false;
      prefer_transmit := transmit_first;
    end;
  end;

  -- replay FIFO and stall registers
  pop := replay_count > 0 & ready;
  refused_before := refused_last;
  refused_last := replay_count > 0 & !ready;
  if push & !pop then
    assert replay_count < ReplayDepth "push into a full replay FIFO";
    replay_count := replay_count + 1;
  elsif pop & !push then
    replay_count := replay_count - 1;
  end;
  if OutputStalled() then
    stalled_once := true;
  end;

  -- drain choice for next cycle, from registered state
  drain_pending := any_dirty;
  undefine drain_select;
  if drain_pending then
    drain_select := drain_choice;
  end;

  -- forget values that no later cycle reads
  undefine result_register;
  for k: bank_t do
    if !(Applied(p3) & !p3.hit & BankOf(p3.connection) = k) then
      undefine bank_out[k];
    end;
  end;

  -- results of the update
  if Applied(o4) then
    AgeCopies(o4.connection);
    entries[o4.entry].data := 0;
    entries[o4.entry].dirty := true;
    p5.result := 0;
    if Applied(p4) & p4.match then
      result_register := 0;
    end;
  end;

  -- isolation of the fenced bank
  switch fence_state
    case Open:
      if iso_request then
        fence_state := Draining;
      end;
    -- Isolation also waits for the bank register, so that the last
    -- write-through reaches the macro before the partition reset.
    case Draining:
      if !InFlight(FencedBank) & bank_command[FencedBank].kind = Idle then
        for e: entry_t do
          if entries[e].valid & BankOf(entries[e].tag) = FencedBank then
            ClearEntry(e);
          end;
        end;

        -- clamps on, partition in reset, VDD_CX may go at any time
        for c: connection_t do
          if BankOf(c) = FencedBank then
            undefine bank_data[c];
          end;
        end;
        fence_state := Isolated;
      end;
    case Isolated:
      if !iso_request then
        fence_state := Clearing;
      end;
    case Clearing:
      for c: connection_t do
        if BankOf(c) = FencedBank then
          bank_data[c] := 0;
        end;
      end;
      fence_state := Open;
  end;

  if stall then
    stall_cycles := stall_cycles + 1;
  else
    stall_cycles := 0;
  end;

  -- power controller
  switch action
    case RaiseIso:
      iso_request := true;
    case LowerIso:
      iso_request := false;
    else
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

function ActionAllowed(action: controller_action_t): boolean;
begin
  switch action
    case Wait:     return true;
    case RaiseIso: return Isolation = 1 & !iso_request & fence_state = Open;
    case LowerIso: return iso_request & fence_state = Isolated;
  end;
  return false;
end;

-- Each selection stands for the offers that let the arbiter select it. The
-- reserved slot is a free choice, taken at most once while a NAK is at the
-- head.
function Selectable(arrival: arrival_t; source: source_t): boolean;
begin
  if arrival = ConnectionCount then
    return Stalled() | !NakSelectable();
  end;
  if Stalled() then
    return false;
  end;
  switch source
    case Transmit:
      return !NakSelectable() | prefer_transmit;
    case Nak:
      return NakSelectable();
    case Timeout:
      return ReplayCredit() & !(nak_at_head & slot_taken);
  end;
  return false;
end;

-- rpl_ready does nothing while the FIFO is empty, so it is held low there.
function Enabled(selection: selection_t; inputs: input_t;
                 action: controller_action_t): boolean;
var arrival : arrival_t;
    source  : source_t;
begin
  if (ReadyOf(inputs) & replay_count = 0) | !ActionAllowed(action) then
    return false;
  end;
  arrival := ArrivalOf(selection);
  source := SourceOf(selection);
  return Selectable(arrival, source)
       & (HeadOf(inputs) != 0 ->
            (!nak_at_head | (!Stalled() & arrival != ConnectionCount & source = Nak)));
end;

function NeedsEntry(): boolean;
begin
  return Allocates() & !Stalled();
end;

-- The entry to allocate and the entry to drain next are free choices, so that
-- every replacement and drain policy is covered.
ruleset selection: selection_t; inputs: input_t; action: controller_action_t do

  rule "cycle"
    Enabled(selection, inputs, action) & !NeedsEntry() & !AnyDirty()
  ==>
  begin
    Cycle(selection, inputs, action);
  end;

  ruleset a: entry_t do
    rule "cycle, allocate"
      Enabled(selection, inputs, action) & NeedsEntry() & Replaceable(a) & !AnyDirty()
    ==>
    begin
      allocate_choice := a;
      Cycle(selection, inputs, action);
      undefine allocate_choice;
    end;
  end;

  ruleset d: entry_t do
    rule "cycle, choose drain"
      Enabled(selection, inputs, action) & !NeedsEntry() & DrainCandidate(d)
    ==>
    begin
      drain_choice := d;
      Cycle(selection, inputs, action);
      undefine drain_choice;
    end;
  end;

  ruleset a: entry_t; d: entry_t do
    rule "cycle, allocate, choose drain"
      Enabled(selection, inputs, action) & NeedsEntry() & Replaceable(a) & DrainCandidate(d)
    ==>
    begin
      allocate_choice := a;
      drain_choice := d;
      Cycle(selection, inputs, action);
      undefine allocate_choice;
      undefine drain_choice;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Start state, after the clear engine
-- ----------------------------------------------------------------------------

startstate "cleared"
begin
  ClearStage(p1);
  ClearStage(p2);
  ClearStage(p3);
  ClearStage(p4);
  ClearStage(p5);
  undefine result_register;
  for e: entry_t do
    ClearEntry(e);
  end;
  drain_pending := false;
  undefine drain_select;
  for c: connection_t do
    bank_data[c] := 0;
  end;
  for k: bank_t do
    undefine bank_command[k];
    bank_command[k].kind := Idle;
    undefine bank_out[k];
  end;
  fence_state := Open;
  iso_request := false;
  stall_cycles := 0;
  undefine prefer_transmit;
  replay_count := 0;
  refused_last := false;
  refused_before := false;
  stalled_once := false;
  nak_at_head := false;
  undefine nak_wait;
  undefine slot_taken;
  undefine allocate_choice;

  if ReplayConnections != 0 then
    CoverCase(WriteYields);
    CoverCase(DrainCancelledByRead);
    CoverCase(DrainWrites);
    CoverCase(FencedWhileDraining);
  else
    CoverCase(NakDroppedStalled);
    CoverCase(WaitFifoEmpty);
    CoverCase(WaitRefusal);
    CoverCase(WaitFull);
    CoverCase(WaitFullTimeout);
    CoverCase(TimeoutPasses);
  end;
  undefine drain_choice;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one entry per connection"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].valid & entries[f].valid) -> entries[e].tag != entries[f].tag
  end end;

invariant "dirty entry holds the latest value"
  forall e: entry_t do
    (entries[e].valid & entries[e].dirty) -> entries[e].data = 0
  end;

-- A write in the bank register lands in the next cycle.
invariant "bank or a dirty entry holds the latest value"
  forall c: connection_t do
    Tracked(c) ->
      ((exists e: entry_t do Holds(e, c) & entries[e].dirty end)
       | (bank_command[BankOf(c)].kind = Write & bank_command[BankOf(c)].row = c
          & bank_command[BankOf(c)].data = 0)
       | (!(bank_command[BankOf(c)].kind = Write & bank_command[BankOf(c)].row = c)
          & bank_data[c] = 0))
  end;

invariant "fenced bank idle while isolated"
  (fence_state = Isolated | fence_state = Clearing)
    -> bank_command[FencedBank].kind = Idle;

invariant "P1 stall is bounded"
  stall_cycles < StallLimit;

invariant "replay credits within the FIFO"
  Reservations() + replay_count <= ReplayDepth;

invariant "NAK wait within the bound"
  (nak_at_head & !slot_taken) -> nak_wait <= WaitBound;

invariant "NAK wait within the bound behind a timeout"
  (nak_at_head & slot_taken) -> nak_wait <= TimeoutWaitBound;
