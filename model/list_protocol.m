-- Triangle-MTS list protocol: two pipes, the insert engine and the commit ports

-- The table is cut down to one key, so that every request meets every other,
-- and a list carries only its number and whether it is an age list. Two
-- replicas stand for four, since every rule treats replicas alike and one
-- replica can already lag the other by the whole credit. Time is free, so
-- every order of broadcasts, idle slots and done pulses is explored. No cycle
-- of rules leaves every request unacknowledged, so the checker's deadlock
-- search (a state with no rule enabled) is the progress check.

const
  QUEUE_DEPTH: 4;
  PIPELINE_DEPTH: 2;
  CREDIT: 4;
  REQUEST_DEPTH: 1;
  COMPLETION_DEPTH: 5;
  MAX_OUTSTANDING: 7;

type
  Replica: scalarset(2);
  Pipe: scalarset(2);
  ListNumber: 0..3;
  Count: 0..CREDIT;
  Outstanding: 0..CREDIT + 1;
  RequestId: 0..MAX_OUTSTANDING - 1;
  Rank: 0..COMPLETION_DEPTH;

  Content: enum { ABSENT, DYNAMIC };
  Operation: enum { LEARN, DELETE, AGE };
  Phase: enum { IDLE, SEND, AGE_WAIT };

  Request: record
    operation: Operation;
    id: RequestId;
  end;

  Message: record
    number: ListNumber;
    age: boolean;
  end;

  ReplicaState: record
    bus_valid: boolean;
    bus: Message;
    expected: ListNumber;
    queue_count: 0..QUEUE_DEPTH;
    queue: array [0..QUEUE_DEPTH - 1] of Message;
    pipeline_count: 0..PIPELINE_DEPTH;
    pipeline: array [0..PIPELINE_DEPTH - 1] of Message;
  end;

  -- id, rank, lag and seen are ghost state for the checks
  Completion: record
    pipe: Pipe;
    id: RequestId;
    rank: Rank;
    pending: Outstanding;
    lag: Count;
    seen: array [Replica] of boolean;
  end;

  Served: record
    pipe: Pipe;
    id: RequestId;
    rank: Rank;
  end;

var
  replicas: array [Replica] of ReplicaState;

  requests: array [Pipe] of array [0..REQUEST_DEPTH - 1] of Request;
  request_count: array [Pipe] of 0..REQUEST_DEPTH;
  issued: array [Pipe] of 0..MAX_OUTSTANDING;
  last_served: Pipe;

  phase: Phase;
  current: Served;
  next_list: Message;
  next_content: Content;
  shadow: Content;
  list_number: ListNumber;
  waiting_ack: array [Replica] of boolean;
  outstanding: array [Replica] of Outstanding;
  age_position: array [Replica] of Outstanding;
  age_hit: boolean;

  completions: array [0..COMPLETION_DEPTH - 1] of Completion;
  completion_count: 0..COMPLETION_DEPTH;

-- lists broadcast to a replica and not yet done by it
function in_replica(r: Replica): 0..7;
var count: 0..7;
begin
  count := replicas[r].queue_count + replicas[r].pipeline_count;
  if replicas[r].bus_valid then
    count := count + 1;
  endif;
  return count;
end;

function most_outstanding(): Outstanding;
var most: Outstanding;
begin
  most := 0;
  for r: Replica do
    if outstanding[r] > most then
      most := outstanding[r];
    endif;
  endfor;
  return most;
end;

procedure push_completion(broadcast: boolean);
var index: 0..COMPLETION_DEPTH - 1;
begin
  if completion_count = COMPLETION_DEPTH then
    error "completion queue overflow";
  endif;
  index := completion_count;
  completions[index].pipe := current.pipe;
  completions[index].id := current.id;
  completions[index].rank := current.rank;
  completions[index].pending := most_outstanding();
  completions[index].lag := 0;
  for r: Replica do
    completions[index].seen[r] := !broadcast & in_replica(r) = 0;
  endfor;
  completion_count := completion_count + 1;
  phase := IDLE;
  undefine current;
end;

procedure prepare_list(age: boolean; content: Content);
begin
  next_list.number := list_number;
  next_list.age := age;
  next_content := content;
  phase := SEND;
end;

