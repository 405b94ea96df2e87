#!/usr/bin/env bash
# SRAM clock pin accesses in the workload run of the top-level testbench
set -euo pipefail
cd "$(dirname "$0")/../.."

table="${1:-build/power/access_counts.txt}"
threads="${THREADS:-3}"
work="${POWER_DIR:-build/power/sim}"
rm -rf "$work"
mkdir -p "$work" "$(dirname "$table")"

# Sources from the design description
mapfile -t sources < <(python3 - <<'PY'
import glob
import json

design = json.load(open("designs/fcu.json"))
for pattern in design["files"] + design["bench"]["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
PY
)

# Build
# The SRAM masters take the project's own models and the clock gates the scan bench's model.
# The model is compiled without optimization. Optimizing the bench's long test process takes
# about 18 minutes, and the run itself takes seconds either way.
start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -j "$threads" --Mdir "$work/obj" --top-module fcu_tb -o bench \
    -Itb macros/*.v tests/scan/clock_gate.sv tests/power/access_counter.sv "${sources[@]}" \
    > "$work/build.log" 2>&1; then
  tail -40 "$work/build.log"
  echo "power: build failed"
  exit 1
fi
echo "power: build took $((SECONDS - start)) s"

# Workload run
log="$work/workload.log"
start=$SECONDS
if ! timeout 600 "$work/obj/bench" +verilator+seed+1 +test=workload > "$log" 2>&1; then
  tail -20 "$log"
  echo "power: simulation failed"
  exit 1
fi
echo "power: simulation took $((SECONDS - start)) s"
if ! grep -qx "BENCH PASS" "$log"; then
  grep -m 5 "ERROR" "$log" || tail -5 "$log"
  echo "power: no BENCH PASS in $log"
  exit 1
fi

# Table
python3 - "$log" "$table" <<'PY'
import re
import sys

log_path, table_path = sys.argv[1:]

expected = []
for bank in range(4):
    expected.append(("fcu_bank", f"u_bank{bank}.u_meta", "rclk", "meta_read"))
    expected.append(("fcu_bank", f"u_bank{bank}.u_meta", "wclk", "meta_write"))
    for slot in range(4):
        expected.append(("fcu_bank", f"u_bank{bank}.g_slot[{slot}].u_color", "clk", f"pipe_slot_enable[{slot}]|drain_fetch"))
    expected.append(("fcu_bank", f"u_bank{bank}.u_tile", "clk", "tile_read|tile_write|drain_fetch"))
for word in range(3):
    expected.append(("fcu", f"u_fifo.g_word[{word}].u_regfile", "rclk", "sram_read"))
    expected.append(("fcu", f"u_fifo.g_word[{word}].u_regfile", "wclk", "sram_write"))
for buffer in range(2):
    expected.append(("fcu", f"u_writeback.g_buffer[{buffer}].u_ram", "clk", "fill_select|read_select"))

pins = {"u_read_gate": "rclk", "u_write_gate": "wclk", "u_clock_gate": "clk"}
pattern = re.compile(r"^ACCESS fcu_tb\.dut\.(\S+)\.(u_\w+_gate)\.u_access_counter((?: \d+){5})$")
counts = {}
problems = []
for line in open(log_path):
    if not line.startswith("ACCESS "):
        continue
    match = pattern.match(line.strip())
    if not match or match[2] not in pins:
        problems.append(f"unreadable count line: {line.strip()}")
        continue
    key = (match[1], pins[match[2]])
    if key in counts:
        problems.append(f"{key[0]} {key[1]} counted twice")
    counts[key] = [int(value) for value in match[3].split()]

known = {(instance, pin) for _, instance, pin, _ in expected}
for key in sorted(counts.keys() - known):
    problems.append(f"gate at {key[0]} {key[1]} is not in the pin list")
for _, instance, pin, _ in expected:
    if (instance, pin) not in counts:
        problems.append(f"no count for {instance} {pin}")
        continue
    active, cycles, window_active, window_cycles, gated_edges = counts[(instance, pin)]
    if gated_edges != active:
        problems.append(f"{instance} {pin}: {gated_edges} gated clock edges against {active} enabled cycles")
if len({values[1] for values in counts.values()}) > 1 or len({values[3] for values in counts.values()}) > 1:
    problems.append("the pins disagree on the cycle count")
if problems:
    print("\n".join(f"power: {problem}" for problem in problems))
    sys.exit(1)

rows = [("level", "instance", "pin", "enable", "active", "total", "share_%", "window_active", "window_total", "window_share_%")]
for level, instance, pin, enable in expected:
    active, cycles, window_active, window_cycles, _ = counts[(instance, pin)]
    rows.append((level, instance, pin, enable, str(active), str(cycles), f"{100.0 * active / cycles:.2f}",
                 str(window_active), str(window_cycles), f"{100.0 * window_active / window_cycles:.2f}"))
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
with open(table_path, "w") as table:
    table.write("# SRAM clock pin accesses, fcu_tb +test=workload, core clock cycles with the pin's enable at 1\n")
    table.write("# active, total and share_% cover the whole run, window_* the cycles from the first accepted fragment to the end\n")
    for row in rows:
        cells = [cell.ljust(width) if column < 4 else cell.rjust(width) for column, (cell, width) in enumerate(zip(row, widths))]
        table.write("  ".join(cells).rstrip() + "\n")
print(f"power: {len(expected)} pins, table in {table_path}")
PY
