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
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LEF_BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "PROPERTYDEFINITIONS", "SITE", "UNITS", "LAYER", "VIA",
              "VIARULE", "NONDEFAULTRULE", "SPACING", "BEGINEXT"}


class ReadError(Exception):
    pass


def turn(orientation, x, y, width=0.0, height=0.0):
    """A point of a master of the given size after its DEF orientation, the
    turned outline back at the origin; with no size, turned about the origin."""
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FW":
        return y, x
    if orientation == "FE":
        return height - y, width - x
    return x, y


def place(shape, orientation, x, y, width=0.0, height=0.0):
    layer, x0, y0, x1, y1 = shape[:5]
    first = turn(orientation, x0, y0, width, height)
    second = turn(orientation, x1, y1, width, height)
    return (layer, min(first[0], second[0]) + x, min(first[1], second[1]) + y,
            max(first[0], second[0]) + x, max(first[1], second[1]) + y)


def outline(words, scale=1.0):
    """Bounding box of the points of a RECT or POLYGON, brackets and masks aside."""
    values = []
    skip = False
    for word in words:
        if skip:
            skip = False
        elif word == "MASK":
            skip = True
        elif word == "*" and len(values) >= 2:
            values.append(values[-2])
        elif word not in ("(", ")"):
            values.append(float(word) * scale)
    if len(values) < 4 or len(values) % 2:
        raise ReadError(f"cannot read the shape {' '.join(words)}")
    return min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])


def figure(words, index):
    """Words of a DEF shape's points from index up to the next + statement,
    and the index after them; a + MASK, SPACING or DESIGNRULEWIDTH between
    is dropped."""
    points = []
    while index < len(words) and words[index] != ";":
        word = words[index]
        if word == "+":
            if index + 1 < len(words) and words[index + 1] == "MASK":
                index += 3
                continue
            break
        if word in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            index += 2
            continue
        points.append(word)
        index += 1
    return points, index


def via_array(values, scale):
    """Pads and cut block of a via made from a via rule's parameters, as the
    LEF's VIA and the DEF's VIAS give them."""
    def numbers(key, count, default=None):
        if key not in values:
            if default is None:
                raise ReadError(f"generated via without {key}")
            return default
        if len(values[key]) < count:
            raise ReadError(f"generated via: {key} {' '.join(values[key])}")
        return [float(value) * scale for value in values[key][:count]]

    if len(values.get("LAYERS", [])) < 3:
        raise ReadError("generated via without its three LAYERS")
    bottom, cut, top = values["LAYERS"][:3]
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2, [0.0, 0.0])
    below_x, below_y, above_x, above_y = numbers("ENCLOSURE", 4)
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"])[:2])
    origin_x, origin_y = numbers("ORIGIN", 2, [0.0, 0.0])
    bottom_x, bottom_y, top_x, top_y = numbers("OFFSET", 4, [0.0] * 4)
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2

    def pad(layer, shift_x, shift_y, grow_x, grow_y):
        x, y = origin_x + shift_x, origin_y + shift_y
        return (layer, x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)

    return [pad(bottom, bottom_x, bottom_y, below_x, below_y), pad(cut, 0.0, 0.0, 0.0, 0.0),
            pad(top, top_x, top_y, above_x, above_y)]


def lef_via(body):
    shapes, values = [], {}
    layer = None
    for statement in " ".join(body).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer is not None:
            shapes.append((layer,) + outline(words[1:]))
        else:
            values[words[0]] = words[1:]
    if "VIARULE" in values:
        shapes += via_array(values, 1.0)
    return shapes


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
                vias[name] = lef_via(body)
        index += 1
    return layers, vias


def lef_statements(path):
    statements, pending = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if not pending and ";" not in words and words[0] in LEF_BLOCKS:
                statements.append(words)
                continue
            for word in words:
                if word != ";":
                    pending.append(word)
                elif pending:
                    statements.append(pending)
                    pending = []
    return statements


