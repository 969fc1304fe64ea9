#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"layout summary: {path} has no {name} section")
        sections[name] = match.group(1)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return units, die, sections, rows


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="floorplan, grid and clock tree figures of a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    units, die, sections, rows = read_def(args.def_path)
    sizes = lef_sizes(args.lef)
    print(f"die: {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    row_x = min(int(row[0]) for row in rows) / units
    row_y = min(int(row[1]) for row in rows) / units
    row_right = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / units
    row_top = max(int(row[1]) for row in rows) / units + 2.72
    core_area = (row_right - row_x) * (row_top - row_y)
    print(f"core: {row_right - row_x:.2f} x {row_top - row_y:.2f} um from ({row_x:.2f}, {row_y:.2f})")

    cells = collections.Counter()
    cell_area = 0.0
    macro_area = 0.0
    trees = collections.Counter()
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", sections["COMPONENTS"], re.M):
        if master not in sizes:
            raise SystemExit(f"layout summary: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("sky130_sram"):
            macro_area += width * height
            print(f"macro: {name} {orient} at ({int(x) / units:.2f}, {int(y) / units:.2f}) to "
                  f"({int(x) / units + width:.2f}, {int(y) / units + height:.2f})")
            continue
        if re.search(r"__(fill|decap|tapvpwrvgnd)_", master):
            continue
        cells[master] += 1
        cell_area += width * height
        match = re.match(r"ctree_(clk|aclk)_(gate\d+_)?(\d+)_", name)
        if match:
            trees[(match.group(1), int(match.group(3)))] += 1
        elif re.match(r"ctree_(clk|aclk)_delay_", name):
            trees[(name.split("_")[1], "delay")] += 1
    print(f"cells: {sum(cells.values())} standard cells of {cell_area:,.0f} um2 (taps, fill and decap aside)")
    print(f"utilization: {(cell_area + macro_area) / core_area * 100:.1f}% of the core, macros {macro_area:,.0f} um2")

    sides = collections.Counter()
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", sections["PINS"], re.M | re.S):
        layer = re.search(r"LAYER (\S+)", body)
        place = re.search(r"PLACED \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not layer or not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        sides[(edge, layer.group(1))] += 1
    for (edge, layer), count in sorted(sides.items()):
        print(f"pins: {count} on the {edge} edge, {layer}")

    for net in ("VPWR", "VGND"):
        body = re.search(rf"^\s*- {net} (.*?);\s*$", sections["SPECIALNETS"], re.M | re.S)
        if not body:
            raise SystemExit(f"layout summary: no special net {net}")
        straps = sorted({int(y) / units for width, y in
                         re.findall(r"met5 (\d+) \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) \( -?\d+ \S+ \)", body.group(1))})
        pitches = sorted({round(b - a, 2) for a, b in zip(straps, straps[1:])})
        print(f"met5 {net}: {len(straps)} straps from y {straps[0]:.2f} to {straps[-1]:.2f} um, pitch {pitches}")

    for clock in ("clk", "aclk"):
        levels = sorted(key[1] for key in trees if key[0] == clock and key[1] != "delay")
        counts = ", ".join(f"{level}: {trees[(clock, level)]}" for level in levels)
        print(f"tree {clock}: drivers by level {counts}; delay buffers {trees[(clock, 'delay')]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
