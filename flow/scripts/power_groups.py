"""Power of a signed-off level by group, from sign-off's instance listing."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="sign-off run folder of the level, with report.json and power/instances.tsv")
parser.add_argument("--limits", required=True, help="the level's limits file, for the per-macro IR power")
parser.add_argument("--period-ns", type=float, required=True, help="clock period of the workload")
parser.add_argument("--counts", help="access counts of the workload (tests/power/run.sh); without them every "
                    "macro clock runs in every cycle, as before release 2.0")
parser.add_argument("--edge-pj", type=float, default=1.345, help="macro clock pin energy per edge of the typical view")
args = parser.parse_args()


def fail(message):
    sys.exit(f"power_groups: {message}")


folder = Path(args.signoff)
try:
    report = json.loads((folder / "report.json").read_text())
    lines = (folder / "power" / "instances.tsv").read_text().splitlines()
    limits = tomllib.loads(Path(args.limits).read_text())
except (OSError, ValueError) as error:
    fail(str(error))


def find_figure(node, name):
    if isinstance(node, dict):
        if isinstance(node.get(name), (int, float)):
            return node[name]
        for value in node.values():
            found = find_figure(value, name)
            if found is not None:
                return found
    elif isinstance(node, list):
        for value in node:
            found = find_figure(value, name)
            if found is not None:
                return found
    return None


power_mw = find_figure(report, "power_mw")
if power_mw is None:
    fail("report.json has no figure power_mw")

# Instance listing
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail("instances.tsv has an unknown header")
rows = []
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != 6:
            raise ValueError
        rows.append((fields[0], fields[1], float(fields[5])))
    except ValueError:
        fail(f"instances.tsv line {number} cannot be read")

macro_mw = limits.get("power", {}).get("macro_mw", {})
if not macro_mw:
    fail(f"{args.limits} gives no per-macro power")

# Active share of each macro clock pin, by wrapper instance; a bank's wrappers count alike in
# all four copies, so their mean stands for the bank.
clock_pins = {"fakeram7_256x32": ["clk"], "fakeram_256x128": ["clk"],
              "fakeregfile_128x64": ["rclk", "wclk"], "fakeregfile_64x64": ["rclk", "wclk"]}
shares = {}
if args.counts:
    for line in Path(args.counts).read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "level":
            continue
        try:
            instance, pin, active, total = fields[1], fields[2], int(fields[4]), int(fields[5])
        except (IndexError, ValueError):
            fail(f"{args.counts}: cannot read '{line}'")
        shares.setdefault((re.sub(r"^u_bank\d\.", "", instance), pin), []).append(active / total)

# Groups
# A macro's clock pins draw the view's energy on both edges of every cycle in which they run.
# The rest of the macro's listed power, and the limits' fixed power per macro, are kept apart.
pin_mw = 2 * args.edge_pj / args.period_ns
groups = dict.fromkeys(["macro clock pins", "other macro power", "fixed macro power", "clock tree and gates",
                        "registers", "logic", "banks"], 0.0)
listed = 0.0
for name, cell, total in rows:
    listed += total * 1e3
    if cell in clock_pins:
        wrapper = name.rsplit(".u_macro", 1)[0]
        clock = 0.0
        for pin in clock_pins[cell]:
            share = 1.0
            if args.counts:
                values = shares.get((wrapper, pin))
                if not values:
                    fail(f"no access count for {wrapper} {pin}")
                share = sum(values) / len(values)
            clock += share * pin_mw
        if clock > total * 1e3 + 1e-6:
            fail(f"{name}: the clock pins' {clock:.3f} mW exceed the listed {total * 1e3:.3f} mW")
        groups["macro clock pins"] += clock
        groups["other macro power"] += total * 1e3 - clock
        if cell not in macro_mw:
            fail(f"the limits give no power for {cell}")
        groups["fixed macro power"] += macro_mw[cell]
    elif cell == "fcu_bank":
        groups["banks"] += total * 1e3
    elif cell.startswith("ICG") or re.match(r"(.*\.)?(clkbuf|clkload|clkdelay|clkport|clklane)", name):
        groups["clock tree and gates"] += total * 1e3
    elif re.match(r"(SDF|DFF|DHL|DLL)", cell):
        groups["registers"] += total * 1e3
    else:
        groups["logic"] += total * 1e3

# Each bank counts at its own run's figure, which sign-off adds to the top's listing.
groups["banks"] += power_mw - sum(groups.values())
if not any(cell == "fcu_bank" for _, cell, _ in rows) and abs(groups["banks"]) > 0.05:
    fail(f"the groups add up to {power_mw - groups['banks']:.2f} mW against the run's {power_mw:.2f} mW")
if not any(cell == "fcu_bank" for _, cell, _ in rows):
    del groups["banks"]

print(f"{'group':24s} {'mW':>8s}")
for group, value in groups.items():
    print(f"{group:24s} {value:8.2f}")
print(f"{'total':24s} {power_mw:8.2f}")
