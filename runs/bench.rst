Bench and mutants
=================

The engine's testbench runs twelve times on the RTL through the sign-off
command (``make bench``), in Verilator, together in about 8 s of wall time.
Every run ends in BENCH PASS on the RTL of this record. The random run passes
with its listed seed and also with seeds 2 to 20, which were run by hand.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  mutants      2 of 2 items passed, 676 s
   figures: bench_gdesc_per_s=1.7007 bench_cycles=20876 bench_latency_cycles=11
            bench_swapped_pair_rate=0.75 bench_interleaved_park_rate=0.901

The sustained workload carries 1.7007 G descriptors per second with the legs on
different lanes, which is both legs at the full clock rate. The longest
pin-to-pin latency of an in-order PDU is 11 cycles. Swapped pairs on eight
bearers a lane run at 0.75 descriptors a cycle, and interleaved parks of a split
bearer at 0.90. Neither has a stated limit. One bearer of swapped pairs, and a
split bearer, run at 0.987, which the bench holds to at least 0.97.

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
     - not analysed
   * - 91
     - reset value of delivery's arm arbiter pointer
     - changes only which lane's arm is written first
   * - 94, 101
     - lane 1 early owner check stuck at true
     - needs a context freed or handed over between an op's state read and its
       context read outside the forwarded cases; no port sequence was found
   * - 109
     - lane 1 generation counter's low bit stuck on an arm
     - not analysed

Mutant 90 is now caught by a flush with parked handles in the contexts run.
Mutant 109 survives, as the next section describes for the lane's draw.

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
   * - ``contexts``
     - all 96 timers due in one unit, each expiry walking 127 holes before
       its delivery, and every delivery within the expiry lateness of the
       interface specification's Timer resolution, 3,575 cycles after the
       tick at which ``now`` reaches its due value (3,440 at most in the run)

The lane's twelve runs took 11.8 s of wall time together at commit 17f1556,
on a loaded machine. The bench also passes from random and all-ones start
states, which the gate-level runs use.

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

The lane's mutant 19, a reset value of the t-Reordering register, was proved
equivalent in the run at a9b4a94. In the runs at 44a3698 and e02adc6, with
two levels' runs side by side, the proof did not finish within the prover's
limit and the mutant counted as a survivor. No test is written for it.

.. list-table:: Surviving mutants of the lane's and delivery's draws
   :header-rows: 1

   * - Mutant
     - Change
     - Finding
   * - lane 1
     - ``u_pipe.ahead[13]`` stuck at 0 in the successor count
     - wrong only when RX_NEXT - RX_DELIV is 8,192 or 8,193, where it sets the
       engine's work flag or rewrites RX_NEXT with its own value; the work
       flag changes only engine occupancy
   * - lane 19
     - bit 8 of a context's t-Reordering duration inverted in reset
     - by reading the RTL, an allocation writes the duration before the
       pipeline can arm the context, so the reset value shows only on the
       lane's ``tmr_arm_dur`` while ``tmr_arm_valid`` is low, which delivery
       does not read and the bench at the top's ports can't see. Counted as
       proved equivalent in the run at a9b4a94; no check of the lane's
       outputs while their valid is low is written
   * - lane 20
     - the op right behind an expiry is no longer held
     - the outcomes found are ones that the interface also allows for a PDU
       ahead of the expiry; the model can't judge words inside an expiry's
       window
   * - lane 24
     - bit 42 of the pending-clear mask stuck
     - caught since commit 17f1556 by the ``duplicates`` run, whose last case
       parks three lane-0 contexts into the bitmap word that the engine is
       clearing behind a drain of 127 handles; with the mutant, a later COUNT
       in slot 42 is never delivered and the watchdog ends the run. The case
       is tuned to the pipeline's present timing
   * - lane 98
     - bit 2 of a context's generation stuck at 1 on an arm
     - generations then repeat every 8 arms instead of 16, and a generation
       is compared only when an expiry arrives. Reading the RTL, an expiry
       trails its context by about three arms at most: delivery keeps one
       timer entry a context and every arm overwrites it, and a re-arm takes
       at least two PDUs. No port-visible test found
   * - lane 100
     - the park's free-entry search taken as found
     - the update stage passes a park only when its handle word is buffered
       or a free entry is left after the park ahead of it, so the mutated
       branch is not reached in any case found by reading the RTL
   * - lane 107
     - a bank write-enable term stuck at 0
     - the word that the next park merges into can be written back a cycle
       early; the park then takes a fresh entry and reads the handles back
       from the RAM, which holds them. Only RAM traffic and buffer occupancy
       change, and the interface states no rate that shows it
   * - lane 101
     - a disabled bearer's context number used
     - a disabled bearer owns no context, so the number is never used; a
       test of back-to-back PDUs of a disabled bearer did not catch it
   * - lane 106
     - RX_REORD of context 14 not set at allocation
     - every allocation is followed by an arm that writes RX_REORD, and the
       op in between gets it by forwarding
   * - lane 110
     - the engine walks once more after a flush
     - the engine makes one extra release-pointer step on the freed context
       and reaches idle three cycles late; the earliest new owner of the
       context shows its flag a cycle after that, and an allocation rewrites
       the pointer. The next drain starts three cycles later, which no
       stated limit is tight enough to show
   * - delivery 5
     - lane 3's fourth timer-queue slot
     - unreachable with the lane's timing: the lane sends one cycle after its
       ready falls, so at most three entries are ever queued
   * - delivery 29
     - a term of the exception round robin stuck at 1
     - equivalent by hand: the grant is the same for every last source; the
       prover stopped at its conflict limit
   * - delivery 95
     - the scanner's clock enable in reset inverted
     - only the scan pointer's reset is lost after a reset with no timer
       armed, which moves the first expiry by less than the stated 128 cycles
   * - delivery 101, 109
     - timer-table write order
     - only the RAM's write data while idle, or the order of arm writes
       within a few cycles, far inside the timer unit
