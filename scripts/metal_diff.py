#!/usr/bin/env python3
import argparse
import sys


def sections(path):
    """{section: {name: statement text}} for COMPONENTS, PINS, SPECIALNETS, NETS"""
    wanted = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
    found = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None and words[0] in wanted:
            section = words[0]
            found[section] = {}
            continue
        if section and words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if statement[-1] == ";":
            if statement[0] == "-":
                found[section][statement[1]] = " ".join(statement[2:])
            statement = []
    missing = wanted - set(found)
    if missing:
        raise ValueError(f"{path} has no {', '.join(sorted(missing))} section")
    return found


def connections(text):
    """(instance, pin) pairs of a NETS statement, before its first option"""
    head = text.split(" + ")[0]
    words = head.split()
    return sorted((words[i + 1], words[i + 2]) for i in range(len(words) - 3) if words[i] == "(" and words[i + 3] == ")")


def wiring(text):
    """{chunk text: bounding box} of the ROUTED and NEW pieces of a NETS statement"""
    pieces = {}
    for part in text.replace(" NEW ", " + ROUTED ").split(" + ")[1:]:
        if not part.startswith(("ROUTED ", "FIXED ", "COVER ")):
            continue
        words = part.split()
        points = []
        x = y = None
        for i, word in enumerate(words):
            # a patch's RECT gives offsets from the point before it
            if word == "RECT":
                break
            if word == "(" and i + 2 < len(words):
                x = x if words[i + 1] == "*" else int(words[i + 1])
                y = y if words[i + 2] == "*" else int(words[i + 2])
                points.append((x, y))
        if points:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            pieces[" ".join(words)] = (min(xs), min(ys), max(xs), max(ys))
    return pieces


def gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], 0) + max(a[1] - b[3], b[1] - a[3], 0)


def main():
    parser = argparse.ArgumentParser(description="a metal-only change against its start DEF")
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--nets", required=True, action="append",
                        help="a list of the nets that the change edited, released or removed (repeatable)")
    parser.add_argument("--moved-within", type=float,
                        help="let the router move other nets' wiring within this many um of the change's new "
                             "wiring, their connections unchanged")
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()
    try:
        start = sections(args.start)
        changed = sections(args.changed)
        edited = {line.strip().replace("\\", "") for path in args.nets for line in open(path) if line.strip()}
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        print("metal diff: FAIL")
        return 1

    failures = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before, after = start[section], changed[section]
        differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        print(f"{section.lower():<12} {len(before):>7} before, {len(after):>7} after, {len(differ)} differ")
        for name in differ[:10]:
            failures.append(f"{section.lower()} {name}: {before.get(name, 'absent')[:80]} -> "
                            f"{after.get(name, 'absent')[:80]}")
        if len(differ) > 10:
            failures.append(f"{section.lower()}: {len(differ) - 10} more differ")

    before, after = start["NETS"], changed["NETS"]
    differ = sorted(name.replace("\\", "") for name in set(before) | set(after) if before.get(name) != after.get(name))
    others = [name for name in differ if name not in edited]
    print(f"nets         {len(before):>7} before, {len(after):>7} after, {len(differ)} differ, "
          f"{len(edited)} edited, released or removed by the change")
    for name in differ:
        print(f"  {'changed' if name in edited else 'HELD   '} {name}")
    if args.moved_within is None:
        for name in others:
            failures.append(f"net {name} differs, but the change did not edit or release it")
    else:
        # a moved net keeps its connections, and each piece of its wiring
        # that changed lies near the new wiring of the edited nets
        by_name = {name.replace("\\", ""): name for name in after}
        reference = [box for name in edited if name in by_name for box in wiring(after[by_name[name]]).values()]
        limit = args.moved_within * args.units
        farthest = 0
        pieces_moved = 0
        for name in others:
            key = by_name.get(name)
            old_key = {n.replace("\\", ""): n for n in before}.get(name) if key is None else key
            old_text, new_text = before.get(old_key, ""), after.get(key, "")
            if connections(old_text) != connections(new_text):
                failures.append(f"net {name} changed its connections, but the change did not edit it")
                continue
            old_pieces, new_pieces = wiring(old_text), wiring(new_text)
            changed_pieces = [old_pieces[p] for p in set(old_pieces) - set(new_pieces)] + \
                [new_pieces[p] for p in set(new_pieces) - set(old_pieces)]
            pieces_moved += len(changed_pieces)
            for box in changed_pieces:
                distance = min((gap(box, other) for other in reference), default=float("inf"))
                farthest = max(farthest, distance)
                if distance > limit:
                    failures.append(f"net {name} moved {distance / args.units:.2f} um from the change's wiring "
                                    f"(limit {args.moved_within} um)")
                    break
        print(f"moved        {len(others)} nets that the change did not edit, {pieces_moved} pieces of wiring, "
              f"the farthest {farthest / args.units:.2f} um from the change's wiring")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"metal diff: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
