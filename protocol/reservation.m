-- Reservation protocol between two pipelines, message by message.

-- Each pipeline has one ingress entry, with a min and a shared counter of
-- limit one, and one egress entry of limit one. Every cell charges one unit,
-- and both pipelines' cells meet on one egress entry. The tracker has two
-- entries, and every crossbar FIFO and input queue holds one message. The
-- counter engine is taken as atomic here. Its own model covers the queue and
-- bypass behind each update.

-- The egress entry has a single class, so the egress class that the answer
-- and the release carry is not checked. Wider counters and more classes give
-- more states but no new order of messages.

-- The arbiters choose any waiting source, which covers round robin. Credit
-- returns of the crossbar FIFOs are taken at once, because a later return
-- only removes behaviour. Configuration descriptors other than the egress
-- threshold write complete at intake like a drop and are left out.

-- SIZES

const
  TRACKER_DEPTH: 2;
  FIFO_DEPTH: 1;
  LIMIT: 1;
  BUDGET: 4;           -- descriptors of both pipelines between idle points
  QUEUE_MAX: 2;        -- largest queue, an answer lane

type
  Pipe: scalarset(2);
  Index: 0..TRACKER_DEPTH - 1;
  Fill: 0..TRACKER_DEPTH;
  Count: 0..LIMIT;
  Total: 0..8;
  Class: enum { MIN, SHARED };
  Kind: enum { CELL, THRESHOLD };
  EntryState: enum { FREE, WAIT, DONE };
  Outcome: enum { ACCEPT, DROP, REJECT, CONFIGURED };

  TrackerEntry: record
    state: EntryState;
    kind: Kind;
    dst: Pipe;
    charged: boolean;   -- accepted at ingress
    iclass: Class;
    outcome: Outcome;
  end;

  -- one message format for the request, answer and credit planes
  Message: record
    kind: Kind;
    src: Pipe;
    dst: Pipe;
    index: Index;
    version: boolean;   -- threshold version the descriptor was issued under
    accept: boolean;
    iclass: Class;
  end;

  Queue: record
    count: 0..QUEUE_MAX;
    slot: array[0..QUEUE_MAX - 1] of Message;
  end;

-- STATE

var
  -- tracker
  tracker: array[Pipe] of array[Index] of TrackerEntry;
  head: array[Pipe] of Index;
  budget: 0..BUDGET;
  occupied: array[Pipe] of Fill;

  -- counters of the two views
  ingress: array[Pipe] of array[Class] of Count;
  egress: array[Pipe] of Count;

  -- egress threshold, as the version last written
  threshold_version: array[Pipe] of boolean;
  issued_version: array[Pipe] of boolean;
  write_pending: array[Pipe] of boolean;   -- configuration register holds a write

  -- request plane
  request_fifo: array[Pipe] of Queue;      -- per source, in the crossbar
  request_credit: array[Pipe] of 0..FIFO_DEPTH;
  request_queue: array[Pipe] of Queue;     -- per destination input queue

  -- answer plane, lane from destination to source
  answer_lane: array[Pipe] of array[Pipe] of Queue;

  -- credit plane
  credit_fifo: array[Pipe] of Queue;       -- per egress pipeline, in the crossbar
  credit_credit: array[Pipe] of 0..FIFO_DEPTH;
  credit_queue: array[Pipe] of Queue;      -- per source pipeline input queue

  -- cells in the buffer, by destination, source and ingress class
  buffered: array[Pipe] of array[Pipe] of array[Class] of 0..LIMIT;

-- QUEUES

procedure push(var queue: Queue; capacity: 0..QUEUE_MAX; message: Message);
begin
  assert queue.count < capacity "queue overflow";
  queue.slot[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: Queue);
