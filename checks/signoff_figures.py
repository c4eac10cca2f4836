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
print(f"{'figure':<36}" + "".join(f"{name:>{width + 2}}" for name in names))
keys = []
for report in reports:
    for key in report.get("figures", {}):
        if key not in keys:
            keys.append(key)
for key in keys:
    values = [report.get("figures", {}).get(key, "") for report in reports]
    print(f"{key:<36}" + "".join(f"{str(value):>{width + 2}}" for value in values))
print()
checks = []
for report in reports:
    for key in report.get("checks", {}):
        if key not in checks:
            checks.append(key)
for key in checks:
    values = [report.get("checks", {}).get(key, {}).get("status", "not run") for report in reports]
    print(f"{key:<36}" + "".join(f"{value:>{width + 2}}" for value in values))
print(f"{'verdict':<36}" + "".join(f"{report.get('verdict', ''):>{width + 2}}" for report in reports))
