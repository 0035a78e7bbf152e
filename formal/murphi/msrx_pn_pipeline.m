const
  ASSOC_COUNT : 2;
  FLIGHT_SLOTS : 3;                      -- waiting for a verdict, and per association
  OUTCOME_SETS : 8;                      -- 2^FLIGHT_SLOTS
  LOW_SIZE : 3;                          -- stands for 2^32
  HIGH_SIZE : 2;
  PN_SPACE : LOW_SIZE * HIGH_SIZE;       -- stands for 2^64
  PN_MAX : PN_SPACE - 1;
  WINDOW_MAX : 2;

  -- PLANTED BUGS
  BUG_NO_MAX : false;                    -- advance to PN + 1
  BUG_NO_INTERLOCK : false;              -- follow a frame before its check
  BUG_HOLD_AT_CHECK : false;             -- hold set by the advance, not by the read
  BUG_ADVANCE_FIRST : false;             -- advance beats restore, restore buffered
  BUG_SW_IGNORES_HOLD : false;
  BUG_SW_NO_RESERVE : false;             -- waiting software write does not block reads
  BUG_RESTORE_OWN_OLD : false;           -- restore writes the frame's own read value
  BUG_NO_RECHECK : false;                -- no recovery from the committed value
  BUG_FOLLOW_EXHAUSTED : false;          -- follow a frame that set the exhausted flag
  BUG_STALE_ADVANCE : false;             -- no second read after a restore, even with nothing to write
  BUG_NO_COMMIT_PASS : false;            -- a pass leaves the committed value
  BUG_NO_HANDOVER : false;               -- a follower checked late keeps the value it read

type
  Assoc : scalarset(ASSOC_COUNT);
  Pn : 0 .. PN_MAX;
  PnLow : 0 .. LOW_SIZE - 1;
  PnTop : 0 .. PN_SPACE;                 -- PN_SPACE means beyond the PN space
  Window : 0 .. WINDOW_MAX;
  SoftwareChoice : 0 .. 2;
  FlightIndex : 0 .. FLIGHT_SLOTS - 1;
  FlightCount : 0 .. FLIGHT_SLOTS;
  FrameCount : 0 .. FLIGHT_SLOTS + 2;
  Outcome : enum { NO_VERDICT, PASS, FAIL };
  CheckState : enum { LOADED, READ_AGAIN, READ_ALONE };

  Entry : record
    next : Pn;
    exhausted : boolean;
  end;

  Tag : record
    valid : boolean;
    assoc : Assoc;
  end;

  CheckStage : record
    valid : boolean;
    state : CheckState;
    assoc : Assoc;
    pnLow : PnLow;
    data : Entry;                        -- registered read data
    follower : boolean;                  -- frames of the association waited at the read
    restored : boolean;                  -- restore to the entry since the read
    committed : PnTop;                   -- oldest frame of the association only
  end;

  Flight : record
    assoc : Assoc;
    pn : Pn;
    cancelled : boolean;
    committed : PnTop;                   -- oldest frame of the association only
    held : Entry;                        -- only with BUG_RESTORE_OWN_OLD
  end;

  Restore : record
    valid : boolean;
    assoc : Assoc;
    value : Entry;
  end;

var
  window : Window;

  -- PN TABLE
  table : array [Assoc] of Pn;
  exhausted : array [Assoc] of boolean;

  -- STAGES
  lookup : Tag;
  readStage : Tag;
  check : CheckStage;
  flight : array [FlightIndex] of Flight;
  flightCount : FlightCount;
  restoreBuffer : Restore;               -- only with BUG_ADVANCE_FIRST

  -- REGISTER SLICE
  swPending : boolean;
  swAssoc : Assoc;

  -- IN-ORDER REFERENCE
  model : array [Assoc] of Entry;        -- next PN after the frames decided so far
  passedTop : array [Assoc] of PnTop;

-- FUNCTIONS

function SoftwareValue(c : SoftwareChoice) : Pn;
begin
  switch c
  case 0: return 0;
  case 1: return LOW_SIZE + 1;
  else return PN_MAX;
  end;
end;

function Effective(e : Entry) : PnTop;
begin
  return e.exhausted ? PN_SPACE : e.next;
end;

function NextOf(value : PnTop) : Pn;
begin
  return value = PN_SPACE ? PN_MAX : value;
end;

function EntryOf(value : PnTop) : Entry;
var e : Entry;
begin
  e.next := NextOf(value);
  e.exhausted := value = PN_SPACE;
  return e;
