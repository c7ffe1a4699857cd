#!/usr/bin/env python3
"""Compare two layouts' clock nets, as scripts/clock_parasitics.tcl writes them: each clock net's extracted
capacitance and its driver's late arrival, and from the SPEF files each clock net's total capacitance and the
coupling capacitance to every other net. Prints the clock nets whose figures moved, with the nets whose coupling to
them moved, so that a change in the clock report can be traced to its place."""

import argparse
import re
import sys


def read_nets(path):
    """Clock net table: net -> (driver, arrival, capacitance)."""
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["net", "driver", "late_arrival_ns", "capacitance"]:
            sys.exit(f"clock compare: FAIL, {path} has no clock net table header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                sys.exit(f"clock compare: FAIL, unparsed line in {path}: {line.strip()}")
            # A driver without a rising arrival, such as the second tree below a gate, reads '---' or nothing
            arrival = float(fields[2]) if re.fullmatch(r"-?[0-9.]+", fields[2]) else None
            nets[fields[0]] = (fields[1], arrival, 1000.0 * float(fields[3].split("-")[-1]))
    return nets


def read_spef(path, wanted):
    """Total capacitance of every net, and coupling capacitance of the wanted nets to each other net."""
    names = {}
    totals = {}
    coupling = {}
    current = None
    section = None
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                parts = line.split()
                current = names.get(parts[1], parts[1])
                totals[current] = scale * float(parts[2])
                section = None
                continue
            if line.startswith("*C_UNIT"):
                parts = line.split()
                scale = float(parts[1]) * {"PF": 1000.0, "FF": 1.0}[parts[2]]
                continue
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                section = line.strip()
                continue
            if section == "*NAME_MAP" and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1].replace("\\", "")
                    continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
                continue
            if section == "cap" and current in wanted:
                parts = line.split()
                if len(parts) == 4:
                    other = names.get(parts[2].split(":")[0], parts[2].split(":")[0])
                    coupling.setdefault(current, {})
                    coupling[current][other] = coupling[current].get(other, 0.0) + scale * float(parts[3])
    if scale is None:
        sys.exit(f"clock compare: FAIL, no *C_UNIT in {path}")
    if not totals:
        sys.exit(f"clock compare: FAIL, no nets read from {path}")
    return totals, coupling


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="folder of the first layout's clock parasitics")
    parser.add_argument("after", help="folder of the second layout's clock parasitics")
    parser.add_argument("--arrival-ps", type=float, default=1.0, help="arrival change to list, ps")
    parser.add_argument("--cap-ff", type=float, default=0.1, help="capacitance change to list, fF")
    args = parser.parse_args()

    before = read_nets(f"{args.before}/clock_nets.tsv")
    after = read_nets(f"{args.after}/clock_nets.tsv")
    wanted = set(before) | set(after)
    totals_before, coupling_before = read_spef(f"{args.before}/extracted.spef", wanted)
    totals_after, coupling_after = read_spef(f"{args.after}/extracted.spef", wanted)

    only = sorted(set(before) ^ set(after))
    print(f"clock compare: {len(before)} and {len(after)} clock nets, {len(only)} in one layout only")
    for name in only[:20]:
        print(f"  only in {'first' if name in before else 'second'}: {name}")

    # Clock nets whose capacitance or arrival moved
    moved = []
    for name in sorted(set(before) & set(after)):
        cap_before = totals_before.get(name)
        cap_after = totals_after.get(name)
        if cap_before is None or cap_after is None:
            sys.exit(f"clock compare: FAIL, clock net {name} is not in both SPEF files")
        arrival_before = before[name][1]
        arrival_after = after[name][1]
        arrival_change = None
        if arrival_before is not None and arrival_after is not None:
            arrival_change = (arrival_after - arrival_before) * 1000.0
        cap_change = cap_after - cap_before
        if abs(cap_change) >= args.cap_ff or (arrival_change is not None and abs(arrival_change) >= args.arrival_ps):
            moved.append((name, cap_before, cap_change, arrival_before, arrival_change))
    print(f"clock compare: {len(moved)} clock nets moved by {args.cap_ff} fF or {args.arrival_ps} ps at least")
    print(f"  {'net':<40} {'driver':<52} {'cap fF':>8} {'change':>8} {'arrival':>8} {'change ps':>9}")
    for name, cap_before, cap_change, arrival, arrival_change in sorted(moved, key=lambda row: -abs(row[2])):
        driver = before[name][0]
        arrival_text = f"{arrival:8.3f}" if arrival is not None else f"{'-':>8}"
        change_text = f"{arrival_change:9.1f}" if arrival_change is not None else f"{'-':>9}"
        print(f"  {name:<40} {driver:<52} {cap_before:8.3f} {cap_change:+8.3f} {arrival_text} {change_text}")

    # Coupling that moved on the clock nets whose capacitance moved
    for name, _, cap_change, _, _ in sorted(moved, key=lambda row: -abs(row[2])):
        if abs(cap_change) < args.cap_ff:
            continue
        old = coupling_before.get(name, {})
        new = coupling_after.get(name, {})
        changes = []
        for other in set(old) | set(new):
            change = new.get(other, 0.0) - old.get(other, 0.0)
            if abs(change) >= 0.01:
                changes.append((other, old.get(other, 0.0), change))
        grounded = cap_change - sum(change for _, _, change in changes)
        print(f"clock compare: {name}, total {cap_change:+.3f} fF; to ground and unlisted {grounded:+.3f} fF")
        for other, old_value, change in sorted(changes, key=lambda row: -abs(row[2]))[:12]:
            print(f"    coupling to {other:<48} {old_value:7.3f} fF {change:+8.3f}")


if __name__ == "__main__":
    main()
