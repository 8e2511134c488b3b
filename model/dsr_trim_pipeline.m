-- SIZES
-- One unit stands for 16 bytes, so a bus word is one to four units. Every
-- position in the state is kept relative to the E register and shifted at
-- each edge, so runs go on without bound in a finite state space. A second
-- connection shares the pipeline, and only the advance its words make is
-- kept, since its own table never meets the first one.

const
  WINDOW: 5;
  MAX_COUNT: 4;
  OOO_RANGES: 2;

  -- offsets leave classification saturated at this magnitude
  SATURATE: 2 * WINDOW + 1;

  -- design choices under test, each true in the design
  BYPASS: true;
  BYPASS_SAME_CONN: true;
  WAIT_REBASE: true;

  ARRIVE_LO: 0 - MAX_COUNT;
  ARRIVE_HI: 2 * WINDOW + 1;
  POS_LO: 0 - 2 * WINDOW - 2 * MAX_COUNT;
  POS_HI: 2 * WINDOW + 2 * MAX_COUNT + 2;

-- TYPES

type
  pos_t: POS_LO .. POS_HI;
  offset_t: 0 - SATURATE .. SATURATE;
  count_t: 1 .. MAX_COUNT;

  decision_t: enum { DUPLICATE, HOST_WINDOW, TRIM, IN_ORDER, NEW_RANGE, MERGE, HOST_FULL };

  range_t: record
    lo: pos_t;
    hi: pos_t;
  end;

  table_t: record
    expected: pos_t;
    ranges: array [0 .. OOO_RANGES - 1] of range_t;
    used: 0 .. OOO_RANGES;
  end;

  classify_t: record
    valid: boolean;
    other: boolean;
    gain: 0 .. WINDOW;
    start: pos_t;
    stop: pos_t;
    golden: decision_t;
  end;

  update_t: record
    valid: boolean;
    other: boolean;
    gain: 0 .. WINDOW;
    start: offset_t;
    stop: offset_t;
    golden: decision_t;
  end;

var
  -- trimmer state table, with E at 0
  table: table_t;
  release: pos_t;
  advance: 0 .. WINDOW;
  advance_other: boolean;

  -- pipeline registers
  classify: classify_t;
  update: update_t;

  -- the same words applied one at a time in arrival order
  golden: table_t;

-- HELPERS

function min(a: pos_t; b: pos_t): pos_t;
begin
  if a < b then return a; else return b; end;
end;

function max(a: pos_t; b: pos_t): pos_t;
begin
  if a > b then return a; else return b; end;
end;

function saturate(x: pos_t): offset_t;
begin
  if x > SATURATE then return SATURATE; end;
  if x < 0 - SATURATE then return 0 - SATURATE; end;
  return x;
end;

function touches(t: table_t; s: pos_t; e: pos_t; i: 0 .. OOO_RANGES - 1): boolean;
begin
  return i < t.used & s <= t.ranges[i].hi & t.ranges[i].lo <= e;
end;

function decide(t: table_t; s: pos_t; e: pos_t): decision_t;
begin
  if e <= t.expected then return DUPLICATE; end;
  if e > t.expected + WINDOW then return HOST_WINDOW; end;
  if s < t.expected then return TRIM; end;
  if s = t.expected then return IN_ORDER; end;
  if exists i: 0 .. OOO_RANGES - 1 do touches(t, s, e, i) end then return MERGE; end;
  if t.used < OOO_RANGES then return NEW_RANGE; end;
  return HOST_FULL;
end;

function stored(d: decision_t): boolean;
begin
  return d = TRIM | d = IN_ORDER | d = NEW_RANGE | d = MERGE;
end;

procedure drop_range(var t: table_t; i: 0 .. OOO_RANGES - 1);
begin
  for j: 0 .. OOO_RANGES - 2 do
    if j >= i then t.ranges[j] := t.ranges[j + 1]; end;
  end;
  undefine t.ranges[OOO_RANGES - 1];
  t.used := t.used - 1;
