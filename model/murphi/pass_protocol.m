-- sizes
const
  SLICES: 2;
  OUTSTANDING: 2;
  SKID: 2;
  SLICE_FIFO: 2;
  PASS_MAX: 2;
  OUT_BUFFER: 1;
  GRANT_DELAY: 2;
  RETURN_FIFO: OUTSTANDING * PASS_MAX;

type
  slice_t: 0..SLICES-1;
  count_t: 0..PASS_MAX;
  pass_state_t: enum { INIT, READY, CLEARING, BINNING, FLUSHING, DRAIN };

  descriptor_t: record
    begins: boolean;
    ends: boolean;
    hits: array [slice_t] of boolean;
  end;

  word_t: record
    slice: slice_t;
    position: count_t;
    empty: boolean;
    last: boolean;
  end;

  grant_t: record
    grant: boolean;
    tag: boolean;
  end;

  expect_t: record
    slice: slice_t;
    length: count_t;
    position: count_t;
  end;

  slice_state_t: record
    fifo: array [0..SLICE_FIFO-1] of descriptor_t;
    fifo_count: 0..SLICE_FIFO;
    end_retired: boolean;
    clear_pending: boolean;
    clearing: boolean;
    length: count_t;
    lookups: 0..OUTSTANDING;
    reading: boolean;
    read_position: count_t;
    out: array [0..OUT_BUFFER-1] of word_t;
    out_count: 0..OUT_BUFFER;
    tag: boolean;
    grant_seen: grant_t;
    grant_pipe: array [0..GRANT_DELAY-1] of grant_t;
    grant_pipe_count: 0..GRANT_DELAY;
  end;

var
  -- top
  state: pass_state_t;
  skid: array [0..SKID-1] of descriptor_t;
  skid_count: 0..SKID;
  claimed: boolean;
  head_begun: boolean;
  credits: array [slice_t] of 0..SLICE_FIFO;
  retired: array [slice_t] of boolean;
  outstanding: 0..OUTSTANDING;
  order: array [0..OUTSTANDING-1] of slice_t;
  order_count: 0..OUTSTANDING;
  top_tag: array [slice_t] of boolean;
  grant_out: array [slice_t] of grant_t;
  return_fifo: array [0..RETURN_FIFO-1] of word_t;
  return_count: 0..RETURN_FIFO;

  -- slices
  slice: array [slice_t] of slice_state_t;

  -- source and rasterizer
  source_count: count_t;
  truth: array [slice_t] of count_t;
  expect: array [0..OUTSTANDING-1] of expect_t;
  expect_count: 0..OUTSTANDING;

function bit(value: 0..3; position: slice_t): boolean;
begin
  return ((value >> position) & 1) = 1;
end;

procedure append(var length: count_t);
begin
  if length = PASS_MAX then
    error "list longer than one pass";
  end;
  length := length + 1;
end;

function all_credits(): boolean;
begin
  for s: slice_t do
    if credits[s] = 0 then
      return false;
    end;
  end;
  return true;
end;

function slice_idle(s: slice_t): boolean;
begin
  return slice[s].fifo_count = 0 & !slice[s].end_retired
       & slice[s].lookups = 0 & !slice[s].reading & slice[s].out_count = 0
       & !slice[s].clear_pending & !slice[s].clearing;
end;

-- grant registers
-- a full grant pipe drops its oldest level, as if the slice had seen it for
-- one cycle and not acted on it
procedure update_grants();
var wanted: grant_t;
    i: 0..GRANT_DELAY;
begin
  for s: slice_t do
    wanted.grant := order_count > 0 & order[0] = s;
    wanted.tag := top_tag[s];
    if wanted.grant != grant_out[s].grant | wanted.tag != grant_out[s].tag then
      grant_out[s] := wanted;
      if slice[s].grant_pipe_count = GRANT_DELAY then
        slice[s].grant_seen := slice[s].grant_pipe[0];
        i := 1;
        while i < GRANT_DELAY do
          slice[s].grant_pipe[i-1] := slice[s].grant_pipe[i];
          i := i + 1;
        end;
        slice[s].grant_pipe_count := GRANT_DELAY - 1;
      end;
      slice[s].grant_pipe[slice[s].grant_pipe_count] := wanted;
      slice[s].grant_pipe_count := slice[s].grant_pipe_count + 1;
    end;
  end;
