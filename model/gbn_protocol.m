-- ============================================================================
-- gbn_protocol.m   Go-back-N transport messages with send-queue fetch
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PsnCount        : 16;
  GapLimit        : 8;
  StartPsn        : 14;
  SmallestWindow  : 2;
  LargestWindow   : 3;
  AckEvery        : 2;
  MessageCount    : 3;
  PacketCount     : 5;
  LongestMessage  : 2;
  FetchDepth      : 2;
  TransmitDepth   : 1;
  DataSlots       : 2;
  AckSlots        : 2;
  GenerationCount : 4;

  -- The epoch must count TransmitDepth + 1 replay requests.
  EpochCount      : 2;

  -- A timeout two re-arms old passes as current. That equals an expiry now,
  -- which the model allows at any time anyway.
  DeadlineCount   : 2;

  -- Rule variant: 0 as specified, 1 fetch frees up to the last flag,
  -- 2 checkpoint only at exactly W/2 rounded down past the replay point,
  -- 3 no checkpoint
  Variant         : 0;

  -- Trimmed header at the expected PSN: 1 sends a NAK whatever nak_sent
  -- (release 1.1), 0 only while nak_sent is clear (release 1.0)
  NakRule         : 1;

  -- Check: 0 with loss, reordering and the retransmit timer. Without the
  -- timer, with no loss and a NAK that waits for the replay output instead
  -- of being dropped: 1 with both wires in order, 2 with the ACK wire only
  TimerOff        : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  psn_t        : 0..PsnCount-1;
  message_t    : 0..MessageCount;
  packet_t     : 0..LongestMessage-1;
  linear_t     : 0..PacketCount;
  window_t     : SmallestWindow..LargestWindow;
  generation_t : 0..GenerationCount-1;
  deadline_t   : 0..DeadlineCount-1;
  epoch_t      : 0..EpochCount-1;

  position_t : record
    message : message_t;
    packet  : packet_t;
  end;

  descriptor_kind_t : enum { Plain, Resume, ReplayStart };

  -- epoch is a field of send-queue fetch that the engine returns untouched
  descriptor_t : record
    position   : position_t;
    kind       : descriptor_kind_t;
    generation : generation_t;
    epoch      : epoch_t;
  end;

  output_kind_t : enum { Sent, WindowFull };

  output_t : record
    kind         : output_kind_t;
    psn          : psn_t;
    position     : position_t;
    replay_point : boolean;
    checkpoint   : boolean;
    epoch        : epoch_t;
  end;

  -- ahead counts the packets sent before this one that are still on the
  -- wire, and is kept only when the wire is in order
  wire_packet_t : record
    valid       : boolean;
    psn         : psn_t;
    payload     : position_t;
    ack_request : boolean;
    ahead       : 0..DataSlots-1;
  end;

  ack_kind_t : enum { Ack, Nak };

  wire_ack_t : record
    valid : boolean;
    kind  : ack_kind_t;
    psn   : psn_t;
    ahead : 0..AckSlots-1;
  end;

  request_t : record
    point      : position_t;
    skip       : psn_t;
    generation : generation_t;
  end;

  fetch_mode_t : enum { FetchPlain, FetchResume, FetchReplayStart };

  -- cases that need loss, reordering or the timer
  lossy_case_t : enum { StaleAck, AbandonedAck, NakDropped, StaleTimeout,
                        IdleTimeout, TrimmedDuplicate };

  data_slot_t : scalarset(DataSlots);
  ack_slot_t  : scalarset(AckSlots);

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- window setting, fixed for a run
  window          : window_t;

  -- transmit context
  next_psn        : psn_t;
  oldest_psn      : psn_t;
  point_psn       : psn_t;
  point           : position_t;
  checkpoint_held : boolean;
  checkpoint_psn  : psn_t;
  checkpoint      : position_t;
  promoted        : boolean;
  generation      : generation_t;
  flush           : boolean;
  hold            : boolean;
  armed           : boolean;
  deadline        : deadline_t;

  -- receive context of the peer
  expected_psn    : psn_t;
  nak_sent        : boolean;
  ack_count       : 0..AckEvery-1;
  delivered       : linear_t;

  -- send-queue fetch
  cursor          : position_t;
  fetch_mode      : fetch_mode_t;
  start_generation: generation_t;
  epoch           : epoch_t;
  newest_flag     : message_t;
  retained        : message_t;

  -- queues between fetch and engine
  fetch_queue     : array [0..FetchDepth-1] of descriptor_t;
  fetch_count     : 0..FetchDepth;
  transmit_buffer : array [0..TransmitDepth-1] of output_t;
  transmit_count  : 0..TransmitDepth;
  request         : request_t;
  request_waiting : boolean;
  expiry          : deadline_t;
  expiry_waiting  : boolean;

  -- network, lossy and unordered
  data_wire       : array [data_slot_t] of wire_packet_t;
  ack_wire        : array [ack_slot_t] of wire_ack_t;

