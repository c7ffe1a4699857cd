# Spare group picture
#
# klayout -zz -r flow/spare_picture.py -rd def=DEF -rd lefs="LEF ..." -rd out=PNG

import os
import re
import sys

import pya

# KLayout ends with status 0 on sys.exit with a message, so print the message and exit with a number
def fail(message):
    print(f"spare_picture: {message}")
    sys.exit(1)


def_file = locals()["def"]
lef_files = lefs.split()
width = 1600
marker_um = 25.0

for path in [def_file] + lef_files:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Read the sizes of the masters and sites, and which masters are blocks
sizes = {}
blocks = set()
for lef_file in lef_files:
    master = None
    with open(lef_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("MACRO", "SITE"):
                master = fields[1]
            elif master and fields[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[master] = (float(fields[1]), float(fields[3]))
print(f"spare_picture: {len(sizes)} masters from {len(lef_files)} LEFs")

# Read the die, the rows and the components from the DEF
with open(def_file) as handle:
    text = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not (units and die and components):
    fail(f"no units, rectangular die area or components in {def_file}")
units = float(units.group(1))
die = pya.DBox(*[int(value) / units for value in die.groups()])
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
components = components.group(1)
del text

# Place the macros and the spare cells
macros = []
groups = {}
for statement in components.split(";"):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    if not found:
        continue
    name, master = found.groups()
    if master not in sizes:
        fail(f"no LEF size for {master}")
    spare = re.match(r"spare_g(\d+)_", name)
    if master not in blocks and not spare:
        continue
    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    if not placed:
        fail(f"{name} is not placed")
    x, y, orient = int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = pya.DBox(x, y, x + size_x, y + size_y)
    if spare:
        groups.setdefault(int(spare.group(1)), []).append(box)
    else:
        macros.append((name, box))
if not groups:
    fail(f"no spare cells in {def_file}")
print(f"spare_picture: {len(macros)} macros, {len(groups)} spare groups, {sum(map(len, groups.values()))} spare cells")

# Build a layout with one layer per kind of shape
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
die_layer = layout.layer(1, 0)
row_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
spare_layer = layout.layer(4, 0)
label_layer = layout.layer(5, 0)
name_layer = layout.layer(6, 0)
control_layer = layout.layer(7, 0)
top.shapes(die_layer).insert(die)

# Merge the rows into the standard cell area
row_area = pya.Region()
for site, x, y, count_x, count_y, step_x, step_y in rows:
    if site not in sizes:
        fail(f"no LEF size for site {site}")
    x, y = int(x) / units, int(y) / units
    row_width = (int(count_x) - 1) * int(step_x) / units + sizes[site][0]
    row_height = (int(count_y) - 1) * int(step_y) / units + sizes[site][1]
    row_area.insert(pya.DBox(x, y, x + row_width, y + row_height).to_itype(layout.dbu))
top.shapes(row_layer).insert(row_area.merged())

# Draw the macros, each named in its middle
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    text = pya.DText(name, pya.DTrans(box.center() - pya.DPoint()))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(name_layer).insert(text)

# Mark each group by its cells' bounding box, widened to at least the marker size; a group with more cells than the
# smallest holds the control mix
markers = {}
smallest = min(len(boxes) for boxes in groups.values())
for group, boxes in sorted(groups.items()):
    bounds = pya.DBox()
    for box in boxes:
        bounds += box
    marker = bounds.enlarged(max(marker_um - bounds.width(), 0) / 2, max(marker_um - bounds.height(), 0) / 2)
    top.shapes(control_layer if len(boxes) > smallest else spare_layer).insert(marker)
    markers[group] = marker

# Label each group on the side of its marker where the label covers the fewest other markers and labels. The view
# draws labels in a pixel font, so their size here is a guess in pixels. Each label is anchored on its marker's
# frame, where the dot that the view draws at a label's origin cannot be seen.
frame_box = die.enlarged(0.03 * die.width(), 0.03 * die.width())
pixel = frame_box.width() / width
label_width, label_height = 36 * pixel, 14 * pixel
taken = list(markers.values())
for group, marker in markers.items():
    sides = []
    for dx, dy in [(1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1)]:
        origin = marker.center() + pya.DVector(dx * marker.width() / 2, dy * marker.height() / 2)
        box = pya.DBox(origin.x + (dx - 1) * label_width / 2, origin.y + (dy - 1) * label_height / 2,
                       origin.x + (dx + 1) * label_width / 2, origin.y + (dy + 1) * label_height / 2)
        hits = sum(box.overlaps(other) for other in taken)
        sides.append((not box.inside(frame_box), hits, origin, box, dx, dy))
    _, _, origin, box, dx, dy = min(sides, key=lambda side: side[:2])
    taken.append(box)
    label = pya.DText(f"g{group:03d}", pya.DTrans(origin - pya.DPoint()))
    label.halign = [pya.HAlign.HAlignCenter, pya.HAlign.HAlignLeft, pya.HAlign.HAlignRight][dx]
    label.valign = [pya.VAlign.VAlignCenter, pya.VAlign.VAlignBottom, pya.VAlign.VAlignTop][dy]
    top.shapes(label_layer).insert(label)

# Style the layers and save the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [
    (die_layer, 0xffffff, 0x000000, 1),
    (row_layer, 0xdde8f0, 0xdde8f0, 0),
    (macro_layer, 0xb9bec7, 0x30333a, 0),
    (spare_layer, 0xe8200c, 0x7a0f00, 0),
    (control_layer, 0x1f4fd1, 0x0b2470, 0),
    (label_layer, 0x7a0f00, 0x7a0f00, 0),
    (name_layer, 0x30333a, 0x30333a, 0),
]
for layer, fill, frame, pattern in styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if layer == die_layer else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = round(width * frame_box.height() / frame_box.width())
view.save_image_with_options(out, width, height, 0, 1, 0, frame_box, False)
print(f"spare_picture: wrote {out}, {width} x {height}")
