-- Niter-L2 slice pipeline model

const
  LINES: 3;
  WAYS: 2;
  LANES: 2;
  REQUESTS: 3;
  UPSETS: 1;
  RQ_ENTRIES: 4;
  SB_ENTRIES: 2;
  REPAIR_ENTRIES: 2;
  MISS_ENTRIES: 2;
  REPAIR_FIRST_AT: 0;

  ARRIVALS: 1 + LINES * 4;
  EVENTS: 1 + MISS_ENTRIES + 2 * WAYS * 2;

type
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  copy_t: 0..1;
  lane_t: 0..LANES-1;
  value_t: 0..REQUESTS+LINES;
  sequence_t: 0..REQUESTS;
  beat_t: array [lane_t] of value_t;
  mask_t: array [lane_t] of boolean;

  parity_t: record
    value: beat_t;
    flipped: boolean;
  end;
  row_t: array [way_t] of parity_t;
  rows_t: array [copy_t] of row_t;

  tag_t: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
    flipped: boolean;
  end;

  request_t: record
    sequence: sequence_t;
    store: boolean;
    line: line_t;
    mask: mask_t;
    value: value_t;
    replay: boolean;
    repair_only: boolean;
    fault_tag: boolean;
    fault_way: way_t;
  end;

  lookup_t: record
    full: boolean;
    request: request_t;
    bad: boolean;
    bad_tag: boolean;
    bad_way: way_t;
    hit: boolean;
    hit_bad: boolean;
    way: way_t;
    data: beat_t;
    row: rows_t;
    stale: boolean;
    repair: boolean;
    repair_line: line_t;
    repair_word: tag_t;
    repair_data: beat_t;
    repair_row: row_t;
  end;

  entry_t: record
    line: line_t;
    way: way_t;
    data: beat_t;
    known: mask_t;
    waits_fill: boolean;
    written: array [copy_t] of boolean;
    row: rows_t;
  end;

  repair_t: record
    target: copy_t;
    tag: boolean;
    line: line_t;
    way: way_t;
    word: tag_t;
    data: beat_t;
    row: row_t;
  end;

  miss_t: record
    full: boolean;
    line: line_t;
    way: way_t;
    arrived: boolean;
    data: beat_t;
    written: array [copy_t] of boolean;
  end;

  operation_t: enum { IDLE, LOOKUP, FILL, DRAIN, REPAIR };
  drop_t: enum { ROW_WRITTEN, TAG_WRITTEN, LINE_STORED };

var
  -- macros of one set, one beat a line
  tags: array [copy_t] of array [way_t] of tag_t;
  data: array [copy_t] of array [way_t] of beat_t;
  parity: array [copy_t] of row_t;
  lru: way_t;

  -- pipeline and queues
  rq: array [0..RQ_ENTRIES-1] of request_t;
  rq_count: 0..RQ_ENTRIES;
  issued: lookup_t;
  compare: lookup_t;
  check: lookup_t;
  sb: array [0..SB_ENTRIES-1] of entry_t;
  sb_count: 0..SB_ENTRIES;
  repairs: array [0..REPAIR_ENTRIES-1] of repair_t;
  repair_count: 0..REPAIR_ENTRIES;
  misses: array [0..MISS_ENTRIES-1] of miss_t;

  -- environment and checking
  memory: array [line_t] of beat_t;
  golden: array [line_t] of beat_t;
  received: sequence_t;
  retired: array [line_t] of sequence_t;
  answered: sequence_t;
  upsets: 0..UPSETS;

-- parity and tag state

function parity_good(copy: copy_t; way: way_t): boolean;
begin
  return !parity[copy][way].flipped & parity[copy][way].value = data[copy][way];
end;

function fresh(value: beat_t): parity_t;
var result: parity_t;
begin
  result.value := value;
  result.flipped := false;
  return result;
end;

function line_in_way(line: line_t; way: way_t): boolean;
begin
  return tags[0][way].valid & tags[0][way].line = line;
end;

function miss_on_line(line: line_t): boolean;
begin
  return exists index: 0..MISS_ENTRIES-1 do
    misses[index].full & misses[index].line = line
  end;
