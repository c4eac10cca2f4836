#!/usr/bin/env python3
# ============================================================================
# signoff_figures.py  Figures and check verdicts of sign-off runs side by side
# ============================================================================
import json
import os
import sys

if len(sys.argv) < 2:
    sys.exit("usage: signoff_figures.py SIGNOFF_OUT...")
reports = []
for folder in sys.argv[1:]:
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"signoff_figures: FAIL missing report {path}")
    with open(path) as stream:
        reports.append(json.load(stream))

names = [os.path.basename(os.path.normpath(folder)) for folder in sys.argv[1:]]
width = max(16, *(len(name) for name in names))


def row(label, values):
    print(f"{label:<36}" + "".join(f"{str(value):>{width + 2}}" for value in values))


def union(field):
    keys = []
    for report in reports:
        keys += [key for key in report.get(field, {}) if key not in keys]
    return keys


row("figure", names)
for key in union("figures"):
    row(key, [report.get("figures", {}).get(key, "") for report in reports])
print()
for key in union("checks"):
    row(key, [report.get("checks", {}).get(key, {}).get("status", "not run") for report in reports])
row("verdict", [report.get("verdict", "") for report in reports])
