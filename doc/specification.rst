PDCP receive engine specification
=================================

The engine runs the PDCP receive procedure of 3GPP TS 38.323 (section 5.2.2) on
128-bit descriptors for 2,048 bearers of a 5G central-unit user plane. A
descriptor carries the bearer, the SN and a 32-bit packet-buffer handle, and the
payload stays in the packet buffer. Two ingress legs feed four reorder lanes of
512 bearers each. A lane derives the 32-bit COUNT, discards stale PDUs and
duplicates, parks out-of-order handles and releases them in COUNT order. One
delivery partition merges the lanes' events onto two egress streams, runs the
t-Reordering timers, counts deliveries and discards per bearer and queues
slow-path traffic for the exception stream.

What you see at the ports and in the registers is given in the interface
specification. This document gives the structure, the sizes, the clocking and
the floorplan, and derives the main budgets.

Structure
---------

The design has three levels, each signed off on its own.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Instances
     - Own cells, planned
     - Macros
   * - ``pdcp_lane``
     - ``u_lane0`` to ``u_lane3``
     - 24,000
     - 13
   * - ``pdcp_delivery``
     - ``u_delivery``
     - 18,000
     - 10
   * - ``pdcp_top``
     - top
     - 12,000
     - none of its own

The engine holds about 126,000 placed cells and 62 SRAM macros. Measured cell
counts are recorded in the run records.

Data flow and latency
---------------------

The top registers every port, steers each descriptor to the lane of
``bearer[1:0]`` and arbitrates between the legs where both address one lane in
one cycle. A lane emits at most one event per cycle: a delivery, a discard, a
slow-path entry or a read response. Deliveries and discards leave on the
bearer's egress stream, so the packet processor frees every handle. Delivery
keeps a queue of two words per lane and per stream, so one blocked stream
leaves the other streams of every lane running until that lane's queue for the
blocked stream is full.

.. list-table:: Pipeline of an in-order PDU
   :header-rows: 1

   * - Cycle
     - Level
     - Stage
   * - 1
     - top
     - ingress port register
   * - 2
     - top
     - steering and leg arbitration, register at the lane's edge
   * - 3
     - lane
     - input register
   * - 4
     - lane
     - bearer-state, bitmap and context reads
   * - 5
     - lane
     - registered reads
   * - 6
     - lane
     - update, the one-cycle window loop
   * - 7
     - lane
     - action and memory writes
   * - 8
     - lane
     - output register
   * - 9
     - delivery
     - per-lane queue
   * - 10
     - delivery
     - merge and egress register
   * - 11
     - top
     - egress port register
   * - 12
     - spare
     - one retiming stage on the longest top wires, if placement needs it

The limit of 12 cycles from ingress pin to egress pin therefore holds with one
stage to spare.

The update cycle is the one loop that can't be pipelined, because the next PDU
of a bearer must see the window that the previous one left. It holds the match
of the bearer against operations in flight, the select of forwarded state, the
COUNT derivation against the forwarded RX_DELIV, the 32-bit compares and the
update select. It is fed only from registers.

Lane
----

A lane holds the state of 512 bearers and ``NUM_CONTEXTS`` reorder contexts.
A context belongs to one bearer while that bearer has a gap, and holds its
window in flip-flops, a 128-slot bitmap and 128 handle slots. While a bearer
owns a context, the context table is the only copy of its window that the update
stage uses. A timer stage in cycle 7 takes every park, gap fill,
beyond-window PDU and expiry in order. It moves RX_DELIV to the first missing
COUNT, found from the event's bitmap word and the other word of the context,
and applies the t-Reordering rules there, so RX_DELIV and the timer follow 3GPP
exactly. The release engine walks a context from its release pointer up to
RX_DELIV, delivers each parked handle and clears its bit. It writes the context
table directly and takes no pipeline slot. The update cycle starts from registers only: the owning
context's window is read in cycle 5 into registers, with that cycle's writes
by the op ahead and by the engine forwarded in.

