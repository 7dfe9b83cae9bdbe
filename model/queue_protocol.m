-- Queue protocol model

const
  CORE_COUNT: 3;
  PORT_COUNT: 2;
  QUEUE_COUNT: 2;
  NODE_COUNT: 3;
  INPUT_DEPTH: 1;
  BUFFER_DEPTH: 2;

type
  Core: scalarset(CORE_COUNT);
  Port: scalarset(PORT_COUNT);
  Queue: 0..QUEUE_COUNT-1;
  Node: 0..NODE_COUNT-1;
  NodeCount: 0..NODE_COUNT;
  SizeLog: 0..1;
  Offset: 0..1;
  Count: 0..2;
  Address: 0..2*QUEUE_COUNT-1;
  Entry: enum {PLAIN, MARKED};
  Kind: enum {ENQUEUE, BLOCKING, NONBLOCKING, CONFIGURE};
  Status: enum {DONE, EMPTY, FULL, DISABLED};
  ConfigState: enum {CONFIG_IDLE, CONFIG_HOLD, CONFIG_PENDING};

  Request: record
    kind: Kind;
    core: Core;
    port: Port;
    queue: Queue;
    entry: Entry;
    enable: boolean;
  end;

  Response: record
    status: Status;
    core: Core;
    port: Port;
    queue: Queue;
    entry: Entry;
    leads: boolean;
    follows: boolean;
    enqueuer: Core;
  end;

  RequestQueue: record
    count: 0..INPUT_DEPTH;
    item: array[0..INPUT_DEPTH-1] of Request;
  end;

  ResponseQueue: record
    count: 0..BUFFER_DEPTH;
    item: array[0..BUFFER_DEPTH-1] of Response;
  end;

  Outstanding: record
    busy: boolean;
    kind: Kind;
    port: Port;
    queue: Queue;
  end;

  QueueState: record
    enable: boolean;
    sizeLog: SizeLog;
    head: Offset;
    tail: Offset;
    count: Count;
    waiterHead: Node;
    waiterTail: Node;
  end;

  WaiterNode: record
    core: Core;
    port: Port;
    next: Node;
  end;

  Reference: record
    entryCount: Count;
    entry: array[0..1] of Entry;
    waiterCount: 0..NODE_COUNT-1;
    waiter: array[0..NODE_COUNT-2] of Core;
  end;

var
  outstanding: array[Core] of Outstanding;
  input: RequestQueue;
  buffer: ResponseQueue;

  queues: array[Queue] of QueueState;
  ring: array[Address] of Entry;
  nodes: array[Node] of WaiterNode;
  free: array[Node] of boolean;

  configState: ConfigState;
  configRequest: Request;
  acknowledge: boolean;

  reference: array[Queue] of Reference;
  markedLive: boolean;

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

function HasWaiters(queue: Queue): boolean;
begin
  return queues[queue].waiterHead != queues[queue].waiterTail;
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

function LowestFree(): Node;
begin
  for n: Node do
    if free[n] then return n; endif;
  endfor;
  error "no free waiter node";
end;

function NeededSlots(r: Request): 0..2;
begin
  if r.kind = ENQUEUE & queues[r.queue].enable & HasWaiters(r.queue) then
    return 2;
  endif;
  return 1;
end;

procedure PushRequest(var channel: RequestQueue; r: Request);
begin
  channel.item[channel.count] := r;
  channel.count := channel.count + 1;
end;

procedure PopRequest(var channel: RequestQueue);
begin
  for i: 0..INPUT_DEPTH-1 do
    if i + 1 < channel.count then
      channel.item[i] := channel.item[i + 1];
    endif;
  endfor;
  channel.count := channel.count - 1;
  undefine channel.item[channel.count];
end;

procedure PushResponse(var channel: ResponseQueue; r: Response);
begin
  channel.item[channel.count] := r;
  channel.count := channel.count + 1;
end;