-- ----------------------------------------------------------------------------
-- Send-queue layout
-- ----------------------------------------------------------------------------

function MessageLength(m: message_t): packet_t;
begin
  if m = 0 then return 1; else return 2; end;
end;

procedure Advance(var p: position_t; count: psn_t);
var left: psn_t;
begin
  left := count;
  while left > 0 do
    if p.packet + 1 = MessageLength(p.message) then
      p.message := p.message + 1;
      p.packet := 0;
    else
      p.packet := p.packet + 1;
    end;
    left := left - 1;
  end;
end;

function Linear(p: position_t): linear_t;
var n: linear_t;
begin
  n := 0;
  for m := 0 to MessageCount-1 do
    if m < p.message then n := n + MessageLength(m); end;
  end;
  return n + p.packet;
end;

function MessageOf(n: linear_t): message_t;
var p: position_t;
begin
  p.message := 0;
  p.packet := 0;
  Advance(p, n);
  return p.message;
end;

function LastPacket(p: position_t): boolean;
begin
  return Linear(p) = PacketCount - 1;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Distance(a: psn_t; b: psn_t): psn_t;
begin
  return (a + PsnCount - b) % PsnCount;
end;

function Outstanding(): boolean;
begin
  return next_psn != oldest_psn;
end;

-- D, W/2 rounded up
function Half(): psn_t;
begin
  return (window + 1) / 2;
end;

-- Fewest unacknowledged packets at a window-full return
function RefusalBound(): psn_t;
begin
  return window - Half() + 1;
end;

function CheckpointDistance(): psn_t;
begin
  if Variant = 2 then
    return window / 2;
  else
    return Half();
  end;
end;

procedure DropCheckpoint();
begin
  checkpoint_held := false;
  undefine checkpoint_psn;
  undefine checkpoint;
end;

-- With nothing outstanding the next stamp sets a new point
procedure ForgetPoint();
begin
  undefine point_psn;
  undefine point;
  promoted := false;
end;

function DataInOrder(): boolean;
begin
  return TimerOff = 1;
end;

function AckInOrder(): boolean;
begin
  return TimerOff != 0;
end;

function DataSlotFree(): boolean;
begin
  return exists s: data_slot_t do !data_wire[s].valid end;
end;

function AckSlotFree(): boolean;
begin
  return exists s: ack_slot_t do !ack_wire[s].valid end;
end;

function Complete(): boolean;
begin
  return delivered = PacketCount
       & cursor.message = MessageCount
       & next_psn = (StartPsn + PacketCount) % PsnCount
       & oldest_psn = next_psn;
end;

procedure PopOutput();
var i: 0..TransmitDepth;
begin
  i := 0;
  while i + 1 < TransmitDepth do
    transmit_buffer[i] := transmit_buffer[i+1];
    i := i + 1;
  end;
  undefine transmit_buffer[TransmitDepth-1];
  transmit_count := transmit_count - 1;
end;

procedure SendPacket(psn: psn_t; payload: position_t);
var placed: boolean;
    queued: 0..DataSlots;
begin
  queued := 0;
  for s: data_slot_t do
    if data_wire[s].valid then
      queued := queued + 1;
    end;
  end;

  placed := false;
  for s: data_slot_t do
    if !placed & !data_wire[s].valid then
      data_wire[s].valid := true;
      data_wire[s].psn := psn;
      data_wire[s].payload := payload;
      data_wire[s].ack_request := LastPacket(payload);
      if DataInOrder() then
        data_wire[s].ahead := queued;
      end;
      placed := true;
    end;
  end;
  assert placed "data wire full";
end;

procedure SendAck(kind: ack_kind_t; psn: psn_t);
var placed: boolean;
    queued: 0..AckSlots;
