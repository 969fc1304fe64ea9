#!/usr/bin/env python3
"""A routed DEF with one far net's wire moved and another net's pin swapped."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--below", type=int, default=300000,
                        help="a far net's wire starts below and left of this point's coordinates, in DEF units")
    args = parser.parse_args()
    text = open(args.def_file).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    statements = text[start:end].split(";")
    moved = swapped = None
    for index, statement in enumerate(statements):
        match = re.search(r"^\s*- (\S+) ", statement, re.M)
        if not match:
            continue
        name = match.group(1)
        if moved is None and not name.startswith(("eco2_", "spare_")):
            piece = re.search(r"\+ ROUTED (met[234]) \( (\d+) (\d+) \)", statement)
            if piece and int(piece.group(2)) < args.below and int(piece.group(3)) < args.below:
                old = piece.group(0)
                new = old.replace(f"( {piece.group(2)} ", f"( {int(piece.group(2)) + 460} ", 1)
                statements[index] = statement.replace(old, new, 1)
                moved = name
                continue
        if swapped is None and moved is not None and not name.startswith(("eco2_", "spare_")):
            pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            if len(pins) >= 2 and pins[1][1] in ("A", "B"):
                inst, pin = pins[1]
                other = "B" if pin == "A" else "A"
                statements[index] = statement.replace(f"( {inst} {pin} )", f"( {inst} {other} )", 1)
                swapped = name
    if moved is None or swapped is None:
        print("make_case: no net to move or to swap")
        return 1
    open(args.out, "w").write(text[:start] + ";".join(statements) + text[end:])
    print(f"make_case: moved a wire of {moved} by 0.46 um, swapped a pin of {swapped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
