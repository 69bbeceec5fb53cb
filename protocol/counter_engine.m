-- Counter engine of one view, one bank, cycle by cycle.

-- Four entries, a queue of three credits and counters up to two units are
-- the smallest sizes at which lookups, drains and merges meet on one entry
-- and the queue can fill with distinct entries. Every cell and every credit
-- port carries one unit. A single counter per entry stands for the two or
-- three class fields of the word, which are updated in the same way.

-- SIZES

const
  ENTRIES: 4;
  QUEUE_DEPTH: 3;
  COUNT_MAX: 2;
  CREDIT_PORTS: 2;    -- ingress: rollback and remote release
  STALL_LIMIT: 2;

type
  Entry: scalarset(ENTRIES);
  Count: 0..COUNT_MAX;
  Amount: 0..COUNT_MAX + CREDIT_PORTS;
  Slot: 0..QUEUE_DEPTH - 1;
  Fill: 0..QUEUE_DEPTH;
  Port: 0..CREDIT_PORTS - 1;
  OpKind: enum { LOOKUP, DRAIN };

  Queued: record
    entry: Entry;
    amount: Amount;
  end;

  ReadStage: record
    valid: boolean;
    kind: OpKind;
    entry: Entry;
    charge: 0..1;
    credit: Amount;          -- absorbed by a lookup, or drained
    rdata: Count;
    forward_valid: boolean;  -- write stage held this entry in the read cycle
    forward_value: Count;
    expected: Count;         -- value the port order gives this lookup
  end;

  WriteStage: record
    valid: boolean;
    entry: Entry;
    value: Count;
  end;

-- STATE

var
  bank: array[Entry] of Count;
  queue: array[Slot] of Queued;
  fill: Fill;
  decide: ReadStage;
  write: WriteStage;
  sticky_error: boolean;

  lookup_in: record
    valid: boolean;
    entry: Entry;
    charge: 0..1;
  end;
  credit_in: array[Port] of record
    valid: boolean;
    entry: Entry;
  end;
  stall_run: 0..STALL_LIMIT + 1;
  credit_wait: array[Port] of 0..STALL_LIMIT + 1;

  -- reference counters in port order
  reference: array[Entry] of Count;
  reference_error: boolean;

-- HELPERS

procedure remove_slot(slot: Slot);
begin
  for i: Slot do
    if i >= slot & i < fill - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[fill - 1];
  fill := fill - 1;
end;

function offered(entry: Entry): 0..CREDIT_PORTS;
  var count: 0..CREDIT_PORTS;
begin
  count := 0;
  for p: Port do
    if credit_in[p].valid then
      if credit_in[p].entry = entry then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function queued_slot(entry: Entry): Fill;
begin
  for i: Slot do
    if i < fill then
      if queue[i].entry = entry then
        return i;
      endif;
    endif;
  endfor;
  return QUEUE_DEPTH;
end;

procedure reference_credit(entry: Entry);
begin
  if reference[entry] = 0 then
    reference_error := true;
  else
    reference[entry] := reference[entry] - 1;
  endif;
end;

-- RESET

startstate "reset"
begin
  for e: Entry do
    bank[e] := 0;
    reference[e] := 0;
  endfor;
  undefine queue;
  fill := 0;
  undefine decide;
  decide.valid := false;
  undefine write;
  write.valid := false;
  sticky_error := false;
  reference_error := false;
  undefine lookup_in;
  lookup_in.valid := false;
  undefine credit_in;
  for p: Port do
    credit_in[p].valid := false;
  endfor;
  stall_run := 0;
  for p: Port do
    credit_wait[p] := 0;
  endfor;
end;

-- INPUTS

-- A charge is offered only below the counter maximum, which stands for the
-- threshold check of the decide stage. The source keeps a stalled lookup
-- until the engine takes it.
ruleset e: Entry; charge: 0..1 do
  rule "lookup offered"
    !lookup_in.valid & reference[e] + charge <= COUNT_MAX
  ==>
  begin
    lookup_in.valid := true;
    lookup_in.entry := e;
    lookup_in.charge := charge;
  end;
endruleset;