begin
  queued := 0;
  for s: ack_slot_t do
    if ack_wire[s].valid then
      queued := queued + 1;
    end;
  end;

  placed := false;
  for s: ack_slot_t do
    if !placed & !ack_wire[s].valid then
      ack_wire[s].valid := true;
      ack_wire[s].kind := kind;
      ack_wire[s].psn := psn;
      if AckInOrder() then
        ack_wire[s].ahead := queued;
      end;
      placed := true;
    end;
  end;
  assert placed "ACK wire full";
end;

procedure ClearData(s: data_slot_t);
begin
  data_wire[s].valid := false;
  undefine data_wire[s].psn;
  undefine data_wire[s].payload;
  undefine data_wire[s].ack_request;
  undefine data_wire[s].ahead;
end;

procedure ClearAck(s: ack_slot_t);
begin
  ack_wire[s].valid := false;
  undefine ack_wire[s].kind;
  undefine ack_wire[s].psn;
  undefine ack_wire[s].ahead;
end;

-- On a wire in order only the oldest packet can arrive
function DataNext(s: data_slot_t): boolean;
begin
  if !data_wire[s].valid then
    return false;
  elsif DataInOrder() then
    return data_wire[s].ahead = 0;
  else
    return true;
  end;
end;

function AckNext(s: ack_slot_t): boolean;
begin
  if !ack_wire[s].valid then
    return false;
  elsif AckInOrder() then
    return ack_wire[s].ahead = 0;
  else
    return true;
  end;
end;

procedure TakeData(s: data_slot_t);
begin
  ClearData(s);
  if DataInOrder() then
    for t: data_slot_t do
      if data_wire[t].valid then
        data_wire[t].ahead := data_wire[t].ahead - 1;
      end;
    end;
  end;
end;

procedure TakeAck(s: ack_slot_t);
begin
  ClearAck(s);
  if AckInOrder() then
    for t: ack_slot_t do
      if ack_wire[t].valid then
        ack_wire[t].ahead := ack_wire[t].ahead - 1;
      end;
    end;
  end;
end;

-- Deadlines, epochs and generations are only compared for equality, so each
-- restarts at 0 when no other copy of it is in flight
procedure Arm();
begin
  armed := true;
  if expiry_waiting then
    deadline := (deadline + 1) % DeadlineCount;
  else
    deadline := 0;
  end;
end;

-- The timer-off check can't reach these cases, and the verifier skips its
-- liveness proof after a cover that is not hit. Its start states therefore
-- mark each of them hit.
procedure CoverLossy(c: lossy_case_t);
begin
  switch c
    case StaleAck:
      cover "stale ACK behind the oldest PSN" true;
    case AbandonedAck:
      cover "ACK of an abandoned packet ignored" true;
    case NakDropped:
      cover "NAK dropped without replay credit" true;
    case StaleTimeout:
      cover "stale timeout after a re-arm" true;
    case IdleTimeout:
      cover "timeout after a replay request with nothing outstanding" true;
    case TrimmedDuplicate:
      cover "trimmed duplicate" true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine context rules
-- ----------------------------------------------------------------------------

procedure ApplyAck(a: psn_t; nak: boolean);
begin
  if Distance(a, oldest_psn) < Distance(next_psn, oldest_psn) then
    if !nak & Distance(a, oldest_psn) + 1 < Distance(next_psn, oldest_psn) then
      cover "partial ACK" true;
    end;
    oldest_psn := (a + 1) % PsnCount;
    if Outstanding() then
      Arm();
    else
      armed := false;
    end;

    -- promotion
    if checkpoint_held
     & Distance(oldest_psn, point_psn) >= Distance(checkpoint_psn, point_psn) then
      if nak then
        cover "checkpoint promoted by a NAK" true;
      else
        cover "checkpoint promoted by an ACK" true;
      end;
      point_psn := checkpoint_psn;
      point := checkpoint;
      promoted := true;
      DropCheckpoint();
    end;

    if !Outstanding() then
      ForgetPoint();
    end;
  else
    if !nak & Distance(oldest_psn, a) > 1 & Distance(oldest_psn, a) <= GapLimit then
      CoverLossy(StaleAck);
    end;
    if !nak & flush then
      CoverLossy(AbandonedAck);
    end;
  end;
end;

