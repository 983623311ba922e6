PDCP receive engine integration guide
=====================================

The engine (``pdcp_top``) runs the PDCP receive procedure of 3GPP TS 38.323 for
2,048 bearers. It takes 128-bit descriptors on two ingress legs and returns
every handle on two egress streams or on an exception stream. It is built in
ASAP7 at 850 MHz as a hardened top that holds four reorder lanes
(``pdcp_lane``) and one delivery partition (``pdcp_delivery``), each hardened
on its own, with 62 SRAM macros in the partitions.

This guide gives you what you need to place revision B of the engine in the
chip. What you see at the ports and in the registers is given in the
interface specification, and the structure and the budgets behind it in the
engine specification. Revision B is revision A's layout with two functional
ECOs made on the routed partitions. Its ports, pins, pin order, LEF and
outline are those of revision A. Where this guide gives a figure of revision
A, it says so.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Instances in the top
     - SRAM macros
     - Top metal layer
     - Cells placed at revision A's freeze
   * - ``pdcp_top``
     - the top itself
     - none of its own
     - M7
     - 16,982
   * - ``pdcp_lane``
     - ``u_lane0`` to ``u_lane3``
     - 13
     - M6
     - 52,420
   * - ``pdcp_delivery``
     - ``u_delivery``
     - 10
     - M6
     - 36,153

The lane is one design placed four times, so one lane layout and one set of
lane views serve all four instances.

Outline
-------

The die of every level starts at the origin, and its core lies 2.16 um inside
the die on every side. The figures are those of revision A's netlist freeze at
commit 3a3c3b5, and neither ECO changes them. The sign-off configurations hold
each die area as a goal.

.. list-table:: Die and core of each level
   :header-rows: 1

   * - Level
     - Die, width by height
     - Die area
     - Core, width by height
     - Core area
     - Goal on the die area
   * - ``pdcp_top``
     - 492.5 by 328.3 um
     - 161,691 um2
     - 488.2 by 324.0 um
     - 158,164 um2
     - 161,700 um2
   * - ``pdcp_lane``
     - 168.5 by 146.9 um
     - 24,746 um2
     - 164.2 by 142.6 um
     - 23,403 um2
     - 24,750 um2
   * - ``pdcp_delivery``
     - 117.5 by 129.6 um
     - 15,229 um2
     - 113.2 by 125.3 um
     - 14,180 um2
     - 15,230 um2

The top is a 3:2 rectangle whose long south edge abuts the packet processor.
Delivery stands at the south end of a centre column, above a strip of the
top's port registers under the pins. The top's steering and configuration
logic fills the column north of delivery. ``u_lane0`` (north) and ``u_lane1``
(south) stand west of the column. ``u_lane2`` and ``u_lane3`` stand east of it,
mirrored (MY), so that every partition faces its pins to the column. The
channels are 8.21 um wide beside delivery and 10.03 um between the lanes, which
puts the centres of all five partitions a whole number of M7 strap pitches
apart.

The partitions route up to M6. The top adds M7, which runs north to south over
the partitions and carries no buffer there. At the freeze the routed
utilization was 73.8% in the top, 68.3% in the lane and 65.7% in delivery.

Pins and pin order
------------------

The top's signal pins lie on M5 along the north and south edges and on M4
along the west and east edges.

.. list-table:: Pins of ``pdcp_top``
   :header-rows: 1

   * - Edge
     - Ports
     - Order
   * - south
     - all five streams, 650 pins
     - ``egr_0``, ``ing_a``, ``exc``, ``ing_b``, ``egr_1`` from west to east.
       In each group ``valid`` and ``ready`` come first, then the data bits
       from bit 0 up.
   * - north
     - ``clk``, ``rst_n``, ``tb_clk``, ``tb_rst_n``
     - in that order from west to east, within 10 um of the middle of the edge
   * - west
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[101]``, ``scan_mode``
     - in that order from south to north
   * - east
     - ``scan_out[0]`` to ``scan_out[101]``
     - from south to north

The south pins form one stretch of about 195 um centred on the edge, about
0.288 um apart with 2 um between groups, in the packet processor's order.

