import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from gds_readback import read_layer_map  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--unlabel", required=True, help="pin whose label is taken out")
parser.add_argument("--move", required=True, help="pin whose shape and label move by --step along the edge")
parser.add_argument("--step", type=float, default=2.0)
parser.add_argument("--relayer", required=True, help="pin whose shape and label go to the next metal up")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layers = read_layer_map(args.map)
metals = [f"met{number}" for number in range(1, 6)]
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.gds}")


def find(name):
    """The metal, pin shape and label of a signal pin, from the top cell."""
    for metal in metals:
        pin_index = layout.find_layer(*layers["pin"][metal])
        label_index = layout.find_layer(*layers["label"][metal])
        if pin_index is None or label_index is None:
            continue
        shapes = [shape for shape in top.shapes(pin_index).each() if shape.property(1) == name]
        texts = [shape for shape in top.shapes(label_index).each(db.Shapes.STexts) if shape.text_string == name]
        if len(shapes) == 1 and len(texts) == 1:
            return metal, shapes[0], texts[0]
    sys.exit(f"no pin {name} with one shape and one label in {args.top}")


# LABEL TAKEN OUT
metal, shape, text = find(args.unlabel)
print(f"{args.unlabel}: label on {metal} at {text.text_dpos} taken out")
top.shapes(text.layer).erase(text)

# SHAPE MOVED ALONG THE EDGE
# The label moves with the shape, so that only the shape's place is wrong.
metal, shape, text = find(args.move)
box = shape.box
step = db.DVector(0, args.step) if box.width() > box.height() else db.DVector(args.step, 0)
shape.transform(db.DTrans(step))
text.transform(db.DTrans(step))
print(f"{args.move}: shape and label on {metal} moved by {args.step} um along the edge")

# SHAPE ON ANOTHER LAYER
metal, shape, text = find(args.relayer)
above = metals[metals.index(metal) + 1]
for old, new in ((shape, layers["pin"][above]), (text, layers["label"][above])):
    top.shapes(layout.layer(*new)).insert(old)
    top.shapes(old.layer).erase(old)
print(f"{args.relayer}: shape and label moved from {metal} to {above}")

# OUTLINE AS THE BOUNDING BOX
# As a merge writes it that takes the die's box and not its polygon.
outline = top.shapes(layout.layer(*layers["outline"]))
box = db.Region(outline).bbox()
outline.clear()
outline.insert(box)
print(f"outline: the L replaced by its bounding box {box.to_dtype(layout.dbu)}")

layout.write(args.out)