end;

function way_reserved(way: way_t): boolean;
begin
  return exists index: 0..MISS_ENTRIES-1 do
    misses[index].full & misses[index].way = way
  end;
end;

-- a line whose way is reserved by a miss is being evicted
function line_evicting(line: line_t): boolean;
begin
  return exists way: way_t do
    way_reserved(way) & line_in_way(line, way)
  end;
end;

function store_in_flight(line: line_t): boolean;
begin
  return (compare.full & compare.request.store & compare.request.line = line)
       | (check.full & check.request.store & check.request.line = line);
end;

function stores_in_flight(): 0..2;
var count: 0..2;
begin
  count := 0;
  if compare.full & compare.request.store then
    count := count + 1;
  end;
  if check.full & check.request.store then
    count := count + 1;
  end;
  return count;
end;

function buffered(line: line_t): boolean;
begin
  return exists index: 0..SB_ENTRIES-1 do
    index < sb_count & sb[index].line = line
  end;
end;

function way_buffered(way: way_t): boolean;
begin
  return exists index: 0..SB_ENTRIES-1 do
    index < sb_count & sb[index].way = way
  end;
end;

-- queue handling

procedure push_front(request: request_t);
begin
  assert rq_count < RQ_ENTRIES "request queue overflow";
  for index := RQ_ENTRIES-1 to 1 by -1 do
    rq[index] := rq[index-1];
  end;
  rq[0] := request;
  rq_count := rq_count + 1;
end;

procedure pop_front();
begin
  for index := 0 to RQ_ENTRIES-2 do
    rq[index] := rq[index+1];
  end;
  undefine rq[RQ_ENTRIES-1];
  rq_count := rq_count - 1;
end;

procedure remove_entry(position: 0..SB_ENTRIES-1);
var index: 0..SB_ENTRIES-1;
begin
  index := position;
  while index < SB_ENTRIES-1 do
    sb[index] := sb[index+1];
    index := index + 1;
  end;
  undefine sb[SB_ENTRIES-1];
  sb_count := sb_count - 1;
end;

procedure remove_repair(position: 0..REPAIR_ENTRIES-1);
var index: 0..REPAIR_ENTRIES-1;
begin
  index := position;
  while index < REPAIR_ENTRIES-1 do
    repairs[index] := repairs[index+1];
    index := index + 1;
  end;
  undefine repairs[REPAIR_ENTRIES-1];
  repair_count := repair_count - 1;
end;

-- drop repairs covered by a newer write
function covered(tag: boolean; target: copy_t; way: way_t; line: line_t;
                 drop: drop_t; copy: copy_t; written_way: way_t; stored_line: line_t): boolean;
begin
  switch drop
  case ROW_WRITTEN:
    return !tag;
  case TAG_WRITTEN:
    return tag & target = copy & way = written_way;
  else
    return line = stored_line;
  end;
end;

procedure drop_in_flight(var lookup: lookup_t; drop: drop_t; copy: copy_t; way: way_t; line: line_t);
begin
  if lookup.full & lookup.repair then
    if covered(lookup.request.fault_tag, 0, lookup.request.fault_way, lookup.repair_line,
               drop, copy, way, line) then
      lookup.repair := false;
      undefine lookup.repair_line;
      undefine lookup.repair_word;
      undefine lookup.repair_data;
      undefine lookup.repair_row;
    end;
  end;
end;

procedure drop_repairs(drop: drop_t; copy: copy_t; way: way_t; line: line_t);
var index: 0..REPAIR_ENTRIES;
begin
  drop_in_flight(issued, drop, copy, way, line);
  drop_in_flight(compare, drop, copy, way, line);
  drop_in_flight(check, drop, copy, way, line);
  index := 0;
  while index < repair_count do
    if covered(repairs[index].tag, repairs[index].target, repairs[index].way, repairs[index].line,
               drop, copy, way, line) then
      remove_repair(index);
    else
      index := index + 1;
    end;
  end;
end;

