#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

CONTACT_TO_METAL = (67, 44)
TEXT = 5


def base_layer(info):
    if info.datatype == TEXT:
        return False
    return info.layer < CONTACT_TO_METAL[0] or (info.layer == CONTACT_TO_METAL[0] and info.datatype != CONTACT_TO_METAL[1])


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path} has no cell {top}")
    return layout, cell


def placements(cell):
    placed = []
    for instance in cell.each_inst():
        if instance.cell.name.startswith("sky130_"):
            placed.append((instance.cell.name, str(instance.cplx_trans)))
    return sorted(placed)


def main():
    parser = argparse.ArgumentParser(description="base layers of two GDS files of one block")
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", default="ipp")
    args = parser.parse_args()
    try:
        start_layout, start_cell = read(args.start, args.top)
        changed_layout, changed_cell = read(args.changed, args.top)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL read: {error}")
        print("base layers: FAIL")
        return 1

    failures = []
    before = placements(start_cell)
    after = placements(changed_cell)
    if before != after:
        for entry in sorted(set(before) - set(after))[:5]:
            failures.append(f"placement {entry[0]} {entry[1]} is gone")
        for entry in sorted(set(after) - set(before))[:5]:
            failures.append(f"placement {entry[0]} {entry[1]} is new")

    layers = sorted({(info.layer, info.datatype) for layout in (start_layout, changed_layout)
                     for info in (layout.get_info(index) for index in layout.layer_indexes()) if base_layer(info)})
    store = db.DeepShapeStore()
    for number, datatype in layers:
        regions = []
        for layout, cell in ((start_layout, start_cell), (changed_layout, changed_cell)):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(cell.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            box = difference.bbox()
            failures.append(f"layer {number}/{datatype}: {difference.count()} polygons differ within "
                            f"({box.left}, {box.bottom}) to ({box.right}, {box.top}) dbu")
    print(f"base layers: {len(before)} library cells placed in {args.top}, masks of {len(layers)} layers below "
          f"mcon compared")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"base layers: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
