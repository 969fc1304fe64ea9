#!/usr/bin/env python3
import argparse
import re
import sys


def net_statements(text):
    """{name: (start, end)} of the statements of the NETS section"""
    section = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS\n", text, re.S)
    if not section:
        raise ValueError("no NETS section")
    found = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", section.group(1), re.S | re.M):
        found[match.group(1).replace("\\", "")] = (section.start(1) + match.start(), section.start(1) + match.end())
    return found


def main():
    parser = argparse.ArgumentParser(description="splice the routes of a metal-only change into its DEF")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        patched = open(args.patched).read()
        routed = open(args.routed).read()
        edited = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
        in_patched = net_statements(patched)
        in_routed = net_statements(routed)
    except (OSError, ValueError) as error:
        print(f"FAIL splice: {error}")
        return 1
    replaced = []
    for name in edited:
        if name not in in_patched or name not in in_routed:
            print(f"FAIL splice: net {name} is missing from {'the patched' if name not in in_patched else 'the routed'} DEF")
            return 1
        start, end = in_routed[name]
        statement = routed[start:end]
        if "ROUTED" not in statement:
            print(f"FAIL splice: net {name} has no route")
            return 1
        replaced.append((in_patched[name], statement))
    for (start, end), statement in sorted(replaced, reverse=True):
        patched = patched[:start] + statement + patched[end:]
    open(args.out, "w").write(patched)
    print(f"metal splice: {len(replaced)} nets routed into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
