"""GDS of a routed DEF: the DEF's own shapes with the cells' layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", default=[], help="macro LEF, besides the kit's")
parser.add_argument("--gds", action="append", default=[], help="macro GDS, besides the kit's")
parser.add_argument("--empty", default="", help="macros that may stay without a layout")
args = parser.parse_args()

tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
lefs = [tech_lef] + cell_lefs + [os.path.abspath(path) for path in args.lef]

# DEF with the platform's layer map. The LEF paths are given in full, because
# the technology file counts its own from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# cells from their libraries
macros = set()
for path in lefs[1:]:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, merge)

# A hardened block's GDS holds kit cells and vias that the layout has already.
# Those are kept as they are, and the block's own top cell replaces its stub.
keep = db.LoadLayoutOptions()
keep.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args.gds:
    block = db.Layout()
    block.read(path)
    name = block.top_cell().name
    stub = layout.cell(name)
    if stub is None:
        continue
    stub.name = name + "_stub"
    layout.read(path, keep)
    filled = layout.cell(name)
    for parent in list(stub.each_parent_cell()):
        for instance in list(layout.cell(parent).each_inst()):
            if instance.cell_index == stub.cell_index():
                instance.cell_index = filled.cell_index()
    layout.delete_cell(stub.cell_index())
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Every used macro needs a layout, unless it is named as one that has none.
missing = []
allowed = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in macros and cell.bbox().empty():
        (allowed if args.empty and re.fullmatch(args.empty, cell.name) else missing).append(cell.name)
for name in sorted(allowed):
    print(f"merge: {name} has no layout and stays an empty cell")
if missing:
    print("merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(args.out)
print(f"merge: wrote {args.out}, {len(list(top.called_cells()))} cells under {top.name}")
