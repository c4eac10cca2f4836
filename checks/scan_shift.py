#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Shift simulation through every scan chain of a netlist
# ============================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_description

PERIOD_NS = 10
PATTERN_BITS = 64
CLOCK_TO_Q_NS = 0.05


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def top_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"module {top} not found in {netlist}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    cells = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M))
    return ports, cells - {"module", "input", "output", "inout", "wire", "assign"}


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only. Copies renamed to each Vt are made in the
# work folder, and flop and latch outputs get a small delay so that a
# zero-delay clock tree cannot race the shift. The specify blocks stay: they
# drive the models' delayed_* inputs, although Icarus checks no timing.
def cell_models(work, cells):
    models_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(models_dir, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(models_dir, "empty.v"))
    if len(sources) < 6:
        fail(f"kit cell models missing in {models_dir}")
    vts = {m.group(1) for m in (re.search(r"_ASAP7_75t_(R|L|SL)$", c) for c in cells) if m} or {"R"}
    files = []
    for vt in sorted(vts):
        for source in sources:
            text = open(source).read()
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #{CLOCK_TO_Q_NS} (\1, \2);", text)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            target = os.path.join(work, f"{vt}_{os.path.basename(source)}")
            with open(target, "w") as out:
                out.write(text)
            files.append(target)
    defined = set()
    for path in files:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return files, defined


# Macros are stubs with the LEF's signal pins; shift never reads them.
def macro_stubs(work, missing, lef_files):
    stubs = []
    for cell in sorted(missing):
        pins = None
        for lef in lef_files:
            text = open(lef).read()
            match = re.search(r"^MACRO\s+" + re.escape(cell) + r"\s*$(.*?)^END\s+" + re.escape(cell), text, re.M | re.S)
            if match:
                pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\S+", match.group(1), re.M | re.S)
                break
        if pins is None:
            fail(f"no model and no LEF for cell {cell}")
        buses = {}
        for name, body in pins:
            if re.search(r"USE\s+(POWER|GROUND)", body):
                continue
            direction = "output" if "DIRECTION OUTPUT" in body else "input"
            base, _, bit = name.partition("[")
            entry = buses.setdefault(base, [direction, -1])
            if bit:
                entry[1] = max(entry[1], int(bit.rstrip("]")))
        ports = [f"  {d} {'[%d:0] ' % top if top >= 0 else ''}{base};" for base, (d, top) in buses.items()]
        stubs.append(f"module {cell} ({', '.join(buses)});\n" + "\n".join(ports) + "\nendmodule\n")
    path = os.path.join(work, "macro_stubs.v")
    with open(path, "w") as out:
        out.write("\n".join(stubs))
    return path


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(work, top, ports, chains, clocks, cycles, patterns):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "  reg shift_clock = 1'b0;",
             f"  reg [{len(chains) - 1}:0] scan_in_bits = 0;", f"  wire [{len(chains) - 1}:0] scan_out_bits;"]
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            connections.append(f".{name}(shift_clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in_bits)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out_bits)")
        elif direction == "input":
            level = "1'b1" if name in ("scan_en", "scan_mode") or name.endswith("_n") else "1'b0"
            connections.append(f".{name}({{{width}{{{level}}}}})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    for i, pattern in enumerate(patterns):
        lines.append(f"  localparam [{cycles - 1}:0] PATTERN_{i} = {cycles}'b{''.join(str(b) for b in reversed(pattern))};")
    lines += ["  integer t;", "  initial begin", f"    for (t = 0; t < {cycles}; t = t + 1) begin", "      #1;"]
    for i in range(len(chains)):
        lines.append(f"      scan_in_bits[{i}] = PATTERN_{i}[t];")
    lines += ["      #3;", '      $display("O %0d %b", t, scan_out_bits);', "      #1 shift_clock = 1'b1;",
              f"      #{PERIOD_NS // 2} shift_clock = 1'b0;", "    end", "    #2;"]
    for chain in chains:
        flop = 0
        for element in chain.elements:
            if element.kind == "flop":
                lines.append(f'    $display("S {chain.index} {flop} %b", dut.\\{element.name} .QN);')
                flop += 1
    lines += ['    $display("END");', "    $finish;", "  end", "endmodule"]
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("description")
    parser.add_argument("--top", default="davos_ssd")
    parser.add_argument("--work", default="build/scan/shift")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.netlist, args.description):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        header, chains = scan_description.read(args.description)
    except ValueError as error:
        fail(str(error))
    if not chains:
        fail("the description holds no chain")
    os.makedirs(args.work, exist_ok=True)

    ports, cells = top_ports(args.netlist, args.top)
    if ports.get("scan_in", ("", 0))[1] != len(chains) or ports.get("scan_out", ("", 0))[1] != len(chains):
        fail(f"scan_in and scan_out must have one bit for each of the {len(chains)} chains")
    clocks = {element.clock for chain in chains for element in chain.elements}
    missing = [clock for clock in clocks if clock not in ports]
    if missing:
        fail(f"clock ports {missing} not in {args.top}")

    models, defined = cell_models(args.work, cells)
    lefs = args.lef + glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))
    stubs = macro_stubs(args.work, cells - defined, lefs)

    longest = max(chain.flops for chain in chains)
    cycles = longest + PATTERN_BITS
    generator = random.Random(7)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    bench = testbench(args.work, args.top, ports, chains, clocks, cycles, patterns)

    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench,
                                 args.netlist, stubs] + models, stdout=log, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        fail(f"iverilog failed, see {compile_log}")
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    with open(os.path.join(args.work, "simulation.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if "END" not in run.stdout.split():
        fail("simulation ended early, see simulation.log")

    # Output streams and final flop states
    outputs = {}
    states = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if words and words[0] == "O":
            bits = words[2]
            outputs[int(words[1])] = [bits[len(bits) - 1 - i] for i in range(len(chains))]
        elif words and words[0] == "S":
            states[(int(words[1]), int(words[2]))] = words[3]

    failures = 0
    lengths = []
    for chain in chains:
        i = chain.index
        stream = [outputs[t][i] for t in range(cycles)]
        inverted = (chain.flops + (chain.output == "inverter")) % 2
        expected = [str(bit ^ inverted) for bit in patterns[i]]
        measured = None
        for lag in range(cycles - PATTERN_BITS + 1):
            if all(stream[t] == expected[t - lag] for t in range(lag, cycles)):
                measured = lag
                break
        flop_index = 0
        wrong_states = 0
        for element in chain.elements:
            if element.kind != "flop":
                continue
            state = patterns[i][cycles - 1 - flop_index] ^ element.polarity
            if states.get((i, flop_index)) != str(1 - state):
                wrong_states += 1
            flop_index += 1
        if measured is None:
            print(f"chain {i}  {chain.flops} flops  scan_out does not reproduce scan_in  FAIL")
            failures += 1
        elif measured != chain.flops:
            print(f"chain {i}  {chain.flops} flops  shifts in {measured} cycles  FAIL")
            failures += 1
        elif wrong_states:
            print(f"chain {i}  {chain.flops} flops  {wrong_states} flops hold the wrong bit  FAIL")
            failures += 1
        else:
            print(f"chain {i}  {chain.flops} flops  {chain.lockups} lockups  shift ok")
        lengths.append(measured if measured is not None else chain.flops)

    spread = max(lengths) - min(lengths)
    print(f"scan_chain_length_min {min(lengths)}")
    print(f"scan_chain_length_max {max(lengths)}")
    if spread > 1:
        print(f"chains differ by {spread} flops, more than one  FAIL")
        failures += 1
    if sum(chain.flops for chain in chains) != int(header["flops"]):
        print("chain lengths do not add up to the flop count  FAIL")
        failures += 1
    if failures:
        fail(f"{failures} problems in {len(chains)} chains")
    print(f"scan_shift: PASS {len(chains)} chains, {sum(lengths)} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
