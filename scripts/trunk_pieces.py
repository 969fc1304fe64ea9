#!/usr/bin/env python3
import argparse
import re
import sys


def statements(path, section):
    """the statements of one DEF section, as word lists"""
    words = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith(f"END {section}"):
                if words:
                    raise ValueError(f"unterminated statement in {section}")
                return
            words.extend(stripped.split())
            if words and words[-1] == ";":
                yield words[:-1]
                words = []
    if not inside:
        raise ValueError(f"no {section} section")
    raise ValueError(f"{section} section not closed")


def segments(words):
    """wire pieces (layer, x0, y0, x1, y1) and via points (layer, x, y) of one net"""
    pieces, points = [], []
    layer = None
    point = None
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            point = None
            index += 2
            continue
        if word == "(" and layer is not None:
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) >= 2 and (point is not None or "*" not in values[:2]):
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    pieces.append((layer, point[0], point[1], x, y))
                else:
                    points.append((layer, x, y))
                point = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        index += 1
    return pieces, points


def main():
    parser = argparse.ArgumentParser(description="nets beside the long pieces that trunks run below their layers")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", action="append", required=True, help="a trunk net whose pieces are measured")
    parser.add_argument("--piece-layer", action="append", default=["met1", "met2"])
    parser.add_argument("--near-layer", action="append", default=["met3", "met4"])
    parser.add_argument("--longer-um", type=float, default=2.72, help="pieces longer than this are looked at")
    parser.add_argument("--reach-um", type=float, default=2.0, help="how far from a piece a neighbour may lie")
    args = parser.parse_args()

    try:
        units = None
        with open(args.def_file) as handle:
            for line in handle:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", line.strip())
                if found:
                    units = int(found.group(1))
                    break
        if units is None:
            raise ValueError("no UNITS DISTANCE MICRONS")
        nets = {}
        for words in statements(args.def_file, "NETS"):
            if words[0] != "-":
                raise ValueError(f"unreadable statement {' '.join(words[:3])}")
            nets[words[1]] = segments(words)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL trunk pieces: {error}")
        return 1

    missing = [name for name in args.net if name not in nets]
    if missing:
        print(f"FAIL trunk pieces: no net {', '.join(missing)} in {args.def_file}")
        return 1

    reach = args.reach_um * units
    found = 0
    for name in args.net:
        for layer, x0, y0, x1, y1 in nets[name][0]:
            length = (abs(x1 - x0) + abs(y1 - y0)) / units
            if layer not in args.piece_layer or length <= args.longer_um:
                continue
            left, right = min(x0, x1) - reach, max(x0, x1) + reach
            bottom, top = min(y0, y1) - reach, max(y0, y1) + reach
            near = set()
            for other, (pieces, points) in nets.items():
                if other == name:
                    continue
                for other_layer, a, b, c, d in pieces:
                    if other_layer in args.near_layer and max(a, c) >= left and min(a, c) <= right \
                            and max(b, d) >= bottom and min(b, d) <= top:
                        near.add(other)
                        break
                else:
                    for other_layer, a, b in points:
                        if other_layer in args.near_layer and left <= a <= right and bottom <= b <= top:
                            near.add(other)
                            break
            where = f"({(x0 + x1) / 2 / units:.3f}, {(y0 + y1) / 2 / units:.3f})"
            print(f"piece {name} {layer} {length:.2f} {where}: {' '.join(sorted(near)) or '-'}")
            found += 1
    print(f"trunk pieces: {found} pieces longer than {args.longer_um} um on {', '.join(args.piece_layer)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