procedure IssueReplay();
var skip: psn_t;
begin
  skip := Distance(oldest_psn, point_psn);
  assert skip <= window "skip beyond the window";
  assert skip < Half() "skip of D or more";
  assert !request_waiting "replay output overrun";
  if checkpoint_held then
    cover "replay with the oldest PSN short of the checkpoint" true;
  end;
  if promoted & point.packet != 0 then
    cover "replay from a promoted checkpoint inside a message" true;
  end;
  DropCheckpoint();
  generation := (generation + 1) % GenerationCount;
  request.point := point;
  request.skip := skip;
  request.generation := generation;
  request_waiting := true;
  flush := true;
  hold := false;
  next_psn := oldest_psn;
  ForgetPoint();
  Arm();
end;

-- Transmit descriptor, checked in the order flush, hold, window
rule "engine: transmit descriptor"
  fetch_count > 0 & transmit_count < TransmitDepth
==>
var d: descriptor_t;
    accepted_start: boolean;
    refused: boolean;
    idle: boolean;
    new_point: boolean;
    new_checkpoint: boolean;
begin
  d := fetch_queue[0];
  for i := 0 to FetchDepth-2 do
    fetch_queue[i] := fetch_queue[i+1];
  end;
  undefine fetch_queue[FetchDepth-1];
  fetch_count := fetch_count - 1;

  accepted_start := false;
  refused := false;

  -- A replay-start of an older generation cannot reach the engine, because no
  -- request can be issued before the current replay-start is stamped.
  assert d.kind = ReplayStart -> flush & d.generation = generation
         "replay-start of another generation";

  -- flush
  if flush then
    if d.kind = ReplayStart & d.generation = generation then
      flush := false;
      hold := false;
      accepted_start := true;

      -- restart the generation count
      if !request_waiting & fetch_mode != FetchReplayStart
       & forall i: 0..FetchDepth-1 do
           i < fetch_count -> fetch_queue[i].kind != ReplayStart
         end then
        generation := 0;
      end;
    else
      refused := true;
    end;

  -- hold
  elsif hold & d.kind != Resume then
    cover "descriptor flushed while held" true;
    refused := true;
  end;

  -- window and stamp
  new_point := false;
  new_checkpoint := false;
  if !refused then
    idle := !Outstanding();
    if idle | accepted_start then
      assert !checkpoint_held "checkpoint held at a new replay point";
      point_psn := next_psn;
      point := d.position;
      promoted := false;
      new_point := true;
    elsif Distance((next_psn + 1) % PsnCount, point_psn) > window then
      assert Distance(next_psn, oldest_psn) >= RefusalBound()
             "window-full below the refusal bound";
      if Distance(next_psn, oldest_psn) = RefusalBound() then
        cover "window-full at the refusal bound" true;
      end;
      refused := true;
      hold := true;
      transmit_buffer[transmit_count].kind := WindowFull;
      transmit_buffer[transmit_count].position := d.position;
      transmit_buffer[transmit_count].epoch := d.epoch;
      transmit_count := transmit_count + 1;
      if fetch_count > 0 then
        cover "window-full with a descriptor behind it" true;
      end;
    end;
  end;

  if !refused then
    assert (StartPsn + Linear(d.position)) % PsnCount = next_psn
           "descriptor stamped with the PSN of another position";

    -- checkpoint
    if !new_point & !checkpoint_held then
      switch Variant
        case 2:
          new_checkpoint := Distance(next_psn, point_psn) = CheckpointDistance();
        case 3:
          new_checkpoint := false;
      else
        new_checkpoint := Distance(next_psn, point_psn) >= CheckpointDistance();
      end;
    end;
    if new_checkpoint then
      if promoted then
        cover "checkpoint recorded after a promotion" true;
      end;
      checkpoint_held := true;
      checkpoint_psn := next_psn;
      checkpoint := d.position;
    end;

    if d.kind = Resume then
      hold := false;
    end;
    transmit_buffer[transmit_count].kind := Sent;
    transmit_buffer[transmit_count].psn := next_psn;
    transmit_buffer[transmit_count].position := d.position;
    transmit_buffer[transmit_count].replay_point := new_point;
    transmit_buffer[transmit_count].checkpoint := new_checkpoint;
    transmit_count := transmit_count + 1;
    next_psn := (next_psn + 1) % PsnCount;
    if idle then
      Arm();
    end;
  end;
end;

