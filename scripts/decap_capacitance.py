#!/usr/bin/env python3
# Decap cell capacitance and leakage

import argparse
import csv
import glob
import math
import os
import re
import shutil
import subprocess
import sys

LIBRARY = "sky130_fd_sc_hd"
DEFAULT_CELLS = ["decap_3", "decap_4", "decap_6", "decap_8", "decap_12"]
CORNERS = {
    "tt": {"liberty": "tt_025C_1v80", "supply": 1.80, "temperature": 25},
    "ss": {"liberty": "ss_100C_1v60", "supply": 1.60, "temperature": 100},
    "ff": {"liberty": "ff_n40C_1v95", "supply": 1.95, "temperature": -40},
}
FREQUENCIES = {"10mhz": 10e6, "100mhz": 100e6}
PINS = {"VGND", "VNB", "VPB", "VPWR"}

# A decap's devices have source, drain and body on one rail and the models have gate
# tunnelling off, so the DC current is the solver's residue (about 1e-17 A). A current
# below this floor is written as a bound rather than as a measured value.
CURRENT_FLOOR = 1e-15

parser = argparse.ArgumentParser()
parser.add_argument("output", help="folder for the decks and ngspice logs")
parser.add_argument("--csv", help="CSV to write (default: OUTPUT/decap_capacitance.csv)")
parser.add_argument("--cell", action="append", help="cell to measure, for example decap_8 (default: all five)")
parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="model corner (default: tt, ss, ff)")
parser.add_argument("--timeout", type=float, default=600, help="seconds allowed for each ngspice run")
args = parser.parse_args()


def fail(text):
    print(f"decap capacitance: FAIL, {text}")
    sys.exit(1)


def progress(text):
    print(f"decap capacitance: {text}", flush=True)


cells = [name if name.startswith(LIBRARY + "__") else f"{LIBRARY}__{name}" for name in (args.cell or DEFAULT_CELLS)]
corners = args.corner or ["tt", "ss", "ff"]

# Find the kit and the simulator
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
library_dir = os.path.join(pdk_root, "sky130A", "libs.ref", LIBRARY)
model_library = os.path.join(pdk_root, "sky130A", "libs.tech", "combined", "sky130.lib.spice")
for path in (library_dir, model_library):
    if not os.path.exists(path):
        fail(f"{path} not found")
ngspice = shutil.which("ngspice")
if not ngspice:
    fail("ngspice not found on PATH")

# Read the transistor netlists
netlists = {}
spice_files = sorted(glob.glob(os.path.join(library_dir, "spice", "*.spice")))
if not spice_files:
    fail(f"no SPICE netlists in {library_dir}/spice")
for file_name in spice_files:
    lines = open(file_name).read().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) < 2 or words[0].lower() != ".subckt" or words[1] not in cells or words[1] in netlists:
            continue
        body = []
        for line in lines[index:]:
            body.append(line)
            if line.split()[:1] and line.split()[0].lower() == ".ends":
                break
        else:
            fail(f"{words[1]} in {file_name} has no .ends")
        netlists[words[1]] = {"pins": words[2:], "text": body, "file": file_name}
for cell in cells:
    if cell not in netlists:
        fail(f"no transistor netlist for {cell} in {library_dir}/spice")
    if set(netlists[cell]["pins"]) != PINS:
        fail(f"{cell} has pins {' '.join(netlists[cell]['pins'])}, expected {' '.join(sorted(PINS))}")
progress(f"netlists of {len(cells)} cells read from {library_dir}/spice")

# Read the cell areas from the LEF
lef_areas = {}
lef_file = os.path.join(library_dir, "lef", f"{LIBRARY}.lef")
macro = None
with open(lef_file) as handle:
    for line in handle:
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
            continue
        match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
        if match and macro in cells:
            lef_areas[macro] = float(match.group(1)) * float(match.group(2))

