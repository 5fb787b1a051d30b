# ============================================================================
# gds_merge.py  Final DEF streamed with the cells' own layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# The technology's own LEF paths count from the DEF's folder, and a missing
# LEF costs the vias with a warning only, so every LEF is named here.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

masters = set()
for lef in args.lef:
    with open(lef) as file:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.M))

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

library = db.Layout()
for gds in args.gds:
    library.read(gds)

# Each master's abstract gives way to its layout. A macro without one (the
# SRAM's view is a model only) stays an empty cell for integration to fill.
allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
    elif allow_empty is None or not allow_empty.fullmatch(cell.name):
        missing.append(cell.name)

if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The DEF's pins come as pin shapes alone (datatype 251). A copy on the
# drawing datatype makes them metal that checks and the parent's wires see.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 251:
        top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

layout.write(args.out)
print(f"wrote {args.out}: {layout.cells()} cells, top {top.name}")
