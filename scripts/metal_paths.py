#!/usr/bin/env python3
import argparse
import csv
import sys


def read(path):
    rows = {}
    for row in csv.DictReader(open(path)):
        rows[(row["net"], row["corner"], row["check"])] = row
    return rows


def main():
    parser = argparse.ArgumentParser(description="slack through the nets of a metal change, before and after")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    try:
        before = read(args.before)
        after = read(args.after)
    except (OSError, KeyError) as error:
        print(f"FAIL read: {error}")
        return 1
    failures = []
    print(f"{'net':<40} {'corner':<14} {'check':<6} {'before':>8} {'after':>8}  path after")
    for key in sorted(after):
        net, corner, check = key
        row = after[key]
        if row["slack_ns"] == "missing":
            failures.append(f"net {net} is not in the layout")
            continue
        if not corner:
            continue
        old = before.get(key, {}).get("slack_ns", "-")
        print(f"{net:<40} {corner:<14} {check:<6} {old:>8} {row['slack_ns']:>8}  "
              f"{row['startpoint']} -> {row['endpoint']}")
        try:
            if float(row["slack_ns"]) < 0:
                failures.append(f"net {net}: {check} slack {row['slack_ns']} ns at {corner}")
        except ValueError:
            pass
    if not after:
        failures.append("no path was reported")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"patch paths: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
