Revision B ECO runs
===================

Revision B's two functional ECOs are applied as layout scripts to revision
A's routed partitions. ECO a gives the reorder lane out-of-order delivery
(``flow/eco/lane_ooo.tcl``), and ECO b gives delivery the beyond-window count
and flag of ``BEYOND_WINDOW`` (``flow/eco/delivery_beyond.tcl``). The plan is
the revision B ECO plan, and the RTL change that each script implements is
the patch of its partition in ``eco/``.

The runs below start from the frozen layouts of revision A at commit
a670e18, and their figures come from the whole ``make signoff`` of that
commit, which ran ``make eco-lane eco-delivery`` on its own build, and from
``make eco-timing-lane eco-timing-delivery eco-equiv-lane
eco-equiv-delivery`` on the same build after it. The sign-off of revision B
reads their output. Sections that name another commit record earlier runs of
the scripts.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-lane``, ``make eco-delivery``
     - copies the routed database to ``build/revb/<level>/source/``, runs the
       ECO script, streams the GDS and writes the LEF and the timing views at
       the slow, typical and fast corners. It fails unless the LEF equals
       the one written from revision A's database.
   * - ``make eco-timing-lane``, ``make eco-timing-delivery``
     - times revision A and revision B at both corners in the functional and
       the shift mode, each mode in a session of its own
   * - ``make eco-equiv-lane``, ``make eco-equiv-delivery``
     - proves the patched netlist equal to the synthesis of revision A's RTL
       with the partition's patch, register by register, and then to that
       RTL itself

Run them after ``make route-lane route-delivery``. Each ECO stage is keyed by
the content of the routed database, its script and the constraints, so it
runs again only when one of them changes. Everything is written under
``build/revb/<level>/``, and revision A's route folders are only read. The
lane's ECO script took 15 s and delivery's 42 s on four threads, and the
views of each partition about a minute more.

Normal operation
----------------

Each script finds the registers it edits by their RTL names and checks their
cell types, adds cells beside the logic they serve (RVT in delivery, LVT in
the lane) and connects them. It
removes the fillers, legalizes with every old cell locked, so that only new
cells take the free sites, and counts the cells added and moved. It then
takes the wires off every net whose pins changed, routes those nets
incrementally, extracts and repairs slew, load, setup and hold in the
functional mode. After a second count it fills again and writes the
database, DEF, netlist and SPEF. It fails on a design rule or antenna
violation, on any slew or load over its limit and on a missed setup or hold
check at either corner. A script stops with an error when an object is
missing, has another cell type or reaches further than the plan allows, and
when the counts pass 150 added or 500 moved cells with signal pins. The
repair after the edit may move old cells within that budget.

In the lane, synthesis shares the selects of the event fields. The script
forces the four select nets that carry the bearer, COUNT and handle of a
delivery to their delivery values under the park of an ``ooo`` bearer, and
ORs that park into the D net of type bit 124. Two of the selects are low for
the delivery and take an AND with the park's complement, the other two an
OR. Destination bit 128 has a select of its own, so the park ANDed with the
egress flag is ORed into its D net. The fields follow the park branch ahead
of the hold and empty-stage overrides, as the RTL's event does, and only the
D net of ``u_pipe.ev_valid`` takes the park term that the overrides clear.
The selects are found by query, as the section Finding the lane's selects
describes, and the script checks that together they reach the 73 bits of
bearer, COUNT and handle. The flag of the walked context comes from 24 pairs
of ``walk_sel`` and ``ctx_ooo`` in eight OA222 gates. It gates
``u_release.ev_valid`` and the term for no handle word, and is ORed into the
engine's term for a handle word and output room. That term also enables RP
and the walk's step count, so a walk with the flag counts its steps as the
patched RTL does. ECO a adds no flip-flop.

Delivery gains ``u_exception.beyond_count[0..7]`` and
``u_exception.beyond_seen`` with their increment, the decode of the
``BEYOND_WINDOW`` response on the configuration port's output register, the
decode of a ``beyond_window`` word on the exception RAM's write data, the
insertion into bits 0 to 9 of the response at the merge's loads, and the
decode of the clearing write on the head of the configuration queue with its
wait for ``out_free``. Synthesis merged ``config_take`` into the merge's
gates, so the script takes it as the root of the select that nine of the ten
merge gates of bits 0 to 9 share.

Cells added and moved
---------------------

The scripts count the cells with signal pins as they edit, and the sign-off
command's frozen check, which compares each revision B layout with revision
A's routed DEF, gives the figures below.

.. list-table::
   :header-rows: 1

   * - Partition and ECO
     - Cells added
     - Cells moved
     - Cells resized
     - Nets rerouted
   * - ``pdcp_lane``, ECO a
     - 24
     - 0
     - 7
     - 162
   * - ``pdcp_delivery``, ECO b
     - 83, of them 9 flip-flops
     - 2
     - 12
     - 262

Both counts leave out fillers, taps and decaps. Of the lane's 24 cells, 23
are the edit and 1 was added by repair, and of delivery's 83, 78 are the edit
and 5 were added by repair. The resized cells are old cells that repair gave
another size or threshold voltage in place. The budget is 150 added and 500
moved cells in each partition. The frozen check keeps ports, pins, pin order,
outline and clock tree in both partitions, and the lane's placement too, with
delivery's nine new sinks listed as its only clock tree changes.