end;

function Larger(a : PnTop; b : PnTop) : PnTop;
begin
  return a > b ? a : b;
end;

function Lowest(next : Pn) : Pn;
begin
  return next >= window ? next - window : 0;
end;

function Recover(lowest : Pn; pnLow : PnLow) : PnTop;
var high : 0 .. HIGH_SIZE - 1;
begin
  high := lowest / LOW_SIZE;
  if pnLow >= lowest % LOW_SIZE then
    return high * LOW_SIZE + pnLow;
  elsif high + 1 < HIGH_SIZE then
    return (high + 1) * LOW_SIZE + pnLow;
  else
    return PN_SPACE;
  end;
end;

function AdvanceValue(pn : Pn) : Entry;
begin
  return EntryOf(pn + 1);
end;

-- A frame that is not cancelled and recovered a PN at or above its committed
-- value has raised the entry, and its fail must restore it.
function Raised(f : Flight) : boolean;
begin
  return !f.cancelled & f.pn >= f.committed;
end;

function Ahead(a : Assoc; deciding : boolean) : FlightCount;
var count : FlightCount;
begin
  count := 0;
  for i : FlightIndex do
    if i < flightCount & flight[i].assoc = a & !(deciding & i = 0) then
      count := count + 1;
    end;
  end;
  return count;
end;

function Oldest(a : Assoc) : FlightIndex;
begin
  for i : FlightIndex do
    if i < flightCount & flight[i].assoc = a then
      return i;
    end;
  end;
  error "no frame of the association waits";
end;

function Owners(a : Assoc) : FrameCount;
var count : FrameCount;
begin
  count := Ahead(a, false);
  if readStage.valid & readStage.assoc = a then count := count + 1; end;
  if check.valid & check.assoc = a then count := count + 1; end;
  return count;
end;

function SetExhausted(a : Assoc; deciding : boolean) : boolean;
begin
  return exists i : FlightIndex do
           i < flightCount & flight[i].assoc = a & !(deciding & i = 0)
           & !flight[i].cancelled & flight[i].pn = PN_MAX
         end;
end;

function HeadRestores(a : Assoc; deciding : boolean) : boolean;
begin
  return deciding & flight[0].assoc = a & Raised(flight[0]);
end;

function SoftwareHeld(a : Assoc) : boolean;
begin
  if BUG_SW_IGNORES_HOLD then
    return false;
  elsif BUG_HOLD_AT_CHECK then
    return Ahead(a, false) > 0;
  else
    return Owners(a) > 0;
  end;
end;

-- A second read is not held back by a waiting software write, which waits
-- for this frame in any case.
function MayReadAgain(a : Assoc; deciding : boolean) : boolean;
begin
  return (BUG_FOLLOW_EXHAUSTED | !SetExhausted(a, deciding))
         & !HeadRestores(a, deciding);
end;

function RestoreValue() : PnTop;
var value : PnTop;
begin
  value := flight[0].committed;
  for i : FlightIndex do
    if i > 0 & i < flightCount & flight[i].assoc = flight[0].assoc & !flight[i].cancelled then
      value := Larger(value, flight[i].pn + 1);
    end;
  end;
  return value;
end;

function Raises(a : Assoc) : boolean;
var value : PnTop;
begin
  value := Effective(model[a]);
  for i : FlightIndex do
    if i < flightCount & flight[i].assoc = a & !flight[i].cancelled & flight[i].pn >= value then
      value := flight[i].pn + 1;
    end;
  end;
  return (exhausted[a] ? PN_SPACE : table[a]) = value;
end;

function HoldsCommitted(a : Assoc) : boolean;
begin
  for i : FlightIndex do
    if i < flightCount & flight[i].assoc = a then
      return !isundefined(flight[i].committed) & flight[i].committed = Effective(model[a]);
    end;
  end;
  if check.valid & check.assoc = a then
    return !isundefined(check.committed) & check.committed = Effective(model[a]);
  end;
  return true;
end;

-- IN-ORDER REFERENCE

function ReferenceStep(e : Entry; pnLow : PnLow; pass : boolean) : Entry;
var pn : PnTop;
begin
  pn := Recover(Lowest(e.next), pnLow);
  if pass & !e.exhausted & pn != PN_SPACE & pn >= e.next then
    return AdvanceValue(pn);
  end;
  return e;
end;