ruleset s: ack_slot_t do

  rule "engine: receive ACK"
    AckNext(s) & ack_wire[s].kind = Ack
  ==>
  var a: psn_t;
  begin
    a := ack_wire[s].psn;
    TakeAck(s);
    ApplyAck(a, false);
  end;

  -- A NAK without a replay credit is dropped whole. In the timer-off check it
  -- waits for the credit instead, because nothing else would recover it.
  rule "engine: receive NAK"
    AckNext(s) & ack_wire[s].kind = Nak
    & (TimerOff = 0 | !request_waiting)
  ==>
  var e: psn_t;
  begin
    e := ack_wire[s].psn;
    TakeAck(s);
    if !request_waiting then
      ApplyAck((e + PsnCount - 1) % PsnCount, true);
      if Outstanding() then
        if point.message != MessageOf(Distance(oldest_psn, StartPsn)) then
          cover "NAK after a partial ACK across a message boundary" true;
        end;
        IssueReplay();
      end;
    else
      CoverLossy(NakDropped);
    end;
  end;

end;

rule "timer: scanner reports expiry"
  TimerOff = 0 & armed & !expiry_waiting
==>
begin
  expiry := deadline;
  expiry_waiting := true;
end;

rule "engine: timeout"
  expiry_waiting & !request_waiting
==>
var seen: deadline_t;
begin
  seen := expiry;
  undefine expiry;
  expiry_waiting := false;

  if !armed | seen != deadline then
    if armed & Outstanding() then
      CoverLossy(StaleTimeout);
    end;
  elsif Outstanding() then
    IssueReplay();
  else
    if flush then
      CoverLossy(IdleTimeout);
    end;
    armed := false;
  end;
  deadline := 0;
end;

-- Send-queue fetch sees the flags and frees the entries before the replay
-- point, or before the flagged descriptor that precedes a checkpoint
rule "transmit out: packet to the wire"
  transmit_count > 0 & transmit_buffer[0].kind = Sent & DataSlotFree()
==>
var flagged: message_t;
    keep: message_t;
begin
  if transmit_buffer[0].replay_point | transmit_buffer[0].checkpoint then
    flagged := transmit_buffer[0].position.message;
    if transmit_buffer[0].replay_point | Variant = 1 then
      keep := flagged;
    else
      keep := newest_flag;
    end;
    if keep < flagged then
      cover "fetch keeps entries from the flag before a checkpoint" true;
    end;
    assert keep >= retained "fetch keeps an entry that it has freed";
    retained := keep;
    newest_flag := flagged;
  end;
  SendPacket(transmit_buffer[0].psn, transmit_buffer[0].position);
  PopOutput();
end;

-- ----------------------------------------------------------------------------
-- Receiver rules (peer)
-- ----------------------------------------------------------------------------

-- A switch may trim a packet anywhere on its way, so the trim is a choice at
-- arrival. This keeps a trimmed bit off the wire and cuts the states.
ruleset s: data_slot_t; trimmed: boolean do

  rule "peer: receive data"
    DataNext(s) & AckSlotFree()
  ==>
  var p: wire_packet_t;
      d: psn_t;
  begin
    p := data_wire[s];
    TakeData(s);
    d := Distance(p.psn, expected_psn);

    -- in order
    if d = 0 & !trimmed then
      assert delivered < PacketCount "data beyond the send queue";
      assert Linear(p.payload) = delivered "wrong payload accepted";
      delivered := delivered + 1;
      expected_psn := (expected_psn + 1) % PsnCount;
      nak_sent := false;
      if ack_count + 1 = AckEvery | p.ack_request then
        SendAck(Ack, (expected_psn + PsnCount - 1) % PsnCount);
        ack_count := 0;
      else
        ack_count := ack_count + 1;
      end;

    -- trimmed in order, or gap
    elsif d < GapLimit then
      if trimmed then
        if d = 0 then
          cover "trimmed header in order" true;
          cover "trimmed header in order after a NAK" nak_sent;
        else
          cover "trimmed header behind a gap" true;
        end;
      end;
      -- one NAK a gap, and one for every trimmed copy of expected
      if !nak_sent | (d = 0 & NakRule = 1) then
        SendAck(Nak, expected_psn);
        nak_sent := true;
      end;

    -- duplicate
    else
      if trimmed then
        CoverLossy(TrimmedDuplicate);
      end;
      SendAck(Ack, (expected_psn + PsnCount - 1) % PsnCount);
      ack_count := 0;
    end;
  end;

end;

