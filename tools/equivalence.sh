#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -u
netlist=${1:?usage: tools/equivalence.sh NETLIST}
threads=${THREADS:-4}
budget_s=${EQUIVALENCE_BUDGET_S:-1200}

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# build folder with its inputs one folder below
if [ ! -s "$netlist" ]; then
  echo "equivalence: no netlist $netlist"
  exit 1
fi
run=$(readlink -f "$(dirname "$netlist")")/eqcheck
rm -rf "$run"
mkdir -p "$run/in"

# Write the reference from the RTL, without scan_out, which the RTL ties low
echo "equivalence: reference from the RTL"
read -r -a rtl_files <<< "$RTL_FILES"
read -r -a macro_libs <<< "$MACRO_LIBS"
lib_options=(--lib "$LIB_SLOW")
for lib in "${macro_libs[@]}"; do
  lib_options+=(--lib "$(readlink -f "$lib")")
done
box_options=()
for master in $SRAM_MASTERS; do
  box_options+=(--blackbox "$master")
done
if ! gatesyn ref --top "$DESIGN_TOP" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
    --findings "$run/in/ref.findings" -o "$run/in/ref.v" "${rtl_files[@]}" > "$run/ref.log" 2>&1; then
  tail -20 "$run/ref.log"
  echo "equivalence: FAIL, no reference"
  exit 1
fi
echo "equivalence: reference findings: $(awk '{ print $1 }' "$run/in/ref.findings" | sort | uniq -c | tr -s ' \n' ' ')"

# Copy the netlist without the scan_out port; the chains are held still by scan_en and test_mode at 0
perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/^ +output \[7:0\] scan_out;/ wire [7:0] scan_out;/m' "$netlist" > "$run/in/netlist.v"
if grep -qE '^ *output .*scan_out' "$run/in/netlist.v" || ! grep -q '^ wire \[7:0\] scan_out;' "$run/in/netlist.v"; then
  echo "equivalence: FAIL, scan_out could not be taken off the netlist"
  exit 1
fi

# Take synthesis's stages and hints as search hints
cp -r "$SYNTH_DIR/stages" "$run/in/stages"
cp -r "$SYNTH_DIR/hints" "$run/in/hints"

# Write the job
liberty_list=$(printf "'%s', " "$LIB_SLOW" $(for lib in "${macro_libs[@]}"; do readlink -f "$lib"; done))
cat > "$run/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages', 'in/hints']
threads: $threads
budget_wall_s: $budget_s
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Prove; only exit 0 is a pass
echo "equivalence: proving $netlist against the RTL, $threads threads, at most $budget_s s"
start=$(date +%s)
(cd "$run" && eqcheck --config job.yaml > run.out 2>&1)
status=$?
verdict=$(grep -o 'Verdict: .*' "$run/run.out" | tail -1)
echo "equivalence: ${verdict:-no verdict} ($(($(date +%s) - start)) s)"
if [ "$status" -ne 0 ]; then
  tail -5 "$run/run.out"
  echo "equivalence: FAIL, exit $status, see $run"
  exit 1
fi
echo "equivalence: PASS"
