const
  SLOTS: 2;
  WORDS: 2;             -- event buffer writes per capture
  CAPTURE_MIN: 5;       -- scaled down, one choice for each phase of the capture end
  CAPTURE_MAX: 8;
  FIRST_WRITE: 2;       -- busy cycle of the first event buffer write
  TAKE_AGE: 1;          -- age in the take crossing, scaled down from 9
  LATENCY_MAX: 3;
  WINDOW_MAX: 6;        -- longer than the take spacing, so two slots can share a window
  AGE_LIMIT: 9;         -- LATENCY_MAX + WINDOW_MAX, every window is closed here
  SEND_WORDS: 2;        -- header and trailer stand for the event
  SEQUENCES: 4;

type
  Slot: 0..SLOTS-1;
  Word: 0..WORDS-1;
  Tag: 0..SLOTS-1;
  Sequence: 0..SEQUENCES-1;
  Phase: 0..3;          -- word of the sample, crossings start at 0 and 2
  Age: 0..AGE_LIMIT;
  Latency: 0..LATENCY_MAX;
  WindowLength: 1..WINDOW_MAX;
  CaptureLength: CAPTURE_MIN..CAPTURE_MAX;
  CaptureCount: 0..CAPTURE_MAX;

  ReadState: enum { READ_IDLE, READ, FULL };
  SendState: enum { SEND_IDLE, SEND, DONE };

  -- SLOT TABLE ENTRY
  Entry: record
    allocated: boolean;
    captured: boolean;
    matched: boolean;
    closed: boolean;
    age: Age;
    tag: Tag;
  end;
  Table: array [Slot] of Entry;

  QueueEntry: record
    slot: Slot;
    sequence: Sequence;
  end;

var
  phase: Phase;
  latency: Latency;
  window: WindowLength;
  capture_cycles: CaptureLength;

  -- SLOT TABLE
  table: Table;

  -- COPY ENGINE
  capture_count: CaptureCount;
  capture_slot: Slot;

  -- READOUT QUEUE
  queue_count: 0..SLOTS;
  queue: array [0..SLOTS-1] of QueueEntry;
  match_sequence: Sequence;

  -- FORMATTER, reads the next slot while the current one is sent
  read_state: ReadState;
  read_slot: Slot;
  read_tag: Tag;
  read_count: Word;
  send_state: SendState;
  send_slot: Slot;
  send_count: 1..SEND_WORDS;
  leave_sequence: Sequence;

  -- EVENT BUFFER
  buffer: array [Slot] of array [Word] of Tag;

-- HELPERS

procedure Release(var entry: Entry);
begin
  entry.allocated := false;
  undefine entry.captured;
  undefine entry.matched;
  undefine entry.closed;
  undefine entry.age;
  undefine entry.tag;
end;

function Open(entry: Entry): boolean;
begin
  return entry.allocated & !entry.matched & !entry.closed;
end;

function FreeTag(entries: Table): Tag;
var used: array [Tag] of boolean;
begin
  for t: Tag do
    used[t] := false;
  endfor;
  for s: Slot do
    if entries[s].allocated then
      used[entries[s].tag] := true;
    endif;
  endfor;
  for t: Tag do
    if !used[t] then
      return t;
    endif;
  endfor;
  error "no tag left";
end;

function Reading(slot: Slot): boolean;
begin
  return read_state != READ_IDLE & read_slot = slot;
end;

function Sending(slot: Slot): boolean;
begin
  return send_state != SEND_IDLE & send_slot = slot;
end;

function Queued(slot: Slot): boolean;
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

-- ONE CLOCK CYCLE

-- The table, queue and formatter state read in a cycle are the registered
-- values. Only the frees of the cycle are forwarded, to the take decision.
procedure Cycle(pretrigger: boolean; l1a: boolean; ready: boolean;
                new_latency: Latency; new_window: WindowLength);
