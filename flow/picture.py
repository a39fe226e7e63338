# -----------------------------------------------------------------------------
# picture.py
# Placement, congestion and routing diagnosis pictures in KLayout
# -----------------------------------------------------------------------------

# Run as: klayout -b -r flow/picture.py -rd layout_def=DEF -rd lefs="A B" \
#           -rd congestion=RPT -rd placement_png=PNG -rd congestion_png=PNG
# With congestion empty, only the layout picture is written, and with
# placement_png empty, none. With -rd diagnosis=DRAWING -rd diagnosis_png=PNG
# -rd title=TEXT the routing diagnosis is drawn instead of the congestion.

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
if placement_png:
    view.save_image(placement_png, WIDTH, height)

# -----------------------------------------------------------------------------
# Routing diagnosis
# -----------------------------------------------------------------------------

# The drawing that flow/diagnose.tcl writes goes over the layout, which is
# drawn pale: region outlines, overflowing gcells with one quarter of the
# gcell for each layer, the congestion report's gcells framed, and router
# violations grown to a visible size. A legend sits under the die.
diagnosis = globals().get("diagnosis", "")
if diagnosis:
    DIAGNOSIS_WIDTH = 3600
    COLOURS = {"li1": 0x808080, "met1": 0x1f4fd8, "met2": 0xd81f1f, "met3": 0x139a2c, "met4": 0x9a1fc8}
    CUTS = {"mcon": "li1", "via": "met1", "via2": "met2", "via3": "met3", "via4": "met4"}
    QUARTERS = {"met1": (0, 0), "met2": (1, 0), "met3": (0, 1), "met4": (1, 1)}

    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        props.frame_color = 0xd8d8d8
        props.fill_color = 0xececec
        props.dither_pattern = 0
        props.width = 1
        if "LABEL" in props.source or "PIN" in props.source:
            props.visible = False
        view.set_layer_properties(layer, props)
        layer.next()

    overlays = {}

    def overlay(name, colour, dither, width):
        if name not in overlays:
            number = 9000 + len(overlays)
            overlays[name] = layout.layer(pya.LayerInfo(number, 0, name))
            props = pya.LayerPropertiesNode()
            props.source = f"{number}/0@1"
            props.name = name
            props.frame_color = colour
            props.fill_color = colour
            props.dither_pattern = dither
            props.width = width
            view.insert_layer(view.end_layers(), props)
        return top.shapes(overlays[name])

    die = top.dbbox()
    text_size = die.height() / 70
    generator = pya.TextGenerator.default_generator()

    # Labels are drawn as polygons, so that the layout's own texts stay hidden.
    # The left end (or with rotate, the top end) of the text sits at x, y.
    def label(text, x, y, height, rotate=False, centre=False):
        region = generator.text(text, layout.dbu, height / (generator.height() * generator.dbu()))
        box = region.bbox()
        region.move(-box.width() // 2 if centre else 0, -box.height() // 2)
        if rotate:
            region.transform(pya.Trans(pya.Trans.R270))
        overlay("labels", 0x000000, 0, 1).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    counts = {}
    notes = []
    for number, line in enumerate(open(diagnosis), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "note":
            notes.append(" ".join(fields[1:]))
            continue
        try:
            x1, y1, x2, y2 = (float(value) for value in fields[1:5])
        except ValueError:
            raise SystemExit(f"picture: {diagnosis} line {number} cannot be read: {line.strip()}")
        if kind == "region":
            name = " ".join(fields[5:])
            overlay("regions", 0x000000, 1, 2).insert(pya.DBox(x1, y1, x2, y2))
            if name.startswith("over "):
                label(name[5:], (x1 + x2) / 2, (y1 + y2) / 2, 2 * text_size, centre=True)
            elif x2 - x1 < 0.8 * len(name) * text_size:
                label(name, (x1 + x2) / 2, y2 - text_size, text_size, rotate=True)
            else:
                label(name, x1 + text_size / 2, y2 - text_size, text_size)
        elif kind == "strip":
            overlay("pin-edge strips", 0x606060, 1, 1).insert(pya.DBox(x1, y1, x2, y2))
        elif kind == "gcell" and fields[5] in QUARTERS:
            column, row = QUARTERS[fields[5]]
            x = x1 + column * (x2 - x1) / 2
            y = y1 + row * (y2 - y1) / 2
            overlay(f"overflow {fields[5]}", COLOURS[fields[5]], 0, 1).insert(
                pya.DBox(x, y, x + (x2 - x1) / 2, y + (y2 - y1) / 2))
            counts[fields[5]] = counts.get(fields[5], 0) + 1
            unit = "overflowing gcells"
        elif kind == "marker":
            overlay("congestion report", 0x000000, 1, 2).insert(pya.DBox(x1, y1, x2, y2))
        elif kind == "violation":
            name = fields[5]
            metal = CUTS.get(name, name)
            if metal not in COLOURS:
                raise SystemExit(f"picture: {diagnosis} line {number}: no colour for layer {name}")
            grow = max(0.0, 4.0 - (x2 - x1)) / 2, max(0.0, 4.0 - (y2 - y1)) / 2
            shape = pya.DBox(x1 - grow[0], y1 - grow[1], x2 + grow[0], y2 + grow[1])
            overlay(f"violations {name}", COLOURS[metal], 1 if name in CUTS else 0, 1).insert(shape)
            counts[name] = counts.get(name, 0) + 1
            unit = "violations"
        else:
            raise SystemExit(f"picture: {diagnosis} line {number} cannot be read: {line.strip()}")

    # Legend
    size = 1.5 * text_size
    y = die.bottom - 3 * size
    names = sorted(counts, key=lambda name: (list(COLOURS).index(CUTS.get(name, name)), name in CUTS))
    entries = [(f"legend {name}", COLOURS[CUTS.get(name, name)], 1 if name in CUTS else 0, f"{name}: {counts[name]}")
               for name in names]
    if "congestion report" in overlays:
        entries.append(("legend report", 0x000000, 1, "congestion report"))
    entries.append(("legend strips", 0x606060, 1, "pin-edge strips"))
    step = die.width() / len(entries)
    for index, (layer_name, colour, dither, text) in enumerate(entries):
        x = die.left + index * step
        overlay(layer_name, colour, dither, 2).insert(pya.DBox(x, y, x + size, y + size))
        label(text, x + 1.5 * size, y + size / 2, size)
    title = globals().get("title", "")
    if counts:
        title += f" ({unit} by layer)"
    if notes:
        title += ", " + ", ".join(notes)
    label(title, die.left, y - 1.5 * size, size)

    view.set_config("cell-box-visible", "false")
    shown = pya.DBox(die.left - size, y - 3 * size, die.right + size, die.top + size)
    view.zoom_box(shown)
    view.save_image(diagnosis_png, DIAGNOSIS_WIDTH, int(DIAGNOSIS_WIDTH * shown.height() / shown.width()))
    print(f"diagnosis picture: {diagnosis_png}, " + ", ".join(f"{name} {counts[name]}" for name in sorted(counts)))
    raise SystemExit(0)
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
