import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL LAYOUTS
# Every cell and macro comes from the kit's GDS, and the LEF views only give the DEF reader its layers and sites.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_fills = True

layout = db.Layout()
layout.read(args.def_file, options)

# CHECKS
# A cell that the GDS libraries lack would leave an empty box in the stream.
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"no top cell {args.top} in {args.def_file}")
library_cells = {cell.name for library in libraries for cell in library.each_cell()}
empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.name not in library_cells and cell.is_empty()
)
if empty:
    raise SystemExit(f"cells without layout: {' '.join(empty[:20])}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.delete()

layout.write(args.out)
print(f"wrote {args.out}: {layout.cells()} cells, top {args.top}")
