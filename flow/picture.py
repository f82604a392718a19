# Layout picture for the run records, in KLayout batch mode:
#   klayout -zz -r flow/picture.py -rd layout=GDS_OR_DEF [-rd tech=LYT] [-rd width=PX] [-rd routed=1] [-rd spares=1] -rd out=PNG
import pya

width = int(globals().get("width", 1400))
routed = globals().get("routed", "0") == "1"
show_spares = globals().get("spares", "0") == "1"

# Source layout
options = pya.LoadLayoutOptions()
technology = globals().get("tech", "")
if technology:
    tech = pya.Technology()
    tech.load(technology)
    options = tech.load_layout_options

# Read a DEF's cells with their LEF geometry. The kit's LEF macros name a
# FOREIGN cell, so by default they come in empty and have no size.
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

source = pya.Layout()
source.read(layout, options)
top = source.top_cell()
dbu = source.dbu
um = int(round(1 / dbu))


def top_shapes(layer, datatype):
    index = source.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.shapes(index))


die = top_shapes(189, 4).bbox()
if die.empty():
    die = top.bbox()

# Instances by kind
outline = source.find_layer(189, 4)
master_boxes = {}
logic = pya.Region()
filler = pya.Region()
blocks = []
memories = []
spares = {}
for instance in top.each_inst():
    master = instance.cell
    name = master.name
    if name.startswith("VIA_"):
        continue
    if name.startswith("RM_IHPSG13_"):
        memories.append(instance)
        continue
    if not name.startswith("sg13g2_"):
        blocks.append(instance)
        continue
    box = master_boxes.get(master.cell_index())
    if box is None:
        box = master.bbox_per_layer(outline) if outline is not None else pya.Box()
        if box.empty():
            box = master.bbox()
        master_boxes[master.cell_index()] = box
    path = instance.property(1) or ""
    if show_spares and path.startswith("spare_c"):
        spares.setdefault(path.split("_")[1], []).append(box.transformed(instance.cell_inst.trans))
    if name.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        filler.insert(box.transformed(instance.cell_inst.trans))
    else:
        logic.insert(box.transformed(instance.cell_inst.trans))
logic.merge()
filler.merge()
if logic.is_empty() and not blocks and not memories:
    raise RuntimeError(f"{layout}: no cells, blocks or memories in {top.name}")

# Wires of this level
# A wire that survives an opening by 1 um is a supply strap. Signal wires
# are closed by 2 um into patches and drawn hatched, because single wires
# are finer than a pixel and would paint over the cells.
straps = pya.Region()
signals = {}
for name, layer in (("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    wires = top_shapes(layer, 0)
    wide = wires.sized(-um // 2).sized(um // 2)
    straps += wide
    if routed and layer <= 67:
        signals[name] = (wires - wide).sized(2 * um).sized(-2 * um)


def memory_label(instance):
    path = instance.property(1) or instance.cell.name
    label = path.split(".")[0].removeprefix("u_")
    if "[" in path:
        label += path[path.index("["):path.index("]") + 1]
    return label


# Picture layout
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
labels = picture.layer(999, 0)
styles = []
legend = []


def add_layer(region, fill, frame, pattern="solid", line=1, text=None):
    if region.is_empty():
        return
    number = 1000 + len(styles)
    canvas.shapes(picture.layer(number, 0)).insert(region)
    styles.append((number, fill, frame, pattern, line))
    if text:
        legend.append((number, text))


def add_label(text, box):
    label = pya.Text(text, pya.Trans(box.center() - pya.Point()))
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    canvas.shapes(labels).insert(label)


# Layers, bottom to top
add_layer(filler, 0xf1efe8, 0xf1efe8, text="filler cells")
add_layer(logic, 0xa9d18e, 0xa9d18e, text="logic cells")
if blocks:
    add_layer(pya.Region([instance.bbox() for instance in blocks]), 0x9bbce6, 0x2f5f9f, line=2, text=f"tile ({blocks[0].cell.name})")
if memories:
    add_layer(pya.Region([instance.bbox() for instance in memories]), 0xf4bb76, 0x9a5a10, line=2, text="SRAM 256x32")
for (name, region), colour, pattern in zip(signals.items(), (0x2f62d0, 0xd03a30, 0x1f9a8a, 0x9a3fb5), ("vertical", "horizontal", "vertical-shifted", "horizontal-shifted")):
    add_layer(region, colour, colour, pattern=pattern, line=0, text=f"{name} signal")
add_layer(straps, 0x64529a, 0x64529a, pattern="checker", line=0, text="supply grid")
# Spare cells are drawn 4 um larger than they are, so that a cluster shows
# at the picture's scale.
if show_spares:
    cells = pya.Region([box for boxes in spares.values() for box in boxes])
    add_layer(cells.sized(4 * um), 0xe0201b, 0x8a0f0c, text="spare cells")
add_layer(pya.Region(die), 0xffffff, 0x000000, pattern="hollow", line=2)

for instance in blocks:
    add_label(instance.property(1) or instance.cell.name, instance.bbox())
for instance in memories:
    add_label(memory_label(instance), instance.bbox())
for cluster, boxes in spares.items():
    centre = pya.Region(boxes).bbox().center()
    add_label(cluster, pya.Box(centre, centre).moved(0, 12 * um))

# Legend below the die, wrapped to the picture width
# KLayout's default font is a fixed-width bitmap font: 9 px per character
# at size 1 and 13 px at size 3.
font_size, character = (1, 9) if width < 1000 else (3, 13)
scale = die.width() / (0.96 * width)
margin = int(0.02 * die.width())
pitch = int((character + 10) * scale)
swatch = int(character * scale)
x = die.left
y = die.bottom - margin - pitch
for number, text in legend:
    span = swatch + int((6 + character * len(text) + 24) * scale)
    if x > die.left and x + span > die.right + margin:
        x = die.left
        y -= pitch
    canvas.shapes(picture.layer(number, 0)).insert(pya.Box(x, y, x + swatch, y + swatch))
    label = pya.Text(text, pya.Trans(pya.Vector(x + swatch + int(6 * scale), y + swatch // 2)))
    label.valign = pya.VAlign.VAlignCenter
    canvas.shapes(labels).insert(label)
    x += span

# View
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", str(font_size))
view.show_layout(picture, False)
view.clear_layers()
stipples = {
    "solid": 0,
    "hollow": 1,
    "checker": view.add_stipple("checker", [0b10, 0b01], 2),
    "vertical": view.add_stipple("vertical", [0b100000] * 6, 6),
    "vertical-shifted": view.add_stipple("vertical-shifted", [0b000100] * 6, 6),
    "horizontal": view.add_stipple("horizontal", [0b111111, 0, 0, 0, 0, 0], 6),
    "horizontal-shifted": view.add_stipple("horizontal-shifted", [0, 0, 0, 0b111111, 0, 0], 6),
}
for number, fill, frame, pattern, line in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipples[pattern]
    node.width = line
    view.insert_layer(view.end_layers(), node)
# Labels get no frame, which would put a dot on each text origin.
node = pya.LayerPropertiesNode()
node.source = "999/0@1"
node.fill_color = 0x000000
node.frame_color = 0x000000
node.width = 0
view.insert_layer(view.end_layers(), node)
view.max_hier()

# Picture
frame = pya.Box(die.left - margin, y - margin, die.right + margin, die.top + margin)
height = int(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 1, 1, 0, frame.to_dtype(dbu), False)
print(f"{out}: {width} x {height}")
