#!/usr/bin/env python3
"""Cell area of each stage's DEF by class, and the growth from one stage to the next.

Classes follow the instance names that the flow's steps give: taps, spare islands, port buffers, clock tree
(trunk, taps, pads and the builder's buffers), hold buffers, buffers of setup and design repair, antenna
diodes and tie cells. A cell that keeps its name but changes its master counts its area change as resizing.
Fill and decap cells are left out, and so are the SRAMs.
"""
import argparse
import collections
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r'\s*MACRO\s+(\S+)', line)
            if match:
                macro = match.group(1)
            match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if match and macro:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


def read_components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
            if match:
                cells[match.group(1)] = match.group(2)
    if not cells:
        sys.exit(f'growth: no components in {path}')
    return cells


def classify(name, master):
    leaf = name.split('.')[-1]
    if 'tapvpwrvgnd' in master:
        return 'taps'
    if re.search(r'fill|decap', master):
        return None
    if 'sram' in master:
        return None
    if leaf.startswith('ANTENNA') or 'diode' in master:
        return 'antenna diodes'
    if leaf.startswith('spare'):
        return 'spares'
    if re.match(r'(input|output)\d', leaf) or leaf.startswith('scan_in_buf'):
        return 'port buffers'
    if re.match(r'clk_|clkbuf_|clkload', leaf) or re.search(r'clkbuf|clkinv|clkdlybuf', master):
        return 'clock tree'
    if leaf.startswith('hold'):
        return 'hold buffers'
    if re.match(r'(rebuffer|split|clone|load_slew|max_cap|max_length|wire|antload)\d', leaf):
        return 'repair buffers'
    if 'conb' in master:
        return 'tie cells'
    return 'logic'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--stage', action='append', required=True, help='label=path of a DEF, in flow order')
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    stages = []
    for item in args.stage:
        label, path = item.split('=', 1)
        stages.append((label, read_components(path)))
    missing = {m for _, cells in stages for m in cells.values() if m not in sizes and 'sram' not in m}
    if missing:
        sys.exit(f'growth: no size for {sorted(missing)[:5]}')

    order = ['logic', 'resizing', 'taps', 'spares', 'port buffers', 'clock tree', 'hold buffers', 'repair buffers',
             'antenna diodes', 'tie cells']
    table = []
    previous = None
    for label, cells in stages:
        area = collections.Counter()
        for name, master in cells.items():
            kind = classify(name, master)
            if kind:
                area[kind] += sizes[master]
        resize = collections.Counter()
        if previous:
            for name, master in cells.items():
                old = previous.get(name)
                kind = classify(name, master)
                if old and old != master and kind:
                    resize[kind] += sizes[master] - sizes[old]
        table.append((label, area, resize))
        previous = cells

    print('cell area by class in um2 (fill, decap and SRAMs left out); resizing is the area change of cells that')
    print('kept their name and changed their master since the stage before, and is part of its class\'s figure')
    print(f"{'class':16s}" + ''.join(f'{label:>12s}' for label, _, _ in table))
    for kind in order:
        if kind == 'resizing':
            row = [sum(resize.values()) for _, _, resize in table]
        else:
            row = [area[kind] for _, area, _ in table]
        print(f'{kind:16s}' + ''.join(f'{value:12.0f}' for value in row))
    print(f"{'total':16s}" + ''.join(f'{sum(area.values()):12.0f}' for _, area, _ in table))


if __name__ == '__main__':
    main()
