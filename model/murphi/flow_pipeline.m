-- Flow-table pipeline, cycle by cycle

const
  -- cycle count and skew bound, scaled down
  TIME_SPAN : 16;
  SKEW_BOUND : 8;

  -- stages P0 to P9
  LAST_STAGE : 9;
  READ_STAGE : 3;
  DECIDE_STAGE : 8;

  -- The idle test is taken on the P3 read data, five cycles ahead of the
  -- decision, so it adds five to the cycle count to use the decision's own
  -- timestamp.
  IDLE_TEST_AHEAD : 5;

  -- Each bucket counts the wraps of the cycle count since its timestamp, up to
  -- WRAP_LIMIT. The count read at the end of P2 misses the wraps of the six
  -- edges before P8, which the idle test adds (COMPLETION). The count written
  -- with a bucket holds the wraps since its timestamp (WRITE_WRAPS). Without
  -- the count the test reads the timestamp's age alone.
  WRAP_COUNT : true;
  WRAP_LIMIT : 2;
  COMPLETION : 6;
  WRITE_WRAPS : true;

  -- With three headers in the pipe, the wrap count takes a run far past the
  -- time limit. The runs with three headers hold each bucket's exact age in
  -- place of its timestamp and count, which is the rule that the count gives.
  EXACT_AGE : false;

  WINDOW_DEPTH : 6;
  READ_OLD : true;
  FORWARD_NEXT_STATE : true;
  WRITE_DECISION_PORT : false;
  CORE_RESET : false;

  -- Macro 0 takes the header's tag on every ordered decision, and the window
  -- entries carry it.
  TAG_EVERY_WRITE : true;
  WINDOW_TAG : true;

  -- The stored tags and the progress check are run apart, since together
  -- they take the state count past the time limit. No control depends on a
  -- tag, so a run without tags gives every header the same one.
  TAGS : true;
  PROGRESS : false;

  -- Port disable: each header uses the mask of its own P5 cycle, and no stage
  -- from P5 to P8 holds state that depends on it, so the mask is picked freely
  -- at each decision, as a mask that can change in any cycle gives.
  DISABLE : true;
  MEMBERSHIP_MASK : true;

  -- headers in P0 to P9 at once, and the core reset wait (2^16 scaled)
  MAX_IN_PIPE : 2;
  RESET_WAIT : TIME_SPAN;

type
  port_t : 0..1;
  tag_t : 0..1;
  group_t : 0..1;
  time_t : 0..TIME_SPAN-1;
  wraps_t : 0..WRAP_LIMIT;
  age_t : 0..SKEW_BOUND+1;
  stage_t : 0..LAST_STAGE;
  window_index_t : 0..WINDOW_DEPTH-1;
  port_mask_t : 0..3;
  wait_t : 0..RESET_WAIT;
  pair_t : 0..4;

  -- two addresses of one bucket and a header of an unordered class
  kind_t : enum { NONE, ADDRESS_0, ADDRESS_1, UNORDERED };

  -- A bucket as the macros and its wrap count hold it, or with its exact age
  -- instead. Once the bucket is idle to every read, the idle test reads
  -- neither its timestamp nor, where every write takes the tag and the window
  -- carries it, its port and tag, so they are left undefined.
  entry_t : record
    valid : boolean;
    port : port_t;
    tag : tag_t;
    ts : time_t;
    wraps : wraps_t;
    age : age_t;
  end;

  -- the reference bucket, with its exact age up to one past the bound
  reference_t : record
    valid : boolean;
    port : port_t;
    tag : tag_t;
    age : age_t;
  end;

  -- Stored state as seen by the header, carried from P4 to P8. The tag is
  -- compared at P4, so only the result goes on.
  stored_t : record
    busy : boolean;
    port : port_t;
    other : boolean;
  end;

  -- Bucket next state, whose timestamp is the decision cycle, one before P9.
  -- The take flag is kept only where the tag is written with a new port alone.
  write_t : record
    write : boolean;
    take : boolean;
    port : port_t;
    tag : tag_t;
    decision : port_t;
  end;

  mode_t : enum { RUN, FLUSH_DRAIN, SWEEP, SWEEP_WAIT, RESET_HOLD };

