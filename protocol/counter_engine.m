-- Counter engine of the ingress view, one bank, cycle by cycle.

-- The bank has three entries and one credit queue of two slots for each of
-- its two credit sources (rollback and remote release). That is the smallest
-- size at which lookups, drains and both sources meet on one entry while a
-- queue is full of other entries. Every cell and every credit carries one
-- unit and counters reach one. Credits with no charge behind them are
-- offered until the first error, so that two credits to one entry can wait
-- and merge in one slot. A single counter per entry stands for the class
-- fields of the word, which are updated in the same way. The egress view has
-- one source and one queue, which this model covers as a subset. Other banks
-- share only the ready signal with this one, and a cycle in which they hold
-- it low looks here like a cycle without lookup or credits.

-- An operation (a lookup, or a drain of one queue slot) is issued in cycle a,
-- gets its word in the read stage (a+1), decides in a+2, writes in a+3 and is
-- held in a+4, because the bank returns the old word when a read meets the
-- write of the same address. Drains leave a queue oldest first, which stands
-- for the round-robin pick since drains to different entries commute.

-- SIZES

const
  ENTRIES: 3;
  QUEUE_DEPTH: 2;
  SOURCES: 2;          -- rollback (0) and remote release (1)
  COUNT_MAX: 1;
  STALL_LIMIT: 2;

type
  Entry: scalarset(ENTRIES);
  Count: 0..COUNT_MAX;
  Amount: 0..COUNT_MAX + SOURCES;
  Source: 0..SOURCES - 1;
  Slot: 0..QUEUE_DEPTH - 1;
  Fill: 0..QUEUE_DEPTH;
  OpKind: enum { LOOKUP, DRAIN };
  CreditOffer: array[Source] of boolean;
  CreditEntry: array[Source] of Entry;

  Queued: record
    entry: Entry;
    amount: Amount;
  end;

  CreditQueue: record
    fill: Fill;
    slot: array[Slot] of Queued;
  end;

  Operation: record
    valid: boolean;
    kind: OpKind;
    entry: Entry;
    charge: 0..1;
    credit: Amount;      -- taken by a lookup, or drained
    word: Count;
    expected: Count;     -- value the port order gives this lookup
  end;

  Result: record
    valid: boolean;
    entry: Entry;
    value: Count;
  end;

-- STATE

var
  bank: array[Entry] of Count;
  queue: array[Source] of CreditQueue;
  ready: boolean;
  read_stage: Operation;
  decide_stage: Operation;
  write_stage: Result;
  hold_stage: Result;
  sticky_error: boolean;

  not_ready_run: 0..STALL_LIMIT + 1;

  -- reference counters in port order
  reference: array[Entry] of Count;
  reference_error: boolean;

-- HELPERS

procedure remove_slot(s: Source; slot: Slot);
begin
  for i: Slot do
    if i >= slot & i + 1 < queue[s].fill then
      queue[s].slot[i] := queue[s].slot[i + 1];
    endif;
  endfor;
  undefine queue[s].slot[queue[s].fill - 1];
  queue[s].fill := queue[s].fill - 1;
end;

function slot_of(s: Source; entry: Entry): Fill;
begin
  for i: Slot do
    if i < queue[s].fill then
      if queue[s].slot[i].entry = entry then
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

procedure clear_operation(var op: Operation);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_result(var result: Result);
begin
  undefine result;
  result.valid := false;
end;

-- RESET

startstate "reset"
begin
  for e: Entry do
    bank[e] := 0;
    reference[e] := 0;
  endfor;
  undefine queue;
  for s: Source do
    queue[s].fill := 0;
  endfor;
  ready := true;
  clear_operation(read_stage);
  clear_operation(decide_stage);
  clear_result(write_stage);
  clear_result(hold_stage);
  sticky_error := false;
  reference_error := false;
  not_ready_run := 0;
end;

-- INPUTS

