#!/usr/bin/env python3
import argparse
from pathlib import Path
import re
import sys

UTILIZATION = 0.55
UTILIZATION_TOLERANCE = 0.01
TILE_DENSITY_BAR = 0.65
HALO_UM = 10.0
OUTLINE_LIMIT_UM2 = 7.0e6
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_NAME = re.compile(r"gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_baseline\.gen_macro\\?\[(\d+)\\?\]\.u_sram\.u_macro$")
CONTROL_PINS = ["clk0", "csb0", "web0"] + [f"addr0[{bit}]" for bit in range(2, 9)]
GOOD_ORIENTATIONS = {"FN": "MY", "S": "R180"}


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2))]
                if rects:
                    pins[pin.group(1)] = rects
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "", "pins": pins}
    return masters


# DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    die_text = re.search(r"DIEAREA (.*?);", text).group(1)
    die = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die_text)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        rows.append((x * scale, y * scale, (x + count_x * step_x) * scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components.append({"name": name, "master": master,
                           "x": int(place.group(2)) * scale if place else None,
                           "y": int(place.group(3)) * scale if place else None,
                           "orient": place.group(4) if place else None})
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        if place and not special:
            pins[match.group(1).replace("\\", "")] = (layer.group(1), int(place.group(1)) * scale,
                                                      int(place.group(2)) * scale)
    wired_layers = set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets:
        # Segments and patches only, because a lone via point on li1 is the router's access to a cell pin.
        wired_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \( [^)]*\) (?:\(|RECT)", nets.group(1)))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "wired_layers": wired_layers}


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def transform(rect, orient, width, height, x, y):
    """A LEF rectangle of a macro placed at (x, y) with a DEF orientation."""
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise ValueError(f"orientation {orient} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


class Report:
    def __init__(self, open_items):
        self.failures = 0
        self.open_items = open_items
        self.used = set()

    # A miss that the pending list carries under this check's key is printed as open and does not fail the check.
    def item(self, ok, what, detail=""):
        if ok:
            verdict = "pass"
        elif what in self.open_items:
            verdict = "OPEN"
            self.used.add(what)
        else:
            verdict = "FAIL"
            self.failures += 1
        print(f"{verdict:<4}  {what:<44} {detail}")


def read_pending(path, key):
    items = {}
    if not path:
        return items
    for line in Path(path).read_text().splitlines():
        if line.startswith(key + ":"):
            item, _, reason = line[len(key) + 1:].partition("  ")
            items[item.strip()] = reason.strip()
    return items


def main():
    parser = argparse.ArgumentParser(description="Floorplan targets of the placed block; exits 1 on any miss.")
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pending", help="pending list whose rows KEY:ITEM  REASON leave an item open")
    parser.add_argument("--key", default="", help="key of this check's rows in the pending list")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan_def)
    report = Report(read_pending(args.pending, args.key) if args.key else {})

    # OUTLINE
    die = placed["die"]
    xs, ys = sorted({x for x, _ in die}), sorted({y for _, y in die})
    die_width, die_height = xs[-1], ys[-1]
    outline = polygon_area(die)
    notch = [(x, y) for x, y in die if 0 < x < die_width and 0 < y < die_height]
    report.item(len(die) == 6 and len(notch) == 1, "outline is an L", f"{len(die)} vertices")
    notch_x, notch_y = notch[0] if notch else (die_width, die_height)
    report.item((die_width, notch_y) in die and (notch_x, die_height) in die, "notch at the northeast corner",
                f"{die_width - notch_x:.1f} x {die_height - notch_y:.1f} um")
    report.item(outline < OUTLINE_LIMIT_UM2, "outline under 7 mm2", f"{outline / 1e6:.3f} mm2, bounding box "
                f"{die_width:.1f} x {die_height:.1f} um")

    # MACROS
    macros, strangers = {}, []
    for component in placed["components"]:
        if component["master"] == SRAM:
            match = SRAM_NAME.search(component["name"])
            if match:
                macros[(int(match.group(1)), int(match.group(2)))] = component
            else:
                strangers.append(component["name"])
    report.item(len(macros) == 12 and not strangers, "twelve SRAMs found by lane and slot",
                f"{len(macros)}" + (f", unnamed: {strangers}" if strangers else ""))
    sram = masters[SRAM]
    width, height = sram["width"], sram["height"]
    box = {key: (m["x"], m["y"], m["x"] + width, m["y"] + height) for key, m in macros.items()}
    if len(macros) != 12:
        sys.exit(1)

    # TILES
    column_x = {lane: min(box[(lane, slot)][0] for slot in range(3)) for lane in range(4)}
    spine_bottom = max(box[(lane, slot)][3] for lane in (2, 3) for slot in range(3))
    spine_top = min(box[(lane, slot)][1] for lane in (0, 1) for slot in range(3))
    report.item(column_x[0] < column_x[1] and column_x[2] < column_x[3] and spine_bottom < spine_top,
                "north row lanes 0, 1 and south row lanes 2, 3", f"spine {spine_top - spine_bottom:.1f} um")
    tiles = {
        "lane 0": (0, spine_top, column_x[1], die_height),
        "lane 1": (column_x[1], spine_top, notch_x, die_height),
        "lane 2": (0, 0, column_x[3], spine_bottom),
        "lane 3": (column_x[3], 0, notch_x, spine_bottom),
        "spine": (0, spine_bottom, notch_x, spine_top),
        "hub": (notch_x, 0, die_width, notch_y),
    }

    # ORIENTATION AND PIN SIDES OF THE SRAMS
    for (lane, slot), m in sorted(macros.items()):
        label = f"lane {lane} slot {slot}"
        orient = GOOD_ORIENTATIONS.get(m["orient"])
        report.item(orient is not None, f"{label} is MY or R180", m["orient"])
        control = [transform(r, m["orient"], width, height, m["x"], m["y"]) for pin in CONTROL_PINS
                   for r in sram["pins"][pin]]
        east = box[(lane, slot)][2]
        report.item(all(abs(r[2] - east) < 0.01 for r in control), f"{label} control pins face its channel")
        data = [transform(r, m["orient"], width, height, m["x"], m["y"]) for r in sram["pins"]["dout0[0]"]]
        data_up = abs(data[0][3] - box[(lane, slot)][3]) < 0.01
        north = lane < 2
        wanted_up = {0: north, 1: not north, 2: north}[slot]
        report.item(data_up == wanted_up, f"{label} data pins face {'the data gap' if slot < 2 else 'the die edge'}")

    # HALOS
    keepouts = [(x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM) for x0, y0, x1, y1 in box.values()]
    row_height = masters["sky130_fd_sc_hd__tapvpwrvgnd_1"]["height"]
    bad_rows = sum(1 for x0, y, x1 in placed["rows"] for k in keepouts
                   if x0 < k[2] - 1e-3 and x1 > k[0] + 1e-3 and y < k[3] - 1e-3 and y + row_height > k[1] + 1e-3)
    report.item(bad_rows == 0, "no row within 10 um of a macro", f"{bad_rows} row pieces")
    # Fill cells stand only in the final layout and take no share of the density.
    cells = [c for c in placed["components"] if c["master"] in masters and masters[c["master"]]["class"].startswith("CORE")
             and "SPACER" not in masters[c["master"]]["class"]]
    intruders = 0
    for c in cells:
        m = masters[c["master"]]
        cx, cy = c["x"] + m["width"] / 2, c["y"] + m["height"] / 2
        intruders += any(k[0] < cx < k[2] and k[1] < cy < k[3] for k in keepouts)
    report.item(intruders == 0, "no cell within 10 um of a macro", f"{intruders} cells")

    # UTILIZATION
    def logic_area(design):
        return sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in design["components"]
                   if c["master"] in masters and masters[c["master"]]["class"].startswith("CORE")
                   and "WELLTAP" not in masters[c["master"]]["class"] and "SPACER" not in masters[c["master"]]["class"])

    free = sum((x1 - x0) * row_height for x0, _, x1 in placed["rows"])
    planned = logic_area(floorplan) / free
    report.item(abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE, "floorplan utilization at 55%",
                f"{100 * planned:.1f}% of {free / 1e6:.3f} mm2 of rows")
    print(f"      placed utilization {100 * logic_area(placed) / free:.1f}% (repair buffers and ties included)")

    # TILE DENSITY
    for name, (tx0, ty0, tx1, ty1) in tiles.items():
        rows = sum(max(0.0, min(x1, tx1) - max(x0, tx0)) * row_height for x0, y, x1 in placed["rows"]
                   if ty0 - 1e-3 <= y and y + row_height <= ty1 + 1e-3)
        area = 0.0
        for c in cells:
            m = masters[c["master"]]
            cx, cy = c["x"] + m["width"] / 2, c["y"] + m["height"] / 2
            if tx0 <= cx < tx1 and ty0 <= cy < ty1:
                area += m["width"] * m["height"]
        density = area / rows if rows else 0.0
        report.item(density <= TILE_DENSITY_BAR, f"{name} density under 65%", f"{100 * density:.1f}% of "
                    f"{rows / 1e6:.3f} mm2")

    # PORT SIDES
    pins = placed["pins"]

    def on_edge(name, edge):
        layer, x, y = pins[name]
        return {"west": abs(x) < 1 and spine_bottom - 60 <= y <= spine_top + 60,
                "notch west": abs(x - notch_x) < 1 and notch_y <= y <= notch_y + 400,
                "notch south": abs(y - notch_y) < 1 and notch_x <= x <= die_width,
                "south": abs(y) < 1 and x >= column_x[3] + width}[edge]

    sides = {
        "notch west": [f"s_bin_tdata[{bit}]" for bit in range(64)],
        "notch south": [f"s_bin_tdata[{bit}]" for bit in range(64, 128)] + ["s_bin_tvalid", "s_bin_tready",
                                                                           "s_bin_tlast", "s_bin_tuser[0]", "clk"],
        "west": [name for name in pins if name.startswith("m_strain_")],
        "south": [name for name in pins if name.startswith(("s_axil_", "scan_"))] + ["cfg_clk", "rst_n", "cfg_rst_n"],
    }
    missing = set(pins) - {name for names in sides.values() for name in names}
    report.item(not missing, "every port has a side", ", ".join(sorted(missing)))
    for edge, names in sides.items():
        wrong = [name for name in names if name not in pins or not on_edge(name, edge)]
        report.item(not wrong, f"ports on the {edge} edge", f"{len(names)} ports" + (f", off: {wrong[:4]}" if wrong else ""))

    # ROUTING LAYERS
    settings = open(args.settings).read()
    layers = re.search(r"set signal_layers (\S+)", settings)
    report.item(bool(layers) and layers.group(1) == "met1-met4", "flow routes signals on met1 to met4",
                layers.group(1) if layers else "no setting")
    pin_layers = {layer for layer, _, _ in pins.values()}
    report.item(pin_layers <= SIGNAL_LAYERS, "signal pins on met1 to met4", " ".join(sorted(pin_layers)))
    report.item(placed["wired_layers"] <= SIGNAL_LAYERS, "signal wires on met1 to met4",
                " ".join(sorted(placed["wired_layers"])) or "none yet")

    unused = sorted(set(report.open_items) - report.used)
    for item in unused:
        print(f"FAIL  pending row {args.key}:{item} carries no miss and must be removed")
    print(f"{report.failures + len(unused)} failed, {len(report.used)} open")
    sys.exit(1 if report.failures or unused else 0)


if __name__ == "__main__":
    main()
