#!/usr/bin/env bash
# STATUS stall test of the top bench on the new revision's RTL, on 1.1's RTL, or on a top netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

# Exit status: 0 every run passed, 1 a run failed, 2 the simulation could not be built or run.
# The negative cases need 1, so a broken build never counts as the expected failure.
stop() {
  echo "mfix: $1"
  exit 2
}

usage="usage: bash tests/mfix/run.sh rtl|rtl-1.1|netlist FILE|negative FILE"
mode="${1:-}"

# Negative cases
# 1.1's RTL and 1.1's final netlist (FILE) must both fail, and every run of each must fail
# on STATUS bit 2 rather than on anything else.
if [ "$mode" = negative ]; then
  base="${2:-}"
  [ -n "$base" ] || stop "$usage"
  verdict=0
  for case in "rtl-1.1" "netlist $base"; do
    name="negative_${case%% *}"
    code=0
    # shellcheck disable=SC2086
    MFIX_SIM_NAME="$name" bash "$0" $case || code=$?
    logs=("${MFIX_SIM_DIR:-build/mfix/sim}/$name"/test*.log)
    failed=0
    for log in "${logs[@]}"; do
      if [ -f "$log" ] && grep -qx "BENCH FAIL" "$log" && grep -q "^ERROR.*bit 2" "$log"; then
        failed=$((failed + 1))
      fi
    done
    if [ "$code" -eq 1 ] && [ "$failed" -eq "${#logs[@]}" ]; then
      echo "mfix negative: $case fails as expected, $failed of ${#logs[@]} runs on STATUS bit 2"
    else
      echo "mfix negative: $case did not fail as expected (exit $code, $failed of ${#logs[@]} runs on STATUS bit 2)"
      verdict=1
    fi
  done
  if [ "$verdict" -eq 0 ]; then
    echo "mfix negative: PASS, the new test fails on 1.1's RTL and on 1.1's final netlist"
  else
    echo "mfix negative: FAIL"
  fi
  exit "$verdict"
fi

case "$mode" in
  rtl|rtl-1.1) ;;
  netlist)
    netlist="${2:-}"
    [ -n "$netlist" ] || stop "$usage"
    [ -f "$netlist" ] || stop "no netlist $netlist"
    ;;
  *) stop "$usage" ;;
esac

source_root="${MFIX_SRC:-build/mfix/src}"
threads="${THREADS:-3}"
work="${MFIX_SIM_DIR:-build/mfix/sim}/${MFIX_SIM_NAME:-$mode}"
# MFIX_RUNS lists runs separated by semicolons, or is "design" for every run of the design
# description.
runs="${MFIX_RUNS:-+test=frag_stall_status +seed=19}"
rm -rf "$work"
mkdir -p "$work"

for file in "$source_root/tb/fcu_tb.sv" "$source_root/rtl/top/fcu.sv"; do
  [ -f "$file" ] || stop "no $file, run make mfix-rtl first"
done

# Sources
# The bench is the patched copy in every mode. The new revision's RTL is read from the design
# description, 1.1's from the ECO revision's, and a netlist takes the bank's RTL from the copy.
design_files() {
  python3 - "$1" "$2" <<'PY'
import glob
import json
import sys

design = json.load(open(sys.argv[1]))
for pattern in design[sys.argv[2]] if sys.argv[2] == "files" else design["bench"]["files"]:
    paths = sorted(glob.glob(pattern))
    if not paths:
        sys.exit(f"no file matches {pattern}")
    print("\n".join(paths))
PY
}

design_files designs/fcu_mfix.json bench > "$work/bench_files.txt" || stop "bench files of designs/fcu_mfix.json"
mapfile -t bench < "$work/bench_files.txt"
cells=(tests/scan/clock_gate.sv)
case "$mode" in
  rtl)
    design_files designs/fcu_mfix.json files > "$work/files.txt" || stop "design files of designs/fcu_mfix.json"
    mapfile -t sources < "$work/files.txt"
    ;;
  rtl-1.1)
    design_files designs/fcu_eco.json files > "$work/files.txt" || stop "design files of designs/fcu_eco.json"
    mapfile -t sources < "$work/files.txt"
    ;;
  netlist)
    [ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
    sources=("$source_root/rtl/common/fcu_clock_gate.sv" "$source_root/rtl/common/fcu_ram_256x32.sv"
      "$source_root/rtl/common/fcu_ram_256x128.sv" "$source_root/rtl/common/fcu_regfile_128x64.sv"
      "$source_root"/rtl/bank/*.sv "$netlist")

    # Cell models from the kit's Liberty. The clock gate, which the Liberty gives as a state
    # table, takes the scan bench's model in every mode.
    libraries=()
    for vt in LVT RVT SLVT; do
      for group in AO INVBUF OA SIMPLE SEQ; do
        libraries+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*)
      done
    done
    for library in "${libraries[@]}"; do
      [ -f "$library" ] || stop "no library $library"
    done
    if ! yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
        > "$work/yosys.log" 2>&1; then
      cat "$work/yosys.log"
      stop "no cell models"
    fi
    cells+=("$work/cells.v")
    ;;
esac
[ "${#sources[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || stop "no design or bench files"
if [ "$runs" = design ]; then
  runs=$(python3 -c 'import json; print(";".join(json.load(open("designs/fcu_mfix.json"))["bench"]["plusargs"]))') \
    || stop "runs of designs/fcu_mfix.json"
fi

# Build
echo "mfix: building the $mode simulation"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -j "$threads" --Mdir "$work/obj" --top-module fcu_tb -o bench -I"$source_root/tb" \
    macros/*.v "${cells[@]}" "${sources[@]}" "${bench[@]}" > "$work/build.log" 2>&1; then
  grep -E "%Error|error:" "$work/build.log" | head -20 || true
  stop "simulation build failed"
fi

# Runs
# Netlists start from random states and from all ones, as in sign-off's gate-level runs.
starts=("+verilator+seed+1")
if [ "$mode" = netlist ]; then
  starts=("+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2"
    "+verilator+rand+reset+2 +verilator+seed+3" "+verilator+rand+reset+1")
fi
status=0
while read -r run; do
  [ -n "$run" ] || continue
  for start in "${starts[@]}"; do
    name=$(echo "$run $start" | tr -d '+' | tr ' =' '_-')
    log="$work/$name.log"
    code=0
    # shellcheck disable=SC2086
    timeout 600 "$work/obj/bench" $start $run +period_ns=1 > "$log" 2>&1 || code=$?
    # A pass as sign-off reads it: BENCH PASS, and no BENCH FAIL, assertion or crash
    if [ "$code" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      result=pass
    elif grep -qx "BENCH FAIL" "$log" || grep -q "%Error" "$log"; then
      result=FAIL
      [ "$status" -eq 2 ] || status=1
    else
      result=ERROR
      status=2
    fi
    echo "$result  $run  $start  $(grep -o 'finish at [0-9a-z]*' "$log" || true)"
    grep -E "STATUS bit 2 = |reads in the core reset|reads checked" "$log" | sed 's/^/    /' || true
    if [ "$result" != pass ]; then
      grep -m 5 "ERROR" "$log" | sed 's/^/    /' || tail -5 "$log"
    fi
  done
done <<< "$(echo "$runs" | tr ';' '\n')"

echo "mfix: $mode, logs in $work"
exit "$status"
