#!/usr/bin/env python3
"""A copy of a GDS with the first spare cell of the top cell mirrored in
place, for the base layer check's failing case."""
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="ipp")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    for instance in top.each_inst():
        if "sdfrtp" in instance.cell.name:
            trans = instance.trans
            instance.trans = db.Trans(trans.rot, not trans.is_mirror(), trans.disp)
            print(f"base layers case: {instance.cell.name} at {trans.disp} mirrored")
            break
    else:
        raise SystemExit("no register cell in the top cell")
    layout.write(args.out)


if __name__ == "__main__":
    main()
