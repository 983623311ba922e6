#!/usr/bin/env python3
"""Synthesis summary of one level"""

import re
import sys
from pathlib import Path

SLVT_SHARE_LIMIT = 28.0

level, folder = sys.argv[1], Path(sys.argv[2])
usage = (folder / "cells.rpt").read_text()
results = (folder / "results.rpt").read_text()

# Count standard cells by threshold flavour, and macros apart
counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
areas = dict.fromkeys(counts, 0.0)
macros, macro_area, registers = {}, 0.0, 0
for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", usage, re.M):
    flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    if cell == "cells":
        continue
    if flavour:
        counts[flavour[1]] += int(count)
        areas[flavour[1]] += float(area)
        if re.match(r"(DFF|SDF|ASYNC_DFF)", cell):
            registers += int(count)
    elif cell.startswith("fake") or cell.startswith("pdcp_"):
        macros[cell] = int(count)
        macro_area += float(area)
    else:
        sys.exit(f"synth_summary: unknown cell {cell} in {folder / 'cells.rpt'}")

cells = sum(counts.values())
if cells == 0:
    sys.exit(f"synth_summary: no standard cells found in {folder / 'cells.rpt'}")
slack = re.search(r"^worst slack (\S+)", results, re.M)
if not slack:
    sys.exit(f"synth_summary: no worst slack in {folder / 'results.rpt'}")
estimate = re.search(r"FLOW-040\] (.*)", (folder / f"{level}.log").read_text())

# Write the summary
lines = [
    f"level                 {level}",
    f"standard cells        {cells}",
    f"registers             {registers}",
    f"standard cell area    {sum(areas.values()):.1f} um2",
    f"macros                {sum(macros.values())} ({', '.join(f'{n} {name}' for name, n in sorted(macros.items()))})",
    f"macro area            {macro_area:.1f} um2",
    f"RVT share             {100 * counts['R'] / cells:.1f}% of cells",
    f"LVT share             {100 * counts['L'] / cells:.1f}% of cells",
    f"SLVT share            {100 * counts['SL'] / cells:.1f}% of cells (at most {SLVT_SHARE_LIMIT:g}%)",
    f"worst slack           {float(slack[1]):.1f} ps (ideal clocks, wires by fan-out)",
    f"estimate              {estimate[1] if estimate else 'none'}",
]
(folder / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

# Fail on too much SLVT
if 100 * counts["SL"] / cells > SLVT_SHARE_LIMIT:
    sys.exit(f"synth_summary: SLVT is {100 * counts['SL'] / cells:.1f}% of {level}'s cells, over {SLVT_SHARE_LIMIT:g}%")
