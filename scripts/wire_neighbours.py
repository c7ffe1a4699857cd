#!/usr/bin/env python3
"""Which changed wires lie beside some nets: reads two DEF files of one design, finds the nets whose routed
segments differ, and for each named net lists the changed nets' segments that run beside it on the same layer
(parallel, overlapping, within a distance) or on the layer above or below (overlapping in plan view, or crossing),
with their lengths. Used to trace a clock net whose extracted capacitance moved although its own wire did not."""

import argparse
import re
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def read_routes(path):
    """Net -> list of (layer, x1, y1, x2, y2) centre-line segments of its regular wiring, in DEF units."""
    routes = {}
    units = None
    in_nets = False
    net = None
    layer = None
    last = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"wire neighbours: FAIL, no UNITS in {path}")
    units = int(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"wire neighbours: FAIL, no NETS section in {path}")
    for statement in text[start:end].split(";")[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        net = tokens[1].replace("\\", "")
        segments = []
        index = 2
        layer = None
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "(" and layer is not None:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
                index = close + 1
                continue
            if token == "VIRTUAL":
                sys.exit(f"wire neighbours: FAIL, net {net} in {path} has a virtual step, which this script can't read")
            if token in ("RECT", "MASK"):
                # A patch of metal at the last point, or a mask number: no point of the path
                if token == "MASK":
                    index += 2
                    continue
                if index + 1 < len(tokens) and tokens[index + 1] == "(":
                    index = tokens.index(")", index + 1) + 1
                    continue
                index += 1
                continue
            if token.startswith("+") and token not in ("+",):
                layer = None
            if token == "+":
                layer = None
            index += 1
        routes[net] = sorted(segments)
    return routes, units


def beside(segment, other, reach):
    """Length over which two segments run beside each other: same layer, parallel, within reach; or adjacent
    layers, parallel and overlapping in plan view within reach. A crossing on adjacent layers counts as 0 length
    and is told apart by the caller."""
    layer_a, ax1, ay1, ax2, ay2 = segment
    layer_b, bx1, by1, bx2, by2 = other
    if layer_a not in LAYERS or layer_b not in LAYERS:
        return None
    step = abs(LAYERS.index(layer_a) - LAYERS.index(layer_b))
    if step > 1:
        return None
    horizontal_a = ay1 == ay2
    horizontal_b = by1 == by2
    if horizontal_a and horizontal_b:
        distance = abs(ay1 - by1)
        overlap = min(max(ax1, ax2), max(bx1, bx2)) - max(min(ax1, ax2), min(bx1, bx2))
    elif not horizontal_a and not horizontal_b:
        distance = abs(ax1 - bx1)
        overlap = min(max(ay1, ay2), max(by1, by2)) - max(min(ay1, ay2), min(by1, by2))
    else:
        if step != 1:
            return None
        h, v = (segment, other) if horizontal_a else (other, segment)
        crosses = (min(h[1], h[3]) <= v[1] <= max(h[1], h[3])) and (min(v[2], v[4]) <= h[2] <= max(v[2], v[4]))
        return ("crossing", step, 0.0, 0) if crosses else None
    if overlap <= 0 or distance > reach:
        return None
    return ("parallel", step, distance, overlap)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="first DEF")
    parser.add_argument("after", help="second DEF")
    parser.add_argument("nets", nargs="+", help="nets to look beside")
    parser.add_argument("--reach-um", type=float, default=2.0)
    args = parser.parse_args()

    before, units = read_routes(args.before)
    after, _ = read_routes(args.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    print(f"wire neighbours: {len(before)} and {len(after)} nets, {len(changed)} with changed segments")
    reach = args.reach_um * units
    for name in args.nets:
        if name not in after:
            sys.exit(f"wire neighbours: FAIL, no net {name} in {args.after}")
        if before.get(name) != after.get(name):
            print(f"wire neighbours: {name}: its own segments changed")
        found = []
        for other in changed:
            if other == name:
                continue
            for state, routes in (("old", before), ("new", after)):
                for segment in routes.get(other, []):
                    for own in after[name]:
                        result = beside(own, segment, reach)
                        if result:
                            found.append((other, state, segment, own, result))
        print(f"wire neighbours: {name}: {sum(1 for row in found if row[1] == 'new')} changed pieces beside it now, "
              f"{sum(1 for row in found if row[1] == 'old')} before")
        totals = {}
        for other, state, segment, own, (kind, step, distance, overlap) in found:
            key = (other, state, kind, step)
            count, length, nearest = totals.get(key, (0, 0.0, None))
            nearest = distance if nearest is None else min(nearest, distance)
            totals[key] = (count + 1, length + overlap / units, nearest)
        for (other, state, kind, step), (count, length, nearest) in sorted(totals.items()):
            where = "same layer" if step == 0 else "layer above or below"
            print(f"    {state:<3} {other:<48} {kind:<8} {where:<20} {count:3d} pieces {length:8.2f} um"
                  f"  nearest {nearest / units:.3f} um")


if __name__ == "__main__":
    main()
