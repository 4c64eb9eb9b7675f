-- the rsp side of the top for every slice, one rule firing per clock cycle
-- a port has at most TAGS requests outstanding and gives each the lowest free tag

const
  SLICES: 2;
  PORTS: 2;
  TAGS: 2;
  TAG_DEPTH: 2;
  READY_STAGES: 1;
  DATA_STAGES: 1;
  SLACK: READY_STAGES + DATA_STAGES;
  STORE_DEPTH: SLICES - 1 + SLACK;
  BUSY_LIMIT: 2;
  STAMPS: SLICES * STORE_DEPTH;
  OUTSTANDING: TAG_DEPTH + STORE_DEPTH;

type
  slice_t: 0..SLICES-1;
  port_t: 0..PORTS-1;
  tag_t: 0..TAGS-1;
  index_t: 0..STORE_DEPTH-1;
  stamp_t: 0..STAMPS-1;

  binding_t: record
    port: port_t;
    tag: tag_t;
  end;

  tag_fifo_t: record
    used: 0..TAG_DEPTH;
    entry: array [0..TAG_DEPTH-1] of binding_t;
  end;

  request_list_t: record
    used: 0..OUTSTANDING;
    entry: array [0..OUTSTANDING-1] of binding_t;
  end;

  beat_t: record
    valid: boolean;
    answers: binding_t;
  end;

  entry_t: record
    binding: binding_t;
    stamp: stamp_t;
    answers: binding_t;
  end;

  store_t: record
    used: 0..STORE_DEPTH;
    entry: array [index_t] of entry_t;
  end;

  winner_t: record
    valid: boolean;
    slice: slice_t;
    index: index_t;
  end;

var
  tags: array [slice_t] of tag_fifo_t;
  store: array [slice_t] of store_t;
  ready: array [slice_t] of array [0..READY_STAGES-1] of boolean;
  link: array [slice_t] of array [0..DATA_STAGES-1] of beat_t;
  busy: array [port_t] of 0..BUSY_LIMIT;
  next_slice: array [port_t] of slice_t;

  -- slice side and ghost state
  pending: array [slice_t] of tag_fifo_t;
  outstanding: array [slice_t] of request_list_t;

function bit(mask: 0..255; i: 0..7): boolean;
begin
  return (mask / (1 << i)) % 2 = 1;
end;

-- request lists

procedure tag_push(var f: tag_fifo_t; b: binding_t);
begin
  assert f.used < TAG_DEPTH "tag fifo overflow";
  f.entry[f.used] := b;
  f.used := f.used + 1;
end;

procedure tag_pop(var f: tag_fifo_t);
begin
  for i: 1..TAG_DEPTH-1 do
    if i < f.used then
      f.entry[i - 1] := f.entry[i];
    end;
  end;
  f.used := f.used - 1;
  undefine f.entry[f.used];
end;

procedure list_push(var l: request_list_t; b: binding_t);
begin
  assert l.used < OUTSTANDING "outstanding list overflow";
  l.entry[l.used] := b;
  l.used := l.used + 1;
end;

-- a response must be the oldest outstanding request of its slice for its port
procedure list_retire(var l: request_list_t; p: port_t; b: binding_t);
var found: boolean;
begin
  found := false;
  for i: 0..OUTSTANDING-1 do
    if !found & i < l.used then
      if l.entry[i].port = p then
        assert l.entry[i] = b "response leaves ahead of an older request to its port";
        found := true;
      end;
    end;
    if found & i + 1 < l.used then
      l.entry[i] := l.entry[i + 1];
    end;
  end;
  if !found then
    error "response leaves with no request outstanding to its port";
  end;
  l.used := l.used - 1;
  undefine l.entry[l.used];
end;

-- storage

procedure store_remove(var q: store_t; e: index_t);
begin
  for i: 0..STORE_DEPTH-2 do
    if i >= e & i + 1 < q.used then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.used := q.used - 1;
  undefine q.entry[q.used];
end;

