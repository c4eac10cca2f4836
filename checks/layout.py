# ============================================================================
# layout.py  Layout loading shared by the floorplan checks
# ============================================================================

import os
import re
import sys

import odb

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEF_FILES = ["asap7_tech_1x_201209.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeregfile_128x64.lef",
             "fakeregfile_64x64.lef"]


class Check:
    def __init__(self, name):
        self.name = name
        self.misses = 0

    def figure(self, label, value, ok=True, limit=""):
        verdict = "" if ok is None else ("ok" if ok else "FAIL")
        print(f"{label:<40} {value:<14} {limit:<28} {verdict}".rstrip())
        if ok is False:
            self.misses += 1

    def fail(self, message):
        print(f"{self.name}: FAIL {message}")
        sys.exit(1)

    def finish(self):
        if self.misses:
            self.fail(f"{self.misses} misses")
        print(f"{self.name}: PASS")
        sys.exit(0)


# A .odb is read as is; a .def is read over the kit's LEFs.
def load(check, arguments, count=1):
    if len(arguments) < count or not all(arguments[:count]):
        check.fail("missing argument")
    path = arguments[0]
    if not os.path.isfile(path):
        check.fail(f"missing input {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        for lef in LEF_FILES:
            odb.read_lef(db, os.path.join(KIT_LEF, lef))
        odb.read_def(db.getTech(), path)
    else:
        check.fail(f"{path} is neither .odb nor .def")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        check.fail(f"no design in {path}")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or \
        master.getType().startswith("ENDCAP") or \
        re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()) is not None


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def make_setting(config, name):
    if not config or not os.path.isfile(config):
        return None
    value = None
    for line in open(config):
        match = re.match(r"\s*(?:export\s+)?" + re.escape(name) + r"\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            value = match.group(1)
    return value
