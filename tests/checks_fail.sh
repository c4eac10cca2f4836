#!/usr/bin/env bash
# ============================================================================
# tests/checks_fail.sh  Each own check must fail on its bad input
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/checks
work=build/scan/checks_fail
mkdir -p "$work"
passed=0
failed=0

# A case passes when the check exits nonzero and prints the expected miss.
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log"; then
    passed=$((passed + 1))
    echo "ok    $name: $(grep -Em1 "$pattern" "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: exit $status, no line matching '$pattern' (see $log)"
  fi
}

layout_check() {
  openroad -python -no_splash -exit "checks/$1" "${@:2}"
}

expect_fail utilization    '^utilization_pct .*FAIL'           layout_check utilization.py    $cases/floorplan_sparse.def
expect_fail aspect         '^core_aspect .*FAIL'               layout_check aspect.py         $cases/floorplan_wide.def
expect_fail pin_sides      '^desc_valid +east +west .*FAIL'    layout_check pin_sides.py      $cases/pins_moved.def
expect_fail macros         'u_tag_hi.u_macro +MY +R0 .*FAIL'   layout_check macros.py         $cases/macro_turned.def
expect_fail keepouts       '^rows_in_keepouts +2 .*FAIL'       layout_check keepouts.py       $cases/keepout_row.def $cases/keepout.mk
expect_fail routing_layers '^signal_nets_above_top +1 .*FAIL'  layout_check routing_layers.py $cases/route_high.def $cases/route.mk
expect_fail slvt_share     '^slvt_share_pct +50.00 .*FAIL'     layout_check slvt_share.py     $cases/slvt_heavy.def
expect_fail clock_insertion '^clock_insertion: FAIL core_clk mean .* under 330' \
  env LAYOUT=$cases/clock_untreed.def openroad -no_init -exit checks/clock_insertion.tcl
expect_fail scan_chains    'chains of 2 to 4 flops'            python3 checks/scan_chains.py $cases/scan_unbalanced.scan $cases/scan_unbalanced.v
expect_fail scan_shift_broken 'chain 5 .*does not reproduce scan_in' \
  python3 checks/scan_shift.py $cases/scan_broken.v $cases/scan_broken.scan --work $work/shift_broken
expect_fail scan_shift_unbalanced 'chains differ by 2 flops' \
  python3 checks/scan_shift.py $cases/scan_unbalanced.v $cases/scan_unbalanced.scan --work $work/shift_unbalanced

expect_fail planned_size   '^logic_cells .*FAIL'               python3 checks/planned_size.py $cases/scan_broken.v 10
expect_fail pin_order      '^desc_src\[3\] +west M4 .*FAIL'    layout_check pin_order.py      $cases/pin_order_placed.def $cases/pin_order_swapped.csv
expect_fail banned_cells   '^slvt_sequential DFFHQNx1_ASAP7_75t_SL +1 .*FAIL' \
  layout_check banned_cells.py $cases/banned_flop.def $cases/banned_cells.txt
expect_fail kit_update     '^rules_M5_capacitance .*FAIL' \
  bash -c "python3 tests/cases/kit_unscaled_m5.py $work/kit_m5 && python3 checks/kit_update.py $work/kit_m5"

# X check
expect_fail xcheck-lost-reset '^UNKNOWN cycle [0-9]+ desc_ready x' \
  tests/xcheck/run.sh --patch $cases/xcheck_lost_reset.patch
expect_fail xcheck-stuck-sync '^UNKNOWN cycle [0-9]+ desc_ready x' \
  tests/xcheck/run.sh --patch $cases/xcheck_stuck_sync.patch

# Every check fails on a missing input
missing=$work/absent
for check in utilization aspect pin_sides macros slvt_share; do
  expect_fail "$check-missing" 'FAIL missing input' layout_check $check.py $missing.def
done
for check in keepouts routing_layers; do
  expect_fail "$check-missing" 'FAIL missing input' layout_check $check.py $cases/macro_turned.def $missing.mk
done
expect_fail clock_insertion-missing 'FAIL missing layout' \
  env LAYOUT=$missing.odb openroad -no_init -exit checks/clock_insertion.tcl
expect_fail planned_size-missing 'FAIL missing input' python3 checks/planned_size.py $missing.v
expect_fail scan_chains-missing 'FAIL missing description' python3 checks/scan_chains.py $missing.scan
expect_fail kit_update-missing 'FAIL missing input' python3 checks/kit_update.py $missing
expect_fail pin_order-missing 'FAIL missing input' layout_check pin_order.py $missing.def $cases/pin_order_swapped.csv
expect_fail worst_paths-missing "FAIL missing table" python3 checks/worst_paths.py $missing
expect_fail signoff_figures-missing "FAIL missing report" python3 checks/signoff_figures.py $missing
expect_fail banned_cells-missing 'FAIL missing banned list' \
  layout_check banned_cells.py $cases/banned_flop.def $missing.txt
expect_fail xcheck-missing 'no RTL in' tests/xcheck/run.sh --rtl $missing
expect_fail scan_shift-missing 'FAIL missing input' \
  python3 checks/scan_shift.py $missing.v $cases/scan_broken.scan --work $work/shift_missing

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
