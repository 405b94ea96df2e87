# Floorplan and scan targets on a floorplanned or placed database
import importlib.util
import os
import re
import sys
import tomllib

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_stitch import FIRST_STAGE, block_chain_lengths, port_of  # noqa: E402

database = sys.argv[1]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
level = os.environ["LEVEL"]
limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
failures = []

# The specification's widest channel, between partitions and between a partition and the T
max_channel = 12.0


def check(condition, message):
    print(f"{'pass' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def um(value):
    return value / dbu


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
placed = any(inst.getPlacementStatus() == "PLACED" for inst in cells)
core = block.getCoreArea()
die = block.getDieArea()
row = block.getRows()[0]
site_width = row.getSite().getWidth()
site_height = row.getSite().getHeight()
legal = placed and all((inst.getLocation()[0] - core.xMin()) % site_width == 0
                       and (inst.getLocation()[1] - core.yMin()) % site_height == 0 for inst in cells)
halo = int(round(float(os.environ["MACRO_HALO"]) * dbu))
ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def signal_pin_edges(inst):
    return {iterm.getBBox().xMax() if iterm.getBBox().xMax() == inst.getBBox().xMax() else iterm.getBBox().xMin()
            for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")}


def keep_outs(members):
    # No row, and once legalized no cell, may come within the halo of a macro.
    for inst in members:
        box = inst.getBBox()
        keep_out = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)

        def inside(other):
            return other.xMin() < keep_out[2] and keep_out[0] < other.xMax() \
                and other.yMin() < keep_out[3] and keep_out[1] < other.yMax()

        rows = [row.getName() for row in block.getRows() if inside(row.getBBox())]
        check(not rows, f"no row within {um(halo):.2f} um of {inst.getName()}")
        if legal:
            intruders = [cell.getName() for cell in cells if cell.isPlaced() and inside(cell.getBBox())]
            check(not intruders, f"no cell within {um(halo):.2f} um of {inst.getName()} {intruders[:5]}")


def bank_floorplan():
    # Start utilization
    # Measured on the floorplan, before placement adds buffers.
    if not placed:
        utilization = 100 * sum(area(inst) for inst in insts) / core.area()
        target = float(os.environ["CORE_UTILIZATION"])
        check(abs(utilization - target) <= 1.0, f"start utilization {utilization:.1f}% within 1 point of {target:.0f}%")

    # Macros
    # The macros stand in columns from the core's west edge with no more than a channel
    # between them, each mirrored so that its pins, which the master has on its left edge,
    # face east towards the logic.
    channel = int(round(float(os.environ["MACRO_CHANNEL"]) * dbu))
    spans = sorted({(inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in macros})
    check(spans[0][0] == core.xMin(), "macros start at the core's west edge")
    gaps = [right[0] - left[1] for left, right in zip(spans, spans[1:])]
    check(all(0 < gap <= halo + channel + 2.16 * dbu for gap in gaps), f"macro columns close up ({[um(gap) for gap in gaps]} um apart)")
    for inst in macros:
        check(inst.getOrient() == "MY", f"{inst.getName()} is MY ({inst.getOrient()})")
        check(signal_pin_edges(inst) == {inst.getBBox().xMax()}, f"{inst.getName()} has every signal pin on its east edge")

    keep_outs(macros)
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    check(len(soft) == len(spans) - 1, f"{len(soft)} hold buffer channels beside {len(spans)} macro columns")

    # Ports
    # Every signal port sits on the east edge in the level's group order, north to south,
    # centered on the core.
    spec = importlib.util.spec_from_file_location("pins", os.path.join(os.environ["LEVEL_DIR"], "pins.py"))
    pins = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(pins)

    layers = set()
    edge = True
    for bterm in ports:
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
                edge = edge and box.xMax() == die.xMax()
    check(layers == {"M4"}, f"signal ports on M4 ({sorted(layers)})")
    check(edge, "signal ports on the east edge")

    rank = {}
    for group_index, group in enumerate(pins.groups):
        for base_index, base in enumerate(group):
            rank[base] = (group_index, base_index)
    expected = sorted(ports, key=lambda bterm: (rank.get(pins.base_of(bterm.getName()), (99, 0)), -pins.bit_of(bterm.getName())))
    actual = sorted(ports, key=lambda bterm: -bterm.getBBox().yMin())
    check([b.getName() for b in actual] == [b.getName() for b in expected], "port order north to south follows the groups")
    top = max(bterm.getBBox().yMax() for bterm in ports)
    bottom = min(bterm.getBBox().yMin() for bterm in ports)
    center = (core.yMin() + core.yMax()) / 2
    check(abs((top + bottom) / 2 - center) <= 1.0 * dbu, f"port row centered ({um((top + bottom) / 2):.2f} um)")


def top_floorplan():
    banks = {int(inst.getName()[-1]): inst for inst in macros if re.fullmatch(r"u_bank\d", inst.getName())}
    srams = [inst for inst in macros if inst not in banks.values()]
    check(sorted(banks) == [0, 1, 2, 3], f"banks u_bank0 to u_bank3 ({sorted(banks)})")
    if sorted(banks) != [0, 1, 2, 3]:
        return
    box = {index: inst.getBBox() for index, inst in banks.items()}

    # Banks
    # Each bank sits in the corner of its quad position, the west ones R0 and the east ones
    # MY, so all four face the column with their ports. The south banks stand on the strip.
    check(box[0].xMin() == core.xMin() and box[0].yMax() == core.yMax(), "u_bank0 in the north-west corner")
    check(box[1].xMax() == core.xMax() and box[1].yMax() == core.yMax(), "u_bank1 in the north-east corner")
    check(box[2].xMin() == core.xMin() and box[2].yMin() > core.yMin(), "u_bank2 in the west, on the south strip")
    check(box[3].xMax() == core.xMax() and box[3].yMin() > core.yMin(), "u_bank3 in the east, on the south strip")
    for index, orient in ((0, "R0"), (1, "MY"), (2, "R0"), (3, "MY")):
        check(banks[index].getOrient() == orient, f"u_bank{index} is {orient} ({banks[index].getOrient()})")

    # Channels
    # The column is where the rows run north of the south banks' lower edge and east of the
    # west banks; the west channel's own rows lie west of that.
    column_rows = [row.getBBox() for row in block.getRows()
                   if row.getBBox().yMin() >= box[2].yMin() and row.getBBox().xMin() >= box[0].xMax()]
    column_west = min(row.xMin() for row in column_rows)
    column_east = max(row.xMax() for row in column_rows)
    channels = {
        "between u_bank0 and u_bank2": box[0].yMin() - box[2].yMax(),
        "between u_bank1 and u_bank3": box[1].yMin() - box[3].yMax(),
        "between u_bank0 and the column": column_west - box[0].xMax(),
        "between u_bank2 and the column": column_west - box[2].xMax(),
        "between the column and u_bank1": box[1].xMin() - column_east,
        "between the column and u_bank3": box[3].xMin() - column_east,
    }
    for name, width in channels.items():
        check(0 < um(width) <= max_channel, f"channel {name} {um(width):.2f} um, at most {max_channel:.0f}")

    # Start utilization
    # The T is sized by its macros and the die's aspect, so it may start emptier than the
    # target, never fuller. Its area is the rows plus the macros with their halos.
    if not placed:
        logic = sum(area(inst) for inst in cells) + sum(area(inst) for inst in srams)
        region = sum(row.getBBox().area() for row in block.getRows()) \
            + sum((inst.getBBox().getDX() + 2 * halo) * (inst.getBBox().getDY() + 2 * halo) for inst in srams)
        utilization = 100 * logic / region
        target = float(os.environ["CORE_UTILIZATION"])
        check(utilization <= target + 1.0, f"start utilization of the T {utilization:.1f}%, at most {target:.0f}%")

    # Macros
    # The SRAMs stand in the column with their pins, on the master's left edge, turned
    # towards the column's middle, where their logic is.
    middle = (column_west + column_east) / 2
    for inst in srams:
        sram = inst.getBBox()
        facing = sram.xMax() if (sram.xMin() + sram.xMax()) / 2 < middle else sram.xMin()
        check(column_west <= sram.xMin() and sram.xMax() <= column_east, f"{inst.getName()} in the column")
        check(signal_pin_edges(inst) == {facing}, f"{inst.getName()} ({inst.getOrient()}) has its pins towards the column's middle")
    keep_outs(macros)

    # Ports
    def named(pattern):
        return [bterm for bterm in ports if re.fullmatch(pattern, bterm.getName())]

    def center(bterm):
        pin = bterm.getBBox()
        return ((pin.xMin() + pin.xMax()) / 2, (pin.yMin() + pin.yMax()) / 2)

    def on_edge(bterm):
        pin = bterm.getBBox()
        return {die.xMin(): "west", die.xMax(): "east"}.get(pin.xMin() if pin.xMin() == die.xMin() else pin.xMax()) \
            or {die.yMin(): "south", die.yMax(): "north"}.get(pin.yMin() if pin.yMin() == die.yMin() else pin.yMax())

    south = named(r"(frag|wb)_.*")
    west = named(r"(ahb_.*|hclk|hresetn|clk|rst_n)")
    north = named(r"scan_.*")
    check(len(south) + len(west) + len(north) == len(ports), f"every port in a group ({len(ports)} ports)")
    for name, members, side in (("fragment and writeback", south, "south"), ("AHB, clock and reset", west, "west"),
                                ("scan", north, "north")):
        wrong = [bterm.getName() for bterm in members if on_edge(bterm) != side]
        check(not wrong, f"{name} ports on the {side} edge {wrong[:5]}")

    # Pin lanes
    # The wide ports take the middle 60% of the south edge in four equal lanes. Lane i
    # carries fragment pixel i and writeback pixel 3 - i, and the handshake, quad index,
    # mode and tile end bits sit between lanes 1 and 2.
    width = die.xMax() - die.xMin()
    lanes_west = die.xMin() + width // 5
    lane_width = (width * 3 // 5) // 4
    xs = [center(bterm)[0] for bterm in south]
    check(lanes_west <= min(xs) and max(xs) <= lanes_west + 4 * lane_width, "wide ports within the middle 60% of the south edge")
    for lane in range(4):
        pixel = named(rf"frag_color\[(\d+)\]")
        members = [b for b in pixel if int(re.search(r"\d+", b.getName()).group()) // 32 == lane]
        members += [b for b in named(r"frag_coverage\[\d+\]") if int(re.search(r"\d+", b.getName()).group()) // 4 == lane]
        members += [b for b in named(r"wb_color\[\d+\]") if int(re.search(r"\d+", b.getName()).group()) // 32 == 3 - lane]
        low = lanes_west + lane * lane_width
        outside = [b.getName() for b in members if not low <= center(b)[0] <= low + lane_width]
        check(len(members) == 68 and not outside, f"lane {lane}: fragment pixel {lane} and writeback pixel {3 - lane} {outside[:3]}")
    control = named(r"(frag_(valid|ready|quad.*|additive|tile_end)|wb_(valid|ready|quad.*|last))")
    lane_one = max(center(b)[0] for b in named(r"frag_color\[(3[2-9]|[45]\d|6[0-3])\]"))
    lane_two = min(center(b)[0] for b in named(r"frag_color\[(6[4-9]|[78]\d|9[0-5])\]"))
    check(all(lane_one < center(b)[0] < lane_two for b in control), "handshake, quad, mode and tile end between lanes 1 and 2")

    # West and north
    # AHB, clocks and resets enter where the channel between u_bank0 and u_bank2 meets the
    # west edge, and scan sits on the north edge above the column.
    check(all(box[2].yMax() <= center(b)[1] <= box[0].yMin() for b in west), "AHB, clocks and resets within the west channel")
    check(all(box[0].xMax() <= center(b)[0] <= box[1].xMin() for b in north), "scan ports above the column")


def macro_gates():
    # Every SRAM clock pin is driven by its own clock gate, fixed within 10 um of the pin.
    reach = 10.0
    for inst in macros:
        if not inst.getMaster().getName().startswith("fake"):
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() not in ("clk", "rclk", "wclk"):
                continue
            name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            drivers = [other.getInst() for other in (net.getITerms() if net else []) if other.isOutputSignal()]
            gates = [gate for gate in drivers if gate.getMaster().getName().startswith("ICG")]
            if len(gates) != 1 or len(net.getITerms()) != 2:
                check(False, f"{name} driven by a clock gate of its own ({[gate.getName() for gate in drivers]})")
                continue
            gate = gates[0]
            pin = iterm.getBBox()
            box = gate.getBBox()
            distance = um(abs((box.xMin() + box.xMax()) - (pin.xMin() + pin.xMax())) / 2
                          + abs((box.yMin() + box.yMax()) - (pin.yMin() + pin.yMax())) / 2)
            check(gate.isFixed() and distance <= reach,
                  f"{name} gate {gate.getName()} fixed within {reach:.0f} um of the pin ({distance:.2f} um, {gate.getPlacementStatus()})")


def routing_layers():
    # The locked limits name the top signal and supply layers.
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    check(os.environ["MAX_ROUTING_LAYER"] == top_layer, f"flow's top routing layer {os.environ['MAX_ROUTING_LAYER']} is {top_layer}")
    check(block.getMinRoutingLayer() == block.getTech().findLayer(os.environ["MIN_ROUTING_LAYER"]).getRoutingLevel(),
          f"lowest signal layer {os.environ['MIN_ROUTING_LAYER']}")
    top_level = block.getTech().findLayer(top_layer).getRoutingLevel()
    check(block.getMaxRoutingLayer() == top_level, f"highest signal layer {top_layer}")
    high_wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getRoutingLevel() > top_level:
                    high_wires += 1
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
    check(high_wires == 0, f"no supply wire above {top_layer}")
    check(supply_layers == {supply_layer}, f"supply pins on {supply_layer} ({sorted(supply_layers)})")


# Scan
# Buffers and inverters on scan nets are looked through, since repair may add them.
def is_buffer(master):
    return master.getName().startswith(("BUF", "HB", "INV"))


def through_buffers(net):
    reached = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for bterm in current.getBTerms():
            reached.add((bterm.getName(), "port"))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst.getMaster()):
                output = next(other for other in inst.getITerms() if other.isOutputSignal())
                if output.getNet() is not None:
                    stack.append(output.getNet())
            else:
                reached.add((inst.getName(), iterm.getMTerm().getName()))
    return reached


def scan():
    flops = [inst for inst in cells if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    check(not plain, f"every flop is a scan flop {plain[:5]}")
    enabled = through_buffers(block.findBTerm("scan_en").getNet())
    missing = [inst.getName() for inst in flops if (inst.getName(), "SE") not in enabled]
    check(not missing, f"every scan enable on scan_en {missing[:5]}")
    gates = [inst for inst in cells if inst.getMaster().getName().startswith("ICG")]
    ungated = [inst.getName() for inst in gates if (inst.getName(), "SE") not in enabled]
    check(not ungated, f"every clock gate test enable on scan_en {ungated[:5]}")
    blocks_enabled = [inst.getName() for inst in macros if inst.findITerm("scan_en") is not None
                      and (inst.getName(), "scan_en") not in enabled]
    check(not blocks_enabled, f"every block's scan_en on scan_en {blocks_enabled}")

    if not any(inst.findITerm("SI").getNet() is not None for inst in flops):
        print("note: scan chains not stitched yet")
        return

    # Chains
    # A chain runs from scan_in to scan_out of its index, through our flops and through a
    # block from its scan_in to its scan_out of the same index, on one clock, and never ends
    # on a synchronizer's first stage.
    by_name = {inst.getName(): inst for inst in flops + macros}
    seen = set()
    chains = {}
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        end = f"scan_out[{index}]"
        chain = {"clocks": set(), "here": 0, "inside": 0, "last": None}
        while net is not None and (end, "port") not in through_buffers(net):
            links = [(name, pin) for name, pin in through_buffers(net)
                     if name in by_name and (pin == "SI" or pin.startswith("scan_in["))]
            if len(links) != 1 or links[0] in seen:
                net = None
                break
            name, pin = links[0]
            inst = by_name[name]
            seen.add((name, pin))
            if pin == "SI":
                chain["clocks"].add(port_of(inst.findITerm("CLK")))
                chain["here"] += 1
                chain["last"] = name
                net = inst.findITerm("QN").getNet()
            else:
                bit = int(re.search(r"\d+", pin).group())
                chain["clocks"].add(port_of(inst.findITerm("clk")))
                chain["inside"] = block_chain_lengths(inst.getMaster().getName())[bit]
                chain["block"] = name
                chain["last"] = None
                net = inst.findITerm(f"scan_out[{bit}]").getNet()
        faults = []
        if net is None:
            faults.append(f"does not reach {end}")
        if len(chain["clocks"]) != 1:
            faults.append("mixes clocks")
        if chain["last"] is not None and FIRST_STAGE.search(chain["last"]):
            faults.append(f"ends on {chain['last']}")
        clocks = " ".join(sorted(map(str, chain["clocks"])))
        check(not faults, f"chain {index} on {clocks}, {chain['inside'] + chain['here']} flops {faults}")
        chains[index] = chain
        index += 1

    held = sum(1 for name, pin in seen if pin == "SI")
    check(held == len(flops), f"chains hold {held} of {len(flops)} scan flops")
    for clock in sorted({clock for chain in chains.values() for clock in chain["clocks"]}, key=str):
        members = {i: c for i, c in chains.items() if clock in c["clocks"]}
        through = [c["inside"] + c["here"] for c in members.values() if "block" in c]
        own = [c["here"] for c in members.values() if "block" not in c]
        listing = ", ".join(f"{i}: {c['inside'] + c['here']}" for i, c in members.items())
        print(f"note: {clock} chains {listing}")
        check(all(c["here"] >= 1 for c in members.values() if "block" in c),
              f"{clock} chains through blocks take at least one flop here")
        check(not own or max(own) - min(own) <= 1, f"{clock} chains of our own within one flop ({own})")
        check(not own or not through or max(own) <= max(through), f"{clock} chains of our own no longer than those through blocks")


if level == "fcu_bank":
    bank_floorplan()
else:
    top_floorplan()
macro_gates()
routing_layers()
scan()

print(f"check_floorplan: {len(failures)} failures")
sys.exit(1 if failures else 0)