var next: Table;
var freed: array [Slot] of boolean;
var match_slot: Slot;
var candidates: 0..SLOTS;
var take_slot: Slot;
var take: boolean;
var pop: boolean;
var handover: boolean;
var ending: boolean;
begin
  next := table;
  for s: Slot do
    freed[s] := false;
  endfor;
  take := false;
  pop := false;
  ending := false;
  candidates := 0;

  -- WINDOW CLOSE, first cycle of a crossing
  if phase = 0 | phase = 2 then
    for s: Slot do
      if Open(table[s]) then
        if table[s].age >= latency + window then
          next[s].closed := true;
        endif;
      endif;
    endfor;
  endif;

  -- L1A MATCH, second cycle of a crossing, oldest open slot in its window
  if l1a then
    assert phase = 1 | phase = 3 "l1a outside the second cycle of a crossing";
    for s: Slot do
      if Open(table[s]) then
        if table[s].age >= latency & table[s].age <= latency + window - 1 then
          candidates := candidates + 1;
          if isundefined(match_slot) then
            match_slot := s;
          else
            assert table[s].age != table[match_slot].age "two open slots of equal age";
            if table[s].age > table[match_slot].age then
              match_slot := s;
            endif;
          endif;
        endif;
      endif;
    endfor;
    if !isundefined(match_slot) then
      next[match_slot].matched := true;
    endif;
  endif;

  -- COPY ENGINE WRITES
  if capture_count > 0 then
    assert table[capture_slot].allocated & !table[capture_slot].captured "capture into a slot it does not own";
    assert !Reading(capture_slot) & !Sending(capture_slot) "capture writes a slot being read";
    if capture_count = capture_cycles - FIRST_WRITE + 1 then
      buffer[capture_slot][0] := table[capture_slot].tag;
    endif;
    if capture_count = 1 then
      buffer[capture_slot][WORDS - 1] := table[capture_slot].tag;
      next[capture_slot].captured := true;
      ending := true;
    endif;
  endif;

  -- FORMATTER
  if read_state = READ_IDLE & queue_count > 0 then
    if table[queue[0].slot].captured then
      pop := true;
    endif;
  endif;
  if read_state = READ then
    assert table[read_slot].allocated "formatter reads a freed slot";
    assert !isundefined(buffer[read_slot][read_count]) "formatter reads an unwritten word";
    assert buffer[read_slot][read_count] = read_tag "formatter reads another event";
  endif;
  handover := read_state = FULL & send_state = SEND_IDLE;
  if send_state = DONE then
    assert table[send_slot].allocated & table[send_slot].matched & table[send_slot].captured "rq_done for a slot not read out";
    freed[send_slot] := true;
  endif;

  -- UNMATCHED SLOT FREE, later of window close and capture end
  for s: Slot do
    if next[s].allocated & next[s].closed & !next[s].matched & next[s].captured then
      assert !freed[s] "slot freed twice in one cycle";
      freed[s] := true;
    endif;
  endfor;
  for s: Slot do
    if freed[s] then
      Release(next[s]);
    endif;
  endfor;

  -- WINDOW END CHECK
  if phase = 0 | phase = 2 then
    for s: Slot do
      if next[s].allocated & !next[s].matched & next[s].captured then
        assert next[s].age < latency + window "unmatched slot outlives its window";
      endif;
    endfor;
  endif;

  -- PRETRIGGER TAKE, sees the frees of this cycle
  if pretrigger then
    assert phase = 3 "pretrigger outside word 3";
    if capture_count = 0 then
      for s: Slot do
        if isundefined(take_slot) & !next[s].allocated then
          take_slot := s;
        endif;
      endfor;
      if !isundefined(take_slot) then
        take := true;
      endif;
    endif;
  endif;

  -- CASES THAT MUST BE REACHED
  cover "take reuses the slot of rq_done" take & send_state = DONE & send_slot = take_slot;
  cover "rq_take while the last event is sent" pop & send_state = SEND;
  cover "rq_take in the cycle of rq_done" pop & send_state = DONE;
  cover "pretrigger dropped, capture running" pretrigger & capture_count > 0;
  cover "pretrigger dropped, no free slot" pretrigger & capture_count = 0 & !take;
  cover "l1a misses" l1a & candidates = 0;
  cover "l1a picks the older of two" candidates = 2;
  cover "l1a in the last crossing of a window" !isundefined(match_slot) & table[match_slot].age = latency + window - 1;
  cover "match while capturing" !isundefined(match_slot) & !table[match_slot].captured;
  cover "formatter waits for capture end" read_state = READ_IDLE & queue_count > 0 & !pop;
  cover "window closes as capture ends" ending & freed[capture_slot] & !table[capture_slot].closed;
  cover "window closed before capture end" ending & freed[capture_slot] & table[capture_slot].closed;
  cover "window already past at take" phase = 0 & exists s: Slot do Open(table[s]) & table[s].age = TAKE_AGE + 1 & table[s].age > latency + window endexists;

  -- REGISTER UPDATE
  if take then
    assert !table[take_slot].allocated | freed[take_slot] "take into an allocated slot";
    next[take_slot].tag := FreeTag(next);
    next[take_slot].allocated := true;
    next[take_slot].captured := false;
    next[take_slot].matched := false;
    next[take_slot].closed := false;
    next[take_slot].age := TAKE_AGE;
    undefine buffer[take_slot];
  endif;

  if phase = 1 | phase = 3 then
    for s: Slot do
      if next[s].allocated then
        if next[s].age < AGE_LIMIT then
          next[s].age := next[s].age + 1;
        endif;
      endif;
    endfor;
  endif;

  if take then
    capture_count := capture_cycles;
    capture_slot := take_slot;
  elsif capture_count > 0 then
    capture_count := capture_count - 1;
    if capture_count = 0 then
      undefine capture_slot;
    endif;
  endif;

  switch send_state
  case SEND_IDLE:
    if handover then
      send_state := SEND;
      send_slot := read_slot;
      send_count := SEND_WORDS;
    endif;
  case SEND:
    if ready then
      if send_count = 1 then
        send_state := DONE;
        undefine send_count;
      else
        send_count := send_count - 1;
      endif;
    endif;
  case DONE:
    send_state := SEND_IDLE;
    undefine send_slot;
  endswitch;

  switch read_state
  case READ_IDLE:
    if pop then
      assert queue[0].sequence = leave_sequence "event leaves out of l1a order";
      leave_sequence := (leave_sequence + 1) % SEQUENCES;
      read_state := READ;
      read_slot := queue[0].slot;
      read_tag := table[queue[0].slot].tag;
      read_count := 0;
    endif;
  case READ:
    if read_count = WORDS - 1 then
      read_state := FULL;
      undefine read_count;
    else
      read_count := read_count + 1;
    endif;
  case FULL:
    if handover then
      read_state := READ_IDLE;
      undefine read_slot;
      undefine read_tag;
    endif;
  endswitch;

  if pop then
    for i: 0..SLOTS-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  endif;
  if !isundefined(match_slot) then
    assert queue_count < SLOTS "readout queue overflow";
    assert !Queued(match_slot) "slot queued twice";
    queue[queue_count].slot := match_slot;
    queue[queue_count].sequence := match_sequence;
    queue_count := queue_count + 1;
    match_sequence := (match_sequence + 1) % SEQUENCES;
  endif;

  table := next;
  latency := new_latency;
  window := new_window;
  phase := (phase + 1) % 4;
