Revision B bench and mutants
============================

Revision B is built from revision A's sources by three patches, which
``make revb-sources`` applies to a copy under ``build/revb/``:
``eco/revb_lane.patch`` (ECO a), ``eco/revb_delivery.patch`` (ECO b) and
``eco/revb_bench.patch`` (the bench, its reference model and its scoreboard).
Revision A's ``rtl/``, ``tb/`` and ``model/`` are unchanged. Each level's
design, bench, coverage and mutant checks were run with the sign-off command on
the revision B configurations, one level at a time with three jobs, as you run
them with
``signoff run signoff/pdcp_<level>_revb.toml --only design,bench,coverage,mutants``.
``make bench-revb`` runs the same checks of the top. The runs of all three
levels are of commit ff74f0d. The lane's run and the design, bench and coverage
checks of the top and delivery were repeated at commit 1984151, whose bench
adds the ``window`` case that catches the lane's mutant 15.

What the bench checks
---------------------

The cases are those of the engine specification, section Revision B bench
cases, added to the runs that it names. The reference model delivers a park of
an ``ooo`` bearer at once, keeps its slot as a mark without a handle, and
clears marks without a delivery at a gap fill, an expiry and a flush. It
follows ``BEYOND_WINDOW`` in the order of the exception stream. A response's
count is the number of ``beyond_window`` words between it and the previous
response, held at 255. Its ``seen`` is exact where the stream decides it and is
left open only for a word that may have entered the queue before or after a
clearing write. The scoreboard checks the deliveries of an ``ooo`` bearer in the
order of each leg and each COUNT of it once.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision B cases
   * - ``reorder``
     - release at once within 12 cycles, slot set, window advance, a stale copy
       after RX_DELIV has passed
   * - ``window``
     - 100 marks cleared by a gap fill and 99 by an expiry, then 128 COUNTs in
       swapped pairs into the reused slots; 300 ``beyond_window`` PDUs on two
       lanes read back as 255, the count's clear on read, the flag's clear and
       a write with bit 8 clear; COUNT 168 held behind RP while the engine
       clears slot 40, at eight phases
   * - ``config``
     - the flag written 0 to 3 cycles ahead of a PDU, set and cleared; set on a
       bearer with parked handles and a running timer; cleared on a bearer
       with marks; a leg-B PDU in the cycle of a write that clears it; the
       flag change by the interface's procedure on a bearer carried on both
       legs; the read path with its revision bit
   * - ``backpressure``
     - an ``ooo`` park behind a park with ``egr_0`` blocked and the lane's
       output full; reads at eight offsets behind a full exception queue with
       ``beyond_window`` words waiting in all four lanes; a read right ahead of
       a clearing write under a full queue; a clearing write swept across a
       ``beyond_window`` PDU over sixteen offsets; an ``ooo`` walk of 100 marks
       while the lane's output queue is full
   * - ``resets``
     - two core resets with marks and events in flight, the first word after
       each taken in the first ready cycle (a read of a count of 17, which
       reads 0, and a write that sets ``ooo`` followed by a PDU delivered at
       once); a time-base reset that keeps count and flag
   * - ``review``
     - two ``ooo`` parks into other words while the engine drains a third;
       swapped pairs of an ``ooo`` bearer, taken at 1.000 descriptors a cycle
   * - ``corner``
     - ``ooo`` set on a random half of the 48 bearers

Every revision A case runs unchanged on revision B with its expectations from
the revision B model. The ``config`` run's bearer 20, whose ``ooo`` is set,
therefore expects its two early PDUs at once.

The revision B bench of commit a6f84f2 was also run on revision A's RTL, where
it must fail. It
fails 7 of its 12 runs (``reorder``, ``window``, ``backpressure``, ``config``,
``resets``, ``review`` and ``corner``). Two of its first errors are these.

.. code-block:: text

   ERROR ooo bearer 20 delivered COUNT 0x00abcdf0 out of the order of leg 0
   ERROR read response type 4 sub 3 bearer 63 reg 0 ... expected data 0x0000000000000200

Results
-------

.. code-block:: text

   pdcp_top_revb       PASS design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
   pdcp_lane_revb      PASS design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2
   pdcp_delivery_revb  PASS design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2

   at commit 1984151
   pdcp_top_revb       PASS design 14 of 14, bench 16 of 16, coverage 3 of 3
   pdcp_lane_revb      PASS design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2
   pdcp_delivery_revb  PASS design 14 of 14, bench 15 of 15, coverage 3 of 3