procedure CheckRecovery(e : Entry; pnLow : PnLow; pn : PnTop; cancelled : boolean);
var expected : PnTop;
begin
  expected := Recover(Lowest(e.next), pnLow);
  assert cancelled = (e.exhausted | expected = PN_SPACE) "frame cancelled unlike the in-order reference";
  if !cancelled then
    assert pn = expected "PN recovered unlike the in-order reference";
  end;
end;

-- The frames ahead of a checked frame have no verdicts yet, so its result
-- must match the reference for every outcome they can still have.
procedure CheckEveryOutcome(a : Assoc; pnLow : PnLow; pn : PnTop; cancelled : boolean);
var e : Entry;
    choice : 0 .. OUTCOME_SETS;
begin
  for outcomes : 0 .. OUTCOME_SETS - 1 do
    e := model[a];
    choice := outcomes;
    for i : FlightIndex do
      if i < flightCount & flight[i].assoc = a then
        if !flight[i].cancelled then
          e := ReferenceStep(e, flight[i].pn % LOW_SIZE, choice % 2 = 1);
        end;
        choice := choice / 2;
      end;
    end;
    CheckRecovery(e, pnLow, pn, cancelled);
  end;
end;

procedure ModelVerdict(f : Flight; pass : boolean);
var a : Assoc;
begin
  a := f.assoc;
  if !f.cancelled then
    CheckRecovery(model[a], f.pn % LOW_SIZE, f.pn, false);
  end;
  if pass then
    assert f.pn + window >= passedTop[a] "replayed PN passed";
    if f.pn + 1 > passedTop[a] then
      passedTop[a] := f.pn + 1;
    end;
    model[a] := ReferenceStep(model[a], f.pn % LOW_SIZE, true);
  end;
end;

-- START

ruleset wide : boolean do
  startstate "reset"
  begin
    window := wide ? WINDOW_MAX : 0;
    for a : Assoc do
      table[a] := 0;
      exhausted[a] := false;
      model[a].next := 0;
      model[a].exhausted := false;
      passedTop[a] := 0;
    end;
    undefine lookup;
    lookup.valid := false;
    undefine readStage;
    readStage.valid := false;
    undefine check;
    check.valid := false;
    undefine flight;
    flightCount := 0;
    undefine restoreBuffer;
    restoreBuffer.valid := false;
    swPending := false;
    undefine swAssoc;
  end;
end;

-- INPUTS

ruleset a : Assoc do
  rule "sectag"
    !lookup.valid
  ==>
  begin
    lookup.valid := true;
    lookup.assoc := a;
  end;
end;

ruleset a : Assoc do
  rule "software request"
    !swPending
  ==>
  begin
    swPending := true;
    swAssoc := a;
  end;
end;

-- CLOCK

