# Wiring of two databases of one level compared layer by layer, with layers that must not change
import argparse
import collections
import os
import sys
import time

import odb

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--frozen", nargs="+", default=[], metavar="LAYER",
                    help="layers on which no shape may be added or removed")
parser.add_argument("--report", help="table to write")
arguments = parser.parse_args()
started = time.time()

Decoder = odb.dbWireDecoder
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return database


# Cut layers of a via
cut_layers = {}


def cuts(via):
    name = via.getName()
    if name not in cut_layers:
        cut_layers[name] = sorted({box.getTechLayer().getName() for box in via.getBoxes()
                                   if box.getTechLayer().getType() == "CUT"})
        if not cut_layers[name]:
            fail(f"via {name} has no cut layer")
    return cut_layers[name]


# Patches
# The decoder cannot hand the offsets of a RECT to Python, so they are read from the
# wire's own entries. The n-th RECT that the decoder meets is the n-th in the entries.
def patches(wire):
    found = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            found.append(tuple(wire.getData(index + step) for step in range(4)))
    return found


# Signal wiring
# A segment is kept as its two end points, each with its extension (None for the
# default of half the width), and its width. A via is kept by name at the point where it
# stands, on every cut layer that it has.
def wire_shapes(net, shapes):
    wire = net.getWire()
    if wire is None:
        return 0
    name = net.getName()
    decoder = Decoder()
    decoder.begin(wire)
    layer = None
    rule = None
    virtual = False
    point = None
    rects = None
    rect_index = 0
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer()
            rule = None
            virtual = opcode == Decoder.VWIRE
            point = None
        elif opcode == Decoder.RULE:
            rule = decoder.getRule()
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if opcode == Decoder.POINT:
                x, y = decoder.getPoint()
                current = (x, y, None)
            else:
                current = tuple(decoder.getPoint_ext())
            if point is not None and not virtual:
                width = rule.getWidth() if rule is not None and rule.getLayer() == layer else layer.getWidth()
                ends = tuple(sorted((point, current), key=lambda end: (end[0], end[1], end[2] or 0)))
                shapes[layer.getName()][(name, "wire", ends, width)] += 1
                count += 1
            point = current
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == Decoder.TECH_VIA else decoder.getVia()
            if point is None:
                fail(f"{name}: via {via.getName()} without a point")
            for cut in cuts(via):
                shapes[cut][(name, "via", via.getName(), point[0], point[1])] += 1
            count += 1
            layer = decoder.getLayer()
        elif opcode == Decoder.RECT:
            if rects is None:
                rects = patches(wire)
            if rect_index >= len(rects) or point is None:
                fail(f"{name}: a patch could not be decoded")
            dx1, dy1, dx2, dy2 = rects[rect_index]
            rect_index += 1
            x, y = point[0], point[1]
            shapes[layer.getName()][(name, "patch", x + dx1, y + dy1, x + dx2, y + dy2)] += 1
            count += 1
    return count


# Special wiring and fill
def special_shapes(net, shapes):
    count = 0
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for cut in cuts(via):
                    shapes[cut][(net.getName(), "via", via.getName(), x, y)] += 1
            else:
                shapes[box.getTechLayer().getName()][(net.getName(), "special", box.xMin(), box.yMin(),
                                                      box.xMax(), box.yMax())] += 1
            count += 1
    return count


def fill_shapes(block, shapes):
    count = 0
    for fill in block.getFills():
        rect = fill.getRect()
        shapes[fill.getTechLayer().getName()][("", "fill", rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())] += 1
        count += 1
    return count


def collect(database, path):
    block = database.getChip().getBlock()
    shapes = collections.defaultdict(collections.Counter)
    kinds = collections.Counter()
    for net in block.getNets():
        kinds["signal"] += wire_shapes(net, shapes)
        kinds["special"] += special_shapes(net, shapes)
    kinds["fill"] += fill_shapes(block, shapes)
    if not any(kinds.values()):
        fail(f"{path} has no wiring")
    return shapes, kinds