.. list-table:: Revision B at commit ff74f0d, and the lane again at 1984151 (bars 90% of lines and branches, 26 of 30 and 14 of 20 mutants)
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All modules
     - Control logic
     - Survivors
     - Wall time
   * - ``pdcp_top``
     - 99.5%
     - 98.7%
     - 27 of 30
     - 17 of 20
     - 1, 7, 20; 91, 94, 101
     - 27 min
   * - ``pdcp_lane``
     - 99.3%
     - 98.1%
     - 27 of 30, 2 proved equivalent
     - 16 of 20, 1 proved equivalent
     - 1, 15, 20; 98, 100, 101, 106
     - 21 min
   * - ``pdcp_delivery``
     - 100%
     - 100%
     - 28 of 30, 2 proved equivalent
     - 17 of 20
     - 5, 30; 95, 101, 109
     - 11 min
   * - ``pdcp_lane`` at 1984151
     - 99.3%
     - 98.1%
     - 28 of 30, 2 proved equivalent
     - 16 of 20, 1 proved equivalent
     - 1, 20; 98, 100, 101, 106
     - 23 min

The bench figures equal revision A's, with 1.7007 G descriptors per second, 11
cycles of in-order latency, 20,876 cycles in the workload run, and swapped
pairs at 0.75 and interleaved parks at 0.901 descriptors a cycle. The twelve
runs of commit 1984151 took 20.8 s together, one after another, on a loaded
machine. Coverage at 1984151 is the same as at ff74f0d on every level.

The draws follow each expression's text, so most mutants are those of revision
A at shifted lines. The top's draw holds two mutants of patched logic, the
decode of the clearing write (12) and a context's ``ooo`` flag stuck at 1 (105),
and both are caught. The top's six survivors are the same changes as its
survivors in revision A, and the lane's 1, 20, 98, 100, 101 and 106 are the
lane's survivors there, each explained in Bench and mutants, section Bench runs
added for the whole sign-off runs. The lane's 107 and 110, survivors in
revision A, are caught here by the ``contexts`` run, and its 19 was proved
equivalent. Delivery's draw holds one mutant of ECO b, ``beyond_seen``
inverted (18), which the ``resets`` run catches. Its survivors are revision A's
5, 29, 95, 101 and 109, with 29 now numbered 30.

Lane mutant 15 survived at ff74f0d. It sticks bit 40 of the previous cycle's
bitmap clear mask, which the update stage forwards into a word it read a cycle
early. Revision A's ``corner`` run caught it with seed 1, and no directed case
reached it. In revision B that run sets ``ooo`` on half of its bearers, so its
traffic and timing differ. The ``window`` run now holds COUNT 168 behind RP
while the engine clears slot 40 after a drain of 127 handles, at eight phases
of its arrival. With the mutant, COUNT 168 of the fourth phase is discarded as
a duplicate instead of parking.

.. code-block:: text

   ERROR handle 0x2cc12a60: seen type 2 sub 2 bearer 188 reg 0 count 0x000000a8 ... expected delivery of COUNT 0x000000a8

Patched logic checked by hand
-----------------------------

