# The power grid of a revised database against its base, shape by shape
import argparse
import collections
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("revised")
arguments = parser.parse_args()


# Every shape of every special net: its layer or via, box and shape type.
def grid(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    shapes = collections.Counter()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    kind = f"via {via.getName()}"
                else:
                    kind = box.getTechLayer().getName()
                shapes[(net.getName(), kind, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                        box.getWireShapeType())] += 1
    return shapes


base = grid(arguments.base)
revised = grid(arguments.revised)
if not base:
    sys.exit(f"FAIL {arguments.base} has no special net shapes")

missing = base - revised
extra = revised - base
nets = sorted({shape[0] for shape in base})
print(f"grid: {sum(base.values())} shapes on {', '.join(nets)} in the base")
for label, shapes in (("missing", missing), ("added", extra)):
    for shape in sorted(shapes)[:10]:
        net, kind, x0, y0, x1, y1, shape_type = shape
        print(f"  {label} {net} {kind} ({x0} {y0}) ({x1} {y1}) {shape_type}")

if missing or extra:
    print(f"FAIL power grid: {sum(missing.values())} shapes missing and {sum(extra.values())} added")
    sys.exit(1)
print("pass power grid: every special net shape as in the base")
