const
  ENTRIES: 2;
  SLOTS: 2;
  DEPTH: 2;
  OPEN: 2;
  EXTRA: 0;
  RESETS: 1;
  CONFIGS: 1;
  OUT: 3;

type
  entry_t: scalarset(ENTRIES);
  slot_t: scalarset(SLOTS);
  asid_t: 0..1;
  page_t: 0..1;
  open_t: 0..OPEN - 1;
  depth_t: 0..DEPTH - 1;
  out_t: 0..OUT - 1;

  key_t: record
    asid: asid_t;
    page: page_t;
  end;

  -- age of a copy of a translation against the one remap
  age_t: enum { Current, Replaced, Expired };

  pair_t: array[page_t] of age_t;

  -- block side; a miss-queue entry holds one request, or none as a zombie
  entry_state_t: enum { Free, Pending, Walking, Waiting, Zombie };

  -- out counts the entry's walks not yet answered, drop the first of
  -- their fills that an invalidation has made stale
  entry_rec_t: record
    state: entry_state_t;
    key: key_t;
    out: 0..OUT;
    drop: 0..OUT;
    target: entry_t;
  end;

  slot_state_t: enum { Idle, Issue, Missed, Formed };

  slot_rec_t: record
    state: slot_state_t;
    key: key_t;
    entry: entry_t;
    age: age_t;
    fenced: boolean;
  end;

  line_t: record
    valid: boolean;
    global: boolean;
    age: pair_t;
  end;

  -- walker request channel, one register
  message_kind_t: enum { Walk, Done, Notice };

  message_t: record
    valid: boolean;
    kind: message_kind_t;
    entry: entry_t;
    key: key_t;
  end;

  -- walker packet channel
  packet_kind_t: enum { Fill, Invalidation, Configuration, Acknowledge };
  scope_t: enum { ByAddress, ByAsid };

  packet_t: record
    kind: packet_kind_t;
    entry: entry_t;
    key: key_t;
    huge: boolean;
    global: boolean;
    fault: boolean;
    age: pair_t;
    orphan: boolean;
    scope: scope_t;
  end;

  -- walker side
  walk_state_t: enum { Asked, Read };

  walk_rec_t: record
    state: walk_state_t;
    key: key_t;
    orphan: boolean;
    huge: boolean;
    global: boolean;
    fault: boolean;
    age: pair_t;
  end;

  -- the walks of one entry are answered in the order they were sent
  walk_queue_t: record
    item: array[out_t] of walk_rec_t;
    count: 0..OUT;
  end;

  table_t: record
    huge: boolean;
    global: boolean;
    fault: array[page_t] of boolean;
  end;

  remap_state_t: enum { Untouched, Remapped, Invalidating, Closed };

  open_rec_t: record
    key: key_t;
    closes: boolean;
  end;

var
  entries: array[entry_t] of entry_rec_t;
  slots: array[slot_t] of slot_rec_t;
  small: array[asid_t] of array[page_t] of line_t;
  large: array[asid_t] of line_t;
  linked: boolean;
  notice_due: boolean;
  done_due: boolean;
  done_key: key_t;
  resets: 0..RESETS;
  request: message_t;

  channel: array[depth_t] of packet_t;
  count: 0..DEPTH;

  walks: array[entry_t] of walk_queue_t;
  table: array[asid_t] of table_t;
  remap: remap_state_t;
  remap_global: boolean;
  remap_key: key_t;
  extra: 0..EXTRA;
  open: array[open_t] of open_rec_t;
  opened: 0..OPEN;
  configs: 0..CONFIGS;
  acking: boolean;
  frozen: boolean;

-- arrays

procedure clear_line(var line: line_t);
begin
  undefine line;
  line.valid := false;
end;

procedure clear_arrays();
begin
  for a: asid_t do
    for p: page_t do
      clear_line(small[a][p]);
    end;
    clear_line(large[a]);
  end;
end;

function small_hit(k: key_t; owner: asid_t): boolean;
begin
  return small[owner][k.page].valid
       & (owner = k.asid | small[owner][k.page].global);
end;

function large_hit(k: key_t; owner: asid_t): boolean;
begin
  return large[owner].valid
       & (owner = k.asid | large[owner].global);
end;

function any_small_hit(k: key_t): boolean;
begin
  return exists o: asid_t do small_hit(k, o) end;
end;

function any_hit(k: key_t): boolean;
begin
  return any_small_hit(k) | exists o: asid_t do large_hit(k, o) end;
end;

-- miss queue

function walk_live(e: entry_t): boolean;
begin
  return entries[e].state = Pending | entries[e].state = Walking;
