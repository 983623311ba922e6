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
full size with its scan chains. The clock trees, routing, GDS and a whole
sign-off run at each level are the next work, and the open items are listed in
`signoff/pending` and below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps | 1.176 ns | placed and repaired, ideal clocks: lane +69.2 ps, delivery +67.7 ps, top +47.2 ps | Placement of the three levels |
| Hold at SS and FF, 8 ps | 0 ps | not run (after the clock tree) | |
| Descriptor rate, legs on different lanes | 1.7 G/s | 1.7007 G/s | bench `test=workload` |
| In-order latency, pin to pin | 12 cycles | 11 cycles | bench `test=latency` |
| SLVT share | 28% | 0% at every level | Synthesis and the lane's context count |
| Starting utilization of a partition | 46% | lane 46.1%, delivery 46.0% | Placement of the three levels |
| Top outline | 3:2 | 505.4 x 337.0 um | Placement of the three levels |
| Channels between partitions | 12 um | 9.94 and 10.03 um | Placement of the three levels |
| Static IR drop of a partition | 1.5% | lane 0.28%, delivery 0.73% (estimate on the first placements) | Placement of the three levels |
| Static IR drop of the top grid | 1.5% | not run | |
| Scan chains | 600 flip-flops | lane 522, delivery 505, top 376, all flushed | scan check |
| SRAM macros | 62 | 62 | synthesis |
| Cells, lane / delivery / top | 24,000 / 18,000 / 12,000 planned | 50,401 / 30,576 / 8,136 synthesized | Synthesis and the lane's context count |
| Mutants caught | 26 of 30, 14 of 20 in control | 21 of 30, 11 of 20 | bench with mutants |

Figures near the SRAMs rest on the kit's typical-only SRAM views and are
estimates. The slack figures are from placement with ideal clocks, before the
clock tree and routing.

## Open items

- The release engine applies the t-Reordering rules when its walk ends, while
  3GPP applies them at the PDU that fills a gap. The bench's random run passes
  with its listed seed and fails with several others, where a handle is
  released by an expiry earlier than 3GPP allows.
- The mutant bars are not met. The directed bench cases reach too few lanes
  and state banks.
- The lane is about twice its planned size, and delivery 1.7 times.
- Hold, clock trees, routing, IR drop of the top, DRC, LVS and the whole
  sign-off run have not been run.

## Using the repository

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks, synthesizes every level, takes the lane through
placement with its floorplan, scan and reset checks, runs the early sign-off of
every level and proves the lane's placed netlist equal to its RTL. It takes
about 21 minutes on 15 cores.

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
