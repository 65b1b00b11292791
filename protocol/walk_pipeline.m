-- sizes
const
  CONTEXTS: 2;
  LATENCY: 3;
  PERIOD: LATENCY + 1;
  ARBITRATION: 1;
  WALKER: 1;
  NODE_DEPTH: 2;
  ORDER_DEPTH: CONTEXTS + 1;
  MAX_LIST: 2;

  -- rules that the broken runs switch off
  RETURN_FIRST: true;
  RESERVATION: true;
  ROTATION: true;

type
  ctx_t: 0..CONTEXTS-1;
  ctx_or_none_t: 0..CONTEXTS;
  packet_id_t: 0..ORDER_DEPTH-1;
  index_t: 0..MAX_LIST-1;
  cycle_t: 0..4*PERIOD-1;
  walker_t: 0..3;

  context_state_t: enum { FREE, READY, FLIGHT };
  context_t: record
    state: context_state_t;
    packet: packet_id_t;
    index: index_t;
    length: 1..MAX_LIST;
    tries: 0..3;
    excused: boolean;
  end;

  outcome_t: enum { PENDING, GRANTED, BY_WALKER, BY_REGISTER };
  stage_t: record
    valid: boolean;
    requester: ctx_t;
    outcome: outcome_t;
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

  -- 0 no packet, 1 a packet without a walk, k a list of k-1 nodes
  offer_t: 0..MAX_LIST+1;
  answer_t: enum { GRANT, WALKER_WINS, REGISTER_WINS };

var
  cycle: cycle_t;
  contexts: array [ctx_t] of context_t;
  stages: array [0..LATENCY] of stage_t;
  request_record: array [0..LATENCY] of ctx_or_none_t;
  node_queues: array [ctx_t] of node_queue_t;
  order: array [0..ORDER_DEPTH-1] of order_t;
  ordered: 0..ORDER_DEPTH;
  copies: 0..MAX_LIST;

function top_walker(): walker_t;
begin
  if !ROTATION then return 0; endif;
  return (cycle / PERIOD) % 4;
end;

function node_free(c: ctx_t): 0..NODE_DEPTH;
begin
  return NODE_DEPTH - node_queues[c].count;
end;

function frees(c: ctx_t): boolean;
begin
  return stages[LATENCY].valid & request_record[LATENCY] = c
    & stages[LATENCY].outcome = GRANTED
    & contexts[c].index + 1 = contexts[c].length;
end;

function can_pop(): boolean;
begin
  return ordered > 0 & node_queues[order[0].ctx].count > 0;
end;

function idle(): boolean;
begin
  return ordered = 0
    & forall c: ctx_t do contexts[c].state = FREE & node_queues[c].count = 0 end
    & forall j: 0..LATENCY do !stages[j].valid end;
end;

startstate "reset"
begin
  cycle := 0;
  for c: ctx_t do
    undefine contexts[c];
    contexts[c].state := FREE;
    undefine node_queues[c];
    node_queues[c].count := 0;
  endfor;
  for j := 0 to LATENCY do
    undefine stages[j];
    stages[j].valid := false;
    request_record[j] := CONTEXTS;
  endfor;
  undefine order;
  ordered := 0;
  copies := 0;
end;

