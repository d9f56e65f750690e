#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="Split a layout's workload power by class, clock level and unit.")
parser.add_argument("--tables", required=True, type=Path, help="folder of the typical-corner session's tables")
parser.add_argument("--signoff-report", type=Path, help="sign-off's report.json of the same layout, for comparison")
parser.add_argument("--macro-mw", type=float, default=72.0, help="the fixed SRAM figure, added as its own class")
parser.add_argument("--label", default="")
args = parser.parse_args()


def read(path):
    if not path.is_file():
        sys.exit(f"power-breakdown: FAIL, {path} is missing")
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"power-breakdown: FAIL, {path} is empty")
    for row in rows:
        row["total"] = sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")) * 1e3
        row["cell"] = row["cell"].replace("sky130_fd_sc_hd__", "")
    return rows


rows = read(args.tables / "instances.tsv")
clock_only = {row["instance"]: float(row["internal_w"]) * 1e3 for row in read(args.tables / "flops_clock_only.tsv")}


# CLASSES
# The clock network is split by level: the trunk and its taps, the pads that set the SRAM lead and match cfg_clk,
# the builder's branch and leaf buffers, the clock gates, and the flops' own clock pins. Buffers whose output is
# not a clock net are data buffers, wherever their cell came from.
def level(row):
    name = row["instance"].split(".")[-1]
    cell = row["cell"]
    if cell.startswith("sky130_sram"):
        return "SRAM view"
    if "dlclkp" in cell:
        return "clock gates"
    if row["output_use"] == "CLOCK" or name.startswith("clk_"):
        if re.match(r"clk_(root|trunk|tap)", name):
            return "clock trunk and taps"
        if "_pad" in name:
            return "clock pads"
        if name.startswith("clkbuf_leaf"):
            return "clock leaf buffers"
        return "clock branch buffers"
    if cell.startswith("sdf") or cell.startswith("df"):
        return "flip-flops"
    if re.match(r"(clk)?(buf|inv|dlygate|dlymetal|bufinv)", cell):
        return "data buffers and inverters"
    return "combinational"


def unit(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    parts = name.split(".")
    if len(parts) == 1:
        return "flat names (repair, synthesis)"
    depth = 4 if parts[0].startswith("gen_lane") else 2
    return ".".join(part.split("$")[0] for part in parts[:depth])


classes = defaultdict(float)
counts = defaultdict(int)
units = defaultdict(lambda: defaultdict(float))
for row in rows:
    kind = level(row)
    if kind == "flip-flops":
        clock = clock_only.get(row["instance"])
        if clock is None:
            sys.exit(f"power-breakdown: FAIL, flop {row['instance']} has no clock-only figure")
        classes["flop clock pins"] += clock
        classes["flip-flops, data"] += row["total"] - clock
        counts["flop clock pins"] += 1
        counts["flip-flops, data"] += 1
        units[unit(row["instance"])]["flops"] += row["total"]
        units[unit(row["instance"])]["flop count"] += 1
    else:
        classes[kind] += row["total"]
        counts[kind] += 1
        if kind in ("combinational", "data buffers and inverters"):
            units[unit(row["instance"])]["logic"] += row["total"]

order = ["SRAM view", "clock trunk and taps", "clock pads", "clock branch buffers", "clock gates",
         "clock leaf buffers", "flop clock pins", "flip-flops, data", "data buffers and inverters", "combinational"]
session = sum(classes.values())

# REPORT
print(f"Workload power by class at tt{(' (' + args.label + ')') if args.label else ''}, mW")
print(f"{'class':34s} {'cells':>8s} {'mW':>8s}")
print(f"{'SRAM, fixed figure':34s} {12:8d} {args.macro_mw:8.1f}")
for kind in order:
    print(f"{kind:34s} {counts[kind]:8d} {classes[kind]:8.1f}")
clock_network = sum(classes[kind] for kind in order[1:7])
print(f"{'total':34s} {len(rows) + 12:8d} {session + args.macro_mw:8.1f}")
print(f"clock network, trunk to flop clock pins: {clock_network:.1f} mW")
if args.signoff_report:
    import json
    figure = json.loads(args.signoff_report.read_text()).get("figures", {}).get("power_mw")
    if figure is None:
        sys.exit(f"power-breakdown: FAIL, {args.signoff_report} has no power figure")
    print(f"sign-off's figure of the same layout: {figure:.1f} mW, this session {session + args.macro_mw - figure:+.1f} mW from it")
print()
print("Flip-flops and logic by unit, mW (logic: combinational cells and data buffers named in the unit)")
print(f"{'unit':56s} {'flops':>6s} {'flop mW':>8s} {'logic mW':>8s}")
for name, figures in sorted(units.items(), key=lambda item: -(item[1]["flops"] + item[1]["logic"]))[:25]:
    print(f"{name:56s} {int(figures['flop count']):6d} {figures['flops']:8.1f} {figures['logic']:8.1f}")