begin
  for i: 0..QUEUE_MAX - 2 do
    if i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    endif;
  endfor;
  undefine queue.slot[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure make_empty(var queue: Queue);
begin
  undefine queue;
  queue.count := 0;
end;

-- TRACKER

function tail(p: Pipe): Index;
begin
  return (head[p] + occupied[p]) % TRACKER_DEPTH;
end;

procedure allocate(p: Pipe; entry: TrackerEntry);
begin
  assert occupied[p] < TRACKER_DEPTH "tracker overflow";
  assert tracker[p][tail(p)].state = FREE "tracker entry reused before retirement";
  tracker[p][tail(p)] := entry;
  occupied[p] := occupied[p] + 1;
end;

-- INGRESS CLASS

function ingress_full(p: Pipe): boolean;
begin
  return ingress[p][MIN] = LIMIT & ingress[p][SHARED] = LIMIT;
end;

function ingress_class(p: Pipe): Class;
begin
  if ingress[p][MIN] < LIMIT then
    return MIN;
  endif;
  return SHARED;
end;

-- RESET

startstate "reset"
begin
  budget := BUDGET;
  undefine tracker;
  for p: Pipe do
    for i: Index do
      tracker[p][i].state := FREE;
    endfor;
    head[p] := 0;
    occupied[p] := 0;
    for c: Class do
      ingress[p][c] := 0;
    endfor;
    egress[p] := 0;
    threshold_version[p] := false;
    issued_version[p] := false;
    write_pending[p] := false;
    make_empty(request_fifo[p]);
    request_credit[p] := FIFO_DEPTH;
    make_empty(request_queue[p]);
    make_empty(credit_fifo[p]);
    credit_credit[p] := FIFO_DEPTH;
    make_empty(credit_queue[p]);
    for q: Pipe do
      make_empty(answer_lane[p][q]);
      for i: Class do
        buffered[p][q][i] := 0;
      endfor;
    endfor;
  endfor;
end;

-- DESCRIPTOR INTAKE

-- A cell is charged and sends its reservation in the cycle it takes its
-- entry. A cell dropped at ingress completes at once.
ruleset p: Pipe; d: Pipe do
  rule "cell descriptor"
    budget > 0 & occupied[p] < TRACKER_DEPTH
    & (ingress_full(p) | request_credit[p] > 0)
  ==>
    var entry: TrackerEntry;
    var message: Message;
  begin
    undefine entry;
    entry.kind := CELL;
    entry.dst := d;
    if ingress_full(p) then
      entry.state := DONE;
      entry.charged := false;
      entry.outcome := DROP;
    else
      entry.state := WAIT;
      entry.charged := true;
      entry.iclass := ingress_class(p);
      ingress[p][entry.iclass] := ingress[p][entry.iclass] + 1;

      undefine message;
      message.kind := CELL;
      message.src := p;
      message.dst := d;
      message.index := tail(p);
      message.version := issued_version[p];
      push(request_fifo[p], FIFO_DEPTH, message);
      request_credit[p] := request_credit[p] - 1;
    endif;
    allocate(p, entry);
    budget := budget - 1;
  end;
endruleset;

-- The configuration register holds one egress threshold write, so a second
-- one waits at intake until the first has been written.
ruleset p: Pipe do
  rule "egress threshold descriptor"
    budget > 0 & occupied[p] < TRACKER_DEPTH
    & !write_pending[p] & request_credit[p] > 0
  ==>
    var entry: TrackerEntry;
    var message: Message;
  begin
    issued_version[p] := !issued_version[p];
    write_pending[p] := true;

    undefine entry;
    entry.state := WAIT;
    entry.kind := THRESHOLD;
    entry.dst := p;
    entry.charged := false;

    undefine message;
    message.kind := THRESHOLD;
    message.src := p;
    message.dst := p;
    message.index := tail(p);
    message.version := issued_version[p];
    push(request_fifo[p], FIFO_DEPTH, message);
    request_credit[p] := request_credit[p] - 1;
    allocate(p, entry);
    budget := budget - 1;
  end;
endruleset;

-- REQUEST PLANE

ruleset s: Pipe do
  rule "request arbitration"
    request_fifo[s].count > 0
    & request_queue[request_fifo[s].slot[0].dst].count < FIFO_DEPTH
  ==>
    var message: Message;
  begin
    message := request_fifo[s].slot[0];
    pop(request_fifo[s]);
    request_credit[s] := request_credit[s] + 1;
    push(request_queue[message.dst], FIFO_DEPTH, message);
  end;
endruleset;

-- EGRESS VIEW

-- A reservation from the own pipeline must see every threshold write that
-- was issued before it.
ruleset d: Pipe do
  rule "egress lookup"
    request_queue[d].count > 0
  ==>
    var message: Message;
    var answer: Message;
  begin
    message := request_queue[d].slot[0];
    pop(request_queue[d]);

    undefine answer;
    answer.src := message.src;
    answer.dst := d;
    answer.index := message.index;
    if message.kind = THRESHOLD then
      assert message.src = d "threshold write from another pipeline";
      assert write_pending[d] "threshold write without its register";
      threshold_version[d] := message.version;
      write_pending[d] := false;
      answer.accept := false;
    else
      if message.src = d then
        assert threshold_version[d] = message.version "reservation passed a threshold write";
      endif;
      answer.accept := egress[d] < LIMIT;
      if answer.accept then
        egress[d] := egress[d] + 1;
      endif;
    endif;
    push(answer_lane[d][message.src], TRACKER_DEPTH, answer);
  end;
endruleset;

-- ANSWER PLANE

ruleset d: Pipe; s: Pipe do
  rule "answer"
    answer_lane[d][s].count > 0
  ==>
    var answer: Message;
  begin
    answer := answer_lane[d][s].slot[0];
    pop(answer_lane[d][s]);

    alias entry: tracker[s][answer.index] do
      assert entry.state = WAIT "answer for an entry that waits for none";
      assert entry.dst = d "answer from the wrong destination";
      entry.state := DONE;
      if entry.kind = THRESHOLD then
        entry.outcome := CONFIGURED;
      elsif answer.accept then
        entry.outcome := ACCEPT;
      else
        entry.outcome := REJECT;
      endif;
    endalias;
  end;
endruleset;

-- RETIREMENT

-- Verdicts leave from the head only, so they keep descriptor order. A
-- rejected cell gives its ingress charge back here, one per cycle.
ruleset p: Pipe do
  rule "retire"
    occupied[p] > 0 & tracker[p][head[p]].state = DONE
  ==>
  begin
    alias entry: tracker[p][head[p]] do
      if entry.outcome = ACCEPT then
        buffered[entry.dst][p][entry.iclass] := buffered[entry.dst][p][entry.iclass] + 1;
      elsif entry.outcome = REJECT then
        assert ingress[p][entry.iclass] > 0 "rollback below zero";
        ingress[p][entry.iclass] := ingress[p][entry.iclass] - 1;
      endif;
      undefine entry;
      entry.state := FREE;
    endalias;
    head[p] := (head[p] + 1) % TRACKER_DEPTH;
    occupied[p] := occupied[p] - 1;
  end;
endruleset;

-- RELEASE AND CREDIT PLANE

-- The release link is held while the credit FIFO has no slot. The ingress
-- credit takes the crossbar even when the cell came from this pipeline.
ruleset d: Pipe; s: Pipe; i: Class do
  rule "release"
    buffered[d][s][i] > 0 & credit_credit[d] > 0
  ==>
    var message: Message;
  begin
    buffered[d][s][i] := buffered[d][s][i] - 1;
    assert egress[d] > 0 "egress release below zero";
    egress[d] := egress[d] - 1;

    undefine message;
    message.src := s;
    message.dst := d;
    message.iclass := i;
    push(credit_fifo[d], FIFO_DEPTH, message);
    credit_credit[d] := credit_credit[d] - 1;
  end;
endruleset;

ruleset d: Pipe do
  rule "credit arbitration"
    credit_fifo[d].count > 0
    & credit_queue[credit_fifo[d].slot[0].src].count < FIFO_DEPTH
  ==>
    var message: Message;
  begin
    message := credit_fifo[d].slot[0];
    pop(credit_fifo[d]);
    credit_credit[d] := credit_credit[d] + 1;
    push(credit_queue[message.src], FIFO_DEPTH, message);
  end;
endruleset;

ruleset s: Pipe do
  rule "ingress credit"
    credit_queue[s].count > 0
  ==>
    var message: Message;
  begin
    message := credit_queue[s].slot[0];
    pop(credit_queue[s]);
    assert ingress[s][message.iclass] > 0 "ingress release below zero";
    ingress[s][message.iclass] := ingress[s][message.iclass] - 1;
  end;
endruleset;

-- EXPECTED COUNTERS

-- Every charged cell is in exactly one place until its credit is applied.
function ingress_owed(p: Pipe; c: Class): Total;
  var n: Total;
begin
  n := 0;
  for i: Index do
    if tracker[p][i].state != FREE then
      if tracker[p][i].charged then
        if tracker[p][i].iclass = c then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  for d: Pipe do
    n := n + buffered[d][p][c];
    for k: 0..QUEUE_MAX - 1 do
      if k < credit_fifo[d].count then
        if credit_fifo[d].slot[k].src = p & credit_fifo[d].slot[k].iclass = c then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  for k: 0..QUEUE_MAX - 1 do
    if k < credit_queue[p].count then
      if credit_queue[p].slot[k].iclass = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function egress_owed(d: Pipe): Total;
  var n: Total;
begin
  n := 0;
  for s: Pipe do
    for k: 0..QUEUE_MAX - 1 do
      if k < answer_lane[d][s].count then
        if answer_lane[d][s].slot[k].accept then
          n := n + 1;
        endif;
      endif;
    endfor;
    for i: Index do
      if tracker[s][i].state = DONE then
        if tracker[s][i].outcome = ACCEPT & tracker[s][i].dst = d then
          n := n + 1;
        endif;
      endif;
    endfor;
    for i: Class do
      n := n + buffered[d][s][i];
    endfor;
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  return forall p: Pipe do
    occupied[p] = 0 & !write_pending[p]
    & request_fifo[p].count = 0 & request_queue[p].count = 0
    & credit_fifo[p].count = 0 & credit_queue[p].count = 0
    & (forall q: Pipe do
         answer_lane[p][q].count = 0
         & (forall i: Class do buffered[p][q][i] = 0 endforall)
       endforall)
  endforall;
end;

-- NEXT ROUND

-- The two pipelines take at most four descriptors between two idle points.
-- That is enough for both pipelines' requests to meet on one egress entry,
-- and for one pipeline to reuse a tracker entry while its other entry
-- waits. Tracker pointers and threshold versions carry over.
rule "next round"
  quiescent() & budget = 0
==>
begin
  budget := BUDGET;
end;

-- PROPERTIES

invariant "ingress counter equals its charged cells"
  forall p: Pipe do forall c: Class do ingress[p][c] = ingress_owed(p, c) endforall endforall;

invariant "egress counter equals its charged cells"
  forall d: Pipe do egress[d] = egress_owed(d) endforall;

invariant "counters are zero when every cell has left"
  quiescent() -> forall p: Pipe do
    egress[p] = 0 & forall c: Class do ingress[p][c] = 0 endforall endforall;

invariant "tracker entries in use are exactly the occupied ones"
  forall p: Pipe do forall i: Index do
    (tracker[p][i].state != FREE) = ((i + TRACKER_DEPTH - head[p]) % TRACKER_DEPTH < occupied[p])
  endforall endforall;

liveness "pending work can always drain"
  quiescent();
