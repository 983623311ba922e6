Clock tree of the lane
======================

The lane's clock ``clk`` enters at the middle of the east edge and reaches
9,223 registers and the 22 clock pins of 13 SRAMs. Twenty-three clock gates
from the RTL's clock-gate wrapper, each an ``ICGx1``, clock 3,340 of the
registers.

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers each
   * - ``u_output.g_slot[0..7].u_slot_gate``
     - 130
   * - ``u_input.g_entry[0..7].u_entry_gate``
     - 97
   * - ``u_handles.g_buffer[0..3].u_buffer_gate``
     - 256
   * - ``u_pipe.u_action_gate``, ``u_retire_gate``, ``u_other_gate``
     - 299, 137, 64

Clock gating had raised the lane's mean register insertion delay at SS from
about 262 ps to 340.5 ps and the spread of its registers to 53.2 ps, against
20 ps in delivery. This record reads the tree of the signed-off layout of
commit e02adc6, finds the cause of the spread and of part of the delay, and
changes the clock tree step of the lane's flow. You rebuild the lane with
``make route-lane`` and read its tree with ``make clock-tree-lane``.

Arrivals are midway between the early and late rising arrival, on extracted
wires, as the project's clock tree check reads them. Before routing, the
same figures come from wires estimated at placement. The lane's flow repeats
exactly at four threads, and its rebuild of e02adc6 matched the signed-off
database at the clock tree.

The signed-off tree
-------------------

Each gate lies 1 to 13 um from the centroid of its registers, and
``u_pipe.u_action_gate`` lies 22 um from it. A gate's registers spread over
most of the core, the slot registers from x = 33 um to 165 um, so the branch
behind a gate needs its levels wherever the gate sits. Moving the gates was
therefore not tried. Every gate drives a single buffer, a ``BUFx6f`` to
``BUFx24`` beside it, and 7 to 21 more buffers in one or two further levels
follow. The leaves drive up to 27 registers each.

.. list-table:: Gated registers at SS, e02adc6
   :header-rows: 1

   * - Part of the path
     - Buffers
     - Time
   * - Clock port to the gate's clock pin
     - 4
     - 181.7 ps (171.4 to 225.5)
   * - Gate
     - 0
     - 26.4 ps
   * - Gate output to the register
     - 3, and 2 behind ``u_output.g_slot[6]``
     - 129.6 ps
   * - Total, the gated registers' mean
     - 7
     - 337.7 ps

The first buffer sits at the port, and an 80 um trunk takes the clock to the
core's middle. Of the four buffers ahead of a gate, the last drives one to
three gates and nothing else. The tree builder balances the ungated registers
against the gated ones, so they pass through 7 or 8 buffers and arrive at
342.1 ps on average.
The insertion delay is thus the depth of the gated path, and the ungated
registers carry it too.

.. list-table:: Register groups at SS, e02adc6
   :header-rows: 1

   * - Group
     - Pins
     - Min, mean, max
   * - Gated registers
     - 3,340
     - 327.9, 337.7, 354.2 ps
   * - Ungated registers
     - 5,883
     - 330.0, 342.1, 381.1 ps
   * - Registers below ``clkbuf_4_1_0_clk``
     - 920
     - 358.7, 366.8, 381.1 ps
   * - SRAM clock pins
     - 22
     - 284.1, 303.1, 338.1 ps

The earliest registers are the slot event registers of
``u_output.g_slot[6]`` at 327.9 ps. The latest are ``u_pipe.s5_state`` and
``u_pipe.s6_state`` at up to 381.1 ps, on nine leaves below
``clkbuf_5_4_0_clk``, a ``BUFx4f``, which hangs from ``clkbuf_4_1_0_clk``, a
``BUFx16f``. The worst setup path of the sign-off run starts at one of them,
``u_pipe.s6[5]``.

Cause
-----

The flow took the SRAM clock pins off the clock net before the tree and hung
each on the built tree by a buffer at its pin. Hung on the net above its
nearest leaf, a pin came 41 to 94 ps after the registers' mean, so its
buffer moved up the tree. Twelve buffers ended on ``clknet_4_1_0_clk`` and
two on ``clknet_5_4_0_clk``, each with its input wire running from that net
to the SRAM's edge. That load delayed the 920 registers below by about
30 ps, and the 237 below the ``BUFx4f`` by about 40 ps.

The tree as built was even. On estimated wires its registers lay within
9.7 ps of each other (342.6 to 352.3 ps), as the builder's own report of
8.3 ps of skew said. After the SRAM hook-up and the timing repair they lay
within 47.1 ps, and the repair had resized no clock buffer. The SRAMs had
been taken off the net because the tree builder once gave them a macro tree
of their own, well ahead of the registers. The present builder balances them
with the registers.

