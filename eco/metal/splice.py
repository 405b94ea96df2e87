# Routed wiring of the fix's nets written into the real database
#
# The scratch session reads the top from its DEF, where the core becomes the rows' extent,
# so the result is never written from there. Each net's wiring is encoded again here, op
# by op, and then decoded once more and compared with the listing.
import argparse
import json
import sys

from openroad import Design, Tech
import odb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("wiring")
parser.add_argument("target")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.source)
block = design.getBlock()
db_tech = block.getDataBase().getTech()
wiring = json.load(open(arguments.wiring))
Decoder = odb.dbWireDecoder


def layer(name):
    found = db_tech.findLayer(name)
    if found is None:
        sys.exit(f"splice: no layer {name}")
    return found


def decode(wire):
    decoder = Decoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            return ops
        if op in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            ops.append((op, decoder.getLayer().getName(), decoder.getWireType()))
        elif op == Decoder.POINT:
            ops.append((op, *decoder.getPoint()))
        elif op == Decoder.POINT_EXT:
            ops.append((op, *decoder.getPoint_ext()))
        elif op == Decoder.TECH_VIA:
            ops.append((op, decoder.getTechVia().getName()))
        elif op == Decoder.RECT:
            index = decoder.getJunctionId()
            ops.append((op, *(wire.getData(index + k) for k in range(4))))
        elif op == Decoder.ITERM:
            ops.append((op, decoder.getITerm().getInst().getName(), decoder.getITerm().getMTerm().getName()))
        elif op == Decoder.BTERM:
            ops.append((op, decoder.getBTerm().getName()))
        else:
            ops.append((op,))


def listed(entry):
    op = entry["op"]
    if op in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
        return (op, entry["layer"], entry["type"])
    for key in ("point", "rect"):
        if key in entry:
            return (op, *entry[key])
    if "via" in entry:
        return (op, entry["via"])
    if "iterm" in entry:
        return (op, *entry["iterm"])
    if "bterm" in entry:
        return (op, entry["bterm"])
    return (op,)


shapes = 0
for name, ops in wiring.items():
    net = block.findNet(name)
    if net is None:
        sys.exit(f"splice: no net {name}")
    if net.isSpecial():
        sys.exit(f"splice: {name} is special")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for entry in ops:
        op = entry["op"]
        new_id = None
        if op == Decoder.PATH:
            encoder.newPath(layer(entry["layer"]), entry["type"])
        elif op == Decoder.JUNCTION:
            new_id = encoder.newPath(junctions[entry["junction"]], entry["type"])
        elif op == Decoder.SHORT:
            encoder.newPathShort(junctions[entry["junction"]], layer(entry["layer"]), entry["type"])
        elif op == Decoder.VWIRE:
            encoder.newPathVirtualWire(junctions[entry["junction"]], layer(entry["layer"]), entry["type"])
        elif op == Decoder.POINT:
            new_id = encoder.addPoint(*entry["point"])
        elif op == Decoder.POINT_EXT:
            new_id = encoder.addPoint(*entry["point"])
        elif op == Decoder.TECH_VIA:
            via = db_tech.findVia(entry["via"])
            if via is None:
                sys.exit(f"splice: no via {entry['via']}")
            new_id = encoder.addTechVia(via)
        elif op == Decoder.RECT:
            encoder.addRect(*entry["rect"])
        elif op == Decoder.ITERM:
            inst = block.findInst(entry["iterm"][0])
            encoder.addITerm(inst.findITerm(entry["iterm"][1]))
        elif op == Decoder.BTERM:
            encoder.addBTerm(block.findBTerm(entry["bterm"]))
        else:
            sys.exit(f"splice: {name} has wire op {op}")
        if new_id is not None and isinstance(new_id, int):
            junctions[entry["id"]] = new_id
        else:
            junctions[entry["id"]] = entry["id"]
    encoder.end()

    found = decode(wire)
    expected = [listed(entry) for entry in ops]
    if found != expected:
        mismatch = next(index for index, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]) \
            if len(found) == len(expected) else min(len(found), len(expected))
        sys.exit(f"splice: {name} decodes differently from its listing at op {mismatch} "
                 f"({found[mismatch:mismatch + 2]} against {expected[mismatch:mismatch + 2]})")
    shapes += len(ops)
    print(f"splice: {name} {len(ops)} ops")

print(f"splice: {len(wiring)} nets, {shapes} wire ops")
design.writeDb(arguments.target)
