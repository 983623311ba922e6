Bench and mutants
=================

The engine's testbench runs twelve times on the RTL through the sign-off
command (``make bench``), in Verilator. Every run ends in BENCH PASS on the
RTL of this record. The random run passes with its listed seed and also with
seeds 2 to 20, which were run by hand on an earlier RTL. The figures below
are those of the bench check in the whole sign-off run of the top at commit
3a3c3b5, where it took 387 s beside the other checks:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 387 s
   figures: bench_gdesc_per_s=1.7007 bench_cycles=20876 bench_latency_cycles=11
            bench_swapped_pair_rate=0.865 bench_swapped_pair_rate_windows=0.855
            bench_swapped_pair_rate_aligned=0.877 bench_swapped_pair_rate_bursts=0.948
            bench_swapped_pair_rate_zero=0.879 bench_swapped_pair_rate_mod16=0.871
            bench_interleaved_park_rate=1.008

The sustained workload carries 1.7007 G descriptors per second with the legs on
different lanes, which is both legs at the full clock rate. The longest
pin-to-pin latency of an in-order PDU is 11 cycles. Swapped pairs on eight
bearers a lane run at 0.865 descriptors a cycle on the review load, 0.855 with
random windows and SN sizes, 0.877 with aligned windows, 0.948 with aligned
windows and two positions of a bearer at a time, 0.879 with every RX_DELIV 0
and 0.871 with RX_DELIV equal modulo 16, and the review run holds every one
to 0.75.
Interleaved parks of a split bearer run at 1.008. One bearer of swapped pairs
runs at 1.000, and a split bearer at 1.003, which the bench holds to at least
0.97.

Swapped pairs on eight bearers a lane
-------------------------------------

The review run's swapped-pair loads fail on the RTL of commit a670e18: the
review load took 0.624 descriptors a cycle and the random windows 0.542 to
0.573. The load of two positions a bearer at a time was added against the
top's control mutant 106, which inverts ``park_valid && !wait_fill &&
(park_bank == tgt_bank)`` in the park's room of lane 0. A trial copy of the
load on other bearers failed on that mutant with seeds 1 to 5, each time a
handle leaving twice, and with the load in the review run the top's control
draw rose from 13 to 14 of 20. ``make swapped-pair-draws``
runs the review run with 48 seeds on each revision and lists the draws below
0.75 (interface specification, Stalls).

With the bank ``COUNT[3:2] XOR context[2:1]`` (commit 85d8ac0) the review
run holds every swapped-pair load to 0.75: the aligned windows get a bar,
and two loads join them, every RX_DELIV 0 with 12-bit SNs and RX_DELIV equal
modulo 16 with random SN sizes. On the RTL before the new bank they fail:

.. list-table::
   :header-rows: 1

   * - Load
     - Before the new bank, revision A
     - Commit 3a3c3b5, revision A
     - Commit 3a3c3b5, revision B
   * - aligned windows, one position at a time
     - 0.632
     - 0.877
     - 0.816 (0.796 to 0.852 over 48 draws)
   * - every RX_DELIV 0
     - 0.664
     - 0.879
     - 0.820 (0.789 to 0.852)
   * - RX_DELIV equal modulo 16
     - 0.641
     - 0.871 (0.860 to 0.874)
     - 0.820 (0.791 to 0.840)

The new bank spreads the load of two positions a bearer at a time too, which
then read 0.948 and no longer caught the top's control mutant 106, so the
draw kept 13 of 20. The review run now adds parks of four bearers into one
handle bank: eight bearers park once in turn and take contexts 0 to 7, and
those of contexts 0, 1, 4 and 5, whose windows lie 8 apart modulo 16 where
context[2:1] differs, park COUNTs 2 to 127 one a bearer in turn and two for
one bearer of each turn, behind a held-back first COUNT. Run alone in the
simulator, it passed on the RTL and failed on a hand-made copy of mutant 106
with handles delivered for the wrong COUNT. The draws of the top at commit
3a3c3b5 then caught 14 of 20 in both revisions. Two earlier tries of such a
load did not catch 106: one bearer's parks into two banks never filled both
waiting places, and swapped pairs of five bearers held in two banks by
parked bearers ran at 0.938. A third, with eighteen contexts held by parked
bearers, could not run, as the bench's model refuses an allocation that may
find no free context.

The survivors of the new handle store in the lane's and the top's draws of
commit 920105e have no test:

