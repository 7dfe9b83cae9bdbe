-- Bank pipeline model

const
  QUEUE_COUNT: 2;
  NODE_COUNT: 3;
  BUFFER_DEPTH: 3;

type
  Queue: 0..QUEUE_COUNT-1;
  Node: 0..NODE_COUNT-1;
  NodeCount: 0..NODE_COUNT;
  SizeLog: 0..1;
  Offset: 0..1;
  Count: 0..2;
  Address: 0..2*QUEUE_COUNT-1;
  Slots: 0..BUFFER_DEPTH;
  Entry: enum {PLAIN, MARKED};
  Requester: enum {OTHER, WATCHED};
  Kind: enum {ENQUEUE, BLOCKING, NONBLOCKING, CONFIGURE};
  Action: enum {WRITE_RING, READ_RING, PARK_FIRST, PARK_APPEND, POP_WAITER, ANSWER, APPLY};
  Status: enum {DONE, EMPTY, FULL, DISABLED};
  Arrival: enum {
    NOTHING, ENQUEUE_PLAIN, ENQUEUE_MARKED, BLOCKING_OTHER, BLOCKING_WATCHED,
    NONBLOCKING_ANY, CONFIGURE_ANY
  };

  Word: record
    enable: boolean;
    sizeLog: SizeLog;
    head: Offset;
    tail: Offset;
    count: Count;
    waiterHead: Node;
    waiterTail: Node;
  end;

  Operation: record
    kind: Kind;
    queue: Queue;
    entry: Entry;
    requester: Requester;
  end;

  Reply: record
    status: Status;
    toWaiter: boolean;
    requester: Requester;
    entry: Entry;
  end;

  Stage: record
    valid: boolean;
    op: Operation;
    action: Action;
    status: Status;
    word: Word;
    slot: Offset;
    node: Node;
    second: boolean;
    entry: Entry;
    waiter: Requester;
    next: Node;
    expectFirst: Reply;
    expectSecond: Reply;
  end;

  LateWrite: record
    valid: boolean;
    queue: Queue;
    word: Word;
  end;

  WaiterNode: record
    requester: Requester;
    next: Node;
  end;

  Reference: record
    word: Word;
    entry: array[0..1] of Entry;
    waiterCount: 0..NODE_COUNT-1;
    waiter: array[0..NODE_COUNT-2] of Requester;
  end;

var
  input: Stage;
  stage1: Stage;
  stage2: Stage;
  stage3: Stage;
  stage4: Stage;
  late: LateWrite;
  buffer: Slots;

  state: array[Queue] of Word;
  ring: array[Address] of Entry;
  nodes: array[Node] of WaiterNode;
  free: array[Node] of boolean;

  reference: array[Queue] of Reference;
  inputFree: boolean;
  markedLive: boolean;
  watchedLive: boolean;

-- Helpers

function RingSize(sizeLog: SizeLog): Count;
begin
  if sizeLog = 0 then return 1; endif;
  return 2;
end;

function RingAddress(queue: Queue; offset: Offset): Address;
begin
  return 2 * queue + offset;
end;

function HasWaiters(word: Word): boolean;
begin
  return word.waiterHead != word.waiterTail;
end;

function IsPop(s: Stage): boolean;
begin
  return s.valid & s.action = POP_WAITER;
end;

function FreeCount(): NodeCount;
var total: NodeCount;
begin
  total := 0;
  for n: Node do
    if free[n] then total := total + 1; endif;
  endfor;
  return total;
end;

-- Stall and issue

function Stall(): boolean;
begin
  return IsPop(stage2) | IsPop(stage3) | (IsPop(stage4) & !stage4.second);
end;

function Reserved(): 0..8;
var total: 0..8;
begin
  total := 0;
  if stage1.valid then total := total + 1; endif;
  if stage2.valid then total := total + 1; endif;
  if stage3.valid then total := total + 1; endif;
  if stage4.valid then total := total + 1; endif;
  if IsPop(stage2) & stage2.op.kind = ENQUEUE & stage2.second then total := total + 1; endif;
  if IsPop(stage3) & stage3.op.kind = ENQUEUE & stage3.second then total := total + 1; endif;
  if IsPop(stage4) & stage4.op.kind = ENQUEUE & stage4.second then total := total + 1; endif;
  return total;
