#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Chain count, balance, lockups and ends from the description
# ============================================================================

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_description

CHAINS = 8


def main():
    misses = []
    if len(sys.argv) < 2 or not os.path.isfile(sys.argv[1]):
        print(f"scan_chains: FAIL missing description {sys.argv[1] if len(sys.argv) > 1 else ''}")
        return 1
    try:
        header, chains = scan_description.read(sys.argv[1])
    except ValueError as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    if len(chains) != CHAINS or int(header["chains"]) != CHAINS:
        misses.append(f"{len(chains)} chains, {CHAINS} wanted")
    seen = set()
    for number, chain in enumerate(chains):
        if (chain.index, chain.scan_in, chain.scan_out) != (number, f"scan_in[{number}]", f"scan_out[{number}]"):
            misses.append(f"chain {number} runs from {chain.scan_in} to {chain.scan_out}")
        flops = [e for e in chain.elements if e.kind == "flop"]
        lockups = [e for e in chain.elements if e.kind == "lockup"]
        if len(flops) != chain.flops or len(lockups) != chain.lockups:
            misses.append(f"chain {number} lists {len(flops)} flops and {len(lockups)} lockups")
        if not flops:
            misses.append(f"chain {number} is empty")
            continue
        if flops[-1].first_stage:
            misses.append(f"chain {number} ends on the synchronizer first stage {flops[-1].name}")
        if [e.position for e in chain.elements] != list(range(len(chain.elements))):
            misses.append(f"chain {number} has positions out of order")

        # A lockup on the launching clock wherever the clock changes, and nowhere else
        previous = None
        for element in chain.elements:
            if element.kind == "lockup":
                if previous is None or previous.kind != "flop" or element.clock != previous.clock:
                    misses.append(f"chain {number}: lockup {element.name} is not on the launching clock")
            elif previous is not None and previous.kind == "flop" and previous.clock != element.clock:
                misses.append(f"chain {number}: {previous.clock} to {element.clock} without a lockup")
            elif previous is not None and previous.kind == "lockup" and previous.clock == element.clock:
                misses.append(f"chain {number}: lockup {previous.name} between flops of one clock")
            previous = element

        for k, flop in enumerate(flops):
            if flop.polarity != k % 2:
                misses.append(f"chain {number}: {flop.name} has polarity {flop.polarity}")
            if flop.name in seen:
                misses.append(f"{flop.name} sits on two chains")
            seen.add(flop.name)

    lengths = [chain.flops for chain in chains] or [0]
    print(f"{'scan_chains':<40} {len(chains)}")
    print(f"{'scan_flops':<40} {sum(lengths)}")
    print(f"{'scan_lockups':<40} {sum(chain.lockups for chain in chains)}")
    print(f"{'scan_chain_length_min':<40} {min(lengths)}")
    print(f"{'scan_chain_length_max':<40} {max(lengths)}")
    if max(lengths) - min(lengths) > 1:
        misses.append(f"chains of {min(lengths)} to {max(lengths)} flops, more than one apart")
    if sum(lengths) != int(header["flops"]):
        misses.append(f"chains hold {sum(lengths)} flops, the header says {header['flops']}")

    # Full scan: every flop of the netlist is on a chain
    if len(sys.argv) > 2:
        if not os.path.isfile(sys.argv[2]):
            misses.append(f"missing netlist {sys.argv[2]}")
        else:
            text = open(sys.argv[2]).read()
            flops = {name.replace("\\", "") for name in
                     re.findall(r"^\s*(?:SDF[HL]|DFF\w*|DHL)x\w+\s+(\\\S+|\S+)\s*\(", text, re.M)}
            print(f"{'netlist_flops':<40} {len(flops)}")
            for name in sorted(flops - seen)[:10]:
                misses.append(f"{name} is on no chain")
            for name in sorted(seen - flops)[:10]:
                misses.append(f"{name} is not a flop of the netlist")

    for miss in misses[:40]:
        print(f"  {miss}")
    if misses:
        print(f"scan_chains: FAIL {len(misses)} misses")
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
