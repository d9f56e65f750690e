import argparse
import collections
import re
import resource
import sys
import textwrap
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# FROZEN BASE LAYERS
# Each name must be found in the kit's tables with the purposes listed here. Every other purpose that the tables
# give the same layer is compared as well. The c-layers are the mask-level copies, of which the SRAM macros carry
# maskAdd and maskDrop shapes.
FROZEN = {
    # wells
    "nwell": ["drawing", "pin", "label"],
    "pwell": ["drawing", "pin", "label"],
    "pwelliso": ["pin", "label"],
    "dnwell": ["drawing"],
    "vhvi": ["drawing"],
    # diffusion and tap
    "diff": ["drawing", "pin", "label"],
    "tap": ["drawing", "pin", "label"],
    "fom": ["dummy"],
    # implants and threshold adjusts
    "nsdm": ["drawing"],
    "psdm": ["drawing"],
    "lvtn": ["drawing"],
    "hvtp": ["drawing"],
    "hvtr": ["drawing"],
    "hvi": ["drawing"],
    "hvntm": ["drawing"],
    "ldntm": ["drawing"],
    "tunm": ["drawing"],
    "ncm": ["drawing"],
    "rpm": ["drawing"],
    "urpm": ["drawing"],
    "npc": ["drawing"],
    # poly, contact and local interconnect
    "poly": ["drawing", "pin", "label"],
    "licon1": ["drawing", "pin"],
    "li1": ["drawing", "pin", "label"],
    # mask layers
    "cnwm": [],
    "cdnm": [],
    "cfom": [],
    "cnsdm": [],
    "cpsdm": [],
    "clvtnm": [],
    "chvtpm": [],
    "chvtrm": [],
    "chvntm": [],
    "cldntm": [],
    "clvom": [],
    "ctunm": [],
    "conom": [],
    "cncm": [],
    "crpm": [],
    "cnpc": [],
    "cp1m": [],
    "clicm1": [],
    "cli1m": [],
}

# Layers that B0 may change, counted for the record.
METAL = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]

# DEF purposes of the KLayout map, under the kit's purpose names
MAP_PURPOSES = {"NET": "drawing", "SPNET": "drawing", "VIA": "drawing", "PIN": "pin", "LEFPIN": "pin"}


def read_map(path, table):
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            pair = (int(fields[2]), int(fields[3]))
            if fields[0] == "DIEAREA":
                continue
            for purpose in fields[1].split(","):
                if fields[0] == "NAME":
                    layer, _, purpose = purpose.partition("/")
                    if purpose != "LABEL":
                        continue
                    name = f"{layer}.label"
                else:
                    name = f"{fields[0]}.{MAP_PURPOSES.get(purpose, purpose)}"
                table[name].add(pair)


# The layer properties name each entry "layer.purpose - L/D", or only "layer - L/D" for a drawing layer.
def read_properties(path, table):
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name is None or source is None:
            continue
        name_match = re.fullmatch(r"([\w.]+) - (\d+)/(\d+)", name.strip())
        source_match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if not name_match or not source_match:
            raise ValueError(f"{path}: unparsed entry: {name} {source}")
        pair = (int(source_match.group(1)), int(source_match.group(2)))
        if pair != (int(name_match.group(2)), int(name_match.group(3))):
            raise ValueError(f"{path}: {name} has source {source}")
        layer, _, purpose = name_match.group(1).partition(".")
        table[f"{layer}.{purpose or 'drawing'}"].add(pair)


def read_layer_table(map_path, properties_path=None):
    table = collections.defaultdict(set)
    read_map(map_path, table)
    if properties_path:
        read_properties(properties_path, table)
    return table


def names_of(table, layers):
    return sorted(name for name in table if name.partition(".")[0] in layers)


# How often each cell appears in the flattened top, so that flat counts need no walk of the instances per layer.
def placements(layout, top):
    times = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        if cell_index not in times:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            times[child] = times.get(child, 0) + times[cell_index] * instance.cell_inst.size()
    return times


def flat_counts(layout, times, index):
    shapes = 0
    texts = 0
    if index is None:
        return shapes, texts
    for cell_index, count in times.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        if cell_shapes.is_empty():
            continue
        cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        shapes += count * (cell_shapes.size() - cell_texts)
        texts += count * cell_texts
    return shapes, texts


