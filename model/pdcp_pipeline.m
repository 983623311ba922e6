-- PDCP lane pipeline model

const
  WINDOW: 3;
  BEARERS: 2;
  CONTEXTS: 1;
  LEGS: 2;
  COUNTS: 4;
  HANDLES: 16;
  GENERATIONS: 4;
  STAGES: 4;
  CONFIG_VALUE: 2;
  FORWARD_RAM: true;
  DELIVERY_FIRST: true;

type
  count_t: 0..COUNTS;
  slot_t: 0..WINDOW-1;
  bearer_t: 0..BEARERS-1;
  context_index_t: 0..CONTEXTS-1;
  leg_t: 0..LEGS-1;
  handle_t: 0..HANDLES-1;
  gen_t: 0..GENERATIONS-1;
  stage_t: 0..STAGES-1;

  handle_state_t: enum { Pending, InPipe, Parked, Done };
  op_kind_t: enum { PduOp, ConfigOp, ExpiryOp, WriteBackOp };
  action_t: enum { NoAction, DeliverAction, DiscardAction, SlowAction, ParkAction, WriteAction };

  ram_row_t: record
    rx_deliv: count_t;
    recovery: boolean;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    bearer: bearer_t;
    count: count_t;
    handle: handle_t;
    ctx: context_index_t;
    gen: gen_t;
    snap: ram_row_t;
    action: action_t;
    ram_write: boolean;
    row: ram_row_t;
    event: boolean;
    rx_next: count_t;
    ghost_valid: boolean;
    ghost_deliv: count_t;
    ghost_reord: count_t;
    ghost_running: boolean;
  end;

  ghost_t: record
    valid: boolean;
    rx_deliv: count_t;
    rx_next: count_t;
    rx_reord: count_t;
    running: boolean;
    received: array [0..COUNTS-1] of boolean;
  end;

  context_t: record
    owned: boolean;
    owner: bearer_t;
    rx_deliv: count_t;
    rp: count_t;
    rx_next: count_t;
    rx_reord: count_t;
    armed: boolean;
    gen: gen_t;
    flushing: boolean;
    release_pending: boolean;
    arm_pending: boolean;
    bitmap: array [slot_t] of boolean;
    store: array [slot_t] of handle_t;
  end;

var
  next_count: array [bearer_t] of array [leg_t] of count_t;
  handle_state: array [handle_t] of handle_state_t;
  ram: array [bearer_t] of ram_row_t;
  context: array [context_index_t] of context_t;
  pipe: array [stage_t] of op_t;
  engine_lost: boolean;

  entry_armed: array [context_index_t] of boolean;
  entry_gen: array [context_index_t] of gen_t;
  expiry_valid: boolean;
  expiry_ctx: context_index_t;
  expiry_gen: gen_t;

  config_state: enum { ConfigPending, ConfigSent, ConfigDone };
  last_delivered: array [bearer_t] of count_t;

  ghost: array [bearer_t] of ghost_t;
  ghost_gen: gen_t;

-- Handle naming
function handle_of(b: bearer_t; c: count_t; l: leg_t): handle_t;
begin
  return (b * COUNTS + c) * LEGS + l;
end;

function handle_bearer(h: handle_t): bearer_t;
begin
  return h / (COUNTS * LEGS);
end;

function handle_count(h: handle_t): count_t;
begin
  return (h / LEGS) % COUNTS;
end;

function legs_of(b: bearer_t): 1..LEGS;
begin
  if b = 0 then
    return LEGS;
  endif;
  return 1;
end;

function counts_of(b: bearer_t): count_t;
begin
  if b = 0 then
    return COUNTS;
  endif;
  return 2;
end;

function slot_of(c: count_t): slot_t;
begin
  return c % WINDOW;
end;

function bitmap_empty(k: context_index_t): boolean;
begin
  return forall s: slot_t do !context[k].bitmap[s] end;
end;

-- First missing COUNT from a start, bounded at RP + window
function first_missing(k: context_index_t; start: count_t): count_t;
var c: count_t;
begin
  c := start;
  while c < context[k].rp + WINDOW & c < COUNTS & context[k].bitmap[slot_of(c)] do
    assert handle_count(context[k].store[slot_of(c)]) = c "run holds another COUNT";
    c := c + 1;
  end;
  return c;
