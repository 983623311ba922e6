# PDCP receive reordering engine

This block runs the PDCP receive procedure of 3GPP TS 38.323 for the user plane
of a 5G central unit. It takes buffer descriptors for 2,048 bearers on two
128-bit ingress legs, derives each PDU's COUNT, discards stale PDUs and
duplicates, holds out-of-order handles and delivers them in COUNT order onto
two egress streams, with t-Reordering timers, per-bearer counters and a
slow-path exception stream. It is built in ASAP7 at 850 MHz as four reorder
lanes (`pdcp_lane`), one delivery partition (`pdcp_delivery`) and a top
(`pdcp_top`), with 62 SRAM macros.

<img src="runs/pdcp_top_place.png" alt="Placed top level with its four lanes, delivery and pins" width="560">

Every level goes from its RTL to GDS with scan, clock gates and clock trees,
the partitions are hardened and used at the top through their own views, and
`make signoff` rebuilds all of it from a clean checkout and runs the sign-off
command whole on each level in both modes. Revision A's netlist is frozen at
commit 3a3c3b5. Revision B adds two functional ECOs as layout scripts on
revision A's routed partitions, and revision A ships as frozen. At commit
3a3c3b5, in one uninterrupted `make signoff` from a clean checkout, all six
sign-off configurations, lane, delivery and top of each revision, end in
SIGNOFF PASS with their goals, and the project's own checks of both
revisions and the bound-checker runs pass. The figures below come from that
run. Release 1.4 holds both revisions, as the release notes in `doc/` say. The
records are in `runs/`, and what remains open is listed below.

`make handoff` writes the hand-off views of each level and revision, GDS,
LEF, timing views at three corners, netlist, SPEF, a stand-alone SDC of each
mode and corner and the as-built pin order, from the routed layouts in the
build folder. Each SDC has its port budgets fixed on the routed layout at its
own corner, where the register nearest the mean clock arrival differs from
the other corners', and is checked in a session with only that corner loaded
to time it as the project's SDC does. You read the file of the corner that
your timing session loads (the integration guide, section Hand-off
constraints). The LEFs and pin orders are committed under `handoff/`, and
sign-off compares them with the rebuilt ones.

## Revision A netlist freeze

Revision A's netlist is frozen at commit 3a3c3b5. The routed database, DEF,
netlist and GDS that `make signoff` builds from it at each level are listed
with their checksums in `runs/freeze.rst`, and revision B starts from exactly
these databases. Revision A ships as frozen: a later change to its RTL,
constraints or flow needs a reason from a report, a review or a failing test,
and moves the freeze point, which the records then say.

Each partition's core is fixed in the floorplan, 164.160 x 142.560 um for the
lane and 113.184 x 125.280 um for delivery, and the floorplan stops if the
macros no longer fit it. The levels have these outlines, which the locked
limits hold as goals:

| Level | Die width | Die height | Die area | Goal |
|---|---|---|---|---|
| `pdcp_lane` | 168.5 um | 146.9 um | 24,746 um2 | 24,750 um2 |
| `pdcp_delivery` | 117.5 um | 129.6 um | 15,229 um2 | 15,230 um2 |
| `pdcp_top` | 492.5 um | 328.3 um | 161,691 um2 | 161,700 um2 |

## Targets and results

