Clock trees and routing of the three levels
===========================================

Every level goes from its placement through the clock tree, timing repair on
the built tree, a global route, a detailed route, a hold ECO in shift mode,
fillers and the GDS merge, each on four threads. The partitions then write
their hand-off views, and the top is placed, routed and merged with them.
``make route-top`` builds all three, since the top's import depends on the
partitions' views, and ``make route-lane`` and ``make route-delivery`` stop
at a partition. A stage runs again only when the content of its inputs
changes, and the flow repeats exactly at four threads. From synthesis to the
top's GDS the three levels take about six minutes.

Timing is read at the slow corner (SS) and the fast corner (FF) with 5% OCV,
35 ps of setup and 8 ps of hold uncertainty. Up to the global route the wires
are estimated. The final figures come from an extraction of the routed
layout that is read into each corner on its own. The route target fails
unless the final layout meets setup and hold in both modes at both corners,
with no design rule or antenna violation.

Flow after placement
----------------------------------

Before the tree is built, the macros' clock pins are taken off the clock net,
and clock wires are priced on M5. The tree is limited to 30 ps of skew. After
the tree, each macro clock pin gets a buffer of its own outside the pin's
edge. An SRAM's buffer is driven from the net above the nearest leaf buffer,
and moves up the tree while the pin is clocked more than 15 ps after the
registers' mean. The lane has since kept its SRAM clock pins on the clock net
and sized its clock gates up, as the record Clock tree of the lane
describes, and the figures below are those of the layouts before that change.

A partition's clock pin at the top is fed by a spine of buffers of its own
from the clock port. The spine runs down from the port, across above any
partition in its way and along the channel beside the pin. Its length in
buffers is the one, from one to eight, that brings the pin nearest its
target, which is the top registers' mean arrival less the partition's
insertion delay. The insertion delay is read from the partition's slow
timing view, midway between its early and late clock tree paths. Where even
the shortest spine is late, the top's own tree is delayed at its root by one
more buffer, up to eight, and the spines are fitted again. The partitions'
registers are then clocked with the top's, which is where their port budgets
count from.

At eight buffers, the longest spine allowed until commit d965837, delivery's
pin stayed 34.9 ps ahead of its target in the flow's own estimate, because the
top's tree had been delayed by eight buffers for the lanes and delivery's own
tree is short. Flat timing of the signed-off layout of commit e02adc6 measured
the same offset, delivery's registers clocked 33.7 ps ahead of the top's at SS
and 11.0 ps at FF, while the lanes lay within 11 ps. The offset came from the
spine's length limit, not from a difference between the flow's extraction and
sign-off's. Spines now run to sixteen buffers. A top rebuilt with that change
on the partitions of commit e02adc6 gave delivery a spine of ten buffers,
7.3 ps late in the flow's estimate, and flat timing measured delivery 5.5 ps
behind the top's registers at SS and 10.3 ps at FF.

The functional constraints are read again once the tree is built and once
more after the macro clocks, so that the port delays take their reference
register from the tree as it stands. Setup and hold are repaired at both
corners with a hold margin of 10 ps. A second session reads the shift
constraints after the wires are estimated and repairs hold in shift mode.

The global route starts with M5 blockages over the SRAM pin columns. Setup
and hold are repaired once more on the global routes, and antennas after
that. The global route qualifies for detailed routing only without overflow
and with a setup WNS at SS of -12 ps or better (``PNR_ROUTE_FLOOR``).

After the detailed route, the hold ECO extracts the routed wires, reads the
shift constraints and repairs any hold miss that is left, with a margin of
5 ps, and reroutes only the nets of its new buffers. Fillers and decaps are
then placed, the blockages are removed, a tie net that kept a scan-out
port's name is renamed, and the final database, DEF, netlist, SPEF, reports,
GDS and pictures are written.

.. list-table:: Outputs of a routed level
   :header-rows: 1

   * - File
     - Contents
   * - ``build/LEVEL/route/LEVEL.odb``, ``LEVEL.def``
     - final layout with fillers
   * - ``build/LEVEL/route/LEVEL.v``
     - final netlist without tap, filler and decap cells
   * - ``build/LEVEL/orfs/results/asap7/LEVEL/base/6_final.gds``
     - GDS, the top's with its partitions merged in
   * - ``build/PARTITION/views/``
     - LEF, GDS, netlist, SPEF, SDC and the timing views
       ``PARTITION_slow.lib``, ``_typical.lib`` and ``_fast.lib``
   * - ``build/LEVEL/route/summary.txt``
     - slack, clock and routing figures of each stage
   * - ``build/LEVEL/pictures/LEVEL_place.png``, ``LEVEL_route.png``,
       ``LEVEL_congestion.png``
     - placement, clock tree and routing usage, as described under
       Layout pictures below, copied into ``runs/`` by
       ``make pictures-record``