end;

procedure pop_skid();
var i: 0..SKID;
begin
  i := 1;
  while i < skid_count do
    skid[i-1] := skid[i];
    i := i + 1;
  end;
  undefine skid[skid_count-1];
  skid_count := skid_count - 1;
end;

procedure broadcast(descriptor: descriptor_t);
begin
  for s: slice_t do
    if slice[s].fifo_count = SLICE_FIFO then
      error "slice fifo overflow";
    end;
    slice[s].fifo[slice[s].fifo_count] := descriptor;
    slice[s].fifo_count := slice[s].fifo_count + 1;
    credits[s] := credits[s] - 1;
  end;
end;

-- begin, grid switch and clear
procedure start_clear();
begin
  if outstanding != 0 then
    error "clear with a request outstanding";
  end;
  state := CLEARING;
  for s: slice_t do
    if slice[s].fifo_count != 0 then
      error "lists emptied and grid switched before every earlier descriptor retired";
    end;
    slice[s].clear_pending := true;
    truth[s] := 0;
  end;
end;

procedure start_drain(next: pass_state_t);
begin
  state := next;
  for s: slice_t do
    retired[s] := false;
  end;
end;

startstate "reset"
begin
  state := INIT;
  undefine skid;
  skid_count := 0;
  claimed := false;
  head_begun := false;
  for s: slice_t do
    credits[s] := SLICE_FIFO;
    retired[s] := false;
    top_tag[s] := false;
    grant_out[s].grant := false;
    grant_out[s].tag := false;
    truth[s] := 0;

    undefine slice[s].fifo;
    slice[s].fifo_count := 0;
    slice[s].end_retired := false;
    slice[s].clear_pending := false;
    slice[s].clearing := true;
    slice[s].length := 0;
    slice[s].lookups := 0;
    slice[s].reading := false;
    slice[s].read_position := 0;
    undefine slice[s].out;
    slice[s].out_count := 0;
    slice[s].tag := false;
    slice[s].grant_seen.grant := false;
    slice[s].grant_seen.tag := false;
    undefine slice[s].grant_pipe;
    slice[s].grant_pipe_count := 0;
  end;
  outstanding := 0;
  undefine order;
  order_count := 0;
  undefine return_fifo;
  return_count := 0;
  source_count := 0;
  undefine expect;
  expect_count := 0;
end;

-- primitive link
ruleset begins: boolean; ends: boolean; hits: 0..3 do
  rule "descriptor taken"
    state != INIT & state != CLEARING & skid_count < SKID
    & (begins | source_count < PASS_MAX)
  ==>
  var descriptor: descriptor_t;
  begin
    cover begins & state = DRAIN "begin taken while a pass drains";
    if begins then
      source_count := 0;
    end;
    descriptor.begins := begins;
    descriptor.ends := ends;
    for s: slice_t do
      descriptor.hits[s] := bit(hits, s);
    end;
    source_count := source_count + 1;
    skid[skid_count] := descriptor;
    skid_count := skid_count + 1;
  end;
end;

-- bin request link
ruleset s: slice_t do
  rule "request taken"
    state = READY & !claimed & outstanding < OUTSTANDING
  ==>
  begin
    cover skid_count > 0 "request taken with a descriptor waiting";
    outstanding := outstanding + 1;
    order[order_count] := s;
    order_count := order_count + 1;
    slice[s].lookups := slice[s].lookups + 1;
    expect[expect_count].slice := s;
    expect[expect_count].length := truth[s];
    expect[expect_count].position := 0;
    expect_count := expect_count + 1;
    update_grants();
  end;
end;

-- rasterizer
rule "word taken"
  return_count > 0
==>
var word: word_t;
    i: 0..RETURN_FIFO;