def lef_macros(path, vias, layers):
    """Masters of a cell or macro LEF, {name: (width, height, {pin: [shape]})},
    with the shapes of their pins' ports on the given layers. Obstructions
    are not read."""
    macros = {}
    macro = pin = layer = None
    in_port = in_properties = False
    for words in lef_statements(path):
        key = words[0]
        if in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue
        if key == "PROPERTYDEFINITIONS":
            in_properties = True
            continue
        if macro is None:
            if key == "MACRO" and len(words) > 1:
                macro, width, height, origin, pins = words[1], 0.0, 0.0, (0.0, 0.0), {}
            continue
        if key == "END":
            if pin is not None and words[1:2] == [pin]:
                pin = None
            elif words[1:2] == [macro]:
                macros[macro] = (width, height, {name: shapes for name, shapes in pins.items() if shapes})
                macro = None
            in_port = False
        elif key == "SIZE" and len(words) >= 4:
            width, height = float(words[1]), float(words[3])
        elif key == "ORIGIN" and len(words) >= 3:
            origin = (float(words[1]), float(words[2]))
        elif key == "PIN" and len(words) > 1:
            pin = words[1]
            pins.setdefault(pin, [])
        elif key == "PORT":
            in_port = pin is not None
        elif key == "OBS":
            in_port = False
        elif key == "LAYER" and in_port:
            layer = words[1]
        elif key in ("RECT", "POLYGON") and in_port and layer in layers:
            shape = (layer,) + outline(words[1:])
            pins[pin].append(place(shape, "N", origin[0], origin[1]))
        elif key == "VIA" and in_port:
            values = [word for word in words[1:] if word not in ("(", ")")]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) < 3 or values[2] not in vias:
                raise ReadError(f"{path}: macro {macro} pin {pin}: cannot read VIA {' '.join(words[1:])}")
            x, y = float(values[0]) + origin[0], float(values[1]) + origin[1]
            pins[pin] += [place(shape, "N", x, y) for shape in vias[values[2]] if shape[0] in layers]
    return macros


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


def def_vias(statements, units):
    vias = {}
    for words in statements:
        if words[0] != "-":
            continue
        shapes, values = [], {}
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                index += 1
                continue
            key = words[index + 1]
            if key in ("RECT", "POLYGON"):
                points, after = figure(words, index + 3)
                shapes.append((words[index + 2],) + outline(points, 1 / units))
                index = after
                continue
            after = index + 2
            while after < len(words) and words[after] != "+":
                after += 1
            values[key] = words[index + 2:after]
            index = after
        if "LAYERS" in values:
            shapes += via_array(values, 1 / units)
        vias[words[1]] = shapes
    return vias


