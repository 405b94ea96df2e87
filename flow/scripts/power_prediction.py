"""Power saving of the SRAM clock gates, predicted from the access counts of tests/power/run.sh."""
import argparse
import glob
import gzip
import os
import re
import sys
from pathlib import Path

GATE = "ICGx5_ASAP7_75t_R"
BUSY_LIMIT = 80.0
PIN_POWER_MW = {960: 2.58, 1000: 2.69}

# Release 1.2 figures at TT (R18) and the goals after gating
LEVELS = [
    ("fcu_bank", 960, 42.14, 33.7),
    ("fcu", 960, 211.69, 169.3),
    ("fcu_bank_eco", 1000, 43.35, 34.7),
    ("fcu_eco", 1000, 217.73, 174.2),
]

HEADER = ["level", "instance", "pin", "enable", "active", "total", "share_%",
          "window_active", "window_total", "window_share_%"]

parser = argparse.ArgumentParser()
parser.add_argument("table", nargs="?", default="build/power/access_counts.txt", type=Path)
parser.add_argument("--whole-run", action="store_true", help="use the counts of the whole run, not those from the first accepted fragment")
parser.add_argument("--liberty", type=Path, help="kit TT Liberty with the clock gate (default: from FLOW_HOME)")
parser.add_argument("--slew", type=float, default=20.0, help="clock slew at the gate's CLK pin, ps")
parser.add_argument("--load", type=float, default=25.0, help="macro clock pin on GCLK, fF")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"power_prediction: {message}")


# Expected pins
def expected_pins():
    pins = []
    for bank in range(4):
        pins += [("fcu_bank", f"u_bank{bank}.u_meta", "rclk"), ("fcu_bank", f"u_bank{bank}.u_meta", "wclk")]
        pins += [("fcu_bank", f"u_bank{bank}.g_slot[{slot}].u_color", "clk") for slot in range(4)]
        pins.append(("fcu_bank", f"u_bank{bank}.u_tile", "clk"))
    for word in range(3):
        pins += [("fcu", f"u_fifo.g_word[{word}].u_regfile", "rclk"), ("fcu", f"u_fifo.g_word[{word}].u_regfile", "wclk")]
    pins += [("fcu", f"u_writeback.g_buffer[{buffer}].u_ram", "clk") for buffer in range(2)]
    return pins


# Access table
def read_table(path):
    if not path.is_file():
        fail(f"no table {path}")
    counts = {}
    header_seen = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields == HEADER:
            header_seen = True
            continue
        if not header_seen or len(fields) != len(HEADER):
            fail(f"{path}:{number}: cannot read the row: {line.strip()}")
        try:
            active, total, window_active, window_total = (int(fields[index]) for index in (4, 5, 7, 8))
            share, window_share = float(fields[6]), float(fields[9])
        except ValueError:
            fail(f"{path}:{number}: cannot read the row: {line.strip()}")
        if not 0 <= active <= total or not 0 <= window_active <= window_total or total == 0 or window_total == 0:
            fail(f"{path}:{number}: counts out of range: {line.strip()}")
        if abs(share - 100.0 * active / total) > 0.01 or abs(window_share - 100.0 * window_active / window_total) > 0.01:
            fail(f"{path}:{number}: share does not match the counts: {line.strip()}")
        key = tuple(fields[:3])
        if key in counts:
            fail(f"{path}:{number}: {' '.join(key)} appears twice")
        counts[key] = (window_active, window_total) if not arguments.whole_run else (active, total)
    if not header_seen:
        fail(f"{path}: no header line")
    expected = expected_pins()
    missing = [" ".join(key) for key in expected if key not in counts]
    unknown = [" ".join(key) for key in counts if key not in expected]
    if missing:
        fail(f"{path}: missing pins: {', '.join(missing)}")
    if unknown:
        fail(f"{path}: unknown pins: {', '.join(unknown)}")
    return {key: 100.0 * active / total for key, (active, total) in counts.items()}, next(iter(counts.values()))[1]