end;

function HasRoom(): boolean;
begin
  return buffer + Reserved() + 1 <= BUFFER_DEPTH;
end;

-- A configuration issues its next pass only after the previous pass has decided
function PassInFlight(): boolean;
begin
  return (stage1.valid & stage1.op.kind = CONFIGURE) | (stage2.valid & stage2.op.kind = CONFIGURE);
end;

function Issue(): boolean;
begin
  return input.valid & !Stall() & HasRoom() & !(input.op.kind = CONFIGURE & PassInFlight());
end;

function ConfigurationDone(): boolean;
begin
  return stage2.valid & stage2.op.kind = CONFIGURE & stage2.action = APPLY;
end;

function InputFree(): boolean;
begin
  if !input.valid then return true; endif;
  if input.op.kind = CONFIGURE then return ConfigurationDone(); endif;
  return Issue();
end;

-- Form the word that a pop writes at edge 5, with the head from the waiter data
function LateWord(s: Stage): Word;
var word: Word;
begin
  word := s.word;
  word.waiterHead := s.next;

  -- An emptied list is written as head and tail 0, so that idle words compare equal
  if s.next = s.word.waiterTail then
    word.waiterHead := 0;
    word.waiterTail := 0;
  endif;
  return word;
end;

-- A read captured at the edge of a write to the same row returns unknown data
function SramRead(queue: Queue): Word;
begin
  if (stage3.valid & !IsPop(stage3) & stage3.op.queue = queue) | (late.valid & late.queue = queue) then
    error "state SRAM read at the edge of a write to the same row";
  endif;
  return state[queue];
end;

-- Select the state for the update: result register, late word, written register, SRAM
function Source(queue: Queue): Word;
begin
  if stage2.valid & stage2.op.queue = queue then
    return stage2.word;
  endif;
  if IsPop(stage4) & stage4.op.queue = queue then
    return LateWord(stage4);
  endif;
  if stage3.valid & !IsPop(stage3) & stage3.op.queue = queue then
    return stage3.word;
  endif;
  if late.valid & late.queue = queue then
    return late.word;
  endif;
  return SramRead(queue);
end;

-- Decide at edge 2

procedure Decide(op: Operation; source: Word; var out: Stage);
var
  low: Node;
  high: Node;
  any: boolean;
begin
  undefine out;
  out.valid := true;
  out.op := op;
  out.word := source;
  out.second := false;

  -- Encode the free map from both ends
  any := false;
  for n: Node do
    if free[n] then
      if !any then low := n; endif;
      high := n;
      any := true;
    endif;
  endfor;

  if op.kind = CONFIGURE then
    if HasWaiters(source) then
      out.action := POP_WAITER;
      out.status := DISABLED;
      out.node := source.waiterHead;
      out.second := true;
    else
      out.action := APPLY;
      out.word.enable := true;
      out.word.head := 0;
      out.word.tail := 0;
      out.word.count := 0;
    endif;

  elsif !source.enable then
    out.action := ANSWER;
    out.status := DISABLED;

  elsif op.kind = ENQUEUE & HasWaiters(source) then
    out.action := POP_WAITER;
    out.status := DONE;
    out.node := source.waiterHead;

  elsif op.kind = ENQUEUE & source.count = RingSize(source.sizeLog) then
    out.action := ANSWER;
    out.status := FULL;

  elsif op.kind = ENQUEUE then
    out.action := WRITE_RING;
    out.status := DONE;
    out.slot := source.tail;
    out.word.tail := (source.tail + 1) % RingSize(source.sizeLog);
    out.word.count := source.count + 1;

  elsif source.count > 0 then
    out.action := READ_RING;
    out.status := DONE;
    out.slot := source.head;
    out.word.head := (source.head + 1) % RingSize(source.sizeLog);
    out.word.count := source.count - 1;

  elsif op.kind = BLOCKING & !HasWaiters(source) & any & low != high then
    out.action := PARK_FIRST;
    out.node := low;
    out.word.waiterHead := low;
    out.word.waiterTail := high;

  elsif op.kind = BLOCKING & HasWaiters(source) & any then
    out.action := PARK_APPEND;
    out.node := source.waiterTail;
    out.word.waiterTail := low;

  else
    out.action := ANSWER;
    out.status := EMPTY;
  endif;