-- refresh row images after a write into the row
procedure refresh_rows(copy: copy_t; way: way_t; value: beat_t);
begin
  for index := 0 to SB_ENTRIES-1 do
    if index < sb_count then
      sb[index].row[copy][way] := fresh(value);
    end;
  end;
  for index := 0 to REPAIR_ENTRIES-1 do
    if index < repair_count & !repairs[index].tag & repairs[index].target = copy then
      repairs[index].row[way] := fresh(value);
    end;
  end;
  if issued.full & issued.request.store then
    issued.row[copy][way] := fresh(value);
  end;
  if compare.full & compare.request.store then
    compare.row[copy][way] := fresh(value);
  end;
  if check.full & check.request.store then
    check.row[copy][way] := fresh(value);
  end;
  if copy = 0 then
    if issued.full & issued.repair & !issued.request.fault_tag then
      issued.repair_row[way] := fresh(value);
    end;
    if compare.full & compare.repair & !compare.request.fault_tag then
      compare.repair_row[way] := fresh(value);
    end;
    if check.full & check.repair & !check.request.fault_tag then
      check.repair_row[way] := fresh(value);
    end;
  end;
end;

-- macro writes

procedure write_beat(copy: copy_t; way: way_t; value: beat_t; row: row_t);
begin
  data[copy][way] := value;
  parity[copy] := row;
  parity[copy][way] := fresh(value);
  refresh_rows(copy, way, value);
end;

procedure write_tag(copy: copy_t; way: way_t; valid: boolean; dirty: boolean; line: line_t);
begin
  tags[copy][way].valid := valid;
  tags[copy][way].dirty := dirty;
  tags[copy][way].line := line;
  tags[copy][way].flipped := false;
  drop_repairs(TAG_WRITTEN, copy, way, 0);
end;

-- lookup read at the macro edge
function read_lookup(request: request_t): lookup_t;
var
  result: lookup_t;
  copy: copy_t;
begin
  copy := request.replay ? 1 : 0;
  result.full := true;
  result.stale := false;
  result.request := request;
  result.bad := false;
  result.bad_tag := false;
  result.hit := false;
  result.hit_bad := false;
  result.row[0] := parity[copy];
  result.row[1] := parity[copy];
  undefine result.bad_way;
  undefine result.way;
  undefine result.data;

  for way := WAYS-1 to 0 by -1 do
    if tags[copy][way].valid & !parity_good(copy, way) then
      result.bad := true;
      result.bad_tag := false;
      result.bad_way := way;
    end;
  end;
  for way := WAYS-1 to 0 by -1 do
    if tags[copy][way].flipped then
      result.bad := true;
      result.bad_tag := true;
      result.bad_way := way;
    end;
  end;

  for way: way_t do
    if tags[copy][way].valid & tags[copy][way].line = request.line then
      result.hit := true;
      result.way := way;
      result.data := data[copy][way];
    end;
  end;
  if !request.store then
    undefine result.row;
  end;

  if result.hit then
    result.hit_bad := !parity_good(copy, result.way);
  end;

  -- a repair read needs nothing but the repair
  if request.repair_only then
    undefine result.bad_tag;
    undefine result.bad_way;
    undefine result.hit;
    undefine result.hit_bad;
    undefine result.way;
    undefine result.data;
  end;

  -- a clean replay also reads what the repair of copy A needs
  result.repair := request.replay & !result.bad;
  if result.repair then
    assert !tags[1][request.fault_way].flipped & (request.fault_tag | parity_good(1, request.fault_way))
      "repair copies a bad beat or tag";
    result.repair_line := tags[1][request.fault_way].line;
    result.repair_word := tags[1][request.fault_way];
    result.repair_data := data[1][request.fault_way];
    result.repair_row := parity[1];
  else
    undefine result.repair_line;
    undefine result.repair_word;
    undefine result.repair_data;
    undefine result.repair_row;
  end;
  return result;
end;