Scan order
----------

The nine flip-flops of delivery sit on the clock leaves that the plan names.
``clknet_leaf_127_clk`` from ``clkbuf_leaf_127_clk`` takes count bits 0 to 4
and now has 20 sinks, and ``clknet_leaf_125_clk`` from
``clkbuf_leaf_125_clk`` takes bits 5 to 7 and the flag and has 23. Their SE
pins join ``scan_en_tree_0_458``. They are stitched into delivery's chain 9
between ``u_exception.last[0]`` and ``u_exception.last[2]``. The script
traces the whole chain from ``scan_in[9]`` to ``scan_out[9]`` after the edit
and writes its order to ``build/revb/pdcp_delivery/scan_order.txt``. It
holds 514 flip-flops, nine more than in revision A.

.. list-table::
   :header-rows: 1

   * - Position in chain 9
     - Flip-flop
   * - 142
     - ``u_exception.last[0]``
   * - 143 to 150
     - ``u_exception.beyond_count[0]`` to ``u_exception.beyond_count[7]``
   * - 151
     - ``u_exception.beyond_seen``
   * - 152
     - ``u_exception.last[2]``

Timing before and after
-----------------------

Worst slack in ps from ``make eco-timing-*``, read on one extraction of each
layout with the project's constraints, 5% OCV and the clock tree as built.
Every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Partition, mode, corner
     - Setup, A
     - Setup, B
     - Hold, A
     - Hold, B
   * - lane, functional, SS
     - 47.1
     - 9.1
     - 22.1
     - 22.1
   * - lane, functional, FF
     - 259.6
     - 259.6
     - 5.7
     - 5.7
   * - lane, shift, SS
     - 2821.6
     - 2798.7
     - 22.1
     - 22.1
   * - lane, shift, FF
     - 3348.6
     - 3336.6
     - 5.7
     - 5.7
   * - delivery, functional, SS
     - 41.3
     - 10.9
     - 19.1
     - 19.1
   * - delivery, functional, FF
     - 235.3
     - 235.3
     - 5.6
     - 5.6
   * - delivery, shift, SS
     - 2615.0
     - 2614.9
     - 19.1
     - 19.1
   * - delivery, shift, FF
     - 3299.9
     - 3299.8
     - 5.6
     - 5.6

ECO a costs the lane 38.0 ps of setup at SS. Its worst path runs from
``u_pipe.c_rp[4]`` through the window compares into the park branch, then
through ``eco_revb_ooo_event`` (AND3x1, 44 ps), a slew buffer that repair
added (47 ps) and ``eco_revb_select_1`` (OR2x2, 55 ps) into the select of
the event fields and on to ``u_pipe.ev_data[84]``. ECO b costs delivery
30.4 ps. Its worst path runs from a lane queue's input word through the
merge's free test, ``eco_revb_out_free`` and ``eco_revb_pop`` into the
configuration path's output register ``u_config.out_data[20]``. Sign-off's
own readings of both revisions are in the record Sign-off runs. Lines from
the runs::

  eco: 23 cells added by the edit
  eco: pdcp_lane_func.sdc setup WNS -227.6 ps, hold WNS 5.7 ps, 5 slew and 0 load violations before repair
  eco: repair round 1 put back 1 old cells that it moved or widened onto a moved cell's site, and keeps them: remap10602
  eco: cells added 24, moved 0, removed 0
  eco: func slow setup WNS 9.1 ps TNS 0.0 ps, hold WNS 22.1 ps TNS 0.0 ps
  eco: func 0 slew and 0 load violations
  eco: 78 cells added by the edit
  eco: chain from scan_in[9] to scan_out[9] now holds 514 flip-flops
  eco: pdcp_delivery_func.sdc setup WNS -211.1 ps, hold WNS 5.6 ps, 27 slew and 0 load violations before repair
  eco: cells added 83, moved 2, removed 0
  eco: func slow setup WNS 10.9 ps TNS 0.0 ps, hold WNS 19.1 ps TNS 0.0 ps
  eco: func 0 slew and 0 load violations

The figures before repair are read on the extraction of the incremental
route.

Sign-off read both revisions of both partitions in the whole run of ``make
signoff`` at commit a670e18. Each run reads its own extraction, with the port
budgets referenced to the partition's own clock. Worst slack in ps, both
modes alike:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup at SS, A
     - Setup at SS, B
     - Hold at FF, A
     - Hold at FF, B
   * - ``pdcp_lane``
     - +59.7
     - +27.3
     - +5.4
     - +5.4
   * - ``pdcp_delivery``
     - +45.1
     - +27.3
     - +3.9
     - +3.8

Equivalence
-----------

