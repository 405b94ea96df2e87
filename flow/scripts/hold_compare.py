"""Hold buffers of two builds of the top, side by side, from the dumps of hold_compare.tcl.

Each run folder holds one dump folder per stage: 4_cts, 5_1_global_route, 5_3_eco, 6_final.
"""
import argparse
import csv
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["4_cts", "5_1_global_route", "5_3_eco", "6_final"]
FINAL = STAGES[-1]
PS = 1e12

parser = argparse.ArgumentParser()
parser.add_argument("before", type=Path)
parser.add_argument("after", type=Path)
parser.add_argument("--names", nargs=2, default=["before", "after"])
parser.add_argument("--spares", type=Path, help="spare group listing written by check_spares.py")
parser.add_argument("--out", type=Path, required=True, help="folder for the report and the endpoint lists")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"hold_compare: {message}")


def clean(name):
    return name.replace("\\", "")


def read_tsv(path, allow_empty=False):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows and not allow_empty:
        fail(f"{path} has no rows")
    return rows


# Groups
# An endpoint's group is its port bus, its macro, or its registers' name with the bit
# indices folded. Generate blocks keep their index, so each join lane, facing its own
# bank, is a group of its own. Scan inputs form groups of their own, since the shift pass
# repairs them.
def fold(instance):
    parts = instance.split(".")
    return ".".join(part if part.startswith("g_") else re.sub(r"\[\d+\]", "[*]", part) for part in parts)


def group(name):
    name = clean(name)
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "[*]", name)
    instance, pin = name.rsplit("/", 1)
    if instance.startswith("u_bank"):
        return "bank input " + re.sub(r"\[\d+\]$", "[*]", pin)
    if instance.endswith("u_macro"):
        return "SRAM " + instance
    instance = fold(instance)
    if instance.startswith("spare_"):
        instance = "spare flop"
    instance = re.sub(r"_reg$", "", instance)
    return instance + (" SI" if pin == "SI" else "")


def start_group(name):
    name = clean(name)
    if name.startswith("u_bank"):
        return name.split("/")[0] + " output"
    if "/" in name:
        return group(name.rsplit("/", 1)[0] + "/Q")
    return group(name)


# Figures of one worst hold path, in ps
# The launch is the early arrival at the launching clock pin, or at a port the input
# delay's arrival, which the budgets take from the register nearest the clock's mean. The
# hold delay is what the path's hold buffers add: their cells and the wires between them.
def path_figures(check):
    data = check["source_path"]
    pins = [clean(point["pin"]) for point in data]
    arrivals = [point["arrival"] * PS for point in data]
    is_hold = [clean(point["instance"]).startswith("hold") for point in data]
    hold_delay = 0.0
    hold_count = 0
    for index in range(1, len(data)):
        if is_hold[index] and pins[index].endswith("/Y"):
            hold_delay += arrivals[index] - arrivals[index - 1]
            hold_count += 1
        elif is_hold[index] and is_hold[index - 1]:
            hold_delay += arrivals[index] - arrivals[index - 1]
    source_clock = check.get("source_clock_path") or []
    target_clock = check.get("target_clock_path") or []
    arrival = check["data_arrival_time"] * PS
    return {
        "start": clean(check["startpoint"]),
        "launch": source_clock[-1]["arrival"] * PS if source_clock else arrivals[0],
        "capture": target_clock[-1]["arrival"] * PS if target_clock else None,
        "arrival": arrival,
        "bare": arrival - hold_delay,
        "required": check["required_time"] * PS,
        "slack": check["slack"] * PS,
        "hold_delay": hold_delay,
        "hold_count": hold_count,
    }


class Stage:
    def __init__(self, folder):
        self.folder = folder
        self.buffers = read_tsv(folder / "buffers.tsv", allow_empty=True)
        self.clock_pins = {clean(row["pin"]): row for row in read_tsv(folder / "clock_pins.tsv")}
        summary = folder / "summary.txt"
        if not summary.is_file():
            fail(f"{summary} is missing")
        self.summary = summary.read_text().splitlines()
        paths = folder / "hold_paths.json"
        if not paths.is_file():
            fail(f"{paths} is missing")
        with paths.open() as handle:
            checks = json.load(handle)["checks"]
        if not checks:
            fail(f"{paths} holds no path")
        self.paths = {clean(check["endpoint"]): path_figures(check) for check in checks}
        declared = next((line for line in self.summary if line.startswith("hold buffers")), "")
        if f"hold buffers {len(self.buffers)} " not in declared + " ":
            fail(f"{folder}: {len(self.buffers)} buffers listed against '{declared}'")

        # Buffers of each chain, chains by endpoint, and each chain's start and end groups
        self.chains = defaultdict(list)
        self.chain_ends = {}
        self.chain_class = {}
        self.served = defaultdict(set)
        for row in self.buffers:
            head = row["head"]
            self.chains[head].append(row)
            ends = [clean(end) for end in row["endpoints"].split()]
            self.chain_ends[head] = ends
            self.chain_class[head] = row["chain_class"]
            for end in ends:
                self.served[end].add(head)
        self.chain_group = {}
        for head, ends in self.chain_ends.items():
            first = ends[0] if ends else ""
            start = self.paths[first]["start"] if first in self.paths else "unknown"
            self.chain_group[head] = f"{start_group(start)} -> {group(first) if first else 'none'}"

    def count_by(self, key):
        counts = Counter()
        for head, rows in self.chains.items():
            counts[key(head)] += len(rows)
        return counts

    def names(self):
        return {row["buffer"] for row in self.buffers}


