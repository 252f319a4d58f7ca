const
  LANES: 1;
  PORTS: 2;
  TAGS: 1;
  ENTRIES: 2;
  DEPTH: 2;
  WAYS: 2;

type
  lane_t: 0..LANES - 1;
  page_t: 0..1;
  port_t: 0..PORTS - 1;
  tag_t: 0..TAGS - 1;
  entry_t: scalarset(ENTRIES);
  way_t: 0..WAYS - 1;
  stage_t: 0..3;
  depth_t: 0..DEPTH - 1;
  -- internal operations that the miss queue and walker interface offer
  pick_t: enum { FillOp, CompletionOp, ReplayOp };

  -- what the miss queue does with a miss FIFO head: keep it for want of an
  -- entry, answer it by the fill in progress, let it wait for a walk of its
  -- 2 MiB region, replay it, or walk it
  outcome_t: enum { Stay, Answer, Follow, Replay, Walk };

  size_t: enum { Small, Large, Fault };
  kind_t: enum { Lookup, Fill, Completion };

  -- stage 0 is the issue register (edge I), stage 3 the result register
  op_t: record
    valid: boolean;
    kind: kind_t;
    page: page_t;
    port: port_t;
    tag: tag_t;
    seen: boolean;
    size: size_t;
    hit: boolean;
    way: way_t;
  end;

  miss_t: record
    page: page_t;
    port: port_t;
    tag: tag_t;
    seen: boolean;
  end;

  line_t: record
    valid: boolean;
    page: page_t;
  end;

  lane_rec_t: record
    stage: array[stage_t] of op_t;
    small: array[way_t] of line_t;
    large: array[way_t] of boolean;
    fifo: array[depth_t] of miss_t;
    count: 0..DEPTH;
    pointer: port_t;
  end;

  entry_state_t: enum { Free, Pending, Walking, Waiting, Answered, Zombie };

  -- out: the entry's walk is not answered yet
  entry_rec_t: record
    state: entry_state_t;
    page: page_t;
    port: port_t;
    tag: tag_t;
    target: entry_t;
    out: boolean;
  end;

  parked_t: record
    valid: boolean;
    page: page_t;
    port: port_t;
    tag: tag_t;
  end;

  request_state_t: enum { Unused, Flight, Responded };

  -- ghost: written, a covering fill was written while the lookup was in a
  -- lane or a miss FIFO; taken, a covering fill arrived meanwhile
  request_rec_t: record
    state: request_state_t;
    page: page_t;
    written: boolean;
    taken: boolean;
  end;

  head_rec_t: record
    valid: boolean;
    tag: tag_t;
  end;

  fill_rec_t: record
    active: boolean;
    page: page_t;
    size: size_t;
    issued: boolean;
    open: boolean;
  end;

  packet_t: record
    valid: boolean;
    entry: entry_t;
    page: page_t;
    size: size_t;
  end;

  walk_message_t: record
    valid: boolean;
    entry: entry_t;
    page: page_t;
  end;

  walk_rec_t: record
    out: boolean;
    page: page_t;
  end;

var
  lanes: array[lane_t] of lane_rec_t;
  entries: array[entry_t] of entry_rec_t;
  requests: array[port_t] of array[tag_t] of request_rec_t;
  heads: array[port_t] of head_rec_t;
  fill: fill_rec_t;
  parked: parked_t;
  packet: packet_t;
  walk_request: walk_message_t;
  walker: array[entry_t] of walk_rec_t;
  frozen: boolean;
  rest: boolean;

-- with one lane both pages share its 2 MiB region; with two, page b is
-- alone in lane b
function bank(p: page_t): lane_t;
begin
  if LANES = 1 then
    return 0;
  else
    return p;
  end;
end;

function covers(size: size_t; filled: page_t; p: page_t): boolean;
begin
  if size = Large then
    return bank(filled) = bank(p);
  else
    return filled = p;
  end;
end;

