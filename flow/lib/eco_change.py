#!/usr/bin/env python3
"""Functional ECO change list"""

import argparse
import hashlib
import random
import re
import sys

sys.setrecursionlimit(200000)

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")


def fail(text):
    print(f"eco_change: {text}", file=sys.stderr)
    sys.exit(1)


def say(text):
    print(f"eco_change: {text}")


# Read each library cell's output pins and whether it stores state
def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                name = found.group(1)
                cells[name] = {"outputs": set(), "state": False, "functions": {}}
                continue
            if name is None:
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            if re.match(r'\s*direction\s*:\s*"?output"?', line) and pin:
                cells[name]["outputs"].add(pin)
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and pin:
                cells[name]["functions"][pin] = found.group(1)
            if re.match(r"\s*(ff|latch)\s*\(", line) or "clock_gating_integrated_cell" in line:
                cells[name]["state"] = True
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


# Read a flat netlist: ports, and each instance's master and pin connections, bus pins split into bits
def read_netlist(path):
    ports = {}
    instances = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        declaration = PORT_DECLARATION.match(line)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            index += 1
            continue
        if line.strip().startswith("assign"):
            fail(f"{path}: assign statements are not read: {line.strip()}")
        start = INSTANCE.match(line)
        if start and start.group(1) not in ("module", "input", "output", "wire"):
            master = start.group(1)
            name = net_name(start.group(2))
            pins = {}
            index += 1
            while not lines[index].strip().startswith(");"):
                connection = CONNECTION.match(lines[index])
                if not connection:
                    fail(f"{path}:{index + 1}: unread line: {lines[index].strip()}")
                pin, value = connection.groups()
                value = value.strip()
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in value.strip("{} ").split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                elif value:
                    pins[pin] = net_name(value)
                index += 1
            instances[name] = (master, pins)
        index += 1
    return ports, instances


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = self.outputs_of(master)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}
        self.signatures = {}

    def outputs_of(self, master):
        if master not in self.cells:
            fail(f"no Liberty cell {master}")
        return self.cells[master]["outputs"]

    def is_leaf_cell(self, name):
        master = self.instances[name][0]
        return not master.startswith("sg13g2_") or self.cells[master]["state"]

    def is_tie(self, name):
        return self.instances[name][0] in ("sg13g2_tiehi", "sg13g2_tielo")

    # Structure of a net's fan-in cone, up to registers, clock gates, macros and ports
    def cone_key(self, net):
        if net in self.memo:
            return self.memo[net]
        if net not in self.driver:
            key = ("port", net) if self.ports.get(net) == "input" else ("open",)
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if self.is_leaf_cell(name):
                key = ("leaf", name, pin)
            else:
                inputs = tuple((p, self.cone_key(n)) for p, n in sorted(pins.items()) if n != net)
                key = ("cell", master, inputs)
        key = hash(key)
        self.memo[net] = key
        return key

    # Values of a net over random patterns, the same for a leaf of the same name in either design
    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        if net not in self.driver:
            value = leaf_value(("port", net)) if self.ports.get(net) == "input" else 0
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if self.is_leaf_cell(name):
                value = leaf_value(("leaf", name, pin))
            else:
                function = self.cells[master]["functions"].get(pin)
                if function is None:
                    fail(f"no function for {master}/{pin}")
                inputs = {p: self.signature(n) for p, n in pins.items() if n != net}
                value = evaluate(function, inputs) & MASK
        self.signatures[net] = value
        return value

    def cone_cells(self, net, found):
        if net not in self.driver:
            return
        name, pin = self.driver[net]
        if self.is_leaf_cell(name) or name in found:
            return
        found.add(name)
        for p, n in self.instances[name][1].items():
            if n != net:
                self.cone_cells(n, found)

    # Inputs that a cone ends on: each leaf instance pin, data and clock pins apart
    def roots(self):
        items = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf_cell(name):
                continue
            outputs = self.outputs_of(master)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs or pin == "CLK":
                    continue
                items[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                items[("port", port)] = port
        return items


PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


FUNCTIONS = {}


def evaluate(function, inputs):
    if function not in FUNCTIONS:
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
        text = re.sub(r"(?<![\w'])([01])(?![\w'])", lambda m: "MASK" if m.group(1) == "1" else "0", text)
        FUNCTIONS[function] = compile(text, function, "eval")
    return eval(FUNCTIONS[function], {"MASK": MASK}, {"v": inputs})


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(args.old, cells)
    new = Design(args.new, cells)
    say(f"{args.old}: {len(old.instances)} instances; {args.new}: {len(new.instances)}")

    if set(old.ports) != set(new.ports):
        fail(f"the ports differ: {sorted(set(old.ports) ^ set(new.ports))[:10]}")

    # Find the inputs whose cones changed, and the leaf cells that are new
    old_roots = old.roots()
    new_roots = new.roots()
    new_leaves = sorted(n for n in new.instances if new.is_leaf_cell(n) and n not in old.instances)
    gone = sorted(n for n in old.instances if old.is_leaf_cell(n) and n not in new.instances)
    if gone:
        fail(f"registers, gates or macros of the start are gone: {gone[:10]}")
    for name in new_leaves:
        if new.instances[name][0].startswith(("corner_strip", "RM_", "event_readout")):
            fail(f"a new macro {name} can't be placed by this ECO")
    changed = []
    for root, net in sorted(new_roots.items()):
        if root[0] in new_leaves:
            changed.append(root)
        elif root not in old_roots:
            fail(f"{root} is new on an old cell")
        elif new.cone_key(net) != old.cone_key(old_roots[root]) and \
                new.signature(net) != old.signature(old_roots[root]):
            changed.append(root)

    # Copy every gate of the changed cones
    copied = set()
    for root in changed:
        new.cone_cells(new_roots[root], copied)
    copied |= set(new_leaves)

    # Name the nets: the copy's own, and the start's that it reads
    internal = {}
    leaves = {}
    for name in sorted(copied):
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if net in internal or net in leaves:
                continue
            driver = new.driver.get(net)
            if pin == "CLK" and name in new_leaves:
                if driver is None:
                    leaves[net] = ("clock_port", net)
                else:
                    leaves[net] = ("clock_gate", driver[0])
            elif driver is not None and driver[0] in copied:
                internal[net] = args.prefix + net
            elif driver is None:
                if new.ports.get(net) != "input":
                    fail(f"net {net} of {name} has no driver")
                leaves[net] = ("port", net)
            else:
                leaves[net] = ("pin", driver[0], driver[1])

    # Write the change as Tcl lists
    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/lib/eco_change.py from {args.old} and {args.new}; do not edit\n")
        out.write("set eco_cells {\n")
        for name in sorted(copied):
            master, pins = new.instances[name]
            kind = "register" if name in new_leaves and not master.endswith("lgcp_1") else (
                "gate" if name in new_leaves else "logic")
            cell_name = name if name in new_leaves else args.prefix + name
            connections = []
            for pin, net in sorted(pins.items()):
                connections.append(f"{pin} {tcl(internal.get(net, '@' + net))}")
            out.write(f"  {{{tcl(cell_name)} {master} {kind} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            out.write(f"  {{{tcl('@' + net)} {' '.join(tcl(part) for part in leaf)}}}\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for root in changed:
            if root[0] in new_leaves:
                continue
            net = new_roots[root]
            target = internal.get(net, "@" + net)
            out.write(f"  {{{tcl(root[0])} {tcl(root[1])} {tcl(target)}}}\n")
        out.write("}\n")

    counts = {kind: 0 for kind in ("register", "gate", "logic")}
    for name in copied:
        master = new.instances[name][0]
        counts["register" if name in new_leaves and not master.endswith("lgcp_1") else
               ("gate" if name in new_leaves else "logic")] += 1
    old_changed = [r for r in changed if r[0] not in new_leaves]
    say(f"{len(new_leaves)} new registers and gates ({counts['register']} registers, {counts['gate']} clock gates), "
        f"{counts['logic']} gates in their cones, {len(old_changed)} inputs of the start rewired: "
        + ", ".join(f"{a}/{b}" for a, b in old_changed[:40]))
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
