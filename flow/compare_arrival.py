# ============================================================================
# compare_arrival.py  Clock arrivals of two releases, value by value
# ============================================================================

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="arrival file of the earlier release")
parser.add_argument("change", help="arrival file of the later release, same corner")
args = parser.parse_args()

ARRIVAL = re.compile(r"^(\S+) (\S+)$")
SKEW = re.compile(r"^skew (\S+) (\S+) over (\d+) registers$")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


# Values by clock and kind, in the order of the file, and the faults met
def read_arrivals(path):
    values = {}
    faults = []
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        return values, [f"{path}: {error.strerror}"]

    for index, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        skew = SKEW.match(line)
        arrival = ARRIVAL.match(line)
        try:
            if skew:
                key = (skew.group(1), "skew")
                value = (number(skew.group(2)), int(skew.group(3)))
                text = f"{skew.group(2)} ps over {skew.group(3)}"
            elif arrival and arrival.group(1) != "skew":
                key = (arrival.group(1), "arrival")
                value = (number(arrival.group(2)), None)
                text = f"{arrival.group(2)} ps"
            else:
                raise ValueError(line)
        except ValueError:
            faults.append(f"{path}:{index}: unreadable line '{line}'")
            continue
        if key in values:
            faults.append(f"{path}:{index}: second {key[1]} line for {key[0]}")
            continue
        values[key] = (value, text)

    if not values and not faults:
        faults.append(f"{path}: no arrival or skew line")
    return values, faults


def shown(entry):
    return "missing" if entry is None else entry[1]


base, base_faults = read_arrivals(args.base)
change, change_faults = read_arrivals(args.change)
faults = base_faults + change_faults
for fault in faults:
    print(f"FAIL  {fault}")

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

print(f"Clock arrivals of {args.base} against {args.change}")
print(f"      {'clock':<12} {'kind':<8} {'earlier':<24} later")
differences = 0
keys = list(base) + [key for key in change if key not in base]
for key in keys:
    before = base.get(key)
    after = change.get(key)
    same = before is not None and after is not None and before[0] == after[0]
    if not same:
        differences += 1
    print(f"{'PASS' if same else 'FAIL':<4}  {key[0]:<12} {key[1]:<8} {shown(before):<24} {shown(after)}")

failures = len(faults) + differences
if failures:
    print(f"ARRIVAL COMPARE FAIL ({failures})")
    sys.exit(1)
print("ARRIVAL COMPARE PASS")
