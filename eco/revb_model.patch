--- a/model/pdcp_pipeline.m
+++ b/model/pdcp_pipeline.m
@@ -10,8 +10,11 @@
   GENERATIONS: 4;
   STAGES: 4;
   CONFIG_VALUE: 2;
+  CONFIG_WRITES: 2;
   FORWARD_RAM: true;
   DELIVERY_FIRST: true;
+  FLAG_AT_ALLOCATION: true;
+  SILENT_MARKS: true;
 
 type
   count_t: 0..COUNTS;
@@ -25,11 +28,12 @@
 
   handle_state_t: enum { Pending, InPipe, Parked, Done };
   op_kind_t: enum { PduOp, ConfigOp, ExpiryOp, WriteBackOp };
-  action_t: enum { NoAction, DeliverAction, DiscardAction, SlowAction, ParkAction, WriteAction };
+  action_t: enum { NoAction, DeliverAction, DiscardAction, SlowAction, ParkAction, MarkAction, WriteAction };
 
   ram_row_t: record
     rx_deliv: count_t;
     recovery: boolean;
+    ooo: boolean;
   end;
 
   op_t: record
@@ -40,6 +44,7 @@
     handle: handle_t;
     ctx: context_index_t;
     gen: gen_t;
+    ooo: boolean;
     snap: ram_row_t;
     action: action_t;
     ram_write: boolean;
@@ -73,6 +78,7 @@
     flushing: boolean;
     release_pending: boolean;
     arm_pending: boolean;
+    ooo: boolean;
     bitmap: array [slot_t] of boolean;
     store: array [slot_t] of handle_t;
   end;
@@ -92,10 +98,13 @@
   expiry_gen: gen_t;
 
   config_state: enum { ConfigPending, ConfigSent, ConfigDone };
+  writes_sent: 0..CONFIG_WRITES;
   last_delivered: array [bearer_t] of count_t;
+  delivered: array [bearer_t] of array [0..COUNTS-1] of boolean;
 
   ghost: array [bearer_t] of ghost_t;
   ghost_gen: gen_t;
+  written_ooo: array [bearer_t] of boolean;
 
 -- Handle naming
 function handle_of(b: bearer_t; c: count_t; l: leg_t): handle_t;
@@ -191,10 +200,15 @@
 begin
   b := handle_bearer(h);
   assert handle_count(h) = c "released handle is not the one parked for its COUNT";
-  if !isundefined(last_delivered[b]) then
-    assert c > last_delivered[b] "delivery out of COUNT order";
+  if written_ooo[b] then
+    assert !delivered[b][c] "COUNT of an ooo bearer delivered twice";
+    delivered[b][c] := true;
+  else
+    if !isundefined(last_delivered[b]) then
+      assert c > last_delivered[b] "delivery out of COUNT order";
+    endif;
+    last_delivered[b] := c;
   endif;
-  last_delivered[b] := c;
   emit_out(h);
 end;
 
@@ -243,11 +257,15 @@
   undefine context[k].store;
 end;
 
-procedure allocate(k: context_index_t; b: bearer_t; deliv: count_t);
+procedure allocate(k: context_index_t; b: bearer_t; deliv: count_t; ooo: boolean);
 begin
   assert bitmap_empty(k) "bit set on a free context";
   context[k].owned := true;
   context[k].owner := b;
+  cover context[k].ooo != ooo "context taken under the other flag";
+  if FLAG_AT_ALLOCATION then
+    context[k].ooo := ooo;
+  endif;
   context[k].rx_deliv := deliv;
   context[k].rp := deliv;
   context[k].rx_next := deliv;
@@ -332,6 +350,8 @@
 begin
   b := o.bearer;
   c := o.count;
+  assert o.action != MarkAction | written_ooo[b] "PDU of a bearer without the flag delivered out of order";
+  assert o.action != ParkAction | !written_ooo[b] "PDU of an ooo bearer parked";
   if o.action = SlowAction & (o.snap.recovery | (o.ram_write & o.row.recovery)) then
     ghost[b].valid := false;
   endif;
@@ -348,7 +368,8 @@
     endif;
     ghost_timer(b);
   else
-    assert o.action = DeliverAction | o.action = ParkAction "lane drops a PDU that 3GPP keeps";
+    assert o.action = DeliverAction | o.action = ParkAction | o.action = MarkAction
+      "lane drops a PDU that 3GPP keeps";
     ghost[b].received[c] := true;
     if ghost[b].rx_next < c + 1 then
       ghost[b].rx_next := c + 1;
@@ -422,9 +443,10 @@
         o.ram_write := true;
         o.row.rx_deliv := deliv;
         o.row.recovery := true;