var
  path_set : array [group_t] of port_mask_t;

  -- pipeline registers
  kind : array [stage_t] of kind_t;
  read_data : entry_t;
  stored : array [4..DECIDE_STAGE] of stored_t;
  p9 : write_t;
  window : array [window_index_t] of write_t;

  -- flow-table macros and wrap count, one bucket
  table : entry_t;

  -- cycle count
  now : time_t;

  -- control
  mode : mode_t;
  since_decision : age_t;
  reset_wait : wait_t;
  reset_done : boolean;

  -- reference flow table, atomic at the decision
  reference : reference_t;

-- Helpers

function group_of(header : kind_t) : group_t;
begin
  return (header = ADDRESS_1) ? 1 : 0;
end;

function tag_of(header : kind_t) : tag_t;
begin
  return (header = ADDRESS_1) ? 1 : 0;
end;

-- the tag that the bucket stores and compares
function bucket_tag(header : kind_t) : tag_t;
begin
  return TAGS ? tag_of(header) : 0;
end;

function ordered(header : kind_t) : boolean;
begin
  return header = ADDRESS_0 | header = ADDRESS_1;
end;

function member(port : port_t; mask : port_mask_t) : boolean;
begin
  return ((mask >> port) & 1) = 1;
end;

-- The pipe's idle test of a stored bucket at cycle count decide_now, with
-- the wraps that its count has not seen added.
function stored_idle(entry : entry_t; decide_now : time_t; missed : 0..1) : boolean;
var wraps : 0..WRAP_LIMIT+1;
begin
  if !entry.valid then
    return true;
  end;
  if WRAP_COUNT then
    wraps := entry.wraps + missed;
    if wraps >= 2 then
      return true;
    end;
    if wraps = 1 & decide_now >= entry.ts then
      return true;
    end;
  end;
  return (decide_now + TIME_SPAN - entry.ts) % TIME_SPAN > SKEW_BOUND;
end;

-- the idle test of the P3 read data, taken at the decision's cycle count
function read_idle(entry : entry_t) : boolean;
var decide_now : time_t;
begin
  if !entry.valid then
    return true;
  end;
  if EXACT_AGE then
    return entry.age + IDLE_TEST_AHEAD > SKEW_BOUND;
  end;
  decide_now := (now + IDLE_TEST_AHEAD) % TIME_SPAN;
  return stored_idle(entry, decide_now, (decide_now < COMPLETION) ? 1 : 0);
end;

-- the idle test of the macros in the current cycle
function table_idle() : boolean;
begin
  if !table.valid then
    return true;
  end;
  if EXACT_AGE then
    return table.age > SKEW_BOUND;
  end;
  return stored_idle(table, now, 0);
end;

function reference_busy() : boolean;
begin
  return reference.valid & reference.age <= SKEW_BOUND;
end;

procedure forget_port_and_tag(var entry : entry_t);
begin
  if TAG_EVERY_WRITE & WINDOW_TAG then
    undefine entry.port;
    undefine entry.tag;
  end;
end;

-- Count a wrap of the cycle count, or write the wraps since the new
-- timestamp, and drop the fields that an expired bucket no longer needs.
procedure count_wraps(var entry : entry_t; written : boolean);
begin
  if EXACT_AGE | !WRAP_COUNT then
    return;
  end;
  if written then
    entry.wraps := (WRITE_WRAPS & entry.ts >= TIME_SPAN - 2) ? 1 : 0;
  elsif entry.valid & now = TIME_SPAN - 1 & entry.wraps < WRAP_LIMIT then
    entry.wraps := entry.wraps + 1;
  end;
  if entry.valid & entry.wraps = WRAP_LIMIT & WRAP_LIMIT >= 2 then
    undefine entry.ts;
    forget_port_and_tag(entry);
  end;
