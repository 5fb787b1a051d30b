#!/usr/bin/env python3
# ============================================================================
# cell_share.py  Cells and area of the lanes, the banks and the rest
# ============================================================================
"""Shares of a flat synthesized netlist by unit.

Registers, clock gates and macros keep their RTL names, so each belongs to
a lane (g_slice[k].u_slice.u_lane), a bank (g_slice[k].u_slice.g_bank[b])
or the rest. A gate has no such name: it joins the unit of the nearest
register, clock gate or macro that it feeds, found by a walk back from
their inputs, one gate level at a time for all units at once; where two
units reach a gate at the same level, lanes come before banks and banks
before the rest. Areas are the synthesis report's per cell. Fails on a
netlist without lane or bank cells, or an area report that lacks a cell.
"""

import argparse
import re
import sys
from collections import defaultdict

UNITS = ("lanes", "banks", "rest")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHLx|DLLx|ASYNC|fakeregfile)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def unit_of(name):
    if re.match(r"g_slice\[\d+\]\.u_slice\.u_lane\.", name):
        return "lanes"
    if re.match(r"g_slice\[\d+\]\.u_slice\.g_bank\[\d+\]\.u_bank\.", name):
        return "banks"
    return "rest"


def read_areas(path):
    areas = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_75t_\w+|fakeregfile_\w+)\s*$", line)
            if match:
                count, total, master = int(match.group(1)), float(match.group(2)), match.group(3)
                areas[master] = total / count
    return areas


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                             text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            value = pin.group(2).strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [net.strip() for net in value.strip("{} ").split(",") if net.strip()]
            else:
                pins[pin.group(1)] = [value] if value else []
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("cell_usage")
    args = parser.parse_args()

    areas = read_areas(args.cell_usage)
    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"FAIL  no cell read from {args.netlist}")

    driver = {}
    label = {}
    frontier = {unit: [] for unit in UNITS}
    for index, (master, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("fakeregfile") and pin.startswith("rdata_out")):
                for net in nets:
                    driver[net] = index
        if SEQUENTIAL.match(master):
            unit = unit_of(name)
            label[index] = unit
            frontier[unit].append(index)

    # One gate level a round, every unit at once, lanes first within a round
    while any(frontier.values()):
        reached = {unit: [] for unit in UNITS}
        for unit in UNITS:
            for index in frontier[unit]:
                master, name, pins = cells[index]
                for pin, nets in pins.items():
                    if pin in OUTPUT_PINS or pin.startswith("rdata_out"):
                        continue
                    for net in nets:
                        source = driver.get(net)
                        if source is None or source in label:
                            continue
                        label[source] = unit
                        reached[unit].append(source)
        frontier = reached

    counts = defaultdict(int)
    area = defaultdict(float)
    missing = set()
    for index, (master, name, pins) in enumerate(cells):
        unit = label.get(index, "rest")
        counts[unit] += 1
        if master not in areas:
            missing.add(master)
            continue
        area[unit] += areas[master]
    if missing:
        sys.exit(f"FAIL  no area for {sorted(missing)[:5]}")
    if counts["lanes"] == 0 or counts["banks"] == 0:
        sys.exit("FAIL  no lane or no bank cell found")

    total_cells = sum(counts.values())
    total_area = sum(area.values())
    print(f"{'Unit':8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
    for unit in UNITS:
        print(f"{unit:8} {counts[unit]:8d} {100.0 * counts[unit] / total_cells:6.1f}% "
              f"{area[unit]:10.1f} {100.0 * area[unit] / total_area:6.1f}%")
    print(f"{'all':8} {total_cells:8d} {100.0:6.1f}% {total_area:10.1f} {100.0:6.1f}%")
    print(f"{len(cells) - len(label)} cells feed no register, clock gate or macro, counted with the rest")


if __name__ == "__main__":
    main()
