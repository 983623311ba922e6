Worst paths at netlist freeze
=============================

This record reads the worst paths of the whole sign-off runs of commit
e85e3bf, revision A's netlist freeze. The excerpts themselves are in the
worst-path record, which ``make records`` writes from the runs' timing reports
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
     - +42.1 ps
     - ``u_pipe.s7_ctx[4]`` to ``u_release.deliv[27]``
     - the engine takes the timer stage's new RX_DELIV when their contexts
       match: the match of ``s7_ctx`` (XNOR, NOR3, AND4) and the timer
       stage's move of RX_DELIV, 33 stages in all, feed the engine's
       forwarding select; the launching flip-flop alone takes 86 ps into
       its fanout
     - register the context match a cycle earlier, since both context
       numbers are known in the update cycle, which takes four levels off
   * - ``pdcp_lane``, update loop, func, SS
     - +95.5 ps
     - ``u_pipe.c_rp[5]`` to ``u_pipe.c_reord[1]``
     - the one-cycle window loop: forwarded RP and RX_REORD through the
       distance compares into the next op's window registers
     - this is the loop that revision B's ECO a touches; the ECO's new terms
       lie on the park branch, not on this path
   * - ``pdcp_lane``, hold, func and shift, FF
     - +8.9 ps
     - ``scan_in[15]`` to ``u_output.g_slot[4].slot_event[96]/SI``
     - a scan input port into a gated slot register, with three hold buffers
       in the path; the port's minimum budget is 0 ps
     - a larger shift-mode hold margin for the lane, as the top now has
   * - ``pdcp_delivery``, setup, func, SS
     - +38.1 ps
     - ``tmr3_arm_valid`` to ``u_timers.in_arm[84]``
     - a port with 60% of the period outside; inside, the input buffer, an
       inverter of high fanout and the AO32 of the arm queue's write select
     - split the inverter's fanout by queue slot, or register the arm valid
       at the port, which costs a cycle of arm latency
   * - ``pdcp_delivery``, hold, func and shift, FF
     - +6.7 ps
     - ``scan_in[7]`` to ``g_lane[3].u_queue.in_word[98]/SI``
     - a scan input port straight into a scan pin, with one buffer
     - a shift-mode hold margin above 5 ps for delivery
   * - ``pdcp_top``, setup, func, SS
     - +49.6 ps
     - ``egr_1_ready`` to ``u_egr_1.out_data[70]``
     - the egress ready drives the output register's enable directly, so
       the port's 60% outside budget, a long buffered wire and an AO332 of
       the enable fall into one cycle
     - register the ready before it enables the data register, an RTL change
       that revision A's freeze leaves out and the README lists
   * - ``pdcp_top``, hold, func and shift, FF
     - +19.1 ps
     - ``u_tick.u_sync.stage1`` to ``u_tick.u_sync.q``
     - the two flip-flops of the time-base tick's synchronizer, one inverter
       apart
     - nothing needed; the shift-mode hold repair gives the top 15 ps of
       margin at the flow's corners
   * - flat, setup, SS, across a boundary
     - +105.6 ps
     - ``scan_in[73]`` to ``u_lane3/u_output.rel_data[103]/SI``
     - a top scan port buffered across the top into a lane's scan pin
     - nothing needed
   * - flat, hold, FF, across a boundary
     - +40.7 ps
     - ``u_delivery/u_merge.out1_data[3]`` to ``u_egr_1.out_data[1]``
     - delivery's egress register to the top's egress register, with hold
       buffers in the channel
     - nothing needed
   * - flat, hold, FF, all paths
     - +2.1 ps
     - ``u_egr_1.out_data[57]`` to the port ``egr_1_data[57]``
     - a flat analysis takes the port budgets from a register near the mean
       arrival of every register in the chip, not the top's own; the top's
       own sign-off keeps +19.1 ps
     - none for the block; chip integration sets the real port budgets

The partitions' registers are clocked within 6 ps of the top's own on the
mean at SS, and within 21 ps at FF, where lane 3 comes 20.8 ps after the
top's registers. Before the spines were lengthened, delivery's came 33.7 ps
ahead at SS, as the record of the clock trees and routing explains. Every
worst hold path above is a scan or synchronizer path, none of them a path
that the partition offset decides.
