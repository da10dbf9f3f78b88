-- Dispatch and result order

const
  EVENTS: 4;
  QUEUE_DEPTH: 2;
  RESULT_SLOTS: 2;
  ORDER_DEPTH: 3;

type
  strip_t: 0..1;
  event_t: 0..EVENTS-1;
  count_t: 0..EVENTS;

  message_t: record
    job: boolean;
    event: event_t;
  end;

  message_register_t: record
    valid: boolean;
    message: message_t;
  end;

  queue_t: record
    entry: array [0..QUEUE_DEPTH-1] of message_t;
    count: 0..QUEUE_DEPTH;
  end;

  result_t: record
    event: event_t;
    strip: strip_t;
  end;

  slots_t: record
    entry: array [0..RESULT_SLOTS-1] of result_t;
    count: 0..RESULT_SLOTS;
  end;

var
  -- events as accepted
  accepted: count_t;
  owner: array [event_t] of strip_t;
  update: array [event_t] of boolean;

  -- event_dispatch
  dispatch_valid: boolean;
  dispatch_event: event_t;
  message_register: array [strip_t] of message_register_t;
  order: array [0..ORDER_DEPTH-1] of strip_t;
  order_count: 0..ORDER_DEPTH;

  -- partitions
  queue: array [strip_t] of queue_t;
  applied: array [strip_t] of array [event_t] of boolean;
  slots: array [strip_t] of slots_t;

  -- result_merge and event_egress
  egress_valid: boolean;
  egress: result_t;
  egress_sequence: count_t;
  delivered: count_t;

function neighbour(s: strip_t): strip_t;
begin
  return 1 - s;
end;

startstate "after reset"
begin
  accepted := 0;
  undefine owner;
  undefine update;

  dispatch_valid := false;
  undefine dispatch_event;
  for s: strip_t do
    message_register[s].valid := false;
    undefine message_register[s].message;
    undefine queue[s].entry;
    queue[s].count := 0;
    undefine slots[s].entry;
    slots[s].count := 0;
    for e: event_t do
      applied[s][e] := false;
    end;
  end;
  undefine order;
  order_count := 0;

  egress_valid := false;
  undefine egress;
  undefine egress_sequence;
  delivered := 0;
end;

-- Accept the next event with any owner and any neighbour update
ruleset o: strip_t; u: boolean do
  rule "accept event"
    !dispatch_valid & accepted < EVENTS
  ==>
  begin
    owner[accepted] := o;
    update[accepted] := u;
    dispatch_event := accepted;
    dispatch_valid := true;
    accepted := accepted + 1;
  end;
end;

-- Dispatch all or nothing
rule "dispatch"
  dispatch_valid
  & !message_register[owner[dispatch_event]].valid
  & (update[dispatch_event] -> !message_register[neighbour(owner[dispatch_event])].valid)
  & order_count < ORDER_DEPTH
==>
var
  e: event_t;
  s: strip_t;
begin
  e := dispatch_event;
  s := owner[e];

  message_register[s].valid := true;
  message_register[s].message.job := true;
  message_register[s].message.event := e;

  if update[e] then
    message_register[neighbour(s)].valid := true;
    message_register[neighbour(s)].message.job := false;
    message_register[neighbour(s)].message.event := e;
  end;

  order[order_count] := s;
  order_count := order_count + 1;

  dispatch_valid := false;
  undefine dispatch_event;
end;

ruleset s: strip_t do

  -- Take the message into the strip queue
  rule "take message"
    message_register[s].valid & queue[s].count < QUEUE_DEPTH
  ==>
  begin
    queue[s].entry[queue[s].count] := message_register[s].message;
    queue[s].count := queue[s].count + 1;
    message_register[s].valid := false;
    undefine message_register[s].message;
  end;

  -- Serve the queue head, a job only with a free result slot
  rule "serve queue head"
    queue[s].count > 0
    & (queue[s].entry[0].job -> slots[s].count < RESULT_SLOTS)
  ==>
  var
    m: message_t;
  begin
    m := queue[s].entry[0];

    if m.job then
      if owner[m.event] != s then
        error "job at a strip that does not own its event";
      end;

      -- Check the surface the job reads
      for e: event_t do
        if e < m.event then
          if update[e] & owner[e] != s & !applied[s][e] then
            error "job reads before an earlier update is applied";
          end;
        elsif applied[s][e] then
          error "job reads an update of a later event";
        end;
      end;

      slots[s].entry[slots[s].count].event := m.event;
      slots[s].entry[slots[s].count].strip := s;
      slots[s].count := slots[s].count + 1;
    else
      if owner[m.event] = s | !update[m.event] then
        error "update at a strip that does not expect it";
      end;
      if applied[s][m.event] then
        error "update applied twice";
      end;
      applied[s][m.event] := true;
    end;

    for i := 0 to QUEUE_DEPTH - 1 do
      if i + 1 < queue[s].count then
        queue[s].entry[i] := queue[s].entry[i + 1];
      end;
    end;
    queue[s].count := queue[s].count - 1;
    undefine queue[s].entry[queue[s].count];
  end;

end;

-- Merge the result of the strip at the order head
rule "merge result"
  order_count > 0 & slots[order[0]].count > 0 & !egress_valid
==>
var
  s: strip_t;
  r: result_t;
begin
  s := order[0];
  r := slots[s].entry[0];

  if r.strip != s | owner[r.event] != s then
    error "result from a strip other than the owner";
  end;

  egress := r;
  egress_sequence := delivered;
  egress_valid := true;

  for i := 0 to RESULT_SLOTS - 1 do
    if i + 1 < slots[s].count then
      slots[s].entry[i] := slots[s].entry[i + 1];
    end;
  end;
  slots[s].count := slots[s].count - 1;
  undefine slots[s].entry[slots[s].count];

  for i := 0 to ORDER_DEPTH - 1 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

-- Deliver the egress word at score_ready
rule "deliver"
  egress_valid
==>
begin
  if egress.event != delivered | egress_sequence != delivered then
    error "event delivered out of acceptance order";
  end;
  delivered := delivered + 1;
  egress_valid := false;
  undefine egress;
  undefine egress_sequence;
end;

-- Idle once every event is delivered
rule "stream finished"
  delivered = EVENTS
==>
begin
end;

invariant "order FIFO names every dispatched event in flight"
  order_count = accepted - delivered - (dispatch_valid ? 1 : 0) - (egress_valid ? 1 : 0);

cover "results wait while the order head belongs to the other strip"
  order_count = ORDER_DEPTH & slots[neighbour(order[0])].count = RESULT_SLOTS
  & slots[order[0]].count = 0 & dispatch_valid;

cover "dispatch held by the neighbour's message register only"
  dispatch_valid & order_count < ORDER_DEPTH & update[dispatch_event]
  & !message_register[owner[dispatch_event]].valid & message_register[neighbour(owner[dispatch_event])].valid;

cover "job queued behind an update of an older event"
  queue[0].count = QUEUE_DEPTH & !queue[0].entry[0].job & queue[0].entry[QUEUE_DEPTH - 1].job;
