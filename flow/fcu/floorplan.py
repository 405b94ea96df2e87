# fcu floorplan: four banks in the corners, the top's own logic in a T between them
import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def dbu(microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def microns(value):
    return value / block.getDbUnitsPerMicron()


def snap_up(value, step):
    return -(-value // step) * step


def snap_down(value, step):
    return value // step * step


def snap_near(value, step):
    return (2 * value + step) // (2 * step) * step


def place(inst, x, y, orient):
    # Mirroring moves the outline, so we shift the instance until its lower left corner is at (x, y).
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    inst.setPlacementStatus("LOCKED")


def instances_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


# Settings
# The channel between banks is MACRO_CHANNEL, and CORE_ASPECT is height over width.
margin = dbu(float(os.environ["CORE_MARGIN"]))
halo = dbu(float(os.environ["MACRO_HALO"]))
channel = dbu(float(os.environ["MACRO_CHANNEL"]))
aspect = 1 / float(os.environ["CORE_ASPECT"])
utilization = float(os.environ["CORE_UTILIZATION"]) / 100

# Placement grid
# Banks and macros sit on whole sites and M5 tracks across, and on whole row pairs and M4
# tracks up, so every copy of the bank, mirrored or not, meets the same tracks at its pins.
x_step = dbu(0.432)
y_step = dbu(2.16)

# Banks in quad order
banks = {}
for inst in block.getInsts():
    match = re.fullmatch(r"u_bank(\d)", inst.getName())
    if match:
        banks[int(match.group(1))] = inst
if sorted(banks) != [0, 1, 2, 3]:
    sys.exit(f"floorplan: expected u_bank0 to u_bank3, found {sorted(banks)}")
bank_master = banks[0].getMaster()
bank_width = bank_master.getWidth()
bank_height = bank_master.getHeight()

# SRAM macros
fifo_rams = instances_of("fakeregfile_64x64")
tile_buffers = instances_of("fakeram_256x128")
if len(fifo_rams) != 3 or len(tile_buffers) != 2:
    sys.exit(f"floorplan: expected 3 FIFO and 2 buffer macros, found {len(fifo_rams)} and {len(tile_buffers)}")
fifo_width = fifo_rams[0].getMaster().getWidth()
fifo_height = fifo_rams[0].getMaster().getHeight()
buffer_width = tile_buffers[0].getMaster().getWidth()
buffer_height = tile_buffers[0].getMaster().getHeight()

# Column width from the macros
# The two tile buffers stand side by side with the writeback read path between their pins,
# and a slot on each side keeps room for the boundary registers of the north banks.
read_slot = dbu(8.64)
boundary_slot = dbu(8.64)
column_for_macros = 2 * boundary_slot + 2 * (buffer_width + 2 * halo) + read_slot

# Column width from the area
# The T is the column plus the south strip, so its area grows with the column width
# times the die height.
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE":
        cell_area += master.getWidth() * master.getHeight()
macro_area = sum((inst.getMaster().getWidth() + 2 * halo) * (inst.getMaster().getHeight() + 2 * halo)
                 for inst in fifo_rams + tile_buffers)
region_area = cell_area / utilization + macro_area


def outline(column_width, strip_height):
    column_west = snap_near(margin + bank_width + channel, x_step)
    column_east = column_west + snap_up(column_width, x_step)
    east_bank_x = snap_near(column_east + channel, x_step)
    south_bank_y = snap_up(margin + strip_height, y_step)
    north_bank_y = snap_near(south_bank_y + bank_height + channel, y_step)
    return {
        "column_west": column_west,
        "column_east": column_east,
        "east_bank_x": east_bank_x,
        "south_bank_y": south_bank_y,
        "north_bank_y": north_bank_y,
        "width": east_bank_x + bank_width + margin,
        "height": north_bank_y + bank_height + margin,
    }


# South strip
# The strip under the south banks holds the port registers of both wide ports and
# carries their nets to the column on M4 and M6.
strip = dbu(12.0)

column_width = column_for_macros
shape = outline(column_width, strip)
column_for_area = (region_area - (shape["width"] * 3 // 5 - column_width) * strip) / (shape["height"] - 2 * margin)
column_width = max(column_width, int(column_for_area))

# Aspect ratio
# A die narrower than the target widens the column; a wider one raises the south strip.
for _ in range(3):
    shape = outline(column_width, strip)
    if shape["width"] < aspect * shape["height"]:
        column_width += int(aspect * shape["height"]) - shape["width"]
    elif shape["width"] > aspect * shape["height"] + x_step:
        strip += int(shape["width"] / aspect) - shape["height"]
shape = outline(column_width, strip)

# Fixed outline
# The die is fixed at RTL freeze as DIE_SIZE. The outline above is what the netlist needs;
# the column and the strip take up the rest, and we stop when the netlist needs more.
fixed_width, fixed_height = (dbu(float(value)) for value in os.environ["DIE_SIZE"].split())
print(f"floorplan: netlist asks for a die of {microns(shape['width']):.3f} x {microns(shape['height']):.3f} um, "
      f"fixed at {microns(fixed_width):.3f} x {microns(fixed_height):.3f} um")
if shape["width"] > fixed_width or shape["height"] > fixed_height:
    sys.exit("floorplan: the netlist no longer fits the fixed die")
column_width += fixed_width - shape["width"]
strip += fixed_height - shape["height"]
shape = outline(column_width, strip)
if (shape["width"], shape["height"]) != (fixed_width, fixed_height):
    sys.exit(f"floorplan: the fixed die {microns(fixed_width):.3f} x {microns(fixed_height):.3f} um is off the placement grid")

# Die and rows
floorplan = design.getFloorplan()
die = odb.Rect(0, 0, shape["width"], shape["height"])
core = odb.Rect(margin, margin, shape["width"] - margin, shape["height"] - margin)
floorplan.initFloorplan(die, core, floorplan.findSite("asap7sc7p5t"))
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# Banks
# West banks are placed R0 and east banks MY, so each bank's ports face the column.
place(banks[0], margin, shape["north_bank_y"], "R0")
place(banks[1], shape["east_bank_x"], shape["north_bank_y"], "MY")
place(banks[2], margin, shape["south_bank_y"], "R0")
place(banks[3], shape["east_bank_x"], shape["south_bank_y"], "MY")

# Tile buffers
# They stand at the north end of the column with their pin edges facing each other
# across the read slot: the west one mirrored, so its pins are on its east side.
column_center = (shape["column_west"] + shape["column_east"]) // 2
buffer_y = snap_down(shape["height"] - margin - halo - buffer_height, y_step)
west_buffer_x = snap_down(column_center - read_slot // 2 - halo - buffer_width, x_step)
east_buffer_x = snap_up(column_center + read_slot // 2 + halo, x_step)
place(tile_buffers[0], west_buffer_x, buffer_y, "MY")
place(tile_buffers[1], east_buffer_x, buffer_y, "R0")

# Quad FIFO
# Two macros stack west of a slot and one stands east of it, all pins facing the slot,
# right above the strip that holds the input register.
fifo_slot = dbu(8.64)
fifo_pitch = snap_up(fifo_height + 2 * halo, y_step)
fifo_y = snap_up(shape["south_bank_y"] + halo, y_step)
west_fifo_x = snap_down(column_center - fifo_slot // 2 - halo - fifo_width, x_step)
east_fifo_x = snap_up(column_center + fifo_slot // 2 + halo, x_step)
place(fifo_rams[0], west_fifo_x, fifo_y, "MY")
place(fifo_rams[1], east_fifo_x, fifo_y + snap_near(fifo_pitch // 2, y_step), "R0")
place(fifo_rams[2], west_fifo_x, fifo_y + fifo_pitch, "MY")

# Channels
# Channels carry wires between the banks and the T and hold no cells, so we take their
# rows away. A blockage would leave the rows, and the taps that fill them, standing in it.
# The west channel keeps its rows: the AHB, clock and reset nets run 140 um along it from
# the west edge to the column, and without rows their port buffers and repeaters stood at
# the column, which left a port net at 379 ps of slew against 320.
channels = {
    "west": (0, shape["south_bank_y"] + bank_height, margin + bank_width, shape["north_bank_y"]),
    "east": (shape["east_bank_x"], shape["south_bank_y"] + bank_height, shape["width"], shape["north_bank_y"]),
    "column west": (margin + bank_width, shape["south_bank_y"], shape["column_west"], shape["height"]),
    "column east": (shape["column_east"], shape["south_bank_y"], shape["east_bank_x"], shape["height"]),
}

# Strip ends
# The strip reaches only as far as the pin lanes, the middle 60% of the south edge.
# Beyond them it would carry nothing, and its rows there would draw the fabric logic
# into the far corners, under the south banks and away from the column.
lanes_west = snap_down(shape["width"] // 5, x_step)
lanes_east = snap_up(shape["width"] - shape["width"] // 5, x_step)
strip_ends = [("strip west", (0, 0, lanes_west, shape["south_bank_y"])),
              ("strip east", (lanes_east, 0, shape["width"], shape["south_bank_y"]))]

# Rows out
for row in list(block.getRows()):
    box = row.getBBox()
    site = row.getSite()
    cuts = sorted((x1, x2) for name, (x1, y1, x2, y2) in list(channels.items()) + strip_ends
                  if name != "west" and y1 < box.yMax() and box.yMin() < y2)
    if not cuts:
        continue
    name, origin, orient = row.getName(), row.getOrigin(), row.getOrient()
    segments = []
    x = box.xMin()
    for x1, x2 in cuts:
        segments.append((x, min(x1, box.xMax())))
        x = max(x, snap_up(x2 - box.xMin(), site.getWidth()) + box.xMin())
    segments.append((x, box.xMax()))
    odb.dbRow_destroy(row)
    for index, (x1, x2) in enumerate(segments):
        sites = (x2 - x1) // site.getWidth()
        if sites > 0:
            odb.dbRow_create(block, f"{name}_{index}", site, x1, origin[1], orient, "HORIZONTAL", sites, site.getWidth())

# Report
width = microns(shape["width"])
height = microns(shape["height"])
column_area = (shape["column_east"] - shape["column_west"]) * (shape["height"] - margin - shape["south_bank_y"])
strip_area = (lanes_east - lanes_west) * (shape["south_bank_y"] - margin)
macro_core_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in fifo_rams + tile_buffers)
print(f"floorplan: die {width:.3f} x {height:.3f} um, aspect {width / height:.3f}")
print(f"floorplan: bank {microns(bank_width):.3f} x {microns(bank_height):.3f} um")
print(f"floorplan: column {microns(shape['column_east'] - shape['column_west']):.3f} um wide, "
      f"south strip {microns(lanes_east - lanes_west):.3f} x {microns(shape['south_bank_y'] - margin):.3f} um")
for name, (x1, y1, x2, y2) in channels.items():
    across = min(x2 - x1, y2 - y1)
    print(f"floorplan: {name} channel {microns(across):.3f} um")
print(f"floorplan: top cells {microns(microns(cell_area)):.0f} um2, T {microns(microns(column_area + strip_area)):.0f} um2, "
      f"start utilization {100 * (cell_area + macro_core_area) / (column_area + strip_area):.1f}%")

design.writeDb(target)
