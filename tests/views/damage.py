# ============================================================================
# damage.py  A damaged copy of the hand-off views, for the views check
# ============================================================================
#
# Copies the views folder and spoils one thing in it:
#   arc   one timing model (--model) loses every timing group of one input pin
#   layer one signal pin of the abstract moves to another layer
# The views check must then fail on that item alone.

import argparse
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--kind", choices=["arc", "layer"], required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--layer", default="M3")
parser.add_argument("--model", choices=["ss", "ff"], default="ff")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

source = Path(args.source)
target = Path(args.target)
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


if args.kind == "arc":
    path = target / f"gse_{args.model}.lib"
    text = path.read_text()
    match = re.search(r'pin\("%s"\)\s*\{' % re.escape(args.pin), text)
    if not match:
        sys.exit(f"damage: no pin {args.pin} in {path}")
    end = group_end(text, match.start())
    body = text[match.start():end]
    removed = 0
    while True:
        timing = re.search(r"\n\s*timing\(\)\s*\{", body)
        if not timing:
            break
        body = body[:timing.start()] + body[group_end(body, timing.start()):]
        removed += 1
    if removed == 0:
        sys.exit(f"damage: pin {args.pin} has no timing group")
    path.write_text(text[:match.start()] + body + text[end:])
    print(f"damage: removed {removed} timing groups of {args.pin} from {path}")
else:
    path = target / "gse.lef"
    text = path.read_text()
    match = re.search(r"PIN %s\n(.*?)END %s\n" % (re.escape(args.pin), re.escape(args.pin)), text, re.S)
    if not match:
        sys.exit(f"damage: no pin {args.pin} in {path}")
    body, count = re.subn(r"LAYER \S+ ;", f"LAYER {args.layer} ;", match.group(1))
    if count == 0:
        sys.exit(f"damage: pin {args.pin} has no layer")
    path.write_text(text[:match.start(1)] + body + text[match.end(1):])
    print(f"damage: moved {args.pin} to {args.layer} in {path}")
