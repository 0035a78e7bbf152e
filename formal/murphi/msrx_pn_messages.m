const
  ASSOC_COUNT : 2;
  FRAME_SLOTS : 3;
  LOW_SIZE : 4;                          -- stands for 2^32
  HIGH_SIZE : 3;
  PN_SPACE : LOW_SIZE * HIGH_SIZE;       -- stands for 2^64
  PN_MAX : PN_SPACE - 1;
  WINDOW_MAX : 2;

  -- PLANTED BUGS
  BUG_NO_MAX : false;                    -- advance to PN + 1
  BUG_NO_CLAMP : false;                  -- lowest PN wraps below zero
  BUG_WRAP_AT_MAX : false;               -- PN_MAX stores 0, no exhausted flag
  BUG_NO_INTERLOCK : false;
  BUG_EARLY_RELEASE : false;             -- frames that wrote nothing release at the check
  BUG_SW_IGNORES_HOLD : false;

type
  Assoc : scalarset(ASSOC_COUNT);
  Pn : 0 .. PN_MAX;
  PnLow : 0 .. LOW_SIZE - 1;
  PnTop : 0 .. PN_SPACE;                 -- PN_SPACE means beyond the PN space
  Window : 0 .. WINDOW_MAX;
  SlotIndex : 0 .. FRAME_SLOTS - 1;
  SoftwareChoice : 0 .. 2;
  SlotCount : 0 .. FRAME_SLOTS;

  FrameState : enum { WAITING, READING, CHECKED };
  WriteKind : enum { ADVANCE, RESTORE, SOFTWARE };

  Entry : record
    next : Pn;
    exhausted : boolean;
  end;

  Frame : record
    state : FrameState;
    assoc : Assoc;
    pnLow : PnLow;
    held : Entry;                        -- table entry as read
    pn : Pn;                             -- recovered PN
    cancelled : boolean;
    changed : boolean;
    stale : boolean;                     -- entry written since this frame read it
  end;

var
  window : Window;
  table : array [Assoc] of Entry;
  frames : array [SlotIndex] of Frame;
  frameCount : SlotCount;

  swPending : boolean;
  swAssoc : Assoc;
  swValue : Pn;

  passedTop : array [Assoc] of PnTop;    -- highest passed PN + 1 since the last software write

-- FUNCTIONS

-- Software writes zero, a value past the first wrap of the low part, or the
-- top PN. More values only add states.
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
  if next >= window then
    return next - window;
  elsif BUG_NO_CLAMP then
    return next + PN_SPACE - window;
  else
    return 0;
  end;
end;

-- Upper part taken from the lowest acceptable PN, plus one when the low part
-- has wrapped. The result is never below the lowest acceptable PN, so a frame
-- is late only when the carry leaves the PN space.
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

-- Reference for the recovery: the one PN with this low part that lies in the
-- 2^32 PNs from the lowest acceptable PN up, if the PN space holds it.
procedure CheckRecovery(next : Pn; pnLow : PnLow; pn : PnTop);
var lowest : Pn;
    expected : 0 .. PN_SPACE + LOW_SIZE;
begin
  lowest := next >= window ? next - window : 0;
  expected := lowest + (pnLow + LOW_SIZE - lowest % LOW_SIZE) % LOW_SIZE;
  if expected > PN_MAX then
    assert pn = PN_SPACE "PN recovered beyond the PN space";
  else
    assert pn = expected "acceptable PN recovered wrongly";
  end;
end;

function Holds(f : Frame) : boolean;
begin
  if f.state = READING then
    return true;
  elsif f.state = CHECKED then
    return !BUG_EARLY_RELEASE | f.changed;
  else
    return false;
  end;
end;

function Held(a : Assoc) : boolean;
begin
  return exists i : SlotIndex do i < frameCount & frames[i].assoc = a & Holds(frames[i]) end;
end;

-- Every write to the table arrives here. A message the entry does not expect
-- in its present state is an error.
procedure Write(a : Assoc; kind : WriteKind; value : Entry; writer : SlotIndex);
begin
  switch kind
  case ADVANCE:
    assert !frames[writer].stale "advance to an entry written since the frame read it";
    assert Effective(value) >= Effective(table[a]) "next PN moved backward";
  case RESTORE:
    assert !frames[writer].stale "restore to an entry that no longer holds the frame's advance";
  case SOFTWARE:
    assert !exists i : SlotIndex do
             i < frameCount & frames[i].assoc = a & frames[i].state = CHECKED & frames[i].changed
           end "software write while a write-back is pending";
  end;
  if kind != SOFTWARE then
    assert Effective(value) >= passedTop[a] "next PN below a passed PN";
  end;

  for i : SlotIndex do
    if i < frameCount & (kind = SOFTWARE | i != writer) & frames[i].assoc = a
       & frames[i].state != WAITING then
      frames[i].stale := true;
    end;
  end;
  table[a] := value;