The figures in this table come from one `make signoff` of commit 3a3c3b5 from
a clean checkout (record Sign-off runs) and the bench runs inside it.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | PASS at lane, delivery and top | PASS at lane, PASS at delivery, PASS at top | Sign-off runs |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps | 1.176 ns | setup at SS: lane +52.5 ps, delivery +45.1 ps, top +71.8 ps with its partitions' views; flat +52.6 ps (+145.7 ps across a partition boundary) | lane +31.8 ps, delivery +27.3 ps, top +71.8 ps; flat +10.9 ps | Sign-off runs, Own checks on revision B |
| Setup and hold of every SE pin in scan shift, SS and FF | 0 ps, with every SE pin timed | all 46,991 timed, flat across the hierarchy: setup +3,985.1 ps at SS, hold +60.2 ps at FF | all 47,000 timed: setup +3,969.6 ps at SS, hold +59.9 ps at FF | `make flat-timing-top`, `make flat-timing-top-revb` |
| Hold at SS and FF, 8 ps, both modes | 0 ps | hold at FF: lane +8.7 ps, delivery +3.9 ps, top +19.2 ps; flat +8.7 ps (+35.9 ps across a boundary) | lane +8.7 ps, delivery +3.8 ps, top +19.2 ps; flat +9.4 ps | Sign-off runs, Own checks on revision B |
| Outline at 46% starting utilization (goal) | lane 24,750, delivery 15,230, top 161,700 um2 | 24,746, 15,229 and 161,691 um2 | the same, kept by the frozen check | Sign-off runs |
| ECO budget per partition (goal) | 150 cells added, 500 moved | none | lane 26 added and 10 moved, delivery 83 added (9 flip-flops) and 2 moved, top 0 | Revision B ECO runs |
| DRC with the kit's deck, LVS trace | 0 | 0 markers and a clean trace at every level, on the windows that each run samples | the same | Sign-off runs |
| Descriptor rate, legs on different lanes | 1.7 G/s | 1.7007 G/s | 1.7007 G/s | bench `test=workload` |
| In-order latency, pin to pin | 12 cycles | 11 cycles | 11 cycles | bench `test=latency` |
| Swapped pairs on eight bearers a lane, both legs at line rate | one descriptor a cycle; the bench's bar is 0.75 on every load | 0.865 on the review load; over 48 draws 0.793 to 0.862 with random windows, 0.877 with RX_DELIV equal modulo 128, 0.948 with two positions a bearer at a time, 0.879 with every RX_DELIV 0, 0.860 to 0.874 with RX_DELIV equal modulo 16 | 0.865; 0.777 to 0.839, 0.796 to 0.852, 0.828 to 0.875, 0.789 to 0.852, 0.791 to 0.840 | bench `test=review`, `make swapped-pair-draws` |
| One bearer of swapped pairs, and a split bearer | one descriptor a cycle | 1.000 and 1.003 | the same check passes in revision B's bench | bench `test=review` |
| Expiry lateness, 24 contexts of a lane due in one unit, walks of 127 holes | 3,575 cycles (interface, Timer resolution) | 3,423 cycles | the same check passes in revision B's bench | bench `test=contexts` |
| Wait of a released handle while another context of the lane walks behind swapped pairs, from the gap fill's delivery on egress | 1,300 cycles; an expiry's delivery within 1,586 cycles of the due tick (interface, Timing the design keeps) | 1,118 cycles for a pair every 2 cycles, 4 to 11 for a pair every 3 to 8, which the bench holds to 12; expiries 79 and 109 cycles after the due tick | the same check passes in revision B's bench | bench `test=contexts` |
| Line and branch coverage of each level | 90% | lane 99.2% and 98.1%, delivery 100% and 100%, top 99.4% and 98.7% | the same | Sign-off runs |
| Mutants caught at each level | 26 of 30, 14 of 20 in control | lane 28 and 15, delivery 28 and 18, top 28 and 14 | lane 28 and 15, delivery 28 and 18, top 28 and 14 | Sign-off runs, Bench and mutants |
| SLVT share | 28% | 0% at every level | 0% at every level | `make vt-share`, `make vt-share-revb` |
| Starting utilization of a partition | 46% | lane 47.5%, delivery 46.0% | lane 46.9%, delivery 46.0% of revision B's synthesis | floorplan check |
| Top outline | 3:2 | 492.5 x 328.3 um | the same | floorplan check |
| Channels between partitions | 12 um | 8.21 um beside delivery, 10.03 um between lanes | the same | floorplan check |
| Static IR drop of a partition | 1.5% | sign-off: lane 0.65%, delivery 0.40% | sign-off: lane 0.65%, delivery 0.40% | Sign-off runs |
| Static IR drop of the top | 1.5% | sign-off 1.05% on each rail; own estimate 0.23% in the top grid, 1.04% down to a partition's cells | sign-off 1.05%; own estimate 0.23% in the top grid, 0.59% down to a partition's cells | Sign-off runs, Own checks on revision B |
| Clock skew at the registers, SS | 10% of the period | sign-off: lane 34.3 ps, delivery 20.2 ps, top 25.5 ps; insertion delay 314.8, 257.3 and 519.2 ps (own check) | the clock buffers of revision A, with delivery's nine new flip-flops on two existing leaves | Sign-off runs, Own checks on revision B |
| Partition clock offset against the top, flat | none stated | partitions within 13.2 ps of the top's registers at SS, within 14.2 ps at FF | within 12.4 ps at SS and 13.6 ps at FF | Sign-off runs, Own checks on revision B |
| Scan chains | 600 flip-flops | lane 467, delivery 505, top 376 and 8 | delivery 514 in chain 9, flushed whole | floorplan check, `make scan-shift-revb` |
| SRAM macros | 62 | 62 | 62 | synthesis |
| Cells, lane / delivery / top | 24,000 / 18,000 / 12,000 planned | 44,065 / 30,313 / 8,424 synthesized, 54,812 / 36,167 / 17,010 placed | 54,838 / 36,250 / 17,010 placed | Sign-off runs |

