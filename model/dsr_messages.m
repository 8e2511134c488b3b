-- SIZES
-- One unit stands for 32 bytes, a bus word carries one or two units and a
-- ring word holds two. WINDOW is both the window and the ring size.

const
  DATA: 7;
  WINDOW: 6;
  RING_WORD: 2;
  OOO_RANGES: 2;
  MAX_COUNT: 2;
  SUBFLOWS: 2;
  FIFO_DEPTH: 2;
  HOST_DEPTH: 1;

  -- The earlier plan ends the window at R + WINDOW and holds a word while
  -- it writes the ring word that still holds R.
  OLD_PLAN: false;

-- TYPES

type
  dsn_t: 0 .. DATA + WINDOW + 2;
  count_t: 1 .. MAX_COUNT;
  subflow_t: scalarset(SUBFLOWS);
  byte_t: 0 .. DATA - 1;

  payload_t: array [0 .. MAX_COUNT - 1] of byte_t;

  segment_t: record
    map_valid: boolean;
    split: boolean;
    map_dsn: dsn_t;
    count: count_t;
    data: payload_t;
  end;

  entry_t: record
    advance: boolean;
    subflow: subflow_t;
    word: segment_t;
    cmd_dsn: dsn_t;
  end;

  range_t: record
    lo: dsn_t;
    hi: dsn_t;
  end;

  host_word_t: record
    dsn: dsn_t;
    count: count_t;
    data: payload_t;
  end;

  decision_t: enum { DUPLICATE, OUT_OF_WINDOW, IN_ORDER, NEW_RANGE, MERGE, TABLE_FULL };

var
  -- second word of a split segment, not yet sent
  remainder: array [subflow_t] of byte_t;

  -- input FIFO of the slice
  fifo: array [0 .. FIFO_DEPTH - 1] of entry_t;
  fifo_used: 0 .. FIFO_DEPTH;

  -- DSS table
  mapping: array [subflow_t] of dsn_t;

  -- connection state and ring
  expected: dsn_t;
  release: dsn_t;
  ranges: array [0 .. OOO_RANGES - 1] of range_t;
  range_used: 0 .. OOO_RANGES;
  ring: array [0 .. WINDOW - 1] of byte_t;

  -- egress and host
  host_queue: array [0 .. HOST_DEPTH - 1] of host_word_t;
  host_used: 0 .. HOST_DEPTH;
  host_lo: dsn_t;
  host_hi: dsn_t;

-- HELPERS

function min(a: dsn_t; b: dsn_t): dsn_t;
begin
  if a < b then return a; else return b; end;
end;

function max(a: dsn_t; b: dsn_t): dsn_t;
begin
  if a > b then return a; else return b; end;
end;

function word_start(e: entry_t): dsn_t;
begin
  if e.word.map_valid then
    return e.word.map_dsn;
  end;
  assert !isundefined(mapping[e.subflow]) "word on a subflow with no mapping";
  return mapping[e.subflow] + 1;
end;

function window_end(): dsn_t;
begin
  if OLD_PLAN then return release + WINDOW; end;
  return expected + WINDOW;
end;

function touches(s: dsn_t; t: dsn_t; i: 0 .. OOO_RANGES - 1): boolean;
begin
  return i < range_used & s <= ranges[i].hi & ranges[i].lo <= t;
end;

function decide(s: dsn_t; t: dsn_t): decision_t;
var hit: boolean;
begin
  if t <= expected then return DUPLICATE; end;
  if t > window_end() then return OUT_OF_WINDOW; end;
  if s <= expected then return IN_ORDER; end;

  hit := false;
  for i: 0 .. OOO_RANGES - 1 do
    if touches(s, t, i) then hit := true; end;
  end;
  if hit then return MERGE; end;
  if range_used < OOO_RANGES then return NEW_RANGE; end;
  return TABLE_FULL;
end;

function stored(d: decision_t): boolean;
begin
  return d = IN_ORDER | d = NEW_RANGE | d = MERGE;
end;