end;

function owner_context(b: bearer_t): 0..CONTEXTS;
begin
  for k: context_index_t do
    if context[k].owned & context[k].owner = b then
      return k;
    endif;
  endfor;
  return CONTEXTS;
end;

function free_context(): 0..CONTEXTS;
begin
  for k: context_index_t do
    if !context[k].owned then
      return k;
    endif;
  endfor;
  return CONTEXTS;
end;

function bubble(): op_t;
var o: op_t;
begin
  undefine o;
  o.valid := false;
  return o;
end;

-- Handles leaving the lane
procedure emit_out(h: handle_t);
begin
  assert handle_state[h] = InPipe | handle_state[h] = Parked "handle released twice";
  handle_state[h] := Done;
end;

procedure deliver(h: handle_t; c: count_t);
var b: bearer_t;
begin
  b := handle_bearer(h);
  assert handle_count(h) = c "released handle is not the one parked for its COUNT";
  if !isundefined(last_delivered[b]) then
    assert c > last_delivered[b] "delivery out of COUNT order";
  endif;
  last_delivered[b] := c;
  emit_out(h);
end;

-- Timer arm and stop
procedure arm_timer(k: context_index_t; next: count_t);
begin
  context[k].gen := (context[k].gen + 1) % GENERATIONS;
  context[k].armed := true;
  context[k].arm_pending := true;
  context[k].rx_reord := next;
end;

-- A stop cancels a pending arm and clears the entry at once
procedure stop_timer(k: context_index_t);
begin
  context[k].armed := false;
  context[k].arm_pending := false;
  entry_armed[k] := false;
  undefine entry_gen[k];
end;

-- Request a write-back once the window has closed
function free_condition(k: context_index_t): boolean;
begin
  return context[k].owned & !context[k].flushing
       & context[k].rx_deliv = context[k].rx_next & context[k].rp = context[k].rx_deliv
       & !context[k].armed;
end;

procedure check_free(k: context_index_t);
begin
  context[k].release_pending := free_condition(k);
end;

procedure release_context(k: context_index_t);
begin
  assert bitmap_empty(k) "bit left set on a freed context";
  assert !context[k].armed "context freed with its timer running";
  context[k].owned := false;
  context[k].release_pending := false;
  undefine context[k].owner;
  undefine context[k].rx_deliv;
  undefine context[k].rp;
  undefine context[k].rx_next;
  undefine context[k].rx_reord;
  undefine context[k].store;
end;

procedure allocate(k: context_index_t; b: bearer_t; deliv: count_t);
begin
  assert bitmap_empty(k) "bit set on a free context";
  context[k].owned := true;
  context[k].owner := b;
  context[k].rx_deliv := deliv;
  context[k].rp := deliv;
  context[k].rx_next := deliv;
  context[k].rx_reord := deliv;
  context[k].armed := false;
  context[k].arm_pending := false;
  context[k].flushing := false;
  context[k].release_pending := false;
end;

-- Bearer-state write with forwarding to reads in flight
procedure ram_write(b: bearer_t; row: ram_row_t);
begin
  ram[b] := row;
  if FORWARD_RAM then
    for i: 1..2 do
      if pipe[i].valid & (pipe[i].kind = PduOp | pipe[i].kind = ConfigOp) & pipe[i].bearer = b
         & !isundefined(pipe[i].snap.rx_deliv) then
        pipe[i].snap := row;
      endif;
    endfor;
  endif;
end;

-- 3GPP state of a bearer, one PDU at a time in update order
function ghost_first_missing(b: bearer_t; start: count_t): count_t;
var c: count_t;
begin
  c := start;
  while c < COUNTS & ghost[b].received[c] do
    c := c + 1;
  end;
  return c;
end;

