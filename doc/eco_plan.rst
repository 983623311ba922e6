Revision B ECO plan
===================

Revision B adds two functional changes to the signed-off revision A engine,
applied as scripts on revision A's routed databases. ECO a gives the reorder
lane out-of-order delivery for bearers whose ``ooo`` flag is set. ECO b gives
delivery a sticky flag and an 8-bit saturating count of PDUs sent to the slow
path as ``beyond_window``, read and cleared through ``BEYOND_WINDOW``. What you
see at the ports is specified in PDCP receive engine interface (the interface
specification), in its sections marked revision B, and the structure and the
bench cases in PDCP receive engine specification (the engine specification),
section Revision B.

Each ECO adds at most 150 cells and moves at most 500 in each partition. The
top's own layout does not change, and no partition gains a port or a pin, so
every partition keeps its LEF. Macros, the power grid and the clock buffers
stay. New flip-flops join existing clock leaves and scan chains.

The placements, nets, clock leaves and chains named below were read from the
routed lane and delivery of commit e02adc6, the last whole sign-off run, and
their timing from that run's slow-corner report. The ECO scripts find every
object again by query, so they do not depend on these names.

Revision A facts that shape the plan
------------------------------------

.. list-table::
   :header-rows: 1

   * - Fact
     - Consequence
   * - The update stage's bearer state ``st`` is the register ``u_pipe.s6_state``,
       loaded with the writes of the three ops ahead forwarded in (from the update
       stage and from cycles 7 and 8). When a bearer takes a context, the lane
       copies its bit 115 (``upd_ooo``) into ``ctx_ooo``, and nothing else writes
       that flag while the context is owned. A ``BEARER_CFG`` write to a bearer that
       owns a context is a flush that frees the context before the write is
       applied.
     - A PDU right behind a write sees the written flag. The flag of a context is
       fixed from allocation to free and equals its bearer's, so every mark in an
       ``ooo`` context belongs to a PDU that was delivered at arrival, and every
       mark in another context to a parked handle. The park's event and the engine
       take the flag from one source.
   * - The register ``ooo`` that the release engine loads at its pick has no
       load in revision A, so synthesis removed it. The routed lane holds the 24
       ``u_context.ctx_ooo`` registers and the engine's one-hot walk select
       ``u_release.walk_sel``, but no ``u_release.ooo``.
     - ECO a reads the flag of the walked context through ``walk_sel``, with no
       new flip-flop. The engine specification, section Revision B, is corrected
       to say so.
   * - Every slow-path word of all four lanes enters delivery's exception queue
       through one merge that takes one word a cycle (``u_exception``), and
       delivery already receives every configuration word of space 3.
     - One counter at that merge counts the whole engine exactly with a
       one-step increment, and needs no port, no lane change and no top change.
   * - In the routed lane ``u_pipe.park_valid``, ``u_pipe.ev_valid`` and
       ``u_release.ev_valid`` are flip-flops without an enable, whose D is an AND
       of the synchronous reset and the RTL term. ``u_pipe.ev_data`` is clocked
       through the action clock gate, whose enable is ``s6.valid``. ``do_park``
       is low for a held, squashed or empty update stage, and cycle 7 never holds,
       because issue keeps room in the output queue for every op in flight.
     - No register that ECO a edits has a hold mux. A term taken from the D net of
       ``park_valid`` needs no further qualifier, and a gate at the D pin of
       ``u_release.ev_valid`` gates exactly the load of ``release_now``.
   * - Setup slack at the slow corner is 206 ps at ``u_pipe.ev_valid``, 342 ps at
       ``u_pipe.park_valid``, 431 ps at ``u_release.ev_valid`` and 173 ps on the
       paths through the engine's term for a handle word and output room. The worst slack at
       ``u_pipe.ev_data`` is 148 ps on the handle bits, 152 ps on COUNT, 187 ps on
       the bearer and 239 to 358 ps on destination, type and sub. The lane's worst
       path, 27.4 ps, ends in the timer stage (``u_pipe.t_reord_off``), which
       ECO a does not touch.
     - ECO a adds one gate level to existing paths at most. Its new paths start at
       the D net of ``park_valid`` and at registers of the engine. Their estimate
       is given below.
   * - In delivery the exception RAM's write data for bits 0 to 8 has 165 to
       255 ps of slack, and its header bits 120 to 127 have 180 to 340 ps.
     - The count is inserted on the configuration side of the merge, whose
       source is a register, and the increment is decoded from the merged
       header next to the counter.

