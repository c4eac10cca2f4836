# ============================================================================
# keepouts.py  Macro keep-outs and channel blockages
# ============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

check = layout.Check("keepouts")
db, block = layout.load(check, sys.argv[1:], count=2)
config = sys.argv[2]
if not os.path.isfile(config):
    check.fail(f"missing input {config}")
halo = []
for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
    value = layout.make_setting(config, name)
    try:
        halo.append(float(value))
    except (TypeError, ValueError):
        check.fail(f"{name} is not set to a number in {config}")
    check.figure(name.lower() + "_um", value, halo[-1] > 0, "above 0")
halo_x, halo_y = halo


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(a, b):
    return a[0] >= b[0] - 1e-3 and a[1] >= b[1] - 1e-3 and a[2] <= b[2] + 1e-3 and a[3] <= b[3] + 1e-3


hard = [layout.box_um(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
soft = [layout.box_um(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
rows = [layout.box_um(block, row.getBBox()) for row in block.getRows()]
macros = [(inst.getName(), layout.box_um(block, inst.getBBox())) for inst in layout.macros(block)]
keepouts = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)) for name, box in macros]

# Rows and cells stay out of each macro's keep-out
rows_in = 0
for name, keep in keepouts:
    for row in rows:
        cut = (max(row[0], keep[0]), max(row[1], keep[1]), min(row[2], keep[2]), min(row[3], keep[3]))
        if overlap(row, keep) > 1e-6 and not any(inside(cut, blockage) for blockage in hard):
            rows_in += 1
            print(f"  row at y {row[1]:.3f} enters the keep-out of {name}")
check.figure("rows_in_keepouts", rows_in, rows_in == 0, "0")

# Global placement leaves cells off the rows and partly in keep-outs, so
# cells are judged only once every placed cell stands on a row.
row_heights = {row.getOrigin()[1] for row in block.getRows()}
cells = [inst for inst in layout.standard_cells(block) if inst.isPlaced()]
legal = all(inst.getLocation()[1] in row_heights for inst in cells)
cells_in = 0
for inst in cells:
    box = layout.box_um(block, inst.getBBox())
    for name, keep in keepouts:
        if overlap(box, keep) > 1e-6:
            cells_in += 1
            if legal and cells_in <= 10:
                print(f"  {inst.getName()} lies in the keep-out of {name}")
check.figure("cells_in_keepouts", cells_in, cells_in == 0 if legal else None,
             "0" if legal else "not judged before legalization")

# Channels between stacked macros carry soft blockages where rows remain
channels = 0
open_channels = 0
for name, box in macros:
    above = [(other, obox) for other, obox in macros
             if other != name and obox[1] >= box[3] and min(box[2], obox[2]) > max(box[0], obox[0])]
    if not above:
        continue
    other, obox = min(above, key=lambda member: member[1][1])
    channel = (max(box[0], obox[0]), box[3] + halo_y, min(box[2], obox[2]), obox[1] - halo_y)
    if channel[3] <= channel[1] or not any(overlap(row, channel) > 1e-6 for row in rows):
        continue
    channels += 1
    area = (channel[2] - channel[0]) * (channel[3] - channel[1])
    covered = sum(overlap(channel, blockage) for blockage in soft + hard)
    if covered < 0.9 * area:
        open_channels += 1
        print(f"  channel between {name} and {other} is {100 * covered / area:.0f}% blocked")
check.figure("macro_channels", channels, None)
check.figure("channels_without_blockage", open_channels, open_channels == 0, "0")
check.finish()
