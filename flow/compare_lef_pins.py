#!/usr/bin/env python3
# ============================================================================
# compare_lef_pins.py  Two abstracts' pins, compared shape by shape
# ============================================================================

import argparse
import re
import sys


def read_abstract(path):
    """Macro size and each pin's direction, use and shapes, by pin name."""
    size = None
    pins = {}
    pin = None
    in_port = False
    layer = None
    unread = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if pin is None:
                if words[0] == "SIZE":
                    size = (words[1], words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    if pin in pins:
                        unread.append(f"{path}:{number}: pin {pin} appears twice")
                    pins[pin] = {"direction": None, "use": None, "shapes": []}
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
                continue
            if words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and in_port:
                in_port = False
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port and layer:
                rect = tuple(round(float(value), 4) for value in words[1:5])
                pins[pin]["shapes"].append((layer, rect))
            else:
                unread.append(f"{path}:{number}: {line.strip()}")
    if pin is not None:
        unread.append(f"{path}: pin {pin} has no END")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins, unread


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="the abstract whose pins must be kept")
parser.add_argument("candidate", help="the abstract that must keep them")
args = parser.parse_args()

reference_size, reference, reference_unread = read_abstract(args.reference)
candidate_size, candidate, candidate_unread = read_abstract(args.candidate)

faults = []
for line in reference_unread + candidate_unread:
    faults.append(f"unread line {line}")
if not reference or not candidate:
    faults.append("an abstract holds no pin")
if reference_size != candidate_size:
    faults.append(f"size {candidate_size} differs from {reference_size}")
for name in sorted(set(reference) - set(candidate)):
    faults.append(f"pin {name} is missing")
for name in sorted(set(candidate) - set(reference)):
    faults.append(f"pin {name} is new")
for name in sorted(set(reference) & set(candidate)):
    old = reference[name]
    new = candidate[name]
    for key in ("direction", "use"):
        if old[key] != new[key]:
            faults.append(f"pin {name} {key} {new[key]}, was {old[key]}")
    if old["shapes"] != new["shapes"]:
        faults.append(f"pin {name} shapes {new['shapes']}, were {old['shapes']}")
    if not old["shapes"]:
        faults.append(f"pin {name} has no shape")

shapes = sum(len(entry["shapes"]) for entry in reference.values())
for fault in faults:
    print(f"FAIL  {fault}")
if faults:
    print(f"LEF PINS FAIL: {len(faults)} differences between {args.reference} and {args.candidate}")
    sys.exit(1)
print(f"LEF PINS PASS: {len(reference)} pins and {shapes} shapes of {args.candidate} "
      f"equal those of {args.reference} (size {reference_size[0]} x {reference_size[1]} um)")