Figures near the SRAMs rest on the kit's typical-only SRAM views and are
estimates. The worst paths of each level, with the stages that limit them,
are in `runs/paths.rst` and `runs/timing.rst`.

## Revision B

Revision B adds two functional ECOs after the freeze: out-of-order delivery
in the lane (ECO a) and a sticky flag with an 8-bit saturating count of
`beyond_window` PDUs in delivery (ECO b). The plan, `doc/eco_plan.rst`, was
read by a fresh reviewer with only the requirements, the specification and
the plan, and its ten findings are entered as DR-19 to DR-28 in the design
review with their fixes. The specification carries the revision B rules.

The revision B RTL is built by applying `eco/revb_lane.patch` and
`eco/revb_delivery.patch` to a copy of `rtl/` under `build/revb/`, so revision
A's sources, netlist and mutant draw stay as they are. `eco/revb_bench.patch`
adds the revision B cases and the reference model's rules, and CI runs its
bench.

The ECOs are layout scripts, `flow/eco/lane_ooo.tcl` and
`flow/eco/delivery_beyond.tcl`, which `make signoff` runs on the frozen
routed partitions (`make eco-lane eco-delivery`). ECO a adds 26 cells to the
lane and its repair moves 10. ECO b adds 83 to delivery, 9 of them flip-flops on two
existing clock leaves and in scan chain 9, and moves two. Both patched
netlists are proved equal to their patched RTL, each partition's LEF equals
revision A's, and revision B's top is revision A's routed top written again
with revision B's partition abstracts (`make revb-top`), with revision B's
partition views and GDS. `make gds-cells-top-revb` checks that the merged
GDS holds revision B's partitions. Each revision B sign-off configuration
carries `[frozen]` against revision A's routed layout, with goals of 150
added and 500 moved cells in each partition. The ECO record is `runs/eco.rst`, the own
checks on revision B are in `runs/revb_checks.rst`, and the integration guide
for revision B is `doc/integration.rst`.

The project's own checks run on revision B too, with the suffix `-revb`:
floorplan, scan flush, reset X check, clock tree, SLVT share, flat timing and
IR drop. `make owncheck-revb` runs them alone, and `make signoff` runs them
after revision A's. Each was seen to fail once on a bad revision B input.
`make revb-bad` makes those bad copies again from the build's revision B
outputs under `build/revb_bad/` and passes only when every target fails on
its copy for the reason that copy brings.

