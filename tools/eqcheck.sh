#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL
set -euo pipefail

level=$1
netlist=$(realpath -m "$2")
vts=${SYNTH_VTS:-RVT LVT}
root=$(pwd -P)
stages=$root/build/$level/synth/stages

# Work in the real folder, with every input one folder below it
work=$(realpath -m "$root/build/$level/eqcheck")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
echo "eqcheck: $level, $netlist against the RTL in $work"

# Collect the slow-corner Liberty of synthesis
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for vt in $vts; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128; do
  libs+=("$lib_dir/$macro.lib")
done

# Take the RTL files and clocks from the design description
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/$level.json")
mapfile -t clocks < <(python3 -c 'import json, sys; print("\n".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$root/designs/$level.json")

# Write the reference without the scan outputs
echo "eqcheck: writing the reference from ${#files[@]} RTL files"
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_flags[@]}" --remove-port scan_out --findings in/findings.txt \
  -o in/ref.v "${files[@]/#/$root/}" > ref.log 2>&1 || { tail -n 20 ref.log; exit 1; }

# Show the values that the RTL leaves open
# The job keeps golden_x free all the same, so the netlist must agree for
# every value of such an x. On the lane, dont_care ran out of time.
if grep -Eq '^(x|z|undriven|full_case|parallel_case) ' in/findings.txt; then
  echo "eqcheck: the reference holds values that the RTL leaves open:"
  grep -E '^(x|z|undriven|full_case|parallel_case) ' in/findings.txt | head -n 20
fi

# Copy the netlist with scan_out made an inner wire
python3 - "$netlist" in/net.v <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = text.index(");")
ports, count = re.subn(r",\s*scan_out\b", "", text[:header])
text, declared = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", ports + text[header:], flags=re.M)
if count != 1 or declared != 1:
    sys.exit("eqcheck: scan_out is not a port of this netlist")
open(sys.argv[2], "w").write(text)
EOF
cp -r "$stages" in/stages

# Drop the physical cells that have no function
physical=$(grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' in/net.v | sort -u | tr -d ' ' | paste -sd, - || true)

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  if [ -n "$physical" ]; then
    echo "ignored_cells: [$physical]"
  fi
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# Prove; only exit 0 is a pass
echo "eqcheck: proving, at most ${EQCHECK_WALL_S:-3600} s"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|difference' run.log | tail -n 5 || true
if [ $status -ne 0 ]; then
  echo "eqcheck: FAIL, exit $status (1 differs, 2 no answer, 3 to 5 refused or could not run); see $work/run.log"
  exit 1
fi
echo "eqcheck: PASS, $netlist equals the RTL of $level"