``make eco-equiv-lane`` and ``make eco-equiv-delivery`` apply the
partition's patch to a copy of revision A's RTL and synthesize the copy.
They prove the ECO netlist equal to that synthesis with every register
paired by name, and then to a reference of the patched RTL as revision A's
check does. All four proofs passed on the layouts of commit a670e18, and
the two targets took 94 s together. Earlier, they passed on delivery's layout
of commit e85e3bf with the ECO scripts of commit cfafb75, and on the lane
routed from commit 0559617 with the scripts of commit d707878. In the sign-off runs
of revision B, the equiv check compares each ECO netlist with the synthesis
of revision B's RTL (``make synth-revb``), and the rtl check compares it with
that RTL. As controls, on the layouts of commit e02adc6, the check of revision
A's routed lane and delivery against revision A's RTL passed, and the paired
proof failed on revision A's delivery netlist under the revision B patch.
On the lane routed from commit 0559617 the paired proof failed on revision
A's routed netlist, and on the netlist of a copy of the script that ORs the
park into every select, as the old rule of the script did. That proof named
55 points that differ, the D pins of the ``u_pipe.ev_data`` bits of the two
selects that are low for the delivery, and the tools guide gives its lines.
That copy also needed 221 added cells to meet setup.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against the patched synthesis
     - Against the patched RTL
   * - ``pdcp_lane`` after ECO a
     - equivalent
     - equivalent
   * - ``pdcp_delivery`` after ECO b
     - equivalent
     - equivalent
   * - revision A's ``pdcp_delivery``
     - fails, as bit 9 of the merge differs and the new registers have no
       partner
     - not run
   * - revision A's ``pdcp_lane`` routed from commit 0559617
     - fails, 1,384 points differ
     - not run
   * - ``pdcp_lane`` with every select ORed
     - fails at the 55 bits of the two low selects
     - not run

Finding the lane's selects
--------------------------

The lane's ECO script holds no net or cell name that synthesis made. It
finds each net by what it does:

- ``upd_ooo`` and the egress flag are the outputs of an inverter on the QN
  net of ``u_pipe.s6_state[115]`` and ``[114]``, or behind the buffers on it.
- The park term, the D net of ``u_pipe.park_valid``, is split into the
  literals that it ANDs, through inverters, buffers, its own AND, NAND, NOR
  or OR gate and such gates with no other load. The park branch is the one
  true literal whose fan-in holds no register of the reset synchronizer
  within six levels. The literal that holds the reset is split further, down
  to a true literal that the reset synchronizer drives within three levels.
- Each field select is given as its group of ``u_pipe.ev_data`` bits, for
  example bits 64 to 75 for COUNT bits 0 to 11. The script walks back six
  levels of logic from the group's D pins and takes the last net whose
  fan-out ends on exactly those D pins and on no other pin. Such a net is
  refused when two of its loads are copies of one cell other than a buffer,
  because the select itself was then split and the net found is only an
  input of the copies. Where a group carries the data of several events and
  has a net for each, the group names the register that holds the
  delivery's data, and the one net whose field gates read it is kept. The
  handle's group names the op register ``u_pipe.s6``.
- The delivery value of a select comes from the cells between it and its
  bits. AND, OR, AO, OA and buffers keep the polarity, and inverters, NAND,
  NOR, AOI and OAI invert it. A select that passes any other cell or that
  reaches its bits in both polarities stops the script.
- The engine's term for a handle word and output room is the net ahead of
  the D pin of ``u_release.ev_valid`` where the fan-in of
  ``u_release.hw_valid`` and of the output queue's registers
  (``u_output.*``) first meet within six levels, and its driver must have no
  copy.
- The terms for no handle word are the nets beside the handle term, on
  ``hw_ok`` and its buffers and inverters, whose literals hold the
  complements of both of the handle term's inputs from
  ``u_release.hw_valid`` and ``u_release.hd_pend``.

When a query finds no net, several or a split one, the script stops with a
message that names the fields or the term it looked for. With
``ECO_QUERY_ONLY=1`` it stops after its queries.

On the lane of commit a670e18, the netlist freeze, the queries found the
nets below::

  eco: park term _040342_ from _073568_
  eco: upd_ooo _043305_ from _076531_
  eco: egress _021285_ from _054540_
  eco: hold override _014690_ beside the park branch
  eco: reset u_reset_sync.rst_n_out, park branch _027275_
  eco: select _017300_ of handle bits 0 to 4 and 16 to 31 reaches 21 bits of u_pipe.ev_data, low for the delivery
  eco: select _017168_ of bearer, handle bits 5 to 15, COUNT bits 18 to 31 reaches 34 bits of u_pipe.ev_data, high for the delivery
  eco: select net3896 of COUNT bits 0 to 11 reaches 12 bits of u_pipe.ev_data, high for the delivery
  eco: 1 loads of _017538_ lead away from COUNT bits 12 to 17 and keep the select as it is
  eco: select _017538_ of COUNT bits 12 to 17 reaches 6 bits of u_pipe.ev_data, high for the delivery
  eco: handle term _015894_ from _049216_, 1 loads
  eco: handle word _012261_ with 3 loads, output room _015036_ with 2 loads beside it

On the same build, ``make eco-lane-bad-inputs`` made its twelve damaged
copies of that lane, and each gave its expected answer in 33 s. The handle
term has one load there, so the ``handle_split`` copy puts a copy of its
driver beside it with no load of its own. The query still refuses that
copy, but it is a weaker case than a split of two loads.

