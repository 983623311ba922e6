Clock tree and routing of the partitions
========================================

The lane and delivery were taken from their placements through the clock
tree, timing repair on the built tree, a global route, a detailed route and
filler cells, each run on four threads. The lane is the netlist with
RX_DELIV and t-Reordering in their own timer stage, with 44,167 cells and
9,223 registers at synthesis, and delivery is its first netlist.

``make route-lane`` and ``make route-delivery`` run all of it, and ``make
cts-lane`` and ``make grt-lane`` (and the same for delivery) stop after the
tree or the global route. A stage runs again only when its inputs or an
earlier stage change. A whole level takes about a minute and a half from its
placement. The route target fails unless the final layout meets setup and
hold in both modes at both corners, with no design rule or antenna
violation.

Timing is read at the slow corner (SS) and the fast corner (FF) with 5% OCV,
35 ps of setup and 8 ps of hold uncertainty. Up to the global route the wires
are estimated. The final figures come from an extraction of the routed
layout that is read into each corner on its own.

Flow after placement
--------------------

Before the tree is built, the SRAMs' clock pins are taken off the clock net,
and clock wires are priced on M5. The tree is limited to 30 ps of skew. After
the tree, each SRAM clock pin gets a buffer of its own outside the macro's
pin edge, driven from the net above the nearest leaf buffer, so that the
SRAMs hang on the register tree. Delivery's clock gate is part of the tree, and its branch is
balanced with the rest.

The functional constraints are then read again with the tree built, so that
the port delays count from the registers' mean clock arrival. Setup and hold
are repaired at both corners with a hold margin of 10 ps. A second session
reads the shift constraints and repairs hold in shift mode as well.

The global route starts with M5 blockages over the SRAM pin columns. Setup
and hold are repaired once more on the global routes, and antennas after
that. The global route qualifies for detailed routing only without overflow
and with a setup WNS at SS of -12 ps or better (``PNR_ROUTE_FLOOR``). After the detailed
route, filler and decap cells are placed, the blockages are removed, and the
final database, DEF, netlist, reports and picture are written.

.. list-table:: Outputs of a routed level
   :header-rows: 1

   * - File
     - Contents
   * - ``build/LEVEL/route/LEVEL.odb``, ``LEVEL.def``
     - final layout with fillers
   * - ``build/LEVEL/route/LEVEL.v``
     - final netlist without tap, filler and decap cells
   * - ``build/LEVEL/route/LEVEL.sdc``
     - functional constraints as the flow holds them after the tree
   * - ``build/LEVEL/route/summary.txt``
     - slack, clock and routing figures of each stage
   * - ``build/LEVEL/route/STAGE_*.rpt``
     - worst paths, clock skew and latency of each stage
   * - ``runs/LEVEL_route.png``
     - clock wires over the cell density

Slack by stage
--------------

No setup or hold endpoint fails at any stage after the repair on the tree.
Hold before that repair is the tree as built.

.. list-table:: Setup and hold WNS and TNS in ps
   :header-rows: 1

   * - Level
     - Stage
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``pdcp_lane``
     - tree as built
     - 24.9 (TNS 0)
     - 263.0 (TNS 0)
     - -56.9 (TNS -1,022)
     - -34.4 (TNS -1,164)
   * - ``pdcp_lane``
     - repair on the tree
     - 11.6
     - 263.0
     - 31.9
     - 10.0
   * - ``pdcp_lane``
     - global route
     - 27.4
     - 274.2
     - 38.2
     - 12.4
   * - ``pdcp_lane``
     - final, extracted
     - 45.4
     - 282.3
     - 36.7
     - 11.0
   * - ``pdcp_delivery``
     - tree as built
     - 37.8 (TNS 0)
     - 201.7 (TNS 0)
     - -27.4 (TNS -1,791)
     - -18.1 (TNS -5,848)
   * - ``pdcp_delivery``
     - repair on the tree
     - 13.4
     - 226.5
     - 26.7
     - 10.0
   * - ``pdcp_delivery``
     - global route
     - 41.2
     - 222.1
     - 32.3
     - 10.1
   * - ``pdcp_delivery``
     - final, extracted
     - 53.5
     - 233.8
     - 28.4
     - 8.0

TNS is 0 wherever it is not given. In shift mode the final hold WNS is
36.7 ps (SS) and 6.8 ps (FF) in the lane, and 32.3 ps and 9.9 ps in
delivery. Shift mode is repaired once, after the tree, and the lane's
narrowest shift paths run from the inputs ``scan_in[1]`` and ``scan_in[3]``
into ``u_output.rel_data`` at FF.