Bearer state is 128 bits a bearer in two 64-bit halves. The bank is
``index[8:7]`` of the lane-local bearer index and the address ``index[6:0]``.
The bitmap word of a COUNT is ``{context, COUNT[6]}``. A handle word holds four
consecutive COUNTs of one context in bank ``COUNT[3:2] XOR context[2:1]`` at
address ``{context, COUNT[6:4]}``, so that the parks of contexts whose windows
are aligned fall into different banks. Each handle bank has a write buffer of two words
that merges parks, forwards to the release engine and writes back in cycles
where the bank is idle; a word with other parked handles is read back and
written in the cycle the read returns. Two parks that find no entry wait beside
the buffers and go in, in turn, when their bank has room.

.. list-table:: Lane memories
   :header-rows: 1

   * - Function
     - Macro
     - Count
     - Organisation
   * - bearer state
     - ``fakeregfile_128x64``
     - 8
     - 4 banks of 128 bearers, two macros for 128 bits
   * - bitmap
     - ``fakeregfile_64x64``
     - 1
     - 32 contexts of two 64-bit words, written with the bit mask
   * - handles
     - ``fakeram_256x128``
     - 4
     - 32 contexts of 128 handles of 32 bits

``NUM_CONTEXTS`` is 32 in the plan and may lie between 24 and 32. The macros are
sized for 32 contexts. Above 32 the handle store, the bitmap and the timer table
would need more macros than the 62 that the engine may have. The lane uses 24
contexts, the legal value nearest its cell estimate, because each context costs
about 450 cells of table, select and compare logic. A first synthesis at 32
contexts gave 47,454 cells, so the planned lane size is corrected from the
measured count (see the run records). With 24 contexts, 24 bearers of a lane can
hold gaps at once, and the rest of the lane's bearers still take in-order
traffic.

The context table holds RX_DELIV and RX_REORD as full COUNTs, and RP and RX_NEXT
as their low 18 bits. The full values are rebuilt from RX_DELIV, which is exact
while each lies within 2^17 of it. RX_NEXT - RX_DELIV stays below 2^17 because
COUNT comes from a signed SN distance of at most 2^17 from RX_DELIV and RX_DELIV
never falls. RX_DELIV - RP stays below 2^17 because a run opens a gap of at
most 128 between them and only an expiry opens a larger one, and the next
expiry needs a new arm, which comes only after RP has caught up. During a flush
RP runs at most 128 past RX_DELIV.

The lane also keeps these internal invariants, which no port shows at once:

- The expiry queue's count for the next cycle equals the number of expiries
  that the queue holds in that cycle.
- The early owner check of an op or a free, made a cycle ahead, agrees with
  the context table in the op's update cycle.
- An op whose bearer owns no context passes its context number on unchanged.
- A delivery at RX_DELIV sets the context's work flag whenever RX_NEXT lies
  more than one above the delivered COUNT.
- In the cycle after an allocation, the context's RX_REORD equals the
  RX_DELIV written by the allocation, unless an arm wrote it in that cycle.

You can run the bench with checks of these invariants bound into the RTL by
``make bound-checks``. The sign-off bench can't hold them, because the
sign-off command refuses a bench that reaches inside the design.

Window rules from the model check
---------------------------------

The lane protocol was model-checked before the lane's RTL was written, at the
smallest sizes where its requests collide. The checks settled these rules, which
the lane keeps.

- A ``beyond_window`` PDU sets RX_NEXT to max(RX_NEXT, COUNT + 1), as a park does.
  Setting it to COUNT + 1 let a later, lower COUNT pull RX_NEXT below a running
  RX_REORD, and the context was then never freed.
- A delivery in the action stage goes out ahead of an engine release of the same
  bearer, whatever the arbitration state. Otherwise a gap filler that hands its
  successor to the engine can leave after it.
- A timer stage in cycle 7 takes every park, gap fill, ``beyond_window`` PDU
  and expiry in update order. It moves RX_DELIV to the first missing COUNT below
  RP + 128 and applies the t-Reordering rules with that event's RX_NEXT. The
  release engine only walks RP up to RX_DELIV. The models check RX_DELIV,
  RX_REORD and the running flag against 3GPP applied at each PDU. The first
  lane applied the rules when the engine's walk ended, with an RX_NEXT raised
  by PDUs that parked during the walk, and a timer stage that took RX_NEXT from
  the op behind it set RX_REORD too high.
