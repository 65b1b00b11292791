-- sizes
const
  WALKERS: 2;
  CONTEXTS: 2;
  NODES: 4;
  NODE_DEPTH: 2;
  ORDER_DEPTH: 2;
  QUEUE_DEPTH: 2;
  PACKETS: 3;

  -- rules that the broken runs switch off
  RESERVATION: true;
  DRAIN_WAIT: true;

type
  walker_t: 0..WALKERS-1;
  ctx_t: 0..CONTEXTS-1;
  ptr_t: 0..NODES-1;
  packet_id_t: 0..PACKETS-1;
  packet_count_t: 0..PACKETS;
  index_t: 0..2;

  -- group A belongs to walker 0 (list 0 -> 1), group B to walker 1 (list 3 -> 2)
  kind_t: enum { GROUP_A, GROUP_B, NO_WALK };

  context_state_t: enum { FREE, READY, WAITING };
  context_t: record
    state: context_state_t;
    packet: packet_id_t;
    ptr: ptr_t;
    index: index_t;
  end;

  status_t: enum { PENDING, GRANTED, REFUSED };
  request_t: record
    ptr: ptr_t;
    requester: ctx_t;
    status: status_t;
    low_new: boolean;
    high_new: boolean;
  end;

  entry_t: record
    packet: packet_id_t;
    index: index_t;
    has_node: boolean;
    ends_walk: boolean;
  end;

  node_queue_t: record
    entries: array [0..NODE_DEPTH-1] of entry_t;
    count: 0..NODE_DEPTH;
  end;

  order_t: record
    packet: packet_id_t;
    ctx: ctx_t;
  end;

  walker_state_t: record
    queue: array [0..QUEUE_DEPTH-1] of packet_id_t;
    queued: 0..QUEUE_DEPTH;
    contexts: array [ctx_t] of context_t;
    request_record: array [0..CONTEXTS-1] of ctx_t;
    flight: array [0..CONTEXTS-1] of request_t;
    in_flight: 0..CONTEXTS;
    node_queues: array [ctx_t] of node_queue_t;
    order: array [0..ORDER_DEPTH-1] of order_t;
    ordered: 0..ORDER_DEPTH;
    copies: index_t;
  end;

  packet_state_t: enum { UNSENT, ACCEPTED, COUNTED };
  packet_t: record
    state: packet_state_t;
    kind: kind_t;
    epoch: 0..1;
    marked: boolean;
    walking: boolean;
  end;

  host_t: enum { UNLINK_LOW, UNLINK_HIGH, DRAIN, POLL, REUSE_LOW, REUSE_HIGH, DONE };

var
  walkers: array [walker_t] of walker_state_t;
  packets: array [packet_id_t] of packet_t;
  arrived: packet_count_t;
  last_counted: array [walker_t] of packet_count_t;

  -- words of nodes 0 and 1 that hold new contents
  low_new: array [0..1] of boolean;
  high_new: array [0..1] of boolean;

  host: host_t;
  staging_new: boolean;

  epoch: 0..1;
  epoch_count: array [0..1] of packet_count_t;
  drain_pending: boolean;

-- node contents
function head(kind: kind_t): ptr_t;
begin
  if kind = GROUP_A then return 0; else return 3; endif;
end;

function is_last(ptr: ptr_t; low: boolean): boolean;
begin
  if ptr = 0 then return low; endif;
  return ptr = 1 | ptr = 2;
end;

function next_ptr(ptr: ptr_t): ptr_t;
begin
  if ptr = 0 then return 1; endif;
  return 2;
end;

function walker_of(kind: kind_t): walker_t;
begin
  if kind = GROUP_B then return 1; else return 0; endif;
end;

function oldest_pending(w: walker_t): 0..CONTEXTS;
begin
  for i := 0 to CONTEXTS-1 do
    if i < walkers[w].in_flight then
      if walkers[w].flight[i].status = PENDING then return i; endif;
    endif;
  endfor;
  return CONTEXTS;
