#!/usr/bin/env python3
"""Free spare cells within reach of each clock region: reads the dump of scripts/spare_pool.tcl and counts, for each
region and each spare master, the free spares that lie within the reach (sum of x and y distances, as the ECO
mapper measures) of at least one of the region's registers, and how many of them are control groups' cells.
A second dump, of the layout before a fix, gives the spares that the fix took."""

import argparse
import sys

import numpy as np

REGIONS = ["root", "search", "cfo", "xcorr", "avg", "reg_clk"]


def read_dump(path):
    spares = []
    sinks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "spare" and len(fields) == 7:
                spares.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5]), fields[6] == "1"))
            elif fields[0] == "sink" and len(fields) == 5:
                sinks.setdefault(fields[2], []).append((float(fields[3]), float(fields[4])))
            else:
                sys.exit(f"spare pool: FAIL, unparsed line in {path}: {line.strip()}")
    if not spares or not sinks:
        sys.exit(f"spare pool: FAIL, no spares or no sinks in {path}")
    return spares, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="dump of the layout")
    parser.add_argument("--before", help="dump of the layout before the fix")
    parser.add_argument("--reach-um", type=float, default=200.0)
    parser.add_argument("--csv", help="table to write")
    args = parser.parse_args()

    spares, sinks = read_dump(args.dump)
    missing = [region for region in REGIONS if region not in sinks]
    if missing:
        sys.exit(f"spare pool: FAIL, no registers of region {', '.join(missing)}")
    masters = sorted({spare[2] for spare in spares})
    places = np.array([[spare[3], spare[4]] for spare in spares])
    free = np.array([spare[5] for spare in spares])
    print(f"spare pool: {len(spares)} spare cells, {int(free.sum())} free, reach {args.reach_um:.0f} um")

    if args.before:
        before, _ = read_dump(args.before)
        was_free = {spare[0] for spare in before if spare[5]}
        taken = [spare for spare in spares if spare[0] in was_free and not spare[5]]
        freed = [spare for spare in spares if not spare[5] and spare[0] not in was_free]
        print(f"spare pool: the fix took {len(taken)} spares: "
              + ", ".join(sorted(spare[0] for spare in taken)))
        if freed and len(freed) != len([spare for spare in before if not spare[5]]):
            print(f"spare pool: note, {len(freed)} spares in use here were in use before the fix too")

    rows = []
    for region in REGIONS:
        registers = np.array(sinks[region])
        near = np.zeros(len(spares), dtype=bool)
        for start in range(0, len(registers), 2000):
            chunk = registers[start:start + 2000]
            distance = (np.abs(places[:, None, 0] - chunk[None, :, 0])
                        + np.abs(places[:, None, 1] - chunk[None, :, 1]))
            near |= (distance <= args.reach_um).any(axis=1)
        counts = {master: int(((np.array([spare[2] == master for spare in spares])) & near & free).sum())
                  for master in masters}
        groups = len({spares[i][1] for i in range(len(spares)) if near[i] and free[i]})
        rows.append((region, len(registers), groups, counts))

    header = ["region", "registers", "groups"] + masters
    print("  ".join(f"{name:>9}" for name in header))
    for region, registers, groups, counts in rows:
        print("  ".join(f"{value:>9}" for value in [region, registers, groups] + [counts[m] for m in masters]))
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write(",".join(header) + "\n")
            for region, registers, groups, counts in rows:
                handle.write(",".join(str(v) for v in [region, registers, groups] + [counts[m] for m in masters])
                             + "\n")


if __name__ == "__main__":
    main()
