#!/usr/bin/env python3
"""Metal-only change on spare cells"""

import argparse
import fnmatch
import re
import sys

import eco_change
from eco_change import evaluate, leaf_value, read_liberty

sys.setrecursionlimit(200000)

# Random patterns; a decode of 12 pins is still hit about 16 times
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
eco_change.PATTERNS = PATTERNS
eco_change.MASK = MASK
SPARE_GATES = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_2", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_buf_4"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ]+|\d+|[()\[\]{},.;:=]")


def fail(text):
    print(f"spare_eco: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def say(text):
    print(f"spare_eco: {text}", flush=True)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


# Read a flat structural netlist: ports and each instance's master and bit-level pin connections
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}' at token {position}, found '{token}'")
        position += 1
        return token

    def bit_list():
        if tokens[position] == "{":
            take("{")
            bits = []
            while tokens[position] != "}":
                bits.extend(bit_list())
                if tokens[position] == ",":
                    take(",")
            take("}")
            return bits
        token = take()
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            value = token.split("'")[1][1:]
            if token.split("'")[1][0] != "b" or len(value) != width:
                fail(f"{path}: constant {token} is not read")
            return [f"@const{bit}" for bit in value]
        name = identifier(token)
        if tokens[position] == "[":
            take("[")
            high = int(take())
            low = high
            if tokens[position] == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    take("module")
    take()
    while take() != ";":
        pass
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            take()
            high = low = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
            while True:
                name = identifier(take())
                if keyword != "wire":
                    if high is None:
                        ports[name] = keyword
                    else:
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = keyword
                if take() == ";":
                    break
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not read")
        master = take()
        name = identifier(take())
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            bits = bit_list() if tokens[position] != ")" else []
            take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        instances[name] = (master, pins)
    return ports, instances