+        o.row.ooo := o.snap.ooo;
         return;
       endif;
-      allocate(k, o.bearer, deliv);
+      allocate(k, o.bearer, deliv, o.snap.ooo);
     endif;
     o.action := SlowAction;
     o.event := true;
@@ -444,6 +466,7 @@
     o.ram_write := true;
     o.row.rx_deliv := c + 1;
     o.row.recovery := false;
+    o.row.ooo := o.snap.ooo;
   elsif k < CONTEXTS & c = deliv & context[k].rp = deliv then
     o.action := DeliverAction;
     o.event := true;
@@ -462,11 +485,16 @@
         o.ram_write := true;
         o.row.rx_deliv := deliv;
         o.row.recovery := true;
+        o.row.ooo := o.snap.ooo;
         return;
       endif;
-      allocate(k, o.bearer, deliv);
+      allocate(k, o.bearer, deliv, o.snap.ooo);
+    endif;
+    if o.snap.ooo then
+      o.action := MarkAction;
+    else
+      o.action := ParkAction;
     endif;
-    o.action := ParkAction;
     o.event := true;
     o.ctx := k;
     if c + 1 > context[k].rx_next then
@@ -498,6 +526,7 @@
     o.ram_write := true;
     o.row.rx_deliv := CONFIG_VALUE;
     o.row.recovery := false;
+    o.row.ooo := o.ooo;
   endif;
 end;
 
@@ -520,6 +549,7 @@
     o.ram_write := true;
     o.row.rx_deliv := context[k].rx_deliv;
     o.row.recovery := false;
+    o.row.ooo := context[k].ooo;
     release_context(k);
   endif;
 end;
@@ -543,7 +573,7 @@
     context[k].rx_deliv := first_missing(k, context[k].rx_reord);
   elsif o.action = DeliverAction then
     context[k].rx_deliv := first_missing(k, o.count + 1);
-  elsif o.action = ParkAction & o.count = context[k].rx_deliv then
+  elsif (o.action = ParkAction | o.action = MarkAction) & o.count = context[k].rx_deliv then
     context[k].rx_deliv := first_missing(k, o.count);
   endif;
 
@@ -569,7 +599,7 @@
 function needs_shared(o: op_t): boolean;
 begin
   return o.valid & (o.action = DeliverAction | o.action = DiscardAction
-                    | o.action = SlowAction | o.action = ParkAction);
+                    | o.action = SlowAction | o.action = ParkAction | o.action = MarkAction);
 end;
 
 procedure action(o: op_t);
@@ -585,13 +615,19 @@
     emit_out(o.handle);
   case SlowAction:
     emit_out(o.handle);
-  case ParkAction:
+  case ParkAction, MarkAction:
     s := slot_of(o.count);
     assert context[o.ctx].owned & context[o.ctx].owner = o.bearer "park into a context the bearer lost";
+    assert !(context[o.ctx].bitmap[s] & handle_state[context[o.ctx].store[s]] = Done)
+      "slot reused before its mark is cleared";
     assert !context[o.ctx].bitmap[s] "park into an occupied slot";
     context[o.ctx].bitmap[s] := true;
     context[o.ctx].store[s] := o.handle;
-    handle_state[o.handle] := Parked;
+    if o.action = MarkAction then
+      deliver(o.handle, o.count);
+    else
+      handle_state[o.handle] := Parked;
+    endif;
   case WriteAction:
   case NoAction:
   endswitch;
@@ -601,6 +637,9 @@
   if o.kind = ConfigOp then
     config_state := ConfigDone;
     undefine last_delivered[o.bearer];
+    for c: 0..COUNTS-1 do
+      delivered[o.bearer][c] := false;
+    endfor;
   endif;
 end;
 
@@ -621,25 +660,40 @@
 var s: slot_t;
 begin
   s := slot_of(c);
+  assert handle_state[context[k].store[s]] != Done "marked slot of an ooo context released";
   assert handle_state[context[k].store[s]] = Parked "released handle was not parked";
   deliver(context[k].store[s], c);
   context[k].bitmap[s] := false;
   undefine context[k].store[s];
 end;
 
+-- Walk one set slot, clearing a mark of an ooo context without a release
+procedure walk_slot(k: context_index_t; c: count_t);
+var s: slot_t;
+begin
+  s := slot_of(c);
+  if context[k].ooo & SILENT_MARKS then
+    cover !context[k].flushing "mark cleared by the walk";
+    context[k].bitmap[s] := false;
+    undefine context[k].store[s];
+  else
+    release_slot(k, c);
+  endif;
+end;
+
 procedure engine_step(k: context_index_t);
 begin
   if context[k].rp < context[k].rx_deliv & bitmap_empty(k) then
     context[k].rp := context[k].rx_deliv;
   elsif context[k].rp < context[k].rx_deliv then
     if context[k].bitmap[slot_of(context[k].rp)] then
