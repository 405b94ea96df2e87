# fcu_bank outline, rows and SRAM placement
import math
import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(microns, step):
    return math.ceil(microns / step - 1e-9) * step


floorplan = design.getFloorplan()
site = floorplan.findSite("asap7sc7p5t")
row_height = site.getHeight() / dbu

# Outline grid
# Every outline edge and macro corner sits on 2.16 um, the common multiple of the row
# height (0.27), the site width (0.054) and the M4 track pitch (0.048), so macro pins
# land on M4 tracks and mirrored copies at the top stay on the same grid.
grid = 2.16
margin = float(os.environ["CORE_MARGIN"])
halo = float(os.environ["MACRO_HALO"])
channel = float(os.environ["MACRO_CHANNEL"])
utilization = float(os.environ["CORE_UTILIZATION"]) / 100
aspect = float(os.environ["CORE_ASPECT"])

# Area to place
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)

# We count a tap for every 25 um of row and four row ends per row, since the rows stop
# at the macros.
tap = block.getDataBase().findMaster("TAPCELL_ASAP7_75t_R")
tap_area = tap.getWidth() * tap.getHeight() / dbu / dbu

core_area = (cell_area + macro_area) / utilization
for _ in range(3):
    width = math.sqrt(core_area / aspect)
    rows = core_area / width / row_height
    taps = rows * (width / 25 + 4)
    core_area = (cell_area + macro_area + taps * tap_area) / utilization

# Macro columns
# The slot update reads the metadata regfile in the cycle that closes its loop, so that
# regfile stands nearest the logic. The tile color SRAM carries the widest buses
# (128 bits each way) and comes next. The four slot color SRAMs, 32 bits each, stand two
# to a column at the west edge. Every column turns its pins (the master's left edge) to
# the east, and the channel east of each column keeps rows for the SRAM input hold buffers.
by_master = {}
for inst in sorted(macros, key=lambda inst: inst.getName()):
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)

slots = by_master.pop("fakeram7_256x32")
columns = [slots[0:2], slots[2:4], by_master.pop("fakeram_256x128"), by_master.pop("fakeregfile_128x64")]
columns = [column for column in columns if column]
if by_master:
    sys.exit(f"floorplan: no column for {sorted(by_master)}")


def width_of(inst):
    return inst.getMaster().getWidth() / dbu


def height_of(inst):
    return inst.getMaster().getHeight() / dbu


tallest = max(sum(height_of(inst) for inst in column) + 2 * halo * (len(column) - 1) for column in columns)

# Core outline
# The outline is fixed at RTL freeze as CORE_SIZE. We still size the core from the netlist and
# stop when the netlist would need more than the fixed core at the start utilization.
core_height = snap(math.sqrt(core_area * aspect), grid)
core_height = max(core_height, snap(tallest + 2 * halo, grid))
core_width = round(core_area / core_height / grid) * grid
fixed_width, fixed_height = (float(value) for value in os.environ["CORE_SIZE"].split())
print(f"floorplan: netlist asks for a core of {core_width:.2f} x {core_height:.2f} um, fixed at {fixed_width:.2f} x {fixed_height:.2f} um")
if core_width * core_height > fixed_width * fixed_height + 1e-6 or core_height > fixed_height + 1e-6:
    sys.exit("floorplan: the netlist no longer fits the fixed core")
core_width, core_height = fixed_width, fixed_height
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin

die = odb.Rect(0, 0, to_dbu(die_width), to_dbu(die_height))
core = odb.Rect(to_dbu(margin), to_dbu(margin), to_dbu(margin + core_width), to_dbu(margin + core_height))
floorplan.initFloorplan(die, core, site)
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# Macro placement
# A column of two stands on the core's south edge and as close to its north edge as the
# grid allows; a single macro is centered on the port row, which runs through the middle
# of the east edge. A soft blockage keeps global placement out of each channel, which
# leaves that room beside the SRAM pins to the hold buffers that repair adds later.
x = margin
for column in columns:
    column_width = max(width_of(inst) for inst in column)
    if len(column) == 1:
        y_positions = [margin + snap((core_height - height_of(column[0])) / 2, grid)]
    else:
        y_positions = [margin, margin + math.floor((core_height - height_of(column[1])) / grid) * grid]
    for inst, y in zip(column, y_positions):
        inst.setOrient("MY")
        inst.setLocation(to_dbu(x + column_width - width_of(inst)), to_dbu(y))
        inst.setPlacementStatus("LOCKED")

    next_x = snap(x + column_width + halo + channel, grid)
    if column is not columns[-1]:
        blockage = odb.dbBlockage_create(block, to_dbu(x + column_width + halo), to_dbu(margin),
                                         to_dbu(next_x - halo), to_dbu(margin + core_height))
        blockage.setSoft()
    x = next_x

print(f"floorplan: cells {len(cells)} with {cell_area:.1f} um2, macros {len(macros)} with {macro_area:.1f} um2")
print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um")
print(f"floorplan: {100 * (cell_area + macro_area) / (core_width * core_height):.1f}% of the core before taps")
for inst in macros:
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
          f"at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")

design.writeDb(target)
