#!/usr/bin/env bash
# Proof of one mutant against its level's RTL
# Usage: tests/cases/mutants/prove.sh NAME [SECONDS]
# NAME.patch holds the mutation and NAME.sby the proof job. The job reads the
# patched RTL through rtl.f and may add checks of its own from this folder.
# Only a finished proof passes; a time-out, an undecided or a failed proof fails.
set -euo pipefail

name=$1
limit=${2:-900}
root=$(cd "$(dirname "$0")/../../.." && pwd -P)
here=$root/tests/cases/mutants
# A job may name its level in a line '# level: NAME', else the prefix does
level=$(sed -n 's/^# level: *//p' "$here/$name.sby" 2>/dev/null | head -n 1)
case $level:$name in
  pdcp_*:*)   ;;
  *:lane_*)     level=pdcp_lane ;;
  *:delivery_*) level=pdcp_delivery ;;
  *:top_*)      level=pdcp_top ;;
  *) echo "prove: $name names no level"; exit 1 ;;
esac
[ -f "$here/$name.patch" ] && [ -f "$here/$name.sby" ] || { echo "prove: $name.patch or $name.sby missing"; exit 1; }

# copy the RTL into the build folder and apply the mutation
work=$root/build/mutants/$name
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
echo "prove: $name, $level with $name.patch in $work"
patch -d "$work" -p1 --quiet < "$here/$name.patch"

# list the level's RTL files of the copy
python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/$level.json" "$work" > "$work/rtl.f"
cp "$here/$name.sby" "$here"/boxes.v "$work/"
cp "$here"/*.sv "$work/"

# run the proof
cd "$work"
status=0
timeout "$limit" sby -f "$name.sby" > prove.log 2>&1 || status=$?
tail -n 3 prove.log
if [ $status -ne 0 ] || ! grep -q "DONE (PASS" prove.log; then
  echo "prove: FAIL, $name not proved (exit $status); see $work/prove.log"
  exit 1
fi
echo "prove: PASS, $name"
