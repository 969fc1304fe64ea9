#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CLIPPED = 1 << 18


def main():
    parser = argparse.ArgumentParser(description="bench failures caused by ID and CLIPPED alone")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--expect", required=True, help="the ID that the bench expects")
    parser.add_argument("--read", required=True, help="the ID that the sources read")
    parser.add_argument("--must-fail", action="append", default=[], metavar="LOG",
                        help="a log (by its name without .log) that must fail on ID or CLIPPED")
    args = parser.parse_args()
    expect = f"{int(args.expect, 16):08x}"
    read = f"{int(args.read, 16):08x}"
    id_error = re.compile(rf"^ERROR cycle \d+: register 000 reads {read}, expected {expect}$")
    clip_error = re.compile(r"^ERROR cycle \d+: CLIPPED (\S+): ")
    # a check of the whole STATUS word may differ in CLIPPED alone
    status_word = re.compile(r"^ERROR cycle \d+: register 008 reads ([0-9a-f]{8}), expected ([0-9a-f]{8})$")

    logs = sorted(Path(args.logs).glob("*.log"))
    if not logs:
        print(f"FAIL no bench logs in {args.logs}")
        return 1
    failures = 0
    clip_runs = []
    for log in logs:
        lines = log.read_text(errors="replace").splitlines()
        errors = [line for line in lines if line.startswith("ERROR")]
        ids = 0
        checks = Counter()
        others = []
        for line in errors:
            word = status_word.match(line)
            if id_error.match(line):
                ids += 1
            elif clip_error.match(line):
                checks[clip_error.match(line).group(1)] += 1
            elif word and int(word.group(1), 16) ^ int(word.group(2), 16) == CLIPPED:
                checks["STATUS word"] += 1
            else:
                others.append(line)
        total = None
        for line in lines:
            match = re.search(r"(\d+) errors, first at", line)
            if match:
                total = int(match.group(1))
        if "BENCH PASS" in lines and not errors:
            print(f"{log.stem:<20} pass")
            continue
        if "BENCH FAIL" not in lines:
            print(f"{log.stem:<20} FAIL no verdict in the log")
            failures += 1
            continue
        if others or total != len(errors):
            print(f"{log.stem:<20} FAIL {len(others)} errors other than ID and CLIPPED, {total} counted, "
                  f"{len(errors)} shown" + (f": {others[0]}" if others else ""))
            failures += 1
            continue
        clip_runs.append(log.stem)
        named = ", ".join(f"{name} {count}" for name, count in sorted(checks.items()))
        print(f"{log.stem:<20} fails on ID and CLIPPED alone: {ids} ID reads, CLIPPED checks: {named or 'none'}")
    for name in args.must_fail:
        if name not in clip_runs:
            print(f"FAIL {name} does not fail on ID and CLIPPED")
            failures += 1
    print(f"clip check: {'FAIL' if failures else 'PASS'} ({len(clip_runs)} of {len(logs)} runs fail on ID "
          "and CLIPPED alone)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