startstate "after reset"
begin
  undefine replicas;
  for r: Replica do
    replicas[r].bus_valid := false;
    replicas[r].expected := 0;
    replicas[r].queue_count := 0;
    replicas[r].pipeline_count := 0;
    waiting_ack[r] := false;
    outstanding[r] := 0;
  endfor;
  undefine requests;
  for p: Pipe do
    request_count[p] := 0;
    issued[p] := 0;
    last_served := p;
  endfor;
  phase := IDLE;
  undefine current;
  undefine next_list;
  undefine next_content;
  undefine age_position;
  undefine age_hit;
  shadow := ABSENT;
  list_number := 0;
  undefine completions;
  completion_count := 0;
end;

-- pipes

ruleset p: Pipe; operation: Operation do
  rule "pipe sends a request"
    request_count[p] < REQUEST_DEPTH
  ==>
  begin
    if issued[p] = MAX_OUTSTANDING then
      error "more requests in flight than the queues hold";
    endif;
    requests[p][request_count[p]].operation := operation;
    requests[p][request_count[p]].id := issued[p];
    request_count[p] := request_count[p] + 1;
    issued[p] := issued[p] + 1;
  end;
endruleset;

-- engine takes a request, round robin

ruleset p: Pipe do
  rule "engine takes a request"
    phase = IDLE
    & request_count[p] > 0
    & completion_count < COMPLETION_DEPTH
    & (p != last_served | forall q: Pipe do q = p | request_count[q] = 0 endforall)
  ==>
  var operation: Operation;
  begin
    operation := requests[p][0].operation;
    current.pipe := p;
    current.id := requests[p][0].id;
    current.rank := completion_count;
    for index := 0 to REQUEST_DEPTH - 1 do
      if index + 1 < request_count[p] then
        requests[p][index] := requests[p][index + 1];
      endif;
    endfor;
    request_count[p] := request_count[p] - 1;
    undefine requests[p][request_count[p]];
    last_served := p;

    -- a delete of an absent key needs no list
    switch operation
    case LEARN:
      prepare_list(false, DYNAMIC);
    case DELETE:
      if shadow = DYNAMIC then
        prepare_list(false, ABSENT);
      else
        push_completion(false);
      endif;
    case AGE:
      prepare_list(true, shadow);
    endswitch;
  end;
endruleset;

-- engine broadcasts and writes the shadow

rule "engine broadcasts a list"
  phase = SEND
  & forall r: Replica do !waiting_ack[r] & outstanding[r] < CREDIT endforall
==>
begin
  for r: Replica do
    if replicas[r].bus_valid then
      error "broadcast while a replica's input register is full";
    endif;
    replicas[r].bus_valid := true;
    replicas[r].bus := next_list;
    waiting_ack[r] := true;
    outstanding[r] := outstanding[r] + 1;
  endfor;
  shadow := next_content;
  list_number := (list_number + 1) % 4;
  for index := 0 to COMPLETION_DEPTH - 1 do
    if index < completion_count & completions[index].lag < CREDIT then
      completions[index].lag := completions[index].lag + 1;
    endif;
  endfor;

  if next_list.age then
    phase := AGE_WAIT;
    for r: Replica do
      age_position[r] := outstanding[r];
    endfor;
    age_hit := false;
  else
    push_completion(true);
  endif;
  undefine next_list;
  undefine next_content;
end;

-- replica queues the list and acknowledges it

ruleset r: Replica do
  rule "replica takes a list"
    replicas[r].bus_valid
  ==>
  begin
    if replicas[r].queue_count = QUEUE_DEPTH then
      error "commit queue overflow";
    endif;
    if replicas[r].bus.number != replicas[r].expected then
      error "list number out of sequence";
    endif;
    replicas[r].expected := (replicas[r].expected + 1) % 4;
    replicas[r].queue[replicas[r].queue_count] := replicas[r].bus;
    replicas[r].queue_count := replicas[r].queue_count + 1;
    replicas[r].bus_valid := false;
    undefine replicas[r].bus;

    if !waiting_ack[r] then
      error "list_ack that the engine does not expect";
    endif;
    waiting_ack[r] := false;
  end;
endruleset;

-- replica writes the head list in an idle slot

ruleset r: Replica do
  rule "replica writes in an idle slot"
    replicas[r].queue_count > 0
    & replicas[r].pipeline_count < PIPELINE_DEPTH
  ==>
  begin
    replicas[r].pipeline[replicas[r].pipeline_count] := replicas[r].queue[0];
    replicas[r].pipeline_count := replicas[r].pipeline_count + 1;
    for index := 1 to QUEUE_DEPTH - 1 do
      replicas[r].queue[index - 1] := replicas[r].queue[index];
    endfor;
    replicas[r].queue_count := replicas[r].queue_count - 1;
    undefine replicas[r].queue[replicas[r].queue_count];
  end;
