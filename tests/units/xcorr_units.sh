#!/usr/bin/env bash
# Correlator, averaging and hand-over unit tests

set -u
cd "$(dirname "$0")/../.."

threads=${THREADS:-3}
build=${UNIT_BUILD:-build/units}
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl="rtl/styrax_pkg.sv rtl/local_clock_gate.sv rtl/xcorr_reference_rom.sv rtl/xcorr_reference.sv rtl/xcorr_lane.sv
  rtl/xcorr_array.sv rtl/xcorr_peak.sv rtl/ltf_average.sv rtl/dm_port.sv tests/units/sram_dual_model.sv"
status=0

# Build and run one testbench: name, build folder, extra options; the averaging unit's clock gates take the kit's
# cell models
run() {
  local name=$1
  local folder=$2
  shift 2
  echo "== $name ($folder)"
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --x-assign unique \
      --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= -Irtl --top-module "${name}_tb" --Mdir "$build/$name/$folder" \
      -o sim "$@" $rtl "tests/units/${name}_tb.sv" -v "$kit_verilog/primitives.v" -v "$kit_verilog/sky130_fd_sc_hd.v" \
      > "$build/$name/$folder.log" 2>&1; then
    echo "build failed, see $build/$name/$folder.log"
    status=1
    return
  fi
  if ! "$build/$name/$folder/sim" +verilator+rand+reset+2 | tee "$build/$name/$folder.run" | grep -v '^- '; then
    status=1
  fi
  if ! grep -q ' 0 failed' "$build/$name/$folder.run"; then
    status=1
  fi
}

for lanes in 24 32 48; do
  run xcorr_reference "lanes${lanes}" -GLANES=$lanes
done
run xcorr_lane default
run xcorr_lane_timing default
run xcorr_peak default
run ltf_average bw2 -GBANDWIDTH=0
run ltf_average bw1 -GBANDWIDTH=1
run dm_port default
for lanes in 24 32 48; do
  run xcorr_array "lanes${lanes}_bw2" -GLANES=$lanes -GBANDWIDTH=0
done
run xcorr_array lanes24_bw1 -GLANES=24 -GBANDWIDTH=1

exit $status
