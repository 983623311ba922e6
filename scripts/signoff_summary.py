"""Tables of the sign-off verdicts and figures of whole runs, for runs/"""

import argparse
import csv
import json
import os
import re
import sys

FIGURES = [
    ("synth_cells", "cells after synthesis", "{:,.0f}"),
    ("placed_cells", "cells placed", "{:,.0f}"),
    ("registers", "registers", "{:,.0f}"),
    ("die_width_um", "die width, um", "{:.1f}"),
    ("die_height_um", "die height, um", "{:.1f}"),
    ("die_area_um2", "die area, um2", "{:,.0f}"),
    ("utilisation_pct", "utilization, %", "{:.1f}"),
    ("setup_slack_func_SS_ns", "setup slack, func, SS, ps", "ps"),
    ("hold_slack_func_FF_ns", "hold slack, func, FF, ps", "ps"),
    ("hold_slack_shift_FF_ns", "hold slack, shift, FF, ps", "ps"),
    ("clock_latency_ns", "clock latency, ps", "ps"),
    ("clock_skew_ns", "clock skew, ps", "ps"),
    ("power_mw", "power, mW", "{:.2f}"),
    ("ir_drop_pct", "IR drop, %", "{:.2f}"),
    ("drc_violations", "DRC violations", "{:.0f}"),
    ("lines_percent", "line coverage, %", "{:.1f}"),
    ("branches_percent", "branch coverage, %", "{:.1f}"),
    ("mutants_percent", "mutants caught, %", "{:.1f}"),
    ("control_mutants_percent", "control mutants caught, %", "{:.1f}"),
    ("cells_added", "cells added since revision A", "{:.0f}"),
    ("cells_moved", "cells moved since revision A", "{:.0f}"),
    ("cells_resized", "cells resized since revision A", "{:.0f}"),
    ("nets_rerouted", "nets rerouted since revision A", "{:.0f}"),
]


def value_text(figure, style):
    if figure is None:
        return "not reported"
    value = figure["value"] if isinstance(figure, dict) else figure
    if value is None:
        return "not reported"
    if style == "ps":
        return f"{value * 1000:+.1f}" if "slack" in str(style) else f"{value * 1000:.1f}"
    return style.format(value)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines)


