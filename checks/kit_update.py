#!/usr/bin/env python3
# ============================================================================
# kit_update.py  Updated kit against the installed ASAP7 kit
# ============================================================================

import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
INSTALLED = FLOW_HOME / "platforms" / "asap7"

# Cells that the update removes from the kit as installed
EXPECTED_REMOVED = {"fractional_LVT":  39,
                    "fractional_RVT":  39,
                    "fractional_SLVT": 39,
                    "fractional_SRAM": 39,
                    "slvt_sequential": 42}
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# Capacitance scale by metal index of the extraction rules (M1 to M9, Pad)
EXPECTED_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06,
                  8: 1.00, 9: 1.00, 10: 1.00}
LAYER_NAMES = {index: f"M{index}" for index in range(1, 10)} | {10: "Pad"}
WIRE_SCALE = {"signal": 1.10, "clock": 1.06}
TOLERANCE = 1e-6

REWRITTEN = {"config.mk", "setRC.tcl", "rcx_patterns.rules", "lib"}
CELL_START = re.compile(rb'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)', re.M)


class Check:
    def __init__(self, name):
        self.name = name
        self.misses = 0

    def figure(self, label, value, ok=True, limit=""):
        verdict = "" if ok is None else ("ok" if ok else "FAIL")
        print(f"{label:<40} {value!s:<14} {limit!s:<28} {verdict}".rstrip())
        if ok is False:
            self.misses += 1

    def miss(self, message):
        print(f"FAIL {message}")
        self.misses += 1

    def fail(self, message):
        print(f"{self.name}: FAIL {message}")
        sys.exit(1)

    def finish(self):
        if self.misses:
            self.fail(f"{self.misses} misses")
        print(f"{self.name}: PASS")
        sys.exit(0)


check = Check("kit_update")


def required(path):
    if not path.exists():
        check.fail(f"missing input {path}")
    return path


# ============================================================================
# Rule, stated apart from the builder's
# ============================================================================

def removal_class(name, liberty_file):
    base, _, suffix = name.partition("_ASAP7_75t_")
    if base.endswith(("xp33", "xp67")):
        return "fractional_" + VT_OF_SUFFIX[suffix]
    family = liberty_file.split("_")[1]
    if "_SLVT_" in liberty_file and (family == "SEQ" or family.startswith("DFF")):
        return "slvt_sequential"
    return None


def cell_groups(path):
    data = path.read_bytes()
    if path.name.endswith(".gz"):
        data = gzip.decompress(data)
    starts = [(found.start(), found.group(1).decode()) for found in CELL_START.finditer(data)]
    closing = data.rstrip().rfind(b"}")
    bounds = [position for position, _ in starts[1:]] + [closing]
    return {name: data[start:stop] for (start, name), stop in zip(starts, bounds)}


# ============================================================================
# Liberty
# ============================================================================

def check_liberty(kit):
    library = INSTALLED / "lib" / "NLDM"
    library_out = required(kit / "asap7" / "lib" / "NLDM")
    removed = {}
    rule = {}
    files = sorted(path for path in library.iterdir()
                   if path.name.startswith("asap7sc7p5t_") and re.search(r"\.lib(\.gz)?$", path.name))
    for path in files:
        installed = cell_groups(path)
        for name in installed:
            kind = removal_class(name, path.name)
            if kind:
                rule[name] = kind
        target = library_out / path.name
        if not target.exists():
            left_out = [name for name in installed if not rule.get(name)]
            if left_out:
                check.miss(f"{path.name} left out, but it holds {len(left_out)} kept cells ({left_out[0]})")
            for name in installed:
                if rule.get(name):
                    removed.setdefault(name, rule[name])
            continue
        updated = cell_groups(target)
        for name in sorted(updated.keys() - installed.keys()):
            check.miss(f"{path.name}: cell {name} is not in the installed kit")
        for name, group in installed.items():
            if rule.get(name):
                if name in updated:
                    check.miss(f"{path.name}: banned cell {name} remains")
                else:
                    removed.setdefault(name, rule[name])
            elif name not in updated:
                check.miss(f"{path.name}: cell {name} is missing, and no rule removes it")
            elif updated[name].rstrip() != group.rstrip():
                check.miss(f"{path.name}: cell {name} differs from the installed kit")

    # Macro and other Liberty files as installed
    for path in sorted(library.iterdir()):
        if path not in files:
            target = library_out / path.name
            if not (target.exists() and os.path.samefile(target, path)):
                check.miss(f"{path.name} is not the installed file")

    # Every Liberty of the overlay, whatever its name
    banned = set(rule)
    for path in sorted(library_out.iterdir()):
        if re.search(r"\.lib(\.gz)?$", path.name):
            remaining = banned & set(cell_groups(path))
            if remaining:
                check.miss(f"{path.name} holds banned cell {sorted(remaining)[0]}")

    counts = {}
    for kind in removed.values():
        counts[kind] = counts.get(kind, 0) + 1
    for kind in sorted(EXPECTED_REMOVED.keys() | counts.keys()):
        found = counts.get(kind, 0)
        expected = EXPECTED_REMOVED.get(kind, 0)
        check.figure(f"removed_{kind}", found, found == expected, f"exactly {expected}")
    return removed


