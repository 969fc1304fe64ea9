#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys

# extraction rules by corner when no parasitics are given, as the flow and
# the views extract them
RULES = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
FIELDS = ["clock", "net", "driver", "master", "kind", "x_um", "y_um", "sinks", "tt_slew_ps", "ss_slew_ps",
          "ss_earliest_ns", "ss_latest_ns", "room_late_ns", "room_early_ns", "headroom_ns", "headroom_aim_ns",
          "slew_margin_ps"]


class SessionError(Exception):
    pass


def run_session(args, label, database, corner, libraries, spef):
    out_path = os.path.join(args.work, f"{label}_{corner}.tsv")
    log_path = os.path.join(args.work, f"{label}_{corner}.log")
    if os.path.exists(out_path):
        os.remove(out_path)
    environment = dict(os.environ, LEAF_DB=database, LEAF_CORNER=corner, LEAF_LIBS=" ".join(libraries),
                       LEAF_SPEF=spef or "", LEAF_RC=args.rules.get(corner, ""), LEAF_OUT=out_path,
                       LEAF_WORK=args.work, SDC=args.sdc)
    if not spef and not environment["LEAF_RC"]:
        raise SessionError(f"{corner} has neither parasitics nor extraction rules (--spef or --rc)")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(args.pnr) + [args.tcl], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise SessionError(f"{label} {corner}: stopped after {args.timeout} s, see {log_path}")
    lines = open(out_path).read().splitlines() if os.path.exists(out_path) else []
    if result.returncode != 0 or not lines or lines[-1] != "done":
        raise SessionError(f"{label} {corner}: the timing session exited with {result.returncode} before its end, "
                           f"see {log_path}")
    return parse_session(lines)


def parse_session(lines):
    found = {"sinks": [], "leaves": {}, "spares": {}, "unclocked": []}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "sink":
            clock, pin, net, macro, x, y, arrival, slew = fields[1:]
            found["sinks"].append({"clock": clock, "pin": pin, "net": net, "macro": macro == "1",
                                   "x": float(x), "y": float(y), "arrival": float(arrival), "slew": float(slew)})
        elif fields[0] == "leaf":
            clock, net, driver, master, kind, x, y, registers, others = fields[1:]
            found["leaves"][net] = {"clock": clock, "net": net, "driver": driver, "master": master, "kind": kind,
                                    "x": float(x), "y": float(y), "sinks": int(registers), "others": int(others)}
        elif fields[0] == "spare":
            name, x, y = fields[1:]
            found["spares"][name] = (float(x), float(y))
        elif fields[0] == "unclocked":
            found["unclocked"].append(fields[2])
    return found


def window(sinks, clock=None):
    arrivals = [sink["arrival"] for sink in sinks if clock in (None, sink["clock"])]
    return (len(arrivals), min(arrivals), max(arrivals)) if arrivals else (0, None, None)


def leaf_rows(typical, slow, args):
    _, earliest_all, latest_all = window(slow["sinks"])
    by_net = {}
    for corner, session in (("tt", typical), ("ss", slow)):
        for sink in session["sinks"]:
            if not sink["macro"]:
                by_net.setdefault(sink["net"], {}).setdefault(corner, []).append(sink)
    rows = []
    for net, leaf in sorted(slow["leaves"].items(), key=lambda item: (item[1]["clock"], item[0])):
        if leaf["kind"] == "gated":
            continue
        if net not in typical["leaves"]:
            raise SessionError(f"leaf {net} is missing from the typical session")
        tt_sinks, ss_sinks = by_net[net].get("tt", []), by_net[net].get("ss", [])
        if len(tt_sinks) != leaf["sinks"] or len(ss_sinks) != leaf["sinks"]:
            raise SessionError(f"leaf {net}: {leaf['sinks']} register pins on the net, {len(ss_sinks)} timed at ss "
                               f"and {len(tt_sinks)} at tt")
        earliest = min(sink["arrival"] for sink in ss_sinks)
        latest = max(sink["arrival"] for sink in ss_sinks)
        tt_slew = 1000 * max(sink["slew"] for sink in tt_sinks)
        row = dict(leaf)
        row.update(tt_slew=tt_slew, ss_slew=1000 * max(sink["slew"] for sink in ss_sinks), earliest=earliest,
                   latest=latest, room_late=earliest_all + args.skew_limit - latest,
                   room_early=earliest - (latest_all - args.skew_limit), slew_margin=args.slew_limit - tt_slew,
                   points=[(sink["x"], sink["y"]) for sink in ss_sinks])
        row["headroom"] = min(row["room_late"], row["room_early"])
        row["headroom_aim"] = row["headroom"] - (args.skew_limit - args.skew_aim)
        rows.append(row)
    return rows


