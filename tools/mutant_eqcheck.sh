#!/usr/bin/env bash
# Sequential equivalence of a mutated level with its RTL, through eqcheck
# Usage: tools/mutant_eqcheck.sh NAME [rtl|netlist] [LEVEL] [SECONDS]
# Applies tests/cases/mutants/NAME.patch to a copy of rtl/ and asks eqcheck whether
# the mutated copy acts as the original after the reset, with registers free
# to differ. In mode rtl the candidate is gatesyn's reference of the mutated
# copy; in mode netlist it is the mutated copy synthesized by tools/synth.tcl.
# Only exit 0 of eqcheck passes.
set -euo pipefail

name=$1
form=${2:-netlist}
level=${3:-pdcp_lane}
wall=${4:-900}
threads=${EQCHECK_THREADS:-3}
root=$(pwd -P)
work=$(realpath -m "$root/build/mutants/eqcheck_${name}_$form")
rm -rf "$work"
mkdir -p "$work/in" "$work/original" "$work/mutant"
cd "$work"
echo "mutant_eqcheck: $name on $level, candidate from $form, at most $wall s, in $work"

# Copy the RTL twice and mutate one copy
cp -r "$root/rtl" original/
cp -r "$root/rtl" mutant/
(cd mutant && patch -s -p1 < "$root/tests/cases/mutants/$name.patch")

# Collect the slow-corner Liberty, which makes the macros boxes
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128; do
  libs+=("$lib_dir/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/$level.json")

# Write the reference of the original copy
echo "mutant_eqcheck: writing the reference of the original copy"
gatesyn ref --top "$level" "${lib_flags[@]}" --remove-port scan_out --findings in/original.findings \
  -o in/original.v "${files[@]/#/original/}" > original.log 2>&1 || { tail -n 20 original.log; exit 1; }

# Write the candidate from the mutated copy
if [ "$form" = "rtl" ]; then
  echo "mutant_eqcheck: writing the reference of the mutated copy"
  gatesyn ref --top "$level" "${lib_flags[@]}" --remove-port scan_out --findings in/mutant.findings \
    -o in/mutant.v "${files[@]/#/mutant/}" > mutant.log 2>&1 || { tail -n 20 mutant.log; exit 1; }
else
  echo "mutant_eqcheck: synthesizing the mutated copy with $threads threads"
  sed "s/^set_thread_count .*/set_thread_count $threads/" "$root/tools/synth.tcl" > synth.tcl
  (cd mutant && gatesyn ../synth.tcl "$level" ../synth "$root/constraints/${level}_func.sdc" "RVT LVT" \
    "${files[@]}" > ../mutant.log 2>&1) || { tail -n 20 mutant.log; exit 1; }

  # Make scan_out an inner wire, as the reference has no such port
  python3 - "synth/$level.v" in/mutant.v <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header = text.index(");")
ports, count = re.subn(r",\s*scan_out\b", "", text[:header])
text, declared = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", ports + text[header:], flags=re.M)
if count != 1 or declared != 1:
    sys.exit("mutant_eqcheck: scan_out is not a port of this netlist")
open(sys.argv[2], "w").write(text)
PY
  cp -r synth/stages in/stages
fi

# Write the job: free registers, both designs compared after the reset
{
  echo "input_paths:"
  echo "  - ['in/original.v', 'in/original.v.boxes']"
  echo "  - ['in/mutant.v', 'in/original.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: reset"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 3"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0, scan_mode: 0}"
  if [ "$form" != "rtl" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# Prove; only exit 0 is a pass
echo "mutant_eqcheck: proving"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|difference|budget' run.log | tail -n 6 || true
if [ $status -ne 0 ]; then
  echo "mutant_eqcheck: FAIL, exit $status (1 differs, 2 no answer, 3 to 5 refused or could not run); see $work/run.log"
  exit 1
fi
echo "mutant_eqcheck: PASS, $name acts as the RTL of $level after the reset"