end;

function requests_bank(w: walker_t; bank: 0..1): boolean;
var i: 0..CONTEXTS;
begin
  i := oldest_pending(w);
  if i = CONTEXTS then return false; endif;
  return walkers[w].flight[i].ptr % 2 = bank;
end;

function register_bank(): 0..2;
begin
  if host = UNLINK_HIGH then return 0; endif;
  if host = REUSE_HIGH then return 1; endif;
  return 2;
end;

function drain_busy(): boolean;
begin
  return epoch_count[1-epoch] != 0 | drain_pending;
end;

-- drain epochs
procedure drain_write();
begin
  for p: packet_id_t do
    if packets[p].state != UNSENT then packets[p].marked := true; endif;
  endfor;
  if epoch_count[1-epoch] = 0 then
    epoch := 1 - epoch;
    drain_pending := false;
  else
    drain_pending := true;
  endif;
end;

procedure walk_end(p: packet_id_t);
begin
  assert packets[p].walking "walk ended twice";
  packets[p].walking := false;
  epoch_count[packets[p].epoch] := epoch_count[packets[p].epoch] - 1;
  if drain_pending & epoch_count[1-epoch] = 0 then
    epoch := 1 - epoch;
    drain_pending := false;
  endif;
end;

-- bank access
procedure grant(w: walker_t);
var i: 0..CONTEXTS;
    ptr: ptr_t;
begin
  i := oldest_pending(w);
  ptr := walkers[w].flight[i].ptr;
  walkers[w].flight[i].status := GRANTED;
  if ptr <= 1 then
    walkers[w].flight[i].low_new := low_new[ptr];
    walkers[w].flight[i].high_new := high_new[ptr];
  else
    walkers[w].flight[i].low_new := false;
    walkers[w].flight[i].high_new := false;
  endif;
end;

procedure refuse(w: walker_t);
var i: 0..CONTEXTS;
begin
  i := oldest_pending(w);
  walkers[w].flight[i].status := REFUSED;
end;

procedure register_access();
var ptr: 0..1;
begin
  ptr := register_bank();
  low_new[ptr] := staging_new;
  high_new[ptr] := true;
  if host = UNLINK_HIGH then
    host := DRAIN;
  else
    host := DONE;
  endif;
end;

procedure push_entry(w: walker_t; c: ctx_t; e: entry_t);
begin
  alias q: walkers[w].node_queues[c] do
    assert q.count < NODE_DEPTH "node entry sent to a full node queue";
    q.entries[q.count] := e;
    q.count := q.count + 1;
  endalias;
end;

procedure push_order(w: walker_t; p: packet_id_t; c: ctx_t);
begin
  alias o: walkers[w] do
    assert o.ordered < ORDER_DEPTH "order record sent to a full order queue";
    o.order[o.ordered].packet := p;
    o.order[o.ordered].ctx := c;
    o.ordered := o.ordered + 1;
  endalias;
end;

procedure pop_return(w: walker_t);
begin
  alias v: walkers[w] do
    for i := 0 to CONTEXTS-2 do
      if i + 1 < v.in_flight then
        v.request_record[i] := v.request_record[i+1];
        v.flight[i] := v.flight[i+1];
      endif;
    endfor;
    v.in_flight := v.in_flight - 1;
    undefine v.request_record[v.in_flight];
    undefine v.flight[v.in_flight];
  endalias;
end;

startstate "reset"
begin
  for w: walker_t do
    undefine walkers[w];
    walkers[w].queued := 0;
    for c: ctx_t do
      walkers[w].contexts[c].state := FREE;
      walkers[w].node_queues[c].count := 0;
    endfor;
    walkers[w].in_flight := 0;
    walkers[w].ordered := 0;
    walkers[w].copies := 0;
    last_counted[w] := PACKETS;
  endfor;
  for p: packet_id_t do
    undefine packets[p];
    packets[p].state := UNSENT;
  endfor;
  arrived := 0;
  for n := 0 to 1 do
    low_new[n] := false;
    high_new[n] := false;
  endfor;
  host := UNLINK_LOW;
  staging_new := false;
  epoch := 0;
  epoch_count[0] := 0;
  epoch_count[1] := 0;
  drain_pending := false;