function array_hit(b: lane_t; p: page_t): boolean;
begin
  return lanes[b].large[0] | lanes[b].large[1]
       | exists w: way_t do lanes[b].small[w].valid & lanes[b].small[w].page = p end;
end;

function lookups_in_flight(b: lane_t): 0..4;
var
  n: 0..4;
begin
  n := 0;
  for i: stage_t do
    if lanes[b].stage[i].valid then
      if lanes[b].stage[i].kind = Lookup then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function room(b: lane_t): boolean;
begin
  return lanes[b].count + lookups_in_flight(b) < DEPTH;
end;

-- the two cycles after a fill issue nothing into its lane
function bubble(b: lane_t): boolean;
begin
  return (lanes[b].stage[0].valid & lanes[b].stage[0].kind = Fill)
       | (lanes[b].stage[1].valid & lanes[b].stage[1].kind = Fill);
end;

function walk_live(e: entry_t): boolean;
begin
  return entries[e].state = Pending | entries[e].state = Walking;
end;

function leads(t: entry_t; p: page_t): boolean;
begin
  return walk_live(t) & bank(entries[t].page) = bank(p);
end;

-- a way of the same page, else an invalid way; with two pages a lane never
-- needs the pseudo-LRU victim
function victim(b: lane_t; size: size_t; p: page_t): way_t;
begin
  if size = Large then
    if lanes[b].large[1] & !lanes[b].large[0] then
      return 1;
    end;
    return 0;
  end;
  for w: way_t do
    if lanes[b].small[w].valid & lanes[b].small[w].page = p then
      return w;
    end;
  end;
  for w: way_t do
    if !lanes[b].small[w].valid then
      return w;
    end;
  end;
  error "set full";
  return 0;
end;