def describe(shape, scale):
    net, kind, *geometry = shape
    if kind == "wire":
        ((x0, y0, e0), (x1, y1, e1)), width = geometry
        extensions = "" if e0 is None and e1 is None else f" ext {e0} {e1}"
        return (f"{net} wire ({x0 / scale:.3f} {y0 / scale:.3f}) to ({x1 / scale:.3f} {y1 / scale:.3f}) "
                f"width {width}{extensions}")
    if kind == "via":
        via, x, y = geometry
        return f"{net} via {via} at ({x / scale:.3f} {y / scale:.3f})"
    x0, y0, x1, y1 = geometry
    return f"{net} {kind} ({x0 / scale:.3f} {y0 / scale:.3f}) ({x1 / scale:.3f} {y1 / scale:.3f})".lstrip()


start_database = read(arguments.start)
tech = start_database.getTech()
tech_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
missing = [name for name in arguments.frozen if name not in tech_layers]
if missing:
    fail(f"frozen layer {', '.join(missing)} is not a routing or cut layer of the tech")
final_database = read(arguments.final)
start_shapes, start_kinds = collect(start_database, arguments.start)
final_shapes, final_kinds = collect(final_database, arguments.final)
scale = start_database.getChip().getBlock().getDbUnitsPerMicron()

# Layers to show
# Routing and cut layers in the tech's order, then anything else that holds a shape.
used = set(start_shapes) | set(final_shapes)
layers = [name for name in tech_layers if name in used or name in arguments.frozen]
layers += sorted(used - set(tech_layers))

rows = []
changes = {}
for name in layers:
    start = start_shapes.get(name, collections.Counter())
    final = final_shapes.get(name, collections.Counter())
    added = final - start
    removed = start - final
    nets = sorted({shape[0] for shape in list(added) + list(removed) if shape[0]})
    changes[name] = (added, removed, nets)
    listed = ", ".join(nets) if 0 < len(nets) <= 4 else ""
    rows.append(f"{name:<6} {sum(start.values()):9d} {sum(final.values()):9d} {sum(added.values()):7d} "
                f"{sum(removed.values()):7d} {len(nets):6d}  {listed}".rstrip())

header = f"{'layer':<6} {'start':>9} {'final':>9} {'added':>7} {'removed':>7} {'nets':>6}  changed nets"
table = [header] + rows
print("\n".join(table))
for label, kinds in (("start", start_kinds), ("final", final_kinds)):
    print(f"note: {label}: {kinds['signal']} signal wire shapes, {kinds['special']} special, {kinds['fill']} fill")
changed_nets = sorted({net for _, _, nets in changes.values() for net in nets})
listed = ": " + ", ".join(changed_nets[:20]) + (" ..." if len(changed_nets) > 20 else "") if changed_nets else ""
print(f"note: {len(changed_nets)} nets with a changed shape{listed}")

if arguments.report:
    with open(arguments.report, "w") as report:
        report.write(f"# Generated by eco/metal/compare_layers.py from {arguments.start} and {arguments.final}\n")
        report.write("\n".join(table) + "\n")
        for name in layers:
            added, removed, nets = changes[name]
            for label, shapes in (("added", added), ("removed", removed)):
                for shape in sorted(shapes, key=str):
                    report.write(f"{name} {label} {describe(shape, scale)}\n")

# Frozen layers
failed = False
for name in arguments.frozen:
    added, removed, nets = changes[name]
    if added or removed:
        failed = True
        print(f"FAIL frozen layer {name}: shapes added {sum(added.values())}, removed {sum(removed.values())}, "
              f"on {len(nets)} nets")
        examples = [("added", shape) for shape in sorted(added, key=str)[:5]]
        examples += [("removed", shape) for shape in sorted(removed, key=str)[:5]]
        for label, shape in examples:
            print(f"  {label} {describe(shape, scale)}")
if arguments.frozen and not failed:
    print(f"pass frozen layers {', '.join(arguments.frozen)}: no shape added or removed")
print(f"note: compared in {time.time() - started:.0f} s")
sys.exit(1 if failed else 0)