On the lane routed from commit 0559617 the queries found the nets below.
Destination bit 128 is no longer in a group with handle bits, so the script
reaches it through its D net, and the handle's group has two more exact
nets, which select the data of the read events::

  eco: park term _039368_ from _071746_
  eco: upd_ooo net1639 from rebuffer1639
  eco: egress _017129_ from _049550_
  eco: reset net4971, park branch _026257_
  eco: 3 nets select handle bits 0 to 4 and 16 to 31 of u_pipe.ev_data (bits 0-4, 16-31), 1 of them beside bits of u_pipe.s6
  eco: select net12598 of handle bits 0 to 4 and 16 to 31 reaches 21 bits of u_pipe.ev_data, low for the delivery
  eco: select _016536_ of bearer, handle bits 5 to 15, COUNT bits 18 to 31 reaches 34 bits of u_pipe.ev_data, low for the delivery
  eco: select _016812_ of COUNT bits 0 to 11 reaches 12 bits of u_pipe.ev_data, high for the delivery
  eco: select _016842_ of COUNT bits 12 to 17 reaches 6 bits of u_pipe.ev_data, high for the delivery
  eco: handle term _023026_ from _055428_, 2 loads
  eco: 1 terms for no handle word: net8685

On the layout of commit 7594a80 the earlier queries found the nets that
release 1.0 named, and its six damaged copies gave their expected answers
with the script of commit 662bd28.

``make eco-lane-bad-inputs`` makes nine damaged copies of the routed lane
and runs the queries alone on each. The table gives what the script of
commit d707878 did on copies of the lane routed from commit 0559617. The
target took 21 s.

.. list-table::
   :header-rows: 1

   * - Copy
     - Damage
     - Answer
   * - ``renamed``
     - the select of the bearer, handle bits 5 to 15 and COUNT bits 18 to
       31 renamed ``eco_bad_renamed``
     - found under its new name
   * - ``buffered``
     - the one field gate on the select of COUNT bits 0 to 11 moved behind a
       new buffer, beside the buffer that serves the other eleven
     - found ahead of the buffers
   * - ``cloned``
     - that field gate moved to a copy of the select's driver
     - stopped, no net selects the bits
   * - ``cloned_ahead``
     - 10 of the 21 field gates of the handle select moved to a copy of its
       driver, an inverter whose input feeds that driver alone
     - stopped, the select is split
   * - ``doubled``
     - a new net on one other input of each of the 12 field gates of COUNT
       bits 0 to 11, behind the select and its buffer
     - stopped, two nets select the bits
   * - ``handle_split``
     - one of the two loads of the handle term moved to a copy of its driver
     - stopped, the term is split
   * - ``inverted``
     - two of the loads of the select of COUNT bits 12 to 17 moved behind a
       new inverter
     - stopped, the select reaches its bits in both polarities
   * - ``no_handle_lost``
     - the NOR2 of ``hw_ok`` and ``hd_ok`` given ``hw_ok`` on both pins
     - stopped, no term for no handle word
   * - ``reset_lost``
     - the AND2 of the reset and the valid bit ahead of the park term given
       the valid bit on both pins
     - stopped, no literal of the park term comes from the reset

Lines from the run::

  eco: select eco_bad_renamed of bearer, handle bits 5 to 15, COUNT bits 18 to 31 reaches 34 bits of u_pipe.ev_data, low for the delivery
  eco: select _016812_ of COUNT bits 0 to 11 reaches 12 bits of u_pipe.ev_data, high for the delivery
  eco: FAIL, no net selects COUNT bits 0 to 11 of u_pipe.ev_data (bits 64-75): none ahead of those D pins reaches exactly them within 6 levels
  eco: FAIL, the select of handle bits 0 to 4 and 16 to 31 of u_pipe.ev_data (bits 0-4, 16-31) is split: net12597 feeds rebuffer13795 and its copy eco_bad_copy
  eco: FAIL, 2 nets select COUNT bits 0 to 11 of u_pipe.ev_data (bits 64-75): eco_bad_rival_net and _016812_
  eco: FAIL, the engine's term for a handle word and output room is split: _023026_ comes from _055428_, which has the copy eco_bad_copy
  eco: FAIL, the select of COUNT bits 12 to 17 _016842_ reaches its flip-flops both inverted and not
  eco: FAIL, no net beside _055428_ ANDs NOT hw_ok and NOT hd_ok
  eco: FAIL, 0 true literals of the park term _039368_ come from the reset synchronizer, not one
  eco-bad: PASS, every bad copy gave its expected answer

The target runs only the queries.

Causes and fixes
----------------

The first sign-off run of revision B on the frozen layouts failed delivery's
electrical check. The inverter of the decoded ``BEYOND_WINDOW`` response,
``eco_revb_response_n``, was an INVx1 that drove the ten fill gates of bits
0 to 9 spread along the merge, and left 463 ps of slew at their inputs
against the limit of 320 ps::

  fail slew/func/SS: 11 pins over; worst eco_revb_insert_2_inverted/A1 0.4628 ns (at most 0.32)

The script now places an INVx4 there, repairs slew and load with the timing,
and stops on any slew or load violation that is left. That check read 11
violations on the failing layout and stopped it. On the lane routed from
commit 0559617, the edit left 9 slew violations before repair, and repair
added five buffers there.

