#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

# The sign-off command reads design.json paths from the project's root, so the copy's own design.json is
# pointed at the copy, and the bench is told where the copy's cases are.
parser = argparse.ArgumentParser(description="Point the B0 copy's design.json at the copy.")
parser.add_argument("tree", type=Path)
arguments = parser.parse_args()

tree = arguments.tree.as_posix().rstrip("/")
path = arguments.tree / "design.json"
design = json.loads(path.read_text())


def inside(name):
    return f"{tree}/{name}"


design["files"] = [inside(name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [inside(name) for name in bench["files"]]
bench["data"] = [inside(name) for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={tree}/tests/cases" for entry in bench["plusargs"]]
design["spec"] = inside(design["spec"])
design["model"] = inside(design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