-- repair of copy A from the replay's copy B
procedure queue_repair(lookup: lookup_t);
begin
  if repair_count = REPAIR_ENTRIES then
    return;
  end;
  repairs[repair_count].target := 0;
  repairs[repair_count].tag := lookup.request.fault_tag;
  repairs[repair_count].way := lookup.request.fault_way;
  repairs[repair_count].line := lookup.repair_line;
  if lookup.request.fault_tag then
    repairs[repair_count].word := lookup.repair_word;
    undefine repairs[repair_count].data;
    undefine repairs[repair_count].row;
  else
    undefine repairs[repair_count].word;
    repairs[repair_count].data := lookup.repair_data;
    repairs[repair_count].row := lookup.repair_row;
  end;
  repair_count := repair_count + 1;
end;

-- victim for a miss: an invalid way first, else the LRU way
function victim_allowed(way: way_t): boolean;
begin
  return !way_reserved(way) & !way_buffered(way);
end;

procedure allocate(line: line_t; var way: way_t; var done: boolean);
var entry: 0..MISS_ENTRIES;
begin
  done := false;
  entry := MISS_ENTRIES;
  for index := MISS_ENTRIES-1 to 0 by -1 do
    if !misses[index].full then
      entry := index;
    end;
  end;
  if entry = MISS_ENTRIES then
    return;
  end;

  if victim_allowed(0) & !tags[0][0].valid then
    way := 0;
  elsif victim_allowed(1) & !tags[0][1].valid then
    way := 1;
  elsif victim_allowed(lru) then
    way := lru;
  elsif victim_allowed(1 - lru) then
    way := 1 - lru;
  else
    return;
  end;

  -- evict a dirty victim, the agent takes it at once
  if tags[0][way].valid & tags[0][way].dirty then
    memory[tags[0][way].line] := data[0][way];
  end;

  misses[entry].full := true;
  misses[entry].line := line;
  misses[entry].way := way;
  misses[entry].arrived := false;
  misses[entry].data := memory[line];
  misses[entry].written[0] := false;
  misses[entry].written[1] := false;
  lru := 1 - way;
  done := true;
end;

-- check stage: retire the request or send it back
procedure retire(var cancel: boolean; var returned: request_t);
var
  request: request_t;
  cancelled: boolean;
  done: boolean;
  way: way_t;
  base: beat_t;
  known: mask_t;
  youngest: 0..SB_ENTRIES;
