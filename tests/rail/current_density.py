"""Supply current density against the technology's limits"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
# Bin size for the shape index, in database units of 1000 per um
BIN = 20000


def say(text):
    print(f"rail-em: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


class Layer:
    def __init__(self, name, kind, index):
        self.name = name
        self.kind = kind
        self.index = index
        self.width = None
        self.limit = None
        self.table = None

    def allowed(self, size):
        """Limit in mA for a wire SIZE um wide, or for SIZE cuts"""
        if self.table:
            sizes, values = self.table
            if size <= sizes[0]:
                density = values[0]
            elif size >= sizes[-1]:
                density = values[-1]
            else:
                upper = next(i for i, point in enumerate(sizes) if point >= size)
                share = (size - sizes[upper - 1]) / (sizes[upper] - sizes[upper - 1])
                density = values[upper - 1] + share * (values[upper] - values[upper - 1])
        else:
            density = self.limit
        return density * size


def read_technology(path):
    """Layers in stack order with their DC current limits, and the fixed vias' cut counts"""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    layers = {}
    order = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(?=\s)(.*?)^\s*END\s+\1(?=\s|$)", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = Layer(name, kind.group(1), len(order))
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layer.width = float(width.group(1)) if width else None
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+(.*?);(?:\s*TABLEENTRIES\s+(.*?);)?", body, re.S)
        if density:
            head = density.group(1).split()
            if density.group(2):
                if head[0] not in ("WIDTH", "CUTAREA"):
                    fail(f"{path}: DCCURRENTDENSITY table of {name} starts with {head[0]}")
                sizes = [float(value) for value in head[1:]]
                values = [float(value) for value in density.group(2).split()]
                if len(sizes) != len(values) or not sizes:
                    fail(f"{path}: DCCURRENTDENSITY table of {name} has {len(sizes)} sizes and {len(values)} values")
                if head[0] == "CUTAREA":
                    fail(f"{path}: DCCURRENTDENSITY of {name} is given per cut area, which this check does not read")
                layer.table = (sizes, values)
            else:
                layer.limit = float(head[0])
        layers[name] = layer
        order.append(layer)
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)(?=\s)[^\n]*\n(.*?)^\s*END\s+\1(?=\s|$)", text, re.S | re.M):
        vias[match.group(1)] = via_from_rects(match.group(2), layers, 1000, path)
    return layers, order, vias


def read_macros(paths):
    """Size and pin rectangles of each macro in the LEFs, in database units"""
    macros = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(?=\s)(.*?)^\s*END\s+\1(?=\s|$)", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            macro = {"size": tuple(round(float(value) * 1000) for value in size.groups()) if size else (0, 0),
                     "pins": {}}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(?=\s)(.*?)^\s*END\s+\1(?=\s|$)", body, re.S | re.M):
                rects = []
                layer = None
                for statement in pin.group(2).split(";"):
                    words = statement.split()
                    if not words:
                        continue
                    if words[0] == "PORT" and len(words) > 1:
                        words = words[1:]
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and layer:
                        values = [float(value) for value in words[1:] if value not in ("MASK",)][-4:]
                        x0, y0, x1, y1 = (round(value * 1000) for value in values)
                        rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                macro["pins"][pin.group(1)] = rects
            macros[match.group(1)] = macro
    return macros