end;

-- Run the sequential model when an operation decides

function PendingFree(): boolean;
begin
  return IsPop(stage2) | IsPop(stage3) | IsPop(stage4);
end;

function Answered(status: Status; requester: Requester): Reply;
var reply: Reply;
begin
  undefine reply;
  reply.status := status;
  reply.toWaiter := false;
  reply.requester := requester;
  return reply;
end;

procedure PopReference(queue: Queue; var waiter: Requester);
begin
  alias model: reference[queue] do
    waiter := model.waiter[0];
    for i: 0..NODE_COUNT-3 do
      if i + 1 < model.waiterCount then
        model.waiter[i] := model.waiter[i + 1];
      endif;
    endfor;
    model.waiterCount := model.waiterCount - 1;
    undefine model.waiter[model.waiterCount];
  endalias;
end;

procedure CheckAgainstReference(var s: Stage);
var
  requester: Requester;
  need: NodeCount;
  park: boolean;
  held: NodeCount;
  waiter: Requester;
begin
  alias model: reference[s.op.queue]; word: reference[s.op.queue].word do
    undefine s.expectFirst;
    undefine s.expectSecond;
    if s.op.kind = BLOCKING then
      requester := s.op.requester;
    else
      requester := OTHER;
    endif;

    if s.op.kind = CONFIGURE then
      if model.waiterCount > 0 then
        if s.action != POP_WAITER then error "configuration skipped a parked dequeue"; endif;
        PopReference(s.op.queue, waiter);
        s.expectFirst := Answered(DISABLED, waiter);
        s.expectFirst.toWaiter := true;
      else
        if s.action != APPLY then error "configuration popped from an empty list"; endif;
        word.enable := true;
        word.head := 0;
        word.tail := 0;
        word.count := 0;
        undefine model.entry;
      endif;

    elsif !word.enable then
      if s.action != ANSWER | s.status != DISABLED then error "disabled queue not answered disabled"; endif;
      s.expectFirst := Answered(DISABLED, requester);

    elsif s.op.kind = ENQUEUE & model.waiterCount > 0 then
      if s.action != POP_WAITER then error "enqueue missed a parked dequeue"; endif;
      PopReference(s.op.queue, waiter);
      s.expectFirst := Answered(DONE, waiter);
      s.expectFirst.toWaiter := true;
      s.expectFirst.entry := s.op.entry;
      s.expectSecond := Answered(DONE, OTHER);

    elsif s.op.kind = ENQUEUE & word.count = RingSize(word.sizeLog) then
      if s.action != ANSWER | s.status != FULL then error "full queue not answered full"; endif;
      s.expectFirst := Answered(FULL, OTHER);

    elsif s.op.kind = ENQUEUE then
      if s.action != WRITE_RING then error "enqueue not written to the ring"; endif;
      model.entry[word.count] := s.op.entry;
      word.tail := (word.tail + 1) % RingSize(word.sizeLog);
      word.count := word.count + 1;
      s.expectFirst := Answered(DONE, OTHER);

    elsif word.count > 0 then
      if s.action != READ_RING then error "dequeue of a queue with entries not read from the ring"; endif;
      s.expectFirst := Answered(DONE, requester);
      s.expectFirst.entry := model.entry[0];
      if word.count > 1 then
        model.entry[0] := model.entry[1];
      endif;
      undefine model.entry[word.count - 1];
      word.head := (word.head + 1) % RingSize(word.sizeLog);
      word.count := word.count - 1;

    else
      -- Count the sequential pool, where a pop frees its nodes at once
      held := 0;
      for q: Queue do
        if reference[q].waiterCount > 0 then
          held := held + reference[q].waiterCount + 1;
        endif;
      endfor;
      if model.waiterCount > 0 then need := 1; else need := 2; endif;
      park := s.op.kind = BLOCKING & NODE_COUNT - held >= need;

      if s.action = PARK_FIRST | s.action = PARK_APPEND then
        if !park then error "park without the nodes in the sequential model"; endif;
        if (s.action = PARK_FIRST) != (model.waiterCount = 0) then error "first park and append confused"; endif;
        model.waiter[model.waiterCount] := s.op.requester;
        model.waiterCount := model.waiterCount + 1;
      elsif s.action = ANSWER & s.status = EMPTY then
        if park & !PendingFree() then error "park refused with free nodes and no pop in flight"; endif;
        s.expectFirst := Answered(EMPTY, requester);
      else
        error "empty queue not parked or answered empty";
      endif;
    endif;

    -- Compare the architectural state
    if s.word.enable != word.enable | s.word.sizeLog != word.sizeLog
       | s.word.head != word.head | s.word.tail != word.tail | s.word.count != word.count then
      error "updated state word differs from the sequential model";
    endif;
    if s.action != POP_WAITER & HasWaiters(s.word) != (model.waiterCount > 0) then
      error "waiter list state differs from the sequential model";
    endif;
  endalias;
