# GDS merge
#
# klayout -zz -r flow/merge_gds.py -rd tech=LYT -rd def=DEF -rd lefs="LEF ..." -rd gds="GDS ..." -rd out=GDS

import sys

import klayout.db as db

lef_files = lefs.split()
gds_files = gds.split()

# Read the DEF with the platform's layer map, the LEFs given here in place of the technology's own list
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(locals()["def"], options)
top = layout.top_cell()
print(f"merge: {top.name} read from the DEF, {layout.cells()} cells")

# Replace each cell's LEF view with its drawn layout
drawn = set()
for gds_file in gds_files:
    library = db.Layout()
    library.read(gds_file)
    for cell in library.each_cell():
        if not layout.has_cell(cell.name):
            continue
        target = layout.cell(cell.name)
        if target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)
    print(f"merge: {gds_file} read")

# Every placed master needs its layout; via cells come from the DEF itself
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_") or cell.name in drawn:
        continue
    if cell.is_empty() or cell.name.startswith("sky130_"):
        missing.append(cell.name)
if missing:
    print(f"merge: no layout for {len(missing)} masters: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)

# Copy the top cell's pin shapes to drawn metal, so that the pins count as metal for the rule deck
for metal in range(68, 73):
    pins = layout.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pins))

# Drop cells that nothing places and write the top
layout.cleanup()
layout.write(out)
print(f"merge: wrote {out}")