-- The earlier plan compares ring words. The word waits while its last unit
-- falls in the ring word that holds R, one lap on.
function must_wait(s: dsn_t; t: dsn_t): boolean;
begin
  if !stored(decide(s, t)) then return false; end;
  if OLD_PLAN then
    return (t - 1) / RING_WORD >= release / RING_WORD + WINDOW / RING_WORD;
  end;
  return t - 1 >= release + WINDOW;
end;

function head_blocked(): boolean;
var s: dsn_t;
begin
  if fifo_used = 0 | fifo[0].advance then return false; end;
  s := word_start(fifo[0]);
  return must_wait(s, s + fifo[0].word.count);
end;

function to_host(): boolean;
var s: dsn_t; d: decision_t;
begin
  s := word_start(fifo[0]);
  d := decide(s, s + fifo[0].word.count);
  return d = OUT_OF_WINDOW | d = TABLE_FULL;
end;

function host_has(s: dsn_t; t: dsn_t): boolean;
begin
  return !isundefined(host_lo) & host_lo <= s & t <= host_hi;
end;

-- STATE UPDATES

procedure write_ring(d: dsn_t; value: byte_t);
begin
  assert d >= release & d < release + WINDOW "ring slot written while it holds an unreleased byte";
  assert isundefined(ring[d % WINDOW]) | ring[d % WINDOW] = value "ring slot overwritten with other data";
  cover "ring slot reused" d >= WINDOW;
  ring[d % WINDOW] := value;
end;

procedure drop_range(i: 0 .. OOO_RANGES - 1);
begin
  for j: 0 .. OOO_RANGES - 2 do
    if j >= i then ranges[j] := ranges[j + 1]; end;
  end;
  undefine ranges[OOO_RANGES - 1];
  range_used := range_used - 1;
end;

procedure absorb_ranges();
begin
  while range_used > 0 & ranges[0].lo <= expected do
    expected := max(expected, ranges[0].hi);
    drop_range(0);
  end;
end;

procedure merge_range(s: dsn_t; t: dsn_t);
var lo: dsn_t; hi: dsn_t; first: 0 .. OOO_RANGES; i: 0 .. OOO_RANGES;
begin
  lo := s;
  hi := t;
  first := OOO_RANGES;
  i := 0;
  while i < range_used do
    if touches(s, t, i) then
      lo := min(lo, ranges[i].lo);
      hi := max(hi, ranges[i].hi);
      if first = OOO_RANGES then first := i; end;
      drop_range(i);
    else
      i := i + 1;
    end;
  end;
  assert first < OOO_RANGES "merge with no range";
  for j: 0 .. OOO_RANGES - 1 do
    if j > first & j <= range_used then ranges[j] := ranges[j - 1]; end;
  end;
  ranges[first].lo := lo;
  ranges[first].hi := hi;
  range_used := range_used + 1;
end;

procedure insert_range(s: dsn_t; t: dsn_t);
var at: 0 .. OOO_RANGES;
begin
  at := 0;
  while at < range_used & ranges[at].hi < s do at := at + 1; end;
  for j: 0 .. OOO_RANGES - 1 do
    if OOO_RANGES - 1 - j > at & OOO_RANGES - 1 - j <= range_used then
      ranges[OOO_RANGES - 1 - j] := ranges[OOO_RANGES - 2 - j];
    end;
  end;
  ranges[at].lo := s;
  ranges[at].hi := t;
  range_used := range_used + 1;
end;

procedure push_host(s: dsn_t; w: segment_t);
begin
  host_queue[host_used].dsn := s;
  host_queue[host_used].count := w.count;
  host_queue[host_used].data := w.data;
  host_used := host_used + 1;
end;

procedure pop_fifo();
begin
  for i: 0 .. FIFO_DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_used := fifo_used - 1;
end;

procedure forget_host_bytes();
begin
  if !isundefined(host_lo) & host_hi <= release then
    undefine host_lo;
    undefine host_hi;
  elsif !isundefined(host_lo) & host_lo < release then
    host_lo := release;
  end;
end;

