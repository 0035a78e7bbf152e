const
  ASSOC_COUNT : 2;
  FLIGHT_SLOTS : 2;                      -- checked frames waiting for a verdict
  LOW_SIZE : 4;                          -- stands for 2^32
  HIGH_SIZE : 3;
  PN_SPACE : LOW_SIZE * HIGH_SIZE;       -- stands for 2^64
  PN_MAX : PN_SPACE - 1;
  WINDOW_MAX : 2;

  -- PLANTED BUGS
  BUG_NO_MAX : false;                    -- advance to PN + 1
  BUG_NO_INTERLOCK : false;
  BUG_HOLD_AT_CHECK : false;             -- hold set by the advance, not by the read
  BUG_ADVANCE_FIRST : false;             -- advance beats restore, restore buffered
  BUG_SW_IGNORES_HOLD : false;
  BUG_SW_NO_RESERVE : false;             -- waiting software write does not block reads

type
  Assoc : scalarset(ASSOC_COUNT);
  Pn : 0 .. PN_MAX;
  PnLow : 0 .. LOW_SIZE - 1;
  PnTop : 0 .. PN_SPACE;                 -- PN_SPACE means beyond the PN space
  Window : 0 .. WINDOW_MAX;
  SoftwareChoice : 0 .. 2;
  FlightIndex : 0 .. FLIGHT_SLOTS - 1;
  FlightCount : 0 .. FLIGHT_SLOTS;
  Outcome : enum { NO_VERDICT, PASS, FAIL };

  Entry : record
    next : Pn;
    exhausted : boolean;
  end;

  Tag : record
    valid : boolean;
    assoc : Assoc;
    pnLow : PnLow;
  end;

  CheckStage : record
    valid : boolean;
    assoc : Assoc;
    pnLow : PnLow;
    data : Entry;                        -- registered read data
  end;

  Flight : record
    assoc : Assoc;
    pn : Pn;
    cancelled : boolean;
    changed : boolean;
    held : Entry;
  end;

  Restore : record
    valid : boolean;
    assoc : Assoc;
    value : Entry;
  end;

var
  window : Window;

  -- PN TABLE AND FLAGS
  table : array [Assoc] of Pn;
  exhausted : array [Assoc] of boolean;
  hold : array [Assoc] of boolean;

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
  swValue : Pn;

  -- MESSAGE-LEVEL STATE
  model : array [Assoc] of Entry;        -- next PN as the message model has it
  passedTop : array [Assoc] of PnTop;

-- FUNCTIONS

function SoftwareValue(c : SoftwareChoice) : Pn;
begin
  switch c
  case 0: return 0;
  case 1: return LOW_SIZE + WINDOW_MAX + 1;
  else return PN_MAX;
  end;
end;

function Effective(e : Entry) : PnTop;
begin
  return e.exhausted ? PN_SPACE : e.next;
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
var value : Entry;
begin
  if pn < PN_MAX then
    value.next := pn + 1;
    value.exhausted := false;
  else
    value.next := PN_MAX;
    value.exhausted := true;
  end;
  return value;
end;

function Owners(a : Assoc) : 0 .. FLIGHT_SLOTS + 2;
var count : 0 .. FLIGHT_SLOTS + 2;
begin
  count := 0;
  if readStage.valid & readStage.assoc = a then count := count + 1; end;
  if check.valid & check.assoc = a then count := count + 1; end;
  for i : FlightIndex do
    if i < flightCount & flight[i].assoc = a then count := count + 1; end;
  end;
  return count;
end;

-- MESSAGE-LEVEL EVENTS

procedure ModelCheck(a : Assoc; pnLow : PnLow);
var pn : PnTop;
begin
  pn := Recover(Lowest(model[a].next), pnLow);
  if !model[a].exhausted & pn != PN_SPACE & pn >= model[a].next then
    model[a] := AdvanceValue(pn);
  end;
end;

procedure ModelVerdict(f : Flight; pass : boolean);
begin
  if pass & !f.cancelled then
    assert f.pn + window >= passedTop[f.assoc] "replayed PN passed";
    if f.pn + 1 > passedTop[f.assoc] then
      passedTop[f.assoc] := f.pn + 1;
    end;
  elsif f.changed then
    assert model[f.assoc] = AdvanceValue(f.pn) "restore over another write";
    model[f.assoc] := f.held;
  end;
end;

-- START

ruleset w : Window do
  startstate "reset"
  begin
    window := w;
    for a : Assoc do
      table[a] := 0;
      exhausted[a] := false;
      hold[a] := false;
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
    undefine swValue;
  end;
end;

-- INPUTS

ruleset a : Assoc; p : PnLow do
  rule "sectag"
    !lookup.valid
  ==>
  begin
    lookup.valid := true;
    lookup.assoc := a;
    lookup.pnLow := p;
  end;
end;

ruleset a : Assoc; c : SoftwareChoice do
  rule "software request"
    !swPending
  ==>
  begin
    swPending := true;
    swAssoc := a;
    swValue := SoftwareValue(c);
  end;
end;

-- CLOCK

