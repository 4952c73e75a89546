import argparse
import re
import subprocess
import sys
from collections import defaultdict


# LIBRARY PINS
def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# FLAT NETLIST
# A flat netlist written by Yosys: one module, scalar and bus wires, cell instances with named pins, and
# assigns that join nets. Every net is kept as single bits, named NAME or NAME[INDEX].
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[{}(),.;=:]")


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.parent = {}
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if tokens:
                self.read_statement(tokens)

    def read_statement(self, tokens):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            msb, lsb = 0, 0
            bus = False
            if rest and rest[0].startswith("["):
                msb, lsb = [int(value) for value in rest[0][1:-1].split(":")]
                bus = True
                rest = rest[1:]
            for name in rest:
                if name == ",":
                    continue
                name = unescape(name)
                self.widths[name] = (msb, lsb) if bus else None
                if head != "wire":
                    self.ports[name] = head
        elif head == "assign":
            equal = tokens.index("=")
            left = self.bits(tokens[1:equal])
            right = self.bits(tokens[equal + 1:])
            for a, b in zip(left, right):
                self.join(a, b)
        elif head in ("module", "endmodule"):
            return
        elif len(tokens) > 2 and tokens[2] == "(":
            master = unescape(tokens[0])
            name = unescape(tokens[1])
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth = 0
                    end = position + 2
                    while True:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = self.bits(tokens[position + 3:end])
                    position = end + 1
                else:
                    position += 1
            self.cells[name] = (master, pins)

    def bits(self, tokens):
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:], base)
                result.extend(f"const{(number >> bit) & 1}" for bit in reversed(range(int(width))))
                position += 1
                continue
            name = unescape(token)
            select = None
            if position + 1 < len(tokens) and tokens[position + 1].startswith("["):
                select = [int(value) for value in tokens[position + 1][1:-1].split(":")]
                position += 1
            position += 1
            span = self.widths.get(name)
            if select is None:
                if span is None:
                    result.append(name)
                else:
                    result.extend(f"{name}[{index}]" for index in indices(*span))
            elif len(select) == 1:
                result.append(f"{name}[{select[0]}]")
            else:
                result.extend(f"{name}[{index}]" for index in indices(*select))
        return result

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # A port or a constant names the joined net, so leaves keep their outside names.
            if b in self.ports or b.split("[")[0] in self.ports or b.startswith("const"):
                a, b = b, a
            self.parent[b] = a


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def indices(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# CONNECTIVITY
# Each bit of a cell pin is named PIN or PIN[INDEX], as the LEF names the pins of a bus.
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.pins = defaultdict(list)
        self.masters = {}
        for name, (master, pins) in netlist.cells.items():
            self.masters[name] = master
            library = directions.get(master)
            if library is None:
                sys.exit(f"eco_cones: no LEF for {master} ({name})")
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                for bit_pin, net in zip(names, bits):
                    net = netlist.find(net)
                    direction = library.get(bit_pin)
                    if direction is None:
                        sys.exit(f"eco_cones: {master} has no pin {bit_pin}")
                    self.pins[name].append((bit_pin, net, direction))
                    if direction == "OUTPUT":
                        self.driver[net] = (name, bit_pin)
        self.input_ports = set()
        for name, kind in netlist.ports.items():
            if kind != "input":
                continue
            span = netlist.widths.get(name)
            bits = [name] if span is None else [f"{name}[{index}]" for index in indices(*span)]
            self.input_ports.update(netlist.find(bit) for bit in bits)

    def pin_net(self, cell, pin):
        for name, net, direction in self.pins[cell]:
            if name == pin:
                return net
        return None


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_boundary(master):
    return is_register(master) or master.startswith(("ICG", "fake"))


# CONES
# The fan-in of a net back to register outputs, input ports and macro or clock gate outputs.
def leaves_of(graph, net):
    seen = set()
    leaves = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in graph.input_ports:
            leaves.add(net)
            continue
        if net not in graph.driver:
            continue
        cell, pin = graph.driver[net]
        if is_boundary(graph.masters[cell]):
            leaves.add(f"{cell}/{pin}")
            continue
        for name, input_net, direction in graph.pins[cell]:
            if direction == "INPUT":
                stack.append(input_net)
    return leaves


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def new_name(name):
    path, _, local = name.rpartition("/")
    local = "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", local).strip("_")
    return f"{path}/{local}" if path else local


