#!/usr/bin/env python3
"""Overflow of a global route by floorplan region, and a map of it."""

import argparse
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

MARKER = re.compile(
    r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S,
)
MACRO = re.compile(r"^\s*- (gen_lane\\\[(\d+)\\\]\S*) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)")


def read_floorplan(def_path, macro_name, macro_size):
    die = None
    macros = []
    for line in open(def_path):
        if line.startswith("DIEAREA"):
            numbers = [int(value) / 1000.0 for value in re.findall(r"-?\d+", line)]
            die = list(zip(numbers[0::2], numbers[1::2]))
        match = MACRO.match(line)
        if match and match.group(3) == macro_name:
            x = int(match.group(4)) / 1000.0
            y = int(match.group(5)) / 1000.0
            macros.append((int(match.group(2)), x, y, x + macro_size[0], y + macro_size[1]))
    return die, macros


def read_size(lef_path):
    for line in open(lef_path):
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"no SIZE in {lef_path}")


def regions(die, macros):
    """Boxes of the floorplan's regions, most specific first."""
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    notch_x = min((x for x, y in die if 0 < x < width), default=width)
    notch_y = min((y for x, y in die if 0 < y < height), default=height)
    spine_bottom = max(top for lane, _, _, _, top in macros if lane >= 2)
    spine_top = min(bottom for lane, _, bottom, _, _ in macros if lane < 2)
    columns = {}
    for lane, left, bottom, right, top in macros:
        columns.setdefault(lane, [left, right, []])[2].append((bottom, top))
    boxes = []
    for lane in sorted(columns):
        left, right, slots = columns[lane]
        low, high = (0.0, spine_bottom) if lane >= 2 else (spine_top, height)
        edges = [low] + sorted(value for slot in slots for value in slot) + [high]
        for index in range(0, len(edges), 2):
            gap_bottom, gap_top = edges[index], edges[index + 1]
            if gap_top - gap_bottom < 1:
                continue
            kind = "strip" if index in (0, len(edges) - 2) else "gap"
            boxes.append((f"lane {lane} {kind} mouth", right - 60, gap_bottom, right + 30, gap_top))
            boxes.append((f"lane {lane} {kind}", left - 20, gap_bottom, right, gap_top))
        for bottom, top in slots:
            boxes.append((f"lane {lane} over macros", left, bottom, right, top))
        channel_right = columns[lane + 1][0] if lane % 2 == 0 else notch_x
        boxes.append((f"lane {lane} channel", right, low, channel_right, high))
    third = notch_x / 3
    boxes.append(("spine west", 0, spine_bottom, third, spine_top))
    boxes.append(("spine middle", third, spine_bottom, 2 * third, spine_top))
    boxes.append(("spine east", 2 * third, spine_bottom, notch_x, spine_top))
    boxes.append(("hub", notch_x, 0, width, notch_y))
    return boxes


def region_of(boxes, x, y):
    for name, left, bottom, right, top in boxes:
        if left <= x < right and bottom <= y < top:
            return name
    return "elsewhere"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def draw(path, die, macros, markers, scale):
    width = int(max(x for x, _ in die) / scale) + 1
    height = int(max(y for _, y in die) / scale) + 1
    pixels = bytearray([20, 20, 20] * width * height)
    notch_x = min((x for x, y in die if 0 < x < max(x for x, _ in die)), default=None)
    notch_y = min((y for x, y in die if 0 < y < max(y for _, y in die)), default=None)

    def fill(left, bottom, right, top, colour):
        for row in range(max(0, int(bottom / scale)), min(height, int(top / scale) + 1)):
            line = (height - 1 - row) * width
            for column in range(max(0, int(left / scale)), min(width, int(right / scale) + 1)):
                pixels[(line + column) * 3:(line + column) * 3 + 3] = bytes(colour)

    fill(0, 0, width * scale, height * scale, (235, 235, 235))
    if notch_x is not None:
        fill(notch_x, notch_y, width * scale, height * scale, (20, 20, 20))
    for left, bottom, right, top in macros:
        fill(left, bottom, right, top, (120, 120, 140))
    worst = max((over for *_, over in markers), default=1)
    for left, bottom, right, top, over in markers:
        share = min(1.0, over / worst)
        fill(left, bottom, right, top, (255, int(200 * (1 - share)), 0))
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the placed design")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="microns a pixel")
    options = parser.parse_args()

    die, macros = read_floorplan(options.def_path, options.macro, read_size(options.macro_lef))
    if not die or len(macros) == 0:
        raise SystemExit("no outline or no macros in the DEF")
    boxes = regions(die, macros)

    totals = defaultdict(lambda: [0, 0, 0])
    markers = []
    hotspots = []
    # The router writes its congestion report only when some gcell edge is over capacity. The route stage deletes
    # the reports before it routes, so a missing report means none was written in this session.
    report_written = os.path.exists(options.report)
    text = open(options.report).read() if report_written else ""
    for direction, capacity, usage, over, *box in MARKER.findall(text):
        left, bottom, right, top = (float(value) for value in box)
        name = region_of(boxes, (left + right) / 2, (bottom + top) / 2)
        total = totals[name]
        total[0 if direction == "Horizontal" else 1] += int(over)
        total[2] += 1
        markers.append((left, bottom, right, top, int(over)))
        hotspots.append((int(over), direction, int(capacity), int(usage), name, left, bottom))

    with open(options.table, "w") as table:
        if not report_written:
            table.write(f"the router wrote no congestion report {options.report}: no gcell edge over capacity\n")
        table.write(f"{'region':28} {'horizontal':>10} {'vertical':>9} {'gcells':>7}\n")
        for name in sorted(totals, key=lambda key: -(totals[key][0] + totals[key][1])):
            horizontal, vertical, count = totals[name]
            table.write(f"{name:28} {horizontal:10d} {vertical:9d} {count:7d}\n")
        horizontal = sum(value[0] for value in totals.values())
        vertical = sum(value[1] for value in totals.values())
        table.write(f"{'total':28} {horizontal:10d} {vertical:9d} {len(markers):7d}\n")
        short = sum(1 for _, _, capacity, usage, *_ in hotspots if usage > capacity)
        table.write(f"{'short of tracks':28} {short:10d}\n\nworst gcell edges\n")
        for over, direction, capacity, usage, name, left, bottom in sorted(hotspots, reverse=True)[:15]:
            table.write(f"  {over:3d} over  {direction:10} {usage:3d}/{capacity:<3d}  at ({left:.0f}, {bottom:.0f})  {name}\n")
    draw(options.png, die, [box[1:] for box in macros], markers, options.scale)
    print(open(options.table).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
