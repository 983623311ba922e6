#!/usr/bin/env bash
# Equivalence of a mutated module with its RTL
#
# Usage: tools/mutant_proof.sh PATCH MODULE CLOCK [RESET]
# The patch is applied to a copy of rtl/ in build/mutant_proof/NAME, the copy
# is synthesized with MODULE as its top and the netlist is proved equal to the
# unchanged RTL from a reset. Synthesis proves its netlist equal to the mutated
# RTL in its own self-check, so a pass shows that the mutation changes no output
# of MODULE in any cycle after the reset. Anything but a proof fails.
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 PATCH MODULE CLOCK [RESET]" >&2
  exit 2
fi
patch_file=$(realpath "$1")
module=$2
clock=$3
reset=${4:-rst_n}
name=$(basename "$patch_file" .patch)
root=$(pwd -P)
wall=${MUTANT_PROOF_WALL_S:-900}
threads=${MUTANT_PROOF_THREADS:-3}

# Work in the real folder, with every input one folder below it
work=$(realpath -m "$root/build/mutant_proof/$name")
rm -rf "$work"
mkdir -p "$work/in" "$work/mutated"
cd "$work"
echo "mutant proof: $name, $module on $clock, in $work"

# Apply the mutation to a copy of the RTL
cp -r "$root/rtl" "$work/mutated/rtl"
if ! patch -s -d "$work/mutated" -p1 < "$patch_file"; then
  echo "mutant proof: FAIL, $name does not apply to rtl/"
  exit 1
fi
if diff -rq "$root/rtl" "$work/mutated/rtl" > /dev/null; then
  echo "mutant proof: FAIL, $name changes nothing"
  exit 1
fi
diff -ru "$root/rtl" "$work/mutated/rtl" | grep -E '^[-+] ' || true

# Collect the slow-corner Liberty, the macros' views included
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=(
  "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
  "$lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
)
# The macros are black boxes, whose pins are compared in every cycle, unless
# MUTANT_PROOF_MACROS=models reads their simulation models as logic, so that only
# the module's own outputs are compared.
models=()
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128; do
  if [ "${MUTANT_PROOF_MACROS:-boxes}" = models ]; then
    models+=("rtl/macros/$macro.sv")
  else
    libs+=("$lib_dir/$macro.lib")
  fi
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# Take the RTL files of the top's design description
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/pdcp_top.json")
files+=("${models[@]}")

# Write the reference from the unchanged RTL
echo "mutant proof: writing the reference of $module"
gatesyn ref --top "$module" "${lib_flags[@]}" --findings in/findings.txt -o in/ref.v "${files[@]/#/$root/}" \
  > ref.log 2>&1 || { tail -n 20 ref.log; echo "mutant proof: FAIL, no reference"; exit 1; }

# Synthesize the mutated copy
echo "mutant proof: synthesizing the mutated $module"
gatesyn --top "$module" "${lib_flags[@]}" --threads "$threads" --same-polarity -o in/net.v "${files[@]/#/$work/mutated/}" \
  > synth.log 2>&1 || { tail -n 20 synth.log; echo "mutant proof: FAIL, no netlist"; exit 1; }
grep -E 'PROOF-|FLOW-040' synth.log || true

# Write the job
# Registers that no reset sets, such as data registers behind a valid, take
# one value in both designs.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$module'"
  echo "verilog_design2_top: '$module'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: reset"
  echo "reset: {$reset: 0}"
  echo "reset_cycles: 2"
  echo "unset_registers: chosen_after_reset"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['$clock']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# Prove; only exit 0 is a pass
echo "mutant proof: proving, at most $wall s"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log | tail -n 1 || true
if [ $status -ne 0 ]; then
  echo "mutant proof: FAIL, $name, exit $status (1 differs, 2 no answer, 3 to 5 refused or could not run); see $work/run.log"
  exit 1
fi
echo "mutant proof: PASS, $name leaves every output of $module unchanged after a reset"