-- One clock cycle. Every decision is taken from the state at the start of the
-- cycle and applied at its end.
ruleset outcome : Outcome do
  rule "cycle"
    outcome = NO_VERDICT
    | (flightCount > 0 & !(outcome = PASS & flight[0].cancelled)
       & !(BUG_ADVANCE_FIRST & restoreBuffer.valid))
  ==>
  var
    verdict : boolean;
    head : Flight;
    restoreWrite : boolean;
    restore : Restore;
    bufferRestore : boolean;
    written : Entry;

    pn : PnTop;
    result : Flight;
    advanceWant : boolean;
    advanceWrite : boolean;
    advanceValue : Entry;
    checkReady : boolean;
    checkDone : boolean;

    readMoves : boolean;
    readData : Entry;
    lookupMoves : boolean;
    softwareWrite : boolean;
  begin
    -- VERDICT STAGE
    verdict := outcome != NO_VERDICT;
    restoreWrite := false;
    bufferRestore := false;
    undefine restore;
    restore.valid := false;
    if verdict then
      head := flight[0];
      if outcome = FAIL & head.changed then
        restore.valid := true;
        restore.assoc := head.assoc;
        restore.value := head.held;
      end;
    elsif restoreBuffer.valid then
      restore := restoreBuffer;
    end;

    -- CHECK STAGE
    advanceWant := false;
    checkReady := check.valid & (flightCount < FLIGHT_SLOTS | verdict);
    if checkReady then
      pn := Recover(Lowest(check.data.next), check.pnLow);
      undefine result;
      result.assoc := check.assoc;
      result.changed := false;
      result.cancelled := check.data.exhausted | pn = PN_SPACE;
      if !result.cancelled then
        result.pn := pn;
        result.changed := result.pn >= check.data.next;
        if result.changed then
          result.held := check.data;
          advanceValue := AdvanceValue(result.pn);
          advanceWant := true;
        elsif BUG_NO_MAX then
          advanceValue := AdvanceValue(result.pn);
          advanceWant := true;
        end;
      else
        undefine result.pn;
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
    checkDone := checkReady & (advanceWrite | !advanceWant);
    softwareWrite := swPending & !restore.valid & !advanceWant
                     & (BUG_SW_IGNORES_HOLD | !hold[swAssoc]);

    -- READ AND LOOKUP STAGES
    -- The lookup stage sees its association released in the verdict cycle
    -- itself. This is safe only because the restore is never deferred, so it
    -- is in the table before the read in the next cycle.
    readMoves := readStage.valid & (!check.valid | checkDone);
    if readMoves then
      readData.next := table[readStage.assoc];
      readData.exhausted := exhausted[readStage.assoc];
    end;
    lookupMoves := lookup.valid & (!readStage.valid | readMoves)
                   & (BUG_NO_INTERLOCK | !hold[lookup.assoc]
                      | (verdict & head.assoc = lookup.assoc))
                   & (BUG_SW_NO_RESERVE | !(swPending & swAssoc = lookup.assoc));

    -- MESSAGE LEVEL, IN MESSAGE ORDER
    if verdict then
      ModelVerdict(head, outcome = PASS);
    end;
    if checkDone then
      assert check.data = model[check.assoc] "check read a stale next PN";
      ModelCheck(check.assoc, check.pnLow);
    end;
    if softwareWrite then
      model[swAssoc].next := swValue;
      model[swAssoc].exhausted := false;
      passedTop[swAssoc] := swValue;
    end;

    -- OWNERSHIP AND ORDER
    if advanceWrite then
      assert !exists i : FlightIndex do i < flightCount & flight[i].assoc = check.assoc end
        "advance while an older frame owns the association";
    end;
    if restoreWrite & verdict then
      written := AdvanceValue(head.pn);
      assert table[restore.assoc] = written.next & exhausted[restore.assoc] = written.exhausted
        "restore over a write the frame did not make";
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
      table[swAssoc] := swValue;
      exhausted[swAssoc] := false;
      swPending := false;
      undefine swAssoc;
      undefine swValue;
    end;

    if verdict then
      hold[head.assoc] := false;
      for i : FlightIndex do
        if i + 1 < flightCount then
          flight[i] := flight[i + 1];
        end;
      end;
      flightCount := flightCount - 1;
      undefine flight[flightCount];
    end;

    if checkDone then
      flight[flightCount] := result;
      flightCount := flightCount + 1;
      if BUG_HOLD_AT_CHECK then
        hold[check.assoc] := true;
      end;
      undefine check;
      check.valid := false;
    end;

    if readMoves then
      check.valid := true;
      check.assoc := readStage.assoc;
      check.pnLow := readStage.pnLow;
      check.data := readData;
      undefine readStage;
      readStage.valid := false;
    end;

    if lookupMoves then
      readStage := lookup;
      if !BUG_HOLD_AT_CHECK then
        hold[lookup.assoc] := true;
      end;
      undefine lookup;
      lookup.valid := false;
    end;
  end;
end;

-- PROPERTIES

invariant "table equals the message model when no restore is queued"
  restoreBuffer.valid
  | forall a : Assoc do table[a] = model[a].next & exhausted[a] = model[a].exhausted end;

invariant "next PN never below a passed PN"
  forall a : Assoc do Effective(model[a]) >= passedTop[a] end;

liveness "every frame gets its verdict and every software write completes"
  !lookup.valid & !readStage.valid & !check.valid & flightCount = 0
  & !swPending & !restoreBuffer.valid;
