#!/usr/bin/env bash
# Scan shift simulation of one level through every chain
set -euo pipefail
cd "$(dirname "$0")/../.."

level="${1:-}"
if [ "$level" != fcu_bank ] && [ "$level" != fcu ]; then
  echo "usage: bash tests/scan/run.sh fcu_bank|fcu"
  exit 1
fi
if [ -z "${FLOW_HOME:-}" ]; then
  echo "scan: FLOW_HOME is not set"
  exit 1
fi

threads="${THREADS:-4}"
work="${SCAN_DIR:-build/scan}/$level"
rm -rf "$work"
mkdir -p "$work"

# Build folders
# A revision built elsewhere, such as the metal fix on the ECO banks, names its own.
level_dir="${SCAN_LEVEL_DIR:-build/$level}"
bank_dir="${SCAN_BANK_DIR:-build/fcu_bank}"

# Newest database of a level's folder
# A later stage counts only while it is not older than the placed database.
database() {
  local dir="$1"
  for stage in 6_final 5_route 4_cts; do
    if [ -f "$dir/$stage.odb" ] && [ ! "$dir/3_place.odb" -nt "$dir/$stage.odb" ]; then
      echo "$dir/$stage.odb"
      return
    fi
  done
  echo "$dir/3_place.odb"
}

write_netlist() {
  if [ ! -f "$1" ]; then
    echo "scan: no database $1"
    exit 1
  fi
  echo "scan: netlist of $1"
  if ! SCAN_DATABASE="$1" SCAN_NETLIST="$2" openroad -no_init -no_splash -exit -threads "$threads" \
      tests/scan/netlist.tcl > "$2.log" 2>&1 || [ ! -s "$2" ]; then
    cat "$2.log"
    echo "scan: no netlist from $1"
    exit 1
  fi
}

# Netlists
# The top links in the bank's own stitched netlist for each of its four instances.
# NETLIST replaces the level's netlist with a given file.
netlists=("$work/$level.v")
if [ -n "${NETLIST:-}" ]; then
  cp "$NETLIST" "$work/$level.v"
else
  write_netlist "$(database "$level_dir")" "$work/$level.v"
fi
defines=()
if [ "$level" = fcu ]; then
  write_netlist "$(database "$bank_dir")" "$work/fcu_bank.v"
  netlists+=("$work/fcu_bank.v")
  defines+=(+define+SCAN_TOP)
fi

# Cell models from the kit's Liberty, every flavour the flow maps to
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*)
  done
done
for library in "${libraries[@]}"; do
  if [ ! -f "$library" ]; then
    echo "scan: no library $library"
    exit 1
  fi
done
if ! yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
    > "$work/yosys.log" 2>&1; then
  cat "$work/yosys.log"
  echo "scan: no cell models"
  exit 1
fi

# Chain table
python3 tests/scan/chain_table.py "$level_dir/reports/scan_chains.txt" "$work/$level.v" "$work/chain_table.svh"

# Simulation
# The shift itself takes well under a second, so the model is compiled without optimization.
echo "scan: building the simulation"
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_tb -Mdir "$work/obj" -I"$work" "${defines[@]}" \
    "$work/cells.v" tests/scan/clock_gate.sv macros/*.v "${netlists[@]}" tests/scan/scan_tb.sv \
    > "$work/verilator.log" 2>&1; then
  grep -E "%Error|error:" "$work/verilator.log" | head -20
  echo "scan: simulation build failed"
  exit 1
fi

status=0
"$work/obj/Vscan_tb" > "$work/scan.log" 2>&1 || status=$?
cat "$work/scan.log"
if [ "$status" -ne 0 ] || ! grep -qx "SCAN PASS" "$work/scan.log"; then
  echo "scan: $level FAIL"
  exit 1
fi