-      release_slot(k, context[k].rp);
+      walk_slot(k, context[k].rp);
     endif;
     context[k].rp := context[k].rp + 1;
   else
     -- flush walk past RX_DELIV
     if context[k].bitmap[slot_of(context[k].rp)] then
-      release_slot(k, context[k].rp);
+      walk_slot(k, context[k].rp);
     endif;
     context[k].rp := context[k].rp + 1;
     context[k].rx_deliv := context[k].rp;
@@ -653,6 +707,8 @@
 -- Flush ends when the bitmap is clear
 procedure finish_flush(k: context_index_t);
 begin
+  assert forall h: handle_t do handle_bearer(h) = context[k].owner -> handle_state[h] != Parked end
+    "flush left a handle parked";
   context[k].flushing := false;
   context[k].rx_next := context[k].rx_deliv;
   context[k].rp := context[k].rx_deliv;
@@ -741,6 +797,7 @@
       update_config(o, hold, ahead);
       if !hold then
         ghost_reset(o.bearer, CONFIG_VALUE);
+        written_ooo[o.bearer] := o.ooo;
       endif;
     case ExpiryOp:
       update_expiry(o);
@@ -799,8 +856,11 @@
     o.valid := true;
     o.kind := ConfigOp;
     o.bearer := 0;
+    -- each write flips the flag
+    o.ooo := !written_ooo[0];
     pipe[0] := o;
     config_state := ConfigSent;
+    writes_sent := writes_sent + 1;
   else
     b := (offer - 1) / 2;
     l := (offer - 1) % 2;
@@ -816,6 +876,7 @@
   endif;
 end;
 
+-- The second write comes only while bearer 0 owns a context, so that it flushes under the flag
 function offer_allowed(offer: 0..4): boolean;
 var b: bearer_t;
 var l: leg_t;
@@ -823,7 +884,9 @@
   if offer = 0 then
     return true;
   elsif offer = 4 then
-    return config_state = ConfigPending;
+    return config_state = ConfigPending
+         | (config_state = ConfigDone & writes_sent < CONFIG_WRITES
+            & context[0].owned & context[0].owner = 0);
   endif;
   b := (offer - 1) / 2;
   l := (offer - 1) % 2;
@@ -851,7 +914,13 @@
     endfor;
     ram[b].rx_deliv := 0;
     ram[b].recovery := false;
+    -- start bearer 1 with the flag and bearer 0 without, so the context changes flag with its owner
+    ram[b].ooo := b = 1;
+    written_ooo[b] := ram[b].ooo;
     undefine last_delivered[b];
+    for c: 0..COUNTS-1 do
+      delivered[b][c] := false;
+    endfor;
     ghost_reset(b, 0);
   endfor;
   ghost_gen := 0;
@@ -871,6 +940,7 @@
     context[k].arm_pending := false;
     context[k].flushing := false;
     context[k].release_pending := false;
+    context[k].ooo := false;
     for s: slot_t do
       context[k].bitmap[s] := false;
     endfor;
@@ -885,6 +955,7 @@
   undefine expiry_ctx;
   undefine expiry_gen;
   config_state := ConfigPending;
+  writes_sent := 0;
 end;
 
 -- Clock with the port offer of this cycle
@@ -953,9 +1024,31 @@
 
 invariant "every set bit holds a parked handle"
   forall k: context_index_t do forall s: slot_t do
-    context[k].bitmap[s] -> (context[k].owned & handle_state[context[k].store[s]] = Parked)
+    (context[k].bitmap[s] & !context[k].ooo) -> (context[k].owned & handle_state[context[k].store[s]] = Parked)
   end end;
 
+invariant "every mark of an ooo context holds a handle that has left"
+  forall k: context_index_t do forall s: slot_t do
+    (context[k].bitmap[s] & context[k].ooo) -> (context[k].owned & handle_state[context[k].store[s]] = Done)
+  end end;
+
+-- Flag copies of an owned context
+invariant "bearer-state and context flags agree"
+  forall k: context_index_t do
+    context[k].owned ->
+      (ram[context[k].owner].ooo = context[k].ooo
+       & forall i: 1..2 do
+           (pipe[i].valid & (pipe[i].kind = PduOp | pipe[i].kind = ConfigOp)
+            & pipe[i].bearer = context[k].owner & !isundefined(pipe[i].snap.ooo))
+           -> pipe[i].snap.ooo = context[k].ooo
+         end)
+  end;
+
+invariant "context flag is the one last written"
+  forall k: context_index_t do
+    context[k].owned -> context[k].ooo = written_ooo[context[k].owner]
+  end;
+
 invariant "no bit set on a free context"
   forall k: context_index_t do !context[k].owned -> bitmap_empty(k) end;
 