def placed_box(box, origin, orient, size):
    """A macro's rectangle placed at ORIGIN in ORIENT"""
    width, height = size
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        corners.append({"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                        "W": (height - y, x), "E": (y, width - x), "FE": (height - y, width - x),
                        "FW": (y, x)}.get(orient, (x, y)))
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def via_from_rects(body, layers, units, where):
    """A via given as LAYER and RECT lines: its cut layer, cut count and cut extent"""
    cut, cuts, box = None, 0, None
    for part in re.split(r"\bLAYER\s+", body)[1:]:
        name = part.split()[0].rstrip(";")
        if name in layers and layers[name].kind == "CUT":
            cut = name
            for rect in re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?\(?\s*([-\d.]+)\s+([-\d.]+)\s*\)?\s*\(?\s*([-\d.]+)\s+([-\d.]+)",
                                   part):
                x0, y0, x1, y1 = (round(float(value) * units) for value in rect)
                cuts += 1
                box = merge_box(box, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if cut is None or cuts == 0:
        return None
    return {"cut": cut, "cuts": cuts, "box": box}


def merge_box(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_layout(path, nets, layers, fixed_vias, macros):
    """Wire shapes, instance pins and vias of the named supply nets in a DEF"""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path} gives no database units")
    units = int(units.group(1))
    if units != 1000:
        fail(f"{path} has {units} database units per um; this check reads 1000")
    vias = dict(fixed_vias)
    for statement in section(text, "VIAS").split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        if "+ VIARULE" in statement:
            layer_names = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement).groups()
            size = [int(value) for value in re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement).groups()]
            spacing = [int(value) for value in re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement).groups()]
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
            width = columns * size[0] + (columns - 1) * spacing[0]
            height = rows * size[1] + (rows - 1) * spacing[1]
            offset = re.search(r"\+\s*OFFSET\s+([-\d]+)\s+([-\d]+)", statement)
            dx, dy = (int(value) for value in offset.groups()[:2]) if offset else (0, 0)
            vias[name] = {"cut": layer_names[1], "cuts": rows * columns,
                          "box": (dx - width // 2, dy - height // 2, dx + width - width // 2, dy + height - height // 2)}
        else:
            cut, cuts, box = None, 0, None
            for layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*"
                                                    r"\(\s*([-\d]+)\s+([-\d]+)\s*\)", statement):
                if layer in layers and layers[layer].kind == "CUT":
                    cut = layer
                    cuts += 1
                    box = merge_box(box, (int(x0), int(y0), int(x1), int(y1)))
            vias[name] = {"cut": cut, "cuts": cuts, "box": box} if cuts else None

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*(\w+)",
                         statement, re.S)
        if found:
            components[found.group(1)] = (found.group(2), (int(found.group(3)), int(found.group(4))), found.group(5))

    shapes = {net: defaultdict(list) for net in nets}
    placed = {net: defaultdict(list) for net in nets}
    seen = set()
    unknown = set()
    for statement in section(text, "SPECIALNETS").split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in nets:
            continue
        net = tokens[1]
        seen.add(net)

        # Add the pins of the instances on the net, from their LEF
        joins = defaultdict(set)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]):
            joins[pin].add(instance)
        for name, (master, origin, orient) in components.items():
            for pin, instances in joins.items():
                if "*" not in instances and name not in instances:
                    continue
                if master not in macros:
                    unknown.add(master)
                    continue
                for layer, box in macros[master]["pins"].get(pin, ()):
                    box = placed_box(box, origin, orient, macros[master]["size"])
                    add_shape(shapes[net], layer, box)
                    shapes[net][("pin", layer, box)] = name
        for wire in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
            add_wire(wire, shapes[net], placed[net], vias, layers, path)
        for layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*"
                                                r"\(\s*([-\d]+)\s+([-\d]+)\s*\)", statement):
            add_shape(shapes[net], layer, (int(x0), int(y0), int(x1), int(y1)))

    # Add the nets' own pins
    for statement in section(text, "PINS").split(";"):
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        if not net or net.group(1) not in nets:
            continue
        for port in re.split(r"\+\s*PORT\b", statement):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            origin = int(place.group(1)), int(place.group(2))
            orient = place.group(3)
            for layer, x0, y0, x1, y1 in re.findall(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+|SPACING\s+\d+\s+|"
                                                    r"DESIGNRULEWIDTH\s+\d+\s+)?\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*"
                                                    r"\(\s*([-\d]+)\s+([-\d]+)\s*\)", port):
                corners = [rotate(int(x), int(y), orient) for x, y in ((x0, y0), (x1, y1))]
                xs = [origin[0] + x for x, _ in corners]
                ys = [origin[1] + y for _, y in corners]
                add_shape(shapes[net.group(1)], layer, (min(xs), min(ys), max(xs), max(ys)))
    return shapes, placed, seen, unknown


def rotate(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x), "FN": (-x, y), "FS": (x, -y),
            "FE": (y, x), "FW": (-y, -x)}.get(orient, (x, y))


