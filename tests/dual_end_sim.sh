#!/usr/bin/env bash
# Latest end of an unconfirmed dual packet

set -u

if [ $# -lt 1 ]; then
  echo "usage: tests/dual_end_sim.sh OUT_DIR [LANES ...]"
  exit 2
fi
out=$(realpath -m "$1")
shift
lane_counts=("$@")
if [ ${#lane_counts[@]} -eq 0 ]; then
  lane_counts=(24 32 48)
fi
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tb/dual_end_tb.sv
mkdir -p "$out" || exit 1
rm -f "$out"/run_*.log "$out/results.txt" "$out/summary.txt"

# Sweep the SEARCH_OFFSET values from 154 up to the largest that the specification allows at each lane count
declare -A offset_high=([24]=157 [32]=162 [48]=162)
offset_low=154
loops_low=2
loops_high=6

# Add plusargs to every run, for example +xcorr_threshold=1 to see the bench fail on a confirmed search
extra=${DUAL_END_PLUSARGS:-}

# Record which RTL was simulated
echo "dual end: rtl sources sha1 $(cat rtl/*.sv | sha1sum | cut -c1-12), bench sha1 $(sha1sum < "$bench" | cut -c1-12)"

# Copy the RTL with each lane count and build it in Verilator
mapfile -t design_names < <(python3 -c 'import json, os
for name in json.load(open("design.json"))["files"]:
    print(os.path.basename(name))')
for lanes in "${lane_counts[@]}"; do
  if [ -z "${offset_high[$lanes]:-}" ]; then
    echo "dual end: no SEARCH_OFFSET bound known for LANES $lanes"
    echo "dual end: FAIL"
    exit 1
  fi
  rtl=$out/rtl_$lanes
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp rtl/*.sv "$rtl/"
  sed -i -E "s/(parameter int LANES = )[0-9]+;/\1$lanes;/" "$rtl/styrax_pkg.sv"
  if ! grep -q "parameter int LANES = $lanes;" "$rtl/styrax_pkg.sv"; then
    echo "dual end: LANES not set in $rtl/styrax_pkg.sv"
    echo "dual end: FAIL"
    exit 1
  fi
  files=()
  for name in "${design_names[@]}"; do
    files+=("$rtl/$name")
  done

  # The bench's sources are small enough for -O1, which runs about four times faster than -O0.
  echo "dual end: building LANES $lanes"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
      --timescale 1ns/1ps --top-module dual_end_tb -Mdir "$out/verilator_$lanes" -o dual_end_tb \
      -MAKEFLAGS OPT_FAST=-O1 "${files[@]}" tb/models/*.sv "$bench" -v "$kit_verilog/primitives.v" \
      -v "$kit_verilog/sky130_fd_sc_hd.v" > "$out/verilator_$lanes.log" 2>&1; then
    tail -30 "$out/verilator_$lanes.log"
    echo "dual end: FAIL (build of LANES $lanes, see $out/verilator_$lanes.log)"
    exit 1
  fi
done

# List one run per lane count, detecting subband and 1 MHz strobe delay. A 2 MHz detection takes both
# parities of the completing sample, which with delays 0 to 19 puts the 1 MHz reference 0 to 39 cycles ahead
# of edge 0. A 1 MHz detection puts the 2 MHz reference 0 to 19 cycles ahead.
jobs=$out/jobs.txt
: > "$jobs"
for lanes in "${lane_counts[@]}"; do
  for detect in 0 1; do
    for delay in $(seq 0 19); do
      parities=$((detect ? 1 : 2))
      line="$lanes $detect $delay +detect_bw1=$detect +bw1_delay=$delay +parities=$parities +peaks=2"
      line+=" +loops_low=$loops_low +loops_high=$loops_high +offset_low=$offset_low"
      line+=" +offset_high=${offset_high[$lanes]}${extra:+ $extra}"
      echo "$line" >> "$jobs"
    done
  done
done
echo "dual end: $(wc -l < "$jobs") runs on $threads threads"

# Run the list, reporting each run as it ends
run_one() {
  local out=$1 lanes=$2 detect=$3 delay=$4
  shift 4
  local log=$out/run_${lanes}_${detect}_${delay}.log
  local start
  start=$(date +%s)
  timeout 1800 "$out/verilator_$lanes/dual_end_tb" "$@" > "$log" 2>&1
  local status=$?
  local latest
  latest=$(grep '^RESULT' "$log" | sed -E 's/.* end=([0-9]+)$/\1/' | sort -n | tail -1)
  echo "dual end: LANES $lanes, $([ "$detect" = 1 ] && echo 1 || echo 2) MHz detection, 1 MHz delay $delay:" \
    "$(grep -c '^RESULT' "$log") packets, latest end ${latest:-none}, exit $status," \
    "$(($(date +%s) - start)) s, $(grep -E '^DUAL END (PASS|FAIL)' "$log" | cut -d: -f1)"
}
export -f run_one
start=$(date +%s)
xargs -P "$threads" -L 1 bash -c 'run_one "$0" "$@"' "$out" < "$jobs"
echo "dual end: runs took $(($(date +%s) - start)) s"

# Check that every run passed and gave all its packets
failed=0
while read -r lanes detect delay rest; do
  log=$out/run_${lanes}_${detect}_${delay}.log
  span=$((${offset_high[$lanes]} - offset_low + 1))
  expected=$(((detect ? 1 : 2) * (loops_high - loops_low + 1) * span * 2))
  count=$(grep -c '^RESULT' "$log" 2>/dev/null)
  if ! grep -q '^DUAL END PASS' "$log" 2>/dev/null || grep -q 'DUAL END ERROR' "$log" || [ "${count:-0}" -ne "$expected" ]; then
    echo "dual end: run $lanes $detect $delay failed or incomplete (${count:-0} of $expected packets), see $log"
    grep 'DUAL END ERROR' "$log" | head -3
    failed=$((failed + 1))
  fi
done < "$jobs"
cat "$out"/run_*.log | grep '^RESULT' > "$out/results.txt"

# Report the latest end per lane count, over all offsets and over 154 to 157
for lanes in "${lane_counts[@]}"; do
  for high in 157 "${offset_high[$lanes]}"; do
    grep "^RESULT lanes=$lanes " "$out/results.txt" | awk -v high="$high" '
      { for (i = 2; i <= NF; i++) { split($i, pair, "="); value[pair[1]] = pair[2] } }
      value["offset"] > high { next }
      { count++; end = value["end"] + 0
        if (count == 1 || end < lowest) lowest = end
        if (count == 1 || end > latest) { latest = end; line = $0 } }
      END { if (count) printf "LANES %s, SEARCH_OFFSET 154 to %s: %d packets, end %d to %d cycles after the freeze edge, latest at %s\n",
              value["lanes"], high, count, lowest, latest, line }'
    [ "$high" = "${offset_high[$lanes]}" ] && break
  done
done | sed 's/ RESULT lanes=[0-9]* / /' | tee "$out/summary.txt"

if [ "$failed" -ne 0 ]; then
  echo "dual end: FAIL, $failed runs"
  exit 1
fi
echo "dual end: PASS, $(wc -l < "$out/results.txt") packets"
