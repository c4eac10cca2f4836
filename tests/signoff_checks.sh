#!/usr/bin/env bash
# ============================================================================
# tests/signoff_checks.sh  Own checks of the targets sign-off doesn't measure
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# The frozen database (closure), the kit-update ECO (eco), or the frozen
# database on the updated kit (before)
database=${1:-closure}
results=build/flow/results/asap7/davos_ssd/base
final=build/flow/results/asap7/davos_ssd/$database
synth=$results/1_synth.v
case $database in
  closure) name=davos_ssd;     kit_platform="" ;;
  eco)     name=davos_ssd_eco; kit_platform=build/kit/asap7 ;;
  before)  name=before;        kit_platform=build/kit/asap7
           final=build/flow/results/asap7/davos_ssd/closure ;;
  *)       echo "unknown database $database"; exit 1 ;;
esac
spef=${SIGNOFF_OUT:-build/signoff/$name}/parasitics
work=build/checks/$database
mkdir -p "$work"
passed=0
failed=0
failures=()

run_check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" 2>&1 | tee "$work/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

layout_check() {
  openroad -python -no_splash -exit "checks/$1" "${@:2}"
}

# Size against the plan
run_check planned_size   python3 checks/planned_size.py $synth

# Floorplan
run_check utilization    layout_check utilization.py $results/2_1_floorplan.odb
run_check aspect         layout_check aspect.py $final/6_final.odb
run_check pin_sides      layout_check pin_sides.py $final/6_final.odb
run_check pin_order      layout_check pin_order.py $final/6_final.odb constraints/pin_order.csv
run_check macros         layout_check macros.py $final/6_final.odb
run_check keepouts       layout_check keepouts.py $final/6_final.odb flow/config.mk
run_check routing_layers layout_check routing_layers.py $final/6_final.odb flow/config.mk
run_check slvt_share     layout_check slvt_share.py $final/6_final.odb

# Clock tree at SS on the extracted layout
run_check clock_insertion env LAYOUT=$final/6_final.odb SPEF=$spef/SS.spef KIT_PLATFORM=$kit_platform \
  openroad -no_init -exit checks/clock_insertion.tcl

# Kit update
if [ -n "$kit_platform" ]; then
  run_check kit_update   python3 checks/kit_update.py build/kit
  run_check banned_cells layout_check banned_cells.py $final/6_final.odb build/kit/banned_cells.txt
fi

# Scan chains of the final netlist
run_check scan_chains    python3 checks/scan_chains.py $final/davos_ssd.scan $final/6_final.v
run_check scan_shift     python3 checks/scan_shift.py $final/6_final.v $final/davos_ssd.scan --work $work/shift

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$database: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
