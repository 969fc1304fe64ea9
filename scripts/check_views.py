#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

import liberty
from grade_report import derate_lines, late_cell_derates

NAME = re.compile(r"``([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+):(\d+)\])?``")
NS = re.compile(r"(\d+(?:\.\d+)?) ns")
BUDGET_PORTS = {
    "pixel in": ["pix_in_*"],
    "pixel out": ["pix_out_*"],
    "calibration, lag in, lag out": ["cal_in_*", "lag_in_*", "lag_out_*"],
    "AXI4-Lite": ["s_axi_*"],
}
# the shift budgets belong to the shift mode, and every model is written in func
SHIFT_ROWS = {"test, in ``shift``"}
SIDES = {"west": "hor", "east": "hor", "north": "ver", "south": "ver"}
REPORTS = {"ipp_trunks.rpt": "trunk report", "ipp_aging.rpt": "aging report"}
SETTINGS = ["pin_layer_hor", "pin_layer_ver", "power_net", "ground_net", "met5_width", "met5_pitch", "met5_offset"]


class ViewError(Exception):
    pass


class Result:
    def __init__(self):
        self.failures = 0

    def line(self, passed, topic, text):
        print(f"{'PASS' if passed else 'FAIL'} {topic}: {text}")
        self.failures += not passed
        return passed

    def fail(self, topic, text):
        return self.line(False, topic, text)


# specification

