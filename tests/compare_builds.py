#!/usr/bin/env python3
# ============================================================================
# compare_builds.py  Do two build folders hold the same flow results?
# ============================================================================
# Compares the flow's metrics (logs/.../STAGE.json) of each stage that both
# build folders have, field by field, leaving out run times, memory and
# thread counts, and the netlists byte for byte. Prints each stage's verdict
# and the stages that only one build has, and fails if any field differs, a
# netlist is missing or the builds share no stage.
import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: compare_builds.py BUILD_A BUILD_B")
SUB = "flow/logs/asap7/davos_ssd/base"
SKIP = ("runtime", "memory", "cpu", "elapsed", "threads", "peak", "time")


def metrics(build):
    folder = os.path.join(build, SUB)
    if not os.path.isdir(folder):
        sys.exit(f"compare_builds: FAIL no folder {folder}")
    found = {}
    for name in sorted(os.listdir(folder)):
        if name.endswith(".json"):
            with open(os.path.join(folder, name)) as stream:
                found[name[:-5]] = json.load(stream)
    return found


def flat(value, prefix=""):
    if isinstance(value, dict):
        for key, item in value.items():
            yield from flat(item, f"{prefix}{key}.")
    elif isinstance(value, list):
        for index, item in enumerate(value):
            yield from flat(item, f"{prefix}{index}.")
    else:
        yield prefix.rstrip("."), value


first, second = metrics(sys.argv[1]), metrics(sys.argv[2])
stages = [stage for stage in first if stage in second]
if not stages:
    sys.exit("compare_builds: FAIL the builds share no stage")
for name, ours, theirs in (("first", first, second), ("second", second, first)):
    alone = [stage for stage in ours if stage not in theirs]
    if alone:
        print(f"not compared, only in the {name} build: {' '.join(alone)}")
differ = 0
for stage in stages:
    a = {key: value for key, value in flat(first[stage]) if not any(word in key.lower() for word in SKIP)}
    b = {key: value for key, value in flat(second[stage]) if not any(word in key.lower() for word in SKIP)}
    keys = sorted(set(a) | set(b))
    changed = [key for key in keys if a.get(key) != b.get(key)]
    verdict = "same" if not changed else f"DIFFERENT in {len(changed)} of {len(keys)} fields"
    print(f"{stage:<28} {len(keys):>4} fields  {verdict}")
    for key in changed[:3]:
        print(f"    {key}: {a.get(key)} / {b.get(key)}")
    differ += bool(changed)
for name in ("1_2_yosys.v", "1_synth.v"):
    paths = [os.path.join(build, "flow/results/asap7/davos_ssd/base", name) for build in sys.argv[1:]]
    if not all(os.path.isfile(path) for path in paths):
        print(f"{name:<28} netlist     MISSING in a build")
        differ += 1
        continue
    with open(paths[0], "rb") as one, open(paths[1], "rb") as two:
        same = one.read() == two.read()
    print(f"{name:<28} netlist     {'same' if same else 'DIFFERENT'}")
    differ += not same
if differ:
    print(f"compare_builds: FAIL {differ} stages or netlists differ or are missing ({len(stages)} stages compared)")
    sys.exit(1)
print(f"compare_builds: PASS {len(stages)} stages and the netlists the same")