def compare(a0, b0, pair, store, with_texts):
    row = {}
    regions = []
    texts = []
    for side, (layout, top, times) in (("a0", a0), ("b0", b0)):
        index = layout.find_layer(*pair)
        row[f"{side}_shapes"], row[f"{side}_texts"] = flat_counts(layout, times, index)
        if row[f"{side}_shapes"]:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
        else:
            regions.append(db.Region())
        # Texts are not polygons, so they are compared as a multiset of string and position.
        if with_texts and row[f"{side}_texts"]:
            flat = db.Texts(top.begin_shapes_rec(index))
            texts.append(collections.Counter((sys.intern(text.string), text.x, text.y) for text in flat.each()))
        else:
            texts.append(collections.Counter())

    if row["a0_shapes"] == 0 and row["b0_shapes"] == 0:
        difference = db.Region()
    elif row["a0_shapes"] == 0 or row["b0_shapes"] == 0:
        difference = regions[0] + regions[1]
        difference.merge()
    else:
        difference = regions[0] ^ regions[1]
    if difference.is_empty():
        row["xor_count"] = 0
        row["xor_area"] = 0.0
    else:
        # The deep store cuts large polygons into pieces, so the difference is merged flat before it is counted.
        flat = db.Region()
        flat.insert(difference)
        row["xor_count"] = flat.merged().count()
        row["xor_area"] = difference.area() * a0[0].dbu ** 2

    if with_texts:
        row["text_diff"] = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    else:
        row["text_diff"] = None
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True)
    parser.add_argument("--b0", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--properties")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    report = open(args.report, "w")

    def say(line=""):
        print(line, flush=True)
        report.write(line + "\n")

    def stop(reason):
        say(f"B0 XOR FAIL: {reason}")
        report.close()
        sys.exit(1)

    # LAYER NAMES
    try:
        table = read_layer_table(args.map, args.properties)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        stop(f"layer table unreadable: {error}")
    missing = []
    for layer, purposes in FROZEN.items():
        if not purposes and not names_of(table, [layer]):
            missing.append(layer)
        missing += [f"{layer}.{purpose}" for purpose in purposes if f"{layer}.{purpose}" not in table]
    missing += [layer for layer in METAL if not names_of(table, [layer])]
    if missing:
        stop(f"not in the layer table: {' '.join(missing)}")

    # A layer number can carry several names, so the rows go by number and list every name that maps to it.
    frozen_names = collections.defaultdict(list)
    for name in names_of(table, FROZEN):
        for pair in table[name]:
            frozen_names[pair].append(name)
    metal_names = collections.defaultdict(list)
    for name in names_of(table, METAL):
        for pair in table[name]:
            if pair not in frozen_names:
                metal_names[pair].append(name)

    # LAYOUTS
    sides = []
    for path in (args.a0, args.b0):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            stop(f"{path} unreadable: {error}")
        top = layout.cell(args.top)
        if top is None:
            stop(f"{path} has no cell {args.top}")
        say(f"{path}: {layout.cells()} cells, top {args.top}, {layout.layers()} layers")
        others = [cell.name for cell in layout.top_cells() if cell.name != args.top]
        if others:
            say(f"  other top cells, not compared: {' '.join(others[:10])}")
        sides.append((layout, top, placements(layout, top)))
    if sides[0][0].dbu != sides[1][0].dbu:
        stop(f"database units differ: {sides[0][0].dbu} and {sides[1][0].dbu}")
    say(f"layer table: {args.map}" + (f" and {args.properties}" if args.properties else ""))
    say(f"read in {time.time() - start:.0f} s")

    store = db.DeepShapeStore()
    store.threads = args.threads

    header = (f"{'layer':<36} {'gds':>7} {'A0 shapes':>10} {'B0 shapes':>10} {'A0 texts':>9} {'B0 texts':>9} "
              f"{'xor polygons':>12} {'xor um2':>10} {'texts differ':>12} {'s':>4}")

    # Rows with nothing in either file are listed by name after the table.
    def compare_group(title, names, with_texts):
        say()
        say(title)
        say(header + ("  result" if with_texts else ""))
        rows = []
        empty = []
        for pair in sorted(names, key=lambda pair: min(names[pair])):
            label = "/".join(sorted(names[pair]))
            layer_start = time.time()
            try:
                row = compare(sides[0], sides[1], pair, store, with_texts)
            except RuntimeError as error:
                stop(f"{label} {pair[0]}/{pair[1]} unreadable: {error}")
            if not any(row[key] for key in ("a0_shapes", "b0_shapes", "a0_texts", "b0_texts", "xor_count")):
                empty.append(f"{label} {pair[0]}/{pair[1]}")
                continue
            row["name"] = label
            row["pair"] = f"{pair[0]}/{pair[1]}"
            texts_differ = "-" if row["text_diff"] is None else row["text_diff"]
            line = (f"{label:<36} {row['pair']:>7} {row['a0_shapes']:>10} {row['b0_shapes']:>10} "
                    f"{row['a0_texts']:>9} {row['b0_texts']:>9} {row['xor_count']:>12} {row['xor_area']:>10.4f} "
                    f"{texts_differ:>12} {time.time() - layer_start:>4.0f}")
            if with_texts:
                row["passed"] = row["xor_count"] == 0 and row["text_diff"] == 0
                line += "  PASS" if row["passed"] else "  FAIL"
            say(line)
            rows.append(row)
        if empty:
            for line in textwrap.wrap("empty in both files: " + ", ".join(empty), 118, subsequent_indent="  "):
                say(line)
        return rows

    # FROZEN LAYERS
    failed = [row for row in compare_group("frozen layers", frozen_names, True) if not row["passed"]]

    # METAL LAYERS
    compare_group("mcon and above, for the record", metal_names, False)

    # LAYERS OF NEITHER GROUP
    other_names = collections.defaultdict(list)
    for layout, top, times in sides:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pair = (info.layer, info.datatype)
            if pair not in frozen_names and pair not in metal_names:
                other_names[pair] = sorted(name for name in table if pair in table[name]) or ["unnamed"]
    compare_group("other layers in the files, for the record", other_names, False)

    # VERDICT
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    say()
    say(f"time {time.time() - start:.0f} s, peak memory {peak:.0f} MB, {args.threads} threads")
    if failed:
        stop("; ".join(f"{row['name']} {row['pair']}: xor {row['xor_count']} polygons, {row['xor_area']:.4f} um2, "
                       f"{row['text_diff']} texts differ" for row in failed))
    say("B0 XOR PASS")
    report.close()


if __name__ == "__main__":
    main()