The release engine of commit 2500434 changed revision A's lane, which was
laid out again from synthesis. ``make route-lane`` at commit 0559617 met
timing with +27.1 ps of setup at SS and 8.3 ps of hold at FF, and wrote a
lane of 167.616 by 146.880 um, 0.864 um narrower than before. ECO a, with
the script of commit 0559617, then stopped at its first query::

  eco: park term _039368_ from _071746_
  eco: FAIL, no inverter gives the true polarity of u_pipe.s6_state[115]

Repair had put two buffers between that register's QN and its inverter.
Each later query also rested on a structure of the old layout, and the table
gives what each found before and after the fix of commit fad3f2b.

.. list-table::
   :header-rows: 1

   * - Query
     - Old layout
     - Lane routed from commit 0559617
     - Fix
   * - ``upd_ooo``
     - an inverter on QN
     - the inverter behind two buffers
     - looks through buffers
   * - reset and park branch
     - inputs of the park term's gate, the reset in an AND2 with the valid
       bit and the hold inverted
     - a NOR2 of the inverted branch and a NAND2 of that AND2 and the
       inverted hold
     - splits the park term into literals
   * - selects
     - four nets, each the only exact net of its group, all high for the
       delivery
     - bit 128 apart, three exact nets for the handle's group, two selects
       low for the delivery
     - bit 128 through its D net, the op register among several nets, the
       polarity read from the cells
   * - term for no handle word
     - two AND2 copies, one an input of the handle term's gate
     - one NOR2 of ``hw_ok`` and ``hd_ok`` beside it, where the old search
       for AND2 copies, which ran in the edit after the query-only stop,
       would find none
     - searched among the queries by its literals

The repair that followed the edit then widened and moved three old cells,
and sign-off's frozen check, which keeps the lane's placement, failed::

  fail placement: 3 changes: _043976_ (was 127.278 82.35 MX, is 126.792 82.89 MX), _047712_ (was 129.276 80.46 R0, is 129.276 81.0 R0), rebuffer14408 (was 130.086 80.46 R0, is 130.572 80.46 R0)

The setup at SS was 1.1 ps. Locking every old cell during repair left it at
-39.9 ps. Since commit 1dc298d the repair puts moved cells back with their
old type and repairs again, which ended at +6.9 ps with no cell moved, and
the frozen check passed 6 of 6 items. The script also stops now on a missed
setup or hold check. With the lane locked it had printed -39.9 ps and ended
with ``eco: done``.

The paragraphs below describe the first runs of the scripts, on the layouts
of commit e02adc6.

The first lane run gated the selects with one AND of the park term and
``upd_ooo`` feeding six ORs. The park term settles at 1,129 ps, and the AND
with six loads and the OR behind it took 190 ps, so the handle and COUNT bits
missed setup by 89 ps.

The equivalence check then answered not equivalent, with a trace of 12 cycles
to ``rel_data[124]``, the type bit of the lane's release output. The paired
proof against the patched synthesis named the 75 field bits of
``u_pipe.ev_data`` and nothing else. The RTL sets the event in the park
branch, and the hold and empty-stage overrides that follow clear only its
valid bit, so the fields must follow the park branch itself. The script now
takes the branch term at the AND ahead of ``u_pipe.park_valid`` with the
lane's synchronous reset, found where the reset synchronizer drives that AND.
The net that the routed lane names ``u_reset_sync.rst_n_out`` carries the
reset's complement, which a first attempt took. The branch settles about
75 ps before the park term, which also mended the setup miss.

ORing the flag into ``_016441_`` lets a walk release without a handle word,
but synthesis also built the term for no handle word, NOT ``hw_ok`` AND NOT
``hd_ok``, as a second AND2 copy that steers the engine to wait for a handle
and asks for it. The script finds both copies by their inputs and gates each
with the inverted flag, two cells beyond the plan's single OR.

In delivery the paired proof found three faults of the first netlist. The
port's output register holds its value through a mux that reads its own QN,
so moving every load of QN to the filled bit changed the register. Only the
merge's loads move now, found through the buffers and inverters on QN. The
net first taken as ``out_free`` was the port's term for its next valid bit,
which synthesis had simplified where that bit does not depend on it, and the
count cleared and the queue popped wrongly. ``out_free`` is now formed from
the merge's own grant. Last, the new flip-flops take the names that
synthesis of the patched RTL gives them, so that the proof pairs them.

Revision B top
--------------

Revision B's top is revision A's routed top with revision B's partitions in
it. ``make revb-top`` reads revision A's routed top DEF with revision B's
partition LEFs in place of revision A's (``flow/eco/top_revb.tcl``). It
checks that each of the five partition instances takes a revision B master
whose size and pins, with every shape, equal revision A's abstract, and
writes ``build/revb/pdcp_top/pdcp_top.def`` and ``.odb``. The GDS merge then
streams that DEF with revision B's partition GDS, and the hand-off views and
the top's own checks of revision B read the new DEF and database. The runs
below were made at commit e209abf on copies of the layouts that ``make
signoff`` built at commit 7594a80. Lines from the run::

  top_revb: PASS, pdcp_delivery is 117.504 by 129.600 um with 1260 pins, as in revision A
  top_revb: PASS, pdcp_lane is 168.480 by 146.880 um with 353 pins, as in revision A
  top_revb: die 492.480 by 328.320 um, 5 partitions, 161088 cells, 862 ports, 18546 signal nets of which 18546 routed
  eco: pdcp_top revision B layout took 1 s
  eco: pdcp_top revision B GDS took 24 s

