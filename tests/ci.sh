#!/usr/bin/env bash
# =============================================================================
# tests/ci.sh  Landing checks: sign-off subset, placement, own checks
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Sign-off verdict: PASS, OPEN or PARTIAL exits 0
signoff_only() {
  local config=${3:-signoff/davos_ssd.toml}
  signoff run "$config" --only "$1" > "build/ci/signoff_$2.log" 2>&1
  local rc=$?
  tail -n 40 "build/ci/signoff_$2.log"
  return $rc
}

signoff_early() {
  signoff run signoff/davos_ssd.toml --early "$(make -s print-placed-odb)" > build/ci/signoff_early.log 2>&1
  local rc=$?
  tail -n 40 build/ci/signoff_early.log
  return $rc
}

# Floorplan and scan targets on the placed database
placed_checks() {
  local results=build/flow/results/asap7/davos_ssd/base
  local placed
  placed=$(make -s print-placed-odb)
  local status=0
  run_layout() {
    openroad -python -no_splash -exit "checks/$1" "${@:2}" || status=1
  }
  python3 checks/planned_size.py $results/1_synth.v || status=1
  run_layout utilization.py $results/2_1_floorplan.odb
  run_layout aspect.py "$placed"
  run_layout pin_sides.py "$placed"
  run_layout pin_order.py "$placed" constraints/pin_order.csv
  run_layout macros.py "$placed"
  run_layout keepouts.py "$placed" flow/config.mk
  run_layout routing_layers.py "$placed" flow/config.mk
  run_layout slvt_share.py "$placed"
  python3 checks/scan_chains.py $results/davos_ssd.scan || status=1
  return $status
}

mkdir -p build/ci

# Function
step lock-design-bench-coverage-mutants signoff_only lock,design,bench,coverage,mutants function
step xcheck tests/xcheck/run.sh

# Flow through global placement
step place make ci-place
step early signoff_early
step floorplan-checks placed_checks
step netlist-repeat tests/netlist_repeat.sh
step check-failures tests/checks_fail.sh

echo
for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