The partitions' pins face the centre column. You need their order only if you
open the top, since the top is delivered routed.

.. list-table:: Pins of the partitions
   :header-rows: 1

   * - Partition
     - Edge
     - Groups in order
   * - ``pdcp_lane``
     - east, M4
     - ``rel_``, ``tmr_``, then ``init_done``, ``clk``, ``rst_n`` and the scan
       ports, then ``in_``, from south to north. Lanes 2 and 3 are mirrored in
       the top, so this edge faces west there.
   * - ``pdcp_delivery``
     - west, M4
     - ``rel1_`` and ``tmr1_``, from south to north
   * - ``pdcp_delivery``
     - east, M4
     - ``rel3_`` and ``tmr3_``, from south to north
   * - ``pdcp_delivery``
     - north, M5
     - ``rel0_``, ``tmr0_``, then ``cfg_``, ``tick``, ``clk``, ``rst_n``, the
       scan ports and ``init_done``, then ``tmr2_`` and ``rel2_``, from west to
       east
   * - ``pdcp_delivery``
     - south, M5
     - ``egr0_``, ``exc_``, ``egr1_``, from west to east

These tables give the order that the floorplan asks for. The order you
integrate against is the one read back from the routed layout, which the
hand-off set carries for every level (see Hand-off set).

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock port
     - Functional mode
     - Scan shift
     - Reaches
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns (100 MHz)
     - every register of every level except the time base
   * - ``tb_clk``
     - 8.0 ns (125 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)
     - the time-base divider in the top and the top's scan chain 7

Every level is timed with 35 ps of setup and 8 ps of hold uncertainty and 5%
OCV, for setup at the slow corner (SS, 0.63 V, 100 C) and for hold at the slow
and fast corners. The only signal from ``tb_clk`` to ``clk`` is the
microsecond tick, a level one ``tb_clk`` cycle wide. It passes the two-flop
synchronizer ``u_tick.u_sync`` and an edge detector. The constraints bound
its path to one ``clk`` period and drop its hold check.

Inside the top, the clock port feeds the top's own tree and a spine of buffers
to each partition's clock pin. Each spine is sized so that the partition's
registers are clocked with the top's registers, which is where the
partitions' port budgets count from. At revision A's freeze the flat analysis
found every partition's registers within 5.8 ps of the top's at SS and within
20.8 ps at FF.

.. list-table:: Clock tree of each level at revision A's sign-off, SS
   :header-rows: 1

   * - Level
     - Clock latency
     - Clock skew
   * - ``pdcp_top``
     - 531.2 ps
     - 20.2 ps
   * - ``pdcp_lane``
     - 308.4 ps
     - 23.2 ps
   * - ``pdcp_delivery``
     - 244.0 ps
     - 18.8 ps

Neither ECO adds a clock buffer. Delivery's nine new flip-flops join two
existing clock leaves, named under Cells added and moved by the ECOs.

.. list-table:: Modes and control inputs
   :header-rows: 1

   * - Input
     - Functional mode
     - Scan shift
   * - ``scan_mode``
     - low
     - high, which bypasses every reset synchronizer and opens the test enable
       of every clock gate
   * - ``scan_en``
     - low
     - high while the chains shift, and low across each capture edge, timed
       against ``clk`` as the window below gives
   * - ``rst_n``
     - asserts asynchronously and is released through the reset
       synchronizers, so hold it low across two rising edges of ``clk``
     - driven as a synchronous input, and low across one rising edge it clears
       every ``clk`` register
   * - ``tb_rst_n``
     - asserts asynchronously and is released through its synchronizer
     - driven as a synchronous input, timed against ``tb_clk``

Every reset synchronizer is two flip-flops that clear at once when their reset
falls and release two clock edges after it rises. Registers take a synchronous
reset from a synchronizer, because the kit's scan flip-flops have no
asynchronous reset. The top passes ``rst_n`` to every partition, and each
partition synchronizes it inside its own layout.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Instance
     - Level
     - Clock
     - Releases
   * - ``u_reset_sync``
     - ``pdcp_top``
     - ``clk``
     - the top's core registers
   * - ``u_port_reset_sync``
     - ``pdcp_top``
     - ``clk``
     - the port handshakes
   * - ``u_tb_reset_sync``
     - ``pdcp_top``
     - ``tb_clk``
     - the time base
   * - ``u_reset_sync``
     - each ``pdcp_lane``
     - ``clk``
     - the lane
   * - ``u_reset_sync``
     - ``pdcp_delivery``
     - ``clk``
     - delivery

