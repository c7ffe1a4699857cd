#!/usr/bin/env python3
"""Port timing of the hand-off Liberty against the port budgets."""

import csv
import re
import sys
import tomllib
from pathlib import Path

# Reference conditions: clock and data transition in ns, output load in pF
CLOCK_TRANSITION = 0.1
DATA_TRANSITION = 0.1
OUTPUT_LOAD = 0.020

GROUPS = [
    ("west", "fe_*"),
    ("east", "dm_*"),
    ("north", "cfg_*"),
    ("scan", "scan_*"),
]


def interpolate(axis, value):
    """Index and weight of value between two points of an axis, held at its ends."""
    if len(axis) == 1 or value <= axis[0]:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, 1.0


def lookup(table, first, second):
    """Value of a one- or two-axis table at the given point."""
    axes, values = table
    i, wi = interpolate(axes[0], first)
    if len(axes) == 1:
        row = values[0]
        return row[i] + wi * (row[min(i + 1, len(row) - 1)] - row[i])
    j, wj = interpolate(axes[1], second)
    def at(a, b):
        return values[min(a, len(values) - 1)][min(b, len(values[0]) - 1)]
    low = at(i, j) + wj * (at(i, j + 1) - at(i, j))
    high = at(i + 1, j) + wj * (at(i + 1, j + 1) - at(i + 1, j))
    return low + wi * (high - low)


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def read_liberty(path):
    """Pins of the one cell: direction and timing groups with their tables."""
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [numbers(index) for index in re.findall(r"index_\d\(([^)]*)\)", body)]
        templates[match.group(1)] = (variables, indices)
    pins = {}
    for chunk in re.split(r'\n\s*pin\("', text)[1:]:
        name = chunk[: chunk.index('"')]
        direction = re.search(r"direction : (\w+);", chunk).group(1)
        arcs = []
        for timing in re.split(r"\btiming\(\)\s*\{", chunk)[1:]:
            related = re.search(r'related_pin : "([^"]+)"', timing)
            kind = re.search(r"timing_type : (\w+);", timing)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*(?:index_1\(([^)]*)\);\s*)?(?:index_2\(([^)]*)\);\s*)?"
                                     r"values\(([^)]*)\);", timing):
                label, template, index_1, index_2, values = table.groups()
                variables, indices = templates.get(template, ([], []))
                indices = list(indices)
                if index_1:
                    indices[0] = numbers(index_1)
                if index_2:
                    indices[1] = numbers(index_2)
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
                tables[label] = (variables, (indices, rows))
            if kind:
                arcs.append((related.group(1) if related else name, kind.group(1), tables))
        pins[name] = (direction, arcs)
    return pins


def table_value(entry, clock_transition, data_transition, load):
    """Value of one table at the reference point, whatever its axes."""
    variables, table = entry
    point = []
    for variable in variables:
        if variable in ("related_pin_transition", "input_net_transition"):
            point.append(clock_transition)
        elif variable == "constrained_pin_transition":
            point.append(data_transition)
        else:
            point.append(load)
    point += [0.0, 0.0]
    return lookup(table, point[0], point[1])


def group_of(pin):
    for group, pattern in GROUPS:
        if re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", pin)):
            return group
    return None


def main():
    if len(sys.argv) != 5:
        print("usage: port_timing.py LIMITS.toml SS.lib FF.lib OUT.csv")
        return 2
    limits = tomllib.loads(Path(sys.argv[1]).read_text())
    clocks = {clock["name"]: clock for clock in limits["timing"]["clock"] if "func" in clock.get("modes", ["func"])}
    budgets = {}
    for port in limits["timing"]["port"]:
        if "func" in port.get("modes", ["func"]) and "input_ns" in port:
            budgets.setdefault(port["name"], port)

    rows = []
    failures = 0
    for path in sys.argv[2:4]:
        corner = re.search(r"_((?:ss|tt|ff)_[^.]+)\.lib$", path).group(1)
        pins = read_liberty(path)

        # Clock insertion at each clock pin, midway between the early and late tree paths
        insertion = {}
        for clock in clocks:
            direction, arcs = pins[clock]
            paths = [table_value(tables["cell_rise"], CLOCK_TRANSITION, 0, 0)
                     for related, kind, tables in arcs if kind in ("min_clock_tree_path", "max_clock_tree_path")]
            if len(paths) != 2:
                print(f"port timing: {clock} has {len(paths)} clock tree paths in {path}, not 2")
                return 1
            insertion[clock] = sum(paths) / 2
            rows.append([corner, "clock", clock, clock, "clock insertion, earliest to latest", clock,
                         f"{min(paths):.3f} to {max(paths):.3f}", "", "", f"{insertion[clock]:.3f}", ""])

        for group, pattern in GROUPS:
            budget = budgets[pattern]
            worst = {}
            for pin, (direction, arcs) in pins.items():
                if group_of(pin) != group:
                    continue
                for related, kind, tables in arcs:
                    if related not in clocks:
                        continue
                    if kind in ("setup_rising", "hold_rising"):
                        value = max(table_value(tables[label], CLOCK_TRANSITION, DATA_TRANSITION, 0)
                                    for label in ("rise_constraint", "fall_constraint") if label in tables)
                        figures = [("setup" if kind == "setup_rising" else "hold", "input", value, max)]
                    elif kind == "rising_edge":
                        values = [table_value(tables[label], CLOCK_TRANSITION, 0, OUTPUT_LOAD)
                                  for label in ("cell_rise", "cell_fall") if label in tables]
                        figures = [("clock-to-output, latest", "output", max(values), max),
                                   ("clock-to-output, earliest", "output", min(values), min)]
                    else:
                        continue
                    for figure, side, value, pick in figures:
                        key = (figure, related)
                        if key not in worst or pick(value, worst[key][0]) == value:
                            worst[key] = (value, pin, side)
            if not worst:
                print(f"port timing: no arcs for {pattern} in {path}")
                return 1

            for (figure, clock), (value, pin, side) in sorted(worst.items()):
                period = clocks[clock]["period_ns"]
                hold_margin, setup_margin = clocks[clock]["uncertainty_ns"]
                latency = insertion[clock]
                outside_min, outside_max = budget["input_ns" if side == "input" else "output_ns"]
                if figure == "setup":
                    limit, sense = period - setup_margin - outside_max - latency, "max"
                elif figure == "hold":
                    limit, sense = latency + outside_min - hold_margin, "max"
                elif figure.endswith("latest"):
                    limit, sense = period + latency - outside_max - setup_margin, "max"
                else:
                    limit, sense = latency - outside_min + hold_margin, "min"
                slack = limit - value if sense == "max" else value - limit
                failures += slack < 0
                rows.append([corner, group, pattern, clock, figure, pin, f"{value:.3f}",
                             ("<= " if sense == "max" else ">= ") + f"{limit:.3f}", f"{slack:.3f}",
                             f"{latency:.3f}", "met" if slack >= 0 else "MISS"])

    with open(sys.argv[4], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "group", "ports", "clock", "figure", "worst_pin", "value_ns", "budget_ns",
                         "margin_ns", "clock_insertion_ns", "result"])
        writer.writerows(rows)
    for row in rows:
        print("port timing: " + " ".join(f"{item:<12}" if index < 5 else item for index, item in enumerate(row)))
    print(f"port timing: {len(rows)} figures, {failures} over budget, table in {sys.argv[4]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
