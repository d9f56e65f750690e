import argparse
import sys

import klayout.db as db


def read_layer_map(path):
    """The kit's map gives each metal a drawing line (with NET), a pin line (PIN without NET) and a NAME line for the
    labels, and DIEAREA for the outline."""
    layers = {"drawing": {}, "pin": {}, "label": {}, "outline": None}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                continue
            name, purposes, layer = fields[0], fields[1].split(","), (int(fields[2]), int(fields[3]))
            if name == "DIEAREA":
                layers["outline"] = layer
            elif name == "NAME":
                for purpose in purposes:
                    layers["label"][purpose.split("/")[0]] = layer
            elif "NET" in purposes:
                layers["drawing"][name] = layer
            elif "PIN" in purposes:
                layers["pin"][name] = layer
    if layers["outline"] is None:
        sys.exit(f"{path} gives no DIEAREA layer")
    return layers


def read_abstract(path, faults):
    """Macro name, foreign name, size, pins with their use and port rectangles, and obstructions, in microns."""
    abstract = {"macro": None, "foreign": None, "size": None, "pins": {}, "obstructions": []}
    section, name, layer = None, None, None
    with open(path) as lines:
        for line in lines:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                abstract["macro"] = fields[1]
            elif keyword == "FOREIGN":
                abstract["foreign"] = fields[1]
            elif keyword == "SIZE":
                abstract["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                section, name = "pin", fields[1]
                abstract["pins"][name] = {"use": "SIGNAL", "shapes": []}
            elif keyword == "USE" and section == "pin":
                abstract["pins"][name]["use"] = fields[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and fields[1:] == ([] if section == "obs" else [name]):
                section = None
            elif keyword == "LAYER" and section:
                layer = fields[1]
            elif keyword == "RECT" and section:
                box = tuple(float(value) for value in fields[-4:])
                shapes = abstract["pins"][name]["shapes"] if section == "pin" else abstract["obstructions"]
                shapes.append((layer, box))
            elif keyword == "POLYGON" and section:
                faults.append(f"the abstract has a polygon on {layer}, which this check does not read")
    if abstract["macro"] is None or abstract["size"] is None:
        sys.exit(f"{path} has no macro with a size")
    return abstract


def record(report, faults, summary):
    """One line in the read-back report, PASS or FAIL with the first 20 faults, and the exit status."""
    if faults:
        count = f"{len(faults)} fault" + ("s" if len(faults) > 1 else "")
        lines = [f"gds: FAIL, {count}, {summary}"] + [f"    {fault}" for fault in faults[:20]]
        if len(faults) > 20:
            lines.append(f"    and {len(faults) - 20} more")
    else:
        lines = [f"gds: PASS, {summary}"]
    with open(report, "a") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + [f"    {fault}" for fault in faults]))
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    layers = read_layer_map(args.map)
    abstract = read_abstract(args.lef, faults)
    pins = abstract["pins"]

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        faults.append(f"no top cell {args.top} in the GDS")
        record(args.report, faults, "nothing compared")
    if abstract["macro"] != args.top or abstract["foreign"] not in (None, args.top):
        faults.append(f"the abstract's macro is {abstract['macro']} (foreign {abstract['foreign']}), the GDS cell "
                      f"{args.top}")
    scale = 1.0 / layout.dbu

    def to_box(box):
        return db.Box(*(round(value * scale) for value in box))

    def at(point):
        return f"({point.x * layout.dbu:.3f} {point.y * layout.dbu:.3f})"

    def extent(region):
        box = region.bbox()
        return f"{at(box.p1)} {at(box.p2)}"

    # PIN SHAPES AND LABELS
    # The merge gives every pin shape the name of its net as property 1. A shape without it takes the name of the
    # one label inside it.
    pin_shapes = {}
    labels = {}
    for layer, gds_layer in layers["label"].items():
        index = layout.find_layer(*gds_layer)
        if index is not None:
            labels[layer] = [(shape.text_string, shape.text_pos) for shape in top.shapes(index).each(db.Shapes.STexts)]
    for layer, gds_layer in layers["pin"].items():
        index = layout.find_layer(*gds_layer)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.polygon is None:
                continue
            name = shape.property(1)
            if name is None:
                inside = {text for text, point in labels.get(layer, []) if shape.polygon.inside(point)}
                name = inside.pop() if len(inside) == 1 else None
            if name is None:
                faults.append(f"a pin shape on {layer} at {extent(db.Region(shape.polygon))} has no name")
            pin_shapes.setdefault(layer, []).append((name, shape.polygon))

    def gds_region(name, layer):
        return db.Region([polygon for net, polygon in pin_shapes.get(layer, []) if net == name])

    # PINS
    shape_count = 0
    label_count = 0
    for name, pin in sorted(pins.items()):
        by_layer = {}
        for layer, box in pin["shapes"]:
            by_layer.setdefault(layer, db.Region()).insert(to_box(box))
        if not by_layer:
            faults.append(f"pin {name} has no shape in the abstract")
        for layer, expected in sorted(by_layer.items()):
            expected.merge()
            if layer not in layers["pin"]:
                faults.append(f"pin {name} is on {layer}, for which the layer map has no pin purpose")
                continue
            found = gds_region(name, layer)
            if found.is_empty():
                elsewhere = [other for other in sorted(pin_shapes) if not gds_region(name, other).is_empty()]
                if elsewhere:
                    faults.append(f"pin {name} is on {' '.join(elsewhere)} in the GDS and on {layer} in the abstract")
                else:
                    faults.append(f"pin {name} has no shape on {layer} in the GDS")
                continue
            pieces = found.count()
            found.merge()
            if not (found ^ expected).is_empty():
                faults.append(f"pin {name} on {layer} is at {extent(found)} in the GDS and at {extent(expected)} in "
                              f"the abstract")
                continue

            # The pin purpose marks the pin and the drawing purpose makes the mask, so the top cell's wiring must draw
            # every pin shape.
            metal = top.shapes(layout.find_layer(*layers["drawing"][layer]))
            for polygon in expected.each():
                drawn = db.Region([shape.polygon for shape in metal.each_touching(polygon.bbox()) if shape.polygon])
                if not (db.Region(polygon) - drawn).is_empty():
                    faults.append(f"pin {name} on {layer} is not all drawn at {extent(db.Region(polygon))}")
                    break

            shape_count += pieces
            texts = [point for text, point in labels.get(layer, []) if text == name]
            placed = [point for point in texts if any(polygon.inside(point) for polygon in expected.each())]
            if placed:
                label_count += len(placed)
            elif texts:
                faults.append(f"the label of pin {name} on {layer} is at {at(texts[0])}, off the pin")
            else:
                faults.append(f"pin {name} has no label on {layer}")

    # GDS pins and labels that the abstract does not have
    for layer, shapes in sorted(pin_shapes.items()):
        for net in sorted({net for net, polygon in shapes if net is not None}):
            if net not in pins or layer not in {shape_layer for shape_layer, box in pins[net]["shapes"]}:
                faults.append(f"the GDS has a pin {net} on {layer}, which the abstract does not")
    for layer, texts in sorted(labels.items()):
        for text in sorted({text for text, point in texts}):
            if text not in pins or layer not in {shape_layer for shape_layer, box in pins[text]["shapes"]}:
                faults.append(f"the GDS has a label {text} on {layer}, which the abstract has no pin for")

    # OUTLINE
    # The abstract states the L by its size and its obstructions, which cover the L on every layer and leave the
    # notch open, so their union clipped to the size is the outline.
    width, height = abstract["size"]
    bounds = db.Region(to_box((0.0, 0.0, width, height)))
    lef_outline = (db.Region([to_box(box) for layer, box in abstract["obstructions"]]) & bounds).merged()
    if lef_outline.is_empty():
        faults.append("the abstract has no obstructions, so it gives no outline but its size")
        lef_outline = bounds
    outline_layer = layers["outline"]
    index = layout.find_layer(*outline_layer)
    gds_outline = db.Region(top.shapes(index)).merged() if index is not None else db.Region()
    if gds_outline.is_empty():
        faults.append(f"the GDS has no outline on {outline_layer[0]}/{outline_layer[1]}")
    elif not (gds_outline ^ lef_outline).is_empty():
        difference = gds_outline ^ lef_outline
        faults.append(f"the GDS outline differs from the abstract's by {difference.area() * layout.dbu ** 2:.3f} um2 "
                      f"within {extent(difference)}")
    corners = " ".join(at(point) for polygon in gds_outline.each() for point in polygon.each_point_hull())

    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    record(args.report, faults, f"{args.gds.split('/')[-1]} against {args.lef.split('/')[-1]}, {len(pins)} pins "
           f"({signal} signal, {len(pins) - signal} supply), {shape_count} pin shapes equal to the abstract's and "
           f"drawn, {label_count} labels on their pins, outline on {outline_layer[0]}/{outline_layer[1]} "
           f"{corners or 'missing'} equal to the abstract's")


if __name__ == "__main__":
    main()
