-- PDCP lane message model

const
  WINDOW: 4;
  COUNTS: 7;
  LEGS: 2;
  HANDLES: 14;
  GENERATIONS: 4;
  QUEUE_DEPTH: 2;

type
  count_t: 0..COUNTS;
  pdu_count_t: 0..COUNTS-1;
  slot_t: 0..WINDOW-1;
  leg_t: 0..LEGS-1;
  handle_t: 0..HANDLES-1;
  gen_t: 0..GENERATIONS-1;

  handle_state_t: enum { Pending, Parked, Held, Done };
  command_kind_t: enum { ArmCommand, StopCommand };
  timer_entry_t: enum { TimerIdle, TimerArmed };

  command_t: record
    kind: command_kind_t;
    gen: gen_t;
  end;

  context_t: record
    owned: boolean;
    rp: count_t;
    bitmap: array [slot_t] of boolean;
    store: array [slot_t] of handle_t;
    armed: boolean;
    flushing: boolean;
  end;

  window_t: record
    rx_deliv: count_t;
    rx_next: count_t;
    rx_reord: count_t;
    recovery: boolean;
  end;

var
  next_count: array [leg_t] of count_t;
  handle_state: array [handle_t] of handle_state_t;
  held: handle_t;
  window: window_t;
  context: context_t;
  generation: gen_t;

  commands: array [0..QUEUE_DEPTH-1] of command_t;
  command_count: 0..QUEUE_DEPTH;
  entry: timer_entry_t;
  entry_gen: gen_t;
  expiry_valid: boolean;
  expiry_gen: gen_t;
  expiry_fresh: boolean;

  config_state: enum { ConfigPending, ConfigFlushing, ConfigDone };
  config_value: count_t;
  last_delivered: count_t;
  delivered_any: boolean;

-- Handle naming
function handle_count(h: handle_t): pdu_count_t;
begin
  return h / LEGS;
end;

function slot_of(c: count_t): slot_t;
begin
  return c % WINDOW;
end;

function bitmap_empty(): boolean;
begin
  return forall s: slot_t do !context.bitmap[s] end;
end;

-- First missing COUNT from a start, bounded at RP + window
function first_missing(start: count_t): count_t;
var c: count_t;
begin
  c := start;
  while c < context.rp + WINDOW & c < COUNTS & context.bitmap[slot_of(c)] do
    c := c + 1;
  end;
  return c;
end;

function draining(): boolean;
begin
  return context.owned & context.rp < window.rx_deliv;
end;

-- Send a handle out of the lane
procedure emit_out(h: handle_t);
begin
  assert handle_state[h] = Pending | handle_state[h] = Parked "handle released twice";
  handle_state[h] := Done;
end;

procedure deliver(h: handle_t; c: count_t);
begin
  assert handle_count(h) = c "released handle is not the one parked for its COUNT";
  if delivered_any then
    assert c > last_delivered "delivery out of COUNT order";
  endif;
  last_delivered := c;
  delivered_any := true;
  emit_out(h);
end;

-- Queue a timer command toward delivery
procedure send_command(k: command_kind_t);
begin
  assert command_count < QUEUE_DEPTH "timer command queue overflow";
  commands[command_count].kind := k;
  commands[command_count].gen := generation;
  command_count := command_count + 1;
end;

-- Mark in-flight expiries stale for the ghost check
procedure arm_timer();
begin
  generation := (generation + 1) % GENERATIONS;
  context.armed := true;
  window.rx_reord := window.rx_next;
  expiry_fresh := false;
  send_command(ArmCommand);
end;

-- A stop cancels a pending arm, otherwise it is sent
procedure stop_timer();
begin
  context.armed := false;
  expiry_fresh := false;
  if command_count > 0 & commands[command_count-1].kind = ArmCommand then
    command_count := command_count - 1;
    undefine commands[command_count];
  else
    send_command(StopCommand);
  endif;
end;

-- Apply the 3GPP timer rules at the PDU or expiry that moved the window
procedure timer_update();
begin
  if context.armed & window.rx_deliv >= window.rx_reord then
    stop_timer();
  endif;
  if !context.armed & window.rx_deliv < window.rx_next & !context.flushing then
    arm_timer();
  endif;
end;

procedure free_context();
begin
  assert bitmap_empty() "bit left set on a freed context";
  assert !context.armed "context freed with its timer running";
  context.owned := false;
  context.rp := window.rx_deliv;
  undefine context.store;
end;

procedure try_free();
begin
  if context.owned & !context.flushing
     & window.rx_deliv = window.rx_next & context.rp = window.rx_deliv & !context.armed then
    free_context();
  endif;
end;