end;

-- Age an entry by one cycle where the macros hold exact ages.
procedure age_entry(var entry : entry_t);
begin
  if entry.valid & entry.age <= SKEW_BOUND then
    entry.age := entry.age + 1;
  end;
end;

procedure set_count(value : time_t);
begin
  if EXACT_AGE then
    undefine now;
  else
    now := value;
  end;
end;

-- first valid candidate at or after index tag, candidate i being port i
function fallback(mask : port_mask_t; tag : port_t) : port_t;
begin
  return member(tag, mask) ? tag : 1 - tag;
end;

function headers_in_pipe() : 0..LAST_STAGE+1;
var count : 0..LAST_STAGE+1;
begin
  count := 0;
  for s : stage_t do
    if kind[s] != NONE then
      count := count + 1;
    end;
  end;
  return count;
end;

function flushing() : boolean;
begin
  return mode = FLUSH_DRAIN | mode = SWEEP | mode = SWEEP_WAIT;
end;

function hdr_ready() : boolean;
begin
  return mode = RUN & headers_in_pipe() < MAX_IN_PIPE;
end;

-- the group's candidates less the disabled ports
function enabled_of(group : group_t; off : port_mask_t) : port_mask_t;
var result : port_mask_t;
begin
  result := 0;
  for p : port_t do
    if member(p, path_set[group]) & !member(p, off) then
      result := result + (1 << p);
    end;
  end;
  return result;
end;

-- the P8 header needs a least-loaded pick when it is unordered or its bucket is idle
function needs_pick(off : port_mask_t) : boolean;
var header : kind_t;
begin
  header := kind[DECIDE_STAGE];
  if header = NONE | enabled_of(group_of(header), off) = 0 then
    return false;
  end;
  if header = UNORDERED then
    return true;
  end;
  if p9.write then
    return false;
  end;
  for j : window_index_t do
    if window[j].write then
      return false;
    end;
  end;
  return !stored[DECIDE_STAGE].busy;
end;

procedure clear_entry(var entry : entry_t);
begin
  entry.valid := false;
  undefine entry.port;
  undefine entry.tag;
  undefine entry.ts;
  undefine entry.wraps;
  undefine entry.age;
end;

procedure clear_reference();
begin
  reference.valid := false;
  undefine reference.port;
  undefine reference.tag;
  undefine reference.age;
end;

procedure clear_write(var slot : write_t);
begin
  slot.write := false;
  undefine slot.take;
  undefine slot.port;
  undefine slot.tag;
  undefine slot.decision;
end;

procedure clear_pipe();
begin
  for s : stage_t do
    kind[s] := NONE;
  end;
  undefine read_data;
  undefine stored;
  clear_write(p9);
  for j : window_index_t do
    clear_write(window[j]);
  end;
end;

-- Reference flow table, for an ordered header with a valid candidate

function reference_decide(header : kind_t; pick : port_t; mask : port_mask_t) : port_t;
begin
  if !reference_busy() then
    return pick;
  end;
  if member(reference.port, mask) then
    return reference.port;
  end;
  return fallback(mask, tag_of(header));
end;

-- a busy bucket of another tag counts one shared-bucket event
function reference_shared(header : kind_t) : boolean;
begin
  return reference_busy() & reference.tag != bucket_tag(header);
end;

procedure reference_update(header : kind_t; pick : port_t);
begin
  if !reference_busy() then
    reference.valid := true;
    reference.port := pick;
  end;
  reference.tag := bucket_tag(header);
  reference.age := 0;
end;

-- Path sets are fixed for a run, one start state for each pair: both groups
-- on both ports, group 1 on port 1 or port 0 alone, disjoint groups, and
-- group 1 with no valid candidate.
function path_set_pair(pair : pair_t; group : group_t) : port_mask_t;
begin
  switch pair
  case 0: return 3;
  case 1: return (group = 0) ? 3 : 2;
  case 2: return (group = 0) ? 3 : 1;
  case 3: return (group = 0) ? 1 : 2;
  else return (group = 0) ? 3 : 0;
  end;
