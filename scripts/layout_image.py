# ------------------------------------------------------------------
# layout_image.py : small picture of a routed level
# ------------------------------------------------------------------
import os

import pya

# ------------------------------------------------------------------
# Read the routed DEF
# ------------------------------------------------------------------

# The reader resolves relative LEF names from the DEF's folder.
tech_lef = os.path.abspath(os.environ["IMAGE_TECH_LEF"])
lefs = [os.path.abspath(path) for path in os.environ["IMAGE_LEFS"].split()]
def_file = os.path.abspath(os.environ["IMAGE_DEF"])

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef] + lefs
lefdef.read_lef_with_def = False

# Signal and special wiring would share one layer without these.
lefdef.routing_suffix = ""
lefdef.routing_datatype = 0
lefdef.special_routing_suffix = ".MESH"
lefdef.special_routing_datatype = 5
lefdef.via_geometry_suffix = ".VIA"
lefdef.via_geometry_datatype = 1

lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_lef_pins = False
lefdef.produce_pins = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_fills = False

view = pya.LayoutView()
index = view.load_layout(def_file, options, False)
layout = view.cellview(index).layout()

# ------------------------------------------------------------------
# Cell and block outlines
# ------------------------------------------------------------------

# The reader leaves the macro cells empty once pins and obstructions
# are off, so each outline is drawn from the macro's LEF size.
macro_sizes = {}
for path in lefs:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                macro = words[1] if words[0] == "MACRO" else None
            elif words[:1] == ["SIZE"] and macro:
                macro_sizes[macro] = (float(words[1]), float(words[3]))

cell_layer = layout.layer(pya.LayerInfo(200, 0, "CELLS"))
block_layer = layout.layer(pya.LayerInfo(201, 0, "BLOCKS"))
top = view.cellview(index).cell

# Filler and tap cells would paint every free site.
physical_only = ("FILLER", "TAPCELL", "DECAP")
for cell in layout.each_cell():
    if cell.name not in macro_sizes or cell.name.startswith(physical_only):
        continue
    width, height = macro_sizes[cell.name]
    outline = pya.DBox(0, 0, width, height)
    if "_ASAP7_" in cell.name:
        cell.shapes(cell_layer).insert(outline)
    else:
        cell.shapes(block_layer).insert(outline)

# ------------------------------------------------------------------
# Layer styles
# ------------------------------------------------------------------

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
# Instance frames of the tens of thousands of cells would black out
# the picture.
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")

signal_colours = [
    ("M2", 0x3060ff),
    ("M3", 0xe03030),
    ("M4", 0x20a040),
    ("M5", 0xe08000),
    ("M6", 0x9040c0),
    ("M7", 0x00a8b8),
]
lower_mesh = [("M5", 0xb8b8b8), ("M6", 0xa0a0a0), ("M7", 0x888888)]
upper_mesh = ["M8", "M9"]


# Layers carry numbers from the technology LEF, and a source given by
# name alone matches none of them.
layer_numbers = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    layer_numbers[info.name] = "%d/%d@%d" % (info.layer, info.datatype, index + 1)


def add_layer(name, fill, frame, dither=0, width=1):
    if name not in layer_numbers:
        return
    node = pya.LayerPropertiesNode()
    node.source = layer_numbers[name]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


view.clear_layers()

# Later entries are drawn on top. The thin mesh stripes go under the
# signal wiring and the wide upper ones over it, so neither hides the
# other.
add_layer("CELLS", 0xa8a8a8, 0xa8a8a8)
for name, grey in lower_mesh:
    add_layer(name + ".MESH", grey, grey)
for name, colour in signal_colours:
    add_layer(name, colour, colour)
for name in upper_mesh:
    add_layer(name + ".MESH", 0x000000, 0x000000, dither=5)
add_layer("BLOCKS", 0x000000, 0x000000, dither=1, width=6)
add_layer("OUTLINE", 0x000000, 0x606060, dither=1, width=3)

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

view.max_hier()
box = top.dbbox().enlarged(top.dbbox().width() * 0.01, top.dbbox().height() * 0.01)
scale = min(900 / box.width(), 800 / box.height())
width = int(box.width() * scale)
height = int(box.height() * scale)
pixels = view.get_pixels_with_options(width, height, 1, 3, 1, box)

# The oversampled wiring blends into thousands of shades that PNG
# packs badly, so each channel is rounded to six levels.
levels = [round(value / 51) * 51 for value in range(256)]
for y in range(height):
    for x in range(width):
        colour = pixels.pixel(x, y)
        pixels.set_pixel(x, y, 0xff000000 | levels[(colour >> 16) & 0xff] << 16
                         | levels[(colour >> 8) & 0xff] << 8 | levels[colour & 0xff])
pixels.write_png(os.environ["IMAGE_PNG"])