- An op right behind an event of its context sees RX_DELIV one event old.
  Stale and ``beyond_window`` PDUs and reads are held there, and so is every op
  right behind an expiry. Without these holds a PDU that 3GPP keeps was sent
  beyond the window, and a late PDU was delivered after an expiry had passed it.
  A delivery at once writes RX_DELIV = COUNT + 1 in the update stage, so a
  running timer may meet RX_DELIV = RX_REORD for that one cycle.
- When no slot between RP and RX_DELIV is parked, RP moves to RX_DELIV in one
  step, so a walk after an expiry past a long loss ends in bounded time.
- A flush takes no expiry, so an expiry during the flush is dropped, and the
  timer stops when the flush frees the context. The flush walk moves RX_DELIV
  with RP, and the configuration write then writes bearer state.
- The timer generation counts up on every arm and is kept when the context is
  freed. Arms and stops of a context reach delivery in the order they were issued.
  A stale expiry is told apart while fewer than 16 arms of the context happen
  during its flight.
- Freeing a context is a write-back request that the update stage checks again
  when it arrives. A park or a flush in between cancels it. Until then the context
  is not free, so another bearer can meet ``no_context`` in those cycles.

The models, their sizes and what they leave out are described beside them in
``model/``. ``make model`` runs them. It is not part of CI.

Delivery
--------

.. list-table:: Delivery memories
   :header-rows: 1

   * - Function
     - Macro
     - Count
     - Organisation
   * - t-Reordering timers
     - ``fakeregfile_128x64``
     - 1
     - entry ``{lane, context}``: expiry time and generation
   * - counters
     - ``fakeregfile_128x64``
     - 8
     - macro ``{lane, kind}``, four 16-bit wrapping counters a word
   * - exception queue
     - ``fakeram_256x128``
     - 1
     - FIFO with a flip-flop bypass

Armed bits live in flip-flops in delivery and in the lanes' context tables, so a
stop never touches the timer macro. A lane arms a timer through a handshake and
keeps the arm pending until it is taken. The scanner reads one entry a cycle and
visits all 128 in 128 cycles (151 ns), which is small against a timer unit of
1 ms. An expiry carries the generation of its arm, and a lane ignores a stale
one.

Top
---

The top holds the port registers of all five streams, the steering, one leg
arbiter per lane, the configuration decoder, the global registers, the time base
and the synchronizers. Configuration words to bearer state travel down the lane
pipeline, so they are ordered with the bearer's PDUs on leg A.

Internal invariants
-------------------

Some properties of the RTL can't be seen at the ports, because the interface
allows either outcome there. The RTL keeps the invariants below. The
sign-off command's bench check refuses a bind and its mutated designs are
flattened, so checkers bound into the RTL modules run beside it:
``make bound-checks`` runs all twelve bench runs with them in the simulator,
and ``make bound-checks-revb`` runs revision B's.

.. list-table:: Internal invariants
   :header-rows: 1
   :widths: 46 18 36

   * - Invariant
     - Module
     - Checked by
   * - the arm arbiter's pointer is 3 after every cycle in reset, moves to the
       granted lane on each grant and holds in a cycle without one; each grant
       goes to the first requesting lane after the pointer
     - ``pdcp_delivery_timers``
     - the bound checker in every bench run; a model check with every input
       free (``make mutant-proof-delivery-109``)
   * - the lane raises ``tmr_arm_valid`` only two cycles after a cycle with
       ``tmr_arm_ready`` high, and no arm then enters the fourth entry of
       delivery's arm queue
     - ``pdcp_lane``, ``pdcp_delivery_timers``
     - model checks (``make mutant-proof-delivery-5``)
   * - every park finds its handle word in the bank's write buffer, a free
       entry there or a free waiting place
     - ``pdcp_lane_handles``
     - the bench's scoreboard, which sees a lost park as a missing handle; no
       proof
   * - revision B: a walk of an ``ooo`` context moves RP in every cycle that
       holds its bitmap word, until it stops, so it reads no handle word and
       never waits for output room
     - ``pdcp_lane_release``
     - revision B's bound checker in every bench run
   * - revision B: ``seen`` is set after every cycle in which a
       ``beyond_window`` word is merged, also when a write clearing it leaves
       the configuration decoder in that cycle, and is clear after a clearing
       write alone
     - ``pdcp_delivery_exception``
     - revision B's bound checker in every bench run

