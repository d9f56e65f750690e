#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Hold a revision's abstract and outline against the reference revision's.")
parser.add_argument("--reference-lef", required=True, type=Path)
parser.add_argument("--lef", required=True, type=Path)
parser.add_argument("--reference-def", required=True, type=Path)
parser.add_argument("--def", dest="def_file", required=True, type=Path)
parser.add_argument("--report", required=True, type=Path)
parser.add_argument("--order", action="store_true",
                    help="compare each pin's edge and place in its edge's order, not the outline and shapes")
args = parser.parse_args()


# LEF READING
# Pins are compared by direction, use and port shapes. Antenna figures and obstructions follow the inside of the
# block, so they are counted but may differ.
def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"abstract-compare: FAIL, no MACRO in {path}")
    name, body = macro.groups()
    head = {}
    for key in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY"):
        found = re.search(rf"^  {key} (.*?) ;", body, re.M)
        head[key] = found.group(1).split() if found else None
    pins = {}
    antennas = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
                elif words[0] in ("POLYGON", "VIA", "CLASS"):
                    shapes.append((layer, words[0], tuple(words[1:])))
                else:
                    sys.exit(f"abstract-compare: FAIL, unread line in pin {pin} of {path}: {line.strip()}")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
        antennas[pin] = sorted(re.findall(r"ANTENNA\S+ [^;]*;", pin_body))
    obstructions = len(re.findall(r"^\s+RECT ", body.split("\n  OBS", 1)[1], re.M)) if "\n  OBS" in body else 0
    return name, head, pins, antennas, obstructions


def read_die(path):
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("DIEAREA"):
                return re.findall(r"\( (-?\d+) (-?\d+) \)", line)
    sys.exit(f"abstract-compare: FAIL, no DIEAREA in {path}")


reference_name, reference_head, reference_pins, reference_antennas, reference_obs = read_lef(args.reference_lef)
name, head, pins, antennas, obs = read_lef(args.lef)
faults = []



def finish(lines, verdict):
    lines = lines + [f"FAIL {fault}" for fault in faults] + [verdict]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


def edge_order(pins, die_points, units):
    # Each pin is put on the outline edge nearest its first shape's centre, and each edge's pins are listed in
    # their order along it.
    corners = [(int(x) / units, int(y) / units) for x, y in die_points]
    edges = {}
    for pin, (_, _, shapes) in pins.items():
        rects = [shape[1] for shape in shapes if len(shape) == 2]
        if not rects:
            continue
        x = (rects[0][0] + rects[0][2]) / 2
        y = (rects[0][1] + rects[0][3]) / 2
        best = None
        for index, (start, end) in enumerate(zip(corners, corners[1:] + corners[:1])):
            if start[0] == end[0]:
                distance = abs(x - start[0]) if min(start[1], end[1]) <= y <= max(start[1], end[1]) else 1e9
                along = y
            else:
                distance = abs(y - start[1]) if min(start[0], end[0]) <= x <= max(start[0], end[0]) else 1e9
                along = x
            if best is None or distance < best[0]:
                best = (distance, index, along)
        edges.setdefault(best[1], []).append((best[2], pin))
    return {index: [pin for _, pin in sorted(row)] for index, row in edges.items()}


def die_units(path):
    with open(path) as def_file:
        for line in def_file:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
    sys.exit(f"abstract-compare: FAIL, no units in {path}")


# OUTLINE
if args.order:
    reference_die = read_die(args.reference_def)
    die = read_die(args.def_file)
    if len(die) != len(reference_die):
        faults.append(f"DEF outline of {len(die)} points, reference {len(reference_die)}")
    order = edge_order(pins, die, die_units(args.def_file))
    reference_order = edge_order(reference_pins, reference_die, die_units(args.reference_def))
    for index in sorted(set(order) | set(reference_order)):
        row, reference_row = order.get(index, []), reference_order.get(index, [])
        if row != reference_row:
            place = next((k for k, (a, b) in enumerate(zip(row, reference_row)) if a != b), min(len(row), len(reference_row)))
            faults.append(f"edge {index}, place {place}: {row[place:place + 2]}, reference {reference_row[place:place + 2]}")
    for pin in sorted(set(reference_pins) ^ set(pins)):
        faults.append(f"pin {pin} in one abstract only")
    finish([f"{args.lef} against {args.reference_lef}, pin edges and order",
            f"pins: {len(pins)} here, {len(reference_pins)} in the reference, on {len(order)} edges"],
           f"PIN ORDER {'FAIL' if faults else 'PASS'}: {len(faults)} differences in pin edges and order")

if name != reference_name:
    faults.append(f"macro {name}, reference {reference_name}")
for key in reference_head:
    if head[key] != reference_head[key]:
        faults.append(f"{key} {head[key]}, reference {reference_head[key]}")
reference_die = read_die(args.reference_def)
die = read_die(args.def_file)
if die != reference_die:
    faults.append(f"DEF outline {die}, reference {reference_die}")

# PINS
for pin in sorted(set(reference_pins) - set(pins)):
    faults.append(f"pin {pin} missing")
for pin in sorted(set(pins) - set(reference_pins)):
    faults.append(f"pin {pin} not in the reference")
for pin in sorted(set(pins) & set(reference_pins)):
    direction, use, shapes = pins[pin]
    reference_direction, reference_use, reference_shapes = reference_pins[pin]
    if (direction, use) != (reference_direction, reference_use):
        faults.append(f"pin {pin} {direction} {use}, reference {reference_direction} {reference_use}")
    if shapes != reference_shapes:
        faults.append(f"pin {pin} shapes {shapes[:3]}, reference {reference_shapes[:3]}")
if not pins:
    faults.append("no pins read")
antenna_changes = sum(antennas[pin] != reference_antennas[pin] for pin in set(pins) & set(reference_pins))

# REPORT
finish([f"{args.lef} against {args.reference_lef}",
        f"outline: SIZE {' '.join(head['SIZE'] or [])}, DEF outline of {len(die)} points",
        f"pins: {len(pins)} here, {len(reference_pins)} in the reference",
        f"not compared: antenna figures (differ on {antenna_changes} pins), obstructions ({obs} here, "
        f"{reference_obs} in the reference)"],
       f"ABSTRACT COMPARE {'FAIL' if faults else 'PASS'}: {len(faults)} differences in outline and pins")