def route_shapes(words, units, widths, vias, routing, special, tapered=None):
    """Shapes of a net statement's wiring on the layers in widths, as
    (layer, x0, y0, x1, y1, tapered, kind) in microns, kind wire or via: its
    wires, patches and the pads of its vias. The ends of a routed wire reach
    half its width on and those of a special wire end flush, as DEF has
    them. A tapered wire keeps the default rule of its layer, width and
    spacing, as it leaves a pin, and so do the vias on its way."""
    shapes = []
    scale = 1 / units
    layer = width = point = None
    taper = False

    def add(shape, kind):
        if shape[0] in widths:
            shapes.append(shape + (taper, kind))

    # connections first
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and following is not None:
            layer = following
            point = None
            width = None
            taper = False
            index += 2
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index]) * scale
                index += 1
            elif layer in widths:
                width = widths[layer]
            continue
        if word == "+" and following in ("RECT", "POLYGON") and index + 2 < len(words):
            shape_layer = words[index + 2]
            points, index = figure(words, index + 3)
            add((shape_layer,) + outline(points, scale), "wire")
            continue
        if word == "+" and following == "VIA" and index + 2 < len(words):
            name = words[index + 2]
            index += 3
            orientation = "N"
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            points, index = figure(words, index)
            values = [int(value) * scale for value in points if value not in ("(", ")")]
            if name not in vias:
                raise ReadError(f"net {words[1]}: no via {name}")
            for x, y in zip(values[0::2], values[1::2]):
                for shape in vias[name]:
                    add(place(shape, orientation, x, y), "via")
            continue
        if word == "RECT" and following == "(":
            close = words.index(")", index)
            values = [int(value) * scale for value in words[index + 2:close]]
            if point is not None and layer is not None and len(values) == 4:
                add((layer, point[0] + min(values[0], values[2]), point[1] + min(values[1], values[3]),
                     point[0] + max(values[0], values[2]), point[1] + max(values[1], values[3])), "wire")
            index = close + 1
            continue
        if word == "VIRTUAL" and following == "(":
            close = words.index(")", index)
            values = words[index + 2:close]
            if point is not None and len(values) >= 2:
                point = (point[0] if values[0] == "*" else int(values[0]) * scale,
                         point[1] if values[1] == "*" else int(values[1]) * scale)
            index = close + 1
            continue
        if word in ("MASK", "STYLE"):
            index += 2
            continue
        if word in ("TAPER", "TAPERRULE") and not special:
            if tapered and layer in tapered:
                width = tapered[layer]
            taper = True
            index += 2 if word == "TAPERRULE" else 1
            continue
        if word == "(" and layer is not None:
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) >= 2 and re.fullmatch(r"-?\d+|\*", values[0]) and re.fullmatch(r"-?\d+|\*", values[1]):
                x = point[0] if values[0] == "*" and point else int(values[0]) * scale
                y = point[1] if values[1] == "*" and point else int(values[1]) * scale
                if point is not None and width is not None and layer in widths:
                    half = width / 2
                    along = 0.0 if special else half
                    grow_x = half if x == point[0] else along
                    grow_y = half if y == point[1] else along
                    add((layer, min(x, point[0]) - grow_x, min(y, point[1]) - grow_y,
                         max(x, point[0]) + grow_x, max(y, point[1]) + grow_y), "wire")
                point = (x, y)
            index = close + 1
            continue
        if word in vias and layer is not None and point is not None:
            orientation = "N"
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            columns = rows = 1
            step_x = step_y = 0.0
            if index + 6 < len(words) and words[index] == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]) * scale, int(words[index + 6]) * scale
                index += 7
            for column in range(columns):
                for row in range(rows):
                    for shape in vias[word]:
                        add(place(shape, orientation, point[0] + column * step_x, point[1] + row * step_y), "via")
            # the way goes on in the via's other metal
            metals = [shape[0] for shape in vias[word] if shape[0] in routing]
            if layer in metals and len(set(metals)) == 2:
                layer = next(metal for metal in metals if metal != layer)
                if not special:
                    width = tapered[layer] if taper and tapered and layer in tapered else widths.get(layer)
            continue
        if word == ";":
            break
        index += 1
    return shapes


def gap(first, second):
    dx = max(0.0, second[1] - first[3], first[1] - second[3])
    dy = max(0.0, second[2] - first[4], first[2] - second[4])
    return round((dx * dx + dy * dy) ** 0.5, 3)


def middle(first, second):
    return ((max(first[1], second[1]) + min(first[3], second[3])) / 2,
            (max(first[2], second[2]) + min(first[4], second[4])) / 2)