begin
  cancel := false;
  request := check.request;

  -- end a repair read, which has no response
  if request.repair_only then
    if check.repair & sb_count = 0 & stores_in_flight() = 0 then
      queue_repair(check);
    end;
    return;
  end;

  -- a load passes a data error in another way, a store needs its whole row
  if request.store then
    cancelled := check.bad;
  else
    cancelled := check.bad_tag | check.hit_bad;
  end;

  -- error: replay once from copy B, then answer with err
  if cancelled then
    if request.replay then
      assert request.store | check.bad_tag | check.hit_bad "load refused although its beat is good";
      retired[request.line] := request.sequence + 1;
      answered := answered + 1;
    else
      request.replay := true;
      request.fault_tag := check.bad_tag;
      request.fault_way := check.bad_way;
      returned := request;
      cancel := true;
    end;
    return;
  end;

  -- good copy after a replay: queue the repair of copy A
  if check.repair & !request.store & sb_count = 0 & stores_in_flight() = 0 then
    queue_repair(check);
  end;
  request.replay := false;
  undefine request.fault_tag;
  undefine request.fault_way;

  -- wait behind an open miss or an evicting way, or look up again after a fill
  if miss_on_line(request.line) | line_evicting(request.line) | check.stale then
    returned := request;
    cancel := true;
    return;
  end;

  -- miss: allocate, loads wait for the fill
  if !check.hit then
    allocate(request.line, way, done);
    if !done | !request.store then
      returned := request;
      cancel := true;
      return;
    end;
  else
    way := check.way;
    lru := 1 - way;
  end;

  assert request.sequence >= retired[request.line] "requests to one beat out of order";
  retired[request.line] := request.sequence + 1;

  -- load hit
  if !request.store then
    assert check.data = golden[request.line] "load returns a stale beat";
    assert !check.bad_tag & !check.hit_bad "load answered from a bad beat";
    answered := answered + 1;

    -- An answered load that found an error in another way goes back to read copy B
    -- once more for the repair. A replay that found one queues no repair.
    if check.bad & !check.request.replay then
      request.replay := true;
      request.repair_only := true;
      request.fault_tag := false;
      request.fault_way := check.bad_way;
      returned := request;
      cancel := true;
    end;
    return;
  end;

  -- store: merge into the youngest entry of the beat, else the looked-up beat
  assert sb_count < SB_ENTRIES "store buffer overflow";
  assert !check.bad "store merges into a bad row";
  youngest := SB_ENTRIES;
  for index := 0 to SB_ENTRIES-1 do
    if index < sb_count & sb[index].line = request.line then
      youngest := index;
    end;
  end;
  if youngest < SB_ENTRIES then
    base := sb[youngest].data;
    known := sb[youngest].known;
  elsif check.hit then
    base := check.data;
    for lane: lane_t do
      known[lane] := true;
    end;
  else
    for lane: lane_t do
      base[lane] := 0;
      known[lane] := false;
    end;
  end;
  for lane: lane_t do
    if request.mask[lane] then
      base[lane] := request.value;
      known[lane] := true;
      golden[request.line][lane] := request.value;
    end;
  end;
  sb[sb_count].line := request.line;
  sb[sb_count].way := way;
  sb[sb_count].data := base;
  sb[sb_count].known := known;
  sb[sb_count].waits_fill := miss_on_line(request.line);
  sb[sb_count].written[0] := false;
  sb[sb_count].written[1] := false;
  if sb_count > 0 then
    sb[sb_count].row := sb[sb_count-1].row;
  else
    sb[sb_count].row := check.row;
  end;
  sb_count := sb_count + 1;
  drop_repairs(ROW_WRITTEN, 0, way, 0);
  drop_repairs(LINE_STORED, 0, way, request.line);
  answered := answered + 1;
end;

-- issue conditions

function blocked(request: request_t): boolean;
begin
  if miss_on_line(request.line) | line_evicting(request.line) then
    return true;
  end;
  if request.store then
    return sb_count + stores_in_flight() >= SB_ENTRIES;
  end;
  return buffered(request.line) | store_in_flight(request.line);
end;

function in_flight(): 0..2;
begin
  return (compare.full ? 1 : 0) + (check.full ? 1 : 0);
end;

function arrival_ok(arrival: 0..ARRIVALS-1): boolean;
begin
  return arrival = 0 | (received < REQUESTS & rq_count + in_flight() < RQ_ENTRIES);
end;

function event_ok(event: 0..EVENTS-1): boolean;
begin
  if event = 0 then
    return true;
  end;
  if event <= MISS_ENTRIES then
    return misses[event-1].full & !misses[event-1].arrived;
  end;
  return upsets < UPSETS;
end;

procedure empty_lookup(var lookup: lookup_t);
begin
  undefine lookup;
  lookup.full := false;
end;

-- one clock cycle

ruleset arrival: 0..ARRIVALS-1 do
ruleset event: 0..EVENTS-1 do
rule "cycle"
  arrival_ok(arrival) & event_ok(event)
==>
var
  operation: array [copy_t] of operation_t;
  slot: array [copy_t] of 0..MISS_ENTRIES + SB_ENTRIES + REPAIR_ENTRIES;
  looking: boolean;
  cancel: boolean;
  returned: request_t;
  copy: copy_t;
  way: way_t;
  code: 0..LINES*3;
  kind: 0..2*WAYS*2;
