--- a/model/ctx_pipeline.m
+++ b/model/ctx_pipeline.m
@@ -6,12 +6,27 @@
 -- Sizes
 -- ----------------------------------------------------------------------------
 
+-- The replay check runs at the sizes below. The cache check of release 3.0
+-- sets 4 connections, 2 banks, 3 entries, bank 1 fenced, a stall bound of 3,
+-- isolation on and no replay connections.
 const
-  ConnectionCount : 4;
-  BankCount       : 2;
-  EntryCount      : 3;
-  FencedBank      : 1;
-  StallLimit      : 3;
+  ConnectionCount   : 2;
+  BankCount         : 1;
+  EntryCount        : 1;
+  FencedBank        : 0;
+  StallLimit        : 5;
+  Isolation         : 0;
+
+  -- replay credit, rule 1 of release 3.1 or rule 0 of release 3.0
+  ReplayRule        : 1;
+  ReplayDepth       : 4;
+  ReplayConnections : 2;
+  WaitBound         : 4;
+  TimeoutWaitBound  : 6;
+
+  -- choices of a cycle rule
+  SelectionCount    : ConnectionCount + 1 + 2 * ReplayConnections;
+  InputCount        : (ReplayConnections > 0) ? 6 : 1;
 
 -- ----------------------------------------------------------------------------
 -- Types
@@ -22,6 +37,17 @@
   arrival_t    : 0..ConnectionCount;
   bank_t       : 0..BankCount-1;
   entry_t      : scalarset(EntryCount);
+  depth_t      : 0..ReplayDepth;
+  wait_t       : 0..TimeoutWaitBound+1;
+
+  -- Transmit stands for every event that needs no replay credit.
+  source_t     : enum { Transmit, Nak, Timeout };
+
+  -- A selection is a transmit event on a connection, no event, or a NAK or
+  -- a timeout on a replay connection. The inputs are rpl_ready and the next
+  -- header at the head with its alternation.
+  selection_t  : 0..SelectionCount-1;
+  input_t      : 0..InputCount-1;
 
   -- Each copy of a context counts the updates it lags the latest one,
   -- saturated at 1. No decision depends on the context value itself.
@@ -37,6 +63,7 @@
     operand    : age_t;
     match      : boolean;
     result     : age_t;
+    reserve    : boolean;
   end;
 
   entry_rec_t : record
@@ -58,6 +85,10 @@
 
   controller_action_t : enum { Wait, RaiseIso, LowerIso };
 
+  case_t : enum { WriteYields, DrainCancelledByRead, DrainWrites,
+                  FencedWhileDraining, NakDroppedStalled, WaitFifoEmpty,
+                  WaitRefusal, WaitFull, WaitFullTimeout, TimeoutPasses };
+
 -- ----------------------------------------------------------------------------
 -- State
 -- ----------------------------------------------------------------------------
@@ -84,6 +115,18 @@
   -- consecutive cycles with P1 stalled
   stall_cycles       : 0..StallLimit;
 
+  -- arbiter and replay output
+  prefer_transmit    : boolean;
+  replay_count       : depth_t;
+  refused_last       : boolean;
+  refused_before     : boolean;
+  stalled_once       : boolean;
+
+  -- NAK at the head of the header FIFO, with its counted wait
+  nak_at_head        : boolean;
+  nak_wait           : wait_t;
+  slot_taken         : boolean;
+
   -- choices of the cycle rules, undefined between cycles
   allocate_choice    : entry_t;
   drain_choice       : entry_t;
@@ -153,6 +196,40 @@
   return BankOf(c) != FencedBank | fence_state = Open | fence_state = Draining;
 end;
 
+function Reserves(s: stage_t): boolean;
+begin
+  return s.valid & s.reserve;
+end;
+
+function Reservations(): 0..5;
+var n: 0..5;
+begin
+  n := 0;
+  if Reserves(p1) then n := n + 1; end;
+  if Reserves(p2) then n := n + 1; end;
+  if Reserves(p3) then n := n + 1; end;
+  if Reserves(p4) then n := n + 1; end;
+  if Reserves(p5) then n := n + 1; end;
+  return n;
+end;
+
+function ReplayCredit(): boolean;
+begin
+  return Reservations() < ReplayDepth - replay_count;
+end;
+
+function OutputStalled(): boolean;
+begin
+  return refused_last & refused_before;
+end;
+
+-- Release 3.0 selects a NAK without a credit at once and drops it.
+function NakSelectable(): boolean;
+begin
+  return nak_at_head
+       & (ReplayCredit() | OutputStalled() | ReplayRule = 0);
+end;
+
 procedure ClearStage(var s: stage_t);
 begin
   undefine s;