-- Lookups and credits are offered in the clock rule itself. A source need
-- not hold what ready refused, so an offer is simply not taken then. A
-- charge is offered only up to the counter maximum, which stands for the
-- limit check of the decide stage. A credit with no charge behind it is
-- offered only until the error flag is set, so that queued amounts stay
-- bounded.
function available(entry: Entry; lookup: 0..2; lookup_entry: Entry): Amount;
begin
  if lookup = 2 & lookup_entry = entry then
    return reference[entry] + 1;
  endif;
  return reference[entry];
end;

function backed(entry: Entry; other: boolean; other_entry: Entry;
                lookup: 0..2; lookup_entry: Entry): boolean;
begin
  if other & other_entry = entry then
    return available(entry, lookup, lookup_entry) >= 2;
  endif;
  return available(entry, lookup, lookup_entry) >= 1;
end;

function credits_allowed(rollback: boolean; rollback_entry: Entry;
                         release: boolean; release_entry: Entry;
                         lookup: 0..2; lookup_entry: Entry): boolean;
begin
  return !reference_error
    | ((!rollback | backed(rollback_entry, release, release_entry, lookup, lookup_entry))
       & (!release | backed(release_entry, rollback, rollback_entry, lookup, lookup_entry)));
end;

-- CLOCK

-- Lookup option 0 is no lookup, 1 a lookup without charge and 2 a lookup
-- with one unit. Unused entry arguments are ignored. A drain takes a full
-- queue first, else the fuller one, else the rollback queue. The design
-- alternates instead, which changes only which of two independent credits
-- drains first.
procedure clock(lookup: 0..2; lookup_entry: Entry;
                rollback: boolean; rollback_entry: Entry;
                release: boolean; release_entry: Entry);
  var credit: CreditOffer;
  var credit_entry: CreditEntry;
  var next_write: Result;
  var next_decide: Operation;
  var issue: Operation;
  var word: Count;
  var base: Count;
  var drain_source: Source;
  var slot: Fill;
begin
  credit[0] := rollback;
  credit[1] := release;
  credit_entry[0] := rollback_entry;
  credit_entry[1] := release_entry;

  -- Decide stage: result of the previous operation on the same word
  clear_result(next_write);
  if decide_stage.valid then
    word := decide_stage.word;
    if write_stage.valid & write_stage.entry = decide_stage.entry then
      word := write_stage.value;
    endif;

    -- A credit beyond the counter saturates at zero before the charge is
    -- added, so that the result matches the port order.
    if word < decide_stage.credit then
      sticky_error := true;
      base := 0;
    else
      base := word - decide_stage.credit;
    endif;
    if decide_stage.kind = LOOKUP then
      assert base = decide_stage.expected "lookup sees a stale counter";
    endif;

    next_write.valid := true;
    next_write.entry := decide_stage.entry;
    next_write.value := base + decide_stage.charge;
  endif;

  -- Read stage: results two and three operations back
  next_decide := read_stage;
  if read_stage.valid then
    if write_stage.valid & write_stage.entry = read_stage.entry then
      next_decide.word := write_stage.value;
    elsif hold_stage.valid & hold_stage.entry = read_stage.entry then
      next_decide.word := hold_stage.value;
    endif;
  endif;

  -- Issue: the lookup when ready, else a drain, a full queue first
  clear_operation(issue);
  if lookup > 0 then
    issue.valid := true;
    issue.kind := LOOKUP;
    issue.entry := lookup_entry;
    issue.charge := lookup - 1;
    issue.credit := 0;
    for s: Source do
      slot := slot_of(s, lookup_entry);
      if slot < QUEUE_DEPTH then
        issue.credit := issue.credit + queue[s].slot[slot].amount;
        remove_slot(s, slot);
      endif;
    endfor;
    issue.expected := reference[issue.entry];
    reference[issue.entry] := reference[issue.entry] + issue.charge;
  else
    drain_source := 0;
    if queue[1].fill > queue[0].fill then
      drain_source := 1;
    endif;
    if queue[drain_source].fill > 0 then
      issue.valid := true;
      issue.kind := DRAIN;
      issue.entry := queue[drain_source].slot[0].entry;
      issue.charge := 0;
      issue.credit := queue[drain_source].slot[0].amount;
      remove_slot(drain_source, 0);
    endif;
  endif;

  -- Bank read of the old word
  if issue.valid then
    issue.word := bank[issue.entry];
  endif;

  -- Credit intake after the issue took its slots, so a credit of this
  -- cycle never joins a slot that left in it.
  for s: Source do
    if credit[s] then
      reference_credit(credit_entry[s]);
      slot := slot_of(s, credit_entry[s]);
      if slot < QUEUE_DEPTH then
        queue[s].slot[slot].amount := queue[s].slot[slot].amount + 1;
      else
        assert queue[s].fill < QUEUE_DEPTH "credit queue overflow";
        queue[s].slot[queue[s].fill].entry := credit_entry[s];
        queue[s].slot[queue[s].fill].amount := 1;
        queue[s].fill := queue[s].fill + 1;
      endif;
    endif;
  endfor;

  -- Write stage
  if write_stage.valid then
    bank[write_stage.entry] := write_stage.value;
  endif;

  -- Advance
  hold_stage := write_stage;
  write_stage := next_write;
  decide_stage := next_decide;
  read_stage := issue;
  ready := forall s: Source do queue[s].fill < QUEUE_DEPTH endforall;

  -- Ready low stalls every lookup and credit source
  if ready then
    not_ready_run := 0;
  else
    not_ready_run := not_ready_run + 1;
    assert not_ready_run <= STALL_LIMIT "ready low too long";
  endif;
