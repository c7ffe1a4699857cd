#!/usr/bin/env python3
# Cells, flops and area per unit of the flat synthesized netlist

import argparse
import collections
import glob
import re
import sys

sys.setrecursionlimit(100000)

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", required=True, action="append")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--top", default="styrax_sync")
parser.add_argument("--detail", action="append", default=[], help="unit whose gates are listed by the registers they feed")
args = parser.parse_args()


def fail(text):
    print(f"unit sizes: FAIL, {text}")
    sys.exit(1)


# Read cell areas and output pins from the Liberty files
areas = {}
outputs = collections.defaultdict(set)
for file_name in args.liberty:
    cell = pin = None
    with open(file_name) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if match and cell and pin is None and cell not in areas:
                areas[cell] = float(match.group(1))
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            match = re.match(r'\s*bus\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
print(f"unit sizes: {len(areas)} cells read from {len(args.liberty)} Liberty files")

# Map instance names to modules from the RTL
instance_modules = {}
keywords = {"module", "if", "for", "case", "begin", "end", "assign", "always_ff", "always_comb", "generate"}
for file_name in sorted(glob.glob(f"{args.rtl}/*.sv")):
    text = open(file_name).read()
    parent = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not parent:
        continue
    for match in re.finditer(r"\b([a-zA-Z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\b(u_\w+)\s*\(", text):
        if match.group(1) not in keywords:
            instance_modules[(parent.group(1), match.group(2))] = match.group(1)


def unit_of(name):
    """Module path of a named instance: the top unit, and below it the last unit module on the way."""
    module = args.top
    units = []
    for part in re.split(r"\.(?![^\[]*\])", name.lstrip("\\"))[:-1]:
        key = (module, re.sub(r"\[.*$", "", part))
        if key in instance_modules:
            module = instance_modules[key]
            units.append(module)
    if not units:
        return None
    if units[0] == "xcorr_array" and "xcorr_lane" in units:
        return "xcorr_lane"
    return units[0]


# Read the netlist: instances, their masters and the nets on their pins
instances = {}
master = name = None
with open(args.netlist) as handle:
    for line in handle:
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\($", line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            master, name = match.group(1), match.group(2)
            instances[name] = (master, {})
            continue
        if name:
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", line):
                instances[name][1][pin] = net.strip()
            if line.strip() == ");":
                name = None
if not instances:
    fail(f"no instances in {args.netlist}")
unknown = sorted({master for master, _ in instances.values() if master not in areas})
if unknown:
    fail(f"cells without a Liberty area: {' '.join(unknown[:5])}")
print(f"unit sizes: {len(instances)} instances read from {args.netlist}")


def is_sequential(master):
    return bool(re.search(r"__(e|s|se)?df|__dl|lclkp", master)) or master.startswith("sky130_sram")


def is_flop(master):
    return bool(re.search(r"__(e|s|se)?df", master))


# Build drivers and readers of every net
drivers = {}
readers = collections.defaultdict(list)
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if not net or net.startswith("1'"):
            continue
        if pin in outputs[master]:
            drivers[net] = name
        else:
            readers[net].append((name, pin))

# Owner of each sequential cell and macro, by name
owners = {}
for name, (master, pins) in instances.items():
    if is_sequential(master):
        owner = unit_of(name)
        if owner is None:
            fail(f"sequential cell {name} belongs to no unit")
        owners[name] = owner

# Units that each gate feeds, through gates, up to registers, macros and ports
forward = {}


def feeds(name):
    if name in forward:
        return forward[name]
    found = set()
    forward[name] = found
    master, pins = instances[name]
    for pin, net in pins.items():
        if pin not in outputs[master]:
            continue
        if net not in readers:
            found.add("port")
        for reader, reader_pin in readers[net]:
            if reader in owners:
                found.add("macro" if instances[reader][0].startswith("sky130_sram") else owners[reader])
            else:
                found |= feeds(reader)
    return found


# Units whose registers and macros feed each gate
backward = {}


def fed_by(name):
    if name in backward:
        return backward[name]
    found = set()
    backward[name] = found
    master, pins = instances[name]
    for pin, net in pins.items():
        if pin in outputs[master] or not net or net.startswith("1'"):
            continue
        source = drivers.get(net)
        if source is None:
            found.add("port")
        elif source in owners:
            found.add(owners[source])
        else:
            found |= fed_by(source)
    return found


# Give each gate to the one unit it feeds, or else to the one unit among those that also feed it
rows = collections.defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "kinds": collections.Counter()})
shared = collections.Counter()
units_of_gates = {}
for name, (master, pins) in instances.items():
    kind = re.sub(r"^sky130_fd_sc_hd__|_[0-9]+$", "", master)
    if name in owners:
        unit = owners[name]
    else:
        targets = feeds(name) - {"port", "macro"}
        sources = fed_by(name) - {"port"}
        if len(targets) == 1:
            unit = next(iter(targets))
        elif len(targets & sources) == 1:
            unit = next(iter(targets & sources))
        elif not targets and len(sources) == 1:
            unit = next(iter(sources))
        else:
            unit = "shared"
            shared[" ".join(sorted(targets or sources or {"port"}))] += 1
        units_of_gates[name] = unit
    row = rows[unit]
    row["cells"] += 1
    row["flops"] += is_flop(master)
    row["area"] += areas[master]
    row["kinds"][kind] += 1

print(f"{'unit':16} {'cells':>7} {'flops':>6} {'area um2':>10}  largest cell kinds")
total = {"cells": 0, "flops": 0, "area": 0.0}
for unit in sorted(rows, key=lambda unit: -rows[unit]["cells"]):
    row = rows[unit]
    kinds = ", ".join(f"{kind} {count}" for kind, count in row["kinds"].most_common(6))
    print(f"{unit:16} {row['cells']:7d} {row['flops']:6d} {row['area']:10.0f}  {kinds}")
    for key in total:
        total[key] += row[key]
print(f"{'total':16} {total['cells']:7d} {total['flops']:6d} {total['area']:10.0f}")
for targets, count in shared.most_common(8):
    print(f"unit sizes: {count} shared cells feed {targets}")


# Registers, by name without bit and lane indices, that each gate feeds through gates
registers_fed = {}


def register_name(name):
    return re.sub(r"\[[0-9]+\]", "", re.sub(r"\$_.*$", "", name.lstrip("\\")))


def registers_after(name):
    if name in registers_fed:
        return registers_fed[name]
    found = set()
    registers_fed[name] = found
    master, pins = instances[name]
    for pin, net in pins.items():
        if pin in outputs[master]:
            for reader, reader_pin in readers[net]:
                found |= {register_name(reader)} if reader in owners else registers_after(reader)
    return found


# List the gates of each unit asked for by the registers they feed
for unit in args.detail:
    if unit not in rows:
        fail(f"no unit {unit}")
    groups = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    for name, gate_unit in units_of_gates.items():
        if gate_unit != unit:
            continue
        fed = sorted(registers_after(name))
        key = fed[0] if len(fed) == 1 else f"{len(fed)} registers" if fed else "ports and macros only"
        groups[key] += 1
        kinds[key][re.sub(r"^sky130_fd_sc_hd__|_[0-9]+$", "", instances[name][0])] += 1
    print(f"{unit}: {sum(groups.values())} gates by the registers they feed")
    for key, count in groups.most_common(10):
        print(f"  {count:6d} {key}: " + ", ".join(f"{kind} {number}" for kind, number in kinds[key].most_common(4)))
