PDCP receive engine interface
=============================

The engine (``pdcp_top``) takes 128-bit descriptors on two ingress legs, runs the
PDCP receive procedure of 3GPP TS 38.323 (section 5.2.2) for 2,048 bearers and
returns every handle it receives on one of three output streams. Payloads never
enter the engine. This document gives what you see at the ports and in the
registers. Every number that a testbench needs is given here once.

Streams and handshakes
----------------------

Every stream is a valid/ready handshake on the rising edge of ``clk``. A transfer
takes place in a cycle where ``valid`` and ``ready`` are both high. A sender holds
``valid`` and the data stable until the transfer. ``ready`` may depend on nothing
but registers, and the engine never lowers ``valid`` before a transfer.

.. list-table:: Ports of ``pdcp_top``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``tb_clk``
     - in
     - 1
     - time-base clock, 125 MHz, asynchronous to ``clk``
   * - ``tb_rst_n``
     - in
     - 1
     - time-base reset, active low
   * - ``ing_a_valid``, ``ing_a_ready``, ``ing_a_data``
     - in, out, in
     - 1, 1, 128
     - ingress leg A: PDUs and configuration
   * - ``ing_b_valid``, ``ing_b_ready``, ``ing_b_data``
     - in, out, in
     - 1, 1, 128
     - ingress leg B: PDUs
   * - ``egr_0_valid``, ``egr_0_ready``, ``egr_0_data``
     - out, in, out
     - 1, 1, 128
     - egress stream 0: deliveries and discards
   * - ``egr_1_valid``, ``egr_1_ready``, ``egr_1_data``
     - out, in, out
     - 1, 1, 128
     - egress stream 1: deliveries and discards
   * - ``exc_valid``, ``exc_ready``, ``exc_data``
     - out, in, out
     - 1, 1, 128
     - exception stream to the control processor
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable, scan test mode (low in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 102, 102
     - scan chain ends (tied low in the RTL, connected by the scan step)

``scan_mode`` must be low in functional use. While it is high the reset
synchronizers are bypassed and every clock gate is open.

Descriptor format
-----------------

All words on all five streams share one header layout. Bits not listed are
reserved: the engine ignores them on input and drives them low on output,
except in a rejected word (type 6), which carries bits [119:0] as received.
The engine ignores the fields that a word's type does not use, and the SN bits
above the bearer's SN size.

.. list-table:: Header fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [127:124]
     - ``type``
     - word type, see below
   * - [123:120]
     - ``sub``
     - configuration space, event detail or slow-path reason
   * - [118:108]
     - ``bearer``
     - bearer number 0 to 2047; ``bearer[1:0]`` selects the lane
   * - [107:96]
     - ``reg``
     - register number inside a configuration space
   * - [95:64]
     - ``count``
     - ingress PDU: SN in the low bits; outputs: COUNT
   * - [63:32]
     - ``data_hi``
     - configuration data [63:32]; slow path: received SN
   * - [31:0]
     - ``handle``
     - packet-buffer handle; configuration data [31:0]

.. list-table:: Ingress word types
   :header-rows: 1

   * - ``type``
     - Word
     - Used fields
   * - 0
     - PDU
     - ``bearer``, SN in ``count[17:0]`` (18-bit SN) or ``count[11:0]`` (12-bit SN), ``handle``
   * - 1
     - configuration write (leg A only)
     - ``sub`` (space), ``bearer``, ``reg``, data in [63:0]
   * - 2
     - configuration read (leg A only)
     - ``sub`` (space), ``bearer``, ``reg``
   * - 3 to 15
     - not defined
     - rejected, see exception stream

.. list-table:: Egress word types (``egr_0``, ``egr_1``)
   :header-rows: 1

   * - ``type``
     - ``sub``
     - Meaning
   * - 1
     - 0
     - delivery: ``bearer``, ``count`` (COUNT), ``handle``; in COUNT order, except for
       a bearer with ``ooo`` set in revision B
   * - 2
     - 1
     - discard, stale (COUNT below RX_DELIV)
   * - 2
     - 2
     - discard, duplicate (its bitmap slot already holds this COUNT)

.. list-table:: Exception word types (``exc``)
   :header-rows: 1

   * - ``type``
     - ``sub``
     - Meaning
   * - 3
     - reason
     - PDU sent to the slow path: ``bearer``, ``count`` (COUNT as derived, 0 for reason 4),
       ``data_hi`` (the received SN masked to the bearer's SN size), ``handle``
   * - 4
     - space
     - read response: ``bearer``, ``reg`` and data [63:0] as requested
   * - 6
     - original ``type``
     - rejected word: bits [119:0] of the ingress word unchanged

.. list-table:: Slow-path reasons
   :header-rows: 1

   * - ``sub``
     - Name
     - Cause
   * - 1
     - ``beyond_window``
     - COUNT is at or above RX_DELIV + 128 and no drain of the bearer is in progress
   * - 2
     - ``no_context``
     - the PDU needs a reorder context and none is free
   * - 3
     - ``recovery``
     - the bearer is in recovery after ``no_context``
   * - 4
     - ``disabled``
     - the bearer is not enabled

Every handle that enters the engine leaves it exactly once, on egress (types 1
and 2) or on the exception stream (type 3), except that a ``clk`` reset drops
the handles parked or in flight at that time. Fields that a word type does not
use (for example ``reg`` and ``data_hi`` on egress, ``count`` on read
responses) are 0.

Steering and order
------------------

The lane of a bearer is ``bearer[1:0]``. The bearer's egress stream is the
``egress`` bit of its configuration. Output order is defined only inside one
bearer and one stream: for one bearer, deliveries leave in increasing COUNT.
In revision B a bearer with ``ooo`` set is the exception, and its deliveries
leave in the order in which its lane takes its PDUs.
Order between legs is not defined. When both legs present a word for the same
lane in one cycle, the lane takes one in that cycle and the other in a later
cycle. By default the leg that was not served last goes first, and leg A after
a reset. With ``LEG_POLICY`` bit 0 set, leg A goes first. The same rule orders
the rejected words of both legs. Two words on one leg are taken in order.

Configuration
-------------

Configuration words arrive on leg A only. A configuration word on leg B, and a
word of an undefined type on either leg, is sent to the exception stream as a
rejected word (type 6) and has no other effect. Every read produces exactly one
read response (type 4) on the exception stream.

.. list-table:: Configuration spaces
   :header-rows: 1

   * - Space (``sub``)
     - Held in
     - Registers
   * - 0
     - lane of ``bearer``
     - ``BEARER_CFG`` (reg 0), ``BEARER_WINDOW`` (reg 1)
   * - 1
     - delivery
     - ``BEARER_COUNTERS`` (reg 0)
   * - 2
     - top
     - ``TIMER_UNIT`` (reg 0), ``LEG_POLICY`` (reg 1)
   * - 3
     - delivery
     - ``BEYOND_WINDOW`` (reg 0), reserved

A write to a register not listed, to a space not listed (4 to 15) or to a
read-only register has no effect. In revision B ``BEYOND_WINDOW`` takes a write
(see Beyond-window count, revision B). A read of a register or space not listed
returns one read response with data 0. Responses of spaces 1 to 15 and
rejected words reach the exception stream in leg order through delivery's
configuration path, and a lane's slow-path words and space-0 responses in that
lane's order. No other order is promised.

.. list-table:: ``BEARER_CFG`` (space 0, reg 0), read-write
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - [0]
     - ``enable``
     - 0
     - PDUs of a disabled bearer go to the slow path (reason 4)
   * - [1]
     - ``sn18``
     - 0
     - SN size: 0 for 12 bits, 1 for 18 bits
   * - [2]
     - ``egress``
     - 0
     - egress stream of the bearer's deliveries and discards
   * - [3]
     - ``ooo``
     - 0
     - out-of-order delivery flag; stored and read back, no effect in revision A;
       in revision B see Out-of-order delivery
   * - [4]
     - ``recovery``
     - 0
     - read-only; set on ``no_context``, cleared by a write of this register
   * - [31:16]
     - ``t_reordering``
     - 0
     - t-Reordering duration in timer units, at most 32,766
   * - [63:32]
     - ``rx_deliv``
     - 0
     - RX_DELIV; a write sets RX_DELIV, RX_NEXT and RX_REORD to this value

A write of ``BEARER_CFG`` replaces the bearer's window. If the bearer owns a
reorder context at that time, the write is a flush: every parked handle is
delivered in COUNT order (type 1), the bitmap is cleared, the timer is stopped
and the context is freed, and only then is the write applied. Data words of the
bearer that follow the write on leg A see the new window. If the write changes
the bearer's stream, the flushed handles leave on the old stream, and order
between the two streams is free. In revision B the flush runs under the bearer's
old ``ooo`` flag, and the write's new flag applies from the write on. A flush of a
bearer whose old flag is set delivers nothing, because its handles left at
arrival.

.. list-table:: ``BEARER_WINDOW`` (space 0, reg 1), read-only
   :header-rows: 1

   * - Bits
     - Field
   * - [63:32]
     - RX_NEXT
   * - [31:0]
     - RX_REORD

A read of space 0 travels down the lane pipeline in order with the bearer's
PDUs from leg A, so it returns the window after every earlier word of leg A.

.. list-table:: ``BEARER_COUNTERS`` (space 1, reg 0), read-only
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - deliveries (type 1) of the bearer, wrapping
   * - [31:16]
     - discards (type 2) of the bearer, wrapping

.. list-table:: Global registers
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Description
   * - ``TIMER_UNIT`` (space 2, reg 0)
     - [15:0]
     - 1000
     - time-base ticks (1 us each) per timer unit; a written 0 is taken as 1 and reads back as 0
   * - ``LEG_POLICY`` (space 2, reg 1)
     - [0]
     - 0
     - 0: round-robin between the legs; 1: leg A first, and leg B takes at most 4 words
       for a lane while leg A has words waiting for it
   * - ``BEYOND_WINDOW`` (space 3, reg 0)
     - [63:0]
     - 0
     - reserved, read-only, reads 0 in revision A; in revision B see
       Beyond-window count, revision B

Beyond-window count, revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B ``BEYOND_WINDOW`` counts the PDUs that the engine sends to the
slow path with reason ``beyond_window``, over all bearers and lanes. Delivery
keeps it at the entry of its exception queue, so a PDU counts when its slow-path
word enters that queue. Only words of that reason count. A PDU beyond the window
that leaves with reason ``no_context``, ``recovery`` or ``disabled`` is not
counted, and neither is a PDU held during a drain that is then classified inside
the window. Bit 9 reads 1 in revision B and 0 in revision A, so a read of this
register tells you which revision you have.

.. list-table:: ``BEYOND_WINDOW`` (space 3, reg 0), revision B
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - [7:0]
     - ``count``
     - 0
     - ``beyond_window`` words since the last read of this register, held at 255;
       cleared by a read
   * - [8]
     - ``seen``
     - 0
     - sticky, set by every ``beyond_window`` word; cleared by a write of this
       register with bit 8 set, and not by a read
   * - [9]
     - ``revision``
     - 1
     - read-only, always 1 in revision B
   * - [63:10]
     - reserved
     - 0
     - read as 0

A read of ``BEYOND_WINDOW`` on leg A gives one read response (type 4, ``sub`` 3,
``reg`` 0 and the read's ``bearer``) on the exception stream. It travels through
delivery's configuration path, in order with the other words of that path. The
response carries the register, and ``count`` restarts from 0 as the response
enters the exception queue. The response therefore counts exactly the
``beyond_window`` words that lie ahead of it on the exception stream since the
previous ``BEYOND_WINDOW`` response or the last ``clk`` reset, held at 255. A
write with bit 8 clear, and every bit of a write other than bit 8, has no
effect. ``seen`` is cleared when delivery takes the write from its configuration
queue, and every ``beyond_window`` word that enters the exception queue in that
cycle or later sets it again. Delivery takes such a write only when no earlier
read response of its configuration path still waits to enter the exception
queue, so a read ahead of the write always returns ``seen`` from before the
clear.

Receive procedure
-----------------

A lane keeps, for every bearer, RX_DELIV, RX_NEXT and RX_REORD as 32-bit COUNTs
and follows section 5.2.2 of 3GPP TS 38.323 with a reorder window of 128 COUNTs.
Let ``n`` be the SN size and ``SN_DELIV = RX_DELIV mod 2^n``. The COUNT of a
received SN comes from the
signed distance ``d = (SN - SN_DELIV) mod 2^n``, read as an ``n``-bit two's
complement number, added to RX_DELIV: ``COUNT = RX_DELIV + d``. A PDU with
``d`` below zero is stale. The bitmap slot of a COUNT is ``COUNT[6:0]``, which
equals ``SN[6:0]``.

A bearer that has a gap owns one of the 24 reorder contexts of its lane. The context holds the window and a bitmap of 128 slots, one per COUNT
modulo 128, and the parked handles. Besides RX_DELIV the context has a release
pointer ``RP``. Every parked handle from ``RP`` up to RX_DELIV is owed to
egress and is being delivered by the lane's release engine. ``RP`` equals
RX_DELIV when nothing is owed. A bearer without a context has ``RP`` =
RX_DELIV = RX_NEXT and no parked handle.

A PDU is classified by the first row of this table that holds. The rows are
checked in this order, so the ranges decide before the bitmap does. Every
comparison of COUNTs is taken modulo 2^32 as a signed distance, so a window can
run across COUNT 2^32.

.. list-table:: PDU actions
   :header-rows: 1

   * - Condition
     - Action
   * - bearer not enabled
     - slow path ``disabled``
   * - bearer in recovery
     - slow path ``recovery``
   * - COUNT < RX_DELIV
     - discard, stale
   * - COUNT >= RX_DELIV + 128, engine draining the bearer
     - hold until the drain stops, then classify again
   * - COUNT >= RX_DELIV + 128
     - slow path ``beyond_window``; RX_NEXT = max(RX_NEXT, COUNT + 1); timer as in 3GPP
   * - COUNT >= RP + 128
     - hold until the engine has released slot COUNT - 128, then classify again
   * - bitmap slot of COUNT set
     - discard, duplicate
   * - COUNT = RX_DELIV and RP = RX_DELIV and RX_NEXT <= COUNT + 1
     - deliver at once; RX_DELIV = RX_NEXT = COUNT + 1
   * - COUNT = RX_DELIV and RP = RX_DELIV
     - deliver at once; RX_DELIV moves to the first missing COUNT above COUNT; the
       engine delivers the run
   * - otherwise
     - park: set the slot, store the handle, RX_NEXT = max(RX_NEXT, COUNT + 1); timer as in 3GPP

A PDU that needs a context (park, or ``beyond_window``) and whose bearer owns
none takes a free one. If none is free, the PDU goes to the slow path with
reason ``no_context`` and sets the bearer's ``recovery`` bit. The window and the
timer stay as they were. From then on every
PDU of the bearer goes to the slow path with reason ``recovery`` until firmware
writes ``BEARER_CFG``. This keeps the engine from deriving a COUNT with a wrong
HFN after a long loss.

t-Reordering follows 3GPP: the timer starts with RX_REORD = RX_NEXT and a full
duration when it is not running and RX_DELIV < RX_NEXT, and stops when RX_DELIV
>= RX_REORD. RX_DELIV moves at the PDU that fills the slot at RX_DELIV,
including a PDU that parks there while the engine drains, to the first missing
COUNT above it. The timer rules apply at that PDU with the RX_NEXT it leaves,
and the release engine delivers the run behind RX_DELIV from ``RP``. An expiry is taken only while the timer runs. ``BEARER_WINDOW`` returns
the RX_REORD that the procedure set last. On
expiry RX_DELIV moves to max(RX_DELIV, RX_REORD) at once, every parked handle below RX_REORD is
delivered in COUNT order (holes are skipped), then the run of parked COUNTs from
RX_REORD, and the timer restarts if RX_DELIV is still below RX_NEXT. A PDU that
arrives for a skipped hole after the expiry is stale. A context is freed when
RX_DELIV = RX_NEXT, nothing is owed and the timer is stopped. It is free for
another bearer's PDU that arrives after the walk's last delivery has left on
egress, or, for an ``ooo`` context in revision B, 16 cycles plus one cycle for
each mark after the PDU or expiry that started the walk, while the lane's other
contexts have no work for the engine. An earlier PDU may meet ``no_context``.

Out-of-order delivery, revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B the ``ooo`` flag of ``BEARER_CFG`` takes effect. A PDU of a bearer
with the flag set is classified by the PDU actions above, and the park row
(``otherwise``) changes as follows.

.. list-table:: PDU actions of an ``ooo`` bearer that differ, revision B
   :header-rows: 1

   * - Condition
     - Action
   * - otherwise (the park row)
     - deliver at once (type 1); set the slot; RX_NEXT = max(RX_NEXT, COUNT + 1);
       timer as in 3GPP

The slot, RX_NEXT, RX_DELIV, RX_REORD and the timer follow exactly the rules of
a park, and the PDU takes a reorder context as a park does, including
``no_context`` and recovery. The slot set by such a PDU holds no handle that is
still owed. When RX_DELIV moves over it, at a gap fill or an expiry, the release
engine clears the slot and delivers nothing for it, one slot a cycle and without
reading the handle store, and where the PDU actions wait for the engine to
release a slot, they wait for this clear. A later copy of the COUNT is
discarded and never delivered, as the row on the engine's clear under Where
requests meet says. Every handle therefore still leaves the engine exactly once.

A delivery at once is type 1, sub 0, like every other delivery, and carries no
mark of its own. The packet processor tells these deliveries apart by the
bearer's flag, if it needs to.

A bearer's flag changes only through a write of ``BEARER_CFG``. The lane copies
the flag into the bearer's reorder context when the bearer takes one, and a
write to a bearer that owns a context is the flush described under
Configuration, so one context never holds slots of both kinds. A write that
finds parked handles (old flag clear) delivers them in COUNT order before the
new flag applies, a write that finds a running timer stops it, and the write
then sets the window and the new flag. A PDU takes the flag and the window of
the last ``BEARER_CFG`` write of its bearer that its lane took before it. After
a ``clk`` reset every bearer's flag is clear.

Because the write also sets the window, a write that carries an RX_DELIV read
earlier can move the window back under traffic, and a late copy of a COUNT
delivered in between is then delivered again. Change the flag of a bearer that
carries traffic as follows.

1. Stop sending PDUs of the bearer on both legs.
2. Wait until the engine has returned the handle of every PDU of the bearer
   that you sent. Parked handles return through t-Reordering, at most two of
   its durations and two timer units after the stop.
3. Read ``BEARER_CFG`` and ``BEARER_WINDOW``, and write ``BEARER_CFG`` with the
   fields you read, the new flag and ``rx_deliv`` equal to the RX_NEXT just
   read.
4. Send PDUs of the bearer again.

Every later copy of a COUNT below that RX_NEXT is then discarded as stale.

Timer resolution
----------------

``now`` is a 16-bit count of timer units. A timer armed with duration ``D`` > 0
expires when ``now`` reaches the value at the arm plus ``D`` + 1, so it never
expires early and expires at most one timer unit late. With ``D`` = 0 it expires
at the next scan. ``tb_clk`` may stop. ``now`` then stands still, so a timer
with ``D`` > 0 waits, and one with ``D`` = 0 still expires at the next scan.
After a reset the first timer unit is a whole one. A write of
``TIMER_UNIT`` applies to the unit in progress, which ends at the next tick if
its count has already reached the new value.

The lateness of an expiry is the number of ``clk`` cycles from the edge at
which ``now`` reaches the timer's due value to the transfer on egress of the
first delivery that the expiry releases. The lane's release engine walks from
RP to the new RX_DELIV one slot a cycle and serves the contexts that have work
one at a time and in turn, each time the next one above the context it served
last, so a delivery waits for the holes below it and for the walks of the
contexts served before it. The bounds below hold for walks that pass 127
holes before their delivery, the longest walk there is, while the egress
streams are ready and the lane's contexts have no other work for the engine.
Other stalls of the lane pipeline, as listed under Stalls, add their length.

.. list-table:: Expiry lateness, each walk passing 127 holes
   :header-rows: 1

   * - Timers due in one unit
     - Lateness of every first delivery, at most
   * - one
     - 286 cycles
   * - the n-th context that a lane's engine serves
     - 286 + 143 (n - 1) cycles
   * - every context of one lane (24), also with all 96 of the engine
     - 3,575 cycles

The scanner visits every timer once in 128 cycles and sends an expiry one
cycle after it finds the timer due, 129 cycles in all. The lane's input
register, its expiry queue and the pipeline hand the context to the release
engine 7 cycles later. The walk reaches the delivery after 139 more cycles,
one to take the context, three for each of the three bitmap words that 128
slots span, one for each hole and two for the read of the handle. The
delivery may lose the lane output to the pipeline once, which the sharing rule
under Stalls allows. It reaches egress 6 cycles after it leaves the engine, and
may wait there behind the deliveries of the three other lanes on its stream
and one counter read, 4 cycles more. These terms give 286 cycles. Each context
that the engine serves first adds its own walk of 139 cycles, the cycle of its
delivery, two cycles to end its walk and one lost output cycle, 143 in all.
Every lane has an engine of its own, so the timers of the other lanes add only
the egress wait already counted. The scanner gives a lane at most one expiry
every four cycles, and the pipeline takes one every four cycles. An expiry that
the lane's expiry queue turns away comes back one scan later, while the engine
is still busy with the walks before it, so it adds nothing to the last
delivery.

While other contexts of the lane have work for the engine, for example a
bearer whose PDUs keep moving its RX_DELIV, a context waits for at most one
visit of each of them before the engine serves it. A visit ends where the walk
reaches RX_DELIV, or, once it has taken 1,024 steps, at the next bitmap word,
so it passes at most 1,087 slots. A handle that a gap fill releases then
leaves within 1,300 cycles for each other context of the lane with engine
work, and the lateness of an expiry's first delivery grows by at most 1,300
cycles for each. A walk yields only after 1,024 steps because every context
served in between costs the lane input one cycle for its bitmap read: the yields
of a long walk cost the input at most 24 cycles in 1,024, or 2.3%, and the other
stalls under Stalls come on top.

Where requests meet
-------------------

.. list-table:: Outcomes of simultaneous requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - same bearer on legs A and B in one cycle
     - both are taken, one cycle apart; which first follows ``LEG_POLICY``
   * - configuration write and PDU of one bearer
     - taken in leg A order; a PDU on leg B is ordered against it only by arrival at the lane
   * - PDU and drain, expiry or flush of one context
     - the PDU sees the window as the engine has moved it in the PDU's update cycle; a copy of
       any COUNT in a run that the engine is delivering, including COUNTs that joined the run
       during the drain, is discarded as stale or as duplicate
   * - park and release on one handle bank
     - the release read goes first; the park waits in the bank's write buffer
   * - timer arm, stop and expiry of one context
     - a stop cancels a pending arm, also one that delivery takes in the same cycle; an expiry
       whose generation is not the context's current one is ignored
   * - counter read and update on one word
     - the read counts every event of the bearer that the merge took before the read, and
       behind a stalled stream up to four of these have not yet left on egress; the read may
       keep the bearer's lane out of the merge for one cycle
   * - exception queue read and write
     - first in, first out; an entry written into an empty queue can leave in the next cycle
   * - ``BEARER_CFG`` write that changes ``ooo`` and PDU of that bearer (revision B)
     - the PDU takes the flag and window of the last write of its bearer that the lane took
       before it; on leg A that is every write ahead of it, also when the PDU is the next word,
       and between a leg-B PDU and the write the lane's order is free
   * - PDU delivered out of order and the engine's clear of its slot (revision B)
     - a copy that the lane takes before RX_DELIV has passed the COUNT is a duplicate, one
       taken after the engine has cleared the slot is stale, and one in between is either;
       neither is delivered
   * - ``BEYOND_WINDOW`` read and ``beyond_window`` PDU (revision B)
     - never counted and read in one cycle, because the exception queue takes one word a cycle;
       when both reach delivery in one cycle the order is free, and the PDU is counted in this
       response or in the next, never in both
   * - write clearing ``seen`` and ``beyond_window`` PDU in one cycle (revision B)
     - ``seen`` stays set
   * - ``BEYOND_WINDOW`` read and a later write clearing ``seen`` (revision B)
     - the read's response returns ``seen`` from before the clear, also while it waits for the
       exception queue

Stalls
------

``ing_a_ready`` and ``ing_b_ready`` are low during a ``clk`` reset and until
every partition has cleared its memories. Both ingress readies rise together at
the 133rd rising edge of ``clk`` after ``rst_n`` is released, or the 134th when
the release falls close to an edge. A leg's ready falls when the word at the head
of the leg can't move on and a second word has arrived behind it, and it rises
in the cycle after the head moves on. Inside a lane, the input stops only for
these reasons:

.. list-table:: Lane input stalls
   :header-rows: 1

   * - Reason
     - Length
   * - reset and the memory clear after it
     - until the clear ends
   * - output queue in delivery full
     - while full
   * - a park that finds no entry in its handle bank's write buffer while two parks
       already wait for one
     - the park is taken again, about four cycles
   * - hold: COUNT at or above RP + 128
     - until the engine releases that slot
   * - hold: COUNT at or above RX_DELIV + 128 during a drain
     - until the drain stops
   * - configuration flush
     - until the flush ends
   * - context write-back, timer expiry taken in, release engine bitmap read
     - one cycle each
   * - a gap fill or expiry whose run leaves its bitmap word, with no op of the same
       context and the other word right behind it
     - about four cycles
   * - an op right behind an expiry of its context, or a stale, beyond-window or read op
       right behind any gap fill, park or expiry of its context
     - about four cycles
   * - the release engine and the pipeline need the lane output or a handle bank in one cycle
     - one cycle; the engine wins at least every second such cycle, and while the lane's
       output queue holds two events or more it releases at most every second cycle
   * - a park into a third bitmap word within two cycles, while the engine's pending clears
       hold it back at the end of a visit or before it reads another bitmap word
     - the park is taken again, about four cycles

In-order traffic on bearers that own no context meets none of these, so a lane
takes one descriptor per cycle. A lane also takes one descriptor per cycle for
swapped pairs on one bearer, with or without ``ooo`` in revision B, and for a
split bearer whose legs interleave parks and gap fills. A bitmap write that
loses to the release engine waits one cycle in a deferred write and costs no
input cycle.

Swapped pairs on several bearers of a lane keep the release engine behind the
input, so nearly every PDU parks and each bearer's walk waits its turn. With
eight bearers a lane, both legs at line rate and every egress stream ready, a
lane takes the rates below, which the bench's review run and ``make
swapped-pair-draws`` (48 draws a revision, random SN sizes, ``t_reordering``
20 and, in revision B, random ``ooo`` flags) read at commit 3a3c3b5:

.. list-table:: Swapped pairs on eight bearers a lane
   :header-rows: 1

   * - Windows and order
     - Revision A
     - Revision B
   * - RX_DELIV 0, 300, ..., 2,100, one lost COUNT a bearer
     - 0.865
     - 0.865
   * - random RX_DELIV
     - 0.793 to 0.862
     - 0.777 to 0.839
   * - RX_DELIV of every bearer equal modulo 128
     - 0.877
     - 0.796 to 0.852
   * - the same windows, two positions of a bearer back to back
     - 0.948
     - 0.828 to 0.875
   * - every RX_DELIV 0, 12-bit SNs
     - 0.879
     - 0.789 to 0.852
   * - RX_DELIV of every bearer equal modulo 16
     - 0.860 to 0.874
     - 0.791 to 0.840

The lane keeps 0.75 on every one of these loads. A handle bank takes one read
or write a cycle, and a park into a word that holds other parked handles costs
it a read-back as well as the write. The bank of a handle word is
``COUNT[3:2] XOR context[2:1]``, so bearers whose windows are aligned park into
different banks as long as their contexts differ in bits 2 and 1. Contexts
are taken lowest first, so the eight bearers of a lane that start together
hold contexts 0 to 7 and spread over all four banks. Where the windows of a
lane's bearers differ by exactly the amount that maps their contexts onto one
bank, the parks of one position still share a bank and the lane can fall
below 0.75. No rate is stated for such a load.

A park that finds no entry in its handle bank's write buffer waits in the handle
store, which keeps two such parks and lets one into the buffer each cycle that
its bank takes no other park. The update stage lets a park through only where
its word is in the buffer, an entry is left for it, or a waiting place is free,
so no park is lost. A park into a waiting park's slot is of a later COUNT, whose
predecessor has left, and drops the waiting handle.

Delivery's exception queue gives one word per cycle while ``exc_ready`` is
high, until it is empty. Its RAM has one port, so while new words wait to enter,
reads and writes take turns and the queue gives at least one word every two
cycles. Neither delivery's merge of the lanes onto an egress
stream nor its merge onto the exception stream promises an order between
lanes or a share to each. Only the rates above and the figures under Timing
the design keeps are stated.

Resets
------

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - clears all ``clk``-domain state, drops every parked handle, clears the
       bearer-state, bitmap, timer and counter memories in 128 cycles; both
       ingress readies stay low until the clear ends; ``TIMER_UNIT`` and
       ``LEG_POLICY`` return to reset values; in revision B every bearer's
       ``ooo`` flag and the ``BEYOND_WINDOW`` count and ``seen`` flag are 0
   * - ``tb_rst_n``
     - stops the time base; at most the tick in flight is lost; ``clk``-domain
       state, ``now`` and the running timers are kept, and so are the revision B
       flags and count

A ``rst_n`` low across one rising edge of ``clk`` clears every register of
the ``clk`` domain while ``scan_mode`` is high. In functional use the reset
synchronizers need it low across two edges.

No port accepts a transfer while the logic behind it is in reset. The valid and
ready outputs fall as soon as ``rst_n`` asserts, and the data outputs are low from
the second rising edge of ``clk`` in a reset. The first transfer can take place in the cycle after
``ing_a_ready`` rises.

Partition ports
---------------

The top instantiates four ``pdcp_lane`` (``u_lane0`` to ``u_lane3``) and one
``pdcp_delivery`` (``u_delivery``), with no parameter override. Every partition
port is registered inside the partition. Each partition has ``clk``, ``rst_n``,
``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` like the top, and
synchronizes ``rst_n`` itself.

Partition streams use one of two handshakes, and every ``ready`` comes from a
register.

.. list-table:: Partition handshakes
   :header-rows: 1

   * - Handshake
     - Streams
     - Rule
   * - valid and ready
     - lane ``in_``; delivery ``cfg_``, ``egr0_``, ``egr1_``, ``exc_``
     - a transfer takes place in a cycle where ``valid`` and ``ready`` are both high
   * - credit
     - lane ``rel_`` and ``tmr_arm_`` into delivery; delivery ``tmr_exp_`` into a lane
     - every cycle with ``valid`` high is a transfer; the sender registers ``ready``
       and may send for up to two cycles after it falls, and the receiver lowers
       ``ready`` early enough to take those words

The lane keeps a stricter rule on ``tmr_arm_``. It raises ``tmr_arm_valid``
only in a cycle that comes two cycles after a cycle with ``tmr_arm_ready``
high, so it never uses the two cycles after ``ready`` falls that the credit
rule allows. Delivery's arm queue holds four arms a lane, enough for the credit
rule, and with the lane's timing its fourth entry is never used.

.. list-table:: Ports of ``pdcp_lane``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 1, 1, 128
     - descriptors of the lane's bearers, types 0 to 2, space 0 only
   * - ``rel_valid``, ``rel_ready``, ``rel_data``, ``rel_dest``
     - out, in, out, out
     - 1, 1, 128, 2
     - events in output format; ``rel_dest`` 0 and 1 for the egress streams, 2 for the
       exception stream; ``bearer[1:0]`` is 0 (delivery inserts the lane)
   * - ``tmr_arm_valid``, ``tmr_arm_ready``, ``tmr_arm_ctx``, ``tmr_arm_gen``, ``tmr_arm_dur``
     - out, in, out, out, out
     - 1, 1, 5, 4, 16
     - arm the context's timer with a generation and a duration in timer units
   * - ``tmr_stop_valid``, ``tmr_stop_ctx``
     - out, out
     - 1, 5
     - stop the context's timer; always taken
   * - ``tmr_exp_valid``, ``tmr_exp_ready``, ``tmr_exp_ctx``, ``tmr_exp_gen``
     - in, out, in, in
     - 1, 1, 5, 4
     - expiry of the context's timer with the generation it was armed with
   * - ``init_done``
     - out
     - 1
     - the memory clear after reset has ended
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chain ends

.. list-table:: Ports of ``pdcp_delivery``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rel0_valid`` ... ``rel3_dest``
     - as the lane's
     - 
     - events of lanes 0 to 3
   * - ``tmr0_arm_valid`` ... ``tmr3_exp_gen``
     - as the lane's, reversed
     - 
     - timer interface of lanes 0 to 3
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_data``
     - in, out, in
     - 1, 1, 128
     - configuration words of spaces 1 and 3, and finished exception words
       (rejected words, read responses of space 2) in ``type`` 4 or 6 format
   * - ``tick``
     - in
     - 1
     - one ``clk`` cycle high per timer unit; advances ``now``
   * - ``egr0_valid``, ``egr0_ready``, ``egr0_data``
     - out, in, out
     - 1, 1, 128
     - egress stream 0 toward the top's port register
   * - ``egr1_valid``, ``egr1_ready``, ``egr1_data``
     - out, in, out
     - 1, 1, 128
     - egress stream 1
   * - ``exc_valid``, ``exc_ready``, ``exc_data``
     - out, in, out
     - 1, 1, 128
     - exception stream
   * - ``init_done``
     - out
     - 1
     - the memory clear after reset has ended
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14, 14
     - scan chain ends

In the RTL every partition ties its ``scan_out`` low and the top passes the
partitions' slices through, so every scan output reads 0 until the scan step
stitches the chains. The top's own scan chains take ``scan_in[7:0]`` and ``scan_out[7:0]``, one of
them for the ``tb_clk`` domain. Lane ``k`` takes bits ``8 + 20k`` to ``27 +
20k`` and delivery bits 88 to 101.

Latency and rate
----------------

An in-order PDU of a bearer without a context takes at most 12 cycles from
its transfer on an ingress leg to its transfer on egress when no stream is
blocked. In revision B a PDU that a bearer with ``ooo`` set delivers at once
takes the same path and meets the same limit when none of the lane input
stalls applies to it. Each lane accepts one descriptor per cycle, so two legs that address
different lanes carry 1.7 G descriptors per second at 850 MHz.

Timing the design keeps
-----------------------

The present pipeline keeps the figures below, which are tighter than the rules
above. The testbench holds them, so a change of the pipeline must keep them or
state new ones here. Each holds while every egress stream not named is ready.

.. list-table:: Timing the design keeps
   :header-rows: 1

   * - Situation
     - Figure
   * - both egress streams ready, each carrying in-order PDUs of two lanes that add
       up to one word a cycle (one lane three words for every one of the other)
     - each leg takes N such PDUs in at most N + 8 cycles
   * - a flush that a lane's release engine takes after one drain and ahead of a
       drain of another context
     - the second drain's first delivery reaches egress 1 to 10 cycles after the
       flush's last delivery
   * - 24 contexts of one lane whose timers fall due at one tick, each walk
       passing one hole
     - the first deliveries of the 24 expiries reach egress within 300 cycles of
       one another
   * - ``egr_0_ready`` low while a lane receives 12 pairs of in-order PDUs, each
       pair one of a bearer on ``egr_0`` and one of a bearer on ``egr_1``
     - 1 to 11 of the ``egr_1`` PDUs are delivered while ``egr_0`` stays
       blocked, the same number on every lane
   * - an expiry taken while its bearer's egress stream is blocked, with up to 40
       PDUs of the bearer taken behind it
     - the expiry's first delivery reaches egress within 600 cycles after the
       stream's ready rises
   * - a lane's fill at RX_DELIV that frees one parked COUNT, with RX_NEXT
       anywhere from 2 to 8,193 above RX_DELIV
     - the parked COUNT leaves the lane's release port the same number of
       cycles after the filled one, whatever the distance to RX_NEXT
   * - a gap fill that releases one parked handle of a context, while another
       context of the lane walks behind a stream of swapped pairs, one pair every
       2 to 8 cycles
     - the handle reaches egress within 1,300 cycles of the gap fill's own delivery
       there
   * - an expiry that releases one parked handle of a context, while another
       context of the lane walks behind a stream of swapped pairs, one pair every
       2 or 4 cycles
     - the delivery reaches egress within 1,586 cycles of the due tick
