Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it by reading and arithmetic. A second review of the plan followed, in the same
way, and the lane's timer stage, which changed the plan after the first RTL,
had a review of its own (DR-18). Each finding below was fixed in the plan and the specification, and each
names the bench run or flow run that covers it. The state gives the result of
that run on the design as it stands, as recorded in the run records.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-01
     - COUNT 0 lost, 1 to 100 parked, 0 arrives. RX_DELIV moved only at the end of
       the drain, so arrivals from 129 went to the slow path and the leg-B copy of 0
       was delivered a second time.
     - high
     - A gap fill sets RX_DELIV to COUNT + 1 in the update cycle. The release
       pointer trails it.
     - bench ``duplicates``; pipeline model
     - passes
   * - DR-02
     - 0 and 1 missing, 2 to 5 parked, RX_REORD = 3. PDU 1 arrived during the expiry
       release and was parked behind the engine, so its handle leaked and its bit
       stayed set for the next owner.
     - high
     - Expiry sets RX_DELIV to RX_REORD at once, so the late PDU is stale.
     - bench ``reorder``; pipeline model
     - passes
   * - DR-03
     - RX_DELIV = 63, 64 to 70 parked. PDU 63 read only its own bitmap word and was
       delivered without a drain, so the bearer waited for t-Reordering.
     - high
     - A drain starts whenever RX_NEXT is above COUNT + 1. The engine reads across
       both words.
     - bench ``window``; pipeline model
     - passes
   * - DR-04
     - A split bearer interleaved on both legs parked into alternate words of one
       single-port handle bank, needing a read and a write in one cycle.
     - high
     - A write buffer per bank with forwarding and idle-cycle write-back, and an
       input stall when it fills.
     - bench ``duplicates`` prints the rate
     - passes; 0.90 a cycle
   * - DR-05
     - Swapped pairs on all lanes give one arm or stop per lane per cycle, which a
       single-port timer table shared with the scanner could not take.
     - high
     - Armed bits and generations in flip-flops, a 1R1W timer table, an arm
       handshake with a pending bit per context.
     - bench ``review``; message model
     - passes
   * - DR-06
     - Drain operations took pipeline slots, so a lane took two descriptors in three
       cycles on swapped pairs.
     - medium
     - The release engine writes the context table directly.
     - bench ``review`` measures the lane's rate
     - passes; 0.98 a cycle for one bearer, 0.78 for eight interleaved
   * - DR-07
     - A ``rst_n`` pulse cleared the flip-flops but left bearer state, bitmap and
       timers in the macros, so a later owner of a context discarded good PDUs.
     - high
     - Every partition clears its macros after reset, and the top holds the ingress
       readies low until all report the clear done.
     - bench ``resets``
     - passes
   * - DR-08
     - After a loss of 128 PDUs every later PDU went to the slow path with no state
       change, so no timer ever started.
     - high
     - A PDU beyond the window still moves RX_NEXT and starts t-Reordering.
     - bench ``window``
     - passes
   * - DR-09
     - A configuration write replaced the window of a bearer that owned a context
       with parked handles, which then leaked.
     - high
     - Such a write is a flush that delivers every parked handle and frees the
       context before the write is applied.
     - bench ``config``; pipeline model
     - passes
   * - DR-10
     - The lane's 13 macros and its logic needed 91% of a 73 x 205 um box.
     - high
     - Boxes are sized from a real macro arrangement, and 46% applies to the area
       left after macros and halos.
     - floorplan check at placement
     - passes; 46.0%
   * - DR-11
     - Delivery's 1,100 ports did not fit on a 42 um south edge.
     - high
     - Centre-column floorplan with lanes on delivery's west, east and north edges.
     - floorplan check; routing of the top
     - passes; the top routes with no overflow and no router violation
   * - DR-12
     - COUNT 129 arrives while COUNT 1, in the same bitmap slot, is parked. Read from
       the top, the action table discarded a PDU that was never received.
     - high
     - The ranges are decided before the bitmap, and the rows are exclusive.
     - bench ``window``
     - passes
   * - DR-13
     - During a drain of 1 to 127, PDU 129 arrived before the engine had moved
       RX_DELIV and went to the slow path although it lay inside the window.
     - high
     - A PDU at or above RX_DELIV + 128 is held while the bearer drains and is
       classified again when the drain stops.
     - bench ``window``; pipeline model
     - passes
   * - DR-14
     - In revision B a PDU delivered out of order sets its bit, and a later drain
       released the stale handle left in its slot.
     - high
     - Revision A copies the ``ooo`` flag into the context table and brings it to the
       engine's release select.
     - revision B bench, after the ECO
     - not built; revision B
   * - DR-15
     - A bearer found no free context for longer than half its SN space, and its HFN
       then stayed one too low.
     - high
     - ``no_context`` puts the bearer into recovery, and all its later PDUs go to the
       slow path until firmware writes its window.
     - bench ``contexts``
     - passes
   * - DR-16
     - Full-rate in-order traffic on other bearers of a lane kept the release engine
       off the lane output and the bitmap write port.
     - high
     - Where both need one resource in a cycle, the engine wins at least every
       second such cycle. A park that loses the bitmap port waits one cycle in a
       deferred write.
     - bench ``review``
     - passes
   * - DR-17
     - A timer armed just before ``now`` advanced expired almost one unit early.
     - high
     - An arm of duration D > 0 stores now + D + 1, so a timer is never early and at
       most one unit late.
     - bench ``reorder``
     - passes
   * - DR-18
     - Timer stage: with RP = 1 and COUNT 1 owed, 128 parked into slot 0 and 3 to 127
       parked, COUNT 2 fills RX_DELIV. Read from the search logic alone, all 128 slots
       looked parked, and the search would give RX_DELIV = 63.
     - high
     - None needed. Worked through at the ports, the filler's own slot (or, at an
       expiry, the old RX_DELIV hole) is always clear in the searched word, and the
       run is capped at RP + 128, so RX_DELIV becomes 129.
     - bench ``window``; pipeline model
     - passes; not a fault