# Liberty reading
# Only the clock gate's own group is parsed. The library header gives the units.
def liberty_text():
    path = arguments.liberty
    if path is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set and no --liberty given")
        found = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib*")))
        if not found:
            fail("no SEQ RVT TT Liberty under FLOW_HOME")
        path = Path(found[0])
    if not path.is_file():
        fail(f"no Liberty {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return path, handle.read()


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_group(tokens, position):
    name, position = tokens[position], position + 1
    arguments_, position = parse_arguments(tokens, position)
    group = {"name": name, "args": arguments_, "simple": {}, "complex": {}, "groups": []}
    if tokens[position] != "{":
        fail(f"Liberty: group {name} has no body")
    position += 1
    while tokens[position] != "}":
        word = tokens[position]
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            group["simple"][word] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif tokens[position + 1] == "(":
            values, after = parse_arguments(tokens, position + 1)
            if tokens[after] == "{":
                child, position = parse_group(tokens, position)
                group["groups"].append(child)
            else:
                group["complex"][word] = values
                position = after + 1 if tokens[after] == ";" else after
        else:
            fail(f"Liberty: unexpected {word} in group {name}")
    return group, position + 1


def parse_arguments(tokens, position):
    if tokens[position] != "(":
        fail(f"Liberty: expected ( at {tokens[position]}")
    values = []
    position += 1
    while tokens[position] != ")":
        if tokens[position] != ",":
            values.append(tokens[position].strip('"'))
        position += 1
    return values, position + 1


def read_gate():
    path, text = liberty_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    units = {
        "capacitive_load_unit": re.search(r"capacitive_load_unit\s*\(([^)]*)\)", text),
        "voltage_unit": re.search(r'voltage_unit\s*:\s*"([^"]*)"', text),
        "leakage_power_unit": re.search(r'leakage_power_unit\s*:\s*"([^"]*)"', text),
    }
    if any(match is None for match in units.values()):
        fail(f"{path}: units missing from the header")
    if units["capacitive_load_unit"][1].replace(" ", "").lower() != "1,ff" or units["voltage_unit"][1] != "1V":
        fail(f"{path}: energy tables are read in fJ, which needs 1 fF and 1 V units")
    leakage_scale = {"1pW": 1e-9, "1nW": 1e-6, "1uW": 1e-3, "1mW": 1.0}.get(units["leakage_power_unit"][1])
    if leakage_scale is None:
        fail(f"{path}: unknown leakage unit {units['leakage_power_unit'][1]}")

    start = re.search(rf"\bcell\s*\(\s*\"?{GATE}\"?\s*\)", text)
    if not start:
        fail(f"{path}: no cell {GATE}")
    tokens = TOKEN.findall(text[start.start():start.start() + 400000])
    cell, _ = parse_group(tokens, 0)
    return path, cell, leakage_scale


# Energy lookup
def axis_position(axis, value, what):
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    fail(f"{what} {value} lies outside the table's {axis[0]} to {axis[-1]}")


def lookup(table, slew, load):
    rows = [[float(value) for value in row.split(",")] for row in table["complex"]["values"]]
    if "index_1" not in table["complex"]:
        if len(rows) != 1 or len(rows[0]) != 1:
            fail(f"Liberty: {table['name']} table without its own index")
        return rows[0][0]
    slews = [float(value) for value in table["complex"]["index_1"][0].split(",")]
    row, slew_fraction = axis_position(slews, slew, "slew")
    if "index_2" not in table["complex"]:
        line = [values[0] for values in rows] if len(rows) == len(slews) else rows[0]
        return line[row] + slew_fraction * (line[row + 1] - line[row])
    loads = [float(value) for value in table["complex"]["index_2"][0].split(",")]
    column, load_fraction = axis_position(loads, load, "load")

    def at(row_index):
        values = rows[row_index]
        return values[column] + load_fraction * (values[column + 1] - values[column])

    return at(row) + slew_fraction * (at(row + 1) - at(row))


def holds(when, state):
    if not re.fullmatch(r"[A-Za-z_\s()!*+]*", when):
        fail(f"Liberty: cannot read the condition {when}")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(state[match[0]]), when)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(expression, {"__builtins__": {}})


def energy(pin, state, related=None):
    total = 0.0
    groups = [group for group in pin["groups"] if group["name"] == "internal_power"
              and group["simple"].get("related_pin") == related and holds(group["simple"].get("when", "1"), state)]
    if not groups:
        fail(f"Liberty: no internal power of pin {pin['args'][0]} for {state}")
    for group in groups:
        for table in group["groups"]:
            if table["name"] in ("rise_power", "fall_power"):
                total += lookup(table, arguments.slew, arguments.load)
    return total


# Gate power
# Every internal power arc is listed once per supply pin, VDD and VSS. Both are added, as
# OpenSTA does, so the estimate matches what sign-off's power report will count. An idle
# cycle toggles CLK alone. An active cycle adds the GCLK arc at the macro pin's load, whose
# own switching energy is already in the macro's figure.
path, cell, leakage_scale = read_gate()
pins = {group["args"][0]: group for group in cell["groups"] if group["name"] == "pin"}
if "CLK" not in pins or "GCLK" not in pins:
    fail(f"{path}: {GATE} lacks its CLK or GCLK pin")
