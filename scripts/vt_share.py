# SLVT share of a level's netlist

# This check was seen to fail on a copy of the lane's final netlist in which
# 21,600 RVT cells were swapped to their SLVT twins (28.5% of the area).

import argparse
import glob
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(\w+))\s+(\\\S+|\w+)\s*\(", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)


def cell_areas(lef_dir):
    areas = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    if not files:
        raise SystemExit(f"FAIL: no cell LEF in {lef_dir}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for name, body in MACRO.findall(text):
            size = SIZE.search(body)
            if size:
                areas[name] = float(size.group(1)) * float(size.group(2))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=28.0)
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'}: {text}")
        failures += 0 if ok else 1

    print(f"vt_share: {arguments.level} from {arguments.netlist}")
    if not os.path.isfile(arguments.netlist):
        print(f"FAIL: missing input {arguments.netlist}")
        print(f"vt_share: {arguments.level}, abandoned, 1 failures")
        return 1
    areas = cell_areas(arguments.lef_dir)
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Sum count and area by flavour
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    totals = {flavour: 0.0 for flavour in FLAVOURS.values()}
    unknown = set()
    for master, suffix, _ in CELL.findall(text):
        if suffix not in FLAVOURS or master not in areas:
            unknown.add(master)
            continue
        counts[FLAVOURS[suffix]] += 1
        totals[FLAVOURS[suffix]] += areas[master]
    cells = sum(counts.values())
    area = sum(totals.values())
    verdict(not unknown and cells > 0,
            f"{cells} standard cells of {area:.1f} um2, {len(unknown)} masters without a LEF size {sorted(unknown)[:5]}")
    if cells == 0:
        print(f"vt_share: {arguments.level}, {failures} failures")
        return 1
    for flavour in FLAVOURS.values():
        print(f"vt_share: {arguments.level} {flavour:4} {counts[flavour]:7d} cells "
              f"({100.0 * counts[flavour] / cells:5.1f}%), {totals[flavour]:9.1f} um2 "
              f"({100.0 * totals[flavour] / area:5.1f}%)")

    # Judge the share by area and by count
    area_share = 100.0 * totals["SLVT"] / area
    count_share = 100.0 * counts["SLVT"] / cells
    verdict(area_share <= arguments.limit,
            f"SLVT area {area_share:.1f}% of the standard cell area, at most {arguments.limit:g}%")
    verdict(count_share <= arguments.limit,
            f"SLVT cells {count_share:.1f}% of the standard cells, at most {arguments.limit:g}%")
    print(f"vt_share: {arguments.level}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
