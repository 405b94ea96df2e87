# Cells that an ECO changed between two databases of one level, against the 3% budget
import argparse
import os
import re
import sys

import odb

# The specification's budget over all rounds, as a share of the base's instances
max_share = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("revised")
parser.add_argument("--list", help="file for the names of the changed instances")
arguments = parser.parse_args()


# Standard cells of a database by name: master and place. Fill and tap cells follow the
# free area and are placed again by every round, and the macros are fixed, so neither counts.
def cells(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    return found


def family(master):
    return re.sub(r"_(L|R|SL)$", "", master)


base = cells(arguments.base)
revised = cells(arguments.revised)
if not base:
    sys.exit(f"FAIL {arguments.base} has no standard cells")

added = sorted(set(revised) - set(base))
removed = sorted(set(base) - set(revised))
resized = []
swapped = []
moved = []
for name in sorted(set(base) & set(revised)):
    old_master, old_place, old_orient = base[name]
    new_master, new_place, new_orient = revised[name]
    if old_master != new_master:
        (swapped if family(old_master) == family(new_master) else resized).append(name)
    elif (old_place, old_orient) != (new_place, new_orient):
        moved.append(name)

# A resized cell that also moved counts once, as resized.
groups = {"added": added, "removed": removed, "resized": resized, "Vt swapped": swapped, "moved": moved}
total = sum(len(names) for names in groups.values())
share = 100.0 * total / len(base)
for label, names in groups.items():
    print(f"{label:<11} {len(names):6d}")
print(f"changed     {total:6d} of {len(base)} base instances, {share:.2f}%")
slvt = sum(1 for master, _, _ in revised.values() if master.endswith("_SL"))
print(f"SLVT        {slvt:6d} of {len(revised)} cells after the change, {100.0 * slvt / len(revised):.1f}%")

if arguments.list:
    with open(arguments.list, "w") as listing:
        for label, names in groups.items():
            for name in names:
                listing.write(f"{label}\t{name}\n")

if share > max_share:
    print(f"FAIL change count: {share:.2f}% of the base instances, at most {max_share}%")
    sys.exit(1)
print(f"pass change count: {share:.2f}% of the base instances, at most {max_share}%")