Change
------

In the lane's flow settings, ``CTS_SRAM_SINKS = 1`` keeps the SRAM clock
pins on the clock net through the clock tree step, so that the builder treats
them as sinks of the register tree. Hardened partitions at the top still come
off the net and get their spines.

``CTS_CLOCK_GATE_CELL = ICGx3_ASAP7_75t_R`` sizes the 23 gates up before the
tree is built. The stronger gate shortens the gate and its branch from
162.5 ps to 151.7 ps, and the builder then brings the whole tree 18 ps
earlier. An ``ICGx5`` took another 25 ps off but widened the spread to
29.5 ps at SS and 29.3 ps at FF, so it was not kept.

Two other tries stopped at the tree step, on estimated wires. Placing each
SRAM buffer beside the driver of its tree net, rather than at the SRAM,
left 27.0 ps of spread, against 10.3 ps with the pins kept on the net. A
skew bound of 15 ps with ``ICGx5`` gates gave a mean of 320.3 ps, no
better than ``ICGx3`` under the bound of 30 ps. The clock gates stay
``ICGx1`` in the RTL and in the synthesized netlist. Delivery and the top
keep their settings.

Effect
------

Each layout below was routed from the same placement through the final
step, on four threads. The clock figures are those of ``make
clock-tree-lane``. The setup and hold figures come from sign-off's timing
checks on the routed layout, in the functional and the shift mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - e02adc6, signed off
     - SRAM pins kept, not committed
     - Both changes, committed
   * - Register insertion, mean at SS
     - 340.5 ps
     - 327.7 ps
     - 310.0 ps
   * - Register spread at SS
     - 53.2 ps
     - 24.7 ps
     - 23.7 ps
   * - Register spread at FF
     - 32.1 ps
     - 20.8 ps
     - 19.7 ps
   * - Register insertion, mean at FF
     - 184.0 ps
     - 181.4 ps
     - 173.0 ps
   * - SRAM clock pins at SS, min to max
     - 284.1 to 338.1 ps
     - 316.1 to 333.0 ps
     - 304.1 to 312.8 ps
   * - Setup WNS at SS, functional mode
     - +27.4 ps
     - +44.9 ps
     - +42.1 ps
   * - Hold WNS at FF, functional and shift mode
     - +6.5 ps
     - +7.9 ps
     - +8.9 ps
   * - Cells
     - 53,150
     - 53,332
     - 52,433
   * - Clock buffers, hold buffers
     - 638, 3,854
     - 641, 4,149
     - 573, 3,554
   * - Router DRC and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

The tree as built reported 353.3 to 361.6 ps of latency before the change,
342.8 to 350.9 ps with the SRAM pins kept and 320.9 to 332.2 ps with both
changes. The spread that is left lies between the gated branches. The
ungated registers lie within 10.9 ps of each other, and the means of the
gated groups range from 307.1 ps to 318.4 ps. The earliest leaf is one of
``u_handles.g_buffer[0]`` at 300.8 ps, the latest one of
``u_input.g_entry[3]`` at 321.3 ps.

The SRAM clock pins, 39 ps ahead of the registers' mean before, now arrive
with it. The run with the SRAM change alone needed 295 more hold buffers than
e02adc6, and the committed one needs 300 fewer.

A stage run of the lane from the clock tree through the final step took
3 minutes 16 seconds on four threads, with 68 s for the tree and its repair.
A run from the netlist took 4 minutes 11 seconds, the clock tree check
13 seconds, and sign-off's timing checks 13 minutes up to their slack.

Not checked
-----------

Sign-off's timing checks ran on the committed layout, and its equivalence
and structure checks on its final netlist, which holds the ``ICGx3`` gates.
Their audit of the clocks, the constraints and the exceptions finished in
the functional mode only, after 27 minutes, and the run was stopped in the
shift mode, so sign-off's verdicts on clocks, constraints and exceptions were
not read. Every register lies within 13.4 ps of the mean at SS and 12.0 ps
at FF, inside the 30 ps that sign-off allows registers on port paths, but
that check itself did not run to its end. The rest of the lane's sign-off was not run on the new layout,
among it the bench on the netlist, the kit's rule deck, LVS, power and IR
drop. The timing run of the layout with the SRAM change alone was stopped
after its slack checks.

Only the lane was rebuilt. The top's views of the lane, its tree and its
spines were not rebuilt, and the top's root delay buffers will change with
the lane's insertion delay. The figures of the whole sign-off record and
of the routing record are still those of e02adc6, and the sign-off figures
will move beyond the record check's 2% until they are regenerated. Delivery
still hangs its SRAM clock pins on the built tree, 32 ps ahead of its
registers' mean, and was left as it is.
