# ============================================================================
# pin_sides.py  Port edges from the specification's port table
# ============================================================================

import fnmatch
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

EDGES = [("desc_*", "west"),
         ("verdict_*", "east"),
         ("ring_*", "north"),
         ("core_clk", "south"),
         ("core_rst_n", "south"),
         ("ts_clk", "south"),
         ("ts_rst_n", "south"),
         ("scan_*", "south")]
CLOCK_PIN = "core_clk"
CLOCK_OFFSET_UM = 1.0

check = layout.Check("pin_sides")
db, block = layout.load(check, sys.argv[1:])
die = layout.box_um(block, block.getDieArea())


def edge_of(box):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= 0.5 else "inside"


counts = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next((edge for pattern, edge in EDGES if fnmatch.fnmatchcase(name, pattern)), None)
    if wanted is None:
        check.figure(name, "not in the port table", False)
        continue
    if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIXED", "FIRM", "COVER"):
        check.figure(name, "unplaced", False, wanted)
        continue
    box = layout.box_um(block, bterm.getBBox())
    edge = edge_of(box)
    counts.setdefault(wanted, [0, 0])[0] += 1
    if edge != wanted:
        counts[wanted][1] += 1
        check.figure(name, edge, False, wanted)
    if name == CLOCK_PIN:
        offset = (box[0] + box[2]) / 2 - (die[0] + die[2]) / 2
        check.figure("core_clk_offset_from_middle_um", f"{offset:.3f}", abs(offset) <= CLOCK_OFFSET_UM,
                     f"within {CLOCK_OFFSET_UM}")

if block.findBTerm(CLOCK_PIN) is None:
    check.figure(CLOCK_PIN, "missing", False)
for edge in ("west", "east", "north", "south"):
    placed, wrong = counts.get(edge, [0, 0])
    check.figure(f"pins_{edge}", placed, placed > 0 and wrong == 0, f"{wrong} on another edge")
check.finish()
