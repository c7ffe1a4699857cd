#!/usr/bin/env bash
# Close strobes across IDLE testbench on an RTL folder

set -u

if [ $# -ne 2 ]; then
  echo "usage: tests/idle_spacing_sim.sh OUT_DIR RTL_DIR"
  exit 2
fi
out=$(realpath -m "$1")
rtl=$(realpath -m "$2")
cd "$(dirname "$0")/.."
threads=${THREADS:-2}
seeds=${SEEDS:-8}
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tb/idle_spacing_tb.sv

# Take the files that design.json lists from the RTL folder
mapfile -t design_files < <(python3 -c 'import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$rtl")
for file in "${design_files[@]}" "$bench"; do
  if [ ! -s "$file" ]; then
    echo "idle spacing: missing $file"
    echo "idle spacing: FAIL: 1 errors"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# Write the pattern and its completing sample with the reference model
echo "idle spacing: writing the pattern with the reference model"
if ! python3 tests/enable_return_case.py "$out/case"; then
  echo "idle spacing: FAIL: 1 errors (no case)"
  exit 1
fi

# Build in Verilator with the kit's cell models, at -O0 as the top-level runs are
echo "idle spacing: building $rtl in Verilator"
start=$(date +%s%N)
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --timescale 1ns/1ps --top-module idle_spacing_tb -Mdir "$out/verilator" -o idle_spacing_tb \
    -MAKEFLAGS OPT_FAST=-O0 "${design_files[@]}" tb/models/*.sv "$bench" -v "$kit_verilog/primitives.v" \
    -v "$kit_verilog/sky130_fd_sc_hd.v" > "$out/verilator_build.log" 2>&1; then
  tail -30 "$out/verilator_build.log"
  echo "idle spacing: FAIL: 1 errors (build, see $out/verilator_build.log)"
  exit 1
fi

# Run, showing the bench's progress as it comes
log=$out/idle_spacing.log
echo "idle spacing: running $seeds seeds, log $log"
timeout 300 "$out/verilator/idle_spacing_tb" +case="$out/case" +seeds="$seeds" 2>&1 | tee "$log" \
  | grep --line-buffered -E '^(\[[0-9]+\] (run .*errors in the run|calibration|spacing)|case |SPACING ERROR)'
status=${PIPESTATUS[0]}
seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')

# Pass on a clean exit and the bench's own verdict
if [ "$status" -eq 0 ] && grep -q '^idle spacing: PASS' "$log" && ! grep -qE 'SPACING ERROR|^%Error' "$log"; then
  echo "idle spacing: PASS on $rtl (${seconds} s)"
  exit 0
fi
errors=$(grep -c 'SPACING ERROR' "$log")
echo "idle spacing: FAIL: $((errors > 0 ? errors : 1)) errors on $rtl (${seconds} s, exit $status), see $log"
exit 1