`make handoff` writes the hand-off views of both revisions at every level into
`build/handoff/`, and the LEFs, as-built pin orders and the checksums of the
other views are committed under `handoff/`.

## Open items

- The lane's draws catch 27 of 30 and 14 of 20 in control logic by the
  lane's bench alone, in both revisions, against bars of 26 and 14; with the
  lane's own testbench, which the command counts outside a release, 28 and 15.
  Survivors 24, 94, 101, 104, 107 and 109 have no test or proof: 24 keeps
  bit 42 of a pending clear that the earlier drop of a re-parked slot seems
  to make redundant, which is not proved; 94, 101 and 107 change which
  handle-buffer entry is free or may be written back; 104 never drops a
  waiting handle whose slot is parked again; and 109 skips RX_REORD at
  context 14's allocation. The testbench could change only in the review
  run's loads of swapped pairs and of the handle banks.
- The top's draws catch 28 of 30 and 14 of 20 in control logic in both
  revisions, at the bar. Survivors 1, 91, 95 and 103 change the same
  expressions as the earlier draw's 1, 91, 94 and 101, which the bound
  checkers catch (below). Survivors 20, 94, 99 and 105 have no test or
  proof: 20 keeps the time base's period, as worked out by hand; 94 and 99
  change which handle-buffer entry a park or the op behind it keeps from
  write-back; 105 never drops a waiting handle whose slot is parked again.
  The review run's parks of four bearers into one handle bank catch the
  park's room mutant 106, which the new bank spread out of the load of two
  positions a bearer at a time.
- The ECO scripts in the tree are those that ran on the layout of commit
  3a3c3b5. Those that ran on release 1.3's layout are the scripts of commit
  920105e, release 1.2's those of commit a670e18, and release 1.1's those of
  commit 995d218.
- A handle word's bank is `COUNT[3:2] XOR context[2:1]`, so bearers with
  aligned windows park into different banks while their contexts differ in
  bits 2 and 1, and every swapped-pair load of the review run and of `make
  swapped-pair-draws` keeps 0.75 (interface, Stalls). Where the windows of a
  lane's bearers differ by exactly the amount that maps their contexts onto
  one bank, the parks of one position still crowd one bank, which takes one
  access a cycle. The review run builds such a case for four bearers only to
  check the handle store's room, and no rate is stated or measured for it.
- In the review run of revision B, the test of two `ooo` parks into other
  bitmap words during a drain no longer sees the second park taken again,
  because the engine no longer asks for the bitmap port while it walks its
  word; the replay is exercised elsewhere in that run (specification,
  revision B tests).
- The top repairs setup after its clock tree to 80 ps on the placement
  estimate, because its routed config paths from delivery's `cfg_ready`
  through the arbiter's fan-out trees, which also carry hold buffers, read
  up to 61 ps worse than that estimate; a first run with the new lane and
  no margin ended at -10.9 ps at SS in the flow's reading (record Runs).
  The top placed 20,626 cells at commit 920105e, 7,204 of them hold
  buffers, and places 17,010 at commit 3a3c3b5, against 16,815 at commit
  a670e18; what added the cells at commit 920105e was not read.
- The 250 ps limit on output port slew is set only inside the shift-mode
  repair step, not in any SDC, and `scan_mode` stays constant in both modes,
  so its tree is never timed.