procedure release(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := Free;
  entries[e].out := false;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

-- a waiting entry whose walk ended without answering it walks on its own
procedure settle();
begin
  for e: entry_t do
    if entries[e].state = Waiting then
      if !walk_live(entries[e].target) then
        undefine entries[e].target;
        entries[e].state := Pending;
      end;
    end;
  end;
end;

procedure respond(port: port_t; tag: tag_t; var responses: array[port_t] of 0..2);
begin
  assert requests[port][tag].state = Flight "request answered twice";
  requests[port][tag].state := Responded;
  responses[port] := responses[port] + 1;
end;

function miss_outcome(source: lane_t): outcome_t;
var
  outcome: outcome_t;
begin
  if lanes[source].count = 0 then
    return Stay;
  end;
  alias head: lanes[source].fifo[0] do
    if fill.active & fill.open & covers(fill.size, fill.page, head.page) then
      outcome := Answer;
    elsif exists t: entry_t do leads(t, head.page) end then
      outcome := Follow;
    elsif head.seen then
      -- one replay waits at a time, in the parked register
      if parked.valid then
        return Stay;
      end;
      return Replay;
    else
      outcome := Walk;
    end;
  end;
  if !exists e: entry_t do entries[e].state = Free end then
    return Stay;
  end;
  return outcome;
end;

-- a replay needs room in its lane, and a completion in the lane goes first
function offered(b: lane_t; k: pick_t; completion: boolean; source: lane_t): boolean;
begin
  switch k
  case FillOp:
    return fill.active & !fill.issued & bank(fill.page) = b;
  case CompletionOp:
    return completion;
  case ReplayOp:
    return room(b) & !completion
         & ((parked.valid & bank(parked.page) = b)
            | (source = b & miss_outcome(source) = Replay));
  end;
end;

function good_pick(b: lane_t; k: pick_t; completion: boolean; source: lane_t): boolean;
begin
  return offered(b, k, completion, source)
       | (k = FillOp & !exists j: pick_t do offered(b, j, completion, source) end);
end;

-- one clock edge; completion names the entry whose completion the walker
-- interface offers this cycle, source the lane whose miss FIFO head the
-- miss queue takes, pick the internal operation that each lane prefers
procedure tick(completion: boolean; answered: entry_t; source: lane_t; pick: array[lane_t] of pick_t);
var
  responses: array[port_t] of 0..2;
  written: array[lane_t] of boolean;
  any_written: boolean;
  writer: op_t;
  head: miss_t;
  outcome: outcome_t;
  replayed: miss_t;
  free: entry_t;
  target: entry_t;
  replay: boolean;
  offer: array[lane_t] of array[pick_t] of boolean;
  internal: array[lane_t] of op_t;
  issued: array[lane_t] of op_t;
  blocked: array[port_t] of boolean;
  chosen: pick_t;
  found: boolean;
  candidate: port_t;
  push: array[lane_t] of boolean;
  pushed: array[lane_t] of miss_t;
  pop: boolean;
  take: boolean;
  finished: boolean;
begin
  for p: port_t do
    responses[p] := 0;
    blocked[p] := false;
  end;

  -- fills writing at this edge, from the result register
  any_written := false;
  undefine writer;
  for b: lane_t do
    written[b] := lanes[b].stage[3].valid & lanes[b].stage[3].kind = Fill;
    if written[b] then
      any_written := true;
      writer := lanes[b].stage[3];
    end;
  end;

  -- ghost: lookups in flight when a covering fill is written
  if any_written then
    for b: lane_t do
      for i: stage_t do
        alias op: lanes[b].stage[i] do
          if op.valid & op.kind = Lookup then
            if covers(writer.size, writer.page, op.page) then
              requests[op.port][op.tag].written := true;
            end;
          end;
        end;
      end;
      for d: depth_t do
        if d < lanes[b].count then
          alias m: lanes[b].fifo[d] do
            if covers(writer.size, writer.page, m.page) then
              requests[m.port][m.tag].written := true;
            end;
          end;
        end;
      end;
    end;
    if parked.valid then
      if covers(writer.size, writer.page, parked.page) then
        requests[parked.port][parked.tag].written := true;
      end;
    end;
  end;

  -- miss queue: one miss FIFO head a cycle, matched and allocated at once
  outcome := miss_outcome(source);
  replay := false;
  undefine free;
  undefine target;
  undefine head;
  if lanes[source].count > 0 then
    head := lanes[source].fifo[0];
    for e: entry_t do
      if entries[e].state = Free then
        free := e;
      end;
    end;
    for t: entry_t do
      if leads(t, head.page) then
        target := t;
      end;
    end;
  end;
  undefine replayed;
  if parked.valid then
    replayed.page := parked.page;
    replayed.port := parked.port;
    replayed.tag := parked.tag;
  elsif outcome = Replay then
    replayed := head;
  end;

  for b: lane_t do
    for k: pick_t do
      offer[b][k] := offered(b, k, completion & bank(entries[answered].page) = b, source);
    end;
    clear_op(internal[b]);
    clear_op(issued[b]);
  end;

  -- one completion or replay for a port a cycle, over all lanes
  for b: lane_t do
    if !bubble(b) then
      if offer[b][CompletionOp] & blocked[entries[answered].port] then
        offer[b][CompletionOp] := false;
      end;
      if offer[b][ReplayOp] & blocked[replayed.port] then
        offer[b][ReplayOp] := false;
      end;
      chosen := pick[b];
      if !offer[b][chosen] then
        for k: pick_t do
          if offer[b][k] then
            chosen := k;
          end;
        end;
      end;
      if offer[b][chosen] then
        internal[b].valid := true;
        switch chosen
        case FillOp:
          internal[b].kind := Fill;
          internal[b].page := fill.page;
          internal[b].size := fill.size;
        case CompletionOp:
          internal[b].kind := Completion;
          internal[b].page := entries[answered].page;
          internal[b].port := entries[answered].port;
          internal[b].tag := entries[answered].tag;
        case ReplayOp:
          internal[b].kind := Lookup;
          internal[b].page := replayed.page;
          internal[b].port := replayed.port;
          internal[b].tag := replayed.tag;
          internal[b].seen := false;
          replay := true;
        end;
        issued[b] := internal[b];
        if chosen != FillOp then
          blocked[internal[b].port] := true;
        end;
      end;
    end;
  end;

  -- port heads, one round-robin arbiter a lane
  for b: lane_t do
    if !bubble(b) & !internal[b].valid & room(b)
       & !(parked.valid & bank(parked.page) = b) then
      found := false;
      for step: port_t do
        if !found then
          candidate := (lanes[b].pointer + 1 + step) % PORTS;
          if heads[candidate].valid & !blocked[candidate] then
            if bank(requests[candidate][heads[candidate].tag].page) = b then
              found := true;
              issued[b].valid := true;
              issued[b].kind := Lookup;
              issued[b].page := requests[candidate][heads[candidate].tag].page;
              issued[b].port := candidate;
              issued[b].tag := heads[candidate].tag;
              issued[b].seen := false;
              lanes[b].pointer := candidate;
            end;
          end;
        end;
      end;
    end;
  end;

  -- result register to the merge: responses and miss pushes
  for b: lane_t do
    push[b] := false;
    undefine pushed[b];
    alias op: lanes[b].stage[3] do
      if op.valid then
        switch op.kind
        case Lookup:
          if op.hit then
            respond(op.port, op.tag, responses);
          else
            push[b] := true;
            pushed[b].page := op.page;
            pushed[b].port := op.port;
            pushed[b].tag := op.tag;
            pushed[b].seen := op.seen | any_written;
          end;
        case Completion:
          respond(op.port, op.tag, responses);
        case Fill:
          -- a fill writes its way chosen by its own probe
          if op.size = Large then
            lanes[b].large[op.way] := true;
          else
            lanes[b].small[op.way].valid := true;
            lanes[b].small[op.way].page := op.page;
          end;
        end;
      end;
    end;
  end;
  for p: port_t do
    assert responses[p] <= 1 "two responses for one port in one cycle";
  end;

  -- miss queue outcome at this edge
  -- a replay that is not issued waits in the parked register
  pop := outcome = Answer | outcome = Follow | outcome = Walk | outcome = Replay;
  if parked.valid & replay then
    undefine parked;
    parked.valid := false;
  elsif outcome = Replay & !replay then
    parked.valid := true;
    parked.page := head.page;
    parked.port := head.port;
    parked.tag := head.tag;
  end;
  switch outcome
  case Answer:
    entries[free].state := Answered;
  case Follow:
    entries[free].state := Waiting;
    entries[free].target := target;
  case Walk:
    assert !requests[head.port][head.tag].written
      "lookup in flight when a fill was written sends a second walk";
    assert !requests[head.port][head.tag].taken
      "lookup in flight when its fill arrived sends a walk";
    entries[free].state := Pending;
  else
  end;
  if outcome = Answer | outcome = Follow | outcome = Walk then
    entries[free].page := head.page;
    entries[free].port := head.port;
    entries[free].tag := head.tag;
  end;

  -- completions leave the miss queue as they are issued
  for b: lane_t do
    if internal[b].valid & internal[b].kind = Completion then
      if entries[answered].out then
        entries[answered].state := Zombie;
      else
        release(answered);
      end;
    end;
    if internal[b].valid & internal[b].kind = Fill then
      fill.issued := true;
    end;
  end;
  if any_written then
    fill.open := false;
  end;

  -- a zombie's fill is dropped; any other is taken when the last is done
  if packet.valid & entries[packet.entry].state = Zombie then
    release(packet.entry);
    undefine packet;
    packet.valid := false;
  end;
  take := packet.valid & !fill.active;
  if take then
    assert entries[packet.entry].state = Walking "fill without a walk";
    entries[packet.entry].out := false;
    for b: lane_t do
      for i: stage_t do
        alias op: lanes[b].stage[i] do
          if op.valid & op.kind = Lookup then
            if covers(packet.size, packet.page, op.page) & packet.size != Fault then
              requests[op.port][op.tag].taken := true;
            end;
          end;
        end;
      end;
      for d: depth_t do
        if d < lanes[b].count then
          alias m: lanes[b].fifo[d] do
            if covers(packet.size, packet.page, m.page) & packet.size != Fault then
              requests[m.port][m.tag].taken := true;
            end;
          end;
        end;
      end;
    end;
    if parked.valid then
      if covers(packet.size, packet.page, parked.page) & packet.size != Fault then
        requests[parked.port][parked.tag].taken := true;
      end;
    end;
    for e: entry_t do
      if entries[e].state = Pending | entries[e].state = Walking | entries[e].state = Waiting then
        if covers(packet.size, packet.page, entries[e].page) then
          entries[e].state := Answered;
          undefine entries[e].target;
        end;
      end;
    end;
    fill.active := true;
    fill.page := packet.page;
    fill.size := packet.size;
    fill.issued := packet.size = Fault;
    fill.open := true;
    undefine packet;
    packet.valid := false;
  end;
  settle();

  -- a fill is done when it is written and every answer is sent; until it
  -- is written, a miss that it covers is answered by it
  finished := fill.active & fill.issued & (fill.size = Fault | !fill.open)
            & !exists e: entry_t do entries[e].state = Answered end;
  if finished then
    undefine fill;
    fill.active := false;
  end;

  -- lane registers move on; the probe is at the SRAM address edge
  for b: lane_t do
    alias op: lanes[b].stage[1] do
      if op.valid then
        assert !written[b] "SRAM read and write at one edge";
        switch op.kind
        case Lookup:
          op.hit := array_hit(b, op.page);
        case Fill:
          op.way := victim(b, op.size, op.page);
        else
        end;
      end;
    end;
    lanes[b].stage[3] := lanes[b].stage[2];
    lanes[b].stage[2] := lanes[b].stage[1];
    lanes[b].stage[1] := lanes[b].stage[0];
    lanes[b].stage[0] := issued[b];
    if any_written then
      for i: stage_t do
        if i > 0 & lanes[b].stage[i].valid then
          if lanes[b].stage[i].kind = Lookup then
            lanes[b].stage[i].seen := true;
          end;
        end;
      end;
    end;
  end;

  -- miss FIFOs: pop the head taken, mark, push the new misses
  for b: lane_t do
    if pop & b = source then
      for d: depth_t do
        if d < DEPTH - 1 then
          lanes[b].fifo[d] := lanes[b].fifo[d + 1];
        end;
      end;
      undefine lanes[b].fifo[DEPTH - 1];
      lanes[b].count := lanes[b].count - 1;
    end;
    if any_written then
      for d: depth_t do
        if d < lanes[b].count then
          if covers(writer.size, writer.page, lanes[b].fifo[d].page) then
            lanes[b].fifo[d].seen := true;
          end;
        end;
      end;
    end;
    if push[b] then
      assert lanes[b].count < DEPTH "miss FIFO overflow";
      lanes[b].fifo[lanes[b].count] := pushed[b];
      lanes[b].count := lanes[b].count + 1;
    end;
  end;

  -- port heads leave when issued
  for b: lane_t do
    if issued[b].valid & !internal[b].valid then
      heads[issued[b].port].valid := false;
      undefine heads[issued[b].port].tag;
    end;
  end;
end;

procedure start();
begin
  for b: lane_t do
    for i: stage_t do
      clear_op(lanes[b].stage[i]);
    end;
    for w: way_t do
      undefine lanes[b].small[w];
      lanes[b].small[w].valid := false;
      lanes[b].large[w] := false;
    end;
    undefine lanes[b].fifo;
    lanes[b].count := 0;
    lanes[b].pointer := 0;
  end;
  for e: entry_t do
    release(e);
    undefine walker[e];
    walker[e].out := false;
  end;
  for p: port_t do
    for t: tag_t do
      undefine requests[p][t];
      requests[p][t].state := Unused;
    end;
    undefine heads[p];
    heads[p].valid := false;
  end;
  undefine fill;
  fill.active := false;
  undefine parked;
  parked.valid := false;
  undefine packet;
  packet.valid := false;
  undefine walk_request;
  walk_request.valid := false;
  frozen := false;
  rest := false;
end;

startstate
begin
  start();
end;

-- clock

ruleset answered: entry_t; source: lane_t; pick0: pick_t; pick1: pick_t do
  rule "clock edge with a completion"
    entries[answered].state = Answered & (LANES = 2 | pick1 = FillOp)
    & good_pick(0, pick0, bank(entries[answered].page) = 0, source)
    & (LANES = 1 | good_pick(LANES - 1, pick1, bank(entries[answered].page) = LANES - 1, source))
  ==>
  var
    pick: array[lane_t] of pick_t;
  begin
    for b: lane_t do
      pick[b] := (b = 0 ? pick0 : pick1);
    end;
    tick(true, answered, source, pick);
  end;
end;

ruleset source: lane_t; pick0: pick_t; pick1: pick_t do
  rule "clock edge"
    !(exists e: entry_t do entries[e].state = Answered end) & (LANES = 2 | pick1 = FillOp)
    & good_pick(0, pick0, false, source)
    & (LANES = 1 | good_pick(LANES - 1, pick1, false, source))
  ==>
  var
    pick: array[lane_t] of pick_t;
    none: entry_t;
  begin
    for b: lane_t do
      pick[b] := (b = 0 ? pick0 : pick1);
    end;
    undefine none;
    tick(false, none, source, pick);
  end;
end;

-- cores

ruleset p: port_t; t: tag_t; page: page_t do
  rule "core sends request"
    !frozen & !heads[p].valid & requests[p][t].state = Unused
  ==>
  begin
    heads[p].valid := true;
    heads[p].tag := t;
    requests[p][t].state := Flight;
    requests[p][t].page := page;
    requests[p][t].written := false;
    requests[p][t].taken := false;
  end;
end;

ruleset p: port_t; t: tag_t do
  rule "core takes response"
    requests[p][t].state = Responded
  ==>
  begin
    undefine requests[p][t];
    requests[p][t].state := Unused;
  end;
end;

-- walker

ruleset e: entry_t do
  rule "miss queue sends walk"
    entries[e].state = Pending & !walk_request.valid
  ==>
  begin
    entries[e].state := Walking;
    entries[e].out := true;
    walk_request.valid := true;
    walk_request.entry := e;
    walk_request.page := entries[e].page;
  end;
end;

rule "walker takes walk"
  walk_request.valid
==>
begin
  assert !walker[walk_request.entry].out "second walk for one entry";
  walker[walk_request.entry].out := true;
  walker[walk_request.entry].page := walk_request.page;
  undefine walk_request;
  walk_request.valid := false;
end;

ruleset e: entry_t; size: size_t do
  rule "walker sends fill"
    walker[e].out & !packet.valid
  ==>
  begin
    packet.valid := true;
    packet.entry := e;
    packet.page := walker[e].page;
    packet.size := size;
    undefine walker[e];
    walker[e].out := false;
  end;
end;

-- deadlock: once the cores stop sending, every request must be answered
rule "cores stop sending"
  !frozen
==>
begin
  frozen := true;
end;

rule "every request answered"
  frozen & forall p: port_t do forall t: tag_t do requests[p][t].state = Unused end end
==>
begin
  rest := !rest;
end;

invariant "one valid entry for one page"
  forall b: lane_t do
    !(lanes[b].large[0] & lanes[b].large[1])
    & !(lanes[b].small[0].valid & lanes[b].small[1].valid
        & lanes[b].small[0].page = lanes[b].small[1].page)
  end;