ECO a, out-of-order delivery
----------------------------

Specification changes
~~~~~~~~~~~~~~~~~~~~~

A bearer's ``ooo`` flag (``BEARER_CFG`` bit 3) takes effect in revision B. A PDU
of such a bearer that would park is delivered at once instead (type 1), and it
still marks its bitmap slot, raises RX_NEXT and applies the t-Reordering rules
exactly as a park does. Every other row of the PDU actions is unchanged. When
RX_DELIV moves over marked COUNTs, at a gap fill or an expiry, the release
engine walks them and clears each mark without a delivery and without reading
the handle store. Out-of-order deliveries are type 1, sub 0 with no mark of
their own. A flush of an ``ooo`` context delivers nothing and clears the marks.
A later copy of a COUNT that was delivered out of order is discarded and never
delivered, so every handle still leaves the engine exactly once.

The flag changes only through a ``BEARER_CFG`` write. A write to a bearer that
owns a context is a flush under the old flag. With the old flag clear, the
parked handles are delivered in COUNT order. With it set, nothing is delivered.
In both cases the marks are cleared, a running timer is stopped and the
context is freed, and only then is the write applied with its new window and
new flag. A PDU takes the flag and window of the last write of its bearer that
its lane took before it, which on leg A is every write ahead of it. Because the
write also sets the window, firmware changes the flag of a bearer that carries
traffic by the procedure that the interface specification gives. Firmware stops
the bearer, waits for all its handles and writes RX_DELIV = RX_NEXT, so no late
copy is delivered twice. A flag-only write was not taken. For a bearer that owns
a context it would need the flush to write the context's window back to bearer
state, about 100 bits of muxes that revision A's flush doesn't have, and with
the rest of ECO a that passes the budget of 150 cells. A ``clk`` reset clears
every flag with bearer state.

The interface specification carries these rules in its sections Configuration
(the ``BEARER_CFG`` table and the flush), Out-of-order delivery, revision B
(with the flag-change procedure), Steering and order, Where requests meet,
Stalls, Resets, and Latency and rate.

RTL patch
~~~~~~~~~

The patch ``eco/revb_lane.patch`` changes two files of the lane.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``pdcp_lane_pipe``
     - In the park branch of the update stage, when ``st[ST_OOO]`` is set,
       ``out_valid`` is raised and ``out_event`` is the delivery event of the
       deliver-at-once branch (destination ``{0, egress}``, type 1, sub 0,
       bearer, COUNT, handle). ``st[ST_OOO]`` is ``s6_state[115]``, the bit that
       allocation copies into ``ctx_ooo`` as ``upd_ooo``. The hold and the
       empty-stage overrides that follow clear ``out_valid`` as for any op.
       ``do_park``, ``upd_park``, ``upd_next_we`` and the timer event stay as they
       are. The window loop is not changed.
   * - ``pdcp_lane_release``
     - The unused register ``ooo`` is replaced by
       ``ooo = |(walk_sel & ctx_ooo)``, the flag of the walked context.
       ``ev_valid`` loads ``release_now && !ooo``. In the walk, a set bit asks for
       a handle word only when ``ooo`` is clear, and ``release_now`` needs
       ``ooo`` or, as in revision A, a handle word and ``out_ok``. An ``ooo`` walk
       therefore clears one mark a cycle with no handle read and no output room.
       The bit clears, RP and the parked count behave as in revision A.

Reading the flag through ``walk_sel`` gives the same value as the removed
register whenever ``release_now`` can be high, because the walked context is
owned and its flag can't change, and ``walk_sel`` changes only when the engine
is idle. It saves the flip-flop, its clock sink and a chain insertion. An
``ooo`` walk needs no output room, because it emits no event.

