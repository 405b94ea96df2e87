# Small layout picture of a placed DEF
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

source, target = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
macros = set(os.environ["MACROS"].split())
blocks = set(os.environ.get("BLOCKS", "").split())
strap_layer = os.environ["MAX_ROUTING_LAYER"]

# DEF with the kit's LEF outlines and the blocks' abstracts
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + \
    [f"{platform}/lef/{macro}.lef" for macro in sorted(macros)] + \
    [os.path.abspath(f"{os.environ['BLOCK_VIEWS']}/{block}.lef") for block in sorted(blocks)]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
# The kit's LEF macros name GDS cells as FOREIGN; we draw from the LEF alone.
lefdef.macro_resolution_mode = 1
lefdef.produce_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = True
lefdef.produce_special_routing = True
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()
die = top.bbox()

# Picture layers
# We redraw the design as plain boxes: supply straps on the level's top layer under the
# cells, taps, blocks, macros and pins.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
styles = [
    ("die", 0xf4f4f4, 0x404040, 1),
    ("straps", 0xe8a0a0, 0xe8a0a0, 0),
    ("cells", 0x8fb8de, 0x8fb8de, 0),
    ("taps", 0xb0b0b0, 0xb0b0b0, 0),
    ("blocks", 0xd8e4d0, 0x506040, 0),
    ("macros", 0x2a4d69, 0x10202c, 0),
    ("pins", 0x20a040, 0x20a040, 0),
    ("spares", 0xe07000, 0xa04000, 0),
    ("gates", 0xd0107a, 0x800040, 0),
]
layers = {name: picture.layer(index, 0) for index, (name, *_rest) in enumerate(styles)}

# Spare groups and the SRAM clock gates are drawn 3 um larger than they are, so that they
# show at this scale.
canvas.shapes(layers["die"]).insert(die)
spares = []
gates = []
for inst in top.each_inst():
    name = inst.cell.name
    if str(inst.property("name")).startswith("spare_"):
        spares.append(inst.bbox().enlarged(int(1.5 / layout.dbu), int(1.5 / layout.dbu)))
        continue
    if name.startswith("ICGx5"):
        gates.append(inst.bbox().enlarged(int(1.5 / layout.dbu), int(1.5 / layout.dbu)))
        continue
    kind = "macros" if name in macros else "blocks" if name in blocks else "taps" if name.startswith("TAPCELL") else "cells"
    canvas.shapes(layers[kind]).insert(inst.bbox())

for info in layout.layer_infos():
    index = layout.layer(info)
    if info.name.split(".")[0] == strap_layer and "PIN" not in info.name:
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if max(box.width(), box.height()) > 20 * min(box.width(), box.height()):
                canvas.shapes(layers["straps"]).insert(box)
    # Supply pins are whole straps, so only the short signal pins are drawn.
    if "PIN" in info.name:
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if max(box.width(), box.height()) < 5.0 / layout.dbu:
                canvas.shapes(layers["pins"]).insert(box.enlarged(400, 400))

for box in spares:
    canvas.shapes(layers["spares"]).insert(box)
for box in gates:
    canvas.shapes(layers["gates"]).insert(box)

# Rendering
# The image takes the die's aspect, so the outline fills it.
width = 720
height = round(width * die.height() / die.width())
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
for node in view.each_layer():
    name, fill, frame, pattern = styles[node.source_layer]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
view.max_hier()
view.zoom_box(die.to_dtype(layout.dbu).enlarged(1.0, 1.0))
view.save_image(target, width, height)
print(f"layout_image: {target}, {width} x {height} pixels")
