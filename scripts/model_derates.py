#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import liberty

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DELAY_TYPES = {"rising_edge"}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width", "minimum_period",
               "skew_rising", "skew_falling", "nochange_high_high", "nochange_high_low",
               "nochange_low_high", "nochange_low_low"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
OTHER_TABLES = {"rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


class ModelError(Exception):
    pass


def read_delays(path):
    delays = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            key = (row["kind"], row["pin"], row["clock"], row["side"], row["edge"])
            if key in delays:
                raise ModelError(f"{path}: {key} twice")
            delays[key] = (float(row["derated_ns"]), float(row["plain_ns"]))
    if not delays:
        raise ModelError(f"{path} has no delays")
    return delays


def base_value(table, templates):
    """The table at the clock pin's least transition and the pin's own load, as the delays were measured."""
    axes = table.axes(templates)
    if len(table.variables(templates)) != len(axes):
        raise ModelError(f"{table.kind}({table.name()}) has axes without variables")
    return liberty.lookup(table.values(), axes, [axis[0] for axis in axes])


def scale(text, span, factor):
    start, end = span
    body = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.5f}", text[start:end])
    return (start, end, body)


def patch(text, delays, tolerance):
    library = liberty.parse(text)
    templates = liberty.templates(library)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ModelError(f"{len(cells)} cells in the model")
    edits = []
    used = set()
    counts = {"output": 0, "clock_tree": 0}
    ratios = {"output": [], "clock_tree": []}
    for name, (direction, pin) in liberty.cell_pins(library, cells[0]).items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "").strip('"')
            if kind in CHECK_TYPES:
                continue
            if kind in DELAY_TYPES:
                group, side, where = "output", "min" if "sdf_cond" in timing.attributes else "max", clock
            elif kind in TREE_TYPES:
                group, side, where = "clock_tree", TREE_TYPES[kind], name
            else:
                raise ModelError(f"{name}: no derate for a {kind} arc")
            for table in timing.groups:
                if table.kind in OTHER_TABLES:
                    continue
                if table.kind not in DELAY_TABLES:
                    raise ModelError(f"{name} {kind}: unknown table {table.kind}")
                edge = DELAY_TABLES[table.kind]
                key = (group, name, where, side, edge)
                if key not in delays:
                    raise ModelError(f"{name} {kind} {edge}: no measured delay for {key}")
                derated, plain = delays[key]
                value = base_value(table, templates)
                if abs(value - plain) > tolerance:
                    raise ModelError(f"{name} {kind} {edge}: the model gives {value:.4f} ns where "
                                     f"{plain:.4f} ns was measured without derates")
                factor = derated / plain
                edits.append(scale(text, table.table()[1], factor))
                used.add(key)
                ratios[group].append(factor)
            counts[group] += 1
    unused = sorted(set(delays) - used)
    if unused:
        raise ModelError(f"measured delays with no arc in the model: {unused[:3]}")
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    return text, counts, ratios


def main():
    parser = argparse.ArgumentParser(description="scales a timing model's clock-to-output and clock tree delays "
                                                 "by the ratio of their delays measured with and without derates")
    parser.add_argument("--raw", required=True)
    parser.add_argument("--delays", required=True)
    parser.add_argument("--out", required=True)
    # the delay measured without derates must be the model's own at the measured point
    parser.add_argument("--tolerance-ns", type=float, default=0.02)
    args = parser.parse_args()
    try:
        delays = read_delays(args.delays)
        with open(args.raw) as handle:
            text = handle.read()
        text, counts, ratios = patch(text, delays, args.tolerance_ns)
    except (OSError, KeyError, ValueError, ModelError, liberty.LibertyError) as error:
        print(f"model_derates: {error}", file=sys.stderr)
        return 1
    note = "/* clock-to-output and clock tree delays scaled by make views for the SDC's derates */\n"
    with open(args.out, "w") as handle:
        handle.write(note + text)
    for group, found in ratios.items():
        if found:
            print(f"{args.out}: {counts[group]} {group} arcs, delays times {min(found):.4f} to {max(found):.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
