#!/usr/bin/env bash
# Formal check of one mutant against the original RTL
# Usage: tests/cases/mutants/prove_pair.sh NAME [SECONDS]
# Applies tests/cases/mutants/NAME.patch to a copy of rtl/ in build/mutants/NAME and
# runs tests/cases/mutants/NAME.sby there. Only a proof passes: a difference, a
# time-out or an undecided run fails.
set -euo pipefail

name=$1
limit=${2:-1200}
root=$(pwd -P)
here=$root/tests/cases/mutants
work=$root/build/mutants/$name
[ -f "$here/$name.patch" ] || { echo "prove: no $here/$name.patch"; exit 1; }
[ -f "$here/$name.sby" ] || { echo "prove: no $here/$name.sby"; exit 1; }

# Copy the RTL twice and mutate one copy
rm -rf "$work"
mkdir -p "$work/original" "$work/mutant"
cp "$root"/rtl/*.sv "$work/original/"
mkdir -p "$work/patched"
cp -r "$root/rtl" "$work/patched/"
(cd "$work/patched" && patch -s -p1 < "$here/$name.patch")
cp "$work"/patched/rtl/*.sv "$work/mutant/"
if diff -q -r "$work/original" "$work/mutant" > /dev/null; then
  echo "prove: $name.patch changes nothing"
  exit 1
fi

# Give every module of each copy a name of its own
modules=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$root"/rtl/*.sv | sort -u)
for copy in original mutant; do
  for module in $modules; do
    sed -i -E "s/\b${module}\b/${module}_${copy}/g" "$work/$copy"/*.sv
  done
done
cp "$here/$name.sby" "$here"/"$name"_*check.sv "$here/formal_cells.sv" "$work/"
echo "prove: $name, limit $limit s, in $work"

# Prove every task; only PASS counts
status=0
(cd "$work" && timeout "$limit" sby -f "$name.sby" > sby.log 2>&1) || status=$?
grep -E "summary: engine|failed assertion|DONE" "$work/sby.log" | tail -n 12 || true
verdicts=0
failed=0
for folder in "$work/$name" "$work/${name}"_*; do
  [ -f "$folder/config.sby" ] || continue
  verdict=$(cat "$folder/status" 2>/dev/null || echo "none")
  verdicts=$((verdicts + 1))
  echo "prove: $(basename "$folder"): $verdict"
  [ "${verdict%% *}" = "PASS" ] || failed=1
done
if [ $status -ne 0 ] || [ $verdicts -eq 0 ] || [ $failed -ne 0 ]; then
  echo "prove: FAIL, $name is not proved equivalent (exit $status); see $work/sby.log"
  exit 1
fi
echo "prove: PASS, $name is proved equivalent to the original"