def csv_row(row):
    return [row["clock"], row["net"], row["driver"], row["master"], row["kind"], f"{row['x']:.2f}", f"{row['y']:.2f}",
            row["sinks"], f"{row['tt_slew']:.1f}", f"{row['ss_slew']:.1f}", f"{row['earliest']:.4f}",
            f"{row['latest']:.4f}", f"{row['room_late']:.4f}", f"{row['room_early']:.4f}", f"{row['headroom']:.4f}",
            f"{row['headroom_aim']:.4f}", f"{row['slew_margin']:.1f}"]


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


HEADER = (f"{'leaf net':<28} {'clock':<5} {'driver':<24} {'master':<10} {'x um':>8} {'y um':>8} {'sinks':>5} "
          f"{'tt ps':>6} {'ss ps':>6} {'early':>6} {'late':>6} {'r.late':>6} {'r.early':>7} {'room':>6} "
          f"{'aim':>6} {'slew m':>6}")


def table_line(row):
    return (f"{row['net']:<28} {row['clock']:<5} {row['driver']:<24} {short(row['master']):<10} {row['x']:>8.1f} "
            f"{row['y']:>8.1f} {row['sinks']:>5} {row['tt_slew']:>6.1f} {row['ss_slew']:>6.1f} {row['earliest']:>6.3f} "
            f"{row['latest']:>6.3f} {row['room_late']:>6.3f} {row['room_early']:>7.3f} {row['headroom']:>6.3f} "
            f"{row['headroom_aim']:>6.3f} {row['slew_margin']:>6.1f}")


def typical_worst(session):
    pins = [sink for sink in session["sinks"] if not sink["macro"]]
    return max(pins, key=lambda sink: sink["slew"]) if pins else None


def signoff_slew(path):
    with open(path) as file:
        report = json.load(file)
    value = report.get("figures", {}).get("clock_slew_ps")
    value = value.get("value") if isinstance(value, dict) else value
    pin = None
    for item in report.get("checks", {}).get("clocks", {}).get("items", []):
        match = re.match(r"^slew/\w+/", item.get("name", ""))
        found = re.search(r"\), (\S+);", item.get("text", ""))
        if match and found:
            pin = found.group(1)
    return value, pin


def near_point(text, spares):
    if text in spares:
        return spares[text][0], spares[text][1], text
    try:
        x, y = (float(value) for value in text.split(","))
    except ValueError:
        raise SessionError(f"--near takes X,Y in um or a spare register's name, not {text}")
    return x, y, f"({x:.1f}, {y:.1f})"


def run_database(args, label, database, spefs):
    sessions = {}
    for corner in (args.typical, args.slow):
        sessions[corner] = run_session(args, label, database, corner, args.libraries[corner], spefs.get(corner))
    rows = leaf_rows(sessions[args.typical], sessions[args.slow], args)
    if not rows:
        raise SessionError(f"{database}: no leaf net of a clock tree driver with register clock pins")
    return sessions, rows


def print_window(args, slow, label=""):
    print(f"window at {args.slow}{label} (late arrivals with the constraints' derates, propagated from the ports):")
    print(f"{'clock':<6} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7}")
    for clock in ("clk", "aclk", None):
        count, earliest, latest = window(slow["sinks"], clock)
        if count:
            print(f"{clock or 'both':<6} {count:>6} {earliest:>9.3f} {latest:>9.3f} {latest - earliest:>7.3f}")
    _, earliest, latest = window(slow["sinks"])
    print(f"a new sink keeps the skew over both clocks within {args.skew_limit} ns between "
          f"{latest - args.skew_limit:.3f} and {earliest + args.skew_limit:.3f} ns, within the aim of "
          f"{args.skew_aim} ns between {latest - args.skew_aim:.3f} and {earliest + args.skew_aim:.3f} ns")


