#!/usr/bin/env python3
"""Write B0's [frozen] table for sign-off, with the nets whose mcon vias the ECO changed under except."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROUTING = re.compile(r"\s(?=(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) )")
MCON_VIA = re.compile(r"^\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(L1M1\w*)$")

HEAD = """# Written by flow/b0_frozen.py from A0's and B0's final DEF; do not edit. make b0-frozen writes it again and fails
# when it differs from the committed copy.
#
# B0 keeps A0's cells, places, pins, outline, ports and li1 wiring. The used spare flops are new sinks of the clock
# tree. The layer freeze of li1 also counts the mcon vias that stand on li1, which B0 may change, so the nets that
# hold an mcon via at a place where the other revision has none are listed under except. No net's li1 wires differ
# (the script fails otherwise), and the ECO's own check and the base-layer XOR hold the li1 pads of those vias.
[frozen]
start = "build/paarl_se/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["li1"]
"""

SPARE_FLOPS = ["spare_tracker*_sdfxtp_1_*", "spare_status_sdfrtp_1_*"]


def li1_wiring(path):
    """Per net: a count of li1 wire statements and a count of mcon vias, from the NETS section."""
    wires, vias = {}, {}
    inside = False
    name = None
    text = []

    def finish():
        if name is None:
            return
        body = " ".join(text)
        net_wires, net_vias = Counter(), Counter()
        for part in ROUTING.split(body)[1:]:
            words = part.split()
            start = 2 if words[0] == "+" else 1
            if words[start] != "li1":
                continue
            words = words[start + 1:]
            if words and words[-1] == ";":
                words = words[:-1]
            if "+" in words:
                sys.exit(f"b0-frozen: {path}: unexpected attribute after the wiring of net {name}")
            while words and words[0] in ("TAPER", "TAPERRULE", "STYLE"):
                words = words[1:] if words[0] == "TAPER" else words[2:]
            rest = " ".join(words)
            via = MCON_VIA.match(rest)
            if via:
                net_vias[via.groups()] += 1
            elif "L1M1" in rest:
                sys.exit(f"b0-frozen: {path}: unreadable mcon via on net {name}: {rest!r}")
            else:
                net_wires[rest] += 1
        wires[name] = net_wires
        vias[name] = net_vias

    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                finish()
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                finish()
                name = stripped.split()[1].replace("\\", "")
                text = [stripped]
            elif name is not None:
                text.append(stripped)
        else:
            sys.exit(f"b0-frozen: {path} has no complete NETS section")
    if not wires:
        sys.exit(f"b0-frozen: {path} has no nets")
    return wires, vias


def via_places(vias):
    places = {}
    for name, counts in vias.items():
        for place in counts:
            places.setdefault(place, set()).add(name)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="A0's final DEF, the start of the freeze")
    parser.add_argument("--b0", required=True, help="B0's final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    a0_wires, a0_vias = li1_wiring(args.a0)
    b0_wires, b0_vias = li1_wiring(args.b0)
    empty = Counter()
    names = sorted(set(a0_wires) | set(b0_wires))
    wired = [name for name in names if a0_wires.get(name, empty) != b0_wires.get(name, empty)]
    if wired:
        sys.exit(f"b0-frozen: li1 wires differ on {len(wired)} nets, such as {wired[0]}")
    # The freeze compares li1 as drawn, so an mcon via counts where its place is new or gone, whichever net has it,
    # and the change goes by the name of the net that holds the via there.
    a0_places, b0_places = via_places(a0_vias), via_places(b0_vias)
    changed = set()
    for place in set(b0_places) - set(a0_places):
        changed |= b0_places[place]
    for place in set(a0_places) - set(b0_places):
        changed |= a0_places[place]
    if not changed:
        sys.exit("b0-frozen: no mcon via came or went, so B0 is not the ECO of this A0")
    changed = sorted(changed)
    vias = len(set(a0_places) ^ set(b0_places))

    entries = ",\n    ".join(f'"{name}"' for name in SPARE_FLOPS + changed)
    table = HEAD + f"except = [\n    {entries},\n]\n"
    table += ('reason = "spare flops that go into use join their nearest clock leaf, so they are added sinks of the '
              'clock tree; the listed nets hold mcon vias at places that are new or gone, which the metal-only revision may change"\n')
    Path(args.out).write_text(table)
    print(f"b0-frozen: {len(changed)} nets with {vias} mcon via places added or removed, li1 wires unchanged on "
          f"{len(names)} nets; {args.out}")


if __name__ == "__main__":
    main()