During a ``rst_n`` reset the valid and ready outputs fall at once. Both
ingress readies stay low while every partition clears its memories, and rise
at the edge that the interface specification gives under Stalls. The first
transfer can take place in the cycle after ``ing_a_ready`` rises.

The top has 102 scan chains of at most 600 flip-flops each. Chains 0 to 7 are
the top's own, and chain 7 is in the ``tb_clk`` domain. Lane ``k`` takes
chains ``8 + 20k`` to ``27 + 20k`` and delivery takes chains 88 to 101. In
revision B the longest chain is delivery's chain 9, which is the top's chain
97, at 514 flip-flops. The lane's chains hold at most 467 and the top's own at
most 376.

In scan shift ``scan_en`` is timed as a data input against ``clk``, with the
budget of the other tester inputs. It reaches the SE pin of every scan
flip-flop of every level through a buffer tree in each level, also the pins
of chain 7, which ``tb_clk`` clocks. Each change of ``scan_en``, its fall
ahead of a capture edge and its rise after it, must therefore reach the top's
port inside the window of the table, counted like the port budgets from the
mean clock arrival at the top's registers. The top's timing views carry the
setup and hold checks of ``scan_en`` against ``clk``.

.. list-table:: Window of ``scan_en`` at the top's port around a rising edge of ``clk``
   :header-rows: 1

   * - Limit
     - Budget
     - Worst slack of revision A
     - What the engine needs
   * - settled before the edge
     - 6,000 ps, from the 4,000 ps outside of the 10 ns period
     - 3,985.1 ps at SS, on an SE pin in ``u_delivery``
     - 2,014.9 ps before the edge
   * - held after the edge
     - 0 ps
     - 60.2 ps at FF, on an SE pin of the top's own
     - none, since the change may come 60.2 ps before the edge

The slacks are the worst over all 46,991 SE pins in the flat analysis of
revision A's whole engine in shift mode (``make flat-timing-top``), on the
sign-off extraction of the whole run of commit 3a3c3b5. Revision B's engine,
with the nine flip-flops of ECO b on the same tree, keeps all 47,000 SE pins
timed with 3,969.6 ps of setup at SS and 59.9 ps of hold at FF in the same
run. You meet the window when ``scan_en`` changes no earlier than a rising
edge of ``clk`` and settles 6.0 ns before the next one. Of those 6.0 ns the
engine itself uses 2.03 ns.

Port budgets
------------

The budgets below are the outside delays of the top's constraints and
sign-off configuration. They count from the mean clock arrival at the top's
registers, and every minimum delay is 0 ps. The constraints drive every
input from a ``BUFx2_ASAP7_75t_R`` and load every output with 5 fF.

.. list-table:: Functional budgets of ``pdcp_top``, ``clk`` period 1,176 ps
   :header-rows: 1

   * - Ports
     - Direction
     - Outside delay, maximum
   * - ``ing_a_valid``, ``ing_a_data``, ``ing_b_valid``, ``ing_b_data``
     - in
     - 420 ps
   * - ``ing_a_ready``, ``ing_b_ready``
     - out
     - 450 ps
   * - ``egr_0_valid``, ``egr_0_data``, ``egr_1_valid``, ``egr_1_data``
     - out
     - 450 ps
   * - ``egr_0_ready``, ``egr_1_ready``
     - in
     - 420 ps
   * - ``exc_valid``, ``exc_data``
     - out
     - 600 ps
   * - ``exc_ready``
     - in
     - 420 ps
   * - ``scan_in``, all bits but 7
     - in
     - 420 ps
   * - ``scan_in[7]``
     - in
     - 420 ps against ``tb_clk``
   * - ``scan_out``, all bits but 7
     - out
     - 100 ps
   * - ``scan_out[7]``
     - out
     - 100 ps against ``tb_clk``
   * - ``rst_n``, ``tb_rst_n``
     - in
     - none, since the path to the synchronizers' clear pins is bounded to
       1,176 ps without clock latency and has no hold check

