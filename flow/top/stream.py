import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS")
parser.add_argument("--abstract", action="append", default=[], metavar="NAME")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, and a LEF that is
# not found only costs the vias with a warning. Every LEF is therefore given
# by its absolute path, and a missing one stops the run.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefs = [os.path.abspath(lef) for lef in args.lef]
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"missing LEF {lef}")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# standard cells from their layouts
# The abstracts of the standard cells are emptied and filled again from the
# kit's layouts. Vias that the DEF placed stay as they are. A block named
# with --abstract stays an empty cell, for a stream of the top alone.
blocks = dict(item.split("=", 1) for item in args.block)
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.name in args.abstract:
        continue
    cell.clear()
library_cells = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    library_cells.update(cell.name for cell in library.each_cell())
    layout.read(gds)

# hard blocks from their own streams
# A block's instances of kit cells point at the cells read above, and every
# other cell of the block (its vias) is copied under a new name, because the
# block's stream and the top's DEF may give one name to different vias.
for name, gds in blocks.items():
    target = layout.cell(name)
    if target is None:
        sys.exit(f"no block {name} in {args.def_file}")
    source_layout = db.Layout()
    source_layout.read(gds)
    if abs(source_layout.dbu - layout.dbu) > 1e-12:
        sys.exit(f"{gds} has a database unit of {source_layout.dbu}, the top {layout.dbu}")
    source = source_layout.cell(name)
    if source is None:
        sys.exit(f"no cell {name} in {gds}")
    target.clear()
    target.copy_shapes(source)
    copies = {}
    for instance in source.each_inst():
        child = source_layout.cell(instance.cell_index)
        if child.name in library_cells:
            index = layout.cell(child.name).cell_index()
        else:
            if child.name not in copies:
                copy = layout.create_cell(f"{name}_{child.name}")
                copy.copy_tree(child)
                copies[child.name] = copy.cell_index()
            index = copies[child.name]
        array = instance.cell_inst.dup()
        array.cell_index = index
        target.insert(array)
    print(f"{name}: {source.child_instances()} instances from {gds}")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)

empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name not in args.abstract]
orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
for name in empty:
    print(f"cell without layout: {name}")
for name in orphans:
    print(f"cell outside the top: {name}")
print(f"{sum(1 for _ in merged.each_cell())} cells, {vias} via cells")
if empty or orphans or vias == 0:
    sys.exit("the stream is incomplete")

merged.write(args.out)
print(f"wrote {args.out}")