end;

-- ingress: accept, look up, queue for the owning walker
ruleset kind: kind_t do
  rule "accept"
    arrived < PACKETS & walkers[walker_of(kind)].queued < QUEUE_DEPTH
  ==>
  var p: packet_id_t;
  begin
    p := arrived;
    packets[p].state := ACCEPTED;
    packets[p].kind := kind;
    packets[p].epoch := epoch;
    packets[p].marked := false;
    packets[p].walking := true;
    epoch_count[epoch] := epoch_count[epoch] + 1;
    alias v: walkers[walker_of(kind)] do
      v.queue[v.queued] := p;
      v.queued := v.queued + 1;
    endalias;
    arrived := arrived + 1;
  end;
endruleset;

ruleset w: walker_t; c: ctx_t do
  alias v: walkers[w] do

    -- start the oldest queued packet in a free context
    rule "start"
      v.queued > 0 & v.contexts[c].state = FREE & v.ordered < ORDER_DEPTH
      & (packets[v.queue[0]].kind != NO_WALK | v.node_queues[c].count < NODE_DEPTH)
    ==>
    var p: packet_id_t;
        e: entry_t;
    begin
      p := v.queue[0];
      push_order(w, p, c);
      if packets[p].kind = NO_WALK then
        e.packet := p;
        e.index := 0;
        e.has_node := false;
        e.ends_walk := true;
        push_entry(w, c, e);
        walk_end(p);
      else
        v.contexts[c].state := READY;
        v.contexts[c].packet := p;
        v.contexts[c].ptr := head(packets[p].kind);
        v.contexts[c].index := 0;
      endif;
      for i := 0 to QUEUE_DEPTH-2 do
        if i + 1 < v.queued then v.queue[i] := v.queue[i+1]; endif;
      endfor;
      v.queued := v.queued - 1;
      undefine v.queue[v.queued];
    end;

    -- send a node read with an entry reserved for its return
    rule "request"
      v.contexts[c].state = READY
      & (!RESERVATION | v.node_queues[c].count < NODE_DEPTH)
    ==>
    begin
      v.request_record[v.in_flight] := c;
      v.flight[v.in_flight].ptr := v.contexts[c].ptr;
      v.flight[v.in_flight].requester := c;
      v.flight[v.in_flight].status := PENDING;
      v.in_flight := v.in_flight + 1;
      v.contexts[c].state := WAITING;
    end;

  endalias;
endruleset;

-- bank arbitration: the register port always wins, walkers in any order
ruleset w: walker_t do
  rule "grant alone"
    oldest_pending(w) < CONTEXTS
  ==>
  begin
    grant(w);
  end;

  rule "two walkers meet, w wins"
    requests_bank(w, 0) & requests_bank(1-w, 0)
    | requests_bank(w, 1) & requests_bank(1-w, 1)
  ==>
  begin
    grant(w);
    refuse(1-w);
  end;

  rule "register port meets walker w"
    register_bank() < 2 & requests_bank(w, register_bank())
  ==>
  begin
    refuse(w);
    register_access();
  end;
endruleset;

rule "register port meets both walkers"
  register_bank() < 2 & requests_bank(0, register_bank()) & requests_bank(1, register_bank())
==>
begin
  refuse(0);
  refuse(1);
  register_access();
end;

rule "register access alone"
  register_bank() < 2
==>
begin
  register_access();
end;