def check_lists(kit, removed):
    listed = {}
    text_path = required(kit / "banned_cells.txt")
    for line in text_path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            words = line.split()
            if len(words) != 2:
                check.fail(f"banned_cells.txt: unparsed line '{line}'")
            listed[words[0]] = words[1]
    same = listed == removed
    check.figure("banned_cells_txt", "same" if same else "differs", same, "the rule's cells and classes")
    try:
        manifest = json.loads(required(kit / "manifest.json").read_text())
        counts = manifest["counts"]
    except (ValueError, KeyError) as error:
        check.fail(f"manifest.json unreadable: {error}")
    expected = {kind: count for kind, count in EXPECTED_REMOVED.items()}
    check.figure("manifest_counts", "same" if counts == expected else "differ", counts == expected,
                 "the rule's counts")


def check_lef(kit, removed):
    for vt in ("L", "R", "SL", "SRAM"):
        name = f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        pattern = re.compile(r"^MACRO\s+(\S+)", re.M)
        installed = set(pattern.findall((INSTALLED / "lef" / name).read_text()))
        updated = set(pattern.findall(required(kit / "asap7" / "lef_pruned" / name).read_text()))
        expected = {cell for cell in installed if cell not in removed}
        check.figure(f"lef_pruned_{vt}_macros", len(updated), updated == expected,
                     f"{len(expected)} kept of {len(installed)}")


# ============================================================================
# Platform lists
# ============================================================================