procedure ghost_timer(b: bearer_t);
begin
  if ghost[b].running & ghost[b].rx_deliv >= ghost[b].rx_reord then
    ghost[b].running := false;
  endif;
  if !ghost[b].running & ghost[b].rx_deliv < ghost[b].rx_next then
    ghost[b].running := true;
    ghost[b].rx_reord := ghost[b].rx_next;
    ghost_gen := (ghost_gen + 1) % GENERATIONS;
  endif;
end;

procedure ghost_move(b: bearer_t; start: count_t);
begin
  ghost[b].rx_deliv := ghost_first_missing(b, start);
  for c: 0..COUNTS-1 do
    if c < ghost[b].rx_deliv then
      ghost[b].received[c] := false;
    endif;
  endfor;
end;

procedure ghost_reset(b: bearer_t; deliv: count_t);
begin
  ghost[b].valid := true;
  ghost[b].rx_deliv := deliv;
  ghost[b].rx_next := deliv;
  ghost[b].rx_reord := deliv;
  ghost[b].running := false;
  for c: 0..COUNTS-1 do
    ghost[b].received[c] := false;
  endfor;
end;

procedure ghost_record(var o: op_t; b: bearer_t);
begin
  o.ghost_valid := ghost[b].valid;
  o.ghost_deliv := ghost[b].rx_deliv;
  o.ghost_reord := ghost[b].rx_reord;
  o.ghost_running := ghost[b].running;
end;

-- Apply a PDU that left the update stage and check the lane's class against 3GPP
procedure ghost_pdu(var o: op_t);
var b: bearer_t;
var c: count_t;
begin
  b := o.bearer;
  c := o.count;
  if o.action = SlowAction & (o.snap.recovery | (o.ram_write & o.row.recovery)) then
    ghost[b].valid := false;
  endif;
  if !ghost[b].valid then
    o.ghost_valid := false;
    return;
  endif;
  if c < ghost[b].rx_deliv | ghost[b].received[c] then
    assert o.action = DiscardAction "lane takes a PDU that 3GPP discards";
  elsif c >= ghost[b].rx_deliv + WINDOW then
    assert o.action = SlowAction "lane keeps a PDU beyond the 3GPP window";
    if ghost[b].rx_next < c + 1 then
      ghost[b].rx_next := c + 1;
    endif;
    ghost_timer(b);
  else
    assert o.action = DeliverAction | o.action = ParkAction "lane drops a PDU that 3GPP keeps";
    ghost[b].received[c] := true;
    if ghost[b].rx_next < c + 1 then
      ghost[b].rx_next := c + 1;
    endif;
    if c = ghost[b].rx_deliv then
      ghost_move(b, c);
    endif;
    ghost_timer(b);
  endif;
  ghost_record(o, b);
end;

-- An expiry is current for 3GPP when it belongs to the running timer
procedure ghost_expiry(var o: op_t);
var b: bearer_t;
begin
  o.ghost_valid := false;
  if !context[o.ctx].owned then
    return;
  endif;
  b := context[o.ctx].owner;
  if !ghost[b].valid then
    return;
  endif;
  if ghost[b].running & ghost_gen = o.gen then
    ghost[b].running := false;
    ghost_move(b, ghost[b].rx_reord);
    ghost_timer(b);
  endif;
  ghost_record(o, b);
end;