end;

-- Write the response buffer and check each reply

procedure CheckReply(reply: Reply; expected: Reply);
begin
  if isundefined(expected.status) then
    error "reply where the sequential model has none";
  endif;
  if reply.status != expected.status | reply.toWaiter != expected.toWaiter
     | reply.requester != expected.requester then
    error "reply differs from the sequential model";
  endif;
  if isundefined(reply.entry) != isundefined(expected.entry) then
    error "reply entry presence differs from the sequential model";
  endif;
  if !isundefined(reply.entry) then
    if reply.entry != expected.entry then
      error "reply carries the wrong entry";
    endif;
  endif;
end;

procedure Respond(s: Stage; var written: Slots);
var reply: Reply;
begin
  undefine reply;
  reply.toWaiter := false;
  if s.op.kind = BLOCKING then
    reply.requester := s.op.requester;
  else
    reply.requester := OTHER;
  endif;

  switch s.action
  case PARK_FIRST, PARK_APPEND, APPLY:
    if !isundefined(s.expectFirst.status) then
      error "no reply where the sequential model has one";
    endif;

  case ANSWER, WRITE_RING:
    reply.status := s.status;
    CheckReply(reply, s.expectFirst);
    written := written + 1;

  case READ_RING:
    reply.status := DONE;
    reply.entry := s.entry;
    CheckReply(reply, s.expectFirst);
    written := written + 1;

  case POP_WAITER:
    reply.status := s.status;
    reply.toWaiter := true;
    reply.requester := s.waiter;
    if s.op.kind = ENQUEUE then
      reply.entry := s.op.entry;
    endif;
    CheckReply(reply, s.expectFirst);
    written := written + 1;

    -- Follow the waiter's entry with the enqueuer's done
    if s.op.kind = ENQUEUE then
      undefine reply;
      reply.status := DONE;
      reply.toWaiter := false;
      reply.requester := OTHER;
      CheckReply(reply, s.expectSecond);
      written := written + 1;
    endif;
  endswitch;
end;

-- Clock one edge

procedure Clock(arrival: Arrival; queue: Queue; drain: boolean);
var
  issue: boolean;
  stall: boolean;
  done: boolean;
  free2: boolean;
  grant: boolean;
  decided: Stage;
  written: Slots;
  popped: Node;
  spare: Node;
  released: LateWrite;
