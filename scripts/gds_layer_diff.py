#!/usr/bin/env python3
"""Which layers of a layout changed: compares two GDS files of one block. The cells that the top cell places
(standard cells, macros) must be placed alike and drawn alike in both, since a metal-only change moves none; the
routing (the top cell's own shapes and the via cells it places, flattened) is then compared layer by layer, and for each GDS layer and datatype the
script prints the area of the XOR of the two and the number of polygons in it. A layer with no difference, in a
layout whose placed cells are all unchanged, is a mask that the change leaves as it was."""

import argparse
import hashlib
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("gds layer diff: FAIL, the klayout module is not available to this Python")

# sky130 GDS layer numbers from the wells to met5, by name
NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2",
    (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5",
    (93, 44): "nsdm", (94, 20): "psdm", (78, 44): "hvtp", (95, 20): "npc",
}


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds layer diff: FAIL, {path} has {len(tops)} top cells")
    return layout, tops[0]


def is_routing(name):
    """A via cell of the routing, which the router places, against a cell or macro of the placement."""
    return not (name.startswith("sky130_fd_sc_") or name.startswith("sky130_sram_"))


def placements(layout, top):
    """Every cell or macro that the top cell places, as (cell name, transformation), counted; via cells aside."""
    found = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if is_routing(name):
            continue
        key = (name, str(inst.dcplx_trans), inst.is_regular_array())
        found[key] = found.get(key, 0) + 1
    return found


def routing_region(layout, top, index):
    """The routing on one layer: the top cell's own shapes and those of the via cells it places, flattened."""
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells([cell.cell_index() for cell in layout.each_cell()
                             if cell.cell_index() != top.cell_index() and not is_routing(cell.name)])
    return kdb.Region(iterator)


def cell_digest(layout, cell):
    """Digest of a placed cell's drawing: its shapes on every layer and its own instances, in order-free form."""
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}\n".encode())
            digest.update("\n".join(shapes).encode())
    for inst in sorted(f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans}" for inst in cell.each_inst()):
        digest.update(inst.encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    (layout_a, top_a), (layout_b, top_b) = read(args.before), read(args.after)
    if top_a.name != top_b.name:
        sys.exit(f"gds layer diff: FAIL, top cells {top_a.name} and {top_b.name} differ")
    if layout_a.dbu != layout_b.dbu:
        sys.exit("gds layer diff: FAIL, the two files have different database units")

    # Placed cells: placed alike, drawn alike
    places_a, places_b = placements(layout_a, top_a), placements(layout_b, top_b)
    moved = sum(abs(places_a.get(key, 0) - places_b.get(key, 0)) for key in set(places_a) | set(places_b))
    print(f"gds layer diff: {sum(places_a.values())} and {sum(places_b.values())} placed cells, "
          f"{moved} placements in one file only (via cells aside)")
    names = {layout_a.cell(index).name for index in top_a.each_child_cell()} | \
        {layout_b.cell(index).name for index in top_b.each_child_cell()}
    names = {name for name in names if not is_routing(name)}
    redrawn = []
    for name in sorted(names):
        cell_a, cell_b = layout_a.cell(name), layout_b.cell(name)
        if cell_a is None or cell_b is None:
            redrawn.append(name)
            continue
        # Every cell below the placed ones is compared through its parent's digest of shapes and instances; the
        # placed cell's children are compared in their own right when they are placed too
        if cell_digest(layout_a, cell_a) != cell_digest(layout_b, cell_b):
            redrawn.append(name)
    print(f"gds layer diff: {len(names)} placed cell and macro masters, {len(redrawn)} drawn differently"
          + (f": {', '.join(redrawn[:10])}" if redrawn else ""))

    # The routing, layer by layer: the top cell's own shapes and its via cells
    keys = set()
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed = []
    print(f"{'layer':>8} {'name':<8} {'shapes':>9} {'shapes':>9} {'xor um2':>12} {'xor polygons':>13}")
    for key in sorted(keys):
        regions = []
        for layout, top in ((layout_a, top_a), (layout_b, top_b)):
            index = layout.find_layer(key[0], key[1])
            regions.append(kdb.Region() if index is None else routing_region(layout, top, index))
        counts = [region.count() for region in regions]
        xor = regions[0] ^ regions[1]
        area = xor.area() * layout_a.dbu ** 2
        if xor.count() or counts[0] or counts[1]:
            print(f"{key[0]:>5}/{key[1]:<2} {NAMES.get(key, ''):<8} {counts[0]:9d} {counts[1]:9d} {area:12.3f} "
                  f"{xor.count():13d}")
        if xor.count():
            changed.append((key, xor))
    print(f"gds layer diff: the routing differs on {len(changed)} layers: "
          + ", ".join(NAMES.get(key, f"{key[0]}/{key[1]}") for key, _ in changed))

    # A layer that the placed cells draw too changes its mask only where the routing's difference lies outside
    # the cells' own shapes on it, in either file
    masks = []
    for key, xor in changed:
        outside = xor
        for layout, top in ((layout_a, top_a), (layout_b, top_b)):
            index = layout.find_layer(key[0], key[1])
            cells = kdb.Region()
            for polygon in xor.each():
                iterator = top.begin_shapes_rec_touching(index, polygon.bbox())
                iterator.unselect_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                                               if is_routing(cell.name)])
                iterator.select_cells([cell.cell_index() for cell in layout.each_cell() if not is_routing(cell.name)])
                cells.insert(iterator)
            outside = outside - cells
        area = outside.area() * layout_a.dbu ** 2
        name = NAMES.get(key, f"{key[0]}/{key[1]}")
        print(f"gds layer diff: {name}: {outside.count()} polygons of the difference, {area:.3f} um2, lie outside "
              f"the placed cells' own {name}")
        if outside.count():
            masks.append(name)
    print(f"gds layer diff: masks that change: {', '.join(masks) if masks else 'none'}")
    if moved or redrawn:
        print("gds layer diff: placed cells differ, so layers below the routing may differ too")
        sys.exit(1)


if __name__ == "__main__":
    main()
