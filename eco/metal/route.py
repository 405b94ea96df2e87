# Route of the fix's nets alone, on M2 to M5, in a scratch session read from the DEF
#
# Every other net is held as special wiring, which the router treats as fixed metal, so
# no wire of the start can move and M6, M7, V5 and V6 stay as they are. The routed nets'
# wiring goes to a listing that splice.py writes into the real database.
import argparse
import json
import sys

from openroad import Design, Tech
import odb

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("nets")
parser.add_argument("wiring", help="listing of the routed nets' wiring (JSON)")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--bottom", default="M2")
parser.add_argument("--top", default="M5")
parser.add_argument("--reports", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--scratch", required=True, help="database of the scratch session after routing")
parser.add_argument("--listing-only", action="store_true", help="list the wiring of an earlier scratch database")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
if arguments.listing_only:
    design.readDb(arguments.scratch)
else:
    for lef in arguments.lef:
        tech.readLef(lef)
    design.readDef(arguments.def_file)
block = design.getBlock()
fix_nets = [line.strip() for line in open(arguments.nets) if line.strip()]
missing = [name for name in fix_nets if block.findNet(name) is None]
if missing:
    sys.exit(f"route: nets not in the DEF: {missing}")


# The decoder's getRect takes its results by reference, which Python cannot, so a patch's
# offsets from its point are read from the wire's data: the RECT op and three operands.
def rect_of(wire, index):
    if wire.getOpcode(index) & 0x1F != 14 or any(wire.getOpcode(index + k) & 0x1F != 11 for k in (1, 2, 3)):
        sys.exit(f"route: wire of {wire.getNet().getName()} has no patch at {index}")
    return [wire.getData(index + k) for k in range(4)]


# Held nets
# Each wire shape becomes a special box of the same net, on the same layer or via.
def hold(net):
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox_create(swire, via, path_shape.point.getX(), path_shape.point.getY(), "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "NONE")
        # The router's patches (RECT ops) are not path shapes, so they come from the
        # decoder: an offset box from the last point, on the current layer.
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op == odb.dbWireDecoder.POINT:
                point = decoder.getPoint()[:2]
            elif op == odb.dbWireDecoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif op == odb.dbWireDecoder.RECT:
                low_x, low_y, high_x, high_y = rect_of(wire, decoder.getJunctionId())
                odb.dbSBox_create(swire, decoder.getLayer(), point[0] + low_x, point[1] + low_y,
                                  point[0] + high_x, point[1] + high_y, "NONE")
        odb.dbWire_destroy(wire)
    net.setSpecial()


held = 0
for net in [] if arguments.listing_only else block.getNets():
    if net.getName() in fix_nets:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        continue
    if net.isSpecial():
        continue
    hold(net)
    held += 1
print(f"route: {held} nets held as special wiring, {len(fix_nets)} to route")

# Route
if not arguments.listing_only:
    design.evalTclString(f"set_thread_count {arguments.threads}")
    design.evalTclString(f"set_routing_layers -signal {arguments.bottom}-{arguments.top}")
    design.evalTclString(f"global_route -guide_file {arguments.reports}/guides.txt -congestion_report_file "
                         f"{arguments.reports}/congestion.rpt -verbose")
    design.evalTclString(f"detailed_route -output_drc {arguments.reports}/route_drc.rpt -verbose 1")
    design.writeDb(arguments.scratch)

# Wiring of the routed nets, op by op
wiring = {}
for name in fix_nets:
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        sys.exit(f"route: {name} has no wiring after routing")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        entry = {"op": op, "id": decoder.getJunctionId()}
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            entry["layer"] = decoder.getLayer().getName()
            entry["type"] = decoder.getWireType()
            if op != odb.dbWireDecoder.PATH:
                entry["junction"] = decoder.getJunctionValue()
        elif op == odb.dbWireDecoder.POINT:
            entry["point"] = list(decoder.getPoint())
        elif op == odb.dbWireDecoder.POINT_EXT:
            entry["point"] = list(decoder.getPoint_ext())
        elif op == odb.dbWireDecoder.TECH_VIA:
            entry["via"] = decoder.getTechVia().getName()
        elif op == odb.dbWireDecoder.VIA:
            sys.exit(f"route: {name} uses the generated via {decoder.getVia().getName()}")
        elif op == odb.dbWireDecoder.RECT:
            entry["rect"] = rect_of(wire, decoder.getJunctionId())
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            entry["iterm"] = [iterm.getInst().getName(), iterm.getMTerm().getName()]
        elif op == odb.dbWireDecoder.BTERM:
            entry["bterm"] = decoder.getBTerm().getName()
        elif op == odb.dbWireDecoder.RULE:
            sys.exit(f"route: {name} has a non-default rule")
        else:
            sys.exit(f"route: {name} has wire op {op}")
        if decoder.getColor() is not None:
            sys.exit(f"route: {name} has a coloured shape")
        ops.append(entry)
    wiring[name] = ops

with open(arguments.wiring, "w") as listing:
    json.dump(wiring, listing, indent=0)
print(f"route: wiring of {len(wiring)} nets written")
