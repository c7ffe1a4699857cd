#!/usr/bin/env python3
"""Static IR drop per feed variant, from the sign-off reports of the ir check."""

import csv
import json
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        print("usage: ir_table.py OUT.csv FEED=SIGNOFF_FOLDER...")
        return 2
    rows = []
    for argument in sys.argv[2:]:
        feed, folder = argument.split("=", 1)
        report = Path(folder) / "report.json"
        if not report.exists():
            print(f"ir table: no {report}")
            return 1
        check = json.loads(report.read_text())["checks"].get("ir")
        if not check or not check.get("items"):
            print(f"ir table: no ir check in {report}")
            return 1
        for item in check["items"]:
            match = re.fullmatch(r"drop/(\w+)", item["name"])
            figures = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                               item.get("text", ""))
            if not match or not figures:
                print(f"ir table: unread item {item} in {report}")
                return 1
            percent, limit, millivolts, place, x, y = figures.groups()
            rows.append([feed, match.group(1), percent, millivolts, limit, place, x, y, item["status"], folder])
            print(f"ir table: feed {feed:<5} {match.group(1)} {percent}% ({millivolts} mV) at {place} ({x}, {y}), "
                  f"limit {limit}%, {item['status']}")
    with open(sys.argv[1], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["feed", "net", "drop_pct", "drop_mv", "limit_pct", "worst_instance", "x_um", "y_um",
                         "status", "report"])
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