.. list-table::
   :header-rows: 1

   * - Draw and mutant
     - Change
     - What is known
   * - lane 24
     - bit 42 of a pending clear kept where a park into its slot drops it
     - the park a cycle earlier already drops the clear; not proved
   * - lane 94, top 94
     - which handle-buffer entry counts as free, or kept from write-back
       by a park into it
     - a retiring entry takes the park in the same cycle, so the change
       seems to move only write-backs; not proved
   * - lane 101, lane 107
     - an entry's write-back guard stuck
     - not analysed
   * - lane 104, top 105
     - a waiting handle whose slot is parked again is not dropped
     - needs a park into a waiting park's slot, a later COUNT, which no
       load was seen to make
   * - top 99
     - the op behind a park does not keep its word from write-back
     - needs the word written back and its entry taken by another park in
       the same cycle, with both waiting places taken; not seen
   * - lane 108
     - RX_REORD not written at context 14's allocation
     - not analysed

Faults the bench found
----------------------

The first full run failed three runs on the lane. A gap fill by an op of the
engine's own context let the engine stop with RX_DELIV on a parked slot, so the
run behind the filler waited for t-Reordering. COUNT comparisons were unsigned,
so an expiry across COUNT 2^32 moved RX_DELIV back. And the engine applied the
timer rules when its walk ended, with an RX_NEXT that PDUs parked during the
walk had raised, so a second gap got the first gap's deadline. The first two
were fixed in place. The third was first patched with marks of RX_NEXT, which
still failed the random run on six of its first twelve seeds, and was then
fixed by the timer stage, which moves RX_DELIV at the gap fill as 3GPP does.

Mutants
-------

The first mutant run caught 20 of 30 and 11 of 20 in control logic, under the
bars of 26 and 14. Most survivors sat in lanes and state banks that no directed
case reached. The bench now sweeps every context of every lane, reads back
bearers of every lane and bank after a reset, and measures timer lengths at two
values of ``TIMER_UNIT``. It catches 26 of 30 (23 failed, 3 hung, one proved
equivalent and replaced) and 15 of 20 in control logic.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test at the ports catches it
   * - 1
     - lane 1 expiry queue count never falls on a pop
     - the queue's ready becomes one entry too cautious, so an expiry waits one
       scan of 128 cycles at most, inside the stated lateness
   * - 6
     - delivery ignores a stop that meets an arm write of the same context
     - the stale entry fires with the old generation, which the lane drops;
       only the one-cycle intake stall shows
   * - 12
     - lane 2 output valid loses its reset
     - it takes its value from a register that is reset, so it is low from the
       second edge in reset, like the reset version
   * - 19
     - bit 6 of the time-base count inverted at the adder input
     - from reset the mutated count still reaches its end after 124 steps, so
       the tick period is unchanged (worked out by hand)
   * - 90
     - lane 0 entry 6 ignores a flush flag set with its update
     - caught later by a flush with parked handles in the contexts run
   * - 91
     - reset value of delivery's arm arbiter pointer
     - changes only which lane's arm is written first
   * - 94, 101
     - lane 1 early owner check stuck at true
     - needs a context freed or handed over between an op's state read and its
       context read outside the forwarded cases; no port sequence was found
   * - 109
     - lane 1 generation counter's low bit stuck on an arm
     - analysed later, under Answers to the survivors

Mutant 90 is now caught by a flush with parked handles in the contexts run.
Mutant 109 survives; the last section gives what is known of it.

Bench runs added for the whole sign-off runs
--------------------------------------------

Each level's whole sign-off run draws its own mutants from its own RTL, and
the lane's and delivery's first draws fell under the bars: the lane at 25 of
30 and 12 of 20 in control logic, delivery at 23 of 30. These checks were
added to the existing runs, each from the interface specification.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
   * - ``latency``
     - each leg takes one word a cycle on every lane, and on shared egress
       streams that two lanes feed
   * - ``reorder``
     - both legs open a gap in the same cycle on every pair of lanes, and
       every timer expires in its window
   * - ``backpressure``
     - 64 slow-path words wait behind a blocked ``exc_ready`` and then leave
       one a cycle, twice; with ``egr_0`` blocked every lane passes the same
       number of ``egr_1`` words
   * - ``resets``
     - the cycles from reset release to ingress ready, with and without
       ``scan_mode``; a reset across one edge with ``scan_mode`` high drops
       every word in flight
   * - ``snwrap``
     - a late copy of the largest SN after RX_DELIV has crossed into the next
       HFN is stale
   * - ``contexts``
     - every context flushed with two handles parked above a hole; timer arms
       of all 24 lane-0 contexts against arms of the other lanes, so that
       lane 0's arm ready falls
   * - ``duplicates``
     - three lane-0 contexts park into the bitmap word that the release
       engine is clearing behind a drain of 127 handles, and a later COUNT in
       each cleared slot is delivered (added at commit 17f1556)

Checks added against the survivors of the runs at commit e02adc6 and the
expiry lateness:

.. list-table::
   :header-rows: 1

   * - Run
     - Check
   * - ``contexts``
     - all 96 timers due in one unit, each expiry walking 127 holes before
       its delivery, and every delivery within the expiry lateness of the
       interface specification's Timer resolution, 3,575 cycles after the
       tick at which ``now`` reaches its due value (3,423 at most in the run)
   * - ``contexts``
     - a flush of lane 0 taken between two drains hands over to the second
       drain within 10 cycles, the pipeline's present timing
   * - ``contexts``
     - an in-order PDU right behind parks into three words of one handle
       bank leaves within the stated 12 cycles
   * - ``backpressure``
     - an expiry that overtakes 40 gap fills queued behind a blocked
       ``egr_0`` still releases its parked COUNT soon after ``egr_0`` flows;
       the case fails when no fill waits behind the expiry
   * - ``latency``
     - in-order PDUs behind swapped pairs whose stops meet their arms in
       delivery keep one word a cycle and the 12-cycle latency
   * - ``resets``
     - a zero-length timer takes as long to its release after each of two
       core resets
   * - ``reorder``
     - 24 lane-1 timers due at one tick, each walk passing one hole, start
       their releases within 300 cycles of one another (231 in the run), a
       bound of the design's own

Several of these checks hold the pipeline's present timing. The interface
now states those figures, as the section Arm arbiter survivors and stated
timing lists, and they will need new values if the pipeline changes.

.. list-table:: Mutants of the whole runs at commit e02adc6 (bars 26 of 30, 14 of 20)
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``pdcp_lane``
     - 27 of 30, 1 proved equivalent
     - 14 of 20, 1 proved equivalent
     - 1, 19, 20; 98, 100, 101, 106, 107, 110
   * - ``pdcp_delivery``
     - 28 of 30, 2 proved equivalent
     - 17 of 20
     - 5, 29; 95, 101, 109
   * - ``pdcp_top``
     - 27 of 30
     - 17 of 20
     - 1, 7, 20; 91, 94, 101, the same changes as mutants 1, 6, 19, 91, 94
       and 101 of the earlier draw in the table above

Answers to the survivors
------------------------

Each survivor of the runs at commit e02adc6 was answered by a test, a proof
or a written reason. A kill was shown by running the sign-off command's own
mutated netlist of that run in the bench with ``+signoff_mutant=N``, where the
same build with no mutant passed. The proofs are rerun by
``make prove-mutants`` and fail on anything but a finished proof. They apply
each mutation from ``tests/cases/mutants/`` to a copy of the RTL.

Equivalence checking was tried first and serves two proofs. For the others it
was seen to fail: it refuses a mutated RTL as the candidate, it found no
register relation within 900 s on the lane's mutant 19, and it reports a
difference on the lane even for a patch that changes only a comment. It also
compares an SRAM's pins in every cycle, write enable low or not. SymbiYosys
with Yices and ABC's PDR stands in for those proofs. The tools document,
section Mutants, holds the messages.

