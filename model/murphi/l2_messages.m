-- Niter-L2 message model

const
  PORTS: 2;
  REQUESTS: 3;
  UPSETS: 2;
  RQ_ENTRIES: 2;
  SB_ENTRIES: 2;
  REPAIR_ENTRIES: 2;
  LANES: 2;

type
  port_t: 0..PORTS-1;
  copy_t: 0..1;
  lane_t: 0..LANES-1;
  version_t: 0..REQUESTS;
  request_count_t: 0..REQUESTS;
  mask_code_t: 1..3;
  beat_t: array [lane_t] of version_t;
  mask_t: array [lane_t] of boolean;

  request_t: record
    store: boolean;
    port: port_t;
    mask: mask_t;
    version: version_t;
    replay: boolean;
  end;

  copy_state_t: record
    valid: boolean;
    dirty: boolean;
    tag_good: boolean;
    data_good: boolean;
    data: beat_t;
  end;

  entry_t: record
    data: beat_t;
    known: mask_t;
    waits_fill: boolean;
    written: array [copy_t] of boolean;
  end;

  repair_t: record
    target: copy_t;
    tag: boolean;
    valid: boolean;
    dirty: boolean;
    data: beat_t;
  end;

  beat_message_t: record
    full: boolean;
    data: beat_t;
  end;

var
  -- ports and request channels
  channel: array [port_t] of record full: boolean; request: request_t; end;
  sent: request_count_t;
  next_version: version_t;
  open_requests: array [port_t] of request_count_t;

  -- slice
  rq: array [0..RQ_ENTRIES-1] of request_t;
  rq_count: 0..RQ_ENTRIES;
  copies: array [copy_t] of copy_state_t;
  sb: array [0..SB_ENTRIES-1] of entry_t;
  sb_count: 0..SB_ENTRIES;
  repairs: array [0..REPAIR_ENTRIES-1] of repair_t;
  repair_count: 0..REPAIR_ENTRIES;
  miss_open: boolean;
  miss_sent: boolean;

  -- memory channel and agent
  miss_channel: boolean;
  fill_channel: beat_message_t;
  evict_channel: beat_message_t;
  agent_owes: boolean;
  agent_data: beat_t;
  memory: beat_t;

  -- checking
  golden: beat_t;
  upsets: 0..UPSETS;

-- common steps

function all_known(mask: mask_t): boolean;
begin
  for lane: lane_t do
    if !mask[lane] then
      return false;
    end;
  end;
  return true;
end;

function settled(): boolean;
begin
  return sb_count = 0 & repair_count = 0 & !miss_open & !miss_channel
         & !fill_channel.full & !evict_channel.full & !agent_owes;
end;

procedure respond(port: port_t);
begin
  assert open_requests[port] > 0 "response without a request";
  open_requests[port] := open_requests[port] - 1;
end;

procedure pop_request();
begin
  for index := 0 to RQ_ENTRIES-2 do
    rq[index] := rq[index+1];
  end;
  undefine rq[RQ_ENTRIES-1];
  rq_count := rq_count - 1;
end;

procedure pop_entry();
begin
  for index := 0 to SB_ENTRIES-2 do
    sb[index] := sb[index+1];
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

-- drop data repairs, or tag repairs of one copy
procedure drop_repairs(tag: boolean; target: copy_t; any_copy: boolean);
var index: 0..REPAIR_ENTRIES;
begin
  index := 0;
  while index < repair_count do
    if repairs[index].tag = tag & (any_copy | repairs[index].target = target) then
      remove_repair(index);
    else
      index := index + 1;
    end;
  end;
end;

procedure queue_repair(tag: boolean);
begin
  if repair_count < REPAIR_ENTRIES then
    repairs[repair_count].target := 0;
    repairs[repair_count].tag := tag;
    repairs[repair_count].valid := copies[1].valid;
    repairs[repair_count].dirty := copies[1].dirty;
    if tag then
      undefine repairs[repair_count].data;
    else
      repairs[repair_count].data := copies[1].data;
    end;
    repair_count := repair_count + 1;
  end;
end;

procedure write_tag(target: copy_t; valid: boolean; dirty: boolean);
begin
  copies[target].valid := valid;
  copies[target].dirty := dirty;
  copies[target].tag_good := true;
  drop_repairs(true, target, false);
end;

-- requester ports