Sizes
-----

.. list-table:: Memory sizes
   :header-rows: 1

   * - Memory
     - Need
     - Macros
   * - bearer state, a lane
     - 512 bearers of 128 bits
     - 8 x 128 x 64
   * - bitmap, a lane
     - 32 contexts of 128 bits
     - 1 x 64 x 64
   * - handles, a lane
     - 32 contexts x 128 slots x 32 bits = 131,072 bits
     - 4 x 256 x 128
   * - timers
     - 4 lanes x 32 contexts
     - 1 x 128 x 64
   * - counters
     - 4 lanes x 2 kinds x 512 bearers x 16 bits
     - 8 x 128 x 64
   * - exception queue
     - bursts of up to 256 entries while ``exc_ready`` is low
     - 1 x 256 x 128

That gives 13 macros a lane and 10 in delivery, 62 in all. The descriptor rate is
two legs at 850 MHz, or 1.7 G descriptors per second, when the legs address
different lanes.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - everything but the time base
   * - ``tb_clk``
     - 8.0 ns (125 MHz)
     - time-base divider, asynchronous to ``clk``

The time base divides ``tb_clk`` by 125 to a one-microsecond tick. The tick
crosses into the ``clk`` domain as a level pulse one ``tb_clk`` cycle (8 ns, six
``clk`` cycles) wide, through a two-flop synchronizer and an edge detector. It is
the only signal that crosses. The top counts ``TIMER_UNIT`` ticks into one timer
unit and passes it to delivery as ``tick``.

``rst_n`` and ``tb_rst_n`` each assert asynchronously and are released through a
synchronizer in each level. Registers take a synchronous reset from that
synchronizer, because the kit's scan flip-flops have no asynchronous reset. The
outcome of each reset alone is given in the interface specification.

Modes are functional (``func``) and scan shift (``shift``, 100 MHz on both clock
ports). ``scan_mode`` bypasses the reset synchronizers and opens the clock gates'
test enables. Chains are stitched per clock domain, at most 600 flip-flops each,
and no chain ends on a synchronizer's first stage. The top has 102 chains: 20 in
each lane, 14 in delivery and 8 of its own, one of them in the ``tb_clk`` domain.
A lane has about 10,400 flip-flops and delivery about 7,100, so their chains hold
at most 522 and 505.

Timing budgets
--------------

Every level closes at 1.176 ns at the slow corner (SS, 0.63 V, 100 C) with 35 ps
of setup uncertainty and 5% OCV, and holds at the slow and fast corners with
8 ps of uncertainty. The SRAM macros have a typical view only, so their arcs are
derated by 10% and every slack through them is an estimate.

Every partition port is registered on the partition's side. A partition may use
at most 40% of the period, 470 ps, on any path through a port, so its SDC gives
each partition port an outside delay of 60% of the period (706 ps). The top's
ports are registered at once. An ingress input has 420 ps outside, which leaves
756 ps less the register's setup and the uncertainty for the input wire and
buffer. Egress outputs have 450 ps outside and the exception stream 600 ps,
because it is forwarded to the control processor.

Floorplan
---------

The top is a 3:2 rectangle whose long south edge abuts the packet processor. All
five streams, about 650 pins, leave the south edge in the packet processor's
order: ``egr_0``, ``ing_a``, ``exc``, ``ing_b``, ``egr_1`` from west to east, each
group with valid and ready first and then the data bits in order. Clocks and
resets enter on the north edge, scan inputs on the west and scan outputs on the
east.

