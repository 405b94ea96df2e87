#!/usr/bin/env bash
# The top bench on copies of the RTL with one-line faults that once passed every CI test (R24).
# Each fault is applied to a copy under the work folder, never to rtl/, and the
# bench's named run must end in BENCH FAIL. The fault-free RTL must pass the same run first.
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

# name | file | line | replacement line | bench plusargs
faults=(
  "sync_stage2_reset|rtl/common/fcu_sync.sv|17|      ;|+test=core_reset +seed=7"
)

build() {  # build DIR FILE...
  local dir="$1"; shift
  # The generated C++ is split into small files and compiled at -O1, which takes a few minutes
  # where one file at the default optimisation takes over twenty.
  verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --output-groups "$threads" --output-split-cfuncs 1000 \
    --Mdir "$dir/obj" --top-module fcu_tb -o bench \
    -Irtl/common -Irtl/bank -Irtl/control -Irtl/top -Itb \
    tests/scan/clock_gate.sv macros/*.v "$@" tb/fcu_tb_model.sv tb/fcu_tb.sv > "$dir/build.log" 2>&1 &&
    make -s -C "$dir/obj" -f Vfcu_tb.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$dir/build.log" 2>&1
}

run() {  # run DIR PLUSARGS: prints the last line of the run
  local dir="$1" args="$2"
  # shellcheck disable=SC2086
  "$dir/obj/bench" $args +period_ns=1.04167 > "$dir/run.log" 2>&1 || true
  grep -E "^BENCH (PASS|FAIL)$" "$dir/run.log" | tail -n 1 || true
}

status=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name file line replacement args <<< "$entry"

  clean="$work/$name.clean"
  mkdir -p "$clean"
  if ! build "$clean" "${rtl[@]}"; then
    tail -n 20 "$clean/build.log"; echo "faults: $name: fault-free build failed"; exit 1
  fi
  verdict=$(run "$clean" "$args")
  if [ "$verdict" != "BENCH PASS" ]; then
    echo "faults: $name: fault-free RTL gave '${verdict:-no verdict}' on $args"; status=1; continue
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
  if ! build "$faulty" "${files[@]}"; then
    tail -n 20 "$faulty/build.log"; echo "faults: $name: faulty build failed"; status=1; continue
  fi
  verdict=$(run "$faulty" "$args")
  if [ "$verdict" = "BENCH FAIL" ]; then
    echo "faults: $name ($file line $line): caught by $args"
    grep "^ERROR" "$faulty/run.log" | head -n 3
  else
    echo "faults: $name ($file line $line): NOT caught by $args ('${verdict:-no verdict}')"
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "faults: FAIL"
  exit 1
fi
echo "faults: PASS"
