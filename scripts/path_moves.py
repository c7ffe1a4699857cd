#!/usr/bin/env python3
# Worst paths of two layouts side by side

import argparse
import collections
import csv
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("first", help="LABEL=FOLDER of make path-places")
parser.add_argument("second", help="LABEL=FOLDER of make path-places, with the same endpoints listed")
parser.add_argument("--defs", nargs=2, metavar="DEF", help="both layouts' DEF, for how far their cells moved")
parser.add_argument("--slacks", nargs=2, metavar="TSV", help="both sign-off runs' sta.tsv at ss, for every endpoint")
parser.add_argument("--out", required=True, help="CSV of the paths side by side")
args = parser.parse_args()


def fail(text):
    print(f"path moves: FAIL, {text}")
    sys.exit(1)


def read_run(given):
    label, _, folder = given.partition("=")
    if not folder:
        fail(f"{given} is not LABEL=FOLDER")
    try:
        with open(f"{folder}/paths.csv") as handle:
            paths = {row["endpoint"]: row for row in csv.DictReader(handle)}
        points = collections.defaultdict(list)
        with open(f"{folder}/points.csv") as handle:
            for row in csv.DictReader(handle):
                points[row["endpoint"]].append(row)
    except (OSError, KeyError) as error:
        fail(f"can't read {folder}: {error}")
    if not paths:
        fail(f"no paths in {folder}")
    return label, paths, points


# Cells of a path by instance name, each at its output pin
def path_cells(points):
    try:
        return {point["pin"].rpartition("/")[0]: point for point in points if int(point["output"])}
    except (KeyError, ValueError) as error:
        fail(f"can't read the points of a path: {error}")


def hold_delay(points):
    return sum(float(point["delay_ns"]) for point in points if re.match(r"hold\d+/X$", point["pin"]))


# Read both runs
first_label, first_paths, first_points = read_run(args.first)
second_label, second_paths, second_points = read_run(args.second)
print(f"path moves: {first_label} {len(first_paths)} paths, {second_label} {len(second_paths)} paths")
for endpoint in list(first_paths) + list(second_paths):
    if endpoint not in first_paths or endpoint not in second_paths:
        fail(f"{endpoint} is timed in one run only; list each run's endpoints in the other (PLACES_ENDPOINTS)")

# Compare each endpoint's path, in the first run's order
rows = []
for endpoint, first in first_paths.items():
    second = second_paths[endpoint]
    first_cells = path_cells(first_points[endpoint])
    second_cells = path_cells(second_points[endpoint])
    # Repair names its cells by a count of its own, so only the names that synthesis gave match across runs
    common = [name for name in first_cells if name in second_cells and (re.match(r"_\d+_$", name) or "$_" in name)]
    moves = [abs(float(first_cells[name]["x_um"]) - float(second_cells[name]["x_um"]))
             + abs(float(first_cells[name]["y_um"]) - float(second_cells[name]["y_um"])) for name in common]
    resized = sum(1 for name in common if first_cells[name]["master"] != second_cells[name]["master"])
    start_move = abs(float(first["start_x"]) - float(second["start_x"])) + abs(float(first["start_y"]) - float(second["start_y"]))
    end_move = abs(float(first["end_x"]) - float(second["end_x"])) + abs(float(first["end_y"]) - float(second["end_y"]))
    rows.append({
        "endpoint": endpoint,
        "first_rank": first["rank"], "second_rank": second["rank"],
        "first_slack": first["slack_ns"], "second_slack": second["slack_ns"],
        "first_data": first["data_ns"], "second_data": second["data_ns"],
        "first_skew": first["skew_ns"], "second_skew": second["skew_ns"],
        "first_hop_um": first["hop_um"], "second_hop_um": second["hop_um"],
        "first_hold_ns": f"{hold_delay(first_points[endpoint]):.4f}", "second_hold_ns": f"{hold_delay(second_points[endpoint]):.4f}",
        "same_start": int(first["start"] == second["start"]),
        "start_move_um": f"{start_move:.2f}", "end_move_um": f"{end_move:.2f}",
        "common_cells": len(common), "resized": resized,
        "first_only": len(first_cells) - len(common), "second_only": len(second_cells) - len(common),
        "cell_move_median_um": f"{statistics.median(moves):.2f}" if moves else "",
        "cell_move_max_um": f"{max(moves):.2f}" if moves else "",
    })