def main():
    parser = argparse.ArgumentParser(description="Registers changed by the patch and the cones that the ECO copies.")
    parser.add_argument("--miter", required=True, help="miter of the cut netlists, one output for each point")
    parser.add_argument("--unmatched", required=True, help="points of one netlist alone")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--conflicts", type=int, default=100000, help="SAT conflict limit of each call")
    parser.add_argument("--gold", required=True, help="flat netlist of the frozen design")
    parser.add_argument("--gate", required=True, help="flat netlist of the patched design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True, help="changed registers with their reasons")
    parser.add_argument("--changes", required=True, help="cells and connections for the ECO")
    parser.add_argument("--max-cells", type=int, default=2000, help="largest cone that is still an ECO")
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    gold = Graph(Netlist(args.gold), directions)
    gate = Graph(Netlist(args.gate), directions)

    # PROOF
    # ABC sweeps the miter by simulation and SAT. A comparison output merged into constant 1 is proved, and
    # with no undecided SAT call every other one has a counterexample.
    swept = args.miter.replace(".blif", "_swept.blif")
    command = f"read_blif {args.miter}; strash; fraig -C {args.conflicts} -v; write_blif {swept}"
    result = subprocess.run([args.abc, "-c", command], capture_output=True, text=True)
    with open(args.miter.replace(".blif", "_abc.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    counts = re.search(r"Proof = (\d+)\. Counter-example = (\d+)\. Fail = (\d+)\.", result.stdout)
    if result.returncode != 0 or counts is None:
        sys.exit(f"eco_cones: ABC did not finish the proof ({args.abc} returned {result.returncode})")
    if int(counts.group(3)):
        sys.exit(f"eco_cones: {counts.group(3)} SAT calls were undecided at {args.conflicts} conflicts")
    outputs, constants = read_swept(swept)
    points = [name[4:] for name in outputs if name.startswith("cmp_")]
    differs = [name[4:] for name in outputs if name.startswith("cmp_") and constants.get(name) != 1]
    compared = len(points)
    if not compared:
        sys.exit(f"eco_cones: {swept} holds no compared point")

    only_gold, only_gate = [], []
    with open(args.unmatched) as stream:
        for line in stream:
            kind, _, port = line.rstrip("\n").partition("\t")
            (only_gold if kind == "only_gold" else only_gate).append(port)

    added = sorted({port.rsplit(".", 1)[0] for port in only_gate if is_register_port(gate, port)})
    removed = sorted({port.rsplit(".", 1)[0] for port in only_gold if is_register_port(gold, port)})
    unmatched = [port for port in only_gold + only_gate
                 if not is_register_port(gold, port) and not is_register_port(gate, port)]
    changed = {}
    other = []
    for point in differs:
        cell, _, pin = point.rpartition(".")
        if cell in gate.masters and is_register(gate.masters[cell]):
            changed.setdefault(cell, []).append(pin)
        else:
            other.append(point)
    if unmatched or other:
        sys.exit("eco_cones: points other than registers differ: " + " ".join(unmatched + other))
    for cell, pins in changed.items():
        if pins != ["D"]:
            sys.exit(f"eco_cones: {cell} differs at {' '.join(pins)}; only a changed D input is handled")

    # CONE COPY
    # The cones of every changed and added register, down to the leaves, are copied as they stand.
    targets = sorted(changed) + added
    copied = set()
    leaves = set()
    stack = [gate.pin_net(cell, "D") for cell in targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in gate.input_ports or net not in gate.driver:
            leaves.add(net)
            continue
        cell, pin = gate.driver[net]
        if is_boundary(gate.masters[cell]):
            leaves.add(net)
            continue
        copied.add(cell)
        for name, input_net, direction in gate.pins[cell]:
            if direction == "INPUT":
                stack.append(input_net)
    if len(copied) + len(added) > args.max_cells:
        sys.exit(f"eco_cones: {len(copied)} gates and {len(added)} flops exceed the ECO limit of {args.max_cells} cells")

    # NET TOKENS
    # A leaf is found in the database by the register, macro pin or port that drives it. Every other net is new.
    added_set = set(added)

    def token(net):
        if net in gate.input_ports:
            return f"port\t{net}"
        cell, pin = gate.driver.get(net, (None, None))
        if cell is None:
            sys.exit(f"eco_cones: net {net} has no driver")
        if cell in added_set or cell in copied:
            return f"new\t{new_name(net)}"
        return f"pin\t{db_name(cell)}\t{pin}"

    lines = []
    for cell in sorted(copied):
        lines.append(f"cell\t{new_name(cell)}\t{gate.masters[cell]}")
    for cell in added:
        lines.append(f"flop\t{db_name(cell)}\t{gate.masters[cell]}")
    for cell in sorted(copied):
        for name, net, direction in gate.pins[cell]:
            lines.append(f"connect\t{new_name(cell)}\t{name}\t{token(net)}")
    for cell in added:
        for name, net, direction in gate.pins[cell]:
            if name in ("D", "QN"):
                lines.append(f"connect\t{db_name(cell)}\t{name}\t{token(net)}")
    for cell in sorted(changed):
        lines.append(f"connect\t{db_name(cell)}\tD\t{token(gate.pin_net(cell, 'D'))}")

    # CLOCKS
    # A new flop takes the clock of the registers that share its clock net in the patched netlist.
    by_clock = defaultdict(list)
    for cell, master in gate.masters.items():
        if is_register(master) and cell not in added_set:
            by_clock[gate.pin_net(cell, "CLK")].append(cell)
    for cell in added:
        neighbours = by_clock.get(gate.pin_net(cell, "CLK"), [])
        if not neighbours:
            sys.exit(f"eco_cones: no register shares the clock of {cell}")
        lines.append("\t".join(["clock", db_name(cell)] + [db_name(name) for name in sorted(neighbours)]))

    with open(args.changes, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # REPORT
    def support(graph, cell):
        return {describe(graph, leaf) for leaf in leaves_of(graph, graph.pin_net(cell, "D"))}

    rows = []
    for cell in sorted(changed):
        new_support = support(gate, cell)
        old_support = support(gold, cell)
        gained = sorted(new_support - old_support)
        lost = sorted(old_support - new_support)
        reason = "next state differs (an input found by the sweep tells the two apart)"
        if gained:
            reason += "; now reads " + ", ".join(compress(gained))
        if lost:
            reason += "; no longer reads " + ", ".join(compress(lost))
        rows.append((cell, "changed", reason))
    for cell in added:
        rows.append((cell, "added", "only in the patched netlist; reads " + ", ".join(compress(sorted(support(gate, cell))))))
    for cell in removed:
        rows.append((cell, "removed", "only in release 1.0's netlist"))

    with open(args.report, "w") as stream:
        stream.write(f"points compared\t{compared}\n")
        stream.write(f"points differing\t{len(differs)}\n")
        stream.write(f"registers changed\t{len(changed)}\n")
        stream.write(f"registers added\t{len(added)}\n")
        stream.write(f"registers removed\t{len(removed)}\n")
        stream.write(f"gates copied\t{len(copied)}\n")
        stream.write(f"cone leaves\t{len(leaves)}\n\n")
        stream.write("register\tchange\treason\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"eco_cones: {len(changed)} changed, {len(added)} added and {len(removed)} removed registers, "
          f"{len(copied)} gates to copy")


# Outputs of the swept miter that ABC tied to a constant, through buffers and inverters.
def read_swept(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    outputs = []
    nodes = {}
    current = None
    for line in text.split("\n"):
        words = line.split()
        if line.startswith(".outputs"):
            outputs.extend(words[1:])
            current = None
        elif line.startswith(".names"):
            current = words[-1]
            nodes[current] = (words[1:-1], [])
        elif line.startswith("."):
            current = None
        elif current is not None and words:
            nodes[current][1].append(words)

    def constant(name, depth=0):
        inputs, rows = nodes.get(name, (None, None))
        if inputs is None or depth > 100:
            return None
        if not inputs:
            return 1 if rows == [["1"]] else 0
        if len(inputs) == 1 and len(rows) == 1:
            value = constant(inputs[0], depth + 1)
            if value is None:
                return None
            return value if rows[0] == ["1", "1"] else 1 - value
        return None

    return outputs, {name: constant(name) for name in outputs}


def is_register_port(graph, port):
    cell = port.rsplit(".", 1)[0]
    return cell in graph.masters and is_register(graph.masters[cell])


# Leaves are named by their register, with the _reg suffix and the pin left out.
def describe(graph, leaf):
    if "/" in leaf and leaf.rsplit("/", 1)[0] in graph.masters:
        cell = leaf.rsplit("/", 1)[0]
        return cell[:-4] if cell.endswith("_reg") else cell
    return leaf


# Bits of one bus are listed as NAME[HIGH:LOW] where they run without a gap.
def compress(names):
    groups = defaultdict(list)
    plain = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            plain.append(name)
    result = list(plain)
    for base, values in groups.items():
        values.sort()
        start = previous = values[0]
        for value in values[1:] + [None]:
            if value is not None and value == previous + 1:
                previous = value
                continue
            result.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if value is not None:
                start = previous = value
    return sorted(result)


if __name__ == "__main__":
    main()
