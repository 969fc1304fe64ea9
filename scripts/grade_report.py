#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

BUFFER = re.compile(r"__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate\w+$|__dlymetal\w+$|__clkdlybuf\w+$")
INVERTER = re.compile(r"__(clk)?inv_\d+$|__bufinv_\d+$|__clkinvlp_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
TREE_INPUTS = {"A", "CLK"}
TREE_OUTPUTS = {"X", "Y", "GCLK"}
KIT_CORNERS = {"sky130hd": ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]}


class ReadError(Exception):
    pass


def lef_rules(path):
    layers, vias = {}, {}
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) >= 2 and words[0] in ("LAYER", "VIA") and not lines[index].endswith(";"):
            kind, name = words[0], words[1]
            body = []
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                body.append(lines[index])
                index += 1
            if kind == "LAYER" and any(line.startswith("TYPE ROUTING") for line in body):
                width = spacing = None
                for number, line in enumerate(body):
                    parts = line.replace(";", " ").split()
                    if parts[:1] == ["WIDTH"] and width is None:
                        width = float(parts[1])
                    elif parts[:1] == ["SPACING"] and spacing is None:
                        spacing = float(parts[1])
                    elif parts[:1] == ["SPACINGTABLE"] and spacing is None:
                        for entry in body[number + 1:number + 4]:
                            entry_parts = entry.replace(";", " ").split()
                            if entry_parts[:2] == ["WIDTH", "0"] and len(entry_parts) > 2:
                                spacing = float(entry_parts[2])
                                break
                layers[name] = (width, spacing)
            elif kind == "VIA":
                vias[name] = {line.split()[1] for line in body if line.startswith("LAYER ")}
        index += 1
    return layers, vias


def def_sections(path):
    wanted = {"NONDEFAULTRULES", "VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"}
    sections = {name: [] for name in wanted}
    units = None
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted:
                    current = words[0]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                continue
            if words[:2] == ["END", current]:
                current = None
                statement = []
                continue
            for word in words:
                if word == ";":
                    if statement:
                        sections[current].append(statement)
                    statement = []
                elif word.endswith(";") and word != ";":
                    statement.append(word[:-1])
                    sections[current].append(statement)
                    statement = []
                else:
                    statement.append(word)
    if units is None:
        raise ReadError(f"{path} has no UNITS line")
    if not sections["NETS"]:
        raise ReadError(f"{path} has no nets")
    return units, sections


def wire_rectangles(words, units, widths, special, tapered=None):
    """Rectangles of the straight wires of a net statement on the given layers,
    as (layer, x0, y0, x1, y1, tapered) in microns. The ends of a routed wire
    reach half its width on and those of a special wire end flush, as DEF has
    them. A tapered wire keeps the default rule of its layer, width and
    spacing, as it leaves a pin. Patches (RECT) are left out."""
    rectangles = []
    layer = width = point = None
    taper = False
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
            layer = words[index + 1]
            point = None
            width = None
            taper = False
            index += 2
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index]) / units
                index += 1
            elif layer in widths:
                width = widths[layer]
            continue
        if word == "RECT" and index + 1 < len(words) and words[index + 1] == "(":
            index = words.index(")", index) + 1
            continue
        if word == "VIRTUAL" and index + 1 < len(words) and words[index + 1] == "(":
            close = words.index(")", index)
            values = words[index + 2:close]
            if point is not None and len(values) >= 2:
                point = (point[0] if values[0] == "*" else int(values[0]) / units,
                         point[1] if values[1] == "*" else int(values[1]) / units)
            index = close + 1
            continue
        if word == "MASK":
            index += 2
            continue
        if word == "TAPER" and tapered and layer in tapered:
            width = tapered[layer]
            taper = True
            index += 1
            continue
        if word == "(" and layer is not None:
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) >= 2 and re.fullmatch(r"-?\d+|\*", values[0]) and re.fullmatch(r"-?\d+|\*", values[1]):
                x = point[0] if values[0] == "*" and point else int(values[0]) / units
                y = point[1] if values[1] == "*" and point else int(values[1]) / units
                if point is not None and width is not None and layer in widths:
                    half = width / 2
                    along = 0.0 if special else half
                    grow_x = half if x == point[0] else along
                    grow_y = half if y == point[1] else along
                    rectangles.append((layer, min(x, point[0]) - grow_x, min(y, point[1]) - grow_y,
                                       max(x, point[0]) + grow_x, max(y, point[1]) + grow_y, taper))
                point = (x, y)
            index = close + 1
            continue
        if word == ";":
            break
        index += 1
    return rectangles