@@ -988,10 +1081,13 @@
 
 -- Collisions the model must reach
 cover "flush with parked handles"
-  context[0].flushing & !bitmap_empty(0);
+  context[0].flushing & !context[0].ooo & !bitmap_empty(0);
+
+cover "flush with marks"
+  context[0].flushing & context[0].ooo & !bitmap_empty(0);
 
 cover "handles owed behind RX_DELIV"
-  context[0].owned & context[0].rp < context[0].rx_deliv & !bitmap_empty(0);
+  context[0].owned & !context[0].ooo & context[0].rp < context[0].rx_deliv & !bitmap_empty(0);
 
 cover "PDU held for its slot"
   pipe[2].valid & pipe[2].kind = PduOp & context[0].owned & context[0].owner = pipe[2].bearer
@@ -1029,6 +1125,21 @@
   pipe[3].valid & pipe[3].event & pipe[3].kind = PduOp & pipe[2].valid & pipe[2].kind = ConfigOp
   & context[0].owned & context[0].owner = 0;
 
+cover "PDU delivered out of order"
+  pipe[3].valid & pipe[3].action = MarkAction & context[0].owned
+  & pipe[3].count > context[0].rx_deliv;
+
+cover "flag change with parked handles"
+  pipe[2].valid & pipe[2].kind = ConfigOp & pipe[2].ooo & context[0].owned & context[0].owner = 0
+  & !context[0].ooo & !bitmap_empty(0);
+
+cover "flag change with marks"
+  pipe[2].valid & pipe[2].kind = ConfigOp & !pipe[2].ooo & context[0].owned & context[0].owner = 0
+  & context[0].ooo & !bitmap_empty(0);
+
 -- Deadlock
 liveness "every parked handle is released"
   forall h: handle_t do handle_state[h] != Parked & handle_state[h] != InPipe end;
+
+liveness "every mark is cleared"
+  forall k: context_index_t do bitmap_empty(k) end;
--- a/model/pdcp_messages.m
+++ b/model/pdcp_messages.m
@@ -32,6 +32,7 @@
     store: array [slot_t] of handle_t;
     armed: boolean;
     flushing: boolean;
+    ooo: boolean;
   end;
 
   window_t: record
@@ -39,6 +40,7 @@
     rx_next: count_t;
     rx_reord: count_t;
     recovery: boolean;
+    ooo: boolean;
   end;
 
 var
@@ -59,6 +61,7 @@
 
   config_state: enum { ConfigPending, ConfigFlushing, ConfigDone };
   config_value: count_t;
+  config_ooo: boolean;
   last_delivered: count_t;
   delivered_any: boolean;
 
@@ -78,6 +81,12 @@
   return forall s: slot_t do !context.bitmap[s] end;
 end;
 
+-- A set bit of an ooo context holds a handle that has already left
+function marked(s: slot_t): boolean;
+begin
+  return context.bitmap[s] & context.ooo;
+end;
+
 -- First missing COUNT from a start, bounded at RP + window
 function first_missing(start: count_t): count_t;
 var c: count_t;
@@ -104,7 +113,7 @@
 procedure deliver(h: handle_t; c: count_t);
 begin
   assert handle_count(h) = c "released handle is not the one parked for its COUNT";
-  if delivered_any then
+  if delivered_any & !window.ooo then
     assert c > last_delivered "delivery out of COUNT order";
   endif;
   last_delivered := c;
@@ -179,6 +188,7 @@
   context.owned := true;
   context.rp := window.rx_deliv;
   context.armed := false;
+  context.ooo := window.ooo;
 end;
 
 procedure slow_path(h: handle_t);
@@ -234,9 +244,14 @@
     if !context.owned then
       allocate();
     endif;
+    assert context.ooo = window.ooo "context flag differs from the bearer's";
     context.bitmap[s] := true;
     context.store[s] := h;
-    handle_state[h] := Parked;
+    if context.ooo then
+      deliver(h, c);
+    else
+      handle_state[h] := Parked;
+    endif;
     if c + 1 > window.rx_next then
       window.rx_next := c + 1;
     endif;
@@ -247,17 +262,22 @@
   endif;
 end;
 