The exception stream has more time outside because it is forwarded to the
control processor. The scan outputs keep a short bound in functional mode,
where nothing reads them, so that they stay timed.

In scan shift every port of the top has 4,000 ps outside, 40% of the 10 ns
period, with ``rst_n`` timed as a synchronous input. ``tb_rst_n``,
``scan_in[7]`` and ``scan_out[7]`` are timed against ``tb_clk`` and every
other port against ``clk``.

Inside the top every partition port is registered on the partition's side.
Each partition is timed with 705.6 ps outside every data and scan port, 60% of
the period, so that a path through a port uses at most 470.4 ps inside the
partition. Two partitions joined across the top therefore leave 235.2 ps for
the top's wire and repeaters. In scan shift a partition port has 6,000 ps
outside. A partition's ``rst_n`` is bounded to 1,176 ps to its synchronizer,
as at the top.

Power grid and IR drop
----------------------

The engine has one voltage domain with the nets ``VDD`` and ``VSS``. A
partition's supply pins are its M6 straps. The top's supply pins are its M7
straps, which cover the whole die and cross the partitions' M6 straps. A VDD
and VSS pair of M7 straps lies 0.512 um either side of every partition's
vertical centre line.

.. list-table:: Supply grid
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Spacing
     - Pitch
     - Levels
   * - M1, M2
     - rails along the cell rows
     - 0.018 um
     - none
     - 0.54 um
     - all
   * - M5
     - straps
     - 0.12 um
     - 0.072 um
     - 2.7 um
     - all
   * - M5
     - straps of each SRAM, the first 1.0 um from its west edge
     - 0.12 um
     - 0.072 um
     - 2.7 um
     - lane and delivery
   * - M6
     - straps, a partition's supply pins
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - all
   * - M7
     - straps, the top's supply pins
     - 0.544 um
     - 0.48 um
     - 10.8 um
     - top

Static IR drop is limited to 3% of the supply on each rail, shared as 1.5%
inside each partition and 1.5% in the top's grid down to the partitions' pins,
because the two drops add. The analysis feeds the top at its M7 pins. For the
IR analysis each ``fakeram_256x128`` counts 2.0 mW, each
``fakeregfile_128x64`` 1.0 mW and each ``fakeregfile_64x64`` 0.8 mW.

The measured figures of revision A come from the whole ``make signoff`` of
commit 3a3c3b5, revision A's netlist freeze, as the record Sign-off runs gives
them in its Figures table and under The project's own checks.

.. list-table:: IR drop of revision A, commit 3a3c3b5
   :header-rows: 1

   * - Share
     - Limit
     - Sign-off
     - The project's own check
   * - inside ``pdcp_lane``
     - 1.5%
     - 0.65%
     - pass
   * - inside ``pdcp_delivery``
     - 1.5%
     - 0.40%
     - pass
   * - the top's grid
     - 1.5%
     - 1.05% on each rail
     - 0.23% in the top's grid, and 1.04% down to a partition's cells

Sign-off reported 400.54 mW for the top, 81.45 mW for the lane and 69.18 mW
for delivery in the same run. Revision B keeps revision A's grid. Its own IR
drop and power are those of revision B's sign-off, in the Figures table of the
record Sign-off runs.

Hardened partitions and their views
-----------------------------------

Each partition is routed to GDS on its own, and its views are written from the
routed layout. The top is placed and routed against these views, and its GDS
merges the partitions' GDS.

.. list-table:: Views of a partition
   :header-rows: 1

   * - View
     - Revision A
     - Revision B
   * - LEF
     - ``build/PART/views/PART.lef``
     - ``build/revb/PART/views/PART.lef``
   * - Liberty, slow, typical and fast
     - ``build/PART/views/PART_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``build/revb/PART/views/PART_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - GDS
     - ``build/PART/views/PART.gds``
     - ``build/revb/PART/PART.gds``
   * - netlist
     - ``build/PART/views/PART.v``
     - ``build/revb/PART/views/PART.v``
   * - SPEF
     - ``build/PART/views/PART.spef``
     - ``build/revb/PART/views/PART.spef``
   * - SDC of the routed layout
     - ``build/PART/views/PART.sdc``
     - ``build/revb/PART/views/PART.sdc``