begin
  stall := Stall();
  issue := Issue();
  done := ConfigurationDone();
  free2 := InputFree();
  grant := false;

  -- Reserve the second response slot of a completing enqueue
  if (IsPop(stage2) & !stage2.second) | (IsPop(stage3) & !stage3.second) | (IsPop(stage4) & !stage4.second) then
    grant := HasRoom();
  endif;

  -- Update the operation at edge 1
  undefine decided;
  decided.valid := false;
  if stage1.valid & !stall then
    Decide(stage1.op, Source(stage1.op.queue), decided);
    CheckAgainstReference(decided);
  endif;

  -- Write responses at edge 5, and the state word of a pop
  written := 0;
  undefine released;
  released.valid := false;
  if stage4.valid & !(IsPop(stage4) & !stage4.second) then
    Respond(stage4, written);
    if IsPop(stage4) then
      released.valid := true;
      released.queue := stage4.op.queue;
      released.word := LateWord(stage4);
      state[stage4.op.queue] := released.word;

      -- Free the popped node, and the spare when the list empties
      popped := stage4.node;
      if free[popped] then error "popped node freed twice"; endif;
      free[popped] := true;
      undefine nodes[popped];
      if !HasWaiters(released.word) then
        spare := stage4.word.waiterTail;
        if free[spare] then error "spare node freed twice"; endif;
        free[spare] := true;
        undefine nodes[spare];
      endif;
    endif;
    undefine stage4;
    stage4.valid := false;
  endif;
  late := released;

  -- Capture ring or waiter data at edge 4
  if stage3.valid then
    if stage4.valid then error "stage 4 still busy"; endif;
    stage4 := stage3;
    if stage3.action = READ_RING then
      stage4.entry := ring[RingAddress(stage3.op.queue, stage3.slot)];
      undefine ring[RingAddress(stage3.op.queue, stage3.slot)];
    elsif stage3.action = POP_WAITER then
      stage4.waiter := nodes[stage3.node].requester;
      stage4.next := nodes[stage3.node].next;
    endif;

    -- Drop what the response does not need
    undefine stage4.slot;
    if stage3.action != POP_WAITER then
      undefine stage4.word;
      undefine stage4.node;
    endif;
    undefine stage3;
    stage3.valid := false;
  endif;

  -- Write the state, ring and waiter SRAMs at edge 3
  if stage2.valid then
    stage3 := stage2;
    if stage2.action != POP_WAITER then
      undefine stage3.op.entry;
      if late.valid then error "two state writes at one edge"; endif;
      state[stage2.op.queue] := stage2.word;
    endif;
    switch stage2.action
    case WRITE_RING:
      ring[RingAddress(stage2.op.queue, stage2.slot)] := stage2.op.entry;
    case PARK_FIRST, PARK_APPEND:
      nodes[stage2.node].requester := stage2.op.requester;
      nodes[stage2.node].next := stage2.word.waiterTail;
    case APPLY:
      for offset: Offset do
        undefine ring[RingAddress(stage2.op.queue, offset)];
      endfor;
    endswitch;
    undefine stage2;
    stage2.valid := false;
  endif;

  -- Load the result register at edge 2 and allocate the park nodes
  if decided.valid then
    stage2 := decided;
    switch decided.action
    case PARK_FIRST:
      free[decided.word.waiterHead] := false;
      free[decided.word.waiterTail] := false;
    case PARK_APPEND:
      free[decided.word.waiterTail] := false;
    endswitch;
    undefine stage1;
    stage1.valid := false;
  endif;

  -- Issue at edge 1
  if issue then
    stage1 := input;
    if input.op.kind != CONFIGURE then
      undefine input;
      input.valid := false;
    endif;
  endif;
  if done then
    undefine input;
    input.valid := false;
  endif;

  -- Load a new operation into the input register
  if arrival != NOTHING then
    if !free2 | input.valid then error "arrival into a busy input register"; endif;
    undefine input;
    input.valid := true;
    input.op.queue := queue;
    switch arrival
    case ENQUEUE_PLAIN, ENQUEUE_MARKED:
      input.op.kind := ENQUEUE;
      input.op.entry := (arrival = ENQUEUE_MARKED ? MARKED : PLAIN);
    case BLOCKING_OTHER, BLOCKING_WATCHED:
      input.op.kind := BLOCKING;
      input.op.requester := (arrival = BLOCKING_WATCHED ? WATCHED : OTHER);
    case NONBLOCKING_ANY:
      input.op.kind := NONBLOCKING;
    case CONFIGURE_ANY:
      input.op.kind := CONFIGURE;
    endswitch;
  endif;

  -- Grant the second slot during the stall
  if grant then
    if IsPop(stage2) then stage2.second := true; endif;
    if IsPop(stage3) then stage3.second := true; endif;
    if IsPop(stage4) then stage4.second := true; endif;
  endif;

  -- Drain and fill the response buffer
  if drain then
    buffer := buffer - 1;
  endif;
  if buffer + written > BUFFER_DEPTH then
    error "response buffer overrun";
  endif;
  buffer := buffer + written;
