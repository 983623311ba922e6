# PDCP receive reordering engine

This block runs the PDCP receive procedure of 3GPP TS 38.323 for the user plane
of a 5G central unit. It takes buffer descriptors for 2,048 bearers on two
128-bit ingress legs, derives each PDU's COUNT, discards stale PDUs and
duplicates, holds out-of-order handles and delivers them in COUNT order onto
two egress streams, with t-Reordering timers, per-bearer counters and a
slow-path exception stream. It is built in ASAP7 at 850 MHz as four reorder
lanes (`pdcp_lane`), one delivery partition (`pdcp_delivery`) and a top
(`pdcp_top`), with 62 SRAM macros.

<img src="runs/pdcp_top_place.png" alt="Placed top level" width="480">

The design is **not signed off**. Every level is synthesized and placed at
full size with its scan chains, and both partitions are routed with their clock
trees. The top's routing, GDS, the kit's DRC and LVS decks and a whole sign-off
run at each level are the next work. The open items are listed below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps | 1.176 ns | routed and extracted: lane +48.1 ps, delivery +53.5 ps; top placed with ideal clocks +104.0 ps | Clock tree and routing of the partitions; Placement of the three levels |
| Hold at SS and FF, 8 ps | 0 ps | routed, FF: lane +11.9 ps, delivery +8.0 ps; shift mode +11.9 and +9.9 ps; top not run | Clock tree and routing of the partitions |
| DRC and antennas after detailed route | 0 | 0 at both partitions (router's check; the kit's deck not run) | Clock tree and routing of the partitions |
| Descriptor rate, legs on different lanes | 1.7 G/s | 1.7007 G/s | bench `test=workload` |
| In-order latency, pin to pin | 12 cycles | 11 cycles | bench `test=latency` |
| SLVT share | 28% | 0% at every level | Synthesis and the lane's context count |
| Starting utilization of a partition | 46% | lane 46.0%, delivery 46.0% | Placement of the three levels |
| Top outline | 3:2 | 492.5 x 328.3 um | Placement of the three levels |
| Channels between partitions | 12 um | 9.94 and 10.03 um | Placement of the three levels |
| Static IR drop of a partition | 1.5% | lane 0.28%, delivery 0.73% (estimate on the first placements) | Placement of the three levels |
| Static IR drop of the top grid | 1.5% | not run | |
| Scan chains | 600 flip-flops | lane 462, delivery 505, top 376 | floorplan check |
| SRAM macros | 62 | 62 | synthesis |
| Cells, lane / delivery / top | 24,000 / 18,000 / 12,000 planned | 43,786 / 30,576 / 8,136 synthesized | Synthesis and the lane's context count |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | Bench and mutants |

Figures near the SRAMs rest on the kit's typical-only SRAM views and are
estimates. The slack figures are from placement with ideal clocks, before the
clock tree and routing.

## Open items

- The lane and the top have no clock gate. Only delivery's timer scanner is
  gated, although the specification gates the pipeline too.
- The lane is about 1.8 times its planned size, and delivery 1.7 times. The
  planned sizes are corrected to the measured counts in the run records.
- Delivery's `exc_ready` and egress readies drive their output registers'
  enables directly instead of a register first. Their paths meet the
  partition budget.
- The top's clock tree and routing, the top's IR drop, GDS, the kit's DRC and
  LVS decks, coverage, gate-level simulation and a whole sign-off run at each
  level have not been run. Revision B is not started.

## Using the repository

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks, synthesizes every level, takes the lane through
placement with its floorplan, scan and reset checks, runs the early sign-off of
every level and proves the lane's placed netlist equal to its RTL. It takes
about 17 to 21 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make synth` | synthesizes the three levels |
| `make place-lane`, `place-delivery`, `place-top` | floorplan, power grid, scan and placement of a level |
| `make route-lane`, `route-delivery` | clock tree, global and detailed route and fillers of a partition (`cts-` and `grt-` stop earlier) |
| `make check-floorplan-lane` (and `-delivery`, `-top`) | holds a placed level to the floorplan and scan targets |
| `make scan-shift`, `make reset-xcheck` | flushes every scan chain and checks the outputs through reset |
| `make bench` | the testbench and mutants on the RTL, through the sign-off command |
| `make early` | early sign-off of every level |
| `make model` | the lane protocol models (outside CI) |

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform. Which tool runs
each step, and their versions, are given in `tools/README.rst`.

## Documents

The block specification, the interface specification and the design review
table are in `doc/`. The table of runs and the records of the runs that decided
something are in `runs/`.
