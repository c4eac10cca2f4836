# ============================================================================
# macros.py  Macro orientation and the three macro columns
# ============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

BANK = "fakeregfile_128x64"
WATCH = "fakeregfile_64x64"
REGION_MIN_UM = 14.0
TOLERANCE_UM = 0.01

check = layout.Check("macros")
db, block = layout.load(check, sys.argv[1:])
core = layout.box_um(block, block.getCoreArea())

placed = {}
for inst in layout.macros(block):
    name = inst.getName()
    box = layout.box_um(block, inst.getBBox())
    status = inst.getPlacementStatus()
    if status not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
        check.figure(name, status, False, "placed")
        continue
    if inst.getOrient() != "R0":
        check.figure(name, inst.getOrient(), False, "R0")
    if box[0] < core[0] - TOLERANCE_UM or box[2] > core[2] + TOLERANCE_UM or box[1] < core[1] - TOLERANCE_UM or box[3] > core[3] + TOLERANCE_UM:
        check.figure(name, "outside the core", False)
    placed.setdefault(inst.getMaster().getName(), []).append((name, box))

banks = placed.pop(BANK, [])
watch = placed.pop(WATCH, [])
for master, members in placed.items():
    check.figure(master, f"{len(members)} placed", False, "not in the plan")
check.figure("macros", len(banks) + len(watch), len(banks) >= 2 and len(watch) >= 1)
if len(banks) < 2 or not watch:
    check.finish()


def columns(members):
    found = {}
    for name, box in members:
        key = next((x for x in found if abs(x - box[0]) <= TOLERANCE_UM), box[0])
        found.setdefault(key, []).append((name, box))
    return [found[x] for x in sorted(found)]


# Filter banks west, sketch rows east, each stacked in one column
bank_columns = columns(banks)
check.figure("bank_columns", len(bank_columns), len(bank_columns) == 2, "2")
if len(bank_columns) != 2:
    check.finish()
filter_column, sketch_column = bank_columns
check.figure("filter_banks", len(filter_column), len(filter_column) == len(sketch_column),
             f"{len(sketch_column)} sketch rows")
for word, column, other in (("filter", filter_column, sketch_column), ("sketch", sketch_column, filter_column)):
    for name, _ in other:
        if word in name.lower():
            check.figure(name, "in the other column", False, f"{word} column")
heights_filter = sorted(box[1] for _, box in filter_column)
heights_sketch = sorted(box[1] for _, box in sketch_column)
shared = len(heights_filter) == len(heights_sketch) and \
    all(abs(a - b) <= TOLERANCE_UM for a, b in zip(heights_filter, heights_sketch))
check.figure("bank_heights_shared", "yes" if shared else "no", shared, "bank b beside row b")

# Watch and FIFO macros flush with the east edge, FIFO at the north end
watch_columns = columns(watch)
check.figure("east_columns", len(watch_columns), len(watch_columns) == 1, "1")
east = watch_columns[-1]
gap = core[2] - max(box[2] for _, box in east)
check.figure("east_column_gap_um", f"{gap:.3f}", abs(gap) <= 0.1, "flush with the east edge")
fifo = [name for name, _ in east if "fifo" in name.lower()]
northmost = max(east, key=lambda member: member[1][1])[0]
check.figure("fifo_at_north_end", "yes" if fifo == [northmost] else "no", fifo == [northmost], northmost)

# Logic regions between the columns
filter_x = filter_column[0][1][0]
sketch_x = sketch_column[0][1][0]
east_x = min(box[0] for _, box in east)
regions = (("region_a_width_um", filter_x - core[0]),
           ("region_b_width_um", sketch_x - filter_column[0][1][2]),
           ("region_c_width_um", east_x - sketch_column[0][1][2]))
for label, width in regions:
    check.figure(label, f"{width:.2f}", width >= REGION_MIN_UM, f"at least {REGION_MIN_UM:.0f}")
check.finish()