endruleset;

-- replica reports the list done at its slot's E5, and the engine counts it

ruleset r: Replica; hit: boolean do
  rule "replica reports a list done"
    replicas[r].pipeline_count > 0
    & (!hit | replicas[r].pipeline[0].age)
  ==>
  var head: Message;
  var later: 0..7;
  var before: Outstanding;
  begin
    later := in_replica(r) - 1;
    head := replicas[r].pipeline[0];
    for index := 1 to PIPELINE_DEPTH - 1 do
      replicas[r].pipeline[index - 1] := replicas[r].pipeline[index];
    endfor;
    replicas[r].pipeline_count := replicas[r].pipeline_count - 1;
    undefine replicas[r].pipeline[replicas[r].pipeline_count];

    for index := 0 to COMPLETION_DEPTH - 1 do
      if index < completion_count then
        if completions[index].lag = later then
          completions[index].seen[r] := true;
        elsif completions[index].lag > later & !completions[index].seen[r] then
          error "replica finished lists out of order";
        endif;
      endif;
    endfor;

    if outstanding[r] = 0 then
      error "list_done that the engine does not expect";
    endif;
    before := most_outstanding();
    outstanding[r] := outstanding[r] - 1;
    if most_outstanding() < before then
      for index := 0 to COMPLETION_DEPTH - 1 do
        if index < completion_count & completions[index].pending > 0 then
          completions[index].pending := completions[index].pending - 1;
        endif;
      endfor;
    endif;

    if phase = AGE_WAIT & age_position[r] > 0 then
      age_position[r] := age_position[r] - 1;
      if age_position[r] = 0 then
        if !head.age then
          error "age list done without its hit bits";
        endif;
        age_hit := age_hit | hit;
      elsif head.age then
        error "hit bits with a list that is not the age list";
      endif;
    elsif head.age then
      error "hit bits that the engine does not expect";
    endif;
  end;
endruleset;

-- engine finishes aging with a delete list, or with no list

rule "engine finishes an age request"
  phase = AGE_WAIT
  & forall r: Replica do age_position[r] = 0 endforall
==>
begin
  undefine age_position;
  if shadow = DYNAMIC & !age_hit then
    prepare_list(false, ABSENT);
  else
    push_completion(false);
  endif;
  undefine age_hit;
end;

-- engine acknowledges the oldest request once its lists are done everywhere

rule "engine acknowledges"
  completion_count > 0 & completions[0].pending = 0
==>
var head: Completion;
begin
  head := completions[0];
  for r: Replica do
    if !head.seen[r] then
      error "acknowledged before a replica has the change";
    endif;
  endfor;
  if head.id != 0 then
    error "acknowledgement out of request order on its pipe";
  endif;
  if head.rank != 0 then
    error "acknowledgement out of service order";
  endif;

  for index := 1 to COMPLETION_DEPTH - 1 do
    completions[index - 1] := completions[index];
  endfor;
  completion_count := completion_count - 1;
  undefine completions[completion_count];
  issued[head.pipe] := issued[head.pipe] - 1;

  -- renumber so that the next acknowledgement expected is always id 0, rank 0
  for index := 0 to COMPLETION_DEPTH - 1 do
    if index < completion_count then
      completions[index].rank := completions[index].rank - 1;
      if completions[index].pipe = head.pipe then
        completions[index].id := completions[index].id - 1;
      endif;
    endif;
  endfor;
  if phase != IDLE then
    current.rank := current.rank - 1;
    if current.pipe = head.pipe then
      current.id := current.id - 1;
    endif;
  endif;
  for index := 0 to REQUEST_DEPTH - 1 do
    if index < request_count[head.pipe] then
      requests[head.pipe][index].id := requests[head.pipe][index].id - 1;
    endif;
  endfor;
end;

-- properties

invariant "engine counts exactly the lists a replica holds"
  forall r: Replica do
    outstanding[r] = in_replica(r)
  endforall;

invariant "only the list on the bus waits for its acknowledgement"
  forall r: Replica do
    waiting_ack[r] = replicas[r].bus_valid
  endforall;
