#!/usr/bin/env bash
# Equivalence of a revision B ECO netlist with the patched RTL, by eqcheck
set -euo pipefail

level=$1
netlist=$(realpath -e "$2")
patch_file=$(realpath -e "$3")
root=$(pwd -P)
stages=$root/build/$level/synth/stages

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

# Take revision A's synthesis stages as hints; the registers keep their names
if [ ! -d "$stages" ]; then
  echo "eco_eqcheck: FAIL, no synthesis stages in $stages; run the synthesis of $level first"
  exit 1
fi
cp -r "$stages" "$work/build/$level/synth/stages"

# Prove the netlist against the patched RTL as revision A's check does
cd "$work"
bash "$root/tools/eqcheck.sh" "$level" "$netlist"