Delivery and the top's own logic form a centre column. Delivery stands at the
south end of the column above a strip of the top's port registers under the pin
stretch, and the steering and configuration logic fills the column north of
delivery. ``u_lane0`` (north) and ``u_lane1`` (south) stand west of the column,
``u_lane2`` and ``u_lane3`` east of it, mirrored (MY), so that every partition
faces its ports to the column. Lanes 1 and 3 meet delivery's west and east edges
across a channel, and lanes 0 and 2 reach its north edge through the column.
Channels between two partitions are at most 12 um wide. The channels beside
delivery are 8.2 um, which puts the centres of all five partitions a whole
number of M7 strap pitches apart (see Power).

Partitions route on M1 to M6. The top adds M7, which runs north-south over the
partitions and takes no buffers there, so every top wire that needs a buffer
runs in the column, the channels or the port strip.

Inside a lane the macros line the edges away from the column with their pins
facing the logic. The state register files sit nearest the update stage and the
four handle banks form one group beside the release engine.

Starting utilization is 46% in every partition. It is the synthesized
standard-cell area over the core area left after the macros and their halos.

Power
-----

Static IR drop is limited to 3% per rail, shared as 1.5% inside each partition
and 1.5% in the top grid down to the partitions' pins, because the two drops
add. For the IR analysis each 256x128 macro counts 2.0 mW, each 128x64 1.0 mW
and each 64x64 0.8 mW, which gives 16.8 mW of macro power in a lane and 11.0 mW
in delivery.

A partition's supply pins are its M6 straps, 0.288 um wide every 5.4 um, and
the top crosses them with M7 straps 0.544 um wide every 10.8 um. The sign-off
IR analysis draws a partition's whole current at the middle of each of its M6
pins, so the drop it reads at the top grows by about 0.8% of the supply for
each micrometre between that line and the nearest M7 strap. The top therefore
centres one VDD and VSS pair on every partition's vertical centre line.

Each SRAM gets M5 straps of its own, at least 0.94 um from either edge, rather
than the core's straps. A core strap crossing a macro just inside its pin edge
put the enclosure of its M4 via 37 nm from the router's wire to a pin on the
same row, against the kit's 40 nm.

Revision B
----------

Revision B takes two functional ECOs as scripts on the routed databases of
revision A: out-of-order delivery when a bearer's ``ooo`` flag is set (ECO a),
and a sticky flag with an 8-bit saturating count of PDUs sent to the slow path
as ``beyond_window``, read through ``BEYOND_WINDOW`` (ECO b). What changes at the
ports and registers is given in the interface specification, in its sections
marked revision B. The patches, the cell budgets, the placement of the new
cells and the way you build revision B are given in the Revision B ECO plan.

Neither ECO adds a port, a macro or a clock buffer, and the top's own layout is
the same in both revisions.

.. list-table:: Revision B by level
   :header-rows: 1

   * - Level
     - ECO
     - Logic that changes
   * - ``pdcp_lane``
     - a
     - the event select of the update stage (cycle 6) for a park of an ``ooo``
       bearer, and the release engine's event and handle wait
   * - ``pdcp_delivery``
     - b
     - the exception merge, which counts and answers, and the configuration
       decoder, which clears the flag
   * - ``pdcp_top``
     - none
     - none

Revision A prepares both. The ``ooo`` flag is stored in bearer state and copied
into the context table when a bearer takes a context. The slow-path reason code
already separates ``beyond_window``, and delivery answers a read of the
counter's address with data 0. The release engine's RTL also loads the flag
into a register at its pick, but nothing reads that register in revision A, so
synthesis removed it and the routed lane doesn't hold it. Revision B reads the
flag of the walked context through the engine's one-hot walk select instead.

In the lane, ECO a changes only which event the update stage emits for a park
of an ``ooo`` bearer. The park itself, the bitmap, RX_NEXT and the timer event
are those of revision A, so the one-cycle window loop and the timer stage are
unchanged. The update stage takes the flag from its registered bearer state
(``u_pipe.s6_state``), which holds the writes of the three ops ahead forwarded
in, so a PDU right behind a ``BEARER_CFG`` write sees the new flag. Allocation
copies that same bit into the context table, and the engine reads the copy, so
both users have one source. Every mark in an ``ooo`` context belongs to a PDU
that was delivered at arrival, because a context's flag is fixed from its
allocation to its free (the flag changes only by a ``BEARER_CFG`` write, which
flushes an owned context first). The release engine walks such marks one a
cycle, reads no handle word for them, needs no output room and clears each
without an event. The handles that these PDUs leave in the handle
store are never released.

