import bisect
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []
        self.start = start
        self.end = None

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind):
        found = self.children(kind)
        return found[0] if found else None

    def table(self):
        """The rows of the values attribute and the span of its text in the file."""
        for kind, args, span in self.complex:
            if kind == "values":
                rows = [[float(value) for value in row.split(",") if value.strip()] for row in args]
                if not rows or not all(rows):
                    raise LibertyError(f"{self.kind} has empty values")
                return rows, span
        raise LibertyError(f"{self.kind} has no values")

    def values(self):
        return self.table()[0]

    def axes(self, templates):
        """index_1 and index_2 of the table, its own or its template's."""
        template = templates.get(self.name(), {})
        axes = []
        for key in ("index_1", "index_2", "index_3"):
            own = [args for kind, args, _ in self.complex if kind == key]
            values = own[0] if own else template.get(key)
            if values is None:
                break
            axes.append([float(value) for value in ",".join(values).split(",") if value.strip()])
        return axes

    def variables(self, templates):
        template = templates.get(self.name(), {})
        return [template[key] for key in ("variable_1", "variable_2", "variable_3") if key in template]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word.startswith("//") or word == "\\\n":
            continue
        if word.startswith('"'):
            yield ("string", word[1:-1], match.start(), match.end())
        elif word in "{}();:,":
            yield ("mark", word, match.start(), match.end())
        else:
            yield ("word", word, match.start(), match.end())


def parse(text):
    stream = list(tokens(text))
    position = 0

    def line_of(offset):
        return text.count("\n", 0, offset) + 1

    def take():
        nonlocal position
        if position >= len(stream):
            raise LibertyError("unexpected end of file")
        token = stream[position]
        position += 1
        return token

    def peek():
        return stream[position][:2] if position < len(stream) else ("end", "")

    def statement(parent):
        kind, word, start, _ = take()
        if kind == "mark":
            raise LibertyError(f"unexpected {word!r} on line {line_of(start)}")
        following = take()
        if following[:2] == ("mark", ":"):
            value = []
            while peek() not in (("mark", ";"), ("mark", "}"), ("end", "")):
                value.append(take()[1])
            if peek() == ("mark", ";"):
                take()
            parent.attributes[word] = " ".join(value)
            return
        if following[:2] != ("mark", "("):
            raise LibertyError(f"{word}: expected ':' or '(' on line {line_of(start)}")
        args = []
        while peek() != ("mark", ")"):
            item = take()
            if item[:2] != ("mark", ","):
                args.append(item[1])
        close = take()
        if peek() == ("mark", "{"):
            take()
            group = Group(word, args, start)
            while peek() != ("mark", "}"):
                if peek() == ("end", ""):
                    raise LibertyError(f"group {word} from line {line_of(start)} is not closed")
                statement(group)
            group.end = take()[3]
            parent.groups.append(group)
        else:
            if peek() == ("mark", ";"):
                take()
            parent.complex.append((word, args, (following[3], close[2])))

    root = Group("root", [], 0)
    while position < len(stream):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups")
    return libraries[0]


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def templates(library):
    found = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for group in library.children(kind):
            entry = {key: value for key, value in group.attributes.items()}
            for key, args, _ in group.complex:
                entry[key] = args
            found[group.name()] = entry
    return found


def bus_widths(library, cell):
    types = {}
    for group in library.children("type"):
        start = int(float(group.attributes.get("bit_from", "0")))
        end = int(float(group.attributes.get("bit_to", "0")))
        types[group.name()] = (start, end)
    widths = {}
    for bus in cell.children("bus"):
        kind = bus.attributes.get("bus_type", "").strip('"')
        if kind not in types:
            raise LibertyError(f"bus {bus.name()} has no type {kind!r}")
        start, end = types[kind]
        widths[bus.name()] = (bus, start, end)
    return widths


def cell_pins(library, cell):
    """{name: (direction, pin group)}, bus members named NAME[i]."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = (pin.attributes.get("direction"), pin)
    for name, (bus, start, end) in bus_widths(library, cell).items():
        direction = bus.attributes.get("direction")
        members = {pin.name(): pin for pin in bus.children("pin")}
        for index in range(min(start, end), max(start, end) + 1):
            member = f"{name}[{index}]"
            pin = members.get(member) or bus
            pins[member] = (pin.attributes.get("direction", direction), pin)
    return pins


def interpolate(axis, value):
    """(lower index, weight of the upper point), extrapolating past either end."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(rows, axes, point):
    """A table's value at point, one coordinate an axis, linear between and past the points."""
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        index, weight = interpolate(axes[0], point[0])
        if len(values) == 1:
            return values[0]
        return values[index] * (1 - weight) + values[index + 1] * weight
    row, row_weight = interpolate(axes[0], point[0])
    column, column_weight = interpolate(axes[1], point[1])
    if len(rows) == 1 or len(rows[0]) == 1:
        raise LibertyError("two axes for a one-dimensional table")
    low = rows[row][column] * (1 - column_weight) + rows[row][column + 1] * column_weight
    high = rows[row + 1][column] * (1 - column_weight) + rows[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight
