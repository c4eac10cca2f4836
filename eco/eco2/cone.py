#!/usr/bin/env python3
# ============================================================================
# cone.py  Changed logic cones of ECO 2
# ============================================================================
"""Changed cones between two synthesis netlists, copied into a database.

usage: cone.py patch BEFORE.v AFTER.v DATABASE.v PATCH REPORT LIB...
       cone.py depth DATABASE.v REPORT LIB...

Nets are compared by their values over random vectors, from the outputs of
registers, clock gates, latches and macros and from the input ports, which
the netlists and the database name alike. Sign-off's equivalence check
proves what the vectors only suggest.
"""
import gzip
import hashlib
import re
import sys

VECTORS = 16384
MASK = (1 << VECTORS) - 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clocks = set()
        self.sequential = False


def compile_function(text, pins):
    """Liberty function to Python source over signature integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            take()
            value = inner
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            if token not in pins:
                raise ValueError(f"pin {token} unknown in {text}")
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    source = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return eval(f"lambda v: {source}", {"MASK": MASK})


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            name = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if name in cells:
                continue
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if direction:
                    cell.direction[pin.group(2)] = direction.group(1)
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    cell.clocks.add(pin.group(2))
                function = re.search(r"(?<![_A-Za-z])function\s*:\s*\"([^\"]*)\"", pin_body)
                if function and direction and direction.group(1) == "output":
                    cell.function[pin.group(2)] = function.group(1)
            cells[name] = cell
    for cell in cells.values():
        inputs = [pin for pin, direction in cell.direction.items() if direction == "input"]
        cell.compiled = {}
        if not cell.sequential:
            for pin, function in cell.function.items():
                cell.compiled[pin] = compile_function(function, inputs)
    return cells


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def name_of(token):
        """Names as the database spells them: an escaped identifier keeps
        its hierarchy separators and brackets escaped."""
        if token.startswith("\\"):
            return re.sub(r"([/\[\]])", r"\\\1", token[1:])
        return token

    def expression():
        """Bits of a connection, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                result.extend(expression())
            position += 1
            return result
        if token == ")":
            return []
        match = re.match(r"(\d+)'([bhdoBHDO])([0-9a-fA-F_]+)", token)
        if match:
            position += 1
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            return ["1'b1" if value >> index & 1 else "1'b0" for index in range(width - 1, -1, -1)]
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                return bits(name, (high, low))
            position += 3
            return [f"{name}[{high}]"]
        return bits(name, netlist.widths.get(name))

    while position < len(tokens):
        token = tokens[position]
        if token in ("module",):
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_of(tokens[position])
                    netlist.widths[name] = width
                    if token != "wire":
                        for bit in bits(name, width):
                            netlist.ports[bit] = token
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif token == "endmodule":
            position += 1
        else:
            master = token
            instance = name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                connected = expression()
                position += 1
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for index, net in enumerate(connected):
                        pins[f"{pin}[{len(connected) - 1 - index}]"] = net
            position += 2
            netlist.instances[instance] = (master, pins)
    return netlist


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def random_word(key):
    digest = hashlib.shake_256(key.encode()).digest(VECTORS // 8)
    return int.from_bytes(digest, "little")


def base_pin(pin):
    return pin.split("[", 1)[0]


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.endpoints = {}
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit(f"cone.py: no Liberty for {master} ({instance})")
            for pin, net in pins.items():
                direction = cell.direction.get(base_pin(pin))
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                    if cell.sequential or not cell.compiled:
                        if base_pin(pin) not in cell.clocks:
                            self.endpoints[f"{instance}/{pin}"] = net
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.endpoints[port] = port
        self.value = {}

    def start(self, instance, pin):
        return random_word(f"{instance}/{pin}")

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current == "1'b0":
                self.value[current] = 0
            elif current == "1'b1":
                self.value[current] = MASK
            elif current in self.netlist.aliases:
                source = self.netlist.aliases[current]
                if source not in self.value:
                    stack.append(source)
                    continue
                self.value[current] = self.value[source]
            elif current in self.driver:
                instance, pin = self.driver[current]
                master, pins = self.netlist.instances[instance]
                cell = self.cells[master]
                if cell.sequential or pin not in cell.compiled:
                    self.value[current] = self.start(instance, pin)
                else:
                    inputs = {name: net for name, net in pins.items() if cell.direction.get(name) == "input"}
                    waiting = [net for net in inputs.values() if net not in self.value]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    self.value[current] = cell.compiled[pin]({name: self.value[net] for name, net in inputs.items()})
            elif self.netlist.ports.get(current) == "input":
                self.value[current] = random_word(current)
            else:
                self.value[current] = random_word("undriven " + current)
            stack.pop()
        return self.value[net]

    def cell_of(self, net):
        if net in self.driver:
            instance, pin = self.driver[net]
            master = self.netlist.instances[instance][0]
            return instance, pin, self.cells[master]
        return None, None, None


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def is_buffer(cell):
    return cell is not None and list(cell.function.values()) in (["A"],)


def database_table(design):
    """Database nets by signature, a net driven by a non-buffer first."""
    table = {}
    for net in list(design.driver) + [port for port, direction in design.netlist.ports.items() if direction == "input"]:
        instance, pin, cell = design.cell_of(net)
        rank = (1 if is_buffer(cell) else 0, len(net), net)
        table.setdefault(design.signature(net), []).append((rank, net))
    return {key: [net for _, net in sorted(nets)] for key, nets in table.items()}


def tie_net(design, value):
    for net, (instance, pin) in sorted(design.driver.items()):
        cell = design.cells[design.netlist.instances[instance][0]]
        if cell.function.get(pin) == ("1" if value else "0"):
            return net
    return None


def split_endpoint(endpoint):
    """Instance and pin of an endpoint; a port has no instance."""
    match = re.match(r"(.*[^\\])/([^/]+)$", endpoint)
    return (match.group(1), match.group(2)) if match else ("", endpoint)


def make_patch(before, after, database, patch_path, report_path):
    changed = []
    for endpoint, net in sorted(after.endpoints.items()):
        if endpoint not in before.endpoints:
            raise SystemExit(f"cone.py: endpoint {endpoint} is new; no register or macro pin may be added")
        if after.signature(net) != before.signature(before.endpoints[endpoint]):
            changed.append(endpoint)
    missing = sorted(set(before.endpoints) - set(after.endpoints))
    if missing:
        raise SystemExit(f"cone.py: endpoints removed: {missing[:10]}")
    if not changed:
        raise SystemExit("cone.py: no endpoint changed")
    for endpoint in changed:
        if endpoint not in database.endpoints:
            raise SystemExit(f"cone.py: changed endpoint {endpoint} is not in the database")

    table = database_table(database)
    mapped = {}
    cells = []
    boundary = {}
    counter = 0

    def copy(net):
        nonlocal counter
        if net in mapped:
            return mapped[net]
        if net in after.netlist.aliases:
            return copy(after.netlist.aliases[net])
        value = after.signature(net)
        instance, pin, cell = after.cell_of(net)
        constant = value in (0, MASK)
        if constant and (net in ("1'b0", "1'b1") or (cell is not None and cell.function.get(pin) in ("0", "1"))):
            found = tie_net(database, value == MASK)
            if found is None:
                raise SystemExit("cone.py: no tie cell in the database")
            mapped[net] = found
            boundary[net] = found
            return found
        if value in table and not constant:
            mapped[net] = table[value][0]
            boundary[net] = table[value][0]
            return mapped[net]
        if cell is None or cell.sequential or not cell.compiled:
            raise SystemExit(f"cone.py: {net} of the new netlist has no match in the database")
        counter += 1
        name = f"eco2_{counter}"
        new_net = f"eco2_net_{counter}"
        mapped[net] = new_net
        master, pins = after.netlist.instances[instance]
        connections = []
        for pin_name, pin_net in sorted(pins.items()):
            direction = cell.direction.get(pin_name)
            if direction == "input":
                connections.append((pin_name, copy(pin_net)))
            elif pin_name == pin:
                connections.append((pin_name, new_net))
        cells.append((name, master, instance, connections))
        return new_net

    roots = {endpoint: copy(after.endpoints[endpoint]) for endpoint in changed}

    with open(patch_path, "w") as stream:
        for name, master, origin, connections in cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in connections)
            stream.write(f"cell {name} {master} {pins}\n")
        for endpoint, net in roots.items():
            instance, pin = split_endpoint(endpoint)
            stream.write(f"endpoint {{{instance}}} {{{pin}}} {{{net}}}\n")

    with open(report_path, "w") as stream:
        stream.write(f"Changed endpoints: {len(changed)}\n")
        for endpoint in changed:
            stream.write(f"  {endpoint} <- {roots[endpoint]}\n")
        stream.write(f"\nCone copied: {len(cells)} cells\n")
        for name, master, origin, connections in cells:
            pins = ", ".join(f"{pin} {net}" for pin, net in connections)
            stream.write(f"  {name:10} {master:26} from {origin}: {pins}\n")
        stream.write(f"\nDatabase nets reused at the cone's inputs: {len(set(boundary.values()))}\n")
        for net, found in sorted(boundary.items()):
            stream.write(f"  {net} -> {found}\n")


# ----------------------------------------------------------------------------
# Logic depth through promote
# ----------------------------------------------------------------------------
def register(design, prefix):
    """The instance of a Verilog name, or of a prefix that ends in $."""
    escaped = re.sub(r"([/\[\]])", r"\\\1", prefix)
    for instance in design.netlist.instances:
        if instance == escaped or (escaped.endswith("$") and instance.startswith(escaped)):
            return instance
    raise SystemExit(f"cone.py: no instance named {prefix}")


def promote_signature(design):
    """The state mux takes epoch_count on a promotion and command_state on a
    ring write, so bits 31:0 of its output tell the select wherever the two
    differ."""
    state = register(design, "watch/state_memory.g_64x64.macro")
    known = 0
    select = 0
    for bit in range(32):
        epoch = MASK ^ design.signature(design.netlist.instances[register(design, f"epoch/epoch_count[{bit}]$")][1]["QN"])
        command = MASK ^ design.signature(design.netlist.instances[register(design, f"watch/command_state[{bit}]$")][1]["QN"])
        data = design.signature(design.endpoints[f"{state}/wdata_in[{bit}]"])
        differ = epoch ^ command
        known |= differ
        select |= differ & ~(data ^ epoch)
    if known != MASK:
        raise SystemExit("cone.py: the promote select is not determined by the state mux")
    return select & MASK, state


def depth_report(design, report_path):
    select, state = promote_signature(design)
    for net in list(design.driver):
        design.signature(net)
    promote = {net for net, value in design.value.items() if value == select}
    inverted = {net for net, value in design.value.items() if value == MASK ^ select}

    level = {}
    through = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            if current in design.netlist.aliases:
                source = design.netlist.aliases[current]
                if source not in level:
                    stack.append(source)
                    continue
                level[current] = level[source]
                through[current] = through[source]
            else:
                instance, pin, cell = design.cell_of(current)
                if cell is None or cell.sequential or pin not in cell.compiled:
                    level[current] = 0
                    through[current] = None
                else:
                    inputs = [pin_net for name, pin_net in design.netlist.instances[instance][1].items()
                              if cell.direction.get(name) == "input"]
                    waiting = [pin_net for pin_net in inputs if pin_net not in level]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    level[current] = 1 + max((level[pin_net] for pin_net in inputs), default=0)
                    reached = [through[pin_net] for pin_net in inputs if through[pin_net] is not None]
                    through[current] = 1 + max(reached) if reached else None
            if current in promote or current in inverted:
                through[current] = level[current]
            stack.pop()

    for net in design.value:
        visit(net)

    def deepest(endpoints):
        values = [through.get(design.endpoints[endpoint]) for endpoint in endpoints]
        values = [value for value in values if value is not None]
        return max(values) if values else None

    state_pins = sorted(endpoint for endpoint in design.endpoints if endpoint.startswith(f"{state}/wdata_in["))
    forwarding = sorted(endpoint for endpoint in design.endpoints
                        if re.match(r"watch\\/newer_state\\\[\d+\\\]\$.*/D$", endpoint))
    with open(report_path, "w") as stream:
        stream.write(f"promote nets: {len(promote)} ({', '.join(sorted(promote)[:6])})\n")
        stream.write(f"inverted promote nets: {len(inverted)} ({', '.join(sorted(inverted)[:6])})\n")
        stream.write(f"cells up to promote: {max(level[net] for net in promote)}\n")
        stream.write(f"cells through promote to the state write data: {deepest(state_pins)}\n")
        stream.write(f"cells through promote to state write data bit 49: {deepest([f'{state}/wdata_in[49]'])}\n")
        stream.write(f"cells through promote to newer_state: {deepest(forwarding)}\n")
        stream.write(f"cells through promote to any endpoint: {deepest(design.endpoints)}\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    sys.setrecursionlimit(100000)
    if len(sys.argv) >= 7 and sys.argv[1] == "patch":
        before_path, after_path, database_path, patch_path, report_path = sys.argv[2:7]
        cells = read_liberty(sys.argv[7:])
        before = Design(read_netlist(before_path), cells)
        after = Design(read_netlist(after_path), cells)
        database = Design(read_netlist(database_path), cells)
        make_patch(before, after, database, patch_path, report_path)
    elif len(sys.argv) >= 4 and sys.argv[1] == "depth":
        cells = read_liberty(sys.argv[4:])
        depth_report(Design(read_netlist(sys.argv[2]), cells), sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
