#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  Worst setup and hold paths from sign-off's timing tables
# ============================================================================
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: worst_paths.py SIGNOFF_OUT")
root = os.path.join(sys.argv[1], "timing")


def unit(pin):
    if "/" not in pin:
        return "port"
    first = pin.split("/")[0]
    return re.sub(r"^g_unit\[\d+\]\.", "", first)


def register(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def slacks(mode, corner, side):
    path = os.path.join(root, mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"worst_paths: FAIL missing table {path}")
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                sys.exit(f"worst_paths: FAIL unparsed line in {path}: {line.strip()}")
            rows.append((float(fields[4]), fields[2], fields[6], fields[5]))
    if not rows:
        sys.exit(f"worst_paths: FAIL no {side} slack in {path}")
    return sorted(rows)


def table(title, rows, count):
    print(f"{title}")
    print(f"  {'slack ps':>9}  {'check':<13} {'unit':<17} {'start':<44} end")
    for slack, check, start, end in rows[:count]:
        print(f"  {slack * 1000:9.1f}  {check:<13} {unit(end):<17} {register(start):<44} {register(end)}")
    thin = sum(1 for row in rows if row[0] < 0.010)
    print(f"  {len(rows)} endpoints, {thin} under 10 ps\n")


print("Summary by mode and corner (slack in ps)")
print(f"  {'mode':<6} {'corner':<6} {'setup WNS':>10} {'TNS':>10} {'failing':>8} {'hold WNS':>10} {'TNS':>10} {'failing':>8}")
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        figures = []
        for side in ("max", "min"):
            values = [row[0] * 1000 for row in slacks(mode, corner, side)]
            misses = [value for value in values if value < 0]
            figures += [f"{min(values):10.1f}", f"{sum(misses):10.1f}", f"{len(misses):8d}"]
        print(f"  {mode:<6} {corner:<6} {' '.join(figures)}")
print()

table("Setup, func, SS", slacks("func", "SS", "max"), 10)
table("Hold, func, FF", slacks("func", "FF", "min"), 10)
table("Setup, shift, SS", slacks("shift", "SS", "max"), 1)
table("Hold, shift, FF", slacks("shift", "FF", "min"), 1)