-- Update stage for a PDU, result goes to the timer and action stage
-- The window lags by one event where the op ahead, an event of the same context,
-- is in the timer stage, so the op sees the RX_DELIV that event started from.
procedure update_pdu(var o: op_t; var hold: boolean; ahead: op_t; lag_deliv: count_t);
var k: 0..CONTEXTS;
var c: count_t;
var s: slot_t;
var deliv: count_t;
var behind: boolean;
begin
  c := o.count;
  s := slot_of(c);
  k := owner_context(o.bearer);
  behind := false;
  if k < CONTEXTS then
    deliv := lag_deliv;
    behind := ahead.valid & ahead.event & ahead.ctx = k;
  else
    deliv := o.snap.rx_deliv;
  endif;

  if behind & ahead.kind = ExpiryOp then
    hold := true;
  elsif o.snap.recovery & k = CONTEXTS then
    o.action := SlowAction;
  elsif c < deliv & behind then
    hold := true;
  elsif c < deliv then
    o.action := DiscardAction;
  elsif k < CONTEXTS & c >= deliv + WINDOW & context[k].rp < deliv then
    hold := true;
  elsif c >= deliv + WINDOW & behind then
    hold := true;
  elsif c >= deliv + WINDOW then
    if k = CONTEXTS then
      k := free_context();
      if k = CONTEXTS then
        o.action := SlowAction;
        o.ram_write := true;
        o.row.rx_deliv := deliv;
        o.row.recovery := true;
        return;
      endif;
      allocate(k, o.bearer, deliv);
    endif;
    o.action := SlowAction;
    o.event := true;
    o.ctx := k;
    if c + 1 > context[k].rx_next then
      context[k].rx_next := c + 1;
    endif;
    o.rx_next := context[k].rx_next;
    check_free(k);
  elsif k < CONTEXTS & c >= context[k].rp + WINDOW then
    hold := true;
  elsif k < CONTEXTS & context[k].bitmap[s] then
    assert handle_count(context[k].store[s]) = c "duplicate discard against another COUNT";
    o.action := DiscardAction;
  elsif k = CONTEXTS & c = deliv then
    o.action := DeliverAction;
    o.ram_write := true;
    o.row.rx_deliv := c + 1;
    o.row.recovery := false;
  elsif k < CONTEXTS & c = deliv & context[k].rp = deliv then
    o.action := DeliverAction;
    o.event := true;
    o.ctx := k;
    context[k].rx_deliv := c + 1;
    context[k].rp := c + 1;
    if context[k].rx_next < c + 1 then
      context[k].rx_next := c + 1;
    endif;
    o.rx_next := context[k].rx_next;
  else
    if k = CONTEXTS then
      k := free_context();
      if k = CONTEXTS then
        o.action := SlowAction;
        o.ram_write := true;
        o.row.rx_deliv := deliv;
        o.row.recovery := true;
        return;
      endif;
      allocate(k, o.bearer, deliv);
    endif;
    o.action := ParkAction;
    o.event := true;
    o.ctx := k;
    if c + 1 > context[k].rx_next then
      context[k].rx_next := c + 1;
    endif;
    o.rx_next := context[k].rx_next;
    check_free(k);
  endif;
end;

-- A flush set in the cycle of a timer-stage arm cancels that arm
procedure update_config(var o: op_t; var hold: boolean; ahead: op_t);
var k: 0..CONTEXTS;
begin
  k := owner_context(o.bearer);
  if k < CONTEXTS & ahead.valid & ahead.event & ahead.kind = ExpiryOp & ahead.ctx = k then
    hold := true;
  elsif k < CONTEXTS then
    if !context[k].flushing then
      context[k].flushing := true;
      context[k].release_pending := false;
      if context[k].armed then
        stop_timer(k);
      endif;
    endif;
    hold := true;
  else
    o.action := WriteAction;
    o.ram_write := true;
    o.row.rx_deliv := CONFIG_VALUE;
    o.row.recovery := false;
  endif;
end;

procedure update_expiry(var o: op_t);
begin
  o.action := NoAction;
  o.event := true;
  if context[o.ctx].owned then
    o.rx_next := context[o.ctx].rx_next;
  endif;
end;

procedure update_write_back(var o: op_t);
var k: context_index_t;
begin
  k := o.ctx;
  o.action := NoAction;
  if context[k].owned & context[k].owner = o.bearer & context[k].release_pending & free_condition(k) then
    o.action := WriteAction;
    o.ram_write := true;
    o.row.rx_deliv := context[k].rx_deliv;
    o.row.recovery := false;
    release_context(k);
  endif;
end;

