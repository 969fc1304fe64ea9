"""Flat gate-level netlists and the logic cones in front of their endpoints."""

import hashlib
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


def compile_function(text):
    """A Liberty function as a Python function of a dict of bit vectors."""
    expression = text.replace("+", "|").replace("*", "&").replace("!", "~")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "m", re.sub(r"\b0\b", "0", expression))
    return eval(f"lambda v, m: ({expression}) & m")


class Library:
    """Pin directions and the kind of each cell, from Liberty files."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        self.functions = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = None
        pin = None
        bus = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match and cell_depth is None:
                    cell = match.group(1)
                    cell_depth = depth
                    self.outputs.setdefault(cell, set())
                    self.inputs.setdefault(cell, set())
                elif cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                    if match:
                        if match.group(1) == "bus":
                            bus = match.group(2)
                        else:
                            pin = match.group(2)
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match and (pin or bus):
                        name = pin or bus
                        target = self.outputs if match.group(1) == "output" else self.inputs
                        target[cell].add(re.sub(r"\[.*", "", name))
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match and pin:
                        self.functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
                    if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) or \
                            "clock_gating_integrated_cell" in stripped:
                        self.sequential.add(cell)
                depth += line.count("{") - line.count("}")
                if cell_depth is not None and depth <= cell_depth:
                    cell = None
                    cell_depth = None
                    pin = None
                    bus = None
                if pin and depth <= (cell_depth or 0) + 1:
                    pin = None
                if bus and depth <= (cell_depth or 0) + 1:
                    bus = None

    def is_output(self, cell, pin):
        return pin in self.outputs.get(cell, ())

    def known(self, cell):
        return cell in self.outputs


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self._read(path)
        self.driver = {}
        self.loads = {}
        for inst, pins in self.pins.items():
            cell = self.cells[inst]
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    key = (inst, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                    if library.is_output(cell, pin):
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        self._signatures = {}

    def _read(self, path):
        text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            match = PORT_DECL.match(statement + ";")
            if match:
                direction, high, low, name = match.groups()
                bits = [name] if high is None else \
                    [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
                continue
            inst = clean(match.group(2))
            self.cells[inst] = match.group(1)
            self.pins[inst] = {pin: split_bits(value)
                               for pin, value in CONNECTION.findall(match.group(3))}

    def rename(self, names):
        """Give instances new names, as {old: new}."""
        for old, new in names.items():
            self.cells[new] = self.cells.pop(old)
            self.pins[new] = self.pins.pop(old)
        for table in (self.driver, self.loads):
            for net, value in table.items():
                if isinstance(value, list):
                    table[net] = [(names.get(i, i), p) for i, p in value]
                else:
                    table[net] = (names.get(value[0], value[0]), value[1])
        self._signatures = {}

    def is_leaf_cell(self, inst):
        cell = self.cells[inst]
        return cell in self.library.sequential or not self.library.known(cell) or "conb" in cell \
            or not self.library.functions.get(cell)

    def leaf_of(self, net):
        """The source that ends a cone at this net, or None for a logic gate's output."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        inst, pin = self.driver[net]
        if self.is_leaf_cell(inst):
            cell = self.cells[inst]
            if "conb" in cell:
                return ("constant", pin)
            return ("source", inst, pin)
        return None

    def signature(self, net):
        """A hash of the logic that drives a net, down to its sources."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self._signatures:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                self._signatures[current] = "/".join(leaf)
                stack.pop()
                continue
            inst, out_pin = self.driver[current]
            pending = [bit for pin, bits in self.pins[inst].items()
                       if not self.library.is_output(self.cells[inst], pin)
                       for bit in bits if bit not in self._signatures]
            if pending:
                stack.extend(pending)
                continue
            parts = [self.cells[inst], out_pin]
            for pin in sorted(self.pins[inst]):
                if not self.library.is_output(self.cells[inst], pin):
                    parts.append(pin + "=" + ",".join(self._signatures[b] for b in self.pins[inst][pin]))
            text = "(" + " ".join(parts) + ")"
            self._signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self._signatures[net]

    def endpoints(self):
        """Input pins of registers, clock gates and macros, and output ports, with their nets."""
        found = {}
        for inst in self.cells:
            if not self.is_leaf_cell(inst) or "conb" in self.cells[inst]:
                continue
            for pin, bits in self.pins[inst].items():
                if self.library.is_output(self.cells[inst], pin):
                    continue
                for index, net in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    found[(inst, name)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found

    def simulate(self, nets, sources, mask):
        """Bit vectors of the given nets, with each cone source's vector from sources(leaf)."""
        values = {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = self.leaf_of(net)
            if leaf is not None:
                values[net] = sources(leaf)
                stack.pop()
                continue
            inst, out_pin = self.driver[net]
            cell = self.cells[inst]
            inputs = {pin: bits[0] for pin, bits in self.pins[inst].items()
                      if not self.library.is_output(cell, pin)}
            pending = [bit for bit in inputs.values() if bit not in values]
            if pending:
                stack.extend(pending)
                continue
            function = self.library.functions.get(cell, {}).get(out_pin)
            if function is None:
                raise SystemExit(f"no function for {cell}/{out_pin}")
            values[net] = function({pin: values[bit] for pin, bit in inputs.items()}, mask)
            stack.pop()
        return values

    def cone(self, nets):
        """Logic gates in front of the given nets, down to their sources."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf_of(net) is not None:
                continue
            inst, _ = self.driver[net]
            if inst in cells:
                continue
            cells.add(inst)
            for pin, bits in self.pins[inst].items():
                if not self.library.is_output(self.cells[inst], pin):
                    stack.extend(bits)
        return cells


sys.setrecursionlimit(10000)