-- returns reach the walker in request order
ruleset w: walker_t do
  alias v: walkers[w] do

    rule "return"
      v.in_flight > 0 & v.flight[0].status != PENDING
    ==>
    var c: ctx_t;
        r: request_t;
        e: entry_t;
        p: packet_id_t;
    begin
      c := v.request_record[0];
      r := v.flight[0];
      pop_return(w);
      assert r.requester = c "return given to a context that did not request it";
      assert v.contexts[c].state = WAITING "return for a context with no read";
      assert v.contexts[c].ptr = r.ptr "return for another pointer";
      p := v.contexts[c].packet;
      if r.status = REFUSED then
        v.contexts[c].state := READY;
      else
        assert r.low_new = r.high_new "walk saw half of a node rewrite";
        assert !(r.ptr = 1 & r.low_new) "walk read a node after its reuse";
        e.packet := p;
        e.index := v.contexts[c].index;
        e.has_node := true;
        e.ends_walk := is_last(r.ptr, r.low_new);
        push_entry(w, c, e);
        if e.ends_walk then
          walk_end(p);
          undefine v.contexts[c];
          v.contexts[c].state := FREE;
        else
          v.contexts[c].state := READY;
          v.contexts[c].ptr := next_ptr(r.ptr);
          v.contexts[c].index := v.contexts[c].index + 1;
        endif;
      endif;
    end;

    -- expander: the head packet's entries, then its count
    rule "expand"
      v.ordered > 0 & v.node_queues[v.order[0].ctx].count > 0
    ==>
    var p: packet_id_t;
        c: ctx_t;
        e: entry_t;
    begin
      p := v.order[0].packet;
      c := v.order[0].ctx;
      e := v.node_queues[c].entries[0];
      assert e.packet = p "node queue holds another packet's entry at its head";
      assert e.index = v.copies "node entries out of list order";
      alias q: v.node_queues[c] do
        for i := 0 to NODE_DEPTH-2 do
          if i + 1 < q.count then q.entries[i] := q.entries[i+1]; endif;
        endfor;
        q.count := q.count - 1;
        undefine q.entries[q.count];
      endalias;
      if e.has_node then v.copies := v.copies + 1; endif;
      if e.ends_walk then
        assert packets[p].state = ACCEPTED "second count for one packet";
        assert !packets[p].walking "count sent while the walk goes on";
        assert last_counted[w] = PACKETS | last_counted[w] < p "copies of one group out of arrival order";
        packets[p].state := COUNTED;
        last_counted[w] := p;
        v.copies := 0;
        for i := 0 to ORDER_DEPTH-2 do
          if i + 1 < v.ordered then v.order[i] := v.order[i+1]; endif;
        endfor;
        v.ordered := v.ordered - 1;
        undefine v.order[v.ordered];
      endif;
    end;

  endalias;
endruleset;

-- host: unlink node 1, drain, then reuse it
rule "write low word of node 0"
  host = UNLINK_LOW
==>
begin
  staging_new := true;
  host := UNLINK_HIGH;
end;

rule "write drain marker"
  host = DRAIN
==>
begin
  drain_write();
  if DRAIN_WAIT then host := POLL; else host := REUSE_LOW; endif;
end;

rule "drain marker written again while busy"
  host = POLL & drain_busy()
==>
begin
  drain_write();
end;

rule "read status, drain clear"
  host = POLL & !drain_busy()
==>
begin
  for p: packet_id_t do
    if packets[p].state != UNSENT & packets[p].marked then
      assert !packets[p].walking "drain busy clear while a marked walk goes on";
    endif;
  endfor;
  host := REUSE_LOW;
end;

rule "write low word of node 1"
  host = REUSE_LOW
==>
begin
  staging_new := true;
  host := REUSE_HIGH;
end;

rule "idle"
  host = DONE & arrived = PACKETS
  & forall p: packet_id_t do packets[p].state = COUNTED end
==>
begin
end;

liveness "every packet is counted and the node reused"
  host = DONE & arrived = PACKETS
  & forall p: packet_id_t do packets[p].state = COUNTED end;
