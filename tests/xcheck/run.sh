#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state reset check of davos_ssd under Icarus Verilog
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

# With --bad, each module in tests/cases/xcheck_bad/ replaces its RTL
# namesake and the check must then fail.
mode=good
case "${1:-}" in
  "")    ;;
  --bad) mode=bad ;;
  *)     echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

build=build/tb/xcheck
mkdir -p "$build"

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done

shopt -s nullglob
rtl=(rtl/*.sv)
macros=(tb/macros/*.sv)
bad=(tests/cases/xcheck_bad/*.sv)
shopt -u nullglob

if [ ${#rtl[@]} -eq 0 ] || [ ${#macros[@]} -eq 0 ]; then
  fail "no RTL in rtl/ or no macro models in tb/macros/"
fi

if [ -f tb/cells/ICGx1_ASAP7_75t_R.sv ]; then
  icg=tb/cells/ICGx1_ASAP7_75t_R.sv
else
  icg=$(grep -l "module ICGx1_ASAP7_75t_R" "${FLOW_HOME:-/nonexistent}"/platforms/asap7/verilog/stdcell/*.v 2> /dev/null | head -n 1)
fi
[ -n "$icg" ] || fail "no model of ICGx1_ASAP7_75t_R (is FLOW_HOME set?)"

# Bad mode: swap in the broken modules
sources=()
for file in "${rtl[@]}"; do
  keep=1
  if [ $mode = bad ]; then
    for broken in "${bad[@]}"; do
      module=$(basename "$broken" .sv)
      if grep -Eq "^[[:space:]]*module[[:space:]]+$module\b" "$file"; then
        keep=0
      fi
    done
  fi
  [ $keep = 1 ] && sources+=("$file")
done
if [ $mode = bad ]; then
  [ ${#bad[@]} -gt 0 ] || fail "no broken modules in tests/cases/xcheck_bad/"
  sources+=("${bad[@]}")
fi

# ----------------------------------------------------------------------------
# Elaborate
# ----------------------------------------------------------------------------

# Icarus cannot read every construct of the RTL (packed array parameters),
# so Yosys elaborates it to plain Verilog first. Its processes become muxes,
# which pass an unknown select on as unknown, as gates would.
box=$build/icg_blackbox.v
elab=$build/$mode.elab.v

cat > "$box" <<'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
EOF

if ! yosys -q -l "$build/$mode.yosys.log" -p "
    read_verilog $box
    read_slang ${sources[*]} ${macros[*]} --top davos_ssd
    hierarchy -top davos_ssd
    proc
    bwmuxmap
    bmuxmap
    demuxmap
    opt_clean
    write_verilog -noattr $elab" > /dev/null 2>&1; then
  grep -i "error" "$build/$mode.yosys.log" | head -n 20
  fail "elaboration failed, see $build/$mode.yosys.log"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

log=$build/$mode.log
image=$build/$mode.vvp

if ! iverilog -g2012 -o "$image" -s davos_ssd_xcheck_tb \
     "$elab" "$icg" tests/xcheck/davos_ssd_xcheck_tb.sv \
     > "$build/$mode.build.log" 2>&1; then
  grep -v "sorry: ifnone\|Timing checks are not supported" "$build/$mode.build.log" | head -n 20
  fail "build failed, see $build/$mode.build.log"
fi

timeout 300 vvp -n "$image" > "$log" 2>&1
status=$?
grep -v "\$finish called" "$log"
verdict=$(grep -E "^XCHECK (PASS|FAIL)$" "$log" | tail -n 1)

if [ $status -ne 0 ] || [ -z "$verdict" ]; then
  echo "xcheck: simulation ended without a verdict (status $status)"
  [ $mode = bad ] || echo "XCHECK FAIL"
  exit 1
fi

if [ $mode = bad ]; then
  if [ "$verdict" = "XCHECK FAIL" ] && grep -q "^UNKNOWN cycle" "$log"; then
    echo "xcheck: broken modules caught as expected"
    exit 0
  fi
  echo "xcheck: broken modules were not caught"
  exit 1
fi

[ "$verdict" = "XCHECK PASS" ]
