# Spare cell groups of a finished level: present, fixed, unused or mapped by a metal fix, and near every register
import argparse
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_stitch import port_of  # noqa: E402
from spares import FIRST_ROW, PREFIX, SECOND_ROW  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--placed", help="groups as placed (default: BUILD_DIR/reports/spares_placed.txt)")
parser.add_argument("--report", help="group listing to write")
parser.add_argument("--start", help="database before a metal fix, for the spares' connections")
parser.add_argument("--mapping", help="spares that the metal fix uses, with their new connections (TOML)")
arguments = parser.parse_args()
if bool(arguments.start) != bool(arguments.mapping):
    parser.error("--start and --mapping go together")

# Reach of a group
# The farthest register from the nearest group of its own clock, Manhattan, measured from
# the register's centre to the group's. Half a grid cell each way plus the group's
# displacement from the cell's centre.
max_reach = float(os.environ["SPARE_REACH"])
clock_ports = os.environ["SPARE_CLOCKS"].split()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def check(condition, message):
    print(f"{'pass' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def through_buffers(net):
    # Every input pin and output port that the net reaches through buffers and inverters
    reached = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        reached.extend(("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) and not inst.getName().startswith(PREFIX):
                stack.append(inst.findITerm("Y").getNet())
            else:
                reached.append((inst.getName(), iterm.getMTerm().getName()))
    return reached


def clock_root(iterm):
    # The clock port above a flop's clock pin, and whether a clock gate stands between
    net = iterm.getNet()
    gated = False
    while net is not None:
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], gated
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None, gated
        cell = drivers[0].getInst()
        if cell.getMaster().getName().startswith("ICG"):
            gated = True
            net = cell.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV)", cell.getMaster().getName()):
            net = cell.findITerm("A").getNet()
        else:
            return None, gated
    return None, gated


def bare(name):
    return None if name is None else name.replace("\\", "")


def find_inst(block, name):
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def spare_state(block):
    # Master, place and signal pins' nets of every spare
    state = {}
    for inst in block.getInsts():
        if not inst.getName().startswith(PREFIX):
            continue
        pins = {iterm.getMTerm().getName(): bare(iterm.getNet().getName() if iterm.getNet() else None)
                for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")}
        state[inst.getName()] = ((inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                  inst.getPlacementStatus()), pins)
    return state


def read_mapping(path):
    try:
        with open(path, "rb") as file:
            mapping = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        check(False, f"cannot read the mapping: {error}")
        return [], []
    spares = mapping.get("spare", [])
    pins = mapping.get("pin", [])
    for key in sorted(set(mapping) - {"spare", "pin"}):
        check(False, f"mapping {path}: unknown table {key}")
    good_spares = []
    for entry in spares:
        if not (isinstance(entry.get("instance"), str) and isinstance(entry.get("function"), str)
                and isinstance(entry.get("pins"), dict) and entry["pins"]
                and all(isinstance(net, str) for net in entry["pins"].values())):
            check(False, f"mapping: a [[spare]] needs instance, function and pins with net names: {entry}")
        else:
            good_spares.append(entry)
    good_pins = []
    for entry in pins:
        if not all(isinstance(entry.get(key), str) for key in ("instance", "pin", "net", "reason")):
            check(False, f"mapping: a [[pin]] needs instance, pin, net and reason: {entry}")
        else:
            good_pins.append(entry)
    names = [entry["instance"] for entry in good_spares]
    for name in sorted({name for name in names if names.count(name) > 1}):
        check(False, f"mapping names {name} more than once")
    check(spares or pins, f"mapping {path}: {len(spares)} spares and {len(pins)} other pins")
    return good_spares, good_pins


# Spares of a metal fix
# A spare is used when any of its signal pins is on another net than in the start. The
# used spares must be exactly the mapping's, connected as it says, and every spare must
# keep its master and place.
mapped = set()
used_listing = []
if arguments.mapping:
    spare_entries, pin_entries = read_mapping(arguments.mapping)
    mapped = {entry["instance"] for entry in spare_entries}
    start_block = None
    if os.path.isfile(arguments.start):
        start_database = odb.dbDatabase.create()
        odb.read_db(start_database, arguments.start)
        if start_database.getChip() is not None:
            start_block = start_database.getChip().getBlock()
    check(start_block is not None, f"start database {arguments.start}")
    before = spare_state(start_block) if start_block is not None else {}
    after = spare_state(block)
    check(before, f"{len(before)} spares in the start, {len(after)} in the database")

    for name in sorted(set(before) - set(after)):
        check(False, f"{name} of the start is missing")
    for name in sorted(set(after) - set(before)):
        check(False, f"{name} is not in the start")
    common = sorted(set(before) & set(after))
    moved = [name for name in common if before[name][0] != after[name][0]]
    for name in moved:
        check(False, f"{name} was {' '.join(map(str, before[name][0]))}, "
                     f"is {' '.join(map(str, after[name][0]))}")
    if not moved:
        check(True, f"{len(common)} spares keep their master, place, orientation and status")

    def changes(name):
        return [f"{pin} {before[name][1].get(pin)} -> {net}" for pin, net in sorted(after[name][1].items())
                if before[name][1].get(pin) != net]

    used = {name for name in common if before[name][1] != after[name][1]}
    unnamed = sorted(used - mapped)
    unused = sorted(mapped - used)
    for name in unnamed:
        check(False, f"{name} is reconnected, but the mapping does not name it: {changes(name)}")
    for name in unused:
        if name in after:
            check(False, f"{name} is named by the mapping, but the database leaves it as in the start")
        else:
            check(False, f"{name} is named by the mapping, but is not a spare of the database")
    if not unnamed and not unused:
        check(True, f"used spares are exactly the mapping's {len(mapped)}")

    # Connections of the used spares
    for entry in spare_entries:
        name = entry["instance"]
        if name not in after or name not in before:
            continue
        faults = []
        pins = after[name][1]
        for pin, net in sorted(entry["pins"].items()):
            if pin not in pins:
                faults.append(f"has no pin {pin}")
            elif pins[pin] != bare(net):
                faults.append(f"{pin} is on {pins[pin]}, not {net}")
        for pin in sorted(set(pins) - set(entry["pins"])):
            if pins[pin] != before[name][1].get(pin):
                faults.append(f"{pin} moved from {before[name][1].get(pin)} to {pins[pin]} unnamed")
        check(not faults, f"{name} connected as mapped {faults}")
        used_listing.append(f"{name:<20} {after[name][0][0]:<22} {entry['function']}")
        for pin in sorted(pins):
            old, new = before[name][1].get(pin) or "unconnected", pins[pin] or "unconnected"
            used_listing.append(f"    {pin:<4} {old:<28} -> {new}")

    # Pins of other cells
    for entry in pin_entries:
        name, pin, net = entry["instance"], entry["pin"], entry["net"]
        inst = find_inst(block, name)
        start_inst = find_inst(start_block, name) if start_block is not None else None
        if inst is None or start_inst is None:
            check(False, f"{name}/{pin}: no such instance in both databases")
            continue
        if inst.getName().startswith(PREFIX):
            check(False, f"{name}/{pin}: a spare belongs under [[spare]]")
            continue
        iterm = inst.findITerm(pin)
        start_iterm = start_inst.findITerm(pin)
        if iterm is None or start_iterm is None:
            check(False, f"{name}/{pin}: no such pin")
            continue
        old = bare(start_iterm.getNet().getName() if start_iterm.getNet() else None)
        new = bare(iterm.getNet().getName() if iterm.getNet() else None)
        check(new == bare(net) and old != bare(net), f"{name}/{pin} on {new}, was {old}, mapped to {net}")
        used_listing.append(f"{name}/{pin}  {old} -> {new}  ({entry['reason']})")

    print("used spare           master                 function")
    print("\n".join(used_listing))
    kinds = {}
    for name in sorted(used):
        kind = re.sub(rf"^{PREFIX}g\d+_", "", name)
        kinds[kind] = kinds.get(kind, 0) + 1
    mix = ", ".join(f"{kind} {count}" for kind, count in kinds.items()) or "none"
    print(f"note: {len(used)} of {len(after)} spare cells used ({mix}), {len(after) - len(used)} left")

# Groups
expected = {kind: name for kind, name in FIRST_ROW + SECOND_ROW}
groups = {}
for inst in block.getInsts():
    match = re.fullmatch(rf"{PREFIX}(g\d+)_(\w+)", inst.getName())
    if match:
        groups.setdefault(match.group(1), {})[match.group(2)] = inst
    elif inst.getName().startswith(PREFIX):
        check(False, f"{inst.getName()} carries the spare prefix outside a group")
# Groups as placed
# Every group that the spare stage placed must still stand where it was put.
placed_path = arguments.placed or os.path.join(os.environ.get("BUILD_DIR", ""), "reports", "spares_placed.txt")
placed = {}
try:
    for line in open(placed_path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].startswith(PREFIX):
            check(False, f"cannot read '{line.strip()}' in {placed_path}")
            continue
        placed[fields[0][len(PREFIX):]] = (float(fields[1]), float(fields[2]), fields[3])
except OSError as error:
    check(False, f"cannot read the placed groups: {error}")
check(len(placed) > 0, f"{len(placed)} groups placed, {len(groups)} found")
for group in sorted(set(placed) - set(groups)):
    check(False, f"{PREFIX}{group} is missing")
for group in sorted(set(groups) - set(placed)):
    check(False, f"{PREFIX}{group} was not placed by the spare stage")

listing = []
group_clocks = {}
for group in sorted(groups):
    cells = groups[group]
    faults = []
    missing = sorted(set(expected) - set(cells))
    extra = sorted(set(cells) - set(expected))
    if missing:
        faults.append(f"lacks {', '.join(missing)}")
    if extra:
        faults.append(f"has extra {', '.join(extra)}")
    ties = {}
    for kind in ("tielo", "tiehi"):
        if kind in cells:
            output = cells[kind].findITerm("L" if kind == "tielo" else "H")
            ties[kind] = output.getNet()
    clocks = set()
    for kind, inst in sorted(cells.items()):
        master = inst.getMaster().getName()
        if kind in expected and not master.startswith(expected[kind] + "_"):
            faults.append(f"{kind} is {master}")
        if not inst.isFixed():
            faults.append(f"{kind} is {inst.getPlacementStatus()}, not fixed")
        if not inst.isDoNotTouch():
            faults.append(f"{kind} is not do-not-touch")
        if kind.startswith("tie"):
            net = ties.get(kind)
            loads = [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            strangers = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in loads
                         if not iterm.getInst().getName().startswith(f"{PREFIX}{group}_")]
            if net is None or net.getBTerms() or strangers:
                faults.append(f"{kind} drives {strangers or 'a port or nothing'}")
            continue
        tie_net = ties.get("tielo")
        if kind.startswith("flop"):
            data = inst.findITerm("D").getNet()
            if inst.getName() not in mapped and (data is None or data != tie_net):
                faults.append(f"{kind} D is on {data.getName() if data else 'nothing'}")
            enable = inst.findITerm("SE").getNet()
            if enable is None or ("scan_en" not in [b.getName() for b in enable.getBTerms()]
                                  and port_of(inst.findITerm("SE")) != "scan_en"):
                faults.append(f"{kind} SE is not on scan_en")
            root, gated = clock_root(inst.findITerm("CLK"))
            if root not in clock_ports or gated:
                faults.append(f"{kind} clock is {root}{', gated' if gated else ''}")
            clocks.add(root)
            loads = through_buffers(inst.findITerm("QN").getNet())
            others = [load for load in loads if load[1] != "SI" and not load[1].startswith("scan_out")]
            if others and inst.getName() not in mapped:
                faults.append(f"{kind} QN reaches {others[:3]}")
            continue
        if inst.getName() in mapped:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal():
                row_tie = ties.get("tielo" if kind in dict(FIRST_ROW) else "tiehi")
                if net is None or net != row_tie:
                    faults.append(f"{kind}/{iterm.getMTerm().getName()} is on {net.getName() if net else 'nothing'}")
            elif iterm.isOutputSignal() and net is not None:
                others = [other for other in net.getITerms() if other != iterm]
                if others or net.getBTerms():
                    faults.append(f"{kind}/{iterm.getMTerm().getName()} drives {net.getName()}")
    if "flop_0" in cells:
        x, y = center(cells["flop_0"])
    else:
        x, y = center(next(iter(cells.values())))
    clock = "/".join(sorted(str(clock) for clock in clocks)) or "none"
    if group in placed:
        origin_x = min(inst.getLocation()[0] for inst in cells.values()) / dbu
        origin_y = min(inst.getLocation()[1] for inst in cells.values()) / dbu
        place_x, place_y, place_clock = placed[group]
        if abs(origin_x - place_x) > 0.001 or abs(origin_y - place_y) > 0.001:
            faults.append(f"moved from {place_x:.3f} {place_y:.3f} to {origin_x:.3f} {origin_y:.3f}")
        if clock != place_clock:
            faults.append(f"placed on {place_clock}")
    group_clocks[group] = (clock, x, y)
    check(not faults, f"{PREFIX}{group} at {x:.1f} {y:.1f} um on {clock}, {len(cells)} cells {faults}")
    boxes = [inst.getBBox() for inst in cells.values()]
    width = (max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes)) / dbu
    height = (max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)) / dbu
    mix = "as listed" if not missing and not extra else f"lacks {missing}, extra {extra}"
    listing.append(f"{PREFIX}{group}  {x:7.1f} {y:7.1f}  {clock:5} {len(cells):5d}  {width:4.2f} x {height:4.2f}  {mix}")

