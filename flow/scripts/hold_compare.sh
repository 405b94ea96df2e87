#!/bin/bash
# Hold buffers of two top builds at one corner: dumps of every stage, then the comparison
# usage: hold_compare.sh OUT NAME BUILD SDC NAME BUILD SDC
# BUILD is a build folder holding fcu/ and fcu_bank/views/, SDC the top's functional constraints.
# HOLD_CORNER (FF) picks the corner and HOLD_SPARES a spare listing to measure distances from.
set -euo pipefail

if [ $# -ne 7 ]; then
  echo "usage: $0 OUT NAME BUILD SDC NAME BUILD SDC" >&2
  exit 2
fi
out=$1
shift
scripts=$(cd "$(dirname "$0")" && pwd)
corner=${HOLD_CORNER:-FF}
threads=${THREADS:-2}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

names=()
for run in 1 2; do
  name=$1 build=$2 sdc=$3
  shift 3
  names+=("$name")
  for stage in 4_cts 5_1_global_route 5_3_eco 6_final; do
    folder=$out/$name/$stage
    mkdir -p "$folder"
    spef=""
    if [ $stage = 6_final ]; then
      spef=$build/fcu/6_final.spef
    fi
    HOLD_DB=$build/fcu/$stage.odb HOLD_SPEF=$spef HOLD_SDC=$sdc HOLD_OUT=$folder HOLD_CORNER=$corner \
      HOLD_BLOCK_LIB=$build/fcu_bank/views/fcu_bank_$corner.lib \
      openroad -no_init -no_splash -exit -threads "$threads" "$scripts/hold_compare.tcl" > "$folder.log" 2>&1 \
      || { echo "hold_compare: $name $stage failed, see $folder.log" >&2; exit 1; }
    grep -h "^hold_compare:" "$folder.log" | sed "s/^/$name $stage: /"
  done
done

# Spare groups of the later build, as check_spares.py lists them
spares=()
if [ -n "${HOLD_SPARES:-}" ]; then
  spares=(--spares "$HOLD_SPARES")
fi
python3 "$scripts/hold_compare.py" "$out/${names[0]}" "$out/${names[1]}" --names "${names[@]}" "${spares[@]}" --out "$out"