- tool: the lane's mutant draw counts mutant 19 as proved equivalent or as a
  survivor by whether the sign-off command's own proofs of it end inside a
  processor-time cap of about 22 s, which `patience` does not raise and
  which a busy machine can miss. Only mutant 19 changes its verdict, and
  every record lists each run's survivors. In the runs of commits 920105e
  and 3a3c3b5 the command counted it a survivor in both lane runs. `make
  prove-mutant-lane_19` proves 19 equivalent at the lane's ports, so the lane
  is answered whichever way the command decides. Run sign-off on an
  otherwise quiet machine (record Bench and mutants, section Repeatability
  of the lane's draw).
- The sign-off command's mutant counts list the top's 1, 91, 95 and 103 as
  survivors, and hold none of revision B's three hand-made changes. Each is
  caught by a checker bound into the RTL, which the command's bench refuses,
  so these checkers run beside it in the simulator (`make
  bound-checks-caught`, run by `make signoff` and CI), on hand-made copies
  of the same changes. The copies of the earlier draws' lane mutants 101 and
  106 and delivery's 109 are caught there too. The invariants they hold are
  stated in the specification, section Internal invariants.
- Lane mutants 1 and 99 are caught by the lane's own testbench, an extra
  bench of the lane configurations, which the command counts in a normal
  run but not at a release.
- ECO a's queries find each field select by the group of `u_pipe.ev_data`
  bits that it drives, and those groups were read from this layout. A new
  synthesis that groups the bits otherwise stops the script at its query,
  with a message naming the fields. Several stops of the handle word's and
  the release term's queries, among them the new split of the release term
  into its literals and the handle word ahead of the banks' ports, were never
  seen on a bad copy (record Revision B ECO runs).
- ECO a leaves the lane 16.9 ps of setup at SS in the flow's reading, and
  sign-off reads +31.8 ps. Its repair moves 10 cells of revision A, because
  the ooo delivery's fields follow the late park branch and the repair could
  not close them with revision A's placement held.
- The hand-off SDCs, one a mode and corner, match the project's SDCs to
  0.00 ps on the flow's final extraction. Sign-off extracts the layout again
  and picks other registers for the budgets. On revision A's lane, timed on
  sign-off's extraction, they kept the worst slacks within 0.36 ps but single
  ports differed by up to 25.23 ps (the integration guide, section Hand-off
  constraints). The other levels were not measured there.
- Revision B's own database of the top, written from its DEF with the
  partition abstracts, gives the top's clock tree check 22.4 ps of skew and
  544.8 ps of insertion delay at SS where revision A's routed database gives
  22.7 ps and 539.0 ps, although the frozen check finds the two layouts
  equal. Its extraction of the same wires differs from the flow's database.
  Setting the platform's layer RC on it gave 22.9 ps and 530.5 ps, so that is
  not the whole cause, which is not found. Sign-off of revision B's top reads
  the DEF and passes.
- A rebuilt GDS carries the time at which it was written, so its checksum
  differs from the one in `handoff/checksums.txt` even when the layout is the
  same.
- The message model's new liveness property, that every mark is cleared, was
  never seen to fail on its own.
- The egress and exception readies drive the top's output registers' enables
  directly. Registering them is an RTL change that the freeze leaves out.
- Flat hold at FF keeps +8.7 ps over all paths and +35.9 ps across a
  partition boundary. A flat analysis takes the port budgets from a register
  near the chip-wide mean arrival, so the top's port paths read otherwise than
  in the top's own sign-off (+19.2 ps).
- Delivery still hangs its SRAM clock pins on the built tree, about 32 ps
  ahead of its registers' mean; the lane no longer does.
- The sign-off IR analysis draws each partition's current at the middle of
  its M6 pins. The top meets 1.5% because a pair of M7 straps runs over each
  partition's centre line, which the floorplan provides by spacing the
  partitions' centres by whole strap pitches. A partition of another width
  would need its channels chosen again.
- DRC is judged on the windows that each sign-off run samples.
- The lane is about 1.8 times its planned size, and delivery 1.7 times.

## Using the repository

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks, synthesizes every level, takes the lane through
placement with its floorplan, scan and reset checks, routes all three levels
to GDS with the partitions' views, measures their clock trees, runs the early
sign-off of every level and proves the lane's placed netlist equal to its RTL.
At commit e0aa98a it took 26 minutes on 15 cores, with an empty home folder,
beside the checks that ran after the whole sign-off of commit 3a3c3b5.

`make signoff` rebuilds every level of revision A from synthesis to GDS,
makes revision B's partitions from them with the ECO scripts, synthesizes
revision B's RTL, builds revision B's top and the hand-off views, runs the
sign-off command whole on all six configurations, each revision's lane and
delivery side by side and its top after them, and then the project's own
checks of both revisions. It runs every step and fails at the end if any
level or check failed. At commit 3a3c3b5 it took 146 minutes from a clean
checkout on 15 cores, uninterrupted, as the record Sign-off runs says.
`make signoff SIGNOFF_ARGS=--record` also
writes the runs' figures to `runs/signoff.csv`, and `make records` and `make
records-revb` then write the worst-path excerpts, the freeze checksums and
the record of revision B's own checks from its build folder.

| Command | What it does |
|---|---|
| `make synth` | synthesizes the three levels |
| `make place-lane`, `place-delivery`, `place-top` | floorplan, power grid, scan and placement of a level |
| `make route-lane`, `route-delivery`, `route-top` | clock tree, routing, hold ECO, fillers, GDS and pictures; the top builds the partitions and their views first |
| `make abstract-lane`, `abstract-delivery` | a partition's LEF, GDS, netlist, SPEF, SDC and timing views at the slow, typical and fast corners |
| `make check-floorplan-lane` (and `-delivery`, `-top`) | holds a placed level to the floorplan and scan targets |
| `make scan-shift`, `make reset-xcheck` | flushes every scan chain and checks the outputs through reset |
| `make clock-tree-lane` (and `-delivery`, `-top`) | clock arrival, skew and insertion delay of a routed level |
| `make flat-timing-top` (and `-lane`, `-delivery`) | flat timing across the hierarchy from the sign-off netlists and parasitics, with each partition's clock offset |
| `make vt-share`, `make ir-top` | SLVT share of each final netlist, static IR drop of the top's grid |
| `make pictures` | placement, clock tree and congestion pictures of each routed level, in `build/LEVEL/pictures/` |
| `make pictures-record` | copies those pictures into `runs/` (also part of `make records`) |
| `make bench` | the testbench and mutants on the RTL, through the sign-off command |
| `make prove-mutants` | the formal proofs of surviving mutants (outside CI) |
| `make bound-checks`, `bound-checks-revb`, `bound-checks-caught` | the bench runs with checkers bound into the RTL of each revision, and the mutants and hand-made changes they must catch |
| `make early` | early sign-off of every level |
| `make signoff` | everything above for both revisions from a clean checkout, with whole sign-off runs |
| `make records` | worst-path excerpts and freeze checksums from a whole run's build folder |
| `make model` | the lane protocol models (outside CI) |
| `make model-revb` | revision B's protocol models from a patched copy of `model/` (outside CI) |
| `make revb-sources`, `make bench-revb` | revision B's RTL and bench as patched copies, and its design, bench and mutant checks |
| `make eco-lane`, `make eco-delivery` | the revision B ECOs on the routed partitions, with their views, timing (`eco-timing-*`) and proofs (`eco-equiv-*`) |
| `make synth-revb`, `make revb-top` | the synthesis of revision B's RTL for the equivalence check, and revision B's top as its own DEF and database with its merged GDS |
| `make owncheck-revb` | the project's own checks on revision B, each also a target with the suffix `-revb` |
| `make revb-bad` | the revision B checks on bad copies of their inputs, each of which must fail |
| `make handoff`, `make handoff-record` | the hand-off views of both revisions at every level, and the copy of the small ones and the checksums into `handoff/` |

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform. Which tool runs
each step, and their versions, are given in `tools/README.rst`.

## Documents

The block specification, the interface specification, the revision B ECO
plan, the design review table, the integration guide for revision B and the
release notes are in `doc/`. The hand-off views that are committed, and how
they are built, are described in `handoff/README.rst`. The table of runs and the
records of the runs that decided something are in `runs/`, with the sign-off
verdicts and figures in `runs/signoff.rst`, the bench and mutants in
`runs/bench.rst` and the layout pictures listed in `runs/routing.rst`.
