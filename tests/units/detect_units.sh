#!/usr/bin/env bash
# Unit tests of the detection front

set -u
cd "$(dirname "$0")/../.."
root=$PWD
threads=${THREADS:-2}
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# name, then the design files it needs; the clock gates take the kit's cell
tests=(
  "fe_capture_tb local_clock_gate.sv fe_capture.sv"
  "stf_autocorr_tb local_clock_gate.sv stf_autocorr.sv"
  "stf_detect_tb local_clock_gate.sv stf_detect.sv"
)

passed=0
failed=0
for entry in "${tests[@]}"; do
  read -r -a words <<< "$entry"
  name=${words[0]}
  unit=${name%_tb}
  build=${UNIT_BUILD:-build/units}/$unit
  mkdir -p "$build"
  files=("$root/rtl/styrax_pkg.sv")
  for file in "${words[@]:1}"; do
    files+=("$root/rtl/$file")
  done

  # Build and run in Verilator
  echo "building $name"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= -I"$root/rtl" \
      -Mdir "$build/obj" -o sim "${files[@]}" "$root/tests/units/$name.sv" -v "$kit_verilog/primitives.v" \
      -v "$kit_verilog/sky130_fd_sc_hd.v" --top-module "$name" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "FAIL $name: build"
    failed=$((failed + 1))
    continue
  fi
  echo "running $name"
  if timeout 120 "$build/obj/sim" > "$build/sim.log" 2>&1; then
    echo "PASS $name: $(grep -E 'passed, [0-9]+ failed' "$build/sim.log")"
    passed=$((passed + 1))
  else
    grep -E 'FAIL|passed, [0-9]+ failed' "$build/sim.log" | head -10
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