idle_state = {"CLK": 0, "ENA": 0, "SE": 0, "GCLK": 0}
active_state = {"CLK": 0, "ENA": 1, "SE": 0, "GCLK": 0}
idle_energy = energy(pins["CLK"], idle_state)
active_energy = energy(pins["CLK"], active_state) + energy(pins["GCLK"], active_state, related="CLK")
leakages = [group for group in cell["groups"] if group["name"] == "leakage_power"
            and "when" not in group["simple"] and group["simple"].get("related_pg_pin") == "VDD"]
if len(leakages) != 1:
    fail(f"{path}: expected one state-independent VDD leakage of {GATE}, found {len(leakages)}")
leakage_mw = float(leakages[0]["simple"]["value"]) * leakage_scale


def gate_mw(share, megahertz):
    cycle_energy = share / 100.0 * active_energy + (1.0 - share / 100.0) * idle_energy
    return cycle_energy * 1e-15 * megahertz * 1e6 * 1e3 + leakage_mw


def pin_saving_mw(share, megahertz):
    if share > BUSY_LIMIT:
        return 0.0
    return (1.0 - share / 100.0) * PIN_POWER_MW[megahertz] - gate_mw(share, megahertz)


shares, window_cycles = read_table(arguments.table)
window = "the whole run" if arguments.whole_run else "the first accepted fragment to the end of the run"
print(f"Access counts: {arguments.table}, {window_cycles} cycles from {window}")
print(f"Gate: {GATE} from {path}")
print(f"  CLK slew {arguments.slew:g} ps, GCLK load {arguments.load:g} fF")
print(f"  internal energy per cycle {idle_energy:.3f} fJ idle, {active_energy:.3f} fJ active, leakage {leakage_mw * 1e6:.2f} nW")
print(f"  own power {gate_mw(0.0, 960) * 1e3:.2f} to {gate_mw(100.0, 960) * 1e3:.2f} uW at 960 MHz, "
      f"{gate_mw(0.0, 1000) * 1e3:.2f} to {gate_mw(100.0, 1000) * 1e3:.2f} uW at 1.0 GHz")
print()

# Pins
rows = [("level", "instance", "pin", "active_%", "gated", "saving_960MHz_mW", "saving_1GHz_mW")]
for key in expected_pins():
    share = shares[key]
    rows.append((*key, f"{share:.2f}", "no" if share > BUSY_LIMIT else "yes",
                 f"{pin_saving_mw(share, 960):.3f}", f"{pin_saving_mw(share, 1000):.3f}"))
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
for row in rows:
    print("  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                    for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
ungated = [" ".join(key) for key in expected_pins() if shares[key] > BUSY_LIMIT]
print(f"Pins busy in more than {BUSY_LIMIT:g}% of cycles, kept ungated: {', '.join(ungated) if ungated else 'none'}")
print()


# Levels
# The hardened bank is one block, so its own figure takes the mean of the four instances.
# A top with its banks counts each bank instance at its own counts.
def saving_mw(level, megahertz, prefix=""):
    return sum(pin_saving_mw(shares[key], megahertz) for key in expected_pins()
               if key[0] == level and key[1].startswith(prefix))


rows = [("level", "clock", "baseline_mW", "saving_mW", "predicted_mW", "goal_mW", "margin_mW", "verdict")]
for name, megahertz, baseline, goal in LEVELS:
    clock = "960 MHz" if megahertz == 960 else "1.0 GHz"
    bank_baseline = next(power for level, _, power, _ in LEVELS if level == ("fcu_bank_eco" if megahertz == 1000 else "fcu_bank"))
    bank_saving = [saving_mw("fcu_bank", megahertz, f"u_bank{bank}.") for bank in range(4)]
    if name.startswith("fcu_bank"):
        saving = sum(bank_saving) / 4
    else:
        own_baseline = baseline - 4 * bank_baseline
        own_saving = saving_mw("fcu", megahertz)
        rows.append((f"{name} own", clock, f"{own_baseline:.2f}", f"{own_saving:.2f}", f"{own_baseline - own_saving:.2f}", "", "", ""))
        saving = own_saving + sum(bank_saving)
    predicted = baseline - saving
    rows.append((name if name.startswith("fcu_bank") else f"{name} with banks", clock, f"{baseline:.2f}", f"{saving:.2f}",
                 f"{predicted:.2f}", f"{goal:.1f}", f"{goal - predicted:+.2f}", "meets" if predicted <= goal else "misses"))
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
for row in rows:
    print("  ".join(cell.ljust(width) if column < 2 or column == 7 else cell.rjust(width)
                    for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
