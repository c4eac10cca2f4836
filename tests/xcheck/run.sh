#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state reset check of davos_ssd under Icarus Verilog
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

# --rtl takes another RTL folder.
# --patch applies a bad input to a copy of that folder first, and the check
# must then fail.
rtl_dir=rtl
patch_file=""
while [ $# -ge 2 ]; do
  case "$1" in
    --rtl)   rtl_dir=$2 ;;
    --patch) patch_file=$2 ;;
    *)       break ;;
  esac
  shift 2
done
if [ $# -ne 0 ] || [ -z "$rtl_dir" ]; then
  echo "usage: $0 [--rtl FOLDER] [--patch FILE]" >&2
  exit 2
fi

name=$(echo "${rtl_dir%/}" | tr / _)
[ -z "$patch_file" ] || name=${name}_$(basename "$patch_file" .patch)
build=build/tb/xcheck/$name
rm -rf "$build"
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
sources=("$rtl_dir"/*.sv)
shopt -u nullglob
[ ${#sources[@]} -gt 0 ] || fail "no RTL in $rtl_dir"

# A bad input is applied to a copy
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  mkdir -p "$build/rtl"
  cp "${sources[@]}" "$build/rtl/"
  patch -p1 -s -d "$build/rtl" < "$patch_file" > "$build/patch.log" 2>&1 \
    || fail "$patch_file does not apply to $rtl_dir, see $build/patch.log"
  rtl_dir=$build/rtl
fi

shopt -s nullglob
rtl=("$rtl_dir"/*.sv)
macros=(tb/macros/*.sv)
shopt -u nullglob

[ ${#macros[@]} -gt 0 ] || fail "no macro models in tb/macros/"

if [ -f tb/cells/ICGx1_ASAP7_75t_R.sv ]; then
  icg=tb/cells/ICGx1_ASAP7_75t_R.sv
else
  icg=$(grep -l "module ICGx1_ASAP7_75t_R" "${FLOW_HOME:-/nonexistent}"/platforms/asap7/verilog/stdcell/*.v 2> /dev/null | head -n 1)
fi
[ -n "$icg" ] || fail "no model of ICGx1_ASAP7_75t_R (is FLOW_HOME set?)"

# ----------------------------------------------------------------------------
# Elaborate
# ----------------------------------------------------------------------------

# Icarus cannot read every construct of the RTL (packed array parameters),
# so Yosys elaborates it to plain Verilog first. Its processes become muxes,
# which pass an unknown select on as unknown, as gates would.
box=$build/icg_blackbox.v
elab=$build/elab.v

cat > "$box" <<'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
EOF

if ! yosys -q -l "$build/yosys.log" -p "
    read_verilog $box
    read_slang ${rtl[*]} ${macros[*]} --top davos_ssd
    hierarchy -top davos_ssd
    proc
    bwmuxmap
    bmuxmap
    demuxmap
    opt_clean
    write_verilog -noattr $elab" > /dev/null 2>&1; then
  grep -i "error" "$build/yosys.log" | head -n 20
  fail "elaboration failed, see $build/yosys.log"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

log=$build/run.log
image=$build/run.vvp

if ! iverilog -g2012 -o "$image" -s davos_ssd_xcheck_tb \
     "$elab" "$icg" tests/xcheck/davos_ssd_xcheck_tb.sv \
     > "$build/build.log" 2>&1; then
  grep -v "sorry: ifnone\|Timing checks are not supported" "$build/build.log" | head -n 20
  fail "build failed, see $build/build.log"
fi

timeout 300 vvp -n "$image" > "$log" 2>&1
status=$?
grep -v "\$finish called" "$log"
verdict=$(grep -E "^XCHECK (PASS|FAIL)$" "$log" | tail -n 1)

if [ $status -ne 0 ] || [ -z "$verdict" ]; then
  echo "xcheck: simulation ended without a verdict (status $status)"
  echo "XCHECK FAIL"
  exit 1
fi

[ "$verdict" = "XCHECK PASS" ]