def load(run):
    stages = {}
    for stage in STAGES:
        folder = run / stage
        if not folder.is_dir():
            fail(f"{folder} is missing")
        stages[stage] = Stage(folder)
    return stages


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def figure(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, ""]
    lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                           for index, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


before_name, after_name = arguments.names
runs = {before_name: load(arguments.before), after_name: load(arguments.after)}
arguments.out.mkdir(parents=True, exist_ok=True)
report = []

# Buffers by stage
# A buffer belongs to the first stage whose database holds its name.
rows = []
inserted = {}
for name, stages in runs.items():
    seen = set()
    first_stage = {}
    for stage in STAGES:
        for buffer in stages[stage].names():
            if buffer not in seen:
                first_stage[buffer] = stage
                seen.add(buffer)
    inserted[name] = first_stage
for stage in STAGES:
    row = [stage]
    for name, stages in runs.items():
        final_names = stages[FINAL].names()
        added = sum(1 for buffer in final_names if inserted[name][buffer] == stage)
        row += [len(stages[stage].buffers), added]
    rows.append(row)
header = ["stage"]
for name in runs:
    header += [f"{name} in db", f"{name} added here"]
report.append(table("Hold buffers by stage (in the stage's database, and those of the final database added there)",
                    header, rows))

def count_table(title, header, counts):
    names = list(counts)
    keys = sorted(set().union(*counts.values()), key=lambda item: (-max(counts[name][item] for name in names), item))
    small = [item for item in keys if max(counts[name][item] for name in names) < 5]
    rows = [[item] + [counts[name][item] for name in names] + [counts[names[1]][item] - counts[names[0]][item]]
            for item in keys if item not in small]
    if small:
        others = [sum(counts[name][item] for item in small) for name in names]
        rows.append(["others, under 5 each"] + others + [others[1] - others[0]])
    totals = [sum(counts[name].values()) for name in names]
    rows.append(["total"] + totals + [totals[1] - totals[0]])
    return table(title, [header] + names + ["change"], rows)


# Buffers added after the tree, by group
# Each chain of the final database takes its group there, and its buffers count against
# the stage that added them.
for stage in STAGES[1:3]:
    counts = {}
    for name, stages in runs.items():
        final = stages[FINAL]
        counts[name] = Counter()
        for head, rows in final.chains.items():
            for row in rows:
                if inserted[name][row["buffer"]] == stage:
                    counts[name][final.chain_group[head]] += 1
    report.append(count_table(f"Hold buffers of {FINAL} added at {stage}, by start and end group",
                              "start and end group", counts))

# Buffers by class and group
for stage in (STAGES[0], FINAL):
    for title, key in (("class", "chain_class"), ("start and end group", "chain_group")):
        counts = {name: stages[stage].count_by(getattr(stages[stage], key).get) for name, stages in runs.items()}
        report.append(count_table(f"Hold buffers at {stage} by {title}", title, counts))

# Endpoints served
# An endpoint is served when its worst hold path runs through a hold buffer. A chain that
# drives logic reaches many endpoints that it was not built for, so reach alone is not enough.
served = {name: {end for end, path in stages[FINAL].paths.items() if path["hold_count"]}
          for name, stages in runs.items()}
only_before = served[before_name] - served[after_name]
only_after = served[after_name] - served[before_name]
both = served[before_name] & served[after_name]
for label, names in ((f"only_{before_name}", only_before), (f"only_{after_name}", only_after), ("both", both)):
    (arguments.out / f"endpoints_{label}.txt").write_text("".join(f"{name}\n" for name in sorted(names)))
groups = sorted({group(name) for name in served[before_name] | served[after_name]})
rows = []
for item in groups:
    members = lambda names: sum(1 for name in names if group(name) == item)
    rows.append([item, members(served[before_name]), members(served[after_name]), members(both),
                 members(only_before), members(only_after)])
rows.sort(key=lambda row: -max(row[1], row[2]))
report.append(table("Endpoints served by hold chains in the final database",
                    ["end group", before_name, after_name, "both", f"only {before_name}", f"only {after_name}"], rows))

