#!/usr/bin/env bash
# Model check of a property bound into one module
#
# Usage: scripts/mutant_bind_check.sh MODULE CHECKER [PATCH]
# CHECKER is a SystemVerilog file whose bind statement puts assertions, and
# assumptions on the module's inputs, into MODULE. With PATCH the check runs on
# a copy of rtl/ with the patch applied. Memory macros are cut out, so that
# their read data is free, and the kit's clock gate takes its model from
# tests/cases/mutants/clock_gate_model.sv. The check starts from all zeros with every
# input free, a reset included, and passes only on a proof.
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 MODULE CHECKER [PATCH]" >&2
  exit 2
fi
module=$1
checker=$(realpath "$2")
patch_file=${3:+$(realpath "$3")}
root=$(pwd -P)
timeout_s=${MUTANT_CHECK_TIMEOUT_S:-900}
name=$(basename "$checker" .sv)${patch_file:+_$(basename "$patch_file" .patch)}
work=$(realpath -m "$root/build/mutant_check/$name")
rm -rf "$work"
mkdir -p "$work"
echo "mutant check: $(basename "$checker") in $module${patch_file:+ with $(basename "$patch_file")}, in $work"

# Copy the RTL, with the mutation if one is given
cp -r "$root/rtl" "$work/rtl"
if [ -n "$patch_file" ]; then
  if ! patch -s -d "$work" -p1 < "$patch_file"; then
    echo "mutant check: FAIL, $(basename "$patch_file") does not apply to rtl/"
    exit 1
  fi
fi
cp "$root/tests/cases/mutants/clock_gate_model.sv" "$checker" "$work/"

# Take the RTL files of the top's design description
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/pdcp_top.json")
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
macros=(fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128)

# Write the job
{
  echo "[options]"
  echo "mode prove"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "abc pdr"
  echo
  echo "[script]"
  echo "read_liberty -lib ${macros[*]/#/$lib_dir/}" | sed 's/\(fake[a-z0-9_]*\)/\1.lib/g'
  echo "read_slang clock_gate_model.sv ${files[*]/#/$work/} $(basename "$checker") --top $module"
  echo "hierarchy -top $module"
  echo "proc"
  echo "flatten"
  for macro in "${macros[@]}"; do
    echo "expose -evert t:$macro"
  done
  echo "setundef -undriven -anyseq"
  echo "setundef -init -zero"
  echo
  echo "[files]"
  echo "clock_gate_model.sv"
  echo "$(basename "$checker")"
} > "$work/check.sby"

# Prove; a time-out or any other end fails
echo "mutant check: proving, at most $timeout_s s"
status=0
(cd "$work" && timeout "$timeout_s" sby -f check.sby > sby.log 2>&1) || status=$?
grep -E 'summary: (engine|  failed)|DONE' "$work/sby.log" | sed 's/^SBY [0-9:]* //' || true
if [ $status -ne 0 ] || ! grep -q 'DONE (PASS' "$work/sby.log"; then
  echo "mutant check: FAIL, $name not proved (exit $status); see $work/sby.log"
  exit 1
fi
echo "mutant check: PASS, $name holds in every cycle"
