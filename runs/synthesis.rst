Synthesis and the lane's context count
======================================

Every level was synthesized at full size from its first RTL, at the slow
corner with RVT and LVT cells, at 1.176 ns, with registers kept by name
(``make synth``). The first counts are those of the first RTL of each level.
The top was first built with port-only stand-ins for the partitions, which it
treats as black boxes in every run.

.. list-table:: First synthesis of each level
   :header-rows: 1

   * - Level
     - Standard cells
     - Registers
     - Cell area
     - Estimate at 1.176 ns
   * - ``pdcp_lane`` (32 contexts)
     - 59,526
     - 10,641
     - 8,104.8 um2
     - missed by 203 ps
   * - ``pdcp_delivery``
     - 31,573
     - 7,494
     - 4,358.6 um2
     - met by 2 ps
   * - ``pdcp_top``, own logic
     - 8,278
     - 2,647
     - 1,271.8 um2
     - met

The lane missed in its update loop, from the update register ``u_pipe.s6``
through the 32-way context select, the distance compares and the arm
decision into the context table. Adding SLVT cells (8.5% of them) still left
-217 ps, so the loop was restructured in the RTL instead. The one-hot context
select is now registered ahead of the loop, the owning context's window is
read into registers a cycle early with that cycle's writes forwarded, and COUNT
is built from the SN and the high bits of RX_DELIV without a 32-bit add.

Number of contexts
------------------

The specification allows 24 to 32 contexts and asks for the legal value
nearest the lane's estimate of 24,000 cells. Each context costs about 450
cells in the table, its selects and its compares.

.. list-table:: Lane size by context count, second RTL pass
   :header-rows: 1

   * - Contexts
     - Cells
     - Registers
     - Estimate slack
   * - 24
     - 42,887
     - 8,672
     - +2 ps
   * - 28
     - 46,446
     - 9,260
     - 0 ps
   * - 32
     - 50,762
     - 9,848
     - +2 ps

The lane uses 24 contexts. At that value it is still about 1.8 times the
estimate, so the planned lane size is corrected to the measured count. Most
of the cells are the context table with its one-hot selects, the replay and
output queues that let the pipeline re-run a held descriptor without
freezing, and the handle write buffers.

.. list-table:: Current synthesis (RVT and LVT, no SLVT)
   :header-rows: 1

   * - Level
     - Standard cells
     - Registers
     - Cell area
     - LVT share
   * - ``pdcp_lane``
     - 43,786
     - 9,223
     - 6,349 um2
     - not read
   * - ``pdcp_delivery``
     - 30,576
     - 7,062
     - 4,241.6 um2
     - 6.6%
   * - ``pdcp_top``, own logic
     - 8,136
     - 2,647
     - 1,261.3 um2
     - 0.7%

The engine then holds 213,856 synthesized standard cells, four lanes
included, against the 126,000 of the requirements' estimate. Every level is
within its locked planned size. Delivery is 1.7 times its estimate of 18,000,
half of it in the lane queues and their skid buffers.
