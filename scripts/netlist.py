import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
BUFFER = re.compile(r"__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate\w+$|__dlymetal\w+$|__clkdlybuf\w+$")
INVERTER = re.compile(r"__(clk)?inv_\d+$|__bufinv_\d+$|__clkinvlp_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
PLAIN_FLOP = re.compile(r"__e?df[a-z]+_\d+$")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group()
    if position != len(text):
        raise NetlistError(f"cannot read the netlist near: {text[position:position + 40]!r}")


class Stream:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return None, None
        return self.items[self.index]

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of the netlist")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.parent = {}
        self.read(path, top)
        self.index()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def read(self, path, top):
        with open(path) as handle:
            stream = Stream(handle.read())
        found = False
        while stream.peek()[0] is not None:
            if stream.take() != "module":
                continue
            name = stream.take()
            if name != top:
                stream.skip_to("endmodule")
                continue
            found = True
            self.read_module(stream)
        if not found:
            raise NetlistError(f"no module {top} in {path}")

    def read_module(self, stream):
        stream.skip_to(";")
        while True:
            word = stream.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.read_declaration(stream, word)
            elif word == "assign":
                left = self.read_expression(stream)
                stream.take("=")
                right = self.read_expression(stream)
                stream.take(";")
                if len(left) != len(right):
                    raise NetlistError("assign of unequal widths")
                for target, source in zip(left, right):
                    self.join(target, source)
            else:
                self.read_instance(stream, word)

    def read_declaration(self, stream, kind):
        bits = None
        if stream.peek()[1] == "[":
            stream.take("[")
            msb = int(stream.take())
            stream.take(":")
            lsb = int(stream.take())
            stream.take("]")
            step = 1 if lsb >= msb else -1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = stream.take()
            nets = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if kind == "input":
                self.inputs.update(nets)
            elif kind == "output":
                self.outputs.update(nets)
            if stream.take() == ";":
                return

    def read_expression(self, stream):
        kind, value = stream.peek()
        if value == "{":
            stream.take("{")
            nets = []
            while True:
                nets.extend(self.read_expression(stream))
                if stream.take() == "}":
                    return nets
        stream.take()
        if kind == "constant":
            digits = value.split("'")[1][1:].replace("_", "")
            width = int(value.split("'")[0] or len(digits))
            base = value.split("'")[1][0].lower()
            if base == "b" and len(digits) == width:
                return [f"1'b{digit}" for digit in digits]
            return [f"{value}"] * width
        if kind not in ("name", "escaped"):
            raise NetlistError(f"unexpected {value!r} in a connection")
        if stream.peek()[1] == "[":
            stream.take("[")
            msb = stream.take()
            if stream.peek()[1] == ":":
                stream.take(":")
                lsb = stream.take()
                stream.take("]")
                step = 1 if int(lsb) >= int(msb) else -1
                return [f"{value}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]
            stream.take("]")
            return [f"{value}[{msb}]"]
        return [value]

    def read_instance(self, stream, cell):
        name = stream.take()
        stream.take("(")
        connections = {}
        while stream.peek()[1] != ")":
            stream.take(".")
            pin = stream.take()
            stream.take("(")
            if stream.peek()[1] != ")":
                nets = self.read_expression(stream)
                connections[pin] = nets[0] if len(nets) == 1 else nets
            stream.take(")")
            if stream.peek()[1] == ",":
                stream.take(",")
        stream.take(")")
        stream.take(";")
        if name in self.cells:
            raise NetlistError(f"instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name] = connections

    def index(self):
        self.loads = {}
        self.driver = {}
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                if isinstance(net, list):
                    continue
                net = self.find(net)
                connections[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, name):
        return self.find(name)

    def kind(self, instance):
        cell = self.cells[instance]
        if "SCD" in self.pins[instance] and "SCE" in self.pins[instance] and not CLOCK_GATE.search(cell):
            return "scan_flop"
        if BUFFER.search(cell):
            return "buffer"
        if INVERTER.search(cell):
            return "inverter"
        if CLOCK_GATE.search(cell):
            return "clock_gate"
        if PLAIN_FLOP.search(cell):
            return "flop"
        return "logic"

    def output_net(self, instance):
        connections = self.pins[instance]
        return connections.get("X", connections.get("Y"))

    def source(self, net, through_gates=False):
        # port and inversions behind a net, or the instance that stops the walk
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.inputs_canonical:
                return self.inputs_canonical[net], inversions, None
            if net not in self.driver:
                return None, inversions, None
            instance, _ = self.driver[net]
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.pins[instance].get("A")
            elif kind == "clock_gate" and through_gates:
                net = self.pins[instance].get("CLK")
            else:
                return None, inversions, instance
        return None, inversions, None

    @property
    def inputs_canonical(self):
        if not hasattr(self, "_inputs"):
            self._inputs = {self.find(port): port for port in self.inputs}
        return self._inputs
