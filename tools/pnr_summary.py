"""Setup slack of each placement stage"""

import json
import os
import re
import sys

log_dir, checks_log = sys.argv[1:3]
stages = [
    ("global placement", "3_3_place_gp.json", "globalplace"),
    ("repair_design", "3_4_place_resized.json", "placeopt"),
    ("detailed placement", "3_5_place_dp.json", "detailedplace"),
]
print(f"{'stage':<20} {'WNS ps':>10} {'TNS ps':>12} {'hold WNS ps':>12}")
for name, file_name, prefix in stages:
    path = os.path.join(log_dir, file_name)
    if not os.path.exists(path):
        print(f"{name:<20} {'not run':>10}")
        continue
    metrics = json.load(open(path))
    worst = metrics.get(f"{prefix}__timing__setup__ws")
    total = metrics.get(f"{prefix}__timing__setup__tns")
    hold = metrics.get(f"{prefix}__timing__hold__ws")
    if worst is None or total is None:
        sys.exit(f"pnr_summary: {file_name} has no setup slack")
    print(f"{name:<20} {worst:>10.1f} {total:>12.1f} {hold:>12.1f}")
repair_log = os.path.join(log_dir, "3_6_place_repair.log")
found = re.search(r"^repair: WNS (\S+) ps, TNS (\S+) ps", open(repair_log).read(), re.M)
if not found:
    sys.exit("pnr_summary: the repair log reports no slack")
print(f"{'repair_timing':<20} {float(found.group(1)):>10.1f} {float(found.group(2)):>12.1f}")
text = open(checks_log).read()
found = re.search(r"^WNS (\S+) ps$", text, re.M)
if not found:
    sys.exit("pnr_summary: the checks report no WNS")
print(f"{'checks, final':<20} {float(found.group(1)):>10.1f}")
