# Spare cell groups on a grid over the registers, placed and fixed after global placement
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_stitch import port_of  # noqa: E402

# Group mix
# Two rows of cells, each row led by its tie cell. The low tie holds the inputs of the
# first row and the flops' data inputs, the high tie those of the second row.
FIRST_ROW = [("tielo", "TIELOx1"), ("inv_0", "INVx2"), ("inv_1", "INVx2"), ("nand2_0", "NAND2x1"),
             ("nand2_1", "NAND2x1"), ("nor2_0", "NOR2x1"), ("nor2_1", "NOR2x1"), ("aoi21", "AOI21x1"),
             ("oai21", "OAI21x1"), ("flop_0", "SDFHx1")]
SECOND_ROW = [("tiehi", "TIEHIx1"), ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"), ("xor2", "XOR2x1"),
              ("xnor2", "XNOR2x1"), ("buf_0", "BUFx2"), ("buf_1", "BUFx4"), ("flop_1", "SDFHx1")]
PREFIX = "spare_"


def main():
    source, target = sys.argv[1:3]
    pitch_x, pitch_y = (float(value) for value in os.environ["SPARE_PITCH"].split())
    clock_ports = os.environ["SPARE_CLOCKS"].split()
    flavour = {"LVT": "L", "RVT": "R", "SLVT": "SL"}[os.environ["VT_LIST"].split()[0]]

    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    db = tech.getDB()
    dbu = block.getDbUnitsPerMicron()

    def master(name):
        found = db.findMaster(f"{name}_ASAP7_75t_{flavour}")
        if found is None:
            sys.exit(f"spares: no master {name} in flavour {flavour}")
        return found

    # Registers and their clocks
    registers = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            box = inst.getBBox()
            clock = port_of(inst.findITerm("CLK"))
            registers.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, clock))
    if not registers:
        sys.exit("spares: no registers")
    clock_nets = {}
    for port in clock_ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"spares: no clock port {port}")
        clock_nets[port] = bterm.getNet()
    scan_enable = block.findBTerm("scan_en").getNet()

    # Grid over each clock's registers
    # Each grid cell that holds a register of the clock gets one group near its centre,
    # with its flops on that clock, so every register lies in the cell of a group of its own
    # clock.
    grids = []
    for clock in clock_ports:
        own = [(x, y) for x, y, register_clock in registers if register_clock == clock]
        if not own:
            sys.exit(f"spares: no register on {clock}")
        x_low, x_high = min(x for x, _ in own), max(x for x, _ in own)
        y_low, y_high = min(y for _, y in own), max(y for _, y in own)
        columns = max(1, math.ceil((x_high - x_low) / (pitch_x * dbu)))
        rows = max(1, math.ceil((y_high - y_low) / (pitch_y * dbu)))
        cell_width = max(1, (x_high - x_low) / columns)
        cell_height = max(1, (y_high - y_low) / rows)
        members = {}
        for x, y in own:
            column = min(columns - 1, int((x - x_low) / cell_width))
            row = min(rows - 1, int((y - y_low) / cell_height))
            members[(column, row)] = members.get((column, row), 0) + 1
        print(f"spares: {clock} grid {columns} x {rows} of {cell_width / dbu:.1f} x {cell_height / dbu:.1f} um "
              f"over {len(own)} registers, {len(members)} cells with registers")
        for column, row in sorted(members, key=lambda key: (key[1], key[0])):
            center = (int(x_low + (column + 0.5) * cell_width), int(y_low + (row + 0.5) * cell_height))
            grids.append((clock, center, members[(column, row)]))

    # Free sites
    # A group takes two rows side by side. Fixed cells (taps, macros with their halos,
    # blocks) and groups already placed keep it out.
    site_width = block.getRows()[0].getSite().getWidth()
    row_height = block.getRows()[0].getSite().getHeight()
    rows_by_y = {}
    for row in block.getRows():
        box = row.getBBox()
        rows_by_y.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getOrient()))
    halo = int(float(os.environ.get("MACRO_HALO", "0")) * dbu)
    blocked = []
    for inst in block.getInsts():
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            continue
        box = inst.getBBox()
        margin = halo if inst.getMaster().isBlock() else 0
        blocked.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))

    def span_width(cells):
        return sum(master(name).getWidth() for _, name in cells)

    group_width = max(span_width(FIRST_ROW), span_width(SECOND_ROW))

    def row_covers(y, x):
        return any(low <= x and x + group_width <= high for low, high, _ in rows_by_y.get(y, []))

    def free(x, y, near):
        if not (row_covers(y, x) and row_covers(y + row_height, x)):
            return False
        for x0, y0, x1, y1 in near:
            if x < x1 and x0 < x + group_width and y < y1 and y0 < y + 2 * row_height:
                return False
        return True

    def nearest_free(x, y):
        base_x = x // site_width * site_width
        base_y = y // row_height * row_height
        for reach in (5, 10, 20, 40):
            reach_dbu = reach * dbu
            near = [box for box in blocked if box[0] < x + reach_dbu + group_width and x - reach_dbu < box[2]
                    and box[1] < y + reach_dbu + 2 * row_height and y - reach_dbu < box[3]]
            candidates = sorted(
                (abs(step_x) * site_width + abs(step_y) * row_height, step_y, step_x)
                for step_y in range(-(reach_dbu // row_height), reach_dbu // row_height + 1)
                for step_x in range(-(reach_dbu // site_width), reach_dbu // site_width + 1))
            for _, step_y, step_x in candidates:
                candidate_x = base_x + step_x * site_width
                candidate_y = base_y + step_y * row_height
                if free(candidate_x, candidate_y, near):
                    return candidate_x, candidate_y
        sys.exit(f"spares: no room for a group near {x / dbu:.1f} {y / dbu:.1f} um")

    def orient_of(x, y):
        return next(orient for low, high, orient in rows_by_y[y] if low <= x < high)

    # Groups
    report = []
    for index, (clock, (center_x, center_y), count) in enumerate(grids):
        x, y = nearest_free(center_x - group_width // 2, center_y - row_height)
        name = f"{PREFIX}g{index:02d}"
        ties = {}
        for row_index, cells in enumerate((FIRST_ROW, SECOND_ROW)):
            row_y = y + row_index * row_height
            cell_x = x
            for kind, master_name in cells:
                inst = odb.dbInst_create(block, master(master_name), f"{name}_{kind}")
                inst.setOrient(orient_of(cell_x, row_y))
                inst.setLocation(cell_x, row_y)
                inst.setPlacementStatus("FIRM")
                cell_x += inst.getMaster().getWidth()
                if kind.startswith("tie"):
                    net = odb.dbNet_create(block, f"{name}_{'low' if kind == 'tielo' else 'high'}")
                    inst.findITerm("L" if kind == "tielo" else "H").connect(net)
                    ties[row_index] = net
                elif kind.startswith("flop"):
                    inst.findITerm("D").connect(ties[0])
                    inst.findITerm("SE").connect(scan_enable)
                    inst.findITerm("CLK").connect(clock_nets[clock])
                else:
                    for iterm in inst.getITerms():
                        if iterm.isInputSignal():
                            iterm.connect(ties[row_index])
        blocked.append((x, y, x + group_width, y + 2 * row_height))
        report.append(f"{name} {x / dbu:.3f} {y / dbu:.3f} {clock} {count}")

    # Supplies first, since global_connect passes over do-not-touch cells
    design.evalTclString("global_connect")
    for inst in block.getInsts():
        if inst.getName().startswith(PREFIX):
            inst.setDoNotTouch(True)
    for net in block.getNets():
        if net.getName().startswith(PREFIX):
            net.setDoNotTouch(True)

    count = sum(1 for inst in block.getInsts() if inst.getName().startswith(PREFIX))
    print(f"spares: {len(grids)} groups, {count} cells")
    with open(os.path.join(os.environ["BUILD_DIR"], "reports", "spares_placed.txt"), "w") as listing:
        listing.write("# group, x and y of its lower left corner (um), clock, registers in its grid cell\n")
        listing.write("\n".join(report) + "\n")
    for line in report:
        print(f"spares: {line}")
    design.writeDb(target)


if __name__ == "__main__":
    main()