begin
  -- choose what the macros of each copy do
  for target: copy_t do
    operation[target] := IDLE;
    slot[target] := 0;
  end;

  -- fill writes come first
  for target: copy_t do
    for index := MISS_ENTRIES-1 to 0 by -1 do
      if misses[index].full & misses[index].arrived & !misses[index].written[target] then
        operation[target] := FILL;
        slot[target] := index;
      end;
    end;
  end;

  -- later revision: a full enough repair queue goes ahead of lookups
  if REPAIR_FIRST_AT > 0 & repair_count >= REPAIR_FIRST_AT then
    if operation[repairs[0].target] = IDLE then
      operation[repairs[0].target] := REPAIR;
      slot[repairs[0].target] := 0;
    end;
  end;

  -- lookup of the oldest waiting request
  looking := false;
  if rq_count > 0 then
    copy := rq[0].replay ? 1 : 0;
    if operation[copy] = IDLE & !blocked(rq[0]) then
      operation[copy] := LOOKUP;
      looking := true;
    end;
  end;

  -- drains in age order, then repairs, in cycles left idle
  for target: copy_t do
    if operation[target] = IDLE then
      for index := SB_ENTRIES-1 to 0 by -1 do
        if index < sb_count & !sb[index].written[target] then
          slot[target] := index;
        end;
      end;
      if sb_count > 0 & !sb[slot[target]].written[target] & !sb[slot[target]].waits_fill then
        operation[target] := DRAIN;
      end;
    end;
    if operation[target] = IDLE then
      for index := REPAIR_ENTRIES-1 to 0 by -1 do
        if index < repair_count & repairs[index].target = target then
          operation[target] := REPAIR;
          slot[target] := index;
        end;
      end;
    end;
  end;

  -- read for the lookup
  if looking then
    issued := read_lookup(rq[0]);
    pop_front();
  else
    empty_lookup(issued);
  end;

  -- writes into the macros
  for target: copy_t do
    switch operation[target]
    case FILL:
      way := misses[slot[target]].way;
      write_beat(target, way, misses[slot[target]].data, parity[target]);
      write_tag(target, way, true, false, misses[slot[target]].line);
      drop_repairs(ROW_WRITTEN, target, way, 0);
      if issued.full & issued.request.line = misses[slot[target]].line then
        issued.stale := true;
      end;
      if compare.full & compare.request.line = misses[slot[target]].line then
        compare.stale := true;
      end;
      if check.full & check.request.line = misses[slot[target]].line then
        check.stale := true;
      end;
      misses[slot[target]].written[target] := true;
    case DRAIN:
      way := sb[slot[target]].way;
      assert tags[target][way].valid & tags[target][way].line = sb[slot[target]].line
        "drain into a way that holds another line";
      write_beat(target, way, sb[slot[target]].data, sb[slot[target]].row[target]);
      write_tag(target, way, true, true, sb[slot[target]].line);
      drop_repairs(ROW_WRITTEN, target, way, 0);
      sb[slot[target]].written[target] := true;
    case REPAIR:
      way := repairs[slot[target]].way;
      if repairs[slot[target]].tag then
        tags[target][way] := repairs[slot[target]].word;
      else
        assert tags[target][way].valid & tags[target][way].line = repairs[slot[target]].line
          "repair into a way that holds another line";
        write_beat(target, way, repairs[slot[target]].data, repairs[slot[target]].row);
      end;
      remove_repair(slot[target]);
    else
    end;
  end;

  -- filled misses close
  for index := 0 to MISS_ENTRIES-1 do
    if misses[index].full then
      if misses[index].written[0] & misses[index].written[1] then
        for entry := 0 to SB_ENTRIES-1 do
          if entry < sb_count & sb[entry].line = misses[index].line then
            for lane: lane_t do
              if !sb[entry].known[lane] then
                sb[entry].data[lane] := misses[index].data[lane];
                sb[entry].known[lane] := true;
              end;
            end;
            sb[entry].waits_fill := false;
          end;
        end;
        undefine misses[index];
        misses[index].full := false;
      end;
    end;
  end;

  -- check stage, a cancel sends younger lookups back behind it
  cancel := false;
  if check.full then
    retire(cancel, returned);
  end;
  if cancel then
    if looking then
      push_front(issued.request);
    end;
    if compare.full then
      push_front(compare.request);
    end;
    push_front(returned);
    empty_lookup(check);
    empty_lookup(compare);
  else
    check := compare;
    compare := issued;
  end;
  empty_lookup(issued);

  -- drained entries leave, unless a store to the beat still has to merge
  for index := SB_ENTRIES-1 to 0 by -1 do
    if index < sb_count then
      if sb[index].written[0] & sb[index].written[1] & stores_in_flight() = 0 then
        remove_entry(index);
      end;
    end;
  end;

  -- new request from the top
  if arrival > 0 then
    rq[rq_count].sequence := received;
    rq[rq_count].replay := false;
    rq[rq_count].repair_only := false;
    undefine rq[rq_count].fault_tag;
    undefine rq[rq_count].fault_way;
    if arrival <= LINES then
      rq[rq_count].store := false;
      rq[rq_count].line := arrival - 1;
      undefine rq[rq_count].mask;
      undefine rq[rq_count].value;
    else
      code := arrival - 1 - LINES;
      rq[rq_count].store := true;
      rq[rq_count].line := code / 3;
      for lane: lane_t do
        rq[rq_count].mask[lane] := (((code % 3 + 1) >> lane) & 1) = 1;
      end;
      rq[rq_count].value := received + 1;
    end;
    rq_count := rq_count + 1;
    received := received + 1;
  end;

  -- fill data from the agent, or a parity upset
  if event > 0 & event <= MISS_ENTRIES then
    misses[event-1].arrived := true;
  elsif event > MISS_ENTRIES then
    kind := event - 1 - MISS_ENTRIES;
    copy := kind / (WAYS * 2);
    way := (kind / 2) % WAYS;
    if kind % 2 = 1 then
      tags[copy][way].flipped := true;
    else
      parity[copy][way].flipped := !parity[copy][way].flipped;
    end;
    upsets := upsets + 1;
  end;