end;

-- Each input shape has its own rules, so that no cycle is tried twice. The
-- idle cycle repeats over its unused parameter.
ruleset e: Entry do
  rule "idle cycle"
  begin
    clock(0, e, false, e, false, e);
  end;
endruleset;

ruleset e: Entry; charge: 1..2 do
  rule "lookup"
    ready & reference[e] + charge - 1 <= COUNT_MAX
  ==>
  begin
    clock(charge, e, false, e, false, e);
  end;
endruleset;

ruleset c: Entry do
  rule "rollback"
    ready & credits_allowed(true, c, false, c, 0, c)
  ==>
  begin
    clock(0, c, true, c, false, c);
  end;

  rule "release"
    ready & credits_allowed(false, c, true, c, 0, c)
  ==>
  begin
    clock(0, c, false, c, true, c);
  end;
endruleset;

ruleset c: Entry; r: Entry do
  rule "rollback and release"
    ready & credits_allowed(true, c, true, r, 0, c)
  ==>
  begin
    clock(0, c, true, c, true, r);
  end;
endruleset;

ruleset e: Entry; charge: 1..2; c: Entry do
  rule "lookup and rollback"
    ready & reference[e] + charge - 1 <= COUNT_MAX
    & credits_allowed(true, c, false, c, charge, e)
  ==>
  begin
    clock(charge, e, true, c, false, c);
  end;

  rule "lookup and release"
    ready & reference[e] + charge - 1 <= COUNT_MAX
    & credits_allowed(false, c, true, c, charge, e)
  ==>
  begin
    clock(charge, e, false, c, true, c);
  end;
endruleset;

ruleset e: Entry; charge: 1..2; c: Entry; r: Entry do
  rule "lookup, rollback and release"
    ready & reference[e] + charge - 1 <= COUNT_MAX
    & credits_allowed(true, c, true, r, charge, e)
  ==>
  begin
    clock(charge, e, true, c, true, r);
  end;
endruleset;

-- PROPERTIES

invariant "counters match the port order when idle"
  (!read_stage.valid & !decide_stage.valid & !write_stage.valid
   & forall s: Source do queue[s].fill = 0 endforall)
  -> forall e: Entry do bank[e] = reference[e] endforall;

invariant "error flag matches the port order when idle"
  (!read_stage.valid & !decide_stage.valid & !write_stage.valid
   & forall s: Source do queue[s].fill = 0 endforall)
  -> sticky_error = reference_error;