@@ -205,12 +282,76 @@
   end;
 end;
 
+function ArrivalOf(s: selection_t): arrival_t;
+begin
+  if s <= ConnectionCount then
+    return s;
+  end;
+  return (s - ConnectionCount - 1) % ReplayConnections;
+end;
+
+function SourceOf(s: selection_t): source_t;
+begin
+  if s <= ConnectionCount then
+    return Transmit;
+  elsif s <= ConnectionCount + ReplayConnections then
+    return Nak;
+  end;
+  return Timeout;
+end;
+
+function ReadyOf(i: input_t): boolean;
+begin
+  return i % 2 = 1;
+end;
+
+-- no NAK, a NAK after a received header, or a NAK after a transmit event
+function HeadOf(i: input_t): 0..2;
+begin
+  return i / 2;
+end;
+
+-- Each check runs at sizes at which some of these cases can't occur, and the
+-- other check reaches them. Its start state marks them hit, since the
+-- verifier fails on a cover that is not hit.
+procedure CoverCase(c: case_t);
+begin
+  switch c
+    case WriteYields:
+      cover "write-through yields to a read" true;
+    case DrainCancelledByRead:
+      cover "drain cancelled by a read" true;
+    case DrainWrites:
+      cover "drain writes an entry" true;
+    case FencedWhileDraining:
+      cover "fenced event while the fence drains" true;
+    case NakDroppedStalled:
+      cover "NAK dropped on a stalled output" true;
+    case WaitFifoEmpty:
+      cover "NAK waits with the replay FIFO empty" true;
+    case WaitRefusal:
+      cover "NAK waits through a refusal" true;
+    case WaitFull:
+      cover "NAK waits the full bound" true;
+    case WaitFullTimeout:
+      cover "NAK waits the full bound behind a timeout" true;
+    case TimeoutPasses:
+      cover "timeout passes a waiting NAK" true;
+  end;
+end;
+
 -- ----------------------------------------------------------------------------
 -- One clock cycle
 -- ----------------------------------------------------------------------------
 
-procedure Cycle(arrival: arrival_t; action: controller_action_t);
-var o1, o2, o3, o4, o5 : stage_t;
+procedure Cycle(selection: selection_t; inputs: input_t;
+                action: controller_action_t);
+var arrival            : arrival_t;
+    source             : source_t;
+    ready              : boolean;
+    nak_arrives        : boolean;
+    transmit_first     : boolean;
+    o1, o2, o3, o4, o5 : stage_t;
     old_entries        : array [entry_t] of entry_rec_t;
     old_out            : array [bank_t] of age_t;
     old_result         : age_t;
@@ -223,7 +364,18 @@
     write_bank         : arrival_t;
     operand            : age_t;
     b                  : bank_t;
-begin
+    credit             : boolean;
+    output_stalled     : boolean;
+    nak_selectable     : boolean;
+    selected           : boolean;
+    push               : boolean;
+    pop                : boolean;
+begin
+  arrival := ArrivalOf(selection);
+  source := SourceOf(selection);
+  ready := ReadyOf(inputs);
+  nak_arrives := HeadOf(inputs) != 0;
+  transmit_first := HeadOf(inputs) = 2;
   o1 := p1;
   o2 := p2;
   o3 := p3;
@@ -240,6 +392,11 @@
   end;
   stall := Stalled();
   any_dirty := AnyDirty();
+  credit := ReplayCredit();
+  output_stalled := OutputStalled();
+  nak_selectable := NakSelectable();
+  selected := !stall & arrival != ConnectionCount;
+  push := Applied(o5) & o5.reserve;
 
   -- macros execute last cycle's commands
   for k: bank_t do
@@ -294,7 +451,7 @@
   if Applied(o5) then
     b := BankOf(o5.connection);
     if read_bank = b then
-      cover "write-through yields to a read" true;
+      CoverCase(WriteYields);
     else
       write_bank := b;
       LoadWrite(b, o5.connection, o5.result);
@@ -309,11 +466,11 @@
     if old_entries[old_drain].valid & old_entries[old_drain].dirty then
       b := BankOf(old_entries[old_drain].tag);
       if read_bank = b then