function offer(s: slice_t; p: port_t): 0..STORE_DEPTH;
begin
  for e: index_t do
    if e < store[s].used then
      if store[s].entry[e].binding.port = p then
        return e;
      end;
    end;
  end;
  return STORE_DEPTH;
end;

function offered(p: port_t): boolean;
begin
  return exists s: slice_t do offer(s, p) < STORE_DEPTH endexists;
end;

-- oldest by arrival first, ties in round robin order from next_slice
function arbitrate(p: port_t): winner_t;
var
  w: winner_t;
  s: slice_t;
  e: 0..STORE_DEPTH;
begin
  w.valid := false;
  undefine w.slice;
  undefine w.index;
  for k: slice_t do
    s := (next_slice[p] + k) % SLICES;
    e := offer(s, p);
    if e < STORE_DEPTH then
      if !w.valid then
        w.valid := true;
        w.slice := s;
        w.index := e;
      elsif store[s].entry[e].stamp < store[w.slice].entry[w.index].stamp then
        w.slice := s;
        w.index := e;
      end;
    end;
  end;
  return w;
end;

-- stamps are kept as ranks of arrival, so equal orders give equal states
procedure renumber_stamps();
var gap: boolean;
begin
  for v := STAMPS - 2 to 0 by -1 do
    gap := forall s: slice_t do forall e: index_t do
             e < store[s].used -> store[s].entry[e].stamp != v
           endforall endforall;
    if gap then
      for s: slice_t do
        for e: index_t do
          if e < store[s].used then
            if store[s].entry[e].stamp > v then
              store[s].entry[e].stamp := store[s].entry[e].stamp - 1;
            end;
          end;
        end;
      end;
    end;
  end;
end;

function tag_used(p: port_t; t: tag_t): boolean;
begin
  return exists s: slice_t do exists i: 0..OUTSTANDING-1 do
           i < outstanding[s].used & outstanding[s].entry[i].port = p & outstanding[s].entry[i].tag = t
         endexists endexists;
end;

function free_tag(p: port_t): 0..TAGS;
begin
  for t: tag_t do
    if !tag_used(p, t) then
      return t;
    end;
  end;
  return TAGS;
end;

