-- Flow-bucket ordering across paths

const
  -- skew bound, scaled down
  SKEW_BOUND : 2;

  -- path delays in cycles: port 0 is the slow path, port 1 the fast one
  SLOW_DELAY : 3;
  FAST_DELAY : 1;

  -- The core reset wait of 2^16 cycles is one more than the largest bound, and
  -- scales to one more than the bound here.
  RESET_WAIT : SKEW_BOUND + 1;

  -- source credits and sequence numbers
  MAX_OUTSTANDING : 2;
  SEQ_SPAN : 4;
  PATH_SLOTS : 4;

  -- configurations kept as negative runs
  HOLD_PROCEDURE : true;
  FLUSH_WAIT : true;
  ENABLE_PROCEDURE : true;

type
  address_t : 0..1;
  port_t : 0..1;
  age_t : 0..SKEW_BOUND+1;
  seq_t : 0..SEQ_SPAN-1;
  port_mask_t : 1..3;
  enabled_mask_t : 0..3;
  slot_t : 0..PATH_SLOTS-1;
  count_t : 0..PATH_SLOTS;
  wait_t : 0..RESET_WAIT;

  -- A message on a port when it is disabled is exempt from the order check.
  message_t : record
    address : address_t;
    seq : seq_t;
    remaining : 0..SLOW_DELAY;
    exempt : boolean;
  end;

  path_t : record
    slots : array [slot_t] of message_t;
    count : count_t;
  end;

  -- The bucket's age counts the cycles since its last ordered decision, up to
  -- one past the bound.
  bucket_t : record
    valid : boolean;
    port : port_t;
    tag : address_t;
    age : age_t;
  end;

  software_t : enum { SW_IDLE, SW_HOLD, SW_COMMITTED };

var
  bucket : bucket_t;
  path_set : array [address_t] of port_mask_t;
  disabled : array [port_t] of boolean;

  -- pipe control
  hold : boolean;
  sweep_wait : boolean;
  reset_wait : wait_t;
  reset_done : boolean;
  since_decision : age_t;
  decided : boolean;

  -- sources and paths
  issued : array [address_t] of seq_t;
  path : array [port_t] of path_t;
  software : software_t;

  -- reference owner, which no sweep or reset clears
  ghost_age : age_t;
  ghost_owner : port_t;

-- Helpers

function delay_of(port : port_t) : 0..SLOW_DELAY;
begin
  return (port = 0) ? SLOW_DELAY : FAST_DELAY;
end;

function member(port : port_t; mask : port_mask_t) : boolean;
begin
  return ((mask >> port) & 1) = 1;
end;

function bucket_busy() : boolean;
begin
  return bucket.valid & bucket.age <= SKEW_BOUND;
end;

function quiet() : boolean;
begin
  return since_decision > SKEW_BOUND;
end;

function hdr_ready() : boolean;
begin
  return !hold & !sweep_wait & reset_wait = 0;
end;

function outstanding(address : address_t) : 0..2*PATH_SLOTS;
var count : 0..2*PATH_SLOTS;
begin
  count := 0;
  for p : port_t do
    for s : slot_t do
      if s < path[p].count & path[p].slots[s].address = address then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- With at most MAX_OUTSTANDING of an address in flight, seq distances stay
-- below half the span.
function older(first : seq_t; second : seq_t) : boolean;
begin
  return first != second & (second + SEQ_SPAN - first) % SEQ_SPAN < SEQ_SPAN / 2;
end;

-- the candidates of a group that are not disabled
function enabled_of(mask : port_mask_t) : enabled_mask_t;
var result : enabled_mask_t;
begin
  result := 0;
  for p : port_t do
    if member(p, mask) & !disabled[p] then
      result := result + (1 << p);
    end;
  end;
  return result;
end;

function allowed(port : port_t; mask : enabled_mask_t) : boolean;
begin
  return ((mask >> port) & 1) = 1;
end;