--- Release the handle parked for COUNT c
+-- Release the handle parked for COUNT c, or clear its mark
 procedure release_slot(c: count_t);
 var s: slot_t;
 begin
   s := slot_of(c);
-  assert handle_state[context.store[s]] = Parked "released handle was not parked";
-  deliver(context.store[s], c);
+  if context.ooo then
+    assert handle_state[context.store[s]] = Done "marked slot holds a handle that has not left";
+  else
+    assert handle_state[context.store[s]] = Parked "released handle was not parked";
+    deliver(context.store[s], c);
+  endif;
   context.bitmap[s] := false;
   undefine context.store[s];
 end;
 
+ruleset start_ooo: boolean do
 startstate "two legs, one context"
 begin
   for l: leg_t do
@@ -271,6 +291,7 @@
   window.rx_next := 0;
   window.rx_reord := 0;
   window.recovery := false;
+  window.ooo := start_ooo;
   context.owned := false;
   context.rp := 0;
   for s: slot_t do
@@ -279,6 +300,7 @@
   undefine context.store;
   context.armed := false;
   context.flushing := false;
+  context.ooo := false;
   generation := 0;
   undefine commands;
   command_count := 0;
@@ -289,9 +311,11 @@
   expiry_fresh := false;
   config_state := ConfigPending;
   undefine config_value;
+  undefine config_ooo;
   undefine last_delivered;
   delivered_any := false;
 end;
+endruleset;
 
 -- Ingress legs
 ruleset l: leg_t do
@@ -326,12 +350,13 @@
 end;
 
 -- Configuration write on leg A
-ruleset v: 0..COUNTS-1 do
+ruleset v: 0..COUNTS-1; f: boolean do
   rule "configuration write"
     config_state = ConfigPending & isundefined(held) & !context.flushing
   ==>
   begin
     config_value := v;
+    config_ooo := f;
     if context.owned then
       config_state := ConfigFlushing;
       context.flushing := true;
@@ -343,11 +368,13 @@
       window.rx_next := v;
       window.rx_reord := v;
       window.recovery := false;
+      window.ooo := f;
       context.rp := v;
       config_state := ConfigDone;
       undefine last_delivered;
       delivered_any := false;
       undefine config_value;
+      undefine config_ooo;
     endif;
   end;
 endruleset;
@@ -379,11 +406,13 @@
     window.rx_next := config_value;
     window.rx_reord := config_value;
     window.recovery := false;
+    window.ooo := config_ooo;
     context.rp := config_value;
     config_state := ConfigDone;
     undefine last_delivered;
     delivered_any := false;
     undefine config_value;
+    undefine config_ooo;
   else
     if context.bitmap[slot_of(context.rp)] then
       release_slot(context.rp);
@@ -472,11 +501,19 @@
        & context.store[slot_of(handle_count(h))] = h)
   end;
 
-invariant "every set bit holds a parked handle"
+invariant "every set bit holds a parked handle, or a handle that has left under the flag"
   forall s: slot_t do
-    context.bitmap[s] -> (context.owned & handle_state[context.store[s]] = Parked)
+    context.bitmap[s] ->
+      (context.owned & (context.ooo -> handle_state[context.store[s]] = Done)
+       & (!context.ooo -> handle_state[context.store[s]] = Parked))
   end;
 
+invariant "an owned context keeps its bearer's flag"
+  (context.owned & !context.flushing) -> context.ooo = window.ooo;
+
+invariant "no handle is parked under the flag"
+  context.ooo -> forall h: handle_t do handle_state[h] != Parked end;
+
 invariant "no bit set on a free context"
   !context.owned -> bitmap_empty();
 
@@ -513,6 +550,24 @@
 cover "stop and arm queued together"
   command_count = 2;
 
+cover "mark above RX_DELIV"
+  exists s: slot_t do marked(s) & handle_count(context.store[s]) > window.rx_deliv end;
+
+cover "mark owed behind RX_DELIV"
+  exists s: slot_t do marked(s) & handle_count(context.store[s]) < window.rx_deliv end;
+
+cover "flush with marks"
+  context.flushing & context.ooo & !bitmap_empty();
+
+cover "flag change with parked handles"
+  context.flushing & !context.ooo & config_ooo & !bitmap_empty();
+
+cover "flag change with marks"
+  context.flushing & context.ooo & !config_ooo & !bitmap_empty();
+
 -- Deadlock
 liveness "every parked handle is released"
   forall h: handle_t do handle_state[h] != Parked & handle_state[h] != Held end;
+
+liveness "every mark is cleared"
+  bitmap_empty();
