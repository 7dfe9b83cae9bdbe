# Placement picture
import glob
import os
import sys

import pya

def_path = os.environ["DEF"]
png_path = os.environ["PNG"]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
extra_lefs = [os.path.abspath(path) for path in os.environ.get("LEFS", "").split()]

# Read the placed design
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] \
    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + extra_lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print("image: read %s" % def_path)

# Sort instances into groups by master
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
groups = ["die", "cell", "flop", "clock_gate", "tap", "macro", "pin"]
colors = {"die": 0x404040, "cell": 0xa8a8a8, "flop": 0x3c78c8, "clock_gate": 0xe08020,
          "tap": 0xd8d8d8, "macro": 0x6a3d9a, "pin": 0xd02020}
layers = {name: picture.layer(index, 0, name) for index, name in enumerate(groups, 1)}
die = top.bbox()
frame = int(0.3 / layout.dbu)
for edge in (pya.Box(die.left, die.bottom, die.right, die.bottom + frame),
             pya.Box(die.left, die.top - frame, die.right, die.top),
             pya.Box(die.left, die.bottom, die.left + frame, die.top),
             pya.Box(die.right - frame, die.bottom, die.right, die.top)):
    canvas.shapes(layers["die"]).insert(edge)
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith(("fakeram", "fakeregfile", "qbank", "droop_sensor")):
        group = "macro"
    elif name.startswith("TAPCELL"):
        group = "tap"
    elif name.startswith(("SDF", "DFF", "ASYNC")):
        group = "flop"
    elif name.startswith("ICG"):
        group = "clock_gate"
    else:
        group = "cell"
    canvas.shapes(layers[group]).insert(inst.bbox())

# Mark the signal pins, which are small, unlike the supply straps
for layer_info in layout.layer_infos():
    if layer_info.name.endswith(".PIN"):
        for shape in top.shapes(layout.layer(layer_info)).each():
            box = shape.bbox()
            if box.width() * box.height() * layout.dbu ** 2 < 2.0:
                canvas.shapes(layers["pin"]).insert(box.enlarged(int(0.6 / layout.dbu)))

# Draw
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name in groups:
    properties = pya.LayerPropertiesNode()
    properties.source = "%s@1" % name
    properties.source_layer = groups.index(name) + 1
    properties.source_datatype = 0
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.bbox()
width = 600
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print("image: wrote %s (%d x %d)" % (png_path, width, height))