def evaluated_lists(platform_dir, corner, work):
    makefile = work / "lists.mk"
    makefile.write_text("include $(PLATFORM_DIR)/config.mk\n"
                        "lists:\n"
                        "\t@echo $(LIB_FILES)\n"
                        "\t@echo $($(CORNER)_NLDM_DFF_LIB_FILE)\n")
    environment = dict(os.environ, PLATFORM_DIR=str(platform_dir), CORNER=corner,
                       ASAP7_USE_VT="LVT RVT SLVT")
    result = subprocess.run(["make", "-s", "-f", str(makefile), "lists"], capture_output=True,
                            text=True, env=environment, timeout=60)
    if result.returncode != 0:
        check.fail(f"make could not read {platform_dir}/config.mk: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    if len(lines) != 2:
        check.fail(f"unparsed make output for {platform_dir}")
    return [line.split() for line in lines]


def check_config(kit, work):
    if shutil.which("make") is None:
        check.fail("make is not installed")
    platform_out = kit / "asap7"
    required(platform_out / "config.mk")
    for corner in ("WC", "TC", "BC"):
        stock_cells, stock_flops = evaluated_lists(INSTALLED, corner, work)
        cells, flops = evaluated_lists(platform_out, corner, work)
        for label, stock, updated in (("lib_files", stock_cells, cells), ("dff_lib_files", stock_flops, flops)):
            expected = [Path(path).name for path in stock if "_SEQ_SLVT_" not in path]
            names = [Path(path).name for path in updated]
            inside = all(Path(path).parent == platform_out / "lib" / "NLDM" and Path(path).exists()
                         for path in updated)
            check.figure(f"config_{corner}_{label}", len(names), names == expected and inside,
                         "stock list less SLVT SEQ")


# ============================================================================
# Layer RC
# ============================================================================

def set_rc_values(path):
    layers = {}
    wires = {}
    vias = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[:2] == ["set_layer_rc", "-layer"]:
                layers[words[2]] = (float(words[words.index("-resistance") + 1]),
                                    float(words[words.index("-capacitance") + 1]))
            elif words[:2] == ["set_layer_rc", "-via"]:
                vias[words[2]] = float(words[words.index("-resistance") + 1])
            elif words[0] == "set_wire_rc":
                kind = words[1].lstrip("-")
                if "-layer" in words:
                    wires[kind] = words[words.index("-layer") + 1]
                else:
                    wires[kind] = (float(words[words.index("-resistance") + 1]),
                                   float(words[words.index("-capacitance") + 1]))
            else:
                check.fail(f"{path}: unparsed line '{line}'")
        except (ValueError, IndexError):
            check.fail(f"{path}: unparsed line '{line}'")
    return layers, wires, vias


def near(ratio, expected):
    return abs(ratio - expected) <= TOLERANCE * expected


def check_set_rc(kit):
    stock_layers, stock_wires, stock_vias = set_rc_values(INSTALLED / "setRC.tcl")
    layers, wires, vias = set_rc_values(required(kit / "asap7" / "setRC.tcl"))
    for index in sorted(LAYER_NAMES):
        layer = LAYER_NAMES[index]
        if layer not in stock_layers:
            check.figure(f"setrc_{layer}", "absent", layer not in layers, "absent as installed")
            continue
        if layer not in layers:
            check.figure(f"setrc_{layer}", "absent", False, "present as installed")
            continue
        resistance = layers[layer][0] / stock_layers[layer][0]
        capacitance = layers[layer][1] / stock_layers[layer][1]
        check.figure(f"setrc_{layer}_capacitance", f"{capacitance:.4f}",
                     near(capacitance, EXPECTED_SCALE[index]), f"{EXPECTED_SCALE[index]:.2f}")
        check.figure(f"setrc_{layer}_resistance", f"{resistance:.4f}", near(resistance, 1.0), "1.00")
    for kind in sorted(stock_wires):
        stock = stock_wires[kind]
        updated = wires.get(kind)
        if isinstance(stock, str) or isinstance(updated, str) or updated is None:
            check.figure(f"setrc_wire_{kind}", updated, updated == stock, f"layer {stock}")
            continue
        check.figure(f"setrc_wire_{kind}_capacitance", f"{updated[1] / stock[1]:.4f}",
                     near(updated[1] / stock[1], WIRE_SCALE[kind]), f"{WIRE_SCALE[kind]:.2f}")
        check.figure(f"setrc_wire_{kind}_resistance", f"{updated[0] / stock[0]:.4f}",
                     near(updated[0] / stock[0], 1.0), "1.00")
    check.figure("setrc_vias", len(vias), vias == stock_vias, "as installed")


# ============================================================================
# Extraction rules
# ============================================================================

def rules_rows(path):
    rows = []
    metal = None
    family = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            family = words[2]
            rows.append(("header", line.strip()))
        elif words and re.match(r"^-?[0-9.]", words[0]):
            if len(words) != 4 or metal is None:
                check.fail(f"{path.name}:{number}: unparsed row '{line}'")
            try:
                values = [float(word) for word in words]
            except ValueError:
                check.fail(f"{path.name}:{number}: unparsed row '{line}'")
            rows.append(("row", metal, family, values))
        elif words:
            rows.append(("header", line.strip()))
    return rows


def check_rules(kit):
    stock = rules_rows(INSTALLED / "rcx_patterns.rules")
    updated = rules_rows(required(kit / "asap7" / "rcx_patterns.rules"))
    if len(stock) != len(updated):
        check.fail(f"rcx_patterns.rules has {len(updated)} lines of content, {len(stock)} as installed")
    ratios = {}
    resistance_changed = {}
    zeros_changed = {}
    for before, after in zip(stock, updated):
        if before[0] != after[0] or (before[0] == "header" and before != after):
            check.fail(f"rcx_patterns.rules structure differs at '{after[1] if after[0] == 'header' else after[3]}'")
        if before[0] == "header":
            continue
        _, metal, family, old = before
        new = after[3]
        if old[0] != new[0] or old[3] != new[3]:
            resistance_changed[metal] = resistance_changed.get(metal, 0) + 1
        columns = (1, 2) if family != "RESOVER" else ()
        if family == "RESOVER" and old != new:
            resistance_changed[metal] = resistance_changed.get(metal, 0) + 1
        for column in columns:
            if old[column] == 0.0:
                if new[column] != 0.0:
                    zeros_changed[metal] = zeros_changed.get(metal, 0) + 1
                continue
            ratios.setdefault(metal, []).append(new[column] / old[column])
    for metal in sorted(LAYER_NAMES):
        layer = LAYER_NAMES[metal]
        expected = EXPECTED_SCALE[metal]
        found = ratios.get(metal, [])
        if found:
            low, high = min(found), max(found)
            value = f"{low:.4f}" if near(low, high) else f"{low:.4f}..{high:.4f}"
            ok = near(low, expected) and near(high, expected) and not zeros_changed.get(metal)
        else:
            value, ok = "no entries", expected == 1.0
        check.figure(f"rules_{layer}_capacitance", value, ok, f"{expected:.2f}")
        changed = resistance_changed.get(metal, 0)
        check.figure(f"rules_{layer}_resistance_rows_changed", changed, changed == 0, "0")


# ============================================================================
# Files left as installed
# ============================================================================

def check_unchanged(kit):
    platform_out = kit / "asap7"
    for entry in sorted(INSTALLED.iterdir()):
        if entry.name in REWRITTEN:
            continue
        target = platform_out / entry.name
        same = target.exists() and os.path.samefile(target.resolve(), entry.resolve())
        check.figure(f"unchanged_{entry.name}", "same" if same else "differs", same, "as installed")


# ============================================================================
# Main
# ============================================================================

if len(sys.argv) != 2:
    print("kit_update: FAIL usage: kit_update.py BUILT_KIT")
    sys.exit(2)
kit = Path(sys.argv[1])
required(kit)
required(kit / "asap7")
required(INSTALLED / "config.mk")
removed = check_liberty(kit)
check_lists(kit, removed)
check_lef(kit, removed)
with tempfile.TemporaryDirectory() as work:
    check_config(kit, Path(work))
check_set_rc(kit)
check_rules(kit)
check_unchanged(kit)
check.finish()