.. list-table:: Survivors of the runs at commit e02adc6
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - lane 20
     - the op right behind an expiry of its context no longer held
     - caught by ``backpressure``: the fill right behind the expiry undoes
       its move of RX_DELIV and the parked COUNT leaves 2,144 cycles late
   * - lane 107
     - a bank write-enable term stuck at 0
     - caught by ``contexts``: a word is written back early and read back,
       a later park is held, and the in-order PDU behind it takes 15 cycles
   * - lane 110
     - the engine walks once more after a flush
     - caught by ``contexts``: the handover from the flush to the next drain
       takes 19 cycles instead of 10
   * - lane 19
     - bit 8 of context 22's t-Reordering duration inverted in reset
     - proved equivalent at the lane's ports by SymbiYosys (PDR), in two
       tasks: the context tables compared with every input free and every
       output held equal in every cycle, valid or not (115 s), under an
       assumption that the timer stage writes only owned entries, which the
       second task proves on the pipeline (18 s). Only context 22 is
       mutated, so the earlier reading of this row was wrong
   * - lane 100
     - the park's free-entry search taken as found
     - unreachable: k-induction of depth 2 on the mutated lane proves that
       every park finds its handle word buffered or a free entry (16 s)
   * - lane 98
     - bit 2 of context 10's generation stuck at 1 on an arm
     - open. Not equivalent at the lane's ports (the same table check fails
       in 3 steps, which shows the check can fail). At the top only an
       expiry that trails its context by 8 arms is judged otherwise, and by
       reading the RTL an expiry trails by a few arms at most. Not proved
   * - lane 1
     - ``u_pipe.ahead[13]`` stuck at 0 in the successor test
     - open. By reading the RTL it changes only whether one empty engine
       walk happens at RX_NEXT - RX_DELIV of 8,192 or 8,193, which can cost
       the lane's input a cycle that the interface allows under Stalls
   * - lane 106
     - RX_REORD of context 14 not written at its allocation
     - open. By reading the RTL every allocation is followed by an arm that
       writes RX_REORD, and the op behind takes it by forwarding; only an
       expiry in that cycle could read it, for a stall of a few cycles
   * - lane 101
     - a disabled bearer's context number used
     - open. By reading the RTL every reader of that number is gated by
       ownership or by a timer event, which an op without a context never
       has. A proof must compare two copies of the pipeline, not written
   * - top 94, 101
     - lane 1 early owner check stuck at true
     - open. An op's ownership differs from the table only around a held
       ``BEARER_CFG`` write or a free already in flight; no port sequence was
       found. A single-design check fails on the held write, and a proof
       must compare two copies of the context flags
   * - delivery 95
     - the scanner's clock enable in reset inverted
     - caught by ``resets``: a zero-length timer takes 38 cycles after the
       first core reset and 159 after the second
   * - top 7
     - delivery ignores a stop that meets the table write of an arm
     - caught by ``latency``: cancelled timers expire and cost input
       cycles, 3,000 PDUs take 3,008 cycles and the worst latency is 14
   * - delivery 29
     - a term of the exception round robin stuck at 1
     - proved equivalent by equivalence checking of the mutated module's
       netlist against the RTL from a reset (37 s)
   * - top 20
     - bit 6 of the time-base count inverted at the adder input
     - proved equivalent the same way: the count takes another sequence but
       ends after the same 124 steps; bit 0 inverted fails the proof
   * - delivery 101
     - the timer-table write registers loaded in cycles without a grant
     - proved equivalent by k-induction with the table macro cut out: every
       output, register and macro pin agrees whenever the write is enabled
   * - delivery 5
     - lane 3's fourth timer-queue slot
     - unreachable with the lane's timing, proved in two parts: the lane
       sends an arm only two cycles after a cycle with its ready high, and
       given that no arm enters a fourth slot. Under the interface's looser
       rule, an arm up to two cycles after ready falls, the slot is reached
   * - delivery 109, top 91
     - the arm arbiter's pointer, not moved or stuck
     - caught by a checker bound into the arbiter, beside the sign-off bench,
       as the section Arm arbiter survivors and stated timing gives. Only
       which lane's arm is written first changes, for a few dozen cycles, and
       an expiry can move one timer unit later within the stated D + 1 units,
       so no port check can hold to it
   * - top 1
     - lane 1's expiry queue count never falls on a pop
     - open. A due timer can wait one more scan of 128 cycles. A ``reorder``
       case of 24 lane-1 timers due at one tick passes with and without it
   * - top 90 and 109 of the earlier draw
     - lane 0's flush flag of entry 6; lane 1's generation low bit
     - 90 is the current top draw's mutant 90, caught by ``contexts``. 109 is
       not in the current draw; applied as bit 0 stuck at 1 on every lane-1
       arm, it passes all runs, with the finding of lane 98


Arm arbiter survivors and stated timing
---------------------------------------

Delivery's mutant 109 sticks ``grant[2]`` at 0 as the condition that moves the
arm arbiter's pointer (``u_timers.last``), so a grant of lane 2 leaves the
pointer where it was. The top's mutant 91 sticks bit 1 of the pointer's next
value at 1, so the pointer stays on lane 2 or 3. Both only change which lane's
arm is written first, so no port check can hold to them. The bench now has a
checker bound into ``pdcp_delivery_timers`` (``tb/pdcp_delivery_checks.sv``),
which holds the pointer to 3 after every cycle in reset, to the granted lane
after each grant and to its value in a cycle without a grant, and each grant
to the first requesting lane after the pointer. The specification states it
in its section Internal invariants.

The sign-off command can't carry the checker. With the file in the delivery
configuration's bench list its design check failed with ``fail bench/inside:
1 places where the bench reaches inside the design``. Its mutants check writes
the mutated level as one flat module with numbered nets, so a bind finds no
``pdcp_delivery_timers`` to go into and is dropped without a message, which
the delivery run below shows in its ``mutants/mutated.v``. The checker
therefore runs beside the sign-off bench in the simulator, in all twelve runs,
through ``make bound-checks``, and ``make bound-checks-caught`` applies each
mutant as a patch (``tests/cases/mutants/delivery_109.patch`` and
``top_91.patch``) and passes only when a run fails on the checker's message.
CI runs both. The same checker is proved on ``pdcp_delivery_timers`` with
every input free by ``make mutant-proof-delivery-109`` (model check, PDR),
and fails in seven steps on either patch.

.. list-table:: Bound checker runs at commit e8a1056
   :header-rows: 1

   * - Design
     - Runs
     - First line of a failing run
   * - RTL
     - 12 of 12 pass
     - 
   * - delivery mutant 109
     - 10 of 12 fail (``latency`` and ``duplicates`` pass)
     - ``ERROR: tb/pdcp_delivery_checks.sv:47: delivery arm arbiter: pointer 0 after a grant of lane 2``
   * - top mutant 91
     - 12 of 12 fail
     - ``ERROR: tb/pdcp_delivery_checks.sv:47: delivery arm arbiter: pointer 3 after a grant of lane 1``

