const
  SLOTS: 2;
  WORDS: 2;          -- event buffer writes per capture
  CHANNEL_DEPTH: 4;
  SEQUENCES: 4;      -- order tags, more than the events in flight

type
  Slot: 0..SLOTS-1;
  Word: 0..WORDS-1;
  Tag: 0..SLOTS-1;
  Sequence: 0..SEQUENCES-1;
  Count: 0..CHANNEL_DEPTH;
  Rank: 0..SLOTS-1;

  CaptureState: enum { FREE, CAPTURING, CAPTURED };
  Decision: enum { UNDECIDED, MATCHED, CLOSED };
  Window: enum { BEFORE, OPEN };
  Kind: enum { ALLOC, ARM, CAPTURE_DONE, MATCH, CLOSE, PUSH, READY, DONE };

  Message: record
    kind: Kind;
    slot: Slot;
    tag: Tag;
    sequence: Sequence;
  end;

  Channel: record
    count: Count;
    entries: array [0..CHANNEL_DEPTH-1] of Message;
  end;

  -- SLOT TABLE ENTRY
  Entry: record
    capture: CaptureState;
    decision: Decision;
    tag: Tag;
  end;

  Timer: record
    armed: boolean;
    window: Window;
    rank: Rank;      -- armed slots older than this one
  end;

  QueueEntry: record
    slot: Slot;
    tag: Tag;
    sequence: Sequence;
    ready: boolean;
  end;

var
  -- QUEUE MANAGER
  table: array [Slot] of Entry;
  capture_busy: boolean;

  -- COPY ENGINE
  copy_busy: boolean;
  copy_slot: Slot;
  copy_tag: Tag;
  copy_word: Word;

  -- MATCHER AND WINDOW TIMERS
  timer: array [Slot] of Timer;
  match_sequence: Sequence;

  -- READOUT QUEUE
  queue_count: 0..SLOTS;
  queue: array [0..SLOTS-1] of QueueEntry;

  -- FORMATTER
  format_busy: boolean;        -- read stage
  format_slot: Slot;
  format_tag: Tag;
  format_word: Word;
  send_busy: boolean;          -- send stage, the event before
  send_slot: Slot;
  leave_sequence: Sequence;

  -- EVENT BUFFER
  buffer: array [Slot] of array [Word] of Tag;

  -- CHANNELS
  to_copy: Channel;
  to_timer: Channel;
  from_copy: Channel;
  from_timer: Channel;
  to_queue: Channel;
  from_format: Channel;

-- CHANNEL OPERATIONS

function Note(kind: Kind; slot: Slot): Message;
var message: Message;
begin
  message.kind := kind;
  message.slot := slot;
  return message;
end;