-- Timer stage, one event a cycle in update order
procedure timer_stage(o: op_t);
var k: context_index_t;
begin
  k := o.ctx;
  if !context[k].owned | context[k].flushing then
    return;
  endif;

  -- move RX_DELIV over the run at a filled slot or after an expiry
  if o.kind = ExpiryOp then
    if !context[k].armed | context[k].gen != o.gen then
      return;
    endif;
    assert context[k].rx_deliv < context[k].rx_reord "expiry with RX_DELIV at or above RX_REORD";
    context[k].armed := false;
    context[k].rx_deliv := first_missing(k, context[k].rx_reord);
  elsif o.action = DeliverAction then
    context[k].rx_deliv := first_missing(k, o.count + 1);
  elsif o.action = ParkAction & o.count = context[k].rx_deliv then
    context[k].rx_deliv := first_missing(k, o.count);
  endif;

  -- apply the 3GPP rules with the event's RX_NEXT
  if context[k].armed & context[k].rx_deliv >= context[k].rx_reord then
    stop_timer(k);
  endif;
  if !context[k].armed & context[k].rx_deliv < o.rx_next then
    arm_timer(k, o.rx_next);
  endif;

  -- compare with 3GPP applied at the same PDU
  if o.ghost_valid then
    assert context[k].rx_deliv = o.ghost_deliv "RX_DELIV after the timer stage differs from 3GPP";
    assert context[k].armed = o.ghost_running "timer running differs from 3GPP";
    if context[k].armed then
      assert context[k].rx_reord = o.ghost_reord "RX_REORD differs from 3GPP";
    endif;
  endif;
end;

-- Action stage
function needs_shared(o: op_t): boolean;
begin
  return o.valid & (o.action = DeliverAction | o.action = DiscardAction
                    | o.action = SlowAction | o.action = ParkAction);
end;

procedure action(o: op_t);
var s: slot_t;
begin
  if !o.valid then
    return;
  endif;
  switch o.action
  case DeliverAction:
    deliver(o.handle, o.count);
  case DiscardAction:
    emit_out(o.handle);
  case SlowAction:
    emit_out(o.handle);
  case ParkAction:
    s := slot_of(o.count);
    assert context[o.ctx].owned & context[o.ctx].owner = o.bearer "park into a context the bearer lost";
    assert !context[o.ctx].bitmap[s] "park into an occupied slot";
    context[o.ctx].bitmap[s] := true;
    context[o.ctx].store[s] := o.handle;
    handle_state[o.handle] := Parked;
  case WriteAction:
  case NoAction:
  endswitch;
  if o.ram_write then
    ram_write(o.bearer, o.row);
  endif;
  if o.kind = ConfigOp then
    config_state := ConfigDone;
    undefine last_delivered[o.bearer];
  endif;
end;

-- Release engine, one slot a cycle from RP up to RX_DELIV
function engine_wants(k: context_index_t): boolean;
begin
  return context[k].owned
       & (context[k].rp < context[k].rx_deliv
          | (context[k].flushing & !bitmap_empty(k)));
end;

function engine_needs_shared(k: context_index_t): boolean;
begin
  return engine_wants(k) & !bitmap_empty(k) & context[k].bitmap[slot_of(context[k].rp)];
end;

procedure release_slot(k: context_index_t; c: count_t);
var s: slot_t;
begin
  s := slot_of(c);
  assert handle_state[context[k].store[s]] = Parked "released handle was not parked";
  deliver(context[k].store[s], c);
  context[k].bitmap[s] := false;
  undefine context[k].store[s];
end;

procedure engine_step(k: context_index_t);
begin
  if context[k].rp < context[k].rx_deliv & bitmap_empty(k) then
    context[k].rp := context[k].rx_deliv;
  elsif context[k].rp < context[k].rx_deliv then
    if context[k].bitmap[slot_of(context[k].rp)] then
      release_slot(k, context[k].rp);
    endif;
    context[k].rp := context[k].rp + 1;
  else
    -- flush walk past RX_DELIV
    if context[k].bitmap[slot_of(context[k].rp)] then
      release_slot(k, context[k].rp);
    endif;
    context[k].rp := context[k].rp + 1;
    context[k].rx_deliv := context[k].rp;
    if context[k].rx_next < context[k].rp then
      context[k].rx_next := context[k].rp;
    endif;
  endif;
  check_free(k);
end;

-- Flush ends when the bitmap is clear
procedure finish_flush(k: context_index_t);
begin
  context[k].flushing := false;
  context[k].rx_next := context[k].rx_deliv;
  context[k].rp := context[k].rx_deliv;
  release_context(k);
end;

