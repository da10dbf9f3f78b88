#!/usr/bin/env python3
# Splice of routed nets into a DEF

import argparse
import os
import re
import sys
import time

TOKEN = re.compile(r"\(|\)|[^\s()]+")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PLAIN_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                 "FREQUENCY", "XTALK"}
STARTED = time.time()


def fail(text):
    print(f"def_splice: FAIL {text}")
    sys.exit(1)


def say(text):
    print(f"def_splice: {text} ({time.time() - STARTED:.1f} s)")


def number(text):
    return re.fullmatch(r"-?\d+(\.\d+)?", text) is not None


# Layers in the technology's order with their types, and the layers of each via
def read_technology(path):
    layers = []
    types = {}
    vias = {}
    block = None
    for line in open(path, encoding="latin-1"):
        if block is None:
            found = re.match(r"\s*(LAYER|VIA|VIARULE|SITE|MACRO|NONDEFAULTRULE)\s+(\S+)", line, re.IGNORECASE)
            if found:
                kind, name = found.group(1).upper(), found.group(2)
                block = (kind, name)
                if kind == "LAYER":
                    layers.append(name)
                elif kind == "VIA":
                    vias[name] = set()
                continue
            found = re.match(r"\s*(UNITS|PROPERTYDEFINITIONS|SPACING)\s*$", line, re.IGNORECASE)
            if found:
                block = ("", found.group(1).upper())
            continue
        kind, name = block
        if re.match(rf"\s*END\s+{re.escape(name)}\s*$", line, re.IGNORECASE):
            block = None
            continue
        found = re.match(r"\s*(TYPE|LAYER)\s+(\S+)\s*;", line, re.IGNORECASE)
        if found and kind == "LAYER" and found.group(1).upper() == "TYPE":
            types[name] = found.group(2).upper()
        elif found and kind == "VIA" and found.group(1).upper() == "LAYER":
            vias[name].add(found.group(2))
    if not layers or not vias or not all(vias.values()):
        fail(f"no layers, no vias or vias without layers in {path}")
    return layers, types, vias


# Lines of a DEF, kept byte for byte, and the span of a section
class Def:
    def __init__(self, path):
        self.path = path
        with open(path, "rb") as stream:
            self.lines = stream.read().decode("latin-1").splitlines(keepends=True)

    def section(self, name):
        start = end = None
        for index, line in enumerate(self.lines):
            if start is None and re.match(rf"{name}\s+\d+\s*;", line):
                start = index
            elif start is not None and re.match(rf"END\s+{name}\s*$", line):
                end = index
                break
        if start is None or end is None:
            fail(f"{self.path} has no {name} section")
        return start, end

    # Generated vias and their layers
    def vias(self):
        if not any(re.match(r"VIAS\s+\d+", line) for line in self.lines):
            return {}
        start, end = self.section("VIAS")
        layers = {}
        for entry in " ".join(self.lines[start + 1:end]).split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                fail(f"{self.path}: unparsed via {entry.strip()[:80]}")
            names = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    names.update(words[index + 1:index + 4])
                elif word in ("RECT", "POLYGON"):
                    names.add(words[index + 1])
            layers[words[1]] = names
        return layers

    # Entries of the NETS section: name, first and last line, connections, plain options and wiring
    def nets(self, technology):
        start, end = self.section("NETS")
        declared = int(self.lines[start].split()[1])
        entries = {}
        index = start + 1
        while index < end:
            line = self.lines[index]
            if not line.strip():
                index += 1
                continue
            found = re.match(r"\s*-\s+(\S+)", line)
            if not found:
                fail(f"{self.path}:{index + 1}: unparsed line in NETS: {line.strip()[:80]}")
            first = index
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
                if index >= end:
                    fail(f"{self.path}:{first + 1}: net {found.group(1)} has no end")
            name = found.group(1)
            if name in entries:
                fail(f"{self.path}:{first + 1}: net {name} twice")
            text = "".join(self.lines[first:index + 1])
            entries[name] = parse_net(text, technology, f"{self.path}:{first + 1}") | {"span": (first, index + 1)}
            index += 1
        if len(entries) != declared:
            fail(f"{self.path}: NETS declares {declared} nets and holds {len(entries)}")
        return entries


