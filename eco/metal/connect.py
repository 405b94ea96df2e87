# Spare cells reconnected as the mapping says, on a copy of the start database
import argparse
import sys
import tomllib

from openroad import Design, Tech
import odb

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("mapping")
parser.add_argument("target")
parser.add_argument("--nets", required=True, help="listing of the nets whose pins change")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the result, for the route's scratch session")
parser.add_argument("--new-nets", required=True, metavar="PREFIX",
                    help="prefix of the nets that the mapping may create; any other net must exist")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.start)
block = design.getBlock()
mapping = tomllib.load(open(arguments.mapping, "rb"))


def find_inst(name):
    inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        sys.exit(f"connect: no instance {name}")
    return inst


def find_net(name, create):
    net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if net is None:
        if not create:
            sys.exit(f"connect: no net {name}")
        net = odb.dbNet_create(block, name)
        print(f"connect: new net {name}")
    return net


# Moves
# A pin leaves its net and joins another. Do-not-touch is lifted on the cell and both nets
# for the move (ODB-0362, ODB-0372) and set again afterwards.
moves = []
for entry in mapping.get("spare", []):
    if not entry["instance"].startswith("spare_"):
        sys.exit(f"connect: {entry['instance']} is listed as a spare")
    for pin, net in entry["pins"].items():
        moves.append((entry["instance"], pin, net))
for entry in mapping.get("pin", []):
    if entry["instance"].startswith("spare_"):
        sys.exit(f"connect: {entry['instance']} is a spare, list it under [[spare]]")
    moves.append((entry["instance"], entry["pin"], entry["net"]))

touched = set()
for inst_name, pin, net_name in moves:
    inst = find_inst(inst_name)
    iterm = inst.findITerm(pin)
    if iterm is None:
        sys.exit(f"connect: {inst_name} has no pin {pin}")
    new_net = find_net(net_name, net_name.startswith(arguments.new_nets))
    old_net = iterm.getNet()
    if old_net is not None and old_net.getName() == new_net.getName():
        sys.exit(f"connect: {inst_name}/{pin} is already on {net_name}")
    held = [object for object in (inst, old_net, new_net) if object is not None and object.isDoNotTouch()]
    for object in held:
        object.setDoNotTouch(False)
    if old_net is not None:
        iterm.disconnect()
        touched.add(old_net.getName())
    iterm.connect(new_net)
    touched.add(new_net.getName())
    for object in held:
        object.setDoNotTouch(True)
    print(f"connect: {inst_name}/{pin} {old_net.getName() if old_net else '-'} -> {new_net.getName()}")

# Every net that changed must still have exactly one driver
for name in sorted(touched):
    net = block.findNet(name)
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) != 1:
        sys.exit(f"connect: net {name} has {len(drivers)} drivers")

with open(arguments.nets, "w") as listing:
    listing.write("\n".join(sorted(touched)) + "\n")
print(f"connect: {len(moves)} pins moved, {len(touched)} nets changed")
design.writeDb(arguments.target)
design.evalTclString(f"write_def {arguments.def_file}")