def gap(first, second):
    dx = max(0.0, second[1] - first[3], first[1] - second[3])
    dy = max(0.0, second[2] - first[4], first[2] - second[4])
    return round((dx * dx + dy * dy) ** 0.5, 3)


def trunk_spacing(sections, units, trunk_names, net_rules, rules, defaults, layers):
    """Least spacing from each trunk's wires under its rule, tapered ways into
    pins aside, to the wires of other nets and the grid's wires on the trunk
    layers, vias and pins aside: {trunk: (gap, layer, neighbour)}."""
    cell = 10.0
    buckets = {}
    owners = []

    def add(owner, rectangle):
        owners.append((owner, rectangle))
        layer, x0, y0, x1, y1, _ = rectangle
        for column in range(int(x0 // cell), int(x1 // cell) + 1):
            for row in range(int(y0 // cell), int(y1 // cell) + 1):
                buckets.setdefault((layer, column, row), []).append(len(owners) - 1)

    own = {}
    for words in sections["NETS"]:
        if words[0] != "-":
            continue
        name = words[1]
        widths = {layer: defaults[layer][0] for layer in layers}
        rule = net_rules.get(name)
        if rule in rules:
            for layer in layers:
                if rules[rule].get(layer, (None, None))[0]:
                    widths[layer] = rules[rule][layer][0]
        tapered = {layer: defaults[layer][0] for layer in layers}
        for rectangle in wire_rectangles(words, units, widths, False, tapered):
            add(name, rectangle)
            if name in trunk_names and not rectangle[5]:
                own.setdefault(name, []).append(rectangle)
    for words in sections["SPECIALNETS"]:
        if words[0] == "-":
            for rectangle in wire_rectangles(words, units, {layer: None for layer in layers}, True):
                add(words[1], rectangle)

    found = {}
    for name, rectangles in own.items():
        best = (float("inf"), None, None)
        for rectangle in rectangles:
            layer, x0, y0, x1, y1, _ = rectangle
            reach = 2 * defaults[layer][1]
            seen = set()
            for column in range(int((x0 - reach) // cell), int((x1 + reach) // cell) + 1):
                for row in range(int((y0 - reach) // cell), int((y1 + reach) // cell) + 1):
                    for index in buckets.get((layer, column, row), ()):
                        if index in seen:
                            continue
                        seen.add(index)
                        owner, other = owners[index]
                        if owner != name:
                            distance = gap(rectangle, other)
                            if distance < best[0]:
                                best = (distance, layer, owner)
        found[name] = best
    return found


def read_rules(statements, units):
    rules = {}
    for words in statements:
        if words[0] != "-":
            continue
        name = words[1]
        rules[name] = {}
        for index, word in enumerate(words):
            if word == "LAYER" and index > 0 and words[index - 1] == "+":
                layer = words[index + 1]
                width = spacing = None
                rest = words[index + 2:]
                for position, item in enumerate(rest):
                    if item == "+":
                        break
                    if item == "WIDTH":
                        width = int(rest[position + 1]) / units
                    elif item == "SPACING":
                        spacing = int(rest[position + 1]) / units
                rules[name][layer] = (width, spacing)
    return rules


def read_def_vias(statements):
    vias = {}
    for words in statements:
        if words[0] != "-":
            continue
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update({words[index + 1], words[index + 3]})
            elif word in ("RECT", "POLYGON") and index + 1 < len(words):
                layers.add(words[index + 1])
        vias[words[1]] = layers
    return vias


def read_net(words, units, via_layers):
    name = words[1]
    pins = []
    rule = None
    length, longest, vias = {}, {}, {}
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    layer = None
    point = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NONDEFAULTRULE":
                rule = words[index + 2]
                index += 3
                continue
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 2]
                point = None
                index += 3
                continue
            if key == "SHAPE":
                index += 3
                continue
            layer = None
            index += 2
            continue
        if word == "NEW":
            layer = words[index + 1]
            point = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) >= 2:
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                if point is not None:
                    piece = (abs(x - point[0]) + abs(y - point[1])) / units
                    length[layer] = length.get(layer, 0.0) + piece
                    longest[layer] = max(longest.get(layer, 0.0), piece)
                point = (x, y)
            index = close + 1
            continue
        if word in ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
            if word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
            elif word == "TAPER":
                index += 1
            else:
                index += 2
            continue
        if re.fullmatch(r"-?\d+", word):
            index += 1
            continue
        if word in via_layers:
            vias[word] = vias.get(word, 0) + 1
            index += 1
            if index < len(words) and re.fullmatch(r"F?[NSEW]|F[NSEW]", words[index]):
                index += 1
            continue
        raise ReadError(f"net {name}: cannot read {word!r} in its wiring")
    return name, pins, rule, length, longest, vias


def trunk_check(args):
    if not os.path.isfile(args.def_file):
        print(f"FAIL trunks: no routed layout {args.def_file}")
        return True
    if not os.path.isfile(args.tech_lef):
        print(f"FAIL trunks: no technology LEF {args.tech_lef}")
        return True
    try:
        defaults, lef_vias = lef_rules(args.tech_lef)
        units, sections = def_sections(args.def_file)
        rules = read_rules(sections["NONDEFAULTRULES"], units)
        via_layers = dict(lef_vias)
        via_layers.update(read_def_vias(sections["VIAS"]))
        masters = {words[1]: words[2] for words in sections["COMPONENTS"] if words[0] == "-"}
        nets = {}
        for words in sections["NETS"]:
            if words[0] == "-":
                name, pins, rule, length, longest, vias = read_net(words, units, via_layers)
                nets[name] = (pins, rule, length, longest, vias)
    except (OSError, ValueError, IndexError, ReadError) as error:
        print(f"FAIL trunks: {error}")
        return True
    for layer in args.trunk_layer:
        if not defaults.get(layer) or None in defaults[layer]:
            print(f"FAIL trunks: no default width and spacing of {layer} in {args.tech_lef}")
            return True

    # clock nets, from the ports through buffers, inverters and clock gates
    net_of = {}
    for name, (pins, *_) in nets.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = name
    trunks = []
    queue = [net_of.get(("PIN", clock)) for clock in args.clock]
    if None in queue:
        print(f"FAIL trunks: clock ports {', '.join(args.clock)} are not all on nets")
        return True
    seen = set()
    while queue:
        name = queue.pop(0)
        if name in seen:
            continue
        seen.add(name)
        tree_cells = sinks = 0
        for owner, pin in nets[name][0]:
            if owner == "PIN":
                continue
            master = masters.get(owner, "")
            tree_cell = BUFFER.search(master) or INVERTER.search(master) or CLOCK_GATE.search(master)
            if tree_cell and pin in TREE_INPUTS:
                tree_cells += 1
                for output in TREE_OUTPUTS:
                    if (owner, output) in net_of:
                        queue.append(net_of[(owner, output)])
            elif not (tree_cell and pin in TREE_OUTPUTS):
                sinks += 1
        if tree_cells:
            trunks.append((name, tree_cells, sinks))

    if not trunks:
        print("FAIL trunks: no clock net drives a buffer, inverter or clock gate")
        return True

    net_rules = {name: values[1] for name, values in nets.items()}
    gaps = trunk_spacing(sections, units, {name for name, _, _ in trunks}, net_rules, rules, defaults,
                            args.trunk_layer)

    allowed = set(args.trunk_layer)
    failures = 0
    print(f"{'trunk net':<40} {'cells':>5} {'sinks':>5} {'rule':<14} {'wiring (um)':<44} result")
    for name, tree_cells, sinks in trunks:
        pins, rule, length, longest, vias = nets[name]
        problems = []
        if rule is None:
            problems.append("no rule")
        elif rule not in rules:
            problems.append(f"rule {rule} undefined")
        else:
            for layer in args.trunk_layer:
                width, spacing = rules[rule].get(layer, (None, None))
                default_width, default_spacing = defaults[layer]
                if width is None or width < 2 * default_width - 1e-6:
                    problems.append(f"{layer} width {width}")
                if spacing is None or spacing < 2 * default_spacing - 1e-6:
                    problems.append(f"{layer} spacing {spacing}")
        if not length:
            problems.append("unrouted")
        for layer, total in length.items():
            if layer in allowed:
                continue
            if layer not in args.access_layer:
                problems.append(f"{layer} {total:.2f} um")
            elif longest[layer] > args.access_um:
                problems.append(f"{layer} {longest[layer]:.2f} um piece")
        access = sum(total for layer, total in length.items() if layer in args.access_layer)
        if access > args.access_um * len(pins):
            problems.append(f"{access:.1f} um below the trunk layers for {len(pins)} pins")
        for via, count in vias.items():
            if via_layers.get(via, set()) - allowed - set(args.access_layer) - {"via", "via2", "via3", "mcon"}:
                problems.append(f"via {via}")
        distance, layer, neighbour = gaps.get(name, (float("inf"), None, None))
        if layer is not None and distance < 2 * defaults[layer][1] - 1e-6:
            problems.append(f"{layer} spacing {distance:.2f} um to {neighbour}")
        wiring = " ".join(f"{layer}:{total:.1f}" for layer, total in sorted(length.items()))
        if distance < float("inf"):
            wiring += f" gap {distance:.2f}"
        if set(length) - allowed:
            wiring += f" (longest off-trunk {max(longest[layer] for layer in set(length) - allowed):.2f})"
        failures += bool(problems)
        result = "PASS" if not problems else "FAIL " + ", ".join(problems)
        print(f"{name:<40} {tree_cells:>5} {sinks:>5} {rule or '-':<14} {wiring:<44} {result}")
    print(f"trunks: {len(trunks)} nets on {', '.join(args.trunk_layer)}, pin access up to {args.access_um} um "
          f"a piece and a pin on {', '.join(args.access_layer)}, rule at twice the default width and spacing")
    print("trunks: gap is the least spacing from a trunk's wires under its rule (tapered ways into pins aside) "
          f"to other nets' wires and the grid's wires on {', '.join(args.trunk_layer)}, at least twice the default; "
          "vias and pins are not measured")
    print(f"trunks: {failures} of {len(trunks)} fail")
    print(f"trunk report: {'FAIL' if failures else 'PASS'}")
    return failures > 0


def derate_lines(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.split() for line in text.splitlines() if line.strip().startswith("set_timing_derate")]


def late_cell_derates(lines):
    global_value, sram_values = None, []
    for words in lines:
        flags = [word for word in words[1:] if word.startswith("-")]
        if "-late" not in flags or "-net_delay" in flags or "-cell_check" in flags:
            continue
        objects = " ".join(words[1:]).split("[", 1)
        numbers = [word for word in objects[0].split() if re.fullmatch(r"[\d.]+", word)]
        if not numbers:
            continue
        value = float(numbers[-1])
        if len(objects) == 1:
            global_value = value
        elif "sky130_sram" in objects[1]:
            sram_values.append(value)
    return global_value, sram_values


def expected_runs(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    corners, kit = [], None
    for path in included:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
        kit = limits.get("kit", kit)
        corners += [entry["name"] for entry in limits.get("corner", [])]
    corners += [entry["name"] for entry in config.get("corner", []) if entry["name"] not in corners]
    if not corners:
        corners = KIT_CORNERS.get(kit or config.get("kit"), [])
    runs = []
    for mode in config.get("mode", []):
        for corner in mode.get("corners", corners):
            runs.append((mode["name"], corner))
    return runs


def aging_check(args):
    try:
        runs = expected_runs(args.signoff_config)
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL aging: cannot read {args.signoff_config}: {error}")
        return True
    if not runs:
        print(f"FAIL aging: no mode and corner in {args.signoff_config}")
        return True
    timing_dir = os.path.join(args.signoff_dir, "timing")
    failed = False
    print(f"{'mode':<6} {'corner':<14} {'cells late':>10} {'SRAM late':>10} result")
    for mode, corner in runs:
        run_dir = os.path.join(timing_dir, mode, corner)
        constraints = os.path.join(run_dir, "effective.sdc")
        if not os.path.isfile(constraints):
            print(f"{mode:<6} {corner:<14} {'-':>10} {'-':>10} FAIL (no run in {run_dir})")
            failed = True
            continue
        cells, srams = late_cell_derates(derate_lines(constraints))
        problems = []
        if cells is None or abs(cells - args.cell_derate) > 1e-6:
            problems.append(f"cells {cells}")
        if not srams or any(abs(value - args.sram_derate) > 1e-6 for value in srams):
            problems.append(f"SRAM {srams or None}")
        failed |= bool(problems)
        shown_cells = f"{cells:.3f}" if cells is not None else "none"
        shown_srams = ",".join(f"{value:.3f}" for value in srams) or "none"
        result = "PASS" if not problems else "FAIL"
        print(f"{mode:<6} {corner:<14} {shown_cells:>10} {shown_srams:>10} {result}")
    extra = []
    if os.path.isdir(timing_dir):
        for mode in sorted(os.listdir(timing_dir)):
            for corner in sorted(os.listdir(os.path.join(timing_dir, mode))):
                if (mode, corner) not in runs:
                    extra.append(f"{mode}/{corner}")
    if extra:
        print(f"FAIL aging: timing runs outside the configuration: {', '.join(extra)}")
        failed = True
    print(f"aging: late cell derate {args.cell_derate} and {args.sram_derate} on the SRAM, "
          f"in the constraints as read by each run under {timing_dir}")
    print(f"aging report: {'FAIL' if failed else 'PASS'}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="long-life grade: clock trunk routing and the aging derate")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tech-lef")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--trunk-layer", action="append", default=[])
    parser.add_argument("--access-layer", action="append", default=[])
    # wiring below the trunk layers counts as pin access while it stays within
    # one cell row (2.72 um) a piece and a pin
    parser.add_argument("--access-um", type=float, default=2.72)
    parser.add_argument("--signoff-dir")
    parser.add_argument("--signoff-config")
    parser.add_argument("--cell-derate", type=float, default=1.11)
    parser.add_argument("--sram-derate", type=float, default=1.16)
    args = parser.parse_args()
    args.clock = args.clock or ["clk", "aclk"]
    args.trunk_layer = args.trunk_layer or ["met3", "met4"]
    args.access_layer = args.access_layer or ["li1", "met1", "met2"]

    if not args.def_file and not args.signoff_dir:
        print("FAIL grade: nothing to check")
        return 1
    failed = False
    if args.def_file:
        failed |= trunk_check(args)
    if args.signoff_dir:
        failed |= aging_check(args)
    print(f"grade: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