# Parse one net: its connections, plain options, and the layers of its wiring
def parse_net(text, technology, where):
    layers, vias = technology
    tokens = TOKEN.findall(text.rstrip().rstrip(";"))
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{where}: unparsed net entry")
    position = 2
    connections = []
    while position < len(tokens) and tokens[position] == "(":
        close = position + 1
        while close < len(tokens) and tokens[close] not in ("(", ")"):
            close += 1
        inner = tokens[position + 1:close]
        if close == len(tokens) or tokens[close] != ")" or len(inner) < 2 or inner[2:] not in ([], ["+", "SYNTHESIZED"]):
            fail(f"{where}: unparsed connection in {tokens[1]}")
        connections.append((inner[0], inner[1]))
        position = close + 1
    options = []
    used = set()
    segments = 0
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            fail(f"{where}: unparsed text in {tokens[1]} at {' '.join(tokens[position:position + 4])}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in PLAIN_OPTIONS:
            options.append((keyword, tokens[position]))
            position += 1
        elif keyword == "PROPERTY":
            options.append((keyword, tokens[position], tokens[position + 1]))
            position += 2
        elif keyword in WIRING:
            position, found, count = parse_wiring(tokens, position, layers, vias, f"{where} {tokens[1]}")
            used |= found
            segments += count
        else:
            fail(f"{where}: unparsed option + {keyword} in {tokens[1]}")
    return {"connections": sorted(connections), "options": options, "layers": used, "segments": segments}


# Walk the wiring statements of one net up to its next option, and note each layer that a shape lies on
def parse_wiring(tokens, position, layers, vias, where):
    used = set()
    segments = 0
    while True:
        if position >= len(tokens) or tokens[position] not in layers:
            fail(f"{where}: wiring without a known layer")
        used.add(tokens[position])
        segments += 1
        position += 1
        while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            position += 1 if tokens[position] == "TAPER" else 2
        while position < len(tokens) and tokens[position] not in ("NEW", "+"):
            word = tokens[position]
            if word == "(":
                close = position + 1
                while close < len(tokens) and tokens[close] != ")":
                    if not (number(tokens[close]) or tokens[close] == "*"):
                        fail(f"{where}: unparsed point {' '.join(tokens[position:close + 1])}")
                    close += 1
                if close - position - 1 not in (2, 3):
                    fail(f"{where}: unparsed point {' '.join(tokens[position:close + 1])}")
                position = close + 1
            elif word in ("RECT", "VIRTUAL"):
                width = 4 if word == "RECT" else 2
                group = tokens[position + 1:position + 3 + width]
                if len(group) != width + 2 or group[0] != "(" or group[-1] != ")" \
                        or not all(number(value) or value == "*" for value in group[1:-1]):
                    fail(f"{where}: unparsed {word}")
                position += 3 + width
            elif word == "MASK":
                position += 2
            elif word in vias:
                used |= vias[word]
                position += 1
                if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    position += 1
            else:
                fail(f"{where}: unparsed word {word} in wiring")
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
            continue
        return position, used, segments


def main():
    parser = argparse.ArgumentParser(prog="def_splice.py")
    parser.add_argument("--edited", required=True, help="the DEF of the edit, whose changed nets have no wiring")
    parser.add_argument("--routed", required=True, help="the DEF in which the changed nets were routed")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF, for layers and vias")
    parser.add_argument("--top-layer", default="Metal5", help="highest routing layer of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the technology, and forbid every layer above the top one
    layers, types, tech_vias = read_technology(args.lef)
    if args.top_layer not in layers:
        fail(f"no layer {args.top_layer} in {args.lef}")
    forbidden = {name for name in layers[layers.index(args.top_layer) + 1:] if types.get(name) in ("ROUTING", "CUT")}
    say(f"{len(tech_vias)} vias in {args.lef}; above {args.top_layer}: {', '.join(sorted(forbidden))}")

    # Read the changed nets
    listed = []
    for line in open(args.nets):
        if line.strip() and line.strip() not in listed:
            listed.append(line.strip())
    if not listed:
        fail(f"no net in {args.nets}")

    # Read both DEFs' nets
    routing = [name for name in layers if types.get(name) == "ROUTING"]
    edited = Def(args.edited)
    edited_nets = edited.nets((routing, tech_vias | edited.vias()))
    say(f"{len(edited_nets)} nets in {args.edited}")
    routed = Def(args.routed)
    routed_nets = routed.nets((routing, tech_vias | routed.vias()))
    say(f"{len(routed_nets)} nets in {args.routed}")
    if set(edited_nets) != set(routed_nets):
        fail(f"{args.edited} and {args.routed} hold different nets")

    # Check each changed net: the same pins and options, wiring, and nothing above the top layer
    problems = []
    unwired = []
    for name in listed:
        if name not in edited_nets:
            problems.append(f"{name} is in neither DEF")
            continue
        before, after = edited_nets[name], routed_nets[name]
        if before["connections"] != after["connections"]:
            problems.append(f"{name} has other pins in {args.routed}")
        if before["options"] != after["options"]:
            problems.append(f"{name} has other options in {args.routed}: {after['options']}")
        if not after["segments"]:
            if len(after["connections"]) > 1:
                problems.append(f"{name} has no wiring in {args.routed}")
            else:
                unwired.append(name)
        if after["layers"] & forbidden:
            problems.append(f"{name} has shapes on {', '.join(sorted(after['layers'] & forbidden))}")
    for problem in problems:
        print(f"def_splice: {problem}")
    if problems:
        fail(f"{len(problems)} problems with the changed nets")
    if unwired:
        say(f"{len(unwired)} changed nets with one pin stay without wiring: {', '.join(unwired)}")

    # Write the edited DEF with each changed net's entry taken from the routed one
    starts = {edited_nets[name]["span"][0]: name for name in listed}
    index = 0
    partial = args.out + ".part"
    with open(partial, "wb") as stream:
        while index < len(edited.lines):
            if index in starts:
                first, last = routed_nets[starts[index]]["span"]
                stream.write("".join(routed.lines[first:last]).encode("latin-1"))
                index = edited_nets[starts[index]]["span"][1]
            else:
                stream.write(edited.lines[index].encode("latin-1"))
                index += 1

    # Read the result back: the changed nets as routed, every other line as edited
    result = Def(partial)
    result_nets = result.nets((routing, tech_vias | result.vias()))
    spliced = {row for name in listed for row in range(*edited_nets[name]["span"])}
    kept = [line for index, line in enumerate(edited.lines) if index not in spliced]
    spliced = {row for name in listed for row in range(*result_nets[name]["span"])}
    left = [line for index, line in enumerate(result.lines) if index not in spliced]
    if kept != left:
        fail(f"{partial} differs from {args.edited} outside the changed nets")
    for name in listed:
        first, last = result_nets[name]["span"]
        source_first, source_last = routed_nets[name]["span"]
        if result.lines[first:last] != routed.lines[source_first:source_last]:
            fail(f"{name} in {partial} is not the routed entry")
    os.replace(partial, args.out)
    segments = sum(result_nets[name]["segments"] for name in listed)
    used = sorted(set().union(*(result_nets[name]["layers"] for name in listed)), key=layers.index)
    say(f"wrote {args.out}: {len(listed)} nets spliced, {segments} wiring statements on layers {', '.join(used)}; "
        f"{len(result_nets) - len(listed)} nets as edited")


if __name__ == "__main__":
    main()
