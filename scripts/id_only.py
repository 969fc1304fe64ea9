#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="bench failures caused by the ID value alone")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--expect", required=True, help="the ID that the patched bench expects")
    parser.add_argument("--read", required=True, help="the ID that the sources read")
    args = parser.parse_args()
    expect = f"{int(args.expect, 16):08x}"
    read = f"{int(args.read, 16):08x}"
    id_error = re.compile(rf"^ERROR cycle \d+: register 000 reads {read}, expected {expect}$")

    logs = sorted(Path(args.logs).glob("*.log"))
    if not logs:
        print(f"FAIL no bench logs in {args.logs}")
        return 1
    failures = 0
    id_runs = 0
    for log in logs:
        lines = log.read_text(errors="replace").splitlines()
        errors = [line for line in lines if line.startswith("ERROR")]
        shown_id = [line for line in errors if id_error.match(line)]
        others = [line for line in errors if not id_error.match(line)]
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
        if others or total != len(shown_id) or not shown_id:
            print(f"{log.stem:<20} FAIL {len(shown_id)} ID errors, {len(others)} others, {total} counted"
                  + (f": {others[0]}" if others else ""))
            failures += 1
            continue
        id_runs += 1
        print(f"{log.stem:<20} fails on ID alone: {len(shown_id)} reads of {read}, expected {expect}")
    if id_runs == 0:
        print("FAIL no run failed on ID")
        failures += 1
    print(f"id check: {'FAIL' if failures else 'PASS'} ({id_runs} of {len(logs)} runs fail on ID alone)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
