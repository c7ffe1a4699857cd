#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

export BUILD=${BUILD:-build/styrax_sync}
export THREADS=${THREADS:-$(nproc)}
signoff_out=build/so_ci
logs=$BUILD/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()
run_start=$(date +%s)

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start
  start=$(date +%s)
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(($(date +%s) - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(($(date +%s) - start)) s), see $log"
    tail -15 "$log"
  fi
}

# Pass sign-off on exit 0, a PARTIAL verdict and no failed check; a check left open by a row of
# signoff/pending is a listed miss, printed but not failed
signoff_partial() {
  signoff run signoff/styrax_sync.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out "$signoff_out" || return 1
  python3 - "$signoff_out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a", "open")]
listed = [name for name, check in report["checks"].items() if check["status"] == "open"]
print(f"signoff: verdict {report['verdict']}, checks {', '.join(report['checks'])}, failed {failed or 'none'}, "
      f"open by signoff/pending {listed or 'none'}")
sys.exit(0 if report["verdict"] == "PARTIAL" and not failed else 1)
PY
}

# Run the unit benches, each script in turn
units() {
  local status=0
  for script in tests/units/*.sh; do
    echo "== $script"
    "$script" || status=1
  done
  return $status
}

step model python3 -m pytest -q tests/test_model.py
step schedule python3 model/schedule.py
step signoff signoff_partial
step units units
step enable_return tests/enable_return_sim.sh "$BUILD/enable_return" rtl
step idle_spacing tests/idle_spacing_sim.sh "$BUILD/idle_spacing" rtl
step loop_refine tests/loop_refine_sim.sh "$BUILD/loop_refine" rtl
step flow make ci-flow
step equivalence make equivalence
step scan make scan-sim test-scan-sim
step xprop make xprop-sim test-xprop-sim
step eco_fix make test-eco-sim-rtl ECO_PATCH=eco/xcorr_floor

echo "ci: $(($(date +%s) - run_start)) s${failures[*]:+, failed: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
