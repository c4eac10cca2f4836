# ============================================================================
# scan_description.py  Reader of the scan chain description
# ============================================================================

import re
from dataclasses import dataclass, field


@dataclass
class Element:
    position: int
    kind: str
    clock: str
    polarity: int
    first_stage: bool
    name: str


@dataclass
class Chain:
    index: int
    scan_in: str
    scan_out: str
    flops: int
    lockups: int
    output: str
    elements: list = field(default_factory=list)


def read(path):
    header = {}
    chains = []
    chain_line = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\S+)\s+flops (\d+)\s+lockups (\d+)\s+output (buffer|inverter)$")
    element_line = re.compile(r"element\s+(\d+)\s+(flop|lockup)\s+(\S+)\s+([01])\s+(first_stage|-)\s+(\S+)$")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] in ("design", "chains", "flops") and len(words) == 2:
                header[words[0]] = words[1]
                continue
            match = chain_line.match(line)
            if match:
                index, scan_in, scan_out, flops, lockups, output = match.groups()
                chains.append(Chain(int(index), scan_in, scan_out, int(flops), int(lockups), output))
                continue
            match = element_line.match(line)
            if match and chains:
                position, kind, clock, polarity, flag, name = match.groups()
                chains[-1].elements.append(Element(int(position), kind, clock, int(polarity),
                                                   flag == "first_stage", name))
                continue
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
    for key in ("design", "chains", "flops"):
        if key not in header:
            raise ValueError(f"{path}: no '{key}' line")
    return header, chains
