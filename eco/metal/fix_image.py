# Small picture of the metal fix: its wires by layer over the die, blocks, macros and used spares
import glob
import json
import os
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

def_file, wiring_file, mapping_file, target = sys.argv[1:5]
platform = os.environ["PLATFORM_DIR"]
macros = set(os.environ["MACROS"].split())
blocks = set(os.environ.get("BLOCKS", "").split())

# DEF with the kit's LEF outlines and the blocks' abstracts, without its wiring
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + \
    [f"{platform}/lef/{macro}.lef" for macro in sorted(macros)] + \
    [os.path.abspath(f"{os.environ['BLOCK_VIEWS']}/{block}.lef") for block in sorted(blocks)]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.bbox()

# Picture layers
styles = [
    ("die", 0xf4f4f4, 0x404040, 1),
    ("blocks", 0xd8e4d0, 0x506040, 0),
    ("macros", 0x2a4d69, 0x10202c, 0),
    ("spares", 0xe07000, 0xa04000, 0),
    ("M2", 0x3060c0, 0x3060c0, 0),
    ("M3", 0xc03030, 0xc03030, 0),
    ("M4", 0x20a040, 0x20a040, 0),
    ("M5", 0x9030b0, 0x9030b0, 0),
]
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index, 0) for index, (name, *_rest) in enumerate(styles)}
canvas.shapes(layers["die"]).insert(die)

# Used spares are drawn 2 um larger than they are, so that they show at this scale.
used = {entry["instance"] for entry in tomllib.load(open(mapping_file, "rb")).get("spare", [])}
found = set()
for inst in top.each_inst():
    name = inst.cell.name
    instance = str(inst.property("name"))
    if instance in used:
        canvas.shapes(layers["spares"]).insert(inst.bbox().enlarged(int(2 / layout.dbu), int(2 / layout.dbu)))
        found.add(instance)
    elif name in macros:
        canvas.shapes(layers["macros"]).insert(inst.bbox())
    elif name in blocks:
        canvas.shapes(layers["blocks"]).insert(inst.bbox())
if found != used:
    sys.exit(f"fix_image: spares not in the DEF: {sorted(used - found)}")

# Wires of the fix, drawn 1 um wide from their points, path by path
width = int(1.0 / layout.dbu)
segments = 0
for name, ops in json.load(open(wiring_file)).items():
    layer = None
    last = None
    for entry in ops:
        if "layer" in entry:
            layer = entry["layer"]
            last = None
        elif "point" in entry:
            point = db.Point(*entry["point"][:2])
            if last is not None and layer in layers and point != last:
                canvas.shapes(layers[layer]).insert(db.Path([last, point], width))
                segments += 1
            last = point
if not segments:
    sys.exit("fix_image: no wire segment in the listing")

# Rendering
image_width = 720
image_height = round(image_width * die.height() / die.width())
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
view.save_image(target, image_width, image_height)
print(f"fix_image: {target}, {segments} segments, {len(found)} spares")
