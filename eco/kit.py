#!/usr/bin/env python3
# ============================================================================
# kit.py  Updated kit build from the installed ASAP7 kit
# ============================================================================

import argparse
import gzip
import json
import multiprocessing
import os
import re
import shutil
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow")

# ============================================================================
# Update rule
# ============================================================================

# A fractional drive is written x, then p33 or p67, right before the kit
# suffix. Full drives such as CKINVDCx5p33 and ICGx2p67DC keep their cells.
FRACTIONAL_DRIVE = re.compile(r"^[A-Za-z0-9]+xp(?:33|67)_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SLVT_SUFFIX = "_ASAP7_75t_SL"
SEQUENTIAL = re.compile(
    rb"^[ \t]*(?:ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)[ \t]*[(:]",
    re.M)

CAPACITANCE_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10,
                     "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}

CORNERS = {"WC": "SS", "TC": "TT", "BC": "FF"}
SIGNOFF_VT_TAGS = ["L", "R", "SL"]

MARKER = ".updated_kit"
CELL_START = re.compile(rb'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)', re.M)
BRACE = re.compile(rb"[{}]")


class KitError(Exception):
    pass


def banned_class(name, sequential):
    fractional = FRACTIONAL_DRIVE.match(name)
    if fractional:
        return "fractional_" + VT_NAMES[fractional.group(1)]
    if sequential and name.endswith(SLVT_SUFFIX):
        return "slvt_sequential"
    return None


def scale_of(layer):
    return CAPACITANCE_SCALE.get(layer, 1.0)


def scaled(text, factor):
    value = float(text)
    if value == 0.0 or factor == 1.0:
        return text
    return format(value * factor, ".9g")


# ============================================================================
# Liberty
# ============================================================================

# A removed cell must not take a library-level group along with it, so any
# text after the cell group closes is an error.
def group_end(chunk, name):
    depth = 0
    end = None
    for brace in BRACE.finditer(chunk):
        if end is not None:
            raise KitError(f"cell {name}: text after its group closes")
        depth += 1 if brace.group() == b"{" else -1
        if depth < 0:
            raise KitError(f"cell {name}: unbalanced braces")
        if depth == 0:
            end = brace.end()
    if end is None:
        raise KitError(f"cell {name}: group never closes")
    return end


def prune_liberty(job):
    source, target = job
    packed = source.name.endswith(".gz")
    data = gzip.decompress(source.read_bytes()) if packed else source.read_bytes()
    starts = [(found.start(), found.group(1).decode()) for found in CELL_START.finditer(data)]
    if not starts:
        return {"file": source.name, "cells": {}, "action": "link"}

    # Split off the library's closing brace
    closing = data.rstrip().rfind(b"}")
    if closing < starts[-1][0]:
        raise KitError(f"{source.name}: no library closing brace")
    bounds = [position for position, _ in starts[1:]] + [closing]

    cells = {}
    kept = []
    for (start, name), stop in zip(starts, bounds):
        chunk = data[start:stop]
        sequential = SEQUENTIAL.search(chunk) is not None if name.endswith(SLVT_SUFFIX) else False
        kind = banned_class(name, sequential)
        if name in cells:
            raise KitError(f"{source.name}: cell {name} twice")
        cells[name] = kind
        if kind is None:
            kept.append(chunk)
        else:
            end = group_end(chunk, name)
            if chunk[end:].strip():
                raise KitError(f"{source.name}: text after cell {name}")

    removed = sorted(name for name, kind in cells.items() if kind)
    if not removed:
        return {"file": source.name, "cells": cells, "action": "link"}
    if not kept:
        return {"file": source.name, "cells": cells, "action": "omit"}

    note = b"/* Updated kit: banned cells removed by eco/kit.py */\n"
    text = note + data[:starts[0][0]] + b"".join(kept) + data[closing:]
    # Level 1 keeps the build to seconds; a zero time stamp keeps it repeatable.
    if packed:
        target.write_bytes(gzip.compress(text, compresslevel=1, mtime=0))
    else:
        target.write_bytes(text)
    return {"file": source.name, "cells": cells, "action": "prune"}


# ============================================================================
# LEF
# ============================================================================

def prune_lef(source, target, banned):
    output = ["# Updated kit: banned cells removed by eco/kit.py\n"]
    removed = []
    inside = None
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        if inside:
            if words == ["END", inside]:
                removed.append(inside)
                inside = None
            continue
        if len(words) == 2 and words[0] == "MACRO" and words[1] in banned:
            inside = words[1]
            continue
        output.append(line)
    if inside:
        raise KitError(f"{source.name}: MACRO {inside} never ends")
    target.write_text("".join(output))
    return removed


# ============================================================================
# Layer RC and extraction rules
# ============================================================================

def routing_layers(tech_lef):
    layers = []
    current = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and current and current not in layers:
            layers.append(current)
    if not layers:
        raise KitError(f"{tech_lef.name}: no routing layer")
    return layers


def platform_setting(config_text, name):
    found = re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", config_text, re.M)
    if not found:
        raise KitError(f"config.mk: no {name}")
    return found.group(1)


# A wire RC given as numbers stands for no one layer. It is scaled by the
# largest factor of the layers that the platform lets that wire use, so
# estimates are never lighter than extraction.
def wire_scales(config_text, layers):
    def largest(low, high):
        span = layers[layers.index(low):layers.index(high) + 1]
        return max(scale_of(layer) for layer in span)
    top = platform_setting(config_text, "MAX_ROUTING_LAYER")
    return {"signal": largest(platform_setting(config_text, "MIN_ROUTING_LAYER"), top),
            "clock": largest(platform_setting(config_text, "MIN_CLK_ROUTING_LAYER"), top)}


def rewrite_set_rc(source, target, wire):
    output = ["# Updated kit: capacitance scaled by eco/kit.py, resistance as installed\n"]
    edits = 0
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        factor = 1.0
        if words[:2] == ["set_layer_rc", "-layer"]:
            factor = scale_of(words[2])
        elif words[:1] == ["set_wire_rc"] and "-layer" not in words:
            kinds = [kind for kind in ("signal", "clock") if f"-{kind}" in words]
            if len(kinds) != 1:
                raise KitError(f"{source.name}: set_wire_rc without -signal or -clock: {line.strip()}")
            factor = wire[kinds[0]]
        if "-capacitance" in words and factor != 1.0:
            index = words.index("-capacitance") + 1
            words[index] = scaled(words[index], factor)
            line = " ".join(words) + "\n"
            edits += 1
        output.append(line)
    if edits == 0:
        raise KitError(f"{source.name}: no capacitance scaled")
    target.write_text("".join(output))


# Rows of OVER, UNDER, OVER-UNDER and DIAGUNDER tables read distance,
# coupling, fringe and resistance. Coupling and fringe of a wire on M1 to M7
# are scaled. RESOVER rows hold two distances, a distance and resistance, and
# are copied unchanged.
def rewrite_rules(source, target, layers):
    output = []
    factor = 1.0
    rows_left = None
    rows_scaled = 0
    for number, line in enumerate(source.read_text().splitlines(keepends=True), 1):
        words = line.split()
        if rows_left:
            if len(words) != 4:
                raise KitError(f"{source.name}:{number}: table row of {len(words)} fields")
            if factor != 1.0:
                words[1] = scaled(words[1], factor)
                words[2] = scaled(words[2], factor)
                line = " ".join(words) + "\n"
                rows_scaled += 1
            rows_left -= 1
        elif words[:1] == ["Metal"]:
            index = int(words[1])
            if not 1 <= index <= len(layers):
                raise KitError(f"{source.name}:{number}: metal {index} beyond the technology")
            factor = 1.0 if words[2] == "RESOVER" else scale_of(layers[index - 1])
        elif words[:2] == ["DIST", "count"]:
            rows_left = int(words[2])
        elif rows_left == 0 and words[:2] != ["END", "DIST"]:
            raise KitError(f"{source.name}:{number}: table longer than its count")
        elif words[:2] == ["END", "DIST"]:
            rows_left = None
        output.append(line)
    if rows_scaled == 0:
        raise KitError(f"{source.name}: no row scaled")
    target.write_text("".join(output))
    return rows_scaled


# ============================================================================
# Platform config.mk
# ============================================================================

DFF_AND_CELL_LISTS = ["BC_NLDM_DFF_LIB_FILE", "BC_CCS_DFF_LIB_FILE", "WC_NLDM_DFF_LIB_FILE",
                      "TC_NLDM_DFF_LIB_FILE", "BC_NLDM_LIB_FILES", "BC_CCS_LIB_FILES",
                      "WC_NLDM_LIB_FILES", "TC_NLDM_LIB_FILES"]
ANCHOR = "# Dont use SC library based on CORNER selection"


def rewrite_config(source, target, omitted):
    text = source.read_text()
    if text.count(ANCHOR) != 1:
        raise KitError(f"{source.name}: anchor '{ANCHOR}' not found once")
    patterns = " ".join(f"%/{name}" for name in omitted)
    filters = "".join(f"export {name} := $(filter-out $(UPDATED_KIT_OMITTED),$({name}))\n"
                      for name in DFF_AND_CELL_LISTS)
    section = (
        "# ----------------------------------------------------------------------------\n"
        "# Updated kit\n"
        "# ----------------------------------------------------------------------------\n"
        "# The kit update bans every SLVT sequential cell, so the flow can't take\n"
        "# flops, latches and clock gates from SLVT.\n"
        "ifeq ($(PRIMARY_VT_TAG),SL)\n"
        "  $(error The updated kit has no SLVT sequential cell: name LVT or RVT first in ASAP7_USE_VT)\n"
        "endif\n"
        "\n"
        "# Liberty files whose every cell is banned leave the lists\n"
        f"UPDATED_KIT_OMITTED = {patterns}\n"
        f"{filters}\n")
    header = ("# Updated kit platform, written by eco/kit.py from the installed\n"
              "# asap7 config.mk. PLATFORM_DIR points here.\n\n")
    target.write_text(header + text.replace(ANCHOR, section + ANCHOR))


def corner_libraries(config_text, omitted, library_out):
    corners = {}
    for prefix, corner in CORNERS.items():
        block = re.search(rf"^export {prefix}_NLDM_LIB_FILES_T\s*=((?:.*\\\n)*.*)$", config_text, re.M)
        if not block:
            raise KitError(f"config.mk: no {prefix}_NLDM_LIB_FILES_T")
        templates = re.findall(r"\$\(LIB_DIR\)/(\S+)", block.group(1))
        files = [template.replace("PLACEHOLDER", tag) for tag in SIGNOFF_VT_TAGS for template in templates]
        for name in files:
            if name not in omitted and not (library_out / name).exists():
                raise KitError(f"corner {corner}: {name} missing from the updated kit")
        corners[corner] = [f"asap7/lib/NLDM/{name}" for name in files if name not in omitted]
    return corners


# ============================================================================
# Build
# ============================================================================

def prepare(out):
    platform_out = out / "asap7"
    if platform_out.exists() or platform_out.is_symlink():
        if not (platform_out / MARKER).exists():
            raise KitError(f"{platform_out} exists and is no earlier kit build; not removed")
        shutil.rmtree(platform_out)
    for name in ("banned_cells.txt", "manifest.json"):
        (out / name).unlink(missing_ok=True)
    platform_out.mkdir(parents=True)
    (platform_out / MARKER).write_text("written by eco/kit.py\n")
    return platform_out


def build(flow_home, out, workers):
    platform = flow_home / "platforms" / "asap7"
    library = platform / "lib" / "NLDM"
    if not (platform / "config.mk").is_file():
        raise KitError(f"no asap7 platform under {flow_home}")
    platform_out = prepare(out)
    config_text = (platform / "config.mk").read_text()
    layers = routing_layers(platform / "lef" / "asap7_tech_1x_201209.lef")

    # Unchanged platform files
    rewritten = {"config.mk", "setRC.tcl", "rcx_patterns.rules", "lib"}
    for entry in sorted(platform.iterdir()):
        if entry.name not in rewritten:
            (platform_out / entry.name).symlink_to(entry)

    # Liberty
    library_out = platform_out / "lib" / "NLDM"
    library_out.mkdir(parents=True)
    jobs = [(path, library_out / path.name) for path in sorted(library.iterdir())
            if path.name.startswith("asap7sc7p5t_") and re.search(r"\.lib(\.gz)?$", path.name)
            and not path.is_symlink()]
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(prune_liberty, jobs)
    handled = {result["file"] for result in results if result["action"] != "link"}
    for path in sorted(library.iterdir()):
        if path.name in handled:
            continue
        link = os.readlink(path) if path.is_symlink() else ""
        if link in handled:
            # The kit links an older name to a rewritten file: keep the link.
            if (library_out / link).exists():
                (library_out / path.name).symlink_to(link)
            continue
        (library_out / path.name).symlink_to(path)

    classes = {}
    for result in results:
        for name, kind in result["cells"].items():
            if classes.setdefault(name, kind) != kind:
                raise KitError(f"cell {name} is classed differently across corners")
    banned = {name: kind for name, kind in classes.items() if kind}
    omitted = sorted(result["file"] for result in results if result["action"] == "omit")

    # Sign-off LEF views without the banned cells
    lef_out = platform_out / "lef_pruned"
    lef_out.mkdir()
    lef_removed = {}
    for vt in sorted(VT_NAMES):
        name = f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        lef_removed[name] = prune_lef(platform / "lef" / name, lef_out / name, banned)

    # Wires
    wire = wire_scales(config_text, layers)
    rewrite_set_rc(platform / "setRC.tcl", platform_out / "setRC.tcl", wire)
    rows = rewrite_rules(platform / "rcx_patterns.rules", platform_out / "rcx_patterns.rules", layers)
    rewrite_config(platform / "config.mk", platform_out / "config.mk", omitted)

    # Banned list and manifest
    order = sorted(banned, key=lambda name: (banned[name], name))
    width = max(len(name) for name in order)
    (out / "banned_cells.txt").write_text(
        "# Cells banned by the kit update, written by eco/kit.py\n"
        + "".join(f"{name:<{width}}  {banned[name]}\n" for name in order))
    counts = {}
    for kind in banned.values():
        counts[kind] = counts.get(kind, 0) + 1
    manifest = {
        "generator": "eco/kit.py",
        "source": str(platform),
        "rule": {"fractional_drive": FRACTIONAL_DRIVE.pattern,
                 "slvt_sequential": f"a cell ending {SLVT_SUFFIX} whose Liberty group holds "
                                    "ff, latch, a bank of either, statetable or "
                                    "clock_gating_integrated_cell"},
        "counts": counts,
        "cells": {kind: sorted(name for name in banned if banned[name] == kind) for kind in counts},
        "liberty": {
            "pruned": {result["file"]: sorted(name for name, kind in result["cells"].items() if kind)
                       for result in results if result["action"] == "prune"},
            "omitted": omitted,
            "linked": sorted(result["file"] for result in results if result["action"] == "link")},
        "lef_pruned": lef_removed,
        "capacitance_scale": {layer: scale_of(layer) for layer in layers},
        "wire_rc_capacitance_scale": wire,
        "resistance_scale": 1.0,
        "via_scale": 1.0,
        "rules_rows_scaled": rows,
        "signoff_corners": corner_libraries(config_text, set(omitted), library_out),
    }
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1, sort_keys=True) + "\n")
    return counts, omitted


def main():
    parser = argparse.ArgumentParser(description="Build the updated ASAP7 kit.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--flow-home", type=Path, default=FLOW_HOME)
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()
    try:
        counts, omitted = build(arguments.flow_home, arguments.out.absolute(),
                                max(1, min(arguments.workers, 4)))
    except (KitError, OSError) as error:
        print(f"kit: FAIL {error}")
        return 1
    for kind in sorted(counts):
        print(f"{kind:<20} {counts[kind]:>4} cells removed")
    for name in omitted:
        print(f"omitted              {name}")
    print(f"kit: written to {arguments.out / 'asap7'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
