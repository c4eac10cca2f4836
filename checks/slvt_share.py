# ============================================================================
# slvt_share.py  Share of SLVT cells, at most 28%
# ============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

LIMIT_PCT = 28.0

check = layout.Check("slvt_share")
db, block = layout.load(check, sys.argv[1:])

# Fill, decap, taps and macros are not counted, as in the sign-off cell count
cells = layout.standard_cells(block)
if not cells:
    check.fail("the layout holds no standard cell")
counts = {}
for inst in cells:
    vt = inst.getMaster().getName().rpartition("_")[2]
    counts[vt] = counts.get(vt, 0) + 1
for vt in sorted(counts):
    check.figure(f"cells_{vt}", counts[vt], None)
share = 100.0 * counts.get("SL", 0) / len(cells)
check.figure("slvt_share_pct", f"{share:.2f}", share <= LIMIT_PCT, f"at most {LIMIT_PCT:.0f}")
check.finish()