``PART`` is ``pdcp_lane`` or ``pdcp_delivery``. The LEF is an abstract whose
obstructions cover the layers that the partition uses. Each Liberty view is a
timing model of the routed partition at one corner, written in a session with
only that corner loaded, with the built clock tree and the final extraction.
It is written from the functional constraints without driving cells, so that
no arc counts the port's driver. The checks on ``rst_n`` are marked as
recovery and removal, so that the top times its asynchronous reset as a reset
and not as data. The revision B views are written the same way from the
patched layout, and the ECO target fails unless the revision B LEF equals the
one written from revision A's database.

The SRAM macros have a typical view only. Their arcs are derated by 10%, and
every slack through them is an estimate.

Hand-off set
------------

``make handoff`` writes the hand-off set of each revision and each level into
``build/handoff/<revision>/<level>/``. For each it writes the GDS, the LEF,
the Liberty views at the slow, typical and fast corners, the netlist, the SPEF,
a stand-alone SDC of each mode and corner and the as-built pin order, which it
reads from the routed layout. The LEFs and pin orders are committed under ``handoff/``,
each level's sign-off run checks them against the rebuilt ones, and
``handoff/checksums.txt`` lists the size and SHA-256 of every other view. You
take the pin order of the top from there rather than from the tables of this
guide. Revision B's top carries revision A's DEF, netlist, SPEF and pin order,
with a GDS that merges revision B's partitions and timing views that read
revision B's partition views.

Hand-off constraints
--------------------

Read the SDCs in ``build/handoff/<revision>/<level>/`` when you time a routed
level in your own flow, with the netlist and SPEF from the same folder. There
is one SDC for each mode and corner, ``<level>_<mode>_<corner>.sdc``, and
you read the one of the corner that your session loads. The SDCs in
``constraints/`` are the project's own, for its layout flow and sign-off on
this machine. They take every port budget from the mean clock arrival at the
level's registers, which a procedure of the sign-off command measures while
the SDC is read, so they can't be read elsewhere.

.. list-table:: Which SDC to read
   :header-rows: 1

   * - Task
     - SDC
   * - Timing a routed level, or its hand-off netlist, at the slow corner
       (SS) in your chip's flow
     - ``build/handoff/<revision>/<level>/<level>_func_slow.sdc`` and
       ``<level>_shift_slow.sdc``
   * - The same at the typical corner (TT)
     - ``<level>_func_typical.sdc`` and ``<level>_shift_typical.sdc``
   * - The same at the fast corner (FF)
     - ``<level>_func_fast.sdc`` and ``<level>_shift_fast.sdc``
   * - Rebuilding the layout or signing it off with this project
     - ``constraints/<level>_func.sdc`` and ``<level>_shift.sdc``

A hand-off SDC is the project's SDC of that mode with the budgets fixed on the
routed layout at one corner. Each clock's budgets count from the clock pin of
one register, the one whose clock arrives nearest the mean of all registers
at that corner. Every corner's clock tree has its own delays and so its own
mean, so the reference pin differs from corner to corner. At the revision A
lane it is ``u_context.ctx_ooo[6]$_SDFFE_PP0P_/CLK`` at the slow corner,
``u_context.ctx_rp[416]$_SDFFE_PP0P_/CLK`` at the typical corner and
``u_context.ctx_deliv[363]$_SDFFE_PP0P_/CLK`` at the fast corner. The title
line names the corner, and a comment above the reference pin gives its offset
from the mean, which at commit f0ae73d was never more than 0.02 ps. The SDC
also sets every clock as propagated, because the budgets assume the clock
tree as routed. Its header names the commit, the routed database and the
extraction that it was written from. Revision B's top SDCs are written on
revision A's routed top with revision B's partition views.