procedure PopResponse(var channel: ResponseQueue);
begin
  for i: 0..BUFFER_DEPTH-1 do
    if i + 1 < channel.count then
      channel.item[i] := channel.item[i + 1];
    endif;
  endfor;
  channel.count := channel.count - 1;
  undefine channel.item[channel.count];
end;

procedure Answer(status: Status; core: Core; port: Port; queue: Queue);
var r: Response;
begin
  undefine r;
  r.status := status;
  r.core := core;
  r.port := port;
  r.queue := queue;
  r.leads := false;
  r.follows := false;
  PushResponse(buffer, r);
end;

-- Pop the oldest waiter and free its node, and the spare when the list empties
procedure PopWaiter(queue: Queue; var waiter: WaiterNode);
var head: Node;
begin
  alias state: queues[queue]; model: reference[queue] do
    head := state.waiterHead;
    waiter := nodes[head];

    -- Check oldest waiter first
    if model.waiterCount = 0 then
      error "pop from a list that the reference holds empty";
    endif;
    if waiter.core != model.waiter[0] then
      error "waiter popped out of order";
    endif;
    for i: 0..NODE_COUNT-3 do
      if i + 1 < model.waiterCount then
        model.waiter[i] := model.waiter[i + 1];
      endif;
    endfor;
    model.waiterCount := model.waiterCount - 1;
    undefine model.waiter[model.waiterCount];

    state.waiterHead := waiter.next;
    free[head] := true;
    undefine nodes[head];
    if state.waiterHead = state.waiterTail then
      free[state.waiterTail] := true;
      undefine nodes[state.waiterTail];
    endif;
  endalias;
end;

-- Bank operation

procedure Execute(r: Request);
var
  address: Address;
  waiter: WaiterNode;
  node: Node;
  spare: Node;
  response: Response;
begin
  alias state: queues[r.queue]; model: reference[r.queue] do

    -- Answer a disabled queue
    if !state.enable then
      Answer(DISABLED, r.core, r.port, r.queue);
      if r.kind = ENQUEUE & r.entry = MARKED then
        markedLive := false;
      endif;

    -- Complete the oldest waiter, whose entry leaves first
    elsif r.kind = ENQUEUE & HasWaiters(r.queue) then
      PopWaiter(r.queue, waiter);
      undefine response;
      response.status := DONE;
      response.core := waiter.core;
      response.port := waiter.port;
      response.queue := r.queue;
      response.entry := r.entry;
      response.leads := true;
      response.follows := false;
      response.enqueuer := r.core;
      PushResponse(buffer, response);
      undefine response;
      response.status := DONE;
      response.core := r.core;
      response.port := r.port;
      response.queue := r.queue;
      response.leads := false;
      response.follows := true;
      PushResponse(buffer, response);

    -- Refuse an enqueue to a full ring
    elsif r.kind = ENQUEUE & state.count = RingSize(state.sizeLog) then
      Answer(FULL, r.core, r.port, r.queue);
      if r.entry = MARKED then
        markedLive := false;
      endif;

    -- Enqueue at the tail
    elsif r.kind = ENQUEUE then
      address := RingAddress(r.queue, state.tail);
      ring[address] := r.entry;
      state.tail := (state.tail + 1) % RingSize(state.sizeLog);
      state.count := state.count + 1;
      model.entry[model.entryCount] := r.entry;
      model.entryCount := model.entryCount + 1;
      Answer(DONE, r.core, r.port, r.queue);

    -- Dequeue from the head
    elsif state.count > 0 then
      address := RingAddress(r.queue, state.head);
      undefine response;
      response.status := DONE;
      response.core := r.core;
      response.port := r.port;
      response.queue := r.queue;
      response.entry := ring[address];
      response.leads := false;
      response.follows := false;
      if response.entry != model.entry[0] then
        error "dequeue returned an entry out of FIFO order";
      endif;
      undefine ring[address];
      state.head := (state.head + 1) % RingSize(state.sizeLog);
      state.count := state.count - 1;
      if model.entryCount > 1 then
        model.entry[0] := model.entry[1];
      endif;
      model.entryCount := model.entryCount - 1;
      undefine model.entry[model.entryCount];
      PushResponse(buffer, response);

    -- Park first, with the waiter node and a spare
    elsif r.kind = BLOCKING & !HasWaiters(r.queue) & FreeCount() >= 2 then
      node := LowestFree();
      free[node] := false;
      spare := LowestFree();
      free[spare] := false;
      nodes[node].core := r.core;
      nodes[node].port := r.port;
      nodes[node].next := spare;
      state.waiterHead := node;
      state.waiterTail := spare;
      model.waiter[0] := r.core;
      model.waiterCount := 1;

    -- Park later, filling the spare and appending a new one
    elsif r.kind = BLOCKING & HasWaiters(r.queue) & FreeCount() >= 1 then
      spare := LowestFree();
      free[spare] := false;
      nodes[state.waiterTail].core := r.core;
      nodes[state.waiterTail].port := r.port;
      nodes[state.waiterTail].next := spare;
      state.waiterTail := spare;
      model.waiter[model.waiterCount] := r.core;
      model.waiterCount := model.waiterCount + 1;

    -- Answer empty when the pool is short
    else
      Answer(EMPTY, r.core, r.port, r.queue);
    endif;

  endalias;
