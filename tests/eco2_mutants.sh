#!/usr/bin/env bash
# ============================================================================
# eco2_mutants.sh  Mutants of the ECO 2 lines against the ECO 2 bench
# ============================================================================

set -u
cd "$(dirname "$0")/.."

source=build/eco2/src
work=build/eco2/mutants
export BENCH_TB=$source/tb/davos_ssd_tb.sv
export BENCH_CASES="tests/cases/eco2 tests/cases"

if ! make -s eco2-src; then
  echo "eco2_mutants: make eco2-src failed"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each mutant is one literal replacement: name, file, text ==> replacement.
# The text must occur exactly once, so that no mutant runs unchanged.
unreported="assign unreported = ~report_enable | report_blocked;"
promote_state="promote ? {13'd0, unreported, entry_valid, minimum, epoch_count}"
ring_state="command_state[62:0];"
blocked="assign blocked = staged_count == STAGING_RECORDS || held_count == HELD_RECORDS;"
take_older="take_older  <= ~match_newer & match_older;"
hit_older="assign hit_older_next = match_older & newer_valid & tag_equal_newer;"

mutants=(
  "stuck_0            watch_table.sv  $unreported ==> assign unreported = 1'b0;"
  "stuck_1            watch_table.sv  $unreported ==> assign unreported = 1'b1;"
  "no_blocked_term    watch_table.sv  $unreported ==> assign unreported = ~report_enable;"
  "no_enable_term     watch_table.sv  $unreported ==> assign unreported = report_blocked;"
  "inverted           watch_table.sv  $unreported ==> assign unreported = ~(~report_enable | report_blocked);"
  "enable_uninverted  watch_table.sv  $unreported ==> assign unreported = report_enable | report_blocked;"
  "and_for_or         watch_table.sv  $unreported ==> assign unreported = ~report_enable & report_blocked;"
  "blocked_late       watch_table.sv  $unreported ==> logic late; always_ff @(posedge clk) late <= report_blocked; assign unreported = ~report_enable | late;"
  "enable_late        watch_table.sv  $unreported ==> logic late; always_ff @(posedge clk) late <= report_enable; assign unreported = ~late | report_blocked;"
  "bit_50             watch_table.sv  $promote_state ==> promote ? {12'd0, unreported, 1'b0, entry_valid, minimum, epoch_count}"
  "ring_bit49_0       watch_table.sv  $ring_state ==> {command_state[62:50], 1'b0, command_state[48:0]};"
  "ring_bit49_1       watch_table.sv  $ring_state ==> {command_state[62:50], 1'b1, command_state[48:0]};"
  "staged_term_only   report_fifo.sv  $blocked ==> logic admit; assign admit = staged_count == STAGING_RECORDS || held_count == HELD_RECORDS; assign blocked = staged_count == STAGING_RECORDS;"
  "held_term_only     report_fifo.sv  $blocked ==> logic admit; assign admit = staged_count == STAGING_RECORDS || held_count == HELD_RECORDS; assign blocked = held_count == HELD_RECORDS;"
  # Watch table forwarding of a ring write beside a promotion, which the
  # unreported run covers and sign-off's draws at seeds 4 and 6 left alive
  "older_over_newer   watch_table.sv  $take_older ==> take_older  <= match_older;"
  "older_invalid_hit  watch_table.sv  $hit_older ==> assign hit_older_next = match_older & tag_equal_newer;"
)

# The two report_fifo mutants change only the exported blocked, so the
# admission keeps its own copy of the test.
admission_drop="assign drop    = offer && blocked;"
admission_accept="assign accept  = offer && !blocked;"

replace() {
  python3 - "$@" << 'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit('%s: %d matches of %r' % (path, text.count(old), old))
open(path, 'w').write(text.replace(old, new))
EOF
}

# ----------------------------------------------------------------------------
# Play
# ----------------------------------------------------------------------------

play() {
  local name=$1
  BENCH_BUILD=$work/$name/tb BENCH_RTL=$work/$name/rtl bash tests/run_bench.sh > "$work/$name.log" 2>&1
  local result=$?

  # Each Verilator build takes about 180 MB, and sign-off's faults copy the
  # build folder, so only the logs are kept.
  rm -rf "$work/$name/tb/obj"
  if grep -q "^run_bench: " "$work/$name.log"; then
    echo "error"
  elif [ $result -eq 0 ]; then
    echo "pass"
  else
    awk '$2 == "FAIL" {printf "%s%s", sep, $1; sep = ","}' "$work/$name.log"
  fi
}

status=0
mkdir -p "$work/none"
cp -r "$source/rtl" "$work/none/rtl"
baseline=$(play none)
printf "%-18s %-16s %s\n" mutant file "failing runs"
printf "%-18s %-16s %s\n" none - "$baseline"
if [ "$baseline" != pass ]; then
  echo "eco2_mutants: the bench fails with no mutant"
  status=1
fi

caught=0
for entry in "${mutants[@]}"; do
  read -r name file rest <<< "$entry"
  old=${rest%% ==> *}
  new=${rest#* ==> }
  mkdir -p "$work/$name"
  cp -r "$source/rtl" "$work/$name/rtl"
  if ! replace "$work/$name/rtl/$file" "$old" "$new"; then
    status=1
    continue
  fi
  if [ "$file" = report_fifo.sv ]; then
    replace "$work/$name/rtl/$file" "$admission_drop" "assign drop    = offer && admit;" || status=1
    replace "$work/$name/rtl/$file" "$admission_accept" "assign accept  = offer && !admit;" || status=1
  fi
  failing=$(play "$name")
  printf "%-18s %-16s %s\n" "$name" "$file" "$failing"
  case $failing in
    pass)  status=1 ;;
    error) status=1 ;;
    *)     caught=$((caught + 1)) ;;
  esac
done

echo "${caught} of ${#mutants[@]} mutants caught"
[ $status -eq 0 ]