Each timing view is written in a session with only its corner loaded, from
the functional constraints without ``set_driving_cell``, so that no arc
counts the port's driver and the fast view keeps the fast clock-to-output.

Slack by stage
--------------

These are the flow's own figures at commit 5beb2e9, in ps, from
``build/LEVEL/route/summary.txt``. TNS is 0 wherever it is not given in the
block. No endpoint fails at any stage after the repair on the tree, and no
hold miss was left for the ECO at this commit; the ECO took the top's
shift-mode removal of ``rst_n`` from -35.4 ps to +20.7 ps on an earlier
layout.

.. code-block:: text

   == pdcp_lane
   stage        corner  setup WNS  setup TNS   hold WNS   hold TNS
   cts_tree     slow          5.4        0.0      -69.2    -5534.9
   cts_tree     fast        226.7        0.0      -44.1    -5080.6
   cts_repair   slow         37.8        0.0       22.0        0.0
   cts_repair   fast        235.4        0.0       10.0        0.0
   cts_shift    slow       2893.1        0.0       22.0        0.0
   cts_shift    fast       3419.7        0.0       10.0        0.0
   grt          slow         23.2        0.0       26.7        0.0
   grt          fast        243.6        0.0       12.3        0.0
   final        slow         35.2        0.0       31.3        0.0
   final        fast        267.1        0.0        8.6        0.0
   final_shift  slow       2922.9        0.0       25.0        0.0
   final_shift  fast       3396.7        0.0        4.9        0.0
   == pdcp_delivery
   stage        corner  setup WNS  setup TNS   hold WNS   hold TNS
   cts_tree     slow         15.8        0.0      -28.4    -1884.3
   cts_tree     fast        232.3        0.0      -23.0    -6754.8
   cts_repair   slow         19.4        0.0       22.4        0.0
   cts_repair   fast        230.9        0.0       10.0        0.0
   cts_shift    slow       3018.5        0.0       26.1        0.0
   cts_shift    fast       3468.4        0.0       10.0        0.0
   grt          slow         37.7        0.0       36.2        0.0
   grt          fast        218.3        0.0       10.1        0.0
   final        slow         47.6        0.0       35.3        0.0
   final        fast        240.6        0.0        9.0        0.0
   final_shift  slow       3043.7        0.0       28.7        0.0
   final_shift  fast       3500.6        0.0        4.3        0.0
   == pdcp_top
   stage        corner  setup WNS  setup TNS   hold WNS   hold TNS
   cts_tree     slow        -48.8     -903.3      -25.2     -976.2
   cts_tree     fast        281.2        0.0      -30.7    -4707.5
   cts_repair   slow         12.2        0.0       25.3        0.0
   cts_repair   fast        277.9        0.0       10.0        0.0
   cts_shift    slow       1028.2        0.0       25.3        0.0
   cts_shift    fast       1108.4        0.0       10.0        0.0
   grt          slow         42.1        0.0       35.2        0.0
   grt          fast        299.7        0.0       11.9        0.0
   final        slow          0.6        0.0       33.3        0.0
   final        fast        322.5        0.0        9.0        0.0
   final_shift  slow       1040.9        0.0       33.3        0.0
   final_shift  fast       1113.5        0.0        9.0        0.0

The top's final setup slack at SS is +0.6 ps, on a path from lane 2's
``in_ready`` through five hold buffers into an arbiter's output register. The
hold buffers guard the same net's hold check at FF, where the lane's output
changes as the top's registers capture. The global route read +42.1 ps on
that path.

.. list-table:: Hold buffers
   :header-rows: 1

   * - Level
     - Functional repair on the tree
     - Shift-mode repair
   * - ``pdcp_lane``
     - 2,376
     - 66
   * - ``pdcp_delivery``
     - 1,512
     - 13
   * - ``pdcp_top``
     - 1,192
     - 56

Clock trees
-----------

The figures come from ``make clock-tree-lane clock-tree-delivery
clock-tree-top`` at commit e02adc6, which reads each routed database with
extracted wires and takes each sink's arrival midway between early and late.