end;

-- Configure with one pop for each step, then the new setting
procedure Configure(r: Request);
var waiter: WaiterNode;
begin
  alias state: queues[r.queue]; model: reference[r.queue] do
    if HasWaiters(r.queue) then
      PopWaiter(r.queue, waiter);
      Answer(DISABLED, waiter.core, waiter.port, r.queue);
      return;
    endif;

    -- Drop the ring contents
    for i: 0..1 do
      if i < model.entryCount then
        if model.entry[i] = MARKED then
          markedLive := false;
        endif;
      endif;
    endfor;
    for offset: Offset do
      undefine ring[RingAddress(r.queue, offset)];
    endfor;
    undefine model.entry;
    model.entryCount := 0;

    state.enable := r.enable;
    state.head := 0;
    state.tail := 0;
    state.count := 0;

    if acknowledge then
      error "second configuration acknowledge on the bus";
    endif;
    acknowledge := true;
    PopRequest(input);
  endalias;
end;

-- Start state

startstate
begin
  for c: Core do
    undefine outstanding[c];
    outstanding[c].busy := false;
  endfor;
  undefine input;
  input.count := 0;
  undefine buffer;
  buffer.count := 0;

  -- Enable queue 0 with a ring of two, and leave queue 1 disabled with a ring of one
  for q: Queue do
    queues[q].enable := q = 0;
    queues[q].sizeLog := 1 - q;
    queues[q].head := 0;
    queues[q].tail := 0;
    queues[q].count := 0;
    queues[q].waiterHead := 0;
    queues[q].waiterTail := 0;
    undefine reference[q];
    reference[q].entryCount := 0;
    reference[q].waiterCount := 0;
  endfor;
  undefine ring;
  undefine nodes;
  for n: Node do
    free[n] := true;
  endfor;

  configState := CONFIG_IDLE;
  undefine configRequest;
  acknowledge := false;
  markedLive := false;
end;

-- Cores, each with one request outstanding

ruleset c: Core; p: Port; q: Queue; kind: Kind; entry: Entry do
  rule "core sends a request"
    !outstanding[c].busy
    & kind != CONFIGURE
    & (kind = ENQUEUE | entry = PLAIN)
    & (entry = PLAIN | !markedLive)
    & configState != CONFIG_HOLD
    & input.count < INPUT_DEPTH
  ==>
  var r: Request;
  begin
    undefine r;
    r.kind := kind;
    r.core := c;
    r.port := p;
    r.queue := q;
    if kind = ENQUEUE then
      r.entry := entry;
      if entry = MARKED then
        markedLive := true;
      endif;
    endif;
    PushRequest(input, r);

    outstanding[c].busy := true;
    outstanding[c].kind := kind;
    outstanding[c].port := p;
    outstanding[c].queue := q;
  end;
