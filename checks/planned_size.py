# ============================================================================
# planned_size.py  Synthesized cells against the planned 48,000
# ============================================================================

import os
import re
import sys

PLANNED_CELLS = 48000
RATIO = 1.5

if len(sys.argv) not in (2, 3):
    print("planned_size: FAIL usage: planned_size.py NETLIST [PLANNED_CELLS]")
    sys.exit(2)
path = sys.argv[1]
if len(sys.argv) == 3:
    PLANNED_CELLS = int(sys.argv[2])
if not os.path.isfile(path):
    print(f"planned_size: FAIL missing input {path}")
    sys.exit(1)

# Kit cells only; buffers and ties are left out as in the sign-off count
instance = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_[A-Z]+\s+\S+\s*\(")
cells = 0
left_out = 0
with open(path) as netlist:
    for line in netlist:
        found = instance.match(line)
        if not found:
            continue
        if found.group(1).startswith(("BUF", "TIEHI", "TIELO")):
            left_out += 1
        else:
            cells += 1

if cells + left_out == 0:
    print(f"planned_size: FAIL no kit cell found in {path}")
    sys.exit(1)
limit = int(PLANNED_CELLS * RATIO)
verdict = "pass" if cells <= limit else "FAIL"
print(f"logic_cells {cells:>8}  {verdict}  at most {limit} ({RATIO} x {PLANNED_CELLS} planned)")
print(f"buffers_and_ties {left_out:>3}")
sys.exit(0 if verdict == "pass" else 1)
