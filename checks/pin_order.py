# ============================================================================
# pin_order.py  Block pins against the committed pin order file
# ============================================================================

import csv
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

COLUMNS = ["edge", "order", "pin", "layer", "x_um", "y_um"]
EDGES = ("west", "east", "south", "north")
TOLERANCE_UM = 0.001

check = layout.Check("pin_order")
db, block = layout.load(check, sys.argv[1:], count=2)
order_file = sys.argv[2]
if not os.path.isfile(order_file):
    check.fail(f"missing input {order_file}")

# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------
wanted = {}
header = None
with open(order_file, newline="") as stream:
    for number, row in enumerate(csv.reader(stream), 1):
        if not row or row[0].startswith("#"):
            continue
        if header is None:
            if row != COLUMNS:
                check.fail(f"{order_file}:{number}: header {','.join(row)}, not {','.join(COLUMNS)}")
            header = row
            continue
        if len(row) != len(COLUMNS):
            check.fail(f"{order_file}:{number}: {len(row)} fields, not {len(COLUMNS)}")
        edge, index, name, metal, x, y = row
        try:
            entry = (edge, int(index), metal, float(x), float(y))
        except ValueError:
            check.fail(f"{order_file}:{number}: order or coordinates not numbers")
        if edge not in EDGES:
            check.fail(f"{order_file}:{number}: edge {edge}")
        if name in wanted:
            check.fail(f"{order_file}:{number}: {name} listed twice")
        wanted[name] = entry
if not wanted:
    check.fail(f"{order_file} lists no pin")
indices = sorted(entry[1] for entry in wanted.values())
if indices != list(range(1, len(wanted) + 1)):
    check.fail(f"{order_file}: order is not 1 to {len(wanted)}")

# ----------------------------------------------------------------------------
# Pins of the layout
# ----------------------------------------------------------------------------
# A pin's place in the file is where it meets the die edge, at its lower x
# on the north and south edges and its lower y on the west and east edges,
# as place_pin puts it.
die = layout.box_um(block, block.getDieArea())


def edge_of(box):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edge = min(gaps, key=gaps.get)
    return edge if abs(gaps[edge]) <= TOLERANCE_UM else "inside"


def anchor(edge, box):
    return {"west": (die[0], box[1]), "east": (die[2], box[1]),
            "south": (box[0], die[1]), "north": (box[0], die[3])}.get(edge)


found = set()
extra = 0
wrong = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    found.add(name)
    if name not in wanted:
        extra += 1
        check.figure(name, "not in file", False)
        continue
    edge, index, metal, x, y = wanted[name]
    expected = f"{edge} {metal} {x:.3f} {y:.3f}"
    shapes = [(bpin, box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(shapes) != 1:
        wrong += 1
        check.figure(name, f"{len(shapes)} shapes", False, expected)
        continue
    bpin, box = shapes[0]
    if bpin.getPlacementStatus() not in ("PLACED", "FIXED", "FIRM", "COVER"):
        wrong += 1
        check.figure(name, "unplaced", False, expected)
        continue
    shape = layout.box_um(block, box)
    side = edge_of(shape)
    point = anchor(side, shape)
    seen = f"{side} {box.getTechLayer().getName()}" + (f" {point[0]:.3f} {point[1]:.3f}" if point else "")
    if side != edge or box.getTechLayer().getName() != metal or \
            abs(point[0] - x) > TOLERANCE_UM or abs(point[1] - y) > TOLERANCE_UM:
        wrong += 1
        check.figure(name, seen, False, expected)

missing = sorted(set(wanted) - found)
for name in missing:
    edge, index, metal, x, y = wanted[name]
    check.figure(name, "missing", False, f"{edge} {metal} {x:.3f} {y:.3f}")

check.figure("pins_in_file", len(wanted), None)
check.figure("pins_missing", len(missing), not missing, "0")
check.figure("pins_extra", extra, extra == 0, "0")
check.figure("pins_misplaced", wrong, wrong == 0, f"0, within {TOLERANCE_UM * 1000:.0f} nm")
check.finish()
