import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: unit_picture.py DEF PNG")
def_file, picture = sys.argv[1], sys.argv[2]
if not os.path.isfile(def_file):
    sys.exit(f"error: DEF {def_file} not found")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# UNITS
# Names are matched without the DEF's escapes, in this order, and the first
# match wins, so the file slices go before the rest of their lane. Tie, tap,
# edge and fill cells stay grey whatever their names.
units = [
    ("file slice, even lane", "#c62828", [r"lane\[\d*[02468]\]\.u_lane\.slice\."]),
    ("file slice, odd lane", "#f4908c", [r"lane\[\d*[13579]\]\.u_lane\.slice\."]),
    ("lane logic, even lane", "#1f4e9c", [r"lane\[\d*[02468]\]\.u_lane\."]),
    ("lane logic, odd lane", "#7fb0e6", [r"lane\[\d*[13579]\]\.u_lane\."]),
    ("issue", "#2e9e3a", [r"u_issue\."]),
    ("reduce", "#7b3fb5", [r"u_reduce\.", r"quad\[\d+\]\.u_max\."]),
    ("decision queue", "#e052b8", [r"u_decision\."]),
    ("register block", "#b8b820", [r"u_cfg_core\.", r"u_cfg_port\."]),
    ("fill registers", "#ff8c1a", [r"u_fill\d+\."]),
    ("risk and credit registers", "#18b5c8", [r"u_risk\.", r"u_credit\."]),
    ("banks", "#7a4a2e", [r"u_bank\d+\."]),
]
other_color = "#c0c0c0"
physical = re.compile(r"(TAPCELL|TIE|FILLER|DECAP)")
macro = re.compile(r"fakeram")
lane_number = re.compile(r"lane\[(\d+)\]\.")

# DEF
options = db.LoadLayoutOptions()
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for name in sorted(os.listdir(os.path.join(platform, "lef"))):
    if name.startswith(("asap7sc7p5t_28_", "fakeram")):
        lefs.append(os.path.join(platform, "lef", name))
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"

layout = db.Layout()
try:
    layout.read(def_file, options)
    top = layout.top_cell()
except RuntimeError as error:
    sys.exit(f"error: cannot read {def_file}: {error}")
outline_layer = layout.find_layer(db.LayerInfo("OUTLINE"))
die = top.bbox(outline_layer) if outline_layer is not None else top.bbox()

# CLASSIFY
# A cell's box is its LEF outline, so that the pin shapes don't widen it.
outlines = {}
boxes = {unit[0]: [] for unit in units}
boxes["other"] = []
pattern_counts = {pattern: 0 for unit in units for pattern in unit[2]}
physical_count = 0
macros = []
lane_boxes = {}
for inst in top.each_inst():
    name = inst.property("name")
    if name is None:
        continue
    name = name.replace("\\", "")
    master = inst.cell.name
    if master not in outlines:
        outline = inst.cell.bbox(outline_layer) if outline_layer is not None else db.Box()
        outlines[master] = outline if not outline.empty() else inst.cell.bbox()
    box = outlines[master].transformed(inst.trans)

    if macro.match(master):
        macros.append((name, box))
        continue
    unit = "other"
    if physical.match(master):
        physical_count += 1
    else:
        for unit_name, color, patterns in units:
            matched = next((pattern for pattern in patterns if re.match(pattern, name)), None)
            if matched:
                pattern_counts[matched] += 1
                unit = unit_name
                break
    boxes[unit].append(box)

    lane = lane_number.match(name)
    if lane and unit != "other":
        lane_boxes.setdefault((int(lane.group(1)), unit.startswith("file")), []).append(box)

# COUNTS
# The reader skips unplaced components without a word, so the drawn count is
# compared with the DEF's own.
placed = sum(len(unit_boxes) for unit_boxes in boxes.values())
if placed == 0:
    sys.exit(f"error: {def_file} has no placed cells")
with open(def_file, errors="replace") as stream:
    declared = next((int(line.split()[1]) for line in stream if line.startswith("COMPONENTS ")), 0)
for unit_name, color, patterns in units:
    print(f"{unit_name:28s} {len(boxes[unit_name]):7d}")
print(f"{'other':28s} {len(boxes['other']):7d}  ({physical_count} tap, edge, tie and fill, "
      f"{len(boxes['other']) - physical_count} by name)")
