#!/usr/bin/env python3
"""Release 1.4 picture with the change marked"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def say(text):
    print(f"picture: {text}", flush=True)


# Read cell sizes from the LEFs
def read_sizes(paths):
    sizes = {}
    widths = {}
    macro = None
    layer = None
    for path in paths:
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
            elif fields[0] == "LAYER" and macro is None and len(fields) == 2:
                layer = fields[1]
            elif fields[0] == "WIDTH" and layer and macro is None:
                widths.setdefault(layer, float(fields[1]))
    return sizes, widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=2300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, widths = read_sizes(args.lef)
    changed = set(open(args.nets).read().split())
    used = set(open(args.spares).read().split())
    x0, y0, x1, y1 = args.area

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    cells = layout.layer(1, 0, "cells")
    macros = layout.layer(2, 0, "macros")
    spares = layout.layer(3, 0, "used spares")
    idle = layout.layer(4, 0, "spares left")
    wires = {name: layout.layer(10 + index, 0, name) for index, name in
             enumerate(["Metal2", "Metal3", "Metal4", "Metal5"])}

    # Draw the cells in the area, spares apart
    units = 1000
    section = None
    net = None
    counts = {"cells": 0, "used": 0, "segments": 0}
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith(("COMPONENTS ", "NETS ")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            found = re.search(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not found:
                continue
            name, master = found.group(1).replace("\\", ""), found.group(2)
            x, y = int(found.group(3)) / units, int(found.group(4)) / units
            width, height = sizes.get(master, (0.0, 0.0))
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            if x + width < x0 or x > x1 or y + height < y0 or y > y1 or master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            box = db.DBox(x, y, x + width, y + height)
            if name in used:
                target = spares
                counts["used"] += 1
            elif name.startswith("spare_"):
                target = idle
            elif master.startswith("sg13g2_"):
                target = cells
            else:
                target = macros
            top.shapes(target).insert(box)
            counts["cells"] += 1
        elif section == "NETS":
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1).replace("\\", "")
            if net not in changed:
                continue
            # Draw each routed segment of a changed net as a line of its layer's width
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", line):
                layer = match.group(1)
                if layer not in wires:
                    continue
                points = []
                for point in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2)):
                    px = points[-1][0] if point[0] == "*" else int(point[0]) / units
                    py = points[-1][1] if point[1] == "*" else int(point[1]) / units
                    points.append((px, py))
                if len(points) > 1:
                    path = db.DPath([db.DPoint(*p) for p in points], max(widths.get(layer, 0.2), 1.0), 0.5, 0.5)
                    top.shapes(wires[layer]).insert(path)
                    counts["segments"] += 1
    say(f"{counts['cells']} cells, {counts['used']} used spares and {counts['segments']} wire segments of "
        f"{len(changed)} changed nets in the area")
    if not counts["used"] or not counts["segments"]:
        print("picture: FAIL, nothing of the change lies in the area", file=sys.stderr)
        sys.exit(1)

    # Render the area
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        view.show_layout(layout, False)
    view.max_hier()
    styles = [(cells, "#c8c8c8", 0), (macros, "#9aa5b1", 0), (idle, "#4c78a8", 0), (spares, "#d62728", 0),
              (wires["Metal2"], "#2ca02c", 0), (wires["Metal3"], "#ff7f0e", 0), (wires["Metal4"], "#9467bd", 0),
              (wires["Metal5"], "#17becf", 0)]
    for layer_index, color, _ in styles:
        info = layout.get_info(layer_index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.name = info.name
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = max(1, int(args.width * (y1 - y0) / (x1 - x0)))
    view.save_image(args.out, args.width, height)
    say(f"wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