The worst setup paths of the final lane run within the pipeline, from
``u_pipe.c_reord[1]`` to the timer stage's ``u_pipe.t_lim[6]`` at 45.4 ps,
and from ``u_pipe.s6[2]`` into the context table at 54.1 ps. Delivery's worst run
from the timers' ``stop_ctx_q`` registers to ``ready_q`` at 53.5 ps. Next
come the paths from the port ``exc_ready``, which enables the exception
queue's ``hold_data`` registers directly, at 59.6 ps with the port's
705.6 ps outside. The worst functional hold paths at FF, 8.0 to 11.6 ps, are
inputs into their port registers and short register-to-register paths.

Clock trees
-----------

.. list-table:: Clock trees
   :header-rows: 1

   * - Figure
     - ``pdcp_lane``
     - ``pdcp_delivery``
   * - Sinks at the tree builder
     - 9,223
     - 7,062
   * - SRAM clock pins, each on its own buffer
     - 22
     - 19
   * - Tree buffers, leaves, depth
     - 260, 228, 5
     - 399, 373, 5 to 6
   * - Insertion delay and skew as built
     - 274.2 to 280.1 ps, 5.9 ps
     - 263.5 to 273.0 ps, 9.6 ps
   * - Largest slew at a register
     - 37.9 ps
     - 37.4 ps
   * - Final latency at SS, early to late, SRAMs included
     - 230.7 to 308.0 ps
     - 218.3 to 287.3 ps
   * - Final latency at FF, early to late, SRAMs included
     - 129.4 to 183.7 ps
     - 122.0 to 164.1 ps
   * - Final setup and hold skew at SS
     - 85.5 ps, -71.2 ps
     - 112.5 ps, -62.2 ps
   * - Hold buffers
     - 1,408
     - 2,012

The insertion delay and skew as built are the tree builder's own figures on
the registers. The final figures are the timer's, with the early and late
derates, and they include the SRAM clock pins, where the largest skews are.
Taken midway between early and late, the lane's SRAM clocks arrive 1 to
23 ps after the registers' mean of 261.9 ps at SS, and delivery's 14 to
21 ps after a mean of 244.7 ps. An SRAM buffer loads 25 fF at one pin and
takes 80 to 90 ps at SS, where a leaf buffer takes 50 to 60 ps. Delivery's
setup skew of 112 ps is the clock gate's own check, since the gate stands a
level above the leaves. The registers behind the gate are clocked with the
rest.

Routing
-------

.. list-table:: Global and detailed route
   :header-rows: 1

   * - Figure
     - ``pdcp_lane``
     - ``pdcp_delivery``
   * - Global-route overflow
     - 0
     - 0
   * - Gcell edges over the derated capacity, with free tracks
     - 26
     - 4
   * - Antenna violations after global route and at the end
     - 0, 0
     - 0, 0
   * - Violations left by the detailed route
     - 0
     - 0
   * - Violations in the final design rule check
     - 0
     - 0
   * - Rounds of the detailed route to no violation
     - 6, from 5,644
     - 6, from 3,119
   * - Standard-cell area after placement and after routing
     - 7,630 to 7,877 um2
     - 5,156 to 5,407 um2
   * - Utilization with the macros
     - 67%
     - 66%
   * - Run time of tree, global route, detailed route, final
     - 36, 18, 19, 12 s
     - 25, 16, 15, 10 s

The area counts every standard cell but fillers and decaps, with the taps,
the tree and the hold buffers.

Sign-off readings
-----------------

The sign-off command's slack, electrical and clock checks were run on each
final DEF, with its own extraction, at SS, TT and FF in both modes. It reads
the lane's shift-mode hold at FF as 8.7 ps, where the flow's own extraction
read 6.8 ps.

For a while the lane's timer stage also capped its run at RP + 128. That
netlist, 44,023 cells, routed the same way to no violation at a final setup
WNS of 44.5 ps and a hold WNS of 11.3 ps at FF, and 3.4 ps in shift mode,
which the sign-off command read as 7.8 ps. The cap was taken out again, and
the netlist above is the lane without it. Delivery's
clock checks read its layout before the last change of the hold margin and of
the SRAM buffers' side, which left the tree as it was built.

.. list-table:: Sign-off slack, electrical and clock checks
   :header-rows: 1

   * - Figure
     - ``pdcp_lane``
     - ``pdcp_delivery``
   * - Slack items, electrical items, clock items passed
     - 45 of 45, 13 of 13, 10 of 10
     - 45 of 45, 13 of 13, 10 of 10
   * - Setup slack at SS, TT, FF
     - 54.4, 234.2, 289.8 ps
     - 67.2, 180.7, 236.4 ps
   * - Hold slack at SS, TT, FF, both modes
     - 36.7, 22.0, 8.7 ps
     - 25.9, 13.3, 7.0 ps
   * - Mean clock arrival at SS
     - 261.5 ps
     - 245.6 ps
   * - Clock skew, port skew
     - 29.0 ps, 18.0 ps
     - 13.7 ps, 7.5 ps
   * - Clock slew
     - 28.4 ps
     - 26.0 ps

