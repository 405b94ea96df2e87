#!/usr/bin/env bash
# Metal fix checks, each run on good and bad copies of the 1.0 GHz top
set -uo pipefail
cd "$(dirname "$0")/../../.."

if [ $# -lt 1 ]; then
  echo "usage: bash eco/metal/tests/run.sh START_DATABASE [FOLDER [PLACED_GROUPS]]"
  exit 1
fi
start="$(realpath -m "$1")"
work="$(realpath -m "${2:-$(dirname "$start")/metal_fix_negative}")"
placed="${3:-build/fcu/reports/spares_placed.txt}"
if [ ! -f "$start" ]; then
  echo "metal fix tests: no database $start"
  exit 1
fi
spef="${start%.odb}.spef"
if [ ! -f "$spef" ]; then
  echo "metal fix tests: no parasitics $spef beside the start"
  exit 1
fi
for variable in SPARE_REACH SPARE_CLOCKS FLOW_DIR PLATFORM_DIR VT_LIST MACROS BLOCKS BLOCK_VIEWS SDC_FUNC; do
  if [ -z "${!variable:-}" ]; then
    echo "metal fix tests: $variable is not set (run through make, which exports the top's settings)"
    exit 1
  fi
done
if [ ! -f "$placed" ]; then
  echo "metal fix tests: no spare placement listing $placed"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
mapping=eco/metal/tests/spares.toml
frozen=(M6 M7 V5 V6)

openroad_python() {
  openroad -python -no_splash -exit -threads "${THREADS:-4}" "$@"
}

openroad_tcl() {
  openroad -no_init -no_splash -exit -threads "${THREADS:-4}" "$@"
}

# Database edits
# wire: a 2 um segment on a layer, added to the first routed signal net.
# via-move: one power grid via on a cut layer, moved by one manufacturing grid step.
# fill: a 1 um square of fill on a layer.
# spare-to-logic: a spare input moved from its tie to the data net of the nearest register.
# move-inst: a spare moved by one placement site.
cat > "$work/edit.py" <<'EOF'
import sys

import odb

action, source, target = sys.argv[1:4]
values = sys.argv[4:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()


def find_layer(name):
    layer = tech.findLayer(name)
    if layer is None:
        sys.exit(f"edit: no layer {name}")
    return layer


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"edit: no instance {name}")
    return inst


def reconnect(inst, pin, name):
    # Spares, their tie nets and the port buffers are do-not-touch, which ODB enforces on
    # disconnect (ODB-0372), so the flags are lifted around the move.
    iterm = inst.findITerm(pin)
    if iterm is None:
        sys.exit(f"edit: {inst.getName()} has no pin {pin}")
    net = block.findNet(name) or odb.dbNet_create(block, name)
    old = iterm.getNet()
    held = [item for item in (inst, old, net) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    for item in held:
        item.setDoNotTouch(True)
    print(f"edit: {inst.getName()}/{pin} from {old.getName() if old else 'nothing'} to {name}")


if action == "wire":
    layer = find_layer(values[0])
    for net in block.getNets():
        if net.getWire() is not None and not net.isSpecial():
            break
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.POINT:
        pass
    x, y = decoder.getPoint()
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 2 * dbu, y)
    encoder.end()
    print(f"edit: {net.getName()} gains a {layer.getName()} segment from {x} {y}")
elif action == "via-move":
    cut = find_layer(values[0])
    step = tech.getManufacturingGrid() or 1
    for net in block.getNets():
        boxes = [box for swire in net.getSWires() for box in swire.getWires() if box.isVia()
                 and any(shape.getTechLayer() == cut for shape in (box.getBlockVia() or box.getTechVia()).getBoxes())]
        if boxes:
            break
    else:
        sys.exit(f"edit: no special via on {cut.getName()}")
    box = boxes[0]
    swire, via, shape_type = box.getSWire(), box.getBlockVia() or box.getTechVia(), box.getWireShapeType()
    x, y = box.getViaXY()
    odb.dbSBox_destroy(box)
    odb.dbSBox_create(swire, via, x + step, y, shape_type)
    print(f"edit: {net.getName()} via {via.getName()} at {x} {y} moved by {step}")
elif action == "fill":
    layer = find_layer(values[0])
    die = block.getDieArea()
    x, y = (die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2
    odb.dbFill_create(block, False, 0, layer, x, y, x + dbu, y + dbu)
    print(f"edit: fill on {layer.getName()} at {x} {y}")
elif action == "spare-to-logic":
    inst = find_inst(values[0])
    x, y = inst.getLocation()
    registers = [other for other in block.getInsts() if other.getMaster().getName().startswith("SDFH")
                 and not other.getName().startswith("spare_") and other.findITerm("D").getNet() is not None]
    nearest = min(registers, key=lambda other: abs(other.getLocation()[0] - x) + abs(other.getLocation()[1] - y))
    reconnect(inst, values[1], nearest.findITerm("D").getNet().getName())
elif action == "move-inst":
    inst = find_inst(values[0])
    site = block.getRows()[0].getSite().getWidth()
    status = inst.getPlacementStatus()
    x, y = inst.getLocation()
    inst.setDoNotTouch(False)
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + site, y)
    inst.setPlacementStatus(status)
    inst.setDoNotTouch(True)
    print(f"edit: {inst.getName()} moved by {site}")
else:
    sys.exit(f"edit: no action {action}")

odb.write_db(database, target)
EOF

failures=0

edit_database() {
  local name="$1" action="$2" source="$3"
  shift 3
  openroad_python "$work/edit.py" "$action" "$source" "$work/$name.odb" "$@" > "$work/$name.build.log" 2>&1 \
    && [ -s "$work/$name.odb" ]
}

cannot_build() {
  echo "metal fix $1: the bad input could not be built (see $work/$1.build.log)"
  tail -3 "$work/$1.build.log"
  failures=$((failures + 1))
}

expect_pass() {
  local name="$1" log="$work/$1.log" began=$SECONDS
  shift
  if "$@" > "$log" 2>&1; then
    echo "metal fix $name: passed as expected ($((SECONDS - began)) s)"
  else
    echo "metal fix $name: FAILED ON A GOOD INPUT (see $log)"
    grep -m5 "^FAIL" "$log"
    failures=$((failures + 1))
  fi
}

# The check must exit non-zero, without a crash, and print a line that starts with the
# expected text.
expect_fail() {
  local name="$1" expected="$2" log="$work/$1.log" began=$SECONDS
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  local line
  line="$(grep -m1 -F -- "$expected" "$log")"
  if [ "$status" -eq 0 ]; then
    echo "metal fix $name: PASSED ON A BAD INPUT"
    failures=$((failures + 1))
  elif grep -q "^Traceback" "$log"; then
    echo "metal fix $name: failed, but by a crash (see $log)"
    failures=$((failures + 1))
  elif [ -z "$line" ]; then
    echo "metal fix $name: failed, but without the line '$expected' (see $log)"
    grep -m3 "^FAIL\|rror" "$log"
    failures=$((failures + 1))
  else
    echo "metal fix $name: failed as expected ($((SECONDS - began)) s): $line"
  fi
}

compare_layers() {
  openroad_python eco/metal/compare_layers.py "$@"
}

check_spares() {
  openroad_python flow/scripts/check_spares.py "$1" --placed "$placed" --start "$start" "${@:2}"
}

# Layer comparison
# The start against itself, then a segment on M3 that is allowed, then one new or moved
# shape on each kind of frozen wiring.
expect_pass layers_same compare_layers "$start" "$start" --frozen "${frozen[@]}" --report "$work/layers_same.txt"
if edit_database layers_m3 wire "$start" M3; then
  expect_pass layers_m3 compare_layers "$start" "$work/layers_m3.odb" --frozen "${frozen[@]}"
  if ! awk '$1 == "M3" && $4 == 1 && $5 == 0 { found = 1 } END { exit !found }' "$work/layers_m3.log"; then
    echo "metal fix layers_m3: the table does not show the one added M3 shape (see $work/layers_m3.log)"
    failures=$((failures + 1))
  fi
else
  cannot_build layers_m3
fi
if edit_database layers_m6 wire "$start" M6; then
  expect_fail layers_m6 "FAIL frozen layer M6" compare_layers "$start" "$work/layers_m6.odb" --frozen "${frozen[@]}"
else
  cannot_build layers_m6
fi
if edit_database layers_v5 via-move "$start" V5; then
  expect_fail layers_v5 "FAIL frozen layer V5" compare_layers "$start" "$work/layers_v5.odb" --frozen "${frozen[@]}"
else
  cannot_build layers_v5
fi
if edit_database layers_fill fill "$start" M7; then
  expect_fail layers_fill "FAIL frozen layer M7" compare_layers "$start" "$work/layers_fill.odb" --frozen "${frozen[@]}"
else
  cannot_build layers_fill
fi
expect_fail layers_name "FAIL frozen layer M10 is not" compare_layers "$start" "$start" --frozen M6 M10
expect_fail layers_missing "FAIL cannot read" compare_layers "$start" "$work/missing.odb" --frozen "${frozen[@]}"

# Spare check
# A copy that connect.py wires as the test mapping says passes with the mapping and fails
# without it. Then a mapping that names one spare more, a copy with one spare more
# reconnected, a mapping with one net wrong, and a copy with one spare moved.
fixed="$work/spares_fixed.odb"
fixed_nets="$work/spares_fixed_nets.txt"
connected=0
if openroad_python eco/metal/connect.py "$start" "$mapping" "$fixed" --new-nets fix_test_ --nets "$fixed_nets" \
    --def "$work/spares_fixed.def" > "$work/spares_fixed.build.log" 2>&1 && [ -s "$fixed" ]; then
  connected=1
  expect_pass spares_fixed check_spares "$fixed" --mapping "$mapping" --report "$work/spares_fixed.txt"
  expect_fail spares_plain "FAIL spare_g05 at" openroad_python flow/scripts/check_spares.py "$fixed" --placed "$placed"

  cp "$mapping" "$work/spares_unused.toml"
  cat >> "$work/spares_unused.toml" <<'EOF'

[[spare]]
instance = "spare_g05_nor2_0"
function = "named, but left on its tie"
pins = { A = "_03627_" }
EOF
  expect_fail spares_unused \
    "FAIL spare_g05_nor2_0 is named by the mapping, but the database leaves it as in the start" \
    check_spares "$fixed" --mapping "$work/spares_unused.toml"

  if edit_database spares_extra spare-to-logic "$fixed" spare_g07_nand2_1 A; then
    expect_fail spares_extra "FAIL spare_g07_nand2_1 is reconnected, but the mapping does not name it" \
      check_spares "$work/spares_extra.odb" --mapping "$mapping"
    if ! grep -q "^FAIL spare_g07 at .*nand2_1/A is on" "$work/spares_extra.log"; then
      echo "metal fix spares_extra: the group check let spare_g07_nand2_1's input on logic pass"
      failures=$((failures + 1))
    fi
  else
    cannot_build spares_extra
  fi

  sed 's/^pins = { A = "fix_test_nand", Y = "fix_test_out" }$/pins = { A = "_03627_", Y = "fix_test_out" }/' \
    "$mapping" > "$work/spares_net.toml"
  if cmp -s "$mapping" "$work/spares_net.toml"; then
    echo "metal fix spares_net: the inverter's line was not found in $mapping" > "$work/spares_net.build.log"
    cannot_build spares_net
  else
    expect_fail spares_net "FAIL spare_g05_inv_0 connected as mapped" \
      check_spares "$fixed" --mapping "$work/spares_net.toml"
  fi

  if edit_database spares_moved move-inst "$fixed" spare_g09_buf_0; then
    expect_fail spares_moved "FAIL spare_g09_buf_0 was" check_spares "$work/spares_moved.odb" --mapping "$mapping"
  else
    cannot_build spares_moved
  fi
else
  cannot_build spares_fixed
fi

# Route check
# The start with the test mapping's nets must pass, so that the connected copy fails on
# its own shorts: it keeps the start's wires on every moved pin.
route_check() {
  FIX_DB="$1" FIX_NETS="$fixed_nets" FIX_REPORT="$2" openroad_tcl eco/metal/route_check.tcl
}
if [ "$connected" -eq 1 ] && [ -s "$fixed_nets" ]; then
  expect_pass route_start route_check "$start" "$work/route_start.rpt"
  expect_fail route_unrouted "fix_route_check: FAIL markers touch the fix's nets" \
    route_check "$fixed" "$work/route_unrouted.rpt"
else
  echo "metal fix route_unrouted: no connected copy or net listing from connect.py" > "$work/route_unrouted.build.log"
  cannot_build route_unrouted
fi

# New paths
# The test mapping's paths, looked for on the start, which has none of them
new_paths() {
  FIX_CORNER=SS FIX_DB="$start" FIX_SPEF="$spef" FIX_PATHS=eco/metal/tests/paths.tcl \
    openroad_tcl eco/metal/new_paths.tcl
}
expect_fail paths_start "FAIL SS test NAND to test register: no path" new_paths

echo "metal fix tests: $failures cases went wrong"
[ "$failures" -eq 0 ]
