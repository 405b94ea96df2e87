#!/usr/bin/env bash
# ECO checks, each run once on a good and once on a bad copy of a real database
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 1 ]; then
  echo "usage: bash eco/tests/run.sh DATABASE [FOLDER]"
  exit 1
fi
database="$1"
work="$(realpath -m "${2:-$(dirname "$database")/eco_negative}")"
if [ ! -f "$database" ]; then
  echo "eco negative: no database $database"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

openroad_python() {
  openroad -python -no_splash -exit -threads "${THREADS:-4}" "$@"
}

# Bad copies
# changes: 4% of the standard cells swap to their SLVT twin, over the 3% budget.
# grid: one power stripe moves by one manufacturing grid step.
cat > "$work/edit.py" <<'EOF'
import re
import sys

import odb

action, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

if action == "changes":
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and not inst.getMaster().isBlock()]
    wanted = int(0.04 * len(cells)) + 1
    swapped = 0
    for inst in cells:
        twin = database.findMaster(re.sub(r"_(L|R)$", "_SL", inst.getMaster().getName()))
        if twin is not None and twin.getName() != inst.getMaster().getName():
            inst.swapMaster(twin)
            swapped += 1
            if swapped == wanted:
                break
    if swapped < wanted:
        sys.exit(f"edit: only {swapped} of {wanted} cells have an SLVT twin")
    print(f"edit: {swapped} of {len(cells)} cells to SLVT")
elif action == "grid":
    for net in block.getNets():
        if not net.isSpecial():
            continue
        stripes = [box for swire in net.getSWires() for box in swire.getWires()
                   if not box.isVia() and box.getWireShapeType() == "STRIPE"]
        if stripes:
            box = stripes[0]
            layer, x0, y0, x1, y1 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
            swire = box.getSWire()
            odb.dbSBox_destroy(box)
            odb.dbSBox_create(swire, layer, x0 + 1, y0, x1 + 1, y1, "STRIPE")
            print(f"edit: {net.getName()} stripe on {layer.getName()} at x {x0} moved by 1")
            break
    else:
        sys.exit("edit: no power stripe")
else:
    sys.exit(f"edit: no action {action}")

odb.write_db(database, target)
EOF

failures=0

# The check passes on its own input and must fail on the bad copy with the expected line.
check_case() {
  local name="$1" action="$2" expected="$3" script="$4"
  if ! openroad_python "$script" "$database" "$database" > "$work/${name}_good.log" 2>&1; then
    echo "eco negative $name: fails on the unchanged database (see $work/${name}_good.log)"
    failures=$((failures + 1))
    return
  fi
  if ! openroad_python "$work/edit.py" "$action" "$database" "$work/$name.odb" > "$work/$name.build.log" 2>&1 \
      || [ ! -s "$work/$name.odb" ]; then
    echo "eco negative $name: the bad input could not be built (see $work/$name.build.log)"
    failures=$((failures + 1))
    return
  fi
  openroad_python "$script" "$database" "$work/$name.odb" > "$work/$name.log" 2>&1
  local status=$?
  local line
  line="$(grep -m1 -F -- "$expected" "$work/$name.log")"
  if [ "$status" -eq 0 ]; then
    echo "eco negative $name: PASSED ON A BAD INPUT"
    failures=$((failures + 1))
  elif [ -z "$line" ]; then
    echo "eco negative $name: failed, but without the line '$expected' (see $work/$name.log)"
    failures=$((failures + 1))
  else
    echo "eco negative $name: failed as expected ($line)"
  fi
}

check_case changes changes "FAIL change count" eco/count_changes.py
check_case grid grid "FAIL power grid" eco/check_grid.py

echo "eco negative: $failures cases failed to fail"
[ "$failures" -eq 0 ]
