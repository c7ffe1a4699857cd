#!/usr/bin/env bash
# CFO autocorrelator cycles against a reference commit

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-2}
build=${UNIT_BUILD:-build/units}/cfo_autocorr_cycles
reference=${REFERENCE_COMMIT:-6db4016}
candidate=${CANDIDATE_RTL:-rtl}
models="tests/units/cordic_model.sv tests/units/stream_source.sv tests/units/history_model.sv"
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
passed=0
failed=0

# Take the reference RTL from its commit
rm -rf "$build/reference_rtl"
mkdir -p "$build/reference_rtl"
if ! git archive "$reference" rtl | tar -x -C "$build/reference_rtl"; then
  echo "no RTL for commit $reference"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build and run the unit bench on one RTL folder: RTL folder, name, read latency; the clock gates take the kit's cell
run() {
  local rtl=$1
  local name=$2
  local latency=$3
  local folder="$build/${name}_latency$latency"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      -DFUNCTIONAL -DUNIT_DELAY= -I"$rtl" --top-module cfo_autocorr_tb --Mdir "$folder" -o sim -GREAD_LATENCY="$latency" \
      "$rtl/styrax_pkg.sv" "$rtl/local_clock_gate.sv" "$rtl/cfo_autocorr.sv" $models tests/units/cfo_autocorr_tb.sv \
      -v "$kit_verilog/primitives.v" -v "$kit_verilog/sky130_fd_sc_hd.v" > "$folder.log" 2>&1; then
    echo "build failed, see $folder.log"
    return 1
  fi
  "$folder/sim" +verilator+rand+reset+2 > "$folder.run"
}

# Compare the decisions and the cycle of every estimate after cfo_start
for latency in 2 3; do
  echo "== read latency $latency"
  if ! run "$build/reference_rtl/rtl" reference "$latency" || ! run "$candidate" candidate "$latency"; then
    failed=$((failed + 1))
    continue
  fi
  for name in reference candidate; do
    grep -E '^(packet|- estimate)' "$build/${name}_latency$latency.run" > "$build/${name}_latency$latency.events"
  done
  if ! grep -q ' 0 failed' "$build/candidate_latency$latency.run"; then
    echo "FAIL unit bench, see $build/candidate_latency$latency.run"
    failed=$((failed + 1))
  elif ! diff "$build/reference_latency$latency.events" "$build/candidate_latency$latency.events" > "$build/latency$latency.diff"; then
    echo "FAIL estimate cycles differ from commit $reference:"
    head -6 "$build/latency$latency.diff"
    failed=$((failed + 1))
  else
    echo "PASS $(grep -c '^- estimate' "$build/candidate_latency$latency.events") estimates on the cycles of commit $reference"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
