#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# sky130 layers from mcon to met4, GDS layer/datatype of the drawing
CHANGE_LAYERS = [("mcon", 67, 44), ("met1", 68, 20), ("via", 68, 44), ("met2", 69, 20), ("via2", 69, 44),
                 ("met3", 70, 20), ("via3", 70, 44), ("met4", 71, 20), ("via4", 71, 44), ("met5", 72, 20)]


def region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index)).merged()


def main():
    parser = argparse.ArgumentParser(description="shapes added and removed on each metal mask")
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()
    layouts = []
    for path in (args.start, args.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL read: {error}")
            print("mask changes: FAIL")
            return 1
        layouts.append(layout)
    changed = []
    print(f"{'mask':<6} {'layer':>6} {'added':>8} {'removed':>8}  added um2  removed um2")
    for name, layer, datatype in CHANGE_LAYERS:
        before = region(layouts[0], layer, datatype)
        after = region(layouts[1], layer, datatype)
        added = after - before
        removed = before - after
        area_added = added.area() * layouts[1].dbu ** 2
        area_removed = removed.area() * layouts[0].dbu ** 2
        print(f"{name:<6} {layer:>3}/{datatype:<2} {added.count():>8} {removed.count():>8}  {area_added:9.2f}  "
              f"{area_removed:10.2f}")
        if added.count() or removed.count():
            changed.append(name)
    print(f"masks that change: {', '.join(changed) if changed else 'none'}")
    print(f"masks reused from mcon up: {', '.join(n for n, _, _ in CHANGE_LAYERS if n not in changed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
