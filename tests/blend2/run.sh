#!/usr/bin/env bash
# Top-level testbench with the banks' blender at BLEND_SAMPLES = 2
set -euo pipefail
cd "$(dirname "$0")/../.."

samples="${BLEND_SAMPLES:-2}"
threads="${THREADS:-4}"
work="${BLEND2_DIR:-build/blend2}"
rm -rf "$work"
mkdir -p "$work"

# Parameter override
# Verilator overrides parameters of the top module only (-G) and takes no defparam below
# one level, and Icarus cannot compile the bench, so we set the parameter on the four bank
# instances in a copy of fcu.sv. Every other file is read from rtl/ as it stands.
sed -E "s/^(  )fcu_bank (u_bank[0-3]) \(/\1fcu_bank #(.BLEND_SAMPLES($samples)) \2 (/" rtl/top/fcu.sv > "$work/fcu.sv"
overrides=$(grep -c "fcu_bank #(.BLEND_SAMPLES($samples)) u_bank" "$work/fcu.sv" || true)
if [ "$overrides" -ne 4 ]; then
  echo "blend2: expected 4 bank instances in rtl/top/fcu.sv, found $overrides"
  exit 1
fi

# Sources and runs from the design description
mapfile -t sources < <(python3 - "$work/fcu.sv" <<'PY'
import glob
import json
import sys

design = json.load(open("designs/fcu.json"))
for pattern in design["files"] + design["bench"]["files"]:
    for path in sorted(glob.glob(pattern)):
        print(sys.argv[1] if path == "rtl/top/fcu.sv" else path)
PY
)
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/fcu.json"))["bench"]["plusargs"]))')

# Build
# The SRAM masters take the project's own models and the clock gate the scan bench's model.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" \
    -j "$threads" --Mdir "$work/obj" --top-module fcu_tb -o bench \
    -Itb macros/*.v tests/scan/clock_gate.sv tests/blend2/drain_probe.sv "${sources[@]}" \
    > "$work/build.log" 2>&1; then
  tail -40 "$work/build.log"
  echo "blend2: build failed"
  exit 1
fi

# Runs
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log="$work/$name.log"
  # shellcheck disable=SC2086
  if timeout 600 "$work/obj/bench" +verilator+seed+1 +blend_samples="$samples" $run > "$log" 2>&1 && grep -qx "BENCH PASS" "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  drains=$(awk '/^DRAIN / {n++; c = $(NF-1); if (n == 1 || c < low) low = c; if (c > high) high = c}
                END {if (n) printf "%d drains of %d to %d cycles", n, low, high; else printf "no drain"}' "$log")
  figure=$(grep -o "FIGURE quads_per_kcycle [0-9]*" "$log" || true)
  echo "$result  $run  $drains  $figure"
  if [ "$result" = FAIL ]; then
    grep -m 5 "ERROR" "$log" || tail -5 "$log"
  fi
done

echo "blend2: BLEND_SAMPLES=$samples, logs in $work"
exit "$status"
