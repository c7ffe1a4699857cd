#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
threads=${THREADS:-2}
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Take the runs from design.json, where sign-off finds them too
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
simulator_run=${SIMULATOR_RUN:-+test=bw2_cfo}
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs found in design.json"
  echo "0 passed, 1 failed"
  exit 1
fi

# Take the runs given as arguments instead, each as one string of plusargs
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Gather the sources; DUT_FILES replaces the design's own list
if [ -n "${DUT_FILES:-}" ]; then
  read -r -a design_files <<< "$DUT_FILES"
else
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
# The regional clock check and the detection gate check reach inside the design, so only these runs take them,
# not the sign-off benches
bench_files=(tb/models/*.sv tb/styrax_sync_tb.sv tb/clock_region_check.sv tb/detect_gate_check.sv)
kit_files=(-v "$kit_verilog/primitives.v" -v "$kit_verilog/sky130_fd_sc_hd.v")
mkdir -p "$build"

# Build in Verilator. The C++ is compiled without optimization, because the design's evaluation is one very large
# file that takes the compiler 20 minutes or more at -O1 and about 3 at -O0, while all runs together still take
# under a minute.
echo "building the testbench in Verilator"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
    --top-module styrax_sync_tb -Mdir "$build/verilator" -o styrax_sync_tb -MAKEFLAGS OPT_FAST=-O0 \
    "${design_files[@]}" "${bench_files[@]}" "${kit_files[@]}" > "$build/verilator_build.log" 2>&1; then
  tail -30 "$build/verilator_build.log"
  echo "testbench build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0

# Pass a run whose last verdict is BENCH PASS, with no BENCH FAIL or simulator error in its log
judge() {
  local name=$1 log=$2 seconds=$3
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q -E '^BENCH FAIL|^%Error' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (${seconds} s), see $log"
    grep -E 'BENCH ERROR|watchdog' "$log" | head -5
  fi
}

# Run each in Verilator
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s%N)
  read -r -a plusargs <<< "$run"
  timeout 300 "$build/verilator/styrax_sync_tb" "${plusargs[@]}" +period_ns=12.5 > "$log" 2>&1
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
  judge "$name" "$log" "$seconds"
done

# One run in the simulator, through its hook in tools/
if [ "${SKIP_SIMULATOR:-0}" != 1 ]; then
  echo "running $simulator_run in the simulator"
  printf '%s\n' "${design_files[@]}" "${bench_files[@]}" "${kit_files[@]}" > "$build/sources.f"
  log="$build/simulator_$(echo "$simulator_run" | sed -e 's/^+//' -e 's/[=+ ]/_/g').log"
  start=$(date +%s%N)
  read -r -a plusargs <<< "$simulator_run"
  SIM_THREADS=$threads tools/simulate.sh "$build/sources.f" styrax_sync_tb "$log" -DFUNCTIONAL -DUNIT_DELAY= \
    "${plusargs[@]}" +period_ns=12.5
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
  judge "simulator:${simulator_run#+}" "$log" "$seconds"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