The sign-off command's own counts do not change, because its bench does not
hold the checker. Its mutant runs of this change, on the RTL and bench of
commit 7594a80 with ``-j 4``, gave these results.

.. code-block:: text

   pdcp_delivery  PASS  mutants  2 of 2 items passed, 425 s   survivors 5, 29; 101, 109
   pdcp_top       PASS  mutants  2 of 2 items passed, 1014 s  survivors 1, 20; 91, 94, 101

The bench runs of the sign-off command pass at commit e8a1056, with the same
figures as before and 8.8 s of simulation for the twelve runs together.

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 49 s
   figures: bench_gdesc_per_s=1.7007 bench_cycles=20876 bench_latency_cycles=11
            bench_swapped_pair_rate=0.75 bench_interleaved_park_rate=0.901

Timing that the bench holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check of the bench and its reference model that holds a figure was read
against the interface specification. Most figures are the interface's own or
looser than one of its rules: the 12-cycle latency, one descriptor a cycle,
1.7 G descriptors per second, the 128-cycle memory clear, the reset levels,
the leg order under ``LEG_POLICY``, the exception queue's word a cycle, the
expiry window of ``D`` + 1 units with the lateness of Timer resolution, and a
drain under load at no more than two cycles a handle. The equal release times
of a zero-length timer after two core resets follow from a reset that clears
every ``clk``-domain register. Five checks held figures that the interface did
not state. Each is now stated in the interface specification, section Timing
the design keeps, and no check was relaxed, so no mutant kill is lost.

.. list-table:: Checks that held unstated timing, at commit e8a1056
   :header-rows: 1

   * - Run
     - Check
     - Figure held
     - Measured
   * - ``latency``
     - both egress streams each fed by two lanes at one word a cycle
     - N PDUs a leg in N + 8 cycles
     - 384 in 384
   * - ``contexts``
     - a flush between two drains
     - next drain 1 to 10 cycles after the flush
     - 10
   * - ``reorder``
     - 24 lane-1 timers due at one tick
     - first deliveries within 300 cycles
     - 231
   * - ``backpressure``
     - ``egr_0`` blocked, pairs on both streams on each lane
     - 1 to 11 ``egr_1`` words, equal on every lane
     - 6 on every lane
   * - ``backpressure``
     - an expiry behind 40 fills at a blocked ``egr_0``
     - first delivery within 600 cycles after ``egr_0`` flows
     - 107

The proof of delivery's mutant 5 rests on the lane's arm timing, which the
interface now states under Partition ports: the lane raises
``tmr_arm_valid`` only two cycles after a cycle with ``tmr_arm_ready`` high.
The proof of the lane's mutant 100 rests on every park finding its handle
word in the write buffer or a free entry, now stated under Stalls. Both are
also listed as internal invariants in the specification.

Not run here: coverage, gate-level runs and every layout check, none of which
this change touches, and the revision B mutant runs.
Tests for the survivors at commit 7594a80
-----------------------------------------

The survivors of the draws at commit 7594a80 with neither a test nor a proof
were lane 1, 98, 101 and 106 and top 1, 94 and 101. Lane 98 and lane 1 show at
the lane's ports, so they got tests there, which count in the sign-off. The
others change only state inside a lane that no port sequence was found to
show, so each got a check of that state bound into the lane's RTL. Lane 1 has
both.

The lane bench (``pdcp_lane_tb``) drives the lane's ports in place of the top
and delivery, and sends expiries of its own choice. It is an extra bench of
the lane configurations of both revisions, with two runs. ``generations`` arms
each of the 24 contexts nine times and checks that every arm carries the
generation after the last. It then sends an expiry for each of the eight arms
before the current one, which the lane must ignore, and one of the current
arm, which must release the parked COUNT. ``gaps`` fills RX_DELIV while
RX_NEXT lies 8,192 and 8,193 above it and checks that the parked COUNT above
leaves as soon after the fill as for a bearer with RX_NEXT two above (4 cycles
in the run). That is the pipeline's present timing, which the interface leaves
open. The run also sends PDUs of a disabled bearer while four contexts are
owned.

The bound checks, and the invariants they hold, are listed in the engine
specification, section Lane. They can't count in the sign-off. Its mutant
check simulates a flattened netlist whose internal nets have no names, where a
bind finds nothing, and its design check refuses a bench that binds into the
design. Listed in the bench files, the checks gave:

.. code-block:: text

   fail bench/inside: 3 places where the bench reaches inside the design: tb/pdcp_lane_checks.sv:116
        bind pdcp_lane_input, tb/pdcp_lane_checks.sv:124 bind pdcp_lane_pipe, tb/pdcp_lane_checks.sv:144
        bind pdcp_lane_context