def add_shape(index, layer, box):
    for bx in range(box[0] // BIN, box[2] // BIN + 1):
        for by in range(box[1] // BIN, box[3] // BIN + 1):
            index[(layer, bx, by)].append(box)


def add_wire(wire, shapes, placed, vias, layers, path):
    """One routed path of a special net: its segments and the vias on it"""
    tokens = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)|[^\s()]+", wire)
    if len(tokens) < 2:
        return
    layer, width = tokens[0], tokens[1]
    if not width.lstrip("-").isdigit():
        return
    half = int(width) // 2
    point = None
    position = 2
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token.startswith("("):
            values = token.strip("()").split()
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and half > 0:
                add_shape(shapes, layer, (min(point[0], x) - half, min(point[1], y) - half,
                                          max(point[0], x) + half, max(point[1], y) + half))
            point = (x, y)
        elif token == "+":
            position += 1
        elif token in ("DO",):
            continue
        elif token in vias and point is not None:
            via = vias[token]
            repeat = (1, 1, 0, 0)
            if position < len(tokens) and tokens[position] == "DO":
                repeat = tuple(int(tokens[position + offset]) for offset in (1, 3, 5, 6))
                position += 7
            if via is None:
                fail(f"{path}: via {token} has no cut layer")
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    x = point[0] + column * repeat[2]
                    y = point[1] + row * repeat[3]
                    box = via["box"]
                    add_shape(placed, via["cut"], (x + box[0], y + box[1], x + box[2], y + box[3]))
                    placed[("cuts", via["cut"], x + box[0], y + box[1], x + box[2], y + box[3])] = via["cuts"]


def near(index, layer, x, y, slack=0):
    return [box for box in index.get((layer, x // BIN, y // BIN), ())
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack]


def cross_section(index, layer, x, y, along_x):
    """Width in um of the metal through (x, y), across a segment that runs along x or y"""
    boxes = near(index, layer, x, y)
    if not boxes:
        return None
    # Merge the spans that cover the point across the segment
    line = x if along_x else y
    spans = sorted((box[1], box[3]) if along_x else (box[0], box[2])
                   for box in index.get((layer, x // BIN, y // BIN), ())
                   if (box[0] <= line <= box[2] if along_x else box[1] <= line <= box[3]))
    here = y if along_x else x
    low, high = None, None
    for start, end in spans:
        if low is None or start > high:
            if low is not None and low <= here <= high:
                break
            low, high = start, end
        else:
            high = max(high, end)
    if low is None or not low <= here <= high:
        return None
    return (high - low) / 1000


def cell_at(index, layer, x, y):
    """The instance whose pin is all the metal at (x, y), if any"""
    owners = {index.get(("pin", layer, box)) for box in near(index, layer, x, y)}
    return owners.pop() if len(owners) == 1 and None not in owners else None


def cuts_at(placed, cut, x, y):
    found = near(placed, cut, x, y, slack=0)
    if not found:
        return None
    return sum(placed[("cuts", cut, *box)] for box in set(found))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder with ir/NET.current.csv")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--layout", type=Path, help="DEF that the run analysed; default RUN/layout/final.def")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--lefs", type=Path, nargs="*", default=[], help="cell and macro LEFs, for the pins' metal")
    args = parser.parse_args()

    layout = args.layout or args.run / "layout" / "final.def"
    tables = {net: args.run / "ir" / f"{net}.current.csv" for net in args.nets}
    missing = [str(path) for path in [args.tech_lef, *args.lefs, layout, *tables.values()] if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # Read the limits and the rails' metal
    say(f"limits from {args.tech_lef}")
    layers, order, fixed_vias = read_technology(args.tech_lef)
    for layer in order:
        if layer.limit is None and layer.table is None:
            say(f"  {layer.name:10s} no DCCURRENTDENSITY")
        else:
            unit = "mA/um" if layer.kind == "ROUTING" else "mA/cut"
            value = layer.limit if layer.table is None else f"table {layer.table}"
            say(f"  {layer.name:10s} {value} {unit}")
    say(f"rail metal from {layout}")
    macros = read_macros(args.lefs)
    shapes, placed, seen, unknown = read_layout(layout, set(args.nets), layers, fixed_vias, macros)
    if absent := sorted(set(args.nets) - seen):
        fail(f"{layout} has no special net {', '.join(absent)}")
    if unknown:
        say(f"no LEF for {', '.join(sorted(unknown)[:5])}: their pins' metal is judged at minimum width")

    failed = []
    for net in args.nets:
        worst = {}
        counts = defaultdict(int)
        guessed = defaultdict(int)
        say(f"{net}: reading {tables[net]}")
        with open(tables[net], newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header is None or [field.strip() for field in header] != HEADER:
                fail(f"{tables[net]}:1 is not the header {','.join(HEADER)}")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != 7:
                        raise ValueError
                    first, second = row[0].strip(), row[3].strip()
                    x0, y0, x1, y1 = (round(float(row[i]) * 1000) for i in (1, 2, 4, 5))
                    current = abs(float(row[6])) * 1000
                    if not math.isfinite(current):
                        raise ValueError
                except ValueError:
                    fail(f"{tables[net]}:{number} is not a segment line: {','.join(row)}")
                for name in (first, second):
                    if name not in layers or layers[name].kind != "ROUTING":
                        fail(f"{tables[net]}:{number} names {name}, no routing layer of the technology")

                # Judge a segment by its width, a via by its cuts
                if first == second:
                    layer = layers[first]
                    mx, my = (x0 + x1) // 2, (y0 + y1) // 2
                    if y0 == y1 and x0 != x1:
                        size = cross_section(shapes[net], first, mx, my, along_x=True)
                    elif x0 == x1 and y0 != y1:
                        size = cross_section(shapes[net], first, mx, my, along_x=False)
                    else:
                        # The solver also joins nodes inside one shape at a slant: take the narrower section
                        sizes = [cross_section(shapes[net], first, mx, my, along) for along in (True, False)]
                        size = min(sizes) if None not in sizes else None
                    # Judge a segment off the known metal at the layer's minimum width
                    if size is None:
                        size = layer.width
                        guessed[first] += 1
                    where = f"({x0 / 1000:.2f}, {y0 / 1000:.2f}) to ({x1 / 1000:.2f}, {y1 / 1000:.2f}), {size:.2f} um"
                else:
                    low, high = sorted((layers[first], layers[second]), key=lambda item: item.index)
                    between = [item for item in order if low.index < item.index < high.index]
                    if len(between) != 1 or between[0].kind != "CUT":
                        fail(f"{tables[net]}:{number} joins {first} and {second}, which no single cut layer joins")
                    layer = between[0]
                    # Find the array at a node, or where the two nodes' wires cross; else judge one cut
                    # The solver may put each node at the nearest node of its own wire, off the via.
                    size = None
                    for vx, vy in ((x1, y1), (x0, y0), (x1, y0), (x0, y1)):
                        size = cuts_at(placed[net], layer.name, vx, vy)
                        if size:
                            break
                    if size is None:
                        size = 1
                        guessed[layer.name] += 1
                    where = f"({vx / 1000:.2f}, {vy / 1000:.2f}), {size} cuts"
                if layer.limit is None and layer.table is None:
                    fail(f"{tables[net]}:{number} is on {layer.name}, which has no DCCURRENTDENSITY")
                ratio = current / layer.allowed(size)
                counts[layer.name] += 1
                if layer.name not in worst or ratio > worst[layer.name][0]:
                    if layer.kind == "ROUTING" and (cell := cell_at(shapes[net], first, mx, my)):
                        where += f", in the pin of {cell}"
                    worst[layer.name] = (ratio, current, where)

        if not counts:
            failed.append(f"{net}: no segment in {tables[net]}")
            say(f"{net}: FAIL, no segment")
            continue
        for layer in order:
            if layer.name not in worst:
                continue
            ratio, current, where = worst[layer.name]
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            note = f", {guessed[layer.name]} judged at {'one cut' if layer.kind == 'CUT' else 'minimum width'}" \
                if guessed[layer.name] else ""
            say(f"{net}: {layer.name:10s} {counts[layer.name]:7d} items, worst ratio {ratio:.4f} "
                f"({current:.4f} mA at {where}){note}: {verdict}")
            if ratio > 1.0:
                failed.append(f"{net} on {layer.name}")

    if failed:
        fail(f"over the limit or not judged: {'; '.join(failed)}")
    say(f"PASS: {', '.join(args.nets)} within the limits")


if __name__ == "__main__":
    main()
