# Targets of a finished level that sign-off does not measure
import argparse
import os
import re
import subprocess
import sys
import tomllib

from openroad import Design, Tech

# Limits
# SLVT share, the specification's, counted over logic cells. Fill and tap cells are left
# out: their number follows the free area rather than the logic, and they come in one
# flavour, so counting them would let a large empty core hide SLVT logic.
max_slvt_share = 35.0

# Final utilization of the rows. The bank starts at 52% of its core with the macros, about
# 42% of its rows, and scan, the tree, repair and hold buffers fill them from there. We
# hold every finished level to 70% of its rows, the bank's placement density, because the
# ECO rounds resize and add cells (up to 3% of the instances) in place and detailed routing
# on M2 and M3 needs the free sites around them.
max_utilization = 70.0

# Port registers around the clock's mean arrival, the specification's bound, since port
# budgets count from that mean. Sign-off's clocks check allows 5% of the period on ASAP7
# (52 ps at 960 MHz), so this one is ours.
max_port_spread = 30.0

# Skew at the registers, at most a tenth of the clock's period at every corner. Skew is in
# every path's slack already, so this bound guards the tree itself: a larger spread means a
# branch the builder failed to balance, and it costs hold buffers at FF.
max_skew_share = 0.10

# Insertion delay to the latest register. With 5% derate each way, launch and capture clock
# paths that part at the root differ by up to a tenth of it, and 500 ps keeps that cost at
# 50 ps, under 5% of the core period.
max_insertion = 500.0

corners = ("ss", "ff")

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--clocks", help="clock report of the database (default: BUILD_DIR/reports/6_final_clocks.txt)")
parser.add_argument("--pins", help="hand-off pin listing (default: BUILD_DIR/reports/pins.txt)")
parser.add_argument("--block-views", help="folder of the blocks' timing views (default: BLOCK_VIEWS)")
arguments = parser.parse_args()

level = os.environ["LEVEL"]
build_dir = os.environ.get("BUILD_DIR", f"build/{level}")
clocks_path = arguments.clocks or os.path.join(build_dir, "reports", "6_final_clocks.txt")
pins_path = arguments.pins or os.path.join(build_dir, "reports", "pins.txt")
block_names = os.environ.get("BLOCKS", "").split()
block_views = arguments.block_views or os.environ.get("BLOCK_VIEWS", "")

limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
failures = []


