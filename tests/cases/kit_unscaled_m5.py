#!/usr/bin/env python3
# ============================================================================
# kit_unscaled_m5.py  Updated kit with M5 capacitance left unscaled
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

if len(sys.argv) != 2:
    print("usage: kit_unscaled_m5.py OUT")
    sys.exit(2)
out = Path(sys.argv[1])
project = Path(__file__).resolve().parents[2]
installed = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow") / "platforms" / "asap7"
subprocess.run([sys.executable, str(project / "eco" / "kit.py"), "--out", str(out)], check=True)
platform_out = out / "asap7"

# Layer RC line of M5 as installed
stock = {line.split()[2]: line for line in (installed / "setRC.tcl").read_text().splitlines(keepends=True)
         if line.startswith("set_layer_rc -layer")}
lines = (platform_out / "setRC.tcl").read_text().splitlines(keepends=True)
lines = [stock["M5"] if line.startswith("set_layer_rc -layer M5 ") else line for line in lines]
(platform_out / "setRC.tcl").write_text("".join(lines))

# Rules tables of M5 as installed; both files have the same lines
stock_rules = (installed / "rcx_patterns.rules").read_text().splitlines(keepends=True)
rules = (platform_out / "rcx_patterns.rules").read_text().splitlines(keepends=True)
metal = None
for index, line in enumerate(rules):
    if line.startswith("Metal "):
        metal = line.split()[1]
    if metal == "5":
        rules[index] = stock_rules[index]
(platform_out / "rcx_patterns.rules").write_text("".join(rules))
