import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of an abstract with the first shapes of two pins swapped.")
parser.add_argument("--lef", required=True)
parser.add_argument("--pin", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
if len(args.pin) != 2:
    sys.exit("swap-pins: FAIL, name exactly two pins")

text = open(args.lef).read()
bodies = []
for pin in args.pin:
    found = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not found:
        sys.exit(f"swap-pins: FAIL, no pin {pin} in {args.lef}")
    rects = re.findall(r"RECT [^;]*;", found.group(1))
    if not rects:
        sys.exit(f"swap-pins: FAIL, pin {pin} has no RECT")
    bodies.append((found, rects[0]))

# Later text first, so that the earlier match's offsets stay valid.
(first, first_rect), (second, second_rect) = sorted(bodies, key=lambda item: item[0].start(1))
text = (text[:first.start(1)] + first.group(1).replace(first_rect, second_rect, 1) + text[first.end(1):second.start(1)]
        + second.group(1).replace(second_rect, first_rect, 1) + text[second.end(1):])
open(args.out, "w").write(text)
