-- table pipeline of one set, cycle by cycle, against the table in accept order

const
  WAYS: 2;
  DEPTH: 4;
  KEYS: 2;
  AGING: true;

type
  way_t: 0..WAYS-1;
  key_t: scalarset(KEYS);
  worker_t: 0..1;
  level_t: 0..DEPTH;
  status_t: enum {HIT, NEW, UNPINNED, ORPHAN};
  mask_t: 0..3;

  word_t: record
    valid: boolean;
    key: key_t;
    worker: worker_t;
  end;

  header_t: record
    valid: boolean;
    key: key_t;
    first: boolean;
    last: boolean;
  end;

  slice_t: record
    valid: boolean;
    hit: boolean;
    worker: worker_t;
  end;

  lookup_t: record
    header: header_t;
    slice: array [way_t] of slice_t;
  end;

  decision_t: record
    header: header_t;
    status: status_t;
    way: way_t;
    write: boolean;
    inflight: boolean;
    worker: worker_t;
    reference_worker: worker_t;
  end;

  result_t: record
    valid: boolean;
    worker: worker_t;
  end;

  formed_t: record
    present: boolean;
    word: word_t;
  end;

  sweep_t: record
    valid: boolean;
    candidate: array [way_t] of boolean;
    dirty: array [way_t] of boolean;
  end;

var
  stage2: lookup_t;
  stage3: lookup_t;
  stage4: decision_t;
  stage5: result_t;
  formed1: array [way_t] of formed_t;
  formed2: array [way_t] of formed_t;
  macro: array [way_t] of word_t;
  queue: array [way_t] of array [0..DEPTH-1] of word_t;
  level: array [way_t] of level_t;
  pointer: way_t;
  sweep1: sweep_t;
  sweep2: sweep_t;
  ready: boolean;
  reference: array [way_t] of word_t;
  reference_pointer: way_t;
  generation: array [key_t] of worker_t;

-- helpers

procedure clear_word(var word: word_t);
begin
  word.valid := false;
  undefine word.key;
  undefine word.worker;
end;

procedure clear_header(var header: header_t);
begin
  header.valid := false;
  undefine header.key;
  undefine header.first;
  undefine header.last;
end;

procedure clear_lookup(var lookup: lookup_t);
begin
  clear_header(lookup.header);
  undefine lookup.slice;
end;

procedure clear_decision(var decision: decision_t);
begin
  clear_header(decision.header);
  undefine decision.status;
  undefine decision.way;
  undefine decision.write;
  undefine decision.inflight;
  undefine decision.worker;
  undefine decision.reference_worker;
end;

procedure clear_sweep(var sweep: sweep_t);
begin
  sweep.valid := false;
  undefine sweep.candidate;
  undefine sweep.dirty;
end;

function selected(mask: mask_t; way: way_t): boolean;
begin
  if way = 0 then
    return mask % 2 = 1;
  else
    return mask / 2 = 1;
  endif;
end;

function may_write(header: header_t): boolean;
begin
  return header.valid & (header.last | header.first);
end;

function youngest(way: way_t): formed_t;
var
  result: formed_t;
begin
  result.present := false;
  undefine result.word;
  for i: 0..DEPTH-1 do
    if i < level[way] then
      result.present := true;
      result.word := queue[way][i];
    endif;
  endfor;
  return result;
end;

procedure enqueue(way: way_t; word: word_t);
begin
  if level[way] = DEPTH then
    error "write queue overflow";
  endif;
  queue[way][level[way]] := word;
  level[way] := level[way] + 1;
end;

procedure dequeue(way: way_t);
begin
  if queue[way][0].valid & macro[way].valid then
    error "way allocated twice";
  endif;
  macro[way] := queue[way][0];
  for i: 0..DEPTH-2 do
    if i + 1 < level[way] then
      queue[way][i] := queue[way][i + 1];
    endif;
  endfor;
  level[way] := level[way] - 1;
  clear_word(queue[way][level[way]]);
end;

procedure correct(var slice: slice_t; word: word_t; key: key_t);
begin
  slice.valid := word.valid;
  slice.hit := word.valid & word.key = key;
  if slice.hit then
    slice.worker := word.worker;
  else
    undefine slice.worker;
  endif;
end;

-- table in accept order, decided when the header reaches E4

procedure refer(header: header_t; var status: status_t; var way: way_t; var worker: worker_t);
var
  found: boolean;
  free: boolean;
begin
  found := false;
  for w: way_t do
    if reference[w].valid & reference[w].key = header.key then
      found := true;
      way := w;
      worker := reference[w].worker;
    endif;
  endfor;
  if found then
    status := HIT;
    if header.last then
      clear_word(reference[way]);
    endif;
  elsif header.first then
    status := NEW;
    worker := generation[header.key];
    if !header.last then
      free := false;
      for step: 0..WAYS-1 do
        if !free & !reference[(reference_pointer + step) % WAYS].valid then
          free := true;
          way := (reference_pointer + step) % WAYS;
        endif;
      endfor;
      if free then
        generation[header.key] := 1 - generation[header.key];
        worker := generation[header.key];
        reference[way].valid := true;
        reference[way].key := header.key;
        reference[way].worker := worker;
        reference_pointer := (reference_pointer + 1) % WAYS;
      else
        status := UNPINNED;
      endif;
    endif;
  else
    status := ORPHAN;
  endif;
