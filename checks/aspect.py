# ============================================================================
# aspect.py  Core outline 1.5 times as tall as it is wide
# ============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

TARGET = 1.5
TOLERANCE = 0.01

check = layout.Check("aspect")
db, block = layout.load(check, sys.argv[1:])

for label, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
    x0, y0, x1, y1 = layout.box_um(block, box)
    if x1 <= x0 or y1 <= y0:
        check.fail(f"the layout has no {label} area")
    check.figure(f"{label}_width_um", f"{x1 - x0:.3f}", None)
    check.figure(f"{label}_height_um", f"{y1 - y0:.3f}", None)
    ratio = (y1 - y0) / (x1 - x0)
    judged = label == "core"
    check.figure(f"{label}_aspect", f"{ratio:.4f}", abs(ratio - TARGET) <= TARGET * TOLERANCE if judged else None,
                 f"{TARGET * (1 - TOLERANCE):.3f} to {TARGET * (1 + TOLERANCE):.3f}" if judged else "")
check.finish()