Netlist change, cells and flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is one design placed four times, so the ECO is made once on its
database and all four instances take it.

Synthesis shares the selects of the event fields across bits. In
``u_pipe.ev_data`` 18 of the 32 handle bits are OAI21 cells on one select net,
the nine bearer bits NOR2 cells on one net, and the 32 COUNT bits AO32 and AO33
cells on about eight shared nets. The ECO gates these select nets with the new
term rather than each bit.

.. list-table:: ECO a in ``pdcp_lane``
   :header-rows: 1

   * - Logic
     - Cells
   * - ``ooo_park``, an AND of the D net of ``u_pipe.park_valid`` (``_040405_``,
       driven by ``_073782_``) and ``upd_ooo`` (``_043268_``, the true polarity of
       ``u_pipe.s6_state[115]`` from its QN through ``_076645_``, ahead of the
       buffer ``rebuffer1593`` to the 24 ``ctx_ooo`` D muxes)
     - 1
   * - OR into the D net of ``u_pipe.ev_valid``, behind ``_076097_``
     - 1
   * - selects of the destination bit, type bit 124, bearer, COUNT and handle
       fields of ``u_pipe.ev_data``
     - 10 to 20
   * - flag of the walked context, 24 AND-OR terms of ``walk_sel`` and
       ``ctx_ooo``
     - 11
   * - gate of the D net of ``u_release.ev_valid`` (``_076098_``, reset AND
       ``release_now``) with the inverted flag
     - 1 to 2
   * - OR of the flag into ``_016441_`` (from ``_049884_``), the engine's term
       for a handle word and output room, which feeds ``release_now``
       (``_049885_``) and, through ``_056918_``, the handle request
     - 1
   * - repeaters on the flag's nets to the engine's event gate (45 um) and to
       the OR into ``_016441_`` (75 um), and on the field selects
     - 3 to 8
   * - hold and setup repair after the ECO route
     - 0 to 10
   * - **total, expected**
     - **28 to 54, no flip-flop**

If a field turns out to have no shared select, its bits are gated one by one at
their D pins. The fields that a park leaves at zero hold 75 bits, so the worst
case is about 110 cells, still inside 150. Legalization is expected to move
fewer than 150 cells, because the new cells go into sites freed from filler
beside their anchors.

The registers that ECO a connects to, as routed, are these.

.. list-table:: Registers at the edits of ECO a
   :header-rows: 1

   * - Register
     - D driver
     - Clock
     - Hold mux
   * - ``u_pipe.park_valid`` (read only)
     - AND3 ``_073782_`` of the reset and the ``do_park`` terms
     - leaf ``clknet_leaf_156_clk``
     - none
   * - ``u_pipe.ev_valid``
     - AND3 ``_076097_`` of the reset and the ``out_valid`` terms
     - leaf ``clknet_leaf_75_clk``
     - none
   * - ``u_pipe.ev_data``
     - the field selects, for example OAI21 ``_050245_`` behind the handle
       select ``_050185_`` and its buffer ``rebuffer3510`` (18 loads)
     - action clock gate, leaves ``clknet_leaf_*__010312_``
     - none, and the gate opens in every cycle with an op in the update stage
   * - ``u_release.ev_valid``
     - AND2 ``_076098_`` of the reset and ``release_now`` (``net2857``)
     - leaf ``clknet_leaf_64_clk``
     - none
   * - ``u_context.ctx_ooo`` (read only)
     - AO32 with the hold feedback, loaded from ``upd_ooo``
     - leaf ``clknet_leaf_87_clk`` and others
     - yes, not edited

Every term that the update stage adds comes from the D net of ``park_valid``,
which is ``do_park`` after the hold, the squash, the empty-stage override and
the synchronous reset. A park that is held and taken again therefore raises its
event only in the cycle it commits, once. No op waits for output room after its
issue, because issue keeps room for every op in flight. The gate at
the D pin of ``u_release.ev_valid`` reads the flag of the context that
``release_now`` belongs to in the same cycle, and it leaves the bit clear, RP and
the parked count, which ``release_now`` also drives, as they are.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

