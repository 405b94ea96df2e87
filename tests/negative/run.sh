#!/usr/bin/env bash
# Own checks, each run once on a bad copy of a real input
set -uo pipefail
cd "$(dirname "$0")/../.."

placed_only=0
if [ "${1:-}" = --placed ]; then
  placed_only=1
  shift
fi
level="${1:-}"
if [ "$level" != fcu_bank ] && [ "$level" != fcu ]; then
  echo "usage: bash tests/negative/run.sh [--placed] fcu_bank|fcu [FOLDER]"
  exit 1
fi
for variable in LEVEL_DIR MACRO_HALO MACRO_CHANNEL CORE_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER; do
  if [ -z "${!variable:-}" ]; then
    echo "negative: $variable is not set (run through make, which exports the level's settings)"
    exit 1
  fi
done

export LEVEL="$level"
export BUILD_DIR="${BUILD_DIR:-build/$level}"
threads="${THREADS:-4}"
work="$(realpath -m "${2:-$BUILD_DIR/negative}")"
rm -rf "$work"
mkdir -p "$work"

# Inputs
# The placed cases read the stitched database that CI builds; the others need the
# finished level with its reports.
floorplan_db="${FLOORPLAN_DB:-$BUILD_DIR/2_floorplan.odb}"
placed_db="${PLACED_DB:-$BUILD_DIR/3_2_scan.odb}"
final_db="${FINAL_DB:-$BUILD_DIR/6_final.odb}"
reports="$BUILD_DIR/reports"

openroad_python() {
  openroad -python -no_splash -exit -threads "$threads" "$@"
}

failures=0

# Expect FAIL
# The check must exit non-zero and print a FAIL line that starts with the expected text.
expect_fail() {
  local name="$1" expected="$2" log="$work/$1.log"
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  local line
  line="$(grep -m1 -F -- "$expected" "$log")"
  if [ "$status" -eq 0 ]; then
    echo "negative $name: PASSED ON A BAD INPUT"
    failures=$((failures + 1))
  elif [ -z "$line" ]; then
    echo "negative $name: failed, but without the line '$expected' (see $log)"
    grep -m3 "^FAIL\|rror" "$log"
    failures=$((failures + 1))
  else
    echo "negative $name: failed as expected ($line)"
  fi
}

# A case whose bad input could not be built fails too.
cannot_build() {
  echo "negative $1: the bad input could not be built (see $work/$1.build.log)"
  tail -3 "$work/$1.build.log"
  failures=$((failures + 1))
}

# Database edits
# One scratch script makes every bad copy: swap two pins, move a pin or an instance, turn
# logic to SLVT, or add cells.
cat > "$work/edit.py" <<'EOF'
import re
import sys

import odb
from openroad import Design, Tech