ruleset port: port_t; store: boolean; code: mask_code_t do
  rule "send"
    sent < REQUESTS & !channel[port].full & (store | code = 3)
  ==>
  begin
    channel[port].full := true;
    channel[port].request.store := store;
    channel[port].request.port := port;
    channel[port].request.replay := false;
    if store then
      next_version := next_version + 1;
      channel[port].request.version := next_version;
      for lane: lane_t do
        channel[port].request.mask[lane] := ((code >> lane) & 1) = 1;
      end;
    else
      undefine channel[port].request.version;
      undefine channel[port].request.mask;
    end;
    sent := sent + 1;
    open_requests[port] := open_requests[port] + 1;
  end;
end;

ruleset port: port_t do
  rule "receive"
    channel[port].full & rq_count < RQ_ENTRIES
  ==>
  begin
    rq[rq_count] := channel[port].request;
    rq_count := rq_count + 1;
    channel[port].full := false;
    undefine channel[port].request;
  end;
end;

-- lookup of the oldest request, replay from copy B

rule "lookup"
  rq_count > 0 & !miss_open & !(!rq[0].store & sb_count > 0)
==>
var
  source: copy_t;
  tag_bad: boolean;
  data_bad: boolean;
  base: beat_t;
  known: mask_t;
begin
  source := rq[0].replay ? 1 : 0;
  tag_bad := !copies[source].tag_good;
  data_bad := copies[source].valid & !copies[source].data_good;

  -- error: replay once, then answer with err
  if tag_bad | data_bad then
    if rq[0].replay then
      respond(rq[0].port);
      pop_request();
    else
      rq[0].replay := true;
    end;
    return;
  end;

  -- good copy found after a replay: repair copy A
  if rq[0].replay & !rq[0].store & sb_count = 0 then
    if !copies[0].tag_good then
      queue_repair(true);
    elsif copies[1].valid then
      queue_repair(false);
    end;
  end;

  -- miss: loads wait for the fill, stores wait in the store buffer
  if !copies[source].valid then
    miss_open := true;
    rq[0].replay := false;
    if !rq[0].store then
      return;
    end;
  end;

  -- load hit
  if !rq[0].store then
    assert copies[source].data = golden "load returns a stale beat";
    respond(rq[0].port);
    pop_request();
    return;
  end;

  -- store: merge into the youngest entry, else the looked-up beat
  if sb_count = SB_ENTRIES then
    return;
  end;
  if sb_count > 0 then
    base := sb[sb_count-1].data;
    known := sb[sb_count-1].known;
  elsif copies[source].valid then
    base := copies[source].data;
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
    if rq[0].mask[lane] then
      base[lane] := rq[0].version;
      known[lane] := true;
      golden[lane] := rq[0].version;
    end;
  end;
  sb[sb_count].data := base;
  sb[sb_count].known := known;
  sb[sb_count].waits_fill := miss_open;
  sb[sb_count].written[0] := false;
  sb[sb_count].written[1] := false;
  sb_count := sb_count + 1;
  drop_repairs(false, 0, true);
  drop_repairs(true, 0, true);
  respond(rq[0].port);
  pop_request();
end;

-- store buffer drain, each copy on its own, oldest entry first

ruleset target: copy_t do
  rule "drain"
    exists index: 0..SB_ENTRIES-1 do
      index < sb_count & !sb[index].written[target]
    end
  ==>
  var
    position: 0..SB_ENTRIES-1;
  begin
    position := 0;
    while sb[position].written[target] do
      position := position + 1;
    end;
    if !sb[position].waits_fill then
      assert all_known(sb[position].known) "drain of a partial beat";
      assert copies[target].valid "drain into an invalid line";
      copies[target].data := sb[position].data;
      copies[target].data_good := true;
      write_tag(target, true, true);
      sb[position].written[target] := true;
      if sb[0].written[0] & sb[0].written[1] then
        pop_entry();
      end;
    end;
  end;
end;

-- repair write into the bad copy

rule "repair"
  repair_count > 0
==>
begin
  if repairs[0].tag then
    copies[repairs[0].target].valid := repairs[0].valid;
    copies[repairs[0].target].dirty := repairs[0].dirty;
    copies[repairs[0].target].tag_good := true;
  else
    assert copies[repairs[0].target].valid "data repair into an invalid line";
    copies[repairs[0].target].data := repairs[0].data;
    copies[repairs[0].target].data_good := true;
  end;
  remove_repair(0);
