# PDCP receive reordering engine

This block runs the PDCP receive procedure of 3GPP TS 38.323 for the user plane
of a 5G central unit. It takes buffer descriptors for 2,048 bearers on two
128-bit ingress legs, derives each PDU's COUNT, discards stale PDUs and
duplicates, holds out-of-order handles and delivers them in COUNT order onto
two egress streams, with t-Reordering timers, per-bearer counters and a
slow-path exception stream. It is built in ASAP7 at 850 MHz as four reorder
lanes (`pdcp_lane`), one delivery partition (`pdcp_delivery`) and a top
(`pdcp_top`), with 62 SRAM macros.

<img src="runs/pdcp_top_route.png" alt="Routed top level with its clock wires" width="480">

Every level goes from its RTL to GDS with scan, clock gates and clock trees,
the partitions are hardened and used at the top through their own views, and
`make signoff` rebuilds all of it from a clean checkout and runs the sign-off
command whole on each level in both modes. At commit e02adc6 the lane,
delivery and the top each end in SIGNOFF PASS, and the project's own checks
pass. The records are in `runs/`, and the weaknesses that remain are listed
below.

## RTL freeze

The RTL is frozen at commit 3bce5cf, the last change to `rtl/`. A later
change to `rtl/` needs a reason from a report, a review or a failing test. At
the 46% starting utilization the levels have these outlines:

| Level | Die width | Die height | Die area |
|---|---|---|---|
| `pdcp_lane` | 168.5 um | 146.9 um | 24,746 um2 |
| `pdcp_delivery` | 117.5 um | 129.6 um | 15,229 um2 |
| `pdcp_top` | 492.5 um | 328.3 um | 161,690 um2 |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps | 1.176 ns | sign-off, setup at SS: lane +27.4 ps, delivery +38.1 ps, top +61.5 ps with its partitions' views; flat across the hierarchy +27.3 ps | Sign-off runs |
| Hold at SS and FF, 8 ps, both modes | 0 ps | sign-off, hold at FF: lane +6.5 ps, delivery +6.7 ps, top +10.2 ps; flat across the hierarchy +6.3 ps at FF | Sign-off runs |
| DRC with the kit's deck, LVS trace | 0 | 0 markers and a clean trace at every level, on the windows that each run samples | Sign-off runs |
| Descriptor rate, legs on different lanes | 1.7 G/s | 1.7007 G/s | bench `test=workload` |
| In-order latency, pin to pin | 12 cycles | 11 cycles | bench `test=latency` |
| Line and branch coverage of each level | 90% | lane 99.3% and 98.1%, delivery 100% and 100%, top 99.5% and 98.7% | Sign-off runs |
| Mutants caught at each level | 26 of 30, 14 of 20 in control | lane 27 and 14, delivery 28 and 17, top 27 and 17 | Bench and mutants |
| SLVT share | 28% | 0% at every level | `make vt-share` |
| Starting utilization of a partition | 46% | lane 45.9%, delivery 46.0% | floorplan check |
| Top outline | 3:2 | 492.5 x 328.3 um | floorplan check |
| Channels between partitions | 12 um | 8.21 um beside delivery, 10.03 um between lanes | floorplan check |
| Static IR drop of a partition | 1.5% | sign-off: lane 0.65%, delivery 0.40% | Sign-off runs |
| Static IR drop of the top | 1.5% | sign-off 1.05% on each rail; own estimate 0.25% in the top grid, 1.04% down to a partition's cells | Sign-off runs |
| Clock skew at the registers, SS | 10% of the period | lane 53.2 ps, delivery 19.9 ps, top 22.2 ps | Clock trees and routing |
| Scan chains | 600 flip-flops | lane 462, delivery 505, top 376 and 8 | floorplan check, `make scan-shift` |
| SRAM macros | 62 | 62 | synthesis |
| Cells, lane / delivery / top | 24,000 / 18,000 / 12,000 planned | 42,654 / 30,313 / 8,424 synthesized | Sign-off runs |

Figures near the SRAMs rest on the kit's typical-only SRAM views and are
estimates.

## Open items