action, source, target = sys.argv[1:4]
values = sys.argv[4:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def pin_boxes(name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        sys.exit(f"edit: no placed port {name}")
    return bterm, [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def place_pin(bterm, boxes):
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    for layer, *corners in boxes:
        odb.dbBox_create(bpin, layer, *corners)
    bpin.setPlacementStatus("LOCKED")


def physical(master):
    return master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") \
        or master.getName().startswith(("FILLER", "TAPCELL", "DECAP"))


if action == "swap-pins":
    first, first_boxes = pin_boxes(values[0])
    second, second_boxes = pin_boxes(values[1])
    place_pin(first, second_boxes)
    place_pin(second, first_boxes)
elif action == "move-pin":
    bterm, boxes = pin_boxes(values[0])
    dx, dy = (int(round(float(value) * dbu)) for value in values[1:3])
    place_pin(bterm, [(layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy) for layer, x0, y0, x1, y1 in boxes])
elif action == "move-inst":
    inst = block.findInst(values[0])
    if inst is None:
        sys.exit(f"edit: no instance {values[0]}")
    status = inst.getPlacementStatus()
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + int(round(float(values[1]) * dbu)), y + int(round(float(values[2]) * dbu)))
    inst.setPlacementStatus(status)
elif action == "slvt":
    # Every logic cell that has an SLVT twin and may be touched is swapped, which takes the
    # share far past 35%.
    swapped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        twin = database.findMaster(re.sub(r"_(L|R)$", "_SL", master.getName()))
        if not physical(master) and twin is not None and twin is not master and not inst.isDoNotTouch():
            inst.swapMaster(twin)
            swapped += 1
    print(f"edit: {swapped} cells to SLVT")
    if swapped == 0:
        sys.exit("edit: no cell has an SLVT twin")
elif action == "add-cells":
    # Unplaced cells whose area is 80% of the rows, enough to break any utilization bound.
    master = database.findMaster("DFFHQNx3_ASAP7_75t_R")
    rows = sum(row.getBBox().area() for row in block.getRows())
    count = int(0.8 * rows / (master.getWidth() * master.getHeight())) + 1
    for index in range(count):
        odb.dbInst_create(block, master, f"negative_fill_{index}")
    print(f"edit: {count} cells of {master.getName()} added")
elif action == "remove-group":
    # Spares and their tie nets are do-not-touch, which ODB enforces on destroy (ODB-0362).
    removed = [inst for inst in block.getInsts() if inst.getName().startswith(values[0] + "_")]
    ties = [net for net in block.getNets() if net.getName().startswith(values[0] + "_")]
    for net in ties:
        net.setDoNotTouch(False)
    for inst in removed:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    for net in ties:
        odb.dbNet_destroy(net)
    print(f"edit: {len(removed)} cells of {values[0]} removed")
    if not removed:
        sys.exit(f"edit: no group {values[0]}")
elif action == "spare-to-logic":
    # The spare's input moves from its tie cell to the data net of the nearest register.
    inst = block.findInst(values[0])
    if inst is None:
        sys.exit(f"edit: no instance {values[0]}")
    x, y = inst.getLocation()
    registers = [other for other in block.getInsts() if other.getMaster().getName().startswith("SDFH")
                 and not other.getName().startswith("spare_") and other.findITerm("D").getNet() is not None]
    nearest = min(registers, key=lambda other: abs(other.getLocation()[0] - x) + abs(other.getLocation()[1] - y))
    net = nearest.findITerm("D").getNet()
    # The spare and its tie net are do-not-touch, which ODB enforces on disconnect (ODB-0372).
    iterm = inst.findITerm(values[1])
    tie = iterm.getNet()
    inst.setDoNotTouch(False)
    tie.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    tie.setDoNotTouch(True)
    inst.setDoNotTouch(True)
    print(f"edit: {values[0]}/{values[1]} on {net.getName()}")
else:
    sys.exit(f"edit: no action {action}")

design.writeDb(target)
EOF

edit_database() {
  local name="$1" action="$2" source="$3"
  shift 3
  if [ ! -f "$source" ]; then
    echo "edit: no database $source" > "$work/$name.build.log"
    return 1
  fi
  openroad_python "$work/edit.py" "$action" "$source" "$work/$name.odb" "$@" > "$work/$name.build.log" 2>&1 \
    && [ -s "$work/$name.odb" ]
}

check_floorplan() {
  openroad_python flow/scripts/check_floorplan.py "$1"
}

check_final() {
  openroad_python flow/scripts/check_final.py "$@"
}

check_spares() {
  openroad_python flow/scripts/check_spares.py "$@"
}

# Clock report edits
# A copy of the finished level's clock report with one figure changed. The edit must
# match exactly one line, or the case cannot be built.
edit_clocks() {
  local name="$1" pattern="$2" replacement="$3"
  local source="$reports/6_final_clocks.txt"
  if [ ! -f "$source" ] || [ "$(grep -cE -- "$pattern" "$source")" -ne 1 ]; then
    echo "edit: $source lacks exactly one line matching '$pattern'" > "$work/$name.build.log"
    return 1
  fi
  sed -E "s/$pattern/$replacement/" "$source" > "$work/$name.clocks.txt"
}

# Placed database
if [ "$level" = fcu_bank ]; then
  # Start utilization, then the port order on the east edge: two pins from different
  # groups trade places.
  if edit_database start_utilization add-cells "$floorplan_db"; then
    expect_fail start_utilization "FAIL start utilization" check_floorplan "$work/start_utilization.odb"
  else
    cannot_build start_utilization
  fi
  if edit_database port_order swap-pins "$placed_db" event_empty "drain_color[0]"; then
    expect_fail port_order "FAIL port order north to south" check_floorplan "$work/port_order.odb"
  else
    cannot_build port_order
  fi
  # The metadata read clock gate moves 12 um east, away from its pin.
  if edit_database macro_gate move-inst "$placed_db" u_meta.u_read_gate.u_icg 12 0; then
    expect_fail macro_gate "FAIL u_meta.u_macro/rclk gate u_meta.u_read_gate.u_icg fixed within 10 um" check_floorplan "$work/macro_gate.odb"
  else
    cannot_build macro_gate
  fi
else
  # A pixel 0 and a pixel 1 color bit trade lanes, an AHB input leaves the west channel,
  # and u_bank2 moves 2 um south, which widens its channel to u_bank0.
  if edit_database south_lanes swap-pins "$placed_db" "frag_color[0]" "frag_color[32]"; then
    expect_fail south_lanes "FAIL lane 0: fragment pixel 0" check_floorplan "$work/south_lanes.odb"
  else
    cannot_build south_lanes
  fi
  if edit_database west_channel move-pin "$placed_db" ahb_sel 0 40; then
    expect_fail west_channel "FAIL AHB, clocks and resets within the west channel" check_floorplan "$work/west_channel.odb"
  else
    cannot_build west_channel
  fi
  if edit_database channel move-inst "$placed_db" u_bank2 0 -2; then
    expect_fail channel "FAIL channel between u_bank0 and u_bank2" check_floorplan "$work/channel.odb"
  else
    cannot_build channel
  fi
fi

if [ "$placed_only" -eq 1 ]; then
  echo "negative: $failures cases failed to fail"
  [ "$failures" -eq 0 ]
  exit
fi

# Finished database
if edit_database slvt slvt "$final_db"; then
  expect_fail slvt "FAIL SLVT share" check_final "$work/slvt.odb"
else
  cannot_build slvt
fi
if edit_database final_utilization add-cells "$final_db"; then
  expect_fail final_utilization "FAIL final utilization" check_final "$work/final_utilization.odb"
else
  cannot_build final_utilization
fi

# Spare cells: a whole group taken out, then one spare input on logic
if edit_database spare_group remove-group "$final_db" spare_g03; then
  expect_fail spare_group "FAIL spare_g03 is missing" check_spares "$work/spare_group.odb"
else
  cannot_build spare_group
fi
if edit_database spare_input spare-to-logic "$final_db" spare_g05_nand2_0 A; then
  expect_fail spare_input "FAIL spare_g05 at" check_spares "$work/spare_input.odb"
else
  cannot_build spare_input
fi

# Hand-off pin order: two neighbouring pins of one edge trade places.
if [ "$level" = fcu_bank ]; then
  pins=("drain_color[1]" "drain_color[2]")
  edge=east
else
  pins=("wb_color[97]" "wb_color[98]")
  edge=south
fi
if edit_database pin_listing swap-pins "$final_db" "${pins[@]}"; then
  expect_fail pin_listing "FAIL $edge edge:" check_final "$work/pin_listing.odb"
else
  cannot_build pin_listing
fi

# Clock report: one register 120 ps later than the latest, then a port register 35 ps
# from the mean. The top's boundary balance is judged by flat timing, whose negative cases
# hold its bad copy (make flat-timing-negative).
number='[0-9]+\.[0-9]'
if line="$(grep -E "^clk +ss +registers" "$reports/6_final_clocks.txt" 2>/dev/null)"; then
  read -r low high < <(echo "$line" | sed -E 's/.*min +([0-9.]+) mean +[0-9.]+ max +([0-9.]+).*/\1 \2/')
  late="$(awk -v high="$high" 'BEGIN { printf "%.1f", high + 120 }')"
  skew="$(awk -v high="$late" -v low="$low" 'BEGIN { printf "%5.1f", high - low }')"
fi
if [ -n "${late:-}" ] && edit_clocks late_register "^(clk +ss +registers.* max +)$number( ps +skew +)$number( ps)$" "\\1$late\\2$skew\\3"; then
  expect_fail late_register "FAIL clk ss skew" check_final "$final_db" --clocks "$work/late_register.clocks.txt"
else
  [ -f "$work/late_register.build.log" ] || echo "edit: no clk ss registers line in $reports/6_final_clocks.txt" > "$work/late_register.build.log"
  cannot_build late_register
fi
if edit_clocks port_spread "^(clk +ss +port registers.*furthest from the clock's mean +)$number( ps)$" "\\1 35.0\\2"; then
  expect_fail port_spread "FAIL clk ss port registers" check_final "$final_db" --clocks "$work/port_spread.clocks.txt"
else
  cannot_build port_spread
fi

# Scan shift
# The netlist of the finished database, with the first flop that the listing names for
# chain 1 taking a constant in place of its scan input. Exactly one chain must fail, and
# the others pass. The simulation numbers chains by their scan_in ports, which matches the
# listing only when both come from the same stitching.
export SCAN_DATABASE="$final_db" SCAN_NETLIST="$work/scan_good.v"
first="$(sed -nE 's/^chain 1 \S+ [0-9]+ flops: .*here, (\S+) .*/\1/p' "$reports/scan_chains.txt" 2>/dev/null)"
if [ -n "$first" ] && openroad -no_init -no_splash -exit -threads "$threads" tests/scan/netlist.tcl > "$work/scan.build.log" 2>&1 \
    && python3 - "$work/scan_good.v" "$work/scan_bad.v" "$first" >> "$work/scan.build.log" 2>&1 <<'EOF'
import re
import sys

source, target, flop = sys.argv[1:4]
text = open(source).read()
escaped = "\\" + flop + " " if re.search(r"[^\w]", flop) else flop + " "
start = text.find(" " + escaped)
end = text.find(");", start)
cell = text[start:end]
linked = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", cell, count=1)
if start < 0 or linked == cell:
    sys.exit(f"scan: no SI link of {flop}")
open(target, "w").write(text[:start] + linked + text[end:])
print(f"scan: {flop} takes a constant on SI")
EOF
then
  expect_fail scan "FAIL chain " env NETLIST="$work/scan_bad.v" SCAN_DIR="$work/scan" THREADS="$threads" \
    bash tests/scan/run.sh "$level"
  others="$(grep -c "^FAIL chain" "$work/scan.log")"
  if [ "$others" -ne 1 ]; then
    echo "negative scan: $others chains failed, not one, so the good chains are in doubt"
    failures=$((failures + 1))
  fi
else
  [ -n "$first" ] || echo "scan: no chain 1 in $reports/scan_chains.txt" >> "$work/scan.build.log"
  cannot_build scan
fi

# Four-state reset
# fcu's simulation covers its banks, so it runs once, at the top: a copy of the sources in
# which the writeback output stage's valid flop has lost its reset.
if [ "$level" = fcu ]; then
  tree="$work/xcheck_tree"
  mkdir -p "$tree/tests"
  cp -r rtl macros "$tree/"
  cp -r tests/xcheck "$tree/tests/"
  target="$tree/rtl/top/fcu_writeback.sv"
  if [ "$(grep -c "^      out_valid <= 1'b0;$" "$target")" -eq 1 ]; then
    sed -i "/^      out_valid <= 1'b0;$/d" "$target"
    expect_fail xcheck "unknown control output" env XCHECK_DIR="$work/xcheck" bash "$tree/tests/xcheck/run.sh"
  else
    echo "xcheck: the reset of out_valid in $target was not found" > "$work/xcheck.build.log"
    cannot_build xcheck
  fi
fi

echo "negative: $failures cases failed to fail"
[ "$failures" -eq 0 ]