-- Take a free context for the bearer
procedure allocate();
begin
  assert bitmap_empty() "bit set on a free context";
  context.owned := true;
  context.rp := window.rx_deliv;
  context.armed := false;
end;

procedure slow_path(h: handle_t);
begin
  emit_out(h);
end;

-- Classify one PDU against the window
procedure classify(h: handle_t);
var c: pdu_count_t;
var s: slot_t;
begin
  c := handle_count(h);
  s := slot_of(c);

  if window.recovery then
    slow_path(h);
  elsif c < window.rx_deliv then
    emit_out(h);
  elsif c >= window.rx_deliv + WINDOW & draining() then
    handle_state[h] := Held;
    held := h;
  elsif c >= window.rx_deliv + WINDOW then
    if !context.owned then
      allocate();
    endif;
    slow_path(h);
    if c + 1 > window.rx_next then
      window.rx_next := c + 1;
    endif;
    timer_update();
    try_free();
  elsif context.owned & c >= context.rp + WINDOW then
    handle_state[h] := Held;
    held := h;
  elsif context.owned & context.bitmap[s] then
    assert handle_count(context.store[s]) = c "duplicate discard against another COUNT";
    emit_out(h);
  elsif c = window.rx_deliv & context.rp = window.rx_deliv & window.rx_next <= c + 1 then
    deliver(h, c);
    window.rx_deliv := c + 1;
    window.rx_next := c + 1;
    context.rp := c + 1;
    timer_update();
    try_free();
  elsif c = window.rx_deliv & context.rp = window.rx_deliv then
    deliver(h, c);
    context.rp := c + 1;
    window.rx_deliv := first_missing(c + 1);
    timer_update();
    try_free();
  else
    if !context.owned then
      allocate();
    endif;
    context.bitmap[s] := true;
    context.store[s] := h;
    handle_state[h] := Parked;
    if c + 1 > window.rx_next then
      window.rx_next := c + 1;
    endif;
    if c = window.rx_deliv then
      window.rx_deliv := first_missing(c);
    endif;
    timer_update();
  endif;
end;

-- Release the handle parked for COUNT c
procedure release_slot(c: count_t);
var s: slot_t;
begin
  s := slot_of(c);
  assert handle_state[context.store[s]] = Parked "released handle was not parked";
  deliver(context.store[s], c);
  context.bitmap[s] := false;
  undefine context.store[s];
end;

startstate "two legs, one context"
begin
  for l: leg_t do
    next_count[l] := 0;
  endfor;
  for h: handle_t do
    handle_state[h] := Pending;
  endfor;
  undefine held;
  window.rx_deliv := 0;
  window.rx_next := 0;
  window.rx_reord := 0;
  window.recovery := false;
  context.owned := false;
  context.rp := 0;
  for s: slot_t do
    context.bitmap[s] := false;
  endfor;
  undefine context.store;
  context.armed := false;
  context.flushing := false;
  generation := 0;
  undefine commands;
  command_count := 0;
  entry := TimerIdle;
  undefine entry_gen;
  expiry_valid := false;
  undefine expiry_gen;
  expiry_fresh := false;
  config_state := ConfigPending;
  undefine config_value;
  undefine last_delivered;
  delivered_any := false;
end;

-- Ingress legs
ruleset l: leg_t do
  rule "leg loses PDU"
    next_count[l] < COUNTS
  ==>
  begin
    handle_state[next_count[l] * LEGS + l] := Done;
    next_count[l] := next_count[l] + 1;
  end;

  rule "PDU arrives"
    next_count[l] < COUNTS & isundefined(held) & !context.flushing
  ==>
  var h: handle_t;
  begin
    h := next_count[l] * LEGS + l;
    next_count[l] := next_count[l] + 1;
    classify(h);
  end;
endruleset;

rule "held PDU retried"
  !isundefined(held) & !context.flushing
==>
var h: handle_t;
begin
  h := held;
  undefine held;
  handle_state[h] := Pending;
  classify(h);
end;

-- Configuration write on leg A
ruleset v: 0..COUNTS-1 do
  rule "configuration write"
    config_state = ConfigPending & isundefined(held) & !context.flushing
  ==>
  begin
    config_value := v;
    if context.owned then
      config_state := ConfigFlushing;
      context.flushing := true;
      if context.armed then
        stop_timer();
      endif;
    else
      window.rx_deliv := v;
      window.rx_next := v;
      window.rx_reord := v;
      window.recovery := false;
      context.rp := v;
      config_state := ConfigDone;
      undefine last_delivered;
      delivered_any := false;
      undefine config_value;
    endif;
  end;
endruleset;

-- Release engine, which walks RP up to RX_DELIV only
rule "engine releases owed slot"
  context.owned & !context.flushing & context.rp < window.rx_deliv