begin
  word := return_fifo[0];
  i := 1;
  while i < return_count do
    return_fifo[i-1] := return_fifo[i];
    i := i + 1;
  end;
  undefine return_fifo[return_count-1];
  return_count := return_count - 1;

  if expect_count = 0 then
    error "word with no request outstanding";
  end;
  if word.slice != expect[0].slice then
    error "word of another list";
  end;
  if expect[0].length = 0 then
    if !word.empty | !word.last then
      error "empty list not returned as one empty word";
    end;
  else
    if word.empty | word.position != expect[0].position then
      error "list differs from the appends of the pass";
    end;
    if word.last != (expect[0].position = expect[0].length - 1) then
      error "list differs from the appends of the pass";
    end;
  end;

  if word.last then
    i := 1;
    while i < expect_count do
      expect[i-1] := expect[i];
      i := i + 1;
    end;
    undefine expect[expect_count-1];
    expect_count := expect_count - 1;
    outstanding := outstanding - 1;
  else
    expect[0].position := expect[0].position + 1;
  end;
end;

-- pass control
rule "init done"
  state = INIT & forall s: slice_t do !slice[s].clearing end
==>
begin
  state := READY;
end;

rule "descriptor claimed in ready"
  state = READY & skid_count > 0 & !claimed
==>
begin
  claimed := true;
end;

rule "ready left"
  state = READY & claimed & outstanding = 0
==>
begin
  claimed := false;
  if skid[0].begins then
    start_clear();
  else
    state := BINNING;
  end;
end;

rule "flush before begin"
  state = BINNING & skid_count > 0 & skid[0].begins & !head_begun & all_credits()
==>
var flush: descriptor_t;
begin
  cover exists s: slice_t do slice[s].fifo_count > 0 end
    "begin in an open pass with descriptors in a slice";
  flush.begins := false;
  flush.ends := true;
  for s: slice_t do
    flush.hits[s] := false;
  end;
  broadcast(flush);
  start_drain(FLUSHING);
end;

rule "descriptor dispatched"
  state = BINNING & skid_count > 0 & (!skid[0].begins | head_begun)
  & (all_credits()
     | (!skid[0].ends & forall s: slice_t do !skid[0].hits[s] end))
==>
var descriptor: descriptor_t;
begin
  descriptor := skid[0];
  pop_skid();
  head_begun := false;
  if descriptor.ends | exists s: slice_t do descriptor.hits[s] end then
    broadcast(descriptor);
  end;
  for s: slice_t do
    if descriptor.hits[s] then
      append(truth[s]);
    end;
  end;
  if descriptor.ends then
    start_drain(DRAIN);
  end;
end;

rule "clear done"
  state = CLEARING
  & forall s: slice_t do !slice[s].clear_pending & !slice[s].clearing end
==>
begin
  state := BINNING;
  head_begun := true;
end;

ruleset s: slice_t do
  rule "end retired arrives"
    slice[s].end_retired
  ==>
  begin
    slice[s].end_retired := false;
    if state != DRAIN & state != FLUSHING then
      error "end_retired outside a drain";
    end;
    if retired[s] then
      error "second end_retired from one slice";
    end;
    retired[s] := true;
    if forall t: slice_t do retired[t] end then
      if state = DRAIN then
        state := READY;
      else
        start_clear();
      end;
    end;
  end;

  rule "grant arrives"
    slice[s].grant_pipe_count > 0
  ==>
  var i: 0..GRANT_DELAY;
  begin
    slice[s].grant_seen := slice[s].grant_pipe[0];
    i := 1;
    while i < slice[s].grant_pipe_count do
      slice[s].grant_pipe[i-1] := slice[s].grant_pipe[i];
      i := i + 1;
    end;
    undefine slice[s].grant_pipe[slice[s].grant_pipe_count-1];
    slice[s].grant_pipe_count := slice[s].grant_pipe_count - 1;
  end;
end;

