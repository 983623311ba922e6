#!/usr/bin/env bash
# Benches of one level with the bound state checks
# Usage: tests/cases/mutants/bench.sh LEVEL [NAME]
# Without NAME every run of the level's benches must pass with
# tb/pdcp_lane_checks.sv added. With NAME the copy patched by NAME.patch must
# fail some run. A missing report or a bench that ran nothing fails.
set -euo pipefail

level=$1
name=${2:-}
root=$(pwd -P)
here=$root/tests/cases/mutants
case $level in
  pdcp_lane|pdcp_top) ;;
  *) echo "bench: no level $level"; exit 1 ;;
esac

# copy the RTL and apply the mutation
if [ -n "$name" ]; then
  [ -f "$here/$name.patch" ] || { echo "bench: no $here/$name.patch"; exit 1; }
  work=build/mutants/$name-bench
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  patch -d "$work" -p1 --quiet < "$here/$name.patch"
  if diff -q -r rtl "$work/rtl" > /dev/null; then
    echo "bench: $name.patch changes nothing"
    exit 1
  fi
  echo "bench: $level with $name.patch in $work"
else
  work=build/mutants/$level-bench
  rm -rf "$work"
  mkdir -p "$work"
  echo "bench: $level with the bound checks on the RTL"
fi

# write one configuration for each bench, with the checks added
python3 - "$level" "$work" "$name" <<'EOF'
import json, re, sys, tomllib
level, work, name = sys.argv[1:4]
rtl = (lambda f: f"{work}/{f}" if f.startswith("rtl/") else f) if name else (lambda f: f)
design = json.load(open(f"designs/{level}.json"))
text = open(f"signoff/{level}.toml").read()
extras = tomllib.loads(text).get("extra_bench", [])
text = re.sub(r'^\[\[extra_bench\]\]\n(?:[^\n\[#][^\n]*\n)*', '', text, flags=re.M)
design["files"] = [rtl(f) for f in design["files"]]
benches = [design["bench"]] + [{"top": e["top"], "files": e["files"], "inc": [], "data": [],
                                "plusargs": e["plusargs"]} for e in extras]
for number, bench in enumerate(benches):
    bench = dict(bench)
    bench["files"] = [rtl(f) for f in bench["files"]] + ["tb/pdcp_lane_checks.sv"]
    json.dump(dict(design, bench=bench), open(f"{work}/bench{number}.json", "w"), indent=2)
    config, count = re.subn(r'^design = ".*"$', f'design = "{work}/bench{number}.json"', text, flags=re.M)
    if count != 1:
        sys.exit("bench: no design line in the configuration")
    open(f"{work}/bench{number}.toml", "w").write(config)
print(f"bench: {len(benches)} bench configurations")
EOF

# run each bench
for config in "$work"/bench*.toml; do
  out=${config%.toml}
  echo "bench: running $(basename "$out")"
  signoff run "$config" --only bench --out "$out" -j 4 > "$out.log" 2>&1 || true
done

# judge the runs of every bench
python3 - "$work" "$name" <<'EOF'
import glob, json, os, sys
work, name = sys.argv[1:3]
runs = []
for config in sorted(glob.glob(f"{work}/bench*.toml")):
    report = config[:-5] + "/report.json"
    if not os.path.exists(report):
        sys.exit(f"bench: FAIL, no report for {config}")
    top = json.load(open(config[:-5] + ".json"))["bench"]["top"]
    items = json.load(open(report))["checks"].get("bench", {}).get("items", [])
    runs += [(top, i["name"][4:], i["status"]) for i in items if i["name"].startswith("run/")]
if not runs:
    sys.exit("bench: FAIL, no bench ran")
for top, run, status in runs:
    print(f"bench: {status.upper():4} {top} {run}")
failed = [r for r in runs if r[2] != "pass"]
if name and not failed:
    sys.exit(f"bench: FAIL, {name} passes every run")
if not name and failed:
    sys.exit(f"bench: FAIL, {len(failed)} runs fail on the RTL")
print(f"bench: PASS, {name} caught in {len(failed)} of {len(runs)} runs" if name
      else f"bench: PASS, {len(runs)} runs")
EOF