Because the draws hold few mutants of the patched lines, each patched
expression was also changed by hand in a copy of the revision B sources, and
the bench was run on it. Six of the nine changes fail.

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that fail
   * - the engine's event raised for a mark of an ``ooo`` context
     - ``reorder``, ``window``, ``backpressure``, ``config``, ``review``,
       ``corner``
   * - the park of an ``ooo`` bearer sends no event (revision A's behaviour)
     - ``reorder``, ``window``, ``backpressure``, ``config``, ``resets``,
       ``review``, ``corner``
   * - the count wraps past 255
     - ``window``
   * - the clearing write does not wait for an earlier read's response
     - ``backpressure``
   * - the revision bit reads 0
     - ``window``, ``backpressure``, ``config``, ``resets``
   * - a write with bit 8 clear also clears ``seen``
     - ``window``
   * - an ``ooo`` walk reads its handle words
     - none at first; now the bound checker in ``reorder``, ``window``,
       ``backpressure``, ``config``, ``review``, ``corner``
   * - an ``ooo`` walk waits for output room
     - none at first; now the bound checker in ``backpressure``, ``corner``
   * - a clear wins over a ``beyond_window`` word in the same cycle
     - none at first; now the bound checker in ``backpressure``

The last three passed the bench. The first two change only the engine's
occupancy and handle-bank traffic, which shows at the ports only as timing
that the interface leaves open, and a clear and an increment in one cycle
can't be told at the ports from an increment just ahead of the clear. Each is
now answered by a checker bound into the RTL, in revision B's
``tb/pdcp_revb_checks.sv``, which ``eco/revb_bench.patch`` adds. One checker
in ``pdcp_lane_release`` holds a walk of an ``ooo`` context to a move of RP in
every cycle that holds its bitmap word, until it stops, so a handle read or a
wait for output room fails it. One in ``pdcp_delivery_exception`` holds
``seen`` set after every merged ``beyond_window`` word, also with a clear in
the same cycle. The specification states both in its section Internal
invariants.

Two bench cases were needed for the checkers to meet these cycles. The
``backpressure`` run now gives an ``ooo`` bearer on ``egr_1`` 100 marks and,
with ``egr_0`` blocked, sends its gap fill followed by 64 in-order PDUs of a
bearer on ``egr_0`` of the same lane, which fill the lane's output queue while
the engine walks the marks. Before it, only the random ``corner`` run met an
``ooo`` walk without output room. The clearing-write sweep of the same run
took eight offsets, and in all of them the clear reached the merge about 2
to 9 cycles ahead of the word, so the sweep now takes sixteen and crosses the
cycle in which both arrive. The sign-off command refuses a bind in the bench,
so the checkers run beside it in the simulator (``make bound-checks-revb``,
all twelve runs), and ``make bound-checks-caught`` applies each change from
``tests/cases/mutants/revb_*.patch`` to a copy of ``build/revb/rtl`` and
passes only when a run fails on a checker's message. These are the first
failing lines at commit e8a1056.

.. code-block:: text

   revb_ooo_handle_read     FAIL  test=reorder       ERROR: build/revb/tb/pdcp_revb_checks.sv:29: release engine: ooo walk of context 0 held at RP slot 2
   revb_ooo_output_wait     FAIL  test=backpressure  ERROR: build/revb/tb/pdcp_revb_checks.sv:29: release engine: ooo walk of context 0 held at RP slot 16
   revb_beyond_clear_first  FAIL  test=backpressure  ERROR: build/revb/tb/pdcp_revb_checks.sv:51: beyond-window count: seen clear after a beyond_window word that met a clearing write

On revision B's RTL all twelve runs pass with both checkers and revision A's
arm arbiter checker bound in. The sign-off command's design and bench checks
of the revision B top pass at the same commit, with unchanged figures and
9.2 s of simulation for the twelve runs together.

.. code-block:: text

   N/A   lock         (no locked copy beside the checkout, so nothing was compared; paraphrased)
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 74 s
   figures: bench_gdesc_per_s=1.7007 bench_cycles=20876 bench_latency_cycles=11
            bench_swapped_pair_rate=0.75 bench_interleaved_park_rate=0.901

The top's revision B mutant run was repeated with the new cases at the same
commit (``-j 4``). It catches 28 of 30 and 17 of 20 in control logic, as
before, with the same survivors, and the patched logic's mutants 12 and 105
are still caught. Delivery's and the lane's revision B mutant runs were not
repeated.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 985 s   survivors 1, 20; 91, 94, 101

Revision A
----------

Revision A's bench, unchanged, passes on revision A at the same commit.

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 92 s

Continuous integration
----------------------

``make ci`` now runs ``make bench-revb`` with the lock, design and bench checks
right after revision A's bench. That step took 113 s here with three jobs, so
CI grows by about two minutes. ``make revb-sources`` stops and removes the copy
when a patch does not apply cleanly. Given the lane patch twice, it failed at
the second one.

What was not run
----------------

The gate-level runs and every layout check were not run. Revision B's
netlists come from the ECO scripts, which are not part of this change, so the
revision B configurations carry no ``[files]``, no ``[frozen]`` table and no
goals on ``cells_added`` and ``cells_moved`` yet. The top's configuration names
no partition views for the same reason. The lock check reads N/A in this
working copy, which has no locked copy beside it. The pipeline model's patch
(``eco/revb_model.patch`` in the revision B ECO plan) was not written at
this commit. It was written later, and Lane protocol models gives its runs.
The message model gained the flag at commit 232340d, in the same patch. The ``corner`` run also passes with seeds
2 to 12, run by hand at commit ff74f0d.

The bench patch was later carried onto revision A's bench as it stands at the
netlist freeze, whose runs had gained the checks that answer revision A's
surviving mutants. Revision B's design and bench checks of the top pass on
it (16 of 16 bench items); its coverage and mutants were not run again.