-- One clock cycle
procedure clock(offer: 0..4; engine_first: boolean);
var hold: boolean;
var pipe_needs: boolean;
var engine_needs: boolean;
var engine_runs: boolean;
var pipe_moves: boolean;
var o: op_t;
var ahead: op_t;
var lag_deliv: count_t;
var k: context_index_t;
var b: bearer_t;
var l: leg_t;
begin
  hold := false;
  k := 0;

  -- arbitrate the shared output and bitmap port
  pipe_needs := needs_shared(pipe[3]);
  engine_needs := engine_needs_shared(k);
  engine_runs := engine_wants(k);
  pipe_moves := true;
  -- A delivery in the action stage goes ahead of the engine on its own bearer, because the
  -- update stage has already handed the successors to the engine.
  if pipe_needs & engine_needs & DELIVERY_FIRST
     & pipe[3].action = DeliverAction & context[k].owned & context[k].owner = pipe[3].bearer then
    engine_runs := false;
  elsif pipe_needs & engine_needs then
    if engine_lost | engine_first then
      pipe_moves := false;
      engine_lost := false;
    else
      engine_runs := false;
      engine_lost := true;
    endif;
  endif;

  -- action stage writes first, so reads in this cycle see them
  ahead := bubble();
  if pipe_moves then
    ahead := pipe[3];
    action(pipe[3]);
    pipe[3] := bubble();
  endif;

  -- engine walks RP before the timer and update stages read it
  if engine_runs then
    engine_step(k);
  elsif context[k].owned & context[k].flushing & bitmap_empty(k) & !engine_needs then
    finish_flush(k);
  endif;

  if !pipe_moves then
    return;
  endif;

  -- timer stage, whose RX_DELIV the update stage sees a cycle later
  if context[k].owned then
    lag_deliv := context[k].rx_deliv;
  else
    lag_deliv := 0;
  endif;
  if ahead.valid & ahead.event then
    timer_stage(ahead);
  endif;

  -- update stage
  o := pipe[2];
  if o.valid then
    o.action := NoAction;
    o.ram_write := false;
    o.event := false;
    switch o.kind
    case PduOp:
      update_pdu(o, hold, ahead, lag_deliv);
      if !hold then
        ghost_pdu(o);
      endif;
    case ConfigOp:
      update_config(o, hold, ahead);
      if !hold then
        ghost_reset(o.bearer, CONFIG_VALUE);
      endif;
    case ExpiryOp:
      update_expiry(o);
      ghost_expiry(o);
    case WriteBackOp:
      update_write_back(o);
    endswitch;
  endif;
  if ahead.valid & ahead.event & context[ahead.ctx].owned then
    check_free(ahead.ctx);
  endif;
  if hold then
    return;
  endif;
  pipe[3] := o;
  if !o.valid | (o.action = NoAction & !o.event) then
    undefine pipe[3];
    pipe[3].valid := false;
  endif;
  if pipe[3].valid & !pipe[3].event then
    undefine pipe[3].ghost_valid;
    undefine pipe[3].ghost_deliv;
    undefine pipe[3].ghost_reord;
    undefine pipe[3].ghost_running;
  endif;

  -- registered reads take the read stage's data
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  if pipe[1].valid & (pipe[1].kind = PduOp | pipe[1].kind = ConfigOp) then
    pipe[1].snap := ram[pipe[1].bearer];
  endif;

  -- read stage, where write-back and expiry intake take the slot for one cycle
  if context[k].release_pending & !(exists i: stage_t do pipe[i].valid & pipe[i].kind = WriteBackOp end) then
    o := bubble();
    o.valid := true;
    o.kind := WriteBackOp;
    o.bearer := context[k].owner;
    o.ctx := k;
    pipe[0] := o;
  elsif expiry_valid then
    o := bubble();
    o.valid := true;
    o.kind := ExpiryOp;
    o.ctx := expiry_ctx;
    o.gen := expiry_gen;
    pipe[0] := o;
    expiry_valid := false;
    undefine expiry_ctx;
    undefine expiry_gen;
  elsif offer = 0 then
    pipe[0] := bubble();
  elsif offer = 4 then
    o := bubble();
    o.valid := true;
    o.kind := ConfigOp;
    o.bearer := 0;
    pipe[0] := o;
    config_state := ConfigSent;
  else
    b := (offer - 1) / 2;
    l := (offer - 1) % 2;
    o := bubble();
    o.valid := true;
    o.kind := PduOp;
    o.bearer := b;
    o.count := next_count[b][l];
    o.handle := handle_of(b, next_count[b][l], l);
    pipe[0] := o;
    handle_state[o.handle] := InPipe;
    next_count[b][l] := next_count[b][l] + 1;
  endif;
