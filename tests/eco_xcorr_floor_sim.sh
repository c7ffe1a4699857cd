#!/usr/bin/env bash
# Confirmation floor testbench on an RTL copy or a netlist

set -u

if [ $# -ne 2 ]; then
  echo "usage: tests/eco_xcorr_floor_sim.sh OUT_DIR RTL_DIR|NETLIST"
  exit 2
fi
out=$(realpath -m "$1")
design=$(realpath -m "$2")
cd "$(dirname "$0")/.."
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tb/eco_xcorr_floor_tb.sv

# Take the files that design.json lists from an RTL folder, or one netlist with the kit's cell models
if [ -d "$design" ]; then
  mode=RTL
  mapfile -t design_files < <(python3 -c 'import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$design")
else
  mode=netlist
  design_files=("$design")
fi
for file in "${design_files[@]}" "$bench"; do
  if [ ! -s "$file" ]; then
    echo "eco xcorr_floor: missing $file"
    echo "FAIL eco xcorr_floor on $design"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# List the sources: design, SRAM models, bench and the kit's cell models
printf '%s\n' "${design_files[@]}" tb/models/*.sv "$bench" -v "$kit_verilog/primitives.v" \
  -v "$kit_verilog/sky130_fd_sc_hd.v" > "$out/sources.f"

# Run in the background and show the bench's progress lines as they come
log=$out/eco_xcorr_floor.log
rm -f "$log"
echo "eco xcorr_floor: $mode run of $design, log $log"
start=$(date +%s%N)
tools/simulate.sh "$out/sources.f" eco_xcorr_floor_tb "$log" -DFUNCTIONAL -DUNIT_DELAY= &
simulator=$!
tail -n +1 -F --pid="$simulator" "$log" 2>/dev/null \
  | grep --line-buffered -E '^(\[[0-9]+\] |case |ECO (PASS|FAIL))|ECO ERROR' &
follower=$!
wait "$simulator"
status=$?
wait "$follower"
seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')

# Pass on a clean exit and the bench's own verdict
if [ "$status" -eq 0 ] && grep -q '^ECO PASS' "$log" && ! grep -qE '^ECO FAIL|ECO ERROR' "$log"; then
  echo "PASS eco xcorr_floor on $mode (${seconds} s)"
  exit 0
fi
echo "FAIL eco xcorr_floor on $mode (${seconds} s, exit $status), see $log"
grep -iE 'ECO ERROR|error' "$log" | head -12
exit 1
