# Scan chains stitched by placement, one clock to a chain
import os
import re
import sys

import odb
from openroad import Design, Tech

# Synchronizer first stages, named by their wrappers. A chain never ends on one, so no
# scan_out port is timed from a stage that samples another clock.
FIRST_STAGE = re.compile(r"(sync|reset)_stage1(?!\d)")


def bit_of(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def port_of(iterm):
    # The input port that drives this pin, through buffers, inverters and clock gates.
    net = iterm.getNet()
    while net is not None:
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().getMaster().isBlock():
            return None
        cell = drivers[0].getInst()
        inputs = [other for other in cell.getITerms() if other.isInputSignal()]
        upstream = cell.findITerm("CLK") or (inputs[0] if len(inputs) == 1 else None)
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def block_chain_lengths(master):
    # A hardened block's own chains, from the listing it hands over with its views.
    listing = os.path.join(os.environ["BLOCK_VIEWS"], f"{master}_scan_chains.txt")
    lengths = {}
    for line in open(listing):
        match = re.match(r"chain (\d+) \S+ (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def fill(lengths, count):
    # Hand out count flops one at a time to the shortest chain.
    added = [0] * len(lengths)
    for _ in range(count):
        shortest = min(range(len(lengths)), key=lambda i: (lengths[i] + added[i], i))
        added[shortest] += 1
    return added


def main():
    source, target = sys.argv[1:3]

    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    scan_in = {bit_of(b.getName()): b for b in block.getBTerms() if b.getName().startswith("scan_in[")}
    flavour = {"LVT": "L", "RVT": "R", "SLVT": "SL"}[os.environ["VT_LIST"].split()[0]]
    port_buffer = tech.getDB().findMaster(f"BUFx4_ASAP7_75t_{flavour}")
    scan_out = {bit_of(b.getName()): b for b in block.getBTerms() if b.getName().startswith("scan_out[")}
    if not scan_in or sorted(scan_in) != sorted(scan_out):
        sys.exit("scan_stitch: scan_in and scan_out differ in width")

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if any(inst.findITerm("SI").getNet() is not None for inst in flops):
        sys.exit("scan_stitch: the design is stitched already")

    clocks = {}
    for flop in flops:
        clock = port_of(flop.findITerm("CLK"))
        if clock is None:
            sys.exit(f"scan_stitch: no clock port reaches {flop.getName()}")
        clocks.setdefault(clock, []).append(flop)

    # Chains through hardened blocks
    # The RTL wires some scan_in ports straight to a block's scan_in. Each such chain leaves
    # the block at its scan_out of the same index and runs on through flops of the block's
    # clock to our scan_out of the port's index.
    chains = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() or inst.findITerm("scan_in[0]") is None:
            continue
        lengths = block_chain_lengths(inst.getMaster().getName())
        clock = port_of(inst.findITerm("clk"))
        for index, length in lengths.items():
            port = port_of(inst.findITerm(f"scan_in[{index}]"))
            if port is None or not port.startswith("scan_in["):
                sys.exit(f"scan_stitch: {inst.getName()} scan_in[{index}] is not on a scan_in port")
            output = inst.findITerm(f"scan_out[{index}]")
            if output.getNet() is None:
                output.connect(odb.dbNet_create(block, f"{inst.getName()}_scan_out_{index}"))
            x, y = output.getAvgXY()[1:]
            chains[bit_of(port)] = {
                "clock": clock, "start": output.getNet(), "inside": length,
                "through": f"{length} in {inst.getName()}", "anchor": (x, y)}

    # Chain lengths
    # A chain through a block takes at least one of our flops, so the path from the block's
    # scan_out to our port starts at a register of ours and keeps the port's own budget.
    def plan(clock, own):
        through = [chain["inside"] + 1 for chain in chains.values() if chain["clock"] == clock and chain["anchor"]]
        lengths = through + [0] * own
        extra = fill(lengths, len(clocks[clock]) - len(through))
        return [length + added for length, added in zip(lengths, extra)]

    # Chains of our own
    # Every clock without a block chain takes one free chain, and each free chain left goes
    # to the clock whose longest chain is then the longest. Clocks take their chains in
    # index order, the clock with most flops first.
    free = sorted(set(scan_in) - set(chains))
    owned = {clock: 0 if any(chain["clock"] == clock for chain in chains.values()) else 1 for clock in clocks}
    if sum(owned.values()) > len(free):
        sys.exit(f"scan_stitch: {len(free)} free chains for {len(clocks)} clocks")
    for _ in range(len(free) - sum(owned.values())):
        owned[max(clocks, key=lambda clock: max(plan(clock, owned[clock]) or [0]))] += 1
    for clock in sorted(clocks, key=lambda clock: -len(clocks[clock])):
        for _ in range(owned[clock]):
            chains[free.pop(0)] = {"clock": clock, "start": None, "inside": 0, "through": "", "anchor": None}

    # Flop order
    # We walk the core in horizontal bands 5.4 um high, east to west and back, and cut that
    # walk into chains, so each link is short and no chain crosses the die twice.
    band = int(5.4 * dbu)

    def walk_key(inst):
        x, y = inst.getLocation()
        row = y // band
        return (row, x if row % 2 else -x)

    for clock, members in clocks.items():
        indices = sorted(index for index, chain in chains.items() if chain["clock"] == clock)
        for index, size in zip(indices, plan(clock, owned[clock])):
            chains[index]["size"] = size - chains[index]["inside"]

        # Segments after blocks, nearest flops first
        left = sorted(members, key=lambda inst: inst.getName())
        for index in indices:
            chain = chains[index]
            if chain["anchor"] is None:
                continue
            x, y = chain["anchor"]
            near = sorted((inst for inst in left if not FIRST_STAGE.search(inst.getName())),
                          key=lambda inst: abs(inst.getLocation()[0] - x) + abs(inst.getLocation()[1] - y))
            chain["flops"] = near[:chain["size"]]
            taken = set(chain["flops"])
            left = [inst for inst in left if inst not in taken]

        # Own chains along the walk
        order = sorted(left, key=walk_key)
        for index in indices:
            chain = chains[index]
            if chain["anchor"] is None:
                chain["flops"], order = order[:chain["size"]], order[chain["size"]:]

    # Chain ends
    # A first stage that the cut left at a chain's end swaps places with the last other flop.
    for chain in chains.values():
        members = chain["flops"]
        if members and FIRST_STAGE.search(members[-1].getName()):
            others = [i for i, inst in enumerate(members) if not FIRST_STAGE.search(inst.getName())]
            if not others:
                sys.exit("scan_stitch: a chain holds only synchronizer first stages")
            members.append(members.pop(others[-1]))

    # Links
    # SDFH has only QN, so every link inverts: the shift data alternates in polarity along
    # a chain, which the shift simulation accounts for.
    listing = []
    port_buffers = []
    for index in sorted(chains):
        chain = chains[index]
        net = chain["start"]
        if net is None and chain["flops"]:
            # A chain that starts at its port gets a port buffer beside its first flop, as
            # every other input has one since global placement.
            port_net = scan_in[index].getNet()
            if port_net is None:
                port_net = odb.dbNet_create(block, f"scan_in_{index}")
                scan_in[index].connect(port_net)
            buffer = odb.dbInst_create(block, port_buffer, f"port_buffer_scanin{index}")
            net = odb.dbNet_create(block, f"port_net_scanin{index}")
            buffer.findITerm("A").connect(port_net)
            buffer.findITerm("Y").connect(net)
            buffer.setLocation(*chain["flops"][0].getLocation())
            buffer.setPlacementStatus("PLACED")
            port_buffers.append(buffer)
        for flop in chain["flops"]:
            # Spare flops are do-not-touch, which odb also applies to connecting their pins.
            held = flop.isDoNotTouch()
            flop.setDoNotTouch(False)
            flop.findITerm("SI").connect(net)
            output = flop.findITerm("QN")
            net = output.getNet()
            if net is None:
                net = odb.dbNet_create(block, f"{flop.getName()}_scan")
                output.connect(net)
            flop.setDoNotTouch(held)

        # The RTL ties scan_out low until the chain drives it.
        port = scan_out[index]
        old = port.getNet()
        port.disconnect()
        port.connect(net)
        if old is not None and not old.getBTerms():
            loads = [iterm for iterm in old.getITerms() if iterm.isInputSignal()]
            if not loads:
                for iterm in list(old.getITerms()):
                    odb.dbInst_destroy(iterm.getInst())
                odb.dbNet_destroy(old)

        members = chain["flops"]
        here = f"{len(members)} here" if not chain["through"] else f"{chain['through']}, {len(members)} here"
        ends = " ... ".join(flop.getName().replace("\\", "") for flop in (members[0], members[-1])) if members else ""
        listing.append(f"chain {index} {chain['clock']} {chain['inside'] + len(members)} flops: {here}, {ends}")

    # global_connect passes over do-not-touch cells, so the port buffers get their
    # supplies first.
    design.evalTclString("global_connect")
    for buffer in port_buffers:
        buffer.setDoNotTouch(True)

    with open(os.path.join(os.environ["BUILD_DIR"], "reports", "scan_chains.txt"), "w") as report:
        report.write("\n".join(listing) + "\n")
    print("\n".join(f"scan_stitch: {line}" for line in listing))

    design.writeDb(target)


if __name__ == "__main__":
    main()
