#!/usr/bin/env bash
# =============================================================================
# tests/netlist_repeat.sh  The netlist does not depend on the checkout's folder
# =============================================================================
# Builds the netlist of the committed tree again in a second checkout, under
# a folder of another name and length, and compares it byte for byte with
# this checkout's (make netlist first). Fails if a netlist is missing, if
# the synthesis inputs have uncommitted changes, or if the two differ.
set -uo pipefail
cd "$(dirname "$0")/.."

ours=build/flow/results/asap7/davos_ssd/base/1_2_yosys.v
if [ ! -s "$ours" ]; then
  echo "netlist-repeat: FAIL, no netlist at $ours"
  exit 1
fi
if [ -n "$(git status --porcelain -- rtl flow/synth.tcl flow/config.mk Makefile)" ]; then
  echo "netlist-repeat: FAIL, synthesis inputs have uncommitted changes"
  exit 1
fi

tmp=$(mktemp -d "${TMPDIR:-/tmp}/netlist-repeat.XXXXXX")
trap 'rm -rf "$tmp"' EXIT
other=$tmp/second_checkout_of_davos_ssd
git clone -q "$PWD" "$other" && git -C "$other" checkout -q "$(git rev-parse HEAD)" || {
  echo "netlist-repeat: FAIL, no second checkout"
  exit 1
}
if ! make -C "$other" netlist > "$tmp/make.log" 2>&1; then
  tail -n 20 "$tmp/make.log"
  echo "netlist-repeat: FAIL, make netlist failed in the second checkout"
  exit 1
fi
theirs=$other/build/flow/results/asap7/davos_ssd/base/1_2_yosys.v
if cmp -s "$ours" "$theirs"; then
  echo "netlist-repeat: PASS, $(wc -l < "$ours") lines identical in $PWD and $other"
  exit 0
fi
diff "$ours" "$theirs" | head -n 10
echo "netlist-repeat: FAIL, the netlists differ in $(diff "$ours" "$theirs" | grep -c '^[<>]') lines"
exit 1
