#!/usr/bin/env bash
# CFO unit tests

set -u
cd "$(dirname "$0")/../.."

threads=${THREADS:-2}
build=${UNIT_BUILD:-build/units}
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl="rtl/styrax_pkg.sv rtl/local_clock_gate.sv rtl/cfo_autocorr.sv rtl/rotator.sv rtl/cfo_loop.sv"
models="tests/units/cordic_model.sv tests/units/stream_source.sv tests/units/history_model.sv"
status=0

# Build and run one testbench: name, build folder, extra options; the clock gates take the kit's cell
run() {
  local name=$1
  local folder=$2
  shift 2
  echo "== $name ($folder)"
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --x-assign unique \
      --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= -Irtl --top-module "${name}_tb" --Mdir "$build/$name/$folder" \
      -o sim "$@" $rtl $models "tests/units/${name}_tb.sv" -v "$kit_verilog/primitives.v" \
      -v "$kit_verilog/sky130_fd_sc_hd.v" > "$build/$name/$folder.log" 2>&1; then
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

run rotator default
run cfo_autocorr latency2 -GREAD_LATENCY=2
run cfo_autocorr latency3 -GREAD_LATENCY=3
run cfo_loop latency2 -GREAD_LATENCY=2
run cfo_loop latency3 -GREAD_LATENCY=3

exit $status
