Worst paths at netlist freeze
=============================

This record reads the worst paths of the whole sign-off runs of commit
a670e18, the netlist freeze of release 1.2. The worst paths of commit
920105e, the freeze of release 1.3, are in the worst-path record and were
not read again here, beyond the top's config paths from delivery that the
flow's first start of commit 451e348 failed on (record Sign-off runs). The
excerpts themselves are in the worst-path record, which ``make records`` writes from the runs' timing reports
and the flat timing check. Slack is at SS with 5% OCV and 35 ps of setup
uncertainty, or at FF with 8 ps of hold uncertainty, on sign-off's own
extraction.

.. list-table:: Worst paths and what limits them
   :header-rows: 1

   * - Level, check
     - Slack
     - Path
     - What limits it
     - What to try next
   * - ``pdcp_lane``, setup, func, SS
     - +59.7 ps
     - ``u_pipe.s6[1]`` to ``u_pipe.c_reord[28]``
     - the one-cycle window loop, 33 stages: the forwarded window state
       through an AO222 select and two AND4 levels into the next op's
       RX_REORD register; the launching flip-flop alone takes 85 ps into its
       fanout
     - this is the loop that revision B's ECO a touches; the ECO's new terms
       lie on the park branch, not on this path
   * - ``pdcp_lane``, hold, func and shift, FF
     - +5.4 ps
     - ``scan_in[19]`` to ``u_input.in_q_data[88]/SI``
     - a scan input port into a scan pin, with two hold buffers in the path;
       the port's minimum budget is 0 ps
     - a larger shift-mode hold margin for the lane, as the top has
   * - ``pdcp_delivery``, setup, func, SS
     - +45.1 ps
     - ``tmr3_arm_valid`` to ``u_timers.in_arm[92]``
     - a port with 60% of the period outside; inside, the input buffer, an
       inverter of high fanout and the AO32 of the arm queue's write select
     - split the inverter's fanout by queue slot, or register the arm valid
       at the port, which costs a cycle of arm latency
   * - ``pdcp_delivery``, hold, func and shift, FF
     - +3.9 ps
     - ``scan_in[7]`` to ``g_lane[3].u_queue.in_word[98]/SI``
     - a scan input port straight into a scan pin, with one buffer
     - a shift-mode hold margin above 5 ps for delivery
   * - ``pdcp_top``, setup, func, SS
     - +83.6 ps
     - ``egr_1_ready`` to ``u_egr_1.out_data[117]``
     - the egress ready drives the output register's enable directly, so
       the port's 60% outside budget, a long buffered wire and an AO332 of
       the enable fall into one cycle
     - register the ready before it enables the data register, an RTL change
       that revision A's freeze leaves out and the README lists
   * - ``pdcp_top``, hold, func and shift, FF
     - +19.0 ps
     - ``u_ing_b.skid_data[83]`` to ``u_ing_b.skid_data[90]/SI``
     - two neighbouring flip-flops of a scan chain, with no cell between them
     - nothing needed; the shift-mode hold repair gives the top 15 ps of
       margin at the flow's corners
   * - flat, setup, SS, across a boundary
     - +148.0 ps
     - ``u_lane2/u_input.in_ready`` to
       ``g_lane_arbiter[2].u_arbiter.u_edge.out_data[119]``
     - a lane's input ready, buffered across the top into the enable of a
       leg arbiter's register
     - nothing needed
   * - flat, hold, FF, across a boundary
     - +32.8 ps
     - ``g_lane_arbiter[3].u_arbiter.u_edge.out_data[127]`` to
       ``u_lane3/u_input.in_q_data[110]``
     - the top's arbiter register into a lane's input register, with a hold
       buffer inside the lane
     - nothing needed
   * - flat, hold, FF, all paths
     - +3.5 ps
     - ``u_exc.out_data[3]`` to the port ``exc_data[3]``
     - a flat analysis takes the port budgets from a register near the mean
       arrival of every register in the chip, not the top's own; the top's
       own sign-off keeps +19.0 ps
     - none for the block; chip integration sets the real port budgets

The partitions' registers are clocked within 13.5 ps of the top's own on
the mean at SS, where lane 0 comes 13.5 ps ahead, and within 19.0 ps at FF,
where lane 3 comes 19.0 ps after the top's registers. Every worst hold path
above is a scan path or a port path, none of them a path that the partition
offset decides.