end;

-- The count read with a read-new macro would miss five edges, not six, and
-- would see a write's count but not the same edge's wrap, so a read-new macro
-- is run with exact ages only.
ruleset pair : pair_t do
  startstate "path sets loaded"
  begin
    assert EXACT_AGE | READ_OLD "read-new macro with the wrap count";
    for g : group_t do
      path_set[g] := path_set_pair(pair, g);
    end;
    clear_pipe();
    clear_entry(table);
    clear_reference();
    set_count(0);
    mode := RUN;
    undefine since_decision;
    reset_wait := 0;
    reset_done := false;
  end;
end;

-- Clock edge

ruleset incoming : kind_t; pick : port_t; off : port_mask_t do
  rule "clock"
    (incoming = NONE | hdr_ready())
    & (DISABLE | off = 0)
    & (kind[DECIDE_STAGE] != NONE | off = 0)
    & (needs_pick(off) ? member(pick, enabled_of(group_of(kind[DECIDE_STAGE]), off)) : pick = 0)
  ==>
  var header : kind_t;
      mask : port_mask_t;
      source : stored_t;
      forwarded : boolean;
      take : boolean;
      port : port_t;
      next_p9 : write_t;
      expected : port_t;
      expected_shared : boolean;
      before : reference_t;
      read_now : entry_t;
  begin
    -- Keep the reference as it stands after the decision in P9
    before := reference;

    -- Decide at P8
    header := kind[DECIDE_STAGE];
    clear_write(next_p9);
    if header != NONE then
      mask := enabled_of(group_of(header), off);
      if flushing() then
        since_decision := 0;
      end;

      if ordered(header) & mask != 0 then
        expected := reference_decide(header, pick, mask);
        expected_shared := reference_shared(header);

        -- Select the youngest forwarded state, else the SRAM read. A window
        -- entry without its tag leaves the compare to the SRAM read.
        forwarded := true;
        if p9.write then
          source.busy := true;
          source.port := p9.port;
          source.other := p9.tag != bucket_tag(header);
        else
          forwarded := false;
          for j : window_index_t do
            if !forwarded & window[j].write then
              forwarded := true;
              source.busy := true;
              source.port := window[j].port;
              if WINDOW_TAG then
                source.other := window[j].tag != bucket_tag(header);
              else
                source.other := stored[DECIDE_STAGE].other;
              end;
            end;
          end;
          if !forwarded then
            source := stored[DECIDE_STAGE];
          end;
        end;

        next_p9.write := true;
        next_p9.tag := bucket_tag(header);
        if !source.busy then
          port := pick;
          take := true;
          next_p9.port := pick;
        elsif member(source.port, MEMBERSHIP_MASK ? mask : path_set[group_of(header)]) then
          port := source.port;
          take := false;
          next_p9.port := source.port;
        else
          port := fallback(mask, tag_of(header));
          take := false;
          next_p9.port := FORWARD_NEXT_STATE ? source.port : port;
        end;

        if !TAG_EVERY_WRITE then
          next_p9.take := take;
        end;
        if WRITE_DECISION_PORT then
          next_p9.decision := port;
        end;

        if source.busy & !reference_busy() then
          error "idle: bucket idle for more than the bound taken as busy";
        end;
        if expected != port then
          error "decision: port differs from the reference flow table";
        end;
        if take & reference_busy() then
          error "ownership: new port taken while the reference bucket is busy";
        end;
        if (source.busy & source.other) != expected_shared then
          error "shared: tag compare differs from the reference flow table";
        end;
        reference_update(header, pick);
      end;
    elsif flushing() then
      if since_decision <= SKEW_BOUND then
        since_decision := since_decision + 1;
      end;
    end;

    -- Flow-table macros: read for P2, write from P9
    if READ_OLD then
      read_now := table;
    end;
    if p9.write then
      if EXACT_AGE then
        table.age := 1;
      else
        table.ts := (now + TIME_SPAN - 1) % TIME_SPAN;
      end;
      if TAG_EVERY_WRITE | p9.take then
        table.valid := true;
        table.port := WRITE_DECISION_PORT ? p9.decision : p9.port;
        table.tag := p9.tag;
      end;
      if !table.valid | table.port != before.port | table.tag != before.tag then
        error "data: flow table differs from the reference after a write";
      end;
    end;
    if !READ_OLD then
      read_now := table;
    end;
    count_wraps(table, p9.write);

    -- Idle test of the read data, at the decision's timestamp
    for s := DECIDE_STAGE to 5 by -1 do
      stored[s] := stored[s - 1];
    end;
    if ordered(kind[READ_STAGE]) then
      stored[4].busy := !read_idle(read_data);
      if stored[4].busy then
        stored[4].port := read_data.port;
      else
        undefine stored[4].port;
      end;
      if stored[4].busy | !WINDOW_TAG then
        stored[4].other := read_data.valid & read_data.tag != bucket_tag(kind[READ_STAGE]);
      else
        undefine stored[4].other;
      end;
    else
      undefine stored[4];
    end;
    if ordered(kind[READ_STAGE - 1]) then
      read_data := read_now;
    else
      undefine read_data;
    end;

    -- Shift the window, P9 and the stages
    for j := WINDOW_DEPTH - 1 to 1 by -1 do
      window[j] := window[j - 1];
    end;
    window[0] := p9;
    p9 := next_p9;
    for s := LAST_STAGE to 1 by -1 do
      kind[s] := kind[s - 1];
    end;
    kind[0] := incoming;

    -- Sweep and waits
    switch mode
    case FLUSH_DRAIN:
      if headers_in_pipe() = 0 & !p9.write then
        mode := SWEEP;
      end;
    case SWEEP:
      clear_entry(table);
      clear_reference();
      mode := SWEEP_WAIT;
    case SWEEP_WAIT:
      if since_decision > SKEW_BOUND then
        mode := RUN;
        undefine since_decision;
      end;
    case RESET_HOLD:
      reset_wait := reset_wait - 1;
      if reset_wait = 0 then
        mode := RUN;
      end;
    else
    end;

    -- Count the cycle and age the exact ages
    if EXACT_AGE then
      age_entry(table);
      if table.valid & table.age > SKEW_BOUND then
        forget_port_and_tag(table);
      end;
      if ordered(kind[READ_STAGE]) then
        age_entry(read_data);
      end;
    else
      now := (now + 1) % TIME_SPAN;
    end;

    -- No decision reads the reference's port and tag once it is idle.
    if reference.valid & reference.age <= SKEW_BOUND then
      reference.age := reference.age + 1;
      if reference.age > SKEW_BOUND then
        undefine reference.port;
        undefine reference.tag;
      end;
    end;
  end;
end;

-- Flush and core reset

-- The count since the last decision starts at the command, which can only
-- make the wait longer when the pipe is already empty. It is not kept in RUN
-- to hold the state count down.
rule "flush command"
  mode = RUN
==>
begin
  mode := FLUSH_DRAIN;
  since_decision := 0;
end;

-- The reset sweep is taken at once here because the pipe is cleared with it.
-- One reset a run is enough, and a second one would hide a stuck state from
-- the progress check. The reset has a run of its own to keep each run under
-- five minutes.
rule "core reset"
  CORE_RESET & mode != RESET_HOLD & !reset_done
==>
begin
  reset_done := true;
  clear_pipe();
  clear_entry(table);
  clear_reference();
  set_count(0);
  undefine since_decision;
  mode := RESET_HOLD;
  reset_wait := RESET_WAIT;
end;

-- Idle rule

-- Outside the cycle between a decision and its write, the stored bucket is
-- idle in exactly the cycles in which the reference bucket is.
invariant "the stored bucket is idle exactly when more than the bound has passed"
  p9.write | table_idle() = !reference_busy();

-- Progress

liveness "headers are accepted again"
  !PROGRESS | mode = RUN;