The first reading of delivery failed the removal of ``rst_n`` at its reset
synchronizer in shift mode, which is why the flow now repairs shift mode too.

The lane's detailed route
-------------------------

The first detailed route of the lane, on the netlist before the timer stage,
did not close. It stopped with 1,072
violations after five rounds in which the count no longer fell, and left
nets unrouted. Of these, 904 were on M4 and 113 on M5, and all lay on
three vertical lines, the pin columns of the state regfiles
``g_state[0].g_half[1]``, ``g_state[1].g_half[1]`` and
``g_state[3].g_half[1]``. The router had taken their pins up by stacked vias
onto the single M5 track along each macro's edge, where the vias of
neighbouring pins shorted. The fourth regfile of that orientation,
``g_state[2].g_half[1]``, routed clean, and an M5 supply strap happened to
cover its pin column.

The global route now starts with an M5 blockage 120 nm wide over each SRAM
pin column, so that every pin leaves on M4 into the logic. That lane then
routed to no violations in 16 to 24 s, at a final setup WNS of 30.6 ps, and
the lanes with the timer stage in 17 to 19 s. The blockages cross
the supply straps, which the design rule check reads as shorts, so the final
step removes them before the check and the DEF.

Other problems found
--------------------

.. list-table::
   :header-rows: 1

   * - Problem
     - Cause
     - Change
   * - Delivery's first tree: hold WNS -65.8 ps before repair, setup skew
       134 ps, 1,608 hold buffers
     - the SRAM clock pins, hung straight on the nearest leaf net, slowed
       that leaf's registers by about 80 ps
     - a buffer for each SRAM clock pin, from the net above the leaf:
       hold WNS -27.2 ps before repair, 1,308 hold buffers
   * - A lane SRAM buffer took 91 ps at SS
     - the buffer copied the nearest leaf's cell, at times a BUFx24
     - the tree's most common leaf cell, BUFx16f in the lane and BUFx8 in
       delivery, which took 85 ps at that pin, a small gain
   * - Removal of ``rst_n`` at delivery's reset synchronizer, -60.5 ps (SS)
       and -36.8 ps (FF) in shift mode, at a sign-off run of the slack
     - the functional constraints drop the hold check of ``rst_n``, and the
       flow repaired in functional mode only
     - hold repair in shift mode after the tree, 20 to 34 buffers in
       delivery and 36 to 59 in the lane: 45 of 45 slack items pass
   * - Delivery's final hold WNS 2.5 ps at FF, from ``scan_in[11]``, with a
       hold margin of 6 ps
     - the repair's margin is read on estimated wires, and the extraction
       took up to 7 ps off it
     - a hold margin of 10 ps: 8.0 ps at FF, for about 160 more hold buffers

Not yet checked
---------------

Only the sign-off command's slack, electrical and clock checks were run on
the routed layouts. Its placement, routing, antenna, grid and drop checks
are not run, and neither are DRC and LVS with the kit's decks, since the GDS
is not written. The equivalence of the routed netlists with their RTL and
the scan flush and reset checks of the routed netlists are not run either. The partitions' abstracts
still come from their placements, and the top is neither routed nor timed
with the routed partitions.

The router's check notes that six pairs of delivery's counter regfiles abut
in their columns, with pins or obstructions nearer than its rules allow,
and says a sign-off deck fails this unless it opens the macros. It marks
none of them as violations, and no deck has read them yet.

The SRAM views are typical only, so every figure through the SRAMs is an
estimate.

After the expiry index guard
----------------------------

The lane's expiry issue was then kept from reading past the 24-entry context
table, which took the lane to 43,786 cells and let its equivalence proof end.
The lane was placed and routed again from that netlist.

.. code-block:: text

   stage        corner  setup WNS  setup TNS   hold WNS   hold TNS
   grt          slow         22.4        0.0       40.5        0.0
   final        slow         48.1        0.0       41.5        0.0
   final        fast        274.2        0.0       11.9        0.0
   final_shift  fast       3377.2        0.0       11.9        0.0
   grt: overflow 0, 9 gcell edges over the derated capacity
   finish: 0 design rule violations
   finish: 0 nets over the antenna ratio
   clock tree as built: Latency 274.1 - 283.8 ps, skew 9.7 ps