The new DEF starts with a comment line that names it as revision B's top,
written by this run. Apart from that line it equals revision A's routed DEF
byte for byte, because the partitions' abstracts are the same and the layout
tool writes no date into a DEF. A ``diff`` of the two reads::

  1d0
  < # Revision B of pdcp_top: the routed top of revision A read with revision B's partition abstracts

The new database is built in the DEF's order, so the views written from it
hold the same content in another order. The top's LEF lists the supply pins
first and its netlist declares its wires in another order, while the three
timing views keep their checksums.

.. list-table:: Revision B top before and after
   :header-rows: 1

   * - Item
     - Commit 7594a80
     - Commit e209abf
   * - Top DEF
     - a copy of revision A's routed DEF
     - written by its own run with revision B's partition LEFs, equal to
       revision A's byte for byte
   * - Partition abstracts at the top
     - not checked at the top
     - size and every pin shape of both partitions equal revision A's
   * - DEF that the GDS merge reads
     - revision A's routed DEF
     - the new DEF
   * - Top's hand-off views and own checks
     - revision A's routed DEF and database
     - the new DEF and database, and the floorplan and clock tree checks
       of the top pass on them
   * - Frozen check
     - revision A's routed netlist as start, 4 items pass
     - revision A's routed DEF as start, 22 items pass, as below
   * - Merged GDS content
     - not checked
     - ``make gds-cells-top-revb``, 4 checks pass

At commit e209abf the new DEF held no header line and equalled revision A's
byte for byte. The sign-off command judges a start by its content, so it
refused a frozen check that started from revision A's DEF (``frozen.start is
the final layout itself``), and the check started from revision A's routed
netlist with four items. With the header line the frozen check starts from
revision A's routed DEF and compares ports, netlist, clock tree, logic,
placement, base layers, pins, pin order, outline and the wires and vias of
M1 to M7. ``signoff run signoff/pdcp_top_revb.toml --only frozen --out
build/so_frozen_top_revb -v``, on a copy of the layouts that ``make signoff``
built at commit 7594a80 with the header line added, read::

  PASS  frozen       22 of 22 items passed, 49 s
          pass ports: 0 changes
          pass netlist: 0 changes
          pass clock_tree: 0 changes
          pass logic: 0 changes
          pass placement: 0 changes
          pass base_layers: 0 changes
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes
          pass layer/M1: 0 changes
          ...
          pass layer/M7: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

``make gds-cells-top-revb`` runs ``scripts/gds_cells.py`` among revision B's
own checks. It hashes, layer by layer, each cell's merged shapes and texts
together with its placements of the cells below it, so that cell names do not
matter. A new cell then counts on every layer that it draws on, even where
the flattened shapes are unchanged, such as the wells, so the layers on which
the partitions differ from revision A's include some that the ECOs did not
change in the flat. Lines from the run::

  gds_cells: pdcp_lane is cell pdcp_lane, placed 4 times in pdcp_top
  PASS: pdcp_lane equals build/revb/pdcp_lane/pdcp_lane.gds in its cell tree on all 33 layers that hold shapes
  PASS: pdcp_lane differs from build/pdcp_lane/views/pdcp_lane.gds in its cell tree on 27 layers: 1/0 1/251 2/0 3/251 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 19/0 19/251 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 88/0 98/0 100/0
  PASS: pdcp_delivery equals build/revb/pdcp_delivery/pdcp_delivery.gds in its cell tree on all 35 layers that hold shapes
  gds_cells: PASS, 4 checks on 2 partitions in 73 s

Both scripts were seen to fail on bad inputs at the same commit, and the
failed layout run left no DEF, database or GDS behind.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Target
     - Bad input
     - First failing line
   * - ``make revb-top``
     - revision B's lane LEF with the pin ``clk`` moved up by 48 nm
     - ``FAIL: pdcp_lane pin clk shapes is {M4 168396 74880 168480 74904} in
       revision B and {M4 168396 74832 168480 74856} in revision A``
   * - ``make revb-top``
     - revision B's lane LEF made 0.216 um wider
     - ``FAIL: pdcp_lane is 168696 146880 dbu in revision B and 168480
       146880 in revision A``
   * - ``make gds-cells-top-revb``
     - revision A's merged top GDS in place of revision B's
     - ``FAIL: pdcp_lane differs from build/revb/pdcp_lane/pdcp_lane.gds in
       its cell tree on 27 layers``, with the same 27 layers as above, then
       ``FAIL: pdcp_lane equals build/pdcp_lane/views/pdcp_lane.gds in its
       cell tree on every layer``, the same two for delivery, and
       ``gds_cells: FAIL, 4 of 4 checks failed in 70 s``

The whole ``make signoff`` was not run on these changes. The partition cell
check is not yet in the record Own checks on revision B, which is generated
from its own list of checks.

Open items
----------

- The shift mode is only timed, in a session of its own, and not repaired by
  the scripts. It meets hold at both corners in both partitions.
- The groups of ``u_pipe.ev_data`` bits that the lane's four selects drive,
  and the handle group's data register, were read from the lane routed from
  commit 0559617. A new synthesis that shares the selects over other groups
  stops the script at its query, and the groups must then be read again.