Note that a file read at another corner than its own can keep the worst
slacks and still move single port slacks. A port's slack depends on the clock
path that the reference register shares with the port's own register,
because the timer credits the common path back (clock reconvergence
pessimism). Read at the slow corner, the lane's typical file gave the same
worst setup and hold as the slow file but port slacks up to 25.06 ps apart.

``make handoff`` writes each hand-off SDC in a timing session with only its
corner loaded, as sign-off times each mode and corner, on the routed layout
and the layout flow's final extraction. It keeps the SDC only after a fresh
session at the same corner has read it alone, without a warning, and found
the same worst setup and hold slack and the same worst slack at every port as
the project's SDC in such a session on the same layout, within 0.5 ps. At
commit f0ae73d every one of them agreed to 0.00 ps. The document Tools
describes this check under Hand-off SDCs.

Sign-off extracts the layout again, and its extraction moves the mean and so
the register nearest it. In a sign-off timing run of revision A's lane at
commit f0ae73d the budgets counted from other registers than the hand-off
SDCs' at all three corners, and its worst setup at the slow corner was
42.09 ps against 29.91 ps on the flow's extraction. Timed on sign-off's
extraction with the flow's libraries, one corner a session, the hand-off
functional SDCs gave the same worst setup and hold as the project's SDC to
within 0.36 ps (the typical corner), but single ports differed by up to
25.23 ps (the slow corner). Keep that margin when you compare port slacks
with sign-off's. The other levels and the shift mode were not measured on
sign-off's extraction.

The ports keep the project's driving cell (``BUFx2_ASAP7_75t_R``) and 5 fF
load, so replace them with your chip's where these differ.

Changes from revision A to revision B
-------------------------------------

Revision B adds two functional ECOs, made as scripts on revision A's routed
partitions. The Revision B ECO plan gives the patches, the cell budgets and
the placement of the new cells, and the interface specification gives the
behaviour in its sections marked revision B.

.. list-table:: What changes
   :header-rows: 1

   * - Level
     - ECO
     - Change
   * - ``pdcp_lane``
     - a
     - Out-of-order delivery. A PDU of a bearer whose ``ooo`` flag
       (``BEARER_CFG`` bit 3) is set, and which revision A would park, is
       delivered at once. The lane's release engine later clears its mark
       without a delivery.
   * - ``pdcp_delivery``
     - b
     - A sticky flag and an 8-bit saturating count of the PDUs sent to the
       slow path as ``beyond_window``, read and cleared through
       ``BEYOND_WINDOW`` (space 3, reg 0). Bit 9 of that register reads 1, so
       firmware can tell revision B from revision A.
   * - ``pdcp_top``
     - none
     - The top's own layout is the same in both revisions.

.. list-table:: What stays
   :header-rows: 1

   * - Item
     - Revision B against revision A
   * - ports and pins of every level
     - unchanged, and no partition gains a port
   * - pin order
     - unchanged
   * - LEF of each partition
     - equal to revision A's
   * - outline of every level
     - unchanged
   * - SRAM macros and power grid
     - unchanged
   * - clock buffers
     - unchanged, with nine new sinks on two leaves of delivery
   * - scan chains
     - unchanged, except delivery's chain 9 (the top's chain 97), which grows
       from 505 to 514 flip-flops

ECO a's new cells in the lane are LVT, and ECO b's in delivery RVT, with LVT
where repair after the ECO route needs it. No SLVT cell is added.

Cells added and moved by the ECOs
---------------------------------

Both ECOs ran on the frozen layouts of commit 3a3c3b5. The counts take only
cells with signal pins, so filler, tap and decap cells are in neither figure.
Each partition may take at most 150 added and 500 moved cells.

.. list-table:: Cells added and moved
   :header-rows: 1

   * - Partition
     - ECO
     - Cells added
     - Flip-flops among them
     - Cells moved
   * - ``pdcp_lane``
     - a
     - 26
     - 0
     - 10
   * - ``pdcp_delivery``
     - b
     - 83
     - 9
     - 2
   * - ``pdcp_top``
     - none
     - 0
     - 0
     - 0

The lane's 26 cells are the edit, and its repair moved 10 cells of revision
A. Of delivery's 83, 78 are the edit and 5 were added by repair. The
lane's cells are in each of the four lane instances, since they share one
layout. ECO a adds no flip-flop, so the lane keeps its clock leaves and scan
chains.