The figures are estimates from revision A's slow-corner analysis of the routed
lane, with the same parasitics. Counted from the clock source, insertion delay
included, the D net of ``park_valid`` settles at 1,103 ps and the handle select
at 1,132 ps, and the handle bits of ``ev_data`` need their data by about
1,447 ps. Each added two-input gate is taken at 35 ps and each repeater at
30 ps.

.. list-table:: Setup slack of ECO a at the slow corner
   :header-rows: 1

   * - Path
     - Revision A
     - After ECO a, estimated
   * - D net of ``park_valid``, ``ooo_park``, handle select, ``ev_data`` handle bit
     - new
     - 130 ps
   * - existing paths through an edited field select
     - 148 ps at the worst handle bit
     - 110 ps
   * - ``ooo_park`` to the D pin of ``u_pipe.ev_valid``
     - new
     - 230 ps
   * - existing paths to ``u_pipe.ev_valid``
     - 206 ps
     - 170 ps
   * - paths through ``_016441_`` to ``release_now`` and
       ``u_release.word_bits``
     - 173 ps
     - 140 ps
   * - ``u_release.ev_valid``
     - 431 ps
     - 400 ps
   * - forwarding of the park into ``u_pipe.s6_word``, one more load on the D net
     - 144 ps
     - 140 ps

The walk flag comes from registers through four levels and two repeaters, and
settles at about 660 ps on the same scale, well ahead of ``_016441_``.
The lane's worst path, in the timer stage, is not touched. The ECO script times
the routed result, and sign-off of revision B decides.

Placement in the routed lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is 168.5 by 146.9 um with its ports on the east edge. The eight state
register files line the north edge from y = 111 um, and the four handle banks
the south-west from y = 2 to 86 um.

.. list-table::
   :header-rows: 1

   * - New logic
     - Beside
     - Region (um)
   * - ``ooo_park``, the ``ev_valid`` OR and the field selects
     - ``u_pipe.park_valid`` (115.7, 99.9), the driver of ``u_pipe.ev_valid``'s
       D pin ``_076097_`` (115.0, 95.6), the handle select ``_050185_``
       (110.7, 94.8) and ``u_pipe.ev_data[124]`` (114.1, 102.9); ``upd_ooo`` is
       tapped where its net runs from ``_076645_`` (91.6, 100.2) to
       ``rebuffer1593`` (135.8, 98.8)
     - x 110 to 120, y 88 to 103, north-east of handle bank 3 and south of the
       state register files of bank 3
   * - flag of the walked context
     - ``u_release.walk_sel[0..23]`` (148 to 151, 48 to 50) and
       ``u_context.ctx_ooo[0..23]`` (147 to 153, 59 to 65)
     - x 146 to 153, y 50 to 59, east of the handle banks
   * - gate of the engine's event
     - ``u_release.ev_valid`` (145.7, 98.3) and its D driver ``_076098_``
       (144.1, 98.3)
     - x 143 to 147, y 97 to 100
   * - OR into ``_016441_``
     - ``_049884_`` (119.4, 96.4), ``_049885_`` (119.1, 95.3) and ``_056918_``
       (119.6, 95.3)
     - x 117 to 122, y 93 to 98
   * - repeaters of the walk flag
     - the route north from the flag's region and west along y = 97
     - near (147, 75) and (132, 97)

ECO a adds no flip-flop, so it changes no clock leaf and no scan chain. The
lane's clock tree keeps its cells, places and sinks.

Bench cases
~~~~~~~~~~~

The cases are listed in the engine specification, section Revision B bench
cases. They cover the release at once, the mark, the window advance, a
duplicate after an out-of-order release before and after the engine's clear,
the clear without a release at a gap fill, an expiry and a flush, the flag
changed mid-traffic with parked handles and a running timer, a flag write
followed by a PDU at distances of 0 to 3 cycles in both directions, the
flag-change procedure on a duplicated bearer, a replayed park, a park behind a
full output queue, the rate of swapped pairs, and a ``clk`` reset in
mid-traffic followed by an access in the first cycle after it. The bench's
reference model gains the flag. Its scoreboard checks each COUNT of an ``ooo``
bearer once, and the deliveries of the PDUs of one leg in that leg's order.