end;

-- a miss waits on any walk of its 2 MiB region, and each ASID has one
function leads(t: entry_t; k: key_t): boolean;
begin
  return walk_live(t) & entries[t].key.asid = k.asid;
end;

function led(k: key_t): boolean;
begin
  return exists t: entry_t do leads(t, k) end;
end;

procedure allocate(e: entry_t; s: slot_t);
begin
  entries[e].key := slots[s].key;
  entries[e].out := 0;
  entries[e].drop := 0;
  undefine entries[e].target;
  slots[s].state := Missed;
  slots[s].entry := e;
end;

procedure release(e: entry_t);
begin
  entries[e].state := Free;
  undefine entries[e].key;
  entries[e].out := 0;
  entries[e].drop := 0;
  undefine entries[e].target;
end;

-- an entry whose walk ended without an answer for it walks on its own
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

procedure form(s: slot_t; global: boolean; owner: asid_t; age: age_t);
begin
  assert global | owner = slots[s].key.asid
    "translation of another address space";
  slots[s].state := Formed;
  undefine slots[s].entry;
  slots[s].age := age;
  slots[s].fenced := false;
end;

function covers(p: packet_t; k: key_t): boolean;
begin
  return (p.global | p.key.asid = k.asid) & (p.huge | p.key.page = k.page);
end;

-- a global line is kept with ASID 0, so one page has one line
procedure install(p: packet_t);
var
  owner: asid_t;
begin
  owner := p.key.asid;
  if p.global then
    owner := 0;
  end;
  if p.huge then
    large[owner].valid := true;
    large[owner].global := p.global;
    large[owner].age := p.age;
  else
    small[owner][p.key.page].valid := true;
    small[owner][p.key.page].global := p.global;
    small[owner][p.key.page].age := p.age;
  end;
end;

procedure sweep(scope: scope_t; k: key_t);
begin
  for a: asid_t do
    for p: page_t do
      switch scope
      case ByAddress:
        if p = k.page then
          clear_line(small[a][p]);
        end;
      case ByAsid:
        if a = k.asid & small[a][p].valid then
          if !small[a][p].global then
            clear_line(small[a][p]);
          end;
        end;
      end;
    end;

    -- every 2 MiB line covers the one region
    switch scope
    case ByAddress:
      clear_line(large[a]);
    case ByAsid:
      if a = k.asid & large[a].valid then
        if !large[a].global then
          clear_line(large[a]);
        end;
      end;
    end;
  end;
end;

-- walks in the region, for any ASID, match an address invalidation; every
-- fill still out for a matched entry is dropped, and the walk sent again
procedure mark_walks(scope: scope_t; k: key_t);
begin
  for e: entry_t do
    if entries[e].out > 0 then
      if scope != ByAsid | entries[e].key.asid = k.asid then
        entries[e].drop := entries[e].out;
        if entries[e].state = Walking then
          entries[e].state := Pending;
        end;
      end;
    end;
  end;
end;

-- channels

procedure push(p: packet_t);
begin
  channel[count] := p;
  count := count + 1;
end;

procedure pop();
begin
  for i: depth_t do
    if i < DEPTH - 1 then
      channel[i] := channel[i + 1];
    end;
  end;
  undefine channel[DEPTH - 1];
  count := count - 1;
end;

procedure clear_request();
begin
  undefine request;
  request.valid := false;
end;

-- walker

procedure replace(var age: age_t);
begin
  if !isundefined(age) then
    if age = Current then
      age := Replaced;
    end;
  end;
end;

procedure expire(var age: age_t);
begin
  if !isundefined(age) then
    if age = Replaced then
      age := Expired;
    end;
  end;
end;

procedure expire_all();
begin
  remap := Closed;
  undefine remap_global;
  undefine remap_key;
  for a: asid_t do
    for p: page_t do
      expire(small[a][p].age[p]);
      expire(large[a].age[p]);
    end;
  end;
  for e: entry_t do
    for i: out_t do
      if i < walks[e].count then
        if walks[e].item[i].state = Read then
          for p: page_t do
            expire(walks[e].item[i].age[p]);
          end;
        end;
      end;
    end;
  end;
  for i: depth_t do
    if i < count then
      if channel[i].kind = Fill then
        for p: page_t do
          expire(channel[i].age[p]);
        end;
      end;
    end;
  end;
  for s: slot_t do
    if slots[s].state = Formed then
      expire(slots[s].age);
    end;
  end;
end;