They were first run through the sign-off command's bench check with the
checks added to a copy of each configuration, which passed all 14 runs of
the lane's benches and all 12 of the top's on the RTL and caught each
mutation applied as a patch to a copy of the RTL. They now run with the arm
arbiter's checker in the simulator, through ``make bound-checks`` on both
revisions and ``make bound-checks-caught`` on the patches of lane mutants 101
and 106 and top mutants 1, 94 and 101. At commit 28094e5 every run passed on
the RTL of both revisions and each patch was caught, for example::

  ERROR: tb/pdcp_lane_checks.sv:68: pdcp_tb.dut.u_lane1.u_pipe.u_pipe_checks: bearer 7 owns no context but passes on context 1, not 0
  ERROR: tb/pdcp_lane_checks.sv:105: pdcp_tb.dut.u_lane0.u_context.u_context_checks: context 14 allocated at RX_DELIV 0x000111d4 holds RX_REORD 0x00000000
  bound checks: PASS, every change caught


.. list-table:: Survivors of the draws at commit 7594a80 and their tests
   :header-rows: 1

   * - Mutant
     - Change
     - Test
     - Outcome
   * - lane 98
     - bit 2 of context 10's generation stuck at 1 on an arm
     - ``generations`` at the lane's ports
     - caught in the sign-off's own mutant run (``pdcp_lane_tb.test=generations``):
       ``context 10 armed with generation 12 after 7``, and the stale expiry
       released COUNT 17
   * - lane 1
     - ``u_pipe.ahead[13]`` stuck at 0 in the successor test
     - ``gaps`` at the lane's ports, and the work flag at a delivery below
       RX_NEXT
     - caught in the sign-off's own mutant run (``pdcp_lane_tb.test=gaps``):
       ``bearer 0, RX_NEXT 8192 above: COUNT 1 left 8 cycles after COUNT 0,
       bearer 5's 4``. The bound check gives ``bearer 0 delivered COUNT
       0x00000000 with RX_NEXT 0x02000 and set no work``
   * - lane 101
     - a disabled bearer's PDU passes on the context that a park would take
     - the context number of an op without a context
     - caught by the bound check in ``gaps`` and in the top bench's
       ``backpressure``: ``bearer 7 owns no context but passes on context 1,
       not 0``. Survives the sign-off
   * - lane 106
     - RX_REORD of context 14 not written at its allocation
     - RX_REORD in the cycle after an allocation
     - caught by the bound check in ``contexts`` and ``corner``: ``context 14
       allocated at RX_DELIV 0x000111d4 holds RX_REORD 0x00000000``. Survives
       the sign-off
   * - top 1
     - ``u_lane1.u_input.exp_pop`` stuck at 0 in the expiry queue's count
     - the count against the queue's occupancy a cycle later
     - caught by the bound check in 8 of 12 runs: ``expiry queue holds 0, its
       count said 1``. Survives the sign-off
   * - top 94
     - lane 1's early owner check takes context 21 as selected and owned
     - the early owner check against the context table
     - caught by the bound check in 4 of 12 runs: ``op of bearer 0 at context 0
       found the owner live, the table says gone``. Survives the sign-off
   * - top 101
     - lane 1's early owner check finds every owner live
     - the same
     - caught by the same check in all 12 runs. Survives the sign-off

The mutant runs below used four jobs on a loaded machine. The lane's first run
is of commit 7594a80 as it stands, the second adds the lane bench (commit
fb54c56) and the third its fill timing (commit f67a676). The top's bench is
that of commit 7594a80.

.. list-table:: Mutant runs (bars 26 of 30, 14 of 20)
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - ``pdcp_lane``, commit 7594a80, 754 s
     - 28 of 30, 1 proved equivalent
     - 16 of 20, 1 proved equivalent
     - 1, 19; 98, 100, 101, 106
   * - ``pdcp_lane``, commit fb54c56, 517 s
     - 29 of 30, 2 proved equivalent
     - 17 of 20, 1 proved equivalent
     - 1; 100, 101, 106
   * - ``pdcp_lane``, commit f67a676, 437 s
     - 30 of 30, 2 proved equivalent
     - 17 of 20, 1 proved equivalent
     - 100, 101, 106
   * - ``pdcp_top``, 1047 s
     - 28 of 30
     - 17 of 20
     - 1, 20; 91, 94, 101
   * - ``pdcp_lane_revb``, commit fb54c56, 525 s
     - 29 of 30, 2 proved equivalent
     - 17 of 20, 1 proved equivalent
     - 1; 100, 101, 106
   * - ``pdcp_lane_revb``, commit f67a676, 460 s
     - 30 of 30, 2 proved equivalent
     - 17 of 20, 1 proved equivalent
     - 100, 101, 106

Revision B's lane runs catch mutants 98 and 1 with the same runs of the lane
bench, and ``make bench-revb REVB_CHECKS=lock,design,bench`` passes its design and
bench checks with the new files. The lane's coverage check with the lane
bench of commit fb54c56 passes (lines 99.3% and branches 98.1% by the top bench alone). Its
gate-level check runs only the top bench, so the lane bench has not been run on
a netlist. That check passed its 24 runs on the lane netlists of commit
7594a80.