In delivery the nine new flip-flops are ``u_exception.beyond_count[0]`` to
``u_exception.beyond_count[7]`` and ``u_exception.beyond_seen``. Count bits 0
to 4 hang on the leaf of ``clkbuf_leaf_127_clk``, and bits 5 to 7 and the flag
on the leaf of ``clkbuf_leaf_125_clk``. They are stitched into delivery's
chain 9 between ``u_exception.last[0]`` and ``u_exception.last[2]``, in the
order count bit 0 to 7 and then the flag, and the chain now holds 514
flip-flops.

.. list-table:: Worst slack of the partitions, sign-off, commit 3a3c3b5
   :header-rows: 1

   * - Partition
     - Setup at SS, A
     - Setup at SS, B
     - Hold at FF, A
     - Hold at FF, B
   * - ``pdcp_lane``
     - +52.5 ps
     - +31.8 ps
     - +8.7 ps
     - +8.7 ps
   * - ``pdcp_delivery``
     - +45.1 ps
     - +27.3 ps
     - +3.9 ps
     - +3.8 ps

The timing views of revision B carry these changes to the top. The top's
figures and every other figure of revision B's sign-off are in the Figures
table of the record Sign-off runs.

Rebuilding the views
--------------------

Every layout stage is keyed by the content of its inputs, so a target runs a
stage again only when one of them has changed. The record Revision A netlist
freeze lists the routed databases of commit 3a3c3b5 with their checksums, and
revision B starts from exactly those databases.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - What it builds
   * - ``make route-lane``, ``make route-delivery``
     - revision A's routed partition with its database, DEF, netlist and GDS
   * - ``make abstract-lane``, ``make abstract-delivery``
     - revision A's views of a partition
   * - ``make route-top``
     - revision A's partitions and their views, then the routed top with the
       partitions' GDS merged in
   * - ``make revb-sources``
     - revision B's RTL, bench and model as a patched copy under
       ``build/revb/``, leaving revision A's sources unchanged
   * - ``make eco-lane``, ``make eco-delivery``
     - the ECO on a copy of revision A's routed partition, then revision B's
       GDS, LEF and timing views of that partition, with the check that its LEF
       equals revision A's. Run it after ``make route-lane route-delivery``.
   * - ``make eco-timing-lane``, ``make eco-timing-delivery``
     - setup and hold of both revisions at SS and FF in both modes
   * - ``make eco-equiv-lane``, ``make eco-equiv-delivery``
     - the proofs that the ECO netlist equals the synthesis of the patched RTL
       register by register, and the patched RTL itself
   * - ``make synth-revb``
     - the synthesis of revision B's RTL, which sign-off's equivalence check
       compares with each ECO netlist
   * - ``make revb-top``
     - revision B's top, which is revision A's routed top read with revision
       B's partition abstracts and written as its own DEF and database, with
       a GDS that merges revision B's partitions
   * - ``make handoff``
     - the hand-off set of every revision and level
   * - ``make signoff``
     - both revisions from synthesis to GDS, the sign-off of each level of
       each revision in both modes, and the project's own checks

The ECO targets write only under ``build/revb/<level>/`` and only read
revision A's route folders, so revision A stays as frozen.

Known limits
------------

- The egress and exception readies drive the enables of the top's output
  registers directly. The top's worst setup path at revision A's sign-off,
  +49.6 ps at SS, runs from ``egr_1_ready``, so hold your chip to the 420 ps
  budget of the readies.
- A flat analysis of the whole engine takes the port budgets from a register
  near the mean arrival of every register in the engine, not the top's own.
  At revision A's freeze it kept only +2.1 ps of hold at FF, on the path from
  ``u_egr_1.out_data[57]`` to ``egr_1_data[57]``, while the top's own sign-off
  kept +19.1 ps. Time the ports with your chip's real budgets.
- The layout flow accepts the kit's SRAM cells (``fake*``) as empty cells in
  the merged GDS. Check that your chip's GDS merge handles them.
- Sign-off judges DRC on the windows that each run samples.