function advance_pending(): boolean;
begin
  return exists i: 0 .. FIFO_DEPTH - 1 do i < fifo_used & fifo[i].advance end;
end;

-- The host keeps one run of host path bytes. A word that does not touch it
-- starts a new run, unless an ADVANCE over the old run is still on its way.
procedure host_keep(s: dsn_t; t: dsn_t);
begin
  if !isundefined(host_lo) & s <= host_hi & host_lo <= t then
    host_lo := min(host_lo, s);
    host_hi := max(host_hi, t);
  elsif !advance_pending() then
    host_lo := s;
    host_hi := t;
  end;
  forget_host_bytes();
end;

-- START

startstate "open at 0"
begin
  undefine remainder;
  undefine fifo;
  fifo_used := 0;
  undefine mapping;
  expected := 0;
  release := 0;
  undefine ranges;
  range_used := 0;
  undefine ring;
  undefine host_queue;
  host_used := 0;
  undefine host_lo;
  undefine host_hi;
end;

-- SENDER
-- The sender stands for the network too and picks the arrival order. Any
-- unit from R to one unit past the window may arrive on either subflow,
-- which gives reordering, duplicates and reinjection. A two-unit
-- segment may arrive as one word or as two, and then its second word comes
-- next on that subflow, with no mapping of its own.

ruleset f: subflow_t; s: byte_t; c: count_t; split: boolean do
  rule "send segment"
    fifo_used < FIFO_DEPTH
    & isundefined(remainder[f])
    & (!split | c = 2)
    & s >= release
    & s + c <= DATA
    & s + c <= expected + WINDOW + 1
  ==>
  var e: entry_t;
  begin
    undefine e;
    e.advance := false;
    e.subflow := f;
    e.word.map_valid := true;
    e.word.split := split;
    e.word.map_dsn := s;
    e.word.data[0] := s;
    if split then
      e.word.count := 1;
      remainder[f] := s + 1;
    else
      e.word.count := c;
      if c = 2 then e.word.data[1] := s + 1; end;
    end;
    fifo[fifo_used] := e;
    fifo_used := fifo_used + 1;
  end;
end;

ruleset f: subflow_t do
  rule "send rest of segment"
    fifo_used < FIFO_DEPTH & !isundefined(remainder[f])
  ==>
  var e: entry_t;
  begin
    undefine e;
    e.advance := false;
    e.subflow := f;
    e.word.map_valid := false;
    e.word.split := false;
    e.word.count := 1;
    e.word.data[0] := remainder[f];
    undefine remainder[f];
    fifo[fifo_used] := e;
    fifo_used := fifo_used + 1;
  end;
end;

-- TRIMMER

rule "trim word"
  fifo_used > 0 & !fifo[0].advance & !head_blocked()
  & (host_used < HOST_DEPTH | !to_host())
==>
var s: dsn_t; t: dsn_t; d: decision_t; w: segment_t;
begin
  w := fifo[0].word;
  s := word_start(fifo[0]);
  t := s + w.count;
  d := decide(s, t);

  -- The entry is kept only while the second word of a split segment is still
  -- to come, and is idle after that.
  if w.map_valid & w.split then
    mapping[fifo[0].subflow] := w.map_dsn;
  else
    undefine mapping[fifo[0].subflow];
  end;

  cover "word placed by the DSS table" !w.map_valid;
  cover "stored word in the ring word of R, one lap on"
    stored(d) & (t - 1) / RING_WORD >= release / RING_WORD + WINDOW / RING_WORD;

  switch d
  case DUPLICATE:
    cover "duplicate" true;
  case OUT_OF_WINDOW:
    cover "out of window" true;
    push_host(s, w);
  case TABLE_FULL:
    cover "range table full" true;
    push_host(s, w);
  case IN_ORDER:
    cover "trim" s < expected;
    cover "in-order word absorbs a range" range_used > 0 & ranges[0].lo <= t;
    for i: 0 .. MAX_COUNT - 1 do
      if i < w.count & s + i >= expected then write_ring(s + i, w.data[i]); end;
    end;
    expected := t;
    absorb_ranges();
  case NEW_RANGE:
    for i: 0 .. MAX_COUNT - 1 do
      if i < w.count then write_ring(s + i, w.data[i]); end;
    end;
    insert_range(s, t);
  case MERGE:
    cover "word bridges two ranges" range_used = 2 & touches(s, t, 0) & touches(s, t, 1);
    for i: 0 .. MAX_COUNT - 1 do
      if i < w.count then write_ring(s + i, w.data[i]); end;
    end;
    merge_range(s, t);
  end;

  pop_fifo();