Mutant 19 of the lane survived the first run and was proved equivalent in the
later ones, on the same RTL, so the lane draw's verdicts still vary between runs.
At a release only the design's own bench counts, and every run with the lane
bench notes 96.7% and 80.0% by the top bench alone, so mutants 1 and 98 count
as survivors there. At the sign-off lane 101 and 106 and top 1, 94 and 101
still survive, each caught only by its bound check. Lane 19 and 100 and top 20
keep the proofs recorded above, which were not run again (``make
prove-mutants``), and top 91 is not answered here.
Repeatability of the lane's draw
--------------------------------

The lane's revision A draw caught 28 of 30 in the whole run of commit 3c9aa04
and 29 of 30 in that of commit 4dfe9f3, with the same RTL, bench and draw. To
find the mutant that moves, the lane's mutants check was run without the other
checks seven times at the RTL, bench and draw of commit 7594a80, each on four
threads with an output folder of its own (``signoff run signoff/pdcp_lane.toml
--only mutants -j 4 --out FOLDER``). Other builds shared the machine
throughout, so no run was idle. Runs 1 and 6 ran alone, runs 2 to 5 ran two at
a time beside a full build, and run 7 ran beside the top's own mutants check
(``signoff run signoff/pdcp_top.toml --only mutants -j 4``). The load is the
one-minute load average of 15 cores.

.. list-table:: Lane mutant runs at commit 7594a80 (bars 26 of 30, 14 of 20)
   :header-rows: 1

   * - Run
     - Time, UTC
     - Load at start
     - Load at end
     - Caught, all modules and control logic
     - Survivors
     - Mutant 19
   * - 1, alone
     - 16:47 to 16:59
     - 2.8
     - 34.7
     - 29 of 30, 16 of 20
     - 1, and 98, 100, 101, 106 in control logic
     - set aside
   * - 2, beside 3, with ``patience = 3``
     - 17:10 to 17:24
     - 26.6
     - 27.9
     - 28 of 30, 16 of 20
     - 1, 19, and 98, 100, 101, 106 in control logic
     - survived
   * - 3, beside 2
     - 17:10 to 17:25
     - 26.6
     - 26.5
     - 28 of 30, 16 of 20
     - 1, 19, and 98, 100, 101, 106 in control logic
     - survived
   * - 4, beside 5
     - 17:29 to 17:42
     - 24.6
     - 30.3
     - 28 of 30, 16 of 20
     - 1, 19, and 98, 100, 101, 106 in control logic
     - survived
   * - 5, beside 4
     - 17:29 to 17:43
     - 24.2
     - 27.0
     - 28 of 30, 16 of 20
     - 1, 19, and 98, 100, 101, 106 in control logic
     - survived
   * - 6, alone
     - 18:17 to 18:25
     - 9.3
     - 13.2
     - 29 of 30, 16 of 20
     - 1, and 98, 100, 101, 106 in control logic
     - proved equivalent
   * - 7, beside the top's mutants check
     - 18:31 to 18:40
     - 17.2
     - 42.3
     - 29 of 30, 16 of 20
     - 1, and 98, 100, 101, 106 in control logic
     - proved equivalent

Mutant 19 is the only one whose verdict changes. It inverts bit 8 of context
22's t-Reordering duration in reset, and the project's own proof shows it
equivalent at the lane's ports (``make prove-mutant-lane_19`` passed again,
in 82 s). Mutants 6 and 95 were proved equivalent in all seven runs. Every
other mutant was caught in all seven, although whether a run failed or hung,
and which run caught it first, differed from run to run. The whole run of
``make signoff`` at commit 7594a80, in which both revisions of the lane ran
beside both revisions of delivery, gave the survivors of run 6 at both
revisions and proved mutant 19 equivalent at both.

The sign-off command decides mutant 19 by two proofs in its analysis of
mutants that change only a RAM's idle pins, a looser one and then a strict
one, each allowed 22 s of processor time. Each proof came in one of two forms,
whose searches differ from their first step. The quick form proved its
property in 5 to 22 s, and the slow form had not finished when the limit
stopped it. In runs 6 and 7 and in the whole run both proofs took the quick
form, so mutant 19 was proved equivalent. Runs 6 and 7 therefore gave the same
survivor list, once alone and once beside another mutants check, but run 7's
looser proof finished at 21.01 s, close to the limit. In run 1 the looser
proof took the quick form and finished at 22.01 s, just inside the limit, and
the strict one took the slow form, so mutant 19 was set aside. In runs 2 to 5
the looser proof took the slow form and stopped after 31.8 to 34.0 s of wall
time, and a last proof of 20 s also ended undecided, so mutant 19 counted as a
survivor. The slow form came only on the busier machine, but the load does not
separate the two forms cleanly (run 1's looser proof took the quick form at a
load of 40), and the command's logs do not say why it poses one or the other.
Even the quick form can run into the limit under load, since the processor
time of identical work varies. The bench's unmutated ``config`` run took
between 5.3 and 10.3 s of processor time across runs 1 to 3.

