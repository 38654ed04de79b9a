-- sizes
const
  BINS: 2;
  WORDS: 2;
  SLOTS: 4;
  PARTIAL: 3;
  CAPACITY: WORDS * SLOTS + PARTIAL;
  APPEND_MAX: CAPACITY + 2;
  HIT_QUEUE: 2;
  MASK_QUEUE: 2;

type
  bin_t: 0..BINS-1;
  word_index_t: 0..BINS*WORDS-1;
  sequence_t: 0..APPEND_MAX-1;
  mask_t: 0..3;
  phase_t: enum { BINNING, DRAINING, READING, CLEARING };

  item_t: record
    bin: bin_t;
    sequence: sequence_t;
  end;

  entry_t: record
    partial: array [0..PARTIAL-1] of item_t;
    masks: array [0..PARTIAL-1] of mask_t;
    count: 0..WORDS;
    overflow: boolean;
    owner: bin_t;
  end;

  read_data_t: record
    known: boolean;
    entry: entry_t;
  end;

  mask_write_t: record
    word: word_index_t;
    masks: array [0..SLOTS-1] of mask_t;
  end;

var
  phase: phase_t;

  -- bin table half, list banks and mask store
  table: array [bin_t] of entry_t;
  bank: array [word_index_t] of array [0..SLOTS-1] of item_t;
  mask_store: array [word_index_t] of array [0..SLOTS-1] of mask_t;

  -- hit queue
  hits: array [0..HIT_QUEUE-1] of item_t;
  hit_count: 0..HIT_QUEUE;

  -- read stage
  read_valid: boolean;
  read_item: item_t;
  read_data: read_data_t;

  -- modify stage
  modify_valid: boolean;
  modify_item: item_t;
  modify_data: read_data_t;
  modify_stalled: boolean;

  bypass_valid: boolean;
  bypass_bin: bin_t;
  bypass_entry: entry_t;

  -- mask write queue
  mask_queue: array [0..MASK_QUEUE-1] of mask_write_t;
  mask_count: 0..MASK_QUEUE;

  -- render read
  render_bin: bin_t;
  render_word: 0..WORDS+1;
  render_position: 0..CAPACITY;

  -- appends issued and drops seen in this pass
  issued: array [bin_t] of 0..APPEND_MAX;
  dropped: array [bin_t] of 0..APPEND_MAX-CAPACITY;

function mask_of(bin: bin_t; sequence: sequence_t): mask_t;
begin
  return ((bin + sequence) % 3) + 1;
end;

function fill(entry: entry_t): 0..PARTIAL;
var n: 0..PARTIAL;
begin
  n := 0;
  for j := 0 to PARTIAL-1 do
    if entry.masks[j] != 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure empty_entry(var entry: entry_t; bin: bin_t);
begin
  undefine entry.partial;
  for j := 0 to PARTIAL-1 do
    entry.masks[j] := 0;
  end;
  entry.count := 0;
  entry.overflow := false;
  entry.owner := bin;
end;

procedure check_item(item: item_t; mask: mask_t; bin: bin_t; position: 0..CAPACITY);
begin
  if mask = 0 | item.bin != bin | item.sequence != position then
    error "list lost, duplicated or reordered an index";
  end;
  if mask != mask_of(bin, position) then
    error "view mask does not match its index";
  end;
end;

procedure start_pass();
begin
  phase := BINNING;
  for b: bin_t do
    issued[b] := 0;
    dropped[b] := 0;
  end;
  render_bin := 0;
  render_word := 0;
  render_position := 0;
end;

startstate "after clear"
begin
  for b: bin_t do
    empty_entry(table[b], b);
  end;
  undefine bank;
  undefine mask_store;
  undefine hits;
  hit_count := 0;
  read_valid := false;
  undefine read_item;
  read_data.known := false;
  undefine read_data.entry;
  modify_valid := false;
  undefine modify_item;
  undefine modify_data;
  modify_stalled := false;
  bypass_valid := false;
  undefine bypass_bin;
  undefine bypass_entry;
  undefine mask_queue;
  mask_count := 0;
  start_pass();
end;