class Design:
    def __init__(self, path, cells, held, aliases=None):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.held = held
        self.aliases = aliases or {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                fail(f"{path}: no Liberty cell {master}")
            outputs = cells[master]["outputs"]
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def is_leaf(self, name):
        master = self.instances[name][0]
        return not master.startswith("sg13g2_") or self.cells[master]["state"]

    # Values of a net over random patterns; a leaf's value follows its name, or the name it stands for
    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net.startswith("@const"):
            result = MASK if net.endswith("1") else 0
        elif net not in self.driver:
            if self.ports.get(net) == "input":
                result = self.held.get(net, leaf_value(("port", net)))
            else:
                result = 0
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if self.is_leaf(name):
                result = leaf_value(("leaf", self.aliases.get(name, name), pin))
            else:
                function = self.cells[master]["functions"].get(pin)
                if function is None:
                    fail(f"no function for {master}/{pin}")
                inputs = {p: self.value(n) for p, n in pins.items() if n != net}
                result = evaluate(function, inputs) & MASK
        self.values[net] = result
        return result


# Read component places from a DEF, in database units
def read_places(path):
    places = {}
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            found = re.search(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                name = found.group(1).replace("\\", "")
                places[name] = (int(found.group(3)) / units, int(found.group(4)) / units)
    return places


# Read the layers that each routed net uses
def read_net_layers(path):
    layers = {}
    inside = False
    net = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        found = re.match(r"\s*-\s+(\S+)", line)
        if found:
            net = found.group(1).replace("\\", "")
            layers[net] = set()
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
            layers[net].add(match.group(1))
    return layers


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def tcl(text):
    return "{" + text + "}"


def verilog_name(net):
    return "\\" + net + " " if re.search(r"[^\w]", net) else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the routed netlist of the start")
    parser.add_argument("--old-def", required=True, help="the routed DEF of the start")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the patched sources")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--map", nargs=2, action="append", default=[], metavar=("NEW", "OLD"),
                        help="a register or clock gate of the patched design and the spare cell that builds it")
    parser.add_argument("--hold", nargs=2, action="append", default=[], metavar=("PORT", "VALUE"))
    parser.add_argument("--inserted", nargs="+", default=[], help="ports that layout added or rewired, such as scan")
    parser.add_argument("--upper", nargs="+", default=["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"])
    parser.add_argument("--stage", choices=["cones", "assign", "check"], required=True)
    parser.add_argument("--patch", required=True, help="the changed cones as a module, written or read")
    parser.add_argument("--cuts", required=True, help="the start's nets that the cones read, written or read")
    parser.add_argument("--mapped", help="the cones mapped onto the spare cells' masters")
    parser.add_argument("--out", help="the change for the layout, as Tcl")
    parser.add_argument("--report", help="the choices made")
    parser.add_argument("--reach", type=float, default=250.0, help="longest wire in um that a spare gate or tapped net drives unbuffered")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {port: (MASK if value == "1" else 0) for port, value in args.hold}
    mapping = dict(args.map)
    old = Design(args.old, cells, held, aliases={old_name: new_name for new_name, old_name in mapping.items()})
    new = Design(args.new, cells, held)
    say(f"{args.old}: {len(old.instances)} instances; {args.new}: {len(new.instances)}")
    for new_name, old_name in mapping.items():
        if new_name not in new.instances or old_name not in old.instances:
            fail(f"the pair {new_name} and {old_name} is not in the netlists")

    if args.stage == "check":
        places, layers = {}, {}
    else:
        places = read_places(args.old_def)
        layers = read_net_layers(args.old_def)

    def place_of(name):
        if name not in places:
            fail(f"{name} has no place in {args.old_def}")
        return places[name]

    if args.stage == "check":
        endpoints = changed_inputs(args, old, new, mapping)
        if endpoints:
            fail(f"{len(endpoints)} inputs still differ from the patched design: "
                 + ", ".join(f"{n}/{p}" for n, p, _ in endpoints[:20]))
        say(f"PASS, every register, clock gate, macro and output of {args.old} takes the patched design's value "
            f"over {PATTERNS} random patterns")
        return
    if args.stage == "cones":
        write_cones(args, old, new, mapping, place_of, layers)
    else:
        assign_spares(args, old, mapping, place_of, layers, cells)


# Find the inputs of registers, clock gates, macros and ports whose values differ between the designs
def changed_inputs(args, old, new, mapping):
    for port, direction in new.ports.items():
        if old.ports.get(port) != direction:
            fail(f"port {port} differs")

    endpoints = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_leaf(name):
            continue
        old_name = mapping.get(name, name)
        if old_name not in old.instances:
            fail(f"{name} of the patched design has no cell in the start")
        old_pins = old.instances[old_name][1]
        for pin, net in sorted(pins.items()):
            if pin.split("[")[0] in new.cells[master]["outputs"] or pin in ("CLK", "SCE", "SCD"):
                continue
            if pin not in old_pins:
                fail(f"{old_name} has no pin {pin}")
            if new.value(net) != old.value(old_pins[pin]):
                endpoints.append((old_name, pin, net))
    for port, direction in sorted(new.ports.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if direction == "output" and new.value(port) != old.value(port):
            fail(f"output {port} changes, which this change does not handle")
    for name in old.instances:
        if old.is_leaf(name) and not name.startswith("spare_") and name not in new.instances \
                and name not in mapping.values():
            if old.instances[name][0].startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_slgcp", "sg13g2_dll")):
                continue
            fail(f"{name} of the start is gone")
    return endpoints


# Find the changed inputs and their cones down to the start's nets
def write_cones(args, old, new, mapping, place_of, layers):
    endpoints = changed_inputs(args, old, new, mapping)
    if not endpoints:
        fail("nothing changed")
    say(f"{len(endpoints)} inputs change: " + ", ".join(f"{n}/{p}" for n, p, _ in endpoints))

    # Index the start's nets by value, leaving out constants and near-constants, which random patterns can't tell
    # apart from a wide decode
    index = {}
    for net in sorted(set(old.driver) | {p for p, d in old.ports.items() if d == "input"}):
        driver = old.driver.get(net)
        if driver and old.instances[driver[0]][0].startswith(("sg13g2_tie", "sg13g2_slgcp")):
            continue
        if driver and driver[0].startswith("spare_") and driver[0] not in mapping.values():
            continue
        value = old.value(net)
        ones = bin(value).count("1")
        if ones < PATTERNS // 64 or ones > PATTERNS - PATTERNS // 64:
            continue
        index.setdefault(value, []).append(net)

    # Walk a net of the patched design back to nets the start has; the gates found are its cost
    cuts = {}
    cones = {}

    def cone(net):
        if net in cones:
            return cones[net]
        found = set()
        stack = [net]
        seen = set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            value = new.value(item)
            if item != net or not fresh.get(net):
                hit = next(((inverted, key) for inverted, key in ((False, value), (True, value ^ MASK))
                            if key in index), None)
                if hit:
                    cuts[item] = hit[0]
                    continue
            driver = new.driver.get(item)
            if driver is None or new.is_leaf(driver[0]):
                cones[net] = None
                return None
            found.add(driver[0])
            for pin, source in new.instances[driver[0]][1].items():
                if source != item:
                    stack.append(source)
        cones[net] = frozenset(found)
        return cones[net]

    # Candidate signals: every net in the changed cones, with its cost in gates
    fresh = {}
    for old_name, pin, net in endpoints:
        fresh[net] = True
    candidates = {}
    for old_name, pin, net in endpoints:
        gates = cone(net)
        if gates is None:
            fail(f"the cone of {old_name}/{pin} reaches a net that the start lacks")
        for gate in gates:
            for pin_name, source in new.instances[gate][1].items():
                candidates.setdefault(source, None)
    for net in list(candidates):
        gates = cone(net)
        if gates is None:
            del candidates[net]
        else:
            candidates[net] = gates
    say(f"{len(candidates)} signals of the patched design can serve")

    # Simulate the start with some load pins moved to another value
    loads_of = old.loads
    fanout_memo = {}

    def reached(net, limit=400):
        if net in fanout_memo:
            return fanout_memo[net]
        ends = set()
        gates = []
        stack = [net]
        seen = set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            for name, pin in loads_of.get(item, []):
                if old.is_leaf(name) or name.startswith("spare_"):
                    ends.add((name, pin))
                    continue
                master, pins = old.instances[name]
                gates.append(name)
                if len(gates) > limit:
                    fanout_memo[net] = None
                    return None
                for out_pin in old.cells[master]["outputs"]:
                    if out_pin in pins:
                        stack.append(pins[out_pin])
            if old.ports.get(item) == "output":
                ends.add(("port", item))
        fanout_memo[net] = (ends, gates)
        return fanout_memo[net]

    def simulate(moved, value_of_moved):
        overrides = {}

        def value(net):
            if net in overrides:
                return overrides[net]
            return old.value(net)

        order = []
        frontier = set()
        for name, pin in moved:
            frontier.add(name)
        pending = list(frontier)
        affected = set()
        while pending:
            name = pending.pop()
            if name in affected or old.is_leaf(name) or name.startswith("spare_"):
                continue
            affected.add(name)
            master, pins = old.instances[name]
            for out_pin in old.cells[master]["outputs"]:
                if out_pin in pins:
                    for load, _ in loads_of.get(pins[out_pin], []):
                        pending.append(load)
        moved_set = set(moved)

        def evaluate_gate(name):
            master, pins = old.instances[name]
            for out_pin in old.cells[master]["outputs"]:
                if out_pin not in pins:
                    continue
                net = pins[out_pin]
                if net in overrides:
                    continue
                inputs = {}
                for pin, source in pins.items():
                    if pin in old.cells[master]["outputs"]:
                        continue
                    if (name, pin) in moved_set:
                        inputs[pin] = value_of_moved
                    else:
                        driver = old.driver.get(source)
                        if driver and driver[0] in affected and source not in overrides:
                            evaluate_gate(driver[0])
                        inputs[pin] = value(source)
                overrides[net] = evaluate(old.cells[master]["functions"][out_pin], inputs) & MASK

        for name in sorted(affected):
            evaluate_gate(name)
        return value

    changed_pins = {(old_name, pin): net for old_name, pin, net in endpoints}
    old_net_of = {(old_name, pin): old.instances[old_name][1][pin] for old_name, pin, _ in endpoints}
    options = []

    # Try moving the loads of a start net inside the changed cones onto a candidate
    cone_nets = set()
    for key in changed_pins:
        stack = [(old_net_of[key], 0)]
        while stack:
            net, depth = stack.pop()
            if net in cone_nets or depth > 6:
                continue
            cone_nets.add(net)
            driver = old.driver.get(net)
            if driver and not old.is_leaf(driver[0]) and not driver[0].startswith("spare_"):
                for pin, source in old.instances[driver[0]][1].items():
                    if source != net:
                        stack.append((source, depth + 1))
    for net in sorted(cone_nets):
        moved = []
        for name, pin in loads_of.get(net, []):
            if old.is_leaf(name) or name.startswith("spare_"):
                if (name, pin) in changed_pins:
                    moved.append((name, pin))
                continue
            master, pins = old.instances[name]
            out_nets = [pins[p] for p in old.cells[master]["outputs"] if p in pins]
            ends = set()
            for out_net in out_nets:
                result = reached(out_net)
                if result is None:
                    ends = None
                    break
                ends |= result[0]
            if ends and ends <= set(changed_pins):
                moved.append((name, pin))
        if not moved:
            continue
        targets = set()
        for name, pin in moved:
            if (name, pin) in changed_pins:
                targets.add((name, pin))
            else:
                master, pins = old.instances[name]
                for out_pin in old.cells[master]["outputs"]:
                    if out_pin in pins:
                        targets |= reached(pins[out_pin])[0]
        for candidate, gates in candidates.items():
            for inverted in (False, True):
                value = new.value(candidate) ^ (MASK if inverted else 0)
                if value == old.value(net):
                    continue
                result = simulate(moved, value)
                if all(result(old_net_of[t]) == new.value(changed_pins[t]) for t in targets):
                    options.append((len(gates) + inverted, -len(targets), "move", net, tuple(sorted(moved)),
                                    (candidate,), inverted, tuple(sorted(targets))))

    # Try a gate between each changed input's start net and one or two candidates
    templates = {
        "or": lambda o, x: o | x, "and": lambda o, x: o & x, "and_not": lambda o, x: o & ~x & MASK,
        "or_not": lambda o, x: (o | ~x) & MASK, "xor": lambda o, x: o ^ x,
    }
    pairs = {
        "and": lambda x, y: x & y, "and_not": lambda x, y: x & ~y & MASK, "or": lambda x, y: x | y,
    }
    names = sorted(candidates, key=lambda n: (len(candidates[n]), n))
    for key, net in changed_pins.items():
        old_value = old.value(old_net_of[key])
        wanted = new.value(net)
        if old_net_of[key] not in index.get(old_value, []) and not any(old_net_of[key] in v for v in index.values()):
            pass
        for first in names:
            x = new.value(first)
            for kind, rule in templates.items():
                if rule(old_value, x) == wanted:
                    options.append((len(candidates[first]) + 1, -1, "gate", kind, key, (first,), None, (key,)))
        for first in names:
            for second in names:
                if first == second:
                    continue
                for pair_kind, pair_rule in pairs.items():
                    if pair_kind == "and" and first > second or pair_kind == "or" and first > second:
                        continue
                    z = pair_rule(new.value(first), new.value(second))
                    for kind, rule in templates.items():
                        if rule(old_value, z) == wanted:
                            cost = len(candidates[first] | candidates[second]) + 2
                            options.append((cost, -1, "gate", kind, key, (first, second), pair_kind, (key,)))
        options.append((len(candidates.get(net) or cone(net) or ()), -1, "cone", None, key, (net,), None, (key,)))

    # Choose: moves first where they serve several inputs, then the cheapest fix of each remaining input
    chosen = []
    fixed = set()
    for option in sorted(options, key=lambda o: (o[0] / max(1, -o[1]), o[1], repr(o[2:]))):
        targets = set(option[-1])
        if targets & fixed:
            continue
        chosen.append(option)
        fixed |= targets
    if fixed != set(changed_pins):
        fail(f"no fix found for {sorted(set(changed_pins) - fixed)}")
    for option in chosen:
        say(f"fix {', '.join(f'{n}/{p}' for n, p in option[-1])}: {option[2]} "
            f"{option[3] if option[2] != 'cone' else ''} {' '.join(option[5])} "
            f"{option[6] or ''} cost {option[0]}")

    # Collect the gates and cuts of the chosen signals
    gates = set()
    used = set()
    for option in chosen:
        for signal in option[5]:
            gates |= candidates.get(signal) or cone(signal) or set()
            used.add(signal)
    cut_nets = {}
    for name in gates:
        for pin, source in new.instances[name][1].items():
            if source in cuts and (new.driver.get(source) is None or new.driver[source][0] not in gates):
                cut_nets[source] = cuts[source]
    for signal in used:
        if signal in cuts and not (candidates.get(signal) or cone(signal)):
            cut_nets[signal] = cuts[signal]

    # Tap each cut on the start's net nearest to the cells it serves, below the upper masks
    served = {}
    for option in chosen:
        reads = set()
        for signal in option[5]:
            if signal in cut_nets:
                reads.add(signal)
            for name in candidates.get(signal) or cone(signal) or set():
                reads |= {n for n in new.instances[name][1].values() if n in cut_nets}
        for net in reads:
            served.setdefault(net, []).extend(place_of(n) for n, _ in option[-1])
    # Count the buffers and inverters between a net and the logic or port that drives it
    def depth(net):
        count = 0
        while net in old.driver:
            name, pin = old.driver[net]
            master, pins = old.instances[name]
            inputs = [n for p, n in pins.items() if p not in old.cells[master]["outputs"]]
            if old.is_leaf(name) or len(inputs) != 1:
                break
            net = inputs[0]
            count += 1
        return count

    # A signal from an input port is tapped behind the most buffers, where the layout's hold repair has delayed it
    taps = {}
    for net, inverted in sorted(cut_nets.items()):
        serve_point = centroid(served[net])
        value = new.value(net)
        ranked = []
        candidates_of_net = index[value ^ MASK if inverted else value]
        from_port = any(old.ports.get(c) == "input" for c in candidates_of_net)
        for candidate in candidates_of_net:
            if layers.get(candidate, set()) & set(args.upper):
                continue
            members = ([old.driver[candidate]] if candidate in old.driver else []) + old.loads.get(candidate, [])
            spots = [place_of(m[0]) for m in members if m[0] in old.instances]
            if spots:
                gap = min(distance(s, serve_point) for s in spots)
                ranked.append(((-depth(candidate) if from_port else 0, gap), candidate))
        if not ranked:
            fail(f"every net of the start equal to {net} has wires on the upper masks")
        ranked.sort()
        taps[net] = (ranked[0][1], inverted, ranked[0][0][1])

    # Write the fixes as a module: the start's nets in, the new values of load pins out
    inputs = {}
    for net in sorted(taps):
        inputs[("cut", net)] = f"cut{len(inputs)}"
    for option in chosen:
        if option[2] == "gate":
            inputs[("old", option[4])] = f"cut{len(inputs)}"
    outputs = []
    with open(args.patch, "w") as out:
        out.write(f"// Generated by flow/lib/spare_eco.py from {args.old} and {args.new}; do not edit\n")
        out.write("module spare_patch (\n")
        ports = [f"  input {name}" for name in inputs.values()]
        ports += [f"  output fix{count}" for count in range(len(chosen))]
        out.write(",\n".join(ports) + "\n);\n")
        wires = set()
        for name in sorted(gates):
            wires |= set(new.instances[name][1].values())
        wires |= used
        for net in sorted(wires):
            out.write(f"  wire {verilog_name('w_' + net)};\n")
        for net in sorted(taps):
            out.write(f"  assign {verilog_name('w_' + net)} = {'~' if taps[net][1] else ''}{inputs[('cut', net)]};\n")
        for name in sorted(gates):
            master, pins = new.instances[name]
            for pin, net in sorted(pins.items()):
                if pin not in new.cells[master]["outputs"]:
                    continue
                function = new.cells[master]["functions"][pin]
                text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: verilog_name("w_" + pins[m.group(1)]), text)
                out.write(f"  assign {verilog_name('w_' + net)} = {text};\n")
        operators = {"and": "&", "and_not": "& ~", "or": "|"}
        for count, option in enumerate(chosen):
            signals = [verilog_name("w_" + s) for s in option[5]]
            if option[2] == "move":
                text = ("~" if option[6] else "") + signals[0]
                loads = option[4]
            elif option[2] == "cone":
                text = signals[0]
                loads = option[-1]
            else:
                value = signals[0] if len(signals) == 1 else f"({signals[0]} {operators[option[6]]} {signals[1]})"
                start = inputs[("old", option[4])]
                text = {"or": f"{start} | {value}", "and": f"{start} & {value}", "and_not": f"{start} & ~{value}",
                        "or_not": f"{start} | ~{value}", "xor": f"{start} ^ {value}"}[option[3]]
                loads = option[-1]
            out.write(f"  assign fix{count} = {text};\n")
            outputs.append((f"fix{count}", loads))
        out.write("endmodule\n")
    with open(args.cuts, "w") as out:
        out.write(f"# Generated by flow/lib/spare_eco.py from {args.old} and {args.new}; do not edit\n")
        out.write("# input start_net distance_um, then output load_pins\n")
        for net in sorted(taps):
            out.write(f"{inputs[('cut', net)]} {taps[net][0]} {taps[net][2]:.1f}\n")
        for option in chosen:
            if option[2] == "gate":
                out.write(f"{inputs[('old', option[4])]} {old_net_of[option[4]]} 0.0\n")
        for port, loads in outputs:
            out.write(f"{port} " + " ".join(f"{n}/{p}" for n, p in loads) + "\n")
    # List the kit's cells that no cluster holds, for the mapping
    with open(args.patch + ".dont_use", "w") as out:
        kit = sorted(n for n in new.cells if n.startswith("sg13g2_") and n not in SPARE_GATES)
        out.write(" ".join(kit) + "\n")
    say(f"{len(gates)} gates of the patched design between {len(inputs)} nets of the start and "
        f"{len(outputs)} fixes; wrote {args.patch} and {args.cuts}")


# Give each mapped gate the nearest free spare of its master, and write the edits
def assign_spares(args, old, mapping, place_of, layers, cells):
    if not args.mapped or not args.out or not args.report:
        fail("--stage assign needs --mapped, --out and --report")
    inputs = {}
    outputs = {}
    for line in open(args.cuts):
        if line.startswith("#"):
            continue
        fields = line.split()
        if fields[0].startswith("cut"):
            inputs[fields[0]] = fields[1]
        else:
            outputs[fields[0]] = [tuple(field.rsplit("/", 1)) for field in fields[1:]]
    ports, instances = read_netlist(args.mapped)
    for name, (master, pins) in instances.items():
        if master not in SPARE_GATES:
            fail(f"the mapped cones use {master}, which no cluster holds")

    # Find the nets each mapped gate touches
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                driver[net] = name

    # Fix the known ends: the start's nets where they are tapped, and the changed inputs
    anchors = {}
    for port, net in inputs.items():
        members = ([old.driver[net]] if net in old.driver else []) + old.loads.get(net, [])
        anchors[port] = [place_of(m[0]) for m in members]
    for port, loads in outputs.items():
        anchors[port] = [place_of(instance) for instance, _ in loads]

    # Take spares one gate at a time, the gate with the most known neighbours first, each at the free spare of
    # its master that is nearest, in sum, to the start's cells and the spares already taken on its nets
    free = {}
    for name, (master, pins) in old.instances.items():
        if name.startswith("spare_") and master in SPARE_GATES:
            free.setdefault(master, []).append(name)
    choices = {}
    spots = {}

    def known(net, own):
        if net in anchors:
            return anchors[net]
        points = []
        for other, (_, other_pins) in instances.items():
            if other != own and other in spots and net in other_pins.values():
                points.append(spots[other])
        return points

    # Price a wire by its length and, as its delay grows, by its square
    def cost(name, place):
        total = 0.0
        for pin, net in instances[name][1].items():
            points = known(net, name)
            if points:
                gap = min(distance(place, point) for point in points)
                total += gap + gap * gap / 400.0
        return total

    pending = set(instances)
    while pending:
        name = max(sorted(pending), key=lambda n: sum(1 for net in instances[n][1].values() if known(net, n)))
        master = instances[name][0]
        if not free.get(master):
            fail(f"no free spare {master} is left")
        spare = min(free[master], key=lambda c: (cost(name, place_of(c)), c))
        choices[name] = (spare, cost(name, place_of(spare)))
        spots[name] = place_of(spare)
        free[master].remove(spare)
        pending.remove(name)

    # Move each gate to a nearer free spare once all its neighbours are placed
    for _ in range(3):
        for name in sorted(instances):
            master = instances[name][0]
            current = choices[name][0]
            best = min(free[master] + [current], key=lambda c: (cost(name, place_of(c)), c))
            if best != current:
                free[master].append(current)
                free[master].remove(best)
                spots[name] = place_of(best)
            choices[name] = (best, cost(name, place_of(best)))

        # Swap two gates of one master where that shortens their wires
        for first in sorted(instances):
            for second in sorted(instances):
                if first >= second or instances[first][0] != instances[second][0]:
                    continue
                before = cost(first, spots[first]) + cost(second, spots[second])
                spots[first], spots[second] = spots[second], spots[first]
                after = cost(first, spots[first]) + cost(second, spots[second])
                if after < before - 1e-6:
                    choices[first], choices[second] = choices[second], choices[first]
                else:
                    spots[first], spots[second] = spots[second], spots[first]
    for name in instances:
        choices[name] = (choices[name][0], cost(name, spots[name]))

    # Drive each wire that runs far from its driver through the free spare buffer nearest that driver, since
    # the tapped nets' drivers and the spare gates are sized for short wires
    load_override = {}
    buffered = 0
    for net in sorted({n for _, pins in instances.values() for n in pins.values()} | set(outputs)):
        if net in inputs:
            source = old.driver.get(inputs[net])
            if source is None:
                continue
            origin = place_of(source[0])
        elif net in driver:
            origin = spots[driver[net]]
        else:
            continue
        far = [(name, pin) for name, (master, pins) in sorted(instances.items()) for pin, item in pins.items()
               if item == net and pin not in cells[master]["outputs"] and distance(spots[name], origin) > args.reach]
        far_loads = [load for load in outputs.get(net, []) if distance(place_of(load[0]), origin) > args.reach]
        if not far and not far_loads:
            continue
        near = [c for c in free.get("sg13g2_buf_4", []) if distance(place_of(c), origin) <= args.reach]
        if not near:
            say(f"no free spare buffer within {args.reach:.0f} um of the driver of {net}, left unbuffered")
            continue
        spare = min(near, key=lambda c: (distance(place_of(c), origin), c))
        free["sg13g2_buf_4"].remove(spare)
        name = f"buffer_{net}"
        copy = f"{net}_far"
        instances[name] = ("sg13g2_buf_4", {"A": net, "X": copy})
        driver[copy] = name
        for load_name, pin in far:
            instances[load_name][1][pin] = copy
        if far_loads:
            load_override[net] = (copy, far_loads)
        spots[name] = place_of(spare)
        choices[name] = (spare, distance(place_of(spare), origin))
        buffered += 1
    say(f"{buffered} long wires driven through spare buffers")
    estimate = {name: spots[name] for name in instances}

    # Name the new nets
    net_names = {}
    for port, net in inputs.items():
        net_names[port] = net
    counter = 0
    for name in sorted(instances):
        for pin, net in sorted(instances[name][1].items()):
            if net not in net_names and net not in outputs:
                net_names[net] = f"eco14_net{counter}"
                counter += 1
    for port in outputs:
        net_names.setdefault(port, f"eco14_{port}")
    for port in outputs:
        if port in inputs:
            continue
        if port not in driver:
            # A changed input that equals a tapped net directly
            source = next((n for n, (m, p) in instances.items() if port in p.values()), None)
            if source is None:
                fail(f"nothing drives {port} in the mapped cones")

    # List each changed input with its new net, the far ones on their buffer's copy
    moved_inputs = []
    for port, loads in sorted(outputs.items()):
        copy, far_loads = load_override.get(port, (None, []))
        for instance, pin in loads:
            moved_inputs.append((instance, pin, net_names[copy] if (instance, pin) in far_loads else net_names[port]))

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/lib/spare_eco.py from {args.mapped}; do not edit\n")
        out.write("set spare_gates {\n")
        for name in sorted(instances, key=lambda n: choices[n][0]):
            master, pins = instances[name]
            spare = choices[name][0]
            connections = " ".join(f"{pin} {tcl(net_names[net])}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{spare} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set changed_inputs {\n")
        for instance, pin, net in moved_inputs:
            out.write(f"  {{{tcl(instance)} {pin} {tcl(net)}}}\n")
        out.write("}\n")
    with open(args.report, "w") as out:
        out.write(f"# Generated by flow/lib/spare_eco.py from {args.mapped}; do not edit\n")
        out.write(f"{'gate':<24} {'master':<16} {'place_um':<20} {'spare':<28} {'wire_um':>8}\n")
        for name in sorted(instances, key=lambda n: choices[n][0]):
            spare, gap = choices[name]
            point = estimate[name]
            out.write(f"{name:<24} {instances[name][0]:<16} {point[0]:8.1f} {point[1]:8.1f}   {spare:<28} "
                      f"{gap:8.1f}\n")
        out.write("\nchanged input              net\n")
        for instance, pin, net in moved_inputs:
            out.write(f"{instance}/{pin}  {net}\n")
        out.write("\ntapped net of the start    cut\n")
        for port, net in sorted(inputs.items()):
            out.write(f"{net}  {port}\n")
    say(f"{len(instances)} spare gates chosen; wrote {args.out} and {args.report}")


if __name__ == "__main__":
    main()
