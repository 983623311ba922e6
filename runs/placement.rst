Placement of the three levels
=============================

Each level was placed from its synthesized netlist with the scan chains
stitched, and timed at the slow corner with 5% OCV, 35 ps of setup
uncertainty and ideal clocks. The top was placed with the two partitions as
abstracts of these placements. A level takes about a minute on four threads
(``make place-lane``, ``make place-delivery``, ``make place-top``).

.. list-table:: Setup slack by stage
   :header-rows: 1

   * - Level
     - Global placement
     - Detailed placement
     - After setup repair
     - After a global route
     - Cell area, synthesis to repair
   * - ``pdcp_lane``
     - 44.3 ps
     - 25.1 ps
     - 60.7 ps
     - 11.6 ps
     - 6,326 to 7,734 um2
   * - ``pdcp_delivery``
     - 38.1 ps
     - 5.6 ps
     - 67.7 ps
     - 34.7 ps
     - 4,242 to 5,236 um2
   * - ``pdcp_top``
     - -332.3 ps
     - -154.0 ps
     - 54.7 ps
     - not run
     - 1,261 to 2,036 um2

No setup endpoint of the lane or delivery fails at any stage. The global
route overflows nowhere. In the lane 105 gcell edges exceed the derated
capacity, all with free tracks, most of them horizontal and in the strip just
below the regfile row, where the regfiles' pin zones open onto the logic.

Scan-out on a shared constant net
---------------------------------

The first stitched delivery read -639 ps at ``egr0_data[32]``. Synthesis had
tied ``scan_out[7]`` and several constant data outputs to one net, and the
stitch drove that whole net from the last flip-flop of chain 7. The stitch now
gives each scan-out port a net of its own and removes a constant driver that
is left without loads. The same run then read 50.4 ps.

Repair after detailed placement
-------------------------------

The stock repair step after detailed placement brought the first lane netlist
from -266.7 ps to 31.2 ps, but it runs without the list of cells that layout
avoids and it repairs hold on ideal clocks. It used ``INVxp33`` and
``HB1xp67`` cells and put hold buffers on the scan inputs. The flow now runs
its own step, which bars those cells, repairs setup only and leaves hold to
the clock tree. That lane then read -11.3 ps, with its worst endpoints in the
context table, fed from ``u_pipe.s7_rec_valid`` and ``u_pipe.s6`` through
about 38 cells. With the reworked lane RTL those paths meet, and the worst
lane endpoint is ``u_pipe.c_reord`` at 60.7 ps.

Supply straps
-------------

With M5 straps every 5.4 um, delivery's grid dropped 1.66% (VDD) and 1.60%
(VSS) at 46 mW, over the partition's budget of 1.5%. Halving the M6 pitch
gained 0.06 points, and halving the M5 pitch brought it to 0.64%, so the M1
and M2 rails between the M5 straps carried most of the drop. The grid now has
M5 straps every 2.7 um: delivery drops 0.73% and the lane 0.28%.

The top's scan and reset ports
------------------------------

The first placement of the top read -797.7 ps on one endpoint, ``scan_in[7]``
into the ``tb_clk`` chain. The constraints gave every scan input a delay on
``clk``, so this path was timed from ``clk`` to the asynchronous ``tb_clk`` with
8 ps between the nearest edges. The partitions' ``rst_n`` pins were five
unconstrained endpoints, and the top's constraints derated ``*/fake*`` cells,
which the top does not have, so ``make place-top`` stopped at its constraint
check.

Chain 7 is now timed against ``tb_clk`` in both modes, and the top's
constraints no longer derate SRAMs. The ``rst_n`` endpoints came from the
partitions' timing views, which wrote the recovery check of each partition's
reset synchronizer as a setup check on ``rst_n``. The top then read its own
asynchronous reset as data. A first attempt gave ``rst_n`` an input delay on
``clk``, which made the check clean but timed the reset through the port
gates to the outputs and read -192.9 ps. The views now mark the checks on
``rst_n`` as recovery and removal, and the top places cleanly:

.. code-block:: text

   PASS: every constraint matches
   PASS: no unconstrained endpoint, unclocked register or loop (0 report lines, check_setup.rpt)
   PASS: placement is legal
   stage                    WNS ps       TNS ps  hold WNS ps
   global placement         -332.3      -2498.7         20.7
   detailed placement       -154.0       -970.7         19.8
   repair_timing              54.7          0.0

Not yet checked
---------------

Hold, the clock tree, routing and the IR drop of the top's grid are not part
of these runs. The SRAM models are typical-only views, so the figures near
them are estimates.

After the lane's fault fixes
----------------------------

The fixes of the reorder and COUNT-wrap faults took the lane to 50,401 cells
and 10,430 flip-flops. Its outline grew to a core of 172.8 x 146.9 um at 46.1%
starting utilization, and 16 scan chains would have held 652 flip-flops, over
the limit of 600, so the lane now has 20 chains of at most 522. The top grew to
a die of 505.4 x 337.0 um with the same channels.

.. code-block:: text

   pdcp_lane                WNS ps       TNS ps  hold WNS ps
   global placement            3.8          0.0          2.6
   detailed placement        -15.4        -76.4         -8.8
   repair_timing              69.2          0.0
   pdcp_top                 WNS ps       TNS ps  hold WNS ps
   global placement         -337.3      -2021.0         21.8
   detailed placement       -201.6       -881.2         20.9
   repair_timing              47.2          0.0
   PASS: chains of clk at most 600 long (longest 522)
   PASS: die 505.4 x 337.0 um is 3:2 (1.500)

After the timer stage
---------------------

Moving RX_DELIV and the timer rules into a timer stage took the lane back to
44,167 cells and 9,223 flip-flops. Its core is again near the first outline,
at 46.0% starting utilization, with 20 chains of at most 462, and the top's
die is 492.5 x 328.3 um.

.. code-block:: text

   pdcp_lane                WNS ps       TNS ps  hold WNS ps
   global placement           -5.6         -5.6         -0.2
   detailed placement        -21.1       -306.0         -8.8
   repair_timing              58.9          0.0
   pdcp_top                 repair_timing 103.1 ps, TNS 0
   PASS: chains of clk at most 600 long (longest 462)
   PASS: die 492.5 x 328.3 um is 3:2 (1.500)

The expiry index guard that followed took the lane to 43,786 cells. It placed
at +57.0 ps after repair with 46.0% starting utilization and chains of at most
462, and the top placed at +104.0 ps.

