"""Renders a placed or routed DEF to a PNG with KLayout, for the run records.

klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE [-rd extra_lefs="A B"] [-rd width=N]
"""

import glob
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "fakeregfile_*.lef")))
lefs += [path for path in str(globals().get("extra_lefs", "")).split() if path]

def_path = globals().get("def")
png_path = globals().get("png")
if not def_path or not png_path or not os.path.exists(def_path):
    print("layout_picture: give -rd def=EXISTING.def -rd png=OUT.png")
    sys.exit(1)
width = int(globals().get("width", 1200))

# DESIGN
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [path for path in lefs if os.path.exists(path)]
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()

# PICTURE LAYOUT
# One box per instance: macros and hardened blocks, standard cells, and the die's frame.
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("picture")
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(4, 0)
standard_layer = picture.layer(3, 0)
cell.shapes(die_layer).insert(top.bbox())
counts = {"macro": 0, "standard": 0}
# Macro views carry no shapes here, so their boxes come from the LEF sizes and the DEF.
sizes = {}
for path in lefs:
    if not os.path.exists(path):
        continue
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
units = 1000.0
with open(def_path) as stream:
    text = stream.read()
for line in text.splitlines():
    words = line.split()
    if len(words) >= 4 and words[0] == "UNITS" and words[1] == "DISTANCE":
        units = float(words[3])
for line in text.split(";"):
    words = line.split()
    if len(words) < 3 or words[0] != "-" or not (words[2].startswith("fakeregfile") or words[2].startswith("dre_")):
        continue
    if "(" not in words:
        continue
    at = words.index("(")
    x = float(words[at + 1]) / units
    y = float(words[at + 2]) / units
    orient = words[at + 4]
    w, h = sizes.get(words[2], (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    cell.shapes(macro_layer).insert(db.DBox(x, y, x + w, y + h))
    counts["macro"] += 1
for instance in top.each_inst():
    child = source.cell(instance.cell_index)
    if child.name.startswith("fakeregfile") or child.name.startswith("dre_"):
        continue
    cell.shapes(standard_layer).insert(instance.bbox())
    counts["standard"] += 1

# RENDER
gds_path = os.path.join(tempfile.mkdtemp(), "boxes.gds")
picture.write(gds_path)
view = lay.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
styles = {
    (1, 0): (0x000000, 0xffffff, 1, 2),
    (3, 0): (0x7f9fc8, 0x9fb8d8, 0, 0),
    (4, 0): (0x602810, 0xc05020, 0, 1),
}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    key = (props.source_layer, props.source_datatype)
    if key in styles:
        frame, fill, dither, order = styles[key]
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        props.width = 1
        props.transparent = False
        props.visible = True
    view.set_layer_properties(iterator, props)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = picture.top_cell().dbbox()
height = max(200, int(width * box.height() / max(1e-9, box.width())))
view.save_image(png_path, width, height)
if not os.path.exists(png_path):
    print("layout_picture: no image written")
    sys.exit(1)
print("layout_picture: %s, %d macros, %d cells, %d x %d" % (png_path, counts["macro"], counts["standard"], width, height))