The lane protocol's pipeline model gains the flag, chosen at each
``BEARER_CFG`` write, and keeps its properties. It holds both copies, the
bearer state's and the context's, forwarded as the lane forwards them, and
checks that they agree while the context is owned. It also checks that no
marked slot of an ``ooo`` context is released, that no slot is reused before its
mark is cleared and that the flush under either flag leaves every handle
delivered once.

ECO b, beyond-window count and flag
-----------------------------------

Scope
~~~~~

The count covers the whole engine and lives in delivery, beside the exception
merge. Every ``beyond_window`` word of every lane passes that merge once, and
the merge takes one word a cycle, so one 8-bit counter with a one-step
increment is exact. Delivery already decodes space 3 (``BEYOND_WINDOW`` is
reserved there in revision A) and receives its reads and writes through the
top's existing steering, so nothing outside delivery changes.

A count in each lane was rejected. The lane is one hardened design placed four
times, so it would give four counts. Reading them would need a register in
space 0, addressed by a bearer of each lane, and firmware would add four
saturated counts, which is not exact. Keeping ``BEYOND_WINDOW`` in space 3 would
need the top to steer space 3 to the lanes, and the top's layout is frozen. The
lane is also the fuller partition, at 68% routed utilization against
delivery's 66%, with 27.4 ps of setup slack at sign-off against 38.1 ps.

Specification changes
~~~~~~~~~~~~~~~~~~~~~

``BEYOND_WINDOW`` (space 3, reg 0) holds the count in bits 7 to 0 and the flag,
``seen``, in bit 8. Bit 9 reads 1, so firmware tells revision B from revision A,
whose register reads 0, and bits 63 to 10 read 0. The count is global over all
bearers and lanes, and only words of reason ``beyond_window`` count. A PDU
beyond the window that leaves with reason ``no_context``, ``recovery`` or
``disabled`` is not counted.

.. list-table::
   :header-rows: 1

   * - Event
     - Count
     - Flag
   * - a ``beyond_window`` word enters the exception queue
     - +1, held at 255
     - set
   * - a read of ``BEYOND_WINDOW`` enters the exception queue as its response
     - returned, then restarts from 0
     - returned, unchanged
   * - a write of ``BEYOND_WINDOW`` with data bit 8 set is taken from delivery's
       configuration queue, which happens only when no earlier response waits in
       the queue's output register
     - unchanged
     - cleared
   * - ``rst_n``
     - 0
     - clear
   * - ``tb_rst_n``
     - unchanged
     - unchanged

The count clears on read so that firmware reads exact intervals without a race
between a read and a separate clear. The flag has its own clear, so it tells
you that some PDU went beyond the window since firmware last cleared it, however
often the count was read in between.

A read and an increment never act in one cycle, because the merge takes either
the read's response or a ``beyond_window`` word. A response therefore returns
exactly the ``beyond_window`` words that precede it on the exception stream
since the previous ``BEYOND_WINDOW`` response or reset, held at 255. When the
read and a ``beyond_window`` PDU reach delivery in one cycle, the merge's order
between them is free, and the PDU is counted in this response or in the next,
never in both. A flag clear and an increment in one cycle leave the flag set. A
clear never overtakes an earlier read, because the clearing write leaves the
configuration queue only after that read's response has entered the exception
queue.
The interface specification carries these rules in its sections Beyond-window
count, revision B, Where requests meet and Resets.

RTL patch
~~~~~~~~~