- These stops were never seen: the handle word's or the release term's
  query finding several nets, a release term that is no conjunction in
  either polarity or does not read the handle word, a handle word that
  reaches an inverter or has no load outside the release term, no inverter
  on a QN after the fix, two candidates for the park branch, two reset
  literals, no select of the handle's group beside ``u_pipe.s6``, a select
  through a cell that neither keeps nor inverts, a D net of bit 124 or 128
  with other loads, and the 73-bit sum.
- The polarity of a select is read from cell kinds along its paths. It
  tells a select that can raise its bits, not that the bits then take the
  delivery's data. Only the proofs show that.
- ECO a leaves the lane 6.9 ps of setup at SS in the flow's reading and
  25.4 ps in sign-off's. Its worst path runs through the park branch, whose
  gate drives 19 loads, and the two cells that force the select of 34 bits.
- The lane's repair may put a moved cell back for at most five rounds. A
  cell that is moved again in the last round is put back, and the repair
  does not run after it.
- Sign-off was not run on revision A's new lane. The whole sign-off of
  revision B's lane, ``signoff run signoff/pdcp_lane_revb.toml --out
  build/sg_lane_revb_whole -j 4``, ended in SIGNOFF FAIL after 35 minutes.
  Its layout checks passed, among them frozen, equiv, rtl, lvs, drc, slack,
  electrical and routing, with the figures above. The bench's
  ``test=review`` failed on revision B's RTL, and coverage, mutants,
  gatesim and record failed with it::

    fail run/test=review: BENCH FAIL: 1 errors, after: 4215.4 ns ERROR swapped pairs of one bearer took 0.965 descriptors per cycle, not one

  The rebuilt check failed too, as the committed hand-off LEF and pin order
  hold the lane's old width.
- Revision B's top DEF equals revision A's byte for byte, so sign-off's
  frozen check compares the top's netlist alone. Placement, wires, pins and
  outline rest on that equality.

ECO a on the lane of the swapped-pair repair
--------------------------------------------

The lane RTL that repairs swapped pairs on several bearers (commits 135477f
and f2df06a) gives a netlist on which the queries of commit a670e18 stopped
at their first step::

   eco: park term _043732_ from _077891_
   eco: FAIL, no true literal of the park term _043732_ is free of the reset and of u_pipe.t_valid

Read on that netlist, the park term is an AND2 of the reset and one AND3 that
synthesis shares with the park's next-cycle copy for the release engine: the
AND3 takes the op's valid bit (``u_pipe.s6[109]``), the park branch and the
hold override. The query kept that shared gate whole, and since it reads
``u_pipe.t_valid`` took it for the hold override. The engine's handle and
room term had changed too: output room now also reads the engine's own event
register, synthesis merged the handle word into an AO32 with the room's
terms, and no net where ``u_release.hw_valid`` and ``u_output.*`` meet lay
within six levels ahead of ``u_release.ev_valid``.

The queries of commit f044265 on:

- take the inputs of an AND gate behind the park term that reads the hold
  override each as a literal: the one from the valid bit alone is the valid
  bit, one that reads ``u_pipe.t_valid`` is the override, split once more
  where it is a gate of one load, and the rest is the park branch, taken
  through an inverter where it enters inverted (commit 75d1a64);
- find the handle word, hw_ok OR hd_ok, where ``u_release.hw_valid`` and
  ``u_release.hd_pend`` first meet ahead of ``u_release.ev_valid``, and the
  release term where the handle word, the output queue and the ops in
  flight that output room counts (``u_pipe.s4``) first meet; the release
  term must be a conjunction of true literals in one polarity and read the
  handle word;
- force the release term to the release at its loads for a walk with the
  flag, in its polarity, and OR the flag into the handle word's loads
  outside it, which must each read the walked word as before;
- take buffers and inverters that repair put side by side on a select as no
  split (commit 75d1a64).

On the lane that synthesis and the flow built from the RTL of commit f2df06a
in the build folder, the queries read::

   eco: hold override _012860_ beside the park branch
   eco: the op's valid bit net8958 beside the park branch
   eco: reset u_reset_sync.rst_n_out, park branch net9645
   eco: handle word _010806_ from _045073_
   eco: release term _010808_ from _045075_, low for the release, 2 loads
   eco: handle word _010806_ with 1 loads outside the release term
   eco: 23 cells added by the edit

and ``make eco-equiv-lane`` proved the patched netlist equal to the
synthesis of the patched RTL, register by register, and to the patched RTL.
The bad copies follow the release term and the shared gate: the split
release term now moves one of its two loads to the copy, the lost hd_ok
stops the handle word's query, and the merged branch is made at the shared
AND gate. ``make eco-lane-bad-inputs`` passed all twelve cases there. The
layouts of the whole sign-off run are in the record Sign-off runs.

In the whole ``make signoff`` of commit 920105e (record Sign-off runs) the
queries read the same nets on the lane that the run built, which equals the
one above, and the ECOs gave:

.. list-table:: ECOs on the layouts of commit 920105e
   :header-rows: 1

   * - Partition
     - Added by the edit
     - Added by repair
     - Moved
     - Resized
     - Setup at SS, flow
     - Hold at FF, flow
     - Setup at SS and hold at FF, sign-off
   * - ``pdcp_lane``, ECO a
     - 23
     - 1
     - 0
     - 4
     - +10.6 ps
     - +10.1 ps
     - +25.3 ps, +9.9 ps
   * - ``pdcp_delivery``, ECO b
     - 78
     - 5
     - 2
     - 12
     - +10.9 ps
     - +5.6 ps
     - +27.3 ps, +3.8 ps

``make eco-equiv-lane eco-equiv-delivery`` proved both patched netlists
equal to the synthesis of the patched RTL and to the patched RTL, and ``make
eco-lane-bad-inputs`` passed its twelve cases on that lane.

A trial of the bank mapping ``COUNT[3:2] XOR context[2:1]`` (README, Open
items), laid out in the build folder, gave a netlist whose park branch enters
a NOR2 with the hold override, which the queries of commit 75d1a64 take, and
then two nets that select the handle bits beside ``u_pipe.s6``, where the
query stopped::

   eco: reset u_reset_sync.rst_n_out, park branch _018653_, inverted
   eco: FAIL, 2 nets select handle bits 0 to 4 and 16 to 31 of u_pipe.ev_data (bits 0-4, 16-31): _019318_ and _019382_

ECO a on the lane of the context bank
-------------------------------------

With the bank ``COUNT[3:2] XOR context[2:1]`` (commit 85d8ac0) the lane's
netlist stopped the queries of commit 75d1a64 at the handle select, as in the
trial above. Read on that netlist, ``_019382_`` is the select of a
configuration read's data, which meets an op bit only because it shares two
AO221 gates with the delivery's select ``_019318_``. The release term
``net2526`` is an OR2 of an OR3 and a room term, and the OR3 also takes the
walked bit and the engine's state, so the term is no conjunction of true
literals. The handle word reaches the release decision through an inverter,
and a second net where ``u_release.hw_valid`` and ``u_release.hd_pend`` meet,
an AOI211, asks for the handle read at the banks' ports.

The queries of commit 2c08ce0 on:

- keep, of several selects of a group, the one whose every gate towards the
  group takes a bit of the data register (21 of 21 gates for ``_019318_``,
  2 of 23 for ``_019382_``);
- take the release term as a conjunction of literals in either polarity,
  force it whole where it reads none of the walk (the walked word, the
  engine's state, the walk select, RX_DELIV and the context table), and
  otherwise force each literal that reads the handle word or room without
  the walk, at its loads that lead to the engine's and the context table's
  registers within six levels. The room term's third load, which stalls the
  state read on output room, is left as it is;
- OR the flag into the handle word's loads outside the term, and feed a gate
  behind an inverter on the handle word from an inverter of the edit's;
- find the net where ``hw_valid`` and ``hd_pend`` meet ahead of each handle
  bank's port and force it where the word enters it on a pin of its own OR
  term: low behind a NOR or AOI, high behind an OR or AO;
- give each field select an AO31 of the park branch, ``upd_ooo`` and the
  reset, and build the new cells in LVT.

On the lane of the build folder the queries read::

   eco: _019318_ selects handle bits 0 to 4 and 16 to 31 of u_pipe.ev_data (bits 0-4, 16-31) through 21 gates, 21 of them beside bits of u_pipe.s6
   eco: _019382_ selects handle bits 0 to 4 and 16 to 31 of u_pipe.ev_data (bits 0-4, 16-31) through 23 gates, 2 of them beside bits of u_pipe.s6
   eco: release term net2526 from remap13070, low for the release, reads the walk and is forced at 2 literals: _018663_ at 2 of 2 loads, _014569_ at 2 of 3 loads
   eco: handle word _012066_ with 1 loads outside the release term, and 1 behind an inverter
   eco: handle word net8834 from remap12716 ahead of bank 0's port, low where the word is, 1 loads

The ooo delivery's fields follow the park branch, which arrives late, as the
engine's writes of the walked context are forwarded into the update stage.
With the lane's placement held, the repair after the edit ended between
-40 ps and -82 ps at SS in four arrangements of the edit's cells, repairs
allowed more effort or area added 273 and 1,438 cells, over the budget, and
a second setup repair of revision A's lane, aimed at ``u_pipe.park_valid``,
made the branch no earlier. The script now
lets the repair move cells of revision A, within the budget of 500, and the
lane's revision B frozen check keeps ports, pins, pin order, outline and
clock tree but no longer the placement. In the build folder the edit added
26 cells, the repair moved 10, and the flow read +16.9 ps of setup at SS and
+9.4 ps of hold at FF.

Each step of this change was judged by ``make eco-equiv-lane``. Forcing the
handle word alone left the bank ports different from the patched RTL,
forcing the room term at all its loads changed the state read, and the
version above was proved equal to the synthesis of the patched RTL and to
the patched RTL. ``make eco-lane-bad-inputs`` passed its twelve cases after
two of them followed the netlist: the branch is merged in a NOR of one load
behind the shared AND gate, and the copy that splits the select of COUNT
bits 12 to 17 now stops the query as no net selecting the group, since the
driver's inputs also lead away from it. The split itself is still found in
the case ``cloned_ahead``. The new stops of the release term's literal split
and of the banks' handle word were not seen on a bad copy.