ruleset s: data_slot_t do
  rule "wire: lose data"
    TimerOff = 0 & data_wire[s].valid
  ==>
  begin
    ClearData(s);
  end;
end;

ruleset s: ack_slot_t do
  rule "wire: lose ACK or NAK"
    TimerOff = 0 & ack_wire[s].valid
  ==>
  begin
    ClearAck(s);
  end;
end;

-- ----------------------------------------------------------------------------
-- Send-queue fetch
-- ----------------------------------------------------------------------------

rule "fetch: send descriptor"
  cursor.message < MessageCount & fetch_count < FetchDepth
==>
begin
  assert cursor.message >= retained "fetch reads a freed entry";
  fetch_queue[fetch_count].position := cursor;
  fetch_queue[fetch_count].epoch := epoch;
  switch fetch_mode
    case FetchPlain:
      fetch_queue[fetch_count].kind := Plain;
    case FetchResume:
      fetch_queue[fetch_count].kind := Resume;
    case FetchReplayStart:
      fetch_queue[fetch_count].kind := ReplayStart;
      fetch_queue[fetch_count].generation := start_generation;
  end;
  fetch_count := fetch_count + 1;
  Advance(cursor, 1);
  fetch_mode := FetchPlain;
  undefine start_generation;
end;

-- The request walks forward from the replay point across message boundaries
rule "fetch: take replay request"
  request_waiting
==>
var r: request_t;
begin
  r := request;
  undefine request;
  request_waiting := false;

  assert r.point.message >= retained "replay request into a freed entry";
  cursor := r.point;
  Advance(cursor, r.skip);
  assert cursor.message < MessageCount "replay beyond the send queue";
  fetch_mode := FetchReplayStart;
  start_generation := r.generation;

  -- restart the epoch count
  if fetch_count = 0
   & forall i: 0..TransmitDepth-1 do
       i < transmit_count -> transmit_buffer[i].kind != WindowFull
     end then
    epoch := 0;
  else
    epoch := (epoch + 1) % EpochCount;
  end;
end;

-- Returns of descriptors fetched before the last replay request are stale
rule "fetch: take window-full return"
  transmit_count > 0 & transmit_buffer[0].kind = WindowFull
==>
var r: output_t;
begin
  r := transmit_buffer[0];
  PopOutput();

  if r.epoch = epoch then
    assert fetch_mode = FetchPlain "unexpected window-full return";
    assert r.position.message >= retained "refused descriptor in a freed entry";
    cursor := r.position;
    fetch_mode := FetchResume;
  else
    cover "window-full return from before a replay request" true;
  end;
end;

rule "finished"
  Complete()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset w: window_t do
startstate "connection open"
begin
  window := w;

  next_psn := StartPsn;
  oldest_psn := StartPsn;
  ForgetPoint();
  DropCheckpoint();
  generation := 0;
  flush := false;
  hold := false;
  armed := false;
  deadline := 0;

  expected_psn := StartPsn;
  nak_sent := false;
  ack_count := 0;
  delivered := 0;

  cursor.message := 0;
  cursor.packet := 0;
  fetch_mode := FetchPlain;
  undefine start_generation;
  epoch := 0;
  newest_flag := 0;
  retained := 0;

  undefine fetch_queue;
  fetch_count := 0;
  undefine transmit_buffer;
  transmit_count := 0;
  undefine request;
  request_waiting := false;
  undefine expiry;
  expiry_waiting := false;

  for s: data_slot_t do
    ClearData(s);
  end;
  for s: ack_slot_t do
    ClearAck(s);
  end;

  if TimerOff != 0 then
    for c: lossy_case_t do
      CoverLossy(c);
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "nothing outstanding while flushing"
  flush -> next_psn = oldest_psn;

invariant "window from the replay point"
  Outstanding() -> Distance(next_psn, point_psn) <= window;

invariant "receiver within the window of the oldest PSN"
  Distance(expected_psn, oldest_psn) <= window;

invariant "checkpoint exactly D past the replay point"
  checkpoint_held -> Distance(checkpoint_psn, point_psn) = CheckpointDistance();

invariant "checkpoint stamped and not yet acknowledged"
  checkpoint_held ->
    Distance(checkpoint_psn, point_psn) < Distance(next_psn, point_psn)
    & Distance(checkpoint_psn, point_psn) > Distance(oldest_psn, point_psn);

liveness "all data acknowledged"
  Complete();