def trunk_spacing(own, neighbours, rule):
    """Least spacing from each trunk's shapes to those of other nets on each
    layer of the rule, and every neighbour closer than the rule's spacing:
    {(trunk, layer): (gap, neighbour, where)},
    {(trunk, layer, neighbour): (gap, kind, where)} and the count of
    neighbour shapes of each kind."""
    cell = 10.0
    buckets = {}
    for name, shapes in own.items():
        for shape in shapes:
            layer, x0, y0, x1, y1 = shape[:5]
            for column in range(int(x0 // cell), int(x1 // cell) + 1):
                for row in range(int(y0 // cell), int(y1 // cell) + 1):
                    buckets.setdefault((layer, column, row), []).append((name, shape))

    least, inside, counts = {}, {}, {}
    for owner, kind, label, shape in neighbours:
        layer, x0, y0, x1, y1 = shape[:5]
        if layer not in rule:
            continue
        counts[kind] = counts.get(kind, 0) + 1
        reach = rule[layer]
        for column in range(int((x0 - reach) // cell), int((x1 + reach) // cell) + 1):
            for row in range(int((y0 - reach) // cell), int((y1 + reach) // cell) + 1):
                for name, mine in buckets.get((layer, column, row), ()):
                    if name == owner:
                        continue
                    distance = gap(mine, shape)
                    key = (name, layer)
                    if key not in least or distance < least[key][0]:
                        least[key] = (distance, label, middle(mine, shape))
                    if distance < reach - 1e-6:
                        key = (name, layer, label)
                        if key not in inside or distance < inside[key][0]:
                            inside[key] = (distance, kind, middle(mine, shape))
    return least, inside, counts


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


def pin_nets(sections):
    """Nets of the cells' pins, {(instance, pin): net}, and of the pins that a
    special net joins on every instance, {pin: net}."""
    by_instance, by_pin = {}, {}
    for section in ("NETS", "SPECIALNETS"):
        for words in sections[section]:
            if words[0] != "-":
                continue
            index = 2
            while index + 2 < len(words) and words[index] == "(":
                owner, pin = words[index + 1], words[index + 2]
                if owner == "*":
                    by_pin.setdefault(pin, words[1])
                elif owner != "PIN":
                    by_instance[(owner, pin)] = words[1]
                index = words.index(")", index) + 1
    return by_instance, by_pin


def cell_pins(statements, units, macros, by_instance, by_pin):
    """(instance, pin, net, shape) of the pins of the placed cells and macros,
    as their masters were read, and the count of components of each master
    that no LEF holds."""
    found, unknown = [], {}
    for words in statements:
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in macros:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        width, height, pins = macros[master]
        where = None
        for index in range(3, len(words) - 5):
            if words[index] in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                where = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        if where is None:
            continue
        for pin, shapes in pins.items():
            net = by_instance.get((name, pin), by_pin.get(pin))
            for shape in shapes:
                found.append((name, pin, net, place(shape, where[2], where[0], where[1], width, height)))
    return found, unknown


def block_pins(statements, units, vias, layers):
    """(pin, net, shape) of the DEF's pins on the given layers, each port
    turned and moved to its placement."""
    found = []
    for words in statements:
        if words[0] != "-":
            continue
        name, net = words[1], None
        ports = [[[], None]]
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 2 >= len(words):
                index += 1
                continue
            key = words[index + 1]
            if key == "NET":
                net = words[index + 2]
                index += 3
            elif key == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
                index += 2
            elif key in ("LAYER", "POLYGON"):
                layer = words[index + 2]
                points, index = figure(words, index + 3)
                if layer in layers:
                    ports[-1][0].append((layer,) + outline(points, 1 / units))
            elif key == "VIA":
                via = words[index + 2]
                points, index = figure(words, index + 3)
                values = [int(value) / units for value in points if value not in ("(", ")")]
                if via not in vias or len(values) < 2:
                    raise ReadError(f"pin {name}: cannot read its via {via}")
                ports[-1][0] += [place(shape, "N", values[0], values[1]) for shape in vias[via] if shape[0] in layers]
            elif key in ("PLACED", "FIXED", "COVER") and index + 6 < len(words):
                ports[-1][1] = (int(words[index + 3]) / units, int(words[index + 4]) / units, words[index + 6])
                index += 7
            else:
                index += 2
        for shapes, where in ports:
            if where is not None:
                found += [(name, net, place(shape, where[2], where[0], where[1])) for shape in shapes]
    return found


def trunk_check(args):
    if not os.path.isfile(args.def_file):
        print(f"FAIL trunks: no routed layout {args.def_file}")
        return True
    if not os.path.isfile(args.tech_lef):
        print(f"FAIL trunks: no technology LEF {args.tech_lef}")
        return True
    for path in args.lef:
        if not os.path.isfile(path):
            print(f"FAIL trunks: no cell or macro LEF {path}")
            return True
    layers = set(args.trunk_layer)
    try:
        defaults, lef_vias = lef_rules(args.tech_lef)
        macros = {}
        for path in args.lef:
            macros.update(lef_macros(path, lef_vias, layers))
        units, sections = def_sections(args.def_file)
        rules = read_rules(sections["NONDEFAULTRULES"], units)
        vias = dict(lef_vias)
        vias.update(def_vias(sections["VIAS"], units))
        via_layers = {name: {shape[0] for shape in shapes} for name, shapes in vias.items()}
        masters = {words[1]: words[2] for words in sections["COMPONENTS"] if words[0] == "-"}
        nets = {}
        for words in sections["NETS"]:
            if words[0] == "-":
                name, pins, rule, length, longest, net_vias = read_net(words, units, via_layers)
                nets[name] = (pins, rule, length, longest, net_vias)
        by_instance, by_pin = pin_nets(sections)
        cell_shapes, unknown = cell_pins(sections["COMPONENTS"], units, macros, by_instance, by_pin)
        port_shapes = block_pins(sections["PINS"], units, vias, layers)
    except (OSError, ValueError, IndexError, ReadError) as error:
        print(f"FAIL trunks: {error}")
        return True
    for layer in args.trunk_layer:
        if not defaults.get(layer) or None in defaults[layer]:
            print(f"FAIL trunks: no default width and spacing of {layer} in {args.tech_lef}")
            return True
    if unknown:
        names = sorted(unknown)
        shown = ", ".join(names[:5]) + (", ..." if len(names) > 5 else "")
        print(f"FAIL trunks: no cell or macro LEF given holds {shown} ({sum(unknown.values())} placed)")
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

    # spacing of the trunks' own shapes to every shape of another net
    spacing = {layer: 2 * defaults[layer][1] for layer in args.trunk_layer}
    routing = set(defaults)
    tapered = {layer: defaults[layer][0] for layer in args.trunk_layer}
    trunk_names = {name for name, _, _ in trunks}

    def widths_of(name):
        widths = dict(tapered)
        rule = nets[name][1]
        for layer in args.trunk_layer:
            if rule in rules and rules[rule].get(layer, (None, None))[0]:
                widths[layer] = rules[rule][layer][0]
        return widths

    def neighbours():
        for words in sections["NETS"]:
            if words[0] == "-":
                for shape in route_shapes(words, units, widths_of(words[1]), vias, routing, False, tapered):
                    label = words[1] if shape[6] == "wire" else f"via of {words[1]}"
                    yield words[1], shape[6], label, shape
        special = {layer: None for layer in args.trunk_layer}
        for words in sections["SPECIALNETS"]:
            if words[0] == "-":
                for shape in route_shapes(words, units, special, vias, routing, True):
                    label = words[1] if shape[6] == "wire" else f"via of {words[1]}"
                    yield words[1], shape[6], label, shape
        for instance, pin, net, shape in cell_shapes:
            yield net, "pin", f"pin {instance}/{pin}" + (f" of {net}" if net else ""), shape
        for pin, net, shape in port_shapes:
            yield net, "block pin", f"block pin {pin}" + (f" of {net}" if net else ""), shape

    try:
        own = {}
        for words in sections["NETS"]:
            if words[0] == "-" and words[1] in trunk_names:
                shapes = route_shapes(words, units, widths_of(words[1]), vias, routing, False, tapered)
                own[words[1]] = [shape for shape in shapes if not shape[5]]
        least, inside, counts = trunk_spacing(own, neighbours(), spacing)
    except (ValueError, IndexError, ReadError) as error:
        print(f"FAIL trunks: {error}")
        return True

    allowed = set(args.trunk_layer)
    failures = 0
    print(f"{'trunk net':<40} {'cells':>5} {'sinks':>5} {'rule':<14} {'wiring (um)':<44} result")
    for name, tree_cells, sinks in trunks:
        pins, rule, length, longest, net_vias = nets[name]
        problems = []
        if rule is None:
            problems.append("no rule")
        elif rule not in rules:
            problems.append(f"rule {rule} undefined")
        else:
            for layer in args.trunk_layer:
                width, rule_spacing = rules[rule].get(layer, (None, None))
                default_width, default_spacing = defaults[layer]
                if width is None or width < 2 * default_width - 1e-6:
                    problems.append(f"{layer} width {width}")
                if rule_spacing is None or rule_spacing < 2 * default_spacing - 1e-6:
                    problems.append(f"{layer} spacing {rule_spacing}")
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
        for via in net_vias:
            if via_layers.get(via, set()) - allowed - set(args.access_layer) - {"via", "via2", "via3", "mcon"}:
                problems.append(f"via {via}")
        gaps = []
        for layer in args.trunk_layer:
            if (name, layer) in least:
                distance, neighbour, _ = least[(name, layer)]
                gaps.append(distance)
                if distance < spacing[layer] - 1e-6:
                    problems.append(f"{layer} spacing {distance:.2f} um to {neighbour}")
        wiring = " ".join(f"{layer}:{total:.1f}" for layer, total in sorted(length.items()))
        if gaps:
            wiring += f" gap {min(gaps):.2f}"
        if set(length) - allowed:
            wiring += f" (longest off-trunk {max(longest[layer] for layer in set(length) - allowed):.2f})"
        failures += bool(problems)
        result = "PASS" if not problems else "FAIL " + ", ".join(problems)
        print(f"{name:<40} {tree_cells:>5} {sinks:>5} {rule or '-':<14} {wiring:<44} {result}")

    # every neighbour inside the rule, nearest first within each trunk and layer
    if inside:
        order = {name: position for position, (name, _, _) in enumerate(trunks)}
        print(f"{'trunk net':<40} {'layer':<5} {'gap':>5} {'rule':>5} {'at x, y (um)':<24} neighbour inside the rule")
        for (name, layer, neighbour), (distance, _, where) in sorted(
                inside.items(), key=lambda item: (order[item[0][0]], item[0][1], item[1][0], item[0][2])):
            at = f"({where[0]:.3f}, {where[1]:.3f})"
            print(f"{name:<40} {layer:<5} {distance:>5.2f} {spacing[layer]:>5.2f} {at:<24} {neighbour}")

    print(f"trunks: {len(trunks)} nets on {', '.join(args.trunk_layer)}, pin access up to {args.access_um} um "
          f"a piece and a pin on {', '.join(args.access_layer)}, rule at twice the default width and spacing")
    print("trunks: gap is the least spacing from a trunk's wires, patches and via pads under its rule (tapered ways "
          "into pins aside) to the wires, patches and via pads of other nets and the grid, the pins of placed cells "
          f"and macros and the block pins on {', '.join(args.trunk_layer)}, at least twice the default")
    print("trunks: obstructions of cells and macros are not measured, as they outline a macro's inner metal "
          "rather than one net's shapes")
    print(f"trunks: measured against {counts.get('wire', 0)} wires and patches, {counts.get('via', 0)} via pads, "
          f"{counts.get('pin', 0)} cell and macro pin shapes and {counts.get('block pin', 0)} block pin shapes")
    for layer in args.trunk_layer:
        entries = [(value[0], name, value[1]) for (name, on), value in least.items() if on == layer]
        if entries:
            distance, name, neighbour = min(entries)
            print(f"trunks: least gap on {layer} {distance:.2f} um, {name} to {neighbour}")
    if inside:
        kinds = {}
        for distance, kind, _ in inside.values():
            kinds[kind] = kinds.get(kind, 0) + 1
        shown = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        print(f"trunks: {len(inside)} neighbours inside the rule ({shown})")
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
    parser.add_argument("--lef", action="append", default=[])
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
