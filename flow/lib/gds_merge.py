# GDS from a routed DEF

import os
import re
import sys

import pya


def setting(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"gds: -rd {name}=... is missing")
    return value


# Read the DEF with the LEF views, mapped to the kit's layers
technology = pya.Technology()
technology.load(setting("lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(setting("layer_map"))
lefdef.lef_files = [os.path.abspath(path) for path in setting("lefs").split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
print(f"gds: reading {setting('def')}")
layout.read(setting("def"), options)
top_name = setting("top")
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF has no cell {top_name}")

# Empty the cells that stand for kit cells and macros, then fill them from the kit's GDS
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()
for path in setting("gds").split():
    print(f"gds: merging {path}")
    layout.read(path)

# Fail on a cell that got no layout, but for the empty cells that the kit's SRAMs ship
allowed = re.compile(globals().get("allow_empty") or "^$")
missing = []
for cell in layout.each_cell():
    if cell.name in abstracts and cell.is_empty() and not allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Keep only what the top cell uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# Write no time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
result.write(setting("out"), options)
print(f"gds: wrote {setting('out')} with {result.cells()} cells")
