#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DIGEST = re.compile(r"^PORT_DIGEST (\S+) cycles (\S+) transfers (\d+) (\S+)$")
# ports whose timing must match cycle by cycle, whatever they carry
EXACT = {"pix_out", "scan_out"}


def digests(path):
    table = {}
    for line in path.read_text(errors="replace").splitlines():
        match = DIGEST.match(line)
        if match:
            table[match.group(1)] = (match.group(2), match.group(3), match.group(4))
    return table


def main():
    parser = argparse.ArgumentParser(description="per-port comparison of two sets of bench logs")
    parser.add_argument("--a", required=True, help="logs of the reference sources")
    parser.add_argument("--b", required=True, help="logs of the changed sources")
    parser.add_argument("--moved", default="", help="handshakes accepted as moved, separated by spaces")
    args = parser.parse_args()
    accepted = set(args.moved.split())

    logs = sorted(Path(args.a).glob("*.log"))
    if not logs:
        print(f"FAIL no bench logs in {args.a}")
        return 1
    failures = 0
    moved_all = set()
    for log_a in logs:
        log_b = Path(args.b) / log_a.name
        if not log_b.is_file():
            print(f"{log_a.stem:<20} FAIL no log in {args.b}")
            failures += 1
            continue
        side_a, side_b = digests(log_a), digests(log_b)
        if not side_a or set(side_a) != set(side_b):
            print(f"{log_a.stem:<20} FAIL port digests missing")
            failures += 1
            continue
        moved = []
        other = []
        for port in sorted(side_a):
            cycles_a, count_a, transfers_a = side_a[port]
            cycles_b, count_b, transfers_b = side_b[port]
            if cycles_a == cycles_b:
                continue
            if port in EXACT or (count_a, transfers_a) != (count_b, transfers_b):
                other.append(f"{port} ({count_a} against {count_b} transfers)")
            else:
                moved.append(port)
        moved_all.update(moved)
        refused = [port for port in moved if port not in accepted]
        if other or refused:
            failures += 1
        text = []
        if moved:
            text.append("moved " + " ".join(moved))
        if other:
            text.append("differs " + ", ".join(other))
        verdict = "FAIL" if other or refused else "same" if not moved else "moved"
        print(f"{log_a.stem:<20} {verdict}" + (f": {'; '.join(text)}" if text else ""))
    print(f"moved handshakes: {' '.join(sorted(moved_all)) or 'none'}")
    print(f"port compare: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
