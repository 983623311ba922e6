Runs
====

Each row is one run of the flow that decided something. Slack is setup slack
at the slow corner with 5% OCV and 35 ps of uncertainty, with ideal clocks
before the clock tree. Hold is read on ideal clocks and is repaired only after
the tree. Area is the standard-cell area at the end of the stage. The record
of each decision is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - ``pdcp_lane``, 32 contexts
     - first
     - synthesis
     - -203 ps (estimate)
     - not read
     - not read
     - not run
     - not run
     - 8,105 um2
     - Synthesis and the lane's context count
   * - ``pdcp_lane``
     - first rework
     - placement and repair
     - -11.3 ps
     - -102.9 ps
     - not read
     - not run
     - not run
     - 10,303 um2
     - Placement of the three levels
   * - ``pdcp_lane``
     - fourth pass
     - placement, repair, trial global route
     - +60.7 ps (+11.6 ps at global route)
     - 0
     - -9.9 ps
     - 0
     - not run
     - 7,734 um2
     - Placement of the three levels
   * - ``pdcp_delivery``
     - first
     - placement, repair, trial global route
     - +67.7 ps (+34.7 ps at global route)
     - 0
     - 0.0 ps
     - 0
     - not run
     - 5,236 um2
     - Placement of the three levels
   * - ``pdcp_top``
     - first
     - placement checks failed
     - -797.7 ps
     - not read
     - not read
     - not run
     - not run
     - 2,036 um2
     - Placement of the three levels
   * - ``pdcp_top``
     - first
     - placement and repair
     - +54.7 ps
     - 0
     - 19.8 ps
     - not run
     - not run
     - 2,036 um2
     - Placement of the three levels

   * - ``pdcp_lane``
     - fault fixes
     - placement and repair
     - +69.2 ps
     - 0
     - -8.8 ps
     - not run
     - not run
     - 7,104 um2 at synthesis
     - Placement of the three levels
   * - ``pdcp_top``
     - fault fixes
     - placement and repair
     - +47.2 ps
     - 0
     - 20.9 ps
     - not run
     - not run
     - 1,261 um2 at synthesis
     - Placement of the three levels
   * - ``pdcp_lane``
     - fault fixes
     - detailed route did not close
     - +28.0 ps at global route
     - 0
     - 10.5 ps
     - 0
     - 1,072
     - not read
     - Clock tree and routing of the partitions
   * - ``pdcp_lane``
     - fault fixes
     - clock tree, routing and fillers
     - +30.6 ps
     - 0
     - 11.3 ps
     - 0
     - 0
     - 8,755 um2
     - Clock tree and routing of the partitions
   * - ``pdcp_lane``
     - timer stage, run capped
     - clock tree, routing and fillers
     - +44.5 ps
     - 0
     - 11.3 ps (3.4 ps in shift mode)
     - 0
     - 0
     - 7,997 um2
     - Clock tree and routing of the partitions
   * - ``pdcp_lane``
     - timer stage, cap taken out
     - clock tree, routing and fillers
     - +45.4 ps
     - 0
     - 11.0 ps (6.8 ps in shift mode)
     - 0
     - 0
     - 7,877 um2
     - Clock tree and routing of the partitions
   * - ``pdcp_delivery``
     - first
     - clock tree, routing and fillers
     - +53.5 ps
     - 0
     - 8.0 ps
     - 0
     - 0
     - 5,407 um2
     - Clock tree and routing of the partitions
   * - ``pdcp_top``
     - timer stage
     - placement and repair
     - +103.1 ps
     - 0
     - 21.0 ps
     - not run
     - not run
     - 1,261 um2 at synthesis
     - Placement of the three levels
   * - ``pdcp_lane``
     - expiry index guard
     - clock tree, routing and fillers
     - +48.1 ps
     - 0
     - 11.9 ps
     - 0
     - 0
     - 6,349 um2 at synthesis
     - Clock tree and routing of the partitions
   * - ``pdcp_lane``
     - clock gates
     - to GDS, with the hold ECO
     - +35.2 ps
     - 0
     - 8.6 ps
     - 0
     - 0
     - 16,066 um2 design area
     - Clock trees and routing of the three levels
   * - ``pdcp_delivery``
     - constant ports split
     - to GDS, with the hold ECO
     - +43.4 ps
     - 0
     - 9.8 ps
     - 0
     - 0
     - 9,330 um2 design area
     - Clock trees and routing of the three levels
   * - ``pdcp_top``
     - clock gates, port reset
     - to GDS with the partitions merged
     - +0.6 ps
     - 0
     - 9.0 ps
     - 0
     - 0
     - 116,924 um2 design area
     - Clock trees and routing of the three levels
   * - ``pdcp_lane``
     - frozen RTL, SRAM straps
     - to GDS, with the hold ECO
     - +20.0 ps
     - 0
     - 5.7 ps
     - 0
     - 0
     - 16,014 um2 design area
     - Sign-off runs
   * - ``pdcp_delivery``
     - frozen RTL, SRAM straps
     - to GDS, with the hold ECO
     - +36.4 ps
     - 0
     - 6.7 ps
     - 0
     - 0
     - 9,314 um2 design area
     - Sign-off runs
   * - ``pdcp_top``
     - frozen RTL, aligned partitions
     - to GDS with the partitions merged
     - +51.7 ps
     - 0
     - 10.7 ps
     - 0
     - 0
     - 116,715 um2 design area
     - Sign-off runs
   * - ``pdcp_lane``
     - frozen RTL, SRAMs on the clock tree, ``ICGx3`` gates
     - to GDS, with the hold ECO
     - +29.9 ps
     - 0
     - 10.3 ps
     - 0
     - 0
     - 15,992 um2 design area
     - Clock tree of the lane
   * - ``pdcp_top``
     - frozen RTL, spines up to 16 buffers, shift hold margin 15 ps
     - to GDS with the partitions merged
     - +39.2 ps
     - 0
     - 19.2 ps
     - 0
     - 0
     - 116,705 um2 design area
     - Worst paths at netlist freeze
   * - ``pdcp_lane``, revision B
     - frozen RTL with ECO a, as a layout script
     - ECO on the routed lane, to GDS
     - +12.0 ps
     - 0
     - 9.3 ps
     - 0
     - 0
     - 24 cells added, none moved
     - Revision B ECO runs
   * - ``pdcp_delivery``, revision B
     - frozen RTL with ECO b, as a layout script
     - ECO on the routed delivery, to GDS
     - +18.6 ps
     - 0
     - 7.2 ps
     - 0
     - 0
     - 82 cells added, 1 moved
     - Revision B ECO runs
   * - ``pdcp_lane``
     - release engine of commit 2500434
     - to GDS, with the hold ECO
     - +27.1 ps
     - 0
     - 8.3 ps
     - 0
     - 0
     - 15,947 um2 design area
     - Revision B ECO runs
   * - ``pdcp_lane``, revision B
     - release engine of commit 2500434 with ECO a
     - ECO on the routed lane, to GDS
     - +6.9 ps
     - 0
     - 9.7 ps
     - 0
     - 0
     - 28 cells added, none moved
     - Revision B ECO runs
   * - ``pdcp_lane``
     - release engine serving contexts in turn, commit a670e18
     - to GDS, with the hold ECO
     - +47.1 ps
     - 0
     - 5.7 ps
     - 0
     - 0
     - 15,935 um2 design area
     - Sign-off runs
   * - ``pdcp_delivery``
     - commit a670e18, ``scan_en`` timed in shift mode
     - to GDS, with the hold ECO
     - +42.7 ps
     - 0
     - 5.5 ps
     - 0
     - 0
     - 9,320 um2 design area
     - Sign-off runs
   * - ``pdcp_top``
     - commit a670e18
     - to GDS with the partitions merged
     - +72.5 ps
     - 0
     - 19.2 ps
     - 0
     - 0
     - 116,695 um2 design area
     - Sign-off runs
   * - ``pdcp_lane``, revision B
     - commit a670e18 with ECO a
     - ECO on the routed lane, to GDS
     - +9.1 ps
     - 0
     - 5.7 ps
     - 0
     - 0
     - 24 cells added, none moved
     - Revision B ECO runs
   * - ``pdcp_delivery``, revision B
     - commit a670e18 with ECO b
     - ECO on the routed delivery, to GDS
     - +10.9 ps
     - 0
     - 5.6 ps
     - 0
     - 0
     - 83 cells added, 2 moved
     - Revision B ECO runs
   * - ``pdcp_top``
     - commit 451e348, the lane of the swapped-pair repair
     - to GDS, stopped at the flow's final check
     - -10.9 ps
     - -106.8 ps
     - 14.8 ps
     - 0
     - 0
     - 116,991 um2 design area
     - Sign-off runs
   * - ``pdcp_lane``
     - commit 920105e, the swapped-pair repair
     - to GDS, with the hold ECO
     - +35.4 ps
     - 0
     - 10.3 ps
     - 0
     - 0
     - 16,194 um2 design area
     - Sign-off runs
   * - ``pdcp_delivery``
     - commit 920105e
     - to GDS, with the hold ECO
     - +42.7 ps
     - 0
     - 5.5 ps
     - 0
     - 0
     - 9,320 um2 design area
     - Sign-off runs
   * - ``pdcp_top``
     - commit 920105e, setup repaired to 80 ps after the clock tree
     - to GDS with the partitions merged
     - +23.8 ps
     - 0
     - 15.2 ps
     - 0
     - 0
     - 117,014 um2 design area
     - Sign-off runs
   * - ``pdcp_lane``, revision B
     - commit 920105e with ECO a
     - ECO on the routed lane, to GDS
     - +10.6 ps
     - 0
     - 10.1 ps
     - 0
     - 0
     - 24 cells added, none moved
     - Revision B ECO runs
   * - ``pdcp_delivery``, revision B
     - commit 920105e with ECO b
     - ECO on the routed delivery, to GDS
     - +10.9 ps
     - 0
     - 5.6 ps
     - 0
     - 0
     - 83 cells added, 2 moved
     - Revision B ECO runs

The last five rows come from the whole ``make signoff`` of commit 920105e,
revision A's netlist freeze: the flow's final figures of each level, and the
ECO stage's own figures of revision B. The row before them is the top of the
first start, of commit 451e348, which stopped at the flow's check of the
routed top. The five rows before that come from the whole ``make signoff`` of
commit a670e18, the freeze of release 1.2. The rows before them are earlier runs.
The two revision B rows before the last thirteen are the ECO stage's own figures
on the frozen layouts of commit e85e3bf, with the ECO scripts of commit
cfafb75. The two rows before the last eleven are the lane laid out again at
commit 0559617, with the flow's figures,
and ECO a on it with the scripts of commit d707878, with the ECO stage's own
figures. The three rows before the
last nineteen are the flow's figures at commit
5beb2e9, the next three at commit e02adc6, the lane's last at commit 97817b6
and the top's last at commit e85e3bf, the netlist freeze of release 1.1,
read on extracted wires with
the built clock trees, hold at the fast corner. Their area is the router's
design area, which counts the macros and, at the top, the partitions. The
sign-off command's own readings of the same layouts are in the sign-off
record, with the kit's design rule deck and a trace of the GDS against the
netlist.
