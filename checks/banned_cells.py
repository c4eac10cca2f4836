# ============================================================================
# banned_cells.py  No instance of a cell the kit update removed
# ============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

check = layout.Check("banned_cells")
if len(sys.argv) < 3:
    check.fail("usage: banned_cells.py LAYOUT BANNED_LIST")
db, block = layout.load(check, sys.argv[1:])

# Banned list
path = sys.argv[2]
if not os.path.isfile(path):
    check.fail(f"missing banned list {path}")
banned = {}
with open(path) as stream:
    for line in stream:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            check.fail(f"unparsed line in {path}: {line.strip()}")
        banned[fields[0]] = fields[1]
if not banned:
    check.fail(f"no banned cell listed in {path}")

# Instances by class
counts = {}
examples = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master in banned:
        key = f"{banned[master]} {master}"
        counts[key] = counts.get(key, 0) + 1
        examples.setdefault(key, inst.getName())
for key in sorted(counts):
    check.figure(key, counts[key], False, f"none, e.g. {examples[key]}")
check.figure("banned_instances", sum(counts.values()), not counts, "none")
check.figure("banned_cells_listed", len(banned), None)
check.finish()