function in_flight(s: slice_t): 0..DATA_STAGES;
var n: 0..DATA_STAGES;
begin
  n := 0;
  for i: 0..DATA_STAGES-1 do
    if link[s][i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate "reset"
begin
  for s: slice_t do
    tags[s].used := 0;
    undefine tags[s].entry;
    pending[s].used := 0;
    undefine pending[s].entry;
    outstanding[s].used := 0;
    undefine outstanding[s].entry;
    store[s].used := 0;
    undefine store[s].entry;
    for i: 0..READY_STAGES-1 do
      ready[s][i] := false;
    end;
    for i: 0..DATA_STAGES-1 do
      link[s][i].valid := false;
      undefine link[s][i].answers;
    end;
  end;
  for p: port_t do
    busy[p] := 0;
    next_slice[p] := 0;
  end;
end;

-- one clock cycle

ruleset granting: 0..SLICES * PORTS; sending: 0..(1 << SLICES) - 1; refusing: 0..(1 << PORTS) - 1 do
  rule "cycle"
    (granting > 0 -> (tags[(granting - 1) / PORTS].used < TAG_DEPTH
                      & free_tag((granting - 1) % PORTS) < TAGS))
    & (forall s: slice_t do
       bit(sending, s) -> (pending[s].used > 0 & ready[s][READY_STAGES-1])
     endforall)
    & (forall p: port_t do
         bit(refusing, p) -> (busy[p] < BUSY_LIMIT & offered(p))
       endforall)
  ==>
  var
    winner: array [port_t] of winner_t;
    leaving: array [slice_t] of array [index_t] of boolean;
    occupied: array [slice_t] of 0..STORE_DEPTH;
    arriving: array [slice_t] of beat_t;
    fresh: 0..STAMPS;
    request: binding_t;
    sent: binding_t;
    e: index_t;
    leavers: 0..PORTS;
  begin
    for s: slice_t do
      occupied[s] := store[s].used;
      arriving[s] := link[s][DATA_STAGES-1];
      for i: index_t do
        leaving[s][i] := false;
      end;
    end;

    -- port arbiters
    for p: port_t do
      if bit(refusing, p) then
        winner[p].valid := false;
        busy[p] := busy[p] + 1;
      else
        winner[p] := arbitrate(p);
        busy[p] := 0;
      end;
      if winner[p].valid then
        e := winner[p].index;
        cover "a response leaves ahead of an older one of its slice" e > 0;
        alias x: store[winner[p].slice].entry[e] do
          sent := x.binding;
          assert sent = x.answers "response leaves with another request's port or tag";
          assert sent.port = p "response offered to a foreign port";
          list_retire(outstanding[winner[p].slice], p, x.answers);
        end;
        leaving[winner[p].slice][e] := true;
        next_slice[p] := (winner[p].slice + 1) % SLICES;
      end;
    end;

    -- departures
    for s: slice_t do
      leavers := 0;
      for i := STORE_DEPTH - 1 to 0 by -1 do
        if leaving[s][i] then
          store_remove(store[s], i);
          leavers := leavers + 1;
        end;
      end;
      cover "two responses of one slice leave in one cycle" leavers = 2;
    end;

    -- arrivals, into entries free at the start of the cycle
    fresh := 0;
    for s: slice_t do
      for i: index_t do
        if i < store[s].used then
          if store[s].entry[i].stamp >= fresh then
            fresh := store[s].entry[i].stamp + 1;
          end;
        end;
      end;
    end;
    for s: slice_t do
      if arriving[s].valid then
        assert occupied[s] < STORE_DEPTH "response arrives with no free entry";
        assert tags[s].used > 0 "response arrives with no request outstanding";
        alias x: store[s].entry[store[s].used] do
          x.binding := tags[s].entry[0];
          x.stamp := fresh;
          x.answers := arriving[s].answers;
        end;
        store[s].used := store[s].used + 1;
        tag_pop(tags[s]);
      end;
    end;
    renumber_stamps();

    -- slice output and link registers
    for s: slice_t do
      for i := DATA_STAGES - 1 to 0 by -1 do
        if i > 0 then
          link[s][i] := link[s][i - 1];
        end;
      end;
      if bit(sending, s) then
        link[s][0].valid := true;
        link[s][0].answers := pending[s].entry[0];
        tag_pop(pending[s]);
      else
        link[s][0].valid := false;
        undefine link[s][0].answers;
      end;
    end;

    -- request granted at the end of the cycle
    if granting > 0 then
      request.port := (granting - 1) % PORTS;
      request.tag := free_tag(request.port);
      tag_push(tags[(granting - 1) / PORTS], request);
      tag_push(pending[(granting - 1) / PORTS], request);
      list_push(outstanding[(granting - 1) / PORTS], request);
    end;

    -- ready registers
    for s: slice_t do
      for i := READY_STAGES - 1 to 0 by -1 do
        if i > 0 then
          ready[s][i] := ready[s][i - 1];
        end;
      end;
      ready[s][0] := STORE_DEPTH - store[s].used >= SLACK;
    end;
  end;
endruleset;

-- conservation

invariant "every unstored request has its tag"
  forall s: slice_t do
    tags[s].used = pending[s].used + in_flight(s)
  endforall;

invariant "every outstanding request is pending, on the link or stored"
  forall s: slice_t do
    outstanding[s].used = pending[s].used + in_flight(s) + store[s].used
  endforall;

invariant "a slice's entries are stored in arrival order"
  forall s: slice_t do forall e: index_t do
    (e > 0 & e < store[s].used) -> store[s].entry[e - 1].stamp < store[s].entry[e].stamp
  endforall endforall;

-- progress

liveness "traffic drains"
  forall s: slice_t do
    outstanding[s].used = 0 & store[s].used = 0 & tags[s].used = 0
  endforall;

cover "storage full"
  exists s: slice_t do store[s].used = STORE_DEPTH endexists;