The patch ``eco/revb_delivery.patch`` changes three files of delivery.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``pdcp_delivery_exception``
     - New registers ``beyond_count[7:0]`` and ``beyond_seen``. ``beyond_word`` is
       ``push`` with ``push_data[127:120] == 8'h31`` (type 3, reason 1).
       ``beyond_read`` is ``config_take`` with ``config_data`` a read response of
       space 3, reg 0 (bits 127 to 120 equal to ``8'h43`` and bits 107 to 96
       zero). The configuration word enters the merge with ``{beyond_seen,
       beyond_count}`` ORed into bits 8 to 0 and 1 into bit 9 when it is that
       response, whose data is 0 from ``pdcp_delivery_config``. The count loads 0 on ``beyond_read``
       and ``beyond_count + 1`` on ``beyond_word`` below 255. ``beyond_seen``
       sets on ``beyond_word`` and clears on the new input ``beyond_clear``
       otherwise.
   * - ``pdcp_delivery_config``
     - New output ``beyond_clear``, high in the cycle where the FIFO head is a
       write of space 3, reg 0 with data bit 8 set and is popped. Such a write is
       popped only when ``out_free`` is high, as a read is, so it waits for the
       response of every earlier read to be taken.
   * - ``pdcp_delivery``
     - One wire from ``u_config.beyond_clear`` to ``u_exception.beyond_clear``.

The partition's ports are unchanged.

Netlist change, cells and flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ECO b in ``pdcp_delivery``
   :header-rows: 1

   * - Logic
     - Cells
   * - ``beyond_count[7:0]`` and ``beyond_seen``, SDFHx1
     - 9 flip-flops
   * - increment held at 255, with the clear on read and the synchronous reset
     - 22 to 28
   * - ``beyond_word`` from ``push`` and the merged header
     - 3 to 4
   * - ``beyond_read`` from ``config_take`` and 20 header bits of ``config_data``
     - 6 to 7
   * - ``beyond_clear`` from the head of the configuration FIFO
     - 4 to 5
   * - insertion into ``config_data[8:0]``
     - 9 to 10
   * - revision bit, ``beyond_read`` ORed into ``config_data[9]``
     - 1
   * - wait of the clearing write for ``out_free`` in the FIFO's pop
     - 2 to 3
   * - flag set and clear
     - 2
   * - repeaters on the ten nets of 65 to 100 um from the counter to the
       insertion, which pass the exception RAM
     - 2 to 12
   * - hold buffers on the new scan links in shift mode, and repair in
       functional mode
     - 2 to 12
   * - **total**
     - **62 to 93, 9 of them flip-flops**

Legalization is expected to move fewer than 300 cells. The top gains no cell.

Placement in the routed delivery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Delivery is 117.5 by 129.6 um. The exception stream leaves the south edge at
x = 40.7 to 76.8 um and the configuration port enters the north edge near
x = 42 um. The exception RAM ``u_exception.u_ram.u_macro`` stands at x = 26.4 to
43.1 um and y = 22.8 to 106.8 um, and the counter register files form columns
at x = 43.2 and from x = 75.6 um.

.. list-table::
   :header-rows: 1

   * - New logic
     - Beside
     - Region (um)
   * - counter, flag, increment and ``beyond_word``
     - the merge's round-robin pointer ``u_exception.last[0..2]`` (57.1 to 59.2,
       89.4 to 90.2), ``u_exception.read_turn`` (54.5, 89.6) and the header driver
       of RAM bit 124 ``_34309_`` (60.3, 90.7)
     - x 53 to 62, y 86 to 94, between ``u_counters.g_macro[2]`` to the west and
       ``u_counters.g_macro[5]`` to the east
   * - ``beyond_read``
     - ``u_config.out_data[120..127]`` (53.9 to 61.1, 92.9 to 112.3) for type and
       space, ``u_config.out_data[96..107]`` (35.9 to 39.6, 110.2 to 112.9) for
       the register number
     - a reduction at x 35 to 41, y 107 to 110, north of the exception RAM, and
       the final AND at x 55 to 60, y 92 to 96
   * - ``beyond_clear`` and the wait of the clearing write
     - the configuration FIFO ``u_config.u_fifo`` (x 17 to 60, y 113 to 126)
     - x 40 to 50, y 114 to 122
   * - insertion into ``config_data[8:0]``
     - the merge's drivers of RAM write data bits 0 to 8, for example ``_31524_``
       (56.2, 25.4) for bit 0 and ``_31686_`` (31.5, 20.0) for bit 8
     - bits 0, 1 and 5 at x 53 to 57, y 18 to 26, east of
       ``u_counters.g_macro[0]``; bits 2 to 4 and 6 to 8 at x 30 to 36, y 16 to
       21, south of the exception RAM
   * - revision bit
     - the driver of RAM write data bit 9, ``rebuffer3204`` (26.7, 19.2)
     - x 26 to 30, y 17 to 21, beside the insertion of bits 2 to 4 and 6 to 8

