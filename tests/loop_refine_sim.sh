#!/usr/bin/env bash
# Loop refinement testbench on an RTL folder

set -u

if [ $# -ne 2 ]; then
  echo "usage: tests/loop_refine_sim.sh OUT_DIR RTL_DIR"
  exit 2
fi
out=$(realpath -m "$1")
rtl=$(realpath -m "$2")
cd "$(dirname "$0")/.."
threads=${THREADS:-2}
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tb/loop_refine_tb.sv

# Take the files that design.json lists from the RTL folder
mapfile -t design_files < <(python3 -c 'import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$rtl")
for file in "${design_files[@]}" "$bench"; do
  if [ ! -s "$file" ]; then
    echo "loop refine: missing $file"
    echo "loop refine: FAIL: 1 errors"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# Write the stimulus and the model's words
echo "loop refine: writing the case with the reference model"
if ! python3 tests/loop_refine_case.py "$out/case"; then
  echo "loop refine: FAIL: 1 errors (no case)"
  exit 1
fi

# Build in Verilator with the kit's cell models, at -O0 as the top-level runs are
echo "loop refine: building $rtl in Verilator"
start=$(date +%s%N)
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --timescale 1ns/1ps --top-module loop_refine_tb -Mdir "$out/verilator" -o loop_refine_tb \
    -MAKEFLAGS OPT_FAST=-O0 "${design_files[@]}" tb/models/*.sv "$bench" -v "$kit_verilog/primitives.v" \
    -v "$kit_verilog/sky130_fd_sc_hd.v" > "$out/verilator_build.log" 2>&1; then
  tail -30 "$out/verilator_build.log"
  echo "loop refine: FAIL: 1 errors (build, see $out/verilator_build.log)"
  exit 1
fi

# Run, showing the bench's progress as it comes
log=$out/loop_refine.log
echo "loop refine: running, log $log"
timeout 300 "$out/verilator/loop_refine_tb" +case="$out/case" 2>&1 | tee "$log" \
  | grep --line-buffered -E '^(\[[0-9]+\] |case |LOOP ERROR)'
status=${PIPESTATUS[0]}
seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')

# Pass on a clean exit and the bench's own verdict
if [ "$status" -eq 0 ] && grep -q '^loop refine: PASS' "$log" && ! grep -qE 'LOOP ERROR|^%Error' "$log"; then
  echo "loop refine: PASS on $rtl (${seconds} s)"
  exit 0
fi
errors=$(grep -c 'LOOP ERROR' "$log")
echo "loop refine: FAIL: $((errors > 0 ? errors : 1)) errors on $rtl (${seconds} s, exit $status), see $log"
exit 1