end;

-- one edge of core_clk

procedure clock(input: header_t; sweep: boolean; old: mask_t);
var
  next2: lookup_t;
  next3: lookup_t;
  next4: decision_t;
  next5: result_t;
  formed: array [way_t] of formed_t;
  view: array [way_t] of slice_t;
  inflight: array [way_t] of boolean;
  hit: boolean;
  free: boolean;
  way: way_t;
  status: status_t;
  worker: worker_t;
  word: word_t;
  drained: array [way_t] of boolean;
  aged: array [way_t] of boolean;
  writers: 0..5;
  entry: formed_t;
begin
  for w: way_t do
    formed[w].present := false;
    undefine formed[w].word;
    drained[w] := false;
    aged[w] := false;
  endfor;

  -- E2: macro word unless the queue holds a younger one for the way
  clear_lookup(next2);
  if input.valid then
    next2.header := input;
    for w: way_t do
      entry := youngest(w);
      if !entry.present then
        entry.word := macro[w];
      endif;
      next2.slice[w].valid := entry.word.valid;
      next2.slice[w].hit := entry.word.valid & entry.word.key = input.key;
      if next2.slice[w].hit then
        next2.slice[w].worker := entry.word.worker;
      else
        undefine next2.slice[w].worker;
      endif;
    endfor;
  endif;

  -- E3
  next3 := stage2;

  -- E4: corrections by the writes formed after the sample, the decision one ahead last
  clear_decision(next4);
  if stage3.header.valid then
    next4.header := stage3.header;
    for w: way_t do
      view[w] := stage3.slice[w];
      inflight[w] := false;
      if formed2[w].present then
        correct(view[w], formed2[w].word, stage3.header.key);
      endif;
      if formed1[w].present then
        correct(view[w], formed1[w].word, stage3.header.key);
      endif;
      if stage4.header.valid & stage4.write & stage4.way = w then
        view[w].valid := stage4.status != HIT;
        view[w].hit := view[w].valid & stage4.header.key = stage3.header.key;
        undefine view[w].worker;
        inflight[w] := view[w].hit;
      endif;
    endfor;

    hit := false;
    for w: way_t do
      if view[w].hit then
        if hit then
          error "key twice in the set";
        endif;
        hit := true;
        way := w;
      endif;
    endfor;

    next4.write := false;
    next4.inflight := false;
    if hit then
      next4.status := HIT;
      next4.way := way;
      next4.write := stage3.header.last;
      next4.inflight := inflight[way];
      if !inflight[way] then
        next4.worker := view[way].worker;
      endif;
    elsif stage3.header.first then
      next4.status := NEW;
      if !stage3.header.last then
        free := false;
        for step: 0..WAYS-1 do
          if !free & !view[(pointer + step) % WAYS].valid then
            free := true;
            way := (pointer + step) % WAYS;
          endif;
        endfor;
        if free then
          next4.way := way;
          next4.write := true;
          pointer := (pointer + 1) % WAYS;
        else
          next4.status := UNPINNED;
        endif;
      endif;
    else
      next4.status := ORPHAN;
    endif;

    refer(stage3.header, status, way, worker);
    if status != next4.status then
      error "decision differs from the table in accept order";
    endif;
    if (status = HIT | next4.write) & way != next4.way then
      error "decision takes another way than the table in accept order";
    endif;
    if status != ORPHAN then
      next4.reference_worker := worker;
    endif;
  endif;

  -- E5: final worker, table write formed and queued
  next5.valid := false;
  undefine next5.worker;
  if stage4.header.valid then
    if stage4.status != ORPHAN then
      next5.valid := true;
      if stage4.status = HIT & stage4.inflight then
        if !stage5.valid then
          error "in-flight hit without a header one ahead";
        endif;
        next5.worker := stage5.worker;
      elsif stage4.status = HIT then
        next5.worker := stage4.worker;
      else
        next5.worker := stage4.reference_worker;
      endif;
      if next5.worker != stage4.reference_worker then
        error "packet sent to another worker than its entry holds";
      endif;
    endif;
    if stage4.write then
      if stage4.status = HIT then
        clear_word(word);
      else
        word.valid := true;
        word.key := stage4.header.key;
        word.worker := next5.worker;
      endif;
      formed[stage4.way].present := true;
      formed[stage4.way].word := word;
    endif;
  endif;

  -- drains, only while no lookup reads the bank
  if !next2.header.valid & !sweep then
    for w: way_t do
      if level[w] > 0 then
        dequeue(w);
        drained[w] := true;
      endif;
    endfor;
  endif;

  -- aging: invalidation queued two edges after the read unless the way was written meanwhile
  if sweep2.valid then
    for w: way_t do
      if sweep2.candidate[w] & !sweep2.dirty[w] & !formed[w].present & !drained[w]
         & !(next4.header.valid & next4.write & next4.way = w) then
        clear_word(word);
        formed[w].present := true;
        formed[w].word := word;
        aged[w] := true;
      endif;
    endfor;
  endif;

  for w: way_t do
    if formed[w].present then
      enqueue(w, formed[w].word);
    endif;
  endfor;

  -- sweep stages and their dirty marks
  if sweep1.valid then
    sweep2 := sweep1;
    for w: way_t do
      if formed[w].present | drained[w] | (next4.header.valid & next4.write & next4.way = w) then
        sweep2.dirty[w] := true;
      endif;
    endfor;
  else
    clear_sweep(sweep2);
  endif;

  writers := 0;
  if may_write(next2.header) then writers := writers + 1; endif;
  if may_write(next3.header) then writers := writers + 1; endif;
  if next4.header.valid & next4.write then writers := writers + 1; endif;
  if sweep2.valid then writers := writers + 1; endif;

  -- a sweep read starts only where its invalidation will find room
  clear_sweep(sweep1);
  if AGING & !next2.header.valid & sweep
     & forall w: way_t do level[w] + writers + 1 <= DEPTH endforall then
    sweep1.valid := true;
    for w: way_t do
      sweep1.candidate[w] := macro[w].valid & selected(old, w);
      sweep1.dirty[w] := level[w] > 0 | formed[w].present
                         | (next4.header.valid & next4.write & next4.way = w);
    endfor;
  endif;

  -- invalidations take effect in accept order after the header now at E4
  for w: way_t do
    if aged[w] then
      if !reference[w].valid then
        error "invalidation of an entry that is not valid";
      endif;
      clear_word(reference[w]);
    endif;
  endfor;

  stage2 := next2;
  stage3 := next3;
  stage4 := next4;
  stage5 := next5;
  formed2 := formed1;
  formed1 := formed;

  -- hdr_ready: room in every queue for each header in flight that can still write
  if sweep1.valid then
    writers := writers + 1;
  endif;
  ready := forall w: way_t do level[w] + writers + 1 <= DEPTH endforall;
