#!/usr/bin/env bash
# Bench runs with bound checkers in Poppy
#
# Usage: tools/bound_bench.sh DESIGN_JSON OUT_DIR CHECKER... [-- PATCH]
# Runs every plusargs entry of the design description's bench with the
# checkers compiled in before the bench's top file. The sign-off command's
# bench check refuses a bind, so these runs sit beside it. With PATCH the RTL
# folder that the description names is copied into OUT_DIR and patched there.
# A run passes only on exit 0 with BENCH PASS as its last line.
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 DESIGN_JSON OUT_DIR CHECKER... [-- PATCH]" >&2
  exit 2
fi
design=$1
out=$2
shift 2
checkers=()
patch_file=""
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    patch_file=$2
    break
  fi
  checkers+=("$1")
  shift
done
jobs=${BOUND_JOBS:-4}
timeout_s=${BOUND_TIMEOUT_S:-600}
rm -rf "$out"
mkdir -p "$out"

# Find the RTL folder, and patch a copy of it
rtl_dir=$(python3 -c 'import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))["files"][0]))' "$design")
rtl_copy=$rtl_dir
if [ -n "$patch_file" ]; then
  rtl_copy=$out/rtl
  cp -r "$rtl_dir" "$rtl_copy"
  if ! patch -s -d "$rtl_copy" -p2 --fuzz=0 < "$patch_file"; then
    echo "bound bench: FAIL, $(basename "$patch_file") does not apply to $rtl_dir"
    exit 1
  fi
  echo "bound bench: $(basename "$patch_file") applied to a copy of $rtl_dir"
fi

# Write the file list and the runs
python3 - "$design" "$rtl_dir" "$rtl_copy" "$out" "${checkers[@]}" <<'EOF'
import glob, json, sys
design, rtl_dir, rtl_copy, out = sys.argv[1:5]
checkers = sys.argv[5:]
description = json.load(open(design))
bench = description["bench"]

def moved(path):
    return rtl_copy + path[len(rtl_dir):] if path.startswith(rtl_dir + "/") else path

files = ["tests/cases/mutants/clock_gate_model.sv"] + sorted(glob.glob(rtl_copy + "/macros/*.sv"))
files += [moved(path) for path in description["files"] + bench["files"][:-1]]
files += checkers + [bench["files"][-1]]
with open(out + "/files.f", "w") as handle:
    handle.write("\n".join(files) + "\n")
period = description["clocks"][0]["period_ns"]
with open(out + "/runs.txt", "w") as handle:
    for plusargs in bench["plusargs"]:
        handle.write(plusargs + " +period_ns=" + str(period) + "\n")
print("bound bench: %d runs of %s, top %s" % (len(bench["plusargs"]), design, bench["top"]))
with open(out + "/top.txt", "w") as handle:
    handle.write(bench["top"] + "\n")
EOF
top=$(cat "$out/top.txt")

# Run every entry, a few at a time
run_one() {
  local out=$1 top=$2 timeout_s=$3 plusargs=$4
  local name
  name=$(echo "$plusargs" | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g')
  local status=0
  # shellcheck disable=SC2086
  timeout "$timeout_s" poppy sim -f "$out/files.f" --top "$top" --threads 1 $plusargs > "$out/$name.log" 2>&1 || status=$?
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$out/$name.log")" = "BENCH PASS" ]; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (exit $status): $(grep -m 1 -E 'ERROR|BENCH FAIL|rror' "$out/$name.log" || tail -n 1 "$out/$name.log")"
  fi
}
export -f run_one
xargs -d '\n' -P "$jobs" -I {} bash -c 'run_one "$@"' _ "$out" "$top" "$timeout_s" {} < "$out/runs.txt" | tee "$out/summary.txt"

passed=$(grep -c '^PASS' "$out/summary.txt" || true)
failed=$(grep -c '^FAIL' "$out/summary.txt" || true)
echo "bound bench: $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ] || [ "$passed" -ne "$(wc -l < "$out/runs.txt")" ]; then
  exit 1
fi