end;

function offer_allowed(offer: 0..4): boolean;
var b: bearer_t;
var l: leg_t;
begin
  if offer = 0 then
    return true;
  elsif offer = 4 then
    return config_state = ConfigPending;
  endif;
  b := (offer - 1) / 2;
  l := (offer - 1) % 2;
  return l < legs_of(b) & next_count[b][l] < counts_of(b);
end;

function pipe_empty(): boolean;
begin
  return forall i: stage_t do !pipe[i].valid end;
end;

function work_left(): boolean;
begin
  return !pipe_empty() | expiry_valid
       | (exists k: context_index_t do context[k].owned end)
       | (exists b: bearer_t do exists l: leg_t do
            l < legs_of(b) & next_count[b][l] < counts_of(b) end end);
end;

startstate "two bearers, one context"
begin
  for b: bearer_t do
    for l: leg_t do
      next_count[b][l] := 0;
    endfor;
    ram[b].rx_deliv := 0;
    ram[b].recovery := false;
    undefine last_delivered[b];
    ghost_reset(b, 0);
  endfor;
  ghost_gen := 0;
  for h: handle_t do
    handle_state[h] := Pending;
  endfor;

  -- start the second bearer with COUNT 0 lost, so its one PDU needs a context
  next_count[1][0] := 1;
  handle_state[handle_of(1, 0, 0)] := Done;

  for k: context_index_t do
    undefine context[k];
    context[k].owned := false;
    context[k].gen := 0;
    context[k].armed := false;
    context[k].arm_pending := false;
    context[k].flushing := false;
    context[k].release_pending := false;
    for s: slot_t do
      context[k].bitmap[s] := false;
    endfor;
    entry_armed[k] := false;
    undefine entry_gen[k];
  endfor;
  for i: stage_t do
    pipe[i] := bubble();
  endfor;
  engine_lost := false;
  expiry_valid := false;
  undefine expiry_ctx;
  undefine expiry_gen;
  config_state := ConfigPending;
end;

-- Clock with the port offer of this cycle
ruleset offer: 0..4; engine_first: boolean do
  rule "clock"
    offer_allowed(offer) & work_left() & (engine_first -> !engine_lost)
  ==>
  begin
    clock(offer, engine_first);
  end;
endruleset;

-- Legs lose PDUs
ruleset b: bearer_t; l: leg_t do
  rule "leg loses PDU"
    l < legs_of(b) & next_count[b][l] < counts_of(b)
  ==>
  begin
    handle_state[handle_of(b, next_count[b][l], l)] := Done;
    next_count[b][l] := next_count[b][l] + 1;
  end;
endruleset;

-- Delivery timer side
ruleset k: context_index_t do
  rule "delivery takes arm"
    context[k].arm_pending
  ==>
  begin
    if entry_armed[k] then
      error "arm for a timer that is already armed";
    endif;
    context[k].arm_pending := false;
    entry_armed[k] := true;
    entry_gen[k] := context[k].gen;
  end;

  rule "timer expires"
    entry_armed[k] & !expiry_valid
  ==>
  begin
    expiry_valid := true;
    expiry_ctx := k;
    expiry_gen := entry_gen[k];
    entry_armed[k] := false;
    undefine entry_gen[k];
  end;
endruleset;

rule "idle end"
  !work_left()
==>
begin
end;

-- Ownership
invariant "parked handle sits in its slot"
  forall h: handle_t do
    handle_state[h] = Parked ->
      exists k: context_index_t do
        context[k].owned & context[k].owner = handle_bearer(h)
        & context[k].bitmap[slot_of(handle_count(h))]
        & context[k].store[slot_of(handle_count(h))] = h
      end
  end;