end;

-- One word against a state table, as the update stage does it in one cycle.
-- Touched ranges sit next to each other because the table is sorted, so a
-- merge takes the first touched slot and closes up behind it.
procedure apply(var t: table_t; s: pos_t; e: pos_t; d: decision_t);
var lo: pos_t; hi: pos_t; first: 0 .. OOO_RANGES; i: 0 .. OOO_RANGES;
begin
  switch d
  case TRIM, IN_ORDER:
    t.expected := e;
    while t.used > 0 & t.ranges[0].lo <= t.expected do
      t.expected := max(t.expected, t.ranges[0].hi);
      drop_range(t, 0);
    end;

  case MERGE:
    lo := s;
    hi := e;
    first := OOO_RANGES;
    i := 0;
    while i < t.used do
      if touches(t, s, e, i) then
        lo := min(lo, t.ranges[i].lo);
        hi := max(hi, t.ranges[i].hi);
        if first = OOO_RANGES then first := i; end;
        drop_range(t, i);
      else
        i := i + 1;
      end;
    end;
    for j: 0 .. OOO_RANGES - 1 do
      if OOO_RANGES - 1 - j > first & OOO_RANGES - 1 - j <= t.used then
        t.ranges[OOO_RANGES - 1 - j] := t.ranges[OOO_RANGES - 2 - j];
      end;
    end;
    t.ranges[first].lo := lo;
    t.ranges[first].hi := hi;
    t.used := t.used + 1;

  case NEW_RANGE:
    i := 0;
    while i < t.used & t.ranges[i].hi < s do i := i + 1; end;
    for j: 0 .. OOO_RANGES - 1 do
      if OOO_RANGES - 1 - j > i & OOO_RANGES - 1 - j <= t.used then
        t.ranges[OOO_RANGES - 1 - j] := t.ranges[OOO_RANGES - 2 - j];
      end;
    end;
    t.ranges[i].lo := s;
    t.ranges[i].hi := e;
    t.used := t.used + 1;
  end;
end;

procedure shift(var t: table_t; amount: pos_t);
begin
  t.expected := t.expected - amount;
  for i: 0 .. OOO_RANGES - 1 do
    if i < t.used then
      t.ranges[i].lo := t.ranges[i].lo - amount;
      t.ranges[i].hi := t.ranges[i].hi - amount;
    end;
  end;
end;

function bypass(): 0 .. WINDOW;
begin
  if !BYPASS | (BYPASS_SAME_CONN & advance_other) then return 0; end;
  return advance;
end;

function update_holds(): boolean;
var start: offset_t; stop: offset_t;
begin
  if !update.valid | update.other then return false; end;
  start := saturate(update.start - bypass());
  stop := saturate(update.stop - bypass());
  return stored(decide(table, start, stop)) & stop - 1 >= release + WINDOW;
end;

-- START

startstate "open"
begin
  undefine table;
  table.expected := 0;
  table.used := 0;
  golden := table;
  release := 0;
  advance := 0;
  advance_other := false;
  undefine classify;
  classify.valid := false;
  undefine update;
  update.valid := false;
end;

-- CLOCK
-- One rule is one clock edge, and the environment picks the word offered to
-- classification or none. Words that start past the window come only at full
-- length, since they only test saturation and the bypass. A word of the second
-- connection advances its E by one unit or by the whole window.

procedure clock(arrive: boolean; other: boolean; gain: 0 .. WINDOW; s: pos_t; c: count_t);
var start: offset_t; stop: offset_t; d: decision_t; hold: boolean;
    moved: pos_t; before: table_t; next: update_t; from_other: boolean;