-- A credit with no charge behind it is offered only until the error flag
-- is set, so that queued amounts stay bounded.
ruleset p: Port; e: Entry do
  rule "credit offered"
    !credit_in[p].valid
    & (reference[e] > offered(e) | !reference_error)
  ==>
  begin
    credit_in[p].valid := true;
    credit_in[p].entry := e;
  end;
endruleset;

-- CLOCK

rule "clock"
  var base: Count;
  var seen: Count;
  var next_write: WriteStage;
  var issue: ReadStage;
  var stolen: boolean;
  var slot: Fill;
  var accepting: boolean;
begin
  -- Credit sources are held while fewer than two queue slots are free
  accepting := fill + 2 <= QUEUE_DEPTH;

  -- Decide stage: the newest update wins the bypass select
  undefine next_write;
  next_write.valid := false;
  if decide.valid then
    if write.valid & write.entry = decide.entry then
      base := write.value;
    elsif decide.forward_valid then
      base := decide.forward_value;
    else
      base := decide.rdata;
    endif;

    -- A credit beyond the counter saturates at zero before the charge is
    -- added, so that the result matches the port order.
    if base < decide.credit then
      sticky_error := true;
      seen := 0;
    else
      seen := base - decide.credit;
    endif;
    if decide.kind = LOOKUP then
      assert seen = decide.expected "lookup sees a stale counter";
    endif;

    next_write.valid := true;
    next_write.entry := decide.entry;
    next_write.value := seen + decide.charge;
  endif;

  -- Read port: a full queue takes it, else the lookup, else a drain
  stolen := !accepting;
  undefine issue;
  issue.valid := false;
  if fill > 0 & (stolen | !lookup_in.valid) then
    issue.valid := true;
    issue.kind := DRAIN;
    issue.entry := queue[0].entry;
    issue.charge := 0;
    issue.credit := queue[0].amount;
    remove_slot(0);
  elsif lookup_in.valid then
    issue.valid := true;
    issue.kind := LOOKUP;
    issue.entry := lookup_in.entry;
    issue.charge := lookup_in.charge;
    issue.credit := 0;
    slot := queued_slot(lookup_in.entry);
    if slot < QUEUE_DEPTH then
      issue.credit := queue[slot].amount;
      remove_slot(slot);
    endif;
    issue.expected := reference[issue.entry];
    reference[issue.entry] := reference[issue.entry] + issue.charge;
    undefine lookup_in;
    lookup_in.valid := false;
  endif;

  -- Stalled lookup
  if lookup_in.valid then
    stall_run := stall_run + 1;
    assert stall_run <= STALL_LIMIT "lookup stalled too long";
  else
    stall_run := 0;
  endif;

  -- Bank read returns the old word when the write stage hits the same entry
  if issue.valid then
    issue.rdata := bank[issue.entry];
    issue.forward_valid := false;
    if write.valid & write.entry = issue.entry then
      issue.forward_valid := true;
      issue.forward_value := write.value;
    endif;
  endif;

  -- Credit intake after the read port took its slot, so a credit of this
  -- cycle never joins a slot that was absorbed or drained in it.
  for p: Port do
    if credit_in[p].valid & !accepting then
      credit_wait[p] := credit_wait[p] + 1;
      assert credit_wait[p] <= STALL_LIMIT "credit source held too long";
    elsif credit_in[p].valid then
      credit_wait[p] := 0;
      reference_credit(credit_in[p].entry);
      slot := queued_slot(credit_in[p].entry);
      if slot < QUEUE_DEPTH then
        queue[slot].amount := queue[slot].amount + 1;
      else
        assert fill < QUEUE_DEPTH "credit queue overflow";
        queue[fill].entry := credit_in[p].entry;
        queue[fill].amount := 1;
        fill := fill + 1;
      endif;
      undefine credit_in[p];
      credit_in[p].valid := false;
    endif;
  endfor;

  -- Write stage
  if write.valid then
    bank[write.entry] := write.value;
  endif;

  -- Advance
  write := next_write;
  decide := issue;
end;

-- PROPERTIES

invariant "counters match the port order when idle"
  (!decide.valid & !write.valid & fill = 0)
  -> forall e: Entry do bank[e] = reference[e] endforall;

invariant "error flag matches the port order when idle"
  (!decide.valid & !write.valid & fill = 0)
  -> sticky_error = reference_error;