def compare(args, before, after):
    names = args.leaf
    before_rows = {row["net"]: row for row in before[1]}
    after_rows = {row["net"]: row for row in after[1]}
    if not names:
        changed = [net for net in before_rows if net in after_rows and
                   before_rows[net]["sinks"] != after_rows[net]["sinks"]]
        moved = sorted((net for net in before_rows if net in after_rows),
                       key=lambda net: -abs(after_rows[net]["latest"] - before_rows[net]["latest"]))
        names = changed + [net for net in moved if net not in changed][:max(0, args.worst - len(changed))]
    print()
    print(f"comparison: before {args.compare_db}, after {args.db}")
    print_window(args, after[0][args.slow], " after")
    print(f"{'leaf net':<28} {'sinks':>9} {'tt ps before':>12} {'after':>7} {'change':>7} {'late before':>11} "
          f"{'after':>7} {'change':>7} {'room before':>11} {'after':>7}")
    missing = False
    for net in names:
        old, new = before_rows.get(net), after_rows.get(net)
        if old is None or new is None:
            print(f"{net:<28} not a leaf {'before' if old is None else 'after'}")
            missing = True
            continue
        print(f"{net:<28} {old['sinks']:>4} {new['sinks']:>4} {old['tt_slew']:>12.1f} {new['tt_slew']:>7.1f} "
              f"{new['tt_slew'] - old['tt_slew']:>+7.1f} {old['latest']:>11.3f} {new['latest']:>7.3f} "
              f"{new['latest'] - old['latest']:>+7.3f} {old['headroom']:>11.3f} {new['headroom']:>7.3f}")
    gone = sorted(set(before_rows) - set(after_rows))
    added = sorted(set(after_rows) - set(before_rows))
    print(f"leaves only before: {len(gone)} {' '.join(gone[:10])}".rstrip())
    print(f"leaves only after: {len(added)} {' '.join(added[:10])}".rstrip())
    return not missing