end;

procedure PopFrame();
begin
  for i : SlotIndex do
    if i + 1 < frameCount then
      frames[i] := frames[i + 1];
    end;
  end;
  frameCount := frameCount - 1;
  undefine frames[frameCount];
end;

-- START

ruleset w : Window do
  startstate "reset"
  begin
    window := w;
    for a : Assoc do
      table[a].next := 0;
      table[a].exhausted := false;
      passedTop[a] := 0;
    end;
    undefine frames;
    frameCount := 0;
    swPending := false;
    undefine swAssoc;
    undefine swValue;
  end;
end;

-- SENDER

ruleset a : Assoc; p : PnLow do
  rule "sectag"
    frameCount < FRAME_SLOTS
  ==>
  begin
    undefine frames[frameCount];
    frames[frameCount].state := WAITING;
    frames[frameCount].assoc := a;
    frames[frameCount].pnLow := p;
    frameCount := frameCount + 1;
  end;
end;

-- REPLAY STATE

-- Frames read in arrival order. A frame waits while an earlier frame holds
-- its association, and also while a software write to it is waiting, so that
-- the write cannot be starved.
ruleset i : SlotIndex do
  rule "read"
    i < frameCount & frames[i].state = WAITING
    & (i = 0 | frames[i - 1].state != WAITING)
    & (BUG_NO_INTERLOCK | !Held(frames[i].assoc))
    & !(swPending & swAssoc = frames[i].assoc)
  ==>
  begin
    frames[i].state := READING;
    frames[i].held := table[frames[i].assoc];
    frames[i].stale := false;
  end;
end;

ruleset i : SlotIndex do
  rule "check"
    i < frameCount & frames[i].state = READING
    & (i = 0 | frames[i - 1].state = CHECKED)
  ==>
  var pn : PnTop;
      value : Entry;
  begin
    alias f : frames[i] do
      pn := Recover(Lowest(f.held.next), f.pnLow);
      CheckRecovery(f.held.next, f.pnLow, pn);
      f.changed := false;
      f.cancelled := f.held.exhausted | pn = PN_SPACE;
      if !f.cancelled then
        f.pn := pn;
        f.changed := f.pn >= f.held.next;
        if f.changed | BUG_NO_MAX then
          if f.pn < PN_MAX then
            value.next := f.pn + 1;
            value.exhausted := false;
          elsif BUG_WRAP_AT_MAX then
            value.next := 0;
            value.exhausted := false;
          else
            value.next := PN_MAX;
            value.exhausted := true;
          end;
          Write(f.assoc, ADVANCE, value, i);
        end;
      end;

      undefine f.pnLow;
      if f.cancelled then
        undefine f.pn;
      end;
      if !f.changed then
        undefine f.held;
      end;
      f.state := CHECKED;
    end;
  end;
end;

-- VERDICTS

-- Only the oldest frame completes. A fail restores the held entry if this
-- frame changed it.
ruleset pass : boolean do
  rule "verdict"
    frameCount > 0 & frames[0].state = CHECKED
  ==>
  begin
    alias f : frames[0] do
      if pass & !f.cancelled then
        assert f.pn + window >= passedTop[f.assoc] "replayed PN passed";
        if f.pn + 1 > passedTop[f.assoc] then
          passedTop[f.assoc] := f.pn + 1;
        end;
      elsif f.changed then
        Write(f.assoc, RESTORE, f.held, 0);
      end;
    end;
    PopFrame();
  end;
end;

-- SOFTWARE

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

rule "software write"
  swPending & (BUG_SW_IGNORES_HOLD | !Held(swAssoc))
==>
var value : Entry;
begin
  value.next := swValue;
  value.exhausted := false;
  Write(swAssoc, SOFTWARE, value, 0);
  passedTop[swAssoc] := swValue;
  swPending := false;
  undefine swAssoc;
  undefine swValue;
end;

-- PROPERTIES

invariant "next PN never below a passed PN"
  forall a : Assoc do Effective(table[a]) >= passedTop[a] end;

liveness "every frame and software write completes"
  frameCount = 0 & !swPending;
