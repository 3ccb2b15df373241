-- Triangle-MTS replica pipeline, one rule firing per clock edge

-- The table is cut down to two ways of two buckets and three keys, which
-- share buckets so that a move always lands where another key's lookup
-- reads. Each firing is one rising edge with a free choice of lookup and of
-- broadcast list. Key identities on entries, the view and the hit history
-- are ghost state; the replica itself keeps only what its registers hold.
-- The commit queue and the credit are cut to two, which still lets lists
-- write in back-to-back idle slots; the list protocol model has the full four.
-- The engine here is quicker than the real one: it broadcasts in the cycle
-- after it sees list_ack or list_done.

const
  QUEUE_DEPTH: 2;
  CREDIT: 2;
  LIST_CHOICES: 17;

type
  Way: 0..1;
  Bucket: 0..1;
  Key: 0..3;
  Choice: 0..LIST_CHOICES;
  Kind: enum { CHAIN, REMOVE, AGE_READ };

  Place: record
    way: Way;
    bucket: Bucket;
  end;

  -- a chain of two writes position 0 with key and position 1 with moved
  List: record
    kind: Kind;
    length: 1..2;
    first: Place;
    second: Place;
    key: Key;
    moved: Key;
    bucket: Bucket;
  end;

  Stage: record
    lookup: boolean;
    slot: boolean;
    key: Key;
    read: array [Way] of Key;
    match: boolean;
    place: Place;
    present: boolean;
    list: List;
  end;

  Table: array [Way] of array [Bucket] of Key;

var
  macros: Table;
  hit: array [Way] of array [Bucket] of boolean;

  input_stage: Stage;
  hash_stage: Stage;
  read_stage: Stage;
  match_stage: Stage;

  list_input_valid: boolean;
  list_input: List;
  queue: array [0..QUEUE_DEPTH - 1] of List;
  queue_count: 0..QUEUE_DEPTH;
  list_ack: boolean;
  list_done: boolean;
  age_hits: array [Way] of boolean;

  -- engine side
  shadow: Table;
  waiting_ack: boolean;
  outstanding: 0..CREDIT;

  -- ghost
  view: Table;
  recent: array [Key] of boolean;

function bucket_hash(key: Key; way: Way): Bucket;
begin
  -- key 1 meets key 2 in way 0 and key 3 in way 1
  switch key
  case 1: return 0;
  case 2: return way;
  else return 1 - way;
  endswitch;
end;

function place_of(key: Key; way: Way): Place;
var place: Place;
begin
  place.way := way;
  place.bucket := bucket_hash(key, way);
  return place;
end;

function holds(table: Table; key: Key): boolean;
begin
  return exists w: Way do table[w][bucket_hash(key, w)] = key endexists;
end;

-- choices 1-12 are chains (key, first way, length), 13-15 deletes, 16-17 ages
function list_key(choice: Choice): Key;
begin
  if choice <= 12 then
    return (choice - 1) / 4 + 1;
  elsif choice <= 15 then
    return choice - 12;
  else
    return 0;
  endif;
end;

function make_list(choice: Choice): List;
var list: List;
var key: Key;
var way: Way;
begin
  undefine list;
  key := list_key(choice);
  if choice <= 12 then
    way := ((choice - 1) / 2) % 2;
    list.kind := CHAIN;
    list.key := key;
    list.first := place_of(key, way);
    list.length := (choice - 1) % 2 + 1;
    if list.length = 2 then
      list.moved := shadow[way][list.first.bucket];
      if list.moved != 0 then
        list.second := place_of(list.moved, 1 - way);
      endif;
    endif;
  elsif choice <= 15 then
    list.kind := REMOVE;
    list.key := key;
    for w: Way do
      if shadow[w][bucket_hash(key, w)] = key then
        list.first := place_of(key, w);
      endif;
    endfor;
  else
    list.kind := AGE_READ;
    list.bucket := choice - 16;
  endif;
  return list;
end;

-- the engine sends only what its search could produce from the shadow
function possible(choice: Choice): boolean;
var list: List;
begin
  if choice = 0 then
    return true;
  endif;
  list := make_list(choice);
  switch list.kind
  case CHAIN:
    if holds(shadow, list.key) then
      return false;
    endif;
    if list.length = 1 then
      return shadow[list.first.way][list.first.bucket] = 0;
    endif;
    return list.moved != 0
      & shadow[list.second.way][list.second.bucket] = 0;
  case REMOVE:
    return holds(shadow, list.key);
  else
    return true;
  endswitch;
end;

procedure write_table(var table: Table; list: List);
begin
  switch list.kind
  case CHAIN:
    if list.length = 2 then
      table[list.second.way][list.second.bucket] := list.moved;
    endif;
    table[list.first.way][list.first.bucket] := list.key;
  case REMOVE:
    table[list.first.way][list.first.bucket] := 0;
  else
  endswitch;
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.lookup := false;
  stage.slot := false;
end;

startstate "after the sweep"
begin
  for w: Way do
    for b: Bucket do
      macros[w][b] := 0;
      hit[w][b] := false;
      shadow[w][b] := 0;
      view[w][b] := 0;
    endfor;
  endfor;
  clear_stage(input_stage);
  clear_stage(hash_stage);
  clear_stage(read_stage);
  clear_stage(match_stage);
  list_input_valid := false;
  undefine list_input;
  undefine queue;
  queue_count := 0;
  list_ack := false;
  list_done := false;
  undefine age_hits;
  waiting_ack := false;
  outstanding := 0;
  for k: Key do
    recent[k] := false;
  endfor;
