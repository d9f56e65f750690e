import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from b0_xor import read_layer_table  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--properties")
parser.add_argument("--cell", default="sky130_fd_sc_hd__nand2_1")
parser.add_argument("--site", type=float, default=0.46)
parser.add_argument("--out", required=True)
args = parser.parse_args()

table = read_layer_table(args.map, args.properties)
if len(table["li1.drawing"]) != 1:
    sys.exit(f"li1.drawing is {sorted(table['li1.drawing'])} in the layer table")
li1 = next(iter(table["li1.drawing"]))
os.makedirs(args.out, exist_ok=True)


def read():
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    return layout, top


# UNCHANGED COPY
# Read and written like the bad copies, so the XOR can be seen to pass on what this script writes.
layout, top = read()
layout.write(os.path.join(args.out, "unchanged.gds"))

# ONE CELL MOVED BY A SITE
layout, top = read()
master = layout.cell(args.cell)
if master is None:
    sys.exit(f"no cell {args.cell} in {args.gds}")
instances = sorted((instance for instance in top.each_inst() if instance.cell_index == master.cell_index()),
                   key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
if not instances:
    sys.exit(f"no instance of {args.cell} in {args.top}")
instance = instances[len(instances) // 2]
before = instance.dtrans.disp
instance.dtrans = db.DTrans(args.site, 0) * instance.dtrans
print(f"moved_cell: {args.cell} at {before.x:.3f} {before.y:.3f} moved to {instance.dtrans.disp.x:.3f} "
      f"{instance.dtrans.disp.y:.3f}")
layout.write(os.path.join(args.out, "moved_cell.gds"))

# ONE LI1 SHAPE ADDED
# The square goes on the first free spot of a 10 um grid from the middle of the block outward, so that no li1 of a
# cell already covers it.
layout, top = read()
index = layout.find_layer(*li1)
box = top.dbbox()
middle = box.center()
size = 0.34
candidates = sorted(
    ((middle.x + 10 * i, middle.y + 10 * j) for i in range(-50, 51) for j in range(-50, 51)),
    key=lambda point: abs(point[0] - middle.x) + abs(point[1] - middle.y))
for x, y in candidates:
    square = db.DBox(x, y, x + size, y + size)
    window = square.enlarged(0.5, 0.5)
    if top.begin_shapes_rec_overlapping(index, window).at_end():
        break
else:
    sys.exit("no free spot for the li1 square")
top.shapes(index).insert(square)
print(f"added_li1: {size} x {size} um square on {li1[0]}/{li1[1]} at {x:.3f} {y:.3f}")
layout.write(os.path.join(args.out, "added_li1.gds"))
