#!/usr/bin/env python3
"""Write the design description of ECO 2.

Reads the project's design.json and points its RTL, bench and model at the
patched copy that make builds (make eco2-src), and adds the bench runs that
the patch brings. The RTL of release 1.1 stays where design.json names it.

usage: design.py DESIGN_JSON PATCHED_SOURCE_DIR [+test=RUN ...] > OUT.json
"""
import json
import os
import sys


def moved(path, source):
    """Path of a file of rtl/, tb/ or model/ in the patched copy."""
    head = path.split("/", 1)[0]
    if head in ("rtl", "tb", "model") and not path.startswith("tb/macros/"):
        return os.path.join(source, path)
    return path


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    design_path, source = sys.argv[1], sys.argv[2].rstrip("/")
    extra_runs = sys.argv[3:]
    with open(design_path) as stream:
        design = json.load(stream)
    design["files"] = [moved(path, source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, source) for path in bench["files"]]
    for run in extra_runs:
        if run not in bench["plusargs"]:
            bench["plusargs"].append(run)
    design["model"] = moved(design["model"], source)
    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.exists(path):
            sys.exit(f"design.py: {path} does not exist")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