end;

-- replacement by a miss to another line of the set

rule "replace"
  !miss_open & sb_count = 0 & !evict_channel.full
  & copies[0].valid & copies[1].valid
  & (copies[0].tag_good | copies[1].tag_good)
==>
var
  good: copy_t;
begin
  good := copies[0].tag_good ? 0 : 1;
  if copies[good].dirty then
    evict_channel.full := true;
    evict_channel.data := copies[copies[0].data_good ? 0 : 1].data;
  end;
  for target: copy_t do
    write_tag(target, false, false);
  end;
  drop_repairs(false, 0, true);
end;

-- miss request, held back while an evict of the line is not taken

rule "send miss"
  miss_open & !miss_sent & !evict_channel.full
==>
begin
  miss_channel := true;
  miss_sent := true;
end;

-- memory agent

rule "agent takes miss"
  miss_channel
==>
begin
  assert !agent_owes "second miss for one line";
  miss_channel := false;
  agent_owes := true;
  agent_data := memory;
end;

rule "agent takes evict"
  evict_channel.full
==>
begin
  memory := evict_channel.data;
  evict_channel.full := false;
  undefine evict_channel.data;
end;

rule "agent sends fill"
  agent_owes & !fill_channel.full
==>
begin
  fill_channel.full := true;
  fill_channel.data := agent_data;
  agent_owes := false;
  undefine agent_data;
end;

-- fill into both copies

rule "fill"
  fill_channel.full
==>
begin
  assert miss_open & miss_sent "fill without a miss";
  for target: copy_t do
    copies[target].data := fill_channel.data;
    copies[target].data_good := true;
    write_tag(target, true, false);
  end;
  for index := 0 to SB_ENTRIES-1 do
    if index < sb_count then
      for lane: lane_t do
        if !sb[index].known[lane] then
          sb[index].data[lane] := fill_channel.data[lane];
          sb[index].known[lane] := true;
        end;
      end;
      sb[index].waits_fill := false;
    end;
  end;
  drop_repairs(false, 0, true);
  miss_open := false;
  miss_sent := false;
  fill_channel.full := false;
  undefine fill_channel.data;
end;

-- parity upsets

ruleset target: copy_t; tag: boolean do
  rule "upset"
    upsets < UPSETS & (tag | copies[target].valid)
  ==>
  begin
    if tag then
      copies[target].tag_good := false;
    else
      copies[target].data_good := false;
    end;
    upsets := upsets + 1;
  end;
end;

startstate
begin
  for port: port_t do
    channel[port].full := false;
    undefine channel[port].request;
    open_requests[port] := 0;
  end;
  sent := 0;
  next_version := 0;
  undefine rq;
  rq_count := 0;
  for target: copy_t do
    copies[target].valid := false;
    copies[target].dirty := false;
    copies[target].tag_good := true;
    copies[target].data_good := true;
    for lane: lane_t do
      copies[target].data[lane] := 0;
    end;
  end;
  undefine sb;
  sb_count := 0;
  undefine repairs;
  repair_count := 0;
  miss_open := false;
  miss_sent := false;
  miss_channel := false;
  fill_channel.full := false;
  undefine fill_channel.data;
  evict_channel.full := false;
  undefine evict_channel.data;
  agent_owes := false;
  undefine agent_data;
  for lane: lane_t do
    memory[lane] := 0;
    golden[lane] := 0;
  end;
  upsets := 0;
end;

-- properties

invariant "settled copies hold the newest data"
  settled() ->
    forall target: copy_t do
      (copies[target].valid & copies[target].data_good & copies[target].tag_good)
        -> copies[target].data = golden
    end;

invariant "settled memory holds the newest data"
  settled() & !copies[0].valid & !copies[1].valid -> memory = golden;

invariant "a clean line matches memory"
  settled() ->
    forall target: copy_t do
      (copies[target].valid & copies[target].tag_good & !copies[target].dirty
        & copies[target].data_good)
        -> memory = golden
    end;

invariant "good tags agree"
  (repair_count = 0 & sb_count = 0 & copies[0].tag_good & copies[1].tag_good)
    -> (copies[0].valid = copies[1].valid & copies[0].dirty = copies[1].dirty);

liveness "every request answered"
  sent = REQUESTS & open_requests[0] = 0 & open_requests[1] = 0 & rq_count = 0;