ruleset answer: answer_t; expand: boolean; offer: offer_t;
        start_ctx: ctx_t; pick: ctx_t do
  rule "cycle"
    (answer = GRANT | stages[ARBITRATION].valid & (answer = REGISTER_WINS | top_walker() != WALKER))
    & (can_pop() | !expand)
    & (offer = 0 & start_ctx = 0
       | offer > 0 & ordered < ORDER_DEPTH & (contexts[start_ctx].state = FREE | frees(start_ctx)))
    & (pick = 0 | contexts[pick].state != FLIGHT | offer > 1 & pick = start_ctx)
  ==>
  var
    returning: ctx_or_none_t;
    refused: boolean;
    write_ctx: ctx_or_none_t;
    write: entry_t;
    started: ctx_or_none_t;
    sent: ctx_or_none_t;
    popped: ctx_or_none_t;
    c: ctx_t;
    p: packet_id_t;
    e: entry_t;
    room: 0..NODE_DEPTH;
    renumber: boolean;
  begin
    renumber := false;
    returning := CONTEXTS;
    refused := false;
    write_ctx := CONTEXTS;
    started := CONTEXTS;
    sent := CONTEXTS;
    popped := CONTEXTS;
    undefine write;

    -- return in the node register, context taken from the request record
    if stages[LATENCY].valid then
      c := request_record[LATENCY];
      assert stages[LATENCY].requester = c "return given to a context that did not request it";
      assert contexts[c].state = FLIGHT "return for a context with no read in flight";
      if stages[LATENCY].outcome = GRANTED then
        write_ctx := c;
        write.packet := contexts[c].packet;
        write.index := contexts[c].index;
        write.has_node := true;
        write.ends_walk := contexts[c].index + 1 = contexts[c].length;
        if write.ends_walk then
          undefine contexts[c];
          contexts[c].state := FREE;
        else
          contexts[c].index := contexts[c].index + 1;
          contexts[c].state := READY;
          returning := c;
        endif;
      else
        contexts[c].state := READY;
        returning := c;
        refused := true;
      endif;
    endif;

    -- start the next packet in a free context, the one just freed included
    if offer > 0 & ordered < ORDER_DEPTH then
      c := start_ctx;
      if contexts[c].state != FREE then
        for k: ctx_t do
          if contexts[k].state = FREE then c := k; endif;
        endfor;
      endif;
      if contexts[c].state = FREE then
        if offer = 1 then
          -- one entry write a cycle, so the start waits for a cycle without a return
          if write_ctx = CONTEXTS & node_free(c) >= 1 then
            write_ctx := c;
            write.packet := ordered;
            write.index := 0;
            write.has_node := false;
            write.ends_walk := true;
            started := c;
          endif;
        else
          contexts[c].state := READY;
          contexts[c].packet := ordered;
          contexts[c].index := 0;
          contexts[c].length := offer - 1;
          contexts[c].tries := 0;
          contexts[c].excused := false;
          started := c;
        endif;
      endif;
      if started != CONTEXTS then
        order[ordered].packet := ordered;
        order[ordered].ctx := started;
        ordered := ordered + 1;
      endif;
    endif;

    -- request slot: the returning context first, else any ready context with room
    if returning != CONTEXTS & RETURN_FIRST then
      c := returning;
      room := node_free(c);
      if write_ctx = c & room > 0 then room := room - 1; endif;
      if room >= 1 | !RESERVATION then sent := c; endif;
    endif;
    if sent = CONTEXTS then
      for k: ctx_t do
        room := node_free(k);
        if write_ctx = k & room > 0 then room := room - 1; endif;
        if contexts[k].state = READY & (room >= 1 | !RESERVATION)
           & (sent = CONTEXTS | k = pick) then
          sent := k;
        endif;
      endfor;
    endif;
    if refused then
      assert sent = returning "refused read not retried one period later";
    endif;

    -- bank arbitration
    if stages[ARBITRATION].valid then
      c := stages[ARBITRATION].requester;
      if answer = GRANT then
        stages[ARBITRATION].outcome := GRANTED;
        contexts[c].tries := 0;
        contexts[c].excused := false;
      elsif answer = REGISTER_WINS then
        stages[ARBITRATION].outcome := BY_REGISTER;
        contexts[c].excused := true;
      else
        stages[ARBITRATION].outcome := BY_WALKER;
        if !contexts[c].excused then
          assert contexts[c].tries < 3 "refused read not granted within four tries";
          contexts[c].tries := contexts[c].tries + 1;
        endif;
      endif;
    endif;

    -- expander: head packet's entries in order, count at the end of its walk
    if expand & ordered > 0 then
      p := order[0].packet;
      c := order[0].ctx;
      if node_queues[c].count > 0 then
        e := node_queues[c].entries[0];
        assert e.packet = p "node queue holds another packet's entry at its head";
        assert e.index = copies | !e.has_node "node entries out of list order";
        popped := c;
        if e.has_node then copies := copies + 1; endif;
        if e.ends_walk then
          assert p = 0 "packets expanded out of arrival order";
          copies := 0;
          for i := 0 to ORDER_DEPTH-2 do
            if i + 1 < ordered then order[i] := order[i+1]; endif;
          endfor;
          ordered := ordered - 1;
          undefine order[ordered];
          renumber := true;
        endif;
      endif;
    endif;

    -- node queue write at the same edge as the pop
    if write_ctx != CONTEXTS then
      assert node_queues[write_ctx].count < NODE_DEPTH "node entry written to a full node queue";
    endif;
    if popped != CONTEXTS then
      alias q: node_queues[popped] do
        for i := 0 to NODE_DEPTH-2 do
          if i + 1 < q.count then q.entries[i] := q.entries[i+1]; endif;
        endfor;
        q.count := q.count - 1;
        undefine q.entries[q.count];
      endalias;
    endif;
    if write_ctx != CONTEXTS then
      alias q: node_queues[write_ctx] do
        q.entries[q.count] := write;
        q.count := q.count + 1;
      endalias;
    endif;

    -- renumber packets by their place in the order queue, so that equal states hash alike
    if renumber then
      for i := 0 to ORDER_DEPTH-1 do
        if i < ordered then order[i].packet := order[i].packet - 1; endif;
      endfor;
      for k: ctx_t do
        if contexts[k].state != FREE then contexts[k].packet := contexts[k].packet - 1; endif;
        for i := 0 to NODE_DEPTH-1 do
          if i < node_queues[k].count then
            node_queues[k].entries[i].packet := node_queues[k].entries[i].packet - 1;
          endif;
        endfor;
      endfor;
    endif;

    -- stations and the request record move on
    for j := LATENCY to 1 by -1 do
      stages[j] := stages[j-1];
      request_record[j] := request_record[j-1];
    endfor;
    undefine stages[0];
    if sent != CONTEXTS then
      contexts[sent].state := FLIGHT;
      stages[0].valid := true;
      stages[0].requester := sent;
      stages[0].outcome := PENDING;
      request_record[0] := sent;
    else
      stages[0].valid := false;
      request_record[0] := CONTEXTS;
    endif;

    cycle := (cycle + 1) % (4*PERIOD);
  end;
endruleset;

liveness "every started packet is counted" idle();