- In flat timing with sign-off's parasitics, measured on the layout of
  commit a9b4a94, the lane's and delivery's registers were clocked about
  45 ps ahead of the top's at both corners, where the top's flow balances
  them on its own extraction. Flat hold at FF has 6.3 ps to spare at commit
  e02adc6, on a top port path, since a flat analysis takes the port budgets
  from the mean of every register in the chip. The skew is left, because it
  gives the worst partition-to-top setup path its margin.
- The sign-off IR analysis draws each partition's current at the middle of
  its M6 pins. The top meets 1.5% because a pair of M7 straps runs over each
  partition's centre line, which the floorplan provides by spacing the
  partitions' centres by whole strap pitches. A partition of another width
  would need its channels chosen again.
- The lane's clock gates raised its insertion delay from about 262 ps to
  340 ps at SS, and its register spread to 53 ps. The partition passes
  sign-off, but the top's tree carries the extra latency.
- Delivery's `exc_ready` and egress readies drive their output registers'
  enables directly instead of a register first. Their paths meet the
  partition budget.
- A release engine serves one context at a time, so the delivery of an
  expiry waits for the walks of the contexts that its lane's engine serves
  first. The PDCP receive engine interface, under Timer resolution, states
  the lateness that the engine as built gives, 286 cycles for one timer and
  3,575 cycles for every context of a lane due in one unit behind walks of
  127 holes. The bench's `contexts` run checks every delivery of that case
  on all four lanes against the bound and saw 3,440 cycles at most.
- Nine lane mutants, five of delivery's and six of the top's survive,
  each listed with what is known in `runs/bench.rst`. Four of the lane's
  could not be reached by any test at the ports, by reading the RTL.
- The lane is about 1.8 times its planned size, and delivery 1.7 times.
- Revision B (the two functional ECOs) is not started.

## Using the repository

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks, synthesizes every level, takes the lane through
placement with its floorplan, scan and reset checks, routes all three levels
to GDS with the partitions' views, measures their clock trees, runs the early
sign-off of every level and proves the lane's placed netlist equal to its RTL.
At commit e02adc6 it took 29 minutes on 15 cores, beside a sign-off run.

`make signoff` rebuilds every level from synthesis to GDS, runs the sign-off
command whole on the lane and delivery side by side and then on the top, and
then the project's own checks. It runs every step and fails at the end if any
level or check failed. From a clean checkout on 15 cores it took 166 minutes
at commit e02adc6, of which the top's run took 99 minutes.
`make signoff SIGNOFF_ARGS=--record` also writes the runs' figures to
`runs/signoff.csv`.

| Command | What it does |
|---|---|
| `make synth` | synthesizes the three levels |
| `make place-lane`, `place-delivery`, `place-top` | floorplan, power grid, scan and placement of a level |
| `make route-lane`, `route-delivery`, `route-top` | clock tree, routing, hold ECO, fillers and GDS; the top builds the partitions and their views first |
| `make abstract-lane`, `abstract-delivery` | a partition's LEF, GDS, netlist, SPEF, SDC and timing views at the slow, typical and fast corners |
| `make check-floorplan-lane` (and `-delivery`, `-top`) | holds a placed level to the floorplan and scan targets |
| `make scan-shift`, `make reset-xcheck` | flushes every scan chain and checks the outputs through reset |
| `make clock-tree-lane` (and `-delivery`, `-top`) | clock arrival, skew and insertion delay of a routed level |
| `make flat-timing-top` (and `-lane`, `-delivery`) | flat timing across the hierarchy from the sign-off netlists and parasitics |
| `make vt-share`, `make ir-top` | SLVT share of each final netlist, static IR drop of the top's grid |
| `make bench` | the testbench and mutants on the RTL, through the sign-off command |
| `make early` | early sign-off of every level |
| `make signoff` | everything above from a clean checkout, with whole sign-off runs |
| `make model` | the lane protocol models (outside CI) |

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform. Which tool runs
each step, and their versions, are given in `tools/README.rst`.

## Documents

The block specification, the interface specification and the design review
table are in `doc/`. The table of runs and the records of the runs that decided
something are in `runs/`, with the sign-off verdicts and figures in
`runs/signoff.rst`.
