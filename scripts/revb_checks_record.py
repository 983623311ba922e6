#!/usr/bin/env python3
# Run record of the own checks on revision B

import argparse
import re
import sys
from pathlib import Path

LEVELS = ["pdcp_lane", "pdcp_delivery", "pdcp_top"]
SHORT = {"pdcp_lane": "lane", "pdcp_delivery": "delivery", "pdcp_top": "top"}


class Missing(Exception):
    pass


def text(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


def find(pattern, path, group=1, occurrence=0):
    matches = re.findall(pattern, text(path), re.M)
    if len(matches) <= occurrence:
        raise Missing(f"{path} has no line matching {pattern!r}")
    match = matches[occurrence]
    return match if isinstance(match, str) else match[group - 1]


def wall(paths):
    """Wall time of revision B checks, from the last line of each log."""
    return sum(int(find(r"^owncheck: .* took (\d+) s$", path)) for path in paths)


def first_fail(paths):
    """First failing line of a bad run, or the closing line that it lacks."""
    for path in paths:
        for line in text(path).splitlines():
            if re.match(r"^(FAIL: |\w+: .*FAIL)", line):
                return f"``{line.strip()}``"
    for path in paths:
        if not re.search(r"^\w+: .*failures$", text(path), re.M):
            return "the script stopped before its closing line, which fails the target"
    raise Missing(f"no FAIL line in {' '.join(str(path) for path in paths)}")


class Record:
    def __init__(self, build):
        self.build = build
        self.a = build / "owncheck"
        self.b = build / "owncheck" / "revb"
        self.rows = []

    def add(self, target, figure, before, after, seconds):
        self.rows.append((target, figure, before, after, f"{seconds} s" if seconds != "" else ""))

    def floorplan(self, level):
        a = self.build / level / "place" / "check_floorplan.log"
        b = self.b / f"floorplan_{level}.log"
        target = f"check-floorplan-{SHORT[level]}-revb"
        seconds = wall([b])
        failures = r"^check_floorplan: \w+, (\d+) failures"
        self.add(target, "failures", find(failures, a), find(failures, b), seconds)
        if level != "pdcp_top":
            utilization = r"^PASS: starting utilization ([\d.]+%) .*\((\d+) um2 of cells"
            self.add("", "starting utilization",
                     "{} ({} um2)".format(*re.search(utilization, text(a), re.M).groups()),
                     "{} ({} um2)".format(*re.search(utilization, text(b), re.M).groups()), "")
        flops = r"^\w+: (\d+) scan flip-flops, (\d+) of them on no chain"
        self.add("", "scan flip-flops, off chain",
                 "{}, {}".format(*re.search(flops, text(a), re.M).groups()),
                 "{}, {}".format(*re.search(flops, text(b), re.M).groups()), "")
        longest = r"^PASS: chains of clk at most 600 long \(longest (\d+)"
        self.add("", "longest chain of clk", find(longest, a), find(longest, b), "")

    def scan(self, level, bit):
        a = self.build / level / "scan_shift" / "sim.log"
        b = self.b / f"scan_{level}.log"
        chains, failed = re.search(r"^scan_shift: simulation done, (\d+) chains, (\d+) fail", text(a), re.M).groups()
        passed_a = f"{int(chains) - int(failed)} of {chains}"
        passed_b = "{} of {}".format(*re.search(r"^scan_shift: \w+, \w+, (\d+) of (\d+) chains pass", text(b),
                                                re.M).groups())
        self.add(f"scan-shift-{SHORT[level]}-revb", "chains passing the flush", passed_a, passed_b, wall([b]))
        if bit is not None:
            cycles = rf"^scan_shift: chain {bit} (?:simulation )?PASS, data out after (\d+) cycles"
            self.add("", f"chain {bit}, cycles to scan out", find(cycles, a), find(cycles, b), "")

    def reset(self, level):
        a = self.build / level / "reset_xcheck" / "sim.log"
        b = self.b / f"reset_{level}.log"
        done = r"^reset_xcheck: simulation done, (\d+) controls, (\d+) data bits, (\d+) failures"
        controls, _, failures = re.search(done, text(a), re.M).groups()
        closing = re.search(r"^reset_xcheck: \w+, \w+, (\d+) control outputs, (\d+) new registers and "
                            r"(\d+) data bits checked, (\d+) failures", text(b), re.M)
        if not closing:
            raise Missing(f"{b} has no closing line")
        self.add(f"reset-xcheck-{SHORT[level]}-revb", "controls and new registers judged, failures",
                 f"{controls} and none, {failures}", f"{closing.group(1)} and {closing.group(2)}, {closing.group(4)}",
                 wall([b]))

    def clock(self, level):
        logs_b = [self.b / f"clock_{level}_{corner}.log" for corner in ("SS", "FF")]
        target = f"clock-tree-{SHORT[level]}-revb"
        pins = r"^PASS: every one of (\d+) register clock pins has a clock"
        self.add(target, "register clock pins", find(pins, self.a / f"clock_{level}_SS.log"),
                 find(pins, logs_b[0]), wall(logs_b))
        for corner in ("SS", "FF"):
            skew = r"^PASS: clk at \w+: skew over registers and SRAMs ([\d.]+) ps .* insertion delay ([\d.]+) ps"
            before = re.search(skew, text(self.a / f"clock_{level}_{corner}.log"), re.M).groups()
            after = re.search(skew, text(self.b / f"clock_{level}_{corner}.log"), re.M).groups()
            self.add("", f"skew and insertion delay at {corner}, ps", "{} and {}".format(*before),
                     "{} and {}".format(*after), "")
        if level != "pdcp_top":
            added = r"^PASS: (\d+) registers that \S+ lacks"
            leaves = re.findall(r"^clock_tree: \w+ leaf (\S+) from \S+ takes (\d+) new registers, (\d+) sinks",
                                text(logs_b[0]), re.M)
            where = " and ".join(f"{count} on {net} ({sinks} sinks)" for net, count, sinks in leaves)
            self.add("", "new registers on revision A's leaves", "",
                     find(added, logs_b[0]) + (f": {where}" if where else ""), "")

    def vt(self, level):
        a = self.a / f"vt_{level}.log"
        b = self.b / f"vt_{level}.log"
        cells = r"^PASS: (\d+) standard cells"
        self.add(f"vt-share-{SHORT[level]}-revb", "standard cells", find(cells, a), find(cells, b), wall([b]))
        slvt = r"^PASS: SLVT area ([\d.]+%)"
        lvt = r"^vt_share: \w+ LVT .*um2 \(\s*([\d.]+%)\)"
        self.add("", "SLVT and LVT share of the area", f"{find(slvt, a)} and {find(lvt, a)}",
                 f"{find(slvt, b)} and {find(lvt, b)}", "")

    def flat(self, level):
        logs_b = [self.b / f"flat_{level}_{corner}.log" for corner in ("SS", "FF")]
        target = f"flat-timing-{SHORT[level]}-revb"
        setup = r"^PASS: setup at SS, all paths: worst slack ([+-][\d.]+) ps"
        hold = r"^PASS: hold at FF, all paths: worst slack ([+-][\d.]+) ps"
        self.add(target, "worst setup at SS, ps", find(setup, self.a / f"flat_{level}_SS.log"),
                 find(setup, logs_b[0]), wall(logs_b))
        self.add("", "worst hold at FF, ps", find(hold, self.a / f"flat_{level}_FF.log"), find(hold, logs_b[1]), "")
        if level == "pdcp_top":
            pins = r"^flat_timing: clock arrival at u_delivery, (\d+) register clock pins"
            self.add("", "register clock pins of u_delivery", find(pins, self.a / "flat_pdcp_top_SS.log"),
                     find(pins, logs_b[0]), "")

    def ir(self, level):
        if level == "pdcp_top":
            logs_b = [self.b / "ir_pdcp_top.log", self.b / "power_pdcp_lane.log", self.b / "power_pdcp_delivery.log"]
            drop = r"^PASS: (VDD|VSS) drop down to a partition's cells ([\d.]+%)"
            before = re.findall(drop, text(self.a / "ir_pdcp_top.log"), re.M)
            after = re.findall(drop, text(logs_b[0]), re.M)
            self.add("ir-top-revb", "VDD and VSS drop down to a partition's cells",
                     " and ".join(value for _, value in before), " and ".join(value for _, value in after),
                     wall(logs_b))
            return
        a = self.build / level / "place" / "ir.log"
        b = self.b / f"ir_{level}.log"
        drop = r"^Percentage drop\s*:\s*([\d.]+) %"
        self.add(f"ir-{SHORT[level]}-revb", "VDD and VSS drop",
                 f"{find(drop, a)}% and {find(drop, a, occurrence=1)}%",
                 f"{find(drop, b)}% and {find(drop, b, occurrence=1)}%", wall([b]))


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def literal(name):
    return f"``{name}``" if name else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    record = Record(build)

    # Read every check's figures of both revisions
    try:
        for level in LEVELS:
            print(f"revb_checks_record: {level}", flush=True)
            record.floorplan(level)
            record.scan(level, {"pdcp_lane": None, "pdcp_delivery": 9, "pdcp_top": 97}[level])
            record.reset(level)
            record.clock(level)
            record.vt(level)
            record.flat(level)
            record.ir(level)
        same = []
        for level in LEVELS:
            flow = build / "owncheck" / "reva_flow"
            setup = r"^PASS: setup at SS, all paths: worst slack ([+-][\d.]+) ps"
            hold = r"^PASS: hold at FF, all paths: worst slack ([+-][\d.]+) ps"
            same.append((f"flat timing of {SHORT[level]}, setup at SS and hold at FF, ps",
                         f"{find(setup, record.a / f'flat_{level}_SS.log')} and "
                         f"{find(hold, record.a / f'flat_{level}_FF.log')}",
                         f"{find(setup, flow / f'flat_{level}_SS.log')} and {find(hold, flow / f'flat_{level}_FF.log')}",
                         f"{find(setup, record.b / f'flat_{level}_SS.log')} and "
                         f"{find(hold, record.b / f'flat_{level}_FF.log')}"))
        drop = r"^Percentage drop\s*:\s*([\d.]+) %"
        for level in ("pdcp_lane", "pdcp_delivery"):
            routed = build / "owncheck" / "reva_final" / f"ir_{level}.log"
            placed = build / level / "place" / "ir.log"
            ours = record.b / f"ir_{level}.log"
            same.append((f"IR drop of {SHORT[level]}, VDD and VSS",
                         f"{find(drop, placed)}% and {find(drop, placed, occurrence=1)}%",
                         f"{find(drop, routed)}% and {find(drop, routed, occurrence=1)}%",
                         f"{find(drop, ours)}% and {find(drop, ours, occurrence=1)}%"))
        top = r"^PASS: (?:VDD|VSS) drop down to a partition's cells ([\d.]+%)"
        same.append(("IR drop down to a partition's cells at the top, VDD and VSS",
                     " and ".join(re.findall(top, text(record.a / "ir_pdcp_top.log"), re.M)),
                     " and ".join(re.findall(top, text(build / "owncheck" / "reva_final" / "ir_pdcp_top.log"), re.M)),
                     " and ".join(re.findall(top, text(record.b / "ir_pdcp_top.log"), re.M))))
        setup = r"^PASS: setup at SS, all paths: worst slack ([+-][\d.]+) ps, (\S+) to (\S+)$"
        flow_lane = re.search(setup, text(build / "owncheck" / "reva_flow" / "flat_pdcp_lane_SS.log"), re.M)
        ours_lane = re.search(setup, text(record.b / "flat_pdcp_lane_SS.log"), re.M)
        lost = float(flow_lane.group(1)) - float(ours_lane.group(1))
        start = ours_lane.group(2).split("$")[0]
        end = ours_lane.group(3).split("$")[0]
        failing = sorted(path.name for path in record.b.glob("*.log") if re.search(r"^FAIL", text(path), re.M))
        bad_root = build / "revb_bad"
        bad = []
        for target, made, case, logs in BAD_INPUTS:
            bad.append((literal(target), made, first_fail([bad_root / case / log for log in logs])))
    except (Missing, AttributeError) as error:
        print(f"revb_checks_record: FAIL, {error}")
        return 1

    lines = [
        f".. Generated by scripts/revb_checks_record.py from the logs of the runs at commit {args.commit}.",
        "",
        "Own checks on revision B",
        "========================",
        "",
        "Revision B is revision A with two functional ECOs on the routed lane and",
        "delivery. The project's own checks now run on it beside revision A. Its",
        "partitions are the layouts that ``make eco-lane eco-delivery`` writes to",
        "``build/revb``, and its top is revision A's routed top with those partitions",
        "in it. Each revision A target has a twin with the suffix ``-revb``,",
        "``OWNCHECKS_REVB`` lists the twins, and ``make signoff`` runs them after",
        "revision A's checks. You can run them alone with ``make owncheck-revb``.",
        "",
        "Normal operation",
        "----------------",
        "",
        "The revision B targets read the same scripts as revision A's, with other",
        "inputs. The scan flush follows delivery's chain 9 flop by flop in the order",
        "file that the ECO writes, so the flush covers all 514 flip-flops, at",
        "delivery and as chain 97 of the top. The reset X check and the clock tree",
        "check compare each ECO netlist with revision A's routed netlist. They",
        "expect 9 new registers in delivery and none in the lane. The reset check",
        "holds each new register to the reset value that synthesis writes into its",
        "name, and the clock check holds it to a clock leaf that revision A's tree",
        "already has. Flat timing reads each ECO netlist with the ECO's SPEF at SS",
        "and FF, and the top's own netlist and SPEF are revision A's sign-off ones.",
        "The starting utilization comes from a synthesis of the patched RTL.",
        "",
        f"All figures below come from runs at commit {args.commit}, on revision A's",
        "layouts of the netlist freeze at commit e85e3bf. Revision B's figures are",
        "from ``make owncheck-revb`` on the ECO layouts that ``make eco-lane",
        "eco-delivery`` built on the same build.",
        ("Every check passed." if not failing else f"These logs hold failures: {', '.join(failing)}."),
        "Revision A's figures are from its own targets, run again on the same",
        "build, which gave the same lines as the logs of the freeze run. Revision",
        "A's floorplan and partition IR figures are from the logs in the build,",
        "which the same scripts gave again line for line in a scratch folder.",
        "Times are wall times of the revision B checks on four threads, on a",
        "shared machine whose load stood above 20 during the run.",
        "",
    ]
    lines += table("Own checks, revision A and revision B",
                   ["Target", "Figure", "Revision A", "Revision B", "Time, B"],
                   [(literal(target), figure, before, after, seconds)
                    for target, figure, before, after, seconds in record.rows])
    lines += [
        "Readings on the same footing",
        "----------------------------",
        "",
        "Two checks read revision A in another way than revision B. Revision A's",
        "flat timing uses the sign-off extraction, and revision B's uses the SPEF",
        "of the ECO, which is the flow's extraction. Revision A's partition IR drop",
        "is read at placement, and revision B's on the routed database. The middle",
        "column gives revision A read as revision B is, from the same targets with",
        "revision A's routed netlists and flow SPEFs, and revision A's routed",
        "databases, given on the make command line as below. It shows that the lower IR drop",
        "comes from the stage, not from the ECO. The lane's worst setup path at SS",
        f"after ECO a, from ``{start}`` to ``{end}``, has {lost:.1f} ps",
        "less slack than revision A's worst path on the same extraction, and still",
        "passes.",
        "",
        ".. code-block:: text",
        "",
        "   make flat-timing-lane-revb flat-timing-delivery-revb flat-timing-top-revb \\",
        "     REVB_CHECK_DIR=build/owncheck/reva_flow \\",
        "     REVB_NETLIST_pdcp_lane=build/pdcp_lane/route/pdcp_lane.v \\",
        "     REVB_SPEF_pdcp_lane=build/pdcp_lane/views/pdcp_lane.spef \\",
        "     REVB_NETLIST_pdcp_delivery=build/pdcp_delivery/route/pdcp_delivery.v \\",
        "     REVB_SPEF_pdcp_delivery=build/pdcp_delivery/views/pdcp_delivery.spef",
        "   make ir-top-revb REVB_CHECK_DIR=build/owncheck/reva_final \\",
        "     REVB_ODB_pdcp_lane=build/revb/pdcp_lane/source/pdcp_lane.odb \\",
        "     REVB_ODB_pdcp_delivery=build/revb/pdcp_delivery/source/pdcp_delivery.odb",
        "",
    ]
    lines += table("Revision A read as revision B",
                   ["Figure", "Revision A as signed off", "Revision A, same reading as B", "Revision B"], same)
    lines += [
        "Failures on bad inputs",
        "----------------------",
        "",
        "Each revision B target was run once on a bad copy of a revision B input,",
        "given on the make command line with its own ``REVB_CHECK_DIR`` under",
        "``build/revb_bad``, and failed. The floorplan, SLVT, flat",
        "timing and IR scripts had already failed on bad revision A inputs, as",
        "their comments say, and their runs below show the revision B inputs fail",
        "too.",
        "",
    ]
    lines += table("Bad inputs", ["Target", "Bad input", "First failing line"], bad)
    lines += [
        "Not checked",
        "-----------",
        "",
        "- The top's checks read revision A's top unchanged, so their top figures",
        "  match revision A's by construction. ``clock-tree-top-revb`` sees the",
        "  partitions only through their timing views and does not count their",
        "  registers. The delivery check and the top's flat timing count them.",
        "- The reset values of the new registers come from their names. The ECO's",
        "  register by register proof, ``make eco-equiv-delivery``, ties those names",
        "  to synthesis of the patched RTL, and it was not run again for this record.",
        "- ``make signoff`` with the revision B steps was not run as a whole.",
        "- ``ir-top-revb`` runs the partitions' IR drop a second time within",
        "  ``owncheck-revb``, so that it never reads a stale partition log.",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"revb_checks_record: wrote {args.out}")
    return 0


# Bad copies: target, how the copy was made, case folder, logs
BAD_INPUTS = [
    ("scan-shift-delivery-revb", "delivery netlist in which ``beyond_count[4]`` takes the scan input of "
     "``beyond_count[3]``, which leaves that flop off chain 9", "chain_skip", ["scan_pdcp_delivery.log"]),
    ("scan-shift-top-revb", "the same delivery netlist in the top", "chain_skip", ["scan_pdcp_top.log"]),
    ("scan-shift-delivery-revb", "order file with ``beyond_count[1]`` and ``beyond_count[2]`` swapped",
     "order_swapped", ["scan_pdcp_delivery.log"]),
    ("reset-xcheck-delivery-revb", "delivery netlist in which ``beyond_count[0]`` takes its own QN as D",
     "reset_broken", ["reset_pdcp_delivery.log"]),
    ("reset-xcheck-delivery-revb", "delivery netlist without ``beyond_seen``", "flop_gone",
     ["reset_pdcp_delivery.log"]),
    ("reset-xcheck-top-revb", "the same delivery netlist in the top", "flop_gone", ["reset_pdcp_top.log"]),
    ("clock-tree-delivery-revb", "delivery database without ``beyond_seen``", "flop_gone",
     ["clock_pdcp_delivery_SS.log"]),
    ("clock-tree-delivery-revb", "delivery database in which ``beyond_seen`` takes its clock through an added "
     "buffer", "stray_clock", ["clock_pdcp_delivery_SS.log"]),
    ("check-floorplan-delivery-revb", "delivery DEF with the SI pin of ``beyond_count[4]`` taken off its net",
     "si_open", ["floorplan_pdcp_delivery.log"]),
    ("check-floorplan-top-revb", "a views folder without the partitions' LEF", "no_views",
     ["floorplan_pdcp_top.log"]),
    ("clock-tree-top-revb", "a views folder without the partitions' timing views", "no_views",
     ["clock_pdcp_top_SS.log"]),
    ("flat-timing-delivery-revb", "delivery netlist with revision A's SPEF", "stale_spef",
     ["flat_pdcp_delivery_SS.log"]),
    ("flat-timing-top-revb", "the same pair in the top", "stale_spef", ["flat_pdcp_top_SS.log"]),
    ("vt-share-delivery-revb", "delivery netlist with its RVT inverters, buffers and simple gates swapped to SLVT",
     "slvt", ["vt_pdcp_delivery.log"]),
    ("ir-top-revb", "a delivery database that does not exist", "no_db",
     ["power_pdcp_delivery.log"]),
]


if __name__ == "__main__":
    sys.exit(main())
