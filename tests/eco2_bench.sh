#!/usr/bin/env bash
# ============================================================================
# eco2_bench.sh  ECO 2 bench on the patched and released RTL
# ============================================================================

set -u
cd "$(dirname "$0")/.."

source=build/eco2/src
export BENCH_TB=$source/tb/davos_ssd_tb.sv
export BENCH_CASES="tests/cases/eco2 tests/cases"
status=0

# ----------------------------------------------------------------------------
# Patched sources and case files
# ----------------------------------------------------------------------------

if ! make -s eco2-src; then
  echo "eco2_bench: make eco2-src failed"
  exit 1
fi

# The patched model must give every committed case, released or ECO 2
if ! python3 "$source/model/test_case_files.py" > build/eco2/case_files.log 2>&1; then
  tail -n 20 build/eco2/case_files.log
  echo "eco2_bench: case files differ from the patched model"
  status=1
fi

# ----------------------------------------------------------------------------
# Patched RTL: every run passes
# ----------------------------------------------------------------------------

echo "=== patched RTL"
if ! BENCH_BUILD=build/eco2/tb BENCH_RTL=$source/rtl bash tests/run_bench.sh; then
  status=1
fi

# ----------------------------------------------------------------------------
# Release 1.1 RTL: the unreported run fails
# ----------------------------------------------------------------------------

# Only a mismatch counts. A build failure or a missing case file fails too,
# but shows nothing about the released RTL.
echo
echo "=== release 1.1 RTL, run unreported"
release=build/eco2/tb_release
BENCH_BUILD=$release BENCH_RTL=rtl bash tests/run_bench.sh unreported > build/eco2/release_run.log 2>&1
result=$?
tail -n 3 build/eco2/release_run.log
if [ $result -eq 0 ]; then
  echo "eco2_bench: unreported passes on the release 1.1 RTL"
  status=1
elif ! grep -q "^BENCH FAIL" "$release/unreported.log" || ! grep -q "^MISMATCH" "$release/unreported.log"; then
  echo "eco2_bench: unreported did not run to a mismatch on the release 1.1 RTL"
  status=1
else
  echo "fails as it must: $(grep -m 1 "^MISMATCH" "$release/unreported.log")"
fi

[ $status -eq 0 ]
