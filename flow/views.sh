#!/usr/bin/env bash
# ============================================================================
# views.sh  Hand-off views of one finished database
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 5 ]; then
  echo "usage: flow/views.sh NAME RESULTS CONFIG PARASITICS OUT" >&2
  exit 2
fi
name=$1
results=$2
config=$(realpath -m "$3")
parasitics=$4
out=$5

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
design=davos_ssd
corners=(SS TT FF)
modes=(func shift)
sessions=4
start=$SECONDS

fail() {
  echo "views $name: FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for kind in odb gds v spef; do
  [ -s "$results/6_final.$kind" ] || fail "missing input $results/6_final.$kind"
done
[ -f "$config" ] || fail "missing input $config"
for mode in "${modes[@]}"; do
  [ -s "constraints/$mode.sdc" ] || fail "missing input constraints/$mode.sdc"
done
[ -s constraints/pin_order.csv ] || fail "missing input constraints/pin_order.csv"

# The output folder is emptied only when an earlier run made it.
if [ -e "$out" ]; then
  [ -f "$out/.views" ] || fail "$out exists and holds no earlier views; not removed"
  rm -rf "$out"
fi
mkdir -p "$out/constraints" "$out/logs"
echo "written by flow/views.sh" > "$out/.views"

# ----------------------------------------------------------------------------
# Liberty of each corner
# ----------------------------------------------------------------------------
# The lists are those of the flow configuration that built the database, so
# the updated kit's views omit its banned cells. The register files have
# typical Liberty only, which serves at every corner.
declare -A list_of=([SS]=WC_NLDM_LIB_FILES [TT]=TC_NLDM_LIB_FILES [FF]=BC_NLDM_LIB_FILES)
declare -A liberty
lists=$(MAKEFLAGS= make -s --no-print-directory -C "$FLOW_HOME" \
          DESIGN_CONFIG="$config" WORK_HOME="$PWD/$out/orfs" print-PLATFORM_DIR \
          print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-MACRO_LIBS) ||
  fail "the flow would not list the Liberty of $config"
rm -rf "$out/orfs"
platform=$(sed -n 's/^PLATFORM_DIR: //p' <<< "$lists")
[ -d "$platform" ] || fail "no platform folder $platform"
macro_libs=$(sed -n 's/^MACRO_LIBS: //p' <<< "$lists")
for corner in "${corners[@]}"; do
  files="$(sed -n "s/^${list_of[$corner]}: //p" <<< "$lists") $macro_libs"
  count=0
  for file in $files; do
    [ -s "$file" ] || fail "missing Liberty $file"
    case $file in
      *_${corner}_*|*/fakeregfile_*) ;;
      *) fail "$file is not of corner $corner" ;;
    esac
    count=$((count + 1))
  done
  [ "$count" -gt 2 ] || fail "no standard cell Liberty at $corner"
  liberty[$corner]=$files
done

# ----------------------------------------------------------------------------
# Parasitics of each corner
# ----------------------------------------------------------------------------
# Sign-off's extraction of a corner is taken where it exists, else the
# flow's. Each model session stops on a SPEF that misses loaded nets.
declare -A spef
for corner in "${corners[@]}"; do
  if [ -s "$parasitics/$corner.spef" ]; then
    spef[$corner]=$parasitics/$corner.spef
  else
    spef[$corner]=$results/6_final.spef
  fi
  echo "$corner parasitics from ${spef[$corner]}"
done

# ----------------------------------------------------------------------------
# Copied views
# ----------------------------------------------------------------------------
cp "$results/6_final.gds" "$out/$design.gds"
cp "$results/6_final.v" "$out/$design.v"
for corner in "${corners[@]}"; do
  cp "${spef[$corner]}" "$out/${design}_$corner.spef"
done
for mode in "${modes[@]}"; do
  cp "constraints/$mode.sdc" "$out/constraints/$mode.sdc"
done
cp constraints/pin_order.csv "$out/pin_order.csv"

# ----------------------------------------------------------------------------
# Written views
# ----------------------------------------------------------------------------
# One openroad session of one thread for each view, four at a time. Each
# job leaves its verdict in logs/LABEL.status.
odb=$(realpath "$results/6_final.odb")
target=$(realpath "$out")

