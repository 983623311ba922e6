Release notes
=============

Release 1.4
-----------

Release 1.4 moves revision A's netlist freeze to commit 3a3c3b5, because the
lane's handle bank now depends on the context as well as the COUNT, so that
swapped pairs on eight bearers of a lane keep 0.75 descriptors a cycle where
the bearers' windows are aligned. Every level of both revisions is laid out
again and signed off by one ``make signoff`` of that commit, which the record
Sign-off runs gives in full. The outlines, pins and pin order are those of
release 1.3.

.. list-table:: Changes for an integrator
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - Handle bank of a parked COUNT
     - ``COUNT[3:2]``
     - ``COUNT[3:2] XOR context[2:1]`` (specification)
   * - Swapped pairs on eight bearers a lane, every RX_DELIV equal modulo 128
     - 0.632, and 0.620 to 0.641 in revision B
     - 0.877, and 0.796 to 0.852 in revision B (interface specification,
       Stalls)
   * - The same with every RX_DELIV 0, or equal modulo 16
     - not stated
     - 0.879 and 0.860 to 0.874, and 0.789 to 0.852 and 0.791 to 0.840 in
       revision B
   * - The same with random windows, SN sizes and ``ooo`` flags
     - 0.797 to 0.863, and 0.744 to 0.839 in revision B
     - 0.793 to 0.862, and 0.777 to 0.839 in revision B
   * - Cells added and moved by ECO a in the lane
     - 24 added and 0 moved
     - 26 added and 10 moved; the lane's revision B frozen check keeps its
       ports, pins, pin order, outline and clock tree, and no longer its
       placement

Release 1.3
-----------

Release 1.3 moves revision A's netlist freeze to commit 920105e, because the
lane's handle store and release engine change so that swapped pairs on
several bearers of a lane keep 0.75 descriptors a cycle again. Every level of
both revisions is laid out again and signed off by one ``make signoff`` of
that commit, which the record Sign-off runs gives in full. The outlines, pins
and pin order are those of release 1.2.

.. list-table:: Changes for an integrator
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - Swapped pairs on eight bearers of every lane, at line rate, RX_DELIV
       0, 300, ..., 2,100
     - 0.624 descriptors a cycle into each lane
     - 0.865 (interface specification, Stalls)
   * - The same with random windows, SN sizes and ``ooo`` flags
     - 0.54 to 0.57
     - 0.797 to 0.863 in revision A and 0.744 to 0.839 in revision B over 48
       draws each
   * - The same with every RX_DELIV equal modulo 128
     - not stated
     - 0.632, and 0.620 to 0.641 in revision B: the parks of one position
       crowd into one handle bank, an open item
   * - A park that finds its handle bank's write buffer full
     - stalls the input until a write-back
     - waits in the handle store, which keeps two such parks; the input is
       held only where both places are taken
   * - Release engine's bitmap clears
     - took the bitmap port in turn with the parks
     - written in cycles without a park, and the engine asks for a turn only
       while its clears hold it back
   * - Cells added by the ECOs
     - lane 24 added and 0 moved, delivery 83 added and 2 moved
     - the same counts on the new layouts; ECO a's queries read the new lane
       netlist
   * - The top's setup repair after its clock tree
     - to 0 ps on the placement estimate
     - to 80 ps, so that the routed top keeps its setup; 20,626 cells placed
       against 16,815

Release 1.2
-----------

Release 1.2 moves revision A's netlist freeze to commit a670e18, because two
faults needed changes to the RTL and the constraints. Every level of both
revisions is laid out again and signed off by one ``make signoff`` of that
commit, which the record Sign-off runs gives in full. The outlines, pins and
pin order are those of release 1.1.

.. list-table:: Changes for an integrator
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Lane release engine
     - served the lowest context with work, so a context that kept receiving
       PDUs could hold back another's released handles without bound
     - serves the contexts with work in turn, and a walk yields after 1,024
       steps while another context waits (interface specification, Timer
       resolution)
   * - ``scan_en``
     - held constant by case analysis in both modes, so its SE pins were
       never timed
     - timed as a tester input in shift mode at every level, with the window
       given in the integration guide, section Clocks and resets
   * - Swapped pairs on eight bearers of every lane, at line rate
     - 0.75 descriptors a cycle into each lane
     - 0.624, since each context that the engine turns to costs the lane one
       bitmap read cycle; one bearer of swapped pairs and a split bearer take
       0.990, against 0.987
   * - Cells added by the ECOs
     - lane 24 added and 0 moved, delivery 82 added and 1 moved
     - lane 24 added and 0 moved, delivery 83 added and 2 moved

Release 1.1
-----------

Release 1.1 is release 1.0 read again as chip integration reads it. The
layouts of both revisions are unchanged: every partition and both tops have
the same cells, wires, pins and outlines as in release 1.0, and the timing
views keep their checksums. What changes for you is listed below. The figures
come from one ``make signoff`` of commit 995d218 on a clean checkout, which
the record Sign-off runs gives in full.

