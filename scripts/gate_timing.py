#!/usr/bin/env python3
"""gated path timing"""
import argparse
import csv
import re
import sys
from pathlib import Path

GROUPS = [
    ("hold into macro inputs", "min", "hold", re.compile(r"u_macro/(addr|din|csb|web|wmask)"), None),
    ("setup from macro read data", "max", "setup", re.compile(r"_rdata\["), re.compile(r"u_macro/dout")),
    ("gate enable setup", "max", "setup", re.compile(r"u_gate\w*\.u_cell(_twin\d+)?/GATE$"), None),
    ("gate enable hold", "min", "hold", re.compile(r"u_gate\w*\.u_cell(_twin\d+)?/GATE$"), None),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
    args = parser.parse_args()
    failed = False
    print(f"{'corner':<14} " + " ".join(f"{name:>28}" for name, *_ in GROUPS))
    for corner in args.corners:
        path = Path(args.run) / "timing" / args.mode / corner / "sta.tsv"
        if not path.is_file():
            print(f"FAIL gate_timing: no {path}")
            failed = True
            continue
        worst = {name: None for name, *_ in GROUPS}
        with open(path) as handle:
            for row in csv.reader(handle, delimiter="\t"):
                if len(row) < 7 or row[0] != "slack":
                    continue
                for name, kind, check, end, start in GROUPS:
                    if row[1] == kind and row[2] == check and end.search(row[5]) and (start is None or start.search(row[6])):
                        slack = float(row[4])
                        if worst[name] is None or slack < worst[name][0]:
                            worst[name] = (slack, row[5], row[6])
        cells = []
        for name, *_ in GROUPS:
            if worst[name] is None:
                print(f"FAIL gate_timing: {corner}: no endpoint of '{name}'")
                failed = True
                cells.append(f"{'-':>28}")
            else:
                cells.append(f"{worst[name][0]:>+28.3f}")
        print(f"{corner:<14} " + " ".join(cells))
        for name, *_ in GROUPS:
            if worst[name] is not None:
                print(f"  {corner} {name}: {worst[name][0]:+.3f} ns at {worst[name][1]} from {worst[name][2]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