-        cover "drain cancelled by a read" true;
+        CoverCase(DrainCancelledByRead);
       elsif write_bank = b then
         cover "drain cancelled by a write-through" true;
       else
-        cover "drain writes an entry" true;
+        CoverCase(DrainWrites);
         LoadWrite(b, old_entries[old_drain].tag, old_entries[old_drain].data);
         entries[old_drain].dirty := false;
       end;
@@ -367,12 +524,82 @@
       p1.valid := true;
       p1.connection := arrival;
       p1.fenced := fence_state != Open & BankOf(arrival) = FencedBank;
+      p1.reserve := source = Timeout | (source = Nak & credit);
       if p1.fenced & fence_state = Draining then
-        cover "fenced event while the fence drains" true;
+        CoverCase(FencedWhileDraining);
+      end;
+    end;
+  end;
+
+  -- NAK selected without a credit, dropped in P4
+  if selected & source = Nak & !credit then
+    assert stalled_once "NAK lost with the output never stalled";
+    assert output_stalled "NAK dropped while the replay output moves";
+    CoverCase(NakDroppedStalled);
+  end;
+
+  -- wait of the NAK at the head
+  -- A cycle that the alternation gives to a transmit event is not counted.
+  -- The cycle in which a timeout takes the credit is.
+  if nak_at_head & !stall then
+    if selected & source = Timeout then
+      if nak_wait > 0 then
+        CoverCase(TimeoutPasses);
+      end;
+      slot_taken := true;
+    end;
+    if !(selected & source = Nak)
+       & !(selected & source = Transmit & prefer_transmit) then
+      nak_wait := nak_wait + 1;
+      if !nak_selectable & replay_count = 0 then
+        CoverCase(WaitFifoEmpty);
+      end;
+      if !nak_selectable & refused_last then
+        CoverCase(WaitRefusal);
+      end;
+      if nak_wait = WaitBound & !slot_taken then
+        CoverCase(WaitFull);
+      end;
+      if nak_wait = TimeoutWaitBound & slot_taken then
+        CoverCase(WaitFullTimeout);
       end;
     end;
   end;
 
+  -- alternation of received headers and transmit events
+  if nak_at_head & selected & source = Transmit then
+    prefer_transmit := false;
+  end;
+
+  -- next header at the head
+  -- The alternation matters only while a NAK is at the head. A NAK arrives
+  -- with either preference, since received data headers are left out.
+  if !nak_at_head | (selected & source = Nak) then
+    nak_at_head := nak_arrives;
+    undefine nak_wait;
+    undefine slot_taken;
+    undefine prefer_transmit;
+    if nak_arrives then
+      nak_wait := 0;
+      slot_taken := false;
+      prefer_transmit := transmit_first;
+    end;
+  end;
+
+  -- replay FIFO and stall registers
+  pop := replay_count > 0 & ready;
+  refused_before := refused_last;
+  refused_last := replay_count > 0 & !ready;
+  if push & !pop then
+    assert replay_count < ReplayDepth "push into a full replay FIFO";
+    replay_count := replay_count + 1;
+  elsif pop & !push then
+    replay_count := replay_count - 1;
+  end;
+  if OutputStalled() then
+    stalled_once := true;
+  end;
+
   -- drain choice for next cycle, from registered state
   drain_pending := any_dirty;
   undefine drain_select;
@@ -460,15 +687,48 @@
 begin
   switch action
     case Wait:     return true;
-    case RaiseIso: return !iso_request & fence_state = Open;
+    case RaiseIso: return Isolation = 1 & !iso_request & fence_state = Open;
     case LowerIso: return iso_request & fence_state = Isolated;
   end;
   return false;
 end;
 
