Release notes
=============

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