end;

ruleset lookup_key: Key; choice: Choice do
  rule "clock edge"
    choice = 0
    | (!waiting_ack | list_ack)
      & outstanding - (list_done ? 1 : 0) < CREDIT
      & possible(choice)
  ==>
  var head: List;
  var key: Key;
  var place: Place;
  var carried: boolean;
  begin
    -- engine sees last cycle's pulses
    if list_ack then
      waiting_ack := false;
    endif;
    if list_done then
      outstanding := outstanding - 1;
    endif;

    -- E5: result, hit bit and the slot's hit-bit work
    list_done := false;
    undefine age_hits;
    if match_stage.lookup then
      key := match_stage.key;
      if match_stage.match then
        place := match_stage.place;
        if view[place.way][place.bucket] != key then
          error "hit bit set on an entry other than the one read";
        endif;
        hit[place.way][place.bucket] := true;
        recent[key] := true;
      elsif match_stage.present then
        error "lookup missed a key that was in the table throughout";
      endif;
    elsif match_stage.slot then
      head := match_stage.list;
      list_done := true;
      switch head.kind
      case CHAIN:
        if head.length = 2 then
          if view[head.first.way][head.first.bucket] != head.moved then
            error "chain moves a key that is not where the bits say";
          endif;
          carried := hit[head.first.way][head.first.bucket];
          hit[head.second.way][head.second.bucket] := carried;
          view[head.second.way][head.second.bucket] := head.moved;
        endif;
        hit[head.first.way][head.first.bucket] := true;
        view[head.first.way][head.first.bucket] := head.key;
        recent[head.key] := true;
      case REMOVE:
        hit[head.first.way][head.first.bucket] := false;
        view[head.first.way][head.first.bucket] := 0;
        recent[head.key] := false;
      case AGE_READ:
        for w: Way do
          age_hits[w] := hit[w][head.bucket];
          hit[w][head.bucket] := false;
          key := view[w][head.bucket];
          if key = 0 then
            if age_hits[w] then
              error "age read returns a hit for an empty entry";
            endif;
          else
            if age_hits[w] != recent[key] then
              error "age read misses or invents a hit";
            endif;
            recent[key] := false;
          endif;
        endfor;
      endswitch;
    endif;

    -- E4: compare
    match_stage := read_stage;
    if read_stage.lookup then
      match_stage.match := false;
      for w: Way do
        if read_stage.read[w] = read_stage.key then
          match_stage.match := true;
          match_stage.place := place_of(read_stage.key, w);
        endif;
      endfor;
      undefine match_stage.read;
    endif;

    -- E3: macro read, or the head list written in the idle slot
    clear_stage(read_stage);
    if hash_stage.lookup then
      read_stage := hash_stage;
      for w: Way do
        read_stage.read[w] := macros[w][bucket_hash(hash_stage.key, w)];
      endfor;
    elsif queue_count > 0 then
      head := queue[0];
      if head.kind = CHAIN then
        if head.length = 2 then
          if macros[head.first.way][head.first.bucket] != head.moved
             | macros[head.second.way][head.second.bucket] != 0 then
            error "replica copy out of step with the list";
          endif;
        elsif macros[head.first.way][head.first.bucket] != 0 then
          error "replica copy out of step with the list";
        endif;
      endif;
      write_table(macros, head);
      read_stage.slot := true;
      read_stage.list := head;
      for index := 1 to QUEUE_DEPTH - 1 do
        queue[index - 1] := queue[index];
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;

    -- E2 and E1
    hash_stage := input_stage;
    clear_stage(input_stage);
    if lookup_key != 0 then
      input_stage.lookup := true;
      input_stage.key := lookup_key;
      input_stage.present := holds(macros, lookup_key);
    endif;

    -- a lookup in flight remembers whether its key ever left the table
    if hash_stage.lookup & !holds(macros, hash_stage.key) then
      hash_stage.present := false;
    endif;
    if read_stage.lookup & !holds(macros, read_stage.key) then
      read_stage.present := false;
    endif;
    if match_stage.lookup & !holds(macros, match_stage.key) then
      match_stage.present := false;
    endif;

    -- commit queue and acknowledgement
    list_ack := false;
    if list_input_valid then
      if queue_count = QUEUE_DEPTH then
        error "commit queue overflow";
      endif;
      queue[queue_count] := list_input;
      queue_count := queue_count + 1;
      list_ack := true;
    endif;

    -- broadcast into the input register
    list_input_valid := choice != 0;
    undefine list_input;
    if choice != 0 then
      list_input := make_list(choice);
      write_table(shadow, list_input);
      waiting_ack := true;
      outstanding := outstanding + 1;
    endif;
  end;
endruleset;

invariant "every hit bit matches the hit history of the entry it stands for"
  forall w: Way do
    forall b: Bucket do
      view[w][b] = 0 ? !hit[w][b] : hit[w][b] = recent[view[w][b]]
    endforall
  endforall;

invariant "with no slot in flight the bits stand for what the macros hold"
  read_stage.slot | match_stage.slot
  | forall w: Way do forall b: Bucket do view[w][b] = macros[w][b] endforall endforall;