# Arrivals at the served endpoints at the corner
# For the groups that hold most of the change, the medians over the endpoints served in
# either run, each timed in its own database. Need is the delay that the path lacks
# without its hold buffers, required time less the bare arrival.
for stage in (FINAL, STAGES[0]):
    rows = []
    union = served[before_name] | served[after_name]
    by_group = defaultdict(list)
    for name in union:
        by_group[group(name)].append(name)
    main_groups = sorted(by_group, key=lambda item: -len(by_group[item]))[:10]
    for item in main_groups:
        for name, stages in runs.items():
            paths = [stages[stage].paths.get(endpoint) for endpoint in by_group[item]]
            paths = [path for path in paths if path]
            rows.append([item, name, len(paths),
                         figure(median(path["capture"] for path in paths)),
                         figure(median(path["launch"] for path in paths)),
                         figure(median(path["bare"] for path in paths)),
                         figure(median(path["hold_delay"] for path in paths)),
                         figure(median(path["required"] for path in paths)),
                         figure(median(path["required"] - path["bare"] for path in paths)),
                         figure(median(path["slack"] for path in paths)),
                         figure(sum(path["hold_count"] for path in paths), 0)])
    report.append(table(f"Worst hold paths of the served endpoints at {stage}, medians in ps",
                        ["end group", "run", "ends", "capture", "launch", "bare data", "hold delay",
                         "required", "need", "slack", "buffers on paths"], rows))

# Clock arrival at the registers
# The midpoint of early and late at every register that both runs hold, at the final
# stage, against the distance from the register to the nearest spare group of the later run.
spare_groups = []
if arguments.spares:
    if not arguments.spares.is_file():
        fail(f"{arguments.spares} is missing")
    for line in arguments.spares.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0].startswith("spare_g"):
            spare_groups.append((fields[0], float(fields[1]), float(fields[2]), fields[3]))
    if not spare_groups:
        fail(f"{arguments.spares} lists no spare group")


def spare_distance(x, y, clock):
    distances = [abs(x - gx) + abs(y - gy) for _, gx, gy, gclock in spare_groups if gclock == clock]
    return min(distances) if distances else None


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))] if values else None


rows = []
for name, stages in runs.items():
    for line in stages[FINAL].summary:
        if line.startswith(("mean", "reference")):
            rows.append([name, line])
report.append(table(f"Clock means and the budgets' reference registers at {FINAL}", ["run", "figure"], rows))

for stage in (STAGES[0], FINAL):
    before_pins = runs[before_name][stage].clock_pins
    after_pins = runs[after_name][stage].clock_pins
    common = sorted(set(before_pins) & set(after_pins))
    sets = defaultdict(list)
    for pin in common:
        before_row, after_row = before_pins[pin], after_pins[pin]
        change = float(after_row["arrival_ps"]) - float(before_row["arrival_ps"])
        clock = after_row["clock"]
        if pin.startswith("u_bank"):
            sets[f"{clock} bank clock pins"].append(change)
            continue
        if "u_macro/" in pin:
            sets[f"{clock} SRAM clock pins"].append(change)
            continue
        sets[f"{clock} all registers"].append(change)
        sets[f"{clock} {group(pin.rsplit('/', 1)[0] + '/D')}"].append(change)
        if spare_groups:
            distance = spare_distance(float(after_row["x"]), float(after_row["y"]), clock)
            if distance is not None:
                band = "within 10 um" if distance <= 10 else "10 to 20 um" if distance <= 20 else "beyond 20 um"
                sets[f"{clock} {band} of a spare group"].append(change)
    rows = []
    for key, changes in sorted(sets.items(), key=lambda item: (item[0].split()[0], -len(item[1]))):
        if len(changes) < 20 and "clock pins" not in key and "spare group" not in key:
            continue
        rows.append([key, len(changes), figure(percentile(changes, 0.1)), figure(statistics.median(changes)),
                     figure(percentile(changes, 0.9)), figure(statistics.mean(changes))])
    report.append(table(f"Clock arrival at {stage}, {after_name} less {before_name} at the same pins, ps",
                        ["pins", "count", "10%", "median", "90%", "mean"], rows))

# Where the buffers sit
if spare_groups:
    rows = []
    for name, stages in runs.items():
        bands = Counter()
        for row in stages[FINAL].buffers:
            distances = [abs(float(row["x"]) - gx) + abs(float(row["y"]) - gy) for _, gx, gy, _ in spare_groups]
            distance = min(distances)
            bands["within 10 um" if distance <= 10 else "10 to 20 um" if distance <= 20 else "beyond 20 um"] += 1
        rows.append([name, bands["within 10 um"], bands["10 to 20 um"], bands["beyond 20 um"]])
    report.append(table(f"Hold buffers at {FINAL} by distance to the nearest spare group",
                        ["run", "within 10 um", "10 to 20 um", "beyond 20 um"], rows))

(arguments.out / "hold_compare.txt").write_text("\n".join(report))
print("\n".join(report))
