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


def main():
    parser = argparse.ArgumentParser(description="a metal-only change against its start DEF")
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--nets", required=True, action="append",
                        help="a list of the nets that the change edited, released or removed (repeatable)")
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
    for name in others:
        failures.append(f"net {name} differs, but the change did not edit or release it")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"metal diff: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
