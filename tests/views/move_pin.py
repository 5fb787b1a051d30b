#!/usr/bin/env python3
# ============================================================================
# move_pin.py  Copy of an abstract with one pin moved
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, default=0.0)
parser.add_argument("--dy", type=float, default=0.0)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

moved = 0
pin = None
lines = []
with open(args.source) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and words[1:] == [pin]:
            pin = None
        elif pin == args.pin and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            corners = (x0 + args.dx, y0 + args.dy, x1 + args.dx, y1 + args.dy)
            line = indent + "RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in corners) + " ;\n"
            moved += 1
        lines.append(line)

if moved == 0:
    sys.exit(f"pin {args.pin} has no shape in {args.source}")
with open(args.target, "w") as handle:
    handle.writelines(lines)
print(f"moved {moved} shapes of {args.pin} by ({args.dx}, {args.dy}) um into {args.target}")