end;

-- Marked entry and watched requester, one of each at a time

function StageHolds(s: Stage; marked: boolean): boolean;
begin
  if !s.valid then return false; endif;
  if marked then
    if s.op.kind = ENQUEUE & !isundefined(s.op.entry) then
      if s.op.entry = MARKED then return true; endif;
    endif;
    if !isundefined(s.entry) then
      if s.entry = MARKED then return true; endif;
    endif;
  else
    if s.op.kind = BLOCKING then
      if s.op.requester = WATCHED then return true; endif;
    endif;
    if !isundefined(s.waiter) then
      if s.waiter = WATCHED then return true; endif;
    endif;
  endif;
  return false;
end;

function Live(marked: boolean): boolean;
begin
  if StageHolds(input, marked) | StageHolds(stage1, marked) | StageHolds(stage2, marked)
     | StageHolds(stage3, marked) | StageHolds(stage4, marked) then
    return true;
  endif;
  for q: Queue do
    if marked then
      for i: 0..1 do
        if i < reference[q].word.count then
          if reference[q].entry[i] = MARKED then return true; endif;
        endif;
      endfor;
    else
      for i: 0..NODE_COUNT-2 do
        if i < reference[q].waiterCount then
          if reference[q].waiter[i] = WATCHED then return true; endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

-- Start state

startstate
begin
  undefine input;
  input.valid := false;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
  undefine stage4;
  stage4.valid := false;
  undefine late;
  late.valid := false;
  buffer := 0;

  -- Enable queue 0 with a ring of two, and leave queue 1 disabled with a ring of one
  for q: Queue do
    state[q].enable := q = 0;
    state[q].sizeLog := 1 - q;
    state[q].head := 0;
    state[q].tail := 0;
    state[q].count := 0;
    state[q].waiterHead := 0;
    state[q].waiterTail := 0;
    undefine reference[q];
    reference[q].word := state[q];
    reference[q].waiterCount := 0;
  endfor;
  undefine ring;
  undefine nodes;
  for n: Node do
    free[n] := true;
  endfor;
  inputFree := true;
  markedLive := false;
  watchedLive := false;
end;

-- Clock

-- Queue 1 shares the state SRAM and the waiter pool with queue 0, and takes only plain traffic
ruleset arrival: Arrival; queue: Queue; drain: boolean do
  rule "clock edge"
    (arrival = NOTHING -> queue = 0)
    & (arrival != NOTHING -> inputFree)
    & (arrival = ENQUEUE_MARKED -> !markedLive & queue = 0)
    & (arrival = BLOCKING_WATCHED -> !watchedLive & queue = 0)
    & (arrival = NONBLOCKING_ANY -> queue = 0)
    & (drain -> buffer > 0)
  ==>
  begin
    Clock(arrival, queue, drain);
    inputFree := InputFree();
    markedLive := Live(true);
    watchedLive := Live(false);
  end;
endruleset;

-- Architectural state of queues with nothing in flight

