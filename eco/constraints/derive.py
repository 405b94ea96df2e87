#!/usr/bin/env python3
# Writes the 1.0 GHz constraints of the ECO revision from the base constraints
import argparse
import pathlib
import re
import sys

period = "1000"

# Lines that change, by base file. Each pattern must match exactly one line, so a base file
# that is rewritten around them stops the derivation instead of leaving 960 MHz behind.
changes = {
    "fcu.func.sdc": [
        (r"set core_period 1041\.666", f"set core_period {period}"),
    ],
    "fcu.shift.sdc": [
        (r"set crossing_bound 1041\.666", f"set crossing_bound {period}"),
    ],
    "fcu_bank.func.sdc": [
        (r"set period 1041\.666", f"set period {period}"),
    ],
    "fcu_bank.shift.sdc": [],
}

parser = argparse.ArgumentParser()
parser.add_argument("--base", default="constraints")
parser.add_argument("--out", default="eco/constraints")
parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing them")
arguments = parser.parse_args()

failures = 0
for name, edits in changes.items():
    source = pathlib.Path(arguments.base) / name
    lines = source.read_text().splitlines()
    title = re.sub(r"^#\s*", "", lines[0])
    lines[0] = f"# {title}, ECO revision (made by eco/constraints/derive.py from {source.as_posix()})"
    for pattern, replacement in edits:
        hits = [index for index, line in enumerate(lines) if re.fullmatch(pattern, line)]
        if len(hits) != 1:
            print(f"FAIL {source}: '{pattern}' matches {len(hits)} lines, not one")
            failures += 1
            continue
        lines[hits[0]] = replacement
    text = "\n".join(lines) + "\n"
    target = pathlib.Path(arguments.out) / name
    if arguments.check:
        if not target.is_file() or target.read_text() != text:
            print(f"FAIL {target} differs from its derivation; run eco/constraints/derive.py")
            failures += 1
    else:
        target.write_text(text)
        print(f"derive: {target}")

sys.exit(1 if failures else 0)