.. list-table:: Changes for an integrator
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Hand-off SDC
     - ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, which needed the sign-off
       command's helper script
     - ``LEVEL_MODE_CORNER.sdc`` for each mode and corner, which stand alone,
       with each port budget counted from a named register clock pin
   * - Revision B's top
     - revision A's routed DEF, copied
     - a DEF and database of its own, written with revision B's partition
       abstracts, equal to revision A's apart from one header line and
       compared with it by the frozen check
   * - Revision B's top LEF and netlist views
     - written from revision A's database
     - written from revision B's own database, so the LEF lists the supply
       pins first and the netlist declares its wires in another order, with
       the same pins, shapes and connections
   * - Revision B's merged GDS
     - not checked apart from sign-off's DRC and LVS
     - its partition cells are checked to equal revision B's partition GDS
   * - Interface specification
     - the interface rules
     - also the timing that the design keeps beyond them, which the
       testbench holds
   * - Specification
     - the engine rules
     - also the internal invariants that checkers bound into the RTL hold

ECO a now finds its four field selects and its engine term in the routed
lane by what they drive, not by their synthesis names, and writes the same
netlist and DEF as before. The testbench gains a lane-level bench and
checkers bound into the RTL, and each surviving mutant of release 1.0 now has
a test, a bound check or a proof, as the README says.

Release 1.0
-----------

Release 1.0 is the PDCP receive reordering engine in ASAP7 at 850 MHz, at
commit 4dfe9f3, in two revisions. Revision A is the engine as frozen at
its netlist freeze, commit e85e3bf. Revision B is revision A with two
functional ECOs made as layout scripts on revision A's routed partitions.
You place revision B. Revision A stays available as frozen, and both are
built and signed off by the same ``make signoff``.

.. list-table:: Contents
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - ``pdcp_lane``
     - reorder lane, hardened, used four times in the top
     - revision A's layout with ECO a, out-of-order delivery
   * - ``pdcp_delivery``
     - delivery partition, hardened
     - revision A's layout with ECO b, the ``beyond_window`` count and flag
   * - ``pdcp_top``
     - routed top with the partitions' views and GDS
     - revision A's routed top with revision B's partition views and GDS
   * - Sign-off
     - SIGNOFF PASS at every level
     - SIGNOFF PASS at every level, with ``[frozen]`` against revision A
   * - Hand-off views
     - GDS, LEF, Liberty at the slow, typical and fast corners, netlist,
       SPEF, SDC of each mode and the as-built pin order of every level
     - the same set

The release is built from a clean checkout by ``make signoff``, which runs
both revisions from synthesis to GDS, signs off all six configurations and
runs the project's own checks of both revisions. ``make handoff`` writes the hand-off views
into ``build/handoff/``. The LEFs and pin orders of both revisions are
committed under ``handoff/``, with the checksums of the other views.

Figures
-------

The figures of the release come from the sign-off runs of commit 4dfe9f3 on
a clean checkout, which the record Sign-off runs gives in full with the way
they were run. The README compares both revisions with the targets.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``pdcp_lane``, A and B
     - ``pdcp_delivery``, A and B
     - ``pdcp_top``, A and B
   * - verdict
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
   * - setup slack at SS
     - +42.1 ps, +30.0 ps
     - +38.1 ps, +32.8 ps
     - +49.6 ps, +49.6 ps
   * - hold slack at FF
     - +8.9 ps, +9.4 ps
     - +6.7 ps, +6.7 ps
     - +19.1 ps, +19.1 ps
   * - static IR drop
     - 0.65%, 0.65%
     - 0.40%, 0.40%
     - 1.05%, 1.05%
   * - cells added and moved by the ECO
     - 24 and 0 in B
     - 82 and 1 in B
     - none


What changed from revision A
----------------------------

ECO a lets a bearer whose ``ooo`` flag is set deliver each PDU that passes
the duplicate check at once, while its bitmap bit, RX_NEXT and RX_DELIV move
as before. ECO b counts the PDUs that delivery sends to the slow path as
``beyond_window`` in an 8-bit saturating count with a sticky flag, read and
cleared through ``BEYOND_WINDOW``. The interface specification gives both in
its revision B sections, and the revision B ECO plan gives the patches, the
cells and the clock leaves and scan chain of the new flip-flops. No port,
pin, outline or LEF changes.

.. list-table:: Cells that the ECOs add and move
   :header-rows: 1

   * - Partition
     - ECO
     - Cells added
     - Cells moved
   * - ``pdcp_lane``
     - a
     - 24
     - 0
   * - ``pdcp_delivery``
     - b
     - 82, of them 9 flip-flops
     - 1

Open items
----------

The README lists what stays open in this release, with the reason for each.
