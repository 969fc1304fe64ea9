#!/usr/bin/env python3
"""power by group"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path


def group_of(instance, cell):
    if "sram" in cell:
        return "macros"
    if "sdlclkp" in cell or "dlclkp" in cell:
        return "clock gates"
    if instance.startswith("ctree_") or instance.startswith("aclk_delay"):
        return "clock tree"
    if re.search(r"__(s?df|sedf|edf|dl)", cell):
        return "registers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    parser.add_argument("--macro-pins", action="store_true")
    parser.add_argument("--period-ns", type=float, default=12.5)
    args = parser.parse_args()
    run = Path(args.run)
    try:
        report = json.load(open(run / "report.json"))
        total = report["figures"]["power_mw"]
        macro_figure = report["figures"]["macro_power_mw"]
        rows = list(csv.DictReader(open(run / "power" / "instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL power_groups: {error}")
        return 1
    groups = {name: 0.0 for name in ("macros", "clock tree", "clock gates", "registers", "other logic")}
    macros = {}
    counts = {name: 0 for name in groups}
    for row in rows:
        power = float(row["total_w"]) * 1e3
        name = group_of(row["instance"], row["cell"])
        groups[name] += power
        counts[name] += 1
        if name == "macros":
            macros[row["instance"]] = power
    fixed = macro_figure - groups["macros"]
    groups["macros"] += fixed
    summed = sum(groups.values())
    print(f"power on the workload: {total:.2f} mW (run {run.name})")
    for name, power in groups.items():
        note = f", of which {fixed:.2f} mW fixed per macro by the limits" if name == "macros" else ""
        print(f"  {name:<12} {power:7.2f} mW  {counts[name]:6d} cells{note}")
    for name in sorted(macros):
        print(f"  macro {name:<32} {macros[name]:6.2f} mW from its view")
    status = 0
    if abs(summed - total) > 0.01:
        print(f"FAIL power_groups: the groups add up to {summed:.3f} mW, the report gives {total:.3f} mW")
        status = 1
    if args.macro_pins:
        activity = {}
        path = run / "activity" / "activity.tcl"
        if not path.is_file():
            print(f"FAIL power_groups: no {path}")
            return 1
        for line in open(path):
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                activity[match.group(1)] = float(match.group(2))
        for name in sorted(macros):
            for pin in ("clk0", "clk1"):
                key = f"{name}.{pin}"
                if key not in activity:
                    print(f"FAIL power_groups: no activity for {key}")
                    status = 1
                    continue
                per_cycle = activity[key] * args.period_ns * 1e-9
                print(f"  clock pin {key:<40} {per_cycle:5.3f} toggles a cycle ({per_cycle / 2:6.1%} of cycles with an edge pair)")
    return status


if __name__ == "__main__":
    sys.exit(main())