Run 2 had ``patience = 3`` in the lane's configuration. Its proofs kept their
limits of 20 and 22 s, and its verdicts matched run 3, so that setting does
not reach the mutant proofs and was not kept. No other setting of the
configuration was found that bears on these proofs, and the bench, the RTL
and the draw were left as they are. The variation therefore remains. The
lane reads 29 of 30 when the command finishes its analysis of mutant 19, and
28 of 30 when it does not, both above the bar of 26. When you need the count
to repeat, run the sign-off on an otherwise quiet machine. Every record of
the sign-off tables now lists each level's survivors, with those proved
equivalent or set aside, so a differing count names its mutant. The script
that writes those tables was seen to fail on two bad copies of run 1's
report, one without the mutants check and one whose notes leave out
survivor 98:

.. code-block:: text

   signoff_summary: pdcp_lane has no mutants check
   signoff_summary: pdcp_lane names survivors [('all', 1), ('control', 100),
     ('control', 101), ('control', 106)] in its notes and [('all', 1),
     ('control', 98), ('control', 100), ('control', 101), ('control', 106)]
     in .../dropped/mutants/mutants.csv

Delivery does not share the risk. In the whole run of commit 7594a80, every
proof that decided a delivery mutant, at both revisions, finished in under
1 s against the same limits. Neither does the top, as far as the mutants
check beside run 7 shows. It caught 28 of 30 and 17 of 20, with survivors 1,
20, 91, 94 and 101 and none proved equivalent or set aside. Its one analysis
that ended near the limit found a difference for mutant 20 at 18.0 s, and
that mutant stays a survivor whether the analysis finishes or not. The top's
whole run was not finished when this record was written.

Draws at the netlist freeze, commit a670e18
-------------------------------------------

The whole ``make signoff`` of commit a670e18 drew each level's mutants again
from the RTL with the release engine that serves contexts in turn. Each level
ran its mutants check inside its whole sign-off run, the lane and delivery of
both revisions side by side on four threads each, and the tops after them on
seven.

.. list-table:: Mutant draws of commit a670e18 (bars 26 of 30, 14 of 20)
   :header-rows: 1

   * - Configuration
     - All modules
     - Control logic
     - Survivors
   * - ``pdcp_lane``, 3,009 s
     - 29 of 30, 2 proved equivalent
     - 16 of 20, 1 proved equivalent
     - 15; 100, 101, 106, 110
   * - ``pdcp_lane_revb``, 3,084 s
     - 30 of 30
     - 16 of 20
     - 100, 101, 106, 110
   * - ``pdcp_delivery``, 1,520 s
     - 28 of 30
     - 18 of 20
     - 5, 29; 101, 109
   * - ``pdcp_delivery_revb``, 1,709 s
     - 28 of 30
     - 18 of 20
     - 5, 30; 101, 109
   * - ``pdcp_top``, 1,816 s
     - 28 of 30
     - 17 of 20
     - 1, 20; 91, 94, 101
   * - ``pdcp_top_revb``, 2,005 s
     - 28 of 30
     - 17 of 20
     - 1, 20; 91, 94, 101

Mutant 19 of the lane was proved equivalent by the command in both lane
runs. The answers to the survivors are these:

.. list-table:: Survivors of the draws of commit a670e18
   :header-rows: 1

   * - Mutant
     - Answer
   * - lane 100, top 20, delivery 5 and 29 (30 in revision B)
     - proved equivalent at the ports by ``make prove-mutants``, which passed
       on the RTL of commit a670e18
   * - lane 101 and 106, delivery 109, top 1, 91, 94 and 101
     - caught by the checkers bound into the RTL (``make
       bound-checks-caught``, which passed in the same run)
   * - lane 15
     - open. It holds bit 40 of ``u_pipe.bw_prev_clr`` at 0, the release
       engine's bitmap clear of the previous cycle, which the pipeline
       merges into a bitmap word that it read before that clear was written.
       No run of the bench makes that bit of the bypass change an output.
       Why the runs miss it was not analysed.
   * - lane 110
     - open. It sends the release engine from the end of a flush to ``WALK``
       in place of ``IDLE`` when the walk neither yields nor has a dirty
       word. The contexts run reads the drain behind a flush 10 cycles after
       the flush with and without the mutant, so the extra state costs no
       cycle that the bench sees. The draw before the repair caught the same
       line through that handover, which then took 19 cycles against a bound
       of 10.

Neither open survivor has a test, because this release changes the testbench
only by the release engine's test. Both draws of the lane still meet their
bars.