-- slices
ruleset s: slice_t do
  rule "clear arrives"
    slice[s].clear_pending
  ==>
  begin
    if slice[s].fifo_count != 0 | slice[s].lookups != 0
     | slice[s].reading | slice[s].out_count != 0 then
      error "clear while the slice is busy";
    end;
    slice[s].clear_pending := false;
    slice[s].clearing := true;
  end;

  rule "table clear finishes"
    slice[s].clearing
  ==>
  begin
    slice[s].clearing := false;
    slice[s].length := 0;
  end;

  -- a credit counts again at once, without its travel time
  rule "descriptor appended"
    slice[s].fifo_count > 0
  ==>
  var descriptor: descriptor_t;
      i: 0..SLICE_FIFO;
  begin
    descriptor := slice[s].fifo[0];
    i := 1;
    while i < slice[s].fifo_count do
      slice[s].fifo[i-1] := slice[s].fifo[i];
      i := i + 1;
    end;
    undefine slice[s].fifo[slice[s].fifo_count-1];
    slice[s].fifo_count := slice[s].fifo_count - 1;
    if credits[s] = SLICE_FIFO then
      error "credit beyond the slice fifo";
    end;
    credits[s] := credits[s] + 1;

    if descriptor.hits[s] then
      append(slice[s].length);
    end;
    if descriptor.ends then
      if slice[s].end_retired then
        error "end_retired pulses overlap";
      end;
      slice[s].end_retired := true;
    end;
  end;

  rule "lookup starts"
    slice[s].lookups > 0 & !slice[s].reading
  ==>
  begin
    slice[s].lookups := slice[s].lookups - 1;
    slice[s].reading := true;
    slice[s].read_position := 0;
  end;

  rule "list word read"
    slice[s].reading & slice[s].out_count < OUT_BUFFER
  ==>
  var word: word_t;
  begin
    word.slice := s;
    word.position := slice[s].read_position;
    word.empty := slice[s].length = 0;
    word.last := word.empty | slice[s].read_position = slice[s].length - 1;
    slice[s].out[slice[s].out_count] := word;
    slice[s].out_count := slice[s].out_count + 1;
    if word.last then
      slice[s].reading := false;
      slice[s].read_position := 0;
    else
      slice[s].read_position := slice[s].read_position + 1;
    end;
  end;

  -- the spine's return registers are folded into the return fifo
  rule "list word sent"
    slice[s].out_count > 0
    & slice[s].grant_seen.grant & slice[s].grant_seen.tag = slice[s].tag
  ==>
  var word: word_t;
      i: 0..RETURN_FIFO;
  begin
    word := slice[s].out[0];
    i := 1;
    while i < slice[s].out_count do
      slice[s].out[i-1] := slice[s].out[i];
      i := i + 1;
    end;
    undefine slice[s].out[slice[s].out_count-1];
    slice[s].out_count := slice[s].out_count - 1;

    if order_count = 0 | order[0] != s then
      error "word from a slice that is not at the head of the order fifo";
    end;
    if return_count = RETURN_FIFO then
      error "return fifo overflow";
    end;
    return_fifo[return_count] := word;
    return_count := return_count + 1;

    if word.last then
      slice[s].tag := !slice[s].tag;
      top_tag[s] := !top_tag[s];
      i := 1;
      while i < order_count do
        order[i-1] := order[i];
        i := i + 1;
      end;
      undefine order[order_count-1];
      order_count := order_count - 1;
      update_grants();
    end;
  end;
end;

invariant "list bank never read and written at once"
  forall s: slice_t do
    !(slice[s].fifo_count > 0
      & (slice[s].lookups > 0 | slice[s].reading))
  end;

invariant "no descriptor reaches a clearing slice"
  forall s: slice_t do
    !((slice[s].clear_pending | slice[s].clearing)
      & slice[s].fifo_count > 0)
  end;

invariant "credits match the slice fifo"
  forall s: slice_t do
    credits[s] + slice[s].fifo_count = SLICE_FIFO
  end;

invariant "requests only between passes"
  outstanding = 0 | state = READY;

cover "leftover grant held off by its tag"
  exists s: slice_t do
    slice[s].out_count > 0 & slice[s].grant_seen.grant
    & slice[s].grant_seen.tag != slice[s].tag
  end;

liveness "every pass and request can finish"
  state = READY & skid_count = 0 & outstanding = 0
  & forall s: slice_t do slice_idle(s) end;
