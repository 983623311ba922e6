#!/usr/bin/env bash
# Equivalence of a mutated level with its RTL
# Usage: tools/mutant_eqcheck_lane.sh NAME [SECONDS]
# Applies tests/cases/mutants/NAME.patch to a copy of the RTL, synthesizes the copy,
# writes a reference of the unchanged RTL and asks eqcheck whether the two
# agree at every output after a reset. Only exit 0 of eqcheck passes.
set -euo pipefail

name=$1
limit=${2:-600}
root=$(pwd -P)
case $name in
  lane_*)     level=pdcp_lane ;;
  delivery_*) level=pdcp_delivery ;;
  top_*)      level=pdcp_top ;;
  *) echo "eqcheck: $name names no level"; exit 1 ;;
esac

# Work in the real folder, with every input one folder below it
work=$(realpath -m "$root/build/mutants/$name/eqcheck")
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
cp -r "$root/rtl" "$work/mutant/rtl"
patch -d "$work/mutant" -p1 --quiet < "$root/tests/cases/mutants/$name.patch"
cd "$work"
echo "eqcheck: $name, $level against its RTL in $work"

# Collect the slow-corner Liberty of synthesis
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

# Write the reference of the RTL and synthesize the mutated copy
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/$level.json")
echo "eqcheck: writing the reference and synthesizing the mutated copy"
gatesyn ref --top "$level" "${lib_flags[@]}" -o in/golden.v "${files[@]/#/$root/}" > golden.log 2>&1 \
  || { tail -n 20 golden.log; exit 1; }
gatesyn --top "$level" "${lib_flags[@]}" --threads 3 --same-polarity -o in/mutant.v \
  "${files[@]/#/$work/mutant/}" > mutant.log 2>&1 || { tail -n 20 mutant.log; exit 1; }

# Write the job: both designs from a reset held three cycles, every input free
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: reset"
  echo "registers: free"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 3"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "threads: 3"
  echo "budget_wall_s: $limit"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# Prove; only exit 0 is a pass
echo "eqcheck: proving, at most $limit s"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|difference' run.log | tail -n 5 || true
if [ $status -ne 0 ]; then
  echo "eqcheck: FAIL, exit $status (1 differs, 2 no answer, 3 to 5 refused or could not run); see $work/run.log"
  exit 1
fi
echo "eqcheck: PASS, $name equals the RTL of $level"