procedure Send(var channel: Channel; message: Message);
begin
  assert channel.count < CHANNEL_DEPTH "channel overflow";
  channel.entries[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure Pop(var channel: Channel);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < channel.count then
      channel.entries[i] := channel.entries[i + 1];
    endif;
  endfor;
  undefine channel.entries[channel.count - 1];
  channel.count := channel.count - 1;
end;

function Names(channel: Channel; slot: Slot): boolean;
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel.count then
      if channel.entries[i].slot = slot then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- HELPERS

procedure Release(slot: Slot);
begin
  table[slot].capture := FREE;
  undefine table[slot].decision;
  undefine table[slot].tag;
  undefine buffer[slot];
end;

function FreeTag(): Tag;
var used: array [Tag] of boolean;
begin
  for t: Tag do
    used[t] := false;
  endfor;
  for s: Slot do
    if table[s].capture != FREE then
      used[table[s].tag] := true;
    endif;
  endfor;
  for t: Tag do
    if !used[t] then
      return t;
    endif;
  endfor;
  error "no tag left";
end;

function ArmedCount(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: Slot do
    if timer[s].armed then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function OlderBefore(slot: Slot): boolean;
begin
  return exists s: Slot do
    s != slot & timer[s].armed & timer[s].rank < timer[slot].rank & timer[s].window = BEFORE
  endexists;
end;

procedure Disarm(slot: Slot);
begin
  for s: Slot do
    if timer[s].armed & timer[s].rank > timer[slot].rank then
      timer[s].rank := timer[s].rank - 1;
    endif;
  endfor;
  timer[slot].armed := false;
  undefine timer[slot].window;
  undefine timer[slot].rank;
end;

function InQueue(slot: Slot): boolean;
begin
  for i: 0..SLOTS-1 do
    if i < queue_count then
      if queue[i].slot = slot then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- RESET

startstate "reset"
begin
  for s: Slot do
    Release(s);
    timer[s].armed := false;
    undefine timer[s].window;
    undefine timer[s].rank;
  endfor;
  capture_busy := false;
  copy_busy := false;
  undefine copy_slot;
  undefine copy_tag;
  undefine copy_word;
  match_sequence := 0;
  queue_count := 0;
  undefine queue;
  format_busy := false;
  undefine format_slot;
  undefine format_tag;
  undefine format_word;
  send_busy := false;
  undefine send_slot;
  leave_sequence := 0;
  to_copy.count := 0;
  undefine to_copy.entries;
  to_timer.count := 0;
  undefine to_timer.entries;
  from_copy.count := 0;
  undefine from_copy.entries;
  from_timer.count := 0;
  undefine from_timer.entries;
  to_queue.count := 0;
  undefine to_queue.entries;
  from_format.count := 0;
  undefine from_format.entries;
end;

-- PRETRIGGER TAKE

-- A pretrigger that finds no free slot or a running capture is dropped
-- without any state change, so only the take is a rule.
rule "pretrigger taken"
  !capture_busy & exists s: Slot do table[s].capture = FREE endexists
==>
var slot: Slot;
var message: Message;
begin
  for s: Slot do
    if isundefined(slot) & table[s].capture = FREE then
      slot := s;
    endif;
  endfor;
  table[slot].tag := FreeTag();
  table[slot].capture := CAPTURING;
  table[slot].decision := UNDECIDED;
  capture_busy := true;
  cover "take while the other slot is read out" format_busy | send_busy;
  message := Note(ALLOC, slot);
  message.tag := table[slot].tag;
  Send(to_copy, message);
  Send(to_timer, Note(ARM, slot));
end;

-- COPY ENGINE

rule "copy engine receives"
  to_copy.count > 0
==>
var message: Message;
begin
  message := to_copy.entries[0];
  Pop(to_copy);
  if message.kind = ALLOC & !copy_busy then
    copy_busy := true;
    copy_slot := message.slot;
    copy_tag := message.tag;
    copy_word := 0;
  else
    error "copy engine: unexpected message";
  endif;
end;

rule "copy engine writes"
  copy_busy
==>
begin
  assert table[copy_slot].capture = CAPTURING "capture writes a slot it does not own";
  assert !(format_busy & format_slot = copy_slot) "capture writes a slot being read";
  assert !(send_busy & send_slot = copy_slot) "capture writes a slot being sent";
  buffer[copy_slot][copy_word] := copy_tag;
  if copy_word = WORDS - 1 then
    Send(from_copy, Note(CAPTURE_DONE, copy_slot));
    copy_busy := false;
    undefine copy_slot;
    undefine copy_tag;
    undefine copy_word;
  else
    copy_word := copy_word + 1;
  endif;
end;

-- MATCHER AND WINDOW TIMERS

rule "timer armed"
  to_timer.count > 0
==>
var message: Message;
begin
  message := to_timer.entries[0];
  Pop(to_timer);
  if message.kind = ARM & !timer[message.slot].armed then
    timer[message.slot].rank := ArmedCount();
    timer[message.slot].armed := true;
    timer[message.slot].window := BEFORE;
  else
    error "timer: unexpected message";
  endif;
end;

-- A young slot's window never opens or closes ahead of an older one,
-- because ages keep the order of the peaks.
ruleset s: Slot do
  rule "window opens"
    timer[s].armed & timer[s].window = BEFORE & !OlderBefore(s)
  ==>
  begin
    timer[s].window := OPEN;
  end;

  rule "window closes"
    timer[s].armed & timer[s].window = OPEN & timer[s].rank = 0
  ==>
  begin
    Send(from_timer, Note(CLOSE, s));
    Disarm(s);
  end;
endruleset;

rule "l1a matches oldest"
  exists s: Slot do timer[s].armed & timer[s].window = OPEN endexists
==>
var slot: Slot;
var message: Message;
begin
  for s: Slot do
    if timer[s].armed & timer[s].window = OPEN then
      if isundefined(slot) then
        slot := s;
      elsif timer[s].rank < timer[slot].rank then
        slot := s;
      endif;
    endif;
  endfor;
  message := Note(MATCH, slot);
  message.sequence := match_sequence;
  cover "l1a picks the older of two" exists s: Slot do s != slot & timer[s].armed & timer[s].window = OPEN endexists;
  Send(from_timer, message);
  match_sequence := (match_sequence + 1) % SEQUENCES;
  Disarm(slot);
end;

-- SLOT TABLE

rule "table receives from copy engine"
  from_copy.count > 0
==>
var message: Message;
begin
  message := from_copy.entries[0];
  Pop(from_copy);
  if message.kind = CAPTURE_DONE & table[message.slot].capture = CAPTURING & capture_busy then
    cover "capture ends after the window closed" table[message.slot].decision = CLOSED;
    cover "capture ends after the match" table[message.slot].decision = MATCHED;
    capture_busy := false;
    switch table[message.slot].decision
    case UNDECIDED:
      table[message.slot].capture := CAPTURED;
    case MATCHED:
      table[message.slot].capture := CAPTURED;
      Send(to_queue, Note(READY, message.slot));
    case CLOSED:
      Release(message.slot);
    endswitch;
  else
    error "table: unexpected capture done";
  endif;
end;

rule "table receives from matcher"
  from_timer.count > 0
==>
var message: Message;
var push: Message;
var slot: Slot;
begin
  message := from_timer.entries[0];
  Pop(from_timer);
  slot := message.slot;
  if table[slot].capture = FREE then
    error "table: match or close for a free slot";
  elsif table[slot].decision != UNDECIDED then
    error "table: second decision for a slot";
  elsif message.kind = MATCH then
    cover "match while the other slot waits in the queue" InQueue((slot + 1) % SLOTS);
    table[slot].decision := MATCHED;
    push := Note(PUSH, slot);
    push.tag := table[slot].tag;
    push.sequence := message.sequence;
    Send(to_queue, push);
    if table[slot].capture = CAPTURED then
      Send(to_queue, Note(READY, slot));
    endif;
  elsif message.kind = CLOSE then
    if table[slot].capture = CAPTURED then
      Release(slot);
    else
      table[slot].decision := CLOSED;
    endif;
  else
    error "table: unexpected message from matcher";
  endif;
end;

rule "table receives from formatter"
  from_format.count > 0
==>
var message: Message;
begin
  message := from_format.entries[0];
  Pop(from_format);
  if message.kind = DONE & table[message.slot].capture = CAPTURED & table[message.slot].decision = MATCHED then
    Release(message.slot);
  else
    error "table: unexpected done";
  endif;
end;

-- READOUT QUEUE

rule "queue receives"
  to_queue.count > 0
==>
var message: Message;
var found: boolean;
begin
  message := to_queue.entries[0];
  Pop(to_queue);
  if message.kind = PUSH then
    assert queue_count < SLOTS "readout queue overflow";
    assert !InQueue(message.slot) "slot queued twice";
    queue[queue_count].slot := message.slot;
    queue[queue_count].tag := message.tag;
    queue[queue_count].sequence := message.sequence;
    queue[queue_count].ready := false;
    queue_count := queue_count + 1;
  elsif message.kind = READY then
    found := false;
    for i: 0..SLOTS-1 do
      if i < queue_count then
        if queue[i].slot = message.slot & !queue[i].ready then
          queue[i].ready := true;
          found := true;
        endif;
      endif;
    endfor;
    if !found then
      error "queue: ready for a slot it does not hold";
    endif;
  else
    error "queue: unexpected message";
  endif;
end;

-- FORMATTER

rule "formatter takes head"
  !format_busy & queue_count > 0 & queue[0].ready
==>
begin
  cover "formatter takes a slot while sending the last" send_busy;
  assert queue[0].sequence = leave_sequence "event leaves out of l1a order";
  leave_sequence := (leave_sequence + 1) % SEQUENCES;
  format_busy := true;
  format_slot := queue[0].slot;
  format_tag := queue[0].tag;
  format_word := 0;
  for i: 0..SLOTS-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

rule "formatter reads"
  format_busy & !isundefined(format_word)
==>
begin
  assert table[format_slot].capture != FREE "formatter reads a freed slot";
  assert !(copy_busy & copy_slot = format_slot) "formatter reads a slot being written";
  assert !isundefined(buffer[format_slot][format_word]) "formatter reads an unwritten word";
  assert buffer[format_slot][format_word] = format_tag "formatter reads another event";
  if format_word = WORDS - 1 then
    undefine format_word;
  else
    format_word := format_word + 1;
  endif;
end;

rule "formatter starts sending"
  format_busy & isundefined(format_word) & !send_busy
==>
begin
  send_busy := true;
  send_slot := format_slot;
  format_busy := false;
  undefine format_slot;
  undefine format_tag;
end;

rule "formatter sends trailer"
  send_busy
==>
begin
  assert table[send_slot].capture = CAPTURED "formatter sends a freed slot";
  Send(from_format, Note(DONE, send_slot));
  send_busy := false;
  undefine send_slot;
end;

-- OWNERSHIP

function Holders(slot: Slot): 0..4;
var count: 0..4;
begin
  count := 0;
  if table[slot].capture = FREE then
    count := count + 1;
  endif;
  if copy_busy & copy_slot = slot then
    count := count + 1;
  endif;
  if format_busy & format_slot = slot then
    count := count + 1;
  endif;
  if send_busy & send_slot = slot then
    count := count + 1;
  endif;
  return count;
end;

invariant "slot has one owner"
  forall s: Slot do Holders(s) <= 1 endforall;

invariant "copy engine owns only capturing slots"
  copy_busy -> table[copy_slot].capture = CAPTURING;

invariant "formatter owns only matched, captured slots"
  (format_busy -> (table[format_slot].capture = CAPTURED & table[format_slot].decision = MATCHED))
  & (send_busy -> (table[send_slot].capture = CAPTURED & table[send_slot].decision = MATCHED));

invariant "free slot is referenced nowhere"
  forall s: Slot do
    table[s].capture = FREE ->
      (!InQueue(s) & !timer[s].armed
       & !Names(to_copy, s) & !Names(to_timer, s) & !Names(from_copy, s)
       & !Names(from_timer, s) & !Names(to_queue, s) & !Names(from_format, s))
  endforall;

invariant "queued slot is matched and keeps its tag"
  forall i: 0..SLOTS-1 do
    i < queue_count ->
      (table[queue[i].slot].capture != FREE & table[queue[i].slot].decision = MATCHED
       & queue[i].tag = table[queue[i].slot].tag)
  endforall;

invariant "capture flag follows copy engine"
  capture_busy = exists s: Slot do table[s].capture = CAPTURING endexists;

-- PROGRESS

liveness "all slots can drain"
  (forall s: Slot do table[s].capture = FREE endforall)
  & !copy_busy & !format_busy & !send_busy & queue_count = 0;