-- one clock edge of the half while binning
ruleset arrival: 0..BINS; port_free: boolean do
  rule "edge"
    (phase = BINNING | phase = DRAINING)
    & (arrival = BINS
       | (phase = BINNING & hit_count < HIT_QUEUE & issued[arrival] < APPEND_MAX))
  ==>
  var operand: entry_t;
      updated: entry_t;
      base: read_data_t;
      next_read: read_data_t;
      write: mask_write_t;
      item: item_t;
      n: 0..PARTIAL;
      k: word_index_t;
      stall: boolean;
      writes: boolean;
      completes: boolean;
      drops: boolean;
      moves: boolean;
      takes: boolean;
  begin
    stall := false;
    writes := false;
    completes := false;
    drops := false;

    -- modify stage
    -- the stage works from the data read for it, since while it stalls the
    -- read stage goes on reading for the next append
    if modify_valid then
      base := modify_data;
      if bypass_valid & bypass_bin = modify_item.bin then
        operand := bypass_entry;
      elsif base.known then
        operand := base.entry;
      else
        error "modify stage used a read that met a write to its bin";
      end;
      if operand.owner != modify_item.bin then
        error "modify stage used another bin's entry";
      end;

      updated := operand;
      n := fill(operand);
      if n < PARTIAL then
        updated.partial[n] := modify_item;
        updated.masks[n] := mask_of(modify_item.bin, modify_item.sequence);
      elsif operand.count < WORDS then
        completes := true;
        k := modify_item.bin * WORDS + operand.count;
        write.word := k;
        for j := 0 to PARTIAL-1 do
          write.masks[j] := operand.masks[j];
        end;
        write.masks[PARTIAL] := mask_of(modify_item.bin, modify_item.sequence);
        updated.count := operand.count + 1;
        undefine updated.partial;
        for j := 0 to PARTIAL-1 do
          updated.masks[j] := 0;
        end;
      else
        drops := true;
        updated.overflow := true;
      end;

      -- the queue's count at the start of the cycle decides the stall
      stall := completes & mask_count = MASK_QUEUE;
      writes := !stall;

      cover stall & !modify_data.known "append stalls after missing a write to its bin";
      cover stall & modify_stalled & !modify_data.known "that stall lasts a second cycle";
      cover stall & read_valid & read_item.bin != modify_item.bin "stall with the other bin in the read stage";
      cover writes & read_valid & read_item.bin = modify_item.bin "appends to one bin back to back";
      cover drops "append dropped at capacity";
    end;
    modify_stalled := stall;

    -- table read port
    -- a read at the edge of a write to the same bin gives unknown data
    if read_valid then
      next_read.entry := table[read_item.bin];
      next_read.known := !(writes & modify_item.bin = read_item.bin);
    else
      next_read := read_data;
    end;

    -- mask write port, shared with the other half
    if mask_count > 0 & port_free then
      for j := 0 to SLOTS-1 do
        mask_store[mask_queue[0].word][j] := mask_queue[0].masks[j];
      end;
      for i := 1 to MASK_QUEUE-1 do
        if i < mask_count then
          mask_queue[i-1] := mask_queue[i];
        end;
      end;
      undefine mask_queue[mask_count-1];
      mask_count := mask_count - 1;
    end;

    -- table, bank and bypass writes
    if writes then
      table[modify_item.bin] := updated;
      bypass_valid := true;
      bypass_bin := modify_item.bin;
      bypass_entry := updated;
      if completes then
        for j := 0 to PARTIAL-1 do
          bank[write.word][j] := operand.partial[j];
        end;
        bank[write.word][PARTIAL] := modify_item;
        mask_queue[mask_count] := write;
        mask_count := mask_count + 1;
      end;
      if drops then
        dropped[modify_item.bin] := dropped[modify_item.bin] + 1;
      end;
    end;

    -- stage advance
    moves := read_valid & (!modify_valid | writes);
    if !modify_valid | writes then
      if moves then
        modify_valid := true;
        modify_item := read_item;
        modify_data := next_read;
      else
        modify_valid := false;
        undefine modify_item;
        undefine modify_data;
      end;
    end;
    read_data := next_read;

    takes := hit_count > 0 & (!read_valid | moves);
    if takes then
      read_valid := true;
      read_item := hits[0];
      for i := 1 to HIT_QUEUE-1 do
        if i < hit_count then
          hits[i-1] := hits[i];
        end;
      end;
      undefine hits[hit_count-1];
      hit_count := hit_count - 1;
    elsif moves then
      read_valid := false;
      undefine read_item;
    end;

    -- hit queue input
    if arrival < BINS then
      item.bin := arrival;
      item.sequence := issued[arrival];
      hits[hit_count] := item;
      hit_count := hit_count + 1;
      issued[arrival] := issued[arrival] + 1;
    end;
  end;
end;

rule "end descriptor passes"
  phase = BINNING
==>
begin
  phase := DRAINING;
end;

rule "end retired"
  phase = DRAINING & hit_count = 0 & !read_valid & !modify_valid & mask_count = 0
==>
begin
  phase := READING;
end;

-- render read of both bins
rule "render edge"
  phase = READING
==>
var entry: entry_t;
    n: 0..PARTIAL;
    expected: 0..CAPACITY;
begin
  entry := table[render_bin];
  n := fill(entry);
  if issued[render_bin] > CAPACITY then
    expected := CAPACITY;
  else
    expected := issued[render_bin];
  end;

  if render_word < entry.count then
    for j := 0 to SLOTS-1 do
      check_item(bank[render_bin * WORDS + render_word][j],
                 mask_store[render_bin * WORDS + render_word][j],
                 render_bin, render_position + j);
    end;
    render_position := render_position + SLOTS;
    render_word := render_word + 1;
  else
    for j := 0 to PARTIAL-1 do
      if j < n then
        check_item(entry.partial[j], entry.masks[j], render_bin, render_position + j);
      end;
    end;
    if render_position + n != expected then
      error "list length differs from the appends";
    end;
    if entry.overflow != (issued[render_bin] > CAPACITY) then
      error "overflow flag wrong";
    end;
    if dropped[render_bin] + expected != issued[render_bin] then
      error "drop pulses differ from the appends beyond capacity";
    end;

    render_word := 0;
    render_position := 0;
    if render_bin = BINS-1 then
      phase := CLEARING;
      bypass_valid := false;
      undefine bypass_bin;
      undefine bypass_entry;
      render_bin := 0;
    else
      render_bin := render_bin + 1;
    end;
  end;
end;

-- table clear, one entry a cycle
rule "clear edge"
  phase = CLEARING
==>
begin
  empty_entry(table[render_bin], render_bin);
  if render_bin = BINS-1 then
    read_data.known := false;
    undefine read_data.entry;
    start_pass();
  else
    render_bin := render_bin + 1;
  end;
end;

liveness "every pass can finish"
  phase = BINNING & hit_count = 0 & !read_valid & !modify_valid & mask_count = 0
  & forall b: bin_t do issued[b] = 0 end;