endruleset;

ruleset p: Port do
  rule "port delivers the oldest response"
    buffer.count > 0 & buffer.item[0].port = p
  ==>
  var r: Response;
  begin
    r := buffer.item[0];
    PopResponse(buffer);

    -- Check that the waiter's entry left first
    if r.follows then
      for i: 0..BUFFER_DEPTH-2 do
        if i < buffer.count then
          if buffer.item[i].leads then
            if buffer.item[i].enqueuer = r.core then
              error "enqueue done left the bank before the waiter's entry";
            endif;
          endif;
        endif;
      endfor;
    endif;

    alias pending: outstanding[r.core] do

      -- Check that the response was expected
      if !pending.busy then
        error "response to a core with no request outstanding";
      endif;
      if pending.port != p then
        error "response on a port that did not carry the request";
      endif;
      if pending.queue != r.queue then
        error "response from another queue";
      endif;
      switch pending.kind
      case ENQUEUE:
        if r.status = EMPTY | !isundefined(r.entry) then
          error "dequeue response to an enqueue";
        endif;
      case BLOCKING, NONBLOCKING:
        if r.status = FULL then
          error "full response to a dequeue";
        endif;
        if (r.status = DONE) != !isundefined(r.entry) then
          error "dequeue response without its entry";
        endif;
      endswitch;

      -- Consume the entry
      if !isundefined(r.entry) then
        if r.entry = MARKED then
          markedLive := false;
        endif;
      endif;

      undefine pending;
      pending.busy := false;
    endalias;
  end;
endruleset;

-- Configuration block

ruleset q: Queue do
  rule "software enables a queue"
    configState = CONFIG_IDLE
  ==>
  begin
    undefine configRequest;
    configRequest.kind := CONFIGURE;
    configRequest.queue := q;
    configRequest.enable := true;
    configState := CONFIG_HOLD;
  end;
endruleset;

rule "configuration enters the bank behind older requests"
  configState = CONFIG_HOLD & input.count < INPUT_DEPTH
==>
begin
  PushRequest(input, configRequest);
  undefine configRequest;
  configState := CONFIG_PENDING;
end;

rule "configuration block takes the acknowledge"
  acknowledge
==>
begin
  if configState != CONFIG_PENDING then
    error "acknowledge with no configuration pending";
  endif;
  acknowledge := false;
  configState := CONFIG_IDLE;
end;

-- Bank

rule "bank takes the oldest request"
  input.count > 0
  & BUFFER_DEPTH - buffer.count >= NeededSlots(input.item[0])
==>
var r: Request;
begin
  r := input.item[0];
  if r.kind = CONFIGURE then
    Configure(r);
  else
    PopRequest(input);
    Execute(r);
  endif;
end;

-- Ownership of requests and entries

function TokenCount(c: Core): 0..8;
var total: 0..8;
begin
  total := 0;
  for i: 0..INPUT_DEPTH-1 do
    if i < input.count then
      if input.item[i].kind != CONFIGURE then
        if input.item[i].core = c then
          total := total + 1;
        endif;
      endif;
    endif;
  endfor;
  for i: 0..BUFFER_DEPTH-1 do
    if i < buffer.count then
      if buffer.item[i].core = c then
        total := total + 1;
      endif;
    endif;
  endfor;
  for q: Queue do
    for i: 0..NODE_COUNT-2 do
      if i < reference[q].waiterCount then
        if reference[q].waiter[i] = c then
          total := total + 1;
        endif;
      endif;
    endfor;
  endfor;
  return total;
end;