def list_tables(text):
    """Every list-table of an RST text as (title, rows of cell strings)."""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        indent = len(match.group(1))
        title = match.group(2).strip()
        rows = []
        while index < len(lines) and (not lines[index].strip() or len(lines[index]) - len(lines[index].lstrip()) > indent):
            line = lines[index]
            index += 1
            row = re.match(r"^\s*\* - ?(.*)$", line)
            cell = re.match(r"^\s*- ?(.*)$", line)
            if row:
                rows.append([row.group(1).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(1).strip())
            elif line.strip() and not line.strip().startswith(":") and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
        tables.append((title, rows))
    return tables


def find_table(tables, header):
    for title, rows in tables:
        if rows and [cell.lower() for cell in rows[0]] == header:
            return rows[1:]
    raise ViewError(f"no table with the columns {', '.join(header)}")


def read_interface(path):
    """Ports {bit: (direction, clocks, edge)}, buses {name: (high, low)}, budgets, periods, driver, load."""
    with open(path) as handle:
        text = handle.read()
    tables = list_tables(text)
    rows = find_table(tables, ["port", "direction", "clock", "edge", "meaning"])
    ports, buses, periods = {}, {}, {}
    for row in rows:
        if len(row) != 5:
            raise ViewError(f"port row with {len(row)} cells: {row[0]}")
        names = NAME.findall(row[0])
        leftover = NAME.sub("", row[0]).replace(",", "").strip()
        if not names or leftover:
            raise ViewError(f"unreadable port cell {row[0]!r}")
        direction = {"in": "input", "out": "output"}.get(row[1])
        if direction is None:
            raise ViewError(f"{row[0]}: direction {row[1]!r}")
        clocks = re.findall(r"``(\w+)``", row[2])
        edge = row[3]
        if edge not in SIDES:
            raise ViewError(f"{row[0]}: edge {edge!r}")
        for name, high, low in names:
            if high:
                buses[name] = (int(high), int(low))
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = (direction, clocks, edge)
            else:
                ports[name] = (direction, clocks, edge)
            if not clocks and re.search(r"clock", row[4]) and NS.search(row[4]):
                periods[name] = float(NS.search(row[4]).group(1))
    budget_rows = find_table(tables, ["interface", "input delay", "output delay"])
    budgets = []
    for row in budget_rows:
        if len(row) != 3:
            raise ViewError(f"budget row with {len(row)} cells: {row[0]}")
        if row[0] in SHIFT_ROWS:
            continue
        if row[0] not in BUDGET_PORTS:
            raise ViewError(f"budget row {row[0]!r} names no known ports")
        for direction, cell in (("input", row[1]), ("output", row[2])):
            if not cell:
                continue
            match = re.fullmatch(r"(\d+(?:\.\d+)?) ns(?: of (\d+(?:\.\d+)?))?", cell)
            if not match:
                raise ViewError(f"budget {row[0]} {direction}: unreadable {cell!r}")
            period = float(match.group(2)) if match.group(2) else None
            budgets.append((row[0], direction, float(match.group(1)), period))
    driver = re.search(r"Inputs\s+are\s+driven\s+by\s+``(\w+)``", text)
    load = re.search(r"outputs\s+see\s+(\d+(?:\.\d+)?)\s+fF", text)
    if not driver or not load:
        raise ViewError("no driving cell or output load in the port notes")
    return ports, buses, budgets, periods, driver.group(1), float(load.group(1)) / 1000.0


def read_spec(path, column="value"):
    """Die and core boxes, and each mode's clock periods and held inputs."""
    with open(path) as handle:
        text = handle.read()
    tables = list_tables(text)
    figures = None
    for title, rows in tables:
        header = [cell.lower() for cell in rows[0]] if rows else []
        if header[:1] == ["figure"] and column.lower() in header:
            index = header.index(column.lower())
            figures = {row[0]: row[index] for row in rows[1:] if len(row) > index}
            break
    if figures is None:
        raise ViewError(f"no floorplan table with the columns figure and {column}")
    die = re.fullmatch(r"(\d+\.\d+) x (\d+\.\d+) um", figures.get("die", ""))
    core = re.fullmatch(r"(\d+\.\d+) x (\d+\.\d+) um, from \((\d+\.\d+), (\d+\.\d+)\)", figures.get("core", ""))
    if not die or not core:
        raise ViewError("no die or core figure in the floorplan table")
    width, height, x0, y0 = (float(value) for value in core.groups())
    # a grade's own modes table stands in the section of its figures table
    modes_rows = None
    if column != "value":
        for section in re.split(r"^.+\n-{3,}$", text, flags=re.M):
            section_tables = list_tables(section)
            has_figures = any(rows and [cell.lower() for cell in rows[0]][:1] == ["figure"]
                              and column.lower() in [cell.lower() for cell in rows[0]] for _, rows in section_tables)
            if has_figures:
                try:
                    modes_rows = find_table(section_tables, ["mode", "clocks", "held"])
                except ViewError:
                    pass
                break
    modes = {}
    for row in modes_rows if modes_rows is not None else find_table(tables, ["mode", "clocks", "held"]):
        mode = NAME.findall(row[0])[0][0]
        clocks = re.findall(r"``(\w+)``", row[1])
        times = [float(value) for value in NS.findall(row[1])]
        if len(times) == 1:
            times = times * len(clocks)
        if not clocks or len(times) != len(clocks):
            raise ViewError(f"mode {mode}: unreadable clocks {row[1]!r}")
        held = {name: int(value) for name, value in re.findall(r"``(\w+)`` = ([01])", row[2])}
        modes[mode] = (dict(zip(clocks, times)), held)
    return (float(die.group(1)), float(die.group(2))), (x0, y0, x0 + width, y0 + height), modes


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set (\w+) (.+?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    missing = [key for key in SETTINGS if key not in settings]
    if missing:
        raise ViewError(f"no {', '.join(missing)}")
    return settings


def unread_inputs(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


# views

def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        raise ViewError(f"{len(macros)} macros")
    body = macros[0][1]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ViewError("no SIZE")
    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and words[-1] == ";" and len(words) == 3:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise ViewError(f"pin {name}: unreadable {line.strip()}")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] == ["PORT"]:
                layer = None
        if not direction or not shapes:
            raise ViewError(f"pin {name} has no direction or no shape")
        pins[name.replace("\\", "")] = (direction.group(1).lower(), use.group(1) if use else "SIGNAL", shapes)
    return (float(size.group(1)), float(size.group(2))), pins


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ViewError(f"no module {top}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  module.group(1), re.M):
        for name in names.replace(",", " ").split():
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError(f"module {top} declares no ports")
    return ports


def read_pin_order(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        raise ViewError("no pins")
    return {row["pin"]: (row["direction"], row["edge"], row["layer"]) for row in rows}


def read_clocks(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    clocks = {row["clock"]: float(row["mean_arrival_ns"]) for row in rows}
    if not clocks:
        raise ViewError("no clocks")
    return clocks


def read_sdc(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    periods = {}
    for period, port in re.findall(r"^create_clock -name \S+ -period (\S+) \[get_ports \{?(\w+)\}?\]", text, re.M):
        periods[port] = float(period)
    held = {}
    for value, port in re.findall(r"^set_case_analysis ([01]) \[get_ports \{?(\w+)\}?\]", text, re.M):
        held[port] = int(value)
    uncertainty = {}
    for value, clock in re.findall(r"^set_clock_uncertainty -setup (\S+) \[?(?:get_clocks )?\{?(\w+)\}?\]?", text, re.M):
        uncertainty[clock] = float(value)
    if not periods:
        raise ViewError("no clocks")
    return periods, held, uncertainty


class Model:
    def __init__(self, path):
        self.library = liberty.read(path)
        cells = self.library.children("cell")
        if len(cells) != 1:
            raise ViewError(f"{len(cells)} cells")
        self.cell = cells[0]
        self.templates = liberty.templates(self.library)
        self.pins = liberty.cell_pins(self.library, self.cell)

    def arcs(self):
        """(pin, related pin, timing type, early or late, table kind, table)."""
        for name, (direction, pin) in self.pins.items():
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                related = timing.attributes.get("related_pin", "").strip('"')
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        yield name, related, kind, side, table.kind, table

    def capacitance(self, name, edge):
        pin = self.pins[name][1]
        value = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
        if value is None:
            raise ViewError(f"pin {name} has no capacitance")
        return float(value)

    def value(self, table, point):
        """The table at a point given by variable name."""
        axes = table.axes(self.templates)
        variables = table.variables(self.templates)
        if len(variables) != len(axes):
            raise ViewError(f"{table.kind}({table.name()}) has axes without variables")
        coordinates = []
        for variable in variables:
            if variable not in point:
                raise ViewError(f"{table.kind}({table.name()}): no value for {variable}")
            coordinates.append(point[variable])
        return liberty.lookup(table.values(), axes, coordinates)

    def base(self, table):
        axes = table.axes(self.templates)
        return liberty.lookup(table.values(), axes, [axis[0] for axis in axes])


def driver_transitions(path, cell_name):
    """{edge: (axes, rows)} of the driving cell's output transition tables."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf'^\s*cell \(\s*"?{cell_name}"?\s*\)\s*\{{', text, re.M)
    if not start:
        raise ViewError(f"no cell {cell_name}")
    end = re.search(r'^\s*cell \(', text[start.end():], re.M)
    header = re.search(r"^\s*library\s*\([^)]*\)\s*\{", text, re.M)
    templates_end = re.search(r"^\s*cell \(", text, re.M).start()
    body = text[header.start():templates_end] + text[start.start():start.end() + (end.start() if end else len(text))]
    library = liberty.parse(body + "\n}\n")
    templates = liberty.templates(library)
    cell = library.child("cell")
    tables = {}
    for pin in cell.children("pin"):
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.children("timing"):
            for edge in ("rise", "fall"):
                table = timing.child(f"{edge}_transition")
                if table is not None and edge not in tables:
                    tables[edge] = (table.axes(templates), table.values(), table.variables(templates))
    if set(tables) != {"rise", "fall"}:
        raise ViewError(f"{cell_name} has no output transition tables")
    return tables


def driven_slew(tables, edge, load):
    axes, rows, variables = tables[edge]
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    return liberty.lookup(rows, axes, [point[variable] for variable in variables])


# checks

def check_ports(result, view, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if found[name] != expected[name][0])
    problems = []
    if missing:
        problems.append(f"missing {', '.join(missing[:8])}{' and more' if len(missing) > 8 else ''}")
    if extra:
        problems.append(f"not in the port table {', '.join(extra[:8])}")
    if turned:
        problems.append(", ".join(f"{name} is {found[name]}" for name in turned[:8]))
    if problems:
        return result.fail(f"ports {view}", "; ".join(problems))
    return result.line(True, f"ports {view}", f"all {len(expected)} port bits with their directions")


def check_buses(result, view, buses, found):
    wrong = [f"{name}[{high}:{low}] is [{found[name][0]}:{found[name][1]}]" if name in found else f"{name} is no bus"
             for name, (high, low) in sorted(buses.items()) if found.get(name) != (high, low)]
    if wrong:
        return result.fail(f"widths {view}", "; ".join(wrong))
    return result.line(True, f"widths {view}", f"{len(buses)} buses as in the port table")


def model_buses(model):
    found = {}
    for name, (bus, start, end) in liberty.bus_widths(model.library, model.cell).items():
        found[name] = (start, end)
    return found


def check_derates(result, corner, model, plain, derates):
    """Every late figure of the model later than without derates, every early one earlier."""
    plain_arcs = {tuple(key): table for *key, table in plain.arcs()}
    topic = f"derates {corner}"
    compared, problems = 0, []
    spread = {}
    for *key, table in model.arcs():
        key = tuple(key)
        if key not in plain_arcs:
            problems.append(f"{key[0]} {key[2]} {key[4]} is missing from the model without derates")
            continue
        derated, underated = model.base(table), plain.base(plain_arcs[key])
        name, related, kind, side, table_kind = key
        if kind.startswith(("setup", "hold", "recovery", "removal")):
            group, later = f"{kind.split('_')[0]} arcs", True
        elif kind in ("rising_edge", "falling_edge"):
            group, later = f"{side} clock-to-output", side == "late"
        elif kind.endswith("clock_tree_path"):
            group, later = f"{kind.split('_')[0]} insertion", kind.startswith("max")
        else:
            continue
        compared += 1
        step = derated - underated
        spread.setdefault(group, []).append((step, derated / underated if underated else 0.0, name))
        if (step <= 0) if later else (step >= 0):
            problems.append(f"{name} {kind} {table_kind} {derated:.3f} ns against {underated:.3f} ns")
    if problems or not compared:
        result.fail(topic, f"{len(problems)} of {compared} arcs not more pessimistic than without derates: "
                           f"{'; '.join(problems[:4]) or 'no arcs'}")
    else:
        summary = ", ".join(f"{group} {min(step for step, _, _ in items):+.3f} to {max(step for step, _, _ in items):+.3f} ns"
                            for group, items in sorted(spread.items()))
        result.line(True, topic, f"{compared} arcs more pessimistic than the model without derates ({summary})")

    # delays scale within the SDC's factors, nets and SRAM included
    bounds = {"late": (min(derates["late"]), max(derates["late"])), "early": (min(derates["early"]), max(derates["early"]))}
    outside = []
    for group, items in spread.items():
        if "clock-to-output" not in group and "insertion" not in group:
            continue
        side = "late" if group.startswith(("late", "max")) else "early"
        low, high = bounds[side]
        for step, ratio, name in items:
            if not low - 1e-3 <= ratio <= high + 1e-3:
                outside.append(f"{name} {group} times {ratio:.4f}")
    if outside:
        result.fail(topic, f"delays scaled outside the SDC's derates: {'; '.join(outside[:4])}")
    else:
        result.line(True, topic, f"clock-to-output and insertion delays within the SDC's derates "
                                 f"(late {bounds['late'][0]:g} to {bounds['late'][1]:g}, early {bounds['early'][0]:g} to {bounds['early'][1]:g})")


def sdc_factors(path):
    """The late and early factors of the written SDC's set_timing_derate lines."""
    found = {"late": [], "early": []}
    for words in derate_lines(path):
        side = "late" if "-late" in words else "early"
        numbers = [float(word) for word in words if re.fullmatch(r"\d+(?:\.\d+)?", word)]
        if len(numbers) != 1:
            raise ViewError(f"unreadable {' '.join(words)}")
        found[side].append(numbers[0])
    if not found["late"] or not found["early"]:
        raise ViewError("no late or early derate")
    return found


def check_budgets(result, model, means, ports, budgets, periods, uncertainty, slews, load, unread):
    figures = {}
    for interface, direction, budget, period_given in budgets:
        members = sorted(name for name, (port_direction, clocks, edge) in ports.items()
                         if port_direction == direction and any(fnmatch.fnmatch(name, pattern) for pattern in BUDGET_PORTS[interface]))
        topic = f"budget {interface} {direction}s"
        if not members:
            result.fail(topic, "no port of the port table falls in this row")
            continue
        clocks = {clock for name in members for clock in ports[name][1]}
        if len(clocks) != 1:
            result.fail(topic, f"the ports have the clocks {sorted(clocks)}, not one")
            continue
        clock = clocks.pop()
        period = periods.get(clock)
        if period is None or (period_given is not None and period_given != period):
            result.fail(topic, f"period of {clock} is {period} in the port table, {period_given} in the budgets")
            continue
        if clock not in uncertainty or clock not in means:
            result.fail(topic, f"no setup uncertainty or mean arrival of {clock}")
            continue
        allowed = period - uncertainty[clock] - budget
        mean = means[clock]
        worst, misses, missing = None, [], []
        for name in members:
            found = []
            for pin, related, kind, side, table_kind, table in model.arcs():
                if pin != name or related != clock:
                    continue
                if direction == "input" and kind == "setup_rising" and side == "late":
                    edge = table_kind.split("_")[0]
                    point = {"related_pin_transition": slews[clock]["rise"],
                             "constrained_pin_transition": slews[name][edge]}
                    arc = model.value(table, point)
                    found.append((mean + arc, arc))
                elif direction == "output" and kind == "rising_edge" and side == "late":
                    point = {"input_net_transition": slews[clock]["rise"], "total_output_net_capacitance": load}
                    arc = model.value(table, point)
                    found.append((arc - mean, arc))
            if not found:
                if name not in unread:
                    missing.append(name)
                continue
            used, arc = max(found)
            if worst is None or used > worst[0]:
                worst = (used, name, arc)
            if used > allowed:
                misses.append(f"{name} {used:.3f} ns")
        kind = "setup arc" if direction == "input" else "clock-to-output"
        if worst is None:
            result.fail(topic, f"no {kind} to judge")
            continue
        figures[topic] = (worst[1], worst[2], worst[0], allowed, kind)
        rule = f"{period:g} - {uncertainty[clock]:g} - {budget:g} = {allowed:.3f} ns from the mean arrival of {clock} ({mean:.3f} ns)"
        problems = []
        if missing:
            problems.append(f"no {kind} for {', '.join(missing[:6])}")
        if misses:
            problems.append(f"{len(misses)} of {len(members)} over {rule}: {'; '.join(misses[:6])}")
        if problems:
            result.fail(topic, "; ".join(problems))
        else:
            result.line(True, topic, f"{len(members)} ports within {rule}; worst {worst[1]} at {worst[0]:.3f} ns")
    return figures


def check_lef_pins(result, lef, ports, settings):
    (width, height), pins = lef
    layers = {"hor": settings["pin_layer_hor"], "ver": settings["pin_layer_ver"]}
    wrong = []
    for name, (direction, clocks, edge) in sorted(ports.items()):
        if name not in pins:
            continue
        sides, used = set(), set()
        for layer, (x0, y0, x1, y1) in pins[name][2]:
            used.add(layer)
            for side, touches in (("west", x0 <= 1e-6), ("east", x1 >= width - 1e-6),
                                  ("south", y0 <= 1e-6), ("north", y1 >= height - 1e-6)):
                if touches:
                    sides.add(side)
        if sides != {edge}:
            wrong.append(f"{name} on {', '.join(sorted(sides)) or 'no edge'}, planned {edge}")
        elif used != {layers[SIDES[edge]]}:
            wrong.append(f"{name} on {', '.join(sorted(used))}, planned {layers[SIDES[edge]]}")
    if wrong:
        return result.fail("lef sides", f"{len(wrong)} pins off the pin plan: {'; '.join(wrong[:6])}")
    return result.line(True, "lef sides", f"{len(ports)} pins on their planned edges, {layers['hor']} west and east, "
                                          f"{layers['ver']} north and south")


def check_supplies(result, lef, core, settings):
    (width, height), pins = lef
    x0, y0, x1, y1 = core
    layer = "met5"
    strap = float(settings["met5_width"])
    pitch = float(settings["met5_pitch"])
    offset = float(settings["met5_offset"])
    nets = {settings["power_net"]: ("POWER", 0.0), settings["ground_net"]: ("GROUND", pitch / 2)}
    for net, (use, shift) in nets.items():
        topic = f"supply {net}"
        if net not in pins:
            result.fail(topic, "no pin")
            continue
        direction, pin_use, shapes = pins[net]
        if pin_use != use:
            result.fail(topic, f"USE {pin_use}, not {use}")
        off_layer = [shape for shape in shapes if shape[0] != layer]
        if off_layer:
            result.fail(topic, f"{len(off_layer)} shapes on {', '.join(sorted({shape[0] for shape in off_layer}))}, not {layer}")
        planned = []
        centre = y0 + offset + shift
        while centre + strap / 2 <= y1 + 1e-6:
            planned.append(round(centre, 3))
            centre += pitch
        found, stray = set(), []
        for shape_layer, (left, bottom, right, top) in shapes:
            if shape_layer != layer:
                continue
            middle = round((bottom + top) / 2, 3)
            full = abs(left - x0) < 1e-3 and abs(right - x1) < 1e-3
            if abs((top - bottom) - strap) > 1e-3 or not full or middle not in planned:
                stray.append(f"{left:.2f}-{right:.2f} x {bottom:.2f}-{top:.2f}")
            else:
                found.add(middle)
        absent = sorted(set(planned) - found)
        if absent:
            result.fail(topic, f"{len(absent)} of {len(planned)} planned straps have no pin, at y {', '.join(f'{y:.2f}' for y in absent[:6])}")
        if stray:
            result.fail(topic, f"{len(stray)} {layer} shapes off the {strap:g} um straps every {pitch:g} um: {'; '.join(stray[:4])}")
        if not absent and not stray and not off_layer and pin_use == use:
            result.line(True, topic, f"{len(found)} {layer} straps of {strap:g} um every {pitch:g} um "
                                     f"from y {planned[0]:.2f}, across the core")


def main():
    parser = argparse.ArgumentParser(description="compares the hand-off views with the specification")
    parser.add_argument("--views", required=True)
    parser.add_argument("--plain", action="append", default=[], help="CORNER=model written without derates")
    parser.add_argument("--cell-lib", action="append", default=[], help="CORNER=the kit's cell library")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--settings", required=True, action="append", help="flow settings, later files over earlier ones")
    parser.add_argument("--spec-column", default="value", help="column of the floorplan table that holds this layout's figures")
    parser.add_argument("--signoff-config", required=True)
    parser.add_argument("--budget-corner", default="ss_100C_1v60")
    parser.add_argument("--top", default="ipp")
    parser.add_argument("--cell-derate", type=float, default=1.11)
    parser.add_argument("--sram-derate", type=float, default=1.16)
    parser.add_argument("--period", action="append", default=[],
                        help="CLOCK=NS, a grade's period in place of the port table's")
    args = parser.parse_args()
    result = Result()

    def load(topic, function, *values):
        try:
            return function(*values)
        except (OSError, KeyError, ValueError, IndexError, ViewError, liberty.LibertyError, tomllib.TOMLDecodeError) as error:
            result.fail(f"read {topic}", f"{type(error).__name__}: {error}")
            return None

    def corner_pairs(entries, what):
        pairs = {}
        for entry in entries:
            corner, _, path = entry.partition("=")
            if not path:
                result.fail("arguments", f"{what} {entry!r} is not CORNER=PATH")
            pairs[corner] = path
        return pairs

    interface = load(args.interface, read_interface, args.interface)
    spec = load(args.spec, read_spec, args.spec, args.spec_column)
    settings = load(" ".join(args.settings), read_settings, args.settings)
    unread = load(args.signoff_config, unread_inputs, args.signoff_config)
    plain_paths = corner_pairs(args.plain, "--plain")
    cell_libs = corner_pairs(args.cell_lib, "--cell-lib")

    def view(name):
        return os.path.join(args.views, name)

    lef = load("ipp.lef", read_lef, view("ipp.lef"))
    netlist = load("ipp.v", read_netlist, view("ipp.v"), args.top)
    pin_order = load("ipp_pins.csv", read_pin_order, view("ipp_pins.csv"))
    sdcs = {mode: load(f"ipp_{mode}.sdc", read_sdc, view(f"ipp_{mode}.sdc")) for mode in ("func", "shift")}
    corners = sorted(cell_libs)
    if args.budget_corner not in corners:
        result.fail("arguments", f"no cell library for the budget corner {args.budget_corner}")
    models = {corner: load(f"ipp_{corner}.lib", Model, view(f"ipp_{corner}.lib")) for corner in corners}
    means = {corner: load(f"ipp_{corner}_clocks.csv", read_clocks, view(f"ipp_{corner}_clocks.csv")) for corner in corners}
    plains = {corner: load(f"model without derates at {corner}", Model, path) for corner, path in plain_paths.items()}
    if args.budget_corner not in plains:
        result.fail("arguments", f"no model without derates at {args.budget_corner}")
    factors = load("derates of ipp_func.sdc", sdc_factors, view("ipp_func.sdc"))

    if interface is None or spec is None or settings is None:
        print(f"views: {result.failures} failures, the specification is unreadable")
        return 1
    ports, buses, budgets, periods, driver, output_load = interface
    die, core, modes = spec
    for entry in args.period:
        clock, _, value = entry.partition("=")
        if clock not in periods or not value:
            result.fail("arguments", f"--period {entry!r} names no clock of the port table")
            continue
        periods[clock] = float(value)
    if args.period:
        # the budget table's periods are the 80 MHz releases'
        budgets = [(name, direction, budget, None) for name, direction, budget, _ in budgets]

    # ports of every view
    if lef:
        check_ports(result, "ipp.lef", ports, {name: direction for name, (direction, use, _) in lef[1].items()
                                               if use not in ("POWER", "GROUND")})
    if netlist:
        check_ports(result, "ipp.v", ports, netlist)
    if pin_order:
        check_ports(result, "ipp_pins.csv", ports, {name: direction for name, (direction, _, _) in pin_order.items()})
        off = [f"{name} {edge}" for name, (_, edge, _) in sorted(pin_order.items()) if name in ports and ports[name][2] != edge]
        if off:
            result.fail("edges ipp_pins.csv", f"{len(off)} pins off their planned edge: {', '.join(off[:6])}")
        else:
            result.line(True, "edges ipp_pins.csv", "every pin on the edge of the port table")
    for corner, model in models.items():
        if model:
            check_ports(result, f"ipp_{corner}.lib", ports, {name: direction for name, (direction, _) in model.pins.items()})
            check_buses(result, f"ipp_{corner}.lib", buses, model_buses(model))

    # the written constraints of each mode
    for mode, (clock_periods, held) in modes.items():
        if sdcs.get(mode) is None:
            continue
        periods_found, held_found, uncertainty = sdcs[mode]
        problems = [f"{clock} {periods_found.get(clock)} ns" for clock, period in clock_periods.items()
                    if periods_found.get(clock) != period]
        problems += [f"{port} held at {held_found.get(port)}" for port, value in held.items() if held_found.get(port) != value]
        if problems:
            result.fail(f"sdc {mode}", f"not as the modes table: {', '.join(problems)}")
        else:
            result.line(True, f"sdc {mode}", f"clocks {', '.join(f'{clock} {period:g} ns' for clock, period in clock_periods.items())}, "
                                             f"{', '.join(f'{port} = {value}' for port, value in held.items())}")
    if factors and sdcs.get("func"):
        cells, srams = late_cell_derates(derate_lines(view("ipp_func.sdc")))
        graded = cells is not None and abs(cells - args.cell_derate) < 1e-6 and bool(srams) \
            and all(abs(value - args.sram_derate) < 1e-6 for value in srams)
        result.line(graded, "sdc func derates",
                    f"late cell delay {cells}, SRAM {','.join(f'{value:g}' for value in srams) or 'none'} "
                    f"(grade {args.cell_derate:g} and {args.sram_derate:g}), "
                    f"early {', '.join(f'{value:g}' for value in sorted(set(factors['early'])))}")

    # models against the models without derates
    for corner, plain in plains.items():
        if plain and models.get(corner) and factors:
            check_derates(result, corner, models[corner], plain, factors)
        elif corner not in models:
            result.fail(f"derates {corner}", "no model of this corner among the views")

    # clock pins carry the tree, and the mean arrival lies inside it
    for corner, model in models.items():
        if not model or not means.get(corner):
            continue
        for clock, mean in sorted(means[corner].items()):
            trees = {kind: model.base(table) for pin, related, kind, side, table_kind, table in model.arcs()
                     if pin == clock and kind.endswith("clock_tree_path") and table_kind == "cell_rise"}
            topic = f"insertion {corner} {clock}"
            if set(trees) != {"min_clock_tree_path", "max_clock_tree_path"}:
                result.fail(topic, "the clock pin has no min and max clock tree path")
                continue
            early, late = trees["min_clock_tree_path"], trees["max_clock_tree_path"]
            result.line(0 < early <= mean <= late, topic,
                        f"rising edge {early:.3f} to {late:.3f} ns from the pin to the registers, mean {mean:.3f} ns")

    # port budgets at the slow corner, with the specification's driver and load
    corner = args.budget_corner
    model = models.get(corner)
    if model and means.get(corner) and sdcs.get("func") and corner in cell_libs:
        transitions = load(f"{driver} at {corner}", driver_transitions, cell_libs[corner], driver)
        if transitions:
            slews = {}
            for name in list(ports) + list(periods):
                if name in model.pins:
                    slews[name] = {edge: driven_slew(transitions, edge, model.capacitance(name, edge)) for edge in ("rise", "fall")}
            figures = check_budgets(result, model, means[corner], ports, budgets, periods,
                                    sdcs["func"][2], slews, output_load, unread or set())
            print(f"note: arcs read at {corner} with {driver} driving each input and the clock pins, "
                  f"and {output_load * 1000:g} fF on each output")
            for topic, (name, arc, used, allowed, kind) in sorted(figures.items()):
                print(f"figure {topic}: worst {kind} {arc:.3f} ns at {name}, {used:.3f} ns of {allowed:.3f} ns from the mean arrival")
    not_budgeted = sorted(name for name, (direction, clocks, edge) in ports.items()
                          if not any(fnmatch.fnmatch(name, pattern) for patterns in BUDGET_PORTS.values() for pattern in patterns)
                          and name not in periods)
    print(f"note: the port budgets give no function budget to {', '.join(not_budgeted)}")

    # the abstract against the pin plan and the chip straps
    if lef:
        if abs(lef[0][0] - die[0]) > 1e-3 or abs(lef[0][1] - die[1]) > 1e-3:
            result.fail("lef size", f"{lef[0][0]} x {lef[0][1]} um, the floorplan gives {die[0]} x {die[1]} um")
        else:
            result.line(True, "lef size", f"{die[0]} x {die[1]} um as the floorplan")
        check_lef_pins(result, lef, ports, settings)
        check_supplies(result, lef, core, settings)

    # the grade reports stand beside the views, each with its verdict
    for name, verdict in REPORTS.items():
        try:
            with open(view(name)) as handle:
                found = re.findall(rf"^{verdict}: (PASS|FAIL)$", handle.read(), re.M)
        except OSError as error:
            result.fail(f"report {name}", str(error))
            continue
        result.line(len(found) == 1, f"report {name}", f"complete, {verdict} {found[0] if found else 'missing'}")

    print(f"views: {result.failures} failures")
    return 1 if result.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError, IndexError, ViewError, liberty.LibertyError) as error:
        print(f"FAIL check: stopped on {type(error).__name__}: {error}")
        sys.exit(1)