end;

rule "advance command"
  fifo_used > 0 & fifo[0].advance & release = expected
==>
var target: dsn_t;
begin
  target := fifo[0].cmd_dsn;
  if expected < target & target <= expected + WINDOW then
    assert host_has(expected, target) "advance over bytes the host does not hold";
    cover "advance over host path bytes" true;
    for d: dsn_t do
      if d >= expected & d < target then undefine ring[d % WINDOW]; end;
    end;
    expected := target;
    release := target;
    while range_used > 0 & ranges[0].hi <= expected do
      for d: dsn_t do
        if d >= ranges[0].lo & d < ranges[0].hi then undefine ring[d % WINDOW]; end;
      end;
      drop_range(0);
    end;
    absorb_ranges();
    forget_host_bytes();
  end;
  pop_fifo();
end;

-- EGRESS

rule "release in-order word"
  release < expected
==>
var stop: dsn_t;
begin
  stop := min(expected, (release / RING_WORD + 1) * RING_WORD);
  while release < stop do
    assert !isundefined(ring[release % WINDOW]) "released byte never stored";
    assert ring[release % WINDOW] = release "released byte differs from the sent byte";
    undefine ring[release % WINDOW];
    release := release + 1;
  end;
  forget_host_bytes();
end;

ruleset keep: boolean do
  rule "release host path word"
    host_used > 0
  ==>
  begin
    alias h: host_queue[0] do
      for i: 0 .. MAX_COUNT - 1 do
        if i < h.count then
          assert h.data[i] = h.dsn + i "host path byte differs from the sent byte";
        end;
      end;
      if keep then host_keep(h.dsn, h.dsn + h.count); end;
    end;
    for i: 0 .. HOST_DEPTH - 1 do
      if i + 1 < HOST_DEPTH then host_queue[i] := host_queue[i + 1]; end;
    end;
    undefine host_queue[HOST_DEPTH - 1];
    host_used := host_used - 1;
  end;
end;

rule "all data released"
  release = DATA & fifo_used = 0 & host_used = 0
==>
begin
end;

-- HOST

rule "host advance"
  fifo_used < FIFO_DEPTH
  & !isundefined(host_lo) & host_lo = release
  & !advance_pending()
==>
begin
  undefine fifo[fifo_used];
  fifo[fifo_used].advance := true;
  fifo[fifo_used].cmd_dsn := host_hi;
  fifo_used := fifo_used + 1;
end;

-- PROPERTIES

invariant "release within expected and window"
  release <= expected & expected <= release + WINDOW;

invariant "ranges sorted, apart and inside the window"
  forall i: 0 .. OOO_RANGES - 1 do
    i >= range_used
    | (ranges[i].lo > expected & ranges[i].lo < ranges[i].hi
       & ranges[i].hi <= expected + WINDOW
       & (i = 0 | ranges[i - 1].hi < ranges[i].lo))
  end;

invariant "ring holds exactly the unreleased stored bytes"
  forall d: dsn_t do
    d < release | d >= release + WINDOW
    | (isundefined(ring[d % WINDOW])
       = !(d < expected | exists i: 0 .. OOO_RANGES - 1 do
                            i < range_used & d >= ranges[i].lo & d < ranges[i].hi end))
  end
  & forall d: dsn_t do
    d < release | d >= release + WINDOW | isundefined(ring[d % WINDOW]) | ring[d % WINDOW] = d
  end;

cover "word waits on R" head_blocked();

invariant "a waiting word has in-order bytes ahead of it"
  !head_blocked() | release < expected;