procedure start(shared: boolean);
begin
  for e: entry_t do
    release(e);
    undefine walks[e];
    walks[e].count := 0;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := Idle;
  end;
  clear_arrays();
  linked := false;
  notice_due := true;
  done_due := false;
  undefine done_key;
  resets := 0;
  clear_request();
  undefine channel;
  count := 0;

  remap := Untouched;
  undefine remap_global;
  undefine remap_key;
  extra := 0;
  undefine open;
  opened := 0;
  configs := 0;
  acking := false;
  frozen := false;

  -- one 2 MiB page, global or owned by ASID 0; else ASID 1 has a
  -- 4 KiB page and an unmapped one
  for a: asid_t do
    table[a].huge := shared | a = 0;
    table[a].global := shared;
    for p: page_t do
      table[a].fault[p] := !shared & a = 1 & p = 1;
    end;
  end;
end;

startstate "global 2 MiB page"
begin
  start(true);
end;

startstate "private pages"
begin
  start(false);
end;

-- cores

ruleset s: slot_t; a: asid_t; p: page_t do
  rule "core sends request"
    !frozen & slots[s].state = Idle
  ==>
  begin
    slots[s].state := Issue;
    slots[s].key.asid := a;
    slots[s].key.page := p;
  end;
end;

ruleset s: slot_t do
  rule "core takes response"
    slots[s].state = Formed
  ==>
  begin
    assert slots[s].age != Expired
      "translation older than a completed invalidation";
    undefine slots[s];
    slots[s].state := Idle;
  end;
end;

-- lookup, with the miss queue's match and allocate

ruleset s: slot_t; o: asid_t do
  rule "lookup hits 4 KiB"
    slots[s].state = Issue & small_hit(slots[s].key, o)
  ==>
  begin
    alias line: small[o][slots[s].key.page] do
      form(s, line.global, o, line.age[slots[s].key.page]);
    end;
  end;

  rule "lookup hits 2 MiB"
    slots[s].state = Issue & !any_small_hit(slots[s].key) & large_hit(slots[s].key, o)
  ==>
  begin
    form(s, large[o].global, o, large[o].age[slots[s].key.page]);
  end;
end;

ruleset s: slot_t; e: entry_t; t: entry_t do
  rule "miss waits for a walk"
    slots[s].state = Issue & !any_hit(slots[s].key)
    & entries[e].state = Free & leads(t, slots[s].key)
  ==>
  begin
    allocate(e, s);
    entries[e].state := Waiting;
    entries[e].target := t;
  end;
end;

ruleset s: slot_t; e: entry_t do
  rule "miss allocates a walk"
    slots[s].state = Issue & !any_hit(slots[s].key)
    & entries[e].state = Free & !led(slots[s].key)
  ==>
  begin
    allocate(e, s);
    entries[e].state := Pending;
  end;
end;

-- block to walker

rule "block sends reset notice"
  notice_due & !request.valid
==>
begin
  notice_due := false;
  request.valid := true;
  request.kind := Notice;
end;

ruleset e: entry_t do
  rule "block sends walk"
    linked & !notice_due & !request.valid & entries[e].state = Pending
  ==>
  begin
    assert entries[e].out < OUT "too many walks out for one entry";
    entries[e].out := entries[e].out + 1;
    entries[e].state := Walking;
    request.valid := true;
    request.kind := Walk;
    request.entry := e;
    request.key := entries[e].key;
  end;
end;

rule "block sends invalidation done"
  done_due & !notice_due & !request.valid
  & !(exists s: slot_t do slots[s].state = Formed & slots[s].fenced end)
==>
begin
  done_due := false;
  request.valid := true;
  request.kind := Done;
  request.key := done_key;
  undefine done_key;
end;

-- walker to block

rule "block takes fill"
  count > 0 & channel[0].kind = Fill
==>
var
  e: entry_t;
begin
  alias p: channel[0] do
    if linked then
      e := p.entry;
      assert entries[e].out > 0 "fill for an entry without a walk";
      assert entries[e].key = p.key "fill key differs from its entry";
      assert !p.orphan "fill of a walk from before the reset taken";
      entries[e].out := entries[e].out - 1;
      if entries[e].drop > 0 | entries[e].state = Zombie then
        if entries[e].drop > 0 then
          entries[e].drop := entries[e].drop - 1;
        end;
        if entries[e].state = Zombie & entries[e].out = 0 then
          release(e);
        end;
      else
        assert entries[e].state = Walking & entries[e].out = 0
          "fill taken while older walks of its entry are out";
        for f: entry_t do
          if entries[f].state != Free & entries[f].state != Zombie then
            if covers(p, entries[f].key) then
              for s: slot_t do
                if slots[s].state = Missed then
                  if slots[s].entry = f then
                    form(s, p.global, p.key.asid, p.age[slots[s].key.page]);
                  end;
                end;
              end;
              if entries[f].out > 0 & f != e then
                entries[f].state := Zombie;
                undefine entries[f].target;
              else
                release(f);
              end;
            end;
          end;
        end;
        if !p.fault then
          install(p);
        end;
        assert entries[e].state = Free "fill leaves its own request waiting";
      end;
      settle();
    end;
  end;
  pop();
