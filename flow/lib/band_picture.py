#!/usr/bin/env python3
"""Picture of a band of a layout, with the cells that an ECO adds or removes marked"""

import argparse
import re
import os
import subprocess
import sys
import tempfile


def fail(text):
    print(f"band-picture: {text}", file=sys.stderr)
    sys.exit(1)


# Cell sizes in microns from LEF files
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


# Placed components of a DEF: name, master, lower left corner in microns, orientation
def read_components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no components")
    cells = {}
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1)):
        name, master, x, y, orient = found.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--other", required=True, help="the layout to compare with")
    parser.add_argument("--mark", choices=["added", "removed"], required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    cells = read_components(args.layout)
    other = read_components(args.other)
    x0, y0, x1, y1 = args.area
    scale = args.scale
    width = (x1 - x0) * scale
    height = (y1 - y0) * scale
    colours = {"kept": "#9a9a9a", "added": "#d62728", "removed": "#1f5fd6"}
    counts = {"kept": 0, args.mark: 0}

    # Draw every cell but filler, the marked ones last
    shapes = {"kept": [], args.mark: []}
    for name, (master, x, y, orient) in cells.items():
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        kind = args.mark if name not in other else "kept"
        counts[kind] += 1
        shapes[kind].append(f'<rect x="{(x - x0) * scale:.2f}" y="{(y1 - y - h) * scale:.2f}" '
                            f'width="{w * scale:.2f}" height="{h * scale:.2f}" fill="{colours[kind]}"/>')
    svg = os.path.join(tempfile.mkdtemp(), "band.svg")
    with open(svg, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>\n')
        for kind in ("kept", args.mark):
            out.write("\n".join(shapes[kind]) + "\n")
        out.write("</svg>\n")
    subprocess.run(["convert", svg, "-strip", "-define", "png:exclude-chunks=date,time", "-colors", "8",
                    "PNG8:" + args.out], check=True)
    print(f"band-picture: {args.out}: {counts['kept']} cells kept, {counts[args.mark]} {args.mark}, "
          f"x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um")


if __name__ == "__main__":
    main()
