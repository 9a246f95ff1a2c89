import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# DEF WITH ITS WIRES
# The LEFs are named by their full paths, so the vias of the DEF are found wherever the run starts.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments.map
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.dbu = 0.001
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)

# CELL LAYOUTS
# The cells that the DEF reader made from LEF abstracts are emptied and take the kit's (or the partition's)
# drawn layouts in their place. Via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in arguments.gds:
    layout.read(path, merge)

# TOP CELL ALONE
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.top).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_")]
for name in empty:
    print(f"stream: cell {name} has no layout")
result.write(arguments.out)
print(f"stream: {arguments.out}, {result.cells()} cells")
sys.exit(1 if empty else 0)