print(f"{'cells':28s} {placed:7d}")
print(f"{'macros':28s} {len(macros):7d}")
if declared != placed + len(macros):
    print(f"note: the DEF has {declared} components, "
          f"of which {placed + len(macros)} are placed and drawn")
empty = [pattern for pattern, count in pattern_counts.items() if count == 0]
for pattern in empty:
    print(f"error: no instance matches {pattern}")
if not macros:
    print("error: no macro found")
if empty or not macros:
    sys.exit(1)

# PICTURE
picture_layout = db.Layout()
picture_layout.dbu = layout.dbu
cell = picture_layout.create_cell(top.name)
micron = round(1 / layout.dbu)
layers = []


def add_layer(color, fill):
    index = picture_layout.layer(len(layers) + 1, 0)
    layers.append((index, color, fill))
    return cell.shapes(index)


generator = db.TextGenerator.default_generator()


def text(string, height):
    return generator.text(string, layout.dbu, height / generator.dheight())


# Cells, grey first so that the units are drawn over it
unit_shapes = {"other": add_layer(other_color, True)}
for unit_name, color, patterns in units:
    unit_shapes[unit_name] = add_layer(color, True)
for unit_name, shapes in unit_shapes.items():
    for box in boxes[unit_name]:
        shapes.insert(box)
label_boxes = add_layer("#ffffff", True)
frames = add_layer("#000000", False)
labels = add_layer("#000000", True)

# Die, macros and their names
# A name runs along the longer side of its macro.
frames.insert(die)
character = generator.dwidth() / generator.dheight()
for name, box in macros:
    frames.insert(box)
    vertical = box.height() > box.width()
    length = max(box.width(), box.height()) * layout.dbu
    across = min(box.width(), box.height()) * layout.dbu
    region = text(name, min(0.9 * length / len(name) / character, 0.5 * across))
    if vertical:
        shift = db.ICplxTrans(1, 90, False, box.center().x + region.bbox().height() // 2,
                              box.center().y - region.bbox().width() // 2)
    else:
        shift = db.ICplxTrans(box.center().x - region.bbox().width() // 2,
                              box.center().y - region.bbox().height() // 2)
    labels.insert(region.transformed(shift))

# Lane numbers at the median of each lane's file slice and of its other cells
for (lane, _), lane_cells in lane_boxes.items():
    x = sorted(box.center().x for box in lane_cells)[len(lane_cells) // 2]
    y = sorted(box.center().y for box in lane_cells)[len(lane_cells) // 2]
    region = text(str(lane), 4)
    region.move(x - region.bbox().width() // 2, y - region.bbox().height() // 2)
    label_boxes.insert(region.bbox().enlarged(micron, micron))
    frames.insert(region.bbox().enlarged(micron, micron))
    labels.insert(region)

# Legend beside the die
row = 9 * micron
swatch = 6 * micron
x = die.right + 8 * micron
y = die.top - swatch
legend = [(unit_name, len(boxes[unit_name])) for unit_name, color, patterns in units]
legend.append(("other", len(boxes["other"])))
for unit_name, count in legend:
    unit_shapes[unit_name].insert(db.Box(x, y, x + swatch, y + swatch))
    labels.insert(text(f"{unit_name} ({count})", 4.2).moved(x + swatch + 2 * micron, y + micron))
    y -= row

y -= swatch
frames.insert(db.Box(x, y, x + swatch, y + swatch))
labels.insert(text(f"macro ({len(macros)})", 4.2).moved(x + swatch + 2 * micron, y + micron))

y -= row
label_boxes.insert(db.Box(x, y, x + swatch, y + swatch))
frames.insert(db.Box(x, y, x + swatch, y + swatch))
labels.insert(text("7", 4).moved(x + 2 * micron, y + micron))
labels.insert(text("lane number, at the", 4.2).moved(x + swatch + 2 * micron, y + micron))
labels.insert(text("median of its cells", 4.2).moved(x + swatch + 2 * micron, y - 5 * micron))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.max_hier()
view.clear_layers()
for index, color, fill in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{picture_layout.get_info(index).layer}/0"
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = 0 if fill else 2
    view.insert_layer(view.end_layers(), node)

area = cell.dbbox().enlarged(4, 4)
width = 1600
height = round(width * area.height() / area.width())
view.save_image_with_options(picture, width, height, 1, 2, 0, area, False)
print(f"picture {picture} {width}x{height}")
