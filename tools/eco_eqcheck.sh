#!/usr/bin/env bash
# Equivalence of a revision B ECO netlist with the patched RTL, by eqcheck
#
# usage: tools/eco_eqcheck.sh LEVEL NETLIST PATCH [rtl]
#
# The patch is applied to a copy of revision A's RTL, which gatesyn
# synthesizes. The first proof compares the ECO netlist with that synthesis
# register by register, which holds the new flip-flops to the names that
# synthesis gives them. The second, with the argument rtl, runs revision A's
# check against a reference of the patched RTL itself.
set -euo pipefail

level=$1
netlist=$(realpath -e "$2")
patch_file=$(realpath -e "$3")
against_rtl=${4:-}
root=$(pwd -P)
vts=${SYNTH_VTS:-RVT LVT}

# Copy revision A's RTL and design description and apply the ECO's patch
work=$root/build/revb/$level/eqroot
rm -rf "$work"
mkdir -p "$work/build/$level/synth"
cp -r "$root/rtl" "$root/designs" "$root/constraints" "$root/tools" "$work/"
echo "eco_eqcheck: applying $(basename "$patch_file") to a copy of the RTL in $work"
if ! patch -d "$work" -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -s -r - < "$patch_file"; then
  echo "eco_eqcheck: FAIL, the patch does not apply cleanly"
  exit 1
fi

# Synthesize the patched RTL
cd "$work"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
echo "eco_eqcheck: synthesizing the patched $level"
gatesyn tools/synth.tcl "$level" "build/$level/synth" "constraints/${level}_func.sdc" "$vts" \
  "${files[@]}" > "build/$level/synth/$level.log" 2>&1 || { tail -n 20 "build/$level/synth/$level.log"; exit 1; }
if [ ! -f "build/$level/synth/$level.v" ] || [ ! -d "build/$level/synth/stages" ]; then
  echo "eco_eqcheck: FAIL, synthesis of the patched RTL wrote no netlist or stages"
  exit 1
fi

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

# Copy both netlists with scan_out made an inner wire, and the macros' ports
pair=$work/build/$level/paired
mkdir -p "$pair/in"
python3 - "build/$level/synth/$level.v" "$pair/in/synth.v" "$netlist" "$pair/in/eco.v" <<'EOF'
import re
import sys

for source, target in zip(sys.argv[1::2], sys.argv[2::2]):
    text = open(source).read()
    header = text.index(");")
    ports, count = re.subn(r",\s*scan_out\b", "", text[:header])
    text, declared = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;",
                             ports + text[header:], flags=re.M)
    if count != 1 or declared != 1:
        sys.exit(f"eco_eqcheck: scan_out is not a port of {source}")
    open(target, "w").write(text)
EOF
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_flags[@]}" --remove-port scan_out -o "$pair/in/ports.v" \
  "${files[@]}" > "$pair/ref.log" 2>&1 || { tail -n 20 "$pair/ref.log"; exit 1; }

# Prove the ECO netlist equal to the synthesis, register by register
cd "$pair"
{
  echo "input_paths:"
  echo "  - ['in/synth.v', 'in/ports.v.boxes']"
  echo "  - ['in/eco.v', 'in/ports.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "registers: paired"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "threads: 4"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml
echo "eco_eqcheck: proving $level's ECO netlist against the synthesis of the patched RTL, register by register"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|points that differ' run.log | tail -n 3 || true
if [ $status -ne 0 ]; then
  echo "eco_eqcheck: FAIL, exit $status against the synthesis; see $pair/run.log"
  exit 1
fi
echo "eco_eqcheck: PASS, the ECO netlist equals the synthesis of the patched RTL"

# Prove it against the patched RTL as revision A's check does
if [ "$against_rtl" = "rtl" ]; then
  cd "$work"
  bash "$root/tools/eqcheck.sh" "$level" "$netlist"
fi
