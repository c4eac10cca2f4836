#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build the Verilator testbench and play its runs
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Another RTL folder, bench file or list of case folders can be given. A
# run's files are taken from the first case folder that holds them.
build=${BENCH_BUILD:-build/tb}
rtl_dir=${BENCH_RTL:-rtl}
bench=${BENCH_TB:-tb/davos_ssd_tb.sv}
read -r -a case_dirs <<< "${BENCH_CASES:-tests/cases}"
period_ns=0.943
run_timeout=120
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The planned runs, and any further run that a case folder holds
runs=(workload hazards epoch seeds ring core_reset ts_reset reports limits registers)
shopt -s nullglob
for dir in "${case_dirs[@]}"; do
  for config in "$dir"/*.cfg.hex; do
    name=$(basename "$config" .cfg.hex)
    case " ${runs[*]} " in
      *" $name "*) ;;
      *)           runs+=("$name") ;;
    esac
  done
done
shopt -u nullglob
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

shopt -s nullglob
rtl=("$rtl_dir"/*.sv)
macros=(tb/macros/*.sv)
shopt -u nullglob

if [ -f tb/cells/ICGx1_ASAP7_75t_R.sv ]; then
  icg=tb/cells/ICGx1_ASAP7_75t_R.sv
else
  icg=$(grep -l "module ICGx1_ASAP7_75t_R" "${FLOW_HOME:-/nonexistent}"/platforms/asap7/verilog/stdcell/*.v 2> /dev/null | head -n 1)
fi

if ! command -v verilator > /dev/null; then
  echo "run_bench: verilator not found on PATH"
  exit 1
fi
if [ ${#rtl[@]} -eq 0 ] || [ ${#macros[@]} -eq 0 ] || [ -z "$icg" ] || [ ! -f "$bench" ]; then
  echo "run_bench: missing sources ($rtl_dir/*.sv, tb/macros/*.sv, $bench or the ICG cell model)"
  exit 1
fi

build_start=$(date +%s.%N)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
     --top-module davos_ssd_tb -Mdir "$build/obj" \
     "${rtl[@]}" "${macros[@]}" "$icg" "$bench" \
     > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -n 20
  echo "run_bench: build failed, see $build/build.log"
  exit 1
fi
build_end=$(date +%s.%N)
awk -v a="$build_start" -v b="$build_end" 'BEGIN { printf "build %.1f s\n", b - a }'

# ----------------------------------------------------------------------------
# Play
# ----------------------------------------------------------------------------

failed=0
total_seconds=0
summary=()

for name in "${runs[@]}"; do
  log=$build/$name.log
  result=PASS
  detail=""

  folder=${case_dirs[0]}
  for dir in "${case_dirs[@]}"; do
    if [ -f "$dir/$name.cfg.hex" ]; then
      folder=$dir
      break
    fi
  done
  missing=""
  for kind in stim expect cfg; do
    [ -f "$folder/$name.$kind.hex" ] || missing="$missing $name.$kind.hex"
  done

  start=$(date +%s.%N)
  if [ -n "$missing" ]; then
    result=FAIL
    detail="missing$missing"
    : > "$log"
  else
    timeout "$run_timeout" "$build/obj/Vdavos_ssd_tb" "+test=$name" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?

    # Verilator closes with its own report lines, which begin with "- "
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
      result=FAIL
      detail="timed out after $run_timeout s"
    elif [ $status -ne 0 ]; then
      result=FAIL
      detail="exit status $status"
    elif [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$log"; then
      result=FAIL
    fi
    detail="$detail $(grep -E "^FIGURE (verdict_latency_cycles|descriptors_per_cycle)" "$log" \
                     | awk '{printf "%s %s  ", $2, $3}')"
  fi
  end=$(date +%s.%N)
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.2f", b - a }')
  total_seconds=$(awk -v a="$total_seconds" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')

  if [ $result = FAIL ]; then
    failed=$((failed + 1))
    grep -E "^(MISMATCH|ERROR)|%Error" "$log" | head -n 5 | sed "s/^/  $name: /"
  fi
  summary+=("$(printf "%-12s %-5s %6.2f s  %s" "$name" "$result" "$seconds" "$detail")")
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo
printf "%-12s %-5s %8s  %s\n" run result time figures
for line in "${summary[@]}"; do
  echo "$line"
done
printf "%d runs, %d failed, %.1f s of simulation\n" "${#runs[@]}" "$failed" "$total_seconds"

[ $failed -eq 0 ]