run_job() {
  local label=$1
  shift
  local begin=$SECONDS
  if env -u DAVOS_FLOW VIEW_ODB="$odb" VIEW_OUT="$target" "$@" \
       openroad -no_init -no_splash -threads 1 -exit flow/views.tcl > "$out/logs/$label.log" 2>&1; then
    echo "$label $((SECONDS - begin)) s" | tee "$out/logs/$label.status"
  else
    echo "$label FAIL after $((SECONDS - begin)) s, see $out/logs/$label.log" | tee "$out/logs/$label.status"
  fi
}

check_pin_order() {
  if openroad -python -no_splash -exit checks/pin_order.py "$odb" constraints/pin_order.csv \
       > "$out/logs/pin_order.log" 2>&1; then
    echo "pin_order PASS" | tee "$out/logs/pin_order.status"
  else
    echo "pin_order FAIL, see $out/logs/pin_order.log" | tee "$out/logs/pin_order.status"
  fi
}

launch() {
  while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
    wait -n
  done
  "$@" &
}

launch check_pin_order
launch run_job abstract VIEW_JOB=abstract
for corner in "${corners[@]}"; do
  launch run_job "model_$corner" VIEW_JOB=model VIEW_CORNER="$corner" VIEW_LIBERTY="${liberty[$corner]}" \
    VIEW_SPEF="${spef[$corner]}" VIEW_SDC=constraints/func.sdc
done
for mode in "${modes[@]}"; do
  launch run_job "sdc_$mode" VIEW_JOB=constraints VIEW_MODE="$mode" VIEW_CORNER=SS VIEW_LIBERTY="${liberty[SS]}" \
    VIEW_SPEF="${spef[SS]}" VIEW_SDC="constraints/$mode.sdc"
done
wait

expected=$((2 + ${#corners[@]} + ${#modes[@]}))
passed=$(cat "$out"/logs/*.status 2>/dev/null | grep -cv FAIL)
[ "$passed" -eq "$expected" ] || fail "$((expected - passed)) of $expected jobs failed"

# ----------------------------------------------------------------------------
# Views against the pin order
# ----------------------------------------------------------------------------
# Every pin of the file must be in the abstract and in each model.
pins=$(grep -v '^#' constraints/pin_order.csv | tail -n +2 | cut -d, -f3 | sort)
lef_pins=$(awk '$1 == "PIN" {print $2}' "$out/$design.lef" | sort)
grep -q "^MACRO $design\$" "$out/$design.lef" || fail "$design.lef has no MACRO $design"
[ -z "$(comm -23 <(echo "$pins") <(echo "$lef_pins"))" ] || fail "$design.lef misses pins of the pin order"
for corner in "${corners[@]}"; do
  lib=$out/${design}_$corner.lib
  grep -q "cell (\"$design\")" "$lib" || fail "$lib has no cell $design"
  lib_pins=$(sed -n 's/^ *pin("\(.*\)") {$/\1/p' "$lib" | sort)
  [ -z "$(comm -23 <(echo "$pins") <(echo "$lib_pins"))" ] || fail "$lib misses pins of the pin order"
  for arc in setup_rising hold_rising rising_edge max_clock_tree_path; do
    grep -q "timing_type : $arc;" "$lib" || fail "$lib has no $arc arc"
  done
done

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# The core_clk tree of each model runs from its earliest to its latest
# register, rising edge.
{
  echo "# Hand-off views of $name, written by flow/views.sh"
  echo "database  $results/6_final.odb"
  echo "config    $config"
  echo "platform  $platform"
  for corner in "${corners[@]}"; do
    tree=$(awk '/pin\(/ {clock = /pin\("core_clk"\)/} clock && /_clock_tree_path/ {path = $3}
                clock && path && /cell_rise/ {rise = 1; next}
                rise && /values/ {gsub(/[^0-9.]/, "", $1); times[path] = $1; rise = 0}
                END {printf "%.1f to %.1f ps", times["min_clock_tree_path;"], times["max_clock_tree_path;"]}' \
             "$out/${design}_$corner.lib")
    printf '%-9s %s  (core_clk tree %s)\n' "$corner" "${spef[$corner]}" "$tree"
    for file in ${liberty[$corner]}; do
      printf '%-9s %s\n' "" "$file"
    done
  done
  echo
  (cd "$out" && find . -type f ! -name .views ! -name views.txt ! -path './logs/*' -printf '%P\n' | sort |
     while read -r file; do printf '%12d  %s\n' "$(stat -c %s "$file")" "$file"; done)
} > "$out/views.txt"
cat "$out/views.txt"
echo "views $name: PASS in $((SECONDS - start)) s"
