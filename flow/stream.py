import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", nargs="+", required=True)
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

# The cells' abstracts are emptied and filled again from their layouts.
# Vias that the DEF placed stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)

empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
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