def main():
    parser = argparse.ArgumentParser(description="room of the clock leaf nets for one more register clock pin")
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script on the layout")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIB,LIB")
    parser.add_argument("--typical", default="tt_025C_1v80")
    parser.add_argument("--slow", default="ss_100C_1v60")
    parser.add_argument("--spef", action="append", default=[], metavar="NAME=FILE",
                        help="parasitics of a corner; without it the session extracts them from the database")
    parser.add_argument("--rc", action="append", default=[], metavar="NAME=RULES",
                        help="extraction rules of a corner (max, nom, min)")
    parser.add_argument("--compare-db", help="an earlier database, whose leaves of the same names are compared "
                        "with --db's as before against after")
    parser.add_argument("--compare-spef", action="append", default=[], metavar="NAME=FILE")
    parser.add_argument("--skew-limit", type=float, default=0.6)
    parser.add_argument("--skew-aim", type=float, default=0.55)
    parser.add_argument("--slew-limit", type=float, default=150.0, help="register clock pin slew at tt, ps")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run of the same layout")
    parser.add_argument("--slew-tolerance", type=float, default=5.0,
                        help="largest difference from sign-off's worst register clock slew at tt, ps")
    parser.add_argument("--leaf", action="append", default=[], help="a leaf net whose row is printed")
    parser.add_argument("--near", help="X,Y in um, or a spare register's name")
    parser.add_argument("--clock", help="only leaves of this clock in the --near list")
    parser.add_argument("--count", type=int, default=5, help="leaves listed by --near")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--csv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    failed = False
    databases = [args.db] + ([args.compare_db] if args.compare_db else [])
    for path in databases + [args.sdc, args.tcl] + ([args.signoff_report] if args.signoff_report else []):
        if not os.path.isfile(path):
            print(f"FAIL leaf headroom: missing {path}")
            return 1
    args.libraries = {}
    for item in args.corner:
        corner, _, libraries = item.partition("=")
        args.libraries[corner] = [library for library in libraries.split(",") if library]
    args.rules = dict(RULES, **dict(item.partition("=")[::2] for item in args.rc))
    spefs = dict(item.partition("=")[::2] for item in args.spef)
    compare_spefs = dict(item.partition("=")[::2] for item in args.compare_spef)
    for corner in (args.typical, args.slow):
        libraries = args.libraries.get(corner, [])
        missing = [library for library in libraries if not os.path.isfile(library)]
        if not libraries or missing:
            print(f"FAIL leaf headroom: corner {corner} lacks {', '.join(missing) or 'its libraries (--corner)'}")
            return 1
    for path in list(spefs.values()) + list(compare_spefs.values()):
        if not os.path.isfile(path):
            print(f"FAIL leaf headroom: missing parasitics {path}")
            return 1
    os.makedirs(args.work, exist_ok=True)

    try:
        sessions, rows = run_database(args, "after" if args.compare_db else "leaves", args.db, spefs)
        before = run_database(args, "before", args.compare_db, compare_spefs) if args.compare_db else None
    except SessionError as error:
        print(f"FAIL leaf headroom: {error}")
        return 1
    typical, slow = sessions[args.typical], sessions[args.slow]

    csv_path = args.csv or os.path.join(args.work, "leaf_headroom.csv")
    with open(csv_path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(FIELDS)
        writer.writerows(csv_row(row) for row in rows)

    print(f"leaf headroom of {args.db}")
    for corner in (args.typical, args.slow):
        source = spefs.get(corner) or f"extracted from the database with the {args.rules[corner]} rules"
        print(f"parasitics {corner}: {source}")
    print_window(args, slow)
    for pin in sorted(set(slow["unclocked"])):
        print(f"not a sink: {pin} (no clock arrives, a tie cell holds it)")

    worst = typical_worst(typical)
    print(f"worst register clock pin slew at {args.typical}: {1000 * worst['slew']:.1f} ps at {worst['pin']} "
          f"(limit {args.slew_limit:.0f} ps)")
    if not args.signoff_report:
        print("sign-off: not compared, no sign-off report given")
    else:
        value, pin = signoff_slew(args.signoff_report)
        if value is None:
            print(f"FAIL leaf headroom: {args.signoff_report} gives no clock_slew_ps")
            failed = True
        else:
            difference = 1000 * worst["slew"] - value
            agreed = abs(difference) <= args.slew_tolerance
            failed |= not agreed
            print(f"sign-off: {value:.1f} ps at {pin or 'an unnamed pin'}, this report {difference:+.1f} ps from it "
                  f"(within {args.slew_tolerance:.0f} ps: {'PASS' if agreed else 'FAIL'})")

    kinds = {}
    for row in rows:
        kinds[(row["clock"], row["kind"])] = kinds.get((row["clock"], row["kind"]), 0) + 1
    groups = sum(1 for leaf in slow["leaves"].values() if leaf["kind"] == "gated")
    print("leaves: " + ", ".join(f"{count} {kind} leaves of {clock}" for (clock, kind), count in sorted(kinds.items()))
          + f"; {groups} nets behind clock gates left out")
    print(f"columns: worst slew at the sinks (tt, ss), earliest and latest sink at {args.slow}, room of a new sink's "
          f"arrival after the latest and before the earliest sink within {args.skew_limit} ns over both clocks, the "
          f"smaller of the two, the same against the aim of {args.skew_aim} ns, and the slew margin at tt to "
          f"{args.slew_limit:.0f} ps")

    print()
    print(f"least room in the skew window ({args.worst} of {len(rows)}):")
    print(HEADER)
    for row in sorted(rows, key=lambda row: row["headroom"])[:args.worst]:
        print(table_line(row))
    print()
    print(f"least slew margin at {args.typical} ({args.worst} of {len(rows)}):")
    print(HEADER)
    for row in sorted(rows, key=lambda row: row["slew_margin"])[:args.worst]:
        print(table_line(row))

    by_net = {row["net"]: row for row in rows}
    if args.leaf:
        print()
        print("named leaves:")
        print(HEADER)
        for net in args.leaf:
            if net in by_net:
                print(table_line(by_net[net]))
            else:
                print(f"FAIL leaf headroom: {net} is not a leaf net")
                failed = True

    if args.near:
        try:
            x, y, label = near_point(args.near, slow["spares"])
        except SessionError as error:
            print(f"FAIL leaf headroom: {error}")
            return 1
        candidates = [row for row in rows if args.clock in (None, row["clock"])]
        for row in candidates:
            row["to_sink"] = min(abs(x - px) + abs(y - py) for px, py in row["points"])
            row["to_driver"] = abs(x - row["x"]) + abs(y - row["y"])
        print()
        print(f"leaves nearest {label}, Manhattan to the nearest sink and to the driver:")
        print(f"{'leaf net':<28} {'clock':<5} {'to sink':>8} {'to drv':>8} {'sinks':>5} {'tt ps':>6} {'slew m':>6} "
              f"{'late':>6} {'room':>6} {'aim':>6}")
        for row in sorted(candidates, key=lambda row: row["to_sink"])[:args.count]:
            print(f"{row['net']:<28} {row['clock']:<5} {row['to_sink']:>8.1f} {row['to_driver']:>8.1f} "
                  f"{row['sinks']:>5} {row['tt_slew']:>6.1f} {row['slew_margin']:>6.1f} {row['latest']:>6.3f} "
                  f"{row['headroom']:>6.3f} {row['headroom_aim']:>6.3f}")

    if before:
        failed |= not compare(args, before, (sessions, rows))

    print(f"csv: {csv_path}, {len(rows)} leaves")
    print(f"leaf headroom: {'FAIL' if failed else 'done'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