-function Enabled(arrival: arrival_t; action: controller_action_t): boolean;
-begin
-  return ActionAllowed(action) & (Stalled() -> arrival = ConnectionCount);
+-- Each selection stands for the offers that let the arbiter select it. The
+-- reserved slot is a free choice, taken at most once while a NAK is at the
+-- head.
+function Selectable(arrival: arrival_t; source: source_t): boolean;
+begin
+  if arrival = ConnectionCount then
+    return Stalled() | !NakSelectable();
+  end;
+  if Stalled() then
+    return false;
+  end;
+  switch source
+    case Transmit:
+      return !NakSelectable() | prefer_transmit;
+    case Nak:
+      return NakSelectable();
+    case Timeout:
+      return ReplayCredit() & !(nak_at_head & slot_taken);
+  end;
+  return false;
+end;
+
+-- rpl_ready does nothing while the FIFO is empty, so it is held low there.
+function Enabled(selection: selection_t; inputs: input_t;
+                 action: controller_action_t): boolean;
+var arrival : arrival_t;
+    source  : source_t;
+begin
+  if (ReadyOf(inputs) & replay_count = 0) | !ActionAllowed(action) then
+    return false;
+  end;
+  arrival := ArrivalOf(selection);
+  source := SourceOf(selection);
+  return Selectable(arrival, source)
+       & (HeadOf(inputs) != 0 ->
+            (!nak_at_head | (!Stalled() & arrival != ConnectionCount & source = Nak)));
 end;
 
 function NeedsEntry(): boolean;
@@ -478,45 +738,45 @@
 
 -- The entry to allocate and the entry to drain next are free choices, so that
 -- every replacement and drain policy is covered.
-ruleset arrival: arrival_t; action: controller_action_t do
+ruleset selection: selection_t; inputs: input_t; action: controller_action_t do
 
   rule "cycle"
-    Enabled(arrival, action) & !NeedsEntry() & !AnyDirty()
+    Enabled(selection, inputs, action) & !NeedsEntry() & !AnyDirty()
   ==>
   begin
-    Cycle(arrival, action);
+    Cycle(selection, inputs, action);
   end;
 
   ruleset a: entry_t do
     rule "cycle, allocate"
-      Enabled(arrival, action) & NeedsEntry() & Replaceable(a) & !AnyDirty()
+      Enabled(selection, inputs, action) & NeedsEntry() & Replaceable(a) & !AnyDirty()
     ==>
     begin
       allocate_choice := a;
-      Cycle(arrival, action);
+      Cycle(selection, inputs, action);
       undefine allocate_choice;
     end;
   end;
 
   ruleset d: entry_t do
     rule "cycle, choose drain"
-      Enabled(arrival, action) & !NeedsEntry() & DrainCandidate(d)
+      Enabled(selection, inputs, action) & !NeedsEntry() & DrainCandidate(d)
     ==>
     begin
       drain_choice := d;
-      Cycle(arrival, action);
+      Cycle(selection, inputs, action);
       undefine drain_choice;
     end;
   end;
 
   ruleset a: entry_t; d: entry_t do
     rule "cycle, allocate, choose drain"
-      Enabled(arrival, action) & NeedsEntry() & Replaceable(a) & DrainCandidate(d)
+      Enabled(selection, inputs, action) & NeedsEntry() & Replaceable(a) & DrainCandidate(d)
     ==>
     begin
       allocate_choice := a;
       drain_choice := d;
-      Cycle(arrival, action);
+      Cycle(selection, inputs, action);
       undefine allocate_choice;
       undefine drain_choice;
     end;
@@ -552,7 +812,29 @@
   fence_state := Open;
   iso_request := false;
   stall_cycles := 0;
+  undefine prefer_transmit;
+  replay_count := 0;
+  refused_last := false;
+  refused_before := false;
+  stalled_once := false;
+  nak_at_head := false;
+  undefine nak_wait;
+  undefine slot_taken;
   undefine allocate_choice;
+
+  if ReplayConnections != 0 then
+    CoverCase(WriteYields);
+    CoverCase(DrainCancelledByRead);
+    CoverCase(DrainWrites);
+    CoverCase(FencedWhileDraining);
+  else
+    CoverCase(NakDroppedStalled);
+    CoverCase(WaitFifoEmpty);
+    CoverCase(WaitRefusal);
+    CoverCase(WaitFull);
+    CoverCase(WaitFullTimeout);
+    CoverCase(TimeoutPasses);
+  end;
   undefine drain_choice;
 end;
 
@@ -587,3 +869,12 @@
 
 invariant "P1 stall is bounded"
   stall_cycles < StallLimit;
+
+invariant "replay credits within the FIFO"
+  Reservations() + replay_count <= ReplayDepth;
+
+invariant "NAK wait within the bound"
+  (nak_at_head & !slot_taken) -> nak_wait <= WaitBound;
+
+invariant "NAK wait within the bound behind a timeout"
+  (nak_at_head & slot_taken) -> nak_wait <= TimeoutWaitBound;
