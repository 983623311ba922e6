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

Mutants 90 and 109 were drawn on the final RTL and have not been studied.