end;

-- RESET

ruleset start_latency: Latency; start_window: WindowLength; length: CaptureLength do
  startstate "reset"
  begin
    phase := 0;
    latency := start_latency;
    window := start_window;
    capture_cycles := length;
    for s: Slot do
      Release(table[s]);
    endfor;
    capture_count := 0;
    undefine capture_slot;
    queue_count := 0;
    undefine queue;
    match_sequence := 0;
    read_state := READ_IDLE;
    undefine read_slot;
    undefine read_tag;
    undefine read_count;
    send_state := SEND_IDLE;
    undefine send_slot;
    undefine send_count;
    leave_sequence := 0;
    undefine buffer;
  end;
endruleset;

-- INPUTS OF A CYCLE

ruleset pretrigger: boolean; l1a: boolean; ready: boolean;
        new_latency: Latency; new_window: WindowLength do
  rule "cycle"
    (phase = 3 | !pretrigger) & (phase = 1 | phase = 3 | !l1a)
  ==>
  begin
    Cycle(pretrigger, l1a, ready, new_latency, new_window);
  end;
endruleset;

-- OWNERSHIP

invariant "copy engine owns only its capturing slot"
  capture_count > 0 -> (table[capture_slot].allocated & !table[capture_slot].captured
                        & !Reading(capture_slot) & !Sending(capture_slot));

invariant "formatter owns only matched, captured slots"
  forall s: Slot do
    (Reading(s) | Sending(s)) -> (table[s].allocated & table[s].matched
                                  & table[s].captured & !Queued(s))
  endforall;

invariant "formatter stages hold different slots"
  (read_state != READ_IDLE & send_state != SEND_IDLE) -> read_slot != send_slot;

invariant "queued slot is matched and allocated"
  forall i: 0..SLOTS-1 do
    i < queue_count -> (table[queue[i].slot].allocated & table[queue[i].slot].matched)
  endforall;

invariant "every matched slot is queued or with the formatter"
  forall s: Slot do
    (table[s].allocated & table[s].matched) -> (Queued(s) | Reading(s) | Sending(s))
  endforall;

invariant "captured slot has no capture running"
  forall s: Slot do
    (table[s].allocated & !table[s].captured) -> (capture_count > 0 & capture_slot = s)
  endforall;

-- PROGRESS

liveness "all slots can drain"
  (forall s: Slot do !table[s].allocated endforall)
  & capture_count = 0 & read_state = READ_IDLE & send_state = SEND_IDLE & queue_count = 0;