.. list-table:: Clock arrival at SS and FF in ps, minimum, mean and maximum
   :header-rows: 1

   * - Level
     - Sinks
     - SS
     - FF
   * - ``pdcp_lane``
     - 9,223 registers
     - 327.9, 340.5, 381.1
     - 175.5, 184.0, 207.5
   * - ``pdcp_lane``
     - 13 SRAM clock pins
     - 284.1, 301.5, 338.1
     - 154.4, 167.6, 181.1
   * - ``pdcp_delivery``
     - 7,062 registers
     - 237.3, 245.7, 257.2
     - 128.9, 138.7, 146.2
   * - ``pdcp_delivery``
     - 10 SRAM clock pins
     - 205.8, 213.6, 219.1
     - 112.1, 120.4, 126.1
   * - ``pdcp_top``
     - 2,637 registers
     - 547.6, 563.0, 569.7
     - 296.7, 302.9, 307.2
   * - ``pdcp_top``
     - 5 partition clock pins
     - 223.7, 244.6, 296.8
     - 119.4, 133.2, 158.8

The lane's clock gates added a level to 3,340 of its registers, and the tree
builder balanced the rest against them. Its insertion delay rose from about
262 ps to 340 ps at SS, and its register spread to 53 ps. The top's tree is
delayed by buffers at its root. Its registers lie within 22 ps of each
other, and each partition pin is clocked near the top registers' mean less
the partition's insertion delay from its slow view. Delivery's pin, at the
end of the longest spine, is the latest of the five.

Layout pictures
---------------

The pictures in ``runs/`` show each level's routed layout. A build writes
them into its own folder, so that a build leaves the checkout as it was, and
``make pictures-record`` copies them into ``runs/``. Those committed
now were drawn from the layouts of commit 920105e, revision A's netlist
freeze, that is from the routed DEF of each level and the partitions' LEF
views in the build folder of that commit's whole sign-off run. The usage
table below was read earlier, from the layouts of commit e02adc6, and each
congestion picture gives its own level's figures in its panel titles.

.. list-table:: Pictures of each level
   :header-rows: 1

   * - Picture
     - What it shows
   * - ``runs/LEVEL_place.png``
     - The placement. Registers are yellow and the other logic cells are
       grey outlines. Fillers, tap cells and decaps are hidden. Each macro is
       outlined and carries a short label. The level's pins are drawn as
       markers and labelled by bus outside the die. The top draws its cells
       in cyan, since the viewer leaves out cells of under three pixels, and
       labels each partition's signal pins inside the partition's outline.
   * - ``runs/LEVEL_route.png``
     - The clock tree. The routed wires of the clock nets are green, the
       buffers and inverters that drive a clock net are yellow and each clock
       gate carries a red dot. The cells themselves are replaced by a faint
       map of their density.
   * - ``runs/LEVEL_congestion.png``
     - The routing usage, one panel for all layers together and one for
       each layer from M2 up to M6, or to M7 at the top. Each gcell is
       coloured by the share of its tracks that the routed wires, the supply
       grid and the macros take. Each panel's title gives the mean usage of
       the gcells outside the macros and the share of them at 90% or more.

The macro labels shorten the instance names. A lane's ``state i.j`` is the
state regfile ``g_state[i].g_half[j]``, ``handles n`` is the handle bank
``n`` and ``bitmap`` the bitmap regfile. In delivery, ``counters n`` is a
counter regfile, ``exception`` the exception queue's RAM and ``timers`` the
timer table. At the top, the partitions are ``lane0`` to ``lane3`` and
``delivery``. Where a partition's pin labels would not fit along an edge,
the groups are joined by the first word of their names, so that delivery's
timer pins of lane 0 read ``tmr0_*``.

The usage comes from a global route of the routed DEF. The router skips
every net that already has detailed wires and counts those wires as used
tracks, so the map is that of the routed layout and not a new estimate. No
layer adjustment is applied, and the SRAM pin column blockages of the flow
are not added, since both would count as use. The gcells under a macro
count as full in the maps and are left out of the figures below.

.. list-table:: Usage of the gcells outside the macros, mean and share at 90% or more
   :header-rows: 1

   * - Layer
     - ``pdcp_lane``
     - ``pdcp_delivery``
     - ``pdcp_top``
   * - all
     - 55.4%, 4.9%
     - 48.7%, 2.2%
     - 23.1%, 0.9%
   * - M2
     - 54.7%, 11.0%
     - 53.3%, 9.1%
     - 18.5%, 1.7%
   * - M3
     - 50.0%, 7.1%
     - 45.9%, 4.8%
     - 14.4%, 0.6%
   * - M4
     - 43.3%, 5.6%
     - 32.3%, 2.0%
     - 12.1%, 1.1%
   * - M5
     - 44.2%, 5.9%
     - 37.6%, 3.8%
     - 18.5%, 1.1%
   * - M6
     - 41.4%, 3.9%
     - 25.8%, 1.9%
     - 18.6%, 2.2%
   * - M7
     - not used
     - not used
     - 18.0%, 1.6%