def check(condition, message):
    print(f"{'pass' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def read_input(path, what):
    if not os.path.isfile(path):
        check(False, f"{what} {path} exists")
        return None
    return open(path).read().splitlines()


tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
insts = list(block.getInsts())


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Cell classes
def physical(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or master.getName().startswith(("FILLER", "TAPCELL", "DECAP"))


def filler(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith("FILLER")


macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# Vt mix
flavours = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
counts = {"logic": {}, "all": {}}
unknown = set()
for inst in cells:
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
    if match is None:
        unknown.add(inst.getMaster().getName())
        continue
    flavour = flavours[match.group(1)]
    counts["all"][flavour] = counts["all"].get(flavour, 0) + 1
    if not physical(inst.getMaster()):
        counts["logic"][flavour] = counts["logic"].get(flavour, 0) + 1
check(not unknown, f"every standard cell has a Vt flavour {sorted(unknown)[:5]}")

logic_total = sum(counts["logic"].values())
all_total = sum(counts["all"].values())
logic_share = 100 * counts["logic"].get("SLVT", 0) / logic_total if logic_total else 100.0
all_share = 100 * counts["all"].get("SLVT", 0) / all_total if all_total else 100.0
mix = ", ".join(f"{flavour} {counts['logic'].get(flavour, 0)}" for flavour in ("LVT", "RVT", "SLVT"))
check(logic_total > 0 and logic_share <= max_slvt_share,
      f"SLVT share {logic_share:.1f}% of {logic_total} logic cells ({mix}), at most {max_slvt_share:.0f}%")
print(f"note: SLVT share {all_share:.1f}% of all {all_total} standard cells, fill and taps included")

# Utilization
rows_area = sum(row.getBBox().area() for row in block.getRows()) / dbu / dbu
cell_area = sum(area(inst.getMaster()) for inst in cells if not filler(inst.getMaster()))
macro_area = sum(area(inst.getMaster()) for inst in macros)
core = block.getCoreArea()
core_area = core.area() / dbu / dbu
utilization = 100 * cell_area / rows_area if rows_area else 100.0
check(utilization <= max_utilization,
      f"final utilization {utilization:.1f}% of the rows ({cell_area:.0f} of {rows_area:.0f} um2, fill left out), at most {max_utilization:.0f}%")
if not block_names:
    print(f"note: {100 * (cell_area + macro_area) / core_area:.1f}% of the core with the macros, "
          f"against the start target of {os.environ['CORE_UTILIZATION']}%")

# Floorplan, channels and port order
# check_floorplan.py reads its database and exits at module level, so it runs here as its
# own process on the final database, and its lines are passed on.
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")
floorplan = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", "1", script, arguments.database],
                           capture_output=True, text=True)
summary = None
for line in floorplan.stdout.splitlines():
    if line.startswith(("pass ", "FAIL ", "note:")):
        print(line)
    match = re.fullmatch(r"check_floorplan: (\d+) failures", line)
    if match:
        summary = int(match.group(1))
if summary is None:
    print("\n".join(floorplan.stderr.splitlines()[-5:]))
check(floorplan.returncode == 0 and summary == 0,
      f"floorplan, channels and port order on the final database (check_floorplan.py: {summary} failures)")


# Hand-off pin order
# Every signal pin must still stand where the pin step put it and listed it for hand-off,
# which fixes the order along each edge, bit by bit. The listings give the pin's center
# along its edge, and the bank's gives the edge itself across it, so only the edge, the
# layer and the position along the edge are compared.
def edge_of(x, y):
    distances = {"west": x - die.xMin() / dbu, "east": die.xMax() / dbu - x,
                 "south": y - die.yMin() / dbu, "north": die.yMax() / dbu - y}
    return min(distances, key=distances.get)


listing = read_input(pins_path, "pin listing")
if listing is not None:
    listed = {}
    for number, line in enumerate(listing, 1):
        fields = line.split()
        if len(fields) != 5 or not re.fullmatch(r"-?\d+\.\d{3}", fields[3]) or not re.fullmatch(r"-?\d+\.\d{3}", fields[4]):
            check(False, f"{pins_path}:{number} parsed ({line.strip()})")
            continue
        listed[fields[0]] = (fields[2], fields[3], fields[4])

    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            placed[bterm.getName()] = (bpin.getBoxes()[0].getTechLayer().getName(),
                                       f"{(box.xMin() + box.xMax()) / 2 / dbu:.3f}", f"{(box.yMin() + box.yMax()) / 2 / dbu:.3f}")
    unlisted = sorted(set(placed) - set(listed))
    check(not unlisted, f"every pin of the database in the listing {unlisted[:5]}")

    def on_edge(layer, x, y):
        edge = edge_of(float(x), float(y))
        return edge, layer, x if edge in ("south", "north") else y

    edges = {}
    for name, place in listed.items():
        edges.setdefault(on_edge(*place)[0], []).append(name)
    for edge in ("south", "west", "north", "east"):
        if edge not in edges:
            continue
        names = sorted(edges[edge], key=lambda name: float(on_edge(*listed[name])[2]))
        moved = [name for name in names if name not in placed or on_edge(*placed[name]) != on_edge(*listed[name])]
        first = ""
        if moved:
            found = " ".join(on_edge(*placed[moved[0]])) if moved[0] in placed else "no pin"
            first = f"({len(moved)} moved, {moved[0]} listed {' '.join(on_edge(*listed[moved[0]]))}, found {found})"
        check(not moved, f"{edge} edge: {len(names)} pins in the listed order and places, {names[0]} to {names[-1]} {first}")

# Clock report
patterns = {
    "registers": r"(\S+)\s+(\S+)\s+registers\s+(\d+)\s+insertion min\s+(-?[\d.]+) mean\s+(-?[\d.]+) max\s+(-?[\d.]+) ps\s+skew\s+(-?[\d.]+) ps",
    "ports": r"(\S+)\s+(\S+)\s+port registers\s+(\d+)\s+mean\s+(-?[\d.]+) ps\s+furthest from the clock's mean\s+(-?[\d.]+) ps",
    "boundary": r"(\S+)\s+(\S+)\s+boundary registers of (\S+)\s+(\d+)\s+mean\s+(-?[\d.]+) min\s+(-?[\d.]+) max\s+(-?[\d.]+) ps",
    "macro": r"macro (\S+)\s+(\S+)\s+(\S+)\s+arrival\s+(-?[\d.]+) ps",
    "slew": r"worst clock pin slew ([\d.]+) ps at (\S+)",
    "ideal": r"(\S+): ideal or no registers",
}


def read_clocks(path, what):
    lines = read_input(path, what)
    if lines is None:
        return None
    found = {key: {} for key in patterns}
    for number, line in enumerate(lines, 1):
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line.strip())
            if match:
                break
        else:
            check(False, f"{path}:{number} parsed ({line.strip()})")
            continue
        fields = match.groups()
        if key == "registers":
            count, low, mean, high, skew = int(fields[2]), *map(float, fields[3:])
            if abs(skew - (high - low)) > 0.15:
                check(False, f"{path}:{number} skew {skew} is max less min ({high} - {low})")
            found[key][fields[0], fields[1]] = {"count": count, "min": low, "mean": mean, "max": high}
        elif key == "ports":
            found[key][fields[0], fields[1]] = {"count": int(fields[2]), "mean": float(fields[3]), "off": float(fields[4])}
        elif key == "boundary":
            found[key][fields[0], fields[1], fields[2]] = {"count": int(fields[3]), "mean": float(fields[4])}
        elif key == "macro":
            found[key][fields[0], fields[1], fields[2]] = float(fields[3])
        elif key == "slew":
            found[key]["worst"] = (float(fields[0]), fields[1])
        elif key == "ideal":
            found[key][fields[0]] = True
    return found


# Clocks of the functional mode, with their periods, from the locked limits
periods = {}
for entry in limits["timing"]["clock"]:
    if "func" in entry.get("modes", ["func"]):
        for name in entry["name"]:
            if name != "*":
                periods.setdefault(name, 1000 * entry["period_ns"])

report = read_clocks(clocks_path, "clock report")
if report is not None:
    for name in report["ideal"]:
        check(False, f"{name} has a built tree and registers")
    for clock, period in periods.items():
        for corner in corners:
            registers = report["registers"].get((clock, corner))
            if registers is None:
                check(False, f"{clock} {corner}: registers listed in {clocks_path}")
                continue
            skew = registers["max"] - registers["min"]
            check(skew <= max_skew_share * period,
                  f"{clock} {corner} skew {skew:.1f} ps over {registers['count']} registers, at most {max_skew_share * period:.0f}")
            check(registers["max"] <= max_insertion,
                  f"{clock} {corner} insertion mean {registers['mean']:.1f} max {registers['max']:.1f} ps, at most {max_insertion:.0f}")
            ports = report["ports"].get((clock, corner))
            if ports is None:
                check(False, f"{clock} {corner}: port registers listed in {clocks_path}")
                continue
            check(ports["off"] <= max_port_spread,
                  f"{clock} {corner} port registers within {ports['off']:.1f} ps of the mean ({ports['count']} registers), at most {max_port_spread:.0f}")
    if "worst" in report["slew"]:
        print("note: worst clock pin slew {:.1f} ps at {}".format(*report["slew"]["worst"]))

# Blocks
# A bank's registers arrive at its clock pin's arrival plus the bank's own insertion, which
# its timing view gives as the earliest and latest register arrival behind the pin
# (min_clock_tree_path and max_clock_tree_path); we take their mid point as the mean. The
# bank's own clock report would count the BUFx4 that its SDC puts on clk (23 ps at SS), a
# driver that at the top is the buffer beside the pin, already in the pin's arrival.
# The boundary offset from these views is only the tree stage's estimate, about 10 ps kinder
# than flat timing at SS, so we print it and leave the 30 ps bound to flat timing
# (tests/flat/run.sh), which times both sides on one tree.
def read_insertion(path):
    try:
        text = open(path).read()
    except OSError as error:
        check(False, f"block view {path} readable ({error.strerror})")
        return None
    ends = {}
    for side in ("min", "max"):
        found = re.search(rf"timing_type : {side}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\(\"([0-9.]+)\"\)", text)
        if not found:
            check(False, f"{side}_clock_tree_path in {path}")
            return None
        ends[side] = float(found.group(1))
    ends["mean"] = (ends["min"] + ends["max"]) / 2
    return ends


banks = sorted((inst.getName() for inst in macros if inst.getMaster().getName() in block_names))
if banks and report is not None:
    for corner in corners:
        masters = {inst.getMaster().getName() for inst in macros if inst.getName() in banks}
        views = {master: read_insertion(os.path.join(block_views, f"{master}_{corner.upper()}.lib")) for master in masters}
        if None in views.values():
            continue
        master_of = {inst.getName(): inst.getMaster().getName() for inst in macros if inst.getName() in banks}
        bank_clocks = {clock for (pin, clock, at) in report["macro"] if at == corner and pin.split("/")[0] in banks}
        unclocked = [bank for bank in banks if not any((f"{bank}/clk", clock, corner) in report["macro"] for clock in periods)]
        check(bank_clocks and not unclocked, f"{corner}: every bank's clock pin arrival listed {unclocked}")
        for clock in sorted(bank_clocks):
            own = report["registers"].get((clock, corner))
            if own is None:
                check(False, f"{clock} {corner}: top registers listed")
                continue
            low, high = own["min"], own["max"]
            for bank in banks:
                inside = views[master_of[bank]]
                facing = report["boundary"].get((clock, corner, bank))
                arrival = report["macro"].get((f"{bank}/clk", clock, corner))
                if facing is None or arrival is None:
                    missing = "boundary registers" if facing is None else "clock pin arrival"
                    check(False, f"{bank} {clock} {corner}: {missing} listed in {clocks_path}")
                    continue
                offset = arrival + inside["mean"] - facing["mean"]
                print(f"note: {bank} {clock} {corner} boundary estimate from the views: bank's registers "
                      f"{arrival:.1f} + {inside['mean']:.1f} ps against boundary registers {facing['mean']:.1f} ps, "
                      f"bank {offset:+.1f} ps, not judged")
                low = min(low, arrival + inside["min"])
                high = max(high, arrival + inside["max"])
            check(high - low <= max_skew_share * periods[clock] and high <= max_insertion,
                  f"{clock} {corner} with the banks' registers: insertion max {high:.1f} ps, skew {high - low:.1f} ps, "
                  f"at most {max_insertion:.0f} and {max_skew_share * periods[clock]:.0f}")

print(f"check_final: {len(failures)} failures")
sys.exit(1 if failures else 0)