# Reach
registers = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith(PREFIX)]
check(len(registers) > 0, f"{len(registers)} registers")
farthest = {}
for inst in registers:
    clock, _ = clock_root(inst.findITerm("CLK"))
    x, y = center(inst)
    own = [abs(x - gx) + abs(y - gy) for gclock, gx, gy in group_clocks.values() if gclock == clock]
    anywhere = [abs(x - gx) + abs(y - gy) for _, gx, gy in group_clocks.values()]
    entry = farthest.setdefault(clock, {"own": (0.0, None), "any": (0.0, None), "count": 0})
    entry["count"] += 1
    distance = min(own) if own else float("inf")
    if distance >= entry["own"][0]:
        entry["own"] = (distance, inst.getName())
    distance = min(anywhere) if anywhere else float("inf")
    if distance >= entry["any"][0]:
        entry["any"] = (distance, inst.getName())
for clock in sorted(farthest, key=str):
    entry = farthest[clock]
    distance, name = entry["own"]
    check(clock in clock_ports and distance <= max_reach,
          f"{clock}: farthest of {entry['count']} registers from a group on its clock {distance:.1f} um "
          f"({name}), at most {max_reach:.0f}")
    print(f"note: {clock}: farthest from any group {entry['any'][0]:.1f} um ({entry['any'][1]})")

count = sum(len(cells) for cells in groups.values())
print(f"note: {len(groups)} groups, {count} spare cells")
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write(f"# Generated by flow/scripts/check_spares.py from {os.path.basename(arguments.database)}; "
                     "do not edit.\n")
        report.write(f"{os.environ.get('LEVEL', '')}: {len(groups)} spare groups, {count} cells\n")
        report.write("mix of each group: " + ", ".join(f"{kind} {name}" for kind, name in expected.items()) + "\n")
        for clock in sorted(farthest, key=str):
            report.write(f"{clock}: farthest register from a group on its clock "
                         f"{farthest[clock]['own'][0]:.1f} um, at most {max_reach:.0f}\n")
        report.write("group        x um    y um  clock cells  um x um      mix\n")
        report.write("\n".join(listing) + "\n")
        if arguments.mapping:
            report.write(f"used spares after {os.path.basename(arguments.start)}, as {arguments.mapping} maps them\n")
            report.write("\n".join(used_listing) + "\n")

print(f"check_spares: {len(failures)} failures")
sys.exit(1 if failures else 0)