function MarkedCount(): 0..8;
var total: 0..8;
begin
  total := 0;
  for i: 0..INPUT_DEPTH-1 do
    if i < input.count then
      if input.item[i].kind = ENQUEUE then
        if input.item[i].entry = MARKED then
          total := total + 1;
        endif;
      endif;
    endif;
  endfor;
  for i: 0..BUFFER_DEPTH-1 do
    if i < buffer.count then
      if !isundefined(buffer.item[i].entry) then
        if buffer.item[i].entry = MARKED then
          total := total + 1;
        endif;
      endif;
    endif;
  endfor;
  for q: Queue do
    for i: 0..1 do
      if i < queues[q].count then
        if ring[RingAddress(q, (queues[q].head + i) % RingSize(queues[q].sizeLog))] = MARKED then
          total := total + 1;
        endif;
      endif;
    endfor;
  endfor;
  return total;
end;

invariant "every outstanding request has exactly one request, waiter or response"
  forall c: Core do
    TokenCount(c) = (outstanding[c].busy ? 1 : 0)
  endforall;

invariant "the marked entry is held exactly once while live"
  MarkedCount() = (markedLive ? 1 : 0);

invariant "ring contents equal the reference queue in order"
  forall q: Queue do
    queues[q].count = reference[q].entryCount
    & forall i: 0..1 do
        i >= queues[q].count
        | ring[RingAddress(q, (queues[q].head + i) % RingSize(queues[q].sizeLog))] = reference[q].entry[i]
      endforall
  endforall;

-- Waiter lists and the pool

function ListMatches(q: Queue): boolean;
var node: Node;
begin
  if !HasWaiters(q) then
    return reference[q].waiterCount = 0;
  endif;
  node := queues[q].waiterHead;
  for i: 0..NODE_COUNT-2 do
    if i < reference[q].waiterCount then
      if free[node] then return false; endif;
      if nodes[node].core != reference[q].waiter[i] then return false; endif;
      node := nodes[node].next;
    endif;
  endfor;
  return node = queues[q].waiterTail & !free[node];
end;

function HeldNodes(): 0..2*NODE_COUNT;
var total: 0..2*NODE_COUNT;
begin
  total := 0;
  for q: Queue do
    if HasWaiters(q) then
      total := total + reference[q].waiterCount + 1;
    endif;
  endfor;
  return total;
end;

invariant "each waiter list holds its waiters oldest first and ends in a spare"
  forall q: Queue do ListMatches(q) endforall;

invariant "a queue with k waiters holds k + 1 nodes and the rest are free"
  HeldNodes() + FreeCount() = NODE_COUNT;

invariant "a queue with waiters has an empty ring"
  forall q: Queue do !HasWaiters(q) | queues[q].count = 0 endforall;

invariant "parked dequeues are blocking dequeues of their queue"
  forall q: Queue do forall i: 0..NODE_COUNT-2 do
    i >= reference[q].waiterCount
    | (outstanding[reference[q].waiter[i]].kind = BLOCKING
       & outstanding[reference[q].waiter[i]].queue = q)
  endforall endforall;

-- Progress

liveness "every request can be answered, parked dequeues included"
  input.count = 0
  & buffer.count = 0
  & !acknowledge
  & configState = CONFIG_IDLE
  & forall c: Core do !outstanding[c].busy endforall;

-- Cases that must be reached

cover "a completing enqueue's two responses wait for different ports"
  buffer.count = 2 & buffer.item[0].leads & buffer.item[0].port != buffer.item[1].port;

cover "a configuration waits behind a request that was checked before it"
  configState = CONFIG_HOLD & input.count = INPUT_DEPTH;

cover "a configuration reaches a queue with two parked dequeues"
  input.count > 0 & input.item[0].kind = CONFIGURE & reference[input.item[0].queue].waiterCount = 2;

cover "one queue holds every waiter node"
  FreeCount() = 0;

cover "a blocking dequeue is answered empty for lack of nodes"
  buffer.count > 0 & buffer.item[0].status = EMPTY & FreeCount() < 2;

cover "the marked entry waits behind another entry"
  reference[0].entryCount = 2 & reference[0].entry[1] = MARKED;