with open(args.out, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)

# Print the table
print(f"path moves: slack, data and skew in ns as {first_label} / {second_label}; moves in um")
for row in rows:
    print(f"path moves: {row['first_rank']:>3} {row['second_rank']:>3} slack {float(row['first_slack']):+.3f} / "
          f"{float(row['second_slack']):+.3f} data {float(row['first_data']):.3f} / {float(row['second_data']):.3f} "
          f"skew {float(row['first_skew']):+.3f} / {float(row['second_skew']):+.3f} hold buffers "
          f"{float(row['first_hold_ns']):.3f} / {float(row['second_hold_ns']):.3f} start {row['same_start'] and 'same' or 'other'} "
          f"end moved {row['end_move_um']} cells moved {row['cell_move_median_um']} to {row['cell_move_max_um']} "
          f"({row['resized']} resized, {row['first_only']} / {row['second_only']} in one only) {row['endpoint']}")


# Placed components of a DEF, as name to (master, x, y) in um
def read_components(file_name):
    found = {}
    units = None
    inside = False
    pending = ""
    pattern = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    try:
        with open(file_name) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    pending += line.strip() + " "
                    if pending.rstrip().endswith(";"):
                        match = pattern.match(pending)
                        if match:
                            found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                        pending = ""
    except OSError as error:
        fail(f"can't read {file_name}: {error}")
    if not units or not found:
        fail(f"no units or no placed components in {file_name}")
    return {name: (master, x / units, y / units) for name, (master, x, y) in found.items()}


# Measure how far the cells that synthesis made, registers included, moved between the layouts
if args.defs:
    first_places = read_components(args.defs[0])
    second_places = read_components(args.defs[1])
    synthesized = [name for name in first_places if name in second_places and (re.match(r"_\d+_$", name) or "$_" in name)]
    moves = sorted(abs(first_places[name][1] - second_places[name][1]) + abs(first_places[name][2] - second_places[name][2])
                   for name in synthesized)
    if not moves:
        fail("no synthesized cells in both layouts")
    resized = sum(1 for name in synthesized if first_places[name][0] != second_places[name][0])
    print(f"path moves: {len(synthesized)} synthesized cells in both layouts, {sum(1 for move in moves if move == 0)} "
          f"unmoved, median move {statistics.median(moves):.2f} um, 90% within {moves[int(0.9 * len(moves))]:.2f} um, "
          f"{resized} of another size")


# Setup slack of every register data pin in a sign-off run, the worst path of each
def read_slacks(file_name):
    slacks = {}
    try:
        with open(file_name) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] == ["slack", "max", "setup"] and fields[5].endswith("/D"):
                    slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
    except (OSError, IndexError, ValueError) as error:
        fail(f"can't read {file_name}: {error}")
    if not slacks:
        fail(f"no setup slacks in {file_name}")
    return slacks


# Compare every data pin's setup slack in both sign-off runs
if args.slacks:
    first_slacks = read_slacks(args.slacks[0])
    second_slacks = read_slacks(args.slacks[1])
    common = [name for name in first_slacks if name in second_slacks]
    changes = [second_slacks[name] - first_slacks[name] for name in common]
    print(f"path moves: {len(common)} data pins in both runs, slack change {second_label} less {first_label} median "
          f"{statistics.median(changes):+.3f} ns, spread (standard deviation) {statistics.pstdev(changes):.3f} ns")
    for limit in (0.7, 0.8, 0.9, 1.0):
        print(f"path moves: under {limit:.1f} ns, {sum(1 for name in common if first_slacks[name] < limit)} in {first_label}, "
              f"{sum(1 for name in common if second_slacks[name] < limit)} in {second_label}")
    near = [name for name in common if min(first_slacks[name], second_slacks[name]) < 1.0]
    better = sum(1 for name in near if second_slacks[name] > first_slacks[name])
    print(f"path moves: of {len(near)} pins under 1.0 ns in either run, {better} better in {second_label}, "
          f"{len(near) - better} better in {first_label}")
print(f"path moves: PASS, table in {args.out}")