begin
  moved := 0;
  hold := false;
  before := table;

  -- update stage, second connection
  from_other := update.valid & update.other;
  if from_other then
    moved := update.gain;
    update.valid := false;
  end;

  -- update stage
  if update.valid then
    cover "word behind the other connection's advance" advance_other & advance > 0;
    start := saturate(update.start - bypass());
    stop := saturate(update.stop - bypass());
    d := decide(table, start, stop);

    if stored(d) & stop - 1 >= release + WINDOW then
      hold := true;
      assert release < 0 "held word can never proceed";
      cover "update stage waits on R" true;
      if WAIT_REBASE then
        update.start := start;
        update.stop := stop;
      end;
    else
      assert d = update.golden "update stage decision differs from one word at a time";
      cover "back-to-back word in order after the bypass"
        d = IN_ORDER & update.start > 0 & advance > 0 & !advance_other;
      cover "reinjected copy right behind is a duplicate"
        d = DUPLICATE & update.stop > 0 & advance > 0 & !advance_other;
      cover "saturated offset after an advance"
        update.stop = SATURATE & advance > 0 & !advance_other;
      cover "window-wide advance" advance = WINDOW & !advance_other;
      apply(table, start, stop, d);
      moved := table.expected;
      cover "one word absorbs two ranges" d = IN_ORDER & before.used = 2 & table.used = 0;
      cover "arrival ends inside the second range"
        d = IN_ORDER & start = 0 & stop = 4 & before.used = 2
        & before.ranges[0].lo = 1 & before.ranges[0].hi = 2
        & before.ranges[1].lo = 3 & before.ranges[1].hi = 5 & table.expected = 5;
      cover "bridging arrival merges two ranges" d = MERGE & before.used = 2 & table.used = 1;
      update.valid := false;
    end;
  end;

  -- advance register for the word behind
  advance := moved;
  advance_other := from_other;
  if from_other then moved := 0; end;

  -- classification stage, offsets from the E it sees
  if !hold then
    undefine next;
    next.valid := classify.valid;
    if classify.valid then
      next.other := classify.other;
      if classify.other then
        next.gain := classify.gain;
      else
        next.start := saturate(classify.start);
        next.stop := saturate(classify.stop);
        next.golden := classify.golden;
      end;
    end;
    update := next;
    undefine classify;
    classify.valid := false;
  end;

  -- input
  if arrive & !classify.valid then
    classify.valid := true;
    classify.other := other;
    if other then
      classify.gain := gain;
    else
      classify.start := s;
      classify.stop := s + c;
      classify.golden := decide(golden, s, s + c);
      apply(golden, s, s + c, classify.golden);
    end;
  end;

  -- rebase on the new E
  shift(table, moved);
  shift(golden, moved);
  release := release - moved;
  if classify.valid & !classify.other then
    classify.start := classify.start - moved;
    classify.stop := classify.stop - moved;
  end;
end;

rule "clock, no word"
begin
  clock(false, false, 0, 0, 1);
end;

ruleset s: ARRIVE_LO .. ARRIVE_HI; c: count_t do
  rule "clock, word"
    (s <= WINDOW | c = MAX_COUNT) & !update_holds()
  ==>
  begin
    clock(true, false, 0, s, c);
  end;
end;

ruleset gain: 0 .. WINDOW do
  rule "clock, word of the other connection"
    (gain = 1 | gain = WINDOW) & !update_holds()
  ==>
  begin
    clock(true, true, gain, 0, 1);
  end;
end;

-- RELEASE READER
-- R moves between edges by one unit at a time, at any pace.

rule "release unit"
  release < 0
==>
begin
  release := release + 1;
end;

-- PROPERTIES

invariant "drained pipeline matches one word at a time"
  classify.valid | update.valid | golden = table;

invariant "release within window"
  release <= 0 & release >= 0 - WINDOW;

invariant "ranges sorted, apart and inside the window"
  forall i: 0 .. OOO_RANGES - 1 do
    i >= table.used
    | (table.ranges[i].lo > 0 & table.ranges[i].lo < table.ranges[i].hi
       & table.ranges[i].hi <= WINDOW
       & (i = 0 | table.ranges[i - 1].hi < table.ranges[i].lo))
  end;