-- first valid candidate at or after index tag, candidate i being port i
function fallback(mask : enabled_mask_t; tag : address_t) : port_t;
begin
  if allowed(tag, mask) then
    return tag;
  end;
  return 1 - tag;
end;

function head_due() : boolean;
begin
  for p : port_t do
    if path[p].count > 0 & path[p].slots[0].remaining = 0 then
      return true;
    end;
  end;
  return false;
end;

procedure sweep();
begin
  bucket.valid := false;
  undefine bucket.port;
  undefine bucket.tag;
  undefine bucket.age;
end;

procedure send(address : address_t; port : port_t);
begin
  assert path[port].count < PATH_SLOTS "path overflow";
  path[port].slots[path[port].count].address := address;
  path[port].slots[path[port].count].seq := issued[address];
  path[port].slots[path[port].count].remaining := delay_of(port);
  path[port].slots[path[port].count].exempt := false;
  path[port].count := path[port].count + 1;
  issued[address] := (issued[address] + 1) % SEQ_SPAN;
end;

-- Register-port requests seen by the pipe

procedure request_set_hold();
begin
  if hold then
    error "SET_HOLD while HOLD is set";
  end;
  hold := true;
end;

procedure request_commit(group : address_t; mask : port_mask_t);
begin
  if HOLD_PROCEDURE & !(hold & quiet()) then
    error "path-set commit outside HOLD and QUIET";
  end;
  path_set[group] := mask;
end;

procedure request_clear_hold();
begin
  if !hold then
    error "CLEAR_HOLD while HOLD is clear";
  end;
  hold := false;
end;

procedure request_enable(port : port_t);
begin
  if ENABLE_PROCEDURE & !(hold & quiet()) then
    error "port enable outside HOLD and QUIET";
  end;
  disabled[port] := false;
end;

-- Messages already on a disabled link lose their order guarantee.
procedure request_disable(port : port_t);
begin
  disabled[port] := true;
  for s : slot_t do
    if s < path[port].count then
      path[port].slots[s].exempt := true;
    end;
  end;
end;

procedure request_flush();
begin
  sweep();
  if FLUSH_WAIT then
    sweep_wait := !quiet();
  end;
end;

startstate
begin
  sweep();
  for g : address_t do
    path_set[g] := 3;
  end;
  for p : port_t do
    disabled[p] := false;
  end;
  hold := false;
  sweep_wait := false;
  reset_wait := 0;
  reset_done := false;
  since_decision := SKEW_BOUND + 1;
  decided := false;
  for a : address_t do
    issued[a] := 0;
  end;
  for p : port_t do
    path[p].count := 0;
    for s : slot_t do
      undefine path[p].slots[s];
    end;
  end;
  software := SW_IDLE;
  ghost_age := SKEW_BOUND + 1;
  undefine ghost_owner;
end;

-- Header decision

-- The congestion vector is free, so an idle bucket may take any valid
-- candidate. A busy bucket, or a group whose candidates are all disabled,
-- fires only with choice 0 to avoid duplicate rules.
ruleset address : address_t; choice : port_t do
  rule "decide"
    hdr_ready() & !decided & outstanding(address) < MAX_OUTSTANDING
    & ((bucket_busy() | enabled_of(path_set[address]) = 0)
       ? choice = 0 : allowed(choice, enabled_of(path_set[address])))
  ==>
  var port : port_t;
      enabled : enabled_mask_t;
  begin
    enabled := enabled_of(path_set[address]);
    decided := true;
    since_decision := 0;

    -- dec_err: no bucket write and no message
    if enabled != 0 then
      if !bucket_busy() then
        port := choice;
        if ghost_age <= SKEW_BOUND & port != ghost_owner then
          error "ownership: bucket took a new port while its flows were busy";
        end;
        bucket.valid := true;
        bucket.port := port;
        bucket.tag := address;
        ghost_owner := port;
      elsif allowed(bucket.port, enabled) then
        port := bucket.port;
      else
        port := fallback(enabled, address);
      end;
      bucket.age := 0;

      send(address, port);
      ghost_age := 0;
    end;
  end;
end;