function Quiet(q: Queue): boolean;
begin
  return !(stage1.valid & stage1.op.queue = q) & !(stage2.valid & stage2.op.queue = q)
       & !(stage3.valid & stage3.op.queue = q) & !(stage4.valid & stage4.op.queue = q);
end;

function ListMatches(q: Queue): boolean;
var node: Node;
begin
  if !HasWaiters(state[q]) then
    return reference[q].waiterCount = 0;
  endif;
  node := state[q].waiterHead;
  for i: 0..NODE_COUNT-2 do
    if i < reference[q].waiterCount then
      if free[node] then return false; endif;
      if nodes[node].requester != reference[q].waiter[i] then return false; endif;
      node := nodes[node].next;
    endif;
  endfor;
  return node = state[q].waiterTail & !free[node];
end;

invariant "a quiet queue's state word equals the sequential model"
  forall q: Queue do
    !Quiet(q)
    | (state[q].enable = reference[q].word.enable
       & state[q].sizeLog = reference[q].word.sizeLog
       & state[q].head = reference[q].word.head
       & state[q].tail = reference[q].word.tail
       & state[q].count = reference[q].word.count)
  endforall;

invariant "a quiet queue's ring holds the sequential model's entries in order"
  forall q: Queue do
    !Quiet(q)
    | forall i: 0..1 do
        i >= state[q].count
        | ring[RingAddress(q, (state[q].head + i) % RingSize(state[q].sizeLog))] = reference[q].entry[i]
      endforall
  endforall;

invariant "a quiet queue's waiter list holds the sequential model's waiters oldest first"
  forall q: Queue do !Quiet(q) | ListMatches(q) endforall;

function HeldNodes(): 0..2*NODE_COUNT;
var total: 0..2*NODE_COUNT;
begin
  total := 0;
  for q: Queue do
    if reference[q].waiterCount > 0 then
      total := total + reference[q].waiterCount + 1;
    endif;
  endfor;
  return total;
end;

invariant "an idle bank holds k + 1 nodes for each queue with k waiters and frees the rest"
  !(stage1.valid | stage2.valid | stage3.valid | stage4.valid)
  -> HeldNodes() + FreeCount() = NODE_COUNT;

invariant "responses and reservations fit the response buffer"
  buffer + Reserved() <= BUFFER_DEPTH;


-- Cases that must be reached

function SourceEmpty(queue: Queue): boolean;
var word: Word;
begin
  word := Source(queue);
  return word.count = 0;
end;

cover "an enqueue waits at edge 1 behind a completing enqueue of its queue at edge 4"
  stage1.valid & IsPop(stage4) & stage4.op.kind = ENQUEUE & stage4.op.queue = stage1.op.queue;

cover "an operation at edge 1 takes the word of a pop written at the last edge"
  stage1.valid & late.valid & late.queue = stage1.op.queue;

cover "an operation at edge 1 takes the written register past another queue's result"
  stage1.valid & stage2.valid & stage3.valid & !IsPop(stage3)
  & stage3.op.queue = stage1.op.queue & stage2.op.queue != stage1.op.queue;

cover "a completing enqueue waits at edge 4 for its second response slot"
  IsPop(stage4) & stage4.op.kind = ENQUEUE & !stage4.second;

cover "an operation waits at the input register for response buffer room"
  input.valid & !Stall() & !HasRoom();

cover "a configuration pops a parked dequeue"
  IsPop(stage2) & stage2.op.kind = CONFIGURE;

cover "a blocking dequeue finds the pool short while a pop at edge 4 still holds its nodes"
  stage1.valid & stage1.op.kind = BLOCKING & IsPop(stage4) & stage4.second
  & SourceEmpty(stage1.op.queue) & FreeCount() < 2;

cover "the marked entry waits behind another entry"
  reference[0].word.count = 2 & reference[0].entry[1] = MARKED;

cover "the watched dequeue waits behind another parked dequeue"
  reference[0].waiterCount = 2 & reference[0].waiter[1] = WATCHED;