end;

-- inputs

ruleset key: key_t; first: boolean; last: boolean do
  rule "header"
    ready
  ==>
  var
    input: header_t;
  begin
    input.valid := true;
    input.key := key;
    input.first := first;
    input.last := last;
    clock(input, false, 0);
  end;
end;

rule "bubble"
  true
==>
var
  input: header_t;
begin
  clear_header(input);
  clock(input, false, 0);
end;

-- a sweep read takes the bank, and marks the valid entries it finds old
ruleset old: mask_t do
  rule "sweep read"
    AGING & !sweep1.valid & !sweep2.valid & (WAYS = 2 | old < 2)
    & forall w: way_t do !selected(old, w) | macro[w].valid endforall
  ==>
  var
    input: header_t;
  begin
    clear_header(input);
    clock(input, true, old);
  end;
end;

startstate
begin
  clear_lookup(stage2);
  clear_lookup(stage3);
  clear_decision(stage4);
  stage5.valid := false;
  undefine stage5.worker;
  for w: way_t do
    formed1[w].present := false;
    undefine formed1[w].word;
    formed2[w].present := false;
    undefine formed2[w].word;
    clear_word(macro[w]);
    clear_word(reference[w]);
    level[w] := 0;
    for i: 0..DEPTH-1 do
      clear_word(queue[w][i]);
    endfor;
  endfor;
  pointer := 0;
  reference_pointer := 0;
  clear_sweep(sweep1);
  clear_sweep(sweep2);
  ready := true;
  for k: key_t do
    generation[k] := 0;
  endfor;
end;

-- properties

function quiet(): boolean;
begin
  return !stage2.header.valid & !stage3.header.valid
         & !stage4.header.valid & !sweep1.valid & !sweep2.valid
         & forall w: way_t do !formed1[w].present & !formed2[w].present endforall;
end;

invariant "no key twice in the set"
  forall a: way_t do forall b: way_t do
    a = b | !reference[a].valid | !reference[b].valid | reference[a].key != reference[b].key
  endforall endforall;

invariant "writes reach the macro in order"
  quiet() & (forall w: way_t do level[w] = 0 endforall)
  -> forall w: way_t do
       macro[w].valid = reference[w].valid
       & (!macro[w].valid | (macro[w].key = reference[w].key & macro[w].worker = reference[w].worker))
     endforall;

invariant "pointers agree"
  pointer = reference_pointer;

liveness "the queues drain"
  quiet() & ready & forall w: way_t do level[w] = 0 endforall;