``make pictures`` draws all nine pictures from the routed DEFs in
``build/``, and ``make route-lane``, ``route-delivery`` and ``route-top``
each draw their level's three. To draw them from another build folder, such
as that of a sign-off run, give its path as ``PICTURE_BUILD``. Each level
takes one OpenROAD session with its GUI offscreen, on two threads. The
three levels took about two minutes, of which the top took about a minute,
mostly for its usage figures. ImageMagick cuts each picture to 64 colours,
which keeps it at about 0.5 MB, and joins the usage panels. Without it the
pictures keep their full colours, of about 2 MB, and only the panel of all
layers is written. The session's log is ``build/LEVEL/pictures/picture.log``.
The rule fails unless the log holds the script's closing line, ``all three
pictures written``, whatever the session's exit code. That check was seen
to fail on a DEF that could not be read.

Individual pin names are too close together to read, so pins are labelled
by bus. The partitions' pin shapes at the top are a pixel or less, and only
their labels show where they lie. The usage maps have not been compared
with the router's own congestion report of the same layout.

Problems found on the way
-------------------------

.. list-table::
   :header-rows: 1

   * - Problem
     - Cause
     - Change
   * - Top, global route: setup -92.6 ps on lane scan outputs to the top's
       ``scan_out`` ports in functional mode
     - a lane's last scan flop to the top's east edge crosses the die, and
       the lane's 40% and the port's 40% left 235 ps for it
     - scan outputs keep a 100 ps bound in functional mode, where nothing
       reads them; shift mode still times them at 10 ns
   * - Top: partition pins clocked 45 to 220 ps after their target when
       hung on the top's leaves or climbing the top's tree
     - the pins lie far from the top's registers and the tap's wire
       dominated
     - a spine of buffers from the port for each partition, and a root delay
       for the top's own tree
   * - Top, shift mode: ``rst_n`` removal -20.6 ps, then -35.8 ps, at the
       final layout
     - the port budgets' reference register was chosen on wires not yet
       estimated, and the early and late arrivals of the routed tree differ
       by 85 ps there
     - constraints read again after the wires are known, and the hold ECO
       on the routed layout
   * - Lane, sign-off: 17 pins over the 320 ps slew limit, all on
       ``scan_mode``
     - case analysis holds ``scan_mode`` constant, so repair leaves its slew
       alone, and it now reaches 23 clock gates
     - ``scan_mode`` is buffered as a tree, like ``scan_en``
   * - Lane, sign-off: the raw ``rst_n`` reached 5,977 registers
     - synthesis built the reset synchronizer's scan bypass into the clock
       gates' enables and the registers' reset logic
     - synthesis keeps each reset synchronizer as written
   * - Delivery, sign-off: 90 outputs differed from the netlist, and a net
       had drivers that could fight
     - the tie net of ``scan_out[0]`` kept the port's name after stitching,
       and readers of the DEF joined it to the port
     - the final step renames such nets
   * - Top, sign-off LVS: four of delivery's zero egress bits shorted
     - the 90 zero bits shared one tie net inside delivery
     - each constant output port gets its own tie cell
   * - Top, sign-off: 90 port register inputs without a constraint
     - delivery's timing view has no arc to its tied outputs
     - the top's constraints hold those pins at zero by case analysis
   * - Top, sign-off DRC: 48 markers of M4.S.2 (M4 spacing, 40 nm) in all
       four lanes
     - a core M5 strap crossing an SRAM just inside its pin edge put the M4
       enclosure of its via 37 nm from the router's wire to a pin on the
       same row as a supply rail; the lane's own run had not sampled those
       windows
     - each SRAM gets M5 straps of its own, every via 0.94 um or more from
       either edge
   * - Partitions, own IR estimate: delivery 4.05% after that change
     - a halo on all four sides cut each SRAM's straps short of a macro
       stacked against it, leaving 66 SRAM rails without a via, and kept the
       core's straps off the rails along a macro's north and south edges
     - the SRAM grids keep their halo at the west and east edges only
   * - Top, sign-off IR: 2.58% at lane 2 against 1.5%
     - sign-off draws a partition's current at the middle of each of its M6
       pins, and lane 2's centre line fell 5.2 um from the nearest M7 strap
     - the partitions' centres are spaced by whole strap pitches, with 8.2 um
       channels beside delivery, and a VDD and VSS pair is centred on each;
       the top reads 1.05%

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

Earlier problems of the partitions
----------------------------------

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