.. list-table:: Clock leaf and scan chain of each new flip-flop
   :header-rows: 1

   * - Flip-flops
     - Clock leaf buffer, sinks before and after
     - Scan chain
   * - ``beyond_count[0..4]``
     - ``clkbuf_leaf_127_clk`` (BUFx8 at 56.3, 92.6), 15 to 20
     - delivery's chain 9, the top's chain 97
   * - ``beyond_count[5..7]``, ``beyond_seen``
     - ``clkbuf_leaf_125_clk`` (BUFx8 at 61.0, 91.5), 19 to 23
     - delivery's chain 9, the top's chain 97

Delivery's leaves hold 19 sinks at the median and 29 at most, so both leaves
stay inside the range the tree was built for. The nine flip-flops are stitched
into delivery's chain 9 (its ``scan_in[9]`` to ``scan_out[9]``, which the top
connects to ``scan_in[97]`` and ``scan_out[97]``) between ``u_exception.last[0]``
and ``u_exception.last[2]``, which are neighbours on that chain, in the order
count 0 to 7 and then the flag. The chain grows from 505 to 514 flip-flops,
under the limit of 600. Their SE pins join ``scan_en_tree_0_458``, the
scan-enable net of ``u_exception.last[2]``, which goes from 33 to 42 loads
against 45 on delivery's largest such net.

Bench cases
~~~~~~~~~~~

The cases are listed in the engine specification, section Revision B bench
cases. They count past 255 to saturation, check the sticky flag across reads
and read it back as 0 right after its clear, check the read path with the
revision bit and the clear on read, make a read meet ``beyond_window`` words at
the merge under backpressure behind an exception queue filled with other words,
send a clearing write right behind a read whose response waits, and reset in
mid-count with a read in the first cycle after the reset. The reference model
gains the count and the flag, kept in the order of the exception stream.

Building revision B
-------------------

Revision A's sources stay exactly as frozen. Each ECO's RTL change is a patch
in ``eco/``, the bench's change is a third one and the pipeline model's a
fourth.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/revb_lane.patch``
     - ECO a on ``rtl/pdcp_lane_pipe.sv`` and ``rtl/pdcp_lane_release.sv``
   * - ``eco/revb_delivery.patch``
     - ECO b on ``rtl/pdcp_delivery.sv``, ``rtl/pdcp_delivery_config.sv`` and
       ``rtl/pdcp_delivery_exception.sv``
   * - ``eco/revb_bench.patch``
     - the revision B cases, the model's flag and counter, and the scoreboard's
       order rule for ``ooo`` bearers in ``tb/``
   * - ``eco/revb_model.patch``
     - the flag in both copies in ``model/pdcp_pipeline.m``
   * - ``flow/eco_lane_ooo.tcl``, ``flow/eco_delivery_beyond.tcl``
     - the ECO scripts on the routed databases
   * - ``designs/pdcp_lane_revb.json``, ``designs/pdcp_delivery_revb.json``,
       ``designs/pdcp_top_revb.json``
     - the design descriptions of revision B, naming the patched copy
   * - ``signoff/pdcp_lane_revb.toml``, ``signoff/pdcp_delivery_revb.toml``,
       ``signoff/pdcp_top_revb.toml``
     - the sign-off configurations of revision B

