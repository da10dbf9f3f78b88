"""Gate netlist reading and scan chain tracing"""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# Single-input cells a chain may pass through: non-inverting on X, inverting on Y
BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        """Bits of a declared net or port, highest first, as the netlist orders a bus"""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 4])
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def reference(self, module):
        """One expression as a list of bit names, highest first"""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.reference(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [f"1'b{digits[0].lower()}"] * int(width)
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def read_netlist(path):
    """All modules of a structural netlist, by name"""
    with open(path) as stream:
        reader = Reader(stream.read(), path)
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(plain(reader.take()))
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                token = reader.take()
                if token != ",":
                    module.ports.append(plain(token))
            reader.take(")")
        reader.take(";")
        while True:
            token = reader.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = None
                if reader.peek() == "[":
                    reader.take("[")
                    high = reader.number()
                    reader.take(":")
                    low = reader.number()
                    reader.take("]")
                    span = (high, low)
                while True:
                    name = plain(reader.take())
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if reader.take() == ";":
                        break
            elif token == "assign":
                target = reader.reference(module)
                reader.take("=")
                source = reader.reference(module)
                reader.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)}")
                module.assigns += list(zip(target, source))
            elif token == "(" or token in ("always", "initial", "reg", "parameter", "localparam", "specify"):
                raise NetlistError(f"{path}: '{token}' in {module.name} is not a gate netlist")
            else:
                instance = Instance(plain(token), "")
                if reader.peek() == "#":
                    raise NetlistError(f"{path}: parameters on a {instance.cell} cell")
                instance.name = plain(reader.take())
                reader.take("(")
                while reader.peek() != ")":
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    reader.take(".")
                    pin = plain(reader.take())
                    reader.take("(")
                    bits = [] if reader.peek() == ")" else reader.reference(module)
                    reader.take(")")
                    instance.pins[pin] = bits
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
        modules[module.name] = module
    return modules


def is_scan_cell(instance):
    return "SCD" in instance.pins and "SCE" in instance.pins


def scan_cell_count(module):
    return sum(1 for instance in module.instances if is_scan_cell(instance))


def bit(bits, index):
    """Bit INDEX of a bus connection given highest first"""
    return bits[len(bits) - 1 - index]


@dataclass
class Chain:
    index: int
    length: int = 0
    cells: list = field(default_factory=list)
    inverted: bool = False
    error: str = ""


def trace_chains(module, chains, sub_lengths=None, sub_cell="corner_strip", input_port="scan_in",
                 output_port="scan_out"):
    """Follow each chain from its scan input to its scan output.

    A partition on the way adds the length of its own chain, from sub_lengths by chain index.
    """
    sub_lengths = sub_lengths or {}
    loads = {}
    drives = {}

    # Index the loads that a chain may pass through
    def load(net, entry):
        loads.setdefault(net, []).append(entry)

    for instance in module.instances:
        pins = instance.pins
        if is_scan_cell(instance):
            if pins["SCD"]:
                load(pins["SCD"][0], ("cell", instance, None))
            if pins.get("Q"):
                drives[("cell", instance.name)] = (pins["Q"][0], False)
        elif BUFFERS.match(instance.cell) or INVERTERS.match(instance.cell):
            output = pins.get("X") or pins.get("Y")
            if pins.get("A") and output:
                load(pins["A"][0], ("gate", instance, None))
                drives[("gate", instance.name)] = (output[0], bool(INVERTERS.match(instance.cell)))
        elif instance.cell == sub_cell:
            inputs = pins.get(input_port, [])
            outputs = pins.get(output_port, [])
            for index in range(len(inputs)):
                load(bit(inputs, index), ("sub", instance, index))
                drives[("sub", instance.name, index)] = (bit(outputs, index), False)
    for target, source in module.assigns:
        load(source, ("assign", target, None))
    for name in module.bits(output_port):
        load(name, ("port", name, None))

    # Chain ends reachable from a net through buffers, inverters and assigns
    def ends(net, inverted, seen):
        found = []
        for kind, item, index in loads.get(net, []):
            if kind == "gate":
                output, inverting = drives[("gate", item.name)]
                if output not in seen:
                    seen.add(output)
                    found += ends(output, inverted ^ inverting, seen)
            elif kind == "assign":
                if item not in seen:
                    seen.add(item)
                    found += ends(item, inverted, seen)
            else:
                found.append((kind, item, index, inverted))
        return found

    results = []
    for index in range(chains):
        chain = Chain(index)
        net = f"{input_port}[{index}]"
        inverted = False
        visited = set()
        while True:
            found = ends(net, inverted, {net})
            where = chain.cells[-1] if chain.cells else net
            if not found:
                chain.error = f"breaks after {where}: its output reaches no scan cell or scan output"
                break
            if len(found) > 1:
                names = ", ".join(str(item.name if hasattr(item, "name") else item) for _, item, _, _ in found[:3])
                chain.error = f"forks after {where} into {names}"
                break
            kind, item, sub_index, inverted = found[0]
            if kind == "port":
                if item != f"{output_port}[{index}]":
                    chain.error = f"ends on {item}"
                chain.inverted = inverted
                break
            if kind == "cell":
                if item.name in visited:
                    chain.error = f"loops at {item.name}"
                    break
                visited.add(item.name)
                chain.cells.append(item.name)
                chain.length += 1
                net, _ = drives[("cell", item.name)]
            else:
                if sub_index not in sub_lengths:
                    chain.error = f"passes {item.name} on its chain {sub_index}, whose length is unknown"
                    break
                chain.cells.append(f"{item.name}/{sub_index}")
                chain.length += sub_lengths[sub_index]
                net, _ = drives[("sub", item.name, sub_index)]
        results.append(chain)
    return results
