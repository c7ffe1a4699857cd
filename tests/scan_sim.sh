#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
  echo "usage: tests/scan_sim.sh NETLIST"
  exit 2
fi
netlist=$1
build=$(dirname "$netlist")/scan_sim_$(basename "$netlist" .v)
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# reg_clk against core_clk in ns: aligned, 1 ns early, 1 ns late, and 10 ns late behind the lockup latch
offsets=(0 -1 1 10)

if [ ! -s "$netlist" ]; then
  echo "scan: no netlist $netlist"
  echo "0 passed, ${#offsets[@]} failed"
  exit 1
fi
mkdir -p "$build"

# Count the scan flops, each of which must lie on a chain
scan_flops=$(grep -c '\.SCD(' "$netlist")
echo "scan: $netlist holds $scan_flops scan flops"
if [ "$scan_flops" -eq 0 ]; then
  echo "0 passed, ${#offsets[@]} failed"
  exit 1
fi

# List the sources: bench, netlist, SRAM models and the kit's cell models
printf '%s\n' tests/scan_shift_tb.sv "$netlist" tb/models/*.sv -v "$kit_verilog/primitives.v" -v "$kit_verilog/sky130_fd_sc_hd.v" \
  > "$build/sources.f"

passed=0
failed=0
for offset in "${offsets[@]}"; do
  log=$build/offset_${offset}ns.log
  start=$(date +%s%N)
  tools/simulate.sh "$build/sources.f" scan_shift_tb "$log" -DFUNCTIONAL -DUNIT_DELAY= +scan_flops="$scan_flops" \
    +reg_offset_ns="$offset"
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')

  # Pass on a clean exit and the bench's own verdict
  if [ "$status" -eq 0 ] && grep -q '^SCAN PASS' "$log" && ! grep -q '^SCAN FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS reg_clk ${offset} ns from core_clk (${seconds} s): $(grep -c '^chain ' "$log") chains"
  else
    failed=$((failed + 1))
    echo "FAIL reg_clk ${offset} ns from core_clk (${seconds} s, exit $status), see $log"
    grep -E '^(SCAN ERROR|chain )|error' "$log" | head -12
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
