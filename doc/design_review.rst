Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it by reading and arithmetic. A second review of the plan followed, in the same
way, and the lane's timer stage, which changed the plan after the first RTL,
had a review of its own (DR-18). The revision B ECO plan was reviewed in the
same way by a reviewer who had only the requirements, the specification and
that plan (DR-19 to DR-28). Each of its findings was checked against the
revision A RTL and the routed partitions. Where a finding is not a fault, the
table gives the reason from the RTL or the routed lane. Every fault was fixed in
the plan and the specification, and each finding names the bench run or flow
run that covers it. The state gives the result of that run on the design as it
stands, as recorded in the run records. The revision B bench runs on the
patched RTL and passes, and sign-off runs it on the ECO netlists at gate
level. The revision B pipeline model (``make model-revb``) passes, with the
narrow flag choice that Lane protocol models gives.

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
     - passes; 1.008 a cycle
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
     - bench ``review`` measures the lane's rate, with a bar of 0.75 for eight
       interleaved bearers
     - passes; 1.000 a cycle for one bearer, 0.865 for eight interleaved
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
     - Revision A copies the ``ooo`` flag into the context table. The review of the
       revision B plan found that the register loading it at the engine's release
       select has no load in revision A, so synthesis removed it and the routed lane
       has none. ECO a reads the walked context's flag from ``ctx_ooo`` through the
       engine's one-hot ``walk_sel`` instead, with no new flip-flop.
     - revision B bench ``window``, clear without a release
     - passes on the revision B RTL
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
   * - DR-19
     - A ``BEARER_CFG`` write changes ``ooo`` on a bearer without a context, and a PDU
       of that bearer follows it at once. Read from the plan, the park's event took
       the flag from a bearer-state read made before the write, and the engine took
       it from the context table, so the PDU could park with no event or leave twice.
     - high
     - None needed in the logic. The update stage's state is the register
       ``u_pipe.s6_state``, loaded with the writes of the three ops ahead forwarded
       in, so the PDU sees the new flag at every distance. Allocation copies that
       same bit (``upd_ooo``) into ``ctx_ooo``, and nothing changes it while the
       context is owned. The plan now names this one source for both users.
     - revision B bench ``config``, flag write then PDU; revision B pipeline model
     - not a fault; the bench passes on the revision B RTL, and the revision B
       pipeline model passes its check that the context's flag equals the owner's
       last write
   * - DR-20
     - An ``ooo`` park that is held and taken again, an ``ooo`` park behind an op held
       by a full output queue, and an engine event that waits for output room. A
       term added at the D pin of a register that holds through a feedback mux would
       bypass the hold.
     - medium
     - None needed. In the routed lane ``u_pipe.park_valid``, ``u_pipe.ev_valid`` and
       ``u_release.ev_valid`` have no enable, and ``u_pipe.ev_data`` takes the action
       clock gate. The park's D net is already low for a held or squashed op, cycle 7
       never holds, and ``u_release.ev_valid`` loads ``release_now`` every cycle, so
       its D pin is the engine's load condition.
     - revision B bench ``review``, replayed ``ooo`` park and ``ooo`` park behind a
       full output queue
     - not a fault; passes on the revision B RTL
   * - DR-21
     - Swapped pairs of an ``ooo`` bearer at one PDU a cycle. The engine's silent walk
       still read every handle word and waited for it. Read from the plan, the walk
       also took an output slot for each mark.
     - medium
     - The output slot is not a fault, because the gated ``ev_valid`` is the engine's
       only way into the output queue. The handle reads were. ECO a ORs the walked
       context's flag into the engine's term for a handle word and output room, so
       an ``ooo`` walk reads no handle word and clears one mark a cycle.
     - revision B bench ``review``, rate of ``ooo`` swapped pairs
     - passes on the revision B RTL
   * - DR-22
     - Bearer 9 duplicated on both legs. Firmware reads RX_DELIV = 500, PDUs 500 to
       509 are delivered, and a write that sets ``ooo`` with RX_DELIV = 500 puts the
       window back, so the leg-B copies of 505 to 509 are delivered again.
     - medium
     - The interface states a procedure for a flag change, which writes RX_DELIV =
       RX_NEXT once every handle of the stopped bearer is back. A flag-only write was
       not taken, because for a bearer that owns a context it needs the flush to
       write the window back to bearer state, which revision A's flush does not do.
     - revision B bench ``config``, flag change by the procedure
     - passes on the revision B RTL
   * - DR-23
     - A read of ``BEYOND_WINDOW`` and then a write that clears ``seen``, while the
       merge serves the lanes or ``exc_ready`` is low. The write left delivery's
       configuration queue before the read's response entered the exception queue,
       so the response showed ``seen`` = 0.
     - low
     - Delivery takes a clearing write from its configuration queue only when no
       earlier response waits there.
     - revision B bench ``backpressure``, read then clear
     - passes on the revision B RTL
   * - DR-24
     - With ``exc_ready`` low, ``beyond_window`` words wait in the lanes only after
       the 256-entry exception queue is full. Filled with such words, at least 256
       precede the first response, which reads 255 against the count expected.
     - low
     - The case fills the queue with PDUs of a disabled bearer first and expects each
       count held at 255.
     - revision B bench ``backpressure``, read and increment at the merge
     - passes on the revision B RTL
   * - DR-25
     - Two PDUs of an ``ooo`` bearer on one leg, delivered in the wrong order, passed
       a scoreboard that checked each COUNT once in any order.
     - low
     - The scoreboard checks the deliveries of an ``ooo`` bearer in the order of each
       leg.
     - revision B bench, every run
     - passes on the revision B RTL
   * - DR-26
     - A PDU on leg B meets a write that changes ``ooo``. The documents gave three
       different rules for the flag it takes.
     - low
     - One rule in lane order: a PDU takes the flag and window of the last
       ``BEARER_CFG`` write of its bearer that its lane took before it.
     - revision B bench ``config``, flag changed mid-traffic
     - passes on the revision B RTL
   * - DR-27
     - Items of the ECO plan left open or wrong: filler in the ``[frozen]`` figures,
       where the ECO writes its databases, the Vt of new cells, the pipeline model
       change outside ``eco/``, delivery's chain named by its own index, no read
       between the clear of ``seen`` and the next PDU, and no timing estimate of the
       new paths.
     - low
     - The check counts only cells with signal pins, so filler is in neither figure.
       The ECOs write only under ``build/revb/``, new cells are RVT (LVT where timing
       needs it), the model change is ``eco/revb_model.patch``, the chain is the
       top's ``scan_in[97]``, the case reads after the clear, and the plan gives the
       timing of each new path.
     - revision B sign-off, not yet run; revision B bench ``window``, sticky flag
     - passes on the revision B RTL
   * - DR-28
     - Firmware could not tell revision B from revision A, and the count's scope, the
       marking of out-of-order deliveries and the way to change the flag were not
       stated.
     - low
     - ``BEYOND_WINDOW`` bit 9 reads 1 in revision B. The count is global and counts
       only words of reason ``beyond_window``. Out-of-order deliveries are type 1,
       sub 0, with no mark. The flag changes by the procedure of DR-22.
     - revision B bench ``config``, read path
     - passes on the revision B RTL