# Read area and leakage from the Liberty file of each corner
liberty = {}
for corner in sorted(set(corners) | {"tt", "ss"}):
    file_name = os.path.join(library_dir, "lib", f"{LIBRARY}__{CORNERS[corner]['liberty']}.lib")
    if not os.path.exists(file_name):
        fail(f"{file_name} not found")
    text = open(file_name).read()
    match = re.search(r'leakage_power_unit\s*:\s*"1(pW|nW|uW|mW)"', text)
    if not match:
        fail(f"no leakage_power_unit in {file_name}")
    to_nw = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}[match.group(1)]
    liberty[corner] = {}
    for cell in cells:
        match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{(.*?)\bpg_pin\b' % re.escape(cell), text, re.S)
        if not match:
            fail(f"{cell} not found in {file_name}")
        area = re.search(r"\barea\s*:\s*([-0-9.eE+]+)", match.group(1))
        leakage = re.search(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)", match.group(1))
        if not area or not leakage:
            fail(f"{cell} in {file_name} has no area or cell_leakage_power")
        liberty[corner][cell] = {"area": float(area.group(1)), "leakage_nw": float(leakage.group(1)) * to_nw}
progress(f"Liberty read for {', '.join(CORNERS[corner]['liberty'] for corner in sorted(liberty))}")

for cell in cells:
    if cell not in lef_areas:
        fail(f"{cell} has no SIZE in {lef_file}")
    if abs(lef_areas[cell] - liberty["tt"][cell]["area"]) > 1e-3:
        fail(f"{cell} LEF area {lef_areas[cell]:.4f} differs from Liberty area {liberty['tt'][cell]['area']:.4f}")

os.makedirs(args.output, exist_ok=True)

# Write the simulator settings the models expect
with open(os.path.join(args.output, ".spiceinit"), "w") as handle:
    handle.write("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")

results = {}
for corner in corners:
    supply = CORNERS[corner]["supply"]
    temperature = CORNERS[corner]["temperature"]

    # Build one deck per corner with a separate supply for each cell
    deck = [f"Decap capacitance and leakage, {corner}, {supply:.2f} V, {temperature} C", ""]
    deck.append(f".lib {model_library} {corner}")
    deck.append(f".temp {temperature}")
    deck.append("")
    for cell in cells:
        deck.extend(netlists[cell]["text"])
        deck.append("")
    for cell in cells:
        short = cell.split("__")[1]
        nodes = {"VPWR": f"vpwr_{short}", "VPB": f"vpwr_{short}", "VGND": "0", "VNB": "0"}
        deck.append(f"v_{short} vpwr_{short} 0 DC {supply} AC 1")
        deck.append(f"x_{short} {' '.join(nodes[pin] for pin in netlists[cell]['pins'])} {cell}")
    deck.append("")
    deck.append(".control")
    deck.append("op")
    for cell in cells:
        short = cell.split("__")[1]
        deck.append(f"let dc_{short} = i(v_{short})")
        deck.append(f"echo RESULT dc {cell} $&dc_{short}")
    for label, frequency in FREQUENCIES.items():
        deck.append(f"ac lin 1 {frequency:g} {frequency:g}")
        for cell in cells:
            short = cell.split("__")[1]
            deck.append(f"let ac_{short} = imag(i(v_{short}))")
            deck.append(f"echo RESULT ac_{label} {cell} $&ac_{short}")
    deck.append("quit")
    deck.append(".endc")
    deck.append(".end")
    deck_file = os.path.join(args.output, f"decap_{corner}.sp")
    with open(deck_file, "w") as handle:
        handle.write("\n".join(deck) + "\n")
    progress(f"{corner}: running ngspice on {deck_file}")

    # Run the simulator in batch mode
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run([ngspice, "-b", os.path.basename(deck_file)], cwd=args.output, env=environment,
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"ngspice on {deck_file} ran past {args.timeout:g} s")
    log_file = os.path.join(args.output, f"decap_{corner}.log")
    with open(log_file, "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"ngspice exited with {run.returncode} on {deck_file}, see {log_file}")

    # Collect the measurements
    values = {}
    for line in run.stdout.splitlines():
        match = re.match(r"RESULT (\S+) (\S+) (\S+)$", line.strip())
        if match:
            try:
                values[(match.group(1), match.group(2))] = float(match.group(3).split(",")[0])
            except ValueError:
                fail(f"unparsed result line in {log_file}: {line.strip()}")
    for cell in cells:
        row = {}
        for label, frequency in FREQUENCIES.items():
            if (f"ac_{label}", cell) not in values:
                fail(f"{corner}: no AC result at {label} for {cell} in {log_file}")
            capacitance = (0.0 - values[(f"ac_{label}", cell)]) / (2 * math.pi * frequency)
            if not capacitance > 0:
                fail(f"{corner}: capacitance of {cell} at {label} is {capacitance:g} F")
            row[f"c_ff_{label}"] = capacitance * 1e15
        if ("dc", cell) not in values:
            fail(f"{corner}: no DC result for {cell} in {log_file}")
        current = -values[("dc", cell)]
        if abs(current) < CURRENT_FLOOR:
            row["model_leakage_nw"] = f"<{CURRENT_FLOOR * supply * 1e9:.2g}"
        elif current > 0:
            row["model_leakage_nw"] = f"{current * supply * 1e9:.4g}"
        else:
            fail(f"{corner}: {cell} delivers {-current:g} A into its supply")
        if not liberty[corner][cell]["leakage_nw"] > 0:
            fail(f"{corner}: Liberty leakage of {cell} is {liberty[corner][cell]['leakage_nw']:g} nW")
        results[(cell, corner)] = row
    progress(f"{corner}: {len(cells)} cells measured, log in {log_file}")

# Write the table
columns = ["cell", "corner", "supply_v", "temperature_c", "area_um2"] + [f"c_ff_{label}" for label in FREQUENCIES]
columns += ["c_ff_per_um2", "model_leakage_nw", "liberty_leakage_nw"]
rows = []
for cell in cells:
    for corner in corners:
        row = results[(cell, corner)]
        area = lef_areas[cell]
        rows.append({
            "cell": cell,
            "corner": corner,
            "supply_v": f"{CORNERS[corner]['supply']:.2f}",
            "temperature_c": CORNERS[corner]["temperature"],
            "area_um2": f"{area:.4f}",
            **{f"c_ff_{label}": f"{row[f'c_ff_{label}']:.3f}" for label in FREQUENCIES},
            "c_ff_per_um2": f"{row['c_ff_10mhz'] / area:.3f}",
            "model_leakage_nw": row["model_leakage_nw"],
            "liberty_leakage_nw": f"{liberty[corner][cell]['leakage_nw']:.4g}",
        })

csv_file = args.csv or os.path.join(args.output, "decap_capacitance.csv")
os.makedirs(os.path.dirname(os.path.abspath(csv_file)), exist_ok=True)
with open(csv_file, "w", newline="") as handle:
    handle.write("# written by scripts/decap_capacitance.py\n")
    writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)

# Print the table
widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in columns}
print("  ".join(column.ljust(widths[column]) for column in columns))
for row in rows:
    print("  ".join(str(row[column]).ljust(widths[column]) for column in columns))
progress(f"PASS, {len(rows)} rows written to {csv_file}")