-- Delivery at the far end

ruleset port : port_t do
  rule "deliver"
    path[port].count > 0 & path[port].slots[0].remaining = 0
  ==>
  var message : message_t;
  begin
    message := path[port].slots[0];
    if !message.exempt then
      for q : port_t do
        for s : slot_t do
          if s < path[q].count & !(q = port & s = 0) then
            if path[q].slots[s].address = message.address & !path[q].slots[s].exempt
               & older(path[q].slots[s].seq, message.seq) then
              error "order: message delivered ahead of an earlier one of its address";
            end;
          end;
        end;
      end;
    end;

    for s : 0..PATH_SLOTS-2 do
      path[port].slots[s] := path[port].slots[s + 1];
    end;
    undefine path[port].slots[PATH_SLOTS - 1];
    path[port].count := path[port].count - 1;
  end;
end;

-- Clock

-- Messages that are due are delivered before time moves on.
rule "tick"
  !head_due()
==>
begin
  decided := false;

  for p : port_t do
    for s : slot_t do
      if s < path[p].count then
        path[p].slots[s].remaining := path[p].slots[s].remaining - 1;
      end;
    end;
  end;

  if since_decision <= SKEW_BOUND then
    since_decision := since_decision + 1;
  end;
  if ghost_age <= SKEW_BOUND then
    ghost_age := ghost_age + 1;
  end;
  if bucket.valid & bucket.age <= SKEW_BOUND then
    bucket.age := bucket.age + 1;
  end;

  if reset_wait > 0 then
    reset_wait := reset_wait - 1;
  end;
  if sweep_wait & quiet() then
    sweep_wait := false;
  end;
end;

-- Software

rule "software sets HOLD"
  software = SW_IDLE
==>
begin
  request_set_hold();
  software := SW_HOLD;
end;

ruleset group : address_t; mask : port_mask_t do
  rule "software commits a path set after QUIET"
    software = SW_HOLD & quiet() & mask != path_set[group]
  ==>
  begin
    request_commit(group, mask);
    software := SW_COMMITTED;
  end;

  -- the known hazard, enabled only in the negative configuration
  rule "software commits a path set without HOLD"
    !HOLD_PROCEDURE & software = SW_IDLE & mask != path_set[group]
  ==>
  begin
    request_commit(group, mask);
  end;
end;

-- A port can go down at any time, and a disable needs no procedure. One port
-- down at a time keeps the run under five minutes; a group of one candidate
-- still loses all its candidates.
ruleset port : port_t do
  rule "software disables a port"
    !disabled[0] & !disabled[1]
  ==>
  begin
    request_disable(port);
  end;

  rule "software enables a port after QUIET"
    software = SW_HOLD & quiet() & disabled[port]
  ==>
  begin
    request_enable(port);
    software := SW_COMMITTED;
  end;

  -- the hazard of design review finding R25, only in the negative configuration
  rule "software enables a port without HOLD"
    !ENABLE_PROCEDURE & software = SW_IDLE & disabled[port]
  ==>
  begin
    request_enable(port);
  end;
end;

rule "software flushes"
  software = SW_IDLE | software = SW_COMMITTED
==>
begin
  request_flush();
end;

rule "software clears HOLD"
  software = SW_COMMITTED
==>
begin
  request_clear_hold();
  software := SW_IDLE;
end;

-- Core reset

-- Software sees the reset through the register port and starts its
-- procedure again. Path sets are reloaded with the same contents. One reset a
-- run is enough, and a second one would hide a stuck state from the progress
-- check.
rule "core reset"
  !reset_done
==>
begin
  reset_done := true;
  sweep();
  hold := false;
  sweep_wait := false;
  reset_wait := RESET_WAIT;
  since_decision := SKEW_BOUND + 1;
  decided := false;
  software := SW_IDLE;
end;

-- Properties

liveness "headers are accepted again"
  hdr_ready();

liveness "paths drain"
  path[0].count = 0 & path[1].count = 0;

liveness "the path-set procedure completes"
  software = SW_IDLE;