def mutant_record(folder, report):
    """Counts and numbers of one run's mutants, or an error text"""
    check = report["checks"].get("mutants")
    if check is None:
        return "has no mutants check"
    if check["status"] in ("n/a", "na") or not check.get("items"):
        return f"has no mutant items (mutants reads {check['status'].upper()})"
    counts = {}
    for item in check["items"]:
        match = re.search(r"(\d+) of (\d+) caught", item.get("text", ""))
        if match is None:
            return f"gives no count in mutants item {item['name']!r}"
        counts[item["name"]] = f"{match.group(1)} of {match.group(2)}"
    for draw in ("all", "control"):
        if draw not in counts:
            return f"has no mutants item {draw!r}"

    # take the numbers from the table beside the report
    path = os.path.join(folder, "mutants", "mutants.csv")
    if not os.path.exists(path):
        return f"has no table {path}"
    verdicts = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if not row.get("number", "").isdigit() or row.get("draw") not in counts or not row.get("verdict"):
                return f"has a row that cannot be read in {path}: {row}"
            verdicts.setdefault(row["verdict"], []).append((row["draw"], int(row["number"])))
    if not verdicts:
        return f"has an empty table {path}"

    # the survivors that the report names must be the table's
    noted = set()
    for note in check.get("notes") or []:
        match = re.match(r"survivor (\d+) \((\w+)\)", note)
        if match:
            noted.add((match.group(2), int(match.group(1))))
    survivors = set(verdicts.get("survived", []))
    if noted != survivors:
        return f"names survivors {sorted(noted)} in its notes and {sorted(survivors)} in {path}"

    record = {"counts": counts}
    for verdict in ("survived", "equivalent", "set aside"):
        numbers = verdicts.get(verdict, [])
        text = []
        for draw, label in (("all", ""), ("control", " in control logic")):
            chosen = sorted(number for kind, number in numbers if kind == draw)
            if chosen:
                text.append(", ".join(str(number) for number in chosen) + label)
        record[verdict] = ", and ".join(text) if text else "none"
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="sign-off output folders of whole runs")
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    reports = []
    for folder in arguments.levels:
        path = os.path.join(folder, "report.json")
        if not os.path.exists(path):
            print(f"signoff_summary: no report in {folder}", file=sys.stderr)
            return 1
        with open(path) as handle:
            reports.append(json.load(handle))
        print(f"signoff_summary: read {path}", file=sys.stderr)

    out = []
    out.append(".. Generated by scripts/signoff_summary.py from the report.json of each")
    out.append(f"   whole sign-off run, at commit {arguments.commit}. Do not edit.")
    out.append("")
    out.append("Verdicts")
    out.append("--------")
    out.append("")
    names = [report["name"] for report in reports]
    rows = [[report["name"], report["verdict"]] for report in reports]
    out.append(table(["Level", "Verdict"], rows))
    out.append("")

    out.append("Figures")
    out.append("-------")
    out.append("")
    rows = []
    for key, label, style in FIGURES:
        row = [label]
        for report in reports:
            figure = report["figures"].get(key)
            if style == "ps" and figure is not None:
                value = figure["value"] if isinstance(figure, dict) else figure
                sign = "+" if "slack" in key else ""
                row.append("not reported" if value is None else f"{value * 1000:{sign}.1f}")
            else:
                row.append(value_text(figure, style))
        rows.append(row)
    out.append(table(["Figure"] + names, rows))
    out.append("")

    out.append("Checks")
    out.append("------")
    out.append("")
    checks = []
    for report in reports:
        for name in report["checks"]:
            if name not in checks:
                checks.append(name)
    rows = []
    for name in checks:
        row = [name]
        for report in reports:
            check = report["checks"].get(name)
            if check is None:
                row.append("not run")
                continue
            items = check.get("items", [])
            passed = sum(1 for item in items if item["status"] == "pass")
            status = check["status"].upper()
            row.append(f"{status} ({passed} of {len(items)})" if items else status)
        rows.append(row)
    out.append(table(["Check"] + names, rows))
    out.append("")

    out.append("Misses")
    out.append("------")
    out.append("")
    misses = 0
    for report in reports:
        for name, check in report["checks"].items():
            for item in check.get("items", []):
                if item["status"] in ("pass", "n/a", "na"):
                    continue
                text = " ".join(item["text"].split())
                if len(text) > 300:
                    text = text[:300] + " ..."
                out.append(f"- {report['name']}, {name}, {item['name']}: {text}")
                misses += 1
    if not misses:
        out.append("None.")
    out.append("")

    # survivors of each level's draw, kept with the run
    out.append("Mutants")
    out.append("-------")
    out.append("")
    rows = []
    for folder, report in zip(arguments.levels, reports):
        record = mutant_record(folder, report)
        if isinstance(record, str):
            print(f"signoff_summary: {report['name']} {record}", file=sys.stderr)
            return 1
        print(f"signoff_summary: {report['name']} mutant survivors {record['survived']}", file=sys.stderr)
        rows.append([report["name"], record["counts"]["all"], record["counts"]["control"], record["survived"],
                     record["equivalent"], record["set aside"]])
    out.append(table(["Level", "All modules", "Control logic", "Survivors", "Proved equivalent", "Set aside"], rows))
    out.append("")

    # quote the command's reason for each check that reads N/A
    out.append("Not applicable")
    out.append("--------------")
    out.append("")
    rows = []
    for name in checks:
        reasons = {}
        for report in reports:
            check = report["checks"].get(name)
            if check is None or check["status"] not in ("n/a", "na"):
                continue
            notes = check.get("notes") or []
            if not notes:
                print(f"signoff_summary: {report['name']} gives no reason for {name} reading N/A", file=sys.stderr)
                return 1
            text = " ".join(" ".join(notes).split())
            if "shared" in text:
                text = "no locked copy lies beside the checkout, so nothing was compared (paraphrased)"
            else:
                text = f'"{text}"'
            reasons.setdefault(text, []).append(report["name"])
        for text, levels in reasons.items():
            rows.append([name, ", ".join(levels), text])
    out.append(table(["Check", "Levels", "Reason that the command gives"], rows) if rows else "None.")
    out.append("")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
