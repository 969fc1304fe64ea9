#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

SLEW = re.compile(r"^clock_report: slew (\S+) pins (\d+) at (\S+)$")
SUMMARY = re.compile(r"^clock_report: clock (\S+) sinks (\d+) macro_pins (\d+) min (\S+) max (\S+) early (\S+) first (\S+) last (\S+)$")


def run_corner(args, corner, libraries, spef):
    environment = dict(os.environ, CLOCK_DB=args.db, CLOCK_LIBS=" ".join(libraries), SDC=args.sdc,
                       CLOCK_SPEF=spef or "")
    log_path = os.path.join(args.work, f"clock_{corner}.log")
    command = shlex.split(args.pnr) + [args.tcl]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"stopped after {args.timeout} s, see {log_path}"
    with open(log_path) as log:
        lines = log.read().splitlines()
    if result.returncode != 0 or "clock_report: done" not in lines:
        return None, f"the timing session exited with {result.returncode} before its end, see {log_path}"
    return lines, None


def main():
    parser = argparse.ArgumentParser(description="clock skew and insertion delay after the clock tree")
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script on the layout")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIB,LIB")
    parser.add_argument("--spef", action="append", default=[], metavar="NAME=FILE",
                        help="extracted parasitics of a corner; without it wires are estimated from placement")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--skew-limit", type=float, default=0.6)
    parser.add_argument("--insertion-limit", type=float, default=3.5)
    parser.add_argument("--slew-limit", type=float, default=0.5)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    clocks = args.clock or ["clk", "aclk"]

    for path in (args.db, args.sdc, args.tcl):
        if not os.path.isfile(path):
            print(f"FAIL clocks: missing {path}")
            return 1
    os.makedirs(args.work, exist_ok=True)

    spefs = dict(item.partition("=")[::2] for item in args.spef)
    for corner, path in spefs.items():
        if not os.path.isfile(path):
            print(f"FAIL clocks: corner {corner} lacks its parasitics {path}")
            return 1

    failed = False
    rows = []
    slews = []
    for item in args.corner:
        corner, _, libraries = item.partition("=")
        libraries = [library for library in libraries.split(",") if library]
        missing = [library for library in libraries if not os.path.isfile(library)]
        if not libraries or missing:
            print(f"FAIL clocks: corner {corner} lacks {', '.join(missing) or 'its libraries'}")
            failed = True
            continue
        if args.spef and corner not in spefs:
            print(f"FAIL clocks: corner {corner} has no parasitics while others have")
            failed = True
            continue
        lines, error = run_corner(args, corner, libraries, spefs.get(corner))
        if error:
            print(f"FAIL clocks: {corner}: {error}")
            failed = True
            continue

        found = {}
        tied = set()
        slew = None
        for line in lines:
            match = SUMMARY.match(line)
            slew_match = SLEW.match(line)
            if slew_match:
                slew = (float(slew_match.group(1)), int(slew_match.group(2)), slew_match.group(3))
            elif match:
                found[match.group(1)] = match.groups()[1:]
            elif line.startswith("clock_report: unclocked") or line.startswith("clock_report: macro pin off"):
                print(f"FAIL clocks: {corner}: {line.split(': ', 1)[1]}")
                failed = True
            elif line.startswith("clock_report: macro pin tied off"):
                tied.add(line.split("tied off ", 1)[1].strip())
        if slew is None or slew[1] == 0:
            print(f"FAIL clocks: {corner}: no slew reading of the clock pins")
            failed = True
        else:
            passed = slew[0] <= args.slew_limit
            failed |= not passed
            slews.append((corner, slew, passed))
        macro_total = sum(int(value[1]) for value in found.values())
        for pin in sorted(tied):
            print(f"clocks: {corner}: macro clock pin {pin} is tied off by a tie cell, not a sink")
        if macro_total == 0:
            print(f"FAIL clocks: {corner}: no SRAM clock pin among the sinks")
            failed = True
        for clock in clocks:
            if clock not in found:
                print(f"FAIL clocks: {corner}: no sinks of {clock}")
                failed = True
                continue
            sinks, macros, earliest, latest, early, first, last = found[clock]
            earliest, latest, early = float(earliest), float(latest), float(early)
            skew = latest - earliest
            passed = skew <= args.skew_limit and latest <= args.insertion_limit
            failed |= not passed
            rows.append((corner, clock, int(sinks), int(macros), earliest, latest, skew, passed, first, last, early))

        # paths between the clocks are timed as synchronous, so both trees are held to one skew
        both = [row for row in rows if row[0] == corner and row[1] in clocks]
        if len(both) == len(clocks) > 1:
            earliest = min(both, key=lambda row: row[4])
            latest = max(both, key=lambda row: row[5])
            skew = latest[5] - earliest[4]
            passed = skew <= args.skew_limit and latest[5] <= args.insertion_limit
            failed |= not passed
            rows.append((corner, "both", sum(row[2] for row in both), sum(row[3] for row in both),
                         earliest[4], latest[5], skew, passed, earliest[8], latest[9], min(row[10] for row in both)))

    print(f"{'corner':<14} {'clock':<6} {'sinks':>6} {'macro':>6} {'min ns':>8} {'max ns':>8} {'skew ns':>8} "
          f"{'ocv ns':>8} result")
    for corner, clock, sinks, macros, earliest, latest, skew, passed, _, _, early in rows:
        print(f"{corner:<14} {clock:<6} {sinks:>6} {macros:>6} {earliest:>8.3f} {latest:>8.3f} {skew:>8.3f} "
              f"{latest - early:>8.3f} {'PASS' if passed else 'FAIL'}")
    for corner, clock, _, _, earliest, latest, _, _, first, last, _ in rows:
        print(f"{corner} {clock}: earliest {first}, latest {last}")
    for corner, (worst, pins, pin), passed in slews:
        print(f"{corner} slew: {worst:.3f} ns worst of {pins} clock pins, at {pin} {'PASS' if passed else 'FAIL'}")
    print(f"limits: skew {args.skew_limit} ns, insertion delay {args.insertion_limit} ns, on late arrivals with the "
          f"constraints' derates and propagated clocks from the port; slew {args.slew_limit} ns on every clock pin")
    print(f"parasitics: {'extracted' if spefs else 'estimated from placement'}")
    print("ocv: latest late against earliest early arrival, for information only")
    print(f"clock report: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