In delivery, ECO b counts at the exception merge, which takes one word a cycle
from the four lanes and the configuration port. A ``beyond_window`` word
increments the count as it is merged, and the read response of
``BEYOND_WINDOW`` takes the count, the flag and the revision bit into its data
as it is merged, so a read and an increment never act in one cycle. The
configuration decoder takes a write that clears the flag only when no earlier
response waits in its output register, so the clear can't overtake a read.

Revision B bench cases
~~~~~~~~~~~~~~~~~~~~~~

Revision B runs the same twelve bench runs as revision A, with these cases
added to the runs named. Every revision A case still runs on revision B and
takes its expected outputs from the revision B model. The case of the
``config`` run that sets ``ooo`` on bearer 20 therefore expects its two early
PDUs at once, and its write of all ones to ``BEYOND_WINDOW`` clears ``seen``.
The reference model takes the ``ooo`` flag and the counter. The scoreboard
checks each COUNT of an ``ooo`` bearer once, and the deliveries of the PDUs that
one leg carried in that leg's order, which is the lane's order for them.

.. list-table:: Revision B bench cases
   :header-rows: 1
   :widths: 22 12 66

   * - Case
     - Run
     - Check
   * - release at once
     - ``reorder``
     - an ``ooo`` bearer receives COUNTs 0, 2, 3, 1; COUNTs 2 and 3 are delivered
       before COUNT 1 arrives, within the latency of a delivery at once, and
       nothing is delivered after COUNT 1
   * - slot set
     - ``reorder``
     - a copy of COUNT 2 on leg B while COUNT 1 is still missing is a duplicate
       discard
   * - window advance
     - ``reorder``
     - ``BEARER_CFG`` and ``BEARER_WINDOW`` read RX_DELIV = 1, RX_NEXT = 4 and
       RX_REORD = 3 with COUNT 1 missing, and RX_DELIV = RX_NEXT = 4 after it
   * - duplicate after an out-of-order release
     - ``reorder``
     - a copy of COUNT 3 after RX_DELIV has passed it is a stale discard
   * - clear without a release
     - ``window``
     - COUNTs 1 to 100 are delivered out of order while COUNT 0 is missing, and
       COUNT 0 then fills the gap; COUNTs 102 to 200 follow with COUNT 101 lost,
       and an expiry passes the gap; no delivery follows the gap fill or the
       expiry, and the next 128 COUNTs, sent in swapped pairs so that the bearer
       takes a context again and every slot is reused, are each delivered once
       with no duplicate discard
   * - flag changed mid-traffic
     - ``config``
     - a ``BEARER_CFG`` write sets ``ooo`` on a bearer with parked handles and a
       running timer: the parked handles are delivered in COUNT order before the
       PDU right behind the write on leg A, which lies two COUNTs above the new
       RX_DELIV and is delivered at once, and every later expiry is the one the
       model predicts for the new window;
       a second write clears ``ooo`` on a bearer with marks: nothing is delivered
       by its flush, and later parks wait for their gap; a PDU of the bearer on
       leg B in the write's cycle must match the model with the lane taking it
       either before or after the write
   * - flag write then PDU
     - ``config``
     - on a bearer without a context, a write that sets ``ooo`` and later one
       that clears it, each followed on leg A, 0, 1, 2 and 3 cycles later, by a
       PDU two COUNTs above the written RX_DELIV: under the set flag the PDU is
       delivered at once, under the clear flag it parks, and the gap fill
       delivers nothing twice
   * - flag change by the procedure
     - ``config``
     - a bearer duplicated on both legs changes ``ooo`` by the procedure of the
       interface specification; the late leg-B copies below the written
       RX_DELIV are stale discards, and every handle leaves once
   * - parks beside a drain
     - ``review``
     - two ``ooo`` bearers park into two bitmap words other than the one the
       engine is clearing, within two cycles, while the engine walks its
       word; each PDU is delivered exactly once
   * - park behind a full output queue
     - ``backpressure``
     - with ``egr_0_ready`` low until the lane's output queue is full, a park of
       an ``ooo`` bearer follows a park of a bearer without the flag; after
       ``egr_0_ready`` rises the ``ooo`` PDU is delivered once, and the other is
       delivered only at its gap fill
   * - ``ooo`` walk behind a full output queue
     - ``backpressure``
     - 100 marks of an ``ooo`` bearer on ``egr_1``, then with ``egr_0_ready`` low
       the gap fill followed by 64 in-order PDUs of a bearer on ``egr_0`` of the
       same lane, which fill the lane's output queue while the engine walks the
       marks; the gap fill leaves while ``egr_0`` is blocked, and every handle
       leaves once
   * - rate of swapped pairs
     - ``review``
     - swapped pairs of an ``ooo`` bearer at one PDU a cycle; the lane's rate is
       at least that of the same pairs without the flag
   * - reset in mid-traffic, access after it
     - ``resets``
     - ``rst_n`` while ``ooo`` bearers hold marks and events are in flight;
       ``BEARER_CFG`` then reads ``ooo`` = 0, and in the first cycle after
       ``ing_a_ready`` rises a write enables a bearer with ``ooo`` set, followed
       on the next cycle by a PDU two COUNTs above its RX_DELIV, which is
       delivered at once
   * - random traffic with the flag
     - ``corner``
     - the random run sets ``ooo`` on a random half of its bearers
   * - count to saturation
     - ``window``
     - 300 ``beyond_window`` PDUs on bearers of two lanes, then a read returns
       ``count`` = 255 and ``seen`` = 1
   * - sticky flag and clear on read
     - ``window``
     - a second read returns ``count`` = 0 and ``seen`` = 1; a write with bit 8
       clear changes nothing; a write with bit 8 set, then a read, returns
       ``count`` = 0 and ``seen`` = 0; one more ``beyond_window`` PDU reads back
       as ``count`` = 1, ``seen`` = 1
   * - read path
     - ``config``
     - the response is type 4, space 3, reg 0 with the read's bearer, bit 9 is 1,
       bits 63 to 10 are 0, and a read of space 3, reg 1 returns 0
   * - read and increment at the merge
     - ``backpressure``
     - with ``exc_ready`` low, PDUs of a disabled bearer first fill the exception
       queue, and then ``beyond_window`` words wait in all four lanes while
       reads of ``BEYOND_WINDOW`` are issued at eight cycle offsets; after
       ``exc_ready`` rises, each response's ``count`` equals the number of
       ``beyond_window`` words between it and the previous response on the
       exception stream, held at 255
   * - read then clear
     - ``backpressure``
     - with ``exc_ready`` low, the exception queue full and ``seen`` set, a read
       of ``BEYOND_WINDOW`` is followed at once by a write with bit 8 set; the read's response shows
       ``seen`` = 1, and a read after the write, with no ``beyond_window`` PDU
       in between, shows ``seen`` = 0
   * - flag clear and increment
     - ``backpressure``
     - a clearing write is swept across a ``beyond_window`` PDU over sixteen cycle
       offsets, which include the cycle in which both reach the merge, and
       followed by a read; where the PDU's word follows that read's
       response on the exception stream the response shows ``seen`` = 0 and the
       next read ``seen`` = 1, and where it precedes the response either value
       passes
   * - reset of the counter
     - ``resets``
     - ``rst_n`` at ``count`` = 17; a read in the first cycle after ``ing_a_ready``
       rises returns 0 with ``seen`` = 0, and a ``beyond_window`` PDU right after
       reads back as 1; a ``tb_rst_n`` pulse alone leaves ``count`` and ``seen``

The same runs go through the gate-level checks on each revision B netlist, and
the mutants of revision B are drawn from its patched sources, so every patched
expression has cases above that reach it.