-- One clock cycle. Every decision is taken from the state at the start of the
-- cycle and applied at its end. The PN field of a frame is chosen when the
-- frame reads the table, and the software value when it lands, because
-- nothing looks at either before. This keeps both out of the state.
ruleset outcome : Outcome; field : PnLow; written : SoftwareChoice do
  rule "cycle"
    (field = 0 | (readStage.valid & (!check.valid | check.state = LOADED)))
    & (written = 0 | (swPending & !SoftwareHeld(swAssoc)))
    & (outcome = NO_VERDICT
       | (flightCount > 0 & !(outcome = PASS & flight[0].cancelled)
          & !(BUG_ADVANCE_FIRST & restoreBuffer.valid)))
  ==>
  var
    verdict : boolean;
    head : Flight;
    committed : PnTop;
    restoreWrite : boolean;
    restore : Restore;
    bufferRestore : boolean;

    pn : PnTop;
    following : PnTop;
    alone : boolean;
    holds : boolean;
    readAgain : boolean;
    result : Flight;
    advanceWant : boolean;
    advanceWrite : boolean;
    advanceValue : Entry;
    checkReady : boolean;
    checkDone : boolean;

    readsAgain : boolean;
    readMoves : boolean;
    readFollows : boolean;
    readData : Entry;
    lookupMoves : boolean;
    softwareWrite : boolean;
    placed : boolean;
  begin
    -- VERDICT STAGE
    verdict := outcome != NO_VERDICT;
    restoreWrite := false;
    bufferRestore := false;
    undefine restore;
    restore.valid := false;
    if verdict then
      head := flight[0];
      if outcome = PASS & !BUG_NO_COMMIT_PASS then
        committed := Larger(head.committed, head.pn + 1);
      else
        committed := head.committed;
      end;
      if outcome = FAIL & Raised(head) then
        restore.valid := true;
        restore.assoc := head.assoc;
        if BUG_RESTORE_OWN_OLD then
          restore.value := head.held;
        else
          restore.value := EntryOf(RestoreValue());
        end;
      end;
    elsif restoreBuffer.valid then
      restore := restoreBuffer;
    end;

    -- CHECK STAGE
    -- A frame that followed others of its association at its read is recovered
    -- twice, from the entry it read and from the committed value, which it has
    -- taken over itself once the frames ahead are decided. When the two differ,
    -- the verdicts ahead decide the PN, and the frame reads again on its own.
    -- A restore since the read, in the check cycle too, sends back any other
    -- frame that does not advance, because the restore value leaves out
    -- frames not yet checked. An advance past the entry it read covers that
    -- restore.
    advanceWant := false;
    readAgain := false;
    alone := false;
    checkReady := check.valid & check.state = LOADED & (flightCount < FLIGHT_SLOTS | verdict);
    if checkReady then
      pn := Recover(Lowest(check.data.next), check.pnLow);
      if !BUG_NO_RECHECK & check.follower then
        if Ahead(check.assoc, false) > 0 then
          following := Recover(Lowest(NextOf(flight[Oldest(check.assoc)].committed)), check.pnLow);
        else
          following := Recover(Lowest(NextOf(check.committed)), check.pnLow);
        end;
        alone := following != pn;
      end;
      holds := check.follower & !alone & !check.data.exhausted & pn != PN_SPACE
               & pn >= check.data.next;
      readAgain := alone
                   | (!holds & !BUG_STALE_ADVANCE
                      & (check.restored | (restore.valid & restore.assoc = check.assoc)));
      if !readAgain then
        undefine result;
        result.assoc := check.assoc;
        result.cancelled := check.data.exhausted | pn = PN_SPACE;
        if BUG_RESTORE_OWN_OLD then
          result.held := check.data;
        end;
        if !result.cancelled then
          result.pn := pn;
          if result.pn >= check.data.next | BUG_NO_MAX then
            advanceValue := AdvanceValue(result.pn);
            advanceWant := true;
          end;
        end;
      end;
    end;

    -- WRITE PORT
    -- Restore first, then the advance. Software takes only a free cycle.
    if BUG_ADVANCE_FIRST & advanceWant & restore.valid then
      advanceWrite := true;
      bufferRestore := verdict;
    else
      restoreWrite := restore.valid;
      advanceWrite := advanceWant & !restoreWrite;
    end;
    checkDone := checkReady & !readAgain & (advanceWrite | !advanceWant);
    softwareWrite := swPending & !restore.valid & !advanceWant & !SoftwareHeld(swAssoc);

    -- READ AND LOOKUP STAGES
    -- A read waits while the frame decided in this cycle is of its association
    -- and could restore, so that the read never meets the restore. The lookup
    -- stage sees the decided frame as gone, which is safe only because the
    -- restore is never deferred.
    readsAgain := check.valid & check.state != LOADED & MayReadAgain(check.assoc, verdict)
                  & (check.state = READ_AGAIN | Ahead(check.assoc, verdict) = 0);
    readMoves := readStage.valid & (!check.valid | checkDone) & !HeadRestores(readStage.assoc, verdict);
    if readMoves then
      readData.next := table[readStage.assoc];
      readData.exhausted := exhausted[readStage.assoc];
      readFollows := Ahead(readStage.assoc, verdict) > 0;
    end;
    if readsAgain then
      readData.next := table[check.assoc];
      readData.exhausted := exhausted[check.assoc];
      readFollows := Ahead(check.assoc, verdict) > 0;
    end;
    lookupMoves := lookup.valid & (!readStage.valid | readMoves)
                   & (BUG_SW_NO_RESERVE | !(swPending & swAssoc = lookup.assoc))
                   & (BUG_NO_INTERLOCK
                      | (!(readStage.valid & readStage.assoc = lookup.assoc)
                         & !(check.valid & check.assoc = lookup.assoc)))
                   & (BUG_FOLLOW_EXHAUSTED | !SetExhausted(lookup.assoc, verdict))
                   & Ahead(lookup.assoc, verdict) < FLIGHT_SLOTS;

    -- REFERENCE, IN ORDER
    if checkDone then
      CheckEveryOutcome(check.assoc, check.pnLow, pn, result.cancelled);
    end;
    if verdict then
      ModelVerdict(head, outcome = PASS);
    end;
    if softwareWrite then
      model[swAssoc].next := SoftwareValue(written);
      model[swAssoc].exhausted := false;
      passedTop[swAssoc] := SoftwareValue(written);
    end;

    -- OWNERSHIP AND ORDER
    if advanceWrite then
      -- A follower that held gets the same PN and max(next, PN + 1) from the restored entry
      assert (table[check.assoc] = check.data.next & exhausted[check.assoc] = check.data.exhausted)
             | (check.follower & check.restored
                & (exhausted[check.assoc] ? PN_SPACE : table[check.assoc]) <= Effective(check.data))
        "advance over a write the frame did not read";
      assert Effective(advanceValue) >= Effective(check.data) "next PN moved backward";
    end;
    if softwareWrite then
      assert Owners(swAssoc) = 0 "software write to an association owned by a frame";
    end;
    if readMoves then
      assert !(restoreWrite & restore.assoc = readStage.assoc)
             & !(advanceWrite & check.assoc = readStage.assoc)
             & !(softwareWrite & swAssoc = readStage.assoc)
        "table read meets a write to the same entry";
    end;
    if readsAgain then
      assert !(restoreWrite & restore.assoc = check.assoc)
             & !(softwareWrite & swAssoc = check.assoc)
        "table read meets a write to the same entry";
    end;
    if lookupMoves then
      assert !(swPending & swAssoc = lookup.assoc) "frame read ahead of a waiting software write";
    end;

    -- CLOCK EDGE
    if restoreWrite then
      table[restore.assoc] := restore.value.next;
      exhausted[restore.assoc] := restore.value.exhausted;
      if !verdict then
        undefine restoreBuffer;
        restoreBuffer.valid := false;
      end;
    end;
    if bufferRestore then
      restoreBuffer := restore;
    end;
    if advanceWrite then
      table[check.assoc] := advanceValue.next;
      exhausted[check.assoc] := advanceValue.exhausted;
    end;
    if softwareWrite then
      table[swAssoc] := SoftwareValue(written);
      exhausted[swAssoc] := false;
      swPending := false;
      undefine swAssoc;
    end;

    -- The next frame of the association takes over the committed value.
    if verdict then
      for i : FlightIndex do
        if i + 1 < flightCount then
          flight[i] := flight[i + 1];
        end;
      end;
      flightCount := flightCount - 1;
      undefine flight[flightCount];
      placed := false;
      for i : FlightIndex do
        if !placed & i < flightCount & flight[i].assoc = head.assoc then
          flight[i].committed := committed;
          placed := true;
        end;
      end;
      if !placed & check.valid & check.assoc = head.assoc then
        check.committed := committed;
      end;
    end;

    if checkDone then
      if BUG_NO_HANDOVER & check.follower then
        result.committed := Effective(check.data);
      elsif isundefined(check.committed) then
        undefine result.committed;
      else
        result.committed := check.committed;
      end;
      flight[flightCount] := result;
      flightCount := flightCount + 1;
      undefine check;
      check.valid := false;
    elsif readAgain then
      check.state := alone ? READ_ALONE : READ_AGAIN;
      undefine check.data;
      check.restored := false;
    end;

    if readsAgain then
      check.state := LOADED;
      check.data := readData;
      check.follower := readFollows;
      check.restored := false;
      if !check.follower then
        check.committed := Effective(readData);
      end;
    end;
    if check.valid & restoreWrite & restore.assoc = check.assoc & check.state = LOADED then
      check.restored := true;
    end;

    if readMoves then
      check.valid := true;
      check.state := LOADED;
      check.assoc := readStage.assoc;
      check.pnLow := field;
      check.data := readData;
      check.follower := readFollows;
      check.restored := restoreWrite & restore.assoc = readStage.assoc;
      if check.follower then
        undefine check.committed;
      else
        check.committed := Effective(readData);
      end;
      undefine readStage;
      readStage.valid := false;
    end;

    if lookupMoves then
      readStage := lookup;
      undefine lookup;
      lookup.valid := false;
    end;
  end;
end;

-- PROPERTIES

invariant "table is the committed value raised by the checked frames"
  restoreBuffer.valid | forall a : Assoc do Raises(a) end;

invariant "oldest frame holds the committed value"
  forall a : Assoc do HoldsCommitted(a) end;

invariant "next PN never below a passed PN"
  forall a : Assoc do Effective(model[a]) >= passedTop[a] end;

liveness "every frame gets its verdict and every software write completes"
  !lookup.valid & !readStage.valid & !check.valid & flightCount = 0
  & !swPending & !restoreBuffer.valid;
