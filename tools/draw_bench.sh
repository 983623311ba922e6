#!/usr/bin/env bash
# Draws of the review run's swapped pairs on eight bearers a lane, in Poppy
#
# Usage: tools/draw_bench.sh DESIGN_JSON OUT_DIR "PLUSARGS" SEED...
# Runs the bench's review test once for each seed with the extra plusargs,
# and reads the figures of its five loads of random windows, aligned windows,
# two positions a bearer at a time, every RX_DELIV 0 and RX_DELIV equal
# modulo 16 from each log. Every draw must finish and print the five figures,
# and its only errors may be the bars of 0.75, below which the draw is listed
# as a miss. The script fails when a draw crashes, times out, prints no figure
# or reports any other error.
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 DESIGN_JSON OUT_DIR \"PLUSARGS\" SEED..." >&2
  exit 2
fi
design=$1
out=$2
extra=$3
shift 3
jobs=${DRAW_JOBS:-8}
timeout_s=${DRAW_TIMEOUT_S:-900}
rm -rf "$out"
mkdir -p "$out"

# The file list of the design and its bench, with the clock gate model first
python3 - "$design" "$out" <<'EOF'
import glob, json, os, sys
design, out = sys.argv[1:3]
description = json.load(open(design))
rtl_dir = os.path.dirname(description["files"][0])
files = ["tests/cases/mutants/clock_gate_model.sv"] + sorted(glob.glob(rtl_dir + "/macros/*.sv"))
files += description["files"] + description["bench"]["files"]
with open(out + "/files.f", "w") as handle:
    handle.write("\n".join(files) + "\n")
with open(out + "/top.txt", "w") as handle:
    handle.write(description["bench"]["top"] + "\n")
with open(out + "/period.txt", "w") as handle:
    handle.write(str(description["clocks"][0]["period_ns"]) + "\n")
EOF
top=$(cat "$out/top.txt")
period=$(cat "$out/period.txt")

run_one() {
  local out=$1 top=$2 period=$3 timeout_s=$4 extra=$5 seed=$6
  local status=0
  # shellcheck disable=SC2086
  timeout "$timeout_s" poppy sim -f "$out/files.f" --top "$top" --threads 1 +test=review +seed="$seed" \
    +period_ns="$period" $extra > "$out/seed_$seed.log" 2>&1 || status=$?
  local log=$out/seed_$seed.log figure value figures=""
  for figure in windows aligned bursts zero mod16; do
    value=$(grep -m 1 "^FIGURE swapped_pair_rate_$figure " "$log" | cut -d' ' -f3 || true)
    figures="$figures ${value:-none}"
  done
  # a draw counts only from a finished run whose errors, if any, are bars
  if [[ "$figures" == *none* ]] || ! grep -q -E '^BENCH (PASS|FAIL)' "$log" \
     || grep -E 'ERROR' "$log" | grep -v -q -E 'swapped pairs with [^.]* took [0-9.]+ descriptors per cycle, below 0.75|checks failed'; then
    echo "NOFIGURE seed $seed (exit $status)"
  else
    echo "DRAW seed $seed$figures"
  fi
}
export -f run_one
printf '%s\n' "$@" | xargs -P "$jobs" -I {} bash -c 'run_one "$@"' _ "$out" "$top" "$period" "$timeout_s" "$extra" {} \
  | sort -k3 -n > "$out/draws.txt"

if grep -q '^NOFIGURE' "$out/draws.txt"; then
  grep '^NOFIGURE' "$out/draws.txt"
  echo "draws: FAIL, $(grep -c '^NOFIGURE' "$out/draws.txt") draws did not finish with a figure alone"
  exit 1
fi
count=$(grep -c '^DRAW' "$out/draws.txt")
if [ "$count" -ne $# ]; then
  echo "draws: FAIL, $count of $# draws read"
  exit 1
fi
awk -v design="$design" -v extra="$extra" '
  function range(name, column,    i, low, high, misses) {
    for (i = 1; i <= n; i++) {
      if (i == 1 || rate[i, column] < low) low = rate[i, column]
      if (i == 1 || rate[i, column] > high) high = rate[i, column]
      if (rate[i, column] < 0.75) misses = misses " " seed[i] "(" rate[i, column] ")"
    }
    printf "draws: %s %s: %d draws, %s %.3f to %.3f descriptors a cycle, below 0.75:%s\n",
           design, (extra == "" ? "as drawn" : extra), n, name, low, high, (misses == "" ? " none" : misses)
  }
  { n++; seed[n] = $3; for (c = 1; c <= 5; c++) rate[n, c] = $(c + 3) + 0 }
  END {
    range("random windows", 1); range("aligned windows", 2); range("two positions a bearer at a time", 3)
    range("every RX_DELIV 0", 4); range("RX_DELIV equal modulo 16", 5)
  }
' "$out/draws.txt"
