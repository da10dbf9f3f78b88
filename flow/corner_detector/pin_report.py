#!/usr/bin/env python3
# Top level pin report

import argparse
import re
import sys
from collections import Counter, OrderedDict

EDGE_NAMES = {"S": "south", "N": "north", "W": "west", "E": "east"}


def say(text):
    print(f"pins: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def microns(value, scale):
    return int(value) / scale


# Read the DEF's units, die, readout macro and pins
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks its units, die area or PINS section")
    scale = int(units.group(1))
    die_box = [microns(value, scale) for value in die.groups()]
    macros = {name: (master, microns(x, scale), microns(y, scale), orient) for name, master, x, y, orient in
              re.findall(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
              if master in ("event_readout", "corner_strip") or master.startswith("RM_IHPSG13")}

    pins = []
    entries = re.split(r"^\s+- ", section.group(2), flags=re.M)[1:]
    for entry in entries:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                           r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not direction or not ports:
            fail(f"pin entry {name} could not be read")
        for layer, x1, y1, x2, y2, x, y, orient in ports:
            if orient != "N":
                fail(f"pin {name} has orientation {orient}, which this report does not turn")
            box = [microns(int(x) + int(x1), scale), microns(int(y) + int(y1), scale),
                   microns(int(x) + int(x2), scale), microns(int(y) + int(y2), scale)]
            pins.append({"name": name, "direction": direction.group(1), "layer": layer, "box": box})
    if len(entries) != int(section.group(1)):
        fail(f"read {len(entries)} pins, the PINS header gives {section.group(1)}")
    return die_box, macros, pins


# Name the die edge that a pin shape touches
def edge_of(box, die):
    touching = [side for side, hit in (("W", box[0] <= die[0]), ("S", box[1] <= die[1]),
                                       ("E", box[2] >= die[2]), ("N", box[3] >= die[3])) if hit]
    if len(touching) != 1:
        fail(f"a pin shape at {box} touches {len(touching)} die edges")
    return touching[0]


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def spacing(values):
    steps = Counter(round(b - a, 3) for a, b in zip(values, values[1:]))
    return ", ".join(f"{step:.2f} x{count}" for step, count in sorted(steps.items())) or "-"


def main():
    parser = argparse.ArgumentParser(description="Pin groups of the top level's DEF")
    parser.add_argument("--def", dest="def_path", default="build/corner_detector/final.def")
    parser.add_argument("--out", default="build/integration/pins.txt")
    arguments = parser.parse_args()

    say(f"reading {arguments.def_path}")
    die, macros, pins = read_def(arguments.def_path)
    say(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(pins)} pin shapes")

    # Group bus bits under their port, in the order met along each edge
    groups = OrderedDict()
    for pin in pins:
        edge = edge_of(pin["box"], die)
        x, y = centre(pin["box"])
        along = x if edge in "SN" else y
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        groups.setdefault((edge, base), []).append((along, pin))
    lines = []
    for edge in "SNWE":
        ordered = sorted(((min(a for a, _ in shapes), base, shapes) for (side, base), shapes in groups.items()
                          if side == edge))
        if not ordered:
            continue
        lines.append(f"{EDGE_NAMES[edge]} edge")
        for _, base, shapes in ordered:
            shapes.sort(key=lambda item: item[0])
            positions = [along for along, _ in shapes]
            first = shapes[0][1]
            width = first["box"][2] - first["box"][0]
            height = first["box"][3] - first["box"][1]
            layers = sorted({pin["layer"] for _, pin in shapes})
            lines.append(f"  {base:16s} {first['direction']:6s} {len(shapes):4d} {'/'.join(layers):10s} "
                         f"{width:.2f} x {height:.2f}  from {positions[0]:9.2f} to {positions[-1]:9.2f}  "
                         f"steps {spacing(positions)}")

    # Check the bus order: bit 0 first along the edge
    for (edge, base), shapes in groups.items():
        indices = [int(match.group(1)) for _, pin in sorted(shapes, key=lambda item: item[0])
                   if (match := re.search(r"\[(\d+)\]$", pin["name"]))]
        if indices and indices != sorted(indices):
            lines.append(f"  note: {base} does not run from bit 0 along the {EDGE_NAMES[edge]} edge")

    # Signal pin pitch along the south edge, over every port
    south = sorted(centre(pin["box"])[0] for pin in pins if pin["layer"] != "TopMetal2"
                   and edge_of(pin["box"], die) == "S")
    lines.append(f"south signal pins: {len(south)}, steps {spacing(south)}")

    # Macros in the die
    for name, (master, x, y, orient) in sorted(macros.items()):
        lines.append(f"macro {name} ({master}) at {x:.2f}, {y:.2f} {orient}")
    if not any(master == "event_readout" for master, *_ in macros.values()):
        fail("no event_readout instance in the COMPONENTS section")

    for line in lines:
        say(line)
    try:
        with open(arguments.out, "w") as stream:
            stream.write(f"# flow/corner_detector/pin_report.py on {arguments.def_path}\n")
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.out}: {error}")
    say(f"written to {arguments.out}")


if __name__ == "__main__":
    main()