``make revb-source`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/revb/``
and applies the RTL and bench patches there in order, and it fails if a patch
does not apply cleanly. ``make model`` runs revision A's models as before, and
``make model-revb`` applies the model patch to a copy of its own under
``build/revb_model/`` and runs the patched pipeline model. The revision B design descriptions name the files of that copy, so you
select revision B by the configuration you run, and revision A's build never
reads the copy. ``make signoff`` runs revision A as before and then
``make signoff-revb``, which builds the copy, runs each ECO script on revision
A's routed database of its partition, writes the partition's views, proves the
result equivalent to the patched RTL, assembles the top from its unchanged
revision A database with the revision B partitions and runs the three revision
B configurations. CI builds the copy as well and runs the lock, design and bench
checks of the revision B top configuration after those of revision A.

Each ECO script reads revision A's routed database of its partition, which
stays the ``[frozen]`` start, and writes only under ``build/revb/<level>/``
(database, DEF, netlist, parasitics and views). Revision A's route folders are
never written, so revision A's sign-off can be run again on its own databases.
New cells are RVT, and LVT where the repair after the ECO route needs it. No
SLVT cell is added. Revision A's netlists hold no SLVT cell, so the share stays
far below its limit of 28%, and the SLVT-share check runs on the revision B
netlists as well.

A patch applied to a copy was chosen over a parameter, a define or a generate
switch in ``rtl/``, because any of those edits revision A's source text. That
text is what synthesis reads, so a switch could change names or structure of
the revision A netlist, and it is also what the mutant draw comes from, so it
would move revision A's mutants and add branches to its coverage. With the copy,
revision A's design descriptions, sources, netlists and mutant draw are those
that passed sign-off. Revision B's draw comes from the copy. Because the draw
follows each expression's own text, it is expected to differ from revision A's
only in the patched expressions, whose mutants the revision B cases must catch.

Each revision B configuration includes its locked limits file and adds a
``[frozen]`` table that starts from revision A's routed DEF of that level.

.. list-table::
   :header-rows: 1

   * - Level
     - Kept unchanged
     - Goals of its own
   * - ``pdcp_lane``
     - ports, pins, pin order, outline, clock tree
     - ``cells_added`` at most 150, ``cells_moved`` at most 500
   * - ``pdcp_delivery``
     - ports, pins, pin order, outline, clock tree except the nine new sinks,
       listed with their reason
     - ``cells_added`` at most 150, ``cells_moved`` at most 500
   * - ``pdcp_top``
     - ports, netlist, placement, clock tree, pins, pin order, outline
     - none beyond the limits

The check's figures ``cells_added`` and ``cells_moved`` of each partition go into
the run records. The check counts only cells with signal pins, so filler, decap
and tap cells are in neither figure, and the budgets read on the figures as
they stand.

ECO scripts
-----------

Each script reads the revision A routed database of its partition and works in
the same way as the routed-layout hold repair of revision A.

1. Find the anchor registers and nets by name and pin, and stop with an error
   if one is missing or has another cell type.
2. Create the cells in RVT, connect them, and place each beside its anchor
   after removing only the filler cells under it. Logic cells take names that
   start with ``eco_revb``, and flip-flops take the names of their RTL
   registers (``u_exception.beyond_count[0]`` and so on), so that the
   equivalence proof matches them.
3. Stitch new flip-flops into their chain and connect their clock to the named
   leaf net.
4. Legalize with detailed placement, take the wires off every touched net,
   route those nets incrementally and fill the gaps again.
5. Extract, repair hold in the shift mode and then in the functional mode as
   in revision A, and write the database, DEF and netlist under
   ``build/revb/<level>/``.

Open questions
--------------

- The router's own functional ECO commands are untried here. The scripts
  therefore use plain database edits and the incremental route that the
  revision A hold repair already uses.
- The clear rules of ``BEYOND_WINDOW`` (count on read, flag by a write of bit 8),
  its revision bit and the flag-change procedure are the plan's choice and need
  firmware's agreement before the ECO is built.
- The timing of ECO a in this plan is an estimate from revision A's analysis.
  The routed ECO's timing is in the record Revision B ECO runs.
