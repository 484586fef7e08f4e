-- request messages of one worker group against one set, in accept order

const
  WAYS: 1;
  WORKERS: 2;
  LENGTH: 3;
  SHARED_KEYS: false;

type
  request_t: scalarset(2);
  key_t: 0..1;
  way_t: 0..WAYS-1;
  worker_t: 0..WORKERS-1;
  count_t: 0..2;
  length_t: 1..LENGTH;
  phase_t: enum {IDLE, OPEN, CLOSED};
  status_t: enum {NEW, UNPINNED, HIT};

  entry_t: record
    valid: boolean;
    key: key_t;
    worker: worker_t;
  end;

  request_record_t: record
    phase: phase_t;
    key: key_t;
    length: length_t;
    sent: 0..LENGTH;
    status: status_t;
    worker: worker_t;
    counted: boolean;
    aged: boolean;
  end;

var
  table: array [way_t] of entry_t;
  pointer: way_t;
  counts: array [worker_t] of count_t;
  request: array [request_t] of request_record_t;

procedure idle(r: request_t);
begin
  request[r].phase := IDLE;
  undefine request[r].key;
  undefine request[r].length;
  undefine request[r].sent;
  undefine request[r].status;
  undefine request[r].worker;
  undefine request[r].counted;
  undefine request[r].aged;
end;

procedure clear_entry(way: way_t);
begin
  table[way].valid := false;
  undefine table[way].key;
  undefine table[way].worker;
end;

function lookup(key: key_t; var way: way_t): boolean;
begin
  for w: way_t do
    if table[w].valid & table[w].key = key then
      way := w;
      return true;
    endif;
  endfor;
  return false;
end;

function least_loaded(): worker_t;
var
  best: worker_t;
begin
  best := 0;
  for w: worker_t do
    if counts[w] < counts[best] then
      best := w;
    endif;
  endfor;
  return best;
end;

function orphan_worker(key: key_t): worker_t;
begin
  return key % WORKERS;
end;

function key_open(key: key_t): boolean;
begin
  return exists r: request_t do request[r].phase != IDLE & request[r].key = key endexists;
end;

-- first packet, alone or of a longer request

ruleset r: request_t; key: key_t; length: length_t do
  rule "first"
    request[r].phase = IDLE & (SHARED_KEYS | !key_open(key))
  ==>
  var
    way: way_t;
    free: boolean;
    worker: worker_t;
  begin
    if lookup(key, way) then
      if !SHARED_KEYS then
        error "first packet found its key pinned";
      endif;
      request[r].status := HIT;
      request[r].worker := table[way].worker;
      request[r].counted := false;
      if length = 1 then
        clear_entry(way);
      endif;
    else
      worker := least_loaded();
      if counts[worker] = 2 then
        error "count above the requests outstanding";
      endif;
      counts[worker] := counts[worker] + 1;
      request[r].worker := worker;
      request[r].counted := true;
      request[r].status := NEW;
      if length > 1 then
        free := false;
        for step: 0..WAYS-1 do
          if !free & !table[(pointer + step) % WAYS].valid then
            free := true;
            way := (pointer + step) % WAYS;
          endif;
        endfor;
        if free then
          table[way].valid := true;
          table[way].key := key;
          table[way].worker := worker;
          pointer := (pointer + 1) % WAYS;
        else
          request[r].status := UNPINNED;
        endif;
      endif;
    endif;
    request[r].key := key;
    request[r].length := length;
    request[r].sent := 1;
    request[r].aged := false;
    if length = 1 then
      request[r].phase := CLOSED;
    else
      request[r].phase := OPEN;
    endif;
  end;
end;

-- middle and last packets

ruleset r: request_t do
  rule "later packet"
    request[r].phase = OPEN
  ==>
  var
    way: way_t;
    last: boolean;
  begin
    last := request[r].sent + 1 = request[r].length;
    if lookup(request[r].key, way) then
      if request[r].status = UNPINNED then
        error "packet of an unpinned request found an entry";
      endif;
      if request[r].aged then
        error "packet of an aged request found an entry";
      endif;
      if table[way].worker != request[r].worker then
        error "packet sent to another worker than its first packet";
      endif;
      if last then
        clear_entry(way);
      endif;
    else
      if request[r].status != UNPINNED & !request[r].aged then
        error "later packet of a pinned request missed";
      endif;
      -- orphans go to a worker of the group chosen by the key, and are not counted
      if orphan_worker(request[r].key) = WORKERS then
        error "orphan outside the group";
      endif;
    endif;
    request[r].sent := request[r].sent + 1;
    if last then
      request[r].phase := CLOSED;
    endif;
  end;
end;

-- completion of a request, naming the worker of its first packet

ruleset r: request_t do
  rule "completion"
    request[r].phase = CLOSED
  ==>
  begin
    if request[r].counted then
      if counts[request[r].worker] = 0 then
        error "completion without an outstanding count";
      endif;
      counts[request[r].worker] := counts[request[r].worker] - 1;
    endif;
    idle(r);
  end;
end;

-- aging invalidation of a valid entry

ruleset w: way_t do
  rule "aged"
    table[w].valid
  ==>
  begin
    for r: request_t do
      if request[r].phase = OPEN & request[r].key = table[w].key then
        request[r].aged := true;
      endif;
    endfor;
    clear_entry(w);
  end;
end;

startstate
begin
  for w: way_t do
    clear_entry(w);
  endfor;
  pointer := 0;
  for w: worker_t do
    counts[w] := 0;
  endfor;
  for r: request_t do
    idle(r);
  endfor;
end;

-- properties

function outstanding(worker: worker_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for r: request_t do
    if request[r].phase != IDLE & request[r].counted & request[r].worker = worker then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

invariant "counts equal the requests outstanding"
  forall w: worker_t do counts[w] = outstanding(w) endforall;

invariant "every entry belongs to an open request"
  forall w: way_t do
    !table[w].valid
    | exists r: request_t do
        request[r].phase = OPEN & request[r].key = table[w].key & request[r].status != UNPINNED
      endexists
  endforall;

invariant "no key twice in the set"
  forall a: way_t do forall b: way_t do
    a = b | !table[a].valid | !table[b].valid | table[a].key != table[b].key
  endforall endforall;

liveness "every request can finish"
  forall r: request_t do request[r].phase = IDLE endforall;