invariant "every set bit holds a parked handle"
  forall k: context_index_t do forall s: slot_t do
    context[k].bitmap[s] -> (context[k].owned & handle_state[context[k].store[s]] = Parked)
  end end;

invariant "no bit set on a free context"
  forall k: context_index_t do !context[k].owned -> bitmap_empty(k) end;

invariant "parked COUNTs lie between RP and RP + window"
  forall k: context_index_t do forall s: slot_t do
    context[k].bitmap[s] ->
      (handle_count(context[k].store[s]) >= context[k].rp
       & handle_count(context[k].store[s]) < context[k].rp + WINDOW)
  end end;

invariant "RP <= RX_DELIV <= RX_NEXT"
  forall k: context_index_t do
    context[k].owned -> (context[k].rp <= context[k].rx_deliv & context[k].rx_deliv <= context[k].rx_next)
  end;

invariant "RX_DELIV is the first missing COUNT"
  forall k: context_index_t do
    (context[k].owned & !context[k].flushing
     & !(pipe[3].valid & pipe[3].event & pipe[3].ctx = k)
     & context[k].rx_deliv < context[k].rp + WINDOW & context[k].rx_deliv < COUNTS)
    -> !context[k].bitmap[slot_of(context[k].rx_deliv)]
  end;

-- A delivery at once writes RX_DELIV in the update stage and its timer rules a cycle later
invariant "a running timer has RX_DELIV below RX_REORD"
  forall k: context_index_t do
    (context[k].armed & !(pipe[3].valid & pipe[3].event & pipe[3].ctx = k & pipe[3].action = DeliverAction))
    -> (context[k].rx_deliv < context[k].rx_reord & context[k].rx_reord <= context[k].rx_next)
  end;

-- Collisions the model must reach
cover "flush with parked handles"
  context[0].flushing & !bitmap_empty(0);

cover "handles owed behind RX_DELIV"
  context[0].owned & context[0].rp < context[0].rx_deliv & !bitmap_empty(0);

cover "PDU held for its slot"
  pipe[2].valid & pipe[2].kind = PduOp & context[0].owned & context[0].owner = pipe[2].bearer
  & pipe[2].count >= context[0].rp + WINDOW;

cover "engine and action stage contend"
  needs_shared(pipe[3]) & engine_needs_shared(0);

cover "second bearer in recovery"
  ram[1].recovery;

cover "stale expiry in flight"
  expiry_valid & (!context[0].owned | !context[0].armed | context[0].gen != expiry_gen);

cover "write-back in flight"
  exists i: stage_t do pipe[i].valid & pipe[i].kind = WriteBackOp end;

cover "PDU right behind an event of its context"
  pipe[3].valid & pipe[3].event & pipe[3].kind = PduOp & pipe[2].valid & pipe[2].kind = PduOp
  & context[0].owned & context[0].owner = pipe[2].bearer;

cover "expiry right behind a gap fill"
  pipe[3].valid & pipe[3].event & pipe[3].kind = PduOp & pipe[3].action != SlowAction
  & pipe[2].valid & pipe[2].kind = ExpiryOp;

cover "PDU right behind an expiry of its context"
  pipe[3].valid & pipe[3].event & pipe[3].kind = ExpiryOp & pipe[2].valid & pipe[2].kind = PduOp
  & context[0].owned & context[0].owner = pipe[2].bearer;

cover "park at RX_DELIV during a drain"
  pipe[3].valid & pipe[3].action = ParkAction & context[0].owned
  & pipe[3].count = context[0].rx_deliv & context[0].rp < context[0].rx_deliv;

cover "flush right behind an event"
  pipe[3].valid & pipe[3].event & pipe[3].kind = PduOp & pipe[2].valid & pipe[2].kind = ConfigOp
  & context[0].owned & context[0].owner = 0;

-- Deadlock
liveness "every parked handle is released"
  forall h: handle_t do handle_state[h] != Parked & handle_state[h] != InPipe end;