end;
end;
end;

startstate
var initial: beat_t;
begin
  for copy: copy_t do
    for way: way_t do
      tags[copy][way].valid := false;
      tags[copy][way].dirty := false;
      tags[copy][way].line := 0;
      tags[copy][way].flipped := false;
      for lane: lane_t do
        data[copy][way][lane] := 0;
      end;
      parity[copy][way] := fresh(data[copy][way]);
    end;
  end;
  lru := 0;
  undefine rq;
  rq_count := 0;
  empty_lookup(issued);
  empty_lookup(compare);
  empty_lookup(check);
  undefine sb;
  sb_count := 0;
  undefine repairs;
  repair_count := 0;
  for index := 0 to MISS_ENTRIES-1 do
    undefine misses[index];
    misses[index].full := false;
  end;
  for line: line_t do
    for lane: lane_t do
      memory[line][lane] := REQUESTS + 1 + line;
    end;
    golden[line] := memory[line];
    retired[line] := 0;
  end;
  received := 0;
  answered := 0;
  upsets := 0;
end;

-- properties

function settled(): boolean;
begin
  return rq_count = 0 & !compare.full & !check.full & sb_count = 0 & repair_count = 0
         & forall index: 0..MISS_ENTRIES-1 do !misses[index].full end;
end;

invariant "settled copies hold the newest data"
  settled() ->
    forall copy: copy_t do forall way: way_t do
      (tags[copy][way].valid & !tags[copy][way].flipped & parity_good(copy, way))
        -> data[copy][way] = golden[tags[copy][way].line]
    end end;

invariant "a clean or absent line matches memory"
  settled() ->
    forall line: line_t do
      (forall way: way_t do
         !(tags[0][way].valid & tags[0][way].line = line & tags[0][way].dirty)
       end) -> memory[line] = golden[line]
    end;

invariant "good tags agree"
  settled() ->
    forall way: way_t do
      (!tags[0][way].flipped & !tags[1][way].flipped) -> tags[0][way] = tags[1][way]
    end;

invariant "parity is stale only after an upset"
  forall copy: copy_t do forall way: way_t do
    tags[copy][way].valid -> parity[copy][way].value = data[copy][way]
  end end;

invariant "one way a line"
  forall copy: copy_t do
    !(tags[copy][0].valid & tags[copy][1].valid & tags[copy][0].line = tags[copy][1].line)
  end;

liveness "every request answered"
  received = REQUESTS & answered = REQUESTS;
