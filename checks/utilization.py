# ============================================================================
# utilization.py  Floorplan utilization against the specification's 53%
# ============================================================================

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

TARGET_PCT = 53.0
TOLERANCE_PCT = 1.0

check = layout.Check("utilization")
db, block = layout.load(check, sys.argv[1:])


def area(master):
    return layout.microns(block, master.getWidth()) * layout.microns(block, master.getHeight())


# Scan twins count at the area of the flop that synthesis gave, because the
# target applies to the synthesized netlist.
cells = 0.0
synthesized = 0.0
twins = 0
for inst in layout.standard_cells(block):
    master = inst.getMaster()
    cells += area(master)
    match = re.match(r"SDF([HL])x([1-3])(_ASAP7_75t_\w+)$", master.getName())
    plain = db.findMaster(f"DFF{match.group(1)}QNx{match.group(2)}{match.group(3)}") if match else None
    synthesized += area(plain) if plain else area(master)
    twins += plain is not None

macro_area = sum(area(inst.getMaster()) for inst in layout.macros(block))
core = layout.box_um(block, block.getCoreArea())
core_area = (core[2] - core[0]) * (core[3] - core[1])
if core_area <= 0:
    check.fail("the layout has no core area")

check.figure("core_area_um2", f"{core_area:.1f}", None)
check.figure("macro_area_um2", f"{macro_area:.1f}", None)
check.figure("cell_area_um2", f"{cells:.1f}", None)
check.figure("scan_twins", twins, None)
check.figure("utilization_with_scan_pct", f"{100 * (cells + macro_area) / core_area:.2f}", None)
utilization = 100 * (synthesized + macro_area) / core_area
check.figure("utilization_pct", f"{utilization:.2f}", abs(utilization - TARGET_PCT) <= TOLERANCE_PCT,
             f"{TARGET_PCT - TOLERANCE_PCT:.0f} to {TARGET_PCT + TOLERANCE_PCT:.0f}")
check.finish()
