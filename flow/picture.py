# -----------------------------------------------------------------------------
# picture.py
# Placement and congestion pictures in KLayout
# -----------------------------------------------------------------------------

# Run as: klayout -b -r flow/picture.py -rd layout_def=DEF -rd lefs="A B" \
#           -rd congestion=RPT -rd placement_png=PNG -rd congestion_png=PNG
# With congestion empty, only the layout picture is written.

import re

import pya

WIDTH = 2400

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The supply straps cover most of the picture, so met5 and the power vias
# above met4 are hidden.
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if re.search(r"met5|via4", props.source):
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()

box = top.bbox()
height = int(WIDTH * box.height() / box.width())
view.save_image(placement_png, WIDTH, height)
if not congestion:
    raise SystemExit(0)

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

# A layout of its own holds the die, the macro outlines and each overflowing
# global-route cell of the report, one layer for an overflow of 1 or 2 and one
# for more.
overlay = pya.Layout()
overlay.dbu = layout.dbu
cell = overlay.create_cell("congestion")
layers = {name: overlay.layer(pya.LayerInfo(number, 0, name))
          for number, name in ((1, "die"), (2, "macros"), (3, "overflow 1-2"), (4, "overflow 3+"))}

cell.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_sram"):
        cell.shapes(layers["macros"]).insert(instance.bbox())

pattern = re.compile(r"overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
counts = {"overflow 1-2": 0, "overflow 3+": 0}
for match in pattern.finditer(open(congestion).read()):
    name = "overflow 3+" if int(match.group(1)) >= 3 else "overflow 1-2"
    x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
    cell.shapes(layers[name]).insert(pya.DBox(x1, y1, x2, y2))
    counts[name] += 1

picture = pya.LayoutView()
picture.set_config("background-color", "#ffffff")
picture.set_config("grid-visible", "false")
picture.show_layout(overlay, False)
picture.max_hier()
picture.zoom_fit()
for number, colour, pattern_index in ((1, 0x000000, 1), (2, 0x4060c0, 2), (3, 0xffb000, 0), (4, 0xd00000, 0)):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = pattern_index
    picture.insert_layer(picture.end_layers(), props)

picture.save_image(congestion_png, WIDTH, height)
print(f"congestion: {counts['overflow 1-2']} cells with overflow 1 or 2, {counts['overflow 3+']} with 3 or more")
