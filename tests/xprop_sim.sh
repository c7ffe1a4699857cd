#!/usr/bin/env bash
# Four-state runs of the top-level testbench with the outputs watched for unknown values

set -u
cd "$(dirname "$0")/.."

build=${XPROP_DIR:-build/xprop}
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Take the runs from design.json, or those named
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ $# -gt 0 ]; then
  runs=("$@")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "xprop: no runs"
  echo "0 passed, 1 failed"
  exit 1
fi

# Gather the sources; DUT_FILES replaces the design's own list
if [ -n "${DUT_FILES:-}" ]; then
  read -r -a design_files <<< "$DUT_FILES"
else
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
mkdir -p "$build"
printf '%s\n' "${design_files[@]}" tb/models/*.sv tb/styrax_sync_tb.sv tests/xprop_tb.sv \
  -v "$kit_verilog/primitives.v" -v "$kit_verilog/sky130_fd_sc_hd.v" > "$build/sources.f"

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  read -r -a plusargs <<< "$run"
  start=$(date +%s%N)
  tools/simulate.sh "$build/sources.f" xprop_tb "$log" -DFUNCTIONAL -DUNIT_DELAY= "${plusargs[@]}" +period_ns=12.5
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')

  # Pass when the watch saw no unknown value and the bench itself passed
  if [ "$status" -eq 0 ] && grep -q '^XPROP PASS' "$log" && grep -q '^BENCH PASS' "$log" && ! grep -qE '^(XPROP|BENCH) FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds} s): $(grep '^xprop:' "$log" | sed 's/^xprop: //')"
  else
    failed=$((failed + 1))
    echo "FAIL $name (${seconds} s, exit $status), see $log"
    grep -E '^(XPROP|BENCH) ERROR|^xprop:|error' "$log" | head -6
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