==>
begin
  if bitmap_empty() then
    context.rp := window.rx_deliv;
  else
    if context.bitmap[slot_of(context.rp)] then
      release_slot(context.rp);
    endif;
    context.rp := context.rp + 1;
  endif;
  try_free();
end;

rule "engine flushes"
  context.owned & context.flushing
==>
begin
  if bitmap_empty() then
    free_context();
    context.flushing := false;
    window.rx_deliv := config_value;
    window.rx_next := config_value;
    window.rx_reord := config_value;
    window.recovery := false;
    context.rp := config_value;
    config_state := ConfigDone;
    undefine last_delivered;
    delivered_any := false;
    undefine config_value;
  else
    if context.bitmap[slot_of(context.rp)] then
      release_slot(context.rp);
    endif;
    if window.rx_deliv = context.rp then
      window.rx_deliv := window.rx_deliv + 1;
    endif;
    context.rp := context.rp + 1;
  endif;
end;

-- Timer commands into delivery
rule "delivery takes timer command"
  command_count > 0
==>
var k: command_kind_t;
var g: gen_t;
begin
  k := commands[0].kind;
  g := commands[0].gen;
  for i: 0..QUEUE_DEPTH-2 do
    commands[i] := commands[i+1];
  endfor;
  command_count := command_count - 1;
  undefine commands[command_count];

  switch k
  case ArmCommand:
    if entry = TimerArmed then
      error "arm for a timer that is already armed";
    endif;
    entry := TimerArmed;
    entry_gen := g;
  case StopCommand:
    entry := TimerIdle;
    undefine entry_gen;
  endswitch;
end;

rule "timer expires"
  entry = TimerArmed & !expiry_valid
==>
begin
  expiry_valid := true;
  expiry_gen := entry_gen;
  expiry_fresh := context.armed & command_count = 0;
  entry := TimerIdle;
  undefine entry_gen;
end;

-- Expiry intake by the lane
rule "lane takes expiry"
  expiry_valid & !context.flushing
==>
var accepted: boolean;
begin
  accepted := context.owned & context.armed & expiry_gen = generation;
  if accepted then
    assert expiry_fresh "stale expiry taken as current";
    assert window.rx_deliv < window.rx_reord "expiry with RX_DELIV at or above RX_REORD";
    context.armed := false;
    window.rx_deliv := first_missing(window.rx_reord);
    timer_update();
    try_free();
  else
    assert !expiry_fresh "current expiry ignored";
  endif;
  expiry_valid := false;
  undefine expiry_gen;
  expiry_fresh := false;
end;

rule "idle end"
  (forall h: handle_t do handle_state[h] = Done end)
  & config_state != ConfigFlushing & !context.owned
  & command_count = 0 & entry = TimerIdle & !expiry_valid
==>
begin
end;

-- Ownership
invariant "parked handle sits in its slot"
  forall h: handle_t do
    handle_state[h] = Parked ->
      (context.owned & context.bitmap[slot_of(handle_count(h))]
       & context.store[slot_of(handle_count(h))] = h)
  end;

invariant "every set bit holds a parked handle"
  forall s: slot_t do
    context.bitmap[s] -> (context.owned & handle_state[context.store[s]] = Parked)
  end;

invariant "no bit set on a free context"
  !context.owned -> bitmap_empty();

invariant "parked COUNTs lie between RP and RP + window"
  forall s: slot_t do
    context.bitmap[s] ->
      (handle_count(context.store[s]) >= context.rp
       & handle_count(context.store[s]) < context.rp + WINDOW)
  end;

-- Window
invariant "RP <= RX_DELIV <= RX_NEXT"
  context.rp <= window.rx_deliv & window.rx_deliv <= window.rx_next;

invariant "a running timer has RX_DELIV below RX_REORD"
  context.armed -> (window.rx_deliv < window.rx_reord & window.rx_reord <= window.rx_next);

invariant "a bearer without a context has no gap"
  !context.owned -> (window.rx_deliv = window.rx_next & context.rp = window.rx_deliv & !context.armed);

-- Collisions the model must reach
cover "flush with parked handles"
  context.flushing & !bitmap_empty();

cover "PDU held for its slot"
  !isundefined(held) & context.rp < window.rx_deliv;

cover "PDU beyond the window held during a drain"
  !isundefined(held) & handle_count(held) >= window.rx_deliv + WINDOW;

cover "stale expiry in flight"
  expiry_valid & !expiry_fresh;

cover "stop and arm queued together"
  command_count = 2;

-- Deadlock
liveness "every parked handle is released"
  forall h: handle_t do handle_state[h] != Parked & handle_state[h] != Held end;
