# ------------------------------------------------------------------
# layout_image.py : small picture of a placed or routed level
# ------------------------------------------------------------------
import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["IMAGE_TECH_LEF"]] + os.environ["IMAGE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()

# outline, cell rows and block shapes only
shown = ("OUTLINE", "M1 ")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = any(name in node.source for name in shown)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 900, 820)
