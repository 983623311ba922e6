"""Slack, clock and routing figures of the stages after placement"""

import argparse
import os
import re
import sys

SLACK = re.compile(r"^(\w+) (slow|fast): setup WNS (\S+) ps TNS (\S+) ps, "
                   r"hold WNS (\S+) ps TNS (\S+) ps$", re.M)
STAGE_LOGS = [("cts", ("cts_tree", "cts_repair", "cts_shift")), ("grt", ("grt",)),
              ("finish", ("final", "final_shift"))]


def read(path):
    if not os.path.exists(path):
        return ""
    with open(path, errors="replace") as handle:
        return handle.read()


def slacks(stamps):
    found = {}
    for log, stages in STAGE_LOGS:
        for match in SLACK.finditer(read(os.path.join(stamps, f"{log}.log"))):
            if match.group(1) in stages:
                found[(match.group(1), match.group(2))] = [float(value) for value in match.groups()[2:]]
    return found


# Refuse a global route with overflow, without figures or with setup below the floor
def gate(stamps, floor):
    text = read(os.path.join(stamps, "grt.log"))
    figures = slacks(stamps)
    if not re.search(r"^grt: overflow 0,", text, re.M):
        print("FAIL: the global route reports no overflow count")
        return 1
    if ("grt", "slow") not in figures:
        print("FAIL: the global route reports no slack at the slow corner")
        return 1
    worst = figures[("grt", "slow")][0]
    if worst < floor:
        print(f"FAIL: setup WNS {worst:.1f} ps at global route is below {floor:.1f} ps")
        return 1
    print(f"PASS: no overflow, setup WNS {worst:.1f} ps at global route (floor {floor:.1f} ps)")
    return 0


# Refuse a final layout with slack below zero, violations or antennas left,
# or without the figures
def final(stamps):
    figures = slacks(stamps)
    text = read(os.path.join(stamps, "finish.log"))
    failures = 0
    for stage in ("final", "final_shift"):
        for corner in ("slow", "fast"):
            if (stage, corner) not in figures:
                print(f"FAIL: no {stage} slack at the {corner} corner")
                failures += 1
                continue
            setup, _, hold, _ = figures[(stage, corner)]
            if min(setup, hold) < 0:
                print(f"FAIL: {stage} at the {corner} corner, setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps")
                failures += 1
    for pattern, name in ((r"^final: (\d+) design rule violations$", "design rule violations"),
                          (r"^final: (\d+) nets over the antenna ratio$", "antenna violations")):
        found = re.findall(pattern, text, re.M)
        if not found:
            print(f"FAIL: the final step reports no count of {name}")
            failures += 1
        elif int(found[-1]) > 0:
            print(f"FAIL: {found[-1]} {name}")
            failures += 1
    if not failures:
        print("PASS: final slack met in both modes at both corners, no design rule or antenna violation")
    return 1 if failures else 0


def summary(stamps, reports):
    figures = slacks(stamps)
    if not figures:
        sys.exit("pnr_route_summary: no stage after placement reports slack")
    print(f"{'stage':<12} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for _, stages in STAGE_LOGS:
        for stage in stages:
            for corner in ("slow", "fast"):
                if (stage, corner) in figures:
                    values = figures[(stage, corner)]
                    print(f"{stage:<12} {corner:<6} " + " ".join(f"{value:>10.1f}" for value in values))
    patterns = [
        ("grt.log", r"^grt: (overflow .*)$"),
        ("grt.log", r"^grt: (\d+ nets over the antenna ratio)$"),
        ("route.log", r"^\[INFO DRT-0199\]\s+Number of (violations = \d+)\.$"),
        ("route.log", r"^\[WARNING DRT-9916\] (.*)$"),
        ("finish.log", r"^final: (\d+ M5 blockages .*)$"),
        ("finish.log", r"^final: (\d+ design rule violations)$"),
        ("finish.log", r"^final: (\d+ nets over the antenna ratio)$"),
        ("finish.log", r"^Design area (.*)$"),
    ]
    for log, pattern in patterns:
        lines = re.findall(pattern, read(os.path.join(stamps, log)), re.M)
        if lines:
            print(f"{log.split('.')[0]}: {lines[-1]}")
    tree = re.findall(r"\[INFO CTS-0901\]\s+(.*)$", read(os.path.join(stamps, "cts.log")), re.M)
    if tree:
        print(f"clock tree as built: {tree[-1]}")
    print(f"{'stage':<12} {'corner':<6} {'latency min':>12} {'latency max':>12} {'setup skew':>11} {'hold skew':>10}")
    for stage in ("cts_repair", "grt", "final"):
        latency = read(os.path.join(reports, f"{stage}_latency.rpt"))
        skew = read(os.path.join(reports, f"{stage}_skew.rpt"))
        spans = re.findall(r"^rise -> rise\n.*?^\s+(\S+)\s+(\S+) latency$", latency, re.M | re.S)
        setup = re.findall(r"^\s*(\S+) setup skew$", skew, re.M)
        hold = re.findall(r"^\s*(\S+) hold skew$", skew, re.M)
        for index, corner in enumerate(("slow", "fast")):
            if index < len(spans) and index < len(setup) and index < len(hold):
                print(f"{stage:<12} {corner:<6} {spans[index][0]:>12} {spans[index][1]:>12} "
                      f"{setup[index]:>11} {hold[index]:>10}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gate", type=float)
    parser.add_argument("--final", action="store_true")
    parser.add_argument("stamps")
    parser.add_argument("reports", nargs="?")
    arguments = parser.parse_args()
    if arguments.gate is not None:
        sys.exit(gate(arguments.stamps, arguments.gate))
    if arguments.final:
        sys.exit(final(arguments.stamps))
    summary(arguments.stamps, arguments.reports or arguments.stamps)


if __name__ == "__main__":
    main()