end;

rule "block takes invalidation"
  count > 0 & channel[0].kind = Invalidation & !(linked & done_due)
==>
begin
  alias p: channel[0] do
    if linked then
      sweep(p.scope, p.key);
      mark_walks(p.scope, p.key);
      for s: slot_t do
        if slots[s].state = Formed then
          slots[s].fenced := true;
        end;
      end;
      done_due := true;
      done_key := p.key;
    end;
  end;
  pop();
end;

rule "block takes configuration"
  count > 0 & channel[0].kind = Configuration & !(linked & done_due)
==>
begin
  if linked then
    clear_arrays();
  end;
  pop();
end;

rule "block takes reset acknowledge"
  count > 0 & channel[0].kind = Acknowledge
==>
begin
  assert !linked & !notice_due "reset acknowledge while none is awaited";
  linked := true;
  pop();
end;

-- rst_n is not asserted again before the acknowledge of the last reset
rule "block reset"
  resets < RESETS & linked
==>
begin
  resets := resets + 1;
  clear_arrays();
  for e: entry_t do
    release(e);
  end;
  for s: slot_t do
    if slots[s].state != Idle then
      slots[s].state := Issue;
      undefine slots[s].entry;
      undefine slots[s].age;
      undefine slots[s].fenced;
    end;
  end;
  linked := false;
  notice_due := true;
  done_due := false;
  undefine done_key;
  clear_request();

  -- ghost: walks and fills from before the reset
  for e: entry_t do
    for i: out_t do
      if i < walks[e].count then
        walks[e].item[i].orphan := true;
      end;
    end;
  end;
  for i: depth_t do
    if i < count then
      if channel[i].kind = Fill then
        channel[i].orphan := true;
      end;
    end;
  end;
end;

-- walker; the block drops every packet ahead of the acknowledge, so the
-- invalidations still open when it is sent are closed then, not at the notice

rule "walker takes walk"
  request.valid & request.kind = Walk
==>
begin
  alias q: walks[request.entry] do
    assert q.count < OUT "too many walks for one entry";
    q.item[q.count].state := Asked;
    q.item[q.count].key := request.key;
    q.item[q.count].orphan := false;
    q.count := q.count + 1;
  end;
  clear_request();
end;

rule "walker takes invalidation done"
  request.valid & request.kind = Done
==>
begin
  assert opened > 0 "invalidation done without an open invalidation";
  assert open[0].key = request.key "invalidation done out of order";
  if open[0].closes then
    expire_all();
  end;
  for i: open_t do
    if i < OPEN - 1 then
      open[i] := open[i + 1];
    end;
  end;
  undefine open[OPEN - 1];
  opened := opened - 1;
  clear_request();
end;

procedure close_open();
begin
  for i: open_t do
    if i < opened then
      if open[i].closes then
        expire_all();
      end;
    end;
  end;
  undefine open;
  opened := 0;
end;

rule "walker takes reset notice"
  request.valid & request.kind = Notice
==>
begin
  assert !acking "reset notice before the last one was acknowledged";
  for e: entry_t do
    undefine walks[e];
    walks[e].count := 0;
  end;
  acking := true;
  clear_request();
end;

rule "walker sends reset acknowledge"
  acking & count < DEPTH
==>
var
  p: packet_t;
begin
  close_open();
  undefine p;
  p.kind := Acknowledge;
  push(p);
  acking := false;
end;

