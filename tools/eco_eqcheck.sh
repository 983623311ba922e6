#!/usr/bin/env bash
# Equivalence of a revision B ECO netlist with the patched RTL, by eqcheck
set -euo pipefail

level=$1
netlist=$(realpath -e "$2")
patch_file=$(realpath -e "$3")
root=$(pwd -P)

# Copy revision A's RTL and design description and apply the ECO's patch
work=$root/build/revb/$level/eqroot
rm -rf "$work"
mkdir -p "$work/build/$level/synth"
cp -r "$root/rtl" "$root/designs" "$work/"
echo "eco_eqcheck: applying $(basename "$patch_file") to a copy of the RTL in $work"
if ! patch -d "$work" -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -s -r - < "$patch_file"; then
  echo "eco_eqcheck: FAIL, the patch does not apply cleanly"
  exit 1
fi

# Synthesize the patched RTL, whose stages guide the proof
cd "$work"
cp -r "$root/constraints" "$root/tools" "$work/"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
echo "eco_eqcheck: synthesizing the patched $level for the stages that guide the proof"
gatesyn tools/synth.tcl "$level" "build/$level/synth" "constraints/${level}_func.sdc" "${SYNTH_VTS:-RVT LVT}" \
  "${files[@]}" > "build/$level/synth/$level.log" 2>&1 || { tail -n 20 "build/$level/synth/$level.log"; exit 1; }
if [ ! -d "build/$level/synth/stages" ]; then
  echo "eco_eqcheck: FAIL, synthesis of the patched RTL wrote no stages"
  exit 1
fi

# Prove the netlist against the patched RTL as revision A's check does
bash "$root/tools/eqcheck.sh" "$level" "$netlist"
