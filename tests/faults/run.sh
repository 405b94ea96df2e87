#!/usr/bin/env bash
# A bench of fcu on copies of the RTL with one-line faults that once passed every CI test (R24).
# Each fault is applied to a copy under the work folder, never to rtl/, and the named bench run
# must end in BENCH FAIL. The fault-free RTL must pass the same run first.
# The kit's clock gates are simulated with the scan test's model of them.
set -euo pipefail
cd "$(dirname "$0")/../.."

work="${FAULTS_DIR:-build/faults}"
threads="${THREADS:-4}"
rm -rf "$work"
mkdir -p "$work"

# Source files of the top as the design description lists them, its patterns expanded
mapfile -t rtl < <(python3 -c '
import glob, json
for pattern in json.load(open("designs/fcu.json"))["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        raise SystemExit("faults: no file matches " + pattern)
    print("\n".join(matches))')

# name | file | line | replacement line | bench top | bench plusargs
faults=(
  "sync_stage2_reset|rtl/common/fcu_sync.sv|17|      ;|fcu_reset_tb|+lead_ns=0.3"
)

build() {  # build DIR TOP FILE...
  local dir="$1" top="$2"; shift 2
  # The generated C++ holds one very long function, which takes the compiler over ten minutes
  # at -O1 and far less at -O0; the runs are short either way.
  verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --output-groups "$threads" --output-split-cfuncs 1000 \
    --Mdir "$dir/obj" --top-module "$top" -o bench \
    -Irtl/common -Irtl/bank -Irtl/control -Irtl/top -Itb \
    tests/scan/clock_gate.sv macros/*.v "$@" "tb/$top.sv" > "$dir/build.log" 2>&1 &&
    make -s -C "$dir/obj" -f "V$top.mk" -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> "$dir/build.log" 2>&1
}

run() {  # run DIR PLUSARGS: prints the last line of the run
  local dir="$1" args="$2"
  # shellcheck disable=SC2086
  "$dir/obj/bench" $args +period_ns=1.04167 > "$dir/run.log" 2>&1 || true
  grep -E "^BENCH (PASS|FAIL)$" "$dir/run.log" | tail -n 1 || true
}

status=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name file line replacement top args <<< "$entry"

  clean="$work/$name.clean"
  mkdir -p "$clean"
  if ! build "$clean" "$top" "${rtl[@]}"; then
    tail -n 20 "$clean/build.log"; echo "faults: $name: fault-free build failed"; exit 1
  fi
  verdict=$(run "$clean" "$args")
  if [ "$verdict" != "BENCH PASS" ]; then
    echo "faults: $name: fault-free RTL gave '${verdict:-no verdict}' on $top $args"; status=1; continue
  fi

  faulty="$work/$name"
  mkdir -p "$faulty"
  cp "$file" "$faulty/$(basename "$file")"
  sed -i "${line}s/.*/${replacement}/" "$faulty/$(basename "$file")"
  if cmp -s "$file" "$faulty/$(basename "$file")"; then
    echo "faults: $name: the fault did not change $file line $line"; status=1; continue
  fi
  files=()
  for f in "${rtl[@]}"; do
    if [ "$f" = "$file" ]; then files+=("$faulty/$(basename "$file")"); else files+=("$f"); fi
  done
  if ! build "$faulty" "$top" "${files[@]}"; then
    tail -n 20 "$faulty/build.log"; echo "faults: $name: faulty build failed"; status=1; continue
  fi
  verdict=$(run "$faulty" "$args")
  if [ "$verdict" = "BENCH FAIL" ]; then
    echo "faults: $name ($file line $line): caught by $top $args"
    grep "^ERROR" "$faulty/run.log" | head -n 3
  else
    echo "faults: $name ($file line $line): NOT caught by $top $args ('${verdict:-no verdict}')"
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "faults: FAIL"
  exit 1
fi
echo "faults: PASS"