ruleset e: entry_t do
  rule "walker reads page table"
    walks[e].count > 0 & walks[e].item[0].state = Asked
  ==>
  begin
    alias w: walks[e].item[0] do
      alias t: table[w.key.asid] do
        w.state := Read;
        w.huge := t.huge;
        w.global := t.global;
        w.fault := t.fault[w.key.page];
        for p: page_t do
          if t.huge | p = w.key.page then
            w.age[p] := Current;
          end;
        end;
      end;
    end;
  end;

  rule "walker sends fill"
    walks[e].count > 0 & walks[e].item[0].state = Read & count < DEPTH
  ==>
  var
    p: packet_t;
  begin
    alias w: walks[e].item[0] do
      undefine p;
      p.kind := Fill;
      p.entry := e;
      p.key := w.key;
      p.huge := w.huge;
      p.global := w.global;
      p.fault := w.fault;
      p.age := w.age;
      p.orphan := w.orphan;
    end;
    push(p);
    for i: out_t do
      if i < OUT - 1 then
        walks[e].item[i] := walks[e].item[i + 1];
      end;
    end;
    undefine walks[e].item[OUT - 1];
    walks[e].count := walks[e].count - 1;
  end;
end;

-- the remap gives the page a new frame as a 4 KiB page
ruleset a: asid_t; p: page_t do
  rule "page table remap"
    remap = Untouched & !(table[a].global & a != 0)
  ==>
  var
    shared: boolean;
  begin
    shared := table[a].global;
    for b: asid_t do
      if b = a | shared then
        table[b].huge := false;
        table[b].fault[p] := false;
        replace(small[b][p].age[p]);
        replace(large[b].age[p]);
      end;
    end;
    for e: entry_t do
      for i: out_t do
        if i < walks[e].count then
          if walks[e].item[i].state = Read then
            if walks[e].item[i].key.asid = a | shared then
              replace(walks[e].item[i].age[p]);
            end;
          end;
        end;
      end;
    end;
    for i: depth_t do
      if i < count then
        if channel[i].kind = Fill then
          if channel[i].key.asid = a | shared then
            replace(channel[i].age[p]);
          end;
        end;
      end;
    end;
    for s: slot_t do
      if slots[s].state = Formed then
        if slots[s].key.page = p & (slots[s].key.asid = a | shared) then
          replace(slots[s].age);
        end;
      end;
    end;
    remap := Remapped;
    remap_global := shared;
    remap_key.asid := a;
    remap_key.page := p;
  end;
end;

procedure send_invalidation(scope: scope_t; k: key_t; closes: boolean);
var
  p: packet_t;
begin
  undefine p;
  p.kind := Invalidation;
  p.scope := scope;
  p.key := k;
  push(p);
  open[opened].key := k;
  open[opened].closes := closes;
  opened := opened + 1;
end;

ruleset scope: scope_t do
  rule "walker sends invalidation of the remap"
    remap = Remapped & count < DEPTH & opened < OPEN
    & !(scope = ByAsid & remap_global)
  ==>
  var
    k: key_t;
  begin
    -- fields that the scope ignores are sent as zero
    k := remap_key;
    if scope = ByAsid then
      k.page := 0;
    else
      k.asid := 0;
    end;
    send_invalidation(scope, k, true);
    remap := Invalidating;
  end;
end;

ruleset scope: scope_t; a: asid_t; p: page_t do
  rule "walker sends invalidation without a remap"
    extra < EXTRA & count < DEPTH & opened < OPEN
    & !(scope = ByAsid & p != 0) & !(scope = ByAddress & a != 0)
  ==>
  var
    k: key_t;
  begin
    k.asid := a;
    k.page := p;
    send_invalidation(scope, k, false);
    extra := extra + 1;
  end;
end;

rule "walker sends configuration"
  configs < CONFIGS & count < DEPTH
==>
var
  p: packet_t;
begin
  undefine p;
  p.kind := Configuration;
  push(p);
  configs := configs + 1;
end;

-- deadlock: once the cores stop sending, every path must end with every
-- request answered; the bounded walker cannot run forever, so a request
-- left waiting shows as a state without a successor
rule "cores stop sending"
  !frozen
==>
begin
  frozen := true;
end;

rule "every request answered"
  frozen & forall s: slot_t do slots[s].state = Idle end & opened = 0
==>
begin
end;

-- ownership: the walks out for an entry, at the walker, in the request
-- register or as fills in the channel, are those that the entry counts, so
-- a fill can only reach the entry that sent its walk
function walks_out(e: entry_t): 0..OUT + DEPTH + 1;
var
  n: 0..OUT + DEPTH + 1;
begin
  n := 0;
  for i: out_t do
    if i < walks[e].count then
      if !walks[e].item[i].orphan then
        n := n + 1;
      end;
    end;
  end;
  if request.valid then
    if request.kind = Walk & request.entry = e then
      n := n + 1;
    end;
  end;
  for i: depth_t do
    if i < count then
      if channel[i].kind = Fill then
        if channel[i].entry = e & !channel[i].orphan then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "walks out match the entry"
  forall e: entry_t do
    walks_out(e) = entries[e].out
  end;
